# Tone-map builder reference model

import numpy as np

CARRIERS = 2048
PARTITIONS = 4
PART_CARRIERS = CARRIERS // PARTITIONS
SLOTS = 8
BOUNDARIES = SLOTS - 1
BEATS = 256
LANES = 8
THRESHOLDS = 12
NOTCHES = 8
MAX_MAPS = 4
TM_BEATS = 64
SUM_MAX = 0xFFFF

ID_VALUE = 0x544D4201

STATE_IDLE = 0
STATE_SOUND = 1
STATE_LOAD = 2
STATE_MERGE = 3
STATE_EMIT = 4
STATE_DONE = 5

# list registers: name, offset, kind, reset value, writable bits
# (kind R read-only, W control, C configuration)
REGISTERS = [
    ("ID", 0x000, "R", ID_VALUE, 0),
    ("CTRL", 0x004, "W", 0, 0x100),
    ("STATUS", 0x008, "R", 0x00070000, 0),
    ("EPS_SHIFT", 0x010, "C", 0, 0xF),
    ("SYMBOLS", 0x014, "C", 1, 0xF),
    ("MARGIN", 0x018, "C", 0, 0xFF),
    ("BIT_CAP", 0x01C, "C", 12, 0xF),
    ("THR0", 0x020, "C", 0, 0xFFFFFFFF),
    ("THR1", 0x024, "C", 0, 0xFFFFFFFF),
    ("THR2", 0x028, "C", 0, 0xFFFFFFFF),
    ("MERGE_THR", 0x02C, "C", 0, 0x7FFF),
    ("FRAME_TIMEOUT", 0x030, "C", 0, 0xFFFF),
    ("ZC_HOLDOFF", 0x034, "C", 0, 0xFFFFFF),
    ("ZC_TIMEOUT", 0x038, "C", 0xFFFFFF, 0xFFFFFF),
] + [
    (f"SLOT_B{s}", 0x040 + 4 * s, "C", 0, 0xFFFFFF) for s in range(BOUNDARIES)
] + [
    (f"NOTCH{n}", 0x060 + 4 * n, "C", 0, 0x87FF07FF) for n in range(NOTCHES)
] + [
    ("DROPPED", 0x080, "R", 0, 0),
    ("ACCEPTED", 0x084, "R", 0, 0),
] + [
    (f"DIST{s}", 0x090 + 4 * s, "R", 0, 0) for s in range(BOUNDARIES)
] + [
    ("MAPS", 0x0B0, "R", 0, 0),
]

ADDRESS = {name: offset for name, offset, _, _, _ in REGISTERS}
KIND_CODE = {"R": 0, "W": 1, "C": 2}


def carrier_of(beat, lane):
    return 512 * (lane // 2) + 2 * beat + (lane % 2)


def error_power(eq_i, eq_q, dec_i, dec_q, shift):
    d_i = np.asarray(eq_i, dtype=np.int64) - np.asarray(dec_i, dtype=np.int64)
    d_q = np.asarray(eq_q, dtype=np.int64) - np.asarray(dec_q, dtype=np.int64)
    power = (d_i * d_i + d_q * d_q) >> shift
    return np.minimum(power, SUM_MAX)


def accumulate(sums, power, first):
    if first:
        return np.asarray(power, dtype=np.int64).copy()
    return np.minimum(np.asarray(sums, dtype=np.int64) + power, SUM_MAX)


def log2_44(value):
    value = int(value)
    if value == 0:
        return 0
    lead = value.bit_length() - 1
    if lead >= 4:
        fraction = (value >> (lead - 4)) & 0xF
    else:
        fraction = (value << (4 - lead)) & 0xF
    return 16 * lead + fraction


LOG_TABLE = np.array([log2_44(v) for v in range(SUM_MAX + 1)], dtype=np.int64)


def notch_mask(notches):
    mask = np.zeros(CARRIERS, dtype=bool)
    carriers = np.arange(CARRIERS)
    for word in notches:
        if word >> 31 & 1:
            first = word & 0x7FF
            last = (word >> 16) & 0x7FF
            mask |= (carriers >= first) & (carriers <= last)
    return mask


def thresholds_of(thr_words):
    return [(thr_words[t // 4] >> (8 * (t % 4))) & 0xFF for t in range(THRESHOLDS)]


def loadings(sums, config):
    """Bit loading of every carrier and slot, shape (SLOTS, CARRIERS)."""
    logs = LOG_TABLE[np.asarray(sums, dtype=np.int64)]
    level = logs + config["MARGIN"]
    bits = np.zeros_like(level)
    for threshold in thresholds_of(config["THR"]):
        bits += level < threshold
    bits = np.minimum(bits, config["BIT_CAP"])
    bits[:, notch_mask(config["NOTCH"])] = 0
    return bits


def distances(bits):
    """Partition partials (PARTITIONS, BOUNDARIES) and their totals."""
    step = np.abs(bits[1:, :] - bits[:-1, :])
    partials = step.reshape(BOUNDARIES, PARTITIONS, PART_CARRIERS).sum(axis=2).T
    assert partials.max(initial=0) < 1 << 13
    return partials, partials.sum(axis=0)


def merge(dist, merge_thr):
    """Kept boundaries as a sorted list of s (a map ends at slot s)."""
    kept = [s for s in range(BOUNDARIES) if dist[s] > merge_thr]
    if len(kept) > MAX_MAPS - 1:
        kept = sorted(kept, key=lambda s: (-dist[s], s))[: MAX_MAPS - 1]
    return sorted(kept)


def map_slots(ends):
    groups = []
    start = 0
    for s in ends + [SLOTS - 1]:
        groups.append(list(range(start, s + 1)))
        start = s + 1
    return groups


def tone_maps(bits, ends):
    return [bits[slots, :].min(axis=0) for slots in map_slots(ends)]


def maps_register(ends):
    value = len(ends) + 1
    for s in ends:
        value |= 1 << (8 + s)
    return value


def beat_word(tone_map, beat):
    word = 0
    for i in range(32):
        word |= int(tone_map[32 * beat + i]) << (4 * i)
    return word


def pack_lane(eq_i, eq_q, dec_i, dec_q):
    return ((eq_i & 0xFFF) | (eq_q & 0xFFF) << 12
            | (dec_i & 0xFFF) << 24 | (dec_q & 0xFFF) << 36)


def pack_symbol(eq_i, eq_q, dec_i, dec_q):
    """Beats of one symbol as 384-bit integers from per-carrier arrays."""
    words = []
    for beat in range(BEATS):
        word = 0
        for lane in range(LANES):
            c = carrier_of(beat, lane)
            word |= pack_lane(int(eq_i[c]), int(eq_q[c]), int(dec_i[c]), int(dec_q[c])) << (48 * lane)
        words.append(word)
    return words


def default_config():
    return {
        "EPS_SHIFT": 0,
        "SYMBOLS": 1,
        "MARGIN": 0,
        "BIT_CAP": 12,
        "THR": [0, 0, 0],
        "MERGE_THR": 0,
        "FRAME_TIMEOUT": 0,
        "ZC_HOLDOFF": 0,
        "ZC_TIMEOUT": 0xFFFFFF,
        "SLOT_B": [0] * BOUNDARIES,
        "NOTCH": [0] * NOTCHES,
    }


def config_writes(config):
    writes = [
        (ADDRESS["EPS_SHIFT"], config["EPS_SHIFT"]),
        (ADDRESS["SYMBOLS"], config["SYMBOLS"]),
        (ADDRESS["MARGIN"], config["MARGIN"]),
        (ADDRESS["BIT_CAP"], config["BIT_CAP"]),
        (ADDRESS["MERGE_THR"], config["MERGE_THR"]),
        (ADDRESS["FRAME_TIMEOUT"], config["FRAME_TIMEOUT"]),
        (ADDRESS["ZC_HOLDOFF"], config["ZC_HOLDOFF"]),
        (ADDRESS["ZC_TIMEOUT"], config["ZC_TIMEOUT"]),
    ]
    writes += [(ADDRESS[f"THR{t}"], config["THR"][t]) for t in range(3)]
    writes += [(ADDRESS[f"SLOT_B{s}"], config["SLOT_B"][s]) for s in range(BOUNDARIES)]
    writes += [(ADDRESS[f"NOTCH{n}"], config["NOTCH"][n]) for n in range(NOTCHES)]
    return writes


class Frame:
    """One sounding frame: beat-level framing, slot counts and accumulation."""

    def __init__(self, config):
        self.config = config
        self.per_slot = max(config["SYMBOLS"], 1)
        self.sums = np.zeros((SLOTS, CARRIERS), dtype=np.int64)
        self.count = [0] * SLOTS
        self.accepted = 0
        self.dropped = 0
        self.malformed = False
        self.timeout = False
        self.sounding = True
        self.in_symbol = False
        self.position = 0
        self.current = None

    def complete(self):
        return all(n >= self.per_slot for n in self.count)

    def symbol(self, flags, slot, locked, power):
        """Feed one item: flags is a list of (sop, eop) per beat."""
        for sop, eop in flags:
            if not self.sounding:
                return
            if not self.in_symbol:
                if not sop:
                    continue
                self.in_symbol = True
                self.position = 0
                if locked and self.count[slot] < self.per_slot:
                    self.current = slot
                    self.count[slot] += 1
                else:
                    self.current = None
                    self.dropped = min(self.dropped + 1, 0xFFFF)
            elif sop:
                self.fail_malformed()
                return
            else:
                self.position += 1
            if self.position < BEATS - 1 and eop:
                self.fail_malformed()
                return
            if self.position == BEATS - 1:
                if not eop:
                    self.fail_malformed()
                    return
                self.in_symbol = False
                if self.current is not None:
                    first = self.count[self.current] == 1
                    self.sums[self.current] = accumulate(self.sums[self.current], power, first)
                    self.accepted += 1
                    if self.complete():
                        self.sounding = False

    def fail_malformed(self):
        self.malformed = True
        self.sounding = False

    def expire(self):
        if self.sounding:
            self.timeout = True
            self.sounding = False

    def result(self):
        """Expected outcome: register checks (address, mask, value) and tone-map beats."""
        checks = [(ADDRESS["DROPPED"], 0xFFFFFFFF, self.dropped)]
        if self.malformed or self.timeout:
            # The interface does not say whether STATUS.done is set beside malformed or
            # timeout, so bit 4 is left out of the check for such frames.
            status = STATE_DONE | (1 << 5 if self.timeout else 0) | (1 << 6 if self.malformed else 0)
            checks.insert(0, (ADDRESS["STATUS"], 0x67, status))
            # A malformed symbol may or may not be counted as accepted, so ACCEPTED is
            # checked only for frames that end normally or by time-out.
            if self.timeout:
                checks.append((ADDRESS["ACCEPTED"], 0xFFFFFFFF, self.accepted))
            return {"checks": checks, "beats": {}, "maps": 0, "bits": None, "dist": None}
        assert not self.sounding, "frame never completed"
        bits = loadings(self.sums, self.config)
        _, dist = distances(bits)
        ends = merge(dist, self.config["MERGE_THR"])
        maps = tone_maps(bits, ends)
        checks.insert(0, (ADDRESS["STATUS"], 0x77, STATE_DONE | 1 << 4))
        checks.append((ADDRESS["ACCEPTED"], 0xFFFFFFFF, self.accepted))
        checks += [(ADDRESS[f"DIST{s}"], 0xFFFFFFFF, int(dist[s])) for s in range(BOUNDARIES)]
        checks.append((ADDRESS["MAPS"], 0xFFFFFFFF, maps_register(ends)))
        beats = {(m, b): beat_word(maps[m], b) for m in range(len(maps)) for b in range(TM_BEATS)}
        return {"checks": checks, "beats": beats, "maps": len(maps), "bits": bits,
                "dist": dist, "ends": ends}
