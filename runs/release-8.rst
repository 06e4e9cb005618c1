Release 1.7: the release run of the mended shift constraints
============================================================

Release 1.7 is release 1.6 with the partition's shift constraints mended:
each set of the lane FIFO's crossing flops, whose clock pins carry the test
clock window as clock uncertainty, now gets both the setup and the hold
uncertainty, since a pin's uncertainty replaces the clock's for both checks
(runs/signoff-17.rst). The own check ``check-sdc`` holds every pin or
clock-pair uncertainty of the constraints to naming both. RTL, flow and
layout are release 1.6's. Its commit 164c7c5 adds to 7e2b2d6, the commit of
signoff-17, only the run record.

* release-8: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
  commit 164c7c5 beside the project's lock folder, with build/ a link to an
  empty folder, 22:46 to 23:30 on 2026-12-24, at 8 threads for each sign-off
  run; then ``make check-routed-faults`` on the same build (23:30 to 23:32).
  Excerpts: runs/reports/release-8_trg_lane.txt,
  runs/reports/release-8_trg_top.txt, runs/reports/release-8_own_checks.txt
  and runs/reports/release-8_faults.txt; the equivalence verdict is in
  tools/logs/release-8_top_eq.txt.
* CI (``.ci/run``) passed on a clean clone of 164c7c5 with a new empty HOME,
  beside the release run, in 765 s.

.. code-block:: text

   SIGNOFF PASS trg_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS trg_top: 33 passed; not applicable: frozen
   sdc uncertainty: 16 commands in 4 files, every object given both setup and hold
   own checks: all passed
   check views: all passed
   top-eq: EQUIVALENT (exit 0)
   own checks on their faults: every one failed, check-sdc and the views check failed, top-eq-fault found the planted OR

Both levels passed ``lock``, ``rebuilt`` (the committed views, release 1.6's,
equal the ones built) and ``record`` (15 of 15 figures in the partition, 17
of 17 at the top, against runs/signoff.csv as signoff-17 wrote it, which is
as release-7 left it). The checks of both sign-off reports and their notes
are those of release-7, in another order of completion. Every own check's
line is release-7's, with the line of ``check-sdc`` added, and the lane
table (runs/lane_table.rst, written again by the run) did not change. The GDS
of both levels equals signoff-17's record by record, dates aside
(scripts/gds_same.py: 4,174,364 records for the partition, 11,980,555 for the
top, the counts of release-7); it was not compared with release-7's, whose
build is not on this machine.

Figures
-------

Every figure equals release-7's (runs/release-7.rst, Figures): partition setup
+0.206 ns and hold +0.095 ns, top setup +0.530 ns and hold +0.162 ns, power
40.86 mW (partition) and 200.09 mW (block) at the typical corner on the
workload, cell area 461,667 um2 (partition) and 967,616 um2 (top), coverage,
mutants (26 of 30 partition, 28 of 30 top) and planted faults (21 of 21).

What the mend changes
---------------------

The constraints that sign-off reads for the partition's shift mode now give
the lane-side receivers 1.5 ns of setup uncertainty and the core-side
receivers 0.05 ns of hold uncertainty, which release 1.6's gave none in the
sign-off timer. On the routed partition the core-side receivers' worst shift
hold slack is +0.129 ns at the fast corner (from +0.179 ns) and the
lane-side receivers' worst shift setup slack +34.974 ns at the slow corner
(from +36.474 ns), neither the partition's worst (pin-uncertainty-1,
runs/signoff-17.rst). The hand-off SDC of the partition's shift mode, among
the views, carries the mended lines.

Against the job's targets
-------------------------

As release 1.6 (runs/release-7.rst): SIGNOFF PASS at both levels on a clean
checkout with the record compared, power within 2% of release 1.2 at both
levels, and every target of the README met, but for the partition's cell area
(461,667 against 445,735 um2, +3.6%) and wire length (2.492 against 2.435 m,
+2.3%), which are not held against release 1.4.

Not run
-------

The kit's extra DRC rules and density rules were not run again: the GDS is
signoff-17's, and the layout flow and its inputs are release 1.6's but for
the shift constraints, which the layout read the same (runs/signoff-17.rst).
The last extra-rule runs, on release 1.6 (runs/release-7.rst), found no
marker, and the density rules fail there since the block is unfilled.
