Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case. The
plan was fixed as listed, and each serious finding has a bench run, a check or
a flow run that covers it. The bench runs are named by their ``+test=`` value.

First review
------------

===== ======== ====================================================== ================================================ ==========================================
id    severity failing case                                           fix                                              covered by
===== ======== ====================================================== ================================================ ==========================================
R1    serious  One ready for both node inputs: lane 0 wins for many   Every node input has its own FIFO and ready.     ``backlog``: one input wins 16 or more
               cycles while lane 1 is backlogged and overwrites a                                                      cycles while the other is backlogged,
               one-entry skid register.                                                                                every record checked against the model.
R2    serious  Registered ``hit_valid``/``hit_ready`` make a four-    4-entry input FIFOs at the first nodes, 2 at the ``backlog`` and ``workload`` print
               cycle round trip, so one entry an input gives 16 hits  final node, bypassed when empty.                 ``merge_hits_per_cycle`` for one input
               in 32 to 64 cycles.                                                                                     alone and for all four.
R3    serious  The watermark overtook a record between the hit FIFO   The watermark travels with the records.          Assertion at the S1 counter input that
               and the node: tick 101 popped before tick 100.                                                          ticks never decrease, in every run.
R4    serious  Changing ``N`` left the running sums with an offset,   Sums cleared when the partition goes live and    ``boxcar``: ``N`` = 8, 64 and a change in
               so the S2 pulse never ended.                           when ``N`` changes; own slot counter.            mid-traffic, checked against the model.
R5    serious  The pairing walk had no bound and, after a core reset, Walk bounded by the valid count (cleared by      ``pairing``: full S1 list with ``DMAX``
               paired with stale S1s.                                 reset), from the newest entry, with a limit      65,535; ``core_reset``: an S2 whose
                                                                      flag.                                            window reaches before the reset.
R6    serious  Every mark reloaded the tick counter; a spurious mark  Marks carry a code; a live partition checks and  ``sync_error`` (spurious sync bit, code
               left one lane far off, and a reset lane could never    flags, and a partition joins at a mark whose     mismatch) and ``lane_reset`` (rejoin
               rejoin.                                                code agrees with the previous one.               with equal ticks).
R7    serious  A stopped lane clock froze its watermark and the tree; 16-cycle word watchdog clears live and sets a    ``stopped_lane``: the other three lanes go
               the S2 finder waited on a partition that was not live. sticky error; the S2 finder never stalls.        on, the error is flagged.
R8    serious  Lowering ``HIT_WINDOW`` at run time made the watermark ``HIT_WINDOW`` is the constant 4.               None at run time; the interface
               jump past pending hits.                                                                                 specification lists it as a constant.
R9    serious  The three top SRAMs did not fit east of partition 2,   Band laid out from the real macro widths, SRAMs  The top floorplan and the floorplan check
               and their obstructions were misstated.                 out of the middle of the band.                   in CI.
R10   serious  A cut over partition 2 needed 96% of the band's        S2 finder near the middle, SRAMs at the ends,    The cut count before the top's placement
               tracks.                                                cut count under 70% before placement.            (scripts/count_cuts), and global route.
R11   serious  The 15 um2 a cell basis could not hold the plan's own  Area from a flop count at 21 um2 a cell,         First synthesis counts and the
               flops.                                                 outline recomputed at the first synthesis.       utilization check on the first placement.
R12   serious  Five registers on the hit path left no room for a      Three registers through the tree, ties allowed,  ``phases`` prints ``hit_to_s1_cycles``.
               lagging lane's watermark.                              watermark rising at the end of each frame.
R13   minor    TopMetal1 straps of copies 1 to 3 missed the top's.    Partition width plus channel is a whole number   The top's grid in sign-off and the strap
                                                                      of strap pitches.                                position check.
R14   minor    A 60 um east channel could not hold the port flops and East channel about 100 um, top scan pins under   The floorplan check of pin sides.
               pins.                                                  partition 3.
===== ======== ====================================================== ================================================ ==========================================

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
They were settled in the interface specification before the RTL was written.

===== ======== ====================================================== ================================================ ==========================================
id    severity failing case                                           fix                                              covered by
===== ======== ====================================================== ================================================ ==========================================
S1    serious  A pedestal of 400 with a threshold of 100 and a        The baseline tracks without freezing and is      ``pedestal``: a pedestal above the
               baseline of 0 after reset starts a pulse that never    seeded while the partition is not live; a pulse  threshold from the start and a step in
               ends, and the frozen baseline never settles.           longer than ``PULSE_LIMIT`` re-seeds it.         mid-run, both settling.
S2    serious  Slow sums clipped to 16 bits tie the largest tiles of  Slow sums are 18 bits (``sum_data`` is 72 bits) ``boxcar``: an S2 of 3,000 and 1,100
               a bright S2 and move its position.                     and the S2 arithmetic is sized to match.         counts a tick over 64 ticks.
S3    serious  An S2 that ends during a long walk has nowhere to go.  A four-entry S2 queue ahead of the engine,       ``pairing``: a second S2 ends during a
                                                                      overflow counted in ``S2_DROPS``.                full-list walk, both are paired.
S4    serious  A readback meeting a full record FIFO is dropped, and  Readbacks are never dropped: the decoder holds   ``overflow``: a read while the record FIFO
               a controller waiting for it hangs.                     them and keeps ``cmd_ready`` low.                is full is answered.
S5    minor    The "best" S1 of an event had no definition.           The best S1 is the newest candidate, the first   ``pairing``: two candidates, the newer is
                                                                      found by the walk; equal ticks go to the entry   reported.
                                                                      written last.
===== ======== ====================================================== ================================================ ==========================================

Changes after the reviews
-------------------------

These changes to the plan came from the first synthesis. They have not been
through an independent review yet, and they are listed here for the next one.

===== ======== ====================================================== ================================================ ==========================================
id    severity failing case                                           fix                                              covered by
===== ======== ====================================================== ================================================ ==========================================
C1    serious  The first synthesis of the top held 8,391 flops in     The top's scan ports widen from 48 to 56, so the The chain lengths of the scan stitch and
               45,988 logic cells. Eight top chains would need 1,049  top has 16 chains. The S2 finder, S1 counter    the floorplan check, and the synthesis
               flops each against the limit of 500, and the cell      and merge tree are rebuilt for area.             counts in runs/.
               count passed the top's limit.
C2    minor    The lane partition synthesized to 21,429 logic cells   ``HIT_FIFO_DEPTH`` set to 8 (19,085 cells), the  runs/first-synthesis.rst, and the
               with a 16-record hit FIFO, 26% over the estimate.      nearest the estimate in the accepted range.      ``overflow`` run.
===== ======== ====================================================== ================================================ ==========================================
