// Reference model of the trigger, computed from the lane stimulus and the command log.
package trg_model_pkg;

  // TOP REGISTERS
  localparam int TOP_CONTROL      = 'h00;
  localparam int TOP_S1_WINDOW    = 'h01;
  localparam int TOP_S1_COUNT     = 'h02;
  localparam int TOP_S2_THRESHOLD = 'h03;
  localparam int TOP_RECORD_DROPS = 'h04;
  localparam int TOP_MERGE_DROPS  = 'h05;
  localparam int TOP_S2_DROPS     = 'h06;
  localparam int TOP_HIT_LATENCY  = 'h07;
  localparam int TOP_S1_VALID     = 'h08;
  localparam int TOP_WATERMARK    = 'h09;
  localparam int TOP_ID           = 'h0F;
  localparam int unsigned ID_VALUE = 32'h5452_4731;

  // PARTITION REGISTERS
  localparam int LANE_THRESHOLD      = 'h00;
  localparam int LANE_CHANNEL_ENABLE = 'h10;
  localparam int LANE_BASELINE_SHIFT = 'h11;
  localparam int LANE_BOXCAR_LENGTH  = 'h12;
  localparam int LANE_PULSE_LIMIT    = 'h13;
  localparam int LANE_STATUS         = 'h14;
  localparam int LANE_HIT_DROPS      = 'h15;
  localparam int LANE_TICK           = 'h16;
  localparam int LANE_HIT_WINDOW     = 'h17;
  localparam int LANE_HIT_FIFO_DEPTH = 'h18;

  localparam int TARGET_TOP = 4;
  localparam int TARGET_MAP = 5;

  // Ticks from the tick at which a top write is accepted back to the first hit or
  // slow sum that it governs. The stimulus keeps every such write clear of traffic.
  localparam int HIT_LAG  = 6;
  localparam int SUM_LAG  = 3;
  localparam int HIT_GUARD_BEFORE = 14;
  localparam int HIT_GUARD_AFTER  = 4;

  // S1s this close before a core reset may be lost with the FIFOs, and an S2 that
  // ended this close before one may lose its walk.
  localparam int RESET_S1_GUARD = 14;
  localparam int RESET_S2_GUARD = 80;

  // Latest tick after the end of an S2 pulse at which its walk can still begin.
  localparam int WALK_START_SPAN = 80;

  // A record that leaves the hit pipe this few words before its partition leaves the
  // live state may still be queued then, so it may be dropped and counted.
  localparam int QUEUED_WORDS = 14;

  typedef enum {LOG_LANE_WRITE, LOG_TOP_WRITE, LOG_MAP_WRITE, LOG_CORE_RESET, LOG_LANE_RESET} log_kind_e;

  typedef struct {
    log_kind_e   kind;
    int          tick;       // tick index of acceptance, assertion or stop
    int          tick_end;   // release or restart
    int          target;
    int          addr;
    int unsigned data;
  } log_entry_t;

  typedef struct {
    int tick;
    int part;
    int chan;
    int peak;
    int base;
    int emitted;    // stream position of the word that completed the record
    bit queued;     // may be dropped when its partition leaves the live state
  } hit_t;

  // No clock edge for lane words first to first + edges - 1. The word before them
  // waits in the capture flop and is written on the first edge after the stop.
  typedef struct {
    int part;
    int first;
    int edges;
  } stop_t;

  // A sticky error as the partition sets it
  typedef struct {
    int part;
    int tick;
    int bits;
  } error_t;

  // A word as the framer takes it
  typedef struct {
    int tick;        // tick index and word of the stimulus
    int word;
    int index;       // word index from the frame bits
    int label;       // tick index on the partition's own counter
    int epoch;       // resets of the partition before it
    bit live_at;     // partition live at its arrival
    bit alternate_at;
    bit used;
    bit live;        // used as a live word
    bit alternate;   // the same where a two-cycle stop is not seen
  } word_t;

  typedef struct {
    bit [63:0] rec;
    int        tick;
    bit        optional;
  } expect_t;

  typedef struct {
    int tick;
    int tick_end;
    int x;
    int y;
    int total;
  } s2_t;

  typedef struct {
    int tick;
    bit optional;
  } s1_entry_t;

  // FIELDS AND RECORDS
  function automatic int unsigned clip(int unsigned value, int unsigned low, int unsigned high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic bit top_writable(int addr);
    return addr <= TOP_S2_THRESHOLD;
  endfunction

  function automatic int unsigned top_field(int addr, int unsigned data);
    case (addr)
      TOP_CONTROL:      return data & 'hF;
      TOP_S1_WINDOW:    return clip(data & 'h1F, 2, 16);
      TOP_S1_COUNT:     return clip(data & 'h7F, 1, 64);
      TOP_S2_THRESHOLD: return data & 'hFF_FFFF;
      default:          return 0;
    endcase
  endfunction

  function automatic int unsigned top_default(int addr);
    case (addr)
      TOP_CONTROL:      return 'hF;
      TOP_S1_WINDOW:    return 4;
      TOP_S1_COUNT:     return 3;
      TOP_S2_THRESHOLD: return 'hFF_FFFF;
      TOP_ID:           return ID_VALUE;
      default:          return 0;
    endcase
  endfunction

  function automatic bit lane_writable(int addr);
    return addr <= LANE_PULSE_LIMIT;
  endfunction

  function automatic int unsigned lane_field(int addr, int unsigned data);
    if (addr < 16)
      return data & 'h1FFF;
    case (addr)
      LANE_CHANNEL_ENABLE: return data & 'hFFFF;
      LANE_BASELINE_SHIFT: return clip(data & 'hF, 1, 8);
      LANE_BOXCAR_LENGTH:  return clip(data & 'h7F, 8, 64);
      LANE_PULSE_LIMIT:    return clip(data & 'hFFF, 16, 4095);
      default:             return 0;
    endcase
  endfunction

  function automatic int unsigned lane_default(int addr);
    if (addr < 16)
      return 100;
    case (addr)
      LANE_CHANNEL_ENABLE: return 'hFFFF;
      LANE_BASELINE_SHIFT: return 4;
      LANE_BOXCAR_LENGTH:  return 16;
      LANE_PULSE_LIMIT:    return 1024;
      LANE_HIT_WINDOW:     return 4;
      LANE_HIT_FIFO_DEPTH: return 8;
      default:             return 0;
    endcase
  endfunction

  function automatic bit [63:0] s1_record(int unsigned tick, int count, int span);
    return {3'b000, tick, 7'(count), 4'(span), 18'd0};
  endfunction

  function automatic bit [63:0] event_record(int unsigned tick, int x, int y, int drift, bit limit, int count);
    int clipped;
    clipped = (count > 63) ? 63 : count;
    return {1'b1, tick, 4'(x), 4'(y), 16'(drift), limit, 6'(clipped)};
  endfunction

  function automatic bit [63:0] readback_record(int target, int addr, int unsigned data);
    return {3'b010, 18'd0, 3'(target), 8'(addr), data};
  endfunction

  function automatic string describe(bit [63:0] rec);
    if (rec[63])
      return $sformatf("event T=%08h X=%0d Y=%0d drift=%0d limit=%0d count=%0d", rec[62:31], rec[30:27], rec[26:23], rec[22:7], rec[6], rec[5:0]);
    case (rec[63:61])
      3'b000:  return $sformatf("S1 t=%08h n=%0d span=%0d low=%05h", rec[60:29], rec[28:22], rec[21:18], rec[17:0]);
      3'b010:  return $sformatf("readback target=%0d addr=%02h data=%08h", rec[42:40], rec[39:32], rec[31:0]);
      3'b011:  return $sformatf("overflow count=%0d", rec[31:0]);
      default: return $sformatf("unknown %016h", rec);
    endcase
  endfunction

  // MODEL
  class trg_model;
    int          nt;
    int unsigned base;
    bit [11:0]   samples[];     // [(lane * nt + tick) * 16 + channel]
    bit          sync_bits[];   // [(lane * nt + tick) * 4 + word]
    stop_t       stops[$];
    int          frame_bits[$];  // lane words (part * 4 * nt + word number) with a frame bit off word 0

    log_entry_t  top_log[$];
    log_entry_t  lane_log[$];
    log_entry_t  map_log[$];
    log_entry_t  reset_log[$];

    word_t       stream[4][$];
    int          leaves[4][$];  // stream positions at which the partition left the live state
    bit          live[];        // [part * nt + tick] all four words used live
    bit          live_alternate[];
    int          lag[];         // ticks the partition's counter is behind
    bit          unsure_stops;
    int          sync_errors[4];
    int          frame_errors[4];
    int          stops_seen[4];
    int          stops_unsure[4];
    error_t      errors[$];
    int          live_ticks[4][$];

    hit_t        hits[$];
    hit_t        hits_alternate[$];
    int          sums[];        // [(part * nt + tick) * 16 + channel]
    int          sums_alternate[];
    int          merge_drops[4];
    int          hit_count[4];
    s1_entry_t   s1_list[$];
    expect_t     s1_expect[$];
    s2_t         s2_found[$];
    s2_t         s2_alternate[$];
    expect_t     event_expect[$];
    string       problems[$];

    function new(int ticks, int unsigned first_tick);
      nt = ticks;
      base = first_tick;
      samples = new[4 * nt * 16];
      sync_bits = new[4 * nt * 4];
      live = new[4 * nt];
      live_alternate = new[4 * nt];
      lag = new[4 * nt];
      sums = new[4 * nt * 16];
      sums_alternate = new[4 * nt * 16];
    endfunction

    function int sample_index(int lane, int tick, int chan);
      return (lane * nt + tick) * 16 + chan;
    endfunction

    function int sync_index(int lane, int tick, int word);
      return (lane * nt + tick) * 4 + word;
    endfunction

    // LOGGING
    function void log_write(int target, int addr, int unsigned data, int tick);
      log_entry_t entry;
      entry.tick = tick;
      entry.tick_end = tick;
      entry.target = target;
      entry.addr = addr;
      entry.data = data;
      if (target < 4) begin
        entry.kind = LOG_LANE_WRITE;
        lane_log.push_back(entry);
      end else if (target == TARGET_TOP) begin
        entry.kind = LOG_TOP_WRITE;
        top_log.push_back(entry);
      end else if (target == TARGET_MAP) begin
        entry.kind = LOG_MAP_WRITE;
        map_log.push_back(entry);
      end
    endfunction

    function void log_stop(int part, int first, int edges);
      stop_t stop;
      stop.part = part;
      stop.first = first;
      stop.edges = edges;
      stops.push_back(stop);
    endfunction

    function void log_frame(int part, int word_number);
      frame_bits.push_back(part * 4 * nt + word_number);
    endfunction

    function void log_interval(log_kind_e kind, int target, int first, int last);
      log_entry_t entry;
      entry.kind = kind;
      entry.target = target;
      entry.tick = first;
      entry.tick_end = last;
      entry.addr = 0;
      entry.data = 0;
      reset_log.push_back(entry);
    endfunction

    // CONFIGURATION LOOKUP
    function int last_core_reset(int tick);
      int found;
      found = -1;
      foreach (reset_log[i])
        if (reset_log[i].kind == LOG_CORE_RESET && reset_log[i].tick <= tick && reset_log[i].tick > found)
          found = reset_log[i].tick;
      return found;
    endfunction

    function int unsigned top_value(int addr, int tick);
      int unsigned value;
      int reset_tick;
      value = top_default(addr);
      reset_tick = last_core_reset(tick);
      foreach (top_log[i])
        if (top_log[i].addr == addr && top_log[i].tick <= tick && top_log[i].tick >= reset_tick && top_writable(addr))
          value = top_field(addr, top_log[i].data);
      return value;
    endfunction

    function int unsigned map_value(int addr, int tick);
      int unsigned value;
      value = 0;
      foreach (map_log[i])
        if (map_log[i].addr == addr && map_log[i].tick <= tick)
          value = map_log[i].data;
      return value;
    endfunction

    // FRAMING AND LIVE STATE
    function bit in_reset(int part, int tick);
      foreach (reset_log[i])
        if ((reset_log[i].kind == LOG_CORE_RESET || (reset_log[i].kind == LOG_LANE_RESET && reset_log[i].target == part))
            && tick >= reset_log[i].tick && tick <= reset_log[i].tick_end)
          return 1;
      return 0;
    endfunction

    function void log_error(int part, int tick, int bits);
      error_t entry;
      entry.part = part;
      entry.tick = tick;
      entry.bits = bits;
      errors.push_back(entry);
    endfunction

    // The partition's framer over its own word stream. A live partition leaves the
    // live state at a frame error and before the first word after a gap of three
    // lane cycles or more. A gap of two is seen or not depending on the phase, so
    // the alternate reading leaves only at the frame error that follows it.
    function void run_framing();
      int words;
      bit lost[];
      int gap[];
      bit extra[];
      words = 4 * nt;
      lost = new[4 * words];
      gap = new[4 * words];
      extra = new[4 * words];
      foreach (frame_bits[i])
        if (frame_bits[i] >= 0 && frame_bits[i] < 4 * words)
          extra[frame_bits[i]] = 1;
      foreach (stops[i]) begin
        for (int n = stops[i].first; n < stops[i].first + stops[i].edges && n < words; n++)
          lost[stops[i].part * words + n] = 1;
        if (stops[i].first >= 1 && stops[i].first <= words)
          gap[stops[i].part * words + stops[i].first - 1] += stops[i].edges;
      end
      unsure_stops = 0;
      errors.delete();

      for (int part = 0; part < 4; part++) begin
        bit          framed;
        int          index;
        bit          is_live;
        bit          alternate_live;
        bit          pending_live;
        bit          have_previous;
        bit          slipped;
        int unsigned previous_code;
        int          previous_frames;
        int          frames;
        int          code_left;
        int unsigned code;
        int          code_end;       // stream position of the last code bit
        int          mark_tick;
        int          mark_frames;
        int unsigned join_code;
        int          join_frames;
        int          epoch;
        bit          was_down;
        int          offset;
        int          mark_offset;
        framed = 0;
        index = 0;
        is_live = 0;
        alternate_live = 0;
        pending_live = 0;
        have_previous = 0;
        slipped = 0;
        previous_code = 0;
        previous_frames = 0;
        frames = 0;
        code_left = 0;
        code = 0;
        code_end = -8;
        mark_tick = 0;
        mark_frames = 0;
        join_code = 0;
        join_frames = 0;
        epoch = 0;
        was_down = 0;
        offset = 0;
        mark_offset = 0;
        sync_errors[part] = 0;
        frame_errors[part] = 0;
        stops_seen[part] = 0;
        stops_unsure[part] = 0;
        stream[part].delete();
        leaves[part].delete();
        live_ticks[part].delete();

        for (int n = 0; n < words; n++) begin
          int  tick;
          int  word;
          bit  frame;
          bit  error;
          bit  sync;
          bit  leave;
          int  missing;
          word_t taken;
          tick = n / 4;
          word = n % 4;

          // resets
          if (in_reset(part, tick)) begin
            if (!was_down)
              epoch++;
            was_down = 1;
            framed = 0;
            is_live = 0;
            alternate_live = 0;
            pending_live = 0;
            have_previous = 0;
            slipped = 0;
            code_left = 0;
            frames = 0;
            continue;
          end
          was_down = 0;
          if (lost[part * words + n])
            continue;

          // stop detector
          // Three edges missing within 15 lane cycles leave 12 writes in a
          // window of 16 core cycles, which counts as a stop too.
          leave = 0;
          missing = 0;
          if (gap[part * words + n] >= 1)
            for (int k = n + gap[part * words + n] - 14; k <= n + gap[part * words + n]; k++)
              if (k >= 0 && k < words)
                missing += lost[part * words + k];
          if (gap[part * words + n] >= 2 || missing >= 3) begin
            if (is_live) begin
              leave = 1;
              if (gap[part * words + n] >= 3 || missing >= 3) begin
                stops_seen[part]++;
                alternate_live = 0;
                log_error(part, tick, 'h8);
              end else begin
                stops_unsure[part]++;
                unsure_stops = 1;
              end
            end else begin
              slipped = 1;
              if (alternate_live && (gap[part * words + n] >= 3 || missing >= 3)) begin
                stops_seen[part]++;
                alternate_live = 0;
                log_error(part, tick, 'h8);
              end
            end
          end

          // frame bit
          frame = (word == 0) || extra[part * words + n];
          if (!framed && !frame)
            continue;
          error = framed && (frame != (index == 3));
          index = (!framed || frame) ? 0 : index + 1;
          framed = 1;
          if (error) begin
            frame_errors[part]++;
            log_error(part, tick, 'h2);
            if (is_live)
              leave = 1;
            else
              slipped = 1;
            alternate_live = 0;
          end
          if (leave) begin
            is_live = 0;
            pending_live = 0;
            have_previous = 0;
            if (stream[part].size() - code_end <= 2)
              problems.push_back($sformatf("partition %0d leaves the live state too close to the check of the code of tick index %0d",
                                           part, mark_tick));
            leaves[part].push_back(stream[part].size());
          end

          // frame count and joining
          if (index == 0) begin
            frames++;
            if (pending_live) begin
              is_live = 1;
              alternate_live = 1;
              pending_live = 0;
              offset = tick - int'(join_code + int'(frames - join_frames) - base);
              live_ticks[part].push_back(tick);
            end
          end

          // marks and codes
          sync = sync_bits[sync_index(part, tick, word)];
          if (code_left > 0) begin
            code = {code[30:0], sync};
            code_left--;
            if (code_left == 0 && alternate_live != is_live)
              problems.push_back($sformatf("partition %0d: a code ends while a two-cycle stop may or may not be seen", part));
            if (code_left == 0)
              code_end = stream[part].size();
            if (code_left == 0 && is_live) begin
              if (code != base + int'(mark_tick - mark_offset))
                sync_errors[part]++;
            end else if (code_left == 0) begin
              if (have_previous && code == previous_code + int'(mark_frames - previous_frames)) begin
                if (slipped)
                  problems.push_back($sformatf("partition %0d joins at the mark of tick index %0d across a slip while it was not live",
                                               part, mark_tick));
                pending_live = 1;
                join_code = code;
                join_frames = mark_frames;
              end
              have_previous = 1;
              slipped = 0;
              previous_code = code;
              previous_frames = mark_frames;
            end
          end else if (index == 0 && sync) begin
            code_left = 32;
            code = 0;
            mark_tick = tick;
            mark_frames = frames;
            mark_offset = offset;
          end

          taken.tick = tick;
          taken.word = word;
          taken.index = index;
          taken.label = tick - offset;
          taken.epoch = epoch;
          taken.live_at = is_live;
          taken.alternate_at = alternate_live;
          taken.used = 0;
          taken.live = 0;
          taken.alternate = 0;
          stream[part].push_back(taken);
        end

        // A word is used once the two words behind it are taken, and used live only
        // if the partition was live all that time.
        for (int i = 0; i + 2 < stream[part].size(); i++) begin
          if (stream[part][i + 2].epoch != stream[part][i].epoch)
            continue;
          stream[part][i].used = 1;
          stream[part][i].live = stream[part][i].live_at && stream[part][i + 1].live_at && stream[part][i + 2].live_at;
          stream[part][i].alternate = stream[part][i].alternate_at && stream[part][i + 1].alternate_at
                                      && stream[part][i + 2].alternate_at;
        end
        for (int tick = 0; tick < nt; tick++) begin
          live[part * nt + tick] = 0;
          live_alternate[part * nt + tick] = 0;
          lag[part * nt + tick] = 0;
        end
        for (int i = 0; i + 3 < stream[part].size(); i++) begin
          bit whole;
          bit whole_alternate;
          whole = 1;
          whole_alternate = 1;
          for (int k = 0; k < 4; k++) begin
            word_t taken;
            taken = stream[part][i + k];
            if (taken.tick != stream[part][i].tick || taken.word != k || taken.index != k) begin
              whole = 0;
              whole_alternate = 0;
            end
            whole &= taken.live;
            whole_alternate &= taken.alternate;
          end
          if (whole || whole_alternate) begin
            live[part * nt + stream[part][i].tick] = whole;
            live_alternate[part * nt + stream[part][i].tick] = whole_alternate;
            lag[part * nt + stream[part][i].tick] = stream[part][i].tick - stream[part][i].label;
          end
        end
      end
    endfunction

    // CHANNEL PROCESSING AND SLOW SUMS
    // Words are processed in the order the framer uses them, with the word index it
    // gave them, so that a word taken for another after a stop lands where it does
    // in the partition.
    function void run_channels(bit alternate);
      if (alternate)
        hits_alternate.delete();
      else
        hits.delete();
      for (int part = 0; part < 4; part++) begin
        int threshold[16];
        int unsigned enable;
        int shift;
        int length;
        int pulse_limit;
        int baseline[16];
        int previous[16];
        int epoch[16];
        bit in_pulse[16];
        int start[16];
        int peak[16];
        int start_base[16];
        int clear_tick;
        int config_tick;
        bit was_live;
        int log_next;

        for (int chan = 0; chan < 16; chan++) begin
          threshold[chan] = lane_default(LANE_THRESHOLD);
          baseline[chan] = 0;
          previous[chan] = 0;
          epoch[chan] = -1;
          in_pulse[chan] = 0;
          start[chan] = 0;
          peak[chan] = 0;
          start_base[chan] = 0;
        end
        enable = lane_default(LANE_CHANNEL_ENABLE);
        shift = lane_default(LANE_BASELINE_SHIFT);
        length = lane_default(LANE_BOXCAR_LENGTH);
        pulse_limit = lane_default(LANE_PULSE_LIMIT);
        clear_tick = 0;
        config_tick = -1;
        was_live = 0;
        log_next = 0;
        if (!alternate)
          hit_count[part] = 0;
        for (int i = 0; i < nt * 16; i++)
          if (alternate)
            sums_alternate[part * nt * 16 + i] = 0;
          else
            sums[part * nt * 16 + i] = 0;

        foreach (stream[part][position]) begin
          word_t taken;
          bit    is_live;
          taken = stream[part][position];
          if (!taken.used)
            continue;
          is_live = alternate ? taken.alternate : taken.live;

          // configuration, from the first word of each tick
          if (taken.tick != config_tick) begin
            foreach (reset_log[i])
              if (reset_log[i].kind == LOG_CORE_RESET && reset_log[i].tick > config_tick && reset_log[i].tick <= taken.tick) begin
                for (int chan = 0; chan < 16; chan++)
                  threshold[chan] = lane_default(LANE_THRESHOLD);
                enable = lane_default(LANE_CHANNEL_ENABLE);
                shift = lane_default(LANE_BASELINE_SHIFT);
                length = lane_default(LANE_BOXCAR_LENGTH);
                pulse_limit = lane_default(LANE_PULSE_LIMIT);
              end
            while (log_next < lane_log.size() && lane_log[log_next].tick <= taken.tick) begin
              log_entry_t entry;
              entry = lane_log[log_next];
              log_next++;
              if (entry.target != part || !lane_writable(entry.addr))
                continue;
              if (entry.addr < 16)
                threshold[entry.addr] = lane_field(entry.addr, entry.data);
              else if (entry.addr == LANE_CHANNEL_ENABLE)
                enable = lane_field(entry.addr, entry.data);
              else if (entry.addr == LANE_BASELINE_SHIFT)
                shift = lane_field(entry.addr, entry.data);
              else if (entry.addr == LANE_PULSE_LIMIT)
                pulse_limit = lane_field(entry.addr, entry.data);
              else if (entry.addr == LANE_BOXCAR_LENGTH) begin
                length = lane_field(entry.addr, entry.data);
                clear_tick = taken.tick;
              end
            end
            config_tick = taken.tick;
          end
          if (is_live && !was_live)
            clear_tick = taken.tick;
          was_live = is_live;

          for (int j = 0; j < 4; j++) begin
            int chan;
            int x;
            int b;
            int dsum;
            int label;
            chan = 4 * taken.index + j;
            label = taken.label;
            x = samples[sample_index(part, taken.tick, 4 * taken.word + j)];
            if (epoch[chan] != taken.epoch) begin
              epoch[chan] = taken.epoch;
              baseline[chan] = x << 8;
              previous[chan] = x;
              in_pulse[chan] = 0;
              b = x;
            end else begin
              b = baseline[chan] >>> 8;
              dsum = (x - b) + (previous[chan] - b);
              if (!is_live) begin
                in_pulse[chan] = 0;
                baseline[chan] = baseline[chan] + (((x << 8) - baseline[chan]) >>> shift);
              end else if (!in_pulse[chan]) begin
                if (enable[chan] && dsum > threshold[chan]) begin
                  in_pulse[chan] = 1;
                  start[chan] = label;
                  peak[chan] = dsum;
                  start_base[chan] = b;
                end else begin
                  baseline[chan] = baseline[chan] + (((x << 8) - baseline[chan]) >>> shift);
                end
              end else begin
                int age;
                age = label - start[chan];
                if (age <= 3 && dsum > peak[chan])
                  peak[chan] = dsum;
                if (age == 4) begin
                  hit_t hit;
                  hit.tick = start[chan];
                  hit.part = part;
                  hit.chan = chan;
                  hit.peak = (peak[chan] < 0) ? 0 : ((peak[chan] > 16383) ? 16383 : peak[chan]);
                  hit.base = start_base[chan];
                  hit.emitted = position;
                  hit.queued = 0;
                  foreach (leaves[part][k])
                    if (leaves[part][k] > position && leaves[part][k] <= position + QUEUED_WORDS)
                      hit.queued = 1;
                  if (alternate)
                    hits_alternate.push_back(hit);
                  else begin
                    hits.push_back(hit);
                    hit_count[part]++;
                  end
                end
                if (age >= pulse_limit) begin
                  in_pulse[chan] = 0;
                  baseline[chan] = x << 8;
                end else if (age >= 4 && dsum <= threshold[chan]) begin
                  in_pulse[chan] = 0;
                end
              end
              previous[chan] = x;
            end

            // slow sum of a live word
            if (is_live) begin
              int running;
              int first;
              int value;
              running = 0;
              first = taken.tick - length + 1;
              if (first < clear_tick)
                first = clear_tick;
              for (int older = first; older <= taken.tick; older++)
                running += samples[sample_index(part, older, chan)];
              value = running - length * b;
              if (value < 0)
                value = 0;
              if (value > 262143)
                value = 262143;
              if (alternate)
                sums_alternate[(part * nt + taken.tick) * 16 + chan] = value;
              else
                sums[(part * nt + taken.tick) * 16 + chan] = value;
            end
          end
        end
      end
    endfunction

    // S1 COUNTER
    function bit near_core_reset(int tick, int guard);
      foreach (reset_log[i])
        if (reset_log[i].kind == LOG_CORE_RESET && tick <= reset_log[i].tick && tick >= reset_log[i].tick - guard)
          return 1;
      return 0;
    endfunction

    // One pass of the S1 counter over the hits, with or without the records that
    // may have been dropped at a leave of the live state.
    function void s1_pass(bit with_queued, ref expect_t found[$], ref s1_entry_t listed_out[$]);
      int count_at[];
      int order[];
      int offset[];
      hit_t window[$];
      int previous_tick;

      count_at = new[nt + 1];
      offset = new[nt + 1];
      order = new[hits.size()];
      foreach (hits[i])
        count_at[hits[i].tick + 1]++;
      for (int tick = 1; tick <= nt; tick++)
        count_at[tick] += count_at[tick - 1];
      foreach (offset[i])
        offset[i] = count_at[i];
      foreach (hits[i]) begin
        order[offset[hits[i].tick]] = i;
        offset[hits[i].tick]++;
      end

      for (int part = 0; part < 4; part++)
        merge_drops[part] = 0;
      previous_tick = -1;

      for (int tick = 0; tick < nt; tick++) begin
        int first;
        int last;
        int width;
        int needed;
        int unsigned mask;
        int count_before;
        int count_after;
        int earliest;
        bit seen[64];
        first = count_at[tick];
        last = count_at[tick + 1];
        if (first == last)
          continue;

        foreach (reset_log[i])
          if (reset_log[i].kind == LOG_CORE_RESET && reset_log[i].tick > previous_tick && reset_log[i].tick < tick)
            window.delete();
        previous_tick = tick;

        width = top_value(TOP_S1_WINDOW, tick + HIT_LAG);
        needed = top_value(TOP_S1_COUNT, tick + HIT_LAG);
        mask = top_value(TOP_CONTROL, tick + HIT_LAG);

        while (window.size() > 0 && window[0].tick < tick - 16)
          void'(window.pop_front());
        foreach (seen[i])
          seen[i] = 0;
        earliest = tick;
        foreach (window[i])
          if (window[i].tick > tick - width) begin
            seen[window[i].part * 16 + window[i].chan] = 1;
            if (window[i].tick < earliest)
              earliest = window[i].tick;
          end
        count_before = 0;
        foreach (seen[i])
          count_before += seen[i];

        count_after = count_before;
        for (int position = first; position < last; position++) begin
          hit_t hit;
          hit = hits[order[position]];
          if (hit.queued && !with_queued)
            continue;
          if (!mask[hit.part]) begin
            merge_drops[hit.part]++;
            continue;
          end
          if (!seen[hit.part * 16 + hit.chan]) begin
            seen[hit.part * 16 + hit.chan] = 1;
            count_after++;
          end
          window.push_back(hit);
        end

        if (count_before < needed && count_after >= needed) begin
          expect_t entry;
          s1_entry_t listed;
          entry.rec = s1_record(base + tick, needed, tick - earliest);
          entry.tick = tick;
          entry.optional = near_core_reset(tick, RESET_S1_GUARD);
          found.push_back(entry);
          listed.tick = tick;
          listed.optional = entry.optional;
          listed_out.push_back(listed);
        end
      end
    endfunction

    // An S1 that one pass gives and the other does not, or gives otherwise, is
    // optional. Queued records lie far enough apart that each changes S1s near it only.
    function void run_s1();
      expect_t   all_found[$];
      expect_t   certain_found[$];
      s1_entry_t all_listed[$];
      s1_entry_t certain_listed[$];
      int        next;
      s1_pass(0, certain_found, certain_listed);
      s1_pass(1, all_found, all_listed);
      s1_expect.delete();
      s1_list = all_listed;
      next = 0;
      foreach (all_found[i]) begin
        expect_t entry;
        while (next < certain_found.size() && certain_found[next].tick < all_found[i].tick) begin
          entry = certain_found[next];
          entry.optional = 1;
          s1_expect.push_back(entry);
          next++;
        end
        entry = all_found[i];
        if (next < certain_found.size() && certain_found[next].tick == entry.tick) begin
          if (certain_found[next].rec != entry.rec) begin
            expect_t other;
            other = certain_found[next];
            other.optional = 1;
            entry.optional = 1;
            s1_expect.push_back(other);
          end
          next++;
        end else begin
          entry.optional = 1;
        end
        s1_list[i].optional = entry.optional;
        s1_expect.push_back(entry);
      end
      while (next < certain_found.size()) begin
        expect_t entry;
        entry = certain_found[next];
        entry.optional = 1;
        s1_expect.push_back(entry);
        next++;
      end
    endfunction

    // S2 FINDER
    // The finder counts a partition's sums only once its hit_live is up, which
    // is after the slow sum of its first live word.
    function bit goes_live(int part, int tick);
      foreach (live_ticks[part][i])
        if (live_ticks[part][i] == tick)
          return 1;
      return 0;
    endfunction

    function void run_s2(bit alternate);
      bit in_pulse;
      s2_t best;
      in_pulse = 0;
      if (alternate)
        s2_alternate.delete();
      else
        s2_found.delete();
      for (int tick = 0; tick < nt; tick++) begin
        int tile[64];
        int unsigned threshold;
        int unsigned mask;
        int total;
        int largest;
        bit any_reset;
        any_reset = 0;
        foreach (reset_log[i])
          if (reset_log[i].kind == LOG_CORE_RESET && tick >= reset_log[i].tick && tick <= reset_log[i].tick_end)
            any_reset = 1;
        if (any_reset) begin
          in_pulse = 0;
          continue;
        end
        threshold = top_value(TOP_S2_THRESHOLD, tick + SUM_LAG);
        mask = top_value(TOP_CONTROL, tick + SUM_LAG);
        total = 0;
        largest = 0;
        for (int chan = 0; chan < 64; chan++) begin
          int part;
          int index;
          part = chan / 16;
          index = part * nt + tick;
          tile[chan] = 0;
          if (mask[part] && (alternate ? live_alternate[index] : live[index]) && !goes_live(part, tick))
            tile[chan] = alternate ? sums_alternate[index * 16 + chan % 16] : sums[index * 16 + chan % 16];
          total += tile[chan];
          if (tile[chan] > tile[largest])
            largest = chan;
        end

        if (in_pulse && total <= threshold) begin
          best.tick_end = tick;
          if (alternate)
            s2_alternate.push_back(best);
          else
            s2_found.push_back(best);
          in_pulse = 0;
        end else if ((!in_pulse && total > threshold) || (in_pulse && total > best.total)) begin
          longint m0;
          longint mx;
          longint my;
          int cx;
          int cy;
          in_pulse = 1;
          cx = largest % 8;
          cy = largest / 8;
          m0 = 0;
          mx = 0;
          my = 0;
          for (int y = cy - 1; y <= cy + 1; y++)
            for (int x = cx - 1; x <= cx + 1; x++)
              if (x >= 0 && x < 8 && y >= 0 && y < 8) begin
                m0 += tile[y * 8 + x];
                mx += tile[y * 8 + x] * x;
                my += tile[y * 8 + x] * y;
              end
          best.tick = tick;
          best.total = total;
          best.x = int'((4 * mx + m0) / (2 * m0));
          best.y = int'((4 * my + m0) / (2 * m0));
        end
      end
    endfunction

    // A two-cycle stop may or may not be seen. The stimulus must give the same hits
    // and S2s either way.
    function void check_alternate();
      bit same;
      same = hits.size() == hits_alternate.size();
      for (int i = 0; same && i < hits.size(); i++)
        same = hits[i].tick == hits_alternate[i].tick && hits[i].part == hits_alternate[i].part
               && hits[i].chan == hits_alternate[i].chan;
      if (!same)
        problems.push_back("the hits depend on whether a two-cycle stop is seen");
      same = s2_found.size() == s2_alternate.size();
      for (int i = 0; same && i < s2_found.size(); i++)
        same = s2_found[i].tick == s2_alternate[i].tick && s2_found[i].x == s2_alternate[i].x
               && s2_found[i].y == s2_alternate[i].y && s2_found[i].tick_end == s2_alternate[i].tick_end;
      if (!same)
        problems.push_back("the S2s depend on whether a two-cycle stop is seen");
    endfunction

    // PAIRING
    function void walk(s2_t s2, int newest_allowed, int reset_tick, int dmin, int dmax,
                       output int best_tick, output int candidates, output bit limit);
      int listed[$];
      int valid;
      int reads;
      best_tick = -1;
      candidates = 0;
      limit = 0;
      foreach (s1_list[i])
        if (s1_list[i].tick > reset_tick && s1_list[i].tick <= newest_allowed)
          listed.push_back(s1_list[i].tick);
      while (listed.size() > 256)
        void'(listed.pop_front());
      valid = listed.size();
      reads = 0;
      for (int i = valid - 1; i >= 0; i--) begin
        int drift;
        reads++;
        drift = s2.tick - listed[i];
        if (drift < 0)
          continue;
        if (drift > dmax)
          return;
        if (drift >= dmin) begin
          if (best_tick < 0)
            best_tick = listed[i];
          candidates++;
        end
      end
      limit = (valid == 256);
    endfunction

    function void run_pairing();
      foreach (s2_found[i]) begin
        s2_t s2;
        int unsigned entry;
        int dmin;
        int dmax;
        int reset_tick;
        int low_best;
        int low_count;
        bit low_limit;
        int high_best;
        int high_count;
        bit high_limit;
        expect_t expected;
        s2 = s2_found[i];
        entry = map_value(s2.y * 16 + s2.x, s2.tick_end);
        dmin = entry[15:0];
        dmax = entry[31:16];
        reset_tick = last_core_reset(s2.tick_end);
        walk(s2, s2.tick - dmin, reset_tick, dmin, dmax, low_best, low_count, low_limit);
        walk(s2, s2.tick_end + WALK_START_SPAN, reset_tick, dmin, dmax, high_best, high_count, high_limit);
        // On a full list a walk that runs to the count can be cut short by new S1s,
        // so only a clipped count is certain there.
        if (low_best != high_best || (low_count != high_count && (low_count < 63 || high_count < 63)) || low_limit != high_limit
            || (low_limit && low_count < 63))
          problems.push_back($sformatf("event of the S2 at tick index %0d depends on when its walk starts", s2.tick));
        expected.rec = event_record(base + s2.tick, s2.x, s2.y, (low_best < 0) ? 0 : s2.tick - low_best, low_limit, low_count);
        expected.tick = s2.tick;
        expected.optional = near_core_reset(s2.tick_end, RESET_S2_GUARD);
        event_expect.push_back(expected);
      end
    endfunction

    // STIMULUS GUARDS
    function void check_guards();
      foreach (top_log[i]) begin
        int tick;
        tick = top_log[i].tick;
        if (top_log[i].addr == TOP_S1_WINDOW || top_log[i].addr == TOP_S1_COUNT || top_log[i].addr == TOP_CONTROL)
          foreach (hits[j])
            if (hits[j].tick >= tick - HIT_GUARD_BEFORE && hits[j].tick <= tick + HIT_GUARD_AFTER)
              problems.push_back($sformatf("hit at tick index %0d too close to the write of top register %0d at %0d", hits[j].tick, top_log[i].addr, tick));
      end
    endfunction

    function void run();
      run_framing();
      run_channels(0);
      run_s1();
      run_s2(0);
      if (unsure_stops) begin
        run_channels(1);
        run_s2(1);
        check_alternate();
      end
      run_pairing();
      check_guards();
    endfunction
  endclass

endpackage
