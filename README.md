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
125 MHz grade on the same layout, and both implement interface revision 3,
with flag counters for each sensor tile. The one-stage unit, built with
`BDU_CORRECTION_STAGES` defined as 1, has a latency of 23 cycles instead of
30 and its own smaller outline (Glaslyn-BDU plan, section "One-stage unit").

| Product | `CORRECTION_STAGES` | Sign-off names | Outline |
|---|---|---|---|
| Two-stage unit | 2 | `bdu_lane`, `bdu_top` | lane 1,172.64 x 945.00 um, top 2,565.60 x 1,924.02 um |
| One-stage unit | 1 | `bdu_lane_s1`, `bdu_top_s1` | lane 1,106.40 x 895.86 um, top 2,434.56 x 1,825.74 um |

<img src="doc/top_s1_routed.png" width="320" alt="Routed one-stage top with the four lanes around the spine">

## Current release

Release 4.1 is commit de25cb4. It implements interface revision 3 in both
products: eight counters of flagged rays by sensor tile, ID 0x42445503, and
the refusal of table accesses for 24 `clk` cycles after `run` was last set or
a ray was last in the unit (Glaslyn-BDU interface, section "Revisions"). Only the top was
laid out again, inside its frozen outline; the lanes are those of 4.0, byte
for byte. `make release` (run `release-4.1`) and `make signoff`
(`signoff-4.1`, with the kit's extra DRC rules on the lanes) ran side by side
in fresh clones with empty build folders and HOME and gave `SIGNOFF PASS` at
7.2 ns for all four levels, both lanes' 125 MHz grade runs passing and both
tops' grade runs passing their checks, with the same figures and GDS bytes,
and ended with exit 0 (3 h 3 min and 3 h 17 min side by side). Setup is timed
at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40
C), with extracted parasitics and 5% OCV. The run record is
runs/tile_counters.rst, and "Release history" keeps every earlier release in
full.

| Target | Limit | Two-stage unit | One-stage unit |
|---|---|---|---|
| Run, commit | | `release-4.1`, de25cb4 | `release-4.1`, de25cb4 |
| Sign-off at 7.2 ns | `SIGNOFF PASS` at the release bars | lane 30, top 31 passed | lane 30, top 31 passed |
| `clk` setup, lane / top / flat | 7.2 ns, 0.24 ns uncertainty | +0.153 / +1.025 / +0.153 ns | +0.073 / +0.800 / +0.073 ns |
| `clk` hold, lane / top / flat | 0.05 ns uncertainty | +0.087 / +0.093 / +0.087 ns | +0.078 / +0.095 / +0.078 ns |
| Scan shift mode, flat setup / hold | 40 ns | +1.689 / +0.087 ns | +1.732 / +0.095 ns |
| `hclk`, port budgets | 20.0 ns; in 3.2, out 4.0, AHB-Lite 9.0 ns | met | met |
| Insertion | 5.1 ns | 2.252 ns | 1.895 ns |
| Skew over both levels, slow / fast | 0.7 ns (0.6 kept by the plan) | 0.592 / 0.249 ns | 0.364 / 0.145 ns |
| Bank lead, least with derate / largest without | at least 0.09 / at most 0.6 ns (0.5 kept) | 0.251 / 0.584 ns | 0.194 / 0.313 ns |
| Top to lane clock pin, slow | 1.8 ns | 0.842 to 0.849 ns | 0.733 to 0.738 ns |
| Static IR drop, lane + top | 2.0% + 1.0% | 0.088% + 0.181% | 0.122% + 0.202% |
| Unit power at 138.9 MHz, typical | recorded | 255.30 mW (lane 61.26, top's own 10.25) | 231.02 mW (lane 55.22, top's own 10.13) |
| Outline | frozen | lane 1,172.64 x 945.00 um, top 2,565.60 x 1,924.02 um | lane 1,106.40 x 895.86 um, top 2,434.56 x 1,825.74 um |
| Top cells, flops, cell area | | 2,980, 930, 98,148 um2 | 2,968, 930, 96,766 um2 |
| Spine utilization at placement | | 20.28% | 20.97% |
| Top ports | as the 1.1 abstract | equal | names, edges and order equal; own 4.0 abstract |
| Lane GDS | that of 4.0 | sha256 0036931c..., equal | sha256 5f574e2d..., equal |
| Function | testbench, throughput 2.0 | latency 30, 2.000 | latency 23, 2.000 |
| Scan | 18 chains, every flop | 10,070 flops (top `clk` chain 787) | 7,750 flops (top `clk` chain 787) |
| Spares within 150 um, lane / top | 150 um | 139.8 / 134.5 um | 139.0 / 146.8 um |
| Antennas across the lane edge | ratio up to 220 | no marker | no marker |
| 125 MHz grade, setup lane / top / flat | 8.0 ns | +0.953 / +1.825 / +0.953 ns | +0.873 / +1.600 / +0.873 ns |
| 125 MHz grade, unit power | at most 240 mW | 229.77 mW | 208.01 mW |
| 125 MHz grade, sign-off | lane passes, top's checks pass | lane 30 passed, top 8 checks passed | lane 30 passed, top 8 checks passed |

## Closed in 4.1

- Interface revision 3 in both products, with the tile counters placed in
  the spine between the steering, the merge and the read path
  (Glaslyn-BDU plan, section "Tile counters"), reviewed (Glaslyn-BDU design review, section "Tile
  counters of release 4.1") and checked by the testbench, the registers
  bench and the four-state bench.
- The refusal hold no longer runs after a main reset, which release 4.0's
  one-stage unit did against the interface's reset rule.
- Mutant 27 of the one-stage top's draw is caught by the testbench, through
  a range group of rays that reach each term of the range flag alone.
- The one-stage unit's flat hold on `scan_in[16]` (+0.016 ns in 4.0; the
  unit's least flat hold is now +0.078 ns):
  the layout repairs hold at the `clk` inputs 0.1 ns beyond the budget,
  against the spread between its clock reference and flat timing's.
- The one-stage lock gives 8.0 ns as the longest `clk` period, so both
  products' grade runs pass and `signoff/pending` is empty.
- `make release`, `make signoff` and `make ci` run the two products side by
  side with sign-off runs held to three cores each; CI took 19 min
  (`ci41a`).
- The one-stage outline and figures stand once, in the table above; the
  top's picture rules fail on a picture error.

## Open

- `make release` and `make signoff` together took over three hours on this
  machine with both products side by side.
- The refusal hold's 24 cycles rest on `hclk` at 20 ns; software that loads
  tables after clearing `run` waits 24 `clk` cycles after STATUS reads idle,
  or repeats an access that got ERROR (Glaslyn-BDU interface, section "Responses").
- The top's `clk` chain 16 grew by the counters' flops and is now the
  unit's longest chain.
- The lanes' design descriptions keep the run list of 4.0, in which `gaps`
  runs without `tile_counts`, so that every input of the lanes equals 4.0's;
  the lanes' sign-off runs the other eleven runs of the new testbench.
  `range_sign` is not among the sign-off runs of either level.
- The two-stage unit's clock margins stay thin (skew 0.590 of 0.7 ns, bank
  lead 0.584 of 0.6 ns), as released in 3.0 with its lanes.
- `make grade-8.0ns` repeats the lane's whole sign-off, the kit's extra DRC
  rules included, only for the lane's power.
- Neither the layout nor sign-off times `scan_en` to `scan_out`; run
  `scan-out-path` measured it once on the two-stage unit.
- `flow/write_budgets.py` reads the included grade file with code of its
  own.
- Metal density was not checked and no fill is inserted (Glaslyn-BDU
  integration notes, section "Fill, density and antennas"). The top's IR drop takes its TopMetal2
  straps as ideal supplies.
- In test mode `rst_n` must stay low across two `clk` edges
  (Glaslyn-BDU interface, section "Test mode").
- Mutant survivors no legal input reaches: the lane's `busy` logic (95) and
  five control mutants at the top, the same in both products (runs/mutants.rst).
- The release bars leave the kit's extra DRC rules out of the lanes; they
  run in `make signoff`.
- Spare flops have their clock pins tied low, and the clock wire that using
  one needs has not been tried. The timing views hold no derate and no clock
  uncertainty ("Glaslyn-BDU integration notes").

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
| `make signoff` | for both products side by side (logs in `build/logs`, sign-off runs held to `SIGNOFF_CORES`, 3), rebuilds both levels to GDS, runs the whole sign-off of the lane and the top, then every check of ours, and builds the hand-off |
| `make release` | the same, with sign-off held to the release bars |
| `make STAGES=1 <target>` | any target for the one-stage unit, in `build/s1/` (`STAGES=2`, the default, builds the two-stage unit in `build/`) |
| `make eco-lane`, `make eco-top` | the ECO stage on the routed database; `ECO_SETUP_MARGIN` and `ECO_HOLD_MARGIN` override its margins |
| `make check-spares-lane`, `make check-spares-top` | spare groups tied off, placed and within reach on each final layout |
| `make antenna-top` | the stricter antenna deck on the top's GDS with the lanes whole |
| `make scan-shift` | shifts a pattern through all 18 scan chains of the routed unit |
| `make xprop` | four-state simulation with no control output unknown after reset |
| `make test-lane-unit`, `make test-registers` | the lane alone against the model, and the registers alone with the refusal hold checked on each side of its bound and the counters with their wrap |
| `make test-port-check` | the scan bench's assertion that `test_mode` and `scan_en` change only inside `clk` periods of 36 ns or more, passing changes at 40 and 36 ns and failing one at 7.2 ns |
| `make handoff` | the unit's abstract and timing views with their check against flat timing, budgets, scan description, GDS, LEF, Liberty, netlists, SPEF and SDC, into `build/handoff/` with a manifest naming the commit |
| `make grade-8.0ns` | the 125 MHz grade of the same layout: the lane's whole sign-off and the top's slack, power, placement, bench, goals, sdc, constrained and exceptions at 8.0 ns under the grade's names (`bdu_lane-8.0ns`, `bdu_top-8.0ns`, and `bdu_lane_s1-8.0ns`, `bdu_top_s1-8.0ns` with `STAGES=1`), and flat timing of the functional mode; `SIGNOFF_FLAGS=--record` records the grade's figures |
| `make spine-report-top` | the spine's utilization and where the flag counters sit on the placed top |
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

The metal-only change of release 1.1 (revision 2 laid into the routed 1.0
top) is kept in `eco/`, outside the build and CI. Its patches, scripts,
design description and sign-off configuration run at commit bed8376, each at
the path that `eco/README.rst` gives.
