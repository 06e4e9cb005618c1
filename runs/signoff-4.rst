make signoff on the 2.48:1 outline
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
1d26afb with build/ empty: both levels from the RTL to GDS, the hand-off
views, the routed pictures, both whole sign-off runs and the own checks on the
routed data. It took 33 minutes at 8 threads (23:42 to 00:15). The run wrote
runs/signoff.csv, so ``record`` was not judged. Report excerpts are in
runs/reports/.

============ ====================================== =========== ==========
level        verdict                                setup WNS   hold WNS
============ ====================================== =========== ==========
trg_lane     SIGNOFF PASS, 30 checks passed         +0.653 ns   +0.118 ns
trg_top      SIGNOFF PASS, 32 checks passed         +0.218 ns   +0.168 ns
============ ====================================== =========== ==========

Both die-area goals passed: 1,092,269 um2 for the partition (at most
1,100,000) and 6,690,582 um2 for the block (at most 6,700,000). The top's
``levels`` check read the partition's run as PASS, and its ``faults`` check
caught all six planted bench faults. DRC found no marker at either level with
the main rules, and LVS was clean. The partition's hold is set by the
shift-mode read word at the fast corner (+0.118 ns), and the top's setup by
the S2 finder.

Own checks on the routed data:

===================== =====================================================================
check                 result
===================== =====================================================================
flat timing           passed in both modes at both corners: func setup +0.216 ns (slow),
                      hold +0.206 ns (slow) and +0.118 ns (fast); shift hold +0.206 ns
                      (slow) and +0.118 ns (fast)
lane table            all lanes passed at both corners (runs/lane_table.rst): capture setup
                      +0.612 ns and hold +0.377 ns at slow at worst, insertion 0.863 ns,
                      skew 0.004 ns, spread 0.215 ns (lane 1)
core clock tree       insertion 2.990 ns slow and 1.386 ns fast, skew 0.297 ns slow and
                      0.219 ns fast (limit 0.7 ns)
clock window          every partition inside its window: lead -2.106 to -0.712 ns at slow
                      (window -2.5 to 0), -0.796 to -0.314 ns at fast (window -1.2 to 0)
top floorplan         4,075.20 x 1,641.78 um, 2.48:1, 53.0% (band 57.2%), channels 38.4 um
scan shift            all 10 partition chains and all 56 top chains; longest 471 and 472
reset check           passed
view check            failed on one port of the top, ``scan_in[51]`` (below)
===================== =====================================================================

The view check failed on ``scan_in[51]`` alone, by 39.8 ps at slow and 23.1 ps
at fast against 5 ps or 1% allowed. Every other port side of both levels
agreed within 5.2 ps. At the placement repair a repair buffer sat next to the
pin, so the port buffer step left the port alone, and a later repair moved it
away. The top now buffers every input that the step handles at its pin, with
no reach test (flow/top/place_repair.tcl), and the release run repeats the
check.

Before and after the outline:

============================ ======================== ========================
figure                       signoff-3 (old outline)  signoff-4
============================ ======================== ========================
block outline                3,750.72 x 1,758.96 um   4,075.20 x 1,641.78 um
aspect ratio                 2.13:1                   2.48:1
partition outline            880 x 1,239.84 um        960 x 1,137.78 um
top setup / hold WNS         +0.150 / +0.127 ns       +0.218 / +0.168 ns
partition setup / hold WNS   +0.675 / +0.105 ns       +0.653 / +0.118 ns
flat shift hold (slow/fast)  -1.090 / -0.689 ns       +0.206 / +0.118 ns
core clock skew, flat, slow  0.543 ns                 0.297 ns
top power (typical)          306.7 mW                 301.0 mW
IR drop, partition / top     0.082% / 0.206%          0.080% / 0.097%
============================ ======================== ========================

Not run here: the kit's extra DRC rules and the density rules (runs/drc-extra-1.rst).
