import re
import sys
from collections import Counter
from decimal import Decimal

STRAP_LAYERS = ("M8", "M9")
SUPPLY_USES = ("POWER", "GROUND")
OUTLINE_KEYWORDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)$")
SHOWN = 5


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.ports = []

    def shapes(self):
        return [shape for port in self.ports for shape in port]


class Macro:
    def __init__(self, name):
        self.name = name
        self.outline = {}
        self.pins = {}
        self.obstructions = Counter()


def text_of(value):
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    return value


def shape_text(shape):
    layer, kind, mask, points = shape
    mask_text = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask_text} {' '.join(text_of(value) for value in points)}"


def shapes_text(shapes):
    return "; ".join(shape_text(shape) for shape in sorted(shapes)) or "no shape"


# TOKENS
class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for token in line.split():
                if token.startswith("#"):
                    break
                if token.endswith(";") and token != ";":
                    self.items.append((token[:-1], line_number))
                    token = ";"
                self.items.append((token, line_number))
        self.position = 0

    def error(self, message, line=None):
        if line is None:
            line = self.line()
        return LefError(f"{self.path} line {line}: {message}")

    def line(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return self.items[-1][1] if self.items else 0

    def next(self, where):
        if self.position >= len(self.items):
            raise self.error(f"end of file inside {where}")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.items)

    def statement(self, where):
        words = []
        while True:
            token = self.next(where)
            if token == ";":
                return words
            words.append(token)


def number(tokens, word, where):
    if not NUMBER.match(word):
        raise tokens.error(f"'{word}' is no number in {where}")
    return Decimal(word)


def value_of(word):
    return Decimal(word) if NUMBER.match(word) else word


def expect_end(tokens, name, where):
    line = tokens.line()
    closing = tokens.next(where)
    if closing != name:
        raise tokens.error(f"END {closing} closes {where}", line)


# PARSER
def parse_shape(tokens, keyword, layer, where):
    line = tokens.line()
    words = tokens.statement(where)
    if layer is None:
        raise tokens.error(f"{keyword} before any LAYER in {where}", line)
    mask = ""
    if words[:1] == ["MASK"]:
        if len(words) < 2 or not words[1].isdigit():
            raise tokens.error(f"unparsed {keyword} MASK in {where}", line)
        mask = words[1]
        words = words[2:]
    points = [number(tokens, word, where) for word in words]
    if keyword == "RECT":
        if len(points) != 4:
            raise tokens.error(f"RECT with {len(points)} numbers in {where}", line)
        x0, y0, x1, y1 = points
        points = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    elif len(points) < 6 or len(points) % 2:
        raise tokens.error(f"POLYGON with {len(points)} numbers in {where}", line)
    return (layer, keyword, mask, tuple(points))


def parse_port(tokens, where):
    layer = None
    shapes = []
    while True:
        line = tokens.line()
        keyword = tokens.next(where)
        if keyword == "END":
            return shapes
        if keyword == "LAYER":
            words = tokens.statement(where)
            if len(words) != 1:
                raise tokens.error(f"unparsed statement 'LAYER {' '.join(words)}' in {where}", line)
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            shapes.append(parse_shape(tokens, keyword, layer, where))
        else:
            raise tokens.error(f"unparsed statement '{keyword}' in {where}", line)


def parse_pin(tokens, name):
    pin = Pin(name)
    where = f"PIN {name}"
    while True:
        line = tokens.line()
        keyword = tokens.next(where)
        if keyword == "END":
            expect_end(tokens, name, where)
            break
        if keyword == "PORT":
            pin.ports.append(parse_port(tokens, f"a PORT of {where}"))
        elif keyword in ("DIRECTION", "USE", "SHAPE"):
            words = tokens.statement(where)
            if not words or keyword in pin.attributes:
                raise tokens.error(f"unparsed statement '{keyword} {' '.join(words)}' in {where}", line)
            pin.attributes[keyword] = " ".join(words)
        else:
            raise tokens.error(f"unparsed statement '{keyword}' in {where}", line)
    if not pin.shapes():
        raise tokens.error(f"{where} has no shape", line)
    return pin


def parse_obstructions(tokens, macro):
    layer = None
    while True:
        keyword = tokens.next("OBS")
        if keyword == "END":
            return
        words = tokens.statement("OBS")
        if keyword == "LAYER" and words:
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise tokens.error(f"{keyword} before any LAYER in OBS")
            macro.obstructions[layer] += 1


def parse_macro(tokens, name):
    macro = Macro(name)
    where = f"MACRO {name}"
    while True:
        line = tokens.line()
        keyword = tokens.next(where)
        if keyword == "END":
            expect_end(tokens, name, where)
            break
        if keyword == "PIN":
            pin_name = tokens.next(where)
            if pin_name in macro.pins:
                raise tokens.error(f"PIN {pin_name} appears twice", line)
            macro.pins[pin_name] = parse_pin(tokens, pin_name)
        elif keyword == "OBS":
            parse_obstructions(tokens, macro)
        elif keyword in OUTLINE_KEYWORDS:
            words = tokens.statement(where)
            if keyword == "SIZE" and (len(words) != 3 or words[1] != "BY"):
                raise tokens.error(f"unparsed statement 'SIZE {' '.join(words)}'", line)
            if keyword == "ORIGIN" and len(words) != 2:
                raise tokens.error(f"unparsed statement 'ORIGIN {' '.join(words)}'", line)
            if keyword in ("SIZE", "ORIGIN"):
                values = [number(tokens, word, where) for word in words if word != "BY"]
            elif keyword == "SYMMETRY":
                values = sorted(words)
            else:
                values = [value_of(word) for word in words]
            macro.outline.setdefault(keyword, []).append(tuple(values))
        else:
            raise tokens.error(f"unparsed statement '{keyword}' in {where}", line)
    if "SIZE" not in macro.outline:
        raise tokens.error(f"{where} has no SIZE", line)
    if not macro.pins:
        raise tokens.error(f"{where} has no pins", line)
    return macro


def parse_lef(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")
    tokens = Tokens(path, text)
    macros = []
    while not tokens.done():
        line = tokens.line()
        keyword = tokens.next("the library")
        if keyword == "MACRO":
            macros.append(parse_macro(tokens, tokens.next("MACRO")))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.next(keyword) != "END":
                tokens.statement(keyword)
            expect_end(tokens, keyword, keyword)
        elif keyword in HEADER_KEYWORDS:
            tokens.statement(keyword)
        elif keyword == "END":
            expect_end(tokens, "LIBRARY", "the library")
            break
        else:
            raise tokens.error(f"unparsed statement '{keyword}' outside a MACRO", line)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} MACRO statements, one expected")
    return macros[0]


# COMPARISON
def outline_text(macro, keyword):
    entries = macro.outline.get(keyword)
    if not entries:
        return "none"
    separator = " BY " if keyword == "SIZE" else " "
    return ", ".join(separator.join(str(text_of(value)) for value in entry) for entry in entries)


def compare_outline(new, reference):
    faults = []
    if new.name != reference.name:
        faults.append(f"MACRO new {new.name}, reference {reference.name}")
    for keyword in OUTLINE_KEYWORDS:
        if new.outline.get(keyword) != reference.outline.get(keyword):
            faults.append(f"{keyword} new {outline_text(new, keyword)}, "
                          f"reference {outline_text(reference, keyword)}")
    summary = (f"MACRO {reference.name}, CLASS {outline_text(reference, 'CLASS')}, "
               f"SIZE {outline_text(reference, 'SIZE')}, ORIGIN {outline_text(reference, 'ORIGIN')}")
    return summary, faults, []


def supply_names(macro):
    return sorted(name for name, pin in macro.pins.items()
                  if pin.attributes.get("USE") in SUPPLY_USES)


def compare_pins(new, reference):
    faults = []
    supplies = supply_names(reference)
    for name in sorted(set(reference.pins) - set(new.pins)):
        faults.append(f"pin {name} of the reference is missing")
    for name in sorted(set(new.pins) - set(reference.pins)):
        faults.append(f"pin {name} is not in the reference")
    compared = 0
    for name in sorted(set(new.pins) & set(reference.pins)):
        new_pin = new.pins[name]
        reference_pin = reference.pins[name]
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            new_value = new_pin.attributes.get(keyword, "none")
            reference_value = reference_pin.attributes.get(keyword, "none")
            if new_value != reference_value:
                faults.append(f"pin {name}: {keyword} new {new_value}, reference {reference_value}")
        if name in supplies:
            continue
        compared += 1
        new_ports = sorted(sorted(port) for port in new_pin.ports)
        reference_ports = sorted(sorted(port) for port in reference_pin.ports)
        if new_ports != reference_ports:
            ports = ""
            if len(new_pin.ports) != len(reference_pin.ports):
                ports = f" ({len(new_pin.ports)} and {len(reference_pin.ports)} ports)"
            faults.append(f"pin {name}: new {shapes_text(new_pin.shapes())}, "
                          f"reference {shapes_text(reference_pin.shapes())}{ports}")
    signals = len(reference.pins) - len(supplies)
    summary = (f"{len(new.pins)} pins, {len(reference.pins)} in the reference "
               f"({signals} signal, {len(supplies)} supply), shapes of {compared} signal pins compared")
    return summary, faults, []


def layer_counts(shapes):
    counts = Counter(shape[0] for shape in shapes)
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())) or "none"


def compare_straps(new, reference):
    faults = []
    notes = []
    others = []
    supplies = supply_names(reference)
    if not supplies:
        faults.append("the reference has no POWER or GROUND pin")
    for name in supplies:
        reference_shapes = reference.pins[name].shapes()
        new_shapes = new.pins[name].shapes() if name in new.pins else []
        reference_straps = Counter(shape for shape in reference_shapes if shape[0] in STRAP_LAYERS)
        new_straps = Counter(shape for shape in new_shapes if shape[0] in STRAP_LAYERS)
        if not reference_straps:
            faults.append(f"{name}: the reference has no {' or '.join(STRAP_LAYERS)} shape")
        for shape in sorted(reference_straps - new_straps):
            faults.append(f"{name}: reference strap {shape_text(shape)} is missing from the new abstract")
        for shape in sorted(new_straps - reference_straps):
            faults.append(f"{name}: new strap {shape_text(shape)} is not in the reference")
        notes.append(f"{name} {layer_counts(reference_straps.elements())}")
        new_others = [shape for shape in new_shapes if shape[0] not in STRAP_LAYERS]
        reference_others = [shape for shape in reference_shapes if shape[0] not in STRAP_LAYERS]
        others.append(f"{name} shapes on other layers (not compared): "
                      f"new {layer_counts(new_others)}, reference {layer_counts(reference_others)}")
    summary = f"{'; '.join(notes)} in the reference"
    return summary, faults, others


def report(group, summary, faults, notes):
    if faults:
        plural = "" if len(faults) == 1 else "s"
        print(f"{group} FAIL: {len(faults)} difference{plural} ({summary})")
    else:
        print(f"{group} ok: {summary}")
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  and {len(faults) - SHOWN} more")
    for note in notes:
        print(f"  {note}")


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_compare_abstracts.py NEW.lef REFERENCE.lef", file=sys.stderr)
        return 1
    try:
        new = parse_lef(sys.argv[1])
        reference = parse_lef(sys.argv[2])
    except LefError as error:
        print(f"FAIL abstracts: {error}")
        return 1

    failed = []
    for group, compare in (("outline", compare_outline), ("pins", compare_pins),
                           ("supply straps", compare_straps)):
        summary, faults, notes = compare(new, reference)
        report(group, summary, faults, notes)
        if faults:
            failed.append(group)

    obstructions = [", ".join(f"{layer} {count}" for layer, count in sorted(macro.obstructions.items())) or "none"
                    for macro in (new, reference)]
    print(f"obstruction shapes (not compared): new {obstructions[0]}; reference {obstructions[1]}")

    if failed:
        print(f"FAIL abstracts differ in {', '.join(failed)}")
        return 1
    print(f"PASS abstracts match: outline, {len(reference.pins)} pins and the "
          f"{' and '.join(STRAP_LAYERS)} straps of {', '.join(supply_names(reference))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
