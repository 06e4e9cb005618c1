// Partition register bank behind the configuration port.
module lane_config #(
  parameter int HIT_FIFO_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              checks_on,     // low from test mode until a core reset
  input  logic              cfg_write,
  input  logic              cfg_read,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic [31:0]       cfg_rdata,
  input  logic              frame_start,
  input  logic              overflow,
  input  logic              frame_error,
  input  logic              sync_error,
  input  logic              lane_stopped,
  input  logic              live,
  input  logic [31:0]       tick,
  input  logic [5:0]        drop_count,
  output logic [15:0][12:0] threshold_next, // the threshold of the next cycle
  output logic [15:0]       channel_enable,
  output logic [3:0]        baseline_shift,
  output logic [6:0]        boxcar_length,
  output logic [11:0]       pulse_limit_next,
  output logic              boxcar_clear    // high with the first word 0 after a BOXCAR_LENGTH write
);

  localparam logic [7:0] ADDRESS_ENABLE    = 8'h10;
  localparam logic [7:0] ADDRESS_SHIFT     = 8'h11;
  localparam logic [7:0] ADDRESS_LENGTH    = 8'h12;
  localparam logic [7:0] ADDRESS_LIMIT     = 8'h13;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h14;
  localparam logic [7:0] ADDRESS_DROPS     = 8'h15;
  localparam logic [7:0] ADDRESS_TICK      = 8'h16;
  localparam logic [7:0] ADDRESS_WINDOW    = 8'h17;
  localparam logic [7:0] ADDRESS_DEPTH     = 8'h18;

  // PORT REGISTERS
  logic        write_registered;
  logic        read_registered;
  logic [7:0]  address;
  logic [15:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_registered <= 1'b0;
      read_registered  <= 1'b0;
      address          <= '0;
      write_data       <= '0;
    end else begin
      write_registered <= cfg_write;
      read_registered  <= cfg_read;
      address          <= cfg_addr;
      write_data       <= cfg_wdata[15:0];
    end
  end

  // WRITE VALUES
  logic [3:0]  shift_written;
  logic [6:0]  length_written;
  logic [11:0] limit_written;

  always_comb begin
    shift_written = write_data[3:0];
    if (shift_written < 4'd1) begin
      shift_written = 4'd1;
    end else if (shift_written > 4'd8) begin
      shift_written = 4'd8;
    end

    length_written = write_data[6:0];
    if (length_written < 7'd8) begin
      length_written = 7'd8;
    end else if (length_written > 7'd64) begin
      length_written = 7'd64;
    end

    limit_written = write_data[11:0];
    if (limit_written < 12'd16) begin
      limit_written = 12'd16;
    end
  end

  // SETTINGS
  logic [15:0][12:0] threshold_register;
  logic [15:0]       enable_register;
  logic [3:0]        shift_register;
  logic [6:0]        length_register;
  logic [11:0]       limit_register;
  logic              length_pending;

  logic [15:0] threshold_register_clk;
  logic        enable_register_clk;
  logic        limit_register_clk;

  // Each gate is also open in reset, so that the power-up reset reaches its
  // flops in simulation, where the reset pins start low with no falling edge.
  for (genvar channel = 0; channel < 16; channel++) begin : g_threshold_register
    clock_gate u_threshold_register_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_registered && address == 8'(channel))),
      .test_enable (scan_en),
      .gated_clk   (threshold_register_clk[channel])
    );

    always_ff @(posedge threshold_register_clk[channel] or negedge rst_n) begin
      if (!rst_n) begin
        threshold_register[channel] <= 13'd100;
      end else begin
        threshold_register[channel] <= write_data[12:0];
      end
    end
  end

  clock_gate u_enable_register_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_registered && address == ADDRESS_ENABLE)),
    .test_enable (scan_en),
    .gated_clk   (enable_register_clk)
  );

  always_ff @(posedge enable_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_register <= 16'hFFFF;
    end else begin
      enable_register <= write_data[15:0];
    end
  end

  clock_gate u_limit_register_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_registered && address == ADDRESS_LIMIT)),
    .test_enable (scan_en),
    .gated_clk   (limit_register_clk)
  );

  always_ff @(posedge limit_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_register <= 12'd1024;
    end else begin
      limit_register <= limit_written;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_register  <= 4'd4;
      length_register <= 7'd16;
    end else if (write_registered) begin
      if (address == ADDRESS_SHIFT) begin
        shift_register <= shift_written;
      end
      if (address == ADDRESS_LENGTH) begin
        length_register <= length_written;
      end
    end
  end

  // APPLIED SETTINGS
  // Settings change only with a word 0, so that every channel of a tick
  // sees the same values. The pipes read theirs one cycle after the boxcar,
  // and compare one cycle ahead, so they take the threshold and the limit
  // that the next cycle will hold.
  logic              frame_started;
  logic [15:0][12:0] threshold;
  logic [11:0]       pulse_limit;
  logic [3:0]        threshold_clk;          // four channels each
  logic              settings_clk;

  assign threshold_next = frame_started ? threshold_register : threshold;
  assign pulse_limit_next = frame_started ? limit_register : pulse_limit;

  for (genvar slice = 0; slice < 4; slice++) begin : g_threshold
    clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (!rst_n || frame_started),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk[slice])
    );

    always_ff @(posedge threshold_clk[slice] or negedge rst_n) begin
      if (!rst_n) begin
        threshold[4*slice +: 4] <= {4{13'd100}};
      end else begin
        threshold[4*slice +: 4] <= threshold_register[4*slice +: 4];
      end
    end
  end

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_started),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 16'hFFFF;
      baseline_shift <= 4'd4;
      pulse_limit    <= 12'd1024;
    end else begin
      channel_enable <= enable_register;
      baseline_shift <= shift_register;
      pulse_limit    <= limit_register;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started  <= 1'b0;
      boxcar_length  <= 7'd16;
      length_pending <= 1'b0;
      boxcar_clear   <= 1'b0;
    end else begin
      frame_started <= frame_start;

      boxcar_clear <= frame_start && length_pending;
      if (write_registered && address == ADDRESS_LENGTH) begin
        length_pending <= 1'b1;
      end else if (frame_start) begin
        length_pending <= 1'b0;
      end
      if (frame_start) begin
        boxcar_length <= length_register;
      end
    end
  end

  // STATUS AND DROPS
  // A clearing write wins over an error or a drop in the same cycle, which
  // is then applied one cycle later.
  logic [3:0]  errors;
  logic [3:0]  status;
  logic [3:0]  status_held;
  logic [3:0]  status_clear;
  logic        drops_clear;
  logic [15:0] hit_drops;
  logic [5:0]  drops_held;
  logic [16:0] drops_sum;

  assign errors = {lane_stopped, sync_error, frame_error, overflow};
  assign status_clear = write_registered && address == ADDRESS_STATUS ? write_data[3:0] : 4'd0;
  assign drops_clear = write_registered && address == ADDRESS_DROPS;
  assign drops_sum = {1'b0, hit_drops} + {11'd0, drop_count} + {11'd0, drops_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status      <= '0;
      status_held <= '0;
      hit_drops   <= '0;
      drops_held  <= '0;
    end else begin
      status      <= (status & ~status_clear) | (errors & ~status_clear) | status_held;
      status_held <= errors & status_clear;
      if (drops_clear) begin
        hit_drops  <= '0;
        drops_held <= drop_count;
      end else begin
        hit_drops  <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
        drops_held <= '0;
      end
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (address < 8'h10) begin
      read_value = {19'd0, threshold_register[address[3:0]]};
    end else begin
      case (address)
        ADDRESS_ENABLE: read_value = {16'd0, enable_register};
        ADDRESS_SHIFT:  read_value = {28'd0, shift_register};
        ADDRESS_LENGTH: read_value = {25'd0, length_register};
        ADDRESS_LIMIT:  read_value = {20'd0, limit_register};
        ADDRESS_STATUS: read_value = {23'd0, live, 4'd0, status};
        ADDRESS_DROPS:  read_value = {16'd0, hit_drops};
        ADDRESS_TICK:   read_value = tick;
        ADDRESS_WINDOW: read_value = 32'd4;
        ADDRESS_DEPTH:  read_value = 32'(HIT_FIFO_DEPTH);
        default:        read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (read_registered) begin
      cfg_rdata <= read_value;
    end
  end

  // CHECKS
  // A gated bank takes a clock edge only in a cycle where it loads, or while
  // the scan enable or the reset holds its gate open. The reset term is the
  // sampled one: at the edge that releases the reset, the gate is still open
  // from the reset, while disable iff already reads the reset as released.
  for (genvar channel = 0; channel < 16; channel++) begin : g_threshold_register_checks
    a_threshold_register_loads : assert property (@(posedge threshold_register_clk[channel]) disable iff (!rst_n || !checks_on)
      scan_en || !rst_n || (write_registered && address == 8'(channel)));
  end

  a_enable_register_loads : assert property (@(posedge enable_register_clk) disable iff (!rst_n || !checks_on)
    scan_en || !rst_n || (write_registered && address == ADDRESS_ENABLE));

  a_limit_register_loads : assert property (@(posedge limit_register_clk) disable iff (!rst_n || !checks_on)
    scan_en || !rst_n || (write_registered && address == ADDRESS_LIMIT));

  for (genvar slice = 0; slice < 4; slice++) begin : g_threshold_checks
    a_threshold_loads : assert property (@(posedge threshold_clk[slice]) disable iff (!rst_n || !checks_on)
      scan_en || !rst_n || frame_started);
  end

  a_settings_load : assert property (@(posedge settings_clk) disable iff (!rst_n || !checks_on)
    scan_en || !rst_n || frame_started);

endmodule
