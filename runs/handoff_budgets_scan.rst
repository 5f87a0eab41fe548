Hand-off budgets and scan description
=====================================

Chip integration takes the unit as one hard block, so we wrote its port
budgets, its clock insertion and a description of its scan chains as files.
All inputs came from the passing sign-off runs ``top-signoff-pass`` and
``lane-signoff-pass`` (``build/signoff/``), from ``make clock-check-top`` on
those runs (``build/bdu_top/flat/``), and from the routed databases of both
levels.

::

   make -f Makefile -f flow/budgets.mk handoff-budgets
   make -f Makefile -f flow/budgets.mk scan-shift scan-description check-scan-description \
     SCAN_DIR=build/budgets_dev/scan SCAN_LANE_DB= SCAN_TOP_DB=

Budgets
-------

``flow/write_budgets.py`` evaluates the SDC of every mode that each level's
sign-off configuration names, with the mode's variables, and writes the
clocks, case analysis, drivers, loads, derates and input and output delays
as Tcl variables. It took 293 port bits of the top and 172 of the lane from
the sign-off netlists, and every budget equals the tables of "Glaslyn-BDU
constraints".

The flat clock check reports only ``clk``. ``flow/clock_insertion.tcl``
therefore reads the same netlists and parasitics as the check, in the same
way (late arrival, no derate, clock gates left out), and reports ``clk`` and
``hclk``. The writer takes ``clk`` from the check's report and fails unless
the new measurement gives the same lines. At both corners they were equal to
the last digit:

::

   INFO slow clk  top         526 sinks, arrival 2.264 to 2.335 ns, mean 2.311 ns
   INFO slow clk  lane       8632 sinks, arrival 2.244 to 2.428 ns, mean 2.320 ns
   INFO slow clk  lane SRAM    24 sinks, arrival 2.194 to 2.337 ns, mean 2.250 ns
   INFO slow hclk top         143 sinks, arrival 0.523 to 0.540 ns, mean 0.530 ns
   INFO fast clk  top         526 sinks, arrival 0.963 to 0.994 ns, mean 0.983 ns
   INFO fast hclk top         143 sinks, arrival 0.214 to 0.222 ns, mean 0.218 ns

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Mean at the top's registers (ns)
     - Sign-off's mean arrival (ns)
   * - ``clk``
     - slow
     - 2.194
     - 2.428
     - 2.311
     - 2.311
   * - ``clk``
     - fast
     - 0.918
     - 1.020
     - 0.983
     - 0.983
   * - ``hclk``
     - slow
     - 0.523
     - 0.540
     - 0.530
     - 0.530
   * - ``hclk``
     - fast
     - 0.214
     - 0.222
     - 0.218
     - 0.218

The last column is the reference of the port budgets, as sign-off recorded
it in ``report.json``. The whole target took 78 s, nearly all of it in the
two insertion runs.

To see that a chip SDC can read the files, we linked a wrapper that
instantiates ``bdu_top`` in the static timer, sourced both port files and
the slow latency file with ``bdu_top_instance`` set, and resolved every port
group of the functional mode on the instance (90 ingress, 58 AHB-Lite, 17
and 1 scan inputs, 2 test inputs on each clock, 70, 34, 17 and 1 outputs).
No command failed.

Scan description
----------------

The scan netlists were written from ``final.odb`` of each level by
``flow/write_netlist.tcl`` and were identical (SHA-256) to those of the last
``make scan-shift`` run in ``build/scan/``. ``make scan-shift`` on them gave
``SCAN PASS``. ``tests/scan/trace_chains.py`` with ``--description`` then
wrote ``bdu_top_scan.json`` and ``bdu_top_scan.txt`` into
``build/handoff_extra/scan/``, and ``tests/scan/check_description.py``
compared them with the simulation's log:

::

   PASS chain  0  clk   description  539 flops (539 named), run clk traced  539, out after  539 cycles, PASS
   PASS chain  1  clk   description  540 flops (540 named), run clk traced  540, out after  540 cycles, PASS
   PASS chain 16  clk   description  526 flops (526 named), run clk traced  526, out after  526 cycles, PASS
   PASS chain 17  hclk  description  143 flops (143 named), run hclk traced  143, out after  143 cycles, PASS
   DESCRIPTION PASS

All 18 chains agreed, with the new run's log and with the log of the run in
``build/scan/``. Traced from the hand-off netlists (the sign-off runs'
``final.v``), the chains were the same, flop for flop. For chains 0, 3, 16
and 17 we followed the scan data pin of the first two flops back through
buffers, and the first is fed from its ``scan_in`` port and the second from
the first.

Bad inputs
----------

Each of these made its script exit with status 1, and no output file was
left behind.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``hresetn`` removed from the AHB-Lite inputs of a copy of the top's
       interface SDC
     - ``FAIL port hresetn has no input delay``
   * - egress ``-min`` output delay removed
     - ``FAIL port out_pair has no min output delay on clk``
   * - ingress ``-max`` delay against the clock port, not the mean arrival
     - ``FAIL max input delay of in_pair on clk does not count from the mean
       register arrival``
   * - an unknown command in the SDC
     - ``FAIL ...: invalid command name "set_load_budget"``
   * - a port pattern that matches nothing (``in_pairs``)
     - ``FAIL get_ports in_pairs matches no port``
   * - missing netlist
     - ``FAIL no netlist ...``
   * - flat clock report with one lane mean changed from 2.320 to 2.325 ns
     - ``FAIL ... disagree on clk, so one of them is stale``
   * - flat clock report with a cut line
     - ``FAIL ...:20: unparsed line``
   * - slow report given as the fast corner
     - ``FAIL ...:1: corner slow, not fast``
   * - insertion report without ``hclk``, or missing
     - ``FAIL ... gives no hclk arrival``, ``FAIL no report ...``
   * - insertion run with the top's SPEF folder empty
     - ``FAIL one slow SPEF in ... (0 found)``
   * - simulation log with chain 16 out after 525 cycles
     - ``FAIL chain 16``, ``DESCRIPTION FAIL``
   * - description with one flop of chain 3 removed
     - ``FAIL chain  3 ... 540 flops (539 named)``
   * - simulation log without chain 9, with a cut line, or missing
     - ``FAIL chain 9 is only in the description``, ``FAIL unparsed line``,
       ``DESCRIPTION FAIL: [Errno 2] ...``
   * - shift SDC without ``set_case_analysis 1`` on ``scan_en``
     - ``FAULT  description: ...``, ``TRACE FAIL``
   * - top netlist with the scan data pin of
       ``u_egress.out_data_q[40]`` left open
     - ``chain 16  FAULT ... stops at an open pin``, ``TRACE FAIL``, no
       description

Not checked
-----------

- A first call of ``make scan-shift`` with only ``SCAN_DIR`` moved took the
  layout databases as older than their sources. It synthesized the lane
  again into ``build/bdu_lane/synth/`` (the netlist came out identical to
  the one that sign-off recorded) and ran its first six layout stages into
  ``build/bdu_lane/pnr/``, then stopped at the clock-tree stage. The final
  database, GDS, abstract and views of the lane were not touched. The runs
  above therefore gave make empty ``SCAN_LANE_DB`` and ``SCAN_TOP_DB``.
- The latency files were only read by the timer. How a chip's clock tree
  builder takes them was not tried.
- The abstract and timing views of ``bdu_top`` did not exist yet, so the
  hand-off list names them without a check.
- The antenna statements of the integration notes rest on the sign-off
  netlist of the top (diodes on the 90 ingress nets, none on the 81 other
  inputs), not on an antenna check across the edge.
- The description covers shift only. Capture, the SRAMs and a pattern
  format such as STIL are not in it.
