# Bad input of check-sdc: the lane-side receivers keep only their hold uncertainty and the core-side
# receivers only their setup uncertainty, so each pin set names one check alone.
/^set_clock_uncertainty -setup 1.5 \$lane_receivers$/d
/^set_clock_uncertainty -hold 0.05 \$core_receivers$/d
