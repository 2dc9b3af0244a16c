// Pair rate of the assembled programs on the sequencer and the Newton unit
`timescale 1ns / 100ps

module tb_pair_rate;

  localparam int PAIRS = 16;
  localparam int FORMATTER_CYCLES = 4;

  logic clk;
  logic rst_n;
  int   cycle;

  initial begin
    clk = 1'b0;
  end

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // microcode store, read data two cycles after the read
  logic [63:0] store [64];
  logic        uc_en;
  logic [5:0]  uc_addr;
  logic [63:0] uc_rdata;
  logic        uc_pending;
  logic [5:0]  uc_address;

  always_ff @(posedge clk) begin
    uc_pending <= uc_en;
    if (uc_en) begin
      uc_address <= uc_addr;
    end
    if (uc_pending) begin
      uc_rdata <= store[uc_address];
    end
  end

  // configuration of the throughput case
  logic lighting;

  logic            job_valid;
  logic            job_ready;
  logic            op_valid;
  logic            op_last;
  logic [2:0]      op_dest_type;
  logic [7:0]      op_dest_addr;
  logic [1:0]      op_newton_op;
  logic            sb_release;
  logic [4:0]      sb_release_reg;
  logic [1:0]      nt_rsp_valid;
  logic [1:0][4:0] nt_rsp_dest;
  logic            emit_valid;
  logic            emit_ready;
  logic            fmt_busy;
  logic            newton_busy;

  tnl_sequencer #(
    .LANES (2)
  ) u_sequencer (
    .clk              (clk),
    .free_clk         (clk),
    .rst_n            (rst_n),
    .clk_en           (1'b1),
    .job_valid        (job_valid),
    .job_kind         (2'd0),
    .job_buffer       (1'b0),
    .job_count        (6'(2 * PAIRS)),
    .job_ready        (job_ready),
    .seq_idle         (),
    .lighting_en      (lighting),
    .light_en         (8'd1),
    .light_dir        (8'd1),
    .two_sided        (1'b0),
    .mv_level         (4'd0),
    .p_level          (1'b0),
    .entry_table      (store[0][31:0]),
    .uc_en            (uc_en),
    .uc_addr          (uc_addr),
    .uc_rdata         (uc_rdata),
    .mtx_ren          (),
    .mtx_raddr        (),
    .lgt_ren          (),
    .lgt_raddr        (),
    .scr_ren          (),
    .scr_raddr        (),
    .ivb_ren          (),
    .ivb_rbuf         (),
    .ivb_raddr        (),
    .op_valid         (op_valid),
    .op_a_kind        (),
    .op_a_reg         (),
    .op_a_block_exp   (),
    .op_exp_load      (),
    .op_b_kind        (),
    .op_b_reg         (),
    .op_ivb_buf       (),
    .op_ivb_half      (),
    .op_negate        (),
    .op_first         (),
    .op_last          (op_last),
    .op_wb_mode       (),
    .op_dest_type     (op_dest_type),
    .op_dest_addr     (op_dest_addr),
    .op_newton_op     (op_newton_op),
    .op_fsel          (),
    .op_clr_scan      (),
    .op_accumulate    (),
    .sb_release       (sb_release),
    .sb_release_reg   (sb_release_reg),
    .nt_rsp_valid     (nt_rsp_valid),
    .nt_rsp_dest      (nt_rsp_dest),
    .emit_valid       (emit_valid),
    .emit_count       (),
    .emit_two_sided   (),
    .emit_ready       (emit_ready),
    .fmt_busy         (fmt_busy),
    .fifo_rd_valid    (1'b0),
    .fifo_rd_flush    (1'b0),
    .decoder_active   (1'b0),
    .lane_active      (1'b0),
    .newton_busy      (newton_busy),
    .formatter_active (1'b0),
    .cg_en_decoder    (),
    .cg_en_sequencer  (),
    .cg_en_lanes      (),
    .cg_en_newton     (),
    .cg_en_formatter  ()
  );

  // lanes: a result reaches W1 four cycles after R2
  logic [3:0]      w_last;
  logic [3:0][2:0] w_type;
  logic [3:0][4:0] w_reg;
  logic [3:0][1:0] w_op;

  always_ff @(posedge clk) begin
    w_last <= {w_last[2:0], op_valid & op_last};
    w_type <= {w_type[2:0], op_dest_type};
    w_reg  <= {w_reg[2:0], op_dest_addr[4:0]};
    w_op   <= {w_op[2:0], op_newton_op};
  end

  assign sb_release     = w_last[3] & (w_type[3] == 3'd0);
  assign sb_release_reg = w_reg[3];

  // The Newton unit takes the same number of cycles for any operand, so the
  // requests carry a fixed one.
  logic [1:0]       req_valid;
  logic [1:0][1:0]  req_op;
  logic [1:0][63:0] req_x;
  logic [1:0][8:0]  req_q;
  logic [1:0][4:0]  req_dest;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      req_valid[lane] = w_last[3] & (w_type[3] == 3'd1);
      req_op[lane]    = w_op[3];
      req_x[lane]     = 64'h0000_0001_2345_6789;
      req_q[lane]     = 9'd0;
      req_dest[lane]  = w_reg[3];
    end
  end

  tnl_newton u_newton (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_op    (req_op),
    .req_x     (req_x),
    .req_q     (req_q),
    .req_dest  (req_dest),
    .rsp_valid (nt_rsp_valid),
    .rsp_dest  (nt_rsp_dest),
    .rsp_mant  (),
    .rsp_exp   (),
    .busy      (newton_busy)
  );

  // formatter: busy for a fixed time after each hand-over
  int busy_left;
  int handovers;
  int last_handover;
  int interval [PAIRS];

  assign emit_ready = busy_left == 0;
  assign fmt_busy   = busy_left != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_left <= 0;
      handovers <= 0;
      last_handover <= 0;
    end else if (emit_valid & emit_ready) begin
      busy_left <= FORMATTER_CYCLES;
      interval[handovers] <= cycle - last_handover;
      handovers <= handovers + 1;
      last_handover <= cycle;
    end else if (busy_left != 0) begin
      busy_left <= busy_left - 1;
    end
  end

  initial begin
    string path;
    int    sum;
    if (!$value$plusargs("store=%s", path)) begin
      $fatal(1, "no +store=FILE");
    end
    $readmemh(path, store);
    if (!$value$plusargs("lighting=%d", lighting)) begin
      lighting = 1'b1;
    end
    rst_n = 1'b0;
    job_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    job_valid <= 1'b1;
    @(posedge clk);
    while (!job_ready) begin
      @(posedge clk);
    end
    job_valid <= 1'b0;
    repeat (PAIRS * 200) begin
      @(posedge clk);
    end
    if (handovers != PAIRS) begin
      $fatal(1, "%0d hand-overs of %0d", handovers, PAIRS);
    end
    // the second half of the job is the steady state
    sum = 0;
    for (int k = PAIRS / 2; k < PAIRS; k++) begin
      sum += interval[k];
    end
    $display("cycles %0d for %0d pairs", sum, PAIRS / 2);
    $finish;
  end

endmodule
