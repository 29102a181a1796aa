Hand-off views of release 2.0
=============================

``make fast-views`` built the views of the grade in its copy from the layout
of fast-03 (the grade's ECO layout, which signoff-16 judged), on four view
threads, in 6 min 27 s. ``make fast-views-signoff`` then compared them with
signoff-16's output.

Every view check passes:

- Abstract: 2,986.56 by 1,493.28 um, 197 signal pins on met2, 87 supply
  shapes on met5, pins clear of obstructions by the technology's spacing
  (LEF PINS PASS), and a trivial top level reaches all 199 nets without a
  violation (ROUTE PASS).
- Parasitics: one extraction at each corner, read back on the netlist with
  29,812 nets and 0 faults, and equal to sign-off's at every corner (225.910,
  209.873 and 190.149 pF, +0.00%).
- Constraints: at each corner and mode the written SDC gives every port the
  slack that the constraints give with sign-off's helper within 5.0 ps
  (tolerance 14 ps; release 1.4 needed 13.7 ps).
- Liberty models: every port but the resets within the 20 ps tolerance of the
  netlist with parasitics; the scan models within 12.2 ps of sign-off's
  scan-mode table (tolerance 32 ps).

Port slacks against release 1.4
-------------------------------

The functional views' port slacks at ss, against release 1.4's views
(views-05), smallest slack of each bus:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup 2.0 (ns)
     - Setup 1.4 (ns)
     - Change
     - Hold 2.0 (ns)
   * - res_data[63:0]
     - 1.391
     - 3.836
     - -1.60 to -3.09
     - 1.103
   * - res_valid
     - 2.153
     - 3.737
     - -1.58
     - 1.268
   * - res_ready
     - 0.862
     - 1.483
     - -0.62
     - 0.640
   * - smp_data[31:0]
     - 2.289
     - 4.724
     - -1.84 to -2.86
     - 0.542
   * - smp_valid, smp_ready
     - 2.613, 3.203
     - 5.132, 5.373
     - -2.52, -2.17
     - 1.033, 1.463
   * - reg_rdata[31:0]
     - 8.259
     - 8.487
     - -0.63 to +0.21
     - 0.887
   * - reg_addr, reg_wdata, reg_req, reg_we, reg_ack
     - 8.746
     - 8.927
     - -0.18 to +0.09
     - 0.525

The core_clk ports lose the 2.035 ns of the shorter period and what their
paths gained inside. res_data loses up to 1.06 ns more, since its registers
now stand in the fence beside res_ready and their outputs run up to 1 mm to
their pins; res_ready itself gains 1.41 ns of the period's 2.035 back from the
shorter enable. The sample bus loses up to 0.82 ns more than the period, on
smp_data[14] (2.289 ns left). The host_clk ports move within -0.63 and +0.21
ns: reg_rdata[8], [9], [10] and [16] lose the most and keep 8.26 ns or more.
The resets keep 3.74 ns (core_rst_n) and 5.05 ns (host_rst_n) against the
10.0 ns bound.

core_clk's mean insertion rises from 3.44 to 3.65 ns at ss, 1.91 to 2.01 ns at
tt and 1.26 to 1.34 ns at ff, and host_clk's falls from 2.04 to 1.90 ns, 1.12
to 1.04 ns and 0.74 to 0.69 ns (signoff-14 against signoff-16).
