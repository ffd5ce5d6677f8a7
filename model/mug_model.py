from model import mug_arith as arith

STATIONS = 8
TONES = 64
USERS = 4

HEADER_MARK = 0xA

OPCODE_EVALUATE = 1
OPCODE_READOUT = 2

STATUS_OK = 0
STATUS_UNKNOWN_OPCODE = 1
STATUS_DUPLICATE = 2
STATUS_EMPTY = 3


def station_vectors(station, tone_words):
    vectors = []
    for tone, word in enumerate(tone_words):
        elements = arith.reconstruct(word)
        weight = arith.tone_angles(word)["weight"]
        vectors.append(arith.vector_word(elements, weight, tone, station))
    return vectors


def group_tone_snrs(user_vectors):
    """Per-tone SNRs of a group, Q8.8.

    user_vectors holds one list of 64 vector words per user. The result has
    four SNRs a tone, and the entries of users beyond the group size are
    those of the unit padding.
    """
    snrs = []
    for tone in range(TONES):
        elements = []
        weights = []
        for vectors in user_vectors:
            user_elements, weight = arith.unpack_vector(vectors[tone])
            elements.append(user_elements)
            weights.append(weight)
        diagonal, off = arith.gram_tone(elements, weights)
        words = arith.gram_words(diagonal, off)
        snrs.append(arith.invert_tone(*arith.unpack_gram(words)))
    return snrs


def group_results(user_vectors):
    """(mean, minimum) of each of the four users, zero beyond the group size."""
    tone_snrs = group_tone_snrs(user_vectors)
    results = []
    for user in range(USERS):
        if user >= len(user_vectors):
            results.append((0, 0))
            continue
        results.append(arith.reduce_user([snrs[user] for snrs in tone_snrs]))
    return results


def encode_command(opcode, tag, stations, reserved=0, unused_entries=()):
    """Command word, with unused_entries in the station fields beyond the size."""
    assert 1 <= len(stations) <= USERS
    word = (opcode & 3) << 30
    word |= (tag & 0xFF) << 22
    word |= (len(stations) - 1) << 20
    word |= (reserved & 0xFF) << 12
    fields = list(stations) + list(unused_entries)
    for user, station in enumerate(fields[:USERS]):
        word |= (station & 7) << (3 * user)
    return word


def decode_command(word):
    opcode = (word >> 30) & 3
    tag = (word >> 22) & 0xFF
    size = ((word >> 20) & 3) + 1
    stations = [(word >> (3 * user)) & 7 for user in range(size)]
    return opcode, tag, size, stations


def header_beat(word, status):
    beat = (word >> 22) & 0xFF
    beat |= ((word >> 30) & 3) << 8
    beat |= ((word >> 20) & 3) << 10
    beat |= (status & 0xF) << 12
    beat |= (word & 0xFFF) << 16
    return beat


def result_beats(word, status, results=None):
    if results is None:
        results = [(0, 0)] * USERS
    pairs = []
    for first in (0, 2):
        beat = 0
        for position, (mean, minimum) in enumerate(results[first:first + 2]):
            beat |= (mean & 0xFFFF) << (32 * position)
            beat |= (minimum & 0xFFFF) << (32 * position + 16)
        pairs.append(beat)
    return [header_beat(word, status)] + pairs


def is_header(beat):
    return beat >> 60 == HEADER_MARK and (beat >> 3) & ((1 << 57) - 1) == 0


class Mug:
    """Command-level behaviour of the block, without timing."""

    def __init__(self):
        self.tone_words = [None] * STATIONS
        self.vectors = [None] * STATIONS
        self.header_errors = 0
        self.rejected = 0
        self.groups = 0
        self._station = None
        self._pending = []

    def report(self, station, tone_words):
        assert len(tone_words) == TONES
        self.tone_words[station] = list(tone_words)
        self.vectors[station] = station_vectors(station, tone_words)

    def ingest(self, beat):
        """One feedback beat. A report takes effect with its last tone beat."""
        if self._station is None:
            if is_header(beat):
                self._station = beat & 7
                self._pending = []
            else:
                self.header_errors = min(self.header_errors + 1, 0xFFFF)
            return
        self._pending.append(beat)
        if len(self._pending) == TONES:
            self.report(self._station, self._pending)
            self._station = None

    def status(self, word):
        opcode, _, _, stations = decode_command(word)
        if opcode not in (OPCODE_EVALUATE, OPCODE_READOUT):
            return STATUS_UNKNOWN_OPCODE
        if len(set(stations)) != len(stations):
            return STATUS_DUPLICATE
        if any(self.vectors[station] is None for station in stations):
            return STATUS_EMPTY
        return STATUS_OK

    def command(self, word):
        """Returns the three result beats and the readout's vector beats."""
        status = self.status(word)
        opcode, _, _, stations = decode_command(word)
        if status != STATUS_OK:
            self.rejected = min(self.rejected + 1, 0xFFFF)
            return result_beats(word, status), []
        if opcode == OPCODE_READOUT:
            return result_beats(word, status), self.readout(stations)
        self.groups = (self.groups + 1) & 0xFFFFFFFF
        user_vectors = [self.vectors[station] for station in stations]
        return result_beats(word, status, group_results(user_vectors)), []

    def readout(self, stations):
        beats = []
        for tone in range(TONES):
            for station in stations:
                beats.append(self.vectors[station][tone])
        return beats
