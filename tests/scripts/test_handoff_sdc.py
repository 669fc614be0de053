# Hand-off constraint writer and port slack comparison tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "scripts")

SDC = """# Small block
create_clock -name clk -period 1000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 [get_ports a]
set_input_delay {*}$outside -min 0 [get_ports a]
set_output_delay {*}$outside -max 450 [get_ports y]
set_input_delay {*}$outside 0 [get_ports rst_n]
"""

PERIOD_BLOCK = """if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 1000
}
"""

SHIFT = SDC.replace("# Small block\n", "# Small block in shift\n") + """set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
"""

SCAN_PATH_CASES = ('set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] '
                   '-filter "lib_pin_name == SE"]\n'
                   'set_case_analysis 1 [get_pins scan_out_gate_*/A]\n')

ARRIVALS = "clock\treference_pin\tearly_ps\tlate_ps\nclk\tr/CLK\t200.0\t250.0\n"

PORTS = {"a": ("100.000", "20.000"), "y": ("300.000", "40.000"), "rst_n": ("500.000", "-"), "spare": ("-", "-")}


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def table(ports):
    return "port\tsetup_ps\thold_ps\n" + "".join(f"{port}\t{setup}\t{hold}\n" for port, (setup, hold) in ports.items())


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *args], capture_output=True, text=True)
    sys.stderr.write(result.stdout + result.stderr)
    return result


class HandoffSdc(unittest.TestCase):
    def convert(self, sdc, arrivals=ARRIVALS, period="1000"):
        with tempfile.TemporaryDirectory() as folder:
            out = os.path.join(folder, "out.sdc")
            result = run("handoff_sdc.py", "--sdc", write(folder, "in.sdc", sdc), "--arrivals",
                         write(folder, "arrivals.tsv", arrivals), "--corner", "ss", "--period-ps", period,
                         "--out", out)
            text = open(out).read() if os.path.exists(out) else ""
        return result, text

    def test_budgets_become_plain_delays(self):
        result, text = self.convert(SDC)
        self.assertEqual(result.returncode, 0)
        self.assertIn("set_input_delay -clock clk -max 750.000 [get_ports a]", text)
        self.assertIn("set_input_delay -clock clk -min 200.000 [get_ports a]", text)
        self.assertIn("set_output_delay -clock clk -max 200.000 [get_ports y]", text)
        self.assertIn("set_input_delay -clock clk -max 250.000 [get_ports rst_n]", text)
        self.assertIn("set_input_delay -clock clk -min 200.000 [get_ports rst_n]", text)
        self.assertIn("\nset_propagated_clock [all_clocks]\n", text)
        self.assertNotIn("at_mean_arrival", text)
        self.assertNotIn("source", text)
        self.assertNotIn("clock_tree_built", text)

    def test_shift_holds_scan_en_on_the_scan_path(self):
        result, text = self.convert(SHIFT)
        self.assertEqual(result.returncode, 0)
        self.assertIn(f"\n{SCAN_PATH_CASES}", text)
        self.assertNotIn("[get_ports scan_en]", text)
        self.assertIn("\nset_case_analysis 1 [get_ports test_mode]\n", text)
        self.assertIn("set_input_delay -clock clk -max 750.000 [get_ports a]", text)

    def test_functional_scan_en_stays_at_the_port(self):
        result, text = self.convert(SDC + "set_case_analysis 0 [get_ports scan_en]\n")
        self.assertEqual(result.returncode, 0)
        self.assertIn("\nset_case_analysis 0 [get_ports scan_en]\n", text)
        self.assertNotIn("SDF", text)

    def test_scan_en_held_with_other_ports_fails(self):
        result, _ = self.convert(SDC + "set_case_analysis 1 [get_ports {scan_en test_mode}]\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("scan_en", result.stdout)

    def test_other_use_of_the_helper_fails(self):
        result, _ = self.convert(SDC + "set_max_delay 900 {*}$outside -to [get_ports y]\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stdout)

    def test_missing_clock_fails(self):
        result, _ = self.convert(SDC, "clock\treference_pin\tearly_ps\tlate_ps\npclk\tp/CLK\t1\t2\n")
        self.assertEqual(result.returncode, 1)

    def test_grade_period_replaces_the_environment(self):
        sdc = SDC.replace("create_clock -name clk -period 1000", PERIOD_BLOCK + "create_clock -name clk -period $clk_period")
        result, text = self.convert(sdc, period="909")
        self.assertEqual(result.returncode, 0)
        self.assertIn("\nset clk_period 909\ncreate_clock -name clk -period $clk_period [get_ports clk]\n", text)
        self.assertNotIn("CLK_PERIOD_PS", text)
        self.assertNotIn("else", text)

    def test_period_block_without_one_variable_fails(self):
        block = PERIOD_BLOCK.replace("    set clk_period 1000\n", "    set other_period 1000\n")
        result, _ = self.convert(SDC.replace("create_clock", block + "create_clock"), period="909")
        self.assertEqual(result.returncode, 1)
        self.assertIn("CLK_PERIOD_PS", result.stdout)

    def test_unended_period_block_fails(self):
        block = "if {[info exists ::env(CLK_PERIOD_PS)]} {\n    set clk_period $::env(CLK_PERIOD_PS)\n"
        result, _ = self.convert(block, period="909")
        self.assertEqual(result.returncode, 1)

    def test_empty_arrivals_fail(self):
        result, _ = self.convert(SDC, "clock\treference_pin\tearly_ps\tlate_ps\n")
        self.assertEqual(result.returncode, 1)


class ComparePortSlacks(unittest.TestCase):
    def compare(self, candidate, *extra, reference=PORTS):
        with tempfile.TemporaryDirectory() as folder:
            return run("compare_port_slacks.py", "--reference", write(folder, "reference.tsv", table(reference)),
                       "--candidate", write(folder, "candidate.tsv", candidate), *extra)

    def test_equal_slacks_pass(self):
        self.assertEqual(self.compare(table(PORTS)).returncode, 0)

    def test_slack_moved_by_two_ps_fails(self):
        moved = dict(PORTS, y=("302.000", "40.000"))
        result = self.compare(table(moved))
        self.assertEqual(result.returncode, 1)
        self.assertIn("y setup", result.stdout)

    def test_port_timed_on_one_side_fails(self):
        result = self.compare(table(dict(PORTS, spare=("10.000", "-"))))
        self.assertEqual(result.returncode, 1)

    def test_bound_allows_pessimism_only(self):
        pessimistic = dict(PORTS, a=("90.000", "20.000"))
        self.assertEqual(self.compare(table(pessimistic), "--bound").returncode, 0)
        optimistic = dict(PORTS, a=("100.000", "21.500"))
        result = self.compare(table(optimistic), "--bound")
        self.assertEqual(result.returncode, 1)
        self.assertIn("more optimistic", result.stdout)

    def test_unparsed_line_fails(self):
        self.assertEqual(self.compare(table(PORTS) + "broken line\n").returncode, 1)

    def test_missing_file_fails(self):
        result = run("compare_port_slacks.py", "--reference", "/nonexistent.tsv", "--candidate", "/nonexistent.tsv")
        self.assertEqual(result.returncode, 1)


class SignoffPortSlacks(unittest.TestCase):
    FACTS = ("port\ta\tinput\t0\t0\t0\n"
             "port\ty\toutput\t0\t0\t0\n"
             "slack\tmax\tsetup\t0\t0.100000\tr1/D\ta\n"
             "slack\tmax\tsetup\t0\t0.090000\tr2/D\ta\n"
             "slack\tmin\thold\t0\t0.020000\tr1/D\ta\n"
             "slack\tmax\tsetup\t0\t0.300000\ty\tr3/CLK\n")

    def test_worst_slack_of_each_port(self):
        with tempfile.TemporaryDirectory() as folder:
            out = os.path.join(folder, "ports.tsv")
            result = run("signoff_port_slacks.py", "--facts", write(folder, "sta.tsv", self.FACTS), "--out", out)
            self.assertEqual(result.returncode, 0)
            self.assertEqual(open(out).read(), "port\tsetup_ps\thold_ps\na\t90.000\t20.000\ny\t300.000\t-\n")

    def test_short_slack_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run("signoff_port_slacks.py", "--facts",
                         write(folder, "sta.tsv", self.FACTS + "slack\tmax\tsetup\t0\t0.1\n"),
                         "--out", os.path.join(folder, "ports.tsv"))
            self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
