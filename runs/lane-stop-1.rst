Lane-stop-1: a partition leaves and rejoins by itself when its lane stops
========================================================================

Design review V1 left a lane that stopped for less than the 16-cycle watchdog
live, with its tick counter two to three ticks behind, until the SoC reset the
lane. This record covers the functional change of release 1.3 that closes it,
the review of that change and the runs that checked it. The layout and
sign-off figures of the change are in runs/signoff-8.rst.

The change
----------

* The specification (Lane words and time marks, Lane stops) and the plan
  (Lane stop detection) were changed first. A live partition leaves the live
  state on a frame error, when its lane FIFO's synchronized write pointer has
  not moved for 3 core cycles, and when it has moved 12 times or fewer in the
  last 16 core cycles. The 16-cycle watchdog is gone. Both stop rules set the
  lane-stopped error (``STATUS[3]``), and a sync mismatch still only sets the
  sync error.
* The framer holds each word until two more words have been taken, and a
  frame error or a stop clears the live flag of the held words. No word of a
  frame that a stop broke is used live, and no tick is completed with a word
  of another tick.
* A frame error or a stop clears the mark record, so the partition rejoins at
  the second good mark after the lane runs again, as after a lane reset.
* RTL: ``lane_fifo`` (stall and window counts, 27 flops), ``lane_framer``
  (two held words of 48 bits behind a gate each, the new live rule),
  ``trg_lane`` (one new connection). The S2 finder changed in a comment only.

Review
------

One reviewer who had no part in the change read it against the requirements,
the plan and the specification (doc/design_review.rst, L1 to L6). A partition
bench in the reviewer's scratch area gave every lane word its own number, so
that each word used live was checked against its true tick and index. It
found one serious fault: a burst of short stops (words 1 and 2 of one tick,
words 0 and 3 of the next) lost a whole frame with the frame bits in order and
no gap of 3 cycles, and the partition stayed live a tick behind (6,765 words
used live with a wrong tick or index at each of 16 phases). The window count
of 16 core cycles was added for it. The same scratch bench, built again on the
changed RTL, gave these results:

======================================== ====== =========================================
case                                      runs   result
======================================== ====== =========================================
single stop of 1, 2, 3, 4, 12, 15, 16,     252   no word used live with a wrong tick or
17, 100 lane cycles, at word 0 to 3 and           index; lane-stopped error in every run
7 phases                                          of 3 cycles or more, in none of 1, in 7
                                                  of 28 of 2; every partition live again
burst of the review, at word 0 to 3 and     28   no wrong live word; lane-stopped error
7 phases                                          in all 28, and live again
phase step of 3 to 14 ns, 4 phases          24   no lane-stopped error, no wrong word
======================================== ====== =========================================

Bench
-----

The reference model follows the framer word by word on each lane, with the
two readings of a stop of 2 lane cycles (seen or not seen) that the
specification allows. Directed cases were added to the existing runs, each
checking the status bits, the drop counts, an S1 of the other lanes while the
partition is out, ``HIT_LATENCY`` of 12 or less (0 to 5 were read), and a pulse
on all banks at one tick after the rejoin:

============== ==============================================================
run            cases
============== ==============================================================
stopped_lane   stops of 1, 4, 12, 15, 16, 17 and 100 lane cycles, a record
               queued as the partition leaves
phases         a stop at each word position, a stop during a pulse, the burst
               of short stops
lane_reset     a stop during and just after a lane reset, across a mark's
               code, with a threshold write in flight
core_reset     a stop during and just after a core reset
backlog        all four lanes stopped at once
============== ==============================================================

Each of these runs fails on a planted fault of the RTL, listed as a
``[[fault]]`` of the top's sign-off configuration: the stop detector never
firing, the window count left out, the hold removed or one word deep, the mark
record kept, a frame error that does not end the live state, a sync error that
does, and a stopped partition kept live. The 15-, 16-, 17- and 100-cycle cases
were not seen to fail on their own, because the stop-detector fault stops the
``stopped_lane`` run at an earlier assertion.

Expectations of existing cases that the change moved:

* ``lane_reset``: lane 2's stop of 12 cycles now reads ``STATUS`` 0x008 while
  it is out (0x100 and 0x104 before) and rejoins at its marks with no lane
  reset. Specification: a live partition whose lane FIFO sees no word for 3
  core cycles leaves the live state.
* ``stopped_lane``, the partial-tick case of review V2: the clock stops two
  words later, so that words 0 and 1 are still used live, because the two
  words before a stop are never used live now. The S2 figures of V2 stand.
* ``pedestal``: the frame without words 2 and 3 masks ``STATUS[3]``, since a
  stop of 2 lane cycles is seen or not depending on the phase.
* ``sync_error``: a read in test mode accepts a partition that left the live
  state with an error bit set (0x002 and 0x003 were read), since lane words
  are not valid in test mode.
* ``workload``: lane 0's lead for the S2 assembly's park test is made of three
  phase steps of 6 ns, since a step of more than 7 ns may count as a stop.

Layout findings on the way
--------------------------

* With the capture flops left to the placer, the partition's capture branch
  was built with 0.1 ns of planned skew, and the hold repair padded the late
  flops, which set the lane table's spread of 0.289 ns in release 1.2. The
  flops are now fixed in pin order above the lane pins (runs/signoff-8.rst).
* The top's repair hung buffers on some bits of a lane between the port
  buffer and the partition pin (``hold24511`` and others, added at global
  route). The lane inputs' port buffers and their nets are now held.
* One layout of the changed RTL had 2,836 extra clock inverters, one a gated
  flop, with fanouts of 52 that the electrical check failed, and about 4 mW
  more. The flow's clock-tree stage clones every inverter that drives
  registers once the branch hook's tree stands, and that tree had been built
  with inverter leaves. The hook now offers buffers only.
