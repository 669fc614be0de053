# Spare table test

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "spare_table.py")
SPARES = os.path.join(ROOT, "flow", "grades", "spares.tcl")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

GROUP = [("tie", "TIELOx1_ASAP7_75t_L"), ("inv0", "INVx2_ASAP7_75t_L"), ("inv1", "INVx2_ASAP7_75t_L"),
         ("nand0", "NAND2x1_ASAP7_75t_L"), ("nand1", "NAND2x1_ASAP7_75t_L"), ("nor0", "NOR2x1_ASAP7_75t_L"),
         ("nor1", "NOR2x1_ASAP7_75t_L"), ("mux0", "AO22x1_ASAP7_75t_L"), ("mux1", "AO22x1_ASAP7_75t_L"),
         ("buf0", "BUFx2_ASAP7_75t_L"), ("ff0", "SDFHx1_ASAP7_75t_L"), ("ff1", "SDFHx1_ASAP7_75t_L")]
INPUTS = {"INVx2_ASAP7_75t_L": ["A"], "BUFx2_ASAP7_75t_L": ["A"], "NAND2x1_ASAP7_75t_L": ["A", "B"],
          "NOR2x1_ASAP7_75t_L": ["A", "B"], "AO22x1_ASAP7_75t_L": ["A1", "A2", "B1", "B2"]}


def layout(untie=None, clock_net="clkleaf"):
    """A DEF with one spare group behind a clock buffer on clk; untie names a gate left off the tie."""
    components = [f"- clkbuf BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;"]
    components += [f"- spare_00_{role} {cell} + PLACED ( {1000 + 500 * k} 1080 ) N ;"
                   for k, (role, cell) in enumerate(GROUP)]
    tie = [("spare_00_tie", "L")]
    other = []
    for role, cell in GROUP:
        if cell in INPUTS:
            for pin in INPUTS[cell]:
                (other if role == untie else tie).append((f"spare_00_{role}", pin))
        elif cell.startswith("SDFH"):
            tie.append((f"spare_00_{role}", "D"))
    nets = {
        "spare_00_tie_lo": tie,
        "clk": [("PIN", "clk"), ("clkbuf", "A")],
        clock_net: [("clkbuf", "Y"), ("spare_00_ff0", "CLK"), ("spare_00_ff1", "CLK")],
        "scan_en": [("PIN", "scan_en"), ("spare_00_ff0", "SE"), ("spare_00_ff1", "SE")],
        "chain_a": [("PIN", "scan_in"), ("spare_00_ff0", "SI")],
        "chain_b": [("spare_00_ff0", "QN"), ("spare_00_ff1", "SI")],
        "chain_c": [("spare_00_ff1", "QN"), ("PIN", "scan_out")],
    }
    if other:
        nets["stray"] = other + [("PIN", "stray_in")]
    lines = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 10000 ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             "PINS 5 ;"]
    for name, direction in [("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("scan_out", "OUTPUT"),
                            ("stray_in", "INPUT")]:
        net = {"scan_in": "chain_a", "scan_out": "chain_c", "stray_in": "stray"}.get(name, name)
        lines.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, pins in nets.items():
        lines.append(f"- {name} " + " ".join(f"( {a} {b} )" for a, b in pins) + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


class SpareTableTest(unittest.TestCase):
    def run_table(self, def_text, chains_text, used=None):
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, "final.def")
            chains_path = os.path.join(folder, "chains.txt")
            out = os.path.join(folder, "spares.tsv")
            with open(def_path, "w") as handle:
                handle.write(def_text)
            with open(chains_path, "w") as handle:
                handle.write(chains_text)
            lefs = [os.path.join(LEF_DIR, "asap7sc7p5t_28_L_1x_220121a.lef")]
            command = [sys.executable, SCRIPT, "--def", def_path, "--chains", chains_path, "--spares", SPARES,
                       "--out", out] + [f"--lef={lef}" for lef in lefs]
            if used is not None:
                used_path = os.path.join(folder, "used.tsv")
                with open(used_path, "w") as handle:
                    handle.write("# cell\tmaster\tgroup\tuse\n")
                    for name in used:
                        handle.write(f"{name}\tNAND2x1_ASAP7_75t_L\tspare_00\thalt cause\n")
                command += ["--used", used_path]
            result = subprocess.run(command, capture_output=True, text=True)
            table = ""
            if os.path.exists(out):
                with open(out) as handle:
                    table = handle.read()
        sys.stderr.write(result.stdout + result.stderr)
        return result, table

    CHAINS = "chain 0 clk 2 scan_in[0] scan_out[0]\n  spare_00_ff0\n  spare_00_ff1\n"

    def test_whole_group_passes(self):
        result, table = self.run_table(layout(), self.CHAINS)
        self.assertEqual(result.returncode, 0)
        self.assertIn("12 spare cells in 1 groups, 2 of them flops", result.stdout)
        self.assertIn("spare_00_ff1\tSDFHx1_ASAP7_75t_L\t6.500\t1.080\tspare_00\t0:1", table)

    def test_flop_off_the_chains_fails(self):
        result, _ = self.run_table(layout(), "chain 0 clk 1 scan_in[0] scan_out[0]\n  spare_00_ff0\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_ff1 is on no scan chain", result.stdout)

    def test_flop_on_the_pclk_chain_fails(self):
        result, _ = self.run_table(layout(), self.CHAINS.replace("chain 0 clk", "chain 15 pclk"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("not on a core chain", result.stdout)

    def test_untied_gate_fails(self):
        result, _ = self.run_table(layout(untie="nand1"), self.CHAINS)
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand1: input A is not on the group's tie net", result.stdout)

    def test_missing_cell_fails(self):
        text = "\n".join(line for line in layout().splitlines() if "spare_00_mux1 " not in line)
        result, _ = self.run_table(text.replace("COMPONENTS 13 ;", "COMPONENTS 12 ;"), self.CHAINS)
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00 lacks mux1", result.stdout)

    def used_layout(self):
        # nand1 taken off the tie net, its output driving a port
        text = layout(untie="nand1").replace("PINS 5 ;", "PINS 6 ;")
        text = text.replace("END PINS", "- used_out + NET patched + DIRECTION OUTPUT + USE SIGNAL ;\nEND PINS")
        text = text.replace("END NETS", "- patched ( spare_00_nand1 Y ) ( PIN used_out ) ;\nEND NETS")
        return text.replace(f"NETS 6 ;", "NETS 7 ;")

    def test_listed_used_gate_passes(self):
        result, table = self.run_table(self.used_layout(), self.CHAINS, used=["spare_00_nand1"])
        self.assertEqual(result.returncode, 0)
        self.assertIn("1 used", result.stdout)
        self.assertIn("spare_00_nand1\tNAND2x1_ASAP7_75t_L\t3.000\t1.080\tspare_00\t\thalt cause", table)

    def test_unlisted_used_gate_fails(self):
        result, _ = self.run_table(self.used_layout(), self.CHAINS, used=[])
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand1: its output drives a net", result.stdout)

    def test_listed_gate_still_tied_fails(self):
        result, _ = self.run_table(layout(), self.CHAINS, used=["spare_00_nand1"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_00_nand1 is listed as used, and has a tied input or an open output", result.stdout)


if __name__ == "__main__":
    unittest.main()
