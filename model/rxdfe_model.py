"""Bit-exact reference model of the sora-rxdfe receive front end.

The model works per stream and by sample index, so it needs only the words
at the antenna ports, the reset events, the index of each stream's strobe
sample (as read from STROBE_INDEX) and the register settings.  What depends
on clock-crossing timing (the first index each antenna reports after a reset,
the strobe alignment and dropped blocks) is given to it as input.
"""

import math

INDEX_MOD = 1 << 16
HALF_INDEX = 1 << 15

QUARTER_WAVE = [math.floor(32767 * math.sin(math.pi * k / 512) + 0.5) for k in range(257)]
GAIN = [math.floor(4096 * 10 ** ((16 - r) / 20) + 0.5) for r in range(32)]

REGISTER_RESET = {
    "CTRL": 0x7,
    "DC_SHIFT": 10,
    "WIN_LEN": 256,
    "IQ_CFG": 0x1208,
    "AGC_TARGET": 0x001001C0,
    "RF_LAT": 64,
    "RF_RESET": 16,
    "LOOP_CFG": 0x84,
}


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def at_or_after(index, landing):
    return (index - landing) % INDEX_MOD < HALF_INDEX


def sine_cosine(phase):
    a = (phase >> 14) & 0x3FF
    quadrant = a >> 8
    k = a & 0xFF
    if quadrant == 0:
        return QUARTER_WAVE[k], QUARTER_WAVE[256 - k]
    if quadrant == 1:
        return QUARTER_WAVE[256 - k], -QUARTER_WAVE[k]
    if quadrant == 2:
        return -QUARTER_WAVE[k], -QUARTER_WAVE[256 - k]
    return -QUARTER_WAVE[256 - k], QUARTER_WAVE[k]


def log_power(total):
    if total == 0:
        return 0
    n = total.bit_length() - 1
    if n >= 4:
        fraction = (total >> (n - 4)) & 0xF
    else:
        fraction = (total << (4 - n)) & 0xF
    return 16 * n + fraction


class Settings:
    """Register fields as the datapath uses them (clamped)."""

    def __init__(self, registers=None):
        regs = dict(REGISTER_RESET)
        if registers:
            regs.update(registers)
        ctrl = regs["CTRL"]
        self.dc_en = ctrl & 1
        self.iq_en = (ctrl >> 1) & 1
        self.agc_en = (ctrl >> 2) & 1
        self.dc_shift = clamp(regs["DC_SHIFT"] & 0xF, 4, 12)
        self.window = clamp(regs["WIN_LEN"] & 0x1FFF, 16, 4096)
        self.iq_block = 1 << clamp(regs["IQ_CFG"] & 0xF, 4, 10)
        self.iq_mu = clamp((regs["IQ_CFG"] >> 8) & 0x1F, 8, 31)
        self.target = regs["AGC_TARGET"] & 0x3FF
        self.hysteresis = (regs["AGC_TARGET"] >> 16) & 0xFF
        self.rf_lat = max(regs["RF_LAT"] & 0xFFFF, 16)
        self.rf_reset = regs["RF_RESET"] & 0x1F
        self.kp = regs["LOOP_CFG"] & 0xF
        self.ki = (regs["LOOP_CFG"] >> 4) & 0xF


class Deframer:
    """Capture-domain framing of one antenna port."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.started = False
        self.position = 0
        self.index = 0
        self.error = False
        self.held_i = 0

    def word(self, data, frame):
        """Takes one word; returns a sample (carrier, index, i, q, deframe) or None."""
        data = to_signed(data, 12)
        if not self.started:
            if not frame:
                return None
            self.started = True
            self.position = 0
            self.index = 0
        else:
            counted = (self.position + 1) % 4
            if frame and counted != 0:
                self.error = True
            if not frame and counted == 0:
                self.error = True
            self.position = 0 if frame else counted
            if self.position == 0:
                self.index = (self.index + 1) % INDEX_MOD
        if self.position in (0, 2):
            self.held_i = data
            return None
        sample = (self.position >> 1, self.index, self.held_i, data, self.error)
        self.error = False
        return sample


class FreqLoop:
    """Per-stream loop filter, stepped at every registered slot strobe."""

    def __init__(self):
        self.flag = [False] * 8
        self.report = [0] * 8
        self.integrator = [0] * 8
        self.word = [0] * 8

    def write_report(self, stream, value):
        self.report[stream] = to_signed(value, 16)
        self.flag[stream] = True

    def strobe(self, offsets, kp, ki):
        for s in range(8):
            error = self.report[s] if self.flag[s] else 0
            self.integrator[s] = saturate(self.integrator[s] + (error >> ki), 24)
            offset = to_signed(offsets[s], 24)
            self.word[s] = saturate(saturate(offset + self.integrator[s], 24) + (error >> kp), 24)
            self.flag[s] = False
        return list(self.word)

    def reset_streams(self, streams):
        for s in streams:
            self.flag[s] = False
            self.integrator[s] = 0
            self.word[s] = 0


class EventCounter:
    """OVERFLOW[s] or DEFRAME[p] from release 1.3: saturating, loaded by a write."""

    LIMIT = 0xFFFF

    def __init__(self):
        self.count = 0

    def reset(self):
        self.count = 0

    def edge(self, event=False, write=None, reset=False):
        """One core edge; write is the cfg_wdata value of a write performed at it."""
        if reset:
            self.count = 0
            return self.count
        base = self.count if write is None else write & 0xFFFF
        if event and base != self.LIMIT:
            base += 1
        self.count = base
        return self.count


class Stream:
    """DC removal, detector, IQ correction, NCO and block store of one stream."""

    def __init__(self, number, settings):
        self.number = number
        self.cfg = settings
        self.dc = [0, 0]
        self.coef = (0, 0)
        self.coef_next = None
        self.coef_wait = 0
        self.stat = [0, 0]
        self.iq_count = 0
        self.phase = 0
        self.freq = 0
        self.window_open = False
        self.window_count = 0
        self.window_total = 0
        self.block = []
        self.sequence = 0

    def step(self, index, i, q, rf_index, strobe=False, freq_word=0):
        """Processes one live sample; returns (out_i, out_q, closed_window, closed_block)."""
        cfg = self.cfg
        if strobe:
            self.freq = freq_word
            self.window_open = True
            self.window_count = 0
            self.window_total = 0

        y = []
        for part, x in enumerate((i, q)):
            estimate = self.dc[part] >> cfg.dc_shift
            value = saturate(x - estimate, 13)
            if cfg.dc_en:
                self.dc[part] = saturate(self.dc[part] + value, 24)
            y.append(value)
        y_i, y_q = y

        closed_window = None
        if self.window_open:
            self.window_total += y_i * y_i + y_q * y_q
            self.window_count += 1
            if self.window_count == cfg.window:
                closed_window = (self.window_total, index)
                self.window_open = False

        if self.coef_next is not None:
            if self.coef_wait == 0:
                self.coef = self.coef_next
                self.coef_next = None
            else:
                self.coef_wait -= 1
        w_r, w_i = self.coef
        a_i = w_r * y_i + w_i * y_q
        a_q = w_i * y_i - w_r * y_q
        z_i = saturate(y_i + (a_i >> 14), 14)
        z_q = saturate(y_q + (a_q >> 14), 14)
        if cfg.iq_en:
            self.stat[0] += z_i * z_i - z_q * z_q
            self.stat[1] += 2 * z_i * z_q
        self.iq_count += 1
        if self.iq_count == cfg.iq_block:
            self.iq_count = 0
            if cfg.iq_en:
                new_r = saturate(w_r - (self.stat[0] >> cfg.iq_mu), 16)
                new_i = saturate(w_i - (self.stat[1] >> cfg.iq_mu), 16)
                self.coef_next = (new_r, new_i)
                self.coef_wait = 3
                self.stat = [0, 0]

        sine, cosine = sine_cosine(self.phase)
        u_i = z_i * cosine + z_q * sine
        u_q = z_q * cosine - z_i * sine
        v_i = saturate((u_i + (1 << 14)) >> 15, 15)
        v_q = saturate((u_q + (1 << 14)) >> 15, 15)
        self.phase = (self.phase + self.freq) % (1 << 24)

        gain = GAIN[rf_index]
        o_i = saturate((v_i * gain + (1 << 11)) >> 12, 16)
        o_q = saturate((v_q * gain + (1 << 11)) >> 12, 16)

        closed_block = None
        self.block.append((o_i, o_q))
        if len(self.block) == 512:
            closed_block = pack_block(self.number, self.sequence, self.block)
            self.sequence = (self.sequence + 1) % 256
            self.block = []
        return o_i, o_q, closed_window, closed_block

    def coefficient(self):
        """IQ_COEF as read once every pending update has been applied."""
        w_r, w_i = self.coef_next if self.coef_next is not None else self.coef
        return ((w_i & 0xFFFF) << 16) | (w_r & 0xFFFF)


def block_exponent(samples):
    peak = max(max(abs(i), abs(q)) for i, q in samples)
    for exponent in range(5):
        if peak <= (1 << (11 + exponent)) - 1:
            return exponent
    return 4


def mantissa(value, exponent):
    if exponent == 0:
        return saturate(value, 12)
    return saturate((value + (1 << (exponent - 1))) >> exponent, 12)


def pack_block(stream, sequence, samples):
    exponent = block_exponent(samples)
    beats = []
    for k in range(256):
        (i0, q0), (i1, q1) = samples[2 * k], samples[2 * k + 1]
        beat = 0
        for position, value in enumerate((i0, q0, i1, q1)):
            beat |= (mantissa(value, exponent) & 0xFFF) << (12 * position)
        beat |= exponent << 48
        beat |= stream << 52
        beat |= (1 if k == 0 else 0) << 55
        beat |= sequence << 56
        beats.append(beat)
    return beats


class Antenna:
    """Lane gain queue and admission plus the agc state of one antenna."""

    def __init__(self, number, settings):
        self.number = number
        self.cfg = settings
        self.commanded = settings.rf_reset
        self.applied = 16
        self.queue = []
        self.last_landing = None
        self.waiting = [None, None]
        self.live = False
        self.landing = None
        self.words = []

    def restart(self, first_index, commanded=None):
        if commanded is not None:
            self.commanded = commanded
        self.landing = (first_index + self.cfg.rf_lat) % INDEX_MOD
        self.last_landing = self.landing
        self.queue = [(self.landing, self.commanded)]
        self.waiting = [None, None]
        self.live = False
        word = (self.number, self.commanded, self.landing)
        self.words.append(word)
        return word

    def admit(self, index):
        if not self.live and at_or_after(index, self.landing):
            self.live = True
        return self.live

    def gain_for(self, index):
        if self.queue and at_or_after(index, self.queue[0][0]):
            self.applied = self.queue.pop(0)[1]
        return self.applied

    def window(self, carrier, total, index):
        """Takes a closed window; returns the issued word or None."""
        self.waiting[carrier] = (total, index)
        other = self.waiting[1 - carrier]
        if other is None:
            return None
        power = total + other[0]
        self.waiting = [None, None]
        cfg = self.cfg
        error = log_power(power) - cfg.target
        if not cfg.agc_en or abs(error) <= cfg.hysteresis:
            return None
        if not at_or_after(index, self.last_landing):
            return None
        step = (3 * error) >> 4
        new_index = clamp(self.commanded - step, 0, 31)
        if new_index == self.commanded:
            return None
        self.commanded = new_index
        landing = (index + cfg.rf_lat) % INDEX_MOD
        self.last_landing = landing
        self.queue.append((landing, new_index))
        word = (self.number, new_index, landing)
        self.words.append(word)
        return word


def run_epoch(settings, antenna_number, samples, first_index, strobes, commanded=None):
    """Processes one reset epoch of one antenna.

    samples: (carrier, index, i, q) in port order, as written to the FIFO.
    first_index: index reported as the first sample seen after the reset.
    strobes: {carrier: {index: freq_word}} for the strobe samples.
    Returns (antenna, blocks) with blocks[carrier] a list of 256-beat lists.
    """
    antenna = Antenna(antenna_number, settings)
    antenna.restart(first_index, commanded)
    streams = [Stream(2 * antenna_number + c, settings) for c in range(2)]
    blocks = [[], []]
    for carrier, index, i, q in samples:
        if not antenna.admit(index):
            continue
        rf_index = antenna.gain_for(index)
        strobe_words = strobes.get(carrier, {})
        strobe = index in strobe_words
        _, _, window, block = streams[carrier].step(
            index, i, q, rf_index, strobe, strobe_words.get(index, 0))
        if window is not None:
            antenna.window(carrier, window[0], window[1])
        if block is not None:
            blocks[carrier].append(block)
    return antenna, blocks


def port_samples(port, tone, frames):
    """Samples of a port whose frame n is index n, with no deframing error."""
    deframer = Deframer()
    samples = []
    for frame in range(frames):
        for word in range(4):
            sample = deframer.word(stimulus_word(port, frame, word, tone), word == 0)
            if sample is not None:
                samples.append(sample[:4])
    return samples


def stimulus_hash(port, frame, word):
    value = (port * 0x9E3779B1 ^ frame * 0x85EBCA77 ^ word * 0xC2B2AE3D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    value = (value * 0x297A2D39) & 0xFFFFFFFF
    value ^= value >> 15
    return value


def stimulus_word(port, frame, word, tone):
    """Antenna word number `word` (0 to 3) of driver frame `frame`.

    tone: per carrier (step, phase, amplitude, dc_i, dc_q, gain_q, skew_q),
    shared with the testbench so that both produce the same words.
    """
    carrier = word >> 1
    step, phase0, amplitude, dc_i, dc_q, gain_q, skew_q = tone[carrier]
    phase = (frame * step + phase0) % (1 << 24)
    sine, cosine = sine_cosine(phase)
    noise = (stimulus_hash(port, frame, word) & 0xF) - 8
    if word & 1:
        mixed = (gain_q * sine + skew_q * cosine) >> 12
        value = dc_q + ((amplitude * mixed) >> 15) + noise
    else:
        value = dc_i + ((amplitude * cosine) >> 15) + noise
    return saturate(value, 12) & 0xFFF
