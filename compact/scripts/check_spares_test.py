#!/usr/bin/env python3
"""Tests check_spares.py on small layouts written to a temporary folder."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py")

PINS = {
    "conb_1": ([], ["HI", "LO"]),
    "nand2_1": (["A", "B"], ["Y"]),
    "nor2_1": (["A", "B"], ["Y"]),
    "inv_1": (["A"], ["Y"]),
    "inv_2": (["A"], ["Y"]),
    "mux2_1": (["A0", "A1", "S"], ["X"]),
    "a21oi_1": (["A1", "A2", "B1"], ["Y"]),
    "o21ai_1": (["A1", "A2", "B1"], ["Y"]),
    "buf_2": (["A"], ["X"]),
    "sdfrtp_1": (["CLK", "D", "SCD", "SCE", "RESET_B"], ["Q"]),
    "xor2_1": (["A", "B"], ["X"]),
}
ROLES = ["tie", "nand2_1", "nor2_1", "inv_1", "inv_2", "mux2_1", "a21oi_1", "o21ai_1", "buf_2", "sdfrtp_1"]


def lef():
    lines = []
    for name, (inputs, outputs) in PINS.items():
        lines += ["MACRO sky130_fd_sc_hd__%s" % name, "  CLASS CORE ;", "  SIZE 1.38 BY 2.72 ;"]
        for pin in inputs + outputs:
            direction = "INPUT" if pin in inputs else "OUTPUT"
            lines += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction, "    USE SIGNAL ;", "  END %s" % pin]
        lines += ["  PIN VPWR", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VPWR",
                  "END sky130_fd_sc_hd__%s" % name]
    lines += ["MACRO sky130_fd_sc_hd__tapvpwrvgnd_1", "  CLASS CORE WELLTAP ;", "  SIZE 0.46 BY 2.72 ;",
              "END sky130_fd_sc_hd__tapvpwrvgnd_1"]
    return "\n".join(lines) + "\n"


def layout(points, scan_enable_on_flop=False, use_nand=False):
    """A DEF with two logic cells 1 mm apart and one cluster at each point (um); use_nand connects cluster
    0's nand2 between them, as a metal change would."""
    components = []
    nets = []
    for index, (x, y) in enumerate(points):
        low = ["( spare_%d_tie LO )" % index]
        high = ["( spare_%d_tie HI )" % index]
        for slot, role in enumerate(ROLES):
            master = "conb_1" if role == "tie" else role
            cx = round((x + (slot % 5 - 2) * 2.0) * 1000)
            cy = round((y + (slot // 5) * 2.72) * 1000)
            components.append("- spare_%d_%s sky130_fd_sc_hd__%s + PLACED ( %d %d ) N ;" % (index, role, master, cx, cy))
            if role == "tie":
                continue
            for pin in PINS[master][0]:
                if role == "sdfrtp_1" and pin == "RESET_B":
                    high.append("( spare_%d_%s %s )" % (index, role, pin))
                elif use_nand and index == 0 and role == "nand2_1" and pin == "A":
                    continue
                elif not (scan_enable_on_flop and role == "sdfrtp_1" and pin == "SCE"):
                    low.append("( spare_%d_%s %s )" % (index, role, pin))
        nets.append("- spare_%d_lo %s ;" % (index, " ".join(low)))
        nets.append("- spare_%d_hi %s ;" % (index, " ".join(high)))
    if scan_enable_on_flop:
        nets.append("- scan_en ( PIN scan_en ) ( spare_0_sdfrtp_1 SCE ) ;")
    if use_nand:
        nets.append("- n_a ( logic_west X ) ( spare_0_nand2_1 A ) ;")
        nets.append("- n_y ( spare_0_nand2_1 Y ) ( logic_east A ) ;")
    components += ["- logic_west sky130_fd_sc_hd__xor2_1 + PLACED ( 100000 100000 ) N ;",
                   "- logic_east sky130_fd_sc_hd__xor2_1 + PLACED ( 1100000 100000 ) N ;",
                   "- tap_far sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 2000000 100000 ) N ;"]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 2100000 400000 ) ;",
        "COMPONENTS %d ;" % len(components)] + components + ["END COMPONENTS",
        "NETS %d ;" % len(nets)] + nets + ["END NETS", "END DESIGN", ""])


class CheckSpares(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.lef = os.path.join(self.folder.name, "cells.lef")
        with open(self.lef, "w") as handle:
            handle.write(lef())

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self, text, extra=()):
        path = os.path.join(self.folder.name, "layout.def")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, "--def", path, "--lef", self.lef, "--clusters", "2"] + list(extra),
                                capture_output=True, text=True, timeout=30)
        return result.returncode, result.stdout

    def test_covered(self):
        code, output = self.run_check(layout([(100.0, 140.0), (1100.0, 140.0)]))
        self.assertEqual(code, 0, output)
        self.assertIn("PASS reach.all_logic", output)
        self.assertNotIn("FAIL", output)

    def test_region_uncovered(self):
        code, output = self.run_check(layout([(100.0, 140.0), (300.0, 140.0)]))
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL reach.all_logic: 1 of 2", output)
        self.assertIn("out of reach: logic_east", output)

    def test_flop_on_scan(self):
        code, output = self.run_check(layout([(100.0, 140.0), (1100.0, 140.0)], scan_enable_on_flop=True))
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL scan.spare_flops", output)

    def test_missing_cluster(self):
        code, output = self.run_check(layout([(100.0, 140.0)]))
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL clusters.count", output)

    def test_used_listed(self):
        code, output = self.run_check(layout([(100.0, 140.0), (1100.0, 140.0)], use_nand=True),
                                      ["--used", "spare_0_nand2_1"])
        self.assertEqual(code, 0, output)
        self.assertIn("PASS used.connected", output)
        self.assertNotIn("FAIL", output)

    def test_used_unlisted(self):
        code, output = self.run_check(layout([(100.0, 140.0), (1100.0, 140.0)], use_nand=True))
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL ties.inputs", output)
        self.assertIn("FAIL ties.outputs", output)

    def test_listed_still_tied(self):
        code, output = self.run_check(layout([(100.0, 140.0), (1100.0, 140.0)]), ["--used", "spare_0_nand2_1"])
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL used.connected", output)

    def test_listed_not_a_spare(self):
        code, output = self.run_check(layout([(100.0, 140.0), (1100.0, 140.0)], use_nand=True),
                                      ["--used", "spare_0_nand2_1", "--used", "logic_west"])
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL used.connected", output)

    def test_unreadable(self):
        code, output = self.run_check("not a layout\n")
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL inputs", output)


if __name__ == "__main__":
    unittest.main()
