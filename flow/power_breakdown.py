#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

from netlist import InputError, expand, read_modules, read_text

STANDARD_PREFIX = "sg13g2_"
STANDARD_OUTPUTS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PHYSICAL_CELL = re.compile(r"fill|tap|decap|antenna")
SYNTHESIZED = re.compile(r"(^|\.)_\d+_$")
TOLERANCE_MW = 0.01
QUIET_TOGGLES = 0.05            # Q transitions per cycle below which a register counts as nearly idle
REGISTER_ROWS = 25
CHANGED_ROWS = 15
QUIET_ROWS = 12
SPARE_UNIT = "Spare cells"

# UNITS OF EACH LEVEL
# A rule gives a name pattern, its unit and the RTL instances it stands for, and a {} takes the pattern's group.
LEVELS = {
    "lane": {
        "rules": [
            (r"u_table\.", "Table port", "``u_table``"),
            (r"u_gather\.", "Gather", "``u_gather`` without the crossbar"),
            (None, "Crossbar", "gates in front of the ``u_gather.corners`` D pins"),
            (r"u_interp\.", "Interpolator", "``u_interp``"),
            (r"g_stage\[(\d+)\]\.", "Correction stage {}", "``g_stage[{}]``"),
            (r"u_jacobian\.", "Jacobian access", "``u_jacobian``"),
            (r"u_reset\.", "Reset and control", "``u_reset``, the lane's own registers and clock gates"),
        ],
        "own": "Reset and control",
        # The crossbar has no instance of its own: it is the logic in front of the corner registers' D pins.
        "splits": [(re.compile(r"u_gather\.corners\[\d+\]"), "D", "Crossbar", "Gather")],
    },
    "top": {
        "rules": [
            (r"u_ingress\.", "Ingress steering", "``u_ingress``"),
            (r"u_egress\.", "Egress merge", "``u_egress``"),
            (r"(?!.*_sync\.)u_registers\.", "Register block", "``u_registers``"),
            (r"(?!.*_sync\.)u_ahb_slave\.", "AHB-Lite", "``u_ahb_slave``"),
            (r"u_main_reset|.*\.u_\w+_sync\.", "Resets and synchronizers",
             "``u_main_reset``, ``u_main_reset_h``, ``u_*_sync``"),
            (r"u_lane\d+$", "Lanes", "``u_lane0`` to ``u_lane3``"),
            (None, "Top-level logic", "the top's own cells"),
        ],
        "own": "Top-level logic",
        "splits": [],
    },
}

GROUPS = [
    ("level", "Lanes, from their own sign-off"),
    ("sram", "SRAM macros"),
    ("clock_tree", "Clock network: tree buffers"),
    ("clock_sram", "Clock network: SRAM clock buffers"),
    ("clock_gate", "Clock network: clock gates"),
    ("register_clock", "Registers: clock pin (estimate)"),
    ("register_data", "Registers: data and output"),
    ("logic", "Combinational logic"),
    ("tie", "Tie cells"),
    ("hold", "Hold buffers"),
    ("repair", "Repair buffers"),
    ("port", "Port buffers"),
    ("spare", "Spare cells"),
    ("physical", "Fill, tap, decap and antenna cells"),
]
CLOCK_GROUPS = {"clock_tree", "clock_sram", "clock_gate"}
TRANSPARENT_GROUPS = {"logic", "tie", "clock_tree", "clock_sram", "hold", "repair", "port"}


# REPORT

def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.loads(read_text(path, "report"))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "period_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: figures has no {key}")
    levels = set()
    for item in report.get("checks", {}).get("levels", {}).get("items", []):
        levels.add(item.get("name"))
    return report, figures, levels


# POWER TABLE

def read_power(run):
    path = os.path.join(run, "power", "instances.tsv")
    lines = read_text(path, "power table").split("\n")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if lines[0].split("\t") != header:
        raise InputError(f"{path}:1: header is not {' '.join(header)}")
    if lines[-1] == "":
        lines.pop()
    else:
        raise InputError(f"{path}:{len(lines)}: last line has no newline, the file looks truncated")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields, 6 expected: {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: a power column is not a number: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * max(1.0, abs(total)) + 1e-12:
            raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


# ACTIVITY

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    density = {}
    for number, line in enumerate(read_text(path, "activity").split("\n"), start=1):
        line = line.strip()
        if not line:
            continue
        # The file ends in the loop that applies the array.
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot parse {line[:100]!r}")
        try:
            value = float(match.group(2))
            duty = float(match.group(3))
        except ValueError:
            raise InputError(f"{path}:{number}: density or duty is not a number: {line[:100]!r}")
        if value < 0 or not 0 <= duty <= 1:
            raise InputError(f"{path}:{number}: density or duty out of range: {line[:100]!r}")
        density[match.group(1).replace("\\", "")] = value
    else:
        raise InputError(f"{path}: no closing foreach, the file looks truncated")
    if not density:
        raise InputError(f"{path}: no activity lines")
    return density


# NETLIST

class Netlist:
    def __init__(self, path):
        self.path = path
        module = read_modules(path)[0]
        self.vectors = {name: bounds for _, name, bounds in module.declarations if bounds}
        self.ports = {}                 # bit -> input or output
        for kind, name, bounds in module.declarations:
            if kind in ("input", "output"):
                for bit in expand(name, bounds):
                    self.ports[bit] = kind
        self.aliases = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.aliases[self.resolve(target)] = self.resolve(source)

        # A bus pin is split into bits numbered from 0 at its right end.
        self.instances = {}             # name -> (cell, {pin: net})
        for name, (cell, connections) in module.instances.items():
            pins = {}
            for pin, bits in connections:
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[name] = (cell, pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def base_pin(pin):
    return pin.split("[")[0]


def standard(cell):
    return cell.startswith(STANDARD_PREFIX)


# CONNECTIVITY

class Graph:
    def __init__(self, netlist):
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)    # instance -> [(pin, net)]
        self.inputs = defaultdict(list)
        unknown = defaultdict(list)
        for bit, direction in netlist.ports.items():
            net = netlist.resolve(bit)
            if direction == "input":
                self.drive(net, ("", bit), netlist)
            else:
                self.loads[net].append(("", bit))
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = netlist.resolve(net)
                if standard(cell):
                    if base_pin(pin) in STANDARD_OUTPUTS:
                        self.drive(net, (name, pin), netlist)
                        self.outputs[name].append((pin, net))
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))
                else:
                    unknown[net].append((name, pin))
        # A macro pin is an output when nothing else drives its net.
        for net, pins in unknown.items():
            if net not in self.drivers and len(pins) == 1:
                name, pin = pins[0]
                self.drivers[net] = (name, pin)
                self.outputs[name].append((pin, net))
                continue
            if net not in self.drivers:
                raise InputError(f"{netlist.path}: net {net} has no driver but {len(pins)} macro pins")
            for name, pin in pins:
                self.loads[net].append((name, pin))
                self.inputs[name].append((pin, net))

    def drive(self, net, driver, netlist):
        if net in self.drivers:
            raise InputError(f"{netlist.path}: net {net} has two drivers, "
                             f"{self.drivers[net]} and {driver}")
        self.drivers[net] = driver


# CLASSIFICATION

def classify(name, cell, pins, levels):
    names = {base_pin(pin) for pin in pins}
    if PHYSICAL_CELL.search(cell):
        return "physical"
    if not standard(cell):
        return "level" if cell in levels else "sram"
    if name.startswith("spare_"):
        return "spare"
    if "GCLK" in names:
        return "clock_gate"
    if re.match(r"(clkbuf|clock)_", name):
        return "clock_tree"
    if re.search(r"_clock(_leaf\d+)?_buffer$", name):
        return "clock_sram"
    if re.match(r"hold\d", name):
        return "hold"
    if re.match(r"(rebuffer|split|fanout|max_cap|load_slew)\d", name):
        return "repair"
    if re.match(r"(input|output)\d", name):
        return "port"
    if "CLK" in names and names & {"Q", "Q_N"}:
        return "register"
    if names & {"L_HI", "L_LO"}:
        return "tie"
    return "logic"


class Units:
    def __init__(self, level):
        self.config = LEVELS[level]
        self.rules = []
        for pattern, unit, instances in self.config["rules"]:
            compiled = re.compile(pattern) if pattern else None
            self.rules.append((compiled, unit, instances))
        self.instances = {}

    def by_name(self, name):
        for compiled, unit, instances in self.rules:
            if compiled is None:
                continue
            match = compiled.match(name)
            if match:
                label = unit.format(*match.groups())
                self.instances[label] = instances.format(*match.groups())
                return label
        return self.config["own"]

    def rank(self, unit):
        for index, (_, label, instances) in enumerate(self.rules):
            if "{}" in label:
                prefix = label.split("{}")[0]
                if unit.startswith(prefix):
                    suffix = unit[len(prefix):]
                    return (index, int(suffix) if suffix.isdigit() else 0, unit)
            elif unit == label:
                self.instances.setdefault(unit, instances)
                return (index, 0, unit)
        return (len(self.rules), 0, unit)


def propagate(cells, successors, seeds):
    """Union of seed masks over each cell's successors, taken in topological order."""
    pending = {cell: 0 for cell in cells}
    for cell in cells:
        for successor in successors[cell]:
            pending[successor] += 1
    ready = [cell for cell in cells if pending[cell] == 0]
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for successor in successors[cell]:
            pending[successor] -= 1
            if pending[successor] == 0:
                ready.append(successor)
    looped = set(cells) - set(order)
    masks = {cell: seeds.get(cell, 0) for cell in looped}
    for cell in reversed(order):
        mask = seeds.get(cell, 0)
        for successor in successors[cell]:
            mask |= masks[successor]
        masks[cell] = mask
    return masks, looped


def attribute(netlist, graph, kinds, units, mode):
    """Units of the cells that have none by name, from the endpoints their fan-out reaches."""
    splits = units.config["splits"]
    transparent = [name for name, kind in kinds.items() if kind in TRANSPARENT_GROUPS]
    transparent_set = set(transparent)
    name_unit = {}
    for name, kind in kinds.items():
        if kind in ("register", "clock_gate", "sram", "level"):
            name_unit[name] = units.by_name(name)

    # FORWARD, TO REGISTER, CLOCK GATE AND SRAM INPUTS
    endpoints = 0
    unit_masks = defaultdict(int)
    forward_seeds = defaultdict(int)
    fanout = defaultdict(list)
    for name in transparent:
        for _, net in graph.outputs[name]:
            for load, pin in graph.loads[net]:
                if load in transparent_set:
                    fanout[name].append(load)
                elif load and kinds.get(load) in ("register", "clock_gate", "sram"):
                    unit = name_unit[load]
                    for pattern, split_pin, split_unit, _ in splits:
                        if pattern.match(load) and base_pin(pin) == split_pin:
                            unit = split_unit
                    bit = 1 << endpoints
                    endpoints += 1
                    unit_masks[unit] |= bit
                    forward_seeds[name] |= bit
    forward, forward_loops = propagate(transparent, fanout, forward_seeds)

    # BACKWARD, FROM REGISTER, CLOCK GATE AND SRAM OUTPUTS
    starts = 0
    start_masks = defaultdict(int)
    backward_seeds = defaultdict(int)
    fanin = defaultdict(list)
    for name in transparent:
        for _, net in graph.inputs[name]:
            driver = graph.drivers.get(net, ("", ""))[0]
            if driver in transparent_set:
                fanin[name].append(driver)
            elif driver and kinds.get(driver) in ("register", "clock_gate", "sram"):
                bit = 1 << starts
                starts += 1
                start_masks[name_unit[driver]] |= bit
                backward_seeds[name] |= bit
    backward, backward_loops = propagate(transparent, fanin, backward_seeds)

    connected = {}
    shared = []
    for name in transparent:
        counts = {unit: (forward[name] & mask).bit_count() for unit, mask in unit_masks.items()}
        counts = {unit: count for unit, count in counts.items() if count}
        if not counts:
            counts = {unit: (backward[name] & mask).bit_count() for unit, mask in start_masks.items()}
            counts = {unit: count for unit, count in counts.items() if count}
        if len(counts) > 1:
            shared.append(name)
        if counts:
            connected[name] = max(sorted(counts, key=units.rank), key=lambda unit: counts[unit])
        else:
            connected[name] = units.config["own"]

    # NAME OR CONNECTIVITY
    result = dict(name_unit)
    agreement = [0, 0]
    for name in transparent:
        synthesized = SYNTHESIZED.search(name)
        if kinds[name] not in ("logic", "tie") or (synthesized and "." not in name):
            result[name] = connected[name]
            continue
        unit = units.by_name(name)
        for _, _, split_unit, parent in splits:
            if unit == parent and connected[name] == split_unit:
                unit = split_unit
        if synthesized:
            agreement[0] += connected[name] == unit
            agreement[1] += 1
        result[name] = connected[name] if mode == "connectivity" else unit
    for name, kind in kinds.items():
        if kind == "spare":
            result[name] = SPARE_UNIT
        elif kind == "physical":
            result[name] = None
    return result, shared, agreement, forward_loops | backward_loops


# CLOCK SOURCES

def clock_source(graph, kinds, net, cache):
    seen = []
    while net not in cache:
        seen.append(net)
        driver, pin = graph.drivers.get(net, ("", ""))
        if not driver:
            found = ("port", pin or net)
            break
        kind = kinds.get(driver)
        if kind == "clock_gate":
            found = ("gate", driver)
            break
        connected = [input_net for _, input_net in graph.inputs[driver]]
        if kind in TRANSPARENT_GROUPS and len(connected) == 1:
            net = connected[0]
            continue
        found = ("cell", driver)
        break
    else:
        found = cache[net]
    for visited in seen:
        cache[visited] = found
    return found


# REGISTER CLOCK ENERGY

def clock_energy(registers, rows, density, netlist):
    """Internal energy per CLK transition of each flop type, from flops whose other pins never toggle."""
    samples = defaultdict(list)
    ratios = defaultdict(list)
    for name in registers:
        cell = rows[name][0]
        pins = netlist.instances[name][1]
        clock = density.get(f"{name}.CLK", 0.0)
        if clock <= 0:
            continue
        ratio = rows[name][1] / clock
        ratios[cell].append(ratio)
        others = [density.get(f"{name}.{pin}", 0.0) for pin, net in pins.items()
                  if net is not None and pin != "CLK"]
        if not any(others):
            samples[cell].append(ratio)
    energy = {}
    for cell, values in ratios.items():
        if samples[cell]:
            ordered = sorted(samples[cell])
            energy[cell] = (ordered[len(ordered) // 2], len(ordered), "idle")
        else:
            energy[cell] = (min(values), len(values), "lowest")
    return energy


# TABLES

def mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


def share(value, total):
    return f"{round(100 * value / total, 1) + 0.0:.1f} %" if total else ""


def toggles(values, period):
    return f"{sum(values) / len(values) * period:.3f}" if values else ""


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            prefix = "   * -" if index == 0 else "     -"
            text = str(cell)
            lines.append(f"{prefix} {text}" if text else prefix)
    lines.append("")
    return lines


def check_line(label, rows_sum, figure, failures, against="``power_mw``"):
    difference = round(rows_sum - figure, 4) + 0.0
    if abs(rows_sum - figure) >= TOLERANCE_MW:
        failures.append(f"{label}: rows add up to {rows_sum:.4f} mW, against {figure:.4f} mW")
    return (f"Check, {label}: the rows add up to {rows_sum:.4f} mW against {against} "
            f"{figure:.4f} mW, a difference of {difference:.4f} mW.")


def literal(text):
    return f"``{text}``"


def register_pattern(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


class Breakdown:
    def __init__(self, arguments):
        self.arguments = arguments
        self.run = arguments.run.rstrip("/")
        self.report, self.figures, levels = read_report(self.run)
        self.rows = read_power(self.run)
        self.density = read_activity(self.run)
        self.netlist = Netlist(os.path.join(self.run, "layout", "final.v"))
        self.graph = Graph(self.netlist)
        self.period = self.figures["period_ns"] * 1e-9
        self.failures = []
        self.classify(levels)
        self.lane_power()
        self.total = sum(self.power(name) for name in self.rows)
        self.registers = [name for name, kind in self.kinds.items() if kind == "register"]
        self.split_registers()
        self.units = Units(arguments.level)
        self.unit_of, self.shared, self.agreement, self.looped = attribute(
            self.netlist, self.graph, self.kinds, self.units, arguments.attribute)
        self.collect_groups()
        self.collect_units()
        self.lane = None
        if self.levels and arguments.lane_run:
            self.lane = Breakdown(argparse.Namespace(**{**vars(arguments), "run": arguments.lane_run,
                                                        "level": "lane", "lane_run": None}))
            self.failures += [f"lane run {self.lane.run}: {failure}" for failure in self.lane.failures]

    def classify(self, levels):
        missing = [name for name in self.netlist.instances if name not in self.rows]
        if missing:
            raise InputError(f"{len(missing)} instances of the netlist have no row in instances.tsv "
                             f"(first {missing[0]}), the table looks truncated")
        self.kinds = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if self.rows[name][0] != cell:
                raise InputError(f"instances.tsv gives {name} as {self.rows[name][0]}, the netlist as {cell}")
            self.kinds[name] = classify(name, cell, pins, levels)
        for name, (cell, *_) in self.rows.items():
            if name not in self.kinds:
                if not PHYSICAL_CELL.search(cell):
                    raise InputError(f"instance {name} ({cell}) of instances.tsv is not in the netlist")
                self.kinds[name] = "physical"

    def lane_power(self):
        # The top's table gives the lanes no power, and sign-off adds each lane's own figure.
        self.levels = sorted(name for name, kind in self.kinds.items() if kind == "level")
        self.level_power = {}
        self.level_source = ""
        if not self.levels or any(self.rows[name][4] for name in self.levels):
            return
        sram = sum(self.rows[name][4] for name, kind in self.kinds.items() if kind == "sram")
        each = (self.figures["macro_power_mw"] - sram) / len(self.levels)
        self.level_source = "the top's ``macro_power_mw`` shared evenly"
        if self.arguments.lane_run:
            lane_run = self.arguments.lane_run.rstrip("/")
            lane_each = read_report(lane_run)[1]["power_mw"]
            if abs(lane_each - each) * len(self.levels) >= TOLERANCE_MW:
                self.failures.append(f"{len(self.levels)} lanes at the lane run's {lane_each:.4f} mW differ "
                                     f"from the top's macro_power_mw {self.figures['macro_power_mw']:.4f} mW")
            each = lane_each
            self.level_source = f"the ``power_mw`` of the lane's run folder ``{lane_run}``"
        for name in self.levels:
            self.level_power[name] = each

    def power(self, name):
        return self.level_power.get(name, self.rows[name][4])

    def split_registers(self):
        self.energy = clock_energy(self.registers, self.rows, self.density, self.netlist)
        self.clock_part = {}
        for name in self.registers:
            cell = self.rows[name][0]
            estimate = self.energy[cell][0] * self.density.get(f"{name}.CLK", 0.0) if cell in self.energy else 0.0
            self.clock_part[name] = min(estimate, self.rows[name][1])

    def output_densities(self, name, pins=None):
        values = []
        for pin, _ in self.graph.outputs.get(name, []):
            key = f"{name}.{pin}"
            if (not pins or base_pin(pin) in pins) and key in self.density:
                values.append(self.density[key])
        return values

    def check(self, label, rows_sum, figure=None, against="``power_mw``"):
        figure = self.figures["power_mw"] if figure is None else figure
        return check_line(label, rows_sum, figure, self.failures, against)

    def text(self):
        arguments = self.arguments
        commit = f", commit {arguments.commit}" if arguments.commit else ""
        lines = [
            f".. Generated by flow/power_breakdown.py from {self.run} (run {arguments.name}); do not edit.",
            "",
            f"Run ``{arguments.name}``{commit}, sign-off run folder ``{self.run}``, design "
            f"``{self.report.get('name', '')}`` (``{self.report.get('top', '')}``). Its ``power_mw`` is "
            f"{self.figures['power_mw']:.3f} mW on the workload. Toggle rates are transitions per "
            f"{self.figures['period_ns']:g} ns clock cycle, in which a clock pin makes 2. Power is in mW.",
            "",
        ]
        if self.levels:
            lines += self.level_table()
        lines += self.unit_table()
        lines += self.group_table()
        if self.lane:
            lines += self.unit_group_table()
            lines += self.unit_unit_table()
        lines += self.report_table()
        lines += self.register_table()
        return "\n".join(lines).rstrip("\n") + "\n"

    # BY LEVEL

    def level_table(self):
        total = self.total
        lanes = sum(self.power(name) for name in self.levels)
        own = total - lanes
        table = [[literal(name), literal(self.rows[name][0]), mw(self.power(name)), share(self.power(name), total)]
                 for name in self.levels]
        table.append([f"Own cells of ``{self.report.get('top', '')}``", "", mw(own), share(own, total)])
        table.append(["**Unit**", "", f"**{mw(total)}**", "100.0 %"])
        return list_table("Power by level", ["Level", "Cell", "Power", "Share"], table) + [
            f"Each lane takes {self.level_source}. " + self.check("by level", lanes + own), ""]

    # BY UNIT

    def collect_units(self):
        column_of = {"level": "macro", "sram": "macro", "register": "register", "logic": "logic",
                     "tie": "logic", "hold": "buffer", "repair": "buffer", "port": "buffer"}
        for kind in CLOCK_GROUPS:
            column_of[kind] = "clock"
        self.unit_power = defaultdict(lambda: defaultdict(float))
        self.unit_cells = defaultdict(int)
        for name, kind in self.kinds.items():
            unit = self.unit_of.get(name)
            if unit is not None:
                self.unit_cells[unit] += 1
                self.unit_power[unit][column_of.get(kind, "other")] += self.power(name)
        ordered = sorted((unit for unit in self.unit_power if unit != SPARE_UNIT), key=self.units.rank)
        self.unit_order = ordered + ([SPARE_UNIT] if SPARE_UNIT in self.unit_power else [])

    def unit_table(self):
        columns = ["macro", "register", "logic", "clock", "buffer"]
        table = []
        for unit in self.unit_order:
            values = self.unit_power[unit]
            instances = self.units.instances.get(unit, "``spare_*``" if unit == SPARE_UNIT else "")
            table.append([unit, instances, self.unit_cells[unit]]
                         + [mw(values[column]) if unit != SPARE_UNIT else "" for column in columns]
                         + [mw(sum(values.values())), share(sum(values.values()), self.total)])
        unit_sum = sum(sum(values.values()) for values in self.unit_power.values())
        functional = [unit for unit in self.unit_order if unit != SPARE_UNIT]
        table.append(["**Total**", "", sum(self.unit_cells.values())]
                     + [mw(sum(self.unit_power[unit][column] for unit in functional)) for column in columns]
                     + [f"**{mw(unit_sum)}**", "100.0 %"])
        lines = list_table("Power by unit",
                           ["Unit", "RTL instances", "Cells", "Lanes" if self.levels else "SRAM", "Registers",
                            "Logic", "Clock network", "Buffers", "Total", "Share"], table)
        return lines + [self.unit_rule(), "", self.check("by unit", unit_sum), ""]

    def unit_unit_table(self):
        count = len(self.levels)
        table = []
        unit_sum = 0.0
        for level, breakdown, factor in (("Lane", self.lane, count), ("Top", self, 1)):
            for unit in breakdown.unit_order:
                if breakdown is self and unit == self.units.by_name(self.levels[0]):
                    continue
                power = factor * sum(breakdown.unit_power[unit].values())
                unit_sum += power
                table.append([level, unit, mw(power), share(power, self.total)])
        table.append(["**Unit**", "", f"**{mw(unit_sum)}**", "100.0 %"])
        lines = list_table("Power of the unit by unit",
                           ["Level", "Unit", "Power", "Share"], table)
        return lines + [f"A lane's row is {count} times that unit in the lane's run folder. "
                        + self.check("unit by unit", unit_sum), ""]

    def unit_rule(self):
        config = self.units.config
        rule = "Registers, clock gates and macros belong to the unit in their instance name. "
        if self.arguments.attribute == "name":
            rule += ("A gate that synthesis named inside a unit belongs to that unit. Each other gate, and "
                     "every cell that the router added (clock tree, hold, repair and port buffers), goes by "
                     "connectivity. ")
        else:
            rule += ("Every other cell goes by connectivity, whatever its name. ")
        rule += ("We walk its fan-out through gates and buffers to the inputs "
                 "of registers, clock gates and SRAMs, and it goes to the unit with the most such endpoints. "
                 "A cell that reaches none goes by its fan-in, to the unit with the most register, clock gate "
                 f"and SRAM outputs, and otherwise to {config['own'].lower()}. ")
        if config["splits"]:
            rule += ("A gate that goes mostly to the D pins of the ``u_gather.corners`` registers counts as "
                     "crossbar. The corner registers themselves stay in the gather. ")
        if self.levels:
            rule += ("Lane pins and output ports do not count as endpoints, so the lanes' row holds the "
                     "lanes alone. ")
        shared_power = sum(self.power(name) for name in self.shared)
        rule += (f"{len(self.shared)} cells ({mw(shared_power)} mW) reach more than one unit. "
                 "The spare cells are a row of their own.")
        agreed, named = self.agreement
        if named:
            rule += (f" For {named} gates that carry a unit in their name, connectivity gives the same "
                     f"unit for {agreed} ({100 * agreed / named:.1f} %).")
        if self.looped:
            rule += f" {len(self.looped)} cells lie on loops and count only their direct endpoints."
        return rule

    # BY GROUP

    def collect_groups(self):
        self.group_power = defaultdict(float)
        self.group_parts = defaultdict(lambda: [0.0, 0.0, 0.0])
        self.group_cells = defaultdict(int)
        self.group_outputs = defaultdict(list)
        for name, kind in self.kinds.items():
            cell, internal, switching, leakage, total = self.rows[name]
            if kind == "register":
                clock = self.clock_part[name]
                self.group_power["register_clock"] += clock
                self.group_power["register_data"] += total - clock
                self.group_parts["register_clock"][0] += clock
                for index, value in enumerate((internal - clock, switching, leakage)):
                    self.group_parts["register_data"][index] += value
                self.group_cells["register_clock"] += 1
                if f"{name}.CLK" in self.density:
                    self.group_outputs["register_clock"].append(self.density[f"{name}.CLK"])
                self.group_outputs["register_data"] += self.output_densities(name)
                continue
            self.group_power[kind] += self.power(name)
            self.group_cells[kind] += 1
            if kind != "level":
                for index, value in enumerate((internal, switching, leakage)):
                    self.group_parts[kind][index] += value
            if kind != "physical":
                self.group_outputs[kind] += self.output_densities(name)

    def group_table(self):
        table = []
        for kind, label in GROUPS:
            if kind not in self.group_power:
                continue
            power = self.group_power[kind]
            parts = ["", "", ""] if kind == "level" else [mw(value) for value in self.group_parts[kind]]
            cells = "(same)" if kind == "register_data" else self.group_cells[kind]
            table.append([label, cells, mw(power), share(power, self.total)] + parts
                         + [toggles(self.group_outputs[kind], self.period)])
        group_sum = sum(self.group_power.values())
        table.append(["**Total**", sum(self.group_cells.values()), f"**{mw(group_sum)}**", "100.0 %"]
                     + [mw(sum(values[index] for values in self.group_parts.values())) for index in range(3)]
                     + [""])
        lines = list_table("Power by group",
                           ["Group", "Cells", "Power", "Share", "Internal", "Switching", "Leakage",
                            "Output toggles per cycle"], table)
        return lines + [self.group_notes(), "", self.check("by group", group_sum), ""]

    def unit_group_table(self):
        count = len(self.levels)
        lane = self.lane.group_power
        table = []
        unit_sum = 0.0
        for kind, label in GROUPS:
            if kind == "level" or (kind not in lane and kind not in self.group_power):
                continue
            combined = count * lane.get(kind, 0.0) + self.group_power.get(kind, 0.0)
            unit_sum += combined
            table.append([label, mw(count * lane.get(kind, 0.0)), mw(self.group_power.get(kind, 0.0)),
                          mw(combined), share(combined, self.total)])
        table.append(["**Total**", mw(count * self.lane.total), mw(self.total - count * self.lane.total),
                      f"**{mw(unit_sum)}**", "100.0 %"])
        lines = list_table("Power of the unit by group",
                           ["Group", f"{count} lanes", "Top's own cells", "Unit", "Share"], table)
        return lines + [f"The lanes' columns are {count} times the groups of the lane's run folder "
                        f"``{self.lane.run}``. " + self.check("unit by group", unit_sum), ""]

    def group_notes(self):
        clock_network = sum(self.group_power[kind] for kind in CLOCK_GROUPS)
        with_pins = clock_network + self.group_power["register_clock"]
        notes = [f"The clock network in all (tree buffers, SRAM clock buffers and clock gates) draws "
                 f"{mw(clock_network)} mW ({share(clock_network, self.total)}), and with the registers' "
                 f"clock pins {mw(with_pins)} mW ({share(with_pins, self.total)})."]
        estimates = []
        for cell, (value, count, how) in sorted(self.energy.items()):
            if how == "idle":
                estimates.append(f"{literal(cell)} {value * 1e12:.2f} fJ per CLK transition, the median of "
                                 f"{count} flops whose other pins never toggle")
            else:
                estimates.append(f"{literal(cell)} {value * 1e12:.2f} fJ, the lowest of its {count} clocked "
                                 f"flops, because none of them is idle (an upper bound)")
        if estimates:
            notes.append("The clock-pin part of a register is its CLK pin's transition rate times the internal "
                         "energy per CLK transition of its flop type, and the data part is the rest of its "
                         "power. The energy per transition comes from flops that are clocked but whose other "
                         "pins never toggle: " + "; ".join(estimates) + ".")
        notes.append("The toggle rate of the clock-pin row is that of the registers' CLK pins, and that of "
                     "the data row is that of their Q pins. The other rows average the cells' output pins.")
        if self.levels:
            notes.append("The lanes' row holds their figures from sign-off, so it has no internal, switching "
                         "or leakage part here. Its toggle rate is that of the lanes' output pins.")
        return " ".join(notes)

    # AGAINST THE REPORT

    def report_table(self):
        group = self.group_power
        spare_registers = sum(self.power(name) for name, kind in self.kinds.items()
                              if kind == "spare" and "CLK" in self.netlist.instances.get(name, ("", {}))[1])
        comparison = [
            ("macro_power_mw", "lanes and SRAM macros", group["level"] + group["sram"]),
            ("clock_power_mw", "clock network", sum(group[kind] for kind in CLOCK_GROUPS)),
            ("sequential_power_mw", "registers and spare flops",
             group["register_clock"] + group["register_data"] + spare_registers),
            ("combinational_power_mw", "logic, tie cells, buffers and other spare cells",
             sum(group[kind] for kind in ("logic", "tie", "hold", "repair", "port", "physical", "spare"))
             - spare_registers),
        ]
        table = [[literal(key), groups, mw(self.figures[key]), mw(value),
                  f"{round(value - self.figures[key], 4) + 0.0:.4f}"]
                 for key, groups, value in comparison if isinstance(self.figures.get(key), (int, float))]
        return list_table("Groups against the report's own figures",
                          ["Figure", "Groups", "Report", "Groups here", "Difference"], table)

    # REGISTERS

    def clock_sources(self):
        cache = {}
        sources = {}
        for name in self.registers:
            net = self.netlist.instances[name][1].get("CLK")
            sources[name] = ("port", "none") if net is None else clock_source(
                self.graph, self.kinds, self.netlist.resolve(net), cache)
        return sources

    def q_toggles(self, name):
        return sum(self.output_densities(name, {"Q", "Q_N"})) * self.period

    def register_table(self):
        patterns = defaultdict(list)
        for name in self.registers:
            patterns[register_pattern(name)].append(name)
        self.sources = self.clock_sources()
        summary = []
        for pattern, names in patterns.items():
            sources = {self.sources[name] for name in names}
            gates = [source for kind, source in sources if kind == "gate"]
            if len(sources) == 1:
                kind, source = next(iter(sources))
                clock = f"gated, ``{re.sub(r'[.]u_gate$', '', source)}``" if kind == "gate" else literal(source)
            elif len(gates) == len(sources):
                clock = f"gated, {len(gates)} gates"
            else:
                clock = "mixed"
            clocks = [self.density.get(f"{name}.CLK", 0.0) for name in names]
            outputs = [value for name in names for value in self.output_densities(name, {"Q", "Q_N"})]
            power = sum(self.power(name) for name in names)
            summary.append((power, pattern, names, clock, clocks, outputs))
        summary.sort(key=lambda item: (-item[0], item[1]))
        table = []
        for power, pattern, names, clock, clocks, outputs in summary[:REGISTER_ROWS]:
            table.append([literal(pattern), self.unit_of[names[0]], len(names), mw(power),
                          mw(sum(self.clock_part[name] for name in names)), clock,
                          f"{sum(clocks) / len(clocks) / 2e6:.1f}", toggles(outputs, self.period)])
        rest = summary[REGISTER_ROWS:]
        if rest:
            names = [name for item in rest for name in item[2]]
            table.append([f"Other registers ({len(rest)} patterns)", "", len(names),
                          mw(sum(item[0] for item in rest)), mw(sum(self.clock_part[name] for name in names)),
                          "", "", ""])
        register_sum = sum(item[0] for item in summary)
        table.append(["**Total**", "", len(self.registers), f"**{mw(register_sum)}**",
                      mw(sum(self.clock_part.values())), "", "", ""])
        lines = list_table("Registers by name, largest first",
                           ["Register", "Unit", "Bits", "Power", "Clock pin", "Clock", "Clock rate (MHz)",
                            "Q toggles per cycle"], table)
        full_rate = 2.0 / self.period
        every = [name for name in self.registers if self.density.get(f"{name}.CLK", 0.0) >= 0.999 * full_rate]
        quiet = [name for name in every if self.q_toggles(name) < QUIET_TOGGLES]
        still = [name for name in quiet if not self.q_toggles(name)]
        register_groups = self.group_power["register_clock"] + self.group_power["register_data"]
        lines += [
            f"The clock column names the port or clock gate at the root of the register's clock, and the "
            f"clock rate is that of its rising edges. Of the {len(self.registers)} registers, {len(every)} are "
            f"clocked on every cycle ({mw(sum(self.power(name) for name in every))} mW). Of these, {len(quiet)} "
            f"make fewer than {QUIET_TOGGLES:g} Q transitions per cycle "
            f"({mw(sum(self.power(name) for name in quiet))} mW, of which "
            f"{mw(sum(self.clock_part[name] for name in quiet))} mW at the clock pin), and {len(still)} of "
            f"these never change Q in the workload ({mw(sum(self.power(name) for name in still))} mW).",
            "",
            self.check("registers", register_sum, register_groups, "the registers' rows of the group table"),
            "",
        ]
        return lines + self.quiet_table(quiet) + self.gate_table()

    def quiet_table(self, quiet):
        if not quiet:
            return []
        patterns = defaultdict(list)
        for name in quiet:
            patterns[register_pattern(name)].append(name)
        summary = sorted(((sum(self.power(name) for name in names), pattern, names)
                          for pattern, names in patterns.items()), key=lambda item: (-item[0], item[1]))
        table = []
        for power, pattern, names in summary[:QUIET_ROWS]:
            table.append([literal(pattern), self.unit_of[names[0]], len(names), mw(power),
                          mw(sum(self.clock_part[name] for name in names)),
                          f"{max(self.q_toggles(name) for name in names):.3f}"])
        rest = [name for item in summary[QUIET_ROWS:] for name in item[2]]
        if rest:
            table.append([f"Others ({len(summary) - QUIET_ROWS} patterns)", "", len(rest),
                          mw(sum(self.power(name) for name in rest)),
                          mw(sum(self.clock_part[name] for name in rest)), ""])
        table.append(["**Total**", "", len(quiet), f"**{mw(sum(self.power(name) for name in quiet))}**",
                      mw(sum(self.clock_part[name] for name in quiet)), ""])
        return list_table(f"Registers clocked on every cycle with fewer than {QUIET_TOGGLES:g} Q transitions "
                          f"per cycle", ["Register", "Unit", "Bits", "Power", "Clock pin",
                                         "Most Q toggles per cycle of a bit"], table)

    def gate_table(self):
        gates = sorted(name for name, kind in self.kinds.items() if kind == "clock_gate")
        if not gates:
            return []
        behind = defaultdict(list)
        for name, (kind, source) in self.sources.items():
            if kind == "gate":
                behind[source].append(name)
        table = []
        for gate in gates:
            names = behind[gate]
            table.append([literal(re.sub(r"[.]u_gate$", "", gate)), self.unit_of[gate], len(names),
                          mw(sum(self.power(name) for name in names)),
                          toggles([self.density.get(f"{gate}.GATE", 0.0)], self.period),
                          f"{self.density.get(f'{gate}.GCLK', 0.0) / 2e6:.1f}"])
        return list_table("Clock gates", ["Gate", "Unit", "Registers", "Register power",
                                          "Enable toggles per cycle", "Gated clock rate (MHz)"], table) + [
            "An enable that never toggles holds the gate open (gated clock at the full rate) or shut "
            "(gated clock at 0 MHz) for the whole workload.", ""]


# COMPARISON

def change(before, after):
    difference = f"{round(after - before, 3) + 0.0:+.3f}"
    # Leave the percentage out where the earlier figure shows as 0.000, because a few pW would give noise.
    percent = f"{round(100 * (after - before) / before, 1) + 0.0:+.1f} %" if round(before, 3) else ""
    return [difference, percent]


def register_summary(run):
    patterns = defaultdict(list)
    for name in run.registers:
        patterns[register_pattern(name)].append(name)
    summary = {}
    for pattern, names in patterns.items():
        clocks = [run.density.get(f"{name}.CLK", 0.0) for name in names]
        outputs = [value for name in names for value in run.output_densities(name, {"Q", "Q_N"})]
        summary[pattern] = (sum(run.power(name) for name in names), len(names), run.unit_of[names[0]],
                            f"{sum(clocks) / len(clocks) / 2e6:.1f}", toggles(outputs, run.period))
    return summary


class Comparison:
    def __init__(self, arguments):
        self.arguments = arguments
        earlier = argparse.Namespace(**{**vars(arguments), "run": arguments.before, "name": arguments.before_name,
                                        "commit": arguments.before_commit, "lane_run": arguments.before_lane_run})
        self.runs = [self.load(earlier), self.load(arguments)]
        self.names = [earlier.name, arguments.name]
        self.commits = [earlier.commit, arguments.commit]
        self.failures = [f"run {name}: {failure}"
                         for name, run in zip(self.names, self.runs) for failure in run.failures]

    @staticmethod
    def load(arguments):
        try:
            return Breakdown(arguments)
        except InputError as error:
            folder = "" if arguments.run in str(error) else f" ({arguments.run})"
            raise InputError(f"run {arguments.name}{folder}: {error}")

    def check(self, label, sums, figures=None, against="``power_mw``"):
        if figures is None:
            figures = [run.figures["power_mw"] for run in self.runs]
        sentences = [check_line(f"{label}, {name}", rows_sum, figure, self.failures, against)
                     for name, rows_sum, figure in zip(self.names, sums, figures)]
        sentences.append(check_line(f"{label}, difference", sums[1] - sums[0], figures[1] - figures[0],
                                    self.failures, f"the difference of {against}"))
        return " ".join(sentences)

    def power_columns(self, title):
        return [title] + self.names + ["Difference", "Change"]

    def power_cells(self, values):
        return [mw(value) for value in values] + change(*values)

    def total_cells(self, sums):
        return [f"**{mw(value)}**" for value in sums] + change(*sums)

    def text(self):
        earlier, later = self.runs
        runs = []
        for name, commit, run in zip(self.names, self.commits, self.runs):
            commit = f", commit {commit}" if commit else ""
            runs.append(f"``{name}``{commit}, sign-off run folder ``{run.run}``, design "
                        f"``{run.report.get('name', '')}`` (``{run.report.get('top', '')}``)")
        figures = [run.figures["power_mw"] for run in self.runs]
        periods = [run.figures["period_ns"] for run in self.runs]
        if periods[0] == periods[1]:
            cycle = f"{periods[0]:g} ns clock cycle"
        else:
            cycle = f"clock cycle ({periods[0]:g} ns in {self.names[0]}, {periods[1]:g} ns in {self.names[1]})"
        difference, percent = change(*figures)
        lines = [
            f".. Generated by flow/power_breakdown.py from {earlier.run} (run {self.names[0]}) and "
            f"{later.run} (run {self.names[1]}); do not edit.",
            "",
            f"The earlier run is {runs[0]}, and the later run is {runs[1]}. Their ``power_mw`` is "
            f"{figures[0]:.3f} mW and {figures[1]:.3f} mW on the workload, a change of {difference} mW"
            + (f" ({percent})." if percent else ".")
            + " Differences are the later run less the earlier one, and the change is in percent of the "
            "earlier run. A unit, group or register that only one run has counts 0 mW in the other. "
            f"Toggle rates are transitions per {cycle}, in which a clock pin makes 2. Power is in mW.",
            "",
        ]
        if earlier.levels or later.levels:
            lines += self.level_table()
        lines += self.unit_table()
        lines += self.group_table()
        if earlier.lane and later.lane:
            lines += self.unit_group_table()
            lines += self.unit_unit_table()
        lines += self.register_table()
        return "\n".join(lines).rstrip("\n") + "\n"

    # BY LEVEL

    def level_table(self):
        lanes = [sum(run.power(name) for name in run.levels) for run in self.runs]
        own = [run.total - value for run, value in zip(self.runs, lanes)]
        counts = sorted({len(run.levels) for run in self.runs})
        top = self.runs[1].report.get("top", "")
        table = [
            [f"{' or '.join(str(count) for count in counts)} lanes"] + self.power_cells(lanes),
            [f"Own cells of ``{top}``"] + self.power_cells(own),
            ["**Unit**"] + self.total_cells([sum(pair) for pair in zip(lanes, own)]),
        ]
        sources = " ".join(f"In {name} each lane takes {run.level_source}."
                           for name, run in zip(self.names, self.runs) if run.levels)
        return list_table("Power by level", self.power_columns("Level"), table) + [
            sources + " " + self.check("by level", [sum(pair) for pair in zip(lanes, own)]), ""]

    # BY UNIT

    def unit_order(self, runs):
        units = set()
        for run in runs:
            units |= set(run.unit_power)
        ordered = sorted((unit for unit in units if unit != SPARE_UNIT), key=runs[1].units.rank)
        return ordered + ([SPARE_UNIT] if SPARE_UNIT in units else [])

    def unit_table(self):
        table = []
        sums = [0.0, 0.0]
        for unit in self.unit_order(self.runs):
            values = [sum(run.unit_power.get(unit, {}).values()) for run in self.runs]
            sums = [total + value for total, value in zip(sums, values)]
            table.append([unit] + self.power_cells(values))
        table.append(["**Total**"] + self.total_cells(sums))
        return list_table("Power by unit", self.power_columns("Unit"), table) + [
            "Cells go to units by the same rules as in the breakdown of a single run. "
            + self.check("by unit", sums), ""]

    def unit_unit_table(self):
        lanes = [run.lane for run in self.runs]
        counts = [len(run.levels) for run in self.runs]
        table = []
        sums = [0.0, 0.0]
        for level, breakdowns, factors in (("Lane", lanes, counts), ("Top", self.runs, [1, 1])):
            for unit in self.unit_order(breakdowns):
                if level == "Top" and unit == self.runs[1].units.by_name(self.runs[1].levels[0]):
                    continue
                values = [factor * sum(run.unit_power.get(unit, {}).values())
                          for run, factor in zip(breakdowns, factors)]
                sums = [total + value for total, value in zip(sums, values)]
                table.append([level, unit] + self.power_cells(values))
        table.append(["**Unit**", ""] + self.total_cells(sums))
        return list_table("Power of the unit by unit", ["Level"] + self.power_columns("Unit"), table) + [
            "A lane's row is the number of lanes times that unit in the lane's run folder ("
            + ", ".join(f"``{lane.run}`` for {name}" for name, lane in zip(self.names, lanes)) + "). "
            + self.check("unit by unit", sums), ""]

    # BY GROUP

    def group_table(self):
        table = []
        sums = [0.0, 0.0]
        for kind, label in GROUPS:
            if not any(kind in run.group_power for run in self.runs):
                continue
            values = [run.group_power.get(kind, 0.0) for run in self.runs]
            sums = [total + value for total, value in zip(sums, values)]
            rates = [toggles(run.group_outputs.get(kind, []), run.period) for run in self.runs]
            table.append([label] + self.power_cells(values) + rates)
        table.append(["**Total**"] + self.total_cells(sums) + ["", ""])
        header = self.power_columns("Group") + [f"Output toggles per cycle, {name}" for name in self.names]
        return list_table("Power by group", header, table) + [
            "The toggle rate of the clock-pin row is that of the registers' CLK pins, and that of the data "
            "row is that of their Q pins. The other rows average the cells' output pins. "
            + self.check("by group", sums), ""]

    def unit_group_table(self):
        table = []
        sums = [0.0, 0.0]
        for kind, label in GROUPS:
            if kind == "level":
                continue
            if not any(kind in run.group_power or kind in run.lane.group_power for run in self.runs):
                continue
            values = [len(run.levels) * run.lane.group_power.get(kind, 0.0) + run.group_power.get(kind, 0.0)
                      for run in self.runs]
            sums = [total + value for total, value in zip(sums, values)]
            table.append([label] + self.power_cells(values))
        table.append(["**Total**"] + self.total_cells(sums))
        return list_table("Power of the unit by group", self.power_columns("Group"), table) + [
            "Each row is the group in the lane's run folder times the number of lanes, plus the group in "
            "the top's own cells. " + self.check("unit by group", sums), ""]

    # REGISTERS

    def register_table(self):
        summaries = [register_summary(run) for run in self.runs]
        patterns = set(summaries[0]) | set(summaries[1])
        empty = (0.0, 0, "", "", "")
        rows = []
        for pattern in patterns:
            entries = [summary.get(pattern, empty) for summary in summaries]
            rows.append((abs(entries[1][0] - entries[0][0]), pattern, entries))
        rows.sort(key=lambda item: (-item[0], item[1]))
        table = []
        for _, pattern, (before, after) in rows[:CHANGED_ROWS]:
            bits = str(after[1]) if before[1] == after[1] else f"{before[1]} / {after[1]}"
            table.append([literal(pattern), after[2] or before[2], bits]
                         + self.power_cells([before[0], after[0]])
                         + [before[3], after[3], before[4], after[4]])
        rest = rows[CHANGED_ROWS:]
        if rest:
            values = [sum(entries[index][0] for _, _, entries in rest) for index in range(2)]
            table.append([f"Other registers ({len(rest)} patterns)", "", ""] + self.power_cells(values)
                         + ["", "", "", ""])
        sums = [sum(entry[0] for entry in summary.values()) for summary in summaries]
        counts = [len(run.registers) for run in self.runs]
        bits = str(counts[1]) if counts[0] == counts[1] else f"{counts[0]} / {counts[1]}"
        table.append(["**Total**", "", bits] + self.total_cells(sums) + ["", "", "", ""])
        header = (["Register", "Unit", "Bits"] + [f"Power, {name}" for name in self.names] + ["Difference", "Change"]
                  + [f"Clock rate (MHz), {name}" for name in self.names]
                  + [f"Q toggles per cycle, {name}" for name in self.names])
        groups = [run.group_power["register_clock"] + run.group_power["register_data"] for run in self.runs]
        return list_table(f"Registers whose power changed most, the largest {CHANGED_ROWS} changes first",
                          header, table) + [
            "Where the two runs have different numbers of bits, both are given, the earlier first. The clock "
            "rate is that of the register's rising edges, averaged over its bits. "
            + self.check("registers", sums, groups, "the registers' rows of the group table"), ""]


# MAIN

def write_result(program, text, failures, path):
    for failure in failures:
        print(f"{program}: error: {failure}", file=sys.stderr)
    if failures:
        return 1
    if path:
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Power of one sign-off run folder by level, unit, group and register, or of two "
                    "run folders side by side with --before.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--name", required=True, help="run name for the text, for example release-1.1")
    parser.add_argument("--commit", help="commit of the run, for the text")
    parser.add_argument("--lane-run",
                        help="sign-off run folder of the lane, whose power_mw each lane instance takes")
    parser.add_argument("--attribute", choices=["name", "connectivity"], default="name",
                        help="unit of a synthesized gate that carries a hierarchical name")
    parser.add_argument("--output", help="file to write instead of stdout")
    parser.add_argument("--before", help="earlier sign-off run folder to compare the run with")
    parser.add_argument("--before-name", help="name of the earlier run, required with --before")
    parser.add_argument("--before-commit", help="commit of the earlier run")
    parser.add_argument("--before-lane-run", help="sign-off run folder of the earlier run's lane")
    arguments = parser.parse_args()

    # COMPARISON OPTIONS
    earlier = [option for option in ("before_name", "before_commit", "before_lane_run")
               if getattr(arguments, option)]
    if not arguments.before and earlier:
        parser.error(f"--{earlier[0].replace('_', '-')} needs --before")
    if arguments.before and not arguments.before_name:
        parser.error("--before needs --before-name")
    if arguments.before and bool(arguments.lane_run) != bool(arguments.before_lane_run):
        parser.error("--lane-run and --before-lane-run must be given together, because the lanes' power "
                     "would otherwise come from different sources")

    try:
        breakdown = Comparison(arguments) if arguments.before else Breakdown(arguments)
        text = breakdown.text()
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    return write_result("power_breakdown", text, breakdown.failures, arguments.output)


if __name__ == "__main__":
    sys.exit(main())
