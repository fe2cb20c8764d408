// ---------------------------------------------------------------
// llr_tb_peer.svh  Far end of one link and its PCS
// ---------------------------------------------------------------

typedef class llr_crossbar_port;

// ---------------------------------------------------------------
// One codeword sent toward the port
// ---------------------------------------------------------------
class llr_sent_codeword;
  longint           sof;
  int               outcome;
  int               error_count;
  int               control;
  bit               dropped;
  bit               resolved;
  bit               counted;
  bit               lost;
  llr_sent_codeword previous;
  bit               slot_valid[16];
  int               slot_lane[16];
  int               slot_seq[16];
  int               slot_index[16];
  logic [127:0]     slot_flit[16];
  bit [3:0]         nak_mask;
  int               nak_seq[4];

  function new();
    dropped  = 0;
    resolved = 0;
    counted  = 0;
    lost     = 0;
    previous = null;
    nak_mask = 0;
    for (int s = 0; s < 16; s++)
      slot_valid[s] = 0;
  endfunction

  // Failure known from the decoder or a dropped beat
  function bit failed_at_source();
    return outcome == OUTCOME_FAILED || dropped;
  endfunction

  // Checks started before the previous codeword's rollback landed
  function bit rollback_victim();
    if (previous == null)
      return 0;
    return sof - previous.sof <= ACCEPT_OFFSET - 40 && previous.failed_at_source() && !previous.lost;
  endfunction

  function bit must_fail();
    return failed_at_source() || rollback_victim();
  endfunction
endclass

// ---------------------------------------------------------------
// Accepted NAK waiting for its first replayed flit
// ---------------------------------------------------------------
class llr_nak_watch;
  longint accept_cycle;
  longint sof;
  bit [3:0] lanes;
  int       seq[4];
endclass

// ---------------------------------------------------------------
// One cycle on the PCS and channel, either way
// ---------------------------------------------------------------
class llr_line_beat;
  longint           arrival;
  bit               valid;
  bit               sof;
  int               slot;
  logic [159:0]     data;
  llr_sent_codeword record;
endclass

// ---------------------------------------------------------------
// Link peer
// ---------------------------------------------------------------
class llr_link_peer;
  int               port;
  llr_rs_code       code;
  llr_tb_random     random;
  llr_tb_report     report;
  llr_crossbar_port crossbar;

  // Codewords toward the port
  bit       enable;
  longint   quiet_from;
  longint   quiet_until;
  int       interval;
  int       interval_jitter;
  bit [3:0] lane_mask;
  int       fill_percent;
  int       correctable_percent;
  int       uncorrectable_percent;
  bit       corrupt_tags;
  bit       inject_enable;
  int       pattern_queue[$];
  bit       hold_new;
  int       new_budget;
  longint   last_sof_sent;

  // PCS and channel, cycles each way
  int           link_latency;
  llr_line_beat downlink[$];
  llr_line_beat uplink[$];
  int           suppress_left;
  longint       ignore_until;

  // Codewords from the port
  int       loss_percent;
  int       losses_due;
  bit       ack_freeze;
  bit [3:0] starve_mask;
  int       starve_grace[4];
  int       window[4];
  int       return_delay;
  bit       pull_enable;
  int       pull_idle_percent;
  int       pull_pause_percent;
  int       pause_left;
  bit       worst_pull;

  // Decoder patterns from the pattern file
  int       pattern_count;
  int       pattern_errors[$];
  int       pattern_outcome[$];
  int       pattern_index[$][$];
  int       pattern_value[$][$];

  // Link state
  int       state;
  longint   hold_until;
  int       sessions;
  int       dut_control;
  int       pulled_control;
  longint   up_cycle;

  // Transmit side toward the port
  bit [8:0] next_seq[4];
  bit [8:0] ack_ptr[4];
  bit [8:0] replay_ptr[4];
  bit       replaying[4];
  int       index_of_seq[4][512];
  int       next_index[4];
  bit [7:0] dut_credit_total[4];
  bit       credit_known[4];
  int       dut_window;
  bit [7:0] new_sent[4];
  int       lost_low[4];
  int       lost_high[4];
  int       session_new[4];

  // Codeword being sent
  logic [159:0] frame[17];
  int       frame_slot;
  longint   next_sof;

  // Codewords sent, newest last
  llr_sent_codeword history[$];
  llr_sent_codeword last_sent;

  // Receive side from the port
  bit [8:0] expected[4];
  bit       nak_pending[4];
  bit [8:0] nak_number[4];
  bit [8:0] frozen_expected[4];
  bit [7:0] grant_total[4];
  int       granted_session[4];
  int       received_session[4];
  longint   credit_due[4][$];
  int       starved_credits[4];
  int       rx_index[4];
  int       egress_offered[4];
  int       rx_skip_limit[4];
  int       rx_index_of_seq[4][512];
  logic [159:0] rx_frame[17];
  logic [159:0] far_frame[17];
  int       rx_slot;
  bit       rx_synchronized;

  // Pull model and transmit observation
  bit       ready_driven;
  bit       last_idle;
  longint   long_pause_at;
  int       shown_slot;
  longint   pull_targets[$];
  bit [8:0] dut_next_seq[4];
  longint   new_pull_cycle[4][512];
  logic [127:0] sent_flit[4][512];
  bit       sent_known[4][512];
  longint   last_sof_pulled;
  llr_nak_watch watches[$];

  // Replay order: staged first flits by VL, then the rest of each VL
  bit       staged_due[4];
  bit       staged_maybe[4];
  bit [8:0] staged_seq[4];
  longint   staged_accept[4];
  longint   staged_pulled_at[4];
  bit [8:0] staged_pulled_seq[4];
  bit       replay_known[4];
  bit       replay_on[4];
  bit [8:0] replay_next[4];

  // Link state of the port from the codewords it accepted
  int       model_state;
  int       model_previous;
  longint   model_change;
  longint   last_accept;

  // Measurements
  int       codewords_sent;
  int       codewords_received;
  int       codewords_lost;
  int       flits_received;
  int       flit_slots_pulled;
  int       flits_pulled;
  int       duplicates_received;
  int       naks_sent_good;
  bit       watch_enable;
  int       tally_clean;
  int       tally_corrected;
  int       tally_failed;
  int       tally_dropped;
  int       dut_nak_codewords;
  int       replays_seen;
  int       replay_latency_max;
  int       replay_latency_count;
  int       replays_checked;
  int       replays_lane[4];
  int       measure_lanes_flits[4];
  longint   count_from;
  longint   reset_start;
  longint   measure_from;
  longint   measure_to;
  longint   measure_first;
  longint   measure_last;
  int       measure_count;

  function new(int port_number, llr_rs_code code_handle, llr_tb_report report_handle, longint seed);
    port     = port_number;
    code     = code_handle;
    report   = report_handle;
    random   = new(seed * 131 + port_number * 7919 + 17);
    crossbar = null;

    enable                = 0;
    quiet_from            = 0;
    quiet_until           = 0;
    interval              = 17;
    interval_jitter       = 0;
    lane_mask             = 4'hF;
    fill_percent          = 100;
    correctable_percent   = 0;
    uncorrectable_percent = 0;
    corrupt_tags          = 0;
    inject_enable         = 0;
    hold_new              = 0;
    new_budget            = -1;
    last_sof_sent         = -1000;
    link_latency          = 0;
    suppress_left         = 0;
    ignore_until          = 0;

    loss_percent       = 0;
    losses_due         = 0;
    ack_freeze         = 0;
    starve_mask        = 0;
    return_delay       = 8;
    pull_enable        = 1;
    pull_idle_percent  = 30;
    pull_pause_percent = 0;
    pause_left         = 0;
    worst_pull         = 1;
    for (int v = 0; v < 4; v++) begin
      window[v]       = 128;
      starve_grace[v] = 0;
    end

    pattern_count  = 0;
    dut_window     = 128;
    state          = LINK_INIT;
    hold_until     = 0;
    sessions       = 0;
    dut_control    = LINK_INIT;
    pulled_control = LINK_INIT;
    up_cycle       = 0;
    model_state    = -1;
    model_previous = -1;
    model_change   = -1000;
    last_accept    = -1000;
    frame_slot     = -1;
    next_sof       = 0;
    last_sent      = null;
    for (int v = 0; v < 4; v++) begin
      next_index[v]    = 0;
      rx_index[v]      = 0;
      rx_skip_limit[v] = -1;
      egress_offered[v] = 0;
      lost_low[v]      = 0;
      lost_high[v]     = -1;
    end
    clear_session();

    rx_slot         = 0;
    rx_synchronized = 0;
    ready_driven    = 0;
    last_idle       = 0;
    long_pause_at   = -1000;
    shown_slot      = 0;
    last_sof_pulled = -1000;

    codewords_sent       = 0;
    codewords_received   = 0;
    codewords_lost       = 0;
    flits_received       = 0;
    flit_slots_pulled    = 0;
    flits_pulled         = 0;
    duplicates_received  = 0;
    naks_sent_good       = 0;
    watch_enable         = 1;
    tally_clean          = 0;
    tally_corrected      = 0;
    tally_failed         = 0;
    tally_dropped        = 0;
    dut_nak_codewords    = 0;
    replays_seen         = 0;
    replay_latency_max   = 0;
    replay_latency_count = 0;
    replays_checked      = 0;
    count_from           = 0;
    reset_start          = -1000;
    measure_from         = 0;
    measure_to           = 0;
    measure_first        = 0;
    measure_last         = 0;
    measure_count        = 0;
    for (int v = 0; v < 4; v++) begin
      measure_lanes_flits[v] = 0;
      replays_lane[v]        = 0;
    end
  endfunction

  // ---------------------------------------------------------------
  // Session
  // ---------------------------------------------------------------
  function void clear_session();
    for (int v = 0; v < 4; v++) begin
      // Flits not acknowledged are given up: the port may never deliver them
      if (ack_ptr[v] != next_seq[v] && sessions > 0) begin
        lost_low[v]  = index_of_seq[v][ack_ptr[v]];
        lost_high[v] = next_index[v] - 1;
      end
      next_seq[v]         = 0;
      ack_ptr[v]          = 0;
      replay_ptr[v]       = 0;
      replaying[v]        = 0;
      dut_credit_total[v] = 0;
      credit_known[v]     = 0;
      new_sent[v]         = 0;
      session_new[v]      = 0;
      expected[v]         = 0;
      nak_pending[v]      = 0;
      nak_number[v]       = 0;
      frozen_expected[v]  = 0;
      grant_total[v]      = 8'(window[v]);
      granted_session[v]  = window[v];
      received_session[v] = 0;
      credit_due[v].delete();
      starved_credits[v]  = 0;
      dut_next_seq[v]     = 0;
      staged_due[v]       = 0;
      staged_maybe[v]     = 0;
      staged_pulled_at[v] = -1000;
      replay_known[v]     = 0;
      replay_on[v]        = 0;
      for (int s = 0; s < 512; s++) begin
        new_pull_cycle[v][s] = -1000;
        sent_known[v][s]     = 0;
      end
    end
    watches.delete();
    pull_targets.delete();
    sessions++;
  endfunction

  // Correctable errors on the acknowledge and credit fields that count:
  // the tags of slots 0 to 3 (NAKs) and 12 to 15 (last of each VL)
  function void add_field_errors(ref int symbols[SYMBOLS], input int count);
    int positions[$];
    int position;
    int group;
    while (positions.size() < count) begin
      group    = random.below(8);
      group    = group < 4 ? group : group + 8;
      position = 16 * group + 13 + random.below(3);
      if (!(position inside {positions}))
        positions.push_back(position);
    end
    foreach (positions[i])
      symbols[positions[i]] = symbols[positions[i]] ^ (1 + random.below(1023));
  endfunction

  function void schedule_field_errors(int count);
    for (int k = 0; k < count; k++)
      pattern_queue.push_back(-4);
  endfunction

  // A pattern of the file, then a clean codeword
  function void schedule_pattern(int pattern);
    pattern_queue.push_back(pattern);
    pattern_queue.push_back(-1);
  endfunction

  // Clean codewords, then an uncorrectable one
  function void schedule_failure(int clean);
    for (int k = 0; k < clean; k++)
      pattern_queue.push_back(-1);
    pattern_queue.push_back(-2);
  endfunction

  // Restart of this end, as after its reset: a new session from INIT.
  // Like the port, it ignores what it receives for one round trip of the bench's link,
  // so that no codeword sent before the peer saw the restart is taken for the new session.
  function void restart(longint cycle);
    clear_session();
    state      = LINK_INIT;
    up_cycle   = 0;
    hold_until = cycle + RESTART_HOLD + 2 * link_latency;
  endfunction

  function void reset_tallies();
    tally_clean       = 0;
    tally_corrected   = 0;
    tally_failed      = 0;
    tally_dropped     = 0;
    naks_sent_good    = 0;
    dut_nak_codewords = 0;
  endfunction

  // The port was reset: its flits in flight and its session are gone
  function void port_reset(longint cycle, longint counted_from);
    last_sent       = null;
    rx_synchronized = 0;
    rx_slot         = 0;
    model_state     = -1;
    for (int v = 0; v < 4; v++) begin
      staged_due[v]   = 0;
      staged_maybe[v] = 0;
      replay_known[v] = 0;
    end
    watches.delete();
    pull_targets.delete();
    last_sof_pulled = -1000;
    // Codewords that reach the port in its reset hold start no replay
    ignore_until = cycle + 1100;
    reset_start  = cycle;
    count_from   = counted_from;
    foreach (history[i]) begin
      if (history[i].sof > cycle - 80 && history[i].sof < count_from)
        history[i].counted = 0;
      if (history[i].sof > cycle && history[i].sof < count_from)
        history[i].lost = 1;
    end
  endfunction

  function int credits_available(int v);
    bit [7:0] available;
    available = dut_credit_total[v] - new_sent[v];
    return int'(available);
  endfunction

  function int window_room(int v);
    bit [8:0] outstanding;
    outstanding = next_seq[v] - ack_ptr[v];
    return 256 - int'(outstanding);
  endfunction

  function bit transmit_drained();
    for (int v = 0; v < 4; v++)
      if (ack_ptr[v] != next_seq[v] || replaying[v])
        return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------
  // Error patterns
  // ---------------------------------------------------------------
  function void add_random_errors(ref int symbols[SYMBOLS], input int count, input bit tags_only);
    int positions[$];
    int position;
    int group;
    int lane_symbol;
    while (positions.size() < count) begin
      if (tags_only) begin
        group       = random.below(16);
        lane_symbol = 13 + random.below(3);
        position    = 16 * group + lane_symbol;
      end
      else
        position = random.below(SYMBOLS);
      if (!(position inside {positions}))
        positions.push_back(position);
    end
    foreach (positions[i])
      symbols[positions[i]] = symbols[positions[i]] ^ (1 + random.below(1023));
  endfunction

  function void add_pattern(ref int symbols[SYMBOLS], input int pattern);
    for (int e = 0; e < pattern_index[pattern].size(); e++)
      symbols[pattern_index[pattern][e]] = symbols[pattern_index[pattern][e]] ^ pattern_value[pattern][e];
  endfunction

  // ---------------------------------------------------------------
  // Build the next codeword toward the port
  // ---------------------------------------------------------------
  function void build_codeword(longint cycle);
    llr_sent_codeword record;
    int symbols[SYMBOLS];
    logic [159:0] groups[17];
    logic [31:0] tag;
    int lane;
    int choice;
    int candidates[$];
    int pattern;

    record          = new();
    record.sof      = cycle + link_latency;
    record.control  = state;
    record.previous = last_sent;
    record.counted  = record.sof >= count_from;
    record.lost     = record.sof > reset_start && record.sof < count_from;

    for (int s = 0; s < 16; s++) begin
      tag  = 0;
      lane = -1;

      // Replays first, then new flits
      if (state == LINK_UP) begin
        for (int v = 0; v < 4 && lane < 0; v++)
          if (replaying[v]) begin
            lane                  = v;
            record.slot_seq[s]    = int'(replay_ptr[v]);
            record.slot_index[s]  = index_of_seq[v][replay_ptr[v]];
            replay_ptr[v]         = replay_ptr[v] + 1;
            if (replay_ptr[v] == next_seq[v])
              replaying[v] = 0;
          end
        if (lane < 0 && !hold_new && new_budget != 0 && random.percent(fill_percent)) begin
          candidates.delete();
          for (int v = 0; v < 4; v++)
            if (lane_mask[v] && credits_available(v) > 0 && window_room(v) > 0)
              candidates.push_back(v);
          if (candidates.size() > 0) begin
            choice                       = candidates[random.below(candidates.size())];
            lane                         = choice;
            record.slot_seq[s]           = int'(next_seq[lane]);
            record.slot_index[s]         = next_index[lane];
            index_of_seq[lane][next_seq[lane]] = next_index[lane];
            next_index[lane]++;
            session_new[lane]++;
            next_seq[lane]               = next_seq[lane] + 1;
            new_sent[lane]               = new_sent[lane] + 1;
            if (new_budget > 0)
              new_budget--;
          end
        end
      end

      if (lane >= 0) begin
        record.slot_valid[s] = 1;
        record.slot_lane[s]  = lane;
        record.slot_flit[s]  = code.flit(0, port, lane, record.slot_index[s]);
        tag[11]              = 1;
        tag[10:9]            = 2'(lane);
        tag[8:0]             = 9'(record.slot_seq[s]);
      end
      else
        record.slot_flit[s] = {random.next(), random.next()};

      // Acknowledge and credit fields
      if (s < 4 && nak_pending[s] && state == LINK_UP) begin
        tag[23]         = 1;
        tag[22:21]      = 2'(s);
        tag[20:12]      = nak_number[s];
        record.nak_mask[s] = 1;
        record.nak_seq[s]  = int'(nak_number[s]);
      end
      else begin
        tag[23]    = 0;
        tag[22:21] = 2'(s % 4);
        tag[20:12] = (ack_freeze ? frozen_expected[s % 4] : expected[s % 4]) - 9'd1;
      end
      tag[31:24] = grant_total[s % 4];
      groups[s]  = {tag, record.slot_flit[s]};
    end
    groups[16]        = 0;
    groups[16][1:0]   = 2'(state);

    // Encode, then add the errors of this codeword
    code.unpack(groups, symbols);
    code.encode(symbols);
    record.outcome     = OUTCOME_CLEAN;
    record.error_count = 0;
    pattern            = -1;
    if (pattern_queue.size() > 0)
      pattern = pattern_queue.pop_front();
    if (crossbar.trace)
      $display("trace port %0d: pattern %0d of %0d, queue %0d", port, pattern, pattern_count, pattern_queue.size());
    if (pattern >= 0 && pattern < pattern_count) begin
      add_pattern(symbols, pattern);
      record.error_count = pattern_errors[pattern];
      case (pattern_outcome[pattern])
        0:       record.outcome = OUTCOME_FAILED;
        1:       record.outcome = OUTCOME_CLEAN;
        default: record.outcome = OUTCOME_CORRECTED;
      endcase
    end
    else if (pattern == -2 || (pattern == -1 && inject_enable && random.percent(uncorrectable_percent))) begin
      add_random_errors(symbols, 8, corrupt_tags);
      record.error_count = 8;
      record.outcome     = OUTCOME_FAILED;
    end
    else if (pattern == -4) begin
      record.error_count = 1 + random.below(7);
      add_field_errors(symbols, record.error_count);
      record.outcome = OUTCOME_CORRECTED;
    end
    else if (pattern == -3 || (pattern == -1 && inject_enable && random.percent(correctable_percent))) begin
      record.error_count = 1 + random.below(7);
      add_random_errors(symbols, record.error_count, 0);
      record.outcome = OUTCOME_CORRECTED;
    end
    code.pack(symbols, groups);
    frame = groups;

    // Worst pull pattern around the acceptance of an expected NAK
    if (record.nak_mask != 0 && record.outcome != OUTCOME_FAILED)
      pull_targets.push_back(record.sof + ACCEPT_OFFSET);

    if (crossbar != null && crossbar.trace)
      $display("trace port %0d cycle %0d: sof, control %0d, outcome %0d, first VL %0d index %0d seq %0d, nak mask %b",
               port, cycle, record.control, record.outcome, record.slot_lane[0], record.slot_index[0], record.slot_seq[0], record.nak_mask);
    history.push_back(record);
    if (history.size() > 48)
      void'(history.pop_front());
    last_sent = record;
    codewords_sent++;
  endfunction

  // Codeword whose slot s was forwarded in the given cycle, exact timing
  function llr_sent_codeword find_by_timing(longint flit_cycle, int offset, output int slot);
    for (int i = history.size() - 1; i >= 0; i--) begin
      slot = int'(flit_cycle - history[i].sof) - offset;
      if (slot >= 0 && slot < 16 && !history[i].lost)
        return history[i];
      if (flit_cycle - history[i].sof > offset + 40)
        break;
    end
    slot = -1;
    return null;
  endfunction

  // Latest codeword that sent this flit early enough
  function llr_sent_codeword find_by_content(longint flit_cycle, int offset, logic [127:0] flit, output int slot);
    for (int i = history.size() - 1; i >= 0; i--) begin
      for (int s = 0; s < 16; s++)
        if (history[i].slot_valid[s] && history[i].slot_flit[s] == flit
            && history[i].sof + offset + s <= flit_cycle) begin
          slot = s;
          return history[i];
        end
      if (flit_cycle - history[i].sof > 400)
        break;
    end
    slot = -1;
    return null;
  endfunction

  // ---------------------------------------------------------------
  // Link state of the port against the codewords it accepted
  // ---------------------------------------------------------------
  // The state is taken from the port once it has left INIT after its reset
  // hold, away from an acceptance, and followed from then on.
  function void check_link_state(longint cycle, int control);
    if (model_state < 0) begin
      if (control != LINK_INIT && cycle - last_accept > 3) begin
        model_state  = control;
        model_change = -1000;
      end
      return;
    end
    if (control == model_state || (control == model_previous && cycle - model_change <= 3))
      return;
    report.error($sformatf("port %0d sent link state %0d at cycle %0d, %0d expected from the codewords it accepted",
                           port, control, cycle, model_state));
    model_state = -1;
  endfunction

  function void apply_link_state(llr_sent_codeword record, longint cycle);
    int next;
    last_accept = cycle;
    if (model_state < 0 || record.must_fail())
      return;
    next = model_state;
    case (model_state)
      LINK_INIT:
        if (record.control == LINK_INIT || record.control == LINK_INIT_DONE)
          next = LINK_INIT_DONE;
      LINK_INIT_DONE:
        if (record.control == LINK_INIT_DONE || record.control == LINK_UP)
          next = LINK_UP;
      default:
        if (record.control == LINK_INIT)
          next = LINK_INIT_DONE;
    endcase
    if (next == model_state)
      return;
    // A verdict the bench cannot be sure of leaves the state open
    if (crossbar.unsure(cycle)) begin
      model_state = -1;
      return;
    end
    model_previous = model_state;
    model_state    = next;
    model_change   = cycle;
  endfunction

  // ---------------------------------------------------------------
  // Replay order of the flit slots pulled
  // ---------------------------------------------------------------
  // From A + 1 every flit slot pulled carries a staged first flit while one
  // is due, lowest VL first. The rest of a VL's replay follows in order up
  // to the number sent last, and no new flit leaves while a replay runs.
  // A staged flit that a later staging read may have dropped is allowed in
  // its place or not at all.
  function int first_staged(longint pulled);
    for (int v = 0; v < 4; v++)
      if ((staged_due[v] || staged_maybe[v]) && staged_accept[v] < pulled)
        return v;
    return -1;
  endfunction

  function void check_replay_order(longint pulled, logic [31:0] tag);
    int lane;
    int first;
    bit [8:0] seq;
    bit fresh;
    lane  = int'(tag[10:9]);
    seq   = tag[8:0];
    fresh = tag[11] && seq == dut_next_seq[lane];
    first = first_staged(pulled);
    while (first >= 0 && staged_maybe[first] && !(tag[11] && !fresh && lane == first && seq == staged_seq[first])) begin
      staged_maybe[first] = 0;
      replay_known[first] = 0;
      first = first_staged(pulled);
    end
    if (first >= 0) begin
      if (!tag[11] || fresh || lane != first || seq != staged_seq[first])
        report.error($sformatf("port %0d: flit slot pulled at %0d (valid %0d VL %0d seq %0d) instead of the staged flit VL %0d seq %0d accepted at %0d",
                               port, pulled, tag[11], lane, seq, first, staged_seq[first], staged_accept[first]));
      staged_due[first]        = 0;
      staged_maybe[first]      = 0;
      staged_pulled_at[first]  = pulled;
      staged_pulled_seq[first] = staged_seq[first];
      replay_known[first]      = 1;
      replay_next[first]  = staged_seq[first] + 9'd1;
      replay_on[first]    = staged_seq[first] + 9'd1 != dut_next_seq[first];
      return;
    end
    if (!tag[11])
      return;
    if (fresh) begin
      for (int v = 0; v < 4; v++) begin
        if (replay_known[v] && replay_on[v])
          report.error($sformatf("port %0d: new flit VL %0d seq %0d pulled at %0d during the replay of VL %0d (next %0d)",
                                 port, lane, seq, pulled, v, replay_next[v]));
        replay_known[v] = 1;
        replay_on[v]    = 0;
      end
      return;
    end
    if (!replay_known[lane])
      return;
    if (!replay_on[lane] || seq != replay_next[lane]) begin
      report.error($sformatf("port %0d: replayed flit VL %0d seq %0d pulled at %0d, %0s", port, lane, seq, pulled,
                             replay_on[lane] ? $sformatf("seq %0d due", replay_next[lane]) : "no replay due"));
      replay_known[lane] = 0;
      return;
    end
    replay_next[lane] = replay_next[lane] + 9'd1;
    if (replay_next[lane] == dut_next_seq[lane])
      replay_on[lane] = 0;
  endfunction

  // ---------------------------------------------------------------
  // A codeword from the port as pulled at the port
  // ---------------------------------------------------------------
  function void check_pulled_codeword(longint cycle);
    int control;
    logic [31:0] tag;
    bit has_nak;

    control = int'(rx_frame[16][1:0]);
    if (rx_frame[16][9:2] != 0)
      report.error($sformatf("port %0d sent a control symbol with nonzero bits %h", port, rx_frame[16][9:0]));
    if (rx_frame[16][159:10] != 0)
      report.error($sformatf("port %0d sent nonzero parity bits", port));
    if (control == 3) begin
      report.error($sformatf("port %0d sent the reserved link state", port));
      control = LINK_INIT;
    end

    has_nak = 0;
    for (int s = 0; s < 16; s++) begin
      tag = rx_frame[s][159:128];
      if (tag[23])
        has_nak = 1;
      // Flits may precede a fall from UP to INIT_DONE within one codeword
      if (tag[11] && (control == LINK_INIT || (control == LINK_INIT_DONE && pulled_control != LINK_UP)))
        report.error($sformatf("port %0d sent a flit in link state %0d", port, control));
      if (tag[22:21] != 2'(s % 4))
        report.error($sformatf("port %0d slot %0d acknowledges VL %0d", port, s, tag[22:21]));
      if (tag[23] && s >= 4)
        report.error($sformatf("port %0d sent a NAK in slot %0d", port, s));
    end
    pulled_control = control;
    check_link_state(cycle, control);
    if (has_nak)
      dut_nak_codewords++;
    if (crossbar.trace && has_nak)
      $display("trace port %0d cycle %0d: pulled NAK slots %b%b%b%b", port, cycle, rx_frame[3][151], rx_frame[2][151], rx_frame[1][151], rx_frame[0][151]);
  endfunction

  // ---------------------------------------------------------------
  // A codeword from the port, complete at this end
  // ---------------------------------------------------------------
  function void process_received(longint cycle);
    int control;
    int previous_state;
    logic [31:0] tag;
    logic [127:0] flit;
    int lane;
    bit [8:0] seq;
    bit [8:0] behind;
    bit [8:0] number;
    bit [8:0] span;
    bit [8:0] offset;
    bit [7:0] credit_step;
    int index;

    codewords_received++;
    control = int'(far_frame[16][1:0]);
    if (control == 3)
      control = LINK_INIT;
    dut_control = control;
    if (crossbar.trace)
      $display("trace port %0d cycle %0d: received codeword, control %0d, peer state %0d", port, cycle, control, state);

    // Held after a restart
    if (cycle < hold_until)
      return;

    // Codeword lost between the port and this peer
    if (state == LINK_UP && cycle > up_cycle + 200 && (losses_due > 0 || (loss_percent > 0 && random.percent(loss_percent)))) begin
      if (losses_due > 0)
        losses_due--;
      codewords_lost++;
      if (crossbar.trace)
        $display("trace port %0d cycle %0d: codeword from the port lost", port, cycle);
      for (int v = 0; v < 4; v++) begin
        nak_pending[v] = 1;
        nak_number[v]  = expected[v];
      end
      return;
    end

    // Link state machine
    previous_state = state;
    case (state)
      LINK_INIT:
        if (control == LINK_INIT || control == LINK_INIT_DONE) begin
          clear_session();
          state = LINK_INIT_DONE;
        end
      LINK_INIT_DONE:
        if (control == LINK_INIT_DONE || control == LINK_UP) begin
          state    = LINK_UP;
          up_cycle = cycle;
          // Flits the port took before this session may be lost
          for (int v = 0; v < 4; v++)
            rx_skip_limit[v] = egress_offered[v] - 1;
        end
      default:
        if (control == LINK_INIT) begin
          clear_session();
          state = LINK_INIT_DONE;
        end
    endcase
    // Tags and flits count only from UP codewords of the session this peer is in
    if (previous_state != LINK_UP || state != LINK_UP || control != LINK_UP)
      return;

    // Flits
    for (int s = 0; s < 16; s++) begin
      tag  = far_frame[s][159:128];
      flit = far_frame[s][127:0];
      if (!tag[11])
        continue;
      lane   = int'(tag[10:9]);
      seq    = tag[8:0];
      behind = expected[lane] - seq;
      if (seq == expected[lane]) begin
        index = code.flit_index(flit);
        if (flit != code.flit(1, port, lane, index))
          report.error($sformatf("port %0d VL %0d seq %0d: flit %h is not an egress flit of this VL", port, lane, seq, flit));
        else if (index != rx_index[lane] && !(index > rx_index[lane] && index <= rx_skip_limit[lane] + 1))
          report.error($sformatf("port %0d VL %0d: egress flit %0d arrived, %0d expected", port, lane, index, rx_index[lane]));
        received_session[lane]++;
        if (received_session[lane] > granted_session[lane])
          report.error($sformatf("port %0d VL %0d: flit %0d of the session, %0d credits granted", port, lane,
                                 received_session[lane], granted_session[lane]));
        rx_index[lane]                 = index + 1;
        rx_index_of_seq[lane][seq]     = index;
        expected[lane]                 = expected[lane] + 1;
        flits_received++;
        measure_lanes_flits[lane]++;
        if (nak_pending[lane] && seq == nak_number[lane])
          nak_pending[lane] = 0;
        if (starve_mask[lane] && starve_grace[lane] == 0)
          starved_credits[lane]++;
        else begin
          if (starve_mask[lane])
            starve_grace[lane]--;
          credit_due[lane].push_back(cycle + random.below(return_delay + 1));
        end
      end
      else if (behind != 0 && behind <= 256) begin
        duplicates_received++;
        if (int'(behind) > received_session[lane])
          report.error($sformatf("port %0d VL %0d seq %0d: a flit behind the expected %0d that this session never had",
                                 port, lane, seq, expected[lane]));
        else if (flit != code.flit(1, port, lane, rx_index_of_seq[lane][seq]))
          report.error($sformatf("port %0d VL %0d seq %0d: replayed flit differs from the first", port, lane, seq));
      end
      else if (!nak_pending[lane]) begin
        nak_pending[lane] = 1;
        nak_number[lane]  = expected[lane];
      end
    end

    // Acknowledges and credits for the flits this peer sent
    for (int s = 0; s < 16; s++) begin
      tag    = far_frame[s][159:128];
      lane   = s % 4;
      number = tag[20:12];
      span   = next_seq[lane] - ack_ptr[lane];
      if (tag[23]) begin
        offset = number - ack_ptr[lane];
        if (offset > span)
          report.error($sformatf("port %0d NAK VL %0d n %0d outside [%0d, %0d]", port, lane, number, ack_ptr[lane], next_seq[lane]));
        else if (number != next_seq[lane]) begin
          ack_ptr[lane]    = number;
          replay_ptr[lane] = number;
          replaying[lane]  = 1;
        end
      end
      else begin
        offset = number - (ack_ptr[lane] - 9'd1);
        if (offset > span)
          report.error($sformatf("port %0d ACK VL %0d n %0d outside [%0d, %0d]", port, lane, number, ack_ptr[lane] - 9'd1, next_seq[lane] - 9'd1));
        else begin
          ack_ptr[lane] = number + 9'd1;
          if (replaying[lane] && 9'(replay_ptr[lane] - ack_ptr[lane]) > 9'(next_seq[lane] - ack_ptr[lane]))
            replay_ptr[lane] = ack_ptr[lane];
          if (replaying[lane] && replay_ptr[lane] == next_seq[lane])
            replaying[lane] = 0;
        end
      end
      credit_step = tag[31:24] - dut_credit_total[lane];
      if (!credit_known[lane]) begin
        dut_credit_total[lane] = tag[31:24];
        credit_known[lane]     = 1;
      end
      else if (credit_step >= 128)
        report.error($sformatf("port %0d VL %0d credit total went back from %0d to %0d", port, lane, dut_credit_total[lane], tag[31:24]));
      else
        dut_credit_total[lane] = tag[31:24];
      if (credits_available(lane) > dut_window)
        report.error($sformatf("port %0d VL %0d advertises %0d unspent credits, window %0d", port, lane,
                               credits_available(lane), dut_window));
    end
  endfunction

  // ---------------------------------------------------------------
  // Pull decision for this cycle
  // ---------------------------------------------------------------
  function bit pull_feasible(int cycles, bit previous_idle, int needed);
    int idle_places;
    int fewest;
    int count;
    if (cycles <= 0)
      return needed % 17 == 0;
    idle_places = previous_idle ? cycles - 2 : cycles - 1;
    if (idle_places < 0)
      idle_places = 0;
    fewest = cycles - (idle_places + 1) / 2;
    count  = fewest + ((needed - fewest) % 17 + 17) % 17;
    return count <= cycles;
  endfunction

  function bit pull_decision(longint cycle, int slot_now);
    longint target;
    int remaining;
    int needed;
    while (pull_targets.size() > 0 && pull_targets[0] + 5 < cycle)
      void'(pull_targets.pop_front());
    if (!pull_enable)
      return 0;
    if (worst_pull && pull_targets.size() > 0) begin
      target = pull_targets[0];
      // idle, last flit slot, control slot, idle, then the replay can go
      if (cycle == target + 1 || cycle == target + 4)
        return last_idle ? 1 : 0;
      if (cycle >= target + 2 && cycle <= target + 5)
        return 1;
      remaining = int'(target - cycle + 1);
      if (remaining <= 40) begin
        needed = ((15 - slot_now) % 17 + 17) % 17;
        if (pull_feasible(remaining - 1, 0, needed - 1))
          return 1;
        if (!last_idle && pull_feasible(remaining - 1, 1, needed))
          return 0;
        return 1;
      end
    end
    // Pauses of several cycles let the replay reads run ahead
    if (pause_left > 0) begin
      pause_left--;
      return 0;
    end
    if (pull_pause_percent > 0 && random.percent(pull_pause_percent)) begin
      pause_left = random.range(1, 5);
      return 0;
    end
    if (!last_idle && random.percent(pull_idle_percent))
      return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------
  // One clock: outputs of the port in the cycle that ended, inputs for the next
  // ---------------------------------------------------------------
  function void step(longint cycle, bit in_reset, bit tx_valid, bit tx_sof, logic [159:0] tx_data,
                     output bit rx_valid, output bit rx_sof, output logic [159:0] rx_data, output bit tx_ready);
    longint pulled_cycle;
    int slot;
    logic [31:0] tag;
    int lane;
    bit [8:0] seq;
    llr_nak_watch watch;
    llr_line_beat beat;
    int slot_next;
    bit unclear;
    bit in_session;

    pulled_cycle = cycle - 1;
    in_session   = state == LINK_UP && dut_control == LINK_UP && pulled_cycle > up_cycle + 100 + 2 * link_latency;

    // Port side: the slot pulled in the cycle that ended
    if (in_reset) begin
      rx_synchronized = 0;
      rx_slot         = 0;
      slot_next       = 0;
      last_sof_pulled = -1000;
    end
    else begin
      if (!tx_valid && rx_synchronized)
        report.error($sformatf("port %0d pcs_tx_valid is 0 out of reset", port));
      slot = tx_sof ? 0 : shown_slot;
      if (tx_valid && rx_synchronized && tx_sof != (shown_slot == 0))
        report.error($sformatf("port %0d showed sof %0d on slot %0d", port, tx_sof, shown_slot));
      if (tx_valid && tx_sof)
        rx_synchronized = 1;
      slot_next = slot;
      if (tx_valid && ready_driven && rx_synchronized) begin
        rx_frame[slot] = tx_data;
        slot_next      = (slot + 1) % 17;
        if (slot == 0) begin
          if (pulled_cycle - last_sof_pulled < CODEWORD_INTERVAL)
            report.fatal($sformatf("port %0d: sof pulled %0d cycles after the previous one, %0d at least",
                                   port, pulled_cycle - last_sof_pulled, CODEWORD_INTERVAL));
          last_sof_pulled = pulled_cycle;
        end
        if (slot < 16) begin
          tag = tx_data[159:128];
          flit_slots_pulled++;
          if (watch_enable && in_session)
            check_replay_order(pulled_cycle, tag);
          else
            for (int v = 0; v < 4; v++) begin
              staged_due[v]   = 0;
              staged_maybe[v] = 0;
              replay_known[v] = 0;
            end
          if (tag[11]) begin
            flits_pulled++;
            lane = int'(tag[10:9]);
            seq  = tag[8:0];
            if (crossbar.trace)
              $display("trace port %0d cycle %0d: pulled slot %0d VL %0d seq %0d%s", port, pulled_cycle, slot, lane, seq,
                       seq == dut_next_seq[lane] ? "" : " replay");
            if (seq == dut_next_seq[lane]) begin
              dut_next_seq[lane]        = dut_next_seq[lane] + 1;
              new_pull_cycle[lane][seq] = pulled_cycle;
              sent_flit[lane][seq]      = tx_data[127:0];
              sent_known[lane][seq]     = 1;
            end
            else begin
              replays_seen++;
              replays_lane[lane]++;

              // Every replayed flit is the one first sent under its number
              if (in_session) begin
                replays_checked++;
                if (!sent_known[lane][seq])
                  report.error($sformatf("port %0d VL %0d seq %0d: replayed at %0d, never sent in this session",
                                         port, lane, seq, pulled_cycle));
                else if (tx_data[127:0] != sent_flit[lane][seq])
                  report.error($sformatf("port %0d VL %0d seq %0d: replayed at %0d as %h, first sent as %h",
                                         port, lane, seq, pulled_cycle, tx_data[127:0], sent_flit[lane][seq]));
              end

              for (int i = 0; i < watches.size(); i++)
                if (watches[i].lanes[lane] && watches[i].seq[lane] == int'(seq) && watches[i].accept_cycle < pulled_cycle) begin
                  if (crossbar.trace)
                    $display("trace port %0d cycle %0d: replay latency %0d for the codeword sent at %0d", port, pulled_cycle,
                             pulled_cycle - watches[i].accept_cycle, watches[i].sof);
                  // The limit assumes at most one idle cycle between pulls
                  if (long_pause_at >= watches[i].accept_cycle - 2) begin
                    watches.delete(i);
                    break;
                  end
                  if (int'(pulled_cycle - watches[i].accept_cycle) > replay_latency_max)
                    replay_latency_max = int'(pulled_cycle - watches[i].accept_cycle);
                  if (pulled_cycle - watches[i].accept_cycle > REPLAY_LATENCY_LIMIT)
                    report.fatal($sformatf("port %0d: replay latency %0d cycles for the NAK of the codeword sent at %0d, limit %0d",
                                           port, pulled_cycle - watches[i].accept_cycle, watches[i].sof, REPLAY_LATENCY_LIMIT));
                  replay_latency_count++;
                  watches.delete(i);
                  break;
                end
            end
          end
        end
        else
          check_pulled_codeword(pulled_cycle);

        // Over the PCS and channel to this end
        beat         = new();
        beat.arrival = pulled_cycle + link_latency;
        beat.slot    = slot;
        beat.data    = tx_data;
        uplink.push_back(beat);
      end
    end
    shown_slot = slot_next;

    // This end receives what the channel delivers
    while (uplink.size() > 0 && uplink[0].arrival <= pulled_cycle) begin
      beat = uplink.pop_front();
      far_frame[beat.slot] = beat.data;
      if (beat.slot == 16)
        process_received(beat.arrival);
    end

    // A staging read of a later codeword drops a waiting staged flit of
    // another number; a failed codeword's tag is not known
    foreach (history[i])
      for (int v = 0; v < 4; v++)
        if (history[i].sof + 40 + v == pulled_cycle && staged_due[v] && staged_accept[v] < pulled_cycle && !history[i].lost
            && (history[i].outcome == OUTCOME_FAILED || (history[i].nak_mask[v] && 9'(history[i].nak_seq[v]) != staged_seq[v]))) begin
          staged_due[v]   = 0;
          staged_maybe[v] = 1;
        end

    // Acceptance of codewords sent: expected counters, NAK watches
    foreach (history[i])
      if (history[i].sof + ACCEPT_OFFSET == pulled_cycle && !in_reset && !history[i].lost) begin
        // Codewords decoded in the measured window
        if (pulled_cycle >= measure_from && pulled_cycle < measure_to) begin
          if (measure_count == 0)
            measure_first = pulled_cycle;
          measure_last = pulled_cycle;
          measure_count++;
        end
        apply_link_state(history[i], pulled_cycle);
        if (history[i].counted) begin
          if (history[i].dropped)
            tally_dropped++;
          else if (history[i].must_fail())
            tally_failed++;
          else if (history[i].outcome == OUTCOME_CORRECTED)
            tally_corrected++;
          else
            tally_clean++;
        end
        if (history[i].nak_mask != 0 && !history[i].must_fail() && history[i].control == LINK_UP)
          naks_sent_good += $countones(history[i].nak_mask);
        if (history[i].nak_mask != 0 && !history[i].must_fail() && state == LINK_UP && watch_enable
            && history[i].sof >= ignore_until) begin
          watch              = new();
          watch.accept_cycle = pulled_cycle;
          watch.sof          = history[i].sof;
          watch.lanes        = 0;
          unclear = 0;
          for (int v = 0; v < 4; v++)
            if (history[i].nak_mask[v]) begin
              seq = 9'(history[i].nak_seq[v]);
              // Ignored: nothing to resend, or sent since the staging read;
              // a pull close to the staging read may count either way
              if (seq != dut_next_seq[v] && new_pull_cycle[v][seq] <= history[i].sof + 35) begin
                watch.lanes[v] = 1;
                watch.seq[v]   = history[i].nak_seq[v];
              end
              else if (seq != dut_next_seq[v] && new_pull_cycle[v][seq] < history[i].sof + 44)
                unclear = 1;
            end
          for (int v = 0; v < 4; v++) begin
            if (unclear) begin
              staged_due[v]   = 0;
              staged_maybe[v] = 0;
              replay_known[v] = 0;
            end
            // A staged flit of that number pulled in the acceptance cycle
            // itself serves the new NAK as well
            else if (watch.lanes[v] && staged_pulled_at[v] == pulled_cycle && staged_pulled_seq[v] == 9'(watch.seq[v]))
              staged_due[v] = 0;
            else if (watch.lanes[v]) begin
              staged_due[v]    = 1;
              staged_maybe[v]  = 0;
              staged_seq[v]    = 9'(watch.seq[v]);
              staged_accept[v] = pulled_cycle;
            end
          end
          if (watch.lanes != 0)
            watches.push_back(watch);
          if (crossbar.trace)
            $display("trace port %0d cycle %0d: acceptance of NAKs %b of codeword %0d, watched %b (VL0 n %0d, next %0d)", port, pulled_cycle,
                     history[i].nak_mask, history[i].sof, watch.lanes, history[i].nak_seq[0], dut_next_seq[0]);
        end
      end
    for (int i = watches.size() - 1; i >= 0; i--)
      if (watches[i].accept_cycle + 40 < pulled_cycle) begin
        report.error($sformatf("port %0d: NAK of codeword sent at cycle %0d accepted at %0d was not replayed",
                               port, watches[i].sof, watches[i].accept_cycle));
        watches.delete(i);
      end

    // Credits returned by this peer's buffer
    for (int v = 0; v < 4; v++)
      if (!starve_mask[v] && starved_credits[v] > 0) begin
        grant_total[v]     = grant_total[v] + 8'(starved_credits[v]);
        granted_session[v] += starved_credits[v];
        starved_credits[v] = 0;
      end
    for (int v = 0; v < 4; v++)
      while (credit_due[v].size() > 0 && credit_due[v][0] <= cycle) begin
        void'(credit_due[v].pop_front());
        grant_total[v] = grant_total[v] + 1;
        granted_session[v]++;
      end
    if (!ack_freeze)
      for (int v = 0; v < 4; v++)
        frozen_expected[v] = expected[v];

    // Pull for the cycle that starts
    tx_ready     = pull_decision(cycle, shown_slot);
    if (!tx_ready && last_idle)
      long_pause_at = cycle;
    last_idle    = !tx_ready;
    ready_driven = tx_ready;

    // Codeword toward the port
    beat         = new();
    beat.arrival = cycle + link_latency;
    beat.valid   = 0;
    beat.sof     = 0;
    beat.data    = 0;
    if (frame_slot >= 0) begin
      beat.valid = 1;
      beat.data  = frame[frame_slot];
      frame_slot = frame_slot == 16 ? -1 : frame_slot + 1;
    end
    else if (enable && cycle >= next_sof && !(beat.arrival >= quiet_from && beat.arrival < quiet_until)) begin
      build_codeword(cycle);
      if (cycle - last_sof_sent < CODEWORD_INTERVAL)
        report.fatal($sformatf("bench peer %0d sent a sof %0d cycles after the previous one", port, cycle - last_sof_sent));
      last_sof_sent = cycle;
      beat.valid    = 1;
      beat.sof      = 1;
      beat.data     = frame[0];
      beat.record   = last_sent;
      frame_slot    = 1;
      next_sof      = cycle + interval + random.below(interval_jitter + 1);
    end
    downlink.push_back(beat);

    // The PCS and channel deliver it; a codeword that would start in the
    // first cycles after a core reset is lost there
    beat     = downlink[0];
    rx_valid = 0;
    rx_sof   = 0;
    rx_data  = 0;
    if (beat.arrival <= cycle) begin
      void'(downlink.pop_front());
      if (beat.sof && cycle >= quiet_from && cycle < quiet_until) begin
        suppress_left       = 17;
        beat.record.lost    = 1;
        beat.record.counted = 0;
      end
      if (suppress_left > 0)
        suppress_left--;
      else begin
        rx_valid = beat.valid;
        rx_sof   = beat.sof;
        rx_data  = beat.data;
      end
    end
  endfunction
endclass
