# Bit-true model of the tpcc top level

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mpk
import nco
import rls
import shaper
import symwin

REG_CTRL = 0x01
REG_CMD = 0x02
REG_DELAY = 0x03
REG_CAR_FREQ = 0x04
REG_CAR_GAIN = 0x05
REG_DLL_GAIN = 0x06
REG_RLS_INTERVAL = 0x07
REG_RLS_LAMBDA = 0x08
REG_RLS_PINIT = 0x09
REG_CONST = 0x10

RESET_VALUES = {
    REG_CTRL: 0,
    REG_DELAY: 0,
    REG_CAR_FREQ: 0,
    REG_CAR_GAIN: 0x0C06,
    REG_DLL_GAIN: 0x0E08,
    REG_RLS_LAMBDA: 7,
    REG_RLS_PINIT: 0,
}


class Tpcc:
    """Top of the model: the units wired as in rtl/tpcc.sv, the ring replaced by its registers."""

    def __init__(self, nterms=6):
        self.nterms = nterms

        # Take the unit latencies from the unit models, as the top level passes them down
        self.shp_slots = shaper.SHP_SLOTS
        self.mpk_slots = mpk.MPK_SLOTS
        self.nco_slots = nco.NCO_SLOTS
        self.rd_slots = nco.RD_SLOTS
        self.back_slots = self.mpk_slots + self.nco_slots + self.rd_slots
        self.rx_slots = self.shp_slots + self.mpk_slots + self.nco_slots
        self.rd_lag = self.nco_slots + self.rd_slots
        self.w2r_slots = self.mpk_slots + self.nco_slots

        self.u_win = symwin.TpccSymwin()
        self.u_shp = shaper.TpccShaper(back_slots=self.back_slots)
        self.u_mpk = mpk.TpccMpk(nterms=nterms)
        self.u_nco = nco.TpccNco(rx_slots=self.rx_slots)
        self.u_rls = rls.TpccRls(nterms=nterms, rd_lag=self.rd_lag, w2r_slots=self.w2r_slots)
        self.rls_min_interval = self.u_rls.min_interval

        self.registers = dict(RESET_VALUES)
        self.registers[REG_RLS_INTERVAL] = self.rls_min_interval
        for point in range(16):
            self.registers[REG_CONST + point] = 0
        self.p_reset = 0
        self.clear = 0

        self.slot_ph = 0
        self.rx_ready = 0
        self.hold_valid = 0
        self.hold_data = 0
        self.smp_valid = 0
        self.smp_data = 0
        self.cycle = 0

    # Register file

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == REG_CMD:
            self.p_reset = value & 1
            self.clear = (value >> 1) & 1
        elif address == REG_RLS_INTERVAL:
            self.registers[address] = max(value & 0xFFFF, self.rls_min_interval)
        elif address == REG_RLS_LAMBDA:
            self.registers[address] = min(max(value & 0xF, 4), 12)
        elif address == REG_RLS_PINIT:
            self.registers[address] = value & 0xF
        elif address == REG_CTRL:
            self.registers[address] = value & 0xF
        elif address == REG_DELAY:
            self.registers[address] = value & 0xFFFF
        elif address in (REG_CAR_GAIN, REG_DLL_GAIN):
            self.registers[address] = value & 0x1F1F
        elif REG_CONST <= address < REG_CONST + 16:
            self.registers[address] = value & 0x0FFF0FFF
        elif address == REG_CAR_FREQ:
            self.registers[address] = value
        else:
            raise ValueError(f"register {address:#04x} is not writable")

    def read_value(self, address):
        if address == REG_CMD:
            return 0
        return self.registers[address]

    def config(self):
        ctrl = self.registers[REG_CTRL]
        const = 0
        for point in range(16):
            word = self.registers[REG_CONST + point]
            const |= ((word & 0xFFF) | (((word >> 16) & 0xFFF) << 12)) << (24 * point)
        return {
            "cfg_enable": ctrl & 1,
            "cfg_dll_en": (ctrl >> 1) & 1,
            "cfg_car_en": (ctrl >> 2) & 1,
            "cfg_rls_en": (ctrl >> 3) & 1,
            "cfg_p_reset": self.p_reset,
            "cfg_clear": self.clear,
            "cfg_delay": self.registers[REG_DELAY],
            "cfg_car_freq": self.registers[REG_CAR_FREQ],
            "cfg_car_kp": self.registers[REG_CAR_GAIN] & 0x1F,
            "cfg_car_ki": (self.registers[REG_CAR_GAIN] >> 8) & 0x1F,
            "cfg_dll_kp": self.registers[REG_DLL_GAIN] & 0x1F,
            "cfg_dll_ki": (self.registers[REG_DLL_GAIN] >> 8) & 0x1F,
            "cfg_rls_interval": self.registers[REG_RLS_INTERVAL],
            "cfg_rls_lambda": self.registers[REG_RLS_LAMBDA],
            "cfg_rls_pinit": self.registers[REG_RLS_PINIT],
            "cfg_const": const,
        }

    # Ports

    def outputs(self):
        win = self.u_win.outputs()
        can = self.u_nco.outputs()
        return {
            "rx_tready": self.rx_ready,
            "sym_tready": win["win_sym_tready"],
            "can_tdata": can["nco_can_tdata"],
            "can_tvalid": can["nco_can_tvalid"],
        }

    def status(self):
        win = self.u_win.outputs()
        shp = self.u_shp.outputs()
        ncoq = self.u_nco.outputs()
        rlsq = self.u_rls.outputs()
        return {**win, **shp, **ncoq, **rlsq}

    def unit_inputs(self, inputs):
        cfg = self.config()
        win = self.u_win.outputs()
        shp = self.u_shp.outputs()
        kernel = self.u_mpk.outputs()
        carrier = self.u_nco.outputs()
        engine = self.u_rls.outputs()
        slot = self.slot_ph

        wiring = {}
        wiring["u_win"] = {
            "scan_en": 0,
            "slot_ph": slot,
            "cfg_enable": cfg["cfg_enable"],
            "cfg_delay": cfg["cfg_delay"],
            "smp_valid": self.smp_valid,
            "sym_tdata": inputs.get("sym_tdata", 0),
            "sym_tvalid": inputs.get("sym_tvalid", 0),
            "shp_sym_take": shp["shp_sym_take"],
        }
        wiring["u_shp"] = {
            "slot_ph": slot,
            "cfg_enable": cfg["cfg_enable"],
            "cfg_dll_en": cfg["cfg_dll_en"],
            "cfg_dll_kp": cfg["cfg_dll_kp"],
            "cfg_dll_ki": cfg["cfg_dll_ki"],
            "cfg_const": cfg["cfg_const"],
            "smp_valid": self.smp_valid,
            "win_sym": win["win_sym"],
            "win_sym_ok": win["win_sym_ok"],
            "nco_rd": carrier["nco_rd"],
            "nco_rd_valid": carrier["nco_rd_valid"],
            "nco_rd_ok": carrier["nco_rd_ok"],
            "rls_w_lin": engine["sts_weights"] & ((1 << 36) - 1),
        }
        wiring["u_mpk"] = {
            "slot_ph": slot,
            "shp_x": shp["shp_x"],
            "shp_x_valid": shp["shp_x_valid"],
            "shp_x_ok": shp["shp_x_ok"],
            "rls_w": engine["rls_w"],
            "rls_w_load": engine["rls_w_load"],
        }
        wiring["u_nco"] = {
            "slot_ph": slot,
            "cfg_enable": cfg["cfg_enable"],
            "cfg_car_en": cfg["cfg_car_en"],
            "cfg_car_freq": cfg["cfg_car_freq"],
            "cfg_car_kp": cfg["cfg_car_kp"],
            "cfg_car_ki": cfg["cfg_car_ki"],
            "smp_valid": self.smp_valid,
            "smp_data": self.smp_data,
            "mpk_y": kernel["mpk_y"],
            "mpk_valid": kernel["mpk_valid"],
            "mpk_ok": kernel["mpk_ok"],
        }
        wiring["u_rls"] = {
            "scan_en": 0,
            "slot_ph": slot,
            "cfg_enable": cfg["cfg_enable"],
            "cfg_rls_en": cfg["cfg_rls_en"],
            "cfg_p_reset": cfg["cfg_p_reset"],
            "cfg_rls_interval": cfg["cfg_rls_interval"],
            "cfg_rls_lambda": cfg["cfg_rls_lambda"],
            "cfg_rls_pinit": cfg["cfg_rls_pinit"],
            "mpk_phi": kernel["mpk_phi"],
            "mpk_phi_valid": kernel["mpk_phi_valid"],
            "mpk_ok": kernel["mpk_ok"],
            "nco_rd": carrier["nco_rd"],
            "nco_rd_valid": carrier["nco_rd_valid"],
            "nco_rd_ok": carrier["nco_rd_ok"],
        }
        return wiring

    def tick(self, inputs):
        for name, ports in self.unit_inputs(inputs).items():
            getattr(self, name).tick(ports)
        slot = self.slot_ph

        # Accept in phase 0 and present the sample in the next slot
        accept = self.rx_ready and inputs.get("rx_tvalid", 0)
        if slot == 0:
            self.hold_valid = 1 if accept else 0
            if accept:
                self.hold_data = inputs["rx_tdata"] & 0xFFFFFF
        else:
            self.smp_valid = self.hold_valid
            if self.hold_valid:
                self.smp_data = self.hold_data

        self.p_reset = 0
        self.clear = 0
        self.rx_ready = slot
        self.slot_ph ^= 1
        self.cycle += 1


class Stream:
    """An AXI4-Stream source that offers each item at its cycle or after the previous one."""

    def __init__(self, items):
        self.items = items
        self.position = 0

    def offer(self, cycle):
        if self.position < len(self.items) and self.items[self.position][0] <= cycle:
            return 1, self.items[self.position][1]
        return 0, 0


def start(top, writes, settle=64):
    """Apply ring writes one every few cycles, then idle until cycle 0."""
    for address, value in writes:
        top.write(address, value)
        for _ in range(4):
            top.tick({})
    idle = settle + (top.cycle + settle) % 2
    for _ in range(idle):
        top.tick({})
    top.cycle = 0


def run(top, rx, sym, cycles, progress=None, trace=None):
    rx_source = Stream(rx)
    sym_source = Stream(sym)
    result = {"can": [], "accepts": [], "raises": [], "beats": [], "ok": []}
    for cycle in range(cycles):
        ports = top.outputs()
        kernel = top.u_mpk.outputs()
        if top.slot_ph == 1 and kernel["mpk_valid"]:
            result["ok"].append(kernel["mpk_ok"])
        rx_valid, rx_data = rx_source.offer(cycle)
        sym_valid, sym_data = sym_source.offer(cycle)
        if ports["can_tvalid"]:
            result["can"].append(ports["can_tdata"])
            result["raises"].append(cycle)
        if trace is not None:
            trace(cycle, top, ports)
        top.tick({"rx_tvalid": rx_valid, "rx_tdata": rx_data,
                  "sym_tvalid": sym_valid, "sym_tdata": sym_data})
        if rx_valid and ports["rx_tready"]:
            rx_source.position += 1
            result["accepts"].append(cycle)
        if sym_valid and ports["sym_tready"]:
            sym_source.position += 1
            result["beats"].append(cycle)
        if progress and cycle % progress == 0 and cycle:
            print(f"  cycle {cycle}: {len(result['accepts'])} samples in, "
                  f"{len(result['can'])} out", flush=True)
    return result
