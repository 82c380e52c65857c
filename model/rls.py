# RLS engine model

import sys

# Register widths
RD_BITS = 14
Q_BITS = 28
PI_BITS = 24
SR_BITS = 24
A_BITS = 28
ACC_BITS = 60
W_FRAC = 4
W_BITS = 18 + W_FRAC

# Fraction bits and rounding shifts
Q_TOP = Q_BITS - 2
PI_SHIFT = 6
S_SHIFT = 4
C_FRAC = 22
R_FRAC = 22
L_FRAC = 22
D_BITS = 24
G_SHIFT = 18
K_SHIFT = 23
N_MAX = 3

# P is c Q 2^-pexp in units of (phi LSB)^-2. A reset gives Q = 2^P_ONE I with pexp = P_UNIT + D,
# so P = 2^(P_ONE - D) counted in units of 2^-P_UNIT.
P_ONE = Q_TOP
P_UNIT = 38
PEXP_BITS = 8

# Forgetting factor limits
L_MIN = 4
L_MAX = 12

# Largest shift of the rounding stage
SHIFT_LIMIT = 59


# Microcode schedule, in engine cycles counted from the first micro-instruction
def commit_cycle(nterms):
    tri = nterms * (nterms + 1) // 2
    return nterms * nterms + 3 * nterms + tri + 51


def guard_cycle(nterms):
    return nterms * nterms + nterms + 16


def engine_slots(nterms):
    return (commit_cycle(nterms) + 5) // 2


def min_interval(nterms, w2r_slots):
    return engine_slots(nterms) + w2r_slots + 1


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp_lambda(code):
    return min(max(code, L_MIN), L_MAX)


def lambda_inverse(shift):
    """1/lambda with L_FRAC fraction bits, built from shifts: sum of 2^(L_FRAC - k*L)."""
    total = 0
    position = L_FRAC
    while position >= 0:
        total += 1 << position
        position -= shift
    return total


def msb(value):
    return value.bit_length() - 1


class RlsCore:
    """Integer state of P, the scale factor and the weights, and one update."""

    def __init__(self, nterms):
        self.nterms = nterms
        self.reset_p(0)
        self.weights = [(0, 0)] * nterms

    def reset_p(self, pinit):
        n = self.nterms
        self.diag = [1 << P_ONE] * n
        self.upper = [[(0, 0)] * n for _ in range(n)]
        self.scale = 1 << C_FRAC
        self.pexp = P_UNIT + pinit

    def clear_weights(self):
        self.weights = [(0, 0)] * self.nterms

    def entry(self, row, col):
        if row == col:
            return (self.diag[row], 0)
        if row < col:
            return self.upper[row][col]
        real, imag = self.upper[col][row]
        return (real, -imag)

    def update(self, phi, residual, lam_shift):
        """Run one update. Returns 'guard' or 'done'; on 'guard' nothing is changed."""
        n = self.nterms

        # Block exponent of the basis vector
        spread = 0
        for f_re, f_im in phi:
            spread |= (f_re ^ (f_re >> 15)) | (f_im ^ (f_im >> 15))
        top = max(msb(spread & 0x7FFF), 0)
        pi_shift = PI_SHIFT + top
        s_shift = S_SHIFT + top

        # Gain numerator pi = P conj(phi)
        guard = any(value <= 0 for value in self.diag)
        pi = []
        for row in range(n):
            acc_re = 0
            acc_im = 0
            for col in range(n):
                a_re, a_im = self.entry(row, col)
                b_re, b_im = phi[col][0], -phi[col][1]
                acc_re += a_re * b_re - a_im * b_im
                acc_im += a_re * b_im + a_im * b_re
            pi.append((sat(rnd(acc_re, pi_shift), PI_BITS), sat(rnd(acc_im, pi_shift), PI_BITS)))
        largest = max(self.diag)

        # Quadratic form and denominator
        quad = sum(p_re * f_re - p_im * f_im for (p_re, p_im), (f_re, f_im) in zip(pi, phi))
        quad_r = sat(rnd(quad, s_shift), SR_BITS)
        xd = self.pexp + C_FRAC - pi_shift - s_shift
        if guard or xd < lam_shift or xd > ACC_BITS - 3:
            return "guard"
        denom = self.scale * quad_r + (1 << xd) - (1 << (xd - lam_shift))
        if denom <= 0:
            return "guard"

        # Normalize and invert the denominator; the normalizing shift is a right shift only
        exponent = msb(denom)
        if exponent < D_BITS - 1:
            return "guard"
        divisor = denom >> (exponent - D_BITS + 1)
        recip = (1 << (D_BITS - 1 + R_FRAC)) // divisor

        # Gain vector k = pi / d with the scale factor folded in
        gain_scale = sat(rnd(self.scale * recip, G_SHIFT), A_BITS)
        gain = [(sat(rnd(p_re * gain_scale, K_SHIFT), A_BITS), sat(rnd(p_im * gain_scale, K_SHIFT), A_BITS))
                for p_re, p_im in pi]
        # Weights w += k e
        shift_w = exponent + R_FRAC + s_shift - K_SHIFT - G_SHIFT - 15 - W_FRAC
        lift = min(max(Q_TOP - msb(largest), 0), N_MAX)
        shift_q = exponent + R_FRAC + s_shift - K_SHIFT - G_SHIFT - pi_shift - lift
        if not (0 <= shift_w <= SHIFT_LIMIT and 0 <= shift_q <= SHIFT_LIMIT):
            return "guard"
        e_re, e_im = residual
        new_weights = []
        for (w_re, w_im), (k_re, k_im) in zip(self.weights, gain):
            d_re = rnd(k_re * e_re - k_im * e_im, shift_w)
            d_im = rnd(k_re * e_im + k_im * e_re, shift_w)
            new_weights.append((sat(w_re + d_re, W_BITS), sat(w_im + d_im, W_BITS)))

        # P update, with Q lifted by n bits
        for row in range(n):
            k_re, k_im = gain[row]
            p_re, p_im = pi[row]
            delta = rnd(k_re * p_re + k_im * p_im, shift_q)
            self.diag[row] = sat((self.diag[row] << lift) - delta, Q_BITS)
            for col in range(row + 1, n):
                p_re, p_im = pi[col]
                d_re = rnd(k_re * p_re + k_im * p_im, shift_q)
                d_im = rnd(k_im * p_re - k_re * p_im, shift_q)
                old_re, old_im = self.upper[row][col]
                self.upper[row][col] = (sat((old_re << lift) - d_re, Q_BITS), sat((old_im << lift) - d_im, Q_BITS))
        self.weights = new_weights

        # Scale factor c / lambda
        scale = rnd(self.scale * lambda_inverse(lam_shift), L_FRAC)
        pexp = self.pexp + lift
        if scale >= 1 << (C_FRAC + 1):
            scale = (scale + 1) >> 1
            pexp -= 1
        self.scale = scale
        self.pexp = min(max(pexp, 0), (1 << PEXP_BITS) - 1)
        return "done"

    def shadow(self):
        return [(w_re >> W_FRAC, w_im >> W_FRAC) for w_re, w_im in self.weights]


def unpack_phi(word, nterms):
    return [(signed(word >> (32 * j), 16), signed(word >> (32 * j + 16), 16)) for j in range(nterms)]


def unpack_rd(word):
    return (signed(word, RD_BITS), signed(word >> RD_BITS, RD_BITS))


def pack_weights(weights):
    word = 0
    for j, (w_re, w_im) in enumerate(weights):
        word |= (w_re & 0x3FFFF) << (36 * j)
        word |= (w_im & 0x3FFFF) << (36 * j + 18)
    return word


class TpccRls:
    """Cycle model of tpcc_rls."""

    def __init__(self, nterms=8, rd_lag=4, w2r_slots=11):
        if nterms not in (6, 8, 10):
            raise ValueError("NTERMS must be 6, 8 or 10")
        self.nterms = nterms
        self.rd_lag = rd_lag
        self.w2r_slots = w2r_slots
        self.commit_cycle = commit_cycle(nterms)
        self.guard_cycle = guard_cycle(nterms)
        self.eng_slots = engine_slots(nterms)
        self.min_interval = min_interval(nterms, w2r_slots)
        self.core = RlsCore(nterms)

        self.count = 0
        self.waiting = 0
        self.wait_slots = 0
        self.busy = 0
        self.step = 0
        self.phi = [(0, 0)] * nterms
        self.result = None
        self.pending = 0
        self.armed = 0

        self.shadow_word = 0
        self.load = 0
        self.guard_pulse = 0
        self.updates = 0

    def outputs(self):
        return {
            "rls_w": self.shadow_word,
            "rls_w_load": self.load,
            "sts_weights": self.shadow_word,
            "sts_rls_count": self.updates,
            "sts_pguard": self.guard_pulse,
        }

    def tick(self, inputs):
        slot_end = inputs["slot_ph"] & 1
        running = inputs["cfg_enable"] and inputs["cfg_rls_en"]
        interval = max(inputs["cfg_rls_interval"] & 0xFFFF, self.min_interval)
        pinit = inputs["cfg_rls_pinit"] & 0xF

        guard_pulse = 0

        # Shadow bank loads at a slot edge, and the strobe follows in phase 1 of that slot
        load = self.armed
        self.armed = 0
        if self.pending and slot_end:
            self.shadow_word = pack_weights(self.core.shadow())
            self.armed = 1
            self.pending = 0

        if inputs["cfg_p_reset"]:
            self.core.reset_p(pinit)
            self.core.clear_weights()
            self.count = 0
            self.waiting = 0
            self.busy = 0
            self.pending = 1
        else:
            # Outcome of the update in flight
            if self.busy:
                if self.step == self.guard_cycle and self.result == "guard":
                    self.core.reset_p(pinit)
                    guard_pulse = 1
                    self.busy = 0
                elif self.step == self.commit_cycle:
                    self.updates = (self.updates + 1) & 0xFFFFFFFF
                    self.pending = 1
                    self.busy = 0
                self.step += 1

            # Residual of the captured sample, RD_LAG slots after its basis vector
            if slot_end and self.waiting:
                if self.wait_slots > 1:
                    self.wait_slots -= 1
                else:
                    self.waiting = 0
                    if running and inputs["nco_rd_valid"] and inputs["nco_rd_ok"] and not self.busy:
                        residual = unpack_rd(inputs["nco_rd"])
                        lam_shift = clamp_lambda(inputs["cfg_rls_lambda"] & 0xF)
                        self.result = self.core.update(self.phi, residual, lam_shift)
                        self.busy = 1
                        self.step = 0
                if not running:
                    self.waiting = 0

            # Count ok samples and capture the basis vector
            if slot_end:
                if not running:
                    self.count = 0
                elif inputs["mpk_phi_valid"] and inputs["mpk_ok"]:
                    if self.count + 1 >= interval:
                        self.count = 0
                        if not self.waiting and not self.busy:
                            self.phi = unpack_phi(inputs["mpk_phi"], self.nterms)
                            self.waiting = 1
                            self.wait_slots = self.rd_lag
                    else:
                        self.count += 1

        self.load = load
        self.guard_pulse = guard_pulse


# Self-test: convergence on a memory polynomial

def link_basis(count, nterms, seed, rms=360.0):
    """Basis vectors of a 16APSK signal (RRC 0.2, two samples a symbol), built as tpcc_mpk builds them."""
    import numpy as np
    import mpk
    rng = np.random.default_rng(seed)
    inner = np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4)))
    outer = 2.7 * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))
    points = np.concatenate([inner, outer])
    symbols = points[rng.integers(0, 16, count // 2 + 40)]
    upsampled = np.zeros(2 * len(symbols), dtype=complex)
    upsampled[::2] = symbols
    taps = np.arange(-16, 17) / 2.0
    pulse = np.sinc(taps) * np.cos(0.2 * np.pi * taps) / (1 - (0.4 * taps) ** 2 + 1e-12)
    signal = np.convolve(upsampled, pulse, mode="same")[40:40 + count]
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    orders = nterms // 2
    rows = []
    previous = [(0, 0)] * orders
    for value in signal:
        x_i = int(np.clip(np.round(value.real), -8192, 8191))
        x_q = int(np.clip(np.round(value.imag), -8192, 8191))
        current = mpk.basis(x_i, x_q, orders)
        rows.append(current + previous)
        previous = current
    return rows


def run_convergence(nterms=8, lam_shift=8, updates=40, seed=1, noise=0.5, rms=360.0, pinit=0, stride=61):
    """Fixed-point engine against floating-point RLS, both fed the same samples."""
    import numpy as np
    rng = np.random.default_rng(seed + 7)
    rows = link_basis(updates * stride + 2000, nterms, seed, rms)
    matrix = np.array([[complex(a, b) for a, b in row] for row in rows])
    test = matrix[-1500:]
    true_w = np.zeros(nterms, dtype=complex)
    true_w[:3] = (0.9 + 0.1j, -0.2 + 0.05j, 0.05 - 0.02j)
    true_w[nterms // 2:nterms // 2 + 2] = (0.05 - 0.03j, -0.02 + 0.01j)
    reference = np.sqrt(np.mean(np.abs(test @ true_w) ** 2))

    core = RlsCore(nterms)
    core.reset_p(pinit)
    lam = 1 - 2.0 ** -lam_shift
    float_p = np.eye(nterms) * 2.0 ** (P_ONE - P_UNIT - pinit)
    float_w = np.zeros(nterms, dtype=complex)
    history = []
    for update in range(updates):
        row = matrix[stride * update + 5]
        wanted = row @ true_w + noise * (rng.standard_normal() + 1j * rng.standard_normal())

        fixed_w = np.array([complex(a, b) for a, b in core.shadow()]) / 2.0 ** 15
        residual = wanted - row @ fixed_w
        e_int = (int(np.clip(np.round(residual.real), -8192, 8191)),
                 int(np.clip(np.round(residual.imag), -8192, 8191)))
        outcome = core.update(rows[stride * update + 5], e_int, lam_shift)
        if outcome == "guard":
            core.reset_p(pinit)

        gain_num = float_p @ np.conj(row)
        gain = gain_num / (lam + row @ gain_num)
        float_w = float_w + gain * (wanted - row @ float_w)
        float_p = (float_p - np.outer(gain, row @ float_p)) / lam

        fixed_w = np.array([complex(a, b) for a, b in core.shadow()]) / 2.0 ** 15
        fixed_db = 20 * np.log10(np.sqrt(np.mean(np.abs(test @ (fixed_w - true_w)) ** 2)) / reference + 1e-12)
        float_db = 20 * np.log10(np.sqrt(np.mean(np.abs(test @ (float_w - true_w)) ** 2)) / reference + 1e-12)
        history.append((update + 1, outcome, fixed_db, float_db, np.linalg.norm(fixed_w - true_w)))
    return history, core


def self_test():
    passed = 0
    failed = 0
    for lam_shift in (4, 8, 12):
        print(f"NTERMS 8, L {lam_shift}: kernel error relative to the estimate, fixed / float")
        history, core = run_convergence(lam_shift=lam_shift, updates=40)
        for update, outcome, fixed_db, float_db, weight_error in history:
            if update in (5, 10, 20, 30, 40):
                print(f"  update {update:2d}: {fixed_db:6.1f} / {float_db:6.1f} dB, weight error {weight_error:.3f}")
        final = history[-1]
        ok = (final[2] < -35 and abs(final[2] - final[3]) < 2
              and all(item[1] == "done" for item in history))
        print(f"  {'pass' if ok else 'FAIL'}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    import os
    os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
    sys.exit(0 if self_test() else 1)
