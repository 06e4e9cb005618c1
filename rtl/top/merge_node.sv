// Two-input merge node: pops the earlier head by a modular compare of the registered keys.
module merge_node #(
  parameter int WIDTH = 67
) (
  input  logic        a_used,
  input  logic        a_valid,
  input  logic [31:0] a_key,
  input  logic [WIDTH-1:0] a_record,
  input  logic        b_used,
  input  logic        b_valid,
  input  logic [31:0] b_key,
  input  logic [WIDTH-1:0] b_record,
  input  logic        out_ready,
  input  logic [31:0] hold_key,  // output key while neither input is used
  output logic        pop_a,
  output logic        pop_b,
  output logic        out_valid,
  output logic [WIDTH-1:0] out_record,
  output logic        out_from_b,
  output logic [31:0] out_key
);

  logic [31:0] difference;
  logic        a_first;
  logic        b_first;
  logic        a_lead;
  logic        b_lead;
  logic        a_wins;

  // COMPARE
  // One subtraction serves both directions. A tie makes both inputs lead, so that b may pop while a is
  // empty with its watermark at b's tick.
  assign difference = b_key - a_key;
  assign a_first    = ~difference[31];
  assign b_first    = difference[31] | (difference == 32'd0);

  // POP
  // An input leads when its key is not later than the other used key. Ties go to input a.
  assign a_lead = a_used & (a_first | ~b_used);
  assign b_lead = b_used & (b_first | ~a_used);
  assign a_wins = a_valid & a_lead;
  assign pop_a  = out_ready & a_wins;
  assign pop_b  = out_ready & b_valid & b_lead & ~a_wins;

  // OUTPUT
  assign out_valid  = pop_a | pop_b;
  assign out_record = a_wins ? a_record : b_record;
  assign out_from_b = ~a_wins;

  always_comb begin
    if (a_lead) begin
      out_key = a_key;
    end else if (b_used) begin
      out_key = b_key;
    end else begin
      out_key = hold_key;
    end
  end

endmodule
