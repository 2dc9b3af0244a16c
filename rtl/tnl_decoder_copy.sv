// Decoder copy engine for stack pushes and staged light records
module tnl_decoder_copy (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       enable,
  input  logic       same_bank,
  input  logic [7:0] source_start,
  input  logic [7:0] target_start,
  input  logic [4:0] length,
  output logic       read,
  output logic [7:0] source_index,
  output logic       write,
  output logic [7:0] target_index,
  output logic       held_parity,
  output logic       finish
);

  logic [1:0] phase;
  logic [4:0] words_left;

  // Only one read is in flight. The bank's capture register then holds its
  // data until we write it, even if our clock stops in between.
  assign write  = enable & (phase == 2'd3);
  assign read   = enable & (words_left != 5'd0) &
                  ((phase == 2'd0) | ((phase == 2'd3) & ~same_bank));
  assign finish = enable & (words_left == 5'd0) & ((phase == 2'd0) | (phase == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 2'd0;
      words_left   <= 5'd0;
      source_index <= 8'd0;
      target_index <= 8'd0;
      held_parity  <= 1'b0;
    end else if (start) begin
      phase        <= 2'd0;
      words_left   <= length;
      source_index <= source_start;
      target_index <= target_start;
    end else if (enable) begin
      if (read) begin
        words_left   <= words_left - 5'd1;
        source_index <= source_index + 8'd1;
        held_parity  <= source_index[0];
        phase        <= 2'd1;
      end else if (phase != 2'd0) begin
        phase <= phase + 2'd1;
      end

      if (write) begin
        target_index <= target_index + 8'd1;
      end
    end
  end

endmodule
