# =============================================================================
# primitives.py
# Primitive encodings and stream word types
# =============================================================================

from codec_8b10b import character

# Characters in wire order. Only ALIGN(0) has been compared with a published
# encoding (the SATA ALIGN primitive, which it equals). The others must be
# checked against the SAS-3 standard before they are relied on.
ENCODINGS = {
    "ALIGN(0)":              ("K28.5", "D10.2", "D10.2", "D27.3"),
    "ALIGN(1)":              ("K28.5", "D7.0", "D7.0", "D7.0"),
    "ALIGN(2)":              ("K28.5", "D1.3", "D1.3", "D1.3"),
    "ALIGN(3)":              ("K28.5", "D27.3", "D27.3", "D27.3"),
    "NOTIFY(ENABLE SPINUP)": ("K28.5", "D31.3", "D31.3", "D31.3"),
    "SOF":                   ("K28.5", "D24.0", "D16.7", "D27.4"),
    "EOF":                   ("K28.5", "D24.0", "D16.7", "D16.7"),
    "RRDY(NORMAL)":          ("K28.5", "D1.4", "D24.0", "D16.7"),
    "ACK":                   ("K28.5", "D1.4", "D1.4", "D1.4"),
    "NAK(CRC ERROR)":        ("K28.5", "D1.4", "D27.4", "D4.7"),
    "CREDIT_BLOCKED":        ("K28.5", "D1.4", "D7.3", "D7.3"),
    "OPEN_ACCEPT":           ("K28.5", "D16.7", "D16.7", "D16.7"),
    "DONE(NORMAL)":          ("K28.5", "D1.4", "D4.7", "D4.7"),
    "CLOSE(NORMAL)":         ("K28.5", "D2.0", "D7.3", "D16.7"),
    "BREAK":                 ("K28.5", "D2.0", "D24.0", "D7.3"),
    "HARD_RESET":            ("K28.5", "D2.0", "D2.0", "D2.0"),
    "SOAF":                  ("K28.5", "D24.0", "D30.0", "D1.4"),
    "EOAF":                  ("K28.5", "D24.0", "D7.3", "D31.4"),
}

CHECKED = {"ALIGN(0)"}

# What the partition does with a received primitive. Every NOTIFY, whatever
# its last two characters, is deletable.
DELETABLE = {"ALIGN(0)", "ALIGN(1)", "ALIGN(2)", "ALIGN(3)", "NOTIFY(ENABLE SPINUP)"}
FRAME_START = {"SOF", "SOAF"}
FRAME_END = {"EOF", "EOAF"}
FLOW_CONTROL = {"RRDY(NORMAL)", "ACK", "NAK(CRC ERROR)", "CREDIT_BLOCKED"}

# Stream word types, bits 71:68
TYPE_FRAME = 1
TYPE_FRAME_ONE = 2
TYPE_SOF = 3
TYPE_EOF = 4
TYPE_PRIM_FLOW = 5
TYPE_PRIM = 6
TYPE_EVENT = 7

TYPE_NAMES = {TYPE_FRAME: "FRAME", TYPE_FRAME_ONE: "FRAME_ONE", TYPE_SOF: "SOF",
              TYPE_EOF: "EOF", TYPE_PRIM_FLOW: "PRIM_FLOW", TYPE_PRIM: "PRIM",
              TYPE_EVENT: "EVENT"}

# EOF status bits on receive, bits 67:64
STATUS_CRC = 1
STATUS_CODE = 2
STATUS_ABORTED = 4
STATUS_LENGTH = 8


def characters(primitive):
    """List of (value, is_k) in wire order."""
    return [character(text) for text in ENCODINGS[primitive]]


def is_notify(value):
    return value & 0xFFFF == 0x7FBC


def dword(primitive):
    """Stream dword: the first character in bits 7:0."""
    value = 0
    for position, (byte, _) in enumerate(characters(primitive)):
        value |= byte << (8 * position)
    return value


DWORD_TO_NAME = {dword(name): name for name in ENCODINGS}


def word_type(primitive):
    if primitive in FRAME_START:
        return TYPE_SOF
    if primitive in FRAME_END:
        return TYPE_EOF
    if primitive in FLOW_CONTROL:
        return TYPE_PRIM_FLOW
    return TYPE_PRIM


def self_check():
    failures = []
    if len(DWORD_TO_NAME) != len(ENCODINGS):
        failures.append("two primitives share an encoding")
    if dword("ALIGN(0)") != 0x7B4A4ABC:
        failures.append("ALIGN(0) is %08X" % dword("ALIGN(0)"))
    for name in ENCODINGS:
        chars = characters(name)
        if chars[0] != (0xBC, True) or any(is_k for _, is_k in chars[1:]):
            failures.append("%s is not K28.5 and three data characters" % name)
    return failures


if __name__ == "__main__":
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    for name in ENCODINGS:
        print("%-22s %-28s %08X" % (name, " ".join(ENCODINGS[name]), dword(name)))
    print("Primitive self-check:", "FAIL" if problems else "PASS")
    raise SystemExit(1 if problems else 0)
