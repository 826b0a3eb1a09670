# ----------------------------------------------------------------------------
# test_model.py : reference model against independent values
# ----------------------------------------------------------------------------

import hashlib
import random
import re
import sys
import tempfile
from itertools import product
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import scu_model as model

p = 0x78000001
R = 1 << 32
KECCAK256_EMPTY = "c5d2460186f7233c927e7db2dcc703c0e500b653ca82273b7bfad8045d85a470"


def read_vectors(path):
    lines = path.read_text().splitlines()
    return [[int(word, 16) for word in line.split()] for line in lines if not line.startswith("//")]


# ----------------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------------

def test_constants_match_package():
    package = (ROOT / "rtl" / "scu_pkg.sv").read_text()
    expected = {"MODULUS": p, "MODULUS_INV": pow(p, -1, R), "R_MOD_P": R % p, "R2_MOD_P": R * R % p}
    for name, value in expected.items():
        found = re.search(rf"\b{name}\s*=\s*32'h([0-9A-Fa-f_]+)", package)
        assert found, name
        assert int(found.group(1).replace("_", ""), 16) == value, name
        assert getattr(model, name) == value, name


def test_montmul():
    r_inverse = pow(R, -1, p)
    rng = random.Random(1)
    corners = (0, 1, 2, p - 2, p - 1, R % p, R * R % p)
    operands = list(product(corners, repeat=3))
    operands += [tuple(rng.randrange(p) for _ in range(3)) for _ in range(20000)]
    for a, b, c in operands:
        assert model.montmul(a, b, c) == (a * b + c * R) * r_inverse % p, (a, b, c)


def test_montgomery_conversion():
    rng = random.Random(2)
    for x in [0, 1, p - 1] + [rng.randrange(p) for _ in range(1000)]:
        assert model.to_mont(x) == x * R % p
        assert model.from_mont(x * R % p) == x


# ----------------------------------------------------------------------------
# Keccak
# ----------------------------------------------------------------------------

def test_keccak256_empty():
    transcript = model.Transcript()
    transcript.absorb([])
    assert transcript.state_bytes()[:32].hex() == KECCAK256_EMPTY


@pytest.mark.parametrize("length", [0, 1, 135, 136, 300])
def test_permutation_matches_sha3(length):
    # SHA3-256 runs the same permutation at rate 1088 with 0x06 as first pad byte.
    message = bytes(range(256)) * 2
    message = message[:length]
    padded = bytearray(message + b"\x06" + bytes(-(length + 1) % 136))
    padded[-1] |= 0x80
    lanes = [0] * 25
    for start in range(0, len(padded), 136):
        for i in range(17):
            lanes[i] ^= int.from_bytes(padded[start + 8 * i:start + 8 * i + 8], "little")
        lanes = model.keccak_f(lanes)
    digest = b"".join(lane.to_bytes(8, "little") for lane in lanes[:4])
    assert digest == hashlib.sha3_256(message).digest()


# ----------------------------------------------------------------------------
# Sumcheck
# ----------------------------------------------------------------------------

def evaluate_round(sums, x):
    g0, g1, g2 = sums
    half = pow(2, -1, p)
    return (g0 * (x - 1) * (x - 2) * half - g1 * x * (x - 2) + g2 * x * (x - 1) * half) % p


def multilinear(values, point):
    # r_1 binds the top index bit, since round 1 pairs j with j + 2^(n-1).
    n = len(point)
    total = 0
    for i, value in enumerate(values):
        weight = 1
        for k, r in enumerate(point):
            weight = weight * (r if i >> (n - 1 - k) & 1 else 1 - r) % p
        total += value * weight
    return total % p


@pytest.mark.parametrize("n", [1, 2, 7])
def test_sumcheck_identities(n):
    rng = random.Random(n)
    a_plain = [rng.randrange(p) for _ in range(1 << n)]
    b_plain = [rng.randrange(p) for _ in range(1 << n)]
    seeds = [rng.getrandbits(32) for _ in range(8)]
    a_mont = [x * R % p for x in a_plain]
    b_mont = [x * R % p for x in b_plain]
    result = model.run_instance(n, seeds, a_mont, b_mont)
    rounds = result.rounds
    challenges = result.challenges

    claim = sum(a * b for a, b in zip(a_plain, b_plain)) % p
    assert (rounds[0][0] + rounds[0][1]) % p == claim
    for k in range(1, n):
        assert (rounds[k][0] + rounds[k][1]) % p == evaluate_round(rounds[k - 1], challenges[k - 1])

    final = [result.beats[-1] >> (32 * i) & 0xFFFFFFFF for i in range(4)]
    assert final[0] == multilinear(a_plain, challenges)
    assert final[1] == multilinear(b_plain, challenges)
    assert final[2] == final[0] * final[1] % p
    assert final[2] == evaluate_round(rounds[-1], challenges[-1])
    assert final[3] == n

    for k in range(n):
        g0, g1, g2 = rounds[k]
        assert result.beats[k] == g0 | g1 << 32 | g2 << 64 | challenges[k] << 96


# ----------------------------------------------------------------------------
# SRAM layout
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("n", range(1, 13))
def test_sram_layout(n):
    for k in range(1, n + 1):
        places = [model.sram_location(n, k, j) for j in range(1 << (n - k))]
        assert len(set(places)) == len(places)
        for j, (_, column, address) in enumerate(places):
            assert column == j % 4 and address < 256

    # Pass 2 writes in place over the set-0 word that each group reads.
    if n >= 2:
        half = 1 << (n - 2)
        for j in range(half):
            assert model.sram_location(n, 2, j) == model.sram_location(n, 1, j)
            assert model.sram_location(n, 1, j + half)[0] == 1


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

def test_cases_up_to_date():
    with tempfile.TemporaryDirectory() as scratch:
        names = gen_cases.generate(Path(scratch))
        for name in names:
            committed = ROOT / "tests" / "cases" / name
            assert committed.exists(), f"{name} missing, run model/gen_cases.py"
            fresh = (Path(scratch) / name).read_bytes()
            assert committed.read_bytes() == fresh, f"{name} out of date, run model/gen_cases.py"


@pytest.mark.parametrize("name", ["n01", "n02", "n03", "extreme", "workload"])
def test_case_stream_layout(name):
    cases = ROOT / "tests" / "cases"
    config = [word for line in read_vectors(cases / f"{name}.cfg.hex") for word in line]
    din = [line[0] for line in read_vectors(cases / f"{name}.din.hex")]
    dout = [line[0] for line in read_vectors(cases / f"{name}.dout.hex")]
    n = config[0]
    half = 1 << (n - 1)
    assert config[9:] == [len(din), len(dout)] == [max(1, half // 4), n + 1]

    # Slot s of beat b is {B[j+P], B[j], A[j+P], A[j]} with j = 4b + s.
    a_table = [0] * (2 * half)
    b_table = [0] * (2 * half)
    unused = []
    for b, beat in enumerate(din):
        for s in range(4):
            words = [beat >> (128 * s + 32 * i) & 0xFFFFFFFF for i in range(4)]
            j = 4 * b + s
            if j < half:
                a_table[j], a_table[j + half], b_table[j], b_table[j + half] = words
            else:
                unused += words
    if n <= 2:
        assert len(set(unused)) == len(unused) == 4 * (4 - half)

    assert model.run_instance(n, config[1:9], a_table, b_table).beats == dout
