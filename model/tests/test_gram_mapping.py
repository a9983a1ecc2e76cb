# Gram store mapping: capacity, build order and product order

from collections import Counter

from dpd_model import gram
from dpd_model.basis import TERMS

LANE_COUNTS = range(3, 9)


def check_capacity(bank_address):
    words = gram.all_words()
    places = [bank_address(row, half) for row, half in words]
    per_bank = Counter(bank for bank, _ in places)
    failures = []
    if len(words) != gram.GRAM_WORDS:
        failures.append(f"{len(words)} words")
    if len(set(places)) != len(places):
        failures.append("two words share a bank and address")
    if any(not 0 <= address < gram.BANK_WORDS for _, address in places):
        failures.append("address outside a bank")
    if sorted(per_bank.values()) != [128] * gram.BANKS:
        failures.append(f"words per bank {dict(per_bank)}")
    return failures


def check_entries():
    """Every upper entry and diagonal pair sits in exactly one word, at its own field."""
    seen = Counter()
    for row, half in gram.all_words():
        for entry in gram.word_entries(row, half):
            seen[entry] += 1
    upper = {(i, j) for i in range(TERMS) for j in range(i + 1, TERMS)}
    pairs = {(2 * k, 2 * k) for k in range(TERMS // 2)}
    failures = [entry for entry, count in seen.items() if count != 1 or entry not in upper | pairs]
    failures += [entry for entry in upper | pairs if entry not in seen]
    for row in range(TERMS):
        for column in range(TERMS):
            word = gram.word_of_entry(row, column)
            low, high = min(row, column), max(row, column)
            wanted = (low - low % 2, low - low % 2) if low == high else (low, high)
            if wanted not in gram.word_entries(*word):
                failures.append((row, column))
    return failures


def check_build(bank_address, lanes):
    conflicts = 0
    slots = gram.build_slots(lanes)
    for slot in slots:
        banks = [bank_address(row, half)[0] for row, half in slot]
        conflicts += len(banks) - len(set(banks))
    covered = sorted(word for slot in slots for word in slot) == sorted(gram.all_words())
    return len(slots), conflicts, covered


def check_product(bank_address, lanes):
    cycles = conflicts = shared = 0
    for first_row in range(0, TERMS, lanes):
        for column in range(TERMS):
            words = gram.product_words(lanes, first_row, column)
            distinct = set(words)
            shared += len(words) - len(distinct)
            banks = [bank_address(*word)[0] for word in distinct]
            conflicts += len(banks) - len(set(banks))
            cycles += 1
    return cycles, conflicts, shared


def test_capacity():
    failures = check_capacity(gram.bank_address) + check_entries()
    print(f"words {len(gram.all_words())}, 128 per bank, (bank, address) distinct: {not failures}")
    assert not failures


def test_build_order():
    # the flat list takes the words of each bank in increasing address
    order = gram.build_list()
    for bank in range(gram.BANKS):
        addresses = [gram.bank_address(*word)[1] for word in order[bank::gram.BANKS]]
        assert addresses == sorted(addresses)
        assert all(gram.bank_address(*word)[0] == bank for word in order[bank::gram.BANKS])

    for lanes in LANE_COUNTS:
        slots, conflicts, covered = check_build(gram.bank_address, lanes)
        print(f"build  LANES {lanes}: {slots} slots a sample, {conflicts} bank conflicts")
        assert covered and conflicts == 0


def test_product_order():
    for lanes in LANE_COUNTS:
        cycles, conflicts, shared = check_product(gram.bank_address, lanes)
        print(f"product LANES {lanes}: {cycles} group-column cycles, {shared} shared reads, {conflicts} bank conflicts")
        assert conflicts == 0


def test_checks_fail_on_a_bad_mapping():
    # row-only banks put a product column's rows and a build slot's words together
    def by_row(row, half):
        return row % gram.BANKS, 4 * row + (half >> 3)

    capacity = check_capacity(by_row)
    _, product_conflicts, _ = check_product(by_row, 6)
    print(f"bank = row mod 8: capacity faults {capacity}, product conflicts {product_conflicts}")
    assert capacity and product_conflicts
