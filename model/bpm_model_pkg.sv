// Chervil-BPM reference model

package bpm_model_pkg;

  // Sizes
  localparam int GAIN_WIDTH = 16;
  localparam int GAIN_MAX = (1 << GAIN_WIDTH) - 1;
  localparam int LANES = 4;
  localparam int BUCKETS = 324;
  localparam int TABLE_ENTRIES = 512;
  localparam int PM_ENTRIES = 2048;
  localparam int MASK_WORDS = 16;
  localparam int HEADER_BYTES = 8;
  localparam int STREAM_BYTES = HEADER_BYTES + 12 * BUCKETS;
  localparam int MIN_TURNS_REG = 15;

  // Model bookkeeping
  localparam int HISTORY_TURNS = 256;
  localparam int READ_HISTORY = 64;
  localparam int DROP_STEPS = 9;

  // A write is uncertain at a reset when it lies this close to it
  localparam int RESET_WINDOW = 40;

  // Fixed values
  localparam bit [31:0] CHIP_ID = 32'h42504D01;
  localparam bit [31:0] LFSR_TAPS = 32'h80200003;

  // Register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_TURNS = 'h03;
  localparam int REG_KX = 'h04;
  localparam int REG_KY = 'h05;
  localparam int REG_PILOT_REF = 'h06;
  localparam int REG_LMS_STEP = 'h07;
  localparam int REG_LMS = 'h08;
  localparam int REG_PM_POST = 'h09;
  localparam int REG_PM_SELECT = 'h0A;
  localparam int REG_PM_THRESHOLD = 'h0B;
  localparam int REG_PM_STATUS = 'h0C;
  localparam int REG_PM_ARM = 'h0D;
  localparam int REG_TBL_ADDR = 'h10;
  localparam int REG_TBL_WDATA = 'h11;
  localparam int REG_TBL_CMD = 'h12;
  localparam int REG_TBL_RDATA = 'h13;
  localparam int REG_TBL_RDATA_HI = 'h14;
  localparam int REG_TBL_STATUS = 'h15;
  localparam int REG_PILOT_MASK = 'h20;
  localparam int REG_MBIST_CTRL = 'h30;
  localparam int REG_MBIST_STATUS = 'h31;
  localparam int REG_MBIST_FAIL = 'h38;
  localparam int REG_STREAM_SEQ = 'h40;

  // Register bits
  localparam int CTRL_ACC = 0;
  localparam int CTRL_LMS = 1;
  localparam int CTRL_PM = 2;
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_MARKER_ERROR = 1;
  localparam int STATUS_MARKER_MISSING = 2;
  localparam int STATUS_ACCUMULATING = 3;
  localparam int STATUS_STREAMING = 4;
  localparam int STATUS_TBL_BUSY = 5;
  localparam int STATUS_TBL_ERROR = 6;
  localparam int STATUS_MBIST_RUNNING = 7;

  // Requests that the bench places on a bucket of a turn
  localparam int REQUEST_WRITE = 1;
  localparam int REQUEST_DROP = 2;

  typedef struct {
    longint    step;
    int        lane;
    int        entry;
    bit [31:0] old_word;
    bit        old_known;
    bit [31:0] new_word;
    bit        from_spi;
  } table_write_t;

  typedef struct {
    int        kind;
    int        lane;
    int        entry;
    int        turn;
    bit [31:0] word;
  } request_t;

  typedef struct {
    int x;
    int y;
    int s;
  } position_t;

  // Clamp a value to a range
  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Gain apply
  function automatic int gained_sample(int sample, int gain);
    longint product;
    product = (longint'(sample) * longint'(gain) + (longint'(1) << (GAIN_WIDTH - 3))) >>> (GAIN_WIDTH - 2);
    return int'(clamp(product, 0, 16383));
  endfunction

  // Galois LFSR, one step to the right
  function automatic bit [31:0] lfsr_next(bit [31:0] value);
    bit [31:0] shifted;
    shifted = value >> 1;
    if (value[0]) shifted = shifted ^ LFSR_TAPS;
    return shifted;
  endfunction

  function automatic bit [31:0] lfsr_reset_value(int lane);
    return 32'(lane + 1);
  endfunction

  // Field limits of the LMS register
  function automatic int lms_shift(bit [31:0] lms);
    return lms[4:0] > 16 ? 16 : int'(lms[4:0]);
  endfunction

  function automatic int lms_k(bit [31:0] lms);
    return lms[11:8] > 11 ? 11 : int'(lms[11:8]);
  endfunction

  // Table word fields
  function automatic int word_mean(bit [31:0] word);
    return int'(word[31:20]);
  endfunction

  function automatic int word_gain(bit [31:0] word);
    return int'(word[GAIN_WIDTH-1:0]);
  endfunction

  function automatic bit [31:0] make_word(int mean, int gain);
    bit [31:0] word;
    word = 0;
    word[31:20] = 12'(mean);
    word[GAIN_WIDTH-1:0] = GAIN_WIDTH'(gain);
    return word;
  endfunction

  // Pilot mean and LMS gain update of one table word, with the advanced LFSR value
  function automatic bit [31:0] pilot_update(bit [31:0] word, int sample, bit [31:0] lfsr, int k, int shift,
                                             int reference, int step);
    int mean;
    int gain;
    int mean_dither;
    longint gain_dither;
    int mean_new;
    longint product;
    longint reduced;
    longint error;
    longint delta;
    longint gain_new;

    mean = word_mean(word);
    gain = word_gain(word);
    mean_dither = int'(lfsr[10:0]) & ((1 << k) - 1);
    gain_dither = longint'(lfsr[31:16]) & ((longint'(1) << shift) - 1);

    // Pilot mean
    mean_new = mean + ((sample - mean + mean_dither) >>> k);

    // Error against the reference
    product = longint'(gain) * longint'(mean_new);
    reduced = (product + (longint'(1) << (GAIN_WIDTH - 5))) >> (GAIN_WIDTH - 4);
    error = longint'(reference) - reduced;

    // Gain step
    delta = longint'(step) * error;
    gain_new = clamp(longint'(gain) + ((delta + gain_dither) >>> shift), 0, GAIN_MAX);
    return make_word(mean_new, int'(gain_new));
  endfunction

  // Reciprocal seed
  function automatic int seed_value(int index);
    return (524288 + 129 + 2 * index) / (258 + 4 * index);
  endfunction

  // Position of one bucket from its gained samples
  function automatic position_t position(int a, int b, int c, int d, int kx, int ky);
    position_t result;
    int dx;
    int dy;
    int shift;
    int normal;
    longint dx_normal;
    longint dy_normal;
    longint seed;
    longint product;
    longint correction;
    longint reciprocal;
    longint x_ratio;
    longint y_ratio;

    result.s = a + b + c + d;
    result.x = 0;
    result.y = 0;
    if (result.s == 0) return result;
    dx = (a + d) - (b + c);
    dy = (a + b) - (c + d);

    // Normalize
    shift = 0;
    while (((result.s << shift) & 'h8000) == 0) shift++;
    normal = result.s << shift;
    dx_normal = longint'(dx) * (longint'(1) << shift);
    dy_normal = longint'(dy) * (longint'(1) << shift);

    // Seed and one Newton step
    seed = seed_value((normal >> 9) & 63);
    product = longint'(normal) * seed;
    correction = ((longint'(1) << 27) - product) >> 9;
    reciprocal = (seed * correction) >> 11;

    // Ratios and scaling
    x_ratio = clamp((dx_normal * reciprocal + 65536) >>> 17, -32768, 32767);
    y_ratio = clamp((dy_normal * reciprocal + 65536) >>> 17, -32768, 32767);
    result.x = int'(clamp((x_ratio * kx + 16384) >>> 15, -32768, 32767));
    result.y = int'(clamp((y_ratio * ky + 16384) >>> 15, -32768, 32767));
    return result;
  endfunction

  // Post-mortem fill average
  function automatic int fill_average(longint sum, int count);
    longint magnitude;
    longint average;
    if (count == 0) return -32768;
    magnitude = sum < 0 ? -sum : sum;
    average = magnitude / count;
    if (sum < 0) average = -average;
    return int'(clamp(average, -32767, 32767));
  endfunction

  // Bucket counter as the capture unit keeps it
  class bucket_counter;
    bit locked;
    int bucket;
    int turn;
    bit restart;
    bit missing;

    function new();
      locked = 0;
      bucket = 0;
      turn = -1;
      restart = 0;
      missing = 0;
    endfunction

    function void reset();
      locked = 0;
      bucket = 0;
      restart = 0;
      missing = 0;
    endfunction

    // Count one taken bucket
    function void step(bit marker);
      restart = 0;
      missing = 0;
      if (marker && !locked) begin
        locked = 1;
        bucket = 0;
        turn++;
      end else if (marker) begin
        restart = (bucket != BUCKETS - 1);
        bucket = 0;
        turn++;
      end else begin
        bucket = (bucket + 1) % BUCKETS;
        if (locked && bucket == 0) begin
          missing = 1;
          turn++;
        end
      end
    endfunction
  endclass

  // Chip model at bucket level
  class bpm_model;
    bucket_counter counter;

    // Tables and dither
    bit [31:0] gain_word [LANES][TABLE_ENTRIES];
    bit        gain_known [LANES][TABLE_ENTRIES];
    bit [31:0] gain_other [LANES][TABLE_ENTRIES];
    bit        gain_uncertain [LANES][TABLE_ENTRIES];
    bit [31:0] lfsr [LANES];
    int        updates [LANES];

    // Registers
    bit [31:0] ctrl;
    bit [31:0] turns_reg;
    bit [31:0] kx;
    bit [31:0] ky;
    bit [31:0] pilot_ref;
    bit [31:0] lms_step;
    bit [31:0] lms;
    bit [31:0] pm_select;
    bit [31:0] pm_threshold;
    bit [31:0] pilot_mask [MASK_WORDS];
    bit        marker_error;
    bit        marker_missing;

    // Progress
    bit        running;
    longint    step_number;
    longint    cycle;
    string     complaints [$];
    int        trace_lane;
    int        trace_bucket;

    // Turn history
    int        hist_x [HISTORY_TURNS][BUCKETS];
    int        hist_y [HISTORY_TURNS][BUCKETS];
    int        hist_s [HISTORY_TURNS][BUCKETS];
    bit        hist_known [HISTORY_TURNS][BUCKETS];
    int        hist_turn [HISTORY_TURNS];
    int        hist_count [HISTORY_TURNS];
    bit        hist_complete [HISTORY_TURNS];
    bit        hist_stable [HISTORY_TURNS];
    bit        hist_restart [HISTORY_TURNS];
    bit        hist_missing [HISTORY_TURNS];
    longint    hist_start [HISTORY_TURNS];
    bit [63:0] hist_pm [HISTORY_TURNS];
    bit        hist_pm_known [HISTORY_TURNS];

    // Gain words as the pipeline read them
    bit [31:0] read_word [LANES][BUCKETS][READ_HISTORY];
    int        read_turn [LANES][BUCKETS][READ_HISTORY];
    bit        read_known [LANES][BUCKETS][READ_HISTORY];

    // Fill average of the turn in progress
    longint    fill_x;
    longint    fill_y;
    int        fill_count;
    bit        fill_known;

    // Accumulated sums of the last call to accumulate
    longint    acc_x [BUCKETS];
    longint    acc_y [BUCKETS];
    longint    acc_s [BUCKETS];

    table_write_t recent [$];
    request_t requests [$];

    function new();
      counter = new();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
          gain_word[lane][entry] = 0;
          gain_known[lane][entry] = 0;
          gain_other[lane][entry] = 0;
          gain_uncertain[lane][entry] = 0;
        end
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          for (int index = 0; index < READ_HISTORY; index++) begin
            read_word[lane][bucket][index] = 0;
            read_turn[lane][bucket][index] = -1;
            read_known[lane][bucket][index] = 0;
          end
        end
      end
      for (int slot = 0; slot < HISTORY_TURNS; slot++) begin
        hist_turn[slot] = -1;
        hist_count[slot] = 0;
        hist_complete[slot] = 0;
        hist_stable[slot] = 0;
        hist_restart[slot] = 0;
        hist_missing[slot] = 0;
        hist_start[slot] = 0;
        hist_pm[slot] = 0;
        hist_pm_known[slot] = 0;
      end
      step_number = 0;
      cycle = 0;
      running = 0;
      trace_lane = -1;
      trace_bucket = -1;
      reset_registers();
    endfunction

    function void reset_registers();
      ctrl = 0;
      turns_reg = MIN_TURNS_REG;
      kx = 'h4000;
      ky = 'h4000;
      pilot_ref = 0;
      lms_step = 0;
      lms = 0;
      pm_select = 0;
      pm_threshold = 0;
      for (int word = 0; word < MASK_WORDS; word++) pilot_mask[word] = 0;
      marker_error = 0;
      marker_missing = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lfsr[lane] = lfsr_reset_value(lane);
        updates[lane] = 0;
      end
    endfunction

    function void complain(string text);
      complaints.push_back(text);
    endfunction

    function bit mask_bit(int bucket);
      return pilot_mask[bucket / 32][bucket % 32];
    endfunction

    function int signed16(bit [31:0] value);
      return int'(signed'(value[15:0]));
    endfunction

    // Turns that a coefficient write may have touched
    function void unsettle();
      int turn;
      turn = counter.turn;
      for (int offset = -1; offset <= 1; offset++) begin
        if (turn + offset >= 0) hist_stable[(turn + offset) % HISTORY_TURNS] = 0;
      end
    endfunction

    // Register write as the pipeline sees it
    function void write_register(int address, bit [31:0] data);
      if (address == REG_CTRL) begin
        if (data[CTRL_PM] != ctrl[CTRL_PM]) unsettle();
        ctrl = data & 32'h7;
      end else if (address == REG_STATUS) begin
        if (data[STATUS_MARKER_ERROR]) marker_error = 0;
        if (data[STATUS_MARKER_MISSING]) marker_missing = 0;
      end else if (address == REG_TURNS) begin
        turns_reg = data & 32'hFFFF;
      end else if (address == REG_KX) begin
        kx = data & 32'hFFFF;
        unsettle();
      end else if (address == REG_KY) begin
        ky = data & 32'hFFFF;
        unsettle();
      end else if (address == REG_PILOT_REF) begin
        pilot_ref = data & 32'hFFFF;
      end else if (address == REG_LMS_STEP) begin
        lms_step = data & 32'hFFFF;
      end else if (address == REG_LMS) begin
        lms = data & 32'h0F1F;
      end else if (address == REG_PM_SELECT) begin
        pm_select = data & 32'h1FF;
        unsettle();
      end else if (address == REG_PM_THRESHOLD) begin
        pm_threshold = data & 32'hFFFF;
        unsettle();
      end else if (address >= REG_PILOT_MASK && address < REG_PILOT_MASK + MASK_WORDS) begin
        pilot_mask[address - REG_PILOT_MASK] = data;
        unsettle();
      end
    endfunction

    // Reset keeps the table words, though a write close to it may or may not have landed
    function void reset();
      int lane;
      int entry;
      foreach (recent[index]) begin
        lane = recent[index].lane;
        entry = recent[index].entry;
        if (step_number - recent[index].step < RESET_WINDOW && recent[index].old_word != recent[index].new_word) begin
          gain_other[lane][entry] = recent[index].old_word;
          gain_uncertain[lane][entry] = recent[index].old_known;
          gain_known[lane][entry] = 0;
        end
      end
      foreach (requests[index]) begin
        if (requests[index].kind == REQUEST_WRITE) begin
          lane = requests[index].lane;
          entry = requests[index].entry;
          gain_other[lane][entry] = requests[index].word;
          gain_uncertain[lane][entry] = gain_known[lane][entry];
          gain_known[lane][entry] = 0;
        end
      end
      recent.delete();
      requests.delete();
      reset_registers();
      counter.reset();
      running = 0;
    endfunction

    function void release_reset();
      running = 1;
    endfunction

    // Settle an uncertain word with the value read back
    function bit resolve(int lane, int entry, bit [31:0] observed);
      if (gain_known[lane][entry]) return observed == gain_word[lane][entry];
      if (!gain_uncertain[lane][entry]) return 0;
      if (observed != gain_word[lane][entry] && observed != gain_other[lane][entry]) return 0;
      gain_word[lane][entry] = observed;
      gain_known[lane][entry] = 1;
      gain_uncertain[lane][entry] = 0;
      return 1;
    endfunction

    // Table word written outside the pipeline
    function void table_write(int lane, int entry, bit [31:0] word);
      gain_word[lane][entry] = word;
      gain_known[lane][entry] = 1;
      gain_uncertain[lane][entry] = 0;
    endfunction

    function void request(int kind, int lane, int entry, int turn, bit [31:0] word);
      request_t item;
      item.kind = kind;
      item.lane = lane;
      item.entry = entry;
      item.turn = turn;
      item.word = word;
      requests.push_back(item);
    endfunction

    // Write a table word and remember it for a restart or a reset
    function void store(int lane, int entry, bit [31:0] word, bit from_spi);
      table_write_t item;
      item.step = step_number;
      item.lane = lane;
      item.entry = entry;
      item.old_word = gain_word[lane][entry];
      item.old_known = gain_known[lane][entry];
      item.new_word = word;
      item.from_spi = from_spi;
      recent.push_back(item);
      gain_word[lane][entry] = word;
    endfunction

    // Undo the writes of the buckets read in the 9 steps before a marker out of place. An SPI write among them
    // moves to the slot of its bucket in the turn that the restart begins.
    function void drop_writes();
      table_write_t item;
      for (int index = recent.size() - 1; index >= 0; index--) begin
        item = recent[index];
        if (step_number - item.step <= DROP_STEPS) begin
          gain_word[item.lane][item.entry] = item.old_word;
          gain_known[item.lane][item.entry] = item.old_known;
          if (item.from_spi) request(REQUEST_WRITE, item.lane, item.entry, counter.turn, item.new_word);
          recent.delete(index);
        end
      end
    endfunction

    function void begin_turn();
      int slot;
      slot = counter.turn % HISTORY_TURNS;
      hist_turn[slot] = counter.turn;
      hist_count[slot] = 0;
      hist_complete[slot] = 0;
      hist_stable[slot] = 1;
      hist_restart[slot] = counter.restart;
      hist_missing[slot] = counter.missing;
      hist_start[slot] = cycle;
      hist_pm_known[slot] = 0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) hist_known[slot][bucket] = 0;
      fill_x = 0;
      fill_y = 0;
      fill_count = 0;
      fill_known = 1;
    endfunction

    function void finish_turn();
      int slot;
      int select;
      bit [63:0] word;
      slot = counter.turn % HISTORY_TURNS;
      hist_complete[slot] = (hist_count[slot] == BUCKETS);
      select = int'(pm_select);
      word[63:48] = 16'(fill_average(fill_x, fill_count));
      word[47:32] = 16'(fill_average(fill_y, fill_count));
      word[31:16] = select < BUCKETS ? 16'(hist_x[slot][select]) : 16'h0;
      word[15:0] = select < BUCKETS ? 16'(hist_y[slot][select]) : 16'h0;
      hist_pm[slot] = word;
      hist_pm_known[slot] = hist_complete[slot] && fill_known && select < BUCKETS && hist_known[slot][select];
    endfunction

    // One bucket taken at the pins, in the cycle given
    function void step(longint at_cycle, bit marker, int sample_a, int sample_b, int sample_c, int sample_d);
      int samples [LANES];
      int gained [LANES];
      int bucket;
      int slot;
      int index;
      bit due;
      bit known;
      bit replaced;
      bit dropped;
      bit [31:0] word;
      bit [31:0] written;
      position_t result;

      cycle = at_cycle;
      if (!running) return;
      samples[0] = sample_a;
      samples[1] = sample_b;
      samples[2] = sample_c;
      samples[3] = sample_d;
      step_number++;
      counter.step(marker);
      if (!counter.locked) return;
      bucket = counter.bucket;

      // Marker bookkeeping
      if (counter.restart) begin
        marker_error = 1;
        drop_writes();

        // Writes still waiting for a bucket of the cut turn take its slot in the new one
        foreach (requests[item]) begin
          if (requests[item].kind == REQUEST_WRITE && requests[item].turn < counter.turn) requests[item].turn = counter.turn;
        end
      end
      if (counter.missing) marker_missing = 1;
      if (bucket == 0) begin_turn();
      slot = counter.turn % HISTORY_TURNS;
      hist_count[slot]++;

      // Gain read and apply
      known = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        word = gain_word[lane][bucket];
        index = counter.turn % READ_HISTORY;
        read_word[lane][bucket][index] = word;
        read_turn[lane][bucket][index] = counter.turn;
        read_known[lane][bucket][index] = gain_known[lane][bucket];
        known = known && gain_known[lane][bucket];
        gained[lane] = gained_sample(samples[lane], word_gain(word));
      end

      // Pilot update and table requests
      due = mask_bit(bucket) && ctrl[CTRL_LMS];
      for (int lane = 0; lane < LANES; lane++) begin
        word = gain_word[lane][bucket];
        written = word;
        if (due) begin
          lfsr[lane] = lfsr_next(lfsr[lane]);
          updates[lane]++;
          written = pilot_update(word, samples[lane], lfsr[lane], lms_k(lms), lms_shift(lms), int'(pilot_ref), int'(lms_step));
        end
        replaced = 0;
        dropped = 0;
        for (int item = requests.size() - 1; item >= 0; item--) begin
          if (requests[item].lane == lane && requests[item].entry == bucket && requests[item].turn == counter.turn) begin
            if (requests[item].kind == REQUEST_WRITE) begin
              replaced = 1;
              written = requests[item].word;
            end else begin
              if (!due) complain($sformatf("no update of lane %0d bucket %0d in turn %0d to drop", lane, bucket, counter.turn));
              dropped = 1;
            end
            requests.delete(item);
          end
        end
        if (lane == trace_lane && bucket == trace_bucket)
          $display("model trace: turn %0d lane %0d bucket %0d sample %0d word 0x%08h update %0b 0x%08h replaced %0b dropped %0b",
                   counter.turn, lane, bucket, samples[lane], word, due, written, replaced, dropped);
        if (replaced) begin
          store(lane, bucket, written, 1);
          gain_known[lane][bucket] = 1;
        end else if (due && !dropped) begin
          store(lane, bucket, written, 0);
        end
      end

      // Requests for turns already gone
      foreach (requests[item]) begin
        if (requests[item].turn < counter.turn) complain($sformatf("request for lane %0d entry %0d in turn %0d was never met",
                                                                   requests[item].lane, requests[item].entry, requests[item].turn));
      end
      for (int item = requests.size() - 1; item >= 0; item--) begin
        if (requests[item].turn < counter.turn) requests.delete(item);
      end

      // Position
      result = position(gained[0], gained[1], gained[2], gained[3], signed16(kx), signed16(ky));
      hist_x[slot][bucket] = result.x;
      hist_y[slot][bucket] = result.y;
      hist_s[slot][bucket] = result.s;
      hist_known[slot][bucket] = known;

      // Fill average
      if (!mask_bit(bucket) && result.s > int'(pm_threshold)) begin
        fill_x += result.x;
        fill_y += result.y;
        fill_count++;
        fill_known = fill_known && known;
      end
      if (bucket == BUCKETS - 1) finish_turn();

      // Forget writes that a hold or a reset can no longer touch
      while (recent.size() > 0 && step_number - recent[0].step >= RESET_WINDOW) recent.delete(0);
    endfunction

    // Turn lookup
    function bit turn_stored(int turn);
      return turn >= 0 && hist_turn[turn % HISTORY_TURNS] == turn;
    endfunction

    function bit turn_usable(int turn);
      int slot;
      if (!turn_stored(turn)) return 0;
      slot = turn % HISTORY_TURNS;
      if (!hist_complete[slot] || !hist_stable[slot]) return 0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        if (!hist_known[slot][bucket]) return 0;
      end
      return 1;
    endfunction

    function longint turn_start(int turn);
      return turn_stored(turn) ? hist_start[turn % HISTORY_TURNS] : -1;
    endfunction

    // Sums over the turns first .. first + count - 1, or 0 when they are not all usable
    function bit accumulate(int first, int count);
      int slot;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        acc_x[bucket] = 0;
        acc_y[bucket] = 0;
        acc_s[bucket] = 0;
      end
      for (int turn = first; turn < first + count; turn++) begin
        if (!turn_usable(turn)) return 0;
        slot = turn % HISTORY_TURNS;
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          acc_x[bucket] += hist_x[slot][bucket];
          acc_y[bucket] += hist_y[slot][bucket];
          acc_s[bucket] += hist_s[slot][bucket];
        end
      end
      return 1;
    endfunction

    // Byte n of the stream of the last accumulation
    function bit [7:0] stream_byte(int index, int sequence_number, int turns_minus_one, int flags);
      int bucket;
      int word;
      int shift;
      longint value;
      case (index)
        0: return 8'hA5;
        1: return 8'h5A;
        2: return 8'(sequence_number >> 8);
        3: return 8'(sequence_number);
        4: return 8'(turns_minus_one >> 8);
        5: return 8'(turns_minus_one);
        6: return 8'(flags);
        7: return 8'h00;
        default: begin
          bucket = (index - HEADER_BYTES) / 12;
          word = ((index - HEADER_BYTES) % 12) / 4;
          shift = 8 * (3 - (index - HEADER_BYTES) % 4);
          value = word == 0 ? acc_x[bucket] : word == 1 ? acc_y[bucket] : acc_s[bucket];
          return 8'(value >> shift);
        end
      endcase
    endfunction

    // Gain word that the pipeline read for a bucket in a turn
    function bit word_read(int lane, int bucket, int turn, output bit [31:0] word);
      int index;
      index = turn % READ_HISTORY;
      word = read_word[lane][bucket][index];
      return read_turn[lane][bucket][index] == turn && read_known[lane][bucket][index];
    endfunction

    // A turn that a marker out of place cut short, which gets no post-mortem word
    function bit turn_cut(int turn);
      return turn_stored(turn) && !hist_complete[turn % HISTORY_TURNS] && hist_count[turn % HISTORY_TURNS] < BUCKETS;
    endfunction

    function bit pm_word(int turn, output bit [63:0] word);
      word = hist_pm[turn % HISTORY_TURNS];
      return turn_stored(turn) && hist_pm_known[turn % HISTORY_TURNS] && hist_stable[turn % HISTORY_TURNS];
    endfunction
  endclass

  // Gain that the LMS loop settles on from its upper clamp, with k and shift of 0
  function automatic int settled_gain(int sample, int reference, int step, output int updates);
    bit [31:0] word;
    bit [31:0] next;
    word = make_word(sample, GAIN_MAX);
    updates = 0;
    forever begin
      next = pilot_update(word, sample, 0, 0, 0, reference, step);
      if (next == word) break;
      word = next;
      updates++;
      if (updates > 1000) break;
    end
    return word_gain(word);
  endfunction

  // Check the model against values worked out by hand from the specification
  function automatic int self_test();
    int failures;
    position_t result;
    bit [31:0] lfsr;
    bit [31:0] word;
    int updates;
    failures = 0;

    // Seed table ends
    if (seed_value(0) != 2032 || seed_value(63) != 1028) failures++;

    // Gain apply
    if (gained_sample(4095, 1 << (GAIN_WIDTH - 2)) != 4095) failures++;
    if (gained_sample(1000, GAIN_MAX) != 4000) failures++;
    if (gained_sample(3, 3 << (GAIN_WIDTH - 4)) != 2) failures++;

    // LFSR steps
    if (lfsr_next(1) != LFSR_TAPS || lfsr_next(2) != 1 || lfsr_next(3) != (LFSR_TAPS ^ 1)) failures++;

    // Position of a centred and of an edge beam
    result = position(1000, 1000, 1000, 1000, 'h4000, 'h4000);
    if (result.x != 0 || result.y != 0 || result.s != 4000) failures++;
    result = position(1000, 0, 0, 1000, 'h7FFF, -32768);
    if (result.x != 32766 || result.y != 0 || result.s != 2000) failures++;
    result = position(0, 1000, 1000, 0, -32768, 'h7FFF);
    if (result.x != 32767 || result.y != 0) failures++;
    result = position(300, 100, 50, 50, 'h4000, 'h4000);
    if (result.x != 6554 || result.y != 9830 || result.s != 500) failures++;
    result = position(0, 0, 0, 0, 'h4000, 'h4000);
    if (result.x != 0 || result.y != 0 || result.s != 0) failures++;

    // Fill average rounds toward zero and keeps -32768 for no bucket
    if (fill_average(-7, 2) != -3 || fill_average(7, 2) != 3 || fill_average(5, 0) != -32768) failures++;

    // Mean from 1000 toward a steady pilot of 1015 with k = 4 reaches it and stays
    lfsr = 1;
    word = make_word(1000, 1 << (GAIN_WIDTH - 2));
    for (int update = 0; update < 64; update++) begin
      lfsr = lfsr_next(lfsr);
      word = pilot_update(word, 1015, lfsr, 4, 0, 0, 0);
    end
    if (word_mean(word) != 1015) failures++;

    // Gain clamps
    word = pilot_update(make_word(100, 5), 100, 0, 0, 0, 'hFFFF, 16);
    if (word_gain(word) != GAIN_MAX) failures++;
    word = pilot_update(make_word(2000, GAIN_MAX), 2000, 0, 0, 0, 0, 64);
    if (word_gain(word) != 0) failures++;

    // Settled gain meets the reference
    word = make_word(3000, settled_gain(3000, 12000, 1, updates));
    if (((longint'(word_gain(word)) * 3000 + (1 << (GAIN_WIDTH - 5))) >> (GAIN_WIDTH - 4)) != 12000) failures++;
    return failures;
  endfunction

endpackage
