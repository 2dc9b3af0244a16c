// Pending results and write timers of the sequencer issue stage
module tnl_sequencer_scoreboard #(
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst_n,

  // issued at R0
  input  logic            op_issue,
  input  logic            reg_issue,
  input  logic            newton_issue,
  input  logic            bank_issue,
  input  logic            staging_issue,
  input  logic [4:0]      dest_reg,

  // releases
  input  logic            sb_release,
  input  logic [4:0]      sb_release_reg,
  input  logic [1:0]      nt_rsp_valid,
  input  logic [1:0][4:0] nt_rsp_dest,

  // state seen by the issue checks
  output logic [31:0]     reg_busy,
  output logic            newton_full,
  output logic            newton_idle,
  output logic            bank_busy,
  output logic            staging_busy,
  output logic            pipe_busy
);

  // A bank write is at W2 seven cycles after its last term issued, and a read
  // may use the port from the cycle after. A staging write must be done one
  // cycle before emit_valid is raised, which is registered.
  localparam logic [2:0] BANK_WAIT    = 3'd7;
  localparam logic [2:0] STAGING_WAIT = 3'd6;

  logic [31:0] dest_mask;
  logic [31:0] release_mask;

  assign dest_mask    = 32'd1 << dest_reg;
  assign release_mask = sb_release ? (32'd1 << sb_release_reg) : 32'd0;

  // register results
  logic [31:0] reg_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending <= '0;
    end else begin
      reg_pending <= (reg_pending & ~release_mask) | (reg_issue ? dest_mask : 32'd0);
    end
  end

  // Newton results, per lane
  logic [LANES-1:0][31:0] newton_pending;
  logic [LANES-1:0][31:0] newton_left;
  logic [LANES-1:0][1:0]  newton_count;
  logic [LANES-1:0]       lane_full;
  logic [LANES-1:0]       lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_newton
    logic [31:0] response_mask;
    logic [1:0]  count_left;

    assign response_mask = nt_rsp_valid[lane] ? (32'd1 << nt_rsp_dest[lane]) : 32'd0;
    assign count_left    = newton_count[lane] - 2'(nt_rsp_valid[lane]);

    assign newton_left[lane] = newton_pending[lane] & ~response_mask;
    assign lane_full[lane]   = count_left >= 2'd2;
    assign lane_idle[lane]   = newton_count[lane] == 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        newton_pending[lane] <= '0;
        newton_count[lane]   <= '0;
      end else begin
        newton_pending[lane] <= newton_left[lane] | (newton_issue ? dest_mask : 32'd0);
        newton_count[lane]   <= count_left + 2'(newton_issue);
      end
    end
  end

  always_comb begin
    reg_busy = reg_pending & ~release_mask;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_busy = reg_busy | newton_left[lane];
    end
  end

  assign newton_full = |lane_full;
  assign newton_idle = &lane_idle;

  // write timers and pipeline occupancy
  logic [2:0] bank_wait;
  logic [2:0] staging_wait;
  logic [6:0] pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wait    <= '0;
      staging_wait <= '0;
      pipe         <= '0;
    end else begin
      if (bank_issue) begin
        bank_wait <= BANK_WAIT;
      end else if (bank_wait != 3'd0) begin
        bank_wait <= bank_wait - 3'd1;
      end
      if (staging_issue) begin
        staging_wait <= STAGING_WAIT;
      end else if (staging_wait != 3'd0) begin
        staging_wait <= staging_wait - 3'd1;
      end
      pipe <= {pipe[5:0], op_issue};
    end
  end

  assign bank_busy    = bank_wait != 3'd0;
  assign staging_busy = staging_wait != 3'd0;
  assign pipe_busy    = |pipe;

endmodule
