import itertools
import random

import pytest

from model import ecc

# the layout that the store's encoder and decoder share
VECTORS = {
    0x00000000: 0x00_00000000,
    0xFFFFFFFF: 0x18_FFFFFFFF,
    0x12345678: 0x6D_12345678,
    0x80000001: 0x65_80000001,
    0xDEADBEEF: 0x63_DEADBEEF,
}
MASKS = [0x56AAAD5B, 0x9B33366D, 0xE3C3C78E, 0x03FC07F0, 0x03FFF800, 0xFC000000]


def test_check_masks():
    assert ecc.CHECK_MASKS == MASKS


@pytest.mark.parametrize("data,word", VECTORS.items())
def test_encode_vectors(data, word):
    assert ecc.encode(data) == word
    assert ecc.decode(word) == (data, ecc.CLEAN)


@pytest.mark.parametrize("data", list(VECTORS) + [random.Random(7).getrandbits(32) for _ in range(4)])
def test_every_single_flip_is_corrected(data):
    word = ecc.encode(data)
    for position in range(ecc.CODE_BITS):
        assert ecc.decode(word ^ 1 << position) == (data, ecc.CORRECTED), position


@pytest.mark.parametrize("data", [0, 0xFFFFFFFF, 0x12345678])
def test_every_double_flip_is_detected(data):
    word = ecc.encode(data)
    for first, second in itertools.combinations(range(ecc.CODE_BITS), 2):
        corrupted = word ^ 1 << first ^ 1 << second
        assert ecc.decode(corrupted) == (corrupted & 0xFFFFFFFF, ecc.DOUBLE), (first, second)


def test_syndrome_names_the_data_bit():
    for d in range(32):
        assert ecc.syndrome(ecc.encode(0) ^ 1 << d) == ecc.POSITIONS[d]
    for i in range(6):
        assert ecc.syndrome(ecc.encode(0) ^ 1 << (32 + i)) == 1 << i
