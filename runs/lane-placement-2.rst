Lane partition, placement with timing repair
============================================

The first placements had no timing repair, and the worst path ran through
weak drivers at ``u_boxcar.sum_data``. A setup repair stage now follows
detailed placement at the slow corner, with the functional constraints'
derates and uncertainty and parasitics estimated from placement. ``scan_en``
got its own clustered buffer tree (at most eight loads a buffer, five levels)
before the flow's buffering, and the TopMetal1 straps moved from 92 to
91.68 um so that the partition plus a 36.8 um channel is ten strap pitches
and a whole number of Metal2 pitches.

The whole partition check (``make lane-ci``: synthesis, placement, repair,
floorplan check, equivalence and the early sign-off check) ran from an empty
build folder in 54 s at 4 threads.

Results
-------

Ideal clocks, one corner loaded a session, ``scan_en`` held low.

=========================== ========= ========= ========= ========= =======
database                    setup WNS setup TNS hold WNS  hold TNS  cells
=========================== ========= ========= ========= ========= =======
slow, before repair         -1.534    -34.368   -0.646    -22.050   23,373
slow, after repair          +0.122    0         -0.650    -20.444   23,098
fast, after repair          +0.411    0         -0.264    -8.480    23,098
=========================== ========= ========= ========= ========= =======

The repair removed 1,498 buffers, inserted 950 and resized 4,018 cells. The
tightest setup endpoints are the capture flops ``u_capture.capture_word`` at
+0.12 ns with ideal clocks, which the lane clock tree will move.

The worst hold path runs from ``u_boxcar.write_data[13]`` straight into
``u_delay_lo`` ``A_DIN[13]``, whose hold time is 0.91 ns at the slow corner.
It is left for hold repair after the clock tree.

Checks: floorplan check 19 of 19, equivalence proved, early sign-off check
passed lock, sdc, constrained and exceptions. Not run: clock tree, routing.
