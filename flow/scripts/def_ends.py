"""Rewrite short end segments of routed wires in a DEF before the GDS stream.

The detailed router ends some wires with a segment shorter than half the
wire's width that has no extension, for example
``( 152973 * ) ( 152760 * ) ( 152757 * 0 )`` on M2. The database reads each
segment as its own rectangle, each end extended by half the width unless the
point gives an extension, so the metal ends at 152751, half a width past
152760, and the short segment adds nothing to it. KLayout's DEF reader
instead joins such a path into one ("Joining path ... because of
short-edged begin or end segments") that ends at 152757 with no extension,
and the GDS then lacks 6 nm of each of those wire ends (11 on M2 in run 10,
sign-off lvs gds/wires). Each such end is written without its short
segment, ``( 152760 55503 )``, which gives the database's shape. A short
end segment that is the whole path, or whose inner point has its own
extension, is left as it is and reported.

usage: def_ends.py TECH_LEF IN_DEF OUT_DEF
"""

import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
VIA = re.compile(r"VIA(\d)(\d)")
KEYWORDS_WITH_LAYER = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def layer_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def points_of_paths(section):
    """Yield (layer, [(start, end, x, y, ext)]) for every routed path in a
    NETS section, with character spans of each point's text."""
    tokens = [(m.group(), m.start(), m.end()) for m in TOKEN.finditer(section)]
    index = 0
    layer = None
    path = []
    last = None
    skip_parens = False
    expect_layer = False
    while index < len(tokens):
        text, start, end = tokens[index]
        if expect_layer:
            layer = text
            expect_layer = False
            path = []
            last = None
            index += 1
            continue
        if text in KEYWORDS_WITH_LAYER:
            if path:
                yield layer, path
            path = []
            expect_layer = True
            index += 1
            continue
        if text in ("RECT", "VIRTUAL"):
            skip_parens = True
            index += 1
            continue
        if text == "(":
            close = index + 1
            while tokens[close][0] != ")":
                close += 1
            values = [t[0] for t in tokens[index + 1:close]]
            if skip_parens:
                skip_parens = False
            elif layer is not None and len(values) in (2, 3):
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else None
                path.append((start, tokens[close][2], x, y, ext))
                last = (x, y)
            index = close + 1
            continue
        if text in (";", "-", "+"):
            if path:
                yield layer, path
            path = []
            layer = None if text in (";", "-") else layer
            index += 1
            continue
        # a via: the path goes on from the same point on the via's other layer
        if path:
            yield layer, path
        match = VIA.match(text)
        if match and layer is not None:
            low, high = f"M{match.group(1)}", f"M{match.group(2)}"
            layer = high if layer == low else low
        path = [(None, None, last[0], last[1], None)] if last else []
        index += 1
    if path:
        yield layer, path


def main():
    lef, source, target = sys.argv[1:4]
    widths = layer_widths(lef)
    text = open(source).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    begin = text.index("\nNETS ")
    finish = text.index("\nEND NETS", begin)
    section = text[begin:finish]
    edits = []
    bad = 0
    for layer, path in points_of_paths(section):
        if len(path) < 2:
            continue
        half = widths.get(layer, min(widths.values())) * units / 2
        for short, inner, outer in ((path[-1], path[-2], path[-3] if len(path) > 2 else None),
                                    (path[0], path[1], path[2] if len(path) > 2 else None)):
            # an inner point with its own extension is read as written
            if short[4] != 0 or inner[4] is not None:
                continue
            length = abs(short[2] - inner[2]) + abs(short[3] - inner[3])
            if length == 0 or length >= half:
                continue
            if outer is None or inner[0] is None:
                print(f"def_ends: short end segment on {layer} at {short[2]} {short[3]} is the whole path, "
                      f"left as it is")
                bad += 1
                continue
            low, high = sorted((short, inner), key=lambda p: p[0])
            edits.append((low[0], high[1], f"( {inner[2]} {inner[3]} )"))
    out = []
    position = 0
    for start, end, replacement in sorted(edits):
        out.append(section[position:start])
        out.append(replacement)
        position = end
    out.append(section[position:])
    with open(target, "w") as stream:
        stream.write(text[:begin] + "".join(out) + text[finish:])
    print(f"def_ends: {len(edits)} short end segments taken out, {bad} left as they are")
    return 0


if __name__ == "__main__":
    sys.exit(main())
