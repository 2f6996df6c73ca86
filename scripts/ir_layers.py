import argparse
import heapq
import math
import os
import re
import sys
import time

import numpy as np

REGION = 25.0
CORNER_CELLS = 200
PAD_HALF = 8.0
NODE_TOLERANCE = 0.05


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# SIGN-OFF RUN SCRIPT

def tcl_words(text, where):
    if not re.fullmatch(r'\[list( "[^"]*")*\]', text):
        fail(f"{where}: not a flat list of quoted words")
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"([^"]*)"', text)]


def read_run_script(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set ::so::(\w+) (.*)$", line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2)
    for key in ("net", "volts", "ohms", "sources", "watts"):
        if key not in settings:
            fail(f"{path}: no ::so::{key}")

    net = settings["net"].strip('"')
    volts = float(settings["volts"].strip('"'))

    words = tcl_words(settings["ohms"], f"{path} ::so::ohms")
    if len(words) % 2:
        fail(f"{path}: ::so::ohms has an odd number of words")
    stack = words[0::2]
    ohms = {name: float(value) for name, value in zip(words[0::2], words[1::2])}

    box = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    text = settings["sources"]
    if not re.fullmatch(rf"\[list( {box})*\]", text):
        fail(f"{path}: ::so::sources is not a list of layer and box")
    sources = [(layer, tuple(int(v) for v in coords))
               for layer, *coords in re.findall(box, text)]
    if not sources:
        fail(f"{path}: ::so::sources is empty")
    for layer, (x0, y0, x1, y1) in sources:
        if layer not in ohms or x1 <= x0 or y1 <= y0:
            fail(f"{path}: source box {layer} {x0} {y0} {x1} {y1} is not valid")

    words = tcl_words(settings["watts"], f"{path} ::so::watts")
    if len(words) % 2:
        fail(f"{path}: ::so::watts has an odd number of words")
    watts = {name.replace("\\", ""): float(value)
             for name, value in zip(words[0::2], words[1::2])}
    return net, volts, stack, ohms, sources, watts


def read_log(path):
    if not os.path.exists(path):
        fail(f"{path}: missing")
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(Net|Total power|Supply voltage|Worstcase IR drop|Number of resistors)\s*:\s*(\S+)", line)
            if match:
                figures[match.group(1)] = match.group(2)
    for key in ("Net", "Total power", "Worstcase IR drop", "Number of resistors"):
        if key not in figures:
            fail(f"{path}: no '{key}' line, so the run did not finish")
    return figures


# CUT CLASSES

def read_tech(path):
    """Cut classes (width, length, cuts) of each cut layer and the pitch of each metal layer, in um."""
    classes = {}
    pitches = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            if len(words) >= 2 and words[0] == "PITCH" and layer:
                pitches[layer] = float(words[1])
            match = re.match(r"\s*CUTCLASS \S+ WIDTH (\S+) LENGTH (\S+)(?: CUTS (\d+))? ;", line)
            if match and layer:
                cuts = int(match.group(3)) if match.group(3) else None
                classes.setdefault(layer, []).append((float(match.group(1)), float(match.group(2)), cuts))
    if not classes or not pitches:
        fail(f"{path}: no cut classes or no pitches")
    return classes, pitches


def effective_cuts(classes, layer, width, height, units):
    # A bar cut counts as the number of cuts that its class gives, as in the
    # solver. A class without CUTS counts as one cut.
    size = {round(width), round(height)}
    for class_width, length, cuts in classes.get(layer, []):
        if cuts and size == {round(class_width * units), round(length * units)}:
            return cuts
    return 1


# ROUTED DEF

def via_cuts(statement, stack, classes, units):
    tokens = statement.replace(";", " ").split()
    name = tokens[1]
    if "PATTERN" in tokens:
        fail(f"via {name}: cut patterns are not supported")
    if "VIARULE" in tokens:
        def values(key, count):
            if key not in tokens:
                fail(f"via {name}: no {key}")
            at = tokens.index(key)
            return [tokens[at + 1 + k] for k in range(count)]
        bottom, cut, top = values("LAYERS", 3)
        width, height = (int(v) for v in values("CUTSIZE", 2))
        space_x, space_y = (int(v) for v in values("CUTSPACING", 2))
        rows, columns = (int(v) for v in values("ROWCOL", 2))
        origin = [int(v) for v in values("ORIGIN", 2)] if "ORIGIN" in tokens else [0, 0]
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        xs = origin[0] - span_x / 2 + width / 2 + np.arange(columns) * (width + space_x)
        ys = origin[1] - span_y / 2 + height / 2 + np.arange(rows) * (height + space_y)
        grid_x, grid_y = np.meshgrid(xs, ys)
        weight = effective_cuts(classes, cut, width, height, units)
        enclosure = [int(v) for v in values("ENCLOSURE", 4)]
        extent = max(span_x + 2 * max(enclosure[0], enclosure[2]), span_y + 2 * max(enclosure[1], enclosure[3]))
        return (name, bottom, cut, top, np.column_stack([grid_x.ravel(), grid_y.ravel()]),
                np.full(rows * columns, weight), extent)
    rects = re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not rects or len(rects) != statement.count("+ RECT"):
        fail(f"via {name}: unparsed geometry")
    layers = sorted({layer for layer, *_ in rects}, key=stack.index)
    if len(layers) != 3 or not layers[1].startswith("V"):
        fail(f"via {name}: layers {layers}")
    cut_rects = [tuple(int(v) for v in rect[1:]) for rect in rects if rect[0] == layers[1]]
    centers = [((a + c) / 2, (b + d) / 2) for a, b, c, d in cut_rects]
    weights = [effective_cuts(classes, layers[1], c - a, d - b, units) for a, b, c, d in cut_rects]
    every = np.array([[int(v) for v in rect[1:]] for rect in rects])
    extent = max(every[:, 2].max() - every[:, 0].min(), every[:, 3].max() - every[:, 1].min())
    return name, layers[0], layers[1], layers[2], np.array(centers), np.array(weights), extent


def wiring(tokens, net, vias):
    rects = []
    placed = []
    at = 0
    layer = width = None
    last = None
    while at < len(tokens):
        token = tokens[at]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, width = tokens[at + 1], int(tokens[at + 2])
            last = None
            at += 3
        elif token == "+":
            keyword = tokens[at + 1]
            if keyword in ("SHAPE", "USE", "MASK"):
                at += 3
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                at += 1
            else:
                fail(f"special net {net}: '+ {keyword}' is not supported")
        elif token == "(":
            if layer is None:
                end = tokens.index(")", at)
                at = end + 1
                continue
            end = tokens.index(")", at)
            point = tokens[at + 1:end]
            if len(point) != 2:
                fail(f"special net {net}: point {' '.join(point)} has an extension, which is not supported")
            x = last[0] if point[0] == "*" else int(point[0])
            y = last[1] if point[1] == "*" else int(point[1])
            if last is not None and width > 0:
                half = width / 2
                if x == last[0]:
                    rects.append((layer, x - half, min(y, last[1]), x + half, max(y, last[1])))
                elif y == last[1]:
                    rects.append((layer, min(x, last[0]), y - half, max(x, last[0]), y + half))
                else:
                    fail(f"special net {net}: diagonal segment on {layer}")
            last = (x, y)
            at = end + 1
        elif token == "DO":
            fail(f"special net {net}: via arrays with DO are not supported")
        else:
            if token not in vias:
                fail(f"special net {net}: unknown token or via '{token}'")
            if last is None:
                fail(f"special net {net}: via {token} without a point")
            placed.append((token, last))
            at += 1
    return rects, placed


def read_def(path, net, stack, masters, classes):
    vias = {}
    components = []
    units = None
    die = None
    component_count = None
    statement = None
    section = None
    net_text = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = [int(v) for v in re.findall(r"-?\d+", stripped)]
                elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                    if section == "COMPONENTS":
                        component_count = int(stripped.split()[1])
                    statement = None
                continue
            if stripped == f"END {section}":
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            if statement is None:
                if not stripped.startswith("- "):
                    fail(f"{path}: unparsed line in {section}: {stripped[:80]}")
                name = stripped.split()[1]
                if section == "SPECIALNETS":
                    keep = name == net
                elif section == "COMPONENTS":
                    keep = len(stripped.split()) > 2 and stripped.split()[2] in masters
                else:
                    keep = True
                statement = [] if keep else False
            if statement is not False:
                statement.append(stripped)
            if stripped.endswith(";"):
                if statement:
                    text = " ".join(statement)
                    if section == "VIAS":
                        via = via_cuts(text, stack, classes, units)
                        vias[via[0]] = via
                    elif section == "COMPONENTS":
                        components.append(text)
                    else:
                        net_text = text
                statement = None
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if net_text is None:
        fail(f"{path}: no special net {net}")
    use_match = re.search(r"\+ USE (\w+)", net_text)
    if not use_match or use_match.group(1) not in ("POWER", "GROUND"):
        fail(f"{path}: special net {net} is neither POWER nor GROUND")
    use = use_match.group(1)
    tokens = net_text.rstrip(";").split()[2:]
    rects, placed = wiring(tokens, net, vias)
    return units, die, use, vias, components, component_count, rects, placed


# MACRO SUPPLY PINS

def read_lef_pins(paths, net, stack):
    macros = {}
    for path in paths:
        name = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    macros[name] = {"size": None, "rects": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "ORIGIN" and (float(words[1]) or float(words[2])):
                    fail(f"{path}: macro {name} has a non-zero ORIGIN")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin == net and words[0] == "LAYER":
                    layer = words[1]
                elif pin == net and words[0] == "RECT":
                    if layer not in stack:
                        fail(f"{path}: pin {net} of {name} on unknown layer {layer}")
                    macros[name]["rects"].append((layer, *(float(v) for v in words[1:5])))
    return macros


def macro_rects(components, macros, units):
    rects = []
    footprints = {}
    for text in components:
        words = text.split()
        master = words[2]
        if master not in macros:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not match:
            fail(f"macro {words[1]} is not placed")
        x0, y0, orient = int(match.group(1)), int(match.group(2)), match.group(3)
        if orient not in ("N", "FN", "S", "FS"):
            fail(f"macro {words[1]}: orientation {orient} is not supported")
        width, height = (v * units for v in macros[master]["size"])
        footprints[words[1]] = (x0 / units, y0 / units, (x0 + width) / units, (y0 + height) / units)
        for layer, a, b, c, d in macros[master]["rects"]:
            a, b, c, d = a * units, b * units, c * units, d * units
            if orient in ("FN", "S"):
                a, c = width - c, width - a
            if orient in ("FS", "S"):
                b, d = height - d, height - b
            rects.append((layer, x0 + a, y0 + b, x0 + c, y0 + d))
    return rects, footprints


# GRID MODEL

def read_currents(path, stack, expected_rows):
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    nodes = {}
    layer_of = []
    coords = []
    first = []
    second = []
    currents = []
    layer_index = {name: index for index, name in enumerate(stack)}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != header:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(handle, start=2):
            parts = line.rstrip("\n").split(",")
            if len(parts) != 7 or not line.endswith("\n"):
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            ends = []
            for key, layer, x, y in ((",".join(parts[0:3]), parts[0], parts[1], parts[2]),
                                     (",".join(parts[3:6]), parts[3], parts[4], parts[5])):
                index = nodes.get(key)
                if index is None:
                    if layer not in layer_index:
                        fail(f"{path}:{number}: unknown layer {layer}")
                    try:
                        point = (float(x), float(y))
                    except ValueError:
                        fail(f"{path}:{number}: unparsed coordinate")
                    index = len(layer_of)
                    nodes[key] = index
                    layer_of.append(layer_index[layer])
                    coords.append(point)
                ends.append(index)
            try:
                current = float(parts[6])
            except ValueError:
                fail(f"{path}:{number}: unparsed current '{parts[6]}'")
            if not math.isfinite(current) or current < 0:
                fail(f"{path}:{number}: current {current}")
            first.append(ends[0])
            second.append(ends[1])
            currents.append(current)
    if len(currents) != expected_rows:
        fail(f"{path}: {len(currents)} resistors, but the run reports {expected_rows}")
    return (np.array(layer_of), np.array(coords), np.array(first), np.array(second),
            np.array(currents))


def read_cells(path, net):
    header = "Instance,Terminal,Layer,X location,Y location,Voltage"
    names, points, volts = [], [], []
    with open(path) as handle:
        if handle.readline().rstrip("\n") != header:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(handle, start=2):
            parts = line.rstrip("\n").split(",")
            if len(parts) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            if parts[1] != net or parts[2] != "M1":
                fail(f"{path}:{number}: terminal {parts[1]} on {parts[2]}")
            try:
                points.append((float(parts[3]), float(parts[4])))
                volts.append(float(parts[5]))
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
            names.append(parts[0])
    if not names:
        fail(f"{path}: no cells")
    return names, np.array(points), np.array(volts)


def match_rects(points0, points1, rects):
    """Index of a rectangle holding both ends of every edge, or -1."""
    found = np.full(len(points0), -1)
    if len(rects) == 0 or len(points0) == 0:
        return found
    low = np.minimum(points0, points1)
    high = np.maximum(points0, points1)
    for axis in (0, 1):
        along = rects[:, 2 + axis] - rects[:, axis] >= rects[:, 3 - axis] - rects[:, 1 - axis]
        chosen = np.nonzero(along)[0]
        if len(chosen) == 0:
            continue
        cross = 1 - axis
        centre = (rects[chosen, cross] + rects[chosen, 2 + cross]) / 2
        order = np.argsort(centre)
        chosen, centre = chosen[order], centre[order]
        reach = (rects[chosen, 2 + cross] - rects[chosen, cross]).max() / 2 + NODE_TOLERANCE
        middle = (low[:, cross] + high[:, cross]) / 2
        start = np.searchsorted(centre, middle - reach)
        stop = np.searchsorted(centre, middle + reach)
        for offset in range(int((stop - start).max(initial=0))):
            pending = (found < 0) & (start + offset < stop)
            if not pending.any():
                break
            edges = np.nonzero(pending)[0]
            candidate = chosen[start[edges] + offset]
            box = rects[candidate]
            inside = ((box[:, 0] - NODE_TOLERANCE <= low[edges, 0]) & (high[edges, 0] <= box[:, 2] + NODE_TOLERANCE)
                      & (box[:, 1] - NODE_TOLERANCE <= low[edges, 1]) & (high[edges, 1] <= box[:, 3] + NODE_TOLERANCE))
            found[edges[inside]] = candidate[inside]
    return found


def merge_radius(pitches, layer):
    # The solver keeps one node in every window of ten routing pitches and
    # merges the cut nodes inside it into that node, so a large via array
    # ends up as several edges with unequal cut counts. The merge is repeated
    # here to give every edge its own cuts.
    if layer not in pitches:
        fail(f"no pitch for {layer} in the technology LEF")
    return 5 * pitches[layer]


def keepers_on_rows(points, keepers, radius):
    """Keeper of every point when all of them lie on the centre lines of rails."""
    key = np.round(keepers[:, 1] * 1000).astype(np.int64) * 10**9 + np.round(keepers[:, 0] * 1000).astype(np.int64)
    order = np.argsort(key)
    key = key[order]
    probe = np.round(points[:, 1] * 1000).astype(np.int64) * 10**9 + np.round(points[:, 0] * 1000).astype(np.int64)
    at = np.searchsorted(key, probe, side="right") - 1
    found = at >= 0
    at = np.clip(at, 0, None)
    found &= (key[at] // 10**9 == probe // 10**9) & (probe - key[at] <= round(radius * 1000))
    return np.where(found, order[at], -1)


def keepers_in_plane(points, keepers, radius, on_centre):
    """Keeper of every point: the first node in merge order whose window holds it."""
    buckets = {}
    for index, (x, y) in enumerate(keepers):
        buckets.setdefault((int(x // radius), int(y // radius)), []).append(index)
    rank = {index: (0 if on_centre[index] else 1, keepers[index, 0], keepers[index, 1])
            for index in range(len(keepers))}
    found = np.full(len(points), -1)
    for number, (x, y) in enumerate(points):
        cell_x, cell_y = int(x // radius), int(y // radius)
        best = None
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for index in buckets.get((cell_x + step_x, cell_y + step_y), ()):
                    if (abs(keepers[index, 0] - x) <= radius + 1e-6 and abs(keepers[index, 1] - y) <= radius + 1e-6
                            and (best is None or rank[index] < rank[best])):
                        best = index
        if best is not None:
            found[number] = best
    return found


def count_cuts(points, weights, lower, upper, radii, centres):
    """Cuts of every via edge of one level, from the cut positions of the DEF vias."""
    sides = []
    for ends, radius, centre in zip((lower, upper), radii, centres):
        keepers, inverse = np.unique(np.round(ends, 4), axis=0, return_inverse=True)
        rows = set(np.round(keepers[:, 1] * 1000).astype(np.int64).tolist())
        # Rail vias hold millions of cuts, all on the centre lines of the rails, so they take the row search.
        if len(points) > 100000 and set(np.round(points[:, 1] * 1000).astype(np.int64).tolist()) <= rows:
            found = keepers_on_rows(points, keepers, radius)
        else:
            on_centre = np.zeros(len(keepers), dtype=bool)
            for index in np.unique(inverse):
                on_centre[index] = centre(keepers[index])
            found = keepers_in_plane(points, keepers, radius, on_centre)
        sides.append((found, inverse.ravel(), len(keepers)))
    (low_found, low_of_edge, low_count), (up_found, up_of_edge, up_count) = sides
    edge_of_pair = {}
    for index, pair in enumerate(zip(low_of_edge.tolist(), up_of_edge.tolist())):
        edge_of_pair[pair] = index
    counts = np.zeros(len(lower))
    missed = 0
    for low, up, weight in zip(low_found.tolist(), up_found.tolist(), weights.tolist()):
        edge = edge_of_pair.get((low, up))
        if low < 0 or up < 0 or edge is None:
            missed += 1
        else:
            counts[edge] += weight
    return counts, missed


def shortest_drops(count, first, second, weights, sources):
    order = np.argsort(np.concatenate([first, second]), kind="stable")
    ends = np.concatenate([second, first])[order]
    edge_ids = np.concatenate([np.arange(len(first))] * 2)[order]
    starts = np.searchsorted(np.concatenate([first, second])[order], np.arange(count + 1))
    ends, edge_ids, starts = ends.tolist(), edge_ids.tolist(), starts.tolist()
    weight_list = weights.tolist()

    drop = [math.inf] * count
    heap = []
    for node in sources:
        drop[node] = 0.0
        heap.append((0.0, node))
    heapq.heapify(heap)
    done = [False] * count
    while heap:
        value, node = heapq.heappop(heap)
        if done[node]:
            continue
        done[node] = True
        for at in range(starts[node], starts[node + 1]):
            other = ends[at]
            candidate = value + weight_list[edge_ids[at]]
            if candidate < drop[other]:
                drop[other] = candidate
                heapq.heappush(heap, (candidate, other))
    return np.array(drop), (ends, edge_ids, starts)


def feed_path(node, drop, adjacency, currents):
    ends, edge_ids, starts = adjacency
    steps = []
    while drop[node] > 0:
        best, best_current = None, -1.0
        for at in range(starts[node], starts[node + 1]):
            other = ends[at]
            if drop[other] < drop[node] and currents[edge_ids[at]] > best_current:
                best, best_current = at, currents[edge_ids[at]]
        if best is None:
            fail(f"node {node} has no neighbour nearer the source")
        steps.append((edge_ids[best], drop[node] - drop[ends[best]]))
        node = ends[best]
    return steps


# REPORT

def level_name(stack, layer0, layer1):
    if layer0 == layer1:
        return stack[layer0]
    return stack[min(layer0, layer1) + 1]


def print_path(title, cell, drop_mv, steps, stack, layer_of, first, second):
    total = sum(step for _, step in steps) * 1000
    shares = {}
    for edge, step in steps:
        name = level_name(stack, layer_of[first[edge]], layer_of[second[edge]])
        shares[name] = shares.get(name, 0.0) + step * 1000
    print(f"{title}: {cell}")
    print(f"  sign-off drop {drop_mv:.2f} mV, drop along the feed path {total:.2f} mV, {len(steps)} edges")
    print(f"  {'level':<6} {'mV':>8} {'%':>6}")
    for name in stack[stack.index("M1"):stack.index("M9") + 1]:
        share = shares.get(name, 0.0)
        print(f"  {name:<6} {share:8.3f} {100 * share / total if total else 0:6.1f}")
    print()


def print_map(title, grid, columns, rows):
    print(title)
    print("  y \\ x  " + "".join(f"{c * REGION:>6.0f}" for c in range(columns)))
    for row in reversed(range(rows)):
        cells = "".join("     -" if math.isnan(v) else f"{v:6.1f}" for v in grid[row])
        print(f"  {row * REGION:6.0f} " + cells)
    print()


def analyse(arguments):
    started = time.time()
    stem = arguments.stem
    net, volts, stack, ohms, sources, watts = read_run_script(stem + ".tcl")
    if os.path.basename(stem) != net:
        fail(f"{stem}.tcl is for net {net}")
    log = read_log(stem + ".log")
    if log["Net"] != net:
        fail(f"{stem}.log is for net {log['Net']}")

    macros = read_lef_pins(arguments.lef, net, stack)
    classes, pitches = read_tech(arguments.tech_lef)
    units, die, use, vias, components, component_count, rects, placed = read_def(arguments.def_file, net, stack, set(macros), classes)
    supply = volts if use == "POWER" else 0.0
    pin_rects, footprints = macro_rects(components, macros, units)
    rects += pin_rects
    pin_layers = sorted({stack.index(r[0]) for r in pin_rects})

    layer_of, coords, first, second, currents = read_currents(
        stem + ".current.csv", stack, int(log["Number of resistors"]))
    names, cell_points, cell_volts = read_cells(stem + ".voltage.csv", net)
    if len(names) != component_count:
        fail(f"{stem}.voltage.csv has {len(names)} instances, the DEF {component_count}")
    unpowered = set(watts) - {name.replace("\\", "") for name in names}
    if unpowered:
        fail(f"{len(unpowered)} instances with power are missing from {stem}.voltage.csv, for example {min(unpowered)}")
    parsed = time.time()

    # EDGE RESISTANCE
    layer0, layer1 = layer_of[first], layer_of[second]
    points0, points1 = coords[first], coords[second]
    resistance = np.full(len(first), np.nan)
    width = np.full(len(first), np.nan)
    cuts_of = np.zeros(len(first))
    same = layer0 == layer1
    if np.any(np.abs(layer0 - layer1) > 2):
        fail("an edge joins layers that are not adjacent")
    for index, name in enumerate(stack):
        chosen = np.nonzero(same & (layer0 == index))[0]
        if len(chosen) == 0:
            continue
        layer_rects = np.array([r[1:] for r in rects if r[0] == name], dtype=float).reshape(-1, 4) / units
        found = match_rects(points0[chosen], points1[chosen], layer_rects)
        if np.any(found < 0):
            missing = chosen[found < 0]
            example = missing[0]
            fail(f"{len(missing)} edges on {name} lie on no strap of the DEF, for example "
                 f"({points0[example][0]:.4f}, {points0[example][1]:.4f}) to "
                 f"({points1[example][0]:.4f}, {points1[example][1]:.4f})")
        box = layer_rects[found]
        width[chosen] = np.minimum(box[:, 2] - box[:, 0], box[:, 3] - box[:, 1])
        # The grid model measures an edge between two pieces of one strap along its longer axis.
        length = np.abs(points1[chosen] - points0[chosen]).max(axis=1)
        resistance[chosen] = ohms[name] * length / width[chosen]

    via_levels = {}
    for via_name, (x, y) in placed:
        _, bottom, cut, top, offsets, weights, extent = vias[via_name]
        # A via smaller than the node window stays one edge with all of its cuts.
        if extent < 2 * min(merge_radius(pitches, bottom), merge_radius(pitches, top)) * units:
            offsets, weights = np.zeros((1, 2)), np.array([weights.sum()])
        points, sums = via_levels.setdefault(cut, ([], []))
        points.append((offsets + (x, y)) / units)
        sums.append(weights)
    level_of_edge = np.where(same, layer0, np.minimum(layer0, layer1) + 1)
    for cut, (points, weights) in via_levels.items():
        bottom, top = stack[stack.index(cut) - 1], stack[stack.index(cut) + 1]
        chosen = np.nonzero(level_of_edge == stack.index(cut))[0]
        if len(chosen) == 0:
            fail(f"the DEF has {cut} vias, but the grid model has no {cut} edge")
        low_first = layer0[chosen] <= layer1[chosen]
        lower = np.where(low_first[:, None], points0[chosen], points1[chosen])
        upper = np.where(low_first[:, None], points1[chosen], points0[chosen])
        centres = []
        for layer in (bottom, top):
            layer_rects = np.array([r[1:] for r in rects if r[0] == layer], dtype=float).reshape(-1, 4) / units

            def centre(point, layer_rects=layer_rects):
                inside = layer_rects[(layer_rects[:, 0] <= point[0]) & (point[0] <= layer_rects[:, 2])
                                     & (layer_rects[:, 1] <= point[1]) & (point[1] <= layer_rects[:, 3])]
                return any(abs((r[0] + r[2]) / 2 - point[0]) < 5e-4 or abs((r[1] + r[3]) / 2 - point[1]) < 5e-4
                           for r in inside)
            centres.append(centre)
        counts, missed = count_cuts(np.concatenate(points), np.concatenate(weights), lower, upper,
                                    (merge_radius(pitches, bottom), merge_radius(pitches, top)), centres)
        if missed:
            fail(f"{missed} {cut} cuts of the DEF vias map onto no {cut} edge of the grid model")
        if np.any(counts == 0):
            fail(f"{int((counts == 0).sum())} {cut} edges get no cut of a DEF via")
        cuts_of[chosen] = counts
        resistance[chosen] = ohms[cut] / counts
    if np.any(np.isnan(resistance)):
        missing = np.nonzero(np.isnan(resistance))[0]
        fail(f"{len(missing)} edges between layers have no via in the DEF, for example edge {missing[0]}")

    # NODE VOLTAGE
    source_nodes = []
    box_members = []
    for layer, (x0, y0, x1, y1) in sources:
        on_layer = layer_of == stack.index(layer)
        inside = np.nonzero(on_layer & (coords[:, 0] >= x0 / units - 1e-6) & (coords[:, 0] <= x1 / units + 1e-6)
                            & (coords[:, 1] >= y0 / units - 1e-6) & (coords[:, 1] <= y1 / units + 1e-6))[0]
        if len(inside) == 0:
            fail(f"source box {layer} ({x0} {y0} {x1} {y1}) holds no node of the grid model")
        box_members.append(inside)
        source_nodes.extend(inside.tolist())
    drop, adjacency = shortest_drops(len(layer_of), first, second, currents * resistance, set(source_nodes))
    if np.any(np.isinf(drop)):
        fail(f"{int(np.isinf(drop).sum())} nodes are not connected to a source")
    solved = time.time()

    # CELL TERMINALS
    is_macro = np.array([name in footprints for name in names])
    if is_macro.sum() != len(footprints):
        fail(f"{len(footprints)} macros in the DEF, {int(is_macro.sum())} of them in {stem}.voltage.csv")
    m1 = np.nonzero(layer_of == stack.index("M1"))[0]
    row_keys = np.round(coords[m1, 1] * 1000).astype(int)
    order = np.lexsort((coords[m1, 0], row_keys))
    m1, row_keys = m1[order], row_keys[order]
    cell_keys = np.round(cell_points[:, 1] * 1000).astype(int)
    low = np.searchsorted(row_keys, cell_keys, side="left")
    high = np.searchsorted(row_keys, cell_keys, side="right")
    cell_node = np.empty(len(names), dtype=int)
    rebuilt = np.empty(len(names))
    xs = coords[m1, 0]
    pin_nodes = np.nonzero(np.isin(layer_of, pin_layers))[0]
    for index in range(len(names)):
        if is_macro[index]:
            # A macro reports one voltage for all of its pin stripes, that of its worst pin node.
            x0, y0, x1, y1 = footprints[names[index]]
            inside = pin_nodes[(coords[pin_nodes, 0] >= x0) & (coords[pin_nodes, 0] <= x1)
                               & (coords[pin_nodes, 1] >= y0) & (coords[pin_nodes, 1] <= y1)]
            if len(inside) == 0:
                fail(f"macro {names[index]} has no pin node in the grid model")
            cell_node[index] = inside[int(np.argmax(drop[inside]))]
            rebuilt[index] = drop[inside].max()
            continue
        a, b = low[index], high[index]
        if a == b:
            fail(f"cell {names[index]} sits on no M1 rail of the grid model")
        at = a + np.searchsorted(xs[a:b], cell_points[index, 0])
        pick = [k for k in (at - 1, at) if a <= k < b]
        best = min(pick, key=lambda k: abs(xs[k] - cell_points[index, 0]))
        if abs(xs[best] - cell_points[index, 0]) > 0.3:
            fail(f"cell {names[index]} is {abs(xs[best] - cell_points[index, 0]):.3f} um from the nearest M1 node")
        cell_node[index] = m1[best]
        rebuilt[index] = drop[m1[best]]
    signoff_drop = np.abs(cell_volts - supply)
    residual = rebuilt - signoff_drop

    # REPORT
    worst = int(np.argmax(signoff_drop))
    print(f"RAIL {net} ({use.lower()}, {supply:.3f} V)")
    print(f"  {len(first)} resistors, {len(layer_of)} nodes, {len(names)} cell terminals, "
          f"{len(sources)} source boxes")
    print(f"  worst sign-off drop {signoff_drop[worst] * 1000:.2f} mV "
          f"({100 * signoff_drop[worst] / volts:.2f} % of {volts} V), mean {signoff_drop.mean() * 1000:.2f} mV, "
          f"log {float(log['Worstcase IR drop']) * 1000:.2f} mV")
    print()
    print("Reconstruction against the sign-off cell voltages")
    print(f"  rebuilt worst drop {rebuilt.max() * 1000:.2f} mV at {names[int(np.argmax(rebuilt))]}")
    for label, chosen in (("cells", np.nonzero(~is_macro)[0]), ("macros", np.nonzero(is_macro)[0])):
        if len(chosen) == 0:
            continue
        part = residual[chosen]
        print(f"  residual of {len(chosen)} {label} (rebuilt - sign-off): mean {part.mean() * 1000:+.3f} mV, "
              f"mean abs {np.abs(part).mean() * 1000:.3f} mV, max abs {np.abs(part).max() * 1000:.3f} mV "
              f"at {names[chosen[int(np.argmax(np.abs(part)))]]}")
    print(f"  at the worst cell: rebuilt {rebuilt[worst] * 1000:.2f} mV, sign-off {signoff_drop[worst] * 1000:.2f} mV")
    print()

    print_path("Worst cell", f"{names[worst]} at ({cell_points[worst][0]:.3f}, {cell_points[worst][1]:.3f})",
               signoff_drop[worst] * 1000, feed_path(int(cell_node[worst]), drop, adjacency, currents),
               stack, layer_of, first, second)
    if is_macro[worst]:
        cells = np.nonzero(~is_macro)[0]
        worst_cell = int(cells[np.argmax(signoff_drop[cells])])
        print_path("Worst standard cell",
                   f"{names[worst_cell]} at ({cell_points[worst_cell][0]:.3f}, {cell_points[worst_cell][1]:.3f})",
                   signoff_drop[worst_cell] * 1000, feed_path(int(cell_node[worst_cell]), drop, adjacency, currents),
                   stack, layer_of, first, second)
    origin = arguments.pitch / 2 if use == "POWER" else 0.0
    die_x0, die_y0, die_x1, die_y1 = (v / units for v in die)
    if arguments.bump:
        bump = tuple(float(v) for v in arguments.bump.split(","))
    else:
        centre = ((die_x0 + die_x1) / 2, (die_y0 + die_y1) / 2)
        bump = tuple(origin + arguments.pitch * round((c - origin) / arguments.pitch) for c in centre)
    near = int(np.argmin(np.hypot(cell_points[:, 0] - bump[0], cell_points[:, 1] - bump[1])))
    print_path(f"Cell nearest the bump at ({bump[0]:.0f}, {bump[1]:.0f})",
               f"{names[near]} at ({cell_points[near][0]:.3f}, {cell_points[near][1]:.3f})",
               signoff_drop[near] * 1000, feed_path(int(cell_node[near]), drop, adjacency, currents),
               stack, layer_of, first, second)

    columns = int(math.ceil((die_x1 - die_x0) / REGION))
    rows = int(math.ceil((die_y1 - die_y0) / REGION))
    column = np.clip(((cell_points[:, 0] - die_x0) // REGION).astype(int), 0, columns - 1)
    row = np.clip(((cell_points[:, 1] - die_y0) // REGION).astype(int), 0, rows - 1)
    region = row * columns + column
    counts = np.bincount(region, minlength=rows * columns)
    total = np.bincount(region, weights=signoff_drop, minlength=rows * columns)
    peak = np.full(rows * columns, -np.inf)
    np.maximum.at(peak, region, signoff_drop)
    with np.errstate(invalid="ignore", divide="ignore"):
        mean = np.where(counts > 0, total / counts, np.nan) * 1000
    peak = np.where(counts > 0, peak, np.nan) * 1000
    print_map(f"Worst cell drop per {REGION:.0f} um region (mV, sign-off voltages, lower left corner of region)",
              peak.reshape(rows, columns), columns, rows)
    print_map(f"Mean cell drop per {REGION:.0f} um region (mV)", mean.reshape(rows, columns), columns, rows)

    # EDGES AND CORNERS
    # The worst cell drop within one region's width of each die edge, and
    # among the cells nearest each corner (macros fill the corners), as a
    # share of the nominal supply.
    x, y = cell_points[:, 0], cell_points[:, 1]
    west, east = x < die_x0 + REGION, x >= die_x1 - REGION
    south, north = y < die_y0 + REGION, y >= die_y1 - REGION
    print(f"Edges and corners: worst cell drop (mV, % of {volts:.3f} V)")
    for label, inside in (("west edge", west), ("east edge", east), ("south edge", south), ("north edge", north)):
        if not inside.any():
            fail(f"no cell lies within {REGION:.0f} um of the {label}")
        at = int(np.flatnonzero(inside)[np.argmax(signoff_drop[inside])])
        worst = float(signoff_drop[at]) * 1000
        print(f"  {label:<18} {worst:7.2f} mV {100 * worst / (volts * 1000):6.2f}%  within {REGION:.0f} um, "
              f"{int(inside.sum())} cells, worst at ({x[at]:.1f}, {y[at]:.1f})")
    nearest = min(CORNER_CELLS, len(cell_points))
    for label, corner in (("south-west corner", (die_x0, die_y0)), ("south-east corner", (die_x1, die_y0)),
                          ("north-west corner", (die_x0, die_y1)), ("north-east corner", (die_x1, die_y1))):
        distance = np.hypot(x - corner[0], y - corner[1])
        chosen = np.argsort(distance)[:nearest]
        at = int(chosen[np.argmax(signoff_drop[chosen])])
        worst = float(signoff_drop[at]) * 1000
        print(f"  {label:<18} {worst:7.2f} mV {100 * worst / (volts * 1000):6.2f}%  among the {nearest} cells "
              f"nearest, up to {distance[chosen].max():.1f} um away, worst at ({x[at]:.1f}, {y[at]:.1f})")
    print()

    # SOURCE CURRENT
    member_of = np.full(len(layer_of), -1)
    for index, inside in enumerate(box_members):
        member_of[inside] = index
    box_current = np.zeros(len(sources))
    for a, b in ((first, second), (second, first)):
        leaving = (member_of[a] >= 0) & (member_of[a] != member_of[b])
        np.add.at(box_current, member_of[a][leaving], currents[leaving])
    load = sum(watts.values()) / volts
    print(f"Rail current {box_current.sum() * 1000:.2f} mA from the sources, "
          f"{load * 1000:.2f} mA from the instance power ({sum(watts.values()) * 1000:.1f} mW at {volts} V)")
    bumps = {}
    for (layer, (x0, y0, x1, y1)), current in zip(sources, box_current):
        cx, cy = (x0 + x1) / 2 / units, (y0 + y1) / 2 / units
        site = (origin + arguments.pitch * round((cx - origin) / arguments.pitch),
                origin + arguments.pitch * round((cy - origin) / arguments.pitch))
        if abs(cx - site[0]) > PAD_HALF or abs(cy - site[1]) > PAD_HALF:
            fail(f"source box at ({cx:.3f}, {cy:.3f}) lies under no {net} bump site")
        bumps.setdefault(site, []).append(current)
    print(f"  {len(sources)} source boxes under {len(bumps)} bumps, "
          f"box current {box_current.min() * 1000:.2f} to {box_current.max() * 1000:.2f} mA")
    sites_x = sorted({s[0] for s in bumps})
    sites_y = sorted({s[1] for s in bumps}, reverse=True)
    per_bump = np.array([sum(v) for v in bumps.values()]) * 1000
    print(f"  current per bump (mA): min {per_bump.min():.2f}, mean {per_bump.mean():.2f}, "
          f"max {per_bump.max():.2f}, max/mean {per_bump.max() / per_bump.mean():.2f}")
    print("  y \\ x  " + "".join(f"{x:>7.0f}" for x in sites_x))
    for y in sites_y:
        print(f"  {y:6.0f} " + "".join(f"{sum(bumps[(x, y)]) * 1000:7.2f}" if (x, y) in bumps else "      -"
                                      for x in sites_x))
    feeding = int((box_current > 1e-6).sum())
    idle = [site for site in bumps if sum(bumps[site]) <= 1e-6]
    print(f"  {feeding} of {len(sources)} source boxes carry more than 1 uA")
    if idle:
        print("  bumps that carry no current: " + " ".join(f"({x:.0f}, {y:.0f})" for x, y in sorted(idle)))
    print()

    # CURRENT DENSITY
    print("Largest current density per level")
    print(f"  {'level':<6} {'edges':>8} {'max mA':>8} {'mA/um':>8} {'mA/cut':>8}  width um  cuts  at")
    for index, name in enumerate(stack):
        if name.startswith("M"):
            chosen = np.nonzero(same & (layer0 == index))[0]
            if len(chosen) == 0:
                continue
            density = currents[chosen] / width[chosen]
            best = chosen[int(np.argmax(density))]
            print(f"  {name:<6} {len(chosen):8d} {currents[chosen].max() * 1000:8.3f} {density.max() * 1000:8.3f} "
                  f"{'':>8}  {width[best]:8.3f}  {'':>4}  ({points0[best][0]:.3f}, {points0[best][1]:.3f})")
        else:
            chosen = np.nonzero((~same) & (np.minimum(layer0, layer1) == index - 1))[0]
            if len(chosen) == 0:
                continue
            density = currents[chosen] / cuts_of[chosen]
            best = chosen[int(np.argmax(density))]
            print(f"  {name:<6} {len(chosen):8d} {currents[chosen].max() * 1000:8.3f} {'':>8} "
                  f"{density.max() * 1000:8.4f}  {'':>8}  {cuts_of[best]:4.1f}  "
                  f"({points0[best][0]:.3f}, {points0[best][1]:.3f})")
    print()
    print(f"Run time {time.time() - started:.1f} s (reading {parsed - started:.1f} s, "
          f"solving {solved - parsed:.1f} s)")


def main():
    parser = argparse.ArgumentParser(description="Split the static IR drop of one rail by layer.")
    parser.add_argument("stem", help="sign-off IR output of one rail without suffix, for example ir/VDD")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the cut classes")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro with supply pins")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail in um")
    parser.add_argument("--bump", help="bump site x,y in um for the second path (default: nearest the die centre)")
    arguments = parser.parse_args()
    try:
        analyse(arguments)
    except (InputError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
