First synthesis and hit FIFO depth
==================================

The first full-size synthesis of ``trg_lane`` ran at the slow corner
(1.08 V, 125 C) with the technology LEF for wire estimates, every RTL register
kept, and the functional constraints. We then synthesized the same RTL with
``HIT_FIFO_DEPTH`` at 8 and 12 to choose the depth, which the requirements
accept from 8 to 32 and which the specification uses to set the partition's
size.

================ =========== ======= ======== ============== =====================
hit FIFO depth   logic cells buffers  flops   logic area um2 estimated setup slack
================ =========== ======= ======== ============== =====================
16               21,429      941      4,747   382,531        0.10 ns
12               20,480      886      4,551   365,999        0.02 ns
8                19,085      765      4,307   343,895        0.009 ns
================ =========== ======= ======== ============== =====================

Depth 8 comes nearest the 17,000-cell estimate and is the design's value from
this run on. The estimate is 12% over the plan's figure because the pipes'
context (1,152 flops) and the per-tick copies of the settings cost a flop and
about two gates for every held bit, since the kit has no enable flop.

The worst estimated path at depth 8 runs from a channel pipe's context index
to its baseline register (shift, 20-bit add, write back). The 9 ps of spare
time leaves nothing for the 0.18 ns that scan flops add, so placement is
expected to miss by about that much until the pipe is retimed.

Not checked in this run: placement, scan, hold, and the top level.
