Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
119b1ca with build/ empty: both levels from the RTL to GDS, the hand-off views
and routed pictures, ``signoff run --release`` on the partition and then on
the top, the own checks and the check of the views. The record was compared
with runs/signoff.csv (from signoff-4), not written. It took 35 minutes at
8 threads (00:41 to 01:16), beside another sign-off run. Commit 119b1ca is
tagged v1.0. Report excerpts are in runs/reports/.

============ ====================================== =========== ==========
level        verdict                                setup WNS   hold WNS
============ ====================================== =========== ==========
trg_lane     SIGNOFF PASS, 31 checks passed         +0.653 ns   +0.118 ns
trg_top      SIGNOFF PASS, 33 checks passed         +0.153 ns   +0.166 ns
============ ====================================== =========== ==========

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 98 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trg_top: 33 passed; not applicable: frozen

A release of a design over 10,000 cells leaves out the kit's extra DRC rules,
and density is not checked (runs/drc-extra-1.rst). The run before it, on
f74aef5, failed only ``rebuilt`` at the top, because the committed top views
predated the pin buffers of its inputs. 119b1ca commits the views that run
built.

Own checks on the routed data, all passed:

===================== =====================================================================
check                 result
===================== =====================================================================
flat timing           func: setup +0.169 ns (slow), hold +0.206 ns (slow), +0.118 ns (fast);
                      shift: hold +0.206 ns (slow), +0.118 ns (fast)
lane table            all lanes at both corners (runs/lane_table.rst): capture setup +0.619 ns
                      and hold +0.403 ns at slow at worst, insertion 0.865 ns, skew 0.004 ns,
                      spread 0.179 ns (lane 1)
core clock tree       insertion 2.999 ns slow and 1.382 ns fast, skew 0.288 ns slow and
                      0.203 ns fast
clock window          lead of the lane pin -1.984 to -0.689 ns at slow (window -2.5 to 0),
                      -0.760 to -0.322 ns at fast (window -1.2 to 0)
top floorplan         4,075.20 x 1,641.78 um, 2.48:1, 52.8% (band 57.0%), channels 38.4 um
scan shift            all 10 partition chains and all 56 top chains; longest 471 and 472
reset check           passed
view check            16 groups, every port side within 1% or 5 ps of flat timing; largest
                      difference 11.6 ps on the top's scan_out[39] (shift, slow), within 1%
===================== =====================================================================

Figures of the release against the plan's targets:

========================== ==================== ==============================
figure                     target               release-1
========================== ==================== ==============================
block die area             at most 6,700,000    6,690,582 um2
partition die area         at most 1,100,000    1,092,269 um2
core clock skew, flat      0.7 ns               0.288 ns slow, 0.203 ns fast
static IR drop             1.5% a level         0.080% partition, 0.069% top
power, typical, workload   --                   301.0 mW block, 58.8 mW partition
========================== ==================== ==============================

Not checked by this run: the kit's extra DRC rules and the density rules, and
timing at the typical corner.
