import argparse
import re
import sys

CONFIG = "flow/config.mk"
SIGNOFF = "signoff/stavanger_dict.toml"
RAILS = ("VDD", "VSS")
SOURCE_STEP = 2.0  # um along a strap
SOURCE_HALF = 0.8  # the sign-off source box is 1.6 um square


def fail(text):
    print(f"bump_sources: {text}", file=sys.stderr)
    sys.exit(1)


def settings():
    found = {}
    with open(CONFIG) as stream:
        for line in stream:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    names = ("BUMP_PITCH", "VDD_BUMP_OFFSET", "BUMP_PAD", "MESH_WIDTH")
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{CONFIG} sets none of {missing}")
    return {name: float(found[name]) for name in names}


# DEF READING
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    straps = {rail: [] for rail in RAILS}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail(f"{path}: no SPECIALNETS")
    for block in re.split(r"\n\s*- ", special.group(1))[1:]:
        rail = block.split()[0]
        if rail not in straps:
            continue
        pattern = r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                fail(f"{path}: M9 stripe of {rail} is not vertical at ({x0}, {y0})")
            # Special wires end flush with their end points.
            half = int(width) / 2
            low, high = sorted((int(y0), int(y1)))
            straps[rail].append(((int(x0) - half) / dbu, low / dbu, (int(x0) + half) / dbu, high / dbu))

    pins = {rail: set() for rail in RAILS}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no PINS")
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        rail = block.split()[0]
        if rail not in pins:
            continue
        for pin in re.split(r"\+ PORT", block)[1:]:
            placed = re.search(r"\+ (?:FIXED|FIRM|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", pin)
            if not placed or placed.group(3) != "N":
                fail(f"{path}: a pin of {rail} is not placed upright")
            origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin):
                if layer != "M9":
                    fail(f"{path}: a pin of {rail} lies on {layer}")
                pins[rail].add(tuple(round((origin + int(value)) / dbu, 3) for origin, value in
                                     zip((origin_x, origin_y, origin_x, origin_y), (x0, y0, x1, y1))))
    return die, straps, pins


# BUMP RULE
def segments(rule, die, straps, rail):
    pitch = rule["BUMP_PITCH"]
    half_pad = rule["BUMP_PAD"] / 2
    first = rule["VDD_BUMP_OFFSET"] if rail == "VDD" else 0.0
    found = []
    x = first
    while x - half_pad < die[2]:
        y = first
        while y - half_pad < die[3]:
            pad = (max(x - half_pad, die[0]), max(y - half_pad, die[1]),
                   min(x + half_pad, die[2]), min(y + half_pad, die[3]))
            for x0, y0, x1, y1 in straps:
                if abs((x1 - x0) - rule["MESH_WIDTH"]) > 1e-6:
                    continue
                centre = (x0 + x1) / 2
                if centre < pad[0] or centre > pad[2]:
                    continue
                low, high = max(y0, pad[1]), min(y1, pad[3])
                if high > low:
                    found.append((round(x0, 3), round(low, 3), round(x1, 3), round(high, 3)))
            y += pitch
        x += pitch
    return found


def sources(found):
    points = []
    for x0, y0, x1, y1 in sorted(found):
        centre = round((x0 + x1) / 2, 3)
        middle = (y0 + y1) / 2
        count = int(((y1 - y0) / 2 - SOURCE_HALF) // SOURCE_STEP)
        for step in range(-count, count + 1):
            points.append(["M9", centre, round(middle + step * SOURCE_STEP, 3)])
    return points


def toml_lines(points):
    lines = []
    for rail in RAILS:
        items = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[rail])
        lines.append(f"sources.{rail} = [{items}]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--write", action="store_true", help="rewrite the sources in the sign-off configuration")
    parser.add_argument("--config", default=SIGNOFF,
                        help="the sign-off configuration of this layout's outline (default: %(default)s)")
    args = parser.parse_args()
    signoff = args.config

    rule = settings()
    die, straps, pins = read_def(args.def_file)
    points = {}
    for rail in RAILS:
        found = segments(rule, die, straps[rail], rail)
        if not found:
            fail(f"no M9 strap of {rail} lies under a bump pad")
        if set(found) != pins[rail]:
            extra = len(pins[rail] - set(found))
            missing = len(set(found) - pins[rail])
            fail(f"{rail} pins differ from the bump rule: {missing} segments without a pin, {extra} pins off the rule")
        points[rail] = sources(found)
        print(f"{rail}: {len(found)} strap segments, {len(points[rail])} source points")

    with open(signoff) as stream:
        text = stream.read()
    current = [line for line in text.splitlines() if re.match(r"^sources\.(VDD|VSS) = ", line)]
    wanted = toml_lines(points)
    if len(current) != 2:
        fail(f"{signoff} has {len(current)} source lines, not 2")
    if args.write:
        for old, new in zip(current, wanted):
            text = text.replace(old, new)
        with open(signoff, "w") as stream:
            stream.write(text)
        print(f"wrote the sources of {signoff}")
    elif current != wanted:
        fail(f"the sources of {signoff} differ from the bump rule on this layout: run make sources")
    else:
        print(f"the sources of {signoff} follow the bump rule")


if __name__ == "__main__":
    main()
