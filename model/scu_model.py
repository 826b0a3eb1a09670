# ----------------------------------------------------------------------------
# scu_model.py : bit-exact reference model of Neepawa-SCU
# ----------------------------------------------------------------------------

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------------

MODULUS     = 0x78000001            # p = 2^31 - 2^27 + 1
MODULUS_INV = 0x88000001            # p^-1 mod 2^32
R           = 1 << 32
R_MOD_P     = R % MODULUS           # Montgomery one
R2_MOD_P    = R * R % MODULUS
MASK32      = R - 1
MASK64      = (1 << 64) - 1


def montmul(a, b, c=0):
    """Return (a*b + c*R) * R^-1 mod p, fully reduced, for a, b and c below p.

    This is the multiply-add of scu_montmul. A product is montmul(a, b) and a
    fold X + r*d is montmul(r, d, X), all operands in Montgomery form.
    """
    assert 0 <= a < MODULUS and 0 <= b < MODULUS and 0 <= c < MODULUS
    t = a * b + c * R
    q = t * MODULUS_INV & MASK32
    u = (t - q * MODULUS) >> 32

    # The c*R term lifts t up to p^2 + p*R, so u spans (-p, 1.47p) and one
    # correction either way is needed, as in the multiplier's last stage.
    if u < 0:
        u += MODULUS
    elif u >= MODULUS:
        u -= MODULUS
    assert 0 <= u < MODULUS
    return u


def to_mont(x):
    """Return x*R mod p for a canonical x."""
    return montmul(x, R2_MOD_P)


def from_mont(x):
    """Return the canonical value of a Montgomery-form x (REDC)."""
    return montmul(x, 1)


# ----------------------------------------------------------------------------
# Keccak-f[1600]
# ----------------------------------------------------------------------------

ROUND_CONSTANTS = (
    0x0000000000000001, 0x0000000000008082, 0x800000000000808A, 0x8000000080008000,
    0x000000000000808B, 0x0000000080000001, 0x8000000080008081, 0x8000000000008009,
    0x000000000000008A, 0x0000000000000088, 0x0000000080008009, 0x000000008000000A,
    0x000000008000808B, 0x800000000000008B, 0x8000000000008089, 0x8000000000008003,
    0x8000000000008002, 0x8000000000000080, 0x000000000000800A, 0x800000008000000A,
    0x8000000080008081, 0x8000000000008080, 0x0000000080000001, 0x8000000080008008,
)

# Rotation of lane x + 5y
ROTATION_OFFSETS = (
     0,  1, 62, 28, 27,
    36, 44,  6, 55, 20,
     3, 10, 43, 25, 39,
    41, 45, 15, 21,  8,
    18,  2, 61, 56, 14,
)


def rotate_left(value, shift):
    return ((value << shift) | (value >> (64 - shift))) & MASK64


def keccak_f(state):
    """Return Keccak-f[1600] of 25 64-bit lanes, lane x + 5y at index x + 5y."""
    lanes = list(state)
    for constant in ROUND_CONSTANTS:
        # theta
        parity = [lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20]
                  for x in range(5)]
        for x in range(5):
            mix = parity[(x - 1) % 5] ^ rotate_left(parity[(x + 1) % 5], 1)
            for y in range(5):
                lanes[x + 5 * y] ^= mix

        # rho and pi
        moved = [0] * 25
        for x in range(5):
            for y in range(5):
                lane = x + 5 * y
                moved[y + 5 * ((2 * x + 3 * y) % 5)] = rotate_left(lanes[lane], ROTATION_OFFSETS[lane])

        # chi
        lanes = [moved[x + 5 * y] ^ (~moved[(x + 1) % 5 + 5 * y] & moved[(x + 2) % 5 + 5 * y])
                 for y in range(5) for x in range(5)]

        # iota
        lanes[0] ^= constant
    return lanes


# ----------------------------------------------------------------------------
# Transcript
# ----------------------------------------------------------------------------

RATE_BYTES = 136


class Transcript:
    """Keccak sponge with rate 1088 bits and capacity 512, zero at the start."""

    def __init__(self):
        self.lanes = [0] * 25

    def absorb(self, words):
        """Absorb one block of 32-bit little-endian words with pad10*1, then permute."""
        data = b"".join(word.to_bytes(4, "little") for word in words)
        assert len(data) < RATE_BYTES
        block = bytearray(RATE_BYTES)
        block[:len(data)] = data
        block[len(data)] ^= 0x01
        block[RATE_BYTES - 1] ^= 0x80
        for i in range(RATE_BYTES // 8):
            self.lanes[i] ^= int.from_bytes(block[8 * i:8 * i + 8], "little")
        self.lanes = keccak_f(self.lanes)

    def squeeze(self):
        """Return the first 8 bytes of the state as a little-endian 64-bit integer."""
        return self.lanes[0]

    def state_bytes(self):
        """Return the 200-byte state."""
        return b"".join(lane.to_bytes(8, "little") for lane in self.lanes)


def challenge(squeeze):
    """Return the challenge of a 64-bit squeeze as (canonical, Montgomery form)."""
    r = squeeze % MODULUS
    return r, to_mont(r)


# ----------------------------------------------------------------------------
# Sumcheck
# ----------------------------------------------------------------------------

def pack_words(words):
    """Pack 32-bit words into one integer, word 0 in the low bits."""
    value = 0
    for i, word in enumerate(words):
        value |= word << (32 * i)
    return value


def round_sums(a_table, b_table):
    """Return canonical (g(0), g(1), g(2)) of Montgomery-form tables."""
    half = len(a_table) // 2
    sums = [0, 0, 0]
    for j in range(half):
        a_low = a_table[j]
        a_high = a_table[j + half]
        b_low = b_table[j]
        b_high = b_table[j + half]
        a_two = (2 * a_high - a_low) % MODULUS
        b_two = (2 * b_high - b_low) % MODULUS
        sums[0] = (sums[0] + montmul(a_low, b_low)) % MODULUS
        sums[1] = (sums[1] + montmul(a_high, b_high)) % MODULUS
        sums[2] = (sums[2] + montmul(a_two, b_two)) % MODULUS
    return tuple(from_mont(value) for value in sums)


def fold(table, r_mont):
    """Return X'[j] = X[j] + r*(X[j+P] - X[j]) of a Montgomery-form table."""
    half = len(table) // 2
    return [montmul(r_mont, (table[j + half] - table[j]) % MODULUS, table[j]) for j in range(half)]


@dataclass
class Instance:
    """Results of one instance. Values are canonical unless noted.

    beats       n round beats and the final beat, 128-bit integers
    rounds      (g(0), g(1), g(2)) of every round
    squeezes    64-bit squeeze of every round
    challenges  r_k of every round
    tables      (A, B) in Montgomery form entering rounds 1 to n, then the
                one-entry tables (A(r), B(r))
    """
    beats: list
    rounds: list
    squeezes: list
    challenges: list
    tables: list


def run_instance(n, seeds, a_table, b_table):
    """Run one instance on Montgomery-form tables A and B of 2^n entries."""
    assert 1 <= n <= 12 and len(seeds) == 8
    assert len(a_table) == len(b_table) == 1 << n
    assert all(0 <= x < MODULUS for x in a_table + b_table)

    transcript = Transcript()
    transcript.absorb([n] + list(seeds))
    result = Instance([], [], [], [], [(list(a_table), list(b_table))])

    # rounds
    for _ in range(n):
        a_now, b_now = result.tables[-1]
        sums = round_sums(a_now, b_now)
        transcript.absorb(sums)
        squeeze = transcript.squeeze()
        r, r_mont = challenge(squeeze)
        result.rounds.append(sums)
        result.squeezes.append(squeeze)
        result.challenges.append(r)
        result.beats.append(pack_words(sums + (r,)))
        result.tables.append((fold(a_now, r_mont), fold(b_now, r_mont)))

    # final beat
    a_final = result.tables[-1][0][0]
    b_final = result.tables[-1][1][0]
    product = montmul(a_final, b_final)
    result.beats.append(pack_words([from_mont(a_final), from_mont(b_final), from_mont(product), n]))
    return result


# ----------------------------------------------------------------------------
# Table stream
# ----------------------------------------------------------------------------

def input_beats(n, a_table, b_table, unused_word=lambda: 0):
    """Return the 512-bit din beats of Montgomery-form tables A and B.

    Slots past the last pair (n = 1 or 2) are filled by calls to unused_word.
    """
    half = 1 << (n - 1)
    beats = []
    for beat in range(max(1, half // 4)):
        words = []
        for slot in range(4):
            j = 4 * beat + slot
            if j < half:
                words += [a_table[j], a_table[j + half], b_table[j], b_table[j + half]]
            else:
                words += [unused_word() for _ in range(4)]
        beats.append(pack_words(words))
    return beats


# ----------------------------------------------------------------------------
# SRAM image
# ----------------------------------------------------------------------------

def sram_word(a_table, b_table, j):
    """Return the difference-form word {dB, B[j], dA, A[j]} of pair j."""
    half = len(a_table) // 2
    a_diff = (a_table[j + half] - a_table[j]) % MODULUS
    b_diff = (b_table[j + half] - b_table[j]) % MODULUS
    return pack_words([a_table[j], a_diff, b_table[j], b_diff])


def sram_location(n, k, j):
    """Return (set, column, address) of word j of table k."""
    words = 1 << (n - k)
    if k == 1:
        if words >= 2 and j >= words // 2:
            return 1, j % 4, (j - words // 2) >> 2
        return 0, j % 4, j >> 2
    return k % 2, j % 4, j >> 2


def sram_images(n, tables):
    """Return the SRAM contents after passes 1 to n from Instance.tables.

    Each image maps (set, column, address) to a 128-bit word and holds every
    word written up to that pass. Words never written are absent.
    """
    image = {}
    images = []
    for k in range(1, n + 1):
        a_table, b_table = tables[k - 1]
        for j in range(len(a_table) // 2):
            image[sram_location(n, k, j)] = sram_word(a_table, b_table, j)
        images.append(dict(image))
    return images
