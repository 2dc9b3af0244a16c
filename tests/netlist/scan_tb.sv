// Scan shift bench of the routed netlist, judged by scripts/scan_shift.py
`timescale 1ns/1ps

module tb;

  localparam realtime CORE_PERIOD   = 7.142;
  localparam realtime FABRIC_PERIOD = 10.0;
  localparam realtime SHIFT_PERIOD  = 40.0;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [63:0]  pkt_data;
  logic         pkt_valid;
  logic         vtx_ready;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire          pkt_ready;
  wire          vtx_valid;
  wire  [127:0] vtx_data;
  wire  [7:0]   scan_out;

  moraine_tnl dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .pkt_ready    (pkt_ready),
    .pkt_valid    (pkt_valid),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .vtx_ready    (vtx_ready),
    .vtx_valid    (vtx_valid),
    .pkt_data     (pkt_data),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .vtx_data     (vtx_data)
  );

  `include "scan_setup.svh"

  string log_path;
  int    log;

  // functional cycles from the random start, resets released
  task automatic run_functional();
    fork
      repeat (FUNCTIONAL_CYCLES) begin
        #(FABRIC_PERIOD / 2) fabric_clk = 1'b1;
        #(FABRIC_PERIOD / 2) fabric_clk = 1'b0;
        pkt_valid = $urandom;
        pkt_data = {$urandom, $urandom};
      end
      repeat (int'(FUNCTIONAL_CYCLES * FABRIC_PERIOD / CORE_PERIOD)) begin
        #(CORE_PERIOD / 2) core_clk = 1'b1;
        #(CORE_PERIOD / 2) core_clk = 1'b0;
        vtx_ready = $urandom;
      end
    join
  endtask

  initial begin
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "scan_tb: no +log= given");
    end
    log = $fopen(log_path, "w");

    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    pkt_valid = 1'b0;
    pkt_data = '0;
    vtx_ready = 1'b1;

    run_functional();

    // shift mode with both clocks stopped low
    #(SHIFT_PERIOD);
    pkt_valid = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD);

    // scan_out is read just before each rising edge, scan_in changes after the falling edge
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = $urandom;
      #(SHIFT_PERIOD / 2 - 1.0);
      $fwrite(log, "shift %0d %b %b\n", cycle, scan_in, scan_out);
      #1.0;
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      fabric_clk = 1'b0;
      if (cycle == FLUSH_CYCLES - 1) begin
        $fwrite(log, "flops %0d %b\n", FLUSH_CYCLES, flop_q);
      end
    end

    $fclose(log);
    $finish;
  end

endmodule
