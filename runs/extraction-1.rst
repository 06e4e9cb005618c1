Parasitic extraction against sign-off
=====================================

We compared the flow's extraction with the sign-off command's on the routed
layouts of the signoff-3 build (commit c7f2269, clean checkout), both levels,
func mode. Every figure below comes from that build. The routed DEF of each
level was read with the platform's LEFs, the same slow, typical or fast
libraries as sign-off (the partition's timing views at the top) and the
committed func SDC. Each variant of the parasitics was timed by the layout
tool in a session of one corner, so the differences come from the parasitics
alone. The layout tool's timer agrees with sign-off's
own reports on sign-off's SPEF to within 0.6 ps of WNS (top slow setup 0.1492
against 0.1498 ns, top fast hold 0.1273 against 0.1273 ns).

How sign-off extracts
---------------------

Sign-off's parasitics folder holds its script, log and the three corner files.
It extracts once and derives the corners from that result:

* OpenROAD's extraction with the kit's rules file
  (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, model 0), which is
  the same file as the platform's ``rcx_patterns.rules``.
* Cut resistances set in the database before extraction: Cont 22, Via1 to
  Via4 20, TopVia1 4 and TopVia2 2.2 ohm, the technology LEF's values.
* The slow and fast files are the nominal file with ``*C_UNIT`` set to 1.12
  and 0.88 PF, and their bodies are identical. Every capacitance, couplings
  included, is scaled, and resistance stays nominal.

.. code-block:: text

   [INFO RCX-0435] Reading extraction model file $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules ...
   [INFO RCX-0045] Extract 55486 nets, 384996 rsegs, 384996 caps, 571921 ccs
   slow_1p08V_125C.spef:*C_UNIT 1.12 PF
   typ_1p20V_25C.spef:*C_UNIT 1 PF
   fast_1p32V_m40C.spef:*C_UNIT 0.88 PF

Cause
-----

The flow sources the platform's ``setRC.tcl`` before it extracts. Its via
lines write a tenth of the LEF's resistance into the database (2 ohm on Via1
to Via4, 0.4 and 0.22 ohm on the top vias), and extraction reads them from
there. Net resistance came out 75% low on the top, because vias carry most of
a net's resistance at 20 ohm each. The flow also extracts once at nominal and
times both corners with it, so wire capacitance is 10% low at the slow corner
and 15% high at the fast one.

Fix
---

``flow/extract_corner.tcl`` is sourced after the design, libraries and SDC are
loaded, with ``EXTRACT_CORNER`` set to slow, typ or fast. It puts the LEF's cut
resistances back, extracts with the kit's rules file, writes the nominal SPEF,
rescales its capacitance unit for the corner and reads it back. With
``EXTRACT_SPEF`` set the corner's file is kept there. In a session with both
corners defined it reads the file for the named corner only, so it can be
sourced once per corner. Note that a ``write_spef`` after the script writes
the nominal extraction again. A corner name outside the three stops the run
with an error (seen in both OpenROAD and the layout tool). On the top the
script takes 6 s in the layout tool, against 4 s for today's extraction, and
36 s in OpenROAD.

In OpenROAD the script reproduces sign-off exactly. Its slow and fast SPEF
files of both levels equal sign-off's apart from the date line, and the top's
slow setup WNS is 0.1498 ns and fast hold WNS 0.1273 ns, as in sign-off's
report. The layout tool has an extraction engine of its own, so a residual
remains there, which is what the flow sees.

Net capacitance and resistance
------------------------------

All nets above 10 fF (capacitance) or 50 ohm (resistance), error against
sign-off's file of the same corner. "Before" is the flow's extraction today,
"after" is the script in the layout tool. The after column holds at every
corner, because both files scale alike.

========================== ================ ================ ================ ================
figure                     lane before      lane after       top before       top after
========================== ================ ================ ================ ================
C total, slow              -10.0%           +0.8%            -9.5%            +1.3%
C total, fast              +14.5%           +0.8%            +15.2%           +1.3%
C median, slow             -9.6%            +1.2%            -8.9%            +2.1%
C 95th percentile, slow    -3.5%            +8.0%            -3.1%            +8.5%
R total                    -71.8%           -0.5%            -74.6%           -0.5%
R median                   -82.1%           -0.4%            -83.0%           -0.4%
========================== ================ ================ ================ ================

A sample of nets, with sign-off's slow values:

=============================== ===== ====== ===== ======== ======== ======== ======= =======
net                             kind  C slow R     before C before C before R after C after R
                                      (fF)   (ohm) slow     fast
=============================== ===== ====== ===== ======== ======== ======== ======= =======
top ``clknet_0__1593_``         clock 55.0   433   -8.4%    +16.6%   -33%     +2.6%   -0.1%
top ``clknet_leaf_755__1593_``  clock 10.1   371   +3.3%    +31.5%   -83%     +15.7%  -0.5%
top ``_1613_``                  long  412.1  1798  -10.6%   +13.8%   -54%     +0.2%   -0.5%
top ``_0391_``                  long  199.0  923   -9.8%    +14.8%   -49%     +1.1%   -0.6%
top ``net6228``                 long  605.0  2909  -10.7%   +13.6%   -56%     +0.0%   -0.5%
top ``u_cmd_decoder._0539_``    short 1.6    45    -1.2%    +25.7%   -81%     +10.6%  -1.3%
lane ``clknet_leaf_0_core_clk`` clock 12.4   765   +5.2%    +33.9%   -85%     +17.8%  -0.3%
lane ``cfg_addr[0]``            port  131.5  531   -11.4%   +12.8%   -41%     -0.8%   -0.3%
lane ``net1193``                long  376.4  2139  -10.5%   +13.9%   -58%     +0.3%   -0.6%
=============================== ===== ====== ===== ======== ======== ======== ======= =======

``_0391_`` and ``_1613_`` are the first two nets of the top's worst setup path
(``pin_data[27]`` to ``readback_record[30]``). The layout tool's engine reads
clock and short nets high (clock nets +6.6% on the lane and +8.3% on the top in
total, up to 18% on clock leaves), while long nets agree to about 1%.

Path delay and slack
--------------------

WNS in ns. The sign-off SPEF column is sign-off's file timed by the layout
tool like the others.

============================ ========= ========= ================ ===================
check                        sign-off  before    after, layout    after, OpenROAD
                             SPEF                tool
============================ ========= ========= ================ ===================
top setup, slow              0.1492    0.6044    0.1149           0.1498
top hold, fast               0.1273    0.1406    0.1288           0.1273
lane setup, slow             0.7267    0.7176    0.6751           0.7267
lane hold, fast              0.1056    0.1078    0.1076           0.1053
============================ ========= ========= ================ ===================

Error in slack (variant less sign-off) over the 200 worst endpoints by
sign-off's slack. The percentage is of the endpoint's data arrival. A positive
error is optimistic.

=============== ============================== ==============================
check           before: mean, median abs,      after (layout tool): mean,
                worst                          median abs, worst
=============== ============================== ==============================
top setup slow  +132, 117 (1.3%), +656 (+7.3%)  -20, 30 (0.4%), -127 (-1.5%)
top hold fast   +13, 8 (0.5%), +50 (+3.2%)      +3, 2 (0.1%), +17 (+1.4%)
lane setup slow +83, 82 (1.2%), +210 (+3.1%)    -34, 36 (0.5%), -95 (-1.4%)
lane hold fast  +7, 5 (0.8%), +46 (+4.8%)       +1, 1 (0.1%), +6 (+0.6%)
=============== ============================== ==============================

All values in ps. At the typical corner the script's setup error is a mean
of -5 ps (lane) and -0.3 ps (top), at worst -16 ps. The worst setup paths of
the top:

=========================================== ========= ========= ==========
endpoint (top, slow)                        sign-off  before    after
=========================================== ========= ========= ==========
u_cmd_decoder.readback_record[30]/D         0.149     0.657     0.115
u_cmd_decoder.readback_record[23]/D         0.211     0.742     0.181
u_cmd_decoder.readback_record[19]/D         0.217     0.708     0.172
u_cmd_decoder.s1_count_limit[3]/D           0.265     0.645     0.201
u_cmd_decoder.s1_count_limit[5]/D           0.274     0.662     0.215
=========================================== ========= ========= ==========

On ``s1_count_limit[3]`` the layout tool's parasitics put the launch clock
88 ps and the capture clock 57 ps later than sign-off's, and add 35 ps to the
data path.

Remaining error
---------------

Slack error of the script in the layout tool against sign-off's SPEF, over the
200 worst endpoints of each check. Typical is the median of the absolute
error. Percentages are of the data arrival.

========= ======= ================ ================= ================ =================
level     corner  setup typical    setup worst       hold typical     hold worst
========= ======= ================ ================= ================ =================
top       slow    30 ps (0.35%)    -127 ps (-1.45%)  2 ps (0.09%)     +34 ps (+1.18%)
top       typ     0.3 ps (0.00%)   -2 ps (-0.03%)    3 ps (0.15%)     +31 ps (+1.72%)
top       fast    0.2 ps (0.00%)   -1 ps (-0.02%)    2 ps (0.13%)     +17 ps (+1.35%)
lane      slow    36 ps (0.54%)    -95 ps (-1.38%)   2 ps (0.22%)     +15 ps (+0.65%)
lane      typ     5 ps (0.08%)     -16 ps (-0.29%)   1 ps (0.16%)     +9 ps (+0.64%)
lane      fast    2 ps (0.04%)     -8 ps (-0.16%)    0.7 ps (0.14%)   +6 ps (+0.62%)
========= ======= ================ ================= ================ =================

Setup errs on the safe side, and hold is at most 34 ps optimistic, well inside
the 0.1 ns hold margin. Both come from the engine's higher capacitance on clock
and short nets. At the typical and fast corners the top's worst setup
endpoints are the lane data feeds into the partitions, which carry little
wire. In OpenROAD the error is zero.

Margin of the top's route repair
--------------------------------

The repair on extracted wires extracts inside itself at nominal capacitance,
so it cannot take the corner scale, and the script cannot stand in for its
extraction. The layout tool's own quick corner estimate was tried in its
place. It read setup slack from 1.0 ns too low to 0.22 ns too high, so it is
not used. What the repair can take is the kit's rules and the LEF's via resistances,
which stay in the database once the script has run.

The margin must cover how much better the repair's view is than sign-off's,
on every endpoint that the repair can bring down to the margin. Over the
endpoints with under 1.5 ns of setup slack at the slow corner:

=================================== ========= ======== ======== ======== ================================
repair's view of the parasitics     endpoints median   p99      worst    worst endpoint
=================================== ========= ======== ======== ======== ================================
today (setRC vias, nominal C)       3147      +141 ps  +437 ps  +656 ps  u_cmd_decoder.cfg_wdata[119]/D
LEF vias, kit rules, nominal C      3361      +82 ps   +369 ps  +515 ps  u_cmd_decoder.cfg_wdata[119]/D
=================================== ========= ======== ======== ======== ================================

The worst error is 5.7% of that endpoint's 9.0 ns data arrival, on the command
decoder's long nets. The present 0.6 ns margin is therefore 56 ps short of the
worst endpoint of today's view, and it held only because that endpoint kept
0.42 ns at sign-off. We propose:

* The route repair sources ``flow/extract_corner.tcl`` for the slow corner
  before it starts, so that its own extractions use the LEF's via resistances.
  Its extraction uses the kit's rules file and prices every net exactly,
  because the sampled pricing moved endpoint slack by up to 60 ps against exact
  pricing.
* ``TOP_SETUP_MARGIN`` becomes 0.55 ns, the worst error of 0.515 ns with
  35 ps in hand. Without the via change it would have to be 0.7 ns.
* The hold margin stays 0.1 ns. The repair's view at the fast corner is at
  most 35 ps optimistic on the top (50 ps today).
* The partition's routed timing, its views and the top's final timing source
  the script in place of their own extraction. The top's final timing then
  sources it once per corner.

Not checked
-----------

* The repair was not rerun with these settings, so the 0.55 ns margin rests
  on one layout (signoff-3). A new layout moves the long nets, and the worst
  error should be read again from the next sign-off.
* The partition's timing views were not rebuilt from the script's
  parasitics. Today's views come from the flow's extraction, and the top's
  timing rests on them at both the flow and sign-off.
* Shift mode was not compared.
* Output ports time differently in the layout tool's timer and OpenROAD on the
  same SPEF, up to 0.17 ns more pessimistic in the layout tool
  (``rec_data[61]`` setup at slow, 2.66 against 2.82 ns). This is outside
  extraction and was not pursued.
* An older version of the layout tool's extraction engine reads clock nets
  +0.7% instead of +8.3% on the top and cuts the slow setup error to a mean of
  -7 ps and a worst of -106 ps. It does not change the repair margin and was
  left out of the flow.
