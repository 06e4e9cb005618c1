Marudi-TRG interface specification
==================================

Marudi-TRG is the S1/S2 event trigger of the TPC readout SoC. It reads four
forwarded-clock ADC lanes of 16 channels each, finds hits on every channel,
counts S1 coincidences, finds S2 light on the 8x8 array of top tiles, pairs
each S2 with the S1s that fit its drift time, and sends 64-bit records to the
readout controller. This document gives what is seen at the ports and in the
registers of both levels, ``trg_top`` and its lane partition ``trg_lane``. The
plan (doc/plan.rst) gives the structure, floorplan and clocking.

Everything here is the reference for the testbench and its model. A number
given here is given once.

Conventions
-----------

* A tick is one frame of 32 ns (four lane cycles at 125 MHz). Ticks are 32-bit
  and wrap. Every tick comparison is modular: ``a`` is earlier than ``b`` when
  the 32-bit difference ``b - a``, read as a signed number, is positive.
* Channel numbers at the top are 6 bits, ``{partition[1:0], local[3:0]}``.
  Channel ``c`` sits on tile ``x = c mod 8``, ``y = c div 8``.
* All values are unsigned unless stated. "Clipped" means saturated to the
  range of the field.
* Register fields not listed read as zero. Writes to them are ignored, except
  by S1_WINDOW and S1_COUNT, which clip the whole written word (0x20 written to
  S1_WINDOW gives 16). A clipped partition register takes the bits of its
  field from the written word first and then clips them (0x10 written to
  BASELINE_SHIFT gives 1).

Top-level ports
---------------

All ports are on the south edge. Every port of the command and record
streams is registered next to its pin.

=================== ===== ====== ==============================================
port                width dir    description
=================== ===== ====== ==============================================
core_clk            1     in     core clock, 133 MHz (7.5 ns)
core_rst_n          1     in     core reset, active low, asynchronous
laneN_clk           1     in     forwarded clock of lane N (N = 0 to 3), 125 MHz
laneN_rst_n         1     in     reset of lane N, active low, asynchronous
laneN_data          48    in     lane word, four 12-bit samples
laneN_frame         1     in     frame bit, high on word 0 of each frame
laneN_sync          1     in     sync bit, carries time marks and their codes
cmd_valid           1     in     command stream valid
cmd_ready           1     out    command stream ready
cmd_data            32    in     command word
rec_valid           1     out    record stream valid
rec_ready           1     in     record stream ready
rec_data            64    out    record
scan_clk            1     in     scan clock, 20 MHz, used only with test_mode
scan_en             1     in     scan shift enable
test_mode           1     in     selects scan_clk at every clock root
scan_in             56    in     scan chain inputs (10 for each partition, 16 top)
scan_out            56    out    scan chain outputs
=================== ===== ====== ==============================================

Lane inputs are sampled on the rising edge of their own lane clock. At the pins
the data is valid from 1.0 ns before to 1.0 ns after each rising edge. The
command stream inputs arrive 3.0 ns after the core clock, and the record
stream outputs must be valid 3.4 ns before it.

The scan ports carry chains that are stitched after synthesis. In the RTL
``scan_out`` is tied low, and ``scan_in`` and ``scan_en`` drive nothing. Bits
``10p`` to ``10p+9`` belong to partition ``p``, and bits 40 to 55 to the top.

Lane words and time marks
-------------------------

A lane word carries sample ``j`` (``j`` = 0 to 3) in bits ``12j+11`` to
``12j``. Sample ``j`` of word ``w`` belongs to local channel ``4w + j``, so the
four words of a frame carry all 16 channels once. Words are numbered 0 to 3
from the word with the frame bit set.

The sync bit carries the PTP-aligned time. A mark is a sync bit set on word 0
of a frame. The 32 words that follow the mark carry the tick number of the
mark's frame on their sync bits, most significant bit first. The last code bit
falls on word 0 of the eighth frame after the mark. A sync bit set on word 0
while a code is being received is a code bit, not a mark. Outside a code the
sync bit is low. Marks repeat at least every 65,536 ticks.

A partition keeps a count of frames from its first word after reset, whether
or not it is live.

* A partition that is not live records the code of each mark and the frame
  count at that mark. It goes live when a mark's code equals the code of the
  previous mark plus the frames counted between the two marks. Its tick counter
  then equals the code plus the frames since the mark, and it becomes live on
  the frame that follows the last code bit.
* A live partition never reloads its tick counter. It compares each received
  code with the tick number of the mark's frame and sets the sticky sync
  error (``STATUS[2]``) on a mismatch. It stays live, so that one corrupted
  code does not take a working lane out of the trigger.
* A frame bit on a word other than word 0, or a word 0 without a frame bit,
  sets the sticky frame error (``STATUS[1]``). The word index is then taken
  from the frame bit: a word with the frame bit set is word 0. A live
  partition leaves the live state at that word.
* Words that arrive before the first frame bit after a reset are discarded
  without an error.
* A partition that is not live sends no hit records and no slow sums, and its
  hit FIFO is emptied (the records are counted in ``HIT_DROPS``).

Lane stops
----------

The lane writes one word into its lane FIFO on every rising edge of its clock.
A lane stop is a gap of one or more missing edges, whose words are lost. A
live partition must notice every stop, because the frames lost in it would
leave its tick counter behind the other lanes.

* A live partition whose lane FIFO sees no new word for 3 core cycles, counted
  on the FIFO's write pointer after its synchronizer, leaves the live state
  and sets the sticky lane-stopped error (``STATUS[3]``). With the clock
  periods of this specification a stop of 3 lane cycles or more always does
  so, a stop of 1 lane cycle never does, and a stop of 2 lane cycles does so
  or not depending on the phase of the two clocks. A synchronizer that
  resolves a cycle late can move this by one core cycle in silicon, so a stop
  of 4 lane cycles or more is the stop that is always seen there.
* The lane writes 15 words in 16 core cycles. A live partition whose lane FIFO
  has seen 12 new words or fewer in the last 16 core cycles also leaves the
  live state with the lane-stopped error.
* A single stop of a multiple of 4 lane cycles is therefore always seen as a
  lane stop, and any other single stop loses part of a frame, so it gives a
  frame error no later than the fourth word after the lane runs again
  (``STATUS[1]`` is set whether or not the stop detector has already taken the
  partition out of the live state). Several short stops can put the frame bits
  back in order only by losing a whole frame, at least 4 words within 8 lane
  cycles, which the count of 16 core cycles sees.
* A phase step of a lane clock of up to 7 ns is never taken as a stop, even
  with a synchronizer that resolves a cycle late.
* A word is used (for the channel processing, the hit records and the slow
  sums) only once the two words that follow it on the lane have been taken.
  It is used as a live word only if the partition is live from its own arrival
  to the arrival of the second word after it, and neither of those two words
  shows a frame error. At most two words arrive between a stop and the word
  whose frame error shows it, so none of them is ever used as a live word,
  and neither are the two words before a stop that the stop detector sees
  (the last two written into the lane FIFO before the gap).
  A tick is never completed with a word of another tick.
* A partition that has left the live state sends no slow sum, so the
  sums of the live words still on their way to the sum port (one or two) are
  not sent.
* A partition that has left the live state rejoins by itself, as after a lane
  reset: the first mark whose code is checked after the partition left the
  live state (two core cycles after its last code bit, so a code that began
  before the leave counts) loads the tick counter, and the next mark that
  agrees with it makes the partition live on the frame after its last code
  bit. Its tick counter then equals the other lanes'. A code that lost words,
  or whose frames the error miscounted, agrees with the next mark only where it
  still gives the right tick, so it can delay the rejoin by one mark interval
  but never gives a wrong tick. No lane reset is needed.
* A frame error or a lane stop also clears the mark record of a partition that
  is not live, because frames may have been lost between its marks. That
  includes a partition that an agreeing mark has armed and that has not yet
  gone live, which then does not go live. It goes live by the same rule,
  counted from the error. A leave in the cycle in which a code is checked
  discards that mark.

So no hit record and no slow sum with a wrong tick leaves a partition. The
records still queued when a partition leaves the live state are dropped and
counted, in ``HIT_DROPS`` in the partition and in ``MERGE_DROPS`` at the top.
The merge tree waits for a partition's watermark only while the partition is
live. After the last word of a lane that stops, a record of another partition
therefore reaches the S1 counter at most 12 core cycles after it left its hit
port (``HIT_LATENCY`` at most 12). A partition that rejoins takes part in the
merge from its first live frame, with a watermark at its own tick, so it holds
the other partitions up no longer than a partition that never stopped. The
S2 finder gives zeros for a partition that has not delivered all four words
of a tick, as given in the S2 finder's rules, so the tick of a stop adds no
partial sums.

Channel processing
------------------

Each channel has a baseline ``B`` with 8 fraction bits (20 bits in all), the
previous sample ``p``, a pulse state and a pulse age. The integer baseline is
``b = B >> 8``. For each sample ``x`` of tick ``t``:

1. The two-sample sum is ``d = (x - b) + (p - b)``, signed, with the baseline
   as it was before this sample.
2. While the partition is not live, the channel is idle and its baseline
   tracks every sample. The first sample after a reset of the core or of the
   lane seeds the baseline (``B = x << 8``) and ``p = x``.
3. While live and idle, a hit starts when the channel is enabled and
   ``d > THRESHOLD[c]``. The hit's tick is ``t``, its peak is ``d`` and the
   pulse age is 0. The baseline does not update on the hit's first sample.
4. While in a pulse the baseline is frozen. The peak is the largest ``d`` of
   ticks ``t0`` to ``t0 + 3``, where ``t0`` is the hit's tick.
5. When the sample of tick ``t0 + 4`` is processed, the hit record is emitted
   (``HIT_WINDOW`` is the constant 4). From that sample on, the first sample
   with ``d <= THRESHOLD[c]`` ends the pulse. The baseline updates again from
   the sample after the one that ended the pulse.
6. A pulse whose age is ``PULSE_LIMIT`` ticks or more ends at that sample, and
   the baseline is seeded from it (``B = x << 8``), even when ``d`` is also
   below the threshold on that sample. This keeps a pedestal step from
   freezing the baseline for good.
7. In an idle tick the baseline updates as
   ``B = B + ((x << 8) - B) >>> BASELINE_SHIFT`` (arithmetic shift), then
   ``p = x``. ``p = x`` happens in every tick.

At most one hit per channel is in flight, and hits of one channel are at least
five ticks apart.

Hit record (``hit_data``, and the merged record at the top):

======= ======================================================================
bits    field
======= ======================================================================
63:32   tick ``t0`` of the hit
31:30   partition number (zero at the partition port, filled in by the top)
29:26   local channel
25:12   peak two-sample sum, clipped to 0 to 16,383
11:0    integer baseline ``b`` at the hit's first sample
======= ======================================================================

Records leave a partition in tick order, and within a tick in channel order.
The order of records of equal tick at the top is free.

Slow sums
---------

Every live partition sends one slow sum a channel a tick, on the ``sum_``
port, four channels at a time. The sum of channel ``c`` at tick ``t`` is

``S = R - N * b``, clipped to 0 to 262,143 (18 bits),

where ``R`` is the sum of the channel's samples of ticks ``t - N + 1`` to
``t``, ``N`` is ``BOXCAR_LENGTH`` and ``b`` is the integer baseline used for
the two-sample sum of tick ``t``. When the partition goes live, and when ``N``
is written, ``R`` is cleared and samples older than the clear count as zero.
Full 18-bit sums are sent so that a bright S2 keeps its shape.

The S2 finder at the top takes the 64 sums of each tick, with zeros for a
partition that is not live or is masked off by ``CONTROL``. A partition's sums
count only while its ``hit_live`` is high, so the first live tick of a
partition that goes live gives zeros. For each tick it forms

* the total ``T`` of all 64 sums,
* the largest tile ``m`` (the lowest channel number on a tie),
* the moments ``M0 = sum(S)``, ``MX = sum(S * x)`` and ``MY = sum(S * y)``
  over the tiles whose ``x`` and ``y`` are both within one of tile ``m``,
  inside the array.

An S2 pulse starts at the first tick with ``T > S2_THRESHOLD`` and ends at the
first tick after it with ``T <= S2_THRESHOLD``. The tick of the pulse with the
largest total (the earliest on a tie) is the S2 tick. Its position, in
half-tile units, is ``X = floor((4 * MX + M0) / (2 * M0))`` and
``Y = floor((4 * MY + M0) / (2 * M0))``, each 0 to 15.

S2s wait for the pairing engine in a queue of four, and an S2 leaves the queue
when its walk starts. An S2 that finds the queue full is dropped and counted in
``S2_DROPS``.

A tick is taken into the S2 finder once every used partition that has sent
sums has delivered its word 3 of that tick, or as soon as a used partition
delivers a word of the tick after next, whichever comes first. A partition that
has not delivered all four words of a tick when the tick is taken (one that
joins or is masked off in the middle of the tick, or has fallen more than a
tick behind) gives zeros for that tick, and its later words of that tick are
dropped.

S1 counter
----------

The S1 counter takes every merged hit in tick order. For a hit at tick ``t``
on channel ``c`` it looks at the hits seen before it at ticks ``t - W + 1`` to
``t`` (``W`` is ``S1_WINDOW``). An S1 record with tick ``t`` is emitted when
exactly ``N_S1 - 1`` distinct channels have such hits and ``c`` is not one of
them (``N_S1`` is ``S1_COUNT``). A hit on a channel that is already in the
window emits nothing. As an example with ``W = 2`` and ``N_S1 = 3``, hits on
channel 0 at tick 10, channels 1 and 2 at tick 11 and channel 3 at tick 12 give
an S1 at tick 11 (channel 2 completes channels 0, 1 and 2) and another at
tick 12 (channels 1 and 2 are in the window 11 to 12, and channel 3 is new).

Every S1 record goes to the S1 list and to the record FIFO. The S1 list keeps
the last 256 S1s and the number of valid entries (0 to 256), which a core reset
clears.

Pairing
-------

For each S2 (tick ``T``, position ``X``, ``Y``) the pairing engine reads the
drift limits ``DMIN`` and ``DMAX`` from the x-y map entry ``{Y, X}``. It
starts when no S1 with a tick of ``T - DMIN`` or earlier can still be emitted.
It then walks the S1 list from the newest entry (as it was when the walk
began) towards older ones:

* an entry newer than ``T`` is skipped,
* an entry with ``DMIN <= T - tick <= DMAX`` is a candidate,
* the walk stops at the first entry with ``T - tick > DMAX``, or after it has
  read as many entries as were valid when it began.

The best S1 is the first candidate found, which is the newest one and so the
one with the shortest drift time. On equal ticks the entry written last wins.
The limit flag is set when the walk stopped by the count while the list held
256 valid entries, because older S1s inside the window may then have been
overwritten. S1s written during a walk take the SRAM port first. They do not
change the walk's result while the list has room. When the list is full, a new
S1 overwrites the oldest entry. If that entry has not been read yet, the walk
stops before it and sets the limit flag, so a walk never reads an entry
written after it began.

Records
-------

The record stream carries four kinds of record. Bit 63 set marks an event.
Bits not listed in a record's table are zero.

Event record:

======= ======================================================================
bits    field
======= ======================================================================
63      1
62:31   S2 tick ``T``
30:27   ``X``
26:23   ``Y``
22:7    drift ``T - tick`` of the best S1 (0 when there is no candidate)
6       limit flag
5:0     number of candidates, clipped to 63
======= ======================================================================

S1 record:

======= ======================================================================
bits    field
======= ======================================================================
63:61   ``000``
60:29   tick ``t`` of the hit that completed the count
28:22   ``N_S1`` at that moment
21:18   ``t`` minus the earliest tick of any hit in the window, a channel's earlier hits included
17:0    zero
======= ======================================================================

Readback record, the answer to a read command:

======= ======================================================================
bits    field
======= ======================================================================
63:61   ``010``
42:40   target of the read
39:32   address of the read
31:0    data
======= ======================================================================

Overflow record:

======= ======================================================================
bits    field
======= ======================================================================
63:61   ``011``
31:0    number of S1 and event records dropped since the previous overflow
        record
======= ======================================================================

The record FIFO holds 256 records and writes one a cycle. When several sources
offer a record in one cycle, they are written in the order readback, overflow,
event, S1. An S1 or event record that finds the FIFO full is dropped and counted
in ``RECORD_DROPS``. An overflow record is written as soon as there is space
after a drop. A readback is never dropped: the command decoder holds it, and
``cmd_ready`` stays low, until the FIFO takes it. S1 and event records keep
their own order, and the order between the two kinds is free.

Commands
--------

A command is a header word, followed by one data word for a write.

======= ======================================================================
bits    header field
======= ======================================================================
31:30   operation: ``01`` write, ``10`` read (other codes are ignored, with no
        data word)
29:27   target: 0 to 3 partition, 4 top registers, 5 x-y map
7:0     address
======= ======================================================================

A write to a partition reaches its registers some cycles after it is accepted,
and commands take effect in the order they are accepted. A read returns one
readback record. Reads of an unused address or target return zero. A command
that arrives while a readback waits for space is held by ``cmd_ready`` low.

Top registers (target 4)
------------------------

======= ============== ===== ========== =========================================
address name           bits  reset      description
======= ============== ===== ========== =========================================
0x00    CONTROL        3:0   0xF        partition mask, 1 = partition used.
                                        The first tick that a write affects in
                                        the S2 finder is free, and each
                                        partition gives a whole tick of sums
                                        or zeros
0x01    S1_WINDOW      4:0   4          ``W`` in ticks, 2 to 16 (writes clipped)
0x02    S1_COUNT       6:0   3          ``N_S1``, 1 to 64 (writes clipped)
0x03    S2_THRESHOLD   23:0  0xFFFFFF   S2 pulse threshold on the tick total
0x04    RECORD_DROPS   31:0  0          S1 and event records dropped, read-only
0x05    MERGE_DROPS    31:0  0          hits dropped from partitions not live or
                                        masked, read-only
0x06    S2_DROPS       15:0  0          S2s dropped at the pairing queue,
                                        read-only
0x07    HIT_LATENCY    3:0   0          largest number of core cycles from a
                                        partition's hit port to the S1 counter
                                        since the last read (clipped to 15); a
                                        read clears it
0x08    S1_VALID       8:0   0          valid entries of the S1 list, read-only
0x09    WATERMARK      31:0  0          the merge tree's watermark, read-only:
                                        no record that leaves the merge tree
                                        after the read has an earlier tick, and
                                        how far it trails the lanes is free
0x0F    ID             31:0  0x54524731 constant
======= ============== ===== ========== =========================================

A write to a read-only register is ignored. Counters stop at their largest
value.

The x-y map (target 5) has 256 entries of 32 bits at address ``{Y, X}``:
``DMIN`` in bits 15:0 and ``DMAX`` in bits 31:16. It is not cleared by reset.
A read of the map returns the entry.

Partition registers (targets 0 to 3)
------------------------------------

======= ============== ===== ======= =========================================
address name           bits  reset   description
======= ============== ===== ======= =========================================
0x00-0F THRESHOLD[c]   12:0  100     hit threshold of local channel ``c``
0x10    CHANNEL_ENABLE 15:0  0xFFFF  1 = channel may start hits
0x11    BASELINE_SHIFT 3:0   4       1 to 8 (writes clipped)
0x12    BOXCAR_LENGTH  6:0   16      ``N``, 8 to 64 (writes clipped)
0x13    PULSE_LIMIT    11:0  1024    16 to 4095 ticks (writes clipped)
0x14    STATUS         3:0   0       sticky errors, write 1 to clear: lane
                                     FIFO overflow, frame, sync, lane stopped
0x14    STATUS         8     0       live, read-only
0x15    HIT_DROPS      15:0  0       records dropped at the hit FIFO or
                                     flushed, write clears (the drops of
                                     the cycle of the write are counted
                                     after it)
0x16    TICK           31:0  0       tick counter, read-only, valid only
                                     while the partition is live
0x17    HIT_WINDOW     3:0   4       constant
0x18    HIT_FIFO_DEPTH 5:0   8       constant, the partition's FIFO depth
======= ============== ===== ======= =========================================

A configuration write takes effect from the next tick that the partition
processes. Any write to BOXCAR_LENGTH clears the running sums, even with an
unchanged value. A register write and a status update in the same cycle: the
write wins for the bits it clears, and a new error sets its bit again in the
next cycle.

Resets
------

``core_rst_n`` resets the whole core domain, at the top and in every
partition, at once: registers to their reset values, all FIFOs empty, the S1
list empty, the S2 queue empty, and every partition not live. The lane FIFOs
are flushed on both sides, and a lane FIFO restarts only when both of its
sides are out of reset. Which lane word is the first one written is free
within four lane edges after that. The x-y map and the SRAM contents are kept
but unread. A map write that a reset meets either completes or leaves its
entry unchanged, and no other entry changes. While it is low, ``cmd_ready``
and ``rec_valid`` are low. Both streams may be used in the first cycle after
the reset is released, and the first command is then accepted within a few
cycles.

The shift mode leaves scan data in every flop, so a core reset must follow it
before the block is used. The partitions then go live at their marks. The
shift also clocks the SRAMs with scan data on their pins, so it can change
the x-y map, which software writes again after the shift mode.

``laneN_rst_n`` reaches partition N's core side through a two-flop
synchronizer on ``core_clk`` and acts at a core clock edge, the third after it
falls (the fourth when the first stage resolves late), and it is released the
same way. Words written into the lane FIFO in the four lane edges before
``laneN_rst_n`` falls may or may not be taken before it acts, and later words
are not. It must stay low for at least two core cycles (15 ns).
A shorter pulse may act for one core cycle or not at all. While it is in effect, partition N is not live (without
the lane-stopped error), its hit FIFO is emptied (the records are counted in
``HIT_DROPS``), its lane FIFO is emptied as it is written, and the framer's
mark record is cleared. After release the partition goes live again at its
marks, by the rule of Lane stops. The lane reset does not reach the capture
flops or the write side of the lane FIFO, which only the core reset clears.
The other partitions, the top and all registers are not affected. Which lane
word is the first one read after release is free within four lane edges.

Partition ports
---------------

=============== ===== ==== ===================================================
port            width dir  description
=============== ===== ==== ===================================================
lane_clk        1     in   lane clock (scan clock in shift mode)
lane_rst_n      1     in   lane reset, asynchronous
lane_data       48    in   lane word
lane_frame      1     in   frame bit
lane_sync       1     in   sync bit
core_clk        1     in   core clock (scan clock in shift mode)
core_rst_n      1     in   core reset, synchronized at the top
scan_en         1     in   scan shift enable
test_mode       1     in   test mode
scan_in         10    in   scan chain inputs
scan_out        10    out  scan chain outputs
hit_valid       1     out  hit record valid
hit_ready       1     in   hit credit from the top
hit_data        64    out  hit record
hit_time        32    out  watermark: no later record has an earlier tick
hit_live        1     out  the partition is live: rises with the watermark of
                           its first live word, after that word's slow sum,
                           and falls in the core cycle after the partition
                           leaves the live state
sum_valid       1     out  slow sums valid
sum_word        2     out  word index, channels ``4w`` to ``4w+3``
sum_tick        8     out  low bits of the sums' tick
sum_data        72    out  four 18-bit slow sums, channel ``4w+j`` in bits
                           ``18j+17`` to ``18j``
cfg_write       1     in   register write strobe
cfg_read        1     in   register read strobe
cfg_addr        8     in   register address
cfg_wdata       32    in   write data
cfg_rdata       32    out  read data
=============== ===== ==== ===================================================

Every core-domain port is registered on both sides of the boundary, but for
``core_rst_n``, which the top drives from a retiming flop and which clears the
partition's registers directly.

* A hit record is transferred in every cycle in which ``hit_valid`` is high. A
  partition may raise ``hit_valid`` only while its registered copy of
  ``hit_ready`` is high, so the top must have room for every record sent up
  to four cycles after it lowers ``hit_ready``.
* ``hit_time`` rises at the end of each frame, and travels in step with the
  records: a record never arrives behind a watermark later than its own tick.
* ``cfg_rdata`` holds the data of the last ``cfg_read`` from the second cycle
  after the read strobe at the port until the next read.
