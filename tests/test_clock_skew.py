# Clock insertion and skew check tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, "scripts", "clock_skew.py")


def report(srams=14, registers=(250.0, 262.5, 271.0), end=True, extra=()):
    lines = ["clock clk", "corner ss", "parasitics extracted from final.def"]
    for index in range(srams):
        lines.append(f"sink sram {230.0 + index:.3f} staging.macro[{index}].ram.macro/clk")
    for index, arrival in enumerate(registers):
        lines.append(f"sink register {arrival} lane.data[{index}]$_DFF_P_/CLK")
    lines += list(extra)
    if end:
        lines.append(f"end {srams + len(registers) + len(extra)} sinks")
    return "\n".join(lines) + "\n"


class ClockSkew(unittest.TestCase):
    def run_checker(self, text, *args):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "arrivals.txt")
            with open(path, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, CHECKER, path, *args], capture_output=True, text=True)
        sys.stderr.write(result.stdout)
        return result

    def test_tree_within_limits_passes(self):
        result = self.run_checker(report())
        self.assertEqual(result.returncode, 0)
        self.assertIn("insertion 271.0 ps", result.stdout)
        self.assertIn("skew 41.0 ps", result.stdout)
        self.assertIn("earliest 230.0 ps at staging.macro[0].ram.macro/clk (sram)", result.stdout)

    def test_limit_of_one_ps_fails(self):
        result = self.run_checker(report(), "--max-skew-ps", "1")
        self.assertEqual(result.returncode, 1)
        self.assertIn("skew 41.0 ps exceeds 1 ps", result.stdout)

    def test_late_sram_fails_insertion(self):
        late = ["sink sram 362.000 sig_store.slow.macro/clk"]
        result = self.run_checker(report(srams=13, extra=late))
        self.assertEqual(result.returncode, 1)
        self.assertIn("insertion 362.0 ps exceeds 350 ps", result.stdout)

    def test_missing_sram_fails(self):
        result = self.run_checker(report(srams=13))
        self.assertEqual(result.returncode, 1)
        self.assertIn("13 SRAM clock pins, expected 14", result.stdout)

    def test_pin_without_clock_fails(self):
        result = self.run_checker(report(extra=["sink register none apb_slave.ready$_DFF_P_/CLK"]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("get no rising edge", result.stdout)

    def test_truncated_report_fails(self):
        result = self.run_checker(report(end=False))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no end line", result.stdout)

    def test_unparsed_line_fails(self):
        result = self.run_checker(report(extra=["sink register 12ps lane.odd/CLK"]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed line", result.stdout)


if __name__ == "__main__":
    unittest.main()
