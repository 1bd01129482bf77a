#!/usr/bin/env python3
# Floorplan check cases

# Each case is a small layout of a partition or of the top, written as DEF with its chain file
# and settings. The good cases meet every target; each bad case breaks one or two. Cell sizes in
# the LEF are made up, and only the names, classes and pin sides matter to the check.

import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
BANK_WIDTH = 8.36
BANK_HEIGHT = 28.0
HALO_X = 1.5
HALO_Y = 1.08
SCALE = 1000


# chain counts from the design's parameters
def package_values(path=os.path.join(os.path.dirname(__file__), "..", "..", "..", "rtl", "acq_pkg.sv")):
    values = {}
    for line in open(path):
        found = re.match(r"\s*localparam int (\w+) = (.+);", line)
        if found:
            values[found.group(1)] = int(eval(found.group(2), {}, dict(values)))
    return values


ACCUM_CHAINS = package_values()["ACCUM_SCAN_CHAINS"]
TOP_CHAINS = package_values()["TOP_SCAN_CHAINS"]

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO LOGIC_TEST_R
  CLASS CORE ;
  SIZE 100.000 BY 0.270 ;
END LOGIC_TEST_R
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.360 BY 28.000 ;
  PIN rclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 25.728 0.024 25.752 ;
    END
  END rclk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.096 0.816 8.264 0.912 ;
    END
  END VDD
END fakeregfile_64x64
MACRO fakeregfile_32x46
  CLASS BLOCK ;
  SIZE 6.080 BY 16.800 ;
  PIN rclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 14.000 0.024 14.024 ;
    END
  END rclk
END fakeregfile_32x46
MACRO acq_accum
  CLASS BLOCK ;
  SIZE 240.000 BY 48.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 120.000 0.000 120.024 0.084 ;
    END
  END clk
END acq_accum
END LIBRARY
"""


def units(value):
    return int(round(value * SCALE))


class Layout:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = {}
        self.routes = []

    def add_rows(self, x0, y0, x1, y1, keepouts):
        """Rows of the core, cut where they meet a keep-out box."""
        count = int(round((y1 - y0) / ROW_HEIGHT))
        for index in range(count):
            y = y0 + index * ROW_HEIGHT
            spans = [(x0, x1)]
            for kx0, ky0, kx1, ky1 in keepouts:
                if y + ROW_HEIGHT <= ky0 or y >= ky1:
                    continue
                cut = []
                for start, end in spans:
                    if kx1 <= start or kx0 >= end:
                        cut.append((start, end))
                        continue
                    if kx0 > start:
                        cut.append((start, kx0))
                    if kx1 < end:
                        cut.append((kx1, end))
                spans = cut
            for piece, (start, end) in enumerate(spans):
                sites = int((end - start) / SITE_WIDTH)
                if sites > 0:
                    orient = "N" if index % 2 == 0 else "FS"
                    self.rows.append(f"ROW ROW_{index}_{piece} asap7sc7p5t {units(start)} {units(y)} {orient} DO {sites} BY 1 STEP {units(SITE_WIDTH)} 0 ;")

    def component(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"    - {name} {master} + {status} ( {units(x)} {units(y)} ) {orient} ;")

    def pin(self, name, side, position, direction="INPUT"):
        if side == "south":
            x, y = position, 0.042
        elif side == "north":
            x, y = position, self.height - 0.042
        elif side == "west":
            x, y = 0.042, position
        else:
            x, y = self.width - 0.042, position
        layer = "M5" if side in ("south", "north") else "M4"
        rect = "( -12 -42 ) ( 12 42 )" if side in ("south", "north") else "( -42 -12 ) ( 42 12 )"
        self.pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {layer} {rect}\n        + PLACED ( {units(x)} {units(y)} ) N ;")

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append(f"( {instance} {pin} )")

    def write(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( 0 0 ) ( {units(self.width)} {units(self.height)} ) ;"]
        lines += self.rows
        lines += [f"COMPONENTS {len(self.components)} ;"] + self.components + ["END COMPONENTS"]
        lines += [f"PINS {len(self.pins)} ;"] + self.pins + ["END PINS"]
        lines += [f"NETS {len(self.nets)} ;"]
        for net, connections in self.nets.items():
            route = next((wire for name, wire in self.routes if name == net), None)
            tail = f" + USE SIGNAL + ROUTED {route}" if route else " + USE SIGNAL"
            lines.append(f"    - {net} {' '.join(connections)}{tail} ;")
        lines += ["END NETS", "END DESIGN"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def chain_lines(chains):
    lines = ["# name scan_in scan_out flops clock"]
    for index, (flops, clock) in enumerate(chains):
        lines.append(f"chain{index} scan_in[{index}] scan_out[{index}] {flops} {clock}")
    return "\n".join(lines) + "\n"


def stitch(layout, index, flops, clocks, prefix):
    """One chain: scan_in, flops in a row near the spine edge, a buffer, scan_out."""
    net = f"scan_in[{index}]"
    layout.connect(net, "PIN", net)
    for position in range(flops):
        name = f"{prefix}_{index}_{position}"
        layout.component(name, "SDFHx1_ASAP7_75t_R", 2.0 + 1.35 * (position % 40), 1.08 + ROW_HEIGHT * (position // 40))
        layout.connect(net, name, "SI")
        clock = clocks[position] if isinstance(clocks, list) else clocks
        layout.connect(clock, name, "CLK")
        net = f"{name}_QN"
        layout.connect(net, name, "QN")
    buffer = f"{prefix}_{index}_out"
    layout.component(buffer, "BUFx2_ASAP7_75t_R", 1.0, 1.08)
    layout.connect(net, buffer, "A")
    layout.connect(f"scan_out[{index}]", buffer, "Y")
    layout.connect(f"scan_out[{index}]", "PIN", f"scan_out[{index}]")


def partition(variant=""):
    """A partition of 240 x 48 um at 54%, eight banks in facing pairs at the north edge."""
    width, height = (240.0, 80.0) if variant == "aspect" else (240.0, 48.0)
    layout = Layout("acq_accum", width, height)
    margin = 1.08
    core = (margin, margin, width - margin, height - margin)
    bank_y = core[3] - BANK_HEIGHT
    quarter = (core[2] - core[0]) / 4
    keepouts = []
    for pair in range(4):
        centre = core[0] + quarter * (pair + 0.5)
        left_x = centre - 10.0 - BANK_WIDTH
        right_x = centre + 10.0
        left_orient = "N" if variant == "macro_turned" and pair == 2 else "FN"
        layout.component(f"g_bank\\[{2 * pair}\\].u_ram.u_macro", "fakeregfile_64x64", left_x, bank_y, left_orient, "FIXED")
        layout.component(f"g_bank\\[{2 * pair + 1}\\].u_ram.u_macro", "fakeregfile_64x64", right_x, bank_y, "N", "FIXED")
        for x in (left_x, right_x):
            keepouts.append((x - HALO_X, bank_y - HALO_Y, x + BANK_WIDTH + HALO_X, bank_y + BANK_HEIGHT + HALO_Y))
    layout.add_rows(core[0], core[1], core[2], core[3], [] if variant == "no_keepout" else keepouts)

    # logic that brings the core to its utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    flops = ACCUM_CHAINS * 3 + (398 if variant == "long_chain" else 0)
    logic_area = 0.54 * core_area - 8 * BANK_WIDTH * BANK_HEIGHT - flops * 1.35 * ROW_HEIGHT - ACCUM_CHAINS * 0.324 * ROW_HEIGHT
    if variant == "low_utilization":
        logic_area -= 0.1 * core_area
    for index in range(int(round(logic_area / (100.0 * ROW_HEIGHT)))):
        layout.component(f"logic_{index}", "LOGIC_TEST_R", 20.0 + (index % 2) * 100.0, 2.0 + ROW_HEIGHT * (index // 2))
    for index in range(40):
        layout.component(f"TAP_{index}", "TAPCELL_ASAP7_75t_R", 1.08, 1.08 + ROW_HEIGHT * index)
    if variant == "slvt":
        for index in range(200):
            layout.component(f"fast_{index}", "BUFx2_ASAP7_75t_SL", 120.0 + 0.324 * (index % 20), 2.0 + ROW_HEIGHT * (index // 20))

    # pins on the spine edge
    middle = width / 2
    for offset, name in enumerate(["clk", "rst_n", "ring_clk", "ring_rst_n", "bin_valid", "scan_en", "ring_in"]):
        layout.pin(name, "south", middle - 10.0 + offset)
    layout.pin("report_valid", "north" if variant == "pin_north" else "south", middle + 5.0, "OUTPUT")
    layout.pin("ring_out", "south", middle + 6.0, "OUTPUT")
    chains = []
    for index in range(ACCUM_CHAINS):
        x = 5.0 + index * 4.0 if index < 12 else middle + 25.0 + (index - 12) * 4.0
        layout.pin(f"scan_in[{index}]", "south", x)
        layout.pin(f"scan_out[{index}]", "north" if variant == "scan_out_north" and index == 7 else "south", x + 1.0, "OUTPUT")
        length = 401 if variant == "long_chain" and index == 4 else 3
        clock = "ring_clk" if index == 5 else "clk"
        if variant == "mixed_clock" and index == 3:
            stitch(layout, index, length, ["clk", "ring_clk", "clk"], "flop")
            chains.append((length, "clk,ring_clk"))
        else:
            stitch(layout, index, length, clock, "flop")
            chains.append((length - 1 if variant == "wrong_count" and index == 9 else length, clock))
    layout.connect("clk", "PIN", "clk")
    layout.connect("ring_clk", "PIN", "ring_clk")
    if variant == "routed_m6":
        layout.routes.append(("clk", "M2 ( 120000 100 ) ( 120000 2000 ) NEW M6 ( 120000 2000 ) ( 125000 2000 )"))
    return layout, chain_lines(chains)


def top(variant=""):
    """The top, 520 x 130 um: two partitions above the spine, two mirrored below, macros at its west end."""
    width, height = (487.5, 130.0) if variant == "aspect" else (520.0, 130.0)
    layout = Layout("acq_top", width, height)
    north_y = height - 2.0 - 48.0
    south_y = 2.0
    east_x = 247.0 + (15.0 if variant == "wide_channel" else 0.0)
    layout.component("u_accum_nw", "acq_accum", 2.0, north_y, "N", "FIXED")
    layout.component("u_accum_ne", "acq_accum", east_x, north_y, "N", "FIXED")
    layout.component("u_accum_sw", "acq_accum", 2.0, south_y, "N" if variant == "partition_turned" else "FS", "FIXED")
    layout.component("u_accum_se", "acq_accum", east_x, south_y, "FS", "FIXED")

    # spine macros upright at the west end in facing pairs, pin edges toward each other
    spine_y0 = south_y + 48.0
    spine_y1 = north_y
    keepouts = []
    macros = [("u_overlap", "fakeregfile_64x64"), ("u_delay_128", "fakeregfile_64x64"),
              ("u_delay_64", "fakeregfile_64x64"), ("u_delay_32", "fakeregfile_32x46")]
    x = 5.0
    for index, (name, master) in enumerate(macros):
        width, height = (BANK_WIDTH, BANK_HEIGHT) if master == "fakeregfile_64x64" else (6.08, 16.8)
        orient = "FN" if index % 2 == 0 else "N"
        if variant == "macro_rotated" and index == 1:
            orient = "W"
            width, height = height, width
        y = spine_y0 + 1.0
        layout.component(name, master, x, y, orient, "FIXED")
        keepouts.append((x - HALO_X, y - HALO_Y, x + width + HALO_X, y + height + HALO_Y))
        x += width + (4.0 if index % 2 == 0 else 8.0)
    layout.add_rows(1.08, spine_y0 + 0.54, width - 1.08, spine_y1 - 0.54, keepouts)

    # pins on the short edges
    west = ["clk", "rst_n", "ring_clk", "ring_rst_n", "sample_valid", "ring_in", "ring_shift", "ring_out", "scan_en"]
    for offset, name in enumerate(west):
        layout.pin(name, "north" if variant == "pin_north" and name == "sample_valid" else "west", 5.0 + offset)
    layout.pin("report_valid", "east", 5.0, "OUTPUT")
    layout.pin("report_ready", "east", 6.0)
    chains = []
    for index in range(TOP_CHAINS):
        layout.pin(f"scan_in[{index}]", "west", 15.0 + 0.8 * index, "INPUT")
        layout.pin(f"scan_out[{index}]", "east", 15.0 + 0.8 * index, "OUTPUT")
        stitch(layout, index, 1, "clk", "spine")
        chains.append((1, "clk"))
    layout.connect("clk", "PIN", "clk")
    return layout, chain_lines(chains)


def write_case(folder, name, layout, chains, routing):
    layout.write(os.path.join(folder, f"{name}.def"))
    with open(os.path.join(folder, f"{name}.chains"), "w") as handle:
        handle.write(chains)
    with open(os.path.join(folder, f"{name}.settings.tcl"), "w") as handle:
        handle.write(f"set routing_layers {routing}\n")


PARTITION_CASES = ["", "pin_north", "macro_turned", "no_keepout", "low_utilization", "aspect", "long_chain",
                   "mixed_clock", "scan_out_north", "wrong_count", "routed_m6", "slvt"]
TOP_CASES = ["", "pin_north", "macro_rotated", "wide_channel", "partition_turned", "aspect"]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cells.lef"), "w") as handle:
        handle.write(LEF)
    for variant in PARTITION_CASES:
        layout, chains = partition(variant)
        write_case(folder, f"accum_{variant or 'good'}", layout, chains, "M2-M5")
    for variant in TOP_CASES:
        layout, chains = top(variant)
        write_case(folder, f"top_{variant or 'good'}", layout, chains, "M2-M7")
    print(f"floorplan cases: {len(PARTITION_CASES) + len(TOP_CASES)} written to {folder}")


if __name__ == "__main__":
    main()
