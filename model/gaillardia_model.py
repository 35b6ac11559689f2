import math
import re
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / 'rtl' / 'common' / 'gaillardia_pkg.sv'

BANDS = 4
SHORT_TAPS = 4
BUFFER_LINES = 4096
QUEUE_ENTRIES = 8
MINIMUM_HOLDOFF = 36
RUN_LIMIT = 65535
MIXER_C = 23170

# cycles from a word at the band inputs
OUT_LATENCY = 19
TRIGGER_LATENCY = 12
FP_PARTITION_LATENCY = 13
LT_PARTITION_LATENCY = 6

# first read request to rd_valid
READOUT_LATENCY = 4

# trigger decision to packer, in cycles
QUEUE_WAIT_OFFSET = 8

# register addresses
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
TRIG_CONFIG = 0x010
TRIG_LEVEL = 0x014
TRIG_HYSTERESIS = 0x018
GLITCH_WIDTH = 0x01C
HOLDOFF = 0x020
TRIG_ALIGN = 0x024
POST_COUNT = 0x028
ACQ_COUNT = 0x02C
BAND_BASE = 0x800
BAND_STRIDE = 0x200

# band configuration addresses
DEPTH = 0x00
DEPTH_ACTIVE = 0x01
BAND_STATUS = 0x02
FIR_COEFF = 0x40
SHORT_COEFF = 0x60

# ID fields
DEVICE_CODE = 0x4754
RELEASE_MAJOR = 2
RELEASE_MINOR = 2
METAL_REVISION = 0
ID_VALUE = DEVICE_CODE << 16 | RELEASE_MAJOR << 8 | RELEASE_MINOR << 4 | METAL_REVISION

ARM = 1
COMMIT = 2
CLEAR = 4

EDGE_ENABLE = 1
EDGE_FALLING = 2
GLITCH_ENABLE = 4
GLITCH_BELOW = 8
PULSE_OFF = 16

EDGE = 0
GLITCH = 1


def taps_per_phase(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r'localparam\s+int\s+TAPS_PER_PHASE\s*=\s*(\d+)\s*;', text)
    if match is None:
        raise ValueError(f'{path}: no TAPS_PER_PHASE')
    taps = int(match.group(1))
    if not 3 <= taps <= 6:
        raise ValueError(f'{path}: TAPS_PER_PHASE {taps} outside 3 to 6')
    return taps


def band_address(band, config_address):
    return BAND_BASE + BAND_STRIDE * band + 4 * config_address


def fir_address(band, phase, tap):
    return band_address(band, FIR_COEFF + 8 * phase + tap)


def short_address(band, phase, tap):
    return band_address(band, SHORT_COEFF + 4 * phase + tap)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ARITHMETIC

def saturate(value, width):
    return np.clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def interpolate(words):
    count = len(words)
    samples = np.concatenate([np.zeros(3, np.int64), np.asarray(words, np.int64).reshape(-1)])
    base = 2 * np.arange(count)
    before3 = samples[base]
    before2 = samples[base + 1]
    before1 = samples[base + 2]
    current0 = samples[base + 3]
    current1 = samples[base + 4]
    return np.stack([
        16 * before2,
        9 * (before2 + before1) - (before3 + current0),
        16 * before1,
        9 * (before1 + current0) - (before2 + current1),
    ], axis=1)


# sign and magnitude of cos(pi*k*p/4): 1 full, 2 c, 0 zero
MIXER_TABLE = (
    ((1, 1), (1, 1), (1, 1), (1, 1)),
    ((1, 1), (1, 2), (1, 0), (-1, 2)),
    ((1, 1), (1, 0), (-1, 1), (1, 0)),
    ((1, 1), (-1, 2), (1, 0), (1, 2)),
)


def mix(lines, band, parity, width):
    lines = np.asarray(lines, np.int64)
    line_sign = np.where((band * np.asarray(parity)) & 1, -1, 1)
    result = np.zeros_like(lines)
    for phase in range(4):
        sign, magnitude = MIXER_TABLE[band][phase]
        if magnitude == 0:
            continue
        value = lines[:, phase]
        if magnitude == 2:
            value = round_shift(value * MIXER_C, 15)
        result[:, phase] = saturate(sign * line_sign * value, width)
    return result


def polyphase(lines, coefficients, shift, width):
    lines = np.asarray(lines, np.int64)
    coefficients = np.asarray(coefficients, np.int64)
    count, _, taps = coefficients.shape
    samples = np.concatenate([np.zeros(taps - 1, np.int64), lines.reshape(-1)])
    base = 4 * np.arange(count) + taps - 1
    accumulator = np.zeros((count, 4), np.int64)
    for phase in range(4):
        for tap in range(taps):
            accumulator[:, phase] += coefficients[:, phase, tap] * samples[base + phase - tap]
    return saturate(round_shift(accumulator, shift), width)


def fir(lines, coefficients):
    return polyphase(lines, coefficients, 15, 16)


def short_filter(lines, coefficients):
    return polyphase(lines, coefficients, 7, 12)


def pack_sample(value):
    return saturate(round_shift(np.asarray(value, np.int64), 4), 12)


def pack_line(samples, tag):
    word = int(tag) << 48
    for phase, value in enumerate(pack_sample(samples)):
        word |= (int(value) & 0xFFF) << (12 * phase)
    return word


def round_half_up(value):
    return math.floor(value + 0.5)


def symmetric_group_offset(taps, short_taps=SHORT_TAPS):
    """G for full-length symmetric sets in both filters: (T - 1)/2 less (4 - 1)/2, rounded half up."""
    return round_half_up((taps - 1) / 2 - (short_taps - 1) / 2)


def tag_value(slot, event):
    if event is None:
        return slot % BUFFER_LINES
    target, kind = event
    return 0x8000 | kind << 14 | (target % 4) << 12 | slot % BUFFER_LINES


# REGISTERS

class Registers:
    def __init__(self, taps):
        self.taps = taps
        self.trig_config = 0
        self.level = 0
        self.hysteresis = 0
        self.glitch_width = 0
        self.holdoff = 0
        self.trig_align = 0
        self.post_count = 0
        self.depth = [0] * BANDS
        self.fir = np.zeros((BANDS, 4, taps), np.int64)
        self.fir[:, :, 0] = 32767
        self.short = np.zeros((BANDS, 4, SHORT_TAPS), np.int64)
        self.short[:, :, 0] = 127

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == CONTROL:
            return data & (ARM | COMMIT | CLEAR)
        if address == TRIG_CONFIG:
            self.trig_config = data & 0x1F
        elif address == TRIG_LEVEL:
            self.level = signed(data, 12)
        elif address == TRIG_HYSTERESIS:
            self.hysteresis = data & 0xFFF
        elif address == GLITCH_WIDTH:
            self.glitch_width = data & 0xFFFF
        elif address == HOLDOFF:
            self.holdoff = data & 0xFFFF
        elif address == TRIG_ALIGN:
            self.trig_align = data & 0x7FF
        elif address == POST_COUNT:
            self.post_count = data & 0xFFF
        elif address >= BAND_BASE:
            self.write_band((address - BAND_BASE) // BAND_STRIDE, (address >> 2) & 0x7F, data)
        return 0

    def write_band(self, band, config_address, data):
        if config_address == DEPTH:
            self.depth[band] = min(data & 0x1FF, 256)
        elif FIR_COEFF <= config_address < SHORT_COEFF:
            phase, tap = divmod(config_address - FIR_COEFF, 8)
            if tap < self.taps:
                self.fir[band, phase, tap] = signed(data, 16)
        elif SHORT_COEFF <= config_address < SHORT_COEFF + 16:
            phase, tap = divmod(config_address - SHORT_COEFF, 4)
            self.short[band, phase, tap] = signed(data, 8)


class Result:
    pass


# BLOCK AT SLOT LEVEL

def run(words, writes=(), taps=None, queue_offset=QUEUE_WAIT_OFFSET):
    """words: (4, N, 2) band samples by slot; writes: (slot, address, data), applied before that slot."""
    taps = taps_per_phase() if taps is None else taps
    words = np.asarray(words, np.int64)
    if words.size and (words.min() < -2048 or words.max() > 2047):
        raise ValueError('band samples outside 12 bits')
    count = words.shape[1]
    registers = Registers(taps)
    schedule = {}
    for slot, address, data in writes:
        schedule.setdefault(slot, []).append((address, data))

    # CONFIGURATION BY SLOT
    depth = np.zeros((BANDS, count), np.int64)
    commit = np.zeros((BANDS, count), np.int64)
    fir_coefficients = np.zeros((BANDS, count, 4, taps), np.int64)
    short_coefficients = np.zeros((BANDS, count, 4, SHORT_TAPS), np.int64)
    trigger_config = []
    arms = []
    clears = []
    commits = []
    active = [0] * BANDS
    committed = [0] * BANDS
    boundaries = sorted({0} | {slot for slot in schedule if slot < count})
    for index, slot in enumerate(boundaries):
        for address, data in schedule.get(slot, []):
            actions = registers.write(address, data)
            if actions & COMMIT:
                active = list(registers.depth)
                committed = [slot] * BANDS
                commits.append(slot)
            if actions & ARM:
                arms.append(slot)
            if actions & CLEAR:
                clears.append(slot)
        end = boundaries[index + 1] if index + 1 < len(boundaries) else count
        for band in range(BANDS):
            depth[band, slot:end] = active[band]
            commit[band, slot:end] = committed[band]
            fir_coefficients[band, slot:end] = registers.fir[band]
            short_coefficients[band, slot:end] = registers.short[band]
        trigger_config.append((slot, registers.trig_config, registers.level, registers.hysteresis,
                               registers.glitch_width, registers.holdoff, registers.trig_align,
                               registers.post_count))

    result = Result()
    result.count = count
    result.taps = taps
    result.depth = depth
    result.commit = commit
    result.commits = commits
    result.arms = arms
    result.clears = clears
    result.writes = sorted(writes, key=lambda write: write[0])

    # PARTITIONS
    # the stages after the FIFO run on every slot, zero-forced words included, so their history is continuous
    slots = np.arange(count)
    result.fp_valid = np.zeros((BANDS, count), bool)
    result.fp = np.zeros((BANDS, count, 4), np.int64)
    result.lt = np.zeros((BANDS, count, 4), np.int64)
    result.fp_mixer = np.zeros((BANDS, count, 4), np.int64)
    result.lt_mixer = np.zeros((BANDS, count, 4), np.int64)
    for band in range(BANDS):
        source = slots - depth[band]
        valid = source >= commit[band]
        delivered = np.zeros((count, 2), np.int64)
        delivered[valid] = words[band, source[valid]]
        parity = source & 1
        mixed = mix(interpolate(delivered), band, parity, 17)
        result.fp_mixer[band] = mixed
        result.fp[band] = fir(mixed, fir_coefficients[band])
        result.fp_valid[band] = valid

        trigger_lines = saturate(round_shift(interpolate(words[band]), 4), 12)
        mixed = mix(trigger_lines, band, slots & 1, 12)
        result.lt_mixer[band] = mixed
        result.lt[band] = short_filter(mixed, short_coefficients[band])

    # BAND SUMS
    result.out_valid = result.fp_valid.all(axis=0)
    result.out = saturate(result.fp.sum(axis=0), 16)
    result.low = saturate(result.lt.sum(axis=0), 12)

    result.short_coefficients = short_coefficients
    result.trigger_config = trigger_config
    trigger(result, trigger_config, count, queue_offset)
    acquire(result, trigger_config, arms, count)
    return result


# TRIGGERS

def trigger(result, trigger_config, count, queue_offset=QUEUE_WAIT_OFFSET):
    armed = False
    run_length = 0
    held_until = 0
    config_index = -1
    result.edge_fires = np.zeros((count, 4), bool)
    result.edge_arms = []
    result.glitch_fires = np.zeros((count, 4), bool)
    result.pulse_ends = []
    result.triggers = []
    result.pulses = []
    result.rejected = []
    result.events = []
    result.dropped = []
    result.dropped_behind = []
    result.queue_peak = 0
    result.armed_at = np.zeros(count, bool)
    result.run_at = np.zeros(count, np.int64)
    for slot in range(count):
        result.armed_at[slot] = armed
        result.run_at[slot] = run_length
        while config_index + 1 < len(trigger_config) and trigger_config[config_index + 1][0] <= slot:
            config_index += 1
            _, config, level, hysteresis, width, holdoff, align, _ = trigger_config[config_index]
        falling = bool(config & EDGE_FALLING)
        below = bool(config & GLITCH_BELOW)
        candidate = None
        for phase in range(4):
            sample = int(result.low[slot, phase])
            if falling:
                hit, rearm = sample <= level, sample > level + hysteresis
            else:
                hit, rearm = sample >= level, sample < level - hysteresis
            if hit and armed:
                result.edge_fires[slot, phase] = True
                armed = False
            elif not hit and rearm and not armed:
                armed = True
                result.edge_arms.append((slot, phase, bool(config & EDGE_ENABLE)))

            inside = sample <= level if below else sample >= level
            if inside:
                run_length = min(run_length + 1, RUN_LIMIT)
            else:
                if run_length:
                    fired = run_length < width
                    result.glitch_fires[slot, phase] = fired
                    result.pulse_ends.append((slot, phase, run_length, fired))
                run_length = 0

            if candidate is None:
                if config & EDGE_ENABLE and result.edge_fires[slot, phase]:
                    candidate = (phase, EDGE)
                elif config & GLITCH_ENABLE and result.glitch_fires[slot, phase]:
                    candidate = (phase, GLITCH)
        if candidate is None:
            continue
        phase, kind = candidate
        if slot < held_until:
            result.rejected.append((slot, phase, kind))
            continue

        # the holdoff in effect at the accepted line sets its window
        held_until = slot + max(holdoff, MINIMUM_HOLDOFF)
        target = 4 * slot + phase + align
        result.triggers.append((slot, phase, kind))
        if not config & PULSE_OFF:
            result.pulses.append((slot, phase))

        # Compared with the last event that entered, whether it still waits or not: one that has left lies on a
        # line before the decision, so before any new target.
        if behind_newest(result.events, target):
            result.dropped.append((slot, phase, target, kind))
            result.dropped_behind.append((slot, phase, target, kind))
            continue

        # an event leaves when its line passes the packer, queue_offset slots after the decision
        waiting = [event for event in result.events if event[2] // 4 > slot - queue_offset]
        if len(waiting) >= QUEUE_ENTRIES:
            result.dropped.append((slot, phase, target, kind))
            continue
        result.queue_peak = max(result.queue_peak, len(waiting) + 1)
        result.events.append((slot, phase, target, kind))


def behind_newest(events, target):
    """The target line is at or before the line of the last event that entered the queue."""
    return bool(events) and target // 4 <= events[-1][2] // 4


# ACQUISITION

class Capture:
    def __init__(self, arm):
        self.arm = arm
        self.recorded = []
        self.first_tagged = None
        self.stop_slot = None
        self.acq_count = 0
        self.readout = []


def acquire(result, trigger_config, arms, count):
    result.tags = {}
    for _, _, target, kind in result.events:
        line = target // 4
        if line < count and result.out_valid[line]:
            result.tags[line] = (target, kind)
    result.packed = {}
    for slot in np.flatnonzero(result.out_valid):
        slot = int(slot)
        result.packed[slot] = pack_line(result.out[slot], tag_value(slot, result.tags.get(slot)))

    # an arm restarts recording; a new arm after a stop must follow the drained readout
    result.captures = []
    valid_slots = sorted(result.packed)
    for index, arm in enumerate(arms):
        end = arms[index + 1] if index + 1 < len(arms) else count
        capture = Capture(arm)
        left = None
        for slot in valid_slots:
            if slot < arm or slot >= end:
                continue
            capture.recorded.append(slot)
            if left is None and slot in result.tags:
                capture.first_tagged = slot
                left = post_count_at(trigger_config, slot)
            elif left is not None:
                left -= 1
            if left == 0:
                capture.stop_slot = slot
                break
        capture.acq_count = min(len(capture.recorded), BUFFER_LINES)
        if capture.stop_slot is not None:
            capture.readout = [result.packed[slot] for slot in capture.recorded[-capture.acq_count:]]
        result.captures.append(capture)

    last = result.captures[-1] if result.captures else Capture(None)
    result.recorded = last.recorded
    result.triggered = last.first_tagged is not None
    result.first_tagged = last.first_tagged
    result.stop_slot = last.stop_slot
    result.acq_count = last.acq_count
    result.readout = last.readout


def post_count_at(trigger_config, slot):
    value = 0
    for entry in trigger_config:
        if entry[0] <= slot:
            value = entry[7]
    return value


# REGISTER READS

def read_register(result, slot, address):
    """Value read with the stream stopped before slot, after the writes of that slot and any readout drained."""
    address &= 0xFFC
    registers = Registers(result.taps)
    for write_slot, write_address, data in result.writes:
        if write_slot <= slot:
            registers.write(write_address, data)
    if address == ID:
        return ID_VALUE
    if address == STATUS:
        return status_value(result, slot)
    if address == ACQ_COUNT:
        capture = capture_at(result, slot)
        if capture is None:
            return 0
        return min(sum(1 for line in capture.recorded if line < slot), BUFFER_LINES)
    top = {TRIG_CONFIG: registers.trig_config, TRIG_LEVEL: registers.level & 0xFFF,
           TRIG_HYSTERESIS: registers.hysteresis, GLITCH_WIDTH: registers.glitch_width,
           HOLDOFF: registers.holdoff, TRIG_ALIGN: registers.trig_align, POST_COUNT: registers.post_count}
    if address < BAND_BASE:
        return top.get(address, 0)
    band = (address - BAND_BASE) // BAND_STRIDE
    config_address = (address >> 2) & 0x7F
    if config_address == DEPTH:
        return registers.depth[band]
    if config_address == DEPTH_ACTIVE:
        return int(depth_at(result, band, slot))
    if config_address == BAND_STATUS:
        primed = slot - commit_slot_at(result, slot) >= depth_at(result, band, slot) + 1
        return band << 1 | int(primed)
    if FIR_COEFF <= config_address < SHORT_COEFF:
        phase, tap = divmod(config_address - FIR_COEFF, 8)
        return int(registers.fir[band, phase, tap]) & 0xFFFF if tap < result.taps else 0
    if SHORT_COEFF <= config_address < SHORT_COEFF + 16:
        phase, tap = divmod(config_address - SHORT_COEFF, 4)
        return int(registers.short[band, phase, tap]) & 0xFF
    return 0


def capture_at(result, slot):
    captures = [capture for capture in result.captures if capture.arm <= slot]
    return captures[-1] if captures else None


def status_value(result, slot):
    value = 0
    capture = capture_at(result, slot)
    if capture is not None:
        stopped = capture.stop_slot is not None and capture.stop_slot < slot
        if not stopped:
            value |= 1
        if capture.first_tagged is not None and capture.first_tagged < slot:
            value |= 1 << 4
    cleared = max([clear for clear in result.clears if clear <= slot], default=-1)
    if any(cleared <= event[0] < slot for event in result.dropped):
        value |= 1 << 5
    return value


def commit_slot_at(result, slot):
    return max([commit for commit in result.commits if commit <= slot], default=0)


def depth_at(result, band, slot):
    if slot < result.count:
        return result.depth[band, slot]
    return result.depth[band, -1] if result.count else 0
