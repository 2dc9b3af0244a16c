// Lane register file, 32 words of mantissa and exponent
module tnl_lane_regfile (
  input  logic        clk,

  // operand reads in R2
  input  logic [4:0]  read_a_addr,
  output logic [31:0] read_a_mantissa,
  output logic [7:0]  read_a_exponent,
  input  logic [4:0]  read_b_addr,
  output logic [31:0] read_b_mantissa,
  output logic [7:0]  read_b_exponent,

  // W2 destination word, one-hot, for the write and the old value
  input  logic [31:0]       write_select,
  input  logic [3:0][31:0]  read_c_select,
  output logic [31:0]       read_c_mantissa,

  // W2 write
  input  logic        write_enable,
  input  logic [31:0] write_mantissa,
  input  logic [7:0]  write_exponent,

  // Newton response write
  input  logic        newton_enable,
  input  logic [4:0]  newton_addr,
  input  logic [31:0] newton_mantissa,
  input  logic [7:0]  newton_exponent
);

  logic [31:0] mantissa [32];
  logic [7:0]  exponent [32];

  for (genvar word = 0; word < 32; word++) begin : g_word
    logic write_hit;
    logic newton_hit;

    assign write_hit  = write_enable & write_select[word];
    assign newton_hit = newton_enable & (newton_addr == 5'(word));

    // the sequencer never lets both ports hit one word, W2 wins if they do
    always_ff @(posedge clk) begin
      if (write_hit) begin
        mantissa[word] <= write_mantissa;
        exponent[word] <= write_exponent;
      end else if (newton_hit) begin
        mantissa[word] <= newton_mantissa;
        exponent[word] <= newton_exponent;
      end
    end
  end

  assign read_a_mantissa = mantissa[read_a_addr];
  assign read_a_exponent = exponent[read_a_addr];
  assign read_b_mantissa = mantissa[read_b_addr];
  assign read_b_exponent = exponent[read_b_addr];

  // Each byte of the old value has its own copy of the select.
  always_comb begin
    read_c_mantissa = '0;
    for (int word = 0; word < 32; word++) begin
      for (int part = 0; part < 4; part++) begin
        read_c_mantissa[8 * part +: 8] = read_c_mantissa[8 * part +: 8] |
                                             (mantissa[word][8 * part +: 8] & {8{read_c_select[part][word]}});
      end
    end
  end

endmodule
