Clock gating of release 1.2
===========================

Release 1.2 gates the clocks of the register banks of both levels for power
(runs/power-1.rst gives the reason, doc/plan.rst the rules). This record
covers the runs that decided how the gates go into the trees, the outline,
the drivers of reset nets, and the first power figures. The release run is
recorded in runs/release-3.rst.

Trees through the gates
-----------------------

A trial on the placed partition of release 1.1 (release-2's 3_place.odb, with
49 trial gates of up to 64 flops on its enabled banks, each moved to the
centre of its flops) built the core tree three ways, slow corner, placement
estimates:

========================================== ============ ==================
tree                                       latency ns   spread by the timer
========================================== ============ ==================
no net list (builder finds the nets)       1.13 to 1.29 0.311 ns
net list with every gated net              0.81 to 0.88 0.945 ns
net list with the root alone               2.37 to 2.50 0.489 ns, slews 2.7 ns
========================================== ============ ==================

With a net list the builder builds each listed net apart and does not count
the trees under the gates, so the gated flops end late. With the root alone
the gated nets get no tree at all. The flow therefore builds the core tree and
the lane FIFO branch with no list, with the capture branch cut off, and then
the capture branch alone from its list. At the top the same trial (release-2's
placed top, 125 trial gates) gave a spread of 0.707 ns at the tree stage
against 0.581 ns for release 1.1, and the builder put a buffer on each lane
clock net, so the top holds those nets while it builds the core tree.

First gated layouts
-------------------

The first gated layouts used the release-1.1 outline. The partition placed at
47.1% of its free area (floorplan check), and the sign-off command's power
check gave 40.98 mW for it, 30.4% under release 1.1. The top, with the S2
finder's held and parked words still free, gave 50.55 mW of its own (22%
under). The words were then gated on covering enables (doc/plan.rst).

The gate-level runs of the sign-off command then failed on the top's RTL from
random starts: records of unknown kind from the first microseconds. The
bench's reset pins start low, so a reset with no falling edge acts only at a
clock edge in simulation, and the top's closed gates left their flops at the
random start values. Every top gate now opens while its bank is in reset, as
the partition's did, and all 24 gate-level runs pass (lane_gatesim).

Outline
-------

At the new outline (926.4 x 1,077.3 um partitions on a 96.48 um strap pitch)
the partition places at 52.9% and the block at 3,940.80 x 1,585.08 um
(2.49:1), with the band at 487.62 um and the top's planned utilization at
53.0%. The cut count stays at 46.1% or less.

Crosstalk on resets and block inputs
------------------------------------

The layout tool's own estimate counts the nets ahead of set or reset pins or
into blocks that switching neighbours could flip (check-crosstalk, on each
level's final database):

=============================================== ========= =====
layout                                          partition top
=============================================== ========= =====
first layout at the new outline                 2         3
drivers of four times the unit strength         3         --
drivers of eight, held from later repairs       0         2
the same, and partition inputs guarded          0         3
reset tree leaves of 4 pins at the top          0         1
control inputs of the partitions guarded        0         1
=============================================== ========= =====

The first row is the check's bad input: it failed there on both levels. The
top was not measured with the drivers of four. The
partition's reset leaves were buffers of unit strength from the repairs, and
the top's flagged nets were reset tree leaves, two long unread ``cfg_wdata``
nets into partition 3, and the ``test_mode`` net to the partitions, whose
driver the first version took for a lane input's port buffer. The last net
at the top is on a partition input whose hold pad, a unit-strength buffer
that the route-stage hold repair adds about 940 um from the pin, drives the
long wire. It stays open.
