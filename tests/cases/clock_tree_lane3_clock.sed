/^ trg_lane u_lane3 (/,/);$/ s/\.core_clk([^)]*)/.core_clk(1'b0)/
