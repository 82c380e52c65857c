Shaper and interpolator
~~~~~~~~~~~~~~~~~~~~~~~

The shaper unit (``tpcc_shaper``, instance ``u_shp``) rebuilds the modem's own
transmit waveform from the delayed symbols. It takes one symbol at a time from
the window, turns it into a constellation point from ``cfg_const``, shapes the
points with a root-raised-cosine filter at two samples a symbol and
interpolates the shaped samples to the delay that the delay-locked loop (DLL)
tracks. The result is the reference ``shp_x``, one sample for every received
sample, ``SHP_SLOTS`` = 9 slots after its ``smp_valid``. The DLL itself closes
through the de-rotated residual ``nco_rd`` that comes back from the NCO.

The bit-true model is ``model/shaper.py`` (class ``TpccShaper``). It has the
same ports and is equal to the RTL on every output in every cycle. It also
generates the filter taps, which the RTL holds as typed-in constants.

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
     - Slot phase from the top
   * - ``cfg_enable``, ``cfg_dll_en``
     - in
     - 1
     - ``CTRL.ENABLE`` and ``CTRL.DLL_EN``
   * - ``cfg_dll_kp``, ``cfg_dll_ki``
     - in
     - 5
     - ``DLL_GAIN.KP`` and ``DLL_GAIN.KI``
   * - ``cfg_const``
     - in
     - 384
     - Constellation table, point ``k`` I in 24k+11:24k and Q in 24k+23:24k+12
   * - ``smp_valid``
     - in
     - 1
     - A received sample is in this slot
   * - ``win_sym``, ``win_sym_ok``
     - in
     - 4, 1
     - Head of the window's symbol FIFO and its valid bit
   * - ``nco_rd``, ``nco_rd_valid``, ``nco_rd_ok``
     - in
     - 28, 1, 1
     - De-rotated residual, I in 13:0 and Q in 27:14
   * - ``rls_w_lin``
     - in
     - 36
     - Active weight of the linear term at memory tap 0 (term 0 of
       ``sts_weights``), I in 17:0 and Q in 35:18
   * - ``shp_sym_take``
     - out
     - 1
     - The head is consumed at the end of this slot
   * - ``shp_x``, ``shp_x_valid``, ``shp_x_ok``
     - out
     - 28, 1, 1
     - Reference sample, I in 13:0 and Q in 27:14, zero when not ok
   * - ``sts_dll_pos``
     - out
     - 32
     - DLL position, whole steps in 31:16 and fraction in 15:0
   * - ``sts_dll_step``
     - out
     - 1
     - High for one cycle when the position takes a whole-sample step

Every input except ``cfg_*`` must hold its value for the whole slot. The unit
does not use ``smp_data``. Its parameters are ``SHP_SLOTS``, which must equal
the unit's own latency of 9, and ``BACK_SLOTS`` = ``MPK_SLOTS`` +
``NCO_SLOTS`` + ``RD_SLOTS``, the slots from ``shp_x`` to the residual of the
same sample (13 with the present kernel and NCO). The top level passes both.
An assertion stops a simulation where ``nco_rd_valid`` does not line up with a
stored sample, which is what a wrong ``BACK_SLOTS`` gives.

Position and symbol takes
^^^^^^^^^^^^^^^^^^^^^^^^^

The unit numbers its shaper samples by a position ``p``. Shaper sample ``p``
has the span of 16 symbols whose newest symbol is ``floor(p/2)``, counted in
takes, and uses the even taps when ``p`` is even and the odd taps when it is
odd. Each received sample moves ``p`` on by one, by two when the DLL advances
and not at all when it retards. A symbol is taken whenever ``floor(p/2)``
grows, so at most one symbol is taken in a slot.

At the first slot edge where the unit sees ``cfg_enable`` = 1 after it was 0,
it sets its position so that the next received sample gets position N, where N
counts the slots with ``smp_valid`` = 1 before that edge. That sample always
takes a symbol, because the span is empty. The k-th take after the enable
therefore consumes symbol ``floor(N/2) - DELAY + k`` from the window, so
sample N lines up with symbol ``floor(N/2) - DELAY`` as the *Tanganyika-PCC
interface* document requires under Transmit symbols. The DLL position and the
loop state restart from zero at the same edge.

While ``cfg_enable`` is 0 the unit takes nothing, holds the DLL at zero and
clears every valid bit, so the span is empty when the canceller is enabled
again. A sample that is in the pipeline at a slot edge where ``cfg_enable`` is
0 leaves with ``shp_x_ok`` = 0.

Shaper
^^^^^^

The filter has 32 taps ``h[j]``, a root-raised cosine with roll-off 0.2 over 16
symbols, sampled at ``(j - 15.5)/2`` symbols, scaled so that the two centre
taps are 1008 and rounded. Tap ``j`` weights the span's symbol ``floor(j/2)``
(0 is the newest) in phase ``j mod 2``. The taps are symmetric, ``h[31 - j]`` =
``h[j]``. Each is a sum of one to three signed powers of two in canonical
signed digit form, 56 digits in all, so the filter has no multiplier.

.. list-table::
   :header-rows: 1

   * - ``j``
     - ``h[j]``
     - Digits
     - ``j``
     - ``h[j]``
     - Digits
   * - 0
     - 4
     - :math:`2^2`
     - 8
     - 0
     -
   * - 1
     - 6
     - :math:`2^3 - 2^1`
     - 9
     - -63
     - :math:`-2^6 + 2^0`
   * - 2
     - -8
     - :math:`-2^3`
     - 10
     - 23
     - :math:`2^5 - 2^3 - 2^0`
   * - 3
     - 0
     -
     - 11
     - 112
     - :math:`2^7 - 2^4`
   * - 4
     - 10
     - :math:`2^3 + 2^1`
     - 12
     - -78
     - :math:`-2^6 - 2^4 + 2^1`
   * - 5
     - -12
     - :math:`-2^4 + 2^2`
     - 13
     - -216
     - :math:`-2^8 + 2^5 + 2^3`
   * - 6
     - -9
     - :math:`-2^3 - 2^0`
     - 14
     - 272
     - :math:`2^8 + 2^4`
   * - 7
     - 32
     - :math:`2^5`
     - 15
     - 1008
     - :math:`2^{10} - 2^4`

A shaper sample is, for each of I and Q,

.. math::

   z[p] = \left( \sum_{k=0}^{15} h[2k + (p \bmod 2)]\, s_k + 2^8 \right) \gg 9

where ``s_k`` is the 12-bit point of span symbol ``k``. The sum of the
magnitudes of either phase's taps is 1853, so any 12-bit points give
:math:`|z| \le 7412`, which fits the 14-bit format with no saturation. With
unit-amplitude points (2047) the complex RMS of ``z`` is about 4,300.

Every slot the filter forms both phases of the current span, I in phase 0 and
Q in phase 1. When the span has just taken a symbol, the pair ``z[2m]`` and
``z[2m+1]`` is written into a history of the last five shaper samples. The
sample that follows an odd position is therefore ready before it is needed,
and an advance, which needs two new shaper samples in one slot, finds both.

Interpolator
^^^^^^^^^^^^

For position ``p`` and fraction :math:`\mu` the reference is the cubic
Lagrange value between :math:`y_0 = z[p-2]` and :math:`y_1 = z[p-1]`, with
:math:`y_{-1} = z[p-3]` and :math:`y_2 = z[p]`. The step and the fraction
belong to the same sample and reach the interpolator together, so no output is
made from a history of one position and a fraction of another. In Farrow form,
with the coefficients scaled by six so that they are integers,

.. math::

   c_3 &= y_2 - y_{-1} + 3 (y_0 - y_1) \\
   c_2 &= 3 (y_{-1} - y_1) - 6 (y_0 - y_1) \\
   c_1 &= -(y_2 - y_{-1}) - 3 (y_{-1} - y_1) - 3 (y_0 - y_1) \\
   x &= y_0 + \frac{\mu}{6} \left( c_1 + \mu \left( c_2 + \mu c_3 \right) \right)

:math:`\mu` is the top 12 bits of the DLL fraction. Each product is an exact
integer followed by one rounding (add half, arithmetic shift).

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Result
   * - 1
     - :math:`h_2 = c_2 + ((\mu c_3 + 2^{11}) \gg 12)`
     - 19 bits
   * - 2
     - :math:`h_1 = c_1 + ((\mu h_2 + 2^{11}) \gg 12)`
     - 19 bits
   * - 3
     - :math:`x = y_0 + ((\mu_6 h_1 + 2^{15}) \gg 16)`
     - 14 bits

The factor :math:`\mu_6 = (174763 \mu + 2^{15}) \gg 16` is :math:`8\mu/3`
rounded to an integer, which is :math:`\mu/6` in units of 2\ :sup:`-16`. The
result differs from the exact Lagrange value by less than one LSB. Over all
symbol sequences and all :math:`\mu` the largest reference is 8077, so ``shp_x``
needs no saturation. A sample that is not ok is sent as zero.

Each of the three multipliers (17 x 12, 19 x 12 and 19 x 14 bits) and the
constant multiplier for :math:`\mu_6` has two pipeline stages. The multiplier
input is split into two halves, whose partial products are registered and then
added with the addend and the rounding constant. I and Q share each multiplier
in the two cycles of the slot.

Reference timing
^^^^^^^^^^^^^^^^

The pulse of window symbol ``i`` peaks in the reference at sample

.. math::

   n = 2\,(i + \mathrm{DELAY}) + 17.5 - P

where ``P`` is the DLL position in samples (``DLL_POS`` read as a signed
16.16 number). The received own carrier must arrive within the DLL's pull-in
of this instant, so choose ``DELAY`` for the link's delay less 8.75 symbols.
The constant is the filter's group delay of 15.5 samples and the two samples by
which the interpolator looks back.

The ok bit
^^^^^^^^^^

A reference sample is ok when the canceller was enabled at its slot and has
stayed enabled, and every symbol that reaches it was taken with
``win_sym_ok`` = 1. Those are the 16 symbols of the span of its newest shaper
sample and the one or two older symbols that the earlier shaper samples add,
17 symbols at an odd position and 18 at an even one. One symbol taken not
valid therefore makes 35 successive samples not ok when the DLL does not step
meanwhile. After an enable the span must first fill, so about the first 35
samples are not ok, more if the window's first words arrive late.

Delay-locked loop
^^^^^^^^^^^^^^^^^

The DLL moves the position of the reference until the residual is
uncorrelated with the slope of the reference.

**Detector.** For each sample the unit stores the slope of its reference, the
central differences :math:`y_1 - y_{-1}` and :math:`y_2 - y_0` blended by the
top four bits of :math:`\mu`, shifted right by 7 to 8 bits for I and Q. The
slope waits in a line of ``BACK_SLOTS`` + 4 slots until the residual of the
same sample arrives. The detector output is

.. math::

   e = \mathrm{Re}\left( r \, \overline{s\, j^{q}} \right)

where ``r`` is ``nco_rd``, ``s`` the stored slope and ``q`` the quarter turn
nearest to the phase of ``rls_w_lin``. Near lock the residual is the linear
weight times the timing error times the slope, so without the quarter turn the
detector gain would follow the real part of the weight. The carrier loop
leaves the common phase of the weights free, and a weight that turns past 90
degrees would make the loop run away. With the quarter turn the gain is at
least 0.71 of its full value at any weight phase. The quarter turn is taken
from ``rls_w_lin`` at every slot edge. A zero weight gives ``q`` = 0.

The detector is used only when the residual is valid and ok, the stored sample
was ok, the canceller has stayed enabled and ``cfg_dll_en`` is 1. Otherwise
the loop filter holds.

**Loop filter.** Each used detector output updates a pending correction ``c``
and a rate ``v``, both in units of 2\ :sup:`-32` sample and saturating,

.. math::

   c \leftarrow c + \left\lfloor e\, 2^{17-\mathrm{KP}} \right\rfloor, \qquad
   v \leftarrow v + \left\lfloor e\, 2^{17-\mathrm{KI}} \right\rfloor

Each received sample then moves the position by ``v + c`` and clears ``c``.
The position is a 32-bit fraction and a 16-bit count of steps. A carry out of
the fraction is an advance (one extra shaper sample) and a borrow is a retard
(none). The pending correction saturates at half a sample, so the position
never moves by more than one sample at a time. The position moves only while
the span is full. A muted reference, for example with the window out of range,
therefore never coasts away on the rate. While ``cfg_dll_en`` is 0 the
position, the rate and the pending correction are frozen.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Stored slope ``s``
     - 8-bit signed I and Q
   * - Detector output ``e``
     - 23-bit signed
   * - Pending correction ``c``
     - 32-bit signed, saturating at :math:`\pm 2^{31}`
   * - Rate ``v``
     - 28-bit signed, saturating at :math:`\pm 2^{27}` (1/32 sample a sample)
   * - Position
     - 16-bit steps and 32-bit fraction, ``DLL_POS`` shows the top 16 fraction bits

**Gain.** Near lock the detector output is :math:`e \approx g\,\delta`, where
:math:`\delta` is the timing error in samples. With unit-amplitude QPSK
points and a real linear gain of 0.25 from reference to residual the detector
gain ``g`` is 37,000 to 45,000, depending on :math:`\mu`. It scales with the
mean point power, with the size of that gain and with the cosine of its phase
less ``q`` quarter turns. The proportional and integral gains per sample are

.. math::

   K_P = g\, 2^{-15-\mathrm{KP}}, \qquad K_I = g\, 2^{-15-\mathrm{KI}}

so at that level :math:`K_P \approx 1.2 \cdot 2^{-\mathrm{KP}}`. The damping
is :math:`K_P / (2\sqrt{K_I})`. The loop delay is ``BACK_SLOTS`` + 12 slots
(25 slots) from a sample's own slot to the first sample moved by its
correction, so ``KP`` must be at least 6 at this level.

**Pull-in.** The detector alone has the right sign for timing errors up to
about three samples (1.5 symbols) either way.

.. list-table:: Detector S-curve, QPSK, linear weight 0.25, :math:`\mu` = 0.5
   :header-rows: 1

   * - :math:`\delta` (samples)
     - 0.1
     - 0.5
     - 1.0
     - 1.5
     - 2.0
     - 2.5
     - 3.0
     - 3.5
   * - Mean ``e``
     - 3,700
     - 17,600
     - 29,500
     - 32,100
     - 25,900
     - 14,400
     - 2,700
     - -5,000

Negative errors give the same values with the opposite sign.

In the canceller the kernel's memory tap takes up part of a timing error that
lies between the reference and one sample later. The residual then holds
only what that tap cannot model, so the detector's restoring force is weak in
that range and the DLL can settle a few tenths of a sample short of the link
delay. Earlier timing, which the memory tap cannot model, is pulled in fully.

.. list-table:: Response to a step of 0.5 sample, same level, with a fixed kernel
   :header-rows: 1

   * - ``KP``
     - ``KI``
     - Overshoot
     - Samples to settle within 0.02
   * - 8
     - 14
     - 0.33
     - 2,100
   * - 8
     - 16
     - 0.17
     - 1,300
   * - 7
     - 14
     - 0.18
     - 730
   * - 6
     - 12
     - 0.37
     - 470
   * - 5
     - 10
     - unstable
     -

Pipeline
^^^^^^^^

Slot 0 is the slot of a sample's ``smp_valid``.

.. list-table::
   :header-rows: 1

   * - Slot
     - Work
   * - 0
     - Phase 0 takes the pending correction and rate. Phase 1 moves the
       position, decides the take and registers ``shp_sym_take``.
   * - 1
     - The window's head is looked up in ``cfg_const`` and shifted into the
       span at the end of the slot.
   * - 2
     - Two filter stages form both phases, I in phase 0 and Q in phase 1.
   * - 3
     - The new pair is written into the history, I and Q one cycle apart.
   * - 4
     - The four points are picked and their differences formed.
   * - 5 to 8
     - Farrow coefficients, the slope and the three multiply-adds
   * - 9
     - ``shp_x``, ``shp_x_valid`` and ``shp_x_ok``
   * - 9 + ``BACK_SLOTS``
     - The residual arrives and the detector multiplies (two stages).
   * - 10 + ``BACK_SLOTS``
     - The I and Q products are added.
   * - 11 + ``BACK_SLOTS``
     - The gains are applied, and the correction and rate are updated at the
       end of the slot.

Every multiplier of 12 bits or more has two stages, and the filter adds at most
nine shifted points in one stage and four group sums in the next. Synthesis at
ss_100C_1v60 meets 13.333 ns for the unit alone, with about 3.7 ns to spare
in a build for speed.

.. list-table:: Size after synthesis, before scan
   :header-rows: 1

   * - Part
     - Cells
     - Flip-flops
     - Area (um2)
   * - Filter (``tpcc_shaper_fir``)
     - 1,222
     - 184
     - 18,500
   * - Interpolator (``tpcc_shaper_farrow``)
     - 3,114
     - 563
     - 33,100
   * - DLL (``tpcc_shaper_dll``)
     - 2,179
     - 310
     - 19,700
   * - Whole unit
     - 9,475
     - 2,017
     - 105,400

The rest of the unit is mostly the span (400 flip-flops), the slope line (18
flip-flops a slot) and the history.

Unit test
^^^^^^^^^

Run ``python3 tests/unit/shaper/run.py`` from the project root. It builds the
RTL with a C++ harness in the simulator (in ``build/unit/shaper/``), runs the
model in closed loop with a window that follows the take rules and a link that
returns the residual of each reference against the shaped symbols at a chosen
delay, replays the same inputs into the RTL and compares every output in every
cycle. It also checks the typed-in taps and constants against the model and
the fixed-point bounds. It takes about 15 seconds and ends with
``N passed, M failed``.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Check besides RTL = model
   * - ``lock``
     - QPSK, full rate, delay 0.4 sample
     - DLL settles within 0.02 sample
   * - ``pull``
     - QPSK, delay 1.6 samples, weight phase 2.6 rad
     - DLL steps and settles
   * - ``drift``
     - 16APSK, delay ramp of 1/400 sample a sample up, then down, weight
       phase -1.3 rad
     - Advances and retards, position tracks the ramp
   * - ``dropout``
     - One symbol taken not valid
     - Exactly 35 samples not ok
   * - ``late``
     - 16APSK, 70% of slots, ``DELAY`` 5, enable at slot 41, weight phase
       1.9 rad
     - DLL settles, so the takes line up with the enable rule
   * - ``gaps``
     - 8PSK, 65% of slots, dropouts, toggled enables, gains and table
     -
   * - ``random``
     - Random residuals, ok bits, weights, gains and tables
     - Saturation of the correction and the rate

With a wrong model constant (the detector scale, the :math:`\mu_6` factor, the
slope shift or the filter scale) the comparison fails in every scenario. The
option ``--override NAME=VALUE`` sets a model constant to show this.
