# Shaper, interpolator and DLL model

import math

SHP_SLOTS = 9
BACK_SLOTS = 13

SPAN = 16
ROLLOFF = 0.2
TAP_PEAK = 1008
TAP_SHIFT = 9

SAMPLE_BITS = 14
MU_BITS = 12
SIXTH = 174763
SLOPE_SHIFT = 7
BLEND_BITS = 4

POS_BITS = 32
INTEG_BITS = 28
PEND_BITS = 32
TED_SCALE = 17

# Slots from a sample's own slot to the farrow input, and from there to shp_x
FRONT_SLOTS = 4
FARROW_SLOTS = SHP_SLOTS - FRONT_SLOTS


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rrc(rolloff, time):
    if abs(time) < 1e-12:
        return 1 - rolloff + 4 * rolloff / math.pi
    if abs(abs(4 * rolloff * time) - 1) < 1e-9:
        return rolloff / math.sqrt(2) * (
            (1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
            + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
    return (math.sin(math.pi * time * (1 - rolloff))
            + 4 * rolloff * time * math.cos(math.pi * time * (1 + rolloff))) / (
        math.pi * time * (1 - (4 * rolloff * time) ** 2))


def shaper_taps():
    """Quantized taps h[0..31], two samples a symbol, peak scaled to TAP_PEAK."""
    count = 2 * SPAN
    times = [(j - (count - 1) / 2) / 2 for j in range(count)]
    ideal = [rrc(ROLLOFF, t) for t in times]
    peak = max(ideal)
    return [int(round(value / peak * TAP_PEAK)) for value in ideal]


def csd(value):
    """Canonical signed digits of an integer as (position, sign) pairs, lowest first."""
    digits = []
    position = 0
    while value != 0:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((position, digit))
            value -= digit
        value >>= 1
        position += 1
    return digits


def csd_masks(value):
    plus = 0
    minus = 0
    for position, digit in csd(value):
        if digit > 0:
            plus |= 1 << position
        else:
            minus |= 1 << position
    return plus, minus


TAPS = shaper_taps()
PHASE_TAPS = (TAPS[0::2], TAPS[1::2])


def fir_pair(span):
    """Both shaper samples of one span: (even, odd), each an (I, Q) pair."""
    pair = []
    for taps in PHASE_TAPS:
        total_i = 0
        total_q = 0
        for tap, (point_i, point_q) in zip(taps, span):
            total_i += tap * point_i
            total_q += tap * point_q
        half = 1 << (TAP_SHIFT - 1)
        pair.append(((total_i + half) >> TAP_SHIFT, (total_q + half) >> TAP_SHIFT))
    return pair[0], pair[1]


def mu_sixth(mu):
    """mu / 6 in units of 2^-16 sample, rounded."""
    return (mu * SIXTH + (1 << 15)) >> 16


def farrow(points, mu, sixth):
    """Cubic Lagrange value between points[1] and points[2] at mu / 2^12."""
    early, here, after, late = points
    step = late - early
    fall = here - after
    gap = early - after
    cubic = step + 3 * fall
    square = 3 * gap - 6 * fall
    linear = -step - 3 * gap - 3 * fall
    half = 1 << (MU_BITS - 1)
    square = square + ((mu * cubic + half) >> MU_BITS)
    linear = linear + ((mu * square + half) >> MU_BITS)
    value = here + ((sixth * linear + (1 << 15)) >> 16)
    return signed(value, SAMPLE_BITS)


def farrow_slope(points, mu):
    """Slope at the sample, blended from the central differences at points[1] and points[2]."""
    early, here, after, late = points
    centre = after - early
    next_centre = late - here
    weight = mu >> (MU_BITS - BLEND_BITS)
    blend = centre + (((next_centre - centre) * weight + (1 << (BLEND_BITS - 1))) >> BLEND_BITS)
    return blend >> SLOPE_SHIFT


def quadrant(weight):
    """Quarter turn nearest to the phase of a complex Q2.15 weight."""
    real = signed(weight, 18)
    imag = signed(weight >> 18, 18)
    if abs(real) >= abs(imag):
        return 0 if real >= 0 else 2
    return 1 if imag > 0 else 3


def detector(rd, slope, turn):
    """Re(rd * conj(slope * j^turn)), from the two rail products."""
    rd_i = signed(rd, 14)
    rd_q = signed(rd >> 14, 14)
    first = rd_i * (slope[1] if turn & 1 else slope[0])
    second = rd_q * (slope[0] if turn & 1 else slope[1])
    if turn in (1, 2):
        first = -first
    if turn in (2, 3):
        second = -second
    return first + second


def constellation_point(table, index):
    word = (table >> (24 * index)) & 0xFFFFFF
    return signed(word, 12), signed(word >> 12, 12)


class TpccShaper:
    def __init__(self, back_slots=BACK_SLOTS):
        self.back_slots = back_slots
        self.reset()

    def reset(self):
        # Enable and sample position
        self.enabled = 0
        self.count_odd = 0
        self.position_odd = 0
        self.fresh = 0

        # DLL state
        self.mu = 0
        self.steps = 0
        self.integ = 0
        self.pend = 0
        self.advance = 0
        self.ted = [(0, 0), (0, 0)]
        self.turn = 0
        self.delta = (0, 0, 0)

        # Take and span, newest first
        self.take = 0
        self.span = [(0, 0)] * SPAN
        self.span_ok = [0] * SPAN
        self.span_new = 0
        self.pair = ((0, 0), (0, 0), 0, 0)

        # Shaper history, newest first: z[2m+1], z[2m], z[2m-1], z[2m-2], z[2m-3]
        self.history = [(0, 0)] * 5
        self.history_ok = [0, 0, 0]

        # Sample pipelines
        self.control = [(0, 0, 0, 0)] * FRONT_SLOTS
        self.result = [(0, 0, (0, 0))] * (FARROW_SLOTS - 1)
        self.slopes = [(0, 0, (0, 0))] * (self.back_slots + FARROW_SLOTS)

        # Outputs
        self.shp_x = 0
        self.shp_x_valid = 0
        self.shp_x_ok = 0
        self.sts_dll_step = 0

    def outputs(self):
        return {
            "shp_sym_take": self.take,
            "shp_x": self.shp_x,
            "shp_x_valid": self.shp_x_valid,
            "shp_x_ok": self.shp_x_ok,
            "sts_dll_pos": ((self.steps & 0xFFFF) << 16) | (self.mu >> 16),
            "sts_dll_step": self.sts_dll_step,
        }

    def tick(self, inputs):
        if inputs["slot_ph"] & 1:
            self.slot_edge(inputs)
        else:
            self.middle_edge(inputs)

    def middle_edge(self, inputs):
        # Take the pending correction and the rate for this slot's sample, only
        # while the span is full so that a muted reference never coasts away
        consume = ((inputs["smp_valid"] & 1) and self.enabled and (inputs["cfg_dll_en"] & 1)
                   and all(self.span_ok))
        self.advance = self.pend + self.integ if consume else 0
        if consume:
            self.pend = 0

        # Scale the detector output by the loop gains
        error = self.ted[1][1]
        scaled = error << TED_SCALE
        self.delta = (self.ted[1][0],
                      clamp(scaled >> (inputs["cfg_dll_kp"] & 31), PEND_BITS),
                      clamp(scaled >> (inputs["cfg_dll_ki"] & 31), INTEG_BITS))

        self.sts_dll_step = 0

    def slot_edge(self, inputs):
        enable = inputs["cfg_enable"] & 1
        smp_valid = inputs["smp_valid"] & 1
        dll_en = inputs["cfg_dll_en"] & 1

        # Output register
        valid, ok, value = self.result[-1]
        ok = ok and enable
        shp_x_valid = valid
        shp_x_ok = 1 if ok else 0
        if ok:
            shp_x = ((value[1] & 0x3FFF) << 14) | (value[0] & 0x3FFF)
        else:
            shp_x = 0

        # Interpolate the sample now at the farrow input
        valid, ok_en, odd, mu = self.control[-1]
        history = self.history
        if odd:
            points = (history[3], history[2], history[1], history[0])
            ok = ok_en and self.history_ok[0] and self.history_ok[1]
        else:
            points = (history[4], history[3], history[2], history[1])
            ok = ok_en and all(self.history_ok)
        ok = 1 if (ok and enable) else 0
        sixth = mu_sixth(mu)
        value = tuple(farrow([point[rail] for point in points], mu, sixth) for rail in (0, 1))
        slope = tuple(farrow_slope([point[rail] for point in points], mu) for rail in (0, 1))
        result = [(valid, ok, value)] + [
            (entry_valid, entry_ok and enable, entry_value)
            for entry_valid, entry_ok, entry_value in self.result[:-1]]
        slopes = [(valid, ok, slope)] + [
            (entry_valid, entry_ok and enable, entry_slope)
            for entry_valid, entry_ok, entry_slope in self.slopes[:-1]]

        # Timing error detector against the slope stored for this residual
        head_valid, head_ok, head_slope = self.slopes[-1]
        rd_valid = inputs["nco_rd_valid"] & 1
        error = detector(inputs["nco_rd"], head_slope, self.turn)
        qualified = 1 if (rd_valid and (inputs["nco_rd_ok"] & 1) and head_ok) else 0
        ted = [(qualified, error), self.ted[0]]

        # Apply the scaled error to the loop
        pend = self.pend
        integ = self.integ
        applied, step_p, step_i = self.delta
        if applied and dll_en and enable:
            pend = clamp(pend + step_p, PEND_BITS)
            integ = clamp(integ + step_i, INTEG_BITS)

        # Shift a finished shaper pair into the history
        history = self.history
        history_ok = self.history_ok
        zeven, zodd, pair_new, pair_ok = self.pair
        if pair_new:
            history = [zodd, zeven] + history[:3]
            history_ok = [pair_ok] + history_ok[:2]
        if not enable:
            history_ok = [0, 0, 0]

        # Shape the span of this slot
        span_ok = all(self.span_ok)
        if self.span_new:
            zeven, zodd = fir_pair(self.span)
        pair = (zeven, zodd, self.span_new, 1 if (span_ok and enable) else 0)

        # Shift the taken symbol into the span
        span = self.span
        span_ok_bits = self.span_ok
        span_new = self.take
        if self.take:
            symbol_ok = inputs["win_sym_ok"] & 1
            if symbol_ok:
                point = constellation_point(inputs["cfg_const"], inputs["win_sym"] & 15)
            else:
                point = (0, 0)
            span = [point] + span[:-1]
            span_ok_bits = [symbol_ok] + span_ok_bits[:-1]
        if not enable:
            span_ok_bits = [0] * SPAN

        # Advance the position for this slot's sample
        sample = smp_valid and self.enabled and enable
        mu = self.mu
        steps = self.steps
        position_odd = self.position_odd
        fresh = self.fresh
        take = 0
        step = 0
        if sample:
            total = self.mu + self.advance
            if total >= 1 << POS_BITS:
                step = 1
            elif total < 0:
                step = -1
            mu = total & ((1 << POS_BITS) - 1)
            steps = (steps + step) & 0xFFFF
            increment = 1 + step
            if fresh or (position_odd and increment > 0) or (not position_odd and increment == 2):
                take = 1
            position_odd ^= increment & 1
            fresh = 0
        entry = (smp_valid, 1 if sample else 0, position_odd, mu >> (POS_BITS - MU_BITS))
        control = [entry] + self.control[:-1]
        control = [(v, o and enable, p, m) for v, o, p, m in control]

        # Restart on enable and hold everything while disabled
        count_odd = self.count_odd ^ smp_valid
        if enable and not self.enabled:
            position_odd = 1 - count_odd
            fresh = 1
        if not enable:
            mu = 0
            steps = 0
            pend = 0
            integ = 0
            take = 0
            step = 0

        # Follow the phase of the linear weight
        turn = quadrant(inputs.get("rls_w_lin", 1 << 15))

        # Commit
        self.turn = turn
        self.shp_x = shp_x
        self.shp_x_valid = shp_x_valid
        self.shp_x_ok = shp_x_ok
        self.result = result
        self.slopes = slopes
        self.ted = ted
        self.pend = pend
        self.integ = integ
        self.history = history
        self.history_ok = history_ok
        self.pair = pair
        self.span = span
        self.span_ok = span_ok_bits
        self.span_new = span_new
        self.mu = mu
        self.steps = steps
        self.position_odd = position_odd
        self.fresh = fresh
        self.take = take
        self.sts_dll_step = 1 if step else 0
        self.control = control
        self.count_odd = count_odd
        self.enabled = enable
