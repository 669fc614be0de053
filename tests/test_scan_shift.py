# Scan shift run tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import small_netlists

RUNNER = os.path.join(ROOT, "tests", "scan", "run.py")


class ScanShift(unittest.TestCase):
    def run_bench(self, netlist, chains):
        self.assertTrue(os.environ.get("SIM_SCAN"), "SIM_SCAN is not set; run through make model-test")
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, text in (("netlist.v", netlist), ("scan_chains.txt", chains)):
                paths.append(os.path.join(folder, name))
                with open(paths[-1], "w") as handle:
                    handle.write(text)
            result = subprocess.run([sys.executable, RUNNER, "--netlist", paths[0], "--chains", paths[1],
                                     "--build", folder, "--timeout", "120"], capture_output=True, text=True, cwd=ROOT)
        sys.stderr.write(result.stdout)
        return result

    def test_stitched_chains_pass(self):
        result = self.run_bench(*small_netlists.scan_netlist())
        self.assertEqual(result.returncode, 0)
        self.assertIn("scan: chain 15: 2 flops, 64 bits checked, 0 wrong", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("scan: PASS"))

    def test_short_chain_fails(self):
        result = self.run_bench(*small_netlists.scan_netlist(skip_chain=5))
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"scan: chain 5: 2 flops, 64 bits checked, [1-9]\d* wrong")
        self.assertIn("scan: chain 4: 2 flops, 64 bits checked, 0 wrong", result.stdout)

    def test_empty_chain_report_fails(self):
        netlist, chains = small_netlists.scan_netlist()
        result = self.run_bench(netlist, chains.splitlines()[0] + "\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("expected 0 to 15", result.stdout)

    def test_report_of_another_netlist_fails(self):
        netlist, chains = small_netlists.scan_netlist()
        result = self.run_bench(netlist, chains.replace("chain_7.stage[1]", "chain_7.stage[9]"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("chain 7: 1 flops are not in the netlist", result.stdout)


if __name__ == "__main__":
    unittest.main()
