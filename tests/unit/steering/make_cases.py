#!/usr/bin/env python3
"""Write the steering unit testbench's case file from the reference model.

Each line of the case file is one operation of the testbench, fields in hex:

    lever h0 .. h11           lever arms, field 3e + k
    row r c0 c1 c2            attitude row into the shadow copy
    commit                    attitude commit while the unit is idle
    los channel x y z low     line of sight through the command port (word 8 low half)
    load level                correlator and engine load on the port, 0 to 2
    at offset row r c0 c1 c2  attitude row in cycle offset after the next request
    at offset commit          attitude commit in cycle offset after the next request
    at offset spurious        an extra request in cycle offset, which must be ignored
    at_valid row r c0 c1 c2   attitude row in the cycle in which vector_valid rises
    spurious                  an extra request while a vector is held, which must be ignored
    request channel tag       start a computation
    reset                     core reset for two cycles, released in the cycle of the next operation
    take_request channel tag  vector_taken and a new request in one cycle
    expect tag vector         wait for vector_valid and compare tag and vector
    take                      vector_taken for one cycle
    idle cycles               wait
"""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import steering  # noqa: E402

IDENTITY = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]


def h16(value):
    return f"{value & 0xFFFF:04x}"


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.shadow = [row[:] for row in IDENTITY]
        self.active = [row[:] for row in IDENTITY]
        self.arms = [[0, 0, 0] for _ in range(4)]
        self.sight = {}
        self.pending_at = []
        self.tag = 0

    def emit(self, *fields):
        self.lines.append(" ".join(str(f) for f in fields))

    def lever(self, arms):
        self.arms = [list(a) for a in arms]
        self.emit("lever", *[h16(c) for a in arms for c in a])

    def row(self, r, values):
        self.shadow[r] = list(values)
        self.emit("row", r, *[h16(v) for v in values])

    def commit(self):
        self.active = [row[:] for row in self.shadow]
        self.emit("commit")

    def los(self, channel, sight):
        self.sight[channel] = list(sight)
        low = self.rng.randrange(1 << 16)
        self.emit("los", f"{channel:x}", *[h16(c) for c in sight], h16(low))

    def load(self, level):
        self.emit("load", level)

    def at(self, offset, kind, *args):
        self.pending_at.append((offset, kind, args))

    def request(self, channel, with_take=False, at_valid_row=None):
        """One computation, with the attitude operations queued by at()."""
        self.tag = (self.tag + 0x1235) & 0x1FFFF
        tag = self.tag
        ats = sorted(self.pending_at, key=lambda a: a[0])
        self.pending_at = []
        for offset, kind, args in ats:
            if kind == "row":
                self.emit("at", offset, "row", args[0], *[h16(v) for v in args[1]])
            else:
                self.emit("at", offset, kind)
        if at_valid_row is not None:
            self.emit("at_valid", "row", at_valid_row[0], *[h16(v) for v in at_valid_row[1]])

        # A commit in the request cycle applies to this computation. Later
        # ones are held, and the copy takes the shadow rows as they stand
        # when vector_valid rises.
        held = False
        for offset, kind, args in ats:
            if offset == 0 and kind == "commit":
                self.active = [row[:] for row in self.shadow]
            elif offset == 0 and kind == "row":
                raise ValueError("no row in the request cycle")
        vector = steering.steering_vector(self.sight[channel], self.active, self.arms)
        for offset, kind, args in ats:
            if offset > 0 and kind == "row":
                self.shadow[args[0]] = list(args[1])
            if offset > 0 and kind == "commit":
                held = True
        if held:
            self.active = [row[:] for row in self.shadow]
        if at_valid_row is not None:
            self.shadow[at_valid_row[0]] = list(at_valid_row[1])

        self.emit("take_request" if with_take else "request", f"{channel:x}", f"{tag:05x}")
        self.emit("expect", f"{tag:05x}", f"{steering.pack_vector(vector):032x}")

    def take(self):
        self.emit("take")

    def request_only(self, channel):
        self.tag = (self.tag + 0x1235) & 0x1FFFF
        self.emit("request", f"{channel:x}", f"{self.tag:05x}")

    def reset(self):
        self.shadow = [row[:] for row in IDENTITY]
        self.active = [row[:] for row in IDENTITY]
        self.pending_at = []
        self.emit("reset")

    def spurious(self):
        self.emit("spurious")

    def idle(self, cycles):
        self.emit("idle", cycles)


def unit_vector(rng):
    v = [rng.gauss(0, 1) for _ in range(3)]
    n = math.sqrt(sum(c * c for c in v))
    return [steering.saturate16(round(c / n * 16384)) for c in v]


def rotation(rng):
    return [[steering.saturate16(round(c * 16384)) for c in row] for row in steering.random_rotation(rng)]


def random_arms(rng, limit):
    return [[rng.randint(-limit, limit) for _ in range(3)] for _ in range(4)]


def main():
    parser = argparse.ArgumentParser(description="write the steering unit cases")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--output", default=os.path.join(HERE, "..", "..", "cases", "unit_steering", "steering_cases.txt"))
    args = parser.parse_args()
    rng = random.Random(args.seed)
    w = Writer(rng)

    # RESET STATE
    # Both copies start as the identity, so the first vector uses it.
    w.lever(random_arms(rng, 4096))
    for channel in range(24):
        w.los(channel, unit_vector(rng))
    w.request(3)
    w.take()

    # RANDOM ATTITUDE, LINE OF SIGHT AND LEVER ARMS UNDER PORT LOAD
    for level in (0, 1, 2):
        w.load(level)
        for _ in range(40):
            if rng.random() < 0.3:
                w.lever(random_arms(rng, rng.choice([1024, 4096, 32767])))
            if rng.random() < 0.5:
                for r, values in enumerate(rotation(rng)):
                    w.row(r, values)
                w.commit()
            channel = rng.randrange(24)
            if rng.random() < 0.3:
                w.los(channel, unit_vector(rng))
            w.request(channel)
            w.idle(rng.randrange(4))
            w.take()

    # SATURATION OF THE ROTATION AND EXTREME OPERANDS
    w.load(1)
    extremes = [-32768, -32767, -1, 0, 1, 32767]
    for _ in range(30):
        for r in range(3):
            w.row(r, [rng.choice(extremes) for _ in range(3)])
        w.commit()
        w.lever([[rng.choice(extremes) for _ in range(3)] for _ in range(4)])
        w.los(5, [rng.choice(extremes) for _ in range(3)])
        w.request(5)
        w.take()

    # EVERY TABLE ENTRY AND QUADRANT
    # With the identity and a line of sight of (1, 0, 0), element e has the
    # phase 128 b[e][0] modulo 2^18, so the sweep steps through the circle.
    w.load(0)
    for r, values in enumerate(IDENTITY):
        w.row(r, values)
    w.commit()
    w.los(9, [16384, 0, 0])
    for start in range(0, 2048, 4):
        w.lever([[start + e + rng.choice([0, 2048, -2048]), rng.randint(-99, 99), 0] for e in range(4)])
        w.request(9)
        w.take()
    w.los(9, [16384, 1, 0])
    for start in range(0, 2048, 16):
        w.lever([[start + e, 64 * e + 1, 0] for e in range(4)])
        w.request(9)
        w.take()

    # COMMITS AND ROWS DURING A COMPUTATION
    w.load(2)
    w.lever(random_arms(rng, 4096))
    for offset in (0, 1, 2, 5, 12, 20, 30):
        for r, values in enumerate(rotation(rng)):
            w.row(r, values)
        w.at(offset, "commit")
        w.request(rng.randrange(24))
        w.take()
        w.request(rng.randrange(24))
        w.take()
    for _ in range(8):
        for r, values in enumerate(rotation(rng)):
            w.row(r, values)
        commit_at = rng.randint(1, 12)
        w.at(commit_at, "commit")
        later = rotation(rng)
        for r in rng.sample(range(3), 2):
            w.at(rng.randint(commit_at + 1, 30), "row", r, later[r])
        w.request(rng.randrange(24))
        w.take()
        w.request(rng.randrange(24))
        w.take()
    for _ in range(4):
        for r, values in enumerate(rotation(rng)):
            w.row(r, values)
        w.at(rng.randint(1, 30), "commit")
        w.request(rng.randrange(24), at_valid_row=(rng.randrange(3), rotation(rng)[0]))
        w.take()
        w.request(rng.randrange(24))
        w.take()
        w.commit()
        w.request(rng.randrange(24))
        w.take()

    # REQUESTS THAT MUST BE IGNORED, AND A REQUEST WITH THE TAKE
    for level in (0, 2):
        w.load(level)
        for _ in range(6):
            w.at(rng.randint(1, 30), "spurious")
            w.request(rng.randrange(24))
            w.idle(rng.randrange(3))
            w.spurious()
            w.idle(rng.randrange(3))
            w.take()
        for _ in range(6):
            w.request(rng.randrange(24))
            w.request(rng.randrange(24), with_take=True)
            w.take()

    # CORE RESET DURING A COMPUTATION AND WHILE A VECTOR IS HELD
    # The request after each reset comes in the first cycle after its release.
    w.load(2)
    for idle in (0, 3, 10, 30, 45):
        for r, values in enumerate(rotation(rng)):
            w.row(r, values)
        w.commit()
        w.request_only(rng.randrange(24))
        w.idle(idle)
        w.reset()
        w.request(rng.randrange(24))
        w.take()
        for r, values in enumerate(rotation(rng)):
            w.row(r, values)
        w.reset()
        w.request(rng.randrange(24))
        w.take()

    with open(args.output, "w") as f:
        f.write("# generated by tests/unit/steering/make_cases.py from model/steering.py\n")
        for line in w.lines:
            f.write(line + "\n")


if __name__ == "__main__":
    main()
