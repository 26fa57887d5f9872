#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model import anchor as model  # noqa: E402

BEAT = 0
FLUSH = 1
RESET_IDLE = 2
RESET_NOW = 3
HOLD = 4
READY = 5
WAIT_IDLE = 6
MARK = 7
REPORT = 8
END = 15

FULL = 32767
LOW = -32768


def random_matrix(rng, scale=None):
    """Random H, by default at a random power-of-two scale so that every exponent occurs."""
    if scale is None:
        scale = rng.choice([FULL, FULL, 1 << rng.randint(2, 14)])
    return [[(rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale))
             for _ in range(4)] for _ in range(4)]


def constant_matrix(value):
    return [[value] * 4 for _ in range(4)]


def extreme_matrices(rng):
    """Matrices at the limits of the input range and of the arithmetic."""
    cases = [
        constant_matrix((0, 0)),
        constant_matrix((LOW, LOW)),
        constant_matrix((FULL, FULL)),
        constant_matrix((LOW, FULL)),
        [[(LOW if (r + c) % 2 else FULL, LOW if r % 2 else FULL) for c in range(4)] for r in range(4)],
        [[(LOW, 0) if r == c else (0, 0) for c in range(4)] for r in range(4)],
        [[(0, LOW) if r == c else (0, 0) for c in range(4)] for r in range(4)],
        [[(1, 0) if r == c else (0, 0) for c in range(4)] for r in range(4)],
        [[(-1, -1)] * 4 for _ in range(4)],
    ]
    # equal norms in all four columns, and in pairs with column order reversed
    base = random_matrix(rng, 20000)
    cases.append([[base[r][0]] * 4 for r in range(4)])
    cases.append([[(base[r][0][1], -base[r][0][0]), base[r][1], base[r][0], (base[r][1][1], base[r][1][0])]
                  for r in range(4)])
    cases.append([[(-v[0], -v[1]) for v in row[::-1]] for row in base])
    # rank deficient: repeated, scaled and zero columns, rank one
    cases.append([[row[0], row[0], row[1], row[1]] for row in base])
    cases.append([[row[0], (row[0][0] // 2, row[0][1] // 2), (0, 0), row[3]] for row in base])
    u = [(rng.randint(-150, 150), rng.randint(-150, 150)) for _ in range(4)]
    v = [(rng.randint(-150, 150), rng.randint(-150, 150)) for _ in range(4)]
    cases.append([[(u[r][0] * v[c][0] - u[r][1] * v[c][1], u[r][0] * v[c][1] + u[r][1] * v[c][0])
                   for c in range(4)] for r in range(4)])
    cases.append([[(0, 0)] * 4 for _ in range(3)] + [random_matrix(rng)[0]])
    # small values, where the rounding of every step shows
    cases.append(random_matrix(rng, 3))
    cases.append(random_matrix(rng, 100))
    # ascending and descending norms, so that every order of the sort is met
    for _ in range(6):
        scales = rng.sample([40, 400, 4000, 32767], 4)
        cases.append([[(rng.randint(-s, s), rng.randint(-s, s)) for s in scales] for _ in range(4)])
    return cases


class Bench:
    """Stimulus, expected transfers and the whole-slot tracking of the unit."""

    def __init__(self, rng):
        self.rng = rng
        self.records = []
        self.expected = []
        self.order = model.OrderRegister()
        self.half = None
        self.tracking = False
        self.tracked_slot = 0
        self.expected_rb = 0
        self.checked = {'anchors': 0, 'discarded': 0, 'transfers': 0}
        self.exponents = [0] * 8
        self.orders = set()

    def command(self, kind, argument=0):
        self.records.append(dict(kind=kind, argument=argument))

    def beat(self, last, rb, slot, data, gap=0):
        completes = bool(last) and self.half is not None
        whole = False
        if not last:
            self.half = (rb, slot, data)
        elif completes:
            rb, slot, first = self.half
            self.half = None
            whole = self.arrive(rb, slot, first, data)
        self.records.append(dict(kind=BEAT, argument=gap, data=data, rb=rb, slot=slot,
                                 last=int(last), completes=int(completes), whole=int(whole)))

    def arrive(self, rb, slot, first, second):
        continues = self.tracking and slot == self.tracked_slot and rb == self.expected_rb
        whole = rb == 0 or continues
        if whole:
            self.tracking = rb != model.ANCHORS - 1
            self.tracked_slot = slot
            self.expected_rb = rb + 1
            H = unpack(first, second)
            perm = self.order.update(rb, H)
            words = model.anchor_words(H, perm)
            self.exponents[words[6] >> 8] += 1
            self.orders.add(perm)
            transfers = model.transfers(rb, slot, words)
            for n, (engine, start, tslot, address, data) in enumerate(transfers):
                last = n == len(transfers) - 1
                final = rb == model.ANCHORS - 1 and last
                self.expected.append(dict(engine=engine, start=start, slot=tslot, address=address,
                                          data=data, final=int(final), sync=0, last=int(last)))
            self.checked['anchors'] += 1
            self.checked['transfers'] += len(transfers)
        else:
            self.tracking = False
            self.checked['discarded'] += 1
        return whole

    def anchor(self, rb, slot, H, gap=0, split=0):
        first, second = model.beats(H)
        self.beat(0, rb, slot, first, gap)
        self.beat(1, rb, slot, second, split)

    def reset(self, now):
        self.command(RESET_NOW if now else RESET_IDLE)
        self.half = None
        self.tracking = False
        self.order.reset()
        if now:
            self.expected.append(dict(engine=0, start=0, slot=0, address=0, data=0, final=0, sync=1, last=0))

    def flush(self):
        self.command(FLUSH)
        self.tracking = False

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, 'anchor_stimulus.hex'), 'w') as out:
            for r in self.records:
                value = r['argument'] << 272 | r['kind'] << 288
                if r['kind'] == BEAT:
                    value |= (r['data'] | r['rb'] << 256 | r['slot'] << 265 | r['last'] << 269
                              | r['completes'] << 270 | r['whole'] << 271)
                out.write('%080x\n' % value)
            out.write('%080x\n' % (END << 288))
        with open(os.path.join(folder, 'anchor_expected.hex'), 'w') as out:
            for e in self.expected:
                value = (e['data'] | e['address'] << 128 | e['slot'] << 136 | e['start'] << 140
                         | e['engine'] << 141 | e['final'] << 144 | e['sync'] << 145 | e['last'] << 146)
                out.write('%040x\n' % value)
        with open(os.path.join(folder, 'anchor_counts.txt'), 'w') as out:
            out.write('%d %d\n' % (len(self.records) + 1, len(self.expected)))


def unpack(first, second):
    data = first | second << 256

    def signed(v):
        return v - 0x10000 if v & 0x8000 else v

    return [[(signed(data >> (128 * r + 32 * c) & 0xffff), signed(data >> (128 * r + 32 * c + 16) & 0xffff))
             for c in range(4)] for r in range(4)]


def full_slot(bench, slot, matrices, gaps=False):
    rng = bench.rng
    for rb in range(model.ANCHORS):
        gap = rng.choice([0, 0, 0, 1, 3, 40]) if gaps else 0
        split = rng.choice([0, 0, 2]) if gaps else 0
        bench.anchor(rb, slot, matrices(rb), gap, split)


def build(seed):
    rng = random.Random(seed)
    bench = Bench(rng)

    # SINGLE ANCHORS FROM IDLE
    bench.command(READY, 100)
    bench.command(MARK)
    bench.anchor(0, 1, random_matrix(rng))
    bench.command(REPORT, 1)
    bench.command(MARK)
    bench.anchor(1, 1, random_matrix(rng))
    bench.command(REPORT, 1)

    # EXTREME MATRICES, ORDER GROUPS ON EVERY POSITION
    cases = extreme_matrices(rng)
    for rotate in range(4):
        bench.flush()
        start = rng.randint(0, 15)
        for rb in range(rotate):
            bench.anchor(rb, 2, random_matrix(rng))
        for n in range(len(cases)):
            bench.anchor(rotate + n, 2, cases[(n + start) % len(cases)])
        bench.command(WAIT_IDLE)

    # FULL SLOT UNDER BACKPRESSURE, RANDOM GAPS
    bench.command(READY, 35)
    full_slot(bench, 3, lambda rb: random_matrix(rng), gaps=True)

    # TWO SLOTS BACK TO BACK, ENGINES ALWAYS READY
    bench.command(WAIT_IDLE)
    bench.command(READY, 100)
    bench.command(MARK)
    full_slot(bench, 4, lambda rb: random_matrix(rng))
    bench.command(REPORT, 0)
    full_slot(bench, 5, lambda rb: cases[rb % len(cases)] if rb % 5 == 0 else random_matrix(rng))

    # GAP
    bench.command(READY, 60)
    for rb in range(40):
        bench.anchor(rb, 6, random_matrix(rng))
    for rb in range(41, 45):
        bench.anchor(rb, 6, random_matrix(rng))

    # SLOT CHANGE IN MID-SLOT, THEN ANCHOR 0 WHILE A SLOT ARRIVES
    for rb in range(12):
        bench.anchor(rb, 7, random_matrix(rng))
    for rb in range(12, 15):
        bench.anchor(rb, 8, random_matrix(rng))
    for rb in range(6):
        bench.anchor(rb, 9, random_matrix(rng))
    for rb in range(3):
        bench.anchor(rb, 10, random_matrix(rng))

    # BEAT PROTOCOL: LONE BEAT 1, BEAT 0 REPLACED, INVALID INDEX
    first, second = model.beats(random_matrix(rng))
    bench.beat(1, 3, 10, second)
    bench.beat(0, 3, 10, first)
    bench.anchor(3, 10, random_matrix(rng))
    bench.beat(1, 4, 10, second, 5)
    bench.anchor(4, 10, random_matrix(rng))
    bench.anchor(300, 10, random_matrix(rng))

    # FLUSH AND RESET WHILE IDLE IN MID-SLOT
    bench.command(READY, 100)
    for rb in range(6):
        bench.anchor(rb, 11, random_matrix(rng))
    bench.command(WAIT_IDLE)
    bench.flush()
    for rb in range(6, 9):
        bench.anchor(rb, 11, random_matrix(rng))
    for rb in range(5):
        bench.anchor(rb, 12, random_matrix(rng))
    bench.command(WAIT_IDLE)
    bench.reset(now=False)
    for rb in range(5, 8):
        bench.anchor(rb, 12, random_matrix(rng))
    for rb in range(6):
        bench.anchor(rb, 12, random_matrix(rng))

    # HOLD, FROM IDLE AND WHILE BUSY
    bench.command(WAIT_IDLE)
    bench.command(HOLD, 50)
    for rb in range(6, 10):
        bench.anchor(rb, 12, random_matrix(rng))
    bench.command(HOLD, 3)
    bench.anchor(10, 12, random_matrix(rng))

    # RESET IN MID-WORK, A BEAT 0 WAITING
    bench.command(READY, 20)
    for rb in range(11, 16):
        bench.anchor(rb, 12, random_matrix(rng))
    bench.beat(0, 16, 12, model.beats(random_matrix(rng))[0])
    bench.reset(now=True)
    bench.command(READY, 100)
    bench.beat(1, 16, 12, model.beats(random_matrix(rng))[1])
    for rb in range(17, 20):
        bench.anchor(rb, 12, random_matrix(rng))

    # LAST SLOT, THEN THE SAME SLOT NUMBER AGAIN BEFORE ANCHOR 272 IS SENT
    bench.command(READY, 80)
    full_slot(bench, 13, lambda rb: random_matrix(rng), gaps=True)
    for rb in range(3):
        bench.anchor(rb, 13, random_matrix(rng))
    bench.command(WAIT_IDLE)
    return bench


def main():
    parser = argparse.ArgumentParser(description='Stimulus and expected anchor words of the anchor unit testbench.')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', default='build/anchor')
    args = parser.parse_args()
    bench = build(args.seed)
    bench.write(args.out)
    c = bench.checked
    print('%d anchors factored, %d discarded, %d transfers' % (c['anchors'], c['discarded'], c['transfers']))
    print('exponents 0 to 7: %s, %d of 24 orders' % (bench.exponents, len(bench.orders)))


if __name__ == '__main__':
    main()
