// Newton unit testbench: replays a request stream from both lanes and checks every result and latency
module tb_newton;

  localparam int DEPTH = 65536;
  localparam int IN_FLIGHT_LIMIT = 2;

  logic             clk;
  logic             rst_n;
  logic [1:0]       req_valid;
  logic [1:0][1:0]  req_op;
  logic [1:0][63:0] req_x;
  logic [1:0][8:0]  req_q;
  logic [1:0][4:0]  req_dest;
  logic [1:0]       rsp_valid;
  logic [1:0][4:0]  rsp_dest;
  logic [1:0][31:0] rsp_mant;
  logic [1:0][7:0]  rsp_exp;
  logic             busy;

  tnl_newton dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_op    (req_op),
    .req_x     (req_x),
    .req_q     (req_q),
    .req_dest  (req_dest),
    .rsp_valid (rsp_valid),
    .rsp_dest  (rsp_dest),
    .rsp_mant  (rsp_mant),
    .rsp_exp   (rsp_exp),
    .busy      (busy)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vector word: gap, lane, op, q, x, expected mantissa, expected exponent
  logic [159:0] vectors [DEPTH];

  int lane_entries [2][DEPTH];
  int lane_count [2];
  int lane_next [2];
  int lane_idle [2];
  int lane_dest [2];
  int in_flight [2];

  // outstanding requests by lane and destination
  bit flight_valid [2][32];
  int flight_entry [2][32];
  int flight_cycle [2][32];

  int latency_limit;
  int cycle;
  int passed;
  int failed;
  int answered;
  int latency_max [4];
  int latency_min [4];
  int latency_count [4];
  int latency_histogram [4][64];

  function automatic void fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic check_response(input int lane);
    int entry;
    int latency;
    int op;
    logic [31:0] mant;
    logic [7:0] exp;
    if (!flight_valid[lane][rsp_dest[lane]]) begin
      fail($sformatf("lane %0d answered dest %0d with nothing outstanding", lane, rsp_dest[lane]));
      return;
    end
    entry = flight_entry[lane][rsp_dest[lane]];
    latency = cycle - flight_cycle[lane][rsp_dest[lane]];
    flight_valid[lane][rsp_dest[lane]] = 1'b0;
    in_flight[lane]--;
    answered++;
    op = int'(vectors[entry][147:144]);
    mant = vectors[entry][63:32];
    exp = vectors[entry][31:24];
    if (rsp_mant[lane] !== mant || rsp_exp[lane] !== exp) begin
      fail($sformatf("entry %0d op %0d x %h q %0d: got %h/%0d, expected %h/%0d", entry, op,
                     vectors[entry][127:64], $signed(vectors[entry][136:128]),
                     rsp_mant[lane], $signed(rsp_exp[lane]), mant, $signed(exp)));
    end else if (latency > latency_limit) begin
      fail($sformatf("entry %0d op %0d answered after %0d cycles", entry, op, latency));
    end else begin
      passed++;
    end
    latency_count[op]++;
    if (latency < 64) latency_histogram[op][latency]++;
    if (latency > latency_max[op]) latency_max[op] = latency;
    if (latency < latency_min[op]) latency_min[op] = latency;
  endtask

  initial begin
    string path;
    int total;
    bit lane;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("limit=%d", latency_limit)) begin
      latency_limit = 20;
    end
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);

    total = 0;
    lane_count[0] = 0;
    lane_count[1] = 0;
    while (total < DEPTH && vectors[total][151:148] != 4'hF) begin
      lane = vectors[total][148];
      lane_entries[lane][lane_count[lane]] = total;
      lane_count[lane]++;
      total++;
    end
    if (total == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    for (int i = 0; i < 4; i++) begin
      latency_max[i] = 0;
      latency_min[i] = 1000;
      latency_count[i] = 0;
      for (int n = 0; n < 64; n++) begin
        latency_histogram[i][n] = 0;
      end
    end
    for (int l = 0; l < 2; l++) begin
      lane_next[l] = 0;
      lane_dest[l] = 0;
      in_flight[l] = 0;
      lane_idle[l] = 0;
      for (int d = 0; d < 32; d++) begin
        flight_valid[l][d] = 1'b0;
      end
    end
    passed = 0;
    failed = 0;
    answered = 0;

    req_valid = '0;
    req_op = '0;
    req_x = '0;
    req_q = '0;
    req_dest = '0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    cycle = 0;
    while (answered < total && failed < 20) begin
      @(posedge clk);
      #1;
      cycle++;

      // responses of this cycle, then requests of this cycle
      for (int l = 0; l < 2; l++) begin
        if (rsp_valid[l]) begin
          check_response(l);
        end
        for (int d = 0; d < 32; d++) begin
          if (flight_valid[l][d] && cycle - flight_cycle[l][d] > latency_limit) begin
            fail($sformatf("lane %0d dest %0d not answered within %0d cycles", l, d, latency_limit));
            flight_valid[l][d] = 1'b0;
            in_flight[l]--;
            answered++;
          end
        end
      end

      if (!busy && (in_flight[0] != 0 || in_flight[1] != 0)) begin
        fail("busy low with requests outstanding");
      end

      for (int l = 0; l < 2; l++) begin
        int entry;
        req_valid[l] = 1'b0;
        if (lane_next[l] < lane_count[l] && in_flight[l] < IN_FLIGHT_LIMIT) begin
          entry = lane_entries[l][lane_next[l]];
          if (lane_idle[l] < int'(vectors[entry][159:152])) begin
            lane_idle[l]++;
          end else begin
            req_valid[l] = 1'b1;
            req_op[l] = vectors[entry][145:144];
            req_q[l] = vectors[entry][136:128];
            req_x[l] = vectors[entry][127:64];
            req_dest[l] = 5'(lane_dest[l]);
            flight_valid[l][lane_dest[l]] = 1'b1;
            flight_entry[l][lane_dest[l]] = entry;
            flight_cycle[l][lane_dest[l]] = cycle;
            lane_dest[l] = (lane_dest[l] + 1) % 32;
            in_flight[l]++;
            lane_next[l]++;
            lane_idle[l] = 0;
          end
        end else begin
          lane_idle[l] = 0;
        end
      end
    end

    req_valid = '0;
    repeat (4) @(posedge clk);
    #1;
    if (busy) begin
      fail("busy still high after the last response");
    end

    for (int i = 0; i < 4; i++) begin
      if (latency_count[i] > 0) begin
        string counts;
        counts = "";
        for (int n = latency_min[i]; n <= latency_max[i] && n < 64; n++) begin
          counts = {counts, $sformatf(" %0d:%0d", n, latency_histogram[i][n])};
        end
        $display("op %0d: %0d results, latency %0d to %0d cycles", i, latency_count[i], latency_min[i], latency_max[i]);
        $display("op %0d latency histogram (cycles:results):%s", i, counts);
      end
    end
    if (answered < total) begin
      fail($sformatf("%0d of %0d requests answered", answered, total));
    end
    $display("%0d cycles", cycle);
    $display("tb_newton: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "Newton unit results differ from the model");
    end
    $finish;
  end

endmodule
