Sign-off of the frozen outline
==============================

The limits now carry the frozen outline as goals: ``die_area_um2`` at most
1,110,000 for ``bdu_lane`` and at most 4,940,000 for ``bdu_top``. The layouts
with spare cells and the ECO stage were built and judged with

::

   make signoff SIGNOFF_FLAGS=--record

which runs the whole sign-off of the lane and then of the top, each into
``build/signoff/NAME``, and then every check of ours. ``--record`` wrote the
new figures into runs/signoff.csv, so the ``record`` check of this run is
N/A and every later run is compared with these figures.

Verdicts
--------

::

   SIGNOFF PASS bdu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bdu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bdu_lane``
     - ``bdu_top``
   * - die area (goal)
     - 1,108,145 um2 (at most 1,110,000)
     - 4,936,266 um2 (at most 4,940,000)
   * - placed cells (spares)
     - 23,776 (171)
     - 3,792 (279)
   * - cell area, utilization
     - 345,531 um2, 79.1%
     - 69,882 um2
   * - setup, func, slow
     - +0.633 ns
     - +1.069 ns
   * - hold, func, fast
     - +0.082 ns
     - +0.112 ns
   * - setup and hold, shift
     - +5.327 ns slow, +0.102 ns fast
     - +4.645 ns slow, +0.112 ns fast
   * - power on the workload, typical
     - 62.75 mW
     - 258.37 mW for the unit
   * - static IR drop
     - 0.065%
     - 0.233%
   * - router violations, DRC, LVS
     - 0, passed, passed
     - 0, passed, passed
   * - mutants caught, all and control
     - 96.7%, 95%
     - 100%, 75%

Against the run before the spares and the ECO stage (``lane-signoff-pass``
and ``top-signoff-pass``), lane hold at the fast corner rose from +0.035 to
+0.082 ns, which the ECO stage's hold margin of 0.05 ns bought with 130 delay
cells. Lane setup is unchanged at +0.633 ns against +0.627 ns.

Checks of ours
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-spares-lane``, ``check-spares-top``
     - passed; every row point within 143.1 and 148.0 um of a group
   * - ``scan-shift``
     - passed through all 18 chains
   * - ``xprop``
     - passed
   * - ``flat-timing-top``
     - func: setup +0.633 ns slow, hold +0.082 ns fast; shift: setup
       +4.047 ns slow, hold +0.099 ns fast
   * - ``clock-check-top``
     - insertion 2.427 ns; skew 0.228 ns slow, 0.097 ns fast; top to lane
       clock pins 0.813 to 0.814 ns; bank to capture 0.222 ns slow
   * - ``check-currents``
     - worst Metal1 piece 0.155 of the limit in the lane and 0.547 at the
       top, in cell pins taken at their drawn width; IR drop
       0.065% + 0.233% = 0.298% of 3%
   * - ``antenna-top``
     - no marker from the stricter deck in 428 s
   * - ``handoff``
     - views, budgets and scan description built and collected

``flat-timing-top`` first failed in this run, because the open outputs of
the spare cells have no parasitics and the check allowed only tie cells and
unread inputs to lack them. The check now also allows open spare outputs,
and was run again on the same sign-off runs.

Not checked
-----------

- Metal density, and no fill is inserted (sign-off notes ``density was not
  checked`` at both levels).
- The lane's extra DRC rules, which sign-off leaves out at over 10,000 cells.
  They passed afterwards in a run of their own (run ``lane-extra-drc``) and
  are now part of every whole run of the lane but a ``--release`` run.
- The top's IR drop is fed at its TopMetal2 straps as ideal supplies.
