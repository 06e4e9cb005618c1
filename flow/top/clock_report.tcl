# CORE CLOCK FIGURES
# Insertion and skew of core_clk over the top's registers and the
# partitions' own core registers, whose latency past the core_clk pin comes
# from their timing views.
proc core_clock_figures {stage path} {
  set out [open $path w]
  foreach corner {slow fast} {
    puts $out "# $stage, $corner corner"
    with_output_to_variable latency {
      report_clock_latency -clocks core_clk -scenes $corner -include_internal_latency -digits 3
    }
    with_output_to_variable skew {
      report_clock_skew -clocks core_clk -scenes $corner -include_internal_latency -digits 3
    }
    puts $out $latency
    puts $out $skew
    puts "core_clk latency and skew, $stage, $corner corner:"
    puts $latency
    puts $skew
  }
  close $out
}
