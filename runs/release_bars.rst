Release bars on the signed-off layouts
======================================

``signoff run signoff/NAME.toml --release`` was run at both levels, each
with its own output folder, on the layouts of the last whole sign-off
(runs ``lane-signoff-pass`` and ``top-signoff-pass``, commit ``f22fd99``)
and with the limits that carry the frozen outline as goals. The lane ran
first, since the top's check of its levels reads the lane's run.

::

   signoff run signoff/bdu_lane.toml --release --out build/signoff_release/bdu_lane
   signoff run signoff/bdu_top.toml --release --out build/signoff_release/bdu_top

Both passed at the first attempt, so there was no failure to burn down:

::

   SIGNOFF PASS bdu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdu_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Run time
     - DRC
     - Goals
   * - ``bdu_lane``
     - 336 s
     - main rules, 306 s; the kit's extra rules left out, as for every
       release of over 10,000 cells
     - die 1,108,145 um2, at most 1,110,000
   * - ``bdu_top``
     - 566 s
     - main rules and the kit's extra rules (six extra decks), 566 s, with
       the lanes as black boxes that passed in the lane's run
     - die 4,936,266 um2, at most 4,940,000, and the other three goals

The top's release run repeated the whole sign-off's figures within the
record's 2% (setup +1.115 ns, hold +0.068 ns, 258.1 mW).

Not checked
-----------

- Both runs note ``density was not checked``. The block holds no metal fill,
  and density is left to the chip's fill, as the integration notes say.
- The lane's extra DRC rules were not run by the release bar. A later
  ``signoff run --only drc`` with ``[decks] extra_rules = true`` passed on
  the final lane's GDS in 565 s (run ``lane-extra-drc``), and the lane's
  sign-off configuration now sets it, so every whole run of the lane
  includes them. A ``--release`` run still leaves them out, as its note
  says.
- These runs judged the layouts before the spare cells and the ECO stage.
  The release run of the final layouts is in "Release 1.0".
