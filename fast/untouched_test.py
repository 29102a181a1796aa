#!/usr/bin/env python3
# Cases of untouched.py: python3 fast/untouched_test.py

import os
import subprocess
import sys
import tempfile
import unittest

FOLDER = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(FOLDER, "untouched.py")
GRADE_PATCH = os.path.join(FOLDER, "grade.patch")
sys.path.insert(0, FOLDER)

import untouched  # noqa: E402

RTL_CHANGE = """diff --git a/rtl/valga_accum.sv b/rtl/valga_accum.sv
index 1111111..2222222 100644
--- a/rtl/valga_accum.sv
+++ b/rtl/valga_accum.sv
@@ -10,3 +10,3 @@ module valga_accum
   logic a;
-  logic b;
+  logic c;
   logic d;
"""

TB_CHANGE = RTL_CHANGE.replace("rtl/valga_accum.sv", "tb/x.sv")

MODEL_CHANGE = """--- a/model/y.py\t2026-01-01 00:00:00.000000000 +0000
+++ b/model/y.py\t2026-01-01 00:00:01.000000000 +0000
@@ -1 +1 @@
-old = 1
+old = 2
"""

NEW_TB_FILE = """diff --git a/tb/extra_tb.sv b/tb/extra_tb.sv
new file mode 100644
index 0000000..3333333
--- /dev/null
+++ b/tb/extra_tb.sv
@@ -0,0 +1,2 @@
+module extra_tb;
+endmodule
"""

DELETED_MODEL_FILE = """diff --git a/model/z.py b/model/z.py
deleted file mode 100644
index 4444444..0000000
--- a/model/z.py
+++ /dev/null
@@ -1 +0,0 @@
-z = 1
"""

RENAME_INTO_TB = """diff --git a/rtl/valga_peak.sv b/tb/valga_peak.sv
similarity index 100%
rename from rtl/valga_peak.sv
rename to tb/valga_peak.sv
"""

QUOTED_TB_NAME = """diff --git "a/tb/odd\\tname.sv" "b/tb/odd\\tname.sv"
index 1111111..2222222 100644
--- "a/tb/odd\\tname.sv"
+++ "b/tb/odd\\tname.sv"
@@ -1 +1 @@
-a
+b
"""

DOTTED_TB_NAME = RTL_CHANGE.replace("rtl/valga_accum.sv", "rtl/../tb/valga_acq_tb.sv")

# A removed line that begins with "-- " reads like a file header, and only the hunk's count says otherwise
HEADER_LOOKALIKE = """diff --git a/flow/notes.txt b/flow/notes.txt
index 1111111..2222222 100644
--- a/flow/notes.txt
+++ b/flow/notes.txt
@@ -1,3 +1,2 @@
--- a/tb/valga_acq_tb.sv
-++ b/tb/valga_acq_tb.sv
+kept
 context
"""

SYMLINK = """diff --git a/rtl/link b/rtl/link
new file mode 120000
index 0000000..5555555
--- /dev/null
+++ b/rtl/link
@@ -0,0 +1 @@
+../tb
\\ No newline at end of file
"""

HUNK_WITHOUT_HEADER = """@@ -1 +1 @@
-a
+b
"""

SHORT_HUNK = RTL_CHANGE.replace("@@ -10,3 +10,3 @@", "@@ -10,5 +10,5 @@")

HALF_HEADER = """--- a/rtl/valga_accum.sv
@@ -1 +1 @@
-a
+b
"""

CONTEXT_DIFF = """*** a/tb/x.sv
--- b/tb/x.sv
***************
*** 1 ****
! a
--- 1 ----
! b
"""


def run(text):
    with tempfile.NamedTemporaryFile("w", suffix=".patch", delete=False) as handle:
        handle.write(text)
    try:
        return subprocess.run([sys.executable, SCRIPT, handle.name], capture_output=True, text=True)
    finally:
        os.unlink(handle.name)


class Locked(unittest.TestCase):
    def assert_locked(self, text, path):
        self.assertIn(path, [name for name, _ in untouched.locked_names(text)])

    def test_tb_change(self):
        self.assert_locked(TB_CHANGE, "tb/x.sv")

    def test_model_change(self):
        self.assert_locked(MODEL_CHANGE, "model/y.py")

    def test_new_tb_file(self):
        self.assert_locked(NEW_TB_FILE, "tb/extra_tb.sv")

    def test_deleted_model_file(self):
        self.assert_locked(DELETED_MODEL_FILE, "model/z.py")

    def test_rename_into_tb(self):
        self.assert_locked(RENAME_INTO_TB, "tb/valga_peak.sv")

    def test_quoted_name(self):
        self.assert_locked(QUOTED_TB_NAME, "tb/odd\tname.sv")

    def test_dotted_name(self):
        self.assert_locked(DOTTED_TB_NAME, "tb/valga_acq_tb.sv")

    def test_locked_among_good(self):
        self.assert_locked(RTL_CHANGE + NEW_TB_FILE, "tb/extra_tb.sv")

    def test_command_fails(self):
        result = run(RTL_CHANGE + NEW_TB_FILE)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("tb/extra_tb.sv", result.stdout)
        self.assertIn("UNTOUCHED FAIL", result.stdout)


class Unreadable(unittest.TestCase):
    def test_cases(self):
        for text in (SYMLINK, HUNK_WITHOUT_HEADER, SHORT_HUNK, HALF_HEADER, CONTEXT_DIFF, "", "not a patch\n"):
            with self.assertRaises(untouched.PatchError, msg=text[:40]):
                untouched.locked_names(text)

    def test_command_fails(self):
        result = run(HUNK_WITHOUT_HEADER)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("UNTOUCHED FAIL", result.stdout)


def run_only(patch):
    return subprocess.run([sys.executable, SCRIPT, patch, "--only", "tb/valga_acq_tb.sv"], capture_output=True,
                          text=True)


class Good(unittest.TestCase):
    def test_rtl_change(self):
        self.assertEqual(untouched.locked_names(RTL_CHANGE), [])
        self.assertEqual([name for name, _ in untouched.touched(RTL_CHANGE)], ["rtl/valga_accum.sv"] * 4)

    def test_header_lookalike(self):
        self.assertEqual(untouched.locked_names(HEADER_LOOKALIKE), [])

    def test_command_passes(self):
        result = run(RTL_CHANGE + HEADER_LOOKALIKE)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("UNTOUCHED PASS", result.stdout)

    def test_grade_patch(self):
        with open(GRADE_PATCH) as handle:
            text = handle.read()
        self.assertEqual(untouched.locked_names(text), [])
        self.assertTrue(untouched.touched(text))


class OneFile(unittest.TestCase):
    def test_placement_patch(self):
        result = run_only(os.path.join(FOLDER, "placement.patch"))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_second_file(self):
        with tempfile.NamedTemporaryFile("w", suffix=".patch", delete=False) as handle:
            handle.write(RTL_CHANGE.replace("rtl/valga_accum.sv", "tb/valga_acq_tb.sv") + TB_CHANGE)
        try:
            result = run_only(handle.name)
        finally:
            os.unlink(handle.name)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("tb/x.sv", result.stdout)



def run_grade_only(text):
    # The grade's patch may change files under rtl/ and design.json alone
    with tempfile.NamedTemporaryFile("w", suffix=".patch", delete=False) as handle:
        handle.write(text)
    try:
        return subprocess.run([sys.executable, SCRIPT, handle.name, "--only", "rtl", "--only", "design.json"],
                              capture_output=True, text=True)
    finally:
        os.unlink(handle.name)


class GradeOnly(unittest.TestCase):
    def test_grade_patch(self):
        with open(GRADE_PATCH) as handle:
            result = run_grade_only(handle.read())
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("within rtl and design.json alone", result.stdout)

    def test_flow_section_fails(self):
        result = run_grade_only(RTL_CHANGE + RTL_CHANGE.replace("rtl/valga_accum.sv", "flow/config.mk"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("touches flow/config.mk, not", result.stdout)

    def test_other_names_fail(self):
        # A constraints file, a folder named like rtl/ and a file named like design.json
        for name in ("constraints/valga_acq.func.sdc", "rtl_old/valga_accum.sv", "design.json.orig"):
            with self.subTest(name=name):
                result = run_grade_only(RTL_CHANGE.replace("rtl/valga_accum.sv", name))
                self.assertEqual(result.returncode, 1, result.stdout)
                self.assertIn("touches %s, not" % name, result.stdout)

if __name__ == "__main__":
    unittest.main()
