#!/usr/bin/env python3
# Register activity of the workload

import argparse
import json
import os
import re
import sys


KEYWORDS = {"begin", "end", "if", "else", "case", "casez", "casex", "endcase", "for", "unique", "priority"}
TOKEN = re.compile(r"[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+|<=|>=|==|!=|&&|\|\||\S")
INSTANCE = re.compile(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(u_\w+)\s*\(")
ALWAYS_FF = re.compile(r"\balways_ff\s*@\s*\(\s*posedge\s+([\w\[\]]+)[^)]*\)")
TARGET = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:\[(?:[^\[\]]|\[[^\]]*\])*\]\s*)*<=")
RESET = re.compile(r"^\s*[!~]\s*\w*(rst|reset)\w*\s*$")
FLOP_MASTER = re.compile(r"^sg13g2_s?df\w+$")
VECTOR = re.compile(r"^[bB][01xXzZ]+$")
PROBE = "activity_enable_"
SCOPE_TOP = "nav_decoder_tb.dut"


class ActivityError(Exception):
    pass


# Blank out comments, keeping every offset and line break
def strip_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


class Statement:
    def __init__(self, kind, condition=None, then=None, otherwise=None, body=None, end=0):
        self.kind = kind
        self.condition = condition
        self.then = then
        self.otherwise = otherwise
        self.body = body or []
        self.end = end


class StatementParser:
    def __init__(self, text, start):
        self.text = text
        self.tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text, start)]
        self.index = 0

    def word(self, offset=0):
        position = self.index + offset
        return self.tokens[position][0] if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ActivityError("statement runs past the end of the module")
        token = self.tokens[self.index]
        if expected is not None and token[0] != expected:
            raise ActivityError(f"expected '{expected}' at offset {token[1]}, found '{token[0]}'")
        self.index += 1
        return token

    def skip_group(self):
        self.take("(")
        depth = 1
        start = self.tokens[self.index][1]
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token[0], 0)
        return self.text[start:token[1]]

    def skip_label(self):
        if self.word() == ":":
            self.take()
            self.take()

    def statement(self):
        word = self.word()
        if word in ("unique", "priority"):
            self.take()
            return self.statement()
        if word == "begin":
            self.take()
            self.skip_label()
            body = []
            while self.word() != "end":
                body.append(self.statement())
            end = self.take()[2]
            self.skip_label()
            return Statement("block", body=body, end=end)
        if word == "if":
            self.take()
            condition = " ".join(self.skip_group().split())
            then = self.statement()
            otherwise = None
            if self.word() == "else":
                self.take()
                otherwise = self.statement()
            end = (otherwise or then).end
            return Statement("if", condition=condition, then=then, otherwise=otherwise, end=end)
        if word in ("case", "casez", "casex"):
            self.take()
            depth = 1
            while depth:
                token = self.take()
                if token[0] in ("case", "casez", "casex"):
                    depth += 1
                elif token[0] == "endcase":
                    depth -= 1
            return Statement("case", end=token[2])
        if word == "for":
            self.take()
            self.skip_group()
            body = self.statement()
            return Statement("loop", body=[body], end=body.end)
        depth = 0
        while True:
            token = self.take()
            depth += {"(": 1, ")": -1, "{": 1, "}": -1}.get(token[0], 0)
            if token[0] == ";" and depth == 0:
                return Statement("other", end=token[2])


def single(statement):
    while statement is not None and statement.kind == "block" and len(statement.body) == 1:
        statement = statement.body[0]
    return statement


# Update condition of a register block: the conditions of its if chains, when no plain else closes one
def update_conditions(body):
    statement = single(body)
    if statement is not None and statement.kind == "if" and RESET.match(statement.condition):
        statement = single(statement.otherwise)
        if statement is None:
            return []
    return chain_conditions(statement)


def chain_conditions(statement):
    if statement.kind == "block":
        conditions = []
        for member in statement.body:
            found = chain_conditions(member)
            if found is None:
                return None
            conditions += found
        return conditions
    conditions = []
    while statement is not None and statement.kind == "if":
        conditions.append(statement.condition)
        statement = single(statement.otherwise)
    if statement is not None or not conditions:
        return None
    return conditions


def read_rtl(files):
    modules = {}
    for path in files:
        raw = open(path).read()
        text = strip_comments(raw)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name = match.group(1)
            start = match.start()
            body = text[start:match.end()]
            instances = {m.group(2): m.group(1) for m in INSTANCE.finditer(body)
                         if m.group(1) not in KEYWORDS}
            blocks = []
            for always in ALWAYS_FF.finditer(body):
                parser = StatementParser(body, always.end())
                statement = parser.statement()
                block_text = body[always.start():statement.end]
                line = raw.count("\n", 0, start + always.start()) + 1
                signals = []
                for text_line in block_text.splitlines():
                    target = TARGET.match(text_line)
                    if target and target.group(1) not in KEYWORDS and target.group(1) not in signals:
                        signals.append(target.group(1))
                blocks.append({
                    "file": os.path.basename(path),
                    "line": line,
                    "clock": always.group(1),
                    "signals": signals,
                    "conditions": update_conditions(statement),
                    "insert_at": start + statement.end,
                })
            modules[name] = {"path": path, "instances": instances, "blocks": blocks}
    return modules


def design_files(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(design_path))
    return design["top"], [os.path.join(root, name) for name in design["files"]]


# Write a copy of the RTL with one traced wire for each block's update condition
def instrument(arguments):
    _, files = design_files(arguments.design)
    modules = read_rtl(files)
    os.makedirs(arguments.out, exist_ok=True)
    inserts = {}
    for name, module in modules.items():
        for block in module["blocks"]:
            if block["conditions"]:
                expression = " || ".join(f"({condition})" for condition in block["conditions"])
                wire = f"\n    wire {PROBE}{block['line']} = ({expression}) ? 1'b1 : 1'b0;"
                inserts.setdefault(module["path"], []).append((block["insert_at"], wire))
    copies = []
    for path in files:
        text = open(path).read()
        for offset, wire in sorted(inserts.get(path, []), reverse=True):
            text = text[:offset] + wire + text[offset:]
        copy = os.path.join(arguments.out, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    probes = sum(len(items) for items in inserts.values())
    blocks = sum(len(module["blocks"]) for module in modules.values())
    print(f"Register activity: {blocks} register blocks in {len(modules)} modules, {probes} update conditions traced")


def split_path(name):
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += {"[": 1, "]": -1}.get(character, 0)
        current += character
    parts.append(current)
    return parts


def read_flops(def_path):
    flops = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise ActivityError(f"{def_path}: component line not understood: {line.strip()}")
                if FLOP_MASTER.match(fields[2]):
                    flops.append(fields[1].replace("\\", ""))
    if not flops:
        raise ActivityError(f"{def_path}: no flip-flop in its components")
    return flops


def read_vcd_header(handle):
    scopes = []
    variables = {}
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var":
            if len(fields) < 6:
                raise ActivityError(f"VCD variable line not understood: {line.strip()}")
            variables.setdefault(".".join(scopes), {})[fields[4]] = (fields[3], int(fields[2]))
        elif fields[0] == "$enddefinitions":
            return variables
    raise ActivityError("VCD header has no $enddefinitions")


def module_of(modules, top, parts):
    module = top
    for part in parts:
        child = modules[module]["instances"].get(part)
        if child is not None:
            if child not in modules:
                return None
            module = child
    return module


# A variable of the scope or, from a generate block, of a scope around it
def lookup(variables, scope, name):
    parts = split_path(scope)
    while len(parts) > 2:
        entry = variables.get(".".join(parts), {}).get(name)
        if entry is not None:
            return entry
        parts.pop()
    return None


def unit_of(parts):
    instances = [part for part in parts if part.startswith("u_")]
    return ".".join(instances[:2]) if instances else "(top)"


class Group:
    def __init__(self, key, unit, module, block):
        self.key = key
        self.unit = unit
        self.module = module
        self.block = block
        self.flops = 0
        self.codes = set()
        self.enable_code = None
        self.domain = None
        self.changes = 0
        self.enable_high = 0
        self.unit_key = unit


def measure(arguments):
    top, files = design_files(arguments.design)
    modules = read_rtl(files)
    flops = read_flops(arguments.def_file)
    print(f"Register activity: {len(flops)} flip-flops in {arguments.def_file}")

    handle = open(arguments.vcd)
    variables = read_vcd_header(handle)
    clock_codes = {}
    for domain in ("clk", "hclk"):
        entry = variables.get(SCOPE_TOP, {}).get(domain)
        if entry is None:
            raise ActivityError(f"VCD has no {SCOPE_TOP}.{domain}")
        clock_codes[domain] = entry[0]

    # Place each flip-flop in its register block and its traced variable
    groups = {}
    unmatched = []
    for flop in flops:
        parts = split_path(flop.split("$")[0])
        leaf = parts[-1]
        scope = ".".join([SCOPE_TOP] + parts[:-1])
        scope_variables = variables.get(scope, {})
        code = None
        candidate = leaf
        while True:
            if candidate in scope_variables:
                code = scope_variables[candidate][0]
                break
            trimmed = re.sub(r"\[[^\[\]]*\]$", "", candidate)
            if trimmed == candidate:
                break
            candidate = trimmed
        module = module_of(modules, top, parts[:-1])
        base = leaf.split("[")[0]
        block = None
        if module is not None:
            for item in modules[module]["blocks"]:
                if base in item["signals"]:
                    block = item
                    break
        if code is None or block is None:
            unmatched.append(flop)
            continue
        key = (".".join(parts[:-1]), block["line"], module)
        group = groups.get(key)
        if group is None:
            group = groups[key] = Group(key, unit_of(parts[:-1]), module, block)
            clock_entry = lookup(variables, scope, block["clock"].split("[")[0])
            if clock_entry is None:
                raise ActivityError(f"{scope}: clock {block['clock']} of {module} line {block['line']} is not traced")
            if clock_entry[0] == clock_codes["hclk"]:
                group.domain = "hclk"
            else:
                group.domain = "clk" if clock_entry[0] == clock_codes["clk"] else "gated"
            if group.domain == "hclk":
                group.unit_key = group.unit + " (hclk)"
            probe = lookup(variables, scope, f"{PROBE}{block['line']}")
            if block["conditions"]:
                if probe is None:
                    raise ActivityError(f"{scope}: update condition of line {block['line']} is not traced "
                                        "(was the RTL instrumented?)")
                group.enable_code = probe[0]
        group.flops += 1
        group.codes.add(code)
    if unmatched:
        for flop in unmatched[:20]:
            print(f"FAIL: flip-flop not found in the RTL or the trace: {flop}")
        raise ActivityError(f"{len(unmatched)} flip-flops unmatched")

    # Existing clock gates and their gated clocks
    gates = {}
    for scope, scope_variables in variables.items():
        if scope.startswith(SCOPE_TOP + ".") and "gated_clk" in scope_variables and "enable" in scope_variables:
            gates[scope[len(SCOPE_TOP) + 1:]] = {"clock": scope_variables["gated_clk"][0], "rises": 0}

    # Watch registers, update conditions and gated clocks
    code_groups = {}
    for group in groups.values():
        for code in group.codes:
            code_groups.setdefault(code, []).append(group)
    watched = set(code_groups) | set(clock_codes.values())
    watched |= {group.enable_code for group in groups.values() if group.enable_code}
    watched |= {gate["clock"] for gate in gates.values()}
    enables = {"clk": [], "hclk": []}
    for group in groups.values():
        if group.enable_code:
            enables["hclk" if group.domain == "hclk" else "clk"].append(group)
    gate_clocks = {}
    for gate in gates.values():
        gate_clocks.setdefault(gate["clock"], []).append(gate)

    current = {}
    pending = {}
    edges = {"clk": 0, "hclk": 0}
    mark = {}
    unit_mark = {}
    unit_changes = {}
    code_changes = {}
    line_count = 0

    # Close one time step of the trace
    # Conditions are sampled as they stood before a clock edge, and a register counts as changed when its new value
    # comes at an edge of its own clock, so that the asynchronous reset is not counted.
    def finish_time():
        rose = {domain: pending.get(code) == "1" and current.get(code) == "0"
                for domain, code in clock_codes.items()}
        for domain in ("clk", "hclk"):
            if not rose[domain]:
                continue
            edges[domain] += 1
            for group in enables[domain]:
                if current.get(group.enable_code, "0") not in ("0", "b"):
                    group.enable_high += 1
        if rose["clk"]:
            for code, members in gate_clocks.items():
                if pending.get(code) == "1" and current.get(code) == "0":
                    for gate in members:
                        gate["rises"] += 1
        for code, value in pending.items():
            if code in code_groups and current.get(code) != value:
                counted = False
                for group in code_groups[code]:
                    domain = "hclk" if group.domain == "hclk" else "clk"
                    if not rose[domain]:
                        continue
                    counted = True
                    if mark.get(id(group)) != edges[domain]:
                        mark[id(group)] = edges[domain]
                        group.changes += 1
                    if unit_mark.get(group.unit_key) != edges[domain]:
                        unit_mark[group.unit_key] = edges[domain]
                        unit_changes[group.unit_key] = unit_changes.get(group.unit_key, 0) + 1
                if counted:
                    code_changes[code] = code_changes.get(code, 0) + 1
            current[code] = value
        pending.clear()

    for line in handle:
        line_count += 1
        first = line[:1]
        if first == "#":
            finish_time()
            continue
        if first in ("b", "B", "r", "R"):
            fields = line.split()
            if len(fields) != 2 or (first in "bB" and not VECTOR.match(fields[0])):
                raise ActivityError(f"VCD line {line_count} not understood: {line.strip()}")
            value, code = fields
            value = "b" + value[1:].lstrip("0") if first in "bB" else value
        elif first in ("0", "1", "x", "z", "X", "Z"):
            value, code = first, line[1:].strip()
            if not code or " " in code:
                raise ActivityError(f"VCD line {line_count} not understood: {line.strip()}")
        elif first == "$" or not line.strip():
            continue
        else:
            raise ActivityError(f"VCD line {line_count} not understood: {line.strip()}")
        if code in watched:
            pending[code] = value
    finish_time()
    handle.close()
    if edges["clk"] == 0:
        raise ActivityError("no rising clk edge in the trace")
    if arguments.expect_cycles and abs(edges["clk"] - arguments.expect_cycles) > 0.01 * arguments.expect_cycles:
        raise ActivityError(f"the trace holds {edges['clk']} clk cycles, the run {arguments.expect_cycles}")
    print(f"Register activity: {edges['clk']} clk and {edges['hclk']} hclk cycles read from {line_count} lines")

    # Register blocks
    rows = []
    for group in sorted(groups.values(), key=lambda item: (item.unit, item.key[0], item.block["line"])):
        cycles = edges["hclk" if group.domain == "hclk" else "clk"]
        flop_share = sum(code_changes.get(code, 0) for code in group.codes) / max(len(group.codes), 1) / cycles
        conditions = group.block["conditions"]
        rows.append({
            "unit": group.unit_key,
            "instance": group.key[0],
            "module": group.module,
            "block": f"{group.block['file']}:{group.block['line']}",
            "clock": group.block["clock"] if group.domain == "gated" else group.domain,
            "gated": "yes" if group.domain == "gated" else "no",
            "flops": group.flops,
            "words": len(group.codes),
            "change_share": group.changes / cycles,
            "signal_change_share": flop_share,
            "enable_share": group.enable_high / cycles if conditions else "",
            "condition": " || ".join(conditions) if conditions else ("every cycle" if conditions is None else "none"),
            "signals": " ".join(group.block["signals"]),
        })
    with open(arguments.out, "w") as out:
        columns = list(rows[0].keys())
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(format_cell(row[column]) for column in columns) + "\n")
    print(f"Register activity: {len(rows)} register blocks written to {arguments.out}")

    # Units
    print()
    print(f"{'unit':34s} {'flops':>6s} {'gated':>6s} {'blocks':>6s} {'any change':>10s} {'mean change':>11s}")
    units = {}
    for row in rows:
        units.setdefault(row["unit"], []).append(row)
    with open(arguments.units_out, "w") as out:
        out.write("unit\tflops\tgated\tblocks\tany_change_share\tmean_change_share\n")
        for unit, members in sorted(units.items(), key=lambda item: -sum(row["flops"] for row in item[1])):
            total = sum(row["flops"] for row in members)
            gated = sum(row["flops"] for row in members if row["gated"] == "yes")
            mean = sum(row["change_share"] * row["flops"] for row in members) / total
            cycles = edges["hclk" if unit.endswith("(hclk)") else "clk"]
            share = unit_changes.get(unit, 0) / cycles
            out.write(f"{unit}\t{total}\t{gated}\t{len(members)}\t{share:.4f}\t{mean:.4f}\n")
            print(f"{unit:34s} {total:6d} {gated:6d} {len(members):6d} {share:10.3f} {mean:11.3f}")

    # Existing gates
    print()
    print(f"{'clock gate':60s} {'enabled share':>13s}")
    with open(arguments.gates_out, "w") as out:
        out.write("gate\tenabled_share\n")
        for name, gate in sorted(gates.items()):
            share = gate["rises"] / edges["clk"]
            out.write(f"{name}\t{share:.4f}\n")
            print(f"{name:60s} {share:13.3f}")
    print()
    print(f"Register activity: PASS, {len(flops)} flip-flops in {len(rows)} blocks, {len(gates)} clock gates")


def format_cell(value):
    if isinstance(value, float):
        return f"{value:.4f}"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="Register activity of the workload")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("instrument", help="copy the RTL with a traced wire for each update condition")
    command.add_argument("--design", default="design.json")
    command.add_argument("--out", required=True)
    command = commands.add_parser("measure", help="measure register changes and update conditions in a trace")
    command.add_argument("--design", default="design.json")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--vcd", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--gates-out", required=True)
    command.add_argument("--units-out", required=True)
    command.add_argument("--expect-cycles", type=int, help="clk cycles of the run, which the trace must hold")
    arguments = parser.parse_args()
    try:
        if arguments.command == "instrument":
            instrument(arguments)
        else:
            measure(arguments)
    except (ActivityError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
