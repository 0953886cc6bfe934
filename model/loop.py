# Loop filter and page records

from channel import (MASK32, signed, INTEGRATOR_MAX, L1_PROMPT_I, L1_PROMPT_Q, L2_EARLY_I,
                     L2_EARLY_Q, L2_PROMPT_I, L2_PROMPT_Q, L2_LATE_I, L2_LATE_Q)

CODE_RATE_MAX = (1 << 31) - 1
PAGE_WORDS = 256
HEADER_WORDS = 16
RECORD_WORDS = 12


def record_base(channel):
    return HEADER_WORDS + RECORD_WORDS * channel


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def shift32(value, amount):
    # Shift the sign-extended 32-bit value, dropping bits past bit 31
    return ((value & MASK32) << amount) & MASK32


class LoopResult:
    __slots__ = ("carrier_rate", "code_rate", "carrier_error", "code_error",
                 "aiding", "clamped")


def loop_update(dump_words, l1_if_rate, l2_if_rate, carrier_gain, code_gain):
    # Unpack the dump record
    l1_carrier_rate = dump_words[0]
    l1_code_rate = dump_words[1] & 0x7FFFFFFF
    integrators = [signed(word, 32) for word in dump_words[2:14]]
    early_i, early_q = integrators[L2_EARLY_I], integrators[L2_EARLY_Q]
    prompt_i, prompt_q = integrators[L2_PROMPT_I], integrators[L2_PROMPT_Q]
    late_i, late_q = integrators[L2_LATE_I], integrators[L2_LATE_Q]

    # Form the discriminators
    carrier_error = prompt_q if prompt_i >= 0 else min(-prompt_q, INTEGRATOR_MAX)
    code_error = signed((abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q)), 20)

    # Scale the L1 aiding by 60/77
    difference = signed(l1_carrier_rate - l1_if_rate, 32)
    aiding = divide_toward_zero(difference * 60, 77)

    # Update both rates
    result = LoopResult()
    result.carrier_rate = (l2_if_rate + aiding + shift32(carrier_error, carrier_gain)) & MASK32
    code_rate = l1_code_rate + signed(shift32(code_error, code_gain), 32)
    result.clamped = code_rate < 0 or code_rate > CODE_RATE_MAX
    result.code_rate = min(max(code_rate, 0), CODE_RATE_MAX)
    result.carrier_error = carrier_error
    result.code_error = code_error
    result.aiding = aiding
    return result


def upper_bits(value, width, low):
    return ((value & ((1 << width) - 1)) >> low) & 0xFFFF


def page_record(latch_header, latch_words, dump_header, dump_words, loop):
    # Assemble the 12-word page record of one channel
    integrators = [signed(word, 32) for word in dump_words[2:14]]
    disabled = (dump_header >> 30) & 1
    word0 = (dump_header & 0x783FFFFF) | (1 - disabled) << 31
    words = [word0] + list(latch_words)
    words.append(loop.carrier_rate)
    words.append(loop.code_rate)
    words.append(upper_bits(integrators[L2_PROMPT_I], 18, 2) << 16
                 | upper_bits(integrators[L2_PROMPT_Q], 18, 2))
    words.append(upper_bits(integrators[L1_PROMPT_I], 18, 2) << 16
                 | upper_bits(integrators[L1_PROMPT_Q], 18, 2))
    words.append(upper_bits(loop.carrier_error, 18, 2) << 16
                 | upper_bits(loop.code_error, 20, 4))
    return [word & MASK32 for word in words]


def page_header(epoch, sequence, written, due_mask, offset, discontinuity=0, overruns=0):
    due = bin(due_mask).count("1")
    words = [epoch & MASK32,
             (sequence & 0xFF) | (written & 0xFF) << 8 | (due & 0xFF) << 16,
             offset & 0x1FF,
             (discontinuity & 1) | (overruns & 0xFFFF) << 16,
             due_mask & MASK32]
    return words + [0] * (HEADER_WORDS - len(words))
