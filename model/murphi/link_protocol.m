-- ---------------------------------------------------------------
-- link_protocol.m  Link retry, credit and start-up protocol
-- ---------------------------------------------------------------

const
  SEQ_MOD              : 4;
  WINDOW               : 2;
  CREDIT_MOD           : 4;
  INIT_WINDOW          : 2;
  RESERVE              : 1;
  SHARED               : 1;
  CAPACITY             : 3;
  ID_MOD               : 8;
  CHANNEL_DEPTH        : 2;
  DEMAND_MAX           : 5;
  RESET_BUDGET         : 1;
  OFFER_BUDGET         : 3;

  -- sender rule, false for the release 1.0 sender; the one-replay check
  -- fails on that sender and is left out when it is checked for safety
  NAK_HOLD             : true;
  ONE_REPLAY_CHECKED   : true;

  -- rule switches, each false reproduces one counterexample
  PEER_UP_BEFORE_FLITS : true;
  RESET_HOLD           : true;
  EGRESS_DROP_ON_CLEAR : true;
  STAGED_NEXT_IGNORE   : true;
  KEEP_UNSPENT         : true;
  PORT_RESERVE         : true;
  DUPLICATE_CLOSED     : true;
  DEMAND_COUNTED       : true;
  HOLD_COVERS_LOOP     : true;
  HOLD_TIMER           : true;
  HOLD_ENDS_ON_ACK     : true;
  HOLD_ENDS_AT_CLEAR   : true;

type
  seq_t      : 0..SEQ_MOD-1;
  credit_t   : 0..CREDIT_MOD-1;
  id_t       : 0..ID_MOD-1;
  epoch_t    : 0..1;
  count_t    : 0..CAPACITY;
  link_t     : enum { INIT, INIT_DONE, UP };

  data_t     : record
                 id    : id_t;
                 epoch : epoch_t;
               end;

  forward_t  : record
                 stale : boolean;
                 state : link_t;
                 valid : boolean;
                 seq   : seq_t;
                 data  : data_t;
               end;

  reverse_t  : record
                 stale    : boolean;
                 state    : link_t;
                 nak      : boolean;
                 expected : seq_t;
                 total    : credit_t;
                 fresh    : boolean;
               end;

var
  -- port 0 transmit side
  tx_state       : link_t;
  tx_peer_up     : boolean;
  next_seq       : seq_t;
  ack_ptr        : seq_t;
  peer_total     : credit_t;
  sent_new       : credit_t;
  replay         : boolean;
  replay_ptr     : seq_t;
  head_valid     : boolean;
  head_data      : data_t;
  bank           : array [seq_t] of data_t;
  queue_valid    : boolean;
  queue_data     : data_t;
  replay_hold    : boolean;
  hold_running   : boolean;

  -- port 0 decoder holding a codeword of port 1
  decode_valid   : boolean;
  decode         : reverse_t;
  stage_valid    : boolean;
  stage_data     : data_t;
  stage_next     : seq_t;

  -- links, in order
  forward_count  : 0..CHANNEL_DEPTH;
  forward        : array [0..CHANNEL_DEPTH-1] of forward_t;
  reverse_count  : 0..CHANNEL_DEPTH;
  reverse        : array [0..CHANNEL_DEPTH-1] of reverse_t;

  -- port 1 receive side
  rx_state       : link_t;
  expected       : seq_t;
  nak_pending    : boolean;
  advertised     : credit_t;
  received       : credit_t;

  -- port 1 tile: pool, crossbar entries, one other port
  demand         : 0..DEMAND_MAX;
  occupied       : count_t;
  granted        : count_t;
  other_granted  : count_t;
  other_blocked  : boolean;

  -- checking state
  source_id      : id_t;
  source_used    : boolean;
  source_epoch   : epoch_t;
  delivered_last : 0..ID_MOD;
  session_epoch  : epoch_t;
  resets_left    : 0..RESET_BUDGET;
  old_from_tx    : 0..CHANNEL_DEPTH;
  old_from_rx    : 0..CHANNEL_DEPTH+1;
  offers_left    : 0..OFFER_BUDGET;

  -- checking state of the replay hold
  hold_seq       : 0..SEQ_MOD;
  head_left      : 0..CHANNEL_DEPTH;
  loop_left      : 0..CHANNEL_DEPTH+1;
  unanswered     : boolean;
  unpaid_replay  : boolean;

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

function credit_sub(a : credit_t; b : credit_t) : credit_t;
begin
  return (a + CREDIT_MOD - b) % CREDIT_MOD;
end;

function in_window(x : seq_t; low : seq_t; high : seq_t) : boolean;
begin
  return seq_sub(x, low) <= seq_sub(high, low);
end;

function share_used(own : count_t; other : count_t) : 0..2*CAPACITY;
var
  used : 0..2*CAPACITY;
begin
  used := 0;
  if own > RESERVE then
    used := used + own - RESERVE;
  end;
  if other > RESERVE then
    used := used + other - RESERVE;
  end;
  return used;
end;

function may_grant(own : count_t; other : count_t) : boolean;
begin
  if PORT_RESERVE then
    return own < RESERVE | share_used(own, other) < SHARED;
  else
    return own + other < CAPACITY;
  end;
end;

-- ---------------------------------------------------------------
-- Replay hold of port 0
-- ---------------------------------------------------------------
-- The hold timer is abstract. It starts when the first replayed flit is
-- pulled and may run out only once that flit's codeword has been taken or
-- lost by port 1 and every codeword that port 1 framed before then has
-- reached port 0, which is the link round trip that the timer covers.
-- A NAK is fresh when port 1 lost a codeword after the last replay start
-- from the NAK's number, and only a fresh NAK may start a replay.

procedure hold_clear();
begin
  replay_hold  := false;
  hold_running := false;
  undefine hold_seq;
  undefine head_left;
  undefine loop_left;
end;

procedure hold_start(n : seq_t);
begin
  replay_hold  := true;
  hold_running := false;
  hold_seq     := n;
  undefine head_left;
  undefine loop_left;
end;

procedure forward_taken();
begin
  if hold_running then
    if head_left > 0 then
      head_left := head_left - 1;
      if head_left = 0 then
        loop_left := reverse_count;
        if decode_valid then
          loop_left := loop_left + 1;
        end;
      end;
    end;
  end;
end;

procedure reverse_taken();
begin
  if hold_running then
    if head_left = 0 & loop_left > 0 then
      loop_left := loop_left - 1;
    end;
  end;
end;

-- a replay from n answers every NAK of n framed so far
procedure answer(n : seq_t);
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < reverse_count then
      if reverse[i].nak & reverse[i].expected = n then
        reverse[i].fresh := false;
      end;
    end;
  end;
  if expected = n then
    unanswered := false;
  end;
end;

-- ---------------------------------------------------------------
-- Session clear
-- ---------------------------------------------------------------

procedure sender_clear();
begin
  tx_peer_up := false;
  next_seq   := 0;
  ack_ptr    := 0;
  peer_total := 0;
  sent_new   := 0;
  replay     := false;
  undefine replay_ptr;
  head_valid := false;
  undefine head_data;
  stage_valid := false;
  undefine stage_data;
  undefine stage_next;

  if HOLD_ENDS_AT_CLEAR then
    hold_clear();
  elsif replay_hold then
    hold_seq := SEQ_MOD;
  end;

  if EGRESS_DROP_ON_CLEAR then
    queue_valid := false;
    undefine queue_data;
  end;

  -- a new session number only after flits were taken
  if source_used then
    source_used  := false;
    source_epoch := 1 - source_epoch;
  end;
end;

procedure receiver_clear();
var
  unspent : credit_t;
begin
  unspent := 0;
  if KEEP_UNSPENT then
    unspent := credit_sub(advertised, received);
  end;

  expected    := 0;
  nak_pending := false;
  unanswered  := false;
  advertised  := unspent;
  received    := 0;
  if DEMAND_COUNTED then
    if unspent + demand < INIT_WINDOW then
      demand := INIT_WINDOW - unspent;
    end;
  elsif unspent < INIT_WINDOW then
    demand := demand + INIT_WINDOW - unspent;
  end;

  session_epoch := source_epoch;
end;

-- ---------------------------------------------------------------
-- Port 0: crossbar egress and framer
-- ---------------------------------------------------------------

rule "crossbar offers a flit to port 0"
  tx_state = UP
  & (tx_peer_up | !PEER_UP_BEFORE_FLITS)
  & !replay
  & !queue_valid
  & credit_sub(peer_total, sent_new) > 0
  & seq_sub(next_seq, ack_ptr) < WINDOW
  & offers_left > 0
==>
begin
  queue_valid        := true;
  queue_data.id      := source_id;
  queue_data.epoch   := source_epoch;
  source_id          := (source_id + 1) % ID_MOD;
  source_used        := true;
  offers_left        := offers_left - 1;
end;

rule "port 0 sends a codeword"
  forward_count < CHANNEL_DEPTH
==>
var
  word : forward_t;
begin
  word.stale := old_from_rx > 0;
  word.state := tx_state;
  word.valid := false;
  undefine word.seq;
  undefine word.data;

  if tx_state = UP then
    if replay then
      word.valid := true;
      word.seq   := replay_ptr;
      if head_valid then
        word.data  := head_data;
        head_valid := false;
        undefine head_data;

        -- hold timer starts at the pull of the replay's first flit
        if replay_hold & !hold_running then
          hold_running := true;
          head_left    := forward_count + 1;
        end;
      else
        word.data := bank[replay_ptr];
      end;
      replay_ptr := seq_inc(replay_ptr);
      if replay_ptr = next_seq then
        replay := false;
        undefine replay_ptr;
      end;
    elsif queue_valid then
      word.valid     := true;
      word.seq       := next_seq;
      word.data      := queue_data;
      bank[next_seq] := queue_data;
      next_seq       := seq_inc(next_seq);
      sent_new       := (sent_new + 1) % CREDIT_MOD;
      queue_valid    := false;
      undefine queue_data;
    end;
  end;

  forward[forward_count] := word;
  forward_count          := forward_count + 1;
end;

-- ---------------------------------------------------------------
-- Port 0: receive path (acknowledges and credits of port 1)
-- ---------------------------------------------------------------

rule "port 0 corrects a codeword"
  !decode_valid & reverse_count > 0
==>
begin
  if RESET_HOLD & reverse[0].stale then
    if old_from_rx > 0 then
      old_from_rx := old_from_rx - 1;
    end;
    reverse_taken();
  else
    decode       := reverse[0];
    decode_valid := true;

    -- staged replay read
    if decode.nak then
      stage_valid := true;
      stage_data  := bank[decode.expected];
      stage_next  := next_seq;
    end;
  end;

  for i : 0..CHANNEL_DEPTH-2 do
    reverse[i] := reverse[i + 1];
  end;
  undefine reverse[CHANNEL_DEPTH - 1];
  reverse_count := reverse_count - 1;
end;

rule "port 0 accepts a good codeword"
  decode_valid
==>
var
  peer    : link_t;
  restart : boolean;
  n       : seq_t;
begin
  reverse_taken();
  peer    := decode.state;
  restart := false;

  switch tx_state
  case INIT:
    if peer != UP then
      restart  := true;
      tx_state := INIT_DONE;
    end;
  case INIT_DONE:
    if peer != INIT then
      tx_state := UP;
    end;
  case UP:
    if peer = INIT then
      restart  := true;
      tx_state := INIT_DONE;
    end;
  end;

  if restart then
    sender_clear();
  elsif tx_state = UP then
    if peer = UP then
      tx_peer_up := true;
    end;

    n := decode.expected;
    if !in_window(n, ack_ptr, next_seq) then
      error "acknowledge outside the sender window";
    end;

    -- negative acknowledge
    if decode.nak then
      if n != next_seq & !(STAGED_NEXT_IGNORE & stage_valid & n = stage_next) then
        if NAK_HOLD & replay_hold & n = ack_ptr then
          -- repeat of the NAK that started the replay, ignored
          if hold_seq != n then
            error "NAK ignored that does not repeat the replay's own NAK";
          end;
        else
          -- replay start
          if ONE_REPLAY_CHECKED then
            if !decode.fresh then
              unpaid_replay := true;
            end;
            answer(n);
          end;
          ack_ptr    := n;
          replay     := true;
          replay_ptr := n;
          head_valid := true;
          head_data  := stage_data;
          if NAK_HOLD then
            hold_start(n);
          end;
        end;
      end;
    end;

    -- cumulative acknowledge of n - 1; the hold ends when the pointer moves
    if HOLD_ENDS_ON_ACK & replay_hold & n != ack_ptr then
      hold_clear();
    end;
    ack_ptr := n;

    -- credits
    peer_total := decode.total;
  end;

  if old_from_rx > 0 then
    old_from_rx := old_from_rx - 1;
  end;
  decode_valid := false;
  undefine decode;
  stage_valid := false;
  undefine stage_data;
  undefine stage_next;
end;

rule "port 0 fails a codeword"
  decode_valid
==>
begin
  reverse_taken();
  if old_from_rx > 0 then
    old_from_rx := old_from_rx - 1;
  end;
  decode_valid := false;
  undefine decode;
  stage_valid := false;
  undefine stage_data;
  undefine stage_next;
end;

-- ---------------------------------------------------------------
-- Port 1: receive path
-- ---------------------------------------------------------------

procedure receive_forward(word : forward_t);
var
  peer     : link_t;
  restart  : boolean;
  ahead    : seq_t;
  back     : seq_t;
begin
  -- flit slot, against the state before this codeword
  if word.valid then
    if rx_state = UP then
      ahead := seq_sub(word.seq, expected);
      back  := seq_sub(expected, word.seq);
      if ahead = 0 then
        if word.data.id = ID_MOD - 1 then
          error "unwritten replay entry delivered";
        end;
        if word.data.id + 1 <= delivered_last then
          error "flit delivered twice or out of order";
        end;
        if word.data.epoch != session_epoch then
          error "flit of another session delivered";
        end;
        if granted <= occupied then
          error "flit accepted without a credit";
        end;
        delivered_last := word.data.id + 1;
        expected    := seq_inc(expected);
        received    := (received + 1) % CREDIT_MOD;
        occupied    := occupied + 1;
        demand      := demand + 1;
        nak_pending := false;
        unanswered  := false;
      elsif back >= 1 & (back < WINDOW | (DUPLICATE_CLOSED & back = WINDOW)) then
        -- duplicate, dropped
      elsif ahead >= 1 & ahead < WINDOW then
        nak_pending := true;
      else
        error "flit number outside both windows";
      end;
    elsif rx_state = INIT_DONE & word.data.epoch = session_epoch then
      error "flit of the session dropped before the port is up";
    end;
  end;

  -- link state
  peer    := word.state;
  restart := false;
  switch rx_state
  case INIT:
    if peer != UP then
      restart  := true;
      rx_state := INIT_DONE;
    end;
  case INIT_DONE:
    if peer != INIT then
      rx_state := UP;
    end;
  case UP:
    if peer = INIT then
      restart  := true;
      rx_state := INIT_DONE;
    end;
  end;

  if restart then
    receiver_clear();
  end;
end;

rule "port 1 accepts a good codeword"
  forward_count > 0
==>
var
  word : forward_t;
begin
  word := forward[0];
  for i : 0..CHANNEL_DEPTH-2 do
    forward[i] := forward[i + 1];
  end;
  undefine forward[CHANNEL_DEPTH - 1];
  forward_count := forward_count - 1;
  if old_from_tx > 0 then
    old_from_tx := old_from_tx - 1;
  end;
  forward_taken();

  if !(RESET_HOLD & word.stale) then
    receive_forward(word);
  end;
end;

rule "port 1 fails a codeword"
  forward_count > 0
==>
begin
  for i : 0..CHANNEL_DEPTH-2 do
    forward[i] := forward[i + 1];
  end;
  undefine forward[CHANNEL_DEPTH - 1];
  forward_count := forward_count - 1;
  if old_from_tx > 0 then
    old_from_tx := old_from_tx - 1;
  end;
  forward_taken();

  -- rollback to the committed pointer
  nak_pending := true;
  if ONE_REPLAY_CHECKED then
    unanswered := true;
  end;
end;

rule "port 1 sends a codeword"
  reverse_count < CHANNEL_DEPTH
==>
var
  word : reverse_t;
begin
  word.stale    := old_from_tx > 0;
  word.state    := rx_state;
  word.nak      := nak_pending;
  word.expected := expected;
  word.total    := advertised;
  if nak_pending & ONE_REPLAY_CHECKED then
    word.fresh := unanswered;
  else
    undefine word.fresh;
  end;
  reverse[reverse_count] := word;
  reverse_count          := reverse_count + 1;
end;

-- ---------------------------------------------------------------
-- Port 1 tile: credit pool and crossbar
-- ---------------------------------------------------------------

rule "pool grants a credit to port 1"
  demand > 0 & may_grant(granted, other_granted)
==>
begin
  demand     := demand - 1;
  granted    := granted + 1;
  advertised := (advertised + 1) % CREDIT_MOD;
end;

rule "pool grants a credit to the other port"
  other_granted < CAPACITY & may_grant(other_granted, granted)
==>
begin
  other_granted := other_granted + 1;
end;

rule "crossbar frees an entry of port 1"
  occupied > 0
==>
begin
  occupied := occupied - 1;
  granted  := granted - 1;
end;

rule "crossbar frees an entry of the other port"
  !other_blocked & other_granted > 0
==>
begin
  other_granted := other_granted - 1;
end;

rule "hold timer of port 0 runs out"
  HOLD_TIMER & replay_hold & hold_running
  & (!HOLD_COVERS_LOOP | (head_left = 0 & loop_left = 0))
==>
begin
  hold_clear();
end;

-- ---------------------------------------------------------------
-- Resets of one port alone
-- ---------------------------------------------------------------
-- A codeword that the peer sent before it had taken every codeword the
-- reset port sent before its reset is marked stale. The hold after a reset
-- lasts one link round trip, so the reset port never acts on one.

rule "port 0 is reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  tx_state    := INIT;
  queue_valid := false;
  undefine queue_data;
  if decode_valid & old_from_rx > 0 then
    old_from_rx := old_from_rx - 1;
  end;
  for i : 0..CHANNEL_DEPTH-1 do
    if i < reverse_count then
      reverse[i].stale := true;
    end;
  end;
  old_from_tx  := forward_count;
  decode_valid := false;
  undefine decode;
  sender_clear();

  -- core reset clears the hold
  hold_clear();
end;

rule "port 1 tile is reset"
  resets_left > 0
==>
begin
  resets_left   := resets_left - 1;
  rx_state      := INIT;
  for i : 0..CHANNEL_DEPTH-1 do
    if i < forward_count then
      forward[i].stale := true;
    end;
  end;
  old_from_rx   := reverse_count;
  if decode_valid then
    old_from_rx := old_from_rx + 1;
  end;
  expected      := 0;
  nak_pending   := false;
  unanswered    := false;
  advertised    := 0;
  received      := 0;
  demand        := 0;
  occupied      := 0;
  granted       := 0;
  other_granted := 0;
  session_epoch := source_epoch;
end;

-- ---------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------

ruleset budget : 0..RESET_BUDGET; blocked : boolean do
  startstate "both ports leave reset"
  begin
    tx_state      := INIT;
    tx_peer_up    := false;
    next_seq      := 0;
    ack_ptr       := 0;
    peer_total    := 0;
    sent_new      := 0;
    replay        := false;
    undefine replay_ptr;
    head_valid    := false;
    undefine head_data;
    for s : seq_t do
      bank[s].id    := ID_MOD - 1;
      bank[s].epoch := 1;
    end;
    queue_valid   := false;
    undefine queue_data;
    replay_hold   := false;
    hold_running  := false;
    decode_valid  := false;
    undefine decode;
    stage_valid   := false;
    undefine stage_data;
    undefine stage_next;

    forward_count := 0;
    undefine forward;
    reverse_count := 0;
    undefine reverse;

    rx_state      := INIT;
    expected      := 0;
    nak_pending   := false;
    advertised    := 0;
    received      := 0;
    demand        := 0;
    occupied      := 0;
    granted       := 0;
    other_granted := 0;
    other_blocked := blocked;

    source_id     := 0;
    source_used   := false;
    source_epoch  := 0;
    delivered_last := 0;
    session_epoch  := 0;
    old_from_tx   := 0;
    old_from_rx   := 0;
    resets_left   := budget;
    offers_left   := OFFER_BUDGET;
    undefine hold_seq;
    undefine head_left;
    undefine loop_left;
    unanswered    := false;
    unpaid_replay := false;
  end;
end;

-- ---------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------

invariant "credits conserved at port 1"
  granted >= occupied
  & granted + other_granted <= CAPACITY
  & credit_sub(advertised, received) = (granted - occupied) % CREDIT_MOD;

invariant "credit window of port 1"
  credit_sub(advertised, received) + demand <= INIT_WINDOW;

invariant "sender window"
  seq_sub(next_seq, ack_ptr) <= WINDOW;

invariant "one replay per lost codeword"
  !ONE_REPLAY_CHECKED | !unpaid_replay;

liveness "every flit taken is acknowledged and the credits return"
  tx_state = UP & tx_peer_up & rx_state = UP
  & !replay & !queue_valid & ack_ptr = next_seq
  & credit_sub(peer_total, sent_new) > 0;
