#!/usr/bin/env python3
import json
import re
import sys

CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+.+?\s(clk|hclk)\s+(\d+) flops\s+"
                        r"(?:out after\s+(\d+) cycles|pattern never out)\s+.*\s(PASS|FAIL)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_description.py DESCRIPTION.json SIM.log")
    description_path, log_path = sys.argv[1:]
    try:
        chains = json.load(open(description_path))["chains"]
        log = open(log_path).read().splitlines()
    except (OSError, ValueError, KeyError) as error:
        print(f"DESCRIPTION FAIL: {error}")
        return 1

    # SCAN-SHIFT RUN
    measured = {}
    for line in log:
        if line.startswith("chain"):
            match = CHAIN_LINE.fullmatch(line.strip())
            if not match:
                print(f"FAIL unparsed line in {log_path}: {line}")
                return 1
            chain, clock, traced, shifted, verdict = match.groups()
            measured[int(chain)] = (clock, int(traced), int(shifted or 0), verdict)
    failures = 0
    if "SCAN PASS" not in log:
        print(f"FAIL {log_path} has no SCAN PASS line")
        failures += 1

    # AGREEMENT
    described = {chain["chain"]: chain for chain in chains}
    for number in sorted(set(described) | set(measured)):
        chain = described.get(number)
        run = measured.get(number)
        if chain is None or run is None:
            print(f"FAIL chain {number} is only in the {'run' if chain is None else 'description'}")
            failures += 1
            continue
        clock, traced, shifted, verdict = run
        agreed = (len(chain["flops"]) == chain["length"] == traced == shifted and clock == chain["clock"]
                  and verdict == "PASS")
        failures += not agreed
        print(f"{'PASS' if agreed else 'FAIL'} chain {number:2d}  {chain['clock']:4s}  description {chain['length']:4d} "
              f"flops ({len(chain['flops'])} named), run {clock} traced {traced:4d}, out after {shifted:4d} cycles, "
              f"{verdict}")
    print("DESCRIPTION PASS" if failures == 0 and described else "DESCRIPTION FAIL")
    return 0 if failures == 0 and described else 1


if __name__ == "__main__":
    sys.exit(main())
