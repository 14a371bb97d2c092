#!/usr/bin/env python3
# Power by unit and kind

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict


INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ACTIVITY_COLUMNS = ("unit", "instance", "module", "block", "clock", "gated", "flops", "words", "change_share",
                    "signal_change_share", "enable_share", "condition", "signals")
CELLS_COLUMNS = ("clock", "instance", "master", "level", "gate", "registers", "sram_pins", "latches", "gates",
                 "buffers", "pin_cap_pf", "wire_cap_pf")
SINKS_COLUMNS = ("clock", "pin", "kind", "level", "driver", "gate", "arrival_ns")
REGISTER = re.compile(r"^sg13g2_s?df\w+$")
LATCH = re.compile(r"^sg13g2_dl[hl]\w*_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w+)_\d+$")
HOLD = re.compile(r"^(hold|launch_delay)\d+$")
KINDS = ("register", "latch", "clock tree", "clock gate", "SRAM", "hold padding", "logic")
SIGNOFF_KIND = {"register": "sequential", "latch": "sequential", "clock tree": "clock", "clock gate": "clock",
                "SRAM": "macro", "hold padding": "combinational", "logic": "combinational"}
LEAF_FANOUT = 8


class InputError(Exception):
    pass


def milliwatts(watts):
    return watts * 1e3


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise InputError(f"{path}: missing columns {', '.join(missing)}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            rows.append(dict(zip(header, (field.replace("\\", "") for field in fields))))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def number(row, column, path):
    try:
        value = float(row[column])
    except ValueError:
        raise InputError(f"{path}: {column} of {row.get('instance', row)} is not a number: {row[column]!r}")
    if math.isnan(value):
        raise InputError(f"{path}: {column} of {row.get('instance', row)} is not a number")
    return value


def read_instances(path):
    instances = {}
    for row in read_table(path, INSTANCE_COLUMNS):
        name = row["instance"]
        if name in instances:
            raise InputError(f"{path}: instance {name} listed twice")
        values = [number(row, column, path) for column in INSTANCE_COLUMNS[2:]]
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise InputError(f"{path}: {name}: internal, switching and leakage do not add up to the total")
        instances[name] = {"cell": row["cell"], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    return instances


def read_pin_directions(path):
    directions = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if not directions:
        raise InputError(f"{path}: no cell in the LEF")
    return directions


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE = re.compile(r"\+\s*USE\s+(\w+)")


def read_def(path):
    components = {}
    nets = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                if len(fields) < 3:
                    raise InputError(f"{path}: component line not understood: {stripped}")
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    current = {"name": name, "use": "SIGNAL", "pins": [], "header": True}
                    nets.append(current)
                if current is None:
                    continue
                use = USE.search(stripped)
                if use:
                    current["use"] = use.group(1)
                if current["header"]:
                    head = stripped.split("+")[0]
                    for component, pin in CONNECTION.findall(head):
                        current["pins"].append((component.replace("\\", ""), pin))
                    if "+" in stripped or stripped.endswith(";"):
                        current["header"] = False
    if not components or not nets:
        raise InputError(f"{path}: no components or no nets read")
    return components, nets


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name.split("$")[0])
    instances = [part for part in parts[:-1] if part.startswith("u_")]
    return ".".join(instances[:2]) if instances else None


def kind_of(name, master, clock_cells):
    if master.startswith("RM_"):
        return "SRAM"
    if REGISTER.match(master):
        return "register"
    if LATCH.match(master):
        return "latch"
    if GATE.match(master):
        return "clock gate"
    if name in clock_cells:
        return "clock tree"
    if HOLD.match(name):
        return "hold padding"
    return "logic"


# Give each cell without a hierarchical name the unit that most of its neighbours have
def spread_units(units, components, nets, clock_nets):
    neighbours = defaultdict(list)
    for net in nets:
        if net["name"] in clock_nets or net["use"] in ("POWER", "GROUND"):
            continue
        members = [component for component, _ in net["pins"] if component != "PIN"]
        if len(members) > 64:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    for _ in range(50):
        found = {}
        for name in sorted(components):
            if name in units:
                continue
            votes = Counter(units[other] for other in neighbours.get(name, ()) if other in units)
            if votes:
                found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not found:
            break
        units.update(found)
    return units


def main():
    parser = argparse.ArgumentParser(description="Power by unit and kind from the sign-off's instance power")
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the sign-off read")
    parser.add_argument("--lef", required=True, help="the standard cell LEF, for pin directions")
    parser.add_argument("--clock-cells", required=True, help="cells table of the clock tree report")
    parser.add_argument("--clock-sinks", required=True, help="sinks table of the clock tree report")
    parser.add_argument("--activity", required=True, help="register blocks table of the activity measure")
    parser.add_argument("--gates", required=True, help="clock gates table of the activity measure")
    parser.add_argument("--units", required=True, help="units table of the activity measure")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except (InputError, OSError, KeyError) as error:
        print(f"FAIL: {error}")
        print("Power breakdown: FAIL")
        return 1
    return 0


def report(arguments):
    instances = read_instances(arguments.instances)
    print(f"Power breakdown: {len(instances)} instances, {milliwatts(sum(i['total'] for i in instances.values())):.3f} mW")
    components, nets = read_def(arguments.def_file)
    directions = read_pin_directions(arguments.lef)
    missing = sorted(set(instances) - set(components))
    if missing:
        raise InputError(f"{len(missing)} instances of the power file are not in the DEF, first {missing[0]}")
    missing = sorted(set(components) - set(instances))
    if missing:
        raise InputError(f"{len(missing)} components of the DEF have no power, first {missing[0]}")
    with open(arguments.design) as handle:
        clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}

    # Clock nets and the cells that drive them
    clock_nets = set()
    clock_drivers = set()
    for net in nets:
        if net["use"] != "CLOCK":
            continue
        clock_nets.add(net["name"])
        for component, pin in net["pins"]:
            if component == "PIN":
                continue
            master = components[component]
            if directions.get(master, {}).get(pin) == "OUTPUT" and BUFFER.match(master):
                clock_drivers.add(component)

    # The clock tree report walks the same trees, and also finds buffers on nets that the DEF does not mark as clock
    cells = read_table(arguments.clock_cells, CELLS_COLUMNS)
    walked = {row["instance"] for row in cells if BUFFER.match(components.get(row["instance"], ""))}
    if not clock_drivers <= walked:
        only_def = sorted(clock_drivers - walked)[:3]
        raise InputError(f"{len(clock_drivers - walked)} cells drive clock nets in the DEF but are not on the walked "
                         f"trees, first {only_def}")
    print(f"Clock trees: {len(walked)} buffers and inverters, {len(walked - clock_drivers)} of them on nets that the "
          "DEF does not mark as clock")
    clock_drivers = walked
    clock_nets |= {net["name"] for net in nets
                   if any(component in walked and directions.get(components[component], {}).get(pin) == "OUTPUT"
                          for component, pin in net["pins"] if component != "PIN")}
    sinks = read_table(arguments.clock_sinks, SINKS_COLUMNS)

    # Units and kinds
    units = {}
    for name in components:
        unit = unit_of(name)
        if unit:
            units[name] = unit
        elif name.startswith("scan_lockup_"):
            units[name] = "(scan)"
    named = len(units)
    spread_units(units, components, nets, clock_nets)
    by_neighbours = len(units) - named
    kinds = {name: kind_of(name, components[name], clock_drivers) for name in components}

    # Clock cells belong to a unit when every sink below them does
    loads = defaultdict(set)
    for row in sinks:
        pin_instance = row["pin"].rsplit("/", 1)[0]
        loads[row["driver"]].add(units.get(pin_instance, "(none)"))
    children = defaultdict(list)
    for net in nets:
        if net["name"] not in clock_nets:
            continue
        driver = [c for c, p in net["pins"] if c != "PIN" and directions.get(components[c], {}).get(p) == "OUTPUT"]
        if not driver:
            continue
        for component, pin in net["pins"]:
            if component in ("PIN", driver[0]):
                continue
            if component in clock_drivers or GATE.match(components[component]):
                children[driver[0]].append(component)

    def below(name):
        found = set(loads.get(name, set()))
        for child in children.get(name, ()):
            if GATE.match(components[child]):
                found.add(units.get(child, "(none)"))
            found |= below(child)
        return found

    for name in clock_drivers:
        under = below(name)
        units[name] = under.pop() if len(under) == 1 else "(shared clock tree)"
    units = {name: units.get(name, "(unassigned)") for name in components}

    def total(names, field="total"):
        return sum(instances[name][field] for name in names)

    # Power by kind
    by_kind = defaultdict(list)
    for name, kind in kinds.items():
        by_kind[kind].append(name)
    grand = total(instances)
    print()
    print("Power by kind (typical corner, workload run)")
    print(f"{'kind':16s} {'cells':>7s} {'internal mW':>12s} {'switching mW':>13s} {'leakage mW':>11s} {'total mW':>9s} {'share':>6s}")
    for kind in KINDS:
        names = by_kind.get(kind, [])
        print(f"{kind:16s} {len(names):7d} {milliwatts(total(names, 'internal')):12.3f} "
              f"{milliwatts(total(names, 'switching')):13.3f} {milliwatts(total(names, 'leakage')):11.4f} "
              f"{milliwatts(total(names)):9.3f} {100 * total(names) / grand:5.1f}%")
    print(f"{'all':16s} {len(instances):7d} {milliwatts(total(instances, 'internal')):12.3f} "
          f"{milliwatts(total(instances, 'switching')):13.3f} {milliwatts(total(instances, 'leakage')):11.4f} "
          f"{milliwatts(grand):9.3f}")
    signoff = defaultdict(float)
    for name, kind in kinds.items():
        signoff[SIGNOFF_KIND[kind]] += instances[name]["total"]
    print("As the sign-off groups them: " + ", ".join(f"{group} {milliwatts(value):.3f} mW"
                                                    for group, value in sorted(signoff.items())))

    # Register clock pins against register data
    activity = read_table(arguments.activity, ACTIVITY_COLUMNS)
    gate_rows = read_table(arguments.gates, ("gate", "enabled_share"))
    gate_share = {row["gate"]: number(row, "enabled_share", arguments.gates) for row in gate_rows}
    blocks = {}
    for row in activity:
        for signal in row["signals"].split():
            blocks[(row["instance"], signal)] = row
    register_block = {}
    for name in by_kind["register"]:
        parts = re.split(r"\.(?![^\[]*\])", name.split("$")[0])
        row = blocks.get((".".join(parts[:-1]), parts[-1].split("[")[0]))
        if row is None:
            raise InputError(f"register {name} is in no block of the activity table")
        register_block[name] = row
    register_gate = {}
    for row in sinks:
        if row["kind"] == "register" and row["gate"] != "-":
            gate = re.sub(r"\.u_cell$", "", row["gate"])
            if gate not in gate_share:
                raise InputError(f"clock gate {gate} has no enabled share in {arguments.gates}")
            register_gate[row["pin"].rsplit("/", 1)[0]] = gate
    hclk_ratio = clocks["clk"] / clocks["hclk"]

    def clock_duty(name):
        row = register_block[name]
        if name in register_gate:
            return gate_share[register_gate[name]]
        return hclk_ratio if row["clock"] == "hclk" else 1.0

    # Calibrate a register's clock-pin power on free clk registers whose data never moves
    quiet = [name for name, row in register_block.items()
             if row["gated"] == "no" and row["clock"] == "clk" and float(row["change_share"]) < 0.001
             and name not in register_gate]
    if len(quiet) < 20:
        raise InputError(f"only {len(quiet)} quiet free registers to calibrate the clock-pin power on")
    clock_pin = sum(instances[name]["internal"] for name in quiet) / len(quiet)
    pin_power = {name: min(clock_pin * clock_duty(name), instances[name]["internal"]) for name in by_kind["register"]}
    register_total = total(by_kind["register"])
    pins_total = sum(pin_power.values())
    print()
    print(f"Register clock pins: {milliwatts(clock_pin) * 1e3:.2f} uW each at every clk edge, the mean internal power "
          f"of {len(quiet)} free clk registers whose data never changes in the workload")
    print(f"Registers {milliwatts(register_total):.3f} mW = clock pins {milliwatts(pins_total):.3f} mW "
          f"+ data {milliwatts(register_total - pins_total):.3f} mW")

    # Power by unit
    print()
    print("Power by unit (mW)")
    header = (f"{'unit':38s} {'flops':>5s} {'gated':>5s} {'clk pins':>8s} {'reg data':>8s} {'clk tree':>8s} "
              f"{'gates':>6s} {'logic':>7s} {'hold':>6s} {'SRAM':>6s} {'total':>7s}")
    print(header)
    table = defaultdict(lambda: defaultdict(float))
    flop_count = Counter()
    gated_count = Counter()
    for name in components:
        unit = units[name]
        kind = kinds[name]
        power = instances[name]["total"]
        if kind == "register":
            table[unit]["clk pins"] += pin_power[name]
            table[unit]["reg data"] += power - pin_power[name]
            flop_count[unit] += 1
            if name in register_gate:
                gated_count[unit] += 1
        else:
            column = {"clock tree": "clk tree", "clock gate": "gates", "logic": "logic", "latch": "logic",
                      "hold padding": "hold", "SRAM": "SRAM"}[kind]
            table[unit][column] += power
    columns = ("clk pins", "reg data", "clk tree", "gates", "logic", "hold", "SRAM")
    for unit in sorted(table, key=lambda item: -sum(table[item].values())):
        values = table[unit]
        print(f"{unit:38s} {flop_count[unit]:5d} {gated_count[unit]:5d} "
              + " ".join(f"{milliwatts(values[column]):{width}.3f}"
                         for column, width in zip(columns, (8, 8, 8, 6, 7, 6, 6)))
              + f" {milliwatts(sum(values.values())):7.3f}")
    print(f"Units: {named} cells by their names, {by_neighbours} by their neighbours, {len(clock_drivers)} clock cells "
          f"by their sinks, {len(components) - named - by_neighbours - len(clock_drivers)} without nets (fill cells)")

    # Clock power by level
    print()
    print("Clock tree power by level (levels count buffers, inverters and gates from the clock pin)")
    print(f"{'clock':5s} {'level':>5s} {'cells':>5s} {'gates':>5s} {'mW':>7s}")
    level_power = defaultdict(float)
    level_cells = Counter()
    level_gates = Counter()
    for row in cells:
        key = (row["clock"], int(row["level"]))
        level_power[key] += instances[row["instance"]]["total"]
        level_cells[key] += 1
        if GATE.match(row["master"]):
            level_gates[key] += 1
    for key in sorted(level_power):
        print(f"{key[0]:5s} {key[1]:5d} {level_cells[key]:5d} {level_gates[key]:5d} {milliwatts(level_power[key]):7.3f}")

    unit_rows = read_table(arguments.units, ("unit", "flops", "gated", "any_change_share"))
    estimates(instances, components, cells, sinks, activity, unit_rows, register_block, register_gate, gate_share,
              clock_pin, hclk_ratio, by_kind)
    print()
    print("Power breakdown: PASS")


# Estimated savings of the planned measures
def estimates(instances, components, cells, sinks, activity, unit_rows, register_block, register_gate, gate_share,
              clock_pin, hclk_ratio, by_kind):
    leaf_cells = [row for row in cells if int(row["registers"]) + int(row["sram_pins"]) + int(row["latches"]) > 0]
    free_leaves = [row for row in leaf_cells if row["gate"] == "-" and row["clock"] == "clk"
                   and int(row["sram_pins"]) == 0 and int(row["gates"]) == 0 and int(row["buffers"]) == 0]
    leaf_sink_power = (sum(instances[row["instance"]]["total"] for row in free_leaves)
                       / sum(int(row["registers"]) for row in free_leaves))
    gate_cell = sum(instances[name]["total"] for name in by_kind["clock gate"]) / max(len(by_kind["clock gate"]), 1)
    print()
    print(f"Estimate inputs: a register clock pin {clock_pin * 1e6:.2f} uW at every clk edge; the leaf clock cell "
          f"{leaf_sink_power * 1e6:.2f} uW for each free register it drives; a clock gate cell {gate_cell * 1e6:.2f} uW")

    # Measure (a): a clock gate on each free register block
    print()
    print("Measure (a): a clock gate on each free register block, at its update condition's share where the RTL")
    print("has one, else at its change share (a lower bound); rows with a saving above 20 uW")
    print(f"{'instance':36s} {'block':26s} {'flops':>5s} {'duty':>6s} {'from':>9s} {'saving mW':>9s}")
    rows = []
    for row in activity:
        if row["gated"] == "yes" or row["module"] in UNGATEABLE:
            continue
        flops = int(row["flops"])
        change = float(row["change_share"])
        enable = float(row["enable_share"]) if row["enable_share"] else None
        if enable is not None and enable < 0.9:
            duty, source = max(enable, change), "condition"
        else:
            duty, source = change, "change"
        rate = hclk_ratio if row["clock"] == "hclk" else 1.0
        saving = flops * (1.0 - duty) * rate * (clock_pin + leaf_sink_power) - gate_cell
        rows.append((row, flops, duty, source, saving))
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for row, flops, duty, source, saving in sorted(rows, key=lambda item: -item[4]):
        if saving > 20e-6:
            print(f"{row['instance']:36s} {row['block']:26s} {flops:5d} {duty:6.3f} {source:>9s} "
                  f"{milliwatts(saving):9.3f}")
        if saving > 0:
            group = planned_group(row)
            groups[group][0] += flops
            groups[group][1] += saving
            groups[group][2] += duty * flops
    # The same by planned group, and with one gate for each unit at the unit's change share instead
    unit_share = {row["unit"]: number(row, "any_change_share", "units table") for row in unit_rows}
    unit_flops = defaultdict(lambda: defaultdict(int))
    for row in activity:
        if row["gated"] == "no" and row["module"] not in UNGATEABLE:
            unit_flops[planned_group(row)][row["unit"]] += int(row["flops"])
    print()
    print("Measure (a) by planned group: a gate for each block with a positive saving, or one for each unit")
    print(f"{'group':22s} {'flops':>5s} {'block duty':>10s} {'saving mW':>9s} {'unit duty':>9s} {'saving mW':>9s}")
    gating_total = 0.0
    unit_total = 0.0
    for group, (flops, saving, weighted) in sorted(groups.items(), key=lambda item: -item[1][1]):
        coarse = 0.0
        coarse_flops = 0
        coarse_weighted = 0.0
        for unit, count in unit_flops[group].items():
            if unit not in unit_share:
                raise InputError(f"unit {unit} has no change share in the units table")
            rate = hclk_ratio if unit.endswith("(hclk)") else 1.0
            coarse += count * (1.0 - unit_share[unit]) * rate * (clock_pin + leaf_sink_power) - gate_cell
            coarse_flops += count
            coarse_weighted += count * unit_share[unit]
        gating_total += saving
        unit_total += coarse
        print(f"{group:22s} {flops:5d} {weighted / flops:10.3f} {milliwatts(saving):9.3f} "
              f"{coarse_weighted / coarse_flops:9.3f} {milliwatts(coarse):9.3f}")
    print(f"{'all':22s} {sum(v[0] for v in groups.values()):5d} {'':10s} {milliwatts(gating_total):9.3f} "
          f"{'':9s} {milliwatts(unit_total):9.3f}")

    # Gated blocks whose words are written one at a time
    print()
    print("Inside gated blocks: a gate for each register word, at the word's own change share")
    print(f"{'instance':40s} {'block':18s} {'flops':>5s} {'words':>5s} {'gate duty':>9s} {'word duty':>9s} {'saving mW':>9s}")
    for row in activity:
        if row["gated"] != "yes":
            continue
        names = [name for name, block in register_block.items() if block is row]
        duties = [gate_share[register_gate[name]] for name in names if name in register_gate]
        if not duties:
            continue
        gate_duty = sum(duties) / len(duties)
        word = float(row["signal_change_share"])
        saving = len(names) * (gate_duty - word) * (clock_pin + leaf_sink_power) - gate_cell * int(row["words"])
        if saving > 0.1e-3:
            print(f"{row['instance']:40s} {row['block']:18s} {len(names):5d} {row['words']:>5s} {gate_duty:9.3f} "
                  f"{word:9.3f} {milliwatts(saving):9.3f}")

    # Measure (b): the tree rebuilt with full leaves and a trunk of fan-out 8
    # A removed cell saves its internal power and the switching of its input pin. Wire switching stays, since the
    # wires still have to reach every leaf. Repeaters are the inner cells that drive a single clock cell; the
    # estimate keeps half of them, for a repeater distance twice the present one, or all of them.
    print()
    print("Measure (b): the clock tree rebuilt with full leaves and branches of fan-out 8")
    print(f"{'clock':5s} {'cells':>5s} {'inner':>5s} {'repeaters':>9s} {'leaves':>6s} {'inner mW':>8s} "
          f"{'leaf mW':>7s} {'needed':>6s} {'leaves':>6s} {'saving mW':>9s} {'all kept':>8s}")
    for clock in ("clk", "hclk"):
        tree = [row for row in cells if row["clock"] == clock and not GATE.match(row["master"])]
        leaves = [row for row in tree if int(row["registers"]) + int(row["sram_pins"]) + int(row["latches"]) > 0]
        inner = [row for row in tree if row not in leaves]
        repeaters = [row for row in inner if int(row["buffers"]) + int(row["gates"]) == 1]
        per_domain = Counter()
        for row in leaves:
            per_domain[row["gate"]] += int(row["registers"]) + int(row["latches"]) + int(row["sram_pins"])
        needed_leaves = sum(math.ceil(count / LEAF_FANOUT) for count in per_domain.values())
        branches = 0
        for count in per_domain.values():
            level = math.ceil(count / LEAF_FANOUT)
            while level > 1:
                level = math.ceil(level / LEAF_FANOUT)
                branches += level

        # Power of a cell without its output wire's share of the switching
        def cell_power(row):
            power = instances[row["instance"]]
            pin = float(row["pin_cap_pf"])
            wire = float(row["wire_cap_pf"])
            return power["internal"] + power["switching"] * pin / (pin + wire)

        inner_each = sum(cell_power(row) for row in inner) / max(len(inner), 1)
        leaf_each = sum(instances[row["instance"]]["internal"] for row in leaves) / max(len(leaves), 1)
        removed_leaves = max(len(leaves) - needed_leaves, 0)
        saving = (max(len(inner) - branches - len(repeaters) / 2, 0) * inner_each + removed_leaves * leaf_each)
        kept = (max(len(inner) - branches - len(repeaters), 0) * inner_each + removed_leaves * leaf_each)
        inner_power = sum(instances[row["instance"]]["total"] for row in inner)
        leaf_power = sum(instances[row["instance"]]["total"] for row in leaves)
        print(f"{clock:5s} {len(tree):5d} {len(inner):5d} {len(repeaters):9d} {len(leaves):6d} "
              f"{milliwatts(inner_power):8.3f} {milliwatts(leaf_power):7.3f} {branches:6d} {needed_leaves:6d} "
              f"{milliwatts(saving):9.3f} {milliwatts(kept):8.3f}")
        inner_pin = sum(float(row["pin_cap_pf"]) for row in inner)
        inner_wire = sum(float(row["wire_cap_pf"]) for row in inner)
        print(f"{clock}: inner nets {inner_pin:.2f} pF of pins and {inner_wire:.2f} pF of wire; a removed inner cell "
              f"saves {inner_each * 1e6:.2f} uW, a removed leaf cell {leaf_each * 1e6:.2f} uW")

    # Measure (c): hold padding
    hold = by_kind["hold padding"]
    print()
    print(f"Measure (c): hold padding, {len(hold)} cells, {milliwatts(sum(instances[n]['total'] for n in hold)):.3f} mW "
          "in all (the upper bound of its saving)")
    by_prefix = defaultdict(list)
    for name in hold:
        by_prefix[re.sub(r"\d+$", "", name) + " " + components[name]].append(name)
    for key, names in sorted(by_prefix.items()):
        print(f"  {key:40s} {len(names):5d} {milliwatts(sum(instances[n]['total'] for n in names)):7.3f} mW")


# Group of the planned measure list that a register block belongs to
PLANNED = (
    (r"^u_ldpc_core\.u_fetch$", "edge fetch"),
    (r"^u_intake$", "intake"),
    (r"^u_output_stream", "output stream"),
    (r"^u_control\.u_clk_access", "clk-side access"),
    (r"^u_control\.u_settings_crossing", "settings crossing"),
    (r"^u_frame_control$", "frame control"),
    (r"^u_ldpc_core\.u_scheduler$", "bank scheduler"),
    (r"^u_viterbi_core\.u_traceback$", "traceback"),
    (r"^u_viterbi_core", "Viterbi core"),
    (r"^u_control\.(u_register_file|u_ahb_slave|u_domain_status|u_event_counters)", "control"),
    (r"^u_ldpc_core$", "LDPC core control"),
    (r"^u_ldpc_core\.u_lane\d$", "lanes' free registers"),
)

# Synchronizers sample another domain or the reset in every cycle, so they get no gate
UNGATEABLE = ("sync_2ff", "reset_sync")


def planned_group(row):
    if row["module"] in ("sram_1p_512x64", "sram_2p_512x16"):
        return "SRAM read data"
    for pattern, group in PLANNED:
        if re.search(pattern, row["instance"]):
            return group
    return "other: " + row["unit"]


if __name__ == "__main__":
    sys.exit(main())
