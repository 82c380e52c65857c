#!/usr/bin/env python3
# Bad-input test of the check that A1's traded register bits are those listed
# under [[retimed]] in its sign-off configuration (flow/a1_retimed.py). The
# good case must pass; each bad case must fail with its own message.

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "a1_retimed.py"
HEADER = "register\tbefore\tafter\tside\tspare\tkind\tdistance_um\tnets"


def row(register, kind, spare="u_ring.u_regs.cfg_b\\[1\\]$_DFFE_PN1P_"):
    return f"{register}\t0\t1\td\t{spare}\t{kind}\t12.0\tn1,n2"


TRADED = [row("u_ring.u_regs.cfg_a\\[0\\]$_DFFE_PN0P_", "flop"), row("u_ring.u_regs.cfg_b\\[1\\]$_DFFE_PN1P_", "flop")]
ALONE = row("u_ring.u_regs.cfg_c\\[2\\]$_DFFE_PN0P_", "nand2", "spare_50_nand2")
CONFIG = ('include = ["x.toml"]\n[[retimed]]\nregisters = ["u_ring.u_regs.cfg_a[0]", "u_ring.u_regs.cfg_b[1]"]\n'
          'reason = "traded"\n')


def main():
    cases = [
        ("traded bits listed", [HEADER, *TRADED, ALONE], CONFIG, 0, "PASS 2 bits trade flops"),
        ("traded bit not listed", [HEADER, *TRADED, ALONE], CONFIG.replace(', "u_ring.u_regs.cfg_b[1]"', ""), 1,
         "u_ring.u_regs.cfg_b[1] trades flops but is not listed"),
        ("listed bit that keeps its flop", [HEADER, *TRADED, ALONE],
         CONFIG.replace('"u_ring.u_regs.cfg_b[1]"', '"u_ring.u_regs.cfg_b[1]", "u_ring.u_regs.cfg_c[2]"'), 1,
         "u_ring.u_regs.cfg_c[2] is listed under [[retimed]] but keeps its flop"),
        ("no [[retimed]] with traded bits", [HEADER, *TRADED], 'include = ["x.toml"]\n', 1, "is not listed"),
        ("table without a kind column", [HEADER.replace("kind", "type"), *TRADED], CONFIG, 1, "no kind column"),
        ("table with a short row", [HEADER, TRADED[0], "u_ring.u_regs.cfg_b\\[1\\]$_DFFE_PN1P_\t0\t1"], CONFIG, 1,
         "line 3 has 3 fields"),
        ("table without rows", [HEADER], CONFIG, 1, "names no changed bit"),
        ("configuration that is no TOML", [HEADER, *TRADED], "[[retimed]\nregisters = [", 1, "FAIL"),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        for name, rows, config, status, expected in cases:
            (folder / "bits.tsv").write_text("\n".join(rows) + "\n")
            (folder / "a1.toml").write_text(config)
            result = subprocess.run([sys.executable, str(SCRIPT), "--bits", str(folder / "bits.tsv"),
                                     "--config", str(folder / "a1.toml")], capture_output=True, text=True)
            output = result.stdout + result.stderr
            if result.returncode == status and expected in output:
                passed += 1
                print(f"test_a1_retimed: PASS {name}")
            else:
                failed += 1
                print(f"test_a1_retimed: FAIL {name}: exit {result.returncode}, {output.strip()[:200]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
