#!/usr/bin/env python3
"""Bank access plan of the lane engine, generated cycle by cycle and checked for LANES 3 to 6."""

import sys
from collections import Counter, defaultdict
from dataclasses import dataclass

COILS = 32
BANKS = 8
WORDS = 512
HISTORY_WORDS = 64
FILTER_GROUP_CYCLES = 4 * HISTORY_WORDS
KINDS = {"y": 0, "u_even": 1, "u_odd": 2, "w": 3, "mean": 4}

# Read data reaches the lane register five cycles after the request. The lane needs two more
# cycles to finish its products and the update, so every write-back is seven cycles after the
# read it depends on, which keeps it on an odd cycle.
WRITE_DELAY = 7


# Bank map

def history_address(coil, slot):
    return coil % BANKS, HISTORY_WORDS * (coil // BANKS) + slot // 2


def covariance_address(band, i, j):
    if i > j:
        i, j = j, i
    return (i + j) % BANKS, 256 + 128 * band + 4 * i + j // 8


def vector_address(band, kind, j):
    return j % BANKS, 256 + 128 * band + 4 * (8 + 4 * kind + j // 8)


def stored_objects():
    for coil in range(COILS):
        for slot in range(0, 128, 2):
            yield ("history", coil, slot), history_address(coil, slot)
    for band in range(2):
        for i in range(COILS):
            for j in range(i, COILS):
                yield ("covariance", band, i, j), covariance_address(band, i, j)
        for name, kind in KINDS.items():
            if name == "mean" and band == 0:
                continue
            for j in range(COILS):
                yield ("vector", band, name, j), vector_address(band, kind, j)


# Lane requests

@dataclass(frozen=True)
class Request:
    phase: str
    cycle: int
    lane: int
    write: bool
    bank: int
    word: int
    target: tuple


def groups(lanes):
    return (COILS + lanes - 1) // lanes


def filter_requests(lanes, start, hist_ptr=0):
    for g in range(groups(lanes)):
        base = start + g * FILTER_GROUP_CYCLES
        for lane in range(lanes):
            coil = g * lanes + lane
            if coil >= COILS:
                continue
            for k in range(HISTORY_WORDS):
                slot = (hist_ptr - 2 * k) % 128
                bank, word = history_address(coil, slot)
                yield Request("filter", base + 4 * k, lane, False, bank, word, ("history", coil, slot & ~1))
            end = base + FILTER_GROUP_CYCLES
            for band in range(2):
                bank, word = vector_address(band, KINDS["y"], coil)
                yield Request("filter", end + WRITE_DELAY + 2 * band, lane, True, bank, word,
                              ("vector", band, "y", coil))


def filter_steps(lanes):
    return groups(lanes) * FILTER_GROUP_CYCLES


def covariance_requests(lanes, band, start):
    base = start
    for g in range(groups(lanes)):
        first = g * lanes
        for step, j in enumerate(range(first, COILS)):
            cycle = base + 2 * step
            for lane in range(lanes):
                i = first + lane
                if i >= COILS or j < i:
                    continue
                bank, word = covariance_address(band, i, j)
                target = ("covariance", band, i, j)
                yield Request(f"covariance {band}", cycle, lane, False, bank, word, target)
                yield Request(f"covariance {band}", cycle + WRITE_DELAY, lane, True, bank, word, target)
        base += 2 * (COILS - first)


def covariance_steps(lanes):
    return sum(2 * (COILS - g * lanes) for g in range(groups(lanes)))


def power_requests(lanes, band, start):
    for g in range(groups(lanes)):
        base = start + g * 2 * COILS
        for lane in range(lanes):
            i = g * lanes + lane
            if i >= COILS:
                continue
            for j in range(COILS):
                bank, word = covariance_address(band, i, j)
                yield Request(f"power {band}", base + 2 * j, lane, False, bank, word,
                              ("covariance", band, min(i, j), max(i, j)))
            bank, word = vector_address(band, KINDS["w"], i)
            yield Request(f"power {band}", base + 2 * COILS + WRITE_DELAY, lane, True, bank, word,
                          ("vector", band, "w", i))


def power_steps(lanes):
    return groups(lanes) * 2 * COILS


def schedule(lanes, hist_ptr=0):
    """Lane requests of one snapshot, with every phase starting where the previous one stops issuing."""
    phases = [("filter", filter_steps(lanes), lambda s: filter_requests(lanes, s, hist_ptr))]
    for band in range(2):
        phases.append((f"covariance {band}", covariance_steps(lanes),
                       lambda s, b=band: covariance_requests(lanes, b, s)))
    for band in range(2):
        phases.append((f"power {band}", power_steps(lanes),
                       lambda s, b=band: power_requests(lanes, b, s)))
    start = 0
    requests = []
    spans = []
    for name, steps, generate in phases:
        phase_requests = list(generate(start))
        last = max(r.cycle for r in phase_requests)
        spans.append((name, start, steps, last + 1 - start))
        requests += phase_requests
        start += steps
    return requests, spans


# Checks

def check_bank_map():
    errors = []
    owners = {}
    for target, (bank, word) in stored_objects():
        if not (0 <= bank < BANKS and 0 <= word < WORDS):
            errors.append(f"{target} at bank {bank} word {word} is out of range")
        if (bank, word) in owners:
            errors.append(f"{target} and {owners[(bank, word)]} share bank {bank} word {word}")
        owners[(bank, word)] = target
    return errors, owners


def check_plan(lanes, owners, hist_ptr=0):
    errors = []
    requests, spans = schedule(lanes, hist_ptr)
    per_cycle = defaultdict(list)
    for r in requests:
        per_cycle[(r.cycle, r.bank)].append(r)
        if r.write != (r.cycle % 2 == 1):
            kind = "write" if r.write else "read"
            errors.append(f"LANES {lanes}: {kind} of {r.target} on cycle {r.cycle}")
        if not (0 <= r.bank < BANKS and 0 <= r.word < WORDS):
            errors.append(f"LANES {lanes}: {r.target} at bank {r.bank} word {r.word} out of range")
        if owners.get((r.bank, r.word)) != r.target:
            errors.append(f"LANES {lanes}: {r.target} addressed at bank {r.bank} word {r.word}, "
                          f"which holds {owners.get((r.bank, r.word))}")
    for (cycle, bank), hits in per_cycle.items():
        if len(hits) > 1:
            errors.append(f"LANES {lanes}: bank {bank} gets {len(hits)} requests on cycle {cycle}")

    # Every element is read once per phase
    reads = Counter((r.phase, r.target) for r in requests if not r.write)
    for band in range(2):
        for i in range(COILS):
            for j in range(i, COILS):
                target = ("covariance", band, i, j)
                if reads[(f"covariance {band}", target)] != 1:
                    errors.append(f"LANES {lanes}: {target} read {reads[(f'covariance {band}', target)]} "
                                  "times in the covariance phase")
                expected = 1 if i == j else 2
                if reads[(f"power {band}", target)] != expected:
                    errors.append(f"LANES {lanes}: {target} read {reads[(f'power {band}', target)]} "
                                  "times in the power step")
    for coil in range(COILS):
        for slot in range(0, 128, 2):
            if reads[("filter", ("history", coil, slot))] != 1:
                errors.append(f"LANES {lanes}: history of coil {coil} slot {slot} not read once")
    return errors, spans


def main():
    errors, owners = check_bank_map()
    usage = Counter(bank for bank, _ in owners)
    print(f"bank map: {len(owners)} words, per bank " + " ".join(str(usage[b]) for b in range(BANKS)))
    print(f"{'LANES':>5}  {'phase':<13} {'steps':>6} {'cycles':>7}")
    for lanes in range(3, 7):
        for hist_ptr in (0, 1, 77):
            plan_errors, spans = check_plan(lanes, owners, hist_ptr)
            errors += plan_errors
        for name, _, steps, cycles in spans:
            print(f"{lanes:>5}  {name:<13} {steps:>6} {cycles:>7}")
        total = sum(steps for _, _, steps, _ in spans)
        print(f"{lanes:>5}  {'total':<13} {total:>6} {spans[-1][1] + spans[-1][3]:>7}")
    for error in errors[:20]:
        print("ERROR", error)
    if errors:
        print(f"access plan FAILED with {len(errors)} errors")
        return 1
    print("access plan PASSED for LANES 3 to 6")
    return 0


if __name__ == "__main__":
    sys.exit(main())
