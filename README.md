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

The latest signed-off release is 1.7 (164c7c5, runs/release-8.rst): release
1.6's layout with the partition's shift constraints mended, signed off at both
levels from a clean checkout. Release 1.6 (3d96fbe, runs/release-7.rst) is
release 1.4's RTL on the layout after it, with the partition's clock tree
built for power; its power is within 2% of release 1.2 at both levels.

Release 1.4 mends six faults of release 1.3, with a new layout of both levels:
the framer held the lane FIFO's reader after a frame error, so the FIFO could
overflow and lose marks; the hit FIFO held one record fewer than its burst
rule; the RTL assertions failed in the shift mode; a core reset during an x-y
map write could write another entry; the lane reset's assertion reached
logic on the core reset between clock edges; and two comments on the core
reset were not true. Release 1.4 itself (127f9cf) is not signed off
(runs/signoff-13.rst).

Release 1.5 signs off at both levels (runs/release-6.rst, on the layout first
signed off in runs/signoff-14.rst): the partition's reset trees are built by
location, so no net is left that switching neighbours could flip; the top's
lane input buffers are held under their pins, so the worst pin-to-flop spread
is 0.033 ns; the top is placed timing-driven; the partition has a testbench
of its own at its ports (26 of 30 mutants caught); and the top's bench
catches every planted fault.

Release 1.6 changes only the partition's clock tree, which aims at 0.15 ns
of slew at the register clock pins and starts at a buffer under the
`core_clk` pin; the top is laid out again around the new partition views
with the same flow. The partition draws 40.86 mW on its own
bench's workload and the block 200.09 mW, against 42.06 and 205.67 mW in
release 1.5 (runs/power-3.rst, runs/release-7.rst).

Release 1.7 gives the lane FIFO's crossing flops in the partition's shift
constraints both the setup and the hold clock uncertainty. Release 1.6's
named one check a set of pins, and since a pin's uncertainty replaces the
clock's for both checks, the sign-off timer gave the lane-side receivers'
setup and the core-side receivers' hold no uncertainty. The own check
`check-sdc` now holds every pin or clock-pair uncertainty of the constraints
to naming both. The layout and every figure are release 1.6's
(runs/signoff-17.rst, runs/release-8.rst).

## Releases

| release | commit | sign-off run | change |
|---|---|---|---|
| 1.0 | 119b1ca | runs/release-1.rst | first release |
| 1.1 | c1badbc | runs/release-2.rst | test clock window carried as clock uncertainty in the partition's shift constraints, and the layout that follows from it |
| 1.2 | ea1c3a2 | runs/release-3.rst | clock gating of the register banks at both levels, outline derived again for the gated cells, strong drivers on reset nets and block inputs, repeaters on the top's reset cone |
| 1.3 | 00450f3 | runs/release-5.rst | lane-stop rules (a stopped lane leaves live and rejoins at its marks without a lane reset), capture flops in a fixed array by the lane pins, no scan chain starting on a lane FIFO window receiver, strong drivers on every net of the reset trees; its first release run, on 572ddb0 (runs/release-4.rst), missed own checks |
| 1.4 | 127f9cf, not signed off | runs/signoff-13.rst | the framer takes every lane word, the hit FIFO frees the place of the record it sends, assertions off in the shift mode until the core reset, no reset on the x-y map's write registers, the lane reset as a synchronous flush in the core domain; open: partition mutants (25 of 30), the planted shift fault not caught, 2 partition nets in the crosstalk estimate |
| 1.5 | dbe1a83 | runs/release-6.rst | release 1.4's RTL on a new layout: the partition's reset trees built by location (no net in the crosstalk estimate), one held input buffer under each lane pin at the top (spread 0.033 ns), timing-driven top placement; the partition's own bench (26 of 30 mutants) and three mid-traffic scan shifts in the top bench (21 of 21 planted faults); open: power 3.2% (partition) and 2.2% (block) above release 1.2 |
| 1.6 | 3d96fbe | runs/release-7.rst | release 1.5's flow with the partition's core tree and lane FIFO branch at a slew aim of 0.15 ns from a buffer under the `core_clk` pin: partition 40.86 mW, block 200.09 mW, within 2% of release 1.2 |
| 1.7 | 164c7c5 | runs/release-8.rst | release 1.6's layout with the partition's shift constraints giving the crossing flops both setup and hold uncertainty, and the own check `check-sdc` |

## Targets and results

Figures of release 1.7 from its release run release-8 (runs/release-8.rst,
commit 164c7c5), whose figures all equal those of release-7 (release 1.6) and
signoff-16, the first sign-off of that layout, with release 1.5 (release-6)
in brackets where a figure moved. Timing is from the sign-off command at the
slow (1.08 V, 125 C) and fast corners with extracted parasitics, 5% derates
and the specification's uncertainty, in both modes, unless the row says
otherwise. Power is the sign-off command's power check at the typical corner
on the workload run of each level's bench: the partition's own bench from
signoff-14 on, the top's bench before.

| target | specification | measured | run |
|---|---|---|---|
| power, partition | at most 2% above release 1.2 (40.74 mW) | 40.86 mW on its own bench's workload, 0.3% above [42.06 mW, 3.2% above] | release-8 |
| power, block | at most 2% above release 1.2 (201.31 mW) | 200.09 mW, 0.6% below (top's own cells 36.66 mW, four partitions at 40.86 mW) [205.67 mW] | release-8 |
| clock gates | every bank of 8 flops or more that loads under a condition and saves 4 flops' worth of edges | 2,820 of 4,359 flops behind 117 gates (partition), 4,766 of 7,545 behind 126 (top); RTL unchanged since, not counted again on this layout | signoff-12 |
| partition cells | 17,000 (estimate) | 14,952 logic cells (sign-off's count, buffers and ties aside), 4,359 flops | release-8 |
| top cells | 15,000 (estimate) | 39,695 logic cells (sign-off's count, buffers and ties aside), 7,545 flops [39,837], 2.6 times the estimate | release-8 |
| hit FIFO depth | 8 to 32 | 8 | first-synthesis |
| block outline | about 2.5:1, 53% | 3,940.80 x 1,630.44 um (2.42:1), routed top at 50.4% of its free area (band 54.2%) [50.8%, 54.6%] | release-8 |
| block die area | at most 6,700,000 um2 | 6,425,238 um2 | release-8 |
| partition outline | at most 1,100,000 um2, 53% | 926.4 x 1,077.3 um, 998,010 um2; cell area 461,667 um2 [464,655; release 1.4 445,735] | release-8 |
| channels between partitions | at most 40 um | 38.4 um | release-8 |
| setup slack, partition | 0 or more | +0.206 ns [+0.237] | release-8 |
| hold slack, partition | 0 or more | +0.095 ns (fast) [+0.124] | release-8 |
| setup slack, top | 0 or more | +0.530 ns [+0.266] | release-8 |
| hold slack, top | 0 or more | +0.162 ns [+0.164] | release-8 |
| flat timing across both levels | 0 or more | func: setup +0.203 ns (slow), hold +0.095 ns (fast); shift: hold +0.297 ns (slow), +0.095 ns (fast) [+0.237, +0.123; +0.333, +0.123] | release-8 |
| lane capture slack | 0.15 ns (zero slack against the narrowed eye) | worst lane, flat: setup 0.780 ns, hold 0.369 ns slow; 0.686 / 0.612 ns fast [0.772 / 0.361; 0.685 / 0.610] | release-8 (runs/lane_table.rst) |
| lane clock insertion, from the block pin | at most 1.2 ns | 0.853 ns slow, 0.363 ns fast [0.860, 0.365] | release-8 (runs/lane_table.rst) |
| lane capture skew | 0.2 ns (release 1.3: 0.05 ns at slow) | 0.006 ns slow, 0.005 ns fast | release-8 (runs/lane_table.rst) |
| pin-to-flop spread in a lane | 0.3 ns (layout goal 0.2 ns at slow) | 0.031 ns slow, 0.011 ns fast [0.033, 0.011] | release-8 (runs/lane_table.rst) |
| core clock insertion, flat, through the gates | at most 5.1 ns | 2.618 ns slow, 1.106 ns fast [3.102, 1.304] | release-8 |
| core clock skew, flat, through the gates | 0.7 ns | 0.422 ns slow, 0.181 ns fast [0.444, 0.189] | release-8 |
| hit port to S1 counter | at most 5 cycles | 3 | release-8 (top bench) |
| merge throughput | 1.0 hit a cycle | 1.0000, one input alone and all four | release-8 (top bench) |
| scan chains | at most 500 flops | 471 (partition), 472 (top), all shifted through | release-8 |
| static IR drop | 1.5% a level | 0.066% partition, 0.049% top [0.072%, 0.075%] | release-8 |
| DRC, LVS, antenna | clean | 0 markers with the kit's main rules, LVS clean, 0 antenna violations at both levels | release-8 |
| nets that switching neighbours could flip (resets, SRAM and partition inputs) | none | 0 in the partition, 0 at the top | release-8 (check-crosstalk) |
| hand-off views against flat timing | 1% or 5 ps | every port side of both levels, largest difference 9.3 ps (within 1%) [10.3 ps] | release-8 |
| coverage | 90% of lines and branches | 100% / 99.6% partition (own bench), 99.2% / 98.2% top | release-8 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 20 of 20 partition (own bench); 28 of 30 and 19 of 20 top | release-8 |
| planted faults | every one caught | 21 of 21 at the top | release-8 |

## Status

Closed:

- Specification (doc/interface.rst), plan with the outline, clocking and the
  derived sizes (doc/plan.rst), design review with the review of the changes
  (doc/design_review.rst), and integration notes (doc/integration.rst).
- Full RTL of both levels with all 11 SRAMs behind wrappers, frozen at commit
  ed3b228 and changed since only for release 1.2's clock gating, release
  1.3's lane-stop rules (framer and lane FIFO), the reset term of the
  clock-gate load assertions that the four-state reset check asked for, and
  release 1.4's mends.
- Release 1.4's mends, each with a bench case that fails on release 1.3's RTL
  and a planted fault for the sign-off command's faults check
  (runs/signoff-12.rst; the shift fault is caught from signoff-14 on): the framer takes every lane word, so the lane FIFO is
  read whenever it is not empty (`stopped_lane`); the hit FIFO frees the
  place of the record it sends (`overflow`); the assertions of both levels
  are off from the rise of `test_mode` to the core reset after the shift
  (`core_reset`). The x-y map's write registers carry no reset but for the
  request flag, held by the own check `check-kept-memory`, which fails on
  release 1.3's routed top. The lane reset enters the partition's core domain
  through a two-flop synchronizer and acts as a synchronous flush, which the
  sign-off crossing check verifies and which failed it on release 1.3, and the
  flat timing check holds its synchronizer to reaching no reset pin. The
  changes were reviewed (doc/design_review.rst, M1 to M11).
- Lane-stop rules (release 1.3): a lane that stops for any length leaves the
  live state and rejoins at its marks without a lane reset; the
  specification, the integration notes' duties of the SoC, the review of the
  change (doc/design_review.rst, L1 to L6, V1 closed), bench cases for every
  stop case each seen to fail on a planted framer fault, and tests for the
  survivors of releases 1.1 and 1.2 (runs/lane-stop-1.rst, runs/signoff-8.rst).
- Lane capture (release 1.3): the capture flops stand in a fixed array by the
  lane pins; pin-to-flop spread 0.149 ns and capture skew 0.006 ns at the slow
  corner at most, against 0.2 and 0.05 ns (runs/lane_table.rst).
- Testbench and reference model: twelve runs, every record checked, with the
  directed cases of the design review, each seen to fail on a planted fault.
- The partition's own testbench (tb/trg_lane_tb.sv, on the same model): six
  runs at the partition's ports that check every hit record field, the
  watermark, hit_live, the hit credit, every slow sum and every register read.
  The partition's mutant check now catches 26 of 30 and 20 of 20 in control
  logic, and the four survivors cannot show at the partition's ports either
  (runs/lane-bench-1.rst).
- Clock gating (release 1.2): every register bank of 8 flops or more that
  loads under a condition and saves at least 4 flops' worth of clock edges is
  gated behind the clock gate wrapper, with scan_en as its test enable. The
  plan change was reviewed (doc/design_review.rst, K1 to K6). Both trees are
  built through the gates, the outline was derived again at 53%, and the power
  at the typical corner fell by 30.8% in the partition and 33.0% in the block
  (runs/release-3.rst, runs/signoff-6.rst, runs/gating-1.rst).
- Reset nets and the inputs of the SRAMs and partitions get strong drivers
  before routing, every net of a reset tree included, the nets further up
  too (release 1.3). At the top every net of the reset cone also has a strong
  driver and keeps its pins within 400 um of it through repeaters, the cone
  nets whose pins span more than 500 um get drivers of sixteen times the unit
  strength, and the cone nets that must cross a partition are routed with
  wide spacing. On release 1.3 the layout tool's estimate, with held nets
  counted, found no net at either level that switching neighbours could flip
  (check-crosstalk, which fails on its bad input; runs/release-5.rst); on
  release 1.4 it found 2 in the partition, whose reset trees the placed
  repair had built as chains with long leaves. The partition's core and lane
  reset trees are now built by location, with leaves of four pins within
  200 um, and the estimate finds none at either level (signoff-14).
- Outline at 2.42:1 within both die-area goals, derived from the routed
  growth of the gated top (53.7% of its free area), and the test clock budgeted
  between the levels, so that flat timing passes in both modes. The window of
  the test clock stands in the partition's shift constraints as clock
  uncertainty on the lane FIFO's crossing flops, with no timing exception
  (runs/release-2.rst). Each set of those pins is given both the setup and
  the hold uncertainty, since a pin's uncertainty replaces the clock's for
  both checks, and the own check `check-sdc` holds every pin or clock-pair
  uncertainty of the constraints to that (runs/signoff-17.rst).
- Hand-off views of both levels (`make views`), with LEF and Liberty
  committed under views/ and checked against flat routed timing.
- The routed top is proved equal to its RTL (`make top-eq`, with the
  partition compared at its pins), and the proof fails on a planted OR
  (runs/release-3.rst); the routed top of release 1.6 is equivalent
  (runs/release-7.rst).
- Power within 2% of release 1.2 at both levels (release 1.6): the
  partition's core tree and lane FIFO branch aim at 0.15 ns of slew at the
  register clock pins in place of the tree builder's 84 ps, and the core tree
  starts at a buffer under the `core_clk` pin, so the partition's timing model
  holds its insertion. The partition draws 40.86 mW (0.3% above 40.74 mW) and
  the block 200.09 mW (0.6% below 201.31 mW), from 42.06 and 205.67 mW in
  release 1.5 (runs/power-3.rst).

Open:

- The partition's cell area and wire length stay 3.6% and 2.3% above release
  1.4's (461,667 against 445,735 um2, 2.492 against 2.435 m). The reset trees
  of four-pin leaves with strong drivers, which clear the crosstalk estimate,
  account for them; leaves of eight pins left 5 nets in the estimate
  (runs/power-3.rst).
- The 2% power target is compared by hand with the sign-off command's power
  figures (runs/release-7.rst); no own check holds it, and `record` only holds
  each run within 2% of the last recorded one.
- The partition's four surviving mutants cannot show at its ports: a data
  register without its reset that is read only after being written, a
  test-mode input of the lane clock's reset synchronizer, the framer's
  late-record guard that no input reaches, and the lane reset's redundant
  term in the framer's take (runs/lane-bench-1.rst).
- The top's shift case catches the planted shift fault only where a
  partition still sends slow sums in the first scan edges: the three shifts
  of `core_reset` caught it for 18 of seeds 1 to 24 (seed 1, the one the
  faults check runs, among them), so another seed can miss it.
- The kit's extra DRC rules and its density rules are not part of the
  sign-off runs (a release over 10,000 cells leaves the extra rules out), and
  the GDS carries no metal fill. The extra rules were run apart, in parallel
  windows (scripts/drc_extra.py), on the release GDS of both levels of 1.2
  and 1.3, on the 1.1 top and on both levels of 1.5 and 1.6, and found no
  marker (runs/drc-extra-3.rst, runs/release-5.rst, runs/release-6.rst,
  runs/release-7.rst). The density
  rules fail on every metal layer and on Activ, as on release 1.1 (run on the
  GDS of release 1.6, runs/release-7.rst). The integration notes say what the
  SoC's fill must cover.
- Release 1.4 (127f9cf) is not signed off: partition mutants 25 of 30, the
  planted shift fault not caught, 2 partition nets in the crosstalk estimate
  and 0.201 ns of lane 1 spread (runs/signoff-12.rst, runs/signoff-13.rst).
  Release 1.5 mends all four (runs/signoff-14.rst, runs/release-6.rst).
- The two own checks added in release 1.4 (`check-kept-memory` and the
  `lane_reset` item of flat timing) were seen to fail on real layouts
  (release 1.3's routed top, and the first layout of the new RTL), and have no
  planted fault in `make check-routed-faults` (last run on release-7's
  build).
- The four-state reset check failed on release 1.3's first commit (572ddb0)
  while its release record (release-4) gave it as passed: the excerpts held
  the bench's own summary line, and not the simulator's exit status on the
  assertions. Fixed in the assertions (runs/signoff-11.rst).
- `check-sdc` reads the constraint text and groups the uncertainty commands
  by the objects as written, so two commands that name the same pins through
  different expressions would be taken as different objects; it does not ask
  the timer which uncertainty each pin gets (runs/signoff-17.rst).
- The window's clock uncertainty holds for every path into the crossing
  flops' clock pins, so the scan inputs of five synchronizer first stages,
  which come from lane flops, are padded for a window they do not see.
- The top is 2.6 times its cell estimate (39,695 logic cells, release-7). The
  S2 finder alone has about 22,000, most of them the registers and multiplexers that
  hold the 64 slow sums of a tick. Their clock gates take covering enables,
  so their multiplexers stay.
- The kit's SRAM layouts hold 1,536 Metal1 pin shapes off the 5 nm grid
  (metal1_pin_Offgrid of the kit's grid table: 1,024 in
  RM_IHPSG13_1P_256x64_c2_bm_bist and 512 in RM_IHPSG13_1P_256x32_c2_bm_bist).
  The flow cannot mend them, and the sign-off DRC passes.
- The equivalence proof of the routed top holds scan_en and test_mode low, so
  the shift and test paths are not proved; sign-off's own RTL check rests 142
  of the top's 23,846 compare points (44 of 13,778 in the partition) on random
  cycles rather than a proof (release-7).
- Nets that switching neighbours could flip are counted by the layout tool's
  own estimate only (check-crosstalk). The scratch repair that makes it logs
  that its parasitics are estimated from the placement, so whether the
  extracted coupling enters the estimate was not established; none of the
  sign-off command's listed checks (`signoff help checks`) names crosstalk
  or glitches.
- Timing at the typical corner is judged by the sign-off command only. The
  own checks (flat timing, lane table, core clock, clock window) run at the
  slow and fast corners.
- Surviving mutants at the top (release-7): 22, the capture flops without
  their reset, and 24, the test-mode input of a lane's reset synchronizer,
  neither visible at the top's pins; 99, a threshold gate's enable stuck
  open, which changes only power.

## Building the design and its views

    make ci          # the test command: what continuous integration runs
    make signoff     # both levels to GDS, their views, both sign-off runs and the own checks
    make views       # the hand-off views of both levels under build/views, with a manifest
    make check-views # each level's LEF and Liberty timed in a wrapper against flat routed timing
    make check-sdc   # every pin or clock-pair uncertainty in the constraints gives both setup and hold
    make check-routed-faults   # after make signoff: each own check run once on its bad input
    make check-crosstalk       # after make signoff: nets that switching neighbours could flip, both levels
    make top-eq                # after make signoff: the routed top proved equal to its RTL (functional mode)

`make ci` checks the clock uncertainty of the constraint text
(`check-sdc`, and the same check on its bad input), runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, takes the lane partition from RTL through placement
with its floorplan and scan check, proves the placed netlist equal to the RTL,
writes its views, and runs the early sign-off check on the placed partition
and on the top's synthesized netlist. `make signoff` rebuilds both levels from
a clean checkout to GDS, writes the hand-off views and the routed pictures,
runs the sign-off command whole on the partition and then on the top, and the
project's own checks: the constraint text's clock uncertainty, and on the
routed data flat timing across both levels in
both modes, the lane table (runs/lane_table.rst, written by
scripts/lane_table.tcl), the core clock tree, the clock window at the
partition pins, the top floorplan, a scan shift through every chain, a
four-state reset check, the write path of the x-y map, whose contents a reset
keeps (the sign-off crossing check does not judge reset-domain crossings), the
count of nets ahead of resets or into blocks that switching neighbours could
flip, the check of the views, and the proof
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
| tb/ | testbenches of the top and of the partition, and the reference model |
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
