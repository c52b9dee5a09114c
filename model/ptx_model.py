"""Bit-exact frame-level model of the Seriema-PTX datapath.

The front end takes both ports' frames in time order, mixes them with each port's NCO and keeps
each port's window, alignment and slip state, so it closes snapshots exactly where the chip does.
Each processed snapshot then goes through the engine: history load, filters, respiratory mean,
covariance, power step, normalization, projection, phase recovery, polarity, trigger and gate.
Every value is a Python integer, and every width, rounding and saturation is applied where the
datapath applies it. Frame events happen at the pin times of the scenario. The other timing inputs
are in core cycles: the engine's busy time, which decides overruns, and the time after which a port
that sends no frames loses its alignment.
"""

import math
import operator
from dataclasses import dataclass, field

COILS = 32
TAPS = 128
HISTORY = 128
MASK32 = 0xFFFFFFFF
SEED_RESET = 0xACE12468
SEED_TAPS = 0x80200003
CORDIC_GAIN_INVERSE = 19898
LANES = 3
CORE_PERIOD_PS = 8333
CLEAR_PASS_CYCLES = 600
STOP_CYCLES = 256


# Number formats

def sat16(x):
    return max(-32767, min(32767, x))


def sat32(x):
    return max(-(1 << 31) + 1, min((1 << 31) - 1, x))


def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def clog2(n):
    return (n - 1).bit_length()


def check_width(x, bits, what):
    if not -(1 << (bits - 1)) <= x < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {x} does not fit {bits} bits")
    return x


def round_half_away(v):
    return int(math.copysign(math.floor(abs(v) + 0.5), v))


# Sine table and CORDIC angles

QUARTER_WAVE = [round_half_away(32767 * math.sin(2 * math.pi * k / 1024)) for k in range(257)]


def _sine(k):
    k &= 1023
    if k <= 256:
        return QUARTER_WAVE[k]
    if k <= 512:
        return QUARTER_WAVE[512 - k]
    if k <= 768:
        return -QUARTER_WAVE[k - 512]
    return -QUARTER_WAVE[1024 - k]


SIN_TABLE = [_sine(k) for k in range(1024)]
COS_TABLE = [SIN_TABLE[(k + 256) & 1023] for k in range(1024)]
ATAN_TABLE = [round_half_away(math.atan(2.0 ** -k) * 65536 / (2 * math.pi)) for k in range(16)]


def mix(i, q, phase):
    index = (phase >> 22) & 1023
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    mix_i = check_width(rnd(i * c + q * s, 12), 20, "mix_i")
    mix_q = check_width(rnd(q * c - i * s, 12), 20, "mix_q")
    return mix_i, mix_q


# Registers

REGISTER_RESET = {
    0x00: 0x50545801,
    0x01: 0x00000000,
    0x02: 64,
    0x03: 0,
    0x04: 0,
    0x05: 0x00040848,
    0x06: 64,
    0x07: 0x00040800,
    0x08: 0x7FFF8001,
    0x09: 0,
    0x0B: 0,
}

REGISTER_MASK = {
    0x01: 0x00000173,
    0x02: 0x00001FFF,
    0x05: 0x00077FFF,
    0x06: 0x0000FFFF,
    0x09: 0x000000FF,
    0x0B: 0x0000003F,
}

CONTROL = 0x01
WINDOW = 0x02
NCO_A = 0x03
NCO_B = 0x04
SHIFTS = 0x05
POLARITY = 0x06
TRIGGER = 0x07
GATE = 0x08
COEF_ADDR = 0x09
COEF_DATA = 0x0A
IRQ_ENABLE = 0x0B


def window_minimum(lanes):
    return 96 if lanes == 3 else 64


def engine_busy_cycles(lanes):
    """Core cycles from a window close to the last byte of its motion sample."""
    return 5600 if lanes == 3 else 4400


@dataclass
class EngineConfig:
    cov_shift: int = 8
    mean_shift: int = 4
    phase_shift: int = 8
    hist_gain: int = 0
    power_shift: int = 4
    polarity_window: int = 64
    trig_threshold: int = 2048
    trig_refractory: int = 4
    gate_lo: int = -32767
    gate_hi: int = 32767
    cardiac_taps: list = field(default_factory=lambda: [0] * TAPS)
    respiratory_taps: list = field(default_factory=lambda: [0] * TAPS)


class Registers:
    def __init__(self, lanes=LANES):
        self.window_min = window_minimum(lanes)
        self.values = dict(REGISTER_RESET)
        self.values[WINDOW] = self.window_min
        # The coefficient SRAM has no reset, so unwritten words stay unknown.
        self.coef = [None] * 256

    def write(self, address, data):
        data &= MASK32
        if address == COEF_DATA:
            self.coef[self.values[COEF_ADDR]] = data
            self.values[COEF_ADDR] = (self.values[COEF_ADDR] + 1) & 0xFF
            return
        if address not in self.values or address == 0x00:
            return
        data &= REGISTER_MASK.get(address, MASK32)
        if address == WINDOW:
            data = min(max(data, self.window_min), 4096)
        if address == SHIFTS and (data >> 12) & 7 > 4:
            data = (data & ~(7 << 12)) | (4 << 12)
        self.values[address] = data

    def field(self, address, low, width):
        return (self.values[address] >> low) & ((1 << width) - 1)

    @property
    def window(self):
        return self.values[WINDOW]

    def port_enabled(self, port):
        return bool(self.values[CONTROL] >> port & 1)

    def nco(self, port):
        return self.values[NCO_A + port]

    def engine_config(self):
        coef_set = self.field(CONTROL, 8, 1)
        words = self.coef[128 * coef_set:128 * coef_set + TAPS]
        if any(word is None for word in words):
            raise ValueError(f"coefficient set {coef_set} is not fully written")
        return EngineConfig(
            cov_shift=self.field(SHIFTS, 0, 4),
            mean_shift=self.field(SHIFTS, 4, 4),
            phase_shift=self.field(SHIFTS, 8, 4),
            hist_gain=self.field(SHIFTS, 12, 3),
            power_shift=self.field(SHIFTS, 16, 3),
            polarity_window=self.field(POLARITY, 0, 16),
            trig_threshold=signed16(self.field(TRIGGER, 0, 16)),
            trig_refractory=self.field(TRIGGER, 16, 16),
            gate_lo=signed16(self.field(GATE, 0, 16)),
            gate_hi=signed16(self.field(GATE, 16, 16)),
            cardiac_taps=[signed16(word >> 16) for word in words],
            respiratory_taps=[signed16(word) for word in words],
        )


# Engine arithmetic

def history_sample(x, n, hist_gain):
    shift = clog2(n) + 4 - hist_gain
    value = rnd(x, shift)
    return sat16(value), value != sat16(value)


def fir(taps, samples):
    return sat16(rnd(sum(map(operator.mul, taps, samples)), 15))


def mean_update(mean, y, mean_shift):
    mean = check_width(mean + (((y << 16) - mean) >> mean_shift), 32, "respiratory mean")
    return mean, sat16(y - rnd(mean, 16))


def advance_seed(seed):
    return (seed >> 1) ^ (SEED_TAPS if seed & 1 else 0)


def dither(seed, band, comp, i, j, shift):
    key = (band << 11) | (comp << 10) | (i << 5) | j
    x = seed ^ ((key << 20) | (key << 8) | (key & 0xFF))
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x & ((1 << shift) - 1)


def covariance_update(c, p, d, shift):
    return sat32(c + ((p - c + d) >> shift))


def covariance_products(yi, yj):
    p_r = yi[0] * yj[0] + yi[1] * yj[1]
    p_i = yi[1] * yj[0] - yi[0] * yj[1]
    return p_r, p_i


def covariance_element(cov, i, j):
    if i <= j:
        return cov[i][j]
    c_r, c_i = cov[j][i]
    return c_r, -c_i


def power_step(cov, u, power_shift):
    w = []
    clipped = False
    for i in range(COILS):
        acc_r = 0
        acc_i = 0
        for j in range(COILS):
            c_r, c_i = covariance_element(cov, i, j)
            u_r, u_i = u[j]
            acc_r += c_r * u_r - c_i * u_i
            acc_i += c_r * u_i + c_i * u_r
        check_width(acc_r, 56, "power-step accumulator")
        check_width(acc_i, 56, "power-step accumulator")
        shifted = (acc_r >> (15 + power_shift), acc_i >> (15 + power_shift))
        element = (sat32(shifted[0]), sat32(shifted[1]))
        clipped |= element != shifted
        w.append(element)
    return w, clipped


def unit_vector(coil):
    return [(32767, 0) if c == coil else (0, 0) for c in range(COILS)]


def normalize(w, u_previous):
    bits = 0
    for w_r, w_i in w:
        bits |= (w_r if w_r >= 0 else ~w_r) | (w_i if w_i >= 0 else ~w_i)
    shift = max(0, bits.bit_length() - 15)
    m = [(w_r >> shift, w_i >> shift) for w_r, w_i in w]
    n2 = sum(m_r * m_r + m_i * m_i for m_r, m_i in m)
    if n2 == 0:
        return None
    reciprocal = (1 << 31) // math.isqrt(n2)
    u = [(sat16(rnd(m_r * reciprocal, 16)), sat16(rnd(m_i * reciprocal, 16))) for m_r, m_i in m]
    q = sum(a_r * b_r + a_i * b_i for (a_r, a_i), (b_r, b_i) in zip(u, u_previous))
    if q < 0:
        u = [(-u_r, -u_i) for u_r, u_i in u]
    return u


def project(u, y):
    p_r = rnd(sum(u_r * y_r + u_i * y_i for (u_r, u_i), (y_r, y_i) in zip(u, y)), 15)
    p_i = rnd(sum(u_r * y_i - u_i * y_r for (u_r, u_i), (y_r, y_i) in zip(u, y)), 15)
    return check_width(p_r, 20, "projection"), check_width(p_i, 20, "projection")


def phase_average(average, p, phase_shift):
    g_r = p[0] >> 4
    g_i = p[1] >> 4
    q_r = g_r * g_r - g_i * g_i
    q_i = 2 * g_r * g_i
    a_r = average[0] + (((q_r << 8) - average[0]) >> phase_shift)
    a_i = average[1] + (((q_i << 8) - average[1]) >> phase_shift)
    return check_width(a_r, 40, "phase average"), check_width(a_i, 40, "phase average")


def cordic_vector(x, y):
    theta = 0
    if x < 0:
        x, y, theta = -x, -y, 32768
    for k in range(16):
        if y >= 0:
            x, y, theta = x + (y >> k), y - (x >> k), theta + ATAN_TABLE[k]
        else:
            x, y, theta = x - (y >> k), y + (x >> k), theta - ATAN_TABLE[k]
        check_width(x, 36, "vectoring x")
        check_width(y, 36, "vectoring y")
    return theta & 0xFFFF


def half_angle(theta, phi_previous):
    phi1 = theta >> 1
    delta = signed16(phi1 - phi_previous)
    return phi1 if abs(delta) <= 16384 else (phi1 + 32768) & 0xFFFF


def cordic_rotate(p, phi):
    x, y = p
    z = signed16(-phi)
    if z > 16384 or z < -16384:
        x, y, z = -x, -y, signed16(z + 32768)
    for k in range(16):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN_TABLE[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN_TABLE[k]
        check_width(x, 24, "rotation x")
        check_width(y, 24, "rotation y")
    return sat16(rnd(x * CORDIC_GAIN_INVERSE, 15))


# Snapshots and motion samples

@dataclass
class Snapshot:
    number: int
    window: int
    sums: list
    valid_a: bool
    valid_b: bool
    overrun: bool = False
    slip: bool = False
    time_ps: int = 0


@dataclass
class Sample:
    number: int
    out_c: int
    out_r: int
    status: int
    time_ps: int = 0

    @property
    def value(self):
        return (self.number << 48) | ((self.out_c & 0xFFFF) << 32) | ((self.out_r & 0xFFFF) << 16) | self.status

    @property
    def hex(self):
        return f"{self.value:016x}"


class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.history = [[(0, 0)] * HISTORY for _ in range(COILS)]
        self.hist_ptr = 0
        self.processed = 0
        self.mean = [[0, 0] for _ in range(COILS)]
        self.cov = [[[(0, 0)] * COILS for _ in range(COILS)] for _ in range(2)]
        self.u = [unit_vector(0), unit_vector(0)]
        self.zero_coil = [1, 1]
        self.phase_avg = [(0, 0), (0, 0)]
        self.phi_prev = [0, 0]
        self.pol = 0
        self.pol_count = 0
        self.pol_pos = 0
        self.pol_neg = 0
        self.trig_prev = 32767
        self.refractory = 0
        self.seed = SEED_RESET
        self.y = [None, None]
        self.w = [None, None]
        self.p = [None, None]

    def load(self, snapshot, config):
        saturated = False
        slot = self.hist_ptr
        for coil in range(COILS):
            valid = snapshot.valid_a if coil < 16 else snapshot.valid_b
            if valid:
                x_i, x_q = snapshot.sums[coil]
                h_i, clip_i = history_sample(x_i, snapshot.window, config.hist_gain)
                h_q, clip_q = history_sample(x_q, snapshot.window, config.hist_gain)
                saturated |= clip_i or clip_q
            else:
                h_i, h_q = 0, 0
            self.history[coil][slot] = (h_i, h_q)
        return saturated

    def filter(self, config):
        outputs = [[], []]
        for coil in range(COILS):
            history = self.history[coil]
            samples = history[self.hist_ptr::-1] + history[:self.hist_ptr:-1]
            samples_i = [h[0] for h in samples]
            samples_q = [h[1] for h in samples]
            for band, taps in enumerate((config.cardiac_taps, config.respiratory_taps)):
                outputs[band].append((fir(taps, samples_i), fir(taps, samples_q)))
        return outputs

    def remove_mean(self, y, config):
        out = []
        for coil, (y_i, y_q) in enumerate(y):
            self.mean[coil][0], r_i = mean_update(self.mean[coil][0], y_i, config.mean_shift)
            self.mean[coil][1], r_q = mean_update(self.mean[coil][1], y_q, config.mean_shift)
            out.append((r_i, r_q))
        return out

    def update_covariance(self, band, y, shift):
        cov = self.cov[band]
        for i in range(COILS):
            for j in range(i, COILS):
                p_r, p_i = covariance_products(y[i], y[j])
                c_r, c_i = cov[i][j]
                c_r = covariance_update(c_r, p_r, dither(self.seed, band, 0, i, j, shift), shift)
                c_i = covariance_update(c_i, p_i, dither(self.seed, band, 1, i, j, shift), shift)
                cov[i][j] = (c_r, c_i)

    def recover_phase(self, band, p, config):
        self.phase_avg[band] = phase_average(self.phase_avg[band], p, config.phase_shift)
        a_r = self.phase_avg[band][0] >> 8
        a_i = self.phase_avg[band][1] >> 8
        theta = cordic_vector(a_r, a_i)
        phi = half_angle(theta, self.phi_prev[band])
        self.phi_prev[band] = phi
        return cordic_rotate(p, phi)

    def process(self, snapshot, config):
        hist_saturated = self.load(snapshot, config)
        y = self.filter(config)
        y[1] = self.remove_mean(y[1], config)
        self.y = y

        for band in range(2):
            self.update_covariance(band, y[band], config.cov_shift)

        power_saturated = False
        vector_valid = [False, False]
        r = [0, 0]
        for band in range(2):
            w, clipped = power_step(self.cov[band], self.u[band], config.power_shift)
            self.w[band] = w
            power_saturated |= clipped
            u = normalize(w, self.u[band])
            if u is None:
                u = unit_vector(self.zero_coil[band])
                self.zero_coil[band] = (self.zero_coil[band] + 1) % COILS
            else:
                vector_valid[band] = True
            self.u[band] = u
            self.p[band] = project(u, y[band])
            if vector_valid[band]:
                r[band] = self.recover_phase(band, self.p[band], config)

        # Polarity, trigger and gate
        pol_used = self.pol
        out_c = sat16(-r[0]) if pol_used else r[0]
        out_r = r[1]
        if config.polarity_window:
            self.pol_pos = max(self.pol_pos, out_c)
            self.pol_neg = max(self.pol_neg, -out_c)
            self.pol_count += 1
            if self.pol_count >= config.polarity_window:
                if self.pol_neg > self.pol_pos + (self.pol_pos >> 2):
                    self.pol ^= 1
                self.pol_count = 0
                self.pol_pos = 0
                self.pol_neg = 0

        trigger = self.trig_prev < config.trig_threshold <= out_c and self.refractory == 0
        self.refractory = config.trig_refractory if trigger else max(self.refractory - 1, 0)
        self.trig_prev = out_c
        gate = config.gate_lo <= out_r <= config.gate_hi

        status = (snapshot.valid_a << 15) | (snapshot.valid_b << 14)
        status |= (vector_valid[0] << 13) | (vector_valid[1] << 12) | (pol_used << 11)
        status |= (trigger << 10) | (gate << 9) | (snapshot.overrun << 8)
        status |= (hist_saturated << 7) | (power_saturated << 6) | (snapshot.slip << 5)

        self.seed = advance_seed(self.seed)
        self.hist_ptr = (self.hist_ptr + 1) % HISTORY
        self.processed += 1
        return Sample(snapshot.number, out_c, out_r, status, snapshot.time_ps)


# Front end

class Port:
    def __init__(self, index):
        self.index = index
        self.state = "next"
        self.in_reset = False
        self.phase = 0
        self.count = 0
        self.join_count = 0
        self.join_deadline = 0
        self.fresh = False
        self.last_start = 0
        self.frame_active = False
        self.accumulate = False
        self.window_open = False
        self.window_n = 0
        self.window_frames = 0
        self.sums = None
        self.written = None
        self.closed = None
        self.closed_n = 0
        self.closed_whole = False
        self.swapped = False
        self.slips = 0

    @property
    def aligned(self):
        return self.state == "aligned"


class PortTiming:
    """Pin times of one port's bytes, with the scenario's pauses, cut frames and clock stop.

    Byte times are those of the capturing clock edges, from port A's first byte.
    """

    def __init__(self, scenario, port, frames):
        letter = "ab"[port]
        self.period = scenario.get(f"period_{letter}_ps", 10000)
        self.cut_frame = scenario.get(f"cut_{letter}_at", -1)
        self.cut_byte = scenario.get(f"cut_{letter}_byte", 64)
        self.stop_frame = scenario.get(f"stop_{letter}_at", -1)
        self.stop_byte = scenario.get(f"stop_{letter}_byte", 0)
        self.stop_ps = scenario.get(f"stop_{letter}_ps", 0)
        if self.cut_frame >= 0 and not 4 <= self.cut_byte <= 63:
            raise ValueError(f"a frame of port {letter.upper()} cut at byte {self.cut_byte}")

        pause_at = scenario.get(f"pause_{letter}_at", -1)
        pause_every = scenario.get("pause_every", 0)
        pause_bytes = scenario.get("pause_bytes", 0)
        self.starts = []
        time_ps = scenario.get("offset_b_ps", 0) if port else 0
        for k in range(frames + 1):
            if pause_at >= 0 and pause_bytes > 0 and k > pause_at:
                if (k == pause_at + 1) if pause_every <= 0 else (k - pause_at - 1) % pause_every == 0:
                    time_ps += pause_bytes * self.period
            self.starts.append(time_ps)
            time_ps += self.length(k) * self.period
            if k == self.stop_frame:
                time_ps += self.stop_ps

    def length(self, frame):
        return self.cut_byte if frame == self.cut_frame else 64

    def coils(self, frame):
        """Coils that the receiver delivers whole: a cut frame loses the coil in progress."""
        return self.length(frame) // 4

    def time(self, frame, byte):
        if frame >= len(self.starts):
            return self.starts[-1] + ((frame - len(self.starts) + 1) * 64 + byte) * self.period
        time_ps = self.starts[frame] + byte * self.period
        if frame == self.stop_frame and byte > self.stop_byte:
            time_ps += self.stop_ps
        return time_ps


class Chip:
    def __init__(self, lanes=LANES, engine_cycles=None):
        self.lanes = lanes
        if engine_cycles is None:
            engine_cycles = engine_busy_cycles(lanes)
        self.engine_ps = engine_cycles * CORE_PERIOD_PS
        self.stop_ps = STOP_CYCLES * CORE_PERIOD_PS
        self.registers = Registers(lanes)
        self.engine = Engine()
        self.ports = [Port(0), Port(1)]
        self.number = 0
        self.overruns = 0
        self.overrun_flag = False
        self.slip_flag = False
        self.busy_until = 0
        self.engine_held = False
        self.last_window = 0
        self.samples = []
        self.snapshots = []

    def write(self, address, data):
        self.registers.write(address, data)

    # Port state

    def other(self, port):
        return self.ports[1 - port.index]

    def start_state(self, port):
        if not self.registers.port_enabled(port.index) or port.in_reset:
            return "off"
        if self.engine_held:
            return "held"
        return "waiting" if self.other(port).aligned else "next"

    def leave_alignment(self, port, time_ps):
        port.swapped = False
        port.window_open = False
        port.accumulate = False
        for waiting in self.ports:
            waiting.fresh = False
            if waiting.state in ("waiting", "join") and not self.other(waiting).aligned:
                waiting.state = "next"
        self.try_close(time_ps)

    def reset_port(self, port, time_ps):
        port.in_reset = True
        port.state = "off"
        port.phase = 0
        port.frame_active = False
        self.leave_alignment(port, time_ps)

    def release_port(self, port):
        port.in_reset = False
        port.state = self.start_state(port)

    def stop_port(self, port, time_ps):
        port.state = self.start_state(port)
        self.leave_alignment(port, time_ps)

    def reset_engine(self):
        self.engine_held = True
        self.engine.reset()
        self.number = 0
        self.overrun_flag = False
        self.slip_flag = False
        self.busy_until = math.inf
        for port in self.ports:
            port.swapped = False
            port.window_open = False
            port.accumulate = False
            port.fresh = False
            if port.state != "off":
                port.state = "held"

    def release_engine(self, time_ps):
        self.engine_held = False
        self.busy_until = time_ps + CLEAR_PASS_CYCLES * CORE_PERIOD_PS
        for port in self.ports:
            if port.state == "held":
                port.state = "next"

    def next_timeout(self):
        """Earliest time at which a port that starts no frames loses its alignment or its release."""
        deadlines = []
        for port in self.ports:
            if port.aligned:
                deadlines.append((port.last_start + self.stop_ps, port.index))
            elif port.state == "join":
                deadlines.append((port.join_deadline, port.index))
        return min(deadlines, default=(math.inf, None))

    def expire(self, time_ps):
        while True:
            deadline, index = self.next_timeout()
            if index is None or deadline > time_ps:
                return
            self.stop_port(self.ports[index], deadline)

    # Frames

    def frame_start(self, port, time_ps):
        if port.in_reset:
            port.frame_active = False
            return
        port.frame_active = True
        port.accumulate = False
        if port.state == "next":
            port.state = "aligned"
            port.count = 0
        elif port.state == "join":
            port.state = "aligned"
            port.count = port.join_count
        if not port.aligned:
            return

        # A dropped frame still counts against the quiet limit
        port.last_start = time_ps
        other = self.other(port)
        if other.aligned and port.count > other.count:
            port.slips = min(port.slips + 1, 0xFFFF)
            self.slip_flag = True
            return

        # N is taken once a snapshot, by the port that opens the window first
        if not port.window_open:
            port.window_open = True
            if other.aligned and other.count > port.count:
                port.window_n = other.window_n
            else:
                port.window_n = self.registers.window
            port.window_frames = 0
            port.sums = [[0, 0] for _ in range(16)]
            port.written = [False] * 16
        port.count += 1
        port.accumulate = True

    def frame_middle(self, port, time_ps):
        # Coil 8 of an aligned port's last frame releases a waiting port. Its next frame starts
        # within half a frame of this port's next window, and it joins that window.
        if not (port.aligned and port.accumulate and port.window_frames == port.window_n - 1):
            return
        other = self.other(port)
        if other.state == "waiting":
            other.state = "join"
            other.join_count = port.count
            other.join_deadline = time_ps + self.stop_ps
            other.fresh = True

    def frame_end(self, port, frame, coils, time_ps):
        """Ends a frame after its first `coils` coils, 16 unless a new frame cut it short."""
        if not port.frame_active:
            return
        port.frame_active = False
        if port.accumulate:
            for coil, (i, q) in enumerate(frame[:coils]):
                mix_i, mix_q = mix(i, q, port.phase)
                port.sums[coil][0] += mix_i
                port.sums[coil][1] += mix_q
                port.written[coil] = True
            port.window_frames += 1
            if port.window_frames == port.window_n:
                self.swap(port, time_ps)

        # The phase steps after coil 15, so a cut frame leaves it where it is
        if coils == 16:
            port.phase = (port.phase + self.registers.nco(port.index)) & MASK32

    def swap(self, port, time_ps):
        other = self.other(port)
        if port.swapped:
            # The other port missed a whole window, so it is realigned and the pending window
            # closes without it before this port's half is reused.
            if other.aligned:
                other.state = "waiting"
                other.swapped = False
                other.window_open = False
                other.accumulate = False
            self.try_close(time_ps)
        for coil_sums in port.sums:
            for value in coil_sums:
                check_width(value, 32, "accumulator")
        port.closed = [tuple(s) for s in port.sums]
        port.closed_n = port.window_n
        port.closed_whole = all(port.written)
        port.swapped = True
        port.window_open = False
        self.last_window = port.window_n
        self.try_close(time_ps)

    def try_close(self, time_ps):
        # A port that has joined the next window takes no part in this one
        members = [port for port in self.ports if port.aligned and not port.fresh]
        if not members or not all(port.swapped for port in members):
            return
        # A coil that took no sample in the window makes its port's window invalid
        valid = [port in members and port.closed_whole for port in self.ports]
        sums = []
        for port, port_valid in zip(self.ports, valid):
            sums += port.closed if port_valid else [(0, 0)] * 16
        for port in self.ports:
            port.swapped = False
            port.fresh = False
        number = self.number
        self.number = (self.number + 1) & 0xFFFF
        if time_ps < self.busy_until:
            self.overruns = min(self.overruns + 1, 0xFFFF)
            self.overrun_flag = True
            return
        snapshot = Snapshot(number, self.last_window, sums, valid[0], valid[1],
                            self.overrun_flag, self.slip_flag, time_ps)
        self.overrun_flag = False
        self.slip_flag = False
        self.snapshots.append(snapshot)
        sample = self.engine.process(snapshot, self.registers.engine_config())
        self.samples.append(sample)
        self.busy_until = time_ps + self.engine_ps

    # Run

    def run(self, scenario, frames_a, frames_b):
        """Streams both ports' frames with the scenario's timing and resets, returns the samples.

        A frame given as None is not sent, which models a link that stops for a while.
        """
        frames = (frames_a, frames_b)
        timing = [PortTiming(scenario, port, len(frames[port])) for port in range(2)]
        events = []

        # Coil k is taken with byte 4k + 3. At equal times a release comes before a frame start, and
        # a cut frame ends just before the frame that cuts it starts.
        for port in range(2):
            for k, frame in enumerate(frames[port]):
                if frame is None:
                    continue
                coils = timing[port].coils(k)
                events.append((timing[port].time(k, 3), 2, port, "start", k))
                if coils > 8:
                    events.append((timing[port].time(k, 35), 1, port, "middle", k))
                if coils == 16:
                    events.append((timing[port].time(k, 63), 2, port, "end", k))
                elif k + 1 < len(frames[port]):
                    events.append((timing[port].time(k + 1, 3), 2, port, "cut", k))
        reset_keys = (("reset_a_on", 0, "reset_on"), ("reset_a_off", 0, "reset_off"),
                      ("reset_b_on", 1, "reset_on"), ("reset_b_off", 1, "reset_off"),
                      ("engine_reset_on", 0, "engine_on"), ("engine_reset_off", 0, "engine_off"))
        for key, port, kind in reset_keys:
            frame = scenario.get(key, -1)
            if frame >= 0:
                events.append((timing[port].time(frame, 32), 0, port, kind, frame))
        frame = scenario.get("window_at", -1)
        if frame >= 0:
            events.append((timing[0].time(frame, scenario["window_byte"]), 0, 0, "window", frame))
        events.sort()

        for port in self.ports:
            port.state = self.start_state(port)
        for time_ps, _, port_index, kind, frame in events:
            self.expire(time_ps)
            port = self.ports[port_index]
            if kind == "start":
                self.frame_start(port, time_ps)
            elif kind == "middle":
                self.frame_middle(port, time_ps)
            elif kind == "end":
                self.frame_end(port, frames[port_index][frame], 16, time_ps)
            elif kind == "cut":
                self.frame_end(port, frames[port_index][frame], timing[port_index].coils(frame), time_ps)
            elif kind == "window":
                self.write(WINDOW, scenario["window_value"])
            elif kind == "reset_on":
                self.reset_port(port, time_ps)
            elif kind == "reset_off":
                self.release_port(port)
            elif kind == "engine_on":
                self.reset_engine()
            elif kind == "engine_off":
                self.release_engine(time_ps)

        # Both streams have ended, so every port still aligned stops in the end
        self.expire(math.inf)
        return self.samples
