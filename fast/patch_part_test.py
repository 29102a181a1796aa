#!/usr/bin/env python3
# Cases of patch_part.py on the grade's patch and its own files: python3 fast/patch_part_test.py

import glob
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FOLDER)
SCRIPT = os.path.join(FOLDER, "patch_part.py")
KEEP = ["--keep", "rtl", "--keep", "design.json"]


def own_files(folder):
    names = []
    for tree in ("flow", "constraints", "scripts"):
        names += glob.glob(os.path.join(folder, tree, "**", "*"), recursive=True)
    return sorted(name for name in names if os.path.isfile(name) and "__pycache__" not in name)


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, cwd=ROOT)


class Part(unittest.TestCase):
    def setUp(self):
        # A copy of the grade's files beside the project's, so that a case may change them
        self.folder = tempfile.TemporaryDirectory(dir=ROOT)
        self.derivative = os.path.relpath(self.folder.name, ROOT)
        for tree in ("flow", "constraints", "scripts"):
            shutil.copytree(os.path.join(FOLDER, tree), os.path.join(self.folder.name, tree),
                            ignore=shutil.ignore_patterns("__pycache__"))

    def tearDown(self):
        self.folder.cleanup()

    def check(self):
        files = [os.path.relpath(name, ROOT) for name in own_files(self.folder.name)]
        return run("fast/grade.patch", *KEEP, "--derivative", self.derivative, *files)

    def test_own_files_pass(self):
        result = self.check()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PATCH PART PASS", result.stdout)

    def test_changed_file_fails(self):
        with open(os.path.join(self.folder.name, "flow", "config.mk"), "a") as handle:
            handle.write("export PLACE_DENSITY = 0.7\n")
        result = self.check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("flow/config.mk differs from the patch's flow/config.mk", result.stdout)

    def test_missing_file_fails(self):
        os.unlink(os.path.join(self.folder.name, "constraints", "valga_acq.scan.sdc"))
        result = self.check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("constraints/valga_acq.scan.sdc is missing", result.stdout)

    def test_extra_file_fails(self):
        with open(os.path.join(self.folder.name, "flow", "pdn.tcl"), "w") as handle:
            handle.write("# grid\n")
        result = self.check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("flow/pdn.tcl replaces a file that the patch leaves alone", result.stdout)

    def test_kept_part_is_rtl_and_description(self):
        result = run("fast/grade.patch", *KEEP)
        self.assertEqual(result.returncode, 0, result.stdout)
        headers = [line.split()[2] for line in result.stdout.splitlines() if line.startswith("diff --git ")]
        self.assertIn("a/design.json", headers)
        self.assertTrue(headers and all(name.startswith("a/rtl/") or name == "a/design.json" for name in headers))

    def test_patch_without_header_fails(self):
        path = os.path.join(self.folder.name, "bad.patch")
        with open(path, "w") as handle:
            handle.write("--- a/rtl/x.sv\n+++ b/rtl/x.sv\n@@ -1 +1 @@\n-a\n+b\n")
        result = run(os.path.relpath(path, ROOT), *KEEP)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("PATCH PART FAIL", result.stdout)


if __name__ == "__main__":
    unittest.main()
