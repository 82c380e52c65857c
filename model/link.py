# Simulated satellite link

from dataclasses import dataclass

import numpy as np

GRID = 16
FILTER_SPAN = 32
ROLLOFF = 0.2
FULL_SCALE = 2047

SALEH_AMPLITUDE = (2.1587, 1.1517)
SALEH_PHASE = (4.0033, 9.1040)


def constellation(name):
    if name == "qpsk":
        points = np.exp(1j * (np.pi / 4 + np.pi / 2 * np.array([0, 1, 3, 2])))
    elif name == "8psk":
        gray = [0, 1, 3, 2, 6, 7, 5, 4]
        points = np.zeros(8, complex)
        for position, index in enumerate(gray):
            points[index] = np.exp(1j * np.pi / 4 * position)
    elif name == "16apsk":
        # 4+12 rings with the ring ratio of the rate-3/4 code
        ratio = 2.85
        inner = np.sqrt(16 / (4 + 12 * ratio * ratio))
        outer = inner * ratio
        points = np.concatenate([
            inner * np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4))),
            outer * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12))),
        ])
    else:
        raise ValueError(f"unknown modulation {name}")
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


def const_table(points, radius):
    scale = radius / np.max(np.abs(points))
    table = []
    for point in points:
        table.append((int(round(point.real * scale)), int(round(point.imag * scale))))
    while len(table) < 16:
        table.append((0, 0))
    return table


def rrc_taps(rolloff, grid, span):
    time = np.arange(-span * grid // 2, span * grid // 2 + 1) / grid
    taps = np.zeros(len(time))
    for i, t in enumerate(time):
        if abs(t) < 1e-12:
            taps[i] = 1 + rolloff * (4 / np.pi - 1)
        elif abs(abs(4 * rolloff * t) - 1) < 1e-12:
            taps[i] = rolloff / np.sqrt(2) * (
                (1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff))
                + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff)))
        else:
            taps[i] = (np.sin(np.pi * t * (1 - rolloff))
                       + 4 * rolloff * t * np.cos(np.pi * t * (1 + rolloff))) / (
                np.pi * t * (1 - (4 * rolloff * t) ** 2))
    return taps / np.sqrt(np.sum(taps ** 2) / grid)


class Waveform:
    """Root-raised-cosine waveform of a symbol sequence on a fine grid."""

    def __init__(self, symbols, first_index):
        self.start = first_index - FILTER_SPAN // 2
        upsampled = np.zeros(len(symbols) * GRID, complex)
        upsampled[::GRID] = symbols
        taps = rrc_taps(ROLLOFF, GRID, FILTER_SPAN)
        size = len(upsampled) + len(taps) - 1
        length = 1 << int(np.ceil(np.log2(size)))
        spectrum = np.fft.fft(upsampled, length) * np.fft.fft(taps, length)
        self.grid = np.fft.ifft(spectrum)[:size]

    def at(self, time):
        # Interpolate with six-point Lagrange weights, good to about -70 dB on this grid
        position = (np.asarray(time, float) - self.start) * GRID
        base = np.floor(position).astype(np.int64)
        fraction = position - base
        result = np.zeros(len(position), complex)
        offsets = range(-2, 4)
        for offset in offsets:
            weight = np.ones(len(position))
            for other in offsets:
                if other != offset:
                    weight *= (fraction - other) / (offset - other)
            result += weight * self.grid[base + offset]
        return result


def saleh(signal, backoff_db):
    alpha_a, beta_a = SALEH_AMPLITUDE
    alpha_p, beta_p = SALEH_PHASE
    drive = 1 / np.sqrt(beta_a) / 10 ** (backoff_db / 20)
    radius = np.abs(signal) * drive
    amplitude = alpha_a * radius / (1 + beta_a * radius ** 2)
    phase = alpha_p * radius ** 2 / (1 + beta_p * radius ** 2)
    return amplitude / (alpha_a * drive) * np.exp(1j * (np.angle(signal) + phase))


@dataclass
class LinkConfig:
    samples: int = 200_000
    modulation: str = "16apsk"
    seed: int = 1
    lag: float = 40.0
    drift: float = 0.0
    wander: float = 0.0
    wander_period: float = 50_000.0
    frequency: float = 10e3 / 37.5e6
    phase: float = 0.7
    phase_step: float = 0.0
    phase_step_at: int = -1
    backoff_db: float = 8.0
    memory: complex = 0.06 * np.exp(0.9j)
    own_rms: float = 360.0
    distant_db: float = -6.0
    distant_modulation: str = "qpsk"
    distant_frequency: float = -4e3 / 37.5e6
    distant_lag: float = 13.37
    snr_db: float = 25.0


class Link:
    """One run of the link: symbols sent, and the samples the modem receives."""

    def __init__(self, config):
        self.config = config
        rng = np.random.default_rng(config.seed)
        count = config.samples

        # Place every sample on the transmit time base
        index = np.arange(count)
        self.lag = (config.lag + config.drift * index
                    + config.wander * np.sin(2 * np.pi * index / config.wander_period))
        send_time = (index - self.lag) / 2

        # Draw the own symbols, including those sent before the first beat
        self.points = constellation(config.modulation)
        first = int(np.floor(send_time.min())) - FILTER_SPAN - 4
        last = int(np.ceil(send_time.max())) + FILTER_SPAN + 4
        self.first_symbol = first
        indices = rng.integers(0, len(self.points), last - first + 1)
        self.symbol_index = indices
        waveform = Waveform(self.points[indices], first)

        # Pass the own carrier through the transponder
        present = saleh(waveform.at(send_time), config.backoff_db)
        previous = saleh(waveform.at(send_time - 0.5), config.backoff_db)
        transponder = present + config.memory * previous

        # Turn to the received carrier
        phase = config.phase + 2 * np.pi * config.frequency * index
        if config.phase_step_at >= 0:
            phase = phase + config.phase_step * (index >= config.phase_step_at)
        self.carrier_phase = phase
        own = transponder * np.exp(1j * phase)
        self.own = own * config.own_rms / np.sqrt(np.mean(np.abs(own) ** 2))

        # Add the distant carrier and noise
        distant_points = constellation(config.distant_modulation)
        distant_time = (index - config.distant_lag) / 2
        distant_first = int(np.floor(distant_time.min())) - FILTER_SPAN - 4
        distant_last = int(np.ceil(distant_time.max())) + FILTER_SPAN + 4
        distant_symbols = rng.integers(0, len(distant_points), distant_last - distant_first + 1)
        distant = Waveform(distant_points[distant_symbols], distant_first).at(distant_time)
        distant *= np.exp(2j * np.pi * config.distant_frequency * index + 2.1j)
        distant_rms = config.own_rms * 10 ** (config.distant_db / 20)
        self.distant = distant * distant_rms / np.sqrt(np.mean(np.abs(distant) ** 2))
        noise_rms = config.own_rms * 10 ** (-config.snr_db / 20)
        self.noise = noise_rms / np.sqrt(2) * (rng.standard_normal(count)
                                               + 1j * rng.standard_normal(count))

        # Quantize to the 12-bit received samples
        composite = self.own + self.distant + self.noise
        self.rx_i = np.clip(np.round(composite.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
        self.rx_q = np.clip(np.round(composite.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)

    def symbols(self, count):
        # Symbols past the last received sample are drawn from a stream of their own
        start = -self.first_symbol
        known = [int(value) for value in self.symbol_index[start:start + count]]
        if len(known) < count:
            rng = np.random.default_rng([self.config.seed, 1])
            more = rng.integers(0, len(self.points), count - len(known))
            known += [int(value) for value in more]
        return known

    def rx_words(self):
        return [int(i & 0xFFF) | (int(q & 0xFFF) << 12) for i, q in zip(self.rx_i, self.rx_q)]

    def clipped(self):
        return int(np.sum((np.abs(self.rx_i) >= FULL_SCALE) | (np.abs(self.rx_q) >= FULL_SCALE)))


def pack_beats(symbols):
    beats = []
    for start in range(0, len(symbols) - 7, 8):
        word = 0
        for position in range(8):
            word |= (symbols[start + position] & 0xF) << (4 * position)
        beats.append(word)
    return beats


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_sample(word):
    return signed12(word), signed12(word >> 12)


def depth_db(link, cancelled, first, last):
    """Own-carrier power over the power of what the canceller left of it."""
    own = link.own[first:last]
    left = cancelled[first:last] - link.distant[first:last] - link.noise[first:last]
    return 10 * np.log10(np.mean(np.abs(own) ** 2) / np.mean(np.abs(left) ** 2))


# Block settings for a link

REFERENCE_RMS = 360.0

# Link lag, in samples, that puts the reference on the received samples at mu = 0
# for a DELAY of 0. It was measured by correlating shp_x with the waveform.
ALIGNMENT = 17.5

SETTINGS = {
    "enable": 1,
    "dll_en": 1,
    "car_en": 1,
    "rls_en": 1,
    "delay": 100,
    "car_kp": 10,
    "car_ki": 19,
    "dll_kp": 5,
    "dll_ki": 18,
    "rls_interval": 0,
    "rls_lambda": 11,
    "rls_pinit": 4,
    "car_freq_error": 5e-6,
    "reference_rms": None,
}


def shaper_gain():
    import shaper
    taps = np.array(shaper.TAPS, float)
    return np.sqrt(np.sum(taps ** 2) / 2) / 2 ** shaper.TAP_SHIFT


def const_words(points, reference_rms=None):
    # Scale the points so the reference x lands near REFERENCE_RMS, where the
    # basis terms have about equal power and none saturates
    radius = (reference_rms or REFERENCE_RMS) / shaper_gain() * np.max(np.abs(points))
    return [(i & 0xFFF) | ((q & 0xFFF) << 16) for i, q in const_table(points, radius)]


def carrier_word(frequency):
    return int(round(frequency * 2 ** 32)) & 0xFFFFFFFF


def ring_writes(link, settings, min_interval):
    """Register writes in ring order: (address, data, expected read-back)."""
    writes = []
    for point, word in enumerate(const_words(link.points, settings.get("reference_rms"))):
        writes.append((0x10 + point, word, word))
    writes.append((0x03, settings["delay"], settings["delay"]))
    frequency = carrier_word(link.config.frequency + settings["car_freq_error"])
    writes.append((0x04, frequency, frequency))
    car_gain = settings["car_kp"] | (settings["car_ki"] << 8)
    writes.append((0x05, car_gain, car_gain))
    dll_gain = settings["dll_kp"] | (settings["dll_ki"] << 8)
    writes.append((0x06, dll_gain, dll_gain))
    interval = settings["rls_interval"]
    writes.append((0x07, interval, max(interval, min_interval)))
    writes.append((0x08, settings["rls_lambda"], min(max(settings["rls_lambda"], 4), 12)))
    writes.append((0x09, settings["rls_pinit"], settings["rls_pinit"]))
    writes.append((0x02, 0x3, 0))
    ctrl = (settings["enable"] | (settings["dll_en"] << 1) | (settings["car_en"] << 2)
            | (settings["rls_en"] << 3))
    writes.append((0x01, ctrl, ctrl))
    return writes
