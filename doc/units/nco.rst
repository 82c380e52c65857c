NCO and rotator
~~~~~~~~~~~~~~~

The NCO and rotator unit (``tpcc_nco``, instance ``u_nco``) turns the kernel
output to the received carrier phase, subtracts it from the received sample and
drives the cancelled-sample port. It closes the carrier loop on the residual
and de-rotates the residual for the delay-locked loop and the RLS engine. The
bit-true model is ``model/nco.py`` (class ``TpccNco``), which is equal to the
RTL on every output in every cycle.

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
   * - ``cfg_enable``, ``cfg_car_en``
     - in
     - 1
     - ``CTRL.ENABLE`` and ``CTRL.CAR_EN``
   * - ``cfg_car_freq``
     - in
     - 32
     - ``CAR_FREQ``, phase step per sample in units of 2\ :sup:`-32` turn
   * - ``cfg_car_kp``, ``cfg_car_ki``
     - in
     - 5
     - ``CAR_GAIN`` shifts ``KP`` and ``KI``
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 24
     - Received sample, I in 11:0 and Q in 23:12
   * - ``mpk_y``, ``mpk_valid``, ``mpk_ok``
     - in
     - 32, 1, 1
     - Kernel output of the sample
   * - ``nco_can_tdata``, ``nco_can_tvalid``
     - out
     - 24, 1
     - Cancelled sample, wired to ``can_tdata`` and ``can_tvalid``
   * - ``nco_rd``, ``nco_rd_valid``, ``nco_rd_ok``
     - out
     - 28, 1, 1
     - De-rotated residual, I in 13:0 and Q in 27:14
   * - ``sts_car_integ``
     - out
     - 32
     - Carrier loop integrator, read as ``CAR_INTEG``

The parameters are ``RX_SLOTS``, ``NCO_SLOTS`` and ``RD_SLOTS``, all passed
by the top level. ``RX_SLOTS`` is the delay from a sample's slot on
``smp_data`` to its residual register, ``SHP_SLOTS + MPK_SLOTS + NCO_SLOTS``.
``NCO_SLOTS`` and ``RD_SLOTS`` must equal the unit's own latencies of 2 and 2.

Rotator and residual
^^^^^^^^^^^^^^^^^^^^

A 32-bit phase accumulator holds the phase :math:`\theta` of the next sample.
It advances in the middle of each slot whose ``mpk_valid`` is high by
``cfg_car_freq`` plus the loop integrator, and once for every loop update by
the proportional correction. The top 10 bits of :math:`\theta` address a
quarter-wave table of 256 entries,

.. math::

   T_i = \mathrm{round}\left( 2047 \sin \frac{2\pi (i + 0.5)}{1024} \right)

which gives 12-bit values that mirror exactly between quadrants. The table is
read twice a slot: the cosine in phase 1 of the slot before the sample's
estimate and the sine in phase 0 of its own slot, both from the same
:math:`\theta`. Two 16 x 12 multipliers form the estimate, each taking the
cosine in one cycle and the sine in the next, and

.. math::

   e = \left\lfloor \frac{y\, (c + j s) + 2^{12} (1 + j)}{2^{13}} \right\rfloor,
   \qquad r = \mathrm{rx} - e

where ``y`` has two fraction bits, the table 11, and the floor applies to I and
Q apart. The received sample waits in a delay line of ``RX_SLOTS`` - 1 slot
registers. The residual ``r`` is saturated to 14 bits for the loops, and
``can_tdata`` is ``r`` saturated to 12 bits. The estimate ``e`` is saturated to
14 bits only where the phase detector uses it. A sample that is not ``ok``
has ``y`` = 0, so its cancelled sample equals the received one.

``can_tvalid`` is high for one cycle, phase 0 of the slot that starts
``RX_SLOTS`` slots after the sample's slot on ``smp_data``. The top level
presents a sample in the slot after the one that accepted it, so the latency
from the accepting edge to the edge that raises ``can_tvalid`` is
``2 RX_SLOTS + 1`` cycles.

Carrier loop
^^^^^^^^^^^^

The phase detector is

.. math::

   d = \mathrm{Im}(r\, e^{*}) = r_Q e_I - r_I e_Q

on two 14 x 14 multipliers. A carrier that leads the estimate by a small angle
:math:`\delta` gives :math:`d \approx \delta |e|^2`. The proportional step
and the integrator step are

.. math::

   p = (d \cdot 2^{14}) \gg K_P, \qquad i = (d \cdot 2^{14}) \gg K_I

taken modulo :math:`2^{32}` like every phase and frequency in the loop. The
integrator adds :math:`i` and holds a frequency that the phase accumulator
adds with ``cfg_car_freq`` for every sample. The proportional step is added
to the phase accumulator once, at the first phase update after the filter.
The loop filter updates only for a residual whose sample is ``ok`` while
``cfg_car_en`` and ``cfg_enable`` are both 1. Otherwise it holds, and while
either bit is 0 the integrator is cleared, so the loop starts empty when it is
enabled.

For a phase error in radians, the loop gains per sample are

.. math::

   K_p = 2\pi\, E|e|^2\, 2^{-18-K_P}, \qquad K_i = 2\pi\, E|e|^2\, 2^{-18-K_I}

At the link's own-carrier level (:math:`E|e|^2 = 360^2`) this is
:math:`3.11 \cdot 2^{-K_P}`, so the reset value ``KP`` = 6, ``KI`` = 12 gives
:math:`K_p` = 0.049 and :math:`K_i` = 7.6e-4, a damping of about 0.9. The
gains scale with the estimate's power, so 6 dB more own carrier needs ``KP``
and ``KI`` one larger for the same loop. With the loop delay given below and
``KI`` = ``KP`` + 6, the loop is stable for ``KP`` of 4 or more at that level.
The distant carrier and the noise in the residual pass into the phase through
the loop bandwidth, so a smaller gain gives less phase jitter once the
integrator holds the offset.

Note that the loop aligns the estimate, not the reference. Turning every kernel
weight by an angle and :math:`\theta` by the opposite angle leaves the residual
unchanged, so the loop alone does not set the phase of the linear weight. The
de-rotated residual is in the frame of ``x`` only while that phase is near
zero, and the weights that the RLS engine starts from set it.

From the residual register to the phase accumulator the loop takes 5 cycles:
the residual register, two stages of the detector, the loop filter in phase 0,
and the phase update in the next phase 0. This is within the budget in the
specification's Timing budget section. The assertion in ``tpcc_nco`` counts
residuals that fire the loop and proportional updates of the phase, and fails
when a residual has not reached the phase register within the budget. A
full-rate sample's correction reaches the rotation of the fifth sample after
it.

De-rotated residual
^^^^^^^^^^^^^^^^^^^

The delay-locked loop and the RLS engine work before the rotator, so they get

.. math::

   rd = \mathrm{sat}_{14} \left\lfloor \frac{r\, (c - j s) + 2^{10} (1 + j)}{2^{11}} \right\rfloor

with the cosine and sine that rotated the sample's own estimate, delayed four
cycles. Two 14 x 12 multipliers work as in the rotator. ``nco_rd`` leaves
``RD_SLOTS`` = 2 slots after the residual register, with the sample's valid
and ``ok`` bits.

The unit has six multipliers. Synthesis at ss_100C_1v60 gives about 7,300
cells, 1,280 of them flip-flops (456 in the received-sample delay line at
``RX_SLOTS`` = 20), and 0.073 mm\ :sup:`2` before scan insertion.

Verification
^^^^^^^^^^^^

``tests/unit/nco/run_nco.py`` builds the RTL in the simulator at ``RX_SLOTS``
of 6 and 20 and compares it with the model on every output in every cycle:
open-loop rotation, carrier lock to a 10 kHz offset (where it also checks that
the residual falls to the noise and the integrator to within 5% of the
offset), random gains with the enables toggled, saturation corners, sparse
valid and muted samples, and a reset in traffic. It then builds a copy of the
RTL whose loop is four cycles longer and checks that the loop assertion fires.
Run it from the repository root::

    python3 tests/unit/nco/run_nco.py

It takes about 40 s and ends with a line ``N passed, M failed``.
