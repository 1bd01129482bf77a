#!/usr/bin/env python3
# Good inputs of the flat timing and budget checks

# The files take the place of a final top's folder: its netlist, the flat timing summaries in the
# format of flow/acq_top/flat_timing.tcl and the port delays in that of flow/acq_top/budgets.tcl.
# The figures are made up near run 10's, and every one meets its target.

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PARTITIONS = [("u_accum_nw", "R0"), ("u_accum_ne", "R0"), ("u_accum_sw", "MX"), ("u_accum_se", "MX")]
TAGS = {"slow": "SS", "fast": "FF"}

# Whole-design worst setup and hold of each run, ps
WHOLE = {
    ("slow", "func"): (29.2, 17.7), ("slow", "scan"): (302.5, 17.7), ("slow", "bist"): (29.2, 17.7),
    ("fast", "func"): (250.0, 9.2), ("fast", "scan"): (607.6, 9.2), ("fast", "bist"): (250.0, 9.2),
}

# Worst delay of each group in each partition (nw, ne, sw, se), ps, with its port, and the mode,
# clock and period in which the group is timed
GROUPS = [
    ("bin_bus", "func", "clk", 1000, [(555.4, "bin_power[9]"), (548.9, "bin_block[8]"), (564.8, "bin_power[10]"), (558.8, "bin_block[9]")]),
    ("config_accept", "func", "clk", 1000, [(339.0, "config_accept"), (384.9, "config_accept"), (341.2, "config_accept"), (385.0, "config_accept")]),
    ("reset", "func", "clk", 1000, [(374.7, "rst_n"), (456.5, "rst_n"), (431.0, "rst_n"), (457.0, "rst_n")]),
    ("bist_control", "bist", "clk", 1000, [(196.9, "bist_write"), (559.3, "bist_read"), (244.7, "bist_write"), (560.0, "bist_read")]),
    ("report_ready", "func", "clk", 1000, [(499.5, "report_ready"), (201.6, "report_ready"), (442.0, "report_ready"), (207.6, "report_ready")]),
    ("bist_fail", "bist", "clk", 1000, [(176.9, "bist_fail"), (400.4, "bist_fail"), (185.9, "bist_fail"), (293.7, "bist_fail")]),
    ("report_data", "func", "clk", 1000, [(377.3, "report_data[2]"), (190.9, "report_data[25]"), (372.3, "report_data[22]"), (200.0, "report_data[15]")]),
    ("ring_inputs", "func", "ring_clk", 10000, [(432.4, "ring_capture"), (954.7, "ring_shift"), (689.1, "ring_in"), (957.9, "ring_shift")]),
    ("ring_out", "func", "ring_clk", 10000, [(610.2, "ring_out"), (666.8, "ring_out"), (828.8, "ring_out"), (4437.1, "ring_out")]),
    ("scan_inputs", "scan", "clk", 5000, [(1504.5, "scan_in[25]"), (2010.1, "scan_in[17]"), (1557.7, "scan_in[27]"), (1995.9, "scan_in[17]")]),
    ("scan_outputs", "scan", "clk", 5000, [(2031.1, "scan_out[3]"), (1592.2, "scan_out[3]"), (2083.3, "scan_out[1]"), (1546.6, "scan_out[0]")]),
]

# A second port of each group, 40 ps earlier than the worst
SECOND_PORTS = {
    "bin_bus": "bin_valid", "report_data": "report_valid", "bist_control": "bist_enable",
    "ring_inputs": "ring_update", "scan_inputs": "scan_en",
}


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write("".join(line + "\n" for line in lines))
    print(f"make_cases: {os.path.relpath(path, HERE)}")


def main():
    # Write the netlist with its four partition instances
    lines = ["module acq_top (clk, ring_clk);", "  input clk;", "  input ring_clk;"]
    for name, _ in PARTITIONS:
        lines += [f"  acq_accum {name} (", "    .clk(clk),", "    .ring_clk(ring_clk)", "  );"]
    write(os.path.join(HERE, "final.v"), lines + ["endmodule"])

    # Write one flat timing summary a corner and mode
    for (corner, mode), (setup, hold) in WHOLE.items():
        tag = TAGS[corner]
        lines = ["%-5s %-3s %-6s %-12s %-9s %10s %12s" % ("mode", "at", "check", "part", "paths", "wns_ps", "tns_ps")]
        lines.append("%-5s %-3s %-6s %-12s %-9s %10.1f %12.1f" % (mode, tag, "setup", "all", "all", setup, 0.0))
        lines.append("%-5s %-3s %-6s %-12s %-9s %10.1f %12.1f" % (mode, tag, "hold", "all", "all", hold, 0.0))
        for index, (inst, _) in enumerate(PARTITIONS):
            for step, paths in enumerate(("inside", "entering", "leaving")):
                for check, worst in (("setup", setup), ("hold", hold)):
                    slack = worst + 4.0 * index + 11.5 * step
                    start = f"{inst}/u_report_queue.head_reg[{step}]/CLK"
                    end = f"u_report_merge.valid_reg[{index}]/D"
                    lines.append("%-5s %-3s %-6s %-12s %-9s %10.1f # %s to %s" % (mode, tag, check, inst, paths, slack, start, end))
        write(os.path.join(HERE, "flat", f"{corner}_{mode}.summary.txt"), lines)

    # Write the routed port delays of every group in every partition
    lines = ["group\tport\tinstance\torientation\tmode\tclock\tperiod_ps\tdelay_ps\tpercent\tslack_ps"]
    for group, mode, clock, period, worst in GROUPS:
        for (inst, orientation), (delay, port) in zip(PARTITIONS, worst):
            ports = [(port, delay)]
            if group in SECOND_PORTS:
                ports.append((SECOND_PORTS[group], delay - 40.0))
            for name, value in ports:
                slack = 0.15 * period - 0.1 * value
                lines.append("%s\t%s\t%s\t%s\t%s\t%s\t%.0f\t%.1f\t%.2f\t%.1f" % (
                    group, name, inst, orientation, mode, clock, period, value, 100.0 * value / period, slack))
    write(os.path.join(HERE, "budgets_final", "budgets.tsv"), lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
