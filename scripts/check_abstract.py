#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_abstract.py  Partition abstract equal to a reference
# ---------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

LISTED = 10

# Words that open or close a block and so never sit inside a statement
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END"}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------
# Reader
# ---------------------------------------------------------------

class Words:
    def __init__(self, path):
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"{path}: {error}")
        self.path = path
        self.words = []
        for number, line in enumerate(lines, 1):
            for word in re.findall(r'"[^"]*"|#.*|;|[^\s;"]+', line):
                if word.startswith("#"):
                    break
                self.words.append((word, number))
        self.index = 0

    def fault(self, message):
        line = self.words[min(self.index, len(self.words)) - 1][1] if self.words else 0
        return Unreadable(f"{self.path} line {line}: {message}")

    def take(self):
        if self.index >= len(self.words):
            raise self.fault("file ends inside a block")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            if word in BLOCK_WORDS:
                raise self.fault(f"{word} inside a statement")
            words.append(word)

    def skip_block(self, title):
        while True:
            word = self.take()
            if word == "END":
                return
            if word in BLOCK_WORDS:
                raise self.fault(f"{word} inside {title}")
            self.statement()


def nanometers(words, text):
    try:
        return round(float(text) * 1000)
    except (ValueError, OverflowError):
        raise words.fault(f"{text} is not a number")


def read_port(words, pin):
    shapes = []
    layer = None
    while True:
        word = words.take()
        if word == "END":
            return tuple(sorted(shapes))
        statement = words.statement()
        if word == "LAYER" and statement:
            layer = statement[0]
        elif word == "RECT":
            mask = None
            if statement[:1] == ["MASK"]:
                mask = statement[1] if len(statement) > 1 else None
                statement = statement[2:]
            if layer is None or len(statement) != 4:
                raise words.fault(f"RECT of PIN {pin} not read")
            x1, y1, x2, y2 = (nanometers(words, value) for value in statement)
            shapes.append((layer, mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "CLASS":
            continue
        else:
            # A shape the check cannot compare must not pass unseen
            raise words.fault(f"{word} in PIN {pin} not read")


def read_pin(words, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = words.take()
        if word == "END":
            if words.take() != name:
                raise words.fault(f"PIN {name} not closed by its name")
            break
        if word == "PORT":
            pin["ports"].append(read_port(words, name))
            continue
        statement = words.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(statement)
        elif word == "USE":
            pin["use"] = " ".join(statement)
    if not any(pin["ports"]):
        raise words.fault(f"PIN {name} has no shapes")
    pin["ports"] = sorted(pin["ports"])
    return pin


def read_macro(words, macro):
    size = None
    pins = {}
    while True:
        word = words.take()
        if word == "END":
            if words.take() != macro:
                raise words.fault(f"MACRO {macro} not closed by its name")
            break
        if word == "PIN":
            name = words.take()
            if name in pins:
                raise words.fault(f"PIN {name} twice")
            pins[name] = read_pin(words, name)
        elif word in ("OBS", "DENSITY"):
            words.skip_block(word)
        elif word == "SIZE":
            statement = words.statement()
            if len(statement) != 3 or statement[1] != "BY":
                raise words.fault("SIZE not read")
            size = (nanometers(words, statement[0]), nanometers(words, statement[2]))
        else:
            words.statement()
    return size, pins


def read_abstract(path, macro):
    words = Words(path)
    found = None
    while words.index < len(words.words):
        word = words.take()

        # Property definitions also hold the word MACRO
        if word == "PROPERTYDEFINITIONS":
            while not (words.take() == "END" and words.take() == "PROPERTYDEFINITIONS"):
                pass
        elif word == "MACRO" and words.take() == macro:
            if found:
                raise words.fault(f"MACRO {macro} twice")
            found = read_macro(words, macro)
    if found is None:
        raise Unreadable(f"{path}: no MACRO {macro}")
    size, pins = found
    if size is None:
        raise Unreadable(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no pins")
    return size, pins


# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------

def microns(value):
    return f"{value / 1000:.3f}"


def shape_text(shape):
    layer, mask, rect = shape
    masked = f" MASK {mask}" if mask else ""
    return f"{layer}{masked} ({' '.join(microns(value) for value in rect)})"


def report(label, passed, details, faults):
    print(f"{label} {'PASS' if passed else 'FAIL'}")
    for detail in details[:LISTED]:
        print(f"  {detail}")
    if len(details) > LISTED:
        print(f"  and {len(details) - LISTED} more")
    if not passed:
        faults.append(label.split(":")[0])


def compare(reference, candidate, faults):
    reference_size, reference_pins = reference
    candidate_size, candidate_pins = candidate

    # Size
    size = f"{microns(candidate_size[0])} x {microns(candidate_size[1])} um"
    if candidate_size == reference_size:
        report(f"size: {size}, equal", True, [], faults)
    else:
        wanted = f"{microns(reference_size[0])} x {microns(reference_size[1])} um"
        report(f"size: {size}, reference {wanted}", False, [], faults)

    # Pin names
    only_reference = sorted(set(reference_pins) - set(candidate_pins))
    only_candidate = sorted(set(candidate_pins) - set(reference_pins))
    if not only_reference and not only_candidate:
        report(f"pins: {len(candidate_pins)} names, equal", True, [], faults)
    else:
        details = [f"{name}: only in reference" for name in only_reference]
        details += [f"{name}: only in candidate" for name in only_candidate]
        report(f"pins: {len(candidate_pins)} names, reference {len(reference_pins)}, "
               f"{len(only_reference)} only in reference, {len(only_candidate)} only in candidate",
               False, details, faults)
    common = sorted(set(reference_pins) & set(candidate_pins))

    # Pin layers and shapes
    details = []
    for name in common:
        ours = candidate_pins[name]["ports"]
        theirs = reference_pins[name]["ports"]
        if ours == theirs:
            continue
        our_layers = sorted({shape[0] for port in ours for shape in port})
        their_layers = sorted({shape[0] for port in theirs for shape in port})
        if our_layers != their_layers:
            details.append(f"{name}: layers {' '.join(our_layers)}, reference {' '.join(their_layers)}")
            continue
        our_shapes = sorted(shape for port in ours for shape in port)
        their_shapes = sorted(shape for port in theirs for shape in port)
        if our_shapes == their_shapes:
            details.append(f"{name}: same shapes in other ports")
            continue
        extra = [shape for shape in our_shapes if shape not in their_shapes]
        missing = [shape for shape in their_shapes if shape not in our_shapes]
        first = shape_text(extra[0]) if extra else "none"
        wanted = shape_text(missing[0]) if missing else "none"
        details.append(f"{name}: shapes differ, {first}, reference {wanted}")
    if details:
        report(f"pin layers and shapes: {len(details)} of {len(common)} pins differ", False, details, faults)
    else:
        report(f"pin layers and shapes: {len(common)} pins, equal", True, [], faults)

    # Pin direction and use
    details = []
    for name in common:
        ours = candidate_pins[name]
        theirs = reference_pins[name]
        if (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]):
            details.append(f"{name}: {ours['direction']} {ours['use']}, "
                           f"reference {theirs['direction']} {theirs['use']}")
    if details:
        report(f"pin direction and use: {len(details)} of {len(common)} pins differ", False, details, faults)
    else:
        report(f"pin direction and use: {len(common)} pins, equal", True, [], faults)


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares a partition's abstract with a reference abstract.")
    parser.add_argument("--reference", required=True, help="LEF of the reference abstract")
    parser.add_argument("--candidate", required=True, help="LEF of the abstract checked")
    parser.add_argument("--macro", default="llr_port")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference, args.macro)
        candidate = read_abstract(args.candidate, args.macro)
    except Unreadable as error:
        print(f"check_abstract: FAIL, input not read: {error}")
        return 1
    print(f"reference: {args.reference}")
    print(f"candidate: {args.candidate}")

    faults = []
    compare(reference, candidate, faults)
    if faults:
        print(f"check_abstract: FAIL, differs in {', '.join(faults)}")
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
