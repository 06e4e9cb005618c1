Top level, clock tree, routing and the first whole sign-off
===========================================================

The top was taken from its repaired placement through the core clock tree,
repair at both corners, global and detailed routing, fill and the GDS merge
with the routed partition's GDS, on the partition's routed views.

Stage times from synthesis: synthesis 8 s, floorplan 5 s, placement 10 s,
placement repair 5 s, clock tree 27 s, global route 17 s, detailed route with
repair 15 s (8 threads), fill and final 5 s, GDS merge 12 s.

Core clock
----------

The core tree is balanced against the partitions' internal latency from their
views. Routed, nominal extraction, over every core register of both levels:

======== ======================== =========== ======================== ===========
corner   insertion, 5% derates    spread      insertion, no derates    spread
======== ======================== =========== ======================== ===========
slow     1.82 to 2.52 ns          0.70 ns     1.92 to 2.40 ns          0.49 ns
fast     0.86 to 1.13 ns          0.27 ns     0.89 to 1.08 ns          0.19 ns
======== ======================== =========== ======================== ===========

The derated spread at the slow corner sits exactly on the 0.7 ns target,
which leaves no margin. The lane clocks are direct nets from their test
multiplexers and reach each partition's ``lane_clk`` pin at 0.18 to 0.21 ns.

Fixes from the sign-off runs
----------------------------

* The fanout trees' nets had their buffers' names, which the netlist reader
  refused. They now take a suffix.
* ``scan_clk`` had no port buffer; one is placed next to the port.
* The shift-mode port budgets now count from the mean scan clock arrival,
  which removed 2.9 ns hold misses at the ports.
* Chain 0 of each partition missed output hold in shift mode by 0.99 ns. Two
  delay cells now sit before each of those ``scan_out`` ports.
* The placer had put command-decoder registers in the strip under the
  partitions, up to 1.8 mm from their ports. A soft blockage keeps the strip
  for the lane port buffers and clock multiplexers.
* Sign-off's slow corner reads 12% more wire capacitance than the flow's
  nominal extraction, and command-decoder paths missed setup by up to
  0.31 ns. The repair now aims 0.6 ns past zero and 15% under the capacitance
  and slew limits.

Result
------

.. code-block:: text

   29 checks passed; failed: levels, record
   figures: setup_slack_ns=0.210 hold_slack_ns=0.127 clock_skew_ns=0.416
            port_skew_ns=0.221 ir_drop_pct=0.206 drc_violations=0
            router_violations=0 power_mw=306.8 logic_cells=42588
            lines_percent=99.1 branches_percent=98.0 mutants_percent=100

``levels`` failed because the partition's own run had not passed yet, and
``record`` because no figures were recorded. The kit's extra DRC rules and the
density rules were not run. The stricter antenna deck reported no marker, but
its log stopped before its closing line, so that run is not counted.
