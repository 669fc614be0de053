# Timing model check tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "scripts")

# Flat block ports, one or two of each group
BLOCK = {
    "apb_psel": ("5671.790", "87.804"),
    "apb_pready": ("5686.329", "111.468"),
    "clk": ("37.400", "9.100"),
    "dma_valid": ("161.463", "106.864"),
    "dma_ready": ("180.148", "276.137"),
    "dn_data[0]": ("230.976", "147.184"),
    "dn_ready": ("190.200", "120.500"),
    "evt_valid": ("219.587", "184.108"),
    "pclk": ("5600.000", "60.000"),
    "rst_n": ("760.000", "-"),
    "scan_en": ("-", "-"),
    "scan_in[0]": ("-", "-"),
    "up_data[0]": ("217.036", "45.761"),
    "up_ready": ("200.100", "300.200"),
}

# The model within a few ps of the block everywhere
MODEL = {port: tuple("-" if value == "-" else f"{float(value) - 2.0:.3f}" for value in values)
         for port, values in BLOCK.items()}


def tsv(ports):
    return "port\tsetup_ps\thold_ps\n" + "".join(f"{port}\t{setup}\t{hold}\n" for port, (setup, hold) in
                                                  sorted(ports.items()))


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *args], capture_output=True,
                            text=True, cwd=ROOT)
    sys.stderr.write(result.stdout + result.stderr)
    return result


class ComparePorts(unittest.TestCase):
    def compare(self, model_text, block_text=None, mode="func"):
        with tempfile.TemporaryDirectory() as folder:
            table = os.path.join(folder, "groups.tsv")
            result = run("compare_ports.py", "--model", write(folder, "model.tsv", model_text),
                         "--block", write(folder, "block.tsv", block_text or tsv(BLOCK)), "--mode", mode,
                         "--out", table)
            rows = None
            if os.path.exists(table):
                with open(table) as handle:
                    rows = {line.split("\t")[0]: line.split("\t") for line in handle.read().splitlines()[1:]}
        return result, rows

    def test_close_model_passes(self):
        result, rows = self.compare(tsv(MODEL))
        self.assertEqual(result.returncode, 0)
        self.assertIn("compare_ports: PASS", result.stdout)
        self.assertEqual(rows["dma"][2:9], ["159.5", "161.5", "-2.0", "104.9", "106.9", "-2.0", "PASS"])
        self.assertEqual(rows["rest"][1], "2")
        self.assertIn("not compared: rst_n, presetn", result.stdout)

    def test_hand_edited_hold_fails(self):
        # The model's dma_valid hold was raised by 3 ps, which hides a hold miss at the DMA edge.
        edited = tsv(MODEL).replace("dma_valid\t159.463\t104.864", "dma_valid\t159.463\t109.864")
        self.assertNotEqual(edited, tsv(MODEL))
        result, rows = self.compare(edited)
        self.assertEqual(result.returncode, 1)
        self.assertIn("dma: model hold slack 109.9 ps is 3.0 ps more optimistic", result.stdout)
        self.assertEqual(rows["dma"][8], "FAIL")
        self.assertEqual(rows["apb"][8], "PASS")

    def test_setup_beyond_tolerance_fails(self):
        model = dict(MODEL, **{"evt_valid": ("209.587", "182.108")})
        result, rows = self.compare(tsv(model))
        self.assertEqual(result.returncode, 1)
        self.assertIn("events: setup differs by -10.0 ps, beyond 5 ps", result.stdout)

    def test_lost_path_fails(self):
        model = dict(MODEL, **{"dn_ready": ("-", "-")})
        result, _ = self.compare(tsv(model))
        self.assertEqual(result.returncode, 1)
        self.assertIn("the model has no setup path at 1 ports", result.stdout)

    def test_scan_group_of_shift_mode(self):
        block = dict(BLOCK, **{"scan_in[0]": ("3900.000", "12.000")})
        result, rows = self.compare(tsv(MODEL), tsv(block), mode="shift")
        self.assertEqual(result.returncode, 1)
        self.assertIn("scan: the model has no hold path at 1 ports that the block times, such as scan_in[0]",
                      result.stdout)
        self.assertIn("rest: no ports", result.stdout)

    def test_timed_chains_of_shift_mode_pass(self):
        block = dict(BLOCK, **{"scan_in[0]": ("3900.000", "12.000"), "scan_out[0]": ("3800.000", "40.000"),
                               "test_mode": ("-", "-")})
        model = dict(block, **{"scan_in[0]": ("3899.000", "11.500")})
        result, rows = self.compare(tsv(model), tsv(block), mode="shift")
        self.assertEqual(result.returncode, 0)
        self.assertEqual(rows["scan"][1], "3")
        self.assertEqual(rows["scan"][-1], "PASS")

    def test_chain_untimed_on_both_sides_fails(self):
        block = dict(BLOCK, **{"scan_out[0]": ("3800.000", "40.000"), "test_mode": ("-", "-")})
        result, rows = self.compare(tsv(block), tsv(block), mode="shift")
        self.assertEqual(result.returncode, 1)
        self.assertIn("scan: 1 of 2 chain ports lack a setup or hold path", result.stdout)
        self.assertEqual(rows["scan"][-1], "FAIL")

    def test_empty_group_fails(self):
        model = {port: values for port, values in MODEL.items() if not port.startswith("evt_")}
        block = {port: values for port, values in BLOCK.items() if not port.startswith("evt_")}
        result, _ = self.compare(tsv(model), tsv(block))
        self.assertEqual(result.returncode, 1)
        self.assertIn("events: no ports", result.stdout)

    def test_unparsed_line_fails(self):
        result, rows = self.compare(tsv(MODEL).replace("dn_ready\t", "dn_ready "))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed line", result.stdout)
        self.assertIsNone(rows)

    def test_unit_error_fails(self):
        result, _ = self.compare(tsv(MODEL).replace("159.463", "159463000000000.000"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("out of range", result.stdout)

    def test_missing_file_fails(self):
        result = run("compare_ports.py", "--model", "/nonexistent/model.tsv", "--block", "/nonexistent/block.tsv",
                     "--mode", "func")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no such file", result.stdout)


# A model of three ports with a clock tree arc, in the form the router writes
LIBERTY = """/* generated by a test */
library (small_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,10,20");
  }
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("kelvin_aru") {
    pin("clk") {
      direction : input;
      clock : true;
      rise_capacitance : 1.4;
      rise_capacitance_range (1.2, 1.4);
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
 values("100,110,120");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
 values("200,210,220");
        }
      }
    }
    pin("pclk") {
      direction : input;
      rise_capacitance : 1.4;
      rise_capacitance_range (1.4, 1.4);
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
 values("40,50,60");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
 values("45,55,65");
        }
      }
    }
    pin("ready") {
      direction : output;
    }
    bus("data") {
      bus_type : data;
      direction : input;
    pin("data[1]") {
      direction : input;
    }
    pin("data[0]") {
      direction : input;
    }
    }
  }
}
"""

NETLIST = """module kelvin_aru (clk, pclk, ready, data);
 input clk;
 input pclk;
 output ready;
 input [1:0] data;
endmodule
"""


class ModelViews(unittest.TestCase):
    def test_top_follows_model_ports(self):
        with tempfile.TemporaryDirectory() as folder:
            top = os.path.join(folder, "top.v")
            result = run("model_top.py", "--liberty", write(folder, "small_ss.lib", LIBERTY),
                         "--netlist", write(folder, "small.v", NETLIST), "--out", top)
            self.assertEqual(result.returncode, 0)
            with open(top) as handle:
                text = handle.read()
        self.assertTrue(text.startswith("// Generated by scripts/model_top.py from small_ss.lib"))
        self.assertIn("module kelvin_aru_top (clk, pclk, ready, data);", text)
        self.assertIn("  input [1:0] data;", text)
        self.assertIn("  kelvin_aru aru (", text)
        self.assertIn("    .data(data));", text)

    def test_top_with_other_netlist_ports_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            top = os.path.join(folder, "top.v")
            result = run("model_top.py", "--liberty", write(folder, "small_ss.lib", LIBERTY),
                         "--netlist", write(folder, "small.v", NETLIST.replace("[1:0]", "[2:0]")), "--out", top)
            self.assertEqual(result.returncode, 1)
            self.assertFalse(os.path.exists(top))
        self.assertIn("model and netlist ports differ", result.stderr)

    def test_insertion_at_driver_slew(self):
        with tempfile.TemporaryDirectory() as folder:
            out = os.path.join(folder, "insertion.tsv")
            result = run("model_insertion.py", write(folder, "kelvin_aru_ss.lib", LIBERTY), "--out", out)
            self.assertEqual(result.returncode, 0)
            with open(out) as handle:
                rows = [line.split("\t") for line in handle.read().splitlines()]
        clk = [row for row in rows if row[1] == "clk"][0]
        # The kit's BUFx2 gives about 12 to 14 ps into 1.2 to 1.4 fF at SS.
        self.assertTrue(12.0 < float(clk[2]) < float(clk[3]) < 14.0, clk)
        self.assertAlmostEqual(float(clk[4]), 100 + float(clk[2]), delta=0.06)
        self.assertAlmostEqual(float(clk[5]), 200 + float(clk[3]), delta=0.06)
        self.assertEqual(clk[6:], ["100.0", "220.0"])

    def test_model_without_tree_arc_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            text = LIBERTY.replace("max_clock_tree_path", "min_pulse_width")
            result = run("model_insertion.py", write(folder, "kelvin_aru_ss.lib", text))
        self.assertEqual(result.returncode, 1)
        self.assertIn("lacks a min or max clock tree path", result.stdout)


if __name__ == "__main__":
    unittest.main()
