// Newton unit: reciprocal, inverse square root, log2 and exp2 for both lanes.
// A request is parked in one of its lane's two slots, together with its
// operand (inverted if negative) and the bit length of its magnitude. The four
// slots share one front end and one multiplier. A rotating priority gives each
// slot a turn at both within four cycles, so an operation answers at most 18
// cycles after its request.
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
  logic [3:0][6:0]  slot_length;
  logic [3:0][6:0]  slot_fixed_shift;
  logic [3:0][6:0]  slot_index;
  logic [3:0][31:0] slot_operand;
  logic [3:0][31:0] slot_term;

  // A request takes the first free slot of its lane without checking. One is
  // free as long as the lane waits for the response cycle before a third request.
  logic [1:0][1:0] alloc_slot;

  assign alloc_slot[0] = slot_busy[0] ? 2'd1 : 2'd0;
  assign alloc_slot[1] = slot_busy[2] ? 2'd3 : 2'd2;

  // Rotating priority: slot k is first at the multiplier when the phase is k,
  // and at the front end two cycles earlier. Both grants are registers, worked
  // out a cycle ahead (see next grants), so the operand selects start at a flop.
  // The operand and term selects each take a copy of the grant of their own.
  logic [1:0] phase;
  logic       grant_valid;
  logic [1:0] grant;
  logic [1:0] grant_operand;
  logic [1:0] grant_term;
  logic       front_grant_valid;
  logic [1:0] front_grant;

  // front end
  logic [1:0]        request_negative;
  logic [1:0][63:0]  request_folded;
  logic [1:0][6:0]   request_length;
  logic [1:0][6:0]   request_fixed_shift;
  logic              front_valid;
  logic [1:0]        front_slot;
  logic [31:0]       front_operand;
  logic [6:0]        front_index;
  logic [9:0]        front_exp;
  logic [1:0]        front_special;
  logic              front_power_of_two;

  tnl_newton_front u_front (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_x            (req_x),
    .req_q            (req_q),
    .req_negative     (request_negative),
    .req_folded       (request_folded),
    .req_length       (request_length),
    .req_fixed_shift  (request_fixed_shift),
    .in_valid         (front_grant_valid),
    .in_slot          (front_grant),
    .in_op            (slot_op[front_grant]),
    .in_folded        ({slot_term[front_grant], slot_operand[front_grant]}),
    .in_negative      (slot_negative[front_grant]),
    .in_length        (slot_length[front_grant]),
    .in_fixed_shift   (slot_fixed_shift[front_grant]),
    .in_q             (slot_exp[front_grant][8:0]),
    .out_valid        (front_valid),
    .out_slot         (front_slot),
    .out_operand      (front_operand),
    .out_index        (front_index),
    .out_exp          (front_exp),
    .out_special      (front_special),
    .out_power_of_two (front_power_of_two)
  );

  // issue
  logic [1:0]         issue_op;
  logic [1:0]         issue_pass;
  logic [31:0]        issue_word;
  logic signed [27:0] issue_operand;
  logic [31:0]        issue_term;

  assign issue_op = slot_op[grant];
  assign issue_pass = slot_pass[grant];
  assign issue_word = slot_operand[grant_operand];
  assign issue_operand = issue_word[27:0];
  assign issue_term = slot_term[grant_term];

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
  // The two factors of a split pass lie between 2^13 and 2^15 for every
  // 28-bit operand, so both halves of b are taken as unsigned in every pass.
  logic signed [27:0] next_a;
  logic [31:0]        next_b;
  logic [23:0]        next_addend;

  always_comb begin
    next_a = issue_operand;
    next_b = issue_term;
    next_addend = '0;
    case (issue_op)
      OP_RCP, OP_RSQ: begin
        case (issue_pass)
          2'd0: begin
            next_b = issue_word;
            if (issue_op == OP_RCP) begin
              next_a = -28'(rcp_seed);
            end else begin
              next_a = -28'(rsq_square);
            end
          end
          2'd1: begin
            next_b = {seed, (issue_op == OP_RCP) ? rcp_factor : rsq_factor};
          end
          default: begin
            next_addend = {8'd0, seed};
          end
        endcase
      end
      OP_LOG2: begin
        if (issue_pass == 2'd0) begin
          next_a = -issue_operand;
          next_b = {16'd0, log2_curve};
          next_addend = {1'b0, log2_slope};
        end else begin
          next_addend = log2_level;
        end
      end
      OP_EXP2: begin
        if (issue_pass == 2'd0) begin
          next_b = {16'd0, exp2_c2};
        end else if (issue_pass == 2'd2) begin
          next_a = 28'(exp2_scale);
        end
      end
    endcase
  end

  // Radix-4 Booth digits of a 16-bit unsigned half of B, each as negative,
  // two and one, from bit 1 up. They are recoded here, where the operand's
  // data has time to spare, and not in M1.
  function automatic logic [26:0] booth_digits(logic [15:0] value);
    logic [18:0] bits;
    logic [26:0] digits;
    bits = {2'b00, value, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      digits[3 * digit + 2] = bits[2 * digit + 2] & ~(bits[2 * digit + 1] & bits[2 * digit]);
      digits[3 * digit + 1] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit]) |
                              (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
      digits[3 * digit]     = bits[2 * digit + 1] ^ bits[2 * digit];
    end
    return digits;
  endfunction

  // issue registers
  logic               mul_valid;
  logic [1:0]         mul_slot;
  logic [1:0]         mul_op;
  logic [1:0]         mul_pass;
  logic signed [27:0] mul_a_high;
  logic signed [27:0] mul_a_low;
  logic [26:0]        mul_b_high;
  logic [26:0]        mul_b_low;
  logic [23:0]        mul_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= grant_valid;
    end
  end

  // Operands load only with a grant, so the multiplier stays still between
  // operations. No reader looks at them while mul_valid is low.
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      mul_slot   <= grant;
      mul_op     <= issue_op;
      mul_pass   <= issue_pass;
      mul_a_high <= next_a;
      mul_a_low  <= next_a;
      mul_b_high <= booth_digits(next_b[31:16]);
      mul_b_low  <= booth_digits(next_b[15:0]);
      mul_addend <= next_addend;
    end
  end

  // multiplier
  logic signed [43:0] product_high;
  logic signed [43:0] product_low;

  tnl_newton_mul u_mul (
    .clk    (clk),
    .load   (mul_valid),
    .a_high (mul_a_high),
    .a_low  (mul_a_low),
    .b_high (mul_b_high),
    .b_low  (mul_b_low),
    .high   (product_high),
    .low    (product_low)
  );

  logic        product_valid;
  logic [1:0]  product_slot;
  logic [1:0]  product_op;
  logic [1:0]  product_pass;
  logic        product_last;
  logic        mul_last;
  logic [23:0] product_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      product_slot   <= mul_slot;
      product_op     <= mul_op;
      product_pass   <= mul_pass;
      product_addend <= mul_addend;
      product_last   <= mul_last;
    end
  end

  // The last-pass flag is decoded a stage early, so the grants and the result
  // stage take it from a flop.
  assign mul_last = (mul_op == OP_LOG2) ? mul_pass == 2'd1 : mul_pass == 2'd2;

  // Product sum with the pass constant: 1 for a residual, y0 and rounding for a
  // result. The first passes of LOG2 and EXP2 also add in the constant of the
  // next factor (S*2^8 - t, c1 + t), so the next issue only selects it. LOG2
  // takes -d there, and 2^17 - 1 turns the floor of -d*C into a ceiling.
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
        if (product_pass == 2'd0) begin
          addend = {18'd0, product_addend[22:0], 25'd0} + 66'sd131071;
        end else begin
          addend = {5'd0, product_addend, 37'd0} + (66'sd1 <<< 44);
        end
      end
      OP_EXP2: begin
        if (product_pass == 2'd0) begin
          addend = {25'd0, exp2_c1, 11'd0};
        end else if (product_pass == 2'd2) begin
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

  // The slot's result fields go along with the last pass, so the result stage
  // starts from registers. The exponent and its saturation tests are prepared
  // here for both values of the rounding carry.
  logic signed [9:0]  product_exp;
  logic signed [11:0] product_exponent;
  logic [1:0]         product_over;
  logic [1:0]         product_under;

  assign product_exp = slot_exp[product_slot];

  always_comb begin
    case (product_op)
      OP_RCP: product_exponent = -12'(product_exp) - 12'sd15;
      OP_RSQ: product_exponent = -12'(product_exp >>> 1) - 12'sd15;
      default: product_exponent = 12'(product_exp) - 12'sd14;
    endcase
  end

  assign product_over = {product_exponent > 12'sd126, product_exponent > 12'sd127};
  assign product_under = {product_exponent < -12'sd129, product_exponent < -12'sd128};

  // final stage registers
  logic               final_valid;
  logic [1:0]         final_slot;
  logic signed [32:0] final_value;
  logic [1:0]         final_op;
  logic signed [9:0]  final_exp;
  logic [7:0]         final_exponent;
  logic [1:0]         final_over;
  logic [1:0]         final_under;
  logic               final_power_of_two;
  logic               final_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_last) begin
      final_slot         <= product_slot;
      final_value        <= result;
      final_op           <= product_op;
      final_exp          <= product_exp;
      final_exponent     <= product_exponent[7:0];
      final_over         <= product_over;
      final_under        <= product_under;
      final_power_of_two <= slot_power_of_two[product_slot];
      final_negate       <= product_op == OP_RCP && slot_negative[product_slot];
    end
  end

  // The slot holds its request until the response cycle, so these are read here.
  logic [1:0] final_special;
  logic [4:0] final_dest;

  assign final_special = slot_special[final_slot];
  assign final_dest = slot_dest[final_slot];

  // next grants, from the raw and ready bits as they will be
  logic [3:0] raw_next;
  logic [3:0] ready_next;
  logic       front_grant_next_valid;
  logic [1:0] front_grant_next;
  logic       grant_next_valid;
  logic [1:0] grant_next;

  always_comb begin
    raw_next = slot_raw;
    if (front_grant_valid) begin
      raw_next[front_grant] = 1'b0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (req_valid[lane]) begin
        raw_next[alloc_slot[lane]] = 1'b1;
      end
    end
  end

  always_comb begin
    ready_next = slot_ready;
    if (front_valid) begin
      ready_next[front_slot] = 1'b1;
    end
    if (grant_valid) begin
      ready_next[grant] = 1'b0;
    end
    if (product_valid && !product_last) begin
      ready_next[product_slot] = 1'b1;
    end
  end

  always_comb begin
    front_grant_next_valid = 1'b0;
    front_grant_next = phase + 2'd1;
    grant_next_valid = 1'b0;
    grant_next = phase + 2'd1;
    for (int k = 3; k >= 0; k--) begin
      if (raw_next[phase + 2'(k + 3)]) begin
        front_grant_next_valid = 1'b1;
        front_grant_next = phase + 2'(k + 3);
      end
      if (ready_next[phase + 2'(k + 1)]) begin
        grant_next_valid = 1'b1;
        grant_next = phase + 2'(k + 1);
      end
    end
  end

  // slot control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      front_grant_valid <= 1'b0;
      front_grant <= 2'd0;
      grant_valid <= 1'b0;
      grant <= 2'd0;
      grant_operand <= 2'd0;
      grant_term <= 2'd0;
      slot_busy <= '0;
      slot_raw <= '0;
      slot_ready <= '0;
      slot_pass <= '0;
    end else begin
      phase <= phase + 2'd1;
      front_grant_valid <= front_grant_next_valid;
      front_grant <= front_grant_next;
      grant_valid <= grant_next_valid;
      grant <= grant_next;
      grant_operand <= grant_next;
      grant_term <= grant_next;
      slot_raw <= raw_next;
      slot_ready <= ready_next;
      if (front_valid) begin
        slot_pass[front_slot] <= 2'd0;
      end
      if (product_valid && !product_last) begin
        slot_pass[product_slot] <= product_pass + 2'd1;
      end
      if (final_valid) begin
        slot_busy[final_slot] <= 1'b0;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (req_valid[lane]) begin
          slot_busy[alloc_slot[lane]] <= 1'b1;
        end
      end
    end
  end

  // slot contents: the request, then the front end's operand, then pass results
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (req_valid[lane]) begin
        slot_op[alloc_slot[lane]]          <= req_op[lane];
        slot_dest[alloc_slot[lane]]        <= req_dest[lane];
        slot_exp[alloc_slot[lane]]         <= 10'(signed'(req_q[lane]));
        slot_negative[alloc_slot[lane]]    <= request_negative[lane];
        slot_length[alloc_slot[lane]]      <= request_length[lane];
        slot_fixed_shift[alloc_slot[lane]] <= request_fixed_shift[lane];
        slot_operand[alloc_slot[lane]]     <= request_folded[lane][31:0];
        slot_term[alloc_slot[lane]]        <= request_folded[lane][63:32];
      end
    end
    if (front_valid) begin
      slot_exp[front_slot]          <= front_exp;
      slot_special[front_slot]      <= front_special;
      slot_power_of_two[front_slot] <= front_power_of_two;
      slot_index[front_slot]        <= front_index;
      slot_operand[front_slot]      <= front_operand;
    end
    if (product_valid && !product_last && operand_write) begin
      slot_operand[product_slot] <= next_operand;
    end
    if (product_valid && !product_last && term_write) begin
      slot_term[product_slot] <= next_term;
    end
  end

  // result: power-of-two override, rounding carry, exponent
  logic signed [32:0] value;
  logic [31:0]        value_negated;
  logic [31:0]        mantissa;
  logic [31:0]        mantissa_negated;
  logic               carry;
  logic [7:0]         exponent;
  logic               over;
  logic               under;

  always_comb begin
    value = final_value;
    if (final_power_of_two) begin
      if (final_op == OP_RCP) begin
        value = 33'sd1 <<< 31;
      end else if (final_op == OP_RSQ) begin
        value = final_exp[0] ? {2'd0, rsq_half_root} : 33'sd1 <<< 31;
      end
    end
  end

  // A negative reciprocal is negated beside the saturation tests, not after them.
  assign value_negated = -value[31:0];

  always_comb begin
    if (value >= (33'sd1 <<< 31)) begin
      mantissa = 32'h4000_0000;
      mantissa_negated = 32'hC000_0000;
      carry = 1'b1;
    end else if (value < (33'sd1 <<< 30)) begin
      mantissa = 32'h4000_0000;
      mantissa_negated = 32'hC000_0000;
      carry = 1'b0;
    end else begin
      mantissa = value[31:0];
      mantissa_negated = value_negated;
      carry = 1'b0;
    end
  end

  assign exponent = final_exponent + 8'(carry);
  assign over = carry ? final_over[1] : final_over[0];
  assign under = carry ? final_under[1] : final_under[0];

  // saturation and special operands
  logic [31:0] out_mant;
  logic [7:0]  out_exp;
  logic [31:0] largest;

  assign largest = final_negate ? 32'h8000_0001 : 32'h7FFF_FFFF;

  always_comb begin
    out_mant = final_negate ? mantissa_negated : mantissa;
    out_exp = exponent;
    if (over) begin
      out_mant = largest;
      out_exp = 8'd127;
    end else if (under) begin
      out_mant = 32'd0;
      out_exp = 8'd0;
    end
    if (final_op == OP_LOG2) begin
      out_mant = (32'(final_exp) <<< 16) + 32'(final_value[16:0]);
      out_exp = 8'd0;
    end
    case (final_special)
      SPECIAL_MAX: begin
        out_mant = largest;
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
      if (final_valid) begin
        response_dest <= final_dest;
        response_mant <= out_mant;
        response_exp <= out_exp;
      end
    end
  end

  assign rsp_dest = {response_dest, response_dest};
  assign rsp_mant = {response_mant, response_mant};
  assign rsp_exp = {response_exp, response_exp};

  assign busy = (|slot_busy) || (|rsp_valid);

endmodule
