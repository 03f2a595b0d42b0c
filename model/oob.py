# =============================================================================
# oob.py
# OOB signal timing in core cycles
# =============================================================================

# Figures in nanoseconds are those of the UNH-IOL SAS Phy Layer OOB Test
# Suite v3.04, Clause 5, except the COMSAS idle window and the lower
# shall-not-detect bounds, which are the SAS standard's receiver tables.

from fractions import Fraction
import math

CORE_PERIOD_NS = Fraction(5, 6)          # 1.2 GHz
OOBI_NS = Fraction(2, 3)                 # 666.6 ps nominal
CYCLES_PER_OOBI = OOBI_NS / CORE_PERIOD_NS

# Transmit, in OOB intervals: six bursts, five idles, one negation
TRANSMIT_OOBI = {
    "COMWAKE": {"burst": 160, "idle": 160, "negation": 280},
    "COMINIT": {"burst": 160, "idle": 480, "negation": 800},
    "COMSAS":  {"burst": 160, "idle": 1440, "negation": 2400},
}
BURSTS = 6

# Receive, in nanoseconds
BURST_MIN_NS = 100
IDLE_SHALL_DETECT_NS = {
    "COMWAKE": (Fraction(1013, 10), 112),
    "COMINIT": (304, 336),
    "COMSAS":  (Fraction(9117, 10), 1008),
}
IDLE_SHALL_NOT_BELOW_NS = {"COMWAKE": 55, "COMINIT": 175, "COMSAS": 525}
NEGATION_NS = {"COMWAKE": 175, "COMINIT": 525, "COMSAS": 1575}
IDLES_TO_DETECT = 4

# Synchronizer and sampling: a squelch interval of D ns is counted as
# between floor(D/T) - 1 and ceil(D/T) + 1 core cycles.
UNCERTAINTY = 1


def cycles(nanoseconds):
    return Fraction(nanoseconds) / CORE_PERIOD_NS


def count_range(nanoseconds):
    exact = cycles(nanoseconds)
    return math.floor(exact) - UNCERTAINTY, math.ceil(exact) + UNCERTAINTY


def transmit_cycles(signal):
    return {key: int(value * CYCLES_PER_OOBI) for key, value in TRANSMIT_OOBI[signal].items()}


def burst_minimum():
    # Shortest count of a burst longer than 100 ns
    return math.floor(cycles(BURST_MIN_NS)) - UNCERTAINTY


def idle_window(signal):
    low, high = IDLE_SHALL_DETECT_NS[signal]
    return count_range(low)[0], count_range(high)[1]


def negation_minimum(signal):
    return math.floor(cycles(NEGATION_NS[signal])) - UNCERTAINTY


def classify_idle(count):
    for signal in ("COMWAKE", "COMINIT", "COMSAS"):
        low, high = idle_window(signal)
        if low <= count <= high:
            return signal
    return None


def transmit_pattern(signal):
    """List of (tx_idle, core cycles) segments for one OOB signal."""
    timing = transmit_cycles(signal)
    segments = []
    for index in range(BURSTS):
        segments.append((0, timing["burst"]))
        if index < BURSTS - 1:
            segments.append((1, timing["idle"]))
    segments.append((1, timing["negation"]))
    return segments


class Detector:
    """Squelch run lengths in, detected and completed signals out.

    A signal is detected when four consecutive idles of its window each
    follow a qualified burst, and completed by a later idle that reaches its
    negation time.
    """

    def __init__(self):
        self.signal = None
        self.idles = 0
        self.detected = None
        self.burst_ok = False
        self.events = []

    def burst(self, count):
        self.burst_ok = count >= burst_minimum()
        if not self.burst_ok:
            self.signal = None
            self.idles = 0

    def idle(self, count, start):
        if self.detected and count >= negation_minimum(self.detected):
            self.events.append((start + negation_minimum(self.detected), self.detected + " completed"))
            self.detected = None
            self.signal = None
            self.idles = 0
            return
        kind = classify_idle(count) if self.burst_ok else None
        if kind != self.signal:
            self.signal = kind
            self.idles = 0
        if kind is not None:
            self.idles += 1
            if self.idles == IDLES_TO_DETECT and self.detected != kind:
                self.detected = kind
                self.events.append((start + count, kind + " detected"))


def detect(segments):
    """Events from a list of (squelch, core cycles) segments."""
    detector = Detector()
    time = 0
    for squelch, count in segments:
        if squelch:
            detector.idle(count, time)
        else:
            detector.burst(count)
        time += count
    return detector.events


def self_check():
    failures = []
    for signal in TRANSMIT_OOBI:
        low, high = idle_window(signal)
        nominal = transmit_cycles(signal)["idle"]
        if not low <= nominal <= high:
            failures.append("%s transmit idle %d outside its window" % (signal, nominal))
        if count_range(IDLE_SHALL_NOT_BELOW_NS[signal])[1] >= low:
            failures.append("%s window reaches below its shall-not-detect bound" % signal)
        if count_range(NEGATION_NS[signal])[0] <= high:
            failures.append("%s window reaches its negation time" % signal)
        if transmit_cycles(signal)["negation"] < negation_minimum(signal):
            failures.append("%s transmit negation too short" % signal)

        # Own transmit pattern, seen through squelch, is detected and completed
        segments = list(transmit_pattern(signal))
        segments = [(1, 2000)] + segments
        events = [text for _, text in detect(segments)]
        if events != [signal + " detected", signal + " completed"]:
            failures.append("%s loopback gives %s" % (signal, events))

        # Three bursts are not enough
        short = [(1, 2000)] + segments[1:6] + [segments[-1]]
        if any(text.endswith("detected") for _, text in detect(short)):
            failures.append("%s detected from three bursts" % signal)

    if burst_minimum() != 119:
        failures.append("burst minimum %d" % burst_minimum())
    return failures


if __name__ == "__main__":
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    print("burst minimum     %d cycles" % burst_minimum())
    for signal in TRANSMIT_OOBI:
        low, high = idle_window(signal)
        print("%-8s idle %4d..%-4d  negation >= %4d  transmit %s" % (
            signal, low, high, negation_minimum(signal), transmit_cycles(signal)))
    print("OOB self-check:", "FAIL" if problems else "PASS")
    raise SystemExit(1 if problems else 0)
