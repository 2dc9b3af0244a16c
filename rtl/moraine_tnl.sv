// Moraine-TnL: fixed-point transform and lighting engine. The top level holds
// the reset synchronizers, the unit root clock gates, the eleven SRAM wrappers
// and the bank port multiplexers; each unit lives in its own module.
module moraine_tnl #(
  parameter int LANES = 2
) (
  // west edge
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic [63:0]  pkt_data,
  input  logic         pkt_valid,
  output logic         pkt_ready,

  // east edge
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [127:0] vtx_data,
  output logic         vtx_valid,
  input  logic         vtx_ready,

  // south edge
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // reset synchronizers
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  tnl_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  tnl_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_sync_n)
  );

  // unit root clock gates
  logic cg_en_decoder;
  logic cg_en_sequencer;
  logic cg_en_lanes;
  logic cg_en_newton;
  logic cg_en_formatter;
  logic clk_decoder;
  logic clk_sequencer;
  logic clk_lane0;
  logic clk_lane1;
  logic clk_newton;
  logic clk_formatter;

  tnl_clock_gate u_cg_decoder (
    .clk     (core_clk),
    .en      (cg_en_decoder),
    .test_en (scan_en),
    .gclk    (clk_decoder)
  );

  tnl_clock_gate u_cg_sequencer (
    .clk     (core_clk),
    .en      (cg_en_sequencer),
    .test_en (scan_en),
    .gclk    (clk_sequencer)
  );

  tnl_clock_gate u_cg_lane0 (
    .clk     (core_clk),
    .en      (cg_en_lanes),
    .test_en (scan_en),
    .gclk    (clk_lane0)
  );

  tnl_clock_gate u_cg_newton (
    .clk     (core_clk),
    .en      (cg_en_newton),
    .test_en (scan_en),
    .gclk    (clk_newton)
  );

  tnl_clock_gate u_cg_formatter (
    .clk     (core_clk),
    .en      (cg_en_formatter),
    .test_en (scan_en),
    .gclk    (clk_formatter)
  );

  // FIFO to decoder
  logic        fifo_rd_valid;
  logic [63:0] fifo_rd_data;
  logic        fifo_rd_take;
  logic        fifo_rd_flush;

  tnl_fifo u_fifo (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .pkt_data          (pkt_data),
    .pkt_valid         (pkt_valid),
    .pkt_ready         (pkt_ready),
    .rd_valid          (fifo_rd_valid),
    .rd_data           (fifo_rd_data),
    .rd_take           (fifo_rd_take),
    .rd_flush          (fifo_rd_flush)
  );

  // decoder outputs
  logic        job_valid;
  logic [1:0]  job_kind;
  logic        job_buffer;
  logic [5:0]  job_count;
  logic        job_ready;
  logic        seq_idle;
  logic        decoder_active;
  logic        lighting_en;
  logic [7:0]  light_en;
  logic [7:0]  light_dir;
  logic        two_sided;
  logic [3:0]  mv_level;
  logic        p_level;
  logic [31:0] entry_table;
  logic        cfg_own;
  logic        dec_mtx_en;
  logic        dec_mtx_we;
  logic [7:0]  dec_mtx_addr;
  logic [31:0] dec_mtx_wdata;
  logic        dec_lgt_en;
  logic        dec_lgt_we;
  logic [7:0]  dec_lgt_addr;
  logic [31:0] dec_lgt_wdata;
  logic [1:0]  dec_scr_en;
  logic        dec_scr_we;
  logic [7:0]  dec_scr_addr;
  logic [31:0] dec_scr_wdata;
  logic        dec_ivb_we;
  logic        dec_ivb_sel;
  logic [7:0]  dec_ivb_addr;
  logic [63:0] dec_ivb_wdata;
  logic [63:0] dec_ivb_wmask;
  logic        dec_uc_we;
  logic [5:0]  dec_uc_addr;
  logic [63:0] dec_uc_wdata;

  // bank read data, lane 0 copy feeds the decoder's copy engine
  logic [31:0] mtx_rdata [2];
  logic [31:0] lgt_rdata [2];
  logic [31:0] scr_rdata [2];
  logic [63:0] ivb_rdata [2];
  logic [63:0] uc_rdata;

  tnl_decoder u_decoder (
    .clk          (clk_decoder),
    .rst_n        (core_rst_sync_n),
    .clk_en       (cg_en_decoder),
    .rd_valid     (fifo_rd_valid),
    .rd_data      (fifo_rd_data),
    .rd_take      (fifo_rd_take),
    .rd_flush     (fifo_rd_flush),
    .job_valid    (job_valid),
    .job_kind     (job_kind),
    .job_buffer   (job_buffer),
    .job_count    (job_count),
    .job_ready    (job_ready),
    .seq_idle     (seq_idle),
    .active       (decoder_active),
    .lighting_en  (lighting_en),
    .light_en     (light_en),
    .light_dir    (light_dir),
    .two_sided    (two_sided),
    .mv_level     (mv_level),
    .p_level      (p_level),
    .entry_table  (entry_table),
    .cfg_own      (cfg_own),
    .mtx_en       (dec_mtx_en),
    .mtx_we       (dec_mtx_we),
    .mtx_addr     (dec_mtx_addr),
    .mtx_wdata    (dec_mtx_wdata),
    .mtx_rdata    (mtx_rdata[0]),
    .lgt_en       (dec_lgt_en),
    .lgt_we       (dec_lgt_we),
    .lgt_addr     (dec_lgt_addr),
    .lgt_wdata    (dec_lgt_wdata),
    .scr_en       (dec_scr_en),
    .scr_we       (dec_scr_we),
    .scr_addr     (dec_scr_addr),
    .scr_wdata    (dec_scr_wdata),
    .scr0_rdata   (scr_rdata[0]),
    .scr1_rdata   (scr_rdata[1]),
    .ivb_we       (dec_ivb_we),
    .ivb_sel      (dec_ivb_sel),
    .ivb_addr     (dec_ivb_addr),
    .ivb_wdata    (dec_ivb_wdata),
    .ivb_wmask    (dec_ivb_wmask),
    .uc_we        (dec_uc_we),
    .uc_addr      (dec_uc_addr),
    .uc_wdata     (dec_uc_wdata)
  );

  // sequencer outputs
  logic        seq_uc_en;
  logic [5:0]  seq_uc_addr;
  logic        seq_mtx_ren;
  logic [7:0]  seq_mtx_raddr;
  logic        seq_lgt_ren;
  logic [7:0]  seq_lgt_raddr;
  logic        seq_scr_ren;
  logic [7:0]  seq_scr_raddr;
  logic        seq_ivb_ren;
  logic        seq_ivb_rbuf;
  logic [7:0]  seq_ivb_raddr;
  logic        op_valid;
  logic [2:0]  op_a_kind;
  logic [4:0]  op_a_reg;
  logic        op_a_block_exp;
  logic        op_exp_load;
  logic [1:0]  op_b_kind;
  logic [4:0]  op_b_reg;
  logic [4:0]  op_a_reg_copy;
  logic [4:0]  op_b_reg_copy;
  logic        op_ivb_buf;
  logic        op_ivb_half;
  logic        op_negate;
  logic        op_first;
  logic        op_last;
  logic [2:0]  op_wb_mode;
  logic [2:0]  op_dest_type;
  logic [7:0]  op_dest_addr;
  logic [1:0]  op_newton_op;
  logic        op_fsel;
  logic        op_clr_scan;
  logic        op_accumulate;
  logic        emit_valid;
  logic [1:0]  emit_count;
  logic        emit_two_sided;
  logic        emit_ready;
  logic        fmt_busy;
  logic        formatter_active;

  // lane outputs
  logic [1:0]       lane_bank_we;
  logic [1:0][1:0]  lane_bank_sel;
  logic [1:0][7:0]  lane_bank_addr;
  logic [1:0][31:0] lane_bank_wdata;
  logic [1:0]       stg_we;
  logic [1:0][3:0]  stg_slot;
  logic [1:0][31:0] stg_data;
  logic [1:0]       nt_req_valid;
  logic [1:0][1:0]  nt_req_op;
  logic [1:0][63:0] nt_req_x;
  logic [1:0][8:0]  nt_req_q;
  logic [1:0][4:0]  nt_req_dest;
  logic [1:0]       nt_rsp_valid;
  logic [1:0][4:0]  nt_rsp_dest;
  logic [1:0][31:0] nt_rsp_mant;
  logic [1:0][7:0]  nt_rsp_exp;
  logic             newton_busy;
  logic [1:0]       sb_release;
  logic [1:0][4:0]  sb_release_reg;
  logic [1:0]       lane_active;

  tnl_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk_sequencer),
    .free_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .clk_en           (cg_en_sequencer),
    .job_valid        (job_valid),
    .job_kind         (job_kind),
    .job_buffer       (job_buffer),
    .job_count        (job_count),
    .job_ready        (job_ready),
    .seq_idle         (seq_idle),
    .lighting_en      (lighting_en),
    .light_en         (light_en),
    .light_dir        (light_dir),
    .two_sided        (two_sided),
    .mv_level         (mv_level),
    .p_level          (p_level),
    .entry_table      (entry_table),
    .uc_en            (seq_uc_en),
    .uc_addr          (seq_uc_addr),
    .uc_rdata         (uc_rdata),
    .mtx_ren          (seq_mtx_ren),
    .mtx_raddr        (seq_mtx_raddr),
    .lgt_ren          (seq_lgt_ren),
    .lgt_raddr        (seq_lgt_raddr),
    .scr_ren          (seq_scr_ren),
    .scr_raddr        (seq_scr_raddr),
    .ivb_ren          (seq_ivb_ren),
    .ivb_rbuf         (seq_ivb_rbuf),
    .ivb_raddr        (seq_ivb_raddr),
    .op_valid         (op_valid),
    .op_a_kind        (op_a_kind),
    .op_a_reg         (op_a_reg),
    .op_a_block_exp   (op_a_block_exp),
    .op_exp_load      (op_exp_load),
    .op_b_kind        (op_b_kind),
    .op_b_reg         (op_b_reg),
    .op_a_reg_copy    (op_a_reg_copy),
    .op_b_reg_copy    (op_b_reg_copy),
    .op_ivb_buf       (op_ivb_buf),
    .op_ivb_half      (op_ivb_half),
    .op_negate        (op_negate),
    .op_first         (op_first),
    .op_last          (op_last),
    .op_wb_mode       (op_wb_mode),
    .op_dest_type     (op_dest_type),
    .op_dest_addr     (op_dest_addr),
    .op_newton_op     (op_newton_op),
    .op_fsel          (op_fsel),
    .op_clr_scan      (op_clr_scan),
    .op_accumulate    (op_accumulate),
    .sb_release       (sb_release[0]),
    .sb_release_reg   (sb_release_reg[0]),
    .nt_rsp_valid     (nt_rsp_valid),
    .nt_rsp_dest      (nt_rsp_dest),
    .emit_valid       (emit_valid),
    .emit_count       (emit_count),
    .emit_two_sided   (emit_two_sided),
    .emit_ready       (emit_ready),
    .fmt_busy         (fmt_busy),
    .fifo_rd_valid    (fifo_rd_valid),
    .fifo_rd_flush    (fifo_rd_flush),
    .decoder_active   (decoder_active),
    .lane_active      (|lane_active),
    .newton_busy      (newton_busy),
    .formatter_active (formatter_active),
    .cg_en_decoder    (cg_en_decoder),
    .cg_en_sequencer  (cg_en_sequencer),
    .cg_en_lanes      (cg_en_lanes),
    .cg_en_newton     (cg_en_newton),
    .cg_en_formatter  (cg_en_formatter)
  );

  // microcode store
  tnl_sram #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64)
  ) u_ucode (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .en      (dec_uc_we | seq_uc_en),
    .we      (dec_uc_we),
    .addr    (dec_uc_we ? dec_uc_addr : seq_uc_addr),
    .wdata   (dec_uc_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (uc_rdata)
  );

  // input vertex buffers: the decoder fills one while the lanes drain the other
  logic [1:0] ivb_dec_hit;
  logic [1:0] ivb_seq_hit;

  assign ivb_dec_hit[0] = dec_ivb_we & ~dec_ivb_sel;
  assign ivb_dec_hit[1] = dec_ivb_we & dec_ivb_sel;
  assign ivb_seq_hit[0] = seq_ivb_ren & ~seq_ivb_rbuf;
  assign ivb_seq_hit[1] = seq_ivb_ren & seq_ivb_rbuf;

  tnl_sram #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64)
  ) u_ivb0 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .en      (ivb_dec_hit[0] | ivb_seq_hit[0]),
    .we      (ivb_dec_hit[0]),
    .addr    (ivb_dec_hit[0] ? dec_ivb_addr : seq_ivb_raddr),
    .wdata   (dec_ivb_wdata),
    .wmask   (dec_ivb_wmask),
    .rdata   (ivb_rdata[0])
  );

  tnl_sram #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64)
  ) u_ivb1 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .en      (ivb_dec_hit[1] | ivb_seq_hit[1]),
    .we      (ivb_dec_hit[1]),
    .addr    (ivb_dec_hit[1] ? dec_ivb_addr : seq_ivb_raddr),
    .wdata   (dec_ivb_wdata),
    .wmask   (dec_ivb_wmask),
    .rdata   (ivb_rdata[1])
  );

  logic [63:0] lane_ivb_rdata;
  assign lane_ivb_rdata = op_ivb_buf ? ivb_rdata[1] : ivb_rdata[0];

  // Newton unit
  tnl_newton u_newton (
    .clk       (clk_newton),
    .rst_n     (core_rst_sync_n),
    .req_valid (nt_req_valid),
    .req_op    (nt_req_op),
    .req_x     (nt_req_x),
    .req_q     (nt_req_q),
    .req_dest  (nt_req_dest),
    .rsp_valid (nt_rsp_valid),
    .rsp_dest  (nt_rsp_dest),
    .rsp_mant  (nt_rsp_mant),
    .rsp_exp   (nt_rsp_exp),
    .busy      (newton_busy)
  );

  // The lanes keep 24 register words. The assembler and the lane model hold
  // the same count, so all three change together.
  localparam int LANE_REGISTERS = 20;

  // lane 0 and its banks
  tnl_lane #(
    .LANE      (0),
    .REGISTERS (LANE_REGISTERS)
  ) u_lane0 (
    .clk            (clk_lane0),
    .rst_n          (core_rst_sync_n),
    .op_valid       (op_valid),
    .op_a_kind      (op_a_kind),
    .op_a_reg       (op_a_reg),
    .op_a_block_exp (op_a_block_exp),
    .op_exp_load    (op_exp_load),
    .op_b_kind      (op_b_kind),
    .op_b_reg       (op_b_reg),
    .op_ivb_half    (op_ivb_half),
    .op_negate      (op_negate),
    .op_first       (op_first),
    .op_last        (op_last),
    .op_wb_mode     (op_wb_mode),
    .op_dest_type   (op_dest_type),
    .op_dest_addr   (op_dest_addr),
    .op_newton_op   (op_newton_op),
    .op_fsel        (op_fsel),
    .op_clr_scan    (op_clr_scan),
    .op_accumulate  (op_accumulate),
    .mtx_rdata      (mtx_rdata[0]),
    .lgt_rdata      (lgt_rdata[0]),
    .scr_rdata      (scr_rdata[0]),
    .ivb_rdata      (lane_ivb_rdata),
    .bank_we        (lane_bank_we[0]),
    .bank_sel       (lane_bank_sel[0]),
    .bank_addr      (lane_bank_addr[0]),
    .bank_wdata     (lane_bank_wdata[0]),
    .fmt_we         (stg_we[0]),
    .fmt_slot       (stg_slot[0]),
    .fmt_data       (stg_data[0]),
    .nt_req         (nt_req_valid[0]),
    .nt_op          (nt_req_op[0]),
    .nt_x           (nt_req_x[0]),
    .nt_q           (nt_req_q[0]),
    .nt_dest        (nt_req_dest[0]),
    .nt_rsp_valid   (nt_rsp_valid[0]),
    .nt_rsp_dest    (nt_rsp_dest[0]),
    .nt_rsp_mant    (nt_rsp_mant[0]),
    .nt_rsp_exp     (nt_rsp_exp[0]),
    .sb_release     (sb_release[0]),
    .sb_release_reg (sb_release_reg[0]),
    .active         (lane_active[0])
  );

  logic        mtx0_en;
  logic        mtx0_we;
  logic [7:0]  mtx0_addr;
  logic [31:0] mtx0_wdata;
  logic        lgt0_en;
  logic        lgt0_we;
  logic [7:0]  lgt0_addr;
  logic [31:0] lgt0_wdata;
  logic        scr0_en;
  logic        scr0_we;
  logic [7:0]  scr0_addr;
  logic [31:0] scr0_wdata;

  tnl_bank_port u_bank_port0 (
    .cfg_own        (cfg_own),
    .dec_mtx_en     (dec_mtx_en),
    .dec_mtx_we     (dec_mtx_we),
    .dec_mtx_addr   (dec_mtx_addr),
    .dec_mtx_wdata  (dec_mtx_wdata),
    .dec_lgt_en     (dec_lgt_en),
    .dec_lgt_we     (dec_lgt_we),
    .dec_lgt_addr   (dec_lgt_addr),
    .dec_lgt_wdata  (dec_lgt_wdata),
    .dec_scr_en     (dec_scr_en[0]),
    .dec_scr_we     (dec_scr_we),
    .dec_scr_addr   (dec_scr_addr),
    .dec_scr_wdata  (dec_scr_wdata),
    .seq_mtx_ren    (seq_mtx_ren),
    .seq_mtx_raddr  (seq_mtx_raddr),
    .seq_lgt_ren    (seq_lgt_ren),
    .seq_lgt_raddr  (seq_lgt_raddr),
    .seq_scr_ren    (seq_scr_ren),
    .seq_scr_raddr  (seq_scr_raddr),
    .lane_we        (lane_bank_we[0]),
    .lane_sel       (lane_bank_sel[0]),
    .lane_addr      (lane_bank_addr[0]),
    .lane_wdata     (lane_bank_wdata[0]),
    .mtx_en         (mtx0_en),
    .mtx_we         (mtx0_we),
    .mtx_addr       (mtx0_addr),
    .mtx_wdata      (mtx0_wdata),
    .lgt_en         (lgt0_en),
    .lgt_we         (lgt0_we),
    .lgt_addr       (lgt0_addr),
    .lgt_wdata      (lgt0_wdata),
    .scr_en         (scr0_en),
    .scr_we         (scr0_we),
    .scr_addr       (scr0_addr),
    .scr_wdata      (scr0_wdata)
  );

  tnl_sram #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_mtx_bank0 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .en      (mtx0_en),
    .we      (mtx0_we),
    .addr    (mtx0_addr),
    .wdata   (mtx0_wdata),
    .wmask   ({32{1'b1}}),
    .rdata   (mtx_rdata[0])
  );

  tnl_sram #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_lgt_bank0 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .en      (lgt0_en),
    .we      (lgt0_we),
    .addr    (lgt0_addr),
    .wdata   (lgt0_wdata),
    .wmask   ({32{1'b1}}),
    .rdata   (lgt_rdata[0])
  );

  tnl_sram #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_scr_bank0 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .en      (scr0_en),
    .we      (scr0_we),
    .addr    (scr0_addr),
    .wdata   (scr0_wdata),
    .wmask   ({32{1'b1}}),
    .rdata   (scr_rdata[0])
  );

  // lane 1 and its banks
  if (LANES >= 2) begin : g_lane1
    tnl_clock_gate u_cg_lane1 (
      .clk     (core_clk),
      .en      (cg_en_lanes),
      .test_en (scan_en),
      .gclk    (clk_lane1)
    );

    tnl_lane #(
      .LANE      (1),
      .REGISTERS (LANE_REGISTERS)
    ) u_lane1 (
      .clk            (clk_lane1),
      .rst_n          (core_rst_sync_n),
      .op_valid       (op_valid),
      .op_a_kind      (op_a_kind),
      .op_a_reg       (op_a_reg_copy),
      .op_a_block_exp (op_a_block_exp),
      .op_exp_load    (op_exp_load),
      .op_b_kind      (op_b_kind),
      .op_b_reg       (op_b_reg_copy),
      .op_ivb_half    (op_ivb_half),
      .op_negate      (op_negate),
      .op_first       (op_first),
      .op_last        (op_last),
      .op_wb_mode     (op_wb_mode),
      .op_dest_type   (op_dest_type),
      .op_dest_addr   (op_dest_addr),
      .op_newton_op   (op_newton_op),
      .op_fsel        (op_fsel),
      .op_clr_scan    (op_clr_scan),
      .op_accumulate  (op_accumulate),
      .mtx_rdata      (mtx_rdata[1]),
      .lgt_rdata      (lgt_rdata[1]),
      .scr_rdata      (scr_rdata[1]),
      .ivb_rdata      (lane_ivb_rdata),
      .bank_we        (lane_bank_we[1]),
      .bank_sel       (lane_bank_sel[1]),
      .bank_addr      (lane_bank_addr[1]),
      .bank_wdata     (lane_bank_wdata[1]),
      .fmt_we         (stg_we[1]),
      .fmt_slot       (stg_slot[1]),
      .fmt_data       (stg_data[1]),
      .nt_req         (nt_req_valid[1]),
      .nt_op          (nt_req_op[1]),
      .nt_x           (nt_req_x[1]),
      .nt_q           (nt_req_q[1]),
      .nt_dest        (nt_req_dest[1]),
      .nt_rsp_valid   (nt_rsp_valid[1]),
      .nt_rsp_dest    (nt_rsp_dest[1]),
      .nt_rsp_mant    (nt_rsp_mant[1]),
      .nt_rsp_exp     (nt_rsp_exp[1]),
      .sb_release     (sb_release[1]),
      .sb_release_reg (sb_release_reg[1]),
      .active         (lane_active[1])
    );

    logic        mtx1_en;
    logic        mtx1_we;
    logic [7:0]  mtx1_addr;
    logic [31:0] mtx1_wdata;
    logic        lgt1_en;
    logic        lgt1_we;
    logic [7:0]  lgt1_addr;
    logic [31:0] lgt1_wdata;
    logic        scr1_en;
    logic        scr1_we;
    logic [7:0]  scr1_addr;
    logic [31:0] scr1_wdata;

    tnl_bank_port u_bank_port1 (
      .cfg_own        (cfg_own),
      .dec_mtx_en     (dec_mtx_en),
      .dec_mtx_we     (dec_mtx_we),
      .dec_mtx_addr   (dec_mtx_addr),
      .dec_mtx_wdata  (dec_mtx_wdata),
      .dec_lgt_en     (dec_lgt_en),
      .dec_lgt_we     (dec_lgt_we),
      .dec_lgt_addr   (dec_lgt_addr),
      .dec_lgt_wdata  (dec_lgt_wdata),
      .dec_scr_en     (dec_scr_en[1]),
      .dec_scr_we     (dec_scr_we),
      .dec_scr_addr   (dec_scr_addr),
      .dec_scr_wdata  (dec_scr_wdata),
      .seq_mtx_ren    (seq_mtx_ren),
      .seq_mtx_raddr  (seq_mtx_raddr),
      .seq_lgt_ren    (seq_lgt_ren),
      .seq_lgt_raddr  (seq_lgt_raddr),
      .seq_scr_ren    (seq_scr_ren),
      .seq_scr_raddr  (seq_scr_raddr),
      .lane_we        (lane_bank_we[1]),
      .lane_sel       (lane_bank_sel[1]),
      .lane_addr      (lane_bank_addr[1]),
      .lane_wdata     (lane_bank_wdata[1]),
      .mtx_en         (mtx1_en),
      .mtx_we         (mtx1_we),
      .mtx_addr       (mtx1_addr),
      .mtx_wdata      (mtx1_wdata),
      .lgt_en         (lgt1_en),
      .lgt_we         (lgt1_we),
      .lgt_addr       (lgt1_addr),
      .lgt_wdata      (lgt1_wdata),
      .scr_en         (scr1_en),
      .scr_we         (scr1_we),
      .scr_addr       (scr1_addr),
      .scr_wdata      (scr1_wdata)
    );

    tnl_sram #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (32)
    ) u_mtx_bank1 (
      .clk     (core_clk),
      .rst_n   (core_rst_sync_n),
      .scan_en (scan_en),
      .en      (mtx1_en),
      .we      (mtx1_we),
      .addr    (mtx1_addr),
      .wdata   (mtx1_wdata),
      .wmask   ({32{1'b1}}),
      .rdata   (mtx_rdata[1])
    );

    tnl_sram #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (32)
    ) u_lgt_bank1 (
      .clk     (core_clk),
      .rst_n   (core_rst_sync_n),
      .scan_en (scan_en),
      .en      (lgt1_en),
      .we      (lgt1_we),
      .addr    (lgt1_addr),
      .wdata   (lgt1_wdata),
      .wmask   ({32{1'b1}}),
      .rdata   (lgt_rdata[1])
    );

    tnl_sram #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (32)
    ) u_scr_bank1 (
      .clk     (core_clk),
      .rst_n   (core_rst_sync_n),
      .scan_en (scan_en),
      .en      (scr1_en),
      .we      (scr1_we),
      .addr    (scr1_addr),
      .wdata   (scr1_wdata),
      .wmask   ({32{1'b1}}),
      .rdata   (scr_rdata[1])
    );
  end else begin : g_one_lane
    // The decoder stages light records across both scratch banks whatever
    // the lane count, so bank 1 stays, with the decoder as its only user.
    logic        scr1_en;
    logic        scr1_we;
    logic [7:0]  scr1_addr;
    logic [31:0] scr1_wdata;

    assign scr1_en    = cfg_own & dec_scr_en[1];
    assign scr1_we    = dec_scr_we;
    assign scr1_addr  = dec_scr_addr;
    assign scr1_wdata = dec_scr_wdata;

    tnl_sram #(
      .ADDR_WIDTH (8),
      .DATA_WIDTH (32)
    ) u_scr_bank1 (
      .clk     (core_clk),
      .rst_n   (core_rst_sync_n),
      .scan_en (scan_en),
      .en      (scr1_en),
      .we      (scr1_we),
      .addr    (scr1_addr),
      .wdata   (scr1_wdata),
      .wmask   ({32{1'b1}}),
      .rdata   (scr_rdata[1])
    );

    assign clk_lane1          = 1'b0;
    assign mtx_rdata[1]       = '0;
    assign lgt_rdata[1]       = '0;
    assign lane_bank_we[1]    = 1'b0;
    assign lane_bank_sel[1]   = '0;
    assign lane_bank_addr[1]  = '0;
    assign lane_bank_wdata[1] = '0;
    assign stg_we[1]          = 1'b0;
    assign stg_slot[1]        = '0;
    assign stg_data[1]        = '0;
    assign nt_req_valid[1]    = 1'b0;
    assign nt_req_op[1]       = '0;
    assign nt_req_x[1]        = '0;
    assign nt_req_q[1]        = '0;
    assign nt_req_dest[1]     = '0;
    assign sb_release[1]      = 1'b0;
    assign sb_release_reg[1]  = '0;
    assign lane_active[1]     = 1'b0;
  end

  // output formatter and east port
  logic [1:0]       obuf_en;
  logic [1:0]       obuf_we;
  logic [1:0][7:0]  obuf_addr;
  logic [127:0]     obuf_wdata;
  logic [3:0]       obuf_wmask;
  logic [127:0]     obuf_rdata;

  tnl_formatter #(
    .LANES (LANES)
  ) u_formatter (
    .clk            (clk_formatter),
    .rst_n          (core_rst_sync_n),
    .clk_en         (cg_en_formatter),
    .lighting_en    (lighting_en),
    .two_sided      (two_sided),
    .stg_we         (stg_we),
    .stg_slot       (stg_slot),
    .stg_data       (stg_data),
    .emit_valid     (emit_valid),
    .emit_count     (emit_count),
    .emit_two_sided (emit_two_sided),
    .emit_ready     (emit_ready),
    .busy           (fmt_busy),
    .active         (formatter_active),
    .obuf_en        (obuf_en),
    .obuf_we        (obuf_we),
    .obuf_addr      (obuf_addr),
    .obuf_wdata     (obuf_wdata),
    .obuf_wmask     (obuf_wmask),
    .obuf_rdata     (obuf_rdata),
    .vtx_data       (vtx_data),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready)
  );

  // the buffer halves have their own address, for two staging writes in a cycle
  tnl_sram #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64)
  ) u_obuf_lo (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .en      (obuf_en[0]),
    .we      (obuf_we[0]),
    .addr    (obuf_addr[0]),
    .wdata   (obuf_wdata[63:0]),
    .wmask   ({{32{obuf_wmask[1]}}, {32{obuf_wmask[0]}}}),
    .rdata   (obuf_rdata[63:0])
  );

  tnl_sram #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (64)
  ) u_obuf_hi (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .en      (obuf_en[1]),
    .we      (obuf_we[1]),
    .addr    (obuf_addr[1]),
    .wdata   (obuf_wdata[127:64]),
    .wmask   ({{32{obuf_wmask[3]}}, {32{obuf_wmask[2]}}}),
    .rdata   (obuf_rdata[127:64])
  );

endmodule
