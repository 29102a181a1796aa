Hand-off views of releases 1.5, 2.1 and 3.2
===========================================

The views of the three releases were built from their final layouts at commit
ee80142, with the variables of the derivatives' comparison targets that this
record's commit adds, in a fresh build folder. Each layout was first built again at eight
threads (``make signoff-metal-layout``, ``fast-signoff-layout`` and
``compact-signoff-layout``, 12 min 32 s, 9 min 40 s and 10 min 21 s), and
each final DEF and netlist equals the one that signoff-28 judged (sha256,
first 16 digits):

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, netlist
     - Views (four view threads)
   * - 1.5
     - 0882e5fae75b14eb, bcf3b92d8ebc9c59
     - ``make views``, 6 min 23 s
   * - 2.1
     - f5ff1fd54e2a100e, 3bc7a3c2f23fe9c5
     - ``make fast-views``, 7 min 12 s
   * - 3.2
     - d738da4d9fc6d7bb, 99105c64b7aea9ed
     - ``make compact-views``, 5 min 21 s

For the comparison with sign-off, the sign-off command ran its timing group
alone on each release, each into a folder of its own::

   signoff run signoff/valga_acq_metal.toml --only timing --out build/signoff_views/metal
   signoff run signoff/valga_acq_fast.toml --only timing --out build/signoff_views/fast
   signoff run signoff/valga_acq_compact.toml --only timing --out build/signoff_views/compact

Each passed all eight checks of the group (parasitics, corners, slack,
clocks, electrical, sdc, constrained, exceptions), SIGNOFF PARTIAL as an
``--only`` run is. ``make views-signoff SIGNOFF_OUTPUT=...``, ``make
fast-views-signoff FAST_SIGNOFF_OUTPUT=...`` and ``make compact-views-signoff
COMPACT_SIGNOFF_OUTPUT=...`` then compared the views with those outputs. The
two derivatives' targets took the output folder as a variable for this run;
before, they read only the default folder of a whole sign-off run.

Results
-------

Every view check passed for every release:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.5
     - 2.1
     - 3.2
   * - abstract
     - 2,986.56 by 1,493.28 um, 197 signal pins, 87 supply shapes
     - as 1.5
     - 2,507.84 by 1,253.92 um, 197 signal pins, 72 supply shapes
   * - abstract read back, trial top level routed
     - LEF PINS PASS, 199 nets, 0 violations
     - the same
     - the same
   * - parasitics read back on the netlist
     - 28,142 nets, 0 faults
     - 29,814 nets, 0 faults
     - 27,602 nets, 0 faults
   * - parasitics against sign-off's
     - +0.00% at each corner (209.173, 194.371, 176.302 pF)
     - +0.00% (225.948, 209.907, 190.179 pF)
     - +0.00% (242.910, 226.640, 204.398 pF)
   * - hand-off SDC against sign-off's helper (tolerance 14 ps)
     - within 12.8 ps
     - within 4.9 ps
     - within 6.0 ps
   * - Liberty models against the netlist (tolerance 20 ps)
     - within 10.9 ps
     - within 12.1 ps
     - within 12.2 ps
   * - scan models against sign-off's scan table (tolerance 32 ps)
     - within 31.4 ps, and res_ready's hold listed below the bound
     - within 12.2 ps
     - within 8.8 ps

Release 1.5's scan model reads res_ready's hold 124 ps below the least slack
of sign-off's table at tt and 79 ps at ff. As for release 1.4 (views-05), that
table holds only each endpoint's worst path, so it bounds the port from
above, and the check lists the port rather than failing it::

   below the bound: res_ready hold: 0.6548 against 0.5305 ns, -0.1243
   PORT SLACKS PASS

The functional views' smallest port slacks at ss, by bus, against the views
of the releases replaced where a record gives them (views-06 for 1.4 and 2.0):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup 1.5 (1.4) (ns)
     - Setup 2.1 (2.0) (ns)
     - Setup 3.2 (ns)
   * - res_data[63:0]
     - 3.837 (3.836)
     - 1.391 (1.391)
     - 3.600
   * - res_valid
     - 3.738 (3.737)
     - 2.153 (2.153)
     - 4.201
   * - res_ready
     - 1.482 (1.483)
     - 0.862 (0.862)
     - 2.561
   * - smp_data[31:0]
     - 4.723 (4.724)
     - 2.289 (2.289)
     - 4.233
   * - smp_valid, smp_ready
     - 5.131 (5.132)
     - 2.613 (2.613)
     - 4.474
   * - reg_rdata[31:0]
     - 8.478 (8.487)
     - 8.258 (8.259)
     - 8.727
   * - reg_addr, reg_wdata, reg_req, reg_we, reg_ack
     - 8.929 (8.927)
     - 8.746 (8.746)
     - 8.161

The metal changes move no port's smallest slack by more than 9 ps (reg_rdata
on release 1.5). The cause of that move was not traced. Release 3.1's views have no such table in the records, so 3.2's column
stands alone. The smallest hold slacks at ss are 0.498 ns (smp_data, 1.5),
0.525 ns (register port, 2.1) and 0.533 ns (smp_data, 3.2).

What was not run: the DRC, LVS and the rest of sign-off on the views
themselves, which are the layouts and netlists that signoff-28 judged whole.
