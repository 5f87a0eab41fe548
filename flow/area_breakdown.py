#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_currents import CheckError, def_sections, read_cell_lefs, split_entries  # noqa: E402
from netlist import read_text  # noqa: E402
from power_breakdown import (  # noqa: E402
    InputError, Graph, Netlist, Units, attribute, classify, propagate, list_table, write_result)

TOLERANCE_UM2 = 0.5
TARGETS = (0.625, 0.620)

# Registers whose inputs are sums, differences or products. The logic that
# feeds only these is counted as arithmetic.
ARITHMETIC = re.compile(r"(u_interp\.(row|layer|sum)|g_stage\[\d+\]\.u_stage\.(residual|product|out_water|out_bone)"
                        r"|in_flight)\[\d+\]")

# Registers that exist for the stage bypass, by RTL name.
BYPASS = re.compile(r"g_stage\[(\d+)\]\.u_stage\.(g_through\.through\d|g_through\.bypass\d|bypass\d"
                    r"|g_node\.node\d|node\d)\b")

CLASSES = [
    ("register", "Flops at scan size"),
    ("clock_gate", "Clock gates"),
    ("arithmetic", "Multipliers and adders"),
    ("mux", "Multiplexers (mux cells)"),
    ("repeater", "Inverters and buffers"),
    ("tie", "Tie cells"),
    ("logic", "Other logic"),
    ("spare", "Spare cells"),
    ("physical", "Tap and other physical cells"),
]


# INPUTS

def read_sizes(paths):
    return {name: macro["size"] for name, macro in read_cell_lefs(paths).items()}


def read_site(path, name):
    match = re.search(rf"^SITE\s+{name}\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path, "cell LEF"), re.S | re.M)
    if not match:
        raise InputError(f"{path}: no site {name}")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} is missing")
    dbu, sections, header = def_sections(path, {"COMPONENTS"}, {"COMPONENTS", "DIEAREA", "ROW", "END"})
    if "COMPONENTS" not in sections:
        raise InputError(f"{path}: no COMPONENTS section")
    components = {}
    for entry in split_entries(sections["COMPONENTS"]):
        if len(entry) < 2:
            raise InputError(f"{path}: cannot read the component {' '.join(entry)}")
        components[entry[0].replace("\\", "")] = entry[1]
    if ["END", "DESIGN"] not in header["END"]:
        raise InputError(f"{path}: no END DESIGN, the DEF looks truncated")
    opening = header["COMPONENTS"][0]
    count = int(opening[1]) if len(opening) > 2 and opening[1].isdigit() else None
    if len(components) != count:
        raise InputError(f"{path}: {len(components)} components read, the section gives "
                         f"{'no count' if count is None else count}")

    # OUTLINE
    if not header["DIEAREA"]:
        raise InputError(f"{path}: no DIEAREA")
    corners = [word for word in header["DIEAREA"][0][1:] if word not in ("(", ")", ";")]
    if len(corners) != 4:
        raise InputError(f"{path}: cannot read the DIEAREA {' '.join(header['DIEAREA'][0])}")
    x0, y0, x1, y1 = (int(value) / dbu for value in corners)
    rows = []
    for words in header["ROW"]:
        if len(words) < 10 or words[6] != "DO" or words[8] != "BY":
            raise InputError(f"{path}: cannot read the row {' '.join(words)}")
        rows.append((words[2], int(words[7]), int(words[9])))
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    return components, rows, (x1 - x0) * (y1 - y0)


def read_margins(path):
    text = read_text(path, "settings")
    values = {}
    for name in ("core_margin_x", "core_margin_y", "die_width", "die_height", "site"):
        match = re.search(rf"^set\s+{name}\s+(\S+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no {name}")
        values[name] = match.group(1)
    return values


# ONE LAYOUT

class Layout:
    def __init__(self, folder, name, settings):
        self.name = name
        self.failures = []
        netlist_path = os.path.join(folder, "synth", "bdu_lane.v")
        def_path = os.path.join(folder, "pnr", "5_power.def")
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
        sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
        lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
        lefs += [os.path.join(sram, "lef", f"{master}.lef")
                 for master in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
        sizes = read_sizes(lefs)
        self.components, rows, self.die_area = read_def(def_path)
        self.netlist = Netlist(netlist_path)
        self.graph = Graph(self.netlist)

        # AREAS
        site_width, row_height = read_site(lefs[0], settings["site"])
        self.row_area = 0.0
        for site, count_x, count_y in rows:
            self.row_area += count_x * count_y * site_width * row_height
        width = float(settings["die_width"])
        height = float(settings["die_height"])
        margin_x = float(settings["core_margin_x"])
        margin_y = float(settings["core_margin_y"])
        self.core_area = (width - 2 * margin_x) * (height - 2 * margin_y)
        self.area = {}
        self.macro_area = 0.0
        for instance, master in self.components.items():
            if master not in sizes:
                raise InputError(f"{def_path}: master {master} of {instance} is in no LEF")
            area = sizes[master][0] * sizes[master][1]
            if master.startswith("RM_"):
                self.macro_area += area
            else:
                self.area[instance] = area
        self.cell_area = sum(self.area.values())

        # CELLS AGAINST THE NETLIST
        missing = [name for name in self.area if name not in self.netlist.instances]
        extra = [name for name, (cell, _) in self.netlist.instances.items()
                 if name not in self.components]
        if missing or extra:
            raise InputError(f"{def_path} and {netlist_path} disagree: {len(missing)} cells only in the DEF "
                             f"({missing[:2]}), {len(extra)} only in the netlist ({extra[:2]})")

        # UNITS AND CLASSES
        self.kinds = {name: classify(name, cell, pins, ())
                      for name, (cell, pins) in self.netlist.instances.items()}
        units = Units("lane")
        self.unit_of, _, _, _ = attribute(self.netlist, self.graph, self.kinds, units, "connectivity")
        for name, kind in self.kinds.items():
            match = BYPASS.match(name)
            if kind == "register" and match:
                self.unit_of[name] = f"Correction stage {match.group(1)}, bypass registers"
        self.units = units
        self.classes = self.cell_classes()

    def cell_classes(self):
        transparent = [name for name, kind in self.kinds.items() if kind in ("logic", "tie")]
        transparent_set = set(transparent)
        fanout = defaultdict(list)
        seeds = defaultdict(int)
        for name in transparent:
            for _, net in self.graph.outputs[name]:
                for load, _ in self.graph.loads[net]:
                    if load in transparent_set:
                        fanout[name].append(load)
                    elif load:
                        seeds[name] |= 1 if ARITHMETIC.match(load) else 2
                    else:
                        seeds[name] |= 2
        masks, _ = propagate(transparent, fanout, seeds)
        classes = {}
        for name, kind in self.kinds.items():
            cell = self.netlist.instances[name][0]
            if kind != "logic":
                classes[name] = kind if kind in dict(CLASSES) else "logic"
            elif masks.get(name, 0) == 1:
                classes[name] = "arithmetic"
            elif re.match(r"sg13g2_mux", cell):
                classes[name] = "mux"
            elif re.match(r"sg13g2_(inv|buf)_", cell):
                classes[name] = "repeater"
            else:
                classes[name] = "logic"
        return classes

    def sums(self, key):
        totals = defaultdict(float)
        counts = defaultdict(int)
        for name, area in self.area.items():
            totals[key(name)] += area
            counts[key(name)] += 1
        return totals, counts

    def check(self, label, value):
        if abs(value - self.cell_area) > TOLERANCE_UM2:
            self.failures.append(f"{self.name}: {label} add up to {value:.1f} um2, the cells to {self.cell_area:.1f}")


# TEXT

def um2(value):
    return f"{value:,.0f}"


def percent(value, total):
    return f"{100 * value / total:.1f} %" if total else "-"


def rank_units(layouts):
    units = layouts[-1].units
    names = set()
    for layout in layouts:
        names |= set(layout.unit_of[name] for name in layout.area)
    return sorted(names, key=lambda unit: (units.rank(unit.split(",")[0]), unit))


def text(layouts):
    lines = []
    heads = [f"``{layout.name}``" for layout in layouts]
    title = " and ".join(heads)
    lines.append(f"Generated by ``flow/area_breakdown.py`` from the start of placement of {title}.")
    lines.append("")

    # ROWS
    rows = [("Die", lambda layout: layout.die_area),
            ("Margins outside the core", lambda layout: layout.die_area - layout.core_area),
            ("Macros", lambda layout: layout.macro_area),
            ("Halos and bank gaps", lambda layout: layout.core_area - layout.macro_area - layout.row_area),
            ("Rows", lambda layout: layout.row_area),
            ("Cells at scan size", lambda layout: layout.cell_area),
            ("Utilization", None)]
    table = []
    for label, value in rows:
        if value is None:
            table.append([label] + [f"{100 * layout.cell_area / layout.row_area:.2f} %" for layout in layouts])
        else:
            table.append([label] + [um2(value(layout)) for layout in layouts])
    for target in TARGETS:
        table.append([f"Cells at {100 * target:.1f} % of the rows (change)"] +
                     [f"{um2(target * layout.row_area)} ({um2(target * layout.row_area - layout.cell_area)})"
                      for layout in layouts])
    lines += list_table("Lane outline (um2)", ["Area"] + heads, table)

    # UNITS
    totals = []
    for layout in layouts:
        area, count = layout.sums(lambda name, layout=layout: layout.unit_of[name])
        layout.check("units", sum(area.values()))
        totals.append((area, count))
    table = []
    for unit in rank_units(layouts):
        row = [unit]
        for layout, (area, count) in zip(layouts, totals):
            row += [str(count.get(unit, 0)), um2(area.get(unit, 0.0)), percent(area.get(unit, 0.0), layout.cell_area)]
        table.append(row)
    table.append(["Total"] + sum(([str(len(layout.area)), um2(layout.cell_area), "100.0 %"]
                                  for layout in layouts), []))
    header = ["Unit"] + sum(([f"Cells, {head}", f"um2, {head}", f"Share, {head}"] for head in heads), [])
    lines += list_table("Cells at scan size by unit", header, table)

    # CLASSES
    table = []
    class_totals = []
    for layout in layouts:
        area, count = layout.sums(lambda name, layout=layout: layout.classes[name])
        layout.check("classes", sum(area.values()))
        class_totals.append((area, count))
    for key, label in CLASSES:
        if not any(count.get(key) for _, count in class_totals):
            continue
        row = [label]
        for layout, (area, count) in zip(layouts, class_totals):
            row += [str(count.get(key, 0)), um2(area.get(key, 0.0)), percent(area.get(key, 0.0), layout.cell_area)]
        table.append(row)
    lines += list_table("Cells at scan size by class", ["Class"] + header[1:], table)

    # UNIT AND CLASS
    layout = layouts[-1]
    area, _ = layout.sums(lambda name: (layout.unit_of[name], layout.classes[name]))
    used = [key for key, _ in CLASSES if any(area.get((unit, key)) for unit in rank_units([layout]))]
    table = []
    for unit in rank_units([layout]):
        table.append([unit] + [um2(area.get((unit, key), 0.0)) for key in used])
    lines += list_table(f"``{layout.name}`` by unit and class (um2)", ["Unit"] + [dict(CLASSES)[key] for key in used],
                        table)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Cell area of a lane at the start of placement by unit and class, with the rows it fills.")
    parser.add_argument("--lane", required=True, help="lane build folder holding synth/ and pnr/")
    parser.add_argument("--name", required=True, help="run name for the text")
    parser.add_argument("--before", help="earlier lane build folder to put beside it")
    parser.add_argument("--before-name", help="name of the earlier run, required with --before")
    parser.add_argument("--settings", default="flow/lane/settings.tcl")
    parser.add_argument("--before-settings", help="settings of the earlier run, if they differ")
    parser.add_argument("--output", help="file to write instead of stdout")
    arguments = parser.parse_args()
    if arguments.before and not arguments.before_name:
        parser.error("--before needs --before-name")

    try:
        layouts = []
        if arguments.before:
            layouts.append(Layout(arguments.before, arguments.before_name,
                                  read_margins(arguments.before_settings or arguments.settings)))
        layouts.append(Layout(arguments.lane, arguments.name, read_margins(arguments.settings)))
        output = text(layouts)
    except (InputError, CheckError) as error:
        print(f"area_breakdown: error: {error}", file=sys.stderr)
        return 1
    failures = sum((layout.failures for layout in layouts), [])
    return write_result("area_breakdown", output, failures, arguments.output)


if __name__ == "__main__":
    sys.exit(main())
