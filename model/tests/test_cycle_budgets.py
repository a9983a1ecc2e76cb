# Build and CG cycle budgets at every lane count

from fractions import Fraction

from dpd_model import gram

LANE_COUNTS = range(3, 9)
TAIL = 130


def ceil_div(a, b):
    return -(-a // b)


def budget_row(lanes, tail=TAIL, boundary=0):
    build = 2 * ceil_div(gram.GRAM_WORDS, lanes) + boundary
    build_budget = Fraction(2100, lanes)
    product = 64 * ceil_div(64, lanes)
    iteration_budget = Fraction(4096, lanes) + 190
    return {
        "lanes": lanes,
        "build": build,
        "build_budget": build_budget,
        "product": product,
        "iteration_budget": iteration_budget,
        "spare_tail": iteration_budget - product,
        "fits": build <= build_budget and product + tail <= iteration_budget,
    }


def print_table(rows):
    print("LANES  build  budget   product  budget   room for tail")
    for row in rows:
        print(f"{row['lanes']:5d}  {row['build']:5d}  {float(row['build_budget']):6.1f}   "
              f"{row['product']:7d}  {float(row['iteration_budget']):7.1f}  {float(row['spare_tail']):6.1f}")


def test_budgets():
    rows = [budget_row(lanes) for lanes in LANE_COUNTS]
    print_table(rows)
    assert all(row["fits"] for row in rows)
    assert all(row["spare_tail"] >= TAIL for row in rows)

    # a full update at six lanes
    six = budget_row(6)
    cycles = 1024 * six["build"] + 32 * (six["product"] + TAIL)
    print(f"six lanes: {cycles} core cycles of build and CG, {cycles / 1.175e3:.0f} us")
    assert cycles / 1.175e9 + 1027 * 1.017e-9 < 0.34e-3


def test_check_fails_outside_the_range():
    gap = budget_row(8, boundary=8)
    long_tail = budget_row(7, tail=140)
    print(f"LANES 8 with 8 idle cycles a sample fits: {gap['fits']}, "
          f"LANES 7 with a 140-cycle tail fits: {long_tail['fits']}")
    assert not gap["fits"] and not long_tail["fits"]
