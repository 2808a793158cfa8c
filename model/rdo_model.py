import collections

CHANNELS = 4
TONES = 2
CONTEXTS = 32
TABLE_ENTRIES = 256
HISTOGRAM_BINS = 128
WINDOW_MIN = 16
WINDOW_MAX = 4096
LATE_MIN = 4
SHOT_QUEUE_DEPTH = 4
SHOTS_IN_CHANNEL = 2                    # armed and active

# OPCODES
REG_WRITE = 0x1
REG_READ = 0x2
TABLE_WRITE = 0x3
CENTROID_WRITE = 0x5
CENTROID_READ = 0x6
HIST_READ = 0x7
SHOT = 0x8
HIST_CLEAR = 0x9

# RESULT TYPES
DECISION = 0x1
ABORTED = 0x2
REJECTED = 0x3
READBACK = 0x4
DROPPED = 0x5

# REJECTION REASONS
QUEUE_FULL = 1
BAD_SHOT = 2
UNKNOWN_OPCODE = 3

# TONE REGISTERS
PHASE_INC = 0x00
TAIL_WEIGHT = 0x01
ALPHA = 0x02
SUM_SHIFT = 0x03
PROJ_SHIFT = 0x04
REGISTER_BITS = {PHASE_INC: 32, TAIL_WEIGHT: 10, ALPHA: 8, SUM_SHIFT: 5, PROJ_SHIFT: 5}

DITHER_RESET = 0x01
TIMESTAMP_MASK = 0xFFFFFFFF
FULL_MASK = (1 << 64) - 1


class ModelError(Exception):
    pass


# FIXED POINT

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def pack16(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def unpack16(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def negate16(value):
    return wrap(-value, 16)


# NCO AND MIXER

def nco_phase(index, increment):
    return (index * increment) & 0xFFFFFFFF


def fold(quadrant, cosine, sine):
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return negate16(sine), cosine
    if quadrant == 2:
        return negate16(cosine), negate16(sine)
    return sine, negate16(cosine)


def table_lookup(table, phase):
    quadrant = phase >> 30
    entry = (phase >> 22) & 0xFF
    word = table[entry]
    if word is None:
        raise ModelError("NCO table entry %d read before it was written" % entry)
    sine, cosine = unpack16(word)
    return fold(quadrant, cosine, sine)


def mix(sample, cosine, sine):
    if not -2048 <= sample <= 2047:
        raise ModelError("sample %d outside 12 bits" % sample)
    in_phase = (sample * cosine + 128) >> 8
    quadrature = (sample * sine + 128) >> 8
    assert wrap(in_phase, 20) == in_phase and wrap(quadrature, 20) == quadrature
    return in_phase, quadrature


# DECISION ARITHMETIC

def normalize(late, early, weight, shift):
    corrected = late + ((weight * early) >> 8)
    return sat16(corrected >> shift)


def projection(x, centroids):
    singlet_i, singlet_q, triplet_i, triplet_q = centroids
    normal_i = triplet_i - singlet_i
    normal_q = triplet_q - singlet_q
    sum_i = singlet_i + triplet_i
    sum_q = singlet_q + triplet_q
    offset = normal_i * sum_i + normal_q * sum_q
    return 2 * (normal_i * x[0] + normal_q * x[1]) - offset


def reported_projection(value, shift):
    return sat16(value >> shift)


def histogram_bin(reported):
    return (reported >> 9) + 64


def centroid_step(centroid, x, alpha, dither):
    return centroid + ((alpha * (x - centroid) + dither) >> 8)


def next_dither(dither):
    feedback = ((dither >> 7) ^ (dither >> 5) ^ (dither >> 4) ^ (dither >> 3)) & 1
    return ((dither << 1) & 0xFF) | feedback


def update_centroids(centroids, x, triplet, alpha, dither):
    singlet_i, singlet_q, triplet_i, triplet_q = centroids
    if triplet:
        triplet_i = centroid_step(triplet_i, x[0], alpha, dither)
        triplet_q = centroid_step(triplet_q, x[1], alpha, dither)
    else:
        singlet_i = centroid_step(singlet_i, x[0], alpha, dither)
        singlet_q = centroid_step(singlet_q, x[1], alpha, dither)
    return (singlet_i, singlet_q, triplet_i, triplet_q)


# RESULT WORDS

def decision_word(channel, tone, context, triplet, reported,
                  table_written=0, skipped=0, timestamp=0):
    return ((DECISION << 60) | (channel << 58) | (tone << 57) | (context << 52)
            | (int(triplet) << 51) | (table_written << 50) | (skipped << 49)
            | ((reported & 0xFFFF) << 32) | (timestamp & TIMESTAMP_MASK))


def aborted_word(channel, tone, context, windows_left, timestamp=0):
    return ((ABORTED << 60) | (channel << 58) | (tone << 57) | (context << 52)
            | ((windows_left & 0xFFFF) << 32) | (timestamp & TIMESTAMP_MASK))


def rejected_word(header, reason):
    channel = (header >> 26) & 3
    tone = (header >> 25) & 1
    return ((REJECTED << 60) | (channel << 58) | (tone << 57) | ((header & 0x1F) << 52)
            | (reason << 48) | header)


def readback_word(channel, tone, opcode, address, index, data):
    return ((READBACK << 60) | (channel << 58) | (tone << 57) | (opcode << 53)
            | ((address & 0xFF) << 40) | ((index & 0xFF) << 32) | (data & 0xFFFFFFFF))


def dropped_word(channel, count):
    return (DROPPED << 60) | (channel << 58) | min(count, 0xFFFFFFFF)


def word_mask(word):
    if word >> 60 in (DECISION, ABORTED):
        return FULL_MASK ^ TIMESTAMP_MASK
    return FULL_MASK


def stream_key(word):
    if word >> 60 in (DECISION, ABORTED):
        return ((word >> 58) & 3, (word >> 57) & 1)
    return "decoder"


# TONE

Shot = collections.namedtuple("Shot", "context window early repeat")


class Tone:
    def __init__(self, channel, index):
        self.channel = channel
        self.index = index
        self.registers = dict.fromkeys(REGISTER_BITS, 0)
        self.table = [None] * TABLE_ENTRIES
        self.centroids = [None] * CONTEXTS
        self.histogram = [None] * HISTOGRAM_BINS
        self.dither = DITHER_RESET
        self.pending = collections.deque()
        self.active = None
        self.words = []
        self.trace = []

    def shots_held(self):
        return len(self.pending) + (self.active is not None)

    def read_centroids(self, context):
        value = self.centroids[context]
        if value is None:
            raise ModelError("centroids of channel %d tone %d context %d read before written"
                             % (self.channel, self.index, context))
        return value

    # SHOT SEQUENCING

    def sample(self, frame, value):
        if self.active is None:
            if not (frame and self.pending):
                return
            shot = self.pending.popleft()
            self.active = {"shot": shot, "index": 0, "windows": 0, "count": 0,
                           "early": [0, 0], "late": [0, 0]}
        state = self.active
        shot = state["shot"]

        phase = nco_phase(state["index"], self.registers[PHASE_INC])
        cosine, sine = table_lookup(self.table, phase)
        in_phase, quadrature = mix(value, cosine, sine)
        part = state["early"] if state["count"] < shot.early else state["late"]
        part[0] = wrap(part[0] + in_phase, 32)
        part[1] = wrap(part[1] + quadrature, 32)
        state["index"] += 1
        state["count"] += 1
        if state["count"] < shot.window:
            return

        self.decide(shot.context, state["early"], state["late"])
        state["windows"] += 1
        state["count"] = 0
        state["early"] = [0, 0]
        state["late"] = [0, 0]
        if state["windows"] == shot.repeat:
            self.active = None

    def decide(self, context, early, late):
        weight = self.registers[TAIL_WEIGHT]
        shift = self.registers[SUM_SHIFT]
        x = (normalize(late[0], early[0], weight, shift),
             normalize(late[1], early[1], weight, shift))

        centroids = self.read_centroids(context)
        value = projection(x, centroids)
        triplet = value > 0
        reported = reported_projection(value, self.registers[PROJ_SHIFT])
        position = histogram_bin(reported)

        if self.histogram[position] is None:
            raise ModelError("histogram bin %d incremented before it was cleared" % position)
        self.histogram[position] = (self.histogram[position] + 1) & 0xFFFFFFFF

        self.centroids[context] = update_centroids(centroids, x, triplet,
                                                   self.registers[ALPHA], self.dither)
        self.dither = next_dither(self.dither)

        self.words.append(decision_word(self.channel, self.index, context, triplet, reported))
        self.trace.append({"context": context, "early": tuple(early), "late": tuple(late),
                           "x": x, "projection": value, "reported": reported,
                           "triplet": triplet, "bin": position})

    def lane_reset(self):
        """End the two shots held by the channel, each with one aborted word."""
        # A shot that waits for its frame bit is the active one and has run no window.
        ended = 0
        if self.active is not None:
            shot = self.active["shot"]
            self.words.append(aborted_word(self.channel, self.index, shot.context,
                                           shot.repeat - self.active["windows"]))
            self.active = None
            ended = 1
        while ended < SHOTS_IN_CHANNEL and self.pending:
            shot = self.pending.popleft()
            self.words.append(aborted_word(self.channel, self.index, shot.context, shot.repeat))
            ended += 1


# BLOCK

class Block:
    def __init__(self):
        self.tones = [[Tone(channel, tone) for tone in range(TONES)]
                      for channel in range(CHANNELS)]
        self.decoder_words = []

    def tone(self, header):
        return self.tones[(header >> 26) & 3][(header >> 25) & 1]

    # COMMAND DECODER

    def command(self, words):
        responses = []
        position = 0
        while position < len(words):
            header = words[position]
            position += 1
            length = payload_length(header)
            if position + length > len(words):
                raise ModelError("packet 0x%08x is cut short" % header)
            payload = words[position:position + length]
            position += length
            responses.extend(self.packet(header, payload))
        self.decoder_words.extend(responses)
        return responses

    def packet(self, header, payload):
        opcode = header >> 28
        tone = self.tone(header)
        channel = tone.channel

        if opcode == REG_WRITE:
            register = header & 0xFF
            if register in REGISTER_BITS:
                tone.registers[register] = payload[0] & ((1 << REGISTER_BITS[register]) - 1)
            return []

        if opcode == REG_READ:
            register = header & 0xFF
            value = tone.registers.get(register, 0)
            return [readback_word(channel, tone.index, opcode, register, 0, value)]

        if opcode == TABLE_WRITE:
            first = header & 0xFF
            for offset, word in enumerate(payload):
                tone.table[(first + offset) % TABLE_ENTRIES] = word & 0xFFFFFFFF
            return []

        if opcode == CENTROID_WRITE:
            singlet_i, singlet_q = unpack16(payload[0])
            triplet_i, triplet_q = unpack16(payload[1])
            tone.centroids[header & 0x1F] = (singlet_i, singlet_q, triplet_i, triplet_q)
            return []

        if opcode == CENTROID_READ:
            context = header & 0x1F
            singlet_i, singlet_q, triplet_i, triplet_q = tone.read_centroids(context)
            return [readback_word(channel, tone.index, opcode, context, 0,
                                  pack16(singlet_i, singlet_q)),
                    readback_word(channel, tone.index, opcode, context, 1,
                                  pack16(triplet_i, triplet_q))]

        if opcode == HIST_READ:
            first = header & 0x7F
            count = ((header >> 8) & 0x7F) + 1
            clear = (header >> 16) & 1
            words = []
            for index in range(count):
                position = (first + index) % HISTOGRAM_BINS
                value = tone.histogram[position]
                if value is None:
                    raise ModelError("histogram bin %d read before it was cleared" % position)
                words.append(readback_word(channel, tone.index, opcode, position, index, value))
                if clear:
                    tone.histogram[position] = 0
            return words

        if opcode == HIST_CLEAR:
            first = header & 0x7F
            count = ((header >> 8) & 0x7F) + 1
            for index in range(count):
                tone.histogram[(first + index) % HISTOGRAM_BINS] = 0
            return []

        if opcode == SHOT:
            early = (payload[0] >> 16) & 0x1FFF
            window = payload[0] & 0x1FFF
            repeat = payload[1] & 0xFFFF
            valid = (WINDOW_MIN <= window <= WINDOW_MAX and early <= window - LATE_MIN
                     and repeat >= 1)
            if not valid:
                return [rejected_word(header, BAD_SHOT)]
            if tone.shots_held() >= SHOT_QUEUE_DEPTH + SHOTS_IN_CHANNEL:
                return [rejected_word(header, QUEUE_FULL)]
            tone.pending.append(Shot(header & 0x1F, window, early, repeat))
            return []

        return [rejected_word(header, UNKNOWN_OPCODE)]

    # LANES

    def run(self, lanes, drain_limit=1 << 16):
        """Play lane words (bit 12 frame, bits 11:0 sample) and then zeros until no shot is active."""
        length = max((len(lane) for lane in lanes), default=0)
        for position in range(length + drain_limit):
            if position >= length and not any(tone.active for row in self.tones for tone in row):
                return
            for channel, lane in enumerate(lanes):
                word = lane[position] if position < len(lane) else 0
                frame = (word >> 12) & 1
                value = wrap(word, 12)
                for tone in self.tones[channel]:
                    tone.sample(frame, value)
        raise ModelError("a shot was still active after the drain limit")

    def lane_reset(self, channel):
        for tone in self.tones[channel]:
            tone.lane_reset()

    def streams(self):
        result = {"decoder": list(self.decoder_words)}
        for row in self.tones:
            for tone in row:
                result[(tone.channel, tone.index)] = list(tone.words)
        return result


def payload_length(header):
    opcode = header >> 28
    if opcode == REG_WRITE:
        return 1
    if opcode in (CENTROID_WRITE, SHOT):
        return 2
    if opcode == TABLE_WRITE:
        return ((header >> 8) & 0xFF) + 1
    return 0


# COMMAND WORDS

def header(opcode, channel, tone, operands=0):
    return (opcode << 28) | (channel << 26) | (tone << 25) | operands


def reg_write(channel, tone, register, value):
    return [header(REG_WRITE, channel, tone, register), value & 0xFFFFFFFF]


def reg_read(channel, tone, register):
    return [header(REG_READ, channel, tone, register)]


def table_write(channel, tone, first, words):
    assert 1 <= len(words) <= TABLE_ENTRIES
    return [header(TABLE_WRITE, channel, tone, ((len(words) - 1) << 8) | first)] + list(words)


def centroid_write(channel, tone, context, centroids):
    singlet_i, singlet_q, triplet_i, triplet_q = centroids
    return [header(CENTROID_WRITE, channel, tone, context),
            pack16(singlet_i, singlet_q), pack16(triplet_i, triplet_q)]


def centroid_read(channel, tone, context):
    return [header(CENTROID_READ, channel, tone, context)]


def hist_read(channel, tone, first=0, count=HISTOGRAM_BINS, clear=False):
    return [header(HIST_READ, channel, tone, (int(clear) << 16) | ((count - 1) << 8) | first)]


def hist_clear(channel, tone, first=0, count=HISTOGRAM_BINS):
    return [header(HIST_CLEAR, channel, tone, ((count - 1) << 8) | first)]


def shot(channel, tone, context, window, early, repeat):
    return [header(SHOT, channel, tone, context),
            ((early & 0x1FFF) << 16) | (window & 0x1FFF), repeat & 0xFFFF]


def lane_word(frame, sample):
    return (int(frame) << 12) | (sample & 0xFFF)
