// Restoring divider that gives one quotient bit a cycle.
module divider #(
  parameter int NUMERATOR_WIDTH   = 27,
  parameter int DENOMINATOR_WIDTH = 23,
  parameter int QUOTIENT_WIDTH    = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [NUMERATOR_WIDTH-1:0]   numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] denominator,
  output logic                         busy,
  output logic                         done,
  output logic [QUOTIENT_WIDTH-1:0]    quotient
);

  // The quotient must fit, so the numerator stays below the denominator shifted
  // by the quotient width, and that bounds the remainder too.
  localparam int WIDE = DENOMINATOR_WIDTH + QUOTIENT_WIDTH;
  localparam int STEP_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [WIDE-1:0]       remainder;
  logic [WIDE-1:0]       divisor;
  logic [STEP_WIDTH-1:0] steps;
  logic                  fits;

  assign fits = remainder >= divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      steps <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= WIDE'(numerator);
        divisor <= WIDE'(denominator) << (QUOTIENT_WIDTH - 1);
        steps <= STEP_WIDTH'(QUOTIENT_WIDTH);
        busy <= 1'b1;
        quotient <= '0;
      end else if (busy) begin
        if (fits) begin
          remainder <= remainder - divisor;
        end
        quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
        divisor <= divisor >> 1;
        steps <= steps - 1'b1;
        if (steps == STEP_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      quotient_fits: assert (!start || WIDE'(numerator) < (WIDE'(denominator) << QUOTIENT_WIDTH));
    end
  end

endmodule
