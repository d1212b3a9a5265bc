// Chervil-BPM top-level testbench

module bpm_tb;
  import bpm_model_pkg::*;

  // SPI and ADC timing at the pins
  localparam real SCLK_HALF_NS = 25.0;
  localparam real FRAME_GAP_NS = 110.0;
  localparam real INPUT_DELAY_NS = 2.5;
  localparam real EDGE16_NS = SCLK_HALF_NS + 15.0 * 2.0 * SCLK_HALF_NS;
  localparam real EDGE48_NS = SCLK_HALF_NS + 47.0 * 2.0 * SCLK_HALF_NS;

  // Upper bounds that the bench assumes where the documents leave a latency free
  localparam int READ_LATENCY_MAX = 16;
  localparam int PIPE_LATENCY_MAX = 64;

  // Documented figures
  localparam int WRITE_EFFECT_CYCLES = 6;
  localparam int GAIN_READ_CYCLES = 330;
  localparam int GAIN_WRITE_CYCLES = 337;
  localparam int GAIN_RESTART_CYCLES = 661;
  localparam int SPARE_ACCESS_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int MBIST_CYCLES_MIN = 16000;
  localparam int MBIST_CYCLES_MAX = 24000;

  // Bench bookkeeping
  localparam int MODEL_LAG = 800;
  localparam int RING = 4096;
  localparam int PILOT_WORDS = 11;

  // Gain set-up loop
  localparam int INIT_REFERENCE = 16384;
  localparam int INIT_STEP = 1;

  // Scenes
  localparam int SCENE_INIT = 0;
  localparam int SCENE_WOBBLE = 1;
  localparam int SCENE_FILL = 2;
  localparam int SCENE_PM = 3;
  localparam int SCENE_LMS = 4;

  // Model events
  localparam int EVENT_WRITE = 0;
  localparam int EVENT_RESET = 1;
  localparam int EVENT_RELEASE = 2;
  localparam int EVENT_TABLE = 3;
  localparam int EVENT_PRESET = 4;

  typedef struct {
    longint    cycle;
    int        kind;
    int        address;
    int        lane;
    bit [31:0] data;
  } event_t;

  typedef struct {
    bit [31:0] data;
    longint    edge16;
    longint    edge48;
  } frame_t;

  typedef struct {
    int        lane;
    int        entry;
    int        turn;
    bit [31:0] observed;
  } read_check_t;

  typedef struct {
    int        ticket;
    bit        write_frame;
    int        address;
    bit [31:0] data;
    int        edges;
    bit [63:0] tail;
  } spi_request_t;

  class stream_capture;
    longint   start_cycle;
    longint   end_cycle;
    bit [7:0] data [$];
  endclass

  // Pins
  logic        clk_adc = 0;
  logic        adc_marker = 0;
  logic [11:0] adc_a = 0;
  logic [11:0] adc_b = 0;
  logic [11:0] adc_c = 0;
  logic [11:0] adc_d = 0;
  wire         clk_out;
  wire  [7:0]  out_data;
  wire         out_valid;
  logic        sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  wire         spi_miso;
  logic        rst_n = 0;
  logic        trigger = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;

  // Weak pull that shows whether spi_miso is driven
  logic        miso_pull = 0;
  assign (weak0, weak1) spi_miso = miso_pull;

  bpm_chip dut (
    .clk_adc   (clk_adc),
    .adc_marker(adc_marker),
    .adc_a     (adc_a),
    .adc_b     (adc_b),
    .adc_c     (adc_c),
    .adc_d     (adc_d),
    .clk_out   (clk_out),
    .out_data  (out_data),
    .out_valid (out_valid),
    .sclk      (sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .trigger   (trigger),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // Run state
  real           period_ns = 11.357;
  string         test_name = "";
  int            failures = 0;
  longint        cycle = 0;
  realtime       edge_time = 0;
  int            scene = SCENE_INIT;
  bucket_counter tracker;
  bpm_model      model;
  longint        model_cycle = 1;
  event_t        events [$];
  read_check_t   read_checks [$];

  // What the chip captured, cycle by cycle
  bit            cap_marker [RING];
  int            cap_sample [RING][LANES];
  bit            cap_taken [RING];
  int            cap_turn [RING];
  int            cap_bucket [RING];

  // ADC driver
  int            drive_phase = 0;
  int            turn_length = BUCKETS;
  int            turn_plan [$];
  bit            taking = 0;
  longint        reset_fall_cycle = 0;
  longint        reset_act_cycle = 3;
  longint        release_cycle = -1;
  realtime       release_time = 0;
  bit            outputs_watched = 0;

  // Scene data
  bit            pilot_pattern [BUCKETS];
  bit            empty_pattern [BUCKETS];
  int            pilot_level [LANES];
  int            steady_bucket = -1;
  int            steady_level = 0;
  int            edge_bucket = -1;
  int            zero_bucket = -1;
  int            select_bucket = -1;
  int            threshold_bucket = -1;
  int            threshold_sample = 0;
  int            wobble_start_turn = 0;

  // Settled gain words after the set-up loop
  bit [31:0]     settled_word [LANES][BUCKETS];
  int            settled_updates = 0;

  // SPI
  realtime       frame_free_at = 0;
  int            frame_count = 0;
  longint        live_edge48 = -1;
  bit            miso_check = 1;
  spi_request_t  spi_requests [$];
  frame_t        spi_results [int];
  int            spi_tickets = 0;
  int            spi_served = 0;
  longint        table_ready_cycle = 0;
  int            table_address = 0;

  // Streams
  stream_capture streams [$];
  stream_capture stream_open;
  int            pm_empty_averages = 0;
  int            pm_zero_selected = 0;
  longint        accounted_buckets = 0;
  longint        driven_buckets = 0;

  // Reporting
  function void fail(string text);
    failures++;
    $display("BENCH FAIL [%0t] %s: %s", $realtime, test_name, text);
  endfunction

  function void note(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  // Bench pseudo-random numbers, independent of the simulator seed
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int noise(int lane, int turn, int bucket, int span);
    int unsigned hashed;
    hashed = mix(32'(turn) * 32'd1296 + 32'(bucket) * 32'd4 + 32'(lane) + 32'h1234567);
    return int'(hashed % (2 * span + 1)) - span;
  endfunction

  function automatic int clip12(int value);
    return value < 0 ? 0 : value > 4095 ? 4095 : value;
  endfunction

  // Samples of the set-up loop, steady in every turn
  function automatic int init_sample(int lane, int bucket);
    return 2560 + int'(mix(32'(bucket * 4 + lane) ^ 32'h5EED0001) % 1536);
  endfunction

  // Beam in a filled bucket, with a position that moves from turn to turn
  function automatic int beam_sample(int lane, int turn, int bucket);
    int intensity;
    int offset_x;
    int offset_y;
    int weight;
    intensity = 500 + int'(mix(32'(bucket) ^ 32'hBEA30000) % 2000);
    offset_x = noise(4, turn, bucket, 280);
    offset_y = noise(5, turn, bucket, 280);
    case (lane)
      0: weight = 1000 + offset_x + offset_y;
      1: weight = 1000 - offset_x + offset_y;
      2: weight = 1000 - offset_x - offset_y;
      default: weight = 1000 + offset_x - offset_y;
    endcase
    return clip12(intensity * weight / 1000 + noise(lane, turn, bucket, 6));
  endfunction

  // Sample on one electrode for a bucket of a turn
  function automatic int sample_value(int lane, int turn, int bucket);
    case (scene)
      SCENE_INIT: return init_sample(lane, bucket);
      SCENE_WOBBLE: return init_sample(lane, bucket) + (turn >= wobble_start_turn ? noise(lane, turn, bucket, 40) : 0);
      SCENE_FILL: begin
        if (bucket == zero_bucket) return 0;
        if (bucket == edge_bucket) return (lane == 1 || lane == 2) ? 1800 + noise(lane, turn, bucket, 50) : 0;
        if (pilot_pattern[bucket]) return pilot_level[lane] + noise(lane, turn, bucket, 6);
        if (empty_pattern[bucket]) return 0;
        return beam_sample(lane, turn, bucket);
      end
      SCENE_PM: begin
        if (bucket == threshold_bucket) return lane == 0 ? threshold_sample : 0;
        if (pilot_pattern[bucket]) return pilot_level[lane] + noise(lane, turn, bucket, 6);
        if (empty_pattern[bucket]) return 0;
        if (bucket == select_bucket && turn % 4 == 1) return 0;
        if (turn % 5 == 2) return 30 + noise(lane, turn, bucket, 10);
        return beam_sample(lane, turn, bucket);
      end
      SCENE_LMS: begin
        if (bucket == steady_bucket) return steady_level;
        if (pilot_pattern[bucket]) return pilot_level[lane] + noise(lane, turn, bucket, 24);
        return beam_sample(lane, turn, bucket);
      end
      default: return 0;
    endcase
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_adc = ~clk_adc;
    end
  end

  // Model events, kept in cycle order
  function void post_event(longint at, int kind, int address, int lane, bit [31:0] data);
    event_t item;
    int index;
    if (at < model_cycle) fail($sformatf("bench posted a model event for cycle %0d after the model passed it", at));
    item.cycle = at;
    item.kind = kind;
    item.address = address;
    item.lane = lane;
    item.data = data;
    index = events.size();
    while (index > 0 && events[index-1].cycle > at) index--;
    events.insert(index, item);
  endfunction

  function void preset_tables();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) model.table_write(lane, bucket, settled_word[lane][bucket]);
    end
  endfunction

  function void apply_event(event_t item);
    case (item.kind)
      EVENT_WRITE: model.write_register(item.address, item.data);
      EVENT_RESET: model.reset();
      EVENT_RELEASE: model.release_reset();
      EVENT_TABLE: model.table_write(item.lane, item.address, item.data);
      EVENT_PRESET: preset_tables();
      default: fail("unknown model event");
    endcase
  endfunction

  // Feed the model one captured cycle
  function void feed_model();
    int slot;
    slot = int'(model_cycle % RING);
    while (events.size() > 0 && events[0].cycle <= model_cycle) apply_event(events.pop_front());
    if (cap_taken[slot]) begin
      model.step(model_cycle, cap_marker[slot], cap_sample[slot][0], cap_sample[slot][1], cap_sample[slot][2],
                 cap_sample[slot][3]);
      if (model.counter.locked && (model.counter.turn != cap_turn[slot] || model.counter.bucket != cap_bucket[slot]))
        fail($sformatf("model counts turn %0d bucket %0d where the bench counted turn %0d bucket %0d", model.counter.turn,
                       model.counter.bucket, cap_turn[slot], cap_bucket[slot]));
    end
    while (model.complaints.size() > 0) fail({"model: ", model.complaints.pop_front()});
    model_cycle++;
  endfunction

  // Choose the samples and marker for the next edge
  function void drive_next();
    bit marker;
    int turn;
    int bucket;
    drive_phase++;
    if (drive_phase >= turn_length) begin
      drive_phase = 0;
      turn_length = turn_plan.size() > 0 ? turn_plan.pop_front() : BUCKETS;
    end
    marker = (drive_phase == 0);
    turn = -1;
    bucket = drive_phase % BUCKETS;
    if (taking && marker) begin
      turn = tracker.turn + 1;
      bucket = 0;
    end else if (taking && tracker.locked) begin
      bucket = (tracker.bucket + 1) % BUCKETS;
      turn = bucket == 0 ? tracker.turn + 1 : tracker.turn;
    end
    adc_marker = marker;
    adc_a = 12'(clip12(sample_value(0, turn, bucket)));
    adc_b = 12'(clip12(sample_value(1, turn, bucket)));
    adc_c = 12'(clip12(sample_value(2, turn, bucket)));
    adc_d = 12'(clip12(sample_value(3, turn, bucket)));
  endfunction

  // Capture, model and driver, once a cycle
  always @(posedge clk_adc) begin
    int slot;
    cycle = cycle + 1;
    edge_time = $realtime;
    slot = int'(cycle % RING);

    // Reset as the chip sees it
    if (cycle == reset_act_cycle) begin
      taking = 0;
      tracker.reset();
      outputs_watched = 1;
    end
    if (cycle == release_cycle) taking = 1;

    // Record this edge
    cap_marker[slot] = adc_marker;
    cap_sample[slot][0] = adc_a;
    cap_sample[slot][1] = adc_b;
    cap_sample[slot][2] = adc_c;
    cap_sample[slot][3] = adc_d;
    cap_taken[slot] = taking;
    if (taking) tracker.step(adc_marker);
    cap_turn[slot] = (taking && tracker.locked) ? tracker.turn : -1;
    cap_bucket[slot] = (taking && tracker.locked) ? tracker.bucket : -1;

    // No stream while in reset
    if (!rst_n && cycle >= reset_fall_cycle + 4 && out_valid !== 1'b0) fail("out_valid is high while rst_n is low");

    while (model_cycle + MODEL_LAG <= cycle) feed_model();

    #(INPUT_DELAY_NS);
    drive_next();
  end

  // Stream collector at the receiver edge
  always @(posedge clk_out) begin
    if (outputs_watched) begin
      if (out_valid === 1'b1) begin
        if (stream_open == null) begin
          stream_open = new();
          stream_open.start_cycle = cycle;
        end
        stream_open.data.push_back(out_data);
      end else if (stream_open != null) begin
        stream_open.end_cycle = cycle;
        streams.push_back(stream_open);
        stream_open = null;
      end
    end
  end

  // SPI frame: the master drives MOSI on falling edges and samples MISO just before rising edges. A frame of more
  // than 64 edges carries the tail on edges 65 to 128, laid out as a second frame.
  task automatic run_frame(input bit write_frame, input int address, input bit [31:0] data, input int edges,
                           input bit [63:0] tail, output frame_t result);
    bit [55:0] bits;
    bits = {write_frame, 15'(address), data, 8'h00};
    result.data = 0;
    result.edge16 = -1;
    result.edge48 = -1;
    if ($realtime < frame_free_at) #(frame_free_at - $realtime);
    spi_cs_n = 0;
    spi_mosi = bits[55];
    for (int rising = 1; rising <= edges; rising++) begin
      #(SCLK_HALF_NS - 2.0);
      if (!write_frame && rising >= 25) begin
        if (rising <= 56) result.data = {result.data[30:0], spi_miso};
      end else if (spi_miso !== 1'b0 && rst_n && miso_check) begin
        fail($sformatf("spi_miso is %b before rising rising %0d of a frame to 0x%02h, expected driven low", spi_miso, rising,
                       address));
      end
      #2.0;
      sclk = 1;
      if (rising == 16) result.edge16 = cycle;
      if (rising == 48) begin
        result.edge48 = cycle;
        live_edge48 = cycle;
      end
      #(SCLK_HALF_NS);
      sclk = 0;
      if (rising < 56) spi_mosi = bits[55 - rising];
      else spi_mosi = rising >= 64 && rising < 128 ? tail[127 - rising] : 1'b0;
    end
    #(SCLK_HALF_NS);
    spi_cs_n = 1;
    spi_mosi = 0;
    frame_count++;

    // MISO must be released with the frame
    #5.0;
    miso_pull = 1;
    #1.0;
    if (spi_miso !== 1'b1) fail("spi_miso is driven while spi_cs_n is high");
    miso_pull = 0;
    #1.0;
    if (spi_miso !== 1'b0) fail("spi_miso is driven while spi_cs_n is high");
    frame_free_at = $realtime + FRAME_GAP_NS + 0.731 * (frame_count % 13);
  endtask

  // One master process runs every frame, so that the frame code is built once
  initial begin
    spi_request_t request;
    frame_t result;
    forever begin
      wait (spi_requests.size() > 0);
      request = spi_requests.pop_front();
      run_frame(request.write_frame, request.address, request.data, request.edges, request.tail, result);
      spi_results[request.ticket] = result;
      spi_served = request.ticket;
    end
  end

  // Bench procedures. Class methods are compiled once however often they are called, which keeps the build short.
  class bench_runner;

    // Waiting
    task wait_cycles(input longint count);
      repeat (count) @(posedge clk_adc);
    endtask

    task wait_turns(input int count);
      wait_cycles(count * BUCKETS);
    endtask

    task wait_until_cycle(input longint target);
      while (cycle < target) @(posedge clk_adc);
    endtask

    task wait_locked();
      longint limit;
      limit = cycle + 4 * BUCKETS;
      while (!tracker.locked && cycle < limit) @(posedge clk_adc);
      if (!tracker.locked) fail("the bench never saw a marker after reset");
    endtask

    // Wait for a bucket at the pins, just after its edge
    task wait_bucket(input int bucket);
      longint limit;
      limit = cycle + 4 * BUCKETS;
      do @(posedge clk_adc); while (!(tracker.locked && tracker.bucket == bucket) && cycle < limit);
      if (cycle >= limit) fail($sformatf("bench waited in vain for bucket %0d", bucket));
    endtask

    // Wait for a phase of the ADC marker cycle
    task wait_phase(input int low, input int high);
      do @(posedge clk_adc); while (drive_phase < low || drive_phase > high);
    endtask

    // Let the model catch up with the present
    task model_sync();
      wait_until_cycle(cycle + MODEL_LAG + 2);
    endtask

    // Turn and bucket that the chip counted at a cycle
    function int turn_at(longint at);
      return cap_turn[int'(at % RING)];
    endfunction

    function int bucket_at(longint at);
      return cap_bucket[int'(at % RING)];
    endfunction

    // Reset pulse on rst_n, starting now
    task reset_pulse(input int length);
      rst_n = 0;
      reset_fall_cycle = cycle;
      reset_act_cycle = cycle + 3;
      post_event(reset_act_cycle, EVENT_RESET, 0, 0, 0);
      repeat (length) @(posedge clk_adc);
      #(period_ns * 0.37);
      rst_n = 1;
      release_time = $realtime;
      release_cycle = cycle + 4;
      post_event(release_cycle, EVENT_RELEASE, 0, 0, 0);
      table_address = 0;
      if (frame_free_at < release_time + 100.0) frame_free_at = release_time + 100.0;
    endtask

    // Reset with no marker near either edge
    task quiet_reset();
      wait_phase(60, 200);
      #(period_ns * 0.21);
      reset_pulse(RESET_CYCLES);
    endtask

    task spi_frame(input bit write_frame, input int address, input bit [31:0] data, input int edges,
                   output frame_t result, input bit [63:0] tail = 0);
      spi_request_t request;
      spi_tickets++;
      request.ticket = spi_tickets;
      request.write_frame = write_frame;
      request.address = address;
      request.data = data;
      request.edges = edges;
      request.tail = tail;
      spi_requests.push_back(request);
      wait (spi_served >= request.ticket);
      result = spi_results[request.ticket];
      spi_results.delete(request.ticket);
    endtask

    task spi_write(input int address, input bit [31:0] data);
      frame_t frame;
      spi_frame(1, address, data, 48, frame);
      post_event(frame.edge48, EVENT_WRITE, address, 0, data);
      if (address == REG_TBL_ADDR) table_address = int'(data & 32'h77FF);
    endtask

    task spi_read(input int address, output bit [31:0] data);
      frame_t frame;
      spi_frame(0, address, 0, 56, frame);
      data = frame.data;
    endtask

    // Read whose 16th edge falls in the middle of a clk_adc cycle of the parity asked, so that two reads of opposite
    // parity see a register in cycles an odd distance apart
    task spi_read_parity(input int address, input int parity, output bit [31:0] data);
      frame_t frame;
      real delay;
      longint predicted;
      if ($realtime < frame_free_at) #(frame_free_at - $realtime);
      @(posedge clk_adc);
      delay = 0.5 * period_ns - (EDGE16_NS - period_ns * $floor(EDGE16_NS / period_ns));
      if (delay < 0.0) delay += period_ns;
      predicted = cycle + longint'($floor((delay + EDGE16_NS) / period_ns));
      if (predicted % 2 != parity) delay += period_ns;
      #(delay);
      spi_frame(0, address, 0, 56, frame);
      if (frame.edge16 % 2 != parity) fail($sformatf("bench timing: read of 0x%02h took its 16th edge in the wrong cycle", address));
      data = frame.data;
    endtask

    task expect_steady_register(input int address, input bit [31:0] expected, input string what);
      bit [31:0] value;
      for (int parity = 0; parity < 2; parity++) begin
        spi_read_parity(address, parity, value);
        if (value !== expected)
          fail($sformatf("%s: register 0x%02h reads 0x%08h in a cycle of parity %0d, expected 0x%08h", what, address, value,
                         parity, expected));
      end
    endtask

    task expect_register(input int address, input bit [31:0] expected, input bit [31:0] mask, input string what);
      bit [31:0] value;
      spi_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, expected, mask));
    endtask

    // Cycles from now until a frame started as soon as allowed reaches its 48th edge
    function longint cycles_to_edge48();
      realtime start;
      start = $realtime > frame_free_at ? $realtime : frame_free_at;
      return longint'((start + EDGE48_NS - edge_time) / period_ns);
    endfunction

    // Write whose 48th edge falls while the pins carry a bucket between low and high
    task spi_write_at(input int address, input bit [31:0] data, input int low, input int high);
      longint start;
      int predicted;
      start = cycle;
      forever begin
        predicted = int'((tracker.bucket + cycles_to_edge48()) % BUCKETS);
        if (tracker.locked && predicted >= low + 2 && predicted <= high - 2) break;
        if (cycle > start + 4 * BUCKETS) begin
          fail("bench could not place a timed write");
          break;
        end
        @(posedge clk_adc);
        #(INPUT_DELAY_NS + 1.0);
      end
      spi_write(address, data);
      predicted = bucket_at(live_edge48);
      if (predicted < low || predicted > high)
        fail($sformatf("bench timing: write to 0x%02h landed at bucket %0d, outside %0d to %0d", address, predicted, low, high));
    endtask

    // Word of a stream, most significant byte first
    function bit [31:0] stream_word(stream_capture capture, int offset);
      return {capture.data[offset], capture.data[offset + 1], capture.data[offset + 2], capture.data[offset + 3]};
    endfunction

    // Accumulation stream against the model
    task check_stream(input stream_capture capture, input int sequence_number, input int turns_minus_one,
                      input int flags, input bit check_data, input int first_low, input int first_high,
                      input bit count_rate, output int first_turn);
      int turns;
      int candidates;
      int matched;
      int best_matched;
      int best_first;
      int bucket;
      int offset;
      longint end_cycle;
      string detail;
      first_turn = -1;
      if (capture == null) return;
      if (capture.data.size() != STREAM_BYTES) begin
        fail($sformatf("stream from cycle %0d has %0d bytes, expected %0d", capture.start_cycle, capture.data.size(), STREAM_BYTES));
        return;
      end

      // Header
      for (int index = 0; index < HEADER_BYTES; index++) begin
        if (capture.data[index] != model.stream_byte(index, sequence_number, turns_minus_one, flags))
          fail($sformatf("stream from cycle %0d: header byte %0d is 0x%02h, expected 0x%02h", capture.start_cycle, index,
                         capture.data[index], model.stream_byte(index, sequence_number, turns_minus_one, flags)));
      end
      if (!check_data) return;

      // Data against each accumulation window that can end just before the stream
      turns = turns_minus_one + 1;
      candidates = 0;
      best_matched = -1;
      best_first = -1;
      for (int last = model.counter.turn; last >= 0 && last > model.counter.turn - HISTORY_TURNS + turns; last--) begin
        if (!model.turn_stored(last)) continue;
        end_cycle = model.turn_start(last) + BUCKETS - 1;
        if (end_cycle >= capture.start_cycle) continue;
        if (end_cycle < capture.start_cycle - BUCKETS - PIPE_LATENCY_MAX) break;
        if (last - turns + 1 < first_low || last - turns + 1 > first_high) continue;
        if (!model.accumulate(last - turns + 1, turns)) continue;
        candidates++;
        matched = 0;
        for (bucket = 0; bucket < BUCKETS; bucket++) begin
          offset = HEADER_BYTES + 12 * bucket;
          if (stream_word(capture, offset) == 32'(model.acc_x[bucket]) && stream_word(capture, offset + 4) == 32'(model.acc_y[bucket])
              && stream_word(capture, offset + 8) == 32'(model.acc_s[bucket]))
            matched++;
        end
        if (matched > best_matched) begin
          best_matched = matched;
          best_first = last - turns + 1;
        end
      end
      if (candidates == 0) begin
        fail($sformatf("stream from cycle %0d: no accumulation window of usable turns between turns %0d and %0d", capture.start_cycle,
                       first_low, first_high));
        return;
      end
      if (count_rate) begin
        accounted_buckets += longint'(best_matched) * turns;
        driven_buckets += longint'(BUCKETS) * turns;
      end
      if (best_matched == BUCKETS) begin
        first_turn = best_first;
        note($sformatf("stream %0d matches the model over turns %0d to %0d", sequence_number, best_first, best_first + turns - 1));
        return;
      end

      // Report the first differences of the closest window
      void'(model.accumulate(best_first, turns));
      detail = "";
      for (bucket = 0; bucket < BUCKETS && detail.len() < 300; bucket++) begin
        offset = HEADER_BYTES + 12 * bucket;
        if (stream_word(capture, offset) != 32'(model.acc_x[bucket]) || stream_word(capture, offset + 8) != 32'(model.acc_s[bucket]))
          detail = {detail, $sformatf(" bucket %0d X 0x%08h S 0x%08h expected X 0x%08h S 0x%08h;", bucket, stream_word(capture, offset),
                                      stream_word(capture, offset + 8), 32'(model.acc_x[bucket]), 32'(model.acc_s[bucket]))};
      end
      fail($sformatf("stream %0d from cycle %0d: %0d of %0d buckets match the closest window (turns %0d to %0d) of %0d candidates:%s",
                     sequence_number, capture.start_cycle, best_matched, BUCKETS, best_first, best_first + turns - 1, candidates,
                     detail));
    endtask

    // Next stream seen at the pins
    task next_stream(input longint timeout_cycles, output stream_capture capture);
      longint limit;
      limit = cycle + timeout_cycles;
      while (streams.size() == 0 && cycle < limit) @(posedge clk_adc);
      if (streams.size() == 0) begin
        fail($sformatf("no stream ended within %0d cycles", timeout_cycles));
        capture = null;
      end else begin
        capture = streams.pop_front();
      end
    endtask

    // First turn whose bucket 0 reached the pins after a cycle
    function int first_turn_after(longint at);
      for (int turn = model.counter.turn; turn >= 0 && turn > model.counter.turn - HISTORY_TURNS; turn--) begin
        if (model.turn_stored(turn) && model.turn_start(turn) <= at) return turn + 1;
      end
      return -1;
    endfunction

    // Table command: an entry below 324 must not pass the pins near the command, so the served turn is certain
    task table_command(input bit write_access, input bit increment, input int relative_low, input int relative_high,
                       output longint edge48, output int served_turn);
      int entry;
      int lane;
      int relative;
      int predicted;
      longint start;
      entry = table_address & 'h7FF;
      lane = (table_address >> 12) & 7;
      wait_until_cycle(table_ready_cycle);
      if (lane < LANES && entry < BUCKETS) begin
        start = cycle;
        forever begin
          predicted = int'((tracker.bucket + cycles_to_edge48()) % BUCKETS);
          relative = (entry - predicted + BUCKETS) % BUCKETS;
          if (tracker.locked && relative >= relative_low + 2 && relative <= relative_high - 2) break;
          if (cycle > start + 4 * BUCKETS) begin
            fail("bench could not place a table command");
            break;
          end
          @(posedge clk_adc);
          #(INPUT_DELAY_NS + 1.0);
        end
      end
      spi_write(REG_TBL_CMD, {30'b0, increment, write_access});
      edge48 = live_edge48;
      served_turn = -1;
      if (lane < LANES && entry < BUCKETS) begin
        predicted = bucket_at(edge48);
        relative = (entry - predicted + BUCKETS) % BUCKETS;
        if (relative < relative_low || relative > relative_high)
          fail($sformatf("bench timing: table command for entry %0d landed at bucket %0d", entry, predicted));
        served_turn = predicted + relative < BUCKETS ? turn_at(edge48) : turn_at(edge48) + 1;
        table_ready_cycle = edge48 + WRITE_EFFECT_CYCLES + (write_access ? GAIN_WRITE_CYCLES : GAIN_READ_CYCLES);
      end else begin
        table_ready_cycle = edge48 + WRITE_EFFECT_CYCLES + SPARE_ACCESS_CYCLES;
      end
      if (increment) table_address = (table_address & 'h7000) | ((entry + 1) & 'h7FF);
    endtask

    task select_entry(input int lane, input int entry);
      if (table_address != ((lane << 12) | entry)) spi_write(REG_TBL_ADDR, (lane << 12) | entry);
    endtask

    // The bench's own timing: a register write after a table command took effect while the access still waited
    task check_busy_write(input longint command_edge48, input int ahead);
      if (live_edge48 + WRITE_EFFECT_CYCLES >= command_edge48 + ahead)
        fail("bench timing: the register write may have come after the access it should follow");
      wait_until_cycle(table_ready_cycle);
    endtask

    // Gain-table write; below 324 it replaces the update of its bucket in the turn served
    task gain_write(input int lane, input int entry, input bit [31:0] word, input bit increment, output longint edge48);
      int turn;
      select_entry(lane, entry);
      spi_write(REG_TBL_WDATA, word);
      table_command(1, increment, 10, BUCKETS - READ_LATENCY_MAX - 10, edge48, turn);
      if (entry < BUCKETS) model.request(REQUEST_WRITE, lane, entry, turn, word);
      else post_event(edge48 + WRITE_EFFECT_CYCLES, EVENT_TABLE, entry, lane, word);
    endtask

    // Gain-table read, checked against the model later
    task gain_read(input int lane, input int entry, input int relative_low, input int relative_high,
                   output bit [31:0] word, output longint edge48);
      int turn;
      read_check_t item;
      select_entry(lane, entry);
      table_command(0, 0, relative_low, relative_high, edge48, turn);
      wait_until_cycle(table_ready_cycle);
      spi_read(REG_TBL_RDATA, word);
      item.lane = lane;
      item.entry = entry;
      item.turn = turn;
      item.observed = word;
      read_checks.push_back(item);
    endtask

    task gain_peek(input int lane, input int entry, output bit [31:0] word);
      longint edge48;
      gain_read(lane, entry, 10, BUCKETS - READ_LATENCY_MAX - 10, word, edge48);
    endtask

    // Compare the reads so far with the words the model gives for their turns
    task check_reads();
      bit [31:0] expected;
      bit known;
      model_sync();
      foreach (read_checks[index]) begin
        if (read_checks[index].entry < BUCKETS) begin
          known = model.word_read(read_checks[index].lane, read_checks[index].entry, read_checks[index].turn, expected);
        end else begin
          known = model.gain_known[read_checks[index].lane][read_checks[index].entry];
          expected = model.gain_word[read_checks[index].lane][read_checks[index].entry];
        end
        if (!known) begin
          fail($sformatf("model does not know table %0d entry %0d in turn %0d", read_checks[index].lane, read_checks[index].entry,
                         read_checks[index].turn));
        end else if (read_checks[index].observed != expected) begin
          fail($sformatf("table %0d entry %0d read in turn %0d is 0x%08h (mean %0d gain %0d), expected 0x%08h (mean %0d gain %0d)",
                         read_checks[index].lane, read_checks[index].entry, read_checks[index].turn, read_checks[index].observed,
                         word_mean(read_checks[index].observed), word_gain(read_checks[index].observed), expected,
                         word_mean(expected), word_gain(expected)));
        end
      end
      read_checks.delete();
    endtask

    // TBL_STATUS after an access; a dropped update is handed to the model for the turn it belonged to
    task expect_drop(input int lane, input longint edge48, input int expected_valid, output int dropped_bucket);
      bit [31:0] status;
      int bucket;
      int turn;
      longint at;
      dropped_bucket = -1;
      spi_read(REG_TBL_STATUS, status);
      if (expected_valid >= 0 && status[16] != expected_valid[0]) begin
        fail($sformatf("TBL_STATUS is 0x%08h after the access to table %0d, expected a dropped bucket %s", status, lane,
                       expected_valid ? "" : "not to be reported"));
        return;
      end
      if (!status[16]) return;
      bucket = int'(status[8:0]);
      turn = -1;
      for (at = edge48 + WRITE_EFFECT_CYCLES + SPARE_ACCESS_CYCLES; at >= edge48 - READ_LATENCY_MAX - 12; at--) begin
        if (bucket_at(at) == bucket) begin
          turn = turn_at(at);
          break;
        end
      end
      if (turn < 0) begin
        fail($sformatf("TBL_STATUS reports bucket %0d, which did not pass the pins just before the access", bucket));
      end else if (at <= model_cycle) begin
        fail("bench read TBL_STATUS too late for the model");
      end else begin
        model.request(REQUEST_DROP, lane, bucket, turn, 0);
        dropped_bucket = bucket;
      end
    endtask

    // Post-mortem entry over SPI
    task pm_read(input int entry, output bit [63:0] word);
      longint edge48;
      int turn;
      bit [31:0] low;
      bit [31:0] high;
      select_entry(4, entry);
      table_command(0, 1, 0, 0, edge48, turn);
      wait_until_cycle(table_ready_cycle);
      spi_read(REG_TBL_RDATA, low);
      spi_read(REG_TBL_RDATA_HI, high);
      word = {high, low};
    endtask

    // Entries last - count + 1 .. last against the words of their turns
    task check_pm(input int last_entry, input int last_turn, input int count);
      bit [63:0] word;
      bit [63:0] expected;
      int entry;
      model_sync();
      for (int index = count - 1; index >= 0; index--) begin
        entry = (last_entry - index) & (PM_ENTRIES - 1);
        pm_read(entry, word);
        if (!model.pm_word(last_turn - index, expected)) begin
          fail($sformatf("model has no post-mortem word for turn %0d", last_turn - index));
        end else if (word != expected) begin
          fail($sformatf("post-mortem entry %0d is 0x%016h, expected 0x%016h for turn %0d", entry, word, expected, last_turn - index));
        end
        if (expected[63:48] == 16'h8000) pm_empty_averages++;
        if (expected[31:0] == 0) pm_zero_selected++;
      end
    endtask

    // Wait until the marker plan is spent and a normal turn has begun
    task wait_plan_done();
      while (turn_plan.size() > 0) @(posedge clk_adc);
      do @(posedge clk_adc); while (drive_phase != 0);
      wait_cycles(2);
    endtask

    // Drive one turn of the given length next and wait until it begins; the marker that ends it is captured at marker_cycle
    task enter_short_turn(input int length, output longint marker_cycle);
      turn_plan.push_back(length);
      while (turn_plan.size() > 0) @(posedge clk_adc);
      #(INPUT_DELAY_NS + 1.0);
      marker_cycle = cycle + 1 + turn_length - drive_phase;
    endtask

    // Write whose 48th edge falls offset cycles after the edge that captures a marker
    task spi_write_near_marker(input int address, input bit [31:0] data, input longint marker_cycle, input int offset);
      while (cycle + cycles_to_edge48() < marker_cycle + offset) begin
        @(posedge clk_adc);
        #(INPUT_DELAY_NS + 1.0);
      end
      spi_write(address, data);
      if (live_edge48 - marker_cycle < offset - 1 || live_edge48 - marker_cycle > offset + 1)
        fail($sformatf("bench timing: write to 0x%02h landed %0d cycles from the marker, meant %0d", address,
                       live_edge48 - marker_cycle, offset));
    endtask

    task wait_stream_start(input longint timeout_cycles);
      longint limit;
      limit = cycle + timeout_cycles;
      while (stream_open == null && cycle < limit) @(posedge clk_adc);
      if (stream_open == null) fail($sformatf("no stream started within %0d cycles", timeout_cycles));
    endtask

    // Turns that an accumulation may start in after a stream ended
    task restart_window(input longint end_cycle, output int low, output int high);
      model_sync();
      low = first_turn_after(end_cycle - PIPE_LATENCY_MAX);
      high = model.turn_start(low) < end_cycle ? low + 1 : low;
    endtask

    task pulse_trigger(output int turn);
      #(period_ns * 0.41);
      trigger = 1;
      turn = tracker.turn;
      wait_cycles(4);
      trigger = 0;
    endtask

    // Power-up reset from whatever state the chip starts in
    task power_up();
      note("power-up reset");
      post_event(reset_act_cycle, EVENT_RESET, 0, 0, 0);
      wait_cycles(12);
      wait_phase(150, 200);
      #(period_ns * 0.37);
      rst_n = 1;
      release_time = $realtime;
      release_cycle = cycle + 4;
      post_event(release_cycle, EVENT_RELEASE, 0, 0, 0);
      frame_free_at = release_time + 100.0;
    endtask

    // Set every gain word of buckets 0 to 323. One update clamps each gain at its top, and a loop with k and
    // shift of 0 then settles it on the fixed point of its steady sample, however many updates the bucket gets.
    task init_gains();
      note("setting every gain word through the LMS loop");
      scene = SCENE_INIT;
      wait_locked();
      spi_write(REG_LMS, 0);
      spi_write(REG_LMS_STEP, 16);
      spi_write(REG_PILOT_REF, 'hFFFF);
      for (int word = 0; word < PILOT_WORDS; word++) spi_write(REG_PILOT_MASK + word, 32'hFFFFFFFF);
      spi_write(REG_CTRL, 1 << CTRL_LMS);
      wait_turns(3);
      spi_write(REG_LMS_STEP, INIT_STEP);
      spi_write(REG_PILOT_REF, INIT_REFERENCE);
      wait_turns(settled_updates + 3);
      quiet_reset();
      post_event(release_cycle, EVENT_PRESET, 0, 0, 0);
      wait_locked();
    endtask

    // Pilot levels near a gain of 1
    task set_pilots(input int first, input int last);
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        pilot_pattern[bucket] = bucket >= first && bucket <= last;
        empty_pattern[bucket] = 0;
      end
      pilot_level[0] = 2300;
      pilot_level[1] = 2380;
      pilot_level[2] = 2260;
      pilot_level[3] = 2420;
    endtask

    // Run: peak workload
    task run_workload();
      stream_capture capture;
      longint enable_edge;
      longint previous_end;
      realtime sustained_start;
      int enable_turn;
      int first;
      int low;
      int high;
      int trigger_turn;
      int last_entry;
      bit [31:0] value;
      bit [31:0] word;

      power_up();
      init_gains();

      // Fill with pilots in every empty bucket
      note("configuring the peak workload: pilots in buckets 0 to 47, beam in the rest");
      scene = SCENE_FILL;
      set_pilots(0, 47);
      spi_write(REG_KX, 'h5A00);
      spi_write(REG_KY, 'hB400);
      spi_write(REG_PILOT_REF, 9360);
      spi_write(REG_LMS_STEP, 48);
      spi_write(REG_LMS, (3 << 8) | 5);
      spi_write(REG_PM_SELECT, 200);
      spi_write(REG_PM_THRESHOLD, 4000);
      spi_write(REG_PM_POST, 3);
      spi_write(REG_PILOT_MASK, 32'hFFFFFFFF);
      spi_write(REG_PILOT_MASK + 1, 32'h0000FFFF);
      spi_write_at(REG_CTRL, 7, 150, 250);
      enable_edge = live_edge48;
      enable_turn = turn_at(enable_edge);
      sustained_start = $realtime;

      // Two accumulations and their streams
      note("running two accumulations of 16 turns");
      next_stream(BUCKETS * 32, capture);
      check_stream(capture, 0, 15, 0, 1, enable_turn + 1, enable_turn + 1, 1, first);
      if (capture == null) return;
      previous_end = capture.end_cycle;
      next_stream(BUCKETS * 32, capture);
      restart_window(previous_end, low, high);
      check_stream(capture, 1, 15, 0, 1, low, high, 1, first);
      $display("FIGURE sustained_start_ns %0.1f", sustained_start);
      $display("FIGURE sustained_end_ns %0.1f", $realtime);
      $display("FIGURE bucket_rate_pct %0.2f", driven_buckets > 0 ? 100.0 * accounted_buckets / driven_buckets : 0.0);

      // Post-mortem freeze with PM_POST of 3
      note("triggering the post-mortem buffer");
      wait_bucket(150);
      pulse_trigger(trigger_turn);
      wait_turns(5);
      spi_read(REG_PM_STATUS, value);
      if (value[17:16] != 2'b11) fail($sformatf("PM_STATUS is 0x%08h after the trigger, expected frozen and triggered", value));
      last_entry = int'(value[10:0]);
      if (trigger_turn + 2 - last_entry != enable_turn && trigger_turn + 2 - last_entry != enable_turn + 1)
        fail($sformatf("post-mortem buffer froze at entry %0d, which does not follow from the trigger in turn %0d", last_entry,
                       trigger_turn));
      check_pm(last_entry, trigger_turn + 2, 3);

      // Gain words that the LMS loop wrote
      gain_peek(0, 10, word);
      gain_peek(3, 40, word);
      check_reads();
    endtask

    // Run: memory BIST
    task poll_mbist(input longint start_edge, output bit [31:0] value);
      wait_until_cycle(start_edge + MBIST_CYCLES_MIN);
      value = 0;
      while (cycle < start_edge + MBIST_CYCLES_MAX) begin
        spi_read(REG_MBIST_STATUS, value);
        if (value[1]) break;
        if (!value[0]) fail($sformatf("MBIST_STATUS is 0x%08h, neither running nor done", value));
        wait_cycles(1200);
      end
      if (!value[1]) fail($sformatf("MBIST not done %0d cycles after its start", MBIST_CYCLES_MAX));
      note($sformatf("MBIST done, MBIST_STATUS 0x%08h", value));
    endtask

    // MBIST with a fault injected into one macro
    task mbist_inject(input int inject, output longint start_edge);
      bit [31:0] value;
      note($sformatf("MBIST with a fault injected into macro %0d", inject));
      spi_write(REG_MBIST_CTRL, 1 | (1 << 8) | (inject << 16));
      start_edge = live_edge48;
      expect_register(REG_MBIST_CTRL, (inject << 16) | 32'h100, 32'hFFFFFFFF, "MBIST_CTRL");
      expect_register(REG_MBIST_STATUS, 32'h1, 32'hFF03, "MBIST running again");
      expect_register(REG_STATUS, 1 << STATUS_MBIST_RUNNING,
                      (1 << STATUS_MBIST_RUNNING) | (1 << STATUS_ACCUMULATING) | (1 << STATUS_STREAMING),
                      "no accumulation or stream while MBIST runs");
      poll_mbist(start_edge, value);
      if (value[15:0] != (16'h0002 | (16'h100 << inject)))
        fail($sformatf("MBIST_STATUS is 0x%08h, expected macro %0d failed", value, inject));
      for (int macro = 0; macro < 8; macro++)
        expect_steady_register(REG_MBIST_FAIL + macro, macro == inject ? 32'h80000005 : 0, "MBIST_FAIL with inject");
    endtask

    task run_mbist();
      stream_capture capture;
      longint start_edge;
      int first;
      longint edge48;
      bit [31:0] value;
      bit [31:0] word;

      power_up();
      wait_locked();

      // A stream for MBIST to cut
      spi_write(REG_CTRL, 1 << CTRL_ACC);
      wait_stream_start(BUCKETS * 20);
      wait_cycles(400);

      // Start in mid-stream
      note("starting MBIST in mid-stream");
      spi_write(REG_MBIST_CTRL, 1);
      start_edge = live_edge48;
      next_stream(64, capture);
      if (capture != null && (capture.data.size() >= STREAM_BYTES || capture.end_cycle > start_edge + 24))
        fail($sformatf("stream not cut by MBIST: %0d bytes, ended at cycle %0d, MBIST started at %0d", capture.data.size(),
                       capture.end_cycle, start_edge));
      expect_register(REG_MBIST_STATUS, 32'h1, 32'hFF03, "MBIST running");
      expect_register(REG_STATUS, 1 << STATUS_MBIST_RUNNING, 1 << STATUS_MBIST_RUNNING, "mbist_running");

      // Table access is refused while MBIST runs
      spi_write(REG_TBL_ADDR, 400);
      spi_write(REG_TBL_CMD, 0);
      expect_register(REG_STATUS, 1 << STATUS_TBL_ERROR, (1 << STATUS_TBL_ERROR) | (1 << STATUS_TBL_BUSY), "table access in MBIST");
      spi_write(REG_STATUS, 1 << STATUS_TBL_ERROR);
      expect_register(REG_STATUS, 0, 1 << STATUS_TBL_ERROR, "tbl_error cleared");

      // A second start is ignored, registers stay accessible
      spi_write(REG_MBIST_CTRL, 1);
      spi_write(REG_KX, 'h1234);
      expect_register(REG_KX, 'h1234, 'hFFFF, "KX during MBIST");
      spi_write(REG_CTRL, 0);
      poll_mbist(start_edge, value);
      if (value[15:0] != 16'h0002) fail($sformatf("MBIST_STATUS is 0x%08h after a clean run", value));
      for (int macro = 0; macro < 8; macro++) expect_steady_register(REG_MBIST_FAIL + macro, 0, "MBIST_FAIL clean");
      if (streams.size() != 0 || stream_open != null) fail("a stream ran during MBIST");

      // Inject a fail at entry 5 of two accumulators and a gain table in turn
      mbist_inject(5, start_edge);
      mbist_inject(0, start_edge);
      mbist_inject(4, start_edge);

      // Inject into the post-mortem macro in mid-accumulation. The accumulation is dropped without a stream, and the
      // next one starts by itself after the test because acc_enable stays set, so the first stream to follow comes
      // at least 16 turns after the end of MBIST.
      note("starting MBIST in mid-accumulation");
      spi_write(REG_CTRL, 1 << CTRL_ACC);
      wait_turns(3);
      expect_register(REG_STATUS, 1 << STATUS_ACCUMULATING, (1 << STATUS_ACCUMULATING) | (1 << STATUS_STREAMING),
                      "accumulating before MBIST");
      mbist_inject(7, start_edge);
      next_stream(BUCKETS * 40, capture);
      if (capture != null && capture.start_cycle < start_edge + MBIST_CYCLES_MIN + 16 * BUCKETS)
        fail($sformatf("stream from cycle %0d follows the accumulation that MBIST stopped at cycle %0d", capture.start_cycle,
                       start_edge));
      check_stream(capture, 1, 15, 0, 0, 0, 0, 0, first);
      spi_write(REG_CTRL, 0);

      // Tables work again
      gain_write(0, 400, 32'hC0FFEE11, 0, edge48);
      gain_peek(0, 400, word);
      expect_register(REG_STATUS, 0, 1 << STATUS_TBL_ERROR, "table access after MBIST");
      check_reads();
    endtask

    // Run: registers, frames and table access
    function void register_info(input int index, output int address, output bit [31:0] reset_value,
                                output bit [31:0] writable);
      writable = 0;
      reset_value = 0;
      case (index)
        0: begin address = REG_ID; reset_value = CHIP_ID; end
        1: begin address = REG_CTRL; writable = 'h7; end
        2: begin address = REG_TURNS; reset_value = MIN_TURNS_REG; writable = 'hFFFF; end
        3: begin address = REG_KX; reset_value = 'h4000; writable = 'hFFFF; end
        4: begin address = REG_KY; reset_value = 'h4000; writable = 'hFFFF; end
        5: begin address = REG_PILOT_REF; writable = 'hFFFF; end
        6: begin address = REG_LMS_STEP; writable = 'hFFFF; end
        7: begin address = REG_LMS; writable = 'h0F1F; end
        8: begin address = REG_PM_POST; writable = 'h7FF; end
        9: begin address = REG_PM_SELECT; writable = 'h1FF; end
        10: begin address = REG_PM_THRESHOLD; writable = 'hFFFF; end
        11: begin address = REG_PM_STATUS; reset_value = 'h7FF; end
        12: begin address = REG_TBL_ADDR; writable = 'h77FF; end
        13: begin address = REG_TBL_WDATA; writable = 'hFFFFFFFF; end
        14: address = REG_TBL_RDATA;
        15: address = REG_TBL_RDATA_HI;
        16: address = REG_TBL_STATUS;
        17: begin address = REG_MBIST_CTRL; writable = 'h00070100; end
        18: address = REG_MBIST_STATUS;
        19: address = REG_STREAM_SEQ;
        default: begin
          if (index < 36) begin
            address = REG_PILOT_MASK + index - 20;
            writable = 'hFFFFFFFF;
          end else begin
            address = REG_MBIST_FAIL + index - 36;
          end
        end
      endcase
    endfunction

    localparam int REGISTER_COUNT = 44;

    task run_spi();
      frame_t frame;
      longint edge48;
      bit [31:0] value;
      bit [31:0] word;
      bit [31:0] reset_value;
      bit [31:0] writable;
      int address;
      int dropped [3];
      int unused;
      int turn;
      int enable_turn;
      int first;
      stream_capture capture;

      power_up();

      // Reset values, STATUS first while no marker has been seen
      note("reset values");
      expect_register(REG_STATUS, 0, 32'hFFFFFFFF, "STATUS after reset");
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        register_info(index, address, reset_value, writable);
        expect_register(address, reset_value, 32'hFFFFFFFF, "reset value");
      end
      expect_register(REG_TBL_CMD, 0, 32'hFFFFFFFF, "write-only TBL_CMD");
      expect_register(REG_PM_ARM, 0, 32'hFFFFFFFF, "write-only PM_ARM");

      // Read and write behaviour
      note("register read and write");
      for (int index = 0; index < REGISTER_COUNT; index++) begin
        register_info(index, address, reset_value, writable);
        if (address == REG_CTRL) begin
          spi_write(address, 32'hFFFFFFF8);
          expect_register(address, 0, 32'hFFFFFFFF, "CTRL bits above 2");
        end else begin
          spi_write(address, address == REG_MBIST_CTRL ? 32'hFFFFFFFE : 32'hFFFFFFFF);
          expect_register(address, writable == 0 ? reset_value : writable, 32'hFFFFFFFF, "after writing ones");
        end
      end
      spi_write(REG_CTRL, 7);
      expect_register(REG_CTRL, 7, 32'hFFFFFFFF, "CTRL");
      spi_write(REG_CTRL, 0);
      spi_write(REG_KX, 'h8001);
      expect_register(REG_KX, 'h8001, 32'hFFFFFFFF, "KX pattern");
      spi_write(REG_LMS, 'h0A15);
      expect_register(REG_LMS, 'h0A15, 32'hFFFFFFFF, "LMS pattern");
      spi_write(REG_TBL_ADDR, 'h2155);
      expect_register(REG_TBL_ADDR, 'h2155, 32'hFFFFFFFF, "TBL_ADDR pattern");
      spi_write(REG_PILOT_MASK + 5, 'h5A5A0FF0);
      expect_register(REG_PILOT_MASK + 5, 'h5A5A0FF0, 32'hFFFFFFFF, "PILOT_MASK pattern");
      spi_write(REG_MBIST_CTRL, 'h00020000);
      expect_register(REG_MBIST_CTRL, 'h00020000, 32'hFFFFFFFF, "MBIST_CTRL pattern");
      for (int word_index = 0; word_index < MASK_WORDS; word_index++) spi_write(REG_PILOT_MASK + word_index, 0);

      // Unlisted addresses read 0 and ignore writes
      note("unlisted addresses");
      spi_write(REG_TURNS, 'h0055);
      spi_write(REG_CTRL, 0);
      spi_write('h4001, 'h7);
      spi_write('h0103, 'h1234);
      spi_write('h7FFF, 'hFFFFFFFF);
      spi_write('h000E, 'hFFFFFFFF);
      for (int index = 0; index < 11; index++) begin
        case (index)
          0: address = 'h0E;
          1: address = 'h0F;
          2: address = 'h16;
          3: address = 'h1F;
          4: address = 'h32;
          5: address = 'h37;
          6: address = 'h41;
          7: address = 'h7F;
          8: address = 'h100;
          9: address = 'h4001;
          default: address = 'h7FFF;
        endcase
        expect_register(address, 0, 32'hFFFFFFFF, "unlisted address");
      end
      expect_register(REG_CTRL, 0, 32'hFFFFFFFF, "CTRL after writes to unlisted addresses");
      expect_register(REG_TURNS, 'h55, 32'hFFFFFFFF, "TURNS after writes to unlisted addresses");

      // Frames cut short
      note("frames cut short by spi_cs_n");
      spi_frame(1, REG_TURNS, 'hAA, 47, frame);
      expect_register(REG_TURNS, 'h55, 32'hFFFFFFFF, "write frame of 47 edges");
      spi_frame(1, REG_TURNS, 'hAB, 30, frame);
      spi_frame(0, REG_TURNS, 0, 20, frame);
      expect_register(REG_TURNS, 'h55, 32'hFFFFFFFF, "write frame of 30 edges");

      // Edges after the end of a frame change nothing, even where they would form a second frame
      note("frames of 128 edges");
      spi_read(REG_KX, word);
      spi_read(REG_KY, value);
      spi_frame(1, REG_TURNS, 'h66, 128, frame, {1'b1, 15'(REG_KX), 32'h00002BCD, 16'h0});
      post_event(frame.edge48, EVENT_WRITE, REG_TURNS, 0, 'h66);
      expect_register(REG_TURNS, 'h66, 32'hFFFFFFFF, "write frame of 128 edges");
      spi_frame(0, REG_TURNS, 0, 128, frame, {1'b1, 15'(REG_KY), 32'h00003CDE, 16'h0});
      if (frame.data !== 'h66) fail($sformatf("read frame of 128 edges gives 0x%08h, expected 0x00000066", frame.data));
      expect_register(REG_KX, word, 32'hFFFFFFFF, "KX after a tail that looks like a write");
      expect_register(REG_KY, value, 32'hFFFFFFFF, "KY after a tail that looks like a write");
      spi_write(REG_TURNS, MIN_TURNS_REG);

      // Sticky bits clear when written with 1
      note("write-1-to-clear status bits");
      wait_locked();
      turn_plan.push_back(BUCKETS - 4);
      turn_plan.push_back(2 * BUCKETS);
      spi_write(REG_TBL_ADDR, (4 << 12) | 3);
      spi_write(REG_TBL_CMD, 1);
      wait_plan_done();
      expect_register(REG_STATUS, 'h47, 'hFF, "marker_error, marker_missing and tbl_error set");
      spi_write(REG_STATUS, 'h0);
      spi_write(REG_STATUS, 'h1);
      expect_register(REG_STATUS, 'h47, 'hFF, "STATUS after writing 0 and the locked bit");
      spi_write(REG_STATUS, 'h2);
      expect_register(REG_STATUS, 'h45, 'hFF, "marker_error cleared alone");
      spi_write(REG_STATUS, 'h44);
      expect_register(REG_STATUS, 'h01, 'hFF, "marker_missing and tbl_error cleared");

      // Every bucket a pilot; updates keep the settled words until the samples start to move
      init_gains();
      note("table access against pilot updates in every bucket");
      scene = SCENE_WOBBLE;
      wobble_start_turn = 1 << 30;
      spi_write(REG_PILOT_REF, INIT_REFERENCE);
      spi_write(REG_LMS_STEP, 1);
      for (int word_index = 0; word_index < PILOT_WORDS; word_index++) spi_write(REG_PILOT_MASK + word_index, 32'hFFFFFFFF);
      spi_write(REG_CTRL, 1 << CTRL_LMS);
      wait_turns(2);
      wobble_start_turn = tracker.turn + 2;
      wait_turns(3);

      // SPI write meets the update of its bucket
      select_entry(0, 100);
      spi_write(REG_TBL_WDATA, 32'h30912345);
      table_command(1, 0, 200, BUCKETS - READ_LATENCY_MAX - 10, edge48, turn);
      model.request(REQUEST_WRITE, 0, 100, turn, 32'h30912345);
      expect_register(REG_STATUS, 1 << STATUS_TBL_BUSY, 1 << STATUS_TBL_BUSY, "tbl_busy while the write waits for its slot");
      wait_until_cycle(table_ready_cycle);
      expect_register(REG_STATUS, 0, 1 << STATUS_TBL_BUSY, "tbl_busy after the gain write bound");
      expect_register(REG_TBL_STATUS, (1 << 16) | 100, 'h101FF, "dropped update of the written bucket");

      // Reads return the word as the pipeline read it
      gain_read(0, 100, 10, BUCKETS - READ_LATENCY_MAX - 10, word, edge48);
      expect_register(REG_STATUS, 0, 1 << STATUS_TBL_BUSY, "tbl_busy after the gain read bound");
      expect_register(REG_TBL_STATUS, 0, 'h10000, "no update dropped by a gain read");
      gain_peek(0, 100, word);
      gain_peek(1, 7, word);
      check_reads();

      // A waiting write keeps the word and the entry of its command
      note("TBL_WDATA and TBL_ADDR written while a gain write waits");
      select_entry(1, 150);
      spi_write(REG_TBL_WDATA, 32'h2468ACE0);
      table_command(1, 0, 262, BUCKETS - READ_LATENCY_MAX - 10, edge48, turn);
      model.request(REQUEST_WRITE, 1, 150, turn, 32'h2468ACE0);
      spi_write(REG_TBL_WDATA, 32'h13579BDF);
      check_busy_write(edge48, 262);
      expect_register(REG_TBL_STATUS, (1 << 16) | 150, 'h101FF, "write after TBL_WDATA changed");
      gain_peek(1, 150, word);
      select_entry(2, 151);
      spi_write(REG_TBL_WDATA, 32'h3579BDF1);
      table_command(1, 0, 262, BUCKETS - READ_LATENCY_MAX - 10, edge48, turn);
      model.request(REQUEST_WRITE, 2, 151, turn, 32'h3579BDF1);
      spi_write(REG_TBL_ADDR, (2 << 12) | 152);
      check_busy_write(edge48, 262);
      expect_register(REG_TBL_STATUS, (1 << 16) | 151, 'h101FF, "write after TBL_ADDR changed");
      gain_peek(2, 151, word);
      gain_peek(2, 152, word);
      check_reads();

      // Entries 324 to 511 take the next port B cycle and drop the update due there. An accumulation runs meanwhile,
      // so the sums of the next turn show whether the bucket reported is the one whose update was lost.
      note("entries 324 to 511 with the mask all ones, through an accumulation of 32 turns");
      spi_write(REG_TURNS, 31);
      spi_write_at(REG_CTRL, (1 << CTRL_ACC) | (1 << CTRL_LMS), 100, 250);
      enable_turn = turn_at(live_edge48);
      gain_write(2, 324, 32'h11111111, 0, edge48);
      expect_drop(2, edge48, 1, dropped[0]);
      expect_register(REG_STATUS, 0, 1 << STATUS_TBL_BUSY, "tbl_busy after a spare-entry write");
      gain_write(3, 511, 32'h22222222, 0, edge48);
      expect_drop(3, edge48, 1, dropped[1]);
      gain_write(0, 400, 32'h33333333, 0, edge48);
      expect_drop(0, edge48, 1, dropped[2]);
      gain_read(2, 324, 0, 0, word, edge48);
      expect_drop(2, edge48, 1, unused);
      gain_read(3, 511, 0, 0, word, edge48);
      expect_drop(3, edge48, 1, unused);
      gain_read(0, 400, 0, 0, word, edge48);
      expect_drop(0, edge48, 1, unused);
      check_reads();
      if (dropped[0] >= 0) gain_peek(2, dropped[0], word);
      if (dropped[1] >= 0) gain_peek(3, dropped[1], word);
      if (dropped[2] >= 0) gain_peek(0, dropped[2], word);
      check_reads();
      next_stream(BUCKETS * 48, capture);
      check_stream(capture, 0, 31, 0, 1, enable_turn + 1, enable_turn + 1, 0, first);
      spi_write(REG_TURNS, MIN_TURNS_REG);

      // A command while busy is refused and does nothing else
      note("refused table commands");
      select_entry(1, 200);
      spi_write(REG_TBL_WDATA, 32'h44444444);
      table_command(0, 0, 270, BUCKETS - READ_LATENCY_MAX - 10, edge48, turn);
      spi_write(REG_TBL_CMD, 1);
      expect_register(REG_STATUS, 1 << STATUS_TBL_ERROR, 1 << STATUS_TBL_ERROR, "command while busy");
      wait_until_cycle(table_ready_cycle);
      spi_read(REG_TBL_RDATA, word);
      read_checks.push_back('{1, 200, turn, word});
      spi_write(REG_STATUS, 1 << STATUS_TBL_ERROR);
      gain_peek(1, 200, word);

      // Writes to the post-mortem buffer and entries beyond the table are refused
      select_entry(4, 3);
      spi_write(REG_TBL_CMD, 1);
      expect_register(REG_STATUS, 1 << STATUS_TBL_ERROR, (1 << STATUS_TBL_ERROR) | (1 << STATUS_TBL_BUSY), "post-mortem write");
      spi_write(REG_STATUS, 1 << STATUS_TBL_ERROR);
      gain_write(0, 488, 32'h55555555, 0, edge48);
      expect_drop(0, edge48, 1, unused);
      select_entry(0, 1000);
      spi_write(REG_TBL_WDATA, 32'h66666666);
      spi_write(REG_TBL_CMD, 1);
      expect_register(REG_STATUS, 1 << STATUS_TBL_ERROR, (1 << STATUS_TBL_ERROR) | (1 << STATUS_TBL_BUSY), "write beyond the table");
      spi_write(REG_STATUS, 1 << STATUS_TBL_ERROR);
      select_entry(0, 600);
      spi_write(REG_TBL_CMD, 0);
      expect_register(REG_STATUS, 1 << STATUS_TBL_ERROR, (1 << STATUS_TBL_ERROR) | (1 << STATUS_TBL_BUSY), "read beyond the table");
      spi_write(REG_STATUS, 1 << STATUS_TBL_ERROR);
      gain_read(0, 488, 0, 0, word, edge48);
      expect_drop(0, edge48, 1, unused);
      check_reads();

      // Entry counts up after an access, wrapping at 2048
      note("auto-increment of the entry");
      select_entry(4, 2047);
      table_command(0, 1, 0, 0, edge48, turn);
      expect_register(REG_STATUS, 0, (1 << STATUS_TBL_BUSY) | (1 << STATUS_TBL_ERROR), "post-mortem read");
      expect_register(REG_TBL_ADDR, 4 << 12, 32'hFFFFFFFF, "entry after 2047");
      gain_write(1, 511, 32'h77777777, 1, edge48);
      expect_drop(1, edge48, 1, unused);
      expect_register(REG_TBL_ADDR, (1 << 12) | 512, 32'hFFFFFFFF, "entry after 511");

      // Test mode: clk_adc clocks the SPI flops
      note("a write frame clocked by clk_adc in test mode");
      spi_write(REG_PM_POST, 0);
      test_mode_write(REG_PM_POST, 'h5A3);
      expect_register(REG_PM_POST, 'h5A3, 32'hFFFFFFFF, "PM_POST written in test mode");
    endtask

    // Write frame in test mode. The bench changes MOSI three quarters into each cycle and raises spi_cs_n a quarter
    // cycle after the 48th rising edge, so a frame taken on the falling edges of clk_adc is one edge short. test_mode
    // changes while clk_adc is low, so the switch adds no SPI clock edge.
    task test_mode_write(input int address, input bit [31:0] data);
      bit [55:0] bits;
      bits = {1'b1, 15'(address), data, 8'h00};
      if ($realtime < frame_free_at) #(frame_free_at - $realtime);
      @(posedge clk_adc);
      #(period_ns * 0.75);
      test_mode = 1;
      repeat (4) @(posedge clk_adc);
      #(period_ns * 0.75);
      spi_cs_n = 0;
      spi_mosi = bits[55];
      for (int rising = 1; rising <= 48; rising++) begin
        @(posedge clk_adc);
        #(period_ns * 0.25);
        if (rising < 48) begin
          #(period_ns * 0.5);
          spi_mosi = bits[55 - rising];
        end
      end
      spi_cs_n = 1;
      spi_mosi = 0;
      live_edge48 = cycle;
      repeat (8) @(posedge clk_adc);
      #(period_ns * 0.75);
      test_mode = 0;
      frame_free_at = $realtime + FRAME_GAP_NS;
    endtask

    // Pilot updates in buckets 32 to 63 that keep the settled words, with accumulation and capture
    task start_steady_traffic();
      spi_write(REG_PILOT_REF, INIT_REFERENCE);
      spi_write(REG_LMS_STEP, INIT_STEP);
      spi_write(REG_PILOT_MASK + 1, 32'hFFFFFFFF);
      spi_write(REG_CTRL, 7);
    endtask

    // The bench's own timing: rst_n must have fallen where the sweep meant it to
    function void check_reset_offset(int offset);
      longint actual;
      actual = reset_fall_cycle - live_edge48;
      if (actual < offset - 1 || actual > offset + 1)
        fail($sformatf("bench timing: rst_n fell %0d cycles from the 48th edge, meant %0d", actual, offset));
    endfunction

    // The bench's own timing: the first marker after rst_n rises is captured at the edge meant
    task check_marker_after_release(input int edges);
      longint rise;
      rise = release_cycle - 4;
      wait_until_cycle(rise + edges + 1);
      if (!cap_marker[int'((rise + edges) % RING)])
        fail($sformatf("bench timing: no marker at edge %0d after rst_n rose", edges));
    endtask

    // Read a table word after a reset that may or may not have let a write land
    task settle_word(input int lane, input int entry, input bit [31:0] old_word, input bit [31:0] new_word,
                     output bit [31:0] settled);
      bit [31:0] word;
      longint edge48;
      int turn;
      select_entry(lane, entry);
      table_command(0, 0, 10, BUCKETS - READ_LATENCY_MAX - 10, edge48, turn);
      wait_until_cycle(table_ready_cycle);
      spi_read(REG_TBL_RDATA, word);
      if (word != old_word && word != new_word)
        fail($sformatf("table %0d entry %0d holds 0x%08h after a reset, neither the old 0x%08h nor the new 0x%08h", lane, entry,
                       word, old_word, new_word));
      post_event(cycle, EVENT_TABLE, entry, lane, word);
      settled = word;
    endtask

    // Run: resets
    task run_reset();
      frame_t frame;
      stream_capture capture;
      longint edge48;
      longint start_edge;
      longint reset_cycle;
      bit [31:0] value;
      bit [31:0] word;
      int enable_turn;
      int first;
      int unused;
      int turn;
      bit [31:0] previous;

      power_up();

      // rst_n falling in each cycle of the write handshake
      note("rst_n across the handshake of a register write");
      for (int offset = -1; offset <= 7; offset++) begin
        wait_phase(0, 20);
        fork
          spi_write(REG_KY, 32'h1100 + offset + 1);
          begin
            @(negedge spi_cs_n);
            #(EDGE48_NS + offset * period_ns + 0.3);
            reset_pulse(RESET_CYCLES);
          end
        join
        check_reset_offset(offset);
        expect_register(REG_KY, 'h4000, 32'hFFFFFFFF, $sformatf("KY after rst_n fell %0d cycles from the 48th edge", offset));
        spi_write(REG_KY, 32'h2200 + offset + 1);
        expect_register(REG_KY, 32'h2200 + offset + 1, 32'hFFFFFFFF, "KY written after the reset");
      end

      // First frames after reset: a write, then a read
      note("write and read in the first frames after rst_n rises");
      quiet_reset();
      spi_write(REG_KX, 'h1357);
      expect_register(REG_KX, 'h1357, 32'hFFFFFFFF, "first write after reset");

      // The first bucket is taken 4 cycles after rst_n rises: a marker 6 edges after the rise locks the counter
      note("a marker in the first cycles after rst_n rises");
      wait_phase(BUCKETS - 14, BUCKETS - 14);
      #(period_ns * 0.21);
      reset_pulse(RESET_CYCLES);
      check_marker_after_release(6);
      expect_register(REG_STATUS, 1 << STATUS_LOCKED, 1 << STATUS_LOCKED, "locked by a marker 6 cycles after reset");

      // A marker at the first edge after the rise is not taken
      wait_phase(BUCKETS - 9, BUCKETS - 9);
      #(period_ns * 0.21);
      reset_pulse(RESET_CYCLES);
      check_marker_after_release(1);
      expect_register(REG_STATUS, 0, 1 << STATUS_LOCKED, "locked by a marker 1 cycle after reset");

      // Nothing is taken while rst_n is low: a marker and a whole write frame fall inside the reset
      note("a marker and a frame while rst_n is low");
      wait_phase(200, 210);
      fork
        reset_pulse(300);
        begin
          wait_cycles(10);
          spi_frame(1, REG_KX, 'h2468, 48, frame);
        end
      join
      expect_register(REG_STATUS, 0, 1 << STATUS_LOCKED, "locked after a marker in reset");
      expect_register(REG_KX, 'h4000, 32'hFFFFFFFF, "KX after a frame in reset");

      // rst_n in mid-frame: the frame is still open when rst_n rises and is ignored
      note("rst_n in mid-frame");
      wait_phase(0, 20);
      miso_check = 0;
      fork
        spi_frame(1, REG_KX, 'h3579, 48, frame);
        begin
          @(negedge spi_cs_n);
          #(SCLK_HALF_NS + 19.0 * 2.0 * SCLK_HALF_NS + 3.0);
          reset_pulse(RESET_CYCLES);
        end
      join
      miso_check = 1;
      expect_register(REG_KX, 'h4000, 32'hFFFFFFFF, "KX after rst_n in mid-frame");
      spi_write(REG_KX, 'h0F0F);
      expect_register(REG_KX, 'h0F0F, 32'hFFFFFFFF, "KX written after rst_n in mid-frame");

      // rst_n and spi_cs_n together in mid-frame
      note("rst_n and spi_cs_n together");
      wait_phase(0, 20);
      fork
        spi_frame(1, REG_KX, 'h4321, 30, frame);
        begin
          @(posedge spi_cs_n);
          reset_pulse(RESET_CYCLES);
        end
      join
      expect_register(REG_KX, 'h4000, 32'hFFFFFFFF, "KX after both resets");

      init_gains();

      // rst_n falling in each cycle of a table write's handshake; the next access must do only what it asks
      note("rst_n across the handshake of a table write");
      gain_write(3, 450, 32'hD0D0D0D0, 0, edge48);
      previous = 32'hD0D0D0D0;
      for (int offset = -1; offset <= 7; offset++) begin
        select_entry(3, 450);
        spi_write(REG_TBL_WDATA, 32'hD1000000 + offset + 1);
        wait_until_cycle(table_ready_cycle);
        wait_phase(0, 20);
        fork
          spi_write(REG_TBL_CMD, 1);
          begin
            @(negedge spi_cs_n);
            #(EDGE48_NS + offset * period_ns + 0.3);
            reset_pulse(RESET_CYCLES);
          end
        join
        check_reset_offset(offset);
        table_ready_cycle = cycle;
        settle_word(3, 450, previous, 32'hD1000000 + offset + 1, previous);
      end

      // Traffic: updates in buckets 32 to 63, accumulation and capture
      note("resets in mid-traffic");
      scene = SCENE_INIT;
      start_steady_traffic();
      enable_turn = turn_at(live_edge48);
      gain_write(1, 400, 32'hA0A0A0A0, 0, edge48);
      expect_drop(1, edge48, -1, unused);
      wait_stream_start(BUCKETS * 20);

      // spi_cs_n alone in mid-frame: the write is dropped and the stream runs on
      spi_frame(1, REG_KX, 'h7777, 30, frame);
      expect_register(REG_KX, 'h4000, 32'hFFFFFFFF, "KX after a frame cut by spi_cs_n");
      next_stream(BUCKETS * 14, capture);
      check_stream(capture, 0, 15, 0, 1, enable_turn + 1, enable_turn + 1, 0, first);

      // rst_n alone in the next stream, as a write to entry 400 lands and updates of buckets 32 to 63 are in flight
      spi_write(REG_TBL_WDATA, 32'h5B5B5B5B);
      wait_stream_start(BUCKETS * 20);
      wait_until_cycle(table_ready_cycle);
      edge48 = live_edge48;
      fork
        spi_write_at(REG_TBL_CMD, 1, 44, 52);
        begin
          wait (live_edge48 != edge48);
          wait_cycles(2);
          reset_pulse(RESET_CYCLES);
        end
      join
      check_reset_offset(2);
      next_stream(BUCKETS, capture);
      if (capture != null && capture.data.size() >= STREAM_BYTES) fail("the stream ran on through rst_n");
      settle_word(1, 400, 32'hA0A0A0A0, 32'h5B5B5B5B, word);

      // rst_n and spi_cs_n together while a write to entry 50 waits for its slot
      start_steady_traffic();
      select_entry(2, 50);
      spi_write(REG_TBL_WDATA, 32'h6C6C6C6C);
      table_command(1, 0, 230, BUCKETS - READ_LATENCY_MAX - 10, edge48, turn);
      miso_check = 0;
      fork
        spi_frame(1, REG_KY, 'h1212, 30, frame);
        begin
          @(posedge spi_cs_n);
          reset_pulse(RESET_CYCLES);
        end
      join
      miso_check = 1;
      table_ready_cycle = cycle;
      settle_word(2, 50, settled_word[2][50], 32'h6C6C6C6C, word);
      expect_register(REG_KY, 'h4000, 32'hFFFFFFFF, "KY after both resets in mid-traffic");

      // Every gain word of buckets 0 to 323 through an accumulation, with dithered updates in buckets 0 to 287
      note("every gain word read back through an accumulation");
      scene = SCENE_WOBBLE;
      wobble_start_turn = tracker.turn + 1;
      spi_write(REG_PILOT_REF, INIT_REFERENCE + 400);
      spi_write(REG_LMS_STEP, 8);
      spi_write(REG_LMS, (2 << 8) | 3);
      for (int word_index = 0; word_index < 9; word_index++) spi_write(REG_PILOT_MASK + word_index, 32'hFFFFFFFF);
      spi_write_at(REG_CTRL, (1 << CTRL_ACC) | (1 << CTRL_LMS), 305, 316);
      enable_turn = turn_at(live_edge48);
      next_stream(BUCKETS * 32, capture);
      check_stream(capture, 0, 15, 0, 1, enable_turn + 1, enable_turn + 1, 0, first);

      // A reset during MBIST ends it at once (interface guide, section MBIST). The reset falls in the third element
      // of the two-port March and the second of the single-port one. Afterwards no March step may go on: the
      // collars would compare the function's reads with a background and report a fail. Gain words with both
      // values in their bits stand in the entries that the gain lanes read every turn, and the status and fail
      // registers must keep their reset values for longer than a whole two-port test (10,240 cycles) takes.
      // The reset drops BIST_EN in the cycle after a March access, which the macro datasheets do not allow: the
      // interface guide gives the tables as lost after such a reset, and this test reads only words written after it.
      // The test sits in this run and not in the MBIST run, whose tests the check of MBIST on gates takes as whole.
      note("reset in mid-MBIST");
      spi_write(REG_CTRL, 0);
      spi_write(REG_MBIST_CTRL, 1);
      start_edge = live_edge48;
      wait_until_cycle(start_edge + 2500);
      expect_register(REG_MBIST_STATUS, 32'h1, 32'hFF03, "MBIST running before the reset");
      quiet_reset();
      reset_cycle = reset_fall_cycle;
      expect_register(REG_MBIST_STATUS, 0, 32'hFFFFFFFF, "MBIST_STATUS after a reset in mid-MBIST");
      expect_register(REG_STATUS, 0, 1 << STATUS_MBIST_RUNNING, "mbist_running after a reset in mid-MBIST");
      wait_locked();
      for (int lane = 0; lane < 4; lane++) begin
        gain_write(lane, 37 + 80 * lane, 32'h5A3C_96E1 ^ (lane << 8), 0, edge48);
        gain_write(lane, 290 - 60 * lane, 32'h0FF0_33CC ^ (lane << 4), 0, edge48);
      end
      wait_until_cycle(reset_cycle + 11000);
      expect_register(REG_MBIST_STATUS, 0, 32'hFFFFFFFF, "MBIST_STATUS 11,000 cycles after a reset in mid-MBIST");
      for (int macro = 0; macro < 8; macro++)
        expect_steady_register(REG_MBIST_FAIL + macro, 0, "MBIST_FAIL after a reset in mid-MBIST");
      for (int lane = 0; lane < 4; lane++) begin
        gain_peek(lane, 37 + 80 * lane, word);
        gain_peek(lane, 290 - 60 * lane, word);
      end
      check_reads();

      // A test started after that reset runs whole and passes
      note("MBIST after a reset in mid-MBIST");
      spi_write(REG_MBIST_CTRL, 1);
      start_edge = live_edge48;
      poll_mbist(start_edge, value);
      if (value[15:0] != 16'h0002) fail($sformatf("MBIST_STATUS is 0x%08h after a clean run that follows a reset", value));
      for (int macro = 0; macro < 8; macro++) expect_steady_register(REG_MBIST_FAIL + macro, 0, "MBIST_FAIL clean after a reset");
    endtask

    // Run: marker out of place and missing
    task run_marker();
      stream_capture capture;
      longint previous_end;
      bit [31:0] word;
      int first;
      int low;
      int high;

      power_up();
      init_gains();

      // Pilots around the turn boundary; updates keep the settled words until the samples move
      note("pilots in buckets 308 to 15, accumulation running");
      scene = SCENE_WOBBLE;
      wobble_start_turn = 1 << 30;
      spi_write(REG_PILOT_REF, INIT_REFERENCE);
      spi_write(REG_LMS_STEP, 2);
      spi_write(REG_LMS, (2 << 8) | 3);
      spi_write(REG_PILOT_MASK, 32'h0000FFFF);
      spi_write(REG_PILOT_MASK + 9, 32'hFFF00000);
      spi_write(REG_PILOT_MASK + 10, 32'h0000000F);
      spi_write(REG_CTRL, (1 << CTRL_ACC) | (1 << CTRL_LMS));
      wait_turns(2);
      wobble_start_turn = tracker.turn + 2;
      wait_turns(4);

      // Early by 1 to 9 buckets
      note("markers early by 1 to 9 buckets");
      for (int early = 1; early <= 9; early++) turn_plan.push_back(BUCKETS - early);
      wait_plan_done();
      gain_peek(0, 310, word);
      gain_peek(1, 0, word);
      gain_peek(2, 314, word);
      check_reads();
      expect_register(REG_STATUS, 'h3, 'h7, "marker_error after early markers");
      spi_write(REG_STATUS, 'h0);
      expect_register(REG_STATUS, 'h3, 'h7, "marker_error after writing 0");
      spi_write(REG_STATUS, 'h2);
      expect_register(REG_STATUS, 'h1, 'h7, "marker_error cleared");
      next_stream(BUCKETS * 40, capture);
      check_stream(capture, 0, 15, 1, 0, 0, 0, 0, first);

      // Late by 1 to 9 buckets: the counter wraps without a marker first
      wait_turns(3);
      note("markers late by 1 to 9 buckets");
      for (int late = 1; late <= 9; late++) turn_plan.push_back(BUCKETS + late);
      wait_plan_done();
      gain_peek(3, 5, word);
      gain_peek(0, 0, word);
      gain_peek(1, 321, word);
      check_reads();
      expect_register(REG_STATUS, 'h7, 'h7, "marker_error and marker_missing after late markers");
      spi_write(REG_STATUS, 'h6);
      expect_register(REG_STATUS, 'h1, 'h7, "both cleared");
      next_stream(BUCKETS * 40, capture);
      check_stream(capture, 1, 15, 3, 0, 0, 0, 0, first);
      if (capture == null) return;

      // One marker missing: flagged, and the sums stay exact
      previous_end = capture.end_cycle;
      wait_turns(3);
      note("one marker missing");
      turn_plan.push_back(2 * BUCKETS);
      next_stream(BUCKETS * 40, capture);
      restart_window(previous_end, low, high);
      check_stream(capture, 2, 15, 2, 1, low, high, 0, first);
      expect_register(REG_STATUS, 'h5, 'h7, "marker_missing alone");

      // Table access across a restart, with pilots in buckets 256 to 95
      note("table access across restarts");

      // Stop the updates while the mask changes, because the bucket that a mask write first reaches is free
      spi_write_at(REG_CTRL, 0, 100, 250);
      for (int word_index = 0; word_index < PILOT_WORDS; word_index++)
        spi_write(REG_PILOT_MASK + word_index, word_index >= 3 && word_index <= 7 ? 32'h0 : 32'hFFFFFFFF);
      spi_write_at(REG_CTRL, 1 << CTRL_LMS, 100, 250);
      restart_write();
      restart_read();
      restart_spare_sweep();
      gain_peek(0, 2, word);
      gain_peek(1, 318, word);
      gain_peek(3, 0, word);
      check_reads();
    endtask

    // Gain write waiting for one of the 9 buckets read before a restart: it takes that bucket's slot in the next turn
    task restart_write();
      longint marker_cycle;
      longint edge48;
      int turn;
      bit [31:0] word;
      note("gain write to bucket 316 as a marker comes 3 buckets early");
      select_entry(2, 316);
      spi_write(REG_TBL_WDATA, 32'h5A16BEEF);
      wait_until_cycle(table_ready_cycle);
      enter_short_turn(BUCKETS - 3, marker_cycle);
      table_command(1, 0, 40, 200, edge48, turn);
      if (turn != turn_at(edge48) || edge48 >= marker_cycle) fail("bench timing: the gain write did not wait in the short turn");
      model.request(REQUEST_WRITE, 2, 316, turn, 32'h5A16BEEF);
      wait_until_cycle(marker_cycle + 20);
      expect_register(REG_STATUS, 1 << STATUS_TBL_BUSY, 1 << STATUS_TBL_BUSY, "tbl_busy after the restart, the write waiting");
      wait_until_cycle(edge48 + WRITE_EFFECT_CYCLES + GAIN_RESTART_CYCLES);
      expect_register(REG_STATUS, 0, 1 << STATUS_TBL_BUSY, "tbl_busy after the gain write bound with a restart");
      expect_register(REG_TBL_STATUS, (1 << 16) | 316, 'h101FF, "update displaced by the moved write");
      table_ready_cycle = cycle;
      gain_peek(2, 316, word);
      check_reads();
    endtask

    // Gain read of a bucket that the cut turn never reaches: served in the turn that the restart begins
    task restart_read();
      longint marker_cycle;
      longint edge48;
      int turn;
      bit [31:0] word;
      note("gain read of bucket 322 as a marker comes 3 buckets early");
      select_entry(1, 322);
      wait_until_cycle(table_ready_cycle);
      enter_short_turn(BUCKETS - 3, marker_cycle);
      table_command(0, 0, 40, 200, edge48, turn);
      if (turn != turn_at(edge48) || edge48 >= marker_cycle) fail("bench timing: the gain read did not wait in the short turn");
      wait_until_cycle(marker_cycle + 20);
      expect_register(REG_STATUS, 1 << STATUS_TBL_BUSY, 1 << STATUS_TBL_BUSY, "tbl_busy after the restart, the read waiting");
      wait_until_cycle(edge48 + WRITE_EFFECT_CYCLES + GAIN_RESTART_CYCLES);
      expect_register(REG_STATUS, 0, 1 << STATUS_TBL_BUSY, "tbl_busy after the gain read bound with a restart");
      spi_read(REG_TBL_RDATA, word);
      read_checks.push_back('{1, 322, turn + 1, word});
      table_ready_cycle = cycle;
      check_reads();
    endtask

    // Writes to entry 400 swept across a restart. Every port B cycle carries an update, kept or dropped by the marker,
    // so every access must report one.
    task restart_spare_sweep();
      longint marker_cycle;
      int unused;
      note("writes to entry 400 swept across markers 3 buckets early");
      select_entry(0, 400);
      spi_write(REG_TBL_WDATA, 32'h3C3C3C3C);
      for (int offset = -4; offset <= 12; offset++) begin
        enter_short_turn(BUCKETS - 3, marker_cycle);
        spi_write_near_marker(REG_TBL_CMD, 1, marker_cycle, offset);
        post_event(live_edge48 + WRITE_EFFECT_CYCLES, EVENT_TABLE, 400, 0, 32'h3C3C3C3C);
        expect_drop(0, live_edge48, 1, unused);
      end
      table_ready_cycle = cycle;
    endtask

    // Run: accumulation and stream format
    task run_accum();
      stream_capture capture;
      longint previous_end;
      int enable_turn;
      int first;
      int low;
      int high;

      power_up();
      init_gains();

      // Beam with an edge bucket for the X clamp, a bucket with no signal and an empty tail
      note("accumulation with TURNS below 15");
      scene = SCENE_FILL;
      set_pilots(0, 15);
      for (int bucket = 310; bucket < BUCKETS; bucket++) empty_pattern[bucket] = 1;
      edge_bucket = 60;
      zero_bucket = 61;
      spi_write(REG_KX, 'h8000);
      spi_write(REG_KY, 'h7FFF);
      spi_write(REG_PILOT_REF, 9360);
      spi_write(REG_LMS_STEP, 32);
      spi_write(REG_LMS, (2 << 8) | 4);
      spi_write(REG_PILOT_MASK, 32'h0000FFFF);
      spi_write(REG_TURNS, 3);
      spi_write_at(REG_CTRL, (1 << CTRL_ACC) | (1 << CTRL_LMS), 100, 250);
      enable_turn = turn_at(live_edge48);

      // First stream: 16 turns; TURNS set to 16 while it runs
      wait_stream_start(BUCKETS * 20);
      expect_register(REG_STATUS, 1 << STATUS_STREAMING, (1 << STATUS_STREAMING) | (1 << STATUS_ACCUMULATING), "status while streaming");
      spi_write(REG_TURNS, 16);
      next_stream(BUCKETS * 14, capture);
      check_stream(capture, 0, 15, 0, 1, enable_turn + 1, enable_turn + 1, 0, first);
      if (capture == null) return;
      previous_end = capture.end_cycle;

      // Second stream: 17 turns from the next bucket 0; acc_enable cleared while it runs
      note("accumulation of 17 turns after the pause");
      wait_turns(2);
      expect_register(REG_STATUS, 1 << STATUS_ACCUMULATING, (1 << STATUS_STREAMING) | (1 << STATUS_ACCUMULATING),
                      "status while accumulating");
      wait_stream_start(BUCKETS * 20);
      spi_write_at(REG_CTRL, 1 << CTRL_LMS, 100, 250);
      next_stream(BUCKETS * 14, capture);
      restart_window(previous_end, low, high);
      check_stream(capture, 1, 16, 0, 1, low, high, 0, first);
      wait_turns(3);
      expect_register(REG_STATUS, 0, (1 << STATUS_STREAMING) | (1 << STATUS_ACCUMULATING), "idle after the last stream");

      // Cleared in mid-accumulation: the accumulation stops and no stream follows
      note("acc_enable cleared in mid-accumulation");
      spi_write_at(REG_CTRL, (1 << CTRL_ACC) | (1 << CTRL_LMS), 100, 250);
      wait_turns(8);
      expect_register(REG_STATUS, 1 << STATUS_ACCUMULATING, (1 << STATUS_STREAMING) | (1 << STATUS_ACCUMULATING), "accumulating");
      spi_write_at(REG_CTRL, 1 << CTRL_LMS, 100, 250);
      wait_turns(14);
      if (streams.size() != 0 || stream_open != null) fail("a stream followed an accumulation stopped by clearing acc_enable");
      expect_register(REG_STATUS, 0, (1 << STATUS_STREAMING) | (1 << STATUS_ACCUMULATING), "stopped accumulation");
      expect_register(REG_STREAM_SEQ, 2, 32'hFFFFFFFF, "STREAM_SEQ after two streams");

      // The largest TURNS value
      spi_write(REG_TURNS, 'hFFFF);
      expect_register(REG_TURNS, 'hFFFF, 32'hFFFFFFFF, "TURNS for 65,536 turns");
      note("an accumulation of 65,536 turns lasts 241 ms of chip time and is not run");
    endtask

    // Run: post-mortem buffer
    task run_postmortem();
      bit [31:0] value;
      int enable_turn;
      int trigger_turn;
      int second_turn;
      int last_entry;
      int last_turn;
      int rearm_turn;
      int expected_last;
      int swept_entry;
      int threshold;
      bit [31:0] low;
      bit [31:0] high;
      bit [63:0] swept [12];
      bit [63:0] expected;

      power_up();
      init_gains();

      // Pilots excluded by the mask, dim turns with no bucket over the threshold, an empty tail with S of 0
      note("post-mortem capture with PM_POST of 5");
      scene = SCENE_PM;
      set_pilots(0, 31);
      for (int bucket = 300; bucket < BUCKETS; bucket++) empty_pattern[bucket] = 1;
      select_bucket = 150;

      // One bucket whose sum equals the threshold exactly, so it must stay out of the average
      threshold_bucket = 250;
      threshold_sample = 2000;
      threshold = gained_sample(threshold_sample, word_gain(settled_word[0][threshold_bucket]));
      spi_write(REG_KX, 'h6000);
      spi_write(REG_KY, 'h3000);
      spi_write(REG_PM_THRESHOLD, threshold);
      spi_write(REG_PM_SELECT, select_bucket);
      spi_write(REG_PM_POST, 5);
      spi_write(REG_PILOT_MASK, 32'hFFFFFFFF);
      expect_register(REG_PM_STATUS, 'h7FF, 32'hFFFFFFFF, "PM_STATUS before capture");
      spi_write_at(REG_CTRL, 1 << CTRL_PM, 100, 250);
      enable_turn = turn_at(live_edge48);
      wait_turns(4);

      // Reads timed across the turn boundary meet the write of each turn; the write goes first
      note("post-mortem reads around the post-mortem write");
      spi_read(REG_PM_STATUS, value);
      swept_entry = int'(value[10:0]);
      select_entry(4, swept_entry);
      for (int position = 0; position < 12; position++) begin
        spi_write_at(REG_TBL_CMD, 0, 6 * position, 6 * position + 6);
        table_ready_cycle = live_edge48 + WRITE_EFFECT_CYCLES + SPARE_ACCESS_CYCLES;
        if (position % 4 == 0) expect_register(REG_STATUS, 0, 1 << STATUS_TBL_BUSY, "tbl_busy after a post-mortem read");
        spi_read(REG_TBL_RDATA, low);
        spi_read(REG_TBL_RDATA_HI, high);
        swept[position] = {high, low};
      end

      // Trigger; five more words, then the buffer freezes
      wait_bucket(150);
      pulse_trigger(trigger_turn);
      wait_turns(7);
      spi_read(REG_PM_STATUS, value);
      if (value[17:16] != 2'b11) fail($sformatf("PM_STATUS is 0x%08h after the trigger, expected frozen and triggered", value));
      last_entry = int'(value[10:0]);
      last_turn = trigger_turn + 4;
      if (last_turn - last_entry != enable_turn && last_turn - last_entry != enable_turn + 1)
        fail($sformatf("buffer froze at entry %0d, which does not follow from capture from turn %0d and a trigger in turn %0d",
                       last_entry, enable_turn, trigger_turn));
      check_pm(last_entry, last_turn, 10);
      if (!model.pm_word(last_turn - ((last_entry - swept_entry) & (PM_ENTRIES - 1)), expected)) begin
        fail("model has no post-mortem word for the swept entry");
      end else begin
        for (int position = 0; position < 12; position++) begin
          if (swept[position] != expected)
            fail($sformatf("post-mortem entry %0d read at bucket %0d is 0x%016h, expected 0x%016h", swept_entry, 6 * position,
                           swept[position], expected));
        end
      end

      // Frozen: a second trigger and more turns change nothing
      pulse_trigger(second_turn);
      wait_turns(3);
      expect_register(REG_PM_STATUS, value, 32'hFFFFFFFF, "PM_STATUS while frozen");
      check_pm(last_entry, last_turn, 1);

      // Rearm, then freeze at once with PM_POST of 0
      note("rearm and a trigger with PM_POST of 0");
      spi_write(REG_PM_POST, 0);
      spi_write_at(REG_PM_ARM, 0, 100, 250);
      rearm_turn = turn_at(live_edge48);
      expect_register(REG_PM_STATUS, 0, 32'h30000, "PM_STATUS after rearm");
      wait_turns(5);
      wait_bucket(150);
      pulse_trigger(trigger_turn);
      wait_turns(2);
      expected_last = (last_entry + 1 + trigger_turn - 1 - rearm_turn) & (PM_ENTRIES - 1);
      expect_register(REG_PM_STATUS, (3 << 16) | expected_last, 32'hFFFFFFFF, "PM_STATUS after a trigger with PM_POST of 0");
      check_pm(expected_last, trigger_turn - 1, 3);

      // Markers out of place 1 to 18 buckets into a turn, with beam in every bucket of every turn and the mask clear, so
      // that the buckets of each cut turn count in the fill average
      note("post-mortem words around turns cut short after 1 to 18 buckets");
      scene = SCENE_FILL;
      set_pilots(0, -1);
      spi_write(REG_PILOT_MASK, 0);
      spi_write(REG_PM_ARM, 0);
      wait_turns(2);
      for (int length = 1; length <= 18; length++) pm_cut_turn(length);

      // Trigger held high while the reset ends
      note("trigger risen before rst_n falls and held through the reset");
      trigger_through_reset(0);
      note("trigger risen while rst_n is low and held through the reset");
      trigger_through_reset(1);
      if (pm_empty_averages == 0 || pm_zero_selected == 0)
        fail($sformatf("bench coverage: %0d words with no bucket in the average, %0d with S of 0 in the selected bucket",
                       pm_empty_averages, pm_zero_selected));
    endtask

    // A turn cut short after length buckets by a marker out of place, between full turns: no word for it, and the words
    // of the full turns on either side, each over its own buckets. PM_STATUS is sampled late in the turn of each read,
    // when the word of the turn before has been written.
    task pm_cut_turn(input int length);
      bit [31:0] value;
      bit [63:0] word;
      bit [63:0] expected;
      longint marker_cycle;
      int first_entry;
      int last_entry;
      int first_turn;
      int last_turn;
      int words;
      int cut;
      int entry;
      int turn;
      note($sformatf("turn cut after %0d buckets", length));
      wait_bucket(100);
      first_turn = tracker.turn;
      spi_read(REG_PM_STATUS, value);
      first_entry = int'(value[10:0]);
      enter_short_turn(length, marker_cycle);
      wait_turns(1);
      wait_bucket(100);
      last_turn = tracker.turn - 1;
      spi_read(REG_PM_STATUS, value);
      last_entry = int'(value[10:0]);
      model_sync();

      // Turns first_turn - 1 .. last_turn - 1 were written between the two samples
      words = 0;
      cut = 0;
      for (turn = first_turn; turn <= last_turn; turn++) begin
        if (model.turn_cut(turn)) cut++;
        else words++;
      end
      if (cut != 1 || !model.turn_cut(last_turn - 1)) begin
        fail($sformatf("bench timing: turns %0d to %0d hold %0d cut turns, meant one cut after %0d buckets just before turn %0d",
                       first_turn, last_turn, cut, length, last_turn));
        return;
      end
      if (((last_entry - first_entry) & (PM_ENTRIES - 1)) != words)
        fail($sformatf("turn cut after %0d buckets: %0d post-mortem words over turns %0d to %0d, expected %0d",
                       length, (last_entry - first_entry) & (PM_ENTRIES - 1), first_turn, last_turn, words));

      // The newest entry holds the turn after the cut one, the entry before it the turn before
      for (int index = 0; index < 2; index++) begin
        entry = (last_entry - index) & (PM_ENTRIES - 1);
        turn = index == 0 ? last_turn : last_turn - 2;
        pm_read(entry, word);
        if (!model.pm_word(turn, expected))
          fail($sformatf("model has no post-mortem word for turn %0d", turn));
        else if (word != expected)
          fail($sformatf("turn cut after %0d buckets: post-mortem entry %0d is 0x%016h, expected 0x%016h for turn %0d",
                         length, entry, word, expected, turn));
      end
    endtask

    // Trigger high when the reset ends, risen before rst_n falls or while it is low: no edge, so the buffer is not
    // frozen and takes a word every turn until a rising edge after the release
    task trigger_through_reset(input bit during);
      bit [31:0] value;
      int turn;
      trigger = 0;
      wait_phase(60, 200);
      #(period_ns * 0.21);
      if (!during) begin
        trigger = 1;
        wait_cycles(2);
        reset_pulse(12);
      end else begin
        fork
          reset_pulse(12);
          begin
            wait_cycles(5);
            trigger = 1;
          end
        join
      end
      expect_register(REG_PM_STATUS, 'h7FF, 32'hFFFFFFFF, "PM_STATUS after a reset with the trigger high");
      wait_locked();
      spi_write(REG_PM_SELECT, select_bucket);
      spi_write(REG_CTRL, 1 << CTRL_PM);
      wait_turns(8);
      wait_bucket(100);
      turn = tracker.turn;
      spi_read(REG_PM_STATUS, value);
      if (value[17:16] != 2'b00 || value[10:0] == 11'h7FF || value[10:0] > 11'd8)
        fail($sformatf("PM_STATUS is 0x%08h eight turns after the lock with the trigger still high, expected not frozen and 1 to 9 words",
                       value));
      else
        check_pm(int'(value[10:0]), turn - 1, 1);

      // A rising edge after the release arms the countdown, here of 0 turns
      trigger = 0;
      wait_cycles(8);
      pulse_trigger(turn);
      wait_cycles(8);
      expect_register(REG_PM_STATUS, 3 << 16, 32'h30000, "PM_STATUS after a trigger edge that follows the reset");
    endtask

    // Run: pilot mean and LMS gain
    task run_lms();
      bit [31:0] word;
      longint edge48;
      longint reduced;
      bit reached;

      power_up();
      init_gains();

      // Bucket 5 starts with a mean of 1000 under a steady pilot of 1015
      note("pilot mean from 1000 toward a steady 1015 with k of 4");
      scene = SCENE_LMS;
      set_pilots(0, 31);
      steady_bucket = 5;
      steady_level = 1015;
      for (int lane = 0; lane < LANES; lane++) gain_write(lane, 5, make_word(1000, 3 << (GAIN_WIDTH - 4)), 0, edge48);
      spi_write(REG_LMS, (4 << 8) | 4);
      spi_write(REG_LMS_STEP, 80);
      spi_write(REG_PILOT_REF, 4060);
      spi_write(REG_PILOT_MASK, 32'hFFFFFFFF);
      spi_write_at(REG_CTRL, 1 << CTRL_LMS, 80, 300);

      // Wait for the model to reach 1015 in every lane
      reached = 0;
      for (int round = 0; round < 16 && !reached; round++) begin
        wait_turns(10);
        model_sync();
        reached = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (word_mean(model.gain_word[lane][5]) != 1015) reached = 0;
        end
      end
      if (!reached) fail("the model mean did not reach the steady pilot of 1015");
      note("model mean at 1015 in every lane; reading the tables");
      for (int lane = 0; lane < LANES; lane++) begin
        gain_peek(lane, 5, word);
        reduced = (longint'(word_gain(word)) * word_mean(word) + (1 << (GAIN_WIDTH - 5))) >> (GAIN_WIDTH - 4);
        if (word_mean(word) != 1015) fail($sformatf("table %0d bucket 5 has mean %0d, expected 1015", lane, word_mean(word)));
        if (reduced < 4060 - 8 || reduced > 4060 + 8)
          fail($sformatf("table %0d bucket 5 gain %0d gives %0d against a reference of 4060", lane, word_gain(word), reduced));
      end
      gain_peek(1, 17, word);
      gain_peek(3, 30, word);
      check_reads();

      // Upper clamp
      note("gain clamps");
      spi_write_at(REG_LMS_STEP, 'hFFFF, 80, 300);
      spi_write_at(REG_PILOT_REF, 'hFFFF, 80, 300);
      wait_turns(6);
      gain_peek(0, 5, word);
      if (word_gain(word) != GAIN_MAX) fail($sformatf("gain %0d, expected the upper clamp", word_gain(word)));
      gain_peek(2, 20, word);
      if (word_gain(word) != GAIN_MAX) fail($sformatf("gain %0d, expected the upper clamp", word_gain(word)));
      check_reads();

      // Lower clamp
      spi_write_at(REG_PILOT_REF, 0, 80, 300);
      wait_turns(4);
      gain_peek(1, 5, word);
      if (word_gain(word) != 0) fail($sformatf("gain %0d, expected the lower clamp", word_gain(word)));
      gain_peek(3, 20, word);
      if (word_gain(word) != 0) fail($sformatf("gain %0d, expected the lower clamp", word_gain(word)));
      check_reads();
    endtask
  endclass

  bench_runner runner;

  // Main sequence
  initial begin
    int gain;
    int updates;
    tracker = new();
    model = new();
    runner = new();
    for (int slot = 0; slot < RING; slot++) begin
      cap_marker[slot] = 0;
      cap_taken[slot] = 0;
      cap_turn[slot] = -1;
      cap_bucket[slot] = -1;
      for (int lane = 0; lane < LANES; lane++) cap_sample[slot][lane] = 0;
    end
    runner.set_pilots(0, -1);
    stream_open = null;

    // Words the set-up loop settles on
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        gain = settled_gain(init_sample(lane, bucket), INIT_REFERENCE, INIT_STEP, updates);
        settled_word[lane][bucket] = make_word(init_sample(lane, bucket), gain);
        if (updates > settled_updates) settled_updates = updates;
      end
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_lane=%d", model.trace_lane));
    void'($value$plusargs("trace_bucket=%d", model.trace_bucket));
    note($sformatf("clk_adc period %0.3f ns", period_ns));
    if (self_test() != 0) fail("reference model self-test");
    case (test_name)
      "workload": runner.run_workload();
      "mbist": runner.run_mbist();
      "spi": runner.run_spi();
      "reset": runner.run_reset();
      "marker": runner.run_marker();
      "accum": runner.run_accum();
      "postmortem": runner.run_postmortem();
      "lms": runner.run_lms();
      default: fail("unknown test name");
    endcase
    if (read_checks.size() > 0) runner.check_reads();
    note($sformatf("finished after %0d clk_adc cycles", cycle));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(6.0e6);
    fail("watchdog: the run did not finish within 6 ms of chip time");
    $finish;
  end

endmodule
