# Chip-level test scenarios

import random

import channel as ch
import chip
import host
import loop
import synth

FRAME = chip.FRAME
LINE_MARGIN_FRAMES = 3


class ScenarioError(Exception):
    pass


class Scenario:
    def __init__(self, name, title, epoch_register, seed):
        self.name = name
        self.title = title
        self.epoch_register = epoch_register
        self.epoch_len = max(epoch_register, chip.EPOCH_MIN)
        self.seed = seed
        self.rng = random.Random(seed)
        self.plan = host.Planner()
        self.signals = []
        self.contexts = {}
        self.checks = []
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
        for index in range(15):
            words = self.contexts.get(index, [0] * 12)
            halves = []
            for word in words:
                halves += [word & 0xFFFFFFFF, word >> 32]
            plan.setup_write(chip.context_address(index, 0, 0), halves, "context of channel %d" % index)
        for index, value in sorted(controls.items()):
            plan.setup_write(chip.CH_CTRL + index, [value], "CH_CTRL of channel %d" % index)
        if capture:
            plan.setup_write(chip.CTRL, [1], "CAPTURE_EN")
        plan.sync()

    def start_tracking(self, frame):
        self.plan.write(chip.CTRL, [3], host.tracking_window(frame),
                        "TRK_EN, first tracked frame %d" % (frame + 1))

    # Timed writes

    def write_for_slot(self, index, address, words, comment, frame=None, window=None):
        # Land a write between two loads of the channel's slot
        slot = index % ch.SLOTS
        if window is not None:
            return self.plan.write(address, words, window, comment)
        if frame is not None:
            return self.plan.write(address, words, host.slot_window(frame, slot), comment)
        frame = max(1, int(self.plan.cursor // FRAME))
        while True:
            try:
                return self.plan.write(address, words, host.slot_window(frame, slot), comment)
            except host.PlanError:
                frame += 1

    def aiding(self, index, rates, comment):
        word10 = ch.rates_to_words(rates)[0]
        return self.write_for_slot(index, chip.context_address(index, 10, 0),
                                   [word10 & 0xFFFFFFFF, word10 >> 32], comment)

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

    def read_page(self, epoch, records, flip_frames=2):
        # Read the header, clear PAGE_READY, then the listed record words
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
        model = chip.Chip()
        results = model.run(self.plan.events(), self.samples, self.lines // FRAME - 2)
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


def workload():
    # Every channel tracks, loops closed, aiding each epoch, pages read
    scenario = Scenario("workload", "all channels tracking with loops, aiding and page reads", 6130, 101)
    rng = scenario.rng
    satellites = {0: (5, 1200.0, 0.8, 0), 6: (12, -2300.0, 0.6, 1), 12: (23, 3100.0, 0.7, 0),
                  3: (30, -700.0, 0.5, 1)}
    truth = {}
    for index, (prn, doppler, amplitude, mode) in satellites.items():
        signal = synth.Signal(prn, doppler, random_chip(rng), amplitude, seed=rng.getrandbits(30),
                              phases=(rng.random(), rng.random()))
        scenario.signals.append(signal)
        scenario.contexts[index] = signal.context(FRAME, mode, carrier_error=(3 << 26, 5 << 26))
        truth[index] = signal
    for index in range(15):
        if index not in satellites:
            idle_channel(scenario, index, weight_mode=index % 2)

    # Drive one channel's code rates to the top of their range
    top = ch.words_to_rates(*scenario.contexts[14][10:12])
    top.code = [(1 << 31) - 1, (1 << 31) - 1]
    scenario.contexts[14][10:12] = ch.rates_to_words(top)

    scenario.setup(default_registers(gains=(3, 3)), {index: enable_word() for index in range(15)})
    scenario.start_tracking(0)

    # Aid every channel each epoch and read part of each page
    rates = {index: ch.words_to_rates(*scenario.contexts[index][10:12]) for index in range(15)}
    order = [0, 6, 12, 3] + [index for index in range(15) if index not in satellites]
    for epoch in range(1, 6):
        for index in range(15):
            current = rates[index]
            if index in truth:
                signal = truth[index]
                carrier = signal.carrier_rate[0] + rng.randrange(-40, 41)
                code = signal.code_rate[0] + rng.randrange(-2, 3)
            else:
                carrier = (current.carrier[0] + rng.randrange(-3000, 3001)) & 0xFFFFFFFF
                code = current.code[0] if index == 14 else current.code[0] + rng.randrange(-50, 51)
            current.carrier[0] = carrier
            current.code[0] = code
            scenario.aiding(index, current, "aiding of channel %d before epoch %d" % (index, epoch))
        picks = [order[(4 * (epoch - 1) + j) % len(order)] for j in range(4)]
        scenario.read_page(epoch, [(index, 0, 12) for index in picks])
    scenario.finish()

    scenario.expect("a page with every channel due",
                    lambda s: all(s.flip(e).due_mask == 0x7FFF for e in range(1, 6)))
    scenario.expect("a dump left pending across frames", lambda s: s.chip.stats.get("dumps left pending") > 0)
    scenario.expect("a clamped code rate", lambda s: s.chip.stats.get("code rates clamped") > 0)
    return scenario


def arming():
    # Channels armed at future epochs, one at an odd offset, one missed
    scenario = Scenario("arming", "start at an epoch with capture running", 2301, 202)
    rng = scenario.rng
    plan = {0: (7, 900.0, 3), 7: (19, -1500.0, 5), 2: (2, 2500.0, None), 5: (27, 300.0, 2),
            3: (2, 2500.0, 4)}
    signals = {}
    for index, (prn, doppler, start) in plan.items():
        if prn not in signals:
            signals[prn] = synth.Signal(prn, doppler, random_chip(rng), 0.7, seed=rng.getrandbits(30),
                                        phases=(rng.random(), rng.random()))
            scenario.signals.append(signals[prn])
        signal = signals[prn]
        if start is None:
            line = FRAME
        else:
            line = start * scenario.epoch_len
            line -= line & 1
        scenario.contexts[index] = signal.context(line, index % 2)
    for index in range(15):
        if index not in plan:
            idle_channel(scenario, index)

    controls = {0: enable_word(True, True, 3), 7: enable_word(True, True, 5), 2: enable_word(),
                5: enable_word(True, True, 2), 11: enable_word(True, True, 0)}
    scenario.setup(default_registers(), controls)
    scenario.start_tracking(0)

    # Check the missed arm and a held channel
    scenario.plan.read(chip.CH_STATUS + 11, 1, (4 * FRAME, 5 * FRAME), "CH_STATUS of channel 11")
    scenario.plan.read(chip.CH_STATUS + 0, 1, (4 * FRAME, 5 * FRAME), "CH_STATUS of channel 0")

    # Arm channel 3 while tracking runs
    scenario.write_for_slot(3, chip.CH_CTRL + 3, [enable_word(True, True, 4)],
                            "arm channel 3 for epoch 4", frame=6)

    first_due = {}
    for epoch in range(1, 6):
        records = []
        for index in sorted(plan):
            start = plan[index][2]
            if start is not None and epoch < start:
                continue
            if index not in first_due:
                first_due[index] = epoch
                records.append((index, 0, 7))
            else:
                records.append((index, 0, 1))
        scenario.read_page(epoch, records)
    scenario.finish()

    def started_on_signal(s, index, epoch):
        line = epoch * s.epoch_len
        signal = signals[plan[index][0]]
        position = signal.code_origin[0] + (line + 2) * signal.code_rate[0]
        return (s.record_word(epoch, index, 1) == signal.phase(0, line)
                and s.record_word(epoch, index, 3) == position & 0xFFFFFFFF)

    scenario.expect("armed channels latched at their start epochs",
                    lambda s: all(started_on_signal(s, index, plan[index][2]) for index in (0, 3, 5, 7)))
    scenario.expect("a missed arm", lambda s: s.chip.stats.get("arms missed") == 1)
    scenario.expect("starts at odd offsets", lambda s: s.chip.stats.get("armed starts at odd offsets") == 2)
    scenario.expect("four armed starts", lambda s: s.chip.stats.get("armed starts") == 4)
    scenario.expect("due masks that follow the start epochs",
                    lambda s: [s.flip(e).due_mask for e in range(1, 6)]
                    == [0x4, 0x24, 0x25, 0x2D, 0xAD])
    return scenario


def saturation():
    # Soft weights with a full-scale interferer drive the integrators to their limits
    scenario = Scenario("saturation", "soft weights, full-scale interferer, integrator overflow", 16384, 303)
    rng = scenario.rng
    interferer = synth.Signal(14, -900.0, random_chip(rng), 40.0, seed=rng.getrandbits(30),
                              l2_sign=-1, phases=(0.02, 0.27))
    scenario.signals.append(interferer)
    scenario.contexts[0] = interferer.context(FRAME, 1)
    scenario.contexts[5] = interferer.context(FRAME, 0)
    idle_channel(scenario, 10, weight_mode=1)
    for index in range(15):
        if index not in scenario.contexts:
            idle_channel(scenario, index)

    scenario.setup(default_registers(), {0: enable_word(), 5: enable_word(), 10: enable_word()})
    scenario.start_tracking(0)
    for epoch in (1, 2):
        scenario.read_page(epoch, [(0, 0, 12), (5, 0, 12), (10, 0, 12)])
    scenario.finish()

    def flags(s, epoch, index):
        return (s.record_word(epoch, index, 0) >> 28) & 3

    scenario.expect("both overflow flags in soft mode", lambda s: flags(s, 1, 0) == 3 and flags(s, 2, 0) == 3)
    scenario.expect("no overflow in sign mode", lambda s: flags(s, 1, 5) == 0 and flags(s, 2, 5) == 0)
    scenario.expect("saturation at both limits",
                    lambda s: s.chip.stats.get("L1 saturations") > 0 and s.chip.stats.get("L2 saturations") > 0)
    return scenario


def late_tracking():
    # Capture runs for ten frames before tracking starts
    scenario = Scenario("late_tracking", "capture before tracking, latch at the tmark sample", 2100, 404)
    rng = scenario.rng
    first_frame = 11
    for index, prn, doppler in ((0, 9, 1700.0), (6, 17, -3300.0)):
        signal = synth.Signal(prn, doppler, random_chip(rng), 0.7, seed=rng.getrandbits(30),
                              phases=(rng.random(), rng.random()))
        scenario.signals.append(signal)
        scenario.contexts[index] = signal.context(first_frame * FRAME, index % 2)
    for index in range(15):
        if index not in scenario.contexts:
            idle_channel(scenario, index)

    enabled = (0, 1, 6, 12, 14)
    scenario.setup(default_registers(), {index: enable_word() for index in enabled})
    scenario.start_tracking(first_frame - 1)

    # Read the epoch registers between two epoch frames
    frame = scenario.epoch_frame(3) + 2
    scenario.plan.read(chip.EPOCH_NOW, 2, (FRAME * frame + 128, FRAME * frame + 440), "EPOCH_NOW and EPOCH_INFO")
    for epoch in range(3, 7):
        if epoch == 3:
            records = [(0, 0, 7), (6, 0, 7), (1, 0, 1)]
        elif epoch == 4:
            records = [(0, 0, 12), (12, 0, 1), (14, 0, 1)]
        else:
            records = [(0, 0, 12), (6, 0, 1)]
        scenario.read_page(epoch, records)
    scenario.finish()

    def latched_on_signal(s, epoch):
        line = epoch * s.epoch_len
        signal = s.signals[0]
        position = signal.code_origin[0] + (line + 2) * signal.code_rate[0]
        return (s.record_word(epoch, 0, 1) == signal.phase(0, line)
                and s.record_word(epoch, 0, 3) == position & 0xFFFFFFFF)

    scenario.expect("epoch 3 as the first page", lambda s: s.chip.flips[0].epoch == 3)
    scenario.expect("L1 phases latched at the tmark line",
                    lambda s: all(latched_on_signal(s, e) for e in range(3, 7)))
    scenario.expect("latches at non-zero offsets",
                    lambda s: all(s.flip(e).offset != 0 for e in range(3, 7)))
    return scenario


def enable_disable():
    # Enables and disables around the epoch sample
    scenario = Scenario("enable_disable", "enable and disable around the epoch sample", 2047, 505)
    rng = scenario.rng
    for index, prn, doppler in ((0, 3, 600.0), (6, 11, -2100.0), (12, 24, 3500.0), (1, 31, -400.0),
                                (8, 16, 1900.0)):
        signal = synth.Signal(prn, doppler, random_chip(rng), 0.7, seed=rng.getrandbits(30),
                              phases=(rng.random(), rng.random()))
        scenario.signals.append(signal)
        line = FRAME if index in (0, 6, 12) else 8 * FRAME
        if index == 8:
            line = 7 * FRAME
        scenario.contexts[index] = signal.context(line, index % 2)
    for index in range(15):
        if index not in scenario.contexts:
            idle_channel(scenario, index)

    scenario.setup(default_registers(), {0: enable_word(), 6: enable_word(), 12: enable_word()})
    scenario.start_tracking(0)
    scenario.read_page(1, [(0, 0, 1), (6, 0, 1), (12, 0, 1)])

    # Enable channel 8 in the epoch frame before its slot, channel 1 after its slot
    frame = scenario.epoch_frame(2)
    low = chip.slot_boundary(frame, 1) + host.AFTER_LOAD
    scenario.write_for_slot(8, chip.CH_CTRL + 8, [enable_word()], "enable channel 8 before its slot",
                            window=(low, chip.slot_boundary(frame, 3) - host.BEFORE_LOAD))
    scenario.write_for_slot(1, chip.CH_CTRL + 1, [enable_word()], "enable channel 1 after its slot",
                            frame=frame + 1)

    # Disable channel 6 after its latch and channel 12 after its dump
    scenario.write_for_slot(6, chip.CH_CTRL + 6, [0], "disable channel 6 after its latch", frame=frame + 1)
    scenario.write_for_slot(12, chip.CH_CTRL + 12, [0], "disable channel 12 after its dump", frame=frame + 2)

    # Write a lane-owned word of a running channel
    scenario.plan.write(chip.context_address(0, 0, 0), [0x12345678], (FRAME * (frame + 2), FRAME * (frame + 3)),
                        "rejected write to channel 0")

    scenario.read_page(2, [(0, 0, 1), (6, 0, 12), (8, 0, 1), (12, 0, 1)])
    scenario.read_page(3, [(0, 0, 1), (1, 0, 7), (8, 0, 1)])
    scenario.read_page(4, [(0, 0, 1), (1, 0, 1), (8, 0, 1)])
    scenario.finish()

    scenario.expect("one disabled dump", lambda s: s.chip.stats.get("disabled dumps") == 1)
    scenario.expect("a rejected context write", lambda s: s.chip.stats.get("context writes rejected") == 1)
    scenario.expect("due masks around the enables and disables",
                    lambda s: [s.flip(e).due_mask for e in range(1, 5)]
                    == [0x1041, 0x1141, 0x103, 0x103])
    scenario.expect("the disabled record marked",
                    lambda s: (s.record_word(2, 6, 0) >> 30) == 1)
    return scenario


def epoch_minimum():
    # EPOCH_LEN below 1024 counts epochs of 1024 samples
    scenario = Scenario("epoch_minimum", "EPOCH_LEN of 700 acts as 1024", 700, 606)
    rng = scenario.rng
    signal = synth.Signal(21, -2600.0, random_chip(rng), 0.7, seed=rng.getrandbits(30))
    scenario.signals.append(signal)
    scenario.contexts[4] = signal.context(FRAME, 0)
    for index in range(15):
        if index not in scenario.contexts:
            idle_channel(scenario, index)
    scenario.setup(default_registers(), {4: enable_word(), 9: enable_word()})
    scenario.start_tracking(0)
    for epoch in range(1, 5):
        scenario.read_page(epoch, [(4, 0, 2), (9, 0, 1)], flip_frames=1)
    scenario.finish()

    scenario.expect("pages every 1024 samples",
                    lambda s: [(f.epoch, f.frame) for f in s.chip.flips][:4] == [(1, 2), (2, 4), (3, 6), (4, 8)])
    return scenario


SCENARIOS = [workload, arming, saturation, late_tracking, enable_disable, epoch_minimum]
