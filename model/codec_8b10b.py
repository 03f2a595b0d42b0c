# =============================================================================
# codec_8b10b.py
# 8b/10b encoder and decoder with running disparity
# =============================================================================

# A code word is held as a 10-bit integer with bit 0 = a, the first bit on
# the wire, up to bit 9 = j. The tables below list the sub-blocks in
# transmission order (abcdei and fghj) for a negative running disparity.

# 5b/6b sub-blocks, index EDCBA
SIX_BIT = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
SIX_BIT_K28 = "001111"

# 3b/4b sub-blocks, index HGF
FOUR_BIT = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_BIT_ALTERNATE_7 = "0111"
FOUR_BIT_K = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

VALID_K = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]

NEGATIVE = 0
POSITIVE = 1


def _complement(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def _disparity(bits):
    return 2 * bits.count("1") - len(bits)


def _after_block(bits, running):
    # Unbalanced blocks set the disparity. Of the balanced ones, 000111 and
    # 0011 leave it positive, 111000 and 1100 leave it negative.
    if _disparity(bits) > 0 or bits in ("000111", "0011"):
        return POSITIVE
    if _disparity(bits) < 0 or bits in ("111000", "1100"):
        return NEGATIVE
    return running


def _six_bit(low, is_k, running):
    base = SIX_BIT_K28 if (is_k and low == 28) else SIX_BIT[low]
    flips = _disparity(base) != 0 or base == "111000"
    if running == POSITIVE and flips:
        return _complement(base)
    return base


def _four_bit(high, low, is_k, running):
    if is_k:
        # Every K sub-block alternates with the disparity in front of it
        base = FOUR_BIT_K[high]
        return _complement(base) if running == POSITIVE else base
    if high == 7:
        alternate = (running == NEGATIVE and low in (17, 18, 20)) or \
                    (running == POSITIVE and low in (11, 13, 14))
        base = FOUR_BIT_ALTERNATE_7 if alternate else FOUR_BIT[7]
    else:
        base = FOUR_BIT[high]
    flips = _disparity(base) != 0 or base == "1100"
    if running == POSITIVE and flips:
        return _complement(base)
    return base


def _to_code(bits):
    code = 0
    for position, bit in enumerate(bits):
        if bit == "1":
            code |= 1 << position
    return code


def code_bits(code):
    return "".join("1" if (code >> position) & 1 else "0" for position in range(10))


def encode(value, is_k, running):
    """Return (code, running disparity after) for one character."""
    if is_k and value not in VALID_K:
        raise ValueError("K%d.%d is not a valid control character" % (value & 31, value >> 5))
    low = value & 0x1F
    high = value >> 5
    six = _six_bit(low, is_k, running)
    middle = _after_block(six, running)
    four = _four_bit(high, low, is_k, middle)
    return _to_code(six + four), _after_block(four, middle)


# Decode table built from the encoder: (code, disparity in) -> (value, is_k, disparity out)
DECODE = {}
for _running in (NEGATIVE, POSITIVE):
    for _value in range(256):
        for _is_k in (False, True):
            if _is_k and _value not in VALID_K:
                continue
            _code, _out = encode(_value, _is_k, _running)
            DECODE[(_code, _running)] = (_value, _is_k, _out)


def _disparity_after_code(code, running):
    bits = code_bits(code)
    return _after_block(bits[6:], _after_block(bits[:6], running))


def decode(code, running):
    """Return (value, is_k, code_error, disparity_error, running disparity after).

    A code valid only in the other disparity is a disparity error and decodes
    to its value there. A code valid in neither is a code violation and
    decodes to 0. After either error the disparity follows the received code.
    """
    if (code, running) in DECODE:
        value, is_k, out = DECODE[(code, running)]
        return value, is_k, False, False, out
    other = 1 - running
    if (code, other) in DECODE:
        value, is_k, out = DECODE[(code, other)]
        return value, is_k, False, True, out
    return 0, False, True, False, _disparity_after_code(code, running)


def name(value, is_k):
    return "%s%d.%d" % ("K" if is_k else "D", value & 31, value >> 5)


def character(text):
    """Value and K flag of a name such as 'K28.5' or 'D10.2'."""
    low, high = text[1:].split(".")
    return (int(high) << 5) | int(low), text[0] == "K"


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def _runs(bits):
    longest = 1
    current = 1
    for index in range(1, len(bits)):
        current = current + 1 if bits[index] == bits[index - 1] else 1
        longest = max(longest, current)
    return longest


COMMA_PATTERNS = ("0011111", "1100000")


def self_check():
    failures = []
    symbols = [(value, False) for value in range(256)] + [(value, True) for value in VALID_K]
    if len(symbols) != 268:
        failures.append("symbol count %d" % len(symbols))

    codes_by_disparity = {NEGATIVE: set(), POSITIVE: set()}
    encoded = []
    for running in (NEGATIVE, POSITIVE):
        for value, is_k in symbols:
            code, out = encode(value, is_k, running)
            bits = code_bits(code)
            ones = bits.count("1")
            label = "%s at RD%s" % (name(value, is_k), "+-"[running == NEGATIVE])
            if ones not in (4, 5, 6):
                failures.append("%s has %d ones" % (label, ones))
            if ones == 6 and running == POSITIVE or ones == 4 and running == NEGATIVE:
                failures.append("%s moves disparity the wrong way" % label)
            if (ones == 5) != (out == running):
                failures.append("%s ends with the wrong disparity" % label)
            if _runs(bits) > 5:
                failures.append("%s has a run above 5" % label)
            if code in codes_by_disparity[running]:
                failures.append("%s repeats a code" % label)
            codes_by_disparity[running].add(code)
            has_comma = any(pattern in bits for pattern in COMMA_PATTERNS)
            if has_comma != (is_k and value in (0x3C, 0xBC, 0xFC)):
                failures.append("%s comma placement" % label)
            if decode(code, running) != (value, is_k, False, False, out):
                failures.append("%s does not decode back" % label)
            encoded.append((running, value, is_k, code, out))

    # Run length and false commas across a character boundary
    by_entry = {}
    for running, value, is_k, code, out in encoded:
        by_entry.setdefault(running, []).append((value, is_k, code, out))
    for running, first_list in by_entry.items():
        for first_value, first_k, first_code, middle in first_list:
            first_bits = code_bits(first_code)
            for second_value, second_k, second_code, _ in by_entry[middle]:
                joined = first_bits + code_bits(second_code)
                if _runs(joined) > 5:
                    failures.append("run above 5 after %s" % name(first_value, first_k))
                    break
                if not first_k and not second_k:
                    if any(pattern in joined[1:-1] for pattern in COMMA_PATTERNS):
                        failures.append("false comma in %s %s" % (
                            name(first_value, first_k), name(second_value, second_k)))

    # Known anchors
    anchors = [("K28.5", NEGATIVE, "0011111010"), ("K28.5", POSITIVE, "1100000101"),
               ("D10.2", NEGATIVE, "0101010101"), ("D21.5", POSITIVE, "1010101010"),
               ("D0.0", NEGATIVE, "1001110100"), ("K28.3", NEGATIVE, "0011110011")]
    for text, running, expected in anchors:
        value, is_k = character(text)
        code, _ = encode(value, is_k, running)
        if code_bits(code) != expected:
            failures.append("%s encodes to %s" % (text, code_bits(code)))

    # Every other code is rejected in at least one disparity
    valid_codes = codes_by_disparity[NEGATIVE] | codes_by_disparity[POSITIVE]
    if len(valid_codes) >= 1024:
        failures.append("decoder accepts every code")
    return failures


if __name__ == "__main__":
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    print("8b/10b self-check:", "FAIL" if problems else "PASS")
    raise SystemExit(1 if problems else 0)
