Extra DRC rules and density, release 1.1
========================================

The sign-off runs check each level's GDS against the kit's main DRC rules,
and a release of a design over 10,000 cells leaves the kit's extra rules out.
As for release 1.0 (runs/drc-extra-1.rst), we ran the extra rules and the
density rules on their own with the kit's script (``run_drc.py``, KLayout
0.30.8, deep mode), this time on the unfilled final GDS that release-2 built
from a clean checkout of c1badbc (tagged v1.1), copied out of that build.

Extra rules
-----------

``run_drc.py --no_feol --no_beol --no_density --mp=1`` runs the grid, angle,
forbidden-layer and pin tables and then the kit's 292 extra rules, as one
process (KLayout used 15 threads, and one for most of the top's extra
rules). Both runs went at lower priority, beside release-2 and the density
runs for their first hour.

============ ============================================ ======================
level        result                                       time
============ ============================================ ======================
trg_lane     0 markers                                    20 min tables,
                                                          108 min extra rules
trg_top      1,536 ``metal1_pin_Offgrid`` from the grid   52 min tables,
             table; extra rules not finished              extra rules unfinished
                                                          after 3 h 50 min
============ ============================================ ======================

None of the 292 extra rules fires on the partition. On the top, the extra
rules had run for 3 h 50 min, mostly on one thread, without a result when
this record was written, and the run ends with the session. The top of
release 1.0 (runs/drc-extra-1.rst), laid out from the same RTL and the same
top scripts, gave no extra-rule marker. The top of release 1.1 was laid out
again, because its synthesis reads the partition's new timing views, so
that result is not carried over: the extra rules on the 1.1 top stay
unchecked.

The 1,536 grid markers of the top lie in the kit's single-port
SRAMs, as on release 1.0: 1,024 in ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
512 in ``RM_IHPSG13_1P_256x32_c2_bm_bist``, whose own GDS holds Metal1 pin
shapes off the 5 nm grid. They can't be mended in the flow, and the sign-off
DRC of release-2 reported no marker. ``metal1_pin_Offgrid`` stays broken,
with that count, for that reason.

Density
-------

``run_drc.py --density_only --density_thr=3`` (5 minutes for the partition and
39 minutes for the top, beside the extra rules):

=========== ============ ============ ==============
layer       partition    block        kit's limits
=========== ============ ============ ==============
Activ       32.69%       32.17%       35% to 55%
GatPoly     18.62%       19.19%       15% or more
Metal1      27.94%       27.20%       35% to 60%
Metal2      16.32%       14.24%       35% to 60%
Metal3      16.91%       16.68%       35% to 60%
Metal4      25.01%       20.42%       35% to 60%
Metal5      11.17%       12.33%       35% to 60%
TopMetal1   9.90%        10.49%       25% to 70%
TopMetal2   0.00%        0.00%        25% to 70%
=========== ============ ============ ==============

.. code-block:: text

   partition: Violated rules are : {'AFil.g', 'M1.j', 'M3.j', 'TM1.c', 'M3Fil.h', 'TM2.c', 'M5.j', 'M2Fil.h', 'M5Fil.h', 'M4.j', 'M2.j'}
   block:     Violated rules are : {'M5.j', 'M3Fil.h', 'M4Fil.h', 'M5Fil.h', 'M4.j', 'TM1.c', 'M2Fil.h', 'M1.j', 'AFil.g', 'M3.j', 'TM2.c', 'M2.j'}

The same rules fail as on release 1.0, and every layer's density is within
0.2 points of release 1.0's. The block is released unfilled, and the
integration notes give what the SoC's fill must cover.

Not run
-------

* The sign-off command with ``density = true`` on either level.
* Timing with any fill.
