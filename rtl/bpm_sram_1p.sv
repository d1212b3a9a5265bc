// Single-port SRAM wrapper

module bpm_sram_1p #(
  parameter int MACRO_INDEX = 7
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        enable,
  input  logic                                        write,
  input  logic [10:0]                                 addr,
  input  logic [63:0]                                 wdata,
  output logic [63:0]                                 rdata,
  input  logic                                        bist_enable,
  input  logic                                        bist_hold,
  input  logic [bpm_pkg::MBIST_COMMAND_1P_WIDTH-1:0] bist_command,
  output logic                                        bist_fail,
  output logic [10:0]                                 bist_fail_entry,
  output logic                                        bist_fail_pass
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [63:0] dout;
  logic        macro_bist_enable;
  logic        macro_hold;
  logic        bist_port_enable;
  logic        bist_write;
  logic        bist_read;
  logic [10:0] bist_addr;
  logic [63:0] bist_wdata;
  logic        any_enable;

  // Map the functional port, held off around the BIST_EN edges of MBIST
  assign memory_enable = enable && !macro_hold;
  assign write_enable = enable && write;
  assign read_enable = enable && !write;

  // Register the read data at the pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  bpm_mbist_collar #(
    .PORTS(1),
    .ADDR_WIDTH(11),
    .DATA_WIDTH(64),
    .MACRO_INDEX(MACRO_INDEX)
  ) u_collar (
    .clk(clk),
    .reset(reset),
    .bist_enable(bist_enable),
    .bist_hold(bist_hold),
    .bist_command(bist_command),
    .read_data(rdata),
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

  // Both clock pins take the same clock
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM('1),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_enable),
    .A_BIST_MEN(bist_port_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM('1)
  );

  // Check that the port is not enabled the cycle before or the two after a BIST_EN change of MBIST, not of a reset
  assign any_enable = memory_enable || bist_port_enable;

  assert property (@(posedge clk) disable iff (reset)
    !($past($changed(macro_bist_enable)) && (any_enable || $past(any_enable) || $past(any_enable, 2))));

endmodule
