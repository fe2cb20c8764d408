-- ---------------------------------------------------------------
-- replay_pipeline.m  Acceptance, rollback and staged replay per cycle
-- ---------------------------------------------------------------

const
  SLOTS                 : 2;
  SEQ_MOD               : 4;
  WINDOW                : 2;
  ID_MOD                : 8;
  SERIAL_MOD            : 4;
  CREDIT_MOD            : 4;
  SLICE_DEPTH           : 2;
  STATUS_DEPTH          : 2;

  -- the receive and the transmit side share only the codeword status,
  -- which each side takes as free, so each is checked alone
  TRANSMIT_SIDE         : false;

  -- sender rule, false for the release 1.0 sender
  NAK_HOLD              : true;

  -- rule switches, each false reproduces one counterexample
  HOLD_AFTER_ROLLBACK   : true;
  MARK_ROLLBACK_VICTIMS : true;
  VICTIM_NO_ROLLBACK    : true;
  SLICE_KEEPS_ORDER     : true;
  STAGED_NEXT_IGNORE    : true;
  WRITE_BUFFER_FIRST    : true;
  HOLD_ENDS_ON_ACK      : true;
  HOLD_ENDS_ON_CANCEL   : true;

type
  seq_t      : 0..SEQ_MOD-1;
  id_t       : 0..ID_MOD-1;
  serial_t   : 0..SERIAL_MOD-1;
  credit_t   : 0..CREDIT_MOD-1;
  phase_t    : 0..SLOTS;

  codeword_t : record
                 serial  : serial_t;
                 id      : boolean;
                 taken   : boolean;
                 forced  : boolean;
                 victim  : boolean;
                 ending  : seq_t;
                 nak     : boolean;
                 nak_seq : seq_t;
               end;

  status_t   : record
                 valid     : boolean;
                 good      : boolean;
                 id        : boolean;
                 serial    : serial_t;
                 committed : seq_t;
               end;

  flit_t     : record
                 valid  : boolean;
                 seq    : seq_t;
                 id     : boolean;
                 serial : serial_t;
               end;

  beat_t     : record
                 flit   : flit_t;
                 status : status_t;
               end;

  group_t    : record
                 id     : boolean;
                 serial : serial_t;
                 count  : 0..SLOTS;
                 seq    : array [0..SLOTS-1] of seq_t;
               end;

  entry_t    : record
                 valid : boolean;
                 seq   : seq_t;
                 data  : id_t;
               end;

var
  -- codeword timeline: slot checks 0..SLOTS-1, control group SLOTS,
  -- acceptance in the cycle after the control group
  busy          : boolean;
  phase         : phase_t;
  accept_due    : boolean;
  current       : codeword_t;
  accepting     : codeword_t;
  next_serial   : serial_t;
  last_id       : boolean;

  -- receive pointers
  tentative     : seq_t;
  committed     : seq_t;
  hold          : boolean;

  -- crossbar ingress: output register, status queue, slice, staging
  beat_flit     : flit_t;
  status_count  : 0..STATUS_DEPTH;
  status_queue  : array [0..STATUS_DEPTH-1] of status_t;
  ready         : boolean;
  slice_count   : 0..SLICE_DEPTH;
  slice         : array [0..SLICE_DEPTH-1] of beat_t;
  bypass        : status_t;
  group_count   : 0..2;
  groups        : array [0..1] of group_t;
  xbar_expected : seq_t;

  -- transmit side
  next_seq      : seq_t;
  ack_ptr       : seq_t;
  bank          : array [seq_t] of id_t;
  assigned      : array [seq_t] of id_t;
  source_id     : id_t;
  write_buffer  : entry_t;
  stage         : entry_t;
  stage_next    : seq_t;
  read_back     : entry_t;
  out_flit      : entry_t;
  out_head      : boolean;
  spare         : entry_t;
  replay        : boolean;
  replay_ptr    : seq_t;
  replay_hold   : boolean;
  hold_running  : boolean;
  cancel_due    : boolean;
  tx_slot       : phase_t;
  peer_total    : credit_t;
  total_next    : credit_t;
  total_due     : boolean;
  sent_new      : credit_t;

  -- checking state of the transmit side
  hold_seq      : seq_t;
  send_expect   : seq_t;

-- ---------------------------------------------------------------
-- Arithmetic
-- ---------------------------------------------------------------

function seq_sub(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function seq_inc(a : seq_t) : seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

function in_window(x : seq_t; low : seq_t; high : seq_t) : boolean;
begin
  return seq_sub(x, low) <= seq_sub(high, low);
end;

function credit_sub(a : credit_t; b : credit_t) : credit_t;
begin
  return (a + CREDIT_MOD - b) % CREDIT_MOD;
end;

-- ---------------------------------------------------------------
-- Crossbar: one beat from the slice, status before flit
-- ---------------------------------------------------------------

procedure crossbar_status(status : status_t);
begin
  if group_count = 0 then
    error "status reached the crossbar before its flits";
  end;
  if groups[0].serial != status.serial then
    error "status reached the crossbar before its flits";
  end;
  if groups[0].id != status.id then
    error "status identifier names the wrong codeword";
  end;

  if status.good then
    for i : 0..SLOTS-1 do
      if i < groups[0].count then
        if groups[0].seq[i] != xbar_expected then
          error "accepted flit lost or duplicated";
        end;
        xbar_expected := seq_inc(xbar_expected);
      end;
    end;
    if xbar_expected != status.committed then
      error "accepted flit lost or duplicated";
    end;
  end;

  groups[0] := groups[1];
  undefine groups[1];
  group_count := group_count - 1;
end;

procedure crossbar_flit(flit : flit_t);
var
  last : 0..1;
begin
  if group_count > 0 then
    last := group_count - 1;
  end;

  if group_count > 0 & groups[last].serial = flit.serial then
    if groups[last].id != flit.id then
      error "flit identifier changed within a codeword";
    end;
    groups[last].seq[groups[last].count] := flit.seq;
    groups[last].count := groups[last].count + 1;
  else
    if group_count = 2 then
      error "crossbar staging holds more than two codewords";
    end;
    if group_count > 0 & groups[last].id = flit.id then
      error "two staged codewords share an identifier";
    end;
    groups[group_count].id     := flit.id;
    groups[group_count].serial := flit.serial;
    groups[group_count].count  := 1;
    for i : 0..SLOTS-1 do
      undefine groups[group_count].seq[i];
    end;
    groups[group_count].seq[0] := flit.seq;
    group_count := group_count + 1;
  end;
end;

-- ---------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------

procedure cycle(start        : boolean;
                slot_input   : 0..SEQ_MOD;
                decoder_good : boolean;
                crossbar_pop : boolean;
                nak_input    : 0..SEQ_MOD;
                ack_input    : seq_t;
                credit_input : boolean;
                pull         : boolean;
                offer        : boolean;
                expire       : boolean);
var
  check          : boolean;
  slot           : phase_t;
  accepted_good  : boolean;
  rolled_back    : boolean;
  new_tentative  : seq_t;
  new_hold       : boolean;
  beat           : beat_t;
  popped         : beat_t;
  pop            : boolean;
  new_status     : status_t;
  bank_busy      : boolean;
  read_seq       : seq_t;
  read_data      : id_t;
  new_stage      : entry_t;
  new_read_back  : entry_t;
  new_out        : entry_t;
  new_spare      : entry_t;
  nak_seq        : seq_t;
  out_replaced   : boolean;
  shown_old      : boolean;
  shown_new      : boolean;
  new_out_head   : boolean;
  nak_pointer    : seq_t;
  expect_now     : seq_t;
  dropping       : boolean;
begin
  -- ---------------------------------------------------------------
  -- Receive side
  -- ---------------------------------------------------------------

  -- codeword start: slot 0 is checked in this cycle
  if start then
    busy                 := true;
    phase                := 0;
    current.serial       := next_serial;
    undefine current.id;
    current.taken        := false;
    current.forced       := false;
    current.victim       := false;
    current.nak          := false;
    undefine current.ending;
    undefine current.nak_seq;
    next_serial          := (next_serial + 1) % SERIAL_MOD;

    -- hold ends at slot 0 of a codeword that starts after the rollback
    hold := false;
  end;

  check         := false;
  slot          := 0;
  if busy then
    check := phase < SLOTS;
    slot  := phase;
  end;
  new_tentative := tentative;
  new_hold      := hold;
  rolled_back   := false;
  accepted_good := false;

  -- acceptance of the previous codeword (pointer registers change next cycle)
  if accept_due then
    accepted_good := decoder_good & !accepting.forced & !accepting.victim;

    if accepted_good then
      committed := accepting.ending;
    elsif !decoder_good | accepting.forced | !VICTIM_NO_ROLLBACK then
      rolled_back   := true;
      new_tentative := committed;
      if HOLD_AFTER_ROLLBACK then
        new_hold := true;
      end;
      -- the codeword whose slot 0 is checked now started on old pointers
      if MARK_ROLLBACK_VICTIMS & check & slot = 0 then
        current.victim := true;
        if decoder_good & !accepting.forced then
          error "cascade: a codeword failed by rollback alone fails the next";
        end;
      end;
    end;

    if accepting.taken then
      new_status.valid     := true;
      new_status.good      := accepted_good;
      new_status.id        := accepting.id;
      new_status.serial    := accepting.serial;
      new_status.committed := committed;
      if SLICE_KEEPS_ORDER then
        if status_count = STATUS_DEPTH then
          error "status queue overflow";
        end;
        status_queue[status_count] := new_status;
        status_count := status_count + 1;
      else
        bypass := new_status;
      end;
    end;
  end;

  -- beat shown on the crossbar ingress this cycle
  beat.flit := beat_flit;
  if SLICE_KEEPS_ORDER & status_count > 0 then
    beat.status := status_queue[0];
  else
    beat.status.valid := false;
    undefine beat.status.good;
    undefine beat.status.id;
    undefine beat.status.serial;
    undefine beat.status.committed;
  end;

  -- crossbar takes the slice head
  pop := crossbar_pop & slice_count > 0;
  if pop then
    popped := slice[0];
    for i : 0..SLICE_DEPTH-2 do
      slice[i] := slice[i + 1];
    end;
    undefine slice[SLICE_DEPTH - 1];
    slice_count := slice_count - 1;
    if popped.status.valid then
      if popped.flit.valid & popped.status.id = popped.flit.id then
        error "status with a flit names the flit's own identifier";
      end;
      crossbar_status(popped.status);
    end;
    if popped.flit.valid then
      crossbar_flit(popped.flit);
    end;
  end;

  -- a status off the slice path reaches the crossbar at once
  if !SLICE_KEEPS_ORDER & bypass.valid then
    crossbar_status(bypass);
    bypass.valid := false;
    undefine bypass.good;
    undefine bypass.id;
    undefine bypass.serial;
    undefine bypass.committed;
  end;

  -- beat transfer under the registered ready
  if beat.flit.valid | beat.status.valid then
    if ready then
      slice[slice_count] := beat;
      slice_count := slice_count + 1;
      if beat.status.valid then
        for i : 0..STATUS_DEPTH-2 do
          status_queue[i] := status_queue[i + 1];
        end;
        undefine status_queue[STATUS_DEPTH - 1];
        status_count := status_count - 1;
      end;
      if beat.flit.valid & !current.taken then
        current.taken := true;
        current.id    := beat.flit.id;
        last_id       := beat.flit.id;
      end;
    elsif beat.flit.valid then
      -- flit dropped, its codeword forced to fail
      current.forced := true;
    end;
  end;
  ready := slice_count < SLICE_DEPTH;

  -- provisional check of one flit slot against the tentative pointer
  beat_flit.valid := false;
  undefine beat_flit.seq;
  undefine beat_flit.id;
  undefine beat_flit.serial;
  if check & slot_input > 0 & !hold then
    if slot_input - 1 = tentative then
      if slot = 0 & status_count = STATUS_DEPTH then
        current.forced := true;
      elsif !current.forced then
        beat_flit.valid  := true;
        beat_flit.seq    := tentative;
        -- identifier toggles once per codeword with a flit taken
        if current.taken then
          beat_flit.id   := current.id;
        else
          beat_flit.id   := !last_id;
        end;
        beat_flit.serial := current.serial;
        if !rolled_back then
          new_tentative := seq_inc(tentative);
        end;
      end;
    end;
  end;

  -- ---------------------------------------------------------------
  -- Transmit side
  -- ---------------------------------------------------------------

  -- the framer shows a slot from this cycle's registers
  shown_new := false;
  shown_old := false;
  if tx_slot < SLOTS then
    if out_flit.valid then
      shown_old := true;
    elsif !replay & offer
          & credit_sub(peer_total, sent_new) > 0
          & seq_sub(next_seq, ack_ptr) < WINDOW then
      shown_new := true;
    end;
  end;

  bank_busy     := false;
  out_replaced  := false;
  new_stage     := stage;
  new_read_back := read_back;
  new_out       := out_flit;
  new_out_head  := out_head;
  new_spare     := spare;
  if replay then
    expect_now := send_expect;
  end;

  -- A staging read of another number in the cycle before drops the
  -- replay's first flit if it still waits. A pull in this cycle still
  -- sends it, but is never seen as the pull that starts the timer.
  dropping   := cancel_due & out_flit.valid & out_head;
  cancel_due := false;

  -- hold timer, abstract: it may run out at any time after it started
  if expire then
    replay_hold  := false;
    hold_running := false;
    undefine hold_seq;
  end;

  -- credit total of an accepted codeword applies one cycle later
  if total_due then
    peer_total := total_next;
    total_due  := false;
    undefine total_next;
  end;

  -- replay read data from the previous cycle
  if read_back.valid then
    new_spare := read_back;
    new_read_back.valid := false;
    undefine new_read_back.seq;
    undefine new_read_back.data;
  end;

  -- acceptance of the NAK, ACK and credit total
  if accept_due & accepting.nak then
    new_stage.valid := false;
    undefine new_stage.seq;
    undefine new_stage.data;
  end;
  if accept_due & accepted_good then
    if accepting.nak then
      nak_seq := accepting.nak_seq;
      if in_window(nak_seq, ack_ptr, next_seq) & nak_seq != next_seq
         & !(STAGED_NEXT_IGNORE & nak_seq = stage_next) then
        if NAK_HOLD & replay_hold & nak_seq = ack_ptr then
          -- repeat of the replay's own NAK, ignored
          if nak_seq != hold_seq then
            error "NAK ignored that does not repeat the replay's own NAK";
          end;
        else
          ack_ptr      := nak_seq;
          replay       := true;
          new_out      := stage;
          new_out_head := true;
          out_replaced := true;
          replay_ptr   := seq_inc(nak_seq);
          send_expect  := nak_seq;
          new_read_back.valid := false;
          undefine new_read_back.seq;
          undefine new_read_back.data;
          new_spare.valid := false;
          undefine new_spare.seq;
          undefine new_spare.data;
          if NAK_HOLD then
            replay_hold  := true;
            hold_running := false;
            hold_seq     := nak_seq;
          end;
        end;
      end;
    end;

    -- the hold ends when the ACK moves the pointer off the NAKed flit
    nak_pointer := ack_ptr;
    if in_window(ack_input, ack_ptr, next_seq) then
      ack_ptr := ack_input;
    end;
    if HOLD_ENDS_ON_ACK & replay_hold & ack_ptr != nak_pointer then
      replay_hold  := false;
      hold_running := false;
      undefine hold_seq;
    end;
    if credit_input & credit_sub(peer_total, sent_new) < WINDOW then
      total_next := (peer_total + 1) % CREDIT_MOD;
      total_due  := true;
    end;
  end;
  if accept_due then
    undefine stage_next;
  end;

  -- staged read of the flit named by a NAK in slot 0
  if check & slot = 0 & nak_input > 0 then
    nak_seq := nak_input - 1;
    if new_out.valid & new_out_head & new_out.seq != nak_seq then
      cancel_due := true;
    end;

    if in_window(nak_seq, ack_ptr, next_seq) then
      current.nak     := true;
      current.nak_seq := nak_seq;
      bank_busy       := true;
      new_stage.valid := true;
      new_stage.seq   := nak_seq;
      new_stage.data  := bank[nak_seq];
      stage_next := next_seq;
    end;
  end;

  -- write buffer drains ahead of a replay read
  if write_buffer.valid & !bank_busy & WRITE_BUFFER_FIRST then
    bank[write_buffer.seq] := write_buffer.data;
    write_buffer.valid := false;
    undefine write_buffer.seq;
    undefine write_buffer.data;
    bank_busy := true;
  end;

  -- replay read of the next flit
  if replay & !bank_busy & !new_spare.valid & !new_read_back.valid & replay_ptr != next_seq then
    new_read_back.valid := true;
    new_read_back.seq   := replay_ptr;
    new_read_back.data  := bank[replay_ptr];
    replay_ptr := seq_inc(replay_ptr);
    bank_busy  := true;
  end;

  if write_buffer.valid & !bank_busy then
    bank[write_buffer.seq] := write_buffer.data;
    write_buffer.valid := false;
    undefine write_buffer.seq;
    undefine write_buffer.data;
    bank_busy := true;
  end;

  -- first flit dropped, the replay goes on from the next one
  if dropping & !out_replaced then
    if HOLD_ENDS_ON_CANCEL & replay_hold then
      replay_hold  := false;
      hold_running := false;
      undefine hold_seq;
    end;
    if !(pull & shown_old) then
      send_expect   := seq_inc(expect_now);
      new_out.valid := false;
      new_out_head  := false;
      undefine new_out.seq;
      undefine new_out.data;
    end;
  end;

  -- pull of the shown slot
  if pull then
    if shown_old then
      if out_flit.data != assigned[out_flit.seq] then
        error "stale replay data sent under a sequence number";
      end;
      if out_flit.seq != expect_now then
        error "replayed flit out of order";
      end;

      -- hold timer starts at the pull of the replay's first flit
      if out_head & replay_hold & !hold_running & !out_replaced & !dropping then
        hold_running := true;
      end;

      if !out_replaced then
        send_expect   := seq_inc(expect_now);
        new_out.valid := false;
        new_out_head  := false;
        undefine new_out.seq;
        undefine new_out.data;
      end;
    elsif shown_new then
      -- the total of the codeword accepted last cycle is not yet applied
      if total_due then
        if credit_sub(total_next, sent_new) = 0 then
          error "flit sent without a credit";
        end;
      end;
      assigned[next_seq] := source_id;
      if bank_busy then
        if write_buffer.valid then
          error "write buffer overflow";
        end;
        write_buffer.valid := true;
        write_buffer.seq   := next_seq;
        write_buffer.data  := source_id;
      else
        bank[next_seq] := source_id;
      end;
      source_id := (source_id + 1) % ID_MOD;
      sent_new  := (sent_new + 1) % CREDIT_MOD;
      next_seq  := seq_inc(next_seq);
    end;
    tx_slot := (tx_slot + 1) % (SLOTS + 1);
  end;

  -- output register refills from the spare entry
  if !new_out.valid & new_spare.valid then
    new_out := new_spare;
    new_spare.valid := false;
    undefine new_spare.seq;
    undefine new_spare.data;
  end;

  if replay & !new_out.valid & !new_spare.valid & !new_read_back.valid & replay_ptr = next_seq then
    if send_expect != next_seq then
      error "replay ended before its last flit";
    end;
    replay := false;
    undefine replay_ptr;
    undefine send_expect;
  end;

  stage     := new_stage;
  read_back := new_read_back;
  out_flit  := new_out;
  out_head  := new_out_head;
  spare     := new_spare;

  -- ---------------------------------------------------------------
  -- Timeline and pointer registers
  -- ---------------------------------------------------------------

  if accept_due then
    accept_due := false;
    undefine accepting;
  end;
  if busy then
    if check & slot = SLOTS - 1 then
      current.ending := new_tentative;
    end;
    if phase = SLOTS then
      busy       := false;
      accept_due := true;
      accepting  := current;
      undefine current;
      undefine phase;
    else
      phase := phase + 1;
    end;
  end;

  tentative := new_tentative;
  hold      := new_hold;
end;

function will_check(start : boolean) : boolean;
begin
  return start | (busy & phase < SLOTS);
end;

function will_check_first(start : boolean) : boolean;
begin
  return start | (busy & phase = 0);
end;

ruleset start        : boolean;
        slot_input   : 0..SEQ_MOD;
        decoder_good : boolean;
        crossbar_pop : boolean
do
  rule "receive side cycle"
    !TRANSMIT_SIDE
    & (!busy | !start)
    & (slot_input = 0 | will_check(start))
    & (decoder_good | accept_due)
  ==>
  begin
    cycle(start, slot_input, decoder_good, crossbar_pop, 0, 0, false, false, false, false);
  end;
end;

ruleset start        : boolean;
        nak_input    : 0..SEQ_MOD;
        decoder_good : boolean;
        ack_input    : seq_t;
        credit_input : boolean;
        pull         : boolean;
        offer        : boolean;
        expire       : boolean
do
  rule "transmit side cycle"
    TRANSMIT_SIDE
    & (!busy | !start)
    & (nak_input = 0 | will_check_first(start))
    & (accept_due | (decoder_good & ack_input = 0 & !credit_input))
    & (!expire | hold_running)
  ==>
  begin
    cycle(start, 0, decoder_good, true, nak_input, ack_input, credit_input, pull, offer, expire);
  end;
end;

-- ---------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------

startstate "out of reset"
begin
  busy          := false;
  undefine phase;
  accept_due    := false;
  undefine current;
  undefine accepting;
  next_serial   := 0;
  last_id       := true;

  tentative     := 0;
  committed     := 0;
  hold          := false;

  beat_flit.valid := false;
  undefine beat_flit.seq;
  undefine beat_flit.id;
  undefine beat_flit.serial;
  status_count  := 0;
  undefine status_queue;
  ready         := true;
  slice_count   := 0;
  undefine slice;
  bypass.valid  := false;
  undefine bypass.good;
  undefine bypass.id;
  undefine bypass.serial;
  undefine bypass.committed;
  group_count   := 0;
  undefine groups;
  xbar_expected := 0;

  next_seq      := 0;
  ack_ptr       := 0;
  for s : seq_t do
    bank[s]     := ID_MOD - 1;
    assigned[s] := ID_MOD - 2;
  end;
  source_id     := 0;
  write_buffer.valid := false;
  undefine write_buffer.seq;
  undefine write_buffer.data;
  stage.valid   := false;
  undefine stage.seq;
  undefine stage.data;
  undefine stage_next;
  read_back.valid := false;
  undefine read_back.seq;
  undefine read_back.data;
  out_flit.valid := false;
  undefine out_flit.seq;
  undefine out_flit.data;
  out_head      := false;
  spare.valid   := false;
  undefine spare.seq;
  undefine spare.data;
  replay        := false;
  undefine replay_ptr;
  replay_hold   := false;
  hold_running  := false;
  cancel_due    := false;
  undefine hold_seq;
  undefine send_expect;
  tx_slot       := 0;
  peer_total    := 2;
  undefine total_next;
  total_due     := false;
  sent_new      := 0;
end;

-- ---------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------

invariant "committed pointer within the window of the tentative one"
  seq_sub(tentative, committed) < SEQ_MOD;

invariant "sender window"
  seq_sub(next_seq, ack_ptr) <= WINDOW;

-- The timer starts only at the pull of the replay's first flit. Once that
-- flit no longer waits, a hold whose timer never started ends only on an
-- ACK that moves the pointer. A peer that lacks the flit sends none, and
-- every NAK it sends names the pointer and is held, so the VL stops.
invariant "every replay hold can end without an ACK"
  !replay_hold | hold_running | (out_flit.valid & out_head);
