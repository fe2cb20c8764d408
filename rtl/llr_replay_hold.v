// ---------------------------------------------------------------
// llr_replay_hold.v  Replay hold against repeated NAKs
// ---------------------------------------------------------------

module llr_replay_hold (
  input  wire        clk,
  input  wire        rst_n,

  // setting, 0 turns the hold off
  input  wire [10:0] replay_hold,

  // acceptance
  input  wire        tag_apply,
  input  wire        session_clear,
  input  wire [3:0]  replay_start,

  // window checks, one cycle ahead of acceptance
  input  wire [35:0] ack_offset,
  input  wire [35:0] nak_offset,
  input  wire [3:0]  ack_in_window,
  input  wire [3:0]  nak_in_window,

  // staged first flit pulled in the cycle before, or cancelled
  input  wire [3:0]  first_pull,
  input  wire [3:0]  first_cancel,

  // NAK naming the ack pointer under the hold
  output wire [3:0]  nak_held
);

  genvar v;

  wire hold_enabled;

  assign hold_enabled = replay_hold != 11'd0;

  generate
    for (v = 0; v < 4; v = v + 1) begin : g_vl
      wire [8:0]  ack_offset_here;
      wire [8:0]  nak_offset_here;
      wire        pointer_moves;
      wire        hold_begins;
      wire        hold_ends;
      wire        timer_expired;
      wire        timer_counting;
      wire        first_dropped;
      reg         ack_at_pointer;
      reg         ack_at_nak;
      reg         nak_at_pointer;
      reg         hold_active;
      reg  [10:0] hold_timer;

      assign ack_offset_here = ack_offset[9 * v +: 9];
      assign nak_offset_here = nak_offset[9 * v +: 9];

      // pointer compares, beside the window checks
      always @(posedge clk) begin
        if (!rst_n) begin
          ack_at_pointer <= 1'b0;
          ack_at_nak     <= 1'b0;
          nak_at_pointer <= 1'b0;
        end else begin
          ack_at_pointer <= ack_offset_here == 9'd0;
          ack_at_nak     <= ack_offset_here == nak_offset_here;
          nak_at_pointer <= nak_offset_here == 9'd0;
        end
      end

      // The hold is keyed to the ack pointer and ends when the pointer
      // takes another value. A NAK that starts a replay moves the pointer
      // to its own number first, so the codeword's last ACK is compared
      // with that number (ACK n + 1 - NAK n is ack_offset - nak_offset).
      assign pointer_moves = ack_in_window[v] ? ~(replay_start[v] ? ack_at_nak : ack_at_pointer) :
                                                (nak_in_window[v] & ~replay_start[v] & ~nak_at_pointer);

      assign hold_begins    = replay_start[v] & hold_enabled;
      assign timer_expired  = hold_active & (hold_timer >= replay_hold);
      assign hold_ends      = (tag_apply & pointer_moves) | timer_expired;
      assign timer_counting = hold_active & ((hold_timer != 11'd0) | first_pull[v]);

      // The timer starts only at the pull of the first flit. A failed
      // codeword's tag can name any number, and its staging read cancels
      // that flit while it waits, so the hold ends there and the next repeat
      // of the NAK replays. A pull in the cancel cycle is never seen as a
      // pull, so it ends the hold too. The timer is still 0 at a drop.
      assign first_dropped  = first_cancel[v] & ~first_pull[v];

      // hold
      always @(posedge clk) begin
        if (!rst_n) begin
          hold_active <= 1'b0;
        end else if (session_clear) begin
          hold_active <= 1'b0;
        end else if (hold_begins) begin
          hold_active <= ~pointer_moves;
        end else if (hold_ends | first_dropped) begin
          hold_active <= 1'b0;
        end
      end

      // timer
      always @(posedge clk) begin
        if (!rst_n) begin
          hold_timer <= 11'd0;
        end else if (session_clear | hold_begins | hold_ends) begin
          hold_timer <= 11'd0;
        end else if (timer_counting) begin
          hold_timer <= hold_timer + 11'd1;
        end
      end

      assign nak_held[v] = hold_active & (nak_offset_here == 9'd0);
    end
  endgenerate

endmodule
