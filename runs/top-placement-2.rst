Top level, placement after the area work
========================================

The first placement of the top (runs/top-placement-1.rst) showed 8,391
flops, which 8 scan chains cannot hold, and 45,988 logic cells. We widened
the scan ports to 16 top chains, rebuilt the S2 finder (three slots of all
64 sums and wide read multiplexers, then per-partition holds and a divider
replaced by comparisons), and trimmed the S1 counter and merge tree.

Size
----

============== =========== ======= ===========
unit           logic cells flops   area um2
============== =========== ======= ===========
u_s2_finder    22,042      3,560   341,640
u_merge_tree   8,321       1,498   133,376
u_s1_counter   4,524       599     65,246
u_pairing      2,650       676     50,777
u_record_fifo  2,353       647     46,773
u_cmd_decoder  1,898       560     39,162
total          41,932      7,544   678,231
============== =========== ======= ===========

The finder's storage is the floor: 64 slow sums of 18 bits must be held until
a tick's largest tile is known, and a second set is needed because the fastest
partition can deliver all four words of the next tick before the slowest has
finished the current one. The kit has no enable flop, so every held bit costs
a flop and a multiplexer.

Floorplan
---------

The outline script derives the die from the partition abstract and the top's
cell area at 53%: 3,750.72 x 1,758.96 um (2.13:1). The band needs 495.2 um; at
2.5:1 it would have 240.45 um. Partitions sit at x = 20.16, 936.96, 1,853.76
and 2,770.56 um (916.8 um pitch, 36.8 um channels), and 75 of the 76 partition
TopMetal1 straps meet a top strap at the same x.

============ ====== ============= ============= ======
cut          nets   Metal3 tracks Metal5 tracks use
============ ====== ============= ============= ======
0 to 1       550    633           974           34.2%
1 to 2       377    831           1,009         20.5%
2 to 3       692    831           1,009         37.6%
3 to east    748    633           974           46.5%
============ ====== ============= ============= ======

Timing
------

``scan_en`` and the top reset net each got a five-level tree (7,546 and 7,540
loads). Recovery moved from -2.62 ns to +1.87 ns. A placement setup repair
followed.

======== ========= ========= ========= =========
corner   setup WNS setup TNS hold WNS  hold TNS
======== ========= ========= ========= =========
slow     +0.010    0         -0.677    -41.52
fast     +0.362    0         -0.282    -17.35
======== ========= ========= ========= =========

Before repair the slow corner read -2.989 ns. The worst hold paths end at the
``u_s1_list`` data inputs and are left for hold repair after the clock tree.
The lane inputs into the partitions meet setup by 0.01 to 0.02 ns with ideal
clocks.

Scan: chains 40 to 54 hold 472 flops and chain 55 holds 462, all on the core
clock, with no synchronizer stage on a chain. The chain check failed the flow
on the earlier RTL with "needs chains of 518 flops, over 500".

Early sign-off check: lock, sdc (27 of 27), constrained (19 of 19) and
exceptions (3 of 3) passed, on the placed DEF and on the synthesized netlist.
