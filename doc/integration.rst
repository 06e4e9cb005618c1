============================
Marudi-TRG integration notes
============================

Marudi-TRG reaches the SoC as one hard block, ``trg_top``, built on IHP
SG13G2. Four copies of the lane partition ``trg_lane`` (``u_lane0`` to
``u_lane3``) stand side by side along its south edge, and a band above them
holds the trigger logic and three SRAMs. The SoC places the block, feeds its
TopMetal1 straps from TopMetal2, drives its clocks, resets and test controls,
and times its ports against the budgets given here. The behaviour at the ports
and in the registers is in the Marudi-TRG interface specification, and the
structure and the derivation of the sizes are in the Marudi-TRG design plan
(Floorplan).

The figures below come from release-7, the release run of version 1.6
(commit 3d96fbe), unless a row names another run. Figures of release-3, the
release run of version 1.2 (commit ea1c3a2), are named as such.

Outline and pins
----------------

=========================== =================================== ===============================
item                        release-7 (version 1.6)             release-3 (version 1.2)
=========================== =================================== ===============================
block outline               3,940.80 x 1,630.44 um (2.42:1)     3,940.80 x 1,626.66 um (2.42:1)
block die area              6,425,238 um2                       6,410,342 um2
partition outline           926.4 x 1,077.3 um                  926.4 x 1,077.3 um
partition die area          998,010 um2                         998,010 um2
partition pitch             964.8 um, channels of 38.4 um       964.8 um, channels of 38.4 um
TopMetal1 strap pitch       96.48 um                            96.48 um
logic cells, partition      14,952                              14,300
logic cells, top            39,695                              39,653
=========================== =================================== ===============================

Logic cells are the sign-off command's count of the synthesized netlist,
buffers and ties aside, without the cells inside the partitions.

The partitions stand about 20 um above the south edge and about 20 um from the
west edge. The top's band, 532.98 um tall, spans the die above them, and a
channel of about 100 um east of partition 3 holds the registers of the command
and record streams. The block's LEF gives the outline and the pin shapes to the
grid, so no coordinates are repeated here.

All signal pins are on the south edge, on Metal2 or Metal4:

* The pins of lane N (``laneN_clk``, ``laneN_rst_n``, ``laneN_data``,
  ``laneN_frame``, ``laneN_sync``) and the scan pins of partition N
  (``scan_in`` and ``scan_out`` bits 10N to 10N+9) lie under partition N,
  straight below the partition pins that they feed.
* ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en`` and ``test_mode``
  lie together under the channel between partitions 1 and 2, where the core
  clock multiplexer sits.
* The scan pins of the top's chains (bits 40 to 55) lie under the west part
  of partition 3.
* The command and record streams lie under the east channel.

================ ============================================================
layer            use in the block
================ ============================================================
Metal1           cell rails
Metal2 to Metal5 signals at both levels, signal pins (Metal2 and Metal4),
                 supply stripes over the SRAMs (Metal5)
TopMetal1        signals at the top, supply straps and supply pins
TopMetal2        not used
================ ============================================================

The LEF blocks Metal1 to TopMetal1 over the whole outline, so SoC wiring can
cross the block only on TopMetal2. The top floorplan check of release-7 found
no shape of the block on TopMetal2.

Supply
------

The block has one supply pair, VDD and VSS, on TopMetal1 straps that run north
to south over the full height of the die. Each strap is 5.0 um wide, the straps
of each net repeat every 96.48 um, and a VSS strap lies 48.24 um east of each
VDD strap. Over the partitions the straps are the partitions' supply pins.
The top takes its strap positions from partition 0, and because the partition
pitch is ten strap pitches, the other copies land on the same grid. The top
draws each partition strap again on the top's net, 5 um longer at each end, so
that it overlaps the strap ends of the band above and of the strip below. The
Metal1 rails are joined to the straps by via stacks, and the SRAMs' Metal4
supply pins are reached through Metal5 stripes.

The SoC's TopMetal2 supply rails cross the straps and must join each VDD and
VSS TopMetal1 pin shape of the LEF with TopVia2, on the same net. The block's IR
figures hold only when all of these shapes are at the supply. Where the SoC
cannot join a shape, the block's drop must be analysed again with the SoC's
joins. The LEF can also list short Metal5 supply shapes at the west edge, where
the SRAM stripes end. They need no connection, because the IR figures feed the
TopMetal1 shapes only.

The specification allows a static drop of 3% on each rail in all, from the
block's TopMetal1 pins to any cell. Because the drop inside a partition adds to
the drop at the top, the 3% is split into 1.5% inside a partition and 1.5% at
the top. Both shares belong to the block. The drop ahead of the pins (the SoC's
TopMetal2 grid, its TopVia2 joins and everything above them) is therefore left
to the SoC's budget and is not part of the 3%.

The block's figures come from the IR check of the sign-off run at each level,
a static analysis at 1.20 V with the power of the workload (see Power) and ideal
supplies on all TopMetal1 pin shapes of the level.

=========== ====== ============================== ==============================
level       limit  release-7 (version 1.6)        release-3 (version 1.2)
=========== ====== ============================== ==============================
trg_lane    1.5%   0.066% (0.79 mV)               0.064% (0.77 mV)
trg_top     1.5%   0.049% (0.59 mV)               0.108% (1.30 mV)
=========== ====== ============================== ==============================

Power
-----

Power is taken from the power check of the sign-off run. It is computed at the
typical corner (1.20 V, 25 C) in the functional mode, with the switching
activity of a testbench's workload run: the top's, in which all four merge
inputs are kept busy, and for the partition the workload run of its own
testbench at its ports (from version 1.5 on; the top's before). The activity
comes from a simulation without cell delays, so glitch power is left out. The
block's figure counts each partition with the figure of the partition's run.

================================ ============== ==============
figure                           release-7      release-3
================================ ============== ==============
block, with its four partitions  200.1 mW       201.3 mW
one partition                    40.9 mW        40.7 mW
the top's own cells              36.7 mW        38.4 mW
================================ ============== ==============

On the top's workload the partition of version 1.5 drew 41.6 mW
(runs/signoff-14.rst). That of version 1.6 was not run on it.

Version 1.2 gates the clocks of the register banks. A gated bank's clock runs
only in the cycles in which the bank loads, so the power follows the load
activity of the workload more closely than in version 1.1, and a workload
that loads the banks more often (for example with hits on every channel in
every tick) draws more.

Clocks and test modes
---------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - duty cycle
     - test multiplexer
     - clocks
   * - ``core_clk``
     - 7.5 ns (133 MHz)
     - 50%
     - ``u_core_clock_mux``, under the channel between partitions 1 and 2
     - the core registers of the top and of all four partitions
   * - ``laneN_clk``
     - 8.0 ns (125 MHz)
     - 50%
     - ``u_laneN_clock_mux``, in the strip under partition N
     - the 50 capture flops and the lane FIFO write side of lane N
   * - ``scan_clk``
     - 50 ns (20 MHz)
     - 50%
     - test input of all five multiplexers
     - all registers, in the shift mode only

All registers capture on the rising edge, and the constraints take a 50% duty
cycle. The lane clocks share one SyncE-recovered frequency at unrelated phases,
so the block treats them as asynchronous to each other and to ``core_clk``.
Each multiplexer selects ``scan_clk`` while ``test_mode`` is high. They are
plain kit multiplexers (``sg13g2_mux2_2``), so ``test_mode`` must change only
while the clocks on both of their inputs are stopped low, to avoid clock
glitches.

The block is timed in two modes, and the SoC holds the test controls as
follows:

======= =========== ========= =========== ====================== =====================================
mode    test_mode   scan_en   scan_clk    core_clk, laneN_clk    resets
======= =========== ========= =========== ====================== =====================================
func    low         low       held low    running                through their synchronizers
shift   high        high      50 ns       held low               straight to the flops, synchronizers
                                                                 bypassed
======= =========== ========= =========== ====================== =====================================

After the shift mode the block needs a core reset before use, as the Marudi-TRG
interface specification (Resets) gives. Until that reset is released the
streams can show scan data, so the SoC ignores them. Holding ``core_rst_n`` low
from before ``test_mode`` falls until ``core_clk`` has run for a few cycles
keeps them quiet. The shift can change the x-y map, so software writes the map
again after it.

In the shift mode ``scan_clk`` reaches a partition's ``core_clk`` pin at the
end of the core tree, but its ``lane_clk`` pin through one multiplexer. The
kit's scan flops check hold on D even while ``scan_en`` is high, so the lane
FIFO crossings of each partition are hold paths on ``scan_clk``. With the
scan clock taken straight to the lane multiplexers (signoff-3) the lane pin led
the core pin by up to 1.55 ns, and the crossings failed hold in flat timing by
up to 1.090 ns.

A chain of buffers (``sg13g2_buf_1``) now sits ahead of the test input of each
lane multiplexer, inside the block, so that the lane pin trails the core pin
by about as much as the partition's own core tree trails its lane FIFO branch.
The partition's shift constraints allow a lead of the lane pin from -2.5 to
0 ns at the slow corner and from -1.2 to 0 ns at the fast corner, as clock
uncertainty on the clock pins of the crossing flops, and its hold repair pads
the crossings for that window. The functional input of each
multiplexer is left alone, so the lane capture timing does not change. The
SoC drives ``scan_clk`` on its single pin and needs to do nothing else about
it.

======== ============= ============================ ============================
lane     buffers       lead at slow                 lead at fast
======== ============= ============================ ============================
0        22            -1.587 to -1.193 ns          -0.645 to -0.484 ns
1        24            -1.802 to -1.394 ns          -0.744 to -0.581 ns
2        17            -1.180 to -0.822 ns          -0.528 to -0.381 ns
3        15            -1.078 to -0.728 ns          -0.467 to -0.321 ns
======== ============= ============================ ============================

The leads are those of the top's clock window check on the routed layout, at
each corner with derates (a negative lead means that the lane pin trails).

Because the lane clocks trail the core tree in the shift mode, the tester must
hold the lane inputs (``laneN_data``, ``laneN_frame``, ``laneN_sync``) for
3 ns after each ``scan_clk`` edge at the pins.

Resets
------

Both kinds of reset are asynchronous and active low, and the SoC can assert
them at any time. Their full effect is given in the Marudi-TRG interface
specification (Resets). In short:

* ``core_rst_n`` resets the core domain of the top and of all four partitions
  at once. It is synchronized once at the top, so ``core_clk``
  must run for its release to take effect. While it is low, ``cmd_ready`` and
  ``rec_valid`` are low, and both streams can be used from the first cycle
  after release. The reset check of signoff-1 saw ``cmd_ready`` rise 4 cycles
  after release.
* ``laneN_rst_n`` resets lane N alone. Partition N brings it into its core
  domain through a two-flop synchronizer, so ``core_clk`` must run for it to
  take effect, at the third core clock edge after each of its edges, and it
  must stay low for at least two core cycles (15 ns). The
  partition stops being live without the lane-stopped error, empties its hit
  FIFO (the records are counted in ``HIT_DROPS``) and its lane FIFO, and goes
  live again at its marks after release. The other partitions, the top and all
  registers carry on.

Lane errors
-----------

A partition takes itself out of the trigger when its lane stops or loses its
framing, and rejoins at its marks with ticks equal to the other lanes, so no
error needs a lane reset any more. The sticky bits of ``STATUS`` tell the SoC
what happened, and a write of ones clears them.

=================== ===================================== ==========================================
error               what the partition does               what the SoC still has to do
=================== ===================================== ==========================================
lane stopped        leaves the live state when its lane   log it; if the bit sets again soon after
(``STATUS[3]``)     FIFO sees no word for 3 core cycles,  clearing, look at the ADC link, since each
                    flushes its hit FIFO and rejoins at   stop costs the lane two mark intervals
                    its marks                             (up to 131,072 ticks)
frame               leaves the live state at the word     as for a stop
(``STATUS[1]``)     with the error, and rejoins the same
                    way
sync                stays live and keeps its count, since reset the lane with ``laneN_rst_n`` if the
(``STATUS[2]``)     one corrupted code must not stop a    error sets again at the next mark, since
                    working lane                          two disagreeing codes in a row mean that
                                                          the count or the SoC's time is wrong
FIFO overflow       the lost words act as a stop, seen    nothing beyond logging: the framer takes
(``STATUS[0]``)     by the stop detector or the frame     every word, frame errors and code checks
                    check                                 included, so with lane and core clocks of
                                                          the specified rates the FIFO never
                                                          overflows, and this points to a lane
                                                          clock faster than specified
=================== ===================================== ==========================================

A phase step of a forwarded lane clock of up to 7 ns is never taken as a stop.
A larger step can be, so the SoC should keep the steps of its ADC clocks under
that.

``STATUS[8]`` reads whether the partition is live, and ``HIT_DROPS`` and
``MERGE_DROPS`` count the records lost while it left. While a partition is out,
the trigger runs on the other lanes: the merge tree no longer waits for it, and
the S2 finder takes zeros for its 16 channels, so S2 totals and positions near
its tiles read low. Software that needs a whole array for a run should check
``STATUS[8]`` of every partition.

The specification sets no order between the core and lane resets. A lane FIFO
restarts only once both of its sides are out of reset, and a partition sends no
hits until it has gone live at its marks.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - input delay, min and max
     - output delay, min and max
   * - ``laneN_data``, ``laneN_frame``, ``laneN_sync``
     - ``laneN_clk`` at the pin
     - 0.85 and 7.15 ns
     -
   * - ``cmd_valid``, ``cmd_data``, ``rec_ready``
     - ``core_clk`` at the registers
     - 0.0 and 3.0 ns
     -
   * - ``cmd_ready``, ``rec_valid``, ``rec_data``
     - ``core_clk`` at the registers
     -
     - 0.0 and 3.4 ns
   * - ``laneN_data``, ``laneN_frame``, ``laneN_sync`` (shift)
     - ``scan_clk`` at the registers
     - 3.0 and 10.0 ns
     -
   * - ``scan_in`` (shift)
     - ``scan_clk`` at the registers
     - 0.0 and 10.0 ns
     -
   * - ``scan_out`` (shift)
     - ``scan_clk`` at the registers
     -
     - 0.0 and 10.0 ns
   * - ``core_rst_n``, ``laneN_rst_n``
     - asynchronous
     - none, bounded to 7.5 ns inside the block, no hold check
     -
   * - ``test_mode``, ``scan_en``
     - static in each mode
     -
     -

The lane eye at the pins runs from 1.0 ns before to 1.0 ns after each rising
edge of ``laneN_clk``. The constraints narrow it by the 0.15 ns capture margin
on each side, which gives the input delays above, so zero slack in the lane
table meets the margin. The SoC must deliver this eye at the block's pins, after
its wiring from the ADC bank.

The stream and scan budgets count from the mean arrival of their clock at the
block's registers, not from the clock pin. The Liberty models carry the block's
clock insertion in their arcs, so SoC timing against the models needs no
correction. The latest core clock arrival, flat across both levels, is
2.618 ns at the slow corner and 1.106 ns at the fast corner in release-7
(3.591 ns and 1.581 ns in release-3). The clock gates stand inside the
block's trees, so the SoC sees no gated clock at a pin, and the scan enable
opens every gate in the shift mode.

In the func mode the scan ports are also timed, with the stream budgets (chain 0
of each partition against its lane clock), and in the shift mode the functional
ports are timed with the scan budget, so that each port keeps a check in both
modes. The budgets assume an ``sg13g2_buf_4`` driving each input and a 10 fF
load on each output.

Lane capture timing
-------------------

The lane table is written by scripts/lane_table.tcl, the lane table check of
``make signoff``, from flat timing of both levels on the routed netlists with
the parasitics of the sign-off runs. Each ``make signoff`` rewrites it, and it
is included here as written. The table below is from release-7.

.. include:: ../runs/lane_table.rst

Hit FIFO burst capacity
-----------------------

Each partition's hit FIFO holds ``HIT_FIFO_DEPTH = 8`` records. The records of
one tick arrive with the four lane words, up to four a word (one from each
channel pipe), while the merge tree reads one a core cycle. After ``k`` words of
a tick the FIFO therefore holds at most ``3k + 1`` records, since a record
sent in a cycle frees its place for the records that arrive in that cycle.

More generally, while the FIFO is not emptied between them, ``n`` words in
``n`` cycles bring at most ``n + 7`` records without a loss, so hits of two
ticks in a row can overflow it where neither tick alone would. When a word
brings more records than there are places, the lowest channels of the word are
kept.

When one bank fires on all 16 channels in one tick, the FIFO holds 4 records
after the first word and 7 after the second. The third word brings four more
against one read, 10 records for 8 places, so 2 are lost. The fourth word again
brings four against one read, 11 for 8 places, so 3 more are lost. About 5 of
the 16 records are lost and 11 reach the top. By the same rule, a tick with at
most 10 hits in one bank loses none when the FIFO starts empty.

The rule assumes that the tree reads the partition in each cycle. When other
partitions send in the same cycles, the tree shares its one record a cycle among
them and more can be lost. The depth sets only the burst capacity. The
sustained rate is set by the merge tree, which passed 1.0000 hit a cycle from
one input alone and from all four in the bench runs of release-7.

Lost records are counted in the partition's ``HIT_DROPS`` register (address
0x15 of targets 0 to 3, 16 bits, stops at its largest value, cleared by a
write), which also counts the records flushed when the partition leaves the
live state.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains
     - clock domain
   * - 10N, for N = 0 to 3
     - 4, chain 0 of each partition
     - lane N, through ``u_laneN_clock_mux``
   * - 10N+1 to 10N+9
     - 36, nine in each partition
     - core, inside partition N
   * - 40 to 55
     - 16
     - core, at the top

All 56 chains shift on ``scan_clk`` in the shift mode. No chain crosses a clock
domain, so the block has no lockup latches. A chain holds at most 500 flops.
The chains are stitched during layout, so in the RTL ``scan_out`` is tied low
and ``scan_in`` and ``scan_en`` drive nothing.

=================================== =============================
figure                              release-7
=================================== =============================
longest chain, partition            471 flops
longest chain, top                  472 flops
chains shifted through              all 10 of the partition and all 56 of the block
=================================== =============================

Views
-----

``make views`` rebuilds the views of both levels from the routed layouts and
writes them under build/views/, one folder a level, the partition first
because the top's timing model reads the partition's model of the same corner.
The SoC needs the views of ``trg_top``. Those of ``trg_lane`` are the ones the
top was built with, and the top's GDS already contains the four partitions.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.lef``
     - abstract of the routed layout: outline, pins with antenna data, and
       blockages on Metal1 to TopMetal1
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``<level>.v``, ``<level>.pg.v``
     - routed netlist without the fill cells, and the same with supply pins
   * - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - parasitics of the routed layout by corner, by default those of the
       sign-off run
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the mode constraints, with the port budgets resolved against this
       layout's clock trees at the slow corner
   * - ``<level>.gds``
     - the routed layout
   * - ``manifest.txt``
     - the commit, whether the work tree was clean, the source of the
       parasitics, and a SHA-256 sum of each file

Each Liberty file is written in a session with only its corner loaded, from
the mode's constraints without driving cells. The top has a second model for
each corner, ``trg_top_shift_<corner>.lib``, written from the shift
constraints, because its functional model has no ``scan_clk`` arcs. The
partition's functional model times its scan ports in the shift mode within
5 ps, and needs none. ``make check-views`` times each model as one instance in
a wrapper and compares the lane input windows, the stream ports and the scan
ports with flat routed timing, within 1% or 5 ps. Where a
model holds early and late delays as separate timing groups, a comment at its
head says so. The LEF and the Liberty files of both levels are committed under
views/, with the writer's comment lines replaced by one naming the generator,
so that a rebuilt copy compares equal to the committed one.

Metal fill and density
----------------------

The block is handed over without fill. Its GDS passes the kit's main DRC rules
and LVS as it is, and the kit's density rules fail on it, because only the
SoC sees the final surroundings and its own TopMetal2. The SoC's fill must
therefore cover every layer below, over the whole outline of the block,
keeping the kit's fill spacing to the block's shapes. The SRAMs (their
outlines are in the GDS) must be kept clear on every layer, as the kit's
fill rules require.

The kit's density rules, run alone on the GDS of each level of version 1.6
(signoff-16's, the same record by record as release-7's, ``run_drc.py
--density_only``, runs/release-7.rst), read:

=========== ============ ============ ==============
layer       partition    block        kit's limits
=========== ============ ============ ==============
Activ       33.77%       32.87%       35% to 55%
GatPoly     18.43%       19.46%       15% or more
Metal1      29.34%       27.85%       35% to 60%
Metal2      18.85%       15.48%       35% to 60%
Metal3      18.38%       17.33%       35% to 60%
Metal4      26.19%       20.60%       35% to 60%
Metal5      12.18%       12.81%       35% to 60%
TopMetal1   10.25%       10.99%       25% to 70%
TopMetal2   0.00%        0.00%        25% to 70%
=========== ============ ============ ==============

Besides these totals the kit's windowed fill rules fail (``AFil.g``,
``M2Fil.h``, ``M3Fil.h``, ``M5Fil.h`` in the partition, and ``M4Fil.h`` as
well in the block). Fill on Activ and GatPoly
must keep out of every cell's outline, and metal fill must keep its spacing
from the block's wires and straps. Fill adds capacitance that the block's
timing did not see. The slowest figures of release-7 leave 0.203 ns of setup
and 0.095 ns of hold slack in flat timing across both levels, which ordinary
floating fill is expected to keep, but this was not analysed.

Not checked
-----------

* The kit's extra DRC rules are outside the sign-off runs (a release of a
  design over 10,000 cells leaves them out). Run on their own, in parallel
  windows, they found nothing on either level of release 1.2 nor on the top
  of release 1.1 (runs/drc-extra-3.rst), nor on either level of releases
  1.5 and 1.6 (runs/release-6.rst, runs/release-7.rst), and run whole they found nothing on
  the partition of 1.1 nor on either level of 1.0 (runs/drc-extra-2.rst,
  runs/drc-extra-1.rst). The kit's grid table finds 1,536 off-grid Metal1 pin
  shapes inside its single-port SRAMs at the top. The block carries no fill,
  and its density is as given above.
* Flat timing across both levels is the project's own check, run on the
  routed netlists with sign-off's parasitics. In release-7 it passed in both
  modes at both corners (func setup +0.203 ns at slow and hold +0.095 ns at
  fast, shift hold +0.297 ns at slow and +0.095 ns at fast), including the
  lane FIFO crossings in the shift mode, which failed in signoff-3 before the
  test clock buffers.
* Timing is signed off at the slow corner (setup and hold) and the fast corner
  (hold). The typical corner serves for power, and its timing is not signed
  off, although its Liberty model is delivered.
* Only the func and shift modes are timed. The kit's scan flops check D
  whatever ``scan_en`` is, so the shift mode's hold checks also cover a
  capture cycle (``scan_clk`` with ``scan_en`` low), but its setup paths
  through the functional logic are timed only at the functional period. No
  test patterns were generated, and no chain description is among the views.
* Clock duty cycles other than 50% were not timed.
* Only static IR drop was analysed, and the power figures leave out glitch
  power.
* DRC and LVS treated the kit's SRAMs as black boxes and checked them at their
  edges only. The kit gives their fast model at -55 C, so the fast
  timing models combine cells at -40 C with SRAMs at -55 C.
* The block has not been made in silicon.
