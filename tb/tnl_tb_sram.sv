// Behavioural single-port macro core with an enable counter
module tnl_tb_sram #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [DATA_WIDTH-1:0] A_DIN,
  input  logic                  A_DLY,
  output logic [DATA_WIDTH-1:0] A_DOUT,
  input  logic [DATA_WIDTH-1:0] A_BM,
  input  logic                  A_BIST_CLK,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [DATA_WIDTH-1:0] A_BIST_DIN,
  input  logic [DATA_WIDTH-1:0] A_BIST_BM
);

  logic [DATA_WIDTH-1:0] memory [2**ADDR_WIDTH];
  logic [DATA_WIDTH-1:0] read_data;
  int                    slot;

  // BIST port takes over every pin when enabled
  logic                  port_clk;
  logic                  port_men;
  logic                  port_wen;
  logic                  port_ren;
  logic [ADDR_WIDTH-1:0] port_addr;
  logic [DATA_WIDTH-1:0] port_din;
  logic [DATA_WIDTH-1:0] port_bm;
  logic [DATA_WIDTH-1:0] merged;

  assign port_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign port_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign port_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign port_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign port_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign port_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign merged    = (memory[port_addr] & ~port_bm) | (port_din & port_bm);

  initial begin
    slot = tnl_tb_pkg::sram_register($sformatf("%m"));

    // The bench sets the seed at time 0, so the store is filled just after.
    #0.5;
    if (slot == tnl_tb_pkg::SRAM_UCODE && tnl_tb_pkg::store_seed != 0) begin
      for (int i = 0; i < 2 ** ADDR_WIDTH; i++) begin
        memory[i] = DATA_WIDTH'(tnl_tb_pkg::store_random(i));
        tnl_tb_pkg::store_note(i, 64'(memory[i]));
      end
    end
  end

  // write-through read when both enables are high
  always @(posedge port_clk) begin
    if (port_men) begin
      tnl_tb_pkg::sram_count(slot);
    end
    if (port_men && port_wen) begin
      memory[port_addr] <= merged;
      if (slot == tnl_tb_pkg::SRAM_UCODE) begin
        tnl_tb_pkg::store_note(int'(port_addr), 64'(merged));
      end
      if (port_ren) begin
        read_data <= merged;
      end
    end else if (port_men && port_ren) begin
      read_data <= memory[port_addr];
    end
  end

  assign A_DOUT = read_data;

endmodule
