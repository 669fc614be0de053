# Floorplan checker test

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, "scripts", "check_floorplan.py")
UNITS = 1000
DIE = (220.32, 146.88)
MARGIN = 2.16
HOLD = ("fakeram_256x64", 16.72, 42.0)
SMALL = ("fakeram7_128x64", 16.72, 21.6)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    """A small placed design that meets every floorplan and scan rule."""

    def __init__(self, utilization, synchronizer_last=False):
        self.synchronizer_last = synchronizer_last
        self.components = []
        self.pins = []
        self.nets = {}
        self.blockages = []
        self.chains = []
        self.utilization = utilization
        self.counter = 0

    def component(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append((name, master, x, y, orient, status))

    def connect(self, net, owner, pin):
        self.nets.setdefault(net, []).append((owner, pin))

    def pin(self, name, direction, layer, x, y):
        self.pins.append((name, direction, layer, x, y))
        self.connect(name, "PIN", name)

    def cell(self, master, x=3.0, y=3.0, name=None):
        self.counter += 1
        name = name or f"cell_{self.counter}"
        self.component(name, master, x, y)
        return name

    def build(self):
        core_top = DIE[1] - MARGIN

        # macros in mirrored pairs, as the floorplan places them
        hold_y = core_top - HOLD[2]
        for index, (x, orient) in enumerate([(22.194, "FN"), (50.922, "N"), (67.662, "FN"), (96.390, "N")]):
            self.component(f"hold.macro[{index}].ram.macro", HOLD[0], x, hold_y, orient, "FIXED")
        signature_y = core_top - SMALL[2]
        for name, x, orient in [("sig_store.low_words.macro", 162.702, "FN"), ("sig_store.high_words.macro", 189.432, "N")]:
            self.component(name, SMALL[0], x, signature_y, orient, "FIXED")
        for bank, y in enumerate([18.384, 39.984]):
            for word, (x, orient) in enumerate([(62.694, "FN"), (93.420, "N"), (110.160, "FN"), (140.886, "N")]):
                self.component(f"staging.bank[{bank}].macro[{word}].ram.macro", SMALL[0], x, y, orient, "FIXED")
        self.blockages = [(38.914, 97.72, 50.922, 144.72), (84.382, 97.72, 96.39, 144.72),
                          (179.422, 118.12, 189.432, 144.72), (79.414, 13.384, 93.42, 66.584),
                          (126.88, 13.384, 140.886, 66.584)]

        # ports by edge
        west = [f"up_data[{i}]" for i in range(4)] + ["up_valid", "up_ready"]
        east = [f"dn_data[{i}]" for i in range(4)] + ["dn_valid", "dn_ready"]
        south = [f"dma_data[{i}]" for i in range(4)] + ["dma_valid", "dma_ready"]
        north = ["scan_en", "test_mode", "pclk", "presetn", "apb_psel", "apb_prdata[0]", "evt_valid"]
        north += [f"scan_in[{k}]" for k in range(16)] + [f"scan_out[{k}]" for k in range(16)]
        outputs = {"up_ready", "dn_data[0]", "dn_data[1]", "dn_data[2]", "dn_data[3]", "dn_valid",
                   "dma_ready", "apb_prdata[0]", "evt_valid"} | {f"scan_out[{k}]" for k in range(16)}
        for i, name in enumerate(west):
            self.pin(name, "OUTPUT" if name in outputs else "INPUT", "M4", 0.042, 30.012 + 0.48 * i)
        for i, name in enumerate(east):
            self.pin(name, "OUTPUT" if name in outputs else "INPUT", "M4", DIE[0] - 0.042, 30.012 + 0.48 * i)
        for i, name in enumerate(south):
            self.pin(name, "OUTPUT" if name in outputs else "INPUT", "M5", 70.044 + 0.48 * i, 0.042)
        for i, name in enumerate(north):
            self.pin(name, "OUTPUT" if name in outputs else "INPUT", "M5", 120.012 + 0.48 * i, DIE[1] - 0.042)
        self.pin("clk", "INPUT", "M5", 2.988, 0.042)
        self.pin("rst_n", "INPUT", "M5", 4.956, 0.042)

        # flops: two reset synchronizers and sixteen chains
        core_flops = [f"core_reset_sync.stage[{i}]$_DFF_P_" for i in range(3)]
        core_flops += [f"lane.data[{i}]$_DFF_P_" for i in range(27)]
        apb_flops = [f"apb_reset_sync.stage[{i}]$_DFF_P_" for i in range(3)] + ["apb_slave.request$_DFF_P_"]
        gate = self.cell("ICGx1_ASAP7_75t_L", name="lane.gate.gate")
        self.connect("clk", gate, "CLK")
        self.connect("lane_gclk", gate, "GCLK")
        for index, name in enumerate(core_flops):
            self.cell("SDFHx1_ASAP7_75t_L", 10.0 + index, 70.0, name)
            self.connect("lane_gclk" if name.startswith("lane") and index % 2 else "clk", name, "CLK")
            self.connect(f"{name}_qn", name, "QN")
        for index, name in enumerate(apb_flops):
            self.cell("SDFHx1_ASAP7_75t_L", 120.0 + index, 100.0, name)
            self.connect("pclk", name, "CLK")
            self.connect(f"{name}_qn", name, "QN")
        pin_at = {name: (x, y) for name, _, _, x, y in self.pins}
        top_row = DIE[1] - MARGIN - 0.27

        def at_pin(port):
            x, y = pin_at[port]
            return (x - 0.1, MARGIN if y < DIE[1] / 2 else top_row)

        for clock, port, flops in [("clk", "rst_n", core_flops), ("pclk", "presetn", apb_flops)]:
            inverter = self.cell("INVx1_ASAP7_75t_L", *at_pin(port))
            self.connect(port, inverter, "A")
            self.connect(f"{port}_inverted", inverter, "Y")
            self.connect(f"{port}_inverted", flops[0], "D")
            self.connect(f"{flops[0]}_qn", flops[1], "D")
            self.connect(f"{flops[1]}_qn", flops[2], "D")

        # stitch: the synchronizer first stages sit at chain heads
        scan_en_buffer = self.cell("BUFx4_ASAP7_75t_L", *at_pin("scan_en"), name="port_buf_scan_en")
        self.connect("scan_en", scan_en_buffer, "A")
        self.connect("port_buf_scan_en_net", scan_en_buffer, "Y")
        chains = [core_flops[2 * k: 2 * k + 2] for k in range(15)]
        chains.append(apb_flops[1:] + apb_flops[:1] if self.synchronizer_last else apb_flops)
        for k, flops in enumerate(chains):
            self.chains.append(("pclk" if k == 15 else "clk", flops))
            buffer = self.cell("BUFx4_ASAP7_75t_L", *at_pin(f"scan_in[{k}]"), name=f"scan_in_buf_{k}")
            self.connect(f"scan_in[{k}]", buffer, "A")
            self.connect(f"scan_in_buf_{k}_net", buffer, "Y")
            previous = f"scan_in_buf_{k}_net"
            for flop in flops:
                self.connect(previous, flop, "SI")
                previous = f"{flop}_qn"
            repeater = self.cell("BUFx4_ASAP7_75t_L", name=f"scan_out_rep_{k}")
            self.connect(previous, repeater, "A")
            self.connect(f"scan_out_rep_{k}_net", repeater, "Y")
            gate = self.cell("AND2x2_ASAP7_75t_L", name=f"scan_out_gate_{k}")
            self.connect("port_buf_scan_en_net", gate, "A")
            self.connect(f"scan_out_rep_{k}_net", gate, "B")
            self.connect(f"scan_out_gated_{k}", gate, "Y")
            buffer = self.cell("BUFx4_ASAP7_75t_L", *at_pin(f"scan_out[{k}]"), name=f"scan_out_buf_{k}")
            self.connect(f"scan_out_gated_{k}", buffer, "A")
            self.connect(f"scan_out[{k}]", buffer, "Y")
            tree = self.cell("BUFx4_ASAP7_75t_L", name=f"scan_en_buf_{k}")
            self.connect("port_buf_scan_en_net", tree, "A")
            self.connect(f"scan_en_buf_{k}_net", tree, "Y")
            for flop in flops:
                self.connect(f"scan_en_buf_{k}_net", flop, "SE")

        # taps, and logic that brings the cells to the target utilization
        for row in range(4):
            self.cell("TAPCELL_ASAP7_75t_L", 2.16, 2.16 + 0.27 * row, f"TAP_{row}")
        core_area = (DIE[0] - 2 * MARGIN) * (DIE[1] - 2 * MARGIN)
        macro_area = 4 * HOLD[1] * HOLD[2] + 10 * SMALL[1] * SMALL[2]
        fill = int((self.utilization * core_area - macro_area) / 0.4374)
        for _ in range(fill):
            self.cell("BUFx24_ASAP7_75t_L")

    def bumps(self):
        rows = []
        for row in range(3):
            for column in range(5):
                x, y = 25.0 + 50 * column, 25.0 + 50 * row
                if x < DIE[0] and y < DIE[1]:
                    rows.append((x, y, "VSS" if (row + column) % 2 else "VDD", 16.0))
        return rows

    def write(self, folder):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kelvin_aru ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
        sites = dbu(DIE[0] - 2 * MARGIN) // 54
        top_row = dbu(DIE[1] - MARGIN) - 270
        lines.append(f"ROW ROW_0 asap7sc7p5t {dbu(MARGIN)} {dbu(MARGIN)} N DO {sites} BY 1 STEP 54 0 ;")
        lines.append(f"ROW ROW_1 asap7sc7p5t {dbu(MARGIN)} {top_row} FS DO {sites} BY 1 STEP 54 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, orient, status in self.components:
            lines.append(f"    - {escape(name)} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
        lines.append("END COMPONENTS")

        supply_pins = []
        for x, y, net, pad in self.bumps():
            offsets = (2.08, -6.24) if net == "VDD" else (-2.08, 6.24)
            for offset in offsets:
                supply_pins.append((net, x + offset, y))
        lines.append(f"PINS {len(self.pins) + 2} ;")
        for name, direction, layer, x, y in self.pins:
            shape = "( -42 -12 ) ( 42 12 )" if layer == "M4" else "( -12 -42 ) ( 12 42 )"
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT\n        + LAYER {layer} {shape}\n        + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
        for net in ("VDD", "VSS"):
            lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {'POWER' if net == 'VDD' else 'GROUND'}")
            for owner, x, y in supply_pins:
                if owner == net:
                    lines.append(f"      + PORT\n        + LAYER M9 ( -800 -8000 ) ( 800 8000 )\n        + FIXED ( {dbu(x)} {dbu(y)} ) N")
            lines[-1] += " ;"
        lines.append("END PINS")

        lines.append(f"BLOCKAGES {len(self.blockages)} ;")
        for box in self.blockages:
            lines.append("    - PLACEMENT + SOFT RECT ( %d %d ) ( %d %d ) ;" % tuple(dbu(v) for v in box))
        lines.append("END BLOCKAGES")

        lines.append("SPECIALNETS 2 ;")
        for net in ("VDD", "VSS"):
            lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
            lines.append(f"      + ROUTED M8 1600 + SHAPE STRIPE ( 0 10000 ) ( {dbu(DIE[0])} 10000 )")
            lines.append(f"      NEW M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 {dbu(DIE[1])} ) ;")
        lines.append("END SPECIALNETS")

        lines.append(f"NETS {len(self.nets)} ;")
        for net, connections in self.nets.items():
            pins = " ".join(f"( {'PIN ' + p if o == 'PIN' else escape(o) + ' ' + p} )" for o, p in connections)
            lines.append(f"    - {net} {pins} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(os.path.join(folder, "placed.def"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        with open(os.path.join(folder, "scan_chains.txt"), "w") as handle:
            handle.write("# chain clock length scan_in scan_out\n")
            for k, (clock, flops) in enumerate(self.chains):
                handle.write(f"chain {k} {clock} {len(flops)} scan_in[{k}] scan_out[{k}]\n")
                for flop in flops:
                    handle.write(f"  {flop}\n")

        with open(os.path.join(folder, "bumps.csv"), "w") as handle:
            handle.write("x_um,y_um,net,pad_um\n")
            for x, y, net, pad in self.bumps():
                handle.write(f"{x:.1f},{y:.1f},{net},{pad:.1f}\n")

        with open(os.path.join(folder, "placed.v"), "w") as handle:
            handle.write("module kelvin_aru ();\n")
            for name, master, *_ in self.components:
                handle.write(f"  {master} \\{name}  (\n  );\n")
            handle.write("endmodule\n")


def read_utilization(settings):
    with open(settings) as handle:
        return float(re.search(r"^set utilization (\S+)", handle.read(), re.M).group(1))


class CheckFloorplanTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp(prefix="check_floorplan_")
        cls.settings = os.path.join(cls.folder, "settings.tcl")
        shutil.copy(os.path.join(ROOT, "flow", "settings.tcl"), cls.settings)
        layout = Layout(read_utilization(cls.settings))
        layout.build()
        layout.write(cls.folder)
        print(f"test_check_floorplan: good layout in {cls.folder}")

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def run_checker(self, def_text=None, chains_text=None, settings_text=None, netlist_text=None):
        work = tempfile.mkdtemp(dir=self.folder)
        paths = {}
        for name, text in [("placed.def", def_text), ("scan_chains.txt", chains_text),
                           ("settings.tcl", settings_text), ("placed.v", netlist_text)]:
            paths[name] = os.path.join(work, name)
            if text is None:
                shutil.copy(os.path.join(self.folder, name), paths[name])
            else:
                with open(paths[name], "w") as handle:
                    handle.write(text)
        command = [sys.executable, CHECKER, "--def", paths["placed.def"], "--chains", paths["scan_chains.txt"],
                   "--settings", paths["settings.tcl"], "--bumps", os.path.join(self.folder, "bumps.csv"),
                   "--netlist", paths["placed.v"]]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        return result.returncode, result.stdout + result.stderr

    def read(self, name):
        with open(os.path.join(self.folder, name)) as handle:
            return handle.read()

    def expect_failure(self, check, message=None, **texts):
        code, output = self.run_checker(**texts)
        print(f"test_check_floorplan: bad {check} case exits {code}")
        self.assertEqual(code, 1, output)
        self.assertIn(f"check_floorplan: {check}: FAIL", output)
        if message:
            self.assertIn(message, output)

    def test_good_layout_passes(self):
        code, output = self.run_checker()
        print("test_check_floorplan: good layout exits", code)
        self.assertEqual(code, 0, output)
        self.assertIn("check_floorplan: passed", output)

    def test_mirrored_macro_fails(self):
        text = self.read("placed.def").replace("hold.macro\\[1\\].ram.macro fakeram_256x64 + FIXED ( 50922 102720 ) N",
                                               "hold.macro\\[1\\].ram.macro fakeram_256x64 + FIXED ( 50922 102720 ) FS")
        self.assertNotEqual(text, self.read("placed.def"))
        self.expect_failure("macros", def_text=text)

    def test_narrow_channel_fails(self):
        text = self.read("placed.def").replace("( 50922 102720 ) N", "( 44922 102720 ) N")
        self.expect_failure("channels", def_text=text)

    def test_missing_blockage_fails(self):
        text = self.read("placed.def").replace("    - PLACEMENT + SOFT RECT ( 38914 97720 ) ( 50922 144720 ) ;\n", "")
        text = text.replace("BLOCKAGES 5 ;", "BLOCKAGES 4 ;")
        self.expect_failure("channels", def_text=text)

    def test_open_channel_mouth_fails(self):
        text = self.read("placed.def").replace("RECT ( 79414 13384 ) ( 93420 66584 )", "RECT ( 79414 18384 ) ( 93420 61584 )")
        self.assertNotEqual(text, self.read("placed.def"))
        self.expect_failure("channels", def_text=text, message="leaves its mouths open")

    def test_pin_on_wrong_edge_fails(self):
        text = self.read("placed.def").replace("+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 42 30012 ) N",
                                               "+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 220278 30012 ) N")
        self.expect_failure("pins", def_text=text)

    def test_broken_chain_fails(self):
        text = self.read("scan_chains.txt").replace("  lane.data[1]$_DFF_P_\n  lane.data[2]$_DFF_P_\n",
                                                    "  lane.data[2]$_DFF_P_\n  lane.data[1]$_DFF_P_\n")
        self.assertNotEqual(text, self.read("scan_chains.txt"))
        self.expect_failure("chains", chains_text=text)

    def test_chain_ending_on_synchronizer_fails(self):
        work = tempfile.mkdtemp(dir=self.folder)
        layout = Layout(read_utilization(self.settings), synchronizer_last=True)
        layout.build()
        layout.write(work)
        texts = {}
        for name in ("placed.def", "scan_chains.txt", "placed.v"):
            with open(os.path.join(work, name)) as handle:
                texts[name] = handle.read()
        self.expect_failure("chains", def_text=texts["placed.def"], chains_text=texts["scan_chains.txt"],
                            netlist_text=texts["placed.v"], message="ends on the synchronizer first stage")

    def test_port_cell_moved_away_fails(self):
        text = re.sub(r"(- scan_in_buf_3 BUFx4_ASAP7_75t_L \+ PLACED \( )\d+ \d+", r"\g<1>100000 80000", self.read("placed.def"))
        self.assertNotEqual(text, self.read("placed.def"))
        self.expect_failure("ports", "port scan_in[3]: its cell scan_in_buf_3 lies", def_text=text)

    def test_port_with_two_cells_fails(self):
        text = self.read("placed.def")
        spare = re.search(r"- (cell_\d+) BUFx24_ASAP7_75t_L", text).group(1)
        text = text.replace("- scan_en ( PIN scan_en ) ( port_buf_scan_en A )",
                            f"- scan_en ( PIN scan_en ) ( port_buf_scan_en A ) ( {spare} A )")
        self.assertNotEqual(text, self.read("placed.def"))
        self.expect_failure("ports", "port scan_en reaches 2 cells", def_text=text)

    def test_signal_layer_above_m7_fails(self):
        text = re.sub(r"^set signal_layers .*$", "set signal_layers M2-M8", self.read("settings.tcl"), flags=re.M)
        self.expect_failure("layers", settings_text=text)

    def test_wrong_utilization_fails(self):
        text = re.sub(r"^set utilization .*$", "set utilization 0.40", self.read("settings.tcl"), flags=re.M)
        self.expect_failure("utilization", settings_text=text)

    def test_netlist_mismatch_fails(self):
        text = self.read("placed.v").replace("  BUFx4_ASAP7_75t_L \\scan_in_buf_3  (\n  );\n", "")
        self.assertNotEqual(text, self.read("placed.v"))
        self.expect_failure("netlist", netlist_text=text)


if __name__ == "__main__":
    unittest.main()
