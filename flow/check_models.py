import argparse
import bisect
import csv
import re
import sys

# TOLERANCES
# Setup, hold and clock-tree arcs are scalars written from the same netlists,
# parasitics and corner as the flat reference, so only the five decimals of
# the Liberty file separate them. Clock-to-output tables are written without
# a load and read at the 21 fF that the flat reference drives. The view lumps
# that load at the port buffer, while in the layout it hangs behind the
# port's wire, so the two differ by about the wire's resistance times 21 fF.
# The longest output wire has 650 ohm in the slow SPEF, which gives 13.7 ps.
# The buffer's own change with load is read exactly, because the table's
# points are those of the buffer's Liberty table.
SCALAR_TOLERANCE = 0.001
OUTPUT_TOLERANCE = 0.015

GROUPS = [
    ("ingress", lambda name, direction: name.startswith("in_") and direction == "input"),
    ("egress", lambda name, direction: name.startswith("out_") and direction == "output"),
    ("AHB-Lite in", lambda name, direction: name.startswith("h") and name != "hclk" and direction == "input"),
    ("AHB-Lite out", lambda name, direction: name.startswith("h") and direction == "output"),
    ("test", lambda name, direction: name in ("test_mode", "scan_en") or name.startswith("scan_")),
    ("clock tree", lambda name, direction: name in ("clk", "hclk")),
]
# Flat timing bounds rst_n by a set_max_delay alone, so it gives no setup or
# hold figure to set against the view's arcs of rst_n.
NOT_COMPARED = {"rst_n"}


class CheckError(Exception):
    pass


# LIBERTY
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(tokens, position):
    group = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if position >= len(tokens):
            raise CheckError(f"Liberty ends inside {name}")
        if tokens[position] == ":":
            group["attributes"][name] = tokens[position + 1].strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_group(tokens, position + 1)
                child["kind"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["complex"][name] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise CheckError(f"unparsed Liberty statement at {name} {tokens[position]}")
    raise CheckError("Liberty ends inside a group")


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def read_model(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"view {path}: {error.strerror}")
    tokens = tokenize(text)
    if not tokens or tokens[0] != "library":
        raise CheckError(f"view {path}: no library group")
    library, _ = parse_group(tokens, tokens.index("{") + 1)
    templates = {}
    for template in children(library, "lu_table_template"):
        templates[template["arguments"][0]] = template["attributes"].get("variable_1")
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == ["bdu_top"]]
    if len(cells) != 1:
        raise CheckError(f"view {path}: no cell bdu_top")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins.extend(children(group, "pin"))
    arcs = {}
    directions = {}
    for pin in pins:
        name = pin["arguments"][0]
        direction = pin["attributes"].get("direction")
        capacitance = float(pin["attributes"].get("capacitance", "0"))
        directions[name] = direction
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin", name)
            for table in timing["groups"]:
                edge = {"rise_constraint": "rise", "cell_rise": "rise",
                        "fall_constraint": "fall", "cell_fall": "fall"}.get(table["kind"])
                if edge is None:
                    continue
                values = numbers(table["complex"].get("values", []))
                template = table["arguments"][0] if table["arguments"] else "scalar"
                if template == "scalar":
                    if len(values) != 1:
                        raise CheckError(f"view {path}: {name} {kind} {edge} is not one value")
                    index = None
                else:
                    if templates.get(template) != "total_output_net_capacitance":
                        raise CheckError(f"view {path}: {name} {kind} table over {templates.get(template)}")
                    index = numbers(table["complex"].get("index_1", [])) or None
                    if index is None or len(index) != len(values):
                        raise CheckError(f"view {path}: {name} {kind} {edge} table without its index")
                arcs[(name, clock, kind, edge)] = (index, values, capacitance)
    return {"pins": directions, "arcs": arcs, "nominal": library["attributes"]}


def interpolate(index, values, load):
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    fraction = (load - low) / (high - low)
    return values[position - 1] + fraction * (values[position] - values[position - 1])


# FLAT REFERENCE
def read_reference(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"reference {path}: {error.strerror}")
    if not lines or not lines[0].startswith("mode,"):
        raise CheckError(f"reference {path}: no header")
    fields = lines[0].split(",")
    header = dict(zip(fields[0::2], fields[1::2]))
    rows = list(csv.DictReader(lines[1:]))
    figures = {}
    directions = {}
    for row in rows:
        try:
            value = float(row["ns"])
        except (TypeError, ValueError):
            raise CheckError(f"reference {path}: unparsed row {row}")
        figures[(row["derate"], row["port"], row["clock"], row["kind"], row["edge"])] = value
        directions[row["port"]] = row["direction"]
    if not any(key[0] == "none" for key in figures):
        raise CheckError(f"reference {path}: no figures without derate")
    return {"mode": header.get("mode"), "corner": header.get("corner"),
            "load": float(header["output_load_pf"]), "figures": figures, "directions": directions}


MODEL_KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock_to_output",
    "min_clock_tree_path": "clock_tree_min",
    "max_clock_tree_path": "clock_tree_max",
}


def group_of(name, direction):
    for group, member in GROUPS:
        if member(name, direction):
            return group
    return None


def compare(model_path, reference_path):
    model = read_model(model_path)
    reference = read_reference(reference_path)
    failures = []
    view = {}
    for (port, clock, kind, edge), (index, values, capacitance) in model["arcs"].items():
        if kind not in MODEL_KINDS:
            failures.append(f"{port}: {kind} arc from {clock} is not checked")
            continue
        if index is None:
            value = values[0]
        else:
            value = interpolate(index, values, capacitance + reference["load"])
        view[(port, clock, MODEL_KINDS[kind], edge)] = value
    flat = {key[1:]: value for key, value in reference["figures"].items() if key[0] == "none"}
    derated = {key[1:]: value for key, value in reference["figures"].items() if key[0] == "signoff"}
    for key in flat:
        if key[2].startswith("through"):
            failures.append(f"{key[0]}: port-to-port path in flat timing")

    ports = set(model["pins"]) | set(reference["directions"])
    rows = {group: {"arcs": 0, "worst": {}, "model": {}, "derate": {}, "early": None} for group, _ in GROUPS}
    for port in sorted(ports):
        direction = model["pins"].get(port) or reference["directions"].get(port)
        if port in NOT_COMPARED:
            continue
        group = group_of(port, direction)
        if group is None:
            failures.append(f"{port}: in no port group")
            continue
        row = rows[group]
        keys = {key for key in view if key[0] == port}
        keys |= {key for key in flat if key[0] == port and key[2] in MODEL_KINDS.values()}
        for key in sorted(keys):
            kind = key[2]
            if key not in view:
                failures.append(f"{port}: {kind} {key[3]} from {key[1]} in flat timing, not in the view")
                continue
            if key not in flat:
                failures.append(f"{port}: {kind} {key[3]} from {key[1]} in the view, not in flat timing")
                continue
            row["arcs"] += 1
            difference = view[key] - flat[key]
            tolerance = OUTPUT_TOLERANCE if kind == "clock_to_output" else SCALAR_TOLERANCE
            if abs(difference) > abs(row["worst"].get(kind, 0.0)):
                row["worst"][kind] = difference
            row["model"][kind] = max(row["model"].get(kind, view[key]), view[key])
            if key in derated:
                row["derate"][kind] = max(row["derate"].get(kind, -1.0), derated[key] - flat[key])
            if abs(difference) > tolerance:
                failures.append(f"{port}: {kind} {key[3]} from {key[1]}, view {view[key]:.4f} ns, "
                                f"flat {flat[key]:.4f} ns, off by {difference:+.4f} beyond {tolerance:.3f}")
            early = flat.get((port, key[1], "clock_to_output_early", key[3]))
            if kind == "clock_to_output" and early is not None:
                gap = view[key] - early
                row["early"] = gap if row["early"] is None else max(row["early"], gap)
    if sum(row["arcs"] for row in rows.values()) == 0:
        failures.append("no arc compared")
    return model, reference, rows, failures


def figure(value, digits=4):
    return "-" if value is None else f"{value:+.{digits}f}"


def table_row(group, row):
    tree = [row["worst"][kind] for kind in ("clock_tree_min", "clock_tree_max") if kind in row["worst"]]
    cells = [
        row["worst"].get("setup"), row["worst"].get("hold"), row["worst"].get("clock_to_output"),
        max(tree, key=abs) if tree else None,
        row["model"].get("setup"), row["model"].get("hold"), row["model"].get("clock_to_output"),
        row["derate"].get("setup"), row["derate"].get("hold"),
    ]
    text = f"  {group:<13} {row['arcs']:>5}" + "".join(f" {figure(cell):>8}" for cell in cells)
    return text + f" {figure(row['early'], 3):>8}"


def main():
    parser = argparse.ArgumentParser(description="Compare timing views of bdu_top with flat timing.")
    parser.add_argument("pairs", nargs="+", metavar="VIEW REFERENCE")
    parser.add_argument("--report", help="table of the comparison")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        parser.error("views and references go in pairs")

    lines = []
    failed = 0
    for model_path, reference_path in zip(arguments.pairs[0::2], arguments.pairs[1::2]):
        try:
            model, reference, rows, failures = compare(model_path, reference_path)
        except (CheckError, KeyError, ValueError) as error:
            lines.append(f"FAIL {model_path} against {reference_path}: {error}")
            failed += 1
            continue
        nominal = model["nominal"]
        lines.append(f"{model_path} ({nominal.get('nom_voltage')} V, {nominal.get('nom_temperature')} C) "
                     f"against flat {reference['mode']} {reference['corner']}, "
                     f"outputs at {reference['load'] * 1000:.0f} fF")
        lines.append(f"  {'':<13} {'':>5} {'view minus flat (ns)':^35} {'worst in the view (ns)':^26}"
                     f" {'derate adds':^17} {'early':>8}")
        lines.append(f"  {'group':<13} {'arcs':>5}" + "".join(
            f" {name:>8}" for name in ("setup", "hold", "clk-out", "tree", "setup", "hold", "clk-out",
                                       "setup", "hold", "gap")))
        for group, row in rows.items():
            lines.append(table_row(group, row))
        for failure in failures[:20]:
            lines.append(f"  FAIL {failure}")
        if len(failures) > 20:
            lines.append(f"  ... {len(failures) - 20} more")
        compared = sum(row["arcs"] for row in rows.values())
        verdict = "PASS" if not failures else "FAIL"
        lines.append(f"{verdict} {model_path}: {compared} arcs compared, {len(failures)} off, "
                     f"tolerance {SCALAR_TOLERANCE * 1000:.0f} ps scalar and {OUTPUT_TOLERANCE * 1000:.0f} ps "
                     f"clock to output")
        failed += bool(failures)
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as channel:
            channel.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
