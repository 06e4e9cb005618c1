// Lane input capture on the forwarded lane clock.
module lane_capture (
  input  logic        lane_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [47:0] lane_data,
  input  logic        lane_frame,
  input  logic        lane_sync,
  output logic        lane_reset_n,     // core reset, released on lane_clk
  output logic [49:0] capture_word      // {sync, frame, data}
);

  reset_sync u_reset_sync (
    .clk       (lane_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n)
  );

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      capture_word <= '0;
    end else begin
      capture_word <= {lane_sync, lane_frame, lane_data};
    end
  end

endmodule
