make signoff from a clean checkout: SIGNOFF PASS
=================================================

Run ``signoff-4``: ``make signoff`` in a fresh clone of commit 478d9c3, with
the specification's limits beside it. It rebuilt synthesis, the floorplan,
placement, the clock trees, routing and the GDS from the committed files,
ran the scan shift simulation, the whole sign-off and the project's own
checks. The sign-off gave SIGNOFF PASS with 29 checks passed, lock and record
included (every recorded figure within 2% of ``signoff.csv``); frozen,
antenna, rebuilt, levels and faults had nothing to judge. All five own checks
passed. The lines of the run are in ``excerpts/signoff_4.txt``; its figures
are those of ``signoff-3``.

This is the run that signs the block off on its base targets.
