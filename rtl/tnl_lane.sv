// MAC lane. We select the operands in R2, multiply over M1 and M2, and add each
// term into a 64-bit saturating accumulator in AC. The last term of a result is
// scaled and rounded in W1, where the Newton request, the scan register and the
// scoreboard release are served, and W2 saturates it to 32 bits, applies the
// write-back mode and writes the register file, a bank, the staging or a flag.
module tnl_lane #(
  parameter int LANE      = 0,
  parameter int REGISTERS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // control at R2
  input  logic        op_valid,
  input  logic [2:0]  op_a_kind,
  input  logic [4:0]  op_a_reg,
  input  logic        op_a_block_exp,
  input  logic        op_exp_load,
  input  logic [1:0]  op_b_kind,
  input  logic [4:0]  op_b_reg,
  input  logic        op_ivb_half,
  input  logic        op_negate,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [2:0]  op_wb_mode,
  input  logic [2:0]  op_dest_type,
  input  logic [7:0]  op_dest_addr,
  input  logic [1:0]  op_newton_op,
  input  logic        op_fsel,
  input  logic        op_clr_scan,
  input  logic        op_accumulate,

  // registered bank and buffer read data
  input  logic [31:0] mtx_rdata,
  input  logic [31:0] lgt_rdata,
  input  logic [31:0] scr_rdata,
  input  logic [63:0] ivb_rdata,

  // bank write-back at W2
  output logic        bank_we,
  output logic [1:0]  bank_sel,
  output logic [7:0]  bank_addr,
  output logic [31:0] bank_wdata,

  // formatter staging at W2
  output logic        fmt_we,
  output logic [3:0]  fmt_slot,
  output logic [31:0] fmt_data,

  // Newton unit
  output logic        nt_req,
  output logic [1:0]  nt_op,
  output logic [63:0] nt_x,
  output logic [8:0]  nt_q,
  output logic [4:0]  nt_dest,
  input  logic        nt_rsp_valid,
  input  logic [4:0]  nt_rsp_dest,
  input  logic [31:0] nt_rsp_mant,
  input  logic [7:0]  nt_rsp_exp,

  // scoreboard release at W1
  output logic        sb_release,
  output logic [4:0]  sb_release_reg,
  output logic        active
);

  localparam logic [2:0] A_REG = 3'd0;
  localparam logic [2:0] A_MTX = 3'd1;
  localparam logic [2:0] A_LGT = 3'd2;
  localparam logic [2:0] A_SCR = 3'd3;
  localparam logic [2:0] A_IVB = 3'd4;
  localparam logic [2:0] A_ONE = 3'd5;

  localparam logic [1:0] B_REG = 2'd0;
  localparam logic [1:0] B_IVB = 2'd1;
  localparam logic [1:0] B_ONE = 2'd2;

  localparam logic [2:0] DEST_REG    = 3'd0;
  localparam logic [2:0] DEST_NEWTON = 3'd1;
  localparam logic [2:0] DEST_FMT    = 3'd2;
  localparam logic [2:0] DEST_FLAG   = 3'd3;
  localparam logic [2:0] DEST_MTX    = 3'd4;
  localparam logic [2:0] DEST_SCR    = 3'd6;
  localparam logic [2:0] DEST_NONE   = 3'd7;

  localparam logic [2:0] MODE_KEEP   = 3'd3;
  localparam logic [2:0] MODE_NSCAN  = 3'd4;
  localparam logic [2:0] MODE_NWRITE = 3'd5;
  localparam logic [2:0] MODE_EXPW   = 3'd7;

  localparam logic [31:0] ONE       = 32'h0001_0000;
  localparam logic [63:0] MAX64     = {1'b0, {63{1'b1}}};
  localparam logic [63:0] MIN64     = {1'b1, 63'd0};
  localparam logic        LANE_HALF = 1'(LANE % 2);

  typedef struct packed {
    logic [2:0] mode;
    logic [2:0] dest_type;
    logic [7:0] dest_addr;
    logic [1:0] newton_op;
    logic       fsel;
    logic       accumulate;
  } result_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       negate;
    logic [8:0] exponent;
    result_t    result;
  } term_t;

  function automatic logic [7:0] clamp_exponent(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'h7f;
    end else if (value < -10'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  // register file
  logic [31:0] reg_a_mantissa;
  logic [7:0]  reg_a_exponent;
  logic [31:0] reg_b_mantissa;
  logic [7:0]  reg_b_exponent;
  logic [31:0] reg_old_mantissa;
  logic        register_write;
  logic [4:0]  register_write_addr;
  logic [31:0] register_write_mantissa;
  logic [7:0]  register_write_exponent;
  logic        newton_parked;

  logic [REGISTERS-1:0] w2_register;

  tnl_lane_regfile #(
    .REGISTERS (REGISTERS)
  ) u_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_a_addr     (op_a_reg),
    .read_a_mantissa (reg_a_mantissa),
    .read_a_exponent (reg_a_exponent),
    .read_b_addr     (op_b_reg),
    .read_b_mantissa (reg_b_mantissa),
    .read_b_exponent (reg_b_exponent),
    .write_enable    (register_write),
    .write_addr      (register_write_addr),
    .write_select    (w2_register),
    .write_mantissa  (register_write_mantissa),
    .write_exponent  (register_write_exponent),
    .read_c_mantissa (reg_old_mantissa),
    .newton_enable   (nt_rsp_valid),
    .newton_addr     (nt_rsp_dest),
    .newton_mantissa (nt_rsp_mant),
    .newton_exponent (nt_rsp_exp),
    .newton_parked   (newton_parked)
  );

  // R2 block exponent
  logic [7:0]  block_exponent;
  logic [7:0]  exponent_word;

  always_comb begin
    case (op_a_kind)
      A_LGT:   exponent_word = lgt_rdata[7:0];
      A_SCR:   exponent_word = scr_rdata[7:0];
      default: exponent_word = mtx_rdata[7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_exponent <= 8'd0;
    end else if (op_exp_load) begin
      block_exponent <= exponent_word;
    end
  end

  // R2 operand select
  logic [31:0] ivb_word;
  logic [7:0]  bank_exponent;
  logic [31:0] mantissa_a;
  logic [7:0]  exponent_a;
  logic [31:0] mantissa_b;
  logic [7:0]  exponent_b;

  assign ivb_word      = (LANE_HALF ^ op_ivb_half) ? ivb_rdata[63:32] : ivb_rdata[31:0];
  assign bank_exponent = op_a_block_exp ? block_exponent : 8'd0;

  always_comb begin
    case (op_a_kind)
      A_REG: begin
        mantissa_a = reg_a_mantissa;
        exponent_a = reg_a_exponent;
      end
      A_MTX: begin
        mantissa_a = mtx_rdata;
        exponent_a = bank_exponent;
      end
      A_LGT: begin
        mantissa_a = lgt_rdata;
        exponent_a = bank_exponent;
      end
      A_SCR: begin
        mantissa_a = scr_rdata;
        exponent_a = bank_exponent;
      end
      A_IVB: begin
        mantissa_a = ivb_word;
        exponent_a = 8'd0;
      end
      A_ONE: begin
        mantissa_a = ONE;
        exponent_a = 8'd0;
      end
      default: begin
        mantissa_a = 32'd0;
        exponent_a = 8'd0;
      end
    endcase
  end

  always_comb begin
    case (op_b_kind)
      B_REG: begin
        mantissa_b = reg_b_mantissa;
        exponent_b = reg_b_exponent;
      end
      B_IVB: begin
        mantissa_b = ivb_word;
        exponent_b = 8'd0;
      end
      B_ONE: begin
        mantissa_b = ONE;
        exponent_b = 8'd0;
      end
      default: begin
        mantissa_b = 32'd0;
        exponent_b = 8'd0;
      end
    endcase
  end

  term_t r2_term;

  assign r2_term.first             = op_first;
  assign r2_term.last              = op_last;
  assign r2_term.negate            = op_negate;
  assign r2_term.exponent          = {exponent_a[7], exponent_a} + {exponent_b[7], exponent_b};
  assign r2_term.result.mode       = op_wb_mode;
  assign r2_term.result.dest_type  = op_dest_type;
  assign r2_term.result.dest_addr  = op_dest_addr;
  assign r2_term.result.newton_op  = op_newton_op;
  assign r2_term.result.fsel       = op_fsel;
  assign r2_term.result.accumulate = op_accumulate;

  // M1, M2 and AC slots
  logic             m1_valid;
  logic             m1_clear;
  logic             m2_valid;
  logic             m2_clear;
  logic             ac_valid;
  logic             ac_clear;
  term_t            m1_term;
  term_t            m2_term;
  term_t            ac_term;
  logic [31:0]      operand_a;
  logic [31:0]      operand_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_clear <= 1'b0;
      m2_valid <= 1'b0;
      m2_clear <= 1'b0;
      ac_valid <= 1'b0;
      ac_clear <= 1'b0;
    end else begin
      m1_valid <= op_valid;
      m1_clear <= op_clr_scan;
      m2_valid <= m1_valid;
      m2_clear <= m1_clear;
      ac_valid <= m2_valid;
      ac_clear <= m2_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      m1_term   <= r2_term;
      operand_a <= mantissa_a;
      operand_b <= mantissa_b;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_term <= m1_term;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      ac_term <= m2_term;
    end
  end

  // multiplier
  logic [63:0] product;

  tnl_lane_multiplier u_multiplier (
    .clk          (clk),
    .partial_load (m1_valid),
    .product_load (m2_valid),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .negate       (m1_term.negate),
    .product      (product)
  );

  // AC accumulate and saturate
  logic [63:0] accumulator;
  logic [64:0] base;
  logic [64:0] sum;
  logic [63:0] accumulator_next;

  assign base = ac_term.first ? 65'd0 : {accumulator[63], accumulator};
  assign sum  = base + {product[63], product};

  always_comb begin
    if (sum[64] != sum[63]) begin
      accumulator_next = sum[64] ? MIN64 : MAX64;
    end else begin
      accumulator_next = sum[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ac_valid) begin
      accumulator <= accumulator_next;
    end
  end

  // W1 slot
  logic              ac_done;
  logic signed [9:0] ac_shift;
  logic              w1_valid;
  logic              w1_clear;
  logic              w1_release;
  logic              w1_newton;
  logic [8:0]        w1_exponent;
  logic signed [9:0] w1_shift;
  result_t           w1_result;

  assign ac_done = ac_valid & ac_term.last;

  // We prepare s here for every mode but NWRITE, because an NSCAN result just
  // ahead can still change the scan register in W1.
  assign ac_shift = (ac_term.result.mode == MODE_KEEP) ? 10'sd16 :
                    10'sd16 - $signed({ac_term.exponent[8], ac_term.exponent});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid   <= 1'b0;
      w1_clear   <= 1'b0;
      w1_release <= 1'b0;
      w1_newton  <= 1'b0;
    end else begin
      w1_valid   <= ac_done;
      w1_clear   <= ac_clear;
      w1_release <= ac_done & (ac_term.result.dest_type == DEST_REG) &
                    (ac_term.result.mode != MODE_NSCAN);
      w1_newton  <= ac_done & (ac_term.result.dest_type == DEST_NEWTON);
    end
  end

  always_ff @(posedge clk) begin
    if (ac_done) begin
      w1_exponent <= ac_term.exponent;
      w1_shift    <= ac_shift;
      w1_result   <= ac_term.result;
    end
  end

  // Newton request and release
  assign nt_req         = w1_newton;
  assign nt_op          = w1_result.newton_op;
  assign nt_x           = accumulator;
  assign nt_q           = w1_exponent;
  assign nt_dest        = w1_result.dest_addr[4:0];
  assign sb_release     = w1_release;
  assign sb_release_reg = w1_result.dest_addr[4:0];

  // W1 shift amount
  logic [5:0]        scan_length;
  logic signed [6:0] scan_shift;
  logic signed [9:0] shift;

  // The NWRITE shift, scan_length - 31, is kept in a register of its own, so
  // that the shifter's amount starts at a flop.
  assign shift = (w1_result.mode == MODE_NWRITE) ? 10'(scan_shift) : w1_shift;

  // W1 scale and round
  logic [63:0] scaled;
  logic [5:0]  length;

  tnl_lane_shifter u_shifter (
    .value  (accumulator),
    .shift  (shift),
    .result (scaled),
    .length (length)
  );

  // W1 value and exponent for W2
  logic              scan_empty;
  logic [7:0]        q_clamped;
  logic signed [9:0] normalized_exponent;
  logic [63:0]       w1_value;
  logic [7:0]        w1_written_exponent;

  assign scan_empty          = (scan_length == 6'd0);
  assign q_clamped           = clamp_exponent($signed({w1_exponent[8], w1_exponent}));
  assign normalized_exponent = $signed({w1_exponent[8], w1_exponent}) + $signed({4'd0, scan_length}) - 10'sd47;

  always_comb begin
    w1_value            = scaled;
    w1_written_exponent = 8'd0;
    case (w1_result.mode)
      MODE_KEEP: begin
        w1_written_exponent = q_clamped;
      end
      MODE_NWRITE: begin
        if (scan_empty) begin
          w1_value = 64'd0;
        end else begin
          w1_written_exponent = clamp_exponent(normalized_exponent);
        end
      end
      MODE_EXPW: begin
        w1_value = {{56{q_clamped[7]}}, q_clamped};
      end
      default: begin
      end
    endcase
  end

  // scan register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_length <= 6'd0;
      scan_shift  <= -7'sd31;
    end else if (w1_clear) begin
      scan_length <= 6'd0;
      scan_shift  <= -7'sd31;
    end else if (w1_valid & (w1_result.mode == MODE_NSCAN) & (length > scan_length)) begin
      scan_length <= length;
      scan_shift  <= $signed({1'b0, length}) - 7'sd31;
    end
  end

  // W2 slot
  logic        w2_valid;
  logic [63:0] w2_value;
  logic [7:0]  w2_exponent;
  result_t     w2_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= w1_valid & (w1_result.mode != MODE_NSCAN) &
                  (w1_result.dest_type != DEST_NEWTON) & (w1_result.dest_type != DEST_NONE);
    end
  end

  // The destination register is decoded in W1, so the register file write and
  // the read of the old value for the accumulate start from flops.
  always_ff @(posedge clk) begin
    if (w1_valid) begin
      w2_value    <= w1_value;
      w2_exponent <= w1_written_exponent;
      w2_result   <= w1_result;
      for (int word = 0; word < REGISTERS; word++) begin
        w2_register[word] <= (w1_result.dest_addr[4:0] == 5'(word));
      end
    end
  end

  // W2 write-back
  logic [1:0]  flags;
  logic [31:0] shaped;
  logic [31:0] mantissa;
  logic        condition;
  logic        to_register;
  logic        accumulate;
  logic        flag_write;

  assign to_register = w2_result.dest_type == DEST_REG;
  assign accumulate  = w2_result.accumulate & to_register;

  tnl_lane_writeback u_writeback (
    .value        (w2_value),
    .mode         (w2_result.mode),
    .flag         (flags[w2_result.fsel]),
    .accumulate   (accumulate),
    .old_mantissa (reg_old_mantissa),
    .shaped       (shaped),
    .mantissa     (mantissa),
    .condition    (condition)
  );

  assign register_write          = w2_valid & to_register;
  assign register_write_addr     = w2_result.dest_addr[4:0];
  assign register_write_mantissa = mantissa;
  assign register_write_exponent = w2_exponent;

  // flags
  assign flag_write = w2_valid & (w2_result.dest_type == DEST_FLAG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 2'b00;
    end else if (flag_write) begin
      flags[w2_result.fsel] <= condition;
    end
  end

  // banks and staging
  // These take the mode result ahead of the register accumulate, which only a
  // REG destination uses. That keeps the read of the old register value off
  // the paths into the banks and the staging.
  assign bank_we    = w2_valid & (w2_result.dest_type >= DEST_MTX) & (w2_result.dest_type <= DEST_SCR);
  assign bank_sel   = w2_result.dest_type[1:0];
  assign bank_addr  = w2_result.dest_addr;
  assign bank_wdata = shaped;

  assign fmt_we   = w2_valid & (w2_result.dest_type == DEST_FMT);
  assign fmt_slot = w2_result.dest_addr[3:0];
  assign fmt_data = shaped;

  // clock request
  assign active = op_valid | op_exp_load | op_clr_scan |
                  m1_valid | m1_clear | m2_valid | m2_clear | ac_valid | ac_clear |
                  w1_valid | w1_clear | w2_valid | newton_parked;

endmodule
