Spare cells at both levels
==========================

Spare groups for metal-only changes were added to both levels. The mix,
pitch and reach are derived in "Glaslyn-BDU floorplan", section "Spare
cells". This record covers the three layouts that decided where the groups
are inserted and how the spare flop is clocked. Each was built with
``make gds-lane abstract-lane synth-top gds-top`` in a scratch checkout and
judged with ``signoff run ... --only`` on its own output folder.

First layout: spares after global placement, flop on ``clk``
--------------------------------------------------------------

The 19 lane spare flops were hung on the lane's clock. They are scattered
over the lane, and the tree grew two levels deeper:

.. list-table::
   :header-rows: 1

   * - Lane tree
     - Without spares
     - Spare flops on ``clk``
   * - sinks
     - 2,164
     - 2,183
   * - path depth
     - 3 to 10
     - 4 to 12
   * - insertion at the routed stage, slow
     - 1.575 ns
     - 1.806 ns
   * - skew at the routed stage, slow
     - 0.225 ns
     - 0.283 ns

The spare flop's clock was therefore tied low, with its other inputs.

Second layout: spares after global placement, flop tied low
------------------------------------------------------------

Two faults came up.

In the lane, sign-off's fanout check failed on one clock buffer::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_7_1_0_clk/X 9 (at most 8)

The lane's clock stage hangs each inverse-table bank and its 32 capture
flops on a bank buffer fed from the tree net that drives most of those
flops. All four banks chose ``clknet_7_1_0_clk``, which kept five of its own
loads, so it drove nine. The placement had shifted a little with the
spares, and fewer of its old leaves emptied. The stage now counts each
tree net's loads as they will stand once the emptied leaves are removed, and
takes the next candidate while a net is full. Where every candidate is
full, it clones the best net's driver onto the same parent, so that the bank
keeps its depth in the tree. In the rebuilt lane the fourth bank hangs on
``clknet_7_1_0_clk_clone``, and the fanout check passes.

At the top, sign-off's clock check failed at the typical corner::

   fail slew/func/typ_1p20V_25C: 282.82 ps (at most 150), u_ahb_slave.hrdata_q[13]$_DFF_PN0_/CLK; 135 of 669 pins over

The tree builder had placed the ``hclk`` buffers in the channel rows at
y = 952 um, while their flops stand at y = 330 to 465 um in the spine. The
tree stage was run again by hand on the same placed database with the spare
cells removed, and then with only the 31 spare flops removed:

.. list-table::
   :header-rows: 1

   * - Top trees at the clock stage
     - Spares present
     - Spares removed
     - Spare flops removed
   * - top ``clk`` flops, latency
     - 627 to 947 ps
     - 672 to 728 ps
     - 676 to 737 ps
   * - top ``clk`` flops, wire
     - 25,484 um
     - 8,545 um
     - 8,684 um
   * - ``hclk``, latency
     - 904 to 1,077 ps
     - 570 to 583 ps
     - 570 to 583 ps
   * - ``hclk``, largest slew at a register
     - 401 ps
     - 83 ps
     - 83 ps
   * - ``hclk``, wire
     - 16,455 um
     - 2,499 um
     - 2,499 um

Clearing the spares' don't-touch marks changed nothing, so the tied spare
flops alone misled the tree builder.

Third layout: spares after the clock tree
-----------------------------------------

The groups are now added at the end of the clock stage at both levels, after
the trees and their repair, before the last detailed placement. The trees
match the layouts without spares:

::

   [INFO CTS-0901]  Latency 694.4 - 750.2 ps, skew 55.8 ps, largest slew at a register 84.3 ps, wire 8678 um
   [INFO CTS-0901]  Latency 545.7 - 551.9 ps, skew 6.2 ps, largest slew at a register 76.4 ps, wire 2512 um

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Farthest row point, as placed
   * - ``bdu_lane``
     - 19
     - 171 of 23,782 cells
     - 143.1 um
   * - ``bdu_top``
     - 31
     - 279 of 3,796 cells
     - 148.0 um

On this layout ``--only slack,electrical,clocks`` passed at both levels
(lane setup +0.633 ns and hold +0.082 ns, top +1.069 ns and +0.112 ns), and
``--only structure,equiv,rtl`` had passed on a placed lane with spares. The
whole sign-off of the final layouts is in "Sign-off of the frozen outline".

Checks
------

``check-spares-lane`` and ``check-spares-top`` run flow/check_spares.tcl on
each final DEF. Both pass on the final layouts. On edited copies of those
DEFs each test failed once with exit status 1:

.. list-table::
   :header-rows: 1

   * - Edited copy
     - Result
   * - lane, one spare input taken off its tie net
     - ``FAIL spare inputs tied, outputs open (1 faults {spare_0_0_sg13g2_inv_2/A not on a spare tie})``
   * - lane, one spare flop deleted
     - ``FAIL 19 spare groups of 170 cells with 18 flops``
   * - top, one group's first tie renamed, so that the group has no centre
     - ``FAIL every row point within 199.1 um of a group, limit 150``

The first runs of the check failed on the good layouts too, first on a
condition passed unevaluated and then on a flop count of zero, because the
database read from DEF has no Liberty to mark cells sequential. Both were
mended before the runs above. The floorplan checks still count spare flops
apart from the scan flops.

Not checked
-----------

- No metal-only change was laid in through a spare group.
- The spare flop's clock wire for such a change and its hold were not
  tried.
