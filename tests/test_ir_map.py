# IR map tests

import os
import shutil
import struct
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAPPER = os.path.join(ROOT, "scripts", "ir_map.py")
CASES = os.path.join(ROOT, "tests", "cases", "ir")
def read(path, mode="r"):
    if not os.path.exists(path):
        return None
    with open(path, mode) as handle:
        return handle.read()


DIE = "VERSION 5.8 ;\nDESIGN kelvin_aru ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 219510 146340 ) ;\n"


class IrMap(unittest.TestCase):
    def run_mapper(self, edit=None, drop=None):
        """Map the made-up voltages, after replacing text in one rail's file or leaving it out."""
        with tempfile.TemporaryDirectory() as folder:
            ir = os.path.join(folder, "ir")
            shutil.copytree(CASES, ir)
            if edit:
                net, old, new = edit
                path = os.path.join(ir, f"{net}.voltage.csv")
                with open(path) as handle:
                    text = handle.read()
                self.assertIn(old, text)
                with open(path, "w") as handle:
                    handle.write(text.replace(old, new))
            if drop:
                os.remove(os.path.join(ir, f"{drop}.voltage.csv"))
            die = os.path.join(folder, "die.def")
            with open(die, "w") as handle:
                handle.write(DIE)
            png = os.path.join(folder, "map.png")
            table = os.path.join(folder, "map.csv")
            result = subprocess.run([sys.executable, MAPPER, "--ir-dir", ir, "--def", die, "--png", png,
                                     "--csv", table], capture_output=True, text=True, cwd=ROOT)
            image = read(png, "rb")
            rows = read(table)
            rows = rows.splitlines() if rows is not None else None
        sys.stderr.write(result.stdout)
        return result, image, rows

    def test_made_up_voltages_map(self):
        result, image, rows = self.run_mapper()
        self.assertEqual(result.returncode, 0)
        self.assertIn("VDD: 15.00 mV (2.38% of 0.63 V) at 1.25 times", result.stdout)
        self.assertIn("VSS: 10.00 mV (1.59% of 0.63 V) at 1.25 times", result.stdout)
        self.assertEqual(image[:8], b"\x89PNG\r\n\x1a\n")
        width, height = struct.unpack(">II", image[16:24])
        self.assertGreater(width, height)
        self.assertEqual(rows[0], "net,x_um,y_um,drop_mv,drop_pct")
        self.assertIn("VDD,151.0,91.0,15.000,2.381", rows)
        self.assertEqual(len(rows), 17)

    def test_wrong_header_fails(self):
        result, image, _ = self.run_mapper(edit=("VDD", "Voltage", "Volts"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("header", result.stdout)
        self.assertIsNone(image)

    def test_unparsed_voltage_fails(self):
        result, _, _ = self.run_mapper(edit=("VSS", "0.008000", "nan?"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed number", result.stdout)

    def test_voltage_above_supply_fails(self):
        result, _, _ = self.run_mapper(edit=("VDD", "0.628900", "0.700000"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("outside the rails", result.stdout)

    def test_node_outside_die_fails(self):
        result, _, _ = self.run_mapper(edit=("VSS", "210.6000", "230.6000"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("outside the die", result.stdout)

    def test_missing_rail_fails(self):
        result, _, _ = self.run_mapper(drop="VSS")
        self.assertEqual(result.returncode, 1)
        self.assertTrue(result.stdout.rstrip().endswith("FAIL"))

    def test_empty_rail_fails(self):
        with open(os.path.join(CASES, "VDD.voltage.csv")) as handle:
            body = handle.read().split("\n", 1)[1]
        result, _, _ = self.run_mapper(edit=("VDD", body, ""))
        self.assertEqual(result.returncode, 1)
        self.assertIn("holds no nodes", result.stdout)


if __name__ == "__main__":
    unittest.main()
