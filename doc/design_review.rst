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
R8    serious  Lowering ``HIT_WINDOW`` at run time made the watermark ``HIT_WINDOW`` is the constant 4.                None at run time; the interface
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
S2    serious  Slow sums clipped to 16 bits tie the largest tiles of  Slow sums are 18 bits (``sum_data`` 72 bits)     ``boxcar``: an S2 of 3,000 and 1,100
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

C1 and C2 came from the first synthesis, and C3 and C4 from the first routed
sign-off. All four change the architecture, so they are reviewed as the plan
was (below).

===== ======== ====================================================== ================================================ ==========================================
id    severity failing case                                           fix                                              covered by
===== ======== ====================================================== ================================================ ==========================================
C1    serious  The first synthesis of the top held 8,391 flops in     The top's scan ports widen from 48 to 56, so     The chain lengths of the scan stitch and
               45,988 logic cells. Eight top chains would need 1,049  the top has 16 chains. The S2 finder, S1         the floorplan check, and the synthesis
               flops each against the limit of 500, and the cell      counter and merge tree are rebuilt for area.     counts in runs/.
               count passed the top's limit.
C2    minor    The lane partition synthesized to 21,429 logic cells   ``HIT_FIFO_DEPTH`` set to 8 (19,085 cells), the  runs/first-synthesis.rst, and the
               with a 16-record hit FIFO, 26% over the estimate.      nearest the estimate in the accepted range.      ``overflow`` run.
C3    serious  The block came out 2.13:1 against about 2.5:1, because The partitions become 960 x 1,137.78 um on a     The top floorplan check at 2.4 to 2.6:1
               the band was raised to hold the top's cells while the  998.4 um pitch (ten TopMetal1 pitches of 99.84   and 3 points of 53%, and the die-area
               partition kept the estimate's shape.                   um) and the band is 483.84 um: 4,075.20 x        goals of both levels in sign-off.
                                                                      1,641.78 um, 2.48:1.
C4    serious  In shift the top brought ``scan_clk`` to a partition's The partition's shift constraints carry a        Flat timing in shift at both corners, and
               ``lane_clk`` pin about 1 ns before its ``core_clk``    window of lane pin lead at each corner as clock  the clock window check of the top against
               pin, so the lane FIFO paths into core flops failed     uncertainty on its crossing flops, which its     the partition's constraints.
               hold flat by 1.09 ns in a capture cycle.               hold repair pads. A buffer chain ahead of each
                                                                      lane mux's test input puts the lane pin inside
                                                                      that window at both corners.
===== ======== ====================================================== ================================================ ==========================================

First reading of the changes
----------------------------

A first reading of the changed plan against the routed figures of signoff-3
found the following. Each was fixed in the plan before the layouts were
rebuilt.

===== ========== ===================================================== ================================================ ==========================================
id    severity   failing case                                          fix                                              covered by
===== ========== ===================================================== ================================================ ==========================================
G1    serious    A tap of the core tree to each lane root, matched at  The window is budgeted between the levels (C4):  ``check-clock-window`` at both corners,
                 one corner, misses at the other. Wire delay hardly    the top measures it at both corners with         and flat timing in shift.
                 moves between corners while cells run about 1.9       derates, and the partition's constraints carry
                 times slower at slow, so with derates on the          it. The buffer count is chosen to fit the
                 unshared branches the crossing lands 0.05 to 0.25 ns  partition's window at both corners, not to
                 short at slow when matched at fast.                   match one.
G2    serious    At ``HIT_FIFO_DEPTH = 8`` a tick whose hits fill the  None in the design. The depth lies in the        ``overflow`` run (drops counted), and the
      (accepted  third and fourth word of one bank overflows: 16 hits  accepted range of 8 to 32, and the drops are     integration notes.
      range)     in one tick lose about 5.                             counted in ``HIT_DROPS``. The integration notes
                                                                       state the burst capacity.
G3    moderate   Partitions about 960 um wide on a pitch near 993 um   The strap pitch is chosen so that the partition  The top's grid check in sign-off, and the
                 miss the 48.25 um TopMetal1 strap pitch by up to      width plus channel is ten pitches: 99.84 um.     outline step, which stops on a partition
                 37 um.                                                                                                 whose straps are off the pitch.
G4    moderate   A band of 460 um would run at 55 to 56%, since the    The band is sized from the routed growth (1.16   The top floorplan check (53% within 3
                 routed top measured 55.2% on the old outline.         over the synthesized area with scan flops):      points).
                                                                       483.84 um.
G5    moderate   The plan still listed 48 scan ports and 8 top chains, Ports ``scan_in[55:0]`` and ``scan_out[55:0]``,  The scan shift check through every chain.
                 which cannot hold 7,544 flops at 500 a chain.         16 top chains, as built.
===== ========== ===================================================== ================================================ ==========================================


Review of the changes
---------------------

One reviewer, who had no part in the plan, read only the requirements, the
changed plan and the interface specification, and worked cases through the
rebuilt S2 finder, S1 counter and merge tree, the widened scan ports, the new
outline and the test clock path.

===== ======== ====================================================== ================================================ ==========================================
id    severity failing case                                           fix                                              covered by
===== ======== ====================================================== ================================================ ==========================================
V1    serious  A lane that stops holds the merge tree until its       Release 1.3. A live partition leaves the live    ``stopped_lane``: stops of 1, 4, 12, 15,
               16-cycle watchdog fires: a record from another lane    state on a frame error, when its lane FIFO sees  16, 17 and 100 cycles. ``phases``: a stop
               waits about 14 cycles, and a flash in that time can    no word for 3 core cycles, or when it sees 12    at each word position, during a pulse, and
               overflow the healthy partitions' hit FIFOs. A stop of  writes or fewer in 16. Each word is held until   a burst. ``lane_reset``: the 12-cycle stop
               12 cycles leaves the partition live with its tick      two more have arrived, so no word of a slipped   now leaves live and rejoins without a lane
               counter 2 to 3 ticks behind until a reset.             frame is used live, and the partition rejoins by reset, and stops around a lane reset,
                                                                      itself at the second good mark. The merge tree   across a mark and with a write in flight.
                                                                      waits at most 12 cycles on a stopped lane        ``core_reset`` and ``backlog``: stops
                                                                      (review L1 to L6).                               around a core reset and on all four lanes.
                                                                                                                       Each run fails on a planted fault.
V2    serious  The plan kept the tick total and largest tile as the   The plan was wrong, not the design: each         ``stopped_lane``: lane 1 stops after
               words arrive, so a partition that stops after two      partition's assembly keeps its own total, peak   words 0 and 1 of a tick whose total
               words of a tick would put a sum of 200,000 into a      and word mask, and only partitions that          would cross the threshold with them
               tick that the specification gives 120,000, and start   delivered all four words are combined. The       (170,686) and stays under it without
               a false S2.                                            plan now says so.                                (126,647), and no S2 follows.
V3    serious  16 top chains cannot hold 8,391 flops at 500 a chain.  The plan quoted the first synthesis. The built   The scan shift check through every
                                                                      top holds 7,544 flops, 472 at most a chain.      chain and the chain lengths of the
                                                                      The plan now gives the built counts.             floorplan check.
V4    serious  At 53% over the band alone the band needs about        None. Utilization is counted over the whole free The top floorplan check (53.0%, band
               517 um, not 483.84 um, and the band runs at about      area of the top, as for the partition, and the   57.2%, signoff-4) and the top's detailed
               57%.                                                   die-area goal of 6,700,000 um2 leaves no room    route with no violation.
                                                                      for 517 um. The band routes clean at 57%.
V5    serious  The S1 rule "the count rises to N_S1" gave two         The specification states the rule exactly: an    ``lane_reset``: both cases, each S1
               readings for hits on channels 0 at tick 10, 1 and 2 at S1 is emitted when exactly N_S1 - 1 distinct     record checked against the model and
               11 and 3 at 12 (W = 2, N_S1 = 3), and field 21:18 two  other channels are in the window, and 21:18      against the numbers worked here. The
               values for repeated hits of one channel.               counts any hit in the window. The RTL already    RTL gave S1s at both ticks and 21:18 of
                                                                      did so.                                          1 and 10.
V6    minor    Position rounding with a negative moment: a sign and   None needed. The RTL compares with the signed    ``position``: largest tile at x = 3 with
               magnitude comparison of 4 dx with M0 gives X = 5 where moment and gives X = 6, as the formula does.     6,000 and x = 2 with 2,000, and the
               the formula gives 6.                                                                                    mirrored case in y, both as the formula.
V7    minor    Four S2 queue entries hold S2s only at 480 ns spacing  The plan states the bound. Drops are counted in  ``pairing``: a second S2 ends during a
               or more, not "a few hundred ns".                       ``S2_DROPS``.                                    full-list walk.
V8    minor    The sign-off command's own skew figure of the top      The plan states how the project measures skew    The core clock tree check and the
               counts derates, and read 0.70 ns on the old die.       (flat, late arrivals) and which figure the       top's ``clock_skew_ns`` in the run
                                                                      command reports.                                 record.
===== ======== ====================================================== ================================================ ==========================================

Each serious finding's bench case was seen to fail once on a fault planted in
a copy of the RTL (the patches in tests/cases/, run by the sign-off command's
fault check): a finder that counts a partial tick, a position that rounds
down on the edge, an S1 window one tick too long, field 21:18 taken from each
channel's last hit, and a live partition that reloads its counter at a mark.


Review of the clock gating
--------------------------

Release 1.2 gates the clocks of the register banks. One reviewer, who had no
part in the change, read only the requirements and the changed plan, and
worked cases through the gating rules, the trees, the enable budget, the
crossings and the power figures. The re-derived outline was not part of that
reading.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - serious
     - A 64-flop bank behind a gate leads its gate by about 0.6 ns. If the
       tree above treated the gate's clock pin as a plain sink, the bank's
       flops would arrive 0.6 ns late, and the flat core skew of 0.543 ns
       (signoff-3) would become 1.17 ns against 0.7 ns.
     - The tree builder balances each clock through its gates, taking each
       gate's own delay and subtree as that sink's insertion, and the trees
       are built from the clock sources with no net list, because a list of
       nets leaves the gated nets unbalanced (0.95 ns of skew in a trial on
       the partition). The clock reports after the tree and after routing,
       and the own core clock check, read insertion and skew over every core
       flop through the gates.
     - The core clock tree check, flat across both levels at both corners,
       in the release run.
   * - K2
     - moderate
     - The enable budget of 6.4 ns left out the skew between the launching
       register and the gated flops (up to 0.67 ns) and the 5% derate on the
       unshared clock paths, about 5.4 ns in all. A launching register early
       by more than a small bank's lead of 0.3 ns makes the enable a hold
       path.
     - The plan gives the budget of about 5.4 ns and treats the enable's
       hold as an ordinary hold check, which the hold repair covers.
     - Setup and hold at every gate in both modes at both corners, in the
       sign-off command's slack check.
   * - K3
     - moderate
     - A merge node's output register loads on its pop, which is the risk
       path of the top (a head compare and the ready in one cycle). Gated on
       the pop, it would lose 0.7 to 1.7 ns on that path, and a pop computed
       a cycle earlier would halve the throughput or add a cycle of latency.
     - The pop registers of the nodes stay free. The tree's output record is
       gated on a registered valid of the final inputs, which covers every
       pop. The plan gives the top's table and names the registers left
       free.
     - ``backlog`` and ``workload``: 1.0000 hits a cycle with one input
       backlogged and with all four, and ``phases``: 3 cycles from the hit
       port to the S1 counter.
   * - K4
     - minor
     - The scan figures still counted 4,307 partition flops and 427 on the
       longest core chain. The channel pipes' eight new compare registers
       make 4,315 and 428.
     - The plan gives the new counts.
     - The floorplan check's chain lengths and the scan shift check through
       every chain.
   * - K5
     - minor
     - The lane FIFO's read word loads in 94% of the cycles, so a gate on its
       50 flops saves about 3 flops' worth of clock edges and puts the
       receiving register of a crossing behind an enable. The same holds for
       the boxcar's slot counters, which load on every word.
     - A bank is gated only when it saves 4 flops' worth of edges or more at
       the workload's enable activity. The read word and the slot counters
       stay free.
     - The enable activity table of runs/power-1.rst and the partition's
       power in the release run.
   * - K6
     - minor
     - The plan showed the 30% cut for the partition only. The top keeps its
       port and merge registers free and has a trunk of about 4 mm.
     - The plan gives the top's table, and the run record gives the top's own
       breakdown and its cut.
     - The sign-off command's power check at both levels in the release run.


Review of the lane-stop change
------------------------------

The change replaces the 16-cycle word watchdog with a stop detector on the
lane FIFO's write pointer, ends live on a frame error, holds each word until
the two words behind it have been taken, and lets a partition rejoin at its
marks without a lane reset. One reviewer, who had no part in the change, read
the interface specification, the plan and the integration notes against the
framer, the lane FIFO and the top's consumers of the partition ports. Stops of
1 to 100 lane cycles were run at every word position and 16 lane phases on a
partition bench that checks the tick and index of every word used live, and
the top bench was run with single missing edges. The isolated stops of those
runs gave no live word with a wrong tick, and every partition rejoined at the
second good mark after its lane ran again.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test
   * - L1
     - serious
     - Lane 1 misses the edges of words 1 and 2 of tick t and of words 0 and 3
       of tick t+1 (stops of 2, 1 and 1 lane cycles). The framer takes the
       words that remain as indices 0, 1, 2, 3 and then a word 0 with its frame
       bit, so no frame error is seen, and the longest gap (24 ns) never
       reached 3 still core cycles in the runs. The partition stays live a tick
       behind for good: 6,765 words were used live with a wrong tick or index
       at each of 16 phases, pulses on all banks after the burst gave hit ticks
       339 to 340, and ``STATUS`` read 0x104. The next mark only sets the sync
       error, because a mismatch no longer ends live. An isolated stop gives a
       frame error within four words, but a second stop inside those words can
       put the frame bits back in order.
     - The lane FIFO counts the write pointer's moves over the last 16 core
       cycles (15 lane words) and reports a stop at 12 or fewer, since a burst
       that keeps the frame bits in order loses at least 4 words in 8. The
       specification gives the rule and limits its frame-error argument to a
       single stop. A sync mismatch still leaves the partition live, since
       every loss of words is now seen by the lane checks. On the review's
       partition bench the burst at every word position and 7 phases now
       sets the lane-stopped error and rejoins, with no word used live with a
       wrong tick in 304 runs.
     - ``phases``, burst case: lane 1 misses words 1 and 2 of one tick and
       words 0 and 3 of the next. The partition shows the lane-stopped error
       without a frame error, and a pulse on all banks after it rejoins gives
       one S1 tick. The case fails on the planted fault that leaves the window
       count out (``stop_window_removed``).
   * - L2
     - minor
     - ``u_hold_gate`` in the framer clocks both held words, 96 flops. The
       plan allows 64 flops a gate.
     - One gate for each held word, on the same enable. The plan's gating
       table gives the framer 192 flops behind 5 gates (117 in the partition,
       from the synthesized netlist).
     - The plan's table against the synthesized netlist of the change (117
       gates, 4,442 flops).
   * - L3
     - minor
     - A lane misses one edge between the first two marks after reset. The
       framer's realignment keeps the frame count, so by the specification's
       rule for a partition that is not live the second mark agrees. The RTL
       clears the mark record on the frame error and goes live one mark later
       (tick 103 instead of 63 with marks 40 ticks apart). The RTL is the safe
       choice, but the specification does not state it.
     - The specification now states that a frame error or a lane stop also
       clears the mark record of a partition that is not live, which then
       goes live at the second good mark after the error.
     - Not a bench case. The model clears its mark record on every slip as
       the RTL does, and the stop cases are placed so that none falls between
       two agreeing marks of a partition that is not live. The review's
       partition bench showed the later join.
   * - L4
     - minor
     - A forwarded clock steps its phase late by more than about 7 ns without
       losing a word. With a synchronizer that resolves a cycle late the pointer
       is still for 3 core cycles, and a healthy lane leaves live for two mark
       intervals. Simulation never trips (steps of 3 to 15 ns at 16 phases),
       and the specification gives no bound on a phase step.
     - The specification gives 7 ns as the largest phase step that is never
       taken as a stop (the window count then loses one write at most), and
       the integration notes ask the SoC to keep steps under it. Steps of 3 to
       14 ns at 4 phases set no stop on the review's partition bench.
     - ``phases`` keeps its step of 3 ns, and ``workload`` moves lanes 1 to 3
       by three steps of 6 ns, with ``STATUS`` checked clear of the
       lane-stopped error. A step of 7 ns with a late synchronizer cannot be
       simulated.
   * - L5
     - minor
     - In test mode with ``scan_en`` low, the lane words sampled on
       ``scan_clk`` carry their frame bits out of order, so all four
       partitions leave live on a frame error (``sync_error`` run). The
       specification puts this down to a lane stop that a partition only "can"
       see.
     - The specification now states that lane words are not valid in test
       mode, so a live partition leaves the live state and rejoins at its marks
       after test mode ends.
     - ``sync_error``: a read in test mode must show either the partition
       live or the error that took it out (0x002 and 0x003 were seen).
   * - L6
     - minor
     - The plan (units, gating table, scan counts, S2 finder storage), the
       integration notes (Resets) and a comment in the S2 finder still describe
       the 16-cycle watchdog, and the integration notes still ask the SoC to
       reset a lane after either error.
     - Done with the change: the plan derives the stop detector, the window
       count and the word hold, with the counts of the new synthesis, the
       integration notes give the SoC's duties for each error, and the S2
       finder's comment names the stop detector.
     - Document change only.


Review of the release 1.4 changes
---------------------------------

The changes let the framer take every lane word (the lane FIFO is read
whenever it is not empty, and the channel pipes forward the baseline to a
second word 0 in a row), count the record that the hit FIFO sends in a cycle
as free, bring the lane reset into the core domain through a plain two-flop
synchronizer, keep the reset off the x-y map's write registers, and keep the
assertions off in the shift mode until the core reset that follows it. One
reviewer, who had no part in them, read the requirements, the plan, the
interface specification and the integration notes, and worked cases through
them. The reviewer found the lane FIFO depth, the stop table, the phase-step
rule, the 10-hit and 16-hit figures, a lane reset with the lane clock stopped
or together with a core reset, and the release order of the core reset to hold.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test
   * - M1
     - moderate
     - A mark agrees, and one missing lane edge then takes word 0 of the
       frame on which the partition was to go live. Nothing in the
       specification cancelled going live, so a partition could go live a
       tick short.
     - The specification states that a frame error or a stop also clears the
       record of a partition that an agreeing mark has armed but that is not
       yet live, which the framer already did (the error's slip clears the
       arming).
     - Document change. The framer's slip has priority over going live.
   * - M2
     - minor
     - The stop detector fires in the cycle in which a code is checked, and
       the specification left open whether that mark loads the tick counter.
     - The specification states that a leave in the cycle of a check
       discards that mark, as the framer does.
     - Document change.
   * - M3
     - minor
     - Eight hits on channels 8 to 15 in tick t and eight on channels 0 to 7
       in tick t+1 lose 5 records, although each tick holds at most 10.
     - The integration notes give the rule over words in a row: ``n`` words
       bring at most ``n + 7`` records without a loss.
     - Document change.
   * - M4
     - minor
     - Which records of a word are kept when only some fit was not stated, so
       the bench could not predict them.
     - The integration notes state that the lowest channels of the word are
       kept.
     - Document change. The bench's 16-hit case in ``overflow`` checks how
       many records are lost (5), not which.
   * - M5
     - moderate
     - A lane reset pulse of 5 ns with no core edge inside it is ignored, and
       one that spans an edge acts for one cycle, while the specification gave
       no minimum width.
     - The specification and the integration notes ask for at least two core
       cycles (15 ns) low, and say what a shorter pulse may do.
     - Document change. Every bench lane reset is held for ticks.
   * - M6
     - moderate
     - The plan put the lane FIFO's read side among the logic that the lane
       reset clears. Clearing the read pointer would give a false overflow and
       stale words after release.
     - The plan now lists the stream logic without the FIFO's pointers, which
       run on the core reset alone, as the RTL has them.
     - ``lane_reset`` checks ``STATUS`` after each lane reset.
   * - M7
     - moderate
     - After the synchronizer switches, the lane reset clears the stream flops
       through their reset pins, and registers on the core reset alone sample
       what those flops drive at the next edge. The timer times no path through
       a clear pin by default, so that path of one cycle was not timed.
     - The lane reset acts as a synchronous flush: the stream logic keeps the
       core reset alone on its reset pins, and the synchronized lane reset
       clears the framer's state and the pipes' seeded flags at a clock edge.
       With the clear arcs on, the first layout with the reset pins had shown
       paths from the synchronizer into the hit FIFO at -1.54 ns.
     - ``check-flat``, item ``lane_reset``: no reset pin reached from the
       synchronizer, and the paths from it timed with the clear arcs on.
   * - M8
     - minor
     - A write that clears ``HIT_DROPS`` in the cycle of a flush: whether the
       flushed records count was not stated.
     - The specification states that the drops of the cycle of the write are
       counted after it, as the register bank holds them for a cycle.
     - Document change.
   * - M9
     - moderate
     - With the x-y map's request flag cleared asynchronously, the reviewer
       took the address select ahead of the pin registers, so that a write
       could take the engine's read address.
     - None needed in the RTL: the select sits behind the pin registers, whose
       pending flag holds it for the whole cycle. The plan states the one
       remaining hazard, the pending flag going metastable when the clear
       lands at its edge, with a whole cycle to settle.
     - ``check-kept-memory`` on the routed top.
   * - M10
     - moderate
     - A scan shift clocks the map SRAM with scan data on its pins, so the
       first shift edges can write any entry, while the specification said
       that the map is kept.
     - The specification and the integration notes state that the shift can
       change the map and that software writes it again afterwards.
     - Document change.
   * - M11
     - minor
     - Nothing asked for the core reset to be held before ``test_mode`` falls,
       so the streams could show scan data in between.
     - The integration notes ask the SoC to ignore the streams until the core
       reset after the shift is released, and give holding the reset low from
       before ``test_mode`` falls as the way to keep them quiet.
     - Document change.
