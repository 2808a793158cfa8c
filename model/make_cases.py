import math
import os
import random
import sys

import rdo_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_cases.py"
LANE_PERIOD_PS = 8000
CORE_PERIOD_PS = 7143


# TABLES AND SIGNALS

def quarter_wave_table(scale=32767):
    words = []
    for entry in range(model.TABLE_ENTRIES):
        angle = (entry + 0.5) * math.pi / 512
        sine = math.floor(scale * math.sin(angle) + 0.5)
        cosine = math.floor(scale * math.cos(angle) + 0.5)
        words.append(model.pack16(sine, cosine))
    return words


SIGNAL_TABLE = quarter_wave_table()


def tone_value(increment, amplitude, offset, index):
    """One sample of a tone, in integer arithmetic so that the files regenerate exactly."""
    cosine, _ = model.table_lookup(SIGNAL_TABLE, (index * increment + offset) & 0xFFFFFFFF)
    return (amplitude * cosine) >> 15


def turns(fraction):
    return int(fraction * (1 << 32)) & 0xFFFFFFFF


def schedule(frames, shots):
    """Start of each shot: the first frame bit at or after the end of the tone's previous shot."""
    starts = []
    ready = 0
    for shot in shots:
        start = next((frame for frame in frames if frame >= ready), None)
        if start is None:
            raise ValueError("no frame bit for shot %s" % (shot,))
        starts.append(start)
        ready = start + shot.window * shot.repeat
    return starts


def window_sums(table, increment, samples, early):
    sums = {"early": [0, 0], "late": [0, 0]}
    for index, value in enumerate(samples):
        cosine, sine = model.table_lookup(table, model.nco_phase(index, increment))
        in_phase, quadrature = model.mix(value, cosine, sine)
        part = sums["early"] if index < early else sums["late"]
        part[0] += in_phase
        part[1] += quadrature
    return sums["early"], sums["late"]


def window_x(table, increment, samples, early, weight, shift):
    early_sums, late_sums = window_sums(table, increment, samples, early)
    return tuple(model.normalize(late_sums[axis], early_sums[axis], weight, shift)
                 for axis in range(2))


def corrected_peak(table, increment, samples, early, weight):
    early_sums, late_sums = window_sums(table, increment, samples, early)
    return max(abs(late_sums[axis] + ((weight * early_sums[axis]) >> 8)) for axis in range(2))


# TONE SETUP

class Readout:
    """Tone parameters of one readout: frequency, both states and the shots that use it."""

    def __init__(self, channel, tone, increment, weight, alpha, shots,
                 singlet=(500, 0.10), triplet=(650, 0.30), triplet_share=0.4,
                 table_packets=((0, 256),)):
        self.channel = channel
        self.tone = tone
        self.increment = increment
        self.weight = weight
        self.alpha = alpha
        self.shots = [model.Shot(*shot) for shot in shots]
        self.singlet = singlet
        self.triplet = triplet
        self.triplet_share = triplet_share
        # Tone 1 gets a smaller table scale, so that a table read from the wrong tone shows.
        self.table = quarter_wave_table(32767 if tone == 0 else 31000)
        self.table_packets = table_packets
        self.sum_shift = 0
        self.proj_shift = 0
        self.centroids = {}

    def state_value(self, triplet, index):
        amplitude, phase = self.triplet if triplet else self.singlet
        return tone_value(self.increment, amplitude, turns(phase), index)

    def templates(self, shot):
        return ([self.state_value(False, index) for index in range(shot.window)],
                [self.state_value(True, index) for index in range(shot.window)])

    def choose_scaling(self, target=12000, spread=6000, offset=0.06):
        """Pick SUM_SHIFT, the first centroids (template plus an offset) and PROJ_SHIFT."""
        peak = 1
        for shot in self.shots:
            for samples in self.templates(shot):
                peak = max(peak, corrected_peak(self.table, self.increment, samples,
                                                shot.early, self.weight))
        while (peak >> self.sum_shift) > target:
            self.sum_shift += 1

        largest = 1
        for shot in self.shots:
            if shot.context in self.centroids:
                continue
            singlet, triplet = (window_x(self.table, self.increment, samples, shot.early,
                                         self.weight, self.sum_shift)
                                for samples in self.templates(shot))
            moved = tuple(model.sat16(int(value * (1 + offset)) + 40)
                          for value in singlet + triplet)
            self.centroids[shot.context] = moved
            normal = (moved[2] - moved[0], moved[3] - moved[1])
            largest = max(largest, normal[0] ** 2 + normal[1] ** 2)
        while (largest >> self.proj_shift) > spread:
            self.proj_shift += 1

    def setup_words(self):
        words = []
        for first, count in self.table_packets:
            chunk = [self.table[(first + index) % model.TABLE_ENTRIES] for index in range(count)]
            words += model.table_write(self.channel, self.tone, first, chunk)
        words += model.reg_write(self.channel, self.tone, model.PHASE_INC, self.increment)
        words += model.reg_write(self.channel, self.tone, model.TAIL_WEIGHT, self.weight)
        words += model.reg_write(self.channel, self.tone, model.ALPHA, self.alpha)
        words += model.reg_write(self.channel, self.tone, model.SUM_SHIFT, self.sum_shift)
        words += model.reg_write(self.channel, self.tone, model.PROJ_SHIFT, self.proj_shift)
        for context, centroids in self.centroids.items():
            words += model.centroid_write(self.channel, self.tone, context, centroids)
        words += model.hist_clear(self.channel, self.tone)
        return words

    def shot_words(self, shot):
        return model.shot(self.channel, self.tone, shot.context, shot.window, shot.early,
                          shot.repeat)

    def readback_words(self):
        words = []
        for context in self.centroids:
            words += model.centroid_read(self.channel, self.tone, context)
        words += model.hist_read(self.channel, self.tone, clear=True)
        return words


# CASE FOLDER

class Case:
    def __init__(self, name, seed, period_ps=LANE_PERIOD_PS):
        self.name = name
        self.random = random.Random(seed)
        self.period_ps = period_ps
        self.readouts = []
        self.frames = [[] for _ in range(model.CHANNELS)]
        self.setup = []
        self.final = []
        self.lanes = None

    def add(self, readout):
        readout.choose_scaling()
        self.readouts.append(readout)
        return readout

    def periodic_frames(self, channel, first, period, length):
        self.frames[channel] = list(range(first, length, period))

    def build_lanes(self, noise=60, tail=16):
        """Sum each tone's readout and noise on its lane, with frame bits as planned."""
        ends = []
        plans = []
        for readout in self.readouts:
            starts = schedule(self.frames[readout.channel], readout.shots)
            plans.append((readout, starts))
            ends += [start + shot.window * shot.repeat for shot, start in zip(readout.shots, starts)]
        length = max(ends) + tail

        signal = [[0] * length for _ in range(model.CHANNELS)]
        for readout, starts in plans:
            lane = signal[readout.channel]
            for shot, start in zip(readout.shots, starts):
                for window in range(shot.repeat):
                    first = start + window * shot.window
                    triplet = self.random.random() < readout.triplet_share
                    decay = self.random.randrange(shot.window // 2, 3 * shot.window)
                    for offset in range(shot.window):
                        lane[first + offset] += readout.state_value(triplet and offset < decay,
                                                                    first + offset - start)

        used = {readout.channel for readout in self.readouts}
        self.lanes = []
        for channel in range(model.CHANNELS):
            if channel not in used:
                self.lanes.append([0] * length)
                continue
            frames = set(self.frames[channel])
            words = []
            for position, value in enumerate(signal[channel]):
                value += sum(self.random.randint(-noise, noise) for _ in range(4))
                value = max(-2048, min(2047, value))
                words.append(model.lane_word(position in frames, value))
            self.lanes.append(words)

    def write(self):
        block = model.Block()
        setup_responses = block.command(self.setup)
        block.run(self.lanes)
        for row in block.tones:
            for tone in row:
                if tone.pending or tone.active:
                    raise model.ModelError("%s: channel %d tone %d has shots left"
                                           % (self.name, tone.channel, tone.index))
        block.command(self.final)
        streams = block.streams()

        keys = ["decoder"] + [(channel, tone) for channel in range(model.CHANNELS)
                              for tone in range(model.TONES)]
        entries = []
        for key in keys:
            entries += streams[key]
        assert not any(word >> 60 == model.DROPPED for word in entries)

        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            if name.endswith(".hex"):
                os.remove(os.path.join(folder, name))
        title = "// %s: generated by %s, do not edit" % (self.name, COMMAND)
        write_hex(folder, "setup.hex", title, self.setup, 8)
        write_hex(folder, "final.hex", title, self.final, 8)
        for channel, lane in enumerate(self.lanes):
            write_hex(folder, "lane%d.hex" % channel, title, lane, 4)
        expected = []
        for word in entries:
            expected += [word, model.word_mask(word)]
        write_hex(folder, "expected.hex", title, expected, 16)
        counts = [len(entries), len(setup_responses), len(self.lanes[0]), self.period_ps,
                  len(self.setup), len(self.final)]
        write_hex(folder, "counts.hex", title, counts, 8)
        report(self, block, entries)


def write_hex(folder, name, title, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(title + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def report(case, block, entries):
    lines = ["%-18s %5d samples  %4d setup  %4d final  %5d expected" % (
        case.name, len(case.lanes[0]), len(case.setup), len(case.final), len(entries))]
    for row in block.tones:
        for tone in row:
            if not tone.trace:
                continue
            saturated = sum(1 for item in tone.trace
                            if any(value in (32767, -32768) for value in item["x"]))
            triplets = sum(item["triplet"] for item in tone.trace)
            bins = [item["bin"] for item in tone.trace]
            lines.append("    channel %d tone %d: %4d windows, %4d triplet, %4d saturated x,"
                         " bins %d..%d" % (tone.channel, tone.index, len(tone.trace), triplets,
                                           saturated, min(bins), max(bins)))
    print("\n".join(lines))


def exact_setup(case):
    for readout in case.readouts:
        case.setup += readout.setup_words()

    # At most four shots per tone here, so acceptance does not depend on the scheduler's timing.
    assert all(len(readout.shots) <= model.SHOT_QUEUE_DEPTH for readout in case.readouts)
    rounds = max(len(readout.shots) for readout in case.readouts)
    for index in range(rounds):
        for readout in case.readouts:
            if index < len(readout.shots):
                case.setup += readout.shot_words(readout.shots[index])

    for readout in case.readouts:
        case.final += readout.readback_words()


# RUNS

def workload():
    case = Case("workload", seed=1)
    plans = [
        (0, 0, 0x0A3D70A4, 384, 24, [(0, 16, 4, 40), (1, 24, 6, 30), (0, 16, 0, 40)],
         (520, 0.05), (640, 0.22), ((0, 256),)),
        (0, 1, 0x2D0E5604, 320, 40, [(0, 64, 16, 12), (1, 100, 20, 8), (0, 64, 16, 10)],
         (480, 0.60), (600, 0.75), ((0, 128), (128, 128))),
        (1, 0, 0x147AE148, 448, 16, [(2, 200, 50, 5), (3, 256, 64, 4), (2, 200, 40, 3)],
         (560, 0.35), (700, 0.48), ((200, 256),)),
        (1, 1, 0x3851EB85, 256, 12, [(7, 300, 100, 4), (8, 400, 96, 3)],
         (450, 0.90), (560, 0.02), ((192, 64), (128, 64), (64, 64), (0, 64))),
        (2, 0, 0x1EB851EC, 512, 32, [(0, 32, 8, 30), (1, 48, 12, 20), (0, 32, 8, 20)],
         (500, 0.15), (620, 0.30), ((0, 256),)),
        (2, 1, 0x051EB852, 300, 20, [(4, 128, 32, 8), (5, 160, 40, 6), (4, 128, 0, 4)],
         (540, 0.55), (680, 0.70), ((0, 256),)),
        (3, 0, 0x23D70A3D, 400, 64, [(10, 16, 12, 50), (11, 20, 8, 40), (10, 16, 12, 40)],
         (470, 0.40), (610, 0.55), ((0, 256),)),
        (3, 1, 0xC28F5C29, 280, 8, [(31, 256, 0, 4), (30, 320, 80, 3), (31, 256, 64, 2)],
         (530, 0.80), (660, 0.95), ((0, 256),)),
    ]
    for channel, tone, increment, weight, alpha, shots, singlet, triplet, packets in plans:
        case.add(Readout(channel, tone, increment, weight, alpha, shots, singlet, triplet,
                         table_packets=packets))

    # A smaller projection shift on one tone, so that Pr saturates now and then.
    case.readouts[0].proj_shift -= 3
    for channel, period in enumerate((41, 53, 67, 97)):
        case.periodic_frames(channel, 5 + channel, period, 4000)
    case.build_lanes()
    exact_setup(case)

    # Commands that are refused or read back, checked in order with the setup responses.
    odd = model.reg_write(2, 1, model.TAIL_WEIGHT, 0xFFFFF12C)
    case.setup += odd + model.reg_read(2, 1, model.TAIL_WEIGHT)
    case.setup += model.reg_write(2, 1, model.TAIL_WEIGHT, 300)
    case.setup += model.reg_write(1, 0, 0x07, 0x12345678) + model.reg_read(1, 0, 0x07)
    case.setup += model.reg_read(3, 1, 0xFF)
    case.setup += model.shot(2, 1, 6, 15, 0, 1)
    case.setup += model.shot(2, 1, 6, 4097, 0, 1)
    case.setup += model.shot(2, 1, 6, 64, 61, 1)
    case.setup += model.shot(2, 1, 6, 64, 60, 0)
    for opcode in (0x0, 0x4, 0xA, 0xF):
        case.setup += [model.header(opcode, opcode & 3, opcode & 1, 0x1FF_FFFF >> opcode)]
    for register in (model.PHASE_INC, model.TAIL_WEIGHT, model.ALPHA, model.SUM_SHIFT,
                     model.PROJ_SHIFT):
        case.setup += model.reg_read(3, 1, register)

    case.final += model.hist_read(0, 0, first=120, count=16)
    case.final += model.reg_read(0, 1, model.PHASE_INC)
    return case


def throughput():
    case = Case("throughput", seed=2, period_ps=CORE_PERIOD_PS)
    increments = (0x0A3D70A4, 0x2D0E5604, 0x147AE148, 0x3851EB85,
                  0x1EB851EC, 0x051EB852, 0x23D70A3D, 0xC28F5C29)
    for index, increment in enumerate(increments):
        channel, tone = divmod(index, 2)
        early = (0, 4, 8, 12)[index % 4]
        case.add(Readout(channel, tone, increment, 256 + 32 * index, 32 + 16 * index,
                         [(index, 16, early, 93)], (500, 0.1 * index), (640, 0.1 * index + 0.15)))
    for channel in range(model.CHANNELS):
        case.frames[channel] = [2]
    case.build_lanes()
    exact_setup(case)
    return case


def latency():
    case = Case("latency", seed=3)
    readout = case.add(Readout(0, 0, 0x147AE148, 256, 64,
                               [(0, 16, 4, 3), (0, 16, 4, 1), (1, 16, 0, 1),
                                (1, 16, 8, 2), (0, 16, 12, 1), (2, 16, 4, 1)]))
    case.periodic_frames(0, 3, 48, 400)
    case.build_lanes()
    case.setup += readout.setup_words()

    # The first two shots pass to the channel during the padding, so four more fill the queue.
    padding = model.reg_write(1, 0, model.PHASE_INC, 0) * 8
    for index, shot in enumerate(readout.shots):
        case.setup += readout.shot_words(shot)
        if index < 2:
            case.setup += padding
    case.setup += model.shot(0, 0, 3, 16, 4, 1)
    case.final += readout.readback_words()
    return case


def update_order():
    case = Case("update_order", seed=4)
    shots = [(5, 16, 4, 40), (5, 16, 4, 20), (6, 16, 0, 8), (5, 16, 4, 12)]
    first = case.add(Readout(1, 0, 0x1EB851EC, 256, 200, shots,
                             (500, 0.10), (560, 0.16), triplet_share=0.5))
    second = case.add(Readout(1, 1, 0x3851EB85, 384, 255,
                              [(9, 16, 8, 40), (9, 16, 8, 20), (2, 16, 12, 8), (9, 16, 8, 12)],
                              (520, 0.70), (600, 0.78), triplet_share=0.5))

    # Every shot starts at the sample right after the previous one ends.
    case.frames[1] = [4, 4 + 640, 4 + 960, 4 + 1088]
    case.build_lanes(noise=90)
    exact_setup(case)
    assert first.shots[1].context == first.shots[0].context
    assert second.shots[1].context == second.shots[0].context
    return case


def boundary_contention():
    case = Case("boundary_contention", seed=6, period_ps=CORE_PERIOD_PS)
    first_frame = 4

    # The other tone's windows end 5 samples after the long shot's, and each
    # of its shots changes context. Its fetch then asks for a boundary in the
    # cycle in which the long shot's update write does, and its own update
    # takes the next cycle, so the long shot's recompute waits two cycles.
    # The other tone wins the first of them only if its previous recompute
    # came before the long shot's. With the long shot on tone 0 that needs a
    # window ending 4 samples ahead of the long shot's.
    starts = {0: (0, 28, 53, 69, 85, 101), 1: (0, 37, 53, 69, 85, 101)}
    contexts = {0: (2, 2, 2, 3, 2, 3), 1: (2, 3, 2, 3, 2, 3)}
    increments = (0x0A3D70A4, 0x2D0E5604, 0x147AE148, 0x3851EB85,
                  0x1EB851EC, 0x051EB852, 0x23D70A3D, 0xC28F5C29)
    others = []
    for channel in range(model.CHANNELS):
        victim = channel % 2
        other = 1 - victim
        early = (0, 4, 8, 12)[channel]
        long_shot = case.add(Readout(channel, victim, increments[2 * channel + victim],
                                     256 + 48 * channel, 255 - 8 * channel,
                                     [(1, 16, early, 10)], (500, 0.12 * channel),
                                     (620, 0.12 * channel + 0.2), triplet_share=0.5))
        shots = [(context, 16, 12 - early, 1) for context in contexts[victim]]
        others.append(case.add(Readout(channel, other, increments[2 * channel + other],
                                       320, 96, shots, (480, 0.5), (600, 0.62))))
        case.frames[channel] = [first_frame + start for start in starts[victim]]
        case.setup += long_shot.setup_words() + others[-1].setup_words()
        case.final += long_shot.readback_words() + others[-1].readback_words()
    case.build_lanes(noise=90)

    # Six shots per tone fit when the first two have moved into the channel,
    # which the padding gives them time for.
    for readout in case.readouts[0::2]:
        case.setup += readout.shot_words(readout.shots[0])
    for index in range(6):
        for readout in others:
            case.setup += readout.shot_words(readout.shots[index])
        if index < 2:
            for readout in others:
                case.setup += model.reg_write(readout.channel, readout.tone, model.ALPHA,
                                              readout.alpha) * 2
    return case


def r1_full_scale():
    case = Case("r1_full_scale", seed=5)
    length = 8210

    # Channel 0: period 8 square wave at full scale, in phase with tone 0 at its first shot.
    square = [2047 if (position % 8) in (6, 7, 0, 1) else -2048 for position in range(length)]
    frames = {0, 4099}
    lane0 = [model.lane_word(position in frames, value) for position, value in enumerate(square)]

    # Channel 1: +2047/-2048 alternating, shots at even and odd offsets.
    alternating = [2047 if position % 2 == 0 else -2048 for position in range(length)]
    frames = {0, 4097}
    lane1 = [model.lane_word(position in frames, value)
             for position, value in enumerate(alternating)]

    # Channel 2: period 16 square wave, shots at offsets 5 and 6.
    slow = [2047 if (position % 16) < 8 else -2048 for position in range(length)]
    frames = {5, 4102}
    lane2 = [model.lane_word(position in frames, value) for position, value in enumerate(slow)]
    case.lanes = [lane0, lane1, lane2, [0] * length]

    tones = [
        (0, 0, 1 << 29, 256, 0, 16, 8, [(0, 4096, 0, 1), (1, 4096, 4092, 1)]),
        (0, 1, 1 << 29, 1023, 128, 15, 20, [(0, 4096, 2048, 2)]),
        (1, 0, 1 << 31, 1023, 255, 18, 31, [(0, 4096, 4092, 1), (1, 4096, 1000, 1)]),
        (1, 1, (1 << 31) + (1 << 20), 512, 64, 14, 0, [(3, 4096, 3000, 2)]),
        (2, 0, 1 << 28, 300, 200, 13, 16, [(0, 4096, 100, 1), (1, 4096, 3500, 1)]),
        (2, 1, 3 << 28, 700, 30, 16, 12, [(2, 4096, 4092, 2)]),
    ]
    centroid_sets = [(-20000, 3000, 20000, -3000), (1000, -1000, 30000, 30000),
                     (-32768, -32768, 32767, 32767), (0, 0, 100, -100),
                     (12000, -9000, -15000, 9000), (-300, 200, 5000, 7000)]
    for plan, centroids in zip(tones, centroid_sets):
        channel, tone, increment, weight, alpha, sum_shift, proj_shift, shots = plan
        readout = Readout(channel, tone, increment, weight, alpha, shots)
        readout.sum_shift = sum_shift
        readout.proj_shift = proj_shift
        readout.centroids = {shot[0]: centroids for shot in shots}
        case.readouts.append(readout)
    exact_setup(case)
    return case


CASE_BUILDERS = [
    workload,
    throughput,
    latency,
    update_order,
    r1_full_scale,
    boundary_contention,
]


def main(names):
    for builder in CASE_BUILDERS:
        case = builder()
        if names and case.name not in names:
            continue
        case.write()


if __name__ == "__main__":
    main(sys.argv[1:])
