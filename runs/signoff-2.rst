Sign-off of both levels, repeated on the same layouts
=====================================================

After runs/signoff-1.rst the partition's stale open-item row was removed and
the recorded figures were committed (commit 759eb7c). The sign-off command
then ran again, whole, on the partition and then on the top, on the layouts
that the clean build of signoff-1 had made. Excerpts of both reports are in
runs/reports/.

============ ============================== =========== ========== ======================
level        verdict                        setup WNS   hold WNS   time
============ ============================== =========== ========== ======================
trg_lane     SIGNOFF PASS, 29 checks passed +0.675 ns   +0.105 ns  10.5 minutes
trg_top      SIGNOFF PASS, 31 checks passed +0.210 ns   +0.127 ns  19.5 minutes
============ ============================== =========== ========== ======================

The top's ``levels`` check read the partition's passing run on the same GDS,
and ``record`` found every main figure within 2% of runs/signoff.csv.

Other figures of the two runs:

=============================== =============== ===============
figure                          trg_lane        trg_top
=============================== =============== ===============
logic cells                     19,083          42,588
placed cells                    24,427          55,713
utilization                     58.7%           84.1% (with the partitions)
power at the workload           60.5 mW         306.8 mW
static IR drop                  0.082%          0.206%
clock skew (own registers)      0.402 ns        0.416 ns
router violations, DRC markers  0, 0            0, 0
line and branch coverage        99.6%, 98.5%    99.1%, 98.0%
mutants caught, all / control   28 of 30 / 18   30 of 30 / 16
=============================== =============== ===============

Left out by both runs: the kit's extra DRC rules and the density rules
(``decks.extra_rules = false``), and flat timing across the levels, which the
sign-off command does not judge. The project's own flat timing check failed on
hold at the boundary (runs/flat-timing-1.rst), so the design is not signed
off yet.
