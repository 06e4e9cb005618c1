// Decodes command packets into register, partition and x-y map accesses and returns readbacks.
module cmd_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,
  output logic [3:0]   cfg_write,
  output logic [3:0]   cfg_read,
  output logic [31:0]  cfg_addr,        // partition p at bits 8p+7 to 8p
  output logic [127:0] cfg_wdata,       // partition p at bits 32p+31 to 32p
  input  logic [127:0] cfg_rdata,
  output logic         map_request,
  output logic         map_write,
  output logic [7:0]   map_addr,
  output logic [31:0]  map_wdata,
  input  logic         map_done,
  input  logic [31:0]  map_rdata,
  output logic         readback_valid,
  output logic [63:0]  readback_record,
  input  logic         readback_taken,
  output logic [3:0]   partition_mask,
  output logic [4:0]   s1_window,
  output logic [6:0]   s1_count_limit,
  output logic [23:0]  s2_threshold,
  input  logic [31:0]  record_drops,
  input  logic [31:0]  merge_drops,
  input  logic [15:0]  s2_drops,
  input  logic [3:0]   hit_latency,
  input  logic [8:0]   s1_valid_count,
  input  logic [31:0]  watermark,
  output logic         latency_clear
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  localparam logic [2:0] TARGET_TOP = 3'd4;
  localparam logic [2:0] TARGET_MAP = 3'd5;

  localparam logic [31:0] ID_VALUE = 32'h5452_4731;

  // PIN REGISTERS
  logic        pin_valid;
  logic [31:0] pin_data;
  logic        ready_sent;   // cmd_ready in the cycle the pins were sampled

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      pin_data   <= '0;
      ready_sent <= 1'b0;
    end else begin
      pin_valid  <= cmd_valid;
      pin_data   <= cmd_data;
      ready_sent <= cmd_ready;
    end
  end

  // SKID QUEUE
  // Two words behind the pin register, bypassed when empty. cmd_ready is a register, so a word can
  // still arrive in the cycle after it falls.
  logic        arrive_valid;
  logic [1:0]  skid_held;
  // verilator lint_off MULTIDRIVEN
  logic [31:0] skid_word [2];   // a gated clock for each word
  // verilator lint_on MULTIDRIVEN
  logic        word_valid;
  logic [31:0] word;
  logic        word_take;
  logic [1:0]  skid_held_next;
  logic [1:0]  skid_count_next;

  assign arrive_valid = pin_valid & ready_sent;
  assign word_valid   = skid_held[0] | arrive_valid;
  assign word         = skid_held[0] ? skid_word[0] : pin_data;

  always_comb begin
    if (word_take) begin
      skid_held_next[0] = skid_held[1] | (skid_held[0] & arrive_valid);
      skid_held_next[1] = skid_held[1] & arrive_valid;
    end else begin
      skid_held_next[0] = skid_held[0] | arrive_valid;
      skid_held_next[1] = skid_held[1] | (skid_held[0] & arrive_valid);
    end
    skid_count_next = 2'(skid_held_next[0]) + 2'(skid_held_next[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_held <= '0;
    end else begin
      skid_held <= skid_held_next;
    end
  end

  logic [1:0] skid_word_load;
  logic [1:0] skid_word_clk;

  assign skid_word_load[0] = word_take | ~skid_held[0];
  assign skid_word_load[1] = word_take | (skid_held[0] & ~skid_held[1]);

  for (genvar i = 0; i < 2; i++) begin : g_skid_word
    clock_gate u_skid_word_gate (
      .clk         (clk),
      .enable      (!rst_n || (skid_word_load[i])),
      .test_enable (scan_en),
      .gated_clk   (skid_word_clk[i])
    );
  end

  always_ff @(posedge skid_word_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      skid_word[0] <= '0;
    end else begin
      skid_word[0] <= (word_take && skid_held[1]) ? skid_word[1] : pin_data;
    end
  end

  always_ff @(posedge skid_word_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      skid_word[1] <= '0;
    end else begin
      skid_word[1] <= pin_data;
    end
  end

  // SEQUENCER
  typedef enum logic [2:0] {
    TAKE_HEADER,
    TAKE_DATA,
    PARTITION_WAIT,
    MAP_WAIT,
    READBACK
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  target;
  logic [7:0]  address;
  logic [1:0]  wait_count;
  logic [1:0]  operation;
  logic [2:0]  word_target;
  logic [7:0]  word_address;
  logic        register_write;
  logic        partition_write;
  logic        partition_read;
  logic        map_start;
  logic        map_start_write;
  logic        readback_load;
  logic [31:0] readback_data;
  logic        top_read;
  logic [31:0] top_register;
  logic [31:0] cfg_rdata_held [4];

  assign operation    = word[31:30];
  assign word_target  = word[29:27];
  assign word_address = word[7:0];

  always_comb begin
    state_next      = state;
    word_take       = 1'b0;
    register_write  = 1'b0;
    partition_write = 1'b0;
    partition_read  = 1'b0;
    map_start       = 1'b0;
    map_start_write = 1'b0;
    top_read        = 1'b0;
    readback_load   = 1'b0;
    readback_data   = '0;

    case (state)
      TAKE_HEADER: begin
        if (word_valid) begin
          word_take = 1'b1;
          if (operation == OP_WRITE) begin
            state_next = TAKE_DATA;
          end else if (operation == OP_READ) begin
            if (word_target <= 3'd3) begin
              partition_read = 1'b1;
              state_next     = PARTITION_WAIT;
            end else if (word_target == TARGET_MAP) begin
              map_start  = 1'b1;
              state_next = MAP_WAIT;
            end else begin
              top_read      = word_target == TARGET_TOP;
              readback_load = 1'b1;
              state_next    = READBACK;
            end
          end
        end
      end

      TAKE_DATA: begin
        if (word_valid) begin
          word_take = 1'b1;
          if (target <= 3'd3) begin
            partition_write = 1'b1;
            state_next      = TAKE_HEADER;
          end else if (target == TARGET_MAP) begin
            map_start       = 1'b1;
            map_start_write = 1'b1;
            state_next      = MAP_WAIT;
          end else begin
            register_write = target == TARGET_TOP;
            state_next     = TAKE_HEADER;
          end
        end
      end

      PARTITION_WAIT: begin
        if (wait_count == 2'd0) begin
          readback_load = 1'b1;
          readback_data = cfg_rdata_held[target[1:0]];
          state_next    = READBACK;
        end
      end

      MAP_WAIT: begin
        if (map_done) begin
          if (map_write) begin
            state_next = TAKE_HEADER;
          end else begin
            readback_load = 1'b1;
            readback_data = map_rdata;
            state_next    = READBACK;
          end
        end
      end

      READBACK: begin
        if (readback_taken) begin
          state_next = TAKE_HEADER;
        end
      end

      default: begin
        state_next = TAKE_HEADER;
      end
    endcase

    if (top_read) begin
      readback_data = top_register;
    end
  end

  // TOP REGISTER READ
  always_comb begin
    case (word_address)
      8'h00:   top_register = {28'd0, partition_mask};
      8'h01:   top_register = {27'd0, s1_window};
      8'h02:   top_register = {25'd0, s1_count_limit};
      8'h03:   top_register = {8'd0, s2_threshold};
      8'h04:   top_register = record_drops;
      8'h05:   top_register = merge_drops;
      8'h06:   top_register = {16'd0, s2_drops};
      8'h07:   top_register = {28'd0, hit_latency};
      8'h08:   top_register = {23'd0, s1_valid_count};
      8'h09:   top_register = watermark;
      8'h0F:   top_register = ID_VALUE;
      default: top_register = '0;
    endcase
  end

  assign latency_clear = top_read && word_address == 8'h07;

  // TOP REGISTER WRITE
  // S1_WINDOW and S1_COUNT clip the whole data word into their range.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_mask <= 4'hF;
      s1_window      <= 5'd4;
      s1_count_limit <= 7'd3;
    end else if (register_write) begin
      case (address)
        8'h00: partition_mask <= word[3:0];
        8'h01: begin
          if (word < 32'd2) begin
            s1_window <= 5'd2;
          end else if (word > 32'd16) begin
            s1_window <= 5'd16;
          end else begin
            s1_window <= word[4:0];
          end
        end
        8'h02: begin
          if (word < 32'd1) begin
            s1_count_limit <= 7'd1;
          end else if (word > 32'd64) begin
            s1_count_limit <= 7'd64;
          end else begin
            s1_count_limit <= word[6:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  logic s2_threshold_load;
  logic s2_threshold_clk;

  assign s2_threshold_load = register_write && address == 8'h03;

  clock_gate u_s2_threshold_gate (
    .clk         (clk),
    .enable      (!rst_n || (s2_threshold_load)),
    .test_enable (scan_en),
    .gated_clk   (s2_threshold_clk)
  );

  always_ff @(posedge s2_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_threshold <= 24'hFF_FFFF;
    end else begin
      s2_threshold <= word[23:0];
    end
  end

  // SEQUENCER REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= TAKE_HEADER;
      wait_count     <= '0;
      readback_valid <= 1'b0;
    end else begin
      state <= state_next;
      if (partition_read) begin
        wait_count <= 2'd3;
      end else if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end
      if (readback_load) begin
        readback_valid <= 1'b1;
      end else if (readback_taken) begin
        readback_valid <= 1'b0;
      end
    end
  end

  // HEADER AND READBACK
  logic header_load;
  logic header_clk;
  logic readback_record_clk;

  assign header_load = state == TAKE_HEADER && word_take;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (!rst_n || (header_load)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  clock_gate u_readback_record_gate (
    .clk         (clk),
    .enable      (!rst_n || (readback_load)),
    .test_enable (scan_en),
    .gated_clk   (readback_record_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      target  <= '0;
      address <= '0;
    end else begin
      target  <= word_target;
      address <= word_address;
    end
  end

  always_ff @(posedge readback_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_record <= '0;
    end else begin
      readback_record <= {3'b010, 18'd0, state == TAKE_HEADER ? word_target : target,
                          state == TAKE_HEADER ? word_address : address, readback_data};
    end
  end

  // COMMAND READY
  // Words that may still arrive under the current cmd_ready are counted as held. cmd_ready also stays
  // low while a readback waits for the record FIFO.
  logic readback_waits;

  assign readback_waits = readback_load | (readback_valid & ~readback_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ((skid_count_next + 2'(cmd_ready)) <= 2'd1) & ~readback_waits;
    end
  end

  // PARTITION PORTS
  // Registered on the top side. The read data is held two cycles after the strobe at the partition,
  // and taken here one cycle later still.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write      <= '0;
      cfg_read       <= '0;
      cfg_addr       <= '0;
      cfg_wdata      <= '0;
      cfg_rdata_held <= '{default: '0};
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_write[p]      <= partition_write && target[1:0] == 2'(p);
        cfg_read[p]       <= partition_read && word_target[1:0] == 2'(p);
        cfg_rdata_held[p] <= cfg_rdata[32*p +: 32];
        if (partition_write && target[1:0] == 2'(p)) begin
          cfg_addr[8*p +: 8]   <= address;
          cfg_wdata[32*p +: 32] <= word;
        end else if (partition_read && word_target[1:0] == 2'(p)) begin
          cfg_addr[8*p +: 8] <= word_address;
        end
      end
    end
  end

  // X-Y MAP PORT
  logic map_fields_clk;

  clock_gate u_map_fields_gate (
    .clk         (clk),
    .enable      (!rst_n || (map_start)),
    .test_enable (scan_en),
    .gated_clk   (map_fields_clk)
  );

  // The reset clears map_request alone on this path. A word that the reset catches half loaded in
  // the fields is then never requested, and the engine's registers hold a request already made.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_request <= 1'b0;
    end else begin
      map_request <= map_start;
    end
  end

  always_ff @(posedge map_fields_clk) begin
    map_write <= map_start_write;
    map_addr  <= map_start_write ? address : word_address;
    map_wdata <= word;
  end

endmodule
