Release 1.6: the release run of the partition's new clock tree
==============================================================

Release 1.6 is release 1.4's RTL on release 1.5's flow with one change in
the partition's clock tree: its core tree and lane FIFO branch aim at 0.15 ns
of slew at the register clock pins, and the core tree starts at a buffer
under the ``core_clk`` pin (runs/power-3.rst). Both levels were laid out
again, the top around the partition's new views. Its commit 3d96fbe adds to 85d9270,
the commit of signoff-16, only run records and the views released from that
layout.

* release-7: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
  commit 3d96fbe beside the project's lock folder, with build/ a link to an
  empty folder, 03:15 to 03:56 on 2026-12-24, at 8 threads for each sign-off
  run; then ``make check-routed-faults`` on the same build (03:56 to 03:57).
  Excerpts: runs/reports/release-7_trg_lane.txt,
  runs/reports/release-7_trg_top.txt, runs/reports/release-7_own_checks.txt
  and runs/reports/release-7_faults.txt; the equivalence verdict is in
  tools/logs/release-7_top_eq.txt.

.. code-block:: text

   SIGNOFF PASS trg_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS trg_top: 33 passed; not applicable: frozen
   own checks: all passed
   check views: all passed
   top-eq: EQUIVALENT (exit 0)
   own checks on their faults: every one failed, the views check failed, top-eq-fault found the planted OR

Both levels passed ``lock``, ``rebuilt`` (the committed views equal the ones
built) and ``record`` (15 of 15 figures in the partition, 17 of 17 at the
top, against runs/signoff.csv as signoff-16 wrote it). Every figure of both
reports equals signoff-16's, every own check's line is the same, the lane
table (runs/lane_table.rst, written again by the run) did not change, and the
GDS of both levels equals signoff-16's record by record, dates aside
(scripts/gds_same.py: 4,174,364 records for the partition, 11,980,555 for the
top).

Figures
-------

==================================== ============================== ==============================
figure                               trg_lane                        trg_top
==================================== ============================== ==============================
setup WNS (slow), sign-off           +0.206 ns                      +0.530 ns
hold WNS (fast), sign-off            +0.095 ns                      +0.162 ns
power, typical, workload             40.86 mW (+0.3% on 1.2)        200.09 mW block (-0.6% on 1.2)
logic cells / registers              14,952 / 4,359                 39,695 / 7,545
cell area                            461,667 um2                    967,616 um2
die area                             998,010 um2 (926.4 x 1,077.3)  6,425,238 um2 (3,940.80 x 1,630.44)
IR drop, static                      0.066%                         0.049%
coverage, lines / branches           100% / 99.6% (own bench)       99.2% / 98.2%
mutants, all / control               26 of 30, 20 of 20 (own bench) 28 of 30, 19 of 20
planted faults                       --                             21 of 21
==================================== ============================== ==============================

Own checks on the routed data (runs/reports/release-7_own_checks.txt):

* flat timing across both levels: func setup +0.203 ns slow, hold +0.095 ns
  fast; shift hold +0.297 ns slow and +0.095 ns fast;
* lane table: worst capture setup 0.780 ns and hold 0.369 ns at the slow
  corner; insertion 0.853 / 0.363 ns, skew 0.006 / 0.005 ns, pin-to-flop
  spread 0.031 / 0.011 ns at most (slow / fast);
* core clock through the gates: insertion 2.618 / 1.106 ns, skew 0.422 /
  0.181 ns;
* clock window, top floorplan, scan shift through all chains (10 in the
  partition, 56 at the top, 471 and 472 flops at most), four-state reset,
  the x-y map's kept memory, and crosstalk 0 nets at both levels: pass;
* views against flat timing: every port side of both levels within 1% or 5
  ps, largest difference 9.3 ps (top, shift, scan_out[30] setup, within 1%);
* the routed top, with the partition as a box of its view, equals its RTL in
  the functional mode.

On their bad inputs (runs/reports/release-7_faults.txt) every own check
failed, the crosstalk check with 7 nets on 20 reset tree drivers cut down to
the unit strength, the views check on a 19.2 ps difference, and the proof
found the planted OR.

Against the job's targets
-------------------------

* Met: SIGNOFF PASS at both levels on a clean checkout, with the record
  compared; power within 2% of release 1.2 at both levels (partition 40.86
  against 40.74 mW, block 200.09 against 201.31 mW); lane capture slack 0.15
  ns (0.780 ns setup, 0.369 ns hold), lane clock insertion 0.853 ns (1.2 ns),
  skew 0.006 ns (0.2 ns), spread 0.031 ns (0.2 ns) on every lane at the slow
  corner; core clock insertion 2.618 ns (5.1 ns) and skew 0.422 ns (0.7 ns);
  hit port to S1 counter 3 cycles (5), merge throughput 1.0 hit a cycle,
  chains of at most 472 flops (500), IR drop under 0.07% (1.5%), flat timing
  met in both modes at both corners, crosstalk 0 at both levels, every
  planted fault caught.
* Not held against release 1.4: the partition's cell area (461,667 against
  445,735 um2, +3.6%) and wire length (2.492 against 2.435 m, +2.3%), from
  the reset trees of four-pin leaves that clear the crosstalk estimate
  (runs/power-3.rst). Setup and hold slack of the partition are above release
  1.4's and below release 1.5's.

Extra DRC
---------

The kit's extra rules ran in windows (scripts/drc_extra.py) on the GDS of
signoff-16, which equals release-7's record by record.

========= ========================== ======= ===== ========= ============================
level     GDS                        windows jobs  wall      result
========= ========================== ======= ===== ========= ============================
trg_lane  signoff-16 (= release-7)   12      2     53 min    0 markers, all windows done
trg_top   signoff-16 (= release-7)   48      4     125 min   0 markers, all windows done
========= ========================== ======= ===== ========= ============================

Excerpts: runs/reports/drc-extra_1.6_trg_lane.txt and
runs/reports/drc-extra_1.6_trg_top.txt. Both ran from 03:15, beside the
release run, the partition's until 04:08 and the top's until 05:20; the
top's longest window took 14 minutes. The kit's extra rules find nothing on
either level of release 1.6. The block is handed over unfilled.

Density
-------

The kit's density rules ran alone (``run_drc.py --density_only``) on the same
GDS of both levels, for the first time since release 1.1. They fail as they
did then: the block is unfilled, and the partition reads 33.77% Activ, 29.34%
Metal1 and 10.25% TopMetal1 against minimums of 35%, 35% and 25%. The same
rules fail as on release 1.1 at both levels (runs/drc-extra-2.rst). Figures:
runs/reports/density_1.6.txt and the integration notes (Fill).

After the release
-----------------

The layout tool's own clock tree options of the partition (skew bound, slew
aim, buffer list) moved from the partition's flow files to tools/ in a295743,
as the top's already stood. ``make lane-final`` from the floorplan on that
tree gave a partition GDS equal to release-7's record by record
(scripts/gds_same.py). The top and the sign-off runs were not made again on
it.
