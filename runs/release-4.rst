Release 1.3: the release run
============================

* release-4: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
  commit 572ddb0 with build/ empty, 06:35 to 07:54 on 2026-12-22, at 8
  threads for each sign-off run, followed by ``make check-routed-faults`` on
  the same build. Report excerpts: runs/reports/release-4_trg_lane.txt,
  runs/reports/release-4_trg_top.txt, runs/reports/release-4_own_checks.txt
  and runs/reports/release-4_faults.txt.

.. code-block:: text

   SIGNOFF PASS trg_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS trg_top: 33 passed; not applicable: frozen
   own checks: all passed but the views check of the partition in shift mode
   top-eq: EQUIVALENT
   own checks on their faults: every one failed but crosstalk, which passed on its fault

Both sign-off runs compared the record (17 of 17 figures at each level). The
figures equal signoff-8's (runs/signoff-8.rst), since the layouts are the same:
the release GDS equals the working GDS record by record with dates set aside
(4,081,658 records for the partition, 12,068,699 for the top).

Misses, which keep release 1.3 from being signed off by the project's own
standard (every own check passed and each failed on its bad input):

* Views: ``trg_lane/shift/{slow,fast}/scan``, ``scan_in[1]`` setup differs from
  flat timing by +2503.1 ps (slow) and +2501.7 ps (fast), against 5 ps. Chain
  1 starts on the window receiver ``u_lane_fifo.read_word[38]`` (cause and fix
  in runs/signoff-8.rst). The fix in the scan stitch (a chain starts on the
  first flop that is neither a window receiver nor a synchronizer stage) was
  tried in run signoff-9 on the working build, not committed: its stitch
  moved the start of chain 0 off ``read_word[38]``, but that run also failed
  the crosstalk count of the partition (1 net), the reset-x check and the
  top's window views (lane3_data[7] setup, -7.1 ps slow, against 5 ps), and
  its sign-off ran on an uncommitted tree (rebuilt failed). Those causes were
  not read before the session's end; the change stays out of main.
* check-routed-faults: the crosstalk check passed on its bad input
  (tests/cases/crosstalk_weak_resets.tcl). The bad input cuts the drivers of
  the 20 longest reset nets to unit strength; since the strong reset drivers
  moved ahead of the shift hold pads in 1.3 these nets are 613 um down to
  177 um long, and the layout tool no longer finds a net that neighbours
  could flip. The bad input needs more or longer nets. Until then the
  crosstalk check's counts of 0 at both levels rest on a check that was not
  seen to fail on this layout.

Extra DRC
---------

The kit's extra rules were run in windows on the GDS of 1.3 (equal to the
release GDS) in the session of this run: 0 markers in the partition (12
windows, 4 processes, 52 minutes) and 0 at the top (48 windows, 6 processes,
169 minutes). Their logs were on a machine that was since replaced and are
not committed. The density rules were not run on 1.3; the block is handed
over unfilled.
