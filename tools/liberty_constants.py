#!/usr/bin/env python3
# Constant outputs of a laypnr timing model

import re
import sys
from pathlib import Path

# laypnr's write_timing_model marks an output that case analysis holds at a
# constant with its own attribute, same_signal : "0" (or "1"), and gives it no
# timing group. A reader then warns that no path passes the pin. Liberty's own
# function attribute says the same and reads cleanly, so the model is rewritten
# to it.


def main():
    if len(sys.argv) != 2:
        print("usage: liberty_constants.py LIB", file=sys.stderr)
        return 2
    path = Path(sys.argv[1])
    text, count = re.subn(r'^(\s*)same_signal : "([01])";$', r'\1function : "\2";', path.read_text(), flags=re.M)
    path.write_text(text)
    print(f"liberty_constants: {count} constant outputs given a function in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
