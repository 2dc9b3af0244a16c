// East port: output buffer reads, two-entry skid buffer and the port registers.
// Reads are issued against credits for four beats (port register, two skid entries
// and the SRAM's own read data register), which covers the two-cycle read latency
// and the cycle that vtx_ready spends in its register, so beats leave at full rate.
module tnl_formatter_port (
  input  logic         clk,
  input  logic         rst_n,

  // output buffer read side
  input  logic         read_ok,
  output logic         read_issue,
  input  logic [127:0] read_data,
  output logic         read_taken,
  output logic         pending,

  // east port
  output logic [127:0] vtx_data,
  output logic         vtx_valid,
  input  logic         vtx_ready
);

  logic         in_flight;
  logic         held;
  logic         move;
  logic [127:0] skid [2];
  logic         head;
  logic [1:0]   count;
  logic         offered;
  logic         valid_before;
  logic         ready_seen;
  logic         popped;
  logic         head_now;
  logic [1:0]   count_now;
  logic         tail;
  logic [2:0]   credits;
  logic         next_valid;
  logic [127:0] next_data;

  // The skid counters learn one cycle late whether the port register loaded at the
  // last edge, from ready_seen, so they run one entry behind until corrected here.
  assign popped    = (~valid_before | ready_seen) & offered;
  assign head_now  = head ^ popped;
  assign count_now = count - {1'b0, popped};
  assign tail      = head_now ^ count_now[0];

  // reads against credits
  assign credits    = {2'b00, vtx_valid} + {1'b0, count_now} + {2'b00, held} + {2'b00, in_flight};
  assign read_issue = read_ok & (credits <= 3'd3);
  assign move       = held & ~count_now[1];
  assign read_taken = move;
  assign pending    = in_flight | held | (count_now != 2'd0) | vtx_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      held      <= 1'b0;
    end else begin
      in_flight <= read_issue;
      held      <= in_flight | (held & ~move);
    end
  end

  // skid buffer
  always_ff @(posedge clk) begin
    if (move) begin
      skid[tail] <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head     <= 1'b0;
      count    <= 2'd0;
      offered <= 1'b0;
    end else begin
      head     <= head_now;
      count    <= count_now + {1'b0, move};
      offered <= next_valid;
    end
  end

  // port registers
  assign next_valid = (count_now != 2'd0) | move;
  assign next_data  = (count_now != 2'd0) ? skid[head_now] : read_data;

  // vtx_ready drives only the load enable here and ready_seen. A register output
  // must know at each edge whether its beat moved, so this is the one pin path
  // that does not end directly in a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vtx_valid <= 1'b0;
    end else if (!vtx_valid || vtx_ready) begin
      vtx_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!vtx_valid || vtx_ready) begin
      vtx_data <= next_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_before <= 1'b0;
      ready_seen   <= 1'b0;
    end else begin
      valid_before <= vtx_valid;
      ready_seen   <= vtx_ready;
    end
  end

endmodule
