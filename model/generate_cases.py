#!/usr/bin/env python3
import random
import sys
from pathlib import Path

from vmb_model import (CONFIG, IDLE, LINES, READ, RESPONSE, SQUASH, WRITE, Ideal, Replay, crc32, hash0, hash1, pack,
                       scrub_grant)

# SEQUENCE OPERATIONS (first byte of a record)
LOCAL_READ = 1
LOCAL_WRITE = 2
REMOTE_READ = 3
REMOTE_WRITE = 4
ADVANCE = 5
CONFIGURE = 6  # seed in the data field, and in the word field the cycle of the first scrubber step on the lines
EXPECT_SQUASH = 1  # flag byte
SEED = 0x6C93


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


# Two local reads that set both bits of a write's line under one of the seeds and not under the other. The first read
# shares the write's H1, and so its a[10:8]. The second has the other a[8], where the seed's share of H0 differs.
def false_hit(write, seed, other_seed, rows):
    same_h1 = [a for a in rows if a != write and hash1(a) == hash1(write)]
    same_h0 = [a for a in rows if (a ^ write) >> 8 == 1 and hash0(a, seed) == hash0(write, seed)
               and hash0(a, other_seed) != hash0(write, other_seed)]
    if not same_h1 or not same_h0:
        raise SystemExit(f"no false hit of line {write:03x} under seed {seed:04x} alone")
    return same_h1[0], same_h0[0]


# A sequence of accesses, one at a time, under a seed that is configured and made active by an advance first. It
# starts with two false hits, one that only the seed makes and one that only seed 0 would make, and goes on at random
# over a few lines of two banks. Every line is in a row that the scrubber reaches only late in a pass, so that no
# scrubber step or relabel falls inside the sequence in the testbench. Squashes come from reads of the run-ahead cycle
# that a remote write then hits. The slot model's results are checked against the ideal memory here, so a case that
# the rules get wrong stops the generator. The committed cases were drawn while four squash entries could close the
# port, so a hitting write still becomes a read where its squash would have opened a fourth entry, that is where it
# would squash a third emulated cycle. This keeps the draw, and with it the committed cases, unchanged.
def version_cases(rng, count):
    replay = Replay()
    ideal = Ideal()
    late_rows = [a for a in range(LINES) if a >> 3 >= 192]
    seeded_write = (241 << 3) | 2
    unseeded_write = (213 << 3) | 6
    seeded_reads = false_hit(seeded_write, SEED, 0, late_rows)
    unseeded_reads = false_hit(unseeded_write, 0, SEED, late_rows)
    lines = [(row << 3) | bank for row in (212, 213, 240, 241) for bank in (2, 6)]
    script = [(LOCAL_READ, a) for a in seeded_reads] + [(REMOTE_WRITE, seeded_write), (ADVANCE, 0)]
    script += [(LOCAL_READ, a) for a in unseeded_reads] + [(REMOTE_WRITE, unseeded_write), (ADVANCE, 0)]
    first_step = min(scrub_grant(a >> 3, a & 7) for a in lines + list(seeded_reads) + list(unseeded_reads))
    replay.configured_seed = SEED
    replay.advance()
    ideal.advance()
    records = [record(CONFIGURE, data=SEED, word=first_step), record(ADVANCE)]
    squashed_cycles = 0
    while len(records) < count:
        step = len(records)
        if script:
            op, a = script.pop(0)
        else:
            a = rng.choice(lines)
            choice = rng.random()
            op = (ADVANCE if step % 17 == 16 else LOCAL_READ if choice < 0.3 else LOCAL_WRITE if choice < 0.55
                  else REMOTE_READ if choice < 0.75 else REMOTE_WRITE)
        if op == ADVANCE:
            replay.advance()
            ideal.advance()
            records.append(record(ADVANCE))
        elif op == LOCAL_READ:
            word, stamp = replay.read(a)
            if word != ideal.read(a):
                raise SystemExit(f"step {step}: read of line {a:03x} gives {word:014x}, ideal {ideal.read(a):014x}")
            replay.insert(a)
            records.append(record(LOCAL_READ, addr=a, word=word, stamp=stamp))
        elif op == LOCAL_WRITE:
            data = rng.randrange(1 << 56)
            _, stamp = replay.local_write(a, data, replay.runahead_stamp)
            ideal.local_write(a, data)
            records.append(record(LOCAL_WRITE, addr=a, data=data, stamp=stamp))
        elif op == REMOTE_READ or (replay.hits(a) and not (replay.port_open_after_squash()
                                                           and (replay.label_state == "squashed" or squashed_cycles < 3))):
            word, stamp = replay.read(a)
            records.append(record(REMOTE_READ, lane=rng.randrange(4), addr=a, word=word, stamp=stamp))
        else:
            lane = rng.randrange(4)
            data = rng.randrange(1 << 56)
            hit = replay.hits(a)
            if hit:
                # The squash edge comes before the write's T4, so the write sees the new run-ahead stamp.
                squashed_cycles += replay.label_state != "squashed"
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
