# Utilization check tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, "scripts", "check_utilization.py")

# A core of 100 rows of 0.27 um by 1000 sites of 0.054 um, 1458 um2
LEF = """SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END core
MACRO LOGIC_ASAP7_75t_L
  CLASS CORE ;
  SIZE 10.0 BY 10.0 ;
END LOGIC_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 1.0 BY 1.0 ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 2.0 BY 2.0 ;
END FILLER_ASAP7_75t_L
MACRO fakeram_test
  CLASS BLOCK ;
  SIZE 20.0 BY 20.0 ;
END fakeram_test
"""


def write_def(folder, name, logic, fill=0, routed=False, die=(0, 0, 58000, 31000)):
    masters = ["LOGIC_ASAP7_75t_L"] * logic + ["TAPCELL_ASAP7_75t_L"] * 2 + ["fakeram_test"] + \
              ["FILLER_ASAP7_75t_L"] * fill
    lines = ["VERSION 5.8 ;", "DESIGN kelvin_aru ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( {} {} ) ( {} {} ) ;".format(*die)]
    for row in range(100):
        lines.append(f"ROW ROW_{row} core 2000 {2000 + 270 * row} N DO 1000 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(masters)} ;")
    for index, master in enumerate(masters):
        lines.append(f"    - cell_{index} {master} + PLACED ( 2000 2000 ) N ;")
    lines += ["END COMPONENTS", "NETS 1 ;", "    - net_a ( cell_0 A ) ( cell_1 Y )"]
    lines.append("      + ROUTED M2 ( 2000 2000 ) ( 3000 * ) ;" if routed else "      ;")
    lines += ["END NETS", "END DESIGN"]
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


class CheckUtilization(unittest.TestCase):
    def run_checker(self, folder, *args):
        lef = os.path.join(folder, "test.lef")
        with open(lef, "w") as handle:
            handle.write(LEF)
        result = subprocess.run([sys.executable, CHECKER, "--lef", lef, *args], capture_output=True, text=True)
        sys.stderr.write(result.stdout)
        return result

    # Three logic cells, two taps and the macro fill 702 of 1458 um2 (48.15%), and four give 55.01%
    def test_start_at_target_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 3)
            result = self.run_checker(folder, "--start", start, "--target-pct", "48")
        self.assertEqual(result.returncode, 0)
        self.assertIn("start: utilization 48.15%", result.stdout)

    def test_start_off_target_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 4)
            result = self.run_checker(folder, "--start", start, "--target-pct", "52")
        self.assertEqual(result.returncode, 1)
        self.assertIn("points from 52%", result.stdout)

    def test_start_as_synthesized_is_reported_not_held(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 4)
            final = write_def(folder, "final.def", 4, routed=True)
            result = self.run_checker(folder, "--start", start, "--final", final, "--target-pct", "52",
                                      "--start-as-synthesized")
        self.assertEqual(result.returncode, 0)
        self.assertIn("not held to 52%", result.stdout)

    def test_at_least_passes_above_the_target(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 4)
            result = self.run_checker(folder, "--start", start, "--target-pct", "52", "--at-least")
        self.assertEqual(result.returncode, 0)
        self.assertIn("55.01% is at least 52%", result.stdout)

    def test_at_least_fails_under_the_target(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 3)
            result = self.run_checker(folder, "--start", start, "--target-pct", "48.2", "--at-least")
        self.assertEqual(result.returncode, 1)
        self.assertIn("48.15% is under 48.2%", result.stdout)

    def test_start_as_synthesized_still_holds_the_outline(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 4)
            final = write_def(folder, "final.def", 4, routed=True, die=(0, 0, 60000, 31000))
            result = self.run_checker(folder, "--start", start, "--final", final, "--start-as-synthesized")
        self.assertEqual(result.returncode, 1)

    def test_final_counts_no_fill(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 3)
            final = write_def(folder, "final.def", 4, fill=50, routed=True)
            result = self.run_checker(folder, "--start", start, "--final", final, "--target-pct", "48")
        self.assertEqual(result.returncode, 0)
        self.assertIn("final: utilization 55.01%", result.stdout)

    def test_unrouted_final_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 3)
            final = write_def(folder, "final.def", 4)
            result = self.run_checker(folder, "--start", start, "--final", final, "--target-pct", "48")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no routed wires", result.stdout)

    def test_grown_outline_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 3)
            final = write_def(folder, "final.def", 4, routed=True, die=(0, 0, 60000, 31000))
            result = self.run_checker(folder, "--start", start, "--final", final, "--target-pct", "48")
        self.assertEqual(result.returncode, 1)
        self.assertIn("differs from the start", result.stdout)

    def test_unknown_master_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            start = write_def(folder, "start.def", 3)
            with open(start) as handle:
                text = handle.read().replace("fakeram_test", "fakeram_other")
            with open(start, "w") as handle:
                handle.write(text)
            result = self.run_checker(folder, "--start", start, "--target-pct", "48")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no LEF size", result.stdout)


if __name__ == "__main__":
    unittest.main()
