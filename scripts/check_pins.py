#!/usr/bin/env python3
"""Outline and pins of an abstract LEF against a reference abstract."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

NAMED_PINS = 8


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                self.items.append((word, number))
        self.position = 0

    def error(self, message):
        line = self.items[max(min(self.position, len(self.items)), 1) - 1][1] if self.items else 0
        return LefError(f"{self.path} line {line}: {message}")

    def done(self):
        return self.position >= len(self.items)

    def peek(self):
        return None if self.done() else self.items[self.position][0]

    def next(self):
        if self.done():
            raise self.error("the file ends inside a statement or block")
        self.position += 1
        return self.items[self.position - 1][0]

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def end(self, name):
        if (word := self.next()) != name:
            raise self.error(f"END {word} where END {name} was expected")


def number(tokens, text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise tokens.error(f"{text} is not a number") from None


def text_of(value):
    return format(value.normalize(), "f")


def parse_port(tokens, pin):
    shapes = []
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement()
        if not words:
            raise tokens.error(f"empty statement in a PORT of {pin}")
        keyword = words[0]
        if keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif keyword == "RECT":
            values = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            if len(values) != 4:
                raise tokens.error(f"RECT of {pin} has {len(values)} coordinates")
            if layer is None:
                raise tokens.error(f"RECT of {pin} before any LAYER")
            x1, y1, x2, y2 = (number(tokens, value) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "CLASS":
            continue
        else:
            # Other shapes are not compared, so a port that has them cannot pass.
            raise tokens.error(f"{keyword} in a PORT of {pin} is not supported")
    tokens.next()
    if not shapes:
        raise tokens.error(f"a PORT of {pin} has no RECT")
    return tuple(sorted(shapes))


def parse_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "ports": []}
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.next()
            tokens.end(name)
            return pin
        if word == "PORT":
            tokens.next()
            pin["ports"].append(parse_port(tokens, name))
            continue
        words = tokens.statement()
        if not words:
            raise tokens.error(f"empty statement in PIN {name}")
        if words[0] in ("DIRECTION", "USE"):
            pin[words[0]] = " ".join(words[1:])
        elif not (words[0].startswith("ANTENNA") or words[0] in (
                "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")):
            raise tokens.error(f"{words[0]} in PIN {name} is not supported")


def parse_macro(tokens, name):
    macro = {"name": name, "CLASS": None, "ORIGIN": (Decimal(0), Decimal(0)), "SIZE": None, "pins": {}}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.end(name)
            break
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise tokens.error(f"PIN {pin} appears twice")
            macro["pins"][pin] = parse_pin(tokens, pin)
        elif word == "OBS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
        elif word == "CLASS":
            macro["CLASS"] = " ".join(tokens.statement())
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                raise tokens.error("ORIGIN takes two numbers")
            macro["ORIGIN"] = tuple(number(tokens, value) for value in words)
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise tokens.error("SIZE must read SIZE width BY height")
            macro["SIZE"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif word in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"):
            tokens.statement()
        else:
            raise tokens.error(f"{word} in MACRO {name} is not supported")
    if macro["SIZE"] is None:
        raise tokens.error(f"MACRO {name} has no SIZE")
    return macro


def read_lef(path):
    try:
        tokens = Tokens(path)
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}") from None
    macros = []
    while not tokens.done():
        word = tokens.next()
        if word == "MACRO":
            macros.append(parse_macro(tokens, tokens.next()))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
            tokens.end(word)
        elif word == "END":
            tokens.end("LIBRARY")
            if not tokens.done():
                raise tokens.error("text after END LIBRARY")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            tokens.statement()
        else:
            raise tokens.error(f"{word} is not supported outside a MACRO")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros where one was expected")
    return macros[0]


def natural(name):
    """Sort key that puts bus bits in numeric order (data[2] before data[10])."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape_text(shape):
    layer, *box = shape
    return f"{layer} {' '.join(text_of(value) for value in box)}"


def place(pin):
    shapes = [shape for port in pin["ports"] for shape in port]
    if len(shapes) == 1:
        return f"at {shape_text(shapes[0])}"
    layers = sorted({shape[0] for shape in shapes})
    return f"with {len(shapes)} shapes on {', '.join(layers)}"


def size_of(shape):
    _, x1, y1, x2, y2 = shape
    return x2 - x1, y2 - y1


def compare_pin(name, new, reference):
    lines = []
    for field in ("DIRECTION", "USE"):
        if new[field] != reference[field]:
            lines.append(f"{name}: {field} {new[field]}, reference {reference[field]}")
    new_shapes = Counter(shape for port in new["ports"] for shape in port)
    reference_shapes = Counter(shape for port in reference["ports"] for shape in port)
    extra = sorted((new_shapes - reference_shapes).elements())
    missing = sorted((reference_shapes - new_shapes).elements())
    if len(extra) == 1 and len(missing) == 1:
        was, now = missing[0], extra[0]
        if size_of(was) == size_of(now):
            lines.append(f"{name}: moved from {shape_text(was)} to {shape_text(now)}")
        else:
            width, height = size_of(now)
            old_width, old_height = size_of(was)
            lines.append(f"{name}: size changed from {text_of(old_width)} x {text_of(old_height)} "
                         f"({shape_text(was)}) to {text_of(width)} x {text_of(height)} ({shape_text(now)})")
    else:
        lines += [f"{name}: shape missing: {shape_text(shape)}" for shape in missing]
        lines += [f"{name}: shape extra: {shape_text(shape)}" for shape in extra]
    if not extra and not missing and sorted(new["ports"]) != sorted(reference["ports"]):
        lines.append(f"{name}: the same shapes in {len(new['ports'])} ports, reference {len(reference['ports'])}")
    return lines


def read_added(path):
    """Pins added after the reference: name, layer and rectangle a line."""
    added = {}
    if not path.exists():
        return added
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if len(words) != 6:
                raise InvalidOperation
            added[words[0]] = (words[1], *(Decimal(value) for value in words[2:]))
        except InvalidOperation:
            raise LefError(f"{path} line {number_of_line}: not a pin with a layer and a rectangle") from None
    return added


def compare(new, reference, added):
    """Lines naming each difference, the differing header fields and the differing pins."""
    lines = []
    fields = []
    if new["name"] != reference["name"]:
        lines.append(f"MACRO {new['name']}, reference {reference['name']}")
        fields.append("MACRO")
    if new["CLASS"] != reference["CLASS"]:
        lines.append(f"CLASS {new['CLASS']}, reference {reference['CLASS']}")
        fields.append("CLASS")
    for field in ("ORIGIN", "SIZE"):
        if new[field] != reference[field]:
            joiner = " BY " if field == "SIZE" else " "
            lines.append(f"{field} {joiner.join(map(text_of, new[field]))}, "
                         f"reference {joiner.join(map(text_of, reference[field]))}")
            fields.append(field)
    differing = []
    for name in sorted(reference["pins"].keys() | new["pins"].keys(), key=natural):
        if name not in new["pins"]:
            pin_lines = [f"{name}: missing, reference {place(reference['pins'][name])}"]
        elif name not in reference["pins"] and name in added:
            shapes = [shape for port in new["pins"][name]["ports"] for shape in port]
            pin_lines = [] if shapes == [added[name]] else [
                f"{name}: added pin {place(new['pins'][name])}, listed at {shape_text(added[name])}"]
        elif name not in reference["pins"]:
            pin_lines = [f"{name}: extra, {place(new['pins'][name])}"]
        else:
            pin_lines = compare_pin(name, new["pins"][name], reference["pins"][name])
        if pin_lines:
            differing.append(name)
            lines += pin_lines
    for name in sorted(added.keys() - new["pins"].keys(), key=natural):
        differing.append(name)
        lines.append(f"{name}: added pin missing, listed at {shape_text(added[name])}")
    return lines, fields, differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="abstract LEF to check")
    parser.add_argument("reference", help="reference abstract LEF; pins added since stand beside it in a .new file")
    args = parser.parse_args()

    level = Path(args.reference).stem
    try:
        reference = read_lef(args.reference)
        level = reference["name"]
        new = read_lef(args.new)
        added = read_added(Path(args.reference).with_suffix(".new"))
    except LefError as error:
        print(f"pins: {level}: FAIL: {error}")
        return 1

    lines, fields, differing = compare(new, reference, added)
    for line in lines:
        print(f"pins: {level}: {line}")
    if not lines:
        listed = f", {len(added)} added where listed ({', '.join(added)})" if added else ""
        print(f"pins: {level}: PASS: {len(reference['pins'])} pins equal{listed}")
        return 0
    reasons = [f"{', '.join(fields)} {'differs' if len(fields) == 1 else 'differ'}"] if fields else []
    if differing:
        named = ", ".join(differing[:NAMED_PINS])
        if len(differing) > NAMED_PINS:
            named += f" and {len(differing) - NAMED_PINS} more"
        count = "1 pin differs" if len(differing) == 1 else f"{len(differing)} pins differ"
        reasons.append(f"{count} ({named})")
    print(f"pins: {level}: FAIL: {', '.join(reasons)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
