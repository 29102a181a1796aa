#!/usr/bin/env python3
# Cases of the derivative's untouched check: python3 compact/untouched_test.py

import os
import subprocess
import sys
import tempfile
import unittest

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FOLDER)
SCRIPT = os.path.join(ROOT, "fast", "untouched.py")
LAYOUT_PATCH = os.path.join(FOLDER, "layout.patch")
GRADE_PATCH = os.path.join(ROOT, "fast", "grade.patch")
LOCKED = ["--locked", "rtl", "--locked", "tb", "--locked", "model", "--locked", "constraints"]

CONSTRAINTS_CHANGE = """diff --git a/constraints/valga_acq.func.sdc b/constraints/valga_acq.func.sdc
index 1111111..2222222 100644
--- a/constraints/valga_acq.func.sdc
+++ b/constraints/valga_acq.func.sdc
@@ -1,3 +1,3 @@
 # Functional mode
-set period 12.207
+set period 12.0
 create_clock -name core_clk -period $period [get_ports core_clk]
"""


def run(patch):
    return subprocess.run([sys.executable, SCRIPT, patch] + LOCKED, capture_output=True, text=True)


class Derivative(unittest.TestCase):
    def test_layout_patch_passes(self):
        result = run(LAYOUT_PATCH)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("UNTOUCHED PASS", result.stdout)

    def test_changed_constraints_fail(self):
        with open(LAYOUT_PATCH) as handle:
            text = handle.read()
        with tempfile.NamedTemporaryFile("w", suffix=".patch", delete=False) as handle:
            handle.write(text + CONSTRAINTS_CHANGE)
            name = handle.name
        try:
            result = run(name)
        finally:
            os.unlink(name)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("constraints/valga_acq.func.sdc", result.stdout)

    def test_grade_patch_fails(self):
        result = run(GRADE_PATCH)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("rtl/", result.stdout)


if __name__ == "__main__":
    unittest.main()
