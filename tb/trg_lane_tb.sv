// Self-checking testbench of the lane partition at its own ports, against the reference model.
module trg_lane_tb;
  import trg_model_pkg::*;

  localparam real LANE_PERIOD = 8.0;
  localparam real TICK_NS     = 32.0;
  localparam real ORIGIN_NS   = 20.0;
  localparam int  LANE        = 0;      // the model's lane that drives the partition
  localparam int  RISE_CYCLES = 16;     // longest stretch without a watermark rise while live and drained
  localparam int  LEAVE_CYCLES = 12;    // from the first missing or wrong word to the fall of hit_live

  // DUT PORTS
  logic        lane_clock = 0;          // functional clocks ahead of the test multiplexers
  logic        core_clock = 0;
  logic        scan_clk = 0;
  logic        test_mode = 1;
  logic        scan_en = 0;
  logic        lane_rst_n = 0;
  logic        core_rst_n = 0;
  logic [47:0] lane_data = 0;
  logic        lane_frame = 0;
  logic        lane_sync = 0;
  logic [9:0]  scan_in = 0;
  wire  [9:0]  scan_out;
  wire         hit_valid;
  logic        hit_ready = 0;
  wire  [63:0] hit_data;
  wire  [31:0] hit_time;
  wire         hit_live;
  wire         sum_valid;
  wire  [1:0]  sum_word;
  wire  [7:0]  sum_tick;
  wire  [71:0] sum_data;
  logic        cfg_write = 0;
  logic        cfg_read = 0;
  logic [7:0]  cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  wire  [31:0] cfg_rdata;

  // In the top a clock multiplexer gives the partition the scan clock in test mode.
  wire lane_clk = test_mode ? scan_clk : lane_clock;
  wire core_clk = test_mode ? scan_clk : core_clock;

  trg_lane dut (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .lane_sync  (lane_sync),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .hit_time   (hit_time),
    .hit_live   (hit_live),
    .sum_valid  (sum_valid),
    .sum_word   (sum_word),
    .sum_tick   (sum_tick),
    .sum_data   (sum_data),
    .cfg_write  (cfg_write),
    .cfg_read   (cfg_read),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata)
  );

  // BENCH STATE
  trg_model    model;
  string       test_name;
  int          errors = 0;
  string       first_mismatch = "";
  bit          plan_ready = 0;
  int          pedestal [16];
  int          marks[$];
  int unsigned plan_state;
  int unsigned bench_state = 32'h1234_5678;

  // Every mismatch is printed and counted, and the run ends with one $error,
  // because the simulator stops at its first $error.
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

  function automatic bit earlier(bit [31:0] first, bit [31:0] second);
    return $signed(second - first) > 0;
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
  real    core_period = 7.5;
  longint cycle = 0;
  bit     clocks_held = 1;    // core and lane clocks stopped low
  bit     lanes_held = 0;     // lane clock stopped low
  bit     shift_active = 0;   // lane inputs follow the scan clock

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (core_clock || !clocks_held)
        core_clock = ~core_clock;
    end
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  initial
    forever #25.0 scan_clk = ~scan_clk;

  // Power-up reset runs in test mode, where every reset follows its pin and
  // every flop takes the scan clock, so that two scan edges reset the design
  // from any state. The functional clocks start once test_mode is low.
  initial begin
    #101.0;
    test_mode = 0;
    #1.0;
    clocks_held = 0;
  end

  // LANE
  real lane_phase = 0.0;
  real lane_offset = 0.0;             // phase steps taken so far
  int  stop_words[$];                 // first word without a clock edge
  int  stop_edges[$];
  int  frame_words[$];                // frame bits off word 0
  int  step_words[$];                 // phase steps after these words
  real step_ns[$];

  function automatic bit edge_missing(longint word);
    foreach (stop_words[i])
      if (word >= stop_words[i] && word < stop_words[i] + stop_edges[i])
        return 1;
    return 0;
  endfunction

  function automatic bit extra_frame_bit(longint word);
    foreach (frame_words[i])
      if (frame_words[i] == word)
        return 1;
    return 0;
  endfunction

  // Capture edge of word 0 of a tick, for the phase steps taken so far
  function automatic real edge_ns(int tick);
    return ORIGIN_NS + lane_phase + lane_offset + tick * TICK_NS;
  endfunction

  task automatic drive_word(int tick, int word);
    logic [47:0] data;
    int last;
    last = (tick < model.nt) ? tick : model.nt - 1;
    for (int j = 0; j < 4; j++)
      data[12 * j +: 12] = model.samples[model.sample_index(LANE, last, 4 * word + j)];
    lane_data = data;
    lane_frame = (word == 0) || extra_frame_bit(4 * tick + word);
    lane_sync = (tick < model.nt) ? model.sync_bits[model.sync_index(LANE, tick, word)] : 1'b0;
  endtask

  initial begin
    longint words;
    wait (plan_ready);
    #(ORIGIN_NS + lane_phase - LANE_PERIOD / 2.0 - $realtime);
    words = 0;
    forever begin
      if (!shift_active)
        drive_word(int'(words / 4), int'(words % 4));
      #(LANE_PERIOD / 2.0);
      if (!edge_missing(words) && !clocks_held && !lanes_held && words < 4 * model.nt)
        lane_clock = 1;
      #(LANE_PERIOD / 2.0);
      lane_clock = 0;
      foreach (step_words[i])
        if (step_words[i] == words) begin
          #(step_ns[i]);
          lane_offset += step_ns[i];
        end
      words++;
    end
  end

  // STIMULUS PLAN
  int mark_interval [8] = '{64, 88, 72, 112, 80, 96, 128, 68};

  function automatic void plan_start(int ticks, int unsigned first_tick, int unsigned seed);
    int mark;
    int index;
    model = new(ticks, first_tick);
    plan_state = seed;
    for (int chan = 0; chan < 16; chan++)
      pedestal[chan] = 180 + (chan * 53) % 320;
    fill_flat(0, ticks - 1);
    marks.delete();
    mark = 12;
    index = 0;
    while (mark + 9 < ticks) begin
      marks.push_back(mark);
      put_mark(mark, first_tick + mark);
      mark += mark_interval[index % 8];
      index++;
    end
  endfunction

  function automatic void put_sync(int word_number, bit value);
    if (word_number / 4 < model.nt)
      model.sync_bits[model.sync_index(LANE, word_number / 4, word_number % 4)] = value;
  endfunction

  function automatic void put_mark(int tick, int unsigned code);
    put_sync(4 * tick, 1'b1);
    for (int i = 0; i < 32; i++)
      put_sync(4 * tick + 1 + i, code[31 - i]);
  endfunction

  function automatic void set_sample(int tick, int chan, int value);
    if (tick < 0 || tick >= model.nt)
      return;
    if (value < 0)
      value = 0;
    if (value > 4095)
      value = 4095;
    model.samples[model.sample_index(LANE, tick, chan)] = 12'(value);
  endfunction

  function automatic int get_sample(int tick, int chan);
    if (tick < 0 || tick >= model.nt)
      return 0;
    return model.samples[model.sample_index(LANE, tick, chan)];
  endfunction

  function automatic void add_sample(int tick, int chan, int delta);
    set_sample(tick, chan, get_sample(tick, chan) + delta);
  endfunction

  function automatic void fill_flat(int first, int last);
    for (int tick = first; tick <= last && tick < model.nt; tick++)
      for (int chan = 0; chan < 16; chan++)
        set_sample(tick, chan, pedestal[chan]);
  endfunction

  function automatic void fill_noise(int first, int last);
    for (int tick = first; tick <= last && tick < model.nt; tick++)
      for (int chan = 0; chan < 16; chan++)
        set_sample(tick, chan, pedestal[chan] + int'(plan_random() % 5) - 2);
  endfunction

  function automatic void add_pulse(int chan, int tick, int amplitude);
    add_sample(tick, chan, amplitude);
    add_sample(tick + 1, chan, amplitude / 2);
    add_sample(tick + 2, chan, amplitude / 4);
  endfunction

  // A channel rests 8 ticks after each pulse, so that the pulse has ended.
  function automatic void random_pulses(int first, int last, int per_mille, int low = 150, int high = 900);
    for (int chan = 0; chan < 16; chan++) begin
      int next_free;
      next_free = first;
      for (int tick = first; tick <= last && tick < model.nt; tick++)
        if (tick >= next_free && int'(plan_random() % 1000) < per_mille) begin
          add_pulse(chan, tick, low + int'(plan_random() % (high - low + 1)));
          next_free = tick + 8;
        end
    end
  endfunction

  // Slow light on a few channels, ramped at both ends
  function automatic void add_light(int first_chan, int chans, int amplitude, int tick, int duration);
    for (int chan = first_chan; chan < first_chan + chans; chan++)
      for (int t = 0; t < duration; t++) begin
        int level;
        level = amplitude >> (chan - first_chan);
        if (t == 0 || t == duration - 1)
          level = level / 3;
        else if (t == 1 || t == duration - 2)
          level = level * 2 / 3;
        add_sample(tick + t, chan % 16, level);
      end
  endfunction

  function automatic int mark_after(int tick);
    foreach (marks[i])
      if (marks[i] >= tick)
        return marks[i];
    return 1 << 30;
  endfunction

  // First live tick after a lane or core reset that ends at the given tick
  function automatic int live_after(int tick);
    return mark_after(mark_after(tick + 3) + 1) + 9;
  endfunction

  function automatic void plan_stop(int tick, int word, int edges);
    stop_words.push_back(4 * tick + word);
    stop_edges.push_back(edges);
    model.log_stop(LANE, 4 * tick + word, edges);
  endfunction

  function automatic void plan_frame_bit(int tick, int word);
    frame_words.push_back(4 * tick + word);
    model.log_frame(LANE, 4 * tick + word);
  endfunction

  // EVENT WINDOWS
  // Records and sums of the words next to a reset may or may not leave the
  // partition, and the hit FIFO may drop records in an overflow stretch.
  // Ticks are those of the stimulus.
  int quiet_first[$];
  int quiet_last[$];
  int drop_first[$];
  int drop_last[$];

  function automatic bit in_quiet(int tick);
    foreach (quiet_first[i])
      if (tick >= quiet_first[i] && tick <= quiet_last[i])
        return 1;
    return 0;
  endfunction

  function automatic bit in_drop(int tick);
    foreach (drop_first[i])
      if (tick >= drop_first[i] && tick <= drop_last[i])
        return 1;
    return 0;
  endfunction

  // CONFIGURATION PORT
  typedef enum {READ_EXACT, READ_STATUS, READ_DROPS, READ_TICK} read_kind_e;

  typedef struct {
    read_kind_e  kind;
    int          addr;
    int unsigned value;
    int unsigned mask;
    int          tick;
    longint      strobe;     // edge that samples the strobe
    bit          seen;
    int unsigned data;
    string       what;
  } read_t;

  read_t       reads[$];
  int unsigned shadow [32];
  int          drops_clear_tick = 0;

  function automatic void shadow_reset();
    for (int addr = 0; addr < 32; addr++)
      shadow[addr] = lane_default(addr);
  endfunction

  longint strobe_edge;    // rising edge that samples the last strobe

  task automatic port_cycle(bit write, bit read, int addr, int unsigned data);
    @(posedge core_clk);
    #1.0;
    strobe_edge = cycle + 1;
    cfg_write = write;
    cfg_read = read;
    cfg_addr = 8'(addr);
    cfg_wdata = data;
    @(posedge core_clk);
    #1.0;
    cfg_write = 0;
    cfg_read = 0;
    cfg_addr = 8'(bench_random());
    cfg_wdata = bench_random();
  endtask

  // A write reaches the settings with the first word 0 that the partition
  // uses after it. It is placed 10 to 18 ns after the capture edge of word 0
  // of the next tick, so that it lands between that word 0 and the one
  // before it, and the model takes it from that tick on.
  task automatic write_register(int addr, int unsigned data);
    int tick;
    tick = int'($ceil(($realtime + 1.0 - ORIGIN_NS - lane_phase - lane_offset - 10.0) / TICK_NS));
    if (edge_ns(tick) + 10.0 > $realtime)
      #(edge_ns(tick) + 10.0 - $realtime);
    port_cycle(1, 0, addr, data);
    model.log_write(LANE, addr, data, tick);
    if (lane_writable(addr))
      shadow[addr] = lane_field(addr, data);
    if (addr == LANE_HIT_DROPS)
      drops_clear_tick = tick;
  endtask

  task automatic read_register(read_kind_e kind, int addr, int unsigned value = 0, int unsigned mask = 32'hFFFF_FFFF,
                               string what = "");
    read_t entry;
    entry.kind = kind;
    entry.addr = addr;
    entry.value = value;
    entry.mask = mask;
    entry.tick = tick_now();
    entry.strobe = cycle + 2;
    entry.seen = 0;
    entry.data = 0;
    entry.what = what;
    reads.push_back(entry);
    port_cycle(0, 1, addr, bench_random());
    reads[reads.size() - 1].strobe = strobe_edge;
  endtask

  task automatic read_config(int addr);
    read_register(READ_EXACT, addr, (addr < 32) ? shadow[addr] : 0);
  endtask

  task automatic read_status(int unsigned value, int unsigned mask = 'hF);
    read_register(READ_STATUS, LANE_STATUS, value, mask);
  endtask

  // The value carries the tick of the last clear.
  task automatic read_drops();
    read_register(READ_DROPS, LANE_HIT_DROPS, drops_clear_tick);
  endtask

  // HIT PORT DRIVE
  int ready_mode = 0;    // 0 ready, 1 random, 2 not ready

  always @(posedge core_clk) begin
    #1.0;
    case (ready_mode)
      0:       hit_ready = 1;
      1:       hit_ready = (bench_random() % 10) < 7;
      default: hit_ready = 0;
    endcase
  end

  // MONITOR
  // Outputs are read at the falling core clock edge after rising edge
  // number cycle. Nothing is judged from test mode until a core reset has
  // been low for two cycles.
  typedef struct {
    bit [63:0] rec;
    longint    cycle;
    int        era;
  } hit_seen_t;

  typedef struct {
    int        tick;
    int        word;
    bit [71:0] data;
    longint    cycle;
  } sum_seen_t;

  typedef struct {
    longint      cycle;
    bit [31:0]   time_at;
  } rise_t;

  hit_seen_t   hits_seen[$];
  sum_seen_t   sums_seen[$];
  rise_t       rises[$];
  longint      falls[$];
  bit          monitor_on = 0;
  int          era = 0;              // core resets so far
  int          reset_low = 0;
  bit          ready_at [longint];   // hit_ready at each rising edge
  bit          live_before = 0;
  bit [31:0]   time_before = 0;
  bit [31:0]   floor_time = 0;       // latest watermark while live
  bit          floor_valid = 0;
  bit [31:0]   last_record = 0;
  bit [3:0]    last_channel = 0;
  bit          have_record = 0;
  int          live_run = 0;
  int          ready_run = 0;
  int          still_run = 0;
  longint      fall_after = -1;      // hit_live must be low from this cycle on
  longint      fall_before = -1;     // and high until then
  int          read_next = 0;        // first read not yet on cfg_rdata

  always @(posedge core_clk)
    ready_at[cycle] = hit_ready;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0)
      reset_low++;
    else
      reset_low = 0;
    if (core_rst_n === 1'b0 && reset_low >= 2 && test_mode === 1'b0 && !shift_active && !monitor_on) begin
      monitor_on = 1;
      live_before = 0;
      floor_valid = 0;
      have_record = 0;
    end
    if (monitor_on)
      watch();
  end

  function automatic void watch();
    if ($isunknown({hit_valid, hit_live, sum_valid}))
      fail("hit_valid, hit_live or sum_valid unknown");

    // reset state
    if (core_rst_n === 1'b0) begin
      if (reset_low >= 2 && (hit_valid || hit_live || sum_valid))
        fail("hit_valid, hit_live or sum_valid high during core reset");
      live_before = 0;
      floor_valid = 0;
      have_record = 0;
      return;
    end

    // hit records
    if (hit_valid) begin
      if ($isunknown(hit_data))
        fail("hit_data unknown while hit_valid");
      if (!ready_at.exists(cycle - 1) || !ready_at[cycle - 1])
        fail($sformatf("hit_valid while the registered hit_ready is low (hit_ready low at edge %0d)", cycle - 1));
      if (!hit_live)
        fail("hit_valid while hit_live is low");
      if (floor_valid && earlier(hit_data[63:32], floor_time))
        fail($sformatf("record of tick %08h behind a watermark of %08h", hit_data[63:32], floor_time));
      if (have_record && earlier(hit_data[63:32], last_record))
        fail($sformatf("record of tick %08h after one of tick %08h", hit_data[63:32], last_record));
      if (have_record && hit_data[63:32] == last_record && hit_data[29:26] <= last_channel)
        fail($sformatf("record of tick %08h on channel %0d after one on channel %0d", hit_data[63:32], hit_data[29:26], last_channel));
      last_record = hit_data[63:32];
      last_channel = hit_data[29:26];
      have_record = 1;
      hits_seen.push_back('{hit_data, cycle, era});
    end

    // watermark and live flag
    if ($isunknown(hit_time) && hit_live)
      fail("hit_time unknown while hit_live");
    if (hit_live && !live_before) begin
      rises.push_back('{cycle, hit_time});
      if (hit_time == time_before)
        fail($sformatf("hit_live rose at edge %0d without a new watermark on hit_time (%08h)", cycle, hit_time));
    end
    if (!hit_live && live_before)
      falls.push_back(cycle);
    if (hit_live && live_before && earlier(hit_time, time_before))
      fail($sformatf("hit_time fell from %08h to %08h while live", time_before, hit_time));
    if (hit_live && live_before && hit_time != time_before)
      still_run = 0;
    else
      still_run++;
    live_run = hit_live ? live_run + 1 : 0;
    ready_run = hit_ready ? ready_run + 1 : 0;
    if (live_run > RISE_CYCLES && ready_run > 2 * RISE_CYCLES && still_run > RISE_CYCLES) begin
      fail($sformatf("hit_time stayed at %08h for %0d cycles while live with hit_ready high", hit_time, still_run));
      still_run = 0;
    end
    if (fall_after >= 0 && !hit_live)
      fall_after = -1;
    if (fall_after >= 0 && cycle >= fall_after && hit_live) begin
      fail($sformatf("hit_live still high at edge %0d, by which the partition had to leave the live state", fall_after));
      fall_after = -1;
    end
    if (fall_before >= 0 && cycle < fall_before && !hit_live) begin
      fail($sformatf("hit_live fell at edge %0d, before the lane reset acted", cycle));
      fall_before = -1;
    end
    if (fall_before >= 0 && cycle >= fall_before)
      fall_before = -1;
    if (hit_live) begin
      floor_time = hit_time;
      floor_valid = 1;
    end
    live_before = hit_live;
    time_before = hit_time;

    // slow sums
    if (sum_valid) begin
      if ($isunknown({sum_word, sum_tick, sum_data}))
        fail("sum port unknown while sum_valid");
      sums_seen.push_back('{sum_tick, sum_word, sum_data, cycle});
    end

    // read data, held from the second edge after the strobe until the next read
    while (read_next + 1 < reads.size() && cycle >= reads[read_next + 1].strobe + 1)
      read_next++;
    if (read_next < reads.size() && cycle >= reads[read_next].strobe + 1) begin
      if (!reads[read_next].seen) begin
        reads[read_next].seen = 1;
        reads[read_next].data = cfg_rdata;
        if (reads[read_next].kind == READ_EXACT && ((cfg_rdata ^ reads[read_next].value) & reads[read_next].mask) != 0)
          fail($sformatf("read of %02h: %08h, expected %08h", reads[read_next].addr, cfg_rdata, reads[read_next].value));
      end else if (cfg_rdata !== reads[read_next].data)
        fail($sformatf("cfg_rdata changed from %08h to %08h without a read", reads[read_next].data, cfg_rdata));
    end
  endfunction

  // RESETS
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
    lane_rst_n = 1;
    model.log_interval(LOG_LANE_RESET, LANE, 0, tick_now());
    wait_tick(3);
    @(posedge core_clk);
    #1.0;
    core_rst_n = 1;
    model.log_interval(LOG_CORE_RESET, 0, 0, tick_now());
  endtask

  // A read follows in the first cycle after release, with the reset value.
  // The model takes the stretch from the given tick, or from the fall of the
  // reset.
  task automatic core_reset(int low_ticks, int from_tick = -1);
    int first;
    @(negedge core_clk);
    first = (from_tick >= 0) ? from_tick : tick_now();
    core_rst_n = 0;
    era++;
    shadow_reset();
    drops_clear_tick = tick_now();
    read_next = reads.size();
    wait_tick(tick_now() + low_ticks);
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1;
    #0.5;
    cfg_read = 1;
    cfg_addr = LANE_THRESHOLD + 5;
    reads.push_back('{READ_EXACT, LANE_THRESHOLD + 5, lane_default(LANE_THRESHOLD), 32'hFFFF_FFFF, tick_now(), cycle + 1,
                      0, 0, "after core reset"});
    @(posedge core_clk);
    #1.0;
    cfg_read = 0;
    model.log_interval(LOG_CORE_RESET, 0, first, tick_now());
    quiet_first.push_back(first - 3);
    quiet_last.push_back(tick_now() + 1);
  endtask

  // The reset acts at the third core edge after it falls, so a live partition
  // shows hit_live high after that edge and low after the next. One edge
  // later is allowed, as where the first synchronizer stage resolves late.
  task automatic lane_reset(int low_ticks, int from_tick = -1);
    int first;
    @(negedge core_clk);
    first = tick_now();
    lane_rst_n = 0;
    if (hit_live) begin
      fall_before = cycle + 4;
      fall_after = cycle + 5;
    end
    wait_tick(first + low_ticks);
    @(posedge core_clk);
    #1.0;
    lane_rst_n = 1;
    fall_after = -1;
    if (from_tick >= 0)
      first = from_tick;
    model.log_interval(LOG_LANE_RESET, LANE, first, tick_now());
    quiet_first.push_back(first - 3);
    quiet_last.push_back(tick_now() + 1);
  endtask

  // The shortest lane reset, two core cycles from a falling core edge
  task automatic short_lane_reset();
    int first;
    @(negedge core_clk);
    first = tick_now();
    lane_rst_n = 0;
    if (hit_live) begin
      fall_before = cycle + 4;
      fall_after = cycle + 5;
    end
    #(2.0 * core_period);
    lane_rst_n = 1;
    repeat (8) @(posedge core_clk);
    fall_after = -1;
    model.log_interval(LOG_LANE_RESET, LANE, first, tick_now());
    quiet_first.push_back(first - 3);
    quiet_last.push_back(tick_now() + 1);
  endtask

  // A lane stop or a wrong frame bit takes a live partition out of the live
  // state within a few cycles of the word that shows it.
  task automatic expect_leave(int word_number);
    real target;
    target = edge_ns(word_number / 4) + (word_number % 4) * LANE_PERIOD;
    if (target > $realtime)
      #(target - $realtime);
    @(negedge core_clk);
    if (hit_live)
      fall_after = cycle + LEAVE_CYCLES;
  endtask

  // SCAN SHIFT
  // The lane and core clocks stop low before test_mode and scan_en rise, and
  // both run from the scan clock until they fall. Every lane input changes
  // to a random value 5 ns after each scan edge, with the frame bit high on
  // about a third of the edges and the sync bit on about a fifth. A core
  // reset follows, and the model takes the whole stretch as one.
  int unsigned shift_state = 32'h2468_ACE1;
  int          shift_edges = 0;

  function automatic int unsigned shift_random();
    shift_state = shift_state * 1664525 + 1013904223;
    return shift_state >> 8;
  endfunction

  function automatic void drive_shift_word();
    lane_data = {24'(shift_random()), 24'(shift_random())};
    lane_frame = shift_random() % 3 == 0;
    lane_sync = shift_random() % 5 == 0;
    scan_in = 10'(shift_random());
  endfunction

  always @(scan_clk)
    if (shift_active) begin
      #5.0;
      if (shift_active)
        drive_shift_word();
    end

  task automatic scan_shift(int edges, int low_ticks);
    int first;
    lanes_held = 1;
    @(negedge core_clk);
    first = tick_now();
    clocks_held = 1;
    monitor_on = 0;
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
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    #1.0;
    clocks_held = 0;
    lanes_held = 0;
    repeat (4) @(posedge core_clk);
    core_reset(low_ticks, first);
  endtask

  // CHECKS
  typedef struct {
    bit [63:0] rec;
    int        tick;
    int        emitted;   // stimulus tick of the word that completes it
    int        era;
    bit        optional;
    bit        matched;
  } hit_expect_t;

  typedef struct {
    int        tick;
    int        word;
    bit [71:0] data;
    int        stimulus_tick;
    bit        optional;
  } sum_expect_t;

  hit_expect_t hits_expected[$];
  sum_expect_t sums_expected[$];

  function automatic int era_of(int tick);
    int count;
    count = 0;
    foreach (model.reset_log[i])
      if (model.reset_log[i].kind == LOG_CORE_RESET && model.reset_log[i].tick > 0 && model.reset_log[i].tick <= tick)
        count++;
    return count;
  endfunction

  function automatic string describe_hit(bit [63:0] rec);
    return $sformatf("hit t=%08h part=%0d chan=%0d peak=%0d baseline=%0d", rec[63:32], rec[31:30], rec[29:26], rec[25:12],
                     rec[11:0]);
  endfunction

  function automatic void build_expected();
    hits_expected.delete();
    sums_expected.delete();
    foreach (model.hits[i]) begin
      hit_expect_t entry;
      hit_t hit;
      hit = model.hits[i];
      if (hit.part != LANE)
        continue;
      entry.rec = {32'(model.base + hit.tick), 2'b00, 4'(hit.chan), 14'(hit.peak), 12'(hit.base)};
      entry.tick = hit.tick;
      entry.emitted = model.stream[LANE][hit.emitted].tick;
      entry.era = era_of(entry.emitted);
      entry.optional = hit.queued || in_quiet(entry.emitted) || in_drop(hit.tick);
      entry.matched = 0;
      hits_expected.push_back(entry);
    end

    // The sums of the last two live words before a leave may be on their
    // way, and those of the words before a stop of two lane cycles are sent
    // only where the stop is not seen.
    foreach (model.stream[LANE][position]) begin
      word_t taken;
      sum_expect_t entry;
      bit alternate;
      taken = model.stream[LANE][position];
      alternate = model.unsure_stops && taken.alternate && !taken.live;
      if (!taken.used || !(taken.live || alternate))
        continue;
      entry.tick = int'(8'(model.base + taken.label));
      entry.word = taken.index;
      for (int j = 0; j < 4; j++)
        entry.data[18 * j +: 18] = 18'(alternate ? model.sums_alternate[(LANE * model.nt + taken.tick) * 16 + 4 * taken.index + j]
                                                 : model.sums[(LANE * model.nt + taken.tick) * 16 + 4 * taken.index + j]);
      entry.stimulus_tick = taken.tick;
      entry.optional = in_quiet(taken.tick) || alternate || (model.unsure_stops && !taken.alternate);
      for (int k = position + 1; k < model.stream[LANE].size() && k <= position + 2; k++)
        if (!model.stream[LANE][k].live)
          entry.optional = 1;
      sums_expected.push_back(entry);
    end
  endfunction

  function automatic void check_hits();
    int matched;
    int optional_missed;
    matched = 0;
    foreach (hits_seen[i]) begin
      int found;
      found = -1;
      foreach (hits_expected[j])
        if (!hits_expected[j].matched && hits_expected[j].rec == hits_seen[i].rec && hits_expected[j].era == hits_seen[i].era) begin
          found = j;
          break;
        end
      if (found < 0) begin
        string nearest;
        nearest = "nothing";
        foreach (hits_expected[j])
          if (!hits_expected[j].matched && hits_expected[j].rec[63:26] == hits_seen[i].rec[63:26])
            nearest = describe_hit(hits_expected[j].rec);
        fail($sformatf("record at edge %0d: %s, expected %s", hits_seen[i].cycle, describe_hit(hits_seen[i].rec), nearest));
        continue;
      end
      hits_expected[found].matched = 1;
      matched++;
    end
    optional_missed = 0;
    foreach (hits_expected[j])
      if (!hits_expected[j].matched && !hits_expected[j].optional)
        fail($sformatf("record missing: %s", describe_hit(hits_expected[j].rec)));
      else if (!hits_expected[j].matched)
        optional_missed++;
    $display("CHECK hit records: %0d expected, %0d seen, %0d optional not seen", hits_expected.size(), hits_seen.size(),
             optional_missed);
  endfunction

  function automatic void check_sums();
    int next;
    int skipped;
    next = 0;
    skipped = 0;
    foreach (sums_seen[i]) begin
      int found;
      found = -1;
      for (int j = next; j < sums_expected.size(); j++) begin
        if (sums_expected[j].tick == sums_seen[i].tick && sums_expected[j].word == sums_seen[i].word
            && sums_expected[j].data == sums_seen[i].data) begin
          found = j;
          break;
        end
        if (!sums_expected[j].optional)
          break;
      end
      if (found < 0) begin
        string wanted;
        wanted = "nothing";
        if (next < sums_expected.size())
          wanted = $sformatf("tick %02h word %0d sums %0d %0d %0d %0d", sums_expected[next].tick, sums_expected[next].word,
                             sums_expected[next].data[17:0], sums_expected[next].data[35:18],
                             sums_expected[next].data[53:36], sums_expected[next].data[71:54]);
        fail($sformatf("sum at edge %0d: tick %02h word %0d sums %0d %0d %0d %0d, expected %s", sums_seen[i].cycle,
                       sums_seen[i].tick, sums_seen[i].word, sums_seen[i].data[17:0], sums_seen[i].data[35:18],
                       sums_seen[i].data[53:36], sums_seen[i].data[71:54], wanted));
        for (int j = next; j < sums_expected.size(); j++)
          if (sums_expected[j].tick == sums_seen[i].tick && sums_expected[j].word == sums_seen[i].word) begin
            next = j + 1;
            break;
          end
        continue;
      end
      skipped += found - next;
      next = found + 1;
    end
    for (int j = next; j < sums_expected.size(); j++)
      if (sums_expected[j].optional)
        skipped++;
      else begin
        fail($sformatf("sum missing: tick %02h word %0d (tick index %0d)", sums_expected[j].tick, sums_expected[j].word,
                       sums_expected[j].stimulus_tick));
        break;
      end
    $display("CHECK slow sums: %0d expected, %0d seen, %0d optional not seen", sums_expected.size(), sums_seen.size(), skipped);
  endfunction

  // Every live stretch of the model starts at a word 0, whose watermark is
  // four ticks behind it. hit_live rises with it, after that word's sum.
  function automatic void check_live();
    int stretch [$];
    int next_rise;
    foreach (model.stream[LANE][position]) begin
      word_t taken;
      taken = model.stream[LANE][position];
      if (taken.live && (position == 0 || !model.stream[LANE][position - 1].live) && !in_quiet(taken.tick))
        stretch.push_back(position);
    end
    next_rise = 0;
    foreach (stretch[k]) begin
      word_t taken;
      bit [31:0] wanted;
      bit found;
      taken = model.stream[LANE][stretch[k]];
      wanted = model.base + taken.label - 4;
      found = 0;
      for (int r = next_rise; r < rises.size(); r++)
        if (rises[r].time_at == wanted) begin
          found = 1;
          for (int s = next_rise; s < r; s++)
            fail($sformatf("hit_live rose at edge %0d with hit_time %08h, where the model has no live stretch",
                           rises[s].cycle, rises[s].time_at));
          next_rise = r + 1;
          if (taken.index != 0)
            fail($sformatf("model: live stretch at tick index %0d begins at word %0d", taken.tick, taken.index));
          begin
            bit sum_before;
            sum_before = 0;
            foreach (sums_seen[i])
              if (sums_seen[i].cycle < rises[r].cycle && sums_seen[i].cycle >= rises[r].cycle - 8
                  && sums_seen[i].word == 0 && sums_seen[i].tick == 8'(model.base + taken.label))
                sum_before = 1;
            if (!sum_before)
              fail($sformatf("hit_live rose at edge %0d without the sum of its first live word just before", rises[r].cycle));
          end
          break;
        end
      if (!found)
        fail($sformatf("no rise of hit_live with hit_time %08h for the live stretch from tick index %0d", wanted, taken.tick));
    end
    for (int r = next_rise; r < rises.size(); r++)
      fail($sformatf("hit_live rose at edge %0d with hit_time %08h, where the model has no live stretch", rises[r].cycle,
                     rises[r].time_at));
    $display("CHECK live stretches: %0d in the model, %0d rises and %0d falls of hit_live", stretch.size(), rises.size(),
             falls.size());
  endfunction

  // Live flag of the model around a read, from the words of the ticks before it
  function automatic int model_live(int tick, string what);
    int value;
    value = -1;
    foreach (model.stream[LANE][position]) begin
      word_t taken;
      taken = model.stream[LANE][position];
      if (taken.tick < tick - 4 || taken.tick > tick)
        continue;
      if (value >= 0 && value != int'(taken.live_at)) begin
        fail($sformatf("stimulus: %s read at tick index %0d too close to a change of the live state", what, tick));
        return 0;
      end
      value = taken.live_at;
    end
    return (value < 0) ? 0 : value;
  endfunction

  function automatic void check_reads();
    int checked;
    checked = 0;
    foreach (reads[i]) begin
      read_t entry;
      int unsigned wanted;
      int unsigned mask;
      entry = reads[i];
      if (!entry.seen) begin
        if (i + 1 < reads.size() && reads[i + 1].strobe < entry.strobe + 1)
          fail($sformatf("stimulus: reads at edges %0d and %0d too close", entry.strobe, reads[i + 1].strobe));
        else if (era_of(entry.tick) == era_of(tick_now()))
          fail($sformatf("read of %02h at edge %0d never seen", entry.addr, entry.strobe));
        continue;
      end
      wanted = entry.value;
      mask = entry.mask;
      case (entry.kind)
        READ_STATUS: begin
          wanted = (entry.value & entry.mask) | (model_live(entry.tick, "STATUS") ? 'h100 : 0);
          mask = entry.mask | 'h100 | 'hFFFF_FEF0;
        end
        READ_DROPS: begin
          int low;
          int high;
          low = 0;
          high = 0;
          foreach (hits_expected[j])
            if (!hits_expected[j].matched && hits_expected[j].era == era_of(entry.tick)
                && hits_expected[j].emitted >= int'(entry.value) - 1 && hits_expected[j].emitted <= entry.tick + 1) begin
              high++;
              if (hits_expected[j].emitted > int'(entry.value) + 1 && hits_expected[j].emitted < entry.tick - 2
                  && !in_quiet(hits_expected[j].emitted))
                low++;
            end
          if (entry.data < low || entry.data > high)
            fail($sformatf("HIT_DROPS read at tick index %0d: %0d, expected %0d to %0d", entry.tick, entry.data, low, high));
          mask = 0;
        end
        READ_TICK: begin
          if (!model_live(entry.tick, "TICK"))
            continue;
          mask = 0;
          begin
            int lag;
            lag = model.lag[LANE * model.nt + entry.tick - 3];
            if ($signed(entry.data - (model.base + entry.tick - lag)) > 0
                || $signed(entry.data - (model.base + entry.tick - lag)) < -3)
              fail($sformatf("TICK read at tick index %0d: %08h, expected %08h to %08h", entry.tick, entry.data,
                             model.base + entry.tick - lag - 3, model.base + entry.tick - lag));
          end
        end
        default: ;
      endcase
      if (((entry.data ^ wanted) & mask) != 0)
        fail($sformatf("read of %02h%s at tick index %0d: %08h, expected %08h under mask %08h", entry.addr,
                       (entry.what == "") ? "" : {" ", entry.what}, entry.tick, entry.data, wanted, mask));
      checked++;
    end
    $display("CHECK register reads: %0d issued, %0d checked", reads.size(), checked);
  endfunction

  task automatic finish_run();
    wait_tick(model.nt - 1);
    repeat (40) @(posedge core_clk);
    model.run_framing();
    model.run_channels(0);
    if (model.unsure_stops) begin
      bit same;
      model.run_channels(1);
      same = model.hits.size() == model.hits_alternate.size();
      for (int i = 0; same && i < model.hits.size(); i++)
        same = model.hits[i].tick == model.hits_alternate[i].tick && model.hits[i].chan == model.hits_alternate[i].chan;
      if (!same)
        model.problems.push_back("the hits depend on whether a two-cycle stop is seen");
    end
    foreach (model.problems[i])
      fail($sformatf("stimulus: %s", model.problems[i]));
    build_expected();
    check_hits();
    check_sums();
    check_live();
    check_reads();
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

  // Settings that every run starts from
  task automatic setup_thresholds();
    for (int chan = 0; chan < 16; chan++)
      write_register(LANE_THRESHOLD + chan, 70 + (chan * 13) % 60);
  endtask

  task automatic read_constants();
    read_register(READ_EXACT, LANE_HIT_WINDOW, 4);
    read_register(READ_EXACT, LANE_HIT_FIFO_DEPTH, 8);
  endtask

  // TESTS
  task automatic test_workload();
    int start;

    start = 200;
    plan_start(start + 1100, 32'hFFFF_FE00, 11);
    lane_phase = 2.9;
    fill_noise(100, start + 1099);
    random_pulses(start, start + 1060, 22);
    add_light(4, 4, 1500, start + 300, 12);
    add_light(10, 5, 2600, start + 700, 20);
    for (int chan = 0; chan < 7; chan++)
      add_pulse(chan * 2, start + 500, 500 + 60 * chan);

    start_run();
    setup_thresholds();
    write_register(LANE_CHANNEL_ENABLE, 'hFFF7);
    write_register(LANE_BASELINE_SHIFT, 5);
    write_register(LANE_PULSE_LIMIT, 300);

    // register fields, limits and constants, before the partition is live
    write_register(LANE_BASELINE_SHIFT, 0);
    read_config(LANE_BASELINE_SHIFT);
    write_register(LANE_BASELINE_SHIFT, 'h1F);
    read_config(LANE_BASELINE_SHIFT);
    write_register(LANE_BASELINE_SHIFT, 'h10);
    read_config(LANE_BASELINE_SHIFT);
    write_register(LANE_BASELINE_SHIFT, 5);
    write_register(LANE_BOXCAR_LENGTH, 3);
    read_config(LANE_BOXCAR_LENGTH);
    write_register(LANE_BOXCAR_LENGTH, 'h1FF);
    read_config(LANE_BOXCAR_LENGTH);
    write_register(LANE_BOXCAR_LENGTH, 20);
    write_register(LANE_PULSE_LIMIT, 5);
    read_config(LANE_PULSE_LIMIT);
    write_register(LANE_PULSE_LIMIT, 'hFFFF_FFFF);
    read_config(LANE_PULSE_LIMIT);
    write_register(LANE_PULSE_LIMIT, 300);
    write_register(LANE_THRESHOLD + 9, 'hFFFF_E000 | (70 + (9 * 13) % 60));
    write_register(LANE_TICK, 'h55);
    write_register(LANE_HIT_WINDOW, 9);
    write_register(LANE_HIT_FIFO_DEPTH, 3);
    write_register('h1C, 7);
    for (int addr = 0; addr <= LANE_PULSE_LIMIT; addr++)
      read_config(addr);
    read_constants();
    read_register(READ_EXACT, 'h19, 0);
    read_register(READ_EXACT, 'h40, 0);
    read_register(READ_EXACT, 'hFF, 0);
    read_register(READ_TICK, LANE_TICK);
    read_status(0);
    read_drops();

    wait_tick(start);
    ready_mode = 1;
    read_status(0);

    // settings written while live, each with traffic after it
    wait_tick(start + 150);
    read_register(READ_TICK, LANE_TICK);
    write_register(LANE_THRESHOLD + 2, 400);
    write_register(LANE_CHANNEL_ENABLE, 'hBFFF);
    wait_tick(start + 260);
    write_register(LANE_BOXCAR_LENGTH, 20);
    wait_tick(start + 400);
    write_register(LANE_BASELINE_SHIFT, 2);
    write_register(LANE_BOXCAR_LENGTH, 45);
    wait_tick(start + 480);
    ready_mode = 2;
    wait_tick(start + 505);
    ready_mode = 1;
    wait_tick(start + 600);
    write_register(LANE_THRESHOLD + 2, 90);
    write_register(LANE_CHANNEL_ENABLE, 'hFFFF);
    write_register(LANE_STATUS, 'hF);
    write_register(LANE_BOXCAR_LENGTH, 64);
    read_register(READ_TICK, LANE_TICK);
    wait_tick(start + 900);
    write_register(LANE_BASELINE_SHIFT, 8);
    write_register(LANE_PULSE_LIMIT, 16);
    wait_tick(start + 1075);
    ready_mode = 0;
    read_status(0);
    for (int addr = 0; addr <= LANE_PULSE_LIMIT; addr++)
      read_config(addr);
    read_constants();
    read_drops();
    finish_run();
    conclude();
  endtask

  // Pulse limit, baseline steps and boxcar lengths
  task automatic step_pedestal(int chan, int tick, int delta);
    for (int t = tick; t < model.nt; t++)
      add_sample(t, chan, delta);
  endtask

  task automatic test_boxcar();
    int start;

    start = 200;
    plan_start(start + 1100, 32'h0400_0000, 77);
    lane_phase = 5.9;
    fill_noise(100, start + 1099);
    random_pulses(start, start + 1060, 8, 300, 1500);

    // A step of 600 stays above the threshold, so only PULSE_LIMIT ends the
    // pulse and reseeds the baseline. A step down takes the sums to zero.
    step_pedestal(3, start + 100, 600);
    step_pedestal(12, start + 140, -150);
    step_pedestal(6, start + 420, 900);
    step_pedestal(3, start + 600, -500);
    add_light(0, 16, 3000, start + 250, 40);
    for (int chan = 0; chan < 10; chan++)
      for (int t = start + 800; t < start + 815; t++)
        set_sample(t, chan, 4095 - chan);
    add_light(8, 6, 2000, start + 900, 70);

    start_run();
    setup_thresholds();
    write_register(LANE_PULSE_LIMIT, 40);
    write_register(LANE_BOXCAR_LENGTH, 8);
    write_register(LANE_BASELINE_SHIFT, 1);
    wait_tick(start + 20);
    read_status(0);
    wait_tick(start + 200);
    write_register(LANE_BOXCAR_LENGTH, 64);
    write_register(LANE_BASELINE_SHIFT, 8);
    read_config(LANE_BOXCAR_LENGTH);
    wait_tick(start + 380);
    write_register(LANE_PULSE_LIMIT, 100);
    wait_tick(start + 500);
    write_register(LANE_BOXCAR_LENGTH, 64);
    write_register(LANE_BASELINE_SHIFT, 3);
    wait_tick(start + 560);
    write_register(LANE_BOXCAR_LENGTH, 33);
    write_register(LANE_PULSE_LIMIT, 16);
    wait_tick(start + 700);
    write_register(LANE_BOXCAR_LENGTH, 'h48);
    read_config(LANE_BOXCAR_LENGTH);
    wait_tick(start + 890);
    write_register(LANE_BOXCAR_LENGTH, 13);
    write_register(LANE_CHANNEL_ENABLE, 'h5A5A);
    wait_tick(start + 1075);
    read_status(0);
    read_drops();
    finish_run();
    conclude();
  endtask

  // Core and lane resets in mid-traffic. The lane is flat from a few ticks
  // before each reset until the partition is live again, so that the
  // baselines seed alike whichever word comes first after release.
  task automatic test_resets();
    int core_tick;
    int lane_tick;
    int short_tick;
    int idle_tick;
    int end_tick;

    plan_start(1500, 32'h0123_4000, 44);
    lane_phase = 0.5;
    core_tick = mark_after(300) + 30;
    lane_tick = mark_after(live_after(core_tick + 12) + 60) + 30;
    short_tick = mark_after(live_after(lane_tick + 4) + 60) + 30;
    idle_tick = short_tick + 20;
    end_tick = live_after(idle_tick + 4) + 100;
    if (end_tick + 10 > model.nt)
      fail("stimulus: reset plan longer than the run");
    fill_noise(100, model.nt - 1);
    random_pulses(150, model.nt - 20, 20);
    fill_flat(core_tick - 3, live_after(core_tick + 12) + 6);
    fill_flat(lane_tick - 3, live_after(lane_tick + 4) + 6);
    fill_flat(short_tick - 3, live_after(idle_tick + 4) + 6);

    start_run();
    setup_thresholds();
    write_register(LANE_BASELINE_SHIFT, 3);
    wait_tick(150);
    ready_mode = 1;
    wait_tick(core_tick);
    core_reset(12);
    read_config(LANE_BASELINE_SHIFT);
    read_status(0);
    read_drops();
    setup_thresholds();
    wait_tick(live_after(core_tick + 12) + 20);
    read_status(0);
    wait_tick(lane_tick - 12);
    write_register(LANE_HIT_DROPS, 0);
    wait_tick(lane_tick);
    lane_reset(4);
    read_status(0);
    wait_tick(live_after(lane_tick + 4) + 20);
    read_status(0);
    read_drops();
    wait_tick(short_tick);
    short_lane_reset();
    wait_tick(idle_tick);
    lane_reset(3);
    read_status(0);
    wait_tick(end_tick);
    read_drops();
    read_config(LANE_BASELINE_SHIFT);
    finish_run();
    conclude();
  endtask

  // LANE STOPS
  // Each case stops the lane, or sets a wrong frame bit, in a stretch
  // between marks while the partition is live. The lane is flat from 12
  // ticks before the case until it is live again, but for a pulse whose
  // record is queued when the partition leaves.
  function automatic int case_tick(int earliest);
    for (int i = 0; i + 1 < marks.size(); i++) begin
      int tick;
      tick = (earliest > marks[i] + 14) ? earliest : marks[i] + 14;
      if (tick + 8 < marks[i + 1])
        return tick;
    end
    fail("stimulus: no room left for a lane stop");
    return model.nt;
  endfunction

  typedef struct {
    int tick;
    int word;
    int edges;        // 0 for a frame bit on the word
    int status;
    int mask;
    int live_tick;
  } stop_case_t;

  stop_case_t cases[$];

  function automatic int plan_case(int earliest, int word, int edges, bit queued);
    stop_case_t c;
    int restart;
    c.tick = case_tick(earliest);
    c.word = word;
    c.edges = edges;
    if (edges == 0) begin
      c.status = 'h2;
      c.mask = 'hF;
      plan_frame_bit(c.tick, word);
      restart = c.tick + 1;
    end else begin
      c.status = ((edges >= 3) ? 'h8 : 0) | ((edges % 4 != 0) ? 'h2 : 0);
      c.mask = (edges == 2) ? 'h7 : 'hF;
      plan_stop(c.tick, word, edges);
      restart = (4 * c.tick + word + edges + 3) / 4;
    end
    c.live_tick = mark_after(mark_after(restart) + 1) + 9;
    fill_flat(c.tick - 12, c.live_tick + 6);
    if (queued)
      add_pulse(5, c.tick - 6, 800);
    cases.push_back(c);
    return c.live_tick + 20;
  endfunction

  task automatic test_stops();
    int next;
    int bad_mark;
    int spurious;
    int step_tick;

    mark_interval = '{64, 72, 64, 80, 64, 72, 64, 80};
    plan_start(2300, 32'h0500_0000, 88);
    lane_phase = 3.0;
    fill_noise(100, model.nt - 1);
    random_pulses(150, model.nt - 20, 15);

    // a wrong code while live, then a mark outside a code
    bad_mark = mark_after(200);
    spurious = mark_after(bad_mark + 1) + 40;
    put_mark(bad_mark, model.base + bad_mark + 'h100);
    put_sync(4 * spurious, 1'b1);

    // phase steps of 6 ns, within the 7 ns that is never taken as a stop
    step_tick = spurious + 50;
    for (int i = 0; i < 3; i++) begin
      step_words.push_back(4 * (step_tick + 20 * i) + 1);
      step_ns.push_back(6.0);
    end

    next = case_tick(step_tick + 70);
    next = plan_case(next, 1, 12, 1);
    next = plan_case(next, 2, 3, 0);
    next = plan_case(next, 0, 5, 1);
    next = plan_case(next, 2, 2, 0);
    next = plan_case(next, 3, 1, 0);
    next = plan_case(next, 2, 0, 0);
    next = plan_case(next, 1, 0, 1);
    next = plan_case(next, 3, 7, 0);
    if (next + 10 > model.nt)
      fail($sformatf("stimulus: stop cases end at tick index %0d of %0d", next, model.nt));

    start_run();
    setup_thresholds();
    wait_tick(150);
    ready_mode = 1;
    wait_tick(bad_mark + 20);
    read_status('h4);
    write_register(LANE_STATUS, 'h4);
    read_status(0);
    wait_tick(spurious + 20);
    read_status('h4);
    write_register(LANE_STATUS, 'h1);
    read_status('h4);
    write_register(LANE_STATUS, 'hF);
    read_status(0);
    wait_tick(step_tick + 62);
    read_status(0);
    read_register(READ_TICK, LANE_TICK);

    foreach (cases[k]) begin
      int evidence;
      wait_tick(cases[k].tick - 10);
      write_register(LANE_HIT_DROPS, 0);
      read_status(0);
      evidence = 4 * cases[k].tick + cases[k].word;
      if (cases[k].edges == 1 || cases[k].edges == 2)
        evidence += cases[k].edges + 3;
      expect_leave(evidence);
      wait_tick(cases[k].tick + (cases[k].word + cases[k].edges + 3) / 4 + 7);
      read_status(cases[k].status, cases[k].mask);
      wait_tick(cases[k].live_tick - 6);
      read_status(cases[k].status, cases[k].mask);
      read_drops();
      write_register(LANE_STATUS, 'hF);
      read_status(0);
      wait_tick(cases[k].live_tick + 8);
      read_status(0);
      read_register(READ_TICK, LANE_TICK);
    end
    read_drops();
    finish_run();
    conclude();
  endtask

  // HIT FIFO AND LANE FIFO OVERFLOW
  task automatic test_overflow();
    int burst_tick;
    int full_tick;
    int held_tick;
    int lane_tick;

    plan_start(1400, 32'h0300_0000, 66);
    lane_phase = 6.0;
    fill_noise(100, model.nt - 1);

    // Ten hits in one tick fit the FIFO. Sixteen lose exactly five.
    burst_tick = 200;
    for (int i = 0; i < 8; i++)
      for (int chan = 0; chan < 10; chan++)
        add_pulse((chan + 3 * i) % 16, burst_tick + 11 * i, 700 + 40 * chan);
    full_tick = burst_tick + 100;
    for (int chan = 0; chan < 16; chan++)
      add_pulse(chan, full_tick, 500 + 30 * chan);
    drop_first.push_back(full_tick);
    drop_last.push_back(full_tick);

    // hit_ready low for 60 ticks of traffic
    held_tick = full_tick + 30;
    random_pulses(held_tick - 10, held_tick + 80, 60);
    drop_first.push_back(held_tick - 20);
    drop_last.push_back(held_tick + 80);
    for (int i = 0; i < 5; i++)
      for (int chan = 0; chan < 7; chan++)
        add_pulse(chan * 2, held_tick + 120 + 12 * i, 600);

    // The lane FIFO overflows on a slow core clock between two lane resets.
    lane_tick = mark_after(held_tick + 200) + 20;
    fill_flat(lane_tick - 3, live_after(lane_tick + 25) + 6);
    random_pulses(live_after(lane_tick + 25) + 10, model.nt - 20, 20);
    if (live_after(lane_tick + 25) + 120 > model.nt)
      fail("stimulus: overflow plan longer than the run");

    start_run();
    setup_thresholds();
    wait_tick(burst_tick - 10);
    read_status(0);
    wait_tick(full_tick - 10);
    read_register(READ_EXACT, LANE_HIT_DROPS, 0);
    wait_tick(full_tick + 10);
    read_register(READ_EXACT, LANE_HIT_DROPS, 5, 32'hFFFF_FFFF, "after sixteen hits in one tick");
    write_register(LANE_HIT_DROPS, 0);
    read_register(READ_EXACT, LANE_HIT_DROPS, 0);
    wait_tick(held_tick);
    ready_mode = 2;
    wait_tick(held_tick + 60);
    ready_mode = 0;
    wait_tick(held_tick + 100);
    read_drops();
    write_register(LANE_HIT_DROPS, 0);
    read_drops();

    // Short stretches without credit in the bursts, within the FIFO
    for (int i = 0; i < 5; i++) begin
      wait_tick(held_tick + 124 + 12 * i);
      ready_mode = 2;
      repeat (3 + 2 * i) @(posedge core_clk);
      ready_mode = 1;
    end
    wait_tick(held_tick + 190);
    read_drops();

    wait_tick(lane_tick);
    begin
      int first;
      @(negedge core_clk);
      first = tick_now();
      lane_rst_n = 0;
      wait_tick(first + 3);
      lane_rst_n = 1;
      wait_tick(first + 6);
      core_period = 1.5 * core_period;
      repeat (80) @(posedge core_clk);
      core_period = core_period / 1.5;
      wait_tick(tick_now() + 2);
      read_status('h1, 'hD);
      lane_reset(4, first);
    end
    read_status('h1, 'hD);
    write_register(LANE_STATUS, 'hF);
    read_status(0);
    wait_tick(live_after(lane_tick + 25) + 20);
    read_status(0);
    read_drops();
    finish_run();
    conclude();
  endtask

  // Scan shift of 50 to 400 edges in mid-traffic, then a core reset
  task automatic test_scan();
    int start;
    int shift_tick;
    int shift_end;
    int shift_live;

    start = 150;
    shift_tick = 400;
    plan_start(shift_tick + 900, 32'h0700_0000, 55);
    shift_state = shift_state ^ run_seed();
    do begin
      shift_edges = 50 + 2 * int'(shift_random() % 176);
      shift_end = shift_tick + (shift_edges * 25 + 122) / 32 + 5;
    end while (live_after(shift_end - 4) != live_after(shift_end + 4));
    shift_live = live_after(shift_end);
    lane_phase = 4.4;
    fill_noise(100, model.nt - 1);
    random_pulses(start, shift_tick - 2, 25);
    fill_flat(shift_tick, shift_live + 6);
    random_pulses(shift_live + 8, model.nt - 20, 25);

    start_run();
    setup_thresholds();
    write_register(LANE_BOXCAR_LENGTH, 24);
    wait_tick(start);
    ready_mode = 1;
    wait_tick(shift_tick);
    scan_shift(shift_edges, 4);
    $display("NOTE scan shift of %0d edges, reset released at tick index %0d, planned for %0d", shift_edges, tick_now(), shift_end);
    if (live_after(tick_now()) != shift_live)
      fail($sformatf("stimulus: the reset after the scan shift ended at tick index %0d, too close to a mark", tick_now()));
    for (int addr = LANE_CHANNEL_ENABLE; addr <= LANE_PULSE_LIMIT; addr++)
      read_config(addr);
    read_status(0);
    read_drops();
    setup_thresholds();
    wait_tick(shift_live + 20);
    read_status(0);
    read_register(READ_TICK, LANE_TICK);
    wait_tick(model.nt - 12);
    read_drops();
    finish_run();
    conclude();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fork
      begin
        wait (plan_ready);
        #(ORIGIN_NS + model.nt * TICK_NS + 20000.0);
        fail("watchdog: the run did not finish");
        conclude();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "boxcar":   test_boxcar();
      "resets":   test_resets();
      "stops":    test_stops();
      "overflow": test_overflow();
      "scan":     test_scan();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        conclude();
      end
    endcase
  end

endmodule
