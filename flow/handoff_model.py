#!/usr/bin/env python3
# Hand-off timing model of one corner and mode

import argparse
import re
import sys
from pathlib import Path

# Delay tables that the derates scale, by timing type: the clock-to-output arcs
# and the clock tree paths. Setup, hold, pulse-width and period arcs are checks,
# which the timer writes with the block's derates already applied.
DELAY_TABLES = {"cell_rise", "cell_fall"}
LATE_TYPES = {"rising_edge", "falling_edge", "max_clock_tree_path"}
EARLY_TYPES = {"min_clock_tree_path"}

GROUP_OPEN = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*(.*?)\s*;\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, name, header):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.header = header
        self.items = []
        self.footer = None

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = ATTRIBUTE.match(item)
                if match and match[1] == key:
                    return match[2].strip('"')
        return None

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind == kind)]

    def lines(self):
        yield self.header
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.footer


def parse(text):
    """The library group, keeping each line as written."""
    root = Group("file", "", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        opened = GROUP_OPEN.match(line)
        if opened:
            group = Group(opened[1], opened[2], line)
            stack[-1].items.append(group)
            stack.append(group)
        elif line.strip() == "}":
            if len(stack) == 1:
                raise ModelError(f"line {number} closes a group that was never opened")
            stack.pop().footer = line
        elif "{" in line or "}" in line:
            raise ModelError(f"line {number} opens or closes a group in a form this script does not read: {line.strip()}")
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise ModelError(f"group {stack[-1].kind} ({stack[-1].name}) is not closed")
    libraries = root.groups("library")
    if len(libraries) != 1 or len(root.groups()) != 1:
        raise ModelError("the model is not one library group")
    return root


def scale_values(group, factor):
    """Multiply every number of the group's values attribute, which may span lines."""
    inside = False
    count = 0
    for index, item in enumerate(group.items):
        if not isinstance(item, str):
            continue
        if item.lstrip().startswith("values"):
            inside = True
        if inside:
            head, _, body = item.partition("(") if item.lstrip().startswith("values") else ("", "", item)

            def scaled(match):
                return f"{float(match[0]) * factor:.6g}"

            body = re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(scaled, quoted[1]) + '"', body)
            group.items[index] = f"{head}({body}" if head else body
            count += 1
            if item.rstrip().endswith(";"):
                inside = False
    if count == 0:
        raise ModelError(f"table {group.kind} has no values")


def table_numbers(group):
    text = " ".join(item for item in group.items if isinstance(item, str))
    match = re.search(r"values\s*\((.*)\)", text, re.S)
    if not match:
        raise ModelError(f"table {group.kind} has no values")
    return [float(value) for value in NUMBER.findall(match[1].replace('"', " "))]


def check_sides(pin):
    """Each early clock-to-output table must lie at or below its late partner."""
    sides = {}
    for timing in pin.groups("timing"):
        kind = timing.attribute("timing_type")
        if kind not in ("rising_edge", "falling_edge"):
            continue
        side = "early" if timing.attribute("sdf_cond") is not None else "late"
        for table in timing.groups():
            if table.kind in DELAY_TABLES:
                key = (timing.attribute("related_pin"), kind, table.kind)
                if side in sides.setdefault(key, {}):
                    raise ModelError(f"pin {pin.name} has two {side} {table.kind} tables against {key[0]}")
                sides[key][side] = table_numbers(table)
    for key, found in sides.items():
        if set(found) != {"early", "late"} or len(found["early"]) != len(found["late"]):
            raise ModelError(f"pin {pin.name} lacks an early or late {key[2]} table against {key[0]}, or their sizes differ")
        if any(early > late for early, late in zip(found["early"], found["late"])):
            raise ModelError(f"pin {pin.name}: an early {key[2]} value against {key[0]} exceeds the late one")
    return len(sides)


def read_sdc(path):
    """(derates {early, late}, ports under a path delay exception) of the hand-off SDC."""
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    derates, exceptions = {}, set()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "set_timing_derate" and "[get_" not in line:
            kinds = set(re.findall(r"-(cell_delay|net_delay|cell_check|net_check)\b", line))
            side = re.search(r"-(early|late)\b", line)
            value = re.search(r"(\d+(?:\.\d+)?)\s*$", line)
            if not side or not value:
                raise ModelError(f"unreadable derate: {line.strip()}")
            for kind in kinds or {"cell_delay", "net_delay"}:
                derates.setdefault(side[1], {})[kind] = float(value[1])
        elif words[0] in ("set_max_delay", "set_min_delay") and "-from" in words:
            start = line.index("-from")
            end = min([line.index(option, start) for option in (" -to ", " -through ") if option in line[start:]],
                      default=len(line))
            for ports in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", line[start:end]):
                exceptions.update(ports.strip("{}").split())
    factors = {}
    for side in ("early", "late"):
        found = derates.get(side, {})
        cell, net = found.get("cell_delay"), found.get("net_delay")
        if cell is None or net is None:
            raise ModelError(f"the SDC gives no {side} derate of both cell and net delays")
        if cell != net:
            raise ModelError(f"the {side} derates of cells ({cell}) and nets ({net}) differ, so one factor cannot stand for both")
        factors[side] = cell
    return factors, exceptions


def matches(port, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Give a raw timing model the block's derates and exceptions")
    parser.add_argument("raw", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--sdc", required=True, type=Path, help="the mode's hand-off SDC")
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    try:
        factors, exceptions = read_sdc(args.sdc)
        root = parse(args.raw.read_text())
        library = root.groups("library")[0]
        cells = library.groups("cell")
        if len(cells) != 1:
            raise ModelError(f"the model holds {len(cells)} cells")
        pins = []
        for item in cells[0].groups():
            if item.kind == "pin":
                pins.append(item)
            elif item.kind == "bus":
                pins.extend(item.groups("pin"))

        # Scale the delay arcs with the derate of their side. The timer writes
        # a late and an early clock-to-output group, the early one under an
        # sdf_cond, and each must come out on its own side of the other.
        scaled, dropped, kept_pins = 0, 0, set()
        for pin in pins:
            for timing in pin.groups("timing"):
                kind = timing.attribute("timing_type")
                if kind in LATE_TYPES | EARLY_TYPES:
                    early = kind in EARLY_TYPES or (kind in ("rising_edge", "falling_edge")
                                                     and timing.attribute("sdf_cond") is not None)
                    for table in timing.groups():
                        if table.kind in DELAY_TABLES:
                            scale_values(table, factors["early" if early else "late"])
                            scaled += 1

            # Leave the arcs of a port under a path delay exception out
            if matches(pin.name, exceptions):
                before = len(pin.items)
                pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.kind == "timing")]
                dropped += before - len(pin.items)
                kept_pins.add(pin.name)
        pairs = sum(check_sides(pin) for pin in pins)
        unmatched = sorted(pattern for pattern in exceptions if not any(matches(pin.name, [pattern]) for pin in pins))
        if unmatched:
            raise ModelError(f"exception ports {', '.join(unmatched)} are not pins of the model")
        if scaled == 0:
            raise ModelError("the model has no delay table to derate")

        lines = list(library.lines())
        with open(args.out, "w") as out:
            out.write(f"/* {args.header} */\n")
            out.write("\n".join(lines) + "\n")
    except (OSError, ModelError, ValueError) as error:
        print(f"handoff_model: {error}", file=sys.stderr)
        return 1
    print(f"handoff_model: derates late {factors['late']} and early {factors['early']} put into {scaled} delay tables; "
          f"{dropped} arcs of {len(kept_pins)} exception ports left out; {pairs} early tables below their late ones; "
          f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
