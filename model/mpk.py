# Basis generator and kernel

MPK_SLOTS = 9
KERNEL_SLOTS = 3
KERNEL_STAGE = MPK_SLOTS - KERNEL_SLOTS

# Shift of |x|^2 into the 16-bit power a1, and of x * g into each term
POWER_SHIFT = 5
PRODUCT_SHIFT = 16
TERM_SHIFTS = (13, 10, 7, 4)

POWER_MAX = (1 << 16) - 1
MASK16 = 0xFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def powers(x_i, x_q):
    """Return the magnitude powers g1 to g4 of one reference sample."""
    a1 = min(round_shift(x_i * x_i + x_q * x_q, POWER_SHIFT), POWER_MAX)
    a2 = min(round_shift(a1 * a1, PRODUCT_SHIFT), POWER_MAX)
    a3 = min(round_shift(a2 * a1, PRODUCT_SHIFT), POWER_MAX)
    a4 = min(round_shift(a2 * a2, PRODUCT_SHIFT), POWER_MAX)
    return (a1, a2, a3, a4)


def basis(x_i, x_q, orders):
    """Return the memory-free terms x |x|^(k-1) of one sample, order 1 first."""
    gains = powers(x_i, x_q)
    terms = [(x_i, x_q)]
    for m in range(1, orders):
        shift = TERM_SHIFTS[m - 1]
        terms.append((saturate(round_shift(x_i * gains[m - 1], shift), 16),
                      saturate(round_shift(x_q * gains[m - 1], shift), 16)))
    return terms


class _Sample:
    __slots__ = ("valid", "ok", "terms", "sum_a_i", "sum_b_i", "y_i", "y_q")

    def __init__(self, valid, ok, terms):
        self.valid = valid
        self.ok = ok
        self.terms = terms
        self.sum_a_i = 0
        self.sum_b_i = 0
        self.y_i = 0
        self.y_q = 0


class TpccMpk:
    """Bit-true model of tpcc_mpk, stepped once a clk cycle."""

    def __init__(self, nterms=8):
        if nterms not in (6, 8, 10):
            raise ValueError("NTERMS must be 6, 8 or 10")
        self.nterms = nterms
        self.orders = nterms // 2
        self.zero_terms = [(0, 0)] * self.orders
        self.reset()

    def reset(self):
        self.weights = [(0, 0)] * self.nterms
        self.previous = list(self.zero_terms)
        self.pipe = [_Sample(0, 0, self.zero_terms) for _ in range(MPK_SLOTS - 1)]
        self.mpk_y = 0
        self.mpk_valid = 0
        self.mpk_ok = 0
        self.mpk_phi = 0
        self.phi_terms = [(0, 0)] * self.nterms

    def outputs(self):
        return {
            "mpk_y": self.mpk_y,
            "mpk_valid": self.mpk_valid,
            "mpk_ok": self.mpk_ok,
            "mpk_phi": self.mpk_phi,
            "mpk_phi_valid": self.mpk_valid,
        }

    def _kernel_terms(self, sample):
        return sample.terms + self.previous

    def tick(self, inputs):
        phase = inputs["slot_ph"] & 1
        stage = self.pipe[KERNEL_STAGE - 1]

        # Kernel products: phase 0 takes the I parts of the terms, phase 1 the Q parts
        terms = self._kernel_terms(stage)
        if phase == 0:
            stage.sum_a_i = sum(w[0] * t[0] for w, t in zip(self.weights, terms))
            stage.sum_b_i = sum(w[1] * t[0] for w, t in zip(self.weights, terms))
        else:
            sum_a_q = sum(w[0] * t[1] for w, t in zip(self.weights, terms))
            sum_b_q = sum(w[1] * t[1] for w, t in zip(self.weights, terms))
            stage.y_i = saturate((stage.sum_a_i - sum_b_q + 4096) >> 13, 16)
            stage.y_q = saturate((stage.sum_b_i + sum_a_q + 4096) >> 13, 16)

        # Active bank
        if inputs["rls_w_load"]:
            packed = inputs["rls_w"]
            self.weights = [(signed(packed >> (36 * j), 18), signed(packed >> (36 * j + 18), 18))
                            for j in range(self.nterms)]

        if phase == 0:
            return

        # Slot edge: the m = 1 terms follow the last valid sample through the kernel
        if stage.valid:
            self.previous = list(stage.terms)

        # Output registers
        last = self.pipe[-1]
        self.mpk_valid = last.valid
        self.mpk_ok = last.ok
        if last.valid:
            self.phi_terms = list(last.terms) + self.phi_terms[:self.orders]
            self.mpk_phi = 0
            for j, (value_i, value_q) in enumerate(self.phi_terms):
                self.mpk_phi |= ((value_i & MASK16) | ((value_q & MASK16) << 16)) << (32 * j)
            if last.ok:
                self.mpk_y = (last.y_i & MASK16) | ((last.y_q & MASK16) << 16)
            else:
                self.mpk_y = 0

        # Input: a sample that is not ok enters as zero
        valid = inputs["shp_x_valid"] & 1
        ok = valid & inputs["shp_x_ok"] & 1
        if ok:
            word = inputs["shp_x"]
            terms = basis(signed(word, 14), signed(word >> 14, 14), self.orders)
        else:
            terms = self.zero_terms
        self.pipe = [_Sample(valid, ok, terms)] + self.pipe[:-1]
