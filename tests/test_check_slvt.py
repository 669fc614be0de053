# SLVT share check tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, "scripts", "check_slvt.py")


def write_def(folder, masters):
    lines = ["VERSION 5.8 ;", "DESIGN kelvin_aru ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(masters)} ;"]
    for index, master in enumerate(masters):
        lines.append(f"    - cell_{index} {master} + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path = os.path.join(folder, "design.def")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def write_netlist(folder, body):
    path = os.path.join(folder, "design.v")
    with open(path, "w") as handle:
        handle.write("module kelvin_aru (a, y);\n input a;\n output y;\n wire n1;\n" + body + "endmodule\n")
    return path


# Seven logic cells, two of them SLVT, beside cells that must not count
MIXED = (["INVx1_ASAP7_75t_L"] * 5 + ["BUFx2_ASAP7_75t_SL"] * 2 + ["TAPCELL_ASAP7_75t_L"] * 10 +
         ["FILLER_ASAP7_75t_L"] * 20 + ["DECAPx2_ASAP7_75t_L"] * 5 + ["fakeram7_128x64"])


class CheckSlvt(unittest.TestCase):
    def run_checker(self, *args):
        result = subprocess.run([sys.executable, CHECKER, *args], capture_output=True, text=True)
        sys.stderr.write(result.stdout)
        return result

    def test_share_under_limit_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_checker(write_def(folder, MIXED))
        self.assertEqual(result.returncode, 0)
        self.assertIn("SLVT share 28.57%", result.stdout)
        self.assertIn("10 tap and endcap, 20 fill and 5 decap cells", result.stdout)

    def test_share_over_limit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_checker(write_def(folder, MIXED + ["AND2x2_ASAP7_75t_SL"]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("SLVT share 37.50%", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("FAIL"))

    def test_unknown_flavour_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_checker(write_def(folder, MIXED + ["sky_cell"]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no flavour", result.stdout)

    def test_component_count_mismatch_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = write_def(folder, MIXED)
            with open(path) as handle:
                text = handle.read().replace(f"COMPONENTS {len(MIXED)} ;", f"COMPONENTS {len(MIXED) + 1} ;")
            with open(path, "w") as handle:
                handle.write(text)
            result = self.run_checker(path)
        self.assertEqual(result.returncode, 1)

    def test_missing_file_fails(self):
        result = self.run_checker("/nonexistent/design.def")
        self.assertEqual(result.returncode, 1)

    def test_netlist_counts_instances(self):
        body = (" INVx1_ASAP7_75t_L \\u_inv[0]  (.A(a), .Y(n1));\n"
                " BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(y));\n"
                " TAPCELL_ASAP7_75t_L tap_1 ();\n")
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_checker(write_netlist(folder, body))
        self.assertEqual(result.returncode, 1)
        self.assertIn("2 standard cells: 1 LVT, 1 SLVT", result.stdout)

    def test_unparsed_statement_fails(self):
        body = " INVx1_ASAP7_75t_L u_inv (.A(a), .Y(n1));\n always @(a) y = a;\n"
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_checker(write_netlist(folder, body))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed statement", result.stdout)


if __name__ == "__main__":
    unittest.main()
