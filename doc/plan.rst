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
  the lane pins and the lane clock's synchronizer of the core reset.
* ``lane_fifo`` is an asynchronous FIFO of 8 entries of 50 bits with Gray
  pointers. It is written every lane cycle and read whenever it is not empty.
  It also brings the lane reset into the core domain.
* ``lane_framer`` checks the frame bit, keeps the word index and the tick
  counter, receives marks and codes, and decides when the partition is live.
  It takes every word that the lane FIFO offers, and holds each word until two
  more have arrived, so that a frame error or a lane stop shown by the words
  after it keeps it from being used live. Two word 0s in a row, which only a
  frame error gives, reach the channel pipes in consecutive cycles, and each
  pipe then steps the second one from the baseline that the first has just
  written.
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

Test clock at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ``shift`` mode ``scan_clk`` reaches a partition's ``lane_clk`` pin
through one multiplexer in the strip, and its ``core_clk`` pin at the end of
the core tree. The partition is signed off with one scan clock on both pins,
and the kit's scan flops check setup and hold on D whatever ``scan_en`` is, so
every path across the lane FIFO is a hold path in a capture cycle at
``scan_clk``: from the lane side (the FIFO words, the write pointer's Gray code
and the overflow request) into core flops, and from the core side (the read
pointer's Gray code and the overflow acknowledge) into the lane synchronizers.
On the routed top of signoff-3, with the scan clock taken straight to each lane
multiplexer, the lane pin led the core pin by 0.82 to 1.55 ns at the slow
corner and 0.35 to 0.78 ns at the fast one, and the lane-to-core paths failed
hold flat by up to 1.09 ns.

We treat the crossing as a budget between the levels:

* Inside the partition the core tree reaches its flops about 0.46 ns (slow)
  and 0.29 ns (fast) after the lane FIFO branch reaches its own. The
  partition's ``shift`` constraints therefore allow the lane pin a window of
  lead over the core pin from -2.5 to 0 ns at the slow corner and from -1.2
  to 0 ns at the fast one, so that the lane pin trails. The early end is wide
  because the buffer chains below are sized on placement estimates, which the
  routed chains exceeded by up to 0.45 ns at slow. The window is carried
  as clock uncertainty on the clock pins of the crossing flops, not as a
  timing exception: the hold uncertainty of the five lane-side receivers
  and the setup uncertainty of the core-side receivers grow by the window's
  width, and their other check keeps the clock's uncertainty (1.5 ns setup,
  0.05 ns hold). The partition's hold repair pads the lane-side receivers,
  one corner a session, since the two windows differ. A pin's uncertainty
  replaces the clock's for both checks, so the constraints give each set of
  pins both, and the own check ``check-sdc`` holds every pin or clock-pair
  uncertainty of the constraints to naming both. The uncertainty holds for
  every path into those pins, so the scan inputs of the five synchronizer first stages, which
  come from lane flops, are padded too, though they need it less. It also
  holds for the removal checks of the lane-side receivers, whose reset comes
  through the lane reset bypass. The strong reset drivers (Resets and modes)
  speed that reset up by about 0.4 ns, so they are put in before the pads
  are sized, and the pads then go ahead of the held reset nets.
* The window's late end is zero, so the lane-to-core paths need only their
  ordinary hold check, which the internal lead of the core tree already
  eases. These paths share the read word's D pin with a core-clock path of
  the functional mode, which must keep its setup slack, so their pads are
  kept small. The core-to-lane paths end on synchronizer first stages with
  nothing else on their D pin, so they take the larger pads.
* At the top a chain of buffers ahead of each lane multiplexer's test input
  moves the lane pin into the window. The flow adds one buffer at a time while
  the lead moves nearer the middle of the window at the worse of the two
  corners, measured with both corners' derates. Buffers are used because they
  slow down between corners about as the core tree does. Delay cells slowed
  2.4 times from fast to slow against 1.9 for the difference of the two paths,
  and left one lane outside the fast window at any count.
* The functional lane path is untouched. The buffers sit on the test input of
  the multiplexer, and the pads lie behind the capture flops, on crossings that
  the functional constraints bound by ``set_max_delay`` without clock latency.
* With the lane clocks trailing the core tree, the tester holds the lane
  inputs 3 ns past the scan clock edge in the shift mode, and the scan input
  of each partition's lane chain passes five delay cells at the top.

The top's clock window check measures the lead at every partition at both
corners on the routed top and holds it to the window that the partition's
constraints carry. The flat timing check then times these paths across both
levels in both modes.

Clock measurement
~~~~~~~~~~~~~~~~~

Insertion and skew are read flat, across both levels, on the routed netlists
with the extracted parasitics of sign-off, at the slow and the fast corner.

* Core clock: every flop that ``core_clk`` reaches in the top and in the four
  partitions (SRAM clock pins are left out, because their insertion belongs to
  the macro's own timing). Insertion is the latest arrival. Skew is the spread
  of the late arrivals, so the 5% late derate applies to every flop alike and
  the skew is 1.05 times the spread without derates. On-chip variation between
  branches is left to the timing checks, which apply early and late derates to
  each path.
* Lane clocks: the 50 capture flops of each lane, from the lane table
  (insertion and skew per lane at both corners, each flop at the middle of its
  early and late arrival, as the port budgets count).

The sign-off command's own ``clock_skew_ns`` figure of the top counts only the
top's own registers, and between the earliest early and the latest late
arrival, so it includes the derates. It read 0.70 ns at the slow corner in
signoff-3, where the flat spread above read 0.543 ns.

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

Lane stop detection
~~~~~~~~~~~~~~~~~~~

The lane writes its FIFO on every lane edge, every 8.0 ns, and the core side
samples the synchronized write pointer every 7.5 ns. Between two writes ``8 (s
+ 1)`` ns apart, where ``s`` lane edges are missing, the pointer therefore
stands still for ``floor`` or ``ceil`` of ``8 (s + 1) / 7.5``, less one, core
cycles:

=================== ============================
missing lane edges  core cycles without a move
=================== ============================
0 (running)         0 or 1
1                   1 or 2
2                   2 or 3
3                   3 or 4
4                   4 or 5
=================== ============================

A synchronizer that resolves a cycle late adds or removes one cycle, so a
running lane can show 2. We take 3 as the stop, which a running lane never
reaches, and which every stop of 3 edges or more reaches in simulation and of
4 or more in silicon. Shorter stops lose one to three words, which is never a
whole frame, so the frame check sees them at the next frame bit or the next
missing one.

Several short stops can each stay under 3 cycles and together lose exactly a
frame, for example words 1 and 2 of one tick and words 0 and 3 of the next, so
that every frame bit still falls on a word 0. To escape the frame check the
words between two frame bits that arrive must be exactly three, so such a
burst loses at least 4 of 8 words. In 16 core cycles (120 ns) the lane writes
exactly 15 words, or 14 to 16 with a late synchronizer or a core clock of
133 MHz rather than 7.5 ns, so we also count a window of 16 cycles with 12
writes or fewer as a stop. A phase step of up to 7 ns takes at most one write
out of the window, and with a late synchronizer gives at most 2 cycles without
a move, so it is never taken as a stop.

Between a short stop and the word with the frame error there are at most two
words of the wrong frame. The worst cases are one missing word 1 (words 2 and 3
then arrive as words 1 and 2) and a stop that takes words 2, 3 and the next
word 0 (words 1 and 2 of the next frame then arrive as words 2 and 3 and would
complete the old tick). The framer therefore holds each word until two more
have arrived, and a frame error or a stop clears the live flag of the held
words. That costs two words of 48 data bits, their indices and live flags, and
about two core cycles of latency ahead of the pipes, the same for every lane,
so the watermarks of the lanes keep their spacing.

Core clock budget
~~~~~~~~~~~~~~~~~

The core tree may have 5.1 ns of insertion and 0.7 ns of skew over all core
registers, measured flat across both levels. Every core-domain port of the
partition is registered on both sides, so a boundary path is one register to
another with a wire between. The partition's port budgets leave half the period
to each side.

In the partition the core tree and the lane FIFO branch aim at a slew of
0.15 ns at the register clock pins at the slow corner, 2% of the core period.
The tree builder's own aim, 84 ps, comes from the library and not from the
design. At 0.15 ns the scan flop's clock-to-output delay grows by about 30 ps
(kit Liberty, slow corner, 23 fF load), and the leaves can be weaker buffers,
which saves about 1.2 mW of the partition's power (runs/power-3.rst). The
capture branch keeps the builder's aim, because its edge sets the lane's data
eye. The core tree starts at a buffer under the partition's ``core_clk`` pin,
so the pin carries one cell's input and the partition's timing model holds
the tree's insertion as the flat routed timing does.

Clock gating
~~~~~~~~~~~~

The kit has no enable flop, so a register that loads under a condition costs a
flop and a feedback multiplexer, and its flop takes clock power on every edge
whether it loads or not. In release 1.1 the flops drew 47% of the partition's
power at the typical corner and its clock tree 24%, almost all of it on the
flops' clock pins and the tree's leaves (runs/power-1.rst). Release 1.2 gates
the clock of every register bank that loads under a condition.

* A bank is gated when it has at least 8 flops under one load condition and
  when, at the enable activity of the sustained workload (runs/power-1.rst),
  at least 4 flops' worth of clock edges are saved: ``n (1 - p)`` of 4 or more
  for ``n`` flops that load in a fraction ``p`` of the cycles. The gate is
  about half the area of one scan flop and draws about as much clock power as
  a flop, so a smaller saving gains nothing. This keeps the lane FIFO's read
  word (50 flops, 94% of cycles) and the boxcar's slot counters (17 flops, on
  every word) free.
* Every gate is a ``clock_gate`` (rtl/lib/), a wrapper around the kit's
  integrated clock gate with test enable, ``sg13g2_slgcp_1``: a latch that is
  open while the clock is low, and an AND gate. Its enable is exactly the
  condition under which the bank loaded before, and the register behind it
  loads on every edge of the gated clock. The function is unchanged in every
  cycle.
* A gate clocks at most 64 flops. A wider bank gets one gate for each slice
  (an entry of a FIFO, or a field), all on the same enable.
* The test enable of every gate is ``scan_en``. In the ``shift`` mode the gates
  are open, so every gated flop shifts. In a capture cycle ``scan_en`` is low
  and the gates follow their enables, so capture tests the enable logic like
  any other logic.

The partition gates 2,820 of its 4,359 flops behind 117 gates:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
     - enable
     - gates
   * - lane_fifo
     - entries (lane clock)
     - 400
     - write to that entry
     - 8
   * - lane_framer
     - code, tick, expected, the two held words
     - 192
     - code bit taken, tick load, first check of a mark, word taken
     - 5
   * - channel_pipe (x4)
     - previous, peak, start and baseline contexts
     - 4 x 236
     - context entry of the word, or of the sample in stage 1
     - 4 x 16
   * - hit_fifo
     - entries, watermark
     - 520
     - write to that row, new watermark
     - 9
   * - boxcar
     - running sums
     - 288
     - word of the sums in stage C
     - 8
   * - lane_config
     - threshold, enable and limit registers and their live copies
     - 476
     - register write, frame start
     - 23

The top gates 4,766 of its 7,545 flops behind 126 gates:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
     - enable
     - gates
   * - cmd_decoder
     - skid words, header fields, readback record, S2 threshold, map write fields
     - 204
     - skid load, header taken, readback load, register write, map start
     - 6
   * - merge_tree
     - first-level and final queue slots, output record
     - 600
     - a record in the entry or the slot behind, a record in either final input
     - 15
   * - s1_counter
     - last hit, stage A and B fields, channel valid, inside and age, S1 fields
     - 552
     - hit valid, stage A valid, stage B valid
     - 10
   * - s2_finder
     - held and parked words of each partition's assembly
     - 2,304
     - a word arriving at that position, or a parked word waiting (covering, see below)
     - 64
   * - s2_finder
     - moments, best position, S2 output
     - 118
     - neighbourhood valid, moment taken, moment end
     - 4
   * - pairing_engine
     - S2 queue entries, S1 write record, list and walk state, map read data, event record
     - 557
     - queue push to that entry, S1 write, list read, map read, walk start, issue and end
     - 17
   * - record_fifo
     - S1 queue, event hold, pointers, SRAM write and read data, output buffer
     - 431
     - queue and buffer loads, SRAM write, SRAM read
     - 10

The held and parked words of the S2 finder (2,304 flops, a third of the
top's) load under the lead subtract of each word's tick and the finder's
finalize, which depends on all four partitions and is far too deep for an
enable. Their gates open instead on a shallow condition that covers every
load (a word arriving at that position, or a parked word that may move at a
release), and the feedback multiplexers behind the gates stay and still
choose exactly what each word loads. A word position receives a word in
about a quarter of the cycles, so the gates open about that often, against
22% of the cycles for the exact loads of the held words and 1.6% for the
parked words (runs/power-1.rst). The merge node pop
registers, the running totals and peaks of the assembly and the best total
stay free, because their loads depend on a same-cycle compare. A few banks
that loaded on every cycle but are read only under a valid (the merge queue
slots, the merge output record, the S2 moments, the S1 write record and the
record SRAM's write data) now load only under that valid.

The baseline context of a channel pipe loaded under a threshold compare and
a pulse-limit compare, too deep for a gate's enable. Both compares now run a
stage earlier into two registers, against the settings as they will stand in
the next cycle, so the enable is a register and the function is unchanged.
Every enable also holds its gate open while the bank's reset is asserted, so
that a reset that starts asserted reaches the flops in simulation, where an
asynchronous reset without a falling edge acts only at a clock edge. In
hardware the reset holds the flops either way.

These stay free-running:

* The 50 capture flops of each lane. Their insertion, skew and capture slack
  are the specification's, and a gate on their branch would add its own delay
  and spread to a skew budget of 0.2 ns.
* Every synchronizer stage (the reset synchronizers, the lane FIFO's Gray
  pointer synchronizers and its overflow request and acknowledge), the lane
  FIFO's pointers and the reset retiming flops. A crossing must not depend on
  an enable, and the resolution time of a first stage must not lose a gate's
  delay.
* The registers next to each port of both levels. The port budgets count from
  the mean clock arrival at the port registers, which a gate would move.
* Registers that load on every cycle, and banks of fewer than 8 flops.

Where the gates stand
^^^^^^^^^^^^^^^^^^^^^

After global placement each gate is moved to the centre of the flops that it
clocks. The tree builder then balances each clock through its gates: a gate's
clock pin is a sink of the core tree (or of the lane FIFO branch), a tree is
built under its output, and the flops behind it end at the same insertion as
the free-running ones. A gate therefore sits near the leaves, and the tree
above it toggles on every edge while the part below it toggles only when its
bank loads. The capture branch is built apart from the gated trees, as before.

The tree builder takes each gate's own delay and the tree under it as that
sink's insertion when it balances the tree above, so the gated flops are
balanced against the free ones and not only the gates' clock pins. The
balance is coarse, so the clock reports after the tree and after routing, at
both levels, and the own core clock check read insertion and skew over every
core flop, gated or not, flat across both levels.

No gate is cloned. Each drives only the first buffers of the tree built under
it, so its fanout stays far below the kit's limit of 8: in the layouts of
release 1.2 every partition gate drives one buffer, and the top's 127 gates
drive one (118 gates), two (8) or three (1). The top's tree builder is kept
from cloning gates, since it would also copy the test multiplexers at the
clock roots.

A gate sees the clock earlier than its flops, by its own delay and the depth
of the tree under it: about 0.3 to 0.6 ns at the slow corner for 64 flops.
Its enable is launched by a register that may itself be early or late within
the skew, so an enable path at the slow corner has the period (7.5 ns) less
the 0.25 ns uncertainty, the setup of the gate's latch (about 0.25 ns), the
lead (up to 0.6 ns), the skew (up to 0.67 ns before derates) and the 5%
derate on the unshared clock paths (0.1 to 0.3 ns): about 5.4 ns. Enables are
therefore registers or a shallow decode of registers, and an enable that
needs a long compare or a same-cycle handshake (a merge node's pop) is
computed a cycle earlier or left as a feedback multiplexer. A launching
register that is early by more than the gate's lead makes the gate's enable
a hold path like any other, which the hold repair covers. The sign-off
command times setup and hold at every gate in both modes at both corners.

Crossings
~~~~~~~~~

The crossings are the lane FIFO pointers (through two-flop synchronizers), its
data (qualified by the synchronized write pointer), the reset synchronizers,
the lane reset (a two-flop synchronizer on the core clock) and the static
configuration. They are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (7.5 ns) with ``set_false_path
-hold``, never by clock groups.

Resets and modes
----------------

``core_rst_n`` is synchronized once at the top. The synchronized reset passes
one retiming flop and then reaches the partitions, where it clears the register
bank, the hit FIFO and the tick counter directly, while the top's own logic
takes it through a second retiming flop. The partitions' registers therefore
leave reset one core cycle before the top's logic, and their framers take a
first lane word two core cycles after that release, when the core-clock
synchronizer of the lane reset, which the core reset clears, lets go. The
assertion reaches every core register at once. The core reset also reaches each lane FIFO's write side through the
lane clock's reset synchronizer, so it flushes both sides, and the FIFO
restarts only when both are out of reset.

``laneN_rst_n`` enters its partition's core domain through a plain two-flop
synchronizer on ``core_clk`` and acts there as a synchronous flush. While it
is in effect the framer takes no word, and at the first edge it clears the
framing, the mark record and the live state, and the channel pipes clear their
seeded flags. The stream logic (framer, channel pipes, boxcar) keeps the core
reset alone on its reset pins, so nothing in the partition changes with the
lane reset between clock edges, and the registers on the core reset alone (the
register bank, the hit FIFO and, at the top, the S2 finder's inputs) see it as
an ordinary timed input. The boxcar needs no flush, since its sums are cleared
when the partition goes live. The project's flat timing check holds the
synchronizer to reaching no reset pin. The lane reset does not reach the lane
side. The lane FIFO's pointers, their
synchronizers and the core side of the overflow report run on the core reset
alone, and while the lane reset is in effect the read side follows the
synchronized write pointer and reads nothing, so the FIFO is emptied as it is
written and the writer never finds it full.

The x-y map keeps its contents through a core reset, which can come at any
time. The registers on its write, address and data pins therefore have no
reset and change only at a clock edge, and so do the command decoder's
registers that feed them, but for the one request flag, which the reset
clears. Once the reset has cleared the flag no write can start, and a write
already under way completes with its own address and data. The pending flag
that takes the request can go metastable when the clear lands at its edge, and
has a whole cycle to settle before the macro samples it, as a synchronizer's
first stage has, while its address and data are settled. The engine's own
reads may still fall with the reset, since a read does not change the map. The
S1 list and the record FIFO are emptied by reset and the boxcar's delay
memories are refilled, so their pins need no such care.

A glitch on an asynchronous reset clears registers, so the nets ahead of reset
pins, and the nets into the inputs of the SRAMs and the partitions, are
driven by cells of eight times the unit strength and held from later
repairs. A strong driver alone does not hold a long wire, so at both levels
the reset trees are built by location before the placed design is repaired,
with leaves of 4 pins, and every net of the reset cone (back from the reset
pins through buffers, inverters and multiplexers to the registers and ports
that start it, the test mode included) also has a driver of eight times the
unit strength and keeps its pins within a reach of it: 400 um at the top and
200 um in the partition. Further pins are fed through repeaters, in the tree
as it is built and on the other cone nets before global routing. Left to the
repair, a partition's reset tree becomes a chain of buffers whose leaf nets
spread over 250 um and more.
The partitions leave no rows between the south edge and the band, so the
synchronized resets and the test mode still cross a partition for about
1.1 mm; those nets are routed with three times the spacing and twice the
width. The layout tool's estimate of the nets that switching neighbours could
flip is counted on each level's final database by the own crosstalk check,
whose target is none.

The ``func`` mode has ``test_mode`` low. The ``shift`` mode has ``test_mode`` and
``scan_en`` high, with ``scan_clk`` at every root. In test mode the reset
synchronizers pass the raw reset, so that the reset pins control every flop
during shift. A shift leaves scan data in every flop, so a core reset follows
it before use, and the assertions of both levels are off from the rise of
``test_mode`` until that reset. Chains never cross a clock domain, so no lockup latches are
needed. A chain holds at most 500 flops: 10 chains in each partition (one of
them in the lane domain) and 16 at the top. The plan's first estimate of 8 top
chains assumed about 3,000 flops at the top. The first synthesis of the top
held 8,391, so the top's scan ports were widened from 48 to 56. The rebuilt S2
finder, S1 counter and merge tree brought the top down to 7,544 flops, which
16 chains hold at 472 at most. The partition holds 4,315 scan flops (the
channel pipes' eight compare registers of release 1.2 included): 471 on the
lane chain and at most 428 on each of its nine core chains. Clock gates add
no flops, and every gated flop stays on its domain's chains.

Sizes and margins
-----------------

FIFO depths
~~~~~~~~~~~

* Lane FIFO, 8 entries. The writer fills one entry every 8 ns and the reader
  takes one every 7.5 ns while entries are there, because the framer never
  holds it, frame errors and code checks included. The write pointer needs
  about three core cycles to reach the reader, and the read pointer about three
  lane cycles to come back, so the writer sees at most about six entries in
  use. That leaves about two entries, which cover a reader that never stops
  and nothing more, so nothing downstream may hold the reader.
* Merge input FIFOs, 4 entries at the first nodes. ``hit_ready`` and
  ``hit_valid`` are registered on both sides of the boundary, a round trip of
  four cycles, so four entries keep one input at one record a cycle. The final
  node's inputs are next to their senders and need 2.
* Hit FIFO, ``HIT_FIFO_DEPTH`` records (16 planned, 8 to 32 accepted). The
  first synthesis gave 21,429 logic cells at 16, 20,480 at 12 and 19,085 at
  8, so we set 8, which comes nearest the 17,000-cell estimate. The records of
  one tick arrive as up to four writes a word against one read a cycle. After
  ``k`` words of a tick the FIFO holds at most ``3k + 1`` records (a record
  sent in a cycle frees its place for the records arriving in it), so a tick
  in which the hits fill the third word's group as well overflows 8 entries.
  The lost records are counted in ``HIT_DROPS``. Sustained throughput does not
  depend on the depth, because the tree takes one record a cycle.
* S2 queue, 4 entries. A walk over a full S1 list reads 256 entries, about
  1.9 us. A pulse ends at the first tick whose total is at or below the
  threshold, so a new pulse can start at the tick after that, and S2s end at
  most once every two ticks (64 ns). Up to 30 S2s can therefore end during one
  full walk, which no short queue holds. Four entries hold the S2s of a burst
  whose spacing averages 480 ns or more. Those beyond are dropped and counted
  in ``S2_DROPS``, and a walk is shorter when ``DMAX`` is small or the S1 list
  is not full.

S2 finder storage
~~~~~~~~~~~~~~~~~

The finder must hold the 64 slow sums of a tick (18 bits each) until the
tick's largest tile is known, because the 3x3 neighbourhood is read around it.
Partitions deliver a tick a few core cycles apart, and the fastest can deliver
all four words of the next tick before the slowest has finished the current
one, so each partition has a hold set and a park set of 16 sums. The kit has no
enable flop, so each held bit costs a flop and a multiplexer, which is most of
the finder's 21,000 cells. Each partition's assembly keeps its own running
total and largest tile as its words arrive, with a mask of the words it has
delivered. When the tick is taken only the partitions that delivered all four
words are combined, and the 3x3 read around the largest tile takes zeros from
the others, as the specification requires. The position comes from comparing ``4 dx`` with ``M0`` and
``3 M0`` (``dx`` is the moment about the largest tile), which gives the same
result as dividing.

A partition whose lane stops leaves the live state a few cycles later, when
its lane FIFO's write pointer has stood still for three core cycles. The finder
does not wait for it: a word of the tick after next from another partition
closes the open tick, and the late partition gives zeros.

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
``u_delay_hi`` 420 x 137 um). At the first synthesis the partition came to
19,085 logic cells (343,895 um2) and the top to 41,932 (678,231 um2), and the
first routed outline was 880 x 1,239.84 um for the partition and 3,750.72 x
1,758.96 um for the block (2.13:1), with the partition's shape taken from the
estimate.

The partition's shape is free, so the block keeps about 2.5:1 by choosing the
partitions' width rather than the band's height. Release 1.1 had a partition
of 960 x 1,137.78 um and a block of 4,075.20 x 1,641.78 um (2.48:1). The
clock gates of release 1.2 took out about 2,500 feedback multiplexers of the
partition, whose placed cells fell from 53% to 47.1% of the old free area, so
the outline was derived again:

* Partition: at 53% its placed cells (about 406,000 um2 with scan flops,
  gates, tree and repair) need a free area of about 766,000 um2 beside the
  SRAMs with their full halos (about 213,000 um2) and the core margins.
* Width: the block's area is nearly fixed by both levels' cells, so 2.5:1
  fixes the die width at about the square root of 2.5 times the die area.
  That gives a partition about 926 um wide. The TopMetal1 strap pitch is
  96.48 um (201 Metal2 pitches of 0.48 um), and ten pitches give the copy pitch
  of 964.8 um, so every copy's straps and tracks line up with the top's. A
  partition 926.4 um wide then leaves channels of 38.4 um (at most 40 um
  allowed).
* Partition height: 1,075.9 um at that width, rounded up to 285 rows of
  3.78 um: 926.4 x 1,077.3 um, 998,011 um2. The placed partition fills 52.9%
  of its free area.
* Die width: 20 um of halo to the west, four partitions and three channels
  (3,820.8 um) and the east port channel of 100 um, 3,940.80 um on the Metal2
  grid.
* Band: sized by the top's outline script from the synthesized cells with
  scan flops and the growth from them to the routed cells, with utilization
  counted over the whole free area of the top as before. The first gated
  outline took the growth of 1.16 that the routed top of release 1.1 showed
  and came to a band of 487.62 um, but its routed top (signoff-6) filled
  57.8% of the free area: the strong reset drivers and the reset trees'
  leaves of 4 pins (Reset nets, below) made the growth 1.27 (997,708 um2
  routed against 788,148 um2). With 1.27 the band needs 529.0 um at 53%,
  rounded up to rows 529.20 um, against 479.0 um at exactly 2.5:1. The cut
  count stays at 42.0% or less at every partition boundary.
* Die height: 20 um lift, the partitions and the band, 1,626.66 um on the
  0.42 um grid.

=========== ============================ ============== ===========
level       outline um                   die area um2   ratio
=========== ============================ ============== ===========
trg_lane    926.4 x 1,077.3              998,011        --
trg_top     3,940.80 x 1,626.66          6,410,342      2.42:1
=========== ============================ ============== ===========

The top is 2.8 times its cell estimate, most of it in the S2 finder (below).

Partition
~~~~~~~~~

* ``u_delay_lo`` lies along the south edge, west of the lane pins, flipped so
  that its pins face north. East of it and its halo about 195 um of the south
  edge remain for the 74 lane and test pins. ``u_delay_hi`` lies in the
  north-west corner with its pins facing south.
* The lane pins sit in the south-east corner, with ``lane_clk`` in the middle
  of its 50 pins, and the test pins west of them.
* The 50 capture flops are fixed at the floorplan in an array two rows above
  the lane pins. A slot is 19.2 um wide (the wider drive of the scan flop and
  one buffer), so the 131 um that the lane pins span take 7 columns, and the
  50 flops need 8 rows (30.2 um). Each column takes the next flops in pin
  order, so every bit has a short wire of about the same length, and the two
  free rows below the array hold the input buffers, the port diodes and the
  ``lane_clk`` branch cells. Left to the placer, as in release 1.2, the flops
  spread over about 130 x 60 um of the crowded corner, the tree builder
  skewed the capture branch by 0.1 ns, and the hold repair after global
  routing padded the flops with the latest clock.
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
* The top band, about 529 um tall, runs the width of the die. The first merge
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

The frozen RTL gave an outline of 960 x 1,137.78 um for the partition and
4,075.20 x 1,641.78 um for the block. Release 1.2 changes the RTL for the
first time since the freeze: the clock gates, for the power that
runs/power-1.rst measured on release 1.1. With them the outline derived under
Floorplan is 926.4 x 1,077.3 um and 3,940.80 x 1,626.66 um, within the
die-area goals of 1,100,000 um2 and 6,700,000 um2.
