# Four-state run tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import small_netlists

RUNNER = os.path.join(ROOT, "tests", "xprop", "run.py")

# A ready flop with no reset, which stays unknown from the start
UNRESET_READY = [
    " wire ready_n;",
    " DFFHQNx1_ASAP7_75t_L \\up_input.ready$_DFF_P_  (.CLK(clk), .D(ready_n), .QN(ready_n));",
    " BUFx2_ASAP7_75t_SL ready_buffer (.A(ready_n), .Y(up_ready));",
]


class Xprop(unittest.TestCase):
    def run_bench(self, text):
        self.assertTrue(os.environ.get("SIM_XPROP"), "SIM_XPROP is not set; run through make model-test")
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "netlist.v")
            with open(path, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, RUNNER, "--netlist", path, "--build", folder,
                                     "--timeout", "120"], capture_output=True, text=True, cwd=ROOT)
        sys.stderr.write(result.stdout)
        return result

    def test_unreset_ready_fails(self):
        result = self.run_bench(small_netlists.netlist(UNRESET_READY, {"up_ready"}))
        self.assertEqual(result.returncode, 1)
        self.assertIn("xprop: up_ready unknown in", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("xprop: FAIL"))

    def test_dead_netlist_fails(self):
        result = self.run_bench(small_netlists.netlist([], set()))
        self.assertEqual(result.returncode, 1)
        self.assertIn("0 unknown samples", result.stdout)
        self.assertIn("xprop: watchdog at", result.stdout)

    def test_cell_without_model_fails(self):
        body = [" NAND9x1_ASAP7_75t_L odd_gate (.A(clk), .Y(up_ready));"]
        result = self.run_bench(small_netlists.netlist(body, {"up_ready"}))
        self.assertEqual(result.returncode, 1)
        self.assertIn("no model for 1 cells: NAND9x1_ASAP7_75t_L", result.stdout)

    def test_missing_netlist_fails(self):
        result = subprocess.run([sys.executable, RUNNER, "--netlist", "/nonexistent/netlist.v", "--build",
                                 tempfile.gettempdir()], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
