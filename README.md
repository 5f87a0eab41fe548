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

The same RTL gives two products. The two-stage unit closes at 7.2 ns
(138.9 MHz), and its layout also serves a 125 MHz grade.

| Product | `CORRECTION_STAGES` in `bdu_pkg` | Sign-off names | Outline |
|---|---|---|---|
| Two-stage unit | 2 | `bdu_lane`, `bdu_top` | lane 1,172.64 x 945.00 um, top 2,565.60 x 1,924.02 um |
| One-stage unit | 1 | `bdu_lane_s1`, `bdu_top_s1` | its own, smaller outline |

<img src="doc/top_routed.png" width="320" alt="Routed top with the four lanes around the spine">

## Current release

Release 3.0 of the two-stage unit is commit bbc27fd. Its release run
`release-3.0b` (`make release` in a fresh clone) gave `SIGNOFF PASS` at the
release bars for the lane and the top, and every check of ours passed.
Setup is timed at the slow corner (1.08 V, 125 C) and hold at the fast
corner (1.32 V, -40 C), with extracted parasitics and 5% OCV. The release
history (doc/history.rst) keeps every release in full, with its sources.

| Target | Limit | Two-stage unit | One-stage unit |
|---|---|---|---|
| Release, run, commit | | 3.0, `release-3.0b`, bbc27fd | not yet released |
| Main clock `clk`, setup | 7.2 ns, 0.24 ns uncertainty | +0.153 ns lane, +0.610 ns top, +0.153 ns flat | |
| Main clock, hold | 0.05 ns uncertainty | +0.087 ns lane, +0.073 ns top, +0.059 ns flat | |
| Sign-off | `SIGNOFF PASS` at the release bars | lane 30, top 31 passed | |
| Fabric clock `hclk` | 20.0 ns, 0.40 ns uncertainty | met in every mode and corner | |
| Scan shift mode | 40 ns | setup +3.099 ns, hold +0.059 ns flat | |
| Port budgets | in 3.2 ns, out 4.0 ns (absolute), AHB-Lite 9.0 ns | met | |
| Insertion | 5.1 ns | 2.262 ns | |
| Skew over both levels, without derate | 0.7 ns | 0.590 ns slow, 0.246 ns fast | |
| Inverse-table bank lead on its capture flops | at least 0.09 ns with derate, at most 0.6 ns without | 0.251 to 0.584 ns slow, 0.096 to 0.220 ns fast | |
| Top to lane clock pin | 1.8 ns | 0.854 to 0.858 ns | |
| Static IR drop | 3% (lane 2.0%, top 1.0%) | 0.088% + 0.269% = 0.357% (138.9 MHz currents) | |
| Unit power, workload, typical corner | recorded at 138.9 MHz | 253.14 mW | |
| Lane power, the same | recorded | 61.26 mW | |
| Lane utilization at the start of placement | 62% +- 2, at most 62.5% | 62.0% of 522,816 um2 | |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 at both levels | |
| Throughput | 2.0 rays per cycle | 2.000 | |
| Top ports and outline | equal to the 1.1 abstract | 295 pins, 368 pin shapes and the outline equal | |
| Function | locked testbench at both levels, latency 30 cycles | every bench run passes on RTL and netlists (15 items at the lane, 16 at the top) | |
| Scan | 18 chains | 9,809 flops, every chain shifts | |
| Antennas across the lane edge | ratio up to 220 may stand | no marker | |
| Spare cells within reach | about 150 um | 139.8 um lane (23 groups), 133.8 um top (31 groups) | |
| Router violations, DRC, LVS | none, at the release bars | 0 at both levels | |
| 125 MHz grade, setup at 8.0 ns | met | +0.953 ns lane, +1.410 ns top, +0.953 ns flat | |
| 125 MHz grade, unit power | at most 240 mW | 227.83 mW | |

## Open

The one-stage unit is being laid out for release 4.0. For the two-stage
unit, these items are open at 3.0:

- The inverse-table read stays the lane's worst path at 7.2 ns
  (runs/speed.rst). Skew is 0.590 ns of its 0.7 ns limit and the largest
  bank lead 0.584 ns of its 0.6 ns bound, so the lane's clock tree has
  little room left.
- The lane's 8.0 ns grade run repeats the whole lane sign-off (about
  10.5 minutes) only for the lane's power. The top's grade run is partial by
  design (`SIGNOFF PARTIAL bdu_top-8.0ns`), and its `sdc`, `constrained` and
  `exceptions` checks passed once, by hand, in run `grade-8.0ns-top-sdc`.
  Sign-off notes that the 7.2 ns flow SDC is not among the grade's modes.
- The top's timing views list the two setup arcs of `rst_n` in a different
  order after `make release` and after `make signoff`, so their bytes differ.
- Neither the layout nor sign-off times `scan_en` to `scan_out`. Run
  `scan-out-path` measured it once (+29.6 ns setup, +0.54 ns hold or more
  on each chain's clock), and the flow does not repeat that measurement.
- The budget writer (`flow/write_budgets.py`) reads the included grade file
  with code of its own and was run on the 7.2 ns grade only.
- Metal density was not checked (sign-off prints "density was not checked")
  and no fill is inserted, so the chip's fill must cover the block
  (doc/integration.rst, "Fill, density and antennas").
- The top's IR drop takes its TopMetal2 straps as ideal supplies and does
  not model the chip's pads or bumps. The analysis can show a step again
  where abutting cell pin shapes overlap by 10 nm (runs/top_ir_drop.rst).
- In test mode `rst_n` must stay low across two `clk` edges
  (doc/interface.rst, "Test mode"). Shorter pulses leave a result behind.
- Five control mutants at the top and one in the lane's `busy` logic survive
  because no legal input reaches them (runs/mutants.rst).
- The release bars leave the kit's extra DRC rules out of the lane. They
  passed on the same lane GDS in `signoff-2.0`, not in the release run.
- Two area candidates (runs/area.rst) were not taken, and the other power
  candidates (runs/power.rst) were estimated and not taken.
- Spare flops have their clock pins tied low, and the clock wire that using
  one needs has not been tried.
- The unit's timing views hold no derate and no clock uncertainty. The chip
  must derate their checks or keep that margin (doc/integration.rst).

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
| `make test-port-check` | the scan bench's assertion that `test_mode` and `scan_en` change only inside `clk` periods of 36 ns or more, passing changes at 40 and 36 ns and failing one at 7.2 ns |
| `make handoff` | the unit's abstract and timing views with their check against flat timing, budgets, scan description, GDS, LEF, Liberty, netlists, SPEF and SDC, into `build/handoff/` with a manifest naming the commit |
| `make grade-8.0ns` | the 125 MHz grade of the same layout: the lane's whole sign-off and the top's slack, power, placement, bench and goals at 8.0 ns under the names `bdu_lane-8.0ns` and `bdu_top-8.0ns`, and flat timing of the functional mode; `SIGNOFF_FLAGS=--record` records the grade's figures |
| `make check-floorplan-lane`, `make check-floorplan-top`, `make check-ports` | the floorplan checks of each level (the lane's start utilization among them) and the top's pins and outline against the 1.1 abstract |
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
