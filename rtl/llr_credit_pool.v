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

  // reserve for stage one, in force at stage three, and a cycle before
  reg [7:0] reserve_ahead;
  reg [7:0] reserve_now;
  reg [7:0] reserve_before;
  reg       reserve_moved;

  always @(posedge clk) begin
    reserve_ahead  <= pool_reserve;
    reserve_now    <= reserve_ahead;
    reserve_before <= reserve_now;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reserve_moved <= 1'b0;
    end else begin
      reserve_moved <= reserve_now != reserve_before;
    end
  end

  // Each VL has its own arbiter of three stages and starts a round every
  // cycle. Stage one sizes each port's demand and splits it into a reserve
  // part and a shared part. Stage two sums the shared demand ahead of each
  // port in round-robin order. Stage three offers the shared parts while
  // the shared free count covers them, and grants from the reserve left at
  // that cycle first, then from the offer.
  //
  // A port's credits out are kept as its reserve left: the reserve in
  // force less the credits out, negative by the shared entries it holds.
  // So the split follows every grant, return and reserve change.
  //
  // A size write with credits out can leave the shared free count below
  // zero, and while a reserve write is applied the count is not yet
  // known. In both cases the reserve left of the ports may exceed what
  // POOL_CAP still allows, so the rounds are limited instead: one port in
  // round-robin order is granted from its reserve left, up to POOL_CAP
  // less the credits out, and only after a cycle with no grant on the VL.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

      // demand not yet in a round, reserve left, offer not taken in the
      // last round
      reg [11:0] waiting      [0:PORTS-1];
      reg [12:0] reserve_left [0:PORTS-1];
      reg [4:0]  offer_unused [0:PORTS-1];

      reg [13:0] shared_base;
      reg [13:0] base_applied;
      reg [13:0] shared_free;
      reg [13:0] shared_counted;
      reg [3:0]  freed_before;
      reg [7:0]  free_clipped;
      reg        limited;
      reg [4:0]  headroom;
      reg [2:0]  pointer;

      // rounds in stage two and stage three, grants of the last cycle
      reg [4:0]  split_want   [0:PORTS-1];
      reg [4:0]  round_want   [0:PORTS-1];
      reg [4:0]  granted      [0:PORTS-1];

      // ---------------------------------------------------------------
      // stage one
      // ---------------------------------------------------------------

      reg [4:0] want         [0:PORTS-1];
      reg [5:0] left_seen    [0:PORTS-1];
      reg [5:0] in_flight    [0:PORTS-1];
      reg [6:0] plan         [0:PORTS-1];
      reg [4:0] room         [0:PORTS-1];
      reg [4:0] take_reserve [0:PORTS-1];
      reg [4:0] take_shared  [0:PORTS-1];
      reg       reserve_moving;

      // The plan takes the two rounds in flight as granted in full, so it
      // can only leave less reserve than stage three finds, and beyond 63
      // the reserve left always covers them. While a reserve write is on
      // its way the whole demand is planned as shared.
      always @(*) begin
        reserve_moving = (pool_reserve != reserve_ahead) | (reserve_ahead != reserve_now);
        for (int port = 0; port < PORTS; port = port + 1) begin
          want[port]      = (waiting[port] > 12'd15) ? 5'd16 : waiting[port][4:0];
          left_seen[port] = (|reserve_left[port][11:6]) ? 6'd63 : reserve_left[port][5:0];
          in_flight[port] = {1'b0, split_want[port]} + {1'b0, round_want[port]};
          plan[port]      = {1'b0, left_seen[port]} - {1'b0, in_flight[port]};
          if (reserve_left[port][12] || reserve_moving || plan[port][6]) begin
            room[port] = 5'd0;
          end else if (plan[port] > 7'd15) begin
            room[port] = 5'd16;
          end else begin
            room[port] = plan[port][4:0];
          end
          take_reserve[port] = (want[port] > room[port]) ? room[port] : want[port];
          take_shared[port]  = want[port] - take_reserve[port];
        end
      end

      // The round registers need no reset: the counters behind them are
      // held in reset, and a reset of three cycles clears them.
      reg [4:0] split_shared [0:PORTS-1];

      always @(posedge clk) begin
        for (int port = 0; port < PORTS; port = port + 1) begin
          split_want[port]   <= want[port];
          split_shared[port] <= take_shared[port];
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

      // First port from the pointer with demand and reserve left, for a
      // limited round. The plan of stage one would not serve here: it takes
      // the rounds in flight as granted, and a limited round grants little.
      reg [7:0]  has_reserve;
      reg [15:0] doubled;
      reg [7:0]  rotated;
      reg [2:0]  first_step;
      reg        first_found;
      reg [2:0]  first_port;

      always @(*) begin
        for (int port = 0; port < PORTS; port = port + 1) begin
          has_reserve[port] = (|split_want[port]) & !reserve_left[port][12] & (|reserve_left[port][11:0]);
        end
        doubled     = {has_reserve, has_reserve} >> pointer;
        rotated     = doubled[7:0];
        first_found = |rotated;
        first_step  = 3'd0;
        for (int step = PORTS - 1; step >= 0; step = step - 1) begin
          if (rotated[step]) begin
            first_step = step[2:0];
          end
        end
        first_port = pointer + first_step;
      end

      reg [4:0] round_shared [0:PORTS-1];
      reg [6:0] round_ahead  [0:PORTS-1];
      reg [7:0] round_total;
      reg [2:0] round_first;
      reg       round_found;
      reg [7:0] round_single;

      always @(posedge clk) begin
        for (int port = 0; port < PORTS; port = port + 1) begin
          round_want[port]   <= split_want[port];
          round_shared[port] <= split_shared[port];
          round_ahead[port]  <= ahead[port];
        end
        round_total <= total;
        round_first <= first_port;
        round_found <= first_found;
        for (int port = 0; port < PORTS; port = port + 1) begin
          round_single[port] <= first_found & (first_port == port[2:0]);
        end
      end

      // ---------------------------------------------------------------
      // stage three
      // ---------------------------------------------------------------

      reg [8:0] left;
      reg       return_valid [0:PORTS-1];
      reg [4:0] space        [0:PORTS-1];
      reg [4:0] offer        [0:PORTS-1];
      reg [5:0] reach        [0:PORTS-1];
      reg [4:0] grant        [0:PORTS-1];
      reg [4:0] from_reserve [0:PORTS-1];
      reg [4:0] single_want;
      reg [4:0] limit;
      reg [4:0] asked        [0:PORTS-1];
      reg       granted_any;
      reg [4:0] shortfall    [0:PORTS-1];
      reg [4:0] unused       [0:PORTS-1];
      reg [7:0] given_total;
      reg       short_found;
      reg [2:0] pointer_next;

      // A limited round grants only to its first port, and only after a
      // cycle without a grant, so that the headroom counted a cycle ago
      // still holds.
      always @(*) begin
        granted_any = 1'b0;
        for (int port = 0; port < PORTS; port = port + 1) begin
          granted_any = granted_any | (|granted[port]);
        end
        single_want = 5'd0;
        for (int port = 0; port < PORTS; port = port + 1) begin
          single_want = single_want | (round_single[port] ? round_want[port] : 5'd0);
        end
        limit = (single_want > headroom) ? headroom : single_want;
        for (int port = 0; port < PORTS; port = port + 1) begin
          if (!limited) begin
            asked[port] = round_want[port];
          end else if (round_single[port] && !granted_any) begin
            asked[port] = limit;
          end else begin
            asked[port] = 5'd0;
          end
        end
      end

      always @(*) begin
        short_found  = 1'b0;
        pointer_next = pointer;
        for (int port = 0; port < PORTS; port = port + 1) begin

          // A return counts before the grant of its cycle. A return with
          // nothing out is ignored.
          return_valid[port] = returned[4 * port + lane] & (reserve_left[port] != {5'd0, reserve_now});

          // reserve left at the grant, up to 16
          if (reserve_left[port][12]) begin
            space[port] = 5'd0;
          end else if (|reserve_left[port][11:4]) begin
            space[port] = 5'd16;
          end else begin
            space[port] = {1'b0, reserve_left[port][3:0]} + {4'd0, return_valid[port]};
          end

          // shared offer in round-robin order
          left = {1'b0, free_clipped} - {2'd0, round_ahead[port]};
          if (left[8]) begin
            offer[port] = 5'd0;
          end else if (left >= {4'd0, round_shared[port]}) begin
            offer[port] = round_shared[port];
          end else begin
            offer[port] = left[4:0];
          end

          // reserve first, then as much of the offer as the round needs
          reach[port]        = {1'b0, space[port]} + {1'b0, offer[port]};
          grant[port]        = (reach[port] > {1'b0, asked[port]}) ? asked[port] : reach[port][4:0];
          from_reserve[port] = (asked[port] > space[port]) ? space[port] : asked[port];
          shortfall[port]    = round_want[port] - grant[port];
          unused[port]       = offer[port] + from_reserve[port] - grant[port];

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

      reg [3:0]  freed;
      reg [13:0] unused_total;
      reg [12:0] shared_held [0:PORTS-1];
      reg [13:0] shared_sum;
      reg [13:0] base_next;
      reg [13:0] free_step;
      reg [13:0] free_recount;
      reg [13:0] free_next;
      reg [7:0]  clipped_next;
      reg        hold_shared;
      reg [10:0] reserve_sum;
      reg [15:0] headroom_sum;
      reg [4:0]  headroom_next;
      reg [12:0] reserve_step;
      reg [12:0] reserve_next   [0:PORTS-1];
      reg [6:0]  waiting_change [0:PORTS-1];

      always @(*) begin

        // A return frees a shared entry first
        freed        = 4'd0;
        unused_total = 14'd0;
        for (int port = 0; port < PORTS; port = port + 1) begin
          freed        = freed + {3'd0, returned[4 * port + lane] & reserve_left[port][12]};
          unused_total = unused_total + {9'd0, offer_unused[port]};
        end

        // shared entries out, taken as one's complement plus one
        shared_sum = 14'd0;
        for (int port = 0; port < PORTS; port = port + 1) begin
          shared_held[port] = reserve_left[port][12] ? ~reserve_left[port] : 13'd0;
          shared_sum        = shared_sum + {1'b0, shared_held[port]} + {13'd0, reserve_left[port][12]};
        end

        // An offer that a port did not take is charged for one cycle and
        // handed back in the next. After a reserve change the free count
        // is recounted from the shared entries out, and shared offers stop
        // until the recount is in.
        base_next    = {3'd0, pool_cap[11 * lane +: 11]} - {3'd0, pool_reserve, 3'd0};
        free_step    = shared_free + shared_base - base_applied - {6'd0, given_total} + {10'd0, freed} + unused_total;
        free_recount = shared_base - shared_counted + {10'd0, freed_before} + {10'd0, freed};
        free_next    = reserve_moved ? free_recount : free_step;
        hold_shared  = (reserve_ahead != reserve_now) | (reserve_now != reserve_before);

        // POOL_CAP less the credits out, up to 16. The credits out are
        // eight reserves less the reserve left, plus the shared entries.
        reserve_sum = 11'd0;
        for (int port = 0; port < PORTS; port = port + 1) begin
          reserve_sum = reserve_sum + (reserve_left[port][12] ? 11'd0 : {3'd0, reserve_left[port][7:0]});
        end
        headroom_sum = {5'd0, pool_cap[11 * lane +: 11]} + {5'd0, reserve_sum} - {5'd0, reserve_now, 3'd0} - {2'd0, shared_sum};
        if (headroom_sum[15]) begin
          headroom_next = 5'd0;
        end else if (headroom_sum > 16'd15) begin
          headroom_next = 5'd16;
        end else begin
          headroom_next = headroom_sum[4:0];
        end

        // free count for stage three, up to 255
        if (free_next[13] || hold_shared) begin
          clipped_next = 8'd0;
        end else if (|free_next[12:8]) begin
          clipped_next = 8'd255;
        end else begin
          clipped_next = free_next[7:0];
        end

        // reserve left after the grant and return
        reserve_step = {5'd0, reserve_ahead} - {5'd0, reserve_now};
        for (int port = 0; port < PORTS; port = port + 1) begin
          reserve_next[port] = reserve_left[port] + reserve_step - {8'd0, grant[port]} + {12'd0, return_valid[port]};
        end

        // new demand and the shortfall of stage three come back, the round
        // that stage one takes leaves
        for (int port = 0; port < PORTS; port = port + 1) begin
          waiting_change[port] = {2'd0, crd_req[20 * port + 5 * lane +: 5]} + {2'd0, shortfall[port]} - {2'd0, want[port]};
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          for (int port = 0; port < PORTS; port = port + 1) begin
            waiting[port]      <= 12'd0;
            reserve_left[port] <= {5'd0, reserve_ahead};
            offer_unused[port] <= 5'd0;
          end
          shared_base    <= 14'd0;
          base_applied   <= 14'd0;
          shared_free    <= 14'd0;
          shared_counted <= 14'd0;
          freed_before   <= 4'd0;
          free_clipped   <= 8'd0;
          limited        <= 1'b0;
          headroom       <= 5'd0;
          pointer        <= 3'd0;
        end else begin
          for (int port = 0; port < PORTS; port = port + 1) begin
            waiting[port]      <= waiting[port] + {{5{waiting_change[port][6]}}, waiting_change[port]};
            reserve_left[port] <= reserve_next[port];
            offer_unused[port] <= unused[port];
          end
          shared_base    <= base_next;
          base_applied   <= shared_base;
          shared_free    <= free_next;
          shared_counted <= shared_sum;
          freed_before   <= freed;
          free_clipped   <= clipped_next;
          limited        <= free_next[13] | hold_shared;
          headroom       <= headroom_next;
          if (limited) begin
            if (round_found && !granted_any) begin
              pointer <= round_first + 3'd1;
            end
          end else if (short_found) begin
            pointer <= pointer_next;
          end
        end
      end

      // ---------------------------------------------------------------
      // grants
      // ---------------------------------------------------------------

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

      assign pool_free[11 * lane +: 11] = shared_free[13] ? 11'd0 : (|shared_free[12:11] ? 11'd2047 : shared_free[10:0]);

    end
  endgenerate

endmodule
