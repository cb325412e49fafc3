#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--swap-chain", type=int, default=3)
parser.add_argument("--tie-chain", type=int, default=5)
arguments = parser.parse_args()

netlist = pathlib.Path(arguments.netlist).read_text()
output = pathlib.Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)

chains = {}
for line in pathlib.Path(arguments.chains).read_text().splitlines():
    fields = line.split()
    chains[int(fields[0])] = [name.replace("\\", "") for name in fields[3:]]


def instance_span(text, name):
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s+\(", text, re.M)
    if not match:
        sys.exit(f"instance {name} not found in {arguments.netlist}")
    return match.start(), text.index(";", match.start())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no {pin} connection")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body = re.sub(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


# two SI connections of one chain exchanged
# The flops between the two become a closed loop and the chain comes out shorter.
flops = chains[arguments.swap_chain]
first = flops[len(flops) // 3]
second = flops[2 * len(flops) // 3]
first_net = pin_net(netlist, first, "SI")
second_net = pin_net(netlist, second, "SI")
swapped = set_pin(set_pin(netlist, first, "SI", second_net), second, "SI", first_net)
(output / "swapped_si.v").write_text(swapped)
print(f"swapped_si.v: SI of {first} and {second} on chain {arguments.swap_chain} exchanged, "
      f"{2 * len(flops) // 3 - len(flops) // 3} flops cut off")

# one scan enable tied low
# The chain still traces whole, but that flop takes its functional D while shifting.
tie = re.search(r"^\s*TIELO\w*\s+\S+\s*\(\.L\(([^()]*)\)\)", netlist, re.M)
if not tie:
    sys.exit("no TIELO cell to take a low net from")
victim = chains[arguments.tie_chain][len(chains[arguments.tie_chain]) // 2]
(output / "tied_se.v").write_text(set_pin(netlist, victim, "SE", tie.group(1)))
print(f"tied_se.v: SE of {victim} on chain {arguments.tie_chain} tied to {tie.group(1).strip()}")
