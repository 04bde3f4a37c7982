import copy

from inverse import invert

# SIZES
SLICES = 8
LOCAL_ANTENNAS = 8
ANTENNAS = SLICES * LOCAL_ANTENNAS
LAYERS = 4
GROUPS = 32
PRBS = 273
PRB_SUBCARRIERS = 12
SRS_BEATS = 1 + 2 * ANTENNAS
SLOTS = 256

# PACKET TYPES
CONFIG = 1
SYMBOL = 2
SRS = 3

# Gram and inverse elements in transfer order
PAIRS = [(row, col) for row in range(LAYERS) for col in range(row, LAYERS)]


class Unspecified(Exception):
    """Raised where the outcome is left open by the specification or depends on timing."""


# INTEGER FORMATS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_sample(sample):
    re, im = sample
    return (re & 0xFFFF) | (im & 0xFFFF) << 16


def unpack_beat(data):
    return unpack_sample(data & 0xFFFFFFFF), unpack_sample(data >> 32)


def pack_beat(low, high):
    return pack_sample(low) | pack_sample(high) << 32


# ARITHMETIC

def round_coefficient(x):
    return saturate((x + 8) >> 4, 12)


def channel_word(half0, half1):
    """Stored word of one antenna from its two SRS beats: four rounded (re, im) layer values."""
    samples = unpack_beat(half0) + unpack_beat(half1)
    return tuple((round_coefficient(re), round_coefficient(im)) for re, im in samples)


def partial_gram(words):
    elements = []
    for row, col in PAIRS:
        re = im = 0
        for word in words:
            row_re, row_im = word[row]
            col_re, col_im = word[col]
            re += row_re * col_re + row_im * col_im
            im += row_im * col_re - row_re * col_im
        elements.append((re >> 4, im >> 4))
    return elements


def gram(channel):
    partials = [partial_gram(channel[LOCAL_ANTENNAS * n:LOCAL_ANTENNAS * (n + 1)]) for n in range(SLICES)]
    return [(sum(p[e][0] for p in partials), sum(p[e][1] for p in partials)) for e in range(len(PAIRS))]


def full_inverse(mantissas):
    matrix = [[None] * LAYERS for _ in range(LAYERS)]
    for (row, col), (re, im) in zip(PAIRS, mantissas):
        matrix[row][col] = (re, im)
        if row != col:
            matrix[col][row] = (re, -im)
    return matrix


def weight_sums(word, matrix):
    """Exact sums S of one antenna's four layers, before the weight rounding."""
    sums = []
    for layer in range(LAYERS):
        re = im = 0
        for k in range(LAYERS):
            c_re, c_im = word[k]
            m_re, m_im = matrix[k][layer]
            re += c_re * m_re + c_im * m_im
            im += c_re * m_im - c_im * m_re
        sums.append((re, im))
    return sums


def round_weight(total):
    return saturate((total + (1 << 25)) >> 26, 12)


def antenna_weights(word, matrix):
    return tuple((round_weight(re), round_weight(im)) for re, im in weight_sums(word, matrix))


def form_weights(channel, lam):
    matrix = full_inverse(invert(gram(channel), lam))
    return [antenna_weights(word, matrix) for word in channel]


def precode_sum(weights, samples):
    """Exact sum P of one antenna, before the output conversion."""
    re = im = 0
    for (w_re, w_im), (x_re, x_im) in zip(weights, samples):
        re += w_re * x_re - w_im * x_im
        im += w_re * x_im + w_im * x_re
    return re, im


def convert(total):
    re, im = total
    return signed(re >> 11, 16), signed(im >> 11, 16)


def precode(weights, samples):
    """Antenna samples of one subcarrier; weights is None for a zero subcarrier."""
    if weights is None:
        return [(0, 0)] * ANTENNAS
    return [convert(precode_sum(row, samples)) for row in weights]


def antenna_beats(outputs):
    """Eight lists of four 64-bit antenna beats, one list per slice."""
    beats = []
    for n in range(SLICES):
        base = LOCAL_ANTENNAS * n
        beats.append([pack_beat(outputs[base + 2 * j], outputs[base + 2 * j + 1]) for j in range(4)])
    return beats


_weight_cache = {}


def weights_for(key):
    """Weights of a formed group; the key is (channel words of the group, lambda)."""
    if key is None:
        return None
    if key not in _weight_cache:
        channel, lam = key
        _weight_cache[key] = form_weights(list(channel), lam)
    return _weight_cache[key]


# PACKET ENCODING

def config_header(slot, count):
    return CONFIG | (slot % SLOTS) << 8 | (count & 0x3F) << 16


def config_group(first, last, lam):
    return (first & 0x1FF) | (last & 0x1FF) << 16 | (lam & 0xFFFF) << 32


def symbol_header(slot, count, start, first=0, number=0):
    return (SYMBOL | (slot % SLOTS) << 8 | (number & 0xF) << 16 | (first & 0x1FF) << 24
            | (count & 0x1FF) << 40 | int(bool(start)) << 56)


def srs_header(slot, group):
    return SRS | (slot % SLOTS) << 8 | (group & 0x1F) << 16


def with_last(beats):
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def config_packet(slot, groups):
    """groups: (first PRB, last PRB, lambda) of each group."""
    return with_last([config_header(slot, len(groups))] + [config_group(*group) for group in groups])


def symbol_packet(slot, subcarriers, start=False, number=0):
    """subcarriers: four (re, im) layer samples each, 12 per PRB."""
    assert len(subcarriers) % PRB_SUBCARRIERS == 0
    beats = [symbol_header(slot, len(subcarriers) // PRB_SUBCARRIERS, start, number=number)]
    for x in subcarriers:
        beats += [pack_beat(x[0], x[1]), pack_beat(x[2], x[3])]
    return with_last(beats)


def srs_packet(slot, group, coefficients):
    """coefficients: 64 antennas of four (re, im) 16-bit layer values."""
    beats = [srs_header(slot, group)]
    for x in coefficients:
        beats += [pack_beat(x[0], x[1]), pack_beat(x[2], x[3])]
    return with_last(beats)


# STATE MODEL

class WeightSet:
    def __init__(self):
        self.configured = False
        self.slot = None
        self.groups = []   # (first PRB, last PRB, lambda)
        self.formed = {}   # group -> weight key

    def ready(self, slot):
        return (self.configured and self.slot == slot
                and all(g in self.formed for g in range(len(self.groups))))

    def lookup(self, prb):
        if not self.configured:
            return None
        for g, (first, last, _) in enumerate(self.groups):
            if first <= prb <= last:
                return g
        return None


class Subcarrier:
    __slots__ = ("samples", "key", "first")

    def __init__(self, samples, key, first):
        self.samples = samples
        self.key = key
        self.first = first

    def identity(self):
        return self.samples, self.key, self.first

    def beats(self):
        return antenna_beats(precode(weights_for(self.key), self.samples))


class Precoder:
    """Packet-level model of the ingress, the slot rules, forming and precoding.

    Forming is not timed: groups whose SRS packet is complete wait in the queue
    until complete_forming() is called.
    """

    def __init__(self):
        self.channel = [[None] * ANTENNAS for _ in range(GROUPS)]
        self.errors = 0
        self.stale = 0
        self.jobs = 0
        # advanced by the caller at barriers and long waits; see _slot_start
        self.epoch = 0
        self.force_stale = False
        self.reset()

    def reset(self):
        # channel buffer contents survive a reset
        self.active = WeightSet()
        self.idle = WeightSet()
        self.queue = []
        self.finished = {}
        self.layer = None
        self.coef = None
        self.holding = None
        self.ended_srs_may_wait = False

    @property
    def waiting(self):
        return self.holding is not None

    def _error(self):
        self.errors += 1

    # LAYER STREAM

    def layer_beat(self, data, last):
        """Returns the Subcarrier precoded on this beat, if any."""
        state = self.layer
        if state is None:
            self._layer_header(data, last)
            return None
        if state["kind"] == "drop":
            if last:
                self.layer = None
            return None
        if state["kind"] == "config":
            self._config_beat(state, data, last)
            return None
        return self._symbol_beat(state, data, last)

    def _layer_header(self, data, last):
        kind = data & 0xF
        slot = (data >> 8) & 0xFF
        if kind == CONFIG:
            self._config_header(slot, (data >> 16) & 0x3F, last)
        elif kind == SYMBOL:
            self._symbol_header(slot, data, last)
        else:
            self._error()
            self.layer = None if last else {"kind": "drop"}

    def _config_header(self, slot, count, last):
        # A header-only SRS packet for a queued group may still wait for that group's job,
        # and a CONFIG header in that time would cancel it without its pulse.
        if self.ended_srs_may_wait:
            raise Unspecified("CONFIG header while an SRS header with last may wait for a forming job")
        self.idle = WeightSet()
        self.queue = []
        if self.coef is not None and self.coef["kind"] == "srs":
            # a cancelled packet gives no pulse, whatever its length
            self.coef = {"kind": "drop"}
        self._compare_holding()
        if count == 0 or count > GROUPS:
            self._error()
            self.layer = None if last else {"kind": "drop"}
        elif last:
            self._error()
            self.layer = None
        else:
            self.layer = {"kind": "config", "slot": slot, "count": count, "groups": []}

    def _config_beat(self, state, data, last):
        first = data & 0x1FF
        final = (data >> 16) & 0x1FF
        lam = (data >> 32) & 0xFFFF
        if first > final or final > PRBS - 1:
            self._error()
            self.layer = None if last else {"kind": "drop"}
            return
        state["groups"].append((first, final, lam))
        if len(state["groups"]) == state["count"]:
            if last:
                self.layer = None
                self.idle.configured = True
                self.idle.slot = state["slot"]
                self.idle.groups = state["groups"]
                self._compare_holding()
            else:
                self._error()
                self.layer = {"kind": "drop"}
        elif last:
            self._error()
            self.layer = None

    def _symbol_header(self, slot, data, last):
        first = (data >> 24) & 0x1FF
        count = (data >> 40) & 0x1FF
        start = (data >> 56) & 1
        if first != 0 or count == 0 or count > PRBS:
            self._error()
            self.layer = None if last else {"kind": "drop"}
            return
        if start:
            self._slot_start(slot)
        if last:
            self._error()
            self.layer = None
            return
        self.layer = {"kind": "symbol", "total": count * PRB_SUBCARRIERS, "index": 0, "beat0": None}

    def _slot_start(self, slot):
        if self.idle.ready(slot) and not self.force_stale:
            self._swap()
            return
        self.stale += 1
        if self.force_stale or not self.idle.configured or self.idle.slot != slot:
            return
        # A queued group is certainly unformed only if its SRS ended in this epoch or the one before
        certain = [g for g in range(len(self.idle.groups))
                   if g not in self.idle.formed
                   and (g not in self.queue or self.finished[g] >= self.epoch - 1)]
        if not certain:
            raise Unspecified("slot start outcome depends on the forming time")

    def _swap(self):
        assert not self.queue
        self.active = self.idle
        self.idle = WeightSet()
        self._compare_holding()

    def _symbol_beat(self, state, data, last):
        if state["beat0"] is None:
            if last:
                self._error()
                self.layer = None
            else:
                state["beat0"] = data
            return None
        index = state["index"]
        samples = unpack_beat(state["beat0"]) + unpack_beat(data)
        group = self.active.lookup(index // PRB_SUBCARRIERS)
        key = None if group is None else self.active.formed[group]
        output = Subcarrier(samples, key, index == 0)
        state["index"] = index + 1
        state["beat0"] = None
        final = state["index"] == state["total"]
        if last:
            if not final:
                self._error()
            self.layer = None
        elif final:
            self._error()
            self.layer = {"kind": "drop"}
        return output

    # COEFFICIENT STREAM

    def coef_beat(self, data, last):
        if self.holding is not None:
            raise RuntimeError("coefficient beat offered while a header waits")
        state = self.coef
        if state is None:
            if data & 0xF != SRS:
                self._error()
                self.coef = None if last else {"kind": "drop"}
                return
            self.holding = ((data >> 8) & 0xFF, (data >> 16) & 0x1F, last)
            self._compare_holding()
            return
        if state["kind"] == "drop":
            if last:
                self.coef = None
            return
        self._srs_beat(state, data, last)

    def _reference(self):
        if self.idle.configured:
            return self.idle.slot
        if self.active.configured:
            return self.active.slot
        return None

    def decide(self, slot, group):
        """Rule 2 for an SRS header: 'accept', 'wait' or 'drop'."""
        reference = self._reference()
        if reference is None:
            return "wait"
        distance = (slot - reference) % SLOTS
        if distance == 0 and self.idle.configured:
            return "accept" if group < len(self.idle.groups) else "drop"
        if 1 <= distance <= 127:
            return "wait"
        return "drop"

    def _compare_holding(self):
        if self.holding is None:
            return
        slot, group, last = self.holding
        decision = self.decide(slot, group)
        if decision == "wait":
            return
        self.holding = None
        if decision == "drop":
            self._error()
            self.coef = None if last else {"kind": "drop"}
            return
        self.idle.formed.pop(group, None)
        queued = group in self.queue
        if queued:
            self.queue.remove(group)
        if last:
            self._error()
            self.coef = None
            self.ended_srs_may_wait = self.ended_srs_may_wait or queued
        else:
            self.coef = {"kind": "srs", "group": group, "beat": 1, "half0": None}

    def _srs_beat(self, state, data, last):
        beat = state["beat"]
        if beat % 2:
            state["half0"] = data
        else:
            self.channel[state["group"]][beat // 2 - 1] = channel_word(state["half0"], data)
        complete = beat == SRS_BEATS - 1
        if last:
            self.coef = None
            if not complete:
                self._error()
            else:
                self.queue.append(state["group"])
                self.finished[state["group"]] = self.epoch
        elif complete:
            self._error()
            self.coef = {"kind": "drop"}
        else:
            state["beat"] = beat + 1

    # FORMING

    def complete_forming(self):
        """Every queued group of the idle set becomes formed."""
        for g in self.queue:
            channel = self.channel[g]
            assert None not in channel
            self.idle.formed[g] = (tuple(channel), self.idle.groups[g][2])
            self.jobs += 1
        self.queue = []
        self.ended_srs_may_wait = False

    def stale_copy(self):
        """Copy of the model in which a slot start never swaps, for probe repetitions."""
        other = copy.copy(self)
        other.layer = copy.deepcopy(self.layer)
        other.force_stale = True
        return other
