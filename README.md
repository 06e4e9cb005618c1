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

The latest signed-off release is 1.2, which gates the clocks of the register
banks for power: one `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of its commit, with build/ empty, gave SIGNOFF PASS at both levels,
with the record compared and nothing open, every own check of the project
passed, and each own check failed on its bad input (runs/release-3.rst). Its
power at the typical corner is 30.8% under release 1.1 in the partition and
33.0% in the block. The kit's extra DRC rules, which the sign-off run leaves
out at this size, were run apart on the release GDS, and its density rules
still fail, since the block is handed over unfilled (see Open).

Release 1.3 (572ddb0) adds the lane-stop rules: a lane that stops for any
length leaves the live state and rejoins at its marks without a lane reset.
Its release run (runs/release-4.rst) gave SIGNOFF PASS at both levels with
the record compared and the routed top proved equal to its RTL, but it is
not signed off by the project's own standard: the partition's shift-mode
views miss the views check on one port side (scan_in[1], 2.5 ns), and the
crosstalk check passed on its bad input (see Open). The targets table below
still gives release 1.2's figures; 1.3's are in runs/signoff-8.rst and
runs/release-4.rst.

## Releases

| release | commit | sign-off run | change |
|---|---|---|---|
| 1.0 | 119b1ca | runs/release-1.rst | first release |
| 1.1 | c1badbc | runs/release-2.rst | test clock window carried as clock uncertainty in the partition's shift constraints, and the layout that follows from it |
| 1.2 | ea1c3a2 | runs/release-3.rst | clock gating of the register banks at both levels, outline derived again for the gated cells, strong drivers on reset nets and block inputs, repeaters on the top's reset cone |
| 1.3 | 572ddb0 | runs/release-4.rst | lane-stop rules (a stopped lane leaves live and rejoins at its marks without a lane reset), capture flops in a fixed array by the lane pins; not signed off: two own-check misses (see Open) |

## Targets and results

Figures of release 1.2 from its release run release-3 (records in runs/),
with release 1.1 (run release-2) in brackets where a figure moved.
Timing is from the sign-off command at the slow (1.08 V, 125 C) and fast
corners with extracted parasitics, 5% derates and the specification's
uncertainty, in both modes, unless the row says otherwise. Power is the
sign-off command's power check at the typical corner on the bench's
workload run.

| target | specification | measured | run |
|---|---|---|---|
| power, partition | 30% under release 1.1 (58.9 mW) | 40.74 mW, 30.8% under | release-3 |
| power, block | 30% under release 1.1 (300.3 mW) | 201.3 mW, 33.0% under (top's own cells 38.4 mW, against 64.9 mW) | release-3 |
| clock gates | every bank of 8 flops or more that loads under a condition and saves 4 flops' worth of edges | 2,740 of 4,315 flops behind 115 gates (partition), 4,766 of 7,545 behind 127 (top) | release-3 |
| partition cells | 17,000 (estimate) | 14,300 logic cells (sign-off's count, buffers and ties aside), 4,315 flops [19,083 and 4,307] | release-3 |
| top cells | 15,000 (estimate) | 39,653 logic cells, 7,545 flops [42,127], 2.6 times the estimate | release-3 |
| hit FIFO depth | 8 to 32 | 8 | first-synthesis |
| block outline | about 2.5:1, 53% | 3,940.80 x 1,626.66 um (2.42:1), routed top at 53.7% of its free area (band 58.2%) | release-3 |
| block die area | at most 6,700,000 um2 | 6,410,342 um2 [6,690,582] | release-3 |
| partition outline | at most 1,100,000 um2, 53% | 926.4 x 1,077.3 um, 998,010 um2 [1,092,269], 52.9% | release-3 |
| channels between partitions | at most 40 um | 38.4 um | release-3 |
| setup slack, partition | 0 or more | +0.240 ns [+0.573] | release-3 |
| hold slack, partition | 0 or more | +0.091 ns (fast) [+0.118] | release-3 |
| setup slack, top | 0 or more | +0.332 ns [+0.384] | release-3 |
| hold slack, top | 0 or more | +0.164 ns [+0.162] | release-3 |
| flat timing across both levels | 0 or more | func: setup +0.239 ns (slow), hold +0.091 ns (fast); shift: hold +0.297 ns (slow), +0.091 ns (fast) | release-3 |
| lane capture slack | 0.15 ns (zero slack against the narrowed eye) | worst lane, flat: setup 0.590 ns, hold 0.381 ns slow; 0.627 / 0.613 ns fast | release-3 (runs/lane_table.rst) |
| lane clock insertion, from the block pin | at most 1.2 ns | 0.946 ns slow, 0.406 ns fast [0.861, 0.362] | release-3 (runs/lane_table.rst) |
| lane capture skew | 0.2 ns | 0.104 ns slow, 0.046 ns fast [0.005, 0.003] | release-3 (runs/lane_table.rst) |
| pin-to-flop spread in a lane | 0.3 ns | 0.289 ns slow, 0.111 ns fast [0.127, 0.047], the figure nearest its limit | release-3 (runs/lane_table.rst) |
| core clock insertion, flat, through the gates | at most 5.1 ns | 3.591 ns slow, 1.581 ns fast [3.575, 1.587] | release-3 |
| core clock skew, flat, through the gates | 0.7 ns | 0.442 ns slow, 0.167 ns fast [0.258, 0.222] | release-3 |
| hit port to S1 counter | at most 5 cycles | 3 | release-3 (bench) |
| merge throughput | 1.0 hit a cycle | 1.0000, one input alone and all four | release-3 (bench) |
| scan chains | at most 500 flops | 471 (partition), 471 (top), all 66 shifted through | release-3 |
| static IR drop | 1.5% a level | 0.064% partition, 0.108% top [0.112%, 0.082%] | release-3 |
| DRC, LVS, antenna | clean | 0 markers with the kit's main rules, LVS clean, 0 antenna violations at both levels | release-3 |
| nets that switching neighbours could flip (resets, SRAM and partition inputs) | none | 0 in the partition, 0 at the top | release-3 (check-crosstalk) |
| hand-off views against flat timing | 1% or 5 ps | every port side of both levels, largest difference 9.8 ps (within 1%) | release-3 |
| coverage | 90% of lines and branches | 100% / 99.5% partition, 99.2% / 98.0% top | release-3 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 18 of 20 partition, 29 of 30 and 16 of 20 top | release-3 |

## Status

Closed:

- Specification (doc/interface.rst), plan with the outline, clocking and the
  derived sizes (doc/plan.rst), design review with the review of the changes
  (doc/design_review.rst), and integration notes (doc/integration.rst).
- Full RTL of both levels with all 11 SRAMs behind wrappers, frozen at commit
  ed3b228 and changed since only for release 1.2's clock gating.
- Testbench and reference model: twelve runs, every record checked, with the
  directed cases of the design review, each seen to fail on a planted fault.
  The bench passes unchanged on the gated design.
- Clock gating (release 1.2): every register bank of 8 flops or more that
  loads under a condition and saves at least 4 flops' worth of clock edges is
  gated behind the clock gate wrapper, with scan_en as its test enable. The
  plan change was reviewed (doc/design_review.rst, K1 to K6). Both trees are
  built through the gates, the outline was derived again at 53%, and the power
  at the typical corner fell by 30.8% in the partition and 33.0% in the block
  (runs/release-3.rst, runs/signoff-6.rst, runs/gating-1.rst).
- Reset nets and the inputs of the SRAMs and partitions get strong drivers
  before routing. At the top every net of the reset cone also has a strong
  driver and keeps its pins within 400 um of it through repeaters, and the
  cone nets that must cross a partition are routed with wide spacing. The
  layout tool's estimate finds no net at either level that switching
  neighbours could flip (check-crosstalk, which fails on its bad input;
  runs/signoff-7.rst, runs/release-3.rst).
- Outline at 2.42:1 within both die-area goals, derived from the routed
  growth of the gated top (53.7% of its free area), and the test clock budgeted
  between the levels, so that flat timing passes in both modes. The window of
  the test clock stands in the partition's shift constraints as clock
  uncertainty on the lane FIFO's crossing flops, with no timing exception
  (runs/release-2.rst).
- Hand-off views of both levels (`make views`), with LEF and Liberty
  committed under views/ and checked against flat routed timing.
- The routed top is proved equal to its RTL (`make top-eq`, with the
  partition compared at its pins), and the proof fails on a planted OR. It
  ran on a netlist byte for byte the same as release-3's, and is part of
  `make check-routed` from the commit after the release (runs/release-3.rst).

Open:

- The kit's extra DRC rules and its density rules are not part of the
  sign-off runs (a release over 10,000 cells leaves the extra rules out), and
  the GDS carries no metal fill. The extra rules were run apart, in parallel
  windows (scripts/drc_extra.py), on the release GDS of both levels of 1.2 and
  on the 1.1 top, and found no marker (runs/drc-extra-3.rst). The density
  rules fail on every metal layer and on Activ (last run on release 1.1,
  runs/drc-extra-2.rst; not run on 1.2). The integration notes say what the
  SoC's fill must cover.
- Release 1.3, views: the partition's shift-mode views differ from flat
  timing by +2503 ps on scan_in[1] setup (release-4), since scan chain 1
  starts on a lane FIFO window receiver, whose clock pin carries the test
  clock window as uncertainty. The scan stitch must start no chain on a window
  receiver; a trial of that change (run signoff-9, uncommitted) failed other
  checks and is not in main (runs/release-4.rst).
- Release 1.3, crosstalk bad input: the crosstalk check passed on its bad
  input (release-4), so its count of 0 at both levels was not seen to fail on
  this layout. The bad input needs more or longer weakened nets.
- Release 1.3, power: 42.29 mW in the partition and 208.17 mW in the block
  (signoff-8), 3.8% and 3.4% above release 1.2 against the 2% asked; the
  framer's held words and the lane FIFO's window count cost it
  (runs/signoff-8.rst).
- The extra DRC rules ran on the 1.3 GDS (0 markers at both levels), but
  their logs are not committed (runs/release-4.rst).
- The window's clock uncertainty holds for every path into the crossing
  flops' clock pins, so the scan inputs of five synchronizer first stages,
  which come from lane flops, are padded for a window they do not see.
- The top is 2.6 times its cell estimate (39,653 logic cells). The S2 finder
  alone has about 22,000, most of them the registers and multiplexers that
  hold the 64 slow sums of a tick. Their clock gates take covering enables,
  so their multiplexers stay.
- The kit's SRAM layouts hold 1,536 Metal1 pin shapes off the 5 nm grid
  (metal1_pin_Offgrid of the kit's grid table: 1,024 in
  RM_IHPSG13_1P_256x64_c2_bm_bist and 512 in RM_IHPSG13_1P_256x32_c2_bm_bist).
  The flow cannot mend them, and the sign-off DRC passes.
- The equivalence proof of the routed top holds scan_en and test_mode low, so
  the shift and test paths are not proved; sign-off's own RTL check rests 149
  of the top's 23,846 compare points (42 of 13,646 in the partition) on random
  cycles rather than a proof (release-3).
- Nets that switching neighbours could flip are counted by the layout tool's
  own estimate only (check-crosstalk); none of the sign-off command's listed
  checks (`signoff help checks`) names crosstalk or glitches.
- Timing at the typical corner is judged by the sign-off command only. The
  own checks (flat timing, lane table, core clock, clock window) run at the
  slow and fast corners.
- Surviving mutants of release 1.3 (signoff-8, release-4): partition 16
  (shown equivalent: no input sequence tells it apart, runs/signoff-8.rst),
  19 and 28 (not visible at the top's pins, whose bench is the partition's);
  top 100, a threshold copy gate's enable stuck open, caught by the RTL
  assertion on the gate's load condition in the bench but not by the
  mutation check, which reads the RTL without assertions.

## Building the design and its views

    make ci          # the test command: what continuous integration runs
    make signoff     # both levels to GDS, their views, both sign-off runs and the own checks
    make views       # the hand-off views of both levels under build/views, with a manifest
    make check-views # each level's LEF and Liberty timed in a wrapper against flat routed timing
    make check-routed-faults   # after make signoff: each own check run once on its bad input
    make check-crosstalk       # after make signoff: nets that switching neighbours could flip, both levels
    make top-eq                # after make signoff: the routed top proved equal to its RTL (functional mode)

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
four-state reset check, the count of nets ahead of resets or into blocks
that switching neighbours could flip, the check of the views, and the proof
that the routed top, with the partition as a box of its timing view, equals
its RTL in the functional mode. `SIGNOFF_ARGS=--record`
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
