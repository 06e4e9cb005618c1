Release 1.5: the release run of the layout after release 1.4
=============================================================

Release 1.5 is release 1.4's RTL on the layout after it: reset trees by
location in the partition, held lane input buffers and timing-driven
placement at the top, the partition's own bench and the top bench's three
mid-traffic scan shifts (runs/signoff-14.rst). Its commit dbe1a83 adds to
021bbf1, the commit of signoff-14, only run records, the views released from
that layout, comments and text.

* release-6: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
  commit dbe1a83 beside the project's lock folder, with build/ a link to an
  empty folder, 22:25 to 22:58 on 2026-12-23, at 8 threads for each sign-off
  run; then ``make check-routed-faults`` on the same build (22:58 to 22:59).
  Excerpts: runs/reports/release-6_trg_lane.txt,
  runs/reports/release-6_trg_top.txt, runs/reports/release-6_own_checks.txt
  and runs/reports/release-6_faults.txt; the equivalence verdict is in
  tools/logs/release-6_top_eq.txt.
* A first clone of the same commit (21:44 to 22:24) lay where no lock folder
  stood beside it, so ``lock`` had nothing to compare and was not applicable
  at both levels; every other check passed as in release-6. It does not count
  as the release run. Its GDS of both levels equals release-6's record by
  record, dates aside (scripts/gds_same.py: 4,347,587 records for the
  partition, 12,382,775 for the top), so the flow repeats exactly.

.. code-block:: text

   SIGNOFF PASS trg_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS trg_top: 33 passed; not applicable: frozen
   own checks: all passed
   check views: all passed
   top-eq: EQUIVALENT (exit 0)
   own checks on their faults: every one failed, the views check failed, top-eq-fault found the planted OR

Both runs passed ``lock``, ``rebuilt`` (the committed views equal the ones
built) and ``record`` (15 of 15 figures in the partition, 17 of 17 at the
top, against runs/signoff.csv as signoff-14 wrote it). Every figure of both
reports equals signoff-14's, the own checks' lines are the same, and the lane
table (runs/lane_table.rst, written again by the run) did not change.

Figures
-------

==================================== ============================== ==============================
figure                               trg_lane                        trg_top
==================================== ============================== ==============================
setup WNS (slow), sign-off           +0.237 ns                      +0.266 ns
hold WNS (fast), sign-off            +0.124 ns                      +0.164 ns
power, typical, workload             42.06 mW (+3.2% on 1.2)        205.67 mW block (+2.2% on 1.2)
logic cells / registers              14,952 / 4,359                 39,837 / 7,545
cell area                            464,655 um2                    974,955 um2
die area                             998,010 um2 (926.4 x 1,077.3)  6,425,238 um2 (3,940.80 x 1,630.44)
IR drop, static                      0.072%                         0.075%
coverage, lines / branches           100% / 99.6% (own bench)       99.2% / 98.2%
mutants, all / control               26 of 30, 20 of 20 (own bench) 28 of 30, 19 of 20
planted faults                       --                             21 of 21
==================================== ============================== ==============================

Own checks on the routed data (runs/reports/release-6_own_checks.txt):

* flat timing across both levels: func setup +0.237 ns slow, hold +0.123 ns
  fast; shift hold +0.333 ns slow and +0.123 ns fast;
* lane table: worst capture setup 0.772 ns and hold 0.361 ns at the slow
  corner; insertion 0.860 / 0.365 ns, skew 0.006 / 0.005 ns, pin-to-flop
  spread 0.033 / 0.011 ns at most (slow / fast);
* core clock through the gates: insertion 3.102 / 1.304 ns, skew 0.444 /
  0.189 ns;
* clock window, top floorplan, scan shift through all chains (10 in the
  partition, 56 at the top, 471 and 472 flops at most), four-state reset,
  the x-y map's kept memory, and crosstalk 0 nets at both levels: pass;
* views against flat timing: every port side of both levels within 1% or 5
  ps, largest difference 10.3 ps (top, shift, scan_out[38] setup, within 1%);
* the routed top, with the partition as a box of its view, equals its RTL in
  the functional mode.

On their bad inputs (runs/reports/release-6_faults.txt) every own check
failed, the crosstalk check with 7 nets on 20 reset tree drivers cut down to
the unit strength, the views check on a 19.2 ps difference, and the proof
found the planted OR.

Against the job's targets
-------------------------

* Met: SIGNOFF PASS at both levels on a clean checkout, with the record
  compared; lane capture slack 0.15 ns (0.772 ns setup, 0.361 ns hold), lane
  clock insertion 0.860 ns (1.2 ns), skew 0.006 ns (0.05 ns), spread 0.033
  ns (0.2 ns) on every lane at the slow corner; core clock insertion 3.102 ns
  (5.1 ns) and skew 0.444 ns (0.7 ns); hit port to S1 counter 3 cycles (5),
  merge throughput 1.0 hit a cycle, chains of at most 472 flops (500), IR
  drop under 0.08% (1.5%), flat timing met in both modes at both corners,
  crosstalk 0 at both levels, every planted fault caught.
* Missed: power. The partition reads 42.06 mW on its own bench's workload,
  3.2% above release 1.2's 40.74 mW, and the block 205.67 mW, 2.2% above
  201.31 mW, against at most 2%. On the same workload release 1.4's layout
  reads 41.49 mW; the difference is mostly in the partition's core clock
  tree, whose builder took stronger buffers on the layout with the reset
  trees by location (runs/power-2.rst).

Extra DRC
---------

The kit's extra rules ran in windows (scripts/drc_extra.py) on the GDS of the
first clone, which equals release-6's record by record:

========= ======================== ======= ===== ========= ============================
level     GDS                      windows jobs  wall      result
========= ======================== ======= ===== ========= ============================
trg_lane  release-6 (first clone)  12      3     28 min    0 markers, all windows done
trg_top   release-6 (first clone)  48      4     112 min   0 markers, all windows done
========= ======================== ======= ===== ========= ============================

Excerpts: runs/reports/drc-extra_1.5_trg_lane.txt and
runs/reports/drc-extra_1.5_trg_top.txt. The top's windows ran from 22:27 to
00:20, beside the release run; its longest window took 13 minutes. The kit's
extra rules find nothing on either level of release 1.5. A first start of these
windows with a relative work folder ended with every window failed for want
of its report, since the deck writes the report relative to the window's GDS;
the script now makes the folder absolute (ed95cb5). The density rules were
not run; the block is handed over unfilled.
