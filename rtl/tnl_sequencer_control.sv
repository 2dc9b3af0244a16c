// Control stage of the sequencer. It takes jobs, holds the micro-instruction
// being worked on and expands each VMAC into its exponent read and MAC cycles,
// one micro-operation per cycle. Every micro-operation is resolved here
// (addresses, operand kinds, interlock flags) and registered, so the issue stage
// only checks and sends it.
module tnl_sequencer_control #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,

  // jobs
  input  logic        job_valid,
  input  logic [1:0]  job_kind,
  input  logic        job_buffer,
  input  logic [5:0]  job_count,
  output logic        job_ready,
  output logic        job_active,

  // configuration
  input  logic        lighting_en,
  input  logic        two_sided,
  input  logic [3:0]  mv_level,
  input  logic        p_level,
  input  logic [31:0] entry_table,

  // fetch
  output logic        restart,
  output logic        job_taken,
  output logic [7:0]  job_entry,
  input  logic        job_prefetched,
  input  logic        head_valid,
  input  logic [63:0] head_word,
  input  logic [2:0]  head_light,
  output logic        head_take,
  output logic        word_valid,

  // micro-operation for the issue stage
  output logic        slot_valid,
  output logic        slot_mac,
  output logic        slot_exp,
  output logic        slot_clr_scan,
  output logic        slot_emit,
  output logic        slot_sync,
  output logic        slot_mtx_read,
  output logic        slot_lgt_read,
  output logic        slot_scr_read,
  output logic [7:0]  slot_bank_addr,
  output logic        slot_ivb_read,
  output logic        slot_ivb_buf,
  output logic [7:0]  slot_ivb_addr,
  output logic        slot_a_reg_read,
  output logic        slot_b_reg_read,
  output logic        slot_dest_check,
  output logic        slot_fmt_first,
  output logic        slot_newton_first,
  output logic [2:0]  slot_a_kind,
  output logic [4:0]  slot_a_reg,
  output logic        slot_a_block_exp,
  output logic [1:0]  slot_b_kind,
  output logic [4:0]  slot_b_reg,
  output logic        slot_ivb_half,
  output logic        slot_negate,
  output logic        slot_first,
  output logic        slot_last,
  output logic [2:0]  slot_wb_mode,
  output logic [2:0]  slot_dest_type,
  output logic [7:0]  slot_dest_addr,
  output logic [1:0]  slot_newton_op,
  output logic        slot_fsel,
  output logic        slot_accumulate,
  output logic [1:0]  slot_emit_count,
  output logic        slot_emit_two_sided,
  input  logic        slot_issue
);

  localparam int STEP = (LANES == 1) ? 1 : 2;

  // micro-instruction codes
  localparam logic [3:0] OPCODE_VMAC = 4'd0;
  localparam logic [3:0] OPCODE_CTRL = 4'd1;
  localparam logic [3:0] CTRL_END    = 4'd0;
  localparam logic [3:0] CTRL_EMIT   = 4'd1;
  localparam logic [3:0] CTRL_SYNC   = 4'd2;
  localparam logic [3:0] CTRL_CLRS   = 4'd8;

  localparam logic [2:0] SRC_REG   = 3'd0;
  localparam logic [2:0] SRC_MTX   = 3'd1;
  localparam logic [2:0] SRC_LGT   = 3'd2;
  localparam logic [2:0] SRC_LGTI  = 3'd3;
  localparam logic [2:0] SRC_SCR   = 3'd4;
  localparam logic [2:0] SRC_CURMV = 3'd5;
  localparam logic [2:0] SRC_CURP  = 3'd6;
  localparam logic [2:0] SRC_IVB   = 3'd7;

  localparam logic [1:0] BSRC_IVB    = 2'd1;
  localparam logic [1:0] BSRC_ONE    = 2'd2;
  localparam logic [1:0] BSRC_ONEREG = 2'd3;

  localparam logic [2:0] DTYPE_REG    = 3'd0;
  localparam logic [2:0] DTYPE_NEWTON = 3'd1;
  localparam logic [2:0] DTYPE_FMT    = 3'd2;
  localparam logic [2:0] DTYPE_FLAG   = 3'd3;
  localparam logic [2:0] DTYPE_MTX    = 3'd4;
  localparam logic [2:0] DTYPE_LGT    = 3'd5;
  localparam logic [2:0] DTYPE_LGTI   = 3'd6;
  localparam logic [2:0] DTYPE_SCR    = 3'd7;

  localparam logic [2:0] WB_NSCAN = 3'd4;

  // lane operand and destination codes
  localparam logic [2:0] AKIND_REG = 3'd0;
  localparam logic [2:0] AKIND_MTX = 3'd1;
  localparam logic [2:0] AKIND_LGT = 3'd2;
  localparam logic [2:0] AKIND_SCR = 3'd3;
  localparam logic [2:0] AKIND_IVB = 3'd4;
  localparam logic [2:0] AKIND_ONE = 3'd5;

  localparam logic [1:0] BKIND_REG = 2'd0;
  localparam logic [1:0] BKIND_IVB = 2'd1;
  localparam logic [1:0] BKIND_ONE = 2'd2;

  localparam logic [2:0] DEST_REG    = 3'd0;
  localparam logic [2:0] DEST_NEWTON = 3'd1;
  localparam logic [2:0] DEST_FMT    = 3'd2;
  localparam logic [2:0] DEST_FLAG   = 3'd3;
  localparam logic [2:0] DEST_MTX    = 3'd4;
  localparam logic [2:0] DEST_LGT    = 3'd5;
  localparam logic [2:0] DEST_SCR    = 3'd6;
  localparam logic [2:0] DEST_NONE   = 3'd7;

  // job state
  logic       run_vertex_job;
  logic       run_buffer;
  logic [5:0] run_count;
  logic [5:0] vertex;
  logic       accept;
  logic       more_pairs;

  assign job_ready  = clk_en & ~job_active;
  assign accept     = job_valid & job_ready;
  assign job_taken  = accept;
  assign more_pairs = run_vertex_job & ((7'(vertex) + 7'(STEP)) < 7'(run_count));

  always_comb begin
    if (job_kind == 2'd0) begin
      job_entry = lighting_en ? entry_table[15:8] : entry_table[7:0];
    end else if (job_kind == 2'd1) begin
      job_entry = entry_table[23:16];
    end else begin
      job_entry = entry_table[31:24];
    end
  end

  // instruction fields
  logic [63:0] word;
  logic [2:0]  light;
  logic        exp_done;
  logic [1:0]  result_index;
  logic [1:0]  term_index;

  logic [3:0] opcode;
  logic [3:0] ctrl_op;
  logic [1:0] nres;
  logic [1:0] nterm;
  logic [2:0] asrc;
  logic [7:0] abase;
  logic [2:0] a_tstride;
  logic [2:0] a_rstride;
  logic [1:0] aexp;
  logic [1:0] bsrc;
  logic [4:0] bbase;
  logic [2:0] b_tstride;
  logic [2:0] b_rstride;
  logic [2:0] dtype;
  logic [7:0] dbase;
  logic [2:0] wbmode;
  logic [1:0] nop;
  logic [3:0] neg;
  logic       cross_mode;
  logic       fsel;
  logic       acc;
  logic       aone;

  assign opcode     = word[63:60];
  assign ctrl_op    = word[59:56];
  assign nres       = word[59:58];
  assign nterm      = word[57:56];
  assign asrc       = word[55:53];
  assign abase      = word[52:45];
  assign a_tstride  = word[44:42];
  assign a_rstride  = word[41:39];
  assign aexp       = word[38:37];
  assign bsrc       = word[36:35];
  assign bbase      = word[34:30];
  assign b_tstride  = word[29:27];
  assign b_rstride  = word[26:24];
  assign dtype      = word[23:21];
  assign dbase      = word[20:13];
  assign wbmode     = word[12:10];
  assign nop        = word[9:8];
  assign neg        = word[7:4];
  assign cross_mode = word[3];
  assign fsel       = word[2];
  assign acc        = word[1];
  assign aone       = word[0];

  logic is_vmac;
  logic is_ctrl;

  assign is_vmac = word_valid & (opcode == OPCODE_VMAC);
  assign is_ctrl = word_valid & (opcode == OPCODE_CTRL);

  // light record of the word
  logic [7:0] light_offset;

  assign light_offset = 8'(light) * 8'd28;

  // current stack levels
  logic       mv_in_scratch;
  logic [7:0] mv_offset;
  logic [7:0] p_offset;

  assign mv_in_scratch = mv_level > 4'd10;
  assign mv_offset     = mv_in_scratch ? 8'(mv_level - 4'd11) * 8'd17 : 8'd51 + 8'(mv_level) * 8'd17;
  assign p_offset      = p_level ? 8'd17 : 8'd0;

  // control operations
  logic ctrl_slot;
  logic slot_free;
  logic slot_load;

  assign ctrl_slot = is_ctrl & ((ctrl_op == CTRL_EMIT) | (ctrl_op == CTRL_SYNC) | (ctrl_op == CTRL_CLRS));

  assign slot_free = ~slot_valid | slot_issue;
  assign slot_load = slot_free & (is_vmac | ctrl_slot);

  // VMAC expansion
  logic       a_bank;
  logic [2:0] a_bank_kind;
  logic [7:0] a_offset;
  logic       exp_phase;
  logic [1:0] last_result;
  logic [1:0] last_term;
  logic       last_cycle;

  always_comb begin
    a_bank_kind = AKIND_REG;
    a_offset    = 8'd0;
    case (asrc)
      SRC_MTX: begin
        a_bank_kind = AKIND_MTX;
      end
      SRC_LGT: begin
        a_bank_kind = AKIND_LGT;
      end
      SRC_LGTI: begin
        a_bank_kind = AKIND_LGT;
        a_offset    = light_offset;
      end
      SRC_SCR: begin
        a_bank_kind = AKIND_SCR;
      end
      SRC_CURMV: begin
        a_bank_kind = mv_in_scratch ? AKIND_SCR : AKIND_MTX;
        a_offset    = mv_offset;
      end
      SRC_CURP: begin
        a_bank_kind = AKIND_MTX;
        a_offset    = p_offset;
      end
      SRC_IVB: begin
        a_bank_kind = AKIND_IVB;
      end
      SRC_REG: begin
        a_bank_kind = AKIND_REG;
      end
    endcase
  end

  assign a_bank      = (a_bank_kind == AKIND_MTX) | (a_bank_kind == AKIND_LGT) | (a_bank_kind == AKIND_SCR);
  assign exp_phase   = a_bank & ((aexp == 2'd1) | (aexp == 2'd2)) & ~exp_done;
  assign last_result = cross_mode ? 2'd2 : nres;
  assign last_term   = cross_mode ? 2'd1 : nterm;
  assign last_cycle  = ~exp_phase & (result_index == last_result) & (term_index == last_term);

  // operand indices
  logic [1:0] cross_first;
  logic [1:0] cross_second;
  logic [1:0] a_row;
  logic [1:0] a_term;
  logic [1:0] b_row;
  logic [1:0] b_term;
  logic       a_one;
  logic       b_one;

  assign cross_first  = (result_index == 2'd0) ? 2'd1 : (result_index == 2'd1) ? 2'd2 : 2'd0;
  assign cross_second = (result_index == 2'd0) ? 2'd2 : (result_index == 2'd1) ? 2'd0 : 2'd1;
  assign a_row        = cross_mode ? 2'd0 : result_index;
  assign b_row        = cross_mode ? 2'd0 : result_index;

  always_comb begin
    if (cross_mode) begin
      a_term = (term_index == 2'd0) ? cross_first : cross_second;
      b_term = (term_index == 2'd0) ? cross_second : cross_first;
    end else if (bsrc == BSRC_ONEREG) begin
      a_term = term_index;
      b_term = term_index - 2'd1;
    end else begin
      a_term = term_index;
      b_term = term_index;
    end
  end

  assign a_one = aone & (term_index == 2'd0) & ~exp_phase;
  assign b_one = (bsrc == BSRC_ONE) | ((bsrc == BSRC_ONEREG) & (term_index == 2'd0));

  // operand addresses
  logic [5:0] a_step;
  logic       a_level;
  logic [7:0] a_base;
  logic [7:0] a_addr;
  logic [4:0] b_addr;
  logic [3:0] ivb_offset;

  always_comb begin
    if (exp_phase) begin
      a_step = (aexp == 2'd1) ? 6'd16 : 6'd9;
    end else begin
      a_step = 6'(a_row) * 6'(a_rstride) + 6'(a_term) * 6'(a_tstride);
    end
  end

  // the exponent word of a stack level lies 16 or 9 words from the level start
  assign a_level    = (asrc == SRC_CURMV) | (asrc == SRC_CURP);
  assign a_base     = (exp_phase & a_level) ? 8'd0 : abase;
  assign a_addr     = a_base + 8'(a_step) + a_offset;
  assign b_addr     = bbase + 5'(b_row) * 5'(b_rstride) + 5'(b_term) * 5'(b_tstride);
  assign ivb_offset = ((asrc == SRC_IVB) & ~a_one) ? a_addr[3:0] : b_addr[3:0];

  // destination
  logic [2:0] dest_type;
  logic [7:0] dest_addr;

  always_comb begin
    case (dtype)
      DTYPE_REG:    dest_type = DEST_REG;
      DTYPE_NEWTON: dest_type = DEST_NEWTON;
      DTYPE_FMT:    dest_type = DEST_FMT;
      DTYPE_FLAG:   dest_type = DEST_FLAG;
      DTYPE_MTX:    dest_type = DEST_MTX;
      DTYPE_LGT:    dest_type = DEST_LGT;
      DTYPE_LGTI:   dest_type = DEST_LGT;
      DTYPE_SCR:    dest_type = DEST_SCR;
    endcase
    // NSCAN writes nowhere, but a Newton request goes out whatever the mode
    if ((wbmode == WB_NSCAN) & (dtype != DTYPE_NEWTON)) begin
      dest_type = DEST_NONE;
    end
  end

  assign dest_addr = dbase + 8'(result_index) + ((dtype == DTYPE_LGTI) ? light_offset : 8'd0);

  // micro-operation register
  logic vmac_mac;

  assign vmac_mac = is_vmac & ~exp_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_load | (slot_valid & ~slot_issue);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mac            <= 1'b0;
      slot_exp            <= 1'b0;
      slot_clr_scan       <= 1'b0;
      slot_emit           <= 1'b0;
      slot_sync           <= 1'b0;
      slot_mtx_read       <= 1'b0;
      slot_lgt_read       <= 1'b0;
      slot_scr_read       <= 1'b0;
      slot_bank_addr      <= '0;
      slot_ivb_read       <= 1'b0;
      slot_ivb_buf        <= 1'b0;
      slot_ivb_addr       <= '0;
      slot_a_reg_read     <= 1'b0;
      slot_b_reg_read     <= 1'b0;
      slot_dest_check     <= 1'b0;
      slot_fmt_first      <= 1'b0;
      slot_newton_first   <= 1'b0;
      slot_a_kind         <= '0;
      slot_a_reg          <= '0;
      slot_a_block_exp    <= 1'b0;
      slot_b_kind         <= '0;
      slot_b_reg          <= '0;
      slot_ivb_half       <= 1'b0;
      slot_negate         <= 1'b0;
      slot_first          <= 1'b0;
      slot_last           <= 1'b0;
      slot_wb_mode        <= '0;
      slot_dest_type      <= '0;
      slot_dest_addr      <= '0;
      slot_newton_op      <= '0;
      slot_fsel           <= 1'b0;
      slot_accumulate     <= 1'b0;
      slot_emit_count     <= '0;
      slot_emit_two_sided <= 1'b0;
    end else if (slot_load) begin
      // kind
      slot_mac      <= vmac_mac;
      slot_exp      <= is_vmac & exp_phase;
      slot_clr_scan <= is_ctrl & (ctrl_op == CTRL_CLRS);
      slot_emit     <= is_ctrl & (ctrl_op == CTRL_EMIT);
      slot_sync     <= is_ctrl & (ctrl_op == CTRL_SYNC);

      // reads at R0
      slot_mtx_read  <= is_vmac & ~a_one & (a_bank_kind == AKIND_MTX);
      slot_lgt_read  <= is_vmac & ~a_one & (a_bank_kind == AKIND_LGT);
      slot_scr_read  <= is_vmac & ~a_one & (a_bank_kind == AKIND_SCR);
      slot_bank_addr <= a_addr;
      slot_ivb_read  <= vmac_mac & (((asrc == SRC_IVB) & ~a_one) | (bsrc == BSRC_IVB));
      slot_ivb_buf   <= run_buffer;
      slot_ivb_addr  <= {vertex[4:1], ivb_offset};

      // interlock checks
      slot_a_reg_read   <= vmac_mac & ~a_one & (asrc == SRC_REG);
      slot_b_reg_read   <= vmac_mac & ~b_one & (bsrc != BSRC_IVB);
      slot_dest_check   <= vmac_mac & (term_index == 2'd0) & ((dest_type == DEST_REG) | (dest_type == DEST_NEWTON));
      slot_fmt_first    <= vmac_mac & (term_index == 2'd0) & (dest_type == DEST_FMT);
      slot_newton_first <= vmac_mac & (term_index == 2'd0) & (dest_type == DEST_NEWTON);

      // lane controls at R2
      slot_a_kind      <= a_one ? AKIND_ONE : a_bank_kind;
      slot_a_reg       <= a_addr[4:0];
      slot_a_block_exp <= vmac_mac & ~a_one & a_bank & ((aexp == 2'd1) | (aexp == 2'd2));
      slot_b_kind      <= b_one ? BKIND_ONE : (bsrc == BSRC_IVB) ? BKIND_IVB : BKIND_REG;
      slot_b_reg       <= b_addr;
      slot_ivb_half    <= (LANES == 1) ? vertex[0] : 1'b0;
      slot_negate      <= cross_mode ? (term_index == 2'd1) : neg[term_index];
      slot_first       <= term_index == 2'd0;
      slot_last        <= term_index == last_term;
      slot_wb_mode     <= wbmode;
      slot_dest_type   <= dest_type;
      slot_dest_addr   <= dest_addr;
      slot_newton_op   <= nop;
      slot_fsel        <= fsel;
      slot_accumulate  <= acc;

      // formatter hand-over
      slot_emit_count     <= ((LANES == 2) & ((7'(vertex) + 7'd1) < 7'(run_count))) ? 2'd2 : 2'd1;
      slot_emit_two_sided <= lighting_en & two_sided;
    end
  end

  // word sequencing
  logic word_done;

  always_comb begin
    word_done = 1'b0;
    if (is_vmac) begin
      word_done = slot_free & last_cycle;
    end else if (ctrl_slot) begin
      word_done = slot_free;
    end else if (word_valid) begin
      word_done = 1'b1;
    end
  end

  // The job ends as its last END is taken, so the next job can be accepted while
  // that END is in the control stage. Words behind it belong to a job that the
  // fetch started early, and they wait until that job is accepted.
  logic head_end;

  assign head_end = (head_word[63:60] == OPCODE_CTRL) & (head_word[59:56] == CTRL_END);

  assign restart   = accept & ~job_prefetched;
  assign head_take = head_valid & (~word_valid | word_done) & ~restart & (job_active | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word         <= '0;
      light        <= '0;
      exp_done     <= 1'b0;
      result_index <= '0;
      term_index   <= '0;
    end else begin
      if (~word_valid | word_done) begin
        word_valid <= head_take;
      end
      if (head_take) begin
        word  <= head_word;
        light <= head_light;
      end
      if (~word_valid | word_done) begin
        exp_done     <= 1'b0;
        result_index <= '0;
        term_index   <= '0;
      end else if (is_vmac & slot_free) begin
        if (exp_phase) begin
          exp_done <= 1'b1;
        end else if (term_index == last_term) begin
          term_index   <= '0;
          result_index <= result_index + 2'd1;
        end else begin
          term_index <= term_index + 2'd1;
        end
      end
    end
  end

  // job state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active     <= 1'b0;
      run_vertex_job <= 1'b0;
      run_buffer     <= 1'b0;
      run_count      <= '0;
      vertex         <= '0;
    end else if (accept) begin
      job_active     <= 1'b1;
      run_vertex_job <= job_kind == 2'd0;
      run_buffer     <= job_buffer;
      run_count      <= job_count;
      vertex         <= '0;
    end else if (is_ctrl & (ctrl_op == CTRL_END)) begin
      if (more_pairs) begin
        vertex <= vertex + 6'(STEP);
      end else begin
        job_active <= 1'b0;
      end
    end else if (head_take & head_end & ~more_pairs) begin
      job_active <= 1'b0;
    end
  end

endmodule
