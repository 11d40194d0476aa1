#!/usr/bin/env python3
"""Reference model of the Mooneye-HXE arithmetic and ordering, and generator of the bench vectors."""

import argparse
import cmath
import math
import os
import random
import struct
import sys

SKIP_WORD = 0xC35A
Q14_MAX = 32767

FLIT_IDLE = 0
FLIT_DATA_A = 1
FLIT_DATA_B = 2
FLIT_CONTROL = 3

CODE_NAK = 0x01
CODE_INIT = 0x02
CODE_INIT_ACK = 0x03

FLAG_SATURATED = 1
FLAG_NAN = 2

LINKS_PER_SIDE = 1024
PROFILE_WORDS = 32

# TRANSMIT ADDRESS SCHEDULE
# Link 1 starts just below 2^40 so that its addresses wrap, and its row length of 0 stands for 4096.
TX_SCHEDULE = [
    {"address": 0x12_3456_7800, "stride": 0x0000_0C40, "row_length": 24, "row_stride": 0x8000_0040},
    {"address": 0xFF_FFFF_E000, "stride": 0x0000_0040, "row_length": 0, "row_stride": 0x0001_0000},
]

# RECEIVE PROFILES
# Each profile is one exchange configuration; the bench picks one with +profile.
PROFILES = [
    {
        "name": "workload",
        "corner_count": 200,
        "links": [
            {"tx_count": 896, "rx_count": 888, "face": 768, "base": 0, "block": 3, "stride": 5},
            {"tx_count": 896, "rx_count": 848, "face": 768, "base": 3, "block": 2, "stride": 5},
        ],
    },
    {
        "name": "short",
        "corner_count": 64,
        "links": [
            {"tx_count": 160, "rx_count": 160, "face": 128, "base": 0, "block": 4, "stride": 8},
            {"tx_count": 160, "rx_count": 160, "face": 128, "base": 4, "block": 4, "stride": 8},
        ],
    },
    {
        "name": "stall",
        "corner_count": 320,
        "links": [
            {"tx_count": 480, "rx_count": 480, "face": 320, "base": 0, "block": 0, "stride": 0},
            {"tx_count": 480, "rx_count": 480, "face": 320, "base": 160, "block": 0, "stride": 0},
        ],
    },
    {
        "name": "ahead",
        "corner_count": 560,
        "links": [
            {"tx_count": 300, "rx_count": 296, "face": 16, "base": 0, "block": 4, "stride": 8},
            {"tx_count": 300, "rx_count": 296, "face": 16, "base": 4, "block": 4, "stride": 8},
        ],
    },
    {
        "name": "withhold",
        "corner_count": 32,
        "links": [
            {"tx_count": 256, "rx_count": 96, "face": 80, "base": 0, "block": 8, "stride": 16},
            {"tx_count": 800, "rx_count": 96, "face": 80, "base": 8, "block": 8, "stride": 16},
        ],
    },
    {
        "name": "wrap",
        "corner_count": 384,
        "links": [
            {"tx_count": 64, "rx_count": 272, "face": 16, "base": 0, "block": 128, "stride": 256},
            {"tx_count": 64, "rx_count": 144, "face": 16, "base": 128, "block": 128, "stride": 256},
        ],
    },
    {
        "name": "tiny",
        "corner_count": 16,
        "links": [
            {"tx_count": 48, "rx_count": 40, "face": 32, "base": 0, "block": 1, "stride": 2},
            {"tx_count": 48, "rx_count": 40, "face": 32, "base": 1, "block": 1, "stride": 2},
        ],
    },
]


# FP32 TO Q1.14
def fp32_to_q14(bits):
    """Return (value as 16-bit two's complement, flags)."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    if exponent == 0xFF and fraction != 0:
        return 0, FLAG_NAN
    if exponent == 0xFF:
        magnitude = Q14_MAX
        flags = FLAG_SATURATED
    elif exponent == 0 or exponent < 112:
        magnitude = 0
        flags = 0
    elif exponent >= 136:
        magnitude = Q14_MAX
        flags = FLAG_SATURATED
    else:
        significand = fraction | (1 << 23)
        shift = 136 - exponent
        magnitude = (significand >> shift) + ((significand >> (shift - 1)) & 1)
        flags = 0
        if magnitude > Q14_MAX:
            magnitude = Q14_MAX
            flags = FLAG_SATURATED

    value = -magnitude if sign else magnitude
    return value & 0xFFFF, flags


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# CRC-16
def crc16_bits(value, width, crc=0xFFFF):
    """CRC-16/CCITT, polynomial 0x1021, fed most significant bit first."""
    for position in range(width - 1, -1, -1):
        bit = (value >> position) & 1
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def flit_crc(flit):
    return crc16_bits(flit >> 16, 112)


# FLITS
def make_flit(kind, sequence, acknowledge, payload):
    flit = (kind << 126) | ((sequence & 0x7F) << 119) | ((acknowledge & 0x7F) << 112) | (payload << 16)
    return flit | flit_crc(flit)


def link_payload(link, row):
    """Payload of flit A (row 0) or B (row 1) of a 192-bit compressed link."""
    payload = 0
    for index in range(6):
        real = (link >> (16 * (6 * row + index))) & 0xFFFF
        payload |= real << (80 - 16 * index)
    return payload


def data_flits(link, sequence, acknowledge):
    return (make_flit(FLIT_DATA_A, sequence, acknowledge, link_payload(link, 0)),
            make_flit(FLIT_DATA_B, sequence, acknowledge, link_payload(link, 1)))


def control_flit(code, acknowledge):
    return make_flit(FLIT_CONTROL, 0, acknowledge, code << 88)


def stripe(flit):
    """Words of a flit as (even lane words, odd lane words)."""
    words = [(flit >> (112 - 16 * k)) & 0xFFFF for k in range(8)]
    return words[0::2], words[1::2]


# RECONSTRUCTION
def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def round_q28(total):
    magnitude = (abs(total) + (1 << 13)) >> 14
    magnitude = min(magnitude, Q14_MAX)
    return -magnitude if total < 0 else magnitude


def reconstruct(link):
    """Return the 288-bit staple word of a 192-bit compressed link."""
    reals = [signed16(link >> (16 * k)) for k in range(12)]
    row0 = [(reals[2 * j], reals[2 * j + 1]) for j in range(3)]
    row1 = [(reals[6 + 2 * j], reals[7 + 2 * j]) for j in range(3)]
    staple = link
    for j in range(3):
        ar, ai = row0[(j + 1) % 3]
        br, bi = row1[(j + 2) % 3]
        cr, ci = row0[(j + 2) % 3]
        dr, di = row1[(j + 1) % 3]
        real_sum = ar * br - ai * bi - cr * dr + ci * di
        imaginary_sum = -(ar * bi + ai * br - cr * di - ci * dr)
        staple |= (round_q28(real_sum) & 0xFFFF) << (192 + 32 * j)
        staple |= (round_q28(imaginary_sum) & 0xFFFF) << (208 + 32 * j)
    return staple


# ADDRESS GENERATION
def tx_address(schedule, index):
    row_length = schedule["row_length"] or 4096
    address = (schedule["address"]
               + (index % row_length) * schedule["stride"]
               + (index // row_length) * schedule["row_stride"])
    return address & ((1 << 40) - 1) & ~0x3F


# CORNER RELEASE ORDER
def release_position(link_profile, edge_index):
    block = link_profile["block"] or 4096
    return link_profile["base"] + (edge_index // block) * link_profile["stride"] + edge_index % block


def corner_order(profile):
    """(link, position) of each release position, in release order."""
    slots = {}
    for link, link_profile in enumerate(profile["links"]):
        for position in range(link_profile["face"], link_profile["rx_count"]):
            release = release_position(link_profile, position - link_profile["face"])
            if release in slots:
                raise ValueError(f"profile {profile['name']}: release position {release} used twice")
            slots[release] = (link, position)
    if sorted(slots) != list(range(profile["corner_count"])):
        raise ValueError(f"profile {profile['name']}: release positions do not tile CORNER_COUNT")
    return [slots[release] for release in range(profile["corner_count"])]


# STIMULUS
def random_su3_rows(generator):
    rows = []
    for _ in range(2):
        rows.append([complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(3)])
    norm = math.sqrt(sum(abs(z) ** 2 for z in rows[0]))
    rows[0] = [z / norm for z in rows[0]]
    overlap = sum(rows[0][k].conjugate() * rows[1][k] for k in range(3))
    rows[1] = [rows[1][k] - overlap * rows[0][k] for k in range(3)]
    norm = math.sqrt(sum(abs(z) ** 2 for z in rows[1]))
    rows[1] = [z / norm for z in rows[1]]
    phase = cmath.exp(1j * generator.uniform(-math.pi, math.pi))
    return [[z * phase for z in row] for row in rows]


SPECIAL_REALS = [
    0x3F800000,  # 1.0
    0xBF800000,  # -1.0
    0x40000000,  # 2.0 saturates
    0xC0000000,  # -2.0 saturates
    0x7F800000,  # infinity
    0xFF800000,  # minus infinity
    0x7FC00001,  # NaN
    0x00000001,  # smallest subnormal
    0x80000000,  # minus zero
    0x38000000,  # 2^-15, a tie that rounds away to 1
    0xB8000000,  # -2^-15, rounds to -1
    0x37FFFFFF,  # just under the tie, rounds to 0
    0x3FFFFFFF,  # just under 2.0, rounds up and saturates
    0x3FFFFE00,  # largest value below saturation after rounding
    0x38800000,  # exponent 113
    0x7149F2CA,  # 1e30
]


def tx_beat(generator, link, index):
    """FP32 beat of one gauge link, its rounded compressed link and its flags."""
    rows = random_su3_rows(generator)
    reals = []
    for row in rows:
        for z in row:
            reals.extend([float_bits(z.real), float_bits(z.imag)])
    if index % 97 == 5 + link:
        reals[generator.randrange(12)] = generator.choice(SPECIAL_REALS)
    if index % 61 == 7:
        for position in range(12):
            reals[position] = float_bits(generator.randrange(-32768, 32768) / 16384 + 0.5 / 16384)
    beat = generator.getrandbits(128) << 384
    link_word = 0
    flags = 0
    for position, bits in enumerate(reals):
        beat |= bits << (32 * position)
        value, real_flags = fp32_to_q14(bits)
        link_word |= value << (16 * position)
        flags |= real_flags
    return beat, link_word, flags


def rx_link(generator, index):
    """Compressed link that a far end sends, mostly rounded SU(3) rows."""
    if index % 53 == 11:
        return generator.getrandbits(192)
    rows = random_su3_rows(generator)
    link_word = 0
    position = 0
    for row in rows:
        for z in row:
            for part in (z.real, z.imag):
                value, _ = fp32_to_q14(float_bits(part))
                link_word |= value << (16 * position)
                position += 1
    return link_word


# OUTPUT FILES
def write_hex(path, words, width_bits, title):
    digits = (width_bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/hxe_ref.py: {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def profile_words(profile):
    words = [0] * PROFILE_WORDS
    words[12] = profile["corner_count"]
    for link, (schedule, link_profile) in enumerate(zip(TX_SCHEDULE, profile["links"])):
        base = 16 * link
        words[base + 0] = schedule["address"] & 0xFFFFFFC0
        words[base + 1] = schedule["address"] >> 32
        words[base + 2] = schedule["stride"]
        words[base + 3] = schedule["row_length"]
        words[base + 4] = schedule["row_stride"]
        words[base + 5] = link_profile["tx_count"]
        words[base + 6] = link_profile["rx_count"]
        words[base + 7] = link_profile["face"]
        words[base + 8] = link_profile["base"]
        words[base + 9] = link_profile["block"]
        words[base + 10] = link_profile["stride"]
    return words


def generate(directory):
    generator = random.Random(0x48584531)
    os.makedirs(directory, exist_ok=True)

    addresses, beats, tx_links, tx_flags = [], [], [], []
    for link, schedule in enumerate(TX_SCHEDULE):
        for index in range(LINKS_PER_SIDE):
            beat, link_word, flags = tx_beat(generator, link, index)
            addresses.append(tx_address(schedule, index))
            beats.append(beat)
            tx_links.append(link_word)
            tx_flags.append(flags)
    if len(set(addresses)) != len(addresses):
        raise ValueError("transmit schedules overlap")

    rx_links = [rx_link(generator, index) for index in range(2 * LINKS_PER_SIDE)]
    staples = [reconstruct(link_word) for link_word in rx_links]

    write_hex(f"{directory}/tx_address.hex", addresses, 40, "byte address of transmit link (link * 1024 + index)")
    write_hex(f"{directory}/tx_beat.hex", beats, 512, "AXI beat of transmit link (link * 1024 + index)")
    write_hex(f"{directory}/tx_link.hex", tx_links, 192, "rounded transmit link (link * 1024 + index)")
    write_hex(f"{directory}/tx_flags.hex", tx_flags, 4, "ERRORS bits that rounding sets (link * 1024 + index)")
    write_hex(f"{directory}/rx_link.hex", rx_links, 192, "far end link (link * 1024 + position)")
    write_hex(f"{directory}/rx_staple.hex", staples, 288, "staple word of far end link (link * 1024 + position)")

    schedule = []
    for number, profile in enumerate(PROFILES):
        schedule.extend(profile_words(profile))
        order = corner_order(profile)
        write_hex(f"{directory}/corner_{number}.hex",
                  [(link << 12) | position for link, position in order], 16,
                  f"profile {profile['name']}: link * 4096 + position in release order")
    write_hex(f"{directory}/schedule.hex", schedule, 32,
              "register values of each profile: link L at word 16 L + register, CORNER_COUNT at word 12")

    samples = []
    for number in range(8):
        link_word = rx_links[number]
        flit_a, flit_b = data_flits(link_word, number * 37, 127 - number)
        samples.extend([flit_a, flit_b])
    samples.extend(control_flit(code, 5) for code in (CODE_NAK, CODE_INIT, CODE_INIT_ACK))
    samples.append(make_flit(FLIT_IDLE, 0, 99, 0))
    write_hex(f"{directory}/flit_sample.hex", samples, 128, "flits built with their CRC (data A, B, then control and idle)")


# SELF TEST
def self_test():
    cases = [
        ("CRC of '123456789'", crc16_bits(int.from_bytes(b"123456789", "big"), 72), 0x29B1),
        ("CRC of an empty flit", flit_crc(0), crc16_bits(0, 112)),
        ("1.0", fp32_to_q14(0x3F800000), (0x4000, 0)),
        ("-1.0", fp32_to_q14(0xBF800000), (0xC000, 0)),
        ("0.5", fp32_to_q14(0x3F000000), (0x2000, 0)),
        ("2.0 saturates", fp32_to_q14(0x40000000), (0x7FFF, FLAG_SATURATED)),
        ("-2.0 saturates", fp32_to_q14(0xC0000000), (0x8001, FLAG_SATURATED)),
        ("infinity", fp32_to_q14(0x7F800000), (0x7FFF, FLAG_SATURATED)),
        ("minus infinity", fp32_to_q14(0xFF800000), (0x8001, FLAG_SATURATED)),
        ("NaN", fp32_to_q14(0x7FC00000), (0, FLAG_NAN)),
        ("subnormal", fp32_to_q14(0x00000001), (0, 0)),
        ("minus zero", fp32_to_q14(0x80000000), (0, 0)),
        ("half an ulp, away from zero", fp32_to_q14(0x38000000), (0x0001, 0)),
        ("minus half an ulp, away from zero", fp32_to_q14(0xB8000000), (0xFFFF, 0)),
        ("1.5 ulp tie", fp32_to_q14(0x38C00000), (0x0002, 0)),
        ("below half an ulp", fp32_to_q14(0x37FFFFFF), (0, 0)),
        ("exponent 111", fp32_to_q14(0x37800000), (0, 0)),
        ("just under 2.0", fp32_to_q14(0x3FFFFFFF), (0x7FFF, FLAG_SATURATED)),
        ("largest unsaturated", fp32_to_q14(0x3FFFFE00), (0x7FFF, 0)),
        ("NAK flit type", control_flit(CODE_NAK, 3) >> 126, FLIT_CONTROL),
        ("round 1.5 in Q2.28", round_q28(3 << 13), 2),
        ("round -1.5 in Q2.28", round_q28(-(3 << 13)), -2),
        ("round -0.5 in Q2.28", round_q28(-(1 << 13)), -1),
        ("round just under -0.5", round_q28(-(1 << 13) + 1), 0),
        ("saturate in Q2.28", round_q28(4 << 28), Q14_MAX),
        ("address wraps", tx_address(TX_SCHEDULE[1], 128), 0),
        ("row step", tx_address(TX_SCHEDULE[0], 24), 0x12_3456_7800 + 0x8000_0040),
        ("release position", release_position({"base": 3, "block": 2, "stride": 5}, 5), 14),
    ]

    identity = 0
    for j, real in enumerate((0x4000, 0, 0, 0, 0, 0)):
        identity |= real << (16 * j)
    for j, real in enumerate((0, 0, 0x4000, 0, 0, 0)):
        identity |= real << (96 + 16 * j)
    third_row = [signed16(reconstruct(identity) >> (192 + 16 * k)) for k in range(6)]
    cases.append(("third row of the identity", third_row, [0, 0, 0, 0, 0x4000, 0]))

    flit = make_flit(FLIT_DATA_A, 5, 9, 0xABC)
    cases.append(("CRC residue check", crc16_bits(flit, 128), 0))
    cases.append(("striping", stripe(flit)[0][0], flit >> 112))

    failures = 0
    for name, actual, expected in cases:
        if actual != expected:
            failures += 1
            print(f"FAIL {name}: got {actual!r}, expected {expected!r}")
    print(f"self-test: {len(cases) - failures} of {len(cases)} cases pass")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the hand-computed cases")
    parser.add_argument("--output", default="tests/cases", help="folder for the generated vectors")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1
    generate(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
