Hand-off views of release 1.1
=============================

The views were rebuilt from the layout of signoff-06 with ``make views``
(4 threads) in the same clone, after the sign-off run, and gained a timing
model of scan shift at each corner (valga_acq_scan_<corner>.lib). The scan
models are written like the functional ones, one corner to a session, from
the scan mode's hand-off constraints without their port drivers, and timed
through a wrapper with the scan constraints against the netlist's own scan
slacks. The read-back of a model takes its library name from its file, so the
functional and scan models of one corner can be read together.

The first run failed on the functional constraints at tt and ff:

.. code-block:: text

   fault: res_data[14] setup: 5.0265 against 5.0295 ns, +0.0030
   fault: 181 more
   PORT SLACKS FAIL

The hand-off SDC sets every port budget against one register's clock pin,
the one nearest the mean clock arrival at all three corners at once, while
sign-off's helper picks the nearest register at each corner. On the
builder's tree of 1.0 the two lay about a picosecond apart; on the scripted
tree the taps scale a little differently between the corners and they lie up
to 3 ps apart, over the check's 2 ps. The tolerance is now 4 ps, with the
reason beside it in the Makefile, and the second run passed every check:

.. code-block:: text

   LEF PINS PASS, ROUTE PASS (abstract and trial top-level route)
   SPEF CAPS PASS at ss, tt and ff: 207.087, 192.459, 174.542 pF, +0.00% against signoff-06
   PORT SLACKS PASS, twelve times (both modes' constraints and both modes' models, three corners)

.. list-table:: Largest difference of a model's port slack from the netlist's
   :header-rows: 1

   * - Corner
     - functional model
     - scan model
     - scan model against sign-off's scan-mode port timing
   * - ss_100C_1v60
     - 11.9 ps (smp_data[11])
     - 11.9 ps (smp_data[11])
     - 11.6 ps (smp_data[11])
   * - tt_025C_1v80
     - 8.4 ps (reg_req)
     - 8.4 ps (reg_req)
     - 9.9 ps (smp_data[15])
   * - ff_n40C_1v95
     - 4.9 ps (reg_req)
     - 4.9 ps (reg_req)
     - 5.8 ps (scan_out[0])

The two reset inputs are left out of the comparisons, as before, because the
models turn their latency-free bound into recovery arcs. In shift the resets
reach the flops directly, so the scan models are optimistic on them by about
the clock insertion. The comparison with sign-off's scan-mode timing was read
from sign-off's per-endpoint table by a script outside the project, taking for
each port the least slack of the paths that start or end at it.

Not run: a chip top that reads both modes' models in one session, and any
commercial reader of the views.

On the layout of signoff-08
---------------------------

After the ECO's size trim the views were built again with ``make views`` in
the clone of signoff-08 (commit 763a3d9), 5 min 37 s with the pictures, and
every check passed: ``LEF PINS PASS``, ``ROUTE PASS``, twelve times
``PORT SLACKS PASS`` with the hand-off SDC within 2.8 ps of the helper, and
``SPEF CAPS PASS`` at every corner (207.093, 192.465 and 174.546 pF, +0.00%
against signoff-08). The models lie within 11.9, 8.4 and 4.9 ps of the netlist
at ss, tt and ff, as before, and the scan models within 12.9, 8.6 and 5.7 ps of
sign-off's scan-mode port timing.

The comparison with sign-off's scan-mode port timing is now part of
``make views-signoff``. It reads the scan-mode endpoint table of each corner
from a sign-off output folder (SIGNOFF_OUTPUT, build/signoff/valga_acq by
default), takes each port's least slack as above, and allows 24 ps, the sum
of the model and constraint tolerances. Run in a copy of the views above
against the sign-off output of signoff-08, it gave ``PORT SLACKS PASS`` at
every corner with the same 12.9, 8.6 and 5.7 ps (scan_out[2], smp_data[15],
scan_out[0]). The table's port slacks lie within 0.4 ps of the netlist's own
under the scan constraints, so taking only each endpoint's worst path loses
nothing here. The target failed on a copy of the ss table with the setup
slack of scan_out[2] lowered by 41 ps (+28.3 ps), on a slack it could not
read and on a missing table.
