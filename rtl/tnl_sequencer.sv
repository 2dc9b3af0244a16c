// Microcoded sequencer of the two MAC lanes. Jobs from the decoder start a
// program from the entry table, once per vertex pair for a vertex buffer. Words
// are fetched ahead from the microcode store or the routine ROM into a control
// stage that expands each VMAC into one MAC cycle per clock, and an issue stage
// holds each cycle back until the registers, banks and staging it touches are
// ready.
module tnl_sequencer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        clk_en,

  // jobs from the decoder
  input  logic        job_valid,
  input  logic [1:0]  job_kind,
  input  logic        job_buffer,
  input  logic [5:0]  job_count,
  output logic        job_ready,
  output logic        seq_idle,

  // configuration state
  input  logic        lighting_en,
  input  logic [7:0]  light_en,
  input  logic [7:0]  light_dir,
  input  logic        two_sided,
  input  logic [3:0]  mv_level,
  input  logic        p_level,
  input  logic [31:0] entry_table,

  // microcode store
  output logic        uc_en,
  output logic [5:0]  uc_addr,
  input  logic [63:0] uc_rdata,

  // bank and buffer reads at R0
  output logic        mtx_ren,
  output logic [7:0]  mtx_raddr,
  output logic        lgt_ren,
  output logic [7:0]  lgt_raddr,
  output logic        scr_ren,
  output logic [7:0]  scr_raddr,
  output logic        ivb_ren,
  output logic        ivb_rbuf,
  output logic [7:0]  ivb_raddr,

  // lane control at R2
  output logic        op_valid,
  output logic [2:0]  op_a_kind,
  output logic [4:0]  op_a_reg,
  output logic        op_a_block_exp,
  output logic        op_exp_load,
  output logic [1:0]  op_b_kind,
  output logic [4:0]  op_b_reg,
  output logic [4:0]  op_a_reg_copy,
  output logic [4:0]  op_b_reg_copy,
  output logic        op_ivb_buf,
  output logic        op_ivb_half,
  output logic        op_negate,
  output logic        op_first,
  output logic        op_last,
  output logic [2:0]  op_wb_mode,
  output logic [2:0]  op_dest_type,
  output logic [7:0]  op_dest_addr,
  output logic [1:0]  op_newton_op,
  output logic        op_fsel,
  output logic        op_clr_scan,
  output logic        op_accumulate,

  // scoreboard release
  input  logic        sb_release,
  input  logic [4:0]  sb_release_reg,
  input  logic [1:0]       nt_rsp_valid,
  input  logic [1:0][4:0]  nt_rsp_dest,

  // formatter
  output logic        emit_valid,
  output logic [1:0]  emit_count,
  output logic        emit_two_sided,
  input  logic        emit_ready,
  input  logic        fmt_busy,

  // activity for the root clock gates
  input  logic        fifo_rd_valid,
  input  logic        fifo_rd_flush,
  input  logic        decoder_active,
  input  logic        lane_active,
  input  logic        newton_busy,
  input  logic        formatter_active,
  output logic        cg_en_decoder,
  output logic        cg_en_sequencer,
  output logic        cg_en_lanes,
  output logic        cg_en_newton,
  output logic        cg_en_formatter
);

  localparam int STEP = (LANES == 1) ? 1 : 2;

  // fetch
  logic        restart;
  logic        job_taken;
  logic        job_vertices;
  logic        job_waiting;
  logic [7:0]  job_entry;
  logic        job_prefetched;
  logic        head_valid;
  logic [63:0] head_word;
  logic [2:0]  head_light;
  logic        head_take;
  logic        rom_en;
  logic [7:0]  rom_addr;
  logic [63:0] rom_rdata;

  assign job_vertices = job_kind == 2'd0;
  assign job_waiting  = job_valid & job_vertices;

  tnl_sequencer_fetch #(
    .STEP (STEP)
  ) u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (restart),
    .job_taken      (job_taken),
    .job_waiting    (job_waiting),
    .job_entry      (job_entry),
    .job_repeat     (job_vertices),
    .job_count      (job_count),
    .job_prefetched (job_prefetched),
    .lighting_en    (lighting_en),
    .light_en       (light_en),
    .light_dir      (light_dir),
    .two_sided      (two_sided),
    .uc_en          (uc_en),
    .uc_addr        (uc_addr),
    .uc_rdata       (uc_rdata),
    .rom_en         (rom_en),
    .rom_addr       (rom_addr),
    .rom_rdata      (rom_rdata),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_light     (head_light),
    .head_take      (head_take)
  );

  // routine ROM
  // The address and the data are both registered, so a ROM word arrives two
  // cycles after its read and stays until the next one, like the store's.
  logic        rom_pending;
  logic [7:0]  rom_address;
  logic [63:0] rom_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rom_pending <= 1'b0;
      rom_address <= '0;
      rom_rdata   <= '0;
    end else begin
      rom_pending <= rom_en;
      if (rom_en) begin
        rom_address <= rom_addr;
      end
      if (rom_pending) begin
        rom_rdata <= rom_word;
      end
    end
  end

  tnl_sequencer_rom u_rom (
    .address (rom_address),
    .data    (rom_word)
  );

  // control stage
  logic        job_active;
  logic        word_valid;
  logic        slot_valid;
  logic        slot_mac;
  logic        slot_exp;
  logic        slot_clr_scan;
  logic        slot_emit;
  logic        slot_sync;
  logic        slot_mtx_read;
  logic        slot_lgt_read;
  logic        slot_scr_read;
  logic [7:0]  slot_bank_addr;
  logic        slot_ivb_read;
  logic        slot_ivb_buf;
  logic [7:0]  slot_ivb_addr;
  logic        slot_a_reg_read;
  logic        slot_b_reg_read;
  logic        slot_dest_check;
  logic        slot_fmt_first;
  logic        slot_newton_first;
  logic [2:0]  slot_a_kind;
  logic [4:0]  slot_a_reg;
  logic        slot_a_block_exp;
  logic [1:0]  slot_b_kind;
  logic [4:0]  slot_b_reg;
  logic        slot_ivb_half;
  logic        slot_negate;
  logic        slot_first;
  logic        slot_last;
  logic [2:0]  slot_wb_mode;
  logic [2:0]  slot_dest_type;
  logic [7:0]  slot_dest_addr;
  logic [1:0]  slot_newton_op;
  logic        slot_fsel;
  logic        slot_accumulate;
  logic [1:0]  slot_emit_count;
  logic        slot_emit_two_sided;
  logic        slot_issue;

  tnl_sequencer_control #(
    .LANES (LANES)
  ) u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clk_en              (clk_en),
    .job_valid           (job_valid),
    .job_kind            (job_kind),
    .job_buffer          (job_buffer),
    .job_count           (job_count),
    .job_ready           (job_ready),
    .job_active          (job_active),
    .lighting_en         (lighting_en),
    .two_sided           (two_sided),
    .mv_level            (mv_level),
    .p_level             (p_level),
    .entry_table         (entry_table),
    .restart             (restart),
    .job_taken           (job_taken),
    .job_entry           (job_entry),
    .job_prefetched      (job_prefetched),
    .head_valid          (head_valid),
    .head_word           (head_word),
    .head_light          (head_light),
    .head_take           (head_take),
    .word_valid          (word_valid),
    .slot_valid          (slot_valid),
    .slot_mac            (slot_mac),
    .slot_exp            (slot_exp),
    .slot_clr_scan       (slot_clr_scan),
    .slot_emit           (slot_emit),
    .slot_sync           (slot_sync),
    .slot_mtx_read       (slot_mtx_read),
    .slot_lgt_read       (slot_lgt_read),
    .slot_scr_read       (slot_scr_read),
    .slot_bank_addr      (slot_bank_addr),
    .slot_ivb_read       (slot_ivb_read),
    .slot_ivb_buf        (slot_ivb_buf),
    .slot_ivb_addr       (slot_ivb_addr),
    .slot_a_reg_read     (slot_a_reg_read),
    .slot_b_reg_read     (slot_b_reg_read),
    .slot_dest_check     (slot_dest_check),
    .slot_fmt_first      (slot_fmt_first),
    .slot_newton_first   (slot_newton_first),
    .slot_a_kind         (slot_a_kind),
    .slot_a_reg          (slot_a_reg),
    .slot_a_block_exp    (slot_a_block_exp),
    .slot_b_kind         (slot_b_kind),
    .slot_b_reg          (slot_b_reg),
    .slot_ivb_half       (slot_ivb_half),
    .slot_negate         (slot_negate),
    .slot_first          (slot_first),
    .slot_last           (slot_last),
    .slot_wb_mode        (slot_wb_mode),
    .slot_dest_type      (slot_dest_type),
    .slot_dest_addr      (slot_dest_addr),
    .slot_newton_op      (slot_newton_op),
    .slot_fsel           (slot_fsel),
    .slot_accumulate     (slot_accumulate),
    .slot_emit_count     (slot_emit_count),
    .slot_emit_two_sided (slot_emit_two_sided),
    .slot_issue          (slot_issue)
  );

  // issue stage
  logic pipe_busy;
  logic newton_idle;
  logic emit_pending;
  logic staging_busy;

  tnl_sequencer_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clk_en              (clk_en),
    .slot_valid          (slot_valid),
    .slot_mac            (slot_mac),
    .slot_exp            (slot_exp),
    .slot_clr_scan       (slot_clr_scan),
    .slot_emit           (slot_emit),
    .slot_sync           (slot_sync),
    .slot_mtx_read       (slot_mtx_read),
    .slot_lgt_read       (slot_lgt_read),
    .slot_scr_read       (slot_scr_read),
    .slot_bank_addr      (slot_bank_addr),
    .slot_ivb_read       (slot_ivb_read),
    .slot_ivb_buf        (slot_ivb_buf),
    .slot_ivb_addr       (slot_ivb_addr),
    .slot_a_reg_read     (slot_a_reg_read),
    .slot_b_reg_read     (slot_b_reg_read),
    .slot_dest_check     (slot_dest_check),
    .slot_fmt_first      (slot_fmt_first),
    .slot_newton_first   (slot_newton_first),
    .slot_a_kind         (slot_a_kind),
    .slot_a_reg          (slot_a_reg),
    .slot_a_block_exp    (slot_a_block_exp),
    .slot_b_kind         (slot_b_kind),
    .slot_b_reg          (slot_b_reg),
    .slot_ivb_half       (slot_ivb_half),
    .slot_negate         (slot_negate),
    .slot_first          (slot_first),
    .slot_last           (slot_last),
    .slot_wb_mode        (slot_wb_mode),
    .slot_dest_type      (slot_dest_type),
    .slot_dest_addr      (slot_dest_addr),
    .slot_newton_op      (slot_newton_op),
    .slot_fsel           (slot_fsel),
    .slot_accumulate     (slot_accumulate),
    .slot_emit_count     (slot_emit_count),
    .slot_emit_two_sided (slot_emit_two_sided),
    .slot_issue          (slot_issue),
    .mtx_ren             (mtx_ren),
    .mtx_raddr           (mtx_raddr),
    .lgt_ren             (lgt_ren),
    .lgt_raddr           (lgt_raddr),
    .scr_ren             (scr_ren),
    .scr_raddr           (scr_raddr),
    .ivb_ren             (ivb_ren),
    .ivb_rbuf            (ivb_rbuf),
    .ivb_raddr           (ivb_raddr),
    .op_valid            (op_valid),
    .op_a_kind           (op_a_kind),
    .op_a_reg            (op_a_reg),
    .op_a_block_exp      (op_a_block_exp),
    .op_exp_load         (op_exp_load),
    .op_b_kind           (op_b_kind),
    .op_b_reg            (op_b_reg),
    .op_a_reg_copy       (op_a_reg_copy),
    .op_b_reg_copy       (op_b_reg_copy),
    .op_ivb_buf          (op_ivb_buf),
    .op_ivb_half         (op_ivb_half),
    .op_negate           (op_negate),
    .op_first            (op_first),
    .op_last             (op_last),
    .op_wb_mode          (op_wb_mode),
    .op_dest_type        (op_dest_type),
    .op_dest_addr        (op_dest_addr),
    .op_newton_op        (op_newton_op),
    .op_fsel             (op_fsel),
    .op_clr_scan         (op_clr_scan),
    .op_accumulate       (op_accumulate),
    .sb_release          (sb_release),
    .sb_release_reg      (sb_release_reg),
    .nt_rsp_valid        (nt_rsp_valid),
    .nt_rsp_dest         (nt_rsp_dest),
    .emit_valid          (emit_valid),
    .emit_count          (emit_count),
    .emit_two_sided      (emit_two_sided),
    .emit_ready          (emit_ready),
    .fmt_busy            (fmt_busy),
    .pipe_busy           (pipe_busy),
    .newton_idle         (newton_idle),
    .emit_pending        (emit_pending),
    .staging_busy        (staging_busy)
  );

  // idle and activity
  logic sequencer_busy;
  logic in_flight;

  assign sequencer_busy = job_active | job_prefetched | word_valid | slot_valid;
  assign in_flight      = pipe_busy | ~newton_idle;
  assign seq_idle       = ~sequencer_busy & ~in_flight & ~emit_pending;

  tnl_clock_control u_clock_control (
    .free_clk         (free_clk),
    .rst_n            (rst_n),
    .fifo_rd_valid    (fifo_rd_valid),
    .fifo_rd_flush    (fifo_rd_flush),
    .decoder_active   (decoder_active),
    .job_valid        (job_valid),
    .sequencer_busy   (sequencer_busy),
    .in_flight        (in_flight),
    .emit_pending     (emit_pending),
    .staging_busy     (staging_busy),
    .lane_active      (lane_active),
    .newton_busy      (newton_busy),
    .formatter_active (formatter_active),
    .cg_en_decoder    (cg_en_decoder),
    .cg_en_sequencer  (cg_en_sequencer),
    .cg_en_lanes      (cg_en_lanes),
    .cg_en_newton     (cg_en_newton),
    .cg_en_formatter  (cg_en_formatter)
  );

endmodule
