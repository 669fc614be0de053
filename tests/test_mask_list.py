# Mask list test

import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "mask_list.py")
LYP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")


def write(path, cell_at=(0, 0), wire_at=0, extra_active=False):
    layout = db.Layout()
    layout.dbu = 0.001
    gate, m1, m2, v1, active = (layout.layer(7, 0), layout.layer(19, 0), layout.layer(20, 0), layout.layer(21, 0),
                                layout.layer(11, 0))
    inverter = layout.create_cell("INVx1")
    inverter.shapes(gate).insert(db.Box(100, 0, 120, 270))
    inverter.shapes(m1).insert(db.Box(50, 100, 200, 120))
    via = layout.create_cell("VIA12")
    via.shapes(m1).insert(db.Box(-20, -10, 20, 10))
    via.shapes(v1).insert(db.Box(-9, -9, 9, 9))
    via.shapes(m2).insert(db.Box(-10, -20, 10, 20))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(*cell_at)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(150, 110)))
    top.shapes(m2).insert(db.Box(140, 100 + wire_at, 160, 900 + wire_at))
    if extra_active:
        top.shapes(active).insert(db.Box(0, 0, 54, 54))
    layout.write(path)


def run(before, after):
    result = subprocess.run([sys.executable, SCRIPT, "--before", before, "--after", after, "--top", "top",
                             "--lyp", LYP], capture_output=True, text=True)
    print(result.stdout.strip())
    return result.returncode, result.stdout


class MaskList(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.before = os.path.join(self.folder.name, "before.gds")
        write(self.before)

    def tearDown(self):
        self.folder.cleanup()

    def after(self, **change):
        path = os.path.join(self.folder.name, "after.gds")
        write(path, **change)
        return path

    def test_same_layout_lists_nothing(self):
        code, text = run(self.before, self.after())
        self.assertEqual(code, 0)
        self.assertIn("0 layers differ", text)

    def test_moved_wire_lists_its_metal(self):
        code, text = run(self.before, self.after(wire_at=54))
        self.assertEqual(code, 0)
        self.assertIn("masks M2", text)
        self.assertIn("PASS", text)

    def test_moved_cell_fails(self):
        code, text = run(self.before, self.after(cell_at=(216, 0)))
        self.assertEqual(code, 1)
        self.assertIn("Gate", text)
        self.assertIn("FAIL", text)

    def test_new_base_shape_fails(self):
        code, text = run(self.before, self.after(extra_active=True))
        self.assertEqual(code, 1)
        self.assertIn("Active", text)


if __name__ == "__main__":
    unittest.main()
