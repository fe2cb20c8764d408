// ---------------------------------------------------------------
// llr_xbi_out.v  Crossbar ingress beats and codeword status queue
// ---------------------------------------------------------------

module llr_xbi_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // checked slot
  input  wire         codeword_start,
  input  wire         forward_request,
  input  wire [1:0]   forward_vl,
  input  wire [127:0] forward_flit,

  // acceptance
  input  wire         status_push,
  input  wire         status_good,
  output reg          codeword_forced,

  // crossbar ingress
  output reg          xbi_valid,
  output reg  [1:0]   xbi_vl,
  output reg  [127:0] xbi_flit,
  output reg          xbi_cw_id,
  output reg          xbi_cw_valid,
  output reg          xbi_cw_good,
  input  wire         xbi_ready
);

  // ---------------------------------------------------------------
  // Next state for either value of the ready input
  // ---------------------------------------------------------------
  // The ready input arrives late in the cycle, so the next state is
  // formed for both of its values and the input only picks one.
  // The beat shown when slot 0 of a codeword is checked carries group 16
  // of the codeword before, never a flit, so the flags restart cleanly.
  reg codeword_taken;
  reg codeword_requested;
  reg last_id;
  reg status_head_id;
  reg status_tail_valid;
  reg status_tail_id;
  reg status_tail_good;

  wire requested_now;
  wire taken_before;
  wire push;

  assign requested_now = codeword_start ? 1'b0 : codeword_requested;
  assign taken_before  = codeword_start ? 1'b0 : codeword_taken;
  assign push          = status_push & codeword_taken;

  wire [1:0] next_forced;
  wire [1:0] next_taken;
  wire [1:0] next_last_id;
  wire [1:0] next_beat_flit;
  wire [1:0] next_cw_id;
  reg  [1:0] next_head_valid;
  reg  [1:0] next_head_id;
  reg  [1:0] next_head_good;
  reg  [1:0] next_tail_valid;

  genvar r;

  generate
    for (r = 0; r < 2; r = r + 1) begin : g_ready
      wire       flit_taken;
      wire       flit_dropped;
      wire       status_popped;
      wire       forced_now;
      wire       taken_now;
      wire       last_id_next;
      wire       flit_id;
      wire [1:0] queue_count;
      wire [1:0] queue_next;
      wire       first_blocked;

      assign flit_taken    = xbi_valid & (r == 1);
      assign flit_dropped  = xbi_valid & (r == 0);
      assign status_popped = xbi_cw_valid & (r == 1);

      assign forced_now    = codeword_start ? 1'b0 : (codeword_forced | flit_dropped);
      assign taken_now     = taken_before | flit_taken;
      assign last_id_next  = (flit_taken & ~taken_before) ? ~last_id : last_id;
      assign flit_id       = taken_now ? last_id_next : ~last_id_next;

      // A codeword whose first flit would meet two statuses waiting
      // forwards nothing and fails, so the slice never holds three
      // codewords.
      assign queue_count   = {1'b0, xbi_cw_valid} + {1'b0, status_tail_valid};
      assign queue_next    = queue_count + {1'b0, push} - {1'b0, status_popped};
      assign first_blocked = forward_request & ~requested_now & (queue_next == 2'd2);

      assign next_forced[r]    = forced_now | first_blocked;
      assign next_taken[r]     = taken_now;
      assign next_last_id[r]   = last_id_next;
      assign next_beat_flit[r] = forward_request & ~forced_now & ~first_blocked;

      // status queue: head on the port, one entry behind it
      always @(*) begin
        next_head_valid[r] = xbi_cw_valid;
        next_head_id[r]    = status_head_id;
        next_head_good[r]  = xbi_cw_good;
        next_tail_valid[r] = status_tail_valid;
        if (status_popped) begin
          if (status_tail_valid) begin
            next_head_valid[r] = 1'b1;
            next_head_id[r]    = status_tail_id;
            next_head_good[r]  = status_tail_good;
            next_tail_valid[r] = push;
          end else begin
            next_head_valid[r] = push;
            next_head_id[r]    = last_id;
            next_head_good[r]  = status_good;
          end
        end else if (push) begin
          if (xbi_cw_valid) begin
            next_tail_valid[r] = 1'b1;
          end else begin
            next_head_valid[r] = 1'b1;
            next_head_id[r]    = last_id;
            next_head_good[r]  = status_good;
          end
        end
      end

      // With a flit in the beat the identifier names the flit's codeword;
      // a status riding with it is for the other identifier.
      assign next_cw_id[r] = next_beat_flit[r] ? flit_id : next_head_id[r];
    end
  endgenerate

  wire beat_flit;

  assign beat_flit = xbi_ready ? next_beat_flit[1] : next_beat_flit[0];

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      codeword_forced    <= 1'b0;
      codeword_taken     <= 1'b0;
      codeword_requested <= 1'b0;
      last_id            <= 1'b1;
    end else begin
      codeword_forced    <= xbi_ready ? next_forced[1] : next_forced[0];
      codeword_taken     <= xbi_ready ? next_taken[1] : next_taken[0];
      codeword_requested <= requested_now | forward_request;
      last_id            <= xbi_ready ? next_last_id[1] : next_last_id[0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      xbi_cw_valid      <= 1'b0;
      xbi_cw_good       <= 1'b0;
      status_head_id    <= 1'b0;
      status_tail_valid <= 1'b0;
      status_tail_id    <= 1'b0;
      status_tail_good  <= 1'b0;
    end else begin
      xbi_cw_valid      <= xbi_ready ? next_head_valid[1] : next_head_valid[0];
      xbi_cw_good       <= xbi_ready ? next_head_good[1] : next_head_good[0];
      status_head_id    <= xbi_ready ? next_head_id[1] : next_head_id[0];
      status_tail_valid <= xbi_ready ? next_tail_valid[1] : next_tail_valid[0];
      if (push) begin
        status_tail_id   <= last_id;
        status_tail_good <= status_good;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      xbi_valid <= 1'b0;
      xbi_vl    <= 2'd0;
      xbi_cw_id <= 1'b0;
    end else begin
      xbi_valid <= beat_flit;
      xbi_vl    <= forward_vl;
      xbi_cw_id <= xbi_ready ? next_cw_id[1] : next_cw_id[0];
    end
  end

  // The flit register loads on every request, shown or not, so that its
  // gate does not wait for the ready input.
  wire flit_clk;

  llr_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (forward_request),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always @(posedge flit_clk) begin
    xbi_flit <= forward_flit;
  end

endmodule
