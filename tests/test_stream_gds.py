# GDS merge test

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "stream_gds.py")
DEF = os.path.join(ROOT, "tests", "cases", "stream_gds", "two_cells.def")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
LVT_GDS = os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_L_220121a.gds")
SLVT_GDS = os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_SL_220121a.gds")
LYT = os.path.join(PLATFORM, "KLayout", "asap7.lyt")


def stream(lefs, gds_files):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "two_cells.gds")
        command = [sys.executable, SCRIPT, "--def", DEF, "--lyt", LYT, "--top", "two_cells", "--out", out]
        for lef in lefs:
            command += ["--lef", lef]
        for gds in gds_files:
            command += ["--gds", gds]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout.strip())
        return result.returncode, result.stdout, os.path.isfile(out)


class StreamGds(unittest.TestCase):
    def test_complete_inputs_pass(self):
        code, text, written = stream([TECH_LEF] + CELL_LEFS, [LVT_GDS, SLVT_GDS])
        self.assertEqual(code, 0)
        self.assertIn("PASS", text)
        self.assertTrue(written)

    def test_missing_technology_lef_loses_vias(self):
        code, text, written = stream(CELL_LEFS, [LVT_GDS, SLVT_GDS])
        self.assertEqual(code, 1)
        self.assertIn("Invalid via name", text)
        self.assertFalse(written)

    def test_missing_cell_layout_fails(self):
        code, text, written = stream([TECH_LEF] + CELL_LEFS, [LVT_GDS])
        self.assertEqual(code, 1)
        self.assertIn("cells without layout", text)
        self.assertFalse(written)


if __name__ == "__main__":
    unittest.main()
