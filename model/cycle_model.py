#!/usr/bin/env python3
"""Cycle model of the posting path from the stream to the accumulator writes."""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bm25_model import PackageError, read_package

CONSTANTS = read_package(required=(
    "INTAKE_DEPTH",
    "MASK_MAX",
    "PART_N",
    "BANKS",
    "BANK_QUEUE_DEPTH",
    "LANES",
))
INTAKE_DEPTH = CONSTANTS["INTAKE_DEPTH"]
MASK_MAX = CONSTANTS["MASK_MAX"]
PART_N = CONSTANTS["PART_N"]
BANKS = CONSTANTS["BANKS"]
BANK_QUEUE_DEPTH = CONSTANTS["BANK_QUEUE_DEPTH"]

if CONSTANTS["LANES"] != 2:
    raise PackageError("the cycle model has exactly two lanes per partition")

POSTINGS_PER_BEAT = 16
SLICE_DEPTH = 2
EMPTY = -1

Result = collections.namedtuple(
    "Result",
    "cycles postings_accepted postings_written first_accept last_accept postings_per_cycle "
    "credit_stall_cycles split_beats first_write",
)


def uniform_beats(seed):
    rng = random.Random(seed)
    while True:
        yield [rng.getrandbits(16) for _ in range(POSTINGS_PER_BEAT)]


def simulate(cycles, forward=3, credit_return=4, depth=INTAKE_DEPTH, seed=1, source=None):
    """Run the posting path for a number of cycles. A beat is a list of
    window-local doc IDs (valid postings only). Without a source every
    cycle offers a beat of 16 uniform doc IDs."""
    if forward < 1 or credit_return < 1:
        raise ValueError("forward and credit return latencies must be at least one cycle")
    if source is None:
        source = uniform_beats(seed)

    ring = max(forward, credit_return) + 2
    arrivals = [[[] for _ in range(PART_N)] for _ in range(ring)]
    returns = [[0] * PART_N for _ in range(ring)]

    # router and register slice
    credit = [depth] * PART_N
    slice_queue = collections.deque()
    remaining = None
    source_done = False

    # partition state, lane stages hold a bank number or EMPTY
    intake = [collections.deque() for _ in range(PART_N)]
    read = [[EMPTY, EMPTY] for _ in range(PART_N)]
    skid = [[EMPTY, EMPTY] for _ in range(PART_N)]
    weight = [[EMPTY, EMPTY] for _ in range(PART_N)]
    product = [[EMPTY, EMPTY] for _ in range(PART_N)]
    queue_count = [[0] * BANKS for _ in range(PART_N)]
    pop_history = [[0] * BANKS for _ in range(PART_N)]

    accepted = 0
    written = 0
    first_accept = None
    last_accept = None
    first_write = None
    credit_stalls = 0
    split_beats = 0
    one_free = BANK_QUEUE_DEPTH
    two_free = BANK_QUEUE_DEPTH - 1

    for cycle in range(cycles):
        slot = cycle % ring
        slice_ready = len(slice_queue) < SLICE_DEPTH

        # credits back at the router
        returned = returns[slot]
        for part in range(PART_N):
            credit[part] += returned[part]
            returned[part] = 0

        # router, one sub-beat a cycle
        if remaining is None and slice_queue:
            remaining = [[] for _ in range(PART_N)]
            for doc in slice_queue[0]:
                remaining[doc % PART_N].append((doc // PART_N) % BANKS)
            if max(len(postings) for postings in remaining) > MASK_MAX:
                split_beats += 1

        if remaining is not None:
            chunk = [min(len(postings), MASK_MAX) for postings in remaining]
            if all(credit[part] >= chunk[part] for part in range(PART_N)):
                target = arrivals[(cycle + forward) % ring]
                for part in range(PART_N):
                    if chunk[part]:
                        credit[part] -= chunk[part]
                        target[part].extend(remaining[part][:chunk[part]])
                        del remaining[part][:chunk[part]]
                if not any(remaining):
                    slice_queue.popleft()
                    remaining = None
            else:
                credit_stalls += 1

        # stream acceptance, tready from the slice occupancy at the start of the cycle
        if slice_ready and not source_done:
            beat = next(source, None)
            if beat is None:
                source_done = True
            else:
                slice_queue.append(beat)
                if beat:
                    accepted += len(beat)
                    if first_accept is None:
                        first_accept = cycle
                    last_accept = cycle

        # partitions
        credit_slot = returns[(cycle + credit_return) % ring]
        for part in range(PART_N):
            count = queue_count[part]
            history = pop_history[part]
            lane_read = read[part]
            lane_skid = skid[part]
            lane_weight = weight[part]
            lane_product = product[part]
            queue = intake[part]

            # crossbar grants from the registered bank queue counts
            bank0 = lane_product[0]
            bank1 = lane_product[1]
            grant0 = bank0 != EMPTY and count[bank0] < one_free
            if bank1 == EMPTY:
                grant1 = False
            elif bank0 == bank1:
                grant1 = count[bank1] < two_free
            else:
                grant1 = count[bank1] < one_free
            stall0 = bank0 != EMPTY and not grant0
            stall1 = bank1 != EMPTY and not grant1

            # intake hand-out, lane 1 takes the head when lane 0 cannot
            able0 = not stall0 and lane_skid[0] == EMPTY
            able1 = not stall1 and lane_skid[1] == EMPTY
            waiting = len(queue)
            take0 = able0 and waiting >= 1
            take1 = able1 and (waiting >= 2 if able0 else waiting >= 1)
            taken0 = queue.popleft() if take0 else EMPTY
            taken1 = queue.popleft() if take1 else EMPTY
            pops = take0 + take1
            if pops:
                credit_slot[part] += pops

            # A read issues only in a cycle without a write, and the write comes
            # three cycles after the read.
            for bank in range(BANKS):
                entries = count[bank]
                past = history[bank]
                if past & 4:
                    written += 1
                    if first_write is None:
                        first_write = cycle
                if entries or past:
                    pop = entries > 0 and not past & 4
                    history[bank] = ((past << 1) | pop) & 7
                    count[bank] = entries - pop

            # pushes land behind the pop
            if grant0:
                count[bank0] += 1
            if grant1:
                count[bank1] += 1
            if max(count) > BANK_QUEUE_DEPTH:
                raise AssertionError(f"bank queue overflow in partition {part}, cycle {cycle}")

            # lane stages
            for lane, stalled, taken in ((0, stall0, taken0), (1, stall1, taken1)):
                if stalled:
                    if lane_read[lane] != EMPTY:
                        if lane_skid[lane] != EMPTY:
                            raise AssertionError(f"lane skid overrun in partition {part}, cycle {cycle}")
                        lane_skid[lane] = lane_read[lane]
                else:
                    lane_product[lane] = lane_weight[lane]
                    lane_weight[lane] = lane_skid[lane] if lane_skid[lane] != EMPTY else lane_read[lane]
                    lane_skid[lane] = EMPTY
                lane_read[lane] = taken

            # intake write of the sub-beat that arrives in this cycle
            landing = arrivals[slot][part]
            if landing:
                queue.extend(landing)
                landing.clear()
                if len(queue) > depth:
                    raise AssertionError(f"intake overflow in partition {part}, cycle {cycle}")

    span = (last_accept - first_accept + 1) if accepted else 0
    return Result(
        cycles=cycles,
        postings_accepted=accepted,
        postings_written=written,
        first_accept=first_accept,
        last_accept=last_accept,
        postings_per_cycle=accepted / span if span else 0.0,
        credit_stall_cycles=credit_stalls,
        split_beats=split_beats,
        first_write=first_write,
    )


def lone_posting_latency(forward=3, credit_return=4):
    """Cycles from the acceptance of a beat with one posting to its bank write."""
    result = simulate(40, forward, credit_return, source=iter([[0x0123]]))
    return result.first_write - result.first_accept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--forward", type=int, default=3,
                        help="router decision to intake write, in cycles")
    parser.add_argument("--credit-return", type=int, default=4,
                        help="intake pop to a usable credit at the router, in cycles")
    parser.add_argument("--depth", type=int, default=INTAKE_DEPTH)
    parser.add_argument("--only-default", action="store_true")
    arguments = parser.parse_args()

    default = (arguments.forward, arguments.credit_return, arguments.depth)
    configurations = [
        ("seven-cycle loop", 3, 3, 32),
        ("eight-cycle loop", 3, 4, 32),
        ("seven-cycle loop", 3, 3, 24),
        ("eight-cycle loop", 3, 4, 24),
        ("two cycles each way", 2, 2, 32),
        ("two cycles each way", 2, 2, 24),
    ]
    if arguments.only_default:
        configurations = [("selected", *default)]
    elif default not in [configuration[1:] for configuration in configurations]:
        configurations.insert(0, ("selected", *default))

    print(f"seed {arguments.seed}, {arguments.cycles} cycles, 16 uniform postings a beat, beats always offered")
    print(f"{'configuration':<22} {'F':>2} {'R':>2} {'loop':>4} {'depth':>5} {'postings/cycle':>15} {'credit stalls':>14}")
    figure = None
    for name, forward, credit_return, depth in configurations:
        result = simulate(arguments.cycles, forward, credit_return, depth, arguments.seed)
        marker = ""
        if (forward, credit_return, depth) == default:
            figure = result.postings_per_cycle
            marker = "  (figure)"
        loop = forward + 1 + credit_return
        stalls = result.credit_stall_cycles / arguments.cycles
        print(f"{name:<22} {forward:>2} {credit_return:>2} {loop:>4} {depth:>5} "
              f"{result.postings_per_cycle:>15.3f} {stalls:>13.1%}{marker}")

    print(f"lone posting, acceptance to bank write: {lone_posting_latency(arguments.forward)} cycles")
    print(f"FIGURE postings_per_cycle {figure:.3f}")


if __name__ == "__main__":
    main()
