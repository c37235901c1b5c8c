#!/usr/bin/env python3
import random
import sys
from pathlib import Path

from vmb_model import (BANKS, CONFIG, IDLE, READ, RESPONSE, SQUASH, WRITE, Ideal, Replay, crc32, pack)

# SEQUENCE OPERATIONS (first byte of a record)
LOCAL_READ = 1
LOCAL_WRITE = 2
REMOTE_READ = 3
REMOTE_WRITE = 4
ADVANCE = 5
EXPECT_SQUASH = 1  # flag byte


def flit_cases(rng):
    flits = []
    for kind in (IDLE, READ, WRITE, RESPONSE, CONFIG, SQUASH):
        for _ in range(8):
            flits.append(pack(kind, sent=rng.randrange(16), freed=rng.randrange(16), addr=rng.randrange(2048),
                              cycle=rng.randrange(256), stamp=rng.randrange(256), error=rng.randrange(2),
                              tag=rng.randrange(256), word=rng.randrange(1 << 56), enables=rng.randrange(256),
                              seed=rng.randrange(1 << 16)))
    # Payloads with one bit set walk the CRC through every input bit.
    for bit in range(96):
        flits.append((crc32(1 << bit) << 96) | (1 << bit))
    return flits


def record(op, lane=0, addr=0, data=0, word=0, stamp=0, flags=0):
    return (op << 184) | (lane << 176) | (addr << 160) | (data << 96) | (word << 32) | (stamp << 24) | (flags << 16)


# A sequence of accesses, one at a time, on a few lines of two banks. The rows are ones that the scrubber reaches
# only late in a pass, so that no scrubber step or relabel falls inside the sequence in the testbench. Squashes come from reads of the run-ahead
# cycle that a remote write then hits. The slot model's results are checked against the ideal memory here, so a
# case that the rules get wrong stops the generator.
def version_cases(rng, count):
    replay = Replay()
    ideal = Ideal()
    lines = [((240 + row) << 3) | bank for row in range(6) for bank in (2, 6)]
    records = []
    for step in range(count):
        a = rng.choice(lines)
        choice = rng.random()
        if step % 17 == 16:
            replay.advance()
            ideal.advance()
            records.append(record(ADVANCE))
        elif choice < 0.3:
            word, stamp = replay.read(a)
            if word != ideal.read(a):
                raise SystemExit(f"step {step}: read of line {a:03x} gives {word:014x}, ideal {ideal.read(a):014x}")
            replay.insert(a)
            records.append(record(LOCAL_READ, addr=a, word=word, stamp=stamp))
        elif choice < 0.55:
            data = rng.randrange(1 << 56)
            _, stamp = replay.local_write(a, data, replay.runahead_stamp)
            ideal.local_write(a, data)
            records.append(record(LOCAL_WRITE, addr=a, data=data, stamp=stamp))
        elif choice < 0.75:
            lane = rng.randrange(4)
            word, stamp = replay.read(a)
            records.append(record(REMOTE_READ, lane=lane, addr=a, word=word, stamp=stamp))
        elif replay.hits(a) and not replay.port_open_after_squash():
            # A squash now would close the local port for whole scrub passes.
            word, stamp = replay.read(a)
            records.append(record(REMOTE_READ, lane=rng.randrange(4), addr=a, word=word, stamp=stamp))
        else:
            lane = rng.randrange(4)
            data = rng.randrange(1 << 56)
            hit = replay.hits(a)
            _, stamp = replay.remote_write(a, data) if not hit else (0, replay.committed_stamp)
            if hit:
                # The squash edge comes before the write's T4, so the write sees the new run-ahead stamp.
                replay.squash()
                ideal.squash()
                _, stamp = replay.remote_write(a, data)
            ideal.remote_write(a, data)
            records.append(record(REMOTE_WRITE, lane=lane, addr=a, data=data, stamp=stamp,
                                  flags=EXPECT_SQUASH if hit else 0))
    return records


def write_hex(path, width, values):
    digits = width // 4
    text = "// Written by model/generate_cases.py, do not edit\n"
    path.write_text(text + "".join(f"{value:0{digits}x}\n" for value in values))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20251)
    write_hex(folder / "flits.hex", 128, flit_cases(rng))
    write_hex(folder / "versions.hex", 192, version_cases(rng, 100))


if __name__ == "__main__":
    main()
