#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

from netlist import InputError, read_text

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The stricter copy drops the diode flag and instead clears a layer's ratio only
# where a diode already joins the net at that layer. Each edit must match once,
# so that a changed kit deck stops the check instead of running unedited.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    (r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]

# Ant.b allows 200 without a diode. The stricter copy also counts the metal below
# a diode that joins only through a higher layer, which the kit's deck credits
# to the diode, and the sign-off tool's notes for this kit let such a marker
# stand up to 220. Every other marker fails.
ALLOWED_METAL_RATIO = 220.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {f"Ant.b_{metal}": name for metal, name in zip(METALS, METAL_SUMS)}
RATIO_OF.update({f"Ant.d_{via}": name for via, name in zip(VIAS, VIA_SUMS)})
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])


class CheckError(Exception):
    pass


# STRICTER DECK

def write_deck(kit_deck, path):
    text = read_text(kit_deck, "kit deck")
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CheckError(f"kit deck: '{pattern}' matched {count} times, not once")
    rule_decks = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{rule_decks}'", text)
    if count != 1:
        raise CheckError(f"kit deck: script_dir is set {count} times, not once")
    with open(path, "w") as deck:
        deck.write(text)


# KLAYOUT RUN

def run_klayout(deck, gds, top, report, threads, timeout, log_path):
    command = [os.environ.get("KLAYOUT", "klayout"), "-b", "-r", deck,
               "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise CheckError(f"KLayout did not finish within {timeout} s (log {log_path})")
    seconds = time.monotonic() - start
    if status != 0:
        raise CheckError(f"KLayout exited with status {status} after {seconds:.0f} s (log {log_path})")
    return seconds


# REPORT

def read_report(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"{path} was not written")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path} is not a KLayout report database")
    if root.findtext("top-cell") != top:
        raise CheckError(f"{path} judges cell {root.findtext('top-cell')}, not {top}")
    categories = {element.findtext("name") for element in root.iter("category") if element.find("name") is not None}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise CheckError(f"{path} has no category {', '.join(missing)}, so the deck did not run to its end")
    markers = []
    for number, item in enumerate(root.iter("item"), start=1):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in RULES:
            raise CheckError(f"{path}: marker {number} has the unknown category '{rule}'")
        values = {}
        where = None
        for value in item.iter("value"):
            text = value.text or ""
            named = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                try:
                    values[named.group(1)] = float(named.group(2))
                except ValueError:
                    raise CheckError(f"{path}: marker {number} has the unparsed value '{text}'")
            elif where is None:
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                if points:
                    xs = [float(x) for x, _ in points]
                    ys = [float(y) for _, y in points]
                    where = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        ratio = None
        if rule in RATIO_OF:
            if RATIO_OF[rule] not in values:
                raise CheckError(f"{path}: marker {number} of {rule} gives no {RATIO_OF[rule]}")
            ratio = values[RATIO_OF[rule]]
        markers.append((rule, ratio, where))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=7200)
    parser.add_argument("--allowed-ratio", type=float, default=ALLOWED_METAL_RATIO)
    args = parser.parse_args()

    # KLayout takes a relative report path from the GDS's folder.
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    deck = os.path.join(out, "antenna_strict.drc")
    report = os.path.join(out, "antenna_strict.lyrdb")
    log = os.path.join(out, "antenna_strict.log")
    try:
        if not os.path.isfile(args.gds):
            raise CheckError(f"{args.gds} is missing")
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        write_deck(os.path.join(os.environ["PDK_ROOT"], DECK), deck)
        if os.path.exists(report):
            os.remove(report)
        seconds = run_klayout(deck, os.path.abspath(args.gds), args.top, report, args.threads, args.timeout, log)
        markers = read_report(report, args.top)
    except (CheckError, InputError, OSError) as error:
        print(f"FAIL antenna {args.top}: {error}")
        return 1

    # verdict
    print(f"{args.top}: {len(markers)} markers from the stricter antenna deck in {seconds:.0f} s "
          f"on {args.threads} threads, metal ratios allowed up to {args.allowed_ratio:g}")
    failures = 0
    for rule in RULES:
        found = [marker for marker in markers if marker[0] == rule]
        if not found:
            continue
        over = [marker for marker in found
                if not rule.startswith("Ant.b_") or marker[1] > args.allowed_ratio]
        failures += len(over)
        worst = max(found, key=lambda marker: marker[1] or 0.0)
        place = f" at ({worst[2][0]:.2f}, {worst[2][1]:.2f})" if worst[2] else ""
        ratio = f", worst ratio {worst[1]:.1f}{place}" if worst[1] is not None else place
        verdict = "FAIL" if over else "stands"
        print(f"  {verdict} {rule}: {len(found)} markers, {len(over)} over what may stand{ratio}")
    if failures:
        print(f"FAIL antenna {args.top}: {failures} markers over what may stand (report {report})")
        return 1
    print(f"PASS antenna {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
