// Bench model of the kit's scan-enabled clock gate, latch open while CLK is low
`timescale 1ns/1ps
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;
  int   slot;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // pulse counting by instance, as the SRAM models count enables
  initial begin
    slot = tnl_tb_pkg::gate_register($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    tnl_tb_pkg::gate_pulse(slot, $realtime);
  end

endmodule
