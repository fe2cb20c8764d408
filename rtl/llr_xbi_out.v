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
  // Beat outcome
  // ---------------------------------------------------------------
  wire flit_taken;
  wire flit_dropped;
  wire status_popped;

  assign flit_taken    = xbi_valid & xbi_ready;
  assign flit_dropped  = xbi_valid & ~xbi_ready;
  assign status_popped = xbi_cw_valid & xbi_ready;

  // ---------------------------------------------------------------
  // Codeword in check: forced failure, flits taken, identifier
  // ---------------------------------------------------------------
  // The beat shown when slot 0 of a codeword is checked carries group 16
  // of the codeword before, never a flit, so the flags restart cleanly.
  reg  codeword_taken;
  reg  codeword_requested;
  reg  last_id;

  reg  status_head_id;
  reg  status_tail_valid;
  reg  status_tail_id;
  reg  status_tail_good;

  wire forced_now;
  wire requested_now;
  wire taken_before;
  wire taken_now;
  wire last_id_next;
  wire flit_id;
  wire push;
  wire [1:0] queue_count;
  wire [1:0] queue_next;
  wire queue_full;
  wire first_blocked;
  wire beat_flit;

  assign forced_now    = codeword_start ? 1'b0 : (codeword_forced | flit_dropped);
  assign requested_now = codeword_start ? 1'b0 : codeword_requested;
  assign taken_before  = codeword_start ? 1'b0 : codeword_taken;
  assign taken_now     = taken_before | flit_taken;
  assign last_id_next  = (flit_taken & ~taken_before) ? ~last_id : last_id;
  assign flit_id       = taken_now ? last_id_next : ~last_id_next;

  // A codeword whose first flit would meet two statuses waiting forwards
  // nothing and fails, so the slice never holds three codewords.
  assign push          = status_push & codeword_taken;
  assign queue_count   = {1'b0, xbi_cw_valid} + {1'b0, status_tail_valid};
  assign queue_next    = queue_count + {1'b0, push} - {1'b0, status_popped};
  assign queue_full    = queue_next == 2'd2;
  assign first_blocked = forward_request & ~requested_now & queue_full;
  assign beat_flit     = forward_request & ~forced_now & ~first_blocked;

  always @(posedge clk) begin
    if (!rst_n) begin
      codeword_forced    <= 1'b0;
      codeword_taken     <= 1'b0;
      codeword_requested <= 1'b0;
      last_id            <= 1'b1;
    end else begin
      codeword_forced    <= forced_now | first_blocked;
      codeword_taken     <= taken_now;
      codeword_requested <= requested_now | forward_request;
      last_id            <= last_id_next;
    end
  end

  // ---------------------------------------------------------------
  // Status queue: head on the port, one entry behind it
  // ---------------------------------------------------------------
  reg  head_valid_next;
  reg  head_id_next;
  reg  head_good_next;
  reg  tail_valid_next;

  always @(*) begin
    head_valid_next = xbi_cw_valid;
    head_id_next    = status_head_id;
    head_good_next  = xbi_cw_good;
    tail_valid_next = status_tail_valid;
    if (status_popped) begin
      if (status_tail_valid) begin
        head_valid_next = 1'b1;
        head_id_next    = status_tail_id;
        head_good_next  = status_tail_good;
        tail_valid_next = push;
      end else begin
        head_valid_next = push;
        head_id_next    = last_id;
        head_good_next  = status_good;
      end
    end else if (push) begin
      if (xbi_cw_valid) begin
        tail_valid_next = 1'b1;
      end else begin
        head_valid_next = 1'b1;
        head_id_next    = last_id;
        head_good_next  = status_good;
      end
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
      xbi_cw_valid      <= head_valid_next;
      xbi_cw_good       <= head_good_next;
      status_head_id    <= head_id_next;
      status_tail_valid <= tail_valid_next;
      if (push) begin
        status_tail_id   <= last_id;
        status_tail_good <= status_good;
      end
    end
  end

  // ---------------------------------------------------------------
  // Flit beat
  // ---------------------------------------------------------------
  // With a flit in the beat the identifier names the flit's codeword; a
  // status riding with it is for the other identifier.
  always @(posedge clk) begin
    if (!rst_n) begin
      xbi_valid <= 1'b0;
      xbi_vl    <= 2'd0;
      xbi_cw_id <= 1'b0;
    end else begin
      xbi_valid <= beat_flit;
      xbi_vl    <= forward_vl;
      xbi_cw_id <= beat_flit ? flit_id : head_id_next;
    end
  end

  wire flit_clk;

  llr_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (beat_flit),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always @(posedge flit_clk) begin
    xbi_flit <= forward_flit;
  end

endmodule
