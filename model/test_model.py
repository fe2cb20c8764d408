#!/usr/bin/env python3
# ---------------------------------------------------------------
# test_model.py  Self-test of the code and link reference models
# ---------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import link
import rs
import timing

results = {"passed": 0, "failed": 0}


def check(condition, name):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL: " + name)


def corrupt(word, errors):
    received = list(word)
    for index, value in errors.items():
        received[index] ^= value
    return received


# ---------------------------------------------------------------
# Field and generator
# ---------------------------------------------------------------

def test_field():
    check(rs.alpha(1023) == 1, "alpha has order 1023")
    check(len(set(rs.alpha(i) for i in range(1023))) == 1023, "alpha is primitive")
    check(all(rs.multiply(a, rs.inverse(a)) == 1 for a in range(1, rs.FIELD_SIZE)), "inverses")
    check(rs.multiply(rs.alpha(9), 2) == 0x009, "x^10 reduces to x^3 + 1")


def test_generator():
    g = rs.GENERATOR
    check(len(g) == 16 and g[15] == 1, "generator is monic of degree 15")
    check(all(rs.poly_evaluate(g, rs.alpha(i)) == 0 for i in range(15)), "roots alpha^0..alpha^14")
    check(rs.poly_evaluate(g, rs.alpha(15)) != 0, "alpha^15 is no root")


# ---------------------------------------------------------------
# Encoder and decoder
# ---------------------------------------------------------------

def test_round_trips(generator):
    for trial in range(40):
        message = [generator.randrange(rs.FIELD_SIZE) for _ in range(rs.K)]
        word = rs.encode(message)
        check(word[:rs.K] == message, "systematic message symbols")
        check(not any(rs.syndromes(word)), "codeword has zero syndromes")

        outcome, corrected, changes = rs.decode(word)
        check(outcome == rs.Outcome.GOOD and corrected == word and not changes, "clean codeword is good")

        for count in range(1, rs.CORRECTABLE + 1):
            positions = generator.sample(range(rs.N), count)
            errors = {index: generator.randrange(1, rs.FIELD_SIZE) for index in positions}
            outcome, corrected, changes = rs.decode(corrupt(word, errors))
            check(outcome == rs.Outcome.CORRECTED, "%d errors corrected" % count)
            check(corrected == word and changes == errors, "%d errors: changes equal the errors" % count)
            check(rs.decode_pattern(errors) == (outcome, changes), "pattern decode equals word decode")

        positions = generator.sample(range(rs.N), 8)
        errors = {index: generator.randrange(1, rs.FIELD_SIZE) for index in positions}
        outcome, corrected, changes = rs.decode(corrupt(word, errors))
        check(outcome == rs.Outcome.FAILED and not changes, "8 errors fail")


def test_edges():
    word = rs.encode([0] * rs.K)
    for index in (0, 255, 256, 257, 271):
        errors = {index: 0x3FF}
        outcome, corrected, changes = rs.decode(corrupt(word, errors))
        check(outcome == rs.Outcome.CORRECTED and changes == errors, "single error at %d" % index)


def test_s14(generator):
    for trial in range(10):
        positions = sorted(generator.sample(range(rs.N), rs.PARITY))
        word = rs.s14_word(positions)
        syndrome = rs.pattern_syndromes(word)
        check(not any(syndrome[:14]) and syndrome[14] != 0, "weight-15 word has S0..S13 = 0")

        chosen = generator.sample(positions, 8)
        errors = {index: word[index] for index in chosen}
        syndrome = rs.pattern_syndromes(errors)

        # S0..S13 alone point at the other 7 symbols, a wrong correction
        locator, length = rs.berlekamp_massey(syndrome, 14)
        roots = [i for i in range(rs.N)
                 if rs.poly_evaluate(locator, rs.alpha(-rs.position_power(i))) == 0]
        others = sorted(set(positions) - set(chosen))
        check(length == 7 and roots == others, "14 steps alone find the wrong 7 symbols")
        check(rs.final_discrepancy(locator, length, syndrome) != 0, "the S14 step is nonzero")
        check(rs.decode_pattern(errors)[0] == rs.Outcome.FAILED, "the S14 case fails")


# ---------------------------------------------------------------
# Link rules
# ---------------------------------------------------------------

def test_tags():
    tag = link.pack_tag(1, 2, 300, link.NAK, 3, 511, 200)
    check(link.unpack_tag(tag) == {"slot_valid": 1, "slot_vl": 2, "slot_seq": 300, "ack_kind": 1,
                                   "ack_vl": 3, "ack_seq": 511, "credit_total": 200}, "tag fields")
    check(link.control_state(3) == link.INIT, "reserved state reads as INIT")
    kinds = [link.acknowledge_field(s, [5, 6, 7, 8], [True, False, False, False]) for s in range(16)]
    check(kinds[0] == (link.NAK, 0, 5) and kinds[4] == (link.ACK, 0, 4), "NAK only in slot v")
    check(kinds[1] == (link.ACK, 1, 5) and all(k[1] == s % 4 for s, k in enumerate(kinds)), "VL = slot mod 4")


def test_receive_rules():
    check(link.classify_flit(10, 10) == link.IN_SEQUENCE, "expected flit forwarded")
    check(link.classify_flit(10, 9) == link.DUPLICATE, "flit behind is a duplicate")
    check(link.classify_flit(300, 44) == link.DUPLICATE, "256 behind is a duplicate")
    check(link.classify_flit(300, 43) == link.GAP, "257 behind is ahead")
    check(link.classify_flit(0, 255) == link.GAP, "255 ahead is a gap")
    check(link.classify_flit(0, 511) == link.DUPLICATE, "behind across the wrap")

    check(link.link_transition(link.INIT, link.INIT) == (link.INIT_DONE, True), "INIT on INIT clears")
    check(link.link_transition(link.INIT, link.UP) == (link.INIT, False), "INIT ignores UP")
    check(link.link_transition(link.INIT_DONE, link.INIT) == (link.INIT_DONE, False), "INIT_DONE keeps on INIT")
    check(link.link_transition(link.INIT_DONE, link.UP) == (link.UP, False), "INIT_DONE to UP")
    check(link.link_transition(link.UP, link.INIT) == (link.INIT_DONE, True), "UP clears on INIT")
    check(link.link_transition(link.UP, link.INIT_DONE) == (link.UP, False), "UP keeps on INIT_DONE")

    check(link.unspent_credits(5, 250) == 11, "unspent credits modulo 256")
    check(link.clear_request(128, 100, 20) == 8, "clear request counts pending credits")
    check(link.clear_request(128, 100, 40) == 0, "no request beyond the window")


def test_rollback():
    # failed codeword, then a back-to-back codeword failed by rollback
    receiver = link.Receiver()
    first = receiver.start_codeword()
    for seq in (0, 1, 2):
        receiver.check_slot(first, 0, seq)
    second = receiver.start_codeword()
    receiver.check_slot(second, 0, 3)
    check(not receiver.accept(first, decoder_good=False, forced=False, next_codeword=second),
          "failed codeword rolls back")
    check(receiver.tentative == [0] * 4 and receiver.nak == [True] * 4, "rollback to committed, NAK on all")
    check(not receiver.check_slot(second, 1, 0), "hold until the next codeword")
    check(not receiver.accept(second, decoder_good=True, forced=False), "victim fails")
    check(receiver.tentative == [0] * 4, "victim alone causes no rollback")

    third = receiver.start_codeword()
    for seq in (0, 1):
        check(receiver.check_slot(third, 0, seq), "replayed flit %d forwarded" % seq)
    receiver.check_slot(third, 0, 3)
    check(receiver.accept(third, decoder_good=True, forced=False), "good codeword commits")
    check(receiver.committed[0] == 2 and receiver.nak[0], "commit to 2, gap keeps NAK")
    check(all(receiver.nak[1:]), "NAK repeats on VLs whose expected flit has not come")


def test_transmit_rules():
    check(link.ack_valid(10, 20, 9) and link.ack_valid(10, 20, 19), "ACK window ends")
    check(not link.ack_valid(10, 20, 8) and not link.ack_valid(10, 20, 20), "ACK outside the window")
    check(link.nak_action(10, 20, 20, 9) == "dropped", "NAK below the window")
    check(link.nak_action(10, 20, 20, 20) == "ignored", "NAK of next_seq ignored")
    check(link.nak_action(10, 20, 15, 15) == "ignored", "NAK of the staged next_seq ignored")
    check(link.nak_action(10, 20, 20, 12) == "replay", "NAK in the window replays")
    check(link.nak_action(500, 4, 4, 510) == "replay", "NAK across the wrap")
    check(link.credit_available(3, 250) == 9, "credit available modulo 256")
    check(link.window_room(300, 44) == 0, "window of 256 full")
    check(link.egress_ready(10, 5, 0, 3, 4, 1, False, True, True), "ready with credit and room")
    check(not link.egress_ready(10, 5, 0, 3, 5, 1, False, True, True), "credit covers queued and in flight")
    check(not link.egress_ready(10, 5, 0, 3, 0, 1, True, True, True), "no new flit during a replay")
    check(not link.egress_ready(10, 5, 0, 3, 0, 1, False, True, False), "no flit before the peer is up")
    check(link.nak_action(12, 20, 20, 12, hold=True) == "ignored", "NAK of the ack pointer held")
    check(link.nak_action(12, 20, 20, 14, hold=True) == "replay", "later NAK replays under the hold")
    check(link.nak_action(12, 20, 20, 20, hold=True) == "ignored", "NAK of next_seq ignored under the hold")


def test_replay_hold():
    # one lost codeword: the first NAK replays, its repeats are held
    hold = link.ReplayHold()
    check(hold.accept(10, 20, 20, nak=12, ack=11, cycle=0) == ("replay", 12), "first NAK replays")
    check(hold.active_at(1), "replay sets the hold")
    for repeat in range(13):
        check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=17 * (repeat + 1)) == ("ignored", 12),
              "repeat %d held" % repeat)
    check(hold.active_at(240), "held repeats keep the hold")
    check(hold.accept(12, 20, 20, nak=15, ack=14, cycle=255) == ("replay", 15), "NAK of another number restarts")
    check(hold.active_at(2000), "restart sets the hold again, its timer waiting for the pull")

    # NAK and ACK of one VL in one codeword: the hold keys on the NAK's number
    hold = link.ReplayHold()
    check(hold.accept(10, 20, 20, nak=12, ack=12, cycle=0) == ("replay", 13), "NAK and ACK in one codeword")
    check(not hold.active_at(1), "the ACK past the NAK ends the hold at once")
    check(hold.accept(13, 20, 20, nak=13, ack=12, cycle=17) == ("replay", 13), "new loss after the ACK replays")

    # the ack pointer moves during the hold
    hold = link.ReplayHold()
    hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
    check(hold.accept(12, 20, 20, ack=14, cycle=17) == (None, 15), "ACK moves the pointer")
    check(hold.active_at(17) and not hold.active_at(18), "pointer move ends the hold after its cycle")
    check(hold.accept(15, 20, 20, nak=15, ack=14, cycle=34) == ("replay", 15), "new loss at the new pointer replays")
    hold.accept(15, 20, 20, nak=15, ack=14, cycle=51)
    check(hold.accept(15, 20, 18, nak=18, ack=17, cycle=68) == ("ignored", 18), "NAK of the staged next_seq ignored")
    check(not hold.active_at(69), "ignored NAK that moves the pointer ends the hold")

    # the timer starts at the pull of the first flit and ends the hold
    hold = link.ReplayHold()
    hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
    check(hold.active_at(2000), "timer waits for the pull")
    hold.pull_first(2000)
    check(hold.active_at(2001 + link.REPLAY_HOLD), "hold set in the cycle of the timer's compare")
    check(not hold.active_at(2002 + link.REPLAY_HOLD), "hold ends a cycle after the compare")
    check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=2003 + link.REPLAY_HOLD) == ("replay", 12),
          "repeat after the hold replays again")

    # session clear
    hold = link.ReplayHold(2047)
    hold.accept(0, 4, 4, nak=0, ack=511, cycle=0)
    hold.clear(10)
    check(hold.accept(0, 3, 3, nak=0, ack=511, cycle=17) == ("replay", 0), "new session's first NAK replays")

    # NAK and ACK of the pointer in one codeword under a running hold
    hold = link.ReplayHold()
    hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
    check(hold.accept(12, 20, 20, nak=12, ack=12, cycle=17) == ("ignored", 13), "held NAK beside the ACK of its flit")
    check(not hold.active_at(18), "that ACK ends the hold")

    # a failed codeword's staging read drops the waiting first flit
    hold = link.ReplayHold()
    hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
    check(not hold.staging_read(12, 5), "read of the same number keeps the first flit")
    check(hold.staging_read(17, 22), "read of another number drops the first flit")
    check(hold.active_at(22) and not hold.active_at(23), "the drop ends the hold after its cycle")
    hold.pull_first(22)
    check(not hold.active_at(23 + 4 * link.REPLAY_HOLD), "pull in the cycle of the drop starts no timer")
    check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=34) == ("replay", 12), "next repeat replays after the drop")
    check(hold.active_at(35) and hold.first == 12, "that replay sets the hold again")
    check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=51) == ("ignored", 12), "its repeat is held")
    hold.pull_first(52)
    check(not hold.staging_read(17, 60), "read after the pull drops nothing")
    check(hold.active_at(60), "the hold runs on after the pull")
    check(not hold.active_at(54 + link.REPLAY_HOLD), "and ends at its timer")

    # without the end at a drop the VL stops: every repeat is held
    class HoldKeptAtDrop(link.ReplayHold):
        def first_dropped(self, cycle):
            pass

    stopped = True
    for rule in (HoldKeptAtDrop, link.ReplayHold):
        hold = rule()
        hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
        hold.staging_read(17, 5)
        hold.pull_first(5)
        replays = 0
        for codeword in range(1, 4 * link.REPLAY_HOLD // 17 + 1):
            cycle = 17 * codeword
            action, pointer = hold.accept(12, 20, 20, nak=12, ack=11, cycle=cycle)
            replays += action == "replay"
            hold.pull_first(cycle)
        if rule is HoldKeptAtDrop:
            stopped = replays == 0 and hold.active_at(cycle + 1)
        else:
            check(replays == 4, "drop, then one replay per REPLAY_HOLD")
    check(stopped, "a hold kept at a drop holds every repeat")

    # 0 gives the release 1.0 rule
    generator = random.Random(2)
    hold = link.ReplayHold(0)
    same = True
    ack_ptr = 0
    next_seq = 40
    for step in range(2000):
        nak = (ack_ptr + generator.randrange(0, 4)) % link.SEQ_MOD
        staged_next = next_seq if generator.randrange(4) else nak
        expected = link.nak_action(ack_ptr, next_seq, staged_next, nak)
        action, ack_ptr = hold.accept(ack_ptr, next_seq, staged_next, nak=nak, ack=(nak - 1) % link.SEQ_MOD,
                                      cycle=17 * step)
        same = same and action == expected and not hold.active_at(17 * step + 1)
        if generator.randrange(8) == 0:
            ack_ptr = link.seq_add(ack_ptr, 1)
            next_seq = link.seq_add(next_seq, 1)
    check(same, "REPLAY_HOLD 0 gives the release 1.0 actions")


def repeat_after_pull(cycles, offset, pull_before_start=False, writes=(), pull=True):
    # Action of a repeat accepted offset cycles after the pull of the first
    # flit, for a replay started at cycle 100 and pulled at 103. The writes
    # of REPLAY_HOLD are (cycles after the pull, value).
    hold = link.ReplayHold(cycles)
    start = 100
    pulled = start if pull_before_start else start + 3
    if pull_before_start:
        hold.pull_first(pulled)
    hold.accept(10, 20, 20, nak=12, ack=11, cycle=start)
    if pull and not pull_before_start:
        hold.pull_first(pulled)
    for after, value in writes:
        hold.write(value, pulled + after)
    action, pointer = hold.accept(12, 20, 20, nak=12, ack=11, cycle=pulled + offset)
    return action


def test_replay_hold_cycles():
    # The NAK decision is registered a cycle before acceptance and the hold
    # ends a cycle after its timer's compare, as in the RTL.
    for cycles in (1, 2, 40, 1024, 2047):
        check(repeat_after_pull(cycles, cycles + 2) == "ignored", "H = %d: held at pull + H + 2" % cycles)
        check(repeat_after_pull(cycles, cycles + 3) == "replay", "H = %d: replayed at pull + H + 3" % cycles)

    # a pull in the cycle of the replay start, given before or after it
    for before in (False, True):
        check(repeat_after_pull(40, 42, before) == "ignored", "pull at the start (%s): held at + 42" % before)
        check(repeat_after_pull(40, 43, before) == "replay", "pull at the start (%s): replayed at + 43" % before)

    # A write at or below the running timer ends the hold in its first cycle
    # in force. The timer reads 299 in the cycle 300 after the pull.
    check(repeat_after_pull(1024, 301, writes=[(300, 100)]) == "ignored", "write below the timer: held a cycle after")
    check(repeat_after_pull(1024, 302, writes=[(300, 100)]) == "replay", "write below the timer: replayed two after")
    check(repeat_after_pull(1024, 302, writes=[(300, 299)]) == "replay", "write equal to the timer ends the hold")
    check(repeat_after_pull(1024, 302, writes=[(300, 300)]) == "ignored", "write above the timer keeps the hold")
    check(repeat_after_pull(1024, 303, writes=[(300, 300)]) == "replay", "write above the timer: its compare")

    # 0 ends every hold, also one still waiting for its first pull
    check(repeat_after_pull(1024, 301, writes=[(300, 0)]) == "ignored", "write of 0: held a cycle after")
    check(repeat_after_pull(1024, 302, writes=[(300, 0)]) == "replay", "write of 0: replayed two after")
    check(repeat_after_pull(1024, 301, writes=[(300, 0)], pull=False) == "ignored", "0 before the pull: held a cycle after")
    check(repeat_after_pull(1024, 302, writes=[(300, 0)], pull=False) == "replay", "0 before the pull ends the hold")
    check(repeat_after_pull(1024, 5000, pull=False) == "ignored", "without a pull the hold waits")

    # a higher value lengthens a running hold, but a hold that has ended
    # stays ended
    check(repeat_after_pull(40, 62, writes=[(20, 60)]) == "ignored", "write above: held at pull + 62")
    check(repeat_after_pull(40, 63, writes=[(20, 60)]) == "replay", "write above: replayed at pull + 63")
    check(repeat_after_pull(1024, 2002, writes=[(300, 2000)]) == "ignored", "write of 2000: held at pull + 2002")
    check(repeat_after_pull(1024, 2003, writes=[(300, 2000)]) == "replay", "write of 2000: replayed at pull + 2003")
    check(repeat_after_pull(40, 101, writes=[(100, 2000)]) == "replay", "write after the end starts no hold")

    # a session clear wins over a replay start in its cycle, in either order
    for order in ("clear first", "start first"):
        hold = link.ReplayHold(40)
        if order == "clear first":
            hold.clear(100)
        hold.accept(10, 20, 20, nak=12, ack=11, cycle=100)
        if order == "start first":
            hold.clear(100)
        check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=117) == ("replay", 12), "%s: no hold after the clear" % order)

    # a drop and a pull in one cycle, in either order: the drop wins
    for order in ("read first", "pull first"):
        hold = link.ReplayHold(40)
        hold.accept(10, 20, 20, nak=12, ack=11, cycle=0)
        if order == "pull first":
            hold.pull_first(22)
        check(hold.staging_read(17, 22), "%s: drop in the cycle of the pull" % order)
        if order == "read first":
            hold.pull_first(22)
        check(hold.accept(12, 20, 20, nak=12, ack=11, cycle=24) == ("replay", 12), "%s: next repeat replays" % order)


# ---------------------------------------------------------------
# Timing for P positions per cycle
# ---------------------------------------------------------------

def test_timing():
    check(timing.read_positions() in range(timing.POSITIONS_LOW, timing.POSITIONS_HIGH + 1),
          "parameter file holds a P from 11 to 16")
    check((timing.groups(16), timing.interval(16), timing.accept_offset(16)) == (17, 17, 57), "P = 16 timing")
    check((timing.groups(11), timing.interval(11), timing.accept_offset(11)) == (25, 25, 65), "P = 11 timing")
    check(timing.line_gbps(11) >= timing.LINE_GBPS > timing.line_gbps(10), "P = 11 clears line rate and P = 10 not")
    check([timing.entry_cycle(e, 16) for e in range(timing.ENTRIES)] == list(range(40, 57)),
          "P = 16 entries one per cycle from 40")
    check(timing.fec_latency(16) == 42 and timing.fec_latency(11) == 43, "FEC latency 42 and 43 at the tile")
    for positions in range(timing.POSITIONS_LOW, timing.POSITIONS_HIGH + 1):
        cycles = [timing.entry_cycle(e, positions) for e in range(timing.ENTRIES)]
        check(all(b > a for a, b in zip(cycles, cycles[1:])), "P = %d: at most one entry per cycle" % positions)
        check(cycles[-1] + 1 == timing.accept_offset(positions), "P = %d: status after the last entry" % positions)
        check(timing.interval(positions) * positions >= rs.N, "P = %d: interval covers the groups" % positions)
        check(timing.fec_latency(positions) <= 44, "P = %d: FEC latency within 44" % positions)
        distances = [timing.read_distance(e, positions) for e in range(timing.ENTRIES)]
        check(max(distances) < timing.DELAY_ENTRIES, "P = %d: delay line deep enough" % positions)
        check(timing.rollback_victim_possible(positions) == (positions == 16),
              "P = %d: rollback victim only back to back at 17 cycles" % positions)
        spacing = timing.interval(positions)
        sofs = timing.framer_sofs(range(2000), positions)
        check(all(b - a == spacing for a, b in zip(sofs, sofs[1:])), "P = %d: framer spaces sofs" % positions)
    check(max(timing.read_distance(e, 11) for e in range(timing.ENTRIES)) == 45, "read distance 45 at P = 11")
    check([timing.replay_latency_worst(p) for p in range(11, 17)] == [10, 8, 6, 5, 4, 4],
          "worst replay latency by P")
    check(timing.framer_sofs(range(0, 200, 2), 16) == list(range(0, 200, 34)), "no wait with idle cycles at P = 16")
    try:
        timing.check_positions(10)
        check(False, "P = 10 refused")
    except ValueError:
        check(True, "P = 10 refused")


def test_groups(generator):
    for positions in range(timing.POSITIONS_LOW, timing.POSITIONS_HIGH + 1):
        for trial in range(6):
            count = generator.randrange(1, rs.CORRECTABLE + 1)
            errors = {index: generator.randrange(1, rs.FIELD_SIZE) for index in generator.sample(range(rs.N), count)}
            outcome, changes = rs.decode_pattern(errors)
            locator, _ = rs.berlekamp_massey(rs.pattern_syndromes(errors), 14)
            check(sorted(timing.chien_roots_by_group(locator, positions)) == sorted(changes),
                  "P = %d: roots by group equal the roots" % positions)
            entries = timing.gearbox(changes, positions)
            check(sorted(e for e, _ in entries.values()) == list(range(timing.ENTRIES)),
                  "P = %d: every entry once" % positions)
            for group, (entry, values) in entries.items():
                expected = [changes.get(timing.ENTRY_SYMBOLS * entry + k, 0) for k in range(timing.ENTRY_SYMBOLS)]
                check(values == expected and timing.ENTRY_BASE + group == timing.entry_cycle(entry, positions),
                      "P = %d: entry %d values and cycle" % (positions, entry))

        # One error beyond symbol 271, in the last group's extra positions
        extra = timing.groups(positions) * positions - rs.N
        outside = rs.N + generator.randrange(max(extra, 1))
        errors = {outside: 0x155, 3: 0x2A}
        syndrome = [0] * rs.SYNDROMES
        for index, value in errors.items():
            for j in range(rs.SYNDROMES):
                syndrome[j] ^= rs.multiply(value, rs.alpha(j * rs.position_power(index)))
        locator, length = rs.berlekamp_massey(syndrome, 14)
        check(rs.decode_syndromes(syndrome)[0] == rs.Outcome.FAILED, "P = %d: error outside fails" % positions)
        unmasked = len(timing.chien_roots_by_group(locator, positions, masked=False)) == length
        check(unmasked == (extra > 0), "P = %d: only the mask keeps the outside root out" % positions)


def main():
    generator = random.Random(1)
    test_field()
    test_generator()
    test_round_trips(generator)
    test_edges()
    test_s14(generator)
    test_tags()
    test_receive_rules()
    test_rollback()
    test_transmit_rules()
    test_replay_hold()
    test_replay_hold_cycles()
    test_timing()
    test_groups(generator)
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
