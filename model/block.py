from dataclasses import dataclass, field

import numpy as np

import arithmetic

LATENCY = 542
READY_DELAY = 3
DRAIN = 1100
ARM_DELAY = 1589
FLAG_DELAY = 3
RELEASE_DELAY = 3
SETTINGS_LEAD = 4
RESET_SETTINGS = (65535, 0, 0)

# macro accesses, in edges after the sample or peak edge
DELAY_WRITE = 2
DELAY_READ = 531
DELAY_WORDS = 1024
TAP_READ = 18

# a prototype word reaches the store a few register stages after its acceptance, so a scan
# window must cover this many edges beyond the word for the model to call the write lost
STORE_LAG = 32

OVERRUN = 0
STROBE_UNARMED = 1
PEAK_DROPPED = 2
PACKET_ERROR = 3
HOP_REFUSED = 4
ZERO_WEIGHT = 5
LATE_ARM = 6

MARKER = 0xA5
SETTINGS = 1
PROTOTYPE = 2
HOP_SET = 3
CLEAR = 4
LENGTHS = {SETTINGS: 2, PROTOTYPE: 512, HOP_SET: 24, CLEAR: 1}


class AmbiguousCase(Exception):
    pass


# a pulse buffer half that holds no pulse written since reset
UNTRUSTED = {"untrusted": True}


@dataclass
class Line:
    rst_n: int = 1
    cin_valid: int = 0
    strobe: int = 0
    push: int = 0
    last: int = 0
    cout_ready: int = 1
    scan_mode: int = 0
    word: int = 0
    data: int = 0


@dataclass
class Region:
    start: int
    release_low: int = None
    release_high: int = None


@dataclass
class Packet:
    kind: int
    words: list = field(default_factory=list)
    low: int = 0
    high: int = 0
    outcome: str = ""


@dataclass
class Peak:
    edge: int
    sample: int
    magnitude: int
    threshold: int
    outcome: str
    generator: int = -1
    coefficient: tuple = (0, 0)


@dataclass
class Result:
    expect: list
    proto_loaded: int
    flags: int
    peaks: list
    log: list
    armed_edges: list
    swap_edges: list
    packets: list


def split(data):
    i = data & 0xFFFF
    q = (data >> 16) & 0xFFFF
    return i - (i >> 15 << 16), q - (q >> 15 << 16)


def join(i, q):
    return (int(i) & 0xFFFF) | ((int(q) & 0xFFFF) << 16)


class Block:
    def __init__(self, num_gen=8):
        self.num_gen = num_gen

    # control state

    def _reset_state(self):
        self.parser = "header"
        self.packet = None
        self.proto_loaded = False
        self.store = np.zeros(512, dtype=np.int64)
        self.store_known = np.zeros(512, dtype=bool)
        self.centre = 0
        self.halves = [UNTRUSTED, UNTRUSTED]
        self.active_half = 0
        self.shadow = RESET_SETTINGS
        self.active = RESET_SETTINGS
        self.pending = None
        self.arm_edge = None
        self.building = None
        self.armed = None
        self.active_pulse = None
        self.swap_edge = None
        self.region = None

    def _event(self, flag, low, high=None):
        self.events.append((low, low if high is None else high, flag))

    def _accept(self, edge, word, last, low, high):
        if self.parser == "discard":
            if last:
                self.parser = "header"
            return
        if self.parser == "header":
            marker = word >> 24
            kind = (word >> 20) & 0xF
            reserved = (word >> 16) & 0xF
            length = word & 0xFFFF
            if marker != MARKER or kind not in LENGTHS or reserved or length != LENGTHS[kind] or last:
                self._fail(edge, last, Packet(kind), low, high)
                return
            self.packet = Packet(kind)
            self.parser = "payload"
            return
        packet = self.packet
        index = len(packet.words)
        final = index == LENGTHS[packet.kind] - 1
        if last != final:
            self._fail(edge, last, packet, low, high)
            return
        packet.words.append(word)
        if packet.kind == PROTOTYPE:
            if index == 0:
                self.proto_loaded = False
            value = word & 0xFFFF
            value -= value >> 15 << 16
            if index == arithmetic.CENTRE:
                self.centre = value
            self._store_write(index, value, low, high)
        if final:
            self.parser = "header"
            packet.low, packet.high = low, high
            self._complete(edge, packet)

    def _scanned(self, low, high):
        # how many of edges low to high have scan_mode high
        return int(self.scan[max(low, 0):max(high + 1, 0)].sum())

    def _store_write(self, index, value, low, high):
        # the store's enables are held low in scan mode, while the centre copy is a register
        scanned = self._scanned(low, high + STORE_LAG)
        if scanned == 0:
            self.store[index] = value
            self.store_known[index] = True
        elif scanned != high + STORE_LAG - low + 1:
            raise AmbiguousCase("prototype word %d written at the edge of a scan window at %d" % (index, high))

    def _fail(self, edge, last, packet, low, high):
        packet.outcome = "failed"
        packet.low, packet.high = low, high
        self.packets.append(packet)
        self._event(PACKET_ERROR, low, high)
        self.parser = "header" if last else "discard"

    def _complete(self, edge, packet):
        self.packets.append(packet)
        words = packet.words
        if packet.kind == SETTINGS:
            self.shadow = (words[0] & 0xFFFF, words[0] >> 16, words[1] & 0x3FF)
            self.settings_updates.append((packet.low, packet.high))
            packet.outcome = "settings"
        elif packet.kind == PROTOTYPE:
            self.proto_loaded = True
            packet.outcome = "prototype"
        elif packet.kind == CLEAR:
            self.clears.append((packet.low, packet.high, words[0] & 0x7F))
            packet.outcome = "clear"
        else:
            if packet.low != packet.high:
                raise AmbiguousCase("hop set accepted at an uncertain edge %d" % packet.high)
            frequencies = [words[2 * c] & 0xFFFFFF for c in range(arithmetic.CARRIERS)]
            weights = [words[2 * c + 1] & 0xFFFF for c in range(arithmetic.CARRIERS)]
            centre = self.centre
            refused = not self.proto_loaded
            zero = centre * sum(weights) <= 0
            if refused or zero:
                if self.armed is not None or self.building is not None:
                    raise AmbiguousCase("refused or zero-weight hop set at %d while a pulse is armed" % edge)
                if zero and not refused and self.swap_edge is not None and edge + 1 < self.swap_edge + DRAIN:
                    raise AmbiguousCase("zero-weight hop set at %d inside the drain time" % edge)
                self._event(HOP_REFUSED if refused else ZERO_WEIGHT, edge)
                self.region = Region(edge + 1, edge + 1, edge + 2 * FLAG_DELAY)
                self.regions.append(self.region)
                packet.outcome = "refused" if refused else "zero weight"
                self.log.append((edge, packet.outcome))
            else:
                self.pending = (edge, frequencies, weights)
                self.region = Region(edge + 1)
                self.regions.append(self.region)
                packet.outcome = "hop set"
                self.log.append((edge, "hop set"))

    def _packet_ready(self, edge):
        if edge < self.first_edge:
            return False
        region = self.region
        if region is None:
            return True
        if region.release_high is None:
            return False
        return edge >= region.release_high

    def _pop_packets(self, edge):
        if not self.queue or not self._packet_ready(edge):
            return
        word, last, pushed = self.queue.pop(0)

        # the port may take a word earlier than modelled after a hop set
        low = max(pushed, self.previous_low + 1, self.first_edge)
        for region in self.regions:
            end = region.release_high if region.release_high is not None else edge + 1
            if pushed < edge and region.start <= edge - 1 and pushed <= end - 1:
                low = max(low, region.release_low)
        self.previous_low = low
        self._accept(edge, word, last, low, edge)

    # one edge at a time

    def run(self, lines):
        if not lines or lines[0].rst_n:
            raise AmbiguousCase("a run must start in reset")
        self.events = []
        self.clears = []
        self.resets = []
        self.settings_updates = []
        self.strobes = []
        self.packets = []
        self.regions = []
        self.log = []
        self.queue = []
        armed_edges = []
        swap_edges = []
        epochs = []
        in_reset = False
        count = len(lines)
        self.scan = np.array([line.scan_mode for line in lines] + [0] * (DELAY_READ + arithmetic.TAPS + 64),
                             dtype=np.int64)
        for edge, line in enumerate(lines):
            if line.scan_mode and (not line.rst_n or not all(lines[e].rst_n for e in range(max(0, edge - 8), edge))):
                raise AmbiguousCase("scan_mode high at %d, in or just after a reset" % edge)
        valid_out = np.zeros(count, dtype=np.int64)
        data_out = np.zeros(count, dtype=np.int64)
        compare = np.ones(count, dtype=np.int64)
        armed_rise = np.zeros(count, dtype=np.int64)

        for edge, line in enumerate(lines):
            if line.push:
                self.queue.append((line.word & 0xFFFFFFFF, line.last, edge))

            # reset
            if not line.rst_n:
                if not in_reset:
                    if self.queue and edge > 0:
                        raise AmbiguousCase("packet words waiting at the reset at %d" % edge)
                    self._reset_state()
                    self.resets.append(edge)
                    self.previous_low = -1
                    if epochs:
                        epochs[-1]["end"] = edge
                    self.log.append((edge, "reset"))
                    self.regions = []
                    in_reset = True
                compare[edge] = 0
                continue
            if in_reset:
                in_reset = False
                self.first_edge = edge + READY_DELAY
                samples = {"first": self.first_edge, "end": count, "edges": [], "valid": [], "i": [], "q": [],
                           "settings": [], "pulse": []}
                epochs.append(samples)

            # armed rises
            if self.arm_edge == edge:
                if not self.building["scanned"]:
                    self.halves[self.building["half"]] = self.building
                self.armed = self.building
                self.building = None
                self.arm_edge = None
                armed_rise[edge] = 1
                armed_edges.append(edge)
                self.region.release_low = edge
                self.region.release_high = edge + RELEASE_DELAY
                self.log.append((edge, "armed"))

            # packet port
            self._pop_packets(edge)

            # strobe first
            if line.strobe:
                if edge < self.first_edge:
                    raise AmbiguousCase("strobe at %d before the port is out of reset" % edge)
                self.strobes.append(edge)
                if self.armed is not None:
                    self.active_half = self.armed["half"]
                    self.active_pulse = self.halves[self.active_half]
                    self.armed = None
                    self.swap_edge = edge
                    swap_edges.append(edge)
                    self.log.append((edge, "swap"))
                else:
                    self._event(STROBE_UNARMED, edge)
                    self.log.append((edge, "unarmed strobe"))
                self.active = self.shadow

            # then the rebuild start
            if self.pending is not None:
                last_word, frequencies, weights = self.pending
                if edge >= last_word + 1 and (self.swap_edge is None or edge >= self.swap_edge + DRAIN):
                    if edge > last_word + 1:
                        self._event(LATE_ARM, last_word, edge)
                    self.pending = None
                    self.armed = None
                    taps = arithmetic.pulse(self.store, frequencies, weights, self.centre)
                    self.building = {"taps": taps, "start": edge, "frequencies": frequencies, "weights": weights,
                                     "half": 1 - self.active_half}

                    # a rebuild inside a scan window writes nothing, so its half keeps what it held
                    scanned = self._scanned(edge, edge + ARM_DELAY)
                    if scanned not in (0, ARM_DELAY + 1):
                        raise AmbiguousCase("rebuild from %d overlaps a scan window in part" % edge)
                    self.building["scanned"] = scanned > 0
                    if not scanned and not self.store_known[:arithmetic.CENTRE].all():
                        self.building = dict(UNTRUSTED, half=self.building["half"], scanned=False)
                    self.arm_edge = edge + ARM_DELAY
                    self.log.append((edge, "rebuild start"))

            # sample
            if edge >= self.first_edge:
                i, q = split(line.data) if line.cin_valid else (0, 0)
                samples["edges"].append(edge)
                samples["valid"].append(line.cin_valid)
                samples["i"].append(i)
                samples["q"].append(q)
                samples["settings"].append(self.active)
                samples["pulse"].append(self.active_pulse)

        # settings near a strobe
        for strobe in self.strobes:
            for low, high in self.settings_updates:
                if low <= strobe <= high + SETTINGS_LEAD - 1:
                    raise AmbiguousCase("settings accepted within four edges of the strobe at %d" % strobe)

        # datapath, one reset epoch at a time
        peaks = []
        for epoch in epochs:
            self._datapath(epoch, peaks, valid_out, data_out, count)

        # overrun
        for edge, line in enumerate(lines):
            if valid_out[edge] and not line.cout_ready and line.rst_n:
                self._event(OVERRUN, edge)

        flags = self._flags(count)
        expect = [(int(armed_rise[e]), int(compare[e]), int(valid_out[e]), int(data_out[e])) for e in range(count)]
        return Result(expect, int(self.proto_loaded), flags, peaks, self.log, armed_edges, swap_edges, self.packets)

    def _delay_line(self, edges, sample_i, sample_q, needed):
        # a write blocked by scan mode leaves the word of 1,024 samples before, and a blocked read
        # leaves the read register with the macro's last output
        total = len(edges)
        source = np.arange(total, dtype=np.int64)
        written = self.scan[edges + DELAY_WRITE] == 0
        held = self.scan[edges + DELAY_READ] != 0
        for n in np.flatnonzero(~written | held):
            if held[n]:
                source[n] = source[n - 1] if n > 0 else -1
                continue
            m = n
            while m >= 0 and not written[m]:
                m -= DELAY_WORDS
            source[n] = m
        unknown = (source < 0) & needed
        if unknown.any():
            raise AmbiguousCase("delay-line word at %d not written since reset" % edges[np.argmax(unknown)])
        source = np.maximum(source, 0)
        return sample_i[source], sample_q[source]

    def _played(self, pulse, edge, generator, last_word):
        # a tap read in scan mode repeats the buffer's last output, conjugated as its own tap
        if pulse.get("untrusted"):
            raise AmbiguousCase("peak at %d plays a half not written since reset" % edge)
        taps_i, taps_q = pulse["taps"]
        index = np.arange(arithmetic.TAPS)
        address = np.where(index <= arithmetic.CENTRE, index, arithmetic.TAPS - 1 - index)
        raw_i = taps_i[address].copy()
        raw_q = taps_q[address].copy()
        for k in np.flatnonzero(self.scan[edge + TAP_READ + index]):
            if k == 0:
                if last_word[generator] is None:
                    raise AmbiguousCase("generator %d read in scan mode before any read since reset" % generator)
                raw_i[0], raw_q[0] = last_word[generator]
            else:
                raw_i[k], raw_q[k] = raw_i[k - 1], raw_q[k - 1]
        last_word[generator] = (raw_i[-1], raw_q[-1])
        return raw_i, np.where(index > arithmetic.CENTRE, -raw_q, raw_q)

    def _datapath(self, epoch, peaks, valid_out, data_out, count):
        edges = np.array(epoch["edges"], dtype=np.int64)
        total = len(edges)
        if total == 0:
            return
        sample_i = np.array(epoch["i"], dtype=np.int64)
        sample_q = np.array(epoch["q"], dtype=np.int64)
        mag = arithmetic.magnitude_array(sample_i, sample_q)
        sum_i = np.zeros(total, dtype=np.int64)
        sum_q = np.zeros(total, dtype=np.int64)
        free = [0] * self.num_gen
        last_word = [None] * self.num_gen
        window_end = -1
        base = 0

        # detection and allocation
        for n in range(total - 1):
            previous = mag[n - 1] if n > 0 else 0
            if not (mag[n] >= previous and mag[n] > mag[n + 1]):
                continue
            threshold, margin, holdoff = epoch["settings"][n]
            if n <= window_end:
                if mag[n] <= base + margin:
                    continue
                effective = base
            else:
                if mag[n] <= threshold:
                    continue
                effective = threshold
            base = int(mag[n])
            window_end = n + holdoff
            edge = int(edges[n])
            pulse = epoch["pulse"][n]
            peak = Peak(edge, n, int(mag[n]), effective, "")
            peaks.append(peak)
            if pulse is None:
                peak.outcome = "no pulse"
                continue
            generator = next((g for g in range(self.num_gen) if free[g] <= edge), None)
            if generator is None:
                if edge + 40 > epoch["end"]:
                    raise AmbiguousCase("peak dropped at %d just before a reset" % edge)
                peak.outcome = "dropped"
                self._event(PEAK_DROPPED, edge, edge + 31)
                continue
            free[generator] = edge + arithmetic.TAPS
            peak.outcome = "cancelled"
            peak.generator = generator
            peak.coefficient = arithmetic.coefficient(int(sample_i[n]), int(sample_q[n]), int(mag[n]), effective)
            tap_i, tap_q = self._played(pulse, edge, generator, last_word)
            out_i, out_q = arithmetic.generator_output(tap_i, tap_q, *peak.coefficient)
            first = n - arithmetic.CENTRE
            low = max(0, first)
            high = min(total, first + arithmetic.TAPS)
            sum_i[low:high] += out_i[low - first:high - first]
            sum_q[low:high] += out_q[low - first:high - first]

        if np.abs(sum_i).max() >= 1 << 23 or np.abs(sum_q).max() >= 1 << 23:
            raise OverflowError("generator sum leaves 24 bits")

        # delay line, reduction and output
        needed = (edges + LATENCY < min(count, epoch["end"]))
        delayed_i, delayed_q = self._delay_line(edges, sample_i, sample_q, needed)
        out_i, out_q = arithmetic.reduce(delayed_i, delayed_q, sum_i, sum_q)
        valid = np.array(epoch["valid"], dtype=np.int64)
        for n in range(total):
            edge = int(edges[n]) + LATENCY
            if edge >= count:
                break
            if edge >= epoch["end"]:
                break
            valid_out[edge] = valid[n]
            data_out[edge] = join(out_i[n], out_q[n]) if valid[n] else 0

    def _flags(self, count):
        timeline = []
        for low, high, flag in self.events:
            if high > count - 9:
                raise AmbiguousCase("flag %d set at %d, too near the end of the run" % (flag, high))
            timeline.append((low, 1, flag))
        for low, high, mask in self.clears:
            for event_low, event_high, flag in self.events:
                if mask >> flag & 1 and event_low - 2 * FLAG_DELAY <= high and event_high + 2 * FLAG_DELAY >= low:
                    raise AmbiguousCase("flag %d set near the clear at %d" % (flag, high))
            if high > count - 9:
                raise AmbiguousCase("clear at %d too near the end of the run" % high)
            timeline.append((high, 0, mask))
        for reset in self.resets:
            timeline.append((reset, 2, 0x7F))
        flags = 0
        for _, action, value in sorted(timeline):
            if action == 1:
                flags |= 1 << value
            else:
                flags &= ~value
        return flags
