#!/usr/bin/env python3
# Parasitics correlation with sign-off

import argparse
import re
import sys
from pathlib import Path

# Total capacitance and resistance of a net may differ from sign-off's by
# this share
NET_SHARE = 0.02

# Worst slacks and slews may differ by the floor in ns or the share of
# sign-off's figure, whichever is larger
TIMING_NS = 0.020
TIMING_SHARE = 0.05

NET_COUNT = 100
SLEW_COUNT = 20

C_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class CorrelationError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Routed length from the DEF

def routed_lengths(path):
    """{net: um} of every regular net, the sum of its routed segments' Manhattan lengths."""
    lengths = {}
    units = None
    inside = False
    entry = []
    with open(path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
                break
            elif inside:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name, length = net_length(" ".join(entry))
                    lengths[plain(name)] = length
                    entry = []
    if units is None or inside or not lengths:
        raise CorrelationError(f"{path} has no UNITS line or no complete NETS section")
    return {name: length / units for name, length in lengths.items()}


def net_length(text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if not words or words[0] != "-":
        raise CorrelationError(f"unreadable DEF net entry: {' '.join(words[:6])}")
    total = 0
    routed = False
    previous = None
    at = 2
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            routed = True
            previous = None
        elif word == "RECT" or word == "VIRTUAL":
            # Patches and virtual points carry no wire length
            end = words.index(")", at + 2) if word == "RECT" else words.index(")", at + 1)
            at = end + 1
            continue
        elif word == "(" and routed:
            end = words.index(")", at)
            values = words[at + 1:end]
            if len(values) < 2:
                raise CorrelationError(f"unreadable DEF point in net {words[1]}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            at = end + 1
            continue
        elif word == "+" and at + 1 < len(words) and words[at + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routed = False
        at += 1
    return words[1], total


# SPEF totals

def spef_totals(path, wanted):
    """{net: (total pF, total ohm)} of the wanted nets, summed over each net's resistor section."""
    names = {}
    totals = {}
    c_scale = r_scale = None
    net = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()[:3]
                scales = C_UNITS if line.startswith("*C_UNIT") else R_UNITS
                if unit.upper() not in scales:
                    raise CorrelationError(f"{path}: unknown unit {unit}")
                scale = float(value) * scales[unit.upper()]
                if line.startswith("*C_UNIT"):
                    c_scale = scale
                else:
                    r_scale = scale
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET") \
                    and not line.startswith("*PORTS"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                else:
                    section = None
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or c_scale is None or r_scale is None:
                    raise CorrelationError(f"{path}: unreadable net header or no units before it: {line.strip()}")
                name = names.get(words[1], plain(words[1]))
                net = name if name in wanted else None
                if net is not None:
                    totals[net] = [float(words[2]) * c_scale, 0.0]
                section = "net"
            elif net is not None:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    net = None
                    section = None
                elif line.startswith("*"):
                    section = "net"
                elif section == "res" and line.strip():
                    words = line.split()
                    if len(words) != 4:
                        raise CorrelationError(f"{path}: unreadable resistor of net {net}: {line.strip()}")
                    totals[net][1] += float(words[3]) * r_scale
    if c_scale is None or r_scale is None:
        raise CorrelationError(f"{path} gives no capacitance or resistance unit")
    return {net: tuple(values) for net, values in totals.items()}


# Timer figures

def flow_timing(path):
    """{"setup": ns, "hold": ns, "slews": {pin: ns}} of the flow's timing table."""
    found = {"slews": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        try:
            if words[0] == "worst" and len(words) == 3 and words[1] in ("setup", "hold"):
                found[words[1]] = float(words[2])
            elif words[0] == "slew" and len(words) == 3:
                found["slews"][plain(words[1])] = float(words[2])
            else:
                raise ValueError
        except ValueError:
            raise CorrelationError(f"{path}:{number}: unreadable line: {line.strip()}") from None
    for side in ("setup", "hold"):
        if side not in found:
            raise CorrelationError(f"{path} gives no worst {side} slack")
    return found


SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.M)


def worst_slack(path):
    """The least slack of a path report, each of whose paths must end in a slack line."""
    text = Path(path).read_text()
    slacks = [float(match[1]) for match in SLACK_LINE.finditer(text)]
    starts = len(re.findall(r"^Startpoint:", text, re.M))
    if not slacks or len(slacks) != starts:
        raise CorrelationError(f"{path}: {starts} paths and {len(slacks)} slack lines")
    return min(slacks)


SLEW_ROW = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$")


def worst_slews(path, count):
    """[(pin, ns)] of the last listing of a max_slew report, in its order of slack, at most count."""
    sections = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if stripped == "max slew":
            sections.append([])
        elif not stripped or stripped.startswith("Pin ") or set(stripped) == {"-"}:
            continue
        else:
            match = SLEW_ROW.match(stripped)
            if match is None or not sections:
                raise CorrelationError(f"{path}:{number}: unreadable line: {stripped}")
            sections[-1].append((plain(match[1]), float(match[3])))
    if not sections or not sections[-1]:
        raise CorrelationError(f"{path} lists no pin")
    return sections[-1][:count]


# Comparison

def within(flow, signoff, floor, share):
    allowed = max(floor, share * abs(signoff))
    return abs(flow - signoff) <= allowed, allowed


class Table:
    def __init__(self, title, headings, mark=True):
        self.title = title
        self.headings = headings + (["Mark"] if mark else [])
        self.rows = []
        self.beyond = 0

    def add(self, row, ok):
        self.rows.append(row + ["" if ok else "**beyond**"])
        self.beyond += not ok

    def text(self):
        def quoted(row):
            return ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in row)
        lines = [f".. csv-table:: {self.title}", f"   :header: {quoted(self.headings)}", ""]
        lines += [f"   {quoted(row)}" for row in self.rows]
        return "\n".join(lines) + "\n"


def compare_nets(label, lengths, spefs, count, summary):
    """Per corner, the count longest nets' totals of the flow's SPEF against sign-off's."""
    longest = sorted(lengths, key=lambda net: (-lengths[net], net))[:count]
    if len(longest) < count:
        raise CorrelationError(f"the DEF has only {len(longest)} routed nets")
    table = Table(f"{label}: total capacitance and resistance of the {count} longest nets, "
                  f"flow against sign-off (bound {NET_SHARE:.0%})",
                  ["Corner", "Net", "Length (um)", "C flow (fF)", "C sign-off (fF)", "C diff",
                   "R flow (ohm)", "R sign-off (ohm)", "R diff"])
    for corner, (flow_path, signoff_path) in spefs.items():
        print(f"parasitics_correlation: {label} {corner}: reading {flow_path} and {signoff_path}")
        flow = spef_totals(flow_path, set(longest))
        signoff = spef_totals(signoff_path, set(longest))
        worst = {"C": (0.0, ""), "R": (0.0, "")}
        beyond = {"C": 0, "R": 0}
        for net in longest:
            if net not in flow or net not in signoff:
                beyond["C"] += 1
                beyond["R"] += 1
                side = "flow's" if net not in flow else "sign-off's"
                table.add([corner, f"``{net}``", f"{lengths[net]:.1f}", "missing in the " + side + " SPEF",
                           "", "", "", "", ""], False)
                continue
            (flow_c, flow_r), (signoff_c, signoff_r) = flow[net], signoff[net]
            if signoff_c <= 0 or signoff_r <= 0:
                beyond["C"] += 1
                beyond["R"] += 1
                table.add([corner, f"``{net}``", f"{lengths[net]:.1f}", "no capacitance or resistance in sign-off's",
                           "", "", "", "", ""], False)
                continue
            c_diff, r_diff = flow_c / signoff_c - 1, flow_r / signoff_r - 1
            ok = abs(c_diff) <= NET_SHARE and abs(r_diff) <= NET_SHARE
            for kind, diff in (("C", c_diff), ("R", r_diff)):
                beyond[kind] += abs(diff) > NET_SHARE
                if abs(diff) >= abs(worst[kind][0]):
                    worst[kind] = (diff, net)
            table.add([corner, f"``{net}``", f"{lengths[net]:.1f}", f"{flow_c * 1e3:.3f}", f"{signoff_c * 1e3:.3f}",
                       f"{c_diff:+.2%}", f"{flow_r:.2f}", f"{signoff_r:.2f}", f"{r_diff:+.2%}"], ok)
        for kind, name in (("C", "total capacitance"), ("R", "total resistance")):
            diff, net = worst[kind]
            summary.append([label, "", corner, f"{name}, {count} longest nets", f"{diff:+.2%} (``{net}``)",
                             f"{NET_SHARE:.0%}", str(beyond[kind]) if beyond[kind] else ""])
    return table


def compare_timing(label, timings, signoff, slew_count, summary):
    """Per mode and corner, worst slacks and sign-off's worst slews against the flow's."""
    table = Table(f"{label}: worst slacks and the {slew_count} worst slews, flow against sign-off "
                  f"(bound {TIMING_NS * 1000:.0f} ps or {TIMING_SHARE:.0%})",
                  ["Mode", "Corner", "Figure", "Flow (ns)", "Sign-off (ns)", "Diff (ps)"])
    for (mode, corner), path in timings.items():
        folder = Path(signoff) / "timing" / mode / corner
        flow = flow_timing(path)
        for side, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            reference = worst_slack(folder / report)
            ok, allowed = within(flow[side], reference, TIMING_NS, TIMING_SHARE)
            table.add([mode, corner, f"worst {side} slack", f"{flow[side]:.4f}", f"{reference:.4f}",
                       f"{(flow[side] - reference) * 1000:+.1f}"], ok)
            summary.append([label, mode, corner, f"worst {side} slack",
                            f"{flow[side]:.4f} against {reference:.4f} ns ({(flow[side] - reference) * 1000:+.1f} ps)",
                            f"{allowed * 1000:.0f} ps", "" if ok else "1"])
        before = table.beyond
        worst = None
        slews = worst_slews(folder / "max_slew.rpt", slew_count)
        for pin, reference in slews:
            if pin not in flow["slews"]:
                table.add([mode, corner, f"slew ``{pin}``", "missing", f"{reference:.4f}", ""], False)
                continue
            value = flow["slews"][pin]
            ok, allowed = within(value, reference, TIMING_NS, TIMING_SHARE)
            table.add([mode, corner, f"slew ``{pin}``", f"{value:.4f}", f"{reference:.4f}",
                       f"{(value - reference) * 1000:+.1f}"], ok)
            if worst is None or abs(value - reference) / allowed > abs(worst[1] - worst[2]) / worst[3]:
                worst = (pin, value, reference, allowed)
        pin, value, reference, allowed = worst or ("none", 0.0, 0.0, 1.0)
        summary.append([label, mode, corner, f"{len(slews)} worst slews",
                        f"{(value - reference) * 1000:+.1f} ps ({(value - reference) / reference:+.1%}) at ``{pin}``"
                        if reference else "no slew compared", f"{allowed * 1000:.0f} ps",
                        str(table.beyond - before) if table.beyond > before else ""])
    return table


def pair(text, what):
    if "=" not in text:
        raise CorrelationError(f"{what} {text} is not KEY=VALUE")
    return text.split("=", 1)


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's parasitics and timing with sign-off's")
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="list the pins of sign-off's worst slews, for the timing script")
    pins.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder of the stepping")
    pins.add_argument("--run", action="append", required=True, help="MODE:CORNER")
    pins.add_argument("--out", required=True, type=Path)
    compare = commands.add_parser("compare", help="tabulate the flow against sign-off")
    compare.add_argument("--label", required=True)
    compare.add_argument("--def", dest="def_file", type=Path, help="final DEF, for the routed lengths")
    compare.add_argument("--spef", action="append", default=[], help="CORNER=FLOW_SPEF:SIGNOFF_SPEF")
    compare.add_argument("--signoff", type=Path, help="sign-off's output folder of the stepping")
    compare.add_argument("--timing", action="append", default=[], help="MODE:CORNER=FLOW_TIMING_TSV")
    compare.add_argument("--out", type=Path, help="also write the tables here")
    args = parser.parse_args()

    try:
        if args.command == "pins":
            found = []
            for run in args.run:
                mode, corner = run.split(":")
                for pin, _ in worst_slews(args.signoff / "timing" / mode / corner / "max_slew.rpt", SLEW_COUNT):
                    if pin not in found:
                        found.append(pin)
            args.out.write_text("".join(f"{pin}\n" for pin in found))
            print(f"parasitics_correlation: {len(found)} pins written to {args.out}")
            return 0

        if not args.spef and not args.timing:
            raise CorrelationError("nothing to compare: give --spef or --timing")
        tables = []
        summary = []
        if args.spef:
            if args.def_file is None:
                raise CorrelationError("--spef needs --def")
            spefs = {}
            for entry in args.spef:
                corner, files = pair(entry, "--spef")
                flow, _, signoff = files.partition(":")
                if not signoff:
                    raise CorrelationError(f"--spef {entry} names no sign-off SPEF")
                spefs[corner] = (flow, signoff)
            print(f"parasitics_correlation: {args.label}: reading routed lengths from {args.def_file}")
            tables.append(compare_nets(args.label, routed_lengths(args.def_file), spefs, NET_COUNT, summary))
        if args.timing:
            if args.signoff is None:
                raise CorrelationError("--timing needs --signoff")
            timings = {}
            for entry in args.timing:
                key, path = pair(entry, "--timing")
                mode, _, corner = key.partition(":")
                timings[(mode, corner)] = path
            tables.append(compare_timing(args.label, timings, args.signoff, SLEW_COUNT, summary))
    except (OSError, CorrelationError, ValueError) as error:
        print(f"parasitics_correlation: FAIL: {type(error).__name__}: {error}")
        return 1

    digest = Table(f"{args.label}: worst difference from sign-off", ["Stepping", "Mode", "Corner", "Figure", "Worst",
                                                                     "Bound", "Beyond"], mark=False)
    digest.rows = summary
    text = "\n".join(table.text() for table in [digest] + tables)
    print(text)
    if args.out:
        args.out.write_text(text)
    beyond = sum(table.beyond for table in tables)
    count = sum(len(table.rows) for table in tables)
    if beyond:
        print(f"parasitics_correlation: FAIL {args.label}: {beyond} of {count} figures beyond their bound")
        return 1
    print(f"parasitics_correlation: PASS {args.label}: {count} figures within their bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
