#!/usr/bin/env python3
"""Keccak-p[1600] reference for the MAC core.

The state is a list of 25 lanes of 64 bits, lane i = A[x][y] with i = x + 5*y.
A 1,088-bit block maps onto lanes 0 to 16 with bit 64*i + j as bit j of lane i,
which is how SHA-3 absorbs a byte string (little-endian lanes).
"""

import hashlib
import sys

LANE_MASK = (1 << 64) - 1
RATE_BITS = 1088
RATE_LANES = RATE_BITS // 64
TAG_BITS = 56
FIRST_TAG_ROUND = 12
LAST_ROUND = 23


def _round_constant_bit(t):
    register = 1
    for _ in range(t % 255):
        register <<= 1
        if register & 0x100:
            register ^= 0x171
    return register & 1


def _make_round_constants():
    constants = []
    for round_index in range(24):
        value = 0
        for m in range(7):
            if _round_constant_bit(m + 7 * round_index):
                value |= 1 << ((1 << m) - 1)
        constants.append(value)
    return constants


def _make_rho_offsets():
    offsets = [0] * 25
    x, y = 1, 0
    for t in range(24):
        offsets[x + 5 * y] = ((t + 1) * (t + 2) // 2) % 64
        x, y = y, (2 * x + 3 * y) % 5
    return offsets


ROUND_CONSTANTS = _make_round_constants()
RHO_OFFSETS = _make_rho_offsets()


def _rotate(lane, amount):
    amount %= 64
    return ((lane << amount) | (lane >> (64 - amount))) & LANE_MASK


def keccak_round(lanes, round_index):
    """One round (theta, rho, pi, chi, iota) on a list of 25 lanes."""
    parity = [lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20]
              for x in range(5)]
    effect = [parity[(x - 1) % 5] ^ _rotate(parity[(x + 1) % 5], 1) for x in range(5)]
    theta = [lanes[i] ^ effect[i % 5] for i in range(25)]

    moved = [0] * 25
    for x in range(5):
        for y in range(5):
            moved[y + 5 * ((2 * x + 3 * y) % 5)] = _rotate(theta[x + 5 * y], RHO_OFFSETS[x + 5 * y])

    result = [0] * 25
    for x in range(5):
        for y in range(5):
            b0 = moved[x + 5 * y]
            b1 = moved[(x + 1) % 5 + 5 * y]
            b2 = moved[(x + 2) % 5 + 5 * y]
            result[x + 5 * y] = b0 ^ (~b1 & b2 & LANE_MASK)

    result[0] ^= ROUND_CONSTANTS[round_index]
    return result


def keccak_f(state_lanes, first_round=0, last_round=LAST_ROUND):
    """Rounds first_round to last_round, both included, of Keccak-f[1600]."""
    if len(state_lanes) != 25:
        raise ValueError("a state has 25 lanes")
    if not 0 <= first_round <= last_round <= LAST_ROUND:
        raise ValueError("rounds must lie within 0 to 23")
    lanes = [lane & LANE_MASK for lane in state_lanes]
    for round_index in range(first_round, last_round + 1):
        lanes = keccak_round(lanes, round_index)
    return lanes


def block_lanes(block):
    """The state after one absorb of a 1,088-bit block into the zero state."""
    if not 0 <= block < (1 << RATE_BITS):
        raise ValueError("a block has 1,088 bits")
    return [(block >> (64 * i)) & LANE_MASK for i in range(RATE_LANES)] + [0] * (25 - RATE_LANES)


def tag56(block):
    """Bits 55 to 0 of lane 0 after Keccak-p[1600, 12] on one absorbed block."""
    lanes = keccak_f(block_lanes(block), FIRST_TAG_ROUND, LAST_ROUND)
    return lanes[0] & ((1 << TAG_BITS) - 1)


def sha3_256(message):
    """SHA3-256 by the sponge over keccak_f, for the check against hashlib."""
    rate_bytes = RATE_BITS // 8
    padded = bytearray(message) + b"\x06" + bytes((-len(message) - 1) % rate_bytes)
    padded[-1] |= 0x80
    lanes = [0] * 25
    for offset in range(0, len(padded), rate_bytes):
        block = int.from_bytes(padded[offset:offset + rate_bytes], "little")
        absorbed = block_lanes(block)
        lanes = keccak_f([a ^ b for a, b in zip(lanes, absorbed)])
    digest = b"".join(lane.to_bytes(8, "little") for lane in lanes[:4])
    return digest


def _turboshake128_empty():
    lanes = [0] * 25
    lanes[0] = 0x1F
    lanes[20] = 0x80 << 56
    lanes = keccak_f(lanes, FIRST_TAG_ROUND, LAST_ROUND)
    return b"".join(lane.to_bytes(8, "little") for lane in lanes[:4])


def self_check():
    messages = [
        b"",
        b"abc",
        bytes(range(135)),
        bytes(range(136)),
        bytes((7 * k + 3) & 0xFF for k in range(271)),
        b"\xff" * 300,
    ]
    failures = 0
    for message in messages:
        expected = hashlib.sha3_256(message).digest()
        actual = sha3_256(message)
        if actual != expected:
            failures += 1
            print(f"sha3-256 mismatch on {len(message)} bytes: {actual.hex()} != {expected.hex()}")

    # twelve rounds against TurboSHAKE128 of the empty message, D = 0x1F (RFC 9861, test vectors)
    expected = bytes.fromhex("1e415f1c5983aff2169217277d17bb53"
                             "8cd945a397ddec541f1ce41af2c1b74c")
    if _turboshake128_empty() != expected:
        failures += 1
        print("rounds 12 to 23 disagree with the TurboSHAKE128 test vector")

    # split rounds
    start = block_lanes(int.from_bytes(bytes(range(1, 137)), "little"))
    whole = keccak_f(start, 0, LAST_ROUND)
    halves = keccak_f(keccak_f(start, 0, FIRST_TAG_ROUND - 1), FIRST_TAG_ROUND, LAST_ROUND)
    if whole != halves:
        failures += 1
        print("rounds 0 to 11 then 12 to 23 differ from rounds 0 to 23")
    return failures


if __name__ == "__main__":
    failed = self_check()
    if failed:
        print(f"KECCAK FAIL ({failed} mismatches)")
        sys.exit(1)
    print("KECCAK PASS")
