// Unknown data pins of the output buffer macros in a four-state run of reset_tb on the RTL
module buffer_x_probe;

  logic [1:0][63:0] ever_unknown = '0;
  logic [1:0][63:0] ever_known = '0;
  logic [1:0][63:0] written_unknown = '0;
  logic [1:0][63:0] data;
  logic [1:0][63:0] mask;
  logic [1:0]       write;
  int               cycles = 0;

  assign data[0]  = tb.dut.u_obuf_lo.g_256x64.u_sram.A_DIN;
  assign data[1]  = tb.dut.u_obuf_hi.g_256x64.u_sram.A_DIN;
  assign mask[0]  = tb.dut.u_obuf_lo.g_256x64.u_sram.A_BM;
  assign mask[1]  = tb.dut.u_obuf_hi.g_256x64.u_sram.A_BM;
  assign write[0] = tb.dut.u_obuf_lo.g_256x64.u_sram.A_MEN & tb.dut.u_obuf_lo.g_256x64.u_sram.A_WEN;
  assign write[1] = tb.dut.u_obuf_hi.g_256x64.u_sram.A_MEN & tb.dut.u_obuf_hi.g_256x64.u_sram.A_WEN;

  // after the core reset is released
  always @(posedge tb.core_clk) begin
    if (tb.core_rst_n === 1'b1) begin
      cycles++;
      for (int side = 0; side < 2; side++) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if ($isunknown(data[side][bit_index])) begin
            ever_unknown[side][bit_index] = 1'b1;
            if (write[side] !== 1'b0 && mask[side][bit_index] !== 1'b0) begin
              written_unknown[side][bit_index] = 1'b1;
            end
          end else begin
            ever_known[side][bit_index] = 1'b1;
          end
        end
      end
    end
  end

  final begin
    $display("buffer_x_probe: %0d core cycles after the release", cycles);
    for (int side = 0; side < 2; side++) begin
      $display("buffer_x_probe: %s unknown at some edge %h, known at some edge %h, unknown under an open mask %h",
               side ? "u_obuf_hi" : "u_obuf_lo", ever_unknown[side], ever_known[side], written_unknown[side]);
    end
  end

endmodule
