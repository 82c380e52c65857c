#!/usr/bin/env python3
# Equivalence runs of the surviving mutants

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIB = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIB = ROOT / "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
NTERMS = 6

# Each change is a set of exact text edits of one RTL file. The survivors are the two
# mutants that sign-off's mutants check leaves alive (run 027). The control is a
# mutant that the bench catches, and the near ones change a neighbouring bit of
# each survivor that does reach an output. All but the survivors must differ.
CHANGES = {
    "power_delay": {
        "kind": "survivor",
        "file": "tpcc_mpk.sv",
        "edits": [("assign product_b = slot_ph ? $signed({1'b0, power_delay}) : $signed({1'b0, power});",
                   "assign product_b = slot_ph ? $signed({1'b0, power_delay ^ 16'h4000}) : $signed({1'b0, power});")],
        "text": "tpcc_mpk, product_b: bit 14 of power_delay inverted (phase 1)",
    },
    "quotient_counter": {
        "kind": "survivor",
        "file": "tpcc_rls_div.sv",
        "edits": [("        quotient <= {quotient[21:0], 1'b0};\n      end\n    end\n  end\n",
                   "        quotient <= {quotient[21:0], 1'b0};\n      end\n    end else begin\n"
                   "      left <= {~left[4], left[3:0]};\n    end\n  end\n")],
        "text": "tpcc_rls_div, left: bit 4 inverted where the counter holds at zero",
    },
    "power": {
        "kind": "near",
        "file": "tpcc_mpk.sv",
        "edits": [("assign product_b = slot_ph ? $signed({1'b0, power_delay}) : $signed({1'b0, power});",
                   "assign product_b = slot_ph ? $signed({1'b0, power_delay}) : $signed({1'b0, power ^ 16'h4000});")],
        "text": "tpcc_mpk, product_b: bit 14 of power inverted (phase 0)",
    },
    "quotient_count": {
        "kind": "near",
        "file": "tpcc_rls_div.sv",
        "edits": [("      left <= left - 5'd1;\n",
                   "      left <= (left - 5'd1) ^ 5'd16;\n")],
        "text": "tpcc_rls_div, left: bit 4 inverted where the counter counts down",
    },
    "ring_reset": {
        "kind": "control",
        "file": "tpcc.sv",
        "edits": [("        .rst_n_out (ring_domain_rst_n)\n", "        .rst_n_out ()\n"),
                  ("    logic ring_domain_rst_n;\n", "    logic ring_domain_rst_n;\n\n    assign ring_domain_rst_n = 1'b1;\n")],
        "text": "tpcc, u_rst_ring: the ring reset stuck at 1, as mutant 26 of run 027",
    },
}


def make_copy(name, folder):
    change = CHANGES[name]
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / change["file"]
    text = path.read_text()
    for old, new in change["edits"]:
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"{name}: the text to change occurs {count} times in rtl/{change['file']}")
        text = text.replace(old, new)
    path.write_text(text)
    diff = subprocess.run(["diff", str(ROOT / "rtl" / change["file"]), str(path)], capture_output=True, text=True)
    (folder / "change.diff").write_text(diff.stdout)
    return sorted(str(file) for file in rtl.glob("*.sv"))


def prove(name, args):
    folder = Path(args.build).resolve() / name
    folder.mkdir(parents=True, exist_ok=True)
    changed = make_copy(name, folder)
    reference = sorted(str(file) for file in (ROOT / "rtl").glob("*.sv"))
    environment = dict(os.environ)
    environment.update({
        "MUTANT_EQUIV_PARAMETERS": f"NTERMS={NTERMS}",
        "MUTANT_EQUIV_CLOCKS": "clk ring_clk",
        "MUTANT_EQUIV_RESETS": "rst_n ring_rst_n",
        "MUTANT_EQUIV_BUDGET": str(args.budget),
        "MUTANT_EQUIV_THREADS": str(args.threads),
    })
    command = [args.prover, str(folder / "equiv"), "tpcc", f"{args.cell_lib} {args.sram_lib}",
               " ".join(reference), " ".join(changed)]
    (folder / "command.txt").write_text(" ".join(f"'{word}'" if " " in word else word for word in command) + "\n")
    started = time.time()
    with open(folder / "equiv.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        last = ""
        for line in process.stdout:
            log.write(line)
            print(f"  {line.rstrip()}", flush=True)
            if line.startswith("mutant-equiv: "):
                last = line.split(": ", 1)[1].strip()
        process.wait()
    verdict = last if last in ("EQUAL", "DIFFERS", "UNDECIDED") else "ERROR"
    return verdict, time.time() - started


def main(argv=None):
    parser = argparse.ArgumentParser(description="Equivalence runs of the surviving mutants and their controls")
    parser.add_argument("--build", default=str(ROOT / "build" / "mutants"))
    parser.add_argument("--prover", default=str(ROOT / "tools" / "mutant_equiv.sh"))
    parser.add_argument("--cell-lib", default=str(CELL_LIB))
    parser.add_argument("--sram-lib", default=str(SRAM_LIB))
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--controls", action="store_true", help="run the controls, which must differ")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)

    kind = "control" if args.controls else "survivor"
    names = args.names or [name for name, change in CHANGES.items() if change["kind"] == kind]
    wanted = {"survivor": "EQUAL", "control": "DIFFERS", "near": "DIFFERS"}
    failed = []
    for name in names:
        change = CHANGES[name]
        print(f"mutants: {name}: {change['text']}, needs {wanted[change['kind']]}", flush=True)
        verdict, seconds = prove(name, args)
        ok = verdict == wanted[change["kind"]]
        print(f"mutants: {name}: {verdict} in {seconds:.0f} s, {'PASS' if ok else 'FAIL'}", flush=True)
        if not ok:
            failed.append(name)
    if failed:
        print(f"mutants: FAIL: {' '.join(failed)}")
        return 1
    print(f"mutants: PASS: {' '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
