Outline at 2.48:1 and the test clock at the partition pins
==========================================================

Both levels were rebuilt on the outline of the plan (Floorplan): partitions
of 960 x 1,137.78 um on a 998.4 um pitch, a 483.84 um band and a die of
4,075.20 x 1,641.78 um. The same runs settled the test clock budget between
the levels (design review C4). Eight layout iterations ran in the working
tree, each a few minutes from the partition's clock tree to the top's GDS.
The figures below come from the last of them, with sign-off's extraction
(flow/extract_corner.tcl), before the sign-off runs of signoff-4.

Outline
-------

.. code-block:: text

   die 4075.20 x 1641.78 um (2.48:1, band set by cell area), partitions 960.00 x 1137.78 um
   copy pitch 998.40 um, strap pitch 99.84 um, channel 38.40 um, band 483.84 um (481.54 um from cell area, 472.30 um at 2.5:1)

The band's cuts, counted before placement against Metal3 and Metal5 tracks:

======== ========= ====== ====== ====== ======
cut      x um      nets   Metal3 Metal5 use
======== ========= ====== ====== ====== ======
0|1      999.4     530    608    944    34.1%
1|2      1,997.8   379    806    979    21.2%
2|3      2,996.2   697    806    979    39.0%
3|east   3,975.4   741    608    944    47.7%
======== ========= ====== ====== ====== ======

The top routed with no violation and no antenna net. The top floorplan check
read 52.8% over the top's free area and 56.9% over the band alone.

Test clock
----------

The first rebuild kept the old scheme and only carried the measured window
(the lane pin 0.82 to 1.55 ns early at slow) into the partition's shift
constraints as least delays. The partition's hold repair then put up to five
delay cells before each read-word flop, where a core path of the functional
mode shares the D pin, and the setup repair after global routing swapped them
for buffers again (read_word hold -1.20 ns routed). The pads could not stay
there, so the window had to be moved, not padded.

The top now puts a chain of buffers ahead of each lane mux's test input, and
the partition's window lets the lane pin trail the core pin, because its own
core tree reaches its flops about 0.46 ns (slow) after the lane FIFO branch.
The chain is sized at the clock tree stage to put the lead in the middle of
the window at the worse corner. Delay cells were tried first: they slow down
2.4 times from fast to slow against 1.9 for the two clock paths, and left one
lane outside the fast window at any count. Plain buffers tracked the core
tree, but the routed chains came out up to 0.45 ns later at slow than their
placement estimates, so the window's early end was widened twice.

========== ================================ ==========================
window     slow, ns                         fast, ns
========== ================================ ==========================
first      -1.1 to 0                        -0.55 to 0
second     -2.0 to 0                        -1.0 to 0
released   -2.5 to 0                        -1.2 to 0
========== ================================ ==========================

Chains and leads at the clock tree stage (placement estimates):

.. code-block:: text

   lane 0 slow: 30 delay cells, lane pin leads core pin by -1.731 to -1.164 ns (middle -1.447), window -2.5 0.0 ns
   lane 1 slow: 33 delay cells, lane pin leads core pin by -1.808 to -1.241 ns (middle -1.525), window -2.5 0.0 ns
   lane 2 fast: 25 delay cells, lane pin leads core pin by -0.685 to -0.430 ns (middle -0.557), window -1.2 0.0 ns
   lane 3 fast: 22 delay cells, lane pin leads core pin by -0.707 to -0.450 ns (middle -0.578), window -1.2 0.0 ns

With the lane clocks trailing the core tree, two budgets at the top moved.
The tester holds the lane inputs 3 ns past the scan clock edge in the shift
constraints (they had 0 ns and failed flat hold by 0.62 ns), and the scan
input of each partition's lane chain gets five delay cells instead of two.

Partition timing, routed (the flow's own extraction)
----------------------------------------------------

========= ======== ========== ========= ==========
mode      corner   setup WNS  hold WNS  cells
========= ======== ========== ========= ==========
func      slow     +0.403     +0.219    24,168
func      fast     +0.659     +0.060    24,168
shift     slow     +31.905    +0.217    24,168
shift     fast     +35.851    -0.012    24,168
========= ======== ========== ========= ==========

The flow's extraction engine differs from sign-off's on short nets
(runs/extraction-1.rst). A sign-off run on that layout in the working tree
read the shift-mode read-word hold at the fast corner as +0.054 ns, and the
top's setup +0.252 ns and hold +0.156 ns, with DRC and LVS clean and all six
bench faults caught.

Timing libraries
----------------

That working-tree run also showed the flat check failing setup at the slow
corner by 0.113 ns on a path inside the top that sign-off read at +0.27 ns.
The flat session read the kit's standard-cell Liberty (revision 0.1.4), while
sign-off and the flow read the platform's (0.1.3), whose cells are about 3%
faster at the slow corner. The partition's own timing scripts and the own
checks now read the platform's copy, as sign-off does; synthesis keeps the
kit's. On the rebuilt layouts the flat check then read +0.216 ns setup at slow
and +0.118 ns hold at fast in both modes.

Port buffers
------------

The check of the hand-off views found every input whose first cell lay far
from its pin 5 to 92 ps off flat timing, because a timing view models the
input by the pin's own load. Each such input now gets a buffer at its pin
after the setup repair of placement (43 in the partition), kept there, and
the long wire moves behind it (flow/port_buffers.tcl).

Not checked here
----------------

The whole sign-off, the own checks and the view check of the released layout
are in signoff-4, from a clean checkout.
