#!/usr/bin/env python3
import math

CORE_NS = 11.904
APB_NS = 40.0
PHASES = 4000
TRANSFERS = 400


def edge(after, count, period, phase):
    # The count-th rising edge strictly after a time, for edges at phase + k * period
    first = math.floor((after - phase) / period) + 1
    return phase + (first + count - 1) * period


def worst_at(phase):
    # Core edges lie at multiples of CORE_NS and APB edges at phase + k * APB_NS.
    core = lambda after, count: edge(after, count, CORE_NS, 0.0)
    apb = lambda after, count: edge(after, count, APB_NS, phase)

    # A write completes at APB edge W. Its request rises two APB edges later when the
    # handshake is idle, and beats carry the set from the sixth core edge after that.
    write = phase
    idle = core(apb(write, 2), 6) - write

    # Behind a request that rose at W itself, the next request waits for the commit (five
    # core edges), the fall of the request (three APB), the fall of the acknowledge (three
    # core) and three more APB edges.
    commit = core(write, 5)
    request = apb(core(apb(commit, 3), 3), 3)
    behind = core(request, 6) - write

    # Status requests follow each other: commit at the fifth APB edge, request falls three
    # core edges later, acknowledge falls three APB edges after that, next request three
    # core edges on. An event at core edge E joins the pending set at E + 2 and leaves with
    # the first request after that edge. A read whose setup phase ends at the sixth APB edge
    # after that request returns it.
    requests = [core(0.0, 1)]
    for _ in range(TRANSFERS):
        requests.append(core(apb(core(apb(requests[-1], 5), 3), 3), 3))
    status = 0.0
    status_edges = 0
    carrier = 0
    for index in range(1, int(requests[-2] / CORE_NS)):
        event = index * CORE_NS
        while requests[carrier] <= core(event, 2):
            carrier += 1
        read = apb(requests[carrier], 6)
        status = max(status, read - event)
        status_edges = max(status_edges, math.floor((read - phase) / APB_NS)
                           - math.floor((event - phase) / APB_NS))
    return idle, behind, status, status_edges


def main():
    worst = [0.0, 0.0, 0.0, 0]
    for index in range(PHASES):
        # half a step off the grid, so that no two edges coincide
        times = worst_at((index + 0.5) * APB_NS / PHASES)
        worst = [max(a, b) for a, b in zip(worst, times)]
    print(f"parameter write to beats, idle       {math.ceil(worst[0] * 1000) / 1000:8.3f} ns")
    print(f"parameter write to beats, behind     {math.ceil(worst[1] * 1000) / 1000:8.3f} ns")
    print(f"core event to a STATUS read          {math.ceil(worst[2] * 1000) / 1000:8.3f} ns")
    print(f"core event to a STATUS read          {worst[3]:8d} APB edges")


if __name__ == "__main__":
    main()
