#!/usr/bin/env python3
# Bad-input test of the floorplan check

import importlib.util
import copy
import os
import re
import sys
import tempfile
from argparse import Namespace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LEF = PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef"
FILLER = "sky130_fd_sc_hd__buf_8"
FLOP = "sky130_fd_sc_hd__sdfrtp_1"
PORT_CELL = "sky130_fd_sc_hd__buf_4"
OUTPUT_PREFIXES = ("scan_out", "rx_tready", "sym_tready", "can_", "ring_out")
CLOCK_PORTS = ("clk", "ring_clk")
# Clusters are sited 20 um inside the 200 um rule, because a cluster's centre
# is the mean of its cells and not the point it was built around.
SPARE_COVER = 180.0
SPARE_ROW = 24.0
SPARE_MIX = [("inv", "inv_2"), ("buf", "buf_2"), ("nand2", "nand2_2"), ("nor2", "nor2_2"), ("and2", "and2_2"),
             ("or2", "or2_2"), ("a21oi", "a21oi_2"), ("o21ai", "o21ai_2"), ("mux2", "mux2_2"), ("xor2", "xor2_2"),
             ("dfrtp", "dfrtp_2"), ("dfstp", "dfstp_2")]
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
CHAIN_LENGTH = 3
MEASURED_AREA = 0.73e6
PLANNED_AREA = 0.47e6

# Cell area shares of the units in the first NTERMS = 6 netlist
UNIT_SHARES = [("u_win", 0.07), ("u_shp", 0.17), ("u_mpk", 0.25), ("u_nco", 0.12), ("u_rls", 0.30),
               ("u_ring", 0.09)]


def fill_name(index, count):
    share = index / count
    for unit, unit_share in UNIT_SHARES:
        if share < unit_share:
            return f"{unit}.fill_{index}"
        share -= unit_share
    return f"{UNIT_SHARES[-1][0]}.fill_{index}"


def load(name):
    spec = importlib.util.spec_from_file_location(name, ROOT / "flow" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


floorplan = load("floorplan")
checker = load("check_floorplan")


def make_plan(work, cells, cell_area):
    # Fill the core with plain buffers of the given total area
    width, height = cells[FILLER]["size"]
    count = int(cell_area / (width * height))
    lines = ["module tpcc;"]
    lines += [f"  {SRAM} \\u_win.g_bank[{bank}].u_sram.u_macro  ( );" for bank in range(8)]
    lines += [f"  {FILLER} \\{fill_name(index, count)}  ( );" for index in range(count)]
    lines.append("endmodule")
    netlist = work / "tpcc.v"
    netlist.write_text("\n".join(lines) + "\n")
    args = Namespace(netlist=netlist, lef=[str(CELL_LEF), str(SRAM_LEF)], macro=SRAM, stepping="A0",
                     channel=50.0, write_rows=list(floorplan.WRITE_ROWS))
    return floorplan.build(args), count


def chain_flops():
    flops = []
    for chain in range(8):
        clock = "ring_clk" if chain == 0 else "clk"
        flops.append([(f"u_scan.c{chain}_{index}", clock) for index in range(CHAIN_LENGTH)])
    return flops


def port_cell_name(port):
    return "port_" + port.replace("[", "_").replace("]", "")


def centre(component, cells):
    width, height = cells[component[0]]["size"]
    return component[2] + width / 2, component[3] + height / 2


def add_port_cells(components, nets, pin_list, core, cells):
    # Set one fixed buffer on the core edge nearest each pin
    width, height = cells[PORT_CELL]["size"]
    inner = {}
    for pin in pin_list:
        port = pin["name"]
        if port in CLOCK_PORTS:
            continue
        name = port_cell_name(port)
        x = min(max(pin["x"], core[0] + width / 2), core[2] - width / 2) - width / 2
        y = min(max(pin["y"], core[1] + height / 2), core[3] - height / 2) - height / 2
        components[name] = [PORT_CELL, "FIXED", x, y]
        if port.startswith(OUTPUT_PREFIXES):
            nets[port] = [(name, "X"), ("PIN", port)]
            inner[port] = (name, "A")
        else:
            nets[port] = [("PIN", port), (name, "A")]
            inner[port] = (name, "X")
    return inner


def add_spares(components, nets, core, cells, share):
    # Cover every logic cell with a cluster, then add clusters up to the share
    logic = [(name, component) for name, component in components.items()
             if cells[component[0]]["class"] != "BLOCK"]
    points = np.array([centre(component, cells) for _, component in logic])
    uncovered = np.ones(len(points), dtype=bool)
    sites = []
    while uncovered.any():
        site = points[int(np.argmax(uncovered))]
        sites.append(site)
        uncovered &= np.hypot(points[:, 0] - site[0], points[:, 1] - site[1]) > SPARE_COVER
    wanted = max(len(sites), int(round(len(logic) * share / len(SPARE_MIX))))
    step = max(1, len(points) // (wanted - len(sites) + 1))
    sites += [points[index] for index in range(step, len(points), step)][:wanted - len(sites)]

    # Build each cluster in short rows around its site
    for index, site in enumerate(sites):
        prefix = f"spare_{index:02d}"
        members = [(f"{prefix}_{kind}", f"sky130_fd_sc_hd__{cell}") for kind, cell in SPARE_MIX]
        members.append((f"{prefix}_tie", "sky130_fd_sc_hd__conb_1"))
        x0 = min(max(site[0] - SPARE_ROW / 2, core[0]), core[2] - SPARE_ROW - 10.0)
        y0 = min(max(site[1] - 2.72, core[1]), core[3] - 4 * 2.72)
        x, y = x0, y0
        for name, master in members:
            width = cells[master]["size"][0]
            if x + width > x0 + SPARE_ROW:
                x, y = x0, y + 2.72
            components[name] = [master, "PLACED", x, y]
            x += width
        nets[f"{prefix}_lo"] = [(f"{prefix}_tie", "LO")]
        nets[f"{prefix}_hi"] = [(f"{prefix}_tie", "HI")]
        for name, master in members[:-1]:
            for pin, info in cells[master]["pins"].items():
                if info["direction"] == "INPUT" and pin == "CLK":
                    nets["clk"].append((name, pin))
                elif info["direction"] == "INPUT":
                    side = "hi" if pin in ("RESET_B", "SET_B") else "lo"
                    nets[f"{prefix}_{side}"].append((name, pin))

    # Leave one output on a net of its own, which still counts as open
    nets["spare_00_inv_open"] = [("spare_00_inv", "Y")]


def cluster_centres(components, cells):
    clusters = {}
    for name, component in components.items():
        if name.startswith("spare_"):
            clusters.setdefault(name.split("_")[1], []).append(centre(component, cells))
    return [tuple(np.mean(points, axis=0)) for points in clusters.values()]


def write_def(path, plan, count, chains, cells, macro_orient=None, macro_shift=0.0, pins=None, fill_count=None,
              blockages=None, extra_nets=None, ungated=(), short_row=False, spare_share=0.01, edit=None):
    dbu = 1000

    def d(value):
        return int(round(value * dbu))

    die = plan["die"]
    core = plan["core"]
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN tpcc ;",
             f"UNITS DISTANCE MICRONS {dbu} ;", f"DIEAREA ( {d(die[0])} {d(die[1])} ) ( {d(die[2])} {d(die[3])} ) ;"]
    rows = int(round((core[3] - core[1]) / 2.72))
    sites = int(round((core[2] - core[0]) / 0.46))
    for row in range(rows):
        lines.append(f"ROW ROW_{row} unithd {d(core[0])} {d(core[1] + row * 2.72)} N DO {sites} BY 1 STEP 460 0 ;")
    if short_row:
        slot = plan["macros"][0]
        lines.append(f"ROW ROW_short unithd {d(core[0])} {d(slot['y'])} N DO 28 BY 1 STEP 460 0 ;")

    # Place the macros, the logic and the scan flops
    components = {}
    for slot in plan["macros"]:
        orient = (macro_orient or {}).get(slot["bank"], DEF_ORIENT[slot["orient"]])
        x = slot["x"] - (macro_shift if slot["bank"] == 0 else 0.0)
        components[f"u_win.g_bank\\[{slot['bank']}\\].u_sram.u_macro"] = [SRAM, "FIXED", x, slot["y"], orient]
    slot_x, slot_y = plan["regions"]["u_shp"][0][0], plan["regions"]["u_shp"][0][1]
    for index in range(count if fill_count is None else fill_count):
        x = slot_x + (index % 100) * 2.76
        y = slot_y + (index // 100) * 2.72
        components[fill_name(index, count)] = [FILLER, "PLACED", x, y]
    for chain in chains:
        for name, clock in chain:
            components[name] = [FLOP, "PLACED", slot_x, slot_y]
    for chain in range(8):
        components[f"scan_out_gate_{chain}"] = ["sky130_fd_sc_hd__and2_1", "PLACED", slot_x, slot_y]

    # Wire the chains through the port cells
    pin_list = pins if pins is not None else plan["pins"]
    nets = {"clk": [("PIN", "clk")], "ring_clk": [("PIN", "ring_clk")]}
    inner = add_port_cells(components, nets, pin_list, core, cells)
    nets["test_mode_core"] = [inner["test_mode"]]
    for chain, flops in enumerate(chains):
        previous = inner[f"scan_in[{chain}]"]
        for name, clock in flops:
            nets[clock].append((name, "CLK"))
            nets[f"n_{name}_scd"] = [previous, (name, "SCD")]
            previous = (name, "Q")
        if chain in ungated:
            nets[f"n_chain{chain}_end"] = [previous, inner[f"scan_out[{chain}]"]]
            continue
        nets[f"n_chain{chain}_end"] = [previous, (f"scan_out_gate_{chain}", "A")]
        nets["test_mode_core"].append((f"scan_out_gate_{chain}", "B"))
        nets[f"scan_out_{chain}"] = [(f"scan_out_gate_{chain}", "X"), inner[f"scan_out[{chain}]"]]
    for name, connections in (extra_nets or {}).items():
        nets[name] = connections
    add_spares(components, nets, core, cells, spare_share)
    if edit:
        edit(components, nets)

    lines.append(f"COMPONENTS {len(components)} ;")
    for name, (master, status, x, y, *orient) in components.items():
        lines.append(f"- {name} {master} + {status} ( {d(x)} {d(y)} ) {orient[0] if orient else 'N'} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pin_list)} ;")
    for pin in pin_list:
        direction = "OUTPUT" if pin["name"].startswith(OUTPUT_PREFIXES) else "INPUT"
        lines.append(f"- {pin['name']} + NET {pin['name']} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER {pin['layer']} ( -140 -1000 ) ( 140 1000 ) "
                     f"+ PLACED ( {d(pin['x'])} {d(pin['y'])} ) N ;")
    lines.append("END PINS")
    boxes = list(plan["blockages"].values()) if blockages is None else blockages
    lines.append(f"BLOCKAGES {len(boxes)} ;")
    for box in boxes:
        lines.append(f"- PLACEMENT + SOFT RECT ( {d(box[0])} {d(box[1])} ) ( {d(box[2])} {d(box[3])} ) ;")
    lines.append("END BLOCKAGES")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        text = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"- {name} {text} + USE SIGNAL\n ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def main():
    cells = checker.read_lef([str(CELL_LEF), str(SRAM_LEF)])
    settings = {"MIN_ROUTING_LAYER": "met1", "MAX_ROUTING_LAYER": "met4", "MIN_CLK_ROUTING_LAYER": "met3"}
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        plan, count = make_plan(work, cells, MEASURED_AREA)
        print(f"test_check_floorplan: plan {plan['core_width_a0_um']} x {plan['core_height_um']} um, "
              f"aspect {plan['aspect_a0']}, utilization {plan['utilization']:.3f}")

        # Check the outline rule of the generator itself
        generator_cases = [
            ("outline of the measured netlist", plan, None),
            ("cell area far below the fixed outline's", make_plan(work, cells, PLANNED_AREA)[0],
             "of A0's fixed outline is outside"),
        ]
        for name, case_plan, expected in generator_cases:
            if expected is None:
                ok = not case_plan["failures"]
            else:
                ok = any(expected in failure for failure in case_plan["failures"])
            if ok:
                passed += 1
                print(f"test_check_floorplan: PASS {name}")
            else:
                failed += 1
                print(f"test_check_floorplan: FAIL {name}: {case_plan['failures'][:3]}")

        south = next(index for index, pin in enumerate(plan["pins"]) if pin["name"] == "clk")
        far_south = [dict(pin) for pin in plan["pins"]]
        far_south[south]["x"] = 0.86 * plan["core_width_b0_um"]
        rx = next(index for index, pin in enumerate(plan["pins"]) if pin["name"] == "rx_tvalid")
        rx_north = [dict(pin) for pin in plan["pins"]]
        rx_north[rx]["x"] = 100.0
        rx_north[rx]["y"] = plan["die"][3]
        wrong_domain = chain_flops()
        wrong_domain[2][1] = (wrong_domain[2][1][0], "ring_clk")
        unbalanced = chain_flops()
        unbalanced[3] = unbalanced[3] + [("u_scan.extra_0", "clk"), ("u_scan.extra_1", "clk")]
        sync_end = chain_flops()
        sync_net = {"n_sync_d": [(sync_end[0][0][0], "Q"), (sync_end[1][-1][0], "D")]}
        tall = copy.deepcopy(plan)
        tall["core"][3] += 200.0
        tall["die"][3] += 200.0
        rx_tvalid = plan["pins"][rx]
        fill = fill_name(0, count)

        # Build the edits of the port, spare and scan cases
        def move_port_cell(components, nets):
            width, height = cells[PORT_CELL]["size"]
            components["port_rx_tvalid"][2:4] = [rx_tvalid["x"] + 60.0 - width / 2, rx_tvalid["y"] - height / 2]

        def unfix_port_cell(components, nets):
            components["port_rst_n"][1] = "PLACED"

        def rewire(net, pin, new_net=None):
            def edit(components, nets):
                if net:
                    nets[net].remove(pin)
                if new_net:
                    nets.setdefault(new_net, []).append(pin)
            return edit

        def drop_xor2(components, nets):
            del components["spare_03_xor2"]
            nets["spare_03_lo"] = [pin for pin in nets["spare_03_lo"] if pin[0] != "spare_03_xor2"]

        def far_cell(components, nets):
            # Put a logic cell 250 um from its nearest cluster, on the way to
            # the point of the core farthest from every cluster
            centres = np.array(cluster_centres(components, cells))
            grid = np.array([(x, y) for x in np.arange(plan["core"][0] + 20, plan["core"][2] - 20, 10.0)
                             for y in np.arange(plan["core"][1] + 20, plan["core"][3] - 20, 10.0)])
            gap = np.min(np.hypot(grid[:, None, 0] - centres[None, :, 0], grid[:, None, 1] - centres[None, :, 1]),
                         axis=1)
            # The spot must stay off the macros, where the check leaves cells out
            macros = [(entry[2], entry[3], entry[2] + cells[entry[0]]["size"][0], entry[3] + cells[entry[0]]["size"][1])
                      for entry in components.values()
                      if isinstance(entry, list) and cells.get(entry[0], {}).get("class") == "BLOCK"]
            for index in np.argsort(-gap):
                target = grid[int(index)]
                nearest = centres[int(np.argmin(np.hypot(*(centres - target).T)))]
                spot = nearest + (target - nearest) * 250.0 / np.hypot(*(target - nearest))
                if not any(x0 < spot[0] < x1 and y0 < spot[1] < y1 for x0, y0, x1, y1 in macros) and \
                        np.min(np.hypot(*(centres - spot).T)) > 249.0:
                    break
            width, height = cells[FILLER]["size"]
            components["u_shp.far_cell"] = [FILLER, "PLACED", spot[0] - width / 2, spot[1] - height / 2]
            print(f"test_check_floorplan: far cell at ({spot[0]:.1f}, {spot[1]:.1f}), "
                  f"{np.min(np.hypot(*(centres - spot).T)):.1f} um from the nearest cluster")

        def orphan_flop(components, nets):
            components["u_scan.orphan"] = [FLOP, "PLACED", 2300.0, 200.0]
            nets["clk"].append(("u_scan.orphan", "CLK"))
            nets["n_orphan_scd"] = [("u_scan.orphan", "Q"), ("u_scan.orphan", "SCD")]

        def unstitch(components, nets):
            for net in [net for net in nets if net.startswith(("n_u_scan", "n_chain"))]:
                del nets[net]
            for chain in chain_flops():
                for name, _ in chain:
                    nets[f"n_{name}_loop"] = [(name, "Q"), (name, "SCD")]

        def resize_spare(components, nets):
            components["spare_05_nand2"][0] = "sky130_fd_sc_hd__nand2_1"

        def stray_port_cell(components, nets):
            components["port_rx_tvalid_2"] = [PORT_CELL, "FIXED", 2300.0, 200.0]

        def plain_flop(components, nets):
            components["u_scan.plain"] = ["sky130_fd_sc_hd__dfrtp_1", "PLACED", 2300.0, 200.0]
            nets["clk"].append(("u_scan.plain", "CLK"))

        cases = [
            ("good layout, spare flops outside the chains", {}, {}, None),
            ("rotated macro", {"macro_orient": {4: "E"}}, {}, "rotated"),
            ("read port away from its channel", {"macro_orient": {0: "N"}}, {}, "away from the return-bus"),
            ("macro in the edge gap", {"macro_shift": 12.0}, {}, "from the west core edge"),
            ("south pin past 85%", {"pins": far_south}, {}, "east of 0.85 of the B0 core width"),
            ("core taller than the aspect window", {"plan": tall}, {}, "aspect"),
            ("received-sample pin on the north", {"pins": rx_north}, {}, "lies on the north edge"),
            ("utilization below the plan", {"fill_count": count // 2}, {}, "utilization:"),
            ("signals on met5", {}, {"MAX_ROUTING_LAYER": "met5"}, "layers:"),
            ("missing soft blockage", {"blockages": list(plan["blockages"].values())[1:]}, {}, "soft blockage"),
            ("row too short for a tap", {"short_row": True}, {}, "gets no tap cell"),
            ("ring flop in a core chain", {"chains": wrong_domain}, {}, "not on clk"),
            ("unbalanced chains", {"chains": unbalanced}, {}, "not balanced"),
            ("chain ends on a synchronizer", {"chains": sync_end, "extra_nets": sync_net}, {}, "synchronizer"),
            ("chain output without its test_mode gate", {"ungated": (5,)}, {}, "through a test_mode gate"),
            ("port cell 60 um from its pin", {"edit": move_port_cell}, {}, "lies 60.0 um from its pin rx_tvalid"),
            ("input port driving two cells", {"edit": rewire(None, (fill, "A"), "rx_tvalid")}, {},
             "input rx_tvalid drives 2 pins"),
            ("output port net with a second load", {"edit": rewire(None, (fill, "A"), "can_tvalid")}, {},
             "the net of output can_tvalid holds 2 pins"),
            ("port cell not FIXED", {"edit": unfix_port_cell}, {}, "port_rst_n on rst_n is PLACED, not FIXED"),
            ("cluster without its xor2", {"edit": drop_xor2}, {}, "cluster 03 lacks xor2"),
            ("spare flop clock tied low",
             {"edit": rewire("clk", ("spare_03_dfstp", "CLK"), "spare_03_lo")}, {},
             "spare_03_dfstp CLK is on net spare_03_lo, not on a clock net"),
            ("spare input left unconnected", {"edit": rewire("spare_03_lo", ("spare_03_nand2", "B"))}, {},
             "spare_03_nand2 B is not connected"),
            ("spare input on a function net",
             {"edit": rewire("spare_03_lo", ("spare_03_nand2", "B"), "test_mode_core")}, {},
             "spare_03_nand2 B is tied to net test_mode_core"),
            ("spare flop reset tied low",
             {"edit": rewire("spare_03_hi", ("spare_03_dfrtp", "RESET_B"), "spare_03_lo")}, {},
             "spare_03_dfrtp RESET_B is tied to net spare_03_lo, not spare_03_hi"),
            ("spare output on a function cell",
             {"extra_nets": {"n_spare_out": [("spare_03_inv", "Y"), (fill, "A")]}}, {},
             "spare_03_inv Y drives net n_spare_out"),
            ("logic cell 250 um from every cluster", {"edit": far_cell}, {},
             "250.0 um from the nearest spare cluster"),
            ("spare share of 3%", {"spare_share": 0.03}, {}, "of the logic cells, outside 0.8% to 1.5%"),
            ("function flop out of every chain", {"edit": orphan_flop}, {}, "1 scan flops are in no chain"),
            ("plain function flop", {"edit": plain_flop}, {}, "1 flops have no scan twin, such as u_scan.plain"),
            ("chains not stitched", {"edit": unstitch}, {}, "24 scan flops are in no chain"),
            ("spare cell of the wrong size", {"edit": resize_spare}, {},
             "spare_05_nand2 is sky130_fd_sc_hd__nand2_1, not sky130_fd_sc_hd__nand2_2"),
            ("stray cell named as a port cell", {"edit": stray_port_cell}, {},
             "port_rx_tvalid_2 is named as a port cell"),
            ("spare taken into the logic by a change",
             {"extra_nets": {"n_spare_out": [("spare_03_inv", "Y"), (fill, "A")]}, "used": {"spare_03_inv"}},
             {}, None),
            ("spare taken by a change but driving nothing", {"used": {"spare_03_inv"}}, {},
             "spare_03_inv drives no load"),
            ("change names a spare that is not there", {"used": {"spare_99_inv"}}, {},
             "spares: spare_99_inv"),
        ]
        for name, layout_change, setting_change, expected in cases:
            chains = layout_change.pop("chains", chain_flops())
            case_plan = layout_change.pop("plan", plan)
            used = layout_change.pop("used", ())
            def_path = work / "case.def"
            write_def(def_path, case_plan, count, chains, cells, **layout_change)
            failures = checker.check(def_path, case_plan, {**settings, **setting_change}, cells, used=used)
            found = [failure for failure in failures if expected and expected in failure]
            if (expected is None and not failures) or found:
                passed += 1
                print(f"test_check_floorplan: PASS {name}" + (f" ({found[0]})" if found else ""))
            else:
                failed += 1
                print(f"test_check_floorplan: FAIL {name}: {failures[:3]}")

    # Read the spares that a metal-only change's table names
    header = "register\tbefore\tafter\tside\tspare\tkind\tdistance_um\tnets"
    table_cases = [
        ("change table with spares and a flop trade",
         header + "\nr1\t0\t1\td\tspare_50_nand2\tnand2\t120.1\tn1\nr2\t0\t1\td\tr3\tflop\t12.0\tn2\n"
         "r2\t0\t1\tq\tspare_41_or2+spare_41_inv\tor2+inv\t90.0\tn3\n",
         {"spare_50_nand2", "spare_41_or2", "spare_41_inv"}),
        ("change table of flop trades alone", header + "\nr2\t0\t1\td\tr3\tflop\t12.0\tn2\n", set()),
        ("change table without rows", header + "\n", None),
        ("change table without a kind column", header.replace("kind", "type") + "\nr1\t0\t1\td\ts\tinv\t1\tn\n",
         None),
        ("change table with a short row", header + "\nr1\t0\t1\td\tspare_50_nand2\n", None),
    ]
    for name, text, expected in table_cases:
        used, problem = checker.used_spares(text)
        if (expected is None and problem) or (expected is not None and not problem and used == expected):
            passed += 1
            print(f"test_check_floorplan: PASS {name} ({problem or sorted(used)})")
        else:
            failed += 1
            print(f"test_check_floorplan: FAIL {name}: {sorted(used)}, {problem}")

    # Measure routed clock wiring, and refuse wiring that cannot be read
    routed = ("+ USE CLOCK + NONDEFAULTRULE CTS_NDR_0\n"
              "      + ROUTED met2 ( 1752830 2790 ) ( * 11730 )\n"
              "      NEW met2 TAPER ( 1752830 1870 ) ( * 2790 )\n"
              "      NEW met1 ( 1750750 11730 ) ( 1752830 * )\n"
              "      NEW met1 TAPER ( 1750070 11730 ) ( 1750750 * )\n"
              "      NEW met1 ( 1752830 11730 ) M1M2_PR_M\n"
              "      NEW li1 TAPER ( 1750070 11730 ) L1M1_PR ")
    routed_cases = [
        ("routed clock net", routed, 12.62),
        ("routed clock net with a patch and a virtual joint",
         routed + "NEW met1 ( 1750070 11730 ) RECT ( -70 -85 70 85 ) ( 1750070 12730 ) VIRTUAL ( 1760070 12730 ) "
         "( 1760070 13730 ) ", 14.62),
        ("routed clock net with a broken point", routed.replace("( * 11730 )", "( * 11730"), None),
        ("routed clock net with a stray word", routed.replace("NEW met1 TAPER", "NEW met1 WIDEN"), None),
    ]
    for name, text, expected in routed_cases:
        length, problem = checker.routed_length(text, 1000.0)
        if expected is None:
            ok = length is None and problem
        else:
            ok = length is not None and abs(length - expected) < 1e-6
        if ok:
            passed += 1
            print(f"test_check_floorplan: PASS {name} ({f'{length:.2f} um' if length is not None else problem})")
        else:
            failed += 1
            print(f"test_check_floorplan: FAIL {name}: length {length}, {problem}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
