Top IR drop of release 2.1
==========================

The top's static drop on VDD rose from 3.21 mV (0.268%) in release 2.0 to
8.53 mV (0.711%) in release 2.1, at the east end of one Metal1 rail at
y = 948.78 um, x = 1,359 to 1,390 um, beside the egress port buffers at the
spine's east edge. The current of the cells on that stretch rose only from
about 183 to 251 uW. We read the grid and the cells from ``final.def`` of
both release runs, and the drop from the sign-off's voltage and current maps
(``VDD.voltage.csv``, ``VDD.current.csv``) of the same runs.

Grid
----

The SPECIALNETS section of the top is the same in both releases. The rail
runs from x = 1,175.04 to 1,390.56 um, where the blockage in front of
``u_lane3`` begins, and has via stacks up to TopMetal1 at x = 1,194.48,
1,244.88, 1,295.28 and 1,345.68 um, on the 50.4 um strap pitch. The next
TopMetal1 strap, at x = 1,396.08 um, lies over the lane and meets the grid
only in the channel. The last 44.88 um of every spine rail therefore has no
via, in both releases. No rail ends early and no via is missing, so the grid
is as designed and there is no gap to mend.

Current
-------

.. list-table:: Cells east of the via at x = 1,345.68 um, rows 250 and 251
   :header-rows: 1

   * - Release
     - Power (uW)
     - Cells
     - Centroid x (um)
     - Distance to the via (um)
   * - 2.0
     - 206.9
     - 26
     - 1,376.28
     - 30.6
   * - 2.1
     - 247.5
     - 36
     - 1,373.31
     - 27.6

Current times distance grows by 8% only. The current sits slightly nearer
the via in 2.1, so it does not explain a drop 2.7 times larger.

Cause
-----

At the via both maps read about 1.1975 V. In 2.1 almost all of the extra
drop falls in two steps of 3.53 mV and 2.41 mV, at x = 1,357.6 and
1,363.4 um. At each of them a VDD pin shape of a row-250 cell and one of a
row-251 cell overlap by 0.01 um in x:

.. list-table::
   :header-rows: 1

   * - Cell (row 250)
     - Pin shape x (um)
     - Cell (row 251)
     - Pin shape x (um)
   * - ``u_egress.out_data_q[42]`` (``sg13g2_sdfrbpq_1``)
     - 1,357.37 to 1,357.63
     - ``u_egress._297_`` (``sg13g2_a22oi_1``)
     - 1,357.62 to 1,357.88
   * - ``rebuffer404`` (``sg13g2_buf_1``)
     - 1,363.13 to 1,363.39
     - ``u_egress._295_`` (``sg13g2_a22oi_1``)
     - 1,363.38 to 1,363.65

The current map carries the rail's current through each overlap as a
segment 0.01 um wide and 1.0 to 1.4 um long (187 uA from (1,357.62, 948.04)
to (1,357.63, 949.41)). At Metal1's 0.135 ohm per square that is 18.5 ohm
and 3.46 mV, and 13 ohm and 2.37 mV, within 0.07 mV of the two steps. The
layout's rail is one 0.44 um Metal1 shape across both points, so the steps
come from how the analysis joins the abutting pin shapes, not from the grid.
Such overlaps of 50 nm or less between the pin shapes of two cells occur
133 times in the 2.0 top and 158 times in 2.1. They only count where much
current must cross one, as on this rail's last 45 um.

What we did
-----------

- Nothing in the grid was changed, because nothing is missing.
- The drop stays a reported figure of the sign-off run and stands at
  0.711% in 2.1, within the top's 1.0% share. Release 3.0 gives it at the
  138.9 MHz currents (runs/release_3_0.rst).
- Not done: a strap nearer the spine's east edge would hide the steps but
  mends no fault, and we did not look for an analysis setting that treats
  abutting pin shapes otherwise.
