import numpy as np

from . import CHIPS, ROOT

ZERO = 1e-9
MARGIN = 1e-3
TABLE = ROOT / "tests" / "cases" / "pss_ref.txt"


def m_sequence():
    # TS 38.211 section 7.4.2.2, [x6..x0] = 1110110
    x = [0, 1, 1, 0, 1, 1, 1]
    for index in range(127 - 7):
        x.append((x[index + 4] + x[index]) % 2)
    return x


def pss_sequence(n_id_2):
    x = m_sequence()
    return [1 - 2 * x[(n + 43 * n_id_2) % 127] for n in range(127)]


def subcarrier_chips(sequence):
    # subcarrier n - 63 goes to bin (n - 63) mod 128, bin 64 stays empty
    spectrum = np.zeros(CHIPS, dtype=complex)
    for n, value in enumerate(sequence):
        spectrum[(n - 63) % CHIPS] = value
    return np.fft.ifft(spectrum) * CHIPS


def sign_bits(chips):
    values = np.concatenate([chips.real, chips.imag])
    if np.any((np.abs(values) > ZERO) & (np.abs(values) < MARGIN)):
        raise ValueError("chip too close to zero for a sign decision")

    # exact zeros (Im of chips 0 and 64) count as +1
    bits_i = [1 if value < -ZERO else 0 for value in chips.real]
    bits_q = [1 if value < -ZERO else 0 for value in chips.imag]
    return bits_i, bits_q


def reference_bits(n_id_2):
    return sign_bits(subcarrier_chips(pss_sequence(n_id_2)))


def signs(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


def reference_signs():
    """Array (3, 2, 128) of +1/-1: PSS index, I/Q, chip."""
    return np.array([[signs(bits) for bits in reference_bits(n_id_2)] for n_id_2 in range(3)])


def read_table(path=TABLE):
    tables = []
    for line in path.read_text().split():
        bits = [int(character) for character in line]
        tables.append((bits[:CHIPS], bits[CHIPS:]))
    return tables
