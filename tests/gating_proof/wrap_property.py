#!/usr/bin/env python3
"""Property wrapper for the gating proof"""
import json
import sys


def fail(message):
    print(f"wrap_property: ERROR: {message}")
    sys.exit(1)


def top_module(file_name):
    modules = json.load(open(file_name))["modules"]
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1"]
    if len(tops) != 1:
        fail(f"expected one top module in {file_name}, found {tops}")
    return tops[0], modules[tops[0]]["ports"]


if len(sys.argv) < 5 or sys.argv[1] not in ("miter", "unit"):
    print("usage: wrap_property.py miter|unit UNIT.json OUT.v assume|assert:PROPERTY.json:PREFIX...")
    sys.exit(2)
kind, unit_file, out_file = sys.argv[1:4]
unit, unit_ports = top_module(unit_file)

# Give a miter the ports that Yosys gives it: the inputs with "in_" in front, every output of the
# release as gold_ and of the current design as gate_, and trigger
if kind == "miter":
    unit = "miter"
    miter_ports = {}
    for name, port in unit_ports.items():
        if port["direction"] == "input":
            miter_ports[f"in_{name}"] = port
    for side in ("gold", "gate"):
        for name, port in unit_ports.items():
            if port["direction"] == "output":
                miter_ports[f"{side}_{name}"] = port
    miter_ports["trigger"] = {"direction": "output", "bits": [0]}
    unit_ports = miter_ports


def signal(prefix, name, width):
    """Find a property input among the unit's ports, whole or as register bits named NAME_reg_N_."""
    whole = prefix + name
    if whole in unit_ports:
        if len(unit_ports[whole]["bits"]) != width:
            fail(f"{unit}.{whole} is not {width} bits wide")
        return whole
    bits = [f"{prefix}{name}_reg_{index}_" for index in reversed(range(width))]
    missing = [bit for bit in bits if bit not in unit_ports]
    if missing:
        fail(f"{unit} has no port {whole}, nor {missing[0]}")
    return "{" + ", ".join(bits) + "}"


# Connect each property's inputs to the unit
instances = []
for index, item in enumerate(sys.argv[4:]):
    try:
        mode, property_file, prefix = item.split(":")
    except ValueError:
        fail(f"cannot read {item}")
    if mode not in ("assume", "assert"):
        fail(f"{mode} is neither assume nor assert")
    prop, prop_ports = top_module(property_file)
    if prop_ports.get("holds", {}).get("direction") != "output":
        fail(f"{prop} has no output holds")
    connections = []
    for name, port in prop_ports.items():
        if name == "holds":
            continue
        if port["direction"] != "input":
            fail(f"{prop} port {name} is not an input")
        connections.append(f".{name}({signal(prefix, name, len(port['bits']))})")
    instances.append((mode, prop, f"holds_{index}", connections))

# Write the wrapper
inner = {name: ("unit_trigger" if name == "trigger" else name) for name in unit_ports}
inputs = [name for name, port in unit_ports.items() if port["direction"] == "input"]
lines = [f"module proof_top ({', '.join(inputs + ['trigger'])});"]
for name, port in unit_ports.items():
    width = len(port["bits"])
    range_text = f"[{width - 1}:0] " if width > 1 else ""
    direction = "input" if port["direction"] == "input" else "wire"
    lines.append(f"    {direction} {range_text}{inner[name]};")
lines.append("    output trigger;")
for _, _, holds, _ in instances:
    lines.append(f"    wire {holds};")
lines.append("")
connections = ", ".join(f".{name}({inner[name]})" for name in unit_ports)
lines.append(f"    {unit} proof_unit ({connections});")
for mode, prop, holds, connections in instances:
    lines.append(f"    {prop} proof_{holds} ({', '.join(connections + [f'.holds({holds})'])});")
lines.append("")

# Count a failure only while every assumption has held in every step so far
assumed = " & ".join(["1'b1"] + [holds for mode, _, holds, _ in instances if mode == "assume"])
failures = " | ".join((["unit_trigger"] if kind == "miter" else ["1'b0"])
                      + [f"~{holds}" for mode, _, holds, _ in instances if mode == "assert"])
lines.append("    wire assumed = " + assumed + ";")
lines.append("    reg violated;")
lines.append("    always @(posedge in_proof_clock) violated <= violated | ~assumed;"
             if kind == "miter" else "    always @(posedge proof_clock) violated <= violated | ~assumed;")
lines.append(f"    assign trigger = ({failures}) & assumed & ~violated;")
lines.append("endmodule")
open(out_file, "w").write("\n".join(lines) + "\n")
for mode, prop, _, connections in instances:
    print(f"wrap_property: {mode} {prop} on {unit} through {len(connections)} signals")
