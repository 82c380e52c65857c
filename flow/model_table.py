#!/usr/bin/env python3
# Agreement table of the timing models with sign-off

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import check_views  # noqa: E402

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def measured_rows(stepping, mode, corner, library_path, flat_path, sdc_path, top_derates):
    """Rows of the view check's summary for one model timed against one flat report.

    With top_derates, the clock-to-output arcs are scaled by the SDC's cell
    derates first, as a top had to do with a model that carried none.
    """
    library = check_views.read_liberty(Path(library_path).read_text())
    sdc = check_views.read_sdc(Path(sdc_path).read_text())
    model = check_views.model_figures(check_views.liberty_figures(library, check_views.liberty_cell(library, "tpcc"),
                                                                  sdc["loads"]))
    if top_derates:
        for key in model:
            if key[2] in ("output_late", "output_early"):
                model[key] *= sdc["derates"]["late" if key[2] == "output_late" else "early"]
    flat, left_out = check_views.flat_figures(check_views.flat_sections(Path(flat_path).read_text(), flat_path))
    by_port = {(port, sdc["clocks"].get(clock, clock), figure, edge): value
               for (port, clock, figure, edge), value in flat.items()}
    worst = {}
    for key in sorted(set(model) & set(by_port)):
        if key[0] in left_out:
            continue
        reference, span = by_port[key]
        difference = model[key] - reference
        allowed = max(check_views.TOLERANCE_NS, check_views.TOLERANCE_SHARE * abs(span))
        side = "pessimistic" if difference * check_views.PESSIMISTIC_SIGN[key[2]] >= 0 else "optimistic"
        group = (check_views.port_group(key[0]), key[2], side)
        if group not in worst or abs(difference) / allowed > abs(worst[group]["difference_ns"]) / worst[group]["allowed_ns"]:
            worst[group] = {"stepping": stepping, "mode": mode, "corner": corner, "group": group[0], "figure": group[1],
                            "worst_port": key[0], "edge": key[3], "difference_ns": difference, "path_ns": span,
                            "allowed_ns": allowed, "side": side, "drive": "ideal"}
    return list(worst.values())


def summary_rows(path, drive):
    with open(path) as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise check_views.ViewError(f"{path} holds no row")
    for row in rows:
        row["drive"] = drive
        for key in ("difference_ns", "path_ns", "allowed_ns"):
            row[key] = float(row[key])
    return rows


def rst_table(rows, title):
    """Worst difference of each port group and figure, a column per stepping and corner."""
    columns = sorted({(row["stepping"], row["corner"]) for row in rows},
                     key=lambda column: (column[0], CORNERS.index(column[1])))
    rows = [row for row in rows if row["drive"] == "ideal"]
    groups = sorted({(row["mode"], row["group"], row["figure"]) for row in rows})
    cells = {}
    for row in rows:
        key = (row["mode"], row["group"], row["figure"], row["stepping"], row["corner"])
        if key not in cells or abs(row["difference_ns"]) / row["allowed_ns"] > \
                abs(cells[key]["difference_ns"]) / cells[key]["allowed_ns"]:
            cells[key] = row
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - Mode", "     - Ports", "     - Figure"]
    lines += [f"     - {stepping} {corner.split('_')[0]}" for stepping, corner in columns]
    for mode, group, figure in groups:
        lines += [f"   * - {mode}", f"     - ``{group}``", f"     - {figure.replace('_', ' ')}"]
        for stepping, corner in columns:
            row = cells.get((mode, group, figure, stepping, corner))
            if row is None:
                lines.append("     - none")
                continue
            share = abs(row["difference_ns"]) / row["path_ns"] if row["path_ns"] else 0.0
            mark = " **beyond**" if abs(row["difference_ns"]) > row["allowed_ns"] else ""
            lines.append(f"     - {row['difference_ns'] * 1000:+.0f} ps {row['side'][:3]}. ({share:.1%}){mark}")
    return "\n".join(lines) + "\n"


def compact_table(rows, title):
    """The worst optimistic and the worst pessimistic figure of each stepping, mode and corner."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - Stepping", "     - Mode", "     - Corner",
             "     - Port drive", "     - Worst optimistic", "     - Worst pessimistic"]
    keys = sorted({(row["stepping"], row["mode"], row["corner"], row["drive"]) for row in rows},
                  key=lambda key: (key[0], key[1], CORNERS.index(key[2]), key[3] != "ideal"))
    for key in keys:
        lines += [f"   * - {key[0]}", f"     - {key[1]}", f"     - {key[2]}", f"     - {key[3]}"]
        for side in ("optimistic", "pessimistic"):
            found = [row for row in rows if (row["stepping"], row["mode"], row["corner"], row["drive"]) == key
                     and row["side"] == side]
            if not found:
                lines.append("     - none")
                continue
            row = max(found, key=lambda row: abs(row["difference_ns"]) / row["allowed_ns"])
            lines.append(f"     - {abs(row['difference_ns']) * 1000:.1f} ps, ``{row['worst_port']}`` "
                         f"{row['figure'].replace('_', ' ')}, {abs(row['difference_ns']) / row['path_ns']:.2%} of "
                         f"{row['path_ns']:.3f} ns ({abs(row['difference_ns']) / row['allowed_ns']:.0%} of the bound)")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Tabulate the worst model difference by port group and corner")
    parser.add_argument("--summary", action="append", default=[], type=Path,
                        help="timing_summary.txt of a stepping's view check, at ideal port drive")
    parser.add_argument("--driven-summary", action="append", default=[], type=Path,
                        help="driven_summary.txt of a stepping's view check, at sign-off's drivers")
    parser.add_argument("--measure", action="append", default=[],
                        help="STEPPING:MODE:CORNER:LIB:FLAT:SDC, a model timed against a flat report")
    parser.add_argument("--top-derates", action="store_true",
                        help="scale the measured models' clock-to-output arcs by the SDC's derates")
    parser.add_argument("--compact", action="store_true", help="one row for each stepping, mode and corner")
    parser.add_argument("--title", required=True)
    parser.add_argument("--header", required=True, help="comment line that says how the table was made")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    try:
        for path in args.summary:
            rows += summary_rows(path, "ideal")
        for path in args.driven_summary:
            rows += summary_rows(path, "buf_4")
        for entry in args.measure:
            fields = entry.split(":")
            if len(fields) != 6:
                raise check_views.ViewError(f"--measure {entry} is not STEPPING:MODE:CORNER:LIB:FLAT:SDC")
            rows += measured_rows(*fields, args.top_derates)
        if not rows:
            raise check_views.ViewError("no figure to tabulate")
    except (OSError, check_views.ViewError, KeyError, ValueError) as error:
        print(f"model_table: {error}", file=sys.stderr)
        return 1
    args.out.write_text(f".. {args.header}\n\n" + (compact_table if args.compact else rst_table)(rows, args.title))
    beyond = sum(abs(row["difference_ns"]) > row["allowed_ns"] for row in rows)
    print(f"model_table: {len(rows)} worst figures, {beyond} beyond the bound; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
