#!/usr/bin/env python3
import math

CORE_NS = 11.904
APB_NS = 40.0
PHASES = 4000
TRANSFERS = 400

# Pending edge of each kind of status event, in core edges after the edge E that
# the RTL counts from. STATUS bits 0 to 4 pass O_status_event of pixel_module,
# set at E + 1. Bit 5 is the depth FIFO's O_frame_done, set at the accepting
# edge of the last beat itself.
PIXEL_PENDING = 2
FRAME_PENDING = 1


def worst_at(phase):
    # Core edge k lies at k * CORE_NS and APB edge j at phase + j * APB_NS. Edges are
    # handled by index, so that no edge is compared with itself in floating point.
    def core(apb_edge, count):
        return math.floor((phase + apb_edge * APB_NS) / CORE_NS) + count

    def apb(core_edge, count):
        return math.floor((core_edge * CORE_NS - phase) / APB_NS) + count

    def span(core_edge, apb_edge):
        return phase + apb_edge * APB_NS - core_edge * CORE_NS

    # A write completes at APB edge W = 0. Its request rises two APB edges later when the
    # handshake is idle, and beats carry the set from the sixth core edge after that.
    idle = core(2, 6) * CORE_NS - phase

    # Behind a request that rose at W itself, the next request waits for the commit (five
    # core edges), the fall of the request (three APB), the fall of the acknowledge (three
    # core) and three more APB edges.
    commit = core(0, 5)
    request = apb(core(apb(commit, 3), 3), 3)
    behind = core(request, 6) * CORE_NS - phase

    # Status requests follow each other: commit at the fifth APB edge, request falls three
    # core edges later, acknowledge falls three APB edges after that, next request three
    # core edges on.
    requests = [1]
    for _ in range(TRANSFERS):
        requests.append(core(apb(core(apb(requests[-1], 5), 3), 3), 3))

    # An event leaves with the first request after its pending edge. STATUS takes it at the
    # fifth APB edge after that request, which is also the last edge at which either reset
    # can still lose it. A read whose setup phase ends at the sixth APB edge returns it, and
    # the interrupt register rises at that edge when the bit's enable is set.
    worst = {}
    for kind, pending in (("pixel", PIXEL_PENDING), ("frame", FRAME_PENDING)):
        carrier = 0
        set_time = 0.0
        set_edges = 0
        for event in range(1, requests[-2]):
            while requests[carrier] <= event + pending:
                carrier += 1
            taken = apb(requests[carrier], 5)
            set_time = max(set_time, span(event, taken))
            set_edges = max(set_edges, taken - apb(event, 0))
        worst[kind] = (set_time, set_edges, set_time + APB_NS, set_edges + 1)
    return idle, behind, worst


def nanoseconds(value):
    return f"{math.ceil(value * 1000) / 1000:8.3f} ns"


def main():
    idle = 0.0
    behind = 0.0
    worst = {"pixel": (0.0, 0, 0.0, 0), "frame": (0.0, 0, 0.0, 0)}
    for index in range(PHASES):
        # half a step off the grid, so that no two edges coincide
        phase_idle, phase_behind, phase_worst = worst_at((index + 0.5) * APB_NS / PHASES)
        idle = max(idle, phase_idle)
        behind = max(behind, phase_behind)
        for kind in worst:
            worst[kind] = tuple(max(a, b) for a, b in zip(worst[kind], phase_worst[kind]))

    pixel = worst["pixel"]
    frame = worst["frame"]
    print(f"parameter write to beats, idle        {nanoseconds(idle)}")
    print(f"parameter write to beats, behind      {nanoseconds(behind)}")
    print(f"core event to a STATUS read           {nanoseconds(pixel[2])}")
    print(f"core event to a STATUS read           {pixel[3]:8d} APB edges")
    print(f"core event to STATUS set, loss window {nanoseconds(pixel[0])}")
    print(f"core event to STATUS set, loss window {pixel[1]:8d} APB edges")
    print(f"last depth beat to bit 5 set          {nanoseconds(frame[0])}")
    print(f"last depth beat to bit 5 set          {frame[1]:8d} APB edges")
    print(f"last depth beat to a STATUS read      {nanoseconds(frame[2])}")
    print(f"last depth beat to a STATUS read      {frame[3]:8d} APB edges")
    print(f"last depth beat to IO_apb_irq rising  {nanoseconds(frame[2])}")
    print(f"last depth beat to IO_apb_irq rising  {frame[3]:8d} APB edges")


if __name__ == "__main__":
    main()
