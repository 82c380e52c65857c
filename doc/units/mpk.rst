Basis and kernel
~~~~~~~~~~~~~~~~

The basis and kernel unit (``tpcc_mpk``, instance ``u_mpk``) turns each
interpolated reference sample ``x`` from the shaper into the basis vector of
the memory polynomial and forms the kernel output

.. math::

   y = \left( \sum_{j} w_j \phi_j + 2^{12} \right) \gg 13

with the active weights. Both leave the unit together, ``MPK_SLOTS`` = 9 slots
after ``shp_x``. The bit-true model is ``model/mpk.py`` (class ``TpccMpk``),
which is equal to the RTL on every output in every cycle.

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
   * - ``slot_ph``
     - in
     - 1
     - Slot phase
   * - ``shp_x``, ``shp_x_valid``, ``shp_x_ok``
     - in
     - 28, 1, 1
     - Reference sample, I in 13:0 and Q in 27:14
   * - ``rls_w``
     - in
     - ``NTERMS`` x 36
     - Shadow weights, term ``j`` I in 36j+17:36j and Q in 36j+35:36j+18
   * - ``rls_w_load``
     - in
     - 1
     - Copies ``rls_w`` into the active bank at the clock edge where it is
       high. It must be high only in slot phase 1.
   * - ``mpk_y``, ``mpk_valid``, ``mpk_ok``
     - out
     - 32, 1, 1
     - Kernel output, I in 15:0 and Q in 31:16, two fraction bits
   * - ``mpk_phi``, ``mpk_phi_valid``
     - out
     - ``NTERMS`` x 32, 1
     - Basis vector of the same sample, term ``j`` I in 32j+15:32j and Q in
       32j+31:32j+16

Parameters are ``NTERMS`` (6, 8 or 10) and ``MPK_SLOTS``, which the top level
passes and which must equal the unit's own latency of 9.

Basis
^^^^^

Term ``j`` is :math:`x(n-m) |x(n-m)|^{k-1}` for memory tap ``m`` and odd order
``k``, with ``j = m NTERMS/2 + (k-1)/2``. At ``NTERMS`` = 8 the terms 0 to 3
are orders 1, 3, 5 and 7 of the current sample and terms 4 to 7 the same orders
of the previous valid sample. Only the terms of tap 0 are computed. Those of
tap 1 are the tap-0 terms that the unit computed for the previous valid
sample.

The magnitude powers are computed from :math:`a = x_I^2 + x_Q^2` without a
square root, each rounded and saturated to 16 unsigned bits:

.. list-table::
   :header-rows: 1

   * - Value
     - Computation
   * - :math:`g_1`
     - :math:`\min((a + 2^4) \gg 5,\ 65535)`
   * - :math:`g_2`
     - :math:`\min((g_1 g_1 + 2^{15}) \gg 16,\ 65535)`
   * - :math:`g_3`
     - :math:`\min((g_2 g_1 + 2^{15}) \gg 16,\ 65535)`
   * - :math:`g_4`
     - :math:`\min((g_2 g_2 + 2^{15}) \gg 16,\ 65535)`

Order 1 is ``x`` itself, sign-extended to 16 bits, so that the linear term at
unit weight (32768) gives ``y`` = 4 ``x``. Order ``k = 2p + 1`` for ``p`` of 1
to 4 is

.. math::

   \phi = \mathrm{sat}_{16}\left( (x\, g_p + 2^{T_p - 1}) \gg T_p \right)

for I and Q alike, with :math:`T_p` of 13, 10, 7 and 4.

Scaling
^^^^^^^

Each term is scaled by a power of two to about the power of the linear term,
which keeps the eigenvalue spread of the RLS engine's matrix small. The
powers :math:`g_p` saturate at :math:`|x| = R` with :math:`R^2 = 2^{21}`
(:math:`R` = 1448). The order-``k`` term is therefore
:math:`x |x|^{k-1} / 2^{s_k}` with :math:`s_k = 5p + 16(p-1) + T_p`.
Equal power asks for

.. math::

   s_k = \tfrac{1}{2} \log_2 \frac{E|x|^{2k}}{E|x|^2}
       = (k - 1) \log_2 \sigma + \log_2 c_k,
   \qquad c_k = \sqrt{E|x|^{2k}} / \sigma^k

where :math:`\sigma` is the rms of ``x``. The shifts are set for
:math:`\sigma` = 360, the own-carrier level of the simulated link (*Tanganyika-PCC
reference model*, link settings), so that the linear weight is near 1. The
moments :math:`c_k` come from a root-raised-cosine 16APSK waveform (roll-off
0.2, two samples a symbol) and the nearest integer shift is taken.

.. list-table::
   :header-rows: 1

   * - Order
     - :math:`\log_2 c_k`
     - :math:`s_k` wanted
     - :math:`s_k` used
     - Power against order 1
   * - 3
     - 0.62
     - 17.6
     - 18
     - -2.5 dB
   * - 5
     - 1.57
     - 35.5
     - 36
     - -3.0 dB
   * - 7
     - 2.74
     - 53.7
     - 54
     - -2.4 dB
   * - 9
     - 4.10
     - 72.0
     - 72
     - -0.9 dB

:math:`R` is four times :math:`\sigma` and twice the peak of 16APSK (1.94
:math:`\sigma`), so no power and no term saturates on the link, and
:math:`g_1` keeps 12 bits at :math:`|x| = \sigma`. A least-squares fit of the
link's transponder (Saleh, 8 dB back-off, one memory tap) on this fixed-point
basis leaves 47.4 dB at 8 terms against 47.9 dB for an exact basis, and at
least 40 dB when :math:`\sigma` is anywhere from 250 to 700. If the reference
level of a link differs by more than about 3 dB from 360, the shifts should be
derived again from the formula above. With the shaper's gain, :math:`\sigma` =
360 on 16APSK corresponds to a constellation radius of about 197 (outer ring).

Kernel
^^^^^^

The weights are Q2.15 with 18 bits. The kernel uses ``2 NTERMS`` multipliers
of 18 x 16 bits, each used in both cycles of the slot: in phase 0 every
multiplier takes the I part of its term, and in phase 1 the Q part. One
multiplier of each pair holds :math:`w_I` and the other :math:`w_Q`, so the
weights need no multiplexer, and

.. math::

   y_I = \sum_j (w_{I,j} \phi_{I,j} - w_{Q,j} \phi_{Q,j}), \qquad
   y_Q = \sum_j (w_{Q,j} \phi_{I,j} + w_{I,j} \phi_{Q,j})

are exact sums before the rounding and the saturation to 16 bits. A sample that
is not ``ok`` enters as ``x`` = 0 and leaves with ``y`` = 0. Its terms, which
are zero, still become the tap-1 terms of the next sample.

The active bank loads at the clock edge where ``rls_w_load`` is high. Because
the strobe is high in phase 1, the load happens at a slot edge and no sample is
split between two weight sets. The kernel products of a sample run in the
sixth slot after its ``shp_x``, so weights loaded at the edge that starts slot
``s`` are first used by the sample whose ``shp_x`` was presented in slot
``s`` - 6, and its ``mpk_y`` appears in slot ``s`` + 3 (``KERNEL_SLOTS`` = 3).
The weight-to-residual latency is therefore ``KERNEL_SLOTS + NCO_SLOTS`` = 5
slots, within ``MPK_SLOTS + NCO_SLOTS``.

Pipeline
^^^^^^^^

Slot 0 is the slot in which ``shp_x`` is presented. Every multiplier has two
register stages and is used in both cycles of a slot.

.. list-table::
   :header-rows: 1

   * - Slot
     - Work
   * - 0, 1
     - :math:`x_I^2` in phase 0 and :math:`x_Q^2` in phase 1 on one 14 x 14
       squarer, :math:`g_1` registered at the end of slot 1
   * - 2 to 4
     - :math:`g_2 = g_1 g_1` in phase 0 and :math:`g_3 = g_2 g_1` in phase 1
       on one 17 x 17 multiplier (and :math:`g_4` on a second one at 10
       terms)
   * - 5
     - ``x`` g\ :sub:`p` on one 17 x 14 multiplier per order, I in phase 0 and
       Q in phase 1, rounded and saturated in the second stage
   * - 6
     - Kernel partial products, split on the two bytes of each term
   * - 7, 8
     - Products finished two terms at a time, summed, I and Q parts combined,
       rounded and saturated
   * - 9
     - ``mpk_y``, ``mpk_phi`` and their valid and ``ok`` bits

At ``NTERMS`` = 8 the unit has 21 multipliers (one squarer, one power
multiplier, three term multipliers and 16 kernel multipliers). Synthesis at
ss_100C_1v60 gives about 20,200 cells, 2,900 of them flip-flops, and 0.201
mm\ :sup:`2`, and meets 13.333 ns with about 4.5 ns to spare when built for
speed. These figures are before scan insertion.

Verification
^^^^^^^^^^^^

``tests/unit/mpk/run_mpk.py`` builds the RTL in the simulator at ``NTERMS``
of 8, 6 and 10, runs it and the model on the same stimulus and compares every
output in every cycle. The cases are: a unit linear weight (where it also
checks ``y`` = 4 ``x``), random weights loaded at random slot edges, full-scale
references, saturation corners of ``x`` and ``w``, sparse valid samples with
muted ones, and a reset in traffic. Run it from the repository root::

    python3 tests/unit/mpk/run_mpk.py

It takes about 45 s and ends with a line ``N passed, M failed``. The RTL
asserts that ``rls_w_load`` is high only in phase 1 and that ``shp_x`` holds
for the whole slot.
