#!/usr/bin/env python3
# Bad-input test of the divider proof

import argparse
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tests" / "mutants" / "divider_proof.py"
LATE_WAIT = ("      5'd9: microcode = {K_WAIT, 6'd22};\n", "      5'd9: microcode = {K_WAIT, 6'd23};\n")
SECOND_READ = ("        a_re = 28'(scale);\n        b_re = 24'(lambda_inverse(lam));\n",
               "        a_re = 28'(scale) ^ 28'(recip);\n        b_re = 24'(lambda_inverse(lam));\n")


def changed_rtl(folder, edit):
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / "tpcc_rls.sv"
    text = path.read_text()
    if text.count(edit[0]) != 1:
        raise RuntimeError(f"the text to change occurs {text.count(edit[0])} times in tpcc_rls.sv")
    path.write_text(text.replace(edit[0], edit[1]))
    return rtl


def run(label, arguments, passes, needs, folder):
    command = [sys.executable, str(SCRIPT), "--build", str(folder / "build"), "--modes", "cycle"] + arguments
    print(f"test-divider-proof: {label}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        print(f"  {line}", flush=True)
    ok = (result.returncode == 0) == passes and needs in output
    print(f"test-divider-proof: {label}: {'as expected' if ok else 'NOT as expected'}", flush=True)
    return ok


def main(argv=None):
    parser = argparse.ArgumentParser(description="The divider proof must fail on bad inputs and pass on the RTL")
    parser.add_argument("--scratch", default=None, help="folder for the scratch copies")
    parser.add_argument("--keep", action="store_true", help="keep the scratch folder")
    args = parser.parse_args(argv)

    scratch = Path(tempfile.mkdtemp(prefix="divider-proof-", dir=args.scratch))
    results = []
    try:
        # Read one cycle late, after the changed counter has reloaded
        late = changed_rtl(scratch / "late", LATE_WAIT)
        results.append(run("read one cycle after the last step", ["--rtl", str(late), "quotient_counter"], False,
                           "DIFFERS, FAIL", scratch / "late"))

        # Read the quotient in a second micro-instruction
        second = changed_rtl(scratch / "second", SECOND_READ)
        results.append(run("second read of recip", ["--rtl", str(second), "quotient_counter"], False,
                           "expected the declaration", scratch / "second"))

        # Stop the prover before its verdict
        results.append(run("no verdict within the time", ["--timeout", "1", "quotient_counter"], False,
                           "UNDECIDED, FAIL", scratch / "short"))

        # Cut the division short, which the proof must find
        results.append(run("near mutant", ["--controls"], True, "DIFFERS, PASS", scratch / "near"))

        # The survivor on the RTL
        results.append(run("survivor on the RTL", ["quotient_counter"], True, "PROVED, PASS", scratch / "clean"))
    finally:
        if not args.keep:
            shutil.rmtree(scratch, ignore_errors=True)

    if all(results):
        print(f"test-divider-proof: PASS: {len(results)} of {len(results)} cases as expected")
        return 0
    print(f"test-divider-proof: FAIL: {results.count(False)} of {len(results)} cases not as expected")
    return 1


if __name__ == "__main__":
    sys.exit(main())
