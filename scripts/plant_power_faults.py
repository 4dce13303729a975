#!/usr/bin/env python3
# ==============================================================================
# plant_power_faults.py : broken power tables and layouts for the self-test
# ==============================================================================
"""usage: plant_power_faults.py FOLDER

Writes a small layout (good.def) with its power table (good.tsv) and one
broken copy of either for each case of power-selftest."""

import os
import sys

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# Instance, cell, internal, switching, leakage in watts
CELLS = [
    ("clkbuf_0_pix_clk", "sg13g2_buf_8", 40e-6, 30e-6, 1e-9),
    ("clkbuf_0_cfg_clk", "sg13g2_buf_4", 8e-6, 5e-6, 1e-9),
    ("g_lane\\[0\\].u_lane.u_clock_gate.u_cell", "sg13g2_slgcp_1", 4e-6, 3e-6, 1e-9),
    ("g_lane\\[0\\].u_lane.u_gain.gain_e3\\[0\\]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 6e-6, 0.0, 1e-9),
    ("g_lane\\[0\\].u_lane.u_gain.gained_e4\\[0\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 9e-6, 2e-6, 1e-9),
    ("u_sequencer.u_config_port.transfer_data\\[0\\]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 6e-6, 4e-9, 1e-9),
    ("g_lane\\[0\\].u_lane.u_gain._0100_", "sg13g2_nand2_1", 1e-7, 2e-7, 1e-10),
    ("rebuffer1", "sg13g2_buf_1", 1e-7, 1e-7, 1e-10),
    ("hold1", "sg13g2_dlygate4sd3_1", 2e-7, 1e-7, 1e-10),
    ("tie_lo_1", "sg13g2_tielo", 0.0, 0.0, 1e-10),
    ("spare_lane0_0_flop_0", "sg13g2_sdfrbpq_1", 0.0, 0.0, 1e-9),
    ("FILLER_0_0", "sg13g2_fill_8", 0.0, 0.0, 0.0),
]

# Net, connections; PIN stands for a port
NETS = [
    ("pix_clk", [("PIN", "pix_clk"), ("clkbuf_0_pix_clk", "A")]),
    ("cfg_clk", [("PIN", "cfg_clk"), ("clkbuf_0_cfg_clk", "A")]),
    ("clknet_0_pix_clk", [("clkbuf_0_pix_clk", "X"), ("g_lane\\[0\\].u_lane.u_clock_gate.u_cell", "CLK")]),
    ("gated_clk", [("g_lane\\[0\\].u_lane.u_clock_gate.u_cell", "GCLK"),
                   ("g_lane\\[0\\].u_lane.u_gain.gain_e3\\[0\\]$_DFF_PP0_", "CLK"),
                   ("g_lane\\[0\\].u_lane.u_gain.gained_e4\\[0\\]$_DFF_P_", "CLK")]),
    ("clknet_0_cfg_clk", [("clkbuf_0_cfg_clk", "X"),
                          ("u_sequencer.u_config_port.transfer_data\\[0\\]$_DFF_PP0_", "CLK")]),
    ("gain", [("g_lane\\[0\\].u_lane.u_gain.gain_e3\\[0\\]$_DFF_PP0_", "Q"), ("rebuffer1", "A")]),
    ("gain_buffered", [("rebuffer1", "X"), ("g_lane\\[0\\].u_lane.u_gain._0100_", "A")]),
    ("product", [("g_lane\\[0\\].u_lane.u_gain._0100_", "Y"), ("hold1", "A")]),
    ("product_held", [("hold1", "X"), ("g_lane\\[0\\].u_lane.u_gain.gained_e4\\[0\\]$_DFF_P_", "D")]),
    ("low", [("tie_lo_1", "L_LO"), ("spare_lane0_0_flop_0", "CLK"), ("spare_lane0_0_flop_0", "D")]),
]


def plain(name):
    return name.replace("\\", "")


def table_rows(cells=CELLS):
    rows = []
    for name, cell, internal, switching, leakage in cells:
        total = internal + switching + leakage
        rows.append("\t".join([plain(name), cell] + [repr(value) for value in (internal, switching, leakage, total)]))
    return rows


def def_text(components=CELLS, nets=NETS, declared=None, cut=None, bad_connection=False):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kannur_gtd ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"COMPONENTS {declared or len(components)} ;"]
    for index, (name, cell, *_) in enumerate(components):
        lines.append(f"    - {name} {cell} + PLACED ( {index * 2000} 0 ) N ;")
    lines += ["END COMPONENTS", "PINS 2 ;",
              "    - pix_clk + NET pix_clk + DIRECTION INPUT + USE CLOCK ;",
              "    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK ;",
              "END PINS", f"NETS {len(nets)} ;"]
    for index, (name, connections) in enumerate(nets):
        text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        if bad_connection and index == 3:
            text = text.replace(" CLK )", " )", 1)
        lines.append(f"    - {name} {text} + USE SIGNAL")
        lines.append("      + ROUTED Metal2 ( 1000 1000 ) ( 2000 * ) ;")
    lines += ["END NETS", "END DESIGN"]
    if cut is not None:
        lines = lines[:cut]
    return "\n".join(lines) + "\n"


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as stream:
        stream.write(text)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rows = table_rows()

    # Good layout and table
    write(folder, "good.def", def_text())
    write(folder, "good.tsv", "\n".join([HEADER] + rows) + "\n")

    # Tables
    write(folder, "empty.tsv", "")
    write(folder, "header_only.tsv", HEADER + "\n")
    write(folder, "wrong_header.tsv", "\n".join([HEADER.replace("switching_w", "dynamic_w")] + rows) + "\n")
    truncated = rows[:4] + ["\t".join(rows[4].split("\t")[:4])] + rows[5:]
    write(folder, "truncated_row.tsv", "\n".join([HEADER] + truncated) + "\n")
    word = rows[:2] + [rows[2].replace("\t4e-06\t", "\tfour\t", 1)] + rows[3:]
    write(folder, "word_value.tsv", "\n".join([HEADER] + word) + "\n")
    nan = rows[:6] + [rows[6].rsplit("\t", 1)[0] + "\tnan"] + rows[7:]
    write(folder, "nan_value.tsv", "\n".join([HEADER] + nan) + "\n")
    write(folder, "repeated_row.tsv", "\n".join([HEADER] + rows + [rows[3]]) + "\n")
    extra = table_rows(CELLS + [("stray_buffer", "sg13g2_buf_1", 1e-7, 1e-7, 1e-10)])
    write(folder, "extra_instance.tsv", "\n".join([HEADER] + extra) + "\n")
    write(folder, "missing_instance.tsv", "\n".join([HEADER] + rows[:7] + rows[8:]) + "\n")
    other = rows[:7] + [rows[7].replace("sg13g2_buf_1", "sg13g2_buf_2")] + rows[8:]
    write(folder, "other_cell.tsv", "\n".join([HEADER] + other) + "\n")

    # Values that cancel in floating point, so the table's sum in its own
    # order loses what the groups keep
    huge = [rows[0].rsplit("\t", 1)[0] + "\t1e+20"] + rows[2:] + [rows[1].rsplit("\t", 1)[0] + "\t-1e+20"]
    write(folder, "sums_open.tsv", "\n".join([HEADER] + huge) + "\n")

    # Layouts
    write(folder, "def_truncated.def", def_text(cut=-5))
    write(folder, "def_count.def", def_text(declared=len(CELLS) + 1))
    write(folder, "def_connection.def", def_text(bad_connection=True))
    write(folder, "def_no_clock.def", def_text(nets=[net for net in NETS if net[0] != "cfg_clk"]))
    # Netlist for the power target that the simulator cannot compile
    write(folder, "broken_netlist.v", "module kannur_gtd (input pix_clk);\n  sg13g2_buf_1 u_buf (.A(pix_clk), .X(;\nendmodule\n")
    print(f"plant_power_faults: good case and 16 broken inputs in {folder}")


if __name__ == "__main__":
    main()
