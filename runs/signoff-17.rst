signoff-17: the partition's shift constraints with both checks on the crossing flops
=====================================================================================

Release 1.6's shift constraints of the partition carried the test clock
window as clock uncertainty on the clock pins of the lane FIFO's crossing
flops, with ``-hold`` alone on the five lane-side receivers and ``-setup``
alone on the core-side receivers (the read word, the write pointer
synchronizers' first stages and the overflow synchronizer's first stage). A
pin's uncertainty replaces the clock's for both checks. OpenROAD's timer,
which the sign-off command runs, then gave the lane-side receivers' setup
check no uncertainty (the clock's 1.5 ns was lost) and the core-side
receivers' hold check none (the clock's 0.05 ns was lost). The layout tool
kept the clock's uncertainty for the check not named, so the layout's own
hold repair read the intended figures (tools/README.rst, Workarounds).

Commit 738fac0 gives each set of pins both checks: the window's check grows
by the window as before, and the other check carries the clock's own
uncertainty. Commit b889c4c adds the own check ``check-sdc``
(scripts/check_sdc_uncertainty.py), which fails on any pin or clock-pair
uncertainty in the constraints that names one check alone, and its bad
input tests/cases/uncertainty_one_check.sed, which puts back release 1.6's
form.

* signoff-17: ``make signoff SIGNOFF_ARGS=--record`` at 7e2b2d6 (the
  commits above and a tools log) in the working checkout with build/ a link
  to an empty folder, 21:50 to 22:41 on 2026-12-24, at 8 threads for each
  sign-off run; then ``make check-routed-faults`` on the same build (22:43 to
  22:44).
* pin-uncertainty-1: scratch timer sessions, not part of the flow, on
  signoff-17's routed partition (the sign-off command's final database and
  SPEF of each corner), in the shift mode with release 1.6's constraints and
  with the mended ones, in OpenROAD and in the layout tool.

Results
-------

.. code-block:: text

   SIGNOFF PASS trg_lane: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS trg_top: 32 passed; not applicable: frozen, record
   sdc uncertainty: 16 commands in 4 files, every object given both setup and hold
   own checks: all passed
   check views: all passed
   top-eq: EQUIVALENT (exit 0)

``record`` wrote the figures of both levels to runs/signoff.csv and compared
nothing, as ``--record`` does; the file came out the same as release-7 left
it, so every recorded figure of both levels is unchanged (partition setup
+0.206 ns, hold +0.095 ns, 40.857 mW, cell area 461,667 um2; top setup +0.530
ns, hold +0.162 ns, block 200.09 mW). ``rebuilt`` passed at both levels: the
LEF and Liberty views built equal release 1.6's committed ones. The lane
table (runs/lane_table.rst) was written again and did not change. The GDS was
not compared with release-7's, whose build is not on this machine.

On the bad inputs every own check failed, ``check-sdc`` with these lines:

.. code-block:: text

   FAIL sdc_uncertainty/build/checks/sdc_fault/trg_lane_shift.sdc $lane_receivers: -hold alone, no -setup: give both -setup and -hold
   FAIL sdc_uncertainty/build/checks/sdc_fault/trg_lane_shift.sdc $core_receivers: -setup alone, no -hold: give both -setup and -hold
   sdc uncertainty: failed on its fault

The views check failed on its fault and the proof found the planted OR.

What the mend changes in sign-off's timer
-----------------------------------------

pin-uncertainty-1 in OpenROAD, shift mode, worst path into each set of
receivers (uncertainty of that path in brackets):

================================== ================== ==================
check                              release 1.6 SDC    mended SDC
================================== ================== ==================
lane-side receivers, setup, slow   +36.474 ns (none)  +34.974 ns (1.5)
lane-side receivers, setup, fast   +38.558 ns (none)  +37.058 ns (1.5)
core-side receivers, hold, slow    +0.429 ns (none)   +0.379 ns (0.05)
core-side receivers, hold, fast    +0.179 ns (none)   +0.129 ns (0.05)
================================== ================== ==================

The worst paths are ``u_lane_fifo.g_pointer_sync[3].u_read_sync.u_stage1``
(slow) and ``g_pointer_sync[0]`` (fast) for setup, and
``u_lane_fifo.read_word[41]`` (slow) and ``read_word[47]`` (fast) for hold.
The layout tool read the mended figures with both constraint files
(tools/logs/signoff-17_pin_uncertainty.txt), so the partition's hold repair
read the same uncertainty as before; every recorded figure and both levels'
views came out unchanged. None of these paths is the partition's worst: its
slack stays +0.206 ns setup and +0.095 ns hold.

Open
----

* ``check-sdc`` reads the constraint text: it groups the commands by the
  objects as written, so two commands that name the same pins through
  different expressions would be taken as different objects. It does not ask
  the timer which uncertainty each pin gets.
