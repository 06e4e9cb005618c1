Signoff-14: both levels on the flow after release 1.4
=====================================================

We ran the sign-off of both levels on the layout that the flow of this
commit series makes, on 2026-12-23. The layout came from ``make signoff``
(18:27 to 18:33: the partition, its views and the top were up to date from
``make lane-final lane-views top-gds`` of 16:00, so only the views and the
pictures were made again). The sign-off command then ran on commit 021bbf1,
with signoff/pending emptied and the partition's figures just written to
runs/signoff.csv, both committed with this record:

* ``signoff run signoff/trg_lane.toml -j 8 --out build/signoff/trg_lane``,
  18:46 to 18:57;
* ``signoff run signoff/trg_top.toml -j 8 --out build/signoff/trg_top
  --record``, 18:57 to 19:38;
* ``make check-routed`` (own checks, views check, equivalence of the routed
  top), 19:38 to 19:41;
* ``make check-routed-faults`` on the same build, 20:05 to 20:07: every own
  check failed on its bad input, the views check failed on its fault and the
  equivalence proof found the planted OR (runs/reports/signoff-14_faults.txt).

A first partition run of the same layout with ``--record`` (18:33 to 18:44,
at 1727f07 with the committed views of release 1.4) wrote the
partition's figures and failed only ``rebuilt``, since the views were then
released (1d99f38). The second partition run above passed ``rebuilt`` and
``record``. Excerpts: runs/reports/signoff-14_trg_lane.txt,
runs/reports/signoff-14_trg_top.txt and runs/reports/signoff-14_own_checks.txt.
It was not run with ``--release`` and not on a clean checkout.

Result
------

.. code-block:: text

   SIGNOFF PASS trg_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS trg_top: 32 passed; not applicable: frozen, record
   own checks: all passed
   check views: all passed
   top-eq: EQUIVALENT (exit 0)
   own checks on their faults: every one failed, the views check failed, top-eq-fault found the planted OR

Causes and fixes
----------------

* Crosstalk. The partition's reset trees were built by the placed repair as
  buffer chains whose leaf nets spread over 140 to 265 um. The partition now
  builds its core and lane reset trees by location, with leaves of four pins
  and a reach of 200 um, with the same scripts as the top (618c683).
  check-crosstalk: 0 nets at both levels (2 in the partition in signoff-12).
* Planted shift fault. One scan shift from one stop point made the S2
  finder's ``word_never_far_ahead`` fire on the faulty RTL in 7 of 40 seeds
  (scratch runs of the ``core_reset`` case). The fault shows only when a
  partition still sends slow sums in the first scan edges, which depends on
  where in the tick the clocks stop. The case now runs three shifts in
  mid-traffic, each stopping the clocks at a random point of the tick: on the
  faulty RTL it failed for seeds 1 to 24 in 18 runs, seed 1 included, and on
  the RTL it passed in 24 of 24. The top's ``faults`` check caught 21 of 21.
* Partition mutants. The partition has a testbench of its own at its ports
  (tb/trg_lane_tb.sv, runs/lane-bench-1.rst), which checks every hit record
  field, the channel order within a tick, the watermark, hit_live, the hit
  credit, the slow sums and every register read. Mutants: 26 of 30 and 20 of
  20 (25 and 20 in signoff-12); the peak-bit survivor is caught.
* Lane 1 spread. The top's repairs had sized the lane input buffers apart and
  put hold buffers on most lane port nets. Each input buffer is now one held
  cell under its pin (6d82cc7). Worst spread 0.033 ns at the slow corner
  (0.201 ns in signoff-12).
* Top setup. With these changes the top's flow read -0.214 ns of slow setup
  on the S2 finder's partition 3 assembly: the path ran about 900 um from the
  finder's control logic to the assembly beside partition 3, over a chain of
  repair inverters, and its capture flop sat 0.57 ns earlier in the clock
  tree than its launch flop. The top's global placement is now timing-driven
  (26a1041), and the flow's report reads +0.260 ns.

Figures
-------

============================== =============== ===============
figure                         signoff-12      signoff-14
============================== =============== ===============
setup slack, partition         +0.133 ns       +0.237 ns
hold slack, partition          +0.085 ns       +0.124 ns
setup slack, top               +0.080 ns       +0.266 ns
hold slack, top                +0.165 ns       +0.164 ns
cell area, partition           445,735 um2     464,655 um2
cell area, top                 1,002,910 um2   974,955 um2
wire length, partition         2.435 m         2.489 m
wire length, top               4.357 m         4.417 m
power, partition               41.01 mW        42.06 mW (own bench)
power, block                   201.83 mW       205.67 mW
crosstalk nets                 2 / 0           0 / 0
worst lane spread, slow        0.201 ns        0.033 ns
partition mutants              25 of 30        26 of 30
top faults caught              20 of 21        21 of 21
============================== =============== ===============

What moved and stays open
-------------------------

* Power. The partition's sign-off power now comes from its own bench's
  workload run, not from the top's, so the two columns do not compare. On the
  top's workload, the same partition layout gave 41.57 mW (a partition run of
  this layout at 26a1041 with the top's bench, build/check/lane_pre, ended
  16:46), 2.04% above release 1.2's 40.74 mW against the 2% target. The
  block's 205.67 mW counts four copies at the own bench's 42.06 mW; with the
  top's own cells at 37.43 mW (the top run of the same layout at 26a1041,
  build/check/top_pre, ended 18:04)
  and four copies at 41.57 mW it would be 203.7 mW (1.2% above 201.31 mW).
  Neither power figure meets the 2% target as sign-off reports it.
* The partition's cell area rose by 4.2% and its wire length by 2.2% with the
  reset trees of four-pin leaves.
* The lane table's hold slack fell from 0.399 to 0.361 ns at the slow corner,
  still far above zero (runs/lane_table.rst).
* The partition's four mutant survivors cannot show at its ports
  (runs/lane-bench-1.rst).
