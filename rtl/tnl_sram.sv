// Single-port kit SRAM with its read data registered at the macro
module tnl_sram #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  en,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] wdata,
  input  logic [DATA_WIDTH-1:0] wmask,
  output logic [DATA_WIDTH-1:0] rdata
);

  logic                  enable;
  logic                  read_pending;
  logic [DATA_WIDTH-1:0] sram_dout;

  // the macro is never enabled while scan shifts
  assign enable = en & ~scan_en;

  if (ADDR_WIDTH == 8 && DATA_WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (we),
      .A_REN       (~we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (sram_dout),
      .A_BM        (wmask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else if (ADDR_WIDTH == 8 && DATA_WIDTH == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (we),
      .A_REN       (~we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (sram_dout),
      .A_BM        (wmask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (we),
      .A_REN       (~we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (sram_dout),
      .A_BM        (wmask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~we;
    end
  end

  // capture register next to the macro's pin edge
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= sram_dout;
    end
  end

endmodule
