#!/usr/bin/env python3
# Counter preset of a netlist

import re
import sys

COUNTERS = ("frames_done", "frames_dropped", "crc_failures")
BITS = 16

# A cell instance whose name is a counter register bit, and the start of its pin list
INSTANCE = re.compile(r"^\s*(\w+)\s+\\(u_control\.u_event_counters\.(\w+)\[(\d+)\]\S*)\s+\(")

HEADER = """// Counter preset of the netlist {netlist}
// Written by tests/bench/netlist_preset.py; edit the script, not this file

module counter_preset (
    input logic clk,
    input logic valid,
    input logic ready,
    input logic last
);

    timeunit 1ns;
    timeprecision 1ps;

    initial begin
        nav_decoder_tb.preset_available = 1;
    end

    // Force the data inputs of the counter flip-flops across the edge that takes the armed frame's count
    // A frame is counted one clk edge after its status word moves, through the output unit's registered event flags.
    always @(negedge clk) begin
        if (nav_decoder_tb.preset_armed && valid && ready && last) begin
            @(negedge clk);
"""

FOOTER = """            nav_decoder_tb.preset_armed = 0;
        end
    end

endmodule

bind nav_decoder_tb counter_preset u_counter_preset (
    .clk   (clk),
    .valid (m_axis_tvalid),
    .ready (m_axis_tready),
    .last  (m_axis_tlast)
);
"""


def find_flops(path):
    """Return {(counter, bit): instance name} of the counter flip-flops, and their cell types."""
    flops = {}
    cells = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(3) not in COUNTERS:
                continue
            cell, name, counter, bit = match.group(1), match.group(2), match.group(3), int(match.group(4))
            if (counter, bit) in flops:
                raise RuntimeError(f"{path}: {counter}[{bit}] is held by {flops[(counter, bit)]} and by {name}")
            flops[(counter, bit)] = name
            cells.add(cell)
    missing = [f"{counter}[{bit}]" for counter in COUNTERS for bit in range(BITS) if (counter, bit) not in flops]
    if missing:
        raise RuntimeError(f"{path}: no flip-flop for {', '.join(missing)}")
    return flops, cells


def main():
    if len(sys.argv) != 3:
        print("usage: netlist_preset.py NETLIST OUTPUT")
        return 2
    netlist, output = sys.argv[1:]
    try:
        flops, cells = find_flops(netlist)
    except (OSError, RuntimeError) as error:
        print(f"netlist_preset: {error}")
        return 1
    print(f"netlist_preset: {len(flops)} counter flip-flops of cell types {', '.join(sorted(cells))}")

    # Force across one edge of the gated clock, then release
    forces = []
    releases = []
    for index, counter in enumerate(COUNTERS):
        for bit in range(BITS):
            pin = f"dut.\\{flops[(counter, bit)]} .D"
            forces.append(f"            force {pin} = nav_decoder_tb.preset_values[{index}][{bit}];\n")
            releases.append(f"            release {pin};\n")
    with open(output, "w") as handle:
        handle.write(HEADER.format(netlist=netlist))
        handle.writelines(forces)
        handle.write("            @(negedge clk);\n")
        handle.writelines(releases)
        handle.write(FOOTER)
    print(f"netlist_preset: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
