#!/usr/bin/env python3
# The slots of one engine do not depend on ENGINES, so the same vectors serve
# every engine count.
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import trk_model as model  # noqa: E402

arguments = argparse.ArgumentParser()
arguments.add_argument("--output", default=os.path.join(HERE, "engine_slots.hex"))
OUTPUT = arguments.parse_args().output
RECORD_WORDS = 39
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# nominal code step, 1.023 Mchip/s at 81.84 MS/s
CODE_STEP = round(2**32 * 1.023e6 / 81.84e6)

rng = random.Random(0x51A7)
memories = model.code_memories()
records = []
tally = {}


def count(name, condition=True):
    if condition:
        tally[name] = tally.get(name, 0) + 1


# SAMPLES

def random_samples():
    return [rng.getrandbits(16) for _ in range(64)]


def extreme_samples():
    values = (0x80, 0x7F, 0x81, 0x00, 0xFF, 0x01)
    return [rng.choice(values) << 8 | rng.choice(values) for _ in range(64)]


def noise_samples(bits=3):
    def part():
        return rng.randint(-(1 << bits), (1 << bits) - 1) & 0xFF
    return [part() << 8 | part() for _ in range(64)]


# RECORDS

def add_record(words, samples, block_invalid=0, active=True, idle=0, reset_cycle=0):
    result = model.engine_slot(words, samples, block_invalid, active)
    header = (len(records) & 0xFFFF
              | (idle & 0xFF) << 16
              | int(active) << 32
              | block_invalid << 33
              | (reset_cycle & 0xFF) << 40)
    packed = [0] * 16
    for index, value in enumerate(samples):
        packed[index // 4] |= (value & 0xFFFF) << (16 * (index % 4))

    events = 0
    accumulator_bits = 0
    if result["dump"] is not None:
        accumulators, invalid = result["dump"]
        events |= 1 | invalid << 1 | result["epoch"] << 8
        for i, value in enumerate(accumulators):
            accumulator_bits |= value << (24 * i)
    if result["refill"] is not None:
        events |= 1 << 16 | result["refill"] << 24
    dump_words = [(accumulator_bits >> (64 * i)) & MASK64 for i in range(5)]

    record = [header] + list(words) + packed + result["words"] + [events] + dump_words
    assert len(record) == RECORD_WORDS
    records.append(record)

    # coverage tally
    before = model.Context(words)
    after = model.Context(result["words"])
    system = ("gps", "galileo")[before.system]
    count("inactive", not active)
    count("reset", reset_cycle != 0)
    if active and not reset_cycle:
        count(f"{system} boc {before.boc}")
        count(f"{system} wrap", after.chip < before.chip)
        count("epoch at sample 0", result["epoch"] == 0)
        count("epoch mid-slot", result["epoch"] not in (None, 0))
        count("refill", result["refill"] is not None)
        count(f"{system} refill of block 0", result["refill"] == 0)
        count("invalid dump", result["dump"] is not None and result["dump"][1] == 1)
        count("invalid block", block_invalid == 1)
        count(f"spacing {before.spacing}", before.spacing in (0, 1, 128, 255))
    return result


# CHAINED RUNS

def tracking_run(system, prn, chip, spacing, boc, slots, code_phase=None,
                 code_step=CODE_STEP, invalid_blocks=(), inactive_slots=(),
                 samples=noise_samples):
    words = model.context_words(
        carrier_phase=rng.getrandbits(32),
        code_phase=rng.getrandbits(32) if code_phase is None else code_phase,
        carrier_frequency=rng.getrandbits(32),
        code_frequency=code_step,
        chip=chip, system=system, boc=boc, prn=prn, spacing=spacing)
    window = model.start_window(memories, system, prn, chip)
    words[7] = window
    for slot in range(slots):
        result = add_record(words, samples(),
                            block_invalid=int(slot in invalid_blocks),
                            active=slot not in inactive_slots,
                            idle=rng.choice((0, 0, 0, 1, 3)))
        words = list(result["words"])
        if result["refill"] is not None:
            block = result["refill"]
            data, pilot = model.fill_block(memories, system, prn, block)
            words[7] = model.write_fill(words[7], block, data, pilot)


GPS, GAL = model.GPS, model.GALILEO

# code wrap with refills, GPS and Galileo, BOC off and on
tracking_run(GPS, 4, 1019, 128, 0, 8)
tracking_run(GPS, 17, 1020, 25, 0, 6, code_step=CODE_STEP + 40_000)
tracking_run(GAL, 3, 4088, 64, 1, 8)
tracking_run(GAL, 9, 4089, 255, 0, 6)
tracking_run(GPS, 30, 1021, 0, 1, 6)
tracking_run(GPS, 11, 1005, 100, 0, 10, code_step=3 * CODE_STEP)
tracking_run(GAL, 7, 4077, 128, 1, 10, code_step=3 * CODE_STEP)

# epoch at the first sample of a slot
tracking_run(GPS, 1, 0, 128, 0, 2, code_phase=CODE_STEP // 3)
tracking_run(GAL, 12, 0, 1, 1, 2, code_phase=5)

# invalid blocks before, across and after an epoch, and an inactive slot
tracking_run(GPS, 8, 1021, 128, 0, 6, invalid_blocks=(0, 2, 3), inactive_slots=(4,))
tracking_run(GAL, 5, 4091, 32, 1, 3, code_phase=2**32 - 3 * CODE_STEP, invalid_blocks=(0,))
tracking_run(GPS, 2, 1022, 128, 0, 3, code_phase=2**32 - 20 * CODE_STEP, invalid_blocks=(0, 1))

# block crossings away from the code end, full-scale samples
tracking_run(GPS, 20, 14, 255, 0, 6, samples=extreme_samples)
tracking_run(GAL, 15, 2045, 200, 1, 6, samples=extreme_samples)



# RANDOM SLOTS

def random_context():
    system = rng.getrandbits(1)
    length = model.CODE_LENGTH[system]
    kind = rng.randrange(6)
    code_frequency = rng.choice((CODE_STEP, rng.getrandbits(32), rng.getrandbits(28), 0))
    chip = rng.randrange(length)
    code_phase = rng.getrandbits(32)
    if kind == 0:
        chip = 0
        code_phase = rng.randrange(code_frequency) if code_frequency else 0
    elif kind == 1:
        chip = length - 1
    elif kind == 2:
        chip = rng.choice((0, 1, 15, 16, 31, 32, length - 2))
    accumulators = [rng.choice((rng.getrandbits(24), 0x7FFFFF, 0x800000, 0xFFFFFF, 0))
                    for _ in range(12)]
    words = model.context_words(
        carrier_phase=rng.getrandbits(32), code_phase=code_phase,
        carrier_frequency=rng.choice((rng.getrandbits(32), rng.getrandbits(20), 0)),
        code_frequency=code_frequency, chip=chip, system=system,
        boc=rng.getrandbits(1), invalid=rng.getrandbits(1), prn=rng.getrandbits(6),
        spacing=rng.choice((0, 1, 128, 255, rng.getrandbits(8))),
        data_window=rng.getrandbits(32), pilot_window=rng.getrandbits(32),
        accumulators=accumulators)
    # bits 29 and 30 of word 2 hold the code step state, and bit 31 is not written back
    words[2] |= rng.getrandbits(3) << 29
    return words


for _ in range(160):
    samples = rng.choice((random_samples, extreme_samples, noise_samples))()
    add_record(random_context(), samples, block_invalid=rng.getrandbits(1),
               active=rng.random() > 0.08, idle=rng.choice((0, 0, 0, 2)))

# a reset in the middle of a slot, then a slot that may start in the first cycle after it
for reset_cycle, idle in ((30, 1), (66, 0)):
    add_record(random_context(), random_samples(), reset_cycle=reset_cycle)
    add_record(random_context(), random_samples(), idle=idle)


# A frequency update between two slots. The first slot's steps reach chip 0 with the given phase after
# the given number of steps (63: at its last sample, 64: at the next slot's first), and the second slot
# runs at the new code frequency. The epoch test takes the carry of the step that led to the sample.
def updated_run(system, prn, steps, phase, new_step):
    length = model.CODE_LENGTH[system]
    total = (length << 32) - steps * CODE_STEP + phase
    chip = total >> 32
    words = model.context_words(
        carrier_phase=rng.getrandbits(32), code_phase=total & MASK32,
        carrier_frequency=rng.getrandbits(32), code_frequency=CODE_STEP,
        chip=chip, system=system, boc=system, prn=prn, spacing=128)
    words[7] = model.start_window(memories, system, prn, chip)
    result = add_record(words, noise_samples())
    words = list(result["words"])
    if result["refill"] is not None:
        block = result["refill"]
        words[7] = model.write_fill(words[7], block, *model.fill_block(memories, system, prn, block))
    words[1] = new_step << 32 | (words[1] & MASK32)
    result = add_record(words, noise_samples())
    count("epoch after an update", result["epoch"] == 0)
    count("no epoch after an update", result["dump"] is None)


# a raise beyond the phase left at the next first sample, and a fall below the phase of a carry
updated_run(GPS, 6, 63, 37, CODE_STEP + 4000)
updated_run(GAL, 2, 63, 150, CODE_STEP + 200)
updated_run(GPS, 9, 64, CODE_STEP - 1000, CODE_STEP - 5000)
updated_run(GAL, 13, 64, CODE_STEP - 20, CODE_STEP - 40)


# COVERAGE
for name, least in (("gps boc 0", 1), ("gps boc 1", 1), ("galileo boc 0", 1),
                    ("galileo boc 1", 1), ("gps wrap", 2), ("galileo wrap", 2),
                    ("gps refill of block 0", 1), ("galileo refill of block 0", 1),
                    ("epoch at sample 0", 3), ("epoch mid-slot", 10), ("refill", 20),
                    ("inactive", 3), ("invalid dump", 3), ("invalid block", 10),
                    ("spacing 0", 3), ("spacing 1", 3), ("spacing 128", 3),
                    ("spacing 255", 3), ("reset", 2), ("epoch after an update", 2),
                    ("no epoch after an update", 2)):
    assert tally.get(name, 0) >= least, f"too few slots with {name}: {tally.get(name, 0)}"

with open(OUTPUT, "w") as output:
    output.write("// Generated by make_vectors.py from the reference model, do not edit.\n")
    output.write(f"{len(records):016x}\n")
    for record in records:
        output.write(" ".join(f"{word:016x}" for word in record) + "\n")

print(f"{len(records)} slots written to {os.path.relpath(OUTPUT)}")
for name in sorted(tally):
    print(f"  {name}: {tally[name]}")
