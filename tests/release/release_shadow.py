#!/usr/bin/env python3
# Release copy and shadow for the register comparison

import json
import os
import re
import subprocess
import sys

if len(sys.argv) < 6:
    print("usage: release_shadow.py REPOSITORY RELEASE REGISTER_RECORD WORK_DIR RELEASE_PATCH...")
    sys.exit(2)
repository, release, record, work = sys.argv[1:5]
release_patches = sys.argv[5:]

# Read the release's sources from its commit
listing = subprocess.check_output(["git", "-C", repository, "show", release + ":design.json"])
files = json.loads(listing)["files"]
sources = {}
for name in files:
    sources[name] = subprocess.check_output(["git", "-C", repository, "show", release + ":" + name]).decode()

# Give the release the function changes since, in order: the saturating error counters of release 2.2 and the
# access crossing of release 3.0
# A patch that does not apply in full, or was applied already, stops the run.
patched = work + "/release_patched"
os.makedirs(patched, exist_ok=True)
for name, text in sources.items():
    with open(patched + "/" + os.path.basename(name), "w") as output:
        output.write(text)
for release_patch in release_patches:
    applied = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--reject-file=-", "--no-backup-if-mismatch",
                              "-p2", "-d", patched, "-i", os.path.abspath(release_patch)],
                             capture_output=True, text=True)
    print(applied.stdout + applied.stderr, end="")
    if applied.returncode != 0:
        sys.exit(f"release_shadow: {os.path.basename(release_patch)} does not apply to release {release}")
    print(f"release_shadow: release {release} with {os.path.basename(release_patch)}")
for name in sources:
    with open(patched + "/" + os.path.basename(name)) as source:
        sources[name] = source.read()

# Rename every module but the package, so that the release sits beside the current RTL
modules = set()
for text in sources.values():
    modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
modules.discard("nav_decoder_pkg")
names = "|".join(sorted(modules, key=len, reverse=True))
os.makedirs(work + "/release", exist_ok=True)
listed = []
for name, text in sources.items():
    if name.endswith("nav_decoder_pkg.sv"):
        continue
    text = re.sub(r"^(\s*module\s+)(" + names + r")\b", r"\1release_\2", text, flags=re.M)
    text = re.sub(r"^(\s*)(" + names + r")(\s+(#|u_\w+))", r"\1release_\2\3", text, flags=re.M)
    path = work + "/release/" + os.path.basename(name)
    with open(path, "w") as output:
        output.write(text)
    listed.append(path)
with open(work + "/release.f", "w") as output:
    output.write("\n".join(listed) + "\n")
print(f"release_shadow: {len(listed)} release files with {len(modules)} modules renamed")

# Collect the release's registers as variables
variables = []
for line in open(record):
    if line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 2:
        sys.exit(f"release_shadow: unparsed line in {record}: {line.strip()}")
    if fields[1] != "kept":
        continue
    variable = re.sub(r"\[\d+\]$", "", fields[0])
    if variable not in variables:
        variables.append(variable)
if not variables:
    sys.exit(f"release_shadow: no register in {record}")

# The intake's second buffer entries now sit in the buffer's own block
moved = {"u_intake.tail_word", "u_intake.tail_value", "u_intake.tail_select"}
pairs = [("nav_decoder." + variable, "u_release." + variable) for variable in variables if variable not in moved]
if moved & set(variables):
    for bank in range(4):
        previous = ", ".join(f"u_release.u_intake.tail_{field}[{bank}]" for field in ("word", "value", "select"))
        pairs.append((f"nav_decoder.u_intake.g_buffer[{bank}].tail_entry", "{" + previous + "}"))

# Ports of the block, outputs compared too
ports = [("clk", 1, False), ("rst_n", 1, False), ("s_axis_tdata", 32, False), ("s_axis_tvalid", 1, False),
         ("s_axis_tready", 1, True), ("s_axis_tlast", 1, False), ("s_axis_tid", 6, False),
         ("s_axis_tuser", 4, False), ("m_axis_tdata", 32, True), ("m_axis_tvalid", 1, True),
         ("m_axis_tready", 1, False), ("m_axis_tlast", 1, True), ("hclk", 1, False), ("hresetn", 1, False),
         ("hsel", 1, False), ("haddr", 12, False), ("htrans", 2, False), ("hwrite", 1, False),
         ("hsize", 3, False), ("hwdata", 32, False), ("hready", 1, False), ("hreadyout", 1, True),
         ("hresp", 1, True), ("hrdata", 32, True), ("scan_en", 1, False), ("scan_mode", 1, False),
         ("scan_in", 8, False), ("scan_out", 8, True)]


def compare(current, previous):
    return (f"        if ({current} !== {previous}) begin\n"
            f"            mismatches++;\n"
            f"            if (mismatches <= 20) begin\n"
            f"                $display(\"release compare: %0t ns, {current} is %h, release %h\", $time / 1000, {current}, {previous});\n"
            f"            end\n"
            f"        end\n")


lines = ["// Release beside the current RTL, compared register by register", "",
         "module release_shadow ("]
lines.append(",\n".join(f"    input logic [{width - 1}:0] {name}" for name, width, _ in ports))
lines += [");", "", "    longint checks = 0;", "    longint mismatches = 0;", ""]
lines += [f"    logic [{width - 1}:0] release_{name};" for name, width, output in ports if output]
lines += ["", "    release_nav_decoder u_release ("]
lines.append(",\n".join(f"        .{name} ({'release_' + name if output else name})" for name, width, output in ports))
lines += ["    );", "", "    // Compare after every edge of either clock", "    always @(negedge clk or negedge hclk) begin",
          "        checks++;"]
body = "".join(compare(name, "release_" + name) for name, width, output in ports if output)
body += "".join(compare(current, previous) for current, previous in pairs)
lines.append(body.rstrip("\n"))
lines += ["    end", "", "    final begin",
          f"        $display(\"release compare: %0d checks of {len(pairs)} registers and the outputs, %0d mismatches\", checks, mismatches);",
          "        if (mismatches == 0) begin", "            $display(\"RELEASE COMPARE PASS\");",
          "        end else begin", "            $display(\"RELEASE COMPARE FAIL\");", "        end", "    end", "",
          "endmodule", "", "bind nav_decoder release_shadow u_release_shadow (.*);", ""]
with open(work + "/release_shadow.sv", "w") as output:
    output.write("\n".join(lines))
print(f"release_shadow: {len(pairs)} registers of {record} compared")
