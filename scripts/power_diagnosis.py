#!/usr/bin/env python3
"""Power of a sign-off run by class, unit, register clock gate and macro, from its power folder, activity file and routed netlist."""

import argparse
import collections
import gzip
import json
import math
import re
import sys
import tomllib
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
MACRO_CLOCK_PINS = {"fakeregfile_128x64": ("rclk", "wclk"), "fakeram7_64x256": ("clk",)}
MACRO_ENABLE_PINS = {"fakeregfile_128x64": ("ren_in", "wen_in"), "fakeram7_64x256": ("ce_in", "we_in")}
RESET_SYNCHRONIZERS = {"u_core_rst_sync", "u_fill_rst_sync", "u_core_rst_fill_sync", "u_fill_rst_core_sync"}


class InputError(Exception):
    pass


def fail(path, number, message):
    raise InputError(f"{path}:{number}: {message}")


# inputs

def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(path, 1, "unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(path, number, "expected 6 fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(path, number, "a power that is not a number")
            if fields[0] in instances:
                fail(path, number, f"{fields[0]} twice")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(path, number, "total is not the sum of its parts")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
                groups[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                fail(path, number, "unparsed line")
    if not finished:
        raise InputError(f"{path}: the script did not finish")
    return groups


def check_power_log(path):
    text = Path(path).read_text()
    if "SCRIPT FINISHED" not in text or re.search(r"^Error:", text, re.M):
        raise InputError(f"{path}: the power script did not finish cleanly")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    while lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        match = pattern.match(line)
        if match:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(path, number, "an activity that is not a number")
            continue
        # The setter loop closes the file.
        if line.startswith("foreach ") and "setter" in line and lines[-1] == "}":
            break
        fail(path, number, "unparsed line")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_netlist(path):
    text = Path(path).read_text()
    statements = text.split(";")
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    cells = {}
    started = False
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        if body.startswith("module "):
            started = True
            continue
        if body == "endmodule" or not started:
            continue
        first = body.split(None, 1)[0]
        if first in ("input", "output", "wire", "inout"):
            continue
        if first == "assign":
            raise InputError(f"{path}: assign statements are not handled: {body[:60]}")
        match = instance_pattern.match(body)
        if not match:
            raise InputError(f"{path}: unparsed statement: {body[:60]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            nets = [part.strip().lstrip("\\") for part in net.strip("{} \n").split(",")]
            connections[pin] = [net for net in nets if net and not net.startswith(("1'b", "1'h"))]
        cells[name.lstrip("\\")] = (cell, connections)
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


def read_clock_pins(power_script):
    """CLK pin capacitance (fF) of every clock gate in the libraries that the power script read, and the supply."""
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", Path(power_script).read_text())
    if not match:
        raise InputError(f"{power_script}: no library list")
    capacitance = {}
    voltage = None
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        if "_SEQ_" not in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        found = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if found:
            voltage = float(found.group(1))
        for cell, body in re.findall(r"\n\s*cell \((ICG\w+)\) \{(.*?)\n  \}", text, re.S):
            pin = re.search(r"pin \(CLK\) \{.*?\bcapacitance : ([\d.]+);", body, re.S)
            if pin:
                capacitance[cell] = float(pin.group(1))
    if not capacitance or voltage is None:
        raise InputError(f"{power_script}: no clock gate in its libraries")
    return capacitance, voltage


# fits

def least_squares(rows, values):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] + [sum(row[i] * value for row, value in zip(rows, values))]
              for i in range(size)]
    for i in range(size):
        pivot = max(range(i, size), key=lambda k: abs(matrix[k][i]))
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        if matrix[i][i] == 0:
            return None
        for k in range(size):
            if k != i:
                factor = matrix[k][i] / matrix[i][i]
                matrix[k] = [a - factor * b for a, b in zip(matrix[k], matrix[i])]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def fit(samples, minimum):
    """Least squares of internal power on the toggle rates of each sample, in fJ per toggle."""
    if len(samples) < minimum:
        return None
    rows = [[rate / 1e9 for rate in sample[0]] for sample in samples]
    values = [sample[1] * 1e6 for sample in samples]
    solution = least_squares(rows, values)
    if solution is None:
        return None
    residual = math.sqrt(sum((value - sum(c * x for c, x in zip(solution, row))) ** 2
                             for row, value in zip(rows, values)) / len(rows))
    return solution, residual, sum(values) / len(values)


# activity and pin lookups

def rate(activity, name):
    if name not in activity:
        raise InputError(f"no activity for {name}")
    return activity[name]


def gate_of(name):
    match = re.match(r"^(.*)\.u_icg(_copy_\d+)?$", name)
    if not match:
        return None
    base = match.group(1)
    if match.group(2):
        base = re.sub(r"_(\d+)_(?=\.|$)", r"[\1]", base)
    return base


def register_name(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])


def unit_of(name):
    if name.startswith(("core_clk_", "fill_clk_")):
        return "clock tree"
    if name.startswith("hold_pad"):
        return "hold pads"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    if "." in name and name.startswith("u_"):
        top = name.split(".", 1)[0]
        return "reset synchronizers" if top in RESET_SYNCHRONIZERS else top
    return None


def kind_of(name):
    if re.match(r"^_\d+_$", name):
        return "synthesized logic"
    for prefix, kind in (("rebuffer", "repair buffers"), ("remap", "repair resizes"), ("load_slew", "slew buffers")):
        if name.startswith(prefix):
            return kind
    return "other"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def difference(milliwatts):
    return "0.000" if abs(milliwatts) < 0.0005 else f"{milliwatts:+.3f}"


# analysis

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="the sign-off power folder (instances.tsv, clocks.log, power.log)")
    parser.add_argument("activity", help="the activity file that the power was computed with")
    parser.add_argument("--netlist", help="routed netlist (default: ../layout/final.v beside the power folder)")
    parser.add_argument("--report", help="sign-off report (default: ../report.json beside the power folder)")
    parser.add_argument("--limits", default=str(Path(__file__).resolve().parent.parent / "signoff" / "cervera_me.limits.toml"),
                        help="limits file with [power] macro_mw")
    arguments = parser.parse_args()

    power = Path(arguments.power)
    netlist_path = Path(arguments.netlist) if arguments.netlist else power.parent / "layout" / "final.v"
    report_path = Path(arguments.report) if arguments.report else power.parent / "report.json"
    for path in (power / "instances.tsv", power / "clocks.log", power / "power.log", Path(arguments.activity),
                 netlist_path, report_path, Path(arguments.limits)):
        if not path.is_file():
            raise InputError(f"{path}: missing")

    check_power_log(power / "power.log")
    instances = read_instances(power / "instances.tsv")
    groups = read_groups(power / "clocks.log")
    activity = read_activity(arguments.activity)
    cells = read_netlist(netlist_path)
    figures = json.loads(report_path.read_text())["figures"]
    gate_pins, supply = read_clock_pins(power / "power.tcl")
    with open(arguments.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    for name in cells:
        if name not in instances:
            raise InputError(f"{name} of the netlist has no power")

    core_rate = rate(activity, "core_clk")[0]
    fill_rate = rate(activity, "fill_clk")[0]
    workload_s = figures["workload_ns"] * 1e-9
    core_cycles = core_rate / 2 * workload_s
    fill_cycles = fill_rate / 2 * workload_s

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in cells.items():
        for pin, nets in connections.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    def output_nets(name):
        return [net for pin, nets in cells[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def input_nets(name):
        return [net for pin, nets in cells[name][1].items() if pin not in OUTPUT_PINS for net in nets]

    # classes, as the sign-off groups them
    def class_of(name, cell):
        if cell in MACRO_CLOCK_PINS:
            return "macros"
        if name in groups["clock"]:
            return "clock"
        if name in groups["sequential"]:
            return "sequential"
        return "combinational"

    classes = {name: class_of(name, values[0]) for name, values in instances.items()}
    sums = collections.defaultdict(float)
    counts = collections.Counter()
    fillers = 0
    for name, values in instances.items():
        sums[classes[name]] += values[4]
        if name in cells:
            counts[classes[name]] += 1
        elif values[4] == 0:
            fillers += 1
        else:
            raise InputError(f"{name} draws power but is not in the netlist")
    macro_cells = collections.Counter(values[0] for values in instances.values() if values[0] in MACRO_CLOCK_PINS)
    fixed = sum(macro_mw[cell] * count for cell, count in macro_cells.items()) * 1e-3

    rows = []
    for label, key, reference in (("clock network", "clock", "clock_power_mw"), ("sequential", "sequential", "sequential_power_mw"),
                                  ("combinational", "combinational", "combinational_power_mw")):
        rows.append([label, counts[key], mw(sums[key]), f"{figures[reference]:.3f}", difference(sums[key] * 1e3 - figures[reference])])
    rows.append(["macros, from Liberty", counts["macros"], mw(sums["macros"]), "", ""])
    rows.append(["macros, fixed by the limits", "", mw(fixed), "", ""])
    rows.append(["macros", counts["macros"], mw(sums["macros"] + fixed), f"{figures['macro_power_mw']:.3f}",
                 difference((sums["macros"] + fixed) * 1e3 - figures["macro_power_mw"])])
    total = sum(sums.values()) + fixed
    rows.append(["total", sum(counts.values()), mw(total), f"{figures['power_mw']:.3f}", difference(total * 1e3 - figures["power_mw"])])
    rows.append(["filler and tap cells, no power", fillers, "", "", ""])
    print(table("Power by class (made by scripts/power_diagnosis.py)",
                ["Class", "Cells", "Here (mW)", "Sign-off (mW)", "Difference (mW)"], rows))

    # units; cells without a unit in their name take the unit that their outputs reach
    named = {name: unit_of(name) for name in cells}
    label = {}

    def resolve(start):
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in label:
                continue
            if named[name] and named[name] not in ("hold pads", "port buffers"):
                label[name] = named[name]
                continue
            sinks = [load for net in output_nets(name) for load, _ in loads[net]]
            if not expanded:
                visiting.add(name)
                stack.append((name, True))
                stack.extend((sink, False) for sink in sinks if sink not in label and sink not in visiting)
                continue
            votes = collections.Counter(label[sink] for sink in sinks if label.get(sink))
            label[name] = votes.most_common(1)[0][0] if votes else ""
            visiting.discard(name)

    for name in cells:
        resolve(name)
    for name in cells:
        if not label[name]:
            votes = collections.Counter(label.get(drivers.get(net), "") for net in input_nets(name))
            votes.pop("", None)
            label[name] = votes.most_common(1)[0][0] if votes else "no unit"

    unit_rows = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    unit_registers = collections.Counter()
    unit_classes = collections.defaultdict(set)
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name, values in instances.items():
        if name not in cells:
            continue
        unit = named[name] or label[name]
        unit_rows[unit][classes[name]] += values[4]
        unit_classes[unit].add(classes[name])
        unit_cells[unit] += 1
        if classes[name] == "sequential":
            unit_registers[unit] += 1
        if not named[name]:
            kinds[kind_of(name)][0] += 1
            kinds[kind_of(name)][1] += values[4]
    order = sorted(unit_rows, key=lambda unit: -sum(unit_rows[unit].values()))
    rows = []
    for unit in order:
        parts = unit_rows[unit]
        shown = [mw(parts[key]) if key in unit_classes[unit] else "" for key in ("clock", "sequential", "combinational", "macros")]
        rows.append([unit, unit_cells[unit], unit_registers[unit] or ""] + shown + [mw(sum(parts.values()))])
    rows.append(["macros, fixed by the limits", "", "", "", "", "", mw(fixed), mw(fixed)])
    rows.append(["total", sum(unit_cells.values()), sum(unit_registers.values()), mw(sums["clock"]), mw(sums["sequential"]),
                 mw(sums["combinational"]), mw(sums["macros"] + fixed), mw(total)])
    print(table("Power by unit and class, mW (made by scripts/power_diagnosis.py)",
                ["Unit", "Cells", "Registers", "Clock", "Sequential", "Combinational", "Macros", "Total"], rows))
    rows = [[kind, count, mw(watts)] for kind, (count, watts) in sorted(kinds.items(), key=lambda item: -item[1][1])]
    print(table("Cells given to a unit by the loads that they drive (made by scripts/power_diagnosis.py)",
                ["Cells", "Count", "Power (mW)"], rows))

    # register clock pins and gate cells: internal power against toggle rates
    register_samples = collections.defaultdict(list)
    gate_samples = collections.defaultdict(list)
    for name, (cell, connections) in cells.items():
        if classes[name] == "sequential" and "CLK" in connections:
            pins = [pin for pin in ("CLK", "D", "QN") if pin in connections]
            register_samples[cell].append(([rate(activity, f"{name}.{pin}")[0] for pin in pins], instances[name][1], name))
        elif cell.startswith("ICG"):
            gate_samples[cell].append(([rate(activity, f"{name}.{pin}")[0] for pin in ("CLK", "GCLK")], instances[name][1], name))
    # A cell with too few instances takes the fit of the scan flops of its threshold flavour, or of every register.
    register_fits = {}
    every_register = fit([sample for samples in register_samples.values() for sample in samples], 20)
    for cell, samples in register_samples.items():
        flavour = cell.rsplit("_", 1)[1]
        pooled = [sample for other, group in register_samples.items() if other.startswith("SDFH") and other.endswith("_" + flavour)
                  for sample in group]
        if fit(samples, 20):
            register_fits[cell] = (fit(samples, 20), "own")
        elif cell.startswith("SDFH") and fit(pooled, 20):
            register_fits[cell] = (fit(pooled, 20), f"SDFH {flavour}")
        else:
            register_fits[cell] = (every_register, "every register")

    # Two-row gates have a larger clock pin, so they are fitted apart from the others.
    gate_fits = {}
    every_gate = fit([sample for samples in gate_samples.values() for sample in samples], 20)
    for cell, samples in gate_samples.items():
        double = "DC_" in cell
        family = [sample for other, group in gate_samples.items() if ("DC_" in other) == double for sample in group]
        result = fit(samples, 40)
        if result:
            gate_fits[cell] = (result, "own")
        elif fit(family, 5):
            gate_fits[cell] = (fit(family, 5), "two-row gates" if double else "single-row gates")
        else:
            gate_fits[cell] = (every_gate, "every gate")
    rows = []
    for cell in sorted(register_samples):
        ((clock, data, output), residual, mean), source = register_fits[cell]
        rows.append([cell, len(register_samples[cell]), source, f"{clock:.3f}", f"{data:.3f}", f"{output:.3f}", f"{residual:.3f}",
                     f"{mean:.3f}"])
    print(table("Register internal power against toggle rates, fJ per toggle (made by scripts/power_diagnosis.py)",
                ["Cell", "Registers", "Fit", "CLK", "D", "QN", "Residual (uW)", "Mean (uW)"], rows))
    rows = []
    for cell in sorted(gate_samples):
        result, source = gate_fits[cell]
        (clock, gated), residual, mean = result
        rows.append([cell, len(gate_samples[cell]), source, f"{clock:.3f}", f"{gated:.3f}", f"{residual:.3f}", f"{mean:.3f}"])
    print(table("Clock gate internal power against toggle rates, fJ per toggle (made by scripts/power_diagnosis.py)",
                ["Cell", "Cells", "Fit", "CLK", "GCLK", "Residual (uW)", "Mean (uW)"], rows))

    def clock_pin_energy(name):
        return register_fits[cells[name][0]][0][0][0] * 1e-15

    def clock_pin_power(name):
        return clock_pin_energy(name) * rate(activity, f"{name}.CLK")[0]

    # register clock gates
    gates = collections.defaultdict(list)
    for name, (cell, connections) in cells.items():
        if cell.startswith("ICG"):
            base = gate_of(name)
            if base is None:
                raise InputError(f"{name}: a clock gate outside the gate wrapper")
            gates[base].append(name)
    gate_rows = []
    macro_gates = {}
    for base in sorted(gates):
        members = gates[base]
        registers = []
        others = []
        for member in members:
            for net in cells[member][1]["GCLK"]:
                for load, pin in loads[net]:
                    (registers if classes.get(load) == "sequential" and pin == "CLK" else others).append(load)
        if not registers:
            macro_gates[base] = members
            continue
        if others:
            raise InputError(f"{base} clocks registers and other cells")
        clock = rate(activity, f"{members[0]}.CLK")[0]
        reference = "core_clk" if abs(clock - core_rate) < 1e-6 * core_rate else "fill_clk"
        if reference == "fill_clk" and abs(clock - fill_rate) > 1e-6 * fill_rate:
            raise InputError(f"{base}: its clock is neither core_clk nor fill_clk")
        gated = [rate(activity, f"{member}.GCLK")[0] for member in members]
        if max(gated) - min(gated) > 1e-6 * max(gated) + 1:
            raise InputError(f"{base}: its copies pass different edges")
        gated_rate = sum(gated) / len(gated)
        cell_power = sum(instances[member][4] for member in members)
        pin_power = sum(clock_pin_power(register) for register in registers)
        fixed_power = 0.0
        rib_power = 0.0
        edge_energy = 0.0
        for member in members:
            (clock_energy, gated_energy), _, _ = gate_fits[cells[member][0]][0]
            fixed_power += clock_energy * 1e-15 * clock + instances[member][3]
            rib_power += 0.5 * gate_pins[cells[member][0]] * 1e-15 * supply ** 2 * clock
            edge_energy += gated_energy * 1e-15 + (instances[member][2] / gated_rate if gated_rate else 0.0)
        edge_energy += sum(clock_pin_energy(register) for register in registers)
        module = base.rsplit(".", 1)[0]
        names = collections.Counter(register_name(register) for register in registers)
        listed = ", ".join(f"{name[len(module) + 1:] if name.startswith(module + '.') else name} ({count})"
                           for name, count in sorted(names.items(), key=lambda item: -item[1]))
        gate_rows.append((base, reference, len(members), len(registers), listed, gated_rate / clock, cell_power, pin_power,
                          edge_energy, fixed_power, rib_power))
    rows = [[f"``{base}``", reference, members, registers, listed, f"{share:.4f}", uw(cell_power), uw(pin_power),
             uw(cell_power + pin_power), f"{energy * 1e15:.0f}", uw(fixed_power), uw(rib_power)]
            for base, reference, members, registers, listed, share, cell_power, pin_power, energy, fixed_power, rib_power in gate_rows]
    rows.append(["total", "", sum(row[2] for row in gate_rows), sum(row[3] for row in gate_rows), "", "",
                 uw(sum(row[6] for row in gate_rows)), uw(sum(row[7] for row in gate_rows)),
                 uw(sum(row[6] + row[7] for row in gate_rows)), "", uw(sum(row[9] for row in gate_rows)),
                 uw(sum(row[10] for row in gate_rows))])
    print(f"The netlist holds {len(gate_rows)} register clock gates in {sum(row[2] for row in gate_rows)} cells "
          f"and {len(macro_gates)} macro clock gates.\n")
    print(table("Register clock gates (made by scripts/power_diagnosis.py)",
                ["Gate", "Clock", "Cells", "Registers", "RTL registers", "Enabled share", "Cells (uW)", "Register clock pins (uW)",
                 "Clock power (uW)", "Energy per enabled edge (fJ)", "Cells at every edge (uW)", "Their clock pins on the ribs (uW)"],
                rows))

    # registers on the plain tree, for comparison
    gated_registers = set()
    for base, members in gates.items():
        for member in members:
            for net in cells[member][1]["GCLK"]:
                gated_registers.update(load for load, pin in loads[net] if pin == "CLK")
    plain = collections.Counter()
    plain_power = collections.defaultdict(float)
    for name in cells:
        if classes[name] == "sequential" and name not in gated_registers:
            unit = named[name]
            plain[unit] += 1
            plain_power[unit] += clock_pin_power(name)
    rows = [[unit, plain[unit], uw(plain_power[unit])] for unit in sorted(plain, key=lambda u: -plain[u])]
    rows.append(["total", sum(plain.values()), uw(sum(plain_power.values()))])
    print(table("Registers clocked at every edge, and their clock pins' internal power (made by scripts/power_diagnosis.py)",
                ["Unit", "Registers", "Clock pins (uW)"], rows))

    # macros
    rows = []
    for name in sorted(name for name, (cell, _) in cells.items() if cell in MACRO_CLOCK_PINS):
        cell = cells[name][0]
        _, internal, switching, leakage, total_power = instances[name]
        pins = []
        for pin in MACRO_CLOCK_PINS[cell]:
            toggles, _ = rate(activity, f"{name}.{pin}")
            reference_rate, reference = (fill_rate, "fill") if pin == "wclk" else (core_rate, "core")
            pins.append(f"{pin} {2 * toggles / reference_rate:.3f} a {reference} cycle")
        accesses = []
        for pin in MACRO_ENABLE_PINS[cell]:
            _, high = rate(activity, f"{name}.{pin}")
            cycles = fill_cycles if pin == "wen_in" else core_cycles
            accesses.append(f"{pin} {high:.4f} ({high * cycles:.0f} cycles)")
        gate_power = 0.0
        bank = name.rsplit(".u_sram.", 1)[0]
        for side in ("u_read_gate", "u_write_gate"):
            for member in macro_gates.get(f"{bank}.{side}", []):
                gate_power += instances[member][4]
                for net in cells[member][1]["GCLK"]:
                    gate_power += sum(instances[load][4] for load, _ in loads[net] if load in cells and classes[load] == "clock")
        if cell == "fakeram7_64x256":
            for net in cells[name][1]["clk"]:
                gate_power += instances[drivers[net]][4]
        rows.append([f"``{name}``", ", ".join(pins), ", ".join(accesses), mw(internal), mw(switching), mw(leakage), mw(total_power),
                     uw(gate_power)])
    print(table("Macros: clock edges, accesses and power (made by scripts/power_diagnosis.py)",
                ["Macro", "Clock edges", "Enable high (share of cycles)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                 "Total (mW)", "Clock gate and pin buffer (uW)"], rows))
    print(f"Workload: {figures['workload_ns']:.2f} ns, {core_cycles:.0f} core cycles and {fill_cycles:.0f} fill cycles "
          f"(core_clk {core_rate:.6g} and fill_clk {fill_rate:.6g} toggles a second).")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power_diagnosis: {error}", file=sys.stderr)
        sys.exit(1)
