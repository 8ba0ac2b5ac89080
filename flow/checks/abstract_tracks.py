#!/usr/bin/env python3
# Reserved track check on a hand-off abstract

import argparse
import math
import re
import sys
from decimal import Decimal, InvalidOperation

TRACK_LAYER = "Metal5"
TRACK_PERIOD = 4
LISTED_VIOLATIONS = 10

# Quoted strings are kept whole, because property strings hold semicolons.
WORD = re.compile(r'"[^"]*"|;|#.*|[^\s;"]+')


class Unparsed(Exception):
    pass


def tokens(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        raise Unparsed(f"{path} is empty")
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in WORD.finditer(line):
            if match.group(0).startswith("#"):
                break
            words.append((match.group(0), number))
    return words


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.position = 0

    def fail(self, message):
        line = self.words[min(self.position, len(self.words) - 1)][1]
        raise Unparsed(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.words):
            self.fail("unexpected end of file")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def peek(self):
        if self.position >= len(self.words):
            return None
        return self.words[self.position][0]

    def statement(self):
        # Words up to the closing semicolon, which is dropped.
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return Decimal(word)
        except InvalidOperation:
            self.fail(f"'{word}' is no number")

    def skip_block(self, name):
        # Skip to 'END name', for blocks whose content does not matter here.
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return


# Technology LEF

def read_track_layer(path, layer_name):
    reader = Reader(path)
    while reader.peek() is not None:
        word = reader.next()
        if word != "LAYER" or reader.peek() != layer_name:
            continue
        reader.next()
        if reader.peek() == ";":
            continue
        layer = {"spacings": []}
        while True:
            keyword = reader.next()
            if keyword == "END":
                if reader.next() != layer_name:
                    reader.fail(f"END of LAYER {layer_name} expected")
                break
            words = reader.statement()
            if keyword == "WIDTH":
                layer["width"] = reader.number(words[0])
            elif keyword == "PITCH":
                layer["pitch"] = reader.number(words[0])
            elif keyword == "SPACING" and len(words) == 1:
                layer["spacings"].append(reader.number(words[0]))
            elif keyword == "SPACINGTABLE":
                layer["spacings"].append(table_spacing(reader, words))
        for key in ("width", "pitch"):
            if key not in layer:
                raise Unparsed(f"{path}: no {key.upper()} for {layer_name}")
        if not layer["spacings"]:
            raise Unparsed(f"{path}: no SPACING or SPACINGTABLE for {layer_name}")
        layer["spacing"] = min(layer["spacings"])
        return layer
    raise Unparsed(f"{path}: no layer {layer_name}")


def table_spacing(reader, words):
    # The first row of a parallel run length table holds the spacing of
    # the narrowest wires at the shortest run, which is the layer's least.
    if not words or words[0] != "PARALLELRUNLENGTH" or "WIDTH" not in words:
        reader.fail("SPACINGTABLE other than PARALLELRUNLENGTH is not handled")
    lengths = words[1:words.index("WIDTH")]
    row = words[words.index("WIDTH") + 1:]
    if len(lengths) == 0 or len(row) < len(lengths) + 1:
        reader.fail("short SPACINGTABLE row")
    return reader.number(row[1])


# Hand-off LEF

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


def read_geometry(reader, owner, shapes):
    # Geometry of one PORT or OBS, up to its END.
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement()
        if word == "LAYER":
            if not words:
                reader.fail("LAYER without a name")
            layer = words[0]
            if words[1:] and words[1] not in ("EXCEPTPGNET", "SPACING", "DESIGNRULEWIDTH"):
                reader.fail(f"unparsed LAYER statement: {' '.join(words)}")
        elif word == "RECT":
            if layer is None:
                reader.fail("RECT before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4:
                reader.fail(f"unparsed RECT: {' '.join(words)}")
            x1, y1, x2, y2 = (reader.number(value) for value in words)
            shapes.append((owner, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in ("WIDTH", "CLASS"):
            pass
        else:
            reader.fail(f"unparsed {word} in {owner}")


def read_macro(reader, name):
    macro = {"name": name, "shapes": [], "size": None}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                reader.fail(f"END of MACRO {name} expected")
            break
        if word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail("unparsed SIZE")
            macro["size"] = (reader.number(words[0]), reader.number(words[2]))
        elif word == "ORIGIN":
            words = reader.statement()
            if any(reader.number(value) != 0 for value in words):
                reader.fail("a MACRO ORIGIN other than 0 0 is not handled")
        elif word in MACRO_STATEMENTS:
            reader.statement()
        elif word == "PIN":
            read_pin(reader, reader.next(), macro["shapes"])
        elif word == "OBS":
            read_geometry(reader, "OBS", macro["shapes"])
        else:
            reader.fail(f"unparsed {word} in MACRO {name}")
    if macro["size"] is None:
        raise Unparsed(f"{reader.path}: MACRO {name} has no SIZE")
    return macro


def read_pin(reader, name, shapes):
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                reader.fail(f"END of PIN {name} expected")
            return
        if word == "PORT":
            read_geometry(reader, f"PIN {name}", shapes)
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            reader.statement()
        else:
            reader.fail(f"unparsed {word} in PIN {name}")


def read_abstract(path):
    reader = Reader(path)
    macros = []
    while reader.peek() is not None:
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros.append(read_macro(reader, name))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        elif word == "END" and reader.peek() == "LIBRARY":
            reader.next()
            break
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        else:
            reader.fail(f"unparsed {word}")
    if not macros:
        raise Unparsed(f"{path}: no MACRO")
    return macros


# Track check

def check_macro(macro, layer):
    width, height = macro["size"]
    period = layer["pitch"] * TRACK_PERIOD
    half_width = layer["width"] / 2
    spacing = layer["spacing"]
    reach = half_width + spacing

    # Tracks whose minimum-width wire lies inside the outline
    first = math.ceil(half_width / period)
    last = math.floor((height - half_width) / period)
    tracks = max(0, last - first + 1)

    # A shape is too near track k when k * period lies strictly within
    # its edges widened by half the wire and the spacing.
    violations = []
    blocked = set()
    for owner, layer_name, xlo, ylo, xhi, yhi in macro["shapes"]:
        if layer_name != TRACK_LAYER:
            continue
        if xhi <= -spacing or xlo >= width + spacing:
            continue
        low = max(first, math.floor((ylo - reach) / period) + 1)
        high = min(last, math.ceil((yhi + reach) / period) - 1)
        for k in range(low, high + 1):
            centre = k * period
            gap = max(ylo - (centre + half_width), (centre - half_width) - yhi)
            violations.append((centre, k, owner, (xlo, ylo, xhi, yhi), gap))
            blocked.add(k)
    violations.sort(key=lambda item: (item[1], item[2]))
    return tracks, first, last, violations, blocked


def main():
    parser = argparse.ArgumentParser(description="Check that a hand-off LEF leaves the reserved Metal5 tracks open.")
    parser.add_argument("abstract", help="hand-off LEF of the block")
    parser.add_argument("tech", help="technology LEF")
    arguments = parser.parse_args()

    try:
        layer = read_track_layer(arguments.tech, TRACK_LAYER)
        print(f"abstract_tracks: {TRACK_LAYER} width {layer['width']} spacing {layer['spacing']} "
              f"pitch {layer['pitch']}, reserved track every {layer['pitch'] * TRACK_PERIOD} um, "
              f"from {arguments.tech}")
        macros = read_abstract(arguments.abstract)
    except (Unparsed, IndexError, ValueError, ArithmeticError) as error:
        print(f"abstract_tracks: ERROR {error}")
        print("abstract_tracks: FAIL, the inputs could not be read")
        return 2

    total_tracks = 0
    total_violations = 0
    for macro in macros:
        width, height = macro["size"]
        pins = sum(1 for shape in macro["shapes"] if shape[1] == TRACK_LAYER and shape[0] != "OBS")
        obstructions = sum(1 for shape in macro["shapes"] if shape[1] == TRACK_LAYER and shape[0] == "OBS")
        print(f"abstract_tracks: MACRO {macro['name']} {width} x {height} um, {TRACK_LAYER} "
              f"{pins} pin and {obstructions} obstruction rectangles")
        tracks, first, last, violations, blocked = check_macro(macro, layer)
        print(f"abstract_tracks: MACRO {macro['name']} tracks k = {first} to {last}, "
              f"{len(blocked)} blocked, {len(violations)} violations")
        for centre, k, owner, box, gap in violations[:LISTED_VIOLATIONS]:
            print(f"  track y = {centre} (k = {k}) {owner} {' '.join(str(value) for value in box)} "
                  f"gap {gap} against {layer['spacing']}")
        if len(violations) > LISTED_VIOLATIONS:
            print(f"  and {len(violations) - LISTED_VIOLATIONS} more")
        if tracks == 0:
            print(f"abstract_tracks: ERROR MACRO {macro['name']} holds no reserved track")
            print("abstract_tracks: FAIL, nothing to check")
            return 2
        total_tracks += tracks
        total_violations += len(violations)

    verdict = "PASS" if total_violations == 0 else "FAIL"
    print(f"abstract_tracks: {verdict} {arguments.abstract} tracks checked {total_tracks} violations {total_violations}")
    return 0 if total_violations == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
