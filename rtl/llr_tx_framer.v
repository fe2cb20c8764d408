// ---------------------------------------------------------------
// llr_tx_framer.v  Transmit slots, link tags and control symbol
// ---------------------------------------------------------------

module llr_tx_framer (
  input  wire         clk,
  input  wire         rst_n,

  // PCS transmit
  input  wire         pcs_tx_ready,
  output reg          pcs_tx_valid,
  output reg          pcs_tx_sof,
  output reg  [159:0] pcs_tx_data,

  // receive-side state for the tags
  input  wire [1:0]   link_state,
  input  wire         new_flits_allowed,
  input  wire [35:0]  committed_expected,
  input  wire [3:0]   nak_pending,
  input  wire [31:0]  credit_advertised,

  // replay candidates
  input  wire [3:0]   staged_ready,
  input  wire [511:0] staged_flit,
  input  wire [35:0]  staged_sequence,
  input  wire [1:0]   fifo_count,
  input  wire [127:0] fifo_head_flit,
  input  wire [1:0]   fifo_head_vl,
  input  wire [8:0]   fifo_head_sequence,
  input  wire [127:0] fifo_second_flit,
  input  wire [1:0]   fifo_second_vl,
  input  wire [8:0]   fifo_second_sequence,
  input  wire         replay_busy,

  // new flits
  input  wire         head_valid,
  input  wire [1:0]   head_vl,
  input  wire [127:0] head_flit,
  input  wire         second_valid,
  input  wire [1:0]   second_vl,
  input  wire [127:0] second_flit,
  input  wire [35:0]  next_sequence,

  // shown slot
  output wire         pull,
  output reg  [1:0]   shown_kind,
  output reg  [1:0]   shown_vl,
  output reg  [8:0]   shown_sequence,

  // counter increment
  output reg          nak_codeword_sent
);

  localparam KIND_NONE    = 2'd0;
  localparam KIND_NEW     = 2'd1;
  localparam KIND_STAGED  = 2'd2;
  localparam KIND_FIFO    = 2'd3;
  localparam CONTROL_SLOT = 5'd16;

  genvar k;

  reg  [4:0] slot;

  assign pull = pcs_tx_ready & pcs_tx_valid;

  // ---------------------------------------------------------------
  // Candidates: 0 keeps the shown slot, 1 is the slot after a pull
  // ---------------------------------------------------------------
  wire [4:0]   candidate_slot  [0:1];
  wire [159:0] candidate_data  [0:1];
  wire [1:0]   candidate_kind  [0:1];
  wire [1:0]   candidate_vl    [0:1];
  wire [8:0]   candidate_seq   [0:1];

  generate
    for (k = 0; k < 2; k = k + 1) begin : g_candidate
      wire [4:0]   slot_index;
      wire [3:0]   staged_left;
      wire         consumed_staged;
      wire         consumed_fifo;
      wire         consumed_new;
      wire         fifo_valid;
      wire [127:0] fifo_flit;
      wire [1:0]   fifo_vl;
      wire [8:0]   fifo_seq;
      wire         new_valid;
      wire [127:0] new_flit;
      wire [1:0]   new_vl;
      wire [8:0]   new_seq;
      wire [1:0]   ack_vl;
      wire         ack_nak;
      wire [8:0]   expected;
      wire [8:0]   ack_number;
      wire [7:0]   credit;
      reg  [1:0]   staged_vl;
      reg  [1:0]   kind;
      reg  [1:0]   flit_vl;
      reg  [8:0]   flit_seq;
      reg  [127:0] flit;

      if (k == 0) begin : g_hold
        assign slot_index      = slot;
        assign consumed_staged = 1'b0;
        assign consumed_fifo   = 1'b0;
        assign consumed_new    = 1'b0;
      end else begin : g_advance
        assign slot_index      = (slot == CONTROL_SLOT) ? 5'd0 : slot + 5'd1;
        assign consumed_staged = shown_kind == KIND_STAGED;
        assign consumed_fifo   = shown_kind == KIND_FIFO;
        assign consumed_new    = shown_kind == KIND_NEW;
      end

      // replay sources: staged first flits by VL, then the FIFO
      assign staged_left = staged_ready & ~({3'd0, consumed_staged} << shown_vl);

      always @(*) begin
        if (staged_left[0]) begin
          staged_vl = 2'd0;
        end else if (staged_left[1]) begin
          staged_vl = 2'd1;
        end else if (staged_left[2]) begin
          staged_vl = 2'd2;
        end else begin
          staged_vl = 2'd3;
        end
      end

      assign fifo_valid = consumed_fifo ? (fifo_count == 2'd2) : (fifo_count != 2'd0);
      assign fifo_flit  = consumed_fifo ? fifo_second_flit : fifo_head_flit;
      assign fifo_vl    = consumed_fifo ? fifo_second_vl : fifo_head_vl;
      assign fifo_seq   = consumed_fifo ? fifo_second_sequence : fifo_head_sequence;

      // new flits pause during a replay
      assign new_valid = new_flits_allowed & ~replay_busy & (consumed_new ? second_valid : head_valid);
      assign new_flit  = consumed_new ? second_flit : head_flit;
      assign new_vl    = consumed_new ? second_vl : head_vl;
      assign new_seq   = next_sequence[9 * new_vl +: 9] + {8'd0, consumed_new & (shown_vl == new_vl)};

      always @(*) begin
        if (slot_index == CONTROL_SLOT) begin
          kind     = KIND_NONE;
          flit_vl  = 2'd0;
          flit_seq = 9'd0;
          flit     = {118'd0, 8'd0, link_state};
        end else if (|staged_left) begin
          kind     = KIND_STAGED;
          flit_vl  = staged_vl;
          flit_seq = staged_sequence[9 * staged_vl +: 9];
          flit     = staged_flit[128 * staged_vl +: 128];
        end else if (fifo_valid) begin
          kind     = KIND_FIFO;
          flit_vl  = fifo_vl;
          flit_seq = fifo_seq;
          flit     = fifo_flit;
        end else if (new_valid) begin
          kind     = KIND_NEW;
          flit_vl  = new_vl;
          flit_seq = new_seq;
          flit     = new_flit;
        end else begin
          kind     = KIND_NONE;
          flit_vl  = 2'd0;
          flit_seq = 9'd0;
          flit     = 128'd0;
        end
      end

      // acknowledge and credit fields of VL (slot mod 4)
      assign ack_vl     = slot_index[1:0];
      assign ack_nak    = (slot_index < 5'd4) & nak_pending[ack_vl];
      assign expected   = committed_expected[9 * ack_vl +: 9];
      assign ack_number = ack_nak ? expected : expected - 9'd1;
      assign credit     = credit_advertised[8 * ack_vl +: 8];

      assign candidate_slot[k] = slot_index;
      assign candidate_kind[k] = kind;
      assign candidate_vl[k]   = flit_vl;
      assign candidate_seq[k]  = flit_seq;
      assign candidate_data[k] = (slot_index == CONTROL_SLOT) ?
                                 {32'd0, flit} :
                                 {credit, ack_nak, ack_vl, ack_number, kind != KIND_NONE, flit_vl, flit_seq, flit};
    end
  endgenerate

  // ---------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      pcs_tx_valid   <= 1'b0;
      pcs_tx_sof     <= 1'b0;
      slot           <= 5'd0;
      shown_kind     <= KIND_NONE;
      shown_vl       <= 2'd0;
      shown_sequence <= 9'd0;
    end else if (pull) begin
      pcs_tx_valid   <= 1'b1;
      pcs_tx_sof     <= candidate_slot[1] == 5'd0;
      slot           <= candidate_slot[1];
      shown_kind     <= candidate_kind[1];
      shown_vl       <= candidate_vl[1];
      shown_sequence <= candidate_seq[1];
    end else begin
      pcs_tx_valid   <= 1'b1;
      pcs_tx_sof     <= candidate_slot[0] == 5'd0;
      shown_kind     <= candidate_kind[0];
      shown_vl       <= candidate_vl[0];
      shown_sequence <= candidate_seq[0];
    end
  end

  always @(posedge clk) begin
    if (pull) begin
      pcs_tx_data <= candidate_data[1];
    end else begin
      pcs_tx_data <= candidate_data[0];
    end
  end

  // ---------------------------------------------------------------
  // Codewords sent with a NAK
  // ---------------------------------------------------------------
  reg nak_in_codeword;

  always @(posedge clk) begin
    if (!rst_n) begin
      nak_in_codeword   <= 1'b0;
      nak_codeword_sent <= 1'b0;
    end else if (pull & (slot == CONTROL_SLOT)) begin
      nak_in_codeword   <= 1'b0;
      nak_codeword_sent <= nak_in_codeword;
    end else begin
      nak_codeword_sent <= 1'b0;
      if (pull & (slot < 5'd4) & pcs_tx_data[151]) begin
        nak_in_codeword <= 1'b1;
      end
    end
  end

endmodule
