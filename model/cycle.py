#!/usr/bin/env python3
"""Cycle model of Longyan-WDD that follows the RTL edge by edge, driven the
way the bench (tb/wdd_tb.sv) drives the block.

Every register that decides when a beat moves is modelled at the edge where
the RTL loads it: the ingress window entries (wdd_ingress.sv), the two-pass
allocator and its round-robin pointers (wdd_allocator.sv), the crossbar's
two stages (wdd_crossbar.sv), the core side of each buffer with its free
count, can_grant and the two-flop pointer synchronizers
(wdd_channel_buffer.sv), egress with its credit count and read pipeline
(wdd_egress.sv), and the B queue. The bench side follows wdd_tb.sv: its
masters (AW and W valid independently, each as soon as its queue holds
something), its stream engine at every falling core edge, its controller
model with credit limit 16 and return latency 3, its measurement tasks and
its clocks (core 1.0 ns, chan 1.25 ns from the phase that the bench derives
from the run's name).

Release 1.0 timing, for one line without contention (AW handshake at edge
E with W beat 0, beat 1 at E+1): the AW is registered at E and the hash
result reaches the entry at E+1; beat 0's grant is registered at E+2 and
beat 1's at E+3, which frees the entry and registers awready, so the next AW
is taken at E+4; each beat is written three edges after its grant (E+5 and
E+6). The buffer's free count takes a grant one edge after the grant
register and gets a place back two core edges after the read pointer moves,
and can_grant keeps one place back while a grant may be in flight.

Schemes (--scheme) change the ingress only:
  base        release 1.0 as above.
  input-hash  shape check and hash from the AW inputs: the entry holds its
              channel at E, beat 0 is granted at E+1 (turnover 3 cycles).
  early-aw    awready is also registered high while an entry has beat 0
              granted and beat 1 received; the AW then goes into the entry
              that its beat 1 grant frees in the same cycle, or else into a
              holding register (its hash ready) until an entry is freed.
  beat-skid   an entry whose beat 0 is granted (beat 1 received) is freed
              and its beat 1 moves to a one-beat skid register per port,
              which requests as the oldest line of its channel.
  line-turn   input-hash, and the allocator leaves a channel's round-robin
              turn at the port it granted a beat 0 to (round_robin <= port,
              not port + 1), so that port comes first at that channel until
              the channel grants its beat 1 or, while the port does not
              request it (beat 1 not yet received), grants another port.
              This is the RTL of commit 222cab5.
Two variants of line-turn that keep two lines per port and add no holding
or skid register (not in the RTL; for the random-traffic analysis):
  max-match   the allocator takes a maximum matching of ports to channels
              whenever the two-pass result is not one (most ports given
              their oldest request, then the round-robin order): the most
              grants any allocator can give in a cycle.
  sure-free   a port offers a line's beat 1 before any beat 0; awready and
              wready are also registered high when the next cycle's beat 1
              grant is certain (the port's oldest line with beat 0 granted
              has beat 1 received, the channel's turn is at the port and its
              registered can_grant is high), and the AW or beat 0 then goes
              into the entry that grant frees at the same edge. This removes
              the free cycle an entry spends between lines.
--lag N makes the master hold W beat 0 of each line until N cycles after its
AW handshake (W beats back to back otherwise); lag 0 is the bench's master.
A negative N holds each AW until -N cycles after its line's W beat 0
handshake (W before AW; beat 1 still needs the AW, as wready allows).

Python 3 standard library only, about five minutes with the default
two worker processes. Run from anywhere: python3 model/cycle.py --help
"""

import argparse
import os
import sys
import time
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from reference import SplitMix64  # noqa: E402

PORTS = 4
CHANNELS = 4
BUFFER_BEATS = 128
BQUEUE_DEPTH = 48
MASK31 = (1 << 31) - 1
MASK33 = (1 << 33) - 1
MASK64 = (1 << 64) - 1

# Bench set-up: set_up(SELECT0, SELECT1, 16, 16, 3)
SELECT0 = 0x2C6A9D13
SELECT1 = 0x51B43E8D
CREDIT_LIMIT = 16
CREDIT_LATENCY = 3

CORE_PS = 1000
CHAN_PS = 1250
# The workload run's streams start when set_up() returns. The bench's
# depth-2 note "buffers did not fill" at 4444 ns is 4000 ns after the
# saturated phase began, which is 40 + 1 + 256 core cycles after the
# streams start, so set_up() returned at 147 ns.
SETUP_END_NS = 147

SCHEMES = ("base", "input-hash", "early-aw", "beat-skid", "line-turn", "max-match", "sure-free")
# Schemes whose shape check and hash work on the AW inputs (the entry holds
# its channel from the AW handshake edge).
INPUT_HASH = ("input-hash", "line-turn", "max-match", "sure-free")
# Schemes whose allocator leaves a channel's round-robin turn at the port it
# granted a beat 0 to (round_robin <= port rather than port + 1).
KEEP_TURN = ("line-turn", "max-match", "sure-free")

MODE_SEQUENTIAL, MODE_CHANNEL, MODE_RANDOM, MODE_AVOID = range(4)

FREE, EARLY, LINE = range(3)


# -------------------------------------------------------------------------
# Bench helpers

def phase_from_name(name):
    """chan_clk start in ns, as wdd_tb's phase_from_name (32-bit int)."""
    total = 0
    for char in name:
        total = (total * 31 + ord(char)) & 0xFFFFFFFF
    if total >= 1 << 31:
        total -= 1 << 32
    if total < 0:
        total = -total
    return 0.113 + (total % 991) / 1000.0


def parity(value):
    return bin(value).count("1") & 1


def hash_channel(line, select0, select1):
    upper = line >> 2
    bit0 = (line & 1) ^ parity(upper & select0)
    bit1 = ((line >> 1) & 1) ^ parity(upper & select1)
    return (bit1 << 1) | bit0


def line_to_channel(upper, channel, select0, select1):
    low0 = (channel & 1) ^ parity(upper & select0)
    low1 = ((channel >> 1) & 1) ^ parity(upper & select1)
    return ((upper & MASK31) << 2) | (low1 << 1) | low0


class BenchRandom:
    """The bench's xorshift generator (random_word, random_below)."""

    def __init__(self):
        self.state = 0x9E3779B97F4A7C15

    def word(self):
        s = self.state
        s ^= (s << 13) & MASK64
        s ^= s >> 7
        s ^= (s << 17) & MASK64
        self.state = s
        return s >> 32

    def below(self, limit):
        return self.word() % limit

    def strobe(self):
        pick = self.below(8)
        if pick >= 2:
            self.word()

    def line(self):
        high = self.word()
        low = self.word()
        return ((high & 1) << 32) | low


# -------------------------------------------------------------------------
# Model state

class Line:
    __slots__ = ("port", "seq", "channel", "aw_edge", "w_edge", "grant_edge",
                 "write_edge", "bq_ready_edge", "tag")

    def __init__(self, port, seq, channel, tag=None):
        self.port = port
        self.seq = seq
        self.channel = channel
        self.aw_edge = None
        self.w_edge = [None, None]
        self.grant_edge = [None, None]
        self.write_edge = [None, None]
        self.bq_ready_edge = None
        self.tag = tag


class Entry:
    __slots__ = ("state", "line", "seq", "hashed", "rx_count", "rx_done",
                 "rec0", "rec1", "granted0")

    def __init__(self):
        self.state = FREE
        self.line = None
        self.seq = 0
        self.hashed = False
        self.rx_count = 0
        self.rx_done = False
        self.rec0 = False
        self.rec1 = False
        self.granted0 = False


class Port:
    def __init__(self, p, depth):
        self.p = p
        # DUT: ingress
        self.ents = [Entry() for _ in range(depth)]
        self.awready = False
        self.wready = False
        self.aw_reg = None          # entry index of the AW registered last edge
        self.hold = None            # early-aw: held AW line
        self.skid = None            # beat-skid: line whose beat 1 waits here
        self.bq = deque()           # lines in AW order whose B is not loaded
        self.bq_count = 0
        self.bvalid = False
        # bench: master and scoreboard
        self.aw_queue = deque()
        self.w_queue = deque()
        self.awvalid = False
        self.wvalid = False
        self.aw_count = 0
        self.w_count = 0
        self.early_count = 0
        self.lines_pushed = 0
        # bench: stream engine
        self.stream_on = False
        self.stream_mode = MODE_SEQUENTIAL
        self.stream_budget = -1
        self.stream_target = p
        self.stream_next = ((p << 29) | (0x123400 * (p + 1))) & MASK33
        self.stream_upper = ((p << 27) | (0x45600 * (p + 1))) & MASK31
        self.source = None          # reported-only workloads: line generator


class Chan:
    def __init__(self):
        # core side
        self.grant = None           # grant register: (line, beat) or None
        self.slice = None
        self.transit = None
        self.write_ptr = 0
        self.free = BUFFER_BEATS
        self.can_grant = True
        self.read_seen = 0
        self.rsync1 = 0
        self.rsync2 = 0
        self.rr = 0
        # chan side
        self.wsync1 = 0
        self.wsync2 = 0
        self.write_seen = 0
        self.read_ptr = 0
        self.released = 0
        self.issue_valid = False
        self.macro_valid = False
        self.rd_valid = False
        self.pc_valid = False
        self.outstanding = 0
        self.credit_seen = False
        self.pc_credit = False
        self.limit = CREDIT_LIMIT
        # bench controller and scoreboard
        self.withhold = False
        self.arrivals = deque()
        self.beats_out = 0
        self.accepted = 0           # beats of accepted AWs to this channel
        self.last_beat_cycle = 0


class Sim:
    def __init__(self, depth, scheme="base", lag=0, name="workload",
                 selects=(SELECT0, SELECT1), chan_phase_ns=None):
        assert scheme in SCHEMES
        self.depth = depth
        self.scheme = scheme
        self.lag = lag
        self.selects = selects
        self.ports = [Port(p, depth) for p in range(PORTS)]
        self.chans = [Chan() for _ in range(CHANNELS)]
        phase = phase_from_name(name) if chan_phase_ns is None else chan_phase_ns
        self.chan_phase_ps = int(round(phase * 1000))
        self.core_pos = 0           # next core rising edge index
        self.core_neg = 1           # next core falling edge index
        self.chan_pos = 0
        self.chan_neg = 0
        self.core_cycle = 0         # edges seen, as the bench counts
        self.chan_cycle = 0
        self.now_ps = 0
        self.rng = BenchRandom()
        self.strobe_random = False
        self.avoid_channel = 0
        self.hold_peak = 0
        self.bq_peak = 0
        self.bq_full_ns = None      # first edge at which a port's B queue is full
        self.stats = None           # --analyse: per-port cycle classes
        self.input_hash = scheme in INPUT_HASH
        self.keep_turn = scheme in KEEP_TURN
        self.finish_first = scheme == "sure-free"
        self.engine_due = False
        self.all_lines = []

    # ---------------------------------------------------------------- time

    def _times(self):
        return (500 + CORE_PS * self.core_pos,
                CORE_PS * self.core_neg,
                self.chan_phase_ps + CHAN_PS * self.chan_pos,
                self.chan_phase_ps + CHAN_PS // 2 + CHAN_PS * self.chan_neg)

    def step(self):
        """Runs the next clock edge; returns its kind. At a falling core edge
        the bench's task resumes before the stream engine runs (the bench's
        depth-2 note and figures place the first push of a stream in the
        falling edge at which streams() is called), so the engine of that
        edge runs at the start of the next step."""
        if self.engine_due:
            self.engine_due = False
            self.stream_engine()
        times = self._times()
        t = min(times)
        kind = times.index(t)
        assert times.count(t) == 1, "clock edges coincide"
        self.now_ps = t
        if kind == 0:
            self.core_pos += 1
            self.core_edge()
        elif kind == 1:
            self.core_neg += 1
            self.engine_due = True
        elif kind == 2:
            self.chan_pos += 1
            self.chan_edge()
        else:
            self.chan_neg += 1
        return kind

    def wait_core(self, cycles):
        for _ in range(cycles):
            while self.step() != 1:
                pass

    def wait_chan(self, cycles):
        for _ in range(cycles):
            while self.step() != 3:
                pass

    def now_ns(self):
        return self.now_ps / 1000.0

    # ---------------------------------------------------------------- bench

    def next_line(self, port):
        s0, s1 = self.selects
        mode = port.stream_mode
        if mode == MODE_CHANNEL:
            line = line_to_channel(port.stream_upper, port.stream_target, s0, s1)
            port.stream_upper = (port.stream_upper + 1) & MASK31
        elif mode == MODE_RANDOM:
            line = self.rng.line()
        elif mode == MODE_AVOID:
            line = port.stream_next
            port.stream_next = (port.stream_next + 1) & MASK33
            while hash_channel(line, s0, s1) == self.avoid_channel:
                line = port.stream_next
                port.stream_next = (port.stream_next + 1) & MASK33
        else:
            if port.source is not None:
                line = next(port.source)
            else:
                line = port.stream_next
                port.stream_next = (port.stream_next + 1) & MASK33
        return line

    def push_line(self, port, line):
        s0, s1 = self.selects
        obj = Line(port.p, port.lines_pushed, hash_channel(line, s0, s1))
        port.lines_pushed += 1
        self.all_lines.append(obj)
        port.aw_queue.append(obj)
        port.w_queue.append((obj, 0))
        port.w_queue.append((obj, 1))
        if self.strobe_random:
            self.rng.strobe()
            self.rng.strobe()

    def push_channel_line(self, port, channel):
        """push_line(p, line_to_channel(stream_upper[p], channel, ...))."""
        s0, s1 = self.selects
        line = line_to_channel(port.stream_upper, channel, s0, s1)
        port.stream_upper = (port.stream_upper + 1) & MASK31
        self.push_line(port, line)

    def stream_engine(self):
        for port in self.ports:
            while port.stream_on and port.stream_budget != 0 and len(port.aw_queue) < 4:
                self.push_line(port, self.next_line(port))
                if port.stream_budget > 0:
                    port.stream_budget -= 1

    def streams(self, mode, on=True, budget=-1):
        for port in self.ports:
            port.stream_mode = mode
            port.stream_budget = budget
            port.stream_on = on

    def stop_streams(self):
        for port in self.ports:
            port.stream_on = False

    def pending(self, c):
        chan = self.chans[c]
        return chan.accepted - chan.beats_out

    def drained_ports(self):
        for port in self.ports:
            if port.aw_queue or port.w_queue or port.awvalid or port.wvalid or port.bq_count:
                return False
        return True

    def drained(self):
        if not self.drained_ports():
            return False
        for c, chan in enumerate(self.chans):
            if self.pending(c) or chan.arrivals:
                return False
        return True

    def measure_drain(self, cycles, skip=-1):
        self.wait_chan(1)
        start = [chan.beats_out for chan in self.chans]
        self.wait_chan(cycles)
        return min((chan.beats_out - start[c]) * 1000 // cycles
                   for c, chan in enumerate(self.chans) if c != skip)

    def measure_drain_mean(self, cycles, skip=-1):
        self.wait_chan(1)
        start = [chan.beats_out for chan in self.chans]
        self.wait_chan(cycles)
        rates = [(chan.beats_out - start[c]) / cycles
                 for c, chan in enumerate(self.chans) if c != skip]
        return round(1000 * sum(rates) / len(rates))

    def measure_ingress(self, cycles):
        self.wait_core(1)
        start = [port.w_count for port in self.ports]
        self.wait_core(cycles)
        return min((port.w_count - start[p]) * 1000 // cycles
                   for p, port in enumerate(self.ports))

    def wait_full(self, timeout_ns):
        deadline = self.now_ns() + timeout_ns
        full = False
        while not full and self.now_ns() < deadline:
            self.wait_core(1)
            full = all(self.pending(c) >= BUFFER_BEATS for c in range(CHANNELS))
        return full

    def wait_drained(self, timeout_ns):
        deadline = self.now_ns() + timeout_ns
        while not self.drained():
            if self.now_ns() > deadline:
                raise RuntimeError("traffic did not drain")
            self.wait_core(1)
        self.wait_core(4)

    def finish_traffic(self, timeout_ns=6000.0):
        self.stop_streams()
        for chan in self.chans:
            chan.withhold = False
        self.wait_drained(timeout_ns)

    def wait_stuck(self, timeout_ns=3000.0):
        deadline = self.now_ns() + timeout_ns
        quiet = 0
        last = None
        while quiet < 120:
            self.wait_core(1)
            now = (sum(port.aw_count for port in self.ports),
                   sum(chan.beats_out for chan in self.chans))
            quiet = quiet + 1 if now == last else 0
            last = now
            if self.now_ns() > deadline:
                raise RuntimeError("traffic did not come to a stop")

    def set_up(self, end_ns=SETUP_END_NS):
        """The state after set_up(): masks loaded, limits 16, all idle."""
        while self.now_ns() < end_ns:
            self.step()
        # the task resumes at a falling core edge
        while self.now_ps % CORE_PS:
            self.step()

    # ---------------------------------------------------------------- core

    def port_comb(self, port):
        ents = port.ents
        lowest_free = None
        early = None
        target = None
        heads = {}
        for i, e in enumerate(ents):
            st = e.state
            if st == FREE:
                if lowest_free is None:
                    lowest_free = i
            elif st == EARLY:
                early = i
            else:
                if not e.rx_done and (target is None or e.seq < ents[target].seq):
                    target = i
                if e.hashed:
                    c = e.line.channel
                    h = heads.get(c)
                    if h is None or e.seq < ents[h].seq:
                        heads[c] = i
        requests = {}
        for c, i in heads.items():
            e = ents[i]
            if e.rec1 if e.granted0 else e.rec0:
                # sure-free: a port offers a line's beat 1 before any beat 0,
                # whatever the age; otherwise oldest first
                requests[c] = ((0 if e.granted0 else 1), e.seq) if self.finish_first else e.seq
        skid = port.skid
        if skid is not None:
            # the skid line is the oldest line to its channel
            heads[skid.channel] = -1
            requests[skid.channel] = skid.seq
        aw_sel = early if early is not None else lowest_free
        w_dest = target if target is not None else lowest_free
        return lowest_free, early, aw_sel, target, w_dest, heads, requests

    def allocate(self, requests):
        chans = self.chans
        eligible = []
        for p in range(PORTS):
            eligible.append({c: s for c, s in requests[p].items() if chans[c].can_grant})
        port_channel = [None] * PORTS
        offers = {}
        for p in range(PORTS):
            el = eligible[p]
            if el:
                c = min(el, key=el.get)
                offers.setdefault(c, []).append(p)
        matched = set(offers)
        for c, ps in offers.items():
            rr = chans[c].rr
            port_channel[min(ps, key=lambda q: (q - rr) % PORTS)] = c
        offers = {}
        for p in range(PORTS):
            if port_channel[p] is None:
                el = {c: s for c, s in eligible[p].items() if c not in matched}
                if el:
                    c = min(el, key=el.get)
                    offers.setdefault(c, []).append(p)
        for c, ps in offers.items():
            rr = chans[c].rr
            port_channel[min(ps, key=lambda q: (q - rr) % PORTS)] = c
        if self.scheme == "max-match":
            port_channel = self.maximum_matching(eligible, port_channel)
        return port_channel

    def maximum_matching(self, eligible, separable):
        """max-match: the two-pass result when it is a maximum matching,
        else the maximum matching that grants the most ports their oldest
        request and then follows the channels' round-robin order."""
        size = sum(1 for c in separable if c is not None)
        best = None
        best_key = None

        def walk(p, used, chosen, oldest, order):
            nonlocal best, best_key
            if p == PORTS:
                key = (len(used), oldest, -order)
                if best_key is None or key > best_key:
                    best_key = key
                    best = list(chosen)
                return
            el = eligible[p]
            first = min(el, key=el.get) if el else None
            for c in el:
                if c not in used:
                    used.add(c)
                    chosen.append(c)
                    walk(p + 1, used, chosen, oldest + (c == first),
                         order + (p - self.chans[c].rr) % PORTS)
                    chosen.pop()
                    used.discard(c)
            chosen.append(None)
            walk(p + 1, used, chosen, oldest, order)
            chosen.pop()

        walk(0, set(), [], 0, 0)
        return separable if best_key[0] == size else best

    def collect(self, combs, port_channel):
        """--analyse: sorts each port's core cycle by what it did or what
        held it (see STAT_CLASSES)."""
        stats = self.stats
        for p, port in enumerate(self.ports):
            requests = combs[p][6]
            lines = [e for e in port.ents if e.state == LINE]
            pinned = sum(1 for e in lines if e.hashed and not self.chans[e.line.channel].can_grant)
            if port_channel[p] is not None:
                cls = "granted"
            elif any(self.chans[c].can_grant for c in requests):
                # an eligible request lost: which port took its channel(s)
                cls = "lost"
            elif requests:
                cls = "buffer full"
            elif pinned:
                cls = "buffer full"
            elif not lines:
                cls = "no line"
            elif not any(e.hashed for e in lines):
                cls = "hash pending"
            else:
                cls = "beat not in"
            key = (cls, len(lines), pinned)
            stats[key] = stats.get(key, 0) + 1
            if requests:
                n = "requests %d" % len(requests)
                stats[n] = stats.get(n, 0) + 1

    def core_edge(self):
        k = self.core_cycle + 1
        self.core_cycle = k
        ports = self.ports
        chans = self.chans

        # handshakes on the values before the edge
        aw_line = [None] * PORTS
        w_item = [None] * PORTS
        b_take = [False] * PORTS
        for p, port in enumerate(ports):
            if port.awvalid and port.awready:
                aw_line[p] = port.aw_queue.popleft()
            if port.wvalid and port.wready:
                w_item[p] = port.w_queue.popleft()
            b_take[p] = port.bvalid     # bready is always high

        combs = [self.port_comb(port) for port in ports]
        port_channel = self.allocate([comb[6] for comb in combs])
        if self.stats is not None:
            self.collect(combs, port_channel)

        new_grant = [None] * CHANNELS
        for p, port in enumerate(ports):
            new_grant_item = self.port_edge(port, k, combs[p], aw_line[p], w_item[p],
                                            port_channel[p], b_take[p])
            if new_grant_item is not None:
                new_grant[port_channel[p]] = new_grant_item

        # crossbar, buffer write and free count
        for c, chan in enumerate(chans):
            item = chan.transit
            if item is not None:
                chan.write_ptr += 1
                item[0].write_edge[item[1]] = k
            chan.transit = chan.slice
            chan.slice = chan.grant
            read_seen_next = chan.rsync2
            free = chan.free - (1 if chan.grant is not None else 0) + (read_seen_next - chan.read_seen)
            chan.free = free
            chan.read_seen = read_seen_next
            chan.can_grant = free > 1 or (free == 1 and not chan.can_grant)
            chan.rsync2 = chan.rsync1
            chan.rsync1 = chan.released
            g = new_grant[c]
            chan.grant = g
            if g is not None:
                # line-turn: a beat 0 grant keeps the turn at that port, so
                # the port comes first at this channel until the channel
                # grants a beat 1 or another port (the turn stays put while
                # the channel grants nothing, e.g. beat 1 not yet received)
                step = 0 if self.keep_turn and g[1] == 0 else 1
                chan.rr = (g[0].port + step) % PORTS

        if self.scheme == "sure-free":
            self.sure_free()

        # bench masters: scoreboard and next valids
        lag = self.lag
        for p, port in enumerate(ports):
            line = aw_line[p]
            if line is not None:
                line.aw_edge = k
                port.aw_count += 1
                chans[line.channel].accepted += 2
            if w_item[p] is not None:
                w_item[p][0].w_edge[w_item[p][1]] = k
                port.w_count += 1
            if not port.awvalid or line is not None:
                port.awvalid = bool(port.aw_queue)
                if lag < 0 and port.awvalid:
                    # W before AW: the AW waits until -lag cycles after its
                    # line's W beat 0 handshake
                    head = port.aw_queue[0]
                    port.awvalid = head.w_edge[0] is not None and head.w_edge[0] - lag <= k + 1
            if port.w_queue:
                if lag > 0:
                    head, beat = port.w_queue[0]
                    port.wvalid = beat == 1 or (head.aw_edge is not None and head.aw_edge + lag <= k + 1)
                else:
                    port.wvalid = True
            else:
                port.wvalid = False

    def sure_free(self):
        """sure-free: awready (and wready for an early beat 0) are also
        registered high when the next cycle's grant of a beat 1 is certain,
        so the AW (or beat 0) goes into the entry that grant frees at the
        same edge. Certain means: the port's oldest line with beat 0 granted
        has beat 1 received (the port offers it first, finish-first), its
        channel's turn is at this port (kept after the beat 0 grant) and its
        channel's registered can_grant is high. grant_enable is high
        throughout these runs (an RTL would also need it registered high)."""
        for port in self.ports:
            sure = None
            for e in port.ents:
                if e.state == LINE and e.granted0 and (sure is None or e.seq < sure.seq):
                    sure = e
            if sure is None or not sure.rec1:
                continue
            chan = self.chans[sure.line.channel]
            if chan.can_grant and chan.rr == port.p:
                port.awready = port.awready or port.room
                port.wready = port.wready or not port.any_early

    def port_edge(self, port, k, comb, aw_line, w_item, gch, b_take):
        lowest_free, early, aw_sel, target, w_dest, heads, requests = comb
        scheme = self.scheme
        ents = port.ents
        aw_take = aw_line is not None
        w_take = w_item is not None

        # grant and freed entry
        granted = None
        skid_granted = False
        grant_item = None
        line_granted = None
        if gch is not None:
            src = heads[gch]
            if src == -1:
                skid_granted = True
                line = port.skid
                grant_item = (line, 1)
                line_granted = line
            else:
                granted = src
                e = ents[src]
                beat = 1 if e.granted0 else 0
                grant_item = (e.line, beat)
                if beat:
                    line_granted = e.line
            grant_item[0].grant_edge[grant_item[1]] = k
        freed = granted if granted is not None and ents[granted].granted0 else None
        if line_granted is not None:
            line_granted.bq_ready_edge = k + 3

        aw_reg = port.aw_reg
        port.aw_reg = None
        hold = port.hold
        aw_target = aw_sel
        if w_take and w_dest is None:
            # sure-free: W beat 0 into the entry freed at this edge
            assert scheme == "sure-free" and freed is not None, "W taken with no entry"
            w_dest = freed
        if aw_take and aw_sel is None:
            if scheme == "sure-free":
                assert freed is not None, "AW taken but the sure beat 1 grant did not come"
                aw_target = freed
            elif scheme == "early-aw":
                if freed is not None:
                    aw_target = freed
                else:
                    port.hold = aw_line
            else:
                raise AssertionError("AW taken with no entry")

        for i, e in enumerate(ents):
            is_early = e.state == EARLY
            loaded = False
            if aw_take and aw_target == i:
                loaded = True
                rx_first = is_early or (w_take and w_dest == i)
                if is_early:
                    port.early_count += 1
                e.state = LINE
                e.line = aw_line
                e.seq = aw_line.seq
                e.rx_done = False
                e.hashed = self.input_hash
                e.granted0 = False
                e.rec0 = rx_first
                e.rec1 = False
                e.rx_count = 1 if rx_first else 0
                if not self.input_hash:
                    port.aw_reg = i
            elif w_take and w_dest == i and (e.state == FREE or freed == i):
                loaded = True
                e.state = EARLY
                e.rec0 = True
                e.rec1 = False
                e.rx_count = 1
            else:
                if w_take and target == i:
                    if e.rx_count == 0:
                        e.rec0 = True
                    elif e.rx_count == 1:
                        e.rec1 = True
                        e.rx_done = True
                    e.rx_count += 1
                if freed == i:
                    e.state = FREE
                    if scheme == "early-aw" and hold is not None:
                        # the held AW moves in, its hash already known
                        loaded = True
                        e.state = LINE
                        e.line = hold
                        e.seq = hold.seq
                        e.rx_done = False
                        e.hashed = True
                        e.granted0 = False
                        e.rec0 = False
                        e.rec1 = False
                        e.rx_count = 0
                        port.hold = None
            if aw_reg == i:
                e.hashed = True
            if granted == i and not loaded:
                e.granted0 = True

        if scheme == "beat-skid":
            if skid_granted:
                port.skid = None
            if port.skid is None:
                move = None
                for i, e in enumerate(ents):
                    if e.state == LINE and e.granted0 and e.rec1 and i != freed:
                        if move is None or e.seq < ents[move].seq:
                            move = i
                if move is not None:
                    e = ents[move]
                    port.skid = e.line
                    e.state = FREE

        # B queue
        if aw_take:
            port.bq.append(aw_line)
        if b_take:
            port.bq_count -= 1
        if aw_take:
            port.bq_count += 1
            if port.bq_count > self.bq_peak:
                self.bq_peak = port.bq_count
                if self.bq_peak == BQUEUE_DEPTH and self.bq_full_ns is None:
                    self.bq_full_ns = int(round(self.now_ns()))
        port.bvalid = False
        if port.bq:
            head = port.bq[0]
            if head.bq_ready_edge is not None and head.bq_ready_edge < k:
                port.bq.popleft()
                port.bvalid = True

        # handshake outputs from the next entry states
        any_free = any_early = any_waiting = any_soon = False
        for e in ents:
            st = e.state
            if st == FREE:
                any_free = True
            elif st == EARLY:
                any_early = True
            else:
                if not e.rx_done:
                    any_waiting = True
                if e.granted0 and e.rec1:
                    any_soon = True
        room = port.bq_count < BQUEUE_DEPTH
        if scheme == "early-aw":
            port.awready = room and port.hold is None and (any_free or any_early or any_soon)
            if port.hold is not None:
                self.hold_peak = max(self.hold_peak, 1)
        else:
            port.awready = room and (any_free or any_early)
        port.wready = any_waiting or (any_free and not any_early)
        port.room = room
        port.any_early = any_early
        return grant_item

    # ---------------------------------------------------------------- chan

    def chan_edge(self):
        self.chan_cycle += 1
        j = self.chan_cycle
        for chan in self.chans:
            # bench controller, on the values before the edge
            if chan.pc_valid:
                chan.beats_out += 1
                chan.arrivals.append(j)
                chan.last_beat_cycle = j
            credit = False
            if not chan.withhold and chan.arrivals and j - chan.arrivals[0] >= CREDIT_LATENCY:
                chan.arrivals.popleft()
                credit = True
            # egress and the read side of the buffer
            issue = chan.outstanding < chan.limit and chan.write_seen != chan.read_ptr
            taken = chan.credit_seen and chan.outstanding != 0
            chan.outstanding += int(issue) - int(taken)
            chan.credit_seen = chan.pc_credit
            chan.pc_credit = credit
            chan.pc_valid = chan.rd_valid
            chan.rd_valid = chan.macro_valid
            chan.macro_valid = chan.issue_valid
            if chan.issue_valid:
                chan.released += 1
            chan.issue_valid = issue
            if issue:
                chan.read_ptr += 1
            chan.write_seen = chan.wsync2
            chan.wsync2 = chan.wsync1
            chan.wsync1 = chan.write_ptr


# -------------------------------------------------------------------------
# The bench's runs

def new_sim(depth, scheme, lag, name, selects=(SELECT0, SELECT1)):
    return Sim(depth, scheme, lag, name, selects)


def latency_counts(lines, first, last):
    """Core cycles from the later of a beat's AW and W handshakes to its write."""
    values = []
    for line in lines:
        if line.aw_edge is None or not first <= line.aw_edge <= last:
            continue
        for beat in (0, 1):
            if line.write_edge[beat] is None or line.w_edge[beat] is None:
                continue
            values.append(line.write_edge[beat] - max(line.aw_edge, line.w_edge[beat]))
    return (min(values), max(values)) if values else (None, None)


def run_workload(depth, scheme="base", lag=0, setup_end_ns=SETUP_END_NS):
    """run_workload(): ingress, saturated drain, stall with full buffers and
    the near-empty stall, as the bench runs them."""
    sim = new_sim(depth, scheme, lag, "workload")
    sim.set_up(setup_end_ns)
    fig = {}

    # ingress from empty buffers, port p to channel p
    for port in sim.ports:
        port.stream_target = port.p
    sim.streams(MODE_CHANNEL)
    sim.wait_core(40)
    first = sim.core_cycle + 1
    fig["ingress_milli"] = sim.measure_ingress(256)
    last = sim.core_cycle
    ingress_lines = list(sim.all_lines)

    # saturated sequential streams
    sim.streams(MODE_SEQUENTIAL)
    fig["filled"] = sim.wait_full(4000.0)
    if not fig["filled"]:
        # the state that the bench's "buffers did not fill" note prints
        fig["unfilled_ns"] = int(round(sim.now_ns()))
        fig["unfilled_ports"] = " ".join("%d/%d/%d" % (len(port.aw_queue), len(port.w_queue), port.bq_count)
                                         for port in sim.ports)
        fig["unfilled_owed"] = " ".join("%d/%d" % (sim.pending(c), len(chan.arrivals))
                                        for c, chan in enumerate(sim.chans))
    sim.wait_chan(50)
    fig["full_start_ns"] = int(round(sim.now_ns()))
    fig["drain_milli"] = sim.measure_drain(400)
    fig["full_end_ns"] = int(round(sim.now_ns()))

    # 100-clock stall with full buffers
    stalled = 2
    sim.wait_chan(1)
    sim.chans[stalled].withhold = True
    fig["isolation_full_milli"] = sim.measure_drain(100, stalled)
    sim.chans[stalled].withhold = False

    # 100-clock stall with the other buffers nearly empty
    sim.finish_traffic()
    sim.chans[stalled].withhold = True
    for port in sim.ports:
        for _ in range((BUFFER_BEATS + 16) // 8):
            sim.push_channel_line(port, stalled)
    deadline = sim.now_ns() + 2000.0
    while not sim.drained_ports() and sim.now_ns() < deadline:
        sim.wait_core(1)
    fig["near_empty_buffered"] = sim.drained_ports()
    for port in sim.ports:
        sim.push_channel_line(port, stalled)
    sim.avoid_channel = stalled
    sim.streams(MODE_AVOID)
    sim.wait_chan(1)
    start = [chan.beats_out for chan in sim.chans]
    deadline = sim.now_ns() + 500.0
    for c, chan in enumerate(sim.chans):
        if c != stalled:
            while chan.beats_out - start[c] < 8 and sim.now_ns() < deadline:
                sim.wait_chan(1)
    fig["empty_start_ns"] = int(round(sim.now_ns()))
    fig["isolation_empty_milli"] = sim.measure_drain(100, stalled)
    fig["empty_end_ns"] = int(round(sim.now_ns()))
    sim.chans[stalled].withhold = False
    fig["isolation_milli"] = min(fig["isolation_full_milli"], fig["isolation_empty_milli"])
    fig["b_queue_peak"] = max(port.bq_count for port in sim.ports)

    # idle phase: the run's end tells when the near-empty traffic drained
    sim.finish_traffic()
    sim.wait_core(50)
    fig["idle_start_ns"] = int(round(sim.now_ns()))
    sim.wait_core(300)
    fig["idle_end_ns"] = int(round(sim.now_ns()))
    fig["early_per_port"] = " ".join(str(port.early_count) for port in sim.ports)

    lo, hi = latency_counts(ingress_lines, first, last)
    fig["latency_min"] = lo
    fig["latency_max"] = hi
    fig["early_beats"] = sum(port.early_count for port in sim.ports)
    fig["held_aw"] = sim.hold_peak
    fig["bq_peak_workload"] = sim.bq_peak
    fig["bq_full_ns"] = sim.bq_full_ns if sim.bq_full_ns is not None else "never"
    return fig


def run_random(depth, scheme="base", lag=0, setup_end_ns=SETUP_END_NS):
    """run_random(): the bench's own generator, so the lines are the bench's
    as long as the handshakes fall on the same edges."""
    sim = new_sim(depth, scheme, lag, "random")
    select0 = (sim.rng.word() & MASK31) | 1
    select1 = (sim.rng.word() & MASK31) | 2
    sim.selects = (select0, select1)
    sim.set_up(setup_end_ns)
    sim.strobe_random = True
    start = sim.now_ns()
    sim.streams(MODE_RANDOM)
    sim.wait_core(30)
    fig = {"random_ingress_milli": sim.measure_ingress(200)}
    while sim.now_ns() < start + 1000.0:
        sim.wait_core(1)
    fig["random_drain_milli"] = sim.measure_drain(400)
    sim.wait_chan(1)
    sim.chans[1].withhold = True
    fig["random_isolation_milli"] = sim.measure_drain(100, 1)
    sim.chans[1].withhold = False
    fig["bq_peak_random"] = sim.bq_peak
    return fig


def run_random_long(depth, scheme="base", lag=0, rounds=16):
    """--analyse: the bench's random run, then the stream goes on with
    `rounds` rounds of a 400-clock drain window and a 100-clock stall of
    channel (round + 1) % 4, 300 clocks apart (round 0 is the bench's own
    drain and isolation figure), with each port's cycles sorted by what
    held it (collect()) in the drain windows and in the stalls, and the
    share of lines whose beat 1 was granted the cycle after beat 0."""
    sim = new_sim(depth, scheme, lag, "random")
    select0 = (sim.rng.word() & MASK31) | 1
    select1 = (sim.rng.word() & MASK31) | 2
    sim.selects = (select0, select1)
    sim.set_up()
    sim.strobe_random = True
    start = sim.now_ns()
    sim.streams(MODE_RANDOM)
    while sim.now_ns() < start + 1000.0:
        sim.wait_core(1)
    w_start = sum(port.w_count for port in sim.ports)
    c_start = sim.core_cycle
    drains, isolations, drain_means, stall_info = [], [], [], []
    drain_stats, stall_stats = {}, {}
    for index in range(rounds):
        sim.stats = drain_stats
        before = [chan.beats_out for chan in sim.chans]
        j0 = sim.chan_cycle
        drains.append(sim.measure_drain(400))
        drain_means.append(round(1000 * sum(chan.beats_out - before[c] for c, chan in enumerate(sim.chans))
                                 / (4 * (sim.chan_cycle - j0))))
        sim.stats = None
        stalled = (1 + index) % CHANNELS
        sim.wait_chan(1)
        owed0 = sim.pending(stalled)
        sim.chans[stalled].withhold = True
        sim.stats = stall_stats
        # when the stalled channel's buffer stops taking grants
        sim.wait_chan(1)
        start_beats = [chan.beats_out for chan in sim.chans]
        full_at = None
        for clock in range(100):
            sim.wait_chan(1)
            if full_at is None and not sim.chans[stalled].can_grant:
                full_at = clock + 1
        isolations.append(min((chan.beats_out - start_beats[c]) * 1000 // 100
                              for c, chan in enumerate(sim.chans) if c != stalled))
        stall_info.append((stalled, owed0, sim.pending(stalled), full_at))
        sim.stats = None
        sim.chans[stalled].withhold = False
        sim.wait_chan(300)
    ingress = 1000 * (sum(port.w_count for port in sim.ports) - w_start) / (PORTS * (sim.core_cycle - c_start))
    gaps = [line.grant_edge[1] - line.grant_edge[0] for line in sim.all_lines
            if line.grant_edge[0] is not None and line.grant_edge[1] is not None and line.grant_edge[0] > c_start]
    return {"next_cycle": round(100.0 * sum(1 for g in gaps if g == 1) / len(gaps), 1),"drains": drains, "drain_means": drain_means, "isolations": isolations, "stall_info": stall_info,
            "drain_stats": drain_stats, "stall_stats": stall_stats, "ingress_mean": round(ingress)}


def run_sequential_long(depth, scheme="base", lag=0, windows=40):
    """--analyse: the workload run's ingress phase and saturated sequential
    streams, then `windows` windows of 1000 core cycles: beats owed per
    channel at each window's end, W beats per port and cycle, and the
    lowest channel's beats per chan clock."""
    sim = new_sim(depth, scheme, lag, "workload")
    sim.set_up()
    for port in sim.ports:
        port.stream_target = port.p
    sim.streams(MODE_CHANNEL)
    sim.wait_core(40)
    sim.measure_ingress(256)
    sim.streams(MODE_SEQUENTIAL)
    rows = []
    w0 = sum(port.w_count for port in sim.ports)
    c0 = sim.core_cycle
    b0 = [chan.beats_out for chan in sim.chans]
    j0 = sim.chan_cycle
    for _ in range(windows):
        sim.wait_core(1000)
        w = sum(port.w_count for port in sim.ports)
        b = [chan.beats_out for chan in sim.chans]
        rows.append((int(round(sim.now_ns())), [sim.pending(c) for c in range(CHANNELS)],
                     round(1000 * (w - w0) / (PORTS * (sim.core_cycle - c0))),
                     min(b[c] - b0[c] for c in range(CHANNELS)) * 1000 // (sim.chan_cycle - j0)))
        w0, c0, b0, j0 = w, sim.core_cycle, b, sim.chan_cycle
    return rows


def check_depth(depth, scheme="base", lag=0):
    """check_depth(): port p streams to channel p with credit withheld; the
    bench accepts 128 + 4 (depth 2) or 128 + 6 (depth 3) owed per channel."""
    sim = new_sim(depth, scheme, lag, "core_reset")
    sim.set_up()
    for chan in sim.chans:
        chan.withhold = True
    for port in sim.ports:
        port.stream_target = port.p
    sim.streams(MODE_CHANNEL)
    sim.wait_stuck()
    owed = [sim.pending(c) for c in range(CHANNELS)]
    accepted = all(value in (BUFFER_BEATS + 4, BUFFER_BEATS + 6) for value in owed) \
        and len(set(owed)) == 1
    return owed, accepted


def starved_depth(owed):
    for depth in (2, 3):
        if BUFFER_BEATS + 8 * depth - PORTS <= owed <= BUFFER_BEATS + 8 * depth:
            return depth
    return 0


def run_starve(depth, scheme="base", lag=0):
    """run_starve(): sequential streams, each channel in turn without credit
    for 1000 clocks; the bench wants a full buffer plus full windows owed to
    it (starved_depth) and nothing owed to the other channels."""
    sim = new_sim(depth, scheme, lag, "starve")
    sim.set_up()
    sim.streams(MODE_SEQUENTIAL)
    sim.wait_core(300)
    results = []
    for starved in range(CHANNELS):
        sim.wait_chan(1)
        sim.chans[starved].withhold = True
        sim.wait_chan(1000)
        owed = sim.pending(starved)
        others = sum(sim.pending(c) for c in range(CHANNELS) if c != starved)
        results.append((owed, starved_depth(owed), others))
        sim.chans[starved].withhold = False
        sim.wait_core(500)
    return results


# -------------------------------------------------------------------------
# The hash-set workloads (first defined for the earlier model): sequential
# lines from (p + 1) << shift under eight sets of hash selects, drain as the
# mean of the channels over 4000 clocks after 3 us, a 100-clock stall of
# channel 0, the drain over 8000 clocks from 1000 clocks after it, and a
# near-empty case with channel 0 full (reported only). They run on this
# model with the bench's controller (limit 16, latency 3).

OLD_SELECTS = (0x5A3C96E1, 0x2E971B4D)
OLD_SETS = 8


def old_workload_sets():
    rng = SplitMix64(0x6D61736B)
    sets = [(OLD_SELECTS, 22)]
    while len(sets) < OLD_SETS:
        selects = (rng.bits(31) or 1, rng.bits(31) or 1)
        sets.append((selects, 10 + 4 * rng.below(5)))
    return sets


def _sequential(base):
    line = base
    while True:
        yield line & MASK33
        line += 1


def _sequential_to(base, channel, selects):
    for line in _sequential(base):
        if hash_channel(line, *selects) == channel:
            yield line


def run_old_set(depth, scheme, lag, index):
    selects, shift = old_workload_sets()[index]
    sim = new_sim(depth, scheme, lag, "workload", selects)
    sim.set_up()
    start = sim.now_ns()
    for port in sim.ports:
        port.source = _sequential((port.p + 1) << shift)
    sim.streams(MODE_SEQUENTIAL)
    while sim.now_ns() < start + 3000.0:
        sim.wait_core(1)
    drain = sim.measure_drain_mean(4000)
    sim.chans[0].withhold = True
    isolation = sim.measure_drain_mean(100, 0)
    sim.chans[0].withhold = False
    sim.wait_chan(1000)
    after = sim.measure_drain_mean(8000)

    # near empty: channel 0 lines only for 1.5 us, then sequential lines and
    # the stall at once
    sim = new_sim(depth, scheme, lag, "workload", selects)
    sim.set_up()
    start = sim.now_ns()
    for port in sim.ports:
        port.source = _sequential_to((port.p + 1) << shift, 0, selects)
    sim.streams(MODE_SEQUENTIAL)
    while sim.now_ns() < start + 1500.0:
        sim.wait_core(1)
    for port in sim.ports:
        port.source = _sequential(((port.p + 1) << shift) + 0x10000)
    sim.chans[0].withhold = True
    near_empty = sim.measure_drain_mean(100, 0)
    return drain, isolation, after, near_empty


# -------------------------------------------------------------------------
# Report

BENCH_FIGURES = ("ingress_milli", "drain_milli", "isolation_full_milli",
                 "isolation_empty_milli", "isolation_milli", "random_ingress_milli",
                 "random_drain_milli", "random_isolation_milli")
SHORT = {"ingress_milli": "ingress", "drain_milli": "drain",
         "isolation_full_milli": "iso full", "isolation_empty_milli": "iso empty",
         "isolation_milli": "isolation", "random_ingress_milli": "rnd ingress",
         "random_drain_milli": "rnd drain", "random_isolation_milli": "rnd iso"}
# Figures the bench does not print
MODEL_ONLY = ("empty_start_ns", "empty_end_ns", "bq_peak_workload", "bq_full_ns", "bq_peak_random")
ALIGNMENTS = tuple(range(SETUP_END_NS - 4, SETUP_END_NS + 1))


def run_bench_cases(depth, scheme, lag, setup_end_ns=SETUP_END_NS):
    fig = run_workload(depth, scheme, lag, setup_end_ns)
    fig.update(run_random(depth, scheme, lag, setup_end_ns))
    return fig


def job(task):
    kind, depth, scheme, lag, extra = task
    if kind == "bench":
        fig = run_bench_cases(depth, scheme, lag)
        fig["depth_owed"], fig["depth_accepted"] = check_depth(depth, scheme, lag)
        fig["starve"] = run_starve(depth, scheme, lag)
        return task, fig
    if kind == "analyse":
        return task, {"sequential": run_sequential_long(depth, scheme, lag),
                      "random": run_random_long(depth, scheme, lag)}
    if kind == "align":
        return task, run_bench_cases(depth, scheme, lag, extra)
    return task, run_old_set(depth, scheme, lag, extra)


def read_bench(path):
    """FIGURE values of the workload and random runs per depth (Verilator)."""
    figures = {}
    depth = None
    if not os.path.exists(path):
        return figures
    with open(path) as handle:
        for text in handle:
            if text.startswith("== "):
                depth = None
                if "Verilator" in text:
                    depth = int(text.split("depth")[1].split(",")[0])
                    figures[depth] = {}
            elif depth is not None and text.startswith("   ") and not text.strip().startswith("qualifies"):
                words = text.split()
                if len(words) == 2 and words[1].lstrip("-").isdigit():
                    figures[depth][words[0]] = int(words[1])
            elif depth is not None and "buffers did not fill" in text:
                figures[depth]["filled"] = False
    for values in figures.values():
        values.setdefault("filled", True)
    return figures


def read_bench_logs(directory):
    """FIGURE lines of DIR/workload.log and DIR/random.log, as the bench
    prints them for the RTL it was built from, with the "buffers did not
    fill" note's port and channel counts and the early W beats per port."""
    figures = {}
    for run in ("workload", "random"):
        path = os.path.join(directory, run + ".log")
        if not os.path.exists(path):
            continue
        early = {}
        for text in open(path):
            words = text.split()
            if text.startswith("FIGURE ") and len(words) == 3 and words[1] != "cycles":
                figures[words[1]] = int(words[2])
            elif "buffers did not fill" in text:
                figures["filled"] = False
                figures["unfilled_ns"] = int(float(words[2].rstrip(":").split()[0]))
                ports = []
                owed = []
                for part in text.split("; "):
                    w = part.replace(",", "").split()
                    if "AW" in w and "unsent" in w:
                        ports.append("%s/%s/%s" % (w[w.index("AW") - 1], w[w.index("W") - 1], w[w.index("B") - 1]))
                    if "beats" in w and "owed" in w:
                        owed.append("%s/%s" % (w[w.index("beats") - 1], w[w.index("at") - 1]))
                figures["unfilled_ports"] = " ".join(ports)
                figures["unfilled_owed"] = " ".join(owed)
            elif "W beats before their AW" in text:
                early[int(words[words.index("port") + 1])] = int(words[words.index("took") + 1])
        if run == "workload":
            figures.setdefault("filled", True)
            figures["early_per_port"] = " ".join(str(early.get(p, 0)) for p in range(PORTS))
    return figures


def table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def spread(values):
    lo, hi = min(values), max(values)
    return str(lo) if lo == hi else "%d-%d" % (lo, hi)


TARGETS = (("ingress", lambda r: r["ingress_milli"] >= 1000),
           ("drain", lambda r: r["drain_milli"] >= 1000),
           ("drain, every set", lambda r: r.get("old_drain", 0) >= 1000),
           ("drain after stall", lambda r: r.get("old_after", 0) >= 1000),
           ("iso full >= 900", lambda r: r["isolation_full_milli"] >= 900),
           ("iso empty >= 900", lambda r: r["isolation_empty_milli"] >= 900),
           ("rnd drain >= 902", lambda r: r["random_drain_milli"] >= 902),
           ("rnd iso >= 880", lambda r: r["random_isolation_milli"] >= 880),
           ("depth check", lambda r: r["depth_accepted"]),
           ("starve check", lambda r: all(d and not o for _, d, o in r["starve"])),
           ("latency <= 6", lambda r: r["latency_max"] <= 6))


STAT_CLASSES = ("granted", "lost", "buffer full", "hash pending", "beat not in", "no line")


def analyse(configs, lags, jobs, started):
    tasks = [("analyse", depth, scheme, lag, None) for scheme, depth in configs for lag in lags]
    if jobs > 1:
        import multiprocessing
        with multiprocessing.Pool(jobs) as pool:
            done = pool.map(job, tasks, chunksize=1)
    else:
        done = [job(task) for task in tasks]
    out = []
    width = max(depth for _, depth in configs)
    for lag in lags:
        out.append("Sequential streams (the workload run's saturated phase) in windows of 1000 core cycles "
                   "from 1.46 us to 40.46 us, %s" % lag_name(lag))
        rows = []
        for (kind, depth, scheme, lg, _), value in done:
            if lg != lag:
                continue
            seq = value["sequential"]
            late = [r for r in seq if r[0] > 4000]
            rows.append(["%s d%d" % (scheme, depth),
                         spread([r[3] for r in seq]), spread([r[3] for r in late]),
                         sum(1 for r in seq if r[3] < 1000),
                         spread([r[2] for r in seq]),
                         spread([min(r[1]) for r in seq]) + " / " + spread([max(r[1]) for r in seq])])
        out.append(table(("scheme", "drain, all windows", "drain after 4 us", "windows < 1000",
                          "W per port (milli)", "owed at window ends (lowest / highest ch)"), rows))
        out.append("")
    for lag in lags:
        out.append("Random stream (the random run's lines), 16 rounds from 1 us: a 400-clock drain window "
                   "(lowest channel, as the bench) and a 100-clock stall of channel (round + 1) %% 4, "
                   "300 clocks apart, %s" % lag_name(lag))
        rows = []
        for (kind, depth, scheme, lg, _), value in done:
            if lg != lag:
                continue
            r = value["random"]
            filled = sum(1 for info in r["stall_info"] if info[3] is not None)
            rows.append(["%s d%d" % (scheme, depth), r["ingress_mean"],
                         "%d (%s)" % (round(sum(r["drains"]) / len(r["drains"])), spread(r["drains"])),
                         round(sum(r["drain_means"]) / len(r["drain_means"])),
                         "%d (%s)" % (round(sum(r["isolations"]) / len(r["isolations"])), spread(r["isolations"])),
                         "%s / %s" % (spread([i[1] for i in r["stall_info"]]), spread([i[2] for i in r["stall_info"]])),
                         filled, r["next_cycle"]])
        out.append(table(("scheme", "W per port", "drain mean (range)", "drain, mean of ch",
                          "isolation mean (range)", "stalled ch owed start / end", "stalls it filled",
                          "beat 1 next cycle (%)"), rows))
        out.append("")
        out.append("Each port's core cycles in those drain windows and stalls (per cent): granted a beat; lost "
                   "(an eligible request, its channel(s) granted to other ports), split by lines in the window; "
                   "buffer full (no eligible request, a line's channel cannot grant); other (no line, hash or "
                   "beat not in); and how many channels it requested")
        rows = []
        for (kind, depth, scheme, lg, _), value in done:
            if lg != lag:
                continue
            r = value["random"]
            stats = {}
            for name in ("drain_stats", "stall_stats"):
                for key, count in r[name].items():
                    stats[key] = stats.get(key, 0) + count
            total = sum(v for k, v in stats.items() if isinstance(k, tuple))

            def share(test):
                return "%.1f" % (100.0 * sum(v for k, v in stats.items() if isinstance(k, tuple) and test(k))
                                 / total)
            row = ["%s d%d" % (scheme, depth), share(lambda k: k[0] == "granted")]
            row += [share(lambda k, n=n: k[0] == "lost" and k[1] == n) if n <= depth else "-"
                    for n in range(1, width + 1)]
            row += [share(lambda k: k[0] == "buffer full"),
                    share(lambda k: k[0] not in ("granted", "lost", "buffer full")),
                    share(lambda k: k[0] in ("granted", "lost") and k[1] < depth)]
            cycles = sum(v for k, v in stats.items() if isinstance(k, tuple))
            row.append(" ".join("%.0f" % (100.0 * stats.get("requests %d" % n, 0) / cycles)
                                for n in range(1, depth + 1)))
            rows.append(row)
        out.append(table(["scheme", "granted"] + ["lost, %d line%s" % (n, "s" if n > 1 else "")
                                                  for n in range(1, width + 1)] +
                         ["buffer full", "other", "window not full", "channels requested 1..d (%)"], rows))
        out.append("")
    out.append("%.1f s, %d jobs" % (time.time() - started, jobs))
    print("\n".join(out))
    return 0


def lag_name(lag):
    if lag == 0:
        return "W lag 0 (the bench's master)"
    if lag > 0:
        return "W lag %d (W beat 0 %d cycle%s after its AW)" % (lag, lag, "s" if lag > 1 else "")
    return "W lag %d (AW %d cycle%s after its W beat 0)" % (lag, -lag, "s" if lag < -1 else "")


def main(argv):
    parser = argparse.ArgumentParser(description="Longyan-WDD cycle model (follows the RTL)")
    parser.add_argument("--scheme", default="all",
                        help="comma-separated schemes of " + ", ".join(SCHEMES) + ", or all (default)")
    parser.add_argument("--depth", default=None,
                        help="LOOKASIDE_DEPTH values (default: 2, and 3 for base and line-turn)")
    parser.add_argument("--lag", default="0,1,2",
                        help="W beat 0 held until this many cycles after its AW (0: the bench's master); "
                             "a negative value holds the AW until that many cycles after its W beat 0")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "build", "base", "figures.txt"),
                        help="bench figures for the agreement table")
    parser.add_argument("--bench-logs", default=None, metavar="DIR",
                        help="compare DIR/workload.log and DIR/random.log (a bench run of the RTL) with the "
                             "first scheme and depth given, at W lag 0")
    parser.add_argument("--analyse", action="store_true",
                        help="only the long runs: the sequential streams over 40 us and the random stream "
                             "over 16 drain windows and stalls, with each port's cycles sorted by what held it")
    parser.add_argument("--no-old", action="store_true", help="skip the hash-set workloads (eight sets)")
    parser.add_argument("--no-align", action="store_true", help="skip the clock-alignment spread")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes (default 2)")
    args = parser.parse_args(argv)

    started = time.time()
    schemes = SCHEMES if args.scheme == "all" else tuple(args.scheme.split(","))
    lags = [int(value) for value in args.lag.split(",")]
    configs = []
    for scheme in schemes:
        depths = [int(v) for v in args.depth.split(",")] if args.depth else \
            ([2, 3] if scheme in ("base", "line-turn") else [2])
        for depth in depths:
            configs.append((scheme, depth))

    if args.analyse:
        if args.bench_logs:
            parser.error("--bench-logs needs the bench cases, not --analyse")
        return analyse(configs, lags, args.jobs, started)

    tasks = []
    for scheme, depth in configs:
        for lag in lags:
            tasks.append(("bench", depth, scheme, lag, None))
            if not args.no_old:
                for index in range(OLD_SETS):
                    tasks.append(("old", depth, scheme, lag, index))
            if not args.no_align:
                for align in ALIGNMENTS:
                    tasks.append(("align", depth, scheme, lag, align))

    if args.jobs > 1:
        import multiprocessing
        with multiprocessing.Pool(args.jobs) as pool:
            done = pool.map(job, tasks, chunksize=1)
    else:
        done = [job(task) for task in tasks]

    results = {}
    for task, value in done:
        kind, depth, scheme, lag, extra = task
        entry = results.setdefault((scheme, depth, lag), {"old": [], "align": []})
        if kind == "bench":
            entry.update(value)
        elif kind == "old":
            entry["old"].append(value)
        else:
            entry["align"].append(value)
    for entry in results.values():
        if entry["old"]:
            entry["old_drain"] = min(v[0] for v in entry["old"])
            entry["old_drain_max"] = max(v[0] for v in entry["old"])
            entry["old_isolation"] = min(v[1] for v in entry["old"])
            entry["old_after"] = min(v[2] for v in entry["old"])
            entry["old_near_empty"] = min(v[3] for v in entry["old"])

    out = []
    bench = read_bench(args.bench)
    if bench and ("base", 2, 0) in results and ("base", 3, 0) in results:
        out.append("Bench (Verilator, %s) against the model, release 1.0 RTL, W lag 0"
                   % os.path.relpath(args.bench))
        rows = []
        for depth in (2, 3):
            log_path = os.path.join(os.path.dirname(args.bench), "tb-d%d" % depth, "workload.log")
            if depth in bench and os.path.exists(log_path):
                early = [0] * PORTS
                with open(log_path) as log:
                    for text in log:
                        if "W beats before their AW" in text:
                            words = text.split()
                            early[int(words[words.index("port") + 1])] = int(words[words.index("took") + 1])
                bench[depth]["early_per_port"] = " ".join(str(v) for v in early)
        for name in BENCH_FIGURES + ("full_start_ns", "full_end_ns", "filled", "idle_start_ns",
                                     "idle_end_ns", "early_per_port"):
            row = [name]
            for depth in (2, 3):
                model = results[("base", depth, 0)]
                value = bench.get(depth, {}).get(name, "-")
                row += [value, model[name]]
                if isinstance(value, int) and not isinstance(value, bool):
                    row.append(model[name] - value)
                else:
                    row.append("same" if value == model[name] else "differs")
            rows.append(row)
        rows.append(["depth check owed"] + sum(
            [["pass (132 or 134)", "%d, %s" % (results[("base", d, 0)]["depth_owed"][0],
                                               "pass" if results[("base", d, 0)]["depth_accepted"] else "fail"), ""]
             for d in (2, 3)], []))
        out.append(table(("figure", "bench d2", "model d2", "diff", "bench d3", "model d3", "diff"), rows))
        out.append("")

    out.append("latency: core cycles from the later of a beat's AW and W handshakes to its buffer write, "
               "uncontended ingress phase, min-max; B peak: most lines of one port waiting for their B "
               "response (workload run/random run)")
    out.append("")
    mismatches = []
    if args.bench_logs:
        scheme, depth = configs[0]
        model = results.get((scheme, depth, 0))
        logs = read_bench_logs(args.bench_logs)
        missing = [run + ".log" for run in ("workload", "random")
                   if not os.path.exists(os.path.join(args.bench_logs, run + ".log"))]
        if model is None:
            mismatches.append("no W lag 0 run of %s at depth %d" % (scheme, depth))
        if missing:
            mismatches.append("missing %s in %s" % (", ".join(missing), os.path.relpath(args.bench_logs)))
        if model is not None and logs:
            out.append("Bench logs (%s) against the model, %s at depth %d, W lag 0"
                       % (os.path.relpath(args.bench_logs), scheme, depth))
            rows = []
            names = BENCH_FIGURES + ("full_start_ns", "full_end_ns", "filled", "unfilled_ns",
                                     "unfilled_ports", "unfilled_owed", "idle_start_ns", "idle_end_ns",
                                     "early_per_port") + MODEL_ONLY
            for name in names:
                if name not in logs and name not in model:
                    continue
                value = logs.get(name, "-")
                mine = model.get(name, "-")
                if isinstance(value, int) and not isinstance(value, bool) and isinstance(mine, int):
                    diff = mine - value
                elif name not in logs:
                    diff = "model only"
                else:
                    diff = "same" if value == mine else "differs"
                if diff not in (0, "same") and not (diff == "model only" and name in MODEL_ONLY):
                    mismatches.append(name)
                rows.append([name, value, mine, diff])
            out.append("unfilled_ports: AW unsent/W unsent/B owed per port; unfilled_owed: beats owed/at the"
                       " controller per channel; the model alone gives the near-empty window (empty_start/end_ns),"
                       " the B queue peak of one port (workload and random runs) and when it first held 48 lines")
            out.append(table(("figure", "bench", "model", "diff"), rows))
            out.append("")

    for lag in lags:
        out.append("Bench cases, %s" % lag_name(lag))
        rows = []
        for scheme, depth in configs:
            r = results.get((scheme, depth, lag))
            if r is None:
                continue
            rows.append(["%s d%d" % (scheme, depth)] + [r[name] for name in BENCH_FIGURES] +
                        ["%d-%d" % (r["latency_min"], r["latency_max"]),
                         "%d/%d" % (r["bq_peak_workload"], r["bq_peak_random"])])
        out.append(table(["scheme"] + [SHORT[n] for n in BENCH_FIGURES] + ["latency", "B peak"], rows))
        out.append("")

    if not args.no_align:
        for lag in lags:
            out.append("Spread over the five alignments of chan_clk to the stream start "
                       "(set_up() ending at %d to %d ns), %s"
                       % (ALIGNMENTS[0], ALIGNMENTS[-1], lag_name(lag)))
            rows = []
            for scheme, depth in configs:
                r = results.get((scheme, depth, lag))
                if r is None:
                    continue
                rows.append(["%s d%d" % (scheme, depth)] +
                            [spread([a[name] for a in r["align"]]) for name in BENCH_FIGURES])
            out.append(table(["scheme"] + [SHORT[n] for n in BENCH_FIGURES], rows))
            out.append("")

    if not args.no_old:
        for lag in lags:
            out.append("Hash-set workloads (lowest of %d hash sets, mean of the channels; drain and after "
                       "stall are targets), %s" % (OLD_SETS, lag_name(lag)))
            rows = []
            for scheme, depth in configs:
                r = results.get((scheme, depth, lag))
                if r is None or not r["old"]:
                    continue
                rows.append(["%s d%d" % (scheme, depth), "%d (to %d)" % (r["old_drain"], r["old_drain_max"]),
                             r["old_isolation"], r["old_after"], r["old_near_empty"]])
            out.append(table(("scheme", "drain", "isolation", "after stall", "near empty"), rows))
            out.append("")

    out.append("Depth checks: check_depth owed per channel (bench accepts 132 or 134, all equal);"
               " run_starve owed to the starved channel / starved_depth / owed to the others")
    rows = []
    for scheme, depth in configs:
        for lag in lags:
            r = results[(scheme, depth, lag)]
            rows.append(["%s d%d" % (scheme, depth), lag, " ".join(str(v) for v in r["depth_owed"]),
                         "pass" if r["depth_accepted"] else "fail",
                         " ".join("%d/%d/%d" % s for s in r["starve"]),
                         "pass" if all(d and not o for _, d, o in r["starve"]) else "fail"])
    out.append(table(("scheme", "W lag", "check_depth", "verdict", "starve ch0..3 (owed/depth/others)",
                      "verdict"), rows))
    out.append("")

    out.append("Targets met (all W lags listed must pass)")
    rows = []
    for scheme, depth in configs:
        row = ["%s d%d" % (scheme, depth)]
        for name, test in TARGETS:
            marks = []
            for lag in lags:
                r = results.get((scheme, depth, lag))
                if name in ("drain, every set", "drain after stall") and not r["old"]:
                    marks.append("-")
                else:
                    marks.append("y" if test(r) else "n")
            row.append("".join(marks))
        rows.append(row)
    out.append("one letter per W lag (%s): y met, n not met" % ",".join(str(l) for l in lags))
    out.append(table(["scheme"] + [name for name, _ in TARGETS], rows))
    out.append("")
    if args.bench_logs:
        if mismatches:
            out.append("Bench logs: FAIL, %s" % ", ".join(mismatches))
        else:
            out.append("Bench logs: PASS, every figure, time and note matches")
    out.append("%.1f s, %d jobs" % (time.time() - started, args.jobs))
    print("\n".join(out))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
