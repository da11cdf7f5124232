import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import peniche_model as model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
ELEMENTS = range(256)


def slow_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= model.GF_POLY
    return product


# GF(2^8)

def test_gf_mul_matches_shift_and_add():
    for a in ELEMENTS:
        for b in ELEMENTS:
            assert model.gf_mul(a, b) == slow_mul(a, b)


def test_gf_field_axioms():
    rng = random.Random(1)
    third = [0, 1, 2, 0x1D, 0x80, 0xFF] + rng.sample(range(256), 4)
    for a in ELEMENTS:
        assert model.gf_mul(a, 1) == a
        assert model.gf_mul(a, 0) == 0
        assert a ^ a == 0
        if a:
            assert model.gf_mul(a, model.gf_inv(a)) == 1
        for b in ELEMENTS:
            product = model.gf_mul(a, b)
            assert product == model.gf_mul(b, a)
            assert (product == 0) == (a == 0 or b == 0)
            for c in third:
                assert model.gf_mul(product, c) == model.gf_mul(a, model.gf_mul(b, c))
                assert model.gf_mul(a, b ^ c) == product ^ model.gf_mul(a, c)


def test_gf_generator_is_primitive():
    powers = [model.gf_pow(2, k) for k in range(255)]
    assert sorted(powers) == list(range(1, 256))
    assert model.gf_pow(2, 255) == 1
    assert model.gf_pow(2, 8) == 0x1D
    for v in range(1, 256):
        assert model.GF_EXP[model.GF_LOG[v]] == v
    for a in ELEMENTS:
        for k in (-3, -1, 0, 1, 2, 7, 254):
            if a == 0 and k < 0:
                continue
            expected = 1
            for _ in range(abs(k)):
                expected = slow_mul(expected, a)
            if k < 0:
                expected = model.gf_inv(expected)
            assert model.gf_pow(a, k) == expected


def test_gf_inverse_of_zero_fails():
    with pytest.raises(ZeroDivisionError):
        model.gf_inv(0)


# RS syndromes and rebuild

def random_stripe(rng, words):
    data = {i: [rng.getrandbits(64) for _ in range(words)] for i in range(30)}
    parity_p, parity_q = model.parity_words(data)
    stripe = dict(data)
    stripe[30] = parity_p
    stripe[31] = parity_q
    return stripe


def test_full_stripe_gives_zero_syndromes():
    stripe = random_stripe(random.Random(2), 8)
    s_p, s_q = model.accumulate(stripe, 8)
    assert s_p == [0] * 8 and s_q == [0] * 8


def test_die_contribution_rule():
    word = 0x0123456789ABCDEF
    assert model.die_contribution(30, word) == (word, 0)
    assert model.die_contribution(31, word) == (0, word)
    part_p, part_q = model.die_contribution(3, word)
    assert part_p == word
    for lane in range(8):
        byte = (word >> (8 * lane)) & 0xFF
        assert (part_q >> (8 * lane)) & 0xFF == slow_mul(8, byte)


def test_first_die_writes_instead_of_adding():
    context = model.SyndromeContext(2)
    context.add_die(31, [5, 6])
    context.add_die(30, [1, 2])
    context.start()
    context.add_die(30, [7, 9])
    assert context.s_p == [7, 9] and context.s_q == [0, 0]


def test_rebuild_every_lost_pair():
    words = 4
    stripe = random_stripe(random.Random(3), words)
    for die_a in range(32):
        for die_b in range(32):
            if die_a == die_b:
                continue
            sent = {die: stripe[die] for die in range(32) if die not in (die_a, die_b)}
            s_p, s_q = model.accumulate(sent, words)
            words_a, words_b = model.rebuild_words(s_p, s_q, die_a, die_b)
            assert words_a == stripe[die_a], (die_a, die_b)
            assert words_b == stripe[die_b], (die_a, die_b)


def test_rebuild_every_single_die():
    stripe = random_stripe(random.Random(4), 4)
    for die in range(32):
        sent = {other: stripe[other] for other in range(32) if other != die}
        s_p, s_q = model.accumulate(sent, 4)
        words_a, words_b = model.rebuild_words(s_p, s_q, die)
        assert words_a == stripe[die] and words_b is None


def test_rebuild_with_moved_parity_dies():
    rng = random.Random(5)
    p_die, q_die = 3, 17
    data = {i: [rng.getrandbits(64)] for i in range(32) if i not in (p_die, q_die)}
    parity_p, parity_q = model.parity_words(data, p_die, q_die)
    stripe = dict(data)
    stripe[p_die] = parity_p
    stripe[q_die] = parity_q
    for die_a, die_b in [(q_die, 0), (p_die, 31), (q_die, p_die), (30, 9)]:
        sent = {die: stripe[die] for die in range(32) if die not in (die_a, die_b)}
        s_p, s_q = model.accumulate(sent, 1, p_die, q_die)
        assert model.rebuild_words(s_p, s_q, die_a, die_b, p_die, q_die) == (stripe[die_a], stripe[die_b])


def test_rebuild_beat_order():
    beats = model.rebuild_beats([1, 2], [0, 0], 0, 5)
    assert [index for index, _, _ in beats] == [0, 1, 0, 1]
    assert [last for _, _, last in beats] == [False, False, False, True]
    assert len(model.rebuild_beats([0] * 256, [0] * 256, 4)) == 256


def test_rebuild_same_die_twice_fails():
    with pytest.raises(ValueError):
        model.rebuild_byte(0, 0, 4, 4)


# Count store

def test_count_store_adds_without_halving():
    store = model.CountStore()
    counts = [[1, 2, 3, 4, 5, 6, 7, 8], [8, 7, 6, 5, 4, 3, 2, 1]]
    assert not store.update(5, counts)
    assert not store.update(5, counts)
    assert store.rows[10] == [2 * n for n in counts[0]]
    assert store.rows[11] == [2 * n for n in counts[1]]
    assert all(store.rows[r] == [0] * 8 for r in range(64) if r not in (10, 11))


def test_count_store_halving_rule():
    store = model.CountStore()
    store.write(6, 0, (1 << 31) - 10)
    store.write(6, 1, 7)
    store.write(7, 7, 101)
    store.write(8, 0, 999)
    counts = [[9, 0, 0, 0, 0, 0, 0, 0], [0] * 7 + [1]]
    assert not store.update(3, counts)
    assert store.read(6, 0) == (1 << 31) - 1

    counts = [[1, 4, 0, 0, 0, 0, 0, 0], [0] * 8]
    assert store.update(3, counts)
    assert store.read(6, 0) == ((1 << 31) - 1) // 2 + 1
    assert store.read(6, 1) == 3 + 4
    assert store.read(7, 7) == 102 // 2
    assert store.read(8, 0) == 999


def test_count_store_clear():
    store = model.CountStore()
    for row in range(64):
        store.write(row, row % 8, row + 1)
    store.clear_context(2)
    assert store.rows[4] == [0] * 8 and store.rows[5] == [0] * 8
    assert store.read(6, 6) == 7
    store.clear_all()
    assert all(row == [0] * 8 for row in store.rows)


# Recalibration

def test_recal_worked_example():
    assert model.log_quarter(1000) == 39
    assert model.log_quarter(30) == 19
    assert model.recal_llr(1000, 30, 1) == 0b0111
    assert model.recal_llr(30, 1000, 1) == 0b1111


def test_recal_small_counts():
    # m = 1, 2, 3, 4, 5, 7, 8
    assert [model.log_quarter(n) for n in (0, 1, 2, 3, 4, 6, 7)] == [0, 4, 6, 8, 9, 11, 12]
    assert model.log_quarter((1 << 32) - 1) == 128
    assert model.recal_llr(0, 0, 0) == 0
    assert model.recal_llr(0, 1, 0) == 0b1100
    assert model.recal_llr(0, 1, 3) == 0
    assert model.recal_llr(2, 0, 2) == 1


def test_recal_entry_and_partition_command():
    part = model.Partition()
    part.write_count_reads(3)
    part.recal_shift = 0
    part.counts.write(2 * 9, 0, 1000)
    part.counts.write(2 * 9 + 1, 0, 30)
    part.counts.write(2 * 9 + 1, 3, 7)
    part.counts.write(2 * 9, 6, 50)
    entry = part.recal(9)
    assert entry == (0x7 << 0) | (0xF << 12)
    assert part.table[model.table_index(2, 1, 3)] == entry
    assert model.count_reads_stored(0) == 7 and model.count_reads_stored(9) == 1


# Partition retry

def test_cell_bins_and_llr_word():
    planes = [0b0111, 0b0011, 0b0001, 0b1111, 0, 0, 0]
    assert model.cell_bins(planes, 3)[:5] == [3, 2, 1, 0, 0]
    assert model.cell_bins(planes, 4)[:5] == [4, 3, 2, 1, 0]
    entry = 0x87654321
    word = model.llr_word([0, 1, 7, 3], entry)
    assert word == 0x4821


def test_word_categories():
    bins = [0, 1, 1, 2] + [0] * 60
    counts = model.word_categories(bins, 0b1010)
    assert counts[0][0] == 61 and counts[0][1] == 1 and counts[1][1] == 1 and counts[1][2] == 1
    assert sum(counts[0]) + sum(counts[1]) == 64


def full_read(read_index, value=0, last=False):
    return model.read_beats([value] * 256, read_index, last, die=5, page_type=2, page_addr=0x1234)


def test_input_correct():
    part = model.Partition()
    beats = full_read(0) + full_read(1) + full_read(2, last=True)
    result = part.run_input(beats)
    assert result.cause == 0 and result.read_count == 3
    assert (result.die, result.page_type, result.page_addr) == (5, 2, 0x1234)
    assert part.error_cause == 3 << 8


@pytest.mark.parametrize("build, cause, read_count", [
    (lambda: full_read(0) + full_read(1)[:100] + [model.SeqBeat(1, 0, True)],
     model.CAUSE_SHORT_READ, 1),
    (lambda: full_read(0) + full_read(2, last=True), model.CAUSE_GAP, 2),
    (lambda: full_read(1, last=True), model.CAUSE_GAP, 1),
    (lambda: full_read(0) + [model.SeqBeat(0, 0, True)], model.CAUSE_REPEATED_READ, 1),
    (lambda: full_read(0)[:510] + [model.SeqBeat(0, 0, True)],
     model.CAUSE_SHORT_READ | model.CAUSE_NO_COMPLETE_PLANE, 0),
    (lambda: [model.SeqBeat(7, 0, True)], model.CAUSE_NO_COMPLETE_PLANE | model.CAUSE_READ_INDEX_7, 0),
    (lambda: full_read(0) + [model.SeqBeat(7, 0, True)], model.CAUSE_READ_INDEX_7, 1),
    (lambda: full_read(0)[:10] + full_read(1, last=True),
     model.CAUSE_SHORT_READ | model.CAUSE_GAP, 1),
    (lambda: [model.SeqBeat(3, 0, True)],
     model.CAUSE_SHORT_READ | model.CAUSE_NO_COMPLETE_PLANE, 0),
])
def test_input_errors(build, cause, read_count):
    part = model.Partition()
    result = part.run_input(build())
    assert result.cause == cause
    assert result.read_count == read_count
    assert part.error_cause == (read_count << 8) | cause
    assert part.status & model.STATUS_INPUT_ERROR
    assert part.retry is None


def test_input_without_last_fails():
    with pytest.raises(ValueError):
        model.Partition().run_input(full_read(0))


def retry_planes(rng, read_count):
    return [[rng.getrandbits(64) for _ in range(256)] for _ in range(read_count)]


def test_merge_and_count_pass():
    rng = random.Random(6)
    part = model.Partition()
    part.write_count_reads(3)
    planes = retry_planes(rng, 3)
    beats = []
    for index, words in enumerate(planes):
        beats += model.read_beats(words, index, index == 2, die=1, page_type=3)
    assert part.run_input(beats).cause == 0
    entry = 0x0000B3A5
    part.table[model.table_index(1, 3, 3)] = entry

    llr = part.merge()
    assert len(llr) == 256
    for word in (0, 77, 255):
        for cell in (0, 31, 63):
            bin_index = sum((planes[p][word] >> cell) & 1 for p in range(3))
            assert (llr[word] >> (4 * cell)) & 0xF == (entry >> (4 * bin_index)) & 0xF

    corrected = [rng.getrandbits(64) for _ in range(256)]
    feedback = [(corrected[w], 1, w == 255) for w in range(256)]
    counts = part.feedback(feedback)
    assert sum(map(sum, counts)) == 16384
    assert counts[0][4:] == [0] * 4 and counts[1][4:] == [0] * 4
    assert part.counts.rows[2 * 7] == counts[0] and part.counts.rows[2 * 7 + 1] == counts[1]
    assert part.retry is None


def test_feedback_without_count_pass():
    rng = random.Random(7)
    for read_count, count_reads, ok in [(2, 3, 1), (3, 3, 0)]:
        part = model.Partition()
        part.write_count_reads(count_reads)
        beats = []
        for index, words in enumerate(retry_planes(rng, read_count)):
            beats += model.read_beats(words, index, index == read_count - 1)
        part.run_input(beats)
        assert part.feedback([(0, ok, False), (0, 1, True)]) is None
        assert all(row == [0] * 8 for row in part.counts.rows)
        assert part.status & model.STATUS_RETRY_DONE


def test_short_feedback_counts_its_beats():
    part = model.Partition()
    part.write_count_reads(1)
    part.run_input(full_read(0, value=(1 << 64) - 1, last=True))
    counts = part.feedback([(0, 1, False), ((1 << 64) - 1, 1, True)])
    assert counts == [[0, 64] + [0] * 6, [0, 64] + [0] * 6]


def test_stray_feedback():
    part = model.Partition()
    assert part.feedback([(0, 1, True)]) is None
    assert part.status & model.STATUS_STRAY_FEEDBACK


# Generated cases

def test_committed_cases_are_fresh(tmp_path):
    names = gen_cases.generate(tmp_path)
    assert names == ["gf_exp.hex", "gf_log.hex", "recal_cases.hex", "rs_cases.hex"]
    for name in names:
        committed = CASES_DIR / name
        assert committed.exists(), f"{committed} is missing"
        assert committed.read_text() == (tmp_path / name).read_text(), f"{name} is stale"


def data_lines(name):
    lines = (CASES_DIR / name).read_text().splitlines()
    assert lines[0] == gen_cases.HEADER.strip()
    return [line.split() for line in lines[1:]]


def test_case_files_shape():
    assert len(data_lines("gf_exp.hex")) == 256
    assert len(data_lines("gf_log.hex")) == 256
    recal = data_lines("recal_cases.hex")
    assert len(recal) == 64
    assert {int(fields[2], 16) for fields in recal} == {0, 1, 2, 3}
    assert ["000003e8", "0000001e", "1", "7"] in recal
    for n0, n1, shift, llr in recal:
        assert model.recal_llr(int(n0, 16), int(n1, 16), int(shift, 16)) == int(llr, 16)
    rs = data_lines("rs_cases.hex")
    assert len(rs) == 64
    for fields in rs:
        die_a, die_b, s_p, s_q, value_a, value_b = (int(f, 16) for f in fields)
        rebuilt = model.rebuild_byte(s_p, s_q, die_a, None if die_b == 0xFF else die_b)
        assert rebuilt == (value_a, None if die_b == 0xFF else value_b)
