Rebuilds by content
===================

Make compares dates, and a fresh checkout dates every file at the moment it
is laid, so a checkout with ``build/`` linked to an earlier build folder used
to rerun every stage. ``flow/content_dates.py`` now runs first in every make
call. It keeps the SHA-256 hash and the date of each source file of the
checkout in ``build/.content/dates.json``. A file whose content is in the
record gets its recorded date back. A changed or unknown file is dated now
and recorded, so that a build folder shared by two checkouts never keeps a
stage made from other content.

Fresh clone beside the cache
----------------------------

A clone of commit ``ceb7f68`` was laid in /tmp with ``build`` linked to the
build folder that ``make signoff`` had just filled. Its files were dated at
the clone (07:30). The first make call gave them back their recorded dates,
and nothing was out of date:

::

   $ stat -c '%y %n' constraints/bdu_top_func.sdc            # as cloned
   2026-12-22 07:30:16.386581831 +0000 constraints/bdu_top_func.sdc
   $ make -q gds-lane abstract-lane synth-top gds-top; echo $?
   0
   $ make -n gds-lane abstract-lane synth-top gds-top    # synthesis, layout or KLayout command lines:
   (none)
   $ stat -c '%y %n' constraints/bdu_top_func.sdc
   2026-12-22 06:02:44.677061508 +0000 constraints/bdu_top_func.sdc

A changed SDC
-------------

A comment line was appended to ``constraints/bdu_top_func.sdc`` in the clone,
and ``make -n`` was run against a copy of the record, so that the shared
build folder and its record stayed as they were. The top's synthesis and
every top stage read that file, and exactly these would run again; no lane
stage would:

::

   $ make -n CONTENT_RECORD=/tmp/dates_copy.json gds-lane abstract-lane synth-top gds-top
   (synthesis of bdu_top with tools/synth.tcl) ...
   flow/top/floorplan.tcl  flow/top/scan.tcl  flow/top/power.tcl  flow/top/place.tcl
   flow/top/cts.tcl  flow/top/grt.tcl  flow/top/route.tcl  flow/top/eco.tcl
   cp build/bdu_top/pnr/8_eco.odb ...  flow/top/gds.py

Not checked
-----------

- Inputs outside the checkout (the kit, the tools) are not hashed. A new
  kit or tool version needs ``make -B`` or an empty build folder.
- A stage's own outputs are still compared by date, so a stage that writes
  identical content still reruns the stages after it.
- The lists of inputs in the make rules were not audited against what each
  script reads beyond the SDC case above.
