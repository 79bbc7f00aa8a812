#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(
    description="Write simulation models of the ASAP7 cells for every threshold the netlists use.")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/verilog/stdcell"))
parser.add_argument("--vt", nargs="+", default=["R", "L", "SL"])
parser.add_argument("--skip", nargs="*", default=[],
                    help="files whose modules replace the kit's of the same name")
parser.add_argument("--clock-to-q-ps", type=int, default=10)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# KIT SOURCES
sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v")))
if not sources:
    sys.exit(f"no ASAP7 cell models in {args.kit}")

replaced = set()
for path in args.skip:
    with open(path) as handle:
        replaced.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
primitive_pattern = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^primitive\b.*?^endprimitive\s*^`endif", re.M | re.S)
specify_pattern = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.M | re.S)
delayed_pattern = re.compile(r"\bwire\s+([^;]*\bdelayed_\w+[^;]*);")

# MODEL CHANGES
# The specify blocks go, and each delayed_ copy of a pin that their timing checks
# would drive is tied to the pin itself. Every flip-flop output gets a small
# clock-to-output delay, so a flop behind a deeper clock branch (a clock gate or a
# buffer) still samples its neighbour's old value in a zero-delay run.
def convert(body, is_flop):
    body = specify_pattern.sub("", body)
    header = body.split("// Function")[0]
    pins = []
    for declaration in delayed_pattern.findall(header):
        pins += re.findall(r"\bdelayed_(\w+)", declaration)
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
    body = re.sub(r"(\n\t// Function\n)", "\n" + assigns + r"\1", body, count=1) if assigns else body
    if is_flop:
        delay = args.clock_to_q_ps / 1000.0
        body = re.sub(r"^\tbuf \((QN?|Q), ", rf"\tbuf #({delay}) (\1, ", body, flags=re.M)
    return body

with open(sources[0]) as handle:
    notice = re.match(r"(?:\s*//[^\n]*\n)+", handle.read())
primitives = []
modules = []
skipped = []
for path in sources:
    with open(path) as handle:
        text = handle.read()
    primitives += primitive_pattern.findall(text)
    for match in module_pattern.finditer(text):
        base = match.group(1)
        body = match.group(0)
        is_flop = "altos_dff" in body
        for vt in args.vt:
            name = f"{base}_ASAP7_75t_{vt}"
            if name in replaced:
                skipped.append(name)
                continue
            renamed = body.replace(f"module {base}_ASAP7_75t_R", f"module {name}", 1)
            modules.append(convert(renamed, is_flop))

# PHYSICAL CELLS
# Fillers, decaps and taps have supply pins alone, so a routed netlist that keeps
# them needs empty modules.
for base in ("FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10",
             "TAPCELL", "TAPCELL_WITH_FILLER"):
    for vt in args.vt:
        modules.append(f"module {base}_ASAP7_75t_{vt} ();\nendmodule")

# OUTPUT
seen = set()
with open(args.output, "w") as out:
    out.write(notice.group(0) if notice else "")
    out.write("\n`timescale 1ns/1ps\n")
    for primitive in primitives:
        name = re.search(r"primitive\s+(\w+)", primitive).group(1)
        if name not in seen:
            seen.add(name)
            out.write(primitive + "\n\n")
    out.write("`celldefine\n")
    for module in modules:
        out.write(module + "\n\n")
    out.write("`endcelldefine\n")
print(f"{len(modules)} cell models ({', '.join(args.vt)}), {len(seen)} primitives, "
      f"left to the project's models: {' '.join(skipped) or 'none'}: {args.output}")
