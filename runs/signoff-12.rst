Signoff-12: the first sign-off of release 1.4
=============================================

This run is ``make signoff SIGNOFF_ARGS=--record`` at commit d5c3071, in a
second checkout of the repository with a build folder of its own, 04:38 to
06:13 on 2026-12-23, at 8 threads for each sign-off run, while simulator
builds of the bench ran beside it. The layout of both levels was made in the
same checkout from the same files before it. Excerpts:
runs/reports/signoff-12_trg_lane.txt, runs/reports/signoff-12_trg_top.txt and
runs/reports/signoff-12_own_checks.txt.

Release 1.4 mends six faults found in release 1.3 and closes gaps in the
documents. Its RTL was laid out anew at both levels, with no ECO.

What changed
------------

* Lane FIFO overflow after a frame error. The framer held its input after a
  short frame (a word 0 up to three cycles) and during a code check (two
  cycles), so two short frames stalled the reader for 5 or 6 cycles in 10 and
  the 8-entry lane FIFO overflowed. The framer now takes every word, and a
  channel pipe steps a second word 0 in a row from the baseline that the first
  has just written, so every sample is still tracked.
* Hit FIFO capacity. The FIFO counted its free places without the record it
  sends in the same cycle. It now frees that place, which gives the 3k + 1
  rule of the integration notes.
* Assertions in the shift mode. Both levels keep every assertion off from the
  rise of ``test_mode`` to the core reset that follows the shift.
* X-y map write path. The registers on the map SRAM's write, address and data
  pins, and the command decoder's map fields behind them, have no reset, and
  only the request flag is cleared by the core reset.
* Lane reset. It enters the partition's core domain through a plain two-flop
  synchronizer and acts there as a synchronous flush of the framer's state and
  the pipes' seeded flags. The stream logic keeps the core reset alone on its
  reset pins, and the lane side is no longer reset by the lane reset.
* Comments and documents. The top's core-reset comment and the partition's
  constraint comments are true of the RTL. The interface specification, plan
  and integration notes closed the gaps and corrected the statements found on
  release 1.3, and the changes were reviewed (doc/design_review.rst, M1 to
  M11).

Layout fixes found on the way: the new synchronizer's D pin was
unconstrained until the lane reset got an input delay on the lane clock; the
partition's repairs now keep capacitance and slew 20% inside the limits, since
the first layout left a scan net of 556 um at 327.9 fF against 300 fF; and the
top's reset cone leaves out nets driven by tie cells.

Before and after
----------------

Each check below was run once on release 1.3 (ba4d68b, or its routed top for
the own check) and on release 1.4.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - release 1.3
     - release 1.4
   * - lane FIFO overflow
     - bench, ``stopped_lane``: extra frame bits and stops of 3, 7 and 11 lane
       cycles before marks
     - fails, 17 mismatches: ``STATUS`` read 0x003 where 0x002 was due, and the
       partitions did not take part again from tick index 2853 and 4421
     - passes
   * - hit FIFO capacity
     - bench, ``overflow``: 16 ticks of 10 hits in one bank, one tick of 16
     - fails, 40 mismatches: ``HIT_DROPS`` 4, 4, 3 and 3 after the 10-hit
       ticks, 6 dropped of 16
     - passes: 0, and 5 of 16
   * - assertions in shift
     - bench, ``core_reset``: a scan shift in mid-traffic, then a core reset
     - fails: ``u_s2_finder.word_never_far_ahead`` at 51,325 ns, the eighth
       scan edge
     - passes
   * - x-y map write path
     - own check ``check-kept-memory`` on the routed top
     - fails on 4 items: 2 write-enable, 8 address and 32 data registers with a
       clear, 42 loading from cleared registers
     - passes: none with a clear, 1 register (the pending flag) loading from
       the cleared request
   * - lane reset
     - sign-off ``crossings`` with the lane reset declared as a synchronizer
       into the core domain
     - fails: the lane reset reaches the reset pins of
       ``u_capture.u_reset_sync`` and ``u_lane_fifo.u_lane_reset_core``
     - passes, 7 of 7
   * - lane reset
     - own check ``check-flat``, item ``lane_reset``, with clear arcs on
     - on the first layout of the new RTL, where the synchronized lane reset
       still cleared the stream logic: 2,484 reset pins reached, -1.542 ns
       (slow) into the hit FIFO and the register bank
     - passes: no reset pin reached, worst slack +0.339 ns slow and +4.541 ns
       fast

The sign-off crossing check does not judge reset-domain crossings, so the x-y
map's write path is held by the own kept-memory check in its place. Both new
own checks were seen to fail on the inputs above, which are real layouts, and
neither has a planted fault in ``make check-routed-faults``.

Result
------

.. code-block:: text

   SIGNOFF FAIL trg_lane (not signed off): 28 passed; failed: mutants, rebuilt; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL trg_top (not signed off): 29 passed; failed: rebuilt, levels, faults; not applicable: frozen, record
   own checks failed: check-crosstalk
   check views: all passed
   top-eq: EQUIVALENT (exit 0)

* ``rebuilt`` failed at both levels because the committed views were still
  those of release 1.3; they were released from this build afterwards.
  ``levels`` at the top reads the partition's verdict.
* ``faults`` at the top: the planted fault ``checks_on_in_shift`` was not
  caught, because the shift case of the bench at d5c3071 did not yet fail on
  release 1.3's RTL either. The case was made to keep the partitions live on
  the scan data (commit 42285e3), after which it fails there as shown above.
* ``mutants`` in the partition: 25 of 30 caught (83.3%, at least 85%), all 20
  in control logic. The survivors are listed in signoff/pending with the
  reason why no test at the top's pins can show them.
* ``check-crosstalk``: the layout tool's estimate found 2 nets in the
  partition and none at the top. The estimate names no net. The partition's
  reset trees changed with the lane reset (the stream logic joined the core
  reset's tree), and the layout was not redone for this.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack (slow)
     - +0.133 ns
     - +0.080 ns
   * - hold slack
     - +0.085 ns (shift, typical), +0.107 ns (func, fast)
     - +0.165 ns (fast)
   * - flat timing, func
     - setup +0.080 ns (slow), hold +0.108 ns (fast)
     -
   * - power (typical, workload)
     - 41.01 mW, 0.7% above release 1.2's 40.74 mW
     - 201.83 mW for the block, 0.3% above release 1.2's 201.31 mW
   * - logic cells, flops
     - 14,952, 4,359
     - 39,645, 7,545
   * - die
     - 926.4 x 1,077.3 um
     - 3,940.80 x 1,630.44 um (2.42:1), 6,425,238 um2
   * - lane capture (worst lane, slow)
     - setup 0.592 ns, hold 0.399 ns, insertion 0.850 ns, skew 0.007 ns,
       spread 0.201 ns
     -
   * - core clock, flat
     - insertion 3.589 ns, skew 0.441 ns (slow)
     -
   * - coverage
     - 99.7% lines, 98.7% branches
     - 99.2% lines, 98.2% branches
   * - mutants
     - 25 of 30 (83.3%), 20 of 20 in control logic
     - 28 of 30 (93.3%), 19 of 20 (95%)
   * - static IR drop
     - 0.067%
     - 0.062%

Every clock gate, counted on the routed netlists through the clock buffers:
2,820 of the partition's 4,359 flops behind 117 gates, and 4,766 of the top's
7,545 behind 126. The lane capture table is runs/lane_table.rst.

Not run or left open
--------------------

* The lane table's pin-to-flop spread of lane 1 is 0.201 ns at the slow
  corner, inside the 0.3 ns limit but 1 ps over the 0.2 ns that release 1.3
  reached.
* The kit's extra DRC rules and its density rules were not run on this GDS.
* ``make check-routed-faults`` was not run on this build.
