// Delay-annotated bench of the final netlist

`timescale 1ns/1ps

module sdf_bench;
  import bpm_model_pkg::*;

  // Pin timing
  localparam real PERIOD_NS = 11.357;
  localparam real INPUT_DELAY_NS = 2.5;
  localparam real SCLK_HALF_NS = 25.0;
  localparam real FRAME_GAP_NS = 110.0;
  localparam real EDGE16_NS = SCLK_HALF_NS + 15.0 * 2.0 * SCLK_HALF_NS;
  localparam real EDGE48_NS = SCLK_HALF_NS + 47.0 * 2.0 * SCLK_HALF_NS;

  // Documented figures
  localparam int MBIST_CYCLES = 20491;
  localparam int WRITE_EFFECT_CYCLES = 6;

  // Upper bound that the bench assumes on the pipeline latency, which the documents leave free
  localparam int PIPE_LATENCY_MAX = 64;

  // Scenario settings
  localparam int RESET_CYCLES = 10;
  localparam int SPI_PHASES = 6;
  localparam int PM_ENTRY_TABLE = 4;
  localparam int PM_POST_TURNS = 2;
  localparam int PM_SELECTED_BUCKET = 170;
  localparam int PM_THRESHOLD_VALUE = 100;
  localparam int LMS_K = 1;
  localparam int LMS_SHIFT = 8;
  localparam int LMS_MU = 200;
  localparam int LMS_REFERENCE = 8000;
  localparam int KX_VALUE = 'h5A00;
  localparam int KY_VALUE = 'hB400;
  localparam int MASK_WORDS_USED = 6;
  localparam int BEAM_WORD = 5;
  localparam int HISTORY = 64;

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
  logic        spi_cs_n = 0;
  logic        spi_mosi = 0;
  wire         spi_miso;
  logic        rst_n = 1;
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
  int          failures = 0;
  int          checks = 0;
  string       scenario = "start";
  longint      cycle = 0;
  realtime     edge_time = 0;

  // ADC driver and the bucket count at the pins
  int          drive_phase = 0;
  bit          taking = 0;
  bit          locked = 0;
  int          turn = -1;
  int          bucket = -1;

  // Bench model of the tables and the turn results
  bit          tables_known = 0;
  bit [31:0]   gain_word [LANES][BUCKETS];
  bit [31:0]   lfsr [LANES];
  int          mask_from [BUCKETS];
  int          mask_until [BUCKETS];
  int          acc_first = -1;
  longint      acc_x [BUCKETS];
  longint      acc_y [BUCKETS];
  longint      acc_s [BUCKETS];
  longint      fill_x;
  longint      fill_y;
  int          fill_count;
  int          selected_x;
  int          selected_y;
  bit [63:0]   pm_word [HISTORY];
  int          pm_turn [HISTORY];
  bit          lms_on = 0;
  bit          model_on = 0;
  bit          sampling = 0;
  bit          stop_on_fail = 0;

  // Stream at the receiver
  bit          stream_open = 0;
  bit [7:0]    stream_bytes [STREAM_BYTES];
  int          stream_length = 0;
  int          streams_seen = 0;
  bit          outputs_watched = 0;
  longint      clk_out_edges = 0;
  realtime     clk_out_lag = -1.0;
  realtime     out_valid_lag = -1.0;

  // SPI
  realtime     frame_free_at = 0;
  int          frame_count = 0;
  longint      last_edge16 = -1;
  longint      last_edge48 = -1;
  int          last_bucket48 = -1;
  int          last_turn48 = -1;

  // Reporting
  function void fail(string text);
    failures++;
    $display("SDF BENCH FAIL [%0.3f ns] %s: %s", $realtime, scenario, text);
    $fflush();
  endfunction

  function void note(string text);
    $display("sdf bench: [%0.1f ns, cycle %0d] %s: %s", $realtime, cycle, scenario, text);
    $fflush();
  endfunction

  function void expect_word(string what, bit [31:0] value, bit [31:0] expected, bit [31:0] mask);
    checks++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, value, expected, mask));
  endfunction

  // Bench pseudo-random numbers
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Sample of an electrode: a level for each bucket and lane with a small change from turn to turn. The buckets
  // past the pilot words keep a gain of 0 from MBIST, so they carry no signal, which shortens the run.
  function automatic int sample_value(int lane, int sample_turn, int sample_bucket);
    int level;
    int unsigned noise;
    if (sample_bucket >= 32 * MASK_WORDS_USED) return 0;
    level = 1500 + int'(mix(32'(sample_bucket * 4 + lane) ^ 32'h5D7E0001) % 1500);
    noise = mix(32'(sample_turn) * 32'd1296 + 32'(sample_bucket) * 32'd4 + 32'(lane) + 32'h1234567);
    return level + int'(noise % 41) - 20;
  endfunction

  function automatic bit mask_set(int mask_bucket, int mask_turn);
    return mask_from[mask_bucket] >= 0 && mask_turn >= mask_from[mask_bucket]
           && (mask_until[mask_bucket] < 0 || mask_turn < mask_until[mask_bucket]);
  endfunction

  // Clock
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk_adc = ~clk_adc;
    end
  end

  // One bucket of the bench model, as the pins carried it
  function void model_step(int sample_a, int sample_b, int sample_c, int sample_d);
    int samples [LANES];
    int gained [LANES];
    bit [31:0] word;
    bit pilot;
    position_t result;
    int position_x;
    int position_y;
    int position_s;
    int slot;
    samples[0] = sample_a;
    samples[1] = sample_b;
    samples[2] = sample_c;
    samples[3] = sample_d;
    for (int lane = 0; lane < LANES; lane++) begin
      word = gain_word[lane][bucket];
      gained[lane] = gained_sample(samples[lane], word_gain(word));
    end
    pilot = mask_set(bucket, turn);
    if (pilot && lms_on) begin
      if (!tables_known) fail("a gain update ran on an unknown table");
      for (int lane = 0; lane < LANES; lane++) begin
        lfsr[lane] = lfsr_next(lfsr[lane]);
        gain_word[lane][bucket] = pilot_update(gain_word[lane][bucket], samples[lane], lfsr[lane], LMS_K, LMS_SHIFT,
                                               LMS_REFERENCE, LMS_MU);
      end
    end
    result = position(gained[0], gained[1], gained[2], gained[3], int'(signed'(16'(KX_VALUE))),
                      int'(signed'(16'(KY_VALUE))));
    position_x = result.x;
    position_y = result.y;
    position_s = result.s;

    // Accumulate
    if (acc_first >= 0 && turn >= acc_first && turn < acc_first + 16) begin
      acc_x[bucket] = acc_x[bucket] + longint'(position_x);
      acc_y[bucket] = acc_y[bucket] + longint'(position_y);
      acc_s[bucket] = acc_s[bucket] + longint'(position_s);
    end

    // Post-mortem word of the turn
    if (bucket == 0) begin
      fill_x = 0;
      fill_y = 0;
      fill_count = 0;
      selected_x = 0;
      selected_y = 0;
    end
    if (!pilot && position_s > PM_THRESHOLD_VALUE) begin
      fill_x = fill_x + longint'(position_x);
      fill_y = fill_y + longint'(position_y);
      fill_count++;
    end
    if (bucket == PM_SELECTED_BUCKET) begin
      selected_x = position_x;
      selected_y = position_y;
    end
    if (bucket == BUCKETS - 1) begin
      slot = turn % HISTORY;
      pm_turn[slot] = tables_known ? turn : -1;
      pm_word[slot] = {16'(fill_average(fill_x, fill_count)), 16'(fill_average(fill_y, fill_count)), 16'(selected_x),
                       16'(selected_y)};
    end
  endfunction

  // Capture, count and drive, once a cycle
  always @(posedge clk_adc) begin
    cycle++;
    edge_time = $realtime;

    // Count buckets from the first marker that the chip takes after reset
    if (taking && adc_marker) begin
      locked = 1;
      turn++;
      bucket = 0;
    end else if (locked) begin
      bucket = (bucket + 1) % BUCKETS;
    end
    if (locked && model_on) model_step(adc_a, adc_b, adc_c, adc_d);

    // No stream while in reset
    if (!rst_n && outputs_watched && out_valid !== 1'b0) fail($sformatf("out_valid is %b while rst_n is low", out_valid));

    if (cycle % 4096 == 0) note("progress");

    // Drive the next bucket. The samples stay at 0 outside the accumulation, which keeps the datapath still
    // and the run short.
    #(INPUT_DELAY_NS);
    drive_phase = (drive_phase + 1) % BUCKETS;
    adc_marker = drive_phase == 0;
    adc_a = sampling ? 12'(sample_value(0, turn + (drive_phase == 0), drive_phase)) : 12'd0;
    adc_b = sampling ? 12'(sample_value(1, turn + (drive_phase == 0), drive_phase)) : 12'd0;
    adc_c = sampling ? 12'(sample_value(2, turn + (drive_phase == 0), drive_phase)) : 12'd0;
    adc_d = sampling ? 12'(sample_value(3, turn + (drive_phase == 0), drive_phase)) : 12'd0;
  end

  // Stream receiver on the forwarded clock
  always @(posedge clk_out) begin
    clk_out_edges++;
    if (outputs_watched) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1) fail($sformatf("out_valid is %b at a clk_out edge", out_valid));
      if (out_valid === 1'b1) begin
        if (!stream_open) begin
          stream_open = 1;
          stream_length = 0;
          note("stream starts");
        end
        if (stream_length < STREAM_BYTES) stream_bytes[stream_length] = out_data;
        if ((^out_data) === 1'bx) fail($sformatf("out_data is %b in stream byte %0d", out_data, stream_length));
        stream_length++;
      end else if (stream_open) begin
        stream_open = 0;
        streams_seen++;
        note($sformatf("stream ends after %0d bytes", stream_length));
      end
    end
  end

  // Lags of the clk_out fall and of the first stream behind the last clk_adc rise at the pins
  always @(negedge clk_out) begin
    if (outputs_watched && clk_out_lag < 0) clk_out_lag = $realtime - edge_time;
  end

  always @(posedge out_valid) begin
    if (outputs_watched && out_valid_lag < 0) out_valid_lag = $realtime - edge_time;
  end

  // SPI frame. The master drives MOSI on falling edges and samples MISO just before rising edges.
  task automatic run_frame(input bit write_frame, input int address, input bit [31:0] data, output bit [31:0] read_data);
    bit [55:0] bits;
    int edges;
    bits = {write_frame, 15'(address), data, 8'h00};
    edges = write_frame ? 48 : 56;
    read_data = 0;
    spi_cs_n = 0;
    spi_mosi = bits[55];
    for (int rising = 1; rising <= edges; rising++) begin
      #(SCLK_HALF_NS - 2.0);
      if (!write_frame && rising >= 25) begin
        read_data = {read_data[30:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b before rising edge %0d of a frame to 0x%02h, expected low", spi_miso, rising,
                       address));
      end
      #2.0;
      sclk = 1;
      if (rising == 16) last_edge16 = cycle;
      if (rising == 48) begin
        last_edge48 = cycle;
        last_bucket48 = bucket;
        last_turn48 = turn;
      end
      #(SCLK_HALF_NS);
      sclk = 0;
      if (rising < 56) spi_mosi = bits[55 - rising];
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
    frame_free_at = $realtime + FRAME_GAP_NS;
  endtask

  // Start a frame so that one of its rising edges comes a set time after a clk_adc edge
  task automatic wait_frame_phase(input real edge_ns, input real phase_ns);
    real delay;
    if ($realtime < frame_free_at) #(frame_free_at - $realtime);
    @(posedge clk_adc);
    delay = phase_ns - (edge_ns - PERIOD_NS * $floor(edge_ns / PERIOD_NS));
    while (delay < 0.0) delay += PERIOD_NS;
    #(delay);
  endtask

  task automatic spi_write(input int address, input bit [31:0] data, input real phase_ns = 3.1);
    bit [31:0] unused;
    wait_frame_phase(EDGE48_NS, phase_ns);
    run_frame(1, address, data, unused);
  endtask

  task automatic spi_read(input int address, output bit [31:0] data, input real phase_ns = 7.3);
    wait_frame_phase(EDGE16_NS, phase_ns);
    run_frame(0, address, 0, data);
  endtask

  task automatic expect_register(input int address, input bit [31:0] expected, input bit [31:0] mask, input string what,
                                 input real phase_ns = 7.3);
    bit [31:0] value;
    spi_read(address, value, phase_ns);
    expect_word($sformatf("%s (0x%02h)", what, address), value, expected, mask);
  endtask

  // Write whose 48th edge falls while the pins carry a bucket from low to high
  task automatic spi_write_at(input int address, input bit [31:0] data, input int low, input int high);
    longint ahead;
    int predicted;
    longint limit;
    bit [31:0] unused;
    limit = cycle + 4 * BUCKETS;
    if ($realtime < frame_free_at) #(frame_free_at - $realtime);
    ahead = longint'($floor((3.1 + EDGE48_NS) / PERIOD_NS));
    forever begin
      @(posedge clk_adc);
      predicted = int'((bucket + ahead) % BUCKETS);
      if (locked && predicted >= low + 2 && predicted <= high - 2) break;
      if (cycle > limit) begin
        fail("bench could not place a timed write");
        break;
      end
    end
    #(3.1);
    run_frame(1, address, data, unused);
    if (last_bucket48 < low || last_bucket48 > high)
      fail($sformatf("bench timing: write to 0x%02h landed at bucket %0d, outside %0d to %0d", address, last_bucket48, low,
                     high));
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk_adc);
  endtask

  task automatic wait_turn_bucket(input int target_turn, input int target_bucket);
    while (turn < target_turn || (turn == target_turn && bucket < target_bucket)) @(posedge clk_adc);
  endtask

  // Reset pulse starting mid-turn, away from the marker
  task automatic reset_pulse();
    while (drive_phase < 40 || drive_phase > 200) @(posedge clk_adc);
    #(PERIOD_NS * 0.21);
    rst_n = 0;
    taking = 0;
    locked = 0;
    turn = -1;
    bucket = -1;
    model_on = 0;
    repeat (RESET_CYCLES) @(posedge clk_adc);
    #(PERIOD_NS * 0.37);
    rst_n = 1;
    for (int lane = 0; lane < LANES; lane++) lfsr[lane] = lfsr_reset_value(lane);
    if (frame_free_at < $realtime + 100.0) frame_free_at = $realtime + 100.0;
    wait_cycles(8);
    taking = 1;
  endtask

  // Scenario: reset values and pins
  task automatic run_reset();
    scenario = "reset";
    note($sformatf("rst_n low for %0d cycles with clk_adc running", RESET_CYCLES));
    wait_cycles(5);
    outputs_watched = 1;
    wait_cycles(RESET_CYCLES);
    checks++;
    miso_pull = 1;
    #1.0;
    if (spi_miso !== 1'b1) fail("spi_miso is driven in reset");
    miso_pull = 0;
    #1.0;
    reset_pulse();
    checks++;
    if (out_valid !== 1'b0 || (^out_data) === 1'bx)
      fail($sformatf("after reset out_valid is %b and out_data %b", out_valid, out_data));
    expect_register(REG_ID, CHIP_ID, 32'hFFFFFFFF, "ID");
    expect_register(REG_CTRL, 0, 32'hFFFFFFFF, "CTRL after reset");
    expect_register(REG_TURNS, MIN_TURNS_REG, 32'hFFFFFFFF, "TURNS after reset");
    expect_register(REG_KY, 'h4000, 32'hFFFFFFFF, "KY after reset");
    expect_register(REG_PM_STATUS, 'h7FF, 32'hFFFFFFFF, "PM_STATUS after reset");
    expect_register(REG_MBIST_STATUS, 0, 32'hFFFFFFFF, "MBIST_STATUS after reset");
    expect_register(REG_STATUS, 1 << STATUS_LOCKED, 32'hFFFFFFFF, "STATUS once the marker is seen");
    checks++;
    if (clk_out_edges < 100) fail($sformatf("clk_out rose %0d times in %0d cycles", clk_out_edges, cycle));
    note($sformatf("clk_out falls %0.3f ns after the last clk_adc rise at the pins", clk_out_lag));
  endtask

  // Scenario: SPI writes and read-back at several sclk phases against clk_adc
  task automatic run_spi();
    int address;
    bit [31:0] writable;
    bit [31:0] data;
    bit [31:0] value;
    real phase;
    scenario = "spi";
    for (int index = 0; index < SPI_PHASES; index++) begin
      case (index % 4)
        0: begin address = REG_PILOT_REF; writable = 'hFFFF; end
        1: begin address = REG_TBL_WDATA; writable = 'hFFFFFFFF; end
        2: begin address = REG_PM_THRESHOLD; writable = 'hFFFF; end
        default: begin address = REG_PILOT_MASK + 15; writable = 'hFFFFFFFF; end
      endcase
      data = mix(32'(index) ^ 32'hC0DE5EED);
      phase = PERIOD_NS * index / SPI_PHASES;
      spi_write(address, data, phase);
      spi_read(address, value, PERIOD_NS - phase);
      expect_word($sformatf("register 0x%02h written at %0.2f ns and read at %0.2f ns after clk_adc", address, phase,
                            PERIOD_NS - phase), value, data & writable, 32'hFFFFFFFF);
      note($sformatf("0x%02h = 0x%08h, edge 48 at %0.2f ns and edge 16 at %0.2f ns after the clk_adc rise", address,
                     data & writable, phase, PERIOD_NS - phase));
    end
    expect_register(REG_ID, CHIP_ID, 32'hFFFFFFFF, "ID at the last phase", 0.4);
  endtask

  // Scenario: one MBIST pass on all eight macros
  task automatic run_mbist();
    bit [31:0] value;
    longint start;
    scenario = "mbist";
    note("starting MBIST");
    spi_write(REG_MBIST_CTRL, 1);
    start = last_edge48;
    expect_register(REG_MBIST_STATUS, 1, 32'h0000FF03, "MBIST_STATUS while running");
    wait_cycles(start + MBIST_CYCLES - 300 - cycle);
    value = 0;
    while (!value[1] && cycle < start + MBIST_CYCLES + 3000) begin
      spi_read(REG_MBIST_STATUS, value);
      if (!value[1]) wait_cycles(200);
    end
    note($sformatf("MBIST_STATUS 0x%08h about %0d cycles after the start", value, last_edge16 - start));
    expect_word("MBIST_STATUS when done", value, 32'h2, 32'hFFFFFFFF);
    for (int macro = 0; macro < 8; macro++) expect_register(REG_MBIST_FAIL + macro, 0, 32'hFFFFFFFF, "MBIST_FAIL");
    expect_register(REG_STATUS, 0, 1 << STATUS_MBIST_RUNNING, "mbist_running after the test");

    // March C- ends with a read of the background 0, so every table word is 0
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < BUCKETS; entry++) gain_word[lane][entry] = 0;
    end
    tables_known = value == 32'h2;
  endtask

  // Buckets at the pins where a mask write may land so that the turn of its first effect on a word is certain:
  // either before the pipeline reaches the word in this turn, or after it has passed the word, for the next turn
  task automatic mask_window(input int word, output int low, output int high, output bit next_turn);
    int first;
    int last;
    int same_low;
    int same_high;
    int next_low;
    int next_high;
    first = 32 * word;
    last = first + 31 < BUCKETS ? first + 31 : BUCKETS - 1;
    same_low = last + PIPE_LATENCY_MAX + 2 - BUCKETS;
    if (same_low < 0) same_low = 0;
    same_high = first - WRITE_EFFECT_CYCLES - 3;
    next_low = last + PIPE_LATENCY_MAX + 2;
    next_high = BUCKETS - WRITE_EFFECT_CYCLES - 3;
    next_turn = next_high - next_low > same_high - same_low;
    low = next_turn ? next_low : same_low;
    high = next_turn ? next_high : same_high;
  endtask

  // Post-mortem entry over SPI
  task automatic pm_read(input int entry, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    spi_write(REG_TBL_ADDR, (PM_ENTRY_TABLE << 12) | entry);
    spi_write(REG_TBL_CMD, 0);
    spi_read(REG_TBL_RDATA, low);
    spi_read(REG_TBL_RDATA_HI, high);
    word = {high, low};
  endtask

  task automatic check_pm(input int entry, input int word_turn);
    bit [63:0] word;
    int slot;
    pm_read(entry, word);
    slot = word_turn % HISTORY;
    checks++;
    if (pm_turn[slot] != word_turn) begin
      fail($sformatf("bench model has no post-mortem word for turn %0d", word_turn));
    end else if (word !== pm_word[slot]) begin
      fail($sformatf("post-mortem entry %0d is 0x%016h, expected 0x%016h for turn %0d", entry, word, pm_word[slot], word_turn));
    end else begin
      note($sformatf("post-mortem entry %0d holds the word of turn %0d, 0x%016h", entry, word_turn, word));
    end
  endtask

  // Scenario: pilot-updated accumulation, the stream and the post-mortem freeze
  task automatic run_accumulation();
    int low;
    int high;
    bit next_turn;
    int enable_turn;
    int trigger_turn;
    int last_turn;
    int last_entry;
    bit [31:0] status;
    int expected_byte;
    int mismatches;
    longint limit;
    int offset;
    int word_index;
    longint value;

    // Restart from reset, keeping the tables that MBIST left
    scenario = "accumulation";
    reset_pulse();
    while (!locked) @(posedge clk_adc);
    for (int entry = 0; entry < BUCKETS; entry++) begin
      mask_from[entry] = -1;
      mask_until[entry] = -1;
      acc_x[entry] = 0;
      acc_y[entry] = 0;
      acc_s[entry] = 0;
    end
    for (int slot = 0; slot < HISTORY; slot++) pm_turn[slot] = -1;
    model_on = 1;
    note("configuring the LMS loop, the coefficients and the post-mortem buffer");
    spi_write(REG_KX, KX_VALUE);
    spi_write(REG_KY, KY_VALUE);
    spi_write(REG_PILOT_REF, LMS_REFERENCE);
    spi_write(REG_LMS_STEP, LMS_MU);
    spi_write(REG_LMS, (LMS_K << 8) | LMS_SHIFT);
    spi_write(REG_PM_SELECT, PM_SELECTED_BUCKET);
    spi_write(REG_PM_THRESHOLD, PM_THRESHOLD_VALUE);
    spi_write(REG_PM_POST, PM_POST_TURNS);
    spi_write(REG_CTRL, (1 << CTRL_LMS) | (1 << CTRL_PM));
    wait_cycles(WRITE_EFFECT_CYCLES + 2);
    lms_on = 1;

    // Set each mask word while the pipeline is away from its buckets, so that its first update turn is certain
    note($sformatf("setting the pilot mask on buckets 0 to %0d, one word at a time", 32 * MASK_WORDS_USED - 1));
    sampling = 1;
    for (int word = 0; word < MASK_WORDS_USED; word++) begin
      mask_window(word, low, high, next_turn);
      spi_write_at(REG_PILOT_MASK + word, 32'hFFFFFFFF, low, high);
      for (int entry = 32 * word; entry < 32 * word + 32 && entry < BUCKETS; entry++)
        mask_from[entry] = last_turn48 + next_turn;
    end

    // Let the gains rise, then clear the last word so that its buckets carry beam with their gains
    wait_cycles(BUCKETS);
    note($sformatf("clearing mask word %0d, buckets %0d to %0d", BEAM_WORD, 32 * BEAM_WORD, 32 * BEAM_WORD + 31));
    mask_window(BEAM_WORD, low, high, next_turn);
    spi_write_at(REG_PILOT_MASK + BEAM_WORD, 0, low, high);
    for (int entry = 32 * BEAM_WORD; entry < BUCKETS; entry++) mask_until[entry] = last_turn48 + next_turn;

    // Start an accumulation of 16 turns from the next bucket 0
    spi_write_at(REG_CTRL, (1 << CTRL_ACC) | (1 << CTRL_LMS) | (1 << CTRL_PM), 100, 250);
    enable_turn = last_turn48;
    acc_first = enable_turn + 1;
    note($sformatf("accumulation enabled in turn %0d, accumulating turns %0d to %0d", enable_turn, acc_first, acc_first + 15));

    // Trigger the post-mortem buffer in mid-accumulation
    scenario = "post-mortem";
    wait_turn_bucket(acc_first + 3, 150);
    #(PERIOD_NS * 0.41);
    trigger = 1;
    trigger_turn = turn;
    wait_cycles(4);
    trigger = 0;
    expect_register(REG_STATUS, (1 << STATUS_LOCKED) | (1 << STATUS_ACCUMULATING), 32'hFF, "STATUS while accumulating");
    last_turn = trigger_turn + PM_POST_TURNS - 1;
    note($sformatf("trigger in turn %0d with PM_POST %0d, the last word is that of turn %0d", trigger_turn, PM_POST_TURNS,
                   last_turn));
    wait_turn_bucket(last_turn + 2, 100);
    spi_read(REG_PM_STATUS, status);
    last_entry = int'(status[10:0]);
    expect_word("PM_STATUS after the trigger", status, (3 << 16) | last_entry, 32'hFFFFFFFF);
    check_pm(last_entry, last_turn);
    check_pm((last_entry - 1) & (PM_ENTRIES - 1), last_turn - 1);
    expect_register(REG_PM_STATUS, status, 32'hFFFFFFFF, "PM_STATUS while frozen");

    // Take the stream at clk_out and compare it with the bench model
    scenario = "stream";
    wait_turn_bucket(acc_first + 16, 0);
    sampling = 0;
    limit = cycle + 40 * BUCKETS;
    while (streams_seen == 0 && cycle < limit) @(posedge clk_adc);
    checks++;
    if (streams_seen == 0) begin
      fail("no stream ended");
      return;
    end
    if (stream_length != STREAM_BYTES) fail($sformatf("stream has %0d bytes, expected %0d", stream_length, STREAM_BYTES));
    note($sformatf("out_valid rose %0.3f ns after the last clk_adc rise at the pins", out_valid_lag));
    mismatches = 0;
    for (int index = 0; index < STREAM_BYTES && index < stream_length; index++) begin
      if (index < HEADER_BYTES) begin
        case (index)
          0: expected_byte = 'hA5;
          1: expected_byte = 'h5A;
          5: expected_byte = MIN_TURNS_REG;
          default: expected_byte = 0;
        endcase
      end else begin
        offset = index - HEADER_BYTES;
        word_index = (offset % 12) / 4;
        value = word_index == 0 ? acc_x[offset / 12] : word_index == 1 ? acc_y[offset / 12] : acc_s[offset / 12];
        expected_byte = int'(8'(value >> (8 * (3 - offset % 4))));
      end
      if (stream_bytes[index] !== 8'(expected_byte)) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("stream byte %0d (bucket %0d, %s word) is 0x%02h, expected 0x%02h", index,
                         index < HEADER_BYTES ? -1 : (index - HEADER_BYTES) / 12,
                         index < HEADER_BYTES ? "header" : word_index == 0 ? "X" : word_index == 1 ? "Y" : "S",
                         stream_bytes[index], 8'(expected_byte)));
      end
    end
    checks++;
    if (mismatches > 0) fail($sformatf("%0d of %0d stream bytes differ from the bench model", mismatches, STREAM_BYTES));
    else note($sformatf("all %0d stream bytes match the bench model over turns %0d to %0d", STREAM_BYTES, acc_first,
                        acc_first + 15));
    note($sformatf("bucket 0 sums X %0d Y %0d S %0d, bucket %0d sums X %0d Y %0d S %0d", acc_x[0], acc_y[0], acc_s[0],
                   PM_SELECTED_BUCKET, acc_x[PM_SELECTED_BUCKET], acc_y[PM_SELECTED_BUCKET], acc_s[PM_SELECTED_BUCKET]));
    expect_register(REG_STREAM_SEQ, 1, 32'hFFFFFFFF, "STREAM_SEQ after the stream");
  endtask

  // Main sequence
  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $display("sdf bench: annotating %s", sdf_file);
      $fflush();
      $sdf_annotate(sdf_file, dut);
      $display("sdf bench: annotation done");
      $fflush();
    end else begin
      $display("SDF BENCH FAIL: no +sdf= file given");
      $finish;
    end
    // Raise the select after time zero, so that the frame logic sees the edge of its clear
    #(0.5);
    spi_cs_n = 1;
    #(0.5);
    rst_n = 0;
    stop_on_fail = $test$plusargs("stop_on_fail");
    run_reset();
    if (!(stop_on_fail && failures > 0)) run_spi();
    if (!(stop_on_fail && failures > 0)) run_mbist();
    if (!(stop_on_fail && failures > 0)) run_accumulation();
    scenario = "end";
    if (stop_on_fail && failures > 0) note("stopped after the first scenario with a failure");
    note($sformatf("finished after %0d clk_adc cycles, %0d frames, %0d checks", cycle, frame_count, checks));
    if (failures == 0) $display("SDF BENCH PASS");
    else $display("SDF BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(1.2e6);
    fail("watchdog: the run did not finish within 1.2 ms of chip time");
    $display("SDF BENCH FAIL: watchdog");
    $finish;
  end

endmodule
