// Newton unit: reciprocal, inverse square root, log2 and exp2 for both lanes.
// A request is parked in one of its lane's two slots, and the four slots share
// one front end and one multiplier. Slot k has first claim on the front end two
// cycles before it has first claim on the multiplier, and priority rotates every
// cycle, so each operation gets its turns within four cycles and answers at most
// 18 cycles after its request.
module tnl_newton (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       req_valid,
  input  logic [1:0][1:0]  req_op,
  input  logic [1:0][63:0] req_x,
  input  logic [1:0][8:0]  req_q,
  input  logic [1:0][4:0]  req_dest,
  output logic [1:0]       rsp_valid,
  output logic [1:0][4:0]  rsp_dest,
  output logic [1:0][31:0] rsp_mant,
  output logic [1:0][7:0]  rsp_exp,
  output logic             busy
);

  localparam logic [1:0] OP_RCP  = 2'd0;
  localparam logic [1:0] OP_RSQ  = 2'd1;
  localparam logic [1:0] OP_LOG2 = 2'd2;
  localparam logic [1:0] OP_EXP2 = 2'd3;

  localparam logic [1:0] SPECIAL_MAX  = 2'd1;
  localparam logic [1:0] SPECIAL_ZERO = 2'd2;
  localparam logic [1:0] SPECIAL_MIN  = 2'd3;

  // slots 0 and 1 belong to lane 0, slots 2 and 3 to lane 1
  logic [3:0]       slot_busy;
  logic [3:0]       slot_raw;
  logic [3:0]       slot_ready;
  logic [3:0][1:0]  slot_pass;
  logic [3:0][1:0]  slot_op;
  logic [3:0][4:0]  slot_dest;
  logic [3:0][9:0]  slot_exp;
  logic [3:0][1:0]  slot_special;
  logic [3:0]       slot_negative;
  logic [3:0]       slot_power_of_two;
  logic [3:0][6:0]  slot_index;
  logic [3:0][31:0] slot_operand;
  logic [3:0][31:0] slot_term;

  // A request takes the first free slot of its lane without checking. One is
  // free as long as the lane waits for the response cycle before a third request.
  logic [1:0][1:0] alloc_slot;

  assign alloc_slot[0] = slot_busy[0] ? 2'd1 : 2'd0;
  assign alloc_slot[1] = slot_busy[2] ? 2'd3 : 2'd2;

  // rotating priority: slot k first at the multiplier when the phase is k,
  // and at the front end two cycles earlier
  logic [1:0] phase;
  logic       grant_valid;
  logic [1:0] grant;
  logic       front_grant_valid;
  logic [1:0] front_grant;

  always_comb begin
    grant_valid = 1'b0;
    grant = phase;
    front_grant_valid = 1'b0;
    front_grant = phase;
    for (int k = 3; k >= 0; k--) begin
      if (slot_ready[phase + 2'(k)]) begin
        grant_valid = 1'b1;
        grant = phase + 2'(k);
      end
      if (slot_raw[phase + 2'(k + 2)]) begin
        front_grant_valid = 1'b1;
        front_grant = phase + 2'(k + 2);
      end
    end
  end

  // front end
  logic        front_valid;
  logic [1:0]  front_slot;
  logic [31:0] front_operand;
  logic [31:0] front_term;
  logic [6:0]  front_index;
  logic [9:0]  front_exp;
  logic [1:0]  front_special;
  logic        front_negative;
  logic        front_power_of_two;

  tnl_newton_front u_front (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (front_grant_valid),
    .in_slot          (front_grant),
    .in_op            (slot_op[front_grant]),
    .in_x             ({slot_term[front_grant], slot_operand[front_grant]}),
    .in_q             (slot_exp[front_grant][8:0]),
    .out_valid        (front_valid),
    .out_slot         (front_slot),
    .out_operand      (front_operand),
    .out_term         (front_term),
    .out_index        (front_index),
    .out_exp          (front_exp),
    .out_special      (front_special),
    .out_negative     (front_negative),
    .out_power_of_two (front_power_of_two)
  );

  // issue
  logic [1:0]         issue_op;
  logic [1:0]         issue_pass;
  logic signed [27:0] issue_operand;
  logic [31:0]        issue_term;
  logic               issue_last;

  assign issue_op = slot_op[grant];
  assign issue_pass = slot_pass[grant];
  assign issue_operand = slot_operand[grant][27:0];
  assign issue_term = slot_term[grant];
  assign issue_last = (issue_op == OP_LOG2) ? issue_pass == 2'd1 : issue_pass == 2'd2;

  logic [10:0] rcp_seed;
  logic [9:0]  rsq_seed;
  logic [20:0] rsq_square;
  logic [23:0] log2_level;
  logic [22:0] log2_slope;
  logic [15:0] log2_curve;
  logic [26:0] exp2_scale;
  logic [29:0] exp2_c1;
  logic [15:0] exp2_c2;
  logic [30:0] rsq_half_root;

  tnl_newton_rom u_rom (
    .index         (slot_index[grant]),
    .rcp_seed      (rcp_seed),
    .rsq_seed      (rsq_seed),
    .rsq_square    (rsq_square),
    .log2_level    (log2_level),
    .log2_slope    (log2_slope),
    .log2_curve    (log2_curve),
    .exp2_scale    (exp2_scale),
    .exp2_c1       (exp2_c1),
    .exp2_c2       (exp2_c2),
    .rsq_half_root (rsq_half_root)
  );

  // seed y0 in units of 2^-15
  logic [15:0] seed;

  assign seed = (issue_op == OP_RCP) ? {1'b0, rcp_seed, 4'd0} : {1'b0, rsq_seed, 5'd0};

  // second-pass factors 1 + e0 (RCP) and 3/8 + 5/16 e0 (RSQ), rounded
  logic signed [28:0] rcp_rounded;
  logic signed [30:0] rsq_rounded;
  logic [15:0]        rcp_factor;
  logic [15:0]        rsq_factor;

  assign rcp_rounded = 29'(issue_operand) + 29'sd262144;
  assign rsq_rounded = 31'(issue_operand) * 31'sd5 + 31'sd1048576;
  assign rcp_factor = 16'd16384 + 16'(rcp_rounded >>> 19);
  assign rsq_factor = 16'd24576 + 16'(rsq_rounded >>> 21);

  // multiplier operands
  logic signed [27:0] next_a;
  logic [31:0]        next_b;
  logic               next_split;
  logic [23:0]        next_addend;

  always_comb begin
    next_a = issue_operand;
    next_b = issue_term;
    next_split = 1'b0;
    next_addend = '0;
    case (issue_op)
      OP_RCP, OP_RSQ: begin
        case (issue_pass)
          2'd0: begin
            if (issue_op == OP_RCP) begin
              next_a = -28'(rcp_seed);
            end else begin
              next_a = -28'(rsq_square);
            end
          end
          2'd1: begin
            next_b = {seed, (issue_op == OP_RCP) ? rcp_factor : rsq_factor};
            next_split = 1'b1;
          end
          default: begin
            next_addend = {8'd0, seed};
          end
        endcase
      end
      OP_LOG2: begin
        if (issue_pass == 2'd0) begin
          next_b = {16'd0, log2_curve};
        end else begin
          next_b = {1'b0, log2_slope, 8'd0} - issue_term;
          next_addend = log2_level;
        end
      end
      OP_EXP2: begin
        case (issue_pass)
          2'd0: begin
            next_b = {16'd0, exp2_c2};
          end
          2'd1: begin
            next_b = {2'd0, exp2_c1} + issue_term;
          end
          default: begin
            next_a = 28'(exp2_scale);
          end
        endcase
      end
    endcase
  end

  // issue registers
  logic               mul_valid;
  logic [1:0]         mul_slot;
  logic [1:0]         mul_op;
  logic [1:0]         mul_pass;
  logic               mul_last;
  logic signed [27:0] mul_a;
  logic [31:0]        mul_b;
  logic               mul_split;
  logic [23:0]        mul_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_slot   <= grant;
    mul_op     <= issue_op;
    mul_pass   <= issue_pass;
    mul_last   <= issue_last;
    mul_a      <= next_a;
    mul_b      <= next_b;
    mul_split  <= next_split;
    mul_addend <= next_addend;
  end

  // multiplier
  logic signed [44:0] product_high;
  logic signed [44:0] product_low;

  tnl_newton_mul u_mul (
    .clk   (clk),
    .a     (mul_a),
    .b     (mul_b),
    .split (mul_split),
    .high  (product_high),
    .low   (product_low)
  );

  logic        product_valid;
  logic [1:0]  product_slot;
  logic [1:0]  product_op;
  logic [1:0]  product_pass;
  logic        product_last;
  logic [23:0] product_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_slot   <= mul_slot;
    product_op     <= mul_op;
    product_pass   <= mul_pass;
    product_last   <= mul_last;
    product_addend <= mul_addend;
  end

  // product sum with the pass constant: 1 for a residual, y0 and rounding for a result
  logic signed [65:0] addend;
  logic signed [65:0] sum;

  always_comb begin
    addend = '0;
    case (product_op)
      OP_RCP, OP_RSQ: begin
        if (product_pass == 2'd0) begin
          addend = (product_op == OP_RCP) ? 66'sd1 <<< 42 : 66'sd1 <<< 51;
        end else if (product_pass == 2'd2) begin
          addend = {3'd0, product_addend[14:0], 48'd0} + (66'sd1 <<< 31);
        end
      end
      OP_LOG2: begin
        if (product_pass == 2'd1) begin
          addend = {5'd0, product_addend, 37'd0} + (66'sd1 <<< 44);
        end
      end
      OP_EXP2: begin
        if (product_pass == 2'd2) begin
          addend = 66'sd1 <<< 25;
        end
      end
    endcase
  end

  assign sum = (66'(product_high) <<< 16) + 66'(product_low) + addend;

  // write-back to the slot
  logic               operand_write;
  logic               term_write;
  logic [31:0]        next_operand;
  logic [31:0]        next_term;
  logic signed [32:0] result;

  always_comb begin
    operand_write = 1'b0;
    term_write = 1'b0;
    next_operand = 32'(sum >>> 9);
    next_term = 32'(sum >>> 17);
    result = 33'(sum >>> 32);
    case (product_op)
      OP_RCP, OP_RSQ: begin
        if (product_pass == 2'd0) begin
          operand_write = 1'b1;
          if (product_op == OP_RSQ) begin
            next_operand = 32'(sum >>> 18);
          end
        end else if (product_pass == 2'd1) begin
          operand_write = 1'b1;
          term_write = 1'b1;
          next_operand = 32'(product_high >>> 15);
          if (product_op == OP_RCP) begin
            next_term = 32'd1073741824 + 32'(product_low >>> 17);
          end else begin
            next_term = 32'd536870912 + 32'(product_low >>> 19);
          end
        end
      end
      OP_LOG2: begin
        term_write = 1'b1;
        result = 33'(sum >>> 45);
      end
      OP_EXP2: begin
        term_write = 1'b1;
        result = 33'(sum >>> 26);
        if (product_pass == 2'd0) begin
          next_term = 32'(sum >>> 11);
        end else begin
          next_term = 32'd1073741824 + 32'(sum >>> 23);
        end
      end
    endcase
  end

  // final stage registers
  logic               final_valid;
  logic [1:0]         final_slot;
  logic signed [32:0] final_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    final_slot  <= product_slot;
    final_value <= result;
  end

  // slot control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      slot_busy <= '0;
      slot_raw <= '0;
      slot_ready <= '0;
      slot_pass <= '0;
    end else begin
      phase <= phase + 2'd1;
      if (front_grant_valid) begin
        slot_raw[front_grant] <= 1'b0;
      end
      if (front_valid) begin
        slot_ready[front_slot] <= 1'b1;
        slot_pass[front_slot] <= 2'd0;
      end
      if (grant_valid) begin
        slot_ready[grant] <= 1'b0;
      end
      if (product_valid && !product_last) begin
        slot_ready[product_slot] <= 1'b1;
        slot_pass[product_slot] <= product_pass + 2'd1;
      end
      if (final_valid) begin
        slot_busy[final_slot] <= 1'b0;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (req_valid[lane]) begin
          slot_busy[alloc_slot[lane]] <= 1'b1;
          slot_raw[alloc_slot[lane]] <= 1'b1;
        end
      end
    end
  end

  // slot contents: the request as it comes, then the front end's operands, then pass results
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (req_valid[lane]) begin
        slot_op[alloc_slot[lane]]      <= req_op[lane];
        slot_dest[alloc_slot[lane]]    <= req_dest[lane];
        slot_exp[alloc_slot[lane]]     <= 10'(signed'(req_q[lane]));
        slot_operand[alloc_slot[lane]] <= req_x[lane][31:0];
        slot_term[alloc_slot[lane]]    <= req_x[lane][63:32];
      end
    end
    if (front_valid) begin
      slot_exp[front_slot]          <= front_exp;
      slot_special[front_slot]      <= front_special;
      slot_negative[front_slot]     <= front_negative;
      slot_power_of_two[front_slot] <= front_power_of_two;
      slot_index[front_slot]        <= front_index;
      slot_operand[front_slot]      <= front_operand;
      slot_term[front_slot]         <= front_term;
    end
    if (product_valid && !product_last && operand_write) begin
      slot_operand[product_slot] <= next_operand;
    end
    if (product_valid && !product_last && term_write) begin
      slot_term[product_slot] <= next_term;
    end
  end

  // result: power-of-two override, rounding carry, exponent
  logic [1:0]         final_op;
  logic signed [9:0]  final_exp;
  logic signed [32:0] value;
  logic [31:0]        mantissa;
  logic               carry;
  logic signed [11:0] exponent;

  assign final_op = slot_op[final_slot];
  assign final_exp = slot_exp[final_slot];

  always_comb begin
    value = final_value;
    if (slot_power_of_two[final_slot]) begin
      if (final_op == OP_RCP) begin
        value = 33'sd1 <<< 31;
      end else if (final_op == OP_RSQ) begin
        value = final_exp[0] ? {2'd0, rsq_half_root} : 33'sd1 <<< 31;
      end
    end
  end

  always_comb begin
    if (value >= (33'sd1 <<< 31)) begin
      mantissa = 32'h4000_0000;
      carry = 1'b1;
    end else if (value < (33'sd1 <<< 30)) begin
      mantissa = 32'h4000_0000;
      carry = 1'b0;
    end else begin
      mantissa = value[31:0];
      carry = 1'b0;
    end
  end

  always_comb begin
    case (final_op)
      OP_RCP: exponent = -12'(final_exp) - 12'sd15 + 12'(carry);
      OP_RSQ: exponent = -12'(final_exp >>> 1) - 12'sd15 + 12'(carry);
      default: exponent = 12'(final_exp) - 12'sd14 + 12'(carry);
    endcase
  end

  // saturation and special operands
  logic [31:0] out_mant;
  logic [7:0]  out_exp;

  always_comb begin
    out_mant = mantissa;
    out_exp = exponent[7:0];
    if (exponent > 12'sd127) begin
      out_mant = 32'h7FFF_FFFF;
      out_exp = 8'd127;
    end else if (exponent < -12'sd128) begin
      out_mant = 32'd0;
      out_exp = 8'd0;
    end
    if (final_op == OP_LOG2) begin
      out_mant = (32'(final_exp) <<< 16) + 32'(final_value[16:0]);
      out_exp = 8'd0;
    end
    case (slot_special[final_slot])
      SPECIAL_MAX: begin
        out_mant = 32'h7FFF_FFFF;
        out_exp = 8'd127;
      end
      SPECIAL_ZERO: begin
        out_mant = 32'd0;
        out_exp = 8'd0;
      end
      SPECIAL_MIN: begin
        out_mant = 32'h8000_0000;
        out_exp = 8'd0;
      end
      default: begin
      end
    endcase
    if (final_op == OP_RCP && slot_negative[final_slot]) begin
      out_mant = -out_mant;
    end
  end

  // response registers, at most one per cycle
  logic [4:0]  response_dest;
  logic [31:0] response_mant;
  logic [7:0]  response_exp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 2'b00;
      response_dest <= '0;
      response_mant <= '0;
      response_exp <= '0;
    end else begin
      rsp_valid <= {final_valid && final_slot[1], final_valid && !final_slot[1]};
      response_dest <= slot_dest[final_slot];
      response_mant <= out_mant;
      response_exp <= out_exp;
    end
  end

  assign rsp_dest = {response_dest, response_dest};
  assign rsp_mant = {response_mant, response_mant};
  assign rsp_exp = {response_exp, response_exp};

  assign busy = (|slot_busy) || (|rsp_valid);

endmodule
