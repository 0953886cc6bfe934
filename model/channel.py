# Channel stream and context

import pcode

MASK32 = 0xFFFFFFFF
INTEGRATOR_MAX = (1 << 17) - 1
INTEGRATOR_MIN = -(1 << 17)
SUM_BITS = 9
WINDOW_CHIPS = 20
FRAME_SAMPLES = 512
SLOTS = 5

# Sum index k = 6*band + 2*tap + iq
L1_PROMPT_I = 2
L1_PROMPT_Q = 3
L2_EARLY_I, L2_EARLY_Q, L2_PROMPT_I, L2_PROMPT_Q, L2_LATE_I, L2_LATE_Q = range(6, 12)

# Context bit positions
CARRIER_LSB = (0, 32)
CODE_LSB = (64, 96)
GENERATOR_LSB = (128, 208)
SUMS_LSB = 288
INTEGRATORS_LSB = 396
WINDOW_COUNT_LSB = 612
OVERFLOW_BIT = (617, 618)
PENDING_BIT = 619
PRN_LSB = 620
HISTORY_LSB = (626, 630)
STARTED_BIT = 634
CLOSE_DUE_BIT = 635


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(vector, lsb, width):
    return (vector >> lsb) & ((1 << width) - 1)


class ChannelState:
    __slots__ = ("carrier", "code", "generator", "sums", "integrators",
                 "window_count", "overflow", "pending", "prn", "history",
                 "started", "close_due")

    def __init__(self):
        self.carrier = [0, 0]
        self.code = [0, 0]
        self.generator = [pcode.INIT_STATE, pcode.INIT_STATE]
        self.sums = [0] * 12
        self.integrators = [0] * 12
        self.window_count = 0
        self.overflow = [0, 0]
        self.pending = 0
        self.prn = 0
        self.history = [0, 0]
        self.started = 0
        self.close_due = 0

    def copy(self):
        other = ChannelState()
        other.carrier = list(self.carrier)
        other.code = list(self.code)
        other.generator = list(self.generator)
        other.sums = list(self.sums)
        other.integrators = list(self.integrators)
        other.window_count = self.window_count
        other.overflow = list(self.overflow)
        other.pending = self.pending
        other.prn = self.prn
        other.history = list(self.history)
        other.started = self.started
        other.close_due = self.close_due
        return other


def pack_state(state):
    vector = 0
    for band in (0, 1):
        vector |= (state.carrier[band] & MASK32) << CARRIER_LSB[band]
        vector |= (state.code[band] & MASK32) << CODE_LSB[band]
        vector |= pcode.pack(state.generator[band]) << GENERATOR_LSB[band]
        vector |= (state.overflow[band] & 1) << OVERFLOW_BIT[band]
        vector |= (state.history[band] & 0xF) << HISTORY_LSB[band]
    for k in range(12):
        vector |= (state.sums[k] & 0x1FF) << (SUMS_LSB + 9 * k)
        vector |= (state.integrators[k] & 0x3FFFF) << (INTEGRATORS_LSB + 18 * k)
    vector |= (state.window_count & 0x1F) << WINDOW_COUNT_LSB
    vector |= (state.pending & 1) << PENDING_BIT
    vector |= (state.prn & 0x3F) << PRN_LSB
    vector |= (state.started & 1) << STARTED_BIT
    vector |= (state.close_due & 1) << CLOSE_DUE_BIT
    return vector


def unpack_state(vector):
    state = ChannelState()
    for band in (0, 1):
        state.carrier[band] = field(vector, CARRIER_LSB[band], 32)
        state.code[band] = field(vector, CODE_LSB[band], 32)
        state.generator[band] = pcode.unpack(field(vector, GENERATOR_LSB[band], 80))
        state.overflow[band] = field(vector, OVERFLOW_BIT[band], 1)
        state.history[band] = field(vector, HISTORY_LSB[band], 4)
    for k in range(12):
        state.sums[k] = signed(field(vector, SUMS_LSB + 9 * k, 9), 9)
        state.integrators[k] = signed(field(vector, INTEGRATORS_LSB + 18 * k, 18), 18)
    state.window_count = field(vector, WINDOW_COUNT_LSB, 5)
    state.pending = field(vector, PENDING_BIT, 1)
    state.prn = field(vector, PRN_LSB, 6)
    state.started = field(vector, STARTED_BIT, 1)
    state.close_due = field(vector, CLOSE_DUE_BIT, 1)
    return state


def state_to_words(state):
    vector = pack_state(state)
    return [(vector >> (64 * k)) & ((1 << 64) - 1) for k in range(10)]


def words_to_state(words):
    vector = 0
    for k in range(10):
        vector |= (words[k] & ((1 << 64) - 1)) << (64 * k)
    return unpack_state(vector)


class Rates:
    __slots__ = ("carrier", "code", "weight_mode")

    def __init__(self, carrier=(0, 0), code=(0, 0), weight_mode=0):
        self.carrier = list(carrier)
        self.code = list(code)
        self.weight_mode = weight_mode


def rates_to_words(rates):
    word10 = (rates.carrier[0] & MASK32) | (rates.code[0] & 0x7FFFFFFF) << 32 | (rates.weight_mode & 1) << 63
    word11 = (rates.carrier[1] & MASK32) | (rates.code[1] & 0x7FFFFFFF) << 32
    return [word10, word11]


def words_to_rates(word10, word11):
    return Rates((word10 & MASK32, word11 & MASK32),
                 ((word10 >> 32) & 0x7FFFFFFF, (word11 >> 32) & 0x7FFFFFFF),
                 (word10 >> 63) & 1)


# Sample nibble {i[1:0], q[1:0]} to signed values
def _level(bits):
    magnitude = 3 if bits & 1 else 1
    return -magnitude if bits & 2 else magnitude


NIBBLE = [(_level(n >> 2), _level(n & 3)) for n in range(16)]


def frame_from_bytes(data):
    # Split sample bytes {l1_i, l1_q, l2_i, l2_q} into two bands
    return [NIBBLE[b >> 4] for b in data], [NIBBLE[b & 0xF] for b in data]


class Tag:
    __slots__ = ("has_epoch", "offset", "number")

    def __init__(self, has_epoch=False, offset=0, number=0):
        self.has_epoch = has_epoch
        self.offset = offset
        self.number = number


class Control:
    __slots__ = ("enable", "arm", "start_epoch")

    def __init__(self, enable=False, arm=False, start_epoch=0):
        self.enable = enable
        self.arm = arm
        self.start_epoch = start_epoch


def record_header(kind, disabled, overflow, weight_mode, slot, prn, epoch):
    return (kind << 31 | disabled << 30 | overflow[1] << 29 | overflow[0] << 28
            | weight_mode << 27 | slot << 24 | (prn & 0x3F) << 16 | (epoch & 0xFFFF))


def weight(prompt, mode, thresholds):
    # Estimate W from the L1 prompt I sum
    if mode == 0:
        return 1 if prompt >= 0 else -1
    magnitude = abs(prompt)
    t1, t2, t3 = thresholds
    if magnitude < t1:
        size = 0
    elif magnitude < t2:
        size = 1
    elif magnitude < t3:
        size = 2
    else:
        size = 3
    return size if prompt >= 0 else -size


class SlotResult:
    __slots__ = ("records", "ran", "held", "missed", "due", "started_now",
                 "latches", "dumps", "closes", "saturations", "limits", "pending_out")

    def __init__(self):
        self.records = []
        self.ran = False
        self.held = False
        self.missed = False
        self.due = False
        self.started_now = False
        self.latches = 0
        self.dumps = 0
        self.closes = 0
        self.saturations = [0, 0]
        self.limits = [0, 0]
        self.pending_out = 0


def dump_record(state, rates, slot, epoch, disabled):
    header = record_header(1, disabled, state.overflow, rates.weight_mode, slot, state.prn, epoch)
    words = [rates.carrier[0] & MASK32, rates.code[0] & 0x7FFFFFFF]
    words += [value & MASK32 for value in state.integrators]
    return ("dump", header, words)


def latch_record(state, rates, slot, epoch):
    header = record_header(0, 0, state.overflow, rates.weight_mode, slot, state.prn, epoch)
    words = [state.carrier[0], state.carrier[1], state.code[0], state.code[1]]
    for band in (0, 1):
        generator = state.generator[band]
        words.append(generator[4] << 16 | generator[0])
    return ("latch", header, words)


def clear_after_dump(state):
    state.integrators = [0] * 12
    state.overflow = [0, 0]
    state.pending = 0


def arm_decision(control, started, tag):
    # Return "run", "start", "hold" or "missed" for an enabled channel
    if not control.arm or started:
        return "run"
    difference = signed(tag.number - control.start_epoch, 16)
    if difference == 0 and tag.has_epoch:
        return "start"
    if difference >= 0:
        return "missed"
    return "hold"


def run_slot(state, rates, frame, tag, control, thresholds, slot):
    # Process one channel over one frame; `state` is updated in place
    result = SlotResult()
    epoch = tag.number

    # Dump a disabled channel's pending integrators
    if not control.enable:
        if state.pending:
            result.records.append(dump_record(state, rates, slot, epoch, 1))
            result.dumps = 1
            clear_after_dump(state)
        return result

    # Resolve arming
    decision = arm_decision(control, state.started, tag)
    if decision == "hold":
        result.held = True
        return result
    if decision == "missed":
        result.held = True
        result.missed = True
        return result
    first_pair = 0
    if decision == "start":
        first_pair = tag.offset // 2
        state.started = 1
        result.started_now = True

    result.ran = True
    result.due = tag.has_epoch
    latch_at = tag.offset if tag.has_epoch else -1
    dump_armed = state.pending

    samples = frame
    carrier = state.carrier
    code = state.code
    generator = state.generator
    history = state.history
    sums = state.sums
    carrier_rate = rates.carrier
    code_rate = rates.code
    wrap = (1 << SUM_BITS) - 1
    half = 1 << (SUM_BITS - 1)

    for pair in range(first_pair, FRAME_SAMPLES // 2):
        close_now = state.close_due
        state.close_due = 0
        for s in (2 * pair, 2 * pair + 1):

            # Latch at the epoch sample
            if s == latch_at:
                result.records.append(latch_record(state, rates, slot, epoch))
                result.latches += 1
                dump_armed = 1

            for band in (0, 1):
                i_in, q_in = samples[band][s]

                # Wipe off the carrier
                phase = carrier[band]
                quadrant = ((phase >> 30) + ((phase >> 29) & 1)) & 3
                if quadrant == 0:
                    i_value, q_value = i_in, q_in
                elif quadrant == 1:
                    i_value, q_value = q_in, -i_in
                elif quadrant == 2:
                    i_value, q_value = -i_in, -q_in
                else:
                    i_value, q_value = -q_in, i_in

                # Correlate early, prompt and late
                early = pcode.output(generator[band])
                prompt = (history[band] >> 1) & 1
                late = (history[band] >> 3) & 1
                base = 6 * band
                for tap, chip in ((0, early), (1, prompt), (2, late)):
                    k = base + 2 * tap
                    if chip:
                        sums[k] = ((sums[k] - i_value + half) & wrap) - half
                        sums[k + 1] = ((sums[k + 1] - q_value + half) & wrap) - half
                    else:
                        sums[k] = ((sums[k] + i_value + half) & wrap) - half
                        sums[k + 1] = ((sums[k + 1] + q_value + half) & wrap) - half

                # Advance the NCOs and the generator
                carrier[band] = (phase + carrier_rate[band]) & MASK32
                history[band] = ((history[band] << 1) | early) & 0xF
                total = code[band] + code_rate[band]
                code[band] = total & MASK32
                if total >> 32:
                    generator[band] = pcode.step(generator[band])
                    if band == 1:
                        state.window_count += 1
                        if state.window_count == WINDOW_CHIPS:
                            state.window_count = 0
                            state.close_due = 1

        # Close the window
        if close_now:
            result.closes += 1
            w = weight(sums[L1_PROMPT_I], rates.weight_mode, thresholds)
            integrators = state.integrators
            for k in range(12):
                value = integrators[k] + w * sums[k]
                if value > INTEGRATOR_MAX:
                    value = INTEGRATOR_MAX
                    state.overflow[k // 6] = 1
                    result.saturations[k // 6] += 1
                    result.limits[0] += 1
                elif value < INTEGRATOR_MIN:
                    value = INTEGRATOR_MIN
                    state.overflow[k // 6] = 1
                    result.saturations[k // 6] += 1
                    result.limits[1] += 1
                integrators[k] = value
                sums[k] = 0

            # Dump at the first close at or after the latch
            if dump_armed:
                result.records.append(dump_record(state, rates, slot, epoch, 0))
                result.dumps += 1
                clear_after_dump(state)
                dump_armed = 0

    state.pending = dump_armed
    result.pending_out = dump_armed
    return result
