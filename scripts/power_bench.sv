// Top-level bench wrapped for activity capture over one power window
`timescale 1ns/1ps
module power_bench;

  import tnl_tb_pkg::*;

  localparam logic [7:0] OP_ENABLES = 8'h08;
  localparam logic [7:0] OP_END     = 8'hFF;
  localparam logic [7:0] TAG_MARK   = 8'h20;
  localparam logic [7:0] TAG_END    = 8'hFF;
  localparam int COUNT_START = 0;
  localparam int MARK_WINDOW_START = 1;
  localparam int MARK_WINDOW_END   = 2;

  tnl_tb bench ();

  string  saif_file;
  int     start_entry = -1;
  int     end_entry = -1;
  bit     by_marks = 0;
  bit     window_open = 0;
  realtime start_ns;
  longint start_cycle;
  longint unsigned start_enables [SRAM_SLOTS];

  // window bounds from the loaded run
  // A run with window marks in its expected beats is measured between them.
  // Any other run is measured from its last enable-count start to the enable
  // check that follows it.
  task automatic find_window();
    for (int i = 0; i < bench.EXPECT_DEPTH && bench.expected[i][135:128] != TAG_END; i++) begin
      if (bench.expected[i][135:128] == TAG_MARK) begin
        if (int'(bench.expected[i][7:0]) == MARK_WINDOW_START) begin
          start_entry = i;
        end
        if (int'(bench.expected[i][7:0]) == MARK_WINDOW_END) begin
          end_entry = i;
        end
      end
    end
    if (start_entry >= 0 && end_entry > start_entry) begin
      by_marks = 1'b1;
      return;
    end
    start_entry = -1;
    end_entry = -1;
    for (int i = 1; i < bench.STIM_DEPTH && bench.stim[i][79:72] != OP_END; i++) begin
      if (bench.stim[i][79:72] == OP_ENABLES) begin
        if (int'(bench.stim[i][71:64]) == COUNT_START) begin
          start_entry = i;
          end_entry = -1;
        end else if (start_entry >= 0 && end_entry < 0) begin
          end_entry = i;
        end
      end
    end
  endtask

  function automatic bit passed(int entry);
    return by_marks ? bench.exp_index > entry : bench.ip > entry;
  endfunction

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end
    #1;
    find_window();
    if (start_entry < 0 || end_entry < 0) begin
      $display("POWER FAIL no window found in the run");
      $finish;
    end
    if (by_marks) begin
      $display("power_bench: window between marks at expected entries %0d and %0d", start_entry, end_entry);
    end else begin
      $display("power_bench: window between enable actions at stimulus entries %0d and %0d", start_entry, end_entry);
    end
  end

  // open and close on core clock edges
  always @(posedge bench.core_clk) begin
    if (start_entry >= 0 && end_entry >= 0) begin
      if (!window_open && passed(start_entry) && !passed(end_entry)) begin
        window_open = 1'b1;
        start_ns = $realtime;
        start_cycle = bench.core_cycle;
        for (int i = 0; i < SRAM_SLOTS; i++) begin
          start_enables[i] = sram_enables[i];
        end
        $dumpfile(saif_file);
        $dumpvars(0, bench.dut);
      end else if (window_open && passed(end_entry)) begin
        $display("POWER WINDOW %0d %0d %0d", longint'(start_ns * 1000.0), longint'($realtime * 1000.0),
                 bench.core_cycle - start_cycle);
        for (int i = 0; i < SRAM_OTHER; i++) begin
          $display("POWER MODEL_ENABLES %s %0d", sram_name(i), sram_enables[i] - start_enables[i]);
        end
        if (bench.failed) begin
          $display("POWER BENCH FAILED");
        end else begin
          $display("POWER BENCH CLEAN");
        end
        $finish;
      end
    end
  end

endmodule
