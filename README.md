# Glaslyn-BDU

Glaslyn-BDU is the basis decomposition unit of a photon-counting CT module
processor, built in IHP SG13G2. It turns the three energy-bin log counts of
every detector ray into water and bone path lengths, two rays per cycle.
Four hardened lanes (`bdu_lane`, one per sensor tile) each hold four 512x32
and two 256x64 SRAMs. A lane interpolates a start estimate in its tile's
16x16x8 inverse table and refines it with `CORRECTION_STAGES` Gauss-Newton
stages. The top (`bdu_top`) steers rays to the lanes by tile pair, merges
the results back in arrival order and gives an AHB-Lite slave for the tables
and status.

The same RTL gives two products, each closed at 7.2 ns (138.9 MHz) with a
125 MHz grade on the same layout. The one-stage unit, built with
`BDU_CORRECTION_STAGES` defined as 1, has a latency of 23 cycles instead of
30 and its own smaller outline (doc/plan.rst, "One-stage unit").

| Product | `CORRECTION_STAGES` | Sign-off names | Outline |
|---|---|---|---|
| Two-stage unit | 2 | `bdu_lane`, `bdu_top` | lane 1,172.64 x 945.00 um, top 2,565.60 x 1,924.02 um |
| One-stage unit | 1 | `bdu_lane_s1`, `bdu_top_s1` | lane 1,106.40 x 895.86 um, top 2,434.56 x 1,825.74 um |

<img src="doc/top_s1_routed.png" width="320" alt="Routed one-stage top with the four lanes around the spine">

## Current release

Release 4.0 is commit dacc8c7. Both products were signed off at the release
bars from fresh clones with empty build folders and HOME: the two-stage unit
by `make release` (run `release-4.0`, stopped once its two-stage part
had ended, to save time) and the one-stage unit by the same target's
one-stage step, `make STAGES=1 signoff-product SIGNOFF_FLAGS=--release` (run
`release-4.0-s1`). `make signoff`, in the same two parts (`signoff-4.0`,
`signoff-4.0-s1`; runs/one_stage.rst), gave the same verdicts, figures and
GDS bytes with the kit's extra DRC rules on both lanes; its one-stage grade
run had not ended when the session did. The two-stage unit's
GDS is byte for byte that of release 3.0 at both levels. Setup is timed at
the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V,
-40 C), with extracted parasitics and 5% OCV. The release history
(doc/history.rst) keeps every earlier release in full.

| Target | Limit | Two-stage unit | One-stage unit |
|---|---|---|---|
| Run, commit | | `release-4.0`, dacc8c7 | `release-4.0-s1`, dacc8c7 |
| Sign-off at 7.2 ns | `SIGNOFF PASS` at the release bars | lane 30, top 31 passed | lane 30, top 31 passed |
| `clk` setup, lane / top / flat | 7.2 ns, 0.24 ns uncertainty | +0.153 / +0.610 / +0.153 ns | +0.073 / +1.290 / +0.073 ns |
| `clk` hold, lane / top / flat | 0.05 ns uncertainty | +0.087 / +0.073 / +0.059 ns | +0.078 / +0.073 / +0.016 ns |
| Scan shift mode, flat setup / hold | 40 ns | +3.099 / +0.059 ns | +1.493 / +0.016 ns |
| `hclk`, port budgets | 20.0 ns; in 3.2, out 4.0, AHB-Lite 9.0 ns | met | met |
| Insertion | 5.1 ns | 2.262 ns | 2.016 ns |
| Skew over both levels, slow / fast | 0.7 ns (0.6 kept by the plan) | 0.590 / 0.246 ns | 0.469 / 0.192 ns |
| Bank lead, least with derate / largest without | at least 0.09 / at most 0.6 ns (0.5 kept) | 0.251 / 0.584 ns | 0.194 / 0.313 ns |
| Top to lane clock pin | 1.8 ns | 0.854 to 0.858 ns | 0.749 to 0.757 ns |
| Static IR drop, lane + top | 2.0% + 1.0% | 0.088% + 0.269% | 0.122% + 0.203% |
| Unit power at 138.9 MHz, typical | recorded | 253.14 mW (lane 61.26) | 228.90 mW (lane 55.22) |
| Lane start utilization | 62% +- 2, at most 62.5% | 62.0% | 62.48% |
| Die area | within the frozen outline | 4.94 mm2 | 4.445 mm2 (frozen in 4.0) |
| Top ports | as the 1.1 abstract | equal | names, edges and order equal; own 4.0 abstract |
| Function | locked testbench, throughput 2.0 | latency 30, 2.000 | latency 23, 2.000 |
| Scan | 18 chains, every flop | 9,809 flops | 7,494 flops |
| Spares within 150 um, lane / top | 150 um | 139.8 / 133.8 um | 139.0 / 146.8 um |
| Antennas across the lane edge | ratio up to 220 | no marker | no marker |
| 125 MHz grade, setup lane / top / flat | 8.0 ns | +0.953 / +1.410 / +0.953 ns | +0.873 / +2.090 / +0.873 ns |
| 125 MHz grade, unit power | at most 240 mW | 227.83 mW | 206.10 mW |
| 125 MHz grade, sign-off | | lane 30 passed | lane 29 passed, `sdc` open (below) |

## Closed in 4.0

- The one-stage unit, on the smallest outline the rules give, signed off at
  the release bars at 7.2 ns, with its outline frozen and its own port
  reference.
- The top's 125 MHz grade run includes sign-off's `sdc`, `constrained` and
  `exceptions` checks, for both products.
- The top's timing views are equal byte for byte after `make release` and
  `make signoff` (the arcs are sorted after the writer).
- One make macro runs the lane unit bench, the registers bench, the
  four-state runs and the test port check.
- The README is short, and doc/history.rst keeps the earlier releases.

## Open

- The one-stage unit's locked limits give 7.2 ns as the longest `clk`
  period, so its 125 MHz grade runs (`bdu_lane_s1-8.0ns`,
  `bdu_top_s1-8.0ns`) fail sign-off's `period/func` item of the `sdc` check
  on their own 8.0 ns SDC. Both stand in `signoff/pending`; every other check
  of those runs passed.
- The one-stage unit's flat hold slack is +0.016 ns, on `scan_in[16]` into
  the top's first chain flop, whose input budget has no minimum delay.
- The one-stage unit refuses table accesses for 24 `clk` cycles after it
  goes idle (doc/interface.rst, "Responses"); software waits or retries.
- The two-stage unit's clock margins stay thin (skew 0.590 of 0.7 ns, bank
  lead 0.584 of 0.6 ns); its layout is kept as released in 3.0.
- `make grade-8.0ns` repeats the lane's whole sign-off, the kit's extra DRC
  rules included, only for the lane's power.
- Neither the layout nor sign-off times `scan_en` to `scan_out`; run
  `scan-out-path` measured it once on the two-stage unit.
- `flow/write_budgets.py` reads the included grade file with code of its
  own.
- Metal density was not checked and no fill is inserted (doc/integration.rst,
  "Fill, density and antennas"). The top's IR drop takes its TopMetal2
  straps as ideal supplies.
- In test mode `rst_n` must stay low across two `clk` edges
  (doc/interface.rst, "Test mode").
- Mutant survivors no legal input reaches: the lane's `busy` logic (95) and
  five control mutants at the top (runs/mutants.rst). The one-stage top's
  draw also left survivor 27 (a range-flag term), which the lane unit bench
  catches on a mutated copy but the locked testbench at the top does not.
- The release bars leave the kit's extra DRC rules out of the lanes; they
  ran in `signoff-4.0`.
- Spare flops have their clock pins tied low, and the clock wire that using
  one needs has not been tried. The timing views hold no derate and no clock
  uncertainty (doc/integration.rst).

## Running

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD with
`$FLOW_HOME`, OpenSTA (`sta`), KLayout, Python 3 with NumPy and Tkinter, the
four tools listed in `tools/README.rst`, and the installed `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from that
command counts as signed off. Everything that names the synthesis, layout,
simulation and equivalence tools stands in `tools/`, with their versions.

| Command | What it does |
|---|---|
| `make ci` | the test command for both products: testbench, four-state checks, both levels through routing and the ECO stage, floorplan, route and spare checks, early sign-off and equivalence |
| `make test` | sign-off's lock, design, bench, coverage and mutant checks on both levels, and the model's self-check |
| `make signoff` | for both products, rebuilds both levels to GDS, runs the whole sign-off of the lane and the top, then every check of ours, and builds the hand-off |
| `make release` | the same, with sign-off held to the release bars |
| `make STAGES=1 <target>` | any target for the one-stage unit, in `build/s1/` (`STAGES=2`, the default, builds the two-stage unit in `build/`) |
| `make eco-lane`, `make eco-top` | the ECO stage on the routed database; `ECO_SETUP_MARGIN` and `ECO_HOLD_MARGIN` override its margins |
| `make check-spares-lane`, `make check-spares-top` | spare groups tied off, placed and within reach on each final layout |
| `make antenna-top` | the stricter antenna deck on the top's GDS with the lanes whole |
| `make scan-shift` | shifts a pattern through all 18 scan chains of the routed unit |
| `make xprop` | four-state simulation with no control output unknown after reset |
| `make test-lane-unit`, `make test-registers` | the lane alone against the model, and the registers alone with the one-stage unit's refusal hold checked on each side of its bound |
| `make test-port-check` | the scan bench's assertion that `test_mode` and `scan_en` change only inside `clk` periods of 36 ns or more, passing changes at 40 and 36 ns and failing one at 7.2 ns |
| `make handoff` | the unit's abstract and timing views with their check against flat timing, budgets, scan description, GDS, LEF, Liberty, netlists, SPEF and SDC, into `build/handoff/` with a manifest naming the commit |
| `make grade-8.0ns` | the 125 MHz grade of the same layout: the lane's whole sign-off and the top's slack, power, placement, bench, goals, sdc, constrained and exceptions at 8.0 ns under the grade's names (`bdu_lane-8.0ns`, `bdu_top-8.0ns`, and `bdu_lane_s1-8.0ns`, `bdu_top_s1-8.0ns` with `STAGES=1`), and flat timing of the functional mode; `SIGNOFF_FLAGS=--record` records the grade's figures |
| `make check-floorplan-lane`, `make check-floorplan-top`, `make check-ports` | the floorplan checks of each level (the lane's start utilization among them) and the top's pins and outline against the 1.1 abstract (the one-stage unit: against its own 4.0 abstract, and the names, edges and order of the 1.1 abstract) |
| `make flat-timing-top`, `make clock-check-top`, `make check-currents` | flat timing over both levels in both modes at both corners, the clock figures over both levels (insertion, skew, bank lead) and the static IR drop and current density |
| `make path-classes-lane`, `make path-classes-top` | every functional endpoint within 3 ns of failing on a saved stage (`PATH_STAGE`, `TOP_PATH_STAGE`; global route by default), by unit and path class |

The stricter antenna run stands beside sign-off's own antenna check,
because sign-off judges the top with each lane as an abstract that states no
gate or diode area, so a net that crosses a lane edge is never judged whole.
`make antenna-top` runs a stricter copy of the kit's antenna deck on the
top's GDS, where the lanes stand whole and a diode counts only for the
layers at which it already joins the net. It fails on any marker except a
metal ratio up to 220 against the limit of 200 (runs/antenna_top.rst).

Make reruns a stage when the content of its inputs changes, not their
dates (`flow/content_dates.py`, runs/content_dates.rst), so a checkout with
`build/` linked to an earlier build folder reuses every unchanged stage.
Force a stage with `make -B` or by deleting its output.
