# Chip-level test scenarios

import random

import channel as ch
import chip
import host
import loop
import pcode
import synth

FRAME = chip.FRAME
LINE_MARGIN_FRAMES = 2

# Samples from a latch to the end of the pair that closes its window, at most
DUMP_REACH = 84

# Workload epoch length for each lane count, long enough for the aiding of
# every channel and two records of each page
WORKLOAD_EPOCH = {2: 3834, 3: 4858, 4: 5882}


class ScenarioError(Exception):
    pass


class Scenario:
    def __init__(self, name, title, epoch_register, seed, lanes):
        self.name = name
        self.title = title
        self.epoch_register = epoch_register
        self.epoch_len = max(epoch_register, chip.EPOCH_MIN)
        self.seed = seed
        self.lanes = lanes
        self.channels = 5 * lanes
        self.rng = random.Random(seed)
        self.plan = host.Planner()
        self.signals = []
        self.contexts = {}
        self.checks = []
        self.notes = []
        self.chip = None
        self.samples = None
        self.lines = 0

    # Geometry

    def epoch_frame(self, epoch):
        return (epoch * self.epoch_len) // FRAME

    # Setup

    def setup(self, registers, controls, capture=True):
        plan = self.plan
        plan.setup_write(chip.EPOCH_LEN, [self.epoch_register], "EPOCH_LEN")
        for address, value, name in registers:
            plan.setup_write(address, [value], name)
        for index in range(self.channels):
            plan.setup_write(chip.context_address(index, 0, 0), halves(self.contexts[index]),
                             "context of channel %d" % index)
        for index, value in sorted(controls.items()):
            plan.setup_write(chip.CH_CTRL + index, [value], "CH_CTRL of channel %d" % index)
        if capture:
            plan.setup_write(chip.CTRL, [1], "CAPTURE_EN")
        plan.sync()

    def fill_idle(self, weight_mode=None):
        # Give every channel without a context one that tracks noise
        for index in range(self.channels):
            if index not in self.contexts:
                idle_channel(self, index, index % 2 if weight_mode is None else weight_mode)

    def start_tracking(self, frame):
        self.plan.write(chip.CTRL, [3], host.tracking_window(frame),
                        "TRK_EN, first tracked frame %d" % (frame + 1))

    # Timed writes

    def write_for_slot(self, index, address, words, comment, frame=None, window=None, not_before=None):
        # Land a write between two loads of the channel's slot
        slot = index % ch.SLOTS
        if window is not None:
            return self.plan.write(address, words, window, comment)
        if frame is not None:
            return self.plan.write(address, words, host.slot_window(frame, slot), comment)
        frame = max(1, int(max(self.plan.cursor, not_before or 0) // FRAME))
        while True:
            low, high = host.slot_window(frame, slot)
            if not_before is not None:
                low = max(low, not_before)
            try:
                return self.plan.write(address, words, (low, high), comment)
            except host.PlanError:
                frame += 1

    def first_slot_frame(self, index):
        # First frame whose load of the channel a one-word write started now can reach
        slot = index % ch.SLOTS
        lands = self.plan.cursor + (host.WRITE_LEAD_BITS + 32 + 1) * host.BIT_LINES
        frame = max(1, int(lands // FRAME) - 1)
        while host.slot_window(frame, slot)[1] - host.SLACK_LINES < lands:
            frame += 1
        return frame

    def aiding(self, index, rates, comment, not_before=None):
        word10 = ch.rates_to_words(rates)[0]
        return self.write_for_slot(index, chip.context_address(index, 10, 0),
                                   [word10 & 0xFFFFFFFF, word10 >> 32], comment, not_before=not_before)

    # Channel status reads

    def read_status(self, index, comment, frame=None):
        # Read CH_STATUS with its fetch between the end of a slot of the channel and its next load
        slot = index % ch.SLOTS
        frame = max(1, int(self.plan.cursor // FRAME) - 1) if frame is None else frame
        while True:
            low = chip.slot_end(frame, slot) + chip.AFTER_STORE
            high = chip.slot_boundary(frame + 1, slot) - chip.BEFORE_LOAD
            try:
                return self.plan.read(chip.CH_STATUS + index, 1, host.read_window(low, high), comment)[0]
            except host.PlanError:
                frame += 1

    # Page reads

    def page_windows(self, epoch, flip_frames=2):
        # A page flips by the end of the frame after its epoch frame, or of
        # the epoch frame itself when no dump can be left pending
        first = self.epoch_frame(epoch)
        second = self.epoch_frame(epoch + 1)
        third = self.epoch_frame(epoch + 2)
        ready = FRAME * (first + 1 + flip_frames) + 16
        header_by = FRAME * (second + 1) - 16
        start_by = FRAME * (second + 1) + 470 - 16
        finish_by = FRAME * (third + 1) - 16
        return ready, header_by, start_by, finish_by

    def read_page(self, epoch, records, flip_frames=None):
        # Read the header, clear PAGE_READY, then the listed record words
        if flip_frames is None:
            flip_frames = 1 if (epoch * self.epoch_len) % FRAME + DUMP_REACH <= FRAME else 2
        ready, header_by, start_by, finish_by = self.page_windows(epoch, flip_frames)
        plan = self.plan
        plan.wait_irq(header_by, "page of epoch %d" % epoch)
        plan.read_page(epoch, 0, 5, (ready, header_by), finish_by, "header of epoch %d" % epoch)
        plan.write(chip.STATUS, [chip.PAGE_READY], (ready, start_by), "clear PAGE_READY")
        for index, first, count in records:
            plan.read_page(epoch, loop.record_base(index) + first, count, (ready, start_by), finish_by,
                           "epoch %d record of channel %d words %d-%d" % (epoch, index, first, first + count - 1))

    def finish(self):
        self.plan.read(chip.STATUS, 1, (self.plan.cursor, host.NO_LIMIT), "final STATUS")[0].mask = 0xFE
        self.plan.end()

    # Model run

    def run(self):
        end_line = int(self.plan.cursor) + 1
        self.lines = (end_line // FRAME + LINE_MARGIN_FRAMES) * FRAME
        self.samples = synth.synthesize(self.signals, self.lines, self.seed)
        model = chip.Chip(self.lanes)
        results = model.run(self.plan.events(), self.samples, self.lines // FRAME - 1)
        self.chip = model

        # Fill in the expected read data
        flips = {flip.epoch: flip for flip in model.flips}
        for op in self.plan.ops:
            if op.kind != host.OP_READ:
                continue
            if op.page_epoch is None:
                op.data = results[op.order]
                continue
            flip = flips.get(op.page_epoch)
            if flip is None:
                raise ScenarioError("%s: epoch %d never flipped" % (self.name, op.page_epoch))
            word = op.address - chip.PAGE_BASE
            value = flip.image[word]
            if value is None:
                raise ScenarioError("%s: page word %d of epoch %d was never written" % (self.name, word, op.page_epoch))
            op.data = value
            following = flips.get(op.page_epoch + 1)
            address_line = op.line - (16 + 32) * host.BIT_LINES
            if not op.continues:
                if address_line < flip.line + 8:
                    raise ScenarioError("%s: read of epoch %d starts before its flip" % (self.name, op.page_epoch))
                if following is not None and address_line > following.line - 8:
                    raise ScenarioError("%s: read of epoch %d starts after the next flip" % (self.name, op.page_epoch))

        # Check that the scenario exercised what it is for
        for description, check in self.checks:
            if not check(self):
                raise ScenarioError("%s: %s did not happen" % (self.name, description))

    def expect(self, description, check):
        self.checks.append((description, check))

    def flip(self, epoch):
        for flip in self.chip.flips:
            if flip.epoch == epoch:
                return flip
        return None

    def record_word(self, epoch, index, word):
        return self.flip(epoch).image[loop.record_base(index) + word]

    def latched_on(self, signal, epoch, index):
        # Compare the latched L1 phases with the signal at the epoch sample
        line = epoch * self.epoch_len
        position = signal.code_origin[0] + (line + 2) * signal.code_rate[0]
        return (self.record_word(epoch, index, 1) == signal.phase(0, line)
                and self.record_word(epoch, index, 3) == position & 0xFFFFFFFF)


def halves(words):
    values = []
    for word in words:
        values += [word & 0xFFFFFFFF, word >> 32]
    return values


def random_chip(rng):
    return rng.randrange(10 ** 9, 6 * 10 ** 12)


def default_registers(l1_if=None, l2_if=None, gains=(2, 2), thresholds=0x00302010):
    l1_if = synth.rate_units(synth.L1_IF_HZ) if l1_if is None else l1_if
    l2_if = synth.rate_units(synth.L2_IF_HZ) if l2_if is None else l2_if
    return [(chip.L1_IF_RATE, l1_if, "L1_IF_RATE"),
            (chip.L2_IF_RATE, l2_if, "L2_IF_RATE"),
            (chip.LOOP_GAIN, gains[0] | gains[1] << 8, "LOOP_GAIN"),
            (chip.W_THRESH, thresholds, "W_THRESH")]


def enable_word(enable=True, arm=False, start_epoch=0):
    return int(enable) | int(arm) << 1 | (start_epoch & 0xFFFF) << 16


def idle_channel(scenario, index, weight_mode=0, doppler=None):
    rng = scenario.rng
    doppler = rng.uniform(-4000, 4000) if doppler is None else doppler
    prn = rng.randrange(1, 38)
    scenario.contexts[index] = synth.idle_context(prn, random_chip(rng), doppler, weight_mode,
                                                  rng.getrandbits(30))


def epoch_end_channel(scenario, index, x1_chip, x2_chip):
    # Give a noise-tracking channel generators at chosen chips of their X1 and X2 epochs
    idle_channel(scenario, index)
    words = scenario.contexts[index]
    state = ch.words_to_state(words[:10])
    for band in (0, 1):
        x1a, x1b, a, lag1 = pcode.x1_at(x1_chip + band)
        x2a, x2b, c, lag2, h = pcode.x2_at(x2_chip + band)
        state.generator[band] = (x1a, x1b, x2a, x2b, a, lag1, c, lag2, h)
    scenario.contexts[index] = ch.state_to_words(state) + words[10:]


def new_signal(scenario, prn, doppler, amplitude=0.7, **options):
    rng = scenario.rng
    signal = synth.Signal(prn, doppler, random_chip(rng), amplitude, seed=rng.getrandbits(30),
                          phases=(rng.random(), rng.random()), **options)
    scenario.signals.append(signal)
    return signal


def workload(lanes=chip.LANES):
    # Every channel tracks, loops closed, aiding each epoch, pages read
    scenario = Scenario("workload", "all channels tracking with loops, aiding and page reads",
                        WORKLOAD_EPOCH[lanes], 101, lanes)
    rng = scenario.rng
    channels = scenario.channels
    satellites = {0: (5, 1200.0, 0.8, 0), 6: (12, -2300.0, 0.6, 1), 3: (30, -700.0, 0.5, 1),
                  9: (23, 3100.0, 0.7, 0)}
    truth = {}
    for index, (prn, doppler, amplitude, mode) in satellites.items():
        signal = new_signal(scenario, prn, doppler, amplitude)
        scenario.contexts[index] = signal.context(FRAME, mode, carrier_error=(3 << 26, 5 << 26))
        truth[index] = signal
    scenario.fill_idle()

    # Drive two channels' code rates to the top of their range
    top_channels = (4, 8)
    for index in top_channels:
        top = ch.words_to_rates(*scenario.contexts[index][10:12])
        top.code = [(1 << 31) - 1, (1 << 31) - 1]
        scenario.contexts[index][10:12] = ch.rates_to_words(top)

    scenario.setup(default_registers(gains=(3, 3)), {index: enable_word() for index in range(channels)})
    scenario.start_tracking(0)

    # Aid every channel early in each epoch, then read two records of the last page
    rates = {index: ch.words_to_rates(*scenario.contexts[index][10:12]) for index in range(channels)}
    order = sorted(satellites) + [index for index in range(channels) if index not in satellites]
    epochs = range(1, 4)
    aiding_lines = []

    def read_page(epoch):
        picks = [order[(2 * (epoch - 1) + j) % len(order)] for j in range(2)]
        scenario.read_page(epoch, [(index, 0, 12) for index in picks])

    for epoch in epochs:
        first_op = len(scenario.plan.ops)
        for index in range(channels):
            current = rates[index]
            if index in truth:
                signal = truth[index]
                carrier = signal.carrier_rate[0] + rng.randrange(-40, 41)
                code = signal.code_rate[0] + rng.randrange(-2, 3)
            else:
                carrier = (current.carrier[0] + rng.randrange(-3000, 3001)) & 0xFFFFFFFF
                code = current.code[0] if index in top_channels else current.code[0] + rng.randrange(-50, 51)
            current.carrier[0] = carrier
            current.code[0] = code
            scenario.aiding(index, current, "aiding of channel %d in epoch %d" % (index, epoch - 1),
                            not_before=(epoch - 1) * scenario.epoch_len)
        aiding_lines.append([op.line for op in scenario.plan.ops[first_op:]])
        if epoch > 1:
            read_page(epoch - 1)
    read_page(epochs[-1])
    scenario.finish()

    everyone = (1 << channels) - 1
    scenario.expect("the aiding of every channel within its epoch",
                    lambda s: all((e - 1) * s.epoch_len <= min(lines) and max(lines) < e * s.epoch_len
                                  for e, lines in zip(epochs, aiding_lines)))
    scenario.expect("a page with every channel due",
                    lambda s: all(s.flip(e).due_mask == everyone for e in epochs))
    scenario.expect("a dump left pending across frames", lambda s: s.chip.stats.get("dumps left pending") > 0)
    scenario.expect("a clamped code rate", lambda s: s.chip.stats.get("code rates clamped") > 0)
    return scenario


def arming(lanes=chip.LANES):
    # Channels armed at future epochs, two at odd offsets, one missed
    scenario = Scenario("arming", "start at an epoch with capture running", 1789, 202, lanes)
    plan = {5: (27, 300.0, 1), 0: (7, 900.0, 2), 2: (2, 2500.0, None), 3: (2, 2500.0, 2),
            7: (19, -1500.0, 3)}
    signals = {}
    for index, (prn, doppler, start) in plan.items():
        if prn not in signals:
            signals[prn] = new_signal(scenario, prn, doppler)
        if start is None:
            line = FRAME
        else:
            line = start * scenario.epoch_len
            line -= line & 1
        scenario.contexts[index] = signals[prn].context(line, index % 2)
    scenario.fill_idle(0)

    missed = 9
    controls = {0: enable_word(True, True, 2), 7: enable_word(True, True, 3), 2: enable_word(),
                5: enable_word(True, True, 1), missed: enable_word(True, True, 0)}

    # Arm channels for far epochs that differ from the run's epochs in one high bit
    far = {1: 0x0081, 6: 0x0082, 4: 0x4003, 8: 0x0402}
    for index, start in far.items():
        controls[index] = enable_word(True, True, start)
    scenario.setup(default_registers(), controls)
    scenario.start_tracking(0)

    # Check the missed arm and a held channel
    scenario.read_status(missed, "CH_STATUS of channel %d, arm missed" % missed, frame=1)
    scenario.read_status(0, "CH_STATUS of channel 0, held")

    # Arm channel 3 while tracking runs
    scenario.write_for_slot(3, chip.CH_CTRL + 3, [enable_word(True, True, 2)],
                            "arm channel 3 for epoch 2", frame=scenario.epoch_frame(2) - 2)

    first_due = {}
    epochs = range(1, 4)
    for epoch in epochs:
        records = []
        for index in sorted(plan):
            start = plan[index][2]
            if start is not None and epoch < start:
                continue
            if index not in first_due:
                first_due[index] = epoch
                records.append((index, 0, 7))
            elif epoch == epochs[-1]:
                records.append((index, 0, 1))
        scenario.read_page(epoch, records)
    far_status = [scenario.read_status(index, "CH_STATUS of channel %d, held for epoch %d" % (index, far[index]))
                  for index in (1, 6)]
    scenario.finish()

    scenario.expect("far arms held and not missed", lambda s: [op.data for op in far_status] == [0, 0])
    scenario.expect("armed channels latched at their start epochs",
                    lambda s: all(s.latched_on(signals[plan[index][0]], plan[index][2], index)
                                  for index in (0, 3, 5, 7)))
    scenario.expect("a missed arm", lambda s: s.chip.stats.get("arms missed") == 1)
    scenario.expect("starts at odd offsets", lambda s: s.chip.stats.get("armed starts at odd offsets") == 2)
    scenario.expect("four armed starts", lambda s: s.chip.stats.get("armed starts") == 4)
    scenario.expect("due masks that follow the start epochs",
                    lambda s: [s.flip(e).due_mask for e in epochs] == [0x24, 0x2D, 0xAD])
    return scenario


def saturation(lanes=chip.LANES):
    # Soft weights with a full-scale interferer drive preloaded integrators to their limits
    scenario = Scenario("saturation", "soft weights, full-scale interferer, integrator overflow", 1300, 303, lanes)
    interferer = new_signal(scenario, 14, -900.0, 40.0, l2_sign=-1)
    words = interferer.context(FRAME, 1)

    # Start the prompt I integrators 1,500 short of the limits they run into
    state = ch.words_to_state(words[:10])
    state.integrators[ch.L1_PROMPT_I] = ch.INTEGRATOR_MAX - 1500
    state.integrators[ch.L2_PROMPT_I] = ch.INTEGRATOR_MIN + 1500
    scenario.contexts[0] = ch.state_to_words(state) + words[10:]
    scenario.contexts[5] = interferer.context(FRAME, 0)
    idle_channel(scenario, 7, weight_mode=1)
    scenario.fill_idle(0)

    scenario.setup(default_registers(), {0: enable_word(), 5: enable_word(), 7: enable_word()})
    scenario.start_tracking(0)
    scenario.read_page(1, [(0, 0, 12), (5, 0, 1), (7, 0, 1)])
    scenario.read_page(2, [(0, 0, 1), (0, 9, 2), (5, 0, 1)])
    scenario.finish()

    def flags(s, epoch, index):
        return (s.record_word(epoch, index, 0) >> 28) & 3

    scenario.expect("both overflow flags in soft mode", lambda s: flags(s, 1, 0) == 3)
    scenario.expect("flags cleared by the dump", lambda s: flags(s, 2, 0) == 0)
    scenario.expect("no overflow in sign mode", lambda s: flags(s, 1, 5) == 0 and flags(s, 2, 5) == 0)
    scenario.expect("prompt I integrators held at both limits",
                    lambda s: s.record_word(1, 0, 10) >> 16 == 0x7FFF and s.record_word(1, 0, 9) >> 16 == 0x8000)
    scenario.expect("saturation at both limits",
                    lambda s: s.chip.stats.get("saturations at the upper limit") > 0
                    and s.chip.stats.get("saturations at the lower limit") > 0)
    return scenario


def late_tracking(lanes=chip.LANES):
    # Capture runs for ten frames before tracking starts
    scenario = Scenario("late_tracking", "capture before tracking, latch at the tmark sample", 1300, 404, lanes)
    first_frame = 11
    tracked = {}
    for index, prn, doppler in ((0, 9, 1700.0), (6, 17, -3300.0)):
        tracked[index] = new_signal(scenario, prn, doppler)
        scenario.contexts[index] = tracked[index].context(first_frame * FRAME, index % 2)
    scenario.fill_idle(0)

    enabled = (0, 1, 6, 7, 9)
    scenario.setup(default_registers(), {index: enable_word() for index in enabled})
    scenario.start_tracking(first_frame - 1)

    # Read the epoch registers between two frame starts
    epochs = range(5, 8)
    frame = scenario.epoch_frame(epochs[0]) + 1
    scenario.plan.read(chip.EPOCH_NOW, 2, (FRAME * frame + 128, FRAME * frame + 440), "EPOCH_NOW and EPOCH_INFO")
    for epoch in epochs:
        records = [(0, 0, 7)]
        if epoch == epochs[0]:
            records.append((6, 0, 7))
        else:
            records.append((enabled[epoch - epochs[0] + 2], 0, 1))
        scenario.read_page(epoch, records)
    scenario.finish()

    scenario.expect("epoch %d as the first page" % epochs[0], lambda s: s.chip.flips[0].epoch == epochs[0])
    scenario.expect("L1 phases latched at the tmark line",
                    lambda s: all(s.latched_on(tracked[0], e, 0) for e in epochs)
                    and s.latched_on(tracked[6], epochs[0], 6))
    scenario.expect("latches at non-zero offsets", lambda s: all(s.flip(e).offset != 0 for e in epochs))
    return scenario


def enable_disable(lanes=chip.LANES):
    # Enables and disables around the epoch sample
    scenario = Scenario("enable_disable", "enable and disable around the epoch sample", 1791, 505, lanes)
    for index, prn, doppler in ((0, 3, 600.0), (6, 11, -2100.0), (7, 24, 3500.0), (1, 31, -400.0),
                                (8, 16, 1900.0)):
        signal = new_signal(scenario, prn, doppler)
        line = {1: 8 * FRAME, 8: 7 * FRAME}.get(index, FRAME)
        scenario.contexts[index] = signal.context(line, index % 2)
    scenario.fill_idle(0)

    scenario.setup(default_registers(), {0: enable_word(), 6: enable_word(), 7: enable_word()})
    scenario.start_tracking(0)
    scenario.read_page(1, [(0, 0, 1), (6, 0, 1), (7, 0, 1)])

    # Enable channel 8 in the epoch frame before its slot, channel 1 after its slot
    frame = scenario.epoch_frame(2)
    low = chip.slot_boundary(frame, 1) + host.AFTER_LOAD
    scenario.write_for_slot(8, chip.CH_CTRL + 8, [enable_word()], "enable channel 8 before its slot",
                            window=(low, chip.slot_boundary(frame, 3) - host.BEFORE_LOAD))
    scenario.write_for_slot(1, chip.CH_CTRL + 1, [enable_word()], "enable channel 1 after its slot",
                            frame=frame + 1)

    # Disable channel 6 after its latch and channel 7 after its dump
    scenario.write_for_slot(6, chip.CH_CTRL + 6, [0], "disable channel 6 after its latch", frame=frame + 1)
    scenario.write_for_slot(7, chip.CH_CTRL + 7, [0], "disable channel 7 after its dump", frame=frame + 2)

    # Write a lane-owned word of a running channel
    scenario.plan.write(chip.context_address(0, 0, 0), [0x12345678], (FRAME * (frame + 2), FRAME * (frame + 3)),
                        "rejected write to channel 0")

    scenario.read_page(2, [(0, 0, 1), (6, 0, 12), (8, 0, 1), (7, 0, 1)])

    # Read word 11 of channel 6, which its disabled dump must leave alone
    word11 = scenario.plan.read(chip.context_address(6, 11, 0), 2,
                                (chip.slot_boundary(frame + 2, 1) + 130, host.NO_LIMIT - 1),
                                "word 11 of channel 6")
    scenario.read_page(3, [(0, 0, 1), (1, 0, 7), (8, 0, 1)])
    scenario.finish()

    scenario.expect("one disabled dump", lambda s: s.chip.stats.get("disabled dumps") == 1)
    scenario.expect("a rejected context write", lambda s: s.chip.stats.get("context writes rejected") == 1)
    scenario.expect("due masks around the enables and disables",
                    lambda s: [s.flip(e).due_mask for e in range(1, 4)] == [0xC1, 0x1C1, 0x103])
    scenario.expect("the disabled record marked and not valid",
                    lambda s: (s.record_word(2, 6, 0) >> 30) == 1)
    scenario.expect("word 11 of channel 6 from its last valid record",
                    lambda s: [word.data for word in word11] == [s.record_word(1, 6, 7), s.record_word(1, 6, 8)]
                    and word11[0].data != s.record_word(2, 6, 7))
    return scenario


def epoch_minimum(lanes=chip.LANES):
    # EPOCH_LEN below 1024 counts epochs of 1024 samples
    scenario = Scenario("epoch_minimum", "EPOCH_LEN of 700 acts as 1024", 700, 606, lanes)
    signal = new_signal(scenario, 21, -2600.0)
    scenario.contexts[4] = signal.context(FRAME, 0)
    scenario.fill_idle(0)
    scenario.setup(default_registers(), {4: enable_word(), 9: enable_word()})
    scenario.start_tracking(0)
    epochs = range(1, 4)
    for epoch in epochs:
        scenario.read_page(epoch, [(4, 0, 2), (9, 0, 1)], flip_frames=1)
    scenario.finish()

    scenario.expect("pages every 1024 samples",
                    lambda s: [(f.epoch, f.frame) for f in s.chip.flips][:3] == [(1, 2), (2, 4), (3, 6)])
    return scenario


def reload(lanes=chip.LANES):
    # Reload a channel's lane-owned state as soon as its disabled dump has stored
    scenario = Scenario("reload", "host reload of a channel right after its slot", 2538, 707, lanes)
    old_signal = new_signal(scenario, 8, 1400.0)
    new = new_signal(scenario, 26, -2900.0)
    target = 2
    neighbour = 7
    slot = target % ch.SLOTS
    scenario.contexts[target] = old_signal.context(FRAME, 1)
    scenario.contexts[neighbour] = new.context(FRAME, 0)

    # Start two channels a lane shortly before the X1B and X2B holds, and two before the epoch ends
    hold_start = (pcode.X1B_CYCLES * pcode.X1B.cycle, pcode.X2B_CYCLES * pcode.X2B.cycle)
    before_end = {0: (120, 136), 5: (100, 150), 1: (128, 90), 6: (110, 140)}
    for index, (x1_lead, x2_lead) in before_end.items():
        if index in (0, 5):
            epoch_end_channel(scenario, index, hold_start[0] - x1_lead, hold_start[1] - x2_lead)
        else:
            epoch_end_channel(scenario, index, pcode.X1_EPOCH - x1_lead, pcode.X2_EPOCH - x2_lead)
    scenario.fill_idle(0)
    controls = {index: enable_word() for index in [target, neighbour] + sorted(before_end)}
    scenario.setup(default_registers(), controls)
    scenario.start_tracking(0)
    plan = scenario.plan

    # Stop them after frames 1 and 2, about 256 chips
    for index in sorted(before_end):
        scenario.write_for_slot(index, chip.CH_CTRL + index, [0], "disable channel %d after two frames" % index,
                                frame=3)

    # Disable the channel after its latch, with its dump still pending
    frame = scenario.epoch_frame(1)
    scenario.write_for_slot(target, chip.CH_CTRL + target, [0], "disable channel %d after its latch" % target,
                            frame=frame + 1)
    busy = scenario.read_status(target, "CH_STATUS of channel %d, dump pending" % target, frame=frame)
    plan.write(chip.context_address(target, 0, 0), [0x5A5A5A5A],
               (plan.cursor, chip.slot_boundary(frame + 1, slot) - chip.BEFORE_LOAD),
               "rejected write to channel %d" % target)

    # Wait for IDLE after the disabled dump, then write the new state at once
    idle = scenario.read_status(target, "CH_STATUS of channel %d, idle" % target, frame=frame + 1)
    store_end = chip.slot_end(frame + 1, slot)
    words = plan.write(chip.context_address(target, 0, 0), [0] * 24,
                       (store_end + chip.AFTER_STORE, host.NO_LIMIT - 1),
                       "new context of channel %d" % target)
    start = scenario.first_slot_frame(target)
    scenario.write_for_slot(target, chip.CH_CTRL + target, [enable_word()],
                            "enable channel %d from frame %d" % (target, start), frame=start)
    for op, value in zip(words, halves(new.context(FRAME * start, 1))):
        op.data = value
    scenario.notes.append("first new word lands %.0f lines after the store" % (words[0].line - store_end))

    scenario.read_page(1, [(neighbour, 0, 1), (target, 0, 12)])
    scenario.read_page(2, [(target, 0, 12), (neighbour, 0, 7)])

    # Read both generators of the channels that crossed their holds and epoch ends, ahead of
    # the epoch 4 records that would overwrite the page of the last read
    for index in sorted(before_end):
        plan.read(chip.context_address(index, 2, 0), 5, (plan.cursor, host.NO_LIMIT - 1),
                  "generators of channel %d after two frames" % index)
    scenario.finish()

    scenario.expect("the reload before epoch 2", lambda s: s.epoch_frame(2) >= start)
    scenario.expect("IDLE low with the dump pending, then high",
                    lambda s: (busy.data, idle.data) == (0, 1))
    scenario.expect("a write rejected while the dump is pending",
                    lambda s: s.chip.stats.get("context writes rejected") == 1)
    scenario.expect("the disabled record of epoch 1",
                    lambda s: s.record_word(1, target, 0) >> 30 == 1 and s.chip.stats.get("disabled dumps") == 1)

    def generator(s, index, band):
        return ch.words_to_state(s.chip.contexts[index][:10]).generator[band]

    def held(state):
        x1a, x1b, x2a, x2b, a, lag1, c, lag2, h = state
        return (x1b == pcode.X1B_LAST and a - lag1 == pcode.X1B_CYCLES and a == pcode.X1A_CYCLES - 1
                and x2b == pcode.X2B_LAST and c - lag2 == pcode.X2B_CYCLES and c == pcode.X2A_CYCLES - 1)

    def restarted(state):
        return state[4] == 0 and state[6] == 0 and state[8] == 0

    scenario.expect("X1B and X2B held at the end of their last cycles",
                    lambda s: all(held(generator(s, index, band)) for index in (0, 5) for band in (0, 1)))
    scenario.expect("the last read before the epoch 4 records", lambda s: s.plan.cursor < 4 * s.epoch_len)
    scenario.expect("X1 and X2 epochs ended",
                    lambda s: all(restarted(generator(s, index, band)) for index in (1, 6) for band in (0, 1)))
    scenario.expect("the record of epoch 2 from the new state",
                    lambda s: s.record_word(2, target, 0) >> 31 == 1
                    and (s.record_word(2, target, 0) >> 16) & 0x3F == new.prn
                    and s.latched_on(new, 2, target) and s.latched_on(new, 2, neighbour))
    return scenario


SCENARIOS = [workload, arming, saturation, late_tracking, enable_disable, epoch_minimum, reload]
