// Power-up reset bench of the routed netlist from unknown flops, judged by scripts/reset_x.py
`timescale 1ns/1ps

module tb;

  localparam realtime CORE_PERIOD   = 7.142;
  localparam realtime FABRIC_PERIOD = 10.0;
  localparam realtime CORE_PHASE    = 1.3;
  localparam int      STIM_DEPTH    = 1 << 14;
  localparam int      TAIL_CYCLES   = 3000;
  localparam int      STALL_CYCLES  = 2000;

  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_GAP  = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_END  = 8'hFF;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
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

  string       log_path;
  string       stim_path;
  int          log;
  int          core_release_ps;
  int          fabric_release_ps;
  int          settle_cycles;
  int          words_sent = 0;
  logic [79:0] stim [STIM_DEPTH];

  // clocks
  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(FABRIC_PERIOD / 2);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  end

  // Outputs once before the first clock edge, which only the asynchronous reset can have set
  initial begin
    #(CORE_PHASE / 2);
    $fwrite(log, "A %0d %b %b\n", longint'($realtime * 1000), pkt_ready, vtx_valid);
  end

  // outputs at the falling edge of their own clock
  always @(negedge fabric_clk) begin
    $fwrite(log, "F %0d %b %b %b %b\n", longint'($realtime * 1000), fabric_rst_n, core_rst_n, pkt_ready, vtx_valid);
  end

  always @(negedge core_clk) begin
    $fwrite(log, "C %0d %b %b %b %b %b\n", longint'($realtime * 1000), fabric_rst_n, core_rst_n, vtx_valid,
            vtx_data, scan_out);
  end

  // one word, taken at the rising edge after a falling edge that sees ready high
  task automatic send_word(logic [63:0] word);
    bit taken;
    pkt_data = word;
    pkt_valid = 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      taken = pkt_ready === 1'b1;
      @(negedge fabric_clk);
      if (taken) begin
        break;
      end
      if (wait_cycles == STALL_CYCLES) begin
        $fwrite(log, "T %0d stalled %0d\n", longint'($realtime * 1000), words_sent);
        $fclose(log);
        $finish;
      end
    end
    pkt_valid = 1'b0;
    pkt_data = 'x;
  endtask

  task automatic send_stimulus();
    for (int index = 1; index < STIM_DEPTH && stim[index][79:72] !== OP_END; index++) begin
      case (stim[index][79:72])
        OP_WORD: begin
          send_word(stim[index][63:0]);
          words_sent++;
        end
        OP_GAP: repeat (int'(stim[index][31:0])) @(negedge fabric_clk);
        OP_WAIT: repeat (int'(stim[index][31:0])) @(negedge core_clk);
        default: ;
      endcase
    end
    $fwrite(log, "T %0d sent %0d\n", longint'($realtime * 1000), words_sent);
  endtask

  initial begin
    if (!$value$plusargs("log=%s", log_path) || !$value$plusargs("core_release_ps=%d", core_release_ps)
        || !$value$plusargs("fabric_release_ps=%d", fabric_release_ps)
        || !$value$plusargs("settle_cycles=%d", settle_cycles)) begin
      $fatal(1, "reset_tb: +log, +core_release_ps, +fabric_release_ps and +settle_cycles are needed");
    end
    log = $fopen(log_path, "w");
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim[index] = {OP_END, 72'h0};
    end
    if ($value$plusargs("stim=%s", stim_path)) begin
      $readmemh(stim_path, stim);
    end

    // Both pins start low, as at power-up. Packet data is unknown while valid is low.
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    pkt_valid = 1'b0;
    pkt_data = 'x;
    vtx_ready = 1'b1;

    fork
      begin
        #(core_release_ps / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(fabric_release_ps / 1000.0);
        fabric_rst_n = 1'b1;
      end
    join

    // recovery and a quiet spell, then the traffic
    repeat (settle_cycles) @(negedge fabric_clk);
    $fwrite(log, "T %0d start\n", longint'($realtime * 1000));
    send_stimulus();
    repeat (TAIL_CYCLES) @(negedge core_clk);
    $fclose(log);
    $finish;
  end

endmodule
