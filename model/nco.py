# Carrier NCO, rotator and carrier loop

import math

NCO_SLOTS = 2
RD_SLOTS = 2
CAR_LOOP_CYCLES = 8

# Phase detector output moved up before the shift gains
PD_SHIFT = 14

SINE = [int(math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)) for i in range(256)]

MASK32 = 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sine(index):
    """Return the table value for a 10-bit phase index."""
    quadrant = (index >> 8) & 3
    offset = index & 0xFF
    if quadrant & 1:
        offset = 255 - offset
    value = SINE[offset]
    return -value if quadrant & 2 else value


def shift_gain(detector, shift):
    return ((detector << PD_SHIFT) >> shift) & MASK32


def pack(value_i, value_q, bits):
    mask = (1 << bits) - 1
    return (value_i & mask) | ((value_q & mask) << bits)


class TpccNco:
    """Bit-true model of tpcc_nco, stepped once a clk cycle.

    rx_slots is the delay from a received sample on smp_data to its residual
    register, SHP_SLOTS + MPK_SLOTS + NCO_SLOTS.
    """

    def __init__(self, rx_slots):
        if rx_slots < NCO_SLOTS:
            raise ValueError("rx_slots is shorter than the NCO itself")
        self.rx_slots = rx_slots
        self.reset()

    def reset(self):
        self.phase = 0
        self.rate = 0
        self.prop = 0
        self.kick = 0
        self.integ = 0
        self.trig = [0, 0, 0, 0, 0]
        self.rot_a = [0, 0]
        self.rot_b = [0, 0]
        self.hold_a = 0
        self.hold_b = 0
        self.est_valid = 0
        self.est_ok = 0
        self.rx_line = [(0, 0)] * (self.rx_slots - 1)
        self.e_i = 0
        self.e_q = 0
        self.r_i = 0
        self.r_q = 0
        self.res_valid = 0
        self.res_ok = 0
        self.res_fire = 0
        self.can_tdata = 0
        self.can_tvalid = 0
        self.detector = [0, 0]
        self.pd_fire = 0
        self.der_c = [0, 0]
        self.der_d = [0, 0]
        self.hold_c = 0
        self.hold_d = 0
        self.rd_valid = 0
        self.rd_ok = 0
        self.nco_rd = 0
        self.nco_rd_valid = 0
        self.nco_rd_ok = 0

    def outputs(self):
        return {
            "nco_can_tdata": self.can_tdata,
            "nco_can_tvalid": self.can_tvalid,
            "nco_rd": self.nco_rd,
            "nco_rd_valid": self.nco_rd_valid,
            "nco_rd_ok": self.nco_rd_ok,
            "sts_car_integ": self.integ,
        }

    def tick(self, inputs):
        phase = inputs["slot_ph"] & 1
        loop_on = inputs["cfg_car_en"] & inputs["cfg_enable"] & 1
        y_word = inputs["mpk_y"]
        y_i = signed(y_word, 16)
        y_q = signed(y_word >> 16, 16)

        # Table read: cosine in phase 1, sine in phase 0
        index = (self.phase >> 22) + (256 if phase else 0)
        trig_next = sine(index & 0x3FF)

        # Rotator and derotator products, two register stages each
        trig = self.trig[0]
        trig_late = self.trig[4]
        rot_a_next = [y_i * trig, self.rot_a[0]]
        rot_b_next = [y_q * trig, self.rot_b[0]]
        der_c_next = [self.r_i * trig_late, self.der_c[0]]
        der_d_next = [self.r_q * trig_late, self.der_d[0]]
        detector_next = [self.r_q * self.e_i - self.r_i * self.e_q, self.detector[0]]

        phase_next = self.phase
        rate_next = (inputs["cfg_car_freq"] + self.integ) & MASK32
        integ_next = self.integ
        prop_next = self.prop
        kick_next = self.kick

        if phase == 0:
            # Mid-slot edge: phase step, loop filter, product holds
            step = self.rate if inputs["mpk_valid"] & 1 else 0
            if self.kick:
                step += self.prop
            phase_next = (self.phase + step) & MASK32
            detector = self.detector[1]
            if not loop_on:
                integ_next = 0
            elif self.pd_fire:
                integ_next = (self.integ + shift_gain(detector, inputs["cfg_car_ki"] & 0x1F)) & MASK32
            prop_next = shift_gain(detector, inputs["cfg_car_kp"] & 0x1F) if self.pd_fire else 0
            kick_next = self.pd_fire
            self.hold_a = self.rot_a[1]
            self.hold_b = self.rot_b[1]
            self.hold_c = self.der_c[1]
            self.hold_d = self.der_d[1]
            self.can_tvalid = 0
        else:
            # Slot edge: de-rotated residual
            self.nco_rd_valid = self.rd_valid
            self.nco_rd_ok = self.rd_ok
            if self.rd_valid:
                rd_i = saturate((self.hold_c + self.der_d[1] + 1024) >> 11, 14)
                rd_q = saturate((self.hold_d - self.der_c[1] + 1024) >> 11, 14)
                self.nco_rd = pack(rd_i, rd_q, 14)
            self.rd_valid = self.res_valid
            self.rd_ok = self.res_ok
            self.pd_fire = self.res_fire

            # Residual of the sample whose estimate left the rotator
            rx_valid, rx_word = self.rx_line[-1] if self.rx_line else (inputs["smp_valid"], inputs["smp_data"])
            if rx_valid != self.est_valid:
                raise RuntimeError("received sample and estimate out of step: rx_slots must be SHP_SLOTS + MPK_SLOTS + NCO_SLOTS")
            if rx_valid:
                e_i = (self.hold_a - self.rot_b[1] + 4096) >> 13
                e_q = (self.rot_a[1] + self.hold_b + 4096) >> 13
                r_i = signed(rx_word, 12) - e_i
                r_q = signed(rx_word >> 12, 12) - e_q
                self.e_i = saturate(e_i, 14)
                self.e_q = saturate(e_q, 14)
                self.r_i = saturate(r_i, 14)
                self.r_q = saturate(r_q, 14)
                self.can_tdata = pack(saturate(r_i, 12), saturate(r_q, 12), 12)
            self.res_valid = rx_valid
            self.res_ok = rx_valid & self.est_ok
            self.res_fire = rx_valid & self.est_ok & loop_on
            self.can_tvalid = rx_valid

            self.est_valid = inputs["mpk_valid"] & 1
            self.est_ok = inputs["mpk_valid"] & inputs["mpk_ok"] & 1
            if self.rx_line:
                self.rx_line = [(inputs["smp_valid"] & 1, inputs["smp_data"] & 0xFFFFFF)] + self.rx_line[:-1]

        self.phase = phase_next
        self.rate = rate_next
        self.integ = integ_next
        self.prop = prop_next
        self.kick = kick_next
        self.trig = [trig_next] + self.trig[:4]
        self.rot_a = rot_a_next
        self.rot_b = rot_b_next
        self.der_c = der_c_next
        self.der_d = der_d_next
        self.detector = detector_next
