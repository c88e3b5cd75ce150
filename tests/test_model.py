import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

from dmfb_model import (Config, Dist, KIND_DATA, config_ok, decode, lookup,  # noqa: E402
                        mix_sequence, prbs31, simulate)
from tables import make_table, make_tables  # noqa: E402
from gen_cases import client_stream  # noqa: E402


@pytest.mark.parametrize("frame_subs", [1, 2, 5, 8, 13, 100])
def test_mix_is_exact_per_frame(frame_subs):
    for mix_b in range(frame_subs + 1):
        seq = mix_sequence(mix_b, frame_subs)
        assert sum(seq) == mix_b
        # no run of B longer than needed: B subframes are spread
        if 0 < mix_b <= frame_subs // 2:
            assert "11" not in "".join(map(str, seq))


def test_half_mix_alternates():
    assert mix_sequence(4, 8) == [0, 1] * 4


def test_lookup_is_reversible():
    rng = random.Random(5)
    for k, l1 in ((8, 1), (24, 2), (28, 2), (32, 3)):
        cfg = Config(dist_a=Dist(k, 0, l1), dist_b=Dist(k, 0, l1))
        table = make_table(cfg, rng)
        for _ in range(300):
            word = rng.getrandbits(k)
            for dist in (0, 1):
                assert decode(table, dist, k, l1, lookup(table, dist, l1, word)) == word


def test_decode_refuses_an_ambiguous_table():
    cfg = Config()
    table = make_table(cfg, random.Random(6))
    # two level-2 entries of distribution A made equal
    table[5] = table[4]
    word = 1 << 2  # level-1 index 0, level-2 offset 1 (address 5)
    assert decode(table, 0, 28, 2, lookup(table, 0, 2, word)) is None


def test_unshaped_bits_return_on_data_lanes():
    cfg = Config(sub_cycles=32, frame_subs=4, mix_b=2, pilot_spacing=8)
    res = simulate(cfg, make_tables(cfg, 7), client_stream(7, 400), [1] * 200, 200)
    checked = 0
    for edge, beat in res.beats.items():
        if not beat.valid or not beat.u:
            continue
        valid, word = res.signs[edge + 48]
        lanes = [lane for lane in range(128) if beat.kinds[lane] == KIND_DATA]
        assert len(lanes) >= beat.u
        got = sum(((word >> lane) & 1) << n for n, lane in enumerate(lanes[:beat.u]))
        assert got == beat.ubit
        checked += 1
    assert checked > 100


def test_configuration_rules():
    assert config_ok(Config())
    bad = [
        Config(sub_cycles=33), Config(sub_cycles=30), Config(sub_cycles=2050),
        Config(frame_subs=0), Config(frame_subs=4, mix_b=5),
        Config(pilot_spacing=7), Config(pilot_spacing=1024),
        Config(dist_a=Dist(7, 0, 1)), Config(dist_b=Dist(33, 0, 1)),
        Config(dist_a=Dist(8, 65, 1)), Config(dist_b=Dist(8, 0, 0)),
        Config(dist_a=Dist(28, 33, 2)), Config(prbs_seed=0),
    ]
    for cfg in bad:
        assert not config_ok(cfg), cfg
    assert config_ok(Config(dist_a=Dist(28, 32, 2)))   # exactly 256 bits
    assert config_ok(Config(pilot_spacing=0))


def test_prbs31_recurrence():
    seed = 0x2468ACE
    bits = prbs31(seed, 200)
    assert bits[:31] == [(seed >> n) & 1 for n in range(31)]
    for n in range(31, 200):
        assert bits[n] == bits[n - 31] ^ bits[n - 28]
