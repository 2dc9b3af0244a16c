// Routine ROM of the unit bench, loaded by each test case
module tnl_sequencer_rom (
  input  logic [7:0]  address,
  output logic [63:0] data
);

  assign data = sequencer_reference_pkg::rom_words[address];

endmodule
