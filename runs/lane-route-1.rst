Lane partition, clock tree, routing and the first whole sign-off
================================================================

The partition was taken from its repaired placement through the clock tree,
repair at both corners, global and detailed routing, fill and GDS, and its
views were written from the routed database with one corner loaded a session.
Then the sign-off command ran whole on it, three times.

Clock tree
----------

``lane_clk`` is split into a capture branch (the 50 capture flops) and a FIFO
branch. The capture branch starts with a delay cell, which moves its insertion
near the planned 0.7 ns at the slow corner, so that it tracks the data path at
both corners.

=============== ========================= ========= ========================= =========
clock           slow insertion ns         slow skew fast insertion ns         fast skew
=============== ========================= ========= ========================= =========
core_clk        0.749 to 0.936            0.187     0.343 to 0.422            0.079
lane capture    0.616 to 0.621            0.004     0.268 to 0.270            0.002
lane FIFO       0.608 to 0.631            0.024     0.266 to 0.278            0.012
=============== ========================= ========= ========================= =========

The capture data paths take 0.091 to 0.130 ns from pin to flop at the slow
corner (spread 0.039 ns) and 0.039 to 0.055 ns at the fast corner (spread
0.016 ns).

Routing
-------

Global routing first overflowed by over 14,000 tracks with a Metal2 adjustment
of 0.65, and by about 3,900 at 0.5. Detailed routing closed with 0 violations
after 5 iterations at 0.5, so we kept it. Antenna repair moved about 250 nets
up a layer, beside the 109 diodes placed on the input pins. Routing took 27 s
and the whole sign-off 9 to 11 minutes.

Sign-off
--------

The first whole run failed on structure (``cfg_wdata[31:16]`` unread, since no
register is wider than 16 bits: listed under ``[[allow]]`` with that reason)
and electrical (timing repair had removed the ``scan_in`` port buffers: the
stitch now marks them). The second failed shift-mode hold at the fast corner
by 0.000128 ns on ``u_lane_fifo.overflow_request`` into its synchronizer, a
path that only shift mode times, so a shift-mode hold stage now follows the
clock tree. The third run passed every layout, timing and deck check:

.. code-block:: text

   PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
   PASS  placement, macros, grid, routing, antenna, power, ir, drc, lvs
   PASS  design, bench, coverage, size, equiv, crossings, structure
   figures: setup_slack_ns=0.675 hold_slack_ns=0.105 router_violations=0
            drc_violations=0 ir_drop_pct=0.082 power_mw=60.5 lines_percent=99.6
            branches_percent=98.5 logic_cells=19083 utilisation_pct=58.7

It stayed open on gatesim, mutants (80% of 30 caught against 85%) and record,
which signoff/pending lists. The IR figure feeds every TopMetal1 pin; the
flow's own estimate, fed from fewer points, read 0.92% on VDD and 0.65% on
VSS. The kit's extra DRC rules and the density rules were not run
(``decks.extra_rules = false``, as at a release of a block over 10,000
cells).
