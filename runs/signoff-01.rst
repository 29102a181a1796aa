Whole sign-off of the routed block
==================================

The routed layout of route-01 run 6 went through a whole sign-off run in
both modes, which took 18 to 19 minutes.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
     fail slew/func/ss_100C_1v60: 104 pins over; worst u_fft.u_delay256.u_macro/addr1[7]
          0.04557 ns (at most 0.04), u_fft.u_delay128.u_macro/addr1[7] 0.04388 ns
     fail slew/scan/ss_100C_1v60: the same 104 pins
   PASS  slack 45/45; clocks 16/16; drc 3/3; lvs 12/12; routing 6/6; antenna; ir 2/2; power 4/4
   figures: setup_slack_ns=1.4626 hold_slack_ns=0.10485 power_mw=107.72
            cell_area_um2=3.7612e+05 core_area_um2=4.3949e+06 ir_drop_pct=0.74
   SIGNOFF OPEN valga_acq (not signed off): 28 passed; open: electrical, record

Every check passes except the slew limit of the SRAM address pins at the
slow corner. The 104 pins read 0.0402 to 0.0456 ns against the macro's
0.04 ns. The macro's Liberty measures slew from 10 to 90%, and the cells'
from 20 to 80%, so the limit is 0.030 ns in the cells' measure. clkinv_8,
the strongest approved inverter, gives 0.031 ns into the 6.9 fF pin alone,
before any wire. The design review expected 0.030 ns because it compared the
cells' figure with the macro's limit without converting it.

Three layouts of the driver were tried: the inverter fed from the logic
(0.202 ns), a buf_8 beside each inverter (0.047 ns), and the buf_8 behind
its inverter with the inverter at the pin edge (0.0456 ns). The item stays
open in signoff/pending with that figure. No exception was taken for these
pins, and no cell outside the approved list was used. The typical and fast
corners pass.

The project's own scripts pass on this layout: 46.06% starting utilization,
the 2:1 outline, 197 pins on the south edge in order, met5 free of signals,
no cell outside the approved list, 650 hold buffers with 2,963 um2, which is
0.79% of the standard-cell area, eight scan chains flushed, and no unknown
control output after reset.
