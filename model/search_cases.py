#!/usr/bin/env python3
# eldfell-pce drift case search

import argparse
import itertools
import multiprocessing
import os
import random
import sys
import time
from unittest import mock

import gen_cases
import pce_model as model
from pce_model import Commit, Config

FD_TAPS = gen_cases.DEFAULT_TAPS
SEED_COUNT = 1 << 16

# Norm offset from its rounding point and first phase increment of the first seven rounding segments
NORM_TARGETS = ((-3, 0x0123), (-1, 0x0123), (1, 0x0400), (-2, 0x0123), (1, 0x0800), (1, 0x0400), (1, 0x0400))
NORM_PERIODS = 30
NORM_INCREMENT_DRAWS = 256

# Entry, offset above a tie and period of rounding segments 7 to 9
TIE_TARGETS = (("J21i", 0, 3), ("J12r", 0, 3), ("J21r", 32, 3))
TIE_DRAWS = 1000000
TIE_CANDIDATES = 16

# Component, bit, AND term and inverted row of the carry fault that the last rounding segment must show
# The rows are the first three of the Newton product tree, which its first 3:2 compressor adds.
CARRY_FAULT = (1, 9, (0, 1), 1)
CARRY_INCREMENT = 0x0123

# Width and constant row offset of the Newton product tree, as in pce_drift
PRODUCT_MASK = (1 << 38) - 1
PRODUCT_OFFSET = -(0x15555 << 19) & PRODUCT_MASK

# Saturation walk
SATURATION_PAIRS = 7300
SATURATION_STEP = 8
STAGE_PERIODS = (64, 88)
SATURATION_MARGIN = 8


def report(text):
    print(text, flush=True)


def seed_chunks(jobs):
    size = (SEED_COUNT + jobs - 1) // jobs
    return [range(max(1, start), min(SEED_COUNT, start + size)) for start in range(0, SEED_COUNT, size)]


# rounding offsets

def norm_offset(rotated):
    # Measure the norm from the tie of rhe(n, 18)
    n = sum(component * component for component in rotated)
    return n - ((n >> 18) << 18) - (1 << 17)


def tie_offset(value):
    return value - ((value >> 17) << 17) - (1 << 16)


def exact_ties(states):
    # List each exact tie whose rounding changes the entry
    ties = []
    for period, state in enumerate(states[:-1], start=1):
        for entry, value in enumerate(model.coefficient_sums(state.q, state.phi)):
            quotient = value >> 17
            if tie_offset(value) == 0 and model.sat(quotient, 12) != model.sat(quotient + 1, 12):
                ties.append((period, model.ENTRY_NAMES[entry]))
    return ties


# model with one result rounded the other way

def factor_changed(boundary, change):
    exact = model.newton_factor
    calls = itertools.count(1)

    def newton_factor(q):
        factor = exact(q)
        return factor + change if next(calls) == boundary else factor
    return newton_factor


def entry_changed(boundary, entry, change):
    exact = model.coef
    calls = itertools.count(1)

    def coef(q, phi):
        matrix = exact(q, phi)
        if next(calls) == boundary:
            matrix[entry] = model.sat(matrix[entry] + change, 12)
        return matrix
    return coef


def changed_pairs(pairs, commits, name, replacement):
    expected = model.run_segment(pairs, commits, FD_TAPS)
    with mock.patch.object(model, name, replacement):
        changed = model.run_segment(pairs, commits, FD_TAPS)
    return sum(a != b for a, b in zip(expected, changed))


# drift_rounding segments

def rounding_inputs():
    pairs, events = gen_cases.case_drift_rounding(FD_TAPS)
    return [segment_pairs for segment_pairs, _ in model.split_segments(pairs, events)]


def segment_commits(number, drift_seed, phase_inc, phase_seed=model.DEFAULT_PHASE_SEED):
    _, _, step, _, _, walk, _ = gen_cases.ROUNDING_SEGMENTS[number]
    return [Commit(8, Config(fd_taps=FD_TAPS, drift_step=step, drift_seed=drift_seed, phase_inc=phase_inc,
                             phase_walk=walk, phase_seed=phase_seed))]


def segment_states(number, commits):
    return model.period_states(gen_cases.ROUNDING_SEGMENTS[number][0] // model.PERIOD_PAIRS, commits, FD_TAPS)


def norm_events(task):
    # Find the boundaries whose norm lies one to three units from its rounding point
    number, seeds = task
    length, _, step = gen_cases.ROUNDING_SEGMENTS[number][:3]
    last = min(NORM_PERIODS, length // model.PERIOD_PAIRS - 1)
    events = []
    for drift_seed in seeds:
        lfsr = drift_seed
        q = (model.COMPONENT_MAX, 0, 0, 0)
        angles = []
        for boundary in range(2, last + 1):
            angles.append(lfsr & 0xFFF)
            rotated = model.drift_rotate(q, *model.drift_angles(lfsr, step))
            offset = norm_offset(rotated)
            if 0 < abs(offset) <= 3:
                events.append((drift_seed, boundary, offset, (step, tuple(angles))))
            q = model.newton_step(rotated)
            lfsr = model.lfsr8(lfsr)
    return events


def norm_shows(number, inputs, drift_seed, boundary, offset, phase_inc):
    # Count the output pairs that change with the factor rounded the other way
    commits = segment_commits(number, drift_seed, phase_inc)
    if exact_ties(segment_states(number, commits)):
        return 0
    change = 1 if offset > 0 else -1
    return changed_pairs(inputs[number], commits, "newton_factor", factor_changed(boundary, change))


def search_norm(pool, jobs):
    report("norm: first seven drift_rounding segments")
    inputs = rounding_inputs()
    found = []
    histories = set()
    for number, (target, increment) in enumerate(NORM_TARGETS):
        start = time.time()

        # collect the events on the target's side, the target offset first
        events = [event for chunk in pool.map(norm_events, [(number, seeds) for seeds in seed_chunks(jobs)])
                  for event in chunk]
        candidates = sorted((offset != target, drift_seed, boundary, offset, history)
                            for drift_seed, boundary, offset, history in events
                            if offset * target > 0 and history not in histories)
        report(f"  segment {number}: {len(candidates)} events on the side of {target:+d} "
               f"({time.time() - start:.1f} s)")

        # keep the first increment if any event shows with it, else draw increments
        rng = random.Random(f"drift_rounding norm {number}")
        draws = [rng.randrange(SEED_COUNT) for _ in range(NORM_INCREMENT_DRAWS)]
        choice = None
        for increments in ([increment], draws):
            for _, drift_seed, boundary, offset, history in candidates:
                for phase_inc in increments:
                    changed = norm_shows(number, inputs, drift_seed, boundary, offset, phase_inc)
                    if changed:
                        choice = (drift_seed, phase_inc, boundary, offset, history, changed)
                        break
                if choice:
                    break
            if choice:
                break
        if choice is None:
            raise SystemExit(f"norm: no seed for segment {number}")

        drift_seed, phase_inc, boundary, offset, history, changed = choice
        histories.add(history)
        found.append((number, f"0x{drift_seed:04X}", f"0x{phase_inc:04X}"))
        report(f"  segment {number}: seed 0x{drift_seed:04X}, increment 0x{phase_inc:04X}, norm {offset:+d} "
               f"from its rounding point at boundary {boundary}, {changed} output pairs change with the factor "
               f"rounded the other way ({time.time() - start:.1f} s)")
    return found


def search_ties(pool, jobs):
    report("ties: drift_rounding segments 7 to 9")
    inputs = rounding_inputs()
    found = []
    for target_number, (name, offset, period) in enumerate(TIE_TARGETS):
        number = len(NORM_TARGETS) + target_number
        entry = model.ENTRY_NAMES.index(name)
        rng = random.Random(f"drift_rounding tie {number}")
        start = time.time()
        candidates = []
        for draw in range(1, TIE_DRAWS + 1):
            drift_seed = rng.randrange(1, SEED_COUNT)
            phase_inc = rng.randrange(SEED_COUNT)
            phase_seed = rng.randrange(1, SEED_COUNT)
            commits = segment_commits(number, drift_seed, phase_inc, phase_seed)
            states = segment_states(number, commits)

            # target entry, even quotient, not saturated
            value = model.coefficient_sums(states[period - 1].q, states[period - 1].phi)[entry]
            quotient = value >> 17
            if tie_offset(value) != offset or quotient & 1:
                continue
            if model.sat(quotient, 12) == model.sat(quotient + 1, 12):
                continue

            # allow no other tie in the segment
            if exact_ties(states) != ([(period, name)] if offset == 0 else []):
                continue

            # round the entry the other way
            change = 1 if offset == 0 else -1
            changed = changed_pairs(inputs[number], commits, "coef", entry_changed(period, entry, change))
            if changed:
                candidates.append((changed, -draw, drift_seed, phase_inc, phase_seed))
                if len(candidates) == TIE_CANDIDATES:
                    break
        if not candidates:
            raise SystemExit(f"ties: nothing for segment {number} in {TIE_DRAWS} draws")

        # keep the candidate that changes most output pairs
        changed, draw, drift_seed, phase_inc, phase_seed = max(candidates)
        found.append((number, f"0x{drift_seed:04X}", f"0x{phase_inc:04X}", f"0x{phase_seed:04X}"))
        report(f"  segment {number}: seed 0x{drift_seed:04X}, increment 0x{phase_inc:04X}, phase seed "
               f"0x{phase_seed:04X}, {name} {offset} units above a tie with an even quotient in period {period}, "
               f"{changed} output pairs change with it rounded the other way (draw {-draw} of {len(candidates)} "
               f"candidates, {time.time() - start:.1f} s)")
    return found


# Newton product tree with one carry fault

def booth_row(bits, multiplicand):
    # Form a 20-bit row as pce_booth_row does, sign bit inverted
    one = (bits ^ (bits >> 1)) & 1
    two = 1 if bits in (3, 4) else 0
    negative = bits >> 2
    extended = multiplicand | ((multiplicand >> 18) << 19)
    selected = (extended if one else 0) | (((multiplicand << 1) & 0xFFFFF) if two else 0)
    flipped = selected ^ (0xFFFFF if negative else 0)
    return flipped ^ (1 << 19), negative


def product_rows(component, multiplicand, count=9):
    # Build the rows of the product tree, digit k shifted by 2k above the previous digit's negative bit
    recoded = (component & 0x3FFFF) << 1
    rows = []
    for digit in range(count):
        row, negative = booth_row((recoded >> (2 * digit)) & 7, multiplicand & 0x7FFFF)
        if digit:
            row = (row << (2 * digit)) | (previous << (2 * digit - 2))
        rows.append(row)
        previous = negative
    return rows if count < 9 else rows + [PRODUCT_OFFSET | (previous << 17) | ((1 - previous) << 16)]


def first_rows(component, multiplicand):
    return product_rows(component, multiplicand, 3)


def check_rows():
    # Compare the ten rows' sum with the product and its rounding half, so the row model is known to be right
    rng = random.Random("product rows")
    for _ in range(20000):
        component = rng.randrange(-model.COMPONENT_MAX, model.COMPONENT_MAX + 1)
        multiplicand = rng.choice((rng.randrange(1 << 18), component))
        total = sum(product_rows(component, multiplicand & 0x7FFFF)) & PRODUCT_MASK
        if total != (component * multiplicand + (1 << 16)) & PRODUCT_MASK:
            raise SystemExit(f"carry: the rows of {component} times {multiplicand} do not add up to the product")


def carry_error(rows, fault):
    # Return the change in the tree's total when one input of one carry term is inverted
    _, bit, term, inverted = fault
    values = [(row >> bit) & 1 for row in rows]
    exact = (values[0] & values[1]) | (values[0] & values[2]) | (values[1] & values[2])
    faulty = list(values)
    faulty[inverted] ^= 1
    terms = [(0, 1), (0, 2), (1, 2)]
    mutated = 0
    for pair in terms:
        source = faulty if pair == term else values
        mutated |= source[pair[0]] & source[pair[1]]
    return (mutated - exact) << (bit + 1)


def newton_with_fault(fault):
    component = fault[0]

    def newton_step(q):
        # square at pos 3 and product with the factor at pos 6 share the tree
        value = q[component]
        n = sum(x * x for x in q) + carry_error(first_rows(value, value), fault)
        factor = 3 * (1 << 16) - model.rhe(n, 18)
        result = [model.symsat18(model.rhe(x * factor, 17)) for x in q]
        product = value * factor + carry_error(first_rows(value, factor), fault)
        result[component] = model.symsat18(model.rhe(product, 17))
        return tuple(result)
    return newton_step


def carry_events(task):
    # Find the first boundary of each seed at which the fault moves the quaternion
    number, seeds, fault = task
    length, _, step = gen_cases.ROUNDING_SEGMENTS[number][:3]
    faulty_step = newton_with_fault(fault)
    events = []
    for drift_seed in seeds:
        lfsr = drift_seed
        q = (model.COMPONENT_MAX, 0, 0, 0)
        for boundary in range(2, length // model.PERIOD_PAIRS):
            rotated = model.drift_rotate(q, *model.drift_angles(lfsr, step))
            q = model.newton_step(rotated)
            if faulty_step(rotated) != q:
                events.append((drift_seed, boundary))
                break
            lfsr = model.lfsr8(lfsr)
    return events


def search_carry(pool, jobs):
    report("carry: last drift_rounding segment")
    check_rows()
    inputs = rounding_inputs()
    number = len(gen_cases.ROUNDING_SEGMENTS) - 1
    start = time.time()
    tasks = [(number, seeds, CARRY_FAULT) for seeds in seed_chunks(jobs)]
    events = sorted(event for chunk in pool.map(carry_events, tasks) for event in chunk)
    report(f"  {len(events)} seeds move the quaternion with the fault ({time.time() - start:.1f} s)")

    # keep the seed whose output shows the fault in most pairs, drawing increments only if none shows
    rng = random.Random(f"drift_rounding carry {number}")
    draws = [rng.randrange(SEED_COUNT) for _ in range(NORM_INCREMENT_DRAWS)]
    candidates = []
    for increments in ([CARRY_INCREMENT], draws):
        for drift_seed, boundary in events:
            for phase_inc in increments:
                commits = segment_commits(number, drift_seed, phase_inc)
                if exact_ties(segment_states(number, commits)):
                    continue
                changed = changed_pairs(inputs[number], commits, "newton_step", newton_with_fault(CARRY_FAULT))
                if changed:
                    candidates.append((changed, -drift_seed, phase_inc, boundary))
                    break
        if candidates:
            break
    if not candidates:
        raise SystemExit("carry: no seed shows the fault")

    changed, drift_seed, phase_inc, boundary = max(candidates)
    report(f"  segment {number}: seed 0x{-drift_seed:04X}, increment 0x{phase_inc:04X}, the fault first moves the "
           f"quaternion at boundary {boundary} and changes {changed} output pairs ({time.time() - start:.1f} s)")
    return [(number, f"0x{-drift_seed:04X}", f"0x{phase_inc:04X}")]


# drift_saturation walk

def walk_stage(task):
    # Walk one chunk of seeds, keeping the highest end in c and every saturation
    q, seeds, shortest, longest, last = task
    best = None
    hits = []
    for seed in seeds:
        lfsr = seed
        state = q
        for length in range(1, longest + 1):
            rotated = model.drift_rotate(state, *model.drift_angles(lfsr, SATURATION_STEP))
            if length <= last and gen_cases.newton_saturates(rotated):
                hits.append((length, seed))
                break
            state = model.newton_step(rotated)
            lfsr = model.lfsr8(lfsr)
            if length >= shortest and (best is None or state[2] > best[0]):
                best = (state[2], seed, length, state)
    return best, hits


def search_saturation(pool, jobs):
    report("saturation: drift_saturation walk to (0, 0, 1, 0)")
    last_boundary = SATURATION_PAIRS // model.PERIOD_PAIRS - SATURATION_MARGIN
    shortest, longest = STAGE_PERIODS
    q = (model.COMPONENT_MAX, 0, 0, 0)
    boundary = 1
    commits = []
    while True:
        start = time.time()
        longest_here = min(longest, last_boundary - boundary)
        tasks = [(q, seeds, shortest, longest_here, last_boundary - boundary) for seeds in seed_chunks(jobs)]
        results = pool.map(walk_stage, tasks)

        # stop at the earliest saturation
        hits = sorted(hit for _, chunk in results for hit in chunk)
        if hits:
            length, seed = hits[0]
            commits.append((model.PERIOD_PAIRS * boundary, seed))
            report(f"  boundary {boundary}: seed 0x{seed:04X} saturates at boundary {boundary + length} "
                   f"({len(hits)} seeds saturate, {time.time() - start:.1f} s)")
            break

        # otherwise take the seed that ends highest in c
        ends = [best for best, _ in results if best is not None]
        if not ends or longest_here < shortest:
            raise SystemExit("saturation: the walk ran out of periods")
        _, seed, length, q = max(ends, key=lambda end: (end[0], -end[1], -end[2]))
        commits.append((model.PERIOD_PAIRS * boundary, seed))
        report(f"  boundary {boundary}: seed 0x{seed:04X} for {length} periods, q = {q} "
               f"({time.time() - start:.1f} s)")
        boundary += length

    check_saturation(commits)
    return [(index, f"0x{seed:04X}") for index, seed in commits]


def check_saturation(commits):
    # Confirm on the whole case that a Newton step saturates and that wrapping changes the output
    pairs, events = gen_cases.case_drift_saturation(FD_TAPS, commits)
    segment = [Commit(event.index, event.config) for event in events]
    boundaries = gen_cases.saturating_boundaries(pairs, events, FD_TAPS)
    changed = changed_pairs(pairs, segment, "newton_step", gen_cases.newton_wrapping)
    report(f"  saturating boundaries {boundaries}, {changed} output pairs change when the Newton step wraps")
    if not boundaries or not changed:
        raise SystemExit("saturation: the case does not reach the saturation")


# main

SEARCHES = {"norm": search_norm, "ties": search_ties, "carry": search_carry, "saturation": search_saturation}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Search the drift model for the seeds of the drift cases.")
    parser.add_argument("--search", action="append", choices=list(SEARCHES),
                        help="one search (repeatable, all by default)")
    parser.add_argument("--jobs", type=int, default=min(6, os.cpu_count() or 1), help="worker processes")
    args = parser.parse_args(argv)
    with multiprocessing.Pool(args.jobs) as pool:
        for name in args.search or SEARCHES:
            start = time.time()
            found = SEARCHES[name](pool, args.jobs)
            report(f"{name}: {found} ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
