// Self-checking testbench of trg_top against the reference model.
module trg_tb;
  import trg_model_pkg::*;

  localparam real LANE_PERIOD = 8.0;
  localparam real TICK_NS     = 32.0;
  localparam real ORIGIN_NS   = 20.0;
  localparam int  PARTIAL_THRESHOLD = 150000;   // S2 threshold of the partial-tick case
  localparam int  SHORT_STOP_TICKS = 3;         // lane stop of the lane reset run
  localparam int  SHIFTS = 3;                   // scan shifts of the core reset run

  // DUT PORTS
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic [3:0]  lane_clk = 0;
  logic [3:0]  lane_rst_n = 0;
  logic [47:0] lane_data [4];
  logic [3:0]  lane_frame = 0;
  logic [3:0]  lane_sync = 0;
  logic        cmd_valid = 0;
  wire         cmd_ready;
  logic [31:0] cmd_data = 0;
  wire         rec_valid;
  logic        rec_ready = 0;
  wire  [63:0] rec_data;
  logic        scan_clk = 0;
  logic        scan_en = 0;
  logic        test_mode = 1;
  logic [55:0] scan_in = 0;
  wire  [55:0] scan_out;

  initial
    for (int lane = 0; lane < 4; lane++)
      lane_data[lane] = 0;

  trg_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane0_frame (lane_frame[0]),
    .lane0_sync  (lane_sync[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane1_frame (lane_frame[1]),
    .lane1_sync  (lane_sync[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane2_frame (lane_frame[2]),
    .lane2_sync  (lane_sync[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .lane3_frame (lane_frame[3]),
    .lane3_sync  (lane_sync[3]),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  trg_model    model;
  string       test_name;
  int          errors = 0;
  string       first_mismatch = "";
  bit          plan_ready = 0;
  int          pedestal [4][16];
  int          marks[$];
  int unsigned plan_state;
  int unsigned bench_state = 32'h1234_5678;

  // Every mismatch is printed and counted, and the run ends with one $error. The
  // simulator stops at its first $error, and later checks would go unreported.
  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_mismatch = message;
    if (errors <= 60)
      $display("MISMATCH at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned plan_random();
    plan_state = plan_state * 1664525 + 1013904223;
    return plan_state >> 8;
  endfunction

  function automatic int unsigned bench_random();
    bench_state = bench_state * 1103515245 + 12345;
    return bench_state >> 8;
  endfunction

  function automatic int tick_now();
    return int'($floor(($realtime - ORIGIN_NS) / TICK_NS));
  endfunction

  task automatic wait_tick(int tick);
    realtime target;
    target = ORIGIN_NS + tick * TICK_NS;
    if ($realtime < target)
      #(target - $realtime);
  endtask

  // CLOCKS
  real core_period = 7.5;
  longint cycle = 0;
  bit  clocks_held = 0;    // core and lane clocks stopped low
  bit  lanes_held = 0;     // lane clocks stopped low
  bit  shift_active = 0;   // lane inputs follow the scan clock

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (core_clk || !clocks_held)
        core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  initial
    forever #25.0 scan_clk = ~scan_clk;

  // Power-up reset runs in test mode, where every reset follows its pin and every
  // flop takes the scan clock, so two scan edges reset the whole design whatever
  // state it powers up in. Functional clocks take over while the resets are low.
  initial
    #80.0 test_mode = 0;

  // LANES
  real lane_phase [4] = '{0.0, 1.3, 2.9, 5.1};
  int  stop_first [4] = '{-1, -1, -1, -1};
  int  stop_last  [4] = '{-1, -1, -1, -1};
  int  stop_word  [4] = '{0, 0, 0, 0};       // first word without a clock edge
  int  short_tick [4] = '{-1, -1, -1, -1};   // frame without words 2 and 3
  int  step_tick  [4] = '{-1, -1, -1, -1};
  real step_ns    [4] = '{0.0, 0.0, 0.0, 0.0};
  int  step_count [4] = '{1, 1, 1, 1};       // steps 20 ticks apart
  int  frame_lanes[$];                       // frame bits off word 0
  int  frame_words[$];

  function automatic bit extra_frame_bit(int lane, int word_number);
    foreach (frame_lanes[i])
      if (frame_lanes[i] == lane && frame_words[i] == word_number)
        return 1;
    return 0;
  endfunction

  task automatic drive_word(int lane, int tick, int word);
    logic [47:0] data;
    logic sync;
    for (int j = 0; j < 4; j++) begin
      if (tick < model.nt)
        data[12 * j +: 12] = model.samples[model.sample_index(lane, tick, 4 * word + j)];
      else
        data[12 * j +: 12] = model.samples[model.sample_index(lane, model.nt - 1, 4 * word + j)];
    end
    sync = (tick < model.nt) ? model.sync_bits[model.sync_index(lane, tick, word)] : 1'b0;
    lane_data[lane] = data;
    lane_frame[lane] = (word == 0) || extra_frame_bit(lane, 4 * tick + word);
    lane_sync[lane] = sync;
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      longint words;
      wait (plan_ready);
      #(ORIGIN_NS + lane_phase[lane] - LANE_PERIOD / 2.0 - $realtime);
      words = 0;
      forever begin
        int tick;
        tick = int'(words / 4);
        if (!shift_active)
          drive_word(lane, tick, int'(words % 4));
        #(LANE_PERIOD / 2.0);
        if (!(words >= 4 * stop_first[lane] + stop_word[lane] && words < 4 * stop_last[lane] + stop_word[lane])
            && !(tick == short_tick[lane] && words % 4 >= 2) && !edge_missing(lane, words) && !clocks_held && !lanes_held)
          lane_clk[lane] = 1;
        #(LANE_PERIOD / 2.0);
        lane_clk[lane] = 0;
        words++;
        if (step_tick[lane] >= 0 && words >= longint'(step_tick[lane]) * 4
            && (words - longint'(step_tick[lane]) * 4) % 80 == 0
            && (words - longint'(step_tick[lane]) * 4) / 80 < step_count[lane])
          #(step_ns[lane]);
      end
    end
  end

  // STIMULUS PLAN
  int mark_interval [8] = '{64, 88, 72, 112, 80, 96, 128, 68};

  function automatic void plan_start(int ticks, int unsigned first_tick, int unsigned seed);
    int mark;
    int index;
    model = new(ticks, first_tick);
    plan_state = seed;
    for (int lane = 0; lane < 4; lane++)
      for (int chan = 0; chan < 16; chan++)
        pedestal[lane][chan] = 180 + ((lane * 16 + chan) * 53) % 320;
    fill_flat(4'hF, 0, ticks - 1);
    marks.delete();
    mark = 12;
    index = 0;
    while (mark + 9 < ticks) begin
      marks.push_back(mark);
      for (int lane = 0; lane < 4; lane++)
        put_mark(lane, mark, first_tick + mark);
      mark += mark_interval[index % 8];
      index++;
    end
  endfunction

  function automatic void put_sync(int lane, int word_number, bit value);
    int tick;
    tick = word_number / 4;
    if (tick < model.nt)
      model.sync_bits[model.sync_index(lane, tick, word_number % 4)] = value;
  endfunction

  function automatic void put_mark(int lane, int tick, int unsigned code);
    put_sync(lane, 4 * tick, 1'b1);
    for (int i = 0; i < 32; i++)
      put_sync(lane, 4 * tick + 1 + i, code[31 - i]);
  endfunction

  function automatic void set_sample(int lane, int tick, int chan, int value);
    if (tick < 0 || tick >= model.nt)
      return;
    if (value < 0)
      value = 0;
    if (value > 4095)
      value = 4095;
    model.samples[model.sample_index(lane, tick, chan)] = 12'(value);
  endfunction

  function automatic int get_sample(int lane, int tick, int chan);
    if (tick < 0 || tick >= model.nt)
      return 0;
    return model.samples[model.sample_index(lane, tick, chan)];
  endfunction

  function automatic void add_sample(int lane, int tick, int chan, int delta);
    set_sample(lane, tick, chan, get_sample(lane, tick, chan) + delta);
  endfunction

  function automatic void fill_flat(int lanes, int first, int last);
    if (last >= model.nt)
      last = model.nt - 1;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        for (int tick = first; tick <= last; tick++)
          for (int chan = 0; chan < 16; chan++)
            set_sample(lane, tick, chan, pedestal[lane][chan]);
  endfunction

  function automatic void fill_flat_channel(int lane, int chan, int first, int last);
    for (int tick = first; tick <= last; tick++)
      set_sample(lane, tick, chan, pedestal[lane][chan]);
  endfunction

  // On a channel whose baseline sits exactly on its pedestal, a one-tick step gives a
  // two-sample sum of exactly its height.
  function automatic void add_step(int lane, int chan, int tick, int height);
    add_sample(lane, tick, chan, height);
  endfunction

  function automatic void fill_noise(int lanes, int first, int last);
    if (last >= model.nt)
      last = model.nt - 1;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        for (int tick = first; tick <= last; tick++)
          for (int chan = 0; chan < 16; chan++)
            set_sample(lane, tick, chan, pedestal[lane][chan] + int'(plan_random() % 5) - 2);
  endfunction

  function automatic void add_pulse(int lane, int chan, int tick, int amplitude);
    add_sample(lane, tick, chan, amplitude);
    add_sample(lane, tick + 1, chan, amplitude / 2);
    add_sample(lane, tick + 2, chan, amplitude / 4);
  endfunction

  function automatic void add_pulse_global(int chan, int tick, int amplitude);
    add_pulse(chan / 16, chan % 16, tick, amplitude);
  endfunction

  // Slow light on the 3x3 tiles around (cx, cy), weights 4:2:1, ramped at both ends.
  function automatic void add_light(int cx, int cy, int amplitude, int tick, int duration);
    for (int y = cy - 1; y <= cy + 1; y++)
      for (int x = cx - 1; x <= cx + 1; x++) begin
        int weight;
        int chan;
        if (x < 0 || x > 7 || y < 0 || y > 7)
          continue;
        weight = 4 >> ((x != cx) + (y != cy));
        chan = y * 8 + x;
        for (int t = 0; t < duration; t++) begin
          int level;
          level = amplitude * weight / 4;
          if (t == 0 || t == duration - 1)
            level = level / 3;
          else if (t == 1 || t == duration - 2)
            level = level * 2 / 3;
          add_sample(chan / 16, tick + t, chan % 16, level);
        end
      end
  endfunction

  function automatic void add_tile_level(int chan, int tick, int duration, int level);
    for (int t = 0; t < duration; t++)
      add_sample(chan / 16, tick + t, chan % 16, level);
  endfunction

  // Random pulses at a rate given in thousandths per channel and tick. A channel
  // rests 8 ticks after each pulse so that the pulse has ended.
  function automatic void random_pulses(int lanes, int first, int last, int per_mille, int low = 250, int high = 700);
    if (last >= model.nt)
      last = model.nt - 1;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        for (int chan = 0; chan < 16; chan++) begin
          int next_free;
          next_free = first;
          for (int tick = first; tick <= last; tick++)
            if (tick >= next_free && int'(plan_random() % 1000) < per_mille) begin
              add_pulse(lane, chan, tick, low + int'(plan_random() % (high - low + 1)));
              next_free = tick + 8;
            end
        end
  endfunction

  // One pulse on a channel of each chosen bank at the same tick.
  function automatic void equal_tick_pulses(int tick, int chan, bit [3:0] lanes = 4'hF);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        add_pulse(lane, (chan + 5 * lane) % 16, tick, 800);
  endfunction

  function automatic int mark_after(int tick);
    foreach (marks[i])
      if (marks[i] >= tick)
        return marks[i];
    return 1 << 30;
  endfunction

  // First live tick of a partition whose lane or core reset ends at the given tick.
  function automatic int live_after(int tick);
    int first;
    first = mark_after(tick + 3);
    return mark_after(first + 1) + 9;
  endfunction

  // Tick of an S2 in the plan, from the model run on the plan alone with the boxcar
  // length and S2 threshold that the test will write before any traffic.
  function automatic int probe_s2_tick(int length, int threshold, int which);
    trg_model probe;
    probe = new(model.nt, model.base);
    probe.samples = model.samples;
    probe.sync_bits = model.sync_bits;
    for (int lane = 0; lane < 4; lane++) begin
      probe.log_interval(LOG_LANE_RESET, lane, 0, 2);
      probe.log_write(lane, LANE_BOXCAR_LENGTH, length, 4);
    end
    probe.log_interval(LOG_CORE_RESET, 0, 0, 3);
    probe.log_write(TARGET_TOP, TOP_S2_THRESHOLD, threshold, 4);
    probe.run_framing();
    probe.run_channels(0);
    probe.run_s2(0);
    if (probe.s2_found.size() <= which) begin
      fail("probe: the plan has too few S2s");
      return 0;
    end
    return probe.s2_found[which].tick;
  endfunction

  // COMMANDS
  typedef struct {
    bit [31:0] header;
    bit        has_data;
    bit [31:0] data;
    bit        is_write;
    int        target;
    int        addr;
  } command_t;

  typedef struct {
    int          target;
    int          addr;
    int unsigned value;
    int unsigned mask;
    int          slot;
  } readback_t;

  command_t    command_queue[$];
  readback_t   readback_queue[$];
  int          commands_issued = 0;
  int          commands_done = 0;
  bit          command_gaps = 0;
  int unsigned top_shadow [16];
  int unsigned lane_shadow [4][32];
  int unsigned map_shadow [256];
  int unsigned slot_value [int];
  longint      slot_tick [int];

  function automatic void shadow_reset();
    for (int addr = 0; addr < 16; addr++)
      top_shadow[addr] = top_default(addr);
    for (int part = 0; part < 4; part++)
      for (int addr = 0; addr < 32; addr++)
        lane_shadow[part][addr] = lane_default(addr);
  endfunction

  function automatic int unsigned shadow_value(int target, int addr);
    if (target == TARGET_TOP)
      return (addr < 16) ? top_shadow[addr] : 0;
    if (target < 4)
      return (addr < 32) ? lane_shadow[target][addr] : 0;
    if (target == TARGET_MAP)
      return map_shadow[addr];
    return 0;
  endfunction

  function automatic void issue_write(int target, int addr, int unsigned data);
    command_t command;
    command.header = {2'b01, 3'(target), 19'd0, 8'(addr)};
    command.has_data = 1;
    command.data = data;
    command.is_write = 1;
    command.target = target;
    command.addr = addr;
    command_queue.push_back(command);
    commands_issued++;
    if (target == TARGET_TOP && top_writable(addr))
      top_shadow[addr] = top_field(addr, data);
    else if (target < 4 && lane_writable(addr))
      lane_shadow[target][addr] = lane_field(addr, data);
    else if (target == TARGET_MAP)
      map_shadow[addr] = data;
  endfunction

  function automatic void issue_read(int target, int addr, int unsigned value, int unsigned mask = 32'hFFFF_FFFF, int slot = -1);
    command_t command;
    readback_t expected;
    command.header = {2'b10, 3'(target), 19'd0, 8'(addr)};
    command.has_data = 0;
    command.data = 0;
    command.is_write = 0;
    command.target = target;
    command.addr = addr;
    command_queue.push_back(command);
    commands_issued++;
    expected.target = target;
    expected.addr = addr;
    expected.value = value;
    expected.mask = mask;
    expected.slot = slot;
    readback_queue.push_back(expected);
  endfunction

  function automatic void issue_header(bit [31:0] header);
    command_t command;
    command.header = header;
    command.has_data = 0;
    command.data = 0;
    command.is_write = 0;
    command.target = -1;
    command.addr = 0;
    command_queue.push_back(command);
    commands_issued++;
  endfunction

  function automatic void read_config(int target, int addr);
    issue_read(target, addr, shadow_value(target, addr));
  endfunction

  function automatic void write_all_lanes(int addr, int unsigned data);
    for (int part = 0; part < 4; part++)
      issue_write(part, addr, data);
  endfunction

  function automatic void write_map_range(int x_low, int x_high, int y_low, int y_high, int dmin, int dmax);
    for (int y = y_low; y <= y_high; y++)
      for (int x = x_low; x <= x_high; x++)
        if (x >= 0 && x < 16 && y >= 0 && y < 16)
          issue_write(TARGET_MAP, y * 16 + x, {16'(dmax), 16'(dmin)});
  endfunction

  function automatic void write_map_default();
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        issue_write(TARGET_MAP, y * 16 + x, {16'(40 + 6 * y + x), 16'(2 + (x & 3))});
  endfunction

  task automatic send_word(bit [31:0] word);
    cmd_data = word;
    cmd_valid = 1;
    forever begin
      @(negedge core_clk);
      if (cmd_ready === 1'b1)
        break;
    end
    @(posedge core_clk);
    #1.0;
    cmd_valid = 0;
    cmd_data = bench_random();
  endtask

  initial begin
    @(posedge core_clk);
    #1.0;
    forever begin
      command_t command;
      if (command_queue.size() == 0 || (command_gaps && bench_random() % 4 == 0)) begin
        @(posedge core_clk);
        #1.0;
        continue;
      end
      command = command_queue[0];
      send_word(command.header);
      if (command.has_data) begin
        while (command_gaps && bench_random() % 3 == 0) begin
          @(posedge core_clk);
          #1.0;
        end
        send_word(command.data);
      end
      if (command.is_write)
        model.log_write(command.target, command.addr, command.data, tick_now());
      void'(command_queue.pop_front());
      commands_done++;
    end
  end

  task automatic wait_commands(int limit_cycles = 5000);
    longint start;
    start = cycle;
    while (commands_done < commands_issued && cycle - start < limit_cycles)
      @(posedge core_clk);
    if (commands_done < commands_issued)
      fail($sformatf("%0d commands not accepted after %0d cycles", commands_issued - commands_done, limit_cycles));
  endtask

  task automatic wait_readbacks(int limit_cycles = 5000);
    longint start;
    start = cycle;
    while (readback_queue.size() > 0 && cycle - start < limit_cycles)
      @(posedge core_clk);
    if (readback_queue.size() > 0)
      fail($sformatf("%0d readbacks missing after %0d cycles", readback_queue.size(), limit_cycles));
  endtask

  // Setup commands must be through before the planned traffic starts.
  task automatic finish_setup(int traffic_tick);
    wait_commands(20000);
    if (tick_now() >= traffic_tick - 10)
      fail($sformatf("setup ran until tick index %0d, traffic starts at %0d", tick_now(), traffic_tick));
  endtask

  // RECORD STREAM
  bit [63:0]   s1_seen[$];
  longint      s1_cycle[$];
  bit [63:0]   events_seen[$];
  int          events_tick[$];
  int          overflow_total = 0;
  int          overflow_records = 0;
  bit          have_last_s1 = 0;
  int unsigned last_s1_tick;
  int          rec_ready_mode = 0;
  bit          monitor_armed = 0;
  int          reset_low_cycles = 0;

  always @(posedge core_clk) begin
    #1.0;
    case (rec_ready_mode)
      0:       rec_ready = 1;
      1:       rec_ready = (bench_random() % 10) < 7;
      default: rec_ready = 0;
    endcase
  end

  function automatic void take_readback(bit [63:0] rec);
    readback_t expected;
    if (readback_queue.size() == 0) begin
      fail($sformatf("unexpected %s", describe(rec)));
      return;
    end
    expected = readback_queue.pop_front();
    if (rec[60:43] != 0 || rec[42:40] != 3'(expected.target) || rec[39:32] != 8'(expected.addr)
        || ((rec[31:0] ^ expected.value) & expected.mask) != 0)
      fail($sformatf("readback mismatch: seen %s, expected target=%0d addr=%02h data=%08h mask=%08h",
                     describe(rec), expected.target, expected.addr, expected.value, expected.mask));
    if (expected.slot >= 0) begin
      slot_value[expected.slot] = rec[31:0];
      slot_tick[expected.slot] = tick_now();
    end
  endfunction

  function automatic void take_record(bit [63:0] rec, longint when);
    if (rec[63]) begin
      events_seen.push_back(rec);
      events_tick.push_back(tick_now());
      return;
    end
    case (rec[63:61])
      3'b000: begin
        if (have_last_s1 && $signed(rec[60:29] - last_s1_tick) < 0)
          fail($sformatf("S1 tick went back from %08h to %08h", last_s1_tick, rec[60:29]));
        have_last_s1 = 1;
        last_s1_tick = rec[60:29];
        s1_seen.push_back(rec);
        s1_cycle.push_back(when);
      end
      3'b010: take_readback(rec);
      3'b011: begin
        if (rec[60:32] != 0)
          fail($sformatf("overflow record with bits set above the count: %016h", rec));
        overflow_total += rec[31:0];
        overflow_records++;
      end
      default: fail($sformatf("record of unknown kind %016h", rec));
    endcase
  endfunction

  // ASSERTIONS
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;
    if (core_rst_n === 1'b0 && reset_low_cycles >= 2 && test_mode === 1'b0)
      monitor_armed = 1;
    if (monitor_armed) begin
      if ($isunknown(cmd_ready) || $isunknown(rec_valid))
        fail("cmd_ready or rec_valid unknown after reset");
      if (rec_valid === 1'b1 && $isunknown(rec_data))
        fail("rec_data unknown while rec_valid");
      if (core_rst_n === 1'b0 && reset_low_cycles >= 3 && (cmd_ready !== 1'b0 || rec_valid !== 1'b0))
        fail("cmd_ready or rec_valid high during core reset");
      if (core_rst_n === 1'b1 && test_mode === 1'b0 && rec_valid === 1'b1 && rec_ready === 1'b1)
        take_record(rec_data, cycle + 1);
    end
  end

  // RESETS AND LANE EVENTS
  function automatic int unsigned run_seed();
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  task automatic start_run();
    bench_state = bench_state ^ run_seed();
    shadow_reset();
    plan_ready = 1;
    wait_tick(2);
    lane_rst_n = 4'hF;
    for (int lane = 0; lane < 4; lane++)
      model.log_interval(LOG_LANE_RESET, lane, 0, tick_now());
    wait_tick(3);
    @(posedge core_clk);
    #1.0;
    core_rst_n = 1;
    model.log_interval(LOG_CORE_RESET, 0, 0, tick_now());
  endtask

  // The read is placed so that it is on the port in the first cycle after release.
  task automatic core_reset(int low_ticks, bit read_after);
    int first;
    int wanted;
    longint released;
    wait_commands();
    wait_readbacks();
    @(negedge core_clk);
    first = tick_now();
    core_rst_n = 0;
    have_last_s1 = 0;
    shadow_reset();
    wait_tick(first + low_ticks);
    @(posedge core_clk);
    #0.5;
    if (read_after)
      issue_read(TARGET_TOP, TOP_ID, ID_VALUE);
    wanted = commands_issued;
    #0.5;
    core_rst_n = 1;
    released = cycle;
    model.log_interval(LOG_CORE_RESET, 0, first, tick_now());
    if (read_after) begin
      while (commands_done < wanted && cycle - released < 8)
        @(posedge core_clk);
      if (commands_done < wanted)
        fail("command after the core reset not accepted within 8 cycles");
    end
  endtask

  // SCAN SHIFT
  // Every lane input changes to a random value 5 ns after each scan clock
  // edge, past the 3 ns hold that the tester keeps. The frame bit is high on
  // about a third of the edges and the sync bit on about a fifth, drawn
  // apart for each lane, so that every partition frames, loses and marks on
  // scan data the way a tester would drive it.
  int unsigned shift_state = 32'h2468_ACE1;
  int          shift_edges = 0;   // scan clock edges of the shift

  function automatic int unsigned shift_random();
    shift_state = shift_state * 1664525 + 1013904223;
    return shift_state >> 8;
  endfunction

  function automatic void drive_shift_word();
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = {24'(shift_random()), 24'(shift_random())};
      lane_frame[lane] = shift_random() % 3 == 0;
      lane_sync[lane] = shift_random() % 5 == 0;
    end
  endfunction

  always @(scan_clk)
    if (shift_active) begin
      #5.0;
      if (shift_active)
        drive_shift_word();
    end

  // The lane clocks stop low, then the core clock at its next falling edge,
  // before test_mode and scan_en rise, and all run again after both have
  // fallen. The shift starts after a falling scan edge and takes an even
  // number of edges, so that scan_clk is low again when test_mode falls. A
  // core reset follows, so the model takes the whole stretch from the stop as
  // a core reset. The record port is held off from the end of the shift until
  // the reset, since the flops hold shift data by then.
  task automatic scan_shift(int edges, int low_ticks);
    int first;
    wait_commands();
    wait_readbacks();
    #16.0;
    #(real'(shift_random() % 64) / 2.0);
    lanes_held = 1;
    @(negedge core_clk);
    first = tick_now();
    clocks_held = 1;
    #(LANE_PERIOD);
    @(negedge scan_clk);
    #1.0;
    test_mode = 1;
    scan_en = 1;
    shift_active = 1;
    drive_shift_word();
    repeat (edges) @(scan_clk);
    #1.0;
    shift_active = 0;
    rec_ready_mode = 2;
    rec_ready = 0;
    test_mode = 0;
    scan_en = 0;
    #1.0;
    clocks_held = 0;
    lanes_held = 0;
    repeat (4) @(posedge core_clk);
    core_reset(low_ticks, 1);
    model.log_interval(LOG_CORE_RESET, 0, first, tick_now());
    rec_ready_mode = 0;
  endtask

  task automatic lane_reset(int lane, int low_ticks);
    int first;
    @(negedge core_clk);
    first = tick_now();
    lane_rst_n[lane] = 0;
    wait_tick(first + low_ticks);
    @(posedge core_clk);
    #0.5;
    issue_read(lane, LANE_STATUS, 0, 'h10F);
    #0.5;
    lane_rst_n[lane] = 1;
    model.log_interval(LOG_LANE_RESET, lane, first, tick_now());
  endtask

  // Words 2 and 3 of one frame get no clock edge, so the next frame bit comes
  // early and channels 8 to 15 miss that tick.
  function automatic void plan_short_frame(int lane, int tick);
    short_tick[lane] = tick;
    model.log_stop(lane, 4 * tick + 2, 2);
  endfunction

  // The clock stops from the given word of the first tick to the same word of the
  // last. The capture flop keeps the word of the last edge until the clock returns,
  // so before the stop the core gets only the words ahead of that one. A stop at
  // word 3 leaves the core words 0 and 1 of the first tick, and a stop at word 1
  // loses whole frames with the frame order intact.
  function automatic void plan_stop(int lane, int first, int last, int word = 0);
    stop_first[lane] = first;
    stop_last[lane] = last;
    stop_word[lane] = word;
    model.log_stop(lane, 4 * first + word, 4 * (last - first));
  endfunction

  // CHECKS
  function automatic int compare_stream(string kind, expect_t expected[$], bit [63:0] seen[$]);
    int next;
    int skipped;
    next = 0;
    skipped = 0;
    foreach (seen[i]) begin
      int found;
      found = -1;
      for (int j = next; j < expected.size(); j++) begin
        if (expected[j].rec == seen[i]) begin
          found = j;
          break;
        end
        if (!expected[j].optional)
          break;
      end
      if (found >= 0) begin
        skipped += found - next;
        next = found + 1;
        continue;
      end
      fail($sformatf("%s %0d: seen %s, expected %s", kind, i, describe(seen[i]),
                     (next < expected.size()) ? describe(expected[next].rec) : "nothing"));
      for (int j = next; j < expected.size(); j++)
        if (expected[j].rec == seen[i]) begin
          for (int k = next; k < j; k++)
            if (!expected[k].optional)
              fail($sformatf("%s missing: %s", kind, describe(expected[k].rec)));
          next = j + 1;
          break;
        end
    end
    for (int j = next; j < expected.size(); j++) begin
      if (expected[j].optional)
        skipped++;
      else
        fail($sformatf("%s missing: %s", kind, describe(expected[j].rec)));
    end
    $display("CHECK %s: %0d expected, %0d seen, %0d optional not seen", kind, expected.size(), seen.size(), skipped);
    return skipped;
  endfunction

  function automatic void check_slot(int slot, int unsigned low, int unsigned high, string what);
    if (!slot_value.exists(slot)) begin
      fail($sformatf("%s: no readback", what));
      return;
    end
    if (slot_value[slot] < low || slot_value[slot] > high)
      fail($sformatf("%s: read %0d, expected %0d to %0d", what, slot_value[slot], low, high));
  endfunction

  function automatic longint s1_cycle_at(int tick);
    foreach (s1_seen[i])
      if (s1_seen[i][60:29] == model.base + tick)
        return s1_cycle[i];
    return -1;
  endfunction

  // Banks that see a pulse on the same sample must give hits of that one tick. The
  // S1 that the pulse completes carries the latest hit tick and the span back to the
  // earliest, so it shows a partition whose ticks have moved.
  function automatic void check_equal_ticks(bit [3:0] lanes, int tick);
    string names;
    names = "";
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && names == "")
        names = $sformatf("%0d", lane);
      else if (lanes[lane])
        names = $sformatf("%s, %0d", names, lane);
    foreach (s1_seen[i]) begin
      int last;
      int first;
      last = int'(s1_seen[i][60:29] - model.base);
      if (last < tick - 2 || last > tick + 2)
        continue;
      first = last - int'(s1_seen[i][21:18]);
      if (first != tick || last != tick)
        fail($sformatf("pulse on lanes %s at tick index %0d: hit ticks %0d to %0d, expected all %0d",
                       names, tick, first, last, tick));
      return;
    end
    fail($sformatf("pulse on lanes %s at tick index %0d: no S1 within two ticks of it", names, tick));
  endfunction

  function automatic bit no_hit_drops();
    for (int part = 0; part < 4; part++)
      if (!slot_value.exists(40 + part) || slot_value[40 + part] != 0)
        return 0;
    return 1;
  endfunction

  // Merge rate from the cycles at which the S1s that close each group leave the
  // record port. It holds only while no hit was dropped on the way.
  function automatic real merge_rate(int group_tick[$], int group_size[$], int first, int last);
    longint first_cycle;
    longint last_cycle;
    int pops;
    if (!no_hit_drops()) begin
      fail("merge rate not measured: hits were dropped");
      return 0.0;
    end
    first_cycle = s1_cycle_at(group_tick[first]);
    last_cycle = s1_cycle_at(group_tick[last]);
    if (first_cycle < 0 || last_cycle <= first_cycle) begin
      fail("merge rate: group S1s not seen");
      return 0.0;
    end
    pops = 0;
    for (int g = first; g < last; g++)
      pops += group_size[g];
    return real'(pops) / real'(last_cycle - first_cycle);
  endfunction

  // Records between optional_first and optional_last may be missing, as while the
  // record FIFO overflows. Their count is kept for the drop checks.
  int optional_first = -1;
  int optional_last = -1;
  int dropped_expected = 0;

  task automatic finish_run();
    int missing;
    wait_tick(model.nt - 1);
    wait_commands();
    wait_readbacks();
    repeat (300) @(posedge core_clk);
    model.run();
    foreach (model.problems[i])
      fail($sformatf("stimulus: %s", model.problems[i]));
    if (optional_first >= 0) begin
      foreach (model.s1_expect[i])
        if (model.s1_expect[i].tick >= optional_first && model.s1_expect[i].tick <= optional_last)
          model.s1_expect[i].optional = 1;
      foreach (model.event_expect[i])
        if (model.event_expect[i].tick >= optional_first && model.event_expect[i].tick <= optional_last)
          model.event_expect[i].optional = 1;
    end
    missing = compare_stream("S1", model.s1_expect, s1_seen);
    missing += compare_stream("event", model.event_expect, events_seen);
    dropped_expected = missing;
    if (optional_first < 0 && overflow_records > 0)
      fail($sformatf("%0d overflow records without an overflow", overflow_records));
    if (command_queue.size() > 0 || readback_queue.size() > 0)
      fail("commands or readbacks outstanding at the end");
  endtask

  task automatic conclude();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s, the first: %s", errors, test_name, first_mismatch);
    end
    $finish;
  endtask

  // Reads that close every run: error flags, drop counters and the register constants.
  function automatic void read_end_state(int unsigned status_expected [4], bit hit_drops_zero, bit s2_drops_zero = 1);
    for (int part = 0; part < 4; part++) begin
      issue_read(part, LANE_STATUS, status_expected[part], 'h10F);
      if (hit_drops_zero)
        issue_read(part, LANE_HIT_DROPS, 0, 32'hFFFF_FFFF, 40 + part);
      issue_read(part, LANE_HIT_WINDOW, lane_default(LANE_HIT_WINDOW));
      issue_read(part, LANE_HIT_FIFO_DEPTH, lane_default(LANE_HIT_FIFO_DEPTH));
    end
    issue_read(TARGET_TOP, TOP_S2_DROPS, 0, s2_drops_zero ? 32'hFFFF_FFFF : 0, 50);
    issue_read(TARGET_TOP, TOP_ID, ID_VALUE);
  endfunction

  function automatic void setup_lanes_common();
    for (int part = 0; part < 4; part++)
      for (int chan = 0; chan < 16; chan++)
        issue_write(part, LANE_THRESHOLD + chan, 70 + ((part * 16 + chan) * 13) % 60);
  endfunction

  // TESTS
  task automatic test_workload();
    int group_tick[$];
    int group_size[$];
    int next_chan [4] = '{0, 0, 0, 0};
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    real rate;
    int start;

    // traffic starts once the x-y map and the thresholds are written
    start = 600;
    plan_start(start + 1300, 32'hFFFF_FC00, 11);
    lane_phase = '{0.0, 1.3, 2.9, 5.1};
    fill_noise(4'hF, 100, start + 1299);
    random_pulses(4'hF, start + 150, start + 495, 15);
    add_light(2, 3, 1500, start + 200, 10);
    add_light(6, 1, 1800, start + 330, 12);

    // A tile on partition 3 within 8192 of the light's peak on partition 1, so
    // that a bit of the peak compare above 13 bits decides the largest tile.
    add_tile_level(54, start + 196, 18, 400);
    add_light(5, 6, 1400, start + 430, 8);
    random_pulses(4'hF, start + 530, start + 635, 15);
    add_light(4, 5, 1500, start + 565, 12);

    for (int g = 0; g < 36; g++) begin
      int tick;
      tick = start + 700 + 2 * g;
      group_tick.push_back(tick);
      group_size.push_back(9);
      for (int part = 0; part < 4; part++)
        for (int n = 0; n < ((part == g % 4) ? 3 : 2); n++) begin
          if (part == 0 && next_chan[part] == 3)
            next_chan[part] = 4;
          add_pulse(part, next_chan[part], tick, 600);
          next_chan[part] = (next_chan[part] + 1) % 16;
        end
    end

    random_pulses(4'hF, start + 805, start + 1140, 15);
    add_light(1, 1, 1600, start + 850, 10);
    add_light(7, 7, 2000, start + 1000, 10);
    add_light(3, 4, 1500, start + 1080, 14);
    plan_lane0_lead(start + 1100);

    start_run();
    setup_lanes_common();
    issue_write(0, LANE_CHANNEL_ENABLE, 'hFFF7);
    issue_write(2, LANE_BASELINE_SHIFT, 5);
    issue_write(1, LANE_PULSE_LIMIT, 300);

    // register limits, while nothing is live
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 1);
    read_config(TARGET_TOP, TOP_S1_WINDOW);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 31);
    read_config(TARGET_TOP, TOP_S1_WINDOW);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 0);
    read_config(TARGET_TOP, TOP_S1_COUNT);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 100);
    read_config(TARGET_TOP, TOP_S1_COUNT);
    issue_write(3, LANE_BASELINE_SHIFT, 0);
    read_config(3, LANE_BASELINE_SHIFT);
    issue_write(3, LANE_BASELINE_SHIFT, 15);
    read_config(3, LANE_BASELINE_SHIFT);
    issue_write(3, LANE_BASELINE_SHIFT, 4);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 4);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 3);
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 40000);
    write_map_default();
    finish_setup(start + 150);

    wait_tick(start + 150);
    rec_ready_mode = 1;
    command_gaps = 1;

    wait_tick(start + 300);
    for (int addr = 0; addr < 4; addr++)
      read_config(TARGET_TOP, addr);
    read_config(TARGET_MAP, 7 * 16 + 9);

    wait_tick(start + 512);
    issue_write(TARGET_TOP, TOP_CONTROL, 'h7);
    read_config(TARGET_TOP, TOP_CONTROL);
    wait_tick(start + 655);
    issue_write(TARGET_TOP, TOP_CONTROL, 'hF);
    issue_read(TARGET_TOP, TOP_MERGE_DROPS, 0, 0, 1);

    wait_tick(start + 665);
    rec_ready_mode = 0;
    command_gaps = 0;
    // With nine hits a group and a window of two ticks, an S1 marks the last hit
    // of every group, and only when all nine arrived.
    wait_tick(start + 685);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 9);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    wait_tick(start + 790);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 3);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 4);

    wait_tick(start + 810);
    rec_ready_mode = 1;
    command_gaps = 1;
    wait_tick(start + 900);
    for (int addr = 0; addr < 16; addr++)
      if (addr <= TOP_S2_THRESHOLD)
        read_config(TARGET_TOP, addr);
    issue_read(TARGET_TOP, TOP_RECORD_DROPS, 0);
    issue_read(TARGET_TOP, TOP_HIT_LATENCY, 0, 0);
    issue_read(TARGET_TOP, TOP_S1_VALID, 0, 0, 2);
    issue_read(TARGET_TOP, TOP_WATERMARK, 0, 0, 3);
    issue_read(TARGET_TOP, 'h0A, 0);
    issue_read(TARGET_TOP, 'hFF, 0);
    issue_write(TARGET_TOP, TOP_ID, 0);
    issue_header(32'h0000_000F);
    issue_header(32'hC000_000F);
    issue_read(TARGET_TOP, TOP_ID, ID_VALUE);
    for (int addr = 0; addr < 'h14; addr++)
      read_config(1, addr);
    issue_read(1, LANE_STATUS, 'h100, 'h10F);
    issue_read(1, LANE_HIT_DROPS, 0);
    issue_read(1, LANE_TICK, 0, 0, 4);
    issue_read(1, LANE_HIT_WINDOW, 4);
    issue_read(1, LANE_HIT_FIFO_DEPTH, lane_default(LANE_HIT_FIFO_DEPTH));
    issue_read(1, 'h19, 0);
    issue_read(6, 0, 0);
    issue_read(7, 'h0F, 0);
    for (int addr = 0; addr < 256; addr += 37)
      read_config(TARGET_MAP, addr);

    wait_tick(start + 1160);
    rec_ready_mode = 0;
    command_gaps = 0;
    read_end_state(status_ok, 1);
    issue_read(TARGET_TOP, TOP_RECORD_DROPS, 0);
    finish_run();

    check_slot(1, model.merge_drops[3], model.merge_drops[3], "MERGE_DROPS after partition 3 was masked");
    if (model.merge_drops[3] == 0)
      fail("no hits on the masked partition");
    begin
      int low;
      int high;
      low = 0;
      high = 0;
      foreach (model.s1_list[i]) begin
        if (model.s1_list[i].tick <= int'(slot_tick[2]) - 16)
          low++;
        if (model.s1_list[i].tick <= int'(slot_tick[2]))
          high++;
      end
      check_slot(2, (low > 256) ? 256 : low, (high > 256) ? 256 : high, "S1_VALID");
    end
    check_slot(3, model.base + int'(slot_tick[3]) - 16, model.base + int'(slot_tick[3]), "WATERMARK");
    check_slot(4, model.base + int'(slot_tick[4]) - 8, model.base + int'(slot_tick[4]) + 1, "TICK of partition 1");

    for (int g = 0; g < 36; g++)
      if (s1_cycle_at(group_tick[g]) < 0)
        fail($sformatf("group %0d of the backlog stretch did not arrive whole", g));
    rate = merge_rate(group_tick, group_size, 6, 34);
    $display("FIGURE merge_hits_per_cycle %.4f", rate);
    conclude();
  endtask

  // One input backlogged alone, then one input winning 16 cycles against a backlogged one.
  // Group A (channels 8 to 15) leaves the partition on words 2 and 3, and group B
  // (channels 0 to 3) two ticks later on word 0, so B queues behind A.
  task automatic test_backlog();
    int group_tick[$];
    int group_size[$];
    int winner [8] = '{0, 1, 2, 3, 0, 3, 1, 2};
    int loser [8] = '{1, 0, 3, 2, 3, 0, 2, 1};
    int pair_tick [8];
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    real rate_lane [2];

    plan_start(800, 32'h0001_0000, 22);
    lane_phase = '{0.0, 2.0, 4.0, 6.0};
    fill_noise(4'hF, 100, 519);

    for (int side = 0; side < 2; side++)
      for (int r = 0; r < 12; r++) begin
        int lane;
        int tick;
        lane = 3 * side;
        tick = 120 + 80 * side + 5 * r;
        for (int chan = 8; chan < 16; chan++)
          add_pulse(lane, chan, tick, 700);
        for (int chan = 0; chan < 4; chan++)
          add_pulse(lane, chan, tick + 2, 700);
        group_tick.push_back(tick);
        group_tick.push_back(tick + 2);
        group_size.push_back(8);
        group_size.push_back(4);
      end

    // The winner sends 16 hits over ticks t and t + 3, eight at a time so that its
    // hit FIFO keeps up. The loser's eight wait at t + 3 when it is the higher input
    // (ties go to the lower) and at t + 4 otherwise.
    for (int i = 0; i < 8; i++) begin
      int tick;
      tick = 300 + 14 * i;
      pair_tick[i] = (loser[i] > winner[i]) ? tick + 3 : tick + 4;
      for (int chan = 8; chan < 16; chan++)
        add_pulse(winner[i], chan, tick, 700);
      for (int chan = 0; chan < 8; chan++)
        add_pulse(winner[i], chan, tick + 3, 700);
      for (int chan = 0; chan < 8; chan++)
        add_pulse(loser[i], 4 + chan, pair_tick[i], 700);
    end
    plan_stop_all_lanes(520);

    start_run();
    issue_write(TARGET_TOP, TOP_S1_COUNT, 1);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    finish_setup(120);
    wait_tick(280);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 24);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 5);
    wait_tick(430);
    stop_case_counting(520);
    drive_stop_cases();
    read_end_state(status_ok, 1);
    issue_read(TARGET_TOP, TOP_MERGE_DROPS, 0);
    issue_read(TARGET_TOP, TOP_RECORD_DROPS, 0);
    finish_run();
    check_stop_cases();

    for (int i = 0; i < 8; i++)
      if (s1_cycle_at(pair_tick[i]) < 0)
        fail($sformatf("no S1 for lane %0d winning against lane %0d", winner[i], loser[i]));
    for (int side = 0; side < 2; side++) begin
      longint pops;
      longint cycles;
      pops = 0;
      cycles = 0;
      for (int r = 2; r < 12; r++) begin
        int g;
        g = 24 * side + 2 * r;
        pops += group_size[g];
        cycles += s1_cycle_at(group_tick[g + 1]) - s1_cycle_at(group_tick[g]);
        if (s1_cycle_at(group_tick[g + 1]) < 0 || s1_cycle_at(group_tick[g]) < 0)
          fail("backlog group S1 not seen");
      end
      rate_lane[side] = (cycles > 0) ? real'(pops) / real'(cycles) : 0.0;
    end
    $display("NOTE merge rate with lane 0 alone %.4f, with lane 3 alone %.4f", rate_lane[0], rate_lane[1]);
    if (!no_hit_drops())
      fail("merge rate not measured: hits were dropped");
    else
      $display("FIGURE merge_hits_per_cycle %.4f", (rate_lane[0] < rate_lane[1]) ? rate_lane[0] : rate_lane[1]);
    conclude();
  endtask

  task automatic test_phases();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    int latency;

    plan_start(2200, 32'h00A0_0000, 33);
    lane_phase = '{0.0, 2.3, 4.6, 6.9};
    step_tick[1] = 450;
    step_ns[1] = 3.0;
    fill_noise(4'hF, 100, 859);
    for (int i = 0; i < 28; i++)
      add_pulse(i % 4, (i * 5) % 16, 150 + 4 * i, 600);
    for (int i = 0; i < 4; i++)
      equal_tick_pulses(300 + 20 * i, i);
    random_pulses(4'hF, 390, 440, 20);
    random_pulses(4'hF, 460, 510, 20);
    for (int i = 0; i < 28; i++)
      add_pulse((i + 1) % 4, (i * 7) % 16, 540 + 4 * i, 600);
    for (int i = 0; i < 3; i++)
      equal_tick_pulses(680 + 20 * i, 8 + i);

    // Lane 0 paired with each other lane, with S1_COUNT 2, names the partition
    // whose ticks differ.
    for (int lane = 1; lane < 4; lane++)
      equal_tick_pulses(740 + 10 * lane, 12, 4'b0001 | 4'(1 << lane));
    plan_stop_positions(860);

    start_run();
    issue_write(TARGET_TOP, TOP_S1_COUNT, 4);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    finish_setup(140);
    wait_tick(140);
    issue_read(TARGET_TOP, TOP_HIT_LATENCY, 0, 0);
    wait_tick(275);
    issue_read(TARGET_TOP, TOP_HIT_LATENCY, 0, 'hFFFF_FFF0, 10);
    wait_tick(530);
    issue_read(TARGET_TOP, TOP_HIT_LATENCY, 0, 0);
    wait_tick(665);
    issue_read(TARGET_TOP, TOP_HIT_LATENCY, 0, 'hFFFF_FFF0, 11);
    wait_tick(740);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 2);
    stop_case_counting(860);
    drive_stop_cases();
    read_end_state(status_ok, 1);
    issue_read(TARGET_TOP, TOP_HIT_LATENCY, 0, 0);
    issue_read(TARGET_TOP, TOP_HIT_LATENCY, 0);

    // These checks come before the model compare so that the first mismatch names
    // the lanes. The last pair's S1 has left the record port well before tick 800.
    for (int i = 0; i < 4; i++)
      check_equal_ticks(4'hF, 300 + 20 * i);
    for (int i = 0; i < 3; i++)
      check_equal_ticks(4'hF, 680 + 20 * i);
    for (int lane = 1; lane < 4; lane++)
      check_equal_ticks(4'b0001 | 4'(1 << lane), 740 + 10 * lane);
    finish_run();
    check_stop_cases();

    latency = 0;
    if (!slot_value.exists(10) || !slot_value.exists(11))
      fail("HIT_LATENCY not read");
    else
      latency = (slot_value[10] > slot_value[11]) ? slot_value[10] : slot_value[11];
    $display("FIGURE hit_to_s1_cycles %0d", latency);
    conclude();
  endtask

  task automatic test_core_reset();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    int live_tick;
    int single_hit;
    int reset_tick;
    int shift_ticks [SHIFTS];
    int shift_lengths [SHIFTS];
    int shift_ends [SHIFTS];
    int shift_lives [SHIFTS];
    int shift_tick;
    int shift_live;
    int start;

    // Each scan shift takes 50 to 400 scan edges, drawn again while the reset
    // after it would end close to a mark, and the next one starts 40 ticks
    // after the partitions are live again. Marks do not depend on the length
    // of the run, so a first plan gives them, and the run ends a fixed
    // stretch after the last shift.
    start = 400;
    reset_tick = start + 400;
    plan_start(start + 1190 + 1000 * SHIFTS, 32'h0123_4000, 44);
    shift_state = shift_state ^ run_seed();
    for (int shift = 0; shift < SHIFTS; shift++) begin
      shift_ticks[shift] = shift == 0 ? start + 1190 : shift_lives[shift - 1] + 40;
      do begin
        shift_lengths[shift] = 50 + 2 * int'(shift_random() % 176);
        shift_ends[shift] = shift_ticks[shift] + (shift_lengths[shift] * 25 + 122) / 32 + 5;
      end while (live_after(shift_ends[shift] - 4) != live_after(shift_ends[shift] + 4));
      shift_lives[shift] = live_after(shift_ends[shift]);
    end
    shift_tick = shift_ticks[0];
    shift_live = shift_lives[SHIFTS - 1];
    plan_start(shift_live + 190, 32'h0123_4000, 44);
    lane_phase = '{0.5, 3.1, 1.7, 6.2};
    fill_noise(4'hF, 100, start + 759);
    random_pulses(4'hF, start + 150, reset_tick - 8, 15);
    add_light(3, 2, 1500, start + 200, 10);
    fill_flat(4'hF, reset_tick - 4, reset_tick + 20);
    live_tick = live_after(reset_tick + 12);
    single_hit = live_tick + 20;
    add_pulse(1, 6, single_hit, 700);
    add_light(3, 3, 1600, live_tick + 60, 10);
    random_pulses(4'hF, live_tick + 100, live_tick + 160, 15);
    plan_stop_core_resets(start + 760);

    // Scan shifts in mid-traffic, with the records of a hit on every channel
    // on their way to the hit FIFOs when the clocks stop
    for (int shift = 0; shift < SHIFTS; shift++) begin
      random_pulses(4'hF, shift == 0 ? start + 1150 : shift_lives[shift - 1] + 8, shift_ticks[shift] - 14, 20);
      for (int chan = 0; chan < 64; chan++)
        add_pulse_global(chan, shift_ticks[shift] - 7, 700);
      fill_flat(4'hF, shift_ticks[shift], shift_lives[shift] + 6);
    end
    equal_tick_pulses(shift_live + 12, 3);
    equal_tick_pulses(shift_live + 30, 8);
    add_light(5, 2, 1600, shift_live + 50, 10);
    random_pulses(4'hF, shift_live + 80, shift_live + 130, 15);
    if (shift_live + 150 > model.nt)
      fail("scan shift plan longer than the run");

    start_run();
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 40000);
    write_map_default();
    finish_setup(start + 150);
    wait_tick(start + 150);
    rec_ready_mode = 1;
    wait_tick(reset_tick - 2);
    rec_ready_mode = 0;
    core_reset(12, 1);
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 40000);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 1);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    write_map_range(4, 8, 3, 8, 20, 3000);
    read_config(TARGET_TOP, TOP_S1_COUNT);
    issue_read(TARGET_TOP, TOP_S1_VALID, 0);
    issue_read(0, LANE_THRESHOLD + 3, 100);
    finish_setup(live_tick);
    wait_tick(live_tick + 40);
    issue_read(TARGET_TOP, TOP_S1_VALID, 1);
    wait_tick(live_tick + 200);
    stop_case_counting(start + 760);
    drive_stop_cases();

    wait_tick(start + 1130);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 1);
    wait_tick(start + 1150);
    rec_ready_mode = 1;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      wait_tick(shift_ticks[shift]);
      shift_edges = shift_lengths[shift];
      scan_shift(shift_edges, 4);
      $display("NOTE scan shift of %0d edges, reset released at tick index %0d, planned for %0d", shift_edges, tick_now(),
               shift_ends[shift]);
      if (live_after(tick_now()) != shift_lives[shift])
        fail($sformatf("stimulus: the reset after the scan shift ended at tick index %0d, too close to a mark", tick_now()));

      // The shift may have written the map, so the cells of the light are written again.
      issue_write(TARGET_TOP, TOP_S1_COUNT, 4);
      issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
      issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 40000);
      write_map_range(8, 12, 2, 6, 2, 400);
      finish_setup(shift_lives[shift]);
      wait_tick(shift_lives[shift] - 10);
      for (int part = 0; part < 4; part++)
        issue_read(part, LANE_STATUS, 'h000, 'h10F);
      wait_tick(shift_lives[shift] + 3);
      for (int part = 0; part < 4; part++)
        issue_read(part, LANE_STATUS, 'h100, 'h10F);
    end
    wait_tick(shift_live + 140);
    read_end_state(status_ok, 1);
    finish_run();
    check_stop_cases();

    for (int lane = 0; lane < 4; lane++) begin
      bit found;
      found = 0;
      foreach (model.live_ticks[lane][k])
        if (model.live_ticks[lane][k] == shift_live)
          found = 1;
        else
          for (int shift = 0; shift < SHIFTS; shift++)
            if (model.live_ticks[lane][k] > shift_ticks[shift] && model.live_ticks[lane][k] < shift_lives[shift])
              fail($sformatf("model has partition %0d live at tick index %0d after the scan shift, before its second good mark",
                             lane, model.live_ticks[lane][k]));
      if (!found)
        fail($sformatf("model does not have partition %0d live at tick index %0d after the scan shift", lane, shift_live));
    end
    check_equal_ticks(4'hF, shift_live + 12);
    check_equal_ticks(4'hF, shift_live + 30);
    begin
      bit found;
      found = 0;
      foreach (events_seen[i])
        if ($signed(events_seen[i][62:31] - (model.base + shift_live)) > 0)
          found = 1;
      if (!found)
        fail("no event after the scan shift");
    end

    begin
      int found;
      found = 0;
      foreach (events_seen[i])
        if ($signed(events_seen[i][62:31] - (model.base + reset_tick)) > 0
            && $signed(events_seen[i][62:31] - (model.base + shift_tick)) < 0) begin
          found++;
          if (events_seen[i][5:0] != 1)
            fail($sformatf("event after the reset paired with %0d S1s, expected the one post-reset S1", events_seen[i][5:0]));
        end
      if (found == 0)
        fail("no event after the core reset");
    end
    conclude();
  endtask

  task automatic test_lane_reset();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    int reset_tick [4];
    int live_tick [4];
    int check_tick [4];
    int tick;
    int edge_tick;
    int stop_tick;
    int stop_mark;
    int lag_tick;
    int late_lag_tick;
    int lag_pulse [2];
    int rejoin_reset;
    int rejoin_live;
    int rejoin_check;
    int rule_tick;
    int span_tick;
    bit [63:0] rule_s1[$];
    bit [63:0] span_s1[$];

    mark_interval = '{64, 72, 64, 80, 64, 72, 64, 80};
    plan_start(2000, 32'h0200_0000, 55);
    lane_phase = '{1.0, 5.5, 3.3, 7.4};
    fill_noise(4'hF, 100, 1119);
    tick = 140;
    for (int lane = 0; lane < 4; lane++) begin
      reset_tick[lane] = mark_after(tick + 12) - 10;
      live_tick[lane] = live_after(reset_tick[lane] + 4);
      check_tick[lane] = live_tick[lane] + 12;
      tick = check_tick[lane] + 10;
    end
    for (int lane = 0; lane < 4; lane++) begin
      int first;
      first = (lane == 0) ? 140 : check_tick[lane - 1] + 10;
      random_pulses(4'hF & ~(1 << lane), first, check_tick[lane] - 10, 12);
      random_pulses(1 << lane, first, reset_tick[lane] - 14, 12);
      fill_flat(1 << lane, reset_tick[lane] - 2, live_tick[lane] + 4);
      equal_tick_pulses(check_tick[lane], lane);
    end

    // window edges with S1_COUNT 4 and S1_WINDOW 2
    edge_tick = check_tick[3] + 20;
    add_pulse_global(2, edge_tick, 700);
    add_pulse_global(21, edge_tick, 700);
    add_pulse_global(40, edge_tick + 1, 700);
    add_pulse_global(59, edge_tick + 1, 700);
    add_pulse_global(7, edge_tick + 20, 700);
    add_pulse_global(26, edge_tick + 20, 700);
    add_pulse_global(45, edge_tick + 22, 700);
    add_pulse_global(60, edge_tick + 22, 700);

    // Lane 2 loses three frames in mid-traffic. The partition leaves the live state
    // with the lane-stopped error and takes no code of the next mark as a check, so
    // no sync error follows. A pulse on all banks before that mark and one after it
    // give no S1, because partition 2 sends no hits until its second good mark. A
    // lane reset shortly before that mark brings it back in step as before.
    stop_tick = mark_after(edge_tick + 40) - 32;
    stop_mark = mark_after(stop_tick + SHORT_STOP_TICKS);
    lag_tick = stop_tick + 20;
    late_lag_tick = stop_mark + 24;
    lag_pulse = '{lag_tick, late_lag_tick};
    rejoin_reset = mark_after(stop_mark + 1) - 10;
    rejoin_live = live_after(rejoin_reset + 4);
    rejoin_check = rejoin_live + 12;
    random_pulses(4'b1011, edge_tick + 36, lag_tick - 10, 12);
    random_pulses(4'b1111, lag_tick + 10, late_lag_tick - 10, 12);
    random_pulses(4'b1011, late_lag_tick + 10, rejoin_check - 14, 12);
    random_pulses(4'b0100, edge_tick + 36, stop_tick - 14, 12);
    fill_flat(4'b0100, stop_tick - 12, stop_tick + SHORT_STOP_TICKS + 8);
    fill_flat(4'b0100, rejoin_reset - 2, rejoin_live + 4);
    equal_tick_pulses(lag_tick, 4);
    equal_tick_pulses(late_lag_tick, 6);
    equal_tick_pulses(rejoin_check, 11);
    plan_stop(2, stop_tick, stop_tick + SHORT_STOP_TICKS, 1);

    // Channels 0 to 3 with S1_COUNT 3 and S1_WINDOW 2 at ticks 0, 1, 1 and 2 from
    // rule_tick give S1s at 1 and 2, each with 21:18 = 1. Channel 5 at 0 and 5 and
    // channel 7 at 10 from span_tick, with S1_COUNT 2 and S1_WINDOW 16, give one S1
    // at 10 whose 21:18 reaches back to channel 5's first hit.
    rule_tick = rejoin_check + 26;
    add_pulse_global(0, rule_tick, 700);
    add_pulse_global(1, rule_tick + 1, 700);
    add_pulse_global(2, rule_tick + 1, 700);
    add_pulse_global(3, rule_tick + 2, 700);
    rule_s1.push_back(s1_record(model.base + rule_tick + 1, 3, 1));
    rule_s1.push_back(s1_record(model.base + rule_tick + 2, 3, 1));
    span_tick = rule_tick + 30;
    add_pulse_global(5, span_tick, 700);
    add_pulse_global(5, span_tick + 5, 700);
    add_pulse_global(7, span_tick + 10, 700);
    span_s1.push_back(s1_record(model.base + span_tick + 10, 2, 10));
    plan_stop_lane_resets(span_tick + 40);

    start_run();
    issue_write(TARGET_TOP, TOP_S1_COUNT, 4);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    finish_setup(140);
    for (int lane = 0; lane < 4; lane++) begin
      wait_tick(reset_tick[lane]);
      lane_reset(lane, 4);
      wait_tick(check_tick[lane] + 8);
      issue_read(lane, LANE_STATUS, 'h100, 'h10F);
    end

    wait_tick(stop_tick + 16);
    issue_read(2, LANE_STATUS, 'h008, 'h10F);
    wait_tick(stop_mark + 18);
    issue_read(2, LANE_STATUS, 'h008, 'h10F);
    issue_write(2, LANE_STATUS, 'h8);
    issue_read(2, LANE_STATUS, 'h000, 'h10F);
    wait_tick(rejoin_reset);
    lane_reset(2, 4);
    wait_tick(rejoin_check + 8);
    issue_read(2, LANE_STATUS, 'h100, 'h10F);

    wait_tick(rule_tick - 10);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 3);
    wait_tick(span_tick - 10);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 2);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 16);
    stop_case_counting(span_tick + 40);
    drive_stop_cases();
    read_end_state(status_ok, 1);
    issue_read(TARGET_TOP, TOP_MERGE_DROPS, 0);
    if (span_tick + 40 > model.nt)
      fail("lane reset plan longer than the run");
    finish_run();

    if (s1_cycle_at(edge_tick + 1) < 0 || s1_cycle_at(edge_tick + 22) >= 0)
      fail("S1 window edges wrong");

    for (int lane = 0; lane < 4; lane++)
      if (s1_cycle_at(check_tick[lane]) < 0)
        fail($sformatf("no S1 for the pulse on all banks after lane %0d rejoined", lane));

    if (model.sync_errors[2] != 0)
      fail($sformatf("model counts %0d sync errors on lane 2 after the short stop, expected none", model.sync_errors[2]));
    foreach (lag_pulse[k]) begin
      bit early;
      early = 0;
      foreach (model.hits[i])
        if (model.hits[i].part == 2 && model.hits[i].tick >= lag_pulse[k] - SHORT_STOP_TICKS && model.hits[i].tick <= lag_pulse[k])
          early = 1;
      if (early)
        fail($sformatf("model: hit of partition 2 near the pulse at tick index %0d while it was out of the live state", lag_pulse[k]));
      if (s1_cycle_at(lag_pulse[k]) >= 0 || s1_cycle_at(lag_pulse[k] - SHORT_STOP_TICKS) >= 0)
        fail($sformatf("S1 for the pulse on all banks at tick index %0d while lane 2 lagged", lag_pulse[k]));
    end
    check_equal_ticks(4'hF, rejoin_check);

    check_s1_records("S1 rule", rule_tick - 2, rule_tick + 8, rule_s1);
    check_s1_records("S1 span", span_tick - 2, span_tick + 20, span_s1);
    check_stop_cases();
    conclude();
  endtask

  // The S1 records in a tick range, from the record port and from the model, against
  // the records worked out by hand from the specification.
  function automatic void check_s1_records(string name, int first, int last, bit [63:0] wanted[$]);
    bit [63:0] seen[$];
    bit [63:0] expected[$];
    foreach (s1_seen[i]) begin
      int tick;
      tick = int'(s1_seen[i][60:29] - model.base);
      if (tick >= first && tick <= last)
        seen.push_back(s1_seen[i]);
    end
    foreach (model.s1_expect[i])
      if (model.s1_expect[i].tick >= first && model.s1_expect[i].tick <= last)
        expected.push_back(model.s1_expect[i].rec);
    for (int i = 0; i < wanted.size() || i < seen.size() || i < expected.size(); i++) begin
      string want;
      want = (i < wanted.size()) ? describe(wanted[i]) : "nothing";
      if (i < wanted.size() ? (i >= seen.size() || seen[i] != wanted[i]) : i < seen.size())
        fail($sformatf("%s record %0d: seen %s, the specification gives %s", name, i,
                       (i < seen.size()) ? describe(seen[i]) : "nothing", want));
      if (i < wanted.size() ? (i >= expected.size() || expected[i] != wanted[i]) : i < expected.size())
        fail($sformatf("%s record %0d: model gives %s, the specification gives %s", name, i,
                       (i < expected.size()) ? describe(expected[i]) : "nothing", want));
    end
    $display("CHECK %s: %0d records from the specification, %0d seen, %0d from the model", name, wanted.size(),
             seen.size(), expected.size());
    foreach (seen[i])
      $display("NOTE %s: seen %s", name, describe(seen[i]));
  endfunction

  task automatic test_overflow();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    int held;
    int bank_tick [16];
    int full_tick;

    plan_start(1020, 32'h0300_0000, 66);
    lane_phase = '{0.0, 2.0, 4.0, 6.0};
    fill_noise(4'hF, 100, 799);
    for (int burst = 0; burst < 10; burst++)
      for (int chan = 0; chan < 64; chan++)
        add_pulse_global(chan, 120 + 5 * burst, 500);
    for (int i = 0; i < 36; i++)
      add_pulse_global((i * 11) % 64, 330 + 2 * i, 600);
    for (int i = 0; i < 24; i++)
      add_pulse_global((i * 13) % 64, 640 + 2 * i, 600);

    // Hit FIFO bursts from one bank at a time. Ten hits (channels 0 to 9) fit
    // a FIFO that starts empty, so with S1_COUNT 10 each tick gives an S1 only
    // if every record arrives. Bursts 11 ticks apart meet the core clock at a
    // new phase on each lane. Sixteen hits lose exactly 5 records, and S1_COUNT
    // 11 shows that the other 11 arrive.
    fill_noise(4'hF, 800, 1019);
    for (int i = 0; i < 16; i++) begin
      bank_tick[i] = 760 + 11 * i;
      for (int chan = 0; chan < 10; chan++)
        add_pulse(i % 4, chan, bank_tick[i], 700);
    end
    full_tick = 970;
    for (int chan = 0; chan < 16; chan++)
      add_pulse(2, chan, full_tick, 700);

    start_run();
    issue_write(TARGET_TOP, TOP_S1_COUNT, 1);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    finish_setup(120);
    wait_tick(200);
    for (int part = 0; part < 4; part++) begin
      issue_read(part, LANE_HIT_DROPS, 0, 0, 20 + part);
      issue_read(part, LANE_STATUS, 'h100, 'h10F);
    end
    wait_tick(210);
    for (int part = 0; part < 4; part++) begin
      issue_write(part, LANE_HIT_DROPS, 0);
      issue_read(part, LANE_HIT_DROPS, 0);
    end
    wait_readbacks();

    wait_tick(230);
    rec_ready_mode = 2;
    for (int i = 0; i < 250; i++)
      issue_read(TARGET_TOP, TOP_ID, ID_VALUE);
    // The port register may take the read behind the waiting one, so the check is
    // on the third read and on cmd_ready staying low.
    wait_tick(410);
    issue_read(TARGET_TOP, TOP_S1_COUNT, 1);
    issue_read(TARGET_TOP, TOP_ID, ID_VALUE);
    issue_read(TARGET_TOP, TOP_S1_WINDOW, 2);
    held = commands_issued;
    wait_tick(425);
    while (tick_now() < 450) begin
      @(negedge core_clk);
      if (cmd_ready !== 1'b0) begin
        fail("cmd_ready high while a readback waits for a full record FIFO");
        break;
      end
    end
    if (commands_done >= held)
      fail("third read accepted while a readback waits for a full record FIFO");
    rec_ready_mode = 0;

    // a second overflow, whose record must count only its own drops
    wait_tick(520);
    rec_ready_mode = 2;
    for (int i = 0; i < 250; i++)
      issue_read(TARGET_TOP, TOP_ID, ID_VALUE);
    wait_tick(700);
    rec_ready_mode = 0;
    wait_tick(730);
    issue_read(TARGET_TOP, TOP_RECORD_DROPS, 0, 0, 30);

    wait_tick(745);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 10);
    wait_tick(940);
    for (int part = 0; part < 4; part++) begin
      issue_read(part, LANE_HIT_DROPS, 0);
      issue_write(part, LANE_HIT_DROPS, 0);
    end
    wait_tick(950);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 11);
    wait_tick(full_tick + 15);
    issue_read(2, LANE_HIT_DROPS, 5, 32'hFFFF_FFFF, 31);
    issue_write(2, LANE_HIT_DROPS, 0);
    issue_read(TARGET_TOP, TOP_MERGE_DROPS, 0);
    read_end_state(status_ok, 1);
    optional_first = 320;
    optional_last = 700;
    finish_run();

    for (int i = 0; i < 16; i++)
      if (s1_cycle_at(bank_tick[i]) < 0)
        fail($sformatf("ten hits of partition %0d at tick index %0d: not every record reached the S1 counter",
                       i % 4, bank_tick[i]));
    if (s1_cycle_at(full_tick) < 0)
      fail($sformatf("sixteen hits of partition 2 at tick index %0d: fewer than 11 records reached the S1 counter", full_tick));
    check_slot(31, 5, 5, "HIT_DROPS after sixteen hits in one tick");

    if (overflow_records < 2)
      fail($sformatf("%0d overflow records, two overflows were made", overflow_records));

    for (int part = 0; part < 4; part++)
      check_slot(20 + part, 1, model.hit_count[part], $sformatf("HIT_DROPS of partition %0d after the bursts", part));
    if (dropped_expected == 0)
      fail("no S1 record was dropped while rec_ready was low");
    if (overflow_total != dropped_expected)
      fail($sformatf("overflow records count %0d drops, %0d S1 records are missing", overflow_total, dropped_expected));
    check_slot(30, dropped_expected, dropped_expected, "RECORD_DROPS");
    $display("NOTE %0d S1 records dropped, %0d overflow records", dropped_expected, overflow_records);
    conclude();
  endtask

  task automatic test_boxcar();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    int start;

    start = 400;
    plan_start(start + 1000, 32'h0400_0000, 77);
    lane_phase = '{0.7, 2.2, 5.9, 3.8};
    fill_noise(4'hF, 100, start + 999);
    random_pulses(4'hF, start + 140, start + 960, 4);
    add_light(3, 2, 900, start + 160, 10);
    add_light(6, 5, 1200, start + 230, 6);
    add_light(1, 6, 900, start + 360, 20);
    add_tile_level(36, start + 480, 64, 3000);
    add_tile_level(35, start + 480, 64, 1100);
    add_light(0, 0, 1600, start + 700, 8);
    add_light(7, 3, 1000, start + 800, 15);
    plan_word1_light(start + 850);

    start_run();
    issue_write(0, LANE_BOXCAR_LENGTH, 4);
    read_config(0, LANE_BOXCAR_LENGTH);
    issue_write(0, LANE_BOXCAR_LENGTH, 100);
    read_config(0, LANE_BOXCAR_LENGTH);
    write_all_lanes(LANE_BOXCAR_LENGTH, 8);
    read_config(0, LANE_BOXCAR_LENGTH);
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 6000);
    write_map_default();
    finish_setup(start + 140);
    wait_tick(start + 150);
    rec_ready_mode = 1;
    wait_tick(start + 285);
    write_all_lanes(LANE_BOXCAR_LENGTH, 64);
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 40000);
    read_config(3, LANE_BOXCAR_LENGTH);
    wait_tick(start + 640);
    write_all_lanes(LANE_BOXCAR_LENGTH, 24);
    wait_tick(start + 650);
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 15000);
    read_config(2, LANE_BOXCAR_LENGTH);
    wait_tick(start + 940);
    rec_ready_mode = 0;
    read_end_state(status_ok, 1);
    finish_run();

    begin
      int bright;
      bright = 0;
      foreach (model.s2_found[i])
        if (model.s2_found[i].tick >= start + 480 && model.s2_found[i].tick < start + 620) begin
          bright++;
          if (model.s2_found[i].total <= 4 * 65535)
            fail("bright S2 does not exceed 16-bit sums");
        end
      if (bright != 1)
        fail($sformatf("model finds %0d bright S2s, expected one", bright));
    end
    conclude();
  endtask

  task automatic test_stopped_lane();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    int stop_tick;
    int restart_tick;
    int live_tick;
    int during;
    int next;
    int start;

    start = 400;
    plan_start(start + 4360, 32'h0500_0000, 88);
    lane_phase = '{3.0, 0.4, 6.1, 2.2};
    stop_tick = mark_after(start + 240) + 30;
    restart_tick = stop_tick + 150;
    live_tick = live_after(restart_tick);
    fill_noise(4'hF, 100, start + 899);
    random_pulses(4'hF, start + 150, stop_tick - 14, 12);
    random_pulses(4'b1101, stop_tick - 13, live_tick + 100, 12, 250, 500);
    fill_flat(4'b0010, stop_tick - 12, live_tick + 6);
    random_pulses(4'b0010, live_tick + 8, live_tick + 100, 12, 250, 500);
    add_light(5, 3, 1800, stop_tick + 60, 10);
    during = stop_tick + 100;
    for (int i = 0; i < 4; i++)
      add_pulse_global((i < 2) ? 3 + 5 * i : 33 + 9 * i, during, 900);

    // Partial tick. Lane 1 stops after words 0 and 1 of the stop tick, which carry
    // a step of 3,500 on channels 0 to 7 on top of a level that starts ten ticks
    // earlier. Three tiles of partition 2 hold 120,000 in all. With the threshold
    // at 150,000 only the partial words could make an S2. The two words before a
    // stop are never used live, so the clock stops at word 1 of the next tick.
    for (int chan = 0; chan < 8; chan++) begin
      for (int tick = stop_tick - 10; tick < stop_tick; tick++)
        add_sample(1, tick, chan, 200);
      add_sample(1, stop_tick, chan, 3500);
    end
    for (int chan = 41; chan <= 43; chan++)
      add_tile_level(chan, stop_tick - 25, 31, 2500);
    plan_stop(1, stop_tick + 1, restart_tick, 1);
    next = plan_stop_lengths(start + 900);

    // Frame bits on words 1 to 3 of the one to four frames before a mark, and
    // stops of 3, 7 and 11 cycles from each word, each on every lane once. The
    // lane FIFO never overflows, so none of them sets STATUS[0].
    next = plan_frame_round("frame bit A", next, '{1, 2, 3, 1}, '{1, 2, 3, 4});
    next = plan_frame_round("frame bit B", next, '{2, 3, 1, 2}, '{1, 2, 3, 4});
    next = plan_frame_round("frame bit C", next, '{3, 1, 2, 3}, '{1, 2, 3, 4});
    next = plan_stop_round("out of frame A", next, '{3, 7, 11, 3}, '{0, 1, 2, 3});
    next = plan_stop_round("out of frame B", next, '{7, 11, 3, 7}, '{0, 1, 2, 3});
    next = plan_stop_round("out of frame C", next, '{11, 3, 7, 11}, '{0, 1, 2, 3});
    next = plan_frame_round("frame bit D", next, '{3, 1, 1, 2}, '{3, 4, 1, 2});
    next = plan_frame_round("frame bit E", next, '{1, 2, 2, 3}, '{3, 4, 1, 2});
    next = plan_frame_round("frame bit F", next, '{2, 3, 3, 1}, '{3, 4, 1, 2});
    $display("NOTE stop cases end at tick index %0d of %0d", next, model.nt);
    if (next + 10 > model.nt)
      fail("stop cases longer than the run");

    start_run();
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 40000);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 4);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    write_map_default();
    finish_setup(start + 150);
    wait_tick(stop_tick - 45);
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, PARTIAL_THRESHOLD);
    wait_tick(stop_tick + 30);
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 40000);
    wait_tick(stop_tick + 40);
    issue_read(1, LANE_STATUS, 'h008, 'h10F);
    issue_read(0, LANE_STATUS, 'h100, 'h10F);
    issue_read(2, LANE_STATUS, 'h100, 'h10F);
    wait_tick(live_tick + 10);
    issue_read(1, LANE_STATUS, 'h108, 'h10F);
    issue_write(1, LANE_STATUS, 'hF);
    issue_read(1, LANE_STATUS, 'h100, 'h10F);
    wait_tick(live_tick + 110);
    drive_stop_cases();
    read_end_state(status_ok, 1);
    finish_run();

    if (s1_cycle_at(during) < 0)
      fail("no S1 from the other three lanes while lane 1 was stopped");
    check_partial_tick(1, stop_tick);
    check_stop_cases();
    conclude();
  endtask

  // S2 total of a tick as the model's S2 finder forms it
  function automatic int model_total(int tick);
    int unsigned mask;
    int total;
    mask = model.top_value(TOP_CONTROL, tick + SUM_LAG);
    total = 0;
    for (int part = 0; part < 4; part++) begin
      int index;
      index = part * model.nt + tick;
      if (model.live[index] && mask[part])
        for (int chan = 0; chan < 16; chan++)
          total += model.sums[index * 16 + chan];
    end
    return total;
  endfunction

  // Slow sums that a partition would have sent at a tick had its lane not stopped,
  // from a copy of the model without the stop.
  function automatic int unstopped_sum(int part, int tick, int first_chan, int last_chan);
    trg_model probe;
    int total;
    probe = new(model.nt, model.base);
    probe.samples = model.samples;
    probe.sync_bits = model.sync_bits;
    probe.top_log = model.top_log;
    probe.lane_log = model.lane_log;
    probe.reset_log = model.reset_log;
    probe.run_framing();
    probe.run_channels(0);
    total = 0;
    for (int chan = first_chan; chan <= last_chan; chan++)
      total += probe.sums[(part * probe.nt + tick) * 16 + chan];
    return total;
  endfunction

  // The partition that stopped after words 0 and 1 gives zeros for that tick, so
  // no S2 may start near it. The stimulus must put the total at or under the
  // threshold without those words and over it with them.
  function automatic void check_partial_tick(int part, int tick);
    int highest;
    int taken;
    int partial;
    highest = 0;
    for (int t = tick - 30; t <= tick + 30; t++)
      if (model_total(t) > highest)
        highest = model_total(t);
    taken = model_total(tick);
    partial = unstopped_sum(part, tick, 0, 7);
    $display("NOTE partial tick %0d: T %0d, %0d with partition %0d's words 0 and 1, highest T nearby %0d, threshold %0d",
             tick, taken, taken + partial, part, highest, PARTIAL_THRESHOLD);
    if (highest > PARTIAL_THRESHOLD || taken + partial <= PARTIAL_THRESHOLD)
      fail($sformatf("stimulus: partial tick %0d does not straddle the threshold", tick));
    foreach (model.s2_found[i])
      if (model.s2_found[i].tick >= tick - 30 && model.s2_found[i].tick <= tick + 30)
        fail($sformatf("model finds an S2 at tick index %0d next to the partial tick", model.s2_found[i].tick));
    foreach (events_seen[i]) begin
      int seen;
      seen = int'(events_seen[i][62:31] - model.base);
      if (seen >= tick - 30 && seen <= tick + 30)
        fail($sformatf("S2 at tick index %0d from the tick that partition %0d left after word 1: %s",
                       seen, part, describe(events_seen[i])));
    end
  endfunction

  // With test_mode high and scan_en low every root takes the scan clock and the
  // design keeps working. A partition may see the switch of its clocks as a lane
  // stop, and the lane words sampled on the scan clock break the framing, so a
  // partition that leaves the live state must show the error that took it out.
  // The reads are driven on the scan clock here, outside the command and record
  // queues.
  task automatic scan_clock_reads();
    repeat (20) @(posedge core_clk);
    test_mode = 1;
    repeat (8) @(posedge scan_clk);
    for (int part = 0; part < 4; part++) begin
      bit [63:0] rec;
      int waited;
      @(negedge scan_clk);
      cmd_data = {2'b10, 3'(part), 19'd0, 8'(LANE_STATUS)};
      cmd_valid = 1;
      waited = 0;
      while (cmd_ready !== 1'b1 && waited < 50) begin
        @(negedge scan_clk);
        waited++;
      end
      @(posedge scan_clk);
      #1.0;
      cmd_valid = 0;
      // records of the garbled lane words are passed over
      rec = 0;
      while (waited < 100) begin
        @(negedge scan_clk);
        waited++;
        if (rec_valid === 1'b1 && rec_data[63:61] == 3'b010) begin
          rec = rec_data;
          break;
        end
      end
      if (waited >= 100 || rec[63:61] != 3'b010 || rec[42:40] != 3'(part) || rec[39:32] != 8'(LANE_STATUS))
        fail($sformatf("read of partition %0d in test mode: no readback, seen %s", part, describe(rec)));
      else if (!rec[8] && rec[3:0] == 0)
        fail($sformatf("partition %0d left the live state in test mode without an error", part));
      else
        $display("NOTE partition %0d in test mode: STATUS %03h", part, rec[8:0]);
      @(posedge scan_clk);
    end

    // In test mode the core reset pin acts on the flops at once.
    @(negedge scan_clk);
    core_rst_n = 0;
    repeat (2) @(negedge scan_clk);
    if (cmd_ready !== 1'b0 || rec_valid !== 1'b0)
      fail("cmd_ready or rec_valid high during a core reset in test mode");
    core_rst_n = 1;
    repeat (4) @(posedge scan_clk);
    test_mode = 0;
  endtask

  task automatic test_sync_error();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    int bad_mark;
    int spurious;

    plan_start(700, 32'h0600_0000, 99);
    lane_phase = '{2.5, 6.0, 0.3, 4.4};
    bad_mark = mark_after(200);
    spurious = mark_after(bad_mark + 1) + 30;
    put_mark(3, bad_mark, model.base + bad_mark + 'h100);
    put_sync(3, 4 * spurious, 1'b1);
    fill_noise(4'hF, 100, 699);
    random_pulses(4'hF, 150, bad_mark + 20, 12);
    equal_tick_pulses(bad_mark + 40, 2);
    random_pulses(4'hF, bad_mark + 50, spurious + 20, 12);
    equal_tick_pulses(spurious + 40, 9);
    random_pulses(4'hF, spurious + 50, spurious + 120, 12);

    start_run();
    issue_write(TARGET_TOP, TOP_S1_COUNT, 4);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    finish_setup(150);
    wait_tick(bad_mark + 20);
    issue_read(3, LANE_STATUS, 'h104, 'h10F);
    issue_read(2, LANE_STATUS, 'h100, 'h10F);
    issue_write(3, LANE_STATUS, 'h4);
    issue_read(3, LANE_STATUS, 'h100, 'h10F);
    wait_tick(spurious + 20);
    issue_read(3, LANE_STATUS, 'h104, 'h10F);
    issue_write(3, LANE_STATUS, 'h4);
    issue_read(3, LANE_STATUS, 'h100, 'h10F);
    wait_tick(spurious + 140);
    read_end_state(status_ok, 1);
    finish_run();

    if (model.sync_errors[3] != 2)
      fail($sformatf("model counts %0d sync errors on lane 3, the plan has two", model.sync_errors[3]));
    if (s1_cycle_at(bad_mark + 40) < 0 || s1_cycle_at(spurious + 40) < 0)
      fail("no S1 for a pulse on all banks after a sync error");
    scan_clock_reads();
    conclude();
  endtask

  task automatic test_pairing();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    int start;
    int third_s2;
    int burst_x [4] = '{2, 5, 2, 5};
    int burst_y [4] = '{2, 5, 3, 4};

    start = 600;
    plan_start(start + 1400, 32'hFFFF_FB00, 111);
    lane_phase = '{1.1, 4.2, 2.6, 7.0};
    fill_noise(4'hF, 100, start + 1399);
    for (int i = 0; i < 270; i++)
      add_pulse_global((i * 19) % 64, start + 120 + 2 * i, 600);
    add_light(2, 2, 1500, start + 672, 8);
    add_light(5, 5, 1500, start + 692, 6);
    add_pulse_global(13, start + 800, 600);
    add_pulse_global(50, start + 810, 600);
    add_light(6, 1, 1500, start + 825, 8);

    // S1s at exactly DMAX and just beyond it, either side of the walk's stop
    third_s2 = probe_s2_tick(8, 8000, 2);
    add_pulse_global(29, third_s2 - 60, 600);
    add_pulse_global(38, third_s2 - 61 - 2, 600);

    // S2s every 13 ticks, each with a walk over the full list, against a queue of four
    for (int i = 0; i < 8; i++)
      add_light(burst_x[i % 4], burst_y[i % 4], 3000, start + 920 + 13 * i, 4);

    start_run();
    write_all_lanes(LANE_BOXCAR_LENGTH, 8);
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 8000);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 1);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    write_map_default();
    write_map_range(2, 6, 2, 6, 0, 65535);
    write_map_range(8, 12, 8, 12, 0, 65535);
    write_map_range(10, 14, 0, 4, 12, 60);
    finish_setup(start + 120);
    wait_tick(start + 665);
    issue_read(TARGET_TOP, TOP_S1_VALID, 256);
    wait_tick(start + 1340);
    read_end_state(status_ok, 1, 0);
    issue_read(TARGET_TOP, TOP_RECORD_DROPS, 0);
    optional_first = start + 915;
    optional_last = start + 1040;
    finish_run();

    check_slot(50, dropped_expected, dropped_expected, "S2_DROPS against the events missing");
    $display("NOTE %0d of the burst's S2s dropped at the queue", dropped_expected);

    if (model.s2_found.size() >= 2 && events_tick.size() >= 1 && events_tick[0] <= model.s2_found[1].tick_end)
      fail("the second S2 did not end during the first walk");
    if (events_seen.size() >= 3) begin
      if (!events_seen[0][6] || events_seen[0][5:0] != 63)
        fail("first walk over the full list: limit flag or count wrong");
      if (events_seen[2][5:0] != 3 || events_seen[2][22:7] != model.s2_found[2].tick - (start + 810))
        fail("best-S1 case: expected three candidates, the newest at tick index 810 after the start");
    end else
      fail($sformatf("pairing: %0d events seen, expected three", events_seen.size()));
    conclude();
  endtask

  task automatic test_pedestal();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};

    plan_start(760, 32'h0700_0000, 123);
    lane_phase = '{4.0, 1.0, 7.0, 2.5};
    pedestal[0][5] = 2500;
    pedestal[2][11] = 400;
    fill_flat(4'hF, 0, 759);
    fill_noise(4'hF, 100, 759);
    for (int chan = 12; chan < 16; chan++)
      fill_flat_channel(0, chan, 0, 759);
    step_pedestal_plan(1, 9, 300, 70);
    step_pedestal_plan(3, 2, 400, 220);
    step_pedestal_plan(2, 3, 480, -150);
    random_pulses(4'hF, 150, 640, 8);
    add_pulse(1, 9, 342, 500);
    add_pulse(3, 2, 442, 500);

    // a hit whose sample of t0 + 4 never arrives, behind a frame error
    plan_short_frame(3, 650);
    for (int chan = 8; chan < 16; chan++)
      add_pulse(3, chan, 646, 500);
    status_ok[3] = 'h102;

    // threshold boundary, with the default threshold of 100
    add_step(0, 12, 660, 100);
    add_step(0, 13, 670, 101);
    add_step(0, 12, 690, 101);
    add_step(0, 14, 700, 99);
    add_step(0, 13, 680, 100);
    add_step(0, 15, 710, 100);
    add_step(0, 15, 720, 101);
    add_step(0, 14, 730, 101);
    add_step(0, 13, 740, 99);

    // A sample of the frame that carries the last code bit is still tracked, and
    // only the next frame may start the hit.
    add_pulse(3, 13, live_after(3) - 1, 400);
    add_pulse(1, 6, live_after(3) - 1, 400);
    for (int i = 0; i < 6; i++) begin
      add_pulse(1, 9, 360 + 20 * i, 500);
      add_pulse(3, 2, 460 + 20 * i, 500);
      add_pulse(0, 5, 200 + 30 * i, 400);
      add_pulse(2, 7, 200 + 30 * i, 600);
    end

    start_run();
    write_all_lanes(LANE_PULSE_LIMIT, 5);
    read_config(2, LANE_PULSE_LIMIT);
    write_all_lanes(LANE_PULSE_LIMIT, 40);
    read_config(2, LANE_PULSE_LIMIT);
    issue_write(0, LANE_BASELINE_SHIFT, 1);
    issue_write(1, LANE_BASELINE_SHIFT, 4);
    issue_write(2, LANE_BASELINE_SHIFT, 8);
    issue_write(3, LANE_BASELINE_SHIFT, 3);
    issue_write(2, LANE_CHANNEL_ENABLE, 'hFF7F);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 1);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
    for (int part = 0; part < 4; part++)
      for (int addr = LANE_CHANNEL_ENABLE; addr <= LANE_PULSE_LIMIT; addr++)
        read_config(part, addr);
    finish_setup(150);
    wait_tick(720);
    // A stop of two lane cycles may or may not set the lane-stopped error, so that
    // bit is cleared before the end state is read.
    issue_read(3, LANE_STATUS, 'h002, 'h107);
    issue_write(3, LANE_STATUS, 'h8);
    // The records that miss their window are lost at the hit FIFO, which may count them.
    read_end_state(status_ok, 0);
    for (int part = 0; part < 3; part++)
      issue_read(part, LANE_HIT_DROPS, 0);
    issue_read(3, LANE_HIT_DROPS, 0, 0, 60);
    finish_run();

    if (s1_cycle_at(660) >= 0 || s1_cycle_at(700) >= 0)
      fail("hit on a two-sample sum that does not exceed the threshold");
    if (s1_cycle_at(670) < 0 || s1_cycle_at(690) < 0 || s1_cycle_at(720) < 0 || s1_cycle_at(730) < 0)
      fail("no hit on a two-sample sum one above the threshold");
    if (s1_cycle_at(680) >= 0 || s1_cycle_at(710) >= 0 || s1_cycle_at(740) >= 0)
      fail("hit on a two-sample sum that does not exceed the threshold");
    if (s1_cycle_at(646) >= 0)
      fail("record of a hit whose window sample was never sent");
    check_slot(60, 0, 8, "HIT_DROPS of partition 3 after the short frame");
    if (s1_cycle_at(live_after(3) - 1) >= 0 || s1_cycle_at(live_after(3)) < 0)
      fail("hit on the frame of the last code bit, or none on the first live frame");
    begin
      int long_pulses;
      long_pulses = 0;
      foreach (model.hits[i])
        if ((model.hits[i].part == 1 && model.hits[i].chan == 9) || (model.hits[i].part == 3 && model.hits[i].chan == 2))
          if (model.hits[i].base > pedestal[model.hits[i].part][model.hits[i].chan] + 50)
            long_pulses++;
      if (long_pulses < 8)
        fail($sformatf("only %0d hits after the pedestal steps settled", long_pulses));
    end
    conclude();
  endtask

  // S2 positions exactly on a rounding edge. Every lane is flat, so a tile sum is
  // the added level times N. A peak tile three times its neighbour puts the
  // centroid a quarter tile towards the neighbour: on the right it rounds up to
  // 2x + 1, on the left (a negative moment about the peak) it lands exactly on 2x.
  // The last case puts the neighbour below the peak in another partition. Lane 3
  // leads the others by about 20 ns, so its early words park in the S2 finder.
  task automatic test_position();
    int unsigned status_ok [4] = '{'h100, 'h100, 'h100, 'h100};
    int peak_chan [6] = '{48, 52, 56, 60, 19, 37};
    int peak_sum [6] = '{12000, 12000, 12000, 12000, 6000, 6000};
    int side_chan [6] = '{49, 53, 57, 61, 18, 29};
    int side_sum [6] = '{4000, 4000, 4000, 4000, 2000, 2000};
    int expected_x [6];
    int expected_y [6];
    int first_tick [6];

    plan_start(700, 32'h0800_0000, 131);
    lane_phase = '{20.0, 19.0, 21.0, 0.0};
    for (int i = 0; i < 6; i++) begin
      int zero;
      first_tick[i] = 200 + 70 * i;
      add_tile_level(peak_chan[i], first_tick[i], 8, peak_sum[i] / 8);
      add_tile_level(side_chan[i], first_tick[i], 8, side_sum[i] / 8);
      zero = peak_sum[i] + side_sum[i];
      expected_x[i] = position_formula(peak_sum[i] * (peak_chan[i] % 8) + side_sum[i] * (side_chan[i] % 8), zero);
      expected_y[i] = position_formula(peak_sum[i] * (peak_chan[i] / 8) + side_sum[i] * (side_chan[i] / 8), zero);
    end
    plan_high_samples(575);

    start_run();
    write_all_lanes(LANE_BOXCAR_LENGTH, 8);
    issue_write(TARGET_TOP, TOP_S2_THRESHOLD, 6000);
    // the cells around each expected position too, so that a wrong one still gives an event
    for (int i = 0; i < 6; i++)
      write_map_range(expected_x[i] - 1, expected_x[i] + 1, expected_y[i] - 1, expected_y[i] + 1, 2, 40);
    finish_setup(150);
    fork
      read_flood(190, 640);
    join_none
    wait_tick(660);
    read_settings_twice();
    read_end_state(status_ok, 1);
    finish_run();

    if (model.s2_found.size() != 6)
      fail($sformatf("model finds %0d S2s, six were made", model.s2_found.size()));
    else
      for (int i = 0; i < 6; i++)
        if (model.s2_found[i].x != expected_x[i] || model.s2_found[i].y != expected_y[i])
          fail($sformatf("model S2 %0d: X=%0d Y=%0d, the formula gives X=%0d Y=%0d", i, model.s2_found[i].x,
                         model.s2_found[i].y, expected_x[i], expected_y[i]));
    if (events_seen.size() != 6)
      fail($sformatf("%0d events seen, six S2s were made", events_seen.size()));
    else
      for (int i = 0; i < 6; i++)
        if (events_seen[i][30:27] != expected_x[i] || events_seen[i][26:23] != expected_y[i] || events_seen[i][62:31] != model.base + first_tick[i] + 7)
          fail($sformatf("S2 %0d: seen %s, expected X=%0d Y=%0d at tick index %0d", i, describe(events_seen[i]), expected_x[i], expected_y[i], first_tick[i] + 7));
    for (int i = 0; i < 6 && i < events_seen.size() && i < model.s2_found.size(); i++)
      $display("NOTE S2 %0d: formula X=%0d Y=%0d, model X=%0d Y=%0d, seen X=%0d Y=%0d", i, expected_x[i], expected_y[i],
               model.s2_found[i].x, model.s2_found[i].y, events_seen[i][30:27], events_seen[i][26:23]);
    conclude();
  endtask

  // Position in half tiles, floor((4 * moment + M0) / (2 * M0)). Both terms are
  // positive, so the division floors.
  function automatic int position_formula(int moment, int zero);
    return (4 * moment + zero) / (2 * zero);
  endfunction

  function automatic void step_pedestal_plan(int lane, int chan, int tick, int delta);
    for (int t = tick; t < model.nt; t++)
      add_sample(lane, t, chan, delta);
  endfunction

  // LANE STOP CASES
  // Each case stops one lane, or all four, in a quiet stretch between two marks.
  // The stopped lane is flat from 12 ticks before the stop until it is live again,
  // so that no record of it is queued when it leaves, unless a case asks for one.
  typedef struct {
    string    name;
    bit [3:0] lanes;
    int       tick;          // tick of the first word without a clock edge
    int       word;
    int       edges;
    int       restart;       // first tick whose words all arrive
    int       status;        // sticky errors that the stop sets
    int       status_mask;
    int       live_tick;     // first live tick, at the second good mark
    int       check_tick;    // pulse on all banks
    int       during_tick;   // S1 from the other banks while the partition is out
    int       queued_tick;   // a record that may be queued when the partition leaves
    int       light_tick;    // the S2 that the partition's last whole tick ends
    int       config_chan;   // threshold written while the lane is stopped
    int       reset_tick;    // lane or core reset around the stop
    int       reset_kind;
    int       pulse_tick;    // pulse on the stopped lane that the stop cuts off
    bit       frame_bit;     // a frame bit on the word instead of a stop
    int       group;         // first case of a round driven side by side, -1 alone
    int       join_tick;     // first live tick of a round, checked to the frame
    int       slot;
  } stop_case_t;

  localparam int RESET_NONE = 0;
  localparam int RESET_LANE = 1;
  localparam int RESET_CORE = 2;
  localparam int CONFIG_THRESHOLD = 40;   // below the pulse of the config case, above noise

  stop_case_t stop_cases[$];
  int         stop_lanes[$];
  int         stop_words[$];
  int         stop_edges[$];

  function automatic bit edge_missing(int lane, longint word);
    foreach (stop_lanes[i])
      if (stop_lanes[i] == lane && word >= stop_words[i] && word < stop_words[i] + stop_edges[i])
        return 1;
    return 0;
  endfunction

  function automatic void plan_frame_bit(int lane, int tick, int word);
    frame_lanes.push_back(lane);
    frame_words.push_back(4 * tick + word);
    model.log_frame(lane, 4 * tick + word);
  endfunction

  function automatic void plan_lane_stop(int lane, int tick, int word, int edges);
    stop_lanes.push_back(lane);
    stop_words.push_back(4 * tick + word);
    stop_edges.push_back(edges);
    model.log_stop(lane, 4 * tick + word, edges);
  endfunction

  // First tick at or after the earliest that lies 14 ticks past a mark, with the
  // stop over 3 ticks before the next mark.
  function automatic int quiet_stop_tick(int earliest, int edges);
    for (int i = 0; i + 1 < marks.size(); i++) begin
      int tick;
      tick = (earliest > marks[i] + 14) ? earliest : marks[i] + 14;
      if (tick + (edges + 7) / 4 + 3 < marks[i + 1])
        return tick;
    end
    fail("no room left in the plan for a lane stop");
    return model.nt;
  endfunction

  // The first mark whose word and code all arrive after the restart loads the
  // counter, and the next makes the partition live on the frame after its code.
  function automatic int rejoin_after(int restart_tick);
    return mark_after(mark_after(restart_tick) + 1) + 9;
  endfunction

  function automatic stop_case_t new_stop_case(string name, bit [3:0] lanes, int tick, int word, int edges);
    stop_case_t c;
    c.name = name;
    c.lanes = lanes;
    c.tick = tick;
    c.word = word;
    c.edges = edges;
    c.restart = (4 * tick + word + edges + 3) / 4;
    c.status = ((edges >= 3) ? 'h8 : 0) | ((edges % 4 != 0) ? 'h2 : 0);
    c.status_mask = (edges == 2) ? 'h107 : 'h10F;
    c.live_tick = rejoin_after(c.restart);
    c.during_tick = -1;
    c.queued_tick = -1;
    c.light_tick = -1;
    c.config_chan = -1;
    c.reset_tick = -1;
    c.reset_kind = RESET_NONE;
    c.pulse_tick = -1;
    c.frame_bit = 0;
    c.group = -1;
    c.join_tick = -1;
    c.slot = 100 + 10 * stop_cases.size();
    return c;
  endfunction

  // Stops the case's lanes and adds the pulses that check it. Returns the first
  // tick that the next case may use.
  function automatic int plan_stop_case(stop_case_t c);
    int others [$];
    for (int lane = 0; lane < 4; lane++)
      if (!c.lanes[lane])
        others.push_back(lane);
    c.check_tick = c.live_tick + 12;
    if (c.reset_kind == RESET_CORE && live_after(c.reset_tick + 12) > c.live_tick)
      c.check_tick = live_after(c.reset_tick + 12) + 12;
    fill_flat(c.lanes, c.tick - 12, c.live_tick + 6);
    for (int lane = 0; lane < 4; lane++)
      if (c.lanes[lane] && c.frame_bit)
        plan_frame_bit(lane, c.tick, c.word);
      else if (c.lanes[lane])
        plan_lane_stop(lane, c.tick, c.word, c.edges);
    equal_tick_pulses(c.check_tick, stop_cases.size() % 16);

    // records of the other banks that the stopped lane's watermark holds up, and
    // an S1 of theirs while the partition is out
    if (others.size() > 0 && c.reset_kind != RESET_CORE && c.group < 0) begin
      foreach (others[k])
        add_pulse(others[k], 12 + k, c.tick - 3, 700);
      c.during_tick = c.tick + 3;
      for (int k = 0; k < 4; k++)
        add_pulse(others[k % others.size()], (2 + 5 * k) % 16, c.during_tick, 800);
    end

    // One record of the stopped partition leaves the hit pipe as the last word
    // before the stop is taken, with three of the other banks at its tick.
    if (c.queued_tick >= 0) begin
      add_pulse($clog2(c.lanes), 1, c.queued_tick, 800);
      foreach (others[k])
        add_pulse(others[k], 6 + k, c.queued_tick, 800);
    end

    // Light on two tiles of the stopped partition that rises through the stop.
    // The tick before the stop is not whole, so its zeros end the S2 there. Pulses
    // that end on the two words before the stop must give no record.
    if (c.light_tick >= 0) begin
      for (int chan = 0; chan < 2; chan++)
        add_tile_level(16 * $clog2(c.lanes) + chan, c.tick - 10, 20, 2500);
      for (int back = 2; back <= 3; back++) begin
        int word_number;
        word_number = 4 * c.tick + c.word - back;
        add_pulse($clog2(c.lanes), 4 * (word_number % 4) + 3, word_number / 4 - 4, 800);
      end
      foreach (others[k])
        add_pulse(others[k], 6 + k, c.tick - 5, 800);
    end

    if (c.pulse_tick >= 0)
      add_pulse($clog2(c.lanes), 5, c.pulse_tick, 800);

    if (c.config_chan >= 0) begin
      add_pulse($clog2(c.lanes), c.config_chan, c.check_tick + 6, 70);
      foreach (others[k])
        add_pulse(others[k], 13 - k, c.check_tick + 6, 800);
    end
    stop_cases.push_back(c);
    return c.check_tick + 16;
  endfunction

  function automatic int plan_quiet_stop(string name, int lane, int earliest, int word, int edges);
    stop_case_t c;
    c = new_stop_case(name, 4'(1 << lane), quiet_stop_tick(earliest, edges), word, edges);
    return plan_stop_case(c);
  endfunction

  // The reads of each case, in the order of its ticks. The cases of a round
  // share their reads' ticks.
  task automatic drive_stop_cases();
    int first;
    int last;
    first = 0;
    while (first < stop_cases.size()) begin
      last = first;
      while (stop_cases[first].group >= 0 && last + 1 < stop_cases.size()
             && stop_cases[last + 1].group == stop_cases[first].group)
        last++;
      drive_stop_round(first, last);
      first = last + 1;
    end
  endtask

  task automatic drive_stop_round(int first, int last);
    stop_case_t c;
    int earliest;
    int restart;
    c = stop_cases[first];
    earliest = c.tick;
    restart = c.restart;
    for (int i = first + 1; i <= last; i++) begin
      if (stop_cases[i].tick < earliest)
        earliest = stop_cases[i].tick;
      if (stop_cases[i].restart > restart)
        restart = stop_cases[i].restart;
    end

    if (c.reset_kind == RESET_CORE || (c.reset_kind == RESET_LANE && c.reset_tick < c.tick))
      wait_tick(c.reset_tick - 8);
    else
      wait_tick(earliest - 8);
    issue_read(TARGET_TOP, TOP_HIT_LATENCY, 0, 0);
    for (int i = first; i <= last; i++) begin
      issue_read(TARGET_TOP, TOP_MERGE_DROPS, 0, 0, stop_cases[i].slot);
      for (int lane = 0; lane < 4; lane++)
        if (stop_cases[i].lanes[lane])
          issue_read(lane, LANE_HIT_DROPS, 0, 0, stop_cases[i].slot + 1 + lane);
    end
    if (c.reset_kind == RESET_LANE && c.reset_tick < c.tick) begin
      wait_tick(c.reset_tick);
      lane_reset($clog2(c.lanes), 4);
    end else if (c.reset_kind == RESET_CORE && c.reset_tick < c.tick) begin
      wait_tick(c.reset_tick);
      core_reset(12, 0);
    end
    wait_tick(earliest);
    if (c.pulse_tick >= 0)
      add_pulse($clog2(c.lanes), 5, c.pulse_tick, 800);

    if (c.config_chan >= 0) begin
      issue_write($clog2(c.lanes), LANE_THRESHOLD + c.config_chan, CONFIG_THRESHOLD);
      read_config($clog2(c.lanes), LANE_THRESHOLD + c.config_chan);
    end
    wait_tick(restart + 6);
    for (int i = first; i <= last; i++)
      issue_read(TARGET_TOP, TOP_HIT_LATENCY, 0, 0, stop_cases[i].slot + 5);
    // Reads take about a tick and a half each, so the four of a case on all lanes
    // start well before the partitions may go live.
    wait_tick(c.live_tick - 10);
    for (int i = first; i <= last; i++)
      for (int lane = 0; lane < 4; lane++)
        if (stop_cases[i].lanes[lane])
          issue_read(lane, LANE_STATUS, stop_cases[i].status, stop_cases[i].status_mask);
    wait_tick(c.live_tick + 3);
    for (int i = first; i <= last; i++)
      for (int lane = 0; lane < 4; lane++)
        if (stop_cases[i].lanes[lane])
          issue_read(lane, LANE_STATUS, 'h100 | stop_cases[i].status, stop_cases[i].status_mask);
    wait_tick(c.check_tick + 10);
    for (int i = first; i <= last; i++) begin
      for (int lane = 0; lane < 4; lane++)
        if (stop_cases[i].lanes[lane]) begin
          issue_write(lane, LANE_STATUS, 'hF);
          issue_read(lane, LANE_STATUS, 'h100, 'h10F);
          issue_read(lane, LANE_HIT_DROPS, 0, 0, stop_cases[i].slot + 6 + lane);
          issue_write(lane, LANE_HIT_DROPS, 0);
        end
      issue_read(TARGET_TOP, TOP_MERGE_DROPS, 0, 0, stop_cases[i].slot + 6 + 4);
    end
  endtask

  function automatic int slot_or_zero(int slot);
    return slot_value.exists(slot) ? int'(slot_value[slot]) : -1;
  endfunction

  function automatic void check_stop_cases();
    foreach (stop_cases[i]) begin
      stop_case_t c;
      int dropped;
      int queued;
      c = stop_cases[i];
      $display("NOTE stop case %s: lanes %b, %0d edges from word %0d of tick index %0d, live again at %0d",
               c.name, c.lanes, c.edges, c.word, c.tick, c.live_tick);

      // the model joins where the specification does
      for (int lane = 0; lane < 4; lane++)
        if (c.lanes[lane]) begin
          bit found;
          found = 0;
          foreach (model.live_ticks[lane][k]) begin
            if (model.live_ticks[lane][k] == c.live_tick)
              found = 1;
            else if (model.live_ticks[lane][k] > c.tick && model.live_ticks[lane][k] < c.live_tick)
              fail($sformatf("stop case %s: model has partition %0d live at tick index %0d, before the second good mark",
                             c.name, lane, model.live_ticks[lane][k]));
          end
          if (!found)
            fail($sformatf("stop case %s: model does not have partition %0d live at tick index %0d", c.name, lane, c.live_tick));
        end

      for (int lane = 0; lane < 4; lane++)
        if (c.lanes[lane]) begin
          int bits;
          bits = 0;
          foreach (model.errors[k])
            if (model.errors[k].part == lane && model.errors[k].tick >= c.tick - 1 && model.errors[k].tick <= c.live_tick)
              bits |= model.errors[k].bits;
          if (bits != (c.status & c.status_mask))
            fail($sformatf("stop case %s: model sets STATUS %03h on partition %0d, the specification gives %03h",
                           c.name, bits, lane, c.status & c.status_mask));
        end
      check_equal_ticks(4'hF, c.check_tick);
      if (c.during_tick >= 0 && s1_cycle_at(c.during_tick) < 0)
        fail($sformatf("stop case %s: no S1 from the other banks at tick index %0d", c.name, c.during_tick));
      check_slot(c.slot + 5, 0, 12, $sformatf("stop case %s: HIT_LATENCY after the stop", c.name));
      $display("NOTE stop case %s: HIT_LATENCY %0d after the stop", c.name, slot_or_zero(c.slot + 5));

      // Every record that may have been queued is either delivered or counted.
      // A core reset clears both counters.
      queued = 0;
      dropped = slot_or_zero(c.slot + 10) - ((c.reset_kind == RESET_CORE) ? 0 : slot_or_zero(c.slot));
      for (int lane = 0; lane < 4; lane++)
        if (c.lanes[lane])
          dropped += slot_or_zero(c.slot + 6 + lane) - ((c.reset_kind == RESET_CORE) ? 0 : slot_or_zero(c.slot + 1 + lane));
      foreach (model.hits[k])
        if (c.lanes[model.hits[k].part] && model.hits[k].queued && model.hits[k].tick >= c.tick - 12 && model.hits[k].tick <= c.tick)
          queued++;
      if (c.queued_tick >= 0) begin
        int delivered;
        delivered = (s1_cycle_at(c.queued_tick) >= 0) ? 1 : 0;
        if (queued != 1)
          fail($sformatf("stop case %s: the model has %0d records that may be queued, the stimulus makes one", c.name, queued));
        if (delivered + dropped != 1)
          fail($sformatf("stop case %s: the record at tick index %0d was %s and %0d drops were counted",
                         c.name, c.queued_tick, delivered ? "delivered" : "not delivered", dropped));
        if (delivered)
          $display("NOTE stop case %s: the record that may be queued was delivered, %0d drops counted", c.name, dropped);
        else
          $display("NOTE stop case %s: the record that may be queued was dropped, %0d drops counted", c.name, dropped);
      end else if (dropped != 0) begin
        fail($sformatf("stop case %s: %0d drops counted, no record was queued", c.name, dropped));
      end

      if (c.light_tick >= 0) begin
        bit found;
        found = 0;
        foreach (events_seen[k]) begin
          int seen;
          seen = int'(events_seen[k][62:31] - model.base);
          if (seen == c.light_tick)
            found = 1;
          else if (seen >= c.tick - 12 && seen <= c.tick + 12)
            fail($sformatf("stop case %s: S2 at tick index %0d, the partition's last whole tick is %0d", c.name, seen, c.light_tick));
        end
        if (!found)
          fail($sformatf("stop case %s: no S2 at tick index %0d, the last whole tick before the stop", c.name, c.light_tick));
        foreach (model.hits[k])
          if (c.lanes[model.hits[k].part] && model.hits[k].tick >= c.tick - 5 && model.hits[k].tick <= c.tick)
            fail($sformatf("stop case %s: the model emits a record of a word held before the stop", c.name));
        if (s1_cycle_at(c.tick - 5) >= 0 || s1_cycle_at(c.tick - 4) >= 0 || s1_cycle_at(c.tick - 3) >= 0)
          fail($sformatf("stop case %s: S1 from a record of a word held before the stop", c.name));
      end

      if (c.pulse_tick >= 0)
        foreach (model.hits[k])
          if (c.lanes[model.hits[k].part] && model.hits[k].tick == c.pulse_tick)
            fail($sformatf("stop case %s: the model emits the hit that the stop cut off", c.name));
      if (c.config_chan >= 0 && s1_cycle_at(c.check_tick + 6) < 0)
        fail($sformatf("stop case %s: the threshold written while the lane was stopped did not apply", c.name));

      // The pulses of the tick before the join give hits only from the first
      // live frame on, all four of that one tick.
      if (c.join_tick >= 0) begin
        bit found;
        found = 0;
        foreach (s1_seen[k])
          if (s1_seen[k][60:29] == model.base + c.join_tick) begin
            found = 1;
            if (s1_seen[k][21:18] != 0)
              fail($sformatf("stop case %s: a partition took part before tick index %0d, %s", c.name, c.join_tick,
                             describe(s1_seen[k])));
          end
        if (!found || s1_cycle_at(c.join_tick - 1) >= 0 || s1_cycle_at(c.join_tick + 1) >= 0)
          fail($sformatf("stop case %s: the partitions did not all take part again from tick index %0d", c.name, c.join_tick));
      end
    end
  endfunction

  // ROUNDS OF STOP CASES
  // Each round has one case on every lane, planned so that all four rejoin at
  // the same mark. A pulse on every bank on the frame of the last code bit
  // shows the frame on which they take part again.
  function automatic int finish_round(int first);
    int live;
    live = stop_cases[first].live_tick;
    for (int i = first + 1; i < stop_cases.size(); i++)
      if (stop_cases[i].live_tick != live)
        fail($sformatf("stimulus: stop case %s rejoins at tick index %0d, its round at %0d", stop_cases[i].name,
                       stop_cases[i].live_tick, live));
    for (int lane = 0; lane < 4; lane++)
      add_pulse(lane, 0, live - 1, 800);
    stop_cases[first].join_tick = live;
    return stop_cases[first].check_tick + 40;
  endfunction

  // An extra frame bit on a word of a frame a few frames before a mark. That
  // mark loads the tick counter and the next one makes the partition live.
  function automatic int plan_frame_round(string name, int earliest, int word [4], int frames_before [4]);
    int mark;
    int first;
    mark = mark_after(earliest + 12);
    first = stop_cases.size();
    for (int lane = 0; lane < 4; lane++) begin
      stop_case_t c;
      c = new_stop_case($sformatf("%s, lane %0d", name, lane), 4'(1 << lane), mark - frames_before[lane], word[lane], 0);
      c.frame_bit = 1;
      c.status = 'h2;
      c.group = first;
      void'(plan_stop_case(c));
    end
    return finish_round(first);
  endfunction

  // Stops that leave the lane out of frame, three ticks apart from lane to lane
  function automatic int plan_stop_round(string name, int earliest, int edges [4], int word [4]);
    int tick;
    int first;
    tick = quiet_stop_tick(earliest, 11 + 4 * 9);
    first = stop_cases.size();
    for (int lane = 0; lane < 4; lane++) begin
      stop_case_t c;
      c = new_stop_case($sformatf("%s, lane %0d", name, lane), 4'(1 << lane), tick + 3 * lane, word[lane], edges[lane]);
      c.group = first;
      void'(plan_stop_case(c));
    end
    return finish_round(first);
  endfunction

  // S1 settings of the stop cases, written in a quiet stretch before them
  task automatic stop_case_counting(int tick);
    wait_tick(tick);
    issue_write(TARGET_TOP, TOP_S1_COUNT, 4);
    issue_write(TARGET_TOP, TOP_S1_WINDOW, 2);
  endtask

  function automatic int plan_stop_lengths(int first);
    stop_case_t c;
    int next;
    fill_noise(4'hF, first, model.nt - 1);
    next = plan_quiet_stop("1 cycle", 0, first + 20, 1, 1);
    c = new_stop_case("4 cycles", 4'b0010, quiet_stop_tick(next, 4), 1, 4);
    c.light_tick = c.tick - 2;
    next = plan_stop_case(c);
    c = new_stop_case("12 cycles", 4'b0100, quiet_stop_tick(next, 12), 2, 12);
    c.light_tick = c.tick - 2;
    next = plan_stop_case(c);
    next = plan_quiet_stop("15 cycles", 3, next, 3, 15);
    next = plan_quiet_stop("16 cycles", 0, next, 0, 16);
    next = plan_quiet_stop("17 cycles", 1, next, 2, 17);
    next = plan_quiet_stop("100 cycles", 2, next, 1, 100);
    c = new_stop_case("queued record", 4'b1000, quiet_stop_tick(next, 8), 0, 8);
    c.queued_tick = c.tick - 5;
    next = plan_stop_case(c);
    if (next + 10 > model.nt)
      fail("stop cases longer than the run");
    return next;
  endfunction

  function automatic void plan_stop_positions(int first);
    stop_case_t c;
    int next;
    fill_noise(4'hF, first, model.nt - 1);
    next = first + 20;
    for (int word = 0; word < 4; word++)
      next = plan_quiet_stop($sformatf("word %0d", word), word, next, word, 8);
    c = new_stop_case("during a pulse", 4'b0010, quiet_stop_tick(next, 12), 1, 12);
    c.pulse_tick = c.tick - 2;
    next = plan_stop_case(c);

    // Words 1 and 2 of one tick and words 0 and 3 of the next go missing, so
    // the frame bits stay in order and no single gap reaches 3 edges. Only the
    // count of writes over 16 core cycles sees that a frame was lost.
    c = new_stop_case("burst of short stops", 4'b0010, quiet_stop_tick(next, 8), 1, 2);
    c.restart = c.tick + 2;
    c.status = 'h8;
    c.status_mask = 'h10F;
    c.live_tick = rejoin_after(c.restart);
    plan_lane_stop(1, c.tick + 1, 0, 1);
    plan_lane_stop(1, c.tick + 1, 3, 1);
    next = plan_stop_case(c);
    if (next + 10 > model.nt)
      fail("stop cases longer than the run");
  endfunction

  // The lane reset cases stop the lane while its reset is low, and while the
  // partition waits for its marks after one. Neither partition is live, so
  // neither sets the lane-stopped error.
  function automatic void plan_stop_lane_resets(int first);
    stop_case_t c;
    int next;
    int tick;
    fill_noise(4'hF, first, model.nt - 1);
    tick = quiet_stop_tick(first + 20, 40);
    c = new_stop_case("during a lane reset", 4'b0001, tick + 1, 2, 16);
    c.reset_kind = RESET_LANE;
    c.reset_tick = tick;
    c.status = 0;
    fill_flat(c.lanes, tick - 12, tick);
    next = plan_stop_case(c);
    tick = quiet_stop_tick(next, 48);
    c = new_stop_case("after a lane reset", 4'b0010, tick + 8, 1, 12);
    c.reset_kind = RESET_LANE;
    c.reset_tick = tick;
    c.status = 0;
    fill_flat(c.lanes, tick - 12, tick);
    next = plan_stop_case(c);

    // The stop takes code bits of a mark, which therefore is not a good mark.
    tick = mark_after(next + 16);
    c = new_stop_case("across a mark", 4'b0100, tick + 3, 1, 12);
    next = plan_stop_case(c);
    c = new_stop_case("configuration write", 4'b1000, quiet_stop_tick(next, 16), 3, 16);
    c.config_chan = 9;
    next = plan_stop_case(c);
    if (next + 10 > model.nt)
      fail("stop cases longer than the run");
  endfunction

  // A core reset takes every partition out of the live state, so the check waits
  // for all of them.
  function automatic void plan_stop_core_resets(int first);
    stop_case_t c;
    int next;
    int tick;
    fill_noise(4'hF, first, model.nt - 1);
    tick = quiet_stop_tick(first + 20, 80);
    c = new_stop_case("during a core reset", 4'b0010, tick + 4, 3, 48);
    c.reset_kind = RESET_CORE;
    c.reset_tick = tick;
    c.status = 0;
    fill_flat(4'hF, tick - 12, live_after(tick + 12) + 6);
    next = plan_stop_case(c);
    tick = quiet_stop_tick(next, 100);
    c = new_stop_case("after a core reset", 4'b0100, tick + 18, 0, 12);
    c.reset_kind = RESET_CORE;
    c.reset_tick = tick;
    c.status = 0;
    fill_flat(4'hF, tick - 12, live_after(tick + 12) + 6);
    next = plan_stop_case(c);
    if (next + 10 > model.nt)
      fail("stop cases longer than the run");
  endfunction

  function automatic void plan_stop_all_lanes(int first);
    stop_case_t c;
    fill_noise(4'hF, first, model.nt - 1);
    c = new_stop_case("all four lanes", 4'hF, quiet_stop_tick(first + 20, 16), 1, 16);
    if (plan_stop_case(c) + 10 > model.nt)
      fail("stop cases longer than the run");
  endfunction

  // CONFIGURATION AND RECORD PORT CASES
  // A read only moves the address of a partition's port, so two reads of each
  // setting must agree. The write ahead of them leaves data on the port that
  // no setting holds.
  task automatic read_settings_twice();
    for (int part = 0; part < 4; part++) begin
      issue_write(part, LANE_STATUS, 0);
      for (int addr = LANE_THRESHOLD; addr <= LANE_PULSE_LIMIT; addr++) begin
        read_config(part, addr);
        read_config(part, addr);
      end
    end
  endtask

  // Reads of the ID keep a readback waiting at the record FIFO in most cycles
  // of the window, so that events meet it there.
  task automatic read_flood(int first, int last);
    wait_tick(first);
    while (tick_now() < last) begin
      if (command_queue.size() < 2)
        issue_read(TARGET_TOP, TOP_ID, ID_VALUE);
      @(posedge core_clk);
    end
  endtask

  // A light with its largest tile on channel 5, whose sum the S2 finder holds
  // as word 1 of partition 0.
  function automatic void plan_word1_light(int tick);
    add_light(5, 0, 1600, tick, 10);
  endfunction

  // Pulses whose first sample is 2048 or more, on sample 1 of every word of
  // lane 1, each at two ticks of opposite parity so that it passes every lane
  // FIFO entry. Two pulses on other lanes make each one the hit that completes
  // S1_COUNT 3, so the S1 names its tick.
  function automatic void plan_high_samples(int tick);
    for (int i = 0; i < 8; i++) begin
      int chan;
      chan = 4 * (i / 2) + 1;
      add_pulse(1, chan, tick + 9 * i, 2100 - pedestal[1][chan]);
      add_pulse(0, (3 * i) % 16, tick + 9 * i, 400);
      add_pulse(2, (3 * i + 1) % 16, tick + 9 * i, 400);
    end
  endfunction

  // Lanes 1 to 3 fall 18 ns behind lane 0, so that partition 0 parks its
  // first words of each tick, and a light on partition 0 follows.
  // Three steps of 6 ns, since a phase step over 7 ns may be taken as a stop.
  function automatic void plan_lane0_lead(int tick);
    for (int lane = 1; lane < 4; lane++) begin
      step_tick[lane] = tick - 40;
      step_ns[lane] = 6.0;
      step_count[lane] = 3;
    end
    add_light(3, 1, 2000, tick + 15, 10);
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fork
      begin
        wait (plan_ready);
        #(ORIGIN_NS + model.nt * TICK_NS + 40000.0);
        fail("watchdog: the run did not finish");
        conclude();
      end
    join_none
    case (test_name)
      "workload":     test_workload();
      "backlog":      test_backlog();
      "phases":       test_phases();
      "core_reset":   test_core_reset();
      "lane_reset":   test_lane_reset();
      "overflow":     test_overflow();
      "boxcar":       test_boxcar();
      "stopped_lane": test_stopped_lane();
      "sync_error":   test_sync_error();
      "pairing":      test_pairing();
      "pedestal":     test_pedestal();
      "position":     test_position();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        conclude();
      end
    endcase
  end

endmodule
