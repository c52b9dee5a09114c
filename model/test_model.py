"""Unit tests of the reference model and the bank access plan (python3 -m pytest model)."""

import filecmp
import math
import operator
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import access_plan
import gen_cases
import ptx_model as model

IDENTITY = [32767] + [0] * 127
PMAX = 2 * 32767 * 32767
WINDOW = model.window_minimum(model.LANES)


def engine_config(**fields):
    return model.EngineConfig(cardiac_taps=IDENTITY, respiratory_taps=IDENTITY, **fields)


def snapshot_from_history(number, history, window=64, hist_gain=0):
    """Snapshot whose sums load exactly as `history` (32 complex samples)."""
    shift = model.clog2(window) + 4 - hist_gain
    sums = [(h_i << shift, h_q << shift) for h_i, h_q in history]
    return model.Snapshot(number, window, sums, True, True)


def chip_with_taps(nco=0, window=WINDOW, first_tap=0, **chip_options):
    chip = model.Chip(**chip_options)
    chip.write(model.COEF_ADDR, 0)
    chip.write(model.COEF_DATA, first_tap)
    for _ in range(model.TAPS - 1):
        chip.write(model.COEF_DATA, 0)
    chip.write(model.WINDOW, window)
    chip.write(model.NCO_A, nco)
    chip.write(model.NCO_B, nco)
    chip.write(model.CONTROL, 0x3)
    return chip


def ramp_frames(frames, port, seed=0):
    rng = random.Random(seed * 2 + port)
    return [[(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(16)]
            for _ in range(frames)]


def window_sums(frames, first, count, phase_of):
    sums = [[0, 0] for _ in range(16)]
    for k in range(first, first + count):
        for coil, (i, q) in enumerate(frames[k]):
            mix_i, mix_q = model.mix(i, q, phase_of(k))
            sums[coil][0] += mix_i
            sums[coil][1] += mix_q
    return [tuple(s) for s in sums]


def unit_inner(u, v):
    """|<u, v>| / (|u| |v|) for lists of (re, im)."""
    a = np.array([complex(*x) for x in u])
    b = np.array([complex(*x) for x in v])
    return abs(np.vdot(a, b)) / (np.linalg.norm(a) * np.linalg.norm(b))


# Number formats, tables and small blocks

def test_number_formats_round_and_saturate():
    assert model.sat16(40000) == 32767 and model.sat16(-40000) == -32767
    assert model.sat32(1 << 40) == (1 << 31) - 1 and model.sat32(-(1 << 40)) == -(1 << 31) + 1
    assert [model.rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert model.rnd(-7, 0) == -7
    assert model.signed16(0x8001) == -32767
    assert [model.clog2(n) for n in (64, 65, 100, 128, 4096)] == [6, 7, 7, 7, 12]


def test_sine_table_is_rounded_half_away_from_zero():
    for k in range(1024):
        value = 32767 * math.sin(2 * math.pi * k / 1024)
        assert model.SIN_TABLE[k] == int(math.copysign(math.floor(abs(value) + 0.5), value))
        assert model.COS_TABLE[k] == model.SIN_TABLE[(k + 256) % 1024]
    assert model.ATAN_TABLE[:4] == [8192, 4836, 2555, 1297]


def test_mixer_turns_sample_back_by_its_phase():
    for index in (0, 100, 300, 700):
        phase = index << 22
        sample = (model.COS_TABLE[index] // 2, model.SIN_TABLE[index] // 2)
        mix_i, mix_q = model.mix(*sample, phase)
        assert abs(mix_q) <= 8 and abs(mix_i - 131068) <= 8


def test_normalization_scales_and_keeps_sign():
    assert model.normalize([(0, 0)] * 32, model.unit_vector(0)) is None
    w = [(3 << 20, 0), (0, 4 << 20)] + [(0, 0)] * 30
    u = model.normalize(w, model.unit_vector(0))
    assert abs(u[0][0] - 19661) <= 1 and abs(u[1][1] - 26214) <= 1
    flipped = model.normalize(w, [(-32767, 0)] + [(0, 0)] * 31)
    assert flipped[0][0] == -u[0][0] and flipped[1][1] == -u[1][1]


def test_cordic_finds_and_removes_angle():
    rng = random.Random(5)
    for _ in range(200):
        angle = rng.uniform(-math.pi, math.pi)
        radius = rng.uniform(1e5, 1e9)
        theta = model.cordic_vector(round(radius * math.cos(angle)), round(radius * math.sin(angle)))
        error = model.signed16(theta - round(angle / (2 * math.pi) * 65536))
        assert abs(error) <= 4
        p = (round(5000 * math.cos(angle)), round(5000 * math.sin(angle)))
        phi = round(angle / (2 * math.pi) * 65536) & 0xFFFF
        assert abs(model.cordic_rotate(p, phi) - 5000) <= 4


def test_registers_clamp_window_and_hist_gain():
    registers = model.Registers(lanes=4)
    registers.write(model.WINDOW, 16)
    assert registers.window == 64
    registers.write(model.WINDOW, 5000)
    assert registers.window == 4096
    assert model.Registers(lanes=3).window == 96
    registers.write(model.SHIFTS, 7 << 12)
    assert registers.field(model.SHIFTS, 12, 3) == 4


def test_motion_sample_bytes_are_packed_msb_first():
    sample = model.Sample(0x1234, -2, 300, 0xA400)
    assert sample.hex == "1234fffe012ca400"


# Front end

def test_port_reset_realigns():
    window = WINDOW
    nco = 0x01234567
    frames_a = ramp_frames(5 * window, 0, seed=4)
    frames_b = ramp_frames(5 * window, 1, seed=4)
    chip = chip_with_taps(nco=nco, window=window)
    reset_on = window + 10
    reset_off = reset_on + 20
    scenario = {"reset_b_on": reset_on, "reset_b_off": reset_off}
    samples = chip.run(scenario, frames_a, frames_b)
    snapshots = chip.snapshots

    assert [s.number for s in samples] == [0, 1, 2, 3, 4]
    assert [(s.valid_a, s.valid_b) for s in snapshots] == [(True, True), (True, False)] + [(True, True)] * 3
    assert not any(s.slip for s in snapshots) and chip.ports[1].slips == 0 and chip.ports[0].slips == 0

    # Port B restarts its phase with the frame after the release and joins at port A's next swap
    join = 2 * window
    for n in (2, 3):
        first = n * window
        expected_a = window_sums(frames_a, first, window, lambda k: (k * nco) & model.MASK32)
        expected_b = window_sums(frames_b, first, window,
                                 lambda k: ((k - reset_off - 1) * nco) & model.MASK32)
        assert first >= join
        assert snapshots[n].sums[:16] == expected_a
        assert snapshots[n].sums[16:] == expected_b
    assert snapshots[1].sums[16:] == [(0, 0)] * 16
    assert samples[1].status >> 14 & 3 == 0b10


@pytest.mark.parametrize("offset_ns, first_frame", [(500, 191), (100, 192)])
def test_rejoin_takes_frame_nearest_to_window(offset_ns, first_frame):
    # Port A's window 2 starts with its frame 192. Port B's frame 191 starts 140 ns before it at an
    # offset of 500 ns, and its frame 192 starts 100 ns after it at an offset of 100 ns.
    window = WINDOW
    nco = 0x00F0F0F1
    frames_a = ramp_frames(6 * window, 0, seed=9)
    frames_b = ramp_frames(6 * window, 1, seed=9)
    chip = chip_with_taps(nco=nco)
    reset_off = window + 20
    scenario = {"offset_b_ps": offset_ns * 1000, "reset_b_on": window + 10, "reset_b_off": reset_off}
    samples = chip.run(scenario, frames_a, frames_b)
    snapshots = chip.snapshots

    assert [s.number for s in samples] == list(range(6))
    assert [s.valid_b for s in snapshots] == [True, False, True, True, True, True]
    assert chip.ports[0].slips == 0 and chip.ports[1].slips == 0
    for n in range(2, 6):
        expected_a = window_sums(frames_a, n * window, window, lambda k: (k * nco) & model.MASK32)
        expected_b = window_sums(frames_b, first_frame + (n - 2) * window, window,
                                 lambda k: ((k - reset_off - 1) * nco) & model.MASK32)
        assert snapshots[n].sums[:16] == expected_a
        assert snapshots[n].sums[16:] == expected_b


def test_stopped_port_loses_alignment():
    # Port B sends nothing from frame 232 to 393. Its last frame starts 2,133 ns before its
    # timeout, so port A drops its frames 233 and 234 and then goes on alone.
    window = WINDOW
    frames_a = ramp_frames(8 * window, 0, seed=3)
    frames_b = ramp_frames(8 * window, 1, seed=3)
    stop, resume = 2 * window + 40, 4 * window + 10
    frames_b[stop:resume] = [None] * (resume - stop)
    chip = chip_with_taps()
    samples = chip.run({}, frames_a, frames_b)
    snapshots = chip.snapshots

    assert [s.number for s in samples] == list(range(7))
    assert all(s.valid_a for s in snapshots)
    assert [s.valid_b for s in snapshots] == [True, True, False, False, False, True, True]
    assert chip.ports[0].slips == 2 and chip.ports[1].slips == 0
    assert [s.slip for s in snapshots] == [False, False, True, False, False, False, False]

    kept = [frames_a[k] for k in range(2 * window, 2 * window + 98) if k not in (233, 234)]
    assert snapshots[2].sums[:16] == window_sums(kept, 0, window, lambda k: 0)
    assert snapshots[3].sums[:16] == window_sums(frames_a, 2 * window + 98, window, lambda k: 0)

    # Port B rejoins with port A's window that starts at frame 482
    assert snapshots[5].sums[16:] == window_sums(frames_b, 5 * window + 2, window, lambda k: 0)


def test_released_port_without_frames_waits_again():
    # Port B is released for port A's window 2 but sends no frame until frame 300. It waits for
    # port A's window 4 instead of joining late with a stale count.
    window = WINDOW
    frames_a = ramp_frames(6 * window, 0, seed=6)
    frames_b = ramp_frames(6 * window, 1, seed=6)
    frames_b[190:300] = [None] * 110
    chip = chip_with_taps()
    samples = chip.run({"reset_b_on": window + 10, "reset_b_off": window + 20}, frames_a, frames_b)

    assert [s.number for s in samples] == list(range(6))
    assert [s.valid_b for s in chip.snapshots] == [True, False, False, False, True, True]
    assert chip.ports[0].slips == 0 and chip.ports[1].slips == 0
    assert chip.snapshots[4].sums[16:] == window_sums(frames_b, 4 * window, window, lambda k: 0)


@pytest.mark.parametrize("lead_ns", [450, 500, 590])
def test_dropped_frames_keep_running_port_window(lead_ns):
    # Port B's clock stops for 3 us just after the start of its frame 232. Port A's frames 234 to 236
    # start before port B times out and are dropped, and each of them restarts port A's own quiet
    # count, so port A keeps its window 2. Its frame 237 comes 3,200 - lead ns after port B's last
    # start, later than 256 cycles after its frame 233.
    window = WINDOW
    frames_a = ramp_frames(7 * window, 0, seed=12)
    frames_b = ramp_frames(7 * window - 6, 1, seed=12)
    stop = 2 * window + 40
    chip = chip_with_taps()
    scenario = {"offset_b_ps": lead_ns * 1000, "stop_b_at": stop, "stop_b_byte": 8, "stop_b_ps": 3_000_000}
    samples = chip.run(scenario, frames_a, frames_b)
    snapshots = chip.snapshots

    assert [s.number for s in samples[:6]] == list(range(6))
    assert all(s.valid_a for s in snapshots[:6])
    assert [s.valid_b for s in snapshots[:6]] == [True, True, False, True, True, True]
    assert [s.slip for s in snapshots[:6]] == [False, False, True, False, False, False]
    assert chip.ports[0].slips == 3

    dropped = (stop + 2, stop + 3, stop + 4)
    kept = [frames_a[k] for k in range(2 * window, 2 * window + 99) if k not in dropped]
    assert snapshots[2].sums[:16] == window_sums(kept, 0, window, lambda k: 0)
    assert snapshots[3].sums[:16] == window_sums(frames_a, 2 * window + 99, window, lambda k: 0)


@pytest.mark.parametrize("cut_byte", [4, 6, 23, 37, 60, 63])
def test_cut_frame_counts_and_drops_its_coils(cut_byte):
    # A new frame pin on a byte of port A's frame 192, the first of window 2. The coils that the cut
    # frame completed are written, the others take their first product from frame 193. The cut
    # frame counts toward N and leaves the NCO phase as it was.
    window = WINDOW
    nco = 0x01234567
    frames_a = ramp_frames(5 * window, 0, seed=8)
    frames_b = ramp_frames(5 * window, 1, seed=8)
    cut = 2 * window
    chip = chip_with_taps(nco=nco)
    samples = chip.run({"cut_a_at": cut, "cut_a_byte": cut_byte}, frames_a, frames_b)
    snapshots = chip.snapshots

    assert [s.number for s in samples] == list(range(5))
    assert all(s.valid_a and s.valid_b and not s.slip for s in snapshots)
    def phase_a(k):
        return ((k - (k > cut)) * nco) & model.MASK32

    whole = cut_byte // 4
    head = window_sums(frames_a, cut, 1, phase_a)
    later = window_sums(frames_a, cut + 1, window - 1, phase_a)
    expected = [tuple(map(operator.add, h, s)) if coil < whole else s
                for coil, (h, s) in enumerate(zip(head, later))]
    assert snapshots[2].sums[:16] == expected
    assert snapshots[3].sums[:16] == window_sums(frames_a, 3 * window, window, phase_a)
    assert snapshots[2].sums[16:] == window_sums(frames_b, 2 * window, window, lambda k: (k * nco) & model.MASK32)


def test_cut_last_frame_ends_window_at_cut():
    # Frame 287, the last of window 2, cut after coil 4: the window ends with the cut, and frame 288
    # opens window 3 from where the cut frame stopped.
    window = WINDOW
    frames_a = ramp_frames(5 * window, 0, seed=10)
    frames_b = ramp_frames(5 * window, 1, seed=10)
    cut = 3 * window - 1
    chip = chip_with_taps()
    chip.run({"cut_a_at": cut, "cut_a_byte": 20}, frames_a, frames_b)
    snapshots = chip.snapshots

    assert all(s.valid_a and s.valid_b for s in snapshots)
    head = window_sums(frames_a, 2 * window, window - 1, lambda k: 0)
    last = window_sums(frames_a, cut, 1, lambda k: 0)
    expected = [tuple(map(operator.add, h, s)) if coil < 5 else h for coil, (h, s) in enumerate(zip(head, last))]
    assert snapshots[2].sums[:16] == expected
    assert snapshots[3].sums[:16] == window_sums(frames_a, 3 * window, window, lambda k: 0)


def test_coil_without_product_invalidates_window():
    # Every frame of port A's first window loses coil 15, so port A's window is invalid and its
    # coils are zero. Port B's window is whole and valid.
    window = 64
    chip = chip_with_taps(window=window, lanes=4)
    port_a, port_b = chip.ports
    for port in chip.ports:
        port.state = chip.start_state(port)
    frames_a = ramp_frames(window, 0, seed=11)
    frames_b = ramp_frames(window, 1, seed=11)
    for k in range(window):
        time_ps = k * 640000
        chip.frame_start(port_a, time_ps + 30000)
        chip.frame_start(port_b, time_ps + 30000)
        chip.frame_end(port_a, frames_a[k], 15, time_ps + 600000)
        chip.frame_end(port_b, frames_b[k], 16, time_ps + 630000)

    assert len(chip.snapshots) == 1
    snapshot = chip.snapshots[0]
    assert not snapshot.valid_a and snapshot.valid_b
    assert snapshot.sums[:16] == [(0, 0)] * 16
    assert snapshot.sums[16:] == window_sums(frames_b, 0, window, lambda k: 0)
    assert chip.samples[0].status >> 14 & 3 == 0b01


@pytest.mark.parametrize("frame, byte, first_long", [(192, 24, 3), (191, 40, 2), (192, 50, 3), (192, 2, 2)])
def test_window_write_takes_one_n_for_both_ports(frame, byte, first_long):
    # Port B is 320 ns behind port A. WINDOW changes from 96 to 118 on a byte of port A's frame: before
    # port A opens window 2 (frame 191, or byte 2 of frame 192, ahead of coil 0 on byte 3), between
    # the two ports' starts of window 2 (byte 24) or after both (byte 50).
    window = WINDOW
    longer = 118
    frames_a = ramp_frames(2 * window + 3 * longer, 0, seed=14)
    frames_b = ramp_frames(2 * window + 3 * longer, 1, seed=14)
    chip = chip_with_taps()
    scenario = {"offset_b_ps": 320000, "window_at": frame, "window_byte": byte, "window_value": longer}
    samples = chip.run(scenario, frames_a, frames_b)
    snapshots = chip.snapshots

    lengths = [window] * first_long + [longer] * (len(snapshots) - first_long)
    assert [s.window for s in snapshots] == lengths
    assert [s.number for s in samples] == list(range(len(snapshots)))
    start = 0
    for snapshot, length in zip(snapshots, lengths):
        assert snapshot.valid_a and snapshot.valid_b
        assert snapshot.sums[:16] == window_sums(frames_a, start, length, lambda k: 0)
        assert snapshot.sums[16:] == window_sums(frames_b, start, length, lambda k: 0)
        start += length
    assert start > 2 * window + 2 * longer


def test_port_timing_follows_pauses_cuts_and_stops():
    scenario = {"offset_b_ps": 480000, "pause_a_at": 1, "pause_every": 3, "pause_bytes": 96,
                "cut_a_at": 2, "cut_a_byte": 6, "stop_b_at": 1, "stop_b_byte": 8, "stop_b_ps": 3200000}
    port_a = model.PortTiming(scenario, 0, 8)
    port_b = model.PortTiming(scenario, 1, 8)

    # Port A pauses ahead of frames 2 and 5, and its frame 2 ends on byte 6
    assert [port_a.time(k, 0) // 10000 for k in range(7)] == [0, 64, 224, 230, 294, 454, 518]
    assert [port_a.coils(k) for k in range(4)] == [16, 16, 1, 16]

    # sb_clk stops after byte 8 of port B's frame 1
    assert port_b.time(1, 8) == 480000 + 72 * 10000
    assert port_b.time(1, 9) == 480000 + 73 * 10000 + 3200000
    assert port_b.time(2, 0) == 480000 + 128 * 10000 + 3200000


def test_pauses_leave_samples_unchanged():
    # Pauses of 192 core cycles move the frames but keep the alignment and every window
    frames_a = ramp_frames(4 * WINDOW, 0, seed=13)
    frames_b = ramp_frames(4 * WINDOW, 1, seed=13)
    scenario = {"offset_b_ps": 480000}
    plain = chip_with_taps(first_tap=0x40004000).run(scenario, frames_a, frames_b)
    scenario.update(pause_a_at=50, pause_b_at=138, pause_every=140, pause_bytes=96)
    paused = chip_with_taps(first_tap=0x40004000).run(scenario, frames_a, frames_b)
    assert [s.hex for s in paused] == [s.hex for s in plain]
    assert len(plain) == 4


def test_history_headroom():
    # Half-scale tone at phase 0, N = 64
    chip = chip_with_taps(window=64, lanes=4)
    frames = [[(16384, 0)] * 16 for _ in range(64)]
    samples = chip.run({}, frames, frames)
    assert chip.engine.history[5][0] == (8192, 0)
    assert not samples[0].status >> 7 & 1

    # Full-scale tone at every N, from the largest mixer product
    largest = max(abs(v) for k in range(1024)
                  for v in model.mix(model.COS_TABLE[k], model.SIN_TABLE[k], k << 22))
    assert largest < 1 << 18
    for window in range(64, 4097):
        h, clipped = model.history_sample(window * largest, window, 0)
        assert not clipped and h <= 16384
        h, clipped = model.history_sample(-window * largest, window, 0)
        assert not clipped

    # Full-scale tone through the front end
    for window in (WINDOW, 100, 4096):
        chip = chip_with_taps(window=window, nco=0x05000000)
        frames = []
        for k in range(window):
            index = ((k * 0x05000000) & model.MASK32) >> 22
            frames.append([(model.COS_TABLE[index], model.SIN_TABLE[index])] * 16)
        samples = chip.run({}, frames, frames)
        assert len(samples) == 1 and not samples[0].status >> 7 & 1
        assert chip.engine.history[0][0][0] >= 8191


def test_overrun_skips_windows_and_flags_next_sample():
    # A window of 96 frames at 7.2 ns a byte lasts 5,308 cycles, less than the engine's 5,600
    chip = chip_with_taps()
    assert chip.engine_ps == 5600 * model.CORE_PERIOD_PS
    frames = ramp_frames(6 * WINDOW, 0)
    samples = chip.run({"period_a_ps": 7200, "period_b_ps": 7200}, frames, frames)
    assert [s.number for s in samples] == [0, 2, 4]
    assert [s.status >> 8 & 1 for s in samples] == [0, 1, 1]
    assert chip.overruns == 3


def test_rate_difference_drops_frames_on_fast_port():
    # Both streams end together, so that no window closes after one port has stopped
    chip = chip_with_taps()
    frames_a = ramp_frames(10 * WINDOW, 0)
    frames_b = frames_a[:10 * WINDOW * 10000 // 10500]
    samples = chip.run({"period_b_ps": 10500}, frames_a, frames_b)
    assert abs(chip.ports[0].slips - (len(frames_a) - len(frames_b))) <= 2
    assert chip.ports[1].slips <= 1
    assert any(s.status >> 5 & 1 for s in samples)
    assert all(s.status >> 14 == 0b11 for s in samples)


def test_engine_reset_restarts_numbering_and_state():
    frames_a = ramp_frames(8 * WINDOW, 0, seed=7)
    frames_b = ramp_frames(8 * WINDOW, 1, seed=7)
    chip = chip_with_taps(first_tap=0x40004000)
    samples = chip.run({"engine_reset_on": 100, "engine_reset_off": 110}, frames_a, frames_b)
    fresh = chip_with_taps(first_tap=0x40004000)
    expected = fresh.run({}, frames_a[111:], frames_b[111:])
    assert [s.number for s in samples] == [0, 0, 1, 2, 3, 4, 5]
    assert [s.hex for s in samples[1:]] == [s.hex for s in expected]
    assert all(s.out_c != 0 for s in expected)


# Engine review cases

def test_quadrature_cardiac_follows_motion():
    engine = model.Engine()
    config = engine_config(cov_shift=4, phase_shift=3, power_shift=2, polarity_window=16, mean_shift=4)
    period = 16
    motion = [float(gen_cases.cardiac_wave(k / period)) for k in range(320)]
    outputs = []
    pols = []
    for k, m in enumerate(motion):
        history = [(0, round(3000 * m))] * 32
        sample = engine.process(snapshot_from_history(k, history), config)
        outputs.append(sample.out_c)
        pols.append(sample.status >> 11 & 1)
    tail = slice(160, None)
    assert np.corrcoef(outputs[tail], motion[tail])[0, 1] > 0.95
    assert np.dot(outputs[tail], motion[tail]) > 0
    assert len(set(pols[tail])) == 1


def test_zero_start_recovers():
    engine = model.Engine()
    config = engine_config(cov_shift=3, phase_shift=3, power_shift=2, polarity_window=0, mean_shift=3)
    rng = random.Random(2)
    vector = [(0, 0)] + [(rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for _ in range(31)]
    silent = 32
    valid = []
    for k in range(silent + 80):
        m = math.sin(2 * math.pi * k / 10) if k >= silent else 0.0
        history = [(round(v_r * m), round(v_i * m)) for v_r, v_i in vector]
        sample = engine.process(snapshot_from_history(k, history), config)
        valid.append(sample.status >> 12 & 3)
        if k <= silent:
            assert engine.u[0] == model.unit_vector((k + 1) % 32)

    # The tone meets the unit vector of the disconnected coil 0 first, so one more fallback
    assert valid[:silent + 1] == [0] * (silent + 1)
    assert all(v == 3 for v in valid[silent + 1:])
    for band in range(2):
        assert unit_inner(engine.u[band], vector) > 0.99
        assert engine.u[band][0] == (0, 0)


def test_static_carrier_respiratory_follows_motion():
    engine = model.Engine()
    config = engine_config(cov_shift=4, phase_shift=3, power_shift=2, polarity_window=0, mean_shift=5)
    motion = [math.sin(2 * math.pi * k / 40) for k in range(400)]
    outputs = []
    for k, m in enumerate(motion):
        history = [(10000 + round(100 * m), 0)] * 16 + [(10000 - round(100 * m), 0)] * 16
        sample = engine.process(snapshot_from_history(k, history), config)
        outputs.append(sample.out_r)
    u = [complex(*x) for x in engine.u[1]]
    reference = u[0]
    projections = [(x * reference.conjugate()).real for x in u]
    assert all(p > 0 for p in projections[:16]) and all(p < 0 for p in projections[16:])
    magnitudes = [abs(x) for x in u]
    assert max(magnitudes) < 1.2 * min(magnitudes)
    assert abs(np.corrcoef(outputs[300:], motion[300:])[0, 1]) > 0.9


def test_weak_signal_builds_covariance():
    shift = 11
    rng = random.Random(11)
    elements = [(0, 0), (3, 17), (31, 31)]
    values = {(band, i, j): [0, 0] for band in range(2) for i, j in elements}
    undithered = 0
    trace = []
    seed = model.SEED_RESET
    for _ in range(14000):
        y = 30 * rng.choice((-1, 1))
        p_r, p_i = model.covariance_products((y, 0), (y, 0))
        for (band, i, j), c in values.items():
            c[0] = model.covariance_update(c[0], p_r, model.dither(seed, band, 0, i, j, shift), shift)
            c[1] = model.covariance_update(c[1], p_i, model.dither(seed, band, 1, i, j, shift), shift)
        undithered = model.covariance_update(undithered, p_r, 0, shift)
        trace.append([c[0] for c in values.values()] + [c[1] for c in values.values()])
        seed = model.advance_seed(seed)
    late = np.array(trace[-3000:])
    real = late[:, :len(values)].mean(axis=0)
    imaginary = late[:, len(values):].mean(axis=0)
    assert np.all(abs(real - 900) < 40), real
    assert np.all(abs(imaginary) < 10), imaginary
    assert undithered == 0


def test_fullscale_covariance_does_not_saturate():
    shift = 15
    extremes = [(32767, 32767), (-32767, 32767), (32767, -32767), (-32767, -32767), (32767, 0), (0, -32767)]
    largest = max(abs(p) for a in extremes for b in extremes for p in model.covariance_products(a, b))
    assert largest == PMAX and PMAX < (1 << 31) - 1

    # Every update stays between the old value and the product, so nothing reaches sat32
    rng = random.Random(15)
    cases = [(c, p, d) for c in (-PMAX, 0, PMAX) for p in (-PMAX, 0, PMAX) for d in (0, (1 << shift) - 1)]
    cases += [(rng.randint(-PMAX, PMAX), rng.randint(-PMAX, PMAX), rng.randrange(1 << shift))
              for _ in range(100000)]
    for c, p, d in cases:
        updated = model.covariance_update(c, p, d, shift)
        assert min(c, p) <= updated <= max(c, p)

    # Engine in steady state at full scale
    engine = model.Engine()
    config = engine_config(cov_shift=shift, power_shift=7, polarity_window=0, mean_shift=0)
    history = [extremes[c % 4] for c in range(32)]
    for i in range(32):
        for j in range(i, 32):
            engine.cov[0][i][j] = model.covariance_products(history[i], history[j])
    for k in range(20):
        engine.process(snapshot_from_history(k, history, hist_gain=0), config)
        for i in range(32):
            for j in range(i, 32):
                c_r, c_i = engine.cov[0][i][j]
                assert abs(c_r) <= PMAX and abs(c_i) <= PMAX


# Access plan

@pytest.mark.parametrize("lanes", [3, 4, 5, 6])
def test_access_plan(lanes):
    errors, owners = access_plan.check_bank_map()
    assert errors == []
    for hist_ptr in (0, 1, 77):
        errors, _ = access_plan.check_plan(lanes, owners, hist_ptr)
        assert errors == []


def test_access_plan_cycle_counts_match_phase_table():
    _, spans = access_plan.schedule(4)
    steps = {name: steps for name, _, steps, _ in spans}
    assert steps["filter"] == 2048
    assert steps["covariance 0"] + steps["covariance 1"] == 576
    assert steps["power 0"] + steps["power 1"] == 1024


@pytest.mark.parametrize("lanes", [3, 4, 5, 6])
def test_engine_busy_time_fits_shortest_window(lanes):
    _, spans = access_plan.schedule(lanes)
    lane_steps = sum(steps for _, _, steps, _ in spans)
    window_cycles = model.window_minimum(lanes) * 640000 // model.CORE_PERIOD_PS
    assert lane_steps < model.engine_busy_cycles(lanes) < window_cycles


# Cases

def test_cases_are_current(tmp_path):
    for run in gen_cases.runs():
        scenario, writes, frames_a, frames_b, samples = gen_cases.simulate(run)
        assert scenario["samples"] == run["samples"]
        gen_cases.write_case(tmp_path / run["name"], run, scenario, writes, frames_a, frames_b, samples)
        committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / run["name"]
        for name in ("scenario.txt", "config.txt", "port_a.hex", "port_b.hex", "expect.hex"):
            assert filecmp.cmp(tmp_path / run["name"] / name, committed / name, shallow=False), name
