#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "flow"))
from netlist import InputError, expand, read_modules, read_text

CHAIN_COUNT = 18
HCLK_CHAIN = 17
SCAN_ENABLE = "scan_en"

PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
AND_GATES = re.compile(r"sg13g2_and2_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")

DECLARATION = re.compile(r"\b(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);")


class Fault(Exception):
    pass


# PORTS
def declared_ports(text):
    ports = {}
    for direction, msb, lsb, names in DECLARATION.findall(text):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    return ports


def read_model_ports(paths):
    ports = {}
    for path in paths:
        text = re.sub(r"//.*", "", read_text(path, "model"))
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            ports[match.group(1)] = declared_ports(match.group(2))
    return ports


def is_flop(ports):
    return "CLK" in ports and ("Q" in ports or "Q_N" in ports) and "GCLK" not in ports


# NETLIST
class Module:
    def __init__(self, parsed):
        self.name = parsed.name
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for kind, name, bounds in parsed.declarations:
            if kind == "wire":
                continue
            self.ports[name] = (kind, bounds)
            if kind == "input":
                for bit in expand(name, bounds):
                    self.driver[bit] = ("port", bit)


# A netlist may instantiate a module of a later one, so every module takes its
# ports before any instance is connected.
def read_netlists(paths, cell_ports):
    parsed = {}
    for path in paths:
        for module in read_modules(path):
            if module.name in parsed:
                raise Fault(f"{path}: module {module.name} is defined twice")
            if module.assigns:
                raise Fault(f"{path}: assign statements are not expected")
            parsed[module.name] = module
    modules = {name: Module(module) for name, module in parsed.items()}
    for name, module in parsed.items():
        for instance, (master, connections) in module.instances.items():
            add_instance(modules[name], instance, master, connections, cell_ports, modules)
    return modules


def add_instance(module, name, master, connections, cell_ports, modules):
    ports = modules[master].ports if master in modules else cell_ports.get(master)
    if ports is None:
        raise Fault(f"{module.name}: no model for {master} ({name})")
    pins = {}
    for pin, nets in connections:
        if pin not in ports:
            raise Fault(f"{module.name}: {master} has no pin {pin} ({name})")
        if not nets:
            continue
        pin_bits = expand(pin, ports[pin][1])
        if len(nets) != len(pin_bits):
            raise Fault(f"{module.name}: {name}.{pin} joins {len(nets)} nets to {len(pin_bits)} bits")
        for bit, net in zip(pin_bits, nets):
            if net is None:
                continue
            pins[bit] = net
            if ports[pin][0] == "output":
                module.driver[net] = (name, bit)
            else:
                module.loads.setdefault(net, []).append((name, bit))
    module.instances[name] = (master, pins)


# TRACING
class Tracer:
    def __init__(self, modules, cell_ports):
        self.modules = modules
        self.cell_ports = cell_ports
        self.chains = {}
        self.enables = {name: self.enable_nets(module) for name, module in modules.items()}

    def enable_nets(self, module):
        nets = set()
        pending = [SCAN_ENABLE] if SCAN_ENABLE in module.driver else []
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, _ in module.loads.get(net, []):
                master, pins = module.instances[name]
                if PASS_CELLS.match(master) or INVERTERS.match(master):
                    pending.extend(pins[pin] for pin in ("X", "Y") if pin in pins)
        return nets

    # A chain is followed from its scan_out port back to a scan_in port. The
    # result is that port, the flops in shift order as (instance path, name,
    # clock pin), the inversion and the number of scan enable gates passed.
    def chain(self, module_name, out_port):
        key = (module_name, out_port)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        enable = self.enables[module_name]
        net = out_port
        flops = []
        inverted = 0
        gates = 0
        seen = set()
        while True:
            if net in seen:
                raise Fault(f"{module_name}: {out_port} runs in a loop at {net}")
            seen.add(net)
            driver = module.driver.get(net)
            if driver is None:
                raise Fault(f"{module_name}: {out_port} meets the undriven net {net}")
            name, pin = driver
            if name == "port":
                if not pin.startswith("scan_in["):
                    raise Fault(f"{module_name}: {out_port} reaches the port {pin}")
                break
            master, pins = module.instances[name]
            ports = self.cell_ports.get(master, {})
            if PASS_CELLS.match(master):
                net = pins.get("A")
            elif INVERTERS.match(master):
                inverted ^= 1
                net = pins.get("A")
            elif AND_GATES.match(master):
                if flops:
                    raise Fault(f"{module_name}: {out_port} passes the gate {name} inside the chain")
                sides = [pins.get("A") in enable, pins.get("B") in enable]
                if sides.count(True) != 1:
                    raise Fault(f"{module_name}: {out_port} ends in {name}, which {SCAN_ENABLE} does not gate")
                gates += 1
                net = pins.get("B") if sides[0] else pins.get("A")
            elif "SCD" in ports:
                if pins.get("SCE") not in enable:
                    raise Fault(f"{module_name}: {name} has its SCE on {pins.get('SCE')}")
                if pin == "Q_N":
                    inverted ^= 1
                flops.append(((), name, pins.get("CLK")))
                net = pins.get("SCD")
            elif master in self.modules:
                start, inner, inner_inverted, inner_gates = self.chain(master, pin)
                flops.extend(((name,) + path, flop, clock) for path, flop, clock in reversed(inner))
                inverted ^= inner_inverted
                gates += inner_gates
                net = pins.get(start)
            else:
                raise Fault(f"{module_name}: {out_port} passes {master} {name}")
            if net is None:
                raise Fault(f"{module_name}: {out_port} stops at an open pin of {name}")
        flops.reverse()
        result = (pin, flops, inverted, gates)
        self.chains[key] = result
        return result

    # A clock pin is followed through buffers and clock gates up to a port.
    def clock_port(self, module_name, net):
        module = self.modules[module_name]
        while True:
            driver = module.driver.get(net)
            if driver is None:
                raise Fault(f"{module_name}: clock net {net} has no driver")
            name, pin = driver
            if name == "port":
                return pin
            master, pins = module.instances[name]
            if PASS_CELLS.match(master):
                net = pins.get("A")
            elif CLOCK_GATES.match(master):
                net = pins.get("CLK")
            else:
                raise Fault(f"{module_name}: clock net {net} is driven by {master} {name}")

    def root_clock(self, top, path, clock_net):
        along = [top]
        for instance in path:
            along.append(self.modules[along[-1]].instances[instance][0])
        clock = self.clock_port(along[-1], clock_net)
        for depth in reversed(range(len(path))):
            parent = along[depth]
            clock = self.clock_port(parent, self.modules[parent].instances[path[depth]][1][clock])
        return clock

    def all_flops(self, module_name, path=()):
        for name, (master, _) in self.modules[module_name].instances.items():
            if master in self.modules:
                yield from self.all_flops(master, path + (name,))
            elif is_flop(self.cell_ports.get(master, {})):
                yield (path, name)


# DESCRIPTION
# The shift settings come from the shift constraints. Both resets must stay
# released while the chains shift, because their clears reach chained flops.
def shift_protocol(path):
    text = open(path).read()
    clocks = dict(re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text))
    held = {port: int(value) for value, port in re.findall(r"set_case_analysis ([01]) \[get_ports (\w+)\]", text)}
    if set(clocks) != {"clk", "hclk"} or held != {"test_mode": 1, "scan_en": 1}:
        raise Fault(f"{path}: no clk and hclk periods, or test_mode and scan_en not held at 1")
    return {
        "constraints": path,
        "clocks": {name: {"period_ns": float(period), "active_edge": "rising"} for name, period in clocks.items()},
        "shift": {**held, "rst_n": 1, "hresetn": 1},
        "capture": {"test_mode": 1, "scan_en": 0},
        "functional": {"test_mode": 0, "scan_en": 0},
        "rules": [
            "A chain moves one flop on each rising edge of its clock while scan_en is high.",
            "clk and hclk need no fixed phase, because no chain holds flops of both.",
            "scan_out of every chain passes an AND with scan_en, so it reads 0 while scan_en is low.",
            "With test_mode high the reset synchronizers are bypassed and rst_n clears the flops directly.",
            "In test mode rst_n must stay low across at least two rising clk edges, because the flops "
            "that drive SRAM pins, the lanes' result valids and the egress register clear only on a clk edge.",
        ],
    }


def write_description(base, top, chains, protocol, netlists):
    description = {
        "design": top,
        "netlists": [{"path": path, "sha256": hashlib.sha256(open(path, "rb").read()).hexdigest()}
                     for path in netlists],
        "protocol": protocol,
        "chains": chains,
    }
    with open(base + ".json", "w") as output:
        json.dump(description, output, indent=1)
        output.write("\n")

    clocks = protocol["clocks"]
    lines = [f"{top} scan chains", ""]
    lines += [f"netlist  {item['path']}  sha256 {item['sha256']}" for item in description["netlists"]]
    lines += ["", "shift    " + "  ".join(f"{port}={value}" for port, value in protocol["shift"].items()),
              "capture  " + "  ".join(f"{port}={value}" for port, value in protocol["capture"].items()),
              "clocks   " + "  ".join(f"{name} {clock['period_ns']:g} ns, {clock['active_edge']} edge"
                                      for name, clock in clocks.items()),
              ""]
    lines += [f"- {rule}" for rule in protocol["rules"]]
    lines += ["", "chain  scan_in      scan_out      clock  flops  polarity"]
    lines += [f"{c['chain']:5d}  {c['scan_in']:11s}  {c['scan_out']:12s}  {c['clock']:5s}  {c['length']:5d}  "
              f"{'inverting' if c['inverted'] else 'in phase'}" for c in chains]
    for chain in chains:
        lines += ["", f"chain {chain['chain']} from {chain['scan_in']} to {chain['scan_out']}, scan_in first"]
        lines += [f"{position:5d}  {flop}" for position, flop in enumerate(chain["flops"], 1)]
    with open(base + ".txt", "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output")
    parser.add_argument("--description", help="base name of the JSON and text description of the chains")
    parser.add_argument("--shift-constraints")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    if args.description and not args.shift_constraints:
        parser.error("--description needs --shift-constraints")

    try:
        cell_ports = read_model_ports(args.models)
        modules = read_netlists(args.netlists, cell_ports)
    except (Fault, InputError) as fault:
        sys.exit(f"trace_chains: {fault}")
    if args.top not in modules:
        sys.exit(f"trace_chains: no module {args.top}")
    tracer = Tracer(modules, cell_ports)

    # CHAINS
    lengths = [0] * CHAIN_COUNT
    inversions = [0] * CHAIN_COUNT
    described = []
    chained = {}
    faults = 0
    for c in range(CHAIN_COUNT):
        expected_clock = "hclk" if c == HCLK_CHAIN else "clk"
        try:
            start, flops, inverted, gates = tracer.chain(args.top, f"scan_out[{c}]")
            if start != f"scan_in[{c}]":
                raise Fault(f"starts at {start}")
            if gates != 1:
                raise Fault(f"passes {gates} scan enable gates")
            clocks = {tracer.root_clock(args.top, path, clock) for path, _, clock in flops}
            if clocks != {expected_clock}:
                raise Fault(f"has flops on {' '.join(sorted(clocks)) or 'no clock'}, not on {expected_clock} alone")
            for path, flop, _ in flops:
                chained.setdefault((path, flop), []).append(c)
            lengths[c] = len(flops)
            inversions[c] = inverted
            described.append({"chain": c, "scan_in": start, "scan_out": f"scan_out[{c}]", "clock": expected_clock,
                              "length": len(flops), "inverted": bool(inverted),
                              "flops": ["/".join(path + (flop,)) for path, flop, _ in flops]})
            print(f"chain {c:2d}  {expected_clock:4s}  {len(flops):4d} flops  {'inverting' if inverted else 'in phase'}"
                  f"  {'/'.join(flops[0][0] + (flops[0][1],))} .. {'/'.join(flops[-1][0] + (flops[-1][1],))}")
        except Fault as fault:
            faults += 1
            print(f"chain {c:2d}  FAULT  {fault}")

    # COVERAGE
    # Spare flops are tied off for metal-only changes and stay off the chains.
    everything = set(tracer.all_flops(args.top))
    spares = {key for key in everything if key[1].startswith("spare_")}
    repeated = sorted(key for key, found in chained.items() if len(found) > 1)
    chained_spares = sorted(spares & set(chained))
    unchained = sorted(everything - set(chained) - spares)
    for path, flop in repeated[:5]:
        print(f"FAULT  {'/'.join(path + (flop,))} is on chains {chained[(path, flop)]}")
    for path, flop in chained_spares[:5]:
        print(f"FAULT  spare {'/'.join(path + (flop,))} is on chain {chained[(path, flop)]}")
    for path, flop in unchained[:5]:
        print(f"FAULT  {'/'.join(path + (flop,))} is on no chain")
    faults += len(repeated) + len(chained_spares) + len(unchained)
    print(f"coverage  {len(chained)} of {len(everything) - len(spares)} flops on chains, {len(unchained)} on none;"
          f" {len(spares)} spare flops off the chains")

    if args.output:
        with open(args.output, "w") as output:
            for c in range(CHAIN_COUNT):
                output.write(f"+chain_length_{c}={lengths[c]}\n+chain_invert_{c}={inversions[c]}\n")
    if args.description and faults == 0:
        try:
            write_description(args.description, args.top, described, shift_protocol(args.shift_constraints), args.netlists)
        except (Fault, OSError) as fault:
            faults += 1
            print(f"FAULT  description: {fault}")
    print("TRACE PASS" if faults == 0 else "TRACE FAIL")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
