// ---------------------------------------------------------------
// llr_egress_queue.v  Egress flit queue and per-VL ready
// ---------------------------------------------------------------

module llr_egress_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // crossbar egress
  input  wire         xbe_valid,
  input  wire [1:0]   xbe_vl,
  input  wire [127:0] xbe_flit,
  output reg  [3:0]   xbe_ready,

  // link and credit state
  input  wire         link_up,
  input  wire         new_flits_allowed,
  input  wire         replay_busy,
  input  wire         session_clear,
  input  wire         credit_apply,
  input  wire [31:0]  credit_total,
  input  wire [35:0]  window_used,

  // slot pulled in the cycle before
  input  wire [1:0]   pulled_kind,
  input  wire [1:0]   pulled_vl,

  // queue head and the entry behind it, without a pulled flit
  output wire         head_valid,
  output wire [1:0]   head_vl,
  output wire [127:0] head_flit,
  output wire         second_valid,
  output wire [1:0]   second_vl,
  output wire [127:0] second_flit
);

  localparam KIND_NEW = 2'd1;
  localparam DEPTH    = 8;

  genvar i;
  genvar v;

  // ---------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------
  reg          in_valid;
  reg  [1:0]   in_vl;
  reg  [127:0] in_flit;
  wire         in_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_vl    <= 2'd0;
    end else begin
      in_valid <= xbe_valid;
      in_vl    <= xbe_vl;
    end
  end

  llr_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (xbe_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always @(posedge in_clk) begin
    in_flit <= xbe_flit;
  end

  // ---------------------------------------------------------------
  // Queue of eight entries, head at entry 0
  // ---------------------------------------------------------------
  // An entry is held from the cycle its ready is decided until the cycle
  // after its flit is pulled, seven cycles when the PCS pulls every cycle,
  // so eight entries sustain a flit in every slot.
  reg  [3:0]   count;
  wire [1:0]   entry_vl   [0:DEPTH];
  wire [127:0] entry_flit [0:DEPTH];

  wire       pop;
  wire       push;
  wire [3:0] count_after_pop;

  // A session clear empties the queue, and a flit that arrives while the
  // link is not UP was offered under the old session's ready: both are
  // dropped, with the flits the clear leaves unacknowledged.
  assign pop             = (pulled_kind == KIND_NEW) & (count != 4'd0);
  assign push            = in_valid & link_up & ~session_clear & ((count != DEPTH) | pop);
  assign count_after_pop = count - {3'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else begin
      count <= session_clear ? 4'd0 : count_after_pop + {3'd0, push};
    end
  end

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire         shift;
      wire         write;
      wire         entry_clk;
      reg  [1:0]   vl;
      reg  [127:0] flit;

      if (i < DEPTH - 1) begin : g_shift
        assign shift = pop & ((i + 1) < count);
      end else begin : g_last
        assign shift = 1'b0;
      end

      assign write = push & (count_after_pop == i);

      always @(posedge clk) begin
        if (!rst_n) begin
          vl <= 2'd0;
        end else if (write) begin
          vl <= in_vl;
        end else if (shift) begin
          vl <= entry_vl[i + 1];
        end
      end

      llr_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write | shift),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (write) begin
          flit <= in_flit;
        end else begin
          flit <= entry_flit[i + 1];
        end
      end

      assign entry_vl[i]   = vl;
      assign entry_flit[i] = flit;
    end
  endgenerate

  // nothing shifts in behind the last entry
  assign entry_vl[DEPTH]   = 2'd0;
  assign entry_flit[DEPTH] = 128'd0;

  assign head_valid   = count_after_pop != 4'd0;
  assign head_vl      = pop ? entry_vl[1] : entry_vl[0];
  assign head_flit    = pop ? entry_flit[1] : entry_flit[0];
  assign second_valid = count_after_pop > 4'd1;
  assign second_vl    = pop ? entry_vl[2] : entry_vl[1];
  assign second_flit  = pop ? entry_flit[2] : entry_flit[1];

  // ---------------------------------------------------------------
  // Ready: credits, window room and queue room for flits in flight
  // ---------------------------------------------------------------
  // A ready shown in cycle k brings its flit into the input register in
  // cycle k + 3, so the readies of the last three cycles and the input
  // register are counted as flits in flight.
  reg  [3:0] ready_delay_one;
  reg  [3:0] ready_delay_two;
  wire [2:0] flight_total;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_delay_one <= 4'd0;
      ready_delay_two <= 4'd0;
    end else begin
      ready_delay_one <= xbe_ready;
      ready_delay_two <= ready_delay_one;
    end
  end

  assign flight_total = {2'd0, |xbe_ready} + {2'd0, |ready_delay_one} + {2'd0, |ready_delay_two} + {2'd0, in_valid};

  generate
    for (v = 0; v < 4; v = v + 1) begin : g_credit
      reg  [3:0] queued;
      wire [3:0] queued_after_pop;
      reg  [7:0] peer_total;
      reg  [7:0] sent;
      wire [7:0] available;
      wire [2:0] flight;
      wire [4:0] needed;
      wire [9:0] window_after;
      wire       ready_next;

      always @(posedge clk) begin
        if (!rst_n) begin
          queued <= 4'd0;
        end else if (session_clear) begin
          queued <= 4'd0;
        end else begin
          queued <= queued_after_pop + {3'd0, push & (in_vl == v)};
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          peer_total <= 8'd0;
          sent       <= 8'd0;
        end else if (session_clear) begin
          peer_total <= 8'd0;
          sent       <= 8'd0;
        end else begin
          if (credit_apply) begin
            peer_total <= credit_total[8 * v +: 8];
          end
          if (pop & (pulled_vl == v)) begin
            sent <= sent + 8'd1;
          end
        end
      end

      assign available    = peer_total - sent;
      assign flight       = {2'd0, xbe_ready[v]} + {2'd0, ready_delay_one[v]} + {2'd0, ready_delay_two[v]} + {2'd0, in_valid & (in_vl == v)};
      // A flit pulled in the cycle before still counts against its VL's
      // credits and window here, which only count it as sent in the next
      // cycle; its queue entry already counts as free below.
      assign queued_after_pop = queued - {3'd0, pop & (entry_vl[0] == v)};
      assign needed       = {1'b0, queued} + {2'd0, flight} + 5'd1;
      assign window_after = {1'b0, window_used[9 * v +: 9]} + {5'd0, needed};
      assign ready_next   = new_flits_allowed & ~replay_busy &
                            (({1'b0, count_after_pop} + {2'd0, flight_total}) < DEPTH) &
                            ({3'd0, needed} <= available) &
                            (window_after <= 10'd256);

      always @(posedge clk) begin
        if (!rst_n) begin
          xbe_ready[v] <= 1'b0;
        end else begin
          xbe_ready[v] <= ready_next;
        end
      end
    end
  endgenerate

endmodule
