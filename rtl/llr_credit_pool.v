// ---------------------------------------------------------------
// llr_credit_pool.v  Shared crossbar credit pool and arbiter
// ---------------------------------------------------------------

module llr_credit_pool (
  input  wire         clk,
  input  wire         rst_n,

  // port p, VL v at bits [20p+5v+4:20p+5v]
  input  wire [159:0] crd_req,
  output reg  [159:0] crd_gnt,

  // bit 4p+v
  input  wire [31:0]  xbc_ret,

  // configuration and status, VL v at bits [11v+10:11v]
  input  wire [43:0]  pool_cap,
  input  wire [7:0]   pool_reserve,
  output wire [43:0]  pool_free
);

  localparam PORTS = 8;
  localparam LANES = 4;

  // The VLs take turns in one arbiter of two stages and an update step, so
  // each VL starts a round every fourth cycle and its round has ended
  // before its next one starts. Stage one sizes each port's demand, splits
  // it into a reserve part and a shared part, and sums the shared demand
  // ahead of each port in round-robin order. Stage two grants the shared
  // part while the shared free count covers it. The update step adds the
  // grants to the counters.
  //
  // The per-port counters of a VL move one slot further every cycle, so
  // each step finds its VL in a fixed slot: slot 0 feeds stage one, slot 2
  // takes the update, and new demand and returns are steered to the slot
  // that holds their VL.

  // counters per slot and port
  reg [11:0] pending      [0:LANES-1][0:PORTS-1];
  reg [7:0]  reserve_held [0:LANES-1][0:PORTS-1];
  reg [10:0] shared_held  [0:LANES-1][0:PORTS-1];

  // counters per VL
  reg [10:0] shared_used  [0:LANES-1];
  reg [12:0] shared_base  [0:LANES-1];
  reg [12:0] shared_free  [0:LANES-1];
  reg [2:0]  pointer      [0:LANES-1];

  // returns, registered at the tile edge
  reg [31:0] returned;

  always @(posedge clk) begin
    if (!rst_n) begin
      returned <= 32'd0;
    end else begin
      returned <= xbc_ret;
    end
  end

  // ---------------------------------------------------------------
  // turns
  // ---------------------------------------------------------------

  // VL in stage one, stage two and the update step
  reg [1:0] lane_first;
  reg [1:0] lane_second;
  reg [1:0] lane_third;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_first  <= 2'd0;
      lane_second <= 2'd3;
      lane_third  <= 2'd2;
    end else begin
      lane_first  <= lane_first + 2'd1;
      lane_second <= lane_first;
      lane_third  <= lane_second;
    end
  end

  // ---------------------------------------------------------------
  // stage one
  // ---------------------------------------------------------------

  reg [4:0] take_reserve [0:PORTS-1];
  reg [4:0] take_shared  [0:PORTS-1];
  reg [6:0] ahead        [0:PORTS-1];
  reg [7:0] total;
  reg [2:0] rank_port;
  reg [2:0] rank_other;

  // demand and reserve room, prepared from the counters entering slot 0
  reg [4:0] want      [0:PORTS-1];
  reg [4:0] room      [0:PORTS-1];
  reg [4:0] want_next [0:PORTS-1];
  reg [4:0] room_next [0:PORTS-1];
  reg [7:0] room_full;

  always @(*) begin
    total = 8'd0;
    for (int port = 0; port < PORTS; port = port + 1) begin
      take_reserve[port] = (want[port] > room[port]) ? room[port] : want[port];
      take_shared[port]  = want[port] - take_reserve[port];
      total = total + {3'd0, take_shared[port]};
    end
    for (int port = 0; port < PORTS; port = port + 1) begin
      ahead[port] = 7'd0;
      rank_port   = port[2:0] - pointer[lane_first];
      for (int other = 0; other < PORTS; other = other + 1) begin
        rank_other = other[2:0] - pointer[lane_first];
        if (rank_other < rank_port) begin
          ahead[port] = ahead[port] + {2'd0, take_shared[other]};
        end
      end
    end
  end

  reg [4:0] round_reserve [0:PORTS-1];
  reg [4:0] round_shared  [0:PORTS-1];
  reg [6:0] round_ahead   [0:PORTS-1];
  reg [7:0] round_total;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port = port + 1) begin
        round_reserve[port] <= 5'd0;
        round_shared[port]  <= 5'd0;
        round_ahead[port]   <= 7'd0;
      end
      round_total <= 8'd0;
    end else begin
      for (int port = 0; port < PORTS; port = port + 1) begin
        round_reserve[port] <= take_reserve[port];
        round_shared[port]  <= take_shared[port];
        round_ahead[port]   <= ahead[port];
      end
      round_total <= total;
    end
  end

  // ---------------------------------------------------------------
  // stage two
  // ---------------------------------------------------------------

  reg [7:0] free_clipped;
  reg [8:0] left;
  reg [4:0] give_shared [0:PORTS-1];
  reg [4:0] grant       [0:PORTS-1];
  reg [7:0] given_total;
  reg       short_found;
  reg [2:0] pointer_next;

  always @(*) begin
    if (shared_free[lane_second][12]) begin
      free_clipped = 8'd0;
    end else if (|shared_free[lane_second][11:8]) begin
      free_clipped = 8'd255;
    end else begin
      free_clipped = shared_free[lane_second][7:0];
    end

    short_found  = 1'b0;
    pointer_next = pointer[lane_second];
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

      // The first port to go short has the next turn, unless it got part
      // of its demand; then the port after it has.
      if (!left[8] && left < {4'd0, round_shared[port]}) begin
        short_found  = 1'b1;
        pointer_next = (left == 9'd0) ? port[2:0] : port[2:0] + 3'd1;
      end
    end

    given_total = (round_total > free_clipped) ? free_clipped : round_total;
  end

  reg [4:0] update_reserve [0:PORTS-1];
  reg [4:0] update_shared  [0:PORTS-1];
  reg [7:0] update_total;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port = port + 1) begin
        update_reserve[port] <= 5'd0;
        update_shared[port]  <= 5'd0;
      end
      update_total <= 8'd0;
      crd_gnt      <= 160'd0;
    end else begin
      for (int port = 0; port < PORTS; port = port + 1) begin
        update_reserve[port] <= round_reserve[port];
        update_shared[port]  <= give_shared[port];
      end
      update_total <= given_total;
      for (int lane = 0; lane < LANES; lane = lane + 1) begin
        for (int port = 0; port < PORTS; port = port + 1) begin
          if (lane[1:0] == lane_second) begin
            crd_gnt[20 * port + 5 * lane +: 5] <= grant[port];
          end else begin
            crd_gnt[20 * port + 5 * lane +: 5] <= 5'd0;
          end
        end
      end
    end
  end

  // round-robin turn per VL
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane = lane + 1) begin
        pointer[lane] <= 3'd0;
      end
    end else if (short_found) begin
      pointer[lane_second] <= pointer_next;
    end
  end

  // ---------------------------------------------------------------
  // counters
  // ---------------------------------------------------------------

  reg [1:0]  slot_lane;
  reg [4:0]  demand;
  reg        give_back;
  reg        from_shared;
  reg        from_reserve;
  reg [11:0] pending_before;
  reg [7:0]  reserve_before;
  reg [10:0] shared_before;
  reg [3:0]  freed_slot  [0:LANES-1];
  reg [3:0]  freed       [0:LANES-1];
  reg [10:0] used_before;
  reg [10:0] used_next   [0:LANES-1];
  reg [11:0] pending_next      [0:LANES-1][0:PORTS-1];
  reg [7:0]  reserve_held_next [0:LANES-1][0:PORTS-1];
  reg [10:0] shared_held_next  [0:LANES-1][0:PORTS-1];

  always @(*) begin
    for (int slot = 0; slot < LANES; slot = slot + 1) begin
      slot_lane        = lane_first - slot[1:0];
      freed_slot[slot] = 4'd0;
      for (int port = 0; port < PORTS; port = port + 1) begin
        demand    = crd_req[20 * port + 5 * int'(slot_lane) +: 5];
        give_back = returned[4 * port + int'(slot_lane)];

        if (slot == 2) begin
          pending_before     = pending[slot][port] - {7'd0, update_reserve[port]} - {7'd0, update_shared[port]};
          reserve_before     = reserve_held[slot][port] + {3'd0, update_reserve[port]};
          shared_before      = shared_held[slot][port] + {6'd0, update_shared[port]};
        end else begin
          pending_before     = pending[slot][port];
          reserve_before     = reserve_held[slot][port];
          shared_before      = shared_held[slot][port];
        end

        // A return frees a shared entry first. A return with nothing
        // outstanding is ignored.
        from_shared  = give_back & (shared_held[slot][port] != 11'd0);
        from_reserve = give_back & (shared_held[slot][port] == 11'd0) & (reserve_held[slot][port] != 8'd0);
        freed_slot[slot] = freed_slot[slot] + {3'd0, from_shared};

        pending_next[(slot + 1) % LANES][port]      = pending_before + {7'd0, demand};
        reserve_held_next[(slot + 1) % LANES][port] = reserve_before - {7'd0, from_reserve};
        shared_held_next[(slot + 1) % LANES][port]  = shared_before - {10'd0, from_shared};
      end
    end

    for (int lane = 0; lane < LANES; lane = lane + 1) begin
      freed[lane] = freed_slot[lane_first - lane[1:0]];
      if (lane[1:0] == lane_third) begin
        used_before = shared_used[lane] + {3'd0, update_total};
      end else begin
        used_before = shared_used[lane];
      end
      used_next[lane] = used_before - {7'd0, freed[lane]};
    end
  end

  // stage one inputs
  always @(*) begin
    for (int port = 0; port < PORTS; port = port + 1) begin
      want_next[port] = (pending_next[0][port] > 12'd15) ? 5'd16 : pending_next[0][port][4:0];
      room_full       = (pool_reserve > reserve_held_next[0][port]) ? (pool_reserve - reserve_held_next[0][port]) : 8'd0;
      room_next[port] = (room_full > 8'd15) ? 5'd16 : room_full[4:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port = port + 1) begin
        want[port] <= 5'd0;
        room[port] <= 5'd0;
      end
    end else begin
      for (int port = 0; port < PORTS; port = port + 1) begin
        want[port] <= want_next[port];
        room[port] <= room_next[port];
      end
    end
  end

  // The free count follows the used count one cycle later. A VL's grants
  // reach it before the VL's next stage two, and returns not yet seen only
  // make it smaller than true.
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < LANES; slot = slot + 1) begin
        for (int port = 0; port < PORTS; port = port + 1) begin
          pending[slot][port]      <= 12'd0;
          reserve_held[slot][port] <= 8'd0;
          shared_held[slot][port]  <= 11'd0;
        end
      end
      for (int lane = 0; lane < LANES; lane = lane + 1) begin
        shared_used[lane] <= 11'd0;
        shared_base[lane] <= 13'd0;
        shared_free[lane] <= 13'd0;
      end
    end else begin
      for (int slot = 0; slot < LANES; slot = slot + 1) begin
        for (int port = 0; port < PORTS; port = port + 1) begin
          pending[slot][port]      <= pending_next[slot][port];
          reserve_held[slot][port] <= reserve_held_next[slot][port];
          shared_held[slot][port]  <= shared_held_next[slot][port];
        end
      end
      for (int lane = 0; lane < LANES; lane = lane + 1) begin
        shared_used[lane] <= used_next[lane];
        shared_base[lane] <= {2'd0, pool_cap[11 * lane +: 11]} - {2'd0, pool_reserve, 3'd0};
        shared_free[lane] <= shared_base[lane] - {2'd0, shared_used[lane]};
      end
    end
  end

  // shared entries free, for the registers
  genvar status_lane;
  generate
    for (status_lane = 0; status_lane < LANES; status_lane = status_lane + 1) begin : g_free
      assign pool_free[11 * status_lane +: 11] = shared_free[status_lane][12] ? 11'd0 : shared_free[status_lane][10:0];
    end
  endgenerate

endmodule
