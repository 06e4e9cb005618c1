// Reset synchronizer: asserts at once, releases two clock edges after the raw reset rises.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  sync_bit u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan takes the raw reset directly, so that the pin controls every flop in shift.
  sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
