// MBIST sequencer

module bpm_mbist (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        start,
  input  logic                                        inject,
  input  logic [2:0]                                  inject_macro,
  output logic                                        running,
  output logic                                        done,
  output logic                                        bist_enable,
  output logic                                        bist_hold,
  output logic [bpm_pkg::MBIST_COMMAND_2P_WIDTH-1:0] command_2p,
  output logic [bpm_pkg::MBIST_COMMAND_1P_WIDTH-1:0] command_1p
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] POSTMORTEM_MACRO = 3'd7;
  localparam int INJECT_ENTRY = 5;

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] quiet_count;
  logic       begin_march;
  logic       inject_armed;
  logic [2:0] inject_target;

  logic       busy_2p;
  logic       pass_2p;
  logic [2:0] element_2p;
  logic [8:0] count_2p;
  logic [8:0] address_2p;
  logic       second_2p;
  logic       read_2p;
  logic       write_2p;
  logic       inject_2p;

  logic        busy_1p;
  logic [2:0]  element_1p;
  logic [10:0] count_1p;
  logic [10:0] address_1p;
  logic        second_1p;
  logic        read_1p;
  logic        write_1p;
  logic        inject_1p;

  // March C- elements 0 to 5: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0.
  // Every element counts up from 0, and a descending one inverts the count.
  // Elements 1 to 4 read an entry in one cycle and write it in the next, so
  // the two ports of a two-port macro never work in the same cycle.
  function automatic logic descending(input logic [2:0] element);
    return element == 3'd3 || element == 3'd4;
  endfunction

  function automatic logic read_value(input logic [2:0] element);
    return element == 3'd2 || element == 3'd4;
  endfunction

  function automatic logic write_value(input logic [2:0] element);
    return element == 3'd1 || element == 3'd3;
  endfunction

  // Test phases
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      quiet_count <= '0;
      done <= 1'b0;
      inject_armed <= 1'b0;
      inject_target <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            quiet_count <= '0;
            done <= 1'b0;
            inject_armed <= inject;
            inject_target <= inject_macro;
          end
        end
        ENTER: begin
          quiet_count <= quiet_count + 3'd1;
          if (quiet_count == 3'd3) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!busy_2p && !busy_1p) begin
            state <= LEAVE;
            quiet_count <= '0;
          end
        end
        LEAVE: begin
          quiet_count <= quiet_count + 3'd1;
          if (quiet_count == 3'd4) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign begin_march = state == ENTER && quiet_count == 3'd3;

  // Keep every port quiet for two cycles on each side of each BIST_EN edge made here.
  // The wrappers register these outputs, so LEAVE takes a fifth cycle to
  // keep running high through the second quiet cycle at the macros.
  assign running = state != IDLE;
  assign bist_hold = state == ENTER || state == LEAVE;
  assign bist_enable = (state == ENTER && quiet_count >= 3'd2) || state == MARCH || (state == LEAVE && quiet_count < 3'd2);

  // Decode the two-port operation
  assign read_2p = busy_2p && element_2p != 3'd0 && !second_2p;
  assign write_2p = busy_2p && (element_2p == 3'd0 || second_2p);
  assign address_2p = count_2p ^ {9{descending(element_2p)}};
  assign inject_2p = inject_armed && inject_target != POSTMORTEM_MACRO && !pass_2p && element_2p == 3'd0 && count_2p == 9'(INJECT_ENTRY);

  // Step the two-port March, pass 1 then pass 2
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_2p <= 1'b0;
      pass_2p <= 1'b0;
      element_2p <= '0;
      count_2p <= '0;
      second_2p <= 1'b0;
    end else if (begin_march) begin
      busy_2p <= 1'b1;
      pass_2p <= 1'b0;
      element_2p <= '0;
      count_2p <= '0;
      second_2p <= 1'b0;
    end else if (busy_2p) begin
      if (read_2p && element_2p != LAST_ELEMENT) begin
        second_2p <= 1'b1;
      end else begin
        second_2p <= 1'b0;
        count_2p <= count_2p + 9'd1;
        if (count_2p == '1) begin
          if (element_2p != LAST_ELEMENT) begin
            element_2p <= element_2p + 3'd1;
          end else if (!pass_2p) begin
            pass_2p <= 1'b1;
            element_2p <= '0;
          end else begin
            busy_2p <= 1'b0;
          end
        end
      end
    end
  end

  // Decode the single-port operation
  assign read_1p = busy_1p && element_1p != 3'd0 && !second_1p;
  assign write_1p = busy_1p && (element_1p == 3'd0 || second_1p);
  assign address_1p = count_1p ^ {11{descending(element_1p)}};
  assign inject_1p = inject_armed && inject_target == POSTMORTEM_MACRO && element_1p == 3'd0 && count_1p == 11'(INJECT_ENTRY);

  // Step the single-port March
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_1p <= 1'b0;
      element_1p <= '0;
      count_1p <= '0;
      second_1p <= 1'b0;
    end else if (begin_march) begin
      busy_1p <= 1'b1;
      element_1p <= '0;
      count_1p <= '0;
      second_1p <= 1'b0;
    end else if (busy_1p) begin
      if (read_1p && element_1p != LAST_ELEMENT) begin
        second_1p <= 1'b1;
      end else begin
        second_1p <= 1'b0;
        count_1p <= count_1p + 11'd1;
        if (count_1p == '1) begin
          if (element_1p != LAST_ELEMENT) begin
            element_1p <= element_1p + 3'd1;
          end else begin
            busy_1p <= 1'b0;
          end
        end
      end
    end
  end

  // Pack the command buses
  assign command_2p = {
    inject_target,
    pass_2p,
    inject_2p,
    write_2p ? write_value(element_2p) : read_value(element_2p),
    write_2p,
    read_2p,
    address_2p
  };

  assign command_1p = {
    inject_1p,
    write_1p ? write_value(element_1p) : read_value(element_1p),
    write_1p,
    read_1p,
    address_1p
  };

endmodule
