import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lcf_model import capture  # noqa: E402
from lcf_model import flit  # noqa: E402
from lcf_model import gf  # noqa: E402
from lcf_model import records  # noqa: E402
from lcf_model import rs  # noqa: E402
from lcf_model import stream  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
PACKAGE = os.path.join(ROOT, "rtl", "lcf_pkg.sv")
DESIGN = os.path.join(ROOT, "rtl", "lcf_lane.sv")
LANE_BENCH = os.path.join(ROOT, "tb", "lcf_lane_tb.sv")


def rejects(check, *arguments):
    try:
        check(*arguments)
    except (AssertionError, ValueError):
        return True
    return False


# CHECKS

def check_round_trip(codeword, errors):
    result = rs.decode(stream.inject(codeword, errors))
    assert result.error_count == len(errors), (result.error_count, len(errors))
    assert result.corrected == codeword
    assert sorted(result.positions) == sorted(errors)


def check_flagged(codeword, errors):
    result = rs.decode(stream.inject(codeword, errors))
    assert result.uncorrectable, "%d errors not flagged" % len(errors)


def check_syndromes_zero(codeword):
    assert not any(rs.syndromes(codeword))


def check_key_equation(codeword, errors):
    syndrome_list = rs.syndromes(stream.inject(codeword, errors))
    lambda_poly, omega = rs.key_equation(syndrome_list)
    assert lambda_poly[0] == 1
    assert gf.poly_mul(syndrome_list, lambda_poly)[:rs.PARITY] == omega
    for position, value in errors.items():
        x = rs.locator(position)
        assert gf.poly_eval(lambda_poly, gf.inverse(x)) == 0
        assert rs.forney(lambda_poly, omega, position) == value


def check_marker_found(words, spacing, start_bit, perm, offsets=64, start_word=0):
    lock = stream.search(words, spacing, offsets, start_word)
    assert lock is not None, "no marker found"
    marker_word, offset, found_perm = lock
    assert marker_word * 128 + offset == start_bit, (marker_word, offset, start_bit)
    assert found_perm == perm


def check_header(header, fields):
    value = header.pack()
    for lsb, width, expected in fields:
        assert (value >> lsb) & ((1 << width) - 1) == expected, (lsb, width, expected)
    assert records.Header.unpack(value) == header


def check_trace_split(words, lasts, expected):
    made = records.parse_trace_words(words, lasts)
    assert [record.header.sequence for record in made] == expected


# TESTS

def random_codeword(rng):
    return rs.encode([rng.randrange(1024) for _ in range(rs.K)])


def test_gf_tables():
    for a in range(0, 1024, 7):
        for b in range(1, 1024, 61):
            assert gf.mul(a, b) == gf.mul_slow(a, b)
            assert gf.mul(gf.div(a, b), b) == a
    assert gf.power(rs.N - 1) == gf.EXP[543]
    assert gf.mul_slow(0x200, 2) == 0x009


def test_generator():
    assert len(rs.GENERATOR) == rs.PARITY + 1 and rs.GENERATOR[-1] == 1
    for i in range(rs.PARITY):
        assert gf.poly_eval(rs.GENERATOR, gf.power(i)) == 0
    assert gf.poly_eval(rs.GENERATOR, gf.power(rs.PARITY)) != 0


def test_syndromes_zero_on_codewords():
    rng = random.Random(1)
    for _ in range(5):
        check_syndromes_zero(random_codeword(rng))
    check_syndromes_zero(stream.MARKER_CODEWORD)
    check_syndromes_zero([0] * rs.N)


def test_round_trip_0_to_15_errors():
    rng = random.Random(2)
    for count in range(rs.T + 1):
        codeword = random_codeword(rng)
        check_round_trip(codeword, stream.random_errors(rng, count))
    codeword = random_codeword(rng)
    check_round_trip(codeword, stream.random_errors(rng, 15, range(rs.N - 16, rs.N)))
    check_round_trip(codeword, stream.random_errors(rng, 15, range(16)))


def test_more_than_15_errors_flagged():
    rng = random.Random(3)
    for count in (16, 16, 17, 17, 20, 30):
        check_flagged(random_codeword(rng), stream.random_errors(rng, count))


def test_key_equation():
    rng = random.Random(4)
    for count in (1, 7, 15):
        check_key_equation(random_codeword(rng), stream.random_errors(rng, count))


def test_stripe():
    rng = random.Random(5)
    codeword = random_codeword(rng)
    perm = [2, 0, 3, 1]
    sent = stream.stripe(codeword, perm)
    assert sent[4 * 7 + 1] == codeword[4 * 7 + 0]
    assert stream.unstripe(sent, perm) == codeword


def test_marker_detection():
    rng = random.Random(6)
    for spacing, prefix in ((16, 90), (17, 80), (16, 64)):
        perm = rng.sample(range(4), 4)
        lane = stream.Lane(spacing, perm, prefix, 1, rng)
        for _ in range(4):
            lane.add(flit.data_message(rng))
        words = lane.words()
        check_marker_found(words, spacing, lane.codewords[1].start_bit, perm)
    assert stream.marker_missed(stream.inject(stream.MARKER_CODEWORD, {0: 1, 5: 2, 11: 3, 20: 4})) is False
    assert stream.marker_missed(stream.inject(stream.MARKER_CODEWORD, {0: 1, 5: 2, 11: 3, 7: 4})) is True


def test_marker_found_in_its_period():
    rng = random.Random(9)
    spacing = 16
    lane = stream.Lane(spacing, [3, 0, 1, 2], 5, 1, rng)
    for _ in range(spacing + 3):
        lane.add(flit.data_message(rng))
    words = lane.words()
    check_marker_found(words, spacing, lane.codewords[1 + spacing].start_bit, [3, 0, 1, 2], 8)
    check_marker_found(words, spacing, lane.codewords[1].start_bit, [3, 0, 1, 2], 12)
    check_marker_found(words, spacing, lane.codewords[1 + spacing].start_bit, [3, 0, 1, 2], 12, 50)


def test_every_offset_searched():
    for offsets in range(8, 66, 2):
        periods = stream.search_periods(offsets)
        covered = set()
        for period in range(periods):
            covered.update(stream.search_positions(period, offsets))
        assert covered == set(range(64)), offsets
    for offsets in (8, 10, 32, 64):
        periods = stream.search_periods(offsets)
        for spacing in (16, 17, 4095):
            for start_word in (0, 7):
                for first_bit in range(2 * 128 * start_word, 2 * 128 * start_word + 256):
                    hits = [marker for marker in range(periods)
                            if stream.marker_tested(first_bit + marker * spacing * stream.CODEWORD_BITS,
                                                    spacing, offsets, start_word)]
                    assert hits, (offsets, spacing, first_bit)


def test_search_widths_agree():
    design = re.search(r"parameter int SEARCH_OFFSETS = (\d+)", open(DESIGN).read())
    bench = re.search(r"localparam int SEARCH_WIDTH = (\d+)", open(LANE_BENCH).read())
    assert design and bench and design.group(1) == bench.group(1), "bench and design search widths differ"


def test_header_fields():
    header = records.Header(sequence=0x12345678, lane=5, words=20, corrected=15, uncorrectable=True,
                            idle_run=True, incomplete=True, run_length=0xBEEF, timestamp=0x1122334455667788)
    check_header(header, [(0, 64, 0x1122334455667788), (64, 32, 0x12345678), (96, 3, 5), (99, 5, 20),
                          (104, 5, 15), (109, 1, 1), (110, 1, 1), (111, 1, 1), (112, 16, 0xBEEF),
                          (128, 128, 0)])


def test_fields_match_package():
    text = open(PACKAGE).read()
    for name in ("HDR_SEQUENCE_LSB", "HDR_LANE_LSB", "HDR_WORDS_LSB", "HDR_CORRECTED_LSB",
                 "HDR_UNCORRECTABLE", "HDR_IDLE_RUN", "HDR_INCOMPLETE", "HDR_RUN_LENGTH_LSB"):
        found = re.search(r"localparam int %s = (\d+);" % name, text)
        assert found and int(found.group(1)) == getattr(records, name), name
    found = re.search(r"IDLE_CODE = 32'h([0-9A-Fa-f_]+);", text)
    assert int(found.group(1).replace("_", ""), 16) == flit.IDLE_CODE
    patterns = re.findall(r"\{10'h([0-9A-F]{3}), 10'h([0-9A-F]{3}), 10'h([0-9A-F]{3})\}", text)
    assert [tuple(int(s, 16) for s in reversed(p)) for p in patterns] == list(stream.MARKER_PATTERNS)


def test_record_packing():
    rng = random.Random(7)
    spacing = 16
    lane = stream.Lane(spacing, [1, 3, 0, 2], 90, 1, rng)
    kinds = ["data"] + ["marker"] + ["data", "idle", "idle", "data", "idle"] + ["data"] * 5
    for kind in kinds:
        lane.add(flit.idle_message(rng) if kind == "idle" else flit.data_message(rng))
    words = lane.words()
    lock, decoded, made, open_run = capture.lane_records(words, spacing, 3, True, lane_index=6, offsets=64)
    assert open_run is None
    assert [r.header.sequence for r in made] == [1, 2, 4, 5, 6, 7, 8, 9, 10]
    assert [r.header.run_length for r in made][:4] == [0, 2, 0, 1]
    first = made[0]
    assert len(first.payload) == 3 and first.header.lane == 6
    assert first.payload[1] == (flit.flit_value(lane.codewords[2].sent) >> 256) & (2 ** 256 - 1)
    assert first.trace_order()[-1] == first.header.pack()
    assert first.bank_order()[0] == first.header.pack()
    trace_words = [word for record in made for word in record.trace_order()]
    lasts = [index == len(record) - 1 for record in made for index in range(len(record))]
    check_trace_split(trace_words, lasts, [1, 2, 4, 5, 6, 7, 8, 9, 10])
    bank_words = [word for record in made for word in record.bank_order()]
    assert [r.header.sequence for r in records.parse_bank_words(bank_words)] == [1, 2, 4, 5, 6, 7, 8, 9, 10]


def test_credits_drop_whole_records():
    header = records.Header(sequence=1, lane=0, words=4)
    made = [records.Record(header, [0] * 4) for _ in range(3)]
    sent, dropped = records.apply_credits(made, [5, 4, 6])
    assert len(sent) == 2 and len(dropped) == 1 and dropped[0] is made[1]


def test_checks_reject_bad_inputs():
    rng = random.Random(8)
    codeword = random_codeword(rng)
    bad = list(codeword)
    bad[100] ^= 1
    assert rejects(check_syndromes_zero, bad)
    assert rejects(check_round_trip, codeword, stream.random_errors(rng, 16))
    assert rejects(check_flagged, codeword, stream.random_errors(rng, 15))
    errors = stream.random_errors(rng, 5)
    wrong_values = {position: value ^ 1 for position, value in errors.items()}
    syndrome_errors = stream.inject(codeword, errors)
    assert rejects(check_key_equation, stream.inject(syndrome_errors, {}), {**wrong_values})
    lane = stream.Lane(16, [0, 1, 2, 3], 90, 1, rng)
    for _ in range(3):
        lane.add(flit.data_message(rng))
    words = lane.words()
    assert rejects(check_marker_found, words, 16, lane.codewords[1].start_bit + 1, [0, 1, 2, 3])
    assert rejects(check_marker_found, words, 16, lane.codewords[1].start_bit, [1, 0, 2, 3])
    assert rejects(check_marker_found, words, 16, lane.codewords[1].start_bit, [0, 1, 2, 3], 8)
    header = records.Header(sequence=3, lane=1, words=2)
    assert rejects(check_header, header, [(99, 5, 3)])
    assert rejects(check_trace_split, [0, header.pack()], [False, True], [3])


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
