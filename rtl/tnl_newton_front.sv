// Newton unit front end: magnitude and bit length, then the 32-bit window of the operand
module tnl_newton_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [1:0]  in_slot,
  input  logic [1:0]  in_op,
  input  logic [63:0] in_x,
  input  logic [8:0]  in_q,

  output logic        out_valid,
  output logic [1:0]  out_slot,
  output logic [31:0] out_operand,
  output logic [31:0] out_term,
  output logic [6:0]  out_index,
  output logic [9:0]  out_exp,
  output logic [1:0]  out_special,
  output logic        out_negative,
  output logic        out_power_of_two
);

  localparam logic [1:0] OP_RCP  = 2'd0;
  localparam logic [1:0] OP_RSQ  = 2'd1;
  localparam logic [1:0] OP_LOG2 = 2'd2;
  localparam logic [1:0] OP_EXP2 = 2'd3;

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_MAX  = 2'd1;
  localparam logic [1:0] SPECIAL_ZERO = 2'd2;
  localparam logic [1:0] SPECIAL_MIN  = 2'd3;

  // magnitude
  logic        negative;
  logic [63:0] magnitude;

  assign negative = in_x[63];
  assign magnitude = negative ? 64'(-in_x) : in_x;

  // bit length, from the top nonzero byte and its top bit
  logic [7:0] byte_any;
  logic [2:0] top_byte;
  logic [7:0] top_bits;
  logic [2:0] top_bit;
  logic [6:0] length;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_any[i] = |magnitude[8*i +: 8];
    end
    top_byte = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (byte_any[i]) begin
        top_byte = 3'(i);
      end
    end
    top_bits = magnitude[8*top_byte +: 8];
    top_bit = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (top_bits[i]) begin
        top_bit = 3'(i);
      end
    end
  end

  assign length = (|byte_any) ? {1'b0, top_byte, top_bit} + 7'd1 : 7'd0;

  // window shift: normalize, or place v at 23 fraction bits for EXP2
  logic signed [9:0] fixed_shift;
  logic [6:0]        shift;

  assign fixed_shift = 10'sd41 - 10'(signed'(in_q));

  always_comb begin
    if (in_op != OP_EXP2) begin
      shift = length;
    end else if (fixed_shift < 0) begin
      shift = 7'd0;
    end else if (fixed_shift > 10'sd96) begin
      shift = 7'd96;
    end else begin
      shift = fixed_shift[6:0];
    end
  end

  // stage registers
  logic        stage_valid;
  logic [1:0]  stage_slot;
  logic [1:0]  stage_op;
  logic [63:0] stage_magnitude;
  logic [6:0]  stage_shift;
  logic [6:0]  stage_length;
  logic [8:0]  stage_q;
  logic        stage_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot      <= in_slot;
    stage_op        <= in_op;
    stage_magnitude <= magnitude;
    stage_shift     <= shift;
    stage_length    <= length;
    stage_q         <= in_q;
    stage_negative  <= negative;
  end

  // window and exponent
  logic [31:0]       window;
  logic signed [9:0] exponent;
  logic              zero;

  assign window = 32'({stage_magnitude, 32'd0} >> stage_shift);
  assign exponent = 10'(signed'({3'd0, stage_length})) - 10'sd33 + 10'(signed'(stage_q));
  assign zero = stage_length == 7'd0;

  // v with 23 fraction bits for EXP2
  logic [32:0] fixed;

  assign fixed = stage_negative ? 33'(-{1'b0, window}) : {1'b0, window};

  // slot contents
  assign out_valid = stage_valid;
  assign out_slot = stage_slot;
  assign out_negative = stage_negative;
  assign out_power_of_two = window == 32'h8000_0000;
  assign out_term = window;

  always_comb begin
    out_operand = 32'd0;
    out_index = window[30:24];
    out_exp = exponent;
    out_special = SPECIAL_NONE;
    case (stage_op)
      OP_RCP: begin
        if (zero) begin
          out_special = SPECIAL_MAX;
        end
      end
      OP_RSQ: begin
        out_index = {exponent[0], window[30:25]};
        if (zero || stage_negative) begin
          out_special = SPECIAL_MAX;
        end
      end
      OP_LOG2: begin
        out_operand = {5'd0, window[26:0]};
        out_index = {3'd0, window[30:27]};
        if (zero || stage_negative) begin
          out_special = SPECIAL_MIN;
        end
      end
      default: begin
        out_operand = {14'd0, fixed[17:0]};
        out_index = {2'd0, fixed[22:18]};
        out_exp = fixed[32:23];
        if (!zero && exponent >= 10'sd9) begin
          out_special = stage_negative ? SPECIAL_ZERO : SPECIAL_MAX;
        end
      end
    endcase
  end

endmodule
