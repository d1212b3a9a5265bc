// MBIST collar

module bpm_mbist_collar #(
  parameter int PORTS = 2,
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32,
  parameter int MACRO_INDEX = 0,
  localparam int COMMAND_WIDTH = ADDR_WIDTH + (PORTS == 2 ? 8 : 4)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             bist_enable,
  input  logic                             bist_hold,
  input  logic [COMMAND_WIDTH-1:0]         bist_command,
  input  logic [PORTS-1:0][DATA_WIDTH-1:0] read_data,
  output logic                             macro_bist_enable,
  output logic                             macro_hold,
  output logic [PORTS-1:0]                 macro_enable,
  output logic                             macro_write,
  output logic                             macro_read,
  output logic [ADDR_WIDTH-1:0]            macro_addr,
  output logic [DATA_WIDTH-1:0]            macro_wdata,
  output logic                             fail,
  output logic [10:0]                      fail_entry,
  output logic                             fail_pass
);

  // Command fields above the address
  localparam int READ_BIT = ADDR_WIDTH;
  localparam int WRITE_BIT = ADDR_WIDTH + 1;
  localparam int DATA_BIT = ADDR_WIDTH + 2;
  localparam int INJECT_BIT = ADDR_WIDTH + 3;
  localparam int PASS_BIT = ADDR_WIDTH + 4;
  localparam int TARGET_LSB = ADDR_WIDTH + 5;

  logic                  command_read;
  logic                  command_write;
  logic                  command_data;
  logic                  inject_here;
  logic [PORTS-1:0]      port_request;
  logic                  background;
  logic                  background_bit0;
  logic                  macro_pass;
  logic                  issued_check;
  logic                  issued_expected;
  logic                  issued_pass;
  logic [ADDR_WIDTH-1:0] issued_addr;
  logic                  compare_check;
  logic                  compare_expected;
  logic                  compare_pass;
  logic [ADDR_WIDTH-1:0] compare_addr;
  logic [DATA_WIDTH-1:0] compare_data;
  logic                  mismatch;
  logic                  test_start;

  assign command_read = bist_command[READ_BIT];
  assign command_write = bist_command[WRITE_BIT];
  assign command_data = bist_command[DATA_BIT];

  // Select the port of each operation
  if (PORTS == 2) begin : g_two_port
    logic command_pass;

    // Pass 1 writes port B and reads port A, pass 2 the reverse
    assign command_pass = bist_command[PASS_BIT];
    assign port_request[0] = !bist_hold && ((command_read && !command_pass) || (command_write && command_pass));
    assign port_request[1] = !bist_hold && ((command_read && command_pass) || (command_write && !command_pass));
    assign inject_here = bist_command[INJECT_BIT] && bist_command[TARGET_LSB +: 3] == 3'(MACRO_INDEX);
    assign macro_pass = macro_enable[1];
    assign compare_data = compare_pass ? read_data[1] : read_data[0];
  end else begin : g_one_port
    assign port_request[0] = !bist_hold && (command_read || command_write);
    assign inject_here = bist_command[INJECT_BIT];
    assign macro_pass = 1'b0;
    assign compare_data = read_data[0];
  end

  // Register the enables. A reset clears BIST_EN even in the cycle after a March access.
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_bist_enable <= 1'b0;
      macro_hold <= 1'b0;
      macro_enable <= '0;
    end else begin
      macro_bist_enable <= bist_enable;
      macro_hold <= bist_hold;
      macro_enable <= port_request;
    end
  end

  // Register the operation, address and background
  always_ff @(posedge clk) begin
    macro_write <= command_write;
    macro_read <= command_read;
    macro_addr <= bist_command[ADDR_WIDTH-1:0];
    background <= command_data;
    background_bit0 <= command_data ^ inject_here;
  end

  assign macro_wdata = {{(DATA_WIDTH - 1){background}}, background_bit0};

  // Follow each read to its registered data two cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      issued_check <= 1'b0;
      compare_check <= 1'b0;
    end else begin
      issued_check <= macro_read && |macro_enable;
      compare_check <= issued_check;
    end
  end

  always_ff @(posedge clk) begin
    issued_expected <= background;
    issued_pass <= macro_pass;
    issued_addr <= macro_addr;
    compare_expected <= issued_expected;
    compare_pass <= issued_pass;
    compare_addr <= issued_addr;
  end

  // Compare with the background
  assign mismatch = compare_check && compare_data != {DATA_WIDTH{compare_expected}};

  // Record the first fail until the next test starts
  assign test_start = bist_enable && !macro_bist_enable;

  always_ff @(posedge clk) begin
    if (reset || test_start) begin
      fail <= 1'b0;
      fail_entry <= '0;
      fail_pass <= 1'b0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_entry <= 11'(compare_addr);
      fail_pass <= compare_pass;
    end
  end

endmodule
