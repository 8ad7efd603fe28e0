#!/usr/bin/env python3
import itertools

# TWO-WINDOW SCHEDULE
# Cycles from taking a tuple to the first ask, from the first grant to the
# second ask, and from the second grant to idle. The walker reads no window.
CURSORS = 4
FIRST_ASK = 3
SECOND_ASK = 2
IDLE_AFTER = 6
CYCLES = 4000
SETTLED = 2000


def tuples_taken(starts):
    idle_from = list(starts)
    asks = {}
    second = {}
    last_reader = 0
    taken = []

    for cycle in range(CYCLES):
        # DISPATCH
        ready = [cursor for cursor in range(CURSORS) if idle_from[cursor] is not None and idle_from[cursor] <= cycle]
        if ready:
            cursor = min(ready)
            idle_from[cursor] = None
            asks[cursor] = cycle + FIRST_ASK
            second[cursor] = False
            taken.append(cycle)

        # GRANT
        requests = [cursor for cursor in asks if asks[cursor] <= cycle]
        if requests:
            cursor = min(requests, key=lambda c: (c + 1 - last_reader - 1) % (CURSORS + 1))
            last_reader = cursor + 1
            if second[cursor]:
                del asks[cursor]
                idle_from[cursor] = cycle + IDLE_AFTER
            else:
                asks[cursor] = cycle + SECOND_ASK
                second[cursor] = True

    return taken


def cycles_per_four(starts):
    settled = [cycle for cycle in tuples_taken(starts) if cycle >= SETTLED]
    groups = (len(settled) - 1) // CURSORS
    return (settled[CURSORS * groups] - settled[0]) / groups


# EVERY START ORDER WITHIN EIGHT CYCLES
rates = {}
for starts in itertools.permutations(range(2 * CURSORS), CURSORS):
    rates[starts] = cycles_per_four(starts)

for rate in sorted(set(round(value, 2) for value in rates.values())):
    orders = sum(1 for value in rates.values() if round(value, 2) == rate)
    print(f"{rate:6.2f} cycles for four tuples from {orders} start orders")
print(f"consecutive starts: {rates[(0, 1, 2, 3)]:.2f}")
print(f"slowest: {max(rates.values()):.2f}")
