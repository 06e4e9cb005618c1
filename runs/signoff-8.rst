Signoff-8: the record of release 1.3 renewed
============================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on the working build at
commit bf2d0ea, with the views released again before the run, for the layouts of the
lane-stop change (runs/lane-stop-1.rst) and the partition floorplan that fixes
the capture flops. It ran 05:24 to 06:30 on 2026-12-22. Excerpts are in
runs/reports/signoff-8_*.txt.

Result
------

* trg_lane: SIGNOFF PASS, 30 checks, the record written.
* trg_top: SIGNOFF FAIL in the faults check alone, with the record written.
  Four ``[[fault]]`` entries named a patch that no longer applied to the lane
  FIFO once its window count was added, and one patch lacked the line that
  names it a deliberate test bug. Both patches were remade. The fault check
  was then run alone on the same files (``--only design,bench,faults``).
* Own checks: all passed except the views check of the partition in the shift
  mode (below). The routed top is equivalent to its RTL (``top-eq``), and the
  crosstalk count is 0 at both levels.

The views check
---------------

::

  FAIL trg_lane/shift/slow/scan   40 port sides, largest difference +2503.1 ps (scan_in[1] setup)
  FAIL trg_lane/shift/fast/scan   40 port sides, largest difference +2501.7 ps (scan_in[1] setup)

The capture flops now sit in a fixed array, so the scan stitch, which takes
the flops in bands from west to east, starts chain 1 on
``u_lane_fifo.read_word[38]``. That flop is one of the lane FIFO's crossing
receivers, whose clock pins carry the test clock window as setup uncertainty
in the partition's shift constraints (2.5 ns at the slow corner). The
partition's timing view carries that uncertainty into the setup arc of
``scan_in[1]``, while flat timing of the top, which measures the real clocks,
does not, so the view is 2.5 ns pessimistic on that one port side. The shift
clock has 50 ns, so nothing fails on the silicon, but the view misses the 1%
or 5 ps of the check. The fix is in the scan stitch: no chain may start on a
window receiver, as no chain may end on a synchronizer's first stage. It needs
a new layout of both levels and a new record, which did not fit before the
release, so it stands in the README's open items.

Figures against release 1.2
---------------------------

=========================== ============================= =============================
figure                      trg_lane (release-3)           trg_top (release-3)
=========================== ============================= =============================
setup WNS (slow)            +0.331 ns (+0.240)            +0.364 ns (+0.332)
hold WNS (fast)             +0.115 ns (+0.091)            +0.167 ns (+0.164)
power, typical, workload    42.29 mW (40.74), +3.8%       208.17 mW block (201.31), +3.4%
top's own cells             --                            39.03 mW (38.36), +1.7%
logic cells (sign-off)      14,487 (14,300)               40,177 (39,653)
registers                   4,442 (4,315)                 7,545 (7,545)
die area                    998,010 um2 (998,010)         6,425,238 um2 (6,410,342)
IR drop                     0.072% (0.064%)               0.097% (0.108%)
coverage, lines / branches  100% / 99.5%                  99.3% / 98.5%
mutants, all / control      27 of 30, 20 of 20            30 of 30, 19 of 20
=========================== ============================= =============================

Own checks, flat across both levels:

* flat timing: func setup +0.218 ns slow, hold +0.115 ns fast; shift hold
  +0.333 ns slow and +0.115 ns fast;
* lane table (runs/lane_table.rst): worst capture setup 0.605 ns and hold
  0.403 ns, insertion 0.854 / 0.368 ns, skew 0.007 / 0.006 ns, spread
  0.144 / 0.060 ns (release 1.2: 0.104 skew and 0.289 spread at slow);
* core clock through the gates: insertion 3.969 / 1.708 ns, skew 0.518 /
  0.216 ns, within 5.1 and 0.7 ns;
* clock window, top floorplan (2.42:1, 52.5%, band 56.8%), scan shift of all
  66 chains, reset x, crosstalk 0 at both levels: pass.

The top's outline grew by 3.78 um in height (1,630.44 um), since the band is
derived from the synthesized top with the partition's slightly larger views.

Power
-----

The power check's breakdown (runs/reports/signoff-8_power_lane.txt) puts the
partition's 1.55 mW in the framer (0.99 to 2.01 mW) and the lane FIFO (1.91 to
2.11 mW). The framer's two held words are 96 flops that load with every word
taken, in 15 of every 16 cycles, and the lane FIFO's window count adds 21
flops clocked in every cycle. Both are needed by the lane-stop rules: the hold
is what keeps a slipped frame from being used live, and the count is what
sees a burst of short stops. The capture array alone cost 0.3 mW in a trial
layout on the release 1.2 RTL (41.04 mW). The 2% target of the job is missed
by this cost, which the four partitions carry into the block.

Mutants
-------

The new draw left these survivors:

* partition 16, ``u_pipe1.record_late`` stuck at 0: the late flag marks a
  record emitted more than four ticks after its hit, which needed a frame
  error while live. A frame error now ends the live state at the word that
  shows it, and the two words before it are not used live, so every channel
  of a live partition sees every tick, and a late record is never kept (the
  hit FIFO keeps records only while live). No input sequence tells the mutant
  apart; the flag is redundant since this change, and is left, because the
  design is not changed to remove a survivor.
* partition 19 and 28, the same lines as in release 1.2: the peak bit of a
  hit FIFO entry, which no unit at the top reads, and ``cfg_rdata``'s reset,
  which the top overwrites with every read before it samples it. Neither can
  be seen at the top's pins, and the bench of the partition is the top's.
* top 100, the threshold copy gate of one slice stuck open: the copy then
  follows a register write within a tick. The test of the survivor list used
  a lane pause of 88 ns to land a write inside a tick, which the lane-stop
  rules now take as a stop, and a pause within the 7 ns allowed left no
  window (the hand-made mutant passed every run). The RTL assertion on the
  gate's load condition catches it in the ordinary bench, but the sign-off's
  mutation check reads the RTL without assertions. It stays open.
