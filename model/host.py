# Host transfer plan

import math

import chip

# SPI at 25 MHz against the 40.92 MHz sample clock
BIT_LINES = 40.0 / 24.437
HEADER_BITS = 24
WRITE_LEAD_BITS = HEADER_BITS
READ_LEAD_BITS = HEADER_BITS + 16
GAP_BITS = 4
SLACK_LINES = 16
NO_LIMIT = 0xFFFFFFFF

# Margins around a slot's context load, in sample lines
BEFORE_LOAD = chip.BEFORE_LOAD
AFTER_LOAD = chip.AFTER_LOAD

OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT_IRQ = 0x03
OP_SYNC = 0x04
OP_END = 0x05
OP_NAMES = {OP_WRITE: "write", OP_READ: "read", OP_WAIT_IRQ: "wait irq",
            OP_SYNC: "sync", OP_END: "end"}


class PlanError(Exception):
    pass


class Op:
    __slots__ = ("kind", "address", "data", "mask", "low", "high", "continues",
                 "comment", "line", "fetch_delay", "page_epoch", "order")

    def __init__(self, kind, address=0, data=0, mask=0, low=0, high=NO_LIMIT,
                 continues=False, comment=""):
        self.kind = kind
        self.address = address
        self.data = data
        self.mask = mask
        self.low = low
        self.high = high
        self.continues = continues
        self.comment = comment
        self.line = None
        self.fetch_delay = 0.0
        self.page_epoch = None
        self.order = None

    def token(self):
        head = self.kind << 24 | (1 if self.continues else 0) << 16 | (self.address & 0xFFFF)
        return "%08x%08x%08x%08x%08x" % (head, self.data & 0xFFFFFFFF, self.mask & 0xFFFFFFFF,
                                         self.low & 0xFFFFFFFF, self.high & 0xFFFFFFFF)


def fetch_offset(word):
    # Lines from the start of a read to the fetch of its word `word`
    if word == 0:
        return HEADER_BITS * BIT_LINES
    return (READ_LEAD_BITS + 32 * (word - 1)) * BIT_LINES


def read_window(fetch_low, fetch_high):
    # Completion window of a one-word read whose fetch must fall between two lines
    delay = (READ_LEAD_BITS + 32 + 1) * BIT_LINES - fetch_offset(0)
    return fetch_low + delay, fetch_high + delay


def slot_window(frame, slot):
    # Lines in which a write reaches the slot's load in `frame` and not earlier
    low = chip.slot_boundary(frame - 1, slot) + AFTER_LOAD
    high = chip.slot_boundary(frame, slot) - BEFORE_LOAD
    return low, high


def tracking_window(frame):
    # Lines in which TRK_EN makes `frame` + 1 the first tracked frame
    return chip.FRAME * frame + 32, chip.FRAME * frame + chip.FRAME - 32


class Planner:
    def __init__(self):
        self.ops = []
        self.cursor = None

    def setup_write(self, address, words, comment=""):
        for j, word in enumerate(words):
            self.ops.append(Op(OP_WRITE, address + j, word, continues=j > 0,
                               comment=comment if j == 0 else ""))

    def sync(self):
        self.ops.append(Op(OP_SYNC, comment="line 0 is the epoch sample of epoch 0"))
        self.cursor = 0.0

    def end(self):
        self.ops.append(Op(OP_END, low=int(math.ceil(self.cursor)), comment="end of scenario"))

    def wait_irq(self, timeout, comment=""):
        self.ops.append(Op(OP_WAIT_IRQ, high=int(timeout), comment=comment))

    def transfer(self, kind, address, payload, lows, highs, comment="", not_before=None):
        # Place one transfer as early as its word windows and the bus allow
        if self.cursor is None:
            raise PlanError("timed transfer before sync")
        lead = WRITE_LEAD_BITS if kind == OP_WRITE else READ_LEAD_BITS
        offsets = [(lead + 32 * (j + 1) + 1) * BIT_LINES for j in range(len(payload))]
        delays = [0.0] * len(payload)
        if kind == OP_READ:
            delays = [offset - fetch_offset(j) for j, offset in enumerate(offsets)]
        start = self.cursor
        if not_before is not None:
            start = max(start, not_before)
        for low, offset in zip(lows, offsets):
            start = max(start, low - offset)
        lines = [start + offset for offset in offsets]
        for line, high in zip(lines, highs):
            if line > high - SLACK_LINES:
                raise PlanError("%s at line %.0f misses its window ending at %.0f"
                                % (comment or OP_NAMES[kind], line, high))
        ops = []
        for j, (item, low, high, line) in enumerate(zip(payload, lows, highs, lines)):
            op = Op(kind, address + j, item if kind == OP_WRITE else 0,
                    0 if kind == OP_WRITE else 0xFFFFFFFF,
                    int(math.ceil(low)), int(math.floor(high)), j > 0,
                    comment if j == 0 else "")
            op.line = line
            op.fetch_delay = delays[j]
            ops.append(op)
        self.ops.extend(ops)
        end = start + (lead + 32 * len(payload) + 2) * BIT_LINES
        self.cursor = end + GAP_BITS * BIT_LINES
        return ops

    def write(self, address, words, window, comment="", not_before=None):
        low, high = window
        return self.transfer(OP_WRITE, address, words, [low] * len(words), [high] * len(words),
                             comment, not_before)

    def read(self, address, count, window, comment="", not_before=None):
        low, high = window
        return self.transfer(OP_READ, address, [0] * count, [low] * count, [high] * count,
                             comment, not_before)

    def read_page(self, epoch, first_word, count, address_window, finish_by, comment=""):
        # Read page words whose address phase falls in `address_window`
        data_offsets = [(16 + 32 * (j + 1)) * BIT_LINES for j in range(count)]
        lows = [address_window[0] + offset for offset in data_offsets]
        highs = [min(address_window[1] + offset, finish_by) for offset in data_offsets]
        ops = self.transfer(OP_READ, chip.PAGE_BASE + first_word, [0] * count, lows, highs, comment)
        for op in ops:
            op.page_epoch = epoch
        return ops

    def events(self):
        # List the chip-model events of every write and register read, with
        # the lines over which the bench may place them
        events = []
        for order, op in enumerate(self.ops):
            op.order = order
            if op.line is None:
                timing = (-1, None, None)
            else:
                delay = op.fetch_delay
                timing = (op.line - delay, op.low - delay, op.high - delay)
            if op.kind == OP_WRITE:
                events.append((timing[0], order, "write", op.address, op.data, timing[1], timing[2]))
            elif op.kind == OP_READ and op.page_epoch is None:
                events.append((timing[0], order, "read", op.address, 0, timing[1], timing[2]))
        return events
