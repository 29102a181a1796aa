#!/usr/bin/env python3
"""Cases of eq_netlist.py on small netlists: python3 eco/eq_netlist_test.py LIBERTY"""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eq_netlist.py")
LIBERTY = None

GOOD = """module top (clk, en, other, d, scan_en, q);
 input clk;
 input en;
 input other;
 input d;
 input scan_en;
 output q;
 wire root;
 wire gated;
 wire leaf_a;
 wire leaf_b;
 wire enable;
 sky130_fd_sc_hd__clkbuf_8 root_buffer (.A(clk), .X(root));
 sky130_fd_sc_hd__sdlclkp_2 bank_gate_0 (.CLK(root), .GATE(en), .SCE(scan_en), .GCLK(gated));
 sky130_fd_sc_hd__clkinv_2 tap_0 (.A(gated), .Y(leaf_a));
 sky130_fd_sc_hd__clkinv_2 drive_0 (.A(leaf_a), .Y(leaf_b));
 sky130_fd_sc_hd__buf_2 enable_buffer (.A(en), .X(enable));
 sky130_fd_sc_hd__edfxtp_1 \\bank_q[0]  (.CLK(leaf_b), .D(d), .DE(enable), .Q(q));
endmodule
"""

SYNTHESIZED = """module top (clk, en, other, d, scan_en, q);
 input clk;
 input en;
 input other;
 input d;
 input scan_en;
 output q;
 sky130_fd_sc_hd__edfxtp_1 \\bank_q[0]  (.CLK(clk), .D(d), .DE(en), .Q(q));
endmodule
"""


class Cases(unittest.TestCase):
    def run_script(self, netlist, held=("scan_en=0",)):
        with tempfile.TemporaryDirectory() as folder:
            paths = {name: os.path.join(folder, name) for name in ("net.v", "synth.v", "copy.v")}
            with open(paths["net.v"], "w") as file:
                file.write(netlist)
            with open(paths["synth.v"], "w") as file:
                file.write(SYNTHESIZED)
            command = [sys.executable, SCRIPT, paths["net.v"], paths["copy.v"], "--liberty", LIBERTY,
                       "--synthesized", paths["synth.v"], "--clock", "clk"]
            command += [word for level in held for word in ("--held", level)]
            result = subprocess.run(command, capture_output=True, text=True)
            copy = None
            if result.returncode == 0:
                with open(paths["copy.v"]) as file:
                    copy = file.read()
            return result, copy

    def test_bank_gate_on_its_own_enable_goes(self):
        result, copy = self.run_script(GOOD)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertNotIn("bank_gate_0", copy)
        self.assertNotIn("clkinv", copy)
        self.assertIn(".CLK(clk)", copy)
        self.assertIn("enable_buffer", copy)

    def test_flop_on_another_enable_stops(self):
        result, _ = self.run_script(GOOD.replace(".DE(enable)", ".DE(other)"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("the gate opens on en", result.stderr)

    def test_inverted_enable_stops(self):
        netlist = GOOD.replace("sky130_fd_sc_hd__buf_2 enable_buffer", "sky130_fd_sc_hd__inv_2 enable_buffer")
        netlist = netlist.replace(".X(enable)", ".Y(enable)")
        result, _ = self.run_script(netlist)
        self.assertEqual(result.returncode, 1)

    def test_test_enable_not_held_stops(self):
        result, _ = self.run_script(GOOD, held=())
        self.assertEqual(result.returncode, 1)
        self.assertIn("not held low", result.stderr)

    def test_odd_inverters_stop(self):
        netlist = GOOD.replace(".CLK(leaf_b)", ".CLK(leaf_a)")
        result, _ = self.run_script(netlist)
        self.assertEqual(result.returncode, 1)

    def test_gated_clock_into_logic_stops(self):
        netlist = GOOD.replace(" output q;", " output q;\n output r;").replace("other, d, scan_en, q", "other, d, scan_en, q, r")
        netlist = netlist.replace("endmodule", " sky130_fd_sc_hd__and2_1 spy (.A(leaf_b), .B(d), .X(r));\nendmodule")
        result, _ = self.run_script(netlist)
        self.assertEqual(result.returncode, 1)
        self.assertIn("not the clock pin of a flip-flop", result.stderr)

    def test_tied_open_gate_goes(self):
        netlist = GOOD.replace(".GATE(en)", ".GATE(on)").replace(" wire root;", " wire root;\n wire on;\n wire off;")
        netlist = netlist.replace("endmodule", " sky130_fd_sc_hd__conb_1 tie (.HI(on), .LO(off));\nendmodule")
        netlist = netlist.replace(".DE(enable)", ".DE(other)")
        result, copy = self.run_script(netlist, held=())
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertNotIn("bank_gate_0", copy)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__.split(": ", 1)[1], file=sys.stderr)
        sys.exit(2)
    LIBERTY = sys.argv.pop(1)
    unittest.main(verbosity=1)
