#!/usr/bin/env python3
# Writes lock_vectors.hex for the loop unit testbench: Galileo channels closed
# through the model's engine and loop engine. The file is generated: change
# this script and run it again instead of editing it.

import argparse
import multiprocessing
import os
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import trk_model as model  # noqa: E402
from trk_model import GALILEO, MASK24, MASK32, MASK64  # noqa: E402

arguments = argparse.ArgumentParser()
arguments.add_argument("--output", default=os.path.join(HERE, "lock_vectors.hex"))
arguments.add_argument("--table", help="per-dump figures of every channel, one line a dump")
arguments.add_argument("--jobs", type=int, default=4)
arguments.add_argument("--cs25", default=None,
                       help="secondary code that the loop model wipes with (default: the model's own)")
options = arguments.parse_args()

SIGNAL_CS25 = model.CS25
LOOP_CS25 = options.cs25 or model.CS25
assert len(LOOP_CS25) == 25 and set(LOOP_CS25) <= set("01")

# SIGNAL AND LOOP SETTINGS
SAMPLE_RATE = 81.84e6
CODE_LENGTH = model.CODE_LENGTH[GALILEO]
BLOCK = 64
CHUNK_BLOCKS = 1024                             # blocks of samples made at once
NOMINAL_CODE_STEP = (1 << 32) // 80             # 1.023 Mchip/s at 81.84 MS/s
HALF_PERIOD = CODE_LENGTH * 40                  # samples
SPACING = 32                                    # half early-late spacing, 1/8 chip
DUMPS = 60                                      # full 4 ms integrations after the first, partial one
SECONDARY_AFTER = 4                             # dumps before the SECONDARY command
LOCK_FROM = 12                                  # first dump of the lock window
UPDATE_DELAY = 2                                # blocks from the dump's block to its update
CN0_DBHZ = 48.0
NOISE_SIGMA = 3.0                               # LSB per component

PLL_GAL = 4 << 16 | 24                          # {KI, KP}
DLL_GAL = 1 << 16 | 24
CONFIG = model.LoopConfig(pll_gal=PLL_GAL, dll_gal=DLL_GAL)

# lock, per dump of the window
PHASE_LIMIT = 15.0 / 360                        # cycles, true carrier phase error
CODE_LIMIT = 0.05                               # chips, true code error
LOCK_INDICATOR_LIMIT = 0.8                      # cos 2 phi of the corrected pilot prompt
CARRIER_ERROR_LIMIT = 2731                      # record field, 15 degrees
CODE_ERROR_LIMIT = 4096                         # record field

# channel number (partition 32p + local), satellite, carrier offset (Hz), carrier phase offset
# (cycles), code offset (chips), code rate offset (2^-32 chip a sample), secondary phase
CHANNELS = (
    (0 * 32 + 3, 2, 6.0, 0.08, 0.15, 40, 7),
    (1 * 32 + 12, 5, -9.0, -0.12, -0.12, -25, 19),
    (2 * 32 + 17, 11, 3.0, 0.20, 0.08, 10, 0),
    (3 * 32 + 22, 14, -4.5, -0.04, -0.18, -60, 12),
)


# SAMPLES
# Everything is in integers, so the samples do not depend on the machine's floating point.
COSINE_BITS = 12
COSINE = numpy.array([round(4095 * numpy.cos(2 * numpy.pi * k / 4096)) for k in range(4096)],
                     dtype=numpy.int64)
SINE = numpy.roll(COSINE, 1024)
AMPLITUDE_SCALE = 1 << 10                       # amplitude in 1/1024 LSB
NOISE_TERMS = 12                                # uniform terms summed for each noise value
NOISE_SHIFT = 22


class Signal:
    """The received signal of one satellite: BOC(1,1) data and pilot, CS25 on the pilot."""

    def __init__(self, satellite, carrier_hz, code_rate_offset, chip_start, secondary_phase, seed):
        self.data_code, self.pilot_code = (numpy.array(c, dtype=numpy.int64)
                                           for c in model.galileo_codes(satellite))
        self.carrier_step = int(round(carrier_hz / SAMPLE_RATE * 2**64)) % 2**64
        self.code_step = NOMINAL_CODE_STEP + code_rate_offset
        self.code_start = int(chip_start * 2**32)
        self.secondary_phase = secondary_phase
        self.random = numpy.random.Generator(numpy.random.PCG64(seed))
        self.symbols = self.random.integers(0, 2, size=10_000)
        self.carrier_start = 0
        # C/N0 = A^2 / sigma^2 * fs for each of the two components
        amplitude = NOISE_SIGMA * numpy.sqrt(10 ** (CN0_DBHZ / 10) / SAMPLE_RATE)
        self.amplitude = int(round(amplitude * AMPLITUDE_SCALE))
        uniform_sigma = numpy.sqrt(NOISE_TERMS / 12.0)
        self.noise_half = int(round(NOISE_SIGMA * 2**NOISE_SHIFT / uniform_sigma / 2))

    def code_position(self, sample):
        """Code position in 2^-32 chips since chip 0 of primary period 0."""
        return self.code_start + sample * self.code_step

    def carrier_phase(self, sample):
        """Carrier phase in 2^-64 cycles."""
        return (self.carrier_start + sample * self.carrier_step) % 2**64

    def secondary_chip(self, period):
        return int(SIGNAL_CS25[(period + self.secondary_phase) % 25])

    def samples(self, first, count):
        index = numpy.arange(first, first + count, dtype=numpy.int64)
        position = self.code_start + index * self.code_step
        chips = position >> 32
        period = chips // CODE_LENGTH
        chip = chips % CODE_LENGTH
        subcarrier = 1 - 2 * ((position >> 31) & 1)
        secondary = numpy.array([1 - 2 * self.secondary_chip(int(p)) for p in range(period[0], period[-1] + 1)])
        pilot = (1 - 2 * self.pilot_code[chip]) * secondary[period - period[0]]
        data = (1 - 2 * self.data_code[chip]) * (1 - 2 * self.symbols[period])
        value = self.amplitude * subcarrier * (data + pilot)

        phase = (self.carrier_start + index.astype(numpy.uint64) * numpy.uint64(self.carrier_step))
        angle = (phase >> numpy.uint64(52)).astype(numpy.int64)
        scale = NOISE_SHIFT - COSINE_BITS - 10
        parts = []
        for table in (COSINE, SINE):
            noise = self.random.integers(-self.noise_half, self.noise_half, size=(NOISE_TERMS, count)).sum(axis=0)
            total = (value * table[angle] << scale) + noise + (1 << (NOISE_SHIFT - 1))
            parts.append(numpy.clip(total >> NOISE_SHIFT, -128, 127))
        return ((parts[0] & 0xFF) << 8 | (parts[1] & 0xFF)).tolist()


# ONE CHANNEL, CLOSED THROUGH THE MODEL

def wrap(value, span):
    return (value + span / 2) % span - span / 2


def run_channel(settings):
    number, satellite, carrier_hz, phase_offset, code_offset, code_rate_offset, secondary_phase = settings
    model.CS25 = LOOP_CS25
    memories = model.code_memories(gps_prns=(), galileo_satellites=range(16))

    # The signal starts 90 chips before the end of a primary period, so the first dump is partial.
    chip_start = CODE_LENGTH - 90.37
    signal = Signal(satellite, carrier_hz, code_rate_offset, chip_start, secondary_phase, seed=number)

    # START: the replica lags or leads the signal by the code offset, the carrier by the given
    # frequency and phase, and the NCOs run at the nominal rates.
    local = (signal.code_start - int(code_offset * 2**32)) % (CODE_LENGTH << 32)
    carrier_phase = (-int(phase_offset * 2**32)) & MASK32
    carrier_frequency = 0
    code_frequency = NOMINAL_CODE_STEP
    chip = local >> 32
    words = model.context_words(
        carrier_phase=carrier_phase, code_phase=local & MASK32,
        carrier_frequency=carrier_frequency, code_frequency=code_frequency,
        chip=chip, system=GALILEO, boc=1, prn=satellite, spacing=SPACING)
    words[7] = model.start_window(memories, GALILEO, satellite, chip)
    state = model.start_state(GALILEO, carrier_frequency, code_frequency)

    events = []
    chunk = []
    pending = []                                   # (block, context word 1)
    block = 0
    dumps = 0
    while dumps <= DUMPS:
        for _, word in [p for p in pending if p[0] == block]:
            words[1] = word
        pending = [p for p in pending if p[0] > block]

        if block % CHUNK_BLOCKS == 0:
            chunk = signal.samples(block * BLOCK, CHUNK_BLOCKS * BLOCK)
        offset = (block % CHUNK_BLOCKS) * BLOCK
        samples = chunk[offset:offset + BLOCK]
        result = model.engine_slot(words, samples, 0)
        words = list(result["words"])
        if result["refill"] is not None:
            fill = result["refill"]
            words[7] = model.write_fill(words[7], fill, *model.fill_block(memories, GALILEO, satellite, fill))

        if result["dump"] is not None:
            accumulators, invalid = result["dump"]
            epoch_sample = block * BLOCK + result["epoch"]
            before = model.LoopState(state)
            dump = model.Dump(number, accumulators, invalid=invalid, system=GALILEO, run=1)
            state, record, update = model.loop_dump(state, dump, CONFIG)
            if update is not None:
                pending.append((block + UPDATE_DELAY, update))

            # truth at the end of the block: the signal against the replica
            end = (block + 1) * BLOCK
            context = model.Context(words)
            replica = (context.chip << 32 | context.code_phase) / 2**32
            code_error = wrap(signal.code_position(end) / 2**32 - replica, CODE_LENGTH)
            phase_error = wrap(signal.carrier_phase(end) / 2**64 - context.carrier_phase / 2**32, 1.0)

            # pilot prompt with the true secondary chip wiped
            period = (signal.code_position(epoch_sample - HALF_PERIOD) >> 32) // CODE_LENGTH
            pilot_i = model.signed(dump["PpI"], 24)
            pilot_q = model.signed(dump["PpQ"], 24)
            if signal.secondary_chip(period):
                pilot_i, pilot_q = -pilot_i, -pilot_q
            power = pilot_i**2 + pilot_q**2
            indicator = (pilot_i**2 - pilot_q**2) / power if power else 0.0

            events.append({
                "sample": epoch_sample, "dump": dumps, "accumulators": accumulators,
                "invalid": invalid, "record": record, "update": update,
                "index": before.secondary_index, "index_valid": before.secondary_valid,
                "wiped": bool(before.secondary_valid and LOOP_CS25[before.secondary_index] == "1"),
                "signal_chip": signal.secondary_chip(period),
                "phase_error": phase_error, "code_error": code_error, "indicator": indicator,
                "secondary": None,
            })

            # The secondary index set here is the one of the next dump's primary period.
            if dumps == SECONDARY_AFTER:
                index = (period + 1 + secondary_phase) % 25
                state = model.secondary_state(state, index)
                events[-1]["secondary"] = index
            dumps += 1
        block += 1

    return number, settings, events


# VECTORS
# Step codes as the loop testbench reads them, in bits [63:56] of a step's first word.
STEP_CONFIG = 1
STEP_COMMAND = 2
STEP_DUMP = 3
STEP_EXPECT = 4
STEP_SYNC = 5
STEP_DRAIN = 6
START = 1
SECONDARY = 3
COMMAND_DRIVER = 4


class Script:
    def __init__(self):
        self.lines = []
        self.last_driver = {}

    def step(self, code, fields, *words):
        self.lines.append([code << 56 | fields] + list(words))

    # A channel's next event on another driver waits until its last one has reached the loop.
    def order(self, number, driver):
        last = self.last_driver.get(number)
        if last is not None and last != driver:
            self.step(STEP_DRAIN, last)
            for other in [n for n, d in self.last_driver.items() if d == last]:
                del self.last_driver[other]
        self.last_driver[number] = driver


def signed16(value):
    return model.signed(value, 16)


def check_lock(number, events):
    """Lock figures of one channel's window. Returns a list of misses."""
    misses = []
    window = [e for e in events if e["dump"] >= LOCK_FROM]
    for event in window:
        record_a = event["record"][0]
        reasons = []
        if abs(event["phase_error"]) > PHASE_LIMIT:
            reasons.append(f"phase error {event['phase_error'] * 360:.1f} deg")
        if abs(event["code_error"]) > CODE_LIMIT:
            reasons.append(f"code error {event['code_error']:.3f} chip")
        if event["indicator"] < LOCK_INDICATOR_LIMIT:
            reasons.append(f"lock indicator {event['indicator']:.2f}")
        if record_a >> 53 & 1:
            reasons.append("fallback")
        if abs(signed16(record_a >> 16)) > CARRIER_ERROR_LIMIT:
            reasons.append(f"carrier error {signed16(record_a >> 16)}")
        if abs(signed16(record_a)) > CODE_ERROR_LIMIT:
            reasons.append(f"code error field {signed16(record_a)}")
        if reasons:
            misses.append(f"channel {number} dump {event['dump']}: " + ", ".join(reasons))
    return window, misses


def main():
    with multiprocessing.Pool(options.jobs) as pool:
        results = pool.map(run_channel, CHANNELS)

    script = Script()
    script.step(STEP_CONFIG,
                CONFIG.gamma << 40 | CONFIG.kappa << 32 | CONFIG.fallback_threshold << 16 | int(CONFIG.loop_open),
                CONFIG.pll[1] << 32 | CONFIG.pll[0], CONFIG.dll[1] << 32 | CONFIG.dll[0])
    for number, _, events in results:
        script.order(number, COMMAND_DRIVER)
        script.step(STEP_COMMAND, 1 << 17 | GALILEO << 16 | number << 8 | START,
                    NOMINAL_CODE_STEP << 32 | 0)

    # dumps in the order of their epochs, the SECONDARY right behind its dump
    timeline = sorted((event["sample"], number, event) for number, _, events in results for event in events)
    for _, number, event in timeline:
        partition, local = divmod(number, 32)
        script.order(number, partition)
        packed = 0
        for i, value in enumerate(event["accumulators"]):
            packed |= (value & MASK24) << (24 * i)
        script.step(STEP_DUMP, GALILEO << 18 | event["invalid"] << 17 | 1 << 16 | local << 8 | partition,
                    *[(packed >> (64 * w)) & MASK64 for w in range(5)])
        lock = event["dump"] >= LOCK_FROM
        fields = int(event["update"] is not None) | int(lock) << 1
        if lock:
            fields |= CARRIER_ERROR_LIMIT << 16 | CODE_ERROR_LIMIT << 32
        record_a, record_b = event["record"]
        script.step(STEP_EXPECT, fields, record_a, record_b, event["update"] or 0)
        if event["secondary"] is not None:
            script.order(number, COMMAND_DRIVER)
            script.step(STEP_COMMAND, event["secondary"] << 24 | GALILEO << 16 | number << 8 | SECONDARY, 0)
    script.step(STEP_SYNC, 0)

    with open(options.output, "w") as out:
        out.write("// Generated by make_lock.py from the reference model, do not edit.\n")
        out.write(f"{len(script.lines):016x}\n")
        for line in script.lines:
            out.write(" ".join(f"{word:016x}" for word in line) + "\n")

    # FIGURES
    table = open(options.table, "w") if options.table else None
    if table:
        table.write("channel dump sample index wiped signal_chip phase_deg code_chip indicator "
                    "carrier_error code_error fallback\n")
    all_misses = []
    print(f"{options.output}: {len(script.lines)} steps, {len(timeline)} dumps")
    for number, settings, events in results:
        window, misses = check_lock(number, events)
        all_misses += misses
        for event in events:
            record_a = event["record"][0]
            if table:
                table.write(f"{number} {event['dump']} {event['sample']} "
                            f"{event['index'] if event['index_valid'] else '-'} {int(event['wiped'])} "
                            f"{event['signal_chip']} {event['phase_error'] * 360:.2f} {event['code_error']:.4f} "
                            f"{event['indicator']:.3f} {signed16(record_a >> 16)} {signed16(record_a)} "
                            f"{record_a >> 53 & 1}\n")
        pull_in = next((e["dump"] for e in events if abs(e["phase_error"]) <= PHASE_LIMIT
                        and abs(e["code_error"]) <= CODE_LIMIT
                        and all(abs(later["phase_error"]) <= PHASE_LIMIT for later in events[e["dump"]:])), None)
        wiped = sum(e["wiped"] for e in window)
        print(f"channel {number}: satellite {settings[1]}, {settings[2]:+.1f} Hz, {settings[3]:+.2f} cycle, "
              f"{settings[4]:+.2f} chip; {len(events)} dumps, in lock from dump {pull_in}; "
              f"window {len(window)} dumps ({wiped} wiped): "
              f"phase within {max(abs(e['phase_error']) for e in window) * 360:.2f} deg, "
              f"code within {max(abs(e['code_error']) for e in window):.4f} chip, "
              f"lock indicator at least {min(e['indicator'] for e in window):.3f}, "
              f"carrier error within {max(abs(signed16(e['record'][0] >> 16)) for e in window)}, "
              f"code error within {max(abs(signed16(e['record'][0])) for e in window)}, "
              f"{sum(e['record'][0] >> 53 & 1 for e in window)} fallbacks")
    if table:
        table.close()
    for miss in all_misses[:20]:
        print("MISS " + miss)
    if all_misses:
        print(f"{len(all_misses)} dumps out of lock")
        sys.exit(1)
    print("every channel in lock over its window")


if __name__ == "__main__":
    main()
