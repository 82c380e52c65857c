048 Stepping A1: first whole sign-off of the ECO layout
=======================================================

The first A1 layout came from the ECO stage at commit ``0ff03d4``: each of
the 13 changed register bits took the nearest free inverting spares within
200 um, one on its data input and one on its output, found by a bipartite
matching that only asked for a spare in reach. The changed nets (65) were
routed again on met1 to met3 with every other wire held, and the router and
its antenna check found no violation. ``signoff run signoff/tpcc_a1.toml -j 6``
on that layout in the repository's checkout took 25 min 33 s::

    FAIL  electrical   11 of 19 items passed, 337 s
            fail slew/func/ss_100C_1v60: 82 pins over; worst u_ring._06129_/Y 4.489 ns (at most 1.491), spare_40_a21oi/B1 4.49 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 7 pins over; worst spare_50_a21oi/Y 162.6 fF (at most 77.83), spare_40_nor2/Y 167.3 fF (at most 86.07)
    FAIL  slack        44 of 45 items passed, 342 s
            fail setup/func/ss_100C_1v60: -1.3525 ns (at least 0), u_ring.u_regs.cfg_car_ki[2]$_DFFE_PN1P_/Q to u_nco.integ[31]$_DFFE_PN0P_/D; 9 of 25241 endpoints miss, by 5.834 ns in all
    FAIL  frozen       7 of 16 items passed, 377 s
            fail layer/li1: 58 changes: ...
    SIGNOFF FAIL tpcc_a1 (not signed off): 28 passed; failed: frozen, slack, electrical, record; not applicable: levels, faults

Everything else passed: equivalence with the resynthesized patched RTL
(6 of 6), ``rtl`` (7 of 7), the bench on the patched copy (16 of 16, with
the ``workload`` case's depth line), gate simulation (24 of 24), DRC, LVS,
routing, antennas, IR drop, ``rebuilt`` (8 of 8) and ``goals`` (nets
rerouted 65). ``record`` failed because ``runs/signoff.csv`` had no row for
``tpcc_a1`` yet; the ``--record`` run of ``make signoff`` writes it.

Causes
------

- Setup: the output of ``cfg_car_ki[2]`` fans out to 22 loads of the carrier
  loop's integrator, 110 um north of the register. The matching put its
  output spare on ``spare_40_nor2``, 197 um south-west, so a ``nor2_2`` drove
  167 fF (slew 2.85 ns, delay 2.30 ns) where A0's ``sdfstp_4`` drove the
  loads directly. All five ``cfg_car_ki`` bits missed, by up to 1.35 ns,
  against about +1.2 ns of slack in A0.
- Slew and load: two data inputs are driven by ``o21ai_0`` cells (26.6 fF
  limit at ss), whose new wire to a spare 130 to 200 um away overloads them,
  and two heavy output nets got ``a21oi_2`` and ``nor2_2`` spares whose
  limits are 78 and 86 fF.
- Frozen: the layers that ``[frozen]`` names are the ones held unchanged,
  not the ones that may change. The configuration listed li1 to met4, which
  the change draws on, so each of them failed.

Fix
---

Commit ``a25ab65``. The stage now times A0 in mode ``func`` at ss on
placement estimates, and gives every side of every bit its spare by a
least-cost assignment. A side's cost is the load of each net it creates
(0.2 fF/um of wire and 2.5 fF a pin) over its driver's load limit from the
cell library, plus the spare gate's own delay, and output sides are weighted
by the register's slack. A pairing that loads a driver past 75% of its limit
is not taken. A data input that no spare can serve and whose driver is an
``o21ai`` is rebuilt from the gate's own inputs as ``(A1 | A2) & B1`` on two
spares of one cluster, and the ``o21ai_0`` is left open at its output. The
configuration now holds met5 and via4 and lets li1 to met4 change, and the
nets rerouted are at most 72. Run 049 has the trials.
