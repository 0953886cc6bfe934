# Chip-level model

import math

import channel as ch
import loop

LANES = 2
EPOCH_MIN = 1024
FRAME = ch.FRAME_SAMPLES
SLOT_CYCLES = 292
CORE_CYCLES_PER_LINE = 3

# Slot timing in sample lines, measured from the end of the frame's capture
SLOT_LINES = SLOT_CYCLES / CORE_CYCLES_PER_LINE
FRAME_START_LATENCY = 4

# Margins around a channel's slot, in sample lines
BEFORE_LOAD = 16
AFTER_LOAD = 40
AFTER_STORE = 16

# Register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
EPOCH_LEN = 0x03
EPOCH_NOW = 0x04
EPOCH_INFO = 0x05
L1_IF_RATE = 0x06
L2_IF_RATE = 0x07
LOOP_GAIN = 0x08
W_THRESH = 0x09
CH_CTRL = 0x20
CH_STATUS = 0x40
PAGE_BASE = 0x1000
CONTEXT_BASE = 0x2000

# STATUS bits
PAGE_READY = 1 << 0
CTX_REJECTED = 1 << 4


def context_address(channel, word, half):
    return CONTEXT_BASE + 32 * channel + 2 * word + half


def slot_boundary(frame, slot):
    # Line at which slot `slot` of frame `frame` loads its context
    return FRAME * (frame + 1) + FRAME_START_LATENCY + slot * SLOT_LINES


def slot_end(frame, slot):
    # Line at which the slot's store ends
    return slot_boundary(frame, slot) + SLOT_LINES


def last_load_frame(slot, line):
    # Frame of the latest load of `slot` at or before `line`
    return int(math.floor((line - FRAME - FRAME_START_LATENCY - slot * SLOT_LINES) / FRAME))


def pack_words(samples):
    # Pack sample bytes into one word a band per 8 samples, sample k in bits [4k+3:4k]
    l1_words = []
    l2_words = []
    for first in range(0, len(samples) - 7, 8):
        l1_word = 0
        l2_word = 0
        for k in range(8):
            value = samples[first + k]
            l1_word |= (value >> 4) << (4 * k)
            l2_word |= (value & 0xF) << (4 * k)
        l1_words.append(l1_word)
        l2_words.append(l2_word)
    return l1_words, l2_words


def unpack_words(words):
    return [ch.NIBBLE[(word >> (4 * k)) & 0xF] for word in words for k in range(8)]


def tag_bits(tag):
    # Encode a frame tag as the sample domain holds it
    return int(tag.has_epoch) << 41 | (tag.offset & 0x1FF) << 32 | (tag.number & 0xFFFFFFFF)


class ModelError(Exception):
    pass


class Flip:
    __slots__ = ("epoch", "frame", "slot", "line", "image", "due_mask", "offset", "sequence")


class Statistics:
    def __init__(self):
        self.counts = {}

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def get(self, name):
        return self.counts.get(name, 0)


class Chip:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.channels = 5 * lanes
        if loop.HEADER_WORDS + loop.RECORD_WORDS * self.channels > loop.PAGE_WORDS:
            raise ModelError("records do not fit in a page")
        self.epoch_len = 40920
        self.epoch_period = None
        self.l1_if_rate = 0
        self.l2_if_rate = 0
        self.loop_gain = 0
        self.w_thresh = 0x00302010
        self.capture_en = 0
        self.trk_en = 0
        self.status = 0
        self.control = [ch.Control() for _ in range(self.channels)]
        self.arm_missed = [False] * self.channels
        self.contexts = [[None] * 12 for _ in range(self.channels)]
        self.dump_pending = [False] * self.channels
        self.last_slot = [None] * self.channels
        self.last_dump_frame = [None] * self.channels
        self.first_frame = None
        self.frame_starts = []
        self.pages = [[None] * loop.PAGE_WORDS for _ in range(2)]
        self.active_page = 0
        self.sequence = 0
        self.flips = []
        self.epoch_frames = {}
        self.latches = {}
        self.records = []
        self.slot_log = []
        self.stats = Statistics()

    # Epoch geometry

    def effective_epoch_len(self):
        # The counter reloads EPOCH_LEN at each epoch sample, and the register
        # is frozen while capture runs, so every epoch has the length loaded at
        # the first captured sample.
        if self.epoch_period is not None:
            return self.epoch_period
        return max(self.epoch_len, EPOCH_MIN)

    def tag(self, frame):
        length = self.effective_epoch_len()
        first = FRAME * frame
        last = first + FRAME - 1
        number = last // length
        sample = number * length
        if sample >= first:
            return ch.Tag(True, sample - first, number)
        return ch.Tag(False, 0, number)

    def epoch_frame(self, epoch):
        return (epoch * self.effective_epoch_len()) // FRAME

    # Slot timing checks

    def loads(self, slot, low, high):
        # List the loads of `slot` in tracked frames between two lines
        if self.first_frame is None:
            return []
        first = max(self.first_frame, last_load_frame(slot, low))
        frames = range(first, last_load_frame(slot, high) + 1)
        return [slot_boundary(frame, slot) for frame in frames if low < slot_boundary(frame, slot) < high]

    def check_between_loads(self, index, low, high, what):
        # A write must land 16 lines ahead of the load it reaches and 40 lines after the one it misses
        if low is None:
            return
        if self.loads(index % ch.SLOTS, low - AFTER_LOAD, high + BEFORE_LOAD):
            raise ModelError("%s of channel %d in lines %.0f-%.0f meets one of its loads"
                             % (what, index, low, high))

    def check_clear_of_slots(self, index, low, high, what):
        # Status may change anywhere from a load to the end of the store
        if low is None:
            return
        if self.loads(index % ch.SLOTS, low - SLOT_LINES - AFTER_STORE, high + BEFORE_LOAD):
            raise ModelError("%s of channel %d in lines %.0f-%.0f meets one of its slots"
                             % (what, index, low, high))

    def idle(self, index, low, high, what):
        # Decide IDLE for a window of lines, which must not straddle a change
        if self.control[index].enable:
            return False
        if low is None:
            return not self.dump_pending[index]
        slot = index % ch.SLOTS
        last = self.last_slot[index]
        if self.dump_pending[index]:

            # The next slot dumps and stores, and the channel is busy until then
            if high < slot_end(last[0] + 1, slot) - AFTER_STORE:
                return False
            raise ModelError("%s of channel %d in lines %.0f-%.0f meets its pending dump"
                             % (what, index, low, high))
        if last is None:
            return True
        end = slot_end(last[0], slot)
        if low >= end + AFTER_STORE:
            return True
        if high <= end - AFTER_STORE and last[1] != "held":
            return False
        raise ModelError("%s of channel %d in lines %.0f-%.0f meets the store of frame %d"
                         % (what, index, low, high, last[0]))

    # Host writes

    def thresholds(self):
        return (self.w_thresh & 0xFF, (self.w_thresh >> 8) & 0xFF, (self.w_thresh >> 16) & 0xFF)

    def write(self, address, data, line, low=None, high=None):
        data &= 0xFFFFFFFF
        if address == CTRL:
            if data & 0xC:
                raise ModelError("SMP_RESET and TRK_RESET are not modelled")
            capture = data & 1
            tracking = (data >> 1) & 1
            if (self.capture_en and not capture) or (self.trk_en and not tracking):
                raise ModelError("stopping capture or tracking is not modelled")
            if capture and not self.capture_en:
                self.epoch_period = max(self.epoch_len, EPOCH_MIN)
            if tracking and not self.trk_en:
                if line is None or not capture:
                    raise ModelError("tracking must start after capture")
                self.first_frame = int(line) // FRAME + 1
            self.capture_en = capture
            self.trk_en = tracking
        elif address == STATUS:
            self.status &= ~data
        elif address == EPOCH_LEN:
            if not self.capture_en:
                self.epoch_len = data & 0xFFFFFF
        elif address == L1_IF_RATE:
            self.l1_if_rate = data
        elif address == L2_IF_RATE:
            self.l2_if_rate = data
        elif address == LOOP_GAIN:
            self.loop_gain = data & 0x1F1F
        elif address == W_THRESH:
            self.w_thresh = data & 0xFFFFFF
        elif CH_CTRL <= address < CH_CTRL + self.channels:
            index = address - CH_CTRL
            self.check_between_loads(index, low, high, "CH_CTRL write")
            self.control[index] = ch.Control(bool(data & 1), bool(data & 2), data >> 16)
            self.arm_missed[index] = False
        elif CONTEXT_BASE <= address < CONTEXT_BASE + 32 * self.channels:
            index, rest = divmod(address - CONTEXT_BASE, 32)
            word, half = divmod(rest, 2)
            if word >= 12:
                return
            if word < 10:
                if not self.idle(index, low, high, "lane-owned write"):
                    self.status |= CTX_REJECTED
                    self.stats.add("context writes rejected")
                    return
            elif not self.idle(index, low, high, "word %d write" % word):
                if word == 11 and low is not None:
                    raise ModelError("word 11 of channel %d written while it runs" % index)
                self.check_between_loads(index, low, high, "word %d write" % word)
            old = self.contexts[index][word]
            old = 0 if old is None else old
            if half:
                new = (old & 0xFFFFFFFF) | data << 32
            else:
                new = (old & ~0xFFFFFFFF) | data
            self.contexts[index][word] = new

    def read(self, address, line, low=None, high=None):
        if low is None:
            low, high = line, line
        if address == ID:
            return 0x47540100 | self.lanes
        if address == CTRL:
            return self.capture_en | self.trk_en << 1
        if address == STATUS:
            return self.status
        if address == EPOCH_LEN:
            return self.epoch_len
        if address in (EPOCH_NOW, EPOCH_INFO):
            return self.read_epoch(address, line, low, high)
        if address == L1_IF_RATE:
            return self.l1_if_rate
        if address == L2_IF_RATE:
            return self.l2_if_rate
        if address == LOOP_GAIN:
            return self.loop_gain
        if address == W_THRESH:
            return self.w_thresh
        if CH_CTRL <= address < CH_CTRL + self.channels:
            control = self.control[address - CH_CTRL]
            return int(control.enable) | int(control.arm) << 1 | (control.start_epoch & 0xFFFF) << 16
        if CH_STATUS <= address < CH_STATUS + self.channels:
            index = address - CH_STATUS
            self.check_clear_of_slots(index, low, high, "CH_STATUS read")
            idle = self.idle(index, low, high, "CH_STATUS read")
            return int(idle) | int(self.arm_missed[index]) << 1
        if CONTEXT_BASE <= address < CONTEXT_BASE + 32 * self.channels:
            return self.read_context(address, low, high)
        raise ModelError("read of 0x%04x is not modelled" % address)

    def read_epoch(self, address, line, low, high):
        # The registers change when the scheduler starts a frame
        if line is not None and self.loads(0, low - BEFORE_LOAD, high + BEFORE_LOAD):
            raise ModelError("epoch register read in lines %.0f-%.0f meets a frame start" % (low, high))
        started = [frame for frame, start in self.frame_starts if line is not None and start <= line]
        if not started:
            return 0
        tag = self.tag(max(started))
        if address == EPOCH_NOW:
            return tag.number
        return (tag.number * self.effective_epoch_len()) % FRAME

    def read_context(self, address, low, high):
        # Read an idle channel's context after the last loop update has landed
        index, rest = divmod(address - CONTEXT_BASE, 32)
        word, half = divmod(rest, 2)
        if word >= 12:
            return 0
        if not self.idle(index, low, high, "context read"):
            raise ModelError("context read of channel %d while it runs" % index)
        dumped = self.last_dump_frame[index]
        if dumped is not None and low < slot_boundary(dumped + 1, index % ch.SLOTS):
            raise ModelError("context read of channel %d before its last loop update has landed" % index)
        value = self.contexts[index][word]
        if value is None:
            raise ModelError("context word %d of channel %d was never written" % (word, index))
        return (value >> (32 * half)) & 0xFFFFFFFF

    # Tracking engine

    def run(self, events, samples, last_frame):
        # Apply timed host events and process frames up to `last_frame`
        self.samples = samples
        events = sorted(events, key=lambda event: (event[0], event[1]))
        position = 0
        results = {}

        def apply_until(limit):
            nonlocal position
            while position < len(events) and events[position][0] < limit:
                line, order, kind, address, data, low, high = events[position]
                timed = None if line < 0 else line
                if kind == "write":
                    self.write(address, data, timed, low, high)
                else:
                    results[order] = self.read(address, timed, low, high)
                position += 1

        # Apply events until tracking starts
        while position < len(events) and self.first_frame is None:
            apply_until(events[position][0] + 0.5)

        # Process frames
        if self.first_frame is not None:
            for frame in range(self.first_frame, last_frame + 1):
                self.process_frame(frame, apply_until)
        apply_until(float("inf"))
        return results

    def process_frame(self, frame, apply_until):
        tag = self.tag(frame)
        self.frame_starts.append((frame, slot_boundary(frame, 0)))
        if tag.has_epoch:
            self.epoch_frames[tag.number] = {"frame": frame, "offset": tag.offset,
                                             "due": set(), "remaining": set(), "written": set()}
        for slot in range(ch.SLOTS):
            apply_until(slot_boundary(frame, slot))
            for lane in range(self.lanes):
                self.process_channel(5 * lane + slot, slot, frame, tag)
            self.check_flip(frame, slot)

    def process_channel(self, index, slot, frame, tag):
        words = self.contexts[index]
        if any(word is None for word in words):
            if self.control[index].enable:
                raise ModelError("channel %d enabled with an unwritten context" % index)
            return
        state = ch.words_to_state(words[:10])
        rates = ch.words_to_rates(words[10], words[11])
        control = self.control[index]
        result = ch.run_slot(state, rates, self.frame_samples(frame), tag,
                             control, self.thresholds(), slot)
        self.slot_log.append((frame, slot, index, result))

        # Count what the slot exercised
        stats = self.stats
        if result.missed and not self.arm_missed[index]:
            self.arm_missed[index] = True
            stats.add("arms missed")
        if result.started_now:
            stats.add("armed starts")
            if tag.offset & 1:
                stats.add("armed starts at odd offsets")
        stats.add("window closes", result.closes)
        stats.add("L1 saturations", result.saturations[0])
        stats.add("L2 saturations", result.saturations[1])
        stats.add("saturations at the upper limit", result.limits[0])
        stats.add("saturations at the lower limit", result.limits[1])
        if result.pending_out:
            stats.add("dumps left pending")

        # Keep what decides IDLE
        if result.ran or result.records:
            self.last_slot[index] = (frame, "ran")
        elif result.held:
            self.last_slot[index] = (frame, "held")
        self.dump_pending[index] = bool(result.pending_out)

        # Write back the lane-owned words
        if result.ran or result.records:
            self.contexts[index][:10] = ch.state_to_words(state)

        if result.due:
            epoch = self.epoch_frames[tag.number]
            epoch["due"].add(index)
            epoch["remaining"].add(index)

        for kind, header, record_words in result.records:
            epoch_low = header & 0xFFFF
            if kind == "latch":
                self.latches[index] = (header, record_words)
                stats.add("latches")
                continue
            self.last_dump_frame[index] = frame
            self.finish_dump(index, header, record_words, epoch_low, frame)

    def finish_dump(self, index, header, dump_words, epoch_low, frame):
        stats = self.stats
        stats.add("dumps")
        disabled = (header >> 30) & 1
        if disabled:
            stats.add("disabled dumps")
        epoch = None
        for number, info in self.epoch_frames.items():
            if (number & 0xFFFF) == epoch_low and index in info["remaining"]:
                epoch = number
        if epoch is None or index not in self.latches:
            raise ModelError("dump of channel %d without a due latch" % index)
        latch_header, latch_words = self.latches.pop(index)

        # Close the loops, and write word 11 for a valid dump only
        carrier_gain = self.loop_gain & 0x1F
        code_gain = (self.loop_gain >> 8) & 0x1F
        result = loop.loop_update(dump_words, self.l1_if_rate, self.l2_if_rate, carrier_gain, code_gain)
        if result.clamped:
            stats.add("code rates clamped")
        if not disabled:
            spare = self.contexts[index][11] & (1 << 63)
            self.contexts[index][11] = spare | result.code_rate << 32 | result.carrier_rate

        # Write the page record
        words = loop.page_record(latch_header, latch_words, header, dump_words, result)
        base = loop.record_base(index)
        self.pages[self.active_page][base:base + loop.RECORD_WORDS] = words
        info = self.epoch_frames[epoch]
        info["remaining"].discard(index)
        info["written"].add(index)
        self.records.append((epoch, index, frame, words, dump_words, latch_words))

    def check_flip(self, frame, slot):
        for number in sorted(self.epoch_frames):
            info = self.epoch_frames[number]
            if info.get("flipped"):
                continue
            frame_done = frame > info["frame"] or slot == ch.SLOTS - 1
            if not frame_done or info["remaining"]:
                continue
            mask = 0
            for index in info["due"]:
                mask |= 1 << index
            header = loop.page_header(number, self.sequence, len(info["written"]), mask, info["offset"])
            page = self.pages[self.active_page]
            page[:loop.HEADER_WORDS] = header
            flip = Flip()
            flip.epoch = number
            flip.frame = frame
            flip.slot = slot
            flip.line = slot_end(frame, slot)
            flip.image = list(page)
            flip.due_mask = mask
            flip.offset = info["offset"]
            flip.sequence = self.sequence
            self.flips.append(flip)
            self.status |= PAGE_READY
            self.active_page ^= 1
            self.sequence = (self.sequence + 1) & 0xFF
            info["flipped"] = True
            self.stats.add("page flips")

    def frame_samples(self, frame):
        # Read the frame's 64 words of each buffer
        first = FRAME * frame
        data = self.samples[first:first + FRAME]
        if len(data) < FRAME:
            raise ModelError("frame %d is past the end of the samples" % frame)
        l1_words, l2_words = pack_words(data)
        return unpack_words(l1_words), unpack_words(l2_words)
