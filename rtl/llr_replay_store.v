// ---------------------------------------------------------------
// llr_replay_store.v  Replay banks, staging and replay pointers
// ---------------------------------------------------------------

module llr_replay_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // received groups
  input  wire         dec_valid,
  input  wire [4:0]   dec_index,
  input  wire [31:0]  dec_tag,

  // acceptance
  input  wire         tag_apply,
  input  wire         session_clear,

  // replay hold setting
  input  wire [10:0]  replay_hold,

  // slot pulled in the cycle before
  input  wire [1:0]   pulled_kind,
  input  wire [1:0]   pulled_vl,
  input  wire [8:0]   pulled_sequence,
  input  wire [127:0] pulled_flit,

  // pointers, counting a pulled new flit
  output wire [35:0]  next_sequence,
  output wire [35:0]  next_sequence_ahead,
  output wire [35:0]  window_used,

  // replay candidates, without a pulled flit
  output wire [3:0]   staged_ready,
  output wire [511:0] staged_flit,
  output wire [35:0]  staged_sequence,
  output wire [1:0]   fifo_count,
  output wire [127:0] fifo_head_flit,
  output wire [1:0]   fifo_head_vl,
  output wire [8:0]   fifo_head_sequence,
  output wire [127:0] fifo_second_flit,
  output wire [1:0]   fifo_second_vl,
  output wire [8:0]   fifo_second_sequence,
  output wire         replay_busy,

  // counter increments
  output reg  [3:0]   ack_dropped_count,
  output reg  [2:0]   nak_accepted_count,
  output reg  [2:0]   nak_ignored_count
);

  localparam KIND_NEW    = 2'd1;
  localparam KIND_STAGED = 2'd2;
  localparam KIND_FIFO   = 2'd3;

  genvar v;

  // ---------------------------------------------------------------
  // Decoded slot
  // ---------------------------------------------------------------
  wire       slot_valid;
  wire       codeword_start;
  wire       tag_is_nak;
  wire [8:0] tag_number;

  assign slot_valid     = dec_valid & (dec_index < 5'd16);
  assign codeword_start = dec_valid & (dec_index == 5'd0);
  assign tag_is_nak     = dec_tag[23];
  assign tag_number     = dec_tag[20:12];

  // ---------------------------------------------------------------
  // Per-VL state
  // ---------------------------------------------------------------
  reg [8:0] next_seq      [0:3];
  reg [8:0] ack_ptr       [0:3];
  reg       ack_seen      [0:3];
  reg [8:0] ack_number    [0:3];
  reg       nak_seen      [0:3];
  reg [8:0] nak_number    [0:3];
  reg [8:0] nak_snapshot  [0:3];
  reg       stage_pending [0:3];
  reg       stage_loaded  [0:3];
  reg       pre_ack_valid [0:3];
  reg       pre_nak_valid [0:3];
  reg       pre_nak_go    [0:3];
  reg       stage_send    [0:3];
  reg [8:0] send_seq      [0:3];
  reg       replay_active [0:3];
  reg [8:0] replay_next   [0:3];

  wire [8:0]  unwritten    [0:3];
  wire [8:0]  next_after   [0:3];
  wire [3:0]  stage_read;
  wire [3:0]  stage_cancel;
  wire [3:0]  start_now;
  wire [3:0]  ack_drop;
  wire [3:0]  nak_drop;
  wire [3:0]  nak_accept;
  wire [3:0]  nak_ignore;
  wire [3:0]  replay_left;
  wire [3:0]  staged_pull;
  wire [3:0]  new_pull;
  wire [3:0]  fifo_pull;
  wire [63:0] read_low     [0:3];
  wire [63:0] read_high    [0:3];
  wire [35:0] ack_offsets;
  wire [35:0] nak_offsets;
  wire [3:0]  ack_in_window;
  wire [3:0]  nak_in_window;
  wire [3:0]  nak_held;

  reg  [1:0] count;
  wire       flush;
  wire       fifo_pop;

  assign fifo_pop = (pulled_kind == KIND_FIFO) & (count != 2'd0);

  // ---------------------------------------------------------------
  // Bank access: staging read, write buffer, new write, replay read
  // ---------------------------------------------------------------
  reg         buffer_valid;
  reg [1:0]   buffer_vl;
  reg [8:0]   buffer_seq;
  reg [127:0] buffer_flit;

  reg       read_sync;
  reg [1:0] read_vl;
  reg [8:0] read_ptr;
  reg       inflight_valid;
  reg [1:0] inflight_vl;
  reg [8:0] inflight_seq;

  wire [3:0] buffer_write;
  wire [3:0] direct_want;
  wire [3:0] direct_write;
  wire [3:0] replay_read;
  wire [3:0] bank_free;
  wire       direct_blocked;
  wire       buffer_load;
  wire       read_issue;
  wire       read_room;

  generate
    for (v = 0; v < 4; v = v + 1) begin : g_bank
      wire         bank_enable;
      wire         bank_write;
      wire [7:0]   bank_address;
      wire [127:0] bank_data;

      assign stage_read[v]   = slot_valid & (dec_index == v) & tag_is_nak;
      assign buffer_write[v] = buffer_valid & (buffer_vl == v) & ~stage_read[v];
      assign direct_want[v]  = (pulled_kind == KIND_NEW) & (pulled_vl == v);
      assign direct_write[v] = direct_want[v] & ~stage_read[v] & ~buffer_write[v];
      assign bank_free[v]    = ~stage_read[v] & ~buffer_write[v] & ~direct_want[v];
      assign replay_read[v]  = read_issue & (read_vl == v);

      assign bank_enable  = stage_read[v] | buffer_write[v] | direct_write[v] | replay_read[v];
      assign bank_write   = buffer_write[v] | direct_write[v];
      assign bank_address = stage_read[v]   ? tag_number[7:0] :
                            buffer_write[v] ? buffer_seq[7:0] :
                            direct_write[v] ? pulled_sequence[7:0] :
                                              read_ptr[7:0];
      assign bank_data    = buffer_write[v] ? buffer_flit : pulled_flit;

      llr_ram_256x64 u_low (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_data[63:0]),
        .read_data  (read_low[v])
      );

      llr_ram_256x64 u_high (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_data[127:64]),
        .read_data  (read_high[v])
      );
    end
  endgenerate

  // A new flit whose bank is taken waits one cycle in the buffer. The
  // buffer drains in the cycle it is refilled, so one entry is enough.
  assign direct_blocked = |(direct_want & ~direct_write);
  assign buffer_load    = direct_blocked;

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_vl    <= 2'd0;
      buffer_seq   <= 9'd0;
    end else if (session_clear) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
      buffer_vl    <= pulled_vl;
      buffer_seq   <= pulled_sequence;
    end else if (|buffer_write) begin
      buffer_valid <= 1'b0;
    end
  end

  wire buffer_clk;

  llr_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_load),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    buffer_flit <= pulled_flit;
  end

  // ---------------------------------------------------------------
  // Received acknowledges, staging reads and window checks
  // ---------------------------------------------------------------
  wire [511:0] staging_data;

  generate
    for (v = 0; v < 4; v = v + 1) begin : g_vl
      wire [8:0]   ack_low;
      wire [8:0]   used;
      wire [8:0]   ack_offset;
      wire [8:0]   nak_offset;
      wire [8:0]   stage_offset;
      wire         nak_valid;
      wire         ack_past_nak;
      wire         slot_here;
      wire [8:0]   unwritten_here;
      wire [8:0]   next_seq_next;
      wire [8:0]   ack_ptr_next;
      reg  [8:0]   next_seq_one;
      reg  [8:0]   next_seq_two;
      reg  [8:0]   used_count;
      wire         stage_enable;
      wire         stage_clk;
      reg  [127:0] staging;

      assign slot_here = slot_valid & (dec_index[1:0] == v);

      // Lowest number of the VL not yet in its bank: a flit waits in the
      // buffer, or was pulled in the cycle before and is not written while
      // the staging read holds the bank.
      assign unwritten_here = (buffer_valid & (buffer_vl == v)) ? buffer_seq : next_seq[v];
      assign unwritten[v]   = unwritten_here;

      // acknowledge captures of the codeword
      always @(posedge clk) begin
        if (!rst_n) begin
          ack_seen[v]   <= 1'b0;
          ack_number[v] <= 9'd0;
        end else if (slot_here & ~tag_is_nak) begin
          ack_seen[v]   <= 1'b1;
          ack_number[v] <= tag_number;
        end else if (codeword_start) begin
          ack_seen[v]   <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          nak_seen[v]     <= 1'b0;
          nak_number[v]   <= 9'd0;
          nak_snapshot[v] <= 9'd0;
        end else if (stage_read[v]) begin
          nak_seen[v]     <= 1'b1;
          nak_number[v]   <= tag_number;
          nak_snapshot[v] <= unwritten[v];
        end else if (codeword_start) begin
          nak_seen[v]     <= 1'b0;
        end
      end

      // A staging read may land while the staged flit of the codeword
      // before still waits for its slot. With the same number the data is
      // the same; with another number that staged flit is dropped, since
      // the peer's newer NAK shows it holds that flit already.
      assign stage_enable = stage_pending[v];
      assign stage_cancel[v] = stage_pending[v] & stage_send[v] & (nak_number[v] != send_seq[v]);

      always @(posedge clk) begin
        if (!rst_n) begin
          stage_pending[v] <= 1'b0;
          stage_loaded[v]  <= 1'b0;
        end else begin
          stage_pending[v] <= stage_read[v];
          if (stage_pending[v]) begin
            stage_loaded[v] <= 1'b1;
          end else if (codeword_start) begin
            stage_loaded[v] <= 1'b0;
          end
        end
      end

      llr_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_enable),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always @(posedge stage_clk) begin
        staging <= {read_high[v], read_low[v]};
      end

      assign staging_data[128 * v +: 128] = staging;

      // window checks, one cycle ahead of acceptance
      assign used         = used_count;
      assign ack_low      = ack_ptr[v] - 9'd1;
      assign ack_offset   = ack_number[v] - ack_low;
      assign nak_offset   = nak_number[v] - ack_ptr[v];
      assign stage_offset = nak_snapshot[v] - ack_ptr[v];
      assign nak_valid    = nak_seen[v] & (nak_offset <= used);

      // A valid NAK of the codeword moves the pointer to its n before the
      // ACK is applied, so the ACK's window starts at n - 1, which lies at
      // nak_offset from the window start used here.
      assign ack_past_nak = ~nak_valid | (ack_offset >= nak_offset);

      always @(posedge clk) begin
        if (!rst_n) begin
          pre_ack_valid[v] <= 1'b0;
          pre_nak_valid[v] <= 1'b0;
          pre_nak_go[v]    <= 1'b0;
        end else begin
          pre_ack_valid[v] <= ack_seen[v] & (ack_offset <= used) & ack_past_nak;
          pre_nak_valid[v] <= nak_valid;
          pre_nak_go[v]    <= nak_valid & stage_loaded[v] & (nak_offset < stage_offset) & ~nak_held[v];
        end
      end

      assign start_now[v]  = tag_apply & pre_nak_go[v];
      assign ack_drop[v]   = ack_seen[v] & ~pre_ack_valid[v];
      assign nak_drop[v]   = nak_seen[v] & ~pre_nak_valid[v];
      assign nak_accept[v] = pre_nak_go[v];
      assign nak_ignore[v] = pre_nak_valid[v] & ~pre_nak_go[v];

      assign ack_offsets[9 * v +: 9] = ack_offset;
      assign nak_offsets[9 * v +: 9] = nak_offset;
      assign ack_in_window[v]        = pre_ack_valid[v];
      assign nak_in_window[v]        = pre_nak_valid[v];

      assign window_used[9 * v +: 9]         = used;
      assign next_sequence[9 * v +: 9]       = next_after[v];
      assign next_sequence_ahead[9 * v +: 9] = new_pull[v] ? next_seq_two : next_seq_one;

      // ack pointer and next sequence number
      assign new_pull[v]    = (pulled_kind == KIND_NEW) & (pulled_vl == v);
      assign staged_pull[v] = (pulled_kind == KIND_STAGED) & (pulled_vl == v) & stage_send[v];
      assign fifo_pull[v]   = fifo_pop & (pulled_vl == v);

      // The window in use and the next numbers one and two ahead are kept
      // in registers of their own, off the paths into the ready and the
      // slot multiplexer.
      assign next_seq_next = session_clear ? 9'd0 : next_after[v];
      assign ack_ptr_next  = session_clear                ? 9'd0 :
                             (tag_apply & pre_ack_valid[v]) ? ack_number[v] + 9'd1 :
                             (tag_apply & pre_nak_valid[v]) ? nak_number[v] :
                                                              ack_ptr[v];

      always @(posedge clk) begin
        if (!rst_n) begin
          next_seq[v]  <= 9'd0;
          next_seq_one <= 9'd1;
          next_seq_two <= 9'd2;
          ack_ptr[v]   <= 9'd0;
          used_count   <= 9'd0;
        end else begin
          next_seq[v]  <= next_seq_next;
          next_seq_one <= next_seq_next + 9'd1;
          next_seq_two <= next_seq_next + 9'd2;
          ack_ptr[v]   <= ack_ptr_next;
          used_count   <= next_seq_next - ack_ptr_next;
        end
      end

      // replay of this VL
      assign next_after[v]  = new_pull[v] ? next_seq_one : next_seq[v];
      assign replay_left[v] = replay_active[v] & (replay_next[v] != next_after[v]);

      always @(posedge clk) begin
        if (!rst_n) begin
          stage_send[v]    <= 1'b0;
          send_seq[v]      <= 9'd0;
          replay_active[v] <= 1'b0;
          replay_next[v]   <= 9'd0;
        end else if (session_clear) begin
          stage_send[v]    <= 1'b0;
          replay_active[v] <= 1'b0;
          replay_next[v]   <= 9'd0;
        end else if (start_now[v]) begin
          stage_send[v]    <= 1'b1;
          send_seq[v]      <= nak_number[v];
          replay_active[v] <= 1'b1;
          replay_next[v]   <= nak_number[v] + 9'd1;
        end else begin
          if (staged_pull[v] | stage_cancel[v]) begin
            stage_send[v] <= 1'b0;
          end
          if (fifo_pull[v]) begin
            replay_next[v] <= pulled_sequence + 9'd1;
          end else if (~replay_left[v]) begin
            replay_active[v] <= 1'b0;
          end
        end
      end

      assign staged_ready[v]            = (stage_send[v] & ~staged_pull[v]) | start_now[v];
      assign staged_sequence[9 * v +: 9] = start_now[v] ? nak_number[v] : send_seq[v];
    end
  endgenerate

  assign staged_flit = staging_data;

  // ---------------------------------------------------------------
  // Replay hold
  // ---------------------------------------------------------------
  // A NAK that names the ack pointer while its VL's hold runs repeats the
  // NAK of the replay in progress. It is ignored through pre_nak_go, one
  // cycle ahead of acceptance, so the acceptance loop is unchanged.
  llr_replay_hold u_hold (
    .clk           (clk),
    .rst_n         (rst_n),
    .replay_hold   (replay_hold),
    .tag_apply     (tag_apply),
    .session_clear (session_clear),
    .replay_start  (start_now),
    .ack_offset    (ack_offsets),
    .nak_offset    (nak_offsets),
    .ack_in_window (ack_in_window),
    .nak_in_window (nak_in_window),
    .first_pull    (staged_pull),
    .first_cancel  (stage_cancel),
    .nak_held      (nak_held)
  );

  // ---------------------------------------------------------------
  // Replay reads, one VL to its end, then the lowest VL left
  // ---------------------------------------------------------------
  reg [1:0] current_vl;
  reg       current_valid;

  always @(*) begin
    current_valid = 1'b1;
    if (replay_left[0]) begin
      current_vl = 2'd0;
    end else if (replay_left[1]) begin
      current_vl = 2'd1;
    end else if (replay_left[2]) begin
      current_vl = 2'd2;
    end else if (replay_left[3]) begin
      current_vl = 2'd3;
    end else begin
      current_vl    = 2'd0;
      current_valid = 1'b0;
    end
  end

  // A restart of the VL being read drops what was read ahead of it.
  assign flush      = session_clear | (read_sync & start_now[read_vl]);
  assign read_room  = ({1'b0, count} + {2'd0, inflight_valid}) < 3'd2;
  assign read_issue = read_sync & replay_left[read_vl] &
                      (read_ptr != next_after[read_vl]) & read_room &
                      bank_free[read_vl] & ~flush;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_sync <= 1'b0;
      read_vl   <= 2'd0;
      read_ptr  <= 9'd0;
    end else if (flush) begin
      read_sync <= 1'b0;
    end else if (~read_sync) begin
      // A restart of the chosen VL in this cycle moves its replay pointer,
      // so the reader waits one cycle and starts from the new one.
      read_sync <= current_valid & ~start_now[current_vl];
      read_vl   <= current_vl;
      read_ptr  <= replay_next[current_vl];
    end else if (~replay_left[read_vl]) begin
      read_sync <= 1'b0;
    end else if (read_issue) begin
      read_ptr  <= read_ptr + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      inflight_valid <= 1'b0;
      inflight_vl    <= 2'd0;
      inflight_seq   <= 9'd0;
    end else begin
      inflight_valid <= read_issue;
      inflight_vl    <= read_vl;
      inflight_seq   <= read_ptr;
    end
  end

  // ---------------------------------------------------------------
  // Replay FIFO, two entries, head first
  // ---------------------------------------------------------------
  reg [1:0]   head_vl;
  reg [8:0]   head_seq;
  reg [1:0]   second_vl;
  reg [8:0]   second_seq;
  reg [127:0] head_flit;
  reg [127:0] second_flit;
  reg [127:0] read_flit;

  wire push;
  wire head_from_read;
  wire head_from_second;
  wire second_from_read;
  wire head_clk;
  wire second_clk;

  always @(*) begin
    case (inflight_vl)
      2'd0:    read_flit = {read_high[0], read_low[0]};
      2'd1:    read_flit = {read_high[1], read_low[1]};
      2'd2:    read_flit = {read_high[2], read_low[2]};
      default: read_flit = {read_high[3], read_low[3]};
    endcase
  end

  assign push             = inflight_valid & ~flush;
  assign head_from_second = fifo_pop & (count == 2'd2);
  assign head_from_read   = push & ((count == 2'd0) | ((count == 2'd1) & fifo_pop));
  assign second_from_read = push & ~head_from_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      count      <= 2'd0;
      head_vl    <= 2'd0;
      head_seq   <= 9'd0;
      second_vl  <= 2'd0;
      second_seq <= 9'd0;
    end else begin
      if (flush) begin
        count <= 2'd0;
      end else begin
        count <= count - {1'b0, fifo_pop} + {1'b0, push};
      end
      if (head_from_second) begin
        head_vl  <= second_vl;
        head_seq <= second_seq;
      end else if (head_from_read) begin
        head_vl  <= inflight_vl;
        head_seq <= inflight_seq;
      end
      if (second_from_read) begin
        second_vl  <= inflight_vl;
        second_seq <= inflight_seq;
      end
    end
  end

  llr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_from_second | head_from_read),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  llr_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_from_read),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always @(posedge head_clk) begin
    if (head_from_second) begin
      head_flit <= second_flit;
    end else begin
      head_flit <= read_flit;
    end
  end

  always @(posedge second_clk) begin
    second_flit <= read_flit;
  end

  assign fifo_count           = count - {1'b0, fifo_pop};
  assign fifo_head_flit       = fifo_pop ? second_flit : head_flit;
  assign fifo_head_vl         = fifo_pop ? second_vl : head_vl;
  assign fifo_head_sequence   = fifo_pop ? second_seq : head_seq;
  assign fifo_second_flit     = second_flit;
  assign fifo_second_vl       = second_vl;
  assign fifo_second_sequence = second_seq;

  assign replay_busy = stage_send[0] | stage_send[1] | stage_send[2] | stage_send[3] | (|start_now) |
                       replay_active[0] | replay_active[1] | replay_active[2] | replay_active[3] |
                       (count != 2'd0) | inflight_valid;

  // ---------------------------------------------------------------
  // Counter increments
  // ---------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_dropped_count  <= 4'd0;
      nak_accepted_count <= 3'd0;
      nak_ignored_count  <= 3'd0;
    end else if (tag_apply) begin
      ack_dropped_count  <= {3'd0, ack_drop[0]} + {3'd0, ack_drop[1]} + {3'd0, ack_drop[2]} + {3'd0, ack_drop[3]} +
                            {3'd0, nak_drop[0]} + {3'd0, nak_drop[1]} + {3'd0, nak_drop[2]} + {3'd0, nak_drop[3]};
      nak_accepted_count <= {2'd0, nak_accept[0]} + {2'd0, nak_accept[1]} + {2'd0, nak_accept[2]} + {2'd0, nak_accept[3]};
      nak_ignored_count  <= {2'd0, nak_ignore[0]} + {2'd0, nak_ignore[1]} + {2'd0, nak_ignore[2]} + {2'd0, nak_ignore[3]};
    end else begin
      ack_dropped_count  <= 4'd0;
      nak_accepted_count <= 3'd0;
      nak_ignored_count  <= 3'd0;
    end
  end

endmodule
