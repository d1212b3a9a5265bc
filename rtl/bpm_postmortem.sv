// Post-mortem history

module bpm_postmortem (
  input  logic               clk,
  input  logic               reset,
  input  logic               hold,
  input  logic               settled,
  input  logic               pm_enable,
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  input  logic [15:0]        sum,
  input  logic [8:0]         bucket,
  input  logic               restart,
  input  logic               pilot,
  input  logic [8:0]         select,
  input  logic [15:0]        threshold,
  input  logic [10:0]        post,
  input  logic               trigger,
  input  logic               arm,
  input  logic               access_request,
  input  logic [10:0]        access_entry,
  output logic               access_done,
  output logic [63:0]        access_rdata,
  output logic [10:0]        last,
  output logic               frozen,
  output logic               triggered,
  output logic               table_enable,
  output logic               table_write,
  output logic [10:0]        table_addr,
  output logic [63:0]        table_wdata,
  input  logic [63:0]        table_rdata
);

  // Size the sums for 324 buckets at full scale
  localparam int SUM_WIDTH = 25;
  localparam int DIVIDEND_WIDTH = 24;
  localparam int QUOTIENT_WIDTH = 16;
  localparam logic [4:0] STEPS = 5'd16;
  localparam logic signed [15:0] NO_AVERAGE = 16'sh8000;
  localparam logic [15:0] LARGEST = 16'd32767;

  logic                        bucket_zero;
  logic                        counts;
  logic                        selected;
  logic                        divide;
  logic signed [SUM_WIDTH-1:0] sum_x;
  logic signed [SUM_WIDTH-1:0] sum_y;
  logic signed [SUM_WIDTH-1:0] add_x;
  logic signed [SUM_WIDTH-1:0] add_y;
  logic [8:0]                  count;
  logic signed [15:0]          selected_x;
  logic signed [15:0]          selected_y;
  logic                        turn_valid;

  logic [8:0]                  divisor;
  logic                        negative_x;
  logic                        negative_y;
  logic [8:0]                  remainder_x;
  logic [8:0]                  remainder_y;
  logic [QUOTIENT_WIDTH-1:0]   quotient_x;
  logic [QUOTIENT_WIDTH-1:0]   quotient_y;
  logic [9:0]                  trial_x;
  logic [9:0]                  trial_y;
  logic                        fits_x;
  logic                        fits_y;
  logic [DIVIDEND_WIDTH-1:0]   magnitude_x;
  logic [DIVIDEND_WIDTH-1:0]   magnitude_y;
  logic [4:0]                  step;
  logic                        ready;
  logic                        word_valid;
  logic signed [15:0]          word_selected_x;
  logic signed [15:0]          word_selected_y;
  logic signed [15:0]          average_x;
  logic signed [15:0]          average_y;

  logic                        write_now;
  logic                        trigger_seen;
  logic                        trigger_rise;
  logic [10:0]                 countdown;
  logic                        access_pending;
  logic                        read_issue;
  logic [2:0]                  read_flight;

  // Qualify the bucket for the fill average
  assign bucket_zero = bucket == '0;
  assign counts = !pilot && sum > threshold;
  assign selected = bucket == select;
  assign add_x = counts ? SUM_WIDTH'(x) : '0;
  assign add_y = counts ? SUM_WIDTH'(y) : '0;

  // Divide every turn that a marker out of place did not cut short. Such a bucket 0 comes
  // 324 buckets after the last one once locked, so the divider is free by then.
  assign divide = bucket_zero && !restart;

  // Sum the turn, starting again at every bucket 0
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_x <= '0;
      sum_y <= '0;
      count <= '0;
      selected_x <= '0;
      selected_y <= '0;
      turn_valid <= 1'b0;
    end else if (bucket_zero) begin
      sum_x <= add_x;
      sum_y <= add_y;
      count <= 9'(counts);
      selected_x <= selected ? x : '0;
      selected_y <= selected ? y : '0;
      turn_valid <= settled && !hold;
    end else begin
      sum_x <= sum_x + add_x;
      sum_y <= sum_y + add_y;
      count <= count + 9'(counts);
      if (selected) begin
        selected_x <= x;
        selected_y <= y;
      end
      if (hold) begin
        turn_valid <= 1'b0;
      end
    end
  end

  // Divide the magnitudes, one quotient bit a cycle
  assign magnitude_x = sum_x < 0 ? DIVIDEND_WIDTH'(-sum_x) : DIVIDEND_WIDTH'(sum_x);
  assign magnitude_y = sum_y < 0 ? DIVIDEND_WIDTH'(-sum_y) : DIVIDEND_WIDTH'(sum_y);
  assign trial_x = {remainder_x, quotient_x[QUOTIENT_WIDTH-1]};
  assign trial_y = {remainder_y, quotient_y[QUOTIENT_WIDTH-1]};
  assign fits_x = trial_x >= 10'(divisor);
  assign fits_y = trial_y >= 10'(divisor);

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
      ready <= 1'b0;
      divisor <= '0;
      negative_x <= 1'b0;
      negative_y <= 1'b0;
      remainder_x <= '0;
      remainder_y <= '0;
      quotient_x <= '0;
      quotient_y <= '0;
      word_valid <= 1'b0;
      word_selected_x <= '0;
      word_selected_y <= '0;
    end else if (divide) begin
      step <= STEPS;
      ready <= 1'b0;
      divisor <= count;
      negative_x <= sum_x < 0;
      negative_y <= sum_y < 0;
      remainder_x <= 9'(magnitude_x[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
      remainder_y <= 9'(magnitude_y[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
      quotient_x <= magnitude_x[QUOTIENT_WIDTH-1:0];
      quotient_y <= magnitude_y[QUOTIENT_WIDTH-1:0];
      word_valid <= turn_valid && !hold;
      word_selected_x <= selected_x;
      word_selected_y <= selected_y;
    end else if (step != '0) begin
      step <= step - 5'd1;
      ready <= step == 5'd1;
      remainder_x <= fits_x ? 9'(trial_x - 10'(divisor)) : trial_x[8:0];
      remainder_y <= fits_y ? 9'(trial_y - 10'(divisor)) : trial_y[8:0];
      quotient_x <= {quotient_x[QUOTIENT_WIDTH-2:0], fits_x};
      quotient_y <= {quotient_y[QUOTIENT_WIDTH-2:0], fits_y};
    end else begin
      ready <= 1'b0;
    end
  end

  // Apply the sign and the clamp, keeping 0x8000 for a turn with no bucket
  always_comb begin
    if (divisor == '0) begin
      average_x = NO_AVERAGE;
      average_y = NO_AVERAGE;
    end else begin
      average_x = quotient_x > LARGEST ? 16'sd32767 : signed'(quotient_x);
      average_y = quotient_y > LARGEST ? 16'sd32767 : signed'(quotient_y);
      if (negative_x) begin
        average_x = -average_x;
      end
      if (negative_y) begin
        average_y = -average_y;
      end
    end
  end

  // Write the word unless frozen
  assign write_now = ready && word_valid && settled && !hold && pm_enable && !frozen;
  assign trigger_rise = trigger && !trigger_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= '1;
    end else if (write_now) begin
      last <= last + 11'd1;
    end
  end

  // Count down the turns after a trigger, then freeze until rearmed
  // Let trigger_seen follow the pin through reset, so that a level held across the
  // release is no edge
  always_ff @(posedge clk) begin
    if (reset) begin
      trigger_seen <= trigger;
      triggered <= 1'b0;
      frozen <= 1'b0;
      countdown <= '0;
    end else begin
      trigger_seen <= trigger;
      if (arm) begin
        triggered <= 1'b0;
        frozen <= 1'b0;
        countdown <= '0;
      end else if (trigger_rise && !triggered) begin
        triggered <= 1'b1;
        frozen <= post == '0;
        countdown <= post;
      end else if (write_now && triggered) begin
        countdown <= countdown - 11'd1;
        if (countdown == 11'd1) begin
          frozen <= 1'b1;
        end
      end
    end
  end

  // Serve a read in the next cycle without a write
  assign read_issue = !write_now && (access_pending || access_request);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_addr <= '0;
      table_wdata <= '0;
      access_pending <= 1'b0;
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[1:0], read_issue};
      if (write_now) begin
        table_enable <= 1'b1;
        table_write <= 1'b1;
        table_addr <= last + 11'd1;
        table_wdata <= {average_x, average_y, word_selected_x, word_selected_y};
        access_pending <= access_pending || access_request;
      end else if (read_issue) begin
        table_enable <= 1'b1;
        table_write <= 1'b0;
        table_addr <= access_entry;
        access_pending <= 1'b0;
      end else begin
        table_enable <= 1'b0;
        table_write <= 1'b0;
      end
    end
  end

  assign access_done = read_flight[2];
  assign access_rdata = table_rdata;

endmodule
