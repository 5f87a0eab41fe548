ECO 1, function of revision 2
=============================

Revision 2 also sets the range flag of an egress slot when its water or bone
length is negative, and ID reads 0x42445502 (Glaslyn-BDU plan, sections
"Result" and "Revisions"). In the RTL the egress register's flag of each slot
takes ``merged[RES_RANGE] | merged[WATER_SIGN] | merged[BONE_SIGN]``, with
``WATER_SIGN = THICK_W - 1`` and ``BONE_SIGN = 2 * THICK_W - 1`` as local
constants of ``bdu_egress``, and ``UNIT_ID`` is 32'h4244_5502. No register was
added, and ``range_flagged`` still reads bit 33 of the egress register. The
constants stay in ``bdu_egress`` rather than ``bdu_pkg``, because the package
is also a source of the lane, which does not change.

The 1.0 sources are untouched. Revision 2 is the copy in ``build/rev2/src``
that ``make rev2-sources`` patches with ``eco/rev2_rtl.patch``,
``eco/rev2_model.patch``, ``eco/rev2_bench.patch`` and
``eco/rev2_vectors.patch``, in that order.

Model and vectors
-----------------

The model gives the unit's result as the lane's result with the sign rule
applied (``unit_result``), and the vectors hold those results. A search with
the model found every class of water sign, bone sign and lane flag in the 1.0
vectors except both lengths negative. No ray reaches that class through the
tile tables, and none of 2,000,000 random rays per tile did. So we took two
steps:

- Rays 122 to 133 of every tile are now a sign group, two random rays for
  each of the six classes that the tile tables reach, with the same class for
  one and two stages. They take the place of the last twelve random rays.
  Those are still drawn, so rays 0 to 121 and the physical rays 134 to 255,
  which feed the workload, are the same as in 1.0.
- The bench's new test builds tables of its own for the missing class.

Apart from those twelve rays per tile, the vectors patch only sets bit 33 of
the results with a negative length. The patched model's self-check passed
with 22 checks, including the regeneration of the patched vectors byte for
byte. ``make rev2-vectors-patch`` rewrote the vectors patch with the same
bytes.

With the new rule, 1 of the accuracy report's 20,000 noiseless rays is
flagged with two stages, and 142 of the 20,000 rays with noise, all of them
with little water or bone.

New checks
----------

- Every run expects ID 0x42445502, and the scoreboard expects the new flag in
  each slot of every egress beat.
- RANGE_FLAGGED is compared with the count of expected flags. The 1.0 bench
  counted the flags that the unit gave, so it could not see a counter that
  follows a wrong flag.
- ``range_sign`` streams the sign group, then 16 rays per tile on tables of
  its own, in which every start estimate lies in node (0, 0) and the gains
  are 1024 on the diagonal. Each length is then a bin minus its forward
  count, which gives -1, 0 and random lengths of both signs, and a z clamp
  sets the lane's flag. It fails when a lane lacks one of the eight classes,
  when a class has a result with the wrong flag, when RANGE_FLAGGED does not
  rise by the expected count, or when ID does not read the new value.

Sign-off takes at most twelve runs, and 1.0 already has twelve. So
``range_sign`` runs after ``bounds`` in one run, ``+test=bounds,range_sign``.
The bench takes its vectors from the folder beside its own copy. The run's
log shows the patched ones:

::

   INFO vectors from /work/main/build/rev2/src/tests/cases
   INFO RANGE_FLAGGED rose by 190, 80 of them for a negative length alone
   INFO lane 0 slot 0 results by water and bone sign and lane range flag: ++0:8 -+0:8 +-0:8 --0:4 ++1:8 -+1:8 +-1:8 --1:4
   INFO lane 1 slot 1 results by water and bone sign and lane range flag: ++0:8 -+0:8 +-0:8 --0:4 ++1:8 -+1:8 +-1:8 --1:4

The run names are those of 1.0 except for that run, so the power workload
``test=workload`` is unchanged.

Sign-off function checks
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Verdict
     - Figures
   * - revision 2, ``signoff/bdu_top_rev2.toml``
     - lock, design, bench, coverage, mutants
     - SIGNOFF PARTIAL, 5 passed
     - 12 of 12 runs, lines and branches 100%, mutants 30 of 30 and 15 of
       20 in control logic, 9.1 s of simulation
   * - 1.0, ``signoff/bdu_top.toml``
     - lock, design, bench
     - SIGNOFF PARTIAL, 3 passed
     - 12 of 12 runs, 7.6 s of simulation

The five surviving control mutants are in ``bdu_lane_gather`` and
``bdu_ahb_slave``, and the figures equal those recorded for 1.0. The draw put no
mutant into the changed lines, so we made seven by hand in copies of the
patched RTL and ran ``bounds,range_sign`` and ``workload`` on each in the
simulator. ``bounds,range_sign`` caught all seven:

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``bounds,range_sign``
     - ``workload``
   * - slot 0 without the water sign
     - 50 failures
     - passes
   * - slot 0 without the bone sign
     - 73 failures
     - 17 failures
   * - slot 1 without the water sign
     - 51 failures
     - 10 failures
   * - slot 1 without the bone sign
     - 60 failures
     - passes
   * - slot 0 with the AND of both signs
     - 117 failures
     - 17 failures
   * - slot 1 without the lane's flag
     - 94 failures
     - passes
   * - ``UNIT_ID`` 0x42445506
     - 2 failures
     - 1 failure

The new checks on the 1.0 RTL
-----------------------------

The patched bench and vectors on the 1.0 RTL failed all twelve runs of the
sign-off's bench check (27, 21, 21, 20, 33, 20, 46, 22, 1, 1, 246 and 5
failures, in the order of the design file). The bench prints 40 failures at
most, so we ran a copy without that limit in the simulator, which gave the
same counts. All 463 failures fall into these kinds:

- 411 results that differ from the expected one in bit 33 alone, each with a
  negative length,
- 26 reads of ID, counting the SEQ read, the read behind another slave's wait
  states and the pipelined transfers of ``errors``,
- 13 reads of RANGE_FLAGGED and the RANGE_FLAGGED rise of ``range_sign``,
- 12 class lines of ``range_sign``, three on each lane.

A line of each new check:

::

   FAIL at 554.500 ns: ID reads 42445501, expected 42445502
   FAIL at 336259.700 ns: tile 1 ray 01d80c8486b: result 01025ffda, expected 21025ffda (edge 42003)
   FAIL at 353174.500 ns: RANGE_FLAGGED reads 00000000, expected 00000019
   FAIL at 1632820.996 ns: RANGE_FLAGGED rose by 110 over the sign rays, expected 190, 80 of them for a negative length alone
   FAIL at 1632820.996 ns: lane 0: 4 of 4 results with water negative, bone negative, lane range flag clear have the wrong range flag
   FAIL at 1633001.032 ns: ID after the sign rays reads 42445501, expected 42445502

The check of a missing class was seen to fail on a copy of the bench with 4
instead of 16 rays per tile on its own tables:

::

   FAIL at 142142.920 ns: lane 0 gave no result with water negative, bone negative, lane range flag set

The 1.0 bench on the patched RTL
--------------------------------

The 1.0 bench and vectors on the patched RTL failed all twelve runs (26, 20,
20, 19, 32, 19, 45, 21, 1, 1, 136 and 5 failures). All 345 failures, counted
in the same way, are where the specification changed:

- 320 results with a negative length, where the unit sets bit 33 and the 1.0
  vectors do not, and which differ in no other bit,
- 25 reads of ID, counted as above.

No RANGE_FLAGGED check failed there, because that bench counts the flags that
the unit gives. The four-state bench of 1.0 failed on the patched RTL with
``ID read 42445502, expected 42445501``, and with the ID of the bench patch it
passed (``XPROP PASS``).

Left unchecked
--------------

- The function runs used the RTL only. Gate-level runs and the rest of the
  sign-off belong to the layout change.
- The bench was not run with ``CORRECTION_STAGES`` = 1. The one-stage vectors
  were regenerated and checked by the model's self-check only.
- Both lengths negative come only from the bench's own tables, not from the
  tile tables.
- The lane bench compares the lane's own result, which keeps the 1.0 flag. It
  must read the 1.0 vectors and fails on those of revision 2.
- The accuracy figures of revision 2 come from the patched accuracy script
  in the build folder. runs/model_accuracy.txt is still the report of 1.0.
