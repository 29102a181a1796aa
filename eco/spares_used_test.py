#!/usr/bin/env python3
# Cases of spares_used.py on small manifests, python3 eco/spares_used_test.py

import json
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spares_used.py")
GOOD = {"start": "6_final.v", "spares_used": 2, "spares_by_master": {"nand2_1": 1, "inv_2": 1},
        "spares": {"spare_52_nand2_1": "nand2_1", "spare_52_inv_2": "inv_2"}}


class SparesUsed(unittest.TestCase):
    def run_script(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "metal_patch.json")
            if text is not None:
                with open(path, "w") as file:
                    file.write(text)
            result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
            return result.returncode, result.stdout, result.stderr

    def manifest(self, **changes):
        manifest = dict(GOOD)
        manifest.update(changes)
        return json.dumps({key: value for key, value in manifest.items() if value is not None})

    def test_names_sorted(self):
        code, out, err = self.run_script(self.manifest())
        self.assertEqual(code, 0, err)
        self.assertEqual(out.split(), ["spare_52_inv_2", "spare_52_nand2_1"])

    def test_none_used(self):
        code, out, err = self.run_script(self.manifest(spares_used=0, spares={}))
        self.assertEqual(code, 0, err)
        self.assertEqual(out, "")

    def test_missing_manifest(self):
        code, out, err = self.run_script(None)
        self.assertNotEqual(code, 0)
        self.assertEqual(out, "")
        self.assertIn("cannot read", err)

    def test_truncated_manifest(self):
        code, out, err = self.run_script(self.manifest()[:40])
        self.assertNotEqual(code, 0)
        self.assertEqual(out, "")

    def test_no_spares_object(self):
        code, out, err = self.run_script(self.manifest(spares=None))
        self.assertNotEqual(code, 0)
        self.assertIn("no \"spares\" object", err)

    def test_spares_as_list(self):
        code, out, err = self.run_script(self.manifest(spares=["spare_52_nand2_1", "spare_52_inv_2"]))
        self.assertNotEqual(code, 0)
        self.assertEqual(out, "")

    def test_count_disagrees(self):
        code, out, err = self.run_script(self.manifest(spares_used=3))
        self.assertNotEqual(code, 0)
        self.assertIn("counts 3 spares used but names 2", err)

    def test_no_count(self):
        code, out, err = self.run_script(self.manifest(spares_used=None))
        self.assertNotEqual(code, 0)
        self.assertEqual(out, "")

    def test_not_a_spare(self):
        code, out, err = self.run_script(self.manifest(spares={"spare_52_nand2_1": "nand2_1", "u_regs.x": "inv_2"}))
        self.assertNotEqual(code, 0)
        self.assertIn("not spare cells: u_regs.x", err)


if __name__ == "__main__":
    unittest.main(verbosity=2)
