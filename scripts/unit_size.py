#!/usr/bin/env python3
"""Write the record of cells by unit from the synthesis reports, netlists and layout counts."""

import argparse
import collections
import re
import sys
import textwrap

CELL = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\w+|fakeram\w+)$")
LOCAL = re.compile(r"^\s+(\d+)\s+(\S+)\s+cells$")
AREA = re.compile(r"^\s+Chip area for module '\\(.+)': ([0-9.]+)$")
INSTANCE = re.compile(r"^\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\($")
MODULE = re.compile(r"^module\s+\\?(\S+)\s*\(")

LANES = 6
STANDARD = re.compile(r"_ASAP7_75t_")

# units by module name in the unit run, and by the name prefix that the flow's top keeps
UNITS = [
    ("summer", "summer$mmcs.u_summer", "u_summer."),
    ("arm stage", "arm_stage$mmcs.u_arm", None),
    ("sequencer", "sequencer$mmcs.u_seq", "u_seq."),
    ("register bank", "register_bank$mmcs.u_regbank", "u_regbank."),
    ("register port", "register_port$mmcs.u_regport", "u_regport."),
    ("reset synchronizers", "reset_sync$", "u_core_reset|u_cfg_reset"),
    ("top level", "mmcs", None),
]

LANE_FLOPS = [
    ("intake register", r"slice"),
    ("decode, duty, code and address", r"midpoint_1|width_1|code_\d+|address_\d+|even_\d+|duty_\d+|zero_7|order_event"),
    ("arm values from the next-arm bus", r"arm_(s|kc|i0|q_full|charging)"),
    ("multiply chain", r"(slope|charge)_(sum|carry)_2|slope_product_3|wk_[34]|i_mid_4|charge_product_(sum|carry)_5"
                       r"|charge_6|dv_7|vc_(new|mid)_8|insert_(sum|carry)_9|inserted_1[01]|v_ins"),
    ("bank read, write-back, word 0", r"held_7|pair_high_7|forward_7|hit_7|low_hold|low_address|high_read|lone_\w+"
                                      r"|write_data|write_address|write_waiting|even_waiting|word_zero|bank_\w+"),
    ("capacitor voltage out", r"vcap|vc_sat_event"),
    ("valid and tags", r"valid|first_tag|(g_tags\.)?(last_tag|arm_tag)|ins_arm"),
]

ARM_FLOPS = [
    ("arm table", r"g_entry\.\w+"),
    ("terminal voltages", r"port_(vterm|arm|valid)|g_pending\.value|active|close_vterm"),
    ("next-arm bus", r"bus_\w+|first_delay|table_written|written_arm"),
    ("accumulate and v_arm", r"accumulator|v_arm_16"),
    ("Euler step and outputs", r"error_17|kl_17|i0_17|step_(sum|carry)_18|step_19|di_20|di_saturated_20|i_next_21"
                               r"|next_saturated_21|ns_arm_\w+|arm_sat_event"),
    ("q_full and Ri0 for the table", r"slope_sum_22|(full|resistive)_(sum|carry)_23|k[cl]_23|charging_23"),
    ("close tags", r"close_\d+|arm_\d+"),
]

LAYOUT = [
    ("hold_scan", "hold buffers on scan inputs"),
    ("hold_port", "hold buffers behind input ports"),
    ("hold", "other hold buffers"),
    ("clock_buffer", "clock tree buffers"),
    ("clock_load", "clock tree dummy loads"),
    ("clock_latency", "clock tree latency buffers"),
    ("sram_clock_delay", "SRAM clock delay buffers"),
    ("broadcast_copy", "broadcast flop copies"),
    ("broadcast_inverter", "broadcast copy inverters"),
    ("port_buffer", "port buffers"),
    ("electrical_repair", "slew and wire repair buffers"),
    ("setup_repair", "setup repair buffers"),
    ("tie", "tie cells"),
]


def fail(message):
    sys.exit(f"unit_size: {message}")


def read_stat(path):
    """Cells, area and flops of each module, from the stat report of synthesis."""
    modules = {}
    name = None
    with open(path) as stat:
        for line in stat:
            line = line.rstrip("\n")
            header = re.match(r"^=== (.+) ===$", line)
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    break
                modules[name] = {"cells": 0, "area": 0.0, "flops": 0, "gates": 0, "macros": 0, "local": None}
                continue
            if name is None:
                continue
            module = modules[name]
            local = LOCAL.match(line)
            if local:
                module["local"] = int(local.group(1))
                continue
            cell = CELL.match(line)
            if cell:
                count = int(cell.group(1))
                if STANDARD.search(cell.group(3)):
                    module["cells"] += count
                    module["area"] += float(cell.group(2))
                    if cell.group(3).startswith("DFF"):
                        module["flops"] += count
                    if cell.group(3).startswith("ICG"):
                        module["gates"] += count
                else:
                    module["macros"] += count
                continue
            area = AREA.match(line)
            if area:
                if area.group(1) != name:
                    fail(f"{path}: area line of {area.group(1)} inside {name}")
                module["total_area"] = float(area.group(2))
    if not modules:
        fail(f"{path}: no module statistics")
    for name, module in modules.items():
        if module["local"] != module["cells"] + module["macros"]:
            fail(f"{path}: {name} lists {module['cells'] + module['macros']} cells against {module['local']}")
        if "total_area" not in module:
            fail(f"{path}: no area line for {name}")
    return modules


def read_netlist(path):
    """Flop names, and the inverters and buffers of each module of a netlist.

    Flop names lose their indices and the mapper's suffix. An inverter counts as a flop's
    when its input is a flop output, since every mapped flop has an inverted output only.
    """
    flops = collections.defaultdict(collections.Counter)
    counts = collections.defaultdict(collections.Counter)
    module = None
    instance = None
    flop_outputs = set()
    inverter_inputs = []

    def close_module():
        for name, net in inverter_inputs:
            if (name, net) in flop_outputs:
                counts[name]["flop inverters"] += 1

    with open(path) as netlist:
        for line in netlist:
            header = MODULE.match(line)
            if header:
                close_module()
                module = header.group(1)
                flop_outputs = set()
                inverter_inputs = []
                continue
            start = INSTANCE.match(line)
            if start:
                instance = (start.group(1), start.group(2).lstrip("\\"))
                if instance[0].startswith("DFF"):
                    name = re.sub(r"\$.*$", "", instance[1])
                    flops[module][re.sub(r"\[\d+\]", "", name)] += 1
                elif instance[0].startswith("BUF"):
                    counts[module]["buffers"] += 1
                continue
            if instance is None:
                continue
            pin = re.match(r"^\s+\.(\w+)\((.*)\)\)?[,;]?$", line.rstrip())
            if pin:
                if instance[0].startswith("DFF") and pin.group(1) == "QN":
                    flop_outputs.add((module, pin.group(2)))
                if instance[0].startswith("INV") and pin.group(1) == "A":
                    inverter_inputs.append((module, pin.group(2)))
            if line.strip().endswith(");"):
                instance = None
    close_module()
    if not flops:
        fail(f"{path}: no flops found")
    return flops, counts


def group_flops(counter, groups, unit):
    totals = collections.Counter()
    for name, count in counter.items():
        for label, pattern in groups:
            if re.fullmatch(pattern, name):
                totals[label] += count
                break
        else:
            fail(f"{unit}: register {name} is in no group")
    return totals


def read_layout(path):
    counts = {}
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if fields and fields[0] == "layout":
                if len(fields) != 3:
                    fail(f"{path}: unparsed line {line.strip()}")
                counts[fields[1]] = int(fields[2])
    for key in ["synthesized", "tapcell", "sram"]:
        if key not in counts:
            fail(f"{path}: no count of {key}")
    known = {key for key, _ in LAYOUT} | {"synthesized", "synthesized_sequential", "tapcell", "sram"}
    for key in counts:
        if key not in known:
            fail(f"{path}: unknown layout class {key}")
    return counts


def read_list(path):
    with open(path) as names:
        return {line.strip() for line in names if line.strip()}


def module_of(modules, pattern):
    found = [name for name in modules if name == pattern or (pattern.endswith("$") and name.startswith(pattern))]
    if not found:
        fail(f"no module {pattern}")
    return found


def total(modules, names, key):
    return sum(modules[name][key] for name in names)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="stat report of the flow's synthesis")
    parser.add_argument("--flow-netlist", required=True, help="netlist of the flow's synthesis")
    parser.add_argument("--units", required=True, help="stat report of the run that keeps every unit")
    parser.add_argument("--units-netlist", required=True, help="netlist of the unit run")
    parser.add_argument("--parts", required=True, help="stat report of the run that also keeps the multipliers")
    parser.add_argument("--before", required=True, help="cells of the flattened flow netlist")
    parser.add_argument("--after", required=True, help="cells left after removing those that drive nothing")
    parser.add_argument("--layout", help="instance classes of the layout database, if the run has one")
    parser.add_argument("--layout-run", required=True, help="the run named in the record")
    parser.add_argument("--previous", help="stat report of an earlier run's synthesis, to compare with")
    parser.add_argument("--previous-run", help="the earlier run named in the record")
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    flow = read_stat(arguments.flow)
    units = read_stat(arguments.units)
    parts = read_stat(arguments.parts)
    flow_flops, flow_counts = read_netlist(arguments.flow_netlist)
    layout = read_layout(arguments.layout) if arguments.layout else None

    lane_names = [f"lane$mmcs.g_lane[{lane}].u_lane" for lane in range(LANES)]
    for name in lane_names + ["arm_stage$mmcs.u_arm", "mmcs"]:
        if name not in flow:
            fail(f"{arguments.flow}: no module {name}")
    flow_cells = sum(module["cells"] for module in flow.values())
    unit_cells = sum(module["cells"] for module in units.values())
    flow_flop_total = sum(module["flops"] for module in flow.values())
    srams = sum(module["macros"] for module in flow.values())

    # flops of the units that the flow flattens into its top, by the prefix of their names
    top_flops = flow_flops["mmcs"]
    unit_flops = {}
    for label, _, prefix in UNITS:
        if prefix:
            unit_flops[label] = sum(count for name, count in top_flops.items() if re.match(prefix, name))
    unit_flops["arm stage"] = sum(flow_flops["arm_stage$mmcs.u_arm"].values())
    unit_flops["top level"] = sum(top_flops.values()) - sum(
        unit_flops[label] for label, _, prefix in UNITS if prefix)

    # main table
    rows = []
    lanes_cells = 0
    lanes_flow = 0
    lanes_area = 0.0
    lanes_flops = 0
    for lane, name in enumerate(lane_names):
        module = units[name]
        flow_module = flow[name]
        flops = sum(flow_flops[name].values())
        rows.append([f"lane {lane}", "", number(module["cells"]), number(flow_module["cells"]), area(module["area"]),
                     number(flops)])
        lanes_cells += module["cells"]
        lanes_flow += flow_module["cells"]
        lanes_area += module["area"]
        lanes_flops += flops
    rows.append(["lanes", "40,000", number(lanes_cells), number(lanes_flow), area(lanes_area), number(lanes_flops)])

    groups = {"summer and predictor": ["summer", "arm stage"],
              "intake, sequencing, port": ["sequencer", "register bank", "register port", "reset synchronizers",
                                           "top level"]}
    estimates = {"summer and predictor": "6,000", "intake, sequencing, port": "4,000"}
    unit_totals = {}
    for label, pattern, _ in UNITS:
        names = module_of(units, pattern)
        unit_totals[label] = (total(units, names, "cells"), total(units, names, "area"))
    top_flow = flow["mmcs"]["cells"]
    for group, labels in groups.items():
        cells = 0
        cell_area = 0.0
        flops = 0
        for label in labels:
            count, unit_area = unit_totals[label]
            flow_count = number(flow["arm_stage$mmcs.u_arm"]["cells"]) if label == "arm stage" else "(top)"
            rows.append([label, "", number(count), flow_count, area(unit_area), number(unit_flops[label])])
            cells += count
            cell_area += unit_area
            flops += unit_flops[label]
        rows.append([group, estimates[group], number(cells), "", area(cell_area), number(flops)])
    rows.append(["top of the flow netlist", "", "", number(top_flow), "", ""])
    rows.append(["block", "50,000", number(unit_cells), number(flow_cells),
                 area(sum(module["area"] for module in units.values())), number(flow_flop_total)])
    main_table = table(["Unit", "Estimate", "Cells", "Flow cells", "Area um2", "Flops"], rows)

    # what the cells of each module of the flow's netlist are
    make_rows = []
    for name, label in [(lane_names[0], "lane 0"), ("arm_stage$mmcs.u_arm", "arm stage"), ("mmcs", "top")]:
        module = flow[name]
        inverters = flow_counts[name]["flop inverters"]
        buffers = flow_counts[name]["buffers"]
        other = module["cells"] - module["flops"] - module["gates"] - inverters - buffers
        make_rows.append([label, number(module["cells"]), number(module["flops"]), number(module["gates"]),
                          number(inverters), number(buffers), number(other)])
    make_table = table(["Module", "Cells", "Flops", "Clock gates", "Flop inverters", "Buffers", "Logic"], make_rows)

    # lane 0 and the arm stage split into multipliers, rounding adders and the rest
    part_rows = []
    for module, owner, label in [("lane$mmcs.g_lane[0].u_lane", "g_lane[0].u_lane", "lane 0"),
                                 ("arm_stage$mmcs.u_arm", "u_arm", "arm stage")]:
        if module not in parts:
            fail(f"{arguments.parts}: no module {module}")
        names = sorted(name for name in parts if name.startswith(("booth_multiplier$", "rounding_adder$"))
                       and name.split("$", 1)[1].startswith(f"mmcs.{owner}."))
        if not names:
            fail(f"{arguments.parts}: no multipliers kept in {module}")
        for name in names:
            part = name.rsplit(".", 1)[1].removeprefix("u_").replace("_", " ")
            part_rows.append([f"{label}, {part}", number(parts[name]["cells"]), area(parts[name]["area"]),
                              number(parts[name]["flops"])])
        rest = parts[module]
        part_rows.append([f"{label}, rest", number(rest["cells"]), area(rest["area"]), number(rest["flops"])])
        part_rows.append([f"{label}, in all", number(rest["cells"] + total(parts, names, "cells")),
                          area(rest["area"] + total(parts, names, "area")), ""])
    part_table = table(["Part", "Cells", "Area um2", "Flops"], part_rows)

    lane_groups = group_flops(flow_flops["lane$mmcs.g_lane[0].u_lane"], LANE_FLOPS, "lane")
    arm_groups = group_flops(flow_flops["arm_stage$mmcs.u_arm"], ARM_FLOPS, "arm stage")
    flop_rows = [["lane", label, number(lane_groups[label])] for label, _ in LANE_FLOPS]
    flop_rows += [["arm stage", label, number(arm_groups[label])] for label, _ in ARM_FLOPS]
    flop_table = table(["Unit", "Registers", "Flops"], flop_rows)

    # cells that drive nothing once the hierarchy is flattened
    before = read_list(arguments.before)
    after = read_list(arguments.after)
    if not after <= before:
        fail("the cleaned netlist has cells that the flattened one lacks")
    removed = sorted(before - after)
    dead_units = collections.Counter()
    dead_registers = collections.Counter()
    for name in removed:
        match = re.match(r"^mmcs/\\?(g_lane\[\d\]\.u_lane|u_\w+)\.(.*)$", name)
        if not match:
            fail(f"removed cell {name} belongs to no unit")
        dead_units[match.group(1)] += 1
        register = re.sub(r"\$.*$", "", match.group(2))
        register = re.sub(r"\[\d+\]", "", register)
        if not re.fullmatch(r"_\d+_", register):
            dead_registers[(match.group(1), register)] += 1
    dead_rows = []
    for unit in sorted(dead_units):
        registers = ", ".join(f"{register} {count}" for (owner, register), count in sorted(dead_registers.items())
                              if owner == unit)
        flops = sum(count for (owner, _), count in dead_registers.items() if owner == unit)
        dead_rows.append([unit, number(dead_units[unit]), number(flops), registers or "none"])
    dead_table = table(["Instance", "Cells", "Flops", "Registers"], dead_rows) if dead_rows else "None."

    # layout additions
    if layout:
        placed = sum(count for key, count in layout.items()
                     if key not in ("tapcell", "sram", "synthesized_sequential"))
        gone = flow_cells - layout["synthesized"]
        layout_rows = [["synthesized cells", number(flow_cells)],
                       ["synthesized cells taken out", "-" + number(gone)]]
        for key, label in LAYOUT:
            layout_rows.append([label, number(layout.get(key, 0))])
        layout_rows.append(["cells after repair", number(placed)])
        layout_rows.append(["cells after repair, without tie cells", number(placed - layout.get("tie", 0))])
        layout_rows.append(["tap and end cells (not counted)", number(layout["tapcell"])])
        layout_table = table(["Cells", arguments.layout_run], layout_rows)

    # where the unit run and the flow differ
    same = [lane_names[lane] for lane in range(LANES)] + ["arm_stage$mmcs.u_arm"]
    same_delta = sum(units[name]["cells"] - flow[name]["cells"] for name in same)
    top_delta = unit_cells - flow_cells - same_delta
    unit_netlist_flops, _ = read_netlist(arguments.units_netlist)
    flop_changes = []
    for label, pattern, prefix in UNITS:
        if not prefix:
            continue
        for name in module_of(units, pattern):
            instance = re.sub(r"^.*\$mmcs\.", "", name)
            for register, count in sorted(unit_netlist_flops[name].items()):
                flat = top_flops.get(f"{instance}.{register}", 0)
                if count != flat:
                    flop_changes.append(f"{instance}.{register} {count} against {flat}")
    lane_alike = all(flow_flops[name] == flow_flops[lane_names[0]] for name in lane_names)
    others_alike = all(flow_flops[name] == flow_flops[lane_names[1]] for name in lane_names[1:])
    lane_only = flow_flops[lane_names[0]] - flow_flops[lane_names[1]]
    if lane_alike:
        lane_note = "(every lane has the same registers)"
    elif others_alike and not flow_flops[lane_names[1]] - flow_flops[lane_names[0]]:
        lane_note = ("(lanes 1 to 5 lack these flops of lane 0: "
                     + ", ".join(f"{name} {count}" for name, count in sorted(lane_only.items())) + ")")
    else:
        lane_note = "(the lanes differ)"

    # flow cells and flops against an earlier run, by the flow's modules
    compare_table = None
    if arguments.previous:
        if not arguments.previous_run:
            fail("--previous needs --previous-run")
        previous = read_stat(arguments.previous)
        compare_rows = []
        for name, label in [(name, f"lane {lane}") for lane, name in enumerate(lane_names)] + [
                ("arm_stage$mmcs.u_arm", "arm stage"), ("mmcs", "top of the flow netlist")]:
            if name not in previous:
                fail(f"{arguments.previous}: no module {name}")
            old = previous[name]
            new = flow[name]
            compare_rows.append([label, number(old["cells"]), number(new["cells"]),
                                 f"{new['cells'] - old['cells']:+,}", number(old["flops"]),
                                 number(new["flops"]), f"{new['flops'] - old['flops']:+,}"])
        old_cells = sum(module["cells"] for module in previous.values())
        old_flops = sum(module["flops"] for module in previous.values())
        compare_rows.append(["block", number(old_cells), number(flow_cells), f"{flow_cells - old_cells:+,}",
                             number(old_flops), number(flow_flop_total), f"{flow_flop_total - old_flops:+,}"])
        run = arguments.layout_run
        compare_table = table(["Module", f"Cells {arguments.previous_run}", f"Cells {run}", "Change",
                               f"Flops {arguments.previous_run}", f"Flops {run}", "Change"], compare_rows)

    def paragraph(text):
        return textwrap.fill(" ".join(text.split()), width=88)

    run = arguments.layout_run
    if layout:
        source = f"the synthesis and the database after timing repair of run ``{run}``."
    else:
        source = (f"the synthesis of run ``{run}``. The run has no layout, so the cells that layout adds "
                  "are not counted.")
    lines = [
        "Cells by unit",
        "=============",
        "",
        paragraph("This record is generated by ``scripts/unit_size.py`` through ``make unit-size``, from "
                  + source),
        "",
        paragraph("The flow's synthesis keeps each lane and the arm stage as a module and flattens the "
                  "rest into the top (``SYNTH_MINIMUM_KEEP_SIZE``). The unit run repeats that synthesis "
                  "with the same RTL, libraries and cell restrictions and also keeps the summer, the "
                  "sequencer, the register bank, the register port and the reset synchronizers "
                  "(``SYNTH_KEEP_MODULES``). The parts run keeps in addition the multipliers and "
                  "rounding adders of lane 0 and of the arm stage. Flops are counted by register name "
                  "in the flow's netlist, so they are the flow's own figures for every unit."),
        "",
    ]
    if compare_table:
        lines += [
            paragraph(f"The flow's synthesis of run ``{run}`` against that of run "
                      f"``{arguments.previous_run}``, by the modules that the flow keeps:"),
            "",
            compare_table,
            "",
        ]
    lines += [
        paragraph(f"The flow's netlist has {number(flow_cells)} standard cells and {srams} SRAMs, the "
                  f"unit run {number(unit_cells)} standard cells ({unit_cells - flow_cells:+,}). Of the "
                  f"difference, {same_delta:+,} lie in the lanes and the arm stage, which are the same "
                  "modules in both runs, so the mapper's result varies by that much between runs. "
                  f"The other {top_delta:+,} come from the units that the flow flattens into its top. "
                  "Kept apart, these registers have more flops than in the flattened top: "
                  + (", ".join(flop_changes) if flop_changes else "none") + "."),
        "",
        main_table,
        "",
        paragraph("The cells of the flow's modules by kind. Every mapped flop (``DFFHQNx1``) has an "
                  "inverted output only, and an inverter follows it where the logic behind cannot take "
                  "the inversion. The buffers are those that the mapper inserts for fanout."),
        "",
        make_table,
        "",
        paragraph("Lane 0 and the arm stage split into parts (parts run). The boundaries of the parts "
                  "stop constants and unused bits from crossing, so the parts run gives the shares of "
                  "the parts rather than the flow's totals."),
        "",
        part_table,
        "",
        paragraph(f"Flops by register group in the flow's netlist, for lane 0 {lane_note} and the arm stage:"),
        "",
        flop_table,
        "",
        paragraph("Cells of the flow's netlist that drive nothing once its hierarchy is flattened "
                  "(Yosys ``opt_clean``), by the instance that holds them:"),
        "",
        dead_table,
        "",
    ]
    if layout:
        lines += [
            paragraph("The cells of the database after timing repair of run "
                      f"``{run}``, each class by the name that the stage which made it "
                      "gives its cells. Synthesized cells taken out are the flow netlist's cells that the "
                      "database no longer holds. Tap and end cells are not counted as cells."),
            "",
            layout_table,
            "",
            paragraph("Not covered here: cells that global and detailed routing add after repair, and "
                      "the spread of the mapper's result beyond the two runs compared. The parts run "
                      "serves for the shares of the parts only."),
            "",
        ]
    else:
        lines += [
            paragraph("Not covered here: cells that layout adds, and the spread of the mapper's result "
                      "beyond the two runs compared. The parts run serves for the shares of the parts "
                      "only."),
            "",
        ]
    with open(arguments.record, "w") as record:
        record.write("\n".join(lines))
    print(main_table)


if __name__ == "__main__":
    main()
