make signoff after the scan feed delays
=======================================

The top got two delay cells on each of the 40 feeds into the partitions'
``scan_in`` pins (runs/flat-timing-1.rst). ``make signoff`` then ran on a
clean checkout of commit c7f2269 with ``--record``: the partition's stages
were found unchanged by their content sums, the top was rebuilt from the
clock tree on, and both sign-off runs and the own checks followed. It took
about 30 minutes at 8 threads. Report excerpts are in runs/reports/.

============ ============================== =========== ==========
level        verdict                        setup WNS   hold WNS
============ ============================== =========== ==========
trg_lane     SIGNOFF PASS, 28 checks passed +0.675 ns   +0.105 ns
trg_top      SIGNOFF PASS, 30 checks passed +0.150 ns   +0.127 ns
============ ============================== =========== ==========

``record`` was not judged because the run wrote the figures
(runs/signoff.csv is from this run). The top's setup slack fell from +0.210 to
+0.150 ns on a command decoder path that moved with the new layout.

Own checks on the routed data:

===================== =====================================================================
check                 result
===================== =====================================================================
flat timing           func passes at both corners (setup +0.025 ns slow, hold +0.046 ns
                      fast); shift hold fails, -1.090 ns slow and -0.689 ns fast
lane table            48 items passed (runs/lane_table.rst): capture setup +0.614 ns and
                      hold +0.339 ns at slow at worst, insertion 0.891 ns, skew 0.006 ns,
                      spread 0.182 ns
core clock tree       22,889 flops; insertion 2.878 ns slow and 1.376 ns fast, skew 0.543 ns
                      slow and 0.292 ns fast: passed
top floorplan         outline 2.13:1, utilization 55.2%, channels 36.8 um, SRAM pins south,
                      ports on their edges, nothing on TopMetal2: passed
scan shift            all 10 partition chains and all 56 top chains: passed
reset check           passed
===================== =====================================================================

The design is therefore not signed off: both levels give SIGNOFF PASS, and
the flat shift-mode hold misses stand in signoff/pending.
