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

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LEF = PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef"
FILLER = "sky130_fd_sc_hd__buf_8"
FLOP = "sky130_fd_sc_hd__sdfrtp_1"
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


def write_def(path, plan, count, chains, macro_orient=None, macro_shift=0.0, pins=None, fill_count=None,
              blockages=None, extra_nets=None, ungated=(), short_row=False):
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
    components = []
    for slot in plan["macros"]:
        orient = (macro_orient or {}).get(slot["bank"], DEF_ORIENT[slot["orient"]])
        x = slot["x"] - (macro_shift if slot["bank"] == 0 else 0.0)
        components.append(f"- u_win.g_bank\\[{slot['bank']}\\].u_sram.u_macro {SRAM} + FIXED "
                          f"( {d(x)} {d(slot['y'])} ) {orient} ;")
    slot_x, slot_y = plan["regions"]["u_shp"][0][0], plan["regions"]["u_shp"][0][1]
    for index in range(count if fill_count is None else fill_count):
        x = slot_x + (index % 100) * 2.76
        y = slot_y + (index // 100) * 2.72
        components.append(f"- {fill_name(index, count)} {FILLER} + PLACED ( {d(x)} {d(y)} ) N ;")
    for chain in chains:
        for name, clock in chain:
            components.append(f"- {name} {FLOP} + PLACED ( {d(slot_x)} {d(slot_y)} ) N ;")
    for chain in range(8):
        components.append(f"- scan_out_gate_{chain} sky130_fd_sc_hd__and2_1 + PLACED ( {d(slot_x)} {d(slot_y)} ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    pin_list = pins if pins is not None else plan["pins"]
    lines.append(f"PINS {len(pin_list)} ;")
    for pin in pin_list:
        lines.append(f"- {pin['name']} + NET {pin['name']} + LAYER {pin['layer']} ( -140 -1000 ) ( 140 1000 ) "
                     f"+ PLACED ( {d(pin['x'])} {d(pin['y'])} ) N ;")
    lines.append("END PINS")
    boxes = list(plan["blockages"].values()) if blockages is None else blockages
    lines.append(f"BLOCKAGES {len(boxes)} ;")
    for box in boxes:
        lines.append(f"- PLACEMENT + SOFT RECT ( {d(box[0])} {d(box[1])} ) ( {d(box[2])} {d(box[3])} ) ;")
    lines.append("END BLOCKAGES")
    nets = {"clk": [("PIN", "clk")], "ring_clk": [("PIN", "ring_clk")], "test_mode": [("PIN", "test_mode")]}
    for chain, flops in enumerate(chains):
        previous = ("PIN", f"scan_in[{chain}]")
        for name, clock in flops:
            nets[clock].append((name, "CLK"))
            nets[f"n_{name}_scd"] = [previous, (name, "SCD")]
            previous = (name, "Q")
        if chain in ungated:
            nets[f"n_chain{chain}_end"] = [previous, ("PIN", f"scan_out[{chain}]")]
            continue
        nets[f"n_chain{chain}_end"] = [previous, (f"scan_out_gate_{chain}", "A")]
        nets["test_mode"].append((f"scan_out_gate_{chain}", "B"))
        nets[f"scan_out_{chain}"] = [(f"scan_out_gate_{chain}", "X"), ("PIN", f"scan_out[{chain}]")]
    for name, connections in (extra_nets or {}).items():
        nets[name] = connections
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        text = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"- {name} {text}\n ;")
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
            ("outline too narrow for the macro array", make_plan(work, cells, PLANNED_AREA)[0],
             "under the macro array width"),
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

        cases = [
            ("good layout", {}, {}, None),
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
        ]
        for name, layout_change, setting_change, expected in cases:
            chains = layout_change.pop("chains", chain_flops())
            case_plan = layout_change.pop("plan", plan)
            def_path = work / "case.def"
            write_def(def_path, case_plan, count, chains, **layout_change)
            failures = checker.check(def_path, case_plan, {**settings, **setting_change}, cells)
            if expected is None:
                ok = not failures
            else:
                ok = any(expected in failure for failure in failures)
            if ok:
                passed += 1
                print(f"test_check_floorplan: PASS {name}")
            else:
                failed += 1
                print(f"test_check_floorplan: FAIL {name}: {failures[:3]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
