Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
119b1ca with build/ empty: both levels from the RTL to GDS, the hand-off views
and routed pictures, ``signoff run --release`` on the partition and then on
the top, the own checks and the check of the views. The record was compared
with runs/signoff.csv (from signoff-4), not written. It took 35 minutes at
8 threads (00:41 to 01:16), beside another sign-off run. Release 1.0 is
commit 119b1ca (the README's release table). Report excerpts are in
runs/reports/.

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

Each own check was then run once on its bad input from tests/cases/ (``make
check-faults check-views-fault``) on the release build, and every one failed
as it should:

.. code-block:: text

   FAIL setup/func/fast            wns -1.292 ns tns -250.139 ns (extracted, propagated clocks)
   FAIL lane1/slow/setup_slack       -0.181 ns, -0.031 ns against the pin eye (extracted, propagated clocks)
   FAIL core_registers/slow      19053 flops, 7545 at the top, u_lane0 3836, u_lane1 3836, u_lane2 3836, u_lane3 0
   FAIL u_lane1/slow           lane pin leads core pin by -1.984 to -1.351 ns, window -0.02 to 0.02 ns
   FAIL channel_1|2      58.40 um between partitions, limit 40 um
   FAIL outline          4075.20 x 1780.00 um, 2.29:1 (accepted 2.4 to 2.6)
   FAIL trg_lane/chain_1 169 flops seen, 427 expected
   FAIL rec_valid 64 of 64 cycles wrong, first at cycle 0
   own checks: every check failed on its fault
   FAIL trg_lane/func/slow/window  100 port sides, largest difference -19.9 ps (lane_data[0] setup), 1 outside

The functional lane path kept its figures through the change of outline and
test clock (lane table, worst lane):

=================== ============== ==============
figure, slow        signoff-3      release-1
=================== ============== ==============
capture setup       0.614 ns       0.619 ns
capture hold        0.339 ns       0.403 ns
insertion           0.891 ns       0.865 ns
skew                0.006 ns       0.004 ns
pin-to-flop spread  0.182 ns       0.179 ns
=================== ============== ==============

The window of the test clock is carried in the partition's shift constraints
as two least delays (``set_min_delay``) on the lane FIFO crossings, each with
its written reason, which the sign-off command's exceptions check accepted.
They are new exceptions. The sign-off command refuses a source latency on a
clock pin, and a second scan clock on ``lane_clk`` would have renamed the
specified shift clock of that pin and moved the lane ports' shift budgets onto
it (tried on the release layout: the lane inputs and ``lane_rst_n`` then
missed hold and removal by up to 1.49 ns, and the new clock had no limits).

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
