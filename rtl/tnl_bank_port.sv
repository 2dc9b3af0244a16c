// Port multiplexers of one lane's matrix, light and scratch banks
module tnl_bank_port (
  input  logic        cfg_own,

  // decoder, while the sequencer is idle
  input  logic        dec_mtx_en,
  input  logic        dec_mtx_we,
  input  logic [7:0]  dec_mtx_addr,
  input  logic [31:0] dec_mtx_wdata,
  input  logic        dec_lgt_en,
  input  logic        dec_lgt_we,
  input  logic [7:0]  dec_lgt_addr,
  input  logic [31:0] dec_lgt_wdata,
  input  logic        dec_scr_en,
  input  logic        dec_scr_we,
  input  logic [7:0]  dec_scr_addr,
  input  logic [31:0] dec_scr_wdata,

  // sequencer reads at R0
  input  logic        seq_mtx_ren,
  input  logic [7:0]  seq_mtx_raddr,
  input  logic        seq_lgt_ren,
  input  logic [7:0]  seq_lgt_raddr,
  input  logic        seq_scr_ren,
  input  logic [7:0]  seq_scr_raddr,

  // lane write-back at W2
  input  logic        lane_we,
  input  logic [1:0]  lane_sel,
  input  logic [7:0]  lane_addr,
  input  logic [31:0] lane_wdata,

  // bank ports
  output logic        mtx_en,
  output logic        mtx_we,
  output logic [7:0]  mtx_addr,
  output logic [31:0] mtx_wdata,
  output logic        lgt_en,
  output logic        lgt_we,
  output logic [7:0]  lgt_addr,
  output logic [31:0] lgt_wdata,
  output logic        scr_en,
  output logic        scr_we,
  output logic [7:0]  scr_addr,
  output logic [31:0] scr_wdata
);

  logic lane_mtx;
  logic lane_lgt;
  logic lane_scr;

  assign lane_mtx = lane_we & (lane_sel == 2'd0);
  assign lane_lgt = lane_we & (lane_sel == 2'd1);
  assign lane_scr = lane_we & (lane_sel == 2'd2);

  // The sequencer holds bank reads back while a lane write is in flight, so
  // a lane write and a sequencer read never meet on one bank.
  always_comb begin
    if (cfg_own) begin
      mtx_en    = dec_mtx_en;
      mtx_we    = dec_mtx_we;
      mtx_addr  = dec_mtx_addr;
      mtx_wdata = dec_mtx_wdata;
      lgt_en    = dec_lgt_en;
      lgt_we    = dec_lgt_we;
      lgt_addr  = dec_lgt_addr;
      lgt_wdata = dec_lgt_wdata;
      scr_en    = dec_scr_en;
      scr_we    = dec_scr_we;
      scr_addr  = dec_scr_addr;
      scr_wdata = dec_scr_wdata;
    end else begin
      mtx_en    = seq_mtx_ren | lane_mtx;
      mtx_we    = lane_mtx;
      mtx_addr  = lane_mtx ? lane_addr : seq_mtx_raddr;
      mtx_wdata = lane_wdata;
      lgt_en    = seq_lgt_ren | lane_lgt;
      lgt_we    = lane_lgt;
      lgt_addr  = lane_lgt ? lane_addr : seq_lgt_raddr;
      lgt_wdata = lane_wdata;
      scr_en    = seq_scr_ren | lane_scr;
      scr_we    = lane_scr;
      scr_addr  = lane_scr ? lane_addr : seq_scr_raddr;
      scr_wdata = lane_wdata;
    end
  end

endmodule
