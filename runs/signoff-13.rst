Signoff-13: the sign-off of release 1.4 on a clean checkout
============================================================

This run is ``make signoff SIGNOFF_THREADS=12`` at commit 127f9cf, in a fresh
clone of the repository beside the lock, 06:16 to 07:38 on 2026-12-23. Its
build folder started empty at commit 810f68e, where the layout of both levels
was made (05:59 to 06:16); the commits between change only the record table,
the run records, the list of open items and a log excerpt, which no layout
stage reads, so ``make`` redid no stage. The DEF and netlists of both levels
are byte for byte those of signoff-12. It was not run with ``--release``,
because items stay open. Excerpts: runs/reports/signoff-13_trg_lane.txt,
runs/reports/signoff-13_trg_top.txt and runs/reports/signoff-13_own_checks.txt.

Unlike signoff-12, it ran the bench of commit 585924d: the shift case of
``core_reset`` that fails on release 1.3's RTL, and the model's rejoin and
first-live-tick rules.

Result
------

.. code-block:: text

   SIGNOFF OPEN trg_lane (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
   SIGNOFF FAIL trg_top (not signed off): 31 passed; failed: faults; open: levels; not applicable: frozen
   own checks failed: check-crosstalk
   check views: all passed
   top-eq: EQUIVALENT (exit 0)

* ``lock``, ``rebuilt`` (the views released from signoff-12's build) and
  ``record`` (17 of 17 figures within 2% of signoff-12's) passed at both
  levels.
* Partition ``mutants``: 25 of 30, as in signoff-12, open in signoff/pending.
* Top ``faults``: 20 of 21 planted faults caught. The new shift case does not
  catch ``checks_on_in_shift``, which leaves the assertions of both levels on
  in the shift mode: the case fails on release 1.3's RTL, but on release
  1.4's RTL no assertion fires on it while the assertions stay on. A case that
  breaks an assertion of the new RTL in the shift mode was not found in this
  session. The item was then added to signoff/pending.
* ``check-crosstalk``: 2 nets in the partition, none at the top, as in
  signoff-12.

Every figure of the layout, timing, power, coverage and own checks equals
signoff-12's (runs/signoff-12.rst): the own checks' lines are the same line
for line.
