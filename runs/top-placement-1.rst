Top level, first placement
==========================

The top was synthesized with the four partitions as black boxes timed by the
lane's slow view, floorplanned from the partition abstract and placed, at 4
threads. It took about 35 s from synthesis to detailed placement.

Size
----

The top synthesized to 45,988 logic cells (1,710 buffers apart) and 8,391
flops, against the plan's 15,000 cells and about 3,000 flops. Flops by unit:

============== ======
unit           flops
============== ======
u_s2_finder    4,294
u_merge_tree   1,601
u_pairing      676
u_record_fifo  647
u_s1_counter   609
u_cmd_decoder  560
============== ======

Eight top chains would need 1,049 flops each, so the stitch stopped at the
500-flop limit. The placement below was made with the limit raised for this
run alone. The scan ports were then widened to 16 top chains, and the S2
finder, S1 counter and merge tree were sent back for area (the design review,
change C1).

Floorplan and cuts
------------------

The outline derived from the area at 53% is 3,760.32 x 1,796.76 um (2.09:1,
not 2.5:1, because of the size above). Partitions sit at y = 20 um with 40 um
channels, and the band is 536.76 um tall. The cut count, before placement,
kept every partition boundary of the band under 70%:

============ ====== ============= ============= ======
cut          nets   Metal3 tracks Metal5 tracks use
============ ====== ============= ============= ======
0 to 1       1,089  696           1,051         62.3%
1 to 2       513    894           1,086         25.9%
2 to 3       1,114  894           1,086         56.2%
3 to east    1,089  696           1,051         62.3%
============ ====== ============= ============= ======

Timing
------

Placed, before timing repair, slow corner, ideal clocks:

=================== ========= ====================================================
group               WNS ns    cause
=================== ========= ====================================================
core_clk            -2.65     S2 finder, about 36 logic levels
reset recovery      -2.62     the top reset net as a chain of port buffers
lane inputs         -0.05     port buffer and the view's setup, before the tree
=================== ========= ====================================================

TNS was -2,581 ns. Shift mode showed a -0.67 ns hold miss into the SRAM data
inputs.

Also seen
---------

* The grid generator stopped the core straps short of each partition, so the
  partitions' TopMetal1 supply pins are extended by a hook until they overlap.
* With a 92 um strap pitch and a 920 um partition pitch, copies 1 to 3 sit off
  the Metal2 track grid. The next run uses 91.68 um straps and a 916.8 um pitch
  (36.8 um channels).
* The early sign-off check failed to start because the partition has no typical
  view yet.
