RLS engine
~~~~~~~~~~

The RLS engine (``tpcc_rls``, instance ``u_rls``) adapts the kernel weights.
Every ``RLS_INTERVAL`` ok samples it takes the basis vector of one sample and,
``RD_LAG`` slots later, the de-rotated residual of the same sample. It then
runs one complex recursive-least-squares update on a single multiply-accumulate
unit under a microcode sequencer, writes the new weights into the kernel shadow
bank and asks the kernel to switch at the next slot edge. The inverse
correlation matrix P is held in flops. The bit-true model is ``model/rls.py``
(class ``TpccRls``), which is equal to the RTL on every output in every cycle.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates
   * - ``slot_ph``
     - in
     - 1
     - Slot phase from the top level
   * - ``cfg_enable``, ``cfg_rls_en``
     - in
     - 1
     - ``CTRL.ENABLE`` and ``CTRL.RLS_EN``
   * - ``cfg_p_reset``
     - in
     - 1
     - One-cycle pulse from ``CMD.P_RESET``
   * - ``cfg_rls_interval``
     - in
     - 16
     - ``RLS_INTERVAL``
   * - ``cfg_rls_lambda``, ``cfg_rls_pinit``
     - in
     - 4
     - ``RLS_LAMBDA`` (``L``) and ``RLS_PINIT`` (``D``)
   * - ``mpk_phi``, ``mpk_phi_valid``, ``mpk_ok``
     - in
     - ``NTERMS`` x 32, 1, 1
     - Basis vector of the sample in the kernel output, its valid bit and its
       ``ok`` bit
   * - ``nco_rd``, ``nco_rd_valid``, ``nco_rd_ok``
     - in
     - 28, 1, 1
     - De-rotated residual, 14-bit I and Q, with its valid and ``ok`` bits
   * - ``rls_w``
     - out
     - ``NTERMS`` x 36
     - Shadow bank, term ``j`` I at ``36j+17:36j`` and Q at ``36j+35:36j+18``.
       It changes only at the edge that starts phase 0.
   * - ``rls_w_load``
     - out
     - 1
     - One-cycle strobe, high only in phase 1, so the kernel switches at the
       slot edge that ends the cycle
   * - ``sts_weights``
     - out
     - ``NTERMS`` x 36
     - The weights last loaded, the same register as ``rls_w``
   * - ``sts_rls_count``
     - out
     - 32
     - Updates completed since the core reset, wrapping
   * - ``sts_pguard``
     - out
     - 1
     - One-cycle pulse when the guard resets P

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Meaning
   * - ``NTERMS``
     - Number of kernel terms, 6, 8 or 10
   * - ``RD_LAG``
     - Slots from a sample's ``mpk_phi`` to its ``nco_rd``
       (``NCO_SLOTS + RD_SLOTS``). It must be at least 1 and at most
       ``W2R_SLOTS``.
   * - ``W2R_SLOTS``
     - Slots from the slot in which ``rls_w_load`` is high to the slot whose
       ``nco_rd`` is the first one formed with the new weights, or more

The unit adds two numbers of its own, ``ENG_SLOTS`` and ``MIN_INTERVAL``,
which are local parameters of ``tpcc_rls`` (see Schedule).

Captures
^^^^^^^^

You start the engine with ``CTRL.ENABLE`` and ``CTRL.RLS_EN``. While both are
set, the unit counts the slots in which ``mpk_phi_valid`` and ``mpk_ok`` are
both high, at the edge that ends the slot. The ``RLS_INTERVAL``-th such sample
after the previous capture is captured, and the count starts again. A value of
``RLS_INTERVAL`` below ``MIN_INTERVAL`` counts as ``MIN_INTERVAL``. Clearing
either enable bit holds the count at zero.

A captured sample's residual is presented ``RD_LAG`` slots after its basis
vector. If ``nco_rd_valid`` and ``nco_rd_ok`` are then high and the enables are
still set, the residual is taken and the update starts in the next cycle.
Otherwise the capture is dropped, and the count goes on from the captured
sample as if it had been used. The forgetting factor is taken from
``RLS_LAMBDA`` when the residual is taken, clamped to 4 to 12.

Update
^^^^^^

The kernel forms :math:`y = \sum_j w_j \phi_j` without a conjugate, so the
regressor is :math:`u = \phi` and the weights enter unconjugated. Writing
:math:`v = \bar w` turns this into the usual form :math:`y = v^H u`, whose
update is :math:`v \leftarrow v + P' u \, \bar e / (\lambda + u^H P' u)` with
:math:`P'` the inverse of :math:`\sum \lambda^{n-i} u u^H`. Taking the
conjugate of that recursion and storing :math:`P = \bar{P'}`, the inverse of
:math:`\sum \lambda^{n-i} \bar u u^T`, gives the recursion the engine runs:

.. math::

   \pi = P \bar u, \qquad d = \lambda + u^T \pi, \qquad k = \pi / d,

   w \leftarrow w + k e, \qquad
   P \leftarrow (P - k \pi^H) / \lambda

with :math:`e = d_n - y_n` the de-rotated residual of the captured sample and
:math:`\lambda = 1 - 2^{-L}`. P is Hermitian and positive definite, so
:math:`u^T \pi = \bar u^H P \bar u` is real and positive, and
:math:`u^T P = \pi^H`, which keeps the update Hermitian. Only the upper
triangle of P is stored, with a real diagonal.

The units follow from the kernel. A weight :math:`W` of Q2.15 and a term
:math:`\phi` in its own LSBs give :math:`y = \sum W \phi / 2^{15}` in
received-sample LSBs, which are also the units of ``nco_rd``. With P counted
in :math:`(\text{LSB of }\phi)^{-2}`, :math:`k` is in :math:`1/\text{LSB of }\phi`
and the weight step in Q2.15 is :math:`2^{15} k e`.

Scaled P
""""""""

The engine stores :math:`P = (c / 2^{22})\, Q \, 2^{-p}`, where :math:`Q` is
an integer matrix of 28-bit entries, :math:`c / 2^{22}` a scale between 1 and 2
and :math:`p` an exponent. Two things keep the matrix itself free of the division
by :math:`\lambda` and of its large changes of size:

- The division by :math:`\lambda` goes into the scale. With :math:`P = c'Q`,
  the update becomes :math:`Q \leftarrow Q - k \pi^H / c'` and
  :math:`c' \leftarrow c' / \lambda`, so only one scalar is divided. When
  the scale reaches 2 it is halved and :math:`p` drops by 1.
- The exponent :math:`p` follows the size of P. Before each matrix update the
  largest diagonal entry of :math:`Q` is read. If its top bit is below 26,
  :math:`Q` is shifted left by :math:`m` = 26 minus that bit (at most 3) as it
  is rewritten, and :math:`p` grows by :math:`m`. :math:`Q` only shrinks in an
  update, so its diagonal never passes :math:`2^{27}`, and every entry of a
  positive definite :math:`Q` fits 28 bits.

The basis vector gets a block exponent :math:`b` as it is captured. :math:`b`
is the top bit of the OR of all its parts with their sign bits removed (0 to
14), so :math:`|\phi_j| < 2^{b+1}` in each part. The shifts that depend on the
size of :math:`\phi` use :math:`b`, so the vectors use their full width at any
signal level.

Integer steps
"""""""""""""

Every step is an exact integer sum followed by one rounding,
:math:`\mathrm{rnd}(x, s) = \lfloor (x + 2^{s-1}) / 2^s \rfloor` (no rounding
for :math:`s` = 0), and a saturation to the width given. The order of the
products in a sum therefore does not matter.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Width
   * - Gain numerator
     - :math:`\pi_i = \mathrm{rnd}(\sum_j Q_{ij} \bar\phi_j,\ 6 + b)`
     - 24 bits a part
   * - Quadratic form
     - :math:`S = \mathrm{rnd}(\sum_i \mathrm{Re}(\phi_i \pi_i),\ 4 + b)`
     - 24 bits
   * - Denominator
     - :math:`D = c S + 2^{x} - 2^{x - L}`, with :math:`x = p + 12 - 2b`
     - exact, 60 bits
   * - Normalized divisor
     - :math:`n = \lfloor D / 2^{t - 23} \rfloor` with :math:`t` the top bit of
       :math:`D`
     - 24 bits, top bit set
   * - Reciprocal
     - :math:`r = \lfloor 2^{45} / n \rfloor`
     - 23 bits
   * - Gain scale
     - :math:`g = \mathrm{rnd}(c r,\ 18)`
     - 28 bits
   * - Gain
     - :math:`k_i = \mathrm{rnd}(g \pi_i,\ 23)`
     - 28 bits a part
   * - Weights
     - :math:`W_i \leftarrow W_i + \mathrm{rnd}(k_i e,\ t + b - 34)`
     - 22 bits a part, Q2.19
   * - Matrix
     - :math:`Q_{ij} \leftarrow 2^m Q_{ij} - \mathrm{rnd}(k_i \bar\pi_j,\ t - 21 - m)`
     - 28 bits a part
   * - Scale
     - :math:`c \leftarrow \mathrm{rnd}(c \lambda^{-1},\ 22)`, then halved
       with rounding if it reaches :math:`2^{23}`
     - 23 bits, :math:`2^{22} \le c < 2^{23}`
   * - Exponent
     - :math:`p \leftarrow p + m` (minus 1 when :math:`c` was halved), held to
       0 to 255
     - 8 bits

Here :math:`\lambda^{-1} = \sum_{k \ge 0,\, kL \le 22} 2^{22 - kL}`, a constant
with one bit every :math:`L` bits. The shadow bank holds
:math:`\lfloor W_i / 2^4 \rfloor`, the Q2.15 weights that ``rls_w`` carries.

The shifts follow from the scaling. With :math:`P` written as above,
:math:`\pi = c\, 2^{6 + b - 22 - p} \pi_\text{int}` and
:math:`u^T \pi = c\, 2^{10 + 2b - 22 - p} S`, so
:math:`d = 2^{-x} D`. Then :math:`k = c \pi_\text{int} 2^{-4-b} / D`, and with
:math:`1/D \approx r\, 2^{-22-t}` the integer gain carries
:math:`k = k_\text{int} 2^{15 - b - t}`. The weight step in Q2.19 is
:math:`2^{19} k e`, which gives the shift :math:`t + b - 34`. The matrix step
:math:`k \pi^H / c'` in LSBs of :math:`Q` is
:math:`k_\text{int} \bar\pi_\text{int} 2^{21 - t}`, which gives
:math:`t - 21`.

Width of P
^^^^^^^^^^

P depends on the basis vectors and :math:`\lambda` only, never on the
residual, so its width is set by the basis and the shortest memory. The
smallest eigenvalue of :math:`Q` is what rounding eats into: each update
rounds every entry by up to half an LSB, and a positive definite matrix
stays so while its smallest eigenvalue is well above the rounding that builds
up over the memory of :math:`2^L` updates. The largest diagonal entry is held
near :math:`2^{26}`, so the smallest eigenvalue is about :math:`2^{26}` over
the condition number of P.

The model was run on the link's basis (16APSK, roll-off 0.2, ``x`` at 360 rms,
the kernel's own scaling, ``NTERMS`` = 8) for 3,000 updates from a P reset,
with the width of :math:`Q` changed and everything else as built. The
kernel error is the power of :math:`\sum (w - w_\text{true}) \phi` over that
of the estimate, averaged over the last 200 updates, against floating-point
RLS on the same samples.

.. list-table::
   :header-rows: 1

   * - Width of Q
     - L
     - Guard events
     - Smallest eigenvalue of Q (LSB)
     - Kernel error, fixed / float (dB)
   * - 22
     - 4
     - 57
     - 59
     - -46.9 / -47.9
   * - 24
     - 4
     - 11
     - 4
     - -45.6 / -47.9
   * - 26
     - 4
     - 0
     - 20
     - -47.1 / -47.9
   * - 28
     - 4
     - 0
     - 213
     - -46.3 / -47.9
   * - 28
     - 8
     - 0
     - 6,255
     - -69.9 / -72.1
   * - 28
     - 12
     - 0
     - 7,106
     - -75.4 / -76.8

At 26 bits the smallest eigenvalue came within 20 LSB of zero at
:math:`L` = 4. At 28 bits it stayed above 213 LSB, ten times further from the
rounding that turns the matrix indefinite, and a longer run of 6,000 updates
stayed above 250 LSB at 360 and at 700 rms. The vectors :math:`\pi` and
:math:`k` need no such margin, because their rounding is not carried from one
update to the next.

Schedule
^^^^^^^^

The sequencer steps through a ROM of micro-instructions. Each names a kind of
operation, and loop counters :math:`i` and :math:`j` run the vector and matrix
steps. One operation is issued per cycle into the multiply-accumulate unit,
whose result is written 5 cycles after the issue, so an operation that uses a
result can be issued 6 cycles after the one that made it.

.. list-table::
   :header-rows: 1

   * - Address
     - Kind
     - Cycles
     - Work
   * - 0
     - PI
     - ``NTERMS``\ :sup:`2`
     - :math:`\pi_i`, one chain of ``NTERMS`` products per row, and the
       largest diagonal entry
   * - 1
     - S
     - ``NTERMS``
     - :math:`S`
   * - 2
     - WAIT
     - 5
     -
   * - 3
     - D
     - 1
     - :math:`c S` plus the constant :math:`\lambda 2^x`
   * - 4
     - WAIT
     - 4
     - Top bit of :math:`D`
   * - 5
     - DN
     - 1
     - :math:`D` shifted down to 24 bits in the rounding stage
   * - 6
     - WAIT
     - 5
     -
   * - 7
     - DIV
     - 1
     - Guard decision, then the reciprocal starts
   * - 8
     - CM
     - 1
     - :math:`c \lambda^{-1}` for the next update
   * - 9
     - WAIT
     - 22
     - Reciprocal, one quotient bit a cycle, 23 in all
   * - 10
     - G
     - 1
     - :math:`g`
   * - 11
     - WAIT
     - 5
     -
   * - 12
     - K
     - ``NTERMS``
     - :math:`k_i`
   * - 13
     - W
     - ``NTERMS``
     - Weights
   * - 14
     - Q
     - ``NTERMS`` (``NTERMS`` + 1) / 2
     - Matrix, row by row
   * - 15
     - WAIT
     - 5
     -
   * - 16
     - DONE
     - 1
     - New scale and exponent, update count, load request
   * - 17
     - IDLE
     -
     -
   * - 18
     - CLR
     - ``NTERMS`` - 1
     - Clears the off-diagonal entries after a reset or a guard event

Cycle 0 is the cycle after the one in which the residual is taken. The commit
(DONE) is cycle

.. math::

   C = N^2 + 3N + N(N + 1)/2 + 51

which is 175 at ``NTERMS`` = 8 (126 at 6, 236 at 10) and does not depend on
the data. The shadow bank, and with it ``rls_w``, loads at the next slot edge,
and ``rls_w_load`` is high in phase 1 of the slot that this edge starts. From
the slot in which the residual is taken to the slot in which ``rls_w_load`` is
high there are ``ENG_SLOTS`` = :math:`\lfloor (C + 5)/2 \rfloor` slots: 90 at
8 terms, 65 at 6 and 120 at 10. ``sts_rls_count`` counts up at the end of
cycle :math:`C`.

Minimum interval
""""""""""""""""

Let the captured sample's basis vector arrive in slot :math:`t`. Its residual
is taken in slot :math:`t + \text{RD\_LAG}` and the weights switch at the end
of slot :math:`s = t + \text{RD\_LAG} + \text{ENG\_SLOTS}`. The next capture
is at least ``RLS_INTERVAL`` slots after :math:`t`, so its residual arrives
in slot :math:`t + \text{RLS\_INTERVAL} + \text{RD\_LAG}` or later. That
residual was formed with the new weights if it arrives in slot
:math:`s + \text{W2R\_SLOTS}` or later, which holds for every interval of at
least ``ENG_SLOTS + W2R_SLOTS``. One slot is added as a margin:

.. math::

   \text{MIN\_INTERVAL} = \text{ENG\_SLOTS} + \text{W2R\_SLOTS} + 1

With ``W2R_SLOTS`` = 11 from the top level this is 102 samples at
``NTERMS`` = 8, 77 at 6 and 132 at 10. ``RD_LAG`` is no larger than
``W2R_SLOTS``, so the next basis vector also arrives after the engine has
finished with the current one, and the two share one register.

Guard
^^^^^

The engine checks its state before it writes anything. The update is given up
at the DIV micro-instruction (cycle :math:`N^2 + N + 16`, 88 at 8 terms) when
any of these holds:

- a diagonal entry of :math:`Q` read during the PI step is zero or negative,
- :math:`D` is zero or negative,
- the denominator exponent :math:`x` is below :math:`L` or above 57, or the
  top bit :math:`t` of :math:`D` is below 23,
- a weight or matrix shift falls outside 0 to 59.

The first two mean that P is no longer positive definite. The others mean that
the exponent has left the range that the widths cover. In every case P is
reset to :math:`2^{\text{P\_ONE} - D}` I with the ``RLS_PINIT`` of that cycle,
the weights stay as they are, nothing is loaded, ``sts_rls_count`` does not
change and ``sts_pguard`` is high for one cycle. The next capture starts again
from the new P.

P reset
^^^^^^^

A P reset sets :math:`Q = 2^{26} I`, :math:`c = 2^{22}` and
:math:`p = 38 + D`, so P is :math:`2^{\text{P\_ONE} - D}` I counted in units of
:math:`2^{-38}` per square LSB of :math:`\phi`, with ``P_ONE`` = 26. That is
:math:`2^{-12-D}` per square LSB, for which the first update at the link level
has :math:`u^T P \bar u` of about :math:`2^{8-D}`. The diagonal, scale and
exponent are set in one cycle. The off-diagonal entries are cleared by the CLR
micro-instruction in the next ``NTERMS`` - 1 cycles, well before the next
capture can reach the engine.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - ``P_RESET`` at any time
     - P and the weights are reset, zeros are loaded at the next slot edge,
       and the capture count starts again from zero. A capture that waits
       for its residual, or an update in progress, is abandoned.
   * - ``P_RESET`` in the cycle of the commit
     - The reset wins. The update is not counted and zeros are loaded.
   * - ``P_RESET`` after the commit and before the load
     - The update is counted, and the load that follows carries zeros
   * - Core reset
     - As ``P_RESET`` with ``D`` = 0, except that no load is sent, because the
       kernel's own bank is reset to zero too
   * - ``ENABLE`` or ``RLS_EN`` cleared while a capture waits
     - The capture is dropped
   * - ``ENABLE`` or ``RLS_EN`` cleared during an update
     - The update finishes and its weights are loaded
   * - ``RLS_LAMBDA`` written during an update
     - The update keeps the value it took with the residual
   * - ``RLS_INTERVAL`` written while counting
     - The new value applies to the count already reached
   * - Guard event
     - See Guard. A ``P_RESET`` in the same cycle wins.

Structure
^^^^^^^^^

The multiply-accumulate unit (``tpcc_rls_mac``) has four real multipliers of
28 x 24 bits (``tpcc_rls_mul``). Each splits its operands into six partial
products of at most 15 x 9 bits in the first stage and adds them in the
second. A third stage combines the four products under the two conjugate flags
and accumulates into a 60-bit register, and a fourth shifts, rounds and
saturates. Every real product, the rounding constant of a chain and the
denominator constant enter one exact sum.

Each row of the upper triangle above the diagonal (``P(r, r+1)`` to
``P(r, NTERMS-1)``) is a ring of registers behind its own clock gate
(``tpcc_rls_row``), read only at its head. A row turns by one entry when its
head has been used. During the PI step, row :math:`i` turns through its own
entries for :math:`\pi_i` and through one column entry for every later row, so
every ring is back in place at the end. During the matrix step the new entry
goes in at the tail as the old one leaves the head, in the same cycle. The
operand multiplexers are therefore a head selector over ``NTERMS`` - 1 rings,
registered before the multipliers. The diagonal, the gain numerator, the
basis vector (later reused for the gain) and the working weights are one word
per term behind per-word clock gates (``tpcc_rls_word``).

The reciprocal is a restoring divider (``tpcc_rls_div``), which the DIV
micro-instruction starts with the normalized divisor :math:`n`. A start clears
the quotient. The divider then takes exactly 23 quotient steps after the
start, one a cycle and the most significant bit first, so that after
:math:`k` steps the quotient is :math:`\lfloor 2^{22+k} / n \rfloor` and after
the last it is :math:`r`. It then holds the quotient until the next start.

Synthesis of ``tpcc_rls`` alone at ss_100C_1v60, before scan insertion, gives
the figures below at ``NTERMS`` = 8. The synthesis estimate of the layout
meets 13.333 ns with no time to spare, because the tool spends any slack on
area. The longest stages are the partial products and the 32-bit update
counter.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - Four multipliers
     - 7,805
     - 74,170
   * - Rest of the multiply-accumulate unit
     - 2,891
     - 25,223
   * - Matrix rows (1,568 flops)
     - 1,575
     - 31,548
   * - Divider
     - 299
     - 3,065
   * - Sequencer, register files, shadow bank and capture
     - 8,299
     - 87,013
   * - Total
     - 20,869
     - 221,020

The unit holds 4,834 flip-flops. Of these, 1,792 hold P (1,568 in the rings
and 224 on the diagonal), 1,184 hold the per-term words, 288 the shadow bank
and about 1,000 the multiply-accumulate pipeline. It has 40 clock gates. At
``NTERMS`` = 6 the unit is 19,143 cells (3,682 flip-flops, 0.191 mm2) and at
10 it is 23,190 cells (6,210 flip-flops, 0.256 mm2).

Verification
^^^^^^^^^^^^

``tests/unit/rls/run_rls.py`` builds the RTL in the simulator at ``NTERMS``
of 8, 6 and 10 and runs it beside the model, with a reduced kernel, carrier
path and link in the loop so that the residual depends on the weights the
engine loads. It compares every output in every cycle from random register
start values. The cases at 8 terms are a reset and full rate at the minimum
interval, gaps with muted samples and residuals whose ``ok`` differs, P resets
and core resets in traffic, random register changes with enables toggling, the
guard on an out-of-range exponent, the guard on a spoiled diagonal entry, and a
loud and a quiet basis. Two more checks run at every size: that every taken
residual was formed with the newest weights, with the plant's weight-to-residual
latency set to ``W2R_SLOTS``, and that the kernel error after the first case is
below -30 dB. Run it from the repository root::

    python3 tests/unit/rls/run_rls.py

It takes about a minute and ends with a line ``N passed, M failed``. The model
has its own check, which compares the integer engine with floating-point RLS
on the link's basis::

    python3 model/rls.py

.. list-table:: Model check, kernel error after each number of updates (dB)
   :header-rows: 1

   * - L
     - 10
     - 20
     - 40
     - Float after 40
   * - 4
     - -21.4
     - -38.0
     - -40.8
     - -41.7
   * - 8
     - -22.2
     - -32.8
     - -41.1
     - -40.1
   * - 12
     - -22.2
     - -31.9
     - -39.9
     - -39.0

The weight vector itself converges more slowly than the kernel output (its
error norm is still about 0.15 after 40 updates, in floating point as well),
because the odd-order terms of one tap are nearly collinear. What the
cancellation sees is the kernel output.

Limits
^^^^^^

The model was also run at other levels of ``x``, from a P reset, with the
same comparison as under Width of P.

.. list-table::
   :header-rows: 1

   * - ``x`` (rms)
     - L
     - Updates
     - Guard events
     - Smallest eigenvalue of Q (LSB)
     - Kernel error, fixed / float (dB)
   * - 90
     - 4
     - 3,000
     - 25
     - 508
     - -49.0 / -48.9
   * - 90
     - 8
     - 3,000
     - 1
     - 77
     - -59.7 / -60.3
   * - 90
     - 12
     - 3,000
     - 0
     - 4,561
     - -56.9 / -57.5
   * - 180
     - 4
     - 3,000
     - 23
     - 289
     - -51.4 / -52.7
   * - 180
     - 8
     - 3,000
     - 0
     - 342
     - -66.2 / -65.3
   * - 250
     - 4
     - 6,000
     - 1
     - 254
     - -50.8 / -52.2
   * - 360
     - 4
     - 6,000
     - 0
     - 453
     - -55.4 / -56.6
   * - 700
     - 4
     - 6,000
     - 0
     - 250
     - -59.1 / -63.0
   * - 1,400
     - 4
     - 3,000
     - 1
     - 300
     - -59.5 / -68.5

Every guard event in these runs came from an exponent range (a weight shift
below zero or a denominator whose top bit is below 23), none from an
indefinite P. They happen when P has grown far above its reset value, which
the short memory of :math:`L` = 4 allows along the weak directions of a basis
whose term scaling is set for 360 rms. A guard event costs the convergence
that P had built up, but never loads a wrong weight. Below 250 rms you should
use :math:`L` of 8 or more, or rescale the kernel's terms. The fixed-point
floor of about -60 dB at 1,400 rms lies far below the cancellation that the
link needs. Its cause was not traced.
