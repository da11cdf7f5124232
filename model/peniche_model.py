"""Bit-accurate reference model of Peniche-LLR, written from doc/interface.rst."""

from dataclasses import dataclass, field

WORDS = 256
WORD_BITS = 64
BEATS_PER_READ = 2 * WORDS
PLANES = 7
BINS = 8
ROWS = 64
COUNTER_LIMIT = 1 << 31
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# ERROR_CAUSE bits
CAUSE_SHORT_READ = 1 << 0
CAUSE_GAP = 1 << 1
CAUSE_REPEATED_READ = 1 << 2
CAUSE_NO_COMPLETE_PLANE = 1 << 3
CAUSE_READ_INDEX_7 = 1 << 4

# STATUS bits
STATUS_INPUT_ERROR = 1 << 0
STATUS_RETRY_DONE = 1 << 1
STATUS_COMMAND_DONE = 1 << 2
STATUS_STRAY_FEEDBACK = 1 << 3
STATUS_UPDATE_CANCELLED = 1 << 4


# Merge and LLR lookup

def cell_bins(plane_words, read_count):
    """Bins of the 64 cells of one word, given that word of each plane."""
    used = plane_words[:read_count]
    return [sum((word >> bit) & 1 for word in used) for bit in range(WORD_BITS)]


def llr_of_bin(entry, bin_index):
    return (entry >> (4 * bin_index)) & 0xF


def llr_word(bins, entry):
    """256-bit LLR beat: bits 4i+3:4i hold the LLR of cell i."""
    word = 0
    for cell, bin_index in enumerate(bins):
        word |= llr_of_bin(entry, bin_index) << (4 * cell)
    return word


def table_index(die, page_type, read_count):
    return (die << 5) | (page_type << 3) | read_count


def context_index(die, page_type):
    return (die << 2) | page_type


def count_reads_stored(value):
    """COUNT_READS keeps bits 2:0, and a write of 0 stores 7."""
    value &= 7
    return value if value else 7


# Count categories

def word_categories(bins, corrected):
    """Cell counts of one word as counts[t][b], t the corrected bit."""
    counts = [[0] * BINS, [0] * BINS]
    for cell, bin_index in enumerate(bins):
        counts[(corrected >> cell) & 1][bin_index] += 1
    return counts


class CountStore:
    """The count SRAM, 64 rows of eight 32-bit counters, row {die, page_type, t}."""

    def __init__(self):
        self.rows = [[0] * BINS for _ in range(ROWS)]

    def clear_all(self):
        for row in self.rows:
            row[:] = [0] * BINS

    def clear_context(self, context):
        self.rows[2 * context][:] = [0] * BINS
        self.rows[2 * context + 1][:] = [0] * BINS

    def read(self, row, counter):
        return self.rows[row][counter]

    def write(self, row, counter, value):
        self.rows[row][counter] = value & MASK32

    def update(self, context, counts):
        """End-of-pass update; returns True when the context was halved first."""
        pair = (self.rows[2 * context], self.rows[2 * context + 1])
        halve = any(pair[t][b] + counts[t][b] >= COUNTER_LIMIT
                    for t in range(2) for b in range(BINS))
        for t in range(2):
            for b in range(BINS):
                old = pair[t][b] >> 1 if halve else pair[t][b]
                pair[t][b] = (old + counts[t][b]) & MASK32
        return halve


# Recalibration

def log_quarter(n):
    """q(n): log2 of n + 1 in quarter steps, q = 4p + f."""
    m = n + 1
    p = m.bit_length() - 1
    if p == 0:
        f = 0
    elif p == 1:
        f = (m & 1) << 1
    else:
        f = (m >> (p - 2)) & 3
    return 4 * p + f


def recal_llr(n0, n1, shift):
    d = log_quarter(n0) - log_quarter(n1)
    magnitude = min(7, abs(d) >> shift)
    sign = 1 if d < 0 and magnitude else 0
    return (sign << 3) | magnitude


def recal_entry(row0, row1, count_reads, shift):
    """Table entry from a context's two count rows; bins above count_reads get 0."""
    entry = 0
    for b in range(count_reads + 1):
        entry |= recal_llr(row0[b], row1[b], shift) << (4 * b)
    return entry


# Partition retry

@dataclass
class SeqBeat:
    read_index: int
    data: int
    last: bool = False
    die: int = 0
    page_type: int = 0
    page_addr: int = 0


@dataclass
class InputResult:
    read_count: int
    cause: int
    die: int
    page_type: int
    page_addr: int

    @property
    def error(self):
        return self.cause != 0


def check_input(beat_counts, index7_seen, repeated_seen):
    """Read count and ERROR_CAUSE bits 4:0 from the beat count of each plane."""
    complete = [count == BEATS_PER_READ for count in beat_counts]
    read_count = sum(complete)
    cause = 0
    if any(0 < count < BEATS_PER_READ for count in beat_counts):
        cause |= CAUSE_SHORT_READ
    highest = max((i for i in range(PLANES) if complete[i]), default=-1)
    if not all(complete[:highest + 1]):
        cause |= CAUSE_GAP
    if repeated_seen:
        cause |= CAUSE_REPEATED_READ
    if read_count == 0:
        cause |= CAUSE_NO_COMPLETE_PLANE
    if index7_seen:
        cause |= CAUSE_READ_INDEX_7
    return read_count, cause


@dataclass
class Partition:
    """One channel partition: planes, LLR table, count store and registers."""

    count_reads: int = 7
    recal_shift: int = 1
    table: list = field(default_factory=lambda: [0] * 256)
    counts: CountStore = field(default_factory=CountStore)
    planes: list = field(default_factory=lambda: [[0] * WORDS for _ in range(PLANES)])
    status: int = 0
    error_cause: int = 0
    retry: InputResult = None

    def write_count_reads(self, value):
        self.count_reads = count_reads_stored(value)
        self.counts.clear_all()

    def run_input(self, beats):
        """Input phase up to the first beat with last; later beats are not looked at."""
        beat_counts = [0] * PLANES
        index7_seen = False
        repeated_seen = False
        first = None
        for beat in beats:
            if first is None:
                first = beat
            if beat.read_index == 7:
                index7_seen = True
            elif beat_counts[beat.read_index] == BEATS_PER_READ:
                repeated_seen = True
            else:
                position = beat_counts[beat.read_index]
                word, half = divmod(position, 2)
                plane = self.planes[beat.read_index]
                shift = 32 * half
                plane[word] = (plane[word] & ~(MASK32 << shift)) | ((beat.data & MASK32) << shift)
                beat_counts[beat.read_index] += 1
            if beat.last:
                break
        else:
            raise ValueError("input phase has no beat with last")

        read_count, cause = check_input(beat_counts, index7_seen, repeated_seen)
        result = InputResult(read_count, cause, first.die, first.page_type, first.page_addr)
        self.error_cause = (read_count << 8) | (cause if cause else self.error_cause & 0x1F)
        if cause:
            self.status |= STATUS_INPUT_ERROR | STATUS_RETRY_DONE
            self.retry = None
        else:
            self.retry = result
        return result

    def word_bins(self, word):
        return cell_bins([plane[word] for plane in self.planes], self.retry.read_count)

    def merge(self):
        """The 256 LLR beats of the waiting retry."""
        retry = self.retry
        entry = self.table[table_index(retry.die, retry.page_type, retry.read_count)]
        return [llr_word(self.word_bins(word), entry) for word in range(WORDS)]

    def feedback(self, beats):
        """Feedback codeword as (data, ok, last) beats; returns the pass counts or None.

        The word of beat k is k mod 256, because the word counter is 8 bits wide.
        """
        retry = self.retry
        if retry is None:
            self.status |= STATUS_STRAY_FEEDBACK
            return None
        counting = bool(beats[0][1]) and retry.read_count == self.count_reads
        counts = [[0] * BINS, [0] * BINS]
        for number, (data, _, last) in enumerate(beats):
            if counting:
                word = word_categories(self.word_bins(number % WORDS), data)
                for t in range(2):
                    for b in range(BINS):
                        counts[t][b] += word[t][b]
            if last:
                break
        else:
            raise ValueError("feedback codeword has no beat with last")
        if counting:
            self.counts.update(context_index(retry.die, retry.page_type), counts)
        self.retry = None
        self.status |= STATUS_RETRY_DONE
        return counts if counting else None

    def recal(self, context):
        row0 = self.counts.rows[2 * context]
        row1 = self.counts.rows[2 * context + 1]
        index = table_index(context >> 2, context & 3, self.count_reads)
        self.table[index] = recal_entry(row0, row1, self.count_reads, self.recal_shift)
        self.status |= STATUS_COMMAND_DONE
        return self.table[index]

    def clear(self, context):
        self.counts.clear_context(context)
        self.status |= STATUS_COMMAND_DONE


def read_beats(words, read_index, last=False, **fields):
    """The 512 sequencer beats of one read of 256 words."""
    beats = []
    for word in words:
        beats.append(SeqBeat(read_index, word & MASK32, **fields))
        beats.append(SeqBeat(read_index, (word >> 32) & MASK32, **fields))
    if last:
        beats[-1].last = True
    return beats


# GF(2^8), polynomial 0x11D, generator 0x02

GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256


def _build_tables():
    value = 1
    for power in range(255):
        GF_EXP[power] = value
        GF_LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= GF_POLY
    for power in range(255, 512):
        GF_EXP[power] = GF_EXP[power - 255]


_build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("0 has no inverse in GF(2^8)")
    return GF_EXP[255 - GF_LOG[a]]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def gf_pow(a, exponent):
    """a to any integer power; 0 to the power 0 is 1."""
    if exponent == 0:
        return 1
    if a == 0:
        if exponent < 0:
            raise ZeroDivisionError("0 has no negative power")
        return 0
    return GF_EXP[(GF_LOG[a] * exponent) % 255]


def gf_mul_word(a, word):
    """Multiply every byte of a 64-bit word by a."""
    result = 0
    for lane in range(8):
        result |= gf_mul(a, (word >> (8 * lane)) & 0xFF) << (8 * lane)
    return result


# RS syndromes

def die_contribution(die, word, p_die=30, q_die=31):
    """(S_P, S_Q) contribution of one 64-bit word of a die."""
    if die == p_die:
        return word, 0
    if die == q_die:
        return 0, word
    return word, gf_mul_word(gf_pow(2, die), word)


def parity_words(data_dies, p_die=30, q_die=31):
    """P and Q codewords of a stripe given {die: words} of its data dies."""
    length = len(next(iter(data_dies.values())))
    parity_p = [0] * length
    parity_q = [0] * length
    for die, words in data_dies.items():
        if die in (p_die, q_die):
            raise ValueError("data die on a parity index")
        scale = gf_pow(2, die)
        for w, word in enumerate(words):
            parity_p[w] ^= word
            parity_q[w] ^= gf_mul_word(scale, word)
    return parity_p, parity_q


class SyndromeContext:
    """S_P and S_Q of one stripe context; the first die of a stripe writes, later ones add."""

    def __init__(self, words=WORDS, p_die=30, q_die=31):
        self.p_die = p_die
        self.q_die = q_die
        self.s_p = [0] * words
        self.s_q = [0] * words
        self.started = False

    def start(self):
        self.started = False

    def add_die(self, die, words):
        for w, word in enumerate(words):
            part_p, part_q = die_contribution(die, word, self.p_die, self.q_die)
            if self.started:
                self.s_p[w] ^= part_p
                self.s_q[w] ^= part_q
            else:
                self.s_p[w] = part_p
                self.s_q[w] = part_q
        self.started = True


def accumulate(dies, words=WORDS, p_die=30, q_die=31):
    """Syndromes of a stripe from {die: words} of the dies that were sent, in key order."""
    context = SyndromeContext(words, p_die, q_die)
    for die, die_words in dies.items():
        context.add_die(die, die_words)
    return context.s_p, context.s_q


# Rebuild

def rebuild_byte(s_p, s_q, die_a, die_b=None, p_die=30, q_die=31):
    """Rebuilt bytes (a, b) of one byte position; b is None for a single lost die."""
    if die_b is None:
        return (s_q if die_a == q_die else s_p), None
    if die_a == die_b:
        raise ValueError("die a equals die b")

    def solve(x, y):
        # x is the table's die a, y its die b
        if x == p_die and y == q_die:
            return s_p, s_q
        if y == p_die:
            d_x = gf_mul(gf_pow(2, -x), s_q)
            return d_x, s_p ^ d_x
        if y == q_die:
            d_x = s_p
            return d_x, s_q ^ gf_mul(gf_pow(2, x), d_x)
        g_x = gf_pow(2, x)
        g_y = gf_pow(2, y)
        d_x = gf_div(s_q ^ gf_mul(g_y, s_p), g_x ^ g_y)
        return d_x, s_p ^ d_x

    if die_a in (p_die, q_die) and not (die_a == p_die and die_b == q_die):
        value_b, value_a = solve(die_b, die_a)
    else:
        value_a, value_b = solve(die_a, die_b)
    return value_a, value_b


def rebuild_words(s_p, s_q, die_a, die_b=None, p_die=30, q_die=31):
    """Rebuilt words (a_words, b_words); b_words is None for a single lost die."""
    words_a = []
    words_b = []
    for word_p, word_q in zip(s_p, s_q):
        word_a = 0
        word_b = 0
        for lane in range(8):
            shift = 8 * lane
            value_a, value_b = rebuild_byte((word_p >> shift) & 0xFF, (word_q >> shift) & 0xFF,
                                            die_a, die_b, p_die, q_die)
            word_a |= value_a << shift
            if value_b is not None:
                word_b |= value_b << shift
        words_a.append(word_a)
        words_b.append(word_b)
    return words_a, (words_b if die_b is not None else None)


def rebuild_beats(s_p, s_q, die_a, die_b=None, p_die=30, q_die=31):
    """rb beats as (rb_index, data, last), die a then die b for every word."""
    words_a, words_b = rebuild_words(s_p, s_q, die_a, die_b, p_die, q_die)
    beats = []
    for w in range(len(words_a)):
        beats.append((0, words_a[w], False))
        if words_b is not None:
            beats.append((1, words_b[w], False))
    index, data, _ = beats[-1]
    beats[-1] = (index, data, True)
    return beats
