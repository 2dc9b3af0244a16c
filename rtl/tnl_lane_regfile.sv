// Lane register file with one write port, which the W2 write takes in every
// cycle in which it writes. A Newton result is parked when it arrives and is
// written in a later cycle without a W2 write, oldest first. Until then the
// reads take it from the park, so every read gives what a file written on
// arrival would give. Words at and above REGISTERS read as zero and ignore writes.
module tnl_lane_regfile #(
  parameter int REGISTERS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // operand reads in R2
  input  logic [4:0]           read_a_addr,
  output logic [31:0]          read_a_mantissa,
  output logic [7:0]           read_a_exponent,
  input  logic [4:0]           read_b_addr,
  output logic [31:0]          read_b_mantissa,
  output logic [7:0]           read_b_exponent,

  // W2 write, with its word one-hot, and the old value of that word
  input  logic                 write_enable,
  input  logic [4:0]           write_addr,
  input  logic [REGISTERS-1:0] write_select,
  input  logic [31:0]          write_mantissa,
  input  logic [7:0]           write_exponent,
  output logic [31:0]          read_c_mantissa,

  // Newton result
  input  logic                 newton_enable,
  input  logic [4:0]           newton_addr,
  input  logic [31:0]          newton_mantissa,
  input  logic [7:0]           newton_exponent,
  output logic                 newton_parked
);

  typedef struct packed {
    logic [4:0]  addr;
    logic [31:0] mantissa;
    logic [7:0]  exponent;
  } entry_t;

  // park, slot 0 the oldest
  logic [1:0] park_valid;
  entry_t     park [2];
  entry_t     arrival;

  assign arrival.addr     = newton_addr;
  assign arrival.mantissa = newton_mantissa;
  assign arrival.exponent = newton_exponent;
  assign newton_parked    = park_valid[0];

  // write port
  logic        serve;
  logic [31:0] port_mantissa;
  logic [7:0]  port_exponent;

  assign serve         = ~write_enable & park_valid[0];
  assign port_mantissa = write_enable ? write_mantissa : park[0].mantissa;
  assign port_exponent = write_enable ? write_exponent : park[0].exponent;

  // words
  logic [31:0] mantissa [REGISTERS];
  logic [7:0]  exponent [REGISTERS];
  logic [31:0] word_mantissa [32];
  logic [7:0]  word_exponent [32];

  for (genvar word = 0; word < 32; word++) begin : g_word
    if (word < REGISTERS) begin : g_stored
      logic load;

      assign load = (write_enable & write_select[word]) | (serve & (park[0].addr == 5'(word)));

      always_ff @(posedge clk) begin
        if (load) begin
          mantissa[word] <= port_mantissa;
          exponent[word] <= port_exponent;
        end
      end

      assign word_mantissa[word] = mantissa[word];
      assign word_exponent[word] = exponent[word];
    end else begin : g_absent
      assign word_mantissa[word] = 32'd0;
      assign word_exponent[word] = 8'd0;
    end
  end

  // park update
  // A W2 write or a newer result for the same word cancels a parked result,
  // since both are younger in program order. A result for a word that the W2
  // write takes in the same cycle is dropped, as the W2 write would win.
  logic       accept;
  logic [1:0] keep;

  assign accept = newton_enable & (32'(newton_addr) < REGISTERS) &
                  ~(write_enable & (write_addr == newton_addr));

  for (genvar slot = 0; slot < 2; slot++) begin : g_keep
    logic cancel;

    assign cancel     = (write_enable & (write_addr == park[slot].addr)) |
                        (newton_enable & (newton_addr == park[slot].addr));
    assign keep[slot] = park_valid[slot] & ~cancel & ~((slot == 0) & serve);
  end

  // Two slots cover the worst case that the sequencer allows (MAC lane,
  // Register file). With both kept, a third result would be lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_valid <= 2'b00;
    end else begin
      park_valid[0] <= keep[0] | keep[1] | accept;
      park_valid[1] <= (keep[0] & keep[1]) | ((keep[0] | keep[1]) & accept);
    end
  end

  always_ff @(posedge clk) begin
    if (~keep[0] & (keep[1] | accept)) begin
      park[0] <= keep[1] ? park[1] : arrival;
    end
    if (accept & ~(keep[0] & keep[1])) begin
      park[1] <= arrival;
    end
  end

  // reads, parked results first
  function automatic logic [39:0] read_word(input logic [4:0] addr, input logic [39:0] stored,
                                            input logic [1:0] valid, input entry_t first,
                                            input entry_t second);
    if (valid[0] & (first.addr == addr)) begin
      return {first.mantissa, first.exponent};
    end else if (valid[1] & (second.addr == addr)) begin
      return {second.mantissa, second.exponent};
    end else begin
      return stored;
    end
  endfunction

  assign {read_a_mantissa, read_a_exponent} =
    read_word(read_a_addr, {word_mantissa[read_a_addr], word_exponent[read_a_addr]},
              park_valid, park[0], park[1]);
  assign {read_b_mantissa, read_b_exponent} =
    read_word(read_b_addr, {word_mantissa[read_b_addr], word_exponent[read_b_addr]},
              park_valid, park[0], park[1]);

  // old value of the W2 word
  logic [31:0] stored_c;
  logic [39:0] old_word;

  always_comb begin
    stored_c = '0;
    for (int word = 0; word < REGISTERS; word++) begin
      stored_c = stored_c | (mantissa[word] & {32{write_select[word]}});
    end
  end

  assign old_word        = read_word(write_addr, {stored_c, 8'd0}, park_valid, park[0], park[1]);
  assign read_c_mantissa = old_word[39:8];

endmodule
