Marudi-TRG design plan
======================

Marudi-TRG is the only trigger of the TPC readout SoC. The SoC reads a 64-sensor
dual-phase xenon TPC through four 16-channel ADC banks. Each bank forwards its
own 125 MHz clock, and the trigger runs on a 133 MHz core clock. The block is
built on IHP SG13G2 in two levels: one hardened lane partition, ``trg_lane``,
placed four times (``u_lane0`` to ``u_lane3``), and the top, ``trg_top``, which
holds the trigger logic and three SRAMs. The interface specification
(doc/interface.rst) gives the behaviour at the ports and in the registers.

Data flow
---------

.. code-block:: text

   lane pins -> capture -> lane FIFO -> framer -> 4 channel pipes -> hit FIFO -> hit port
                                               \-> boxcar (2 SRAMs) ------------> sum port

   4 hit ports -> merge tree -> S1 counter -> S1 list (SRAM) -> pairing engine -> record FIFO (SRAM)
   4 sum ports -> S2 finder -> S2 queue -------------------------/       ^
                               x-y map (SRAM) ---------------------------/
   command port -> command decoder -> top registers, x-y map, partition registers

Units of the partition:

* ``lane_capture`` (lane domain) holds the 50 capture flops in one cluster above
  the lane pins and the lane reset synchronizer.
* ``lane_fifo`` is an asynchronous FIFO of 8 entries of 50 bits with Gray
  pointers. It is written every lane cycle and read whenever it is not empty.
* ``lane_framer`` checks the frame bit, keeps the word index and the tick
  counter, receives marks and codes, decides when the partition is live, and
  runs the 16-cycle word watchdog.
* ``channel_pipe`` (four copies) serves channels ``j``, ``j+4``, ``j+8`` and
  ``j+12`` from a four-entry context.
* ``hit_fifo`` holds ``HIT_FIFO_DEPTH`` records in flops, takes up to four
  writes a cycle and sends one a cycle.
* ``boxcar`` keeps the last 64 ticks of lane words in ``u_delay_lo`` and
  ``u_delay_hi`` and sends the 16 slow sums of each tick.
* ``lane_config`` holds the partition registers.

Units of the top: ``cmd_decoder``, ``merge_tree`` (three two-input nodes),
``s1_counter``, ``s2_finder``, ``pairing_engine`` with the S2 queue,
``record_fifo``, the reset synchronizer and the clock test multiplexers.

Memories
--------

=============== ================================= =========== ==============================
instance        macro                             per         use
=============== ================================= =========== ==============================
u_delay_lo      RM_IHPSG13_2P_256x32_c2_bm_bist   partition   boxcar delay, samples 0 and 1
                                                              and the low part of sample 2
u_delay_hi      RM_IHPSG13_2P_256x16_c2_bm_bist   partition   boxcar delay, rest of the word
u_s1_list       RM_IHPSG13_1P_256x64_c2_bm_bist   top         last 256 S1 records
u_xy_map        RM_IHPSG13_1P_256x32_c2_bm_bist   top         drift limits of the x-y cells
u_record_ram    RM_IHPSG13_1P_256x64_c2_bm_bist   top         record FIFO
=============== ================================= =========== ==============================

That is 4 x 2 + 3 = 11 SRAMs. Every macro sits behind a wrapper in rtl/lib/, with
the ``*_DLY`` pins tied high, BIST off and bit masks all ones. The read data of
every SRAM is registered next to the macro, because the clock-to-output time is
over 5 ns at the slow corner.

The boxcar addresses the two-port macros with ``{slot, word}``, where ``slot``
is the boxcar's own 6-bit frame counter. With ``N = 64`` the word read is the one
about to be overwritten, and the macros have no collision handling, so the read
of a slot is issued at least two cycles before its write.

The record FIFO and the S1 list are single-port. Writes win over reads, because
neither the S1 counter nor the record sources can wait. The S1 list walk only
loses a cycle for each S1 written during it.

Clocks
------

============= ======== =============================================================
clock         period   reaches
============= ======== =============================================================
core_clk      7.5 ns   every core register of the top and of all four partitions
laneN_clk     8.0 ns   the 50 capture flops and the lane FIFO write side of lane N
scan_clk      50 ns    every register, in the ``shift`` mode only
============= ======== =============================================================

133 MHz is taken as 7.5 ns. The lane clocks share one SyncE-recovered frequency
at unrelated phases, so they are asynchronous to each other and to the core.

Each clock root has a test multiplexer (``clock_mux``) that selects ``scan_clk``
when ``test_mode`` is high. ``core_clk`` enters in the channel between
partitions 1 and 2, passes its multiplexer there, rises to the top band and
spreads in a balanced tree to the four partitions' ``core_clk`` pins and the top
registers. Each ``laneN_clk`` enters among lane N's pins, passes its multiplexer
in the strip under the partition, and clocks only its capture flops and FIFO
write side. The capture flops sit on their own short branch.

Lane capture budget
~~~~~~~~~~~~~~~~~~~

The data eye at the pins runs from 1.0 ns before to 1.0 ns after each rising
edge. The limits narrow it by the 0.15 ns capture-slack target on each side,
which gives an input delay of 7.15 ns (max) and 0.85 ns (min) against the lane
clock pin. With a clock insertion ``L`` to the capture flops, a pin-to-flop
data delay ``d``, setup time ``ts`` and hold time ``th``:

* setup holds when ``L - d >= ts + 0.25 - 0.85``,
* hold holds when ``L - d <= 0.85 - 0.05 - th``.

With ``ts`` near 0.15 ns and ``th`` near zero the window for ``L - d`` is about
-0.45 to +0.8 ns. We aim the clock branch at about 0.7 ns of insertion at the
slow corner and keep the data path near 0.4 ns, so ``L - d`` sits near the
middle of the window. At the fast corner both delays shrink by roughly the same
factor, which keeps ``L - d`` inside. The spread of ``d`` over a lane's 50 bits
is held to 0.3 ns and the clock skew over the capture flops to 0.2 ns.

Core clock budget
~~~~~~~~~~~~~~~~~

The core tree may have 5.1 ns of insertion and 0.7 ns of skew over all core
registers, measured flat across both levels. Every core-domain port of the
partition is registered on both sides, so a boundary path is one register to
another with a wire between. The partition's port budgets leave half the period
to each side.

Crossings
~~~~~~~~~

The crossings are the lane FIFO pointers (through two-flop synchronizers), its
data (qualified by the synchronized write pointer), the reset synchronizers and
the static configuration. They are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (7.5 ns) with ``set_false_path
-hold``, never by clock groups.

Resets and modes
----------------

``core_rst_n`` is synchronized once at the top. The synchronized reset passes
one retiming flop and then reaches the partitions, which register it on entry,
while the top's own logic takes it through a second retiming flop. Both levels
therefore leave reset in the same cycle. ``laneN_rst_n`` is synchronized inside
its partition into the lane domain and into the core domain. Either reset
flushes the lane FIFO on both sides, and the FIFO restarts only when both sides
are out of reset.

The ``func`` mode has ``test_mode`` low. The ``shift`` mode has ``test_mode`` and
``scan_en`` high, with ``scan_clk`` at every root. In test mode the reset
synchronizers pass the raw reset, so that the reset pins control every flop
during shift. Chains never cross a clock domain, so no lockup latches are
needed. A chain holds at most 500 flops: 10 chains in each partition (one of
them in the lane domain) and 16 at the top. The plan's first estimate of 8 top
chains assumed about 3,000 flops at the top. The first synthesis of the top
held 8,391, so the top's scan ports were widened from 48 to 56.

Sizes and margins
-----------------

FIFO depths
~~~~~~~~~~~

* Lane FIFO, 8 entries. The writer fills one entry every 8 ns and the reader
  takes one every 7.5 ns while entries are there. The write pointer needs about
  three core cycles to reach the reader, and the read pointer about three lane
  cycles to come back, so the writer sees at most about six entries in use.
* Merge input FIFOs, 4 entries at the first nodes. ``hit_ready`` and
  ``hit_valid`` are registered on both sides of the boundary, a round trip of
  four cycles, so four entries keep one input at one record a cycle. The final
  node's inputs are next to their senders and need 2.
* Hit FIFO, ``HIT_FIFO_DEPTH`` records (16 planned, 8 to 32 accepted). The
  first synthesis gave 21,429 logic cells at 16, 20,480 at 12 and 19,085 at
  8, so we set 8, which comes nearest the 17,000-cell estimate. The records of
  one tick arrive as up to four writes a word against one read a cycle. After
  ``k`` words of a tick the FIFO holds at most ``3k + 1`` records, so a tick in
  which the hits fill the third word's group as well overflows 8 entries. The
  lost records are counted in ``HIT_DROPS``. Sustained throughput does not
  depend on the depth, because the tree takes one record a cycle.
* S2 queue, 4 entries. A walk over a full S1 list reads 256 entries, about
  2 us. S2 pulses last several ticks and follow each other at most once every
  few hundred nanoseconds of light, so four hold the S2s that end during one
  full walk.

S2 finder storage
~~~~~~~~~~~~~~~~~

The finder must hold the 64 slow sums of a tick (18 bits each) until the
tick's largest tile is known, because the 3x3 neighbourhood is read around it.
Partitions deliver a tick a few core cycles apart, and the fastest can deliver
all four words of the next tick before the slowest has finished the current
one, so each partition has a hold set and a park set of 16 sums. The kit has no
enable flop, so each held bit costs a flop and a multiplexer, which is most of
the finder's 21,000 cells. The largest tile and the tick total are kept as the
words arrive. The position comes from comparing ``4 dx`` with ``M0`` and
``3 M0`` (``dx`` is the moment about the largest tile), which gives the same
result as dividing.

A partition whose lane stops stays live until its watchdog fires, 16 cycles
later. The finder does not wait for it: a word of the tick after next from
another partition closes the open tick, and the late partition gives zeros.

Hit latency
~~~~~~~~~~~

From a partition's hit port to the S1 counter a record takes three registers
through the tree: the first node's input register, its output register and the
final node's output register, which is the S1 counter's input. A lane that lags
by up to one lane period holds back its watermark by up to two more cycles, so
the bound is 5 core cycles without competing records.

Merge throughput
~~~~~~~~~~~~~~~~

Each node pops one record a cycle. A record may leave an input only when it is
not later than the other input's head tick, or its watermark when it is empty.
The tree passes one hit a cycle from any single input and from all four.

Floorplan
---------

The block outline is about 2.5:1. The four partitions sit side by side along
the south edge, with the top band north of them.

Area estimate
~~~~~~~~~~~~~

The first estimate takes 21 um2 a cell: about 3,000 scan flops at 64 to 69 um2
in each partition and in the top, the other cells at about 10 um2, and 10% for
the tree and repair. At 53% standard-cell utilization (cell area over the core
less macros and their 20 um halos):

=========== ========== ============== ============= ============
level       cells      cell area um2  macros um2    outline um
=========== ========== ============== ============= ============
trg_lane    17,000     357,000        213,000       830 x 1,140
trg_top     15,000     315,000        --            3,550 x 1,420
=========== ========== ============== ============= ============

The macro area includes the halos (``u_delay_lo`` 703 x 137 um and
``u_delay_hi`` 420 x 137 um). The outlines were recomputed from the first
synthesis:

=========== =========== ============== ============================ ===========
level       logic cells cell area um2  outline um                   ratio
=========== =========== ============== ============================ ===========
trg_lane    19,085      343,895        880 x 1,239.84               --
trg_top     41,932      678,231        3,750.72 x 1,758.96          2.13:1
=========== =========== ============== ============================ ===========

The partition's core holds its cells, the scan swap (62,590 um2) and 10% for
the tree and repair at 53%, beside the SRAMs with full halos. The top's band
must hold 41,932 cells, and at 53% it needs 495 um of height across the die.
At 2.5:1 the band would be 240 um, so the block is 2.13:1, the shape that the
top's area forces. The top is 2.8 times its estimate, most of it in the S2
finder (below).

Partition
~~~~~~~~~

* ``u_delay_lo`` lies along the south edge, west of the lane pins, flipped so
  that its pins face north. ``u_delay_hi`` lies in the north-west corner with
  its pins facing south.
* The lane pins and the capture cluster sit in the south-east corner, with
  ``lane_clk`` in the middle of its 50 pins. Test pins are on the south edge.
* The boxcar logic lies between the two SRAMs, the channel pipes and the hit
  FIFO in the middle, and the ``hit_``, ``sum_`` and ``cfg_`` pins along the
  north edge east of ``u_delay_hi``.
* Signals use Metal1 to Metal5. The grid uses Metal5 (over the SRAMs, to reach
  their Metal4 supply pins) and TopMetal1, where the block's supply pins are.

Top
~~~

* Partitions sit 20 um above the die edge with channels of at most 40 um. The
  partition width plus one channel is a whole number of TopMetal1 strap
  pitches, so every copy's straps line up with the top's.
* The strip under the partitions holds the top's lane port buffers and the lane
  clock multiplexers.
* The top band, about 260 um tall, runs the width of the die. The first merge
  nodes sit above the boundaries between partitions 0 and 1 and between 2 and
  3. The final node, the S1 counter and the S2 finder sit near the middle. The
  pairing engine with ``u_s1_list`` and ``u_xy_map`` sits at the west end and
  the record FIFO with ``u_record_ram`` at the east end. SRAMs lie along the
  north edge with their pins facing south, out of the middle of the band.
* A channel about 100 um wide east of partition 3 holds the port registers of
  the command and record streams. The top's own scan pins sit under
  partition 3.
* Signals use Metal1 to TopMetal1. TopMetal2 belongs to the SoC, which feeds the
  block's TopMetal1 straps.
* Before the top is placed, the nets across each partition boundary of the band
  are counted against its tracks (Metal3 and Metal5, none on Metal3 under an
  SRAM, less the straps and the global-route adjustment). Every cut must stay
  under 70%.

IR drop
~~~~~~~

The 3% static drop on each rail is shared: 1.5% inside a partition and 1.5% at
the top, since the drops add.

Targets
-------

Slow corner 1.08 V, 125 C for setup and hold, fast corner for hold, typical for
power.

================================== =========================================
item                               target
================================== =========================================
setup uncertainty                  0.25 ns core and lanes, 1.5 ns scan
hold uncertainty                   0.05 ns
lane capture slack                 0.15 ns, setup and hold, every lane
lane clock insertion               1.2 ns at most
lane capture skew                  0.2 ns
pin-to-flop spread in a lane       0.3 ns
core clock insertion               5.1 ns at most
core clock skew                    0.7 ns
hit port to S1 counter             5 core cycles without contention
merge throughput                   1.0 hit a cycle
scan chain length                  500 flops at most
static IR drop                     1.5% a level, 3% in all
================================== =========================================

RTL freeze
----------

The RTL is frozen at commit ed3b228. At that point the bench passed all
twelve runs, coverage was 99.6% of lines and 98.5% of branches in the
partition and 99.1% and 98.0% at the top, the mutant check passed at both
levels, and both levels had been routed and taken through a whole sign-off
run. A later change to rtl/ needs a reason from a report, a review or a failing
test, named in its commit.

The frozen RTL gives these outlines at 53% utilization, from the measured cell
areas:

=========== ============================ ==============
level       outline um                   die area um2
=========== ============================ ==============
trg_lane    880 x 1,239.84               1,091,059
trg_top     3,750.72 x 1,758.96          6,597,366
=========== ============================ ==============
