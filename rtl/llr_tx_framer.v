// ---------------------------------------------------------------
// llr_tx_framer.v  Transmit slots, link tags and control symbol
// ---------------------------------------------------------------

module llr_tx_framer (
  input  wire         clk,
  input  wire         rst_n,

  // pull of the shown slot, and the two candidates for the next cycle
  input  wire         pull,
  output wire         hold_valid,
  output wire         hold_sof,
  output wire [159:0] hold_data,
  output wire         advance_valid,
  output wire         advance_sof,
  output wire [159:0] advance_data,

  // receive-side state for the tags
  input  wire [1:0]   link_state,
  input  wire         new_flits_allowed,
  input  wire         session_clear,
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
  input  wire [35:0]  next_sequence_ahead,

  // slot pulled in the cycle before
  output reg  [1:0]   pulled_kind,
  output reg  [1:0]   pulled_vl,
  output reg  [8:0]   pulled_sequence,

  // counter increment
  output reg          nak_codeword_sent
);

  localparam KIND_NONE    = 2'd0;
  localparam KIND_NEW     = 2'd1;
  localparam KIND_STAGED  = 2'd2;
  localparam KIND_FIFO    = 2'd3;
  localparam CONTROL_SLOT = 5'd16;

`include "llr_params.vh"

  // Codeword interval of a peer decoder with the same P
  localparam GROUPS   = (272 + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  localparam INTERVAL = (GROUPS > 17) ? GROUPS : 17;

  genvar k;

  reg [4:0] slot;
  reg [1:0] shown_kind;
  reg [1:0] shown_vl;
  reg [8:0] shown_sequence;
  reg       shown_nak;

  // ---------------------------------------------------------------
  // Flit sources
  // ---------------------------------------------------------------
  // Sources 0 to 3 are the staged first flits of VL 0 to 3, 4 and 5 the
  // replay FIFO's head and second entry, 6 and 7 the egress queue's.
  localparam SOURCES = 8;

  wire [127:0] source_flit [0:SOURCES-1];
  wire [1:0]   source_vl   [0:SOURCES-1];
  wire [8:0]   source_seq  [0:SOURCES-1];

  genvar i;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_staged_source
      assign source_flit[i] = staged_flit[128 * i +: 128];
      assign source_vl[i]   = i;
      assign source_seq[i]  = staged_sequence[9 * i +: 9];
    end
  endgenerate

  assign source_flit[4] = fifo_head_flit;
  assign source_vl[4]   = fifo_head_vl;
  assign source_seq[4]  = fifo_head_sequence;
  assign source_flit[5] = fifo_second_flit;
  assign source_vl[5]   = fifo_second_vl;
  assign source_seq[5]  = fifo_second_sequence;
  assign source_flit[6] = head_flit;
  assign source_vl[6]   = head_vl;
  assign source_seq[6]  = next_sequence[9 * head_vl +: 9];
  assign source_flit[7] = second_flit;
  assign source_vl[7]   = second_vl;
  assign source_seq[7]  = (second_vl == head_vl) ? next_sequence_ahead[9 * second_vl +: 9] : next_sequence[9 * second_vl +: 9];

  // ---------------------------------------------------------------
  // Candidates: 0 keeps the shown slot, 1 is the slot after a pull
  // ---------------------------------------------------------------
  wire [4:0]   candidate_slot    [0:1];
  wire         candidate_control [0:1];
  wire [7:0]   candidate_select  [0:1];
  wire [1:0]   candidate_kind    [0:1];
  wire [19:0]  candidate_ack     [0:1];
  wire [1:0]   candidate_vl      [0:1];
  wire [8:0]   candidate_seq     [0:1];
  wire [159:0] candidate_data    [0:1];

  generate
    for (k = 0; k < 2; k = k + 1) begin : g_candidate
      wire [4:0]   slot_index;
      wire         consumed_staged;
      wire         consumed_fifo;
      wire         consumed_new;
      wire [3:0]   staged_left;
      wire [3:0]   staged_first;
      wire         fifo_valid;
      wire         new_valid;
      wire         flit_slot;
      wire         take_staged;
      wire         take_fifo;
      wire         take_new;
      wire [1:0]   ack_vl;
      wire         ack_nak;
      wire [8:0]   expected;
      wire [8:0]   ack_number;
      wire [7:0]   credit;
      reg  [127:0] flit;
      reg  [1:0]   flit_vl;
      reg  [8:0]   flit_seq;
      integer      source;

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

      // replay first: staged first flits by VL, then the FIFO
      assign staged_left  = staged_ready & ~({3'd0, consumed_staged} << shown_vl);
      assign staged_first = staged_left & ~{staged_left[2:0], 1'b0} & ~{staged_left[1:0], 2'b0} & ~{staged_left[0], 3'b0};
      assign fifo_valid   = consumed_fifo ? (fifo_count == 2'd2) : (fifo_count != 2'd0);

      // new flits pause during a replay
      assign new_valid    = new_flits_allowed & ~replay_busy & (consumed_new ? second_valid : head_valid);

      // From the cycle after a session clear no slot carries a flit of the
      // old session.
      assign flit_slot    = (slot_index != CONTROL_SLOT) & ~session_clear;
      assign take_staged  = flit_slot & (|staged_left);
      assign take_fifo    = flit_slot & ~(|staged_left) & fifo_valid;
      assign take_new     = flit_slot & ~(|staged_left) & ~fifo_valid & new_valid;

      assign candidate_select[k] = {take_new & consumed_new,
                                    take_new & ~consumed_new,
                                    take_fifo & consumed_fifo,
                                    take_fifo & ~consumed_fifo,
                                    staged_first & {4{take_staged}}};
      assign candidate_kind[k]   = take_staged ? KIND_STAGED :
                                   take_fifo   ? KIND_FIFO :
                                   take_new    ? KIND_NEW :
                                                 KIND_NONE;

      // acknowledge and credit fields of VL (slot mod 4)
      assign ack_vl     = slot_index[1:0];
      assign ack_nak    = (slot_index < 5'd4) & nak_pending[ack_vl];
      assign expected   = committed_expected[9 * ack_vl +: 9];
      assign ack_number = ack_nak ? expected : expected - 9'd1;
      assign credit     = credit_advertised[8 * ack_vl +: 8];

      // one-hot flit multiplexer
      always @(*) begin
        flit     = 128'd0;
        flit_vl  = 2'd0;
        flit_seq = 9'd0;
        for (source = 0; source < SOURCES; source = source + 1) begin
          flit     = flit | (source_flit[source] & {128{candidate_select[k][source]}});
          flit_vl  = flit_vl | (source_vl[source] & {2{candidate_select[k][source]}});
          flit_seq = flit_seq | (source_seq[source] & {9{candidate_select[k][source]}});
        end
      end

      assign candidate_slot[k]    = slot_index;
      assign candidate_control[k] = slot_index == CONTROL_SLOT;
      assign candidate_ack[k]     = {credit, ack_nak, ack_vl, ack_number} & {20{slot_index != CONTROL_SLOT}};
      assign candidate_vl[k]      = flit_vl;
      assign candidate_seq[k]     = flit_seq;
      assign candidate_data[k]    = candidate_control[k] ?
                                    {150'd0, 8'd0, link_state} :
                                    {candidate_ack[k], |candidate_select[k], flit_vl, flit_seq, flit};
    end
  endgenerate

  assign hold_sof     = candidate_slot[0] == 5'd0;
  assign hold_data    = candidate_data[0];
  assign advance_sof  = candidate_slot[1] == 5'd0;
  assign advance_data = candidate_data[1];

  // ---------------------------------------------------------------
  // Shown slot
  // ---------------------------------------------------------------
  // The slot on the PCS output registers of the partition, which take
  // the advance candidate on a pull and the hold candidate otherwise.
  always @(posedge clk) begin
    if (!rst_n) begin
      slot           <= 5'd0;
      shown_kind     <= KIND_NONE;
      shown_vl       <= 2'd0;
      shown_sequence <= 9'd0;
      shown_nak      <= 1'b0;
    end else if (pull) begin
      slot           <= candidate_slot[1];
      shown_kind     <= candidate_kind[1];
      shown_vl       <= candidate_vl[1];
      shown_sequence <= candidate_seq[1];
      shown_nak      <= candidate_ack[1][11];
    end else begin
      shown_kind     <= candidate_kind[0];
      shown_vl       <= candidate_vl[0];
      shown_sequence <= candidate_seq[0];
      shown_nak      <= candidate_ack[0][11];
    end
  end

  // ---------------------------------------------------------------
  // Codeword spacing
  // ---------------------------------------------------------------
  // Slot 0 is shown as not valid until INTERVAL cycles have passed since
  // the last pulled sof, so that a peer decoder of the same P never sees
  // codewords closer than it takes them. At 17 cycles the 17 slots of a
  // codeword already keep that spacing, and no logic is built.
  generate
    if (INTERVAL > 17) begin : g_spacing
      localparam [4:0] LAST_AGE = INTERVAL[4:0] - 5'd1;

      // Cycles since the last sof pull, held at LAST_AGE
      reg  [4:0] sof_age;
      wire       spaced;

      assign spaced = sof_age == LAST_AGE;

      always @(posedge clk) begin
        if (!rst_n) begin
          sof_age <= LAST_AGE;
        end else if (pull & (slot == 5'd0)) begin
          sof_age <= 5'd1;
        end else if (~spaced) begin
          sof_age <= sof_age + 5'd1;
        end
      end

      assign hold_valid    = ~hold_sof | spaced;
      assign advance_valid = ~advance_sof | spaced;
    end else begin : g_no_spacing
      assign hold_valid    = 1'b1;
      assign advance_valid = 1'b1;
    end
  endgenerate

  // ---------------------------------------------------------------
  // Pulled slot, acted on in the next cycle
  // ---------------------------------------------------------------
  // The late pull input only selects the next slot; queues, pointers and
  // the replay banks see the pulled slot one cycle later, and the views
  // they offer already leave it out. A slot pulled as a session clears
  // counts for neither session.
  reg pulled;
  reg pulled_nak;
  reg pulled_control;

  always @(posedge clk) begin
    if (!rst_n) begin
      pulled          <= 1'b0;
      pulled_kind     <= KIND_NONE;
      pulled_vl       <= 2'd0;
      pulled_sequence <= 9'd0;
      pulled_nak      <= 1'b0;
      pulled_control  <= 1'b0;
    end else begin
      pulled          <= pull;
      pulled_kind     <= (pull & ~session_clear) ? shown_kind : KIND_NONE;
      pulled_vl       <= shown_vl;
      pulled_sequence <= shown_sequence;
      pulled_nak      <= shown_nak & (slot < 5'd4);
      pulled_control  <= slot == CONTROL_SLOT;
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
    end else if (pulled & pulled_control) begin
      nak_in_codeword   <= 1'b0;
      nak_codeword_sent <= nak_in_codeword;
    end else begin
      nak_codeword_sent <= 1'b0;
      if (pulled & pulled_nak) begin
        nak_in_codeword <= 1'b1;
      end
    end
  end

endmodule
