#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tkinter
import tomllib

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.MULTILINE)
MEAN_MARK = "@mean_arrival"
CLOCK_MARK = "clock:"
SUPPLY_NAMES = ("VDD", "VSS")


class Fault(Exception):
    pass


# PORTS
# The bit names of a level's ports in declaration order, from its netlist.
def netlist_ports(path, module):
    if not os.path.isfile(path):
        raise Fault(f"no netlist {path}")
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not match:
        raise Fault(f"{path} holds no module {module}")
    ports = []
    for direction, msb, lsb, names in PORT_DECLARATION.findall(match.group(1)):
        for name in names.replace(",", " ").split():
            if name in SUPPLY_NAMES:
                continue
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) - step, -step)]
            else:
                bits = [name]
            ports.extend((bit, name, direction) for bit in bits)
    if not ports:
        raise Fault(f"{path}: module {module} declares no ports")
    return ports


def glob_pattern(pattern):
    parts = [".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern]
    return re.compile("".join(parts) + r"\Z")


# CONSTRAINTS
# Each SDC of a mode is evaluated in a Tcl interpreter whose timing commands
# only record their arguments. The sign-off helpers that place the reference
# at the mean register arrival are left out, and at_mean_arrival marks it.
class Constraints:
    def __init__(self, ports, constraints_dir):
        self.ports = ports
        self.bits = [bit for bit, _, _ in ports]
        self.constraints_dir = os.path.realpath(constraints_dir)
        self.clocks = {}
        self.derates = {}
        self.driving = {}
        self.loads = {}
        self.case = {}
        self.delays = {"input": {}, "output": {}}
        self.origin = {"input": {}, "output": {}}
        self.calls = 0
        self.max_delays = []
        self.false_paths = []
        self.error = None

    # OBJECTS
    def objects(self, text):
        return list(self.tcl.splitlist(text))

    def get_ports(self, *patterns):
        found = []
        for pattern in [p for text in patterns for p in self.tcl.splitlist(text)]:
            if pattern.startswith("-"):
                raise Fault(f"get_ports {pattern} is not read")
            expression = glob_pattern(pattern)
            hits = [bit for bit, base, _ in self.ports if expression.match(bit) or base == pattern]
            if not hits:
                raise Fault(f"get_ports {pattern} matches no port")
            found.extend(hit for hit in hits if hit not in found)
        return " ".join(found)

    def get_clocks(self, *names):
        found = []
        for name in [n for text in names for n in self.tcl.splitlist(text)]:
            if name not in self.clocks:
                raise Fault(f"get_clocks {name} names no clock")
            found.append(CLOCK_MARK + name)
        return " ".join(found)

    def all_ports(self, direction):
        return " ".join(bit for bit, _, kind in self.ports if kind == direction)

    # COMMANDS
    def create_clock(self, *args):
        options, objects = self.options(args, {"-name": 1, "-period": 1, "-waveform": 1})
        port = self.objects(objects[0]) if objects else []
        name = options.get("-name", port[0] if port else None)
        if "-period" not in options or len(port) != 1:
            raise Fault(f"create_clock {' '.join(args)}: one port and a period are read")
        self.clocks[name] = {"port": port[0], "period": float(options["-period"])}
        return ""

    def set_clock_uncertainty(self, *args):
        options, objects = self.options(args, {"-setup": 0, "-hold": 0})
        value, clocks = self.value_and_objects(objects, "set_clock_uncertainty")
        sides = [side for side in ("setup", "hold") if f"-{side}" in options] or ["setup", "hold"]
        for clock in clocks:
            for side in sides:
                self.clocks[self.clock_name(clock)][f"{side}_uncertainty"] = value
        return ""

    def set_timing_derate(self, *args):
        options, objects = self.options(args, {"-early": 0, "-late": 0, "-cell_delay": 0, "-net_delay": 0})
        if len(objects) != 1:
            raise Fault(f"set_timing_derate {' '.join(args)}: only a global derate is read")
        for side in [s for s in ("early", "late") if f"-{s}" in options] or ["early", "late"]:
            for kind in [k for k in ("cell", "net") if f"-{k}_delay" in options] or ["cell", "net"]:
                self.derates[f"{side}_{kind}"] = float(objects[0])
        return ""

    def set_driving_cell(self, *args):
        options, objects = self.options(args, {"-lib_cell": 1, "-pin": 1})
        for text in objects:
            for port in self.objects(text):
                self.driving[port] = (options.get("-lib_cell"), options.get("-pin"))
        return ""

    def set_load(self, *args):
        value, ports = self.value_and_objects(args, "set_load")
        for port in ports:
            self.loads[port] = value
        return ""

    def set_case_analysis(self, *args):
        value, ports = self.value_and_objects(args, "set_case_analysis")
        for port in ports:
            self.case[port] = int(value)
        return ""

    def set_input_delay(self, *args):
        return self.set_delay("input", args)

    def set_output_delay(self, *args):
        return self.set_delay("output", args)

    def set_delay(self, kind, args):
        options, objects = self.options(args, {"-clock": 1, "-reference_pin": 1, "-max": 0, "-min": 0,
                                               "-add_delay": 0})
        value, ports = self.value_and_objects(objects, f"set_{kind}_delay")
        clock = options.get("-clock")
        if clock is None:
            raise Fault(f"set_{kind}_delay {' '.join(args)}: a delay without a clock is not read")
        clock = self.clock_name(clock)
        reference = options.get("-reference_pin")
        if reference not in (None, MEAN_MARK):
            raise Fault(f"set_{kind}_delay: reference pin {reference} is not read")
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        self.calls += 1
        for port in ports:
            found = self.delays[kind].setdefault(port, {})
            if "-add_delay" not in options:
                for other in [key for key in found if key != clock]:
                    del found[other]
            entry = found.setdefault(clock, {})
            for side in sides:
                entry[side] = (value, reference)
            self.origin[kind].setdefault(port, self.calls)
        return ""

    def set_max_delay(self, *args):
        options, objects = self.options(args, {"-from": 1, "-to": 1, "-ignore_clock_latency": 0})
        if len(objects) != 1:
            raise Fault(f"set_max_delay {' '.join(args)}: one value is read")
        self.max_delays.append({"value": float(objects[0]),
                                "from": self.objects(options.get("-from", "")),
                                "to": self.objects(options.get("-to", "")),
                                "ignore_clock_latency": "-ignore_clock_latency" in options})
        return ""

    def set_false_path(self, *args):
        options, objects = self.options(args, {"-from": 1, "-to": 1, "-setup": 0, "-hold": 0})
        if objects:
            raise Fault(f"set_false_path {' '.join(args)}: only -from and -to are read")
        self.false_paths.append({"from": self.objects(options.get("-from", "")),
                                 "to": self.objects(options.get("-to", "")),
                                 "setup": "-hold" not in options, "hold": "-setup" not in options})
        return ""

    # ARGUMENTS
    def options(self, args, known):
        options = {}
        rest = []
        i = 0
        while i < len(args):
            word = args[i]
            if word.startswith("-") and not re.match(r"-?\d", word):
                if word not in known:
                    raise Fault(f"option {word} is not read ({' '.join(args)})")
                options[word] = args[i + 1] if known[word] else True
                i += 1 + known[word]
            else:
                rest.append(word)
                i += 1
        return options, rest

    def value_and_objects(self, words, command):
        if len(words) != 2:
            raise Fault(f"{command} {' '.join(words)}: a value and one list of objects are read")
        return float(words[0]), self.objects(words[1])

    def clock_name(self, text):
        name = text[len(CLOCK_MARK):] if text.startswith(CLOCK_MARK) else text
        if name not in self.clocks:
            raise Fault(f"{text} names no clock")
        return name

    # EVALUATION
    def evaluate(self, sdc, variables):
        for name in ("TIMING_VIEW", "HOLD_TEST_PORTS", *variables):
            os.environ.pop(name, None)
        os.environ.update(variables)
        self.tcl = tkinter.Tcl()
        commands = {
            "get_ports": self.get_ports, "get_clocks": self.get_clocks,
            "all_inputs": lambda: self.all_ports("input"), "all_outputs": lambda: self.all_ports("output"),
            "create_clock": self.create_clock, "set_clock_uncertainty": self.set_clock_uncertainty,
            "set_timing_derate": self.set_timing_derate, "set_driving_cell": self.set_driving_cell,
            "set_load": self.set_load, "set_case_analysis": self.set_case_analysis,
            "set_input_delay": self.set_input_delay, "set_output_delay": self.set_output_delay,
            "set_max_delay": self.set_max_delay, "set_false_path": self.set_false_path,
        }
        for name, function in commands.items():
            self.tcl.createcommand(name, self.guarded(function))
        self.tcl.eval(f"""
            rename source tcl_source
            proc source {{path}} {{
                if {{[file dirname [file normalize $path]] eq {{{self.constraints_dir}}}}} {{
                    uplevel 1 [list tcl_source $path]
                }}
            }}
            proc at_mean_arrival {{clock}} {{ list -clock $clock -reference_pin {MEAN_MARK} }}
            proc delete_from_list {{list remove}} {{ lmap item $list {{ if {{$item in $remove}} continue; set item }} }}
        """)
        try:
            self.tcl.eval(f"source {{{os.path.realpath(sdc)}}}")
        except tkinter.TclError as error:
            if self.error:
                raise self.error
            raise Fault(f"{sdc}: {error}: {self.tcl.eval('set ::errorInfo').splitlines()[-1].strip()}")
        finally:
            for name in variables:
                os.environ.pop(name, None)

    # An exception raised in a Tcl command reaches Python without its message,
    # so the fault is kept for the caller.
    def guarded(self, function):
        def call(*args):
            try:
                return function(*args)
            except Fault as fault:
                self.error = fault
                raise
        return call


# BUDGETS
def read_mode(config_path, mode, ports):
    for sdc in mode["sdc"]:
        if not os.path.isfile(sdc):
            raise Fault(f"{config_path}: mode {mode['name']} names the missing file {sdc}")
    constraints = Constraints(ports, os.path.dirname(mode["sdc"][0]))
    for sdc in mode["sdc"]:
        constraints.evaluate(sdc, {name: str(value) for name, value in mode.get("vars", {}).items()})
    return constraints


# An input is asynchronous when a bound from it ignores the clock latency
# and its hold check is removed. Its input delay only gives the timer a start.
def asynchronous_inputs(constraints):
    found = {}
    for bound in constraints.max_delays:
        for port in bound["from"]:
            if port in constraints.bits and bound["ignore_clock_latency"] and any(
                    port in path["from"] and path["hold"] and not path["setup"] for path in constraints.false_paths):
                found[port] = bound["value"]
    return found


def compress(bits, ports):
    members = {}
    for bit, base, _ in ports:
        members.setdefault(base, []).append(bit)
    names = []
    for base, all_bits in members.items():
        chosen = [bit for bit in all_bits if bit in bits]
        if chosen and len(chosen) == len(all_bits):
            names.append(f"{base}[*]" if all_bits[0] != base else base)
        else:
            names.extend(chosen)
    return names


def budgets(constraints, ports, kind, skip):
    groups = {}
    for bit, _, direction in ports:
        if direction != kind or bit in skip:
            continue
        found = constraints.delays[kind].get(bit)
        if not found:
            raise Fault(f"port {bit} has no {kind} delay")
        for clock, entry in found.items():
            if "max" not in entry or "min" not in entry:
                raise Fault(f"port {bit} has no {'min' if 'max' in entry else 'max'} {kind} delay on {clock}")
            for side in ("max", "min"):
                if entry[side][1] != MEAN_MARK:
                    raise Fault(f"{side} {kind} delay of {bit} on {clock} does not count from the mean register arrival")
            key = (constraints.origin[kind][bit], clock, entry["max"][0], entry["min"][0])
            groups.setdefault(key, []).append(bit)
    records = []
    for (_, clock, latest, earliest), bits in sorted(groups.items(), key=lambda item: item[0][:2]):
        records.append((compress(bits, ports), clock, latest, earliest))
    return records


def uniform(values, what):
    found = set(values.values())
    if len(found) != 1:
        raise Fault(f"{what} differ between ports: {sorted(found)}")
    return found.pop()


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def read_config(config_path):
    config = tomllib.load(open(config_path, "rb"))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for name, value in config.get("vars", {}).items():
            include = include.replace(f"${name}", str(value))
        if "$" in include:
            raise Fault(f"{config_path}: include {include} names an unknown variable")
        for key, value in tomllib.load(open(include, "rb")).items():
            if isinstance(value, list) and isinstance(config.get(key, []), list):
                config[key] = config.get(key, []) + value
            else:
                config.setdefault(key, value)
    if "mode" not in config:
        raise Fault(f"{config_path}: no [[mode]] in it or its includes")
    return config


def write_ports(config_path, netlist, report_path, output):
    config = read_config(config_path)
    level = os.path.basename(config["files"]["synth"]).removesuffix(".v")
    ports = netlist_ports(netlist, level)
    modes = {mode["name"]: read_mode(config_path, mode, ports) for mode in config["mode"]}

    arrivals = {}
    if not os.path.isfile(report_path):
        raise Fault(f"no sign-off report {report_path}")
    figures = json.load(open(report_path))["figures"]
    for key, value in figures.items():
        match = re.fullmatch(r"clock_arrival_(\w+?)_(" + "|".join(modes) + r")_([a-z]+)_\w+_ns", key)
        if match:
            clock, mode, corner = match.groups()
            arrivals.setdefault(mode, {}).setdefault(corner, {})[clock] = value

    lines = [f"# Generated by flow/write_budgets.py from {config_path}, the constraints of its modes and the",
             f"# ports of {netlist}. Do not edit.", ""]

    lines += ["# CLOCKS", "# mode {clock {port P period NS setup_uncertainty NS hold_uncertainty NS}}",
              f"set {level}_clocks {{"]
    for mode, constraints in modes.items():
        lines.append(f"  {mode} {{")
        for name, clock in constraints.clocks.items():
            if "setup_uncertainty" not in clock or "hold_uncertainty" not in clock:
                raise Fault(f"mode {mode}: clock {name} has no setup or hold uncertainty")
            lines.append(f"    {name} {{port {clock['port']} period {clock['period']:g}"
                         f" setup_uncertainty {clock['setup_uncertainty']:g}"
                         f" hold_uncertainty {clock['hold_uncertainty']:g}}}")
        lines.append("  }")
    lines += ["}", ""]

    lines += ["# MEAN REGISTER ARRIVAL", "# The reference of every budget below, in ns after the edge at the clock port,",
              f"# as the level's sign-off measured it ({report_path}).",
              "# mode {corner {clock NS}}", f"set {level}_reference_arrival {{"]
    for mode in modes:
        if mode not in arrivals:
            raise Fault(f"{report_path} gives no clock arrival for mode {mode}")
        corners = " ".join(f"{corner} {{{' '.join(f'{clock} {value:.3f}' for clock, value in sorted(clocks.items()))}}}"
                           for corner, clocks in arrivals[mode].items())
        lines.append(f"  {mode} {{{corners}}}")
    lines += ["}", ""]

    lines += ["# CASE ANALYSIS", f"set {level}_case_analysis {{"]
    for mode, constraints in modes.items():
        lines.append(f"  {mode} {{{' '.join(f'{port} {value}' for port, value in constraints.case.items())}}}")
    lines += ["}", ""]

    first = next(iter(modes.values()))
    for mode, constraints in modes.items():
        for bit, _, direction in ports:
            if bit not in (constraints.driving if direction == "input" else constraints.loads):
                raise Fault(f"mode {mode} gives {bit} no {'driving cell' if direction == 'input' else 'load'}")
        if (constraints.driving, constraints.loads, constraints.derates) != (first.driving, first.loads, first.derates):
            raise Fault(f"mode {mode} has other drivers, loads or derates than mode {next(iter(modes))}")
    cell, pin = uniform(first.driving, "driving cells")
    load = uniform(first.loads, "output loads")
    lines += ["# DRIVERS AND LOADS", "# Every input, the clocks included, is driven by this cell and pin, and every",
              "# output drives this load in pF.",
              f"set {level}_driving_cell {{{cell} {pin}}}", f"set {level}_output_load {load:g}", ""]

    derates = " ".join(f"{key} {value:g}" for key, value in sorted(first.derates.items()))
    lines += ["# DERATES", f"set {level}_derate {{{derates}}}", ""]

    asynchronous = {mode: asynchronous_inputs(constraints) for mode, constraints in modes.items()}
    clock_ports = {mode: {clock["port"] for clock in constraints.clocks.values()} for mode, constraints in modes.items()}
    for kind, title in (("input", "INPUT BUDGETS"), ("output", "OUTPUT BUDGETS")):
        lines += [f"# {title}", "# mode {{ports PORTS clock CLOCK max NS min NS} ...}", f"set {level}_{kind}_budgets {{"]
        for mode, constraints in modes.items():
            skip = set(asynchronous[mode]) | clock_ports[mode] if kind == "input" else set()
            lines.append(f"  {mode} {{")
            for names, clock, latest, earliest in budgets(constraints, ports, kind, skip):
                lines.append(f"    {{ports {tcl_list(names)} clock {clock} max {latest:g} min {earliest:g}}}")
            lines.append("  }")
        lines += ["}", ""]

    lines += ["# ASYNCHRONOUS INPUTS", "# Bounded from the pin, with the clock latency left out and no hold check.",
              "# mode {{ports PORTS max NS} ...}", f"set {level}_asynchronous_inputs {{"]
    for mode, found in asynchronous.items():
        records = " ".join(f"{{ports {tcl_list([port])} max {value:g}}}" for port, value in found.items())
        lines.append(f"  {mode} {{{records}}}")
    lines.append("}")

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    inputs = sum(1 for _, _, direction in ports if direction == "input")
    print(f"{level}: {len(ports)} port bits ({inputs} in), modes {' '.join(modes)}, written to {output}")


# CLOCK INSERTION
GROUP_LINE = re.compile(r"(\w+) (?:(clk|hclk)\s+)?(top|lane SRAM|lane)\s+(\d+) sinks, "
                        r"arrival ([-\d.]+) to ([-\d.]+) ns, mean ([-\d.]+) ns")
BANK_LINE = re.compile(r"\S+\s+\d+ capture flops, lead [-\d.]+ to [-\d.]+ ns")


def read_groups(path, corner, default_clock):
    if not os.path.isfile(path):
        raise Fault(f"no report {path}")
    groups = {}
    for line_number, line in enumerate(open(path), 1):
        line = line.strip()
        match = GROUP_LINE.fullmatch(line)
        if match:
            line_corner, clock, group, sinks, earliest, latest, mean = match.groups()
            if line_corner != corner:
                raise Fault(f"{path}:{line_number}: corner {line_corner}, not {corner}")
            groups.setdefault(clock or default_clock, {})[group] = (int(sinks), earliest, latest, mean)
        elif line and not BANK_LINE.fullmatch(line):
            raise Fault(f"{path}:{line_number}: unparsed line: {line}")
    return groups


def write_latency(corner, clock_report, insertion_report, source_runs, output):
    flat = read_groups(clock_report, corner, "clk")
    measured = read_groups(insertion_report, corner, None)
    if set(flat) != {"clk"} or "top" not in flat["clk"]:
        raise Fault(f"{clock_report} gives no clk arrival at the top's registers")
    if measured.get("clk") != flat["clk"]:
        raise Fault(f"{insertion_report} and {clock_report} disagree on clk, so one of them is stale: "
                    f"{measured.get('clk')} against {flat['clk']}")
    if "top" not in measured.get("hclk", {}):
        raise Fault(f"{insertion_report} gives no hclk arrival at the top's registers")
    figures = {"clk": (flat["clk"], clock_report), "hclk": (measured["hclk"], insertion_report)}

    lines = [f"# Generated by flow/write_budgets.py from {clock_report} (clock check)",
             f"# and {insertion_report} (flow/clock_insertion.tcl). Do not edit.",
             f"# Both read {source_runs}.",
             "",
             "# The arrival of each clock at its flop and SRAM clock pins over both levels at the",
             f"# {corner} corner, in ns after the edge at the unit's clock port, without derate.",
             "# The lines below serve the chip's clock balancing. Timing through a view of the unit",
             "# that already states its clock tree paths must not add them again.",
             "if {![info exists bdu_top_instance]} {",
             '  error "set bdu_top_instance to the hierarchical name of the unit before sourcing this file"',
             "}"]
    for clock, (groups, source) in figures.items():
        sinks = sum(group[0] for group in groups.values())
        earliest = min(float(group[1]) for group in groups.values())
        latest = max(float(group[2]) for group in groups.values())
        mean = sum(group[0] * float(group[3]) for group in groups.values()) / sinks
        lines += ["", f"# {clock.upper()}", f"# from {source}"]
        for name, (count, low, high, average) in groups.items():
            lines.append(f"# {name:9s} {count:5d} sinks, {low} to {high} ns, mean {average} ns")
        lines += [f"# all       {sinks:5d} sinks, {earliest:.3f} to {latest:.3f} ns, mean {mean:.3f} ns",
                  f"set_clock_latency -min {earliest:.3f} [get_pins $bdu_top_instance/{clock}]",
                  f"set_clock_latency -max {latest:.3f} [get_pins $bdu_top_instance/{clock}]"]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{corner}: clk and hclk insertion written to {output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports")
    ports.add_argument("config")
    ports.add_argument("netlist")
    ports.add_argument("signoff_report")
    ports.add_argument("output")
    latency = commands.add_parser("latency")
    latency.add_argument("--corner", required=True)
    latency.add_argument("--runs", required=True, help="the runs whose netlists and parasitics the reports read")
    latency.add_argument("clock_report")
    latency.add_argument("insertion_report")
    latency.add_argument("output")
    args = parser.parse_args()

    try:
        if args.command == "ports":
            write_ports(args.config, args.netlist, args.signoff_report, args.output)
        else:
            write_latency(args.corner, args.clock_report, args.insertion_report, args.runs, args.output)
    except (Fault, OSError, KeyError, tomllib.TOMLDecodeError) as fault:
        if os.path.exists(getattr(args, "output", "")):
            os.remove(args.output)
        sys.exit(f"write_budgets: FAIL {fault}")


if __name__ == "__main__":
    main()
