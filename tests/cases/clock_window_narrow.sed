s/^set clock_windows .*/set clock_windows {slow {-0.02 0.02} typical {-0.02 0.02} fast {-0.02 0.02}}/
