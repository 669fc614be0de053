# Abstract check, pin table and read-back tests

import os
import shlex
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "scripts")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")
DIE = (219.51, 146.34)
PITCH = 50.0
PAD = 16.0

# name, direction, layer and the pin's box in um, one or more on every edge and both corner pins
SIGNALS = [
    ("up_data[0]", "INPUT", "M4", (0.0, 20.0, 0.084, 20.024)),
    ("up_data[1]", "INPUT", "M4", (0.0, 20.336, 0.084, 20.36)),
    ("up_valid", "INPUT", "M4", (0.0, 30.0, 0.084, 30.024)),
    ("dn_valid", "OUTPUT", "M4", (219.426, 30.0, 219.51, 30.024)),
    ("dma_data[0]", "INPUT", "M5", (70.0, 0.0, 70.024, 0.084)),
    ("dma_valid", "INPUT", "M5", (80.0, 0.0, 80.024, 0.084)),
    ("apb_psel", "INPUT", "M5", (130.0, 146.256, 130.024, 146.34)),
    ("pclk", "INPUT", "M5", (126.0, 146.256, 126.024, 146.34)),
    ("scan_in[0]", "INPUT", "M5", (116.0, 146.256, 116.024, 146.34)),
    ("clk", "INPUT", "M5", (2.976, 0.0, 3.0, 0.084)),
    ("rst_n", "INPUT", "M5", (4.944, 0.0, 4.968, 0.084)),
]


def lattice():
    bumps = []
    for row in range(3):
        for column in range(4):
            net = "VSS" if (row + column) % 2 else "VDD"
            bumps.append((f"{net}_C{column}R{row}", net, 25.0 + PITCH * column, 25.0 + PITCH * row))
    return bumps


def stripes(x, y):
    """Two M9 stripes under a pad, placed as the grid places them."""
    return [(x + 0.563, y - 8.0, x + 2.563, y + 8.0), (x - 5.687, y - 8.0, x - 3.687, y + 8.0)]


class Block:
    """A small block whose abstract, DEF and bump view agree."""

    def __init__(self):
        self.size = DIE
        self.signals = {name: [direction, layer, box] for name, direction, layer, box in SIGNALS}
        self.bumps = lattice()
        self.supply = {"VDD": [], "VSS": []}
        for _, net, x, y in self.bumps:
            self.supply[net] += stripes(x, y)

    def move(self, name, layer, box):
        self.signals[name][1:] = [layer, box]

    def lef(self, extra_pin_line=""):
        lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
                 "END UNITS", "", "MACRO kelvin_aru", "  FOREIGN kelvin_aru 0 0 ;", "  CLASS BLOCK ;",
                 f"  SIZE {self.size[0]} BY {self.size[1]} ;"]
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
            for box in self.supply[net]:
                lines += ["    PORT", "      LAYER M9 ;", "        RECT  %g %g %g %g ;" % box, "    END"]
            lines.append(f"  END {net}")
        for name, (direction, layer, box) in self.signals.items():
            lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", extra_pin_line,
                      "    PORT", f"      LAYER {layer} ;", "        RECT  %g %g %g %g ;" % box, "    END",
                      f"  END {name}"]
        lines += ["  OBS", "    LAYER M1 ;", f"     RECT  0 0 {self.size[0]} {self.size[1]} ;", "  END",
                  "END kelvin_aru", "END LIBRARY"]
        return "\n".join(line for line in lines if line) + "\n"

    def def_text(self):
        def dbu(value):
            return int(round(value * 1000))

        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kelvin_aru ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
                 "COMPONENTS 0 ;", "END COMPONENTS", f"PINS {len(self.signals) + 2} ;"]
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            ports = []
            for x1, y1, x2, y2 in self.supply[net]:
                half_x, half_y = dbu((x2 - x1) / 2), dbu((y2 - y1) / 2)
                ports.append(f"      + PORT\n        + LAYER M9 ( -{half_x} -{half_y} ) ( {half_x} {half_y} )\n"
                             f"        + FIXED ( {dbu((x1 + x2) / 2)} {dbu((y1 + y2) / 2)} ) N")
            lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n" + "\n".join(ports) + " ;")
        for name, (direction, layer, (x1, y1, x2, y2)) in self.signals.items():
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                         f"        + LAYER {layer} ( 0 0 ) ( {dbu(x2 - x1)} {dbu(y2 - y1)} )\n"
                         f"        + FIXED ( {dbu(x1)} {dbu(y1)} ) N ;")
        lines += ["END PINS", "NETS 0 ;", "END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"

    def bump_view(self):
        lines = ["# bump view", "DESIGN kelvin_aru", f"DIE 0.000 0.000 {DIE[0]:.3f} {DIE[1]:.3f}", f"PITCH {PITCH:.3f}"]
        lines += [f"BUMP {name} {net} {x:.3f} {y:.3f} {PAD:.3f}" for name, net, x, y in self.bumps]
        return "\n".join(lines + ["END"]) + "\n"


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(command, environment=None):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT,
                            env=dict(os.environ, **(environment or {})))
    sys.stderr.write(result.stdout + result.stderr)
    return result


class CheckAbstract(unittest.TestCase):
    def check(self, block, lef=None, bumps=None):
        with tempfile.TemporaryDirectory() as folder:
            lef_path = write(folder, "kelvin_aru.lef", block.lef() if lef is None else lef)
            bumps_path = write(folder, "kelvin_aru.bumps", block.bump_view() if bumps is None else bumps)
            def_path = write(folder, "final.def", block.def_text())
            return run([sys.executable, os.path.join(SCRIPTS, "check_abstract.py"), "--lef", lef_path,
                        "--bumps", bumps_path, "--def", def_path])

    def test_matching_views_pass(self):
        result = self.check(Block())
        self.assertEqual(result.returncode, 0)
        self.assertIn("ports: ok, 11 signal ports of the DEF, 11 signal pins", result.stdout)
        self.assertIn("edges: ok, 11 pins, west 3, east 1, south 2, north 3, 2 at the southwest corner", result.stdout)
        self.assertIn("supply: ok, 24 supply shapes on 12 bumps (6 VDD, 6 VSS), 2 shapes a pad", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("check_abstract: PASS"))

    def test_pin_on_wrong_edge_fails(self):
        block = Block()
        block.move("up_valid", "M5", (60.0, 146.256, 60.024, 146.34))
        result = self.check(block)
        self.assertEqual(result.returncode, 1)
        self.assertIn("edges: FAIL", result.stdout)
        self.assertIn("port up_valid is on the north edge, not west", result.stdout)

    def test_pin_on_wrong_layer_fails(self):
        block = Block()
        block.move("dn_valid", "M5", (219.426, 30.0, 219.51, 30.024))
        result = self.check(block)
        self.assertEqual(result.returncode, 1)
        self.assertIn("port dn_valid is on M5, not M4", result.stdout)

    def test_corner_pin_far_from_corner_fails(self):
        block = Block()
        block.move("clk", "M5", (30.0, 0.0, 30.024, 0.084))
        result = self.check(block)
        self.assertEqual(result.returncode, 1)
        self.assertIn("port clk is not within 10.0 um of the southwest corner", result.stdout)

    def test_pin_off_its_port_fails(self):
        block = Block()
        lef = block.lef().replace("RECT  80 0 80.024 0.084", "RECT  81 0 81.024 0.084")
        result = self.check(block, lef=lef)
        self.assertEqual(result.returncode, 1)
        self.assertIn("ports: FAIL", result.stdout)
        self.assertIn("pin dma_valid shapes [('M5', 81.0, 0.0, 81.024, 0.084)] differ", result.stdout)

    def test_port_without_pin_fails(self):
        block = Block()
        lef = block.lef()
        start = lef.index("  PIN pclk")
        lef = lef[:start] + lef[lef.index("  END pclk\n") + len("  END pclk\n"):]
        result = self.check(block, lef=lef)
        self.assertEqual(result.returncode, 1)
        self.assertIn("port pclk has no pin in the abstract", result.stdout)

    def test_supply_shape_off_its_bump_fails(self):
        block = Block()
        lef = block.lef().replace("RECT  25.563 17 27.563 33", "RECT  35.563 17 37.563 33")
        result = self.check(block, lef=lef)
        self.assertEqual(result.returncode, 1)
        self.assertIn("supply: FAIL", result.stdout)
        self.assertIn("VDD shape (35.563, 17.0, 37.563, 33.0) lies in no VDD pad", result.stdout)

    def test_supply_shape_on_other_net_fails(self):
        block = Block()
        block.supply["VSS"].append((19.0, 20.0, 20.0, 30.0))
        result = self.check(block, lef=block.lef())
        self.assertEqual(result.returncode, 1)
        self.assertIn("pad of VDD_C0R0 holds a shape of VSS", result.stdout)

    def test_bump_without_shapes_fails(self):
        block = Block()
        block.supply["VSS"] = [box for box in block.supply["VSS"] if box[1] != 17.0 or box[0] > 100.0]
        result = self.check(block, lef=block.lef())
        self.assertEqual(result.returncode, 1)
        self.assertIn("bump VSS_C1R0 at (75.000, 25.000) has no VSS shape", result.stdout)

    def test_missing_bump_fails(self):
        block = Block()
        bumps = "".join(line + "\n" for line in block.bump_view().splitlines() if "VSS_C3R2" not in line)
        result = self.check(block, bumps=bumps)
        self.assertEqual(result.returncode, 1)
        self.assertIn("VSS shape (175.563, 117.0, 177.563, 133.0) lies in no VSS pad", result.stdout)
        self.assertIn("lattice site VSS_C3R2 at (175.000, 125.000) has no bump", result.stdout)

    def test_size_off_the_die_fails(self):
        block = Block()
        block.size = (220.0, DIE[1])
        result = self.check(block, lef=block.lef())
        self.assertEqual(result.returncode, 1)
        self.assertIn("outline: FAIL", result.stdout)
        self.assertIn("differs from the bump view DIE", result.stdout)

    def test_unparsed_line_fails(self):
        block = Block()
        result = self.check(block, lef=block.lef(extra_pin_line="    ANTENNAGATEAREA 0.1 ;"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("read: FAIL", result.stdout)
        self.assertIn("unparsed line: ANTENNAGATEAREA 0.1 ;", result.stdout)
        self.assertIn("supply: FAIL, not run", result.stdout)

    def test_truncated_lef_fails(self):
        block = Block()
        lef = block.lef()
        result = self.check(block, lef=lef[:lef.index("  PIN dma_valid")])
        self.assertEqual(result.returncode, 1)
        self.assertIn("before END LIBRARY", result.stdout)

    def test_empty_pin_list_fails(self):
        block = Block()
        block.signals = {}
        result = self.check(block, lef=block.lef())
        self.assertEqual(result.returncode, 1)
        self.assertIn("the abstract has no signal pins", result.stdout)
        self.assertIn("the DEF has no signal ports", result.stdout)

    def test_missing_file_fails(self):
        result = run([sys.executable, os.path.join(SCRIPTS, "check_abstract.py"), "--lef", "/nonexistent/a.lef",
                      "--bumps", "/nonexistent/a.bumps", "--def", "/nonexistent/a.def"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FileNotFoundError", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("check_abstract: FAIL (read, outline, ports, edges, supply)"))


class PinTable(unittest.TestCase):
    def table(self, lef):
        with tempfile.TemporaryDirectory() as folder:
            out = os.path.join(folder, "pin_table.rst")
            result = run([sys.executable, os.path.join(SCRIPTS, "pin_table.py"), "--lef",
                          write(folder, "kelvin_aru.lef", lef), "--run", "test", "--out", out])
            text = None
            if os.path.exists(out):
                with open(out) as handle:
                    text = handle.read()
        return result, text

    def test_groups_are_listed(self):
        result, text = self.table(Block().lef())
        self.assertEqual(result.returncode, 0)
        self.assertTrue(text.startswith(".. Generated by scripts/pin_table.py from the abstract LEF of run test"))
        self.assertRegex(text, r"\n``up_data\[1:0\]`` +2 +west +M4 +20\.00 +20\.36\n")
        self.assertRegex(text, r"\n``clk`` +1 +south +M5 +2\.98 +3\.00\n")
        self.assertRegex(text, r"\n``VSS`` +ground +12 +M9\n")

    def test_pin_inside_the_die_fails(self):
        block = Block()
        block.move("up_valid", "M4", (1.0, 30.0, 1.084, 30.024))
        result, text = self.table(block.lef())
        self.assertEqual(result.returncode, 1)
        self.assertIn("pin up_valid is not on the die's edge", result.stdout)
        self.assertIsNone(text)


class ReadAbstract(unittest.TestCase):
    """The router's read-back of the abstract with the technology LEF alone."""

    def read_back(self, lef):
        command = shlex.split(os.environ.get("READ_ABSTRACT", ""))
        self.assertTrue(command, "READ_ABSTRACT is not set; run through make model-test")
        with tempfile.TemporaryDirectory() as folder:
            return run(command, {"TECH_LEF": TECH_LEF, "ABSTRACT_LEF": write(folder, "kelvin_aru.lef", lef)})

    def test_abstract_reads_cleanly(self):
        result = self.read_back(Block().lef())
        self.assertEqual(result.returncode, 0)
        self.assertIn("read_abstract: macro kelvin_aru, class BLOCK, size 219.510 x 146.340 um", result.stdout)
        self.assertIn("read_abstract: supply pin VDD, POWER, 12 shapes on M9", result.stdout)
        self.assertIn("read_abstract: 13 pins, 11 signal and 2 supply", result.stdout)

    def test_broken_abstract_fails(self):
        lef = Block().lef().replace("LAYER M4 ;", "LAYER M44 ;")
        result = self.read_back(lef)
        self.assertNotEqual(result.returncode, 0)
        self.assertNotIn("read_abstract: PASS", result.stdout)


if __name__ == "__main__":
    unittest.main()
