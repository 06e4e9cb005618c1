Lane partition, first placements
================================

The lane partition was taken from the synthesized netlist through floorplan,
scan swap, macro and pin placement, the power grid, global placement, scan
stitching, buffering and detailed placement, at 4 threads.

Outline
-------

The first placement used 920 x 1,266 um with a 16-record hit FIFO. After the
depth was set to 8, utilization fell to 46.2% and the floorplan check failed on
it, so the outline was derived again from the synthesized area:

* cell area 350,793 um2, plus 62,590 um2 for the scan swap, plus 10% for the
  tree and repair, gives 454,721 um2,
* at 53% that needs 857,964 um2 free, and the two SRAMs with 20 um halos add
  212,856 um2, so the core needs 1,070,820 um2,
* 880 um wide keeps the block near the planned shape, and 880 um plus the
  channel is ten TopMetal1 strap pitches.

The outline is 880 x 1,239.84 um, and the check measured 51.7% utilization.

Results
-------

===================================== ========= ========= ============= ===========
run                                   WNS ns    TNS ns    utilization   check
===================================== ========= ========= ============= ===========
920 x 1,266, depth 16                 -2.63     --        --            --
920 x 1,266, depth 8                  --        --        46.2%         fail
880 x 1,239.84, depth 8               -1.53     -34.68    51.7%         19 of 19
same database, trial timing repair    +0.12     0         --            --
===================================== ========= ========= ============= ===========

Slack is setup at the slow corner with ideal clocks, 5% derates, the 0.25 ns
uncertainty and scan flops in. Hold read -0.65 ns into the SRAM data inputs,
whose library hold time is 0.91 ns, and is left for hold repair after the
clock tree.

The worst path of the 880 um run ended at ``u_boxcar.sum_data`` through weak
drivers that only timing repair resizes. A trial repair on the same database
met setup, with the lane capture path the worst at +0.12 ns. That repair is
now a stage of the flow.

Checks
------

* The floorplan check passed all 19 items: utilization, halos, orientation
  (``u_delay_lo`` with pins north, ``u_delay_hi`` with pins south), pin edges,
  ``lane_clk`` as pin 26 of 51, no signal above Metal5, and ten chains (471 on
  ``lane_clk``, eight of 427 and one of 420 on ``core_clk``). With
  ``u_delay_lo`` turned to face south it failed on orientation, as it should.
* The flow's own checks each stopped the flow on a broken input: an
  overlapping macro, a disconnected ``VDDARRAY!``, an SDC pattern that matches
  nothing, and unconstrained endpoints.
* Equivalence of the stitched placed netlist with the RTL was proved. The first
  attempt without the resets named ended undecided after 6 min 52 s.
* The early sign-off check gave lock, sdc, constrained and exceptions as
  passed.

Not run: clock tree, routing, IR drop.
