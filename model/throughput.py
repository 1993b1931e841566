#!/usr/bin/env python3

import argparse
import collections
import random
import sys

SLOTS = 4                                        # lookups a launch, responses a cycle
LOOKUP_QUEUE_DEPTH = 16
MERGE_DEPTH = 8

# one-way delays in cycles, chosen so that both credit loops take eight cycles
LOOKUP_FORWARD = 2                               # launch register to the bank queue
LOOKUP_CREDIT_RETURN = 4                         # queue entry freed to the top counter
BANK_PIPELINE = 2                                # queue read to the bank response register
RESPONSE_FORWARD = 2                             # bank response register to the merge FIFO
RESPONSE_CREDIT_RETURN = 3                       # merge FIFO pop to the bank counter


def lookup_credit_loop():
    # counter update, registered issue flag, launch, travel to the queue
    return LOOKUP_CREDIT_RETURN + 1 + 1 + LOOKUP_FORWARD


def response_credit_loop():
    # pop, credit return, queue read, bank pipeline, travel to the merge FIFO
    return 1 + RESPONSE_CREDIT_RETURN + BANK_PIPELINE + RESPONSE_FORWARD


def run(banks, cycles, warm_up, seed):
    generator = random.Random(seed)
    in_flight = collections.defaultdict(list)    # cycle -> events
    queues = [collections.deque() for _ in range(banks)]
    merges = [collections.deque() for _ in range(banks)]
    lookup_credits = [LOOKUP_QUEUE_DEPTH] * banks
    response_credits = [MERGE_DEPTH] * banks
    unaccounted = None                            # last launch, not yet in the counters
    issue_flag = True
    pointer = 0
    answered = 0
    launches = 0

    for cycle in range(cycles):
        for kind, bank in in_flight.pop(cycle, []):
            if kind == 'lookup':
                queues[bank].append(cycle)
            elif kind == 'lookup_credit':
                lookup_credits[bank] += 1
            elif kind == 'response':
                merges[bank].append(cycle)
            elif kind == 'response_credit':
                response_credits[bank] += 1

        # response merge: up to four banks a cycle, round robin
        popped = 0
        for step in range(banks):
            bank = (pointer + step) % banks
            if popped == SLOTS:
                break
            if merges[bank]:
                merges[bank].popleft()
                popped += 1
                in_flight[cycle + RESPONSE_CREDIT_RETURN].append(('response_credit', bank))
        pointer = (pointer + 1) % banks
        if cycle >= warm_up:
            answered += popped

        # bank lookups: one a cycle with a response credit
        for bank in range(banks):
            if queues[bank] and response_credits[bank]:
                queues[bank].popleft()
                response_credits[bank] -= 1
                in_flight[cycle + LOOKUP_CREDIT_RETURN].append(('lookup_credit', bank))
                in_flight[cycle + BANK_PIPELINE + RESPONSE_FORWARD].append(('response', bank))

        # counters take in the launch of the cycle before
        if unaccounted is not None:
            for bank in unaccounted:
                lookup_credits[bank] -= 1
                assert lookup_credits[bank] >= 0, "lookup queue overflow"

        # whole-warp launch on the registered flag
        launched = None
        if issue_flag:
            launched = [generator.randrange(banks) for _ in range(SLOTS)]
            for bank in launched:
                in_flight[cycle + LOOKUP_FORWARD].append(('lookup', bank))
            launches += 1
        reserve = SLOTS if launched is not None else 0
        issue_flag = all(credit - reserve >= SLOTS for credit in lookup_credits)
        unaccounted = launched

    return answered / (cycles - warm_up), launches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cycles', type=int, default=100000)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    targets = {8: 3.4, 4: 2.6}
    failed = 0
    print(f"credit loops: lookup {lookup_credit_loop()} cycles, response {response_credit_loop()} cycles")
    for banks, target in targets.items():
        rate, _ = run(banks, arguments.cycles, 1000, arguments.seed)
        verdict = "meets" if rate >= target else "misses"
        print(f"banks {banks}: {rate:.3f} lookups a cycle over {arguments.cycles} cycles, {verdict} {target}")
        failed += rate < target
    print(f"{len(targets) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
