# Deep cancellation in the p'q sum

import os

import numpy as np

from dpd_model import cg, f32, fixed, update
from dpd_model.update import Settings

CASE = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "update", "n48_sum_cancellation")


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def short_count_add(a, b, events):
    """fadd with the adder's leading-zero count stuck at 23 when the aligned sum is below 8.

    The packed word then keeps the sum's three bits at mantissa bits 22:20 under exponent
    exp_a - 23, which reads as (8 + S) units of the guard bit instead of S."""
    if f32.is_zero(a) or f32.is_zero(b):
        return f32.fadd(a, b)
    if (b & f32.MAGNITUDE) > (a & f32.MAGNITUDE):
        a, b = b, a
    sign_a, exp_a, mant_a = f32.fields(a)
    sign_b, exp_b, mant_b = f32.fields(b)
    shift = exp_a - exp_b
    wide_b = 0 if shift >= 27 else (mant_b << 3) >> shift
    total = (mant_a << 3) + wide_b if sign_a == sign_b else (mant_a << 3) - wide_b
    if not 0 < total < 8:
        return f32.fadd(a, b)
    events.append((a, b, total))
    if exp_a <= 23:
        return f32.ZERO
    return (sign_a << 31) | ((exp_a - 23) << 23) | (total << 20)


def case_update():
    words = read_hex(os.path.join(CASE, "settings.hex"))
    settings = Settings(capture_len=words[0], delay=words[1], gain=fixed.unpack_pair(words[2], 16),
                        iterations=words[3])
    reference = [fixed.unpack_reference(word) for word in read_hex(os.path.join(CASE, "ref0.hex"))]
    observation = [(0, 0)] * 3 + [fixed.unpack_observation(word) for word in read_hex(os.path.join(CASE, "obs0.hex"))]
    captured = update.capture(np.array(reference), np.array(observation), 3, settings)
    return settings, update.run(captured, settings, update.identity())


def test_short_count_changes_coefficients(monkeypatch):
    settings, result = case_update()
    expected = [data for _, data, _ in update.coefficient_stream(result.x)]
    assert expected == read_hex(os.path.join(CASE, "coef0.hex"))

    # rerun CG with the faulty adder in every sum of 64 terms
    events = []

    def faulty_sum4(terms):
        partial = [f32.ZERO] * 4
        for index, term in enumerate(terms):
            partial[index % 4] = short_count_add(partial[index % 4], term, events)
        low = short_count_add(partial[0], partial[1], events)
        high = short_count_add(partial[2], partial[3], events)
        return short_count_add(low, high, events)

    monkeypatch.setattr(f32, "sum4", faulty_sum4)
    faulty = cg.solve(result.gram, result.correlation, update.identity(), settings.iterations)
    monkeypatch.undo()

    changed = [data for _, data, _ in update.coefficient_stream(faulty.x)]
    differing = [address for address, (good, bad) in enumerate(zip(expected, changed)) if good != bad]
    for major, minor, total in events:
        print(f"aligned sum {total} from {major:08x} and {minor:08x}")
    print(f"p'q {result.solution.trace[0].pq:08x}, with the short count {faulty.trace[0].pq:08x}; "
          f"coefficients that differ: {differing}")
    assert [total for _, _, total in events] == [4]
    assert differing
