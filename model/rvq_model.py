from dataclasses import dataclass

import numpy as np

ELEMENTS = 128
SUBVECTORS = 16
SUBVECTOR_ELEMENTS = 8
STAGES = 4
BEAMS = 4
CODEWORDS = 256
INVALID_ERROR = (1 << 20) - 1
BEATS_PER_VECTOR = 8
BEATS_PER_RESULT = 3

TYPE_KEY = 0
TYPE_VALUE = 1
TYPE_CODEBOOK = 2
TYPE_SWAP = 3

SET_A = 0
SET_B = 1


class UndefinedCodebook(Exception):
    pass


# front end

def bf16_fields(word):
    sign = (word >> 15) & 1
    exponent = (word >> 7) & 0xFF
    fraction = word & 0x7F
    return sign, exponent, fraction


def counts_as_zero(exponent):
    return exponent == 0 or exponent == 255


def fixed_point(elements):
    fields = [bf16_fields(int(word)) for word in elements]
    exponents = [exponent for _, exponent, _ in fields if not counts_as_zero(exponent)]
    largest = max(exponents, default=0)
    values = []
    for sign, exponent, fraction in fields:
        if counts_as_zero(exponent):
            values.append(0)
            continue
        magnitude = (16 * (128 + fraction)) >> (largest - exponent)
        values.append(-magnitude if sign else magnitude)
    return values, largest


def hadamard_signs():
    index = np.arange(ELEMENTS)
    overlap = index[:, None] & index[None, :]
    parity = np.zeros_like(overlap)
    for bit in range(7):
        parity ^= (overlap >> bit) & 1
    return 1 - 2 * parity


HADAMARD = hadamard_signs()


def rotate(values):
    return [int(value) for value in HADAMARD @ np.array(values, dtype=np.int64)]


def scale_bf16(peak, largest):
    if peak == 0:
        return 0
    leading = peak.bit_length() - 1
    exponent = largest - 138 + leading + 127
    if leading <= 7:
        fraction = (peak << (7 - leading)) % 128
    else:
        fraction = (peak >> (leading - 7)) % 128
    if exponent <= 0:
        return 0
    if exponent >= 255:
        return 0x7F7F
    return (exponent << 7) | fraction


def round_int8(rotated, peak):
    if peak == 0:
        return [0] * len(rotated)
    reciprocal = (127 << 24) // peak
    quantized = []
    for value in rotated:
        magnitude = min(127, (abs(value) * reciprocal + (1 << 23)) >> 24)
        quantized.append(magnitude if value >= 0 else -magnitude)
    return quantized


@dataclass
class FrontEndResult:
    fixed: list
    largest: int
    rotated: list
    peak: int
    scale: int
    quantized: list

    def subvector(self, index):
        start = SUBVECTOR_ELEMENTS * index
        return np.array(self.quantized[start:start + SUBVECTOR_ELEMENTS], dtype=np.int64)


def front_end(elements):
    if len(elements) != ELEMENTS:
        raise ValueError("a vector has 128 elements")
    fixed, largest = fixed_point(elements)
    rotated = rotate(fixed)
    peak = max(abs(value) for value in rotated)
    scale = scale_bf16(peak, largest)
    quantized = round_int8(rotated, peak)
    return FrontEndResult(fixed, largest, rotated, peak, scale, quantized)


# stage search

@dataclass(frozen=True)
class Beam:
    residual: tuple
    error: int
    path: int

    @property
    def valid(self):
        return self.error != INVALID_ERROR


def first_beams(subvector):
    residual = tuple(int(value) for value in subvector)
    beams = [Beam(residual, 0, 0)]
    for _ in range(BEAMS - 1):
        beams.append(Beam((0,) * SUBVECTOR_ELEMENTS, INVALID_ERROR, 0))
    return beams


def distances(beams, codebook):
    residuals = np.array([beam.residual for beam in beams], dtype=np.int64)
    difference = residuals[:, None, :] - np.asarray(codebook, dtype=np.int64)[None, :, :]
    return (difference * difference).sum(axis=2)


TIE_ORDERS = ("specification", "beam_before_odd", "new_wins", "high_beam_first")


def order_keys(distance, order):
    beam = np.arange(distance.shape[0])[:, None]
    code = np.arange(CODEWORDS)[None, :]
    pair = code >> 1
    odd = code & 1
    if order == "specification":
        tie = (code << 2) | beam
    elif order == "beam_before_odd":
        tie = (pair << 3) | (beam << 1) | odd
    elif order == "new_wins":
        tie = ((127 - pair) << 3) | (odd << 2) | beam
    elif order == "high_beam_first":
        tie = (code << 2) | (3 - beam)
    else:
        raise ValueError("unknown tie order " + order)
    return (distance << 10) | tie


def ranked_candidates(beams, codebook, order="specification"):
    distance = distances(beams, codebook)
    keys = order_keys(distance, order)
    ranked = []
    for position in np.argsort(keys, axis=None, kind="stable"):
        beam, code = np.unravel_index(position, distance.shape)
        if beams[beam].valid:
            ranked.append((int(distance[beam, code]), int(code), int(beam)))
    return ranked


def stage_search(beams, codebook, order="specification"):
    codebook = np.asarray(codebook, dtype=np.int64)
    distance = distances(beams, codebook)
    keys = order_keys(distance, order)
    for beam_index, beam in enumerate(beams):
        if not beam.valid:
            keys[beam_index, :] = np.iinfo(np.int64).max
    flat = np.argpartition(keys, BEAMS - 1, axis=None)[:BEAMS]
    flat = flat[np.argsort(keys.flat[flat], kind="stable")]
    chosen = []
    for position in flat:
        beam_index, code = np.unravel_index(position, distance.shape)
        if not beams[beam_index].valid:
            raise ValueError("fewer than four valid candidates")
        parent = beams[beam_index]
        difference = np.array(parent.residual, dtype=np.int64) - codebook[code]
        residual = tuple(int(value) for value in np.clip(difference, -128, 127))
        path = ((parent.path << 8) & 0xFFFFFFFF) | int(code)
        chosen.append(Beam(residual, int(distance[beam_index, code]), path))
    return chosen


def encode_subvector(subvector, codebooks, order="specification"):
    beams = first_beams(subvector)
    history = []
    for stage in range(STAGES):
        beams = stage_search(beams, codebooks[stage], order)
        history.append(beams)
    return beams[0].path, history


# packer

def pack_result(paths, scale, kv):
    beats = []
    for half in range(2):
        word = 0
        for position in range(8):
            word |= (paths[8 * half + position] & 0xFFFFFFFF) << (32 * position)
        beats.append(word)
    beats.append((scale & 0xFFFF) | ((kv & 1) << 16))
    return beats


def path_codes(path):
    return [(path >> shift) & 0xFF for shift in (24, 16, 8, 0)]


# beat formats

def user_field(beat_type, kv=0, stage=0, index=0):
    return (beat_type & 7) | ((kv & 1) << 3) | ((stage & 3) << 4) | ((index & 63) << 6)


def vector_beats(elements):
    beats = []
    for beat in range(BEATS_PER_VECTOR):
        word = 0
        for position in range(16):
            word |= (int(elements[16 * beat + position]) & 0xFFFF) << (16 * position)
        beats.append(word)
    return beats


def beats_to_elements(beats):
    elements = []
    for word in beats:
        for position in range(16):
            elements.append((word >> (16 * position)) & 0xFFFF)
    return elements


def codebook_beat(codewords):
    word = 0
    for slot, codeword in enumerate(codewords):
        for element, value in enumerate(codeword):
            word |= (int(value) & 0xFF) << (64 * slot + 8 * element)
    return word


def beat_codewords(word):
    codewords = []
    for slot in range(4):
        codeword = []
        for element in range(SUBVECTOR_ELEMENTS):
            byte = (word >> (64 * slot + 8 * element)) & 0xFF
            codeword.append(byte - 256 if byte >= 128 else byte)
        codewords.append(codeword)
    return codewords


# unit

@dataclass
class VectorResult:
    kv: int
    codebook_set: int
    front: FrontEndResult
    paths: list
    beats: list


class RvqUnit:
    def __init__(self):
        self.words = np.zeros((2, 2, STAGES, CODEWORDS, SUBVECTOR_ELEMENTS), dtype=np.int64)
        self.defined = np.zeros((2, 2, STAGES, CODEWORDS), dtype=bool)
        self.pending = np.zeros_like(self.defined)
        self.covered = np.zeros_like(self.defined)
        self.reset()

    # Reset leaves the SRAMs alone but can cut writes still in flight. A write has
    # surely landed once a vector accepted after it has returned its result.
    def reset(self):
        self.active_set = SET_A
        self.defined &= ~self.pending
        self.pending[:] = False
        self.covered[:] = False
        self.packet = []
        self.discarding = False

    def drained(self):
        self.pending &= ~self.covered
        self.covered[:] = False

    @property
    def standby_set(self):
        return 1 - self.active_set

    def accept(self, user, last, data):
        beat_type = user & 7
        if beat_type == TYPE_CODEBOOK:
            self.write_codebook(user, data)
            return None
        if beat_type == TYPE_SWAP:
            self.active_set = self.standby_set
            return None
        if beat_type > TYPE_SWAP:
            return None
        return self.vector_beat(beat_type, last, data)

    def write_codebook(self, user, data):
        kv = (user >> 3) & 1
        stage = (user >> 4) & 3
        index = (user >> 6) & 63
        for slot, codeword in enumerate(beat_codewords(data)):
            self.words[self.standby_set, kv, stage, 4 * index + slot] = codeword
            self.defined[self.standby_set, kv, stage, 4 * index + slot] = True
            self.pending[self.standby_set, kv, stage, 4 * index + slot] = True
            self.covered[self.standby_set, kv, stage, 4 * index + slot] = False

    def vector_beat(self, beat_type, last, data):
        if self.discarding:
            if last:
                self.discarding = False
            return None
        self.packet.append(data)
        if last:
            beats = self.packet
            self.packet = []
            if len(beats) == BEATS_PER_VECTOR:
                return self.encode(beats, beat_type)
            return None
        if len(self.packet) == BEATS_PER_VECTOR:
            self.packet = []
            self.discarding = True
        return None

    def codebooks(self, codebook_set, kv):
        if not self.defined[codebook_set, kv].all():
            raise UndefinedCodebook("set %d half %d is not fully loaded" % (codebook_set, kv))
        return self.words[codebook_set, kv].copy()

    def encode(self, beats, kv):
        codebook_set = self.active_set
        codebooks = self.codebooks(codebook_set, kv)
        self.covered |= self.pending
        front = front_end(beats_to_elements(beats))
        paths = []
        for index in range(SUBVECTORS):
            path, _ = encode_subvector(front.subvector(index), codebooks)
            paths.append(path)
        return VectorResult(kv, codebook_set, front, paths, pack_result(paths, front.scale, kv))
