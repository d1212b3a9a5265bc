// Two-port SRAM wrapper

module bpm_sram_2p #(
  parameter int MACRO_INDEX = 0
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        a_enable,
  input  logic                                        a_write,
  input  logic [8:0]                                  a_addr,
  input  logic [31:0]                                 a_wdata,
  output logic [31:0]                                 a_rdata,
  input  logic                                        b_enable,
  input  logic                                        b_write,
  input  logic [8:0]                                  b_addr,
  input  logic [31:0]                                 b_wdata,
  output logic [31:0]                                 b_rdata,
  input  logic                                        bist_enable,
  input  logic                                        bist_hold,
  input  logic [bpm_pkg::MBIST_COMMAND_2P_WIDTH-1:0] bist_command,
  output logic                                        bist_fail,
  output logic [10:0]                                 bist_fail_entry,
  output logic                                        bist_fail_pass
);

  logic        a_memory_enable;
  logic        a_write_enable;
  logic        a_read_enable;
  logic        b_memory_enable;
  logic        b_write_enable;
  logic        b_read_enable;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        macro_bist_enable;
  logic        macro_hold;
  logic [1:0]  bist_port_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        any_enable;

  // Map the functional ports, held off around the BIST_EN edges of MBIST
  assign a_memory_enable = a_enable && !macro_hold;
  assign a_write_enable = a_enable && a_write;
  assign a_read_enable = a_enable && !a_write;
  assign b_memory_enable = b_enable && !macro_hold;
  assign b_write_enable = b_enable && b_write;
  assign b_read_enable = b_enable && !b_write;

  // Register the read data at the pins
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  bpm_mbist_collar #(
    .PORTS(2),
    .ADDR_WIDTH(9),
    .DATA_WIDTH(32),
    .MACRO_INDEX(MACRO_INDEX)
  ) u_collar (
    .clk(clk),
    .reset(reset),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(bist_command),
    .read_data({b_rdata, a_rdata}),
    .macro_bist_enable(macro_bist_enable),
    .macro_hold(macro_hold),
    .macro_enable(bist_port_enable),
    .macro_write(bist_write),
    .macro_read(bist_read),
    .macro_addr(bist_addr),
    .macro_wdata(bist_wdata),
    .fail(bist_fail),
    .fail_entry(bist_fail_entry),
    .fail_pass(bist_fail_pass)
  );

  // Both clock pins of a port take the same clock
  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(a_memory_enable),
    .A_WEN(a_write_enable),
    .A_REN(a_read_enable),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM('1),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_enable),
    .A_BIST_MEN(bist_port_enable[0]),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM('1),
    .B_CLK(clk),
    .B_MEN(b_memory_enable),
    .B_WEN(b_write_enable),
    .B_REN(b_read_enable),
    .B_ADDR(b_addr),
    .B_DIN(b_wdata),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM('1),
    .B_BIST_CLK(clk),
    .B_BIST_EN(macro_bist_enable),
    .B_BIST_MEN(bist_port_enable[1]),
    .B_BIST_WEN(bist_write),
    .B_BIST_REN(bist_read),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(bist_wdata),
    .B_BIST_BM('1)
  );

  // Check that no port is enabled the cycle before or the two after a BIST_EN change of MBIST, not of a reset
  assign any_enable = a_memory_enable || b_memory_enable || |bist_port_enable;

  assert property (@(posedge clk) disable iff (reset)
    !($past($changed(macro_bist_enable)) && (any_enable || $past(any_enable) || $past(any_enable, 2))));

endmodule
