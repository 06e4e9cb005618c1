// Merges the hit records of the four partitions into one stream in tick order.
module merge_tree (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         checks_on,
  input  logic [3:0]   hit_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] hit_data,       // partition p at 64p+63 to 64p, its bits 31:30 are zero
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0] hit_time,       // partition p at bits 32p+31 to 32p
  input  logic [3:0]   hit_live,
  output logic [3:0]   hit_ready,
  input  logic [3:0]   partition_mask,
  output logic         out_valid,
  output logic [63:0]  out_record,
  output logic [31:0]  out_watermark,
  output logic [31:0]  merge_drops,
  input  logic         latency_clear,
  output logic [3:0]   hit_latency
);

  // BOUNDARY STATE
  logic [3:0] cycle_count;
  logic [3:0] stale_stamp;
  logic [3:0] live;
  logic [3:0] used;
  logic [3:0] used_before;
  logic [3:0] joined;

  assign used        = live & partition_mask;
  assign stale_stamp = cycle_count + 4'd1;

  // FIRST NODE INPUTS
  logic [3:0]  input_valid;
  logic [31:0] input_key [4];
  logic [66:0] input_record [4];
  logic [2:0]  input_drops [4];
  logic [3:0]  input_pop;

  for (genvar p = 0; p < 4; p++) begin : g_input
    logic [66:0] arrive_record;
    logic [31:0] arrive_key;
    logic        head_valid;

    assign arrive_record = {1'b0, cycle_count, hit_data[64*p+32 +: 32], hit_data[64*p +: 30]};
    assign arrive_key    = hit_valid[p] ? hit_data[64*p+32 +: 32] : hit_time[32*p +: 32];

    merge_input_fifo #(
      .QUEUE_DEPTH (3),
      .READY_LAG   (2),
      .KEEP_BOUND  (1'b1),
      .WIDTH       (67)
    ) u_fifo (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .checks_on     (checks_on),
      .stale_stamp   (stale_stamp),
      .arrive_valid  (hit_valid[p]),
      .arrive_record (arrive_record),
      .arrive_key    (arrive_key),
      .restart       (~used[p]),
      .flush         (~joined[p]),
      .pop           (input_pop[p]),
      .head_valid    (head_valid),
      .head_key      (input_key[p]),
      .head_record   (input_record[p]),
      .drop_count    (input_drops[p]),
      .ready         (hit_ready[p])
    );

    assign input_valid[p] = head_valid & joined[p];
  end

  // FIRST NODES
  logic [1:0]  pair_valid;
  logic [66:0] pair_node_record [2];
  logic [1:0]  pair_from_b;
  logic [67:0] pair_record [2];
  logic [31:0] pair_key [2];
  logic [31:0] pair_hold_key [2];
  logic [1:0]  pair_ready;
  logic [1:0]  pair_used;

  for (genvar k = 0; k < 2; k++) begin : g_pair
    merge_node #(
      .WIDTH (67)
    ) u_node (
      .a_used     (used[2*k]),
      .a_valid    (input_valid[2*k]),
      .a_key      (input_key[2*k]),
      .a_record   (input_record[2*k]),
      .b_used     (used[2*k+1]),
      .b_valid    (input_valid[2*k+1]),
      .b_key      (input_key[2*k+1]),
      .b_record   (input_record[2*k+1]),
      .out_ready  (pair_ready[k]),
      .hold_key   (pair_hold_key[k]),
      .pop_a      (input_pop[2*k]),
      .pop_b      (input_pop[2*k+1]),
      .out_valid  (pair_valid[k]),
      .out_record (pair_node_record[k]),
      .out_from_b (pair_from_b[k]),
      .out_key    (pair_key[k])
    );

    assign pair_record[k] = {pair_node_record[k], pair_from_b[k]};
  end

  // FINAL NODE INPUTS
  logic [1:0]  final_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]  final_drops [2];  // the final node never drops
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] final_key [2];
  logic [67:0] final_record [2];
  logic [1:0]  final_pop;

  for (genvar k = 0; k < 2; k++) begin : g_final_input
    merge_input_fifo #(
      .QUEUE_DEPTH (1),
      .READY_LAG   (0),
      .KEEP_BOUND  (1'b0),
      .WIDTH       (68)
    ) u_fifo (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .checks_on     (checks_on),
      .stale_stamp   (stale_stamp),
      .arrive_valid  (pair_valid[k]),
      .arrive_record (pair_record[k]),
      .arrive_key    (pair_key[k]),
      .restart       (1'b0),
      .flush         (1'b0),
      .pop           (final_pop[k]),
      .head_valid    (final_valid[k]),
      .head_key      (final_key[k]),
      .head_record   (final_record[k]),
      .drop_count    (final_drops[k]),
      .ready         (pair_ready[k])
    );
  end

  // FINAL NODE
  logic        tree_valid;
  logic [67:0] tree_record;
  logic        tree_from_b;
  logic [31:0] tree_key;

  merge_node #(
    .WIDTH (68)
  ) u_final_node (
    .a_used     (pair_used[0] | final_valid[0]),
    .a_valid    (final_valid[0]),
    .a_key      (final_key[0]),
    .a_record   (final_record[0]),
    .b_used     (pair_used[1] | final_valid[1]),
    .b_valid    (final_valid[1]),
    .b_key      (final_key[1]),
    .b_record   (final_record[1]),
    .out_ready  (1'b1),
    .hold_key   (out_watermark),
    .pop_a      (final_pop[0]),
    .pop_b      (final_pop[1]),
    .out_valid  (tree_valid),
    .out_record (tree_record),
    .out_from_b (tree_from_b),
    .out_key    (tree_key)
  );

  // OUTPUT REGISTER
  // The partition number is made here from the two node choices, so the queues do not carry it.
  logic        out_late;
  logic [3:0]  out_stamp;
  logic [61:0] out_fields;
  logic [1:0]  out_partition;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_late      <= 1'b0;
      out_stamp     <= '0;
      out_watermark <= '0;
    end else begin
      out_valid     <= tree_valid;
      out_late      <= tree_record[67] | (tree_record[66:63] == stale_stamp);
      out_stamp     <= tree_record[66:63];
      out_watermark <= tree_key;
    end
  end

  // The record is read only under out_valid, and the final node can pop only from an input that
  // holds a record, so the record stops while both final inputs are empty.
  logic out_record_load;
  logic out_record_clk;

  assign out_record_load = final_valid[0] | final_valid[1];

  clock_gate u_out_record_gate (
    .clk         (clk),
    .enable      (!rst_n || (out_record_load)),
    .test_enable (scan_en),
    .gated_clk   (out_record_clk)
  );

  always_ff @(posedge out_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_fields    <= '0;
      out_partition <= '0;
    end else begin
      out_fields    <= tree_record[62:1];
      out_partition <= {tree_from_b, tree_record[0]};
    end
  end

  assign out_record = {out_fields[61:30], out_partition, out_fields[29:0]};

  // JOINING
  // A partition that becomes used takes part in the compare at once but has its records dropped until
  // its key has reached the last tick popped by its first node and by the final node. The second used
  // cycle lets the final node see the new key first, so the tree output never steps back in time.
  // A record of a pop more than 255 cycles old no longer holds a partition back, to avoid a stall
  // when ticks wrap during a long idle time.
  logic [31:0] pair_pop_tick [2];
  logic [7:0]  pair_pop_age [2];
  logic [31:0] emit_tick;
  logic [7:0]  emit_age;
  logic [3:0]  joined_next;

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return (difference != 32'd0) && !difference[31];
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic pair_clear;
      logic tree_clear;
      pair_clear     = (pair_pop_age[p/2] == 8'hFF) || !earlier(input_key[p], pair_pop_tick[p/2]);
      tree_clear     = (emit_age == 8'hFF) || !earlier(input_key[p], emit_tick);
      joined_next[p] = used[p] & (joined[p] | (used_before[p] & pair_clear & tree_clear));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count   <= '0;
      live          <= '0;
      used_before   <= '0;
      joined        <= '0;
      pair_used     <= '0;
      pair_hold_key <= '{default: '0};
      pair_pop_tick <= '{default: '0};
      pair_pop_age  <= '{default: 8'hFF};
      emit_tick     <= '0;
      emit_age      <= 8'hFF;
    end else begin
      cycle_count <= cycle_count + 4'd1;
      live        <= hit_live;
      used_before <= used;
      joined      <= joined_next;
      for (int k = 0; k < 2; k++) begin
        pair_used[k]     <= used[2*k] | used[2*k+1];
        pair_hold_key[k] <= pair_key[k];
        if (pair_valid[k]) begin
          pair_pop_tick[k] <= pair_record[k][62:31];
          pair_pop_age[k]  <= '0;
        end else if (pair_pop_age[k] != 8'hFF) begin
          pair_pop_age[k] <= pair_pop_age[k] + 8'd1;
        end
      end
      if (tree_valid) begin
        emit_tick <= tree_record[62:31];
        emit_age  <= '0;
      end else if (emit_age != 8'hFF) begin
        emit_age <= emit_age + 8'd1;
      end
    end
  end

  // MERGE DROPS
  logic [4:0] drops_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_now   <= '0;
      merge_drops <= '0;
    end else begin
      drops_now <= 5'(input_drops[0]) + 5'(input_drops[1]) + 5'(input_drops[2]) + 5'(input_drops[3]);
      if (merge_drops > 32'hFFFF_FFFF - 32'(drops_now)) begin
        merge_drops <= 32'hFFFF_FFFF;
      end else begin
        merge_drops <= merge_drops + 32'(drops_now);
      end
    end
  end

  // HIT LATENCY
  // The stamp is the cycle count of the port cycle, so a record that passes the three registers of
  // the tree without waiting shows 3.
  logic [3:0] latency_now;
  logic       latency_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_valid <= 1'b0;
      latency_now   <= '0;
      hit_latency   <= '0;
    end else begin
      latency_valid <= out_valid;
      latency_now   <= out_late ? 4'd15 : cycle_count - out_stamp;
      if (latency_clear) begin
        hit_latency <= latency_valid ? latency_now : 4'd0;
      end else if (latency_valid && latency_now > hit_latency) begin
        hit_latency <= latency_now;
      end
    end
  end

  // CHECKS
  logic [31:0] last_out_tick;
  logic        last_out_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_out_tick <= '0;
      last_out_seen <= 1'b0;
    end else if (out_valid) begin
      last_out_tick <= out_record[63:32];
      last_out_seen <= 1'b1;
    end
  end

  output_order_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    out_valid && last_out_seen |-> !earlier(out_record[63:32], last_out_tick));

  output_watermark_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    out_valid |-> !earlier(out_record[63:32], out_watermark));

  for (genvar k = 0; k < 2; k++) begin : g_pair_checks
    pair_watermark_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      pair_valid[k] |-> !earlier(pair_record[k][62:31], pair_key[k]));

    final_held_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      final_valid[k] |-> !earlier(final_key[k], out_watermark));
  end

  for (genvar p = 0; p < 4; p++) begin : g_input_checks
    input_held_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      input_valid[p] |-> !earlier(input_key[p], out_watermark));
  end

endmodule
