// Two-stage 32 x 32 signed multiplier for the MAC lane, with the term sign
module tnl_lane_multiplier (
  input  logic        clk,
  input  logic        partial_load,
  input  logic        product_load,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        negate,
  output logic [63:0] product
);

  // M1: A times each byte of B, the top byte signed
  logic signed [39:0] partial [4];

  always_ff @(posedge clk) begin
    if (partial_load) begin
      partial[0] <= $signed(operand_a) * $signed({1'b0, operand_b[7:0]});
      partial[1] <= $signed(operand_a) * $signed({1'b0, operand_b[15:8]});
      partial[2] <= $signed(operand_a) * $signed({1'b0, operand_b[23:16]});
      partial[3] <= $signed(operand_a) * $signed(operand_b[31:24]);
    end
  end

  // M2: shifted sum into the product register
  // We negate here rather than in AC to keep the accumulate loop short. The sum
  // of the four complemented partials plus 4 equals minus their sum.
  logic [63:0] aligned [4];

  for (genvar index = 0; index < 4; index++) begin : g_align
    assign aligned[index] = (64'(partial[index]) << (8 * index)) ^ {64{negate}};
  end

  always_ff @(posedge clk) begin
    if (product_load) begin
      product <= aligned[0] + aligned[1] + aligned[2] + aligned[3] + {61'd0, negate, 2'd0};
    end
  end

endmodule
