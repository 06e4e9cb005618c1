Release 1.2
===========

Release 1.2 gates the clocks of the register banks at both levels for power,
behind the clock gate wrapper (doc/plan.rst, Clock gating), with the outline
derived again for the gated cells and strong, repeated drivers on the reset
nets. Its runs before this one: runs/power-1.rst (the breakdown of release
1.1), runs/gating-1.rst (the first gated layouts), runs/signoff-6.rst (the
recorded run of both levels) and runs/signoff-7.rst (the top's record renewed
on the outline of 1,626.66 um).

The release run
---------------

* release-3: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
  commit ea1c3a2 with build/ empty, 01:07 to 02:08 on 2026-12-22, at 8
  threads for each sign-off run, beside a windowed run of the extra DRC rules
  (8 processes). It took both levels from the RTL to GDS, wrote the views and
  pictures, ran the sign-off command on the partition and on the top, and
  then the own checks and the check of the views on the routed data.
  ``make check-routed-faults`` followed on the same build (02:08 to 02:09,
  the crosstalk bad input included). Report excerpts:
  runs/reports/release-3_trg_lane.txt, runs/reports/release-3_trg_top.txt and
  runs/reports/release-3_own_checks.txt.

.. code-block:: text

   SIGNOFF PASS trg_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS trg_top: 33 passed; not applicable: frozen
   own checks: all passed
   check views: all passed
   own checks: every check failed on its fault
   check views: failed on its fault

Both runs compared the record (17 of 17 figures within 2% at each level), and
nothing was pending: signoff/pending is empty. The clean clone's
``git status`` showed one changed file after the run, runs/lane_table.rst,
which the lane table check writes; it equals the committed table of
signoff-7.

=========================== ============================= =============================
figure                      trg_lane                      trg_top
=========================== ============================= =============================
setup WNS (slow)            +0.240 ns                     +0.332 ns
hold WNS (fast)             +0.091 ns                     +0.164 ns
power, typical, workload    40.74 mW                      201.31 mW, block (38.36 mW own)
against release 1.1         58.86 mW, 30.8% under         300.29 mW, 33.0% under
logic cells (sign-off)      14,300 (19,083 in 1.1)        39,653 (42,127 in 1.1)
registers                   4,315                         7,545
die area                    998,010 um2 (1,092,269)       6,410,342 um2 (6,690,582)
IR drop                     0.064%                        0.108%
coverage, lines / branches  100% / 99.5%                  99.2% / 98.0%
mutants, all / control      28 of 30, 18 of 20            29 of 30, 16 of 20
=========================== ============================= =============================

Surviving mutants, which the locked bench did not catch and which stand in the
README's open items: 19, 28, 93 and 100 of the partition and 12, 95, 99, 100
and 104 of the top, the same as in signoff-6.

Own checks of release-3
-----------------------

Every figure equals signoff-7's (runs/signoff-7.rst), since the layouts are
the same:

* flat timing: func setup +0.239 ns slow, hold +0.091 ns fast; shift hold
  +0.297 ns slow and +0.091 ns fast;
* lane table (runs/lane_table.rst): worst setup 0.590 ns and hold 0.381 ns,
  insertion 0.946 / 0.406 ns, skew 0.104 / 0.046 ns, pin-to-flop spread
  0.289 / 0.111 ns against 0.3 ns;
* core clock through the gates: insertion 3.591 / 1.581 ns, skew 0.442 /
  0.167 ns;
* clock window, top floorplan (2.42:1, 53.7%, band 58.2%), scan shift of all
  66 chains, reset x: pass;
* crosstalk: 0 nets at both levels;
* views: largest difference 9.8 ps.

The same layouts
----------------

The release GDS of both levels is the same as the working build's, record by
record with only the dates set aside (scripts/gds_same.py: SAME, 3,978,046
records for the partition and 12,075,892 for the top), and the routed
netlists of both levels are byte for byte the same. The partition's GDS is
that of signoff-6. So the runs below, made on the working build, hold for
the release:

* The extra DRC rules, in windows (runs/drc-extra-3.rst).
* The equivalence proof of the routed top against its RTL (``make top-eq``,
  added to ``make check-routed`` after this release's commit): equivalent,
  with the partition compared at its pins, scan_en and test_mode held low,
  from a reset of every domain; the 78,819 fill cells were dropped and the
  1,352 antenna cells let off. The same run on a copy with one AND made an OR
  (``make top-eq-fault``) ended unequal. Sign-off's own RTL check rests 149 of
  the top's 23,846 compare points on random cycles (42 of 13,646 in the
  partition, whose placed netlist the project's own proof in ``make ci``
  covers).

Not run
-------

* The kit's density rules on 1.2, and any metal fill: the block is handed
  over unfilled, as before.
* Timing at the typical corner by the own checks, which run at the slow and
  fast corners; the typical corner is judged by the sign-off command only.
