// Pairing engine: pairs each S2 with the S1s of its drift window.
module pairing_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        checks_on,
  input  logic        s2_valid,
  input  logic [31:0] s2_tick,
  input  logic [3:0]  s2_x,
  input  logic [3:0]  s2_y,
  input  logic        s1_valid,
  input  logic [63:0] s1_record,
  input  logic [31:0] s1_time,
  input  logic        map_request,
  input  logic        map_write,
  input  logic [7:0]  map_addr,
  input  logic [31:0] map_wdata,
  output logic        map_done,
  output logic [31:0] map_rdata,
  output logic        event_valid,
  output logic [63:0] event_record,
  input  logic        event_ready,
  output logic [8:0]  s1_count,
  output logic [15:0] s2_drops
);

  typedef enum logic [2:0] {
    IDLE,
    MAP_READ,
    MAP_WAIT,
    S1_WAIT,
    START,
    WALK,
    REPORT
  } state_t;

  state_t state;

  // S2 QUEUE
  // verilator lint_off MULTIDRIVEN
  logic [39:0] queue_entry [4];         // tick, x, y, a gated clock each
  // verilator lint_on MULTIDRIVEN
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;

  assign queue_full = queue_count == 3'd4;
  assign queue_push = s2_valid && !queue_full;
  assign queue_pop = state == IDLE && queue_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  logic [3:0] queue_entry_clk;

  for (genvar i = 0; i < 4; i++) begin : g_queue_entry
    clock_gate u_queue_entry_gate (
      .clk         (clk),
      .enable      (!rst_n || (queue_push && queue_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (queue_entry_clk[i])
    );

    always_ff @(posedge queue_entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        queue_entry[i] <= '0;
      end else begin
        queue_entry[i] <= {s2_tick, s2_x, s2_y};
      end
    end
  end

  logic s2_drops_load;
  logic s2_drops_clk;

  assign s2_drops_load = s2_valid && queue_full && s2_drops != 16'hFFFF;

  clock_gate u_s2_drops_gate (
    .clk         (clk),
    .enable      (!rst_n || (s2_drops_load)),
    .test_enable (scan_en),
    .gated_clk   (s2_drops_clk)
  );

  always_ff @(posedge s2_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_drops <= '0;
    end else begin
      s2_drops <= s2_drops + 16'd1;
    end
  end

  // S1 INPUT
  // The S1 stream is registered beside the list, and s1_time with it, so that
  // the list is never behind the time it is compared with.
  logic        s1_write;
  logic [63:0] s1_write_record;
  logic [31:0] s1_time_late;
  logic        s1_write_record_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_write <= 1'b0;
      s1_time_late <= '0;
    end else begin
      s1_write <= s1_valid;
      s1_time_late <= s1_time;
    end
  end

  // The list takes the record only in a write cycle, so the record loads
  // only with s1_valid.
  clock_gate u_s1_write_record_gate (
    .clk         (clk),
    .enable      (!rst_n || (s1_valid)),
    .test_enable (scan_en),
    .gated_clk   (s1_write_record_clk)
  );

  always_ff @(posedge s1_write_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_write_record <= '0;
    end else begin
      s1_write_record <= s1_record;
    end
  end

  // S1 LIST
  logic [7:0]  list_pointer;            // next entry to write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] list_read_data;          // only the S1 tick is read back
  /* verilator lint_on UNUSEDSIGNAL */
  logic        list_read_1;
  logic        list_read_2;
  logic [31:0] list_tick;
  logic        walk_issue;
  logic [7:0]  walk_addr;

  sram_1p_256x64 u_s1_list (
    .clk        (clk),
    .enable     (s1_write || walk_issue),
    .write      (s1_write),
    .addr       (s1_write ? list_pointer : walk_addr),
    .write_data (s1_write_record),
    .read_data  (list_read_data)
  );

  logic list_pointer_clk;
  logic s1_count_clk;
  logic list_tick_clk;

  clock_gate u_list_pointer_gate (
    .clk         (clk),
    .enable      (!rst_n || (s1_write)),
    .test_enable (scan_en),
    .gated_clk   (list_pointer_clk)
  );

  clock_gate u_s1_count_gate (
    .clk         (clk),
    .enable      (!rst_n || (s1_write && s1_count != 9'd256)),
    .test_enable (scan_en),
    .gated_clk   (s1_count_clk)
  );

  clock_gate u_list_tick_gate (
    .clk         (clk),
    .enable      (!rst_n || (list_read_1)),
    .test_enable (scan_en),
    .gated_clk   (list_tick_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_read_1 <= 1'b0;
      list_read_2 <= 1'b0;
    end else begin
      list_read_1 <= walk_issue;
      list_read_2 <= list_read_1;
    end
  end

  always_ff @(posedge list_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_pointer <= '0;
    end else begin
      list_pointer <= list_pointer + 8'd1;
    end
  end

  always_ff @(posedge s1_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_count <= '0;
    end else begin
      s1_count <= s1_count + 9'd1;
    end
  end

  always_ff @(posedge list_tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_tick <= '0;
    end else begin
      list_tick <= list_read_data[60:29];
    end
  end

  // X-Y MAP
  // A command request is served in the cycle after it arrives, ahead of the
  // engine, so a request can never wait behind another one.
  logic        command_pending;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic        engine_map_read;
  logic        command_read_1;
  logic        engine_read_1;
  logic        engine_read_2;
  logic [31:0] map_read_data;
  logic [31:0] map_data;
  logic [3:0]  walk_x;
  logic [3:0]  walk_y;

  assign engine_map_read = state == MAP_READ && !command_pending;

  // The engine's read may still fall with the reset, since a read never changes the map.
  sram_1p_256x32 u_xy_map (
    .clk        (clk),
    .enable     (command_pending || engine_map_read),
    .write      (command_pending && command_write),
    .addr       (command_pending ? command_addr : {walk_y, walk_x}),
    .write_data (command_wdata),
    .read_data  (map_read_data)
  );

  logic map_data_clk;

  clock_gate u_map_data_gate (
    .clk         (clk),
    .enable      (!rst_n || (engine_read_1 || (command_read_1 && !command_write))),
    .test_enable (scan_en),
    .gated_clk   (map_data_clk)
  );

  // The map keeps its contents through a core reset, which may come at any time. The registers
  // on its write pins therefore have no reset and load on every edge, so that they change only at
  // an edge, and a write already pending completes with its own address and data.
  always_ff @(posedge clk) begin
    command_pending <= map_request;
    command_write <= map_write;
    command_addr <= map_addr;
    command_wdata <= map_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read_1 <= 1'b0;
      engine_read_1 <= 1'b0;
      engine_read_2 <= 1'b0;
      map_done <= 1'b0;
    end else begin
      command_read_1 <= command_pending;
      engine_read_1 <= engine_map_read;
      engine_read_2 <= engine_read_1;
      map_done <= command_read_1;
    end
  end

  always_ff @(posedge map_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_data <= '0;
    end else begin
      map_data <= map_read_data;
    end
  end

  assign map_rdata = map_data;

  // WALK
  logic [31:0] walk_tick;
  logic [15:0] walk_dmin;
  logic [15:0] walk_dmax;
  logic [31:0] walk_low;                // T - DMIN
  logic        s1_ready;
  logic [31:0] s1_lead;
  logic [7:0]  walk_start;              // newest entry when the walk began
  logic [8:0]  walk_length;
  logic        walk_full;
  logic [8:0]  walk_issued;
  logic [8:0]  walk_room;               // reads left before the writer reaches unread entries
  logic        walk_stopped;
  logic        walk_cut;
  logic        walk_found;
  logic [5:0]  walk_candidates;
  logic [15:0] walk_drift;
  logic        age_valid;
  logic [31:0] age;
  logic        age_newer;
  logic        age_beyond;
  logic        age_candidate;
  logic        walk_open;
  logic        walk_finished;
  logic        walk_limit;

  assign s1_lead = s1_time_late - walk_low;
  assign walk_open = !walk_stopped && !walk_cut && walk_issued != walk_length;
  assign walk_issue = state == WALK && walk_open && !s1_write && walk_room != 9'd0;
  assign walk_addr = walk_start - walk_issued[7:0];
  assign walk_finished = state == WALK && !walk_open && !list_read_1 && !list_read_2 && !age_valid;
  assign walk_limit = !walk_stopped && (walk_full || walk_cut);

  assign age_newer = age[31];
  assign age_beyond = !age[31] && (age[30:16] != 15'd0 || age[15:0] > walk_dmax);
  assign age_candidate = !age_newer && !age_beyond && age[15:0] >= walk_dmin;

  // WALK REGISTERS
  logic walk_tick_load;
  logic walk_limits_load;
  logic walk_start_load;
  logic walk_issued_load;
  logic walk_room_load;
  logic walk_tick_clk;
  logic walk_limits_clk;
  logic walk_start_clk;
  logic walk_issued_clk;
  logic walk_room_clk;
  logic age_clk;
  logic event_record_clk;

  assign walk_tick_load   = queue_pop;
  assign walk_limits_load = state == MAP_WAIT && engine_read_2;
  assign walk_start_load  = state == START;
  assign walk_issued_load = state == START || walk_issue;
  assign walk_room_load   = state == START || (state == WALK && (walk_issue || s1_write) && walk_room != 9'd0);

  clock_gate u_walk_tick_gate (
    .clk         (clk),
    .enable      (!rst_n || (walk_tick_load)),
    .test_enable (scan_en),
    .gated_clk   (walk_tick_clk)
  );

  clock_gate u_walk_limits_gate (
    .clk         (clk),
    .enable      (!rst_n || (walk_limits_load)),
    .test_enable (scan_en),
    .gated_clk   (walk_limits_clk)
  );

  clock_gate u_walk_start_gate (
    .clk         (clk),
    .enable      (!rst_n || (walk_start_load)),
    .test_enable (scan_en),
    .gated_clk   (walk_start_clk)
  );

  clock_gate u_walk_issued_gate (
    .clk         (clk),
    .enable      (!rst_n || (walk_issued_load)),
    .test_enable (scan_en),
    .gated_clk   (walk_issued_clk)
  );

  clock_gate u_walk_room_gate (
    .clk         (clk),
    .enable      (!rst_n || (walk_room_load)),
    .test_enable (scan_en),
    .gated_clk   (walk_room_clk)
  );

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (!rst_n || (list_read_2)),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  clock_gate u_event_record_gate (
    .clk         (clk),
    .enable      (!rst_n || (walk_finished)),
    .test_enable (scan_en),
    .gated_clk   (event_record_clk)
  );

  always_ff @(posedge walk_tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_tick <= '0;
      walk_x <= '0;
      walk_y <= '0;
    end else begin
      {walk_tick, walk_x, walk_y} <= queue_entry[queue_read];
    end
  end

  always_ff @(posedge walk_limits_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_dmin <= '0;
      walk_dmax <= '0;
      walk_low <= '0;
    end else begin
      walk_dmin <= map_data[15:0];
      walk_dmax <= map_data[31:16];
      walk_low <= walk_tick - {16'd0, map_data[15:0]};
    end
  end

  always_ff @(posedge walk_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_start <= '0;
      walk_length <= '0;
      walk_full <= 1'b0;
    end else begin
      walk_start <= list_pointer - 8'd1;
      walk_length <= s1_count;
      walk_full <= s1_count == 9'd256;
    end
  end

  always_ff @(posedge walk_issued_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_issued <= '0;
    end else if (state == START) begin
      walk_issued <= '0;
    end else begin
      walk_issued <= walk_issued + 9'd1;
    end
  end

  always_ff @(posedge walk_room_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_room <= '0;
    end else if (state == START) begin
      walk_room <= s1_write ? 9'd255 : 9'd256;
    end else begin
      walk_room <= walk_room - 9'd1;
    end
  end

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= walk_tick - list_tick;
    end
  end

  always_ff @(posedge event_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_record <= '0;
    end else begin
      event_record <= {1'b1, walk_tick, walk_x, walk_y, walk_drift, walk_limit, walk_candidates};
    end
  end

  // WALK STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s1_ready <= 1'b0;
      walk_stopped <= 1'b0;
      walk_cut <= 1'b0;
      walk_found <= 1'b0;
      walk_candidates <= '0;
      walk_drift <= '0;
      age_valid <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      s1_ready <= state == S1_WAIT && s1_lead != 32'd0 && !s1_lead[31];

      case (state)
        IDLE: begin
          if (queue_pop) begin
            state <= MAP_READ;
          end
        end

        MAP_READ: begin
          if (engine_map_read) begin
            state <= MAP_WAIT;
          end
        end

        MAP_WAIT: begin
          if (engine_read_2) begin
            state <= S1_WAIT;
          end
        end

        S1_WAIT: begin
          if (s1_ready) begin
            state <= START;
          end
        end

        START: begin
          walk_stopped <= 1'b0;
          walk_cut <= 1'b0;
          walk_found <= 1'b0;
          walk_candidates <= '0;
          walk_drift <= '0;
          state <= WALK;
        end

        WALK: begin
          // The writer has reached entries not yet read, so their contents are lost.
          if (walk_open && walk_room == 9'd0) begin
            walk_cut <= 1'b1;
          end

          if (age_valid && !walk_stopped) begin
            if (age_beyond) begin
              walk_stopped <= 1'b1;
            end
            if (age_candidate) begin
              if (walk_candidates != 6'd63) begin
                walk_candidates <= walk_candidates + 6'd1;
              end
              if (!walk_found) begin
                walk_found <= 1'b1;
                walk_drift <= age[15:0];
              end
            end
          end

          if (walk_finished) begin
            event_valid <= 1'b1;
            state <= REPORT;
          end
        end

        REPORT: begin
          if (event_ready) begin
            event_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      age_valid <= list_read_2;
    end
  end

  // ASSERTIONS
  walk_within_count : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !walk_issue || walk_issued < walk_length);

  queue_within_size : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    queue_count <= 3'd4);

  walk_reads_unwritten : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !walk_issue || walk_room != 9'd0);

endmodule
