#!/usr/bin/env python3
# Testbench case generator

import cmath
import copy
import math
import os
import random
import shutil
import sys

import mmse_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

DATA = model.KIND_DATA
DMRS = model.KIND_DMRS
SRS = model.KIND_SRS
COLUMN = model.KIND_COLUMN
CONFIG = model.KIND_CONFIG
MARK = model.KIND_MARK

OP_STALL = 6

DMRS_SYMBOLS = (2, 11)


# Radio scene

def beam_response(offset):
    """Response of one DFT beam to a plane wave offset beams away from its centre."""
    nearest = round(offset)
    if abs(offset - nearest) < 1e-9:
        return 1.0 if nearest % 16 == 0 else 0.0
    x = math.pi * offset
    return math.sin(x) / (16 * math.sin(x / 16)) * cmath.exp(1j * x * 15 / 16)


def gaussian(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2)


def quantize(value):
    return (model.saturate(round(value.real), 12), model.saturate(round(value.imag), 12))


class Scene:
    """UEs seen through the beam DFT: a few paths per layer, flat within a subband."""

    def __init__(self, rng, subbands, layers, amplitude=400.0, snr_db=20.0, on_grid=False,
                 avoid=(), beams_of=None, spread_db=6.0):
        self.rng = rng
        self.layers = layers
        self.channels = []
        paths = []
        self.subbands = subbands
        for l in range(layers):
            level = 10 ** (-rng.uniform(0, spread_db) / 20)
            for p in range(rng.randint(1, 3)):
                if beams_of is not None:
                    angle = beams_of[l][p % len(beams_of[l])]
                elif on_grid:
                    angle = rng.choice([b for b in range(16) if b not in avoid])
                else:
                    angle = rng.uniform(0, 16)
                gain = level * 10 ** (-p * rng.uniform(3, 9) / 20)
                paths.append((l, angle, gain * gaussian(rng), rng.uniform(0, 0.2)))
        self.paths = paths
        self.build()
        power = sum(abs(h[b][l]) ** 2 for h in self.channels for b in range(16)
                    for l in range(layers)) / (16 * subbands)
        self.scale = amplitude / math.sqrt(max(power, 1e-12))
        self.noise_power = amplitude ** 2 / 10 ** (snr_db / 10)
        self.extra = []

    def build(self):
        self.channels = []
        for s in range(self.subbands):
            h = [[0j] * self.layers for _ in range(16)]
            for (l, angle, gain, delay) in self.paths:
                tap = gain * cmath.exp(-2j * math.pi * delay * s)
                for b in range(16):
                    h[b][l] += tap * beam_response(b - angle)
            self.channels.append(h)

    def drift(self, amount=0.1):
        """Fade every path a little between slots."""
        faded = []
        for (l, angle, gain, delay) in self.paths:
            change = 1 + amount * gaussian(self.rng)
            faded.append((l, angle, gain * change, delay))
        self.paths = faded
        self.build()

    def add_interferer(self, beam, amplitude, subbands=None):
        self.extra.append((beam, amplitude, subbands))

    def symbols(self, qam):
        values = []
        for _ in range(self.layers):
            if qam == 4:
                values.append(complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1))) / math.sqrt(2))
            else:
                values.append(complex(self.rng.choice((-3, -1, 1, 3)),
                                      self.rng.choice((-3, -1, 1, 3))) / math.sqrt(10))
        return values

    def sample(self, subband, qam=4):
        h = self.channels[min(subband, len(self.channels) - 1)]
        x = self.symbols(qam)
        sigma = math.sqrt(self.noise_power)
        values = []
        for b in range(16):
            v = sum(h[b][l] * x[l] for l in range(self.layers)) * self.scale
            v += sigma * gaussian(self.rng)
            for (beam, amplitude, subbands) in self.extra:
                if beam == b and (subbands is None or subband in subbands):
                    v += amplitude * gaussian(self.rng)
            values.append(quantize(v))
        return values

    def column(self, subband, layer):
        h = self.channels[subband % len(self.channels)]
        return [quantize(h[b][layer % self.layers] * self.scale) for b in range(16)]

    def regularization(self, factor=1.0):
        """Noise power of one sample and beam, in the 8 fractional bits of lambda."""
        return int(round(self.noise_power * 256 * factor))


class GaussianScene:
    """Layers on a fixed channel of complex Gaussian entries, sending QPSK, with the symbols kept."""

    def __init__(self, seed, layers=8, rms=160.0, noise_rms=32.0):
        """rms is the complex RMS of every entry, or a sequence of one per layer."""
        self.rng = random.Random(seed)
        levels = rms if isinstance(rms, (list, tuple)) else [rms] * layers
        sigmas = [level / math.sqrt(2) for level in levels]
        self.sigmas = sigmas
        self.layers = layers
        self.channel = [[complex(self.rng.gauss(0, sigma), self.rng.gauss(0, sigma))
                         for sigma in sigmas] for _ in range(16)]
        self.noise_rms = noise_rms
        self.sent = []

    def sample(self, subband, qam=4):
        x = [complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1))) / math.sqrt(2)
             for _ in range(self.layers)]
        self.sent.append(x)
        values = []
        for b in range(16):
            v = sum(h * s for h, s in zip(self.channel[b], x))
            v += complex(self.rng.gauss(0, self.noise_rms), self.rng.gauss(0, self.noise_rms))
            values.append(quantize(v))
        return values

    def column(self, subband, layer):
        return [quantize(h) for h in (self.channel[b][layer] for b in range(16))]

    def fade(self, correlation):
        """Move every entry h to rho h + sqrt(1 - rho^2) g, with g a fresh draw of its RMS."""
        fresh = math.sqrt(1 - correlation ** 2)
        for row in self.channel:
            for l, sigma in enumerate(self.sigmas):
                g = complex(self.rng.gauss(0, sigma), self.rng.gauss(0, sigma))
                row[l] = correlation * row[l] + fresh * g

    def regularization(self):
        """Noise power of one beam, 2 sigma^2, in the 8 fractional bits of lambda."""
        return int(round(2 * self.noise_rms ** 2 * 256))


# Case writer

class Case:
    def __init__(self, name, seed, valid_percent=100, ready_percent=100, no_flags=False,
                 amplitude_limit_db=0.0):
        self.name = name
        self.rng = random.Random(seed)
        self.valid_percent = valid_percent
        self.ready_percent = ready_percent
        self.no_flags = no_flags
        self.amplitude_limit_db = amplitude_limit_db
        self.burst_limit = 0
        self.words = []
        self.events = []
        self.strobe_next = False
        self.measure_next = False
        self.segment_data = 0
        self.segment_start = 0
        self.total_data = 0
        self.cycles = 2000
        self.engine = model.Engine()
        self.slot = 0
        self.subbands = 12
        self.layers = 8
        self.scenes = []
        self.strobes_waiting = 0

    # Stimulus steps

    def beat(self, kind, tlast, data, isolated=False, group=0, timed=False):
        word = data | (kind << 384) | ((1 if tlast else 0) << 387) | (group << 396)
        if self.strobe_next:
            assert self.strobes_waiting < 3, "%s: four strobes without a beat" % self.name
            word |= 1 << 388
            self.events.append(("strobe",))
            self.engine.strobe()
            if self.measure_next:
                word |= 1 << 389
        if isolated:
            word |= 1 << 390
        if timed:
            word |= 1 << 391
        self.words.append(word)
        self.events.append(("beat", kind, 1 if tlast else 0, data))
        self.engine.beat(kind, 1 if tlast else 0, data)
        self.strobe_next = False
        self.measure_next = False
        self.strobes_waiting = 0
        self.cycles += 1
        if kind == DATA:
            self.segment_data += 1
            self.total_data += 1
            self.cycles += 17

    def follow(self, scene, amount=0.1):
        self.scenes.append((scene, amount))

    @property
    def marks(self):
        return self.engine.slot_config.slot_marks

    def strobe(self, measure=False):
        assert not self.marks, "%s: a strobe in mark mode starts no slot" % self.name
        for scene, amount in self.scenes:
            scene.drift(amount)
        self.strobe_next = True
        self.measure_next = measure
        self.slot += 1
        self.cycles += 3000 * self.subbands

    def mark(self, strobe=False):
        """A slot mark, with the ignored strobe of the same boundary when strobe is set."""
        assert self.marks and not self.strobe_next, "%s: a mark in strobe mode starts no slot" % self.name
        for scene, amount in self.scenes:
            scene.drift(amount)
        self.strobe_next = strobe
        self.slot += 1
        self.cycles += 3000 * self.subbands
        self.beat(MARK, self.rng.random() < 0.5, self.rng.getrandbits(384))

    def lone_strobe(self, gap=1, held=False):
        """A slot strobe with no beat, then gap cycles without input.

        With held the bench waits until the input is held off before the strobe."""
        assert not self.strobe_next and gap >= 1
        assert self.strobes_waiting < 3, "%s: four strobes without a beat" % self.name
        ignored = self.marks
        if not ignored:
            for scene, amount in self.scenes:
                scene.drift(amount)
            self.strobes_waiting += 1
            self.slot += 1
            self.cycles += 3000 * self.subbands
        self.words.append((gap & 0xFFFFFFFF) | ((1 if held else 0) << 32) | (model.OP_STROBE << 392))
        self.events.append(("strobe",))
        self.engine.strobe()
        self.cycles += gap + (2000 if held else 0)

    def stall(self, cycles, strobe=False):
        """Hold the output not ready while the input goes on.

        With strobe the bench sends a slot strobe once the input is held off, which only mark
        mode may ignore."""
        assert not strobe or self.marks
        self.words.append((cycles & 0xFFFFFFFF) | ((1 if strobe else 0) << 32) | (OP_STALL << 392))
        self.cycles += cycles

    def config(self, prb_count, layer_mask, out_gain, lambdas, prb_start=0, slot_marks=0):
        first, second = model.config_beats(prb_start, prb_count, layer_mask, out_gain, lambdas,
                                           slot_marks)
        self.beat(CONFIG, False, first)
        self.beat(CONFIG, True, second)

    def raw_config(self, beats):
        for index, data in enumerate(beats):
            self.beat(CONFIG, index == len(beats) - 1, data)

    def columns(self, scene, subbands, layers, drop=None, extra=0, inserts=None):
        beats = []
        for s in range(subbands):
            for l in range(layers):
                beats.append(model.pack_beat(scene.column(s, l)))
        if drop is not None:
            del beats[drop]
        for _ in range(extra):
            beats.append(beats[-1])
        for index, data in enumerate(beats):
            for step in (inserts or {}).get(index, ()):
                step()
            self.beat(COLUMN, index == len(beats) - 1, data)
        self.cycles += 600 * subbands

    def symbol(self, scene, kind, count, qam=4, last=True, inserts=None):
        for k in range(count):
            for step in (inserts or {}).get(k, ()):
                step()
            data = model.pack_beat(scene.sample(k // 144, qam))
            self.beat(kind, last and k == count - 1, data)
        if kind != DATA:
            self.cycles += 17 * 80 * ((count + 143) // 144)

    def slot_symbols(self, scene, res, data_symbols=12, qam=4, data_res=None):
        for symbol in range(14):
            if symbol in DMRS_SYMBOLS:
                self.symbol(scene, DMRS, res)
            elif symbol - sum(1 for d in DMRS_SYMBOLS if d < symbol) < data_symbols:
                self.symbol(scene, DATA, res if data_res is None else data_res, qam)

    def idle(self, cycles):
        self.words.append((cycles & 0xFFFFFFFF) | (model.OP_IDLE << 392))
        self.cycles += cycles

    def drain(self, cycles):
        self.words.append((cycles & 0xFFFFFFFF) | (self.segment_data << 32) | (model.OP_DRAIN << 392))
        self.cycles += cycles + 100

    def reset(self, cycles=4, fall=500, rise=500):
        """rst_n falls and rises at the given thousandths of a period after a rising edge."""
        assert cycles >= 4 and 0 < fall < 1000 and 0 < rise < 1000
        self.words.append(("reset", cycles, fall, rise))
        self.events.append(("reset",))
        self.engine.outputs.append(("reset",))
        self.engine.reset()
        self.segment_data = 0
        self.cycles += cycles + 10

    def words_of_data(self):
        """The amplitude group of every data RE, in order."""
        return [(w >> 396) & 3 for w in self.words
                if not isinstance(w, tuple) and (w >> 392) & 0xF == model.OP_BEAT and (w >> 384) & 7 == DATA]

    def set_shape(self, prb_count, layer_mask):
        self.subbands = (prb_count + 11) // 12
        self.layers = model.popcount(layer_mask)

    # Output files

    def write(self):
        folder = os.path.join(CASES, self.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)

        # Check the incremental engine against a fresh run
        check = model.run(self.events)
        assert check.outputs == self.engine.outputs, self.name

        expected = []
        segment = 0
        starts = [0]
        for output in self.engine.outputs:
            if output[0] == "reset":
                segment += 1
                starts.append(len(expected))
                continue
            tdata, tuser, tlast = output
            expected.append(tdata | (tuser << 256) | (tlast << 257) | (segment << 264))

        words = []
        resets = 0
        for word in self.words:
            if isinstance(word, tuple):
                resets += 1
                _, cycles, fall, rise = word
                word = cycles | (fall << 32) | (rise << 48) | (starts[resets] << 64) \
                    | (model.OP_RESET << 392)
            words.append(word)
        words.append(model.OP_END << 392)

        header = "// generated by %s from the reference model; do not edit\n" % COMMAND
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            handle.write(header)
            for word in words:
                handle.write("%0100x\n" % word)
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            handle.write(header)
            for word in expected:
                handle.write("%068x\n" % word)
        with open(os.path.join(folder, "meta.hex"), "w") as handle:
            handle.write(header)
            for value in (len(words), len(expected), 4 * self.cycles + 20000, self.valid_percent,
                          self.ready_percent, 1 if self.no_flags else 0,
                          round(100 * self.amplitude_limit_db), self.burst_limit):
                handle.write("%08x\n" % value)
        flagged = sum(1 for e in expected if (e >> 256) & 1)
        assert not (self.no_flags and flagged), "%s: %d flagged outputs" % (self.name, flagged)
        print("%-14s %6d stimulus words, %5d outputs (%d flagged), %d slots, about %d cycles"
              % (self.name, len(words), len(expected), flagged, self.slot, self.cycles))
        return self.engine


def updates_of(engine, slot):
    return [u for u in engine.updates if u["slot"] == slot]


# Cases

def lambdas_for(scene, subbands, factor=1.0):
    value = scene.regularization(factor)
    return [value] * subbands + [0] * (12 - subbands)


# Output gain that puts a unit symbol near 512
GAIN = 9


def case_workload():
    case = Case("workload", 101)
    scene = Scene(case.rng, 2, 8, amplitude=350.0, snr_db=22.0)
    case.follow(scene)
    case.config(24, 0xFF, GAIN, lambdas_for(scene, 2))
    case.set_shape(24, 0xFF)
    for measured in (False, True):
        scene.drift()
        case.strobe(measure=measured)
        case.columns(scene, 2, 8)
        case.slot_symbols(scene, 288, qam=16)
    return case.write()


def case_latency():
    case = Case("latency", 102)
    scene = Scene(case.rng, 2, 8, snr_db=20.0)
    case.config(24, 0xFF, GAIN, lambdas_for(scene, 2))
    case.set_shape(24, 0xFF)
    case.strobe()
    case.columns(scene, 2, 8)
    case.symbol(scene, DMRS, 288)
    case.strobe()
    case.columns(scene, 2, 8)

    # Wait for the weights, then send isolated REs across the symbol
    case.symbol(scene, DATA, 1, last=False)
    case.drain(200)
    positions = [1, 2, 71, 143, 144, 145, 200, 286]
    for index, k in enumerate(positions):
        case.beat(DATA, False, model.pack_beat(scene.sample(k // 144)), isolated=True)
        case.drain(60)
        if index + 1 < len(positions):
            for _ in range(positions[index + 1] - k - 1):
                case.beat(DATA, False, model.pack_beat(scene.sample(k // 144)))
            case.drain(60)
    case.symbol(scene, DATA, 1)
    case.drain(60)
    case.beat(DATA, False, model.pack_beat(scene.sample(0)), isolated=True)
    case.drain(60)
    case.beat(DATA, True, model.pack_beat(scene.sample(1)), isolated=True)
    case.drain(60)
    add_gaps(case)
    column_after_apply(case, scene)
    add_accumulation_burst(case)
    return case.write()


def column_after_apply(case, scene):
    """A column beat right behind a data RE, and an isolated data RE soon after its output.

    The column load follows the apply at once, so the array is idle again when the second RE
    arrives."""
    case.beat(DATA, False, model.pack_beat(scene.sample(0)))
    case.beat(COLUMN, False, model.pack_beat(scene.column(0, 0)))
    case.drain(4)
    case.beat(DATA, True, model.pack_beat(scene.sample(0)), isolated=True)
    case.drain(60)


# Accumulation of one subband of a symbol: a drain before the first pass, 17 passes of 72 REs
# with a start and two preload reads each, and up to 72 cycles in which arriving beats take
# the ring's port
RUN_DRAIN = 20
PASSES = 17
PASS_LENGTH = 72
PASS_START = 3
LATENCY_LIMIT = 29


def add_accumulation_burst(case, prb_count=24, symbols=2):
    """DMRS symbols at full rate into an idle engine, then one data RE, whose output handshake
    must follow the first DMRS beat within the time of the accumulation passes."""
    scene = Scene(case.rng, 2, 8, snr_db=20.0)
    case.config(prb_count, 0xFF, GAIN, lambdas_for(scene, 2))
    case.set_shape(prb_count, 0xFF)
    case.strobe()
    case.columns(scene, case.subbands, 8)

    # A data RE behind the columns leaves once the update and the weights are done
    case.symbol(scene, DATA, 1)
    case.drain(100)
    res = 12 * prb_count
    for symbol in range(symbols):
        for k in range(res):
            case.beat(DMRS, k == res - 1, model.pack_beat(scene.sample(k // 144)),
                      timed=symbol == 0 and k == 0)
    case.symbol(scene, DATA, 1)
    case.drain(100)

    # The first subband's passes wait for all its REs to arrive
    subband_symbols = symbols * case.subbands
    per_subband = RUN_DRAIN + PASSES * (PASS_LENGTH + PASS_START) + PASS_LENGTH
    case.burst_limit = model.RES_PER_SUBBAND - 1 + subband_symbols * per_subband + LATENCY_LIMIT
    print("latency: %d DMRS subbands at full rate, data RE behind them within %d cycles"
          % (subband_symbols, case.burst_limit))


def case_reset():
    case = Case("reset", 103, valid_percent=100, ready_percent=40)
    scene = Scene(case.rng, 2, 4, snr_db=18.0)
    case.follow(scene)
    lambdas = lambdas_for(scene, 2)

    # rst_n falls at four phases of the period, the last within a setup time of the next edge.
    # The two middle resets meet flagged REs of the reset configuration, to keep the run short.
    for index, (fall, rise, cycles) in enumerate(((500, 500, 4), (100, 900, 5), (900, 100, 6),
                                                  (990, 300, 4))):
        if index:
            case.set_shape(144, 0xFF)
            case.symbol(scene, DATA, 3)
        if index in (0, 3):
            two_slots_of_24(case, scene, lambdas)
        else:
            case.symbol(scene, DATA, 100)

        # Let the queue drain, fill the output buffer behind a short stall, then reset with
        # beats in flight on both streams
        case.drain(1)
        case.stall(100)
        case.symbol(scene, DATA, 60, last=False)
        case.reset(cycles, fall, rise)

    # First beat straight after reset, then a fresh start
    case.set_shape(144, 0xFF)
    case.symbol(scene, DATA, 3)
    two_slots_of_24(case, scene, lambdas)
    return case.write()


def two_slots_of_24(case, scene, lambdas):
    """A 24-PRB slot that gathers covariance, then one that applies the weights made from it."""
    case.config(24, 0x0F, GAIN, lambdas)
    case.set_shape(24, 0x0F)
    case.strobe()
    case.columns(scene, 2, 4)
    case.symbol(scene, DMRS, 288)
    case.symbol(scene, DATA, 40)
    case.strobe()
    case.columns(scene, 2, 4)
    case.symbol(scene, DATA, 288)


def case_range():
    case = Case("range", 104)
    scene = Scene(case.rng, 12, 2, snr_db=18.0)
    case.follow(scene)
    gain = GAIN
    full = lambdas_for(scene, 12)
    case.config(144, 0x03, gain, full)
    case.set_shape(144, 0x03)
    case.strobe()
    case.columns(scene, 12, 2)
    case.symbol(scene, DMRS, 1728)
    case.symbol(scene, DATA, 300)

    # A full slot that uses the covariance of every subband, with a data RE of subband 0
    # while only subband 0 has weights
    scene.drift()
    case.strobe()
    case.columns(scene, 12, 2, inserts={2: [lone_beat(case, scene, DATA, True)]})
    case.symbol(scene, DMRS, 1728)
    case.symbol(scene, DATA, 1728)
    case.config(24, 0x03, gain, [v + 5000 for v in full])
    scene.drift()
    case.strobe()
    case.set_shape(24, 0x03)
    case.columns(scene, 2, 2)
    case.symbol(scene, DMRS, 288)
    case.symbol(scene, DATA, 288)
    case.config(144, 0x03, gain, full)
    scene.drift()
    case.strobe()
    case.set_shape(144, 0x03)
    case.columns(scene, 12, 2)
    case.symbol(scene, DATA, 1734)

    # PRBs 0 to 23 in one slot, then the range moves to PRBs 120 to 143, where every subband
    # must start from lambda I alone
    narrow = lambdas_for(scene, 2)
    case.config(24, 0x03, gain, narrow)
    case.set_shape(24, 0x03)
    case.strobe()
    case.columns(scene, 2, 2)
    case.symbol(scene, DMRS, 288)
    case.symbol(scene, DATA, 100)
    assert all(case.engine.cov_current[s] is not None for s in range(2))
    moved = Scene(case.rng, 2, 2, snr_db=18.0)
    moved_gain = quiet_gain(case, moved, 24, 0x03, gain, narrow, 120)
    case.config(24, 0x03, moved_gain, narrow, prb_start=120)
    case.strobe()
    case.columns(moved, 2, 2)
    case.symbol(moved, DATA, 288)
    moved_slot = case.slot
    engine = case.write()

    for update in updates_of(engine, moved_slot):
        assert not update["covariance"] and not update["warm"], update

    # Subbands 2 to 11 have no covariance from the 24-PRB slot
    for update in updates_of(engine, 2):
        assert update["covariance"], update
    for update in updates_of(engine, 4):
        assert not update["warm"]
        assert update["covariance"] == (update["subband"] < 2), update
    return engine


def quiet_gain(case, scene, prb_count, layer_mask, gain, lambdas, prb_start):
    """The largest gain below the given one at which a slot of the scene does not saturate."""
    probe = copy.deepcopy(case.engine)
    first, second = model.config_beats(prb_start, prb_count, layer_mask, gain, lambdas)
    probe.beat(CONFIG, 0, first)
    probe.beat(CONFIG, 1, second)
    probe.strobe()
    active = model.popcount(layer_mask)
    subbands = (prb_count + 11) // 12
    for j in range(subbands * active):
        probe.beat(COLUMN, j == subbands * active - 1, model.pack_beat(scene.column(j // active, j % active)))
    start = len(probe.outputs)
    for k in range(12 * prb_count):
        probe.beat(DATA, 0, model.pack_beat(scene.sample(k // 144)))
    largest = max(max(abs(v) for pair in model.unpack_output(o[0]) for v in pair)
                  for o in probe.outputs[start:])
    while gain > 0 and largest >= 1 << 13:
        gain -= 1
        largest >>= 1
    return gain


def case_interferer():
    case = Case("interferer", 105)
    quiet_beam = 6
    scene = Scene(case.rng, 2, 4, amplitude=60.0, snr_db=0.0, on_grid=True, avoid=(quiet_beam,))
    case.follow(scene, 0.02)
    lambdas = lambdas_for(scene, 2)
    case.config(24, 0x0F, 10, lambdas)
    case.set_shape(24, 0x0F)

    # Then one more interferer in each subband every other slot, at every diagonal position
    # of T (beam modulo 8), each of which the test must scale or drop
    arrivals = {4: (quiet_beam, quiet_beam), 6: (0, 9), 8: (2, 11), 10: (4, 13), 12: (7, 8)}
    for slot in range(1, 14):
        if slot in arrivals:
            for subband, beam in enumerate(arrivals[slot]):
                scene.add_interferer(beam, 400.0, (subband,))
        case.strobe()
        case.columns(scene, 2, 4)
        case.symbol(scene, DMRS, 288)
        case.symbol(scene, DATA, 60)
    add_gaussian_channel(case)
    add_power_step(case, "a", 250, 385, 1871, 125739)
    add_power_step(case, "b", 300, 427, 2047, 179200)
    engine = case.write()

    # Warm starts kept while the beam is quiet
    for slot in (3, 4):
        for update in updates_of(engine, slot):
            assert update["warm"] and not update["restart"], update
    # Warm starts at an arrival scaled to a bound of 1.5, or dropped on a saturated part of T
    for slot in arrivals:
        for update in updates_of(engine, slot + 1):
            sigma = update["scale"] / 8.0 * 2.0 ** -update["drop"]
            if update["restart"]:
                assert update["failing"], update
            else:
                assert sigma < 1 and sigma * update["bound"] <= 1.5 * 262144, update
    return engine


def decision_errors(outputs, sent):
    """Fraction of QPSK symbols whose I or Q sign at the output differs from the one sent."""
    wrong = 0
    for output, x in zip(outputs, sent):
        z = model.unpack_output(output[0])
        for l, symbol in enumerate(x):
            wrong += (z[l][0] > 0) != (symbol.real > 0) or (z[l][1] > 0) != (symbol.imag > 0)
    return wrong / float(len(sent) * len(sent[0]))


def warm_start_of(engine):
    """T = A X of subband 0 at the coming strobe: the stored estimate against the new A."""
    if engine.inverse[0] is None:
        return None
    trace = {}
    model.update_inverse(engine.cov_current[0], engine.shadow.lambdas[0], None, trace,
                         engine.samples_current[0])
    xm, e_x = engine.inverse[0]
    tm = model.product_t(trace["am"], xm, trace["e_a"], e_x)
    row_sum = max(sum(abs(v[0]) + abs(v[1]) for v in row) for row in tm)
    saturated = bool(model.failing_rows(tm))
    bound = model.trace_bound(tm) / 262144.0
    diagonal = [tm[r][r][0] / 1024.0 for r in range(16)]

    # Iterate on T + 2I, so that the largest eigenvalue dominates while none lies below -2
    t = [[complex(*v) / 1024.0 + (2.0 if r == c else 0.0) for c, v in enumerate(row)]
         for r, row in enumerate(tm)]
    vector = [complex(1.0, 0.1 * b) for b in range(16)]
    for _ in range(300):
        vector = [sum(a * v for a, v in zip(row, vector)) for row in t]
        norm = math.sqrt(sum(abs(v) ** 2 for v in vector))
        vector = [v / norm for v in vector]
    image = [sum(a * v for a, v in zip(row, vector)) for row in t]
    eigenvalue = sum((p * v.conjugate()).real for p, v in zip(image, vector)) - 2.0
    return dict(eigenvalue=eigenvalue, row_sum=row_sum / 1024.0, bound=bound,
                saturated=saturated, diagonal=(min(diagonal), max(diagonal)))


def add_gaussian_channel(case, seed=18, slots=8):
    """After a reset, eight QPSK layers on a random channel at 20 dB per beam and 72 samples a
    slot. The noise eigenvalues of A move by a factor of two or more from slot to slot, so the
    stored estimate meets T with an eigenvalue near 2 and a row sum above 2."""
    case.drain(100)
    case.reset()
    scene = GaussianScene(seed)
    case.config(12, 0xFF, 10, [scene.regularization()] + [0] * 11)
    case.set_shape(12, 0xFF)
    case.strobe()
    case.symbol(scene, DMRS, 144)
    starts = []
    for slot in range(slots):
        start = warm_start_of(case.engine)
        case.strobe()
        case.columns(scene, 1, 8)
        update = updates_of(case.engine, case.engine.slot)[0]
        first = len(case.engine.outputs)
        scene.sent = []
        case.symbol(scene, DATA, 144)
        errors = decision_errors(case.engine.outputs[first:], scene.sent)
        case.symbol(scene, DMRS, 144)
        kept = "restarted" if update["restart"] else "kept"
        print("interferer: slot %d, warm start %s; T at the start: eigenvalue %.2f, trace bound "
              "%.2f, row sum of |I| + |Q| %.2f (start scaled by %d/8 x 2^-%d), diagonal %.2f to "
              "%.2f, %s; QPSK decision errors %.1f%%"
              % (case.engine.slot, kept, start["eigenvalue"], start["bound"], start["row_sum"],
                 update.get("scale", 8), update.get("drop", 0), start["diagonal"][0],
                 start["diagonal"][1], "saturated" if start["saturated"] else "not saturated",
                 100 * errors))
        starts.append((update, start))

    # Check for a start scaled less than a rule on the row sums would ask, every kept start
    # scaled to a bound of 1.5, and a start dropped where the bound exceeds 1.5 at every scale
    kept = [(u["scale"] / 8.0 * 2.0 ** -u["drop"], s) for u, s in starts
            if u["warm"] and not u["restart"]]
    assert any(sigma * (s["row_sum"] + 16 / 1024.0) > 1.5 for sigma, s in kept), starts
    assert all(sigma * s["bound"] <= 1.5 for sigma, s in kept), starts
    limit = model.scale_limit(model.SCALE_LEVELS - 1) / 262144.0
    assert any(u["warm"] and u["restart"] and (s["saturated"] or s["bound"] > limit)
               for u, s in starts), starts


# Power step of a user on every beam

STEP_COLUMN = 300
STEP_NOISE = 40.0


def solve(matrix, vector):
    """x with matrix x = vector, by Gaussian elimination with partial pivoting."""
    size = len(vector)
    work = [list(row) + [value] for row, value in zip(matrix, vector)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        for r in range(col + 1, size):
            factor = work[r][col] / work[col][col]
            work[r] = [a - factor * b for a, b in zip(work[r], work[col])]
    x = [0j] * size
    for r in reversed(range(size)):
        x[r] = (work[r][size] - sum(work[r][k] * x[k] for k in range(r + 1, size))) / work[r][r]
    return x


def step_direction(layer):
    """Layer 0 on every beam alike, layers 1 to 7 on the beam signs (-1)^popcount(l & b)."""
    return [(-1) ** model.popcount(layer & b) for b in range(16)]


def step_dmrs(common, single):
    """72 even REs: 56 with common on every beam, then single on each beam alone."""
    res = []
    for k in range(72):
        if k < 56:
            res.append([(common, 0)] * 16)
        else:
            res.append([(single if b == k - 56 else 0, 0) for b in range(16)])
        res.append([(0, 0)] * 16)
    return res


def step_data(rng, common, count=48):
    res = []
    for _ in range(count):
        x = complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2)
        res.append([quantize(common * x + complex(rng.gauss(0, STEP_NOISE), rng.gauss(0, STEP_NOISE)))
                    for _ in range(16)])
    return res


def send_res(case, kind, res):
    for k, values in enumerate(res):
        case.beat(kind, k == len(res) - 1, model.pack_beat(values))
    if kind != DATA:
        case.cycles += 17 * 80


def step_layers(engine, outputs, sent):
    """Each layer's output against 2^g h^H A^-1 y, as a least-squares ratio, with its bound.

    The bound is the rounding of the estimate on the layer's direction: half an LSB on each of
    the 16 entries, 8 LSB of the row sum of Xm against the exact inverse's, plus half an LSB
    on each weight and on each output."""
    trace = {}
    model.update_inverse(engine.cov_previous[0], engine.slot_config.lambdas[0], None, trace,
                         engine.samples_previous[0])
    scale = 2.0 ** trace["e_a"]
    a = [[complex(*v) * scale for v in row] for row in trace["am"]]
    xm, e_x = engine.inverse[0]
    e_w = engine.weights[0][1]
    gain = 2.0 ** engine.slot_config.out_gain
    layers = []
    for l in range(model.LAYERS):
        v = step_direction(l)
        u = solve(a, [STEP_COLUMN * sign for sign in v])
        reference = [gain * sum(h.conjugate() * y for h, y in zip(u, [complex(*p) for p in res]))
                     for res in sent]
        got = [complex(*model.unpack_output(o[0])[l]) for o in outputs]
        power = sum(abs(r) ** 2 for r in reference)
        ratio = sum((r.conjugate() * z).real for r, z in zip(reference, got)) / power
        exact = sum(sign * x for sign, x in zip(v, u)).real / STEP_COLUMN / 16 * 2.0 ** -e_x
        estimate = sum(v[r] * v[c] * xm[r][c][0] for r in range(16) for c in range(16)) / 16.0
        weight = 16 * STEP_COLUMN * exact * 2.0 ** (e_x - e_w)
        bound = 8.0 / exact + 16 * 0.71 / weight + 0.71 * sum(abs(r) for r in reference) / power
        layers.append(dict(ratio=ratio, exact=exact, error=estimate - exact, bound=bound))
    return layers


def add_power_step(case, label, before, after, single, lam, slots=(11, 13), checked=10):
    """After a reset, one user equally strong on every beam and a strong RE on each beam alone,
    R = 56 s^2 J + t^2 I, whose amplitude s steps up after some slots. Every layer's column is
    an eigenvector of R, layer 0 the user's."""
    case.drain(100)
    case.reset()
    case.config(12, 0xFF, 10, [lam] + [0] * 11)
    case.set_shape(12, 0xFF)
    case.strobe()
    send_res(case, DMRS, step_dmrs(before, single))
    columns = [model.pack_beat([(STEP_COLUMN * sign, 0) for sign in step_direction(l)])
               for l in range(model.LAYERS)]
    total = slots[0] + slots[1]
    for slot in range(total):
        common = before if slot < slots[0] else after
        case.strobe()
        for l, data in enumerate(columns):
            case.beat(COLUMN, l == model.LAYERS - 1, data)
        case.cycles += 600
        first = len(case.engine.outputs)
        sent = step_data(case.rng, common)
        send_res(case, DATA, sent)
        layers = step_layers(case.engine, case.engine.outputs[first:], sent)
        send_res(case, DMRS, step_dmrs(common, single))
        user = layers[0]
        others = max(abs(l["ratio"] - 1.0) for l in layers[1:])
        allowed = min(l["bound"] for l in layers[1:])
        print("interferer: power step %s, slot %d, s %d: layer 0 at %.3f of the MMSE combiner "
              "(row sum of Xm %+.1f LSB off the exact %.1f, bound %.3f), layers 1 to 7 within "
              "%.4f (bound %.4f)" % (label, case.engine.slot, common, user["ratio"],
                                     user["error"], user["exact"], user["bound"], others,
                                     allowed))

        # Check the last slots, whose covariance is constant again after the step
        if slot >= total - checked:
            for l, layer in enumerate(layers):
                assert abs(layer["ratio"] - 1.0) <= layer["bound"], \
                    "power step %s, slot %d, layer %d: %.3f of the combiner, bound %.3f" % (
                        label, case.engine.slot, l, layer["ratio"], layer["bound"])


# Stationary users with the covariance sampled afresh each slot

STATIONARY_RMS = (200.0, 200.0, 100.0, 50.0)
STATIONARY_NOISE = 20.0
STATIONARY_GAIN = 11
SETTLE_SLOTS = 10
DECISIONS = 576
LOST_LIMIT = 0.10
CLEAN_LIMIT = 0.01


def sign_errors(outputs, sent, layer):
    """Wrong signs of one layer, counting the I and the Q sign of each RE as one decision each."""
    wrong = 0
    for z, x in zip(outputs, sent):
        wrong += ((z.real > 0) != (x[layer].real > 0)) + ((z.imag > 0) != (x[layer].imag > 0))
    return wrong


def lost_layers(record):
    """Layers whose engine errs in more than 10% of their sign decisions where the
    floating-point combiner errs in 1% or fewer."""
    return [l for l, (engine, reference) in enumerate(zip(record["engine"], record["reference"]))
            if engine > LOST_LIMIT * DECISIONS and reference <= CLEAN_LIMIT * DECISIONS]


def stationary_misses(records):
    """(slot, layer) of every layer lost from slot 10 on."""
    return [(record["slot"], l) for record in records[SETTLE_SLOTS:] for l in lost_layers(record)]


def add_stationary_users(case, seed, slots, check=True, verbose=True):
    """After a reset, four QPSK users on a fixed 16 x 4 channel of complex Gaussian entries
    (200, 200, 100 and 50 LSB RMS) with 20 LSB of noise RMS in each of I and Q. Every slot
    gathers the covariance afresh from one DMRS symbol and applies the weights to two data
    symbols, whose 576 sign decisions per layer are held against those of the floating-point
    2^g h^H A^-1 y, with the A that the slot's update inverted. Returns one record per slot."""
    if case.events:
        case.drain(100)
        case.reset()

    # Configure, then gather the first covariance
    scene = GaussianScene(seed, layers=4, rms=STATIONARY_RMS, noise_rms=STATIONARY_NOISE)
    case.config(12, 0x0F, STATIONARY_GAIN, [scene.regularization()] + [0] * 11)
    case.set_shape(12, 0x0F)
    case.strobe()
    case.symbol(scene, DMRS, 144)
    columns = [[complex(*v) for v in scene.column(0, l)] for l in range(4)]
    gain = 2.0 ** STATIONARY_GAIN
    records = []
    for index in range(slots):
        # Start the slot with the four columns
        start = case.engine.inverse[0]
        case.strobe()
        case.columns(scene, 1, 4)
        engine = case.engine
        update = updates_of(engine, engine.slot)[0]

        # Redo the slot's update for its normalized A
        trace = {}
        model.update_inverse(engine.cov_previous[0], engine.slot_config.lambdas[0], None, trace,
                             engine.samples_previous[0])
        scale = 2.0 ** trace["e_a"]
        a = [[complex(*v) * scale for v in row] for row in trace["am"]]
        combiners = [solve(a, h) for h in columns]

        # Send two data symbols, then the slot's DMRS symbol
        first = len(engine.outputs)
        scene.sent = []
        received = []
        for symbol in range(2):
            for k in range(144):
                values = scene.sample(0)
                received.append([complex(*v) for v in values])
                case.beat(DATA, k == 143, model.pack_beat(values))
        sent = scene.sent
        outputs = [model.unpack_output(o[0]) for o in engine.outputs[first:]]
        case.symbol(scene, DMRS, 144)

        # Count wrong signs of the engine and of the combiner
        engine_errors = []
        reference_errors = []
        for l, u in enumerate(combiners):
            reference = [gain * sum(w.conjugate() * v for w, v in zip(u, y)) for y in received]
            engine_errors.append(sign_errors([complex(*z[l]) for z in outputs], sent, l))
            reference_errors.append(sign_errors(reference, sent, l))
        record = dict(slot=index, engine=engine_errors, reference=reference_errors,
                      update=update, a=a, start=start, estimate=engine.inverse[0])
        records.append(record)
        if verbose:
            lost = lost_layers(record) if index >= SETTLE_SLOTS else []
            start_kind = "cold" if not update["warm"] else ("restarted" if update["restart"] else "warm")
            print("stationary: draw %d, slot %2d, %-9s start, wrong signs of %d per layer: engine "
                  "%s, combiner %s%s"
                  % (seed, index, start_kind, DECISIONS, " ".join("%3d" % e for e in engine_errors),
                     " ".join("%3d" % e for e in reference_errors),
                     "".join(", layer %d lost" % l for l in lost)))

    misses = stationary_misses(records)
    if check:
        assert not misses, "stationary draw %d: layers lost (slot, layer) %s" % (seed, misses)
    return records


# Draws that lost a layer early, each run a slot or two past its first loss: 30 in slot 20
# while the warm-start scale came from the row sums of T, and 323 in slots 11 to 13 while a
# diagonal of T below 0 saturated U and the update went on
STATIONARY_DRAWS = ((30, 22), (323, 13))


# Users on a fading channel

FADING_CORRELATION = 0.99
PROBE_FROM = 2


def add_fading_users(case, seed, slots, correlation=FADING_CORRELATION, verbose=True):
    """After a reset, the four users of add_stationary_users on a channel whose every entry h
    becomes rho h + sqrt(1 - rho^2) g at each strobe, g a fresh draw of the entry's RMS. Each
    slot first weights one fixed probe RE with the columns of the first channel, so that the
    probe's output moves only with the estimate, then weights two data symbols with the
    present columns and gathers one DMRS symbol. Returns one record per slot."""
    if case.events:
        case.drain(100)
        case.reset()

    # Configure, gather the first covariance, then draw the probe from the same channel
    scene = GaussianScene(seed, layers=4, rms=STATIONARY_RMS, noise_rms=STATIONARY_NOISE)
    case.config(12, 0x0F, STATIONARY_GAIN, [scene.regularization()] + [0] * 11)
    case.set_shape(12, 0x0F)
    case.strobe()
    case.symbol(scene, DMRS, 144)
    fixed = [model.pack_beat(scene.column(0, l)) for l in range(4)]
    probe = model.pack_beat(scene.sample(0))
    gain = 2.0 ** STATIONARY_GAIN
    records = []
    for index in range(slots):
        # Fade, then weight the probe with the first columns
        scene.fade(correlation)
        start = case.engine.inverse[0]
        case.strobe()
        for l, data in enumerate(fixed):
            case.beat(COLUMN, l == 3, data)
        case.cycles += 600
        engine = case.engine
        update = updates_of(engine, engine.slot)[0]
        case.beat(DATA, True, probe)
        probe_output = engine.outputs[-1][0]

        # Send the present columns
        case.columns(scene, 1, 4)
        columns = [[complex(*v) for v in scene.column(0, l)] for l in range(4)]

        # Redo the slot's update for its normalized A
        trace = {}
        model.update_inverse(engine.cov_previous[0], engine.slot_config.lambdas[0], None, trace,
                             engine.samples_previous[0])
        scale = 2.0 ** trace["e_a"]
        a = [[complex(*v) * scale for v in row] for row in trace["am"]]
        combiners = [solve(a, h) for h in columns]

        # Send two data symbols, then the slot's DMRS symbol
        first = len(engine.outputs)
        scene.sent = []
        received = []
        for symbol in range(2):
            for k in range(144):
                values = scene.sample(0)
                received.append([complex(*v) for v in values])
                case.beat(DATA, k == 143, model.pack_beat(values))
        sent = scene.sent
        outputs = [model.unpack_output(o[0]) for o in engine.outputs[first:]]
        case.symbol(scene, DMRS, 144)

        # Count wrong signs of the engine and of the combiner
        engine_errors = []
        reference_errors = []
        for l, u in enumerate(combiners):
            reference = [gain * sum(w.conjugate() * v for w, v in zip(u, y)) for y in received]
            engine_errors.append(sign_errors([complex(*z[l]) for z in outputs], sent, l))
            reference_errors.append(sign_errors(reference, sent, l))
        kept = start is not None and engine.inverse[0] == start
        record = dict(slot=index, engine=engine_errors, reference=reference_errors,
                      update=update, probe=probe_output, kept=kept, a=a, start=start,
                      estimate=engine.inverse[0])
        records.append(record)
        if verbose:
            lost = lost_layers(record) if index >= SETTLE_SLOTS else []
            start_kind = "cold" if not update["warm"] else ("restarted" if update["restart"] else "warm")
            changed = "-" if not index else ("same" if probe_output == records[-2]["probe"] else "moved")
            print("fading: draw %d, slot %2d, %-9s start, %d extra levels%s, probe %s, wrong signs "
                  "of %d per layer: engine %s, combiner %s%s"
                  % (seed, index, start_kind, update.get("steps", 0), ", estimate kept" if kept else "",
                     changed, DECISIONS, " ".join("%3d" % e for e in engine_errors),
                     " ".join("%3d" % e for e in reference_errors),
                     "".join(", layer %d lost" % l for l in lost)))
    return records


def unchanged_probes(records):
    """Slots from slot 2 on whose probe output equals that of the slot before."""
    return [record["slot"] for previous, record in zip(records, records[1:])
            if record["slot"] >= PROBE_FROM and record["probe"] == previous["probe"]]


def add_strong_beam(case):
    """One beam 40 dB above the rest, so that most normalized diagonals are floored."""
    scene = Scene(case.rng, 2, 2, amplitude=12.0, snr_db=10.0, beams_of=[[3], [9]])
    case.follow(scene)
    scene.add_interferer(0, 1200.0)
    case.config(24, 0x03, 6, lambdas_for(scene, 2))
    case.set_shape(24, 0x03)
    first = case.slot + 1
    for slot in range(3):
        case.strobe()
        case.columns(scene, 2, 2)
        case.symbol(scene, DMRS, 288)
        case.symbol(scene, DATA, 100)
    return first


def add_single_samples(case):
    """DMRS and SRS runs that accumulate one sample each, in bursts and at the edges of a
    subband and of the range, then a slot whose weights are made from their covariance."""
    scene = Scene(case.rng, 2, 4, snr_db=20.0)
    case.follow(scene)
    case.drain(1)
    case.config(13, 0x0F, GAIN, lambdas_for(scene, 2))
    case.set_shape(13, 0x0F)
    start = copy.deepcopy(case.engine)
    first_event = len(case.events)
    probes = {}

    def sample(kind, k, tlast=False, probe=None):
        case.beat(kind, tlast, model.pack_beat(scene.sample(k // 144)))
        if probe:
            probes[probe] = len(case.events) - 1

    # Eight one-RE DMRS symbols behind the strobe. A run of two samples goes first, because a
    # length that overwrites an equal one in the engine's queue would go unseen.
    case.strobe()
    case.symbol(scene, DMRS, 4)
    for index in range(8):
        sample(DMRS, 0, True, "DMRS burst" if index == 7 else None)

    # Even REs each followed at once by a column of the block
    for j in range(8):
        sample(DMRS, 2 * j, False, "before a column" if j == 5 else None)
        case.beat(COLUMN, j == 7, model.pack_beat(scene.column(j // 4, j % 4)))
        if j < 7:
            sample(DMRS, 2 * j + 1)

    # Eight one-RE SRS symbols behind the column block, also after a run of two samples
    case.symbol(scene, SRS, 3)
    for index in range(8):
        sample(SRS, 0, True, "SRS burst" if index == 7 else None)

    # Comb over the range: DMRS at every even RE and a data RE at every odd one, so that RE 142
    # of subband 0 and RE 154, the last even RE of the range, each follow a data RE
    for k in range(156):
        probe = {100: "comb", 142: "RE 142", 154: "RE 154"}.get(k)
        sample(DATA if k % 2 else DMRS, k, k == 155, probe)
    assert case.engine.samples_current[:2] == [2 + 8 + 2 + 8 + 72 + 8, 6], \
        case.engine.samples_current[:2]

    # Weights from that covariance, applied in both subbands
    case.strobe()
    case.columns(scene, 2, 4)
    checked = len(case.engine.outputs)
    case.symbol(scene, DATA, 156)

    # Check that zeroing any probed sample changes the outputs of the last slot
    expected = case.engine.outputs[checked:]
    for name, index in probes.items():
        events = case.events[first_event:]
        kind, tlast = events[index - first_event][1:3]
        events[index - first_event] = ("beat", kind, tlast, 0)
        engine = model.run(events, engine=copy.deepcopy(start))
        assert engine.outputs[checked:] != expected, name


def add_returning_run(case):
    """A DMRS run whose sums of odd beam pairs rise past the 32-bit limit and come back to
    it, then a slot whose weights are made from that covariance. The run is saturated once,
    at its end. Sums saturated RE by RE would end 36 samples lower and change the outputs."""
    case.config(12, 0x01, GAIN, [0] * 12)
    case.set_shape(12, 0x01)
    case.strobe()
    level = [(2047, 2047)] * 16
    turned = [(2047, 2047) if b % 2 == 0 else (-2047, -2047) for b in range(16)]
    for symbol in range(5):
        for k in range(144):
            values = turned if symbol == 4 and k >= 72 else level
            case.beat(DMRS, k == 143, model.pack_beat(values))
    top = (1 << 31) - 1
    odd_pairs = [(i, j) for (i, j) in model.TRIANGLE if (i + j) % 2]
    assert all(case.engine.cov_current[0][i][j] == (top, 0) for (i, j) in odd_pairs)

    # Weights and data along the direction in which the two covariances differ
    start = copy.deepcopy(case.engine)
    first_event = len(case.events)
    checked = len(case.engine.outputs)
    case.strobe()
    case.beat(COLUMN, True, model.pack_beat([(300, 0) if b % 2 == 0 else (-300, 0) for b in range(16)]))
    for k in range(40):
        re = case.rng.choice((-1, 1)) * case.rng.randint(200, 1000)
        im = case.rng.choice((-1, 1)) * case.rng.randint(200, 1000)
        values = [(re, im) if b % 2 == 0 else (-re, -im) for b in range(16)]
        case.beat(DATA, k == 39, model.pack_beat(values))

    # Check that the sums saturated RE by RE give other outputs
    stepped = top - 36 * 2 * 2047 * 2047
    for (i, j) in odd_pairs:
        start.cov_current[0][i][j] = (stepped, 0)
    engine = model.run(case.events[first_event:], engine=start)
    assert engine.outputs[checked:] != case.engine.outputs[checked:]


def case_columns():
    case = Case("columns", 107)
    scene = Scene(case.rng, 2, 4, snr_db=15.0)
    case.follow(scene)
    lambdas = lambdas_for(scene, 2)

    # Columns before the first strobe meet no inverse estimate
    case.config(24, 0x0F, GAIN, lambdas)
    case.set_shape(24, 0x0F)
    case.columns(scene, 12, 8)
    case.symbol(scene, DATA, 20)
    case.strobe()
    case.columns(scene, 2, 4)
    case.symbol(scene, DMRS, 288)
    case.symbol(scene, DATA, 40)

    # One column missing, then one extra
    case.strobe()
    case.columns(scene, 2, 4, drop=5)
    case.symbol(scene, DATA, 288)
    case.strobe()
    case.columns(scene, 2, 4, extra=1)
    case.symbol(scene, DATA, 288)

    # A short block, then a good one with a data RE between subbands
    case.strobe()
    case.columns(scene, 1, 4)
    for l in range(4):
        case.beat(COLUMN, False, model.pack_beat(scene.column(0, l)))
    case.symbol(scene, DATA, 2, last=False)
    for l in range(4):
        case.beat(COLUMN, l == 3, model.pack_beat(scene.column(1, l)))
    case.symbol(scene, DATA, 288)

    # Then stationary users and users on a fading channel, each draw after a reset
    for seed, slots in STATIONARY_DRAWS:
        add_stationary_users(case, seed, slots)
    for seed, slots in FADING_DRAWS:
        records = add_fading_users(case, seed, slots)
        unchanged = unchanged_probes(records)
        assert not unchanged, "fading draw %d: probe output unchanged in slots %s" % (seed, unchanged)
    return case.write()


# Draws of 4 and 6 slots. An update that kept its stored estimate where U saturated, in place
# of scaling further, left the probe unchanged in slot 3 of draw 21 and slots 4 and 5 of draw
# 142. Draw 21 takes the next exponent in slot 3, and draw 142 takes 2 and 4 extra levels.
FADING_DRAWS = ((21, 4), (142, 6))


def case_config_switch():
    case = Case("config_switch", 108)
    scene = Scene(case.rng, 2, 8, snr_db=20.0)
    case.follow(scene)
    lambdas = lambdas_for(scene, 2)
    case.config(24, 0xFF, GAIN, lambdas)
    case.set_shape(24, 0xFF)
    case.strobe()
    case.columns(scene, 2, 8)
    case.symbol(scene, DMRS, 288)

    # New mask, gain and regularization while old REs are queued
    case.strobe()
    case.columns(scene, 2, 8)
    case.symbol(scene, DATA, 288)
    case.config(24, 0x0F, GAIN + 2, [v * 3 for v in lambdas])
    case.symbol(scene, DMRS, 288)
    case.symbol(scene, DATA, 288)
    case.strobe()
    case.set_shape(24, 0x0F)
    case.columns(scene, 2, 4)
    case.symbol(scene, DATA, 288)

    # A packet that straddles the strobe takes effect one slot later
    first, second = model.config_beats(0, 12, 0x3C, GAIN - 1, lambdas)
    case.beat(CONFIG, False, first)
    case.strobe()
    case.beat(CONFIG, True, second)
    case.columns(scene, 2, 4)
    case.symbol(scene, DATA, 288)
    case.strobe()
    case.set_shape(12, 0x3C)
    case.columns(scene, 1, 4)
    case.symbol(scene, DATA, 200)
    engine = case.write()
    assert engine.slot_config.prb_count == 12
    return engine


def case_corners():
    case = Case("corners", 109)
    scene = Scene(case.rng, 2, 4, snr_db=25.0, amplitude=700.0)
    case.follow(scene)

    # Data before the first strobe, with the reset configuration
    case.symbol(scene, DATA, 5)
    case.symbol(scene, SRS, 30)

    # Odd PRB count, sparse layer mask, SRS accumulation and a saturating gain
    lambdas = lambdas_for(scene, 2)
    case.config(13, 0xA5, 31, lambdas)
    case.set_shape(13, 0xA5)
    case.strobe()
    case.columns(scene, 2, 4)
    case.symbol(scene, SRS, 156)
    case.symbol(scene, DATA, 160)
    case.config(13, 0xA5, GAIN, lambdas, prb_start=7)
    case.strobe()
    case.columns(scene, 2, 4)
    case.symbol(scene, DATA, 156)

    # Layer mask of zero, with a column block
    case.config(13, 0x00, 10, lambdas, prb_start=7)
    case.strobe()
    case.columns(scene, 1, 3)
    case.symbol(scene, DATA, 50)

    # Full-scale DMRS until the covariance sums saturate, and the largest regularization
    full = Scene(case.rng, 1, 1, amplitude=4000.0, snr_db=40.0, beams_of=[[4.5]])
    case.config(12, 0x01, 0, [0xFFFFFFFF] + [0] * 11, prb_start=7)
    case.strobe()
    case.set_shape(12, 0x01)
    for _ in range(5):
        case.symbol(full, DMRS, 144)

    # Runs split by a data RE: the first saturates, the second turns the odd beams round
    saturated = case.engine.cov_current[0]
    for _ in range(4):
        for k in range(144):
            sign = -1 if k > 72 else 1
            values = [(2047, 2047) if b % 2 == 0 or sign > 0 else (-2047, -2047) for b in range(16)]
            case.beat(DATA if k == 72 else DMRS, k == 143, model.pack_beat(values))
    lowered = case.engine.cov_current[0]
    case.config(12, 0x01, 10, [0] * 12, prb_start=7)
    case.strobe()
    case.columns(full, 1, 1)
    case.symbol(full, DATA, 40)
    case.strobe()
    case.columns(full, 1, 1)
    case.symbol(full, DATA, 40)

    # Tiny estimates with the largest regularization: the largest apply shift
    tiny = Scene(case.rng, 1, 1, amplitude=1.5, snr_db=40.0, beams_of=[[2.5]])
    case.config(12, 0x01, 0, [0xFFFFFFFF] + [0] * 11, prb_start=8)
    case.strobe()
    case.columns(tiny, 1, 1)
    case.symbol(full, DATA, 40)

    # Weights whose largest part rounds up to 2048 and saturates
    case.config(12, 0xFF, 6, [scene.regularization()] + [0] * 11)
    case.strobe()
    case.set_shape(12, 0xFF)
    case.beat(5, False, 0)
    case.symbol(scene, DMRS, 144)
    case.strobe()
    case.beat(5, False, 0)
    # Every layer takes the same column, then a second block turns it by -j, so that each
    # layer saturates once in its real and once in its imaginary part
    column = saturating_columns(case.engine, scene, 0xFF)[0]
    saturated_parts = []
    for turned in (column, [(im, -re) for re, im in column]):
        for l in range(8):
            case.beat(COLUMN, l == 7, model.pack_beat(turned))
        wm = case.engine.weights[0][0]
        saturated_parts.append([[p for p in range(2) if any(w[p] == 2047 for w in wm[l])]
                                for l in range(8)])
        case.symbol(scene, DATA, 30)
    saturating_slot = case.slot

    # Small sums, then a slot without covariance whose regularization is taken without a shift
    quiet = Scene(case.rng, 1, 4, amplitude=1.8, snr_db=12.0)
    case.follow(quiet, 0.02)
    quiet_lambdas = lambdas_for(quiet, 1)
    case.config(12, 0x0F, 10, quiet_lambdas)
    for slot in range(4):
        case.strobe()
        case.set_shape(12, 0x0F)
        case.columns(quiet, 1, 4)
        if slot < 2:
            case.symbol(quiet, DMRS, 144)
        case.symbol(quiet, DATA, 40)
    quiet_slot = case.slot

    # A largest diagonal of 2040 at its bit length, which the load would take past 2047, so
    # that eA is one higher
    flat = model.pack_beat([(100, 100)] * 16)
    q, fraction = model.reciprocal(72)
    case.config(12, 0x0F, 6, [((2040 << 21) - 72 * 20000 * q) >> (fraction - 8)] + [0] * 11)
    case.strobe()
    case.columns(scene, 1, 4)
    for k in range(144):
        case.beat(DMRS, k == 143, flat)
    case.strobe()
    case.columns(scene, 1, 4)
    case.symbol(scene, DATA, 20)
    raised_slot = case.slot

    # Output sums that lie exactly half way, at a shift of 15
    probe = copy.deepcopy(case.engine)
    tie_lambdas = [1 << 20] + [0] * 11
    first, second = model.config_beats(0, 12, 0xFF, 0, tie_lambdas)
    for data in (first, second):
        probe.beat(CONFIG, data == second, data)
    probe.strobe()
    for l in range(8):
        probe.beat(COLUMN, l == 7, model.pack_beat(scene.column(0, l)))
    gain = -15 - probe.weights[0][1]
    assert 0 <= gain <= 31
    case.config(12, 0xFF, gain, tie_lambdas)
    case.strobe()
    case.set_shape(12, 0xFF)
    case.columns(scene, 1, 8)
    wm, e_w = case.engine.weights[0]
    assert -(e_w + gain) == 15
    for layer in range(8):
        for part in range(2):
            for odd in (False, True, False, True):
                values = tie_sample(case.rng, scene, wm[layer], part, 15, odd)
                case.beat(DATA, False, model.pack_beat(values))
    case.symbol(scene, DATA, 2)
    strong_slot = add_strong_beam(case)
    add_single_samples(case)
    add_returning_run(case)
    engine = case.write()

    for update in updates_of(engine, 2):
        assert not update["warm"]
    assert [u["e_p"] for u in updates_of(engine, quiet_slot)] == [0]
    assert [u["e_p"] for u in updates_of(engine, raised_slot)] == [22]
    for slot in (strong_slot + 1, strong_slot + 2):
        for update in updates_of(engine, slot):
            assert update["covariance"] and update["vanished"] >= 12, update

    # Sums saturated by the first run must come down by the second run alone
    top = (1 << 31) - 1
    assert any(saturated[i][j][0] == top and lowered[i][j][0] < top - (1 << 27)
               for (i, j) in model.TRIANGLE if (i + j) % 2)
    assert [w["e_w"] for w in engine.weight_log if w["slot"] == 7][0] <= -36
    for l in range(8):
        assert sorted(saturated_parts[0][l] + saturated_parts[1][l]) == [0, 1], saturated_parts
    return engine


def tie_sample(rng, scene, weights, part, shift, odd):
    """An RE whose sum for one layer and part is an exact tie at the shift."""
    modulus = 1 << (shift + 1)
    target = (3 if odd else 1) << (shift - 1)
    beams = [b for b in range(16) if weights[b][0] & 1]
    for _ in range(10000):
        values = list(scene.sample(0))
        beam = rng.choice(beams)
        real = sum(w[0] * v[0] - w[1] * v[1] for w, v in zip(weights, values))
        imag = sum(w[0] * v[1] + w[1] * v[0] for w, v in zip(weights, values))
        step = ((target - (imag if part else real)) * pow(weights[beam][0], -1, modulus)) % modulus
        old = values[beam][part]
        for new in (old + step, old + step - modulus):
            if -2048 <= new <= 2047:
                values[beam] = (values[beam][0], new) if part else (new, values[beam][1])
                real = sum(w[0] * v[0] - w[1] * v[1] for w, v in zip(weights, values))
                imag = sum(w[0] * v[1] + w[1] * v[0] for w, v in zip(weights, values))
                assert (imag if part else real) % modulus == target
                return values
    raise AssertionError("no tie found")


def weight_parts(columns, xm, active):
    parts = []
    for l in active:
        for b in range(16):
            re = sum(columns[l][i][0] * xm[i][b][0] + columns[l][i][1] * xm[i][b][1] for i in range(16))
            im = sum(columns[l][i][0] * xm[i][b][1] - columns[l][i][1] * xm[i][b][0] for i in range(16))
            parts.extend((re, im))
    return parts


def saturating_columns(engine, scene, layer_mask):
    """Columns of subband 0 whose largest weight part rounds up to 2048."""
    xm, _ = engine.inverse[0]
    active = [l for l in range(8) if (layer_mask >> l) & 1]
    columns = [[(v[0] // 8, v[1] // 8) for v in scene.column(0, l % scene.layers)] for l in range(8)]

    # Layer 0 looks along one beam, with a second entry for fine control
    beam = max(range(16), key=lambda b: xm[b][b][0])
    other = min((b for b in range(16) if b != beam and xm[b][beam][0] != 0),
                key=lambda b: abs(xm[b][beam][0]))
    diagonal = xm[beam][beam][0]
    fine = xm[other][beam][0]
    for coarse in range(2047, 300, -1):
        value = coarse * diagonal
        power = 1 << value.bit_length()
        target = power - (power >> 13)
        step = round((target - value) / fine)
        if abs(step) > 2047:
            continue
        columns[0] = [(0, 0)] * 16
        columns[0][beam] = (coarse, 0)
        columns[0][other] = (step, 0)
        parts = weight_parts(columns, xm, active)
        shift = max(0, model.bitlen(max(abs(x) for x in parts)) - 11)
        if any(model.rne_shift(x, shift) == 2048 for x in parts):
            return columns
    raise AssertionError("no saturating column found")


def add_gaps(case):
    scene = Scene(case.rng, 2, 8, snr_db=20.0)
    case.follow(scene)
    case.config(24, 0xFF, GAIN, lambdas_for(scene, 2))
    case.set_shape(24, 0xFF)
    case.strobe()
    case.columns(scene, 2, 8)
    case.symbol(scene, DMRS, 288)
    case.strobe()
    case.columns(scene, 2, 8)

    # Sweep the gap after short bursts across the apply time of an RE
    k = 0
    for burst in (1, 2, 3):
        for gap in range(0, 48):
            for _ in range(burst):
                k += 1
                case.beat(DATA, k == 288, model.pack_beat(scene.sample((k - 1) // 144)))
                if k == 288:
                    k = 0
            if gap:
                case.idle(gap)
    case.symbol(scene, DATA, 288 - k)

    # Beats that follow a queued entry closely, with a quiet array before
    case.config(12, 0xFF, GAIN, lambdas_for(scene, 1))
    case.set_shape(12, 0xFF)
    for gap in range(6):
        case.drain(100)
        case.strobe()
        case.symbol(scene, DATA, 1)
        case.drain(100)
        case.columns(scene, 1, 8)
        case.symbol(scene, DATA, 1)
        case.drain(100)
        scene.drift(0.3)
        beats = [model.pack_beat(scene.column(0, l)) for l in range(8)]
        for l, data in enumerate(beats):
            case.beat(COLUMN, l == 7, data)
        if gap:
            case.idle(gap)
        case.symbol(scene, DATA, 2)

    # Data REs straight behind the last column, while the column scale moves the weight exponent
    exponents = []
    for divisor in (8, 1, 32, 2):
        case.drain(100)
        for l in range(8):
            column = [(re // divisor, im // divisor) for re, im in scene.column(0, l)]
            case.beat(COLUMN, l == 7, model.pack_beat(column))
        exponents.append(case.engine.weights[0][1])
        case.symbol(scene, DATA, 3)
    assert all(a != b for a, b in zip(exponents, exponents[1:])), exponents


def case_slot_marks():
    case = Case("slot_marks", 111, no_flags=True)
    rng = case.rng
    scene = Scene(rng, 2, 4, snr_db=20.0)
    case.follow(scene)
    gain = GAIN
    lambdas = lambdas_for(scene, 2)

    def reserved(kind, tlast):
        return lambda: case.beat(kind, tlast, rng.getrandbits(384))

    # Strobe mode, where kind 5 is reserved like 6 and 7
    case.config(24, 0x0F, gain, lambdas)
    case.set_shape(24, 0x0F)
    case.strobe()
    case.symbol(scene, DMRS, 288, inserts={100: [reserved(5, True)], 201: [reserved(5, False)]})

    # The strobe that takes the packet starts the first slot in mark mode
    case.config(24, 0x0F, gain, lambdas, slot_marks=1)
    case.strobe()
    case.columns(scene, 2, 4)
    case.symbol(scene, DATA, 288, inserts={40: [reserved(6, True)], 150: [lambda: case.lone_strobe(gap=3)],
                                           220: [reserved(7, False)]})
    case.symbol(scene, DMRS, 288, inserts={73: [reserved(7, True)]})
    case.lone_strobe(gap=5)

    # A packet that straddles a mark takes effect one slot later
    first, second = model.config_beats(0, 24, 0x0F, gain + 1, lambdas, slot_marks=1)
    case.beat(CONFIG, False, first)
    case.mark(strobe=True)
    case.beat(CONFIG, True, second)
    assert case.engine.slot_config.out_gain == gain
    case.columns(scene, 2, 4)
    case.symbol(scene, DMRS, 288)
    case.symbol(scene, DATA, 288)

    # Output held off from an empty queue until after the boundary: the ring fills, the strobe
    # arrives while beats of the old slot wait at the input, and the mark follows them
    case.drain(1)
    case.stall(8000, strobe=True)
    case.symbol(scene, DATA, 288)
    case.symbol(scene, DATA, 40)
    case.mark()
    assert case.engine.slot_config.out_gain == gain + 1
    case.columns(scene, 2, 4)
    case.symbol(scene, DATA, 288)
    case.config(24, 0x0F, gain, lambdas)
    case.symbol(scene, DMRS, 288)

    # The first slot back in strobe mode starts at a mark, and kind 5 is reserved again
    case.mark(strobe=True)
    case.columns(scene, 2, 4)
    case.symbol(scene, DATA, 288, inserts={30: [reserved(5, True)], 160: [reserved(5, False)]})
    case.symbol(scene, DMRS, 288)
    case.beat(MARK, True, rng.getrandbits(384))
    case.strobe()
    case.columns(scene, 2, 4)
    case.symbol(scene, DATA, 288)
    engine = case.write()

    assert engine.slot == case.slot == 6, (engine.slot, case.slot)
    assert engine.slot_config.slot_marks == 0
    for slot in range(2, 7):
        assert all(u["covariance"] for u in updates_of(engine, slot)), slot
    return engine


def case_sample_count(limit_db=0.01):
    """One channel in every subband, and a pattern of 24 noisy samples repeated in every
    accumulated subband. Subband 11 of a 140-PRB slot holds 48 samples against 72, subbands 0
    to 3 hold 144 from a second, shorter symbol, and a later slot gathers 144 in one DMRS and
    one SRS symbol. R / N is then the same everywhere, so the same noiseless REs must come out
    the same."""

    def build(gain):
        case = Case("sample_count", 112, amplitude_limit_db=limit_db)
        scene = Scene(case.rng, 1, 2, snr_db=20.0)
        regularization = [scene.regularization()] * 12
        pattern = [model.pack_beat(scene.sample(0)) for _ in range(24)]
        noise = scene.noise_power
        scene.noise_power = 0.0
        common = [model.pack_beat(scene.sample(0)) for _ in range(96)]
        scene.noise_power = noise

        def pattern_symbol(kind, res):
            for k in range(res):
                case.beat(kind, k == res - 1, pattern[((k % 144) // 2) % 24])

        # One DMRS symbol over 140 PRBs, and a second over subbands 0 to 3, so that neighbouring
        # subbands hold different counts
        case.config(140, 0x03, gain, regularization)
        case.set_shape(140, 0x03)
        case.strobe()
        pattern_symbol(DMRS, 1680)
        pattern_symbol(DMRS, 576)

        # The same REs in subbands 0 and 11
        case.strobe()
        case.columns(scene, 12, 2)
        assert case.engine.samples_previous == [144] * 4 + [72] * 7 + [48]
        for k in range(1680):
            if 576 <= k < 672:
                case.beat(DATA, False, common[k - 576], group=1)
            elif k >= 1584:
                case.beat(DATA, k == 1679, common[k - 1584], group=2)
            else:
                case.beat(DATA, False, model.pack_beat(scene.sample(k // 144)))

        # Subband 0 alone, after one DMRS and one SRS symbol
        case.config(12, 0x03, gain, regularization)
        pattern_symbol(DMRS, 144)
        pattern_symbol(SRS, 144)
        case.strobe()
        case.set_shape(12, 0x03)
        case.columns(scene, 1, 2)
        for k, data in enumerate(common):
            case.beat(DATA, k == 95, data, group=3)
        return case, common

    # Set the output gain so that the largest output part lies near 2^13
    case, common = build(0)
    largest = 0.0
    for record in case.engine.weight_log:
        for data in common:
            y = model.unpack_beat(data)
            for l in range(2):
                re = sum(w[0] * v[0] - w[1] * v[1] for w, v in zip(record["wm"][l], y))
                im = sum(w[0] * v[1] + w[1] * v[0] for w, v in zip(record["wm"][l], y))
                largest = max(largest, abs(re) * 2.0 ** record["e_w"], abs(im) * 2.0 ** record["e_w"])
    gain = min(31, max(0, int(math.floor(math.log2((1 << 13) / largest)))))
    case, _ = build(gain)
    engine = case.write()

    # Report the model's own amplitudes, and hold the counts to the three cases
    groups = {}
    for output, word in zip([o for o in engine.outputs if o[0] != "reset"], case.words_of_data()):
        if word:
            values = model.unpack_output(output[0])
            groups.setdefault(word, []).append(math.sqrt(sum(re * re + im * im for re, im in values)))
    means = dict((g, sum(v) / len(v)) for g, v in groups.items())
    print("sample_count: gain %d, model amplitude of subband 11 %+.2f dB and of the extra SRS slot"
          " %+.2f dB against subband 4" % (gain, 20 * math.log10(means[2] / means[1]),
                                           20 * math.log10(means[3] / means[1])))
    assert engine.samples_previous[0] == 144
    return engine


def random_packet(rng, scene):
    prb = rng.choice((12, 24, 30, 36))
    mask = rng.choice((0xFF, 0xF0, 0x7E, 0x33, 0x81))
    return prb, mask, model.config_beats(0, prb, mask, GAIN,
                                         lambdas_for(scene, 3, rng.uniform(0.5, 3)))


def reserved_beat(case, rng, tlast):
    return lambda: case.beat(5 + rng.randint(0, 2), tlast, rng.getrandbits(384))


def lone_beat(case, scene, kind, tlast, subband=0):
    return lambda: case.beat(kind, tlast, model.pack_beat(scene.sample(subband)))


def spread(rng, low, high, steps):
    """Place each step before a random beat index from low to high."""
    inserts = {}
    for step in steps:
        inserts.setdefault(rng.randint(low, high), []).append(step)
    return inserts


def case_stress(name, seed):
    case = Case(name, seed, valid_percent=70, ready_percent=60)
    rng = case.rng
    scene = Scene(rng, 3, 8, snr_db=15.0)
    case.follow(scene)
    prb, mask = 36, 0xFF
    first, second = model.config_beats(0, prb, mask, GAIN, lambdas_for(scene, 3))
    case.raw_config([first, second])
    for slot in range(4):
        subbands = (prb + 11) // 12
        layers = model.popcount(mask)
        res = 12 * prb

        # Strobes without beats before the beat's own strobe
        for _ in range(rng.randint(1, 2) if slot == 1 else 0):
            case.lone_strobe(gap=rng.randint(1, 3))
        case.strobe()
        case.set_shape(prb, mask)

        # Fill the ring behind the update, then three strobes while the input is held off
        if slot == 3:
            case.columns(scene, subbands, layers)
            case.symbol(scene, DATA, max(res, 300))
            for _ in range(3):
                case.lone_strobe(gap=rng.randint(1, 3), held=True)

        # Reserved beats, data REs and a one-beat packet with tlast inside the block
        steps = [reserved_beat(case, rng, True), lone_beat(case, scene, DATA, True),
                 lambda: case.raw_config([first])]
        if slot == 0:
            steps.append(lone_beat(case, scene, DMRS, True))
        inserts = spread(rng, 1, subbands * layers - 1, steps)
        if slot == 2:
            case.columns(scene, subbands, layers, extra=3)
            case.columns(scene, subbands, layers, inserts=inserts)
        else:
            case.columns(scene, subbands, layers, inserts=inserts)

        # A DMRS symbol interrupted by a data RE and by reserved beats
        steps = [lone_beat(case, scene, DATA, rng.random() < 0.5, 0),
                 reserved_beat(case, rng, True), reserved_beat(case, rng, False)]
        case.symbol(scene, DMRS, res, inserts=spread(rng, 1, res - 1, steps))

        # Malformed beats: reserved kinds, long symbols, bad packets
        case.beat(5 + rng.randint(0, 2), True, rng.getrandbits(384))
        for _ in range(2):
            count = rng.randint(20, 90)
            for k in range(count):
                if rng.random() < 0.05:
                    case.beat(5 + rng.randint(0, 2), rng.random() < 0.5, rng.getrandbits(384))
                case.beat(DATA, k == count - 1, model.pack_beat(scene.sample(min(k // 144, 2))))
        case.symbol(scene, DATA, res + rng.randint(1, 30))
        case.symbol(scene, DMRS, res + rng.randint(1, 30),
                    inserts=spread(rng, 1, res - 1, [reserved_beat(case, rng, True)]))
        bad_first, bad_second = model.config_beats(0, rng.choice((0, 145, 200)), 0xFF, 3, [1] * 12)
        case.raw_config([bad_first, bad_second])
        case.raw_config([first])
        case.raw_config([first, second, second])
        case.raw_config([first, second, second, second, second])
        case.beat(CONFIG, False, first)
        lone_beat(case, scene, DATA, False)()
        case.raw_config([second, second, second])

        # A good packet with other beats between its two beats
        new_prb, new_mask, (first, second) = random_packet(rng, scene)
        case.beat(CONFIG, False, first)
        for step in (lone_beat(case, scene, DATA, True), reserved_beat(case, rng, True),
                     lone_beat(case, scene, DMRS, False), lone_beat(case, scene, SRS, True),
                     lone_beat(case, scene, DATA, False)):
            step()
        case.beat(CONFIG, True, second)
        case.symbol(scene, DATA, rng.randint(30, 120))

        # Leave a block open at the strobe
        if slot < 3:
            for j in range(rng.randint(1, subbands * layers - 1)):
                case.beat(COLUMN, False, model.pack_beat(scene.column(j // layers, j % layers)))
        prb, mask = new_prb, new_mask
    return case.write()


def main():
    only = sys.argv[1:]
    makers = [
        ("workload", case_workload),
        ("latency", case_latency),
        ("reset", case_reset),
        ("range", case_range),
        ("interferer", case_interferer),
        ("columns", case_columns),
        ("config_switch", case_config_switch),
        ("corners", case_corners),
        ("slot_marks", case_slot_marks),
        ("sample_count", case_sample_count),
        ("stress_a", lambda: case_stress("stress_a", 201)),
        ("stress_b", lambda: case_stress("stress_b", 202)),
    ]
    for name, maker in makers:
        if not only or name in only:
            maker()


if __name__ == "__main__":
    main()
