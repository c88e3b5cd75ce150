"""Valid matcher tables for tests: reversible lookups with shaped amplitudes."""

import random

from dmfb_model import flip_positions


def _biased_entry(rng):
    # amplitude 0 most often, 3 least: a crude Maxwell-Boltzmann shape
    entry = 0
    for i in range(16):
        amp = rng.choices((0, 1, 2, 3), weights=(8, 5, 2, 1))[0]
        entry |= amp << (2 * i)
    return entry


def make_table(cfg, rng, n2=2):
    table = [rng.getrandbits(32) for _ in range(256)]
    for dist in (0, 1):
        d = cfg.dist(dist)
        l1 = d.l1
        level1 = 1 << l1
        rest = d.k - l1 - n2
        assert rest >= 0
        flipped = set(flip_positions(rest))
        keep = sum(1 << p for p in range(32) if p not in flipped)
        seen = set()
        for a in range(level1):
            base = level1 + a * (1 << n2)
            table[(dist << 7) | a] = base | (n2 << 8) | (rng.getrandbits(21) << 11)
            for v in range(1 << n2):
                while True:
                    e2 = _biased_entry(rng)
                    if e2 & keep not in seen:
                        break
                seen.add(e2 & keep)
                table[(dist << 7) | ((base + v) & 0x7F)] = e2
    return table


def used_entries(cfg, n2=2):
    """Addresses that a lookup can read, for loading only those."""
    out = []
    for dist in (0, 1):
        l1 = cfg.dist(dist).l1
        level1 = 1 << l1
        out.extend((dist << 7) | a for a in range(level1 + level1 * (1 << n2)))
    return out


def make_tables(cfg, seed):
    rng = random.Random(seed)
    return [make_table(cfg, rng) for _ in range(cfg.matchers)]
