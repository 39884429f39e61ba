// Templemore-CTE four-state reset check

`timescale 1ns / 1ps

module cte_xcheck_tb;
  import cte_pkg::*;

  localparam real CLK_PERIOD_NS = 8.51;
  localparam real HOST_PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic crank_valid = 1'b0;
  logic crank_ready;
  logic [31:0] crank_data = '0;
  logic event_valid = 1'b0;
  logic event_ready;
  logic [31:0] event_data = '0;
  logic result_valid;
  logic result_ready = 1'b1;
  logic [63:0] result_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cte_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .crank_valid(crank_valid),
    .crank_ready(crank_ready),
    .crank_data(crank_data),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_data(event_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  int errors = 0;
  logic checking = 1'b0;

  // Check the control outputs on every falling edge
  always @(negedge clk)
    if (checking && (^{crank_ready, event_ready, result_valid} === 1'bx)) begin
      errors++;
      if (errors <= 4)
        $display("[%0.1f ns] unknown output: crank_ready %b event_ready %b result_valid %b", $realtime,
                 crank_ready, event_ready, result_valid);
    end

  always @(negedge host_clk)
    if (checking && (^{reg_ack, scan_out} === 1'bx)) begin
      errors++;
      if (errors <= 4)
        $display("[%0.1f ns] unknown output: reg_ack %b scan_out %b", $realtime, reg_ack, scan_out);
    end

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge host_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge host_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    data = reg_rdata;
    reg_req = 1'b0;
    if (waited >= 200) begin
      errors++;
      $display("[%0.1f ns] no acknowledge for a read of 0x%03h", $realtime, address);
    end
  endtask

  initial begin
    logic [31:0] data;

    // Assert both resets
    #1;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    $display("[%0.1f ns] both resets asserted, checking outputs", $realtime);

    // Release the host side, then the core
    repeat (4) @(negedge host_clk);
    host_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    $display("[%0.1f ns] both resets released", $realtime);

    // Exercise the register port and the input registers while halted
    read_register(ADDR_ID, data);
    if (data !== ID_VALUE) begin
      errors++;
      $display("[%0.1f ns] ID reads %h", $realtime, data);
    end
    read_register(ADDR_STATUS, data);
    @(negedge clk);
    crank_valid = 1'b1;
    crank_data = 32'd3000;
    repeat (4) @(negedge clk);
    crank_valid = 1'b0;
    read_register(ADDR_STEP_COUNT, data);
    repeat (200) @(negedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL (%0d unknown samples or errors)", errors);
    $fatal(1);
  end

endmodule
