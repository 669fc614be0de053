"""scripts/memory_peaks.py on written run and sample logs."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts", "memory_peaks.py")

RUNS = """kelvin_aru/j8 start 100
kelvin_aru/j8: largest process peak 11534336 KB, 60.0 s, exit 0
kelvin_aru/j8 end 160
kelvin_aru_compact/j8 start 170
kelvin_aru_compact/j8: largest process peak 2097152 KB, 20.0 s, exit 1
kelvin_aru_compact/j8 end 190
"""
SAMPLES = "95 1000\n105 20480\n150 10240\n175 4096\n200 30000\n"


class MemoryPeaksTest(unittest.TestCase):
    def run_script(self, runs, samples):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, text in (("runs.log", runs), ("samples.log", samples)):
                path = os.path.join(folder, name)
                with open(path, "w") as handle:
                    handle.write(text)
                paths.append(path)
            return subprocess.run([sys.executable, SCRIPT, "--runs", paths[0], "--samples", paths[1]],
                                  capture_output=True, text=True)

    def test_peaks_within_each_run(self):
        result = self.run_script(RUNS, SAMPLES)
        self.assertEqual(result.returncode, 0)
        self.assertIn("kelvin_aru/j8: 1.0 min, exit 0, largest process 11.0 GB, machine peak 20.0 GB over 2 samples",
                      result.stdout)
        self.assertIn("kelvin_aru_compact/j8: 0.3 min, exit 1, largest process 2.0 GB, machine peak 4.0 GB", result.stdout)

    def test_run_without_end_fails(self):
        result = self.run_script(RUNS.replace("kelvin_aru_compact/j8 end 190\n", ""), SAMPLES)
        self.assertEqual(result.returncode, 1)
        self.assertIn("kelvin_aru_compact/j8: no end or no time record", result.stdout)

    def test_no_samples_fails(self):
        result = self.run_script(RUNS, "")
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
