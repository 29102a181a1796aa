#!/usr/bin/env python3
# Cases of the derivative's untouched check: python3 compact/untouched_test.py

import glob
import os
import subprocess
import sys
import tempfile
import unittest

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FOLDER)
SCRIPT = os.path.join(ROOT, "fast", "untouched.py")
LOCKED = ["--locked", "rtl", "--locked", "tb", "--locked", "model", "--locked", "constraints"]
ECO_PATCHES = [os.path.join("eco", "abort.patch"), os.path.join("eco", "dropped.patch")]


def own_files(folder, trees):
    names = []
    for tree in trees:
        path = os.path.join(ROOT, folder, tree)
        names += [path] if os.path.isfile(path) else glob.glob(os.path.join(path, "**", "*"), recursive=True)
    return sorted(os.path.relpath(name, ROOT) for name in names if os.path.isfile(name) and "__pycache__" not in name)


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT] + list(arguments), capture_output=True, text=True, cwd=ROOT)


COMPACT_FILES = own_files("compact", ["derivative.mk", "flow", "scripts"])
FAST_FILES = own_files("fast", ["flow", "constraints", "scripts"])


class Derivative(unittest.TestCase):
    def test_own_files_pass(self):
        self.assertGreater(len(COMPACT_FILES), 10)
        result = run("--derivative", "compact", *COMPACT_FILES, *LOCKED)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("UNTOUCHED PASS", result.stdout)

    def test_constraints_file_fails(self):
        with tempfile.TemporaryDirectory(dir=ROOT) as folder:
            derivative = os.path.relpath(folder, ROOT)
            os.makedirs(os.path.join(folder, "constraints"))
            sdc = os.path.join(derivative, "constraints", "valga_acq.func.sdc")
            with open(os.path.join(ROOT, sdc), "w") as handle:
                handle.write("set period 12.0\n")
            result = run("--derivative", derivative, os.path.join(derivative, "flow", "absent.tcl"), *LOCKED)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("is not a file", result.stdout)
            result = run("--derivative", derivative, sdc, *LOCKED)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("replaces constraints/valga_acq.func.sdc", result.stdout)

    def test_grade_files_fail(self):
        result = run("--derivative", "fast", *FAST_FILES, *LOCKED)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("constraints/valga_acq.func.sdc", result.stdout)

    def test_file_outside_folder_fails(self):
        result = run("--derivative", "compact", "fast/flow/config.mk", *LOCKED)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("does not lie in compact/", result.stdout)

    # The ECO patches, which are applied before the derivative's files replace theirs
    def test_eco_patches_spare_own_files(self):
        for patch in ECO_PATCHES:
            locked = [word for name in COMPACT_FILES for word in ("--locked", name.split("/", 1)[1])]
            result = run(patch, *locked)
            self.assertEqual(result.returncode, 0, result.stdout)

    def test_eco_patch_on_replaced_file_fails(self):
        result = run(ECO_PATCHES[0], "--locked", "design.json")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("design.json", result.stdout)


if __name__ == "__main__":
    unittest.main()
