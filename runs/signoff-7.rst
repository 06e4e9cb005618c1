Signoff-7: the top's record renewed on the outline of 1,626.66 um
=================================================================

Signoff-6 left two own checks failing at the top: the floorplan check (57.8%
of the free area against 53% +/- 3) and the crosstalk count (one net). This
run is the top's sign-off run on the layout that fixes both, with the record
renewed. The partition did not change: its stages were up to date, so its
layout and GDS are those of signoff-6 (written at 19:13 on 2026-12-21), and
its views built again compared equal to the committed ones. Its sign-off run
and record rows of signoff-6 stand.

What changed
------------

* Outline. The top's outline script sizes the band from the synthesized cells
  with scan flops times the growth to the routed cells. Signoff-6 had assumed
  1.16, the growth of release 1.1, and its routed top held 997,708 um2 of
  cells against 788,148 um2 synthesized with scan flops: a growth of 1.27,
  from the strong reset drivers and the reset trees' leaves of 4 pins. With
  1.27 the band is 529.2 um and the die 3,940.80 x 1,626.66 um (2.42:1),
  6,410,342 um2 (6,246,483 in signoff-6). The partitions, the channels of
  38.4 um and the strap pitch of 96.48 um are unchanged, and the cut use is
  42.0% at most (46.1% in signoff-6).
* Crosstalk. The net that the layout tool's estimate found in signoff-6 was
  ``fanout_tree_1_5_1_net``, a branch of the core reset tree that ran 1.4 mm
  from its buffer (0.63 of the supply, in the check's log of signoff-6). The
  first layout on the new outline had none of that kind but four others. The
  nets were found by removing loads in scratch sessions and counting again:
  two were the synchronized resets from the south edge to the band, one
  crossed the die to reach the test mode's select of the reset bypass, and one
  was a buffer of four times the unit strength that drove 273 um between the
  reset multiplexer and the top of the tree. The fix, at the cause:

  - the reset tree (flow/top/fanout_trees.tcl) feeds any pin more than
    400 um from its buffer through repeaters (4 in this layout);
  - before global routing, flow/top/reset_reach.tcl gives every buffer and
    inverter of the reset cone (back from the reset pins through buffers,
    inverters and multiplexers) eight times the unit strength (4 sized up),
    feeds pins further than 400 um from their driver through repeaters (11
    pins, 41 repeaters), and gives the cone nets that still keep a pin beyond
    400 um after legalization a rule of three times the spacing and twice the
    width (9 nets). Those are the nets that cross a partition, where no row
    lies between the south edge and the band.

  The partition's layout is untouched by either script.

Runs
----

* Three top layouts from the floorplan and from global routing in the working
  build, each judged by the floorplan and crosstalk checks: 4 nets, then 1,
  then 0.
* signoff-7: ``signoff run signoff/trg_top.toml -j 8 --record`` in the working
  checkout at commit 10fc30e (the layout of 1aecd61 with the top's views
  released), 00:27 to 01:00 on 2026-12-22, then
  ``make check-routed`` on the same build. Report excerpts are in
  runs/reports/signoff-7_trg_top.txt and runs/reports/signoff-7_own_checks.txt.
  A windowed run of the extra DRC rules on the same top GDS ran beside it.

.. code-block:: text

   SIGNOFF PASS trg_top: 32 passed; not applicable: frozen, record

============================ ============================== ==============================
figure                       signoff-7                      signoff-6
============================ ============================== ==============================
setup WNS                    +0.332 ns                      +0.324 ns
hold WNS                     +0.164 ns                      +0.160 ns
die area                     6,410,342 um2                  6,246,483 um2
cell area                    1,023,010 um2                  1,005,190 um2
logic cells                  39,653                         39,655
block power (typical)        201.31 mW (33.0% under 1.1)    200.71 mW (33.2% under)
top's own cells              38.36 mW (40.9% under 1.1)     37.77 mW (41.8% under)
IR drop at the top           0.108% (1.30 mV, VSS)          0.106%
============================ ============================== ==============================

The wider band costs the top's own cells 0.6 mW of wire. The block stays
33.0% under release 1.1 (300.29 mW, runs/power-1.rst), and the partition's
40.74 mW (30.8% under 58.86 mW) is that of signoff-6.

Own checks
----------

Every own check passed (``own checks: all passed``, ``check views: all
passed``).

============================ ============================================================== =======
check                        result                                                          verdict
============================ ============================================================== =======
flat timing                  func setup +0.239 ns slow, hold +0.091 ns fast; shift hold      pass
                             +0.297 ns slow and +0.091 ns fast, setup +3.786 ns
lane table                   worst setup 0.590 ns, hold 0.381 ns; insertion 0.946 / 0.406   pass
                             ns, skew 0.104 / 0.046 ns, spread 0.289 / 0.111 ns
core clock, through gates    22,921 flops, insertion 3.591 / 1.581 ns, skew 0.442 / 0.167 ns pass
clock window                 lead -2.098 to -0.787 ns slow, -0.789 to -0.294 ns fast         pass
top floorplan                2.42:1, channels 38.4 um, utilization 53.7% (band 58.2%)        pass
scan shift                   all 10 + 56 chains                                              pass
reset x                      every control output known after reset                          pass
crosstalk                    partition 0 nets, top 0                                         pass
views                        largest difference 9.8 ps (top, shift, scan_out[20] setup)      pass
============================ ============================================================== =======

The lane table's figures are flat, through the top's lane clock paths, so
they moved a little with the top's layout. The pin-to-flop spread is 0.289 ns
against the limit of 0.3 ns, the figure nearest its limit (0.284 ns in
signoff-6, 0.127 ns in release 1.1). The core clock's insertion grew from
3.143 to 3.591 ns at the slow corner with the taller band, within 5.1 ns.

Not run here
------------

* The partition's sign-off run (its layout did not change; signoff-6 stands).
* The faults run of the own checks, which the release run makes.
