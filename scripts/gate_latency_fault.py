#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--stages", type=int, default=2)
parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_L")
arguments = parser.parse_args()

# Every arm output bit gets extra register stages on clk in front of its port. An even count
# of QN flops keeps the polarity, so the bench sees the right values only later.
if arguments.stages % 2:
    sys.exit("the stage count must be even, because each flop inverts")
text = pathlib.Path(arguments.netlist).read_text()
bits = []
for port in ("ns_arm_valid", "ns_arm_voltage", "ns_arm_current"):
    match = re.search(rf"^\s*output\s+(?:\[(\d+):0\]\s+)?{port}\s*;", text, re.M)
    if not match:
        sys.exit(f"output {port} not declared in {arguments.netlist}")
    bits += [f"{port}[{bit}]" for bit in range(int(match.group(1)) + 1)] if match.group(1) else [port]

added = []
for bit in bits:
    early = re.sub(r"\W", "_", bit) + "_early"
    pattern = re.escape(bit)
    text, connections = re.subn(rf"(\.\w+\(\s*){pattern}(\s*\))", rf"\g<1>{early}\g<2>", text)
    text, assigns = re.subn(rf"^(\s*assign\s+){pattern}(\s*=)", rf"\g<1>{early}\g<2>", text, flags=re.M)
    text, sources = re.subn(rf"^(\s*assign\s+\S+\s*=\s*){pattern}(\s*;)", rf"\g<1>{early}\g<2>", text, flags=re.M)
    if connections + assigns + sources == 0:
        sys.exit(f"{bit} is connected to nothing in {arguments.netlist}")
    nets = [early] + [f"{early}_{stage}" for stage in range(1, arguments.stages)] + [bit]
    added += [f" wire {net};" for net in nets[:-1]]
    for stage in range(arguments.stages):
        added.append(f" {arguments.flop} {early}_flop_{stage} (.CLK(clk), .D({nets[stage]}), .QN({nets[stage + 1]}));")

end = text.rindex("endmodule")
text = text[:end] + "\n".join(added) + "\n" + text[end:]
pathlib.Path(arguments.output).write_text(text)
print(f"{arguments.output}: {len(bits)} arm output bits delayed by {arguments.stages} extra register stages")
