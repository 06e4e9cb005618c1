Extra DRC rules in parallel windows
===================================

The kit's extra rule deck (sg13g2_maximal.drc) runs as one KLayout process,
mostly on one core: 108 minutes on the partition of release 1.1, and more
than 3 h 50 min without finishing on its top (runs/drc-extra-2.rst).
scripts/drc_extra.py cuts a GDS into a grid of windows, each clipped with a
margin of 30 um on every side, runs the kit's unmodified deck on every window
side by side, and keeps only the markers that lie in a window's own part, so
that the false markers along the cuts, which lie in the margin, are dropped
and a marker in an overlap counts once. A window that does not finish, a
missing or unreadable report or an unparsed marker fails the run. The margin
covers the deck's longest look across a window edge among the rules that can
fire on these layouts (LU.a, Slt.c, LBE.f and Padc.d look up to 30 um). Rules
on Passiv, MIM, EdgeSeal and LBE look further or judge whole polygons, and
the script fails on a GDS that holds any of those layers, since a window
cannot clear them. Neither level holds them.

Checks of the method
--------------------

On the partition GDS of release 1.1, on which the single-process run found no
marker, every window layout gave none:

========= ======= ===== ========= =========
grid      windows jobs  wall      markers
========= ======= ===== ========= =========
2 x 2     4       4     45 min    0
4 x 3     12      6     40 min    0
6 x 4     24      12    36 min    0
========= ======= ===== ========= =========

A copy of that GDS with one NWell box 0.40 um wide (rule NW.a asks for 0.62
um), made by tests/cases/drc_extra_nwell_narrow.py, gave exactly one NW.a
marker and a failed run with the box inside a window, inside an overlap of
two windows, and across a cut. The windows' own parts were checked to cover
the whole cell.

Release 1.1 top
---------------

The extra rules on the top of release 1.1 had not finished as one process
(runs/drc-extra-2.rst). The same GDS, the unfilled final GDS that release-2
built from a clean checkout of c1badbc, was run again in 12 x 4 windows with
12 jobs, beside other work, after the session that made this record had
ended, and the result is recorded here from its log
(runs/reports/drc-extra_1.1_trg_top.txt):

========= ======================== ======= ===== ========= ============================
level     GDS                      windows jobs  wall      result
========= ======================== ======= ===== ========= ============================
trg_top   release-2 (1.1)          48      12    100 min   0 markers, all windows done
========= ======================== ======= ===== ========= ============================

The longest window took 31 minutes. Each window's "found" column counts the
markers in its whole clipped area, margin included; none of them lay in a
window's own part. This closes the extra rules on the top of release 1.1,
with the windowed method and its checks above. The 1,536 off-grid pin shapes
of the grid table (runs/drc-extra-2.rst) are not part of this deck's run and
stand as before.

Version 1.2 (signoff-6)
-----------------------

========= ======================== ======= ===== ========= ============================
level     GDS                      windows jobs  wall      result
========= ======================== ======= ===== ========= ============================
trg_lane  signoff-6                12      6     41 min    0 markers, all windows done
trg_top   signoff-6                60      10    stopped   11 windows done in 52 min
========= ======================== ======= ===== ========= ============================

.. code-block:: text

   drc extra: 0 markers, 12 windows, all complete

Both ran beside the sign-off run of signoff-6 and other work, 10 to 24
processes on 15 cores. The top's run would have taken about four hours at that
pace and was stopped. That top GDS was not released: the top was laid out
again, and its release GDS was checked below.
These runs are on the GDS of signoff-6, not of a release run, and the density
rules were not run on it.

Release 1.2 (release-3)
-----------------------

The top was laid out again after signoff-6 (runs/signoff-7.rst), and its GDS
from the working build was run in 12 x 4 windows with 8 jobs as soon as it
existed, 00:22 to 02:42 on 2026-12-22, beside the sign-off runs of signoff-7
and release-3 (runs/reports/drc-extra_1.2_trg_top.txt). The release run then
built the same GDS from a clean checkout: scripts/gds_same.py found both
levels' release GDS the same as the working build's, record by record with
the dates aside (3,978,046 records for the partition, 12,075,892 for the
top). The partition's release GDS is therefore the GDS of signoff-6, on which
the run above found no marker.

========= ======================== ======= ===== ========= ============================
level     GDS                      windows jobs  wall      result
========= ======================== ======= ===== ========= ============================
trg_lane  release-3 (= signoff-6)  12      6     41 min    0 markers, all windows done
trg_top   release-3 (= signoff-7)  48      8     141 min   0 markers, all windows done
========= ======================== ======= ===== ========= ============================

.. code-block:: text

   drc extra: 0 markers, 48 windows, all complete

The longest window took 28 minutes. The kit's extra rules find nothing on
either level of release 1.2. The density rules were not run on 1.2, and the
block carries no fill.

