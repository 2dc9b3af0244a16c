// Two-stage 32 x 32 signed multiplier for the MAC lane, with the term sign
module tnl_lane_multiplier (
  input  logic             clk,
  input  logic             partial_load,
  input  logic             product_load,
  input  logic [3:0][31:0] operand_a,
  input  logic [1:0][31:0] operand_b,
  input  logic             negate,
  output logic [63:0]      product
);

  // M1: A times each byte of B, the top byte signed
  // Each partial is formed as two half products, the upper half of A signed
  // and the lower unsigned. Every half takes its own register copy of its
  // operands (A per partial, B per half), to keep the operand fan-out low.
  logic signed [39:0] partial [4];
  logic [1:0]         partial_negate [4];
  logic signed [8:0]  multiplier [2][4];
  logic signed [24:0] upper [4];
  logic signed [24:0] lower [4];

  for (genvar index = 0; index < 4; index++) begin : g_partial
    for (genvar half = 0; half < 2; half++) begin : g_half
      if (index == 3) begin : g_signed
        assign multiplier[half][index] = $signed({operand_b[half][31], operand_b[half][31:24]});
      end else begin : g_unsigned
        assign multiplier[half][index] = $signed({1'b0, operand_b[half][8 * index +: 8]});
      end
    end

    assign upper[index] = $signed(operand_a[index][31:16]) * multiplier[1][index];
    assign lower[index] = $signed({1'b0, operand_a[index][15:0]}) * multiplier[0][index];
  end

  always_ff @(posedge clk) begin
    if (partial_load) begin
      for (int index = 0; index < 4; index++) begin
        partial[index] <= (40'(upper[index]) <<< 16) + 40'(lower[index]);
      end
    end
  end

  // The term sign is registered once per half partial. A single flop driving
  // every complement gate cost 1.5 ns of buffers in the placed block.
  always_ff @(posedge clk) begin
    if (partial_load) begin
      for (int index = 0; index < 4; index++) begin
        partial_negate[index] <= {2{negate}};
      end
    end
  end

  // M2: shifted sum into the product register
  // We negate here rather than in AC to keep the accumulate loop short. Each
  // partial is complemented before its shift, and the correction adds one at
  // the bottom of every complemented partial, so the sum equals minus the product.
  logic [39:0] flipped [4];
  logic [63:0] aligned [4];
  logic [63:0] correction;

  for (genvar index = 0; index < 4; index++) begin : g_align
    assign flipped[index] = partial[index] ^ {{20{partial_negate[index][1]}}, {20{partial_negate[index][0]}}};
    assign aligned[index] = 64'($signed(flipped[index])) << (8 * index);
  end

  assign correction = {39'd0, partial_negate[3][0], 7'd0, partial_negate[2][0], 7'd0, partial_negate[1][0], 7'd0, partial_negate[0][0]};

  always_ff @(posedge clk) begin
    if (product_load) begin
      product <= aligned[0] + aligned[1] + aligned[2] + aligned[3] + correction;
    end
  end

endmodule
