import math
import random
import unittest

import numpy as np

import trk_model as model
from trk_model import GALILEO, GPS, MASK24, MASK32

CODE_STEP = 2**32 // 80

# First ten chips of each C/A code in octal, PRN 1 first
GPS_FIRST_CHIPS = (
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
)


def sample_word(in_phase, quadrature):
    return (in_phase & 0xFF) << 8 | (quadrature & 0xFF)


def signed24(value):
    return model.signed(value, 24)


def accumulators_of(words):
    return model.Context(words).accumulators


# CHANNEL NUMBERS

class ChannelNumberTest(unittest.TestCase):

    def test_numbers_of_each_engine_count(self):
        ranges = {3: (range(0, 24), range(32, 56), range(64, 88), range(96, 120)),
                  4: (range(0, 128),),
                  5: (range(0, 40), range(64, 104), range(128, 168), range(192, 232))}
        for engines, spans in ranges.items():
            expected = [number for span in spans for number in span]
            self.assertEqual(model.channel_numbers(engines), expected, engines)

    def test_stride_and_split(self):
        self.assertEqual([model.channel_stride(e) for e in model.ENGINE_COUNTS], [32, 32, 64])
        self.assertEqual(model.split_channel(167, 5), (2, 39))
        self.assertEqual(model.split_channel(119, 3), (3, 23))
        self.assertEqual(model.channel_number(3, 31, 4), 127)

    def test_command_channel_bits(self):
        self.assertEqual(model.command_channel(119, 3), 119 << 53)
        self.assertEqual(model.command_channel(127, 4), 127 << 53)
        self.assertEqual(model.command_channel(103, 5), 103 << 53)
        self.assertEqual(model.command_channel(231, 5), 103 << 53 | 1 << 24)

    def test_loop_state_memories(self):
        for engines, memories in zip(model.ENGINE_COUNTS, (1, 1, 2)):
            rows = {model.state_address(number, word)
                    for number in model.channel_numbers(engines) for word in (0, 1)}
            self.assertEqual(len(rows), 2 * model.LANES * model.SLOTS * engines)
            self.assertEqual(max(memory for memory, _ in rows) + 1, memories, engines)
        self.assertEqual(model.state_address(128, 0), (1, 0))
        self.assertEqual(model.state_address(231, 1), (1, 207))


# CARRIER TABLE

class CarrierTableTest(unittest.TestCase):

    def test_cosine_and_sine(self):
        for p in range(64):
            self.assertEqual(model.COS[p], round(15 * math.cos(2 * math.pi * p / 64)), p)
            self.assertEqual(model.SIN[p], round(15 * math.sin(2 * math.pi * p / 64)), p)


# CORDIC

class CordicTest(unittest.TestCase):

    GAIN = 1.6467602581

    def test_four_quadrant_against_atan2(self):
        # The datapath has no guard bits, so the error grows as 2^16 / radius below 2^14
        for radius in (2**10, 2**12, 2**14, 2**16, 2**20, 2**23 - 1):
            tolerance = 4 + (2**16 // radius if radius < 2**14 else 0)
            for degrees in range(-180, 180):
                theta = math.radians(degrees + 0.37)
                x = round(radius * math.cos(theta))
                y = round(radius * math.sin(theta))
                angle, magnitude = model.cordic(x & MASK24, y & MASK24, True)
                expected = math.atan2(y, x) * 65536 / (2 * math.pi)
                error = (angle - expected + 32768) % 65536 - 32768
                self.assertLessEqual(abs(error), tolerance, (radius, degrees, angle))
                self.assertLessEqual(abs(magnitude - self.GAIN * math.hypot(x, y)),
                                     1e-4 * radius + 20, (radius, degrees))

    def test_two_quadrant_is_costas_arctangent(self):
        generator = random.Random(7)
        for _ in range(2000):
            x = generator.randrange(-2**23, 2**23)
            y = generator.randrange(-2**23, 2**23)
            if abs(x) < 2**14:
                continue
            angle, _ = model.cordic(x & MASK24, y & MASK24, False)
            expected = math.atan(y / x) * 65536 / (2 * math.pi)
            self.assertLessEqual(abs(angle - expected), 4, (x, y, angle))

    def test_full_scale_stays_in_datapath(self):
        for x, y in ((-2**23, -2**23), (-2**23, 2**23 - 1), (2**23 - 1, 2**23 - 1)):
            angle, magnitude = model.cordic(x, y, True)
            self.assertLess(magnitude, 2**25)
            self.assertGreater(magnitude, 2**24)

    def test_zero_vector_has_angle_zero(self):
        for four_quadrant in (False, True):
            self.assertEqual(model.cordic(0, 0, four_quadrant), (0, 0))

    def test_code_pair_rounds_toward_zero(self):
        self.assertEqual(model.code_pair(0, 0), (0, 0))
        self.assertEqual(model.code_pair(2, 5), (0, 0))
        self.assertEqual(model.code_pair(5, 2), (0, 0))
        self.assertEqual(model.code_pair(3, 12), (1, -1))
        self.assertEqual(model.code_pair(100, 3), (12, 12))
        self.assertEqual(model.code_pair(3, 100), (12, -12))
        generator = random.Random(5)
        for _ in range(5000):
            early = generator.choice((generator.randrange(64), generator.randrange(2**25)))
            late = generator.choice((generator.randrange(64), generator.randrange(2**25)))
            x, y = model.code_pair(early, late)
            self.assertLessEqual(abs(y), x, (early, late))
            self.assertEqual(abs(y), abs(early - late) // 8)

    def test_code_error_bound(self):
        # |y| <= x keeps the angle near +-8192; the CORDIC's rounding adds at most 332 for the
        # smallest pairs, and (14, 14) reaches it.
        worst = 0
        for x in range(0, 400):
            for y in range(-x, x + 1):
                worst = max(worst, abs(model.cordic(x, y & MASK24, True)[0]))
        self.assertEqual(worst, 8524)
        self.assertEqual(model.cordic(14, 14, True)[0], 8524)

    def test_negative_x_starts_at_half_cycle(self):
        four_quadrant, _ = model.cordic(-2**22 & MASK24, 0, True)
        two_quadrant, _ = model.cordic(-2**22 & MASK24, 0, False)
        self.assertLessEqual(32768 - abs(four_quadrant), 4)
        self.assertLessEqual(abs(two_quadrant), 4)


# CODES

class CodeTest(unittest.TestCase):

    def test_gps_first_chips(self):
        for prn, octal in enumerate(GPS_FIRST_CHIPS, start=1):
            chips = model.gps_code(prn)
            self.assertEqual(len(chips), 1023)
            self.assertEqual(int("".join(map(str, chips[:10])), 2), octal, prn)

    def test_gps_gold_properties(self):
        codes = np.array([model.gps_code(prn) for prn in range(1, 33)])
        self.assertTrue(np.all(codes.sum(axis=1) == 512))
        levels = 1 - 2 * codes
        spectra = np.fft.fft(levels, axis=1)
        allowed = {-65, -1, 63}
        for first, second in ((0, 0), (0, 1), (5, 17), (31, 30)):
            correlation = np.fft.ifft(spectra[first] * np.conj(spectra[second])).real.round()
            values = set(int(v) for v in correlation)
            if first == second:
                self.assertEqual(int(correlation[0]), 1023)
                values.discard(1023)
            self.assertTrue(values <= allowed, (first, second, values))

    def test_galileo_stand_in_codes(self):
        data, pilot = model.galileo_codes(3)
        self.assertEqual((len(data), len(pilot)), (4092, 4092))
        self.assertEqual(model.galileo_codes(3), (data, pilot))
        self.assertNotEqual(data, pilot)
        self.assertNotEqual(model.galileo_codes(4)[0], data)

    def test_memory_layout(self):
        gps, e1b, e1c = model.code_memories()
        self.assertEqual((len(gps), len(e1b), len(e1c)), (256, 256, 256))
        generator = random.Random(3)
        for _ in range(300):
            prn = generator.randrange(32)
            chip = generator.randrange(1023)
            word = gps[8 * prn + chip // 128]
            self.assertEqual((word >> (chip % 128)) & 1, model.gps_code(prn + 1)[chip])
            satellite = generator.randrange(16)
            chip = generator.randrange(4092)
            data, pilot = model.galileo_codes(satellite)
            address = 16 * satellite + chip // 256
            self.assertEqual((e1b[address] >> (chip % 256)) & 1, data[chip])
            self.assertEqual((e1c[address] >> (chip % 256)) & 1, pilot[chip])
        for prn in range(32):
            self.assertEqual(gps[8 * prn + 7] >> 127, 0)
            self.assertLess(gps[8 * prn + 7], 1 << 128)
        for satellite in range(16):
            self.assertEqual(e1b[16 * satellite + 15] >> 252, 0)

    def test_fill_blocks(self):
        memories = model.code_memories()
        code = model.gps_code(5)
        data, pilot = model.fill_block(memories, GPS, 4, 63)
        self.assertEqual(pilot, 0)
        self.assertEqual(data >> 15, 0)
        self.assertEqual([(data >> i) & 1 for i in range(15)], code[1008:1023])
        e1b, e1c = model.galileo_codes(9)
        data, pilot = model.fill_block(memories, GALILEO, 9, 100)
        self.assertEqual([(data >> i) & 1 for i in range(16)], e1b[1600:1616])
        self.assertEqual([(pilot >> i) & 1 for i in range(16)], e1c[1600:1616])

    def test_start_window_wraps(self):
        memories = model.code_memories()
        code = model.gps_code(1)
        window = model.start_window(memories, GPS, 0, 1015)
        for chip in list(range(1008, 1023)) + list(range(0, 16)):
            self.assertEqual((window >> (chip % 32)) & 1, code[chip], chip)
        self.assertEqual(window >> 32, 0)


# CHANNEL ENGINE

class EngineSlotTest(unittest.TestCase):

    def test_inactive_slot_changes_nothing(self):
        words = [random.Random(1).getrandbits(64) for _ in range(8)]
        result = model.engine_slot(words, [0x1234] * 64, 1, active=False)
        self.assertEqual(result["words"], words)
        self.assertIsNone(result["dump"])
        self.assertIsNone(result["refill"])

    def test_constant_sample_without_carrier(self):
        words = model.context_words(chip=100, code_frequency=CODE_STEP,
                                    data_window=0xFFFFFFFF, spacing=64)
        result = model.engine_slot(words, [sample_word(-128, 127)] * 64, 0)
        accumulators = [signed24(a) for a in accumulators_of(result["words"])]
        data = [64 * 1920, -64 * 1905] * 3
        pilot = [-64 * 1920, 64 * 1905] * 3
        self.assertEqual(accumulators, data + pilot)
        self.assertIsNone(result["dump"])

    def test_quarter_cycle_carrier(self):
        words = model.context_words(chip=100, carrier_phase=0x40000000, spacing=64)
        result = model.engine_slot(words, [sample_word(10, -3)] * 64, 0)
        accumulators = [signed24(a) for a in accumulators_of(result["words"])]
        self.assertEqual(accumulators[:2], [64 * -45, 64 * -150])

    def test_carrier_steps_per_sample(self):
        frequency = 0x04000000
        words = model.context_words(chip=100, carrier_frequency=frequency, spacing=64)
        result = model.engine_slot(words, [sample_word(20, 0)] * 64, 0)
        expected = sum(20 * model.COS[p % 64] for p in range(64))
        self.assertEqual(signed24(accumulators_of(result["words"])[0]), expected)
        self.assertEqual(result["words"][0] & MASK32, (64 * frequency) & MASK32)

    def test_epoch_in_mid_slot(self):
        phase = 2**32 - 10 * CODE_STEP + 5
        before = [17] * 12
        words = model.context_words(chip=1022, code_phase=phase, code_frequency=CODE_STEP,
                                    spacing=64, accumulators=before)
        result = model.engine_slot(words, [sample_word(1, 0)] * 64, 0)
        self.assertEqual(result["epoch"], 10)
        accumulators, invalid = result["dump"]
        self.assertEqual(accumulators[0], 17 + 10 * 15)
        self.assertEqual(invalid, 0)
        self.assertEqual(signed24(accumulators_of(result["words"])[0]), 54 * 15)
        self.assertEqual(model.Context(result["words"]).chip, 0)

    def test_epoch_at_first_sample(self):
        before = list(range(1, 13))
        words = model.context_words(chip=0, code_phase=CODE_STEP - 1, code_frequency=CODE_STEP,
                                    system=GALILEO, spacing=64, accumulators=before)
        result = model.engine_slot(words, [sample_word(1, 0)] * 64, 1)
        self.assertEqual(result["epoch"], 0)
        self.assertEqual(result["dump"], (before, 0))
        self.assertEqual(model.Context(result["words"]).invalid, 1)

    def test_epoch_needs_the_step_that_led_to_the_sample(self):
        # chip 0 at the first sample, after a step that carried
        words = model.context_words(chip=0, code_phase=100, code_frequency=CODE_STEP + 500,
                                    stepped=1, carried=1)
        self.assertEqual(model.engine_slot(words, [0] * 64, 0)["epoch"], 0)
        # the step that led here did not carry, although the phase is below the frequency
        words = model.context_words(chip=0, code_phase=100, code_frequency=CODE_STEP + 500,
                                    stepped=1, carried=0)
        self.assertIsNone(model.engine_slot(words, [0] * 64, 0)["dump"])
        # a carry with the phase above the new, lower frequency
        words = model.context_words(chip=0, code_phase=CODE_STEP - 10, code_frequency=CODE_STEP - 500,
                                    stepped=1, carried=1)
        self.assertEqual(model.engine_slot(words, [0] * 64, 0)["epoch"], 0)
        # before the first step the phase is held against the frequency
        for phase, epoch in ((CODE_STEP - 1, 0), (CODE_STEP, None)):
            words = model.context_words(chip=0, code_phase=phase, code_frequency=CODE_STEP, carried=1)
            self.assertEqual(model.engine_slot(words, [0] * 64, 0)["epoch"], epoch)

    def test_epoch_on_last_sample_then_faster_code(self):
        # GPS at the nominal rate from chip 1022: chip 0 at sample 63 with a phase of 37. The update that
        # follows raises the code frequency by more than that, and the next block must not dump at once.
        nominal = round(2**32 * 1.023e6 / 81.84e6)
        words = model.context_words(chip=1022, code_phase=2**32 - 63 * nominal + 37, code_frequency=nominal)
        first = model.engine_slot(words, [0] * 64, 0)
        self.assertEqual(first["epoch"], 63)
        context = model.Context(first["words"])
        self.assertEqual((context.stepped, context.carried), (1, 0))
        words = list(first["words"])
        words[1] = (nominal + 256) << 32
        second = model.engine_slot(words, [0] * 64, 0)
        self.assertIsNone(second["dump"])

    def test_no_epoch_at_phase_equal_to_frequency(self):
        words = model.context_words(chip=0, code_phase=CODE_STEP, code_frequency=CODE_STEP)
        self.assertIsNone(model.engine_slot(words, [0] * 64, 0)["dump"])

    def test_invalid_rules(self):
        phase = 2**32 - 10 * CODE_STEP + 5
        cases = (
            (0, 1, 1, 1),
            (1, 0, 1, 0),
            (1, 1, 1, 1),
            (0, 0, 0, 0),
        )
        for context_invalid, block_invalid, dump_invalid, after in cases:
            words = model.context_words(chip=1022, code_phase=phase, code_frequency=CODE_STEP,
                                        invalid=context_invalid)
            result = model.engine_slot(words, [0] * 64, block_invalid)
            self.assertEqual(result["dump"][1], dump_invalid)
            self.assertEqual(model.Context(result["words"]).invalid, after)
        for context_invalid, block_invalid in ((0, 0), (0, 1), (1, 0), (1, 1)):
            words = model.context_words(chip=500, code_frequency=CODE_STEP, invalid=context_invalid)
            result = model.engine_slot(words, [0] * 64, block_invalid)
            self.assertEqual(model.Context(result["words"]).invalid,
                             context_invalid | block_invalid)

    def test_refill_requests(self):
        # late chip leaves block 9 for block 10
        words = model.context_words(chip=160, code_phase=2**31 - 1, code_frequency=CODE_STEP,
                                    spacing=128)
        self.assertEqual(model.engine_slot(words, [0] * 64, 0)["refill"], 11)
        words = model.context_words(chip=165, code_frequency=CODE_STEP, spacing=128)
        self.assertIsNone(model.engine_slot(words, [0] * 64, 0)["refill"])
        # GPS wrap, late chip 1022 to 0
        words = model.context_words(chip=0, code_phase=2**31 - 1, code_frequency=CODE_STEP,
                                    spacing=128)
        self.assertEqual(model.engine_slot(words, [0] * 64, 0)["refill"], 1)
        # Galileo, late chip 4079 to 4080, request wraps to block 0
        words = model.context_words(chip=4080, code_phase=2**31 - 1, code_frequency=CODE_STEP,
                                    spacing=128, system=GALILEO)
        self.assertEqual(model.engine_slot(words, [0] * 64, 0)["refill"], 0)
        # Galileo chip wrap 4091 to 0
        words = model.context_words(chip=4091, code_phase=2**32 - 5 * CODE_STEP,
                                    code_frequency=CODE_STEP, system=GALILEO)
        result = model.engine_slot(words, [0] * 64, 0)
        self.assertEqual((result["refill"], result["epoch"]), (1, 5))

    def test_early_and_late_chips(self):
        # chip 41 only set: early (42 after carry) and late (40 after borrow) read 0
        window = 1 << (41 % 32)
        words = model.context_words(chip=41, code_phase=2**31, spacing=129, data_window=window)
        result = model.engine_slot(words, [sample_word(1, 0)] * 64, 0)
        accumulators = [signed24(a) for a in accumulators_of(result["words"])]
        self.assertEqual(accumulators[0:6:2], [960, -960, 960])
        # spacing 127: no carry and no borrow, all three read chip 41
        words = model.context_words(chip=41, code_phase=2**31, spacing=127, data_window=window)
        result = model.engine_slot(words, [sample_word(1, 0)] * 64, 0)
        accumulators = [signed24(a) for a in accumulators_of(result["words"])]
        self.assertEqual(accumulators[0:6:2], [-960, -960, -960])

    def test_boc_subcarrier(self):
        for phase, sign in ((0x7FFFFFFF, 1), (0x80000000, -1)):
            words = model.context_words(chip=300, code_phase=phase, boc=1, system=GALILEO)
            result = model.engine_slot(words, [sample_word(1, 0)] * 64, 0)
            accumulators = [signed24(a) for a in accumulators_of(result["words"])]
            self.assertEqual(accumulators[0::2], [sign * 960] * 6)

    def test_accumulators_wrap(self):
        words = model.context_words(chip=300, accumulators=[MASK24 - 100] * 12)
        result = model.engine_slot(words, [sample_word(1, 0)] * 64, 0)
        self.assertEqual(accumulators_of(result["words"])[0], 960 - 101)

    def test_words_kept_and_code_step_bits(self):
        words = model.context_words(chip=300, prn=37, spacing=200, boc=1, system=GALILEO,
                                    carrier_frequency=0x12345678, code_frequency=0x9ABCDEF0,
                                    data_window=0x13579BDF, pilot_window=0x2468ACE0)
        words[2] |= 0b100 << 29
        result = model.engine_slot(words, [0] * 64, 0)
        self.assertEqual(result["words"][1], words[1])
        self.assertEqual(result["words"][7], words[7])
        last_carry = (63 * 0x9ABCDEF0) % 2**32 + 0x9ABCDEF0 >= 2**32
        self.assertEqual((result["words"][2] >> 29) & 0b111, 0b001 | last_carry << 1)
        context = model.Context(result["words"])
        self.assertEqual((context.prn, context.spacing, context.boc, context.system),
                         (37, 200, 1, GALILEO))


# LOOP ENGINE

def accumulators_from(**values):
    return [values.get(name, 0) & MASK24 for name in model.ACCUMULATOR_NAMES]


class LoopEngineTest(unittest.TestCase):

    def test_start_state(self):
        state = model.LoopState(model.start_state(GALILEO, 0x11111111, 0x22222222))
        self.assertEqual((state.carrier_integrator, state.code_integrator), (0x11111111, 0x22222222))
        self.assertEqual((state.carrier_frequency, state.code_frequency), (0x11111111, 0x22222222))
        self.assertEqual((state.pilot_error, state.secondary_index, state.secondary_valid,
                          state.count, state.system), (0, 0, 0, 0, GALILEO))

    def test_filter_arithmetic(self):
        self.assertEqual(model.loop_filter(0, -1, 0x00010000), (MASK32, MASK32))
        self.assertEqual(model.loop_filter(1000, 256, 0x00020003), (1002, 1005))
        self.assertEqual(model.loop_filter(MASK32, 300, 0x0100FFFF), (299, 299 + 76798))

    def test_gps_dump(self):
        config = model.LoopConfig(pll_gps=0x00100200, dll_gps=0x00040080, loop_open=False)
        state = model.start_state(GPS, 1000, CODE_STEP)
        dump = model.Dump(77, accumulators_from(PdI=5000, PdQ=5000, EdI=3000, LdI=1000,
                                                PpI=-4000, PpQ=-4000), run=1)
        new_state, (word_a, word_b), update = model.loop_dump(state, dump, config)
        carrier_error, _ = model.cordic(5000, 5000, False)
        _, early = model.cordic(3000, 0, False)
        _, late = model.cordic(1000, 0, False)
        code_error, _ = model.cordic((early + late) >> 3, (early - late) >> 3, True)
        self.assertAlmostEqual(carrier_error, 8192, delta=6)
        self.assertAlmostEqual(code_error, 65536 * math.atan(0.5) / (2 * math.pi), delta=8)
        carrier = model.loop_filter(1000, carrier_error, 0x00100200)
        code = model.loop_filter(CODE_STEP, code_error, 0x00040080)
        self.assertEqual(word_a, 77 << 56 | 1 << 52 | 1 << 32 | carrier_error << 16 | code_error)
        self.assertEqual(word_b, carrier[1] << 32 | code[1])
        self.assertEqual(update, code[1] << 32 | carrier[1])
        state = model.LoopState(new_state)
        self.assertEqual((state.carrier_integrator, state.code_integrator), (carrier[0], code[0]))
        self.assertEqual((state.count, state.secondary_index), (1, 0))

    def test_empty_dump_keeps_the_loops(self):
        config = model.LoopConfig(pll_gps=0x0040_0800, dll_gps=0x0010_0080, pll_gal=0x0040_0800,
                                  dll_gal=0x0010_0080, loop_open=False)
        for system in (GPS, GALILEO):
            state = model.start_state(system, 0x0123_4567, CODE_STEP)
            if system == GALILEO:
                state = model.secondary_state(state, 7)
            dump = model.Dump(64, [0] * 12, system=system, run=1)
            new_state, (word_a, word_b), update = model.loop_dump(state, dump, config)
            self.assertEqual(word_a & 0xFFFF_FFFF, 0)
            self.assertEqual((word_a >> 54) & 1, 0)
            self.assertEqual(word_b, 0x0123_4567 << 32 | CODE_STEP)
            self.assertEqual(update, CODE_STEP << 32 | 0x0123_4567)
            self.assertEqual(model.LoopState(new_state).pilot_error, 0)

    def test_loop_open_sends_no_update(self):
        config = model.LoopConfig(pll_gps=0x00100200, loop_open=True)
        dump = model.Dump(3, accumulators_from(PdI=100, PdQ=30))
        _, (_, word_b), update = model.loop_dump(model.start_state(GPS, 5, 6), dump, config)
        self.assertIsNone(update)
        self.assertNotEqual(word_b >> 32, 5)

    def test_invalid_dump(self):
        config = model.LoopConfig(pll_gal=0x00100200, dll_gal=0x00100200)
        state = model.secondary_state(model.start_state(GALILEO, 0x1234, 0x5678), 24)
        dump = model.Dump(130, accumulators_from(PdI=5000, PdQ=5000), invalid=1,
                          system=GALILEO, run=1)
        new_state, (word_a, word_b), update = model.loop_dump(state, dump, config)
        self.assertIsNone(update)
        self.assertEqual(word_a, 130 << 56 | 1 << 55 | 1 << 54 | 1 << 52 | 1 << 51 | 1 << 32)
        self.assertEqual(word_b, 0x1234 << 32 | 0x5678)
        state = model.LoopState(new_state)
        self.assertEqual((state.secondary_index, state.count, state.pilot_error), (0, 1, 0))
        self.assertEqual(state.carrier_integrator, 0x1234)

    def test_galileo_without_secondary_index(self):
        config = model.LoopConfig(pll_gal=0x00000100)
        dump = model.Dump(40, accumulators_from(PdI=2000, PdQ=-2000, PpI=0, PpQ=3000,
                                                EpI=500, LpI=500), system=GALILEO)
        new_state, (word_a, _), _ = model.loop_dump(model.start_state(GALILEO, 0, 0), dump, config)
        self.assertEqual(model.signed(word_a >> 16, 16), model.cordic(2000, -2000, False)[0])
        _, magnitude = model.cordic(500, 0, False)
        code_error, _ = model.cordic((2 * magnitude) >> 3, 0, True)
        self.assertEqual(model.signed(word_a, 16), code_error)
        self.assertEqual((word_a >> 51) & 0b111, 0)
        state = model.LoopState(new_state)
        self.assertEqual((state.pilot_error, state.secondary_index), (0, 1))

    def test_secondary_code_wipe(self):
        config = model.LoopConfig(gamma=0x60, kappa=0xA0, fallback_threshold=0x4000)
        for index in range(25):
            sign = -1 if model.CS25[index] == "1" else 1
            dump = model.Dump(1, accumulators_from(PdI=3000, PdQ=3000, PpI=sign * 3000),
                              system=GALILEO)
            state = model.secondary_state(model.start_state(GALILEO, 0, 0), index)
            new_state, (word_a, _), _ = model.loop_dump(state, dump, config)
            data_error = model.cordic(3000, 3000, False)[0]
            self.assertEqual(model.signed(word_a >> 16, 16), (0x60 * data_error) >> 8)
            self.assertEqual(model.LoopState(new_state).secondary_index, (index + 1) % 25)
            self.assertEqual((word_a >> 51) & 0b111, 0b001)

    def test_fallback(self):
        dump = model.Dump(1, accumulators_from(PdI=3000, PpQ=3000), system=GALILEO)
        state = model.secondary_state(model.start_state(GALILEO, 0, 0), 0)
        pilot_error = model.cordic(0, 3000, True)[0]
        filtered = pilot_error >> 2
        for threshold, fallback in ((filtered, 0), (filtered - 1, 1)):
            config = model.LoopConfig(gamma=0, kappa=0x80, fallback_threshold=threshold)
            new_state, (word_a, _), _ = model.loop_dump(state, dump, config)
            self.assertEqual((word_a >> 53) & 1, fallback)
            carrier_error = pilot_error if fallback else (0x80 * filtered) >> 8
            self.assertEqual(model.signed(word_a >> 16, 16), carrier_error)
            self.assertEqual(model.LoopState(new_state).pilot_error, filtered)

    def test_filtered_pilot_error_settles(self):
        config = model.LoopConfig()
        state = model.secondary_state(model.start_state(GALILEO, 0, 0), 3)
        errors = []
        for _ in range(30):
            index = model.LoopState(state).secondary_index
            sign = -1 if model.CS25[index] == "1" else 1
            dump = model.Dump(1, accumulators_from(PpI=sign * 4000, PpQ=sign * -2000),
                              system=GALILEO)
            state, _, _ = model.loop_dump(state, dump, config)
            errors.append(model.LoopState(state).pilot_error)
        target = model.cordic(4000, -2000 & MASK24, True)[0]
        self.assertLessEqual(abs(errors[-1] - target), 4)
        self.assertEqual(model.LoopState(state).count, 30)


if __name__ == "__main__":
    unittest.main()
