Lane-bench-1: the partition's own testbench
===========================================

Until now the partition was tested where it stands, by the top's bench, which
sees it only through the record port. Its mutant check caught 25 of 30, one
short of the 26 asked. One survivor, a peak bit of one hit FIFO entry stuck at
0, changes ``hit_data`` at the partition's port, but the sign-off's design
check refuses a bench that reads inside the design. We gave the partition a
testbench of its own (tb/trg_lane_tb.sv), which drives ``trg_lane`` at its
ports and checks them against the reference model of tb/trg_model.sv. The model
and the top's bench are unchanged.

What the bench checks
---------------------

The model runs on the lane words of the plan, the stops, frame bits, resets
and register writes that the bench logs. Records and sums next to a reset, at
a leave of the live state or in an overflow stretch are optional where the
specification leaves them free. Nothing is judged from test mode until a core
reset has been low for two cycles.

================== ================================== ===================================================
check              ports                              rule
================== ================================== ===================================================
hit records        ``hit_valid``, ``hit_data``        every field against the model (tick, partition
                                                      zero, channel, peak, baseline), none missing, none
                                                      extra, ticks never going back; equal ticks in any
                                                      order
hit credit         ``hit_valid``, ``hit_ready``       a record only after ``hit_ready`` was high at the
                                                      edge before
watermark          ``hit_time``, ``hit_data``         no record behind an earlier ``hit_time``; no fall
                                                      while live; a rise within 16 cycles while live and
                                                      drained
live flag          ``hit_live``, ``hit_time``,        one rise for each live stretch of the model, with
                   ``sum_*``                          ``hit_time`` at the first live word's watermark,
                                                      new in that cycle, after that word's sum; a fall
                                                      at the fourth or fifth core edge after
                                                      ``lane_rst_n`` falls, and within 12 cycles of a
                                                      stop or a wrong frame bit
slow sums          ``sum_valid``, ``sum_word``,       every word used live, in order, all four sums
                   ``sum_tick``, ``sum_data``
register reads     ``cfg_*``                          value from the second cycle after the strobe,
                                                      held until the next read; fields, limits, reset
                                                      values, constants, unused addresses, ``STATUS``
                                                      (live bit from the model), ``HIT_DROPS`` (the
                                                      model's records not seen), ``TICK``
reset state        ``hit_valid``, ``hit_live``,       low while ``core_rst_n`` is low
                   ``sum_valid``
================== ================================== ===================================================

================ ======== ===================================================================
run              simulated what it drives
================ ======== ===================================================================
workload         42 us    noise and pulses on all channels, register fields and limits,
                          settings written while live, random and withheld hit credit
boxcar           42 us    N = 8, 64 (full), 33, 13 and a rewrite of the same N, PULSE_LIMIT
                          16 to 100 with pedestal steps, BASELINE_SHIFT 1 to 8, samples at
                          full scale, sums clipped at zero
resets           48 us    core reset in mid-traffic with a read in the first cycle after it,
                          a lane reset while live, the shortest lane reset, one while not live
stops            74 us    a wrong code and a spurious mark while live, three phase steps of
                          6 ns, stops of 12, 3, 5, 2, 1 and 7 lane cycles, two wrong frame
                          bits, sticky bits set and cleared
overflow         45 us    ten and sixteen hits in one tick, 60 ticks without hit credit,
                          short withheld credit, the lane FIFO overflowing on a slow core
                          clock between two lane resets
scan             42 us    a scan shift of 50 to 400 edges in mid-traffic, then a core reset
================ ======== ===================================================================

The six runs take 1.5 s of simulation in the sign-off command, against 16.6 s
for the top's twelve. The lane FIFO cannot overflow with the clock periods of
the specification, so the overflow run stretches the core period by half for
80 cycles while the partition is out of the live state.

Results
-------

================================ =================== ===================
item                             top's bench         partition's bench
================================ =================== ===================
mutants, all                     25 of 30            26 of 30
mutants, control                 20 of 20            20 of 20
line coverage                    99.7%               100% (640 of 640)
branch coverage                  98.7%               99.6% (227 of 228)
================================ =================== ===================

The branch left is the saturation of ``HIT_DROPS`` at 65,535. The gate-level
check passed every run on the synthesized and the final netlist, from three
random starts and from all ones. The four survivors cannot show at the
partition's ports under the inputs that the specification allows:

* 1, ``held_data`` without its reset. A held word reaches the pipes and the
  delay memory only with ``release_word``, after two takes, and each take
  writes it again.
* 10, the test-mode input of the lane clock's reset synchronizer stuck at 0.
  It acts only while ``test_mode`` is high, when the ports are free until the
  core reset after the shift, and that reset clears the same flops.
* 18, ``record_late`` of one pipe stuck at 0. A pipe emits only on a live word
  with the pulse's age at 4 or more and not yet emitted, and the words of a
  pulse are live in consecutive ticks, so the age is always exactly 4 there.
* 25, the lane reset's term in the framer's take stuck at 1. It acts only in
  the first cycle of a lane reset, where the read word registered before it can
  still be taken. The flush clears every framer register in that cycle but the
  code, the tick counter, the held words and the settings' frame start. The
  code and the held words are written again before use, the tick counter is
  loaded at the next checked mark before the partition is live, and the
  settings are applied again at the next word 0.

Seen to fail
------------

Each kind of check was seen to fail once, on a scratch copy of the RTL or of
the bench.

========================================= ========= ============================================================
bad input                                 run       first message
========================================= ========= ============================================================
mutant 23, entry bit 264 stuck at 0       workload  record at edge 1047: ... chan=15 peak=1024 ..., expected
                                                    ... peak=1280 (every run fails)
peak expected one higher (bench)          workload  record at edge 877: ... peak=671 ..., expected ... peak=672
baseline expected one higher (bench)      workload  record at edge 877: ... baseline=335, expected ...
                                                    baseline=336
``hit_time`` one above the watermark      workload  record of tick fffffec8 behind a watermark of fffffec9
``hit_time`` held but on every 4th tick   workload  hit_time stayed at fffffe68 for 17 cycles while live
                                                    with hit_ready high
``hit_live`` two cycles late              resets    hit_live rose at edge 367 without a new watermark, and
                                                    hit_live still high at edge 2907 after the lane reset
no hit credit                             workload  hit_valid while the registered hit_ready is low
slow sums not clipped at zero             workload  sum at edge 364: tick 55 word 0 sums 258724 ..., expected
                                                    0 0 0 0
``cfg_rdata`` one cycle late              workload  read of 11: 00000000, expected 00000001
sync error never set                      stops     read of 14 at tick index 232: 00000100, expected 00000104
one drop fewer a cycle of drops           overflow  read of 15: 00000003, expected 00000005
========================================= ========= ============================================================

Not checked
-----------

* The order of records of one tick, which the specification gives by channel
  at the partition's port.
* Which records the hit FIFO drops in an overflow, only how many.
* The cycle at which a stop or a frame error takes the partition out of the
  live state, beyond the 12-cycle bound.
