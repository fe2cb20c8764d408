// ---------------------------------------------------------------
// llr_port.v  Port partition: decoder, link layer and replay
// ---------------------------------------------------------------

module llr_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  // PCS receive
  input  wire         pcs_rx_valid,
  input  wire         pcs_rx_sof,
  input  wire [159:0] pcs_rx_data,

  // PCS transmit
  input  wire         pcs_tx_ready,
  output reg          pcs_tx_valid,
  output reg          pcs_tx_sof,
  output reg  [159:0] pcs_tx_data,

  // crossbar ingress
  output wire         xbi_valid,
  output wire [1:0]   xbi_vl,
  output wire [127:0] xbi_flit,
  output wire         xbi_cw_id,
  output wire         xbi_cw_valid,
  output wire         xbi_cw_good,
  input  wire         xbi_ready,

  // crossbar egress
  input  wire         xbe_valid,
  input  wire [1:0]   xbe_vl,
  input  wire [127:0] xbe_flit,
  output wire [3:0]   xbe_ready,

  // credit pool
  output wire [19:0]  crd_req,
  input  wire [19:0]  crd_gnt,

  // register bus
  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [4:0]   csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire         csr_ack,
  output wire [31:0]  csr_rdata
);

  // Scan chains are stitched in layout.
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------
  // Reset, one register per unit
  // ---------------------------------------------------------------
  // The reset input arrives late from the top and fans out to thousands
  // of registers, so each unit takes it through a register of its own. The
  // register bus keeps the input itself, so that a request in the first
  // cycle after reset is taken.
  reg decoder_rst_n;
  reg receive_rst_n;
  reg transmit_rst_n;
  reg egress_rst_n;
  reg replay_rst_n;

  always @(posedge clk) begin
    decoder_rst_n  <= rst_n;
    receive_rst_n  <= rst_n;
    transmit_rst_n <= rst_n;
    egress_rst_n   <= rst_n;
    replay_rst_n   <= rst_n;
  end

  // ---------------------------------------------------------------
  // Decoder
  // ---------------------------------------------------------------
  wire         dec_valid;
  wire [4:0]   dec_index;
  wire [159:0] dec_data;
  wire         dec_status_valid;
  wire         dec_status_good;
  wire         dec_status_corrected;

  llr_decoder u_decoder (
    .clk                  (clk),
    .rst_n                (decoder_rst_n),
    .scan_en              (scan_en),
    .pcs_rx_valid         (pcs_rx_valid),
    .pcs_rx_sof           (pcs_rx_sof),
    .pcs_rx_data          (pcs_rx_data),
    .dec_valid            (dec_valid),
    .dec_index            (dec_index),
    .dec_data             (dec_data),
    .dec_status_valid     (dec_status_valid),
    .dec_status_good      (dec_status_good),
    .dec_status_corrected (dec_status_corrected)
  );

  // ---------------------------------------------------------------
  // Receive side
  // ---------------------------------------------------------------
  wire        codeword_forced;
  wire        codeword_start;
  wire        forward_request;
  wire [1:0]  forward_vl;
  wire        status_push;
  wire        status_good;
  wire [1:0]  link_state;
  wire        peer_up;
  wire [35:0] committed_expected;
  wire [3:0]  nak_pending;
  wire [31:0] credit_advertised;
  wire        tag_apply;
  wire        session_clear;
  wire        credit_apply;
  wire [31:0] credit_total;
  wire [7:0]  init_window;
  wire [10:0] replay_hold;
  wire        good_increment;
  wire        corrected_increment;
  wire        failed_increment;
  wire        forced_increment;
  wire [4:0]  duplicate_increment;

  llr_ack_unit u_ack (
    .clk                  (clk),
    .rst_n                (receive_rst_n),
    .dec_valid            (dec_valid),
    .dec_index            (dec_index),
    .dec_tag              (dec_data[159:128]),
    .dec_control          (dec_data[1:0]),
    .dec_status_valid     (dec_status_valid),
    .dec_status_good      (dec_status_good),
    .dec_status_corrected (dec_status_corrected),
    .codeword_forced      (codeword_forced),
    .codeword_start       (codeword_start),
    .forward_request      (forward_request),
    .forward_vl           (forward_vl),
    .status_push          (status_push),
    .status_good          (status_good),
    .link_state           (link_state),
    .peer_up              (peer_up),
    .committed_expected   (committed_expected),
    .nak_pending          (nak_pending),
    .credit_advertised    (credit_advertised),
    .tag_apply            (tag_apply),
    .session_clear        (session_clear),
    .credit_apply         (credit_apply),
    .credit_total         (credit_total),
    .crd_req              (crd_req),
    .crd_gnt              (crd_gnt),
    .init_window          (init_window),
    .good_increment       (good_increment),
    .corrected_increment  (corrected_increment),
    .failed_increment     (failed_increment),
    .forced_increment     (forced_increment),
    .duplicate_increment  (duplicate_increment)
  );

  llr_xbi_out u_xbi (
    .clk             (clk),
    .rst_n           (receive_rst_n),
    .scan_en         (scan_en),
    .codeword_start  (codeword_start),
    .forward_request (forward_request),
    .forward_vl      (forward_vl),
    .forward_flit    (dec_data[127:0]),
    .status_push     (status_push),
    .status_good     (status_good),
    .codeword_forced (codeword_forced),
    .xbi_valid       (xbi_valid),
    .xbi_vl          (xbi_vl),
    .xbi_flit        (xbi_flit),
    .xbi_cw_id       (xbi_cw_id),
    .xbi_cw_valid    (xbi_cw_valid),
    .xbi_cw_good     (xbi_cw_good),
    .xbi_ready       (xbi_ready)
  );

  // ---------------------------------------------------------------
  // Transmit side
  // ---------------------------------------------------------------
  wire [1:0]   pulled_kind;
  wire [1:0]   pulled_vl;
  wire [8:0]   pulled_sequence;
  reg  [127:0] pulled_flit;
  wire [35:0]  next_sequence;
  wire [35:0]  next_sequence_ahead;
  wire [35:0]  window_used;
  wire [3:0]   staged_ready;
  wire [511:0] staged_flit;
  wire [35:0]  staged_sequence;
  wire [1:0]   fifo_count;
  wire [127:0] fifo_head_flit;
  wire [1:0]   fifo_head_vl;
  wire [8:0]   fifo_head_sequence;
  wire [127:0] fifo_second_flit;
  wire [1:0]   fifo_second_vl;
  wire [8:0]   fifo_second_sequence;
  wire         replay_busy;
  wire [3:0]   ack_dropped_increment;
  wire [2:0]   nak_accepted_increment;
  wire [2:0]   nak_ignored_increment;
  wire         head_valid;
  wire [1:0]   head_vl;
  wire [127:0] head_flit;
  wire         second_valid;
  wire [1:0]   second_vl;
  wire [127:0] second_flit;
  wire         nak_sent_increment;
  wire         link_up;
  wire         new_flits_allowed;
  wire         pull;
  wire         hold_valid;
  wire         hold_sof;
  wire [159:0] hold_data;
  wire         advance_valid;
  wire         advance_sof;
  wire [159:0] advance_data;

  // New flits wait for a good codeword of the peer in UP.
  assign link_up           = link_state == 2'd2;
  assign new_flits_allowed = link_up & peer_up;

  llr_replay_store u_replay (
    .clk                  (clk),
    .rst_n                (replay_rst_n),
    .scan_en              (scan_en),
    .dec_valid            (dec_valid),
    .dec_index            (dec_index),
    .dec_tag              (dec_data[159:128]),
    .tag_apply            (tag_apply),
    .session_clear        (session_clear),
    .replay_hold          (replay_hold),
    .pulled_kind          (pulled_kind),
    .pulled_vl            (pulled_vl),
    .pulled_sequence      (pulled_sequence),
    .pulled_flit          (pulled_flit),
    .next_sequence        (next_sequence),
    .next_sequence_ahead  (next_sequence_ahead),
    .window_used          (window_used),
    .staged_ready         (staged_ready),
    .staged_flit          (staged_flit),
    .staged_sequence      (staged_sequence),
    .fifo_count           (fifo_count),
    .fifo_head_flit       (fifo_head_flit),
    .fifo_head_vl         (fifo_head_vl),
    .fifo_head_sequence   (fifo_head_sequence),
    .fifo_second_flit     (fifo_second_flit),
    .fifo_second_vl       (fifo_second_vl),
    .fifo_second_sequence (fifo_second_sequence),
    .replay_busy          (replay_busy),
    .ack_dropped_count    (ack_dropped_increment),
    .nak_accepted_count   (nak_accepted_increment),
    .nak_ignored_count    (nak_ignored_increment)
  );

  llr_egress_queue u_egress (
    .clk           (clk),
    .rst_n         (egress_rst_n),
    .scan_en       (scan_en),
    .xbe_valid     (xbe_valid),
    .xbe_vl        (xbe_vl),
    .xbe_flit      (xbe_flit),
    .xbe_ready     (xbe_ready),
    .link_up           (link_up),
    .new_flits_allowed (new_flits_allowed),
    .replay_busy   (replay_busy),
    .session_clear (session_clear),
    .credit_apply  (credit_apply),
    .credit_total  (credit_total),
    .window_used   (window_used),
    .pulled_kind   (pulled_kind),
    .pulled_vl     (pulled_vl),
    .head_valid    (head_valid),
    .head_vl       (head_vl),
    .head_flit     (head_flit),
    .second_valid  (second_valid),
    .second_vl     (second_vl),
    .second_flit   (second_flit)
  );

  llr_tx_framer u_framer (
    .clk                  (clk),
    .rst_n                (transmit_rst_n),
    .pull                 (pull),
    .hold_valid           (hold_valid),
    .hold_sof             (hold_sof),
    .hold_data            (hold_data),
    .advance_valid        (advance_valid),
    .advance_sof          (advance_sof),
    .advance_data         (advance_data),
    .link_state           (link_state),
    .new_flits_allowed    (new_flits_allowed),
    .session_clear        (session_clear),
    .committed_expected   (committed_expected),
    .nak_pending          (nak_pending),
    .credit_advertised    (credit_advertised),
    .staged_ready         (staged_ready),
    .staged_flit          (staged_flit),
    .staged_sequence      (staged_sequence),
    .fifo_count           (fifo_count),
    .fifo_head_flit       (fifo_head_flit),
    .fifo_head_vl         (fifo_head_vl),
    .fifo_head_sequence   (fifo_head_sequence),
    .fifo_second_flit     (fifo_second_flit),
    .fifo_second_vl       (fifo_second_vl),
    .fifo_second_sequence (fifo_second_sequence),
    .replay_busy          (replay_busy),
    .head_valid           (head_valid),
    .head_vl              (head_vl),
    .head_flit            (head_flit),
    .second_valid         (second_valid),
    .second_vl            (second_vl),
    .second_flit          (second_flit),
    .next_sequence        (next_sequence),
    .next_sequence_ahead  (next_sequence_ahead),
    .pulled_kind          (pulled_kind),
    .pulled_vl            (pulled_vl),
    .pulled_sequence      (pulled_sequence),
    .nak_codeword_sent    (nak_sent_increment)
  );

  // PCS transmit registers. The pull input arrives late in the cycle, so
  // it drives only the select between the framer's two candidates, which
  // the unit boundary keeps apart from the logic that forms them.
  assign pull = pcs_tx_ready & pcs_tx_valid;

  always @(posedge clk) begin
    if (!transmit_rst_n) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_sof   <= 1'b0;
    end else begin
      pcs_tx_valid <= pull ? advance_valid : hold_valid;
      pcs_tx_sof   <= pull ? advance_sof : hold_sof;
    end
  end

  always @(posedge clk) begin
    pcs_tx_data <= pull ? advance_data : hold_data;
  end

  // pulled flit, written into its bank in the next cycle
  always @(posedge clk) begin
    pulled_flit <= pcs_tx_data[127:0];
  end

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------
  llr_port_csr u_csr (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .csr_req                (csr_req),
    .csr_write              (csr_write),
    .csr_addr               (csr_addr),
    .csr_wdata              (csr_wdata),
    .csr_ack                (csr_ack),
    .csr_rdata              (csr_rdata),
    .link_state             (link_state),
    .good_increment         (good_increment),
    .corrected_increment    (corrected_increment),
    .failed_increment       (failed_increment),
    .forced_increment       (forced_increment),
    .duplicate_increment    (duplicate_increment),
    .ack_dropped_increment  (ack_dropped_increment),
    .nak_sent_increment     (nak_sent_increment),
    .nak_accepted_increment (nak_accepted_increment),
    .nak_ignored_increment  (nak_ignored_increment),
    .init_window            (init_window),
    .replay_hold            (replay_hold)
  );

endmodule
