050 Release 1.2: make signoff of A0, B0 and A1 from a clean checkout
====================================================================

A fresh clone of commit ``7e66e8f``, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_ARGS="--record -j 5"`` (68 min 18 s). It
built A0 from the sources, B0 and A1 from A0's final database, and the
hand-off views of all three, then ran the three sign-off runs side by side.

A0's and A1's final DEFs came out byte for byte equal to the ones built in
the repository's checkout, and A0's sign-off figures equal run 046's row by
row in ``runs/signoff.csv``, so A0 rebuilds unchanged. A1's ECO stage gave
the layout of run 049's trial 3.

Result::

    SIGNOFF PASS tpcc: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS tpcc_a1: 30 passed; not applicable: lock, levels, faults, record
    make[1]: *** [Makefile:566: signoff-stepping] Error 137

B0's sign-off run was killed by the kernel for lack of memory after
``routing`` had passed (``Out of memory: Killed process ... (python3)
... anon-rss:8767076kB``): three whole sign-off runs at once need more than
the machine's 47 GB. Every check of B0 up to then passed (17 of them,
``slack`` 45 of 45 and ``electrical`` 19 of 19 among them), and so did B0's
clock report, view check and parasitics correlation, which ran after it.

Every project check of A0 and A1 passed: the floorplan check (A1 with its 28
used spares listed and no longer counted, 704 spares left, 0.97% of the
logic cells), the four-state bench (A1 on its patched RTL), the scan shift
through every chain of the routed netlist, the clock report, the view check
(``CHECK VIEWS PASS tpcc_a0``, ``tpcc_a1``) and the parasitics correlation
(288 of 288 figures each). The pin comparison of B0 with A0 passed (125
pins, 0 misses) and A1's abstract has A0's 127 pins.

Fix
---

Commit ``4bc3793`` runs A0's and B0's sign-off side by side and A1's after
them. Run 051 is the ``make signoff`` of that commit.
