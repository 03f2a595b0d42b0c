# =============================================================================
# crc32.py
# Frame CRC-32 over the payload bytes
# =============================================================================

# Polynomial 04C11DB7h, preset to all ones, each byte taken most significant
# bit first in wire order, result inverted. The CRC dword goes on the wire
# with its bits 31:24 first.

POLYNOMIAL = 0x04C11DB7
PRESET = 0xFFFFFFFF
RESIDUE = 0xC704DD7B


def update(crc, byte):
    crc ^= byte << 24
    for _ in range(8):
        if crc & 0x80000000:
            crc = ((crc << 1) ^ POLYNOMIAL) & 0xFFFFFFFF
        else:
            crc = (crc << 1) & 0xFFFFFFFF
    return crc


def register(payload, crc=PRESET):
    for byte in payload:
        crc = update(crc, byte)
    return crc


def frame_crc(payload):
    return register(payload) ^ 0xFFFFFFFF


def crc_bytes(payload):
    value = frame_crc(payload)
    return [(value >> shift) & 0xFF for shift in (24, 16, 8, 0)]


def check(payload_with_crc):
    """True when the register over payload and CRC ends at the residue."""
    return register(payload_with_crc) == RESIDUE


def self_check():
    failures = []

    # CRC-32/MPEG-2 check value and the inverted form
    if register(b"123456789") != 0x0376E6E7:
        failures.append("register over '123456789' is %08X" % register(b"123456789"))
    if frame_crc(b"123456789") != 0xFC891918:
        failures.append("frame CRC over '123456789' is %08X" % frame_crc(b"123456789"))

    for length in (4, 28, 1052):
        payload = bytes((index * 37 + length) & 0xFF for index in range(length))
        whole = payload + bytes(crc_bytes(payload))
        if not check(whole):
            failures.append("residue of a %d-byte frame" % length)
        damaged = bytearray(whole)
        damaged[length // 2] ^= 0x10
        if check(bytes(damaged)):
            failures.append("single-bit error in a %d-byte frame not seen" % length)
    return failures


if __name__ == "__main__":
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    print("CRC-32 self-check:", "FAIL" if problems else "PASS")
    raise SystemExit(1 if problems else 0)
