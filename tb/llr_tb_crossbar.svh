// ---------------------------------------------------------------
// llr_tb_crossbar.svh  Crossbar ingress, egress and credit pool models
// ---------------------------------------------------------------

class llr_staged_flit;
  logic [127:0]     flit;
  int               lane;
  int               slot;
  llr_sent_codeword source;
endclass

// ---------------------------------------------------------------
// Crossbar side of one port
// ---------------------------------------------------------------
class llr_crossbar_port;
  int           port;
  llr_tb_report report;
  llr_tb_random random;
  llr_rs_code   code;
  llr_link_peer peer;

  // Ingress slice and VL queues
  int           flit_offset;
  bit           hold_on_stall;
  bit           exact_timing;
  llr_staged_flit staging[2][$];
  int           xb_next[4];
  int           occupancy[4];
  int           committed[4];
  int           drain_percent;
  bit [3:0]     drain_stop;
  bit           ready_driven;
  int           stall_mode;
  int           stall_left;
  int           stall_gap;
  longint       last_stall_cycle;
  longint       last_long_stall_cycle;
  longint       last_ready_low;
  int           dropped_beats;
  int           statuses_good;
  int           statuses_failed;
  int           fec_latency_max;
  int           fec_latency_count;
  longint       settle_until;
  bit           trace;

  // Egress source
  int           egress_next[4];
  bit [3:0]     egress_mask;
  int           egress_percent;
  int           egress_budget;
  bit [3:0]     want_mask;
  int           priority_start;
  logic [127:0] egress_flit[4];

  function new(int port_number, llr_rs_code code_handle, llr_tb_report report_handle, llr_link_peer peer_handle, longint seed, int offset, bit tile_slice);
    port          = port_number;
    code          = code_handle;
    report        = report_handle;
    peer          = peer_handle;
    random        = new(seed * 977 + port_number * 104729 + 3);
    flit_offset   = offset;
    hold_on_stall = tile_slice;
    exact_timing  = 1;
    drain_percent = 90;
    drain_stop    = 0;
    ready_driven  = 1;
    stall_mode    = 0;
    stall_left    = 0;
    stall_gap     = 0;
    last_stall_cycle      = -100000;
    last_long_stall_cycle = -100000;
    last_ready_low        = -100000;
    dropped_beats     = 0;
    statuses_good     = 0;
    statuses_failed   = 0;
    fec_latency_max   = 0;
    fec_latency_count = 0;
    settle_until      = 0;
    trace             = 0;
    egress_mask    = 4'hF;
    egress_percent = 100;
    egress_budget  = -1;
    want_mask      = 0;
    priority_start = 0;
    for (int v = 0; v < 4; v++) begin
      xb_next[v]     = 0;
      occupancy[v]   = 0;
      committed[v]   = 0;
      egress_next[v] = 0;
      egress_flit[v] = code.flit(1, port, v, 0);
    end
  endfunction

  // Core reset: the ingress stage empties and the pool starts again
  function void core_reset();
    staging[0].delete();
    staging[1].delete();
    for (int v = 0; v < 4; v++)
      occupancy[v] = 0;
  endfunction

  function bit drained();
    for (int v = 0; v < 4; v++)
      if (occupancy[v] != 0)
        return 0;
    return staging[0].size() == 0 && staging[1].size() == 0;
  endfunction

  function bit unsure(longint cycle);
    if (hold_on_stall)
      return cycle - last_stall_cycle < 200;
    return cycle - last_long_stall_cycle < 200;
  endfunction

  // ---------------------------------------------------------------
  // Source codeword of a flit beat
  // ---------------------------------------------------------------
  function llr_sent_codeword attribute(longint beat_cycle, int lane, logic [127:0] flit, output int slot);
    llr_sent_codeword source;
    int latency;
    if (exact_timing) begin
      source = peer.find_by_timing(beat_cycle, flit_offset, slot);
      if (source == null) begin
        report.error($sformatf("port %0d: flit at cycle %0d matches no codeword slot", port, beat_cycle));
        return null;
      end
      if (source.outcome != OUTCOME_FAILED) begin
        if (!source.slot_valid[slot])
          report.error($sformatf("port %0d: flit at cycle %0d comes from empty slot %0d of the codeword sent at %0d",
                                 port, beat_cycle, slot, source.sof));
        else if (flit != source.slot_flit[slot] || lane != source.slot_lane[slot])
          report.error($sformatf("port %0d: flit at cycle %0d (VL %0d) differs from slot %0d of the codeword sent at %0d (VL %0d)",
                                 port, beat_cycle, lane, slot, source.sof, source.slot_lane[slot]));
      end
    end
    else
      source = peer.find_by_content(beat_cycle, flit_offset, flit, slot);
    // FEC latency of every codeword whose slot 0 is forwarded. At the tile a
    // beat that the crossbar held back measures the stall, so it is left out.
    if (source != null && slot == 0 && !(hold_on_stall && beat_cycle - last_ready_low < 64)) begin
      latency = int'(beat_cycle - source.sof);
      if (latency > fec_latency_max)
        fec_latency_max = latency;
      fec_latency_count++;
      if (latency > FEC_LATENCY_LIMIT)
        report.fatal($sformatf("port %0d: FEC latency %0d cycles for the codeword sent at %0d, limit %0d",
                               port, latency, source.sof, FEC_LATENCY_LIMIT));
    end
    return source;
  endfunction

  function void commit(llr_staged_flit staged);
    int index;
    int lane;
    lane  = staged.lane;
    index = code.flit_index(staged.flit);
    if (staged.flit != code.flit(0, port, lane, index)) begin
      report.error($sformatf("port %0d: committed flit %h on VL %0d is not a flit of this link and VL", port, staged.flit, lane));
      return;
    end
    if (index != xb_next[lane]
        && !(index > xb_next[lane] && xb_next[lane] >= peer.lost_low[lane] && index <= peer.lost_high[lane] + 1))
      report.error($sformatf("port %0d VL %0d: flit %0d committed, %0d expected", port, lane, index, xb_next[lane]));
    xb_next[lane] = index + 1;
    occupancy[lane]++;
    committed[lane]++;
  endfunction

  function void resolve(longint beat_cycle, int id, bit good);
    llr_sent_codeword source;
    if (staging[id].size() == 0) begin
      report.error($sformatf("port %0d: status for identifier %0d with no flit taken", port, id));
      return;
    end
    source = staging[id][0].source;
    if (source != null)
      source.resolved = 1;
    if (trace)
      $display("trace port %0d cycle %0d: status %0d for the codeword sent at %0d", port, beat_cycle, good,
               source == null ? -1 : source.sof);
    if (good) begin
      statuses_good++;
      if (source != null && source.must_fail())
        report.error($sformatf("port %0d: good status for the codeword sent at %0d, which must fail (outcome %0d, dropped %0d, after a failure %0d)",
                               port, source.sof, source.outcome, source.dropped, source.rollback_victim()));
      for (int i = 0; i < staging[id].size(); i++)
        commit(staging[id][i]);
    end
    else begin
      statuses_failed++;
      if (source != null && !source.must_fail() && !unsure(beat_cycle))
        report.error($sformatf("port %0d: failed status for the codeword sent at %0d, which should be good", port, source.sof));
    end
    staging[id].delete();
  endfunction

  // ---------------------------------------------------------------
  // Ingress: the beat of the cycle that ended, ready for the next
  // ---------------------------------------------------------------
  function void ingress_step(longint cycle, bit in_reset, bit valid, int lane, logic [127:0] flit, bit id,
                             bit status_valid, bit good, output bit ready, output bit [3:0] returned);
    longint beat_cycle;
    llr_sent_codeword source;
    llr_staged_flit staged;
    int slot;
    int flit_id;
    bit certain;

    beat_cycle = cycle - 1;
    returned   = 0;
    certain    = stall_mode == 7 && stall_left > 0;
    if (in_reset || cycle < settle_until) begin
      staging[0].delete();
      staging[1].delete();
      ready        = 1;
      ready_driven = 1;
      stall_left   = 0;
      return;
    end

    if (trace && (valid || status_valid))
      $display("trace port %0d cycle %0d: xbi valid %0d VL %0d flit %0d id %0d status %0d good %0d ready %0d",
               port, beat_cycle, valid, lane, code.flit_index(flit), id, status_valid, good, ready_driven);

    // A beat with both names the flit's codeword; the status is for the other identifier
    flit_id = int'(id);
    if ((valid || status_valid) && ready_driven) begin
      if (status_valid)
        resolve(beat_cycle, valid ? 1 - int'(id) : int'(id), good);
      if (valid) begin
        source        = attribute(beat_cycle, lane, flit, slot);
        if (source != null && source.resolved && exact_timing)
          report.error($sformatf("port %0d: flit at cycle %0d after the status of its codeword sent at %0d", port, beat_cycle, source.sof));
        staged        = new();
        staged.flit   = flit;
        staged.lane   = lane;
        staged.slot   = slot;
        staged.source = source;
        if (staging[flit_id].size() > 0 && exact_timing && source != staging[flit_id][0].source)
          report.error($sformatf("port %0d: identifier %0d carries flits of two codewords", port, flit_id));
        if (staging[flit_id].size() >= 16)
          report.error($sformatf("port %0d: more than 16 flits under identifier %0d", port, flit_id));
        staging[flit_id].push_back(staged);
      end
    end
    else if (valid && !hold_on_stall) begin
      source = attribute(beat_cycle, lane, flit, slot);
      if (source != null)
        source.dropped = 1;
      dropped_beats++;
    end

    // Entries leave the VL queues
    for (int v = 0; v < 4; v++)
      if (occupancy[v] > 0 && !drain_stop[v] && random.percent(drain_percent)) begin
        occupancy[v]--;
        returned[v] = 1;
      end

    // Stall pattern for the next cycle
    ready = 1;
    if (stall_left > 0) begin
      stall_left--;
      ready = 0;
    end
    else if (stall_gap > 0)
      stall_gap--;
    else if (stall_mode == 1) begin
      // Short bursts inside a codeword's flits, apart from each other
      source = peer.find_by_timing(cycle, flit_offset, slot);
      if (source != null && slot >= 3 && slot <= 10 && source.slot_valid[slot] && random.percent(30)) begin
        stall_left = random.range(1, 3) - 1;
        stall_gap  = 5 * 17;
        ready      = 0;
      end
    end
    else if (stall_mode == 2 && random.percent(3)) begin
      stall_left = random.range(1, 40) - 1;
      stall_gap  = random.range(0, 30);
      ready      = 0;
    end
    else if (stall_mode == 4) begin
      // Two cycles low right after the last flit slot of a codeword
      source = peer.find_by_timing(cycle - 1, flit_offset, slot);
      if (source != null && slot == 15) begin
        stall_left = 1;
        ready      = 0;
      end
    end
    else if (stall_mode == 3 && random.percent(10)) begin
      stall_left = random.range(1, 4) - 1;
      ready      = 0;
    end
    else if (stall_mode == 7) begin
      // The slice holds slot 15 for two cycles, so the status that follows
      // goes into its second entry
      source = peer.find_by_timing(cycle, flit_offset, slot);
      if (source != null && slot == 15 && source.slot_valid[15]) begin
        stall_left = 1;
        ready      = 0;
        certain    = 1;
      end
    end
    if (!ready)
      last_ready_low = cycle;
    if (!ready && !certain) begin
      last_stall_cycle = cycle;
      if (stall_left > 2)
        last_long_stall_cycle = cycle + stall_left;
    end
    ready_driven = ready;
  endfunction

  // ---------------------------------------------------------------
  // Egress: what was offered in the cycle that ended, wishes for the next
  // ---------------------------------------------------------------
  function void egress_step(longint cycle, bit in_reset, bit valid, int lane, bit [3:0] ready_seen);
    if (valid && !in_reset) begin
      if (!ready_seen[lane])
        report.error($sformatf("port %0d: egress flit offered on VL %0d without ready", port, lane));
      egress_next[lane]++;
      peer.egress_offered[lane] = egress_next[lane];
      egress_flit[lane]         = code.flit(1, port, lane, egress_next[lane]);
      if (egress_budget > 0)
        egress_budget--;
    end
    want_mask = 0;
    if (!in_reset && cycle >= settle_until && egress_budget != 0 && random.percent(egress_percent))
      want_mask = egress_mask;
    priority_start = random.below(4);
  endfunction
endclass

// ---------------------------------------------------------------
// Credit pool of the port bench
// ---------------------------------------------------------------
class llr_pool_model;
  llr_tb_report report;
  llr_tb_random random;
  int           capacity[4];
  int           outstanding[4];
  int           pending[4];
  int           requested[4];
  int           short_percent;

  function new(llr_tb_report report_handle, longint seed);
    report = report_handle;
    random = new(seed * 31 + 5);
    short_percent = 20;
    for (int v = 0; v < 4; v++) begin
      capacity[v]    = 400;
      outstanding[v] = 0;
      pending[v]     = 0;
      requested[v]   = 0;
    end
  endfunction

  function void reset();
    for (int v = 0; v < 4; v++) begin
      outstanding[v] = 0;
      pending[v]     = 0;
    end
  endfunction

  function void step(bit in_reset, bit [19:0] request, bit [3:0] returned, output bit [19:0] grant);
    int want;
    int give;
    grant = 0;
    if (in_reset) begin
      reset();
      return;
    end
    for (int v = 0; v < 4; v++) begin
      want = int'(request[5 * v +: 5]);
      if (want > 16)
        report.error($sformatf("crd_req VL %0d asks for %0d credits", v, want));
      pending[v]   += want;
      requested[v] += want;
      if (returned[v]) begin
        outstanding[v]--;
        if (outstanding[v] < 0)
          report.error($sformatf("pool VL %0d: an entry came back that was never granted", v));
      end
      give = pending[v];
      if (give > 16)
        give = 16;
      if (give > capacity[v] - outstanding[v])
        give = capacity[v] - outstanding[v];
      if (give > 0 && random.percent(short_percent))
        give = random.below(give + 1);
      pending[v]     -= give;
      outstanding[v] += give;
      grant[5 * v +: 5] = 5'(give);
    end
  endfunction
endclass
