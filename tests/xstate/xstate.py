#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SRAM_MODEL = ROOT / "rtl/sim/fakeram7_128x64.sv"
CELL_MODEL = HERE / "icg_cell.v"
RESET_FLOPS = {"$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
STEP_WORDS = 192
ARMS = 6
READY_BIT = 8


def fail(message):
    print(f"XSTATE FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def sources(case, out):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    if case is None:
        return files

    # the bad case is the real RTL with the case's edits, in a copy
    copy = out / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for name in files:
        shutil.copy(name, copy / name.name)
    edits = sorted(case.glob("*.sed"))
    if not edits:
        fail(f"{case} holds no .sed edit")
    for edit in edits:
        target = copy / f"{edit.stem}.sv"
        if not target.exists():
            fail(f"{edit.name} names no RTL file")
        before = target.read_text()
        edited = subprocess.run(["sed", "-f", str(edit), str(target)], stdout=subprocess.PIPE, text=True)
        after = edited.stdout
        if edited.returncode != 0:
            fail(f"sed could not apply {edit.name}")
        if after == before:
            fail(f"{edit.name} changes nothing in {target.name}")
        target.write_text(after)
    return [copy / name.name for name in files]


def reset_registers(files, out):
    netlist = out / "mmcs.json"
    hierarchy = out / "hierarchy.json"
    # opt_merge is left out, because a reset mux shared by several registers then hides their reset from opt_dff
    script = "; ".join([
        f"read_verilog -lib {CELL_MODEL}",
        f"read_verilog -sv -lib {SRAM_MODEL}",
        "read_slang --top mmcs " + " ".join(str(name) for name in files),
        "hierarchy -top mmcs",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
    ])
    run(["yosys", "-q", "-p", script], out / "yosys.log", 300)

    # instance names by module, for naming only
    script = "; ".join([
        f"read_verilog -lib {CELL_MODEL}",
        f"read_verilog -sv -lib {SRAM_MODEL}",
        "read_slang --best-effort-hierarchy --top mmcs " + " ".join(str(name) for name in files),
        "hierarchy -top mmcs",
        f"write_json {hierarchy}",
    ])
    run(["yosys", "-q", "-p", script], out / "hierarchy.log", 300)

    module = json.loads(netlist.read_text())["modules"]["mmcs"]
    instances = instance_modules(json.loads(hierarchy.read_text())["modules"])

    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (len(net["bits"]) - 1 - position if net.get("upto") else position)
                names.setdefault(bit, []).append((name, index, len(net["bits"])))

    # each flop bit under a name in the module that holds its always_ff, a generate block's own before a port,
    # then the name that covers most of the flop
    touched = reset_cone(module)
    registers = {}
    for cell in module["cells"].values():
        if cell["type"] not in RESET_FLOPS:
            continue
        control = cell["connections"].get("SRST", []) + cell["connections"].get("ARST", [])
        if not any(bit in touched for bit in control):
            continue
        source = cell["attributes"].get("src", "").split(":")[0]
        flop = cell["connections"]["Q"]
        if any(bit not in names for bit in flop):
            fail(f"a reset flop bit in {source or 'a memory'} has no name")
        cover = {}
        for bit in flop:
            for candidate in names[bit]:
                cover[candidate[0]] = cover.get(candidate[0], 0) + 1
        for bit in flop:
            pick = min(names[bit], key=lambda candidate: rank(candidate, cover, source, instances))
            registers.setdefault(pick[0], (pick[2], set()))[1].add(pick[1])
    return registers


def instance_modules(modules):
    found = {"": modules["mmcs"]}
    pending = [("", modules["mmcs"])]
    while pending:
        prefix, module = pending.pop()
        for name, cell in module["cells"].items():
            if cell["type"] in modules:
                found[prefix + name + "."] = modules[cell["type"]]
                pending.append((prefix + name + ".", modules[cell["type"]]))
    return found


def rank(candidate, cover, source, instances):
    name, _, width = candidate
    parts = name.split(".")
    cut = max(n for n in range(len(parts)) if ".".join(parts[:n]) + "." * (n > 0) in instances)
    module = instances[".".join(parts[:cut]) + "." * (cut > 0)]
    local = parts[cut:]
    inside = module.get("attributes", {}).get("src", "").startswith(source)
    port = len(local) == 1 and local[0].split("[")[0] in module["ports"]
    return (not inside, port, -len(local), -cover[name], width, name)


# A constant mux before a register (a saturation, a clear) also gives yosys a synchronous reset. Only a reset
# control that the reset ports drive counts: bits computed from the ports, constants and the synchronizers alone,
# and the logic those bits reach before any other flop.
def reset_cone(module):
    design = json.loads((ROOT / "design.json").read_text())
    ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
    pure = set()
    for port in ports:
        if port not in module["ports"]:
            fail(f"reset port {port} is not a port of mmcs")
        pure.update(module["ports"][port]["bits"])
    cells = [c for c in module["cells"].values() if c["type"].startswith("$") and "mem" not in c["type"]]

    def inputs(cell, names=None):
        return [bit for port, direction in cell["port_directions"].items()
                if direction == "input" and (names is None or port in names) for bit in cell["connections"][port]]

    def outputs(cell):
        return [bit for port, direction in cell["port_directions"].items()
                if direction == "output" for bit in cell["connections"][port]]

    changed = True
    while changed:
        changed = False
        for cell in cells:
            if cell["type"] in ("$mux", "$pmux"):
                data = inputs(cell, ("A", "B"))
            elif cell["type"] == "$dff":
                data = inputs(cell, ("D",))
            elif "dff" in cell["type"] or "dlatch" in cell["type"]:
                continue
            else:
                data = inputs(cell)
            if all(bit in pure or isinstance(bit, str) for bit in data) and not set(outputs(cell)) <= pure:
                pure.update(outputs(cell))
                changed = True

    touched = set(pure)
    changed = True
    while changed:
        changed = False
        for cell in cells:
            if "dff" in cell["type"] or "dlatch" in cell["type"]:
                continue
            if any(bit in touched for bit in inputs(cell)) and not set(outputs(cell)) <= touched:
                touched.update(outputs(cell))
                changed = True
    return touched


def write_checks(registers, path):
    lines = [
        f"localparam integer RESET_REGISTERS = {len(registers)};",
        f"localparam integer RESET_BITS = {sum(len(bits) for _, bits in registers.values())};",
        "",
        "task automatic check_registers(input string phase);",
        "  begin",
    ]
    for name, (width, bits) in sorted(registers.items()):
        reference = "dut." + name
        if len(bits) == width:
            expression = f"^{reference}"
        else:
            expression = "^{" + ", ".join(f"{reference}[{index}]" for index in sorted(bits)) + "}"
        lines.append(f'    check_register("{name}", {len(bits)}, {expression}, phase);')
    lines += ["  end", "endtask", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="four-state check of reset values")
    parser.add_argument("--case", type=Path, help="folder of sed edits applied to a copy of the RTL")
    parser.add_argument("--out", type=Path, default=ROOT / "build/xstate/rtl")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    case = (ROOT / args.case).resolve() if args.case else None

    files = sources(case, out)
    registers = reset_registers(files, out)
    if not registers:
        fail("yosys found no flop with a reset value")
    bits = sum(len(b) for _, b in registers.values())
    (out / "reset_registers.txt").write_text(
        "".join(f"{name} {len(b)}\n" for name, (_, b) in sorted(registers.items())))
    print(f"{bits} flop bits with a reset value in {len(registers)} registers")

    write_checks(registers, out / "reset_registers.vh")
    simulation = out / "xstate.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "xstate_tb", "-I", str(out),
         str(HERE / "xstate_tb.sv"), *map(str, files), str(SRAM_MODEL), str(CELL_MODEL)],
        out / "iverilog.log", 120)
    log = run(["vvp", "-n", str(simulation)], out / "vvp.log", 120)

    # verdict
    for line in log.splitlines():
        if line.startswith("unknown "):
            print(line)
    if "xstate done" not in log:
        fail(f"the simulation did not finish, see {out / 'vvp.log'}")
    counted = re.search(r"xstate registers (\d+) bits (\d+)", log)
    if not counted or (int(counted.group(1)), int(counted.group(2))) != (len(registers), bits):
        fail("the simulation checked another register list than yosys gave")
    unknown = re.search(r"xstate unknown registers (\d+) bits (\d+) outputs (\d+)", log)
    results = re.search(r"vi_vcap words (\d+) nonzero (\d+), arm closes (\d+) nonzero (\d+), status (\S+)", log)
    if not unknown or not results:
        fail(f"no summary in {out / 'vvp.log'}")
    registers_unknown, bits_unknown, outputs_unknown = map(int, unknown.groups())
    words, words_nonzero, closes, closes_nonzero = map(int, results.groups()[:4])
    status = results.group(5)

    reasons = []
    if registers_unknown:
        reasons.append(f"{registers_unknown} register checks found {bits_unknown} unknown bits")
    if outputs_unknown:
        reasons.append(f"outputs unknown in {outputs_unknown} cycle checks")
    if words != STEP_WORDS or words_nonzero:
        reasons.append(f"{words} vi_vcap words, {words_nonzero} of them nonzero, after the bank clear")
    if closes != ARMS or closes_nonzero:
        reasons.append(f"{closes} arm closes, {closes_nonzero} of them nonzero")
    if not re.fullmatch(r"[0-9a-f]{8}", status) or not int(status, 16) >> READY_BIT & 1:
        reasons.append(f"STATUS read {status}, not a known value with READY set")
    if reasons:
        fail("; ".join(reasons))
    print(f"XSTATE PASS: {bits} reset flop bits in {len(registers)} registers known at the end of reset "
          f"and after a zero-duty step, no output unknown")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        fail(f"the check stopped on {type(error).__name__}: {error}")
