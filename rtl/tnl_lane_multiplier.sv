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
  // Each partial is formed as two half products, the upper half of A signed
  // and the lower unsigned.
  logic signed [39:0] partial [4];
  logic               partial_negate;
  logic signed [8:0]  multiplier [4];
  logic signed [24:0] upper [4];
  logic signed [24:0] lower [4];

  for (genvar index = 0; index < 4; index++) begin : g_partial
    if (index == 3) begin : g_signed
      assign multiplier[index] = $signed({operand_b[31], operand_b[31:24]});
    end else begin : g_unsigned
      assign multiplier[index] = $signed({1'b0, operand_b[8 * index +: 8]});
    end

    assign upper[index] = $signed(operand_a[31:16]) * multiplier[index];
    assign lower[index] = $signed({1'b0, operand_a[15:0]}) * multiplier[index];
  end

  always_ff @(posedge clk) begin
    if (partial_load) begin
      for (int index = 0; index < 4; index++) begin
        partial[index] <= (40'(upper[index]) <<< 16) + 40'(lower[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (partial_load) begin
      partial_negate <= negate;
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
    assign flipped[index] = partial[index] ^ {40{partial_negate}};
    assign aligned[index] = 64'($signed(flipped[index])) << (8 * index);
  end

  assign correction = {39'd0, partial_negate, 7'd0, partial_negate, 7'd0, partial_negate, 7'd0, partial_negate};

  always_ff @(posedge clk) begin
    if (product_load) begin
      product <= aligned[0] + aligned[1] + aligned[2] + aligned[3] + correction;
    end
  end

endmodule
