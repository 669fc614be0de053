# Unit map, size table and picture tests

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "scripts")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(KIT, "lef", name) for name in
        ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
         "fakeram_256x64.lef", "fakeram7_128x64.lef")]
TECH_LEF = os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")
LIBERTY = [os.path.join(KIT, "lib", "NLDM", name) for name in
           ("asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
            "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")]
# The pictures need the klayout module, which the project's python3 lacks
KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")

FLOP = "DFFHQNx1_ASAP7_75t_L"
INV = "INVx1_ASAP7_75t_L"
AND = "AND2x2_ASAP7_75t_L"

# One cell labelled by its load, one by a tied vote, one by a port and one by its driver
NETLIST = f"""module kelvin_aru (clk, up_valid, dn_valid);
  input clk;
  input up_valid;
  output dn_valid;
  wire n1, n2, n3, q1, q2, q3;
  {INV} _000001_ (.A(up_valid), .Y(n1));
  {FLOP} \\up_input.first$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1));
  {AND} _000002_ (.A(q1), .B(q1), .Y(n2));
  {FLOP} \\hold.second$_DFF_P_  (.CLK(clk), .D(n2), .QN(q2));
  {FLOP} \\out_buffer.third$_DFF_P_  (.CLK(clk), .D(n2), .QN(q3));
  {INV} _000003_ (.A(q3), .Y(dn_valid));
  {INV} _000004_ (.A(q2), .Y(n3));
endmodule
"""
EXPECTED = {"_000001_": ("up_input", "loads"), "_000002_": ("hold", "loads"),
            "_000003_": ("out_buffer", "loads"), "_000004_": ("hold", "drivers")}

CELL_USAGE = f"""=== kelvin_aru ===

        7        1.094 cells
        3        0.875   {FLOP}
        3        0.131   {INV}
        1        0.087   {AND}
"""


def counts(flops=3):
    return f"cells 7\nflops {flops}\nmacros 0\ncell_area_um2 1.1\n"


def layout(routed=True, macro="sig_store.low_words.macro"):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kelvin_aru ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;"]
    for row in range(100):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} {'N' if row % 2 == 0 else 'FS'} "
                     "DO 700 BY 1 STEP 54 0 ;")
    lines += ["COMPONENTS 5 ;",
              f"    - {macro} fakeram7_128x64 + FIXED ( 20000 4000 ) N ;",
              f"    - up_input.first$_DFF_P_ {FLOP} + PLACED ( 2160 2160 ) N ;",
              f"    - _000001_ {INV} + PLACED ( 4320 2160 ) N ;",
              f"    - hold7 {INV} + PLACED ( 6480 2430 ) FS ;",
              "    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 2160 ) N ;",
              "END COMPONENTS",
              "PINS 3 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;",
              "    - up_valid + NET up_valid + DIRECTION INPUT + USE SIGNAL ;",
              "    - dn_valid + NET dn_valid + DIRECTION OUTPUT + USE SIGNAL ;",
              "END PINS",
              "NETS 5 ;"]
    route = {
        "up_valid": "      + ROUTED M2 ( 0 2300 ) ( 4400 * )\n      NEW M3 ( 4400 2300 ) ( * 9000 ) ;",
        "n1": "      + ROUTED M4 ( 4400 2300 ) ( 6500 * ) ;",
        "n4": "      + ROUTED M2 ( 6500 2500 ) ( 2200 * )\n      NEW M2 ( 2200 2500 ) RECT ( 5 -9 23 9 ) ;",
    }
    nets = [("up_valid", "( PIN up_valid ) ( _000001_ A )"), ("n1", "( _000001_ Y ) ( hold7 A )"),
            ("n4", "( hold7 Y ) ( up_input.first$_DFF_P_ D )"),
            ("clk", "( PIN clk ) ( up_input.first$_DFF_P_ CLK )"),
            ("dn_valid", "( up_input.first$_DFF_P_ QN ) ( PIN dn_valid )")]
    for name, pins in nets:
        if routed and name in route:
            lines.append(f"    - {name} {pins} + USE SIGNAL\n{route[name]}")
        else:
            lines.append(f"    - {name} {pins} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(python, script, *args):
    result = subprocess.run([python, os.path.join(SCRIPTS, script), *args], capture_output=True, text=True,
                            cwd=ROOT)
    sys.stderr.write(result.stdout + result.stderr)
    return result


class UnitMap(unittest.TestCase):
    def map_netlist(self, text):
        with tempfile.TemporaryDirectory() as folder:
            table = os.path.join(folder, "units.tsv")
            result = run(sys.executable, "unit_map.py", "--netlist", write(folder, "design.v", text),
                         "--lef", *LEFS, "--out", table)
            rows = {}
            if os.path.exists(table):
                with open(table) as handle:
                    for line in handle.read().splitlines()[1:]:
                        name, _, unit, source = line.split("\t")
                        rows[name] = (unit, source)
        return result, rows

    def test_unnamed_cells_follow_loads_then_drivers(self):
        result, rows = self.map_netlist(NETLIST)
        self.assertEqual(result.returncode, 0)
        for name, expected in EXPECTED.items():
            self.assertEqual(rows[name], expected, name)
        self.assertIn("from their loads: 3 cells", result.stdout)
        self.assertIn("1 ties", result.stdout)
        self.assertIn("from their drivers: 1 cells", result.stdout)
        self.assertIn("unlabelled: 0", result.stdout)

    def test_unknown_first_level_fails(self):
        text = NETLIST.replace("\\hold.second", "\\mystery.second")
        result, _ = self.map_netlist(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("first level mystery fits no unit", result.stderr)

    def test_unknown_checker_part_fails(self):
        text = NETLIST.replace("\\hold.second", "\\checksum_checker.spare.second")
        result, _ = self.map_netlist(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("checksum_checker.spare fits no unit", result.stderr)

    def test_unparsed_netlist_fails(self):
        result, _ = self.map_netlist(NETLIST.replace(".Y(n1));", ".Y(n1);"))
        self.assertEqual(result.returncode, 1)

    def test_missing_netlist_fails(self):
        result = run(sys.executable, "unit_map.py", "--netlist", "/nonexistent/design.v", "--lef", *LEFS)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no such netlist", result.stderr)


class UnitSize(unittest.TestCase):
    def size(self, flops=3):
        with tempfile.TemporaryDirectory() as folder:
            out = os.path.join(folder, "unit_size.rst")
            result = run(sys.executable, "unit_size.py", "--netlist", write(folder, "design.v", NETLIST),
                         "--lef", *LEFS, "--liberty", *LIBERTY, "--cells", write(folder, "cells.txt", CELL_USAGE),
                         "--counts", write(folder, "counts.txt", counts(flops)), "--out", out)
            text = None
            if os.path.exists(out):
                with open(out) as handle:
                    text = handle.read()
        return result, text

    def test_table_matches_synthesis(self):
        result, text = self.size()
        self.assertEqual(result.returncode, 0)
        self.assertTrue(text.startswith(".. Generated by scripts/unit_size.py from "))
        self.assertRegex(text, r"\nHold +3 +42\.9 % +1 ")
        self.assertRegex(text, r"\nTotal +7 +100\.0 % +3 +0 +1\.1 +0\n")

    def test_flop_total_that_differs_fails(self):
        result, text = self.size(flops=4)
        self.assertEqual(result.returncode, 1)
        self.assertIn("flops: 3 by unit, 4 from synthesis", result.stderr)
        self.assertIsNone(text)


class Pictures(unittest.TestCase):
    def draw(self, script, text, extra=()):
        with tempfile.TemporaryDirectory() as folder:
            png = os.path.join(folder, "picture.png")
            result = run(KLAYOUT_PYTHON, script, "--def", write(folder, "design.def", text), "--lef", *LEFS,
                         "--run", "test", "--png", png, *extra)
            image = None
            if os.path.exists(png):
                with open(png, "rb") as handle:
                    image = handle.read()
        return result, image

    def test_layout_is_drawn(self):
        result, image = self.draw("draw_layout.py", layout())
        self.assertEqual(result.returncode, 0)
        self.assertIn("3 cells drawn, 1 macros", result.stdout)
        self.assertEqual(image[:8], b"\x89PNG\r\n\x1a\n")

    def test_macro_without_role_fails(self):
        result, image = self.draw("draw_layout.py", layout(macro="sig_store.spare.macro"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no known role", result.stderr)
        self.assertIsNone(image)

    def test_missing_def_fails(self):
        result = run(KLAYOUT_PYTHON, "draw_layout.py", "--def", "/nonexistent/final.def", "--lef", *LEFS,
                     "--run", "test", "--png", "/nonexistent/layout.png")
        self.assertEqual(result.returncode, 1)

    def test_density_is_mapped(self):
        result, image = self.draw("draw_density.py", layout(), ["--tech-lef", TECH_LEF])
        self.assertEqual(result.returncode, 0)
        self.assertIn("5 wire shapes", result.stdout)
        self.assertIn("wire density: peak", result.stdout)
        self.assertEqual(image[:8], b"\x89PNG\r\n\x1a\n")

    def test_unrouted_density_fails(self):
        result, image = self.draw("draw_density.py", layout(routed=False), ["--tech-lef", TECH_LEF])
        self.assertEqual(result.returncode, 1)
        self.assertIn("no routed wires", result.stderr)
        self.assertIsNone(image)


if __name__ == "__main__":
    unittest.main()
