#!/usr/bin/env python3
"""Cycle model of the Longyan-WDD windows, allocator, buffers and egress."""

import argparse
import sys
import time
from collections import deque

from reference import CHANNELS, LINE_BITS, PORTS, SplitMix64, channel_of

CORE_PS = 1000
CHAN_PS = 1250
# Chan edges are offset so that they never meet a core edge.
CHAN_PHASE_PS = 310

BUFFER_BEATS = 128
B_QUEUE_LINES = 48
GRANT_TO_WRITE = 3
ISSUE_TO_VALID = 2
CREDIT_LIMIT = 32
CREDIT_LATENCY = 16
STALL_CLOCKS = 100

SELECTS = (0x5A3C96E1, 0x2E971B4D)
WORKLOAD_SETS = 8


class Line:
    __slots__ = ("channel", "taken", "granted", "written")

    def __init__(self, channel):
        self.channel = channel
        self.taken = []
        self.granted = 0
        self.written = None


class Port:
    def __init__(self):
        self.source = None
        self.window = []
        self.b_queue = deque()
        self.awaiting_w = deque()
        self.awready = False
        self.wready = False
        self.w_edges = []


class Channel:
    def __init__(self):
        # core side
        self.granted = 0
        self.write_pointer = 0
        self.pending_writes = deque()
        self.read_sync = [0, 0]

        # chan side
        self.write_sync = [0, 0]
        self.read_pointer = 0
        self.outstanding = 0
        self.pending_valid = deque()
        self.credits_due = deque()
        self.stall_from = -1
        self.stall_until = -1
        self.sent_edges = []

    def free(self):
        return BUFFER_BEATS - (self.granted - self.read_sync[1])


class Model:
    b_queue_peak = {}

    def __init__(self, depth, selects=SELECTS):
        self.depth = depth
        self.selects = selects
        self.ports = [Port() for _ in range(PORTS)]
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.core_edge = 0
        self.chan_edge = 0
        self.round_robin = [0] * CHANNELS

    # core clock

    def core_step(self):
        edge = self.core_edge

        # buffer writes granted three edges ago
        for channel in self.channels:
            while channel.pending_writes and channel.pending_writes[0][0] == edge:
                _, line, beat = channel.pending_writes.popleft()
                channel.write_pointer += 1
                if beat == 1:
                    line.written = edge

        # requests, oldest line per channel and port
        requests = [[None] * CHANNELS for _ in range(PORTS)]
        for p, port in enumerate(self.ports):
            for line in port.window:
                c = line.channel
                if requests[p][c] is not None:
                    continue
                requests[p][c] = False
                ready = len(line.taken) > line.granted and line.taken[line.granted] < edge
                if ready and self.channels[c].free() > 0:
                    requests[p][c] = line

        # separable allocator, two passes: every free port offers its oldest
        # ready line, and each channel takes one offer in round-robin order
        grants = []
        port_busy = [False] * PORTS
        channel_busy = [False] * CHANNELS
        for _ in range(2):
            offers = [[] for _ in range(CHANNELS)]
            for p, port in enumerate(self.ports):
                if port_busy[p]:
                    continue
                for line in port.window:
                    c = line.channel
                    if requests[p][c] is line and not channel_busy[c]:
                        offers[c].append(p)
                        break
            for c in range(CHANNELS):
                if not offers[c]:
                    continue
                p = min(offers[c], key=lambda port: (port - self.round_robin[c]) % PORTS)
                self.round_robin[c] = (p + 1) % PORTS
                port_busy[p] = True
                channel_busy[c] = True
                grants.append((p, requests[p][c]))

        # B, AW and W handshakes
        for port in self.ports:
            # bvalid is registered from the written flag, two edges after the write
            if port.b_queue and port.b_queue[0].written is not None \
                    and port.b_queue[0].written + 2 <= edge:
                port.b_queue.popleft()

            if port.awready and port.source is not None:
                line = Line(channel_of(next(port.source), *self.selects))
                port.window.append(line)
                port.b_queue.append(line)
                port.awaiting_w.append(line)

            if port.wready:
                line = port.awaiting_w[0]
                line.taken.append(edge)
                port.w_edges.append(edge)
                if len(line.taken) == 2:
                    port.awaiting_w.popleft()

        # grants take a buffer place and free the entry after beat 1
        for p, line in grants:
            channel = self.channels[line.channel]
            channel.granted += 1
            channel.pending_writes.append((edge + GRANT_TO_WRITE, line, line.granted))
            line.granted += 1
            if line.granted == 2:
                self.ports[p].window.remove(line)

        # An entry freed by this edge's grant already counts for awready.
        # Freeing it from the registered grant instead costs a cycle per line,
        # which holds depth 2 to 0.8 beat per cycle even without contention.
        peak = self.b_queue_peak.get(self.depth, 0)
        for port in self.ports:
            peak = max(peak, len(port.b_queue))
            port.awready = len(port.window) < self.depth and len(port.b_queue) < B_QUEUE_LINES
            port.wready = bool(port.awaiting_w)
        self.b_queue_peak[self.depth] = peak

        for channel in self.channels:
            channel.read_sync = [channel.read_pointer, channel.read_sync[0]]

        self.core_edge += 1

    # channel clock

    def chan_step(self):
        edge = self.chan_edge
        for channel in self.channels:
            # at most one credit pulse per cycle, none during a stall
            credit = 0
            stalled = channel.stall_from <= edge < channel.stall_until
            if not stalled and channel.credits_due and channel.credits_due[0] <= edge:
                channel.credits_due.popleft()
                credit = 1

            while channel.pending_valid and channel.pending_valid[0] == edge:
                channel.pending_valid.popleft()
                channel.sent_edges.append(edge)
                channel.credits_due.append(edge + CREDIT_LATENCY)

            issue = 0
            if channel.write_sync[1] > channel.read_pointer and channel.outstanding < CREDIT_LIMIT:
                issue = 1
                channel.read_pointer += 1
                channel.pending_valid.append(edge + ISSUE_TO_VALID)
            channel.outstanding += issue - credit

            channel.write_sync = [channel.write_pointer, channel.write_sync[0]]

        self.chan_edge += 1

    def run_until(self, picoseconds):
        while True:
            core_time = self.core_edge * CORE_PS
            chan_time = self.chan_edge * CHAN_PS + CHAN_PHASE_PS
            if min(core_time, chan_time) >= picoseconds:
                return
            if core_time < chan_time:
                self.core_step()
            else:
                self.chan_step()

    def stall_channel(self, c, start_edge):
        self.channels[c].stall_from = start_edge
        self.channels[c].stall_until = start_edge + STALL_CLOCKS

    def occupancy(self):
        return [channel.granted - channel.read_pointer for channel in self.channels]


# line sources

def sequential(base):
    line = base
    while True:
        yield line
        line += 1


def sequential_to(base, channel, selects):
    for line in sequential(base):
        if channel_of(line, *selects) == channel:
            yield line


def uniform(seed):
    rng = SplitMix64(seed)
    while True:
        yield rng.bits(LINE_BITS)


def workload_sets():
    """Selects and base spacing of the sequential runs, the first from the directed case."""
    rng = SplitMix64(0x6D61736B)
    sets = [(SELECTS, 22)]
    while len(sets) < WORKLOAD_SETS:
        selects = (rng.bits(31) or 1, rng.bits(31) or 1)
        sets.append((selects, 10 + 4 * rng.below(5)))
    return sets


def base_of(port, shift=22):
    return (port + 1) << shift


def feed(model, make_source):
    for p, port in enumerate(model.ports):
        port.source = make_source(p)


# figures

def rate(edges, start, stop):
    return sum(1 for edge in edges if start <= edge < stop) / (stop - start)


def milli(values):
    return round(1000 * sum(values) / len(values))


def ingress_milli(depth):
    model = Model(depth)
    feed(model, lambda p: sequential_to(base_of(p), p, SELECTS))
    model.run_until(600 * CORE_PS)
    figures = []
    for port in model.ports:
        start = port.w_edges[0]
        figures.append(rate(port.w_edges, start, start + 400))
    return round(1000 * min(figures))


def drain(model, clocks):
    start = model.chan_edge
    model.run_until((start + clocks) * CHAN_PS + CHAN_PHASE_PS)
    return milli([rate(channel.sent_edges, start, start + clocks) for channel in model.channels])


def stall(model, stalled):
    """Rate of the other channels while one channel gets no credit."""
    start = model.chan_edge
    model.stall_channel(stalled, start)
    model.run_until((start + STALL_CLOCKS) * CHAN_PS + CHAN_PHASE_PS)
    return milli([rate(channel.sent_edges, start, start + STALL_CLOCKS)
                  for c, channel in enumerate(model.channels) if c != stalled])


def sequential_figures(depth, selects, shift):
    model = Model(depth, selects)
    feed(model, lambda p: sequential(base_of(p, shift)))
    model.run_until(3000 * CORE_PS)
    steady = drain(model, 4000)
    filled = model.occupancy()
    isolation = stall(model, 0)

    # drain once the stall's backlog has cleared
    model.run_until((model.chan_edge + 1000) * CHAN_PS)
    after = drain(model, 8000)
    return steady, isolation, after, filled


def near_empty_isolation(depth, selects, shift):
    """Channel 0 full and the other buffers empty when the stall starts."""
    model = Model(depth, selects)
    feed(model, lambda p: sequential_to(base_of(p, shift), 0, selects))
    model.run_until(1500 * CORE_PS)
    occupancy = model.occupancy()

    feed(model, lambda p: sequential(base_of(p, shift) + 0x10000))
    return stall(model, 0), occupancy


def random_figures(depth):
    model = Model(depth)
    feed(model, lambda p: uniform(0x5EED0 + p))
    model.run_until(3000 * CORE_PS)
    steady = drain(model, 20000)

    isolation = []
    for index in range(16):
        isolation.append(stall(model, index % CHANNELS))
        model.run_until((model.chan_edge + 900) * CHAN_PS)
    return steady, round(sum(isolation) / len(isolation))


def main(argv):
    parser = argparse.ArgumentParser(description="Longyan-WDD cycle model")
    parser.add_argument("--depths", default="1,2,3", help="LOOKASIDE_DEPTH values")
    args = parser.parse_args(argv)

    started = time.time()
    rows = []
    notes = []
    for depth in [int(value) for value in args.depths.split(",")]:
        ingress = ingress_milli(depth)

        # sequential figures are the lowest over the workload sets
        sequential_runs = []
        occupancy = None
        for selects, shift in workload_sets():
            drain_milli, isolation, after, filled = sequential_figures(depth, selects, shift)
            near_empty, occupancy = near_empty_isolation(depth, selects, shift)
            sequential_runs.append((drain_milli, isolation, near_empty, after, min(filled)))
        lowest = [min(run[k] for run in sequential_runs) for k in range(4)]

        random_drain, random_isolation = random_figures(depth)
        rows.append((depth, ingress, *lowest, random_drain, random_isolation))
        notes.append("depth %d: sequential drain %d to %d, emptiest buffer at the stall %d beats, "
                     "near-empty case from %s, B queue peak %d lines"
                     % (depth, lowest[0], max(run[0] for run in sequential_runs),
                        min(run[4] for run in sequential_runs), occupancy,
                        Model.b_queue_peak[depth]))

    headers = ("depth", "ingress", "drain", "isolation", "near empty", "after stall",
               "random drain", "random isolation")
    widths = [len(header) for header in headers]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for note in notes:
        print(note)
    print("%.1f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
