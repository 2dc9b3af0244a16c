// Unit bench of the MAC lane

module tb_lane #(
  parameter int LANE      = 1,
  parameter int REGISTERS = 32,
  parameter int CYCLES    = 200000
);

  import lane_reference_pkg::*;

  localparam int KIND_IDLE  = 0;
  localparam int KIND_EXP   = 1;
  localparam int KIND_CLEAR = 2;
  localparam int KIND_TERM  = 3;

  localparam int A_REG = 0;
  localparam int A_MTX = 1;
  localparam int A_LGT = 2;
  localparam int A_SCR = 3;
  localparam int A_IVB = 4;
  localparam int A_ONE = 5;
  localparam int B_REG = 0;
  localparam int B_IVB = 1;
  localparam int B_ONE = 2;

  localparam logic [31:0] ONE   = 32'h0001_0000;
  localparam int          NEVER = 32'h7fff_ffff;
  localparam int          NONE  = -1;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  a_kind;
    logic [4:0]  a_reg;
    logic        block;
    logic [1:0]  b_kind;
    logic [4:0]  b_reg;
    logic        half;
    logic        negate;
    logic        first;
    logic        last;
    logic [2:0]  mode;
    logic [2:0]  dest_type;
    logic [7:0]  dest_addr;
    logic [1:0]  newton_op;
    logic        fsel;
    logic        accumulate;
    logic        stray;
    logic [31:0] mtx;
    logic [31:0] lgt;
    logic [31:0] scr;
    logic [63:0] ivb;
  } step_t;

  typedef struct packed {
    int          due;
    logic        stray;
    logic [4:0]  dest;
    logic [31:0] mantissa;
    logic [7:0]  exponent;
  } response_t;

  typedef struct packed {
    logic [4:0] addr;
    int         arrival;
  } parked_t;

  // lane under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        op_valid;
  logic [2:0]  op_a_kind;
  logic [4:0]  op_a_reg;
  logic        op_a_block_exp;
  logic        op_exp_load;
  logic [1:0]  op_b_kind;
  logic [4:0]  op_b_reg;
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
  logic [31:0] mtx_rdata;
  logic [31:0] lgt_rdata;
  logic [31:0] scr_rdata;
  logic [63:0] ivb_rdata;
  logic        bank_we;
  logic [1:0]  bank_sel;
  logic [7:0]  bank_addr;
  logic [31:0] bank_wdata;
  logic        fmt_we;
  logic [3:0]  fmt_slot;
  logic [31:0] fmt_data;
  logic        nt_req;
  logic [1:0]  nt_op;
  logic [63:0] nt_x;
  logic [8:0]  nt_q;
  logic [4:0]  nt_dest;
  logic        nt_rsp_valid;
  logic [4:0]  nt_rsp_dest;
  logic [31:0] nt_rsp_mant;
  logic [7:0]  nt_rsp_exp;
  logic        sb_release;
  logic [4:0]  sb_release_reg;
  logic        active;

  always #5 clk = ~clk;

  tnl_lane #(
    .LANE      (LANE),
    .REGISTERS (REGISTERS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .mtx_rdata      (mtx_rdata),
    .lgt_rdata      (lgt_rdata),
    .scr_rdata      (scr_rdata),
    .ivb_rdata      (ivb_rdata),
    .bank_we        (bank_we),
    .bank_sel       (bank_sel),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .fmt_we         (fmt_we),
    .fmt_slot       (fmt_slot),
    .fmt_data       (fmt_data),
    .nt_req         (nt_req),
    .nt_op          (nt_op),
    .nt_x           (nt_x),
    .nt_q           (nt_q),
    .nt_dest        (nt_dest),
    .nt_rsp_valid   (nt_rsp_valid),
    .nt_rsp_dest    (nt_rsp_dest),
    .nt_rsp_mant    (nt_rsp_mant),
    .nt_rsp_exp     (nt_rsp_exp),
    .sb_release     (sb_release),
    .sb_release_reg (sb_release_reg),
    .active         (active)
  );

  // random numbers, the same sequence in every simulator
  longint unsigned rng_state;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [31:0] random_mantissa();
    logic [31:0] value;
    int          width;
    case (below(6))
      0: begin
        value = random32();
      end
      1: begin
        case (below(10))
          0:       value = 32'h0000_0000;
          1:       value = 32'h0000_0001;
          2:       value = 32'hffff_ffff;
          3:       value = 32'h0001_0000;
          4:       value = 32'hffff_0000;
          5:       value = 32'h7fff_ffff;
          6:       value = 32'h8000_0000;
          7:       value = 32'h0000_8000;
          8:       value = 32'hffff_8000;
          default: value = 32'h0001_8000;
        endcase
      end
      default: begin
        width = 1 + below(32);
        value = random32();
        value = 32'($signed(value << (32 - width)) >>> (32 - width));
      end
    endcase
    return value;
  endfunction

  function automatic logic [7:0] random_exponent();
    case (below(8))
      0:       return 8'(random32());
      1:       return 8'(below(30) - 45);
      2:       return 8'(below(40) + 4);
      default: return 8'(below(25) - 12);
    endcase
  endfunction

  // reference state
  logic [31:0]  model_mantissa [32];
  logic [7:0]   model_exponent [32];
  logic [1:0]   model_flags;
  int           model_scan;
  logic [7:0]   model_block;
  longint       model_acc;
  int           ready_cycle [32];
  int           newton_in_flight;
  int           newton_delay;
  response_t    responses [$];
  step_t        queue [$];

  // register file of release 1.0 and the park, cycle by cycle
  logic [31:0]  file_mantissa [32];
  logic [7:0]   file_exponent [32];
  bit           file_known [32];
  parked_t      park_model [$];

  // expected events by cycle
  bit           expect_release [16];
  logic [4:0]   expect_release_reg [16];
  bit           expect_newton [16];
  logic [1:0]   expect_newton_op [16];
  logic [63:0]  expect_newton_x [16];
  logic [8:0]   expect_newton_q [16];
  logic [4:0]   expect_newton_dest [16];
  int           expect_dest [16];
  logic [7:0]   expect_addr [16];
  logic [31:0]  expect_mantissa [16];
  logic [7:0]   expect_exponent [16];
  logic         expect_fsel [16];
  int           expect_active [16];

  int cycle;
  int stall;
  int checks;
  int errors;
  int results;

  // what the bench has seen
  int cover_acc_saturated;
  int cover_shift_zero;
  int cover_left_saturated;
  int cover_tie;
  int cover_nscan;
  int cover_nwrite;
  int cover_nwrite_empty;
  int cover_maskf_open;
  int cover_maskf_closed;
  int cover_accumulate_saturated;
  int cover_newton;
  int cover_back_to_back;
  int cover_park_most;
  int cover_park_full;
  int cover_park_read [5];
  int cover_park_old;
  int cover_park_write;
  int cover_park_newer;
  int cover_stray;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("tb_lane: cycle %0d: %s", cycle, message);
    end
  endfunction

  // steps
  function automatic step_t new_step(int kind);
    step_t step;
    step           = '0;
    step.kind      = 2'(kind);
    step.a_kind    = 3'(below(8));
    step.a_reg     = 5'(below(32));
    step.b_kind    = 2'(below(4));
    step.b_reg     = 5'(below(32));
    step.mode      = 3'(below(8));
    step.dest_type = 3'(below(8));
    step.dest_addr = 8'(random32());
    step.mtx       = random_mantissa();
    step.lgt       = random_mantissa();
    step.scr       = random_mantissa();
    step.ivb[31:0]  = random_mantissa();
    step.ivb[63:32] = random_mantissa();
    step.half       = 1'(below(2));
    return step;
  endfunction

  function automatic step_t new_term();
    step_t step;
    step            = new_step(KIND_TERM);
    step.a_kind     = 3'(A_ONE);
    step.b_kind     = 2'(B_ONE);
    step.block      = 1'b0;
    step.negate     = 1'b0;
    step.first      = 1'b1;
    step.last       = 1'b1;
    step.mode       = 3'(MODE_SAT);
    step.dest_type  = 3'(DEST_NONE);
    step.accumulate = 1'b0;
    return step;
  endfunction

  function automatic void push_exponent(int bank, logic [7:0] exponent);
    step_t step;
    step        = new_step(KIND_EXP);
    step.a_kind = 3'(bank);
    case (bank)
      A_LGT:   step.lgt[7:0] = exponent;
      A_SCR:   step.scr[7:0] = exponent;
      default: step.mtx[7:0] = exponent;
    endcase
    queue.push_back(step);
  endfunction

  // copy (mantissa, exponent) into a register through KEEP
  function automatic void load_register(int index, logic [31:0] mantissa, logic [7:0] exponent);
    step_t step;
    push_exponent(A_MTX, exponent);
    step           = new_term();
    step.a_kind    = 3'(A_MTX);
    step.block     = 1'b1;
    step.mtx       = mantissa;
    step.mode      = 3'(MODE_KEEP);
    step.dest_type = 3'(DEST_REG);
    step.dest_addr = 8'(index);
    queue.push_back(step);
  endfunction

  // one term of bank value times ONE, written by the given mode
  function automatic void push_value(logic [31:0] value, int mode, int dest_type, int dest_addr);
    step_t step;
    step           = new_term();
    step.a_kind    = 3'(A_MTX);
    step.mtx       = value;
    step.mode      = 3'(mode);
    step.dest_type = 3'(dest_type);
    step.dest_addr = 8'(dest_addr);
    queue.push_back(step);
  endfunction

  // register times register, repeated with the given signs
  function automatic void push_product(int a_reg, int b_reg, int terms, bit negate_all,
                                       int mode, int dest_type, int dest_addr);
    step_t step;
    for (int term = 0; term < terms; term++) begin
      step           = new_term();
      step.a_kind    = 3'(A_REG);
      step.a_reg     = 5'(a_reg);
      step.b_kind    = 2'(B_REG);
      step.b_reg     = 5'(b_reg);
      step.first     = (term == 0);
      step.last      = (term == terms - 1);
      step.negate    = negate_all;
      step.mode      = 3'(mode);
      step.dest_type = 3'(dest_type);
      step.dest_addr = 8'(dest_addr);
      queue.push_back(step);
    end
  endfunction

  function automatic void push_idle(int count);
    for (int index = 0; index < count; index++) begin
      queue.push_back(new_step(KIND_IDLE));
    end
  endfunction

  // reference model of one step at R2
  function automatic void operand_a(step_t step, output logic [31:0] mantissa, output int exponent);
    logic [31:0] ivb_word;
    ivb_word = ((LANE % 2 == 1) ^ step.half) ? step.ivb[63:32] : step.ivb[31:0];
    exponent = 0;
    case (int'(step.a_kind))
      A_REG: begin
        mantissa = model_mantissa[step.a_reg];
        exponent = int'($signed(model_exponent[step.a_reg]));
      end
      A_MTX:   mantissa = step.mtx;
      A_LGT:   mantissa = step.lgt;
      A_SCR:   mantissa = step.scr;
      A_IVB:   mantissa = ivb_word;
      A_ONE:   mantissa = ONE;
      default: mantissa = 32'd0;
    endcase
    if (step.block && step.a_kind >= 3'(A_MTX) && step.a_kind <= 3'(A_SCR)) begin
      exponent = int'($signed(model_block));
    end
  endfunction

  function automatic void operand_b(step_t step, output logic [31:0] mantissa, output int exponent);
    logic [31:0] ivb_word;
    ivb_word = ((LANE % 2 == 1) ^ step.half) ? step.ivb[63:32] : step.ivb[31:0];
    exponent = 0;
    case (int'(step.b_kind))
      B_REG: begin
        mantissa = model_mantissa[step.b_reg];
        exponent = int'($signed(model_exponent[step.b_reg]));
      end
      B_IVB:   mantissa = ivb_word;
      B_ONE:   mantissa = ONE;
      default: mantissa = 32'd0;
    endcase
  endfunction

  function automatic void finish_result(step_t step, int q, int issue);
    int          at_w1;
    int          at_w2;
    int          mode;
    int          dest;
    int          shift;
    longint      acc;
    longint      rounded;
    int          value;
    int          exponent;
    wide_t       remainder;

    at_w1 = (issue + 4) % 16;
    at_w2 = (issue + 5) % 16;
    mode  = int'(step.mode);
    dest  = int'(step.dest_type);
    acc   = model_acc;
    results++;

    if (dest == DEST_NEWTON) begin
      expect_newton[at_w1]      = 1'b1;
      expect_newton_op[at_w1]   = step.newton_op;
      expect_newton_x[at_w1]    = acc;
      expect_newton_q[at_w1]    = 9'(q);
      expect_newton_dest[at_w1] = step.dest_addr[4:0];
      cover_newton++;
    end
    if (dest == DEST_REG && mode != MODE_NSCAN) begin
      expect_release[at_w1]     = 1'b1;
      expect_release_reg[at_w1] = step.dest_addr[4:0];
    end
    if (mode == MODE_NSCAN) begin
      if (nbits(acc) > model_scan) begin
        model_scan = nbits(acc);
      end
      cover_nscan++;
      return;
    end
    if (dest == DEST_NEWTON || dest == DEST_NONE) begin
      return;
    end

    // scaled value of the mode
    shift    = 16 - q;
    exponent = 0;
    case (mode)
      MODE_KEEP: begin
        shift    = 16;
        exponent = clamp8(q);
      end
      MODE_NWRITE: begin
        shift    = model_scan - 31;
        exponent = clamp8(q - 16 + shift);
        cover_nwrite++;
      end
      default: begin
      end
    endcase
    rounded = scale(acc, shift);
    value   = sat32(rounded);

    if (shift >= 63 && acc != 0) begin
      cover_shift_zero++;
    end
    if (shift <= 0 && value != int'(acc <<< (-shift))) begin
      cover_left_saturated++;
    end
    if (shift >= 1 && shift <= 62) begin
      remainder = wide_t'(acc) - (wide_t'(acc) >>> shift <<< shift);
      if (remainder == (wide_t'(1) <<< (shift - 1))) begin
        cover_tie++;
      end
    end

    case (mode)
      MODE_MAX0: begin
        if (value < 0) begin
          value = 0;
        end
      end
      MODE_CLAMP01: begin
        if (value < 0) begin
          value = 0;
        end else if (value > 65536) begin
          value = 65536;
        end
      end
      MODE_NWRITE: begin
        if (model_scan == 0) begin
          value    = 0;
          exponent = 0;
          cover_nwrite_empty++;
        end
      end
      MODE_MASKF: begin
        if (model_flags[step.fsel]) begin
          cover_maskf_open++;
        end else begin
          value = 0;
          cover_maskf_closed++;
        end
      end
      MODE_EXPW: begin
        value = clamp8(q);
      end
      default: begin
      end
    endcase

    if (dest == DEST_REG && step.accumulate &&
        (mode == MODE_SAT || mode == MODE_MAX0 || mode == MODE_CLAMP01 || mode == MODE_MASKF)) begin
      rounded = longint'($signed(model_mantissa[step.dest_addr[4:0]])) + longint'(value);
      value   = sat32(rounded);
      if (longint'(value) != rounded) begin
        cover_accumulate_saturated++;
      end
    end

    expect_dest[at_w2]     = dest;
    expect_addr[at_w2]     = step.dest_addr;
    expect_mantissa[at_w2] = 32'(value);
    expect_exponent[at_w2] = 8'(exponent);
    expect_fsel[at_w2]     = step.fsel;

    case (dest)
      DEST_REG: begin
        if (int'(step.dest_addr[4:0]) < REGISTERS) begin
          model_mantissa[step.dest_addr[4:0]] = 32'(value);
          model_exponent[step.dest_addr[4:0]] = 8'(exponent);
        end
      end
      DEST_FLAG: begin
        // the flag takes sat32 of the scaled value, not the masked or clamped one
        value = sat32(scale(acc, shift));
        model_flags[step.fsel] = (mode == MODE_MAX0) ? (value >= 0) : (value > 0);
        expect_mantissa[at_w2] = 32'(model_flags[step.fsel]);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void model_step(step_t step, int issue);
    logic [31:0] mantissa_a;
    logic [31:0] mantissa_b;
    int          exponent_a;
    int          exponent_b;
    longint      product;
    longint      base;
    wide_t       exact;

    case (int'(step.kind))
      KIND_EXP: begin
        case (int'(step.a_kind))
          A_LGT:   model_block = step.lgt[7:0];
          A_SCR:   model_block = step.scr[7:0];
          default: model_block = step.mtx[7:0];
        endcase
      end
      KIND_CLEAR: begin
        model_scan = 0;
      end
      KIND_TERM: begin
        operand_a(step, mantissa_a, exponent_a);
        operand_b(step, mantissa_b, exponent_b);
        product = longint'($signed(mantissa_a)) * longint'($signed(mantissa_b));
        base    = step.first ? 64'sd0 : model_acc;
        exact   = wide_t'(base) + (step.negate ? -wide_t'(product) : wide_t'(product));
        model_acc = accumulate(base, product, step.negate);
        if (wide_t'(model_acc) != exact) begin
          cover_acc_saturated++;
        end
        if (step.last) begin
          finish_result(step, exponent_a + exponent_b, issue);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // scoreboard as the sequencer keeps it
  function automatic bit can_issue(step_t step, int issue);
    int dest;
    if (step.kind != 2'(KIND_TERM)) begin
      return 1'b1;
    end
    if (step.a_kind == 3'(A_REG) && issue < ready_cycle[step.a_reg]) begin
      return 1'b0;
    end
    if (step.b_kind == 2'(B_REG) && issue < ready_cycle[step.b_reg]) begin
      return 1'b0;
    end
    if (step.last) begin
      dest = int'(step.dest_type);
      if (dest == DEST_REG && step.mode != 3'(MODE_NSCAN) && issue < ready_cycle[step.dest_addr[4:0]]) begin
        return 1'b0;
      end
      if (dest == DEST_NEWTON && (issue < ready_cycle[step.dest_addr[4:0]] || newton_in_flight >= 2)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void claim(step_t step, int issue);
    int        dest;
    response_t response;
    if (step.kind != 2'(KIND_TERM) || !step.last) begin
      return;
    end
    if (step.stray) begin
      response.due      = issue + 5;
      response.stray    = 1'b1;
      response.dest     = step.dest_addr[4:0];
      response.mantissa = random_mantissa();
      response.exponent = random_exponent();
      responses.push_back(response);
    end
    dest = int'(step.dest_type);
    if (step.a_kind == 3'(A_REG) && ready_cycle[step.a_reg] == issue) begin
      cover_back_to_back++;
    end
    if (dest == DEST_REG && step.mode != 3'(MODE_NSCAN)) begin
      ready_cycle[step.dest_addr[4:0]] = NEVER;
    end
    if (dest == DEST_NEWTON) begin
      ready_cycle[step.dest_addr[4:0]] = NEVER;
      newton_in_flight++;
    end
  endfunction

  // R2 inputs for one cycle
  task automatic drive(step_t step);
    op_valid       = (step.kind == 2'(KIND_TERM));
    op_exp_load    = (step.kind == 2'(KIND_EXP));
    op_clr_scan    = (step.kind == 2'(KIND_CLEAR));
    op_a_kind      = step.a_kind;
    op_a_reg       = step.a_reg;
    op_a_block_exp = step.block;
    op_b_kind      = step.b_kind;
    op_b_reg       = step.b_reg;
    op_ivb_half    = step.half;
    op_negate      = step.negate;
    op_first       = step.first;
    op_last        = step.last;
    op_wb_mode     = step.mode;
    op_dest_type   = step.dest_type;
    op_dest_addr   = step.dest_addr;
    op_newton_op   = step.newton_op;
    op_fsel        = step.fsel;
    op_accumulate  = step.accumulate;
    mtx_rdata      = step.mtx;
    lgt_rdata      = step.lgt;
    scr_rdata      = step.scr;
    ivb_rdata      = step.ivb;
  endtask

  // Newton responses, at most one a cycle
  task automatic drive_newton(int now);
    response_t response;
    int        pick;
    pick = NONE;
    foreach (responses[index]) begin
      if (pick == NONE && responses[index].due <= now) begin
        pick = index;
      end
    end
    if (pick == NONE) begin
      nt_rsp_valid = 1'b0;
      nt_rsp_dest  = 5'(random32());
      nt_rsp_mant  = random32();
      nt_rsp_exp   = 8'(random32());
      return;
    end
    response = responses[pick];
    responses.delete(pick);
    nt_rsp_valid = 1'b1;
    nt_rsp_dest  = response.dest;
    nt_rsp_mant  = response.mantissa;
    nt_rsp_exp   = response.exponent;
    // A stray response meets the W2 write of its register, which wins.
    if (response.stray) begin
      cover_stray++;
      return;
    end
    if (int'(response.dest) < REGISTERS) begin
      model_mantissa[response.dest] = response.mantissa;
      model_exponent[response.dest] = response.exponent;
    end
    ready_cycle[response.dest] = now + 1;
    newton_in_flight--;
  endtask

  // outputs of the cycle that ends at this edge
  task automatic check_outputs();
    int        slot;
    int        dest;
    response_t response;
    slot = cycle % 16;
    dest = expect_dest[slot];

    checks++;
    if (active !== (expect_active[slot] != 0 || park_model.size() != 0)) begin
      fail($sformatf("active %b, expected %b", active, expect_active[slot] != 0 || park_model.size() != 0));
    end

    checks++;
    if (sb_release !== expect_release[slot] ||
        (sb_release && sb_release_reg !== expect_release_reg[slot])) begin
      fail($sformatf("release %b r%0d, expected %b r%0d", sb_release, sb_release_reg,
                     expect_release[slot], expect_release_reg[slot]));
    end
    if (sb_release === 1'b1) begin
      ready_cycle[sb_release_reg] = cycle + 2;
    end

    checks++;
    if (nt_req !== expect_newton[slot] ||
        (nt_req && (nt_op !== expect_newton_op[slot] || nt_x !== expect_newton_x[slot] ||
                    nt_q !== expect_newton_q[slot] || nt_dest !== expect_newton_dest[slot]))) begin
      fail($sformatf("newton %b op %0d x %h q %0d r%0d, expected %b op %0d x %h q %0d r%0d",
                     nt_req, nt_op, nt_x, $signed(nt_q), nt_dest, expect_newton[slot],
                     expect_newton_op[slot], expect_newton_x[slot], $signed(expect_newton_q[slot]),
                     expect_newton_dest[slot]));
    end
    if (nt_req === 1'b1) begin
      response.due      = cycle + ((newton_delay != 0) ? newton_delay : 1 + below(20));
      response.stray    = 1'b0;
      response.dest     = nt_dest;
      response.mantissa = random_mantissa();
      response.exponent = random_exponent();
      responses.push_back(response);
    end

    checks++;
    if (dut.register_write !== (dest == DEST_REG) ||
        (dest == DEST_REG && (dut.register_write_addr !== expect_addr[slot][4:0] ||
                              dut.register_write_mantissa !== expect_mantissa[slot] ||
                              dut.register_write_exponent !== expect_exponent[slot]))) begin
      fail($sformatf("register write %b r%0d %h e%0d, expected %b r%0d %h e%0d",
                     dut.register_write, dut.register_write_addr, dut.register_write_mantissa,
                     $signed(dut.register_write_exponent), dest == DEST_REG, expect_addr[slot][4:0],
                     expect_mantissa[slot], $signed(expect_exponent[slot])));
    end

    checks++;
    if (bank_we !== (dest >= DEST_MTX && dest <= DEST_SCR) ||
        (bank_we && (bank_sel !== 2'(dest - DEST_MTX) || bank_addr !== expect_addr[slot] ||
                     bank_wdata !== expect_mantissa[slot]))) begin
      fail($sformatf("bank write %b sel %0d [%0d] %h, expected dest %0d [%0d] %h", bank_we,
                     bank_sel, bank_addr, bank_wdata, dest, expect_addr[slot], expect_mantissa[slot]));
    end

    checks++;
    if (fmt_we !== (dest == DEST_FMT) ||
        (fmt_we && (fmt_slot !== expect_addr[slot][3:0] || fmt_data !== expect_mantissa[slot]))) begin
      fail($sformatf("staging write %b [%0d] %h, expected %b [%0d] %h", fmt_we, fmt_slot, fmt_data,
                     dest == DEST_FMT, expect_addr[slot][3:0], expect_mantissa[slot]));
    end

    checks++;
    if (dut.flag_write !== (dest == DEST_FLAG) ||
        (dest == DEST_FLAG && (dut.w2_result.fsel !== expect_fsel[slot] ||
                               dut.condition !== expect_mantissa[slot][0]))) begin
      fail($sformatf("flag write %b f%0d %b, expected %b f%0d %b", dut.flag_write,
                     dut.w2_result.fsel, dut.condition, dest == DEST_FLAG, expect_fsel[slot],
                     expect_mantissa[slot][0]));
    end

    expect_release[slot] = 1'b0;
    expect_newton[slot]  = 1'b0;
    expect_dest[slot]    = NONE;
    expect_active[slot]  = 0;
  endtask

  // Every read must give what the register file of release 1.0 gives in the
  // same cycle. That file takes both writes at the end of the cycle, and the W2
  // write wins. Words it has not been given yet are not compared.
  function automatic void check_read(string port, logic [4:0] addr, logic [31:0] mantissa,
                                     logic [7:0] exponent, bit with_exponent);
    if (!file_known[addr]) begin
      return;
    end
    checks++;
    if (mantissa !== file_mantissa[addr] || (with_exponent && exponent !== file_exponent[addr])) begin
      fail($sformatf("read %s of r%0d gives %h e%0d, expected %h e%0d", port, addr, mantissa,
                     $signed(exponent), file_mantissa[addr], $signed(file_exponent[addr])));
    end
  endfunction

  function automatic void update_file();
    if (nt_rsp_valid && int'(nt_rsp_dest) < REGISTERS) begin
      file_mantissa[nt_rsp_dest] = nt_rsp_mant;
      file_exponent[nt_rsp_dest] = nt_rsp_exp;
      file_known[nt_rsp_dest]    = 1'b1;
    end
    if (dut.register_write && int'(dut.register_write_addr) < REGISTERS) begin
      file_mantissa[dut.register_write_addr] = dut.register_write_mantissa;
      file_exponent[dut.register_write_addr] = dut.register_write_exponent;
      file_known[dut.register_write_addr]    = 1'b1;
    end
  endfunction

  function automatic int parked_at(logic [4:0] addr);
    foreach (park_model[index]) begin
      if (park_model[index].addr == addr) begin
        return index;
      end
    end
    return NONE;
  endfunction

  function automatic void cover_parked_read(logic [4:0] addr);
    int index;
    index = parked_at(addr);
    if (index != NONE) begin
      cover_park_read[(cycle - park_model[index].arrival > 4) ? 4 : cycle - park_model[index].arrival]++;
    end
  endfunction

  // The park holds Newton results in arrival order and writes the oldest in a
  // cycle without a W2 write. A W2 write or a newer result for the same register
  // cancels a parked one. More than two results parked is an overflow.
  function automatic void check_park();
    logic [1:0] valid;
    valid = {park_model.size() > 1, park_model.size() > 0};
    checks++;
    if (dut.u_regfile.park_valid !== valid ||
        (valid[0] && dut.u_regfile.park[0].addr !== park_model[0].addr) ||
        (valid[1] && dut.u_regfile.park[1].addr !== park_model[1].addr)) begin
      fail($sformatf("park %b r%0d r%0d, expected %b r%0d r%0d", dut.u_regfile.park_valid,
                     dut.u_regfile.park[0].addr, dut.u_regfile.park[1].addr, valid,
                     valid[0] ? park_model[0].addr : 5'd0, valid[1] ? park_model[1].addr : 5'd0));
    end
  endfunction

  function automatic void update_park();
    bit         write;
    logic [4:0] addr;
    parked_t    entry;
    write = dut.register_write;
    addr  = dut.register_write_addr;
    if (!write && park_model.size() != 0) begin
      void'(park_model.pop_front());
    end
    for (int index = park_model.size() - 1; index >= 0; index--) begin
      if (write && park_model[index].addr == addr) begin
        park_model.delete(index);
        cover_park_write++;
      end else if (nt_rsp_valid && park_model[index].addr == nt_rsp_dest) begin
        park_model.delete(index);
        cover_park_newer++;
      end
    end
    if (nt_rsp_valid && int'(nt_rsp_dest) < REGISTERS && !(write && addr == nt_rsp_dest)) begin
      entry.addr    = nt_rsp_dest;
      entry.arrival = cycle;
      park_model.push_back(entry);
    end
    if (park_model.size() > 2) begin
      fail($sformatf("park overflow, %0d results parked", park_model.size()));
    end
    if (park_model.size() > cover_park_most) begin
      cover_park_most = park_model.size();
    end
    if (park_model.size() == 2) begin
      cover_park_full++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      check_read("A", op_a_reg, dut.reg_a_mantissa, dut.reg_a_exponent, 1'b1);
      check_read("B", op_b_reg, dut.reg_b_mantissa, dut.reg_b_exponent, 1'b1);
      if (dut.register_write) begin
        check_read("C", dut.register_write_addr, dut.reg_old_mantissa, 8'd0, 1'b0);
      end
      check_park();
      if (op_valid && op_a_kind == 3'(A_REG)) begin
        cover_parked_read(op_a_reg);
      end
      if (op_valid && op_b_kind == 2'(B_REG)) begin
        cover_parked_read(op_b_reg);
      end
      if (dut.register_write && dut.accumulate && parked_at(dut.register_write_addr) != NONE) begin
        cover_park_old++;
      end
      update_park();
      update_file();
    end
  end

  // Sampled before the next drive, active still sees the inputs of the step
  // issued a cycle earlier, alongside the M1 register of that step.
  function automatic void mark_active(step_t step, int issue);
    int last_stage;
    case (int'(step.kind))
      KIND_EXP:   last_stage = 1;
      KIND_CLEAR: last_stage = 4;
      KIND_TERM: begin
        last_stage = 3;
        if (step.last) begin
          last_stage = (expect_dest[(issue + 5) % 16] != NONE) ? 5 : 4;
        end
      end
      default:    last_stage = 0;
    endcase
    for (int stage = 1; stage <= last_stage; stage++) begin
      expect_active[(issue + stage) % 16]++;
    end
  endfunction

  // Inputs change and outputs are sampled at the falling edge, so the lane takes
  // the step driven in a cycle as its R2 of that same cycle.
  task automatic tick();
    step_t step;
    @(negedge clk);
    cycle++;
    check_outputs();
    drive_newton(cycle);
    if (queue.size() != 0 && can_issue(queue[0], cycle)) begin
      step = queue.pop_front();
      stall = 0;
    end else begin
      step = new_step(KIND_IDLE);
      if (queue.size() != 0) begin
        stall++;
      end
    end
    if (stall > 100) begin
      fail("scoreboard never released");
      stall = 0;
      void'(queue.pop_front());
    end
    claim(step, cycle);
    model_step(step, cycle);
    mark_active(step, cycle);
    drive(step);
  endtask

  task automatic run_queue();
    while (queue.size() != 0 && errors < 20) begin
      tick();
    end
  endtask

  function automatic bit outstanding();
    for (int slot = 0; slot < 16; slot++) begin
      if (expect_release[slot] || expect_newton[slot] || expect_dest[slot] != NONE ||
          expect_active[slot] != 0) begin
        return 1'b1;
      end
    end
    return (responses.size() != 0) || (newton_in_flight != 0) || (park_model.size() != 0);
  endfunction

  task automatic settle();
    for (int index = 0; index < 200 && outstanding(); index++) begin
      tick();
    end
  endtask

  // directed cases
  task automatic directed_accumulator();
    load_register(1, 32'h8000_0000, 8'd0);
    for (int negate = 0; negate < 2; negate++) begin
      for (int terms = 2; terms <= 4; terms++) begin
        push_product(1, 1, terms, negate[0], MODE_SAT, DEST_NEWTON, 20 + terms);
        push_product(1, 1, terms, negate[0], MODE_KEEP, DEST_FMT, terms);
      end
    end
    // saturate up, then come back down by one term
    for (int negate = 0; negate < 2; negate++) begin
      push_product(1, 1, 3, negate[0], MODE_SAT, DEST_NONE, 0);
      queue[queue.size() - 1].last = 1'b0;
      push_product(1, 1, 1, !negate[0], MODE_SAT, DEST_NEWTON, 30);
      queue[queue.size() - 1].first = 1'b0;
    end
    run_queue();
  endtask

  task automatic directed_right_limit();
    // q from -50 to -40 on a full accumulator: s from 66 down to 56
    load_register(2, 32'h8000_0000, -8'sd25);
    for (int exponent = -25; exponent <= -15; exponent++) begin
      load_register(3, 32'h8000_0000, 8'(exponent));
      for (int terms = 1; terms <= 2; terms++) begin
        push_product(2, 3, terms, 1'b0, MODE_SAT, DEST_FMT, 1);
        push_product(2, 3, terms, 1'b1, MODE_SAT, DEST_FMT, 2);
      end
    end
    run_queue();
  endtask

  task automatic directed_left_limit();
    int          amounts [15] = '{0, 1, 15, 16, 30, 31, 32, 33, 62, 63, 64, 65, 100, 200, 238};
    logic [31:0] values [7]   = '{32'h1, 32'hffff_ffff, 32'h3, 32'hffff_fffd, 32'h0,
                                  32'h7fff_ffff, 32'h8000_0000};
    int          q;
    foreach (amounts[index]) begin
      q = 16 + amounts[index];
      load_register(4, 32'h1, 8'(q / 2));
      foreach (values[value_index]) begin
        load_register(5, values[value_index], 8'(q - q / 2));
        push_product(4, 5, 1, 1'b0, MODE_SAT, DEST_FMT, 3);
        push_product(4, 5, 1, 1'b0, MODE_KEEP, DEST_REG, 6);
        push_product(4, 5, 1, 1'b0, MODE_SAT, DEST_NEWTON, 7);
      end
    end
    run_queue();
  endtask

  task automatic directed_ties();
    step_t step;
    load_register(8, 32'h0000_8000, 8'd0);
    load_register(9, 32'h0000_0001, 8'd15);
    load_register(10, 32'h8000_0000, -8'sd24);
    for (int value = -7; value <= 7; value++) begin
      for (int reg_index = 8; reg_index <= 10; reg_index++) begin
        step           = new_term();
        step.a_kind    = 3'(A_MTX);
        step.mtx       = (reg_index == 10) ? 32'(value * 256) : 32'(value);
        step.b_kind    = 2'(B_REG);
        step.b_reg     = 5'(reg_index);
        step.dest_type = 3'(DEST_FMT);
        step.dest_addr = 8'(reg_index);
        queue.push_back(step);
      end
    end
    run_queue();
  endtask

  task automatic directed_scan();
    step_t step;
    // 16 results scanned, then written normalized
    load_register(11, random_mantissa(), 8'd3);
    queue.push_back(new_step(KIND_CLEAR));
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 16; index++) begin
        step           = new_term();
        step.a_kind    = 3'(A_LGT);
        step.lgt       = 32'(((index * 37 + 11) % 1000) <<< index) ^ ((index % 3 == 0) ? 32'hffff_ffff : 32'd0);
        step.b_kind    = 2'(B_REG);
        step.b_reg     = 5'd11;
        step.mode      = 3'(pass == 0 ? MODE_NSCAN : MODE_NWRITE);
        step.dest_type = 3'(pass == 0 ? DEST_NONE : DEST_REG);
        step.dest_addr = 8'(12 + index);
        queue.push_back(step);
      end
    end
    // empty scan register, and the clear ordered between neighbours
    queue.push_back(new_step(KIND_CLEAR));
    push_value(32'h0123_4567, MODE_NWRITE, DEST_FMT, 4);
    push_value(32'h0000_00ff, MODE_NSCAN, DEST_NONE, 0);
    push_value(32'h0000_0fff, MODE_NWRITE, DEST_FMT, 5);
    queue.push_back(new_step(KIND_CLEAR));
    push_value(32'h0000_0fff, MODE_NWRITE, DEST_FMT, 6);
    push_value(32'hffff_ff00, MODE_NSCAN, DEST_REG, 7);
    push_value(32'h7654_3210, MODE_NWRITE, DEST_MTX, 8);
    run_queue();
  endtask

  task automatic directed_flags();
    logic [31:0] values [3] = '{32'd5, 32'd0, -32'sd5};
    foreach (values[index]) begin
      push_value(values[index], MODE_SAT, DEST_FLAG, 0);
      queue[queue.size() - 1].fsel = 1'b0;
      push_value(values[index], MODE_MAX0, DEST_FLAG, 0);
      queue[queue.size() - 1].fsel = 1'b1;
      for (int select = 0; select < 2; select++) begin
        push_value(32'h1234_5678, MODE_MASKF, DEST_FMT, 9);
        queue[queue.size() - 1].fsel = select[0];
      end
    end
    run_queue();
  endtask

  task automatic directed_copies();
    load_register(12, 32'h1357_9bdf, 8'd100);
    load_register(13, 32'h0002_0000, 8'd100);
    load_register(14, 32'hfedc_ba98, -8'sd100);
    load_register(15, 32'hffff_0000, -8'sd100);
    push_product(12, 12, 1, 1'b0, MODE_KEEP, DEST_REG, 16);
    push_product(12, 13, 1, 1'b0, MODE_KEEP, DEST_REG, 17);
    push_product(12, 13, 1, 1'b0, MODE_EXPW, DEST_REG, 18);
    push_product(14, 15, 1, 1'b0, MODE_KEEP, DEST_REG, 19);
    push_product(14, 15, 1, 1'b0, MODE_EXPW, DEST_FMT, 10);
    push_product(12, 15, 1, 1'b0, MODE_EXPW, DEST_SCR, 11);
    push_value(32'h0001_0000, MODE_EXPW, DEST_LGT, 12);
    run_queue();
  endtask

  task automatic directed_clamp();
    logic [31:0] values [8] = '{32'hffff_ffff, 32'h0, 32'h1, 32'h0000_ffff, 32'h0001_0000,
                                32'h0001_0001, 32'h7fff_ffff, 32'h8000_0000};
    foreach (values[index]) begin
      push_value(values[index], MODE_CLAMP01, DEST_FMT, 13);
    end
    run_queue();
  endtask

  task automatic directed_accumulate();
    int modes [4] = '{MODE_SAT, MODE_MAX0, MODE_CLAMP01, MODE_MASKF};
    load_register(20, 32'h7fff_0000, 8'd0);
    push_value(32'h0002_0000, MODE_SAT, DEST_REG, 20);
    queue[queue.size() - 1].accumulate = 1'b1;
    load_register(20, 32'h8001_0000, 8'd0);
    push_value(32'hfffe_0000, MODE_SAT, DEST_REG, 20);
    queue[queue.size() - 1].accumulate = 1'b1;
    foreach (modes[index]) begin
      push_value(32'h0003_8000, modes[index], DEST_REG, 20);
      queue[queue.size() - 1].accumulate = 1'b1;
      push_value(32'hfff0_0000, modes[index], DEST_REG, 20);
      queue[queue.size() - 1].accumulate = 1'b1;
    end
    run_queue();
  endtask

  // Newton results parked behind back-to-back register writes
  // A position counts issue cycles from the first step. The steps are placed so
  // that none stalls, except where noted: the run writes r0 to r7 in turn, and a
  // Newton result issued at position p arrives at p + 4 + delay.
  function automatic step_t run_step(int position);
    step_t step;
    step           = new_term();
    step.a_kind    = 3'(A_MTX);
    step.mtx       = random_mantissa();
    step.dest_type = 3'(DEST_REG);
    step.dest_addr = 8'(position % 8);
    return step;
  endfunction

  function automatic step_t read_step(int position, int a_reg, int b_reg);
    step_t step;
    step        = run_step(position);
    step.a_kind = 3'(A_REG);
    step.a_reg  = 5'(a_reg);
    step.mode   = 3'(MODE_KEEP);
    if (b_reg != NONE) begin
      step.b_kind = 2'(B_REG);
      step.b_reg  = 5'(b_reg);
    end
    return step;
  endfunction

  function automatic step_t newton_step(int dest);
    step_t step;
    step           = new_term();
    step.a_kind    = 3'(A_MTX);
    step.mtx       = random_mantissa();
    step.dest_type = 3'(DEST_NEWTON);
    step.dest_addr = 8'(dest);
    step.newton_op = 2'(below(4));
    return step;
  endfunction

  // Two results park, and reads follow from one cycle after arrival. A newer
  // result for the second register arrives while the old one is parked, and an
  // accumulate into that register reads and cancels the newer one in W2.
  task automatic park_cancel(int delay, int first, int second);
    step_t steps [];
    steps = new[16 + 2 * delay];
    foreach (steps[position]) begin
      steps[position] = run_step(position);
    end
    steps[0]         = newton_step(first);
    steps[1]         = newton_step(second);
    steps[5 + delay] = read_step(5 + delay, first, NONE);
    steps[6 + delay] = read_step(6 + delay, first, second);
    // its free W2 slot writes the first result
    steps[7 + delay] = newton_step(second);
    for (int position = 8 + delay; position <= 10 + delay; position++) begin
      steps[position] = read_step(position, first, NONE);
    end
    steps[12 + 2 * delay]            = read_step(12 + 2 * delay, second, NONE);
    steps[12 + 2 * delay].mode       = 3'(MODE_SAT);
    steps[12 + 2 * delay].dest_addr  = 8'(second);
    steps[12 + 2 * delay].accumulate = 1'b1;
    // stalls until the accumulate is released
    steps[13 + 2 * delay] = read_step(13 + 2 * delay, second, first);
    foreach (steps[position]) begin
      queue.push_back(steps[position]);
    end
    run_queue();
    settle();
  endtask

  // Two Newton results issue as soon as the last two arrive, and every other
  // cycle writes a register, which keeps the park at two for most of the time.
  task automatic park_stream(int delay, int blocks);
    int    length;
    int    base;
    step_t steps [];
    length = 4 + delay;
    steps  = new[(blocks + 1) * length];
    foreach (steps[position]) begin
      steps[position] = run_step(position);
    end
    for (int block = 0; block <= blocks; block++) begin
      base = block * length;
      if (block < blocks) begin
        steps[base]     = newton_step(16 + (2 * block) % 8);
        steps[base + 1] = newton_step(17 + (2 * block) % 8);
      end
      if (block > 0) begin
        for (int position = base + 2; position < base + length; position++) begin
          steps[position] = read_step(position, 16 + (2 * block - 2) % 8, 17 + (2 * block - 2) % 8);
        end
      end
    end
    foreach (steps[position]) begin
      queue.push_back(steps[position]);
    end
    run_queue();
    settle();
  endtask

  // Three Newton results in a row ahead of a run. The third waits for the first
  // response and then takes the first result out of the park with its free W2
  // slot, so the other two stay parked until the run ends.
  task automatic park_three(int delay);
    step_t steps [];
    steps = new[24 + delay];
    foreach (steps[position]) begin
      steps[position] = run_step(position);
    end
    for (int index = 0; index < 3; index++) begin
      steps[index] = newton_step(20 + index);
    end
    steps[23 + delay] = read_step(23 + delay, 21, 22);
    foreach (steps[position]) begin
      queue.push_back(steps[position]);
    end
    run_queue();
    settle();
  endtask

  // A response in the W2 cycle of a write to its own register is lost, as it
  // was with two write ports. The sequencer never allows this.
  task automatic park_stray();
    step_t step;
    for (int index = 0; index < 8; index++) begin
      step           = run_step(index);
      step.dest_addr = 8'(8 + index);
      step.stray     = 1'b1;
      queue.push_back(step);
      queue.push_back(read_step(index + 1, 8 + index, NONE));
      run_queue();
      settle();
    end
  endtask

  task automatic directed_park();
    int delays [6] = '{2, 3, 5, 8, 13, 20};
    settle();
    foreach (delays[index]) begin
      newton_delay = delays[index];
      park_cancel(delays[index], 8 + index, 14 + index);
      park_stream(delays[index], 12);
      park_three(delays[index]);
    end
    newton_delay = 0;
    park_stray();
  endtask

  // random results
  task automatic random_result();
    step_t step;
    int    terms;
    int    mode;
    int    dest;
    int    pick;

    case (below(16))
      0: begin
        queue.push_back(new_step(KIND_CLEAR));
      end
      1: begin
        push_idle(1 + below(6));
      end
      2: begin
        pick = 1 + below(3);
        push_exponent(pick, random_exponent());
      end
      default: begin
      end
    endcase

    pick = below(20);
    if (pick < 7) begin
      dest = DEST_REG;
    end else if (pick < 9) begin
      dest = DEST_NEWTON;
    end else if (pick < 12) begin
      dest = DEST_FMT;
    end else if (pick < 14) begin
      dest = DEST_FLAG;
    end else if (pick < 18) begin
      dest = DEST_MTX + below(3);
    end else begin
      dest = DEST_NONE;
    end
    mode = below(8);
    if (dest == DEST_FLAG) begin
      mode = below(2);
    end
    terms = (below(4) == 0) ? 1 + below(16) : 1 + below(3);

    for (int term = 0; term < terms; term++) begin
      step            = new_term();
      step.a_kind     = 3'(below(6));
      step.block      = 1'(below(2));
      step.b_kind     = 2'(below(3));
      step.negate     = 1'(below(2));
      step.first      = (term == 0);
      step.last       = (term == terms - 1);
      step.mode       = 3'(mode);
      step.dest_type  = 3'(dest);
      step.newton_op  = 2'(below(4));
      step.fsel       = 1'(below(2));
      step.accumulate = (dest == DEST_REG) && (mode <= MODE_CLAMP01 || mode == MODE_MASKF) &&
                        (below(4) == 0);
      queue.push_back(step);
      if (below(8) == 0) begin
        push_idle(1);
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    for (int index = 0; index < 16; index++) begin
      expect_release[index] = 1'b0;
      expect_newton[index]  = 1'b0;
      expect_dest[index]    = NONE;
      expect_active[index]  = 0;
    end
    for (int index = 0; index < 32; index++) begin
      ready_cycle[index]    = 0;
      model_mantissa[index] = 32'd0;
      model_exponent[index] = 8'd0;
      file_mantissa[index]  = 32'd0;
      file_exponent[index]  = 8'd0;
      file_known[index]     = (index >= REGISTERS);
    end
    for (int index = 0; index < 5; index++) begin
      cover_park_read[index] = 0;
    end
    model_flags      = 2'b00;
    model_scan       = 0;
    model_block      = 8'd0;
    model_acc        = 0;
    newton_in_flight = 0;
    newton_delay     = 0;
    cycle            = 0;
    drive(new_step(KIND_IDLE));
    drive_newton(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // every register gets a known value first
    for (int index = 0; index < 32; index++) begin
      logic [31:0] mantissa;
      mantissa = random_mantissa();
      load_register(index, mantissa, random_exponent());
    end
    run_queue();

    directed_accumulator();
    directed_right_limit();
    directed_left_limit();
    directed_ties();
    directed_scan();
    directed_flags();
    directed_copies();
    directed_clamp();
    directed_accumulate();
    directed_park();

    while (cycle < CYCLES && errors < 20) begin
      if (queue.size() == 0) begin
        random_result();
      end
      tick();
    end

    // drain
    for (int index = 0; index < 200 && (queue.size() != 0 || outstanding()); index++) begin
      tick();
    end
    if (queue.size() != 0 || outstanding()) begin
      fail("work left in flight at the end");
    end

    // the last W1 and W2 updates land at the next edge
    repeat (2) tick();

    // final state
    checks++;
    if (dut.u_regfile.park_valid !== 2'b00) begin
      fail($sformatf("park %b left at the end", dut.u_regfile.park_valid));
    end
    for (int index = 0; index < REGISTERS; index++) begin
      checks++;
      if (dut.u_regfile.mantissa[index] !== model_mantissa[index] ||
          dut.u_regfile.exponent[index] !== model_exponent[index]) begin
        fail($sformatf("r%0d holds %h e%0d, expected %h e%0d", index, dut.u_regfile.mantissa[index],
                       $signed(dut.u_regfile.exponent[index]), model_mantissa[index],
                       $signed(model_exponent[index])));
      end
    end
    checks++;
    if (dut.flags !== model_flags || dut.scan_length !== 6'(model_scan)) begin
      fail($sformatf("flags %b scan %0d, expected %b %0d", dut.flags, dut.scan_length, model_flags,
                     model_scan));
    end

    $display("tb_lane: lane %0d, %0d registers, seed %0d, %0d cycles, %0d results", LANE, REGISTERS,
             seed, cycle, results);
    $display("tb_lane: accumulator saturated %0d, s >= 63 %0d, left saturated %0d, ties %0d",
             cover_acc_saturated, cover_shift_zero, cover_left_saturated, cover_tie);
    $display("tb_lane: nscan %0d, nwrite %0d (empty %0d), maskf open %0d closed %0d",
             cover_nscan, cover_nwrite, cover_nwrite_empty, cover_maskf_open, cover_maskf_closed);
    $display("tb_lane: accumulate saturated %0d, newton %0d, reads right after release %0d",
             cover_accumulate_saturated, cover_newton, cover_back_to_back);
    $display("tb_lane: park most %0d, full %0d cycles, reads at r+1 %0d, r+2 %0d, r+3 %0d, later %0d, accumulate %0d",
             cover_park_most, cover_park_full, cover_park_read[1], cover_park_read[2], cover_park_read[3],
             cover_park_read[4], cover_park_old);
    $display("tb_lane: parked results cancelled by W2 %0d, by a newer result %0d, stray responses %0d",
             cover_park_write, cover_park_newer, cover_stray);
    $display("tb_lane: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tb_lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
