import bisect
from collections import deque
from dataclasses import dataclass, field

# STREAM FORMAT
BLOCK_BITS = 66
WORD_BITS = 132
PAYLOAD_WORD_BITS = 128
BLOCKS_PER_MULTIBLOCK = 32
WORDS_PER_MULTIBLOCK = 16
MULTIBLOCK_PAYLOAD_BITS = 2048
PARITY_BITS = 26
CODEWORD_BITS = 2074
EOEMB_BIT = 26
PILOT = (0, 0, 0, 0, 1)
LANES = 4
SLOTS_PER_LANE = 8
SAMPLE_BITS = 16

# FEC CODE
GENERATOR = (1 << 26) | (1 << 21) | (1 << 17) | (1 << 9) | (1 << 4) | 1
CYCLIC_FACTOR = (1 << 17) | 1
FIELD_FACTOR = (1 << 9) | (1 << 4) | 1
CYCLIC_PERIOD = 17
FIELD_PERIOD = 511
CODE_PERIOD = CYCLIC_PERIOD * FIELD_PERIOD
MAX_BURST = 9

# RECEIVER TIMING
HEADER_LOCK_COUNT = 64
HEADER_WINDOW = 64
HEADER_LOSS_COUNT = 16
PILOT_LOCK_COUNT = 4
PILOT_LOSS_COUNT = 4
RELEASE_LATENCY = 6
BUFFER_WORDS = 256

# The decision latency is not fixed at the ports. It counts from the edge that
# captures the last bit of block 25 of the following multiblock (the last
# parity bit) to the lane's report, and only moves the decision phases.
DECISION_LATENCY = 16


class ModelError(Exception):
    pass


# BIT HELPERS
def int_to_bits(value, width):
    return [(value >> position) & 1 for position in range(width)]


def bits_to_int(bits):
    if not bits:
        return 0
    return int("".join(str(bit) for bit in reversed(bits)), 2)


def bits_to_poly(bits):
    # first bit is the highest coefficient
    if not bits:
        return 0
    return int("".join(str(bit) for bit in bits), 2)


# SAMPLES
def sample_value(lane, word, slot):
    # lane slot number in the top five bits, word count in the low eleven
    return ((SLOTS_PER_LANE * lane + slot) << 11) | (word & 0x7FF)


def samples_to_payload(samples):
    payload = 0
    for slot, value in enumerate(samples):
        for bit in range(SAMPLE_BITS):
            payload |= ((value >> (SAMPLE_BITS - 1 - bit)) & 1) << (SAMPLE_BITS * slot + bit)
    return payload


def payload_to_samples(payload):
    samples = []
    for slot in range(SLOTS_PER_LANE):
        value = 0
        for bit in range(SAMPLE_BITS):
            value = (value << 1) | ((payload >> (SAMPLE_BITS * slot + bit)) & 1)
        samples.append(value)
    return samples


def payload_word(lane, word):
    return samples_to_payload([sample_value(lane, word, slot) for slot in range(SLOTS_PER_LANE)])


# SCRAMBLER
class Scrambler:
    def __init__(self, history=0):
        self.history = history  # bit 0 is the newest scrambled bit

    def run(self, bits):
        out = []
        for data in bits:
            scrambled = data ^ ((self.history >> 38) & 1) ^ ((self.history >> 57) & 1)
            self.history = ((self.history << 1) | scrambled) & ((1 << 58) - 1)
            out.append(scrambled)
        return out


class Descrambler:
    def __init__(self, history=0):
        self.history = history  # bit 0 is the newest received bit

    def run(self, bits):
        out = []
        for scrambled in bits:
            out.append(scrambled ^ ((self.history >> 38) & 1) ^ ((self.history >> 57) & 1))
            self.history = ((self.history << 1) | scrambled) & ((1 << 58) - 1)
        return out


# POLYNOMIALS OVER GF(2)
def poly_mod(value, modulus):
    degree = modulus.bit_length() - 1
    while value.bit_length() > degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def parity_bits(scrambled):
    message = bits_to_poly(scrambled)
    parity = poly_mod(message << PARITY_BITS, GENERATOR)
    return [(parity >> (PARITY_BITS - 1 - index)) & 1 for index in range(PARITY_BITS)]


def syndrome(scrambled, parity):
    return poly_mod(bits_to_poly(list(scrambled) + list(parity)), GENERATOR)


def burst_bits(position, pattern):
    return [CODEWORD_BITS - 1 - position - term for term in range(MAX_BURST) if (pattern >> term) & 1]


# FIRE-CODE DECODER
def _field_tables():
    antilog = []
    log = [None] * (1 << 9)
    element = 1
    for exponent in range(FIELD_PERIOD):
        antilog.append(element)
        log[element] = exponent
        element <<= 1
        if element & (1 << 9):
            element ^= FIELD_FACTOR
    return antilog, log


FIELD_ANTILOG, FIELD_LOG = _field_tables()
CRT_CYCLIC = FIELD_PERIOD * pow(FIELD_PERIOD, -1, CYCLIC_PERIOD)
CRT_FIELD = CYCLIC_PERIOD * pow(CYCLIC_PERIOD, -1, FIELD_PERIOD)


@dataclass(frozen=True)
class Decision:
    status: str  # clean, corrected or uncorrectable
    position: int = 0
    pattern: int = 0


def rotate_right_17(value, count):
    return ((value >> count) | (value << (CYCLIC_PERIOD - count))) & ((1 << CYCLIC_PERIOD) - 1)


def decode(syndrome_value):
    if syndrome_value == 0:
        return Decision("clean")
    uncorrectable = Decision("uncorrectable")

    # position mod 17 and pattern
    cyclic = poly_mod(syndrome_value, CYCLIC_FACTOR)
    rotation = None
    for count in range(CYCLIC_PERIOD):
        candidate = rotate_right_17(cyclic, count)
        if candidate & 1 and candidate >> MAX_BURST == 0:
            rotation = count
            pattern = candidate
            break
    if rotation is None:
        return uncorrectable

    # position mod 511
    field_remainder = poly_mod(syndrome_value, FIELD_FACTOR)
    if field_remainder == 0:
        return uncorrectable
    residue = (FIELD_LOG[field_remainder] - FIELD_LOG[pattern]) % FIELD_PERIOD

    # position mod 8687, then the shortened-code check
    position = (rotation * CRT_CYCLIC + residue * CRT_FIELD) % CODE_PERIOD
    if position + pattern.bit_length() - 1 > CODEWORD_BITS - 1:
        return uncorrectable
    return Decision("corrected", position, pattern)


def correct(scrambled, decision):
    corrected = list(scrambled)
    if decision.status == "corrected":
        for index in burst_bits(decision.position, decision.pattern):
            if index < MULTIBLOCK_PAYLOAD_BITS:
                corrected[index] ^= 1
    return corrected


# TRANSMITTER
class LaneTransmitter:
    def __init__(self, lane, emb_length, payload=payload_word):
        self.lane = lane
        self.emb_length = emb_length
        self.payload = payload
        self.scrambler = Scrambler()
        self.previous_parity = [0] * PARITY_BITS
        self.multiblock = 0
        self.codeword_flips = {}  # multiblock -> codeword bit indices

    def add_burst(self, multiblock, position, pattern):
        self.flip_codeword_bits(multiblock, burst_bits(position, pattern))

    def flip_codeword_bits(self, multiblock, indices):
        self.codeword_flips.setdefault(multiblock, set()).symmetric_difference_update(indices)

    def next_multiblock(self):
        number = self.multiblock
        data = []
        for word in range(WORDS_PER_MULTIBLOCK):
            data += int_to_bits(self.payload(self.lane, WORDS_PER_MULTIBLOCK * number + word), PAYLOAD_WORD_BITS)
        scrambled = self.scrambler.run(data)
        parity = parity_bits(scrambled)

        # channel errors on the codeword leave the scrambler untouched
        for index in self.codeword_flips.pop(number, ()):
            if index < MULTIBLOCK_PAYLOAD_BITS:
                scrambled[index] ^= 1
            else:
                parity[index - MULTIBLOCK_PAYLOAD_BITS] ^= 1

        # sync-header stream and blocks
        eoemb = 1 if number % self.emb_length == self.emb_length - 1 else 0
        headers = self.previous_parity + [eoemb] + list(PILOT)
        self.previous_parity = parity
        bits = []
        for block in range(BLOCKS_PER_MULTIBLOCK):
            bits += [1 - headers[block], headers[block]]
            bits += scrambled[64 * block:64 * block + 64]
        self.multiblock += 1
        return bits

    def transmit(self, multiblocks):
        bits = []
        for _ in range(multiblocks):
            bits += self.next_multiblock()
        return bits


# CHANNEL
def channel(bits, offset=0, skew=0, flips=()):
    # The idle line before the first block is zero, which reads as invalid headers.
    delay = skew * WORD_BITS + offset
    stream = [0] * delay + list(bits)
    for position in flips:
        stream[delay + position] ^= 1
    stream += [0] * (-len(stream) % WORD_BITS)
    return [bits_to_int(stream[start:start + WORD_BITS]) for start in range(0, len(stream), WORD_BITS)]


def unpack_words(words):
    bits = []
    for word in words:
        bits += int_to_bits(word, WORD_BITS)
    return bits


# RECEIVER
@dataclass
class Multiblock:
    first_block: int  # index into the blocks of its header segment
    eoemb: int
    locked: bool = False
    start: bool = False
    decision: Decision = None


@dataclass
class LaneResult:
    words: list = field(default_factory=list)  # descrambled payload words in arrival order
    arrival_edges: list = field(default_factory=list)
    runs: list = field(default_factory=list)  # multiblock-lock run of each word
    reports: list = field(default_factory=list)  # (edge, index of the start word)
    lock_intervals: list = field(default_factory=list)  # [first edge, end edge)
    multiblocks: list = field(default_factory=list)
    corrected: int = 0
    uncorrectable: int = 0

    def locked_at(self, edge):
        return any(first <= edge < end for first, end in self.lock_intervals)

    def newest_arrived(self, edge):
        return bisect.bisect_right(self.arrival_edges, edge) - 1


NEVER = 1 << 62


def block_edge(start):
    return (start + BLOCK_BITS - 1) // WORD_BITS


def find_header_segments(bits):
    # Each segment lists the block starts seen under header lock, and whether
    # the lock was lost at its last block.
    segments = []
    position = 0
    consecutive = 0
    while position + BLOCK_BITS <= len(bits):
        if bits[position] == bits[position + 1]:
            consecutive = 0
            position += BLOCK_BITS + 1
            continue
        consecutive += 1
        position += BLOCK_BITS
        if consecutive < HEADER_LOCK_COUNT:
            continue

        # locked, over a sliding window of the last 64 headers
        starts = []
        window = deque(maxlen=HEADER_WINDOW)
        lost = False
        while position + BLOCK_BITS <= len(bits):
            starts.append(position)
            window.append(bits[position] == bits[position + 1])
            position += BLOCK_BITS
            if sum(window) == HEADER_LOSS_COUNT:
                lost = True
                position += 1
                break
        segments.append((starts, lost))
        consecutive = 0
    return segments


def find_pilot_runs(headers):
    # Each run is (first block of the first multiblock after the lock, block
    # after the run, lost). A lost run ends at its fourth missed pilot.
    runs = []
    span = BLOCKS_PER_MULTIBLOCK * PILOT_LOCK_COUNT
    end = span - 1

    def pilot_at(last):
        return tuple(headers[last - len(PILOT) + 1:last + 1]) == PILOT

    while end < len(headers):
        if not all(pilot_at(end - BLOCKS_PER_MULTIBLOCK * step) for step in range(PILOT_LOCK_COUNT)):
            end += 1
            continue
        first = end + 1
        misses = 0
        while misses < PILOT_LOSS_COUNT and end + BLOCKS_PER_MULTIBLOCK < len(headers):
            end += BLOCKS_PER_MULTIBLOCK
            misses = 0 if pilot_at(end) else misses + 1
        if misses < PILOT_LOSS_COUNT:
            runs.append((first, len(headers), False))
            break
        runs.append((first, end + 1, True))
        end += span
    return runs


def track_emb_lock(multiblocks, emb_length):
    # Lock is declared at the EoEMB bit that closes the second whole extended
    # multiblock after the first EoEMB seen, so the next multiblock is the
    # first locked one and a start. Starts follow the locked position even
    # where a single EoEMB bit is wrong.
    state = "search"
    first = 0
    bad_periods = 0
    period_bad = False
    for number, multiblock in enumerate(multiblocks):
        if state == "locked":
            expected = (number - first) % emb_length == 0
            period_bad = period_bad or multiblock.eoemb != expected
            if expected:
                bad_periods = bad_periods + 1 if period_bad else 0
                period_bad = False
                if bad_periods == 2:
                    state = "search"
                    continue
            multiblock.locked = True
            multiblock.start = (number - first - 1) % emb_length == 0
            continue

        if state == "check":
            expected = (number - first) % emb_length == 0
            if multiblock.eoemb != expected:
                state = "check" if multiblock.eoemb else "search"
                first = number
            elif number == first + 2 * emb_length:
                state = "locked"
                bad_periods = 0
                period_bad = False
            continue

        if multiblock.eoemb:
            state = "check"
            first = number


class LaneReceiver:
    def __init__(self, emb_length, decision_latency=DECISION_LATENCY):
        self.emb_length = emb_length
        self.decision_latency = decision_latency

    def receive(self, words):
        result = LaneResult()
        bits = unpack_words(words)
        run_number = 0
        for starts, header_lost in find_header_segments(bits):
            headers = [bits[start + 1] for start in starts]
            payload = []
            for start in starts:
                payload += bits[start + 2:start + BLOCK_BITS]
            for first, stop, pilot_lost in find_pilot_runs(headers):
                if pilot_lost:
                    loss_edge = block_edge(starts[stop - 1])
                elif header_lost:
                    loss_edge = block_edge(starts[-1])
                else:
                    loss_edge = NEVER
                self._multiblock_run(result, starts, headers, payload, first, stop, loss_edge, run_number)
                run_number += 1
        return result

    def _multiblock_run(self, result, starts, headers, payload, first, stop, loss_edge, run_number):
        # multiblocks whose parity lies inside the run
        multiblocks = []
        block = first
        while block + BLOCKS_PER_MULTIBLOCK + PARITY_BITS <= stop:
            multiblocks.append(Multiblock(block, headers[block + EOEMB_BIT]))
            block += BLOCKS_PER_MULTIBLOCK
        track_emb_lock(multiblocks, self.emb_length)
        result.multiblocks += multiblocks

        # FEC decision and correction
        corrected = list(payload)
        for multiblock in multiblocks:
            base = 64 * multiblock.first_block
            scrambled = payload[base:base + MULTIBLOCK_PAYLOAD_BITS]
            parity_block = multiblock.first_block + BLOCKS_PER_MULTIBLOCK
            parity = headers[parity_block:parity_block + PARITY_BITS]
            multiblock.decision = decode(syndrome(scrambled, parity))
            corrected[base:base + MULTIBLOCK_PAYLOAD_BITS] = correct(scrambled, multiblock.decision)
            if multiblock.locked:
                result.corrected += multiblock.decision.status == "corrected"
                result.uncorrectable += multiblock.decision.status == "uncorrectable"

        # descrambled words and reports
        plain = Descrambler().run(corrected)
        for multiblock in multiblocks:
            start_index = len(result.words)
            for word in range(WORDS_PER_MULTIBLOCK):
                offset = 64 * multiblock.first_block + PAYLOAD_WORD_BITS * word
                result.words.append(bits_to_int(plain[offset:offset + PAYLOAD_WORD_BITS]))
                result.arrival_edges.append(block_edge(starts[multiblock.first_block + 2 * word + 1]))
                result.runs.append(run_number)
            if multiblock.locked and multiblock.start:
                parity_end = multiblock.first_block + BLOCKS_PER_MULTIBLOCK + PARITY_BITS - 1
                result.reports.append((block_edge(starts[parity_end]) + self.decision_latency, start_index))

        # lane lock, which ends at the EoEMB bit of the first unlocked multiblock
        lock_first = None
        for multiblock in multiblocks:
            if multiblock.locked and lock_first is None:
                lock_first = block_edge(starts[multiblock.first_block])
            if not multiblock.locked and lock_first is not None:
                result.lock_intervals.append((lock_first, block_edge(starts[multiblock.first_block + EOEMB_BIT])))
                lock_first = None
        if lock_first is not None:
            result.lock_intervals.append((lock_first, loss_edge))


# CROSSBAR
# The two-lane derivative has 4 converters, 16 lane slots and 16 output
# slots. Its selects keep five bits, so a select can name lane slot 16 to 31.
def reset_selects(lanes=LANES):
    return [SLOTS_PER_LANE * (converter // 2) + 2 * sample + converter % 2
            for converter in range(2 * lanes) for sample in range(4)]


def active_selects(selects, xbar_slots=32):
    # With 16 slots the four-lane link's odd converter of each pair follows
    # the even one.
    if xbar_slots == 32:
        return list(selects)
    if len(selects) != 32:
        raise ModelError("XBAR_SLOTS = 16 is a mode of the four-lane link only")
    paired = list(selects)
    for converter in range(0, 8, 2):
        for sample in range(4):
            even = selects[4 * converter + sample] & ~1
            paired[4 * converter + sample] = even
            paired[4 * (converter + 1) + sample] = even + 1
    return paired


def crossbar(lane_words, selects):
    # lane_words holds one payload word per lane, or None for a disabled lane.
    # A select past the last lane slot plays zeros, as a disabled lane does.
    lane_slots = []
    for word in lane_words:
        lane_slots += payload_to_samples(word) if word is not None else [0] * SLOTS_PER_LANE
    data = 0
    for output_slot, select in enumerate(selects):
        if not 0 <= select < 32:
            raise ModelError(f"select {select} of output slot {output_slot} has more than five bits")
        sample = lane_slots[select] if select < len(lane_slots) else 0
        data |= sample << (SAMPLE_BITS * output_slot)
    return data


# REGISTER MAP
# The bits that a write can set and a read returns, for each register that
# reads back as written, and the identifier. The derivative keeps the full
# link's addresses, and its fields of lanes 2 and 3 and of converters 4 to 7
# read 0 and ignore writes.
BLOCK_IDS = {4: 0x4A525843, 2: 0x4A525832}  # JRXC, JRX2


def block_id(lanes=LANES):
    return BLOCK_IDS[lanes]


def lane_bits(lanes):
    return (1 << lanes) - 1


def writable_mask(address, lanes=LANES):
    lane_mask = lane_bits(lanes)
    if address == 0x004:
        return lane_mask | 1 << 8  # LANE_EN, REALIGN_EN
    if address == 0x008:
        return 0x7
    if address == 0x00C:
        return 0x007F_007F
    if address == 0x010:
        return lane_mask | lane_mask << 8  # POLARITY, SD_RESET
    if 0x080 <= address < 0x0A0:
        return 0x1F1F_1F1F if (address - 0x080) // 4 < 2 * lanes else 0
    return 0


def status_mask(lanes=LANES):
    # STATUS and the per-lane EVENT fields that a lane of this link can set
    lane_mask = lane_bits(lanes)
    return {"STATUS": 0x3 | lane_mask << 4 | lane_mask << 8 | lane_mask << 12,
            "EVENT": 0x7 | lane_mask << 4 | lane_mask << 8 | lane_mask << 12 | lane_mask << 16 | 1 << 20}


def lane_registers(lanes=LANES):
    # PHASE l and FEC_COUNT l exist for l below the lane count; the others read 0
    return [0x020 + 4 * lane for lane in range(lanes)] + [0x030 + 4 * lane for lane in range(lanes)]


# TOP
@dataclass
class LinkConfig:
    emb_length: int = 2
    release_offset: int = 0  # RELEASE.OFFSET
    ref_phase: int = 0  # RELEASE.REF_PHASE
    realign_enable: bool = False
    lane_enable: int = 0xF  # CTRL.LANE_EN as written; bits of missing lanes are ignored
    selects: list = field(default_factory=reset_selects)
    xbar_slots: int = 32
    lanes: int = LANES  # 4, or 2 for the derivative


@dataclass
class TopResult:
    valid: list = field(default_factory=list)  # per edge
    data: list = field(default_factory=list)
    lemc: list = field(default_factory=list)
    aligned: list = field(default_factory=list)
    releases: list = field(default_factory=list)  # (edge, start word index per lane)
    stops: list = field(default_factory=list)
    events: list = field(default_factory=list)  # (edge, name, lane)
    phases: list = field(default_factory=list)  # decision phase per lane at the end, or None
    copies: list = field(default_factory=list)  # copy edges of the crossbar selects
    commit: list = field(default_factory=list)  # XBAR_COMMIT.COMMIT after each edge
    sysref_seen: list = field(default_factory=list)  # edges that set EVENT.SYSREF_SEEN


def sysref_pulses(edges, pulses):
    # pulses are (first edge sampled high, length)
    samples = [0] * edges
    for first, length in pulses:
        for edge in range(first, min(first + length, edges)):
            samples[edge] = 1
    return samples


def check_cycle_state(history):
    # history holds (phases, registers) after each edge. The check for edge t
    # sees the registers after edge t - 2 and, since PHASE takes a report at
    # the edge after it, the reports up to edge t - 3.
    return history[-3][0], history[-2][1]


def in_window(phases, offset, ref_phase, period):
    distances = [(phase - ref_phase) % period for phase in phases]
    offset = (offset - ref_phase) % period
    return all(offset > distance for distance in distances) or all(offset < distance for distance in distances)


def run_top(config, lanes, sysref, edges, writes=()):
    # Edge t is the rising edge of core_clk at which laneN_sd_data word t is
    # captured and sysref sample t is taken. The LEMC takes 0 at edge 0.
    # writes are (edge, register, value), and the register reads the value
    # from that edge on: RELEASE (offset, ref_phase), LINK E, CTRL the lane
    # enables, XBAR_SEL (output slot, select) and XBAR_COMMIT.
    result = TopResult()
    count = config.lanes
    if count not in BLOCK_IDS or len(lanes) != count or len(config.selects) != 8 * count:
        raise ModelError(f"{len(lanes)} lanes and {len(config.selects)} selects for a link of {count} lanes")
    registers = {"RELEASE": (config.release_offset, config.ref_phase), "LINK": config.emb_length,
                 "CTRL": config.lane_enable & lane_bits(count)}
    writes_at = {}
    for edge, name, value in writes:
        writes_at.setdefault(edge, []).append((name, value))
    reports = [dict(lane.reports) for lane in lanes]

    lemc = 16 * config.emb_length - 1
    aligned = False
    previous_sample = 1
    accept_edges = set()
    phases = [None] * count
    newest_start = [None] * count
    was_locked = [False] * count
    running = None  # (release edge, start words, E)
    segments = []  # (release edge, start words, E, stop edge)
    stop_edges = set()
    overruns = {}  # edge -> lanes
    last_stop = None
    changed = None  # edge of the last write that changed LANE_EN or E
    emb_changed = None
    history = deque(maxlen=3)

    def stop(edge):
        nonlocal running, last_stop
        last_stop = edge
        if running is not None:
            segments.append(running + (edge,))
            result.stops.append(edge)
            running = None

    for edge in range(edges):
        period = 16 * registers["LINK"]
        enabled = [(registers["CTRL"] >> lane) & 1 == 1 for lane in range(count)]
        aligned_before = aligned
        phases_before = list(phases)

        # SYSREF capture and LEMC
        # A change of E restarts the LEMC unaligned one edge after the write,
        # and a SYSREF edge accepted at that edge is ignored.
        sample = sysref[edge] if edge < len(sysref) else 0
        if sample and not previous_sample:
            accept_edges.add(edge + 2)
        previous_sample = sample
        following = (lemc + 1) % period
        realigned = False
        if edge in accept_edges:
            result.sysref_seen.append(edge)
        if emb_changed == edge - 1:
            following = 0
            aligned = False
            phases = [None] * count
        elif edge in accept_edges:
            if not aligned:
                following = 0
                aligned = True
                phases = [None] * count
            elif following != 0 and config.realign_enable:
                following = 0
                phases = [None] * count
                realigned = True
                result.events.append((edge, "REALIGNED", None))
                stop(edge)
            elif following != 0:
                result.events.append((edge, "SYSREF_MISMATCH", None))
        lemc = following
        result.lemc.append(lemc)
        result.aligned.append(aligned)

        # stops that follow a cause by one edge, and overruns
        if edge in stop_edges:
            stop(edge)
        for lane in overruns.pop(edge, ()):
            result.events.append((edge, "OVERRUN", lane))
            stop(edge)

        # lane lock and decision reports
        # A lane that loses lock shows it at this edge and stops the output at
        # the next. A locked lane repeats its phase, which the check relies on.
        for lane in range(count):
            if not enabled[lane]:
                phases[lane] = None
                newest_start[lane] = None
                was_locked[lane] = False
                continue
            locked = lanes[lane].locked_at(edge)
            if was_locked[lane] and not locked:
                result.events.append((edge, "LOCK_LOSS", lane))
                stop_edges.add(edge + 1)
            was_locked[lane] = locked
            if not locked:
                phases[lane] = None
                newest_start[lane] = None
            elif edge in reports[lane]:
                if phases[lane] is not None and phases[lane] != lemc:
                    raise ModelError(f"lane {lane} reported phase {lemc} at edge {edge} over valid phase {phases[lane]}")
                phases[lane] = lemc
                newest_start[lane] = reports[lane][edge]

        # buffer overrun
        # The writer about to write the first entry of the reader's multiblock
        # is found in one cycle and reported three edges later.
        if running is not None and edge > running[0]:
            for lane in range(count):
                if enabled[lane]:
                    reading = running[1][lane] + edge - running[0] - 1
                    writing = lanes[lane].newest_arrived(edge) + 1
                    ahead = writing - reading
                    if writing % WORDS_PER_MULTIBLOCK == 0 and BUFFER_WORDS - WORDS_PER_MULTIBLOCK < ahead <= BUFFER_WORDS:
                        overruns.setdefault(edge + 3, []).append(lane)

        # release
        # Phases, RELEASE, E and LANE_EN come from the check cycle. In the last
        # cycle the LEMC must be aligned, the output stopped and every phase
        # still valid, with no change of lanes or E at the edge before.
        if len(history) == 3:
            check_phases, check_registers = check_cycle_state(history)
            offset, ref_phase = check_registers["RELEASE"]
            check_period = 16 * check_registers["LINK"]
            check_lanes = [lane for lane in range(count) if (check_registers["CTRL"] >> lane) & 1]
            ready = (check_lanes and all(check_phases[lane] is not None and phases_before[lane] is not None
                                         for lane in check_lanes))
            if (lemc == offset and ready and aligned_before and running is None and last_stop != edge
                    and changed != edge - 1 and not realigned):
                if in_window([check_phases[lane] for lane in check_lanes], offset, ref_phase, check_period):
                    running = (edge, list(newest_start), check_registers["LINK"])
                    result.releases.append(running[:2])
                else:
                    result.events.append((edge, "ALIGN_ERR", None))

        # register writes
        for name, value in writes_at.get(edge, ()):
            if name == "CTRL":
                value = value & lane_bits(count)
            if name in ("LINK", "CTRL") and registers[name] != value:
                changed = edge
                stop_edges.add(edge + 1)
                if name == "LINK":
                    emb_changed = edge
            if name in registers:
                registers[name] = value
        history.append((list(phases), dict(registers)))

    if running is not None:
        segments.append(running + (NEVER,))

    # converter bus, RELEASE_LATENCY edges behind the release
    result.valid = [0] * edges
    result.data = [0] * edges
    first_word = [False] * edges
    words_at = [None] * edges
    for release_edge, starts, emb_length, stop_edge in segments:
        for edge in range(release_edge + RELEASE_LATENCY, min(stop_edge + RELEASE_LATENCY, edges)):
            index = edge - release_edge - RELEASE_LATENCY
            words = []
            for lane in range(count):
                if starts[lane] is None:
                    words.append(None)
                    continue
                position = starts[lane] + index
                lane_result = lanes[lane]
                if position >= len(lane_result.words) or lane_result.runs[position] != lane_result.runs[starts[lane]]:
                    raise ModelError(f"lane {lane} has no decoded word for edge {edge}")
                words.append(lane_result.words[position])
            result.valid[edge] = 1
            first_word[edge] = index % (16 * emb_length) == 0
            words_at[edge] = words

    # crossbar selects
    # The copy edge is the first after the commit whose next converter word
    # is not valid or starts an extended multiblock of the output. Writes at
    # the copy edge itself come after the copy.
    shadow = list(config.selects)
    active = list(config.selects)
    pending = False
    for edge in range(edges):
        if words_at[edge] is not None:
            result.data[edge] = crossbar(words_at[edge], active_selects(active, config.xbar_slots))
        following = edge + 1
        if pending and (following >= edges or not result.valid[following] or first_word[following]):
            active = list(shadow)
            pending = False
            result.copies.append(edge)
        for name, value in writes_at.get(edge, ()):
            if name == "XBAR_SEL":
                slot, select = value
                if slot < len(shadow):
                    shadow[slot] = select & 0x1F
            elif name == "XBAR_COMMIT":
                pending = True
        result.commit.append(pending)
    result.phases = phases
    return result


# REGISTER BLOCK
COUNT_LIMIT = 0xFFFF


def fec_count(counted, cleared, read, edges):
    # A read returns the count from before its edge, and a clear wins over a
    # count at the same edge. The count stays at its limit.
    value = 0
    reads = {}
    for edge in range(edges):
        if edge in read:
            reads[edge] = value
        if edge in cleared:
            value = 0
        elif edge in counted and value < COUNT_LIMIT:
            value += 1
    return value, reads


def event_bit(set_edges, cleared, edges):
    # A set wins over a clear at the same edge.
    bit = False
    history = []
    for edge in range(edges):
        bit = edge in set_edges or (bit and edge not in cleared)
        history.append(bit)
    return history


# SCENARIOS
@dataclass
class LaneSetup:
    offset: int = 0  # bits, 0 to 131
    skew: int = 0  # whole cycles
    bursts: list = field(default_factory=list)  # (multiblock, position, pattern)
    stream_flips: list = field(default_factory=list)  # transmitted bit indices


def lane_stream(lane, setup, emb_length, multiblocks, payload=payload_word):
    transmitter = LaneTransmitter(lane, emb_length, payload)
    for multiblock, position, pattern in setup.bursts:
        transmitter.add_burst(multiblock, position, pattern)
    bits = transmitter.transmit(multiblocks)
    return channel(bits, setup.offset, setup.skew, setup.stream_flips)


def earliest_phase(phases, period):
    # The earliest lane follows the largest gap between decision phases.
    ordered = sorted(set(phases))
    gaps = [((ordered[(index + 1) % len(ordered)] - value - 1) % period + 1, ordered[(index + 1) % len(ordered)])
            for index, value in enumerate(ordered)]
    return max(gaps)[1]
