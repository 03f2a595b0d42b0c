# =============================================================================
# lane.py
# Lane transmit and receive behaviour at dword level
# =============================================================================

import codec_8b10b
import crc32
import primitives
from scrambler import Scrambler, wire_mask

MAX_FRAME_DWORDS = 263

# K28.5 leads SAS primitives, K28.3 and K28.6 lead SATA ones
LEADS = (0xBC, 0x7C, 0xDC)


# -----------------------------------------------------------------------------
# Stream words
# -----------------------------------------------------------------------------

def word(kind, info=0, data=0):
    return (kind << 68) | (info << 64) | data


def split_word(value):
    return value >> 68, (value >> 64) & 0xF, value & ((1 << 64) - 1)


def bytes_to_dword(chunk):
    """Four bytes in wire order to a stream dword, first byte in bits 7:0."""
    return chunk[0] | (chunk[1] << 8) | (chunk[2] << 16) | (chunk[3] << 24)


def dword_to_bytes(value):
    return [(value >> shift) & 0xFF for shift in (0, 8, 16, 24)]


def frame_words(payload, status=0, start="SOF", end="EOF"):
    """The stream words of one frame: SOF, FRAME pairs, FRAME_ONE if odd, EOF.

    An address frame uses SOAF and EOAF, carried in words of the same types.
    """
    dwords = [bytes_to_dword(payload[index:index + 4]) for index in range(0, len(payload), 4)]
    words = [word(primitives.TYPE_SOF, 0, primitives.dword(start))]
    for index in range(0, len(dwords) - 1, 2):
        words.append(word(primitives.TYPE_FRAME, 0, dwords[index] | (dwords[index + 1] << 32)))
    if len(dwords) % 2:
        words.append(word(primitives.TYPE_FRAME_ONE, 0, dwords[-1]))
    words.append(word(primitives.TYPE_EOF, status, primitives.dword(end)))
    return words


def primitive_word(name):
    return word(primitives.word_type(name), 0, primitives.dword(name))


# -----------------------------------------------------------------------------
# Transmit
# -----------------------------------------------------------------------------

def data_dword(byte_list):
    return [(byte, False) for byte in byte_list]


def frame_wire(payload, scrambler, start="SOF", end="EOF"):
    """Wire dwords of one frame. Each dword is four (value, is_k) characters."""
    if len(payload) % 4 or not 4 <= len(payload) <= 4 * MAX_FRAME_DWORDS:
        raise ValueError("payload of %d bytes" % len(payload))
    wire = [primitives.characters(start)]
    scrambler.reset()
    body = list(payload) + crc32.crc_bytes(payload)
    for index in range(0, len(body), 4):
        mask = wire_mask(scrambler.next_word())
        wire.append(data_dword([byte ^ bits for byte, bits in zip(body[index:index + 4], mask)]))
    wire.append(primitives.characters(end))
    return wire


def transmit_wire(words, scrambler):
    """Wire dwords for a lane's transmit words, in order, without ALIGN or idle.

    The partition may put an ALIGN before any dword and idle dwords between
    frames and primitives. Neither changes the dwords listed here, except
    that idle dwords advance the scrambler between frames.
    """
    wire = []
    body = []
    for value in words:
        kind, _, data = split_word(value)
        if kind == primitives.TYPE_SOF:
            scrambler.reset()
            body = []
            wire.append(primitive_characters(data & 0xFFFFFFFF))
        elif kind in (primitives.TYPE_FRAME, primitives.TYPE_FRAME_ONE):
            count = 2 if kind == primitives.TYPE_FRAME else 1
            for index in range(count):
                chunk = dword_to_bytes((data >> (32 * index)) & 0xFFFFFFFF)
                body.extend(chunk)
                mask = wire_mask(scrambler.next_word())
                wire.append(data_dword([byte ^ bits for byte, bits in zip(chunk, mask)]))
        elif kind == primitives.TYPE_EOF:
            mask = wire_mask(scrambler.next_word())
            wire.append(data_dword([byte ^ bits for byte, bits in zip(crc32.crc_bytes(body), mask)]))
            wire.append(primitive_characters(data & 0xFFFFFFFF))
        elif kind in (primitives.TYPE_PRIM, primitives.TYPE_PRIM_FLOW):
            wire.append(primitive_characters(data & 0xFFFFFFFF))
    return wire


def primitive_characters(value):
    """A primitive dword as characters: the first a control character."""
    return [(byte, index == 0) for index, byte in enumerate(dword_to_bytes(value))]


def idle_wire(scrambler):
    """One idle dword: scrambled zeros, the register running on from the last frame."""
    return data_dword(wire_mask(scrambler.next_word()))


def encode_wire(dwords, running=codec_8b10b.NEGATIVE):
    """10-bit codes for a list of wire dwords, and the disparity after them."""
    codes = []
    for dword in dwords:
        for value, is_k in dword:
            code, running = codec_8b10b.encode(value, is_k, running)
            codes.append(code)
    return codes, running


# -----------------------------------------------------------------------------
# Receive
# -----------------------------------------------------------------------------

def decode_wire(codes, running=codec_8b10b.NEGATIVE):
    """Group dword-aligned codes into dwords of (value, is_k, error)."""
    dwords = []
    for index in range(0, len(codes) - len(codes) % 4, 4):
        dword = []
        for code in codes[index:index + 4]:
            value, is_k, code_error, disparity_error, running = codec_8b10b.decode(code, running)
            dword.append((value, is_k, code_error or disparity_error))
        dwords.append(dword)
    return dwords, running


class Receiver:
    """Dword-synchronized receive path from wire dwords to stream words.

    The last data dword before EOF is the CRC, so one payload dword is held
    back until the next dword shows that it was not the last.
    """

    def __init__(self):
        self.scrambler = Scrambler()
        self.in_frame = False
        self.words = []
        self.payload = []
        self.held = None
        self.pending = None
        self.status = 0
        self.body_bytes = []

    def _emit_payload(self, value):
        if len(self.payload) >= MAX_FRAME_DWORDS:
            self.status |= primitives.STATUS_LENGTH
            return
        self.payload.append(value)
        if self.pending is None:
            self.pending = value
        else:
            self.words.append(word(primitives.TYPE_FRAME, 0, self.pending | (value << 32)))
            self.pending = None

    def _close(self, status, data):
        # An aborted frame loses the dwords not yet sent as a pair
        if self.pending is not None and not status & primitives.STATUS_ABORTED:
            self.words.append(word(primitives.TYPE_FRAME_ONE, 0, self.pending))
        self.pending = None
        self.words.append(word(primitives.TYPE_EOF, status, data))
        self.in_frame = False
        self.payload = []
        self.held = None
        self.body_bytes = []

    def dword(self, characters):
        errors = any(error for _, _, error in characters)
        first_k = characters[0][1]
        value = bytes_to_dword([byte for byte, _, _ in characters])

        # A damaged dword is never a primitive, so inside a frame it stays
        # frame data and fails the CRC
        lead = characters[0][0]
        if not errors and first_k and lead in LEADS and not any(k for _, k, _ in characters[1:]):
            name = primitives.DWORD_TO_NAME.get(value)
            if name in primitives.DELETABLE or primitives.is_notify(value):
                return
            if name in primitives.FRAME_START:
                if self.in_frame:
                    self._close(self.status | primitives.STATUS_ABORTED, 0)
                self.words.append(word(primitives.TYPE_SOF, 0, value))
                self.scrambler.reset()
                self.in_frame = True
                self.status = 0
                return
            if name in primitives.FRAME_END and self.in_frame:
                status = self.status
                if self.held is None or not crc32.check(self.body_bytes):
                    status |= primitives.STATUS_CRC
                self._close(status, value)
                return
            if name in primitives.FLOW_CONTROL:
                self.words.append(word(primitives.TYPE_PRIM_FLOW, 0, value))
                return
            if self.in_frame:
                self._close(self.status | primitives.STATUS_ABORTED, 0)
            self.words.append(word(primitives.TYPE_PRIM, 0, value))
            return

        if not self.in_frame:
            return
        if errors:
            self.status |= primitives.STATUS_CODE
        clear = [byte ^ bits for byte, bits in zip(dword_to_bytes(value),
                                                   wire_mask(self.scrambler.next_word()))]
        self.body_bytes.extend(clear)
        if self.held is not None:
            self._emit_payload(self.held)
        self.held = bytes_to_dword(clear)


def receive(dwords):
    receiver = Receiver()
    for dword in dwords:
        receiver.dword(dword)
    return receiver.words


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def sample_payload(dword_count, seed=1):
    return bytes((seed * 29 + index * 13 + (index >> 3)) & 0xFF for index in range(4 * dword_count))


def self_check():
    failures = []
    scrambler = Scrambler()
    for dword_count in (1, 2, 7, 8, 263):
        payload = sample_payload(dword_count, dword_count)
        wire = frame_wire(payload, scrambler)
        codes, _ = encode_wire(wire)
        dwords, _ = decode_wire(codes)
        got = receive([[(value, is_k, error) for value, is_k, error in dword] for dword in dwords])
        if got != frame_words(payload):
            failures.append("%d-dword frame does not come back" % dword_count)

        # One flipped payload bit gives a CRC error and nothing else
        damaged = [list(dword) for dword in wire]
        value, is_k = damaged[1][0]
        damaged[1][0] = (value ^ 0x01, is_k)
        codes, _ = encode_wire(damaged)
        dwords, _ = decode_wire(codes)
        got = receive(dwords)
        if split_word(got[-1])[1] != primitives.STATUS_CRC:
            failures.append("%d-dword frame with a bad bit has status %d" % (
                dword_count, split_word(got[-1])[1]))

    # Primitives pass, ALIGNs are dropped, flow control keeps its place
    payload = sample_payload(4)
    wire = [primitives.characters("ALIGN(0)")] + frame_wire(payload, scrambler)
    wire.insert(3, primitives.characters("RRDY(NORMAL)"))
    wire.insert(4, primitives.characters("ALIGN(1)"))
    wire.append(primitives.characters("OPEN_ACCEPT"))
    got = receive([[(value, is_k, False) for value, is_k in dword] for dword in wire])
    expected = frame_words(payload)
    expected.insert(1, primitive_word("RRDY(NORMAL)"))
    expected.append(primitive_word("OPEN_ACCEPT"))
    if got != expected:
        failures.append("primitive placement inside a frame")

    # Transmit words to the wire and back
    words = frame_words(sample_payload(9), 0, "SOAF", "EOAF") + [primitive_word("ACK")]
    words += frame_words(sample_payload(6)) + [primitive_word("CLOSE(NORMAL)")]
    wire = transmit_wire(words, scrambler)
    if receive([[(value, is_k, False) for value, is_k in dword] for dword in wire]) != words:
        failures.append("transmit words do not come back through the receiver")

    # An address frame, and a frame cut short by another primitive
    payload = sample_payload(7)
    wire = frame_wire(payload, scrambler, "SOAF", "EOAF")
    cut = frame_wire(sample_payload(5), scrambler)[:5] + [primitives.characters("BREAK")]
    got = receive([[(value, is_k, False) for value, is_k in dword] for dword in wire + cut])
    expected = frame_words(payload, 0, "SOAF", "EOAF")
    expected += [word(primitives.TYPE_SOF, 0, primitives.dword("SOF")),
                 word(primitives.TYPE_FRAME, 0, bytes_to_dword(sample_payload(5)[0:4])
                      | (bytes_to_dword(sample_payload(5)[4:8]) << 32)),
                 word(primitives.TYPE_EOF, primitives.STATUS_ABORTED, 0),
                 primitive_word("BREAK")]
    if got != expected:
        failures.append("address frame or aborted frame")
    return failures


if __name__ == "__main__":
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    print("Lane self-check:", "FAIL" if problems else "PASS")
    raise SystemExit(1 if problems else 0)
