"""scripts/compare_slacks.py with a slack floor, on written endpoint tables."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts", "compare_slacks.py")

PATCH = "# field\tregister\tgate\tuse\nREADY\tinput.ready$_DFF_P_\tgate\tready\n"
BEFORE = "input.ready$_DFF_P_/D\tslack\t36.0\nfar.reg$_DFF_P_/D\tslack\t40.0\nnear.reg$_DFF_P_/D\tslack\t3.0\nout_port\tarrival\t550.0\n"


class CompareSlacksTest(unittest.TestCase):
    def run_script(self, after, paths, *options):
        with tempfile.TemporaryDirectory() as folder:
            files = {}
            for name, text in (("before", BEFORE), ("after", after), ("patch", PATCH), ("paths", paths)):
                files[name] = os.path.join(folder, name)
                with open(files[name], "w") as handle:
                    handle.write(text)
            command = [sys.executable, SCRIPT, "--session", "func_ss", "--before", files["before"],
                       "--after", files["after"], "--patch", files["patch"], "--patch-slack-ps", "0",
                       "--candidates", os.path.join(folder, "candidates"), "--paths", files["paths"],
                       "--out", os.path.join(folder, "out"), *options]
            return subprocess.run(command, capture_output=True, text=True)

    def test_outside_losses_stand_above_the_floor(self):
        after = ("input.ready$_DFF_P_/D\tslack\t2.0\nfar.reg$_DFF_P_/D\tslack\t38.0\n"
                 "near.reg$_DFF_P_/D\tslack\t1.5\nout_port\tarrival\t552.0\n")
        paths = "far.reg$_DFF_P_/D\toutside\t\nnear.reg$_DFF_P_/D\toutside\t\nout_port\toutside\t\n"
        self.assertEqual(self.run_script(after, paths).returncode, 1)
        result = self.run_script(after, paths, "--floor-ps", "0")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("ports left to their budgets", result.stdout)

    def test_an_endpoint_under_the_floor_fails(self):
        after = ("input.ready$_DFF_P_/D\tslack\t2.0\nfar.reg$_DFF_P_/D\tslack\t40.0\n"
                 "near.reg$_DFF_P_/D\tslack\t-0.5\nout_port\tarrival\t550.0\n")
        paths = "near.reg$_DFF_P_/D\tpatch\tnet1\n"
        result = self.run_script(after, paths, "--floor-ps", "0")
        self.assertEqual(result.returncode, 1)
        self.assertIn("near.reg$_DFF_P_/D keeps -0.500 ps, under the floor of 0.0 ps", result.stdout)


if __name__ == "__main__":
    unittest.main()
