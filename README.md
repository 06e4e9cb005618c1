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

The design is **not signed off**. Both levels are placed at full size with
scan stitched. Clock trees, routing, GDS and the whole sign-off run are the
next stage (see Status).

## Targets and results

Figures from the runs named in the last column (records in runs/). Slack is
setup at the slow corner (1.08 V, 125 C) with ideal clocks, 5% derates and the
specification's uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| lane partition cells | 17,000 (estimate) | 19,085 logic cells, 4,307 flops | first-synthesis |
| top cells | 15,000 (estimate) | 41,932 logic cells, 7,544 flops | top-placement-2 |
| hit FIFO depth | 8 to 32 | 8 | first-synthesis |
| partition outline | about 830 x 1,140 um | 880 x 1,239.84 um, 51.7% | lane-placement-2 |
| block outline | about 2.5:1, 53% | 3,750.72 x 1,758.96 um (2.13:1), 52.5% planned | top-placement-2 |
| channels between partitions | at most 40 um | 36.8 um | top-placement-2 |
| placed setup slack, partition | within 5% of 7.5 ns | +0.122 ns | lane-placement-2 |
| placed setup slack, top | within 5% of 7.5 ns | +0.010 ns | top-placement-2 |
| band cut use | under 70% | 46.5% at most | top-placement-2 |
| scan chains | at most 500 flops | 471 (partition), 472 (top) | lane-placement-2, top-placement-2 |
| equivalence, placed partition | proved | equivalent | lane-placement-2 |
| merge throughput | 1.0 hit a cycle | see runs/ | bench |
| hit port to S1 counter | at most 5 cycles | see runs/ | bench |
| lane capture slack, insertion, skew, spread | 0.15 / 1.2 / 0.2 / 0.3 ns | not measured yet (no clock tree) | |
| core clock insertion and skew | 5.1 / 0.7 ns | not measured yet (no clock tree) | |
| static IR drop | 1.5% a level | not measured yet | |

## Status

Closed:

- Specification (doc/interface.rst), plan (doc/plan.rst) and the review table
  (doc/design_review.rst).
- Full RTL of both levels, with all 11 SRAMs behind wrappers.
- Constraints for the functional and shift modes of both levels.
- Both levels placed on the planned floorplan, with timing repair at
  placement and scan stitched.

Open:

- Clock trees, routing, GDS, hand-off views and the whole sign-off run.
- The top is 2.8 times its cell estimate. The S2 finder alone has 22,042
  logic cells, most of them the multiplexers that hold the 64 slow sums of a
  tick. Its placement needs a band of about 500 um, so the block is 2.13:1
  instead of 2.5:1.
- signoff/pending lists every sign-off item that is run and not met.

## Using the repository

    make ci          # the test command: what continuous integration runs
    make all         # both levels through placement, with timing reports

`make ci` runs the sign-off command's lock, design and bench checks on both
levels, takes the lane partition from RTL through synthesis, floorplan, scan,
placement and timing repair, checks the floorplan and scan chains, proves the
placed netlist equal to the RTL, and runs the early sign-off check on the
placed partition and on the top's synthesized netlist.

The project needs:

- the sign-off command `signoff`, which judges every level and is the only
  sign-off,
- OpenROAD-flow-scripts with its IHP SG13G2 platform, and the IHP SG13G2 PDK,
- OpenROAD, Verilator and Yosys,
- the synthesis, layout, simulation and equivalence tools listed in
  tools/README.rst, which also says which tool runs each step.

## Repository

| folder | contents |
|---|---|
| rtl/ | RTL: lib/ (wrappers of kit cells and SRAMs), lane/ (partition), top/ |
| tb/ | testbench and reference model |
| tests/ | test inputs (cases/) and the bad inputs that show checks failing (faults/) |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement and repair scripts by level |
| scripts/ | the project's own checks |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's limits and open items |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, plan, review table |
| runs/ | run table, run records and pictures |
