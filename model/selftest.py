# Model self-test

import multiprocessing
import random
import time

import numpy as np

import channel as ch
import chip
import host
import loop
import pcode
import scenarios

# First 12 P-code chips in octal, IS-GPS-200, Table 3-Ia
TABLE_3_IA = {1: 0o4444, 2: 0o4000, 3: 0o4222, 4: 0o4333, 5: 0o4377, 10: 0o4343, 37: 0o4343}


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


# P-code generator

def test_register_cycles():
    for register in (pcode.X1A, pcode.X1B, pcode.X2A, pcode.X2B):
        check(len(set(register.states)) == register.cycle, "%s states repeat" % register.name)
        x, period = register.init, 0
        while True:
            x = register.next[x]
            period += 1
            if x == register.init:
                break
        check(period == 4095, "%s is not maximal length" % register.name)

    # Count the generator's own steps back to each initial state
    state = pcode.INIT_STATE
    returns = {}
    for n in range(1, 4094):
        state = pcode.step(state)
        for position, name, init in ((0, "X1A", pcode.X1A_INIT), (1, "X1B", pcode.X1B_INIT),
                                     (2, "X2A", pcode.X2A_INIT), (3, "X2B", pcode.X2B_INIT)):
            if state[position] == init and name not in returns:
                returns[name] = n
    check(returns == {"X1A": 4092, "X1B": 4093, "X2A": 4092, "X2B": 4093},
          "register cycles %s" % returns)


def test_jump_against_step():
    # Compare the closed-form jump with one step at every cycle end
    points = set()
    for cycle in (4092, 4093):
        for k in range(1, 3752):
            for delta in (-2, -1, 0, 1):
                points.add(k * cycle + delta)
    points.update(range(pcode.X1_EPOCH - 400, pcode.X1_EPOCH + 40))
    points.update(range(pcode.X2_EPOCH - 400, pcode.X2_EPOCH + 40))
    generator = random.Random(7)
    points.update(generator.randrange(0, pcode.X2_EPOCH) for _ in range(20000))
    for n in sorted(points):
        if 0 <= n < pcode.X1_EPOCH:
            check(pcode.step_x1(*pcode.x1_at(n)) == pcode.x1_at(n + 1), "X1 jump differs at %d" % n)
        if 0 <= n < pcode.X2_EPOCH:
            check(pcode.step_x2(*pcode.x2_at(n)) == pcode.x2_at(n + 1), "X2 jump differs at %d" % n)


def count_x1_epoch(_):
    state = (pcode.X1A_INIT, pcode.X1B_INIT, 0, 0)
    held = 0
    n = 0
    step = pcode.step_x1
    while True:
        following = step(*state)
        if following[1] == state[1]:
            held += 1
        state = following
        n += 1
        if state == (pcode.X1A_INIT, pcode.X1B_INIT, 0, 0):
            return n, held


def count_x2_epoch(_):
    state = (pcode.X2A_INIT, pcode.X2B_INIT, 0, 0, 0)
    held_a = held_b = 0
    n = 0
    step = pcode.step_x2
    while True:
        following = step(*state)
        held_a += following[0] == state[0]
        held_b += following[1] == state[1]
        state = following
        n += 1
        if state == (pcode.X2A_INIT, pcode.X2B_INIT, 0, 0, 0):
            return n, held_a, held_b


def test_epochs():
    # Step both halves through a whole epoch, one process each
    with multiprocessing.Pool(2) as pool:
        x1 = pool.apply_async(count_x1_epoch, (0,))
        x2 = pool.apply_async(count_x2_epoch, (0,))
        x1_steps, x1b_held = x1.get()
        x2_steps, x2a_held, x2b_held = x2.get()
    check(x1_steps == 15_345_000, "X1 epoch is %d chips" % x1_steps)
    check(x1b_held == 343, "X1B held for %d chips" % x1b_held)
    check(x2_steps == 15_345_037, "X2 epoch is %d chips" % x2_steps)
    check(x2a_held == 37, "X2A held for %d chips" % x2a_held)
    check(x2b_held == 380, "X2B held for %d chips" % x2b_held)


def test_table_states():
    # Compare the initial and last states with the specification's table
    table = {"X1A": (0x248, 0x124), "X1B": (0x554, 0x2AA), "X2A": (0x925, 0xC92), "X2B": (0x554, 0x2AA)}
    for register in (pcode.X1A, pcode.X1B, pcode.X2A, pcode.X2B):
        states = (register.init, register.last)
        check(states == table[register.name], "%s states %03x and %03x against the table's %03x and %03x"
              % ((register.name,) + states + table[register.name]))


def test_table_chips():
    for prn, expected in TABLE_3_IA.items():
        chips, _ = pcode.chips(pcode.state_at(0, prn), 12)
        value = int("".join(str(c) for c in chips), 2)
        check(value == expected, "PRN %d starts %04o, table %04o" % (prn, value, expected))

    # Check that the delayed X2 half reaches its epoch start after PRN chips
    for prn in (1, 17, 37):
        state = pcode.state_at(0, prn)
        for _ in range(prn):
            state = pcode.step(state)
        check(state[2:4] == (pcode.X2A_INIT, pcode.X2B_INIT) and state[6:] == (0, 0, 0),
              "X2 of PRN %d does not start its epoch" % prn)


# Context layout

def random_state(rng):
    state = ch.ChannelState()
    for band in (0, 1):
        state.carrier[band] = rng.getrandbits(32)
        state.code[band] = rng.getrandbits(32)
        state.generator[band] = pcode.state_at(rng.randrange(pcode.X1_EPOCH * 3), rng.randrange(1, 38))
        state.overflow[band] = rng.getrandbits(1)
        state.history[band] = rng.getrandbits(4)
    state.sums = [rng.randrange(-256, 256) for _ in range(12)]
    state.integrators = [rng.randrange(ch.INTEGRATOR_MIN, ch.INTEGRATOR_MAX + 1) for _ in range(12)]
    state.window_count = rng.randrange(20)
    state.pending = rng.getrandbits(1)
    state.prn = rng.randrange(64)
    state.started = rng.getrandbits(1)
    state.close_due = rng.getrandbits(1)
    return state


def same_state(a, b):
    return all(getattr(a, name) == getattr(b, name) for name in ch.ChannelState.__slots__)


def test_context_layout():
    rng = random.Random(11)
    for _ in range(500):
        state = random_state(rng)
        words = ch.state_to_words(state)
        check(len(words) == 10 and all(0 <= w < 1 << 64 for w in words), "context words out of range")
        check(same_state(ch.words_to_state(words), state), "context round trip differs")

    # Place single fields at the documented bits
    state = ch.ChannelState()
    state.generator = [(0, 0, 0, 0, 0, 0, 0, 0, 0)] * 2
    state.prn = 0x2A
    state.integrators[11] = -1
    state.sums[0] = -256
    state.window_count = 19
    state.history[1] = 0b1001
    state.started = 1
    vector = ch.pack_state(state)
    expected = (0x2A << 620) | (0x3FFFF << (396 + 18 * 11)) | (0x100 << 288) | (19 << 612)
    expected |= (0b1001 << 630) | (1 << 634)
    check(vector == expected, "context fields are misplaced")
    rates = ch.Rates((0x11111111, 0x22222222), (0x33333333, 0x44444444), 1)
    word10, word11 = ch.rates_to_words(rates)
    check(word10 == (1 << 63) | 0x33333333 << 32 | 0x11111111, "word 10 layout")
    check(word11 == 0x44444444 << 32 | 0x22222222, "word 11 layout")
    generator = pcode.state_at(123456789, 9)
    check(pcode.unpack(pcode.pack(generator)) == generator, "generator packing")
    packed = pcode.pack((1, 2, 3, 4, 5, 1, 6, 1, 7))
    check(packed == 1 | 2 << 12 | 3 << 24 | 4 << 36 | 5 << 48 | 1 << 60 | 6 << 61 | 1 << 73 | 7 << 74,
          "generator fields are misplaced")


# Channel stream against a vectorized second implementation

def vector_slot(state, rates, frame, tag, first_pair, thresholds):
    first = 2 * first_pair
    count = ch.FRAME_SAMPLES - first
    index = np.arange(count, dtype=np.int64)
    products = np.zeros((12, count), dtype=np.int64)
    steps = []
    outputs = []
    generators = []
    for band in (0, 1):
        samples = np.array(frame[band][first:], dtype=np.int64)
        phase = (state.carrier[band] + index * rates.carrier[band]) & 0xFFFFFFFF
        quadrant = ((phase >> 30) + ((phase >> 29) & 1)) & 3
        i_in, q_in = samples[:, 0], samples[:, 1]
        i_out = np.choose(quadrant, [i_in, q_in, -i_in, -q_in])
        q_out = np.choose(quadrant, [q_in, -i_in, -q_in, i_in])
        position = state.code[band] + index * rates.code[band]
        done = position >> 32
        total = (state.code[band] + count * rates.code[band]) >> 32
        sequence = [state.generator[band]]
        for _ in range(total):
            sequence.append(pcode.step(sequence[-1]))
        generators.append(sequence)
        chips = np.array([pcode.output(g) for g in sequence], dtype=np.int64)
        early = chips[done]
        past = [(state.history[band] >> j) & 1 for j in (3, 2, 1, 0)]
        extended = np.concatenate([np.array(past, dtype=np.int64), early])
        prompt = extended[index + 2]
        late = extended[index]
        for tap, chip_values in enumerate((early, prompt, late)):
            sign = 1 - 2 * chip_values
            products[6 * band + 2 * tap] = sign * i_out
            products[6 * band + 2 * tap + 1] = sign * q_out
        steps.append(np.diff(np.concatenate([done, [total]])))
        outputs.append(chips)

    # Find the closing pairs from the L2 steps
    l2_steps = steps[1]
    cumulative = state.window_count + np.cumsum(l2_steps)
    wraps = (l2_steps == 1) & (cumulative % ch.WINDOW_CHIPS == 0)
    pairs = count // 2
    wrapped = wraps.reshape(pairs, 2).any(axis=1)
    closing = np.zeros(pairs, dtype=bool)
    closing[0] = bool(state.close_due)
    closing[1:] = wrapped[:-1]

    # Accumulate windows and integrate
    sums = list(state.sums)
    integrators = list(state.integrators)
    overflow = list(state.overflow)
    records = []
    dump_armed = state.pending
    latch = tag.offset - first if tag.has_epoch else -1
    done_l1 = (state.code[0] + index * rates.code[0]) >> 32
    done_l2 = (state.code[1] + index * rates.code[1]) >> 32
    start = 0
    for pair in range(pairs):
        end = 2 * pair + 2
        if 2 * pair <= latch < end:
            words = [int((state.carrier[b] + latch * rates.carrier[b]) & 0xFFFFFFFF) for b in (0, 1)]
            words += [int((state.code[b] + latch * rates.code[b]) & 0xFFFFFFFF) for b in (0, 1)]
            for b, done in ((0, done_l1), (1, done_l2)):
                g = generators[b][int(done[latch])]
                words.append(g[4] << 16 | g[0])
            records.append(("latch", words, list(overflow)))
            dump_armed = 1
        if not closing[pair]:
            continue
        for k in range(12):
            sums[k] = ((sums[k] + int(products[k, start:end].sum()) + 256) & 511) - 256
        w = ch.weight(sums[ch.L1_PROMPT_I], rates.weight_mode, thresholds)
        for k in range(12):
            value = integrators[k] + w * sums[k]
            if value > ch.INTEGRATOR_MAX or value < ch.INTEGRATOR_MIN:
                overflow[k // 6] = 1
                value = max(min(value, ch.INTEGRATOR_MAX), ch.INTEGRATOR_MIN)
            integrators[k] = value
            sums[k] = 0
        if dump_armed:
            records.append(("dump", list(integrators), list(overflow)))
            integrators = [0] * 12
            overflow = [0, 0]
            dump_armed = 0
        start = end
    for k in range(12):
        sums[k] = ((sums[k] + int(products[k, start:].sum()) + 256) & 511) - 256

    final = {
        "carrier": [int((state.carrier[b] + count * rates.carrier[b]) & 0xFFFFFFFF) for b in (0, 1)],
        "code": [int((state.code[b] + count * rates.code[b]) & 0xFFFFFFFF) for b in (0, 1)],
        "generator": [generators[b][-1] for b in (0, 1)],
        "history": [0, 0],
        "sums": sums,
        "integrators": integrators,
        "overflow": overflow,
        "pending": dump_armed,
        "window_count": int(cumulative[-1] % ch.WINDOW_CHIPS),
        "close_due": int(wrapped[-1]),
    }
    for b in (0, 1):
        done = (state.code[b] + index * rates.code[b]) >> 32
        early = outputs[b][done]
        final["history"][b] = int(early[-1] | early[-2] << 1 | early[-3] << 2 | early[-4] << 3)
    return final, records


def test_channel_stream():
    rng = random.Random(23)
    for trial in range(120):
        state = random_state(rng)
        state.sums = [rng.randrange(-60, 60) for _ in range(12)]
        if trial % 3 == 0:
            state.integrators = [rng.choice((-1, 1)) * rng.randrange(129000, 131072) for _ in range(12)]
        state.started = 0
        rates = ch.Rates((rng.getrandbits(32), rng.getrandbits(32)),
                         (int((1 << 30) * rng.uniform(0.9, 1.1)), int((1 << 30) * rng.uniform(0.9, 1.1))),
                         rng.getrandbits(1))
        if trial % 10 == 0:
            rates.code = [(1 << 31) - 1, (1 << 31) - 1]
        thresholds = sorted(rng.randrange(0, 120) for _ in range(3))
        tag = ch.Tag(rng.random() < 0.7, rng.randrange(512), rng.randrange(1 << 16))
        arm = trial % 4 == 1
        control = ch.Control(True, arm, tag.number if tag.has_epoch else (tag.number + 5) & 0xFFFF)
        if trial % 5 == 0:
            data = [rng.choice((0x00, 0x55, 0xAA, 0xFF)) for _ in range(512)]
        else:
            data = [rng.getrandbits(8) for _ in range(512)]
        if trial % 6 == 5:

            # Hold the L1 chip and carrier so that windows reach full scale and wrap
            rates.code = [0, int((1 << 30) * 0.88)]
            rates.carrier[0] = 0
            state.carrier[0] = 0
            state.integrators = [rng.choice((-1, 1)) * rng.randrange(129000, 131072) for _ in range(12)]
            data = [0x55] * 512
        frame = ch.frame_from_bytes(data)

        before = state.copy()
        result = ch.run_slot(state, rates, frame, tag, control, thresholds, 2)
        if arm and not tag.has_epoch:
            check(result.held and same_state(state, before), "held channel changed")
            continue
        first_pair = tag.offset // 2 if arm else 0
        final, records = vector_slot(before, rates, frame, tag, first_pair, thresholds)
        for name, value in final.items():
            check(getattr(state, name) == value, "trial %d: %s differs" % (trial, name))
        check(len(records) == len(result.records), "trial %d: record count differs" % trial)
        for (kind, words, overflow), (model_kind, header, model_words) in zip(records, result.records):
            check(kind == model_kind, "trial %d: record kind" % trial)
            if kind == "latch":
                check(words == model_words, "trial %d: latch words differ" % trial)
            else:
                integrators = [ch.signed(w, 32) for w in model_words[2:]]
                check(words == integrators, "trial %d: dump integrators differ" % trial)
                check([(header >> 28) & 1, (header >> 29) & 1] == overflow, "trial %d: flags" % trial)


def test_arming():
    rng = random.Random(31)
    state = random_state(rng)
    state.started = 0
    state.pending = 0
    rates = ch.Rates((rng.getrandbits(32), rng.getrandbits(32)), (1 << 30, 1 << 30), 0)
    frame = ch.frame_from_bytes([rng.getrandbits(8) for _ in range(512)])
    for offset in (246, 247):
        trial = state.copy()
        tag = ch.Tag(True, offset, 0x10005)
        result = ch.run_slot(trial, rates, frame, tag, ch.Control(True, True, 5), (16, 32, 48), 0)
        check(result.started_now and trial.started == 1, "armed channel did not start")
        latch = result.records[0]
        advance = offset & 1
        check(latch[2][0] == (state.carrier[0] + advance * rates.carrier[0]) & 0xFFFFFFFF,
              "start at offset %d latches the wrong phase" % offset)

    # Decide missed and held arms by the 16-bit epoch difference
    decide = ch.arm_decision
    check(decide(ch.Control(True, True, 5), 0, ch.Tag(False, 0, 4)) == "hold", "hold before the start")
    check(decide(ch.Control(True, True, 5), 0, ch.Tag(False, 0, 5)) == "missed", "missed in the start epoch")
    check(decide(ch.Control(True, True, 0xFFFF), 0, ch.Tag(True, 3, 0x10000)) == "missed", "missed across wrap")
    check(decide(ch.Control(True, True, 2), 0, ch.Tag(True, 3, 0x30002)) == "start", "start on low bits")
    check(decide(ch.Control(True, True, 2), 1, ch.Tag(True, 3, 9)) == "run", "started channel runs")

    # Dump a disabled channel's pending integrators once
    disabled = state.copy()
    disabled.pending = 1
    result = ch.run_slot(disabled, rates, frame, ch.Tag(False, 0, 7), ch.Control(False), (16, 32, 48), 1)
    check(len(result.records) == 1 and (result.records[0][1] >> 30) & 3 == 3, "disabled dump missing")
    check(disabled.pending == 0 and disabled.integrators == [0] * 12, "disabled dump did not clear")
    result = ch.run_slot(disabled, rates, frame, ch.Tag(False, 0, 7), ch.Control(False), (16, 32, 48), 1)
    check(not result.records, "disabled dump repeated")


def test_idle_rule():
    # Keep a disabled channel busy through its pending dump and the store of its last slot
    model = chip.Chip()
    model.first_frame = 1
    index = 7
    slot = index % ch.SLOTS
    store_end = chip.slot_end(4, slot)
    model.last_slot[index] = (4, "ran")
    model.dump_pending[index] = True
    check(not model.idle(index, store_end + 20, store_end + 200, "test"), "idle with a dump pending")
    try:
        model.idle(index, store_end + 20, chip.slot_end(5, slot), "test")
        check(False, "a window across the pending dump's store was accepted")
    except chip.ModelError:
        pass
    model.dump_pending[index] = False
    check(not model.idle(index, store_end - 60, store_end - 16, "test"), "idle before the store")
    check(model.idle(index, store_end + 16, store_end + 3000, "test"), "busy after the store")
    try:
        model.idle(index, store_end - 10, store_end + 10, "test")
        check(False, "a window across the store was accepted")
    except chip.ModelError:
        pass
    model.control[index] = ch.Control(True)
    check(not model.idle(index, store_end + 100, store_end + 200, "test"), "idle while enabled")

    # Reject lane-owned writes, and keep word 11 through a disabled dump
    model.control[index] = ch.Control(False)
    model.dump_pending[index] = True
    model.contexts[index] = [0] * 12
    model.write(chip.context_address(index, 3, 0), 0x1234, store_end + 20, store_end + 20, store_end + 40)
    check(model.contexts[index][3] == 0 and model.status & chip.CTX_REJECTED, "lane-owned write accepted")
    header = ch.record_header(1, 1, (0, 0), 0, slot, 9, 2)
    model.latches[index] = (ch.record_header(0, 0, (0, 0), 0, slot, 9, 2), [0] * 6)
    model.epoch_frames[2] = {"frame": 4, "offset": 500, "due": {index}, "remaining": {index}, "written": set()}
    model.l2_if_rate = 0x12345678
    model.contexts[index][11] = 0x0000000500000006
    model.finish_dump(index, header, [0, 1 << 30] + [0] * 12, 2, 5)
    check(model.contexts[index][11] == 0x0000000500000006, "a disabled dump wrote word 11")
    word0 = model.pages[model.active_page][loop.record_base(index)]
    check(word0 >> 30 == 1, "disabled record word 0 is %08x" % word0)


# Loop filter

def test_loop_filter():
    def dump(integrators, l1_rate=0, l1_code=1 << 30):
        return [l1_rate, l1_code] + [v & 0xFFFFFFFF for v in integrators]

    base = [0] * 12
    values = list(base)
    values[ch.L2_PROMPT_I] = -5
    values[ch.L2_PROMPT_Q] = -131072
    result = loop.loop_update(dump(values), 0, 0, 0, 0)
    check(result.carrier_error == 131071 and result.carrier_rate == 131071, "negated -2^17 must saturate at 2^17 - 1")
    values[ch.L2_PROMPT_I] = 5
    result = loop.loop_update(dump(values), 0, 0, 0, 0)
    check(result.carrier_error == -131072, "QP of -2^17 with IP >= 0")
    values[ch.L2_PROMPT_I] = -5
    values[ch.L2_PROMPT_Q] = -131071
    result = loop.loop_update(dump(values), 0, 0, 0, 0)
    check(result.carrier_error == 131071, "negated -2^17 + 1")

    # Round the aiding toward zero in both directions
    result = loop.loop_update(dump(base, l1_rate=1000), 900, 0, 0, 0)
    check(result.aiding == 77 and result.carrier_rate == 77, "aiding of +100")
    result = loop.loop_update(dump(base, l1_rate=900), 1000, 0, 0, 0)
    check(result.aiding == -77 and result.carrier_rate == (1 << 32) - 77, "aiding of -100")
    result = loop.loop_update(dump(base, l1_rate=1), 0, 0, 0, 0)
    check(result.aiding == 0, "aiding of +1")
    result = loop.loop_update(dump(base, l1_rate=0x80000000), 0, 0, 0, 0)
    check(result.aiding == -(0x80000000 * 60 // 77), "aiding of -2^31")

    # Shift the carrier error with loss of the top bits
    values = list(base)
    values[ch.L2_PROMPT_I] = 1
    values[ch.L2_PROMPT_Q] = 3
    result = loop.loop_update(dump(values), 0, 5, 31, 0)
    check(result.carrier_rate == 5 + (1 << 31), "carrier error shifted by 31")

    # Clamp the code rate at both ends
    values = list(base)
    values[ch.L2_EARLY_I] = 1000
    result = loop.loop_update(dump(values, l1_code=(1 << 31) - 10), 0, 0, 0, 4)
    check(result.code_rate == (1 << 31) - 1 and result.clamped, "code rate clamp high")
    values = list(base)
    values[ch.L2_LATE_Q] = -1000
    result = loop.loop_update(dump(values, l1_code=100), 0, 0, 0, 4)
    check(result.code_rate == 0 and result.clamped, "code rate clamp low")
    values = list(base)
    values[ch.L2_EARLY_I] = 3
    result = loop.loop_update(dump(values, l1_code=100), 0, 0, 0, 30)
    check(result.code_rate == 0 and result.clamped, "code error shifted into the sign bit")

    # Place the record fields
    dump_words = dump(values)
    header = ch.record_header(1, 0, (1, 0), 1, 3, 0x15, 0x12345)
    record = loop.page_record(0, [1, 2, 3, 4, 5, 6], header, dump_words, result)
    check(record[0] == 0x80000000 | 1 << 28 | 1 << 27 | 0x15 << 16 | 0x2345, "record word 0")
    check(record[1:7] == [1, 2, 3, 4, 5, 6] and len(record) == 12, "record words 1-6")
    header = loop.page_header(0x1234567, 9, 3, 0b10101, 300)
    check(header[:5] == [0x1234567, 9 | 3 << 8 | 3 << 16, 300, 0, 0b10101] and len(header) == 16,
          "page header")


# Chip level

def test_epoch_geometry():
    model = chip.Chip()
    model.epoch_len = 100
    tags = [model.tag(frame) for frame in range(6)]
    check([(t.has_epoch, t.offset, t.number) for t in tags[:4]]
          == [(True, 0, 0), (False, 0, 0), (True, 0, 1), (False, 0, 1)], "EPOCH_LEN minimum of 1024")
    model.epoch_len = 2301
    check([(model.tag(f).has_epoch, model.tag(f).offset) for f in (4, 8, 13)]
          == [(True, 253), (True, 506), (True, 247)], "epoch offsets for 2301")
    check(model.tag(5).number == 1 and not model.tag(5).has_epoch, "tag number between epochs")
    check(chip.tag_bits(model.tag(13)) == 1 << 41 | 247 << 32 | 3, "tag encoding")

    # Keep the length loaded at the first captured sample
    model = chip.Chip()
    model.write(chip.EPOCH_LEN, 2301, None)
    model.write(chip.CTRL, 1, None)
    model.write(chip.EPOCH_LEN, 5000, None)
    check(model.read(chip.EPOCH_LEN, None) == 2301 and model.tag(4).offset == 253,
          "EPOCH_LEN changed while capture runs")

    # Pack samples into buffer words
    samples = bytes(k << 4 | (15 - k) for k in range(16))
    l1_words, l2_words = chip.pack_words(samples)
    check(l1_words == [0x76543210, 0xFEDCBA98] and l2_words == [0x89ABCDEF, 0x01234567], "buffer word packing")
    check(chip.unpack_words(l2_words) == ch.frame_from_bytes(samples)[1], "buffer word unpacking")


def test_scenarios(lanes):
    # Build every scenario, which runs its checks, and one of them twice
    for make in scenarios.SCENARIOS:
        first = make(lanes)
        first.run()
        print("selftest:   scenario %s, %d lines, %d ops" % (first.name, first.lines, len(first.plan.ops)))
        if make is scenarios.reload:
            second = make(lanes)
            second.run()
            check(first.samples == second.samples, "samples are not reproducible")
            check([op.token() for op in first.plan.ops] == [op.token() for op in second.plan.ops],
                  "host ops are not reproducible")


TESTS = [
    ("P-code register cycles", test_register_cycles),
    ("P-code jump against step", test_jump_against_step),
    ("P-code X1 and X2 epochs", test_epochs),
    ("P-code initial and last states", test_table_states),
    ("P-code first chips, IS-GPS-200 Table 3-Ia", test_table_chips),
    ("context layout", test_context_layout),
    ("channel stream against a vectorized model", test_channel_stream),
    ("arming and disabled dumps", test_arming),
    ("IDLE and disabled records", test_idle_rule),
    ("loop filter", test_loop_filter),
    ("epoch geometry", test_epoch_geometry),
    ("scenarios", test_scenarios),
]


def run(skip=(), lanes=chip.LANES):
    failures = 0
    for name, test in TESTS:
        if name in skip:
            print("selftest: %s skipped" % name)
            continue
        started = time.time()
        print("selftest: %s ..." % name, flush=True)
        try:
            if test is test_scenarios:
                test(lanes)
            else:
                test()
        except (Failure, chip.ModelError, host.PlanError, scenarios.ScenarioError) as error:
            failures += 1
            print("selftest: %s FAILED: %s" % (name, error), flush=True)
            continue
        print("selftest: %s ok (%.1f s)" % (name, time.time() - started), flush=True)
    print("selftest: %d of %d tests failed" % (failures, len(TESTS) - len(skip)) if failures
          else "selftest: all %d tests passed" % (len(TESTS) - len(skip)))
    return failures == 0
