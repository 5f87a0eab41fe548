Release run of 1.1
==================

Run ``release-1.1`` in the run table.

What was run
------------

``make signoff REV2_SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
303addc, with the build folder linked to an empty folder. It synthesized
both levels, built both 1.0 layouts from RTL to GDS, signed off the lane and
the 1.0 top, patched a copy of the sources with eco/, synthesized the
patched RTL, laid revision 2 into the routed 1.0 top with the metal-only
ECO, signed off revision 2, then ran every check of ours, each on revision 2 where it reads
the top, and built the hand-off of release 1.1. ``--record`` applied to revision 2 alone,
whose figures had no row in runs/signoff.csv yet. Its rows are committed
from this run, so its record check reads N/A here. The lane and the 1.0 top
were held to their recorded figures, and both record checks passed. The run
took 79 min 31 s of wall time (337 min of user CPU) and exited 0. It took
longer than ``release-1.0`` because it signs off three configurations, not
two, so the top's DRC with the kit's extra rules ran twice (792 s and
759 s), and the stricter antenna deck took 825 s against 337 s. Its full log
is not committed.

HOME pointed at a fresh folder, which held only the ``.klayout`` and
``.local`` folders that a first attempt had left. That attempt, in the same
clone, stopped without a message after the lane's sign-off
(``SIGNOFF PASS bdu_lane: 30 passed``), and no process of it was left. Its
build folder was emptied and the run started again from the beginning.

Verdicts
--------

::

   SIGNOFF PASS bdu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bdu_top_rev2: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       6 of 6 items passed       (revision 2: 0 cells added, removed, resized or moved, 31 nets rerouted)
   PASS  goals        7 of 7 items passed       (revision 2)
   spare check passed                           (lane 19 groups, top 31 groups, revision 2: 12 spare cells used, each driving a load)
   TRACE PASS, SCAN PASS                        (9301 of 9301 flops on 18 chains, ECO layout)
   XPROP PASS                                   (1.0 RTL, revision 2 RTL, ECO netlist)
   PASS func slow setup WNS 0.633 ns, TNS 0.000 ns
   PASS func fast hold WNS 0.082 ns, TNS 0.000 ns
   PASS shift slow setup WNS 4.047 ns, TNS 0.000 ns
   PASS shift fast hold WNS 0.098 ns, TNS 0.000 ns
   PASS slow insertion 2.427 ns at u_lane2/u_gather.g_bank[1].bank_capture[15]$_DFF_P_/CLK, at most 5.1
   PASS slow skew 0.228 ns ... at most 0.7
   PASS fast skew 0.097 ns ... at most 0.7
   PASS ir drop sum 0.0650 + 0.2329 = 0.2979% of 3%
   bdu_top: 0 markers from the stricter antenna deck in 825 s on 4 threads, metal ratios allowed up to 220
   PASS build/rev2/views/bdu_top_func_slow.lib: 874 arcs compared, 0 off (and the five other views)
   abstract checks passed

``make equiv-rev2-layout`` proved the ECO netlist equal to the patched RTL
(exit 0, tools/log_excerpts.rst).

The hand-off's manifest names commit 303addc with one modified path,
runs/signoff.csv, which the record run had just written. Of the later
commits, 644cbbd also changed the ECO's scripts (``flow/top/eco1.tcl``,
``flow/top/eco1_query.tcl`` and ``flow/rev2.mk``). It gathered each spare
cell's pin connections into one call and stopped writing two copies that
nothing read (the release DEF and the ECO's SPEF). Its output was compared
by running the rewritten script once on the released routed database of
this run, which gave a DEF and a netlist equal byte for byte to those above.
No whole ``make signoff`` ran on 644cbbd. The other later commits change
only documentation, run records, the tools' log excerpts and
runs/signoff.csv.

Not run
-------

- ``make signoff`` runs sign-off without the release bars. ``make release``
  was not run for 1.1.
- The stricter antenna deck and every other check of ours ran on revision 2
  only. Their 1.0 figures are those of ``release-1.0``.
- No whole ``make signoff`` ran after revision 2's rows were committed.
  A plain ``signoff run signoff/bdu_top_rev2.toml`` on the same build
  folder at commit 69eea32 (run ``rev2-record``) gave
  ``SIGNOFF PASS bdu_top_rev2: 32 passed``, its record check included.
