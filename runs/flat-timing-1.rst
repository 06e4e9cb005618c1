Flat timing across both levels
==============================

The sign-off command times each level alone, the top with the partition's
timing views. The project's flat check (scripts/flat_timing.tcl) links the
top's routed netlist with the four partition copies, reads the extracted
parasitics of both levels (one SPEF a copy), and times the top's constraints
in both modes at the slow and fast corners with propagated clocks.

First run on the routed data
----------------------------

On the layouts of runs/signoff-1.rst:

============ ============ ============ ============ ============
mode         setup slow   hold slow    setup fast   hold fast
============ ============ ============ ============ ============
func         +0.067       +0.186       +0.619       -0.053
shift        -1.163       -0.977       +3.311       -0.661
============ ============ ============ ============ ============

We read the failing paths one family at a time.

* Shift setup, -1.163 ns on 2,017 endpoints: ``core_rst_n`` through the
  partitions' reset bypass to the reset pins of every partition flop, against
  the top's 7.5 ns bound. The partition times the same pins on the scan clock
  with the tester's budget, so the flat check was wrong. It now keeps the bound
  for the top's own endpoints and gives the partition flops their recovery
  check on the scan clock: +4.058 ns slow, +5.412 ns fast.
* Func hold at fast, -0.053 ns on 22 endpoints, and shift hold at fast, -0.113
  ns: the top fed the partitions' ``scan_in`` pins through one buffer, while
  their first chain flops sit late in the partition's tree. The partition's
  fast view hides this from the top's own sign-off. Two delay cells now sit
  beside each of the 40 partition pins, and every feed has at least +0.108 ns.
* Shift hold, -0.977 ns slow and -0.661 ns fast on 220 endpoints inside each
  partition: the lane FIFO's words, Gray pointer and overflow request into
  core-clock flops. In shift mode the top delivers the scan clock to a
  partition's ``core_clk`` pin about 1 ns later than to its ``lane_clk`` pin
  (the lane branch is short by design, the core tree is not), while the
  partition's own shift constraints put both pins on one ideal scan clock.
  With ``scan_en`` high these D pins are not used, so shift itself is safe,
  but a capture cycle in test mode would fail them. Neither mode of the
  specification has a capture cycle. This stays open in signoff/pending.

After the scan feed delays
--------------------------

On the layouts of runs/signoff-3.rst, with the scan feed delays:

============ ============ ============ ============ ============
mode         setup slow   hold slow    setup fast   hold fast
============ ============ ============ ============ ============
func         +0.025       +0.186       +0.628       +0.046
shift        +3.961       -1.090       +5.370       -0.689
============ ============ ============ ============ ============

Functional mode now passes flat at both corners. The shift-mode hold misses
are the lane FIFO paths above, with the same cause, and are listed in
signoff/pending. Bringing the two test clock roots of a partition together
would need about 1 ns more on the lane clock in test mode only, which the
lane branch has no room for without a second test multiplexer. We leave that
to a review of whether a capture mode is wanted at all.

Not checked flat: the partition's own exceptions beyond its clock-crossing
bounds, and the port budgets' mean clock arrival, which the flat run takes
over the registers of both levels.
