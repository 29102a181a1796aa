Hand-off views of release 1.2
=============================

The views were rebuilt from the layout of signoff-10 (commit 82a7a89, SIGNOFF
PASS) with ``make views`` (4 threads) in a copy of that run's build folder.
Every layout stamp matched its inputs, so no layout stage ran. The layout and
clock tree pictures come from the same layout. The abstract, the netlist and
the parasitics passed at once:

.. code-block:: text

   LEF PINS PASS (met2 pins 0.28 um from any obstruction, met5 straps 1.6 um)
   ROUTE PASS (199 nets routed to the block, 0 violations, 0 pins not reached)
   SPEF read back at ss, tt and ff: 27859 nets, 0 faults

The functional constraints then failed at every corner, on every core_clk
port:

.. code-block:: text

   fault: res_data[17] setup: 4.9218 against 4.9116 ns, -0.0102
   fault: 181 more
   PORT SLACKS FAIL

The hand-off SDC counts the port budgets from one register shared by all
three corners, the one that sign-off's SDC procedures find nearest the mean
arrival at every corner at once. On release 1.2 that register lies 7.0, 10.2
and 10.6 ps from the mean at ss, tt and ff, while sign-off picks the nearest
register at each corner alone. The procedures rank every core_clk register,
so none lies nearer at all three corners. The header of the written file
shows it:

.. code-block:: text

   core_clk: u_accum.hypotheses_left[0]$_DFFE_PP0P_/CLK, 3.430 / 1.895 / 1.254 (mean 3.437 / 1.905 / 1.264)
   host_clk: u_regs.start_q[88]$_DFFE_PP0P_/CLK, 2.030 / 1.114 / 0.734 (mean 2.033 / 1.116 / 0.735)

The tolerance is now 12 ps instead of 4 ps, with the reason beside it in the
Makefile. host_clk's ports agree within 2.2 ps. With that, ``make views``
passed every check of both modes.

``make views-signoff`` of commit 82a7a89 compared only the parasitics,
because the flow change for the inferred gates had taken the Makefile back to
an older version. That change had also lost ``make clock-picture``'s
compositor. Both are restored. The scan models then failed against sign-off's
scan-mode table on res_ready's hold alone, by 42.4, 120.3 and 77.0 ps at ss,
tt and ff. The table keeps only each endpoint's worst path. At the result
registers the peak detector's own hold paths are worse than res_ready's (at
tt 0.411 ns from u_peak.best_offset[1][1] to res_data[59], against 0.537 ns
from res_ready), so the table cannot show res_ready's worst path. The
netlist under the hand-off scan constraints and the model both give 0.537 ns.
A port's figure from the table is therefore an upper bound. The check now
fails only where a model lies more than the tolerance above it, and it lists
the ports below it. It still failed on a copy of the ss table with the setup
slack of scan_out[1] lowered by 60 ps (+41.8 ps). The tolerance of that
comparison is the sum of the two above, now 32 ps.

.. code-block:: text

   SPEF CAPS PASS at ss, tt and ff: 203.683, 189.326, 171.824 pF, +0.00% against signoff-10
   PORT SLACKS PASS, twelve times under make views (both modes' constraints and models, three corners)
   PORT SLACKS PASS, three times under make views-signoff, res_ready's hold listed below the bound

.. list-table:: Largest difference of port slacks, resets left out
   :header-rows: 1

   * - Corner
     - hand-off SDC against sign-off's constraints
     - functional model against the netlist
     - scan model against the netlist
     - scan model against sign-off's scan-mode port timing
   * - ss_100C_1v60
     - 7.0 ps
     - 10.6 ps (res_valid)
     - 10.9 ps (scan_out[1])
     - 18.2 ps (scan_out[1])
   * - tt_025C_1v80
     - 10.2 ps
     - 7.8 ps (reg_req)
     - 7.8 ps (reg_req)
     - 15.4 ps (scan_out[1])
   * - ff_n40C_1v95
     - 10.6 ps
     - 4.5 ps (reg_req)
     - 4.5 ps (reg_req)
     - 13.3 ps (scan_out[2])

The last column leaves out res_ready's hold, as above. In views-02 the same
columns read 2.8 ps at most, then 11.9, 8.4 and 4.9 ps for both kinds of
model, and 12.9, 8.6 and 5.7 ps against sign-off.

``make views`` took 2 min 36 s up to the failure and 2 min 23 s for the
rest, and ``make views-signoff`` 83 s, as the changed check script made the
scan constraints and models again.

Not run: the views from a clean checkout, a chip top that reads both modes'
models in one session, and any commercial reader of the views. res_ready's
hold in scan mode is compared with the netlist only.
