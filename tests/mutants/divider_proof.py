#!/usr/bin/env python3
# Proof of the divider mutants at the quotient read

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import run_mutants  # noqa: E402

ROOT = run_mutants.ROOT
RLS_FILES = ["tpcc_rls_word.sv", "tpcc_rls_row.sv", "tpcc_rls_mul.sv", "tpcc_rls_mac.sv", "tpcc_clkgate.sv",
             "tpcc_rls_div.sv", "tpcc_rls.sv"]
WANTED = {"survivor": "PROVED", "near": "DIFFERS"}
MODES = {"cycle": "", "async": "multiclock on"}

DIVIDER_INSTANCE = """  tpcc_rls_div u_div (
    .clk      (clk),
    .start    (div_start),
    .divisor  (divisor),
    .quotient (recip)
  );
"""

SHADOW = """
  // Run the changed divider beside the engine's own, on the same start and divisor
  logic [22:0] recip_changed;

  tpcc_rls_div_changed u_div_changed (
    .clk      (clk),
    .start    (div_start),
    .divisor  (divisor),
    .quotient (recip_changed)
  );

  // Mark a division clean from its start to the first edge at which the engine's divider holds at zero
  logic clean = 1'b0;
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (div_start) begin
      clean <= 1'b1;
    end else if (u_div.left == 5'd0) begin
      clean <= 1'b0;
    end
  end

  // Start from a reset, then hold both dividers equal while clean and every read to a clean division
  always_comb begin
    if (first_cycle) begin
      power_up_reset: assume (!rst_n);
    end
    if (clean) begin
      pair_equal: assert ({u_div.left, u_div.remainder, u_div.held, u_div.quotient} ==
                          {u_div_changed.left, u_div_changed.remainder, u_div_changed.held, u_div_changed.quotient});
    end
    if (kind == K_G) begin
      read_clean: assert (clean);
      read_equal: assert (recip == recip_changed);
    end
  end
"""

# The kit's clock gate stands as a black box, and its output is cut free. Every
# register behind a gate is then outside the proof, which the cut points allow,
# because they already free all that those registers feed.
GATE_STUB = """(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule
"""


# The engine must name recip three times: its declaration, the port of the divider
# and one read, the operand of the K_G micro-instruction.
def check_reader(text):
    lines = text.splitlines()
    named = [number for number, line in enumerate(lines, 1) if re.search(r"\brecip\b", line)]
    reads = [number for number in named
             if not re.match(r"\s*logic\b", lines[number - 1]) and ".quotient" not in lines[number - 1]]
    if len(named) != 3 or len(reads) != 1:
        raise RuntimeError(f"tpcc_rls.sv names recip on lines {named}; expected the declaration, the divider's "
                           f"port and one read")
    cases = [line.strip() for line in lines[:reads[0]] if re.match(r"\s*K_[A-Z]+: begin", line)]
    if not cases or not cases[-1].startswith("K_G:"):
        raise RuntimeError(f"the read of recip on line {reads[0]} of tpcc_rls.sv is not in the K_G operand case")
    return reads[0]


def make_model(name, rtl, folder):
    change = run_mutants.CHANGES[name]
    if change["file"] != "tpcc_rls_div.sv":
        raise RuntimeError(f"{name} is not a change of the divider")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for file in RLS_FILES:
        shutil.copy(rtl / file, folder / file)

    # Changed divider under a module name of its own
    divider = (rtl / "tpcc_rls_div.sv").read_text()
    for old, new in change["edits"]:
        count = divider.count(old)
        if count != 1:
            raise RuntimeError(f"{name}: the text to change occurs {count} times in tpcc_rls_div.sv")
        divider = divider.replace(old, new)
    divider = divider.replace("module tpcc_rls_div (", "module tpcc_rls_div_changed (", 1)
    (folder / "tpcc_rls_div_changed.sv").write_text(divider)

    # Engine with both dividers and the assertions
    engine = (rtl / "tpcc_rls.sv").read_text()
    line = check_reader(engine)
    if engine.count(DIVIDER_INSTANCE) != 1:
        raise RuntimeError("the divider instance of tpcc_rls.sv is not the one this proof extends")
    engine = engine.replace(DIVIDER_INSTANCE, DIVIDER_INSTANCE + SHADOW)
    (folder / "tpcc_rls.sv").write_text(engine)
    (folder / "gate_stub.v").write_text(GATE_STUB)
    return line


def write_job(folder, nterms, modes):
    sources = RLS_FILES[:-1] + ["tpcc_rls_div_changed.sv", "tpcc_rls.sv", "gate_stub.v"]
    job = ["[tasks]"] + modes + ["", "[options]", "mode prove"]
    job += [f"{mode}: {option}" for mode in modes for option in [MODES[mode]] if option]
    job += ["", "[engines]", "abc pdr", "", "[script]", "plugin -i slang",
            f"read_slang -G NTERMS={nterms} --top tpcc_rls " + " ".join(sources),
            "prep -top tpcc_rls",
            "cutpoint -blackbox",
            "cutpoint w:guard w:divisor",
            "delete -output o:*",
            "opt_clean",
            "tee -o registers.txt select -list t:*dff*",
            "", "[files]"] + [str(folder / source) for source in sources]
    (folder / "divider.sby").write_text("\n".join(job) + "\n")


def run_task(folder, mode, timeout):
    command = ["sby", "-f", "-d", str(folder / mode), str(folder / "model" / "divider.sby"), mode]
    log = folder / f"{mode}.log"
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "UNDECIDED", []
    text = log.read_text()
    failed = sorted(set(re.findall(r"Assert failed in tpcc_rls: (\w+)", text)))
    status = re.search(r"DONE \((\w+), rc=", text)
    verdict = {"PASS": "PROVED", "FAIL": "DIFFERS"}.get(status.group(1) if status else "", "ERROR")
    return verdict, failed


def prove(name, args):
    folder = Path(args.build).resolve() / name
    line = make_model(name, Path(args.rtl).resolve(), folder / "model")
    print(f"divider-proof: {name}: recip is read once, on line {line} of tpcc_rls.sv, as the K_G operand", flush=True)
    modes = args.modes.split(",")
    write_job(folder / "model", args.nterms, modes)
    verdicts = []
    for mode in modes:
        started = time.time()
        verdict, failed = run_task(folder, mode, args.timeout)
        registers = folder / mode / "src" / "registers.txt"
        count = len(registers.read_text().split()) if registers.exists() else 0
        detail = f", assertions failed: {' '.join(failed)}" if failed else ""
        print(f"divider-proof: {name}: {mode}: {verdict} in {time.time() - started:.0f} s, "
              f"{count} registers left after the cuts{detail}", flush=True)
        verdicts.append(verdict)
    for verdict in ("ERROR", "UNDECIDED", "DIFFERS"):
        if verdict in verdicts:
            return verdict
    return "PROVED"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove that a divider mutant gives the RLS engine the same "
                                                 "reciprocal at every read")
    parser.add_argument("--build", default=str(ROOT / "build" / "divider-proof"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--nterms", type=int, default=run_mutants.NTERMS)
    parser.add_argument("--modes", default="cycle,async",
                        help="cycle: resets taken at clock edges; async: clock and resets as free signals")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per mode; undecided fails")
    parser.add_argument("--controls", action="store_true", help="run the near mutant, which must differ")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)

    kind = "near" if args.controls else "survivor"
    names = args.names or [name for name, change in run_mutants.CHANGES.items()
                           if change["kind"] == kind and change["file"] == "tpcc_rls_div.sv"]
    failed = []
    for name in names:
        change = run_mutants.CHANGES[name]
        wanted = WANTED[change["kind"]]
        print(f"divider-proof: {name}: {change['text']}, NTERMS {args.nterms}, needs {wanted}", flush=True)
        try:
            verdict = prove(name, args)
        except RuntimeError as error:
            print(f"divider-proof: {name}: {error}", flush=True)
            verdict = "ERROR"
        ok = verdict == wanted
        print(f"divider-proof: {name}: {verdict}, {'PASS' if ok else 'FAIL'}", flush=True)
        if not ok:
            failed.append(name)
    if failed:
        print(f"divider-proof: FAIL: {' '.join(failed)}")
        return 1
    print(f"divider-proof: PASS: {' '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
