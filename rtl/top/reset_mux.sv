// Test multiplexer on a retimed reset, built from a kit cell so that it cannot glitch.
module reset_mux (
  input  logic func_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  sg13g2_mux2_2 u_mux (
    .A0 (func_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
