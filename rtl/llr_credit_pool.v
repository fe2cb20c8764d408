// ---------------------------------------------------------------
// llr_credit_pool.v  Shared crossbar credit pool and arbiter
// ---------------------------------------------------------------

module llr_credit_pool (
  input  wire         clk,
  input  wire         rst_n,

  // port p, VL v at bits [20p+5v+4:20p+5v]
  input  wire [159:0] crd_req,
  output wire [159:0] crd_gnt,

  // bit 4p+v
  input  wire [31:0]  xbc_ret,

  // configuration and status, VL v at bits [11v+10:11v]
  input  wire [43:0]  pool_cap,
  input  wire [7:0]   pool_reserve,
  output wire [43:0]  pool_free
);

  localparam PORTS = 8;
  localparam LANES = 4;

  // returns, registered at the tile edge
  reg [31:0] returned;

  always @(posedge clk) begin
    if (!rst_n) begin
      returned <= 32'd0;
    end else begin
      returned <= xbc_ret;
    end
  end

  // Each VL has its own arbiter of three stages and starts a round every
  // cycle. Stage one sizes each port's demand and splits it into a reserve
  // part and a shared part. Stage two sums the shared demand ahead of each
  // port in round-robin order. Stage three grants the shared part while
  // the shared free count covers it and updates the counters.
  //
  // Stage one works on counters that already hold the rounds in stages two
  // and three as granted in full: their reserve parts always are, and the
  // shortfall of a shared part is handed back to the demand count by stage
  // three. So no demand is granted twice, and the free count, which only
  // stage three changes, is exact in every round.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

      // demand not yet in a round, reserve entries held or in a round,
      // shared entries held
      reg [11:0] waiting       [0:PORTS-1];
      reg [7:0]  reserve_held  [0:PORTS-1];
      reg [10:0] shared_held   [0:PORTS-1];

      reg [12:0] shared_base;
      reg [12:0] base_applied;
      reg [12:0] shared_free;
      reg [7:0]  free_clipped;
      reg [2:0]  pointer;

      // ---------------------------------------------------------------
      // stage one
      // ---------------------------------------------------------------

      reg [4:0] want         [0:PORTS-1];
      reg [4:0] take_reserve [0:PORTS-1];
      reg [4:0] take_shared  [0:PORTS-1];

      // reserve room, up to 16, prepared a cycle ahead
      reg [4:0] room      [0:PORTS-1];
      reg [4:0] room_next [0:PORTS-1];
      reg [7:0] room_full;

      always @(*) begin
        for (int port = 0; port < PORTS; port = port + 1) begin
          want[port] = (waiting[port] > 12'd15) ? 5'd16 : waiting[port][4:0];
          take_reserve[port] = (want[port] > room[port]) ? room[port] : want[port];
          take_shared[port]  = want[port] - take_reserve[port];
        end
      end

      // The round registers need no reset: the counters behind them are
      // held in reset, and a reset of three cycles clears them.
      reg [4:0] split_reserve [0:PORTS-1];
      reg [4:0] split_shared  [0:PORTS-1];

      always @(posedge clk) begin
        for (int port = 0; port < PORTS; port = port + 1) begin
          split_reserve[port] <= take_reserve[port];
          split_shared[port]  <= take_shared[port];
        end
      end

      // ---------------------------------------------------------------
      // stage two
      // ---------------------------------------------------------------

      reg [5:0] pair         [0:3];
      reg [6:0] quad_high;
      reg [6:0] sum_before   [0:PORTS-1];
      reg [7:0] total;
      reg [6:0] pointer_sum;
      reg [6:0] ahead        [0:PORTS-1];

      // The shared demand ahead of a port in round-robin order runs from
      // the pointer up to the port, wrapping past port 7: the sum below
      // the port, less the sum below the pointer, plus the whole sum for a
      // port below the pointer.
      always @(*) begin
        for (int index = 0; index < 4; index = index + 1) begin
          pair[index] = {1'b0, split_shared[2 * index]} + {1'b0, split_shared[2 * index + 1]};
        end
        quad_high     = {1'b0, pair[2]} + {1'b0, pair[3]};
        sum_before[0] = 7'd0;
        sum_before[1] = {2'd0, split_shared[0]};
        sum_before[2] = {1'b0, pair[0]};
        sum_before[3] = {1'b0, pair[0]} + {2'd0, split_shared[2]};
        sum_before[4] = {1'b0, pair[0]} + {1'b0, pair[1]};
        sum_before[5] = sum_before[4] + {2'd0, split_shared[4]};
        sum_before[6] = sum_before[4] + {1'b0, pair[2]};
        sum_before[7] = sum_before[6] + {2'd0, split_shared[6]};
        total         = {1'b0, sum_before[4]} + {1'b0, quad_high};

        pointer_sum = sum_before[pointer];
        for (int port = 0; port < PORTS; port = port + 1) begin
          if (port[2:0] < pointer) begin
            ahead[port] = sum_before[port] - pointer_sum + total[6:0];
          end else begin
            ahead[port] = sum_before[port] - pointer_sum;
          end
        end
      end

      reg [4:0] round_reserve [0:PORTS-1];
      reg [4:0] round_shared  [0:PORTS-1];
      reg [6:0] round_ahead   [0:PORTS-1];
      reg [7:0] round_total;

      always @(posedge clk) begin
        for (int port = 0; port < PORTS; port = port + 1) begin
          round_reserve[port] <= split_reserve[port];
          round_shared[port]  <= split_shared[port];
          round_ahead[port]   <= ahead[port];
        end
        round_total <= total;
      end

      // ---------------------------------------------------------------
      // stage three
      // ---------------------------------------------------------------

      reg [8:0] left;
      reg [4:0] give_shared [0:PORTS-1];
      reg [4:0] grant       [0:PORTS-1];
      reg [7:0] given_total;
      reg       short_found;
      reg [2:0] pointer_next;

      always @(*) begin
        short_found  = 1'b0;
        pointer_next = pointer;
        for (int port = 0; port < PORTS; port = port + 1) begin
          left = {1'b0, free_clipped} - {2'd0, round_ahead[port]};
          if (left[8]) begin
            give_shared[port] = 5'd0;
          end else if (left >= {4'd0, round_shared[port]}) begin
            give_shared[port] = round_shared[port];
          end else begin
            give_shared[port] = left[4:0];
          end
          grant[port] = round_reserve[port] + give_shared[port];

          // The first port to go short has the next turn, unless it got
          // part of its demand; then the port after it has.
          if (!left[8] && left < {4'd0, round_shared[port]}) begin
            short_found  = 1'b1;
            pointer_next = (left == 9'd0) ? port[2:0] : port[2:0] + 3'd1;
          end
        end

        given_total = (round_total > free_clipped) ? free_clipped : round_total;
      end

      // ---------------------------------------------------------------
      // counters
      // ---------------------------------------------------------------

      reg        from_shared  [0:PORTS-1];
      reg        from_reserve [0:PORTS-1];
      reg [3:0]  freed;
      reg [12:0] base_next;
      reg [12:0] free_next;
      reg [7:0]  clipped_next;
      reg [6:0]  waiting_change [0:PORTS-1];
      reg [7:0]  reserve_next   [0:PORTS-1];

      always @(*) begin
        freed = 4'd0;
        for (int port = 0; port < PORTS; port = port + 1) begin

          // A return frees a shared entry first. A return with nothing
          // outstanding is ignored.
          from_shared[port]  = returned[4 * port + lane] & (shared_held[port] != 11'd0);
          from_reserve[port] = returned[4 * port + lane] & (shared_held[port] == 11'd0) & (reserve_held[port] != 8'd0);
          freed = freed + {3'd0, from_shared[port]};
        end
        base_next = {2'd0, pool_cap[11 * lane +: 11]} - {2'd0, pool_reserve, 3'd0};
        free_next = shared_free + shared_base - base_applied - {5'd0, given_total} + {9'd0, freed};

        // free count for stage three, up to 255
        if (free_next[12]) begin
          clipped_next = 8'd0;
        end else if (|free_next[11:8]) begin
          clipped_next = 8'd255;
        end else begin
          clipped_next = free_next[7:0];
        end

        for (int port = 0; port < PORTS; port = port + 1) begin
          reserve_next[port] = reserve_held[port] + {3'd0, take_reserve[port]} - {7'd0, from_reserve[port]};
          room_full          = (pool_reserve > reserve_next[port]) ? (pool_reserve - reserve_next[port]) : 8'd0;
          room_next[port]    = (room_full > 8'd15) ? 5'd16 : room_full[4:0];
        end

        // new demand and the shortfall of stage three come back, the round
        // that stage one takes leaves
        for (int port = 0; port < PORTS; port = port + 1) begin
          waiting_change[port] = {2'd0, crd_req[20 * port + 5 * lane +: 5]} + {2'd0, round_shared[port]}
                                 - {2'd0, give_shared[port]} - {2'd0, want[port]};
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          for (int port = 0; port < PORTS; port = port + 1) begin
            waiting[port]      <= 12'd0;
            reserve_held[port] <= 8'd0;
            shared_held[port]  <= 11'd0;
          end
          shared_base  <= 13'd0;
          base_applied <= 13'd0;
          shared_free  <= 13'd0;
          free_clipped <= 8'd0;
          pointer      <= 3'd0;
        end else begin
          for (int port = 0; port < PORTS; port = port + 1) begin
            waiting[port]      <= waiting[port] + {{5{waiting_change[port][6]}}, waiting_change[port]};
            reserve_held[port] <= reserve_next[port];
            shared_held[port]  <= shared_held[port] + {6'd0, give_shared[port]} - {10'd0, from_shared[port]};
          end
          shared_base  <= base_next;
          base_applied <= shared_base;
          shared_free  <= free_next;
          free_clipped <= clipped_next;
          if (short_found) begin
            pointer <= pointer_next;
          end
        end
      end

      // reserve room, reset to cut the loop through stage one
      always @(posedge clk) begin
        if (!rst_n) begin
          for (int port = 0; port < PORTS; port = port + 1) begin
            room[port] <= 5'd0;
          end
        end else begin
          for (int port = 0; port < PORTS; port = port + 1) begin
            room[port] <= room_next[port];
          end
        end
      end

      // ---------------------------------------------------------------
      // grants
      // ---------------------------------------------------------------

      reg [4:0] granted [0:PORTS-1];

      always @(posedge clk) begin
        if (!rst_n) begin
          for (int port = 0; port < PORTS; port = port + 1) begin
            granted[port] <= 5'd0;
          end
        end else begin
          for (int port = 0; port < PORTS; port = port + 1) begin
            granted[port] <= grant[port];
          end
        end
      end

      for (genvar port = 0; port < PORTS; port = port + 1) begin : g_port
        assign crd_gnt[20 * port + 5 * lane +: 5] = granted[port];
      end

      assign pool_free[11 * lane +: 11] = shared_free[12] ? 11'd0 : shared_free[10:0];

    end
  endgenerate

endmodule
