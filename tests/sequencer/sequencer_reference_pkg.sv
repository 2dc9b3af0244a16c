// Micro-instruction encoding and the expected lane operations of a program
package sequencer_reference_pkg;

  // A sources
  localparam int REG   = 0;
  localparam int MTX   = 1;
  localparam int LGT   = 2;
  localparam int LGTI  = 3;
  localparam int SCR   = 4;
  localparam int CURMV = 5;
  localparam int CURP  = 6;
  localparam int IVB   = 7;

  // B sources
  localparam int B_REG    = 0;
  localparam int B_IVB    = 1;
  localparam int B_ONE    = 2;
  localparam int B_ONEREG = 3;

  // destinations
  localparam int D_REG    = 0;
  localparam int D_NEWTON = 1;
  localparam int D_FMT    = 2;
  localparam int D_FLAG   = 3;
  localparam int D_MTX    = 4;
  localparam int D_LGT    = 5;
  localparam int D_LGTI   = 6;
  localparam int D_SCR    = 7;

  // write-back modes
  localparam int WB_SAT     = 0;
  localparam int WB_MAX0    = 1;
  localparam int WB_CLAMP01 = 2;
  localparam int WB_KEEP    = 3;
  localparam int WB_NSCAN   = 4;
  localparam int WB_NWRITE  = 5;
  localparam int WB_MASKF   = 6;
  localparam int WB_EXPW    = 7;

  // CTRL operations
  localparam int C_END   = 0;
  localparam int C_EMIT  = 1;
  localparam int C_SYNC  = 2;
  localparam int C_JMP   = 3;
  localparam int C_LOOP  = 4;
  localparam int C_ENDL  = 5;
  localparam int C_BDIR  = 6;
  localparam int C_BNTWO = 7;
  localparam int C_CLRS  = 8;
  localparam int C_CALL  = 9;
  localparam int C_RET   = 10;
  localparam int C_BNLIT = 11;

  // program space: store words below STORE_WORDS, ROM words above
  localparam int SPACE_WORDS = 256;
  localparam int STORE_WORDS = 64;
  localparam int CALL_DEPTH  = 4;

  // contents of the bench's ROM model
  logic [63:0] rom_words [SPACE_WORDS];

  // lane codes at R2
  localparam int K_REG = 0;
  localparam int K_MTX = 1;
  localparam int K_LGT = 2;
  localparam int K_SCR = 3;
  localparam int K_IVB = 4;
  localparam int K_ONE = 5;
  localparam int T_NONE = 7;

  // operation kinds
  localparam int OP_MAC  = 0;
  localparam int OP_EXP  = 1;
  localparam int OP_CLRS = 2;

  typedef struct {
    int nres;
    int nterm;
    int asrc;
    int abase;
    int a_tstride;
    int a_rstride;
    int aexp;
    int bsrc;
    int bbase;
    int b_tstride;
    int b_rstride;
    int dtype;
    int dbase;
    int wbmode;
    int nop;
    int neg;
    int cross_mode;
    int fsel;
    int acc;
    int aone;
  } vmac_t;

  typedef struct {
    int lighting_en;
    int light_en;
    int light_dir;
    int two_sided;
    int mv_level;
    int p_level;
  } config_t;

  typedef struct {
    int kind;
    int a_kind;
    int a_reg;
    int a_block_exp;
    int b_kind;
    int b_reg;
    int ivb_half;
    int ivb_buf;
    int negate;
    int first;
    int last;
    int wb_mode;
    int dest_type;
    int dest_addr;
    int newton_op;
    int fsel;
    int accumulate;
    int bank;
    int bank_addr;
    int ivb;
    int ivb_addr;
    int emit_seq;
    int sync_seq;
    int word_addr;
    int word_seq;
  } op_t;

  typedef struct {
    int count;
    int two_sided;
  } emit_t;

  typedef struct {
    int kind;
    int buffer;
    int count;
  } job_t;

  // an expected operation worked out by hand
  typedef struct {
    int index;
    int bank;
    int addr;
    int a_reg;
    int b_reg;
    int negate;
  } spot_t;

  function automatic vmac_t vmac_default();
    /*verilator no_inline_task*/
    vmac_t v;
    v.nres      = 0;
    v.nterm     = 0;
    v.asrc      = REG;
    v.abase     = 0;
    v.a_tstride = 0;
    v.a_rstride = 0;
    v.aexp      = 0;
    v.bsrc      = B_ONE;
    v.bbase     = 0;
    v.b_tstride = 0;
    v.b_rstride = 0;
    v.dtype     = D_REG;
    v.dbase     = 0;
    v.wbmode    = WB_SAT;
    v.nop       = 0;
    v.neg       = 0;
    v.cross_mode = 0;
    v.fsel      = 0;
    v.acc       = 0;
    v.aone      = 0;
    return v;
  endfunction

  function automatic logic [63:0] vmac(vmac_t v);
    /*verilator no_inline_task*/
    logic [63:0] word;
    word        = '0;
    word[59:58] = 2'(v.nres);
    word[57:56] = 2'(v.nterm);
    word[55:53] = 3'(v.asrc);
    word[52:45] = 8'(v.abase);
    word[44:42] = 3'(v.a_tstride);
    word[41:39] = 3'(v.a_rstride);
    word[38:37] = 2'(v.aexp);
    word[36:35] = 2'(v.bsrc);
    word[34:30] = 5'(v.bbase);
    word[29:27] = 3'(v.b_tstride);
    word[26:24] = 3'(v.b_rstride);
    word[23:21] = 3'(v.dtype);
    word[20:13] = 8'(v.dbase);
    word[12:10] = 3'(v.wbmode);
    word[9:8]   = 2'(v.nop);
    word[7:4]   = 4'(v.neg);
    word[3]     = 1'(v.cross_mode);
    word[2]     = 1'(v.fsel);
    word[1]     = 1'(v.acc);
    word[0]     = 1'(v.aone);
    return word;
  endfunction

  function automatic logic [63:0] ctrl(int operation, int target);
    /*verilator no_inline_task*/
    logic [63:0] word;
    word        = '0;
    word[63:60] = 4'd1;
    word[59:56] = 4'(operation);
    word[7:0]   = 8'(target);
    return word;
  endfunction

  function automatic int lowest_light(int lights, int above);
    /*verilator no_inline_task*/
    for (int index = above + 1; index < 8; index++) begin
      if (lights[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // A program image with its state and jobs
  class test_case;
    string       name;
    logic [63:0] image [SPACE_WORDS];
    config_t     cfg;
    job_t        jobs[$];
    spot_t       spots[$];
    string       problems[$];
    int          burst;
    int          store_reads;
    int          measure;

    function new(string case_name);
      name = case_name;
      for (int index = 0; index < SPACE_WORDS; index++) begin
        image[index] = ctrl(C_END, 0);
      end
      cfg.lighting_en = 0;
      cfg.light_en    = 0;
      cfg.light_dir   = 0;
      cfg.two_sided   = 0;
      cfg.mv_level    = 0;
      cfg.p_level     = 0;
      burst           = 0;
      store_reads     = -1;
      measure         = 0;
    endfunction

    function automatic void entries(int unlit, int lit, int derived, int prepare);
      image[0] = 64'({8'(prepare), 8'(derived), 8'(lit), 8'(unlit)});
    endfunction

    function automatic void add_job(int kind, int buffer, int count);
      job_t job;
      job.kind   = kind;
      job.buffer = buffer;
      job.count  = count;
      jobs.push_back(job);
    endfunction

    function automatic void spot(int index, int bank, int addr, int a_reg, int b_reg, int negate);
      spot_t op;
      op.index  = index;
      op.bank   = bank;
      op.addr   = addr;
      op.a_reg  = a_reg;
      op.b_reg  = b_reg;
      op.negate = negate;
      spots.push_back(op);
    endfunction
  endclass

  // Expected operations of a stream of jobs, in program order
  class expectation;
    op_t   ops[$];
    emit_t emits[$];
    int    run_first[$];
    int    emit_seq;
    int    sync_seq;
    int    word_addr;
    int    word_seq;
    int    lanes;
    int    failed;

    function new(int lane_count);
      lanes     = lane_count;
      emit_seq  = 0;
      sync_seq  = 0;
      word_addr = 0;
      word_seq  = 0;
      failed    = 0;
    endfunction

    function automatic void run_job(logic [63:0] image[SPACE_WORDS], config_t cfg, int kind, int buffer, int count);
      int entry;
      int step;
      int vertex;
      step = (lanes == 1) ? 1 : 2;
      if (kind == 0) begin
        entry = (cfg.lighting_en != 0) ? int'(image[0][15:8]) : int'(image[0][7:0]);
      end else if (kind == 1) begin
        entry = int'(image[0][23:16]);
      end else begin
        entry = int'(image[0][31:24]);
      end
      vertex = 0;
      do begin
        run_program(image, cfg, entry, buffer, count, vertex);
        vertex += step;
      end while (kind == 0 && vertex < count);
    endfunction

    function automatic void run_program(logic [63:0] image[SPACE_WORDS], config_t cfg, int entry, int buffer, int count, int vertex);
      int pc;
      int light;
      int steps;
      int stack [CALL_DEPTH];
      logic [63:0] word;
      pc    = entry;
      light = 0;
      steps = 0;
      foreach (stack[depth]) begin
        stack[depth] = 0;
      end
      run_first.push_back(ops.size());
      forever begin
        steps++;
        if (steps > 4096) begin
          failed = 1;
          return;
        end
        word      = image[pc];
        word_addr = pc;
        word_seq++;
        pc        = (pc + 1) % SPACE_WORDS;
        if (word[63:60] == 4'd0) begin
          expand_vmac(word, cfg, light, buffer, vertex);
        end else if (word[63:60] == 4'd1) begin
          case (int'(word[59:56]))
            C_END: begin
              return;
            end
            C_EMIT: begin
              emit_t emit;
              emit.count     = (lanes == 2 && vertex + 1 < count) ? 2 : 1;
              emit.two_sided = cfg.lighting_en & cfg.two_sided;
              emits.push_back(emit);
              emit_seq++;
            end
            C_SYNC: begin
              sync_seq++;
            end
            C_JMP: begin
              pc = int'(word[7:0]);
            end
            C_LOOP: begin
              if (cfg.light_en == 0) begin
                pc = int'(word[7:0]);
              end else begin
                light = lowest_light(cfg.light_en, -1);
              end
            end
            C_ENDL: begin
              if (lowest_light(cfg.light_en, light) >= 0) begin
                light = lowest_light(cfg.light_en, light);
                pc    = int'(word[7:0]);
              end
            end
            C_BDIR: begin
              if (cfg.light_dir[light]) begin
                pc = int'(word[7:0]);
              end
            end
            C_BNTWO: begin
              if (cfg.two_sided == 0) begin
                pc = int'(word[7:0]);
              end
            end
            C_BNLIT: begin
              if (cfg.lighting_en == 0) begin
                pc = int'(word[7:0]);
              end
            end

            // the bottom entry stays when the stack pops
            C_CALL: begin
              for (int depth = CALL_DEPTH - 1; depth > 0; depth--) begin
                stack[depth] = stack[depth - 1];
              end
              stack[0] = pc;
              pc       = int'(word[7:0]);
            end
            C_RET: begin
              pc = stack[0];
              for (int depth = 0; depth < CALL_DEPTH - 1; depth++) begin
                stack[depth] = stack[depth + 1];
              end
            end
            C_CLRS: begin
              op_t op;
              op          = blank_op();
              op.kind     = OP_CLRS;
              ops.push_back(op);
            end
            default: begin
            end
          endcase
        end
      end
    endfunction

    function automatic op_t blank_op();
      op_t op;
      op.kind        = OP_MAC;
      op.a_kind      = 0;
      op.a_reg       = -1;
      op.a_block_exp = 0;
      op.b_kind      = 0;
      op.b_reg       = -1;
      op.ivb_half    = 0;
      op.ivb_buf     = 0;
      op.negate      = 0;
      op.first       = 0;
      op.last        = 0;
      op.wb_mode     = 0;
      op.dest_type   = 0;
      op.dest_addr   = 0;
      op.newton_op   = 0;
      op.fsel        = 0;
      op.accumulate  = 0;
      op.bank        = -1;
      op.bank_addr   = 0;
      op.ivb         = 0;
      op.ivb_addr    = 0;
      op.emit_seq    = emit_seq;
      op.word_addr   = word_addr;
      op.word_seq    = word_seq;
      op.sync_seq    = sync_seq;
      return op;
    endfunction

    // bank, lane code and address offset of an A source
    function automatic void a_source(int asrc, config_t cfg, int light, output int bank, output int kind, output int offset);
      bank   = -1;
      kind   = K_REG;
      offset = 0;
      case (asrc)
        MTX: begin
          bank = 0;
          kind = K_MTX;
        end
        LGT: begin
          bank = 1;
          kind = K_LGT;
        end
        LGTI: begin
          bank   = 1;
          kind   = K_LGT;
          offset = 28 * light;
        end
        SCR: begin
          bank = 2;
          kind = K_SCR;
        end
        CURMV: begin
          if (cfg.mv_level <= 10) begin
            bank   = 0;
            kind   = K_MTX;
            offset = 51 + 17 * cfg.mv_level;
          end else begin
            bank   = 2;
            kind   = K_SCR;
            offset = 17 * (cfg.mv_level - 11);
          end
        end
        CURP: begin
          bank   = 0;
          kind   = K_MTX;
          offset = 17 * cfg.p_level;
        end
        IVB: begin
          kind = K_IVB;
        end
        default: begin
        end
      endcase
    endfunction

    function automatic void expand_vmac(logic [63:0] word, config_t cfg, int light, int buffer, int vertex);
      int nres;
      int nterm;
      int asrc;
      int abase;
      int ats;
      int ars;
      int aexp;
      int bsrc;
      int bbase;
      int bts;
      int brs;
      int dtype;
      int dbase;
      int wbmode;
      int cross_mode;
      int aone;
      int bank;
      int kind;
      int offset;
      int pair;
      int half;
      int dest_type;
      nres   = int'(word[59:58]) + 1;
      nterm  = int'(word[57:56]) + 1;
      asrc   = int'(word[55:53]);
      abase  = int'(word[52:45]);
      ats    = int'(word[44:42]);
      ars    = int'(word[41:39]);
      aexp   = int'(word[38:37]);
      bsrc   = int'(word[36:35]);
      bbase  = int'(word[34:30]);
      bts    = int'(word[29:27]);
      brs    = int'(word[26:24]);
      dtype  = int'(word[23:21]);
      dbase  = int'(word[20:13]);
      wbmode = int'(word[12:10]);
      cross_mode  = int'(word[3]);
      aone   = int'(word[0]);
      pair   = vertex / 2;
      half   = (lanes == 1) ? vertex % 2 : 0;
      if (cross_mode != 0) begin
        nres  = 3;
        nterm = 2;
      end
      a_source(asrc, cfg, light, bank, kind, offset);

      // destination code
      case (dtype)
        D_REG:    dest_type = 0;
        D_NEWTON: dest_type = 1;
        D_FMT:    dest_type = 2;
        D_FLAG:   dest_type = 3;
        D_MTX:    dest_type = 4;
        D_LGT:    dest_type = 5;
        D_LGTI:   dest_type = 5;
        default:  dest_type = 6;
      endcase
      if (wbmode == WB_NSCAN && dtype != D_NEWTON) begin
        dest_type = T_NONE;
      end

      // exponent word
      if (bank >= 0 && (aexp == 1 || aexp == 2)) begin
        op_t op;
        op           = blank_op();
        op.kind      = OP_EXP;
        op.a_kind    = kind;
        op.bank      = bank;
        op.bank_addr = (offset + ((asrc == CURMV || asrc == CURP) ? 0 : abase) + ((aexp == 1) ? 16 : 9)) % 256;
        ops.push_back(op);
      end

      for (int result = 0; result < nres; result++) begin
        for (int term = 0; term < nterm; term++) begin
          op_t op;
          int  a_index;
          int  b_index;
          op = blank_op();
          if (cross_mode != 0) begin
            a_index   = abase + ((term == 0) ? (result + 1) % 3 : (result + 2) % 3) * ats;
            b_index   = bbase + ((term == 0) ? (result + 2) % 3 : (result + 1) % 3) * bts;
            op.negate = (term == 1) ? 1 : 0;
          end else begin
            a_index   = abase + result * ars + term * ats;
            b_index   = bbase + result * brs + ((bsrc == B_ONEREG) ? term - 1 : term) * bts;
            op.negate = int'(word[4 + term]);
          end

          // A operand
          if (aone != 0 && term == 0) begin
            op.a_kind = K_ONE;
          end else begin
            op.a_kind = kind;
            if (asrc == REG) begin
              op.a_reg = a_index % 32;
            end else if (asrc == IVB) begin
              op.ivb      = 1;
              op.ivb_addr = 16 * pair + a_index % 16;
            end else begin
              op.bank        = bank;
              op.bank_addr   = (offset + a_index) % 256;
              op.a_block_exp = (aexp == 1 || aexp == 2) ? 1 : 0;
            end
          end

          // B operand
          if (bsrc == B_ONE || (bsrc == B_ONEREG && term == 0)) begin
            op.b_kind = 2;
          end else if (bsrc == B_IVB) begin
            op.b_kind = 1;
            if (op.ivb == 0) begin
              op.ivb      = 1;
              op.ivb_addr = 16 * pair + b_index % 16;
            end
          end else begin
            op.b_kind = 0;
            op.b_reg  = b_index % 32;
          end

          // result
          op.ivb_half   = half;
          op.ivb_buf    = buffer;
          op.first      = (term == 0) ? 1 : 0;
          op.last       = (term == nterm - 1) ? 1 : 0;
          op.wb_mode    = wbmode;
          op.dest_type  = dest_type;
          op.dest_addr  = (dbase + result + ((dtype == D_LGTI) ? 28 * light : 0)) % 256;
          op.newton_op  = int'(word[9:8]);
          op.fsel       = int'(word[2]);
          op.accumulate = int'(word[1]);
          ops.push_back(op);
        end
      end
    endfunction
  endclass

endpackage
