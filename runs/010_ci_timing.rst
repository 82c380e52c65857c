010 CI from an empty build folder
=================================

The working tree of run 009 was cloned into a scratch folder, with its build
folder pointed at a new, empty cache folder, and the prerequisites of
``make ci`` were run one after the other on 8 threads. The first three rows
are the stages that ``make ci-flow`` would otherwise build on its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make synth`` (SRAM views and synthesis)
     - pass
     - 19
   * - ``make floorplan``
     - pass
     - 16
   * - ``make global_place``
     - pass
     - 67
   * - ``make test-checks``
     - pass, 16 passed, 0 failed
     - 13
   * - ``make ci-signoff``
     - fail, bench run ``test=window``
     - 139
   * - ``make ci-flow``
     - pass
     - 6
   * - ``make ci-fpcheck``
     - pass
     - 8
   * - ``make equiv``
     - pass
     - 65
   * - ``make ci-early``
     - pass (partial verdict, 5 checks)
     - 161
   * - Total
     -
     - 494

A whole CI run takes about 8 minutes, well inside the limit of 180. The
sign-off bench is the longest step after the early sign-off run. A single
``make -k ci`` on the filled build folder then ran every check again in
364 s and ended with the same single failure.

Failure
-------

The bench run ``test=window`` fails on the current RTL and vectors::

    ERROR cancelled sample 419 in cycle 6880 is eba1dc, expected 196fdf
    11329 checks, 400 errors
    BENCH FAIL

The other 15 items of the bench check pass. The failure lies in the RTL,
model or vectors and not in the flow, so ``make ci`` stops at
``ci-signoff`` until it is mended. Note that make without ``-k`` then skips
the layout steps behind it.
