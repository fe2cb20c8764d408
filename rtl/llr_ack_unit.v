// ---------------------------------------------------------------
// llr_ack_unit.v  Receive sequence checks, link state and credits
// ---------------------------------------------------------------

module llr_ack_unit (
  input  wire         clk,
  input  wire         rst_n,

  // corrected groups and codeword status
  input  wire         dec_valid,
  input  wire [4:0]   dec_index,
  input  wire [31:0]  dec_tag,
  input  wire [1:0]   dec_control,
  input  wire         dec_status_valid,
  input  wire         dec_status_good,
  input  wire         dec_status_corrected,

  // crossbar ingress beats
  input  wire         codeword_forced,
  output wire         codeword_start,
  output wire         forward_request,
  output wire [1:0]   forward_vl,
  output wire         status_push,
  output wire         status_good,

  // transmit side
  output reg  [1:0]   link_state,
  output wire         peer_up,
  output wire [35:0]  committed_expected,
  output wire [3:0]   nak_pending,
  output wire [31:0]  credit_advertised,
  output wire         tag_apply,
  output wire         session_clear,
  output reg          credit_apply,
  output reg  [31:0]  credit_total,

  // credit pool
  output reg  [19:0]  crd_req,
  input  wire [19:0]  crd_gnt,

  // settings and counter increments
  input  wire [7:0]   init_window,
  output reg          good_increment,
  output reg          corrected_increment,
  output reg          failed_increment,
  output reg          forced_increment,
  output reg  [4:0]   duplicate_increment
);

  localparam STATE_INIT      = 2'd0;
  localparam STATE_INIT_DONE = 2'd1;
  localparam STATE_UP        = 2'd2;

  // After a core reset every received codeword is ignored for one round
  // trip of the link, so that codewords the peer sent before it saw this
  // port's INIT cannot bring up a session the peer then abandons. The
  // figure allows about 430 cycles of PCS and channel latency each way at
  // 16 Chien positions and about 417 at 11, where decoding takes longer.
  localparam LINK_HOLD_CYCLES = 1024;
  localparam HOLD_BITS        = 11;

  genvar v;

  // ---------------------------------------------------------------
  // Slot check against the tentative expected numbers
  // ---------------------------------------------------------------
  reg [8:0] tentative    [0:3];
  reg [8:0] committed    [0:3];
  reg [3:0] nak_flag;
  reg       hold;
  reg       peer_seen_up;

  wire       slot_valid;
  wire       flit_valid;
  wire [1:0] flit_vl;
  wire [8:0] flit_seq;
  wire [8:0] expected_now;
  wire [8:0] ahead;
  wire [8:0] behind;
  wire       link_up;
  wire       hold_now;
  wire       checked;
  wire       in_sequence;
  wire       duplicate;
  wire       gap;

  assign slot_valid     = dec_valid & (dec_index < 5'd16);
  assign codeword_start = dec_valid & (dec_index == 5'd0);
  assign flit_valid     = dec_tag[11];
  assign flit_vl        = dec_tag[10:9];
  assign flit_seq       = dec_tag[8:0];
  assign link_up        = link_state == STATE_UP;

  // A rollback holds forwarding until slot 0 of a later codeword.
  assign hold_now       = hold & ~codeword_start;
  assign checked        = slot_valid & flit_valid & link_up & ~hold_now;

  // Behind covers expected - 256 to expected - 1: a replay that starts 256
  // flits back is a duplicate, not a gap.
  assign expected_now   = tentative[flit_vl];
  assign ahead          = flit_seq - expected_now;
  assign behind         = expected_now - flit_seq;
  assign in_sequence    = checked & (ahead == 9'd0);
  assign duplicate      = checked & (behind != 9'd0) & (behind <= 9'd256);
  assign gap            = checked & ~in_sequence & ~duplicate;

  assign forward_request = in_sequence;
  assign forward_vl      = flit_vl;

  // ---------------------------------------------------------------
  // Codeword accumulators, restarted by slot 0
  // ---------------------------------------------------------------
  reg [4:0] codeword_forwarded       [0:3];
  reg [3:0] codeword_gap;
  reg [4:0] codeword_duplicates;
  reg       codeword_rollback_failed;
  reg [1:0] codeword_peer_state;
  reg [7:0] codeword_credit          [0:3];

  wire       accept;
  wire       verdict_good;
  wire       rollback;
  wire       peer_init;
  wire       peer_ready;
  wire       clear_now;
  reg  [1:0] state_after;

  always @(posedge clk) begin
    if (!rst_n) begin
      codeword_duplicates      <= 5'd0;
      codeword_rollback_failed <= 1'b0;
      codeword_peer_state      <= STATE_INIT;
    end else begin
      if (codeword_start) begin
        codeword_duplicates      <= {4'd0, duplicate};
        codeword_rollback_failed <= rollback;
      end else if (duplicate) begin
        codeword_duplicates      <= codeword_duplicates + 5'd1;
      end
      if (dec_valid & (dec_index == 5'd16)) begin
        codeword_peer_state <= dec_control;
      end
    end
  end

  // ---------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------
  reg  [HOLD_BITS-1:0] reset_hold_count;
  wire                 reset_hold;
  wire                 acting;
  wire                 accept_good;

  assign reset_hold = reset_hold_count != LINK_HOLD_CYCLES;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_hold_count <= {HOLD_BITS{1'b0}};
    end else if (reset_hold) begin
      reset_hold_count <= reset_hold_count + 1'b1;
    end
  end

  assign accept       = dec_status_valid;
  assign acting       = accept & ~reset_hold;
  assign verdict_good = dec_status_good & ~codeword_forced & ~codeword_rollback_failed;
  assign accept_good  = acting & verdict_good;
  assign rollback     = acting & (~dec_status_good | codeword_forced);
  assign peer_init    = (codeword_peer_state == STATE_INIT) | (codeword_peer_state == 2'd3);
  assign peer_ready   = (codeword_peer_state == STATE_INIT_DONE) | (codeword_peer_state == STATE_UP);

  assign clear_now    = accept_good &
                        (((link_state == STATE_INIT) & (codeword_peer_state != STATE_UP)) |
                         ((link_state == STATE_UP) & peer_init));

  always @(*) begin
    state_after = link_state;
    if (accept_good) begin
      case (link_state)
        STATE_INIT: begin
          if (codeword_peer_state != STATE_UP) begin
            state_after = STATE_INIT_DONE;
          end
        end
        STATE_INIT_DONE: begin
          if (peer_ready) begin
            state_after = STATE_UP;
          end
        end
        STATE_UP: begin
          if (peer_init) begin
            state_after = STATE_INIT_DONE;
          end
        end
        default: begin
          state_after = STATE_INIT;
        end
      endcase
    end
  end

  assign status_push   = accept;
  assign status_good   = verdict_good;
  assign session_clear = clear_now;
  assign tag_apply     = accept_good & ~clear_now & (state_after == STATE_UP);
  assign peer_up       = peer_seen_up;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_state   <= STATE_INIT;
      peer_seen_up <= 1'b0;
      hold         <= 1'b0;
    end else begin
      link_state <= state_after;
      if (clear_now) begin
        peer_seen_up <= 1'b0;
      end else if (tag_apply & (codeword_peer_state == STATE_UP)) begin
        peer_seen_up <= 1'b1;
      end
      if (rollback) begin
        hold <= 1'b1;
      end else if (codeword_start | clear_now) begin
        hold <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Per-VL pointers, NAK pending and credits
  // ---------------------------------------------------------------
  // Credit counters follow an acceptance one cycle later.
  reg  [19:0] grant;
  reg         clear_late;
  wire [7:0]  window;

  assign window = init_window;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant      <= 20'd0;
      clear_late <= 1'b0;
    end else begin
      grant      <= crd_gnt;
      clear_late <= clear_now;
    end
  end

  generate
    for (v = 0; v < 4; v = v + 1) begin : g_vl
      wire        forward_here;
      wire        gap_here;
      wire        credit_here;
      wire [4:0]  grant_here;
      reg  [4:0]  used;
      reg  [10:0] unspent;
      reg  [7:0]  advertised;
      reg  [9:0]  demand;
      reg  [10:0] outstanding;
      wire [11:0] unspent_grown;
      wire [10:0] unspent_next;
      wire [11:0] covered;
      reg  [8:0]  refill;
      wire [9:0]  demand_added;
      wire [10:0] demand_total;
      wire [4:0]  request_now;

      assign forward_here = in_sequence & (flit_vl == v);
      assign gap_here     = gap & (flit_vl == v);
      assign credit_here  = slot_valid & (dec_index[1:0] == v);
      assign grant_here   = grant[5 * v +: 5];

      // codeword accumulators
      always @(posedge clk) begin
        if (!rst_n) begin
          codeword_forwarded[v] <= 5'd0;
          codeword_gap[v]       <= 1'b0;
          codeword_credit[v]    <= 8'd0;
        end else begin
          if (codeword_start) begin
            codeword_forwarded[v] <= {4'd0, forward_here};
            codeword_gap[v]       <= gap_here;
          end else begin
            codeword_forwarded[v] <= codeword_forwarded[v] + {4'd0, forward_here};
            codeword_gap[v]       <= codeword_gap[v] | gap_here;
          end
          if (credit_here) begin
            codeword_credit[v] <= dec_tag[31:24];
          end
        end
      end

      // tentative and committed expected numbers
      always @(posedge clk) begin
        if (!rst_n) begin
          tentative[v] <= 9'd0;
          committed[v] <= 9'd0;
          nak_flag[v]  <= 1'b0;
        end else if (clear_now) begin
          tentative[v] <= 9'd0;
          committed[v] <= 9'd0;
          nak_flag[v]  <= 1'b0;
        end else if (rollback) begin
          tentative[v] <= committed[v];
          nak_flag[v]  <= 1'b1;
        end else begin
          if (forward_here) begin
            tentative[v] <= tentative[v] + 9'd1;
          end
          if (accept_good) begin
            committed[v] <= tentative[v];
            nak_flag[v]  <= codeword_gap[v] | (nak_flag[v] & (tentative[v] == committed[v]));
          end
        end
      end

      // Unspent credits of the peer are kept across a session clear; the
      // pool is asked, one cycle after the clear, only for what the window
      // lacks beyond them and beyond requests still outstanding.
      assign unspent_grown = {1'b0, unspent} + {7'd0, grant_here};
      assign unspent_next  = (unspent_grown < {7'd0, used}) ? 11'd0 : unspent_grown[10:0] - {6'd0, used};
      assign covered       = {1'b0, unspent} + {1'b0, outstanding};
      assign demand_added  = {5'd0, used} + {1'b0, refill};
      assign request_now   = (demand > 10'd16) ? 5'd16 : demand[4:0];
      assign demand_total  = {1'b0, demand} - {6'd0, request_now} + {1'b0, demand_added};

      always @(posedge clk) begin
        if (!rst_n) begin
          used        <= 5'd0;
          refill      <= 9'd0;
          unspent     <= 11'd0;
          advertised  <= 8'd0;
          demand      <= 10'd0;
          outstanding <= 11'd0;
          crd_req[5 * v +: 5] <= 5'd0;
        end else begin
          used        <= accept_good ? codeword_forwarded[v] : 5'd0;
          refill      <= (clear_late & (covered < {4'd0, window})) ? ({1'b0, window} - covered[8:0]) : 9'd0;
          unspent     <= unspent_next;
          demand      <= demand_total[10] ? 10'h3ff : demand_total[9:0];
          outstanding <= outstanding + {1'b0, demand_added} - {6'd0, grant_here};
          crd_req[5 * v +: 5] <= request_now;
          if (clear_late) begin
            advertised <= unspent_next[7:0];
          end else begin
            advertised <= advertised + {3'd0, grant_here};
          end
        end
      end

      assign committed_expected[9 * v +: 9] = committed[v];
      assign nak_pending[v]                 = nak_flag[v];
      assign credit_advertised[8 * v +: 8]  = advertised;
    end
  endgenerate

  // ---------------------------------------------------------------
  // Credit totals to the transmit side, one cycle after acceptance
  // ---------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_apply <= 1'b0;
      credit_total <= 32'd0;
    end else begin
      credit_apply <= tag_apply;
      if (tag_apply) begin
        credit_total <= {codeword_credit[3], codeword_credit[2], codeword_credit[1], codeword_credit[0]};
      end
    end
  end

  // ---------------------------------------------------------------
  // Counter increments
  // ---------------------------------------------------------------
  // Every codeword counts once: forced, else failed by the decoder or by a
  // rollback, else corrected or good.
  wire failed_class;

  assign failed_class = ~codeword_forced & (~dec_status_good | codeword_rollback_failed);

  always @(posedge clk) begin
    if (!rst_n) begin
      good_increment      <= 1'b0;
      corrected_increment <= 1'b0;
      failed_increment    <= 1'b0;
      forced_increment    <= 1'b0;
      duplicate_increment <= 5'd0;
    end else begin
      failed_increment    <= accept & failed_class;
      forced_increment    <= accept & codeword_forced;
      corrected_increment <= accept & verdict_good & dec_status_corrected;
      good_increment      <= accept & verdict_good & ~dec_status_corrected;
      duplicate_increment <= accept_good ? codeword_duplicates : 5'd0;
    end
  end

endmodule
