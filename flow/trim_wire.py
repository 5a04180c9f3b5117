#!/usr/bin/env python3
"""Take the branch to a removed pin off a routed net in a DEF, keeping the rest of its wire."""

import argparse
import re
import sys

VIA_NAME = re.compile(r"^VIA(\d)(\d)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fail(message):
    sys.exit(f"trim_wire: {message}")


def parse_element(text):
    """One path of a ROUTED statement: a segment, a via or a patch, each on a layer."""
    tokens = text.split()
    layer = tokens[0]
    points = []
    x = y = None
    for match in POINT.finditer(text):
        px, py = match.group(1), match.group(2)
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
        if "RECT" in text:
            break
    rest = POINT.sub(" ", text).split()[1:]
    if "RECT" in text:
        if len(points) != 1:
            fail(f"patch with {len(points)} points: {text}")
        return {"kind": "rect", "layer": layer, "points": points, "text": text}
    if len(points) == 2 and not rest:
        return {"kind": "segment", "layer": layer, "points": points, "text": text}
    if len(points) == 1 and len(rest) == 1:
        match = VIA_NAME.match(rest[0])
        if not match or f"M{match.group(1)}" != layer:
            fail(f"via {rest[0]} on {layer} is not read here")
        return {"kind": "via", "layer": layer, "top": f"M{match.group(2)}", "points": points, "text": text}
    fail(f"path not read here: {text}")


def terminals(element):
    if element["kind"] == "via":
        point = element["points"][0]
        return [(element["layer"], *point), (element["top"], *point)]
    return [(element["layer"], *point) for point in element["points"]]


def on_segment(node, element):
    layer, x, y = node
    if element["kind"] != "segment" or element["layer"] != layer:
        return False
    (x1, y1), (x2, y2) = element["points"]
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def touches(element, box):
    """Whether a wire on M1 or M2 reaches into a pin's box."""
    x1, y1, x2, y2 = box
    for layer, x, y in terminals(element):
        if layer in ("M1", "M2") and x1 <= x <= x2 and y1 <= y <= y2:
            return True
    if element["kind"] == "segment" and element["layer"] in ("M1", "M2"):
        (ax, ay), (bx, by) = element["points"]
        return min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1
    return False


def trim(elements, removed, kept):
    wires = [e for e in elements if e["kind"] != "rect"]
    alive = set(range(len(wires)))

    def contacts(index):
        """Points where a wire meets another, at its ends or along it."""
        found = set()
        for other in alive - {index}:
            for node in terminals(wires[index]):
                if node in terminals(wires[other]) or on_segment(node, wires[other]):
                    found.add(node)
            for node in terminals(wires[other]):
                if on_segment(node, wires[index]):
                    found.add(node)
        return found

    # Leaves that reach no kept pin come off, one at a time, until none is left
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if not any(touches(wires[index], box) for box in kept) and len(contacts(index)) <= 1:
                alive.discard(index)
                changed = True
    left = [wires[index] for index in sorted(alive)]

    # The rest must join every kept pin and leave the removed one
    for box in removed:
        if any(touches(element, box) for element in left):
            fail(f"a wire still reaches the removed pin at {box}")
    for box in kept:
        if not any(touches(element, box) for element in left):
            fail(f"no wire reaches the kept pin at {box}")
    groups = list(range(len(left)))

    def root(index):
        while groups[index] != index:
            index = groups[index]
        return index

    for a in range(len(left)):
        for b in range(a + 1, len(left)):
            if any(node in terminals(left[b]) or on_segment(node, left[b]) for node in terminals(left[a])) or \
                    any(on_segment(node, left[a]) for node in terminals(left[b])):
                groups[root(a)] = root(b)
    if len({root(index) for index in range(len(left))}) != 1:
        fail("the trimmed wire falls apart")

    nodes = {node for element in left for node in terminals(element)}
    patches = [e for e in elements if e["kind"] == "rect" and
               ((e["layer"], *e["points"][0]) in nodes or
                any(on_segment((e["layer"], *e["points"][0]), element) for element in left))]
    return [e for e in elements if e in left or e in patches]



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF, rewritten in place")
    parser.add_argument("--pins", required=True, help="lines of: net removed|kept x1 y1 x2 y2")
    args = parser.parse_args()

    pins = {}
    with open(args.pins) as file:
        for line in file:
            if line.strip():
                net, kind, *box = line.split()
                pins.setdefault(net, {"removed": [], "kept": []})[kind].append(tuple(int(v) for v in box))
    with open(args.def_file) as file:
        lines = file.read().split("\n")

    for net, boxes in pins.items():
        start = next((i for i, line in enumerate(lines) if re.match(rf"^\s*- {re.escape(net)} ", line)), None)
        if start is None:
            fail(f"no net {net} in {args.def_file}")
        end = start
        while not lines[end].rstrip().endswith(";"):
            end += 1
        routed = next((i for i in range(start, end + 1) if "+ ROUTED" in lines[i]), None)
        if routed is None:
            fail(f"{net} has no wire")
        body = [lines[i] for i in range(routed, end + 1)]
        body[-1] = body[-1].rstrip()[:-1]
        texts = [re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", line).strip() for line in body]
        elements = [parse_element(text) for text in texts if text]
        kept = trim(elements, boxes["removed"], boxes["kept"])
        indent = re.match(r"^\s*", body[0]).group(0)
        new_body = [f"{indent}{'+ ROUTED' if i == 0 else 'NEW'} {e['text']}" for i, e in enumerate(kept)]
        new_body[-1] += " ;"
        lines[routed:end + 1] = new_body
        print(f"{net}: {len(elements) - len(kept)} of {len(elements)} paths taken off")
        for element in elements:
            if element not in kept:
                print(f"  {element['text']}")

    with open(args.def_file, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
