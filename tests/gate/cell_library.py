#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--kit", default="/opt/orfs/flow/platforms/asap7/verilog/stdcell")
parser.add_argument("--own", default=str(pathlib.Path(__file__).with_name("cells.v")))
parser.add_argument("--macro", action="append", default=["fakeram7_128x64"])
arguments = parser.parse_args()

module_pattern = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.M | re.S)
specify_pattern = re.compile(r"^\s*specify\b.*?^\s*endspecify\b\s*$", re.M | re.S)


def modules(path):
    text = path.read_text()
    return {match.group(1): match.group(0) for match in module_pattern.finditer(text)}


# masters instantiated by the netlist
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
netlist = pathlib.Path(arguments.netlist).read_text()
defined = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
masters = sorted({match.group(1) for match in instance_pattern.finditer(netlist)} - keywords - defined)

# The kit's sequential models rely on UDP tables and on the delayed signals of timing
# checks, which Verilator does not simulate. Flops, latches, clock gates and physical cells
# therefore come from cells.v beside this script, one model per family, and combinational
# cells come from the kit without their specify blocks.
kit = {}
for name in ("AO", "OA", "SIMPLE", "INVBUF"):
    for path in sorted(pathlib.Path(arguments.kit).glob(f"asap7sc7p5t_{name}_RVT_*.v")):
        kit.update(modules(path))
if not kit:
    sys.exit(f"no cell models found in {arguments.kit}")
own = modules(pathlib.Path(arguments.own))

text = ["`timescale 1ns/1ps\n"]
missing = []
for master in masters:
    if master in arguments.macro:
        continue
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    family = re.sub(r"(x\d*(p\d+)?(DC|b)?|_WITH_FILLER)$", "", base)
    if family in own:
        body = own[family]
        name = family
    elif f"{base}_ASAP7_75t_R" in kit:
        body = specify_pattern.sub("", kit[f"{base}_ASAP7_75t_R"])
        name = f"{base}_ASAP7_75t_R"
    else:
        missing.append(master)
        continue
    text.append(re.sub(rf"^(\s*module\s+){name}\b", rf"\g<1>{master}", body, count=1) + "\n")

if missing:
    sys.exit(f"no simulation model for {', '.join(missing)}")
pathlib.Path(arguments.output).write_text("\n".join(text))
print(f"{len(masters)} masters, models written to {arguments.output}")
