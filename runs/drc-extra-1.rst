Extra DRC rules and density
===========================

The sign-off runs check each level's GDS against the kit's main DRC rules,
and a release of a design over 10,000 cells leaves the kit's extra rules out.
We ran the extra rules and the density rules on their own, with the kit's
script (``run_drc.py``, KLayout 0.30.8, deep mode), on the unfilled final GDS
of signoff-3 (old outline) and of the run on f74aef5. The release run on
119b1ca rebuilt that layout unchanged: ``scripts/gds_same.py`` finds both
levels' GDS of the two runs equal record by record, the write dates aside
(12,040,590 records for the top and 4,425,318 for the partition). Given a
copy of the partition's GDS with one coordinate byte changed, it reports
DIFFERENT and exits 1.

Extra rules
-----------

``run_drc.py --no_feol --no_beol --no_density --mp=1`` runs the grid, angle,
forbidden-layer and pin tables and then the kit's 292 extra rules, as one
process; KLayout's logs show it using 15 threads in both parts.

============ ============== ============================================ ==============
level        GDS            result                                       time
============ ============== ============================================ ==============
trg_lane     signoff-3      0 markers                                    92 min
trg_top      signoff-3      0 from the extra rules, 1,536                3 h 23 min
                            ``metal1_pin_Offgrid`` from the grid table
trg_lane     release        0 markers                                    76 min
trg_top      release        0 from the extra rules, 1,536                3 h 7 min
                            ``metal1_pin_Offgrid`` from the grid table
============ ============== ============================================ ==============

No extra rule is broken by either layout, so nothing in the flow changes for
them. The grid markers of the old top all lie in the kit's single-port SRAMs
(1,024 in ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and 512 in
``RM_IHPSG13_1P_256x32_c2_bm_bist``, four for each shape), whose own GDS holds
Metal1 pin shapes off the 5 nm grid, while the partition's dual-port SRAMs
hold none. They can't be mended in the flow, and the sign-off DRC of both
layouts reported no marker. The released top gives the same 1,536 markers
in the same two SRAM cells (1,024 and 512), and no others. The rule stays
broken, with that count, for that reason.

Density
-------

``run_drc.py --density_only`` on the released, unfilled GDS (4 minutes for
the partition and 33 minutes for the top, at two threads):

=========== ============ ============ ==============
layer       partition    block        kit's limits
=========== ============ ============ ==============
Activ       32.65%       32.12%       35% to 55%
GatPoly     18.61%       19.20%       15% or more
Metal1      27.89%       27.15%       35% to 60%
Metal2      16.17%       14.19%       35% to 60%
Metal3      16.85%       16.47%       35% to 60%
Metal4      25.14%       20.47%       35% to 60%
Metal5      11.14%       12.52%       35% to 60%
TopMetal1   9.90%        10.46%       25% to 70%
TopMetal2   0.00%        0.00%        25% to 70%
=========== ============ ============ ==============

.. code-block:: text

   partition: Violated rules are : {'AFil.g', 'TM1.c', 'TM2.c', 'M5.j', 'M2Fil.h', 'M5Fil.h', 'M4.j', 'M3.j', 'M2.j', 'M1.j', 'M3Fil.h'}
   block:     Violated rules are : {'TM1.c', 'M2.j', 'M5.j', 'TM2.c', 'M3Fil.h', 'M1.j', 'M2Fil.h', 'M4Fil.h', 'M4.j', 'M5Fil.h', 'AFil.g', 'M3.j'}

Fill
----

The block is released unfilled, and the integration notes give the SoC's fill
these layers over the whole outline. A tiled fill drawn by a KLayout script
into each level's own top cell was tried on the signoff-3 GDS. It brought
every layer of both levels over its density minimum (the partition's Activ to
35.22%, 0.22 points over) with no main-rule marker in the partition. It was
not taken into the flow for this release, because the sign-off runs had not
read a filled GDS with the density rules on, the new outline's Activ margin
was not known, and the fill's coupling is not in the sign-off parasitics.

Not run
-------

* The sign-off command with ``density = true`` on either level.
* Timing with any fill.
