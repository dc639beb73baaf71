"""Bit-accurate reference model of Notchback-DDT."""

import argparse
import math
import sys

import numpy as np

BANKS = 13
BINS = 512
WINDOW = 12
PATHS = 8
ITEMS = 3 * PATHS
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

TERMINATOR = 0xFFFFFFFF
OP_WRITE = 0x01
OP_IDLE = 0x02
OP_BEAT = 0x03
OP_WAIT = 0x04
OP_END = 0xFF

ID_VALUE = 0x4E440001
LOCK_RESET = 8

ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_GAIN_PHASE = 0x008
ADDR_GAIN_DOPPLER = 0x00C
ADDR_GAIN_DELAY = 0x010
ADDR_LOCK = 0x014
ADDR_SEED_DELAY = 0x020
ADDR_SEED_DOPPLER = 0x024
ADDR_SEED_PHASE = 0x028
ADDR_SEED_SPACING = 0x02C
ADDR_SEED_CMD = 0x030
ADDR_STATUS = 0x040
ADDR_ERR_SHORT = 0x044
ADDR_ERR_LONG = 0x048
ADDR_ERR_ORDER = 0x04C
ADDR_RPT_DROP = 0x050
ADDR_COPY_COUNT = 0x054
ADDR_MBOX_CMD = 0x060
ADDR_MBOX_LO = 0x064
ADDR_MBOX_HI = 0x068


# integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


# phasor table

TABLE_COS = [round_half_away(32767 * math.cos(math.pi / 4 * (r + 0.5) / 256)) for r in range(256)]
TABLE_SIN = [round_half_away(32767 * math.sin(math.pi / 4 * (r + 0.5) / 256)) for r in range(256)]


def phasor(theta):
    theta &= MASK24
    octant = theta >> 21
    r = (theta >> 13) & 0xFF
    if octant & 1:
        cb, sb = TABLE_SIN[255 - r], TABLE_COS[255 - r]
    else:
        cb, sb = TABLE_COS[r], TABLE_SIN[r]
    quadrant = octant >> 1
    if quadrant == 0:
        return cb, sb
    if quadrant == 1:
        return -sb, cb
    if quadrant == 2:
        return -cb, -sb
    return sb, -cb


# theta[12:0] is ignored, so 2048 entries cover every phase
PHASOR_COS = np.array([phasor(index << 13)[0] for index in range(2048)], dtype=np.int64)
PHASOR_SIN = np.array([phasor(index << 13)[1] for index in range(2048)], dtype=np.int64)


# lane arithmetic

def cmac(a, b, c, s):
    return a * c + b * s, b * c - a * s


def round_doppler(acc):
    return saturate((wrap(acc, 36) + (1 << 15)) >> 16, 20)


def lane_bin_scalar(column, phase, dstep):
    """Doppler sum of one bin: column holds 12 (I, Q) pairs, already zero where invalid."""
    acc_re = 0
    acc_im = 0
    theta = phase & MASK24
    for a, b in column:
        c, s = phasor(theta)
        re, im = cmac(a, b, c, s)
        acc_re = wrap(acc_re + re, 36)
        acc_im = wrap(acc_im + im, 36)
        theta = (theta + dstep) & MASK24
    return (acc_re, acc_im), (round_doppler(acc_re), round_doppler(acc_im))


def lane_sums_scalar(history_i, history_q, phase, dstep, delay_steps):
    """Plain-integer lane: history_x[j][k] for stored symbol j, bin k (zero where invalid)."""
    sums = [[0, 0] for _ in delay_steps]
    thetas = [0 for _ in delay_steps]
    for k in range(BINS):
        column = [(history_i[j][k], history_q[j][k]) for j in range(WINDOW)]
        _, (r_re, r_im) = lane_bin_scalar(column, phase, dstep)
        for x, step in enumerate(delay_steps):
            c, s = phasor(thetas[x])
            re, im = cmac(r_re, r_im, c, s)
            sums[x][0] = wrap(sums[x][0] + re, 48)
            sums[x][1] = wrap(sums[x][1] + im, 48)
            thetas[x] = (thetas[x] + step) & MASK24
    return [tuple(pair) for pair in sums]


def wrap_array(values, bits):
    values = values & ((1 << bits) - 1)
    return np.where(values >> (bits - 1) != 0, values - (1 << bits), values)


class LaneStats:
    """Largest magnitudes seen in the lane datapath."""

    def __init__(self):
        self.doppler_acc = 0
        self.doppler_sum = 0
        self.delay_acc = 0

    def merge(self, doppler_acc, doppler_sum, delay_acc):
        self.doppler_acc = max(self.doppler_acc, doppler_acc)
        self.doppler_sum = max(self.doppler_sum, doppler_sum)
        self.delay_acc = max(self.delay_acc, delay_acc)


def lane_sums(history_i, history_q, phase, dstep, delay_steps, stats=None, trace=None):
    """NumPy lane, exact in int64: history_x has shape (12, 512), zero where invalid."""
    thetas = [(phase + dstep * j) & MASK24 for j in range(WINDOW)]
    c = np.array([phasor(theta)[0] for theta in thetas], dtype=np.int64)
    s = np.array([phasor(theta)[1] for theta in thetas], dtype=np.int64)
    acc_re = wrap_array(c @ history_i + s @ history_q, 36)
    acc_im = wrap_array(c @ history_q - s @ history_i, 36)
    r_re = np.clip((acc_re + (1 << 15)) >> 16, -(1 << 19), (1 << 19) - 1)
    r_im = np.clip((acc_im + (1 << 15)) >> 16, -(1 << 19), (1 << 19) - 1)

    bins = np.arange(BINS, dtype=np.int64)
    sums = []
    for step in delay_steps:
        index = ((step * bins) & MASK24) >> 13
        pc = PHASOR_COS[index]
        ps = PHASOR_SIN[index]
        total_re = wrap(int(np.sum(r_re * pc + r_im * ps)), 48)
        total_im = wrap(int(np.sum(r_im * pc - r_re * ps)), 48)
        sums.append((total_re, total_im))

    if stats is not None:
        stats.merge(
            int(max(np.abs(acc_re).max(), np.abs(acc_im).max())),
            int(max(np.abs(r_re).max(), np.abs(r_im).max())),
            max(max(abs(v) for v in pair) for pair in sums),
        )
    if trace is not None:
        trace["thetas"] = thetas
        trace["acc"] = (acc_re, acc_im)
        trace["round"] = (r_re, r_im)
    return sums


# tracker arithmetic

def reduce_sum(value):
    return saturate(value >> 12, 32)


def envelope(re, im):
    mag_re = abs(re) & MASK32
    mag_im = abs(im) & MASK32
    high = max(mag_re, mag_im)
    low = min(mag_re, mag_im)
    return high + (low >> 2) + (low >> 3)


def discriminator(a, b):
    num = a - b
    den = a + b
    if den == 0:
        return 0
    quotient = min((abs(num) << 15) // den, 32767)
    return -quotient if num < 0 else quotient


# atan_i = round(atan(2^-i) / (2*pi) * 2^24)
CORDIC_ATAN = [
    2097152, 1238021, 654136, 332050,
    166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304,
    652, 326, 163, 81,
]


def cordic(re, im):
    x = wrap(re, 36)
    y = wrap(im, 36)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 23
    for i, angle in enumerate(CORDIC_ATAN):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return wrap(z, 24)


def mulk(gain, error):
    return ((gain * wrap(error, 24)) >> 15) & MASK24


# configuration

class Config:
    """Snapshot the core takes at a symbol boundary."""

    def __init__(self, **fields):
        self.enable = fields.get("enable", 0)
        self.kp = fields.get("kp", 0)
        self.kfi = fields.get("kfi", 0)
        self.kfd = fields.get("kfd", 0)
        self.kd = fields.get("kd", 0)
        self.kc = fields.get("kc", 0)
        self.lock_thr = fields.get("lock_thr", LOCK_RESET)
        self.seed_valid = fields.get("seed_valid", False)
        self.seed_path = fields.get("seed_path", 0)
        self.seed_delay = fields.get("seed_delay", 0)
        self.seed_doppler = fields.get("seed_doppler", 0)
        self.seed_phase = fields.get("seed_phase", 0)
        self.seed_spacing = fields.get("seed_spacing", 0)


class RegisterFile:
    """Fabric-side registers and their copy at each boundary."""

    def __init__(self):
        self.control = 0
        self.gain_phase = 0
        self.gain_doppler = 0
        self.gain_delay = 0
        self.lock = LOCK_RESET
        self.seed_delay = 0
        self.seed_doppler = 0
        self.seed_phase = 0
        self.seed_spacing = 0
        self.seed_busy = False
        self.seed_path = 0
        self.status = [0] * 6
        self.copy_count = 0

    def write(self, address, data):
        data &= MASK32
        if address & 3:
            return
        if address == ADDR_CONTROL:
            self.control = data & 0xFF
        elif address == ADDR_GAIN_PHASE:
            self.gain_phase = data
        elif address == ADDR_GAIN_DOPPLER:
            self.gain_doppler = data & 0xFFFF
        elif address == ADDR_GAIN_DELAY:
            self.gain_delay = data
        elif address == ADDR_LOCK:
            self.lock = data & 0xFF
        elif address == ADDR_SEED_DELAY:
            self.seed_delay = data & MASK24
        elif address == ADDR_SEED_DOPPLER:
            self.seed_doppler = data & MASK24
        elif address == ADDR_SEED_PHASE:
            self.seed_phase = data & MASK24
        elif address == ADDR_SEED_SPACING:
            self.seed_spacing = data
        elif address == ADDR_SEED_CMD:
            # A write without go and a go while busy leave the command alone.
            if data >> 31 and not self.seed_busy:
                self.seed_busy = True
                self.seed_path = data & 7

    def read(self, address):
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_CONTROL: self.control,
            ADDR_GAIN_PHASE: self.gain_phase,
            ADDR_GAIN_DOPPLER: self.gain_doppler,
            ADDR_GAIN_DELAY: self.gain_delay,
            ADDR_LOCK: self.lock,
            ADDR_SEED_DELAY: self.seed_delay,
            ADDR_SEED_DOPPLER: self.seed_doppler,
            ADDR_SEED_PHASE: self.seed_phase,
            ADDR_SEED_SPACING: self.seed_spacing,
            ADDR_SEED_CMD: (int(self.seed_busy) << 8) | self.seed_path,
            ADDR_STATUS: self.status[0],
            ADDR_ERR_SHORT: self.status[1],
            ADDR_ERR_LONG: self.status[2],
            ADDR_ERR_ORDER: self.status[3],
            ADDR_RPT_DROP: self.status[4],
            ADDR_COPY_COUNT: self.copy_count,
        }
        return values.get(address, 0)

    def copy(self, core_status):
        self.status = list(core_status)
        snapshot = Config(
            enable=self.control,
            kp=self.gain_phase & 0xFFFF,
            kfi=self.gain_phase >> 16,
            kfd=self.gain_doppler & 0xFFFF,
            kd=self.gain_delay & 0xFFFF,
            kc=self.gain_delay >> 16,
            lock_thr=self.lock,
            seed_valid=self.seed_busy,
            seed_path=self.seed_path,
            seed_delay=self.seed_delay,
            seed_doppler=self.seed_doppler,
            seed_phase=self.seed_phase,
            seed_spacing=self.seed_spacing,
        )
        self.seed_busy = False
        self.copy_count = (self.copy_count + 1) & 0xFFFF
        return snapshot


# ingest

class Ingest:
    def __init__(self):
        self.bank_i = np.zeros((BANKS, BINS), dtype=np.int64)
        self.bank_q = np.zeros((BANKS, BINS), dtype=np.int64)
        self.valid = [False] * BANKS
        self.started = False
        self.open = False
        self.bank = 0
        self.count = 0
        self.damaged = False
        self.long_armed = False
        self.err_short = 0
        self.err_long = 0
        self.err_order = 0

    def beat(self, first, bin_index, i, q):
        """Take one beat and return the (good, bank) of every symbol it closes."""
        closes = []
        if first:
            if self.open:
                self.err_short = (self.err_short + 1) & 0xFFFF
                closes.append((False, self.bank))
            self.bank = (self.bank + 1) % BANKS if self.started else 0
            self.started = True
            self.open = True
            self.count = 0
            self.damaged = False
            self.long_armed = False
            self.valid[self.bank] = False
        elif not self.open:
            if self.long_armed:
                self.err_long = (self.err_long + 1) & 0xFFFF
                self.long_armed = False
            return closes

        if not self.damaged and bin_index != self.count:
            self.damaged = True
            self.err_order = (self.err_order + 1) & 0xFFFF
        if not self.damaged:
            self.bank_i[self.bank, bin_index] = wrap(i, 16)
            self.bank_q[self.bank, bin_index] = wrap(q, 16)
        self.count += 1
        if self.count == BINS:
            good = not self.damaged
            self.valid[self.bank] = good
            self.open = False
            self.long_armed = True
            closes.append((good, self.bank))
        return closes

    def window(self, newest):
        banks = [(newest - WINDOW + 1 + j) % BANKS for j in range(WINDOW)]
        mask = np.array([self.valid[b] for b in banks], dtype=np.int64)[:, None]
        return self.bank_i[banks] * mask, self.bank_q[banks] * mask


# tracker

class PathResult:
    def __init__(self):
        self.items = set()
        self.early_f = 0
        self.late_f = 0
        self.early_d = 0
        self.late_d = 0
        self.prompt = (0, 0)


class Tracker:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.ram = [0] * 64
        self.seeded = 0
        self.locked = 0
        self.symbol_count = 0
        self.stats = LaneStats()
        self.item_hook = None

    def word(self, path, index):
        return self.ram[path * 8 + index]

    def put(self, path, index, value):
        self.ram[path * 8 + index] = value & ((1 << 64) - 1)

    def lane_parameters(self, item):
        path, t = divmod(item, 3)
        if not (self.seeded >> path) & 1:
            return 0, 0, (0, 0, 0)
        delay = self.word(path, 0)
        doppler = self.word(path, 1)
        phase = self.word(path, 2)
        spacing = self.word(path, 7)
        sd = spacing & 0xFFFF
        sf = (spacing >> 16) & 0xFFFF
        dstep = (doppler + (-sf, 0, sf)[t]) & MASK24
        steps = tuple((-(delay + offset)) & MASK24 for offset in (-sd, 0, sd))
        return phase, dstep, steps

    def status(self):
        return self.symbol_count, self.seeded, self.locked

    def symbol(self, config, good, history):
        """One symbol boundary; history is (I, Q) of the window or None when damaged."""
        self.symbol_count = (self.symbol_count + 1) & 0xFFFF
        seeded_now = -1
        if config.seed_valid:
            path = config.seed_path
            record = (config.seed_delay, config.seed_doppler, config.seed_phase, 0, 0, 0, 0,
                      config.seed_spacing)
            for index, value in enumerate(record):
                self.put(path, index, value)
            self.seeded |= 1 << path
            self.locked &= ~(1 << path)
            seeded_now = path
        live = [p for p in range(PATHS) if (self.seeded >> p) & (config.enable >> p) & 1]

        packets = []
        if not good:
            for path in live:
                packets.append(self.coast(path, config, path == seeded_now))
            return packets

        results = {path: PathResult() for path in live}
        passes = -(-ITEMS // self.lanes)
        for pass_index in range(passes):
            setups = []
            for lane in range(self.lanes):
                item = pass_index * self.lanes + lane
                if item >= ITEMS:
                    continue
                parameters = self.lane_parameters(item)
                if self.item_hook is not None:
                    self.item_hook(self.symbol_count, item, parameters, history)
                if item // 3 in results:
                    setups.append((item, parameters))
            complete = []
            for item, (phase, dstep, steps) in setups:
                sums = lane_sums(history[0], history[1], phase, dstep, steps, self.stats)
                path, t = divmod(item, 3)
                result = results[path]
                early, prompt, late = [(reduce_sum(re), reduce_sum(im)) for re, im in sums]
                if t == 0:
                    result.early_f = envelope(*prompt)
                elif t == 2:
                    result.late_f = envelope(*prompt)
                else:
                    result.early_d = envelope(*early)
                    result.late_d = envelope(*late)
                    result.prompt = prompt
                result.items.add(t)
                if len(result.items) == 3:
                    complete.append(path)
            for path in sorted(complete):
                packets.append(self.track(path, config, results[path], path == seeded_now))
        return packets

    def track(self, path, config, result, seeded_now):
        delay = self.word(path, 0)
        doppler = self.word(path, 1)
        phase = self.word(path, 2)
        int_phase = self.word(path, 3)
        int_delay = self.word(path, 4)
        power = self.word(path, 5)
        lock = self.word(path, 6) & 0xFF

        e_phi = cordic(*result.prompt)
        e_f = discriminator(result.late_f, result.early_f)
        e_d = discriminator(result.late_d, result.early_d)

        doppler = (doppler + mulk(config.kfi, e_phi) + mulk(config.kfd, e_f)) & MASK24
        phase = (phase + doppler + mulk(config.kp, e_phi)) & MASK24
        delay = (delay + mulk(config.kd, e_d) + mulk(config.kc, doppler)) & MASK24
        int_phase = (int_phase + e_phi) & MASK32
        int_delay = (int_delay + e_d) & MASK32
        prompt_power = envelope(*result.prompt)
        power = (power + ((prompt_power - power) >> 3)) & MASK32
        lock = min(lock + 1, 255) if abs(e_phi) < (1 << 20) else 0
        locked = int(lock >= config.lock_thr)
        flags = (int(seeded_now) << 2) | locked

        for index, value in enumerate((delay, doppler, phase, int_phase, int_delay, power)):
            self.put(path, index, value)
        self.put(path, 6, (flags << 8) | lock)
        self.set_locked(path, locked)
        return self.packet(path, flags, delay, doppler, phase, power)

    def coast(self, path, config, seeded_now):
        delay = self.word(path, 0)
        doppler = self.word(path, 1)
        phase = self.word(path, 2)
        power = self.word(path, 5)
        lock = self.word(path, 6) & 0xFF

        phase = (phase + doppler) & MASK24
        delay = (delay + mulk(config.kc, doppler)) & MASK24
        locked = int(lock >= config.lock_thr)
        flags = (int(seeded_now) << 2) | 2 | locked

        self.put(path, 0, delay)
        self.put(path, 2, phase)
        self.put(path, 6, (flags << 8) | lock)
        self.set_locked(path, locked)
        return self.packet(path, flags, delay, doppler, phase, power)

    def set_locked(self, path, locked):
        self.locked = (self.locked & ~(1 << path)) | (locked << path)

    def packet(self, path, flags, delay, doppler, phase, power):
        header = (0xA << 28) | (path << 24) | (flags << 16) | self.symbol_count
        return (header, delay, wrap(doppler, 24) & MASK32, phase, power)


# whole block

class SymbolRecord:
    def __init__(self, index, good, bank, packets, config):
        self.index = index
        self.good = good
        self.bank = bank
        self.packets = packets
        self.config = config


class Model:
    def __init__(self, lanes=2):
        self.registers = RegisterFile()
        self.ingest = Ingest()
        self.tracker = Tracker(lanes)
        self.packets = []
        self.symbols = []
        self.waits = []
        self.symbol_hook = None

    def core_status(self):
        count, seeded, locked = self.tracker.status()
        status = count | (seeded << 16) | (locked << 24)
        return [status, self.ingest.err_short, self.ingest.err_long, self.ingest.err_order, 0, 0]

    def boundary(self, good, bank):
        config = self.registers.copy(self.core_status())
        history = self.ingest.window(bank) if good else None
        packets = self.tracker.symbol(config, good, history)
        self.packets.extend(packets)
        record = SymbolRecord(self.tracker.symbol_count, good, bank, packets, config)
        self.symbols.append(record)
        if self.symbol_hook is not None:
            self.symbol_hook(self, record, history)

    def command(self, word):
        opcode = word >> 56
        if opcode == OP_WRITE:
            self.registers.write((word >> 32) & 0xFFF, word & MASK32)
        elif opcode == OP_BEAT:
            first = (word >> 48) & 1
            bin_index = (word >> 32) & 0x1FF
            i = wrap(word >> 16, 16)
            q = wrap(word, 16)
            for good, bank in self.ingest.beat(first, bin_index, i, q):
                self.boundary(good, bank)
        elif opcode == OP_WAIT:
            self.waits.append((len(self.symbols), len(self.packets)))
        elif opcode == OP_END:
            return False
        elif opcode != OP_IDLE:
            raise ValueError(f"unknown opcode {opcode:#x}")
        return True

    def run(self, words):
        for word in words:
            if not self.command(word):
                return self.packets
        raise ValueError("command stream has no end opcode")


# case files

def encode_write(address, data):
    return (OP_WRITE << 56) | ((address & 0xFFF) << 32) | (data & MASK32)


def encode_idle(cycles):
    return (OP_IDLE << 56) | (cycles & MASK32)


def encode_beat(first, bin_index, i, q):
    return (OP_BEAT << 56) | (int(first) << 48) | ((bin_index & 0x1FF) << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def encode_wait(cycles):
    return (OP_WAIT << 56) | (cycles & MASK32)


def encode_end():
    return OP_END << 56


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def flatten(packets):
    return [word for packet in packets for word in packet]


# printouts for comparison with the RTL

def print_phasor(theta):
    theta &= MASK24
    octant = theta >> 21
    r = (theta >> 13) & 0xFF
    c, s = phasor(theta)
    print(f"theta {theta:06x} octant {octant} r {r:3d} cos {c:6d} ({c & 0xFFFF:04x}) sin {s:6d} ({s & 0xFFFF:04x})")


def print_table():
    for r in range(256):
        print(f"{r:3d} {TABLE_COS[r]:6d} {TABLE_SIN[r]:6d}")


def print_cordic():
    for i, angle in enumerate(CORDIC_ATAN):
        print(f"atan {i:2d} {angle:8d} ({angle:06x})")


def print_lane(history_i, history_q, phase, dstep, delay_steps, bins=()):
    trace = {}
    sums = lane_sums(history_i, history_q, phase, dstep, delay_steps, trace=trace)
    print(f"prm_phase {phase & MASK24:06x} prm_dstep {dstep & MASK24:06x} "
          + " ".join(f"delay_step_{x} {step & MASK24:06x}" for x, step in zip("epl", delay_steps)))
    for j, theta in enumerate(trace["thetas"]):
        c, s = phasor(theta)
        print(f"symbol {j:2d} theta {theta:06x} cos {c:6d} sin {s:6d}")
    for k in bins:
        acc_re, acc_im = trace["acc"][0][k], trace["acc"][1][k]
        r_re, r_im = trace["round"][0][k], trace["round"][1][k]
        print(f"bin {k:3d} acc {int(acc_re):12d} {int(acc_im):12d} round {int(r_re):8d} {int(r_im):8d}")
    for x, (re, im) in zip("epl", sums):
        print(f"sum_{x} re {re:16d} ({re & ((1 << 48) - 1):012x}) im {im:16d} ({im & ((1 << 48) - 1):012x})")
    return sums


def lane_from_case(case, symbol, item, bins, lanes):
    """Print one item's lane sums at a good symbol of a case."""
    model = Model(lanes)
    found = []

    def hook(count, current, parameters, history):
        if count == symbol and current == item:
            phase, dstep, steps = parameters
            print(f"symbol {symbol} item {item} (path {item // 3}, doppler offset {item % 3})")
            print_lane(history[0], history[1], phase, dstep, steps, bins)
            found.append(True)

    model.tracker.item_hook = hook
    model.run(read_hex(case))
    if not found:
        raise SystemExit(f"symbol {symbol} of {case} is not a good symbol")


def decode_packet(packet):
    header, delay, doppler, phase, power = packet
    path = (header >> 24) & 7
    flags = (header >> 16) & 0xFF
    count = header & 0xFFFF
    return (f"symbol {count:5d} path {path} flags {flags:02x} delay {delay:06x} "
            f"doppler {wrap(doppler, 32):9d} phase {phase:06x} power {power:08x}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Notchback-DDT reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    phasor_parser = commands.add_parser("phasor", help="print the phasor of 24-bit phases")
    phasor_parser.add_argument("theta", nargs="+", type=lambda text: int(text, 0))

    commands.add_parser("table", help="print the eighth-wave table")
    commands.add_parser("cordic", help="print the CORDIC angle constants")

    lane_parser = commands.add_parser("lane", help="print one item's lane sums in a case")
    lane_parser.add_argument("case", help="NAME.cmd.hex")
    lane_parser.add_argument("--symbol", type=int, required=True, help="symbol count of a good symbol")
    lane_parser.add_argument("--item", type=int, required=True, help="item 0..23")
    lane_parser.add_argument("--bins", default="", help="bins to trace, for example 0,1,511")
    lane_parser.add_argument("--lanes", type=int, default=2)

    run_parser = commands.add_parser("run", help="run a case and print its packets")
    run_parser.add_argument("case", help="NAME.cmd.hex")
    run_parser.add_argument("--lanes", type=int, default=2)

    args = parser.parse_args(argv)
    if args.command == "phasor":
        for theta in args.theta:
            print_phasor(theta)
    elif args.command == "table":
        print_table()
    elif args.command == "cordic":
        print_cordic()
    elif args.command == "lane":
        bins = [int(text, 0) for text in args.bins.split(",") if text]
        lane_from_case(args.case, args.symbol, args.item, bins, args.lanes)
    elif args.command == "run":
        model = Model(args.lanes)
        for packet in model.run(read_hex(args.case)):
            print(decode_packet(packet))
    return 0


if __name__ == "__main__":
    sys.exit(main())
