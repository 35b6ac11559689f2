import math
import sys
import tempfile
import unittest
from pathlib import Path
from unittest import mock

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gaillardia_model as model
import gen_cases

TAPS = model.taps_per_phase()
MIX = model.mix


def random_words(seed, count, amplitude=2047, bands=model.BANDS):
    noise = gen_cases.Noise(seed)
    return noise.integers(-amplitude - 1, amplitude, bands * count * 2).reshape(bands, count, 2)


def commit_depths(depths):
    writes = []
    for band, depth in enumerate(depths):
        writes.append((0, model.band_address(band, model.DEPTH), depth))
    return writes + [(0, model.CONTROL, model.COMMIT)]


# CHECKS
# Each check returns a list of failures, so a test can show it passing on the model and failing on a bad input.

def check_interpolator(interpolate, samples):
    """Half-band taps (-1, 0, 9, 16, 9, 0, -1) on the zero-stuffed input, one output sample late."""
    stuffed = np.zeros(2 * len(samples), np.int64)
    stuffed[::2] = samples
    expected = np.convolve(stuffed, [-1, 0, 9, 16, 9, 0, -1])[:len(stuffed)]
    expected = np.concatenate([[0], expected[:-1]])
    produced = interpolate(np.asarray(samples).reshape(-1, 2)).reshape(-1)
    return [f'u[{index}] {produced[index]} != {expected[index]}'
            for index in np.flatnonzero(produced != expected)]


def check_mixer(mix, width=17):
    """Factor of sample n = 4m + p is cos(pi*k*n/4); c = 23170/32768 is within 1.5e-5 of cos(pi/4)."""
    failures = []
    values = np.array([40960, 16384, 8192, 1, -1, -8192, -40960], np.int64)
    for band in range(model.BANDS):
        for line in range(8):
            lines = np.repeat(values[:, None], 4, axis=1)
            produced = mix(lines, band, np.full(len(values), line & 1), width)
            for phase in range(4):
                factor = math.cos(math.pi * band * (4 * line + phase) / 4)
                error = np.abs(produced[:, phase] - factor * values)
                if factor == 0 or abs(factor) > 0.9:
                    limit = 1e-9
                else:
                    limit = 0.5 + 1.5e-5 * 40960
                if (error > limit).any():
                    failures.append(f'band {band} line {line} phase {phase}: {produced[:, phase]} for {factor:.4f}')
    return failures


def check_polyphase(polyphase, seed):
    """y[4m+p] = sat16((sum_j h[p][j] * v[4m+p-j] + 16384) >>> 15), one sample at a time."""
    noise = gen_cases.Noise(seed)
    count = 40
    lines = noise.integers(-40960, 40960, 4 * count).reshape(count, 4)
    taps = noise.integers(-32768, 32767, 4 * TAPS).reshape(4, TAPS)
    coefficients = np.repeat(taps[None], count, axis=0)
    produced = polyphase(lines, coefficients)
    samples = [int(value) for value in lines.reshape(-1)]
    failures = []
    for index, sample_value in enumerate(samples):
        phase = index % 4
        accumulator = sum(int(taps[phase][tap]) * samples[index - tap]
                          for tap in range(TAPS) if index - tap >= 0)
        expected = max(-32768, min(32767, (accumulator + 16384) // 32768))
        if produced[index // 4, phase] != expected:
            failures.append(f'y[{index}] {produced[index // 4, phase]} != {expected}')
    return failures


# saturation corners of the rounding steps, values worked by hand from the arithmetic rules
PACK_CORNERS = ((32767, 2047), (32760, 2047), (32759, 2047), (32751, 2047), (32744, 2047), (32743, 2046),
                (-32768, -2048), (-32761, -2048), (8, 1), (7, 0), (-8, 0), (-9, -1), (0, 0))


def check_pack(pack_sample):
    return [f'pack {value} gives {int(pack_sample(value))}, not {expected}'
            for value, expected in PACK_CORNERS if int(pack_sample(value)) != expected]


def check_tag_alignment(run, depth, align, falling, fir=None, short=None, tolerance=0):
    """A step in band 0 tags the full-precision sample at which the summed stream crosses the level."""
    count = 400 + depth
    samples = np.full(2 * count, -1000 if not falling else 1000)
    failures = []
    for start in (2 * 60 + 1, 2 * 160, 2 * 260 + 1):
        samples[start:start + 60] = -samples[start - 1]
    words = np.zeros((model.BANDS, count, 2), np.int64)
    words[0] = samples.reshape(-1, 2)
    config = model.EDGE_ENABLE | (model.EDGE_FALLING if falling else 0)
    writes = commit_depths([depth] * 4) + [
        (0, model.TRIG_CONFIG, config), (0, model.TRIG_HYSTERESIS, 100), (0, model.TRIG_ALIGN, align)]
    for phase in range(4):
        for tap in range(TAPS if fir is not None else 0):
            writes.append((0, model.fir_address(0, phase, tap), int(fir[tap]) & 0xFFFF))
        for tap in range(model.SHORT_TAPS if short is not None else 0):
            writes.append((0, model.short_address(0, phase, tap), int(short[tap]) & 0xFF))
    result = run(words, writes)
    stream = result.out.reshape(-1).astype(np.int64)
    valid = np.repeat(result.out_valid, 4)
    if falling:
        crossings = np.flatnonzero((stream[1:] <= 0) & (stream[:-1] > 0)) + 1
    else:
        crossings = np.flatnonzero((stream[1:] >= 0) & (stream[:-1] < 0)) + 1
    for slot, phase, target, kind in result.events:
        nearest = int(crossings[np.argmin(np.abs(crossings - target))]) if len(crossings) else -1
        if abs(target - nearest) > tolerance or not valid[nearest]:
            failures.append(f'slot {slot}: target {target}, crossing of the full-precision stream at {nearest}')
        line = target // 4
        tag = model.tag_value(line, result.tags.get(line))
        if tag >> 15 != 1 or (tag >> 12) & 3 != target % 4 or tag & 0xFFF != line % 4096:
            failures.append(f'slot {slot}: tag {tag:04x} for target {target}')
    if len(result.events) != 3:
        failures.append(f'{len(result.events)} events, three steps')
    return failures


class ParameterTest(unittest.TestCase):
    def test_taps_from_package(self):
        self.assertIn(TAPS, range(3, 7))
        with tempfile.TemporaryDirectory() as folder:
            package = Path(folder) / 'package.sv'
            package.write_text('localparam int TAPS_PER_PHASE = 7;\n')
            with self.assertRaises(ValueError):
                model.taps_per_phase(package)
            package.write_text('localparam int SAMPLE_WIDTH = 12;\n')
            with self.assertRaises(ValueError):
                model.taps_per_phase(package)


class ArithmeticTest(unittest.TestCase):
    def test_half_band_impulse(self):
        impulse = np.zeros(16, np.int64)
        impulse[6] = 1
        self.assertEqual(check_interpolator(model.interpolate, impulse), [])
        self.assertEqual(check_interpolator(model.interpolate, random_words(1, 64).reshape(-1)[:64]), [])

        def bad(words):
            lines = model.interpolate(words)
            lines[:, 1] += np.asarray(words)[:, 0]
            return lines
        self.assertNotEqual(check_interpolator(bad, impulse), [])

    def test_mixer_factors(self):
        self.assertEqual(check_mixer(model.mix), [])
        with mock.patch.object(model, 'MIXER_TABLE', model.MIXER_TABLE[:3] + (model.MIXER_TABLE[1],)):
            self.assertNotEqual(check_mixer(model.mix), [])

    def test_trigger_mixer_clamp(self):
        lines = np.full((1, 4), -2048)
        self.assertEqual(model.mix(lines, 2, [0], 12)[0, 2], 2047)
        self.assertEqual(model.mix(lines, 1, [1], 12)[0, 0], 2047)
        self.assertEqual(model.mix(lines, 3, [0], 12)[0, 1], 1448)

    def test_fir(self):
        self.assertEqual(check_polyphase(model.fir, 3), [])
        self.assertNotEqual(check_polyphase(lambda lines, taps: model.fir(lines, taps[:, ::-1]), 3), [])

    def test_saturation_corners(self):
        self.assertEqual(check_pack(model.pack_sample), [])
        self.assertNotEqual(check_pack(lambda value: model.signed(int(value) + 8 >> 4, 12)), [])

        # FIR gain of two at full scale clamps in the partition
        lines = np.full((3, 4), 40960)
        gain_two = np.zeros((3, 4, TAPS), np.int64)
        gain_two[:, :, :2] = 32767
        self.assertTrue((model.fir(lines, gain_two)[1:] == 32767).all())
        self.assertTrue((model.fir(-lines, gain_two)[1:] == -32768).all())

        # trigger-branch rounding of the largest interpolated sample
        self.assertEqual(model.saturate(model.round_shift(40960, 4), 12), 2047)
        self.assertEqual(model.saturate(model.round_shift(-40960, 4), 12), -2048)

        # packed line keeps the clamped samples in their fields
        line = model.pack_line(np.array([32767, -32768, 8, -9]), 0x9abc)
        self.assertEqual(line, 0x9abc << 48 | 0xfff << 36 | 0x001 << 24 | 0x800 << 12 | 0x7ff)


class BlockTest(unittest.TestCase):
    def test_band_sum_clamps(self):
        # bands 0 and 2 both pass phase 0 unchanged, so two full-scale contributions exceed 16 bits
        words = np.zeros((model.BANDS, 40, 2), np.int64)
        words[0] = words[2] = 2047
        self.assertTrue((model.run(words).out[4:, 0] == 32767).all())
        words[0] = words[2] = -2048
        self.assertTrue((model.run(words).out[4:, 0] == -32768).all())
        words[2] = 0
        self.assertTrue((model.run(words).out[4:, 0] == -32767).all())

    def test_samples_in_range(self):
        words = np.zeros((model.BANDS, 4, 2), np.int64)
        words[1, 2, 0] = 2048
        with self.assertRaises(ValueError):
            model.run(words)
        words[1, 2, 0] = -2049
        with self.assertRaises(ValueError):
            model.run(words)

    def test_depth_zero_and_256(self):
        words = random_words(5, 700)
        reference = model.run(words, commit_depths([0] * 4))
        self.assertTrue(reference.out_valid.all())
        for depth in (1, 255, 256):
            result = model.run(words, commit_depths([depth] * 4))
            self.assertEqual(int(np.argmax(result.out_valid)), depth)
            self.assertFalse(result.out_valid[:depth].any())
            self.assertTrue((result.out[depth:] == reference.out[:-depth]).all())
        registers = model.Registers(TAPS)
        registers.write(model.band_address(2, model.DEPTH), 300)
        registers.write(model.band_address(3, model.DEPTH), 0x3FF)
        self.assertEqual(registers.depth, [0, 0, 256, 256])

        shifted = model.run(words, commit_depths([255] * 4))
        self.assertFalse((shifted.out[256:] == reference.out[:-256]).all())

    def test_parity_travels_with_word(self):
        """Bands 1 and 3 alone, odd depths: the stream is the depth-0 stream delayed, signs kept."""
        words = random_words(7, 300)
        words[0] = 0
        words[2] = 0
        reference = model.run(words, commit_depths([0] * 4))
        failures = []
        for depth in (1, 3, 5):
            result = model.run(words, commit_depths([0, depth, 0, depth]))
            if not (result.out[depth:] == reference.out[:-depth]).all():
                failures.append(depth)
        self.assertEqual(failures, [])

        with mock.patch.object(model, 'mix', lambda lines, band, parity, width:
                               mix_from_output_slot(lines, band, parity, width)):
            result = model.run(words, commit_depths([0, 3, 0, 3]))
        self.assertFalse((result.out[3:] == reference.out[:-3]).all())

    def test_unequal_depths_line_up(self):
        """Each band's contribution is its own word stream delayed by its own depth."""
        words = random_words(9, 400, amplitude=400)
        depths = [2, 3, 0, 5]
        result = model.run(words, commit_depths(depths))
        alone = []
        for band in range(4):
            single = np.zeros_like(words)
            single[band] = words[band]
            alone.append(model.run(single, commit_depths([0] * 4)).fp[band])
        expected = sum(np.roll(alone[band], depths[band], axis=0) for band in range(4))
        self.assertTrue((result.out[5:] == expected[5:]).all())
        self.assertEqual(int(np.argmax(result.out_valid)), 5)

        wrong = sum(np.roll(alone[band], depths[band] + (band == 1), axis=0) for band in range(4))
        self.assertFalse((result.out[6:] == wrong[6:]).all())

    def test_commit_while_flowing(self):
        words = random_words(13, 300, amplitude=500)
        writes = commit_depths([6, 4, 2, 0])
        writes += [(0, model.band_address(band, model.DEPTH), depth) for band, depth in enumerate([8, 6, 4, 2])]
        result = model.run(words, writes + [(100, model.CONTROL, model.COMMIT)])
        self.assertTrue(result.out_valid[6:100].all())
        self.assertFalse(result.out_valid[100:108].any())
        self.assertTrue(result.out_valid[108:].all())
        self.assertEqual([int(np.argmax(result.fp_valid[band, 100:])) for band in range(4)], [8, 6, 4, 2])

        # after the commit every band starts from a zero history, as after reset
        fresh = model.run(words[:, 100:], commit_depths([8, 6, 4, 2]))
        self.assertTrue((result.out[108:] == fresh.out[8:]).all())
        settled = model.run(words, commit_depths([8, 6, 4, 2]))
        self.assertTrue((result.out[112:] == settled.out[112:]).all())
        self.assertFalse((result.out[108:111] == settled.out[108:111]).all())

        # depth 1: one forced word does not clear the interpolator, so the first valid line keeps the word before it
        shallow = model.run(words, commit_depths([6, 4, 2, 0]) + [
            (0, model.band_address(band, model.DEPTH), 1) for band in range(4)] + [(100, model.CONTROL, model.COMMIT)])
        fresh = model.run(words[:, 100:], commit_depths([1] * 4))
        self.assertFalse((shallow.out[101] == fresh.out[1]).all())
        self.assertTrue((shallow.out[102:] == fresh.out[2:]).all())
        self.assertEqual(int(np.argmax(shallow.out_valid[100:])), 1)


def mix_from_output_slot(lines, band, parity, width):
    # parity counted at the FIFO output: off by the depth, which is odd here
    return MIX(lines, band, np.asarray(parity) ^ 1, width)


class TriggerTest(unittest.TestCase):
    def run_trigger(self, low, config, level=0, hysteresis=0, width=0, holdoff=0):
        result = model.Result()
        result.low = np.asarray(low, np.int64).reshape(-1, 4)
        model.trigger(result, [(0, config, level, hysteresis, width, holdoff, 0, 0)], len(result.low))
        return result

    def test_edge_hysteresis(self):
        # rising, L = 100, H = 20: arm below 80, fire at 100 or more
        low = [0, 100, 90, 120, 79, 150, 85, 100, 81, 79, 100, 100, 50, 99, 100, 200]
        expected = [1, 5, 10, 14]
        for sequence, matches in ((low, True), (low[:9] + [80] + low[10:], False)):
            result = self.run_trigger(sequence, model.EDGE_ENABLE, 100, 20)
            fires = list(np.flatnonzero(result.edge_fires.reshape(-1)))
            self.assertEqual(fires == expected, matches)

        # falling, L = -100, H = 50: arm above -50
        falling = [-200, -40, -100, -60, -49, -101, 0, -100]
        result = self.run_trigger(falling, model.EDGE_ENABLE | model.EDGE_FALLING, -100, 50)
        self.assertEqual(list(np.flatnonzero(result.edge_fires.reshape(-1))), [2, 5, 7])

    def test_edge_state_runs_while_disabled(self):
        low = [0, 100, 0, 100] + [0] * 140 + [0, 0, 0, 100]
        result = self.run_trigger(low, 0, 50, 10)
        self.assertEqual(list(np.flatnonzero(result.edge_fires.reshape(-1))), [1, 3, 147])
        self.assertEqual(result.triggers, [])

    def test_glitch_width(self):
        # above L = 0, width 3: runs of 1 and 2 fire, 3 does not, runs cross line boundaries
        low = [-5, 0, 1, -1, 7, 7, 7, -1, -1, -1, 3, 3, -1] + [-1] * 3
        result = self.run_trigger(low, model.GLITCH_ENABLE, 0, 0, 3)
        self.assertEqual(list(np.flatnonzero(result.glitch_fires.reshape(-1))), [3, 12])
        self.assertEqual([end[2] for end in result.pulse_ends], [2, 3, 2])
        longer = self.run_trigger(low[:9] + [3] + low[10:], model.GLITCH_ENABLE, 0, 0, 3)
        self.assertNotEqual(list(np.flatnonzero(longer.glitch_fires.reshape(-1))), [3, 12])

        never = self.run_trigger(low, model.GLITCH_ENABLE, 0, 0, 0)
        self.assertFalse(never.glitch_fires.any())

        below = self.run_trigger([-x for x in low], model.GLITCH_ENABLE | model.GLITCH_BELOW, 0, 0, 3)
        self.assertEqual(list(np.flatnonzero(below.glitch_fires.reshape(-1))), [3, 12])

    def test_glitch_run_saturates(self):
        long_pulse = [5] * 65540 + [-5, 5, -5]
        result = self.run_trigger(long_pulse + [-5] * (4 - len(long_pulse) % 4), model.GLITCH_ENABLE, 0, 0, 65535)
        self.assertEqual([end[2:] for end in result.pulse_ends], [(65535, False), (1, True)])

    def test_decision_and_holdoff(self):
        # L = 10, H = 20, glitch below with width 5: edge and glitch fire at sample 2, the edge wins
        both = [20, -50, 20, 20]
        glitch = [50, 5, 50, 50]
        plateau = [50] * 4
        low = both + plateau * 35 + both + plateau * 34 + both + plateau * 6 + both + plateau * 40 + glitch
        config = model.EDGE_ENABLE | model.GLITCH_ENABLE | model.GLITCH_BELOW
        result = self.run_trigger(low, config, 10, 20, 5, 0)
        self.assertEqual(result.triggers, [(0, 2, model.EDGE), (36, 2, model.EDGE), (78, 2, model.EDGE),
                                           (119, 2, model.GLITCH)])
        self.assertEqual(result.rejected, [(71, 2, model.EDGE)])
        self.assertTrue(result.glitch_fires[0, 2])

        longer = self.run_trigger(low, config, 10, 20, 5, 40)
        self.assertEqual([trigger[0] for trigger in longer.triggers], [0, 71, 119])

        edge_only = self.run_trigger(low, model.EDGE_ENABLE | model.GLITCH_BELOW, 10, 20, 5, 0)
        self.assertEqual([trigger[0] for trigger in edge_only.triggers], [0, 36, 78])

    def test_pulse_off(self):
        """PULSE_OFF removes the pulses and leaves every accepted trigger, rejection and event as it was."""
        both = [20, -50, 20, 20]
        plateau = [50] * 4
        low = (both + plateau * 40) * 4
        config = model.EDGE_ENABLE | model.GLITCH_ENABLE | model.GLITCH_BELOW
        pulsed = self.run_trigger(low, config, 10, 20, 5, 0)
        silent = self.run_trigger(low, config | model.PULSE_OFF, 10, 20, 5, 0)
        self.assertEqual(pulsed.pulses, [(slot, phase) for slot, phase, kind in pulsed.triggers])
        self.assertEqual(silent.pulses, [])
        for field in ('triggers', 'rejected', 'events', 'dropped'):
            self.assertEqual(getattr(silent, field), getattr(pulsed, field))
        self.assertEqual(len(pulsed.triggers), 4)


class AlignmentTest(unittest.TestCase):
    def test_tag_on_crossing(self):
        for depth in (0, 1, 100, 256):
            for falling in (False, True):
                self.assertEqual(check_tag_alignment(model.run, depth, 4 * depth, falling), [])
        self.assertNotEqual(check_tag_alignment(model.run, 100, 4 * 100 + 1, False), [])

    def test_group_offset(self):
        self.assertEqual([model.symmetric_group_offset(taps) for taps in range(3, 7)], [0, 0, 1, 1])

        # symmetric sets of gain one in both filters: the tag lands within half a sample, rounded
        fir = [8192] * TAPS
        fir[0] = fir[-1] = 32768 // (TAPS + 1)
        fir[1:-1] = [(32768 - 2 * fir[0]) // (TAPS - 2)] * (TAPS - 2)
        short = [16, 48, 48, 16]
        offset = model.symmetric_group_offset(TAPS)
        for falling in (False, True):
            self.assertEqual(check_tag_alignment(model.run, 20, 80 + offset, falling, fir, short, 1), [])
        self.assertNotEqual(check_tag_alignment(model.run, 20, 80 + offset + 2, False, fir, short, 1), [])


# TRIG_ALIGN WRITES
# Rising edge at L = 100, H = 20 on one sample of a line, every other sample armed below the hysteresis.
# Each scenario: fires (line, phase), changes (slot, TRIG_CONFIG, TRIG_ALIGN), targets that enter, targets dropped.
ALIGN_SCENARIOS = {
    'lowered behind the newest': ([(1, 0), (40, 1), (120, 2)], [(0, 1, 400), (20, 1, 0)], [404, 482], [161]),
    'lowered onto the newest line': ([(1, 0), (40, 3)], [(0, 1, 400), (20, 1, 243)], [404], [406]),
    'lowered one line past it': ([(1, 0), (40, 3)], [(0, 1, 400), (20, 1, 245)], [404, 408], []),
    'lowered, still after': ([(1, 0), (40, 1)], [(0, 1, 400), (20, 1, 300)], [404, 461], []),
    'raised': ([(1, 0), (40, 1), (80, 2)], [(0, 1, 100), (20, 1, 800)], [104, 961, 1122], []),
    'queue empty': ([(1, 0), (40, 1)], [(0, 1, 100), (35, 1, 0)], [104, 161], []),
    'disabled, lowered while waiting': ([(1, 0), (40, 1), (90, 0), (130, 2)],
                                        [(0, 1, 400), (20, 0, 400), (50, 0, 0), (80, 1, 0)], [404, 522], [360]),
    'disabled, queue empty': ([(1, 0), (40, 1), (120, 0)], [(0, 1, 40), (20, 0, 40), (60, 0, 0), (100, 1, 0)],
                              [44, 480], []),
}


def align_writes(trigger, fires, changes):
    result = model.Result()
    result.low = np.full((max(line for line, _ in fires) + 20, 4), -100)
    for line, phase in fires:
        result.low[line, phase] = 200
    config = [(slot, enable, 100, 20, 0, 0, align, 0) for slot, enable, align in changes]
    trigger(result, config, len(result.low))
    return result


def check_align_writes(trigger):
    failures = []
    for name, (fires, changes, entered, dropped) in ALIGN_SCENARIOS.items():
        result = align_writes(trigger, fires, changes)
        targets = [target for _, _, target, _ in result.events]
        behind = [target for _, _, target, _ in result.dropped_behind]
        if targets != entered or behind != dropped:
            failures.append(f'{name}: entered {targets}, dropped {behind}')
    return failures


def late_drain(second_line):
    """TRIG_ALIGN 2,047 for a trigger on line 1, both triggers disabled, then 0 and enabled before second_line."""
    count = 600
    words = np.zeros((model.BANDS, count, 2), np.int64)
    words[0] = -800
    # A small first sample keeps the interpolated sample ahead of it under the level, so the plateau fires on
    # sample 0 of line 1. A step from -800 fires on sample 0 of the line after its first word.
    words[0, 0] = (700, 2047)
    words[0, 1:8] = 2000
    words[0, second_line - 1:second_line + 7] = 1600
    writes = [(0, model.TRIG_CONFIG, model.EDGE_ENABLE), (0, model.TRIG_LEVEL, 600), (0, model.TRIG_HYSTERESIS, 300),
              (0, model.TRIG_ALIGN, 2047), (2, model.TRIG_CONFIG, 0), (second_line - 10, model.TRIG_ALIGN, 0),
              (second_line - 10, model.TRIG_CONFIG, model.EDGE_ENABLE)]
    return model.run(words, writes)


def check_late_drain():
    """The first event waits for line 512, so a trigger on line 320 or 512 is dropped and one on line 513 enters."""
    failures = []
    for line, entered in ((320, False), (512, False), (513, True)):
        result = late_drain(line)
        tagged = sorted(result.tags)
        overflow = model.read_register(result, line + 1, model.STATUS) & 0x20
        if [(slot, phase) for slot, phase, _ in result.triggers] != [(1, 0), (line, 0)]:
            failures.append(f'line {line}: triggers {result.triggers}')
        elif tagged != ([512, line] if entered else [512]) or overflow != (0 if entered else 0x20):
            failures.append(f'line {line}: tags on {tagged}, QUEUE_OVERFLOW {overflow >> 5}')
    return failures


class AlignWriteTest(unittest.TestCase):
    def test_order_rule(self):
        self.assertEqual(check_align_writes(model.trigger), [])
        strict = lambda events, target: bool(events) and target // 4 < events[-1][2] // 4
        with mock.patch.object(model, 'behind_newest', strict):
            self.assertNotEqual(check_align_writes(model.trigger), [])
        with mock.patch.object(model, 'behind_newest', lambda events, target: False):
            self.assertNotEqual(check_align_writes(model.trigger), [])

    def test_disabled_accepts_nothing(self):
        fires, changes, _, _ = ALIGN_SCENARIOS['disabled, lowered while waiting']
        result = align_writes(model.trigger, fires, changes)
        self.assertEqual([slot for slot, _, _ in result.triggers], [1, 90, 130])
        self.assertTrue(result.edge_fires[40, 1])

    def test_empty_queue_never_drops(self):
        # the first event waits until line 251 and leaves by 259, so no value written after that drops the next one
        for align in range(0, 2048, 5):
            late = align_writes(model.trigger, [(1, 0), (260, 0)], [(0, 1, 1000), (259, 1, align)])
            self.assertEqual(late.dropped, [])

        # while it waits, every value below 208 drops a trigger at line 200
        early = [align for align in range(0, 2048, 5) if align_writes(
            model.trigger, [(1, 0), (200, 0)], [(0, 1, 1000), (199, 1, align)]).dropped]
        self.assertEqual(early, list(range(0, 208, 5)))

    def test_tags_and_overflow(self):
        """Dropped events leave no tag and set QUEUE_OVERFLOW until CLEAR, and later events are tagged."""
        count = 400
        words = np.zeros((model.BANDS, count, 2), np.int64)
        words[0] = -800
        for line in (20, 80, 140, 260):
            words[0, line:line + 8] = 800
        writes = [(0, model.TRIG_CONFIG, model.EDGE_ENABLE), (0, model.TRIG_HYSTERESIS, 300),
                  (0, model.TRIG_ALIGN, 800), (60, model.TRIG_ALIGN, 0), (300, model.CONTROL, model.CLEAR)]
        result = model.run(words, writes)
        self.assertEqual([slot for slot, _, _, _ in result.dropped_behind], [80, 140])
        slot, phase, _ = result.triggers[3]
        self.assertEqual(sorted(result.tags), [result.events[0][2] // 4, 4 * slot + phase >> 2])
        self.assertEqual(model.read_register(result, 60, model.STATUS) & 0x20, 0)
        self.assertEqual(model.read_register(result, 100, model.STATUS) & 0x20, 0x20)
        self.assertEqual(model.read_register(result, 300, model.STATUS) & 0x20, 0)

    def test_drain_after_the_largest_value(self):
        # the event of line 1 waits 511 lines, far past the 300 cycles that suffice up to 1,088 samples
        self.assertEqual(check_late_drain(), [])
        strict = lambda events, target: bool(events) and target // 4 < events[-1][2] // 4
        for rule in (strict, lambda events, target: False):
            with mock.patch.object(model, 'behind_newest', rule):
                self.assertNotEqual(check_late_drain(), [])


class RegisterTest(unittest.TestCase):
    def test_identification(self):
        """ID reads 0x4754_0211 at every slot and byte offset, and a write leaves it unchanged."""
        count = 40
        words = np.zeros((model.BANDS, count, 2), np.int64)
        result = model.run(words, [(10, model.ID, 0), (20, model.ID, 0xFFFFFFFF)])
        for slot in (0, 15, count):
            for offset in range(4):
                self.assertEqual(model.read_register(result, slot, model.ID + offset), 0x4754_0211)

    def test_pulse_off_read_back(self):
        """TRIG_CONFIG keeps bits 4:0, resets to 0 and ignores bits above 4."""
        count = 40
        words = np.zeros((model.BANDS, count, 2), np.int64)
        result = model.run(words, [(10, model.TRIG_CONFIG, 0xFFFFFFFF), (20, model.TRIG_CONFIG, model.PULSE_OFF)])
        self.assertEqual(model.read_register(result, 0, model.TRIG_CONFIG), 0)
        self.assertEqual(model.read_register(result, 15, model.TRIG_CONFIG), 0x1F)
        self.assertEqual(model.read_register(result, 25, model.TRIG_CONFIG), model.PULSE_OFF)


class AcquisitionTest(unittest.TestCase):
    def capture(self, count, trigger_slot, post):
        words = np.zeros((model.BANDS, count, 2), np.int64)
        words[0, :] = -800
        words[0, trigger_slot:trigger_slot + 20] = 800
        writes = [(0, model.TRIG_CONFIG, model.EDGE_ENABLE), (0, model.TRIG_HYSTERESIS, 100),
                  (0, model.POST_COUNT, post), (0, model.CONTROL, model.ARM)]
        return model.run(words, writes)

    def test_short_capture_reads_oldest_first(self):
        result = self.capture(800, 300, 100)
        self.assertEqual(result.acq_count, result.stop_slot + 1)
        self.assertEqual(len(result.readout), result.acq_count)
        self.assertEqual([line >> 48 & 0xFFF for line in result.readout], list(range(result.acq_count)))
        self.assertEqual(result.stop_slot - result.first_tagged, 100)

    def test_wrapped_capture(self):
        result = self.capture(5300, 3000, 2000)
        self.assertEqual(result.acq_count, model.BUFFER_LINES)
        first = result.stop_slot - model.BUFFER_LINES + 1
        self.assertEqual([line >> 48 & 0xFFF for line in result.readout],
                         [slot % 4096 for slot in range(first, result.stop_slot + 1)])
        tagged = [index for index, line in enumerate(result.readout) if line >> 63]
        self.assertEqual(tagged, [result.first_tagged - first])

    def test_no_trigger_no_readout(self):
        result = self.capture(200, 500, 10)
        self.assertEqual((result.acq_count, result.readout, result.stop_slot), (200, [], None))


class VectorTest(unittest.TestCase):
    def probe(self):
        noise = gen_cases.Noise(17)
        words = noise.integers(-2048, 2047, model.BANDS * 60 * 2).reshape(model.BANDS, 60, 2)
        case = gen_cases.Case('probe', words)
        case.depths(0, [3, 1, 2, 0])
        case.trigger(0, model.EDGE_ENABLE, level=0, hysteresis=100, post=4)
        case.arm(0)
        case.read(2, model.band_address(1, model.BAND_STATUS))
        gen_cases.build(case)
        return case

    def test_fields(self):
        case = self.probe()
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.write_case(case, Path(folder) / 'probe')
            files = {path.name: path.read_text().splitlines() for path in (Path(folder) / 'probe').iterdir()}
        for lines in files.values():
            self.assertEqual(lines[0], gen_cases.MARKER)
        words = [int(line, 16) for line in files['words.memh'][2:]]
        for slot, value in enumerate(words):
            for band in range(4):
                word = value >> (24 * band) & 0xFFFFFF
                self.assertEqual([model.signed(word, 12), model.signed(word >> 12, 12)], list(case.words[band, slot]))
        result = case.result
        lines = [int(line, 16) for line in files['slots.memh'][2:]]
        self.assertEqual(len(lines), 60)
        for slot, value in enumerate(lines):
            self.assertEqual(value >> 83 & 1, result.out_valid[slot])
            if result.out_valid[slot]:
                self.assertEqual(value >> 64 & 0xFFFF, model.tag_value(slot, result.tags.get(slot)))
                self.assertEqual([model.signed(value >> (16 * phase), 16) for phase in range(4)],
                                 list(result.out[slot]))
            else:
                self.assertEqual(value & ((1 << 80) - 1), 0)
        pulses = [(slot, value >> 80 & 3) for slot, value in enumerate(lines) if value >> 82 & 1]
        self.assertEqual(pulses, [(slot, phase) for slot, phase, _ in result.triggers])
        meta = [int(line, 16) for line in files['meta.memh'][2:]]
        self.assertEqual(meta[:6], [1, 60, len(case.ops), TAPS, 0, len(result.readout)])
        self.assertEqual(meta[11], int(result.out_valid.sum()))
        self.assertEqual([int(line, 16) for line in files['buf.memh'][2:]], result.readout)
        read = [line for line in files['ops.memh'][2:] if line[0] == '1'][0]
        self.assertEqual(int(read[9:17], 16), 1 << 1 | 1)

    def test_check_sees_an_altered_vector(self):
        case = self.probe()
        with tempfile.TemporaryDirectory() as folder:
            reference = Path(folder) / 'reference'
            fresh = Path(folder) / 'fresh'
            gen_cases.write_case(case, reference / 'probe')
            gen_cases.write_case(case, fresh / 'probe')
            self.assertEqual(gen_cases.compare(reference, fresh), [])
            path = reference / 'probe' / 'slots.memh'
            lines = path.read_text().splitlines()
            lines[20] = f'{int(lines[20], 16) ^ 1:021x}'
            path.write_text('\n'.join(lines) + '\n')
            self.assertEqual(gen_cases.compare(reference, fresh), ['probe/slots.memh'])
            (fresh / 'probe' / 'buf.memh').unlink()
            self.assertEqual(gen_cases.compare(reference, fresh), ['probe/buf.memh', 'probe/slots.memh'])

    def tone_case(self, count, align):
        words = np.zeros((model.BANDS, count, 2), np.int64)
        words[0] = gen_cases.alternating(count, 600, start=4)
        case = gen_cases.Case('bad', words)
        case.trigger(0, model.EDGE_ENABLE, level=0, hysteresis=200, holdoff=0, align=align)
        return case

    def test_checks_refuse_bad_cases(self):
        # a full queue whose head leaves four slots after the decision: the outcome depends on the exit slot
        case = self.tone_case(700, 4 * 284)
        with self.assertRaises(SystemExit):
            gen_cases.build(case)
        gen_cases.build(self.tone_case(700, 4 * 256))

        # a write while streaming that moves a trigger
        case = self.tone_case(300, 0)
        case.write(100, model.TRIG_LEVEL, 500, gen_cases.WRITE_FLOWING)
        with self.assertRaises(SystemExit):
            gen_cases.build(case)
        case = self.tone_case(300, 0)
        case.write(100, model.band_address(1, model.DEPTH), 9, gen_cases.WRITE_FLOWING)
        gen_cases.build(case)

        # a new slope that meets an armed edge trigger on a hit (at level 100 the tone arms on p2 and fires on p0),
        # and one that meets it on a sample that arms either way
        case = self.tone_case(300, 0)
        case.trigger(0, level=100)
        case.trigger(101, model.EDGE_ENABLE | model.EDGE_FALLING, level=600)
        with self.assertRaises(SystemExit):
            gen_cases.build(case)
        case = self.tone_case(300, 0)
        case.trigger(0, level=100)
        case.trigger(101, model.EDGE_ENABLE | model.EDGE_FALLING)
        gen_cases.build(case)

        # a streaming TRIG_ALIGN write that drops a trigger in some candidates alone, one that writes another
        # register, and a raise, which drops nothing
        for address, value in ((model.TRIG_ALIGN, 0), (model.TRIG_LEVEL, 800)):
            case = self.tone_case(300, 400)
            case.write(150, address, value, gen_cases.ALIGN_FLOWING)
            with self.assertRaises(SystemExit):
                gen_cases.build(case)
        case = self.tone_case(300, 400)
        case.write(150, model.TRIG_ALIGN, 800, gen_cases.ALIGN_FLOWING)
        gen_cases.build(case)

        # two arms, an arm while streaming, a goal missed
        for bad in ('two arms', 'arm streaming', 'goal'):
            case = self.tone_case(300, 0)
            case.arm(0)
            if bad == 'two arms':
                case.arm(100)
            elif bad == 'arm streaming':
                case.write(100, model.CONTROL, model.ARM, gen_cases.WRITE_FLOWING)
            else:
                case.goals_of = lambda case: {'full readout': len(case.result.readout) == model.BUFFER_LINES}
            with self.assertRaises(SystemExit):
                gen_cases.build(case)

    def test_committed_cases_match(self):
        self.assertEqual(gen_cases.check(model.ROOT / 'tests' / 'cases'), [])


if __name__ == '__main__':
    unittest.main()
