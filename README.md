# Glaslyn-BDU

Glaslyn-BDU is the basis decomposition unit of a photon-counting CT module
processor. It turns the three energy-bin log counts of every detector ray
into water and bone path lengths, two rays per cycle at 138.9 MHz (clk
7.2 ns) or, in the 125 MHz grade of the same layout, at 125 MHz, in IHP
SG13G2. Each of four lanes (`bdu_lane`, one per sensor tile) interpolates a
start estimate in its tile's 16x16x8 inverse table and refines it with two
Gauss-Newton stages. The top (`bdu_top`) steers rays to the lanes by tile
pair, merges the results back in arrival order and gives an AHB-Lite slave
for the tables and status.

<img src="doc/top_routed.png" width="360" alt="Routed top with the four lanes around the spine">

## Release 3.0

Release 3.0 closes the unit at 7.2 ns (138.9 MHz), with the function,
latency, ports, outlines, budgets and locked bench of 2.1, and the same
layout serves a 125 MHz grade with the 8.0 ns constraints. No RTL changed.
runs/speed.rst gives the study, the fixes with their estimates and
measured gains, what was tried and dropped, and the worst paths by class
before and after.

- The inverse-table read needs 7.36 ns as 2.1 clocks it (6.73 ns of access
  with the late derate, the scan flop's 0.32 ns setup and 0.24 ns
  uncertainty). Each inverse-table bank's clock buffer is now driven from
  two levels of the lane's tree above its capture flops' leaf, so that the
  bank leads them at the slow corner (least lead 0.251 ns with derate,
  largest 0.584 ns without). At the placement estimate of global route the
  read went from -0.187 ns (128 failing endpoints, trial speed-0) to
  +0.123 ns; at sign-off it has +0.153 ns and stays the lane's worst path. `make clock-check-top` holds the lead to at least
  0.09 ns with derate and at most 0.6 ns without, in place of 2.1's bound of
  0.25 ns on the bank's lag.
- The layout times `test_mode` and `scan_en` over five periods (36 ns,
  within the 40 ns shift clock), since sign-off holds both in every mode;
  at one period placement and repair had spent themselves on paths that
  sign-off never times at 7.2 ns.
- The floorplan checks of both levels are steps of `make signoff`, so the
  release run gives its own utilization (62.0%), and the scripts named in
  the review of 2.1 were mended before the release commit.
- The top's IR drop of 2.1 (0.711%) came from how the analysis joins two
  pairs of abutting cell pin shapes that overlap by 10 nm, not from a gap
  in the grid (runs/top_ir_drop.rst). The 3.0 placement has no such overlap
  at that point, and the top reads 0.269% at the 138.9 MHz currents.

Release 3.0 is commit bbc27fd, which its release run built. In the run
`release-3.0b` (runs/release_3_0.rst), `make release` in a fresh clone with
an empty build folder and an empty HOME gave `SIGNOFF PASS` at the release
bars at 7.2 ns for the lane (30 passed) and the top (31 passed), and every
check of ours passed, the 125 MHz grade among them (47 min 39 s, exit 0).
`make signoff` in a second fresh clone of the same commit (run
`signoff-3.0b`, 53 min 1 s, exit 0) gave the same verdicts and figures,
with the lane's extra DRC rules included, and the same GDS bytes at both levels. Release 3.0 was
first made from c8eaf09 (runs `release-3.0` and `signoff-3.0`, the same
figures and GDS bytes); bbc27fd adds the scan bench's assertion that
`test_mode` and `scan_en` change only inside `clk` periods of 36 ns or
more, on which the layout's five-period timing of those ports rests. The
commits after bbc27fd hold only the records of these runs.

Timing figures are at the slow corner (1.08 V, 125 C) for setup and the fast
corner (1.32 V, -40 C) for hold, with extracted parasitics and 5% OCV. The
3.0 column comes from `release-3.0b` and the 2.1 column from `release-2.1`.

| Target | Limit at 7.2 ns | 2.1 at 8.0 ns (98d0313) | 3.0 at 7.2 ns (bbc27fd) | Source |
|---|---|---|---|---|
| Main clock `clk`, setup | 7.2 ns, 0.24 ns uncertainty | +0.563 ns lane, +0.661 ns top, +0.563 ns flat | +0.153 ns lane, +0.610 ns top, +0.153 ns flat | sign-off runs, `make flat-timing-top` |
| Main clock, hold | 0.05 ns uncertainty | +0.069 ns lane, +0.072 ns top, +0.072 ns flat | +0.087 ns lane, +0.073 ns top, +0.059 ns flat | the same |
| Sign-off | `SIGNOFF PASS` at the release bars | lane 30, top 31 passed | lane 30, top 31 passed | release sign-off |
| Fabric clock `hclk` | 20.0 ns, 0.40 ns uncertainty | met | met in every mode and corner | top sign-off (slack) |
| Scan shift mode | 40 ns | setup +3.504 ns, hold +0.072 ns flat | setup +3.099 ns, hold +0.059 ns flat | `make flat-timing-top` |
| Port budgets | in 3.2 ns, out 4.0 ns (absolute), AHB-Lite 9.0 ns | met | met | top sign-off (sdc, slack) |
| Insertion | 5.1 ns | 2.141 ns | 2.262 ns | `make clock-check-top` |
| Skew over both levels, without derate | 0.7 ns | 0.200 ns slow, 0.088 ns fast | 0.590 ns slow, 0.246 ns fast | `make clock-check-top` |
| Inverse-table bank and its capture flops | 2.1: lag at most 0.25 ns; 3.0: lead at least 0.09 ns with derate, at most 0.6 ns without | lag 0.173 ns | lead 0.251 to 0.584 ns slow, 0.096 to 0.220 ns fast | `make clock-check-top` |
| Top to lane clock pin | 1.8 ns | 0.853 to 0.864 ns | 0.854 to 0.858 ns | `make clock-check-top` |
| Static IR drop | 3% (lane 2.0%, top 1.0%) | 0.074% + 0.711% = 0.785% | 0.088% + 0.269% = 0.357% (138.9 MHz currents) | `make check-currents` |
| Unit power, workload, typical corner | recorded at 138.9 MHz | 226.77 mW at 125 MHz | 253.14 mW at 138.9 MHz | top sign-off (power) |
| Lane power, the same | recorded | 54.86 mW | 61.26 mW | lane sign-off (power) |
| Lane utilization at the start of placement | 62% +- 2, at most 62.5% | 61.3% | 62.0% of 522,816 um2 | `make check-floorplan-lane` in the release run |
| Signal layers | Metal1 to Metal5 | met | Metal1 to Metal5 at both levels | sign-off routing check |
| Throughput | 2.0 rays per cycle | 2.000 | 2.000 | testbench workload run |
| Outlines | lane 1,172.64 x 945.00 um, top 2,565.60 x 1,924.02 um | met | the same | sign-off goals |
| Top ports and outline | equal to the 1.1 abstract | equal | 295 pins, 368 pin shapes and the outline equal | `make check-ports` |
| Function | locked testbench at both levels, latency 30 cycles | pass | every bench run passes on RTL and netlists (15 items at the lane, 16 at the top) | sign-off bench, gatesim, equiv |
| Scan | 18 chains | 9,809 flops | 9,809 flops, every chain shifts | `make scan-shift` |
| Antennas across the lane edge | ratio up to 220 may stand | no marker | no marker | `make antenna-top` |
| Spare cells within reach | about 150 um | 141.4 um lane, 135.5 um top | 139.8 um lane (23 groups), 133.8 um top (31 groups) | `make check-spares-lane`, `make check-spares-top` |
| Router violations, DRC, LVS | none, at the release bars | 0 at both levels | 0 at both levels | release sign-off |

The 125 MHz grade is the same GDS, LEF, Liberty, netlists and SPEF, timed
with `constraints/*_func_8.0ns.sdc` (doc/integration.rst). Its figures come
from the last step of `release-3.0b`, `make grade-8.0ns` on the released
layout:

| Figure at 8.0 ns | Limit | 2.1 (`release-2.1`) | 3.0 (`release-3.0b`) |
|---|---|---|---|
| Setup, slow | met | +0.563 ns lane, +0.661 ns top, +0.563 ns flat | +0.953 ns lane, +1.410 ns top, +0.953 ns flat |
| Hold, fast | met | +0.069 ns lane, +0.072 ns top, +0.072 ns flat | +0.087 ns lane, +0.073 ns top, +0.059 ns flat |
| Shift mode, flat | 40 ns | +3.504 / +0.072 ns | +3.099 / +0.059 ns, as at 7.2 ns |
| Unit power, workload, typical corner | at most 240 mW | 226.77 mW | 227.83 mW |
| Lane power | recorded | 54.86 mW | 55.13 mW |
| Sign-off | | `SIGNOFF PASS` | `SIGNOFF PASS bdu_lane-8.0ns` (30 passed); the top's slack, power, placement, bench and goals, 5 passed |

The unit's 253.14 mW at 138.9 MHz is 11.6% over 2.1 at 125 MHz, where the
frequency alone gives 11.1% (251.97 mW); at 125 MHz the 3.0 layout draws
1.06 mW more than 2.1. The lane synthesizes to 20,685 cells with 2,285
flops (2.1: 20,557 and 2,285), and the top to 1,925 cells (2.1: 1,945). The
hand-off views of 3.0 come from `make handoff` in the release run; their
model check passed with 874 arcs in each func view and 910 in each shift
view, 0 off, and its manifest names bbc27fd with a clean tree.

Open for 3.0, besides the standing items below:

- The clock's skew over both levels is 0.590 ns of the 0.7 ns limit at the
  slow corner, and the largest bank lead 0.584 ns of its 0.6 ns bound,
  since the skew counts the banks' clock pins that now lead on purpose.
  A later change to the lane's tree has little room there.
- The lane's grade run repeats the whole lane sign-off, DRC included
  (about 10.5 minutes of the release run), only so that the top counts the
  lane's power at 8.0 ns. The top's grade run is partial by design
  (`SIGNOFF PARTIAL bdu_top-8.0ns`), since every other check is that of
  the 7.2 ns sign-off of the same layout.
- In the lane's grade run, sign-off notes that the design description's
  flow SDC, the 7.2 ns file with which the layout was made, is not among
  the 8.0 ns grade's modes.
- The top's slow and fast timing views hold the same arcs in every run,
  but list the two setup arcs of `rst_n` in one order after `make release`
  and in the other after `make signoff`, so their bytes differ between the
  two; the GDS, LEF, netlists, constraints and the lane's views are equal
  byte for byte.
- The layout leaves `scan_en` to `scan_out` untimed (a false path of its
  own constraints since 1.0), and no mode of sign-off times it, since each
  holds `scan_en` constant. Measured once on the release layout in the
  shift mode with `scan_en` free (run `scan-out-path`), it has +29.6 ns of
  setup and +0.54 ns of hold or more on each chain's own clock, and reads
  -3.98 ns where the timer pairs the two clocks under the 7.2 ns crossing
  bound (runs/release_3_0.rst, "Measured after the release"). The flow
  does not repeat that measurement.
- `make grade-8.0ns` leaves sign-off's `sdc`, `constrained` and
  `exceptions` checks out of the top's 8.0 ns run; they passed on the
  top's 8.0 ns file once, by hand, in run `grade-8.0ns-top-sdc`.
- The hand-off's budget writer (`flow/write_budgets.py`) resolves the
  sign-off configuration's included grade file with code of its own
  (variables in the file name, lists joined), beside sign-off's own reading
  of the same file. It was run on the 7.2 ns grade only; a change to how
  sign-off reads includes would not reach it.

## Release 2.1

Release 2.1 takes back the lane area that the stage bypass of 2.0 added.
Its lanes start placement at 61.3% of their rows, within the planned
62% +- 2 and under the 62.5% of release 1.0, where 2.0 started at 64.2% and
printed the miss as waived. The function, the outlines, the top's ports and
every other target are those of 2.0, and the unit draws 226.77 mW on the
workload, against 228.14 mW in 2.0 and the goal of 240 mW. runs/area.rst
breaks the lane's start area down for 2.0 and 2.1 and gives every change
with its estimate, its measured gain and its cost.

- The halo in front of each bank's pin edge and back is 5 um in place of
  10, which adds 19,325 um2 of rows. Every bank's pins are Metal2 squares on
  that edge, and their wires leave upward over the first row. East and west
  the halo stays at 10 um, which keeps the gaps between banks free of rows.
- The stage band's mouth blockage stands at the east end of the Jacobian
  banks, where the band's wires leave it, and no longer 69 um further east.
- Synthesis builds the lane at its highest effort, and the cell indices
  take their upper bits from the bins register, which held them twice.
  Together these take 2,542 um2 of cells off, and 8 flops.
- The lane's clock tree is built for the registers alone, and each bank's
  clock pin then gets a buffer of its own beside a register leaf. With the
  SRAM clock pins in the tree, the builder had delayed the whole register
  tree by 0.55 ns in the first trial. The lane's insertion is now 1.27 ns
  at the clock tree stage, against 1.53 ns in 2.0. The inverse-table read
  keeps 0.64 ns in place of 0.86 ns, since the bank's clock no longer runs
  a buffer ahead of its capture flops.
- Spare reach is measured from each group's centre, and the top no longer
  adds a group after placement.

Release 2.1 is commit 98d0313, which its release run built. In the
run `release-2.1` (runs/release_2_1.rst), `make release` in a fresh clone
with an empty build folder and an empty HOME gave `SIGNOFF PASS` at the
release bars for the lane (30 passed) and the top (31 passed, the power
goal among them), and every check of ours passed (69 min 6 s, exit 0).
`make signoff` in a second fresh clone of the same commit (run
`signoff-2.1`) gave the same verdicts and figures, with the lane's extra DRC
rules included, and the same GDS bytes. The commits after 98d0313
hold only the records of these runs.

Timing figures are at the slow corner (1.08 V, 125 C) for setup and the fast
corner (1.32 V, -40 C) for hold, with extracted parasitics and 5% OCV. The
2.1 column comes from `release-2.1` and the 2.0 column from `release-2.0`.

| Target | Limit | 2.0 | 2.1 | Source |
|---|---|---|---|---|
| Lane utilization at the start of placement | 62% +- 2, at most 62.5% for 2.1 | 64.2% of 503,491 um2, printed as waived | 61.3% of 522,816 um2 (320,715 um2 of cells) | `make check-floorplan-lane`, runs/area.rst |
| Unit power, workload, typical corner | at most 240 mW | 228.14 mW | 226.77 mW | top sign-off (goals, power) |
| Lane power, the same | recorded | 55.21 mW, 25.56 mW in the SRAMs | 54.86 mW, 25.56 mW in the SRAMs | lane sign-off (power) |
| Main clock `clk`, setup | 8.0 ns, 0.24 ns uncertainty | +0.597 ns lane, +1.395 ns top, +0.597 ns flat | +0.563 ns lane, +0.661 ns top, +0.563 ns flat | sign-off runs, `make flat-timing-top` |
| Main clock, hold | 0.05 ns uncertainty | +0.088 ns lane, +0.070 ns top, +0.072 ns flat | +0.069 ns lane, +0.072 ns top, +0.072 ns flat | the same |
| Fabric clock `hclk` | 20.0 ns, 0.40 ns uncertainty | met | met in every mode and corner | top sign-off (slack) |
| Scan shift mode | 40 ns | setup +4.787 ns, hold +0.072 ns flat | setup +3.504 ns, hold +0.072 ns flat | `make flat-timing-top` |
| Port budgets | in 3.2 ns, out 4.0 ns, AHB-Lite 9.0 ns | met | met | top sign-off (sdc, slack) |
| Insertion | 5.1 ns | 2.367 ns | 2.141 ns | `make clock-check-top` |
| Skew over both levels, without derate | 0.7 ns | 0.309 ns slow, 0.130 ns fast | 0.200 ns slow, 0.088 ns fast | `make clock-check-top` |
| Bank `A_CLK` to capture flops, with derate | 0.25 ns | 0.208 ns | 0.173 ns | `make clock-check-top` |
| Static IR drop | 3% (lane 2.0%, top 1.0%) | 0.073% + 0.268% = 0.341% | 0.074% + 0.711% = 0.785% | `make check-currents` |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 at both levels | the same | sign-off routing check |
| Throughput | 2.0 rays per cycle | 2.000 | 2.000 | testbench workload run |
| Outlines | lane 1,172.64 x 945.00 um, top 2,565.60 x 1,924.02 um | met | the same, within the die-area goals | sign-off goals |
| Top ports and outline | equal to the 1.1 abstract | 295 pins, 368 pin shapes and the outline equal | the same | `make check-ports` |
| Function | locked testbench at both levels | every bench run passes on RTL and netlists | the same (15 items at the lane, 16 at the top), latency and order unchanged | sign-off bench, gatesim, equiv |
| Scan | 18 chains | 9,841 flops | 9,809 flops, every chain shifts | `make scan-shift` |
| Antennas across the lane edge | ratio up to 220 may stand | no marker | no marker | `make antenna-top` |
| Spare cells within reach | about 150 um | 139.1 um lane (19 groups), 148.0 um top (32 groups) | 141.4 um lane (23 groups), 135.5 um top (31 groups) | `make check-spares-lane`, `make check-spares-top` |
| Router violations, DRC, LVS | none, at the release bars | 0 at both levels | 0 at both levels | release sign-off |

Setup slack moved as follows. The lane's sign-off setup fell from +0.597 to
+0.563 ns, and the inverse-table read, the lane's tightest path by design,
from +0.86 to +0.64 ns in the flow's own timing, because its bank clock no
longer runs a buffer ahead. The top's own worst setup path now runs from an
ingress register to the 32-bit input-flagged counter of the register block
(+0.661 ns, against +1.395 ns on the accepted counter in 2.0). The top's
RTL and constraints did not change, but its synthesis reads the lane's
timing views, so its netlist (1,945 cells against 1,942) and layout are
new. The shift mode's worst setup, from `rst_n` to the enable flop at T0's
pins at the far end of a lane, fell from +4.787 to +3.504 ns, against a
bound of 8 ns. The top's IR drop rose from 0.268% to 0.711% of its 1%
share: one Metal1 rail at y = 948.78 um, where the egress port buffers stand
at the east edge of the spine, now carries 251 uW of cells against 183 uW
in 2.0, and its worst point drops 8.53 mV against 3.21 mV. The grid is the
same.

The lane synthesizes to 20,557 cells with 2,285 flops (20,840 and 2,293 in
2.0), and the top to 1,945 cells. The hand-off views of 2.1 come from
`make handoff` in the release run. Their model check passed with 874 arcs
in each func view and 910 in each shift view, 0 off.

## Release 2.0

Release 2.0 builds revision 2 of the unit (doc/plan.rst, "Revisions") from
RTL at both levels, with the function, clocks, budgets, ports and outline of
release 1.1, and draws 228.14 mW on the testbench's workload at the typical
corner, against 258.37 mW in 1.1 and the goal of at most 240 mW. The saving
is in the lanes. A correction stage whose nearest Jacobian node equals the
node of the stage ahead would read the same word and return the same
result, so it now reads nothing and passes the ray on (doc/plan.rst,
"Gauss-Newton stage"). On the workload that spares 77.5% of the second
stage's reads. runs/power.rst breaks both releases down by level, unit and
group, and gives the change with its estimate and its figures.

Release 2.0 is commit c61a85a, which its release run built. In the run
`release-2.0` (runs/release_2_0.rst), `make release` in a fresh clone with
an empty build folder and an empty HOME gave `SIGNOFF PASS` at the release
bars for the lane (30 passed) and the top (31 passed, the power goal among
them), and every check of ours passed (70 min 48 s, exit 0). `make signoff`
in a second fresh clone of the same commit (run `signoff-2.0`) gave the same
verdicts and figures, with the lane's extra DRC rules included. A first
release run of the commit before it passed as well, but CI then failed on
the lane's utilization at the start of placement, 64.2% against the planned
62% +- 2 (README, "Closed and open"). The commits after c61a85a hold only
the records of these runs: this README, the run records and tables, the
power tables with the option of the breakdown script that puts two runs
side by side, the figures of the integration and floorplan notes, with the
floorplan notes' account of the spare group added after placement, and the
layout pictures.

Revision 2 is now the source. The patches that release 1.1 applied to a
copy of the 1.0 trees stand in `rtl/`, `model/`, `tb/` and `tests/`. The
lane's own result keeps the range flag of revision 1, so the lane bench in
`tests/lane` reads its expected results and Jacobian read counts from
`tests/lane/cases`, which the model's generator writes beside the unit's
vectors.

Timing figures are at the slow corner (1.08 V, 125 C) for setup and the fast
corner (1.32 V, -40 C) for hold, with extracted parasitics and 5% OCV. The
2.0 column comes from `release-2.0` and the 1.1 column from `release-1.1`.

| Target | Limit | 1.1 | 2.0 | Source |
|---|---|---|---|---|
| Unit power, workload, typical corner | at most 240 mW | 258.37 mW | 228.14 mW | top sign-off (goals, power) |
| Lane power, the same | recorded | 62.75 mW, 30.52 mW in the SRAMs | 55.21 mW, 25.56 mW in the SRAMs | lane sign-off (power) |
| Main clock `clk`, setup | 8.0 ns, 0.24 ns uncertainty | +0.633 ns lane, +1.069 ns top, +0.633 ns flat | +0.597 ns lane, +1.395 ns top, +0.597 ns flat | sign-off runs, `make flat-timing-top` |
| Main clock, hold | 0.05 ns uncertainty | +0.082 ns lane, +0.112 ns top, +0.082 ns flat | +0.088 ns lane, +0.070 ns top, +0.072 ns flat | the same |
| Fabric clock `hclk` | 20.0 ns, 0.40 ns uncertainty | met | met in every mode and corner | top sign-off (slack) |
| Scan shift mode | 40 ns | setup +4.047 ns, hold +0.098 ns flat | setup +4.787 ns, hold +0.072 ns flat | `make flat-timing-top` |
| Port budgets | in 3.2 ns, out 4.0 ns, AHB-Lite 9.0 ns | met | met | top sign-off (sdc, slack) |
| Insertion | 5.1 ns | 2.427 ns | 2.367 ns | `make clock-check-top` |
| Skew over both levels, without derate | 0.7 ns | 0.228 ns slow, 0.097 ns fast | 0.309 ns slow, 0.130 ns fast | `make clock-check-top` |
| Bank `A_CLK` to capture flops, with derate | 0.25 ns | 0.222 ns | 0.208 ns | `make clock-check-top` |
| Static IR drop | 3% (lane 2.0%, top 1.0%) | 0.065% + 0.233% = 0.298% | 0.073% + 0.268% = 0.341% | `make check-currents` |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | Metal1 to Metal5 at both levels | sign-off routing check |
| Throughput | 2.0 rays per cycle | 2.000 | 2.000 | testbench workload run |
| Outlines | lane 1,172.64 x 945.00 um, top 2,565.60 x 1,924.02 um | met | the same, within the die-area goals | sign-off goals |
| Top ports and outline | equal to the 1.1 abstract | | 295 pins, 368 pin shapes and the outline equal | `make check-ports` |
| Function | locked testbench at both levels, `ID` 0x42445502 | pass | every bench run passes on RTL and netlists (15 items at the lane, 16 at the top), latency and order unchanged | sign-off bench, gatesim, equiv |
| Scan | 18 chains | 9,301 flops | 9,841 flops, every chain shifts | `make scan-shift` |
| Antennas across the lane edge | ratio up to 220 may stand | no marker | no marker | `make antenna-top` |
| Spare cells within reach | about 150 um | 143.1 um lane, 148.0 um top | 139.1 um lane (19 groups), 148.0 um top (32 groups) | `make check-spares-lane`, `make check-spares-top` |
| Router violations, DRC, LVS | none, at the release bars | 0 | 0 at both levels | release sign-off |

The lane synthesizes to 20,840 cells with 2,293 flops (20,670 and 2,158 in
1.1), and the top to 1,942 cells. The hand-off views of 2.0 come from
`make handoff` in the release run. Their model check passed with 874 arcs in
each func view and 910 in each shift view, 0 off.

<img src="doc/lane_routed.png" width="240" alt="Routed lane, Metal5 only">

## Release 1.1

Release 1.1 is revision 2 of the top (doc/plan.rst, "Revisions"). A
result's range flag is also set when its water or bone length is negative,
`RANGE_FLAGGED` counts such results, and `ID` reads 0x42445502. Latency,
order and every other register are those of 1.0. The change is a metal-only
ECO on the released 1.0 routed top. Twelve spare gates in three of the
top's 31 spare groups carry it, no cell was added, removed, moved or
resized, and only the metal and via layers changed. The lanes do not
change, and their 1.0 sign-off stands. Release 1.1 is commit 303addc, the
commit that its release run built. It is rebuilt from that commit alone
(`git checkout 303addc`, then `make signoff`), which keeps the 1.0 sources
with the RTL and test changes as patches in `eco/`, applied to a copy in
the build folder, and the ECO script `flow/top/eco1.tcl`. The change and its
figures are recorded in runs/eco1.rst and runs/eco1_function.rst.

<img src="doc/top_eco1.png" width="240" alt="The spine of the top with the nets that the ECO rerouted and the spare cells it used">

In the run `release-1.1` (runs/release_1_1.rst), `make signoff` in a fresh clone
of commit 303addc with an empty build folder, recording the first figures
of revision 2 (`REV2_SIGNOFF_FLAGS=--record`), gave `SIGNOFF PASS` for the
1.0 lane (30 passed), the 1.0 top (31 passed) and revision 2 (31 passed,
with its frozen check). Every check of ours passed on the ECO layout. The
revision 2 column comes from that run and the 1.0 column from `release-1.0`.

| Target | Limit | 1.0 | Revision 2 | Source |
|---|---|---|---|---|
| Metal-only change | no cell added, removed or moved, base layers kept | | 0 added, 0 removed, 0 moved, 0 resized; 31 nets rerouted | sign-off's frozen check |
| Main clock `clk`, setup | 8.0 ns, 0.24 ns uncertainty | +1.069 ns top, +0.633 ns flat | +1.069 ns top, +0.633 ns flat | top sign-off, `make flat-timing-top` |
| Main clock, hold | 0.05 ns uncertainty | +0.112 ns top, +0.082 ns flat | +0.112 ns top, +0.082 ns flat | the same |
| Scan shift mode | 40 ns | setup +4.047 ns, hold +0.099 ns flat | setup +4.047 ns, hold +0.098 ns flat; the top's own shift setup went from +4.645 to +4.217 ns through the new gates | `make flat-timing-top` |
| Insertion and skew | 5.1 ns, 0.7 ns | 2.427 ns, 0.228/0.097 ns | 2.427 ns, 0.228/0.097 ns | `make clock-check-top` |
| Static IR drop | 3% | 0.298% | 0.065% + 0.233% = 0.298% | `make check-currents` |
| Power, typical corner | | 258.37 mW | 258.37 mW | top sign-off |
| Spare cells | | 217 gates and flops in 31 groups | 12 used in 3 groups, 205 left, every spare flop among them | `make check-spares-rev2` at 303addc |

At 303addc, `make handoff` builds the views of release 1.1 from the ECO layout. Their
abstract differs from that of 1.0 only in the antenna figures of one input
pin (`in_data[86]`), whose wire the router changed while it rerouted the
ECO's nets.

## Release 1.0

Release 1.0 is commit 746f661, and it is rebuilt from that commit. Both levels pass the whole
sign-off at the release bars (`SIGNOFF PASS` from `signoff run --release`),
and every check of ours passes, in the release run recorded in
runs/release.rst. The figures below come from that run, which rebuilt both
levels from RTL to GDS in a fresh clone with an empty build folder.
The release run is of commit edf8f1d: a fresh clone with an empty build
folder and an empty HOME, 24 min 27 s on the machine that ran it, exit 0
(run `release-1.0`). Later
commits change only documentation and run records.

Timing figures are at the slow corner (1.08 V, 125 C) for setup and the fast
corner (1.32 V, -40 C) for hold, with extracted parasitics and 5% OCV. The
SRAM figures rest on the kit's Liberty views of the macros.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock `clk`, setup | 8.0 ns, 0.24 ns uncertainty | +0.633 ns lane, +1.069 ns top, +0.633 ns flat | sign-off runs, `make flat-timing-top` |
| Main clock, hold | 0.05 ns uncertainty | +0.082 ns lane, +0.112 ns top, +0.082 ns flat | the same |
| Fabric clock `hclk` | 20.0 ns, 0.40 ns uncertainty | met in every mode and corner | top sign-off (slack, 48 items) |
| Scan shift mode | 40 ns | setup +4.047 ns, hold +0.099 ns flat | `make flat-timing-top` |
| Port budgets | in 3.2 ns, out 4.0 ns, AHB-Lite 9.0 ns | met, at the mean clock arrival | top sign-off (sdc, slack) |
| Insertion to every flop and SRAM clock pin | 5.1 ns | 2.427 ns | `make clock-check-top` |
| Skew over both levels, without derate | 0.7 ns | 0.228 ns slow, 0.097 ns fast | `make clock-check-top` |
| Top to lane clock pin | 1.8 ns | 0.813 to 0.814 ns | `make clock-check-top` |
| Bank `A_CLK` to capture flops, with derate | 0.25 ns | 0.222 ns | `make clock-check-top` |
| Die, frozen outline | 4:3, at most 4,940,000 um2 | 2,565.60 x 1,924.02 um, 4,936,266 um2, aspect 1.3335 | top sign-off (goals) |
| Lane, frozen outline | at most 1,110,000 um2 | 1,172.64 x 945.00 um, 1,108,145 um2 | lane sign-off (goals) |
| Channels between lanes | at most 30 um | 29.82 um | doc/floorplan.rst |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 at both levels | sign-off routing check |
| Static IR drop | 3% (lane 2.0%, top 1.0%) | 0.065% + 0.233% = 0.298% | `make check-currents` |
| DC current density | technology LEF | worst 0.55 of the Metal1 limit at the top, in a cell's supply pin taken at its drawn width (0.39 on the real rail, runs/currents.rst) | `make check-currents` |
| Antennas across the lane edge | kit's rule, ratio up to 220 may stand | no marker | `make antenna-top` |
| Spare cells within reach | every row point within about 150 um | 143.1 um lane, 148.0 um top | `make check-spares-lane`, `make check-spares-top` |
| Throughput | 2.0 rays per cycle | 2.000 | testbench workload run |
| Router violations, DRC, LVS | none, at the release bars | 0 at both levels; the kit's extra DRC rules pass at the top in the release run and at the lane in a run of their own (`lane-extra-drc`) | release sign-off |
| Size | lane about 31,000 cells, top about 15,000 | lane 20,670, top 1,928 (synthesized) | runs/synthesis.rst |

The sizing parameter `CORRECTION_STAGES` is 2, the planned value. The unit
synthesizes to about 84,600 cells against the planned 139,000, because a
correction stage is about 3,600 cells rather than 12,000; no function was
added or cut to reach a size. Placed, the lane has 23,776 cells, 171 of them
spares, and the top 3,792 cells, 279 of them spares. Power on the
testbench's workload was 258 mW for the unit in 1.0 and 1.1 (62.75 mW a lane,
30.5 mW of it in the SRAMs), at the typical corner.

The RTL is frozen at commit 6b30386.

## Closed and open

Closed for 1.0: the whole sign-off and the release bars at both levels with
the frozen outline as goals; flat timing over both levels in both modes at
both corners; an ECO stage on the routed database at both levels; spare
cell groups at both levels; the stricter antenna run on the top's GDS as a
step of `make signoff`; the true figure of the top's worst Metal1 current;
rebuilds by content; the hand-off views of the unit.

Closed for 1.1: revision 2 of the top as a metal-only change through the
spare cells, signed off with its frozen check against the 1.0 top, with every
check of ours on its layout and its equivalence with the patched RTL in CI.

Closed for 2.0: revision 2 built from RTL at both levels; the unit's power on
the workload at 228.14 mW against the goal of 240 mW, with a breakdown of
1.1 and 2.0 (runs/power.rst); the top's pins and outline held to the 1.1
abstract by `make check-ports`; every GDS streamed with a fixed date, so
that the same database gives the same bytes (the lane and top GDS of
`release-2.0` and `signoff-2.0` are equal byte for byte); the lane unit
bench in CI with its own expected results and Jacobian read counts; the
lane's extra DRC rules on the released lane GDS, in `signoff-2.0`.

Closed for 2.1: the lane's start utilization at 61.3% with no waiver (the
floorplan check holds it to 62% +- 2 and `signoff/pending` is empty again),
with a breakdown of the lane's area by unit, class and rows for 2.0 and 2.1
(runs/area.rst); spare reach measured from each group's centre, so that the
top needs no group added after placement; one netlist reader for the power
breakdown and the scan chain tracer (`flow/netlist.py`), with the same
tables and chains byte for byte.

Closed for 3.0: the unit at 7.2 ns at both levels at the release bars,
flat in both modes at both corners, with every other target of 2.1 held;
the 125 MHz grade on the same layout with its own sign-off name and rows
(`bdu_lane-8.0ns`, `bdu_top-8.0ns`) and the unit at 227.83 mW against
240 mW; the constraints of both grades in the hand-off; the floorplan checks
of both levels as steps of `make signoff`; the cause of 2.1's top IR drop;
the script clean-up named in the review of 2.1.

Open:

- The items listed under "Release 3.0" above.
- Metal density was not checked (sign-off prints "density was not checked"),
  and no metal fill is inserted. The chip's fill must cover the block
  (doc/integration.rst, "Fill, density and antennas").
- The top's IR drop is fed at its TopMetal2 straps as ideal supplies; the
  chip's own pads or bumps are not modelled.
- In test mode `rst_n` must stay low across two `clk` edges (doc/interface.rst,
  "Test mode"). Shorter pulses leave a result behind, as a testbench probe
  showed.
- Five control mutants at the top survive because no legal input reaches
  them (runs/mutants.rst), and one in the lane's `busy` logic; both checks
  pass. A stage bypass that never engages changes no port and survives any
  bench run. The lane unit bench catches it by its Jacobian read count, and
  sign-off sets such mutants aside as unused reads.
- The release bars leave the kit's extra DRC rules out of the lane, which
  has over 10,000 cells. They passed on the same lane GDS, equal byte for
  byte, in `signoff-2.0`, not in the release run.
- The inverse-table read is the lane's worst path at 7.2 ns (+0.153 ns at
  sign-off in 3.0), and its bank must lead its capture flops by 0.09 to
  0.6 ns (runs/speed.rst). Release 2.1 kept +0.64 ns on it at 8.0 ns.
- The top's IR drop of 2.1, 0.711% of its 1% share, came from how the
  analysis joins abutting cell pin shapes that overlap by 10 nm, not from
  the grid (runs/top_ir_drop.rst). It is 0.269% in 3.0; the analysis can
  show such a step again wherever a placement puts such an overlap where
  the rail's current is large.
- Two area candidates were not taken (runs/area.rst): sharing the bank
  address flops that hold equal values, which would take them out of their
  banks' pin strips, and carrying the bypassed thicknesses in the bins' side
  registers, whose 2.0 trial left a Metal3 edge at 107%.
- The other power candidates of runs/power.rst (idle registers clocked on
  every cycle, the clock tree's buffer sizes, repair margins) were estimated
  and not taken. The power figure rests on activity without glitches, as
  sign-off computes it.
- Each spare flop has its clock pin tied low, so a change that uses one
  must also bring it a clock wire from the nearest clock net. The ECO of
  release 1.1 used no spare flop, so that wire is still untried.
- The unit's timing views hold no derate and no clock uncertainty; the chip
  must derate their checks or keep that margin (doc/integration.rst).

The stricter antenna run stands beside sign-off's own antenna check because
sign-off judges the top with each lane as its abstract, which states no gate
or diode area, so a net that crosses a lane edge is never judged whole
there. `make antenna-top` runs a stricter copy of the kit's antenna deck on
the top's GDS, where the lanes stand whole and a diode counts only for the
layers at which it already joins the net. It fails on any marker except a
metal ratio up to 220 against the limit of 200 (runs/antenna_top.rst).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `bdu_pkg` holds `CORRECTION_STAGES` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, tables and accuracy report |
| `tests/` | lane unit bench, four-state and scan shift benches, vectors in `tests/cases/` |
| `constraints/` | SDC by level, mode and speed grade |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and check scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface, floorplan, constraints, integration notes and design review |
| `runs/` | run table (`runs.csv`) and run records |

## Running

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD with
`$FLOW_HOME`, OpenSTA (`sta`), KLayout, Python 3 with NumPy and Tkinter, the
four tools listed in `tools/README.rst`, and the installed `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from that
command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, four-state checks, both levels through routing and the ECO stage, floorplan, route and spare checks, early sign-off and equivalence |
| `make test` | sign-off's lock, design, bench, coverage and mutant checks on both levels, and the model's self-check |
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of the lane and the top, then every check of ours, and builds the hand-off |
| `make release` | the same, with sign-off held to the release bars |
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

Make reruns a stage when the content of its inputs changes, not their
dates. `flow/content_dates.py` keeps the hash and date of every source file
in `build/.content/`, so a fresh checkout with `build/` linked to an earlier
build folder reuses every stage whose inputs are unchanged
(runs/content_dates.rst). Force a stage with `make -B` or by deleting its
output.
