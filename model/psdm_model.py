"""Reference model of the demapper: transmitter, frame builder and demapper."""

import argparse
import dataclasses
import random
import sys
from collections import namedtuple

import codebooks

SLICES = 8
DIMS = 64
PAYLOAD_CYCLES = 255
SF_CYCLES = 256
WORD_BITS = 256
MAX_WORDS = 96
LONGEST = codebooks.DEFAULT_LONGEST
CODEBOOKS = codebooks.CODEBOOKS

ALIGN_AMP = 0xAE822674_121E4F14_AD8A8A93_0C0041F4
ALIGN_SIGN = 0x8F9C1493_725652AF
ALIGN_BITS = 192
ALIGN_ERRORS = 3
CONFIRM_MATCHES = 3
LOCK_MISSES = 4
CARRIER_TIMEOUT = 512

# stream bits in any two adjacent payload cycles, one word per two clocks
PAIR_LIMIT = WORD_BITS

PARITY_RESET = int("AAAAAAAA" * 8, 16)
COUNTER_MAX = 0xFFFF

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# A RESTART written this close to a superframe start may act at either of two
# starts, so the model refuses such stimuli.
RESTART_GUARD = 16

HUNT = "hunt"
CONFIRM = "confirm"
LOCK = "lock"

Clock = namedtuple("Clock", "valid sign amp")

BYTE_INDICES = [tuple((byte >> (2 * place)) & 3 for place in range(4)) for byte in range(256)]


class Codebook:
    """Fill and head codewords of one codebook."""

    def __init__(self, codebook, longest=LONGEST):
        table = codebooks.codewords(codebook, longest)
        self.codebook = codebook
        self.longest = longest
        self.heads = table[1:]
        self.lookup = dict(self.heads)
        self.head_bits = codebooks.head_payload_bits(codebook, longest)
        wider = codebooks.head_sequences(codebook + 1, longest)
        self.first_outside = wider[len(self.heads)]


# parity pattern

def parity_quarter(parity, quarter):
    return (parity >> (DIMS * quarter)) & MASK64


def quarter_of(cycle):
    return (cycle - 1) % 4


def quarter_counts(parity):
    return [parity_quarter(parity, quarter).bit_count() for quarter in range(4)]


def pair_counts(parity):
    counts = quarter_counts(parity)
    return [counts[quarter] + counts[(quarter + 1) % 4] for quarter in range(4)]


def parity_legal(codebook, parity, longest=LONGEST):
    return min(pair_counts(parity)) >= codebooks.least_parity(codebook, longest)


def spread_parity(per_pair):
    """Pattern with per_pair ones in every two adjacent quarters, spread evenly."""
    parity = 0
    for quarter in range(4):
        count = (per_pair + 1) // 2 if quarter % 2 == 0 else per_pair // 2
        for place in range(count):
            parity |= 1 << (DIMS * quarter + place * DIMS // count)
    return parity


def random_parity(rng, codebook, density, longest=LONGEST):
    while True:
        parity = 0
        for bit in range(4 * DIMS):
            if rng.random() < density:
                parity |= 1 << bit
        if parity_legal(codebook, parity, longest):
            return parity


def data_sign_dims(parity):
    return [[d for d in range(DIMS) if not (parity_quarter(parity, quarter) >> d) & 1]
            for quarter in range(4)]


def data_sign_bits(sign, dims):
    text = format(sign, "064b")[::-1]
    return "".join(text[d] for d in dims)


# transmitter

@dataclasses.dataclass
class GroupPayload:
    amplitudes: list
    signs: list
    cycle_bits: list
    error_cycle: int = None

    def stream(self):
        """Stream bits the demapper keeps, up to the payload cycle with the parse error."""
        end = PAYLOAD_CYCLES if self.error_cycle is None else self.error_cycle - 1
        return "".join(self.cycle_bits[:end])


def worst_window_plan(codebook, longest=LONGEST, window=2 * DIMS):
    """Head or fill at each place of a window, maximizing the payload of codewords starting in it."""
    head_bits = codebooks.head_payload_bits(codebook, longest)
    gain = [0] * (window + 1)
    heads = [False] * window
    for place in range(window - 1, -1, -1):
        fill = 1 + gain[place + 1]
        jump = place + longest
        head = head_bits + (gain[jump] if jump < window else 0)
        heads[place] = head >= fill
        gain[place] = max(fill, head)

    plan = [False] * window
    place = 0
    while place < window:
        plan[place] = heads[place]
        place += longest if heads[place] else 1
    return plan, gain[0]


def encode_group(codebook, parity, rng, choice="random", longest=LONGEST,
                 no_match=None, overrun=None, window=1):
    """One group's payload cycles for one superframe.

    no_match=(cycle, position) puts a sequence that matches no codeword at
    that start. overrun=position starts a head at that position of payload
    cycle 255 so that it runs past the superframe. window is the first of the
    two payload cycles that choice="worst" maximizes.
    """
    book = Codebook(codebook, longest)
    total = PAYLOAD_CYCLES * DIMS
    flat = [0] * total
    starts = []
    error_cycle = None

    target = None
    if no_match is not None:
        cycle, position = no_match
        target = (cycle - 1) * DIMS + position
        if target + longest > total:
            raise ValueError("no-match codeword would run past payload cycle 255")
    if overrun is not None:
        if not DIMS - longest < overrun < DIMS:
            raise ValueError("an overrun head must start in the last %d positions" % (longest - 1))
        target = total - DIMS + overrun

    plan_start = (window - 1) * DIMS
    plan = None
    if choice == "worst":
        plan, _ = worst_window_plan(codebook, longest)
    elif choice not in ("random", "fill"):
        raise ValueError("unknown choice %r" % choice)

    index = 0
    while index < total:
        if index == target:
            if overrun is not None:
                sequence, _ = book.heads[rng.randrange(len(book.heads))]
                flat[index:] = sequence[:total - index]
                error_cycle = PAYLOAD_CYCLES
                break
            flat[index:index + longest] = book.first_outside
            error_cycle = no_match[0]
            index += longest
            continue

        room = total - index
        if target is not None and index < target:
            room = target - index
        if choice == "random":
            take_head = rng.getrandbits(1) == 1
        elif choice == "fill":
            take_head = False
        elif index < plan_start:
            take_head = False
        elif index < plan_start + len(plan):
            take_head = plan[index - plan_start]
        else:
            take_head = book.head_bits >= longest

        if take_head and room >= longest:
            sequence, bits = book.heads[rng.randrange(len(book.heads))]
        else:
            sequence, bits = (0,), "0"
        flat[index:index + len(sequence)] = sequence
        starts.append((index, bits))
        index += len(sequence)

    amplitude_bits = [[] for _ in range(PAYLOAD_CYCLES)]
    for index, bits in starts:
        amplitude_bits[index // DIMS].append(bits)

    dims = data_sign_dims(parity)
    amplitudes = []
    signs = []
    cycle_bits = []
    for offset in range(PAYLOAD_CYCLES):
        sign = rng.getrandbits(DIMS)
        amplitudes.append(flat[offset * DIMS:(offset + 1) * DIMS])
        signs.append(sign)
        cycle = offset + 1
        cycle_bits.append("".join(amplitude_bits[offset]) + data_sign_bits(sign, dims[quarter_of(cycle)]))
    return GroupPayload(amplitudes, signs, cycle_bits, error_cycle)


# frame builder

def group_amp(amplitudes):
    packed = bytes(amplitudes[place] | amplitudes[place + 1] << 2 | amplitudes[place + 2] << 4
                   | amplitudes[place + 3] << 6 for place in range(0, DIMS, 4))
    return int.from_bytes(packed, "little")


def alignment_cycle(rng, flips=0):
    word = ALIGN_SIGN << 128 | ALIGN_AMP
    flipped = set()
    while len(flipped) < flips:
        flipped.add(rng.randrange(ALIGN_BITS))
    for bit in flipped:
        word ^= 1 << bit
    amp = (word & MASK128) | rng.getrandbits(128 * (SLICES - 1)) << 128
    sign = (word >> 128) | rng.getrandbits(64 * (SLICES - 1)) << 64
    return sign, amp


def build_superframe(groups, rng, flips=0):
    """256 symbol cycles as (sign, amp), alignment cycle first."""
    cycles = [alignment_cycle(rng, flips)]
    for offset in range(PAYLOAD_CYCLES):
        sign = 0
        amp = 0
        for slice_index in reversed(range(SLICES)):
            group = groups[slice_index]
            sign = sign << DIMS | group.signs[offset]
            amp = amp << (2 * DIMS) | group_amp(group.amplitudes[offset])
        cycles.append((sign, amp))
    return cycles


def build_clocks(cycles, rng, gaps=None, idle=0):
    """Clocks of the symbol bus. gaps maps a valid-cycle number to the idle clocks before it."""
    gaps = gaps or {}
    clocks = []

    def idle_clock():
        return Clock(0, rng.getrandbits(512), rng.getrandbits(1024))

    for number, (sign, amp) in enumerate(cycles):
        for _ in range(gaps.get(number, 0)):
            clocks.append(idle_clock())
        clocks.append(Clock(1, sign, amp))
    for _ in range(idle):
        clocks.append(idle_clock())
    return clocks


def bus_value(clock):
    return clock.valid << 1536 | clock.sign << 1024 | clock.amp


# demapper

@dataclasses.dataclass
class Config:
    codebook: int = 0
    words: int = MAX_WORDS
    parity: int = PARITY_RESET
    enable: bool = True
    longest: int = LONGEST


@dataclasses.dataclass
class ParseError:
    slice: int
    start: int
    cycle: int
    kind: str
    clock: int


@dataclasses.dataclass
class Superframe:
    start: int
    streams: list
    words: list
    short: list


@dataclasses.dataclass
class Result:
    words: list
    superframes: list
    counters: dict
    states: list
    locks: list
    drops: list
    lof: bool
    parse_errors: list


def split_groups(amp):
    data = amp.to_bytes(2 * SLICES * DIMS // 8, "little")
    step = 2 * DIMS // 8
    return [[index for byte in data[slice_index * step:(slice_index + 1) * step]
             for index in BYTE_INDICES[byte]] for slice_index in range(SLICES)]


def align_errors(sign, amp):
    return ((sign & MASK64) ^ ALIGN_SIGN).bit_count() + ((amp & MASK128) ^ ALIGN_AMP).bit_count()


def parse_cycle(book, amplitudes, following, entry):
    """Bits of the codewords that start in one payload cycle, the next entry and any parse error.

    following holds the next payload cycle's amplitudes, or None for payload cycle 255.
    """
    longest = book.longest
    position = entry
    bits = []
    while position < DIMS:
        if amplitudes[position] == 0:
            bits.append("0")
            position += 1
            continue
        end = position + longest
        if end > DIMS:
            if following is None:
                return "", 0, "overrun"
            sequence = amplitudes[position:] + following[:end - DIMS]
        else:
            sequence = amplitudes[position:end]
        word = book.lookup.get(tuple(sequence))
        if word is None:
            return "", 0, "no-match"
        bits.append(word)
        position = end
    return "".join(bits), position - DIMS, None


def parse_group(book, parity, amplitudes, signs):
    """One group's stream over one superframe, with the cycle and kind of any parse error."""
    dims = data_sign_dims(parity)
    entry = 0
    parts = []
    for offset in range(PAYLOAD_CYCLES):
        cycle = offset + 1
        following = amplitudes[offset + 1] if cycle < PAYLOAD_CYCLES else None
        bits, entry, kind = parse_cycle(book, amplitudes[offset], following, entry)
        if kind:
            return "".join(parts), cycle, kind
        parts.append(bits + data_sign_bits(signs[offset], dims[quarter_of(cycle)]))
    return "".join(parts), None, None


def cut_words(stream, count):
    """Words 0 to count-1 of a stream, bit i of word j being stream bit 256j+i. Incomplete words are 0."""
    words = []
    for index in range(count):
        chunk = stream[WORD_BITS * index:WORD_BITS * (index + 1)]
        words.append(int(chunk[::-1], 2) if len(chunk) == WORD_BITS else 0)
    return words


class SliceState:
    def __init__(self):
        self.error = False
        self.error_found = -1
        self.last_start = -1
        self.clear()

    def clear(self):
        self.entry = 0
        self.parts = []
        self.pending = None


class Demapper:
    """Clock-by-clock reference of demap_top with static register settings."""

    def __init__(self, config, check_parity=True):
        if not 0 <= config.codebook < CODEBOOKS:
            raise ValueError("CODEBOOK out of range")
        if not 0 <= config.words <= MAX_WORDS:
            raise ValueError("WORDS out of range")
        # Which words an illegal pattern loses depends on buffer timing, which is not modeled.
        if check_parity and not parity_legal(config.codebook, config.parity, config.longest):
            raise ValueError("PARITY is illegal for CODEBOOK %d" % config.codebook)
        self.config = config
        self.book = Codebook(config.codebook, config.longest)
        self.dims = data_sign_dims(config.parity)

    def run(self, clocks, restarts=()):
        """restarts holds (clock, mask) pairs: RESTART written with mask at that clock."""
        self.restarts = [[clock for clock, mask in restarts if (mask >> index) & 1]
                         for index in range(SLICES)]
        self.slices = [SliceState() for _ in range(SLICES)]
        self.counters = {"PARSE_ERRORS": 0, "SHORT_FRAMES": 0, "SUPERFRAMES": 0}
        self.superframes = []
        self.words = []
        self.parse_errors = []
        self.locks = []
        self.drops = []
        self.lof = False
        self.current = None
        self.starts = []

        states = []
        state = HUNT
        matches = since = position = misses = idle = 0
        for clock, (valid, sign, amp) in enumerate(clocks):
            if not valid:
                idle += 1
                if idle == CARRIER_TIMEOUT and state != HUNT:
                    if state == LOCK:
                        self._drop(clock, "timeout")
                    state = HUNT
                states.append(state)
                continue

            idle = 0
            match = align_errors(sign, amp) <= ALIGN_ERRORS

            if state == HUNT:
                if match:
                    state = CONFIRM
                    matches = 1
                    since = 0
            elif state == CONFIRM:
                since += 1
                if since == SF_CYCLES:
                    if not match:
                        state = HUNT
                    else:
                        matches += 1
                        since = 0
                        if matches == CONFIRM_MATCHES:
                            state = LOCK
                            position = misses = 0
                            self._lock(clock)
            else:
                position = (position + 1) % SF_CYCLES
                if position == 0:
                    misses = 0 if match else misses + 1
                    if misses == LOCK_MISSES:
                        self._drop(clock, "misses")
                        state = HUNT
                    else:
                        self._finish()
                        self._start(clock)
                else:
                    self._payload(clock, position, sign, amp)
            states.append(state)

        self._check_restarts()
        counters = {name: min(value, COUNTER_MAX) for name, value in self.counters.items()}
        return Result(self.words, self.superframes, counters, states, self.locks,
                      self.drops, self.lof, self.parse_errors)

    def _lock(self, clock):
        self.locks.append(clock)
        self._start(clock)

    def _drop(self, clock, reason):
        self.drops.append((clock, reason))
        self.lof = True
        self.current = None
        for state in self.slices:
            state.error = False
            state.clear()

    def _start(self, clock):
        self.counters["SUPERFRAMES"] += 1
        self.starts.append(clock)
        if not self.config.enable:
            self.current = None
            return
        for index, state in enumerate(self.slices):
            requested = any(state.last_start < write < clock for write in self.restarts[index])
            # an error found in the clock in which the alignment cycle enters wins over the start
            if state.error and requested and state.error_found != clock:
                state.error = False
            state.last_start = clock
            state.clear()
        self.current = clock

    def _payload(self, clock, cycle, sign, amp):
        if self.current is None:
            return

        groups = split_groups(amp)
        for index, state in enumerate(self.slices):
            arrived = (cycle, groups[index], (sign >> (DIMS * index)) & MASK64, clock)
            if state.pending is not None:
                self._parse(index, state, state.pending, arrived[1], clock)
                state.pending = None
            if cycle == PAYLOAD_CYCLES:
                self._parse(index, state, arrived, None, clock)
            else:
                state.pending = arrived

    def _parse(self, index, state, pending, following, clock):
        if state.error:
            return
        cycle, amplitudes, sign, arrival = pending
        bits, state.entry, kind = parse_cycle(self.book, amplitudes, following, state.entry)
        if kind is None:
            state.parts.append(bits + data_sign_bits(sign, self.dims[quarter_of(cycle)]))
            return

        # payload cycle 255 is decoded in the clock after it enters, the others when their successor enters
        found = clock + 1 if following is None else clock
        state.error = True
        state.error_found = found
        self.parse_errors.append(ParseError(index, self.current, cycle, kind, found))
        self.counters["PARSE_ERRORS"] += 1

    def _finish(self):
        if self.current is None:
            return
        count = self.config.words
        streams = []
        words = []
        short = []
        for state in self.slices:
            stream = "".join(state.parts)
            streams.append(stream)
            words.append(cut_words(stream, count))
            short.append(len(stream) < WORD_BITS * count)
        self.counters["SHORT_FRAMES"] += sum(short)
        self.superframes.append(Superframe(self.current, streams, words, short))
        for index in range(count):
            for slice_words in words:
                self.words.append(slice_words[index])
        self.current = None

    def _check_restarts(self):
        for index in range(SLICES):
            for write in self.restarts[index]:
                if any(abs(write - start) <= RESTART_GUARD for start in self.starts):
                    raise ValueError("RESTART of slice %d at clock %d is within %d clocks of a "
                                     "superframe start" % (index, write, RESTART_GUARD))


# local-rate bound

def pair_bits(payload):
    sizes = [len(bits) for bits in payload.cycle_bits]
    return [sizes[offset] + sizes[offset + 1] for offset in range(PAYLOAD_CYCLES - 1)]


def local_rate_worst(codebook, parity, longest=LONGEST, seed=1):
    """Most stream bits in two adjacent payload cycles, with the worst window on each quarter pair."""
    rng = random.Random(seed)
    worst = 0
    for window in range(1, 5):
        payload = encode_group(codebook, parity, rng, "worst", longest, window=window)
        worst = max(worst, max(pair_bits(payload)))
    return worst


def drop_one_parity(parity):
    """The pattern less its lowest one in quarter 0, so pairs 3-0 and 0-1 lose one."""
    quarter = parity_quarter(parity, 0)
    return parity & ~(quarter & -quarter)


def local_rate_table(longests=(3, 4, 5, 6)):
    rows = []
    for longest in longests:
        for codebook in range(CODEBOOKS):
            least = codebooks.least_parity(codebook, longest)
            parity = spread_parity(least)
            worst = local_rate_worst(codebook, parity, longest)
            fewer = None
            if least > 0:
                fewer = local_rate_worst(codebook, drop_one_parity(parity), longest)
            passed = worst <= PAIR_LIMIT and (fewer is None or fewer > PAIR_LIMIT)
            rows.append({"longest": longest, "codebook": codebook, "least": least,
                         "worst": worst, "fewer": fewer, "passed": passed})
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--longest", type=int, nargs="*", default=[3, 4, 5, 6])
    arguments = parser.parse_args(argv)

    rows = local_rate_table(arguments.longest)
    print("%2s %8s %6s %13s %13s %s" % ("L", "codebook", "parity", "bits (least)", "bits (fewer)", "result"))
    for row in rows:
        fewer = "-" if row["fewer"] is None else str(row["fewer"])
        print("%2d %8d %6d %13d %13s %s" % (row["longest"], row["codebook"], row["least"],
                                             row["worst"], fewer, "pass" if row["passed"] else "FAIL"))
    return 0 if all(row["passed"] for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
