Tanganyika-PCC reference model
==============================

The reference model is a bit-true, cycle-based Python model of ``tpcc``. Every
unit has its own model class in ``model/``, with the ports of its RTL module,
and ``model/tpcc.py`` wires the classes together as ``rtl/tpcc.sv`` wires the
units. The model gives the expected outputs of every testbench vector case and
measures how deeply the block cancels its own carrier on a simulated satellite
link.

Structure
---------

Each unit class has two methods. ``outputs()`` returns the unit's output ports
as they stand during the current cycle, and ``tick(inputs)`` takes every input
port of that cycle and advances the unit by one rising edge of ``clk``. All
values are integers. Because every unit output is a register, the top calls
``outputs()`` on every unit, builds the input of each unit from them, and then
calls ``tick()`` on every unit, once a cycle.

.. list-table::
   :header-rows: 1

   * - Instance
     - RTL module
     - Model
   * - ``u_win``
     - ``tpcc_symwin``
     - ``model/symwin.py``, ``TpccSymwin``
   * - ``u_shp``
     - ``tpcc_shaper``
     - ``model/shaper.py``, ``TpccShaper``
   * - ``u_mpk``
     - ``tpcc_mpk``
     - ``model/mpk.py``, ``TpccMpk``
   * - ``u_nco``
     - ``tpcc_nco``
     - ``model/nco.py``, ``TpccNco``
   * - ``u_rls``
     - ``tpcc_rls``
     - ``model/rls.py``, ``TpccRls``
   * - top
     - ``tpcc``
     - ``model/tpcc.py``, ``Tpcc``

The top class holds what ``tpcc`` holds outside the units: the slot phase,
``rx_tready`` in phase 0, and the two registers that present a sample accepted
in phase 0 of slot ``s`` as ``smp_valid`` and ``smp_data`` during slot
``s + 1``. It passes the linear weight (term 0 of ``sts_weights``) to the
shaper as ``rls_w_lin``. It takes the unit latencies from the unit models and
derives ``RX_SLOTS``, ``BACK_SLOTS``, ``RD_LAG``, ``W2R_SLOTS`` and the
shortest RLS interval from them, as the top level does.

The register ring is not modelled. ``Tpcc.write()`` applies a register write
to the ``cfg_*`` values in one cycle, with the clamping of ``RLS_INTERVAL``
and ``RLS_LAMBDA`` and the one-cycle pulses of ``CMD``, which is what the core
side of the register file does once a write has crossed. A vector case starts
from the reset state, applies its writes in order, four cycles apart, and then
idles for at least 64 cycles before cycle 0. No unit changes state while no
sample or beat arrives, so the idle time does not change any output. The
model resets ``CAR_GAIN`` and ``DLL_GAIN`` to the values of A0 and B0. Every
vector case writes both registers, so the cases hold for A1 as well.

The model checks compare these numbers and the ports of every unit instance
with ``rtl/tpcc.sv``, so a change on either side shows up there.

Running the model
-----------------

Run every command from the repository root. None needs more than NumPy.

.. list-table::
   :header-rows: 1

   * - Command
     - Purpose
     - Time
   * - ``python3 model/run_link.py``
     - Simulates 200,000 samples of the link and prints the cancellation depth
     - about 45 s
   * - ``python3 model/gen_vectors.py [CASE ...]``
     - Writes the vector cases in ``tests/cases/``
     - about 60 s for all
   * - ``python3 tests/model/run_model_checks.py``
     - Checks the model and the committed vectors
     - about 15 s

``run_link.py`` takes block settings as ``--set KEY=VALUE`` (the keys of
``SETTINGS`` in ``model/link.py``) and link parameters as ``--link
KEY=VALUE`` (the fields of ``LinkConfig``). ``--offset`` moves the link's
delay away from the aligned value, in samples, ``--dll-from`` and
``--rls-from`` set ``CTRL.DLL_EN`` or ``CTRL.RLS_EN`` only at the given
sample, ``--nterms`` sets the number of basis terms (6 by default, as in
``tpcc``), and ``--fit`` also prints the least-squares floor described below.

Link settings
-------------

``model/link.py`` builds the received samples in double precision and rounds
them to 12 bits at the end.

.. list-table::
   :header-rows: 1

   * - Item
     - Default
   * - Own carrier
     - 16APSK (4+12 rings, ring ratio 2.85), QPSK or 8PSK, random symbols
   * - Pulse shape
     - Root-raised cosine, roll-off 0.2, 32 symbols long, built at 16 points a
       symbol and interpolated to each sample time
   * - Transponder
     - Saleh amplitude and phase curves at 8 dB input back-off, then a memory
       tap of 0.06 at 0.9 rad one sample later
   * - Delay
     - ``2 DELAY + ALIGNMENT`` samples plus an offset, with an optional linear
       drift and sinusoidal wander
   * - Carrier
     - 10 kHz at 37.5 Msample/s, start phase 0.7 rad, optional phase step
   * - Own-carrier level
     - 360 LSB rms
   * - Distant carrier
     - QPSK, independent symbols, -6 dB against the own carrier, 4 kHz below,
       13.37 samples later
   * - Noise
     - White, 25 dB below the own carrier

``ALIGNMENT`` (17.5 samples) is the lag at which the shaper's reference meets
the received own carrier with the DLL fraction at zero. It is the shaper's
group delay of 15.5 samples plus the two samples by which the interpolator
looks back. The model checks confirm it by correlating ``shp_x`` with the
link's waveform.

The link also chooses the constellation registers. The points are scaled so
that the reference ``x`` has an rms of 360 LSB (``REFERENCE_RMS``), the level
for which the basis terms have about equal power and none saturates. With the
shaper's gain of 2.10 this puts the outer 16APSK ring at a radius of 194 LSB and
the PSK points at 171 LSB, so only the lower nine bits of each ``CONST`` field
are used.

Default register values
-----------------------

These values were chosen on the link above. The vector cases use them unless a
case says otherwise. The values of ``CAR_GAIN`` and ``DLL_GAIN`` are also
A1's reset values, while A0 and B0 reset to lower gains (the *Tanganyika-PCC
interface* document, section Registers).

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Setting
   * - ``CAR_GAIN``
     - 0x130A
     - ``KP`` = 10, ``KI`` = 19
   * - ``DLL_GAIN``
     - 0x1205
     - ``KP`` = 5, ``KI`` = 18
   * - ``RLS_INTERVAL``
     - the minimum
     - one update every 77 samples at ``NTERMS`` = 6
   * - ``RLS_LAMBDA``
     - 11
     - forgetting factor 1 - 2\ :sup:`-11`
   * - ``RLS_PINIT``
     - 4
     - P starts at 2\ :sup:`-16` per square LSB of the basis, from the
       ``P_RESET`` that the link writes before the enable
   * - ``CAR_FREQ``
     - the expected offset
     - the vector cases program it 187.5 Hz away from the link's offset

The carrier loop is narrow on purpose. The distant carrier enters the phase
through the loop bandwidth, and with ``CAR_GAIN`` at its A0 and B0 reset value
(``KP`` = 6, ``KI`` = 12) the depth of the default run drops from 21.6 dB to
18.2 dB.
``RLS_PINIT`` = 4 keeps the first updates from giving the high-order terms
large weights, which otherwise show up as errors of up to 2,000 LSB at the
peaks of the reference. The drift cases, where the delay moves by 2e-4 sample
a sample, use ``DLL_GAIN.KP`` = 4 to keep the tracking error small.

Cancellation depth
------------------

The depth is the own-carrier power in the composite over the power of what the
canceller leaves of it, which is the cancelled output less the distant carrier
and the noise. Every run below has 200,000 samples and is measured over the
last 50,000. Each cell gives the depth and, after the slash, the least-squares
floor. The column of ``NTERMS`` = 6, the value of ``tpcc``, comes from
``model/run_link.py`` at commit ``4e15331``. The columns of 8 and 10 terms
come from the same options with ``--nterms 8`` or ``--nterms 10`` added, at
commit ``b5d4342``. Nothing under ``model/`` changed between the two commits.

.. list-table:: Depth / least-squares floor (dB)
   :header-rows: 1

   * - Run
     - Options of ``model/run_link.py``
     - ``NTERMS`` = 6
     - 8
     - 10
   * - Every loop on, link 0.3 sample late
     - none, or ``--fit``
     - 21.6 / 23.2
     - 18.4 / 19.3
     - 17.2 / 18.2
   * - Every loop on, link 0.3 sample early
     - ``--fit --offset -0.3``
     - 26.2 / 31.4
     - 15.6 / 18.9
     - 14.5 / 18.4
   * - Every loop on, link on time
     - ``--fit --offset 0``
     - 25.5 / 30.1
     - 15.8 / 17.2
     - 17.5 / 20.2
   * - DLL switched on at sample 20,000, link 0.3 sample late
     - ``--fit --dll-from 20000``
     - 21.4 / 22.8
     - 19.4 / 20.7
     - 17.8 / 19.2
   * - DLL switched on at sample 20,000, link on time
     - ``--fit --offset 0 --dll-from 20000``
     - 26.6 / 34.6
     - 24.6 / 28.0
     - 21.6 / 24.0
   * - DLL off, link on time
     - ``--fit --offset 0 --set dll_en=0``
     - 27.0 / 37.1
     - 26.7 / 39.3
     - 26.0 / 39.5
   * - RLS alone, link on time, no carrier offset
     - ``--fit --offset 0 --set dll_en=0 car_en=0 car_freq_error=0 --link frequency=0``
     - 31.2 / 37.1
     - 30.7 / 39.3
     - 30.6 / 39.5
   * - ``CAR_GAIN`` at its A0 and B0 reset value, link 0.3 sample late
     - ``--fit --set car_kp=6 car_ki=12``
     - 18.2 / 24.2
     - 16.1 / 19.0
     - 16.1 / 21.7

``--fit`` only adds the floor, so the default run and ``--fit`` give the same
depth. The least-squares floor fits one set of weights to the basis vectors
that the kernel saw over the same samples, so it shows what the reference
allowed.

On this link 8 and 10 terms cancel less than 6 in every row of the table,
although their floors with the DLL off are higher, because the basis holds
more terms. The DLL makes most of the difference. In the default run
``DLL_POS`` ends at +0.12 sample at 8 terms and at +0.27 sample at 10, which
is away from the late link, while at 6 terms it ends on the link's side. With
the link on time it ends at +0.53 and at +0.70 sample. At the reset gains of
A0 and B0 (the options under Depth at each stepping's reset gains) 8 terms
give 14.8 dB (floor 17.4 dB). At 10 terms the DLL runs away to +185.8 samples
and the depth falls to 0.0 dB over the measured quarter. ``--fit`` then stops
with an error, because no ok sample is left to fit.

With every loop on, the depth reaches the 25 dB that the block aims for when
the link is on time or 0.3 sample early. With the link 0.3 sample late, the
default run, it stops at 21.6 dB. The DLL sets that limit. In the default run
it takes up only about 0.15 of the 0.3 sample (``DLL_POS`` 0xFFFFD8B9 at the
end), against 0.24 of 0.3 with the link early. The memory tap of the kernel
can model part of a timing error, so once the RLS engine has fitted the kernel
to a reference that is off by a fraction of a sample, the residual holds
little timing error and the DLL has almost no restoring force. The floor shows
the cost, 23.2 dB with the reference where the DLL left it against 30 to 31 dB
with the link on time or early. Switching the DLL on at sample 20,000 helps
only when the link is already on time (26.6 against 25.5 dB), because the DLL
then has nothing to pull. With the link late it gives 21.4 dB.

The cubic interpolator also limits a link that falls between sample instants.
At two samples a symbol it leaves the reference 28.5 dB below its own power at
half a sample, 30 dB at 0.3 and 36 dB at 0.1 of a sample (the model checks
print these figures). The memory tap takes up part of that error.

Without the DLL, the RLS engine is the limit. It captures one sample in every
``RLS_INTERVAL``, about 2,600 samples in the whole run, and each captured
residual carries the distant carrier and the noise. Its weights keep an
estimation error of about ``NTERMS`` over the number of captures within the
forgetting memory, times the power of the distant carrier, which gives the
31.2 dB of the RLS-alone row. The carrier loop's phase jitter costs 4 dB more.
The floor of 37.1 dB is set by the basis: the shaper's span of 16 symbols
against the link's 32, the 12-bit rounding and the terms left out at six
terms, as the higher floors at 8 and 10 terms show.

The shaper turns its timing detector by the quarter turn nearest to the
phase of the linear weight, so the detector keeps its sign at any phase of
the link's carrier at enable. Without the quarter turn the DLL ran away
whenever that phase was more than about 1 rad from zero. The detector gain
still falls to as little as 0.71 of its full value with that phase, and the
depth changes with it. The table below repeats the default run with the
carrier's start phase turned by quarter turns (``--fit --link phase=P``,
with ``--nterms`` for 8 and 10 terms, at commit ``b5d4342``) and gives
``DLL_POS`` at the end in samples.

.. list-table:: Depth and final DLL position against the carrier's start phase
   :header-rows: 1

   * - ``P`` (rad)
     - ``NTERMS`` = 6
     - 8
     - 10
   * - 0.7, the default run
     - 21.6 dB, -0.15
     - 18.4 dB, +0.12
     - 17.2 dB, +0.27
   * - 2.2708
     - 20.5 dB, -0.05
     - 16.7 dB, +0.29
     - 16.0 dB, +0.30
   * - 3.8416
     - 20.1 dB, -0.01
     - 21.3 dB, -0.35
     - 22.4 dB, -0.20
   * - 5.4124
     - 25.2 dB, -0.28
     - 22.2 dB, -0.22
     - 25.1 dB, -0.31

At six terms the DLL ends on the side of the late link at each of the four
phases, but takes up between 0.01 and 0.28 of the 0.3 sample, so the depth
spans 20.1 to 25.2 dB. At 8 and 10 terms it ends on the wrong side at two of
the four phases. Two other draws of the link at six terms and the default
phase (``--fit --link seed=2`` and ``seed=3``) give 25.6 and 24.4 dB. A depth
figure of this document therefore holds for its own draw and phase only.

Short runs reach less. A run of 30,000 samples (``--fit --samples 30000``)
gives 20.0 dB over its last 7,500 samples.

Depth at each stepping's reset gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A modem whose software starts the link before it writes ``CAR_GAIN`` and
``DLL_GAIN`` runs both loops at the reset values of its stepping. A1 resets
to the default register values, so its row is the default run. Both rows are
the default link, 0.3 sample late, measured as above with
``model/run_link.py`` at commit ``47a7eec``.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Options of ``model/run_link.py``
     - Depth
     - Least-squares floor
   * - A0, B0
     - ``--fit --set car_kp=6 car_ki=12 dll_kp=8 dll_ki=14``
     - 18.0 dB
     - 23.4 dB
   * - A1
     - ``--fit``
     - 21.6 dB
     - 23.2 dB

At A0's and B0's reset values the run ends 3.6 dB shallower. Most of that
comes from the carrier loop, because ``CAR_GAIN`` alone at its A0 and B0 reset
value gives 18.2 dB (the last row of the table above).
