// Reset handshake of one FIFO side
module tnl_fifo_handshake (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       other_rst_n,
  input  logic [1:0] other_state,
  output logic [1:0] state,
  output logic [1:0] state_next,
  output logic [1:0] other_view,
  output logic       clear
);

  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] WAIT  = 2'b10;

  logic other_rst_seen_n;
  logic request;

  // other side's reset and state
  tnl_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (other_rst_n),
    .q     (other_rst_seen_n)
  );

  tnl_sync #(
    .WIDTH (2)
  ) u_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (other_state),
    .q     (other_view)
  );

  // Our own reset holds the state in STOP through the flop's reset, so only the
  // other side's reset needs to be seen here.
  assign request = ~other_rst_seen_n;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (request) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (other_view != RUN) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (!request && (other_view == CLEAR || other_view == WAIT)) begin
          state_next = WAIT;
        end
      end
      default: begin
        if (other_view == WAIT || other_view == RUN) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOP;
    end else begin
      state <= state_next;
    end
  end

  assign clear = state_next == CLEAR;

endmodule
