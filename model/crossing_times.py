#!/usr/bin/env python3
import math
import sys

CORE_PERIODS_NS = (11.904, 10.416)
APB_NS = 40.0
PHASES = 4000
TRANSFERS = 400
RELEASE_PHASES = 400
RELEASES = 40

# Pending edge of each kind of status event, in core edges after the edge E that
# the RTL counts from. STATUS bits 0 to 4 pass O_status_event of pixel_module,
# set at E + 1. Bit 5 is the depth FIFO's O_frame_done, set at the accepting
# edge of the last beat itself.
PIXEL_PENDING = 2
FRAME_PENDING = 1


def edges(core_ns, phase):
    # Core edge k lies at k * core_ns and APB edge j at phase + j * APB_NS. Edges are
    # handled by index, so that no edge is compared with itself in floating point.
    def core(apb_edge, count):
        return math.floor((phase + apb_edge * APB_NS) / core_ns) + count

    def apb(core_edge, count):
        return math.floor((core_edge * core_ns - phase) / APB_NS) + count

    def span(core_edge, apb_edge):
        return phase + apb_edge * APB_NS - core_edge * core_ns

    return core, apb, span


def following(request, core, apb):
    return core(apb(core(apb(request, 5), 3), 3), 3)


def worst_at(core_ns, phase):
    core, apb, span = edges(core_ns, phase)

    # A write completes at APB edge W = 0. Its request rises two APB edges later when the
    # handshake is idle, and beats carry the set from the sixth core edge after that.
    idle = core(2, 6) * core_ns - phase

    # Behind a request that rose at W itself, the next request waits for the commit (five
    # core edges), the fall of the request (three APB), the fall of the acknowledge (three
    # core) and three more APB edges.
    commit = core(0, 5)
    request = apb(core(apb(commit, 3), 3), 3)
    behind = core(request, 6) * core_ns - phase

    # Status requests follow each other: commit at the fifth APB edge, request falls three
    # core edges later, acknowledge falls three APB edges after that, next request three
    # core edges on.
    requests = [1]
    for _ in range(TRANSFERS):
        requests.append(following(requests[-1], core, apb))
    transfer = max(later - earlier for earlier, later in zip(requests, requests[1:]))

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
    return idle, behind, worst, transfer


# RESET RELEASE
# A reset is released at time release, between core edges 0 and 1. Both sides of the
# status handshake leave reset at the second edge of their own clock after it, so the
# first request rises at core edge 3 and the APB side samples it from its third edge
# on. That request takes the pending set as reset left it, and an event that would
# join the set before edge 3 is lost. Events up to the second request go with it,
# later ones with requests that follow each other as in steady running. Edges are
# counted from the release, the first edge after it being edge 1.
def after_release(core_ns, phase, release):
    core, apb, _ = edges(core_ns, phase)
    first_apb = math.floor((release - phase) / APB_NS) + 1

    requests = [3]
    sample = max(first_apb + 2, apb(requests[0], 1))
    commit = sample + 4
    requests.append(core(apb(core(commit, 3), 3), 3))
    for _ in range(3):
        requests.append(following(requests[-1], core, apb))

    first_taken = 0
    later_edges = 0
    for pending in (PIXEL_PENDING, FRAME_PENDING):
        for event in range(requests[0] - pending, requests[-2]):
            carrier = 0
            while requests[carrier] <= event + pending:
                carrier += 1
            taken = apb(requests[carrier], 5)
            if carrier == 1:
                first_taken = max(first_taken, taken - first_apb + 1)
            else:
                later_edges = max(later_edges, taken - apb(event, 0))
    return commit - first_apb + 1, first_taken, later_edges, requests[1]


def nanoseconds(value):
    return f"{math.ceil(value * 1000) / 1000:8.3f} ns"


def report(core_ns):
    idle = 0.0
    behind = 0.0
    transfer = 0
    worst = {"pixel": (0.0, 0, 0.0, 0), "frame": (0.0, 0, 0.0, 0)}
    for index in range(PHASES):
        # half a step off the grid, so that no two edges coincide
        phase_idle, phase_behind, phase_worst, phase_transfer = worst_at(core_ns, (index + 0.5) * APB_NS / PHASES)
        idle = max(idle, phase_idle)
        behind = max(behind, phase_behind)
        transfer = max(transfer, phase_transfer)
        for kind in worst:
            worst[kind] = tuple(max(a, b) for a, b in zip(worst[kind], phase_worst[kind]))

    pixel = worst["pixel"]
    frame = worst["frame"]
    print(f"core_clk {core_ns:.3f} ns, apb_clk {APB_NS:.1f} ns, {APB_NS / core_ns:.2f} core cycles per APB cycle")
    print(f"parameter write to beats, idle        {nanoseconds(idle)}")
    print(f"parameter write to beats, behind      {nanoseconds(behind)}")
    print(f"status request to the next request    {transfer:8d} core edges")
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

    first_commit = 0
    first_taken = 0
    later_edges = 0
    second = []
    for index in range(RELEASE_PHASES):
        phase = (index + 0.5) * APB_NS / RELEASE_PHASES
        for step in range(RELEASES):
            commit, taken, later, request = after_release(core_ns, phase, (step + 0.5) * core_ns / RELEASES)
            first_commit = max(first_commit, commit)
            first_taken = max(first_taken, taken)
            later_edges = max(later_edges, later)
            second.append(request)
    print(f"reset to the first status commit      {first_commit:8d} APB edges")
    print(f"reset to the second status request    {min(second):5d} to {max(second)} core edges")
    print(f"reset to STATUS set, second transfer  {first_taken:8d} APB edges")
    print(f"reset to STATUS read, second transfer {first_taken + 1:8d} APB edges")
    print(f"later event to STATUS set after reset {later_edges:8d} APB edges")


def main():
    periods = [float(value) for value in sys.argv[1:]] or CORE_PERIODS_NS
    for index, core_ns in enumerate(periods):
        if index > 0:
            print()
        report(core_ns)


if __name__ == "__main__":
    main()
