"""Tests of the reference model and of the generated cases."""

import functools
import pathlib
import random
import shutil
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import codebooks  # noqa: E402
import gen_cases  # noqa: E402
import psdm_model as psdm  # noqa: E402

LOCK_SUPERFRAME = 2


# stimulus helpers

def noise_cycle(rng):
    return rng.getrandbits(512), rng.getrandbits(1024)


def noise_superframe(rng):
    return [psdm.alignment_cycle(rng)] + [noise_cycle(rng) for _ in range(psdm.PAYLOAD_CYCLES)]


@functools.lru_cache(maxsize=None)
def payload_frames(codebook, parity, words, count, seed, injections=(), choice="random"):
    """Two noise superframes for the lock, count payload superframes and one more alignment cycle."""
    rng = random.Random(seed)
    config = psdm.Config(codebook=codebook, words=words, parity=parity)
    placed = dict(injections)
    cycles = noise_superframe(rng) + noise_superframe(rng)
    payloads = []
    for number in range(LOCK_SUPERFRAME, LOCK_SUPERFRAME + count):
        groups = [psdm.encode_group(codebook, parity, rng, choice,
                                    **dict(placed.get((number, index), ())))
                  for index in range(psdm.SLICES)]
        payloads.append(groups)
        cycles += psdm.build_superframe(groups, rng)
    cycles.append(psdm.alignment_cycle(rng))
    return config, tuple(psdm.build_clocks(cycles, rng)), payloads


def clock_of(superframe, cycle):
    """Clock of a valid cycle in a stimulus without gaps."""
    return superframe * psdm.SF_CYCLES + cycle


def run(config, clocks, restarts=()):
    return psdm.Demapper(config).run(list(clocks), restarts)


# codebooks

def test_codebook_three_order():
    expected = ["10000", "10001", "10010", "10100", "11000", "10011", "10101", "10110",
                "11001", "11010", "11100", "20000", "10002", "10020", "10111", "10200",
                "11011", "11101", "11110", "12000", "20001", "20010", "20100", "21000",
                "10012", "10021", "10102", "10120", "10201", "10210", "11002", "11020"]
    heads = psdm.Codebook(3).heads
    assert psdm.LONGEST == 5
    assert ["".join(map(str, sequence)) for sequence, _ in heads] == expected
    assert [bits for _, bits in heads][:3] == ["100000", "100001", "100010"]
    assert ["".join(map(str, sequence)) for sequence, _ in psdm.Codebook(1).heads] == expected[:8]


def test_index_three_never_matches():
    for codebook in range(psdm.CODEBOOKS):
        assert all(3 not in sequence for sequence, _ in psdm.Codebook(codebook).heads)


def test_least_parity_table():
    assert [codebooks.least_parity(codebook, 4) for codebook in range(4)] == [1, 2, 3, 35]


def test_reset_parity_is_legal_everywhere():
    assert psdm.quarter_counts(psdm.PARITY_RESET) == [32, 32, 32, 32]
    assert all(psdm.parity_legal(codebook, psdm.PARITY_RESET) for codebook in range(4))


def test_bus_layout():
    rng = random.Random(0)
    groups = []
    for index in range(psdm.SLICES):
        amplitudes = [[0] * psdm.DIMS for _ in range(psdm.PAYLOAD_CYCLES)]
        amplitudes[0][index + 3] = 2
        signs = [0] * psdm.PAYLOAD_CYCLES
        signs[0] = 1 << (index + 5)
        groups.append(psdm.GroupPayload(amplitudes, signs, []))
    sign, amp = psdm.build_superframe(groups, rng)[1]
    for index in range(psdm.SLICES):
        assert (amp >> (128 * index + 2 * (index + 3))) & 3 == 2
        assert (sign >> (64 * index + index + 5)) & 1 == 1
    assert bin(amp).count("1") == psdm.SLICES
    assert bin(sign).count("1") == psdm.SLICES
    assert psdm.split_groups(amp)[6][9] == 2

    sign, amp = psdm.alignment_cycle(rng)
    assert amp & psdm.MASK128 == 0xAE822674_121E4F14_AD8A8A93_0C0041F4
    assert sign & psdm.MASK64 == 0x8F9C1493_725652AF
    line = "%0385x" % psdm.bus_value(psdm.Clock(1, sign, amp))
    assert len(line) == 385 and line[0] == "1"


# round trip

@pytest.mark.parametrize("longest", [3, 4, 5, 6])
@pytest.mark.parametrize("codebook", [0, 1, 2, 3])
def test_round_trip(codebook, longest):
    rng = random.Random(100 * longest + codebook)
    parity = psdm.random_parity(rng, codebook, 0.45, longest)
    book = psdm.Codebook(codebook, longest)
    payloads = {}
    for choice in ("random", "worst", "fill"):
        payload = payloads[choice] = psdm.encode_group(codebook, parity, rng, choice, longest)
        assert payload.error_cycle is None
        stream, error_cycle, kind = psdm.parse_group(book, parity, payload.amplitudes, payload.signs)
        assert (error_cycle, kind) == (None, None)
        assert stream == payload.stream()
        if longest == 4:
            assert all(index != 3 for cycle in payload.amplitudes for index in cycle)

    # straddling heads must occur for the test to mean something
    payload = payloads["random"]
    entry = straddles = 0
    for offset in range(psdm.PAYLOAD_CYCLES - 1):
        _, entry, _ = psdm.parse_cycle(book, payload.amplitudes[offset], payload.amplitudes[offset + 1], entry)
        straddles += entry > 0
    assert straddles > 10


def test_round_trip_through_demapper():
    parity = psdm.random_parity(random.Random(7), 2, 0.5)
    config, clocks, payloads = payload_frames(2, parity, 80, 2, 7)
    result = run(config, clocks)
    assert [superframe.start for superframe in result.superframes] == [clock_of(2, 0), clock_of(3, 0)]
    expected = []
    for superframe, groups in zip(result.superframes, payloads):
        slice_words = [psdm.cut_words(group.stream(), 80) for group in groups]
        assert superframe.streams == [group.stream() for group in groups]
        expected += [slice_words[index][word] for word in range(80) for index in range(8)]
    assert result.words == expected
    assert result.counters == {"PARSE_ERRORS": 0, "SHORT_FRAMES": 0, "SUPERFRAMES": 3}


def test_bit_order_in_word():
    stream = "1" + "0" * 255 + "01" + "0" * 254
    assert psdm.cut_words(stream, 2) == [1, 2]
    assert psdm.cut_words(stream[:300], 2) == [1, 0]


# parse errors

@pytest.mark.parametrize("cycle, position", [(1, 0), (128, 37), (200, 61), (254, 63), (255, 59)])
def test_no_match(cycle, position):
    rng = random.Random(cycle * 64 + position)
    book = psdm.Codebook(3)
    payload = psdm.encode_group(3, psdm.PARITY_RESET, rng, no_match=(cycle, position))
    assert payload.error_cycle == cycle
    stream, error_cycle, kind = psdm.parse_group(book, psdm.PARITY_RESET, payload.amplitudes, payload.signs)
    assert (error_cycle, kind) == (cycle, "no-match")
    assert stream == payload.stream()
    assert len(stream) == sum(len(bits) for bits in payload.cycle_bits[:cycle - 1])


def test_no_match_needs_next_cycle():
    book = psdm.Codebook(1)
    amplitudes = [0] * 61 + [1, 0, 0]
    assert psdm.parse_cycle(book, amplitudes, [0, 0] + [0] * 62, 0)[2] is None
    assert psdm.parse_cycle(book, amplitudes, [1, 0] + [0] * 62, 0)[2] is None
    assert psdm.parse_cycle(book, amplitudes, [2, 2] + [0] * 62, 0)[2] == "no-match"
    bits, entry, kind = psdm.parse_cycle(book, amplitudes, [1, 0] + [0] * 62, 0)
    assert (bits, entry) == ("0" * 61 + "1010", 2)


@pytest.mark.parametrize("position", [61, 62, 63])
def test_overrun_in_last_cycle(position):
    rng = random.Random(position)
    book = psdm.Codebook(3)
    payload = psdm.encode_group(3, psdm.PARITY_RESET, rng, overrun=position)
    stream, error_cycle, kind = psdm.parse_group(book, psdm.PARITY_RESET, payload.amplitudes, payload.signs)
    assert (error_cycle, kind) == (255, "overrun")
    assert stream == payload.stream() == "".join(payload.cycle_bits[:254])


def test_overrun_needs_a_head():
    book = psdm.Codebook(0)
    assert psdm.parse_cycle(book, [0] * 64, None, 0)[2] is None
    assert psdm.parse_cycle(book, [0] * 63 + [1], None, 0)[2] == "overrun"
    assert psdm.parse_cycle(book, [0] * 59 + [1, 0, 0, 0, 0], None, 0)[2] is None
    with pytest.raises(ValueError):
        psdm.encode_group(0, psdm.PARITY_RESET, random.Random(0), overrun=59)


def test_parse_error_keeps_complete_words():
    injections = (((2, 4), (("no_match", (100, 9)),)),)
    config, clocks, payloads = payload_frames(3, psdm.PARITY_RESET, 96, 2, 11, injections)
    result = run(config, clocks)
    assert [(error.slice, error.cycle, error.kind) for error in result.parse_errors] == [(4, 100, "no-match")]
    first = result.superframes[0]
    kept = payloads[0][4].stream()
    assert first.streams[4] == kept
    complete = len(kept) // 256
    assert 0 < complete < 96
    assert all(word != 0 for word in first.words[4][:complete])
    assert first.words[4][complete:] == [0] * (96 - complete)
    assert first.short == [False] * 4 + [True] + [False] * 3
    # no RESTART, so the slice stays in its error state
    assert result.superframes[1].streams[4] == ""
    assert result.superframes[1].words[4] == [0] * 96
    assert result.superframes[1].streams[3] == payloads[1][3].stream()
    assert result.counters == {"PARSE_ERRORS": 1, "SHORT_FRAMES": 2, "SUPERFRAMES": 3}


# RESTART

ERROR_SLICE = 3
ERROR_INJECTION = (((2, ERROR_SLICE), (("no_match", (120, 20)),)),)


def restart_run(restarts, injection=ERROR_INJECTION, count=3):
    config, clocks, payloads = payload_frames(1, psdm.PARITY_RESET, 40, count, 21, injection)
    result = run(config, clocks, restarts)
    parsed = [superframe.streams[ERROR_SLICE] != "" for superframe in result.superframes]
    return result, parsed, payloads


def test_error_state_holds_without_restart():
    result, parsed, _ = restart_run([])
    assert parsed == [True, False, False]
    assert result.counters["PARSE_ERRORS"] == 1
    assert result.counters["SHORT_FRAMES"] == 3


def test_restart_after_error_resumes_at_next_superframe():
    result, parsed, payloads = restart_run([(clock_of(2, 180), 1 << ERROR_SLICE)])
    assert parsed == [True, True, True]
    assert result.superframes[1].streams[ERROR_SLICE] == payloads[1][ERROR_SLICE].stream()
    assert result.counters["SHORT_FRAMES"] == 1


def test_restart_before_error_in_same_superframe():
    _, parsed, _ = restart_run([(clock_of(2, 60), 1 << ERROR_SLICE)])
    assert parsed == [True, True, True]


def test_restart_in_later_superframe():
    _, parsed, _ = restart_run([(clock_of(3, 100), 1 << ERROR_SLICE)])
    assert parsed == [True, False, True]


def test_restart_dropped_by_start_without_error():
    # written in the superframe before the one with the error
    injection = (((3, ERROR_SLICE), (("no_match", (120, 20)),)),)
    _, parsed, _ = restart_run([(clock_of(2, 100), 1 << ERROR_SLICE)], injection)
    assert parsed == [True, True, False]


def test_restart_of_other_slice_has_no_effect():
    result, parsed, _ = restart_run([(clock_of(2, 180), 0xFF & ~(1 << ERROR_SLICE))])
    assert parsed == [True, False, False]
    assert all(stream != "" for stream in result.superframes[2].streams[:ERROR_SLICE])


def test_restart_near_start_is_refused():
    for clock in (clock_of(3, 0) - 16, clock_of(3, 0), clock_of(3, 16), clock_of(2, 0) + 3):
        with pytest.raises(ValueError):
            restart_run([(clock, 1 << ERROR_SLICE)])
    _, parsed, _ = restart_run([(clock_of(3, 0) - 17, 1 << ERROR_SLICE)])
    assert parsed == [True, True, True]
    _, parsed, _ = restart_run([(clock_of(3, 17), 1 << ERROR_SLICE)])
    assert parsed == [True, False, True]


LAST_CYCLE_INJECTION = (((2, ERROR_SLICE), (("overrun", 62),)),)


def test_error_in_last_cycle_beats_coinciding_start():
    written = (clock_of(2, 100), 1 << ERROR_SLICE)
    result, parsed, _ = restart_run([written], LAST_CYCLE_INJECTION)
    assert [(error.cycle, error.clock) for error in result.parse_errors] == [(255, clock_of(3, 0))]
    assert parsed == [True, False, False]

    # the coinciding start drops the request, so a new one is needed
    _, parsed, _ = restart_run([written, (clock_of(3, 100), 1 << ERROR_SLICE)], LAST_CYCLE_INJECTION)
    assert parsed == [True, False, True]


def test_error_in_last_cycle_before_later_start():
    config, clocks, _ = payload_frames(1, psdm.PARITY_RESET, 40, 3, 21, LAST_CYCLE_INJECTION)
    # one clock without sym_valid between payload cycle 255 and the alignment cycle
    alignment = clock_of(3, 0)
    clocks = list(clocks[:alignment]) + [psdm.Clock(0, 0, 0)] + list(clocks[alignment:])
    result = run(config, clocks, [(clock_of(2, 100), 1 << ERROR_SLICE)])
    assert [superframe.start for superframe in result.superframes] == [clock_of(2, 0), alignment + 1,
                                                                        clock_of(4, 0) + 1]
    assert [error.clock for error in result.parse_errors] == [alignment]
    assert [superframe.streams[ERROR_SLICE] != "" for superframe in result.superframes] == [True, True, True]
    result = run(config, clocks)
    assert [superframe.streams[ERROR_SLICE] != "" for superframe in result.superframes] == [True, False, False]


def test_resync_clears_error_state():
    config, clocks, payloads = payload_frames(1, psdm.PARITY_RESET, 40, 6, 21, ERROR_INJECTION)
    lost = clock_of(3, 100)
    back = clock_of(4, 0)
    clocks = list(clocks[:lost]) + [psdm.Clock(0, 0, 0)] * 600 + list(clocks[back:])
    result = run(config, clocks)
    assert len(result.locks) == 2
    streams = [superframe.streams[ERROR_SLICE] for superframe in result.superframes]
    assert streams[0] == payloads[0][ERROR_SLICE].stream()
    assert streams[1:] == [payloads[4][ERROR_SLICE].stream(), payloads[5][ERROR_SLICE].stream()]


# words

def test_disabled_sends_nothing():
    config, clocks, _ = payload_frames(3, psdm.PARITY_RESET, 96, 1, 31, (), "fill")
    result = psdm.Demapper(psdm.Config(codebook=3, words=96, enable=False)).run(list(clocks))
    assert result.locks == [clock_of(2, 0)]
    assert result.words == []
    assert result.counters == {"PARSE_ERRORS": 0, "SHORT_FRAMES": 0, "SUPERFRAMES": 2}


def test_short_superframe():
    config, clocks, payloads = payload_frames(3, psdm.PARITY_RESET, 96, 1, 31, (), "fill")
    result = run(config, clocks)
    superframe = result.superframes[0]
    assert len(superframe.streams[0]) == 255 * (64 + 32)
    assert all(superframe.short)
    assert all(words[-1] == 0 and words[-2] != 0 for words in superframe.words)
    assert result.counters["SHORT_FRAMES"] == 8
    assert len(result.words) == 8 * 96


def test_no_words():
    config, clocks, _ = payload_frames(3, psdm.PARITY_RESET, 0, 1, 31, (), "fill")
    result = run(config, clocks)
    assert result.words == []
    assert result.counters == {"PARSE_ERRORS": 0, "SHORT_FRAMES": 0, "SUPERFRAMES": 2}


def test_filler_dropped():
    config, clocks, payloads = payload_frames(2, psdm.PARITY_RESET, 3, 2, 41)
    result = run(config, clocks)
    assert len(result.words) == 2 * 8 * 3
    expected = []
    for groups in payloads:
        slice_words = [psdm.cut_words(group.stream()[:768], 3) for group in groups]
        expected += [slice_words[index][word] for word in range(3) for index in range(8)]
    assert result.words == expected
    assert result.counters["SHORT_FRAMES"] == 0


# aligner

def aligned_clocks(alignments, valid_cycles, rng, flips=None, gaps=None, idle=0):
    """Noise cycles with the alignment word at the given valid-cycle numbers."""
    flips = flips or {}
    cycles = [psdm.alignment_cycle(rng, flips.get(number, 0)) if number in alignments else noise_cycle(rng)
              for number in range(valid_cycles)]
    return psdm.build_clocks(cycles, rng, gaps, idle)


def aligner(clocks):
    config = psdm.Config(codebook=0, words=0)
    return psdm.Demapper(config).run(clocks)


def test_hunt_stays_without_alignment():
    result = aligner(aligned_clocks(set(), 1000, random.Random(1)))
    assert set(result.states) == {psdm.HUNT}


def test_lock_on_third_match():
    result = aligner(aligned_clocks({5, 261, 517, 773}, 800, random.Random(2)))
    assert result.states[4] == psdm.HUNT
    assert result.states[5] == psdm.CONFIRM
    assert result.states[516] == psdm.CONFIRM
    assert result.states[517] == psdm.LOCK
    assert result.locks == [517]
    assert result.counters["SUPERFRAMES"] == 2


def test_match_tolerates_three_bit_errors():
    rng = random.Random(3)
    result = aligner(aligned_clocks({0, 256, 512}, 600, rng, flips={0: 3, 256: 3, 512: 3}))
    assert result.locks == [512]
    result = aligner(aligned_clocks({0, 256, 512}, 600, rng, flips={256: 4}))
    assert result.locks == []
    assert result.states[300] == psdm.HUNT


def test_confirm_miss_returns_to_hunt():
    # the third alignment word is one cycle late, so hunting starts again from it
    result = aligner(aligned_clocks({0, 256, 513, 769, 1025}, 1100, random.Random(4)))
    assert result.states[511] == psdm.CONFIRM
    assert result.states[512] == psdm.HUNT
    assert result.states[513] == psdm.CONFIRM
    assert result.locks == [1025]


def test_gaps_do_not_count():
    gaps = {100: 50, 256: 7, 400: 511}
    clocks = aligned_clocks({0, 256, 512}, 600, random.Random(5), gaps=gaps)
    result = aligner(clocks)
    assert result.locks == [512 + 50 + 7 + 511]


def test_misses_in_lock():
    rng = random.Random(6)
    # three misses then a match keep lock, four misses drop it
    alignments = {0, 256, 512, 512 + 256 * 4}
    clocks = aligned_clocks(alignments, 256 * 12 + 1, rng)
    result = aligner(clocks)
    assert result.locks == [512]
    assert result.drops == [(512 + 256 * 8, "misses")]
    assert result.lof
    assert result.states[512 + 256 * 8 - 1] == psdm.LOCK
    assert result.states[512 + 256 * 8] == psdm.HUNT
    assert result.counters["SUPERFRAMES"] == 8


def test_superframes_leave_through_misses_until_drop():
    parity = psdm.PARITY_RESET
    config, clocks, payloads = payload_frames(0, parity, 2, 6, 51, (), "fill")
    clocks = list(clocks)
    # spoil the alignment words of superframes 4 to 7
    for number in (4, 5, 6, 7):
        index = clock_of(number, 0)
        clocks[index] = psdm.Clock(1, clocks[index].sign ^ 0xF, clocks[index].amp)
    result = run(config, clocks)
    assert [superframe.start for superframe in result.superframes] == [clock_of(2, 0), clock_of(3, 0),
                                                                        clock_of(4, 0), clock_of(5, 0)]
    assert result.drops == [(clock_of(7, 0), "misses")]
    assert len(result.words) == 4 * 8 * 2


@pytest.mark.parametrize("gap, dropped", [(511, False), (512, True)])
def test_carrier_timeout_in_lock(gap, dropped):
    rng = random.Random(7)
    clocks = aligned_clocks({0, 256, 512, 768}, 800, rng, gaps={600: gap})
    result = aligner(clocks)
    assert result.locks == [512]
    assert bool(result.drops) == dropped
    assert result.lof == dropped
    if dropped:
        assert result.drops == [(600 + 511, "timeout")]
        assert result.states[600 + 510] == psdm.LOCK
        assert result.states[600 + 511] == psdm.HUNT
    else:
        assert result.states[-1] == psdm.LOCK
        assert result.counters["SUPERFRAMES"] == 2


def test_carrier_timeout_in_confirm():
    clocks = aligned_clocks({0, 256, 512}, 600, random.Random(8), gaps={100: 512})
    result = aligner(clocks)
    assert result.locks == []
    assert not result.lof
    assert result.states[99 + 512] == psdm.HUNT


def test_relock_sends_from_new_lock():
    config, clocks, _ = payload_frames(0, psdm.PARITY_RESET, 1, 6, 61, (), "fill")
    # lose the carrier in superframe 3 and bring it back at superframe 4
    lost = clock_of(3, 100)
    back = clock_of(4, 0)
    clocks = list(clocks[:lost]) + [psdm.Clock(0, 0, 0)] * 600 + list(clocks[back:])
    shift = lost + 600 - back
    result = run(config, clocks)
    assert result.drops == [(lost + 511, "timeout")]
    assert result.locks == [clock_of(2, 0), clock_of(6, 0) + shift]
    assert [superframe.start for superframe in result.superframes] == [
        clock_of(2, 0), clock_of(6, 0) + shift, clock_of(7, 0) + shift]


# local-rate bound

@pytest.mark.parametrize("longest", [3, 4, 5, 6])
def test_worst_window_matches_codebook_rule(longest):
    for codebook in range(4):
        _, bits = psdm.worst_window_plan(codebook, longest)
        assert bits == codebooks.amplitude_payload_worst(codebook, longest)


def test_local_rate_bound():
    rows = psdm.local_rate_table()
    assert len(rows) == 16
    for row in rows:
        assert row["worst"] <= 256, row
        if row["least"]:
            assert row["fewer"] > 256, row
    assert all(row["fewer"] is not None for row in rows if row["longest"] == 4)
    assert all(row["passed"] for row in rows)


def test_worst_sequence_reaches_the_bound():
    parity = psdm.spread_parity(30)
    payload = psdm.encode_group(3, parity, random.Random(1), "worst")
    pairs = psdm.pair_bits(payload)
    assert pairs[0] == 158 + 128 - 30
    assert max(pairs) == 256
    # heads of 6 bits back to back after the window: 12 or 13 start in payload cycle 100
    signs = 64 - psdm.quarter_counts(parity)[3]
    assert len(payload.cycle_bits[99]) in (12 * 6 + signs, 13 * 6 + signs)


# generated cases

def test_cases_match_generator():
    result = subprocess.run([sys.executable, str(REPOSITORY / "model" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


def test_case_check_fails_on_changed_file(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(REPOSITORY / "tests" / "cases", copy)
    lines = (copy / "model_cb1.col.hex").read_text().splitlines()
    lines[5] = "%064x" % (int(lines[5], 16) ^ 1)
    (copy / "model_cb1.col.hex").write_text("\n".join(lines) + "\n")
    assert gen_cases.main(["--check", "--cases", str(copy)]) == 1


def test_case_files_fit():
    for path in (REPOSITORY / "tests" / "cases").glob("*.sym.hex"):
        assert path.stat().st_size < gen_cases.SIZE_LIMIT
        assert path.read_text().startswith("// Generated by model/gen_cases.py")
