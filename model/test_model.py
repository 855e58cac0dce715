#!/usr/bin/env python3
import argparse
import random
import sys
import time
import traceback
from pathlib import Path

# keep bytecode caches out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import jrx_model as model  # noqa: E402


# FAULT INJECTION
def inject_fault(name):
    if name == "decoder":
        model.FIELD_LOG[0x0A5] = (model.FIELD_LOG[0x0A5] + 1) % model.FIELD_PERIOD
    elif name == "parity":
        encoder = model.parity_bits

        def faulty(scrambled):
            parity = encoder(scrambled)
            parity[7] ^= 1
            return parity
        model.parity_bits = faulty
    elif name == "release":
        # the check on the phases and registers of the last cycle
        model.check_cycle_state = lambda history: (history[-1][0], history[-1][1])


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# FEC CODE
def test_field_tables():
    check(sorted(model.FIELD_ANTILOG) == list(range(1, 512)), "x^9 + x^4 + 1 is not primitive in the table")
    for element in range(1, 512):
        check(model.FIELD_ANTILOG[model.FIELD_LOG[element]] == element, f"log table wrong at {element:#x}")
    check(model.poly_mod(model.GENERATOR, model.CYCLIC_FACTOR) == 0, "x^17 + 1 does not divide g(x)")
    check(model.poly_mod(model.GENERATOR, model.FIELD_FACTOR) == 0, "x^9 + x^4 + 1 does not divide g(x)")
    return "511 field elements"


def test_burst_round_trip():
    rng = random.Random(1)
    trials = 0
    failures = []
    parity_only = 0
    for length in range(1, model.MAX_BURST + 1):
        for position in range(model.CODEWORD_BITS - length + 1):
            if position % 64 == 0:
                payload = [rng.getrandbits(1) for _ in range(model.MULTIBLOCK_PAYLOAD_BITS)]
                parity = model.parity_bits(payload)
            pattern = gen_cases.random_pattern(rng, length)
            received = payload + parity
            for index in model.burst_bits(position, pattern):
                received[index] ^= 1
            scrambled = received[:model.MULTIBLOCK_PAYLOAD_BITS]
            decision = model.decode(model.syndrome(scrambled, received[model.MULTIBLOCK_PAYLOAD_BITS:]))
            trials += 1
            parity_only += scrambled == payload
            if decision != model.Decision("corrected", position, pattern) or model.correct(scrambled, decision) != payload:
                failures.append((length, position, pattern, decision))
    check(not failures, f"{len(failures)} of {trials} bursts not corrected, first {failures[:3]}")
    return f"{trials} bursts corrected, {parity_only} of them in the parity only"


def spread_error(rng, kind):
    # two bursts, or two to eight scattered bits, never within one burst span
    error = 0
    while error.bit_length() - (error & -error).bit_length() < model.MAX_BURST:
        error = 0
        if kind == "two bursts":
            for _ in range(2):
                length = rng.randint(1, model.MAX_BURST)
                error ^= gen_cases.random_pattern(rng, length) << rng.randrange(model.CODEWORD_BITS - length + 1)
        else:
            for _ in range(rng.randint(2, 8)):
                error ^= 1 << rng.randrange(model.CODEWORD_BITS)
    return error


def test_uncorrectable_counted():
    # A Fire code miscorrects many of these, because the x^17 + 1 remainder
    # of a few scattered bits often looks like one burst. Only the decoder's
    # consistency is checked and the counts are reported.
    rng = random.Random(2)
    report = []
    for kind in ("two bursts", "scattered bits"):
        counts = {"clean": 0, "corrected": 0, "uncorrectable": 0}
        for _ in range(2000):
            error = spread_error(rng, kind)
            value = model.poly_mod(error, model.GENERATOR)
            decision = model.decode(value)
            counts[decision.status] += 1
            if decision.status == "corrected":
                burst = decision.pattern << decision.position
                check(model.poly_mod(burst, model.GENERATOR) == value, f"decoded burst does not give syndrome {value:#x}")
                check(burst >> model.CODEWORD_BITS == 0, "decoded burst outside the codeword")
                check(burst != error, "a spread error taken for a single burst")
        report.append(f"{kind}: {counts['uncorrectable']} uncorrectable, {counts['corrected']} miscorrected, "
                      f"{counts['clean']} undetected")
    return "2000 each, " + ", ".join(report)


def test_shortened_check():
    rng = random.Random(3)
    trials = 0
    for length in (1, 9):
        pattern = gen_cases.random_pattern(rng, length)
        first_outside = model.CODEWORD_BITS - length + 1
        for position in range(first_outside, model.CODE_PERIOD - length + 1):
            decision = model.decode(model.poly_mod(pattern << position, model.GENERATOR))
            check(decision.status == "uncorrectable", f"burst {pattern:#x} at {position} accepted: {decision}")
            trials += 1
    return f"{trials} bursts outside the shortened code refused"


def test_fec_cases_file():
    path = gen_cases.CASES / "fec_cases.txt"
    check(path.exists(), f"{path} is missing")
    lines = path.read_text().splitlines()
    check(lines[0].startswith(gen_cases.GENERATED), "fec_cases.txt has no generated header")
    for line in lines[1:]:
        syndrome_hex, status, position, pattern = line.split()
        decision = model.decode(int(syndrome_hex, 16))
        check(decision == model.Decision(status, int(position), int(pattern, 16)), f"case '{line}' decodes as {decision}")
    return f"{len(lines) - 1} cases agree"


# SCRAMBLER
def test_scrambler():
    rng = random.Random(4)
    data = [rng.getrandbits(1) for _ in range(20000)]
    scrambled = model.Scrambler().run(data)
    check(model.Descrambler().run(scrambled) == data, "descrambler does not invert the scrambler")
    check(scrambled != data, "scrambler passes data unchanged")
    recovered = model.Descrambler(rng.getrandbits(58)).run(scrambled)
    check(recovered[58:] == data[58:], "descrambler does not synchronize itself within 58 bits")
    return "20000 bits round trip, self-synchronized after 58 bits"


# TRANSMITTER VECTORS
def reference_stream(payload_words, emb_length):
    # A bit-serial encoder written apart from the model, with the parity
    # from a division register that shifts in the message first bit first.
    state = [0] * 58
    previous_parity = [0] * 26
    serial = []
    for number in range(len(payload_words) // 16):
        scrambled = []
        for word in payload_words[16 * number:16 * number + 16]:
            for bit in range(128):
                value = ((word >> bit) & 1) ^ state[38] ^ state[57]
                state = [value] + state[:-1]
                scrambled.append(value)
        register = [0] * 26  # register[d] is the coefficient of x^d
        taps = (0, 4, 9, 17, 21)
        for value in scrambled:
            feedback = value ^ register[25]
            register = [0] + register[:-1]
            if feedback:
                for tap in taps:
                    register[tap] ^= 1
        parity = [register[25 - index] for index in range(26)]
        headers = previous_parity + [1 if number % emb_length == emb_length - 1 else 0, 0, 0, 0, 0, 1]
        previous_parity = parity
        for block in range(32):
            serial += [1 - headers[block], headers[block]] + scrambled[64 * block:64 * block + 64]
    return [sum(bit << index for index, bit in enumerate(serial[start:start + 132])) for start in range(0, len(serial), 132)]


def test_transmitter_vectors():
    files = gen_cases.contents()
    for name, lines in files.items():
        path = gen_cases.CASES / name
        check(path.exists(), f"{path} is missing")
        check(path.read_text().splitlines() == lines, f"{path} differs from a fresh generation")
    payload = [int(line, 16) for line in files["tx_e2_payload.hex"][1:]]
    stream = [int(line, 16) for line in files["tx_e2_stream.hex"][1:]]
    check(len(payload) == 128 and len(stream) == 128, "vector files do not hold 128 words")
    check(all(len(line) == 32 for line in files["tx_e2_payload.hex"][1:]), "payload lines are not 32 digits")
    check(all(len(line) == 33 for line in files["tx_e2_stream.hex"][1:]), "stream lines are not 33 digits")
    check(reference_stream(payload, 2) == stream, "stream vectors differ from the bit-serial encoder")
    return "3 files current, stream equal to a bit-serial encoder"


def test_clean_syndrome():
    rng = random.Random(5)
    table = {}

    def payload(lane, word):
        return table.setdefault((lane, word), rng.getrandbits(128))

    words = model.lane_stream(0, model.LaneSetup(offset=37, skew=1), 3, 30, payload)
    lane = model.LaneReceiver(3).receive(words)
    statuses = [multiblock.decision.status for multiblock in lane.multiblocks]
    check(len(statuses) >= 20, f"only {len(statuses)} multiblocks decoded")
    check(set(statuses) == {"clean"}, f"syndromes not all zero on clean data: {statuses}")
    first = next(word for (_, word), value in table.items() if value == lane.words[16])
    check(all(lane.words[index] == table[(0, first - 16 + index)] for index in range(16, len(lane.words))),
          "received payload differs from the transmitted one")
    return f"{len(statuses)} multiblocks with zero syndrome, payload equal"


# CROSSBAR
def test_crossbar():
    lane_words = [model.payload_word(lane, 5) for lane in range(model.LANES)]
    data = model.crossbar(lane_words, model.reset_selects())
    for converter in range(8):
        for sample in range(4):
            value = (data >> (64 * converter + 16 * sample)) & 0xFFFF
            lane = converter // 2
            slot = 2 * sample + converter % 2
            check(value == model.sample_value(lane, 5, slot), f"reset map wrong at converter {converter} sample {sample}")

    rng = random.Random(6)
    selects = [rng.randrange(32) for _ in range(32)]
    paired = model.active_selects(selects, 16)
    for converter in range(0, 8, 2):
        for sample in range(4):
            even = paired[4 * converter + sample]
            check(even % 2 == 0 and paired[4 * converter + 4 + sample] == even + 1, "pairing wrong at 16 slots")
    check(model.active_selects(model.reset_selects(), 16) == model.reset_selects(), "reset map is not paired")
    return "reset map and 16-slot pairing"


def test_crossbar_two_lanes():
    lane_words = [model.payload_word(lane, 9) for lane in range(2)]

    def slots(selects):
        data = model.crossbar(lane_words, selects)
        check(data >> 256 == 0, "two-lane bus wider than 256 bits")
        return [(data >> (16 * slot)) & 0xFFFF for slot in range(16)]

    def source(select):
        return model.sample_value(select // 8, 9, select % 8) if select < 16 else 0

    reset = model.reset_selects(2)
    check(reset == model.reset_selects()[:16], "derivative reset map differs from the full link's first 16 slots")
    identity = list(range(16))
    permutation = [(7 * slot + 3) % 16 for slot in range(16)]
    beyond = [select ^ 0x18 for select in reset]
    mixed = [slot if slot % 2 == 0 else 16 + slot for slot in range(16)]
    check(sorted(permutation) == identity, "the permutation repeats a slot")
    check(all(select >= 16 for select in beyond), "default map XOR 0x18 names a lane slot below 16")
    for name, selects in (("reset", reset), ("identity", identity), ("permutation", permutation),
                          ("slots 16 to 31", beyond), ("mixed", mixed)):
        got = slots(selects)
        for slot, select in enumerate(selects):
            check(got[slot] == source(select), f"{name} map, output slot {slot}: {got[slot]:#06x}")
    check(slots(beyond) == [0] * 16, "selects of lane slots 16 to 31 do not play zeros")
    try:
        model.active_selects(reset, 16)
    except model.ModelError:
        pass
    else:
        check(False, "the two-lane map took the pair mode")
    return "reset, identity, permutation and selects past lane slot 15 on 16 output slots"


def test_register_map_two_lanes():
    check(model.block_id(4) == 0x4A525843 and model.block_id(2) == 0x4A525832, "block identifiers")
    expected = {0x004: 0x103, 0x008: 0x7, 0x00C: 0x007F_007F, 0x010: 0x303}
    for address, mask in expected.items():
        check(model.writable_mask(address, 2) == mask, f"register {address:#05x}: {model.writable_mask(address, 2):#x}")
    check(model.writable_mask(0x010) == 0xF0F and model.writable_mask(0x004) == 0x10F, "full link's fields")
    for converter in range(8):
        mask = model.writable_mask(0x080 + 4 * converter, 2)
        check(mask == (0x1F1F_1F1F if converter < 4 else 0), f"XBAR_SEL {converter} mask {mask:#x}")
        check(model.writable_mask(0x080 + 4 * converter) == 0x1F1F_1F1F, f"full link's XBAR_SEL {converter}")
    masks = model.status_mask(2)
    check(masks["STATUS"] == 0x3333 and masks["EVENT"] == 0x13_3337, f"status masks {masks}")
    check(model.lane_registers(2) == [0x020, 0x024, 0x030, 0x034], "lane registers of the derivative")
    return "ID, RW fields, XBAR_SEL 4 to 7, STATUS and EVENT lane fields, PHASE and FEC_COUNT of two lanes"


# END TO END
EMB_LENGTH = 2
PERIOD = 16 * EMB_LENGTH
SETUPS = [
    model.LaneSetup(offset=5, skew=0, bursts=[(17, 2073, 1)]),
    model.LaneSetup(offset=70, skew=3, bursts=[(18, 1000, 0x1A5)]),
    model.LaneSetup(offset=131, skew=1, bursts=[(19, 10, 0x0F)]),
    model.LaneSetup(offset=66, skew=6),
]
# lane 3 also gets b[1] of the header carrying parity bit 3 of multiblock 20
SETUPS[3].stream_flips = [((32 * 21 + 3) * 66) + 1]
EXPECTED_CORRECTED = [1, 1, 1, 1]


def link_lanes(multiblocks, emb_length=EMB_LENGTH):
    return [model.LaneReceiver(emb_length).receive(model.lane_stream(lane, SETUPS[lane], emb_length, multiblocks))
            for lane in range(model.LANES)]


def check_output(top, config, sysref_edges):
    # Every valid word must hold the same transmitted word on every enabled
    # lane, start an extended multiblock and follow the release by 6 edges.
    period = 16 * config.emb_length
    selects = model.active_selects(config.selects, config.xbar_slots)
    enabled = [(config.lane_enable >> lane) & 1 for lane in range(config.lanes)] + [0] * (4 - config.lanes)
    release_edges = [edge for edge, _ in top.releases]
    checked = 0
    previous = None
    for edge, valid in enumerate(top.valid):
        if not valid:
            check(top.data[edge] == 0, f"dac_data not zero at edge {edge} while dac_valid is low")
            previous = None
            continue
        check(top.data[edge] >> (16 * len(selects)) == 0, f"edge {edge}: data past the last output slot")
        slots = [(top.data[edge] >> (16 * slot)) & 0xFFFF for slot in range(len(selects))]
        word = next(slots[slot] & 0x7FF for slot in range(len(selects)) if enabled[selects[slot] // 8])
        for slot, select in enumerate(selects):
            lane, lane_slot = divmod(select, 8)
            expected = model.sample_value(lane, word, lane_slot) if enabled[lane] else 0
            check(slots[slot] == expected, f"edge {edge} slot {slot}: {slots[slot]:#06x}, expected {expected:#06x}")
        if previous is None:
            check(edge - model.RELEASE_LATENCY in release_edges, f"first word at edge {edge} follows no release")
            check(top.lemc[edge - model.RELEASE_LATENCY] == config.release_offset, "release away from the offset")
            check(word % period == 0, f"first word {word} does not start an extended multiblock")
        else:
            check(word == (previous + 1) % 2048, f"edge {edge}: word {word} after {previous}")
        previous = word
        checked += 1
    for first_high in sysref_edges:
        check(top.lemc[first_high + 2] == 0, f"LEMC not 0 two edges after SYSREF at {first_high}")
    return checked


def window_for(lanes, sysref_first, edges, emb_length=EMB_LENGTH):
    period = 16 * emb_length
    probe = model.run_top(model.LinkConfig(emb_length, release_offset=period), lanes,
                          model.sysref_pulses(edges, [(sysref_first, 4)]), edges)
    check(all(phase is not None for phase in probe.phases), f"lanes report no decision phase: {probe.phases}")
    earliest = model.earliest_phase(probe.phases, period)
    latest = max((phase - earliest) % period for phase in probe.phases)
    check(latest < period // 2, f"decision phases spread over {latest} cycles")
    return probe.phases, earliest, latest


def test_end_to_end():
    edges = 520
    lanes = link_lanes(36)
    counts = [(lane.corrected, lane.uncorrectable) for lane in lanes]
    check(counts == [(count, 0) for count in EXPECTED_CORRECTED], f"corrected and uncorrectable per lane: {counts}")
    sysref_first = 40
    sysref = model.sysref_pulses(edges, [(sysref_first, 4)])
    phases, earliest, latest = window_for(lanes, sysref_first, edges)

    # offsets at both edges of the window and one inside, from R at the earliest lane
    released = 0
    for offset in (latest + 1, PERIOD - 1, latest + 5):
        config = model.LinkConfig(EMB_LENGTH, release_offset=(earliest + offset) % PERIOD, ref_phase=earliest)
        top = model.run_top(config, lanes, sysref, edges)
        check(len(top.releases) == 1, f"offset {offset} from R: {len(top.releases)} releases, events {top.events}")
        released = check_output(top, config, [sysref_first])
        check(released >= 100, f"only {released} words released")

    # R before the earliest lane and the offset before every lane
    ref_phase = (earliest - 3) % PERIOD
    config = model.LinkConfig(EMB_LENGTH, release_offset=(earliest - 1) % PERIOD, ref_phase=ref_phase)
    top = model.run_top(config, lanes, sysref, edges)
    check(len(top.releases) == 1, f"offset before every lane: events {top.events}")
    check_output(top, config, [sysref_first])

    # offsets on a decision phase are out of the window
    for offset in (0, latest):
        config = model.LinkConfig(EMB_LENGTH, release_offset=(earliest + offset) % PERIOD, ref_phase=earliest)
        top = model.run_top(config, lanes, sysref, edges)
        check(not top.releases and any(name == "ALIGN_ERR" for _, name, _ in top.events),
              f"offset {offset} on a decision phase released")
        check(not any(top.valid), "output valid without a release")

    # lane 2 disabled, and a paired crossbar map
    rng = random.Random(7)
    selects = [rng.randrange(0, 32, 2) for _ in range(32)]
    for lane_enable, xbar_slots in ((0b1011, 32), (0b1111, 16)):
        config = model.LinkConfig(EMB_LENGTH, release_offset=(earliest + latest + 2) % PERIOD, ref_phase=earliest,
                                  lane_enable=lane_enable, selects=selects if xbar_slots == 16 else model.reset_selects(),
                                  xbar_slots=xbar_slots)
        top = model.run_top(config, lanes, sysref, edges)
        check(len(top.releases) == 1, f"lane enable {lane_enable:#x}: events {top.events}")
        check_output(top, config, [sysref_first])
    return f"phases {phases}, R {earliest}, {released} aligned words per run, corrections {counts}"


def test_end_to_end_two_lanes():
    # Lanes 0 and 1 of the full link's set-up on the derivative, with the
    # reset map, a permutation, and lane 1 disabled with CTRL written 0xF.
    edges = 520
    lanes = link_lanes(36)[:2]
    sysref_first = 40
    sysref = model.sysref_pulses(edges, [(sysref_first, 4)])
    probe = model.run_top(model.LinkConfig(EMB_LENGTH, release_offset=PERIOD, lane_enable=0x3, lanes=2,
                                           selects=model.reset_selects(2)), lanes, sysref, edges)
    check(all(phase is not None for phase in probe.phases), f"lanes report no decision phase: {probe.phases}")
    earliest = model.earliest_phase(probe.phases, PERIOD)
    latest = max((phase - earliest) % PERIOD for phase in probe.phases)
    permutation = [(7 * slot + 3) % 16 for slot in range(16)]
    words = 0
    for lane_enable, selects in ((0x3, model.reset_selects(2)), (0xF, permutation), (0xD, permutation)):
        config = model.LinkConfig(EMB_LENGTH, release_offset=(earliest + latest + 2) % PERIOD, ref_phase=earliest,
                                  lane_enable=lane_enable, selects=selects, lanes=2)
        top = model.run_top(config, lanes, sysref, edges)
        check(len(top.releases) == 1, f"lane enable {lane_enable:#x}: events {top.events}")
        check(top.releases[0][1][1] is None if lane_enable == 0xD else None not in top.releases[0][1],
              f"lane enable {lane_enable:#x}: start words {top.releases[0][1]}")
        config.lane_enable &= 0x3
        words = check_output(top, config, [sysref_first])
        first = top.valid.index(1)
        check(first - top.releases[0][0] == model.RELEASE_LATENCY, f"latency {first - top.releases[0][0]}")
        check(all(top.valid[first:]), "a cycle without dac_valid after the release")
    try:
        model.run_top(model.LinkConfig(EMB_LENGTH, lanes=2), lanes, sysref, edges)
    except model.ModelError:
        pass
    else:
        check(False, "32 selects accepted on two lanes")
    return f"phases {probe.phases}, latency 6, {words} words without a gap, lane 1 disabled by CTRL = 0xD"


def test_realignment():
    edges = 600
    lanes = link_lanes(40)
    sysref_first = 40
    phases, earliest, latest = window_for(lanes, sysref_first, edges)
    offset = (earliest + latest + 3) % PERIOD

    # a second SYSREF that disagrees by 9 cycles
    second = sysref_first + 10 * PERIOD + 9
    sysref = model.sysref_pulses(edges, [(sysref_first, 4), (second, 4)])
    config = model.LinkConfig(EMB_LENGTH, release_offset=offset, ref_phase=earliest, realign_enable=True)
    top = model.run_top(config, lanes, sysref, edges)
    names = [name for _, name, _ in top.events]
    check(names == ["REALIGNED"] and len(top.releases) == 2, f"realignment: events {top.events}, releases {top.releases}")
    check(top.stops == [second + 2], f"output stopped at {top.stops}, not at {second + 2}")
    check(top.valid[second + 2 + model.RELEASE_LATENCY - 1] and not top.valid[second + 2 + model.RELEASE_LATENCY],
          "dac_valid not last high in the cycle before stop + 6")
    check(top.releases[1][0] - model.RELEASE_LATENCY > second, "second release too early")
    words = check_output(top, config, [sysref_first, second])

    # the same edge with realignment off only counts a mismatch
    config = model.LinkConfig(EMB_LENGTH, release_offset=offset, ref_phase=earliest)
    top = model.run_top(config, lanes, sysref, edges)
    names = [name for _, name, _ in top.events]
    check(names == ["SYSREF_MISMATCH"] and len(top.releases) == 1, f"mismatch: events {top.events}")
    check_output(top, config, [sysref_first])

    # periodic SYSREF that agrees changes nothing
    pulses = [(sysref_first + PERIOD * count, 4) for count in range(edges // PERIOD - 2)]
    config = model.LinkConfig(EMB_LENGTH, release_offset=offset, ref_phase=earliest, realign_enable=True)
    top = model.run_top(config, lanes, model.sysref_pulses(edges, pulses), edges)
    check(not top.events and len(top.releases) == 1, f"periodic SYSREF: events {top.events}")
    check_output(top, config, [first for first, _ in pulses])
    return f"{words} aligned words over two releases, stop at edge {second + 2}"


def test_other_lengths():
    summary = []
    for emb_length, multiblocks in ((1, 30), (8, 60)):
        period = 16 * emb_length
        edges = 16 * multiblocks - 40
        lanes = link_lanes(multiblocks, emb_length)
        phases, earliest, latest = window_for(lanes, 40, edges, emb_length)
        config = model.LinkConfig(emb_length, release_offset=(earliest + latest + 1) % period, ref_phase=earliest)
        top = model.run_top(config, lanes, model.sysref_pulses(edges, [(40, 4)]), edges)
        check(len(top.releases) == 1, f"E = {emb_length}: events {top.events}")
        summary.append(f"E = {emb_length}: {check_output(top, config, [40])} words")
    return ", ".join(summary)


# LOCK
def header_bit(multiblock, block, bit):
    return (model.BLOCKS_PER_MULTIBLOCK * multiblock + block) * model.BLOCK_BITS + bit


def test_lock_rules():
    def receive(flips, multiblocks=36):
        setup = model.LaneSetup(offset=20, skew=2, stream_flips=flips)
        return model.LaneReceiver(EMB_LENGTH).receive(model.lane_stream(1, setup, EMB_LENGTH, multiblocks))

    # a single wrong EoEMB bit in a valid header
    lane = receive([header_bit(18, model.EOEMB_BIT, 0), header_bit(18, model.EOEMB_BIT, 1)])
    check(len(lane.lock_intervals) == 1, f"wrong EoEMB: lock {lane.lock_intervals}")
    starts = [lane.reports[index + 1][1] - lane.reports[index][1] for index in range(len(lane.reports) - 1)]
    check(set(starts) == {PERIOD}, f"starts not one extended multiblock apart: {starts}")

    # 15 invalid headers keep the lock, 16 lose it
    lane = receive([header_bit(18, block, 1) for block in range(15)])
    check(len(lane.lock_intervals) == 1, f"15 invalid headers: lock {lane.lock_intervals}")
    lane = receive([header_bit(30, 2 * block, 1) for block in range(16)], 60)
    check(len(lane.lock_intervals) == 2, f"16 invalid headers in 31: lock {lane.lock_intervals}")

    # the output stops one edge after the loss and restarts aligned after the lane locks again
    lanes = link_lanes(60)
    lanes[1] = lane
    edges = 900
    sysref = model.sysref_pulses(edges, [(40, 4)])
    phases, earliest, latest = window_for(lanes, 40, edges)
    config = model.LinkConfig(EMB_LENGTH, release_offset=(earliest + latest + 3) % PERIOD, ref_phase=earliest)
    top = model.run_top(config, lanes, sysref, edges)
    loss = lane.lock_intervals[0][1]
    check([(edge, name) for edge, name, _ in top.events] == [(loss, "LOCK_LOSS")], f"events {top.events}")
    check(len(top.releases) == 2 and top.stops == [loss + 1], f"releases {top.releases}, stops {top.stops}")
    words = check_output(top, config, [40])
    return f"lock lost at edge {loss} and regained at {lane.lock_intervals[1][0]}, {words} aligned words"


# RELEASE CHECK CYCLE
# Synthetic lanes lock at edge 0, deliver word i at edge i and report a start
# decided START_AGE words earlier. SYSREF aligns the LEMC to 0 at edge 4.
START_AGE = 44
ALIGN_EDGE = 4


def synthetic_lane(lane, first_report, edges, start_age=START_AGE, lock_end=model.NEVER):
    result = model.LaneResult()
    result.words = [model.payload_word(lane, index) for index in range(edges + 64)]
    result.arrival_edges = list(range(len(result.words)))
    result.runs = [0] * len(result.words)
    result.reports = [(edge, edge - start_age) for edge in range(first_report, min(edges, lock_end), PERIOD)]
    result.lock_intervals = [(0, lock_end)]
    return result


def edge_of(lemc, after):
    # first edge at or after `after` at which the LEMC takes the value lemc
    edge = ALIGN_EDGE + lemc
    while edge < after:
        edge += PERIOD
    return edge


def synthetic_top(lanes, offset, ref_phase, edges, writes=()):
    config = model.LinkConfig(EMB_LENGTH, release_offset=offset, ref_phase=ref_phase)
    return model.run_top(config, lanes, model.sysref_pulses(edges, [(ALIGN_EDGE - 2, 4)]), edges, writes)


def events_named(top, name):
    return [edge for edge, event, _ in top.events if event == name]


def test_release_check_cycle():
    # Lanes 0 to 2 report at phases 10, 12 and 14 from early on. Lane 3 makes
    # its first report k cycles before the release point at edge 184, at phase
    # O - k. O = 20 and R = 8 put every phase but O itself in the window.
    edges = 400
    offset = 20
    ref_phase = 8
    point = edge_of(offset, 180)
    summary = []
    for k in range(6):
        lanes = [synthetic_lane(lane, edge_of(10 + 2 * lane, 50), edges) for lane in range(3)]
        lanes.append(synthetic_lane(3, point - k, edges))
        top = synthetic_top(lanes, offset, ref_phase, edges)
        releases = [edge for edge, _ in top.releases]
        errors = events_named(top, "ALIGN_ERR")
        check(not any(edge < point for edge in releases + errors), f"k = {k}: an event before lane 3 reported")
        if k >= 3:
            check(releases == [point] and not errors, f"k = {k}: releases {releases}, errors {errors}")
            check(top.releases[0][1][3] == point - k - START_AGE, f"k = {k}: lane 3 starts from {top.releases[0][1][3]}")
        elif k >= 1:
            check(releases == [point + PERIOD] and not errors, f"k = {k}: releases {releases}, errors {errors}")
            check(top.releases[0][1][3] == point + PERIOD - k - START_AGE, "lane 3 does not start from its newest start")
        else:
            check(not releases and errors and errors[0] == point + PERIOD, f"k = 0: releases {releases}, errors {errors}")
        check(sum(top.valid) == max(0, edges - (releases + [edges])[0] - model.RELEASE_LATENCY), f"k = {k}: output has gaps")
        summary.append(f"{k}: {'release ' + str(releases[0] - point) if releases else 'error ' + str(errors[0] - point)}")

    # a valid phase changed by a report cannot happen and is refused
    lanes = [synthetic_lane(lane, edge_of(10 + 2 * lane, 50), edges) for lane in range(4)]
    lanes[3].reports.append((edge_of(17, 200), 150))
    lanes[3].reports.sort()
    try:
        synthetic_top(lanes, offset, ref_phase, edges)
        check(False, "a report that changes a valid phase was accepted")
    except model.ModelError:
        pass
    return "lane 3 first reported k cycles ahead, k " + ", ".join(summary)


def test_release_late_changes():
    # All four lanes report at phases 10 to 16, which first release at edge 88
    # with O = 20 and R = 8. Writes and lock losses close to that point.
    edges = 400
    offset = 20
    ref_phase = 8
    point = edge_of(offset, 85)

    def lanes_with(lock_end=model.NEVER):
        lanes = [synthetic_lane(lane, edge_of(10 + 2 * lane, 50), edges) for lane in range(3)]
        lanes.append(synthetic_lane(3, edge_of(16, 50), edges, lock_end=lock_end))
        return lanes

    def run(writes=(), lock_end=model.NEVER, offset=offset):
        top = synthetic_top(lanes_with(lock_end), offset, ref_phase, edges, writes)
        return top, [edge for edge, _ in top.releases], events_named(top, "ALIGN_ERR")

    top, releases, errors = run()
    check(releases == [point] and not errors, f"no write: releases {releases}, errors {errors}")

    # RELEASE parked out of reach: at edge t - 1 the point still releases
    parked = (127, ref_phase)
    top, releases, errors = run([(point - 1, "RELEASE", parked)], offset=offset)
    check(releases == [point], f"RELEASE at t - 1: releases {releases}")
    top, releases, errors = run([(point - 2, "RELEASE", parked)], offset=offset)
    check(not releases and not errors, f"RELEASE at t - 2: releases {releases}, errors {errors}")

    # the first release at the new offset needs a check cycle after the write
    moved = (offset + 2, ref_phase)
    top, releases, _ = run([(point + 1, "RELEASE", moved)], offset=127)
    check(releases == [point + 2 + PERIOD], f"RELEASE at t' - 1: releases {releases}")
    top, releases, _ = run([(point, "RELEASE", moved)], offset=127)
    check(releases == [point + 2], f"RELEASE at t' - 2: releases {releases}")

    # lane 3 disabled at t - 1 and at t
    top, releases, errors = run([(point - 1, "CTRL", 0x7)])
    check(releases == [point + PERIOD] and not errors, f"CTRL at t - 1: releases {releases}, errors {errors}")
    check(top.releases[0][1][3] is None, "the disabled lane starts")
    top, releases, _ = run([(point, "CTRL", 0x7)])
    check(releases == [point, point + PERIOD] and top.stops[0] == point + 1, f"CTRL at t: {releases}, {top.stops}")
    check(top.valid[point + 6] and not top.valid[point + 7], "the release before a change of lanes is not one word")

    # lane 3 loses lock with EMB_LOCK falling at t - 1 and at t
    top, releases, errors = run(lock_end=point - 1)
    check(not releases and not errors, f"lock lost at t - 1: releases {releases}, errors {errors}")
    top, releases, _ = run(lock_end=point)
    check(releases == [point] and top.stops == [point + 1], f"lock lost at t: {releases}, stops {top.stops}")
    check(events_named(top, "LOCK_LOSS") == [point], f"lock loss events {top.events}")
    check(sum(top.valid) == 1 and top.valid[point + 6], "the release before a lock loss is not one word")
    return "RELEASE, CTRL and lock loss at t - 1 and t"


def test_emb_write_and_sysref():
    # A write of E at edge w restarts the LEMC at w + 1; a SYSREF edge accepted
    # there is ignored, one at w + 2 aligns, one at w acts on the old E.
    edges = 300
    write = 150
    summary = []
    for accepted in (write - 1, write, write + 1, write + 2):
        sysref = model.sysref_pulses(edges, [(2, 4), (accepted - 2, 4)])
        config = model.LinkConfig(EMB_LENGTH, lane_enable=0, realign_enable=True)
        top = model.run_top(config, [model.LaneResult() for _ in range(model.LANES)], sysref, edges,
                            [(write, "LINK", 4)])
        check(top.lemc[write + 1] == 0 and not top.aligned[write + 1], f"SYSREF at {accepted}: no restart at w + 1")
        if accepted == write + 1:
            check(not top.aligned[write + 40] and not top.events, f"SYSREF at w + 1 not ignored: {top.events}")
        elif accepted == write + 2:
            check(top.aligned[accepted] and top.lemc[accepted] == 0 and not top.events, "SYSREF at w + 2 does not align")
            check(top.lemc[accepted + 64] == 0 and top.lemc[accepted + 63] == 63, "the LEMC does not count with E = 4")
        else:
            check(events_named(top, "REALIGNED") == [accepted] and not top.aligned[write + 40],
                  f"SYSREF at {accepted}: events {top.events}")
        summary.append(f"{accepted - write:+d} {'aligned' if top.aligned[-1] else 'unaligned'}")
    return "SYSREF accepted at w " + ", w ".join(summary)


def test_sysref_seen():
    # Every SYSREF edge sets SYSREF_SEEN at the edge at which it is accepted,
    # the ignored one after a write of E included; SYSREF high when the reset
    # ends sets nothing.
    edges = 300
    write = 150
    lanes = [model.LaneResult() for _ in range(model.LANES)]
    for accepted in (write - 1, write, write + 1, write + 2):
        sysref = model.sysref_pulses(edges, [(2, 4), (accepted - 2, 4)])
        for realign_enable in (False, True):
            config = model.LinkConfig(EMB_LENGTH, lane_enable=0, realign_enable=realign_enable)
            top = model.run_top(config, lanes, sysref, edges, [(write, "LINK", 4)])
            check(top.sysref_seen == [4, accepted], f"SYSREF at {accepted}: set at {top.sysref_seen}")
    config = model.LinkConfig(EMB_LENGTH, lane_enable=0)
    top = model.run_top(config, lanes, model.sysref_pulses(edges, [(0, 10)]), edges)
    check(not top.sysref_seen and not top.aligned[-1], f"SYSREF high from reset: set at {top.sysref_seen}")
    pulses = [(2 + PERIOD * count, 4) for count in range(4)]
    top = model.run_top(config, lanes, model.sysref_pulses(edges, pulses), edges)
    check(top.sysref_seen == [first + 2 for first, _ in pulses] and not top.events,
          f"agreeing SYSREF: set at {top.sysref_seen}, events {top.events}")
    bits = model.event_bit(set(top.sysref_seen), {top.sysref_seen[1], top.sysref_seen[1] + 1}, edges)
    check(bits[top.sysref_seen[1]] and not bits[top.sysref_seen[1] + 1], "a clear at the edge of a set wins, or a later clear is lost")
    return f"set at {top.sysref_seen} by agreeing edges, and by the edge ignored after a write of E"


def test_overrun():
    # Every lane starts 235 words back, so at every release its writer is 241
    # to 256 entries ahead of its reader.
    edges = 400
    offset = 20
    lanes = [synthetic_lane(lane, edge_of(10 + 2 * lane, 240), edges, start_age=235) for lane in range(4)]
    top = synthetic_top(lanes, offset, 8, edges)
    releases = [edge for edge, _ in top.releases]
    overruns = events_named(top, "OVERRUN")
    check(len(releases) >= 3 and releases == [edge_of(offset, releases[0]) + PERIOD * index for index in range(len(releases))],
          f"releases {releases} do not repeat every extended multiblock")
    stops = sorted(set(overruns))
    check(top.stops == stops[:len(top.stops)] and len(top.stops) == len(releases), f"stops {top.stops}, overruns {overruns}")
    for release, stop in zip(releases, top.stops):
        check(4 <= stop - release <= 19, f"overrun {stop - release} cycles after the release")
        check(sum(top.valid[release:stop + model.RELEASE_LATENCY]) == stop - release, "output not stopped at the overrun")
    check(all(phase is not None for phase in top.phases), "an overrun invalidated a phase")

    # a lane that holds 240 entries does not overrun
    lanes = [synthetic_lane(lane, edge_of(10 + 2 * lane, 240), edges, start_age=220) for lane in range(4)]
    top = synthetic_top(lanes, offset, 8, edges)
    check(len(top.releases) == 1 and not top.events, f"240 entries: events {top.events}")
    return f"{len(releases)} releases, each stopped 4 to 19 cycles later by an overrun"


def test_crossbar_commit():
    edges = 500
    offset = 20
    lanes = [synthetic_lane(lane, edge_of(10 + 2 * lane, 50), edges) for lane in range(4)]
    point = edge_of(offset, 70)
    first = point + model.RELEASE_LATENCY
    swapped = (5, model.reset_selects()[6])

    # while stopped, the copy edge is w + 1
    top = synthetic_top(lanes, offset, 8, edges, [(30, "XBAR_SEL", swapped), (40, "XBAR_COMMIT", 1)])
    check(top.copies == [41] and top.commit[40] and not top.commit[41], f"copies {top.copies}")

    # while running, the next first word of an extended multiblock
    write = first + 40
    top = synthetic_top(lanes, offset, 8, edges, [(write - 5, "XBAR_SEL", swapped), (write, "XBAR_COMMIT", 1)])
    check(top.copies == [first + 2 * PERIOD - 1], f"copies {top.copies}, first word at {first}")

    def slot_source(top, edge):
        # lane-0 slot that output slot 5 shows at a converter edge
        word = top.releases[0][1][0] + edge - first
        value = (top.data[edge] >> (16 * 5)) & 0xFFFF
        return model.payload_to_samples(lanes[0].words[word]).index(value)

    check(slot_source(top, first + 2 * PERIOD - 1) == 3 and slot_source(top, first + 2 * PERIOD) == 5,
          "output slot 5 does not change from lane slot 3 to 5 at the copy")

    # a commit and a select write at the copy edge of an earlier commit
    copy = first + 2 * PERIOD - 1
    top = synthetic_top(lanes, offset, 8, edges, [(write, "XBAR_COMMIT", 1), (copy, "XBAR_COMMIT", 1),
                                                   (copy, "XBAR_SEL", swapped)])
    check(top.copies == [copy, copy + PERIOD] and top.commit[copy] and not top.commit[copy + PERIOD],
          f"copies {top.copies}, expected {copy} and {copy + PERIOD}")
    check(slot_source(top, copy + 1) == 3 and slot_source(top, copy + PERIOD + 1) == 5,
          "a select written at the copy edge is part of that copy")
    return "copies at w + 1 while stopped, at output word 64 while running, twice on a collision"


def test_registers_meet():
    edges = 70000
    count, reads = model.fec_count(set(range(edges)), set(), {100}, edges)
    check(count == model.COUNT_LIMIT and reads[100] == 100, f"count {count:#x}, read {reads}")
    count, reads = model.fec_count(set(range(10)), {5}, {5, 6}, 20)
    check(count == 4 and reads == {5: 5, 6: 0}, f"clear with a count: count {count}, reads {reads}")
    count, _ = model.fec_count(set(range(edges)), {edges - 1}, set(), edges)
    check(count == 0, "a clear at the limit does not give 0")
    bits = model.event_bit({3, 8}, {3, 5, 9}, 12)
    check(bits == [False] * 3 + [True] * 2 + [False] * 3 + [True] + [False] * 3, f"event bit {bits}")
    return "saturation at 0xFFFF, clear wins over a count, set wins over a clear"


TESTS = [
    test_field_tables,
    test_scrambler,
    test_crossbar,
    test_crossbar_two_lanes,
    test_register_map_two_lanes,
    test_burst_round_trip,
    test_uncorrectable_counted,
    test_shortened_check,
    test_fec_cases_file,
    test_transmitter_vectors,
    test_clean_syndrome,
    test_end_to_end,
    test_end_to_end_two_lanes,
    test_realignment,
    test_other_lengths,
    test_lock_rules,
    test_release_check_cycle,
    test_release_late_changes,
    test_emb_write_and_sysref,
    test_sysref_seen,
    test_overrun,
    test_crossbar_commit,
    test_registers_meet,
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-check-fault", choices=["decoder", "parity", "release"],
                        help="corrupt one discrete-log entry or one parity bit, or check the release window on the "
                             "last cycle; the run must fail")
    arguments = parser.parse_args()
    if arguments.self_check_fault:
        inject_fault(arguments.self_check_fault)
        print(f"fault injected: {arguments.self_check_fault}")

    failed = 0
    for test in TESTS:
        begin = time.time()
        try:
            summary = test()
            print(f"PASS {test.__name__}: {summary} ({time.time() - begin:.1f} s)")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
    print(f"{len(TESTS) - failed} of {len(TESTS)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
