# ---------------------------------------------------------------
# timing.py  Decoder and framer timing as functions of P
# ---------------------------------------------------------------

import os
import re

import rs

POSITIONS_LOW   = 11
POSITIONS_HIGH  = 16
ENTRY_SYMBOLS   = 16
ENTRIES         = rs.N // ENTRY_SYMBOLS
SLOTS           = ENTRIES - 1
SHORTEST        = 17
CODEWORD_BITS   = rs.N * rs.FIELD_BITS
LINE_GBPS       = 106.25

# Cycle numbers count from the sof on pcs_rx_data
ENTRY_BASE      = 40
READ_DISTANCE   = 37
DELAY_ENTRIES   = 64
TILE_SLICE      = 1

PARAMS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "llr_params.vh")


def read_positions(path=PARAMS_FILE):
    # CHIEN_POSITIONS as the RTL's parameter file sets it
    with open(path) as handle:
        match = re.search(r"^localparam\s+CHIEN_POSITIONS\s*=\s*(\d+)\s*;", handle.read(), re.M)
    if not match:
        raise ValueError("no CHIEN_POSITIONS in %s" % path)
    return int(match.group(1))


def check_positions(positions):
    if not POSITIONS_LOW <= positions <= POSITIONS_HIGH:
        raise ValueError("P = %d lies outside %d to %d" % (positions, POSITIONS_LOW, POSITIONS_HIGH))


def groups(positions):
    return -(-rs.N // positions)


def interval(positions):
    return max(SHORTEST, groups(positions))


def line_gbps(positions):
    return CODEWORD_BITS / interval(positions)


# ---------------------------------------------------------------
# Receive timing
# ---------------------------------------------------------------

def finishing_group(entry, positions):
    return (ENTRY_SYMBOLS * entry + ENTRY_SYMBOLS - 1) // positions


def entry_cycle(entry, positions):
    # Corrected entry on the decoder output
    return ENTRY_BASE + finishing_group(entry, positions)


def flit_cycle(slot, positions, tile=False):
    return entry_cycle(slot, positions) + 1 + (TILE_SLICE if tile else 0)


def accept_offset(positions):
    # Status applied in the ack unit, one cycle after the last entry
    return ENTRY_BASE + groups(positions)


def read_distance(entry, positions):
    # Cycles from the write of an entry to its delay-line read
    return READ_DISTANCE + finishing_group(entry, positions) - entry


def fec_latency(positions, tile=True):
    # Slot-0 rule: first flit out minus the sof
    return flit_cycle(0, positions, tile)


def replay_latency_worst(positions):
    # A NAK accepted just after the last flit slot was pulled, with the PCS
    # pulling every cycle, waits for the next sof; with one idle cycle per
    # pull it waits 4 cycles
    return max(4, interval(positions) - (SLOTS - 1))


# ---------------------------------------------------------------
# Chien search by groups and the gearbox
# ---------------------------------------------------------------

def chien_roots_by_group(locator, positions, masked=True):
    # Root indices found group by group; positions past 271 in the last
    # group lie in the shortened part and count only without the mask
    roots = []
    for group in range(groups(positions)):
        for offset in range(positions):
            index = group * positions + offset
            if masked and index >= rs.N:
                continue
            if rs.poly_evaluate(locator, rs.alpha(-rs.position_power(index))) == 0:
                roots.append(index)
    return roots


def gearbox(group_values, positions):
    # Entries {cycle offset from group 0: (entry, 16 values)} built from the
    # groups' values {index: value}, each entry in the cycle of the group
    # that finishes it
    collected = [0] * ENTRY_SYMBOLS
    entries = {}
    for group in range(groups(positions)):
        start = group * positions
        shift = start % ENTRY_SYMBOLS
        rotated = [0] * ENTRY_SYMBOLS
        for offset in range(positions):
            rotated[(shift + offset) % ENTRY_SYMBOLS] = group_values.get(start + offset, 0)
        if shift + positions >= ENTRY_SYMBOLS:
            values = [rotated[k] if k >= shift else collected[k] for k in range(ENTRY_SYMBOLS)]
            entries[group] = (start // ENTRY_SYMBOLS, values)
        for k in range(ENTRY_SYMBOLS):
            if (k - shift) % ENTRY_SYMBOLS < positions:
                collected[k] = rotated[k]
    return entries


# ---------------------------------------------------------------
# Transmit framer
# ---------------------------------------------------------------

def framer_sofs(pulls, positions):
    # Cycles of pulled sofs for a PCS that sets ready in the given cycles;
    # slot 0 is not valid until the interval has passed since the last sof
    spacing = interval(positions)
    slot = 0
    last_sof = None
    sofs = []
    for cycle in pulls:
        valid = slot != 0 or last_sof is None or cycle - last_sof >= spacing
        if not valid:
            continue
        if slot == 0:
            sofs.append(cycle)
            last_sof = cycle
        slot = (slot + 1) % (SLOTS + 1)
    return sofs


def rollback_victim_possible(positions):
    # A codeword is failed by rollback only when its slot 0 is checked by
    # acceptance of the codeword before it, at the shortest interval
    return interval(positions) + entry_cycle(0, positions) <= accept_offset(positions)
