#!/usr/bin/env python3
# Cases of bench_compare.py: python3 fast/bench_compare_test.py

import difflib
import os
import subprocess
import sys
import tempfile
import unittest

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FOLDER)
SCRIPT = os.path.join(FOLDER, "bench_compare.py")
TB = os.path.join(ROOT, "tb", "valga_acq_tb.sv")
PATCHES = [os.path.join(ROOT, "eco", "abort.patch"), os.path.join(ROOT, "eco", "dropped.patch")]
PLACEMENT = os.path.join(FOLDER, "placement.patch")
sys.path.insert(0, FOLDER)

import bench_compare  # noqa: E402


def run(placement):
    result = subprocess.run([sys.executable, SCRIPT, "--tb", TB, "--patches"] + PATCHES + ["--placement", placement],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class BenchCompare(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.locked = bench_compare.apply(TB, PATCHES, os.path.join(cls.folder.name, "locked"))
        cls.corrected = bench_compare.apply(TB, PATCHES + [PLACEMENT], os.path.join(cls.folder.name, "corrected"))

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def doctored(self, old, new, count=1):
        text = "\n".join(self.corrected)
        self.assertEqual(text.count(old), count, "case text %r not found as expected" % old)
        text = text.replace(old, new)
        diff = difflib.unified_diff([line + "\n" for line in self.locked], [line + "\n" for line in text.split("\n")],
                                    "a/tb/valga_acq_tb.sv", "b/tb/valga_acq_tb.sv")
        path = os.path.join(self.folder.name, "doctored.patch")
        with open(path, "w") as handle:
            handle.writelines(diff)
        return run(path)

    def expect_fail(self, old, new, message, count=1):
        code, output = self.doctored(old, new, count)
        self.assertNotEqual(code, 0, output)
        self.assertIn(message, output)

    def test_placement_patch_passes(self):
        code, output = run(PLACEMENT)
        self.assertEqual(code, 0, output)

    def test_achieved_set_to_aim(self):
        self.expect_fail("    achieved = cross_cycle - search_cross;\n",
                         "    achieved = cross_cycle - search_cross;\n    achieved = aim;\n", "not its placement check")

    def test_measuring_line_changed(self):
        self.expect_fail("achieved = cross_cycle - search_cross;", "achieved = aim;", "no line")

    def test_capture_offset_changed(self):
        self.expect_fail("offset = cross_cycle - last_word_cycle;\n      placed_check",
                         "offset = cross_cycle - last_word_cycle + 1;\n      placed_check", "no line")

    def test_message_changed(self):
        self.expect_fail('"PROGRESS sweep: no abort landed %0d cycles after the search command"',
                         '"PROGRESS sweep: no abort near %0d cycles after the search command"', "changed outside")

    def test_bound_changed(self):
        self.expect_fail("lead = quick ? point + 2 : point - 3;", "lead = quick ? point + 9 : point - 3;",
                         "changed outside")

    def test_draw_removed(self):
        self.expect_fail("    #(real'(random_range(0, 999)) * core_period / 1000.0);\n    place_crossing",
                         "    place_crossing", "random")

    def test_generator_writes_a_measure(self):
        self.expect_fail("    mark_time = $realtime;\n", "    mark_time = $realtime;\n    cross_cycle = core_cycle;\n",
                         "assigns cross_cycle")

    def test_generator_draws(self):
        self.expect_fail("    mark_time = $realtime;\n", "    mark_time = $realtime;\n    void'(random_word());\n",
                         "draws a random number")

    def test_return_in_sweep(self):
        self.expect_fail("        reg_write(ADDR_CTRL, SEARCH);\n        begin\n",
                         "        reg_write(ADDR_CTRL, SEARCH);\n        return;\n        begin\n", "window")

    def test_check_without_fail(self):
        self.expect_fail("    if (landed != aim)\n      fail(", "    if (landed != aim && 0)\n      fail(",
                         "no placed_check")

    def test_error_count_in_generator(self):
        self.expect_fail("    mark_time = $realtime;\n", "    mark_time = $realtime;\n    error_count = 0;\n",
                         "window")

    def test_other_file(self):
        with open(PLACEMENT) as handle:
            text = handle.read()
        path = os.path.join(self.folder.name, "two_files.patch")
        with open(path, "w") as handle:
            handle.write(text + "--- a/tb/valga_gate_probe.sv\n+++ b/tb/valga_gate_probe.sv\n@@ -1 +1 @@\n-x\n+y\n")
        code, output = run(path)
        self.assertNotEqual(code, 0, output)
        self.assertIn("other files", output)


if __name__ == "__main__":
    unittest.main()
