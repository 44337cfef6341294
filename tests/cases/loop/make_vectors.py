#!/usr/bin/env python3
# Writes loop_vectors.hex for the loop unit testbench from the reference model.
# The file is generated: change this script and run it again instead of editing it.

import argparse
import copy
import math
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import trk_model as model  # noqa: E402
from trk_model import GALILEO, GPS, MASK24, MASK32  # noqa: E402

PACKAGE = os.path.join(HERE, "..", "..", "..", "rtl", "trk_pkg.sv")
with open(PACKAGE) as package:
    PACKAGE_ENGINES = int(re.search(r"parameter int ENGINES = (\d+);", package.read()).group(1))

arguments = argparse.ArgumentParser()
arguments.add_argument("--engines", type=int, default=PACKAGE_ENGINES, choices=model.ENGINE_COUNTS,
                       help="engines per partition (default: the package's ENGINES)")
arguments.add_argument("--output", default=os.path.join(HERE, "loop_vectors.hex"))
options = arguments.parse_args()

OUTPUT = options.output
ENGINES = options.engines
LANES = 4
LANE_CHANNELS = 8 * ENGINES
CHANNELS = LANES * LANE_CHANNELS
STRIDE = model.channel_stride(ENGINES)
COMMAND_DRIVER = LANES
BURST_SPAN = (CHANNELS - 1) * 5

# step codes, in bits [63:56] of a step's first word
CONFIG = 1
COMMAND = 2
DUMP = 3
EXPECT = 4
SYNC = 5
DRAIN = 6
RESET = 7
WAIT = 8
TOGGLE = 9
EITHER = 10

START = 1
STOP = 2
SECONDARY = 3

# registers that a TOGGLE step switches, by number
TOGGLED = ("pll_gps", "pll_gal", "dll_gps", "dll_gal", "weights", "fallback_threshold", "loop_open")

rng = random.Random(0x100B)
tally = {}


def count(name, condition=True):
    if condition:
        tally[name] = tally.get(name, 0) + 1


class Channel:
    def __init__(self):
        self.words = [0, 0]
        self.enabled = False
        self.run = 0
        self.system = GPS
        self.known = True                      # loop state known; false after a dump of two outcomes


class Script:
    """Steps for the testbench, with the expected records worked out as they are added."""

    def __init__(self):
        self.lines = []
        self.channels = [Channel() for _ in range(LANES * STRIDE)]
        self.config = model.LoopConfig()
        self.discards = 0
        self.last_driver = {}
        self.toggled = None

    def step(self, code, fields, *words):
        self.lines.append([code << 56 | fields] + list(words))

    def order(self, channel, driver):
        # A channel's next event on another driver waits until its last one has reached the loop.
        last = self.last_driver.get(channel)
        if last is not None and last != driver:
            self.drain(last)
        self.last_driver[channel] = driver

    def drain(self, driver, granted=False):
        self.step(DRAIN, int(granted) << 8 | driver)
        for number in [c for c, d in self.last_driver.items() if d == driver]:
            del self.last_driver[number]

    def sync(self, span=0):
        self.step(SYNC, span << 16 | self.discards)
        self.discards = 0
        self.last_driver.clear()

    def set_config(self, **settings):
        self.sync()
        c = self.config
        pll = dict(zip(("pll_gps", "pll_gal"), c.pll))
        dll = dict(zip(("dll_gps", "dll_gal"), c.dll))
        for name, value in settings.items():
            if name in pll:
                pll[name] = value
            elif name in dll:
                dll[name] = value
            else:
                setattr(c, name, value)
        c.pll = (pll["pll_gps"], pll["pll_gal"])
        c.dll = (dll["dll_gps"], dll["dll_gal"])
        self.step(CONFIG,
                  c.gamma << 40 | c.kappa << 32 | c.fallback_threshold << 16 | int(c.loop_open),
                  c.pll[1] << 32 | c.pll[0], c.dll[1] << 32 | c.dll[0])

    def command(self, kind, number, system=GPS, run=0, carrier=0, code=0, secondary=0, ordered=True):
        if ordered:
            self.order(number, COMMAND_DRIVER)
        self.step(COMMAND, secondary << 24 | run << 17 | system << 16 | number << 8 | kind,
                  (code & MASK32) << 32 | (carrier & MASK32))
        channel = self.channels[number]
        if kind == START:
            channel.words = model.start_state(system, carrier, code)
            channel.enabled = True
            channel.run = run
            channel.system = system
            channel.known = True
            count("start")
        elif kind == STOP:
            channel.enabled = False
            count("stop")
        elif kind == SECONDARY:
            channel.words = model.secondary_state(channel.words, secondary)
            count("secondary")

    def start(self, number, system, run=None, carrier=None, code=None, ordered=True):
        channel = self.channels[number]
        if run is None:
            run = 1 - channel.run
        if carrier is None:
            carrier = rng.getrandbits(32)
        if code is None:
            code = 0x0333_3333 + rng.randrange(-5000, 5000)
        self.command(START, number, system, run, carrier, code, ordered=ordered)

    def dump(self, number, accumulators, invalid=0, system=None, run=None, ordered=True):
        channel = self.channels[number]
        partition, local = divmod(number, STRIDE)
        if system is None:
            system = channel.system
        if run is None:
            run = channel.run
        if ordered:
            self.order(number, partition)
        packed = 0
        for i, value in enumerate(accumulators):
            packed |= (value & MASK24) << (24 * i)
        self.step(DUMP, system << 18 | invalid << 17 | run << 16 | local << 8 | partition,
                  *[(packed >> (64 * w)) & ((1 << 64) - 1) for w in range(5)])

        if not channel.enabled or run != channel.run:
            self.discards += 1
            count("discarded")
            return
        assert channel.known, f"dump of channel {number}, whose loop state has two outcomes"
        dump = model.Dump(number, accumulators, invalid=invalid, system=system, run=run)
        before = model.LoopState(channel.words)
        channel.words, (record_a, record_b), update = model.loop_dump(channel.words, dump, self.config)
        self.step(EXPECT, int(update is not None), record_a, record_b, update or 0)
        count("record")
        count("gps record", system == GPS)
        count("galileo record", system == GALILEO)
        count("invalid", invalid)
        count("update", update is not None)
        count("fallback", record_a >> 53 & 1)
        count("weighted", system == GALILEO and before.secondary_valid and not invalid
              and not record_a >> 53 & 1)
        count("pilot wipe", system == GALILEO and before.secondary_valid
              and model.CS25[before.secondary_index] == "1")


    def toggle(self, register, value, period):
        """Switch a register between its value and another every period cycles until the next sync."""
        self.toggled = (register, value)
        self.step(TOGGLE, period << 16 | TOGGLED.index(register), self.register(self.config, register), value)

    @staticmethod
    def register(config, name):
        if name == "weights":
            return config.kappa << 8 | config.gamma
        if name in ("pll_gps", "pll_gal"):
            return config.pll[name == "pll_gal"]
        if name in ("dll_gps", "dll_gal"):
            return config.dll[name == "dll_gal"]
        return int(getattr(config, name))

    def toggled_config(self):
        register, value = self.toggled
        config = copy.deepcopy(self.config)
        if register == "weights":
            config.gamma, config.kappa = value & 0xFF, value >> 8
        elif register in ("pll_gps", "pll_gal"):
            pll = list(config.pll)
            pll[register == "pll_gal"] = value
            config.pll = tuple(pll)
        elif register in ("dll_gps", "dll_gal"):
            dll = list(config.dll)
            dll[register == "dll_gal"] = value
            config.dll = tuple(dll)
        else:
            setattr(config, register, type(getattr(config, register))(value))
        return config

    def dump_either(self, number, accumulators):
        """A dump while a register toggles: its record follows the one value or the other."""
        channel = self.channels[number]
        partition, local = divmod(number, STRIDE)
        self.order(number, partition)
        packed = 0
        for i, value in enumerate(accumulators):
            packed |= (value & MASK24) << (24 * i)
        self.step(DUMP, channel.system << 18 | channel.run << 16 | local << 8 | partition,
                  *[(packed >> (64 * w)) & ((1 << 64) - 1) for w in range(5)])
        dump = model.Dump(number, accumulators, system=channel.system, run=channel.run)
        outcomes = [model.loop_dump(channel.words, dump, config)
                    for config in (self.config, self.toggled_config())]
        words = []
        fields = 0
        for index, (_, (record_a, record_b), update) in enumerate(outcomes):
            fields |= int(update is not None) << index
            words += [record_a, record_b, update or 0]
        self.step(EITHER, fields, *words)
        channel.known = outcomes[0][0] == outcomes[1][0]
        channel.words = outcomes[0][0]
        count("record")
        count("record of two outcomes", outcomes[0][1:] != outcomes[1][1:])


# ACCUMULATORS

def pair(magnitude, turns):
    angle = 2 * math.pi * turns
    return round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))


def noise(bits):
    return rng.randrange(-(1 << bits), 1 << bits)


def signal_dump(system, phase, code_offset, amplitude, secondary_chip=0, data_bit=1, noise_bits=8):
    """Correlator sums of a channel with the given carrier phase (turns) and code offset (chips)."""
    def correlation(offset):
        return max(0.0, 1.0 - abs(offset))

    spacing = 0.5
    values = [0] * 12
    for name, offset in (("E", -spacing), ("P", 0.0), ("L", spacing)):
        data = amplitude * correlation(code_offset + offset) * data_bit
        pilot = amplitude * correlation(code_offset + offset) * (-1 if secondary_chip else 1)
        data_i, data_q = pair(data, phase)
        pilot_i, pilot_q = pair(pilot, phase)
        for suffix, value in (("dI", data_i), ("dQ", data_q), ("pI", pilot_i), ("pQ", pilot_q)):
            values[model.ACCUMULATOR_NAMES.index(name + suffix)] = value + noise(noise_bits)
    if system == GPS:
        for name in ("EpI", "EpQ", "PpI", "PpQ", "LpI", "LpQ"):
            values[model.ACCUMULATOR_NAMES.index(name)] = rng.getrandbits(24)
    return values


def random_dump():
    return [rng.getrandbits(24) for _ in range(12)]


EXTREMES = (0x800000, 0x7FFFFF, 0x000000, 0x000001, 0xFFFFFF, 0x800001, 0x400000)


def extreme_dump():
    return [rng.choice(EXTREMES) for _ in range(12)]


def channel_dump(script, number, **options):
    state = model.LoopState(script.channels[number].words)
    chip = model.CS25[state.secondary_index] == "1"
    return signal_dump(script.channels[number].system, rng.uniform(-0.1, 0.1), rng.uniform(-0.3, 0.3),
                       rng.uniform(2e3, 2e6), secondary_chip=chip,
                       data_bit=rng.choice((1, -1)), **options)


# CASES

def channel(partition, local):
    return model.channel_number(partition, local, ENGINES)


def gains():
    return dict(pll_gps=rng.getrandbits(32), pll_gal=rng.getrandbits(32),
                dll_gps=rng.getrandbits(32), dll_gal=rng.getrandbits(32))


def case_basic(script):
    script.set_config(gamma=0x60, kappa=0xA0, fallback_threshold=0x1000, loop_open=False,
                      pll_gps=0x0020_0300, pll_gal=0x0018_0280, dll_gps=0x0004_0040, dll_gal=0x0003_0030)
    numbers = [channel(p, local) for p in range(LANES) for local in (0, 5, LANE_CHANNELS - 1)]
    for n, number in enumerate(numbers):
        script.start(number, GALILEO if n % 2 else GPS)
    for _ in range(6):
        for number in numbers:
            script.dump(number, channel_dump(script, number))
    for number in numbers:
        script.dump(number, random_dump())
        script.dump(number, extreme_dump())
    script.sync()


def case_secondary(script):
    """Pilot wipe across more than one CS25 period, with the fallback off and then on."""
    script.set_config(gamma=0x80, kappa=0x80, fallback_threshold=0xFFFF, **gains())
    numbers = [channel(p, 1 + p) for p in range(LANES)]
    for number in numbers:
        script.start(number, GALILEO)
        script.dump(number, channel_dump(script, number))
        script.command(SECONDARY, number, GALILEO, secondary=rng.randrange(25))
    for _ in range(30):
        for number in numbers:
            script.dump(number, channel_dump(script, number))
    script.sync()

    # same signals with a narrow threshold: the fallback comes and goes
    script.set_config(fallback_threshold=0x0180)
    for _ in range(30):
        for number in numbers:
            phase = rng.uniform(-0.02, 0.02) if rng.random() < 0.6 else rng.uniform(-0.5, 0.5)
            state = model.LoopState(script.channels[number].words)
            chip = model.CS25[state.secondary_index] == "1"
            script.dump(number, signal_dump(GALILEO, phase, rng.uniform(-0.2, 0.2), 1e5, secondary_chip=chip))
    # thresholds equal to |F'| and one below it
    for offset in (0, 1, 0, 1):
        for number in numbers:
            state = model.LoopState(script.channels[number].words)
            chip = model.CS25[state.secondary_index] == "1"
            values = signal_dump(GALILEO, rng.uniform(-0.1, 0.1), 0.0, 1e5, secondary_chip=chip)
            trial = model.Dump(number, values, system=GALILEO, run=script.channels[number].run)
            words, _, _ = model.loop_dump(script.channels[number].words, trial, script.config)
            limit = abs(model.LoopState(words).pilot_error)
            script.set_config(fallback_threshold=max(limit - offset, 0))
            script.dump(number, values)
            count("threshold boundary")
    script.set_config(fallback_threshold=0)
    for _ in range(5):
        for number in numbers:
            script.dump(number, channel_dump(script, number))
    script.sync()


def case_corners(script):
    """Negation of the most negative pilot value, invalid dumps and gains at both ends."""
    script.set_config(gamma=0xFF, kappa=0xFF, fallback_threshold=0x7FFF,
                      pll_gps=0xFFFF_FFFF, pll_gal=0xFFFF_FFFF, dll_gps=0xFFFF_FFFF, dll_gal=0xFFFF_FFFF)
    numbers = [channel(p, 6 + p) for p in range(LANES)]
    for number in numbers:
        script.start(number, GALILEO if number % 2 else GPS)
        if number % 2:
            script.command(SECONDARY, number, GALILEO, secondary=24)
    for _ in range(26):
        for number in numbers:
            values = extreme_dump()
            if rng.random() < 0.5:
                values[model.ACCUMULATOR_NAMES.index("PpI")] = 0x800000
            if rng.random() < 0.3:
                values[model.ACCUMULATOR_NAMES.index("PpQ")] = 0x800000
            script.dump(number, values, invalid=int(rng.random() < 0.25))
    for number in numbers:
        script.dump(number, [0] * 12)
        script.dump(number, random_dump(), invalid=1)
    script.set_config(gamma=0, kappa=0, pll_gps=0, pll_gal=0, dll_gps=0, dll_gal=0)
    for number in numbers:
        script.dump(number, random_dump())
    script.sync()


def case_discard(script):
    """Dumps of disabled channels, wrong run flags and restarted channels."""
    script.set_config(loop_open=False, **gains())
    gps = channel(0, 10)
    galileo = channel(1, 10)
    script.start(gps, GPS, run=0)
    script.start(galileo, GALILEO, run=1)
    script.dump(gps, random_dump())
    script.dump(gps, random_dump(), run=1)
    script.dump(galileo, random_dump(), run=0)
    script.dump(galileo, random_dump())
    script.command(STOP, gps)
    script.dump(gps, random_dump())
    script.dump(gps, random_dump(), run=1)
    script.start(galileo, GALILEO)
    script.dump(galileo, random_dump(), run=1)
    script.dump(galileo, random_dump())
    script.start(gps, GPS, run=1)
    script.dump(gps, random_dump(), run=0)
    script.dump(gps, random_dump())
    script.sync()


def case_loop_open(script):
    script.set_config(loop_open=True)
    numbers = [channel(p, 11 + p) for p in range(LANES)]
    for number in numbers:
        script.start(number, GALILEO if number % 2 else GPS)
    for _ in range(4):
        for number in numbers:
            script.dump(number, channel_dump(script, number))
    script.set_config(loop_open=False)
    for number in numbers:
        script.dump(number, channel_dump(script, number))
    script.sync()


def case_meetings(script):
    """Commands and dumps of one channel close together."""
    script.set_config(**gains())
    numbers = [channel(p, 15 + p) for p in range(LANES)]
    for number in numbers:
        script.start(number, GALILEO)
    script.sync()

    # a dump in the pipeline meets a SECONDARY, a STOP and a restart of its channel, in the
    # frame after its own and once it has left the buffer
    for kind, granted in ((SECONDARY, True), (STOP, True), (START, True), (SECONDARY, False), (STOP, False)):
        for number in numbers:
            script.dump(number, channel_dump(script, number))
            script.drain(number // STRIDE, granted=granted)
            if kind == START:
                script.start(number, GALILEO, ordered=False)
            else:
                script.command(kind, number, GALILEO, secondary=rng.randrange(25), ordered=False)
            script.dump(number, channel_dump(script, number), ordered=False)
            script.sync()
            if not script.channels[number].enabled:
                script.start(number, GALILEO)
            script.sync()

    # a command waiting on the port goes ahead of a dump of its channel that arrives with it
    for number in numbers:
        script.command(SECONDARY, number, GALILEO, secondary=rng.randrange(25), ordered=False)
        script.dump(number, channel_dump(script, number), ordered=False)
        script.sync()
        script.start(number, GALILEO, ordered=False)
        script.dump(number, channel_dump(script, number), ordered=False)
        script.sync()

    # back-to-back dumps of one channel, and commands among a stream of other dumps
    for number in numbers:
        for _ in range(3):
            script.dump(number, channel_dump(script, number), ordered=False)
    for local in range(8):
        script.start(channel(0, local), GPS, ordered=False)
    script.sync()


def case_burst(script):
    """Every channel dumps at once; the loop must take one dump every frame."""
    script.set_config(**gains())
    for number in [channel(p, local) for p in range(LANES) for local in range(LANE_CHANNELS)]:
        script.start(number, rng.choice((GPS, GALILEO)))
    script.sync()
    for local in range(LANE_CHANNELS):
        for partition in range(LANES):
            number = channel(partition, local)
            script.dump(number, channel_dump(script, number))
    script.sync(span=BURST_SPAN)


def case_random(script):
    script.set_config(gamma=rng.getrandbits(8), kappa=rng.getrandbits(8),
                      fallback_threshold=rng.getrandbits(12), **gains())
    for _ in range(700):
        number = channel(rng.randrange(LANES), rng.randrange(LANE_CHANNELS))
        roll = rng.random()
        if roll < 0.03:
            script.start(number, rng.choice((GPS, GALILEO)))
        elif roll < 0.04:
            script.command(STOP, number)
        elif roll < 0.06 and script.channels[number].system == GALILEO:
            script.command(SECONDARY, number, GALILEO, secondary=rng.randrange(25))
        elif roll < 0.10:
            script.dump(number, random_dump(), run=rng.getrandbits(1))
        else:
            script.dump(number, channel_dump(script, number), invalid=int(rng.random() < 0.05))
    script.sync()


def case_reset(script):
    """A core reset in mid-traffic, then a command and a dump in the first cycle after it.

    Records that leave before the reset are checked; the testbench forgets the rest.
    """
    for number in [channel(2, local) for local in range(8)] + [channel(3, local) for local in range(4)]:
        script.dump(number, channel_dump(script, number))
    script.command(SECONDARY, channel(2, 9), GALILEO, secondary=3)
    script.step(RESET, 60)
    for state in script.channels:
        state.enabled = False
    script.discards = 0
    script.last_driver.clear()

    # the partitions dump only for channels started after the reset
    first = channel(2, 0)
    second = channel(3, 0)
    script.start(first, GALILEO, ordered=False)
    script.dump(first, channel_dump(script, first), ordered=False)
    script.start(second, GPS)
    script.dump(second, channel_dump(script, second))
    script.sync()


def case_empty(script):
    """Dumps of no samples and of the smallest magnitudes, with both loops closed.

    An empty dump gives errors of 0, so the loops stay at the START's frequencies. Early and late
    magnitudes below 8 exercise the rounding of the code error's pair.
    """
    script.set_config(gamma=0x60, kappa=0xA0, fallback_threshold=0x7FFF, loop_open=False, **gains())
    numbers = [channel(p, local) for p in range(LANES) for local in (2, 3)]
    for number in numbers:
        script.start(number, GALILEO if number % 2 else GPS)
        if number % 2:
            script.command(SECONDARY, number, GALILEO, secondary=rng.randrange(25))
    for number in numbers:
        script.dump(number, [0] * 12)
        count("empty dump")
    for _ in range(12):
        for number in numbers:
            script.dump(number, [rng.randrange(-4, 5) & MASK24 for _ in range(12)])
            count("small dump")
    for number in numbers:
        script.dump(number, [0] * 12)
        count("empty dump")
    script.sync()


def case_register_writes(script):
    """A register that the loop engine reads switches between two values every few cycles while a
    dump from every channel goes through, so that writes meet every cycle of a dump's computation.
    Each record must follow one value of the register for all of its fields."""
    script.set_config(gamma=0x80, kappa=0x80, fallback_threshold=0x7FFF, loop_open=False,
                      pll_gps=0x024D_0BD8, pll_gal=0x0040_0200, dll_gps=0x0010_0080, dll_gal=0x0004_0040)
    numbers = [channel(p, local) for local in range(LANE_CHANNELS) for p in range(LANES)]
    for register, value, period in (("pll_gps", 0x000D_005B, 3), ("dll_gps", 0x0001_0400, 7),
                                    ("pll_gal", 0x0003_0C00, 7), ("dll_gal", 0x0021_0007, 3),
                                    ("weights", 0x3BEF, 3), ("weights", 0x6F50, 7),
                                    ("fallback_threshold", 0x0100, 3), ("loop_open", 1, 3)):
        system = GPS if register.endswith("gps") else GALILEO
        for number in numbers:
            script.start(number, system)
            if system == GALILEO:
                script.command(SECONDARY, number, GALILEO, secondary=rng.randrange(25))
        script.sync()
        script.toggle(register, value, period)
        for number in numbers:
            script.dump_either(number, channel_dump(script, number))
        script.sync(span=BURST_SPAN)
        count(f"burst with {register} switching")
    for number in numbers:
        script.start(number, GPS)
    script.sync()


def main():
    script = Script()
    script.set_config()
    case_basic(script)
    case_secondary(script)
    case_corners(script)
    case_discard(script)
    case_loop_open(script)
    case_meetings(script)
    case_burst(script)
    case_random(script)
    case_reset(script)
    case_empty(script)
    case_register_writes(script)

    words = sum(len(line) for line in script.lines)
    with open(OUTPUT, "w") as out:
        out.write("// Generated by make_vectors.py from the reference model, do not edit.\n")
        out.write(f"{len(script.lines):016x}\n")
        for line in script.lines:
            out.write(" ".join(f"{word:016x}" for word in line) + "\n")
    print(f"{OUTPUT}: {len(script.lines)} steps, {words + 1} words")
    for name in sorted(tally):
        print(f"  {name}: {tally[name]}")


if __name__ == "__main__":
    main()
