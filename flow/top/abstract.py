import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_METALS = ["TopMetal1", "TopMetal2"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class CheckError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


# INPUTS
def read_grid(path):
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith("units "):
        raise CheckError(f"{path}: no units line")
    units = float(lines[0].split()[1])
    shapes = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 7:
            raise CheckError(f"{path}: unparsed line {line}")
        source, net, layer = fields[:3]
        box = tuple(int(value) / units for value in fields[3:])
        shapes.append((source, net, layer, box))
    if not shapes:
        raise CheckError(f"{path}: no grid shapes")
    return shapes


def interface_ports(path):
    text = read(path)
    section = re.search(r"\nPorts\n-+\n(.*?)\n\S[^\n]*\n[-~=]+\n", text, re.S)
    if not section:
        raise CheckError(f"{path}: no Ports section")
    rows = re.split(r"\n   \* - ", section.group(1))[1:]
    ports = {}
    for row in rows[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     -(?= |\n|$)", row)]
        names = re.findall(r"``(\w+)(?:\[(\d+):(\d+)\])?``", cells[0])
        directions = [direction.strip() for direction in cells[1].split(",")] if len(cells) > 2 else []
        if len(directions) == 1:
            directions = directions * len(names)
        if not names or len(directions) != len(names) or set(directions) - {"in", "out"}:
            raise CheckError(f"{path}: unparsed port row {row!r}")
        width = int(cells[2]) if cells[2].isdigit() else 1
        for (name, high, low), direction in zip(names, directions):
            if high:
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            elif width > 1:
                bits = [f"{name}[{bit}]" for bit in range(width)]
            else:
                bits = [name]
            for bit in bits:
                ports[bit] = {"in": "INPUT", "out": "OUTPUT"}[direction]
    if not ports:
        raise CheckError(f"{path}: no ports in the table")
    return ports


def die_area(def_text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+) ;.*?DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text, re.S)
    if not match:
        raise CheckError("no DIEAREA in the DEF")
    units = float(match.group(1))
    return tuple(int(value) / units for value in match.groups()[1:])


def signal_top_metal(def_text):
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", def_text, re.S)
    if not nets:
        raise CheckError("no NETS section in the DEF")
    return len(re.findall(r"\bTop(?:Metal|Via)\d\b", nets.group(1)))


# LEF
def parse_lef(text):
    lef = {"macro": None, "size": None, "pins": {}, "obstructions": {}}
    lines = [line.split() for line in text.splitlines()]
    position = 0
    while position < len(lines):
        words = lines[position]
        position += 1
        if not words:
            continue
        if words[0] == "MACRO":
            lef["macro"] = words[1]
        elif words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            layer = None
            while lines[position][:2] != ["END", words[1]]:
                line = lines[position]
                position += 1
                if line[:1] == ["DIRECTION"]:
                    pin["direction"] = line[1]
                elif line[:1] == ["USE"]:
                    pin["use"] = line[1]
                elif line[:1] == ["LAYER"]:
                    layer = line[1]
                elif line[:1] == ["RECT"]:
                    pin["shapes"].append((layer, tuple(float(value) for value in line[1:5])))
            position += 1
            lef["pins"][words[1]] = pin
        elif words[0] == "OBS":
            layer = None
            while lines[position] != ["END"]:
                line = lines[position]
                position += 1
                if line[:1] == ["LAYER"]:
                    layer = line[1]
                    lef["obstructions"].setdefault(layer, [])
                elif line[:1] == ["RECT"]:
                    lef["obstructions"][layer].append(tuple(float(value) for value in line[1:5]))
            position += 1
    return lef


def inside(box, outer, slack=0.0005):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def overlap(box, other):
    return min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])


def keep_outer(boxes):
    # Largest first, so that a box is dropped when one already kept holds it.
    kept = []
    for box in sorted(set(boxes), key=lambda box: (box[2] - box[0]) * (box[3] - box[1]), reverse=True):
        if not any(inside(box, outer) for outer in kept):
            kept.append(box)
    return sorted(kept)


def rect(box):
    return "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


# BUILD
# The signal pins stay as written. The supply pins keep their TopMetal2
# straps alone, without the short pieces that lie inside a strap. The
# channel rows' Metal1 rails reach the die edge, where the layout gives them
# pin shapes, but the chip joins the straps only, so the rails are left
# under the Metal1 obstruction. The obstructions on the top metals become
# the grid's own shapes.
def build(raw_text, grid):
    pin_shapes = {}
    size = None
    lines = raw_text.splitlines()
    output = []
    position = 0
    while position < len(lines):
        line = lines[position]
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        if words[:1] == ["PIN"] and words[1] in SUPPLIES:
            end = lines.index(f"  END {words[1]}", position)
            body = lines[position:end + 1]
            boxes = {}
            for entry in body:
                entry_words = entry.split()
                if entry_words[:1] == ["LAYER"]:
                    layer = entry_words[1]
                elif entry_words[:1] == ["RECT"]:
                    boxes.setdefault(layer, []).append(tuple(float(value) for value in entry_words[1:5]))
            header = [entry for entry in body if entry.split()[:1] in (["PIN"], ["DIRECTION"], ["USE"])]
            straps = keep_outer(boxes.get("TopMetal2", []))
            pin_shapes[words[1]] = [("TopMetal2", box) for box in straps]
            output += header + ["    PORT", "      LAYER TopMetal2 ;"]
            output += [f"        {rect(box)}" for box in straps]
            output += ["    END", f"  END {words[1]}"]
            position = end + 1
            continue
        if words == ["OBS"]:
            end = lines.index("  END", position)
            obstructions = {}
            for entry in lines[position + 1:end]:
                entry_words = entry.split()
                if entry_words[:1] == ["LAYER"]:
                    layer = entry_words[1]
                elif entry_words[:1] == ["RECT"]:
                    obstructions.setdefault(layer, []).append(entry)
            # The writer's blockage reaches 0.63 um past the outline, so it
            # is cut back to the outline.
            output.append("  OBS")
            for layer in SIGNAL_LAYERS:
                output.append(f"    LAYER {layer} ;")
                for entry in obstructions.get(layer, []):
                    box = [float(value) for value in entry.split()[1:5]]
                    box = (max(box[0], 0.0), max(box[1], 0.0), min(box[2], size[0]), min(box[3], size[1]))
                    output.append(f"     {rect(box)}")
            strap_boxes = [box for shapes in pin_shapes.values() for _, box in shapes]
            for layer in TOP_METALS:
                boxes = [box for _, _, shape_layer, box in grid if shape_layer == layer]
                if layer == "TopMetal2":
                    boxes = [box for box in boxes if not any(inside(box, strap) for strap in strap_boxes)]
                if boxes:
                    output.append(f"    LAYER {layer} ;")
                    output += [f"     {rect(box)}" for box in keep_outer(boxes)]
            output.append("  END")
            position = end + 1
            continue
        output.append(line)
        position += 1
    return "\n".join(output) + "\n"


# CHECKS
def check(lef_text, grid, def_text, lane_def_text, ports):
    lef = parse_lef(lef_text)
    results = []

    def verdict(condition, text):
        results.append(("PASS" if condition else "FAIL") + " " + text)

    die = die_area(def_text)
    verdict(lef["macro"] == "bdu_top", f"macro {lef['macro']}")
    verdict(lef["size"] == (die[2] - die[0], die[3] - die[1]),
            f"size {lef['size']} is the die {die[2] - die[0]:g} x {die[3] - die[1]:g}")

    signals = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLIES}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name])
    bare = sorted(name for name, pin in signals.items() if not pin["shapes"])
    verdict(not missing and not extra, f"{len(signals)} signal pins for the {len(ports)} interface ports "
            f"(missing {missing[:4]}, extra {extra[:4]})")
    verdict(not wrong, f"pin directions as the interface ({len(wrong)} others {wrong[:4]})")
    verdict(not bare, f"every signal pin has a shape ({len(bare)} without {bare[:4]})")
    layers = {}
    for name, pin in signals.items():
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    verdict(set(layers) <= set(SIGNAL_LAYERS), f"signal pin shapes on {dict(sorted(layers.items()))}")
    astray = sorted(name for name, pin in signals.items()
                    if {layer for layer, _ in pin["shapes"]}
                    - ({"Metal3", "Metal5"} if name.startswith(("in_", "out_")) else {"Metal4"}))
    verdict(not astray, f"ingress and egress pins on Metal3 and Metal5, the rest on Metal4 ({len(astray)} others {astray[:4]})")

    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        if pin is None:
            verdict(False, f"{supply} pin present")
            continue
        pin_layers = sorted({layer for layer, _ in pin["shapes"]})
        straps = [box for source, net, layer, box in grid if net == supply and layer == "TopMetal2" and source == "wire"]
        covered = [box for box in straps if any(inside(box, shape) for layer, shape in pin["shapes"] if layer == "TopMetal2")]
        verdict(pin["use"] == use and pin_layers == ["TopMetal2"],
                f"{supply} USE {pin['use']} with {len(pin['shapes'])} shapes on {pin_layers}")
        verdict(straps and len(covered) == len(straps),
                f"{supply}: {len(covered)} of {len(straps)} TopMetal2 straps are pin shapes")

    supply_boxes = [box for supply in SUPPLIES for layer, box in lef["pins"].get(supply, {"shapes": []})["shapes"]]
    hidden = [box for box in lef["obstructions"].get("TopMetal2", []) if any(overlap(box, pin) for pin in supply_boxes)]
    verdict(not hidden, f"no TopMetal2 obstruction over a supply pin ({len(hidden)} found)")

    outline = (0.0, 0.0, die[2] - die[0], die[3] - die[1])
    for layer in SIGNAL_LAYERS:
        boxes = lef["obstructions"].get(layer, [])
        verdict(any(inside(outline, box, 1.0) for box in boxes), f"{layer} blocked over the whole outline")

    grid_top = [box for _, _, layer, box in grid if layer == "TopMetal1"]
    blocks = lef["obstructions"].get("TopMetal1", [])
    loose = [box for box in grid_top if not any(inside(box, block) for block in blocks)]
    area = (outline[2] * outline[3])
    blocked = sum((box[2] - box[0]) * (box[3] - box[1]) for box in blocks)
    verdict(not loose and blocked < 0.9 * area,
            f"TopMetal1 obstructions hold all {len(grid_top)} grid shapes ({len(loose)} outside) "
            f"in {len(blocks)} boxes over {100 * blocked / area:.1f}% of the outline")

    verdict(signal_top_metal(def_text) == 0, "no signal wiring of the top on TopMetal1 or TopMetal2")
    verdict(signal_top_metal(lane_def_text) == 0, "no signal wiring of the lane on TopMetal1 or TopMetal2")
    return results


def main():
    parser = argparse.ArgumentParser(description="Write and check the abstract of bdu_top.")
    parser.add_argument("--raw", help="abstract as the place-and-route tool wrote it")
    parser.add_argument("--grid", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("lef", help="abstract to write from --raw, or to check alone")
    arguments = parser.parse_args()

    try:
        grid = read_grid(arguments.grid)
        if arguments.raw:
            with open(arguments.lef, "w") as channel:
                channel.write(build(read(arguments.raw), grid))
        results = check(read(arguments.lef), grid, read(arguments.def_file), read(arguments.lane_def),
                        interface_ports(arguments.interface))
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    print("\n".join(results))
    failures = sum(result.startswith("FAIL") for result in results)
    if failures:
        print(f"{failures} abstract checks failed")
        sys.exit(1)
    print("abstract checks passed")


if __name__ == "__main__":
    main()
