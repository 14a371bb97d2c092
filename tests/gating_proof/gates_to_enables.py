#!/usr/bin/env python3
"""Gated clocks as enables"""
import json
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
FLOP_TYPES = {"$dff", "$adff", "$aldff"}
CLOCKS = ["clk", "hclk"]
HELD_LOW = ["scan_en", "scan_mode"]


def fail(message):
    print(f"gates_to_enables: ERROR: {message}")
    sys.exit(1)


def binary(value, width=32):
    return format(value, f"0{width}b")


def release_bit(register, index):
    """Name a register bit as release 1.0 names it: the queue words and bank buffers moved into generate blocks."""
    match = re.fullmatch(r"(.*)g_queue\[(\d)\]\.word", register)
    if match:
        return f"{match[1]}queue_word[{match[2]}]", index
    match = re.fullmatch(r"(.*)g_buffer\[(\d)\]\.(head|tail)_(entry|held)", register)
    if match:
        prefix, bank, end, part = match[1], match[2], match[3], match[4]
        if part == "held":
            return f"{prefix}{end}_valid", int(bank)
        if index >= 9:
            return f"{prefix}{end}_word[{bank}]", index - 9
        if index >= 1:
            return f"{prefix}{end}_value[{bank}]", index - 1
        return f"{prefix}{end}_select", int(bank)
    return register, index


if len(sys.argv) != 3:
    print("usage: gates_to_enables.py FLAT.json OUT.json")
    sys.exit(2)
design = json.load(open(sys.argv[1]))
tops = [name for name, module in design["modules"].items()
        if str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1"]
if len(tops) != 1:
    fail(f"expected one top module, found {tops}")
top = tops[0]
module = design["modules"][top]
cells = module["cells"]
ports = module["ports"]
next_bit = 2 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


def add_cell(name, kind, parameters, connections):
    directions = {pin: ("output" if pin == "Y" else "input") for pin in connections}
    cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                   "port_directions": directions, "connections": connections}


# Hold the scan controls low
held = {}
for name in [name for name in HELD_LOW if name in ports]:
    for bit in ports.pop(name)["bits"]:
        held[bit] = "0"
for cell in cells.values():
    for pin, bits in cell["connections"].items():
        cell["connections"][pin] = [held.get(bit, bit) for bit in bits]

# Collect the gates
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] == GATE_CELL:
        pins = cell["connections"]
        if pins["SCE"] != ["0"]:
            fail(f"test enable of {name} is not held low")
        gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["GATE"][0])
        del cells[name]

# Refuse a gated clock anywhere but on a flop clock pin
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if any(bit in gates for bit in bits) and not (cell["type"] in FLOP_TYPES and pin == "CLK"):
            fail(f"gated clock reaches {cell['type']} {name} pin {pin}")

clock_bits = {ports[name]["bits"][0]: name for name in CLOCKS if name in ports}
step = new_bit()
ports["proof_clock"] = {"direction": "input", "bits": [step]}

# Clock every flop on each step, and load it only on a tick of its clock with every gate on the way open
# A clock port is read as "this clock has an edge in this step", so the two clocks tick in any order.
counts = {"flops": 0, "bits": 0, "gated_bits": 0}
for name, cell in list(cells.items()):
    kind = cell["type"]
    if kind.startswith("$") and ("ff" in kind or "latch" in kind or kind.startswith("$mem") or kind == "$sr") \
            and kind not in FLOP_TYPES:
        fail(f"{kind} {name} is not handled")
    if kind not in FLOP_TYPES:
        continue
    parameters = cell["parameters"]
    pins = cell["connections"]
    if kind == "$aldff":
        if any(bit not in ("0", "1") for bit in pins["AD"]):
            fail(f"{name} loads a value that is not constant")
        cell["type"] = "$adff"
        parameters["ARST_POLARITY"] = parameters.pop("ALOAD_POLARITY")
        parameters["ARST_VALUE"] = "".join(reversed(pins.pop("AD")))
        pins["ARST"] = pins.pop("ALOAD")
        cell["port_directions"] = {pin: ("output" if pin == "Q" else "input") for pin in pins}
    if int(str(parameters["CLK_POLARITY"]), 2) != 1:
        fail(f"{name} takes the falling edge")
    width = int(str(parameters["WIDTH"]), 2)

    clock = pins["CLK"][0]
    enables = []
    while clock in gates:
        _, clock, gate = gates[clock]
        enables.append(gate)
    if clock not in clock_bits:
        fail(f"{name} is clocked by a net that is neither a clock port nor a gate output")
    counts["flops"] += 1
    counts["bits"] += width
    if enables:
        counts["gated_bits"] += width

    load = clock
    for index, gate in enumerate(enables):
        both = new_bit()
        add_cell(f"$proof_load${name}${index}", "$and",
                 {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1), "B_WIDTH": binary(1),
                  "Y_WIDTH": binary(1)},
                 {"A": [load], "B": [gate], "Y": [both]})
        load = both
    held_data = [new_bit() for _ in range(width)]
    add_cell(f"$proof_hold${name}", "$mux", {"WIDTH": binary(width)},
             {"A": pins["Q"], "B": pins["D"], "S": [load], "Y": held_data})
    pins["D"] = held_data
    pins["CLK"] = [step]

# Split the flops into bits named as release 1.0 names them, and show each at a port of its own
bit_names = {}
for net_name, net in module["netnames"].items():
    if not net.get("hide_name"):
        for index, bit in enumerate(net["bits"]):
            bit_names.setdefault(bit, net_name)
split = {}
for name, cell in cells.items():
    if cell["type"] not in FLOP_TYPES:
        split[name] = cell
        continue
    if "$driver$" in name:
        register = name.replace("$flatten", "").replace("\\", "").replace("$driver$", "")
    else:
        register = bit_names.get(cell["connections"]["Q"][0])
        if register is None:
            fail(f"flop {name} drives no named net")
    for index in range(int(str(cell["parameters"]["WIDTH"]), 2)):
        bit_register, bit_index = release_bit(register, index)
        bit_name = f"{bit_register}_reg[{bit_index}]"
        if bit_name in split:
            fail(f"two flops are named {bit_name}")
        bit_cell = json.loads(json.dumps(cell))
        bit_cell["hide_name"] = 0
        bit_cell["parameters"]["WIDTH"] = binary(1)
        if "ARST_VALUE" in bit_cell["parameters"]:
            value = str(bit_cell["parameters"]["ARST_VALUE"])
            bit_cell["parameters"]["ARST_VALUE"] = value[len(value) - 1 - index]
        for pin in ("D", "Q"):
            bit_cell["connections"][pin] = [cell["connections"][pin][index]]
        split[bit_name] = bit_cell
        port = "register_" + re.sub(r"[^A-Za-z0-9_]", "_", bit_name)
        if port in ports:
            fail(f"two register bits map to port {port}")
        ports[port] = {"direction": "output", "bits": bit_cell["connections"]["Q"]}
cells = module["cells"] = split

# Cut out every cell that is no word-level cell: the macros and the units proved on their own
boxes = 0
for name, cell in list(cells.items()):
    if cell["type"].startswith("$"):
        continue
    boxes += 1
    label = re.sub(r"[^A-Za-z0-9_]", "_", name.replace("$flatten", "").replace("\\", ""))
    for pin, bits in cell["connections"].items():
        if pin == "scan_en":
            if bits != ["0"]:
                fail(f"scan_en of {name} is not held low")
            continue
        direction = "input" if cell["port_directions"][pin] == "output" else "output"
        ports[f"box_{label}_{pin}"] = {"direction": direction, "bits": bits}
    del cells[name]

print(f"gates_to_enables: {top}: {len(gates)} gates, {counts['flops']} flops ({counts['bits']} bits), "
      f"{counts['gated_bits']} bits behind gates, {boxes} boxes cut")
design["modules"] = {top: module}
json.dump(design, open(sys.argv[2], "w"))
