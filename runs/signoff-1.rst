make signoff from a clean checkout
==================================

``make signoff`` ran on a clean checkout of commit 012fe95 in a build folder
of its own: both levels from the RTL to GDS, the sign-off command on the
partition and then on the top, with ``--record``, and the project's own checks
on the routed netlists and the extracted parasitics. It took about 42 minutes at 8
threads (layout 6 minutes, partition sign-off 10, top sign-off 20, own checks
6).

The clean build reproduced the layouts of the development runs: the top's
figures equal those of runs/top-route-1.rst to the last digit.

Verdicts
--------

============ ================================== =================================================
level        verdict                            what failed
============ ================================== =================================================
trg_lane     FAIL, 28 checks passed             ``record``: its open-item row had no failure left
                                                once ``--record`` wrote the figures
trg_top      FAIL, 29 checks passed             ``levels``: the partition's run said FAIL
============ ================================== =================================================

The open-item row was removed and the figures committed (runs/signoff.csv),
and the two sign-off runs were repeated on the same layouts (runs/signoff-2.rst).

Own checks
----------

================== ======================================================================
check              result
================== ======================================================================
core clock tree    22,889 core flops, insertion 2.801 ns slow and 1.358 ns fast (5.1 ns),
                   skew 0.446 ns slow and 0.268 ns fast (0.7 ns): passed
reset check        every control output known and low in reset, ``cmd_ready`` high 4
                   cycles after release: passed
scan shift         every partition chain shifts through; the top's chains were not run,
                   because the check read the placed flow's chain report path
flat timing        func slow setup +0.067 ns, hold +0.186 ns; func fast hold -0.053 ns;
                   shift slow setup -1.163 ns and hold -0.977 ns, shift fast hold -0.661 ns
lane table         no rows: the check found no capture paths on the routed data
top floorplan      stopped on a database method this OpenROAD lacks, when it read the
                   routed wires
================== ======================================================================

The last three checks were written against the placed data and are being
taken to the routed data. The flat timing misses are listed in
signoff/pending with their figures until they are explained.
