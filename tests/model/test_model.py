"""Unit tests of the reference model and its generated cases."""

import filecmp
import math
import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import notchback_ddt as ddt  # noqa: E402


# phasor table and constants

def test_table_formula():
    assert ddt.TABLE_COS[0] == 32767 and ddt.TABLE_SIN[0] == 50
    assert ddt.TABLE_COS[255] == 23205 and ddt.TABLE_SIN[255] == 23134
    for r in range(256):
        angle = math.pi / 4 * (r + 0.5) / 256
        assert abs(ddt.TABLE_COS[r] - 32767 * math.cos(angle)) <= 0.5
        assert abs(ddt.TABLE_SIN[r] - 32767 * math.sin(angle)) <= 0.5


def test_phasor_quadrants():
    rng = random.Random(1)
    for _ in range(200):
        theta = rng.getrandbits(24)
        c, s = ddt.phasor(theta)
        assert ddt.phasor((theta + (1 << 22)) & ddt.MASK24) == (-s, c)
        assert ddt.phasor(theta | 0x1FFF) == (c, s)
        angle = 2 * math.pi * (theta >> 13 << 13) / (1 << 24) + 2 * math.pi / 2048 / 2
        assert abs(c - 32767 * math.cos(angle)) <= 1 and abs(s - 32767 * math.sin(angle)) <= 1


def test_cordic_constants():
    assert ddt.CORDIC_ATAN == [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24)) for i in range(16)]


# lane

def random_history(rng, full_scale):
    values = (32767, -32768) if full_scale else None
    shape = (ddt.WINDOW, ddt.BINS)
    if values:
        i = np.array([[rng.choice(values) for _ in range(shape[1])] for _ in range(shape[0])], dtype=np.int64)
        q = np.array([[rng.choice(values) for _ in range(shape[1])] for _ in range(shape[0])], dtype=np.int64)
    else:
        i = np.array([[rng.randint(-32768, 32767) for _ in range(shape[1])] for _ in range(shape[0])], dtype=np.int64)
        q = np.array([[rng.randint(-32768, 32767) for _ in range(shape[1])] for _ in range(shape[0])], dtype=np.int64)
    i[4] = 0
    q[4] = 0
    return i, q


@pytest.mark.parametrize("full_scale", [False, True])
def test_lane_matches_scalar(full_scale):
    rng = random.Random(7 + full_scale)
    i, q = random_history(rng, full_scale)
    for _ in range(2):
        phase, dstep = rng.getrandbits(24), rng.getrandbits(24)
        steps = tuple(rng.getrandbits(24) for _ in range(3))
        assert ddt.lane_sums(i, q, phase, dstep, steps) == ddt.lane_sums_scalar(i.tolist(), q.tolist(), phase, dstep, steps)


def test_doppler_rounding():
    assert ddt.round_doppler(-(1 << 15)) == 0
    assert ddt.round_doppler(-(1 << 15) - 1) == -1
    assert ddt.round_doppler((1 << 15) - 1) == 0
    assert ddt.round_doppler(1 << 15) == 1
    assert ddt.round_doppler((1 << 35) - 1) == (1 << 19) - 1
    assert ddt.round_doppler(-(1 << 35)) == -(1 << 19)


def test_full_scale_accumulator():
    column = [(-32768, -32768)] * ddt.WINDOW
    (acc_re, acc_im), (r_re, r_im) = ddt.lane_bin_scalar(column, 5 << 21, 0)
    assert acc_re == 12 * (32768 * 23134 + 32768 * 23205) and acc_im == 12 * 32768 * (23134 - 23205)
    assert r_re == (acc_re + (1 << 15)) >> 16 < (1 << 19)


# tracker arithmetic

def test_reduce_and_envelope():
    assert ddt.reduce_sum(-1) == -1
    assert ddt.reduce_sum((1 << 47) - 1) == (1 << 31) - 1
    assert ddt.envelope(-(1 << 31), -(1 << 31)) == (1 << 31) + (1 << 29) + (1 << 28)
    assert ddt.envelope(-8, 16) == 16 + 2 + 1


def test_discriminator():
    assert ddt.discriminator(0, 0) == 0
    assert ddt.discriminator(5, 0) == 32767
    assert ddt.discriminator(0, 5) == -32767
    assert ddt.discriminator(3, 1) == 16384
    assert ddt.discriminator(1, 2) == -10922
    assert ddt.discriminator(ddt.MASK32, ddt.MASK32 - 1) == 0


def test_cordic_angles():
    for turn in (0.0, 0.1, 0.25, 0.4, 0.5, -0.3, -0.05):
        re = round(1e9 * math.cos(2 * math.pi * turn))
        im = round(1e9 * math.sin(2 * math.pi * turn))
        error = ddt.wrap(ddt.cordic(re, im) - round(turn * (1 << 24)), 24)
        assert abs(error) < 200


def test_mulk():
    assert ddt.mulk(1 << 15, 1234) == 1234
    assert ddt.mulk(1 << 15, -1234) == (-1234) & ddt.MASK24
    assert ddt.mulk(1, -1) == ddt.MASK24
    assert ddt.mulk(0xFFFF, -(1 << 23)) == ((0xFFFF * -(1 << 23)) >> 15) & ddt.MASK24


# ingest

def beats(ingest, bins, first=True):
    closes = []
    for n, bin_index in enumerate(bins):
        closes += ingest.beat(first and n == 0, bin_index, n, -n)
    return closes


def test_ingest_rules():
    ingest = ddt.Ingest()
    assert beats(ingest, [0, 1], first=False) == []
    assert beats(ingest, range(512)) == [(True, 0)]
    assert ingest.valid[0] and ingest.bank_i[0, 511] == 511
    assert beats(ingest, [0, 1], first=False) == []
    assert ingest.err_long == 1
    assert beats(ingest, range(300)) == []
    assert beats(ingest, [0]) == [(False, 1)]
    assert ingest.err_short == 1 and not ingest.valid[1]
    order = list(range(512))
    order[9], order[10] = 10, 9
    assert beats(ingest, order[1:], first=False) == [(False, 2)]
    assert ingest.err_order == 1
    assert beats(ingest, [3] + list(range(1, 512))) == [(False, 3)]
    assert ingest.err_order == 2 and ingest.err_short == 1
    assert (ingest.err_long, ingest.bank) == (1, 3)


def test_bank_rotation_and_window():
    ingest = ddt.Ingest()
    for symbol in range(13):
        ingest.beat(True, 0, symbol, 0)
    beats(ingest, range(1, 512), first=False)
    assert ingest.bank == 12 and ingest.valid == [False] * 12 + [True]
    ingest.valid = [True] * 13
    ingest.valid[5] = False
    i, q = ingest.window(12)
    assert i[:, 0].tolist() == [1, 2, 3, 4, 0, 6, 7, 8, 9, 10, 11, 12]
    ingest.beat(True, 0, 99, 0)
    assert ingest.bank == 0 and not ingest.valid[0]


# registers

def test_seed_command_rules():
    registers = ddt.RegisterFile()
    registers.write(ddt.ADDR_SEED_DELAY, 0x111111)
    registers.write(ddt.ADDR_SEED_CMD, (1 << 31) | 3)
    registers.write(ddt.ADDR_SEED_DELAY, 0x222222)
    registers.write(ddt.ADDR_SEED_CMD, (1 << 31) | 5)
    assert registers.read(ddt.ADDR_SEED_CMD) == 0x103
    snapshot = registers.copy([0] * 6)
    assert snapshot.seed_valid and snapshot.seed_path == 3 and snapshot.seed_delay == 0x222222
    assert not registers.copy([0] * 6).seed_valid
    assert registers.read(ddt.ADDR_COPY_COUNT) == 2
    assert registers.read(ddt.ADDR_LOCK) == 8 and registers.read(ddt.ADDR_ID) == 0x4E440001


def test_coast_and_enable():
    tracker = ddt.Tracker()
    config = ddt.Config(enable=0x01, kc=1 << 14, lock_thr=0, seed_valid=True, seed_path=0,
                        seed_delay=1000, seed_doppler=(-4000) & ddt.MASK24, seed_phase=10, seed_spacing=0)
    packets = tracker.symbol(config, False, None)
    assert packets == [((0xA << 28) | (0x07 << 16) | 1, (1000 - 2000) & ddt.MASK24, (-4000) & ddt.MASK32, (10 - 4000) & ddt.MASK24, 0)]
    config = ddt.Config(enable=0x00)
    assert tracker.symbol(config, False, None) == []
    assert tracker.seeded == 1 and tracker.symbol_count == 2


# whole model

def test_lanes_do_not_change_packets():
    stream, _ = gen_cases.build_seeds()
    results = [ddt.Model(lanes).run(stream.words) for lanes in (2, 3, 4)]
    assert results[0] == results[1] == results[2]
    assert len(results[0]) == 19


def test_valid_bit_hides_stale_bins(monkeypatch):
    stream, _ = gen_cases.build_damaged()
    expected = ddt.Model().run(stream.words)
    monkeypatch.setattr(ddt.Ingest, "window", lambda self, newest: (
        self.bank_i[[(newest - 11 + j) % 13 for j in range(12)]],
        self.bank_q[[(newest - 11 + j) % 13 for j in range(12)]]))
    assert ddt.Model().run(stream.words)[-2:] != expected[-2:]


def test_cases_are_current(tmp_path):
    generated = gen_cases.generate(str(tmp_path), list(gen_cases.CASES))
    assert len(generated) == len(gen_cases.CASES)
    cases = os.path.join(ROOT, "tests", "cases")
    for name in gen_cases.CASES:
        for suffix in (".cmd.hex", ".pkt.hex", ".info.txt"):
            committed = os.path.join(cases, name + suffix)
            assert os.path.exists(committed), f"{committed} is missing"
            assert filecmp.cmp(committed, tmp_path / (name + suffix), shallow=False), f"{committed} is stale"
