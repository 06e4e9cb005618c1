// Pairing engine: pairs each S2 with the S1s of its drift window.
module pairing_engine (
  input  logic        clk,
  input  logic        rst_n,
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
  logic [39:0] queue_entry [4];         // tick, x, y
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
      s2_drops <= '0;
      for (int i = 0; i < 4; i++) begin
        queue_entry[i] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue_entry[queue_write] <= {s2_tick, s2_x, s2_y};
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
      if (s2_valid && queue_full && s2_drops != 16'hFFFF) begin
        s2_drops <= s2_drops + 16'd1;
      end
    end
  end

  // S1 INPUT
  // The S1 stream is registered beside the list, and s1_time with it, so that
  // the list is never behind the time it is compared with.
  logic        s1_write;
  logic [63:0] s1_write_record;
  logic [31:0] s1_time_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_write <= 1'b0;
      s1_write_record <= '0;
      s1_time_late <= '0;
    end else begin
      s1_write <= s1_valid;
      s1_write_record <= s1_record;
      s1_time_late <= s1_time;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_pointer <= '0;
      s1_count <= '0;
      list_read_1 <= 1'b0;
      list_read_2 <= 1'b0;
      list_tick <= '0;
    end else begin
      if (s1_write) begin
        list_pointer <= list_pointer + 8'd1;
        if (s1_count != 9'd256) begin
          s1_count <= s1_count + 9'd1;
        end
      end
      list_read_1 <= walk_issue;
      list_read_2 <= list_read_1;
      if (list_read_1) begin
        list_tick <= list_read_data[60:29];
      end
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

  sram_1p_256x32 u_xy_map (
    .clk        (clk),
    .enable     (command_pending || engine_map_read),
    .write      (command_pending && command_write),
    .addr       (command_pending ? command_addr : {walk_y, walk_x}),
    .write_data (command_wdata),
    .read_data  (map_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_write <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
      command_read_1 <= 1'b0;
      engine_read_1 <= 1'b0;
      engine_read_2 <= 1'b0;
      map_done <= 1'b0;
      map_data <= '0;
    end else begin
      command_pending <= map_request;
      if (map_request) begin
        command_write <= map_write;
        command_addr <= map_addr;
        command_wdata <= map_wdata;
      end
      command_read_1 <= command_pending;
      engine_read_1 <= engine_map_read;
      engine_read_2 <= engine_read_1;
      map_done <= command_read_1;
      if (engine_read_1 || (command_read_1 && !command_write)) begin
        map_data <= map_read_data;
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      walk_tick <= '0;
      walk_x <= '0;
      walk_y <= '0;
      walk_dmin <= '0;
      walk_dmax <= '0;
      walk_low <= '0;
      s1_ready <= 1'b0;
      walk_start <= '0;
      walk_length <= '0;
      walk_full <= 1'b0;
      walk_issued <= '0;
      walk_room <= '0;
      walk_stopped <= 1'b0;
      walk_cut <= 1'b0;
      walk_found <= 1'b0;
      walk_candidates <= '0;
      walk_drift <= '0;
      age_valid <= 1'b0;
      age <= '0;
      event_valid <= 1'b0;
      event_record <= '0;
    end else begin
      s1_ready <= state == S1_WAIT && s1_lead != 32'd0 && !s1_lead[31];

      case (state)
        IDLE: begin
          if (queue_pop) begin
            {walk_tick, walk_x, walk_y} <= queue_entry[queue_read];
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
            walk_dmin <= map_data[15:0];
            walk_dmax <= map_data[31:16];
            walk_low <= walk_tick - {16'd0, map_data[15:0]};
            state <= S1_WAIT;
          end
        end

        S1_WAIT: begin
          if (s1_ready) begin
            state <= START;
          end
        end

        START: begin
          walk_start <= list_pointer - 8'd1;
          walk_length <= s1_count;
          walk_full <= s1_count == 9'd256;
          walk_issued <= '0;
          walk_room <= s1_write ? 9'd255 : 9'd256;
          walk_stopped <= 1'b0;
          walk_cut <= 1'b0;
          walk_found <= 1'b0;
          walk_candidates <= '0;
          walk_drift <= '0;
          state <= WALK;
        end

        WALK: begin
          if (walk_issue) begin
            walk_issued <= walk_issued + 9'd1;
          end
          if ((walk_issue || s1_write) && walk_room != 9'd0) begin
            walk_room <= walk_room - 9'd1;
          end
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
            event_record <= {1'b1, walk_tick, walk_x, walk_y, walk_drift, walk_limit, walk_candidates};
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
      if (list_read_2) begin
        age <= walk_tick - list_tick;
      end
    end
  end

  // ASSERTIONS
  walk_within_count : assert property (@(posedge clk) disable iff (!rst_n)
    !walk_issue || walk_issued < walk_length);

  queue_within_size : assert property (@(posedge clk) disable iff (!rst_n)
    queue_count <= 3'd4);

  walk_reads_unwritten : assert property (@(posedge clk) disable iff (!rst_n)
    !walk_issue || walk_room != 9'd0);

endmodule
