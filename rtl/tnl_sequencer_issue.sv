// Issue stage of the sequencer (R0). It checks the micro-operation from the
// control stage against the interlocks, starts its bank and buffer reads and
// passes its lane controls through two registers to R2. EMIT arms the formatter
// hand-over, which goes out once the staging writes ahead of it are done, so
// the next vertex pair can start while the formatter is still busy.
module tnl_sequencer_issue #(
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clk_en,

  // micro-operation
  input  logic            slot_valid,
  input  logic            slot_mac,
  input  logic            slot_exp,
  input  logic            slot_clr_scan,
  input  logic            slot_emit,
  input  logic            slot_sync,
  input  logic            slot_mtx_read,
  input  logic            slot_lgt_read,
  input  logic            slot_scr_read,
  input  logic [7:0]      slot_bank_addr,
  input  logic            slot_ivb_read,
  input  logic            slot_ivb_buf,
  input  logic [7:0]      slot_ivb_addr,
  input  logic            slot_a_reg_read,
  input  logic            slot_b_reg_read,
  input  logic            slot_dest_check,
  input  logic            slot_fmt_first,
  input  logic            slot_newton_first,
  input  logic [2:0]      slot_a_kind,
  input  logic [4:0]      slot_a_reg,
  input  logic            slot_a_block_exp,
  input  logic [1:0]      slot_b_kind,
  input  logic [4:0]      slot_b_reg,
  input  logic            slot_ivb_half,
  input  logic            slot_negate,
  input  logic            slot_first,
  input  logic            slot_last,
  input  logic [2:0]      slot_wb_mode,
  input  logic [2:0]      slot_dest_type,
  input  logic [7:0]      slot_dest_addr,
  input  logic [1:0]      slot_newton_op,
  input  logic            slot_fsel,
  input  logic            slot_accumulate,
  input  logic [1:0]      slot_emit_count,
  input  logic            slot_emit_two_sided,
  output logic            slot_issue,

  // bank and buffer reads at R0
  output logic            mtx_ren,
  output logic [7:0]      mtx_raddr,
  output logic            lgt_ren,
  output logic [7:0]      lgt_raddr,
  output logic            scr_ren,
  output logic [7:0]      scr_raddr,
  output logic            ivb_ren,
  output logic            ivb_rbuf,
  output logic [7:0]      ivb_raddr,

  // lane controls at R2
  output logic            op_valid,
  output logic [2:0]      op_a_kind,
  output logic [4:0]      op_a_reg,
  output logic            op_a_block_exp,
  output logic            op_exp_load,
  output logic [1:0]      op_b_kind,
  output logic [4:0]      op_b_reg,
  // lane 1 reads through copies of the register addresses
  output logic [4:0]      op_a_reg_copy,
  output logic [4:0]      op_b_reg_copy,
  output logic            op_ivb_buf,
  output logic            op_ivb_half,
  output logic            op_negate,
  output logic            op_first,
  output logic            op_last,
  output logic [2:0]      op_wb_mode,
  output logic [2:0]      op_dest_type,
  output logic [7:0]      op_dest_addr,
  output logic [1:0]      op_newton_op,
  output logic            op_fsel,
  output logic            op_clr_scan,
  output logic            op_accumulate,

  // releases
  input  logic            sb_release,
  input  logic [4:0]      sb_release_reg,
  input  logic [1:0]      nt_rsp_valid,
  input  logic [1:0][4:0] nt_rsp_dest,

  // formatter
  output logic            emit_valid,
  output logic [1:0]      emit_count,
  output logic            emit_two_sided,
  input  logic            emit_ready,
  input  logic            fmt_busy,

  // state for idle and clock gating
  output logic            pipe_busy,
  output logic            newton_idle,
  output logic            emit_pending,
  output logic            staging_busy
);

  localparam logic [2:0] DEST_REG    = 3'd0;
  localparam logic [2:0] DEST_NEWTON = 3'd1;
  localparam logic [2:0] DEST_FMT    = 3'd2;
  localparam logic [2:0] DEST_MTX    = 3'd4;
  localparam logic [2:0] DEST_LGT    = 3'd5;
  localparam logic [2:0] DEST_SCR    = 3'd6;

  logic [31:0] reg_busy;
  logic        newton_full;
  logic        bank_busy;
  logic        emit_armed;
  logic        emit_held;
  logic        emit_waiting;

  assign emit_waiting = emit_armed | emit_held;

  // interlocks
  logic bank_read;
  logic stall;

  assign bank_read = slot_mtx_read | slot_lgt_read | slot_scr_read;

  assign stall = (slot_a_reg_read & reg_busy[slot_a_reg])
               | (slot_b_reg_read & reg_busy[slot_b_reg])
               | (slot_dest_check & reg_busy[slot_dest_addr[4:0]])
               | (bank_read & bank_busy)
               | (slot_fmt_first & (fmt_busy | emit_waiting))
               | (slot_newton_first & newton_full)
               | (slot_emit & emit_waiting)
               | (slot_sync & (pipe_busy | ~newton_idle));

  assign slot_issue = slot_valid & ~stall;

  // reads at R0
  assign mtx_ren   = slot_issue & slot_mtx_read;
  assign mtx_raddr = slot_bank_addr;
  assign lgt_ren   = slot_issue & slot_lgt_read;
  assign lgt_raddr = slot_bank_addr;
  assign scr_ren   = slot_issue & slot_scr_read;
  assign scr_raddr = slot_bank_addr;
  assign ivb_ren   = slot_issue & slot_ivb_read;
  assign ivb_rbuf  = slot_ivb_buf;
  assign ivb_raddr = slot_ivb_addr;

  // results entering the pipeline
  logic result_issue;
  logic op_issue;
  logic reg_issue;
  logic newton_issue;
  logic bank_issue;
  logic staging_issue;

  assign result_issue  = slot_issue & slot_mac & slot_last;
  assign op_issue      = slot_issue & (slot_mac | slot_exp | slot_clr_scan);
  assign reg_issue     = result_issue & (slot_dest_type == DEST_REG);
  assign newton_issue  = result_issue & (slot_dest_type == DEST_NEWTON);
  assign bank_issue    = result_issue & ((slot_dest_type == DEST_MTX) | (slot_dest_type == DEST_LGT) | (slot_dest_type == DEST_SCR));
  assign staging_issue = result_issue & (slot_dest_type == DEST_FMT);

  tnl_sequencer_scoreboard #(
    .LANES (LANES)
  ) u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_issue       (op_issue),
    .reg_issue      (reg_issue),
    .newton_issue   (newton_issue),
    .bank_issue     (bank_issue),
    .staging_issue  (staging_issue),
    .dest_reg       (slot_dest_addr[4:0]),
    .sb_release     (sb_release),
    .sb_release_reg (sb_release_reg),
    .nt_rsp_valid   (nt_rsp_valid),
    .nt_rsp_dest    (nt_rsp_dest),
    .reg_busy       (reg_busy),
    .newton_full    (newton_full),
    .newton_idle    (newton_idle),
    .bank_busy      (bank_busy),
    .staging_busy   (staging_busy),
    .pipe_busy      (pipe_busy)
  );

  // R1
  logic       r1_mac;
  logic       r1_exp;
  logic       r1_clr_scan;
  logic [2:0] r1_a_kind;
  logic [4:0] r1_a_reg;
  logic       r1_a_block_exp;
  logic [1:0] r1_b_kind;
  logic [4:0] r1_b_reg;
  logic       r1_ivb_buf;
  logic       r1_ivb_half;
  logic       r1_negate;
  logic       r1_first;
  logic       r1_last;
  logic [2:0] r1_wb_mode;
  logic [2:0] r1_dest_type;
  logic [7:0] r1_dest_addr;
  logic [1:0] r1_newton_op;
  logic       r1_fsel;
  logic       r1_accumulate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_mac      <= 1'b0;
      r1_exp      <= 1'b0;
      r1_clr_scan <= 1'b0;
    end else begin
      r1_mac      <= slot_issue & slot_mac;
      r1_exp      <= slot_issue & slot_exp;
      r1_clr_scan <= slot_issue & slot_clr_scan;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_a_kind      <= '0;
      r1_a_reg       <= '0;
      r1_a_block_exp <= 1'b0;
      r1_b_kind      <= '0;
      r1_b_reg       <= '0;
      r1_ivb_buf     <= 1'b0;
      r1_ivb_half    <= 1'b0;
      r1_negate      <= 1'b0;
      r1_first       <= 1'b0;
      r1_last        <= 1'b0;
      r1_wb_mode     <= '0;
      r1_dest_type   <= '0;
      r1_dest_addr   <= '0;
      r1_newton_op   <= '0;
      r1_fsel        <= 1'b0;
      r1_accumulate  <= 1'b0;
    end else if (op_issue) begin
      r1_a_kind      <= slot_a_kind;
      r1_a_reg       <= slot_a_reg;
      r1_a_block_exp <= slot_a_block_exp;
      r1_b_kind      <= slot_b_kind;
      r1_b_reg       <= slot_b_reg;
      r1_ivb_buf     <= slot_ivb_buf;
      r1_ivb_half    <= slot_ivb_half;
      r1_negate      <= slot_negate;
      r1_first       <= slot_first;
      r1_last        <= slot_last;
      r1_wb_mode     <= slot_wb_mode;
      r1_dest_type   <= slot_dest_type;
      r1_dest_addr   <= slot_dest_addr;
      r1_newton_op   <= slot_newton_op;
      r1_fsel        <= slot_fsel;
      r1_accumulate  <= slot_accumulate;
    end
  end

  // R2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid    <= 1'b0;
      op_exp_load <= 1'b0;
      op_clr_scan <= 1'b0;
    end else begin
      op_valid    <= r1_mac;
      op_exp_load <= r1_exp;
      op_clr_scan <= r1_clr_scan;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_a_kind      <= '0;
      op_a_reg       <= '0;
      op_a_reg_copy  <= '0;
      op_a_block_exp <= 1'b0;
      op_b_kind      <= '0;
      op_b_reg       <= '0;
      op_b_reg_copy  <= '0;
      op_ivb_buf     <= 1'b0;
      op_ivb_half    <= 1'b0;
      op_negate      <= 1'b0;
      op_first       <= 1'b0;
      op_last        <= 1'b0;
      op_wb_mode     <= '0;
      op_dest_type   <= '0;
      op_dest_addr   <= '0;
      op_newton_op   <= '0;
      op_fsel        <= 1'b0;
      op_accumulate  <= 1'b0;
    end else if (r1_mac | r1_exp | r1_clr_scan) begin
      op_a_kind      <= r1_a_kind;
      op_a_reg       <= r1_a_reg;
      op_a_reg_copy  <= r1_a_reg;
      op_a_block_exp <= r1_a_block_exp;
      op_b_kind      <= r1_b_kind;
      op_b_reg       <= r1_b_reg;
      op_b_reg_copy  <= r1_b_reg;
      op_ivb_buf     <= r1_ivb_buf;
      op_ivb_half    <= r1_ivb_half;
      op_negate      <= r1_negate;
      op_first       <= r1_first;
      op_last        <= r1_last;
      op_wb_mode     <= r1_wb_mode;
      op_dest_type   <= r1_dest_type;
      op_dest_addr   <= r1_dest_addr;
      op_newton_op   <= r1_newton_op;
      op_fsel        <= r1_fsel;
      op_accumulate  <= r1_accumulate;
    end
  end

  // formatter hand-over
  logic emit_issue;
  logic emit_go;
  logic emit_taken;

  assign emit_issue = slot_issue & slot_emit;
  assign emit_go    = (emit_issue | emit_armed) & ~staging_busy;
  assign emit_taken = emit_valid & emit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_armed     <= 1'b0;
      emit_held      <= 1'b0;
      emit_count     <= '0;
      emit_two_sided <= 1'b0;
    end else begin
      emit_armed <= (emit_issue | emit_armed) & staging_busy;
      emit_held  <= emit_go | (emit_held & ~emit_taken);
      if (emit_issue) begin
        emit_count     <= slot_emit_count;
        emit_two_sided <= slot_emit_two_sided;
      end
    end
  end

  // a stopped clock must not let the formatter take the same vertices twice
  assign emit_valid   = emit_held & clk_en;
  assign emit_pending = (slot_valid & slot_emit) | emit_waiting;

endmodule
