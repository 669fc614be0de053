# Bump view tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRITER = os.path.join(ROOT, "scripts", "write_bump_view.py")
BUMPS = os.path.join(ROOT, "flow", "bumps.csv")
DIE = "VERSION 5.8 ;\nDESIGN kelvin_aru ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 219510 146340 ) ;\n"


class BumpView(unittest.TestCase):
    def run_writer(self, table):
        with tempfile.TemporaryDirectory() as folder:
            bumps = os.path.join(folder, "bumps.csv")
            with open(bumps, "w") as handle:
                handle.write(table)
            die = os.path.join(folder, "die.def")
            with open(die, "w") as handle:
                handle.write(DIE)
            view = os.path.join(folder, "kelvin_aru.bumps")
            result = subprocess.run([sys.executable, WRITER, "--bumps", bumps, "--def", die, "--out", view],
                                    capture_output=True, text=True)
            text = None
            if os.path.exists(view):
                with open(view) as handle:
                    text = handle.read()
        sys.stderr.write(result.stdout)
        return result, text

    def table(self):
        with open(BUMPS) as handle:
            return handle.read()

    def test_project_table_passes(self):
        result, view = self.run_writer(self.table())
        self.assertEqual(result.returncode, 0)
        lines = [line for line in view.splitlines() if line.startswith("BUMP ")]
        self.assertEqual(len(lines), 12)
        self.assertEqual(lines[0], "BUMP VDD_C0R0 VDD 25.000 25.000 16.000")
        self.assertIn("BUMP VSS_C3R2 VSS 175.000 125.000 16.000", lines)
        self.assertTrue(view.rstrip().endswith("END"))

    def test_swapped_net_fails(self):
        table = self.table().replace("75.0,25.0,VSS", "75.0,25.0,VDD")
        result, view = self.run_writer(table)
        self.assertEqual(result.returncode, 1)
        self.assertIn("is VDD, expected VSS", result.stdout)
        self.assertIsNone(view)

    def test_bump_off_lattice_fails(self):
        result, _ = self.run_writer(self.table().replace("125.0,75.0,VSS", "120.0,75.0,VSS"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("off the 50 um lattice", result.stdout)

    def test_missing_bump_fails(self):
        table = "\n".join(line for line in self.table().splitlines() if not line.startswith("175.0,125.0"))
        result, _ = self.run_writer(table + "\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no bump at column 3, row 2", result.stdout)

    def test_unparsed_number_fails(self):
        result, _ = self.run_writer(self.table().replace("16.0", "16um", 1))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed number", result.stdout)

    def test_wrong_header_fails(self):
        result, _ = self.run_writer(self.table().replace("pad_um", "pad"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("header", result.stdout)


if __name__ == "__main__":
    unittest.main()
