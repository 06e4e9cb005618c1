Runs
====

One row a run that decided something, newest last. Figures come from the
run's own reports. Slack is at the slow corner with 5% derates and the
specification's uncertainty, in ns.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area um2
     - record
   * - first-synthesis
     - trg_lane
     - synthesis
     - +0.009 (estimate)
     - --
     - --
     - --
     - --
     - 343,895 (logic)
     - first-synthesis.rst
   * - lane-placement-1
     - trg_lane
     - placement, no repair
     - -1.53
     - -34.68
     - -0.65
     - --
     - --
     - --
     - lane-placement-1.rst
   * - top-placement-1
     - trg_top
     - placement, no repair
     - -2.65
     - -2,581
     - -0.68
     - --
     - --
     - 744,990 (logic)
     - top-placement-1.rst
   * - lane-placement-2
     - trg_lane
     - placement with repair
     - +0.122
     - 0
     - -0.650
     - --
     - --
     - --
     - lane-placement-2.rst
   * - top-placement-2
     - trg_top
     - placement with repair
     - +0.010
     - 0
     - -0.677
     - --
     - --
     - 678,231 (logic)
     - top-placement-2.rst
   * - lane-route-1
     - trg_lane
     - GDS, whole sign-off
     - +0.675
     - 0
     - +0.105
     - about 3,900 (adjusted capacity), detailed route clean
     - 0
     - 475,233
     - lane-route-1.rst
   * - top-route-1
     - trg_top
     - GDS, whole sign-off
     - +0.210
     - 0
     - +0.127
     - 168 on 166 edges after repair, detailed route clean
     - 0
     - 942,180
     - top-route-1.rst
   * - signoff-1
     - both
     - make signoff from a clean checkout
     - +0.210
     - 0
     - +0.105
     - as the route runs
     - 0
     - --
     - signoff-1.rst
   * - signoff-2
     - both
     - SIGNOFF PASS at both levels
     - +0.210
     - 0
     - +0.105
     - as the route runs
     - 0
     - --
     - signoff-2.rst
   * - signoff-3
     - both
     - SIGNOFF PASS at both levels, flat shift hold open
     - +0.150
     - 0
     - +0.105
     - as the route runs
     - 0
     - 940,420 (top)
     - signoff-3.rst
   * - extraction-1
     - both
     - the flow's extraction against sign-off's, on the signoff-3 layouts
     - +0.149 (top, sign-off)
     - 0
     - +0.127
     - --
     - --
     - --
     - extraction-1.rst
   * - outline-2
     - both
     - GDS on the 2.48:1 outline, working tree, eight iterations
     - +0.164 (top, flow)
     - 0
     - +0.121 (partition, flow)
     - detailed route clean
     - 0
     - --
     - outline-2.rst
   * - signoff-4
     - both
     - SIGNOFF PASS at both levels from a clean checkout; view check failed on one port
     - +0.218
     - 0
     - +0.118
     - detailed route clean
     - 0
     - 951,996 (top)
     - signoff-4.rst
   * - release-1
     - both
     - SIGNOFF PASS at both levels with --release, every own check passed, v1.0
     - +0.153
     - 0
     - +0.118
     - detailed route clean
     - 0
     - 948,173 (top)
     - release-1.rst
   * - signoff-5
     - both
     - test clock window as clock uncertainty; SIGNOFF PASS at both levels with the record written, every own check passed
     - +0.384
     - 0
     - +0.118
     - detailed route clean
     - 0
     - 952,391 (top)
     - release-2.rst
   * - release-2
     - both
     - SIGNOFF PASS at both levels with --release from a clean checkout, every own check passed, v1.1
     - +0.384
     - 0
     - +0.118
     - detailed route clean
     - 0
     - 952,391 (top)
     - release-2.rst
   * - power-1
     - both
     - power of release-2 by unit and class, enable activity of the register banks
     - --
     - --
     - --
     - --
     - --
     - --
     - power-1.rst
   * - gating-1
     - both
     - trees through the clock gates, first gated layouts, outline, drivers of reset nets and block inputs
     - --
     - --
     - --
     - --
     - --
     - --
     - gating-1.rst
   * - signoff-6
     - both
     - version 1.2 with the record written; SIGNOFF PASS on the partition, the top failed only its planted-fault check; partition 40.74 mW, block 200.71 mW
     - +0.240 (partition), +0.324 (top)
     - 0
     - +0.091
     - detailed route clean
     - 0
     - 1,005,190 (top)
     - signoff-6.rst
   * - signoff-7
     - trg_top
     - version 1.2 on the outline of 1,626.66 um with the reset cone's repeaters and strong drivers, record renewed; SIGNOFF PASS, 32 checks; every own check passed, crosstalk 0 at both levels; block 201.31 mW
     - +0.332
     - 0
     - +0.164
     - detailed route clean
     - 0
     - 1,023,010
     - signoff-7.rst
   * - release-3
     - both
     - release 1.2: make signoff SIGNOFF_ARGS=--release on a clean checkout of ea1c3a2 with build/ empty; SIGNOFF PASS at both levels (31 and 33 checks, record compared), every own check passed and failed on its bad input; partition 40.74 mW, block 201.31 mW
     - +0.240 (partition), +0.332 (top)
     - 0
     - +0.091
     - detailed route clean
     - 0
     - 1,023,011 (top)
     - release-3.rst
   * - lane-stop-1
     - trg_lane
     - bench and the review's partition bench
     - --
     - --
     - --
     - --
     - --
     - --
     - lane-stop-1.rst
   * - signoff-8
     - both
     - record of release 1.3: make signoff SIGNOFF_ARGS=--record; SIGNOFF PASS in the partition (30 checks), the top failed only its faults check on two stale fault patches, remade; every own check passed but the partition's views in the shift mode (scan_in[1], 2.5 ns pessimistic); partition 42.29 mW, block 208.17 mW
     - +0.331 (partition), +0.364 (top)
     - 0
     - +0.115
     - detailed route clean
     - 0
     - 1,008,273 (top)
     - signoff-8.rst
   * - release-4
     - both
     - release 1.3: make signoff SIGNOFF_ARGS=--release on a clean checkout of 572ddb0 with build/ empty; SIGNOFF PASS at both levels (31 and 33 checks, record compared); own checks passed but the partition's shift views (scan_in[1], +2503 ps), and the crosstalk check passed on its bad input; partition 42.29 mW, block 208.17 mW
     - +0.331 (partition), +0.364 (top)
     - 0
     - +0.115
     - detailed route clean
     - 0
     - 1,008,300 (top)
     - release-4.rst
   * - signoff-11
     - both
     - record of release 1.3 renewed: make signoff SIGNOFF_ARGS=--record at b68ceee, then the views released and lock and rebuilt passed alone; every other check passed at both levels, every own check passed (views of the partition's shift mode within 4.8 ps, reset x, crosstalk 0 at both levels with held nets counted); partition 42.59 mW, block 208.21 mW
     - +0.330 (partition), +0.356 (top)
     - 0
     - +0.090
     - detailed route clean
     - 0
     - 1,001,099 (top)
     - signoff-11.rst
   * - signoff-12
     - both
     - release 1.4, first sign-off: make signoff SIGNOFF_ARGS=--record at d5c3071 on the new layout of both levels; every layout, timing and logic check passed at both levels; failed: partition mutants (25 of 30), rebuilt before the views release, the top's faults on the shift case of that bench; own checks passed but crosstalk (2 nets in the partition); partition 41.01 mW, block 201.83 mW
     - +0.133 (partition), +0.080 (top)
     - 0
     - +0.085
     - detailed route clean
     - 0
     - 1,002,911 (top)
     - signoff-12.rst
   * - signoff-13
     - both
     - release 1.4 on a clean checkout of 127f9cf: make signoff with the final bench; partition SIGNOFF OPEN (mutants), top failed only faults (the planted shift fault not caught); own checks passed but crosstalk (2 nets in the partition); figures equal to signoff-12's
     - +0.133 (partition), +0.080 (top)
     - 0
     - +0.085
     - detailed route clean
     - 0
     - 1,002,911 (top)
     - signoff-13.rst
   * - signoff-14
     - both
     - the layout after release 1.4 (reset trees by location in the partition, held lane input buffers and timing-driven placement at the top) at 021bbf1, with the partition's own bench: SIGNOFF PASS at both levels, top faults 21 of 21, partition mutants 26 of 30; own checks passed (crosstalk 0 nets at both levels, worst lane spread 0.033 ns), views check passed, routed top equivalent; partition 42.06 mW (own bench), block 205.67 mW, both over the 2% power target
     - +0.237 (partition), +0.266 (top)
     - 0
     - +0.124
     - detailed route clean
     - 0
     - 974,955 (top)
     - signoff-14.rst
   * - release-6
     - both
     - release 1.5: make signoff SIGNOFF_ARGS=--release on a clean clone of dbe1a83 (the layout of signoff-14): SIGNOFF PASS at both levels with lock, rebuilt and record passed, top faults 21 of 21, partition mutants 26 of 30; own checks passed, views check passed, routed top equivalent; every own check failed on its bad input; every figure equal to signoff-14's, GDS the same as a first clone's record by record; extra DRC 0 markers at both levels; partition 42.06 mW, block 205.67 mW, over the 2% power target
     - +0.237 (partition), +0.266 (top)
     - 0
     - +0.124
     - detailed route clean
     - 0
     - 974,955 (top)
     - release-6.rst
   * - power-2
     - trg_lane
     - the partition's power check on its own bench for release 1.4's layout (laid out again from 127f9cf): 41.49 mW against 42.06 mW for release 1.5's; 0.42 mW of the difference in the core clock tree, whose builder chose stronger buffers
     - --
     - --
     - --
     - --
     - --
     - --
     - power-2.rst
   * - signoff-15
     - both
     - make signoff SIGNOFF_ARGS=--record at aac0558 (the partition's core tree and lane FIFO branch aim at 0.15 ns of clock slew): partition 40.83 mW; rebuilt failed before the views release; the top's run did not take the partition's (LVS stopped for want of proof that the partition is clean, and power counted it by its Liberty alone, 37.41 mW), cause not found, not seen in signoff-16; own checks passed (crosstalk 0 nets at both levels); views check failed, the partition's model reading the core clock about 27 ps late through a 700 um wire from the core_clk pin to the tree's root
     - +0.269 (partition), +0.612 (top)
     - 0
     - +0.119
     - detailed route clean
     - 0
     - 461,772 (partition)
     - power-3.rst
   * - signoff-16
     - both
     - make signoff SIGNOFF_ARGS=--record at 85d9270 (a buffer under the partition's core_clk pin starts the core tree): partition 40.86 mW, block 200.09 mW, both within 2% of release 1.2; every check passed but rebuilt (before the views release) and the top's levels, which follows it; lock and rebuilt passed at both levels after the views release; own checks passed, views check passed (largest difference 9.3 ps), routed top equivalent
     - +0.206 (partition), +0.530 (top)
     - 0
     - +0.095
     - detailed route clean
     - 0
     - 461,667 (partition), 967,616 (top)
     - power-3.rst
   * - release-7
     - both
     - release 1.6: make signoff SIGNOFF_ARGS=--release on a clean clone of 3d96fbe (the layout of signoff-16): SIGNOFF PASS at both levels with lock, rebuilt and record passed, top faults 21 of 21, partition mutants 26 of 30; own checks passed, views check passed, routed top equivalent; every own check failed on its bad input; every figure equal to signoff-16's, GDS the same record by record; extra DRC 0 markers at both levels, density rules failed unfilled as on release 1.1; partition 40.86 mW, block 200.09 mW, within the 2% power target
     - +0.206 (partition), +0.530 (top)
     - 0
     - +0.095
     - detailed route clean
     - 0
     - 967,616 (top)
     - release-7.rst
   * - signoff-17
     - both
     - make signoff SIGNOFF_ARGS=--record at 7e2b2d6 (the partition's shift constraints give the crossing flops' clock pins both setup and hold uncertainty; own check check-sdc): SIGNOFF PASS at both levels; runs/signoff.csv written again unchanged, views rebuilt equal to release 1.6's; own checks passed, check-sdc passed, views check passed, routed top equivalent; every own check failed on its bad input, check-sdc included; in the sign-off timer the lane-side receivers' shift setup now carries 1.5 ns of uncertainty and the core-side receivers' shift hold 0.05 ns (core-side hold +0.129 ns fast, from +0.179 ns)
     - +0.206 (partition), +0.530 (top)
     - 0
     - +0.095
     - detailed route clean
     - 0
     - 461,667 (partition), 967,616 (top)
     - signoff-17.rst
   * - release-8
     - both
     - release 1.7: make signoff SIGNOFF_ARGS=--release on a clean clone of 164c7c5 (signoff-17's layout with the mended shift constraints): SIGNOFF PASS at both levels with lock, rebuilt and record passed, top faults 21 of 21, partition mutants 26 of 30; check-sdc, own checks and views check passed, routed top equivalent; every own check failed on its bad input; every figure equal to release-7's, GDS the same as signoff-17's record by record; CI passed on a clean clone of 164c7c5 in 765 s
     - +0.206 (partition), +0.530 (top)
     - 0
     - +0.095
     - detailed route clean
     - 0
     - 461,667 (partition), 967,616 (top)
     - release-8.rst
