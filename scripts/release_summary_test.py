#!/usr/bin/env python3
# Cases of release_summary.py on made-up step logs: python3 scripts/release_summary_test.py

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "release_summary.py")

PASS_LOG = """signoff run signoff/valga_acq_fast.toml
SIGNOFF PASS valga_acq_fast: 30 passed; not applicable: rebuilt, levels, faults
PASS utilization, 4 s
9 passed, 0 failed
PASS fast_netlists, 300 s
2 passed, 0 failed
"""


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def steps(folder, release, layout="0", signoff="0", log=PASS_LOG):
    write(folder, "%s-layout.status" % release, layout + "\n")
    write(folder, "%s-signoff.status" % release, signoff + "\n")
    write(folder, "%s-signoff.log" % release, log)


def summary(folder, *releases):
    entries = ["%s:target:config_%s:%s" % (release, release, folder) for release in releases]
    return subprocess.run([sys.executable, SCRIPT, folder] + entries, capture_output=True, text=True)


class Summary(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = self.folder.name

    def tearDown(self):
        self.folder.cleanup()

    def test_passing_releases(self):
        steps(self.path, "2.0")
        steps(self.path, "3.1")
        result = summary(self.path, "2.0", "3.1")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("own scripts 11 of 11", result.stdout)
        self.assertIn("2 of 2 releases signed off", result.stdout)

    def test_open_verdict_fails(self):
        steps(self.path, "2.0", log=PASS_LOG.replace("SIGNOFF PASS", "SIGNOFF OPEN"))
        result = summary(self.path, "2.0")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertTrue(result.stdout.startswith("FAIL release 2.0"), result.stdout)

    def test_failed_own_script_fails(self):
        steps(self.path, "2.0", signoff="1", log=PASS_LOG.replace("2 passed, 0 failed", "1 passed, 1 failed"))
        result = summary(self.path, "2.0")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("own scripts 10 of 11", result.stdout)

    def test_failed_layout_fails(self):
        steps(self.path, "1.4", layout="2", signoff="1", log="layout failed\n")
        result = summary(self.path, "1.4")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("layout FAILED", result.stdout)

    def test_missing_logs_fail(self):
        result = summary(self.path, "3.1")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("layout not run", result.stdout)

    def test_two_verdicts_fail(self):
        steps(self.path, "2.0", log=PASS_LOG + PASS_LOG.splitlines()[1] + "\n")
        result = summary(self.path, "2.0")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("2 sign-off verdicts", result.stdout)

    def test_release_not_given_is_counted(self):
        steps(self.path, "2.0")
        result = summary(self.path, "2.0", "3.1")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("1 of 2 releases signed off", result.stdout)


if __name__ == "__main__":
    unittest.main()
