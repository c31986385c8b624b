"""Codebooks of the demapper and their local-rate bound."""

import itertools

CODEBOOKS = 4
DEFAULT_LONGEST = 5


def level_energy(sequence):
    return sum((2 * amplitude + 1) ** 2 for amplitude in sequence)


def head_payload_bits(codebook, longest):
    return longest - 2 + codebook


def head_sequences(codebook, longest):
    """Long codewords of one codebook, in payload-index order."""
    count = 2 ** (head_payload_bits(codebook, longest) - 1)
    candidates = [
        sequence
        for sequence in itertools.product(range(4), repeat=longest)
        if sequence[0] != 0
    ]
    candidates.sort(key=lambda sequence: (level_energy(sequence), sequence))
    return candidates[:count]


def codewords(codebook, longest=DEFAULT_LONGEST):
    """All codewords as (amplitudes, payload bit string)."""
    table = [((0,), "0")]
    index_bits = head_payload_bits(codebook, longest) - 1
    for index, sequence in enumerate(head_sequences(codebook, longest)):
        suffix = format(index, "0%db" % index_bits) if index_bits else ""
        table.append((sequence, "1" + suffix))
    return table


def amplitude_payload_worst(codebook, longest, cycles=2, dimensions=64):
    """Largest amplitude payload of codewords that start in a window of cycles."""
    window = cycles * dimensions
    head_bits = head_payload_bits(codebook, longest)
    best = 0
    for entry in range(longest):
        # best[p]: most bits from codewords starting at p or later inside the window
        gain = [0] * (window + 1)
        for position in range(window - 1, entry - 1, -1):
            fill = 1 + gain[position + 1]
            jump = position + longest
            head = head_bits + (gain[jump] if jump < window else 0)
            gain[position] = max(fill, head)
        best = max(best, gain[entry])
    return best


def least_parity(codebook, longest):
    """Parity signs needed in every two adjacent quarters of the pattern."""
    return max(0, amplitude_payload_worst(codebook, longest) + 128 - 256)


def mean_amplitude_rate(codebook, longest):
    head_bits = head_payload_bits(codebook, longest)
    mean_bits = 0.5 * 1 + 0.5 * head_bits
    mean_length = 0.5 * 1 + 0.5 * longest
    return mean_bits / mean_length


if __name__ == "__main__":
    for longest in range(3, 7):
        for codebook in range(CODEBOOKS):
            print(longest, codebook, len(codewords(codebook, longest)),
                  amplitude_payload_worst(codebook, longest),
                  least_parity(codebook, longest),
                  round(mean_amplitude_rate(codebook, longest), 3))
