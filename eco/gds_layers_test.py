#!/usr/bin/env python3
# Cases of gds_layers.py on copies of a final GDS, python3 eco/gds_layers_test.py [GDS]

import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_layers.py")
TOP = "valga_acq"
ALLOW = ["67/44", "68/*", "69/*", "70/*", "71/20", "71/16", "71/5", "71/28"]
START = None


def run_check(start, eco, top=TOP, allow=ALLOW):
    with tempfile.TemporaryDirectory() as folder:
        report = os.path.join(folder, "report.txt")
        command = [sys.executable, SCRIPT, start, eco, top, "--report", report]
        command += [word for pattern in allow for word in ("--allow", pattern)]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(report) as file:
            return result, file.read()


# Modified copies
def moved_cell_copy(path):
    layout = db.Layout()
    layout.read(START)
    top = layout.cell(TOP)
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == "sky130_fd_sc_hd__inv_1":
            instance.transform(db.Trans(460, 0))
            break
    else:
        raise AssertionError("no inv_1 instance in the top cell")
    layout.write(path)


def added_met2_copy(path):
    layout = db.Layout()
    layout.read(START)
    top = layout.cell(TOP)
    met2 = layout.find_layer(69, 20)
    core = top.bbox()
    for step in range(1, 200):
        # The new wire must land where there is no met2 yet, else the flattened geometry would not change.
        x = core.left + step * core.width() // 200
        y = core.bottom + core.height() // 2
        box = db.Box(x, y, x + 140, y + 2000)
        if db.Region(db.RecursiveShapeIterator(layout, top, met2, box, False)).is_empty():
            top.shapes(met2).insert(box)
            layout.write(path)
            return box
    raise AssertionError("no free place for a met2 wire")


class Cases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.moved = os.path.join(cls.folder.name, "moved_cell.gds")
        cls.added = os.path.join(cls.folder.name, "added_met2.gds")
        moved_cell_copy(cls.moved)
        added_met2_copy(cls.added)

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def verdict(self, result):
        return result.stdout.strip().splitlines()[-1]

    def test_same_stream_passes(self):
        result, report = run_check(START, START)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.verdict(result), "PASS")
        self.assertIn("differ in the flattened top cell:\n  none", report)

    def test_moved_cell_fails(self):
        result, report = run_check(START, self.moved)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertTrue(self.verdict(result).startswith("FAIL layers outside the allowed set differ"))
        self.assertIn("poly.drawing", self.verdict(result))
        self.assertIn("only in the ECO stream: 1", report)

    def test_added_met2_listed_and_passes(self):
        result, report = run_check(START, self.added)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.verdict(result), "PASS")
        differing = report.split("flattened top cell:\n")[1].split("\n\n")[0].splitlines()
        self.assertEqual(len(differing), 1, report)
        self.assertIn("69/20 met2.drawing", differing[0])
        self.assertIn("allowed", differing[0])

    # Inputs that can't be compared
    def test_missing_file_fails(self):
        result, _ = run_check(START, os.path.join(self.folder.name, "missing.gds"))
        self.assertEqual(result.returncode, 1)
        self.assertTrue(self.verdict(result).startswith("FAIL cannot read"))

    def test_wrong_top_cell_fails(self):
        result, _ = run_check(START, START, top="valga")
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no cell valga", self.verdict(result))

    def test_empty_layout_fails(self):
        path = os.path.join(self.folder.name, "empty.gds")
        layout = db.Layout()
        layout.create_cell(TOP)
        layout.write(path)
        result, _ = run_check(START, path)
        self.assertEqual(result.returncode, 1)
        self.assertIn("is empty", self.verdict(result))

    def test_base_layer_refused_in_allowed_set(self):
        result, _ = run_check(START, START, allow=ALLOW + ["66/20"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("not a contact, via or metal layer", self.verdict(result))


# Start stream without a final GDS
# CI has no routed layout, so the cases then run on a small top cell of the kit's own cells with a
# wire on each routing layer, written to a temporary folder.
KIT_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
KIT_CELLS = ["sky130_fd_sc_hd__inv_1", "sky130_fd_sc_hd__nand2_1", "sky130_fd_sc_hd__dfxtp_1",
             "sky130_fd_sc_hd__tapvpwrvgnd_1", "sky130_fd_sc_hd__fill_1"]


def kit_start(path):
    layout = db.Layout()
    layout.read(KIT_GDS)
    top = layout.create_cell(TOP)
    x = 0
    for row in range(4):
        x = 0
        for name in KIT_CELLS * 4:
            cell = layout.cell(name)
            if cell is None:
                raise AssertionError("the kit's GDS has no cell %s" % name)
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, row * 2720)))
            x += cell.bbox().width()
    for metal in (68, 69, 70, 71):
        layer = layout.layer(metal, 20)
        top.shapes(layer).insert(db.Box(0, (metal - 68) * 2720 + 1200, x // 2, (metal - 68) * 2720 + 1340))
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    layout.write(path)


if __name__ == "__main__":
    start_folder = None
    if len(sys.argv) > 1:
        START = sys.argv.pop(1)
    else:
        start_folder = tempfile.TemporaryDirectory()
        START = os.path.join(start_folder.name, "kit_start.gds")
        kit_start(START)
    unittest.main(verbosity=2)
