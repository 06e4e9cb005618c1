// Input queue of one merge node input, with a registered key and its own credit ready.
module merge_input_fifo #(
  parameter int QUEUE_DEPTH = 3,  // entries behind the boundary register
  parameter int READY_LAG   = 2,  // cycles from ready to arrive_valid
  parameter bit KEEP_BOUND  = 1'b1,
  parameter int WIDTH       = 67    // late flag, 4-bit stamp, then the tick in the next 32 bits
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        checks_on,
  input  logic        arrive_valid,
  input  logic [3:0]  stale_stamp,  // stamp of a record that has waited 15 cycles
  input  logic [WIDTH-1:0] arrive_record,
  input  logic [31:0] arrive_key,   // record tick, or watermark when nothing arrives
  input  logic        restart,      // start the bound afresh from arrive_key
  input  logic        flush,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_key,
  output logic [WIDTH-1:0] head_record,
  output logic [2:0]  drop_count,
  output logic        ready
);

  // STATE
  logic                   entry_valid;
  logic [WIDTH-1:0]            entry_record;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_late;
  // verilator lint_off MULTIDRIVEN
  logic [WIDTH-2:0]            queue_record [QUEUE_DEPTH];  // below the late flag, a gated clock each
  // verilator lint_on MULTIDRIVEN
  logic [31:0]            key;
  logic [31:0]            bound;
  logic [(READY_LAG > 1 ? READY_LAG - 1 : 0):0] ready_line;

  localparam int TICK = WIDTH - 37;  // lowest bit of the tick

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return (difference != 32'd0) && !difference[31];
  endfunction

  // LATE FLAGS
  // A record that has waited 15 cycles gets its late flag, so the 4-bit stamp never wraps unseen.
  logic [WIDTH-1:0] entry_marked;
  logic [WIDTH-1:0] queue_marked [QUEUE_DEPTH];

  function automatic logic [WIDTH-1:0] mark(input logic [WIDTH-1:0] record);
    logic [WIDTH-1:0] marked;
    marked          = record;
    marked[WIDTH-1] = record[WIDTH-1] | (record[WIDTH-2 -: 4] == stale_stamp);
    return marked;
  endfunction

  always_comb begin
    entry_marked = mark(entry_record);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_marked[i] = mark({queue_late[i], queue_record[i]});
    end
  end

  // HEAD
  assign head_valid  = queue_valid[0] | entry_valid;
  assign head_record = queue_valid[0] ? queue_marked[0] : entry_marked;
  assign head_key    = key;
  assign ready       = ready_line[0];

  // NEXT QUEUE CONTENTS
  // Slot i holds list[i] on a hold and list[i+1] on a pop, where the list is the queue followed by the entry.
  logic [QUEUE_DEPTH:0]   at_tail;
  logic [QUEUE_DEPTH-1:0] hold_valid;
  logic [QUEUE_DEPTH-1:0] shift_valid;
  logic [WIDTH-1:0]            hold_record  [QUEUE_DEPTH];
  logic [WIDTH-1:0]            shift_record [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic [WIDTH-1:0]            queue_record_next [QUEUE_DEPTH];

  always_comb begin
    at_tail[0] = ~queue_valid[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      at_tail[i] = queue_valid[i-1] & ~queue_valid[i];
    end
    at_tail[QUEUE_DEPTH] = queue_valid[QUEUE_DEPTH-1];

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      hold_valid[i]  = queue_valid[i] | (entry_valid & at_tail[i]);
      hold_record[i] = queue_valid[i] ? queue_marked[i] : entry_marked;
      if (i + 1 < QUEUE_DEPTH) begin
        shift_valid[i]  = queue_valid[i+1] | (entry_valid & at_tail[i+1]);
        shift_record[i] = queue_valid[i+1] ? queue_marked[i+1] : entry_marked;
      end else begin
        shift_valid[i]  = entry_valid & at_tail[i+1];
        shift_record[i] = entry_marked;
      end
    end

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_valid_next[i]  = ~flush & (pop ? shift_valid[i] : hold_valid[i]);
      queue_record_next[i] = pop ? shift_record[i] : hold_record[i];
    end
  end

  // ENTRY
  // The boundary register keeps its record while the queue is full and nothing pops, which makes it the
  // fourth entry. The credit count never lets a record arrive in that state.
  logic entry_stuck;
  logic entry_valid_next;

  assign entry_stuck      = entry_valid & queue_valid[QUEUE_DEPTH-1] & ~pop & ~flush;
  assign entry_valid_next = arrive_valid | entry_stuck;

  // KEY
  // The bound is the lower limit for records still to arrive. The first node inputs keep its running
  // maximum while the partition is used, so that a key never falls when the queue runs empty.
  logic [31:0] bound_next;
  logic [31:0] key_hold;
  logic [31:0] key_shift;
  logic [31:0] key_next;

  always_comb begin
    if (restart || !KEEP_BOUND || !earlier(arrive_key, bound)) begin
      bound_next = arrive_key;
    end else begin
      bound_next = bound;
    end

    key_hold  = hold_valid[0] ? hold_record[0][TICK +: 32] : bound_next;
    key_shift = shift_valid[0] ? shift_record[0][TICK +: 32] : bound_next;

    if (flush) begin
      key_next = bound_next;
    end else if (pop) begin
      key_next = key_shift;
    end else begin
      key_next = key_hold;
    end
  end

  // CREDIT
  // Every ready cycle still in flight may bring one record, so they are counted as if they had arrived.
  logic [3:0] committed;

  always_comb begin
    committed = {3'd0, entry_valid_next};
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      committed = committed + {3'd0, queue_valid_next[i]};
    end
    for (int i = 0; i < READY_LAG; i++) begin
      committed = committed + {3'd0, ready_line[i]};
    end
  end

  // DROPS
  always_comb begin
    drop_count = 3'd0;
    if (flush) begin
      drop_count = {2'd0, entry_valid};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        drop_count = drop_count + {2'd0, queue_valid[i]};
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 1'b0;
      entry_record <= '0;
      queue_valid  <= '0;
      queue_late   <= '0;
      key          <= '0;
      bound        <= '0;
    end else begin
      entry_valid  <= entry_valid_next;
      if (arrive_valid) begin
        entry_record <= arrive_record;
      end else begin
        entry_record <= entry_marked;
      end
      queue_valid  <= queue_valid_next;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_late[i] <= queue_record_next[i][WIDTH-1];
      end
      key          <= key_next;
      bound        <= bound_next;
    end
  end

  // QUEUE SLOTS
  // Slot i is read only while it is valid, and it can take a new record only while the entry or slot
  // i+1 holds one, so its clock stops otherwise. The late flags stay on the free clock, because a
  // waiting record can still turn late.
  logic [QUEUE_DEPTH-1:0] queue_record_load;
  logic [QUEUE_DEPTH-1:0] queue_record_clk;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    if (i + 1 < QUEUE_DEPTH) begin : g_inner
      assign queue_record_load[i] = entry_valid | queue_valid[i+1];
    end else begin : g_last
      assign queue_record_load[i] = entry_valid;
    end

    clock_gate u_queue_record_gate (
      .clk         (clk),
      .enable      (!rst_n || (queue_record_load[i])),
      .test_enable (scan_en),
      .gated_clk   (queue_record_clk[i])
    );

    always_ff @(posedge queue_record_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        queue_record[i] <= '0;
      end else begin
        queue_record[i] <= queue_record_next[i][WIDTH-2:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_line[0] <= 1'b0;
    end else begin
      ready_line[0] <= committed <= 4'(QUEUE_DEPTH);
    end
  end

  for (genvar i = 1; i < READY_LAG; i++) begin : g_ready_line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_line[i] <= 1'b0;
      end else begin
        ready_line[i] <= ready_line[i-1];
      end
    end
  end

  // CHECKS
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(arrive_valid && entry_stuck));

  pop_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    pop |-> head_valid);

  head_key_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    head_valid && !flush |-> head_key == head_record[TICK +: 32]);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_order
    queued_key_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      queue_valid[i] |-> !earlier(queue_record[i][TICK +: 32], key));
  end

  entry_key_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    entry_valid && !flush |-> !earlier(entry_record[TICK +: 32], key));

endmodule
