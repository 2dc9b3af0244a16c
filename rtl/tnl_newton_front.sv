// Newton unit front end. In the request cycle it works out the ones'
// complement, bit length and window shift of each lane's operand, which are
// parked with the slot. When the slot gets its turn, N1 cuts the 32-bit window
// out of the operand, and N2 adds the carry that turns it into the window of
// the magnitude and forms the table index, the EXP2 operand and the edge flags.
module tnl_newton_front (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0][63:0]  req_x,
  input  logic [1:0][8:0]   req_q,
  output logic [1:0]        req_negative,
  output logic [1:0][63:0]  req_folded,
  output logic [1:0][6:0]   req_length,
  output logic [1:0][6:0]   req_fixed_shift,

  input  logic              in_valid,
  input  logic [1:0]        in_slot,
  input  logic [1:0]        in_op,
  input  logic [63:0]       in_folded,
  input  logic              in_negative,
  input  logic [6:0]        in_length,
  input  logic [6:0]        in_fixed_shift,
  input  logic [8:0]        in_q,

  output logic              out_valid,
  output logic [1:0]        out_slot,
  output logic [31:0]       out_operand,
  output logic [6:0]        out_index,
  output logic [9:0]        out_exp,
  output logic [1:0]        out_special,
  output logic              out_power_of_two
);

  localparam logic [1:0] OP_RCP  = 2'd0;
  localparam logic [1:0] OP_RSQ  = 2'd1;
  localparam logic [1:0] OP_LOG2 = 2'd2;
  localparam logic [1:0] OP_EXP2 = 2'd3;

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_MAX  = 2'd1;
  localparam logic [1:0] SPECIAL_ZERO = 2'd2;
  localparam logic [1:0] SPECIAL_MIN  = 2'd3;

  // request cycle, one copy per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_request
    logic [63:0]       folded;
    logic              minus_power_of_two;
    logic [7:0]        byte_any;
    logic [2:0]        top_byte;
    logic [6:0]        next_byte;
    logic [7:0]        top_bits;
    logic [2:0]        bit_plus_one;
    logic [2:0]        bit_plus_two;
    logic [6:0]        length;
    logic [6:0]        length_plus_one;
    logic signed [9:0] fixed_shift;

    // The slot keeps ~x = |x| - 1 for a negative x, and the window adds the 1
    // back. The bit length of |x| is the length of ~x, plus one where x is
    // -2^k, which is the case when no 0 in x has a 1 below it.
    assign req_negative[lane] = req_x[lane][63];
    assign folded = req_x[lane] ^ {64{req_negative[lane]}};
    assign req_folded[lane] = folded;
    assign minus_power_of_two = req_negative[lane] && (&(req_x[lane][63:1] | ~req_x[lane][62:0]));

    // top nonzero byte and its top bit
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        byte_any[i] = |folded[8*i +: 8];
      end
      top_byte = 3'd0;
      next_byte = 7'd8;
      for (int i = 1; i < 8; i++) begin
        if (byte_any[i]) begin
          top_byte = 3'(i);
          next_byte = 7'(8*i + 8);
        end
      end
      top_bits = folded[8*top_byte +: 8];
      bit_plus_one = 3'd1;
      bit_plus_two = 3'd2;
      for (int i = 1; i < 8; i++) begin
        if (top_bits[i]) begin
          bit_plus_one = 3'(i + 1);
          bit_plus_two = 3'(i + 2);
        end
      end
    end

    // The request comes from a lane register that can sit far from this unit,
    // so the length and the length plus one are put together from the encoders
    // without an adder, and the correction for -2^k is the last select.
    always_comb begin
      if (!(|byte_any)) begin
        length = 7'd0;
        length_plus_one = 7'd1;
      end else begin
        length = top_bits[7] ? next_byte : {1'b0, top_byte, bit_plus_one};
        if (top_bits[7] || top_bits[6]) begin
          length_plus_one = {next_byte[6:3], bit_plus_two};
        end else begin
          length_plus_one = {1'b0, top_byte, bit_plus_two};
        end
      end
    end

    assign req_length[lane] = minus_power_of_two ? length_plus_one : length;

    // EXP2 shift, placing v at 23 fraction bits
    assign fixed_shift = 10'sd41 - 10'(signed'(req_q[lane]));

    always_comb begin
      if (fixed_shift < 0) begin
        req_fixed_shift[lane] = 7'd0;
      end else if (fixed_shift > 10'sd96) begin
        req_fixed_shift[lane] = 7'd96;
      end else begin
        req_fixed_shift[lane] = fixed_shift[6:0];
      end
    end
  end

  // N1: window and exponent
  // For x < 0 the shifted value is {~x, 32 ones} = |x| * 2^32 - 1. Its window
  // is one short of the window of |x| exactly when every bit shifted out is a
  // one, so that carry is added in N2.
  logic [6:0]        shift;
  logic [95:0]       padded;
  logic [31:0]       window;
  logic              carry;
  logic signed [9:0] exponent;

  assign shift = (in_op == OP_EXP2) ? in_fixed_shift : in_length;
  assign padded = {in_folded, {32{in_negative}}};
  assign window = 32'(padded >> shift);
  assign carry = in_negative && (&(padded | (~96'd0 << shift)));
  assign exponent = 10'(signed'({3'd0, in_length})) - 10'sd33 + 10'(signed'(in_q));

  // stage registers
  logic              stage_valid;
  logic [1:0]        stage_slot;
  logic [1:0]        stage_op;
  logic [31:0]       stage_window;
  logic              stage_carry;
  logic signed [9:0] stage_exponent;
  logic              stage_zero;
  logic              stage_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_slot     <= in_slot;
      stage_op       <= in_op;
      stage_window   <= window;
      stage_carry    <= carry;
      stage_exponent <= exponent;
      stage_zero     <= in_length == 7'd0;
      stage_negative <= in_negative;
    end
  end

  // N2: window of |x|, or v with 23 fraction bits for EXP2
  // One incrementer adds the carry and negates a negative EXP2 operand, since
  // -(w + c) = ~w + (1 - c). This differs from negating the 32-bit window only
  // where the window overflows, which is an edge operand with a fixed result.
  logic        flip;
  logic [32:0] fixed;
  logic [31:0] window_full;

  assign flip = stage_negative && stage_op == OP_EXP2;
  assign fixed = (flip ? {1'b1, ~stage_window} : {1'b0, stage_window}) + 33'(stage_carry ^ flip);
  assign window_full = fixed[31:0];

  // slot contents
  assign out_valid = stage_valid;
  assign out_slot = stage_slot;
  assign out_power_of_two = window_full == 32'h8000_0000;

  always_comb begin
    out_operand = window_full;
    out_index = window_full[30:24];
    out_exp = stage_exponent;
    out_special = SPECIAL_NONE;
    case (stage_op)
      OP_RCP: begin
        if (stage_zero) begin
          out_special = SPECIAL_MAX;
        end
      end
      OP_RSQ: begin
        out_index = {stage_exponent[0], window_full[30:25]};
        if (stage_zero || stage_negative) begin
          out_special = SPECIAL_MAX;
        end
      end
      OP_LOG2: begin
        out_operand = {5'd0, window_full[26:0]};
        out_index = {3'd0, window_full[30:27]};
        if (stage_zero || stage_negative) begin
          out_special = SPECIAL_MIN;
        end
      end
      default: begin
        out_operand = {14'd0, fixed[17:0]};
        out_index = {2'd0, fixed[22:18]};
        out_exp = fixed[32:23];
        if (!stage_zero && stage_exponent >= 10'sd9) begin
          out_special = stage_negative ? SPECIAL_ZERO : SPECIAL_MAX;
        end
      end
    endcase
  end

endmodule
