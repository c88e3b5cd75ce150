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


def level2_widths(cfg, n2):
    """Level-2 width of every level-1 entry, for each distribution.

    n2 is one width for all entries, or a dict of lists by distribution.
    """
    out = {}
    for dist in (0, 1):
        level1 = 1 << cfg.dist(dist).l1
        out[dist] = [n2] * level1 if isinstance(n2, int) else list(n2[dist][:level1])
    return out


def make_table(cfg, rng, n2=2):
    table = [rng.getrandbits(32) for _ in range(256)]
    widths = level2_widths(cfg, n2)
    for dist in (0, 1):
        d = cfg.dist(dist)
        base = 1 << d.l1
        placed = []
        for a, width in enumerate(widths[dist]):
            assert d.l1 + width <= d.k
            table[(dist << 7) | a] = base | (width << 8) | (rng.getrandbits(21) << 11)
            flipped = set(flip_positions(d.k - d.l1 - width))
            keep = sum(1 << p for p in range(32) if p not in flipped)
            for v in range(1 << width):
                # distinct from every placed entry outside both entries' flips
                while True:
                    e2 = _biased_entry(rng)
                    if all((e2 ^ e) & keep & k for e, k in placed):
                        break
                placed.append((e2, keep))
                table[(dist << 7) | ((base + v) & 0x7F)] = e2
            base += 1 << width
    return table


def used_entries(cfg, n2=2):
    """Addresses that a lookup can read, for loading only those."""
    out = []
    widths = level2_widths(cfg, n2)
    for dist in (0, 1):
        total = len(widths[dist]) + sum(1 << w for w in widths[dist])
        out.extend((dist << 7) | a for a in range(total))
    return out


def make_tables(cfg, seed, n2=2):
    rng = random.Random(seed)
    return [make_table(cfg, rng, n2) for _ in range(cfg.matchers)]
