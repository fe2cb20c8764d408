# ---------------------------------------------------------------
# link.py  Reference rules of the link tag, receiver and sender
# ---------------------------------------------------------------

SEQ_BITS    = 9
SEQ_MOD     = 1 << SEQ_BITS
WINDOW      = 256
CREDIT_MOD  = 256
VLS         = 4
NAK_SLOTS   = 4
REPLAY_HOLD = 1024
HOLD_MOD    = 1 << 11
NEVER       = -(1 << 62)
FOREVER     = 1 << 62

INIT        = 0
INIT_DONE   = 1
UP          = 2

ACK         = 0
NAK         = 1


def seq_add(a, b):
    return (a + b) % SEQ_MOD


def seq_sub(a, b):
    return (a - b) % SEQ_MOD


def in_range(x, low, high):
    # x in [low, high] modulo 512
    return seq_sub(x, low) <= seq_sub(high, low)


# ---------------------------------------------------------------
# Tag and control symbol
# ---------------------------------------------------------------

def pack_tag(slot_valid, slot_vl, slot_seq, ack_kind, ack_vl, ack_seq, credit_total):
    return ((credit_total % CREDIT_MOD) << 24
            | (ack_kind & 1) << 23
            | (ack_vl & 3) << 21
            | (ack_seq % SEQ_MOD) << 12
            | (slot_valid & 1) << 11
            | (slot_vl & 3) << 9
            | (slot_seq % SEQ_MOD))


def unpack_tag(tag):
    return {
        "slot_valid":   (tag >> 11) & 1,
        "slot_vl":      (tag >> 9) & 3,
        "slot_seq":     tag & 0x1FF,
        "ack_kind":     (tag >> 23) & 1,
        "ack_vl":       (tag >> 21) & 3,
        "ack_seq":      (tag >> 12) & 0x1FF,
        "credit_total": (tag >> 24) & 0xFF,
    }


def control_state(symbol):
    state = symbol & 3
    return INIT if state == 3 else state


def acknowledge_field(slot, committed_expected, nak_pending):
    # Kind and number sent in a slot for VL slot mod 4
    vl = slot % VLS
    if slot < NAK_SLOTS and nak_pending[vl]:
        return NAK, vl, committed_expected[vl]
    return ACK, vl, seq_sub(committed_expected[vl], 1)


# ---------------------------------------------------------------
# Receive side
# ---------------------------------------------------------------

IN_SEQUENCE = "in_sequence"
DUPLICATE   = "duplicate"
GAP         = "gap"


def classify_flit(tentative_expected, seq):
    # A replay can start a whole window back, so behind covers 1..256
    if seq == tentative_expected:
        return IN_SEQUENCE
    if 1 <= seq_sub(tentative_expected, seq) <= WINDOW:
        return DUPLICATE
    return GAP


def link_transition(state, peer_state):
    # New link state and whether the session is cleared
    if state == INIT:
        if peer_state in (INIT, INIT_DONE):
            return INIT_DONE, True
        return INIT, False
    if state == INIT_DONE:
        if peer_state in (INIT_DONE, UP):
            return UP, False
        return INIT_DONE, False
    if peer_state == INIT:
        return INIT_DONE, True
    return UP, False


def unspent_credits(advertised_total, flits_received):
    return (advertised_total - flits_received) % CREDIT_MOD


def clear_request(initial_window, unspent, pending):
    # Credits to request from the pool at a session clear
    return max(0, initial_window - unspent - pending)


class Receiver:
    # Ack unit of one port: provisional checks, acceptance, rollback

    def __init__(self):
        self.committed  = [0] * VLS
        self.tentative  = [0] * VLS
        self.nak        = [False] * VLS
        self.hold       = False

    def start_codeword(self):
        # hold ends at slot 0 of a codeword that starts after the rollback
        self.hold = False
        return {"gap": [False] * VLS, "forwarded": [], "victim": False}

    def check_slot(self, codeword, vl, seq):
        if self.hold:
            return False
        verdict = classify_flit(self.tentative[vl], seq)
        if verdict == IN_SEQUENCE:
            self.tentative[vl] = seq_add(seq, 1)
            codeword["forwarded"].append((vl, seq))
            return True
        if verdict == GAP:
            codeword["gap"][vl] = True
        return False

    def accept(self, codeword, decoder_good, forced, next_codeword=None):
        # Apply the status; next_codeword is one whose slot 0 was already checked
        if decoder_good and not forced and not codeword["victim"]:
            passed = [self.tentative[v] != self.committed[v] for v in range(VLS)]
            self.committed = list(self.tentative)
            for v in range(VLS):
                if passed[v]:
                    self.nak[v] = False
                if codeword["gap"][v]:
                    self.nak[v] = True
            return True
        if not decoder_good or forced:
            self.tentative = list(self.committed)
            self.nak = [True] * VLS
            self.hold = True
            if next_codeword is not None:
                next_codeword["victim"] = True
        return False


# ---------------------------------------------------------------
# Transmit side
# ---------------------------------------------------------------

def ack_valid(ack_ptr, next_seq, n):
    return in_range(n, seq_sub(ack_ptr, 1), seq_sub(next_seq, 1))


def nak_action(ack_ptr, next_seq, staged_next, n, hold=False):
    # 'dropped', 'ignored' or 'replay' for NAK(n) at acceptance, with the
    # replay hold of the VL set or not
    if not in_range(n, ack_ptr, next_seq):
        return "dropped"
    if n == next_seq or n == staged_next:
        return "ignored"
    if hold and n == ack_ptr:
        return "ignored"
    return "replay"


class ReplayHold:
    # Replay hold of one VL, cycle exact to the RTL. cycles is the register
    # REPLAY_HOLD, and 0 gives the release 1.0 rule. Every call names its
    # cycle. Calls come in cycle order, in any order within one cycle.

    def __init__(self, cycles=REPLAY_HOLD):
        self.writes     = [(NEVER, cycles)]
        self.start      = None
        self.keyed      = False
        self.stop       = None
        self.first      = None
        self.pulled     = None
        self.pull_cycle = None
        self.dropped    = False
        self.cleared    = None
        self.before     = None

    def value_at(self, cycle):
        # REPLAY_HOLD in force in the cycle
        value = self.writes[0][1]
        for written, written_value in self.writes:
            if written <= cycle:
                value = written_value
        return value

    def write(self, value, cycle):
        # register write of 11 bits, in force from the cycle given
        self.writes = [entry for entry in self.writes if entry[0] < cycle]
        self.writes.append((cycle, value % HOLD_MOD))

    def timer_end(self):
        # The timer counts from the cycle after the cycle in which the pull
        # is seen, and the compare against the value in force ends the hold
        # at the end of the cycle. 0 ends it before any pull.
        begin = self.start + 1
        for index, (written, value) in enumerate(self.writes):
            following = self.writes[index + 1][0] if index + 1 < len(self.writes) else FOREVER
            if following <= begin:
                continue
            low = max(written, begin)
            if value == 0:
                return low
            if self.pulled is None:
                continue
            expiry = max(low, self.pulled + 1 + value)
            if expiry < following:
                return expiry
        return None

    def last(self):
        # last cycle in which the hold is set, None while it has no end yet
        ends = [cycle for cycle in (self.stop, self.timer_end()) if cycle is not None]
        return min(ends) if ends else None

    def active_at(self, cycle):
        if self.before is not None and self.before[0] < cycle <= self.before[1]:
            return True
        if self.start is None or not self.keyed or self.value_at(self.start) == 0:
            return False
        last = self.last()
        return self.start < cycle and (last is None or cycle <= last)

    def end_at(self, cycle):
        if self.stop is None or cycle < self.stop:
            self.stop = cycle

    def clear(self, cycle):
        # Session clear or core reset, which also drops a waiting first flit.
        # It wins over a replay start in its cycle.
        self.end_at(cycle)
        self.cleared = cycle
        self.first   = None
        if self.start == cycle:
            self.keyed = False

    def accept(self, ack_ptr, next_seq, staged_next, nak=None, ack=None, *, cycle):
        # The VL's NAK and last ACK of one good codeword accepted in the
        # cycle: the NAK's action (None without one) and the new ack pointer.
        # The NAK decision is registered in the cycle before.
        action  = None
        pointer = ack_ptr
        if nak is not None:
            action = nak_action(ack_ptr, next_seq, staged_next, nak, self.active_at(cycle - 1))
            if action != "dropped":
                pointer = nak
        if ack is not None and ack_valid(pointer, next_seq, ack):
            pointer = seq_add(ack, 1)

        # The hold keys on the pointer after the NAK step and ends when the
        # pointer takes another value. The flit pulled in the cycle of a
        # replay start is the new first flit.
        if action == "replay":
            if self.active_at(cycle):
                self.before = (self.start, cycle)
            self.start   = cycle
            self.keyed   = pointer == nak and self.cleared != cycle
            self.stop    = None
            self.first   = None if self.cleared == cycle else nak
            self.pulled  = cycle if self.pull_cycle == cycle else None
            self.dropped = False
        elif self.start is not None and pointer != ack_ptr:
            self.end_at(cycle)
        return action, pointer

    def staging_read(self, n, cycle):
        # Staging read of NAK(n), from a good or a failed codeword, that
        # cancels in the cycle given. Another number drops the first flit
        # still waiting to be sent, and True is returned. A pull in the
        # cycle of the drop comes after it, and a replay start in that
        # cycle wins over it.
        if self.first is None or self.dropped or n == self.first:
            return False
        if self.start == cycle:
            return False
        if self.pulled is not None and self.pulled < cycle:
            return False
        self.pulled  = None
        self.dropped = True
        self.first_dropped(cycle)
        return True

    def first_dropped(self, cycle):
        # the timer can no longer start, so the hold ends
        self.end_at(cycle)

    def pull_first(self, cycle):
        # The egress pulls the replay's first flit in the cycle given,
        # unless it was dropped. The store sees the pull a cycle later.
        self.pull_cycle = cycle
        if self.first is None or self.dropped or self.pulled is not None:
            return
        self.pulled = cycle


def credit_available(peer_total, sent_new):
    return (peer_total - sent_new) % CREDIT_MOD


def window_room(ack_ptr, next_seq):
    return WINDOW - seq_sub(next_seq, ack_ptr)


def egress_ready(peer_total, sent_new, ack_ptr, next_seq, vl_count,
                 queue_room, replay_active, link_up, peer_seen_up):
    # vl_count: flits of this VL queued or possibly in flight
    return (credit_available(peer_total, sent_new) > vl_count
            and window_room(ack_ptr, next_seq) > vl_count
            and queue_room > 0
            and not replay_active
            and link_up
            and peer_seen_up)
