// Two-input merge node: pops the earlier head by a modular compare of the registered keys.
module merge_node (
  input  logic        a_used,
  input  logic        a_valid,
  input  logic [31:0] a_key,
  input  logic [71:0] a_record,
  input  logic        b_used,
  input  logic        b_valid,
  input  logic [31:0] b_key,
  input  logic [71:0] b_record,
  input  logic        out_ready,
  input  logic [31:0] hold_key,  // output key while neither input is used
  output logic        pop_a,
  output logic        pop_b,
  output logic        out_valid,
  output logic [71:0] out_record,
  output logic [31:0] out_key
);

  logic        a_first;
  logic        b_first;
  logic        a_lead;
  logic        b_lead;
  logic        a_wins;

  // COMPARE
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic not_later(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return ~difference[31];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  assign a_first = not_later(a_key, b_key);
  assign b_first = not_later(b_key, a_key);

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
