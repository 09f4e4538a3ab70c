import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rvq_model import (  # noqa: E402
    CODEWORDS,
    SET_A,
    SET_B,
    STAGES,
    SUBVECTORS,
    TIE_ORDERS,
    TYPE_CODEBOOK,
    TYPE_KEY,
    TYPE_SWAP,
    TYPE_VALUE,
    RvqUnit,
    codebook_beat,
    encode_subvector,
    front_end,
    path_codes,
    user_field,
    vector_beats,
)

OP_END = 0
OP_BEAT = 1
OP_IDLE = 2
OP_DRAIN = 3
OP_RESET = 4
OP_JUNK = 5
OP_READY = 6
OP_WAIT_OUTPUT = 7
OP_HEADER = 8
OP_MEASURE = 9
OP_LATENCY = 10

READY_ON = 0
READY_OFF = 1
READY_RANDOM = 2

MINIMUM_RESET = 8
STIMULUS_DEPTH = 8192
RESULT_DEPTH = 1024
RESULT_CYCLES = 2400
DRAIN_CYCLES = 4000


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.unit = RvqUnit()
        self.records = []
        self.expected = []
        self.results = []
        self.budget = 6000
        self.quiet = 300

    def record(self, op, arg=0, user=0, last=0, data=0, release=0):
        value = data | (user << 256) | (last << 268) | (release << 269) | (op << 272) | (arg << 280)
        self.records.append(value)

    def random_word(self):
        return int.from_bytes(self.rng.bytes(32), "little")

    def spare_bits(self):
        return int(self.rng.integers(0, 512)) << 3

    # beats

    def send(self, user, last, data, gap=0):
        result = self.unit.accept(user, last, data)
        release = 0
        if result is not None:
            release = 1
            self.results.append(result)
            self.expected.extend(result.beats)
            self.budget += RESULT_CYCLES
        self.record(OP_BEAT, gap, user, last, data, release)
        self.budget += gap + 8
        return result

    def vector_beat(self, beat_type, last, data, gap=0):
        return self.send(beat_type | self.spare_bits(), last, data, gap)

    def vector(self, elements, kv, gaps=None, types=None, between=None):
        result = None
        for index, word in enumerate(vector_beats(elements)):
            beat_type = kv if types is None else types[index]
            gap = 0 if gaps is None else gaps[index]
            result = self.vector_beat(beat_type, int(index == 7), word, gap)
            if between is not None and index in between:
                between[index]()
        return result

    def codebook(self, kv, stage, index, codewords, gap=0):
        codewords = np.asarray(codewords, dtype=np.int64)
        if codewords.min() < -128 or codewords.max() > 127:
            raise ValueError("codeword element outside INT8")
        user = user_field(TYPE_CODEBOOK, kv, stage, index)
        last = int(self.rng.integers(0, 2))
        self.send(user, last, codebook_beat(codewords), gap)

    def swap(self, gap=0):
        last = int(self.rng.integers(0, 2))
        self.send(TYPE_SWAP | self.spare_bits(), last, self.random_word(), gap)

    def reserved(self, beat_type, last=None, gap=0):
        if last is None:
            last = int(self.rng.integers(0, 2))
        self.send(beat_type | self.spare_bits(), last, self.random_word(), gap)

    def load(self, books, kv, stages=range(STAGES), shuffle=False, rewrites=0):
        order = [(stage, index) for stage in stages for index in range(CODEWORDS // 4)]
        if shuffle:
            order = [order[position] for position in self.rng.permutation(len(order))]
        rewritten = set()
        if rewrites:
            rewritten = {order[position] for position in self.rng.choice(len(order), rewrites, replace=False)}
        for stage, index in order:
            if (stage, index) in rewritten:
                garbage = self.rng.integers(-128, 128, (4, 8))
                self.codebook(kv, stage, index, garbage)
            self.codebook(kv, stage, index, books[stage][4 * index:4 * index + 4])

    def load_set(self, books_by_half, shuffle=False, rewrites=0):
        for kv in sorted(books_by_half):
            self.load(books_by_half[kv], kv, shuffle=shuffle, rewrites=rewrites)

    # control

    def idle(self, cycles):
        self.record(OP_IDLE, cycles)
        self.budget += cycles

    def drain(self):
        self.record(OP_DRAIN)
        self.unit.drained()
        self.budget += DRAIN_CYCLES

    def reset(self, length=MINIMUM_RESET, junk=()):
        if length < MINIMUM_RESET:
            raise ValueError("reset shorter than its minimum")
        self.unit.reset()
        self.record(OP_RESET, length)
        for user, last, data in junk:
            self.record(OP_JUNK, 0, user, last, data)
        self.budget += length + 20

    def ready(self, mode, threshold=0, hold=0):
        self.record(OP_READY, mode | (threshold << 8) | (hold << 16))
        self.budget += hold

    def wait_output(self, remaining, waiting=False):
        self.record(OP_WAIT_OUTPUT, remaining | (int(waiting) << 16))
        self.budget += DRAIN_CYCLES

    def measure(self, skip):
        self.record(OP_MEASURE, skip)

    def expect_latency(self, count):
        self.record(OP_LATENCY, count)

    def finish(self):
        self.drain()
        self.record(OP_END, self.quiet)
        self.budget = (self.budget + self.quiet) * 3 // 2
        header = OP_HEADER << 272 | (self.budget << 280)
        self.records.insert(0, header)

    def write(self, directory):
        if len(self.records) > STIMULUS_DEPTH or len(self.results) > RESULT_DEPTH:
            raise ValueError("%s does not fit the testbench's memories" % self.name)
        stimulus = "".join("%080x\n" % value for value in self.records)
        expected = []
        for position, beat in enumerate(self.expected):
            last = int(position % 3 == 2)
            expected.append("%065x\n" % (beat | (last << 256)))
        (directory / (self.name + ".stim.hex")).write_text(stimulus)
        (directory / (self.name + ".out.hex")).write_text("".join(expected))


# vectors

def to_bf16(values):
    return [int(word) for word in (np.asarray(values, dtype=np.float32).view(np.uint32) >> 16)]


def random_elements(rng):
    values = rng.standard_normal(128) * np.exp(rng.uniform(-4.0, 4.0))
    outliers = rng.choice(128, 4, replace=False)
    values[outliers] *= rng.uniform(4.0, 20.0)
    return to_bf16(values)


def corner_vectors(rng):
    vectors = []
    vectors.append([0] * 128)
    signed_zero = [0x8000 if index % 3 == 0 else 0 for index in range(128)]
    signed_zero[17] = 0x3F80
    vectors.append(signed_zero)
    special = random_elements(rng)
    for index, word in zip((3, 40, 77, 101, 126), (0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81)):
        special[index] = word
    vectors.append(special)
    subnormal = [int(rng.integers(1, 128)) | (int(rng.integers(0, 2)) << 15) for _ in range(128)]
    subnormal[64] = 0x0080
    vectors.append(subnormal)
    vectors.append([0x7F7F] * 128)
    largest = [0x7F7F | (0x8000 if index & 1 else 0) for index in range(128)]
    vectors.append(largest)
    shifted = []
    for index in range(128):
        exponent = 140 - (index % 16)
        shifted.append((int(index & 1) << 15) | (exponent << 7) | int(rng.integers(0, 128)))
    vectors.append(shifted)
    tiny = [(1 << 7) | int(rng.integers(0, 128)) | (int(rng.integers(0, 2)) << 15) for _ in range(128)]
    vectors.append(tiny)
    return vectors


# codebooks

def far_codebooks(rng):
    magnitude = rng.integers(64, 128, (STAGES, CODEWORDS, 8))
    sign = rng.choice((-1, 1), (STAGES, CODEWORDS, 8))
    return (magnitude * sign).astype(np.int64)


def trained_codebooks(rng, vectors):
    samples = []
    for elements in vectors:
        front = front_end(elements)
        samples.extend(front.subvector(index) for index in range(SUBVECTORS))
    residual = np.array(samples, dtype=np.int64)
    books = np.zeros((STAGES, CODEWORDS, 8), dtype=np.int64)
    for stage in range(STAGES):
        chosen = rng.choice(len(residual), CODEWORDS, replace=len(residual) < CODEWORDS)
        noise = rng.integers(-2, 3, (CODEWORDS, 8))
        books[stage] = np.clip(residual[chosen] + noise, -128, 127)
        difference = residual[:, None, :] - books[stage][None, :, :]
        nearest = (difference * difference).sum(axis=2).argmin(axis=1)
        residual = np.clip(residual - books[stage][nearest], -128, 127)
    return books


def trained_pair(rng, count=48):
    key_pool = [random_elements(rng) for _ in range(count)]
    value_pool = [random_elements(rng) for _ in range(count)]
    return {TYPE_KEY: trained_codebooks(rng, key_pool), TYPE_VALUE: trained_codebooks(rng, value_pool)}


class CodeAllocator:
    def __init__(self, rng):
        self.rng = rng
        self.free = [set(range(CODEWORDS)) for _ in range(STAGES)]

    def take(self, stage, low=0, high=CODEWORDS):
        choices = sorted(code for code in self.free[stage] if low <= code < high)
        code = int(choices[int(self.rng.integers(0, len(choices)))])
        self.free[stage].discard(code)
        return code

    def take_pair(self, stage):
        pairs = sorted(code // 2 for code in self.free[stage] if code % 2 == 0 and code + 1 in self.free[stage])
        pair = int(pairs[int(self.rng.integers(0, len(pairs)))])
        self.free[stage] -= {2 * pair, 2 * pair + 1}
        return pair

    def path(self, low=0, high=CODEWORDS):
        return [self.take(stage, low, high) for stage in range(STAGES)]


def plant(destinations, subvector, rng, magnitudes=(24, 8, 3)):
    residual = np.array(subvector, dtype=np.int64)
    for stage, (book, index) in enumerate(destinations):
        if stage < STAGES - 1:
            bound = magnitudes[stage]
            low = np.maximum(-bound, residual - 127)
            high = np.minimum(bound, residual + 128)
            following = rng.integers(low, high + 1)
        else:
            following = np.zeros(8, dtype=np.int64)
        book[index] = residual - following
        residual = following


def place(book, codeword, allocator, level):
    same = np.flatnonzero((book == codeword).all(axis=1))
    if len(same):
        return int(same[0])
    code = allocator.take(level, 6, 248)
    book[code] = codeword
    return code


def plant_saturation(books, subvector, allocator, rng, stage, negative, element, rank=0):
    # One residual element leaves level `stage` one step past the INT8 range, and the
    # next level holds the saturated value and its neighbour, so a wrong clamp takes
    # the neighbour. That step costs at least 129 squared, so the book must hold no
    # other codeword near the planted residuals. In the first stage, `rank` closer
    # decoys put the saturated beam in that place of the handoff.
    residual = np.array(subvector, dtype=np.int64)
    sign = -1 if negative else 1
    if stage == 0 and sign * residual[element] < (2 if negative else 1):
        return None
    codes = []
    for level in range(STAGES):
        following = np.zeros(8, dtype=np.int64)
        if level < stage:
            following = bounded_residual(rng, residual, 3)
        if level == stage - 1:
            following[element] = 60 * sign
            if not -128 <= residual[element] - following[element] <= 127:
                return None
        if level == stage:
            following[element] = -128 if negative else 127
            for _ in range(rank if stage == 0 else 0):
                place(books[level], residual - bounded_residual(rng, residual, 3), allocator, level)
        codeword = residual - following
        if level == stage:
            codeword[element] = residual[element] - 129 * sign
        if level == stage + 1:
            neighbour = codeword.copy()
            neighbour[element] -= sign
            place(books[level], neighbour, allocator, level)
        codes.append(place(books[level], codeword, allocator, level))
        residual = following
    return codes


def plant_path(books, subvector, codes, rng):
    plant([(books[stage], codes[stage]) for stage in range(STAGES)], subvector, rng)


def check_path(result, subvector, codes, label):
    found = path_codes(result.paths[subvector])
    if found != list(codes):
        raise AssertionError("%s: subvector %d took %s, planted %s" % (label, subvector, found, list(codes)))


# runs

def run_workload():
    case = Case("workload", 101)
    rng = case.rng
    books = {SET_B: trained_pair(rng), SET_A: trained_pair(rng)}
    case.reset()
    case.load_set(books[SET_B])
    case.swap()
    case.load_set(books[SET_A])
    case.idle(64)
    case.expect_latency(1)
    case.measure(2)

    # the sets alternate vector by vector, so every SRAM macro of a stage is read half the time
    results = []
    for number in range(24):
        if number:
            case.swap()
        results.append(case.vector(random_elements(rng), int(rng.integers(0, 2))))
    case.finish()
    if [result.codebook_set for result in results] != [SET_B, SET_A] * 12:
        raise AssertionError("workload: the vectors do not alternate between the sets")
    return case


def run_kv_swap():
    case = Case("kv_swap", 202)
    rng = case.rng
    books = {(codebook_set, kv): far_codebooks(rng) for codebook_set in (SET_A, SET_B) for kv in (TYPE_KEY, TYPE_VALUE)}
    plan = [(SET_B, TYPE_KEY), (SET_B, TYPE_VALUE), (SET_A, TYPE_KEY), (SET_A, TYPE_VALUE),
            (SET_B, TYPE_KEY), (SET_B, TYPE_VALUE), (SET_A, TYPE_KEY), (SET_A, TYPE_VALUE)]
    allocators = {key: CodeAllocator(rng) for key in books}
    vectors = []
    plants = []
    for number, (codebook_set, kv) in enumerate(plan):
        elements = random_elements(rng)
        front = front_end(elements)
        vectors.append(elements)
        target = books[(codebook_set, kv)]
        allocator = allocators[(codebook_set, kv)]
        low = allocator.path(0, 6)
        high = allocator.path(248, 256)
        middle = allocator.path(6, 248)
        plant_path(target, front.subvector(0), low, rng)
        plant_path(target, front.subvector(15), high, rng)
        plant_path(target, front.subvector(8), middle, rng)
        plants.append(((0, low), (15, high), (8, middle)))
    case.reset()
    case.load_set({kv: books[(SET_B, kv)] for kv in (TYPE_KEY, TYPE_VALUE)})
    case.swap()
    case.load_set({kv: books[(SET_A, kv)] for kv in (TYPE_KEY, TYPE_VALUE)})
    results = []
    for number, (codebook_set, kv) in enumerate(plan):
        if number in (2, 6):
            case.swap()
        if number == 4:
            case.drain()
            case.swap()
        results.append(case.vector(vectors[number], kv))
    case.finish()
    for number, result in enumerate(results):
        for subvector, codes in plants[number]:
            check_path(result, subvector, codes, "kv_swap vector %d" % number)
    return case


def run_gap_boundary():
    case = Case("gap_boundary", 303)
    rng = case.rng
    books = trained_pair(rng)
    corners = corner_vectors(rng)
    case.reset()
    case.load_set(books)
    case.swap()
    case.vector(random_elements(rng), TYPE_KEY)
    case.drain()
    case.vector(corners[0], TYPE_VALUE)
    case.drain()
    case.vector(corners[1], TYPE_KEY)
    case.vector(corners[2], TYPE_VALUE)
    case.idle(500)
    case.vector(corners[3], TYPE_KEY)
    case.vector(corners[4], TYPE_VALUE)
    case.vector(corners[5], TYPE_KEY)
    case.idle(1500)
    case.vector(corners[6], TYPE_VALUE)
    case.vector(corners[7], TYPE_VALUE)
    case.drain()
    case.vector(random_elements(rng), TYPE_KEY)
    case.idle(140)
    case.vector(random_elements(rng), TYPE_VALUE)
    case.drain()
    case.vector(random_elements(rng), TYPE_KEY, gaps=[0] + [3] * 7)
    case.drain()
    case.vector(random_elements(rng), TYPE_VALUE, gaps=[5, 6, 3, 9, 4, 3, 7, 3])
    case.finish()
    return case


def run_config_in_vector():
    case = Case("config_in_vector", 404)
    rng = case.rng
    stage = STAGES - 1
    count = 9
    vectors = [random_elements(rng) for _ in range(count)]
    fronts = [front_end(elements) for elements in vectors]
    sets = [SET_B if number % 2 == 0 else SET_A for number in range(count)]
    books = {SET_A: far_codebooks(rng), SET_B: far_codebooks(rng)}
    beat_index = [None] + [int(index) for index in rng.choice(np.arange(1, 63), count - 1, replace=False)]
    written = [None] * count
    free = {codebook_set: [list(rng.permutation(np.arange(0, 256))) for _ in range(STAGES)] for codebook_set in books}
    reserved = {4 * index + slot for index in beat_index[1:] for slot in range(4)}

    def take(codebook_set, level):
        while True:
            code = int(free[codebook_set][level].pop())
            if level != stage or code not in reserved:
                return code

    plants = []
    for number in range(1, count):
        index = beat_index[number]
        older = number - 1
        codes = [take(sets[older], level) for level in range(stage)] + [4 * index]
        plant_path(books[sets[older]], fronts[older].subvector(15), codes, rng)
        plants.append((older, 15, codes))
        codewords = far_codebooks(rng)[0][:4].copy()
        if number + 1 < count:
            newer = number + 1
            codes = [take(sets[newer], level) for level in range(stage)] + [4 * index + 1]
            destinations = [(books[sets[newer]][level], codes[level]) for level in range(stage)]
            destinations.append((codewords, 1))
            plant(destinations, fronts[newer].subvector(0), rng)
            plants.append((newer, 0, codes))
        written[number] = codewords
    case.reset()
    case.load(books[SET_B], TYPE_KEY)
    case.swap()
    case.load(books[SET_A], TYPE_KEY)
    results = [case.vector(vectors[0], TYPE_KEY)]
    for number in range(1, count - 1):
        split = number - 1

        def configure(number=number):
            case.swap()
            case.codebook(TYPE_KEY, stage, beat_index[number], written[number])

        results.append(case.vector(vectors[number], TYPE_KEY, between={split: configure}))
    case.swap()
    results.append(case.vector(vectors[count - 1], TYPE_KEY))
    case.finish()
    for number, result in enumerate(results):
        if result.codebook_set != sets[number]:
            raise AssertionError("config_in_vector: vector %d used the wrong set" % number)
    for number, subvector, codes in plants:
        check_path(results[number], subvector, codes, "config_in_vector vector %d" % number)
    return case


def coverage_codes(slot, stage):
    return 8 * slot + ((slot + 3 * stage) % 8)


def run_codebook_load():
    case = Case("codebook_load", 505)
    rng = case.rng
    books = {(codebook_set, kv): far_codebooks(rng) for codebook_set in (SET_A, SET_B) for kv in (TYPE_KEY, TYPE_VALUE)}
    order = [(SET_B, TYPE_KEY), (SET_B, TYPE_VALUE), (SET_B, TYPE_KEY), (SET_B, TYPE_VALUE),
             (SET_A, TYPE_VALUE), (SET_A, TYPE_KEY), (SET_A, TYPE_VALUE), (SET_A, TYPE_KEY)]
    vectors = []
    plants = []
    used = {}
    for codebook_set, kv in order:
        elements = random_elements(rng)
        front = front_end(elements)
        vectors.append(elements)
        first = used.get((codebook_set, kv), 0)
        used[(codebook_set, kv)] = first + SUBVECTORS
        planted = []
        for subvector in range(SUBVECTORS):
            slot = first + subvector
            codes = [coverage_codes(slot, stage) for stage in range(STAGES)]
            plant_path(books[(codebook_set, kv)], front.subvector(subvector), codes, rng)
            planted.append((subvector, codes))
        plants.append(planted)
    case.reset()
    case.load_set({kv: books[(SET_B, kv)] for kv in (TYPE_KEY, TYPE_VALUE)}, shuffle=True, rewrites=24)
    case.swap()
    results = []
    for number in range(4):
        results.append(case.vector(vectors[number], order[number][1]))
    case.load_set({kv: books[(SET_A, kv)] for kv in (TYPE_VALUE, TYPE_KEY)}, shuffle=True, rewrites=24)
    case.swap()
    for number in range(4, 8):
        results.append(case.vector(vectors[number], order[number][1]))
    case.finish()
    for number, result in enumerate(results):
        for subvector, codes in plants[number]:
            check_path(result, subvector, codes, "codebook_load vector %d" % number)
    return case


def duplicate_codebooks(rng):
    books = trained_codebooks(rng, [random_elements(rng) for _ in range(48)])
    books[0][1::2] = books[0][0::2]
    books[1][128:] = books[1][:128]
    books[2][255:127:-1] = books[2][:128]
    books[3][1::2] = books[3][0::2]
    return books


def bounded_residual(rng, subvector, bound):
    low = np.maximum(-bound, subvector - 127)
    high = np.minimum(bound, subvector + 128)
    return rng.integers(low, high + 1)


def fits(subvector, residual):
    codeword = subvector - residual
    return codeword.min() >= -128 and codeword.max() <= 127


def plant_lane_order(books, subvector, rng, allocator):
    residuals = [bounded_residual(rng, subvector, bound) for bound in (6, 10, 14, 18)]
    residuals.sort(key=lambda residual: int((residual * residual).sum()))
    first_codes = sorted(allocator.take(0) for _ in range(4))
    for code, residual in zip(first_codes, residuals):
        books[0][code] = subvector - residual
    pair = allocator.take_pair(1)
    shared = rng.integers(-3, 4, 8)
    books[1][2 * pair] = residuals[3] - shared
    books[1][2 * pair + 1] = residuals[0] - shared
    last = rng.integers(-1, 2, 8)
    books[2][allocator.take(2)] = shared - last
    books[3][allocator.take(3)] = last


def plant_boundary(books, subvector, rng, allocator):
    base = rng.integers(-12, 13, 8)
    while len(set(base.tolist())) < 3 or not fits(subvector, base) or not fits(subvector, base[::-1]):
        base = rng.integers(-12, 13, 8)
    residuals = [bounded_residual(rng, subvector, bound) for bound in (3, 4, 5)] + [base, base[::-1].copy()]
    codes = sorted(allocator.take(0) for _ in range(5))
    for code, residual in zip(codes, residuals):
        books[0][code] = subvector - residual
    books[1][allocator.take(1)] = residuals[4]
    books[1][allocator.take(1)] = residuals[3]
    books[2][allocator.take(2)] = 0
    books[3][allocator.take(3)] = 0


def match_subvectors(front, wanted):
    # each planted step needs its own subvector with the right sign at its element
    def fits(subvector, stage, negative, element):
        value = int(front.subvector(subvector)[element])
        return stage > 0 or (value <= -2 if negative else value >= 1)

    owner = {}

    def assign(position, seen):
        for subvector in range(SUBVECTORS):
            if subvector in seen or not fits(subvector, *wanted[position][:3]):
                continue
            seen.add(subvector)
            if subvector not in owner or assign(owner[subvector], seen):
                owner[subvector] = position
                return True
        return False

    for position in range(len(wanted)):
        if not assign(position, set()):
            return None
    return {position: subvector for subvector, position in owner.items()}


def saturation_round(case, wanted):
    rng = case.rng
    books = {}
    vectors = {}
    plants = {}
    for kv in wanted:
        for _ in range(200):
            vectors[kv] = random_elements(rng)
            front = front_end(vectors[kv])
            chosen = match_subvectors(front, wanted[kv])
            if chosen is None:
                continue
            books[kv] = np.full((STAGES, CODEWORDS, 8), 127, dtype=np.int64)
            allocator = CodeAllocator(rng)
            plants[kv] = []
            for position, (stage, negative, element, rank) in enumerate(wanted[kv]):
                subvector = chosen[position]
                codes = plant_saturation(books[kv], front.subvector(subvector), allocator, rng, stage, negative, element, rank)
                plants[kv].append((subvector, codes))
            if all(codes is not None and path_codes(encode_subvector(front.subvector(subvector), books[kv])[0]) == codes
                   for subvector, codes in plants[kv]):
                break
        else:
            raise AssertionError("no vector takes the planted saturations")
    case.load_set(books)
    case.swap()
    results = {kv: case.vector(vectors[kv], kv) for kv in wanted}
    return results, plants


def run_ties():
    case = Case("ties", 606)
    rng = case.rng
    key_books = duplicate_codebooks(rng)
    value_books = far_codebooks(rng)
    key_vectors = [random_elements(rng) for _ in range(3)]
    value_vectors = [random_elements(rng) for _ in range(3)]
    allocator = CodeAllocator(rng)
    for elements in value_vectors:
        front = front_end(elements)
        for subvector in range(0, SUBVECTORS, 4):
            plant_lane_order(value_books, front.subvector(subvector), rng, allocator)
            plant_boundary(value_books, front.subvector(subvector + 1), rng, allocator)
    case.reset()
    case.load_set({TYPE_KEY: key_books, TYPE_VALUE: value_books})
    case.swap()
    for number in range(3):
        case.vector(key_vectors[number], TYPE_KEY)
        case.vector(value_vectors[number], TYPE_VALUE)
    tie_results = list(case.results)

    # saturated residuals, one set at a time, in books whose other codewords are all far:
    # every element and handoff place at stage 1, fewer to a vector where more decoys are
    # needed, then stages 2 and 3
    groups = []
    for rank in range(4):
        for negative in (True, False):
            steps = [(0, negative, element, rank) for element in range(8)]
            groups.extend([steps] if rank < 2 else [steps[:4], steps[4:]])
    checks = [saturation_round(case, {TYPE_KEY: groups[number], TYPE_VALUE: groups[number + 1]})
              for number in range(0, len(groups), 2)]
    checks.append(saturation_round(case, {TYPE_KEY: [(1, True, 6, 0), (2, False, 1, 0)],
                                          TYPE_VALUE: [(1, False, 5, 0), (2, True, 3, 0)]}))
    case.finish()
    for results, plants in checks:
        for kv, result in results.items():
            for subvector, codes in plants[kv]:
                check_path(result, subvector, codes, "ties saturation, half %d" % kv)
    for order in TIE_ORDERS[1:]:
        differs = False
        for result in tie_results:
            books = key_books if result.kv == TYPE_KEY else value_books
            for subvector in range(SUBVECTORS):
                path, _ = encode_subvector(result.front.subvector(subvector), books, order)
                differs = differs or path != result.paths[subvector]
        if not differs:
            raise AssertionError("ties: tie order %s gives the same codes" % order)
    return case


def random_gaps(rng, long_every=5):
    gaps = [int(gap) for gap in rng.integers(0, 4, 8)]
    if rng.integers(0, long_every) == 0:
        gaps[int(rng.integers(0, 8))] = int(rng.integers(10, 60))
    return gaps


def run_backpressure():
    case = Case("backpressure", 707)
    rng = case.rng
    books = trained_pair(rng)
    case.reset()
    case.load_set(books)
    case.swap()
    case.ready(READY_RANDOM, 128, 12000)
    for _ in range(14):
        case.vector(random_elements(rng), int(rng.integers(0, 2)), gaps=random_gaps(rng))
    case.ready(READY_RANDOM, 48, 5000)
    for _ in range(2):
        case.vector(random_elements(rng), int(rng.integers(0, 2)), gaps=random_gaps(rng, 2))
    case.ready(READY_RANDOM, 200, 0)
    case.finish()
    return case


def run_malformed():
    case = Case("malformed", 808)
    rng = case.rng
    books = {SET_B: trained_pair(rng), SET_A: trained_pair(rng)}
    case.quiet = 3000
    case.reset()
    case.load_set(books[SET_B])
    case.swap()
    case.load_set(books[SET_A])

    def good(**options):
        kv = int(rng.integers(0, 2))
        result = case.vector(random_elements(rng), kv, **options)
        if result is None:
            raise AssertionError("malformed: a good vector gave no result")

    def packet(length, last_at, types=None, inside=None):
        words = vector_beats(random_elements(rng)) + vector_beats(random_elements(rng))
        for index in range(length):
            beat_type = int(rng.integers(0, 2)) if types is None else types[index]
            outcome = case.vector_beat(beat_type, int(index + 1 == last_at), words[index % 16], int(rng.integers(0, 2)))
            if outcome is not None:
                raise AssertionError("malformed: a bad packet gave a result")
            if inside is not None and index in inside:
                inside[index]()

    good()
    packet(1, 1)
    packet(4, 4)
    good()
    packet(2, 2)
    packet(7, 7)
    good()
    packet(3, 3)
    for beat_type in (4, 5, 6, 7):
        case.reserved(beat_type, last=1)
    good(between={3: lambda: case.reserved(6, last=1)})
    packet(5, 5)
    packet(9, 9)
    good()
    packet(6, 6)
    packet(16, 16)
    good(types=[TYPE_KEY, TYPE_VALUE] * 4)
    good(types=[TYPE_VALUE, TYPE_KEY] * 4)
    packet(12, 12, inside={5: case.swap})
    good()
    packet(8, 0, inside={6: lambda: case.reserved(5, last=1)})
    packet(1, 1)
    good(between={6: lambda: case.reserved(4, last=1)})
    case.finish()
    return case


def reset_junk(case, elements, kv, start):
    junk = []
    for index, word in enumerate(vector_beats(elements)):
        if index >= start:
            junk.append((kv | case.spare_bits(), int(index == 7), word))
    return junk[:3]


def run_reset_traffic():
    case = Case("reset_traffic", 909)
    rng = case.rng
    books = trained_pair(rng)
    output_positions = [(3, True), (2, False), (2, True), (1, False), (1, True), (0, False), (None, False), (3, True)]
    lengths = [MINIMUM_RESET, MINIMUM_RESET, 9, MINIMUM_RESET, 12, MINIMUM_RESET, MINIMUM_RESET, 31]
    case.reset()
    for accepted in range(8):
        kv = accepted % 2
        probe = random_elements(rng)
        if accepted % 2 == 0:
            case.load(books[kv], kv)
            case.swap()
            case.vector(probe, kv)
        else:
            words = vector_beats(probe)
            case.vector_beat(kv, 0, words[0])
            case.load(books[kv], kv)
            case.swap()
            for index in range(1, 8):
                case.vector_beat(kv, int(index == 7), words[index])
        remaining, waiting = output_positions[accepted]
        partial = random_elements(rng)
        for index, word in enumerate(vector_beats(partial)[:accepted]):
            case.vector_beat(kv, 0, word)
        if remaining is None:
            case.idle(900)
        else:
            case.wait_output(remaining, waiting)
        case.reset(lengths[accepted], reset_junk(case, partial, kv, accepted))
        case.ready(READY_ON)
    case.load(books[TYPE_KEY], TYPE_KEY)
    case.swap()
    case.vector(random_elements(rng), TYPE_KEY)
    case.finish()
    return case


def used_beats(elements, kv, books, subvectors):
    front = front_end(elements)
    beats = []
    for subvector in subvectors:
        path, _ = encode_subvector(front.subvector(subvector), books[kv])
        for stage, code in enumerate(path_codes(path)):
            if (kv, stage, code // 4) not in beats:
                beats.append((kv, stage, code // 4))
    return beats


def cut_load(case, books, elements, kv, reading_books, count=40):
    # The beats still queued when reset comes, and the ones offered during it, hold the
    # codewords that the next vector takes from the other set, so a cut write that
    # lands in the wrong set changes its codes.
    queued = used_beats(elements, kv, reading_books, (0, 1))
    offered = [beat for beat in used_beats(elements, kv, reading_books, (2, 3)) if beat not in queued][:3]
    spread = [(int(half), int(stage), int(index)) for half, stage, index in
              zip(case.rng.integers(0, 2, count), case.rng.integers(0, STAGES, count), case.rng.integers(0, 64, count))]
    for half, stage, index in spread + queued:
        case.codebook(half, stage, index, books[half][stage][4 * index:4 * index + 4])
    junk = []
    for half, stage, index in offered:
        codewords = books[half][stage][4 * index:4 * index + 4]
        junk.append((user_field(TYPE_CODEBOOK, half, stage, index), 0, codebook_beat(codewords)))
    case.reset(MINIMUM_RESET, junk)


def check_set(result, codebook_set, other_books, label):
    if result.codebook_set != codebook_set:
        raise AssertionError("%s: the vector used the wrong set" % label)
    for subvector in range(SUBVECTORS):
        path, _ = encode_subvector(result.front.subvector(subvector), other_books[result.kv])
        if path != result.paths[subvector]:
            return
    raise AssertionError("%s: the other set gives the same codes" % label)


def run_reset_state():
    case = Case("reset_state", 1010)
    rng = case.rng
    first = trained_pair(rng)
    second = trained_pair(rng)
    third = trained_pair(rng)
    case.reset()
    stop = int(rng.integers(40, 200))
    count = 0
    for kv in (TYPE_KEY, TYPE_VALUE):
        for stage in range(STAGES):
            for index in range(CODEWORDS // 4):
                if count < stop:
                    case.codebook(kv, stage, index, first[kv][stage][4 * index:4 * index + 4])
                count += 1
    following = [(user_field(TYPE_CODEBOOK, TYPE_KEY, 1, index), 0, case.random_word()) for index in range(3)]
    case.reset(MINIMUM_RESET, following)
    case.load_set(second)
    case.swap()
    case.vector(random_elements(rng), TYPE_KEY)
    case.vector(random_elements(rng), TYPE_VALUE)
    case.drain()
    stop = int(rng.integers(10, 500))
    count = 0
    for kv in (TYPE_VALUE, TYPE_KEY):
        for stage in range(STAGES):
            for index in range(CODEWORDS // 4):
                if count < stop:
                    case.codebook(kv, stage, index, third[kv][stage][4 * index:4 * index + 4], gap=int(rng.integers(0, 3)))
                count += 1
    case.reset(MINIMUM_RESET)
    case.load_set(first)
    case.swap()
    for round_number in range(2):
        for _ in range(3):
            case.vector(random_elements(rng), int(rng.integers(0, 2)), gaps=random_gaps(rng))
        case.idle(int(rng.integers(300, 4000)))
        case.reset(MINIMUM_RESET)
        case.load_set(second if round_number == 0 else third)
        case.swap()
    case.vector(random_elements(rng), TYPE_KEY)
    case.vector(random_elements(rng), TYPE_VALUE)

    # both sets survive a reset, which makes set A active
    kept = {SET_B: trained_pair(rng), SET_A: trained_pair(rng)}
    case.reset()
    case.load_set(kept[SET_B])
    case.swap()
    case.load_set(kept[SET_A])
    case.vector(random_elements(rng), TYPE_KEY)
    case.vector(random_elements(rng), TYPE_VALUE)
    case.drain()
    case.reset()
    for kv in (TYPE_KEY, TYPE_VALUE):
        result = case.vector(random_elements(rng), kv)
        check_set(result, SET_A, kept[SET_B], "reset_state, set A after reset")
    case.drain()

    # a reset that cuts a load of set B leaves set A as it was
    elements = random_elements(rng)
    cut_load(case, trained_pair(rng), elements, TYPE_VALUE, kept[SET_A])
    result = case.vector(elements, TYPE_VALUE)
    check_set(result, SET_A, kept[SET_B], "reset_state, set A after a cut load of set B")
    case.drain()

    # a reset that cuts a load of set A leaves set B as it was
    fresh = trained_pair(rng)
    case.load_set(fresh)
    case.swap()
    case.vector(random_elements(rng), TYPE_KEY)
    case.drain()
    elements = random_elements(rng)
    cut_load(case, trained_pair(rng), elements, TYPE_KEY, fresh)
    case.swap()
    result = case.vector(elements, TYPE_KEY)
    check_set(result, SET_B, kept[SET_A], "reset_state, set B after a cut load of set A")
    case.finish()
    return case


def run_mixed():
    case = Case("mixed", 1111)
    rng = case.rng
    books = {SET_B: trained_pair(rng), SET_A: trained_pair(rng)}
    spare = trained_pair(rng)
    case.reset()
    case.load_set(books[SET_B])
    case.swap()
    case.load_set(books[SET_A])
    case.ready(READY_RANDOM, 160)
    for step in range(40):
        choice = int(rng.integers(0, 20))
        kv = int(rng.integers(0, 2))
        if choice < 12:
            case.vector(random_elements(rng), kv, gaps=random_gaps(rng, 3))
        elif choice < 14:
            case.swap(gap=int(rng.integers(0, 4)))
            case.vector(random_elements(rng), kv)
        elif choice < 16:
            stage = int(rng.integers(0, STAGES))
            for index in rng.choice(64, int(rng.integers(1, 6)), replace=False):
                index = int(index)
                case.codebook(kv, stage, index, spare[kv][stage][4 * index:4 * index + 4], gap=int(rng.integers(0, 3)))
        elif choice < 17:
            length = int(rng.integers(1, 12))
            words = vector_beats(random_elements(rng)) * 2
            for index in range(length):
                last = int(index + 1 == length and length != 8)
                case.vector_beat(int(rng.integers(0, 2)), last, words[index], int(rng.integers(0, 3)))
            if length >= 8:
                case.vector_beat(kv, 1, words[length], 0)
        elif choice < 18:
            case.reserved(int(rng.integers(4, 8)))
        elif choice < 19:
            case.ready(READY_RANDOM, int(rng.integers(16, 256)), int(rng.integers(500, 6000)))
        else:
            between = {int(rng.integers(0, 7)): case.swap}
            case.vector(random_elements(rng), kv, between=between)
    case.ready(READY_ON)
    case.finish()
    return case


RUNS = (
    run_workload,
    run_kv_swap,
    run_gap_boundary,
    run_config_in_vector,
    run_codebook_load,
    run_ties,
    run_backpressure,
    run_malformed,
    run_reset_traffic,
    run_reset_state,
    run_mixed,
)


def main():
    parser = argparse.ArgumentParser(description="write the testbench's stimulus and expected output files")
    parser.add_argument("directory", nargs="?", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--only", action="append", default=[])
    arguments = parser.parse_args()
    directory = Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        case = run()
        if arguments.only and case.name not in arguments.only:
            continue
        case.write(directory)
        print("%-18s %5d records %4d results %7d cycle budget" % (case.name, len(case.records), len(case.results), case.budget))


if __name__ == "__main__":
    main()
