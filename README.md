# Marudi-TRG

Marudi-TRG is the S1/S2 event trigger of a TPC readout SoC, built on IHP
SG13G2. It reads four forwarded-clock ADC lanes of 16 channels each at
125 MHz, finds hits on every channel, counts S1 coincidences, locates S2 light
on the 8x8 array of top tiles, pairs each S2 with the S1s that fit its drift
time, and sends 64-bit records to the readout controller on a 133 MHz core
clock. It is built in two levels: the lane partition `trg_lane`, placed four
times along the south edge, and the top `trg_top` with the trigger logic and
three SRAMs in the band above them (11 SRAMs in all).

![Routed block: the top with its four partitions, Metal2 and up](runs/trg_top_routed.png)

The design is **signed off** at commit c1badbc, tagged v1.1: one
`make signoff SIGNOFF_ARGS=--release` from a clean checkout gave SIGNOFF PASS
at both levels, with the record compared and nothing open, and every own
check of the project passed (runs/release-2.rst). Release 1.1 differs from
1.0 (commit 119b1ca, tagged v1.0, runs/release-1.rst) only in how the
partition's shift constraints carry the test clock window, and in the layout
that follows from it. The kit's extra DRC rules and its density rules are
outside that run (see Open).

## Targets and results

Figures from the run named in the last column (records in runs/). Timing is
from the sign-off command at the slow (1.08 V, 125 C) and fast corners with
extracted parasitics, 5% derates and the specification's uncertainty, in both
modes, unless the row says otherwise. The RTL is frozen at commit ed3b228.

| target | specification | measured | run |
|---|---|---|---|
| partition cells | 17,000 (estimate) | 19,083 logic cells, 4,307 flops | release-2 |
| top cells | 15,000 (estimate) | 42,127 logic cells, 7,545 flops (2.8 times the estimate) | release-2 |
| hit FIFO depth | 8 to 32 | 8 | first-synthesis |
| block outline | about 2.5:1, 53% | 4,075.20 x 1,641.78 um (2.48:1), 53.1% (band 56.1%) | release-2 |
| block die area | at most 6,700,000 um2 | 6,690,582 um2 | release-2 |
| partition outline | at most 1,100,000 um2, 53% | 960 x 1,137.78 um, 1,092,269 um2 | release-2 |
| channels between partitions | at most 40 um | 38.4 um | release-2 |
| setup slack, partition | 0 or more | +0.573 ns | release-2 |
| hold slack, partition | 0 or more | +0.118 ns (func and shift, fast) | release-2 |
| setup slack, top | 0 or more | +0.384 ns | release-2 |
| hold slack, top | 0 or more | +0.162 ns | release-2 |
| flat timing across both levels | 0 or more | func: setup +0.383 ns (slow), hold +0.091 ns (fast); shift: hold +0.202 ns (slow), +0.091 ns (fast) | release-2 |
| lane capture slack | 0.15 ns (zero slack against the narrowed eye) | worst lane, flat: setup 0.634 ns, hold 0.429 ns slow; 0.635 / 0.636 ns fast | release-2 (runs/lane_table.rst) |
| lane clock insertion, from the block pin | at most 1.2 ns | 0.861 ns slow, 0.362 ns fast | release-2 (runs/lane_table.rst) |
| lane capture skew | 0.2 ns | 0.005 ns slow, 0.003 ns fast | release-2 (runs/lane_table.rst) |
| pin-to-flop spread in a lane | 0.3 ns | 0.127 ns slow, 0.047 ns fast | release-2 (runs/lane_table.rst) |
| core clock insertion, flat | at most 5.1 ns | 3.575 ns slow, 1.587 ns fast | release-2 |
| core clock skew, flat | 0.7 ns | 0.258 ns slow, 0.222 ns fast | release-2 |
| hit port to S1 counter | at most 5 cycles | 3 | release-2 (bench) |
| merge throughput | 1.0 hit a cycle | 1.0000, one input alone and all four | release-2 (bench) |
| scan chains | at most 500 flops | 471 (partition), 472 (top), all 66 shifted through | release-2 |
| static IR drop | 1.5% a level | 0.112% partition, 0.082% top | release-2 |
| DRC, LVS, antenna | clean | 0 markers with the kit's main rules, LVS clean, 0 antenna violations at both levels | release-2 |
| hand-off views against flat timing | 1% or 5 ps | every port side of both levels, largest difference 12.1 ps (within 1%) | release-2 |
| coverage | 90% of lines and branches | 100% / 99.5% partition, 99.1% / 98.0% top | release-2 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 18 of 20 partition, 30 of 30 and 16 of 20 top | release-2 |

## Status

Closed:

- Specification (doc/interface.rst), plan with the outline, clocking and the
  derived sizes (doc/plan.rst), design review with the review of the changes
  (doc/design_review.rst), and integration notes (doc/integration.rst).
- Full RTL of both levels with all 11 SRAMs behind wrappers, frozen at commit
  ed3b228 and unchanged since.
- Testbench and reference model: twelve runs, every record checked, with the
  directed cases of the design review, each seen to fail on a planted fault.
- Outline at 2.48:1 within both die-area goals, and the test clock budgeted
  between the levels, so that flat timing passes in both modes. The window of
  the test clock stands in the partition's shift constraints as clock
  uncertainty on the lane FIFO's crossing flops, with no timing exception
  (runs/release-2.rst).
- Hand-off views of both levels (`make views`), with LEF and Liberty
  committed under views/ and checked against flat routed timing.

Open:

- The kit's extra DRC rules and its density rules are not part of the
  sign-off runs (a release over 10,000 cells leaves the extra rules out), and
  the released GDS carries no metal fill. Run alone on the GDS of release
  1.1, the extra rules found nothing on the partition. On the top, the grid
  table gave 1,536 off-grid Metal1 pin shapes inside the kit's single-port
  SRAMs, which come from the kit's own SRAM layout, and the extra rules had
  not finished after 3 h 50 min, so they stay unchecked on the 1.1 top (the
  1.0 top gave none, runs/drc-extra-1.rst; runs/drc-extra-2.rst). The
  density rules fail on every metal layer and on
  Activ. The integration notes say what the SoC's fill must cover.
- The window's clock uncertainty holds for every path into the crossing
  flops' clock pins, so the scan inputs of five synchronizer first stages,
  which come from lane flops, are padded for a window they do not see.
- The top is 2.8 times its cell estimate (42,127 logic cells). The S2 finder
  alone has about 21,000, most of them the registers and multiplexers that
  hold the 64 slow sums of a tick.
- A lane that stops for less than its 16-cycle watchdog stays live with its
  ticks behind until the SoC resets it (design review V1).

## Building the design and its views

    make ci          # the test command: what continuous integration runs
    make signoff     # both levels to GDS, their views, both sign-off runs and the own checks
    make views       # the hand-off views of both levels under build/views, with a manifest
    make check-views # each level's LEF and Liberty timed in a wrapper against flat routed timing
    make check-routed-faults   # after make signoff: each own check run once on its bad input

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, takes the lane partition from RTL through placement
with its floorplan and scan check, proves the placed netlist equal to the RTL,
writes its views, and runs the early sign-off check on the placed partition
and on the top's synthesized netlist. `make signoff` rebuilds both levels from
a clean checkout to GDS, writes the hand-off views and the routed pictures,
runs the sign-off command whole on the partition and then on the top, and the
project's own checks on the routed data: flat timing across both levels in
both modes, the lane table (runs/lane_table.rst, written by
scripts/lane_table.tcl), the core clock tree, the clock window at the
partition pins, the top floorplan, a scan shift through every chain, a
four-state reset check, and the check of the views. `SIGNOFF_ARGS=--record`
writes runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars.

The hand-off views are GDS (the top's merged with its partitions, SRAMs and
cells), abstract LEF, Liberty at the slow, typical and fast corners (each
written with one corner loaded), netlists with and without supply pins, SPEF
of each corner and the SDC of each mode. The LEF and Liberty of both levels
are committed under views/ and sign-off holds them to the ones just built.
The integration notes (doc/integration.rst) say how to place, supply, clock,
test and time the block.

The project needs:

- the sign-off command `signoff`, which judges every level and is the only
  sign-off,
- OpenROAD-flow-scripts with its IHP SG13G2 platform, and the IHP SG13G2 PDK,
- OpenROAD, OpenSTA, KLayout with its Python module, Verilator and Yosys,
- the synthesis, layout, simulation and equivalence tools listed in
  tools/README.rst, which also says which tool runs each step.

## Repository

| folder | contents |
|---|---|
| rtl/ | RTL: lib/ (wrappers of kit cells and SRAMs), lane/ (partition), top/ |
| tb/ | testbench and reference model |
| tests/cases/ | the bad inputs and planted faults that show each check failing |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, repair, extraction, views and picture scripts |
| scripts/ | the project's own checks |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the specification's limits and open items |
| views/ | the released LEF and Liberty of both levels (generated by `make views`) |
| designs/ | design descriptions for the sign-off command |
| doc/ | interface specification, plan, design review, integration notes |
| runs/ | run table, run records, report excerpts and pictures |
