Signoff-11: the record of release 1.3 renewed after the views and crosstalk fixes
================================================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` at commit b68ceee, in a
second checkout of the repository with a build folder of its own, 17:13 to
17:51 on 2026-12-22, at 8 threads for each sign-off run. Its build was the
layout of both levels made in the same checkout from the same files (a stage
is redone when its inputs' content changes), so the run rebuilt only the
views. The views of both levels were then released (``make views-release``)
and the sign-off command was run again with ``--only lock,rebuilt`` on each
level, into a folder of its own. Excerpts: runs/reports/signoff-11_trg_lane.txt,
runs/reports/signoff-11_trg_top.txt and runs/reports/signoff-11_own_checks.txt.

It follows release-4 (runs/release-4.rst), which missed two of the project's
own checks. Two runs came between them:

* signoff-9, in an earlier session, tried the scan stitch change on an
  uncommitted tree and failed the partition's crosstalk count (1 net), the
  reset-x check and the top's window views; it is not recorded further.
* signoff-10, at commit 21594f4 in this session, was stopped during the top's
  sign-off, once the causes below had been found; its partition layout is the
  one in which the crosstalk count of 1 net was read.

Result
------

.. code-block:: text

   SIGNOFF FAIL trg_lane (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
   SIGNOFF FAIL trg_top (not signed off): 29 passed; failed: rebuilt, levels; not applicable: lock, frozen, record
   own checks: all passed
   check views: all passed
   top-eq: EQUIVALENT (exit 0)

   after make views-release, signoff run --only lock,rebuilt:
   trg_lane: PASS lock 2 of 2, PASS rebuilt 4 of 4
   trg_top:  PASS lock 2 of 2, PASS rebuilt 7 of 7

``rebuilt`` failed because the committed views were those of release 1.3's
first layout, and the top's ``levels`` because it reads the partition's
verdict; both are what a record run before the views release gives. ``lock``
was not applicable in the second checkout, which had no lock beside it; it
passed in the two runs after the release, which had. Every other check passed
at both levels, and each level wrote its 15 figures to runs/signoff.csv.

Causes found and fixed
----------------------

* Views (release-4's miss on ``scan_in[1]``, +2503 ps): the scan stitch now
  starts no chain on a lane FIFO window receiver; chain 1 starts on
  ``u_pipe0.start_context[26]`` in place of ``u_lane_fifo.read_word[38]``.
  Largest difference of the partition's shift views against flat timing: -4.8
  ps slow, -2.2 ps fast (5 ps allowed). The top's window views, which missed
  by 7.1 ps in signoff-9, differ by at most 0.6 ps here.
* Reset-x: the four-state reset check failed on the RTL of release 1.3 too.
  The clock-gate load assertions of the lane configuration and the S2
  assembly fired at the edge that releases the reset, where the gate is still
  open from the reset while ``disable iff`` already reads it released, and the
  simulator exits 1 on them after the bench has printed its own "reset x: all
  passed". The excerpts of signoff-8 and release-4 hold that bench line, not
  the simulator's exit status; run again in this session on the unchanged RTL
  of 572ddb0, the check failed. Release 1.3's record of this check as passed
  therefore does not hold. The assertions now accept the sampled reset, and
  the check passes. The bad input of the check (a patched RTL) still fails it.
* Crosstalk, the check: the layout tool's estimate passes over held cells and
  nets, and the flow holds every reset driver and net, so the check never
  judged them. Shown on a partition layout of this session (with the first
  part of the reset-driver fix below, before the trees were sized): the bad
  input of 20 weakened reset tree drivers counted 0 nets with them held and 8
  with them freed, and 60 drivers counted 0 and 16. The check now frees every held cell
  and net in its scratch session. The counts of 0 at both levels in release-3,
  signoff-8 and release-4 were therefore read with the held nets left out.
* Crosstalk, the layouts: the reset drivers' script skipped a net whenever
  any of its loads was held, and a load was held once the script had sized
  the net below it, so 186 of the partition's nets into reset pins kept
  drivers of one or two times the unit strength (up to 261 um), and the nets
  further up the reset trees were never sized (up to 517 um behind drivers of
  one to four times the unit strength); the estimate found one of them in
  signoff-10. With held nets counted, the top's estimate found 4 or 5 nets
  on the old layout: the two upper levels of the core reset tree (pins over
  about 600 um, 760 to 820 um of wire) and the synchronized reset that runs
  1.1 mm over a partition, each with a driver of eight times the unit
  strength. The fix: the script judges a held driver by itself, sizes every
  net of a reset tree, and at the top the cone nets whose pins span more than
  500 um get drivers of sixteen times the unit strength (14 drivers). A
  scratch session with those four drivers at sixteen times found none.
  Counts now, with held nets counted: 0 in the partition, 0 at the top.
* Crosstalk, the bad input: it now cuts down the 20 longest nets of the reset
  trees, the nets further up included.

Figures against release 1.2
---------------------------

=========================== ============================= =============================
figure                      trg_lane (release-3)           trg_top (release-3)
=========================== ============================= =============================
setup WNS (slow)            +0.330 ns (+0.240)            +0.356 ns (+0.332)
hold WNS (fast)             +0.090 ns (+0.091)            +0.165 ns (+0.164)
power, typical, workload    42.59 mW (40.74), +4.5%       208.21 mW block (201.31), +3.4%
top's own cells             --                            37.85 mW (38.36), -1.3%
logic cells (sign-off)      14,487 (14,300)               39,834 (39,653)
registers                   4,442 (4,315)                 7,545 (7,545)
die area                    998,010 um2 (998,010)         6,410,342 um2 (6,410,342)
IR drop                     0.074% (0.064%)               0.078% (0.108%)
coverage, lines / branches  100% / 99.5%                  99.3% / 98.5%
mutants, all / control      27 of 30, 20 of 20            30 of 30, 19 of 20
=========================== ============================= =============================

The top's own cells are the block's power less four times the partition's.
The partition's hold slack fell from +0.115 ns (signoff-8) to +0.090 ns, one
picosecond under release 1.2's, with the stronger reset drivers; the top's
outline is back to release 1.2's height of 1,626.66 um.

Own checks, flat across both levels (runs/reports/signoff-11_own_checks.txt):

* flat timing: func setup +0.330 ns slow, hold +0.130 ns fast; shift hold
  +0.309 ns slow and +0.130 ns fast;
* lane table (runs/lane_table.rst): worst capture setup 0.626 ns and hold
  0.403 ns, insertion 0.854 / 0.369 ns, skew 0.006 / 0.006 ns, spread
  0.149 / 0.062 ns at most (targets 1.2 ns, 0.05 ns and 0.2 ns at slow);
* core clock through the gates: insertion 3.659 / 1.593 ns, skew 0.515 /
  0.238 ns, within 5.1 and 0.7 ns;
* clock window, top floorplan (2.42:1, 52.6%, band 56.9%, channels 38.4 um),
  scan shift of all 66 chains (472 flops at most), reset x, crosstalk 0 at
  both levels, views of both levels (largest difference 10.4 ps, within 1%):
  pass.

Power
-----

The partition's power rose by 0.30 mW over signoff-8 (42.29 mW), which is the
cost of the reset drivers: 869 drivers sized to eight times the unit strength
where 633 were, with their larger input loads on the reset synchronizers'
trees. The block's total moved by 0.04 mW, since the top's own cells fell by
1.2 mW in the new top layout. The 2% target of release 1.3 is still missed
(+4.5% and +3.4%); the framer's held words and the lane FIFO's window count
remain the main cost (runs/signoff-8.rst).

Mutants
-------

The survivors are those of signoff-8, with the same lines: partition 16
(shown equivalent, runs/signoff-8.rst), 19 and 28 (not visible at the top's
pins), and top 100, the threshold copy gate of one slice stuck open, which the
RTL assertion on the gate's load condition catches in the bench while the
mutation check, which reads the RTL without assertions, does not. The top's
draw set aside mutants 22, 24 and 25 by the command's rule and drew others.

Extra DRC
---------

The kit's extra rules ran in windows (scripts/drc_extra.py) on this run's
partition GDS: 0 markers, 12 windows (4 x 3), 4 jobs, 28 minutes, all
complete. The top's GDS of this run was started in 12 x 4 windows with 6 jobs
at 17:55 and ended at 19:29 with 0 markers in all 48 windows; it is
recorded with the release run (runs/release-5.rst).
