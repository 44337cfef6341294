#!/usr/bin/env python3
# Generates the top-level test cases in tests/cases/<case>/ (lane samples, code
# memories, commands, register writes and the expected measurement records).
# Run it from anywhere. It rewrites every case folder, or writes them under
# --output for another engine count.

import argparse
import math
import re
import pathlib
import random
import sys

import numpy as np

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIRECTORY.parent.parent / "model"))

import trk_model as model
from trk_model import GALILEO, GPS, MASK32

PACKAGE = CASES_DIRECTORY.parent.parent / "rtl" / "trk_pkg.sv"
PACKAGE_ENGINES = int(re.search(r"parameter int ENGINES = (\d+);", PACKAGE.read_text()).group(1))

arguments = argparse.ArgumentParser()
arguments.add_argument("--engines", type=int, default=PACKAGE_ENGINES, choices=model.ENGINE_COUNTS,
                       help="engines per partition (default: the package's ENGINES)")
arguments.add_argument("--output", type=pathlib.Path, default=CASES_DIRECTORY,
                       help="folder of the case folders (default: beside this script)")
arguments.add_argument("--burst-epochs", type=lambda text: [[[int(v) for v in entry.split(":")]
                                                                for entry in group.split(",")]
                                                               for group in text.split("/")],
                       help="eight entries, one a slot, or four such groups split by '/', one a "
                            "partition; an entry is one sample for every engine of the slot, or "
                            "one sample an engine split by ':', engine 0 first: the burst case "
                            "puts the first epoch of each channel on that sample of its block "
                            "instead of a random one")
options = arguments.parse_args()
if options.burst_epochs is not None:
    if len(options.burst_epochs) == 1:
        options.burst_epochs *= 4
    if len(options.burst_epochs) != 4 or not all(
            len(group) == 8 and all(len(entry) in (1, options.engines) and all(0 <= v < 64 for v in entry)
                                    for entry in group)
            for group in options.burst_epochs):
        arguments.error("--burst-epochs takes eight entries of one sample, or of one sample an "
                        "engine, from 0 to 63, or four groups of them")

ENGINES = options.engines
LANE_CHANNELS = 8 * ENGINES

SAMPLE_RATE = 81.84e6
CHIP_RATE = 1.023e6
L1_FREQUENCY = 1575.42e6
BLOCK = 64
END_MARGIN = 2000

# REGISTER ADDRESSES

CTRL = 0x0100
FALLBACK = 0x010C
WEIGHTS = 0x0110
PLL_GPS = 0x0114
PLL_GAL = 0x0118
DLL_GPS = 0x011C
DLL_GAL = 0x0120

# SHARED SETTINGS

REGISTERS = {
    FALLBACK: 0x1000,
    WEIGHTS: 0xA0 << 8 | 0x60,
    PLL_GPS: 0x0020 << 16 | 0x0300,
    PLL_GAL: 0x0018 << 16 | 0x0280,
    DLL_GPS: 0x0004 << 16 | 0x0040,
    DLL_GAL: 0x0003 << 16 | 0x0030,
    CTRL: 1,
}

LOOP_CONFIG = model.LoopConfig(
    pll_gps=REGISTERS[PLL_GPS], pll_gal=REGISTERS[PLL_GAL],
    dll_gps=REGISTERS[DLL_GPS], dll_gal=REGISTERS[DLL_GAL],
    gamma=REGISTERS[WEIGHTS] & 0xFF, kappa=REGISTERS[WEIGHTS] >> 8,
    fallback_threshold=REGISTERS[FALLBACK], loop_open=bool(REGISTERS[CTRL] & 1))

EPOCH_LINES = (5, 13, 21, 9)
MEMORIES = model.code_memories()


class Channel:
    """One started channel and the satellite signal that it tracks."""

    def __init__(self, number, system, prn, spacing, doppler, generator):
        self.number = number
        self.system = system
        self.prn = prn
        self.boc = 1 if system == GALILEO else 0
        self.spacing = spacing
        self.carrier_frequency = round(doppler / SAMPLE_RATE * 2**32) & MASK32
        chip_rate = CHIP_RATE * (1 + doppler / L1_FREQUENCY)
        self.code_frequency = round(chip_rate / SAMPLE_RATE * 2**32)
        self.carrier_phase = generator.getrandbits(32)
        self.secondary = None
        self.code_offset = generator.uniform(-0.2, 0.2)
        self.carrier_offset = generator.uniform(-0.4, 0.4)
        self.data_sign = generator.choice((1, -1))
        self.secondary_base = generator.randrange(25)
        self.chip = 0
        self.code_phase = 0

    @property
    def length(self):
        return model.CODE_LENGTH[self.system]

    def start_before_wrap(self, chips, generator):
        self.chip = self.length - chips
        self.code_phase = generator.getrandbits(32)

    def start_with_epoch_at(self, sample, generator):
        # Total code phase at block 0 such that the chip wraps at exactly this sample
        total = (self.length << 32) - sample * self.code_frequency
        total += generator.randrange(self.code_frequency)
        self.chip = total >> 32
        self.code_phase = total & MASK32

    def commands(self):
        words = [
            1 << 60 | model.command_channel(self.number, ENGINES) | self.system << 52 | self.prn << 46
            | self.spacing << 38 | self.boc << 37 | self.chip << 25,
            self.code_frequency << 32 | self.carrier_frequency,
            self.code_phase << 32 | self.carrier_phase,
        ]
        if self.secondary is not None:
            words.append(3 << 60 | model.command_channel(self.number, ENGINES) | self.secondary << 48)
        return words

    def signal(self, times):
        """Complex baseband signal at the given sample times (block 0 at time 0)."""
        position = (self.chip + self.code_phase / 2**32 + self.code_offset
                    + times * (self.code_frequency / 2**32))
        chip = np.floor(position).astype(np.int64)
        period = np.floor_divide(chip, self.length)
        chip = chip - period * self.length
        if self.system == GPS:
            code = np.array(model.gps_code(self.prn + 1))
            value = self.data_sign * (1 - 2 * code[chip])
        else:
            data, pilot = (np.array(c) for c in model.galileo_codes(self.prn))
            secondary = np.array([int(c) for c in model.CS25])
            secondary_chip = secondary[(self.secondary_base + period) % 25]
            value = (self.data_sign * (1 - 2 * data[chip])
                     + (1 - 2 * pilot[chip]) * (1 - 2 * secondary_chip)) / math.sqrt(2)
            subcarrier = np.where(position - np.floor(position) < 0.5, 1, -1)
            value = value * subcarrier
        carrier = model.signed(self.carrier_frequency, 32) / 2**32
        cycles = self.carrier_phase / 2**32 + self.carrier_offset + times * carrier
        return value * np.exp(2j * np.pi * cycles)


# LANE SAMPLES

def lane_samples(channels, lane, length, amplitude, noise, seed):
    generator = np.random.default_rng(seed)
    times = np.arange(length) - EPOCH_LINES[lane]
    signal = np.zeros(length, dtype=complex)
    for channel in channels:
        signal += amplitude * channel.signal(times)
    in_phase = np.rint(signal.real + generator.normal(0, noise, length))
    quadrature = np.rint(signal.imag + generator.normal(0, noise, length))

    # A few full-scale samples, so that the extremes of the mixer are exercised
    spikes = generator.choice(length, size=length // 200, replace=False)
    in_phase[spikes] = generator.choice((-128, 127), size=spikes.size)
    quadrature[spikes] = generator.choice((-128, 127), size=spikes.size)

    in_phase = np.clip(in_phase, -128, 127).astype(np.int64)
    quadrature = np.clip(quadrature, -128, 127).astype(np.int64)
    samples = (in_phase & 0xFF) << 8 | (quadrature & 0xFF)
    return [int(s) for s in samples]


# CASE MODEL

def run_case(channels, lanes, length):
    """Expected records: every channel runs from block 0 of its partition."""
    contexts = {}
    states = {}
    for channel in channels:
        window = model.start_window(MEMORIES, channel.system, channel.prn, channel.chip)
        contexts[channel.number] = model.context_words(
            carrier_phase=channel.carrier_phase, code_phase=channel.code_phase,
            carrier_frequency=channel.carrier_frequency,
            code_frequency=channel.code_frequency, chip=channel.chip,
            system=channel.system, boc=channel.boc, prn=channel.prn,
            spacing=channel.spacing, data_window=window & MASK32,
            pilot_window=window >> 32)
        states[channel.number] = model.start_state(
            channel.system, channel.carrier_frequency, channel.code_frequency)
        if channel.secondary is not None:
            states[channel.number] = model.secondary_state(states[channel.number],
                                                           channel.secondary)
    by_number = {channel.number: channel for channel in channels}

    records = []
    epochs = []
    blocks = (length - max(EPOCH_LINES)) // BLOCK
    for block in range(blocks):
        for partition in range(4):
            first = EPOCH_LINES[partition] + BLOCK * block
            samples = lanes[partition][first:first + BLOCK]
            for slot in range(8):
                for engine in range(ENGINES):
                    number = model.channel_number(partition, 8 * engine + slot, ENGINES)
                    if number not in contexts:
                        continue
                    channel = by_number[number]
                    result = model.engine_slot(contexts[number], samples, 0)
                    words = result["words"]
                    if result["refill"] is not None:
                        fill = model.fill_block(MEMORIES, channel.system, channel.prn,
                                                result["refill"])
                        words[7] = model.write_fill(words[7], result["refill"], *fill)
                    contexts[number] = words
                    if result["dump"] is None:
                        continue

                    accumulators, invalid = result["dump"]
                    dump = model.Dump(number, accumulators, invalid, channel.system, run=1)
                    states[number], record, _ = model.loop_dump(states[number], dump,
                                                                LOOP_CONFIG)
                    line = first + result["epoch"]
                    epochs.append((number, block, line))
                    if length - line >= END_MARGIN:
                        records.append(record)
    return records, epochs


# FILES

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(name, channels, length, amplitude, noise, seed):
    folder = options.output / name
    folder.mkdir(parents=True, exist_ok=True)

    lanes = []
    for lane in range(4):
        members = [c for c in channels if model.split_channel(c.number, ENGINES)[0] == lane]
        samples = lane_samples(members, lane, length, amplitude, noise, seed * 4 + lane)
        lanes.append(samples)
        flags = [1 << 16 if line == EPOCH_LINES[lane] else 0 for line in range(length)]
        write_lines(folder / f"lane{lane}.hex", [f | s for f, s in zip(flags, samples)], 5)

    gps, e1b, e1c = MEMORIES
    write_lines(folder / "code_gps.hex", gps, 32)
    write_lines(folder / "code_e1b.hex", e1b, 64)
    write_lines(folder / "code_e1c.hex", e1c, 64)

    commands = [word for channel in channels for word in channel.commands()]
    write_lines(folder / "commands.hex", commands, 16)

    config = [value for pair in REGISTERS.items() for value in pair]
    write_lines(folder / "config.hex", config, 8)

    records, epochs = run_case(channels, lanes, length)
    write_lines(folder / "records.hex", [word for record in records for word in record], 16)

    counts = [length, len(commands), len(REGISTERS), len(records), *EPOCH_LINES]
    write_lines(folder / "counts.hex", counts, 8)

    print(f"{name}: {length} samples per lane, {len(channels)} channels, "
          f"{len(commands)} command words, {len(REGISTERS)} register writes, "
          f"{len(records)} records, epoch lines {EPOCH_LINES}")
    return records, epochs


def choose_doppler(generator):
    return generator.uniform(-4500, 4500)


# MIXED CASE

def mixed_case():
    generator = random.Random(11)
    channels = []
    for lane in range(4):
        gps_prns = generator.sample(range(32), max(8, 2 * ENGINES))
        galileo_prns = generator.sample(range(16), max(8, 2 * ENGINES))
        for engine in range(ENGINES):
            slots = generator.sample(range(8), 4)
            systems = [GPS, GPS, GALILEO, GALILEO]
            generator.shuffle(systems)
            for slot, system in zip(slots, systems):
                number = model.channel_number(lane, 8 * engine + slot, ENGINES)
                if system == GPS:
                    prn = gps_prns.pop()
                    spacing = generator.choice((32, 64, 128, 200))
                else:
                    prn = galileo_prns.pop()
                    spacing = generator.choice((16, 26, 38, 51))
                channel = Channel(number, system, prn, spacing, choose_doppler(generator),
                                  generator)
                channel.start_before_wrap(generator.randint(8, 40), generator)
                if system == GALILEO and generator.random() < 0.5:
                    channel.secondary = channel.secondary_base
                channels.append(channel)
    generator.shuffle(channels)

    records, epochs = write_case("mixed", channels, 6400, amplitude=8, noise=6, seed=11)
    assert len(records) == len(channels), "every mixed channel must give one record"
    assert len({number for number, _, _ in epochs}) == len(epochs)


# BURST CASE

def burst_case():
    generator = random.Random(23)
    epoch_block = 30
    channels = []
    for lane in range(4):
        gps_prns = generator.sample(range(32), max(16, LANE_CHANNELS // 2))
        galileo_prns = list(range(16))
        generator.shuffle(galileo_prns)
        # There are 16 Galileo codes, so at 5 engines four satellites are tracked twice.
        if LANE_CHANNELS // 2 > 16:
            galileo_prns = generator.sample(range(16), LANE_CHANNELS // 2 - 16) + galileo_prns
        for local in range(LANE_CHANNELS):
            system = GALILEO if local % 2 else GPS
            if system == GPS:
                prn = gps_prns.pop()
                spacing = generator.choice((64, 128))
            else:
                prn = galileo_prns.pop()
                spacing = generator.choice((26, 38))
            channel = Channel(model.channel_number(lane, local, ENGINES), system, prn, spacing,
                              choose_doppler(generator), generator)
            sample = BLOCK * epoch_block + generator.randrange(BLOCK)
            if options.burst_epochs is not None:
                entry = options.burst_epochs[lane][local % 8]
                sample = BLOCK * epoch_block + entry[local // 8 % len(entry)]
            channel.start_with_epoch_at(sample, generator)
            assert 8 <= channel.length - channel.chip <= 40
            if system == GALILEO and local % 4 == 1:
                channel.secondary = channel.secondary_base
            channels.append(channel)

    records, epochs = write_case("burst", channels, 4480, amplitude=6, noise=6, seed=23)
    assert len(records) == len(channels), "every burst channel must give one record"
    assert {block for _, block, _ in epochs} == {epoch_block}


if __name__ == "__main__":
    mixed_case()
    burst_case()
