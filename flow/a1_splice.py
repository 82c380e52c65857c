#!/usr/bin/env python3
# Splice the rerouted nets of stepping A1 into its patched layout

import argparse
import re
import sys
from pathlib import Path

# Cut and pad layers of the kit's via names
VIA_LAYERS = {
    "L1M1": ("li1", "mcon", "met1"),
    "M1M2": ("met1", "via", "met2"),
    "M2M3": ("met2", "via2", "met3"),
    "M3M4": ("met3", "via3", "met4"),
    "M4M5": ("met4", "via4", "met5"),
    "via_": ("met1", "via", "met2"),
    "via2_": ("met2", "via2", "met3"),
    "via3_": ("met3", "via3", "met4"),
    "via4_": ("met4", "via4", "met5"),
}


def split_def(path):
    """Return the text before NETS, the net entries by name, and the text after."""
    text = Path(path).read_text()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"a1_splice: {path} has no NETS section")
    entries = {}
    order = []
    for entry in re.split(r"\n(?=\s*- )", text[start.end():end]):
        if not entry.strip():
            continue
        name = entry.split(None, 2)[1]
        entries[name] = entry
        order.append(name)
    return text[:start.start()], entries, order, text[end:]


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    sys.exit(f"a1_splice: via {name} has no known layers")


def shapes_of(entry):
    """Wires, vias and patches of a net entry, each once, in absolute terms."""
    found = set()
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return found
    body = re.sub(r"\+ \w+.*", "", routing[1].split(";")[0], flags=re.S)
    for statement in re.split(r"\bNEW\b", body):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                if point is not None:
                    ends = tuple(sorted([point, (x, y)]))
                    found.add(("wire", layer, ends, extension))
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                found.add(("rect", layer, point, tuple(tokens[index + 2:close])))
                index = close + 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                index += 2 if token != "TAPER" else 1
            else:
                found.add(("via", token, point))
                index += 1
    return found


def layers_of(shape):
    if shape[0] == "via":
        return set(via_layers(shape[1]))
    return {shape[1]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True, help="final DEF of the frozen layout")
    parser.add_argument("--patched-def", required=True, help="DEF after the edit, without the changed nets' wires")
    parser.add_argument("--routed-def", required=True, help="DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--removed", required=True, help="nets that the change takes away, one a line")
    parser.add_argument("--released", help="nets held nowhere that the router could move, one a line")
    parser.add_argument("--allowed", required=True, help="layers that may change, separated by commas")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers-out", required=True, help="table of the layers that changed")
    args = parser.parse_args()

    order_key = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    changed = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    removed_nets = [line.strip() for line in Path(args.removed).read_text().splitlines() if line.strip()]
    allowed = set(args.allowed.split(","))
    released = []
    if args.released:
        released = [line.strip() for line in Path(args.released).read_text().splitlines() if line.strip()]
    both = [name for name in released if name in changed or name in removed_nets]
    if both:
        sys.exit(f"a1_splice: released nets also changed or removed: {both[:10]}")
    _, start, start_order, _ = split_def(args.start_def)
    head, patched, order, tail = split_def(args.patched_def)
    _, routed, _, _ = split_def(args.routed_def)
    print(f"a1_splice: {len(start)} nets at the start, {len(patched)} patched, {len(changed)} changed")

    # Every held net must be the start's, word for word
    gone = [name for name in removed_nets if name not in start or name in patched or name in changed]
    if gone:
        sys.exit(f"a1_splice: removed nets not at the start, still patched or also changed: {gone}")
    differing = [name for name in start_order if name not in changed and name not in removed_nets
                 and name not in released and patched.get(name) != start[name]]
    added = [name for name in order if name not in start and name not in changed]
    if differing or added:
        sys.exit(f"a1_splice: nets outside the change differ from the start: {(differing + added)[:10]}")
    print(f"a1_splice: {len(start_order) - len([n for n in changed if n in start]) - len(removed_nets)} "
          f"held nets equal to the start, {len(removed_nets)} removed")

    # Take each changed net's routing from the routed file
    rows = []
    changed_layers = set()
    removed_count = {}
    drawn_count = {}
    for name in changed:
        if name not in routed or name not in patched:
            sys.exit(f"a1_splice: net {name} missing from the routed or patched DEF")
        new = routed[name]
        if "+ ROUTED" not in new:
            sys.exit(f"a1_splice: net {name} was not routed")
        if new.split("+", 1)[0].split() != patched[name].split("+", 1)[0].split():
            sys.exit(f"a1_splice: net {name} has other pins in the routed DEF")
        patched[name] = new
        before = shapes_of(start.get(name, ""))
        after = shapes_of(new)
        removed = set().union(*[layers_of(shape) for shape in before - after])
        drawn = set().union(*[layers_of(shape) for shape in after - before])
        for shapes, count in ((before - after, removed_count), (after - before, drawn_count)):
            for shape in shapes:
                for layer in layers_of(shape):
                    count[layer] = count.get(layer, 0) + 1
        changed_layers |= removed | drawn
        rows.append((name, len(before & after), sorted(removed), sorted(drawn)))

    # A released net keeps its pins; where the router moved its wires, they
    # are taken with the changed nets'
    moved = []
    for name in released:
        if name not in routed or name not in patched or name not in start:
            sys.exit(f"a1_splice: released net {name} missing from the start, routed or patched DEF")
        new = routed[name]
        if "+ ROUTED" not in new:
            sys.exit(f"a1_splice: released net {name} lost its wires")
        if new.split("+", 1)[0].split() != start[name].split("+", 1)[0].split():
            sys.exit(f"a1_splice: released net {name} has other pins in the routed DEF")
        before = shapes_of(start[name])
        after = shapes_of(new)
        if before == after:
            continue
        patched[name] = new
        moved.append(name)
        removed = set().union(*[layers_of(shape) for shape in before - after])
        drawn = set().union(*[layers_of(shape) for shape in after - before])
        for shapes, count in ((before - after, removed_count), (after - before, drawn_count)):
            for shape in shapes:
                for layer in layers_of(shape):
                    count[layer] = count.get(layer, 0) + 1
        changed_layers |= removed | drawn
        rows.append((name, len(before & after), sorted(removed), sorted(drawn)))
    print(f"a1_splice: {len(released)} nets released, {len(moved)} of them moved by the router")

    for name in removed_nets:
        before = shapes_of(start[name])
        for shape in before:
            for layer in layers_of(shape):
                removed_count[layer] = removed_count.get(layer, 0) + 1
        removed = set().union(*[layers_of(shape) for shape in before])
        changed_layers |= removed
        rows.append((name, 0, sorted(removed), []))

    body = "\n".join(patched[name] for name in order)
    Path(args.out).write_text(head + re.search(r"^NETS \d+ ;\n", Path(args.patched_def).read_text(), re.M).group(0)
                              + body + tail)

    with open(args.layers_out, "w") as stream:
        stream.write("net\tshapes_kept\tlayers_removed_from\tlayers_drawn_on\n")
        for name, kept, removed, drawn in rows:
            stream.write(f"{name}\t{kept}\t{','.join(sorted(removed, key=order_key.index)) or '-'}\t"
                         f"{','.join(sorted(drawn, key=order_key.index)) or '-'}\n")
        stream.write(f"# layers changed\t{','.join(sorted(changed_layers, key=order_key.index))}\n")
        stream.write("# layer\tshapes_removed\tshapes_drawn\n")
        for layer in order_key:
            if layer in removed_count or layer in drawn_count:
                stream.write(f"# {layer}\t{removed_count.get(layer, 0)}\t{drawn_count.get(layer, 0)}\n")
                print(f"a1_splice: {layer}: {removed_count.get(layer, 0)} shapes removed, "
                      f"{drawn_count.get(layer, 0)} drawn")
    print(f"a1_splice: layers changed: {', '.join(sorted(changed_layers, key=order_key.index))}")
    outside = sorted(changed_layers - allowed)
    if outside:
        sys.exit(f"a1_splice: layers outside the allowed ones changed: {', '.join(outside)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
