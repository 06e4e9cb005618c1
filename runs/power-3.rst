Partition power: the clock tree's slew aim
==========================================

The layout after release 1.4 read 42.06 mW in the partition's sign-off power
check (release-6), 3.2% above release 1.2's 40.74 mW against a target of at
most 2%. power-2 (runs/power-2.rst) found the cause in the core clock tree:
on the placement with the reset trees by location the tree builder took 451
buffers of eight times the unit strength where release 1.4's placement got
248, with the same settings and leaf nets of the same mean length.

Cause
-----

The tree builder sizes its cells for a slew aim at the register clock pins.
The partition's hook gave it none, so it took its own from the library, 83.6
ps, as its log states (tools/logs/power-3_tree_aim.txt). That aim is not a figure of the design. The core clock
has a period of 7.5 ns and its budget (plan, Core clock budget) bounds
insertion and skew, not the edge rate. At an aim that tight the sizing of the
leaves under the clock gates turns on small moves of the flops, and the
legalization after the reset trees tipped it towards the stronger buffers.

Trials at the tree step
-----------------------

The partition's tree hook alone on release-6's placed database
(``3_place.odb``), in scratch sessions outside the repository, with the
power of the result estimated at the typical corner on placement wires and
with the activity of release-6's sign-off power run (cells that the tree step
made take their activity from the clock):

================= ========= ======= ======= ======= ======= ===================
slew aim          buf_16    buf_8   buf_4   buf_2   buf_1   tree buffers, mW
================= ========= ======= ======= ======= ======= ===================
84 ps (builder)   29        451     320     61      9       6.21
120 ps            20        399     343     85      8       5.58
150 ps            10        274     165     372     83      4.83
release 1.4, 84   53        248     376     184     20      5.79
================= ========= ======= ======= ======= ======= ===================

The estimate reproduces power-2's difference between the two placements
(0.42 mW). An aim of 120 ps would have left the partition at about 41.4 mW,
within 0.2 mW of the target. We chose 0.15 ns, 2% of the core period. The
kit's scan flop (``sg13g2_sdfrbpq_1``, slow corner, 23 fF load) then takes
about 30 ps longer from clock to output than at 84 ps, which the setup slack
of every core path covers. The capture branch keeps the builder's aim,
because its edge sets the lane's data eye.

Fix
---

``LANE_CLOCK_SLEW = 0.15`` in the partition's flow settings, passed as the
tree builder's slew aim for the core tree and the lane FIFO branch (aac0558;
the options now stand in tools/, with the same layout). The builder's log
then gives an aim of 150.0 ps (tools/logs/power-3_tree_aim.txt).

signoff-15 (``make signoff SIGNOFF_ARGS=--record`` at aac0558, 01:25 to
02:12 on 2026-12-24) read 40.83 mW in the partition. A scratch layout of
both levels from ce3cc88 with the same two lines had given the same partition
figures, every one, and 200.73 mW for the block. In signoff-15 the top's run
did not take the partition's: its LVS stopped for want of proof that the
partition is clean, and its power counted the partition by its Liberty alone
(37.41 mW in all). We did not find why; signoff-16 did not show it. Every own
check passed, but the views check failed on 6 of 8 partition rows and 2 of 8
top rows:

.. code-block:: text

   FAIL trg_lane/func/slow/stream  480 port sides, largest difference -32.5 ps (sum_data[68] setup), 417 outside
   FAIL trg_lane/func/fast/stream  480 port sides, largest difference -18.6 ps (sum_data[35] setup), 480 outside
   FAIL trg_top/func/slow/scan     224 port sides, largest difference -17.9 ps (scan_out[33] setup), 2 outside:
                                   scan_in[32] hold -12.8 ps (12.2 allowed), scan_in[35] hold -12.8 ps (12.8 allowed)

Every core port of the partition moved by the same amount (inputs +26 ps,
outputs -29 to -32 ps at the slow corner), so the model's core clock was
late, not its paths. With the new aim the builder had put the tree's root
(``clkbuf_0_core_clk``) near the middle of the partition, at (553, 582) um,
about 700 um of wire from the ``core_clk`` pin at (765, 1077) um, where
release-6's root stood 85 um from it. The model lumps that wire on the pin
(``core_clk`` capacitance 108 fF against 21 fF in release 1.5's model), and
its clock arcs then disagree with the flat routed timing, which sees the
wire's resistance. The top's model reads the partition's, hence its two scan
inputs.

The core tree now starts at a buffer of eight times the unit strength under
the ``core_clk`` pin, as the lane branch roots already did (85d9270). A
scratch partition layout with this hook passed the views check at both
corners in both modes (largest difference 3.2 ps).

Result
------

signoff-16: ``make signoff SIGNOFF_ARGS=--record`` at 85d9270 on the build of
this session.

================================ ================ ================ ================
figure, partition                release-6        signoff-15       signoff-16
================================ ================ ================ ================
power, own bench's workload      42.06 mW         40.83 mW         40.86 mW
clock tree (sign-off's class)    6.73 mW          5.30 mW          5.40 mW
other logic (sign-off's class)   5.51 mW          5.70 mW          5.66 mW
flops (sign-off's class)         19.06 mW         19.07 mW         19.04 mW
cell area                        464,655 um2      461,772 um2      461,667 um2
wire length                      2.489 m          2.491 m          2.492 m
setup slack, slow                +0.237 ns        +0.269 ns        +0.206 ns
hold slack, fast                 +0.124 ns        +0.119 ns        +0.095 ns
clock latency (sign-off)         1.511 ns         1.277 ns         1.403 ns
clock skew (sign-off)            0.985 ns         0.723 ns         0.854 ns
clock slew (sign-off)            65.8 ps          104.5 ps         104.2 ps
================================ ================ ================ ================

The partition reads 40.86 mW, 0.3% above release 1.2's 40.74 mW. On the same
workload release 1.4's layout read 41.49 mW (power-2).

What did not move back: the partition's cell area stays 3.6% and its wire
length 2.3% above release 1.4's (445,735 um2, 2.435 m), because the reset
trees of four-pin leaves with drivers of eight times the unit strength are
what clears the crosstalk estimate. Leaves of eight pins left 5 nets in it
(618c683), and the plan (Resets and modes) holds every reset net to the
strong driver. Setup and hold slack of the partition fell against release 1.5
(+0.206 and +0.095 ns) and stay above release 1.4's (+0.133 and +0.085 ns).

The clock tree by cell, from scripts/power_breakdown.py on signoff-16's
partition folder:

.. Generated by scripts/power_breakdown.py from build/signoff/trg_lane/power/instances.tsv, clock nets from build/signoff/trg_lane/layout/final.def.

==================== ===== ========
clock tree cell      cells total mW
==================== ===== ========
sg13g2_buf_1         78    0.108
sg13g2_buf_16        14    0.384
sg13g2_buf_2         402   2.499
sg13g2_buf_4         147   0.539
sg13g2_buf_8         266   1.335
sg13g2_dlygate4sd2_1 1     0.005
sg13g2_inv_2         1     0.004
sg13g2_inv_8         7     0.051
sg13g2_slgcp_1       117   0.475
total                1033  5.402
==================== ===== ========
