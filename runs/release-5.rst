Release 1.3: the second release run
===================================

* release-5: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
  commit 00450f3 with build/ empty, 18:02 to 18:43 on 2026-12-22, at 8
  threads for each sign-off run, followed by ``make check-routed-faults`` on
  the same build (to 18:44). Report excerpts: runs/reports/release-5_trg_lane.txt,
  runs/reports/release-5_trg_top.txt, runs/reports/release-5_own_checks.txt
  and runs/reports/release-5_faults.txt.

.. code-block:: text

   SIGNOFF PASS trg_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS trg_top: 33 passed; not applicable: frozen
   own checks: all passed
   check views: all passed
   top-eq: EQUIVALENT (exit 0)
   own checks on their faults: every one failed, the views check failed, top-eq-fault found the planted OR

Both sign-off runs passed ``lock`` and ``rebuilt`` and compared the record (17
of 17 figures at each level). Every figure of both levels' reports equals
signoff-11's (runs/signoff-11.rst), and so does the lane table: the layouts
are the same. scripts/gds_same.py found both levels' release GDS the same as
the GDS of signoff-11, record by record with the dates aside (4,142,296
records for the partition, 12,207,584 for the top).

This run follows release-4 (runs/release-4.rst), the first release run of 1.3,
on 572ddb0, which missed the partition's shift views and the crosstalk check's
bad input, and whose record of the four-state reset check as passed does not
hold. The causes and fixes are in runs/signoff-11.rst.

Figures
-------

==================================== ============================== ==============================
figure                               trg_lane                        trg_top
==================================== ============================== ==============================
setup WNS (slow), sign-off           +0.330 ns                      +0.356 ns
hold WNS (fast), sign-off            +0.090 ns                      +0.165 ns
power, typical, workload             42.59 mW (+4.5% on 1.2)        208.21 mW block (+3.4% on 1.2)
logic cells / registers              14,487 / 4,442                 39,834 / 7,545
die area                             998,010 um2 (926.4 x 1,077.3)  6,410,342 um2 (3,940.80 x 1,626.66)
IR drop, static                      0.074%                         0.078%
coverage, lines / branches           100% / 99.5%                   99.3% / 98.5%
mutants, all / control               27 of 30, 20 of 20             30 of 30, 19 of 20
==================================== ============================== ==============================

Own checks on the routed data:

* flat timing across both levels: func setup +0.330 ns slow, hold +0.130 ns
  fast; shift setup +4.397 / +5.386 ns, hold +0.309 ns slow and +0.130 ns fast;
* lane table (runs/lane_table.rst): worst capture setup 0.626 ns, hold 0.403
  ns; insertion 0.854 / 0.369 ns, skew 0.006 / 0.006 ns, spread 0.149 /
  0.062 ns at most (slow / fast);
* core clock through the gates: insertion 3.659 / 1.593 ns, skew 0.515 /
  0.238 ns;
* clock window, top floorplan (2.42:1, 52.6% of the free area, band 56.9%,
  channels 38.4 um), scan shift through all 66 chains (472 flops at most),
  reset x, crosstalk 0 nets at both levels with held nets counted: pass;
* views against flat timing: every port side of both levels within 1% or 5
  ps, largest difference 10.4 ps (top, shift, scan_out[39] setup, within 1%);
  the partition's shift views, which missed by 2503 ps in release-4, differ
  by 4.8 ps at most;
* the routed top, with the partition as a box of its view, equals its RTL in
  the functional mode.

On their bad inputs (runs/reports/release-5_faults.txt) every own check failed,
the crosstalk check with 8 nets on 20 reset tree drivers cut down to the unit
strength (513 um down to 218 um of wire), the views check on a 19.1 ps
difference, and the proof found the planted OR.

Against the job's targets
-------------------------

* Lane capture slack 0.15 ns: worst 0.626 ns setup, 0.403 ns hold. Lane clock
  insertion 0.854 ns (1.2 ns), skew 0.006 ns (0.2 ns; the job's 0.05 ns),
  spread 0.149 ns (0.3 ns; the job's 0.2 ns) at the slow corner on every lane.
* Core clock insertion 3.659 ns (5.1 ns) and skew 0.515 ns (0.7 ns), flat and
  through the gates. Hit port to S1 counter 3 cycles (5), merge throughput 1.0
  hit a cycle, chains of at most 472 flops (500), IR drop 0.074% and 0.078%
  (1.5%), flat timing met in both modes at both corners, crosstalk 0 at both
  levels, SIGNOFF PASS at both levels: met.
* Power: 42.59 mW and 208.21 mW, 4.5% and 3.4% above release 1.2 (40.74 and
  201.31 mW), over the 2% asked; the run records name the cost: the framer's
  held words and the lane FIFO's window count (runs/signoff-8.rst), and 0.3 mW
  a partition for the reset trees' strong drivers (runs/signoff-11.rst).
* Logic cells and die area against release 1.2: partition 14,487 (14,300) and
  998,010 um2 (the same); top 39,834 (39,653) and 6,410,342 um2 (the same).
* Mutant bars held; the survivors are those of signoff-8 and signoff-11
  (partition 16, shown equivalent; 19 and 28, not visible at the top's pins;
  top 100, caught by the bench's RTL assertion only).

Extra DRC
---------

The kit's extra rules were run in windows (scripts/drc_extra.py) on the GDS of
signoff-11, which equals the release GDS of both levels:

========= ======================== ======= ===== ========= ============================
level     GDS                      windows jobs  wall      result
========= ======================== ======= ===== ========= ============================
trg_lane  release-5 (= signoff-11) 12      4     28 min    0 markers, all windows done
trg_top   release-5 (= signoff-11) 48      6     94 min    0 markers, all windows done
========= ======================== ======= ===== ========= ============================

Excerpts: runs/reports/drc-extra_1.3_trg_lane.txt and
runs/reports/drc-extra_1.3_trg_top.txt. The top's run went from 17:55 to
19:29 beside the record and release runs; its longest window took 14
minutes. The kit's extra rules find nothing on either level of release 1.3.
The density rules were not run on 1.3; the block is handed over unfilled.
