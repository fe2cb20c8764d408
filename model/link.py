# ---------------------------------------------------------------
# link.py  Reference rules of the link tag, receiver and sender
# ---------------------------------------------------------------

SEQ_BITS    = 9
SEQ_MOD     = 1 << SEQ_BITS
WINDOW      = 256
CREDIT_MOD  = 256
VLS         = 4
NAK_SLOTS   = 4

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


def nak_action(ack_ptr, next_seq, staged_next, n):
    # 'dropped', 'ignored' or 'replay' for NAK(n) at acceptance
    if not in_range(n, ack_ptr, next_seq):
        return "dropped"
    if n == next_seq or n == staged_next:
        return "ignored"
    return "replay"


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
