# P-code generator

X1_EPOCH = 15_345_000
X2_EPOCH = 15_345_037
X1A_CYCLES = 3750
X1B_CYCLES = 3749
X2A_CYCLES = 3750
X2B_CYCLES = 3749
X2_HOLD = 37


def table_state(text):
    # Read a tabulated initial state with its leftmost digit as stage 12, the
    # register's first output chip. This is the reading under which the first
    # chips of IS-GPS-200 Table 3-Ia come out; stage k is kept in bit k-1.
    return int(text, 2)


def tap_mask(taps):
    mask = 0
    for stage in taps:
        mask |= 1 << (stage - 1)
    return mask


def shift(state, mask):
    feedback = bin(state & mask).count("1") & 1
    return ((state << 1) & 0xFFF) | feedback


class Register:
    def __init__(self, name, taps, init_text, cycle):
        self.name = name
        self.mask = tap_mask(taps)
        self.init = table_state(init_text)
        self.cycle = cycle
        self.next = [shift(x, self.mask) for x in range(4096)]

        # List the states of one short cycle
        states = [self.init]
        for _ in range(cycle - 1):
            states.append(self.next[states[-1]])
        self.states = states
        self.last = states[-1]
        self.position = {x: i for i, x in enumerate(states)}


X1A = Register("X1A", (6, 8, 11, 12), "001001001000", 4092)
X1B = Register("X1B", (1, 2, 5, 8, 9, 10, 11, 12), "010101010100", 4093)
X2A = Register("X2A", (1, 3, 4, 5, 7, 8, 9, 10, 11, 12), "100100100101", 4092)
X2B = Register("X2B", (2, 3, 4, 8, 9, 12), "010101010100", 4093)

X1A_NEXT, X1A_INIT, X1A_LAST = X1A.next, X1A.init, X1A.last
X1B_NEXT, X1B_INIT, X1B_LAST = X1B.next, X1B.init, X1B.last
X2A_NEXT, X2A_INIT, X2A_LAST = X2A.next, X2A.init, X2A.last
X2B_NEXT, X2B_INIT, X2B_LAST = X2B.next, X2B.init, X2B.last


# State tuple (x1a, x1b, x2a, x2b, a, lag1, c, lag2, h)
INIT_STATE = (X1A_INIT, X1B_INIT, X2A_INIT, X2B_INIT, 0, 0, 0, 0, 0)


def step_x1(x1a, x1b, a, lag1):
    # End the X1 epoch
    if x1a == X1A_LAST and a == X1A_CYCLES - 1:
        return X1A_INIT, X1B_INIT, 0, 0

    # Step X1A
    if x1a == X1A_LAST:
        next_x1a = X1A_INIT
        next_a = a + 1
    else:
        next_x1a = X1A_NEXT[x1a]
        next_a = a

    # Step or hold X1B
    b_done = a - lag1
    if b_done == X1B_CYCLES:
        next_x1b = x1b
    elif x1b == X1B_LAST:
        b_done += 1
        next_x1b = x1b if b_done == X1B_CYCLES else X1B_INIT
    else:
        next_x1b = X1B_NEXT[x1b]
    return next_x1a, next_x1b, next_a, next_a - b_done


def step_x2(x2a, x2b, c, lag2, h):
    # End the X2 epoch
    if c == X2A_CYCLES and h == X2_HOLD - 1:
        return X2A_INIT, X2B_INIT, 0, 0, 0

    # Step or hold X2A
    next_h = 0
    if c == X2A_CYCLES:
        next_x2a = x2a
        next_c = c
        next_h = h + 1
    elif x2a == X2A_LAST:
        next_c = c + 1
        next_x2a = x2a if next_c == X2A_CYCLES else X2A_INIT
    else:
        next_x2a = X2A_NEXT[x2a]
        next_c = c

    # Step or hold X2B
    b_done = c - lag2
    if b_done == X2B_CYCLES:
        next_x2b = x2b
    elif x2b == X2B_LAST:
        b_done += 1
        next_x2b = x2b if b_done == X2B_CYCLES else X2B_INIT
    else:
        next_x2b = X2B_NEXT[x2b]
    return next_x2a, next_x2b, next_c, next_c - b_done, next_h


def step(state):
    x1a, x1b, x2a, x2b, a, lag1, c, lag2, h = state
    x1a, x1b, a, lag1 = step_x1(x1a, x1b, a, lag1)
    x2a, x2b, c, lag2, h = step_x2(x2a, x2b, c, lag2, h)
    return (x1a, x1b, x2a, x2b, a, lag1, c, lag2, h)


def output(state):
    return ((state[0] ^ state[1] ^ state[2] ^ state[3]) >> 11) & 1


def pack(state):
    x1a, x1b, x2a, x2b, a, lag1, c, lag2, h = state
    return (x1a | x1b << 12 | x2a << 24 | x2b << 36 | a << 48 | lag1 << 60
            | c << 61 | lag2 << 73 | h << 74)


def unpack(value):
    return (value & 0xFFF, (value >> 12) & 0xFFF, (value >> 24) & 0xFFF,
            (value >> 36) & 0xFFF, (value >> 48) & 0xFFF, (value >> 60) & 1,
            (value >> 61) & 0xFFF, (value >> 73) & 1, (value >> 74) & 0x3F)


def x1_at(n):
    # Jump to chip n of an X1 epoch
    n %= X1_EPOCH
    a, position_a = divmod(n, X1A.cycle)
    if n < X1B_CYCLES * X1B.cycle:
        b_done, position_b = divmod(n, X1B.cycle)
    else:
        b_done, position_b = X1B_CYCLES, X1B.cycle - 1
    return X1A.states[position_a], X1B.states[position_b], a, a - b_done


def x2_at(m):
    # Jump to chip m of an X2 epoch
    m %= X2_EPOCH
    if m < X2A_CYCLES * X2A.cycle:
        c, position_a = divmod(m, X2A.cycle)
        h = 0
    else:
        c, position_a = X2A_CYCLES, X2A.cycle - 1
        h = m - X2A_CYCLES * X2A.cycle
    if m < X2B_CYCLES * X2B.cycle:
        b_done, position_b = divmod(m, X2B.cycle)
    else:
        b_done, position_b = X2B_CYCLES, X2B.cycle - 1
    return X2A.states[position_a], X2B.states[position_b], c, c - b_done, h


def state_at(chip, prn):
    # Load a channel at chip `chip` of the week, X2 delayed by the PRN
    x1a, x1b, a, lag1 = x1_at(chip)
    x2a, x2b, c, lag2, h = x2_at(chip - prn)
    return (x1a, x1b, x2a, x2b, a, lag1, c, lag2, h)


def chips(state, count):
    out = []
    for _ in range(count):
        out.append(output(state))
        state = step(state)
    return out, state
