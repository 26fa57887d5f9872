#!/usr/bin/env python3
"""Write the engine unit bench's command script and expected results.

Each line of the script is one command of engine_tb:
  A start slot address data          anchor word
  V slot index weight tone symbol data expected
  N slot                             newest slot at the rx port (after all queued words and vectors)
  D                                  drain: every word, vector and result done
  P gaps ready_percent               traffic style
  T                                  measure cycles per vector up to the next drain
  B                                  memory BIST runs
  X cycles                           core reset after this many cycles, outstanding results dropped
  Q count                            only count vectors of the queued ones are taken, the rest wait
  E                                  end

rsqrt_expected.txt holds s and r of every column norm for rsqrt_tb.
"""

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import engine  # noqa: E402

ROUTER_WEIGHTS = [2731, 8192, 13653, 19115, 24576, 30037, 35499, 40960,
                  46421, 51883, 57344, 62805]
LOCAL_ANCHORS = 35


def random_order(rng):
    perm = list(range(4))
    rng.shuffle(perm)
    return sum(p << (2 * i) for i, p in enumerate(perm))


def random_anchor(rng, order, style):
    if style == "saturated":
        q = [[rng.choice([32767, -32768]) for _ in range(8)] for _ in range(4)]
    elif style == "tiny":
        q = [[rng.choice([0, 0, 1, -1]) for _ in range(8)] for _ in range(4)]
    elif style == "full":
        q = [[rng.randint(-32768, 32767) for _ in range(8)] for _ in range(4)]
    else:
        q = [[rng.randint(-8192, 8192) for _ in range(8)] for _ in range(4)]
    if style == "saturated":
        r = [rng.choice([32767, -32768]) for _ in range(16)]
    else:
        r = [rng.randint(-32768, 32767) for _ in range(16)]
    exponent = rng.choice([0, 0, 1, 2, 3, 4, 5, 6, 7, rng.randint(8, 20), 255]
                          if style != "normal" else [0, 1, 2, 3, 4, 5, 6, 7])
    return engine.pack_anchor(q, r, order, exponent)


def random_slot_anchors(rng, mixed):
    """35 local anchors; anchors of one group of four share an order."""
    offset = rng.randint(0, 3)
    orders = {}
    anchors = []
    for n in range(LOCAL_ANCHORS):
        group = (n + offset) // 4
        if group not in orders:
            orders[group] = random_order(rng)
        style = "normal"
        if mixed:
            style = rng.choices(["normal", "full", "saturated", "tiny"],
                                weights=[6, 2, 1, 1])[0]
        anchors.append(random_anchor(rng, orders[group], style))
    return anchors


def random_y(rng):
    if rng.random() < 0.1:
        return [(rng.choice([32767, -32768]), rng.choice([32767, -32768])) for _ in range(4)]
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]


def random_weight(rng):
    pick = rng.random()
    if pick < 0.2:
        return 0
    if pick < 0.7:
        return rng.choice(ROUTER_WEIGHTS)
    if pick < 0.9:
        return rng.choice([1, 32767, 32768, 65535, 65536, rng.randint(1, 65536)])
    return rng.randint(65537, 131071)


def coverage_classes(words_a, words_b, weight, y, index):
    """Corner cases that one vector reaches, for the coverage summary."""
    details = engine.engine_details(words_a, words_b, weight, y)
    classes = {f"local anchor {index}"}
    if weight == 0:
        classes.add("weight 0")
    elif weight > 65536:
        classes.add("weight above 2^16")
    if weight != 0:
        classes.add(f"anchor choice {details['choice']}")
    if max(details["shifts"]) > 0:
        classes.add("exponents differ")
    if max(details["shifts"]) > 15:
        classes.add("exponent shift above 15")
    _, r_a, _, _ = engine.unpack_anchor(words_a)
    q_a, _, _, _ = engine.unpack_anchor(words_a)
    if weight != 0 and details["choice"] == "both":
        q_b, r_b, _, _ = engine.unpack_anchor(words_b)
        shift_a, shift_b = details["shifts"]
        pairs = [(q_a[c][i], q_b[c][i]) for c in range(4) for i in range(8)]
        pairs += [(a >> shift_a, b >> shift_b) for a, b in zip(r_a, r_b)]
        for a, b in pairs:
            raw = a + ((weight * (b - a) + (1 << 15)) >> 16)
            if raw != engine.sat16(raw):
                classes.add("interpolation saturated")
    if 131071 in details["d"]:
        classes.add("norm clamped high")
    if 1 in details["d"]:
        classes.add("norm clamped to 1")
    if any(s == 131071 for s, _ in details["roots"]):
        classes.add("s clamped")
    if any(v in (131071, -131072) for pair in details["z"] for v in pair):
        classes.add("Q^H y saturated")
    raw_scaled = [(v * details["roots"][engine.R_ROW[i]][1] + (1 << 13)) >> 14
                  for i, v in enumerate(details["r"])]
    raw_scaled += [(v * details["roots"][c][0] + (1 << 13)) >> 14
                   for c in range(4) for v in details["z"][c]]
    if any(v != engine.sat16(v) for v in raw_scaled):
        classes.add("renormalization saturated")
    return classes


class Script:
    def __init__(self):
        self.lines = []
        self.vectors = 0
        self.coverage = Counter()

    def anchors(self, slot, anchors):
        for n, words in enumerate(anchors):
            for w, word in enumerate(words):
                address = 7 * n + w
                start = 1 if address == 0 else 0
                self.lines.append(f"A {start} {slot:x} {address:02x} {word:032x}")

    def vector(self, slot, anchors, index, weight, rng):
        y = random_y(rng)
        tone = rng.randint(0, 4095)
        symbol = rng.randint(0, 13)
        words_b = anchors[index + 1] if weight != 0 else None
        expected = engine.engine_result(anchors[index], words_b, weight, y, tone, symbol)
        self.coverage.update(coverage_classes(anchors[index], words_b, weight, y, index))
        data = engine.pack_vector(y)
        self.lines.append(f"V {slot:x} {index:02x} {weight:05x} {tone:03x} {symbol:x} "
                          f"{data:032x} {expected:0104x}")
        self.vectors += 1

    def random_vectors(self, slot, anchors, count, rng):
        for _ in range(count):
            weight = random_weight(rng)
            index = rng.randint(0, LOCAL_ANCHORS - 1) if weight == 0 else rng.randint(0, LOCAL_ANCHORS - 2)
            self.vector(slot, anchors, index, weight, rng)

    def every_anchor(self, slot, anchors, rng):
        for index in range(LOCAL_ANCHORS):
            weight = 0 if index == LOCAL_ANCHORS - 1 else rng.choice(ROUTER_WEIGHTS)
            self.vector(slot, anchors, index, weight, rng)
        self.vector(slot, anchors, 0, 0, rng)

    def command(self, text):
        self.lines.append(text)


def build(seed, stream_slots, rate_vectors):
    rng = random.Random(seed)
    script = Script()
    slot = 0

    # Slots in turn through both banks and past the slot number wrap, with
    # random gaps and back pressure.
    script.command("P 1 70")
    for number in range(stream_slots):
        anchors = random_slot_anchors(rng, mixed=number > 0)
        script.anchors(slot, anchors)
        if number == 0:
            script.every_anchor(slot, anchors, rng)
        if number == 3:
            # No vectors of this slot reach the engine, only the rx port.
            script.command(f"N {slot:x}")
        else:
            script.random_vectors(slot, anchors, rng.randint(8, 30), rng)
        slot = (slot + 1) % 16
    script.command("D")

    # Sustained rate with the queue kept full and no back pressure
    script.command("P 0 100")
    anchors = random_slot_anchors(rng, mixed=True)
    script.anchors(slot, anchors)
    script.command("D")
    script.command("T")
    script.random_vectors(slot, anchors, rate_vectors, rng)
    script.command("D")
    slot = (slot + 1) % 16

    # Memory BIST clears the banks, then new anchors are needed. Vectors
    # sent ahead of them fill the queue and wait.
    script.command("B")
    script.command("P 0 100")
    anchors = random_slot_anchors(rng, mixed=True)
    script.random_vectors(slot, anchors, 7, rng)
    script.command("Q 4")
    script.command("P 1 50")
    script.anchors(slot, anchors)
    script.random_vectors(slot, anchors, 20, rng)
    script.command("D")
    slot = (slot + 1) % 16

    # Core reset in mid-traffic, then a clean slot
    anchors = random_slot_anchors(rng, mixed=True)
    script.anchors(slot, anchors)
    script.random_vectors(slot, anchors, 10, rng)
    script.command(f"X {rng.randint(400, 700)}")
    slot = (slot + 1) % 16
    anchors = random_slot_anchors(rng, mixed=True)
    script.anchors(slot, anchors)
    script.random_vectors(slot, anchors, 20, rng)
    script.command("D")
    script.command("E")
    return script


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/engine", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=20, help="slots of the stream part")
    parser.add_argument("--rate-vectors", type=int, default=200)
    args = parser.parse_args()

    script = build(args.seed, args.slots, args.rate_vectors)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "rsqrt_expected.txt", "w") as table:
        for norm in range(1, 131072):
            inverse_root, root = engine.rsqrt(norm)
            table.write(f"{norm:05x} {inverse_root:05x} {root:05x}\n")
    (out / "engine_script.txt").write_text("\n".join(script.lines) + "\n")
    print(f"{out / 'engine_script.txt'}: {len(script.lines)} commands, {script.vectors} vectors")
    anchors_reached = sum(1 for name in script.coverage if name.startswith("local anchor"))
    print(f"  local anchors reached: {anchors_reached} of {LOCAL_ANCHORS}")
    for name, count in sorted(script.coverage.items()):
        if not name.startswith("local anchor"):
            print(f"  {name}: {count}")


if __name__ == "__main__":
    main()
