import random
from fractions import Fraction

import pytest

from model import nce_model as nm


def reference_gold(c_init, n0, count):
    total = n0 + count + 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(n0, n0 + count)]


@pytest.mark.parametrize("c_init", [0, 1, 0x7FFFFFFF, 0x12345678 & 0x7FFFFFFF, nm.c_init_nr(3, 2, 1001, 1)])
def test_gold_matches_reference(c_init):
    assert nm.gold(c_init, 0, 300) == reference_gold(c_init, 0, 300)
    assert nm.gold(c_init, 9000, 77) == reference_gold(c_init, 9000, 77)


def test_gold_known_prefix():
    # c_init = 0: x2 stays zero, so c is the m-sequence x1 alone
    assert nm.gold(0, 0, 8) == reference_gold(0, 0, 8)
    assert int("".join(map(str, nm.gold(0, 0, 32))), 2) != 0


def test_c_init():
    assert nm.c_init_nr(0, 0, 0, 0) == 1 << 17
    assert nm.c_init_nr(1, 2, 5, 1) == ((1 << 17) * 17 * 11 + 11) % (1 << 31)
    assert nm.c_init_nr(159, 13, 65535, 1) == ((1 << 17) * (14 * 159 + 14) * 131071 + 131071) % (1 << 31)
    assert nm.c_init_lte(0, 0, 0, 0) == (1 << 10) * 8
    assert nm.c_init_lte(19, 6, 503, 1) == ((1 << 10) * 147 * 1007 + 1007) % (1 << 31)


def test_reciprocal():
    assert nm.reciprocal(1) == 65536
    assert nm.reciprocal(2) == 32768
    assert nm.reciprocal(3) == 21845
    assert nm.reciprocal(7) == 9362
    assert nm.reciprocal(255) == 257
    for k in range(1, 256):
        exact = Fraction(65536, k)
        assert nm.reciprocal(k) == int(exact + Fraction(1, 2))


def test_regeneration_hand_example():
    # v = (40 + 30j)(1 - 1j) = 70 - 10j, p = (12670 >> 8, -1810 >> 8) = (49, -8)
    assert nm.pilot_product((40, 30), 1, -1) == (49, -8)
    assert nm.regenerate_antenna((100, -50), (40, 30), (0, 0), 1, 0, 1, -1) == (51, -42)
    assert nm.regenerate_antenna((100, -50), (40, 30), (40, 30), 1, -1, 1, -1) == (100, -50)
    assert nm.regenerate_antenna((100, -50), (0, 0), (40, 30), 0, -1, 1, -1) == (149, -58)
    assert nm.regenerate_antenna((2047, -2048), (-2048, 0), (-2048, 0), 1, 1, 1, -1) == (2047, -2048)
    assert nm.regenerate_antenna((-2048, 0), (-2048, 2047), (0, 0), -1, 0, 1, 1) == (-2048, -1)


def test_terms_hand_example():
    r = [(3, 4), (1, -2), (0, 0), (-5, 7)]
    out = nm.terms(r)
    assert out[:4] == [25 >> 4, 5 >> 4, 0, 74 >> 4]
    # r0 * conj(r1) = (3 + 4j)(1 + 2j) = -5 + 10j
    assert out[4:6] == [-5 >> 4, 10 >> 4]
    # r0 * conj(r3) = (3 + 4j)(-5 - 7j) = 13 - 41j
    assert out[8:10] == [13 >> 4, -41 >> 4]
    big = nm.terms([(-2048, -2048)] * 4)
    assert big[0] == 524288 and big[4] == 524288 and big[5] == 0


def test_element_plan_nr_type1():
    ctx = nm.Context(delta=1, cover=0b1000_0010, seq_offset=5, lmask=1 << 3)
    plan = nm.element_plan(ctx, 1, 7, 1, 2, 3)
    assert plan.flag and plan.m == 5 + 6 * 68 + 7
    # k' = 1, l' = 1: A = wf1 ^ wt1 = 1 ^ 0, B = wf1 ^ wt1 = 0 ^ 1
    assert (plan.weight_a, plan.weight_b) == (-1, -1)
    assert (plan.a, plan.b) == nm.qpsk(nm.c_init_nr(2, 3, 0, 0), plan.m)
    assert not nm.element_plan(ctx, 1, 7, 0, 2, 3).pilot
    assert not nm.element_plan(ctx, 0, 6 * 68, 1, 2, 3).flag
    assert nm.element_plan(ctx, 3, 6 * 69 - 1, 1, 2, 3).flag


def test_element_plan_nr_type2():
    ctx = nm.Context(dmrs_type=1, delta=4, port_en=1)
    pilots = [t for t in range(12) if nm.element_plan(ctx, 0, t, 0, 0, 0).pilot]
    assert pilots == [2, 5, 8, 11]
    plan = nm.element_plan(ctx, 2, 8, 1, 0, 0)
    assert plan.m == 4 * 136 + 2 * 2 + 1 and plan.weight_b == 0 and plan.weight_a == 1


def test_element_plan_lte():
    ctx = nm.Context(system=nm.SYSTEM_LTE, delta=2, lmask=0b10)
    elements = {}
    for t in range(6):
        for e in range(2):
            plan = nm.element_plan(ctx, 0, t, e, 0, 0)
            if plan.pilot:
                elements[2 * (t % 3) + e + 6 * (t // 3)] = (plan.weight_a, plan.weight_b, plan.m)
    assert elements == {2: (1, 0, 0), 5: (0, 1, 0), 8: (1, 0, 1), 11: (0, 1, 1)}
    swapped = {2 * (t % 3) + e: nm.element_plan(ctx, 0, t, e, 0, 1).weight_a for t in range(3) for e in range(2)}
    assert swapped[5] == 1 and swapped[2] == 0


def test_bias_and_smoothing_edge():
    ctx = nm.Context(n_rb=6, start_rb=(2, 4, 4), w_self=128, w_side=64)
    # 300 * 21845 = 6553500, which floors to 99 after the shift
    assert nm.bias_correct([300] + [0] * 15, 4, 1, nm.SOURCE_RESIDUAL)[1][0] == 99
    assert nm.bias_correct([-300] + [0] * 15, 4, 1, nm.SOURCE_RESIDUAL)[1][0] == -100
    assert nm.bias_correct([-7] + [0] * 15, 2, 0, nm.SOURCE_DATA_FREE)[1][0] == -4
    assert nm.bias_correct([1] * 16, 3, 3, nm.SOURCE_RESIDUAL) == (False, [0] * 16)
    assert nm.bias_correct([1 << 27] * 16, 1, 0, nm.SOURCE_DATA_FREE)[1][0] == (1 << 19) - 1
    means = [(True, [100] * 16), (True, [200] * 16), (True, [400] * 16)]
    out = nm.smooth(ctx, means)
    assert out[0].fields[0] == (192 * 100 + 64 * 200) >> 8 == 125
    assert out[1].fields[0] == (128 * 200 + 64 * 500) >> 8
    assert out[2].fields[0] == (192 * 400 + 64 * 200) >> 8 and out[2].last
    out = nm.smooth(ctx, [(True, [100] * 16), (False, [0] * 16), (True, [-400] * 16)])
    assert out[0].fields[0] == 100 and not out[1].usable and out[1].fields == [0] * 16
    assert out[2].fields[0] == -400


def test_short_last_bundle_uses_d_last():
    ctx = nm.Context(n_rb=11, bundle_code=2, start_rb=(4, 8, 8), d=2, d_last=1, port_en=1)
    ctx.check()
    assert ctx.nb == 3 and ctx.last_short and ctx.partition_last_short(3) and not ctx.partition_last_short(2)
    assert ctx.pass_beats == 24
    y = [[(64, 0)] * 4 for _ in range(12 * 11)]
    zero = [[(0, 0)] * 4 for _ in range(12 * 11)]
    result = nm.run_slot(ctx, [nm.Symbol(0, 2, y, zero, zero)])
    # type 1, delta 0: 24 pilots in a 4-RB bundle, 18 in the 3-RB last bundle, each term 256
    assert result.counts == [24, 24, 18]
    assert result.sums[2][0] == 18 * 256
    assert result.means[0][1][0] == (24 * 256 * nm.reciprocal(22)) >> 16
    assert result.means[2][1][0] == (18 * 256 * nm.reciprocal(17)) >> 16


def test_slot_against_direct_sum():
    rng = random.Random(5)
    ctx = nm.Context(n_rb=20, bundle_code=0, start_rb=(5, 10, 16), d=3, d_last=3, cover=0x5A,
                     seq_offset=17, n_id=77, lmask=0x24, dmrs_type=1, delta=2)
    ctx.check()
    symbols = [nm.random_symbol(ctx, rng, 4, l) for l in (2, 5)]
    result = nm.run_slot(ctx, symbols)
    sums = [[0] * 16 for _ in range(ctx.nb)]
    counts = [0] * ctx.nb
    for symbol in symbols:
        for k in range(12 * ctx.n_rb):
            p = max(q for q in range(4) if 12 * ctx.partition_start(q) <= k)
            k_local = k - 12 * ctx.partition_start(p)
            plan = nm.element_plan(ctx, p, k_local // 2, k_local % 2, symbol.slot, symbol.number)
            if plan.flag:
                r = nm.regenerate(symbol.grid[k], symbol.est_a[k], symbol.est_b[k], plan.weight_a,
                                  plan.weight_b, plan.a, plan.b)
                for f, value in enumerate(nm.terms(r)):
                    sums[k // 12][f] += value
                counts[k // 12] += 1
    assert result.counts == counts
    assert result.sums == [[nm.wrap(s, 28) for s in row] for row in sums]
    assert len(result.cov) == 20 and result.cov[-1].last


def test_data_free_count_saturates():
    ctx = nm.Context(n_rb=4, bundle_code=2, source=nm.SOURCE_DATA_FREE, start_rb=(4, 4, 4))
    grid = [[(1, 0)] * 4 for _ in range(48)]
    symbols = [nm.Symbol(0, l, grid, mask=[1] * 48) for l in range(5)]
    result = nm.run_slot(ctx, symbols[:5])
    assert result.counts == [240] and not result.overflow
    result = nm.run_slot(ctx, symbols + symbols[:1])
    assert result.counts == [255] and result.overflow


def test_bus_packing():
    element = [(-1, 2), (3, -4), (5, 6), (-2048, 2047)]
    data = nm.pack_elements([element] + [[(0, 0)] * 4] * 7)
    assert data >> 756 == 0xFFF and (data >> 744) & 0xFFF == 2
    assert nm.unpack_elements(data)[0] == element
    assert nm.pack_index(3, 0xAB, 13, 413, 1, 1, 1) == 3 << 24 | 0xAB << 16 | 13 << 12 | 413 << 3 | 7
    assert nm.unpack_index(nm.pack_index(2, 9, 4, 100, 0, 1, 0))["beat"] == 100
    assert nm.pack_grid_type(1, [1, 0, 0, 0, 0, 0, 0, 1]) == 0x181
    fields = [(-1) ** f * f * 1000 for f in range(16)]
    assert nm.unpack_cov_data(nm.pack_cov_data(fields)) == fields
    assert nm.pack_cov_data([1] + [0] * 15) == 1 << 300
    assert nm.part_type(0x1C0, 0) == 0b111 and nm.part_type(0x003, 3) == 0b011


def test_pass_beats_and_stimulus():
    ctx = nm.Context()
    ctx.check()
    assert ctx.pass_beats == 414 and ctx.nb == 137 and ctx.bundles(3) == 35 and ctx.last_short
    rng = random.Random(1)
    small = nm.Context(n_rb=8, start_rb=(2, 4, 6), source=nm.SOURCE_DATA_FREE)
    symbol = nm.random_symbol(small, rng, 1, 0)
    beats = nm.grid_beats(small, 2, symbol, first=True, eos=True, filler=rng)
    assert len(beats) == 12
    assert nm.unpack_index(beats[0].index)["first"] == 1 and nm.unpack_index(beats[11].index)["last"] == 1
    elements = nm.unpack_elements(beats[3].data)
    assert elements[2] == symbol.grid[12 * 2 + 6] and elements[7] == symbol.grid[12 * 6 + 7]
    assert (beats[3].type >> 5) & 1 == symbol.mask[24 + 6]


def test_registers_round_trip():
    ctx = nm.Context(n_rb=100, bundle_code=3, source=1, system=1, dmrs_type=1, delta=5, nscid=1,
                     start_rb=(24, 48, 76), d=9, d_last=4, w_self=64, w_side=96, n_id=0xBEEF,
                     cover=0xA5, port_en=2, seq_offset=0xFFF, lmask=0x2AAA, store_base=13, reorder_base=120)
    assert nm.Context.from_registers(ctx.registers()) == ctx
    writes = ctx.register_writes(3)
    assert writes[0][0] == 0x160 and writes[-1] == (0x17C, 1) and len(writes) == 8
    assert ctx.bsize == 2


def test_slot_passes():
    rng = random.Random(2)
    ctx = nm.Context(n_rb=8, start_rb=(2, 4, 6))
    symbols = [nm.random_symbol(ctx, rng, 3, l) for l in (2, 9)]
    grid, est = nm.slot_passes(ctx, 1, symbols)
    assert len(grid) == 24 and len(est) == 48
    assert [nm.unpack_index(b.index)["first"] for b in grid].count(1) == 1
    assert [b.port for b in est[:12]] == [0] * 12 and est[12].port == 1
    assert nm.unpack_index(est[-1].index) == dict(ctx=1, slot=3, symbol=9, beat=11, first=0, last=1, eos=1)
    assert nm.hex_word(grid[0].data, 768) == format(grid[0].data, "0192x")
