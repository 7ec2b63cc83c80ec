#!/usr/bin/env python3
"""Transaction-level reference model of Longyan-WDD."""

import argparse
import os
import sys
from dataclasses import dataclass, field

CHANNELS = 4
PORTS = 4
LINE_BITS = 33
SELECT_MASK = (1 << 31) - 1
MASK64 = (1 << 64) - 1

OKAY = 0
SLVERR = 2

SUPPORTED_LEN = 1
SUPPORTED_SIZE = 5
INCR = 1


@dataclass
class Write:
    port: int
    awid: int
    awaddr: int
    awlen: int
    awsize: int
    awburst: int
    beats: list = field(default_factory=list)


@dataclass(frozen=True)
class EgressBeat:
    channel: int
    port: int
    addr: int
    mask: int
    data: int


@dataclass(frozen=True)
class Response:
    port: int
    bid: int
    bresp: int


@dataclass
class Config:
    hash_select0: int
    hash_select1: int
    credit_limit: int
    credit_latency: int


# hash and address

def parity(value):
    return bin(value).count("1") & 1


def hash_bit(line, select, k):
    upper = line >> 2
    return ((line >> k) & 1) ^ parity(upper & select & SELECT_MASK)


def channel_of(line, select0, select1):
    return (hash_bit(line, select1, 1) << 1) | hash_bit(line, select0, 0)


def rebuild_line(upper, channel, select0, select1):
    """L from the stored L[32:2], the channel number and the masks in use."""
    low0 = (channel & 1) ^ parity(upper & select0 & SELECT_MASK)
    low1 = ((channel >> 1) & 1) ^ parity(upper & select1 & SELECT_MASK)
    return (upper << 2) | (low1 << 1) | low0


def beat_address(line, beat):
    return (line << 1) | beat


def is_supported(write):
    return (write.awlen == SUPPORTED_LEN
            and write.awsize == SUPPORTED_SIZE
            and write.awburst == INCR
            and write.awaddr & 0x3F == 0)


# model

def run(config, writes):
    """Return (egress beats, B responses) for writes listed in AW order per port.

    Only the order per channel and port is defined, so the credit limit and
    latency move beats in time but never change the result.
    """
    egress = []
    responses = []
    for write in writes:
        if len(write.beats) != write.awlen + 1:
            raise ValueError("write on port %d with id %02x carries %d beats, expected %d"
                             % (write.port, write.awid, len(write.beats), write.awlen + 1))
        if not is_supported(write):
            responses.append(Response(write.port, write.awid, SLVERR))
            continue

        line = (write.awaddr >> 6) & ((1 << LINE_BITS) - 1)
        channel = channel_of(line, config.hash_select0, config.hash_select1)
        for beat, (data, strobe) in enumerate(write.beats):
            egress.append(EgressBeat(channel, write.port, beat_address(line, beat), strobe, data))
        responses.append(Response(write.port, write.awid, OKAY))

    # group by channel and port, keeping AW order inside each group
    egress.sort(key=lambda beat: (beat.channel, beat.port))
    responses.sort(key=lambda response: response.port)
    return egress, responses


# masks in use

POWER_UP = "power-up contents"
ZERO_MASKS = (0, 0)


class HeldWrite(Exception):
    """A select write while a change is pending, which the register block holds."""


class HashMasks:
    """The hash masks of release 1.2 through select writes and resets.

    A change goes through three steps: write_select() starts it, drained()
    picks the masks that it will load (the register values, or the masks in
    use while a register reset waits to clear the registers), and loaded()
    puts them into every egress copy and the core copy at once. settle() runs
    whatever change is pending to its end. With keep_on_register_reset False
    the model follows release 1.1, which loads the registers in every case.
    """

    def __init__(self, keep_on_register_reset=True):
        self.keep_on_register_reset = keep_on_register_reset
        self.power_up()

    # state seen from outside

    @property
    def pending(self):
        """HASH_STATUS[0]."""
        return self.phase != "idle"

    def reads(self):
        """What reads of HASH_SELECT0 and HASH_SELECT1 return."""
        return ZERO_MASKS if self.clear_due else self.registers

    def in_use(self):
        """The masks in use, which every copy holds outside a change."""
        if self.core != self.egress:
            raise AssertionError("core copy %r and egress copies %r differ" % (self.core, self.egress))
        return self.core

    # the change sequence

    def write_select(self, index, value):
        if self.pending:
            raise HeldWrite("HASH_SELECT%d write while a change is pending" % index)
        registers = list(self.registers)
        registers[index] = value & SELECT_MASK
        self.registers = tuple(registers)
        self.phase = "drain"

    def drained(self):
        if self.phase != "drain":
            return
        if self.clear_due and self.keep_on_register_reset:
            self.target = self.core
        else:
            self.target = self.registers
        self.phase = "load"

    def loaded(self):
        if self.phase != "load":
            return
        self.egress = self.target
        self.core = self.target
        self.target = None
        self.phase = "idle"
        if self.clear_due:
            self.registers = ZERO_MASKS
            self.clear_due = False

    def settle(self):
        self.drained()
        self.loaded()
        return self.in_use()

    # resets, each released before the next event

    def core_reset(self):
        """Clears the core copy and leaves a reload pending, which keeps any target already chosen."""
        self.core = ZERO_MASKS
        if self.phase == "idle":
            self.phase = "drain"
        elif self.phase == "load":
            self.phase = "drain"
            self.target = None

    def channel_reset(self):
        """Reloads every egress copy from the core copy; a change that was loading drains again."""
        self.egress = self.core
        if self.phase == "load":
            self.phase = "drain"
            self.target = None

    def register_reset(self):
        """Reads show 0 at once; the registers are cleared once no change is pending."""
        self.clear_due = True
        if not self.pending:
            self.registers = ZERO_MASKS
            self.clear_due = False

    def power_up(self):
        """All three resets together and released in any order, before any select write."""
        self.registers = POWER_UP
        self.core = ZERO_MASKS
        self.egress = ZERO_MASKS
        self.clear_due = True
        self.target = None
        self.phase = "drain"
        self.settle()


def register_reset_outcome(old, registers, index, value, stage):
    """Masks in use after a register reset that follows a write of HASH_SELECTindex.

    old: the masks in use before the write; registers: the select registers
    before it; stage: where the reset finds the change, "cut" (at the edge
    that takes the write, so the core never sees it), "drain", "load" or
    "done". Returns (masks in use, the masks the write asked for).
    """
    masks = HashMasks()
    masks.core = masks.egress = tuple(old)
    masks.registers = tuple(registers)
    masks.clear_due = False
    masks.phase = "idle"
    asked = list(registers)
    asked[index] = value & SELECT_MASK
    if stage == "cut":
        masks.register_reset()
        return masks.settle(), tuple(asked)
    masks.write_select(index, value)
    if stage in ("load", "done"):
        masks.drained()
    if stage == "done":
        masks.loaded()
    masks.register_reset()
    return masks.settle(), tuple(asked)


# deterministic case

class SplitMix64:
    """Kept here so that the case does not change with the Python release."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def bits(self, count):
        value = 0
        for shift in range(0, count, 64):
            value |= self.next64() << shift
        return value & ((1 << count) - 1)

    def below(self, limit):
        return self.next64() % limit

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


CASE_CONFIG = Config(hash_select0=0x5A3C96E1, hash_select1=0x2E971B4D,
                     credit_limit=8, credit_latency=12)
FULL_STROBE = (1 << 32) - 1


def line_write(rng, port, line, strobes=(FULL_STROBE, FULL_STROBE)):
    beats = [(rng.bits(256), strobe) for strobe in strobes]
    return Write(port, rng.bits(8), line << 6, SUPPORTED_LEN, SUPPORTED_SIZE, INCR, beats)


def odd_write(rng, port, awaddr, awlen, awsize, awburst):
    beats = [(rng.bits(256), rng.bits(32)) for _ in range(awlen + 1)]
    return Write(port, rng.bits(8), awaddr, awlen, awsize, awburst, beats)


def directed_case():
    rng = SplitMix64(0x4C6F6E6779616E)
    shared_lines = [rng.bits(LINE_BITS), rng.bits(LINE_BITS)]
    per_port = []

    for port in range(PORTS):
        base = (port + 1) << 24
        head = [line_write(rng, port, base + i) for i in range(16)]
        tail = [line_write(rng, port, base + 0x1000 + i) for i in range(16)]
        mixed = [line_write(rng, port, rng.bits(LINE_BITS)) for _ in range(24)]

        # one address from one port, then one address from two ports
        repeated = rng.bits(LINE_BITS)
        mixed += [line_write(rng, port, repeated) for _ in range(4)]
        mixed += [line_write(rng, port, shared_lines[port // 2]) for _ in range(3)]

        # zero and partial strobes
        strobe_pairs = [(0, FULL_STROBE), (FULL_STROBE, 0), (0, 0),
                        (0x0000FFFF, 0xFFFF0000), (0x80000001, 0x00000100),
                        (rng.bits(32), rng.bits(32)), (0x00000001, FULL_STROBE),
                        (FULL_STROBE, 0x80000000)]
        mixed += [line_write(rng, port, rng.bits(LINE_BITS), pair) for pair in strobe_pairs]

        # unsupported shapes, each with awlen + 1 beats
        aligned = rng.bits(LINE_BITS) << 6
        mixed += [
            odd_write(rng, port, aligned, 0, 5, INCR),
            odd_write(rng, port, aligned, 2, 5, INCR),
            odd_write(rng, port, aligned, 7, 5, INCR),
            odd_write(rng, port, aligned, 1, 4, INCR),
            odd_write(rng, port, aligned, 1, 6, INCR),
            odd_write(rng, port, aligned, 1, 5, 0),
            odd_write(rng, port, aligned, 1, 5, 2),
            odd_write(rng, port, aligned, 1, 5, 3),
            odd_write(rng, port, aligned | 0x20, 1, 5, INCR),
            odd_write(rng, port, aligned | 0x01, 1, 5, INCR),
        ]
        rng.shuffle(mixed)
        per_port.append(head + mixed + tail)

    # interleave the ports, one AW from each in turn
    writes = []
    for index in range(max(len(queue) for queue in per_port)):
        for queue in per_port:
            if index < len(queue):
                writes.append(queue[index])
    return CASE_CONFIG, writes


# hex files

def hex_lines_config(config):
    return ["%08x %08x %02x %02x" % (config.hash_select0, config.hash_select1,
                                     config.credit_limit, config.credit_latency)]


def hex_lines_stimulus(writes):
    lines = ["%08x" % len(writes)]
    for write in writes:
        lines.append("%x %02x %010x %02x %x %x" % (write.port, write.awid, write.awaddr,
                                                   write.awlen, write.awsize, write.awburst))
        for data, strobe in write.beats:
            lines.append("%064x %08x" % (data, strobe))
    return lines


def hex_lines_egress(egress):
    lines = ["%08x" % len(egress)]
    for beat in egress:
        lines.append("%x %x %09x %08x %064x" % (beat.channel, beat.port, beat.addr,
                                                 beat.mask, beat.data))
    return lines


def hex_lines_responses(responses):
    lines = ["%08x" % len(responses)]
    for response in responses:
        lines.append("%x %02x %x" % (response.port, response.bid, response.bresp))
    return lines


CASE_FILES = ("reference_config.hex", "reference_stim.hex",
              "reference_egress.hex", "reference_b.hex")


def case_texts():
    config, writes = directed_case()
    egress, responses = run(config, writes)
    parts = (hex_lines_config(config), hex_lines_stimulus(writes),
             hex_lines_egress(egress), hex_lines_responses(responses))
    return {name: "\n".join(lines) + "\n" for name, lines in zip(CASE_FILES, parts)}


def read_tokens(path):
    with open(path) as handle:
        return [int(token, 16) for token in handle.read().split()]


def read_case(directory):
    """Read the config and stimulus files back into model objects."""
    select0, select1, limit, latency = read_tokens(os.path.join(directory, CASE_FILES[0]))
    config = Config(select0, select1, limit, latency)

    tokens = read_tokens(os.path.join(directory, CASE_FILES[1]))
    count, position = tokens[0], 1
    writes = []
    for _ in range(count):
        port, awid, awaddr, awlen, awsize, awburst = tokens[position:position + 6]
        position += 6
        beats = [(tokens[position + 2 * i], tokens[position + 2 * i + 1]) for i in range(awlen + 1)]
        position += 2 * (awlen + 1)
        writes.append(Write(port, awid, awaddr, awlen, awsize, awburst, beats))
    if position != len(tokens):
        raise ValueError("%d tokens left over in the stimulus" % (len(tokens) - position))
    return config, writes


def write_case(directory):
    os.makedirs(directory, exist_ok=True)
    for name, text in case_texts().items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)
        print("wrote %s (%d lines)" % (os.path.join(directory, name), text.count("\n")))


def main(argv):
    parser = argparse.ArgumentParser(description="Longyan-WDD reference model")
    parser.add_argument("--write", metavar="DIR", required=True,
                        help="write the directed case into DIR")
    args = parser.parse_args(argv)
    write_case(args.write)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
