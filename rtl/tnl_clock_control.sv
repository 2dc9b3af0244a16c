// Root clock-gate enables of the units. Each enable is a register on the free
// clock that follows its wake condition by one cycle and stays high for four
// more cycles after the condition falls, so short gaps do not toggle the gates.
// Each condition is formed from the state that leads to a unit's work, so it
// is already true in the cycle before that work starts.
module tnl_clock_control (
  input  logic free_clk,
  input  logic rst_n,

  // activity
  input  logic fifo_rd_valid,
  input  logic fifo_rd_flush,
  input  logic decoder_active,
  input  logic job_valid,
  input  logic sequencer_busy,
  input  logic in_flight,
  input  logic emit_pending,
  input  logic staging_busy,
  input  logic lane_active,
  input  logic newton_busy,
  input  logic formatter_active,

  // root gate enables
  output logic cg_en_decoder,
  output logic cg_en_sequencer,
  output logic cg_en_lanes,
  output logic cg_en_newton,
  output logic cg_en_formatter
);

  localparam int UNITS = 5;
  localparam int HOLD_WIDTH = 3;
  localparam logic [HOLD_WIDTH-1:0] HOLD = 3'd4;

  // wake conditions
  logic [UNITS-1:0] wake;

  assign wake[0] = fifo_rd_valid | fifo_rd_flush | decoder_active | job_valid;
  assign wake[1] = job_valid | sequencer_busy | in_flight | emit_pending;
  assign wake[2] = job_valid | sequencer_busy | in_flight | lane_active | newton_busy;
  assign wake[3] = job_valid | sequencer_busy | in_flight | lane_active | newton_busy;
  assign wake[4] = emit_pending | staging_busy | formatter_active;

  // enables with hold-off
  logic [UNITS-1:0]                 enable;
  logic [UNITS-1:0][HOLD_WIDTH-1:0] hold;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '1;
      hold   <= {UNITS{HOLD}};
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        enable[unit] <= wake[unit] | (hold[unit] != '0);
        if (wake[unit]) begin
          hold[unit] <= HOLD;
        end else if (hold[unit] != '0) begin
          hold[unit] <= hold[unit] - 1'b1;
        end
      end
    end
  end

  // Every gate is open while the core reset is held, through the enables'
  // reset value rather than the reset itself, which stays out of the gate
  // enables. A simulation that starts with the reset already low applies it
  // to a flop only at a clock edge, and a unit behind a closed gate would
  // keep its power-up state.
  assign cg_en_decoder   = enable[0];
  assign cg_en_sequencer = enable[1];
  assign cg_en_lanes     = enable[2];
  assign cg_en_newton    = enable[3];
  assign cg_en_formatter = enable[4];

endmodule
