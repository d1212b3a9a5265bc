// Chervil-BPM core

module bpm_core (
  input  logic        clk_adc,
  input  logic        adc_marker,
  input  logic [11:0] adc_a,
  input  logic [11:0] adc_b,
  input  logic [11:0] adc_c,
  input  logic [11:0] adc_d,
  output logic        clk_out,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic        sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  input  logic        rst_n,
  input  logic        trigger,
  input  logic        test_mode,
  input  logic        scan_en,
  // Read only by the scan chains that the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in
  /* verilator lint_on UNUSEDSIGNAL */
);

  import bpm_pkg::*;

  localparam logic [31:0] LFSR_SEED_A = 32'h1;
  localparam logic [31:0] LFSR_SEED_B = 32'h2;
  localparam logic [31:0] LFSR_SEED_C = 32'h3;
  localparam logic [31:0] LFSR_SEED_D = 32'h4;

  // Clocks and resets
  logic                              reset;
  logic                              spi_clock;
  logic                              trigger_sync;

  // Capture
  logic [11:0]                       sample_a;
  logic [11:0]                       sample_b;
  logic [11:0]                       sample_c;
  logic [11:0]                       sample_d;
  logic [8:0]                        bucket;
  logic                              restart;
  logic                              locked;
  logic                              settled;
  logic                              marker_missing;
  logic                              mask_bit;
  logic                              pilot;

  // Gain lanes and pilot units, one entry an electrode
  logic [3:0][11:0]                  lane_sample;
  logic [3:0]                        lane_read_enable;
  logic [3:0][8:0]                   lane_read_addr;
  logic [3:0][31:0]                  lane_read_data;
  logic [3:0][13:0]                  gained;
  logic [8:0]                        gained_bucket;
  logic                              gained_pilot;
  logic                              gained_restart;
  logic [3:1][8:0]                   unused_gained_bucket;
  logic [3:1]                        unused_gained_pilot;
  logic [3:1]                        unused_gained_restart;
  logic [3:0][31:0]                  word;
  logic [3:0][11:0]                  word_sample;
  logic [3:0][8:0]                   word_bucket;
  logic [3:0]                        word_pilot;
  logic                              update_enable;
  logic [3:0]                        update_enable_b;
  logic [3:0]                        update_write;
  logic [3:0][8:0]                   update_addr;
  logic [3:0][31:0]                  update_wdata;
  logic [3:0][31:0]                  update_rdata;
  logic [3:0]                        gain_request;
  logic [3:0]                        gain_done;
  logic [3:0][31:0]                  gain_rdata;
  logic [3:0]                        gain_dropped;
  logic [3:0][8:0]                   gain_dropped_bucket;

  // Position
  logic signed [15:0]                position_x;
  logic signed [15:0]                position_y;
  logic [15:0]                       position_sum;
  logic [8:0]                        position_bucket;
  logic                              position_pilot;
  logic                              position_restart;

  // Accumulators and stream
  logic                              accumulate;
  logic                              first_turn;
  logic                              write_hold;
  logic                              stream_read;
  logic [8:0]                        stream_bucket;
  logic [2:0][15:0]                  accum_value;
  logic [2:0]                        accum_read_enable;
  logic [2:0][8:0]                   accum_read_addr;
  logic [2:0][31:0]                  accum_read_data;
  logic [2:0]                        accum_write_enable;
  logic [2:0][8:0]                   accum_write_addr;
  logic [2:0][31:0]                  accum_write_data;
  logic [2:0][31:0]                  unused_accum_b_rdata;
  logic [7:0]                        stream_data;
  logic                              accumulating;
  logic                              streaming;
  logic [15:0]                       stream_sequence;

  // Post-mortem
  logic                              pm_table_enable;
  logic                              pm_table_write;
  logic [10:0]                       pm_table_addr;
  logic [63:0]                       pm_table_wdata;
  logic [63:0]                       pm_table_rdata;
  logic                              pm_request;
  logic                              pm_done;
  logic [63:0]                       pm_rdata;
  logic [10:0]                       pm_last;
  logic                              pm_frozen;
  logic                              pm_triggered;

  // Registers
  logic                              spi_write;
  logic [14:0]                       spi_address;
  logic [31:0]                       spi_write_data;
  logic [31:0]                       spi_read_data;
  logic                              acc_enable;
  logic                              lms_enable;
  logic                              pm_enable;
  logic [15:0]                       turns;
  logic signed [15:0]                kx;
  logic signed [15:0]                ky;
  logic [15:0]                       pilot_ref;
  logic [15:0]                       lms_step;
  logic [4:0]                        lms_shift;
  logic [3:0]                        mean_shift;
  logic [10:0]                       pm_post;
  logic [8:0]                        pm_select;
  logic [15:0]                       pm_threshold;
  logic                              pm_arm;
  logic                              mask_write;
  logic [3:0]                        mask_word;
  logic [31:0]                       mask_data;
  logic [31:0]                       mask_read_data;
  logic                              access_write;
  logic [10:0]                       access_entry;
  logic [31:0]                       access_wdata;

  // MBIST
  logic                              mbist_start;
  logic                              mbist_inject;
  logic [2:0]                        mbist_inject_macro;
  logic                              mbist_running;
  logic                              mbist_done;
  logic                              bist_enable;
  logic                              bist_hold;
  logic [MBIST_COMMAND_2P_WIDTH-1:0] command_2p;
  logic [MBIST_COMMAND_1P_WIDTH-1:0] command_1p;
  logic [7:0]                        bist_fail;
  logic [7:0][10:0]                  bist_fail_entry;
  logic [7:0]                        bist_fail_pass;

  // Scan
  logic [3:0]                        scan_out;

  // Synchronize the reset and the trigger
  bpm_reset_sync u_reset_sync (
    .clk(clk_adc),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  // Keep the trigger synchronizer out of reset, so that it follows the pin through a reset
  bpm_sync u_trigger_sync (
    .clk(clk_adc),
    .reset(1'b0),
    .d(trigger),
    .q(trigger_sync)
  );

  // Run the SPI flops on clk_adc in test mode
  bpm_clock_mux u_spi_clock_mux (
    .clk_0(sclk),
    .clk_1(clk_adc),
    .select(test_mode),
    .clk(spi_clock)
  );

  // Capture the samples and count the buckets
  bpm_adc_capture u_capture (
    .clk(clk_adc),
    .reset(reset),
    .hold(mbist_running),
    .adc_marker(adc_marker),
    .adc_a(adc_a),
    .adc_b(adc_b),
    .adc_c(adc_c),
    .adc_d(adc_d),
    .sample_a(sample_a),
    .sample_b(sample_b),
    .sample_c(sample_c),
    .sample_d(sample_d),
    .bucket(bucket),
    .restart(restart),
    .locked(locked),
    .settled(settled),
    .marker_missing(marker_missing)
  );

  bpm_pilot_mask u_mask (
    .clk(clk_adc),
    .reset(reset),
    .scan_enable(scan_en),
    .write_enable(mask_write),
    .write_word(mask_word),
    .write_data(mask_data),
    .read_word(mask_word),
    .read_data(mask_read_data),
    .bucket(bucket),
    .pilot(mask_bit)
  );

  // Mark no pilot before lock, so that no bucket counted blind is updated
  assign pilot = mask_bit && locked;
  assign update_enable = locked && lms_enable && !mbist_running;

  assign lane_sample[0] = sample_a;
  assign lane_sample[1] = sample_b;
  assign lane_sample[2] = sample_c;
  assign lane_sample[3] = sample_d;

  // Gain lanes A to D
  bpm_gain_lane u_lane_a (
    .clk(clk_adc),
    .reset(reset),
    .sample(lane_sample[0]),
    .bucket(bucket),
    .pilot(pilot),
    .restart(restart),
    .read_hold(mbist_running),
    .table_enable(lane_read_enable[0]),
    .table_addr(lane_read_addr[0]),
    .table_rdata(lane_read_data[0]),
    .gained(gained[0]),
    .gained_bucket(gained_bucket),
    .gained_pilot(gained_pilot),
    .gained_restart(gained_restart),
    .word(word[0]),
    .word_sample(word_sample[0]),
    .word_bucket(word_bucket[0]),
    .word_pilot(word_pilot[0])
  );

  bpm_gain_lane u_lane_b (
    .clk(clk_adc),
    .reset(reset),
    .sample(lane_sample[1]),
    .bucket(bucket),
    .pilot(pilot),
    .restart(restart),
    .read_hold(mbist_running),
    .table_enable(lane_read_enable[1]),
    .table_addr(lane_read_addr[1]),
    .table_rdata(lane_read_data[1]),
    .gained(gained[1]),
    .gained_bucket(unused_gained_bucket[1]),
    .gained_pilot(unused_gained_pilot[1]),
    .gained_restart(unused_gained_restart[1]),
    .word(word[1]),
    .word_sample(word_sample[1]),
    .word_bucket(word_bucket[1]),
    .word_pilot(word_pilot[1])
  );

  bpm_gain_lane u_lane_c (
    .clk(clk_adc),
    .reset(reset),
    .sample(lane_sample[2]),
    .bucket(bucket),
    .pilot(pilot),
    .restart(restart),
    .read_hold(mbist_running),
    .table_enable(lane_read_enable[2]),
    .table_addr(lane_read_addr[2]),
    .table_rdata(lane_read_data[2]),
    .gained(gained[2]),
    .gained_bucket(unused_gained_bucket[2]),
    .gained_pilot(unused_gained_pilot[2]),
    .gained_restart(unused_gained_restart[2]),
    .word(word[2]),
    .word_sample(word_sample[2]),
    .word_bucket(word_bucket[2]),
    .word_pilot(word_pilot[2])
  );

  bpm_gain_lane u_lane_d (
    .clk(clk_adc),
    .reset(reset),
    .sample(lane_sample[3]),
    .bucket(bucket),
    .pilot(pilot),
    .restart(restart),
    .read_hold(mbist_running),
    .table_enable(lane_read_enable[3]),
    .table_addr(lane_read_addr[3]),
    .table_rdata(lane_read_data[3]),
    .gained(gained[3]),
    .gained_bucket(unused_gained_bucket[3]),
    .gained_pilot(unused_gained_pilot[3]),
    .gained_restart(unused_gained_restart[3]),
    .word(word[3]),
    .word_sample(word_sample[3]),
    .word_bucket(word_bucket[3]),
    .word_pilot(word_pilot[3])
  );

  // Pilot updates A to D
  bpm_pilot #(
    .LFSR_SEED(LFSR_SEED_A)
  ) u_pilot_a (
    .clk(clk_adc),
    .reset(reset),
    .word(word[0]),
    .word_sample(word_sample[0]),
    .word_bucket(word_bucket[0]),
    .word_pilot(word_pilot[0]),
    .lane_restart(restart),
    .update_enable(update_enable),
    .pilot_ref(pilot_ref),
    .lms_step(lms_step),
    .lms_shift(lms_shift),
    .mean_shift(mean_shift),
    .write_hold_b(mbist_running),
    .access_request(gain_request[0]),
    .access_write(access_write),
    .access_entry(access_entry[8:0]),
    .access_wdata(access_wdata),
    .access_done(gain_done[0]),
    .access_rdata(gain_rdata[0]),
    .access_dropped(gain_dropped[0]),
    .access_dropped_bucket(gain_dropped_bucket[0]),
    .table_enable(update_enable_b[0]),
    .table_write(update_write[0]),
    .table_addr(update_addr[0]),
    .table_wdata(update_wdata[0]),
    .table_rdata(update_rdata[0])
  );

  bpm_pilot #(
    .LFSR_SEED(LFSR_SEED_B)
  ) u_pilot_b (
    .clk(clk_adc),
    .reset(reset),
    .word(word[1]),
    .word_sample(word_sample[1]),
    .word_bucket(word_bucket[1]),
    .word_pilot(word_pilot[1]),
    .lane_restart(restart),
    .update_enable(update_enable),
    .pilot_ref(pilot_ref),
    .lms_step(lms_step),
    .lms_shift(lms_shift),
    .mean_shift(mean_shift),
    .write_hold_b(mbist_running),
    .access_request(gain_request[1]),
    .access_write(access_write),
    .access_entry(access_entry[8:0]),
    .access_wdata(access_wdata),
    .access_done(gain_done[1]),
    .access_rdata(gain_rdata[1]),
    .access_dropped(gain_dropped[1]),
    .access_dropped_bucket(gain_dropped_bucket[1]),
    .table_enable(update_enable_b[1]),
    .table_write(update_write[1]),
    .table_addr(update_addr[1]),
    .table_wdata(update_wdata[1]),
    .table_rdata(update_rdata[1])
  );

  bpm_pilot #(
    .LFSR_SEED(LFSR_SEED_C)
  ) u_pilot_c (
    .clk(clk_adc),
    .reset(reset),
    .word(word[2]),
    .word_sample(word_sample[2]),
    .word_bucket(word_bucket[2]),
    .word_pilot(word_pilot[2]),
    .lane_restart(restart),
    .update_enable(update_enable),
    .pilot_ref(pilot_ref),
    .lms_step(lms_step),
    .lms_shift(lms_shift),
    .mean_shift(mean_shift),
    .write_hold_b(mbist_running),
    .access_request(gain_request[2]),
    .access_write(access_write),
    .access_entry(access_entry[8:0]),
    .access_wdata(access_wdata),
    .access_done(gain_done[2]),
    .access_rdata(gain_rdata[2]),
    .access_dropped(gain_dropped[2]),
    .access_dropped_bucket(gain_dropped_bucket[2]),
    .table_enable(update_enable_b[2]),
    .table_write(update_write[2]),
    .table_addr(update_addr[2]),
    .table_wdata(update_wdata[2]),
    .table_rdata(update_rdata[2])
  );

  bpm_pilot #(
    .LFSR_SEED(LFSR_SEED_D)
  ) u_pilot_d (
    .clk(clk_adc),
    .reset(reset),
    .word(word[3]),
    .word_sample(word_sample[3]),
    .word_bucket(word_bucket[3]),
    .word_pilot(word_pilot[3]),
    .lane_restart(restart),
    .update_enable(update_enable),
    .pilot_ref(pilot_ref),
    .lms_step(lms_step),
    .lms_shift(lms_shift),
    .mean_shift(mean_shift),
    .write_hold_b(mbist_running),
    .access_request(gain_request[3]),
    .access_write(access_write),
    .access_entry(access_entry[8:0]),
    .access_wdata(access_wdata),
    .access_done(gain_done[3]),
    .access_rdata(gain_rdata[3]),
    .access_dropped(gain_dropped[3]),
    .access_dropped_bucket(gain_dropped_bucket[3]),
    .table_enable(update_enable_b[3]),
    .table_write(update_write[3]),
    .table_addr(update_addr[3]),
    .table_wdata(update_wdata[3]),
    .table_rdata(update_rdata[3])
  );

  // Gain tables, macros 0 to 3
  bpm_sram_2p #(
    .MACRO_INDEX(0)
  ) u_gain_a (
    .clk(clk_adc),
    .reset(reset),
    .a_enable(lane_read_enable[0]),
    .a_write(1'b0),
    .a_addr(lane_read_addr[0]),
    .a_wdata('0),
    .a_rdata(lane_read_data[0]),
    .b_enable(update_enable_b[0]),
    .b_write(update_write[0]),
    .b_addr(update_addr[0]),
    .b_wdata(update_wdata[0]),
    .b_rdata(update_rdata[0]),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(command_2p),
    .bist_fail(bist_fail[0]),
    .bist_fail_entry(bist_fail_entry[0]),
    .bist_fail_pass(bist_fail_pass[0])
  );

  bpm_sram_2p #(
    .MACRO_INDEX(1)
  ) u_gain_b (
    .clk(clk_adc),
    .reset(reset),
    .a_enable(lane_read_enable[1]),
    .a_write(1'b0),
    .a_addr(lane_read_addr[1]),
    .a_wdata('0),
    .a_rdata(lane_read_data[1]),
    .b_enable(update_enable_b[1]),
    .b_write(update_write[1]),
    .b_addr(update_addr[1]),
    .b_wdata(update_wdata[1]),
    .b_rdata(update_rdata[1]),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(command_2p),
    .bist_fail(bist_fail[1]),
    .bist_fail_entry(bist_fail_entry[1]),
    .bist_fail_pass(bist_fail_pass[1])
  );

  bpm_sram_2p #(
    .MACRO_INDEX(2)
  ) u_gain_c (
    .clk(clk_adc),
    .reset(reset),
    .a_enable(lane_read_enable[2]),
    .a_write(1'b0),
    .a_addr(lane_read_addr[2]),
    .a_wdata('0),
    .a_rdata(lane_read_data[2]),
    .b_enable(update_enable_b[2]),
    .b_write(update_write[2]),
    .b_addr(update_addr[2]),
    .b_wdata(update_wdata[2]),
    .b_rdata(update_rdata[2]),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(command_2p),
    .bist_fail(bist_fail[2]),
    .bist_fail_entry(bist_fail_entry[2]),
    .bist_fail_pass(bist_fail_pass[2])
  );

  bpm_sram_2p #(
    .MACRO_INDEX(3)
  ) u_gain_d (
    .clk(clk_adc),
    .reset(reset),
    .a_enable(lane_read_enable[3]),
    .a_write(1'b0),
    .a_addr(lane_read_addr[3]),
    .a_wdata('0),
    .a_rdata(lane_read_data[3]),
    .b_enable(update_enable_b[3]),
    .b_write(update_write[3]),
    .b_addr(update_addr[3]),
    .b_wdata(update_wdata[3]),
    .b_rdata(update_rdata[3]),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(command_2p),
    .bist_fail(bist_fail[3]),
    .bist_fail_entry(bist_fail_entry[3]),
    .bist_fail_pass(bist_fail_pass[3])
  );

  // Normalize the position
  bpm_position u_position (
    .clk(clk_adc),
    .reset(reset),
    .a(gained[0]),
    .b(gained[1]),
    .c(gained[2]),
    .d(gained[3]),
    .bucket(gained_bucket),
    .pilot(gained_pilot),
    .restart(gained_restart),
    .kx(kx),
    .ky(ky),
    .x(position_x),
    .y(position_y),
    .sum(position_sum),
    .out_bucket(position_bucket),
    .out_pilot(position_pilot),
    .out_restart(position_restart)
  );

  // Sequence the accumulation and send the tables
  bpm_stream u_stream (
    .clk(clk_adc),
    .reset(reset),
    .acc_enable(acc_enable),
    .turns(turns),
    .settled(settled),
    .hold(mbist_running),
    .capture_bucket(bucket),
    .capture_restart(restart),
    .marker_missing(marker_missing),
    .bucket(position_bucket),
    .restart(position_restart),
    .accumulate(accumulate),
    .first_turn(first_turn),
    .write_hold(write_hold),
    .stream_read(stream_read),
    .stream_bucket(stream_bucket),
    .x_word(accum_read_data[0]),
    .y_word(accum_read_data[1]),
    .sum_word(accum_read_data[2]),
    .out_data(stream_data),
    .out_valid(out_valid),
    .accumulating(accumulating),
    .streaming(streaming),
    .sequence_number(stream_sequence)
  );

  assign accum_value[0] = position_x;
  assign accum_value[1] = position_y;
  assign accum_value[2] = position_sum;

  // Accumulators X, Y and S, macros 4 to 6
  bpm_accum #(
    .SIGNED(1'b1)
  ) u_accum_x (
    .clk(clk_adc),
    .reset(reset),
    .value(accum_value[0]),
    .bucket(position_bucket),
    .accumulate(accumulate),
    .write_hold(write_hold),
    .first_turn(first_turn),
    .stream_read(stream_read),
    .stream_bucket(stream_bucket),
    .table_a_enable(accum_read_enable[0]),
    .table_a_addr(accum_read_addr[0]),
    .table_a_rdata(accum_read_data[0]),
    .table_b_enable(accum_write_enable[0]),
    .table_b_addr(accum_write_addr[0]),
    .table_b_wdata(accum_write_data[0])
  );

  bpm_accum #(
    .SIGNED(1'b1)
  ) u_accum_y (
    .clk(clk_adc),
    .reset(reset),
    .value(accum_value[1]),
    .bucket(position_bucket),
    .accumulate(accumulate),
    .write_hold(write_hold),
    .first_turn(first_turn),
    .stream_read(stream_read),
    .stream_bucket(stream_bucket),
    .table_a_enable(accum_read_enable[1]),
    .table_a_addr(accum_read_addr[1]),
    .table_a_rdata(accum_read_data[1]),
    .table_b_enable(accum_write_enable[1]),
    .table_b_addr(accum_write_addr[1]),
    .table_b_wdata(accum_write_data[1])
  );

  bpm_accum #(
    .SIGNED(1'b0)
  ) u_accum_s (
    .clk(clk_adc),
    .reset(reset),
    .value(accum_value[2]),
    .bucket(position_bucket),
    .accumulate(accumulate),
    .write_hold(write_hold),
    .first_turn(first_turn),
    .stream_read(stream_read),
    .stream_bucket(stream_bucket),
    .table_a_enable(accum_read_enable[2]),
    .table_a_addr(accum_read_addr[2]),
    .table_a_rdata(accum_read_data[2]),
    .table_b_enable(accum_write_enable[2]),
    .table_b_addr(accum_write_addr[2]),
    .table_b_wdata(accum_write_data[2])
  );

  bpm_sram_2p #(
    .MACRO_INDEX(4)
  ) u_acc_x (
    .clk(clk_adc),
    .reset(reset),
    .a_enable(accum_read_enable[0]),
    .a_write(1'b0),
    .a_addr(accum_read_addr[0]),
    .a_wdata('0),
    .a_rdata(accum_read_data[0]),
    .b_enable(accum_write_enable[0]),
    .b_write(1'b1),
    .b_addr(accum_write_addr[0]),
    .b_wdata(accum_write_data[0]),
    .b_rdata(unused_accum_b_rdata[0]),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(command_2p),
    .bist_fail(bist_fail[4]),
    .bist_fail_entry(bist_fail_entry[4]),
    .bist_fail_pass(bist_fail_pass[4])
  );

  bpm_sram_2p #(
    .MACRO_INDEX(5)
  ) u_acc_y (
    .clk(clk_adc),
    .reset(reset),
    .a_enable(accum_read_enable[1]),
    .a_write(1'b0),
    .a_addr(accum_read_addr[1]),
    .a_wdata('0),
    .a_rdata(accum_read_data[1]),
    .b_enable(accum_write_enable[1]),
    .b_write(1'b1),
    .b_addr(accum_write_addr[1]),
    .b_wdata(accum_write_data[1]),
    .b_rdata(unused_accum_b_rdata[1]),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(command_2p),
    .bist_fail(bist_fail[5]),
    .bist_fail_entry(bist_fail_entry[5]),
    .bist_fail_pass(bist_fail_pass[5])
  );

  bpm_sram_2p #(
    .MACRO_INDEX(6)
  ) u_acc_s (
    .clk(clk_adc),
    .reset(reset),
    .a_enable(accum_read_enable[2]),
    .a_write(1'b0),
    .a_addr(accum_read_addr[2]),
    .a_wdata('0),
    .a_rdata(accum_read_data[2]),
    .b_enable(accum_write_enable[2]),
    .b_write(1'b1),
    .b_addr(accum_write_addr[2]),
    .b_wdata(accum_write_data[2]),
    .b_rdata(unused_accum_b_rdata[2]),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(command_2p),
    .bist_fail(bist_fail[6]),
    .bist_fail_entry(bist_fail_entry[6]),
    .bist_fail_pass(bist_fail_pass[6])
  );

  // Keep the post-mortem history, macro 7
  bpm_postmortem u_postmortem (
    .clk(clk_adc),
    .reset(reset),
    .hold(mbist_running),
    .settled(settled),
    .pm_enable(pm_enable),
    .x(position_x),
    .y(position_y),
    .sum(position_sum),
    .bucket(position_bucket),
    .restart(position_restart),
    .pilot(position_pilot),
    .select(pm_select),
    .threshold(pm_threshold),
    .post(pm_post),
    .trigger(trigger_sync),
    .arm(pm_arm),
    .access_request(pm_request),
    .access_entry(access_entry),
    .access_done(pm_done),
    .access_rdata(pm_rdata),
    .last(pm_last),
    .frozen(pm_frozen),
    .triggered(pm_triggered),
    .table_enable(pm_table_enable),
    .table_write(pm_table_write),
    .table_addr(pm_table_addr),
    .table_wdata(pm_table_wdata),
    .table_rdata(pm_table_rdata)
  );

  bpm_sram_1p #(
    .MACRO_INDEX(7)
  ) u_pm (
    .clk(clk_adc),
    .reset(reset),
    .enable(pm_table_enable),
    .write(pm_table_write),
    .addr(pm_table_addr),
    .wdata(pm_table_wdata),
    .rdata(pm_table_rdata),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(command_1p),
    .bist_fail(bist_fail[7]),
    .bist_fail_entry(bist_fail_entry[7]),
    .bist_fail_pass(bist_fail_pass[7])
  );

  // Serve the SPI port
  bpm_spi u_spi (
    .spi_clock(spi_clock),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .clk(clk_adc),
    .reset(reset),
    .write_strobe(spi_write),
    .address(spi_address),
    .write_data(spi_write_data),
    .read_data(spi_read_data)
  );

  assign spi_miso_enable = !spi_cs_n;

  bpm_regs u_regs (
    .clk(clk_adc),
    .reset(reset),
    .write_strobe(spi_write),
    .address(spi_address),
    .write_data(spi_write_data),
    .read_data(spi_read_data),
    .acc_enable(acc_enable),
    .lms_enable(lms_enable),
    .pm_enable(pm_enable),
    .turns(turns),
    .kx(kx),
    .ky(ky),
    .pilot_ref(pilot_ref),
    .lms_step(lms_step),
    .lms_shift(lms_shift),
    .mean_shift(mean_shift),
    .pm_post(pm_post),
    .pm_select(pm_select),
    .pm_threshold(pm_threshold),
    .pm_arm(pm_arm),
    .locked(locked),
    .marker_error(restart),
    .marker_missing(marker_missing),
    .accumulating(accumulating),
    .streaming(streaming),
    .stream_sequence(stream_sequence),
    .pm_last(pm_last),
    .pm_frozen(pm_frozen),
    .pm_triggered(pm_triggered),
    .mask_write(mask_write),
    .mask_word(mask_word),
    .mask_data(mask_data),
    .mask_read_data(mask_read_data),
    .gain_request(gain_request),
    .pm_request(pm_request),
    .access_write(access_write),
    .access_entry(access_entry),
    .access_wdata(access_wdata),
    .gain_done(gain_done),
    .gain_rdata(gain_rdata),
    .gain_dropped(gain_dropped),
    .gain_dropped_bucket(gain_dropped_bucket),
    .pm_done(pm_done),
    .pm_rdata(pm_rdata),
    .mbist_start(mbist_start),
    .mbist_inject(mbist_inject),
    .mbist_inject_macro(mbist_inject_macro),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_fail(bist_fail),
    .mbist_fail_entry(bist_fail_entry),
    .mbist_fail_pass(bist_fail_pass)
  );

  // Run the memory test
  bpm_mbist u_mbist (
    .clk(clk_adc),
    .reset(reset),
    .start(mbist_start),
    .inject(mbist_inject),
    .inject_macro(mbist_inject_macro),
    .running(mbist_running),
    .done(mbist_done),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .command_2p(command_2p),
    .command_1p(command_1p)
  );

  // Forward the inverted clock with the stream
  sg13g2_inv_2 u_clk_out_inv (
    .A(clk_adc),
    .Y(clk_out)
  );

  // Put the scan chain tails on the low stream bits in test mode
  assign scan_out = '0;
  assign out_data[7:4] = stream_data[7:4];

  sg13g2_mux2_1 u_scan_out_mux_0 (
    .A0(stream_data[0]),
    .A1(scan_out[0]),
    .S(test_mode),
    .X(out_data[0])
  );

  sg13g2_mux2_1 u_scan_out_mux_1 (
    .A0(stream_data[1]),
    .A1(scan_out[1]),
    .S(test_mode),
    .X(out_data[1])
  );

  sg13g2_mux2_1 u_scan_out_mux_2 (
    .A0(stream_data[2]),
    .A1(scan_out[2]),
    .S(test_mode),
    .X(out_data[2])
  );

  sg13g2_mux2_1 u_scan_out_mux_3 (
    .A0(stream_data[3]),
    .A1(scan_out[3]),
    .S(test_mode),
    .X(out_data[3])
  );

endmodule
