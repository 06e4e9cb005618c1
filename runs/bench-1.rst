Testbench, first runs on the full RTL
=====================================

The testbench (tb/) was written from the interface specification by an
engineer who did not write the RTL, and checks every S1, event and readback
record against the reference model. It has eleven runs, which together take
about 1.3 s in the sign-off command's simulator (the build takes most of the
check's 58 s).

============== ==============================================================
run            what it checks beyond the records
============== ==============================================================
workload       all four merge inputs backlogged, ``merge_hits_per_cycle``
backlog        one input backlogged alone while another wins 16 or more cycles
phases         four lane phases and a phase step, equal ticks, ``hit_to_s1_cycles``
core_reset     core reset in mid-traffic, a read in the first cycle after it,
               an S2 whose window reaches before the reset
lane_reset     each lane reset alone, rejoin with equal ticks, a read after it
overflow       hit FIFO and record FIFO overflows, a read while the record FIFO
               is full
boxcar         N = 8, N = 64, a change of N, a bright S2 beyond 16 bits
stopped_lane   one lane clock stopped, the others go on, STATUS[3]
sync_error     a code mismatch and a spurious sync bit, STATUS[2]
pairing        a full S1 list with DMAX 65,535, a second S2 during a walk, the
               newest candidate as best
pedestal       a pedestal above threshold from the start and a step in mid-run
============== ==============================================================

Results on the RTL of commit e4a99d8 and later
----------------------------------------------

* Ten runs passed. ``FIGURE merge_hits_per_cycle 1.0000`` in ``workload``
  and ``backlog`` (lane 0 alone and lane 3 alone), and
  ``FIGURE hit_to_s1_cycles 3`` in ``phases``.
* ``stopped_lane`` failed on the S2 finder's assertion
  ``word_never_far_ahead`` about three ticks after lane 1's clock stopped. The
  stopped partition stays live for the 16 cycles of its watchdog, the finder
  waits for its words, and the other partitions run more than a tick ahead.
  With the RTL assertions compiled out, every record check of that run
  passed. The finder was fixed at the cause (the stopped-lane fix of the S2 finder).
* In a simulation from a random power-up state, ``head_key_check`` in the
  merge tree fired at 4 ns, before the core reset had acted, because the
  assertions were armed by a register that can power up set. The assertions
  are now disabled while the reset is asserted, and the bench runs its
  power-up reset in test mode, where every reset follows its pin and every
  flop takes the scan clock.

Seen to fail
------------

Seven one-line changes in scratch copies of the RTL were each caught by at
least one run: the hit threshold compare, the S1 window compare, DMIN, DMAX,
the framer's tick offset and the overflow count. The watchdog at 15 cycles in
place of 16 was not caught.

Weaknesses
----------

* The peak and baseline fields of hit records never reach the top's ports, so
  no run checks them directly.
* STATUS[0] (lane FIFO overflow) and STATUS[1] (frame error) are only checked
  to stay clear. Frame errors are not injected.
* Configuration writes are made only in quiet windows, and a walk over a full
  list is checked exactly only where the candidate count is clipped at 63.
