from dataclasses import dataclass
from functools import lru_cache
from typing import List, NamedTuple, Optional, Tuple

PARTITIONS = 4
LANES = 2
ANTENNAS = 4
BUS_SLOTS = 8
FIELDS = 16
SAMPLE_BITS = 12
SUM_BITS = 28
MEAN_BITS = 20
COUNT_MAX = 255
GOLD_OFFSET = 1600

SOURCE_RESIDUAL = 0
SOURCE_DATA_FREE = 1
SYSTEM_NR = 0
SYSTEM_LTE = 1
KIND_PILOT = 0
KIND_DATA_FREE = 1

REG_ID = 0x000
REG_STATUS = 0x004
REG_ERROR = 0x008
REG_UNUSABLE = 0x00C
ID_VALUE = 0x4E434501
ERROR_ORDER = 1 << 0
ERROR_INACTIVE = 1 << 1
ERROR_OVERFLOW = 1 << 2

PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# gold sequence

@lru_cache(maxsize=512)
def _gold_word(c_init, length):
    total = length + GOLD_OFFSET
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    known = 31
    chunk = (1 << 28) - 1
    while known < total:
        x1 |= (((x1 >> (known - 28)) ^ (x1 >> (known - 31))) & chunk) << known
        x2 |= (((x2 >> (known - 28)) ^ (x2 >> (known - 29)) ^ (x2 >> (known - 30))
                ^ (x2 >> (known - 31))) & chunk) << known
        known += 28
    return ((x1 ^ x2) >> GOLD_OFFSET) & ((1 << length) - 1)


def gold_word(c_init, length):
    """Bits c(0..length-1) as an integer, c(n) at bit n."""
    padded = max(4096, (length + 4095) // 4096 * 4096)
    return _gold_word(c_init & 0x7FFFFFFF, padded) & ((1 << length) - 1)


def gold(c_init, n0, count):
    word = gold_word(c_init, n0 + count) >> n0
    return [(word >> i) & 1 for i in range(count)]


def qpsk(c_init, m):
    """(a, b) with x*sqrt(2) = a + jb for sequence index m."""
    word = gold_word(c_init, 2 * m + 2)
    return 1 - 2 * ((word >> (2 * m)) & 1), 1 - 2 * ((word >> (2 * m + 1)) & 1)


def c_init_nr(slot, symbol, n_id, n_scid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid) % (1 << 31)


def c_init_lte(slot, symbol, n_id, n_cp):
    return ((1 << 10) * (7 * (slot + 1) + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_cp) % (1 << 31)


# context registers

def context_base(ctx_id):
    return 0x100 + 0x20 * ctx_id


def cfg_offset(ctx_id, index):
    return context_base(ctx_id) + 4 * index


def commit_offset(ctx_id):
    return context_base(ctx_id) + 0x1C


def even_split(n_rb, bsize):
    """Partition starts 1..3 on bundle boundaries, the last partition taking the remainder."""
    share = n_rb // PARTITIONS // bsize * bsize
    return (share, 2 * share, 3 * share)


@dataclass
class Context:
    n_rb: int = 273
    bundle_code: int = 1
    source: int = SOURCE_RESIDUAL
    system: int = SYSTEM_NR
    dmrs_type: int = 0
    delta: int = 0
    nscid: int = 0
    start_rb: Tuple[int, int, int] = (68, 136, 204)
    d: int = 0
    d_last: int = 0
    w_self: int = 128
    w_side: int = 64
    n_id: int = 0
    cover: int = 0
    port_en: int = 3
    seq_offset: int = 0
    lmask: int = 0
    store_base: int = 0
    reorder_base: int = 0

    # derived sizes

    @property
    def bundle_shift(self):
        return (0, 1, 2, 1)[self.bundle_code & 3]

    @property
    def bsize(self):
        return 1 << self.bundle_shift

    @property
    def active(self):
        return self.n_rb != 0

    def partition_start(self, p):
        return 0 if p == 0 else self.start_rb[p - 1]

    def partition_rbs(self, p):
        end = self.n_rb if p == PARTITIONS - 1 else self.start_rb[p]
        return end - self.partition_start(p)

    def partition_range(self, p):
        return self.partition_start(p), self.partition_rbs(p)

    @property
    def nb(self):
        return -(-self.n_rb // self.bsize)

    def bundles(self, p):
        return -(-self.partition_rbs(p) // self.bsize)

    def first_bundle(self, p):
        return self.partition_start(p) >> self.bundle_shift

    @property
    def pass_beats(self):
        return 6 * max(self.partition_rbs(p) for p in range(PARTITIONS))

    @property
    def last_short(self):
        return self.n_rb % self.bsize != 0

    def partition_last_short(self, p):
        rbs = self.partition_rbs(p)
        return self.last_short and rbs > 0 and self.partition_start(p) + rbs == self.n_rb

    def symbol_swapped(self, symbol):
        return (self.lmask >> symbol) & 1

    def c_init(self, slot, symbol):
        if self.system == SYSTEM_NR:
            return c_init_nr(slot, symbol, self.n_id, self.nscid)
        return c_init_lte(slot, symbol, self.n_id, self.nscid)

    def check(self):
        """Raise ValueError when a software rule of the register file is broken."""
        problems = []
        if not 0 < self.n_rb < 512:
            problems.append("n_rb")
        for p in range(PARTITIONS):
            start, rbs = self.partition_range(p)
            if rbs < 0 or rbs > 85:
                problems.append(f"partition {p} size {rbs}")
            if (start % self.bsize and start != self.n_rb) or (rbs % self.bsize and not self.partition_last_short(p)):
                problems.append(f"partition {p} not on bundle boundaries")
            if self.store_base + self.bundles(p) > 64:
                problems.append(f"partition {p} store")
        if self.reorder_base + self.nb > 256:
            problems.append("reorder")
        if self.w_self + 2 * self.w_side != 256:
            problems.append("weights")
        if problems:
            raise ValueError(", ".join(problems))

    # register words

    def registers(self):
        """CFG0..CFG6 values."""
        return [
            (self.n_rb & 0x1FF) | (self.bundle_code & 3) << 9 | (self.source & 1) << 11
            | (self.system & 1) << 12 | (self.dmrs_type & 1) << 13 | (self.delta & 7) << 14
            | (self.nscid & 1) << 17,
            (self.start_rb[0] & 0x1FF) | (self.start_rb[1] & 0x1FF) << 9 | (self.start_rb[2] & 0x1FF) << 18,
            (self.d & 0xFF) | (self.d_last & 0xFF) << 8,
            (self.w_side & 0xFF) << 16,
            (self.n_id & 0xFFFF) | (self.cover & 0xFF) << 16 | (self.port_en & 3) << 24,
            (self.seq_offset & 0xFFF) | (self.lmask & 0x3FFF) << 16,
            (self.store_base & 0x3F) | (self.reorder_base & 0xFF) << 8,
        ]

    def register_writes(self, ctx_id, commit=True):
        writes = [(cfg_offset(ctx_id, i), value) for i, value in enumerate(self.registers())]
        if commit:
            writes.append((commit_offset(ctx_id), 1))
        return writes

    @classmethod
    def from_registers(cls, words):
        cfg0, cfg1, cfg2, cfg3, cfg4, cfg5, cfg6 = words[:7]
        return cls(
            n_rb=cfg0 & 0x1FF, bundle_code=cfg0 >> 9 & 3, source=cfg0 >> 11 & 1,
            system=cfg0 >> 12 & 1, dmrs_type=cfg0 >> 13 & 1, delta=cfg0 >> 14 & 7,
            nscid=cfg0 >> 17 & 1,
            start_rb=(cfg1 & 0x1FF, cfg1 >> 9 & 0x1FF, cfg1 >> 18 & 0x1FF),
            d=cfg2 & 0xFF, d_last=cfg2 >> 8 & 0xFF,
            w_self=256 - 2 * (cfg3 >> 16 & 0xFF), w_side=cfg3 >> 16 & 0xFF,
            n_id=cfg4 & 0xFFFF, cover=cfg4 >> 16 & 0xFF, port_en=cfg4 >> 24 & 3,
            seq_offset=cfg5 & 0xFFF, lmask=cfg5 >> 16 & 0x3FFF,
            store_base=cfg6 & 0x3F, reorder_base=cfg6 >> 8 & 0xFF)


OFF = Context(n_rb=0, start_rb=(0, 0, 0))

REGISTER_MASKS = (0x3FFFF, 0x7FFFFFF, 0xFFFF, 0xFF0000, 0x3FFFFFF, 0x3FFF0FFF, 0xFF3F, 0x1)


# pilot pattern

class ElementPlan(NamedTuple):
    flag: bool
    pilot: bool
    m: Optional[int]
    weight_a: int
    weight_b: int
    a: int
    b: int


def _cover_weight(ctx, port, k_prime, swapped):
    if not (ctx.port_en >> port) & 1:
        return 0
    bits = ctx.cover >> (4 * port)
    return -1 if ((bits >> k_prime) ^ (bits >> (2 + swapped))) & 1 else 1


def pilot_pattern(ctx, start, beat, lane, symbol):
    """(pilot, m, weight A, weight B) of one element, before validity."""
    swapped = ctx.symbol_swapped(symbol)
    if ctx.system == SYSTEM_NR:
        if ctx.dmrs_type == 0:
            if lane != ctx.delta & 1:
                return False, None, 0, 0
            m = ctx.seq_offset + 6 * start + beat
            k_prime = beat & 1
        else:
            shift = ctx.delta >> 1
            if beat < shift or (beat - shift) % 3:
                return False, None, 0, 0
            m = ctx.seq_offset + 4 * start + 2 * ((beat - shift) // 3) + lane
            k_prime = lane
        return True, m, _cover_weight(ctx, 0, k_prime, swapped), _cover_weight(ctx, 1, k_prime, swapped)
    u = 2 * (beat % 3) + lane
    v_a, v_b = (3, 0) if swapped else (0, 3)
    is_a = u == (v_a + ctx.delta) % 6
    is_b = u == (v_b + ctx.delta) % 6
    if not (is_a or is_b):
        return False, None, 0, 0
    m = ctx.seq_offset + 2 * start + beat // 3
    return True, m, int(is_a and ctx.port_en & 1), int(is_b and (ctx.port_en >> 1) & 1)


def element_plan(ctx, partition, beat, lane, slot, symbol):
    start, rbs = ctx.partition_range(partition)
    valid = 2 * beat + lane < 12 * rbs
    pilot, m, weight_a, weight_b = pilot_pattern(ctx, start, beat, lane, symbol)
    if not pilot:
        return ElementPlan(False, False, None, 0, 0, 0, 0)
    a, b = qpsk(ctx.c_init(slot, symbol), m)
    return ElementPlan(valid, True, m, weight_a, weight_b, a, b)


# regeneration and outer product

def pilot_product(h, a, b):
    re, im = h
    return ((re * a - im * b) * 181) >> 8, ((re * b + im * a) * 181) >> 8


def regenerate_antenna(y, h_a, h_b, weight_a, weight_b, a, b):
    p_a = pilot_product(h_a, a, b)
    p_b = pilot_product(h_b, a, b)
    return (saturate(y[0] - weight_a * p_a[0] - weight_b * p_b[0], SAMPLE_BITS),
            saturate(y[1] - weight_a * p_a[1] - weight_b * p_b[1], SAMPLE_BITS))


def regenerate(y, h_a, h_b, weight_a, weight_b, a, b):
    """Residual of one element, all antennas; y, h_a, h_b are 4 (re, im) pairs."""
    return [regenerate_antenna(y[i], h_a[i], h_b[i], weight_a, weight_b, a, b) for i in range(ANTENNAS)]


def terms(r):
    out = [(re * re + im * im) >> 4 for re, im in r]
    for i, j in PAIRS:
        re_i, im_i = r[i]
        re_j, im_j = r[j]
        out.append((re_i * re_j + im_i * im_j) >> 4)
        out.append((im_i * re_j - re_i * im_j) >> 4)
    return out


# bias correction and smoothing

def reciprocal(k):
    return ((1 << 17) + k) // (2 * k)


def bias_correct(sums, count, d, source):
    """(usable, 16 mean fields) of one bundle word."""
    k = count - d if source == SOURCE_RESIDUAL else count
    if count < 1 or k < 1:
        return False, [0] * FIELDS
    scale = reciprocal(k)
    return True, [saturate((s * scale) >> 16, MEAN_BITS) for s in sums]


class CovOutput(NamedTuple):
    bundle: int
    usable: bool
    last: bool
    fields: List[int]


def smooth(ctx, means):
    """means: per global bundle (usable, fields). Returns the cov bus sequence."""
    out = []
    nb = len(means)
    for b, (usable, centre) in enumerate(means):
        last = b == nb - 1
        if not usable:
            out.append(CovOutput(b, False, last, [0] * FIELDS))
            continue
        left = means[b - 1][1] if b > 0 and means[b - 1][0] else centre
        right = means[b + 1][1] if b < nb - 1 and means[b + 1][0] else centre
        fields = [saturate(centre[f] + (ctx.w_side * (left[f] + right[f] - 2 * centre[f]) >> 8), MEAN_BITS)
                  for f in range(FIELDS)]
        out.append(CovOutput(b, True, last, fields))
    return out


# slot model

@dataclass
class Symbol:
    """One symbol of a context's slot; arrays are indexed by carrier element k (12*n_rb)."""
    slot: int
    number: int
    grid: list
    est_a: Optional[list] = None
    est_b: Optional[list] = None
    mask: Optional[list] = None


@dataclass
class SlotResult:
    sums: List[List[int]]
    counts: List[int]
    overflow: bool
    means: List[Tuple[bool, List[int]]]
    cov: List[CovOutput]

    @property
    def unusable(self):
        return sum(1 for item in self.cov if not item.usable)


def accumulate(ctx, symbols):
    """28-bit bundle sums and counts per global bundle, and whether a count saturated."""
    nb = ctx.nb
    sums = [[0] * FIELDS for _ in range(nb)]
    counts = [0] * nb
    overflow = False
    for symbol in symbols:
        c_init = ctx.c_init(symbol.slot, symbol.number)
        for p in range(PARTITIONS):
            start, rbs = ctx.partition_range(p)
            if rbs <= 0:
                continue
            first = start >> ctx.bundle_shift
            for beat in range(6 * rbs):
                bundle = first + ((beat // 6) >> ctx.bundle_shift)
                flagged = 0
                for lane in range(LANES):
                    k = 12 * start + 2 * beat + lane
                    if ctx.source == SOURCE_DATA_FREE:
                        if not symbol.mask[k]:
                            continue
                        r = symbol.grid[k]
                    else:
                        pilot, m, weight_a, weight_b = pilot_pattern(ctx, start, beat, lane, symbol.number)
                        if not pilot:
                            continue
                        a, b = qpsk(c_init, m)
                        r = regenerate(symbol.grid[k], symbol.est_a[k], symbol.est_b[k], weight_a, weight_b, a, b)
                    flagged += 1
                    for f, value in enumerate(terms(r)):
                        sums[bundle][f] += value
                if flagged:
                    if counts[bundle] + flagged > COUNT_MAX:
                        overflow = True
                    counts[bundle] = min(COUNT_MAX, counts[bundle] + flagged)
    sums = [[wrap(s, SUM_BITS) for s in row] for row in sums]
    return sums, counts, overflow


def correct_all(ctx, sums, counts):
    means = []
    for b in range(ctx.nb):
        d = ctx.d_last if ctx.last_short and b == ctx.nb - 1 else ctx.d
        means.append(bias_correct(sums[b], counts[b], d, ctx.source))
    return means


def run_slot(ctx, symbols):
    sums, counts, overflow = accumulate(ctx, symbols)
    means = correct_all(ctx, sums, counts)
    return SlotResult(sums, counts, overflow, means, smooth(ctx, means))


def random_symbol(ctx, rng, slot, number, amplitude=2047, mask_density=0.5):
    """Random in-range arrays for one symbol of ctx (grid and estimates, or grid and mask)."""
    def array():
        return [[(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
                 for _ in range(ANTENNAS)] for _ in range(12 * ctx.n_rb)]
    if ctx.source == SOURCE_DATA_FREE:
        mask = [int(rng.random() < mask_density) for _ in range(12 * ctx.n_rb)]
        return Symbol(slot, number, array(), mask=mask)
    return Symbol(slot, number, array(), est_a=array(), est_b=array())


# bus encoding

def pack_elements(elements):
    """Elements of 4 (I, Q) pairs, first element at the MSB end (96 bits each)."""
    value = 0
    for element in elements:
        for re, im in element:
            value = (value << 24) | (re & 0xFFF) << 12 | (im & 0xFFF)
    return value


def unpack_elements(value, count=BUS_SLOTS):
    elements = []
    for s in range(count):
        slot_bits = value >> (96 * (count - 1 - s))
        elements.append([(wrap(slot_bits >> (24 * (3 - a) + 12), 12), wrap(slot_bits >> (24 * (3 - a)), 12))
                         for a in range(ANTENNAS)])
    return elements


def pack_index(ctx_id, slot, symbol, beat, first=0, last=0, eos=0):
    return ((ctx_id & 3) << 24 | (slot & 0xFF) << 16 | (symbol & 0xF) << 12 | (beat & 0x1FF) << 3
            | (first & 1) << 2 | (last & 1) << 1 | (eos & 1))


def unpack_index(value):
    return dict(ctx=value >> 24 & 3, slot=value >> 16 & 0xFF, symbol=value >> 12 & 0xF,
                beat=value >> 3 & 0x1FF, first=value >> 2 & 1, last=value >> 1 & 1, eos=value & 1)


def pack_grid_type(kind, mask_bits):
    """mask_bits: 8 values, bus slot 0 first."""
    value = (kind & 1) << 8
    for s, bit in enumerate(mask_bits):
        value |= (bit & 1) << (7 - s)
    return value


def pack_cov_data(fields):
    value = 0
    for f in fields:
        value = (value << MEAN_BITS) | (f & ((1 << MEAN_BITS) - 1))
    return value


def unpack_cov_data(value):
    return [wrap(value >> (MEAN_BITS * (FIELDS - 1 - f)), MEAN_BITS) for f in range(FIELDS)]


def pack_cov_index(ctx_id, bundle, usable, last):
    return (ctx_id & 3) << 10 | (bundle & 0xFF) << 2 | int(usable) << 1 | int(last)


def unpack_cov_index(value):
    return dict(ctx=value >> 10 & 3, bundle=value >> 2 & 0xFF, usable=value >> 1 & 1, last=value & 1)


def cov_words(ctx_id, cov):
    """(cov_data, cov_index) per output bundle."""
    return [(pack_cov_data(item.fields), pack_cov_index(ctx_id, item.bundle, item.usable, item.last))
            for item in cov]


def _filler_element(filler):
    if filler is None:
        return [(0, 0)] * ANTENNAS
    return [(filler.randint(-2048, 2047), filler.randint(-2048, 2047)) for _ in range(ANTENNAS)]


def beat_elements(ctx, array, beat, filler=None):
    """The 8 bus-slot elements of one beat; slots outside a partition's range come from filler
    (a random.Random) or are zero."""
    elements = []
    for s in range(BUS_SLOTS):
        p, lane = divmod(s, LANES)
        start, rbs = ctx.partition_range(p)
        k_local = 2 * beat + lane
        elements.append(array[12 * start + k_local] if k_local < 12 * rbs else _filler_element(filler))
    return elements


def beat_mask(ctx, mask, beat, filler=None):
    bits = []
    for s in range(BUS_SLOTS):
        p, lane = divmod(s, LANES)
        start, rbs = ctx.partition_range(p)
        k_local = 2 * beat + lane
        if k_local < 12 * rbs:
            bits.append(int(bool(mask[12 * start + k_local])))
        else:
            bits.append(filler.randint(0, 1) if filler else 0)
    return bits


class GridBeat(NamedTuple):
    data: int
    index: int
    type: int


class EstBeat(NamedTuple):
    data: int
    index: int
    port: int


def grid_beats(ctx, ctx_id, symbol, first=False, eos=False, filler=None):
    """One grid pass: kind follows the context's source, first marks beat 0."""
    kind = KIND_DATA_FREE if ctx.source == SOURCE_DATA_FREE else KIND_PILOT
    total = ctx.pass_beats
    beats = []
    for beat in range(total):
        if kind == KIND_DATA_FREE:
            mask = beat_mask(ctx, symbol.mask, beat, filler)
        else:
            mask = [filler.randint(0, 1) if filler else 0 for _ in range(BUS_SLOTS)]
        index = pack_index(ctx_id, symbol.slot, symbol.number, beat, first and beat == 0, beat == total - 1, eos)
        beats.append(GridBeat(pack_elements(beat_elements(ctx, symbol.grid, beat, filler)), index,
                              pack_grid_type(kind, mask)))
    return beats


def est_beats(ctx, ctx_id, symbol, port, eos=False, filler=None):
    array = symbol.est_b if port else symbol.est_a
    total = ctx.pass_beats
    return [EstBeat(pack_elements(beat_elements(ctx, array, beat, filler)),
                    pack_index(ctx_id, symbol.slot, symbol.number, beat, 0, beat == total - 1, eos), port)
            for beat in range(total)]


def slot_passes(ctx, ctx_id, symbols, filler=None):
    """Grid and estimate bus beats of one slot in natural order: per symbol a grid pass, then for
    the residual source the port A and port B estimate passes."""
    grid, est = [], []
    for number, symbol in enumerate(symbols):
        eos = number == len(symbols) - 1
        grid += grid_beats(ctx, ctx_id, symbol, first=number == 0, eos=eos, filler=filler)
        if ctx.source == SOURCE_RESIDUAL:
            est += est_beats(ctx, ctx_id, symbol, 0, eos=eos, filler=filler)
            est += est_beats(ctx, ctx_id, symbol, 1, eos=eos, filler=filler)
    return grid, est


def hex_word(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


# partition level

def part_data(data, p):
    return (data >> (192 * (PARTITIONS - 1 - p))) & ((1 << 192) - 1)


def part_type(grid_type, p):
    return (grid_type >> 8 & 1) << 2 | (grid_type >> (7 - 2 * p) & 1) << 1 | (grid_type >> (6 - 2 * p) & 1)


PART_CFG_FIELDS = (
    ("cfg_system", 1), ("cfg_dmrs_type", 1), ("cfg_delta", 3), ("cfg_nscid", 1), ("cfg_source", 1),
    ("cfg_bundle", 2), ("cfg_nid", 16), ("cfg_cover", 8), ("cfg_port_en", 2), ("cfg_lmask", 14),
    ("cfg_seq_offset", 12), ("cfg_store_base", 6), ("cfg_start_rb", 9), ("cfg_nrb", 7),
)


def part_cfg(contexts, p):
    """Packed cfg_* ports of partition p for four contexts (None or OFF for an inactive one)."""
    ports = {}
    for name, width in PART_CFG_FIELDS:
        value = 0
        for c, ctx in enumerate(contexts):
            ctx = ctx or OFF
            start, rbs = ctx.partition_range(p) if ctx.active else (0, 0)
            item = dict(cfg_system=ctx.system, cfg_dmrs_type=ctx.dmrs_type, cfg_delta=ctx.delta,
                        cfg_nscid=ctx.nscid, cfg_source=ctx.source, cfg_bundle=ctx.bundle_code,
                        cfg_nid=ctx.n_id, cfg_cover=ctx.cover, cfg_port_en=ctx.port_en,
                        cfg_lmask=ctx.lmask, cfg_seq_offset=ctx.seq_offset,
                        cfg_store_base=ctx.store_base, cfg_start_rb=start, cfg_nrb=rbs)[name]
            value |= (item & ((1 << width) - 1)) << (width * c)
        ports[name] = value
    return ports


def drain_command(ctx, ctx_id, p):
    return dict(cfg_drain_ctx=ctx_id, cfg_drain_base=ctx.store_base, cfg_drain_count=ctx.bundles(p),
                cfg_drain_raddr=(ctx.reorder_base + ctx.first_bundle(p)) & 0xFF,
                cfg_drain_d=ctx.d, cfg_drain_dlast=ctx.d_last,
                cfg_drain_lastshort=int(ctx.partition_last_short(p)), cfg_drain_source=ctx.source)


def bun_beats(ctx, means, p):
    """(bun_data, bun_index) of partition p's drain, four beats per bundle."""
    beats = []
    first = ctx.first_bundle(p)
    for j in range(ctx.bundles(p)):
        usable, fields = means[first + j]
        address = (ctx.reorder_base + first + j) & 0xFF
        for q in range(4):
            data = 0
            for f in fields[4 * q:4 * q + 4]:
                data = (data << MEAN_BITS) | (f & ((1 << MEAN_BITS) - 1))
            beats.append((data, address << 3 | q << 1 | int(usable)))
    return beats
