# Marudi-TRG

Marudi-TRG is the S1/S2 event trigger of a TPC readout SoC, built on IHP
SG13G2. It reads four forwarded-clock ADC lanes of 16 channels each at
125 MHz, finds hits on every channel, counts S1 coincidences, locates S2 light
on the 8x8 array of top tiles, pairs each S2 with the S1s that fit its drift
time, and sends 64-bit records to the readout controller on a 133 MHz core
clock. It is built in two levels: the lane partition `trg_lane`, placed four
times, and the top `trg_top` with the trigger logic and three SRAMs (11 SRAMs
in all).

![Placed lane partition](runs/trg_lane_placed.png)

The design is **not signed off**. Both levels give SIGNOFF PASS from the
sign-off command on their routed layouts (runs/signoff-3.rst), but the
project's own flat timing check still fails hold in shift mode across each
partition's lane FIFO, where the top delivers the scan clock to the two clock
pins of a partition about 1 ns apart (signoff/pending).

## Targets and results

Figures from the runs named in the last column (records in runs/). Timing is
from the sign-off command at the slow (1.08 V, 125 C) and fast corners with
extracted parasitics, 5% derates and the specification's uncertainty, unless
the run says otherwise. The RTL is frozen at commit ed3b228.

| target | specification | measured | run |
|---|---|---|---|
| partition cells | 17,000 (estimate) | 19,083 logic cells, 4,307 flops | signoff-3 |
| top cells | 15,000 (estimate) | 42,588 logic cells, 7,544 flops | signoff-3 |
| hit FIFO depth | 8 to 32 | 8 | first-synthesis |
| partition outline | about 830 x 1,140 um | 880 x 1,239.84 um | lane-placement-2 |
| block outline | about 2.5:1, 53% | 3,750.72 x 1,758.96 um (2.13:1), 55.2% | signoff-3 |
| channels between partitions | at most 40 um | 36.8 um | signoff-3 |
| setup slack, partition | 0 or more | +0.675 ns | signoff-3 |
| hold slack, partition | 0 or more | +0.105 ns | signoff-3 |
| setup slack, top | 0 or more | +0.150 ns | signoff-3 |
| hold slack, top | 0 or more | +0.127 ns | signoff-3 |
| flat timing across both levels | 0 or more | func: setup +0.025 ns, hold +0.046 ns; shift: hold -1.090 ns slow, -0.689 ns fast (open) | signoff-3 |
| lane capture slack | 0.15 ns (zero slack against the narrowed eye) | worst lane, flat: setup 0.614 ns, hold 0.339 ns slow; 0.628 / 0.595 ns fast | signoff-3 (runs/lane_table.rst) |
| lane clock insertion, from the block pin | at most 1.2 ns | 0.891 ns slow, 0.383 ns fast | signoff-3 (runs/lane_table.rst) |
| lane capture skew | 0.2 ns | 0.006 ns slow, 0.003 ns fast | signoff-3 (runs/lane_table.rst) |
| pin-to-flop spread in a lane | 0.3 ns | 0.182 ns slow, 0.065 ns fast | signoff-3 (runs/lane_table.rst) |
| core clock insertion, flat | at most 5.1 ns | 2.878 ns slow, 1.376 ns fast | signoff-3 |
| core clock skew, flat | 0.7 ns | 0.543 ns slow, 0.292 ns fast | signoff-3 |
| hit port to S1 counter | at most 5 cycles | 3 | signoff-3 (bench) |
| merge throughput | 1.0 hit a cycle | 1.0000, one input alone and all four | signoff-3 (bench) |
| scan chains | at most 500 flops | 471 (partition), 472 (top), all shifted through | signoff-3 |
| static IR drop | 1.5% a level | 0.082% partition, 0.206% top | signoff-3 |
| DRC, LVS, antenna | clean | 0 markers, LVS clean, 0 antenna violations at both levels (extra and density rules not run) | signoff-3 |
| coverage | 90% of lines and branches | 99.6% / 98.5% partition, 99.1% / 98.0% top | signoff-3 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 18 of 20 partition, 30 of 30 and 16 of 20 top | signoff-3 |

## Status

Closed:

- Specification (doc/interface.rst), plan with floorplan, clocking and the
  derived sizes (doc/plan.rst), and the design review table
  (doc/design_review.rst).
- Full RTL of both levels with all 11 SRAMs behind wrappers. The RTL is
  frozen at commit ed3b228.
- Testbench and reference model: twelve runs, every record checked.
- Constraints by mode, layout scripts for both levels, GDS of both levels, and
  SIGNOFF PASS at both levels.

Open:

- Flat hold in shift mode across each partition's lane FIFO (signoff/pending).
- The top is 2.8 times its cell estimate (42,588 logic cells). The S2 finder
  alone has about 21,000, most of them the registers and multiplexers that
  hold the 64 slow sums of a tick. The top's band therefore needs about
  500 um, and the block is 2.13:1 instead of 2.5:1.
- The kit's extra DRC rules and the density rules were not run at either
  level, and no metal fill was added.
- The hand-off views (LEF, Liberty by corner, GDS, netlist, SPEF, SDC) are
  built under build/ by the flow, but no make target collects them yet.
- The core clock skew, flat, is 0.543 ns against 0.7 ns; with 5% derates the
  top's own spread reads 0.70 ns at the slow corner, which leaves no margin.

## Using the repository

    make ci          # the test command: what continuous integration runs
    make signoff     # both levels to GDS, both sign-off runs and the own checks

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, takes the lane partition from RTL to its routed views
(synthesis, floorplan, scan, placement, clock tree, routing) with its
floorplan and scan check, proves the placed netlist equal to the RTL, and runs
the early sign-off check on the placed partition and on the top's synthesized
netlist. `make signoff` rebuilds both levels from a clean checkout to GDS, runs
the sign-off command whole on the partition and then on the top, and the
project's own checks (flat timing across both levels, the lane table, the core
clock tree, the top floorplan, a scan shift through every chain, and a
four-state reset check) on the routed data.

The project needs:

- the sign-off command `signoff`, which judges every level and is the only
  sign-off,
- OpenROAD-flow-scripts with its IHP SG13G2 platform, and the IHP SG13G2 PDK,
- OpenROAD, KLayout, Verilator and Yosys,
- the synthesis, layout, simulation and equivalence tools listed in
  tools/README.rst, which also says which tool runs each step.

## Repository

| folder | contents |
|---|---|
| rtl/ | RTL: lib/ (wrappers of kit cells and SRAMs), lane/ (partition), top/ |
| tb/ | testbench and reference model |
| tests/cases/ | the bad inputs that show each own check failing |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and repair scripts by level |
| scripts/ | the project's own checks |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's limits and open items |
| designs/ | design descriptions for the sign-off command |
| doc/ | interface specification, plan, design review |
| runs/ | run table, run records and pictures |
