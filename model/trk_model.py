import random

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

GPS = 0
GALILEO = 1
CODE_LENGTH = (1023, 4092)
FILL_BLOCKS = (64, 256)

ACCUMULATOR_NAMES = ("EdI", "EdQ", "PdI", "PdQ", "LdI", "LdQ",
                     "EpI", "EpQ", "PpI", "PpQ", "LpI", "LpQ")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# CHANNEL NUMBERS

SLOTS = 8
LANES = 4
ENGINE_COUNTS = (3, 4, 5)


def local_bits(engines):
    """Width of a local channel number, the fewest bits for 8 x engines channels."""
    return (SLOTS * engines - 1).bit_length()


def channel_stride(engines):
    return 1 << local_bits(engines)


def channel_number(partition, local, engines):
    return partition * channel_stride(engines) + local


def split_channel(number, engines):
    """(partition, local channel) of a channel number."""
    return divmod(number, channel_stride(engines))


def channel_numbers(engines):
    """Every channel that exists, partition by partition."""
    return [channel_number(partition, local, engines)
            for partition in range(LANES) for local in range(SLOTS * engines)]


def command_channel(number, engines):
    """Channel bits of a command's first word.

    Bits 6 to 0 go to [59:53]. A number of 8 bits (5 engines) puts bit 7 into
    [24], which is left 0 below that.
    """
    bits = (number & 0x7F) << 53
    if LANES.bit_length() - 1 + local_bits(engines) > 7:
        bits |= (number >> 7 & 1) << 24
    return bits


def state_address(number, word):
    """(memory, row) of loop-state word 0 or 1 of a channel."""
    return divmod(2 * number + word, 256)


# CARRIER TABLE

QUARTER_WAVE = (15, 15, 15, 14, 14, 13, 12, 12, 11, 10, 8, 7, 6, 4, 3, 1, 0)


def _cosine(p):
    if p <= 16:
        return QUARTER_WAVE[p]
    if p <= 32:
        return -QUARTER_WAVE[32 - p]
    if p <= 48:
        return -QUARTER_WAVE[p - 32]
    return QUARTER_WAVE[64 - p]


COS = tuple(_cosine(p) for p in range(64))
SIN = tuple(COS[(p - 16) % 64] for p in range(64))


# CHANNEL CONTEXT

class Context:
    """Fields of the eight context words of one channel."""

    def __init__(self, words):
        assert len(words) == 8
        self.carrier_phase = field(words[0], 0, 32)
        self.code_phase = field(words[0], 32, 32)
        self.carrier_frequency = field(words[1], 0, 32)
        self.code_frequency = field(words[1], 32, 32)
        self.chip = field(words[2], 0, 12)
        self.system = field(words[2], 12, 1)
        self.boc = field(words[2], 13, 1)
        self.invalid = field(words[2], 14, 1)
        self.prn = field(words[2], 15, 6)
        self.spacing = field(words[2], 21, 8)
        self.stepped = field(words[2], 29, 1)
        self.carried = field(words[2], 30, 1)
        accumulator_bits = field(words[2], 32, 32)
        for index in range(4):
            accumulator_bits |= (words[3 + index] & MASK64) << (32 + 64 * index)
        self.accumulators = [field(accumulator_bits, 24 * i, 24) for i in range(12)]
        self.data_window = field(words[7], 0, 32)
        self.pilot_window = field(words[7], 32, 32)
        self.words = [w & MASK64 for w in words]

    def pack(self):
        """Words after a slot: 0 and 2 to 6 rebuilt, 1 and 7 as read."""
        accumulator_bits = 0
        for i, value in enumerate(self.accumulators):
            accumulator_bits |= (value & MASK24) << (24 * i)
        word2 = (self.chip
                 | self.system << 12
                 | self.boc << 13
                 | self.invalid << 14
                 | self.prn << 15
                 | self.spacing << 21
                 | self.stepped << 29
                 | self.carried << 30
                 | (accumulator_bits & MASK32) << 32)
        words = list(self.words)
        words[0] = self.carrier_phase | self.code_phase << 32
        words[2] = word2
        for index in range(4):
            words[3 + index] = (accumulator_bits >> (32 + 64 * index)) & MASK64
        return words


def context_words(carrier_phase=0, code_phase=0, carrier_frequency=0,
                  code_frequency=0, chip=0, system=GPS, boc=0, invalid=0,
                  prn=0, spacing=0, data_window=0, pilot_window=0,
                  accumulators=None, stepped=0, carried=0):
    """Eight context words from field values (accumulators default to 0).

    The defaults are those of a START, whose code NCO has not stepped yet.
    """
    accumulator_bits = 0
    for i, value in enumerate(accumulators or [0] * 12):
        accumulator_bits |= (value & MASK24) << (24 * i)
    return [
        (carrier_phase & MASK32) | (code_phase & MASK32) << 32,
        (carrier_frequency & MASK32) | (code_frequency & MASK32) << 32,
        (chip | system << 12 | boc << 13 | invalid << 14 | prn << 15
         | spacing << 21 | stepped << 29 | carried << 30 | (accumulator_bits & MASK32) << 32),
        (accumulator_bits >> 32) & MASK64,
        (accumulator_bits >> 96) & MASK64,
        (accumulator_bits >> 160) & MASK64,
        (accumulator_bits >> 224) & MASK64,
        (data_window & MASK32) | (pilot_window & MASK32) << 32,
    ]


# CHANNEL ENGINE

def replica_positions(chip, code_phase, spacing, length):
    """Chip number and phase of the early, prompt and late replicas."""
    offset = spacing << 24
    early_sum = code_phase + offset
    early_chip = (chip + 1) % length if early_sum > MASK32 else chip
    late_difference = code_phase - offset
    late_chip = (chip - 1) % length if late_difference < 0 else chip
    return ((early_chip, early_sum & MASK32),
            (chip, code_phase),
            (late_chip, late_difference & MASK32))


def late_block(chip, code_phase, spacing, length):
    late_chip, _ = replica_positions(chip, code_phase, spacing, length)[2]
    return late_chip // 16


def engine_slot(words, samples, block_invalid, active=True):
    """Run one channel over the 64 samples of a block.

    Returns a dict with the context words after the slot ("words"), the dump
    ("dump": None or (12 accumulators, invalid bit)), the fill block that the
    slot requests ("refill": None or the block number) and the index of the
    epoch sample in the block ("epoch": None or 0 to 63).

    A sample is the code epoch if its chip is 0 and the code step that led to
    it carried into the chip number. Context word 2 keeps that carry across
    blocks (bit 30) with a bit that the code NCO has stepped since the START
    (bit 29), so a frequency update between two blocks does not change the
    test. Before the first step the test is a phase below the code frequency,
    so a START with chip 0 and such a phase dumps at its first sample.

    The invalid rule is read as follows. With the epoch at sample e of the
    block, the dump is invalid if the context was, or if the block is invalid
    and e > 0. The context's invalid bit then becomes the block's bit. Without
    an epoch the context's bit becomes its old value OR the block's bit.
    """
    assert len(samples) == 64
    if not active:
        return {"words": [w & MASK64 for w in words], "dump": None, "refill": None,
                "epoch": None}

    context = Context(words)
    length = CODE_LENGTH[context.system]
    blocks = FILL_BLOCKS[context.system]
    accumulators = context.accumulators
    dump = None
    epoch = None

    first_block = late_block(context.chip, context.code_phase, context.spacing, length)

    for index, sample in enumerate(samples):
        in_phase = signed(sample >> 8, 8)
        quadrature = signed(sample, 8)

        # carrier wipeoff
        p = context.carrier_phase >> 26
        mixed_i = in_phase * COS[p] + quadrature * SIN[p]
        mixed_q = quadrature * COS[p] - in_phase * SIN[p]

        # replica bits
        positions = replica_positions(context.chip, context.code_phase,
                                      context.spacing, length)
        bits = []
        for window in (context.data_window, context.pilot_window):
            for chip, phase in positions:
                bit = (window >> (chip % 32)) & 1
                if context.boc:
                    bit ^= phase >> 31
                bits.append(bit)

        # epoch
        carried = context.carried if context.stepped else context.code_phase < context.code_frequency
        if context.chip == 0 and carried:
            assert dump is None, "two code epochs in one slot"
            dump_invalid = context.invalid | (block_invalid if index > 0 else 0)
            dump = (list(accumulators), dump_invalid)
            epoch = index
            accumulators = [0] * 12
            context.invalid = block_invalid

        # accumulate
        for replica, bit in enumerate(bits):
            for part, value in enumerate((mixed_i, mixed_q)):
                i = 2 * replica + part
                accumulators[i] = (accumulators[i] + (-value if bit else value)) & MASK24

        # step
        context.carrier_phase = (context.carrier_phase + context.carrier_frequency) & MASK32
        code_sum = context.code_phase + context.code_frequency
        context.code_phase = code_sum & MASK32
        context.stepped = 1
        context.carried = int(code_sum > MASK32)
        if code_sum > MASK32:
            context.chip = (context.chip + 1) % length

    if dump is None:
        context.invalid |= block_invalid
    context.accumulators = accumulators

    last_block = late_block(context.chip, context.code_phase, context.spacing, length)
    refill = (last_block + 1) % blocks if last_block != first_block else None

    return {"words": context.pack(), "dump": dump, "refill": refill, "epoch": epoch}


# LOOP ENGINE

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
CS25 = "0011100000001010110110010"


def cordic(x, y, four_quadrant):
    """Vector a pair of signed 24-bit values to (angle, magnitude).

    The angle is returned as a signed 16-bit value (2^16 per cycle), the
    magnitude as the final x of the 26-bit datapath. The pair (0, 0) has
    angle 0, so that a dump of no samples moves no loop.
    """
    x = signed(x, 24)
    y = signed(y, 24)
    if x == 0 and y == 0:
        return 0, 0
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 0x8000 if four_quadrant else 0

    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        x = signed(x, 26)
        y = signed(y, 26)

    return signed(angle, 16), x


class LoopConfig:
    """Core registers that the loop engine reads (AHB register values)."""

    def __init__(self, pll_gps=0, pll_gal=0, dll_gps=0, dll_gal=0,
                 gamma=0x80, kappa=0x80, fallback_threshold=0x4000, loop_open=False):
        self.pll = (pll_gps, pll_gal)
        self.dll = (dll_gps, dll_gal)
        self.gamma = gamma
        self.kappa = kappa
        self.fallback_threshold = fallback_threshold
        self.loop_open = bool(loop_open)


class Dump:
    """A dump as the loop engine receives it."""

    def __init__(self, channel, accumulators, invalid=0, system=GPS, run=0):
        assert len(accumulators) == 12
        self.channel = channel
        self.accumulators = [a & MASK24 for a in accumulators]
        self.invalid = invalid
        self.system = system
        self.run = run

    def __getitem__(self, name):
        return self.accumulators[ACCUMULATOR_NAMES.index(name)]


class LoopState:
    """Fields of a channel's two loop-state words (128 bits each)."""

    def __init__(self, words):
        first, second = words
        self.carrier_integrator = field(first, 0, 32)
        self.code_integrator = field(first, 32, 32)
        self.pilot_error = signed(field(first, 64, 16), 16)
        self.secondary_index = field(first, 80, 5)
        self.secondary_valid = field(first, 85, 1)
        self.system = field(first, 86, 1)
        self.count = field(second, 0, 32)
        self.carrier_frequency = field(second, 32, 32)
        self.code_frequency = field(second, 64, 32)

    def pack(self):
        first = (self.carrier_integrator
                 | self.code_integrator << 32
                 | (self.pilot_error & 0xFFFF) << 64
                 | self.secondary_index << 80
                 | self.secondary_valid << 85
                 | self.system << 86)
        second = (self.count
                  | self.carrier_frequency << 32
                  | self.code_frequency << 64)
        return [first, second]


def start_state(system, carrier_frequency, code_frequency):
    """Loop-state words written by a START. Unlisted bits are 0."""
    state = LoopState([0, 0])
    state.system = system
    state.carrier_integrator = carrier_frequency & MASK32
    state.code_integrator = code_frequency & MASK32
    state.carrier_frequency = carrier_frequency & MASK32
    state.code_frequency = code_frequency & MASK32
    return state.pack()


def secondary_state(words, index):
    """Loop-state words after a SECONDARY command. F is kept."""
    state = LoopState(words)
    state.secondary_index = index
    state.secondary_valid = 1
    return state.pack()


def code_pair(early, late):
    """CORDIC input of the code error: ((E + L) >>> 3, (E - L) / 8 rounded toward zero).

    Rounding the difference toward zero keeps |y| <= x, so the code error
    stays within +-8192 up to the CORDIC's rounding, which reaches 8524 for
    the pair (14, 14).
    """
    difference = early - late
    eighth = difference >> 3 if difference >= 0 else -(-difference >> 3)
    return (early + late) >> 3, eighth


def loop_filter(integrator, error, gains):
    proportional = gains & 0xFFFF
    integral = gains >> 16
    integrator = (integrator + ((error * integral) >> 8)) & MASK32
    frequency = (integrator + ((error * proportional) >> 8)) & MASK32
    return integrator, frequency


def loop_dump(state_words, dump, config):
    """Run one accepted dump through the discriminators and filters.

    Returns (new state words, (record word A, record word B), update), where
    the update is the 64-bit context word 1 ({code, carrier} frequency) or None.

    Readings of the specification made here:
    - the system bit of the dump selects the discriminators and gains;
    - an invalid dump changes no integrator, no F and no last frequency and
      sends no update, but counts and advances a Galileo secondary index;
    - the secondary index advances on every Galileo dump, valid or not;
    - F is updated only on valid dumps with the secondary index valid;
    - the combined carrier error is taken modulo 2^16 as a signed value;
    - Galileo takes E and L from the pilot correlators whether or not the
      secondary index is valid.
    """
    state = LoopState(state_words)
    system = dump.system
    fallback = 0
    carrier_error = 0
    code_error = 0

    if not dump.invalid:
        data_error, _ = cordic(dump["PdI"], dump["PdQ"], False)
        carrier_error = data_error
        if system == GPS:
            _, early = cordic(dump["EdI"], dump["EdQ"], False)
            _, late = cordic(dump["LdI"], dump["LdQ"], False)
        else:
            _, early = cordic(dump["EpI"], dump["EpQ"], False)
            _, late = cordic(dump["LpI"], dump["LpQ"], False)
            if state.secondary_valid:
                pilot_i = signed(dump["PpI"], 24)
                pilot_q = signed(dump["PpQ"], 24)
                if CS25[state.secondary_index] == "1":
                    pilot_i, pilot_q = -pilot_i, -pilot_q
                pilot_error, _ = cordic(pilot_i, pilot_q, True)
                filtered = state.pilot_error + ((pilot_error - state.pilot_error) >> 2)
                state.pilot_error = filtered
                if abs(filtered) <= config.fallback_threshold:
                    carrier_error = signed((config.gamma * data_error
                                            + config.kappa * filtered) >> 8, 16)
                else:
                    carrier_error = pilot_error
                    fallback = 1

        code_error, _ = cordic(*code_pair(early, late), True)

        state.carrier_integrator, state.carrier_frequency = loop_filter(
            state.carrier_integrator, carrier_error, config.pll[system])
        state.code_integrator, state.code_frequency = loop_filter(
            state.code_integrator, code_error, config.dll[system])

    secondary_valid = state.secondary_valid
    if system == GALILEO:
        state.secondary_index = (state.secondary_index + 1) % 25
    state.count = (state.count + 1) & MASK32

    record_a = ((dump.channel & 0xFF) << 56
                | system << 55
                | dump.invalid << 54
                | fallback << 53
                | dump.run << 52
                | secondary_valid << 51
                | (state.count & 0xFFFF) << 32
                | (carrier_error & 0xFFFF) << 16
                | (code_error & 0xFFFF))
    record_b = state.carrier_frequency << 32 | state.code_frequency

    update = None
    if not dump.invalid and not config.loop_open:
        update = state.code_frequency << 32 | state.carrier_frequency

    return state.pack(), (record_a, record_b), update


# CODES

GPS_PHASE_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


def gps_code(prn):
    """C/A code of a PRN (1 to 32) as 1023 chips of 0 or 1."""
    first, second = GPS_PHASE_TAPS[prn - 1]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(1023):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return chips


def galileo_codes(satellite, seed=0x6A11):
    """Stand-in E1-B and E1-C primary codes (4092 chips each) of one satellite.

    The published memory codes are not used here. They come from a seeded
    generator instead, which is enough because the design is code-agnostic:
    software loads whatever codes it tracks into the code memories.
    """
    generator = random.Random(seed * 64 + satellite)
    data = [generator.getrandbits(1) for _ in range(4092)]
    pilot = [generator.getrandbits(1) for _ in range(4092)]
    return data, pilot


def code_memory(codes, word_bits, words_per_code):
    """Memory image of a list of codes. Unused bits and words are 0."""
    image = [0] * 256
    for index, chips in enumerate(codes):
        for n, chip in enumerate(chips):
            if chip:
                image[index * words_per_code + n // word_bits] |= 1 << (n % word_bits)
    return image


def code_memories(gps_prns=range(1, 33), galileo_satellites=range(16), seed=0x6A11):
    """Images of the three code memories: (GPS, E1-B, E1-C), 256 words each."""
    gps = code_memory([gps_code(prn) for prn in gps_prns], 128, 8)
    pairs = [galileo_codes(satellite, seed) for satellite in galileo_satellites]
    e1b = code_memory([data for data, _ in pairs], 256, 16)
    e1c = code_memory([pilot for _, pilot in pairs], 256, 16)
    return gps, e1b, e1c


def fill_block(memories, system, prn, block):
    """The 16 data and 16 pilot chips of a fill block, as the code fetch sends them.

    GPS fills carry pilot chips of 0.
    """
    gps, e1b, e1c = memories
    chip = 16 * block
    if system == GPS:
        word = gps[8 * prn + chip // 128]
        return (word >> (chip % 128)) & 0xFFFF, 0
    address = 16 * prn + chip // 256
    shift = chip % 256
    return (e1b[address] >> shift) & 0xFFFF, (e1c[address] >> shift) & 0xFFFF


def write_fill(window_word, block, data, pilot):
    """Context word 7 after fill block `block` lands in half block mod 2."""
    half = block % 2
    mask = 0xFFFF << (16 * half) | 0xFFFF << (32 + 16 * half)
    return (window_word & ~mask & MASK64) | data << (16 * half) | pilot << (32 + 16 * half)


def start_window(memories, system, prn, chip):
    """Context word 7 of a START: fill blocks b and b + 1 around the prompt chip."""
    blocks = FILL_BLOCKS[system]
    block = chip // 16
    window = 0
    for fill in (block, (block + 1) % blocks):
        window = write_fill(window, fill, *fill_block(memories, system, prn, fill))
    return window
