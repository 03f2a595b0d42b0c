# =============================================================================
# scrambler.py
# Data dword scrambler, x^16 + x^15 + x^13 + x^4 + 1
# =============================================================================

# The register is preset to FFFFh at SOF and steps 32 times for every data
# dword, never for a primitive. Output bit i of a word is the register's bit
# 15 before step i. The first word after the preset is C2D2768Dh.

PRESET = 0xFFFF
TAPS = 0xA011
FIRST_WORD = 0xC2D2768D


class Scrambler:
    def __init__(self):
        self.state = PRESET

    def reset(self):
        self.state = PRESET

    def next_word(self):
        word = 0
        for index in range(32):
            bit = (self.state >> 15) & 1
            self.state = (self.state << 1) & 0xFFFF
            if bit:
                self.state ^= TAPS
            word |= bit << index
        return word


def wire_mask(word):
    """The four mask bytes in wire order: bits 31:24 go with the first byte."""
    return [(word >> shift) & 0xFF for shift in (24, 16, 8, 0)]


def self_check():
    failures = []
    scrambler = Scrambler()
    first = scrambler.next_word()
    second = scrambler.next_word()
    if first != FIRST_WORD:
        failures.append("first word %08X" % first)
    if second != 0x1F26B368:
        failures.append("second word %08X" % second)

    # Period of the register over single steps
    state = PRESET
    steps = 0
    while True:
        bit = (state >> 15) & 1
        state = (state << 1) & 0xFFFF
        if bit:
            state ^= TAPS
        steps += 1
        if state == PRESET or steps > 70000:
            break
    if steps != 65535:
        failures.append("period %d steps" % steps)
    return failures


if __name__ == "__main__":
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    print("Scrambler self-check:", "FAIL" if problems else "PASS")
    raise SystemExit(1 if problems else 0)
