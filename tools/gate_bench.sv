// Top-level bench on the netlist

`timescale 1ns/1ps

// Check the BIST_EN rule and count BIST accesses. The macro datasheets allow no read or write in the cycle
// before and the cycle after BIST_EN changes.
module bist_enable_rule #(
  parameter string NAME = "",
  parameter int PORTS = 2
) (
  input logic             clk,
  input logic [PORTS-1:0] bist_enable,
  input logic [PORTS-1:0] memory_enable,
  input logic [PORTS-1:0] bist_memory_enable,
  input logic [PORTS-1:0] bist_write,
  input logic [PORTS-1:0] bist_read
);

  logic [PORTS-1:0] last_bist_enable;
  bit               started = 0;
  bit               waiting_after = 0;
  longint           cycle = 0;
  longint           last_enable_cycle = -1000;
  longint           edge_cycle = 0;
  longint           closest_before = 1000;
  longint           closest_after = 1000;
  int               edges = 0;
  int               violations = 0;
  logic             any_enable;

  // Accesses of one test, by pass, port and kind
  int               runs = 0;
  bit               second_pass = 0;
  realtime          first_access = 0;
  int               writes [2][PORTS];
  int               reads [2][PORTS];

  function automatic string port_counts(input int pass);
    string text;
    text = "";
    for (int port = 0; port < PORTS; port++)
      text = {text, $sformatf(" %s writes %0d reads %0d", port == 0 ? "A" : "B", writes[pass][port], reads[pass][port])};
    return text;
  endfunction

  // Sample mid-cycle the values that the macro takes at the next rising edge
  always @(negedge clk) begin
    any_enable = |{memory_enable, bist_memory_enable};
    cycle++;

    // Measure the gaps around each change
    if (started && bist_enable != last_bist_enable) begin
      edges++;
      edge_cycle = cycle;
      waiting_after = 1;
      $display("bist rule: %s BIST_EN %b to %b at %0t", NAME, last_bist_enable, bist_enable, $time);
      if (cycle - 1 - last_enable_cycle < closest_before) closest_before = cycle - 1 - last_enable_cycle;
      if (last_enable_cycle == cycle - 1) begin
        violations++;
        $display("MBIST GATES FAIL: %s enabled in the cycle before BIST_EN changed at %0t", NAME, $time);
      end
    end
    if (any_enable) begin
      if (waiting_after) begin
        if (cycle - edge_cycle < closest_after) closest_after = cycle - edge_cycle;
        if (cycle == edge_cycle) begin
          violations++;
          $display("MBIST GATES FAIL: %s enabled in the cycle after BIST_EN changed at %0t", NAME, $time);
        end
        waiting_after = 0;
      end
      last_enable_cycle = cycle;
    end

    // Start a test on the rising BIST_EN and report it on the falling one
    if (started && |bist_enable && !(|last_bist_enable)) begin
      runs++;
      second_pass = 0;
      first_access = 0;
      for (int pass = 0; pass < 2; pass++)
        for (int port = 0; port < PORTS; port++) begin
          writes[pass][port] = 0;
          reads[pass][port] = 0;
        end
    end
    if (started && !(|bist_enable) && |last_bist_enable) begin
      if (PORTS == 2)
        $display("bist ports: %s run %0d first access %0.3f ns: pass 1%s; pass 2%s", NAME, runs, first_access,
                 port_counts(0), port_counts(1));
      else
        $display("bist ports: %s run %0d first access %0.3f ns: pass 1%s", NAME, runs, first_access, port_counts(0));
    end

    // Count the accesses, where the first write through port A opens the second pass
    if (|bist_enable) begin
      for (int port = 0; port < PORTS; port++) begin
        if (bist_memory_enable[port]) begin
          if (first_access == 0) first_access = $realtime;
          if (PORTS == 2 && port == 0 && bist_write[port]) second_pass = 1;
          if (bist_write[port]) writes[second_pass][port]++;
          else if (bist_read[port]) reads[second_pass][port]++;
        end
      end
    end

    last_bist_enable = bist_enable;
    started = 1;
  end

  final begin
    $display("bist rule: %s %0d BIST_EN changes, %0d violations, nearest enable %0d cycles before and %0d after",
             NAME, edges, violations, closest_before, closest_after);
  end

endmodule

// SPI frames at the pins, decoded as the master sends and samples them, for the MBIST registers
module spi_monitor (
  input logic sclk,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic spi_miso
);

  int        rising = 0;
  bit        write_frame;
  bit [14:0] address;
  bit [31:0] data;

  function automatic bit watched(input bit [14:0] value);
    return value >= 15'h30 && value <= 15'h3F;
  endfunction

  // Take the command, the address and the write data on rising edges
  always @(posedge sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      rising = 0;
    end else begin
      rising++;
      if (rising == 1) write_frame = spi_mosi;
      else if (rising <= 16) address = {address[13:0], spi_mosi};
      else if (write_frame && rising <= 48) data = {data[30:0], spi_mosi};
      if (write_frame && rising == 48 && watched(address))
        $display("spi: write 0x%02h = 0x%08h at %0.1f ns", address, data, $realtime);
    end
  end

  // Take the read data in the low phase before rising edges 25 to 56, where the master samples it
  always @(negedge sclk) begin
    if (!spi_cs_n && !write_frame && rising >= 24 && rising < 56) begin
      data = {data[30:0], spi_miso};
      if (rising == 55 && watched(address)) $display("spi: read 0x%02h = 0x%08h at %0.1f ns", address, data, $realtime);
    end
  end

endmodule

module gate_bench;

  bpm_tb bench ();

  // Dump activity over a window, then stop
  initial begin
    string saif;
    real from_ns;
    real to_ns;
    if ($value$plusargs("saif=%s", saif)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
        $display("gate bench: +saif needs +from_ns and +to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      $display("gate bench: activity from %0.1f ns into %s", from_ns, saif);
      #(to_ns - from_ns);
      $display("gate bench: activity window ends at %0.1f ns", to_ns);
      $finish;
    end
  end

  // Decode the MBIST register frames at the pins
  spi_monitor u_spi_monitor (
    .sclk    (bench.sclk),
    .spi_cs_n(bench.spi_cs_n),
    .spi_mosi(bench.spi_mosi),
    .spi_miso(bench.spi_miso)
  );

  // Invert one read bit of u_acc_y for the fault run (+mbist_fault=A or B, +mbist_fault_entry). A port B fault
  // shows only in the second March pass, which reads through port B.
  initial begin
    string fault_port;
    int fault_entry;
    int flips;
    bit hit;
    if ($value$plusargs("mbist_fault=%s", fault_port)) begin
      if (!$value$plusargs("mbist_fault_entry=%d", fault_entry)) fault_entry = 300;
      if (fault_port != "A" && fault_port != "B") begin
        $display("gate bench: +mbist_fault takes A or B, not %s", fault_port);
        $finish;
      end
      $display("gate bench: fault in u_acc_y, port %s reads entry %0d with bit 7 inverted", fault_port, fault_entry);
      flips = 0;
      forever begin
        @(negedge bench.dut.\u_core.u_acc_y.u_mem .A_CLK);
        if (fault_port == "A")
          hit = bench.dut.\u_core.u_acc_y.u_mem .A_BIST_EN && bench.dut.\u_core.u_acc_y.u_mem .A_BIST_MEN &&
                bench.dut.\u_core.u_acc_y.u_mem .A_BIST_REN && !bench.dut.\u_core.u_acc_y.u_mem .A_BIST_WEN &&
                bench.dut.\u_core.u_acc_y.u_mem .A_BIST_ADDR == 9'(fault_entry);
        else
          hit = bench.dut.\u_core.u_acc_y.u_mem .B_BIST_EN && bench.dut.\u_core.u_acc_y.u_mem .B_BIST_MEN &&
                bench.dut.\u_core.u_acc_y.u_mem .B_BIST_REN && !bench.dut.\u_core.u_acc_y.u_mem .B_BIST_WEN &&
                bench.dut.\u_core.u_acc_y.u_mem .B_BIST_ADDR == 9'(fault_entry);

        // Invert the bit in the macro's read register just after the edge that loads it
        if (hit) begin
          @(posedge bench.dut.\u_core.u_acc_y.u_mem .A_CLK);
          #1;
          if (fault_port == "A")
            bench.dut.\u_core.u_acc_y.u_mem .i_SRAM_2P_behavioral_bm_bist.dr_a_r[7] =
              !bench.dut.\u_core.u_acc_y.u_mem .i_SRAM_2P_behavioral_bm_bist.dr_a_r[7];
          else
            bench.dut.\u_core.u_acc_y.u_mem .i_SRAM_2P_behavioral_bm_bist.dr_b_r[7] =
              !bench.dut.\u_core.u_acc_y.u_mem .i_SRAM_2P_behavioral_bm_bist.dr_b_r[7];
          flips++;
          if (flips == 1) $display("gate bench: first faulty read at %0.1f ns", $realtime);
        end
      end
    end
  end

  // Bind the rule to every macro
  bist_enable_rule #(.NAME("u_gain_a")) u_rule_gain_a (
    .clk               (bench.dut.\u_core.u_gain_a.u_mem .A_CLK),
    .bist_enable       ({bench.dut.\u_core.u_gain_a.u_mem .B_BIST_EN, bench.dut.\u_core.u_gain_a.u_mem .A_BIST_EN}),
    .memory_enable     ({bench.dut.\u_core.u_gain_a.u_mem .B_MEN, bench.dut.\u_core.u_gain_a.u_mem .A_MEN}),
    .bist_memory_enable({bench.dut.\u_core.u_gain_a.u_mem .B_BIST_MEN, bench.dut.\u_core.u_gain_a.u_mem .A_BIST_MEN}),
    .bist_write        ({bench.dut.\u_core.u_gain_a.u_mem .B_BIST_WEN, bench.dut.\u_core.u_gain_a.u_mem .A_BIST_WEN}),
    .bist_read         ({bench.dut.\u_core.u_gain_a.u_mem .B_BIST_REN, bench.dut.\u_core.u_gain_a.u_mem .A_BIST_REN})
  );

  bist_enable_rule #(.NAME("u_gain_b")) u_rule_gain_b (
    .clk               (bench.dut.\u_core.u_gain_b.u_mem .A_CLK),
    .bist_enable       ({bench.dut.\u_core.u_gain_b.u_mem .B_BIST_EN, bench.dut.\u_core.u_gain_b.u_mem .A_BIST_EN}),
    .memory_enable     ({bench.dut.\u_core.u_gain_b.u_mem .B_MEN, bench.dut.\u_core.u_gain_b.u_mem .A_MEN}),
    .bist_memory_enable({bench.dut.\u_core.u_gain_b.u_mem .B_BIST_MEN, bench.dut.\u_core.u_gain_b.u_mem .A_BIST_MEN}),
    .bist_write        ({bench.dut.\u_core.u_gain_b.u_mem .B_BIST_WEN, bench.dut.\u_core.u_gain_b.u_mem .A_BIST_WEN}),
    .bist_read         ({bench.dut.\u_core.u_gain_b.u_mem .B_BIST_REN, bench.dut.\u_core.u_gain_b.u_mem .A_BIST_REN})
  );

  bist_enable_rule #(.NAME("u_gain_c")) u_rule_gain_c (
    .clk               (bench.dut.\u_core.u_gain_c.u_mem .A_CLK),
    .bist_enable       ({bench.dut.\u_core.u_gain_c.u_mem .B_BIST_EN, bench.dut.\u_core.u_gain_c.u_mem .A_BIST_EN}),
    .memory_enable     ({bench.dut.\u_core.u_gain_c.u_mem .B_MEN, bench.dut.\u_core.u_gain_c.u_mem .A_MEN}),
    .bist_memory_enable({bench.dut.\u_core.u_gain_c.u_mem .B_BIST_MEN, bench.dut.\u_core.u_gain_c.u_mem .A_BIST_MEN}),
    .bist_write        ({bench.dut.\u_core.u_gain_c.u_mem .B_BIST_WEN, bench.dut.\u_core.u_gain_c.u_mem .A_BIST_WEN}),
    .bist_read         ({bench.dut.\u_core.u_gain_c.u_mem .B_BIST_REN, bench.dut.\u_core.u_gain_c.u_mem .A_BIST_REN})
  );

  bist_enable_rule #(.NAME("u_gain_d")) u_rule_gain_d (
    .clk               (bench.dut.\u_core.u_gain_d.u_mem .A_CLK),
    .bist_enable       ({bench.dut.\u_core.u_gain_d.u_mem .B_BIST_EN, bench.dut.\u_core.u_gain_d.u_mem .A_BIST_EN}),
    .memory_enable     ({bench.dut.\u_core.u_gain_d.u_mem .B_MEN, bench.dut.\u_core.u_gain_d.u_mem .A_MEN}),
    .bist_memory_enable({bench.dut.\u_core.u_gain_d.u_mem .B_BIST_MEN, bench.dut.\u_core.u_gain_d.u_mem .A_BIST_MEN}),
    .bist_write        ({bench.dut.\u_core.u_gain_d.u_mem .B_BIST_WEN, bench.dut.\u_core.u_gain_d.u_mem .A_BIST_WEN}),
    .bist_read         ({bench.dut.\u_core.u_gain_d.u_mem .B_BIST_REN, bench.dut.\u_core.u_gain_d.u_mem .A_BIST_REN})
  );

  bist_enable_rule #(.NAME("u_acc_x")) u_rule_acc_x (
    .clk               (bench.dut.\u_core.u_acc_x.u_mem .A_CLK),
    .bist_enable       ({bench.dut.\u_core.u_acc_x.u_mem .B_BIST_EN, bench.dut.\u_core.u_acc_x.u_mem .A_BIST_EN}),
    .memory_enable     ({bench.dut.\u_core.u_acc_x.u_mem .B_MEN, bench.dut.\u_core.u_acc_x.u_mem .A_MEN}),
    .bist_memory_enable({bench.dut.\u_core.u_acc_x.u_mem .B_BIST_MEN, bench.dut.\u_core.u_acc_x.u_mem .A_BIST_MEN}),
    .bist_write        ({bench.dut.\u_core.u_acc_x.u_mem .B_BIST_WEN, bench.dut.\u_core.u_acc_x.u_mem .A_BIST_WEN}),
    .bist_read         ({bench.dut.\u_core.u_acc_x.u_mem .B_BIST_REN, bench.dut.\u_core.u_acc_x.u_mem .A_BIST_REN})
  );

  bist_enable_rule #(.NAME("u_acc_y")) u_rule_acc_y (
    .clk               (bench.dut.\u_core.u_acc_y.u_mem .A_CLK),
    .bist_enable       ({bench.dut.\u_core.u_acc_y.u_mem .B_BIST_EN, bench.dut.\u_core.u_acc_y.u_mem .A_BIST_EN}),
    .memory_enable     ({bench.dut.\u_core.u_acc_y.u_mem .B_MEN, bench.dut.\u_core.u_acc_y.u_mem .A_MEN}),
    .bist_memory_enable({bench.dut.\u_core.u_acc_y.u_mem .B_BIST_MEN, bench.dut.\u_core.u_acc_y.u_mem .A_BIST_MEN}),
    .bist_write        ({bench.dut.\u_core.u_acc_y.u_mem .B_BIST_WEN, bench.dut.\u_core.u_acc_y.u_mem .A_BIST_WEN}),
    .bist_read         ({bench.dut.\u_core.u_acc_y.u_mem .B_BIST_REN, bench.dut.\u_core.u_acc_y.u_mem .A_BIST_REN})
  );

  bist_enable_rule #(.NAME("u_acc_s")) u_rule_acc_s (
    .clk               (bench.dut.\u_core.u_acc_s.u_mem .A_CLK),
    .bist_enable       ({bench.dut.\u_core.u_acc_s.u_mem .B_BIST_EN, bench.dut.\u_core.u_acc_s.u_mem .A_BIST_EN}),
    .memory_enable     ({bench.dut.\u_core.u_acc_s.u_mem .B_MEN, bench.dut.\u_core.u_acc_s.u_mem .A_MEN}),
    .bist_memory_enable({bench.dut.\u_core.u_acc_s.u_mem .B_BIST_MEN, bench.dut.\u_core.u_acc_s.u_mem .A_BIST_MEN}),
    .bist_write        ({bench.dut.\u_core.u_acc_s.u_mem .B_BIST_WEN, bench.dut.\u_core.u_acc_s.u_mem .A_BIST_WEN}),
    .bist_read         ({bench.dut.\u_core.u_acc_s.u_mem .B_BIST_REN, bench.dut.\u_core.u_acc_s.u_mem .A_BIST_REN})
  );

  bist_enable_rule #(.NAME("u_pm"), .PORTS(1)) u_rule_pm (
    .clk               (bench.dut.\u_core.u_pm.u_mem .A_CLK),
    .bist_enable       (bench.dut.\u_core.u_pm.u_mem .A_BIST_EN),
    .memory_enable     (bench.dut.\u_core.u_pm.u_mem .A_MEN),
    .bist_memory_enable(bench.dut.\u_core.u_pm.u_mem .A_BIST_MEN),
    .bist_write        (bench.dut.\u_core.u_pm.u_mem .A_BIST_WEN),
    .bist_read         (bench.dut.\u_core.u_pm.u_mem .A_BIST_REN)
  );

endmodule
