Release 1.1
===========

Release 1.1 changes how the partition's shift constraints carry the window of
the test clock, and nothing in the RTL. Release 1.0 (runs/release-1.rst)
carried the window as two least delays (``set_min_delay``), which are timing
exceptions. From commit f95501f the window is clock uncertainty on the clock
pins of the lane FIFO's crossing flops: the hold uncertainty of the five
lane-side synchronizer first stages and the setup uncertainty of the 55
core-side receivers grow by the window's width at each corner (2.5 ns slow,
1.8 ns typical, 1.2 ns fast). The partition's hold repair pads the crossings
as before. Because the uncertainty holds for every path into those pins, it
also pads the scan inputs of the five first stages, which come from lane
flops and need it less. Sign-off now counts 10 exceptions on the partition
over 138 endpoints, from 12 over 198, and 12 over 15,156 at the top: the
counts that runs/signoff.csv held at commit 00efbe1 (signoff-3), before the
test clock was budgeted between the levels.

Before the change was made, sign-off's timing checks alone were run on the
release-1 layout with it (an own run, ``--only sdc,timing``). The ``sdc`` and
``exceptions`` checks passed, and shift hold missed on exactly those five scan
inputs (-1.922 ns slow, -0.999 ns fast), which the re-laid partition then
padded.

Runs
----

* signoff-5: ``make signoff`` with the change in the working build, in an
  earlier session, which redid the partition from its clock tree and the top
  from synthesis (the top's synthesis reads the partition's timing views).
  Every check passed but ``rebuilt`` (the committed views predated the
  change), ``record`` (the exception count moved) and, at the top,
  ``levels``. Its views were committed, and ``make signoff
  SIGNOFF_ARGS=--record`` then gave SIGNOFF PASS at both levels and wrote
  runs/signoff.csv. That build is no longer on the machine; the views, the
  lane table and the record it wrote stand in commit f95501f.
* release-2: ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
  c1badbc (release 1.1) with build/ empty, on a machine that held no earlier
  build. The record was compared, not written. It took 65 minutes at 8
  threads (09:27 to 10:32 on 2026-12-21), beside two runs of the kit's extra
  DRC rules at lower priority. Report excerpts are in runs/reports/.

============ ====================================== =========== ==========
level        verdict                                setup WNS   hold WNS
============ ====================================== =========== ==========
trg_lane     SIGNOFF PASS, 31 checks passed         +0.573 ns   +0.118 ns
trg_top      SIGNOFF PASS, 33 checks passed         +0.384 ns   +0.162 ns
============ ====================================== =========== ==========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 8 s        (trg_lane)
   PASS  exceptions   3 of 3 items passed, 640 s      (trg_lane)
   PASS  record       17 of 17 items passed, 0 s      (trg_lane)
   SIGNOFF PASS trg_lane: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      7 of 7 items passed, 9 s        (trg_top)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 187 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trg_top: 33 passed; not applicable: frozen

The run rebuilt the committed views (``rebuilt``) and the lane table
(the clean checkout's ``git status`` showed no change after it), and drew
both routed pictures byte for byte as committed from signoff-5. The figures
of the record (runs/signoff.csv) were met as written by signoff-5.

Own checks
----------

On the routed data of release-2, all passed (runs/reports/own_checks.txt):

===================== =====================================================================
check                 result
===================== =====================================================================
flat timing           func: setup +0.383 ns (slow), +0.635 ns (fast); hold +0.202 ns (slow),
                      +0.091 ns (fast); shift: hold +0.202 ns (slow), +0.091 ns (fast)
lane table            all lanes at both corners (runs/lane_table.rst): capture setup +0.634 ns
                      and hold +0.429 ns at slow at worst, insertion 0.861 ns, skew 0.005 ns,
                      spread 0.127 ns (lane 3)
core clock tree       insertion 3.575 ns slow and 1.587 ns fast, skew 0.258 ns slow and
                      0.222 ns fast
clock window          lead of the lane pin -1.993 to -0.714 ns at slow (window -2.5 to 0),
                      -0.766 to -0.295 ns at fast (window -1.2 to 0)
top floorplan         4,075.20 x 1,641.78 um, 2.48:1, 53.1% (band 56.1%), channels 38.4 um
scan shift            all 10 partition chains and all 56 top chains; longest 471 and 471
reset check           passed
view check            16 groups, every port side within 1% or 5 ps of flat timing; largest
                      difference 12.1 ps on the top's scan_out[10] (shift, slow), within 1%
===================== =====================================================================

The buffer chains ahead of the lane multiplexers' test inputs, sized by the
top's flow on the new placement, hold 38, 40, 34 and 32 buffers (33, 36, 28
and 25 in release-1).

Each own check was then run once on its bad input from tests/cases/ (``make
check-faults check-views-fault`` with the routed inputs, which ``make
check-routed-faults`` now passes) on the release-2 build, and every one failed
as it should (one line of each shown):

.. code-block:: text

   FAIL setup/func/fast            wns -1.321 ns tns -247.155 ns (extracted, propagated clocks)
   FAIL lane1/slow/setup_slack       -0.166 ns, -0.016 ns against the pin eye (extracted, propagated clocks)
   FAIL core_registers/slow      19053 flops, 7545 at the top, u_lane0 3836, u_lane1 3836, u_lane2 3836, u_lane3 0
   FAIL u_lane1/slow           lane pin leads core pin by -1.993 to -1.266 ns, window -0.02 to 0.02 ns (core 2.683:2.965, lane 4.231:4.676)
   FAIL channel_1|2      58.40 um between partitions, limit 40 um
   FAIL outline          4075.20 x 1780.00 um, 2.29:1 (accepted 2.4 to 2.6)
   FAIL trg_lane/chain_1 169 flops seen, 427 expected
   FAIL rec_valid 64 of 64 cycles wrong, first at cycle 0
   own checks: every check failed on its fault
   FAIL trg_lane/func/slow/window  100 port sides, largest difference -19.9 ps (lane_data[0] setup), 1 outside: lane_data[0] setup -19.9 ps (5.0 allowed)
   check views: failed on its fault

The functional lane path kept its figures through the change (lane table,
worst lane at the slow corner):

=================== ============== ==============
figure, slow        release-1      release-2
=================== ============== ==============
capture setup       0.619 ns       0.634 ns
capture hold        0.403 ns       0.429 ns
insertion           0.865 ns       0.861 ns
skew                0.004 ns       0.005 ns
pin-to-flop spread  0.179 ns       0.127 ns
=================== ============== ==============

Figures of the release against the plan's targets:

========================== ==================== ==============================
figure                     target               release-2
========================== ==================== ==============================
block die area             at most 6,700,000    6,690,582 um2
partition die area         at most 1,100,000    1,092,269 um2
core clock skew, flat      0.7 ns               0.258 ns slow, 0.222 ns fast
static IR drop             1.5% a level         0.112% partition, 0.082% top
power, typical, workload   --                   300.3 mW block, 58.9 mW partition
========================== ==================== ==============================

The kit's extra DRC rules ran on both levels' GDS of this layout outside the
sign-off runs, and had not finished on the top when this record was written
(runs/drc-extra-2.rst). Not checked by this run: the kit's
extra DRC rules and density rules (a release of a design over 10,000 cells
leaves the extra rules out), and timing at the typical corner in the own
checks (sign-off times it).
