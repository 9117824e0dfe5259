#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py: test vector generator for rdoq
# ==========================================================================

import argparse
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rdoq_model as model  # noqa: E402

LUMA = 0
CB = 1
CR = 2


# --------------------------------------------------------------------------
# Context tables
# --------------------------------------------------------------------------

def cost_of_probability(p):
    return min(65535, max(0, round(-math.log2(p) * 4096)))


def random_table(rng, low=0.02, high=0.98):
    table = []
    for _ in range(128):
        p = rng.uniform(low, high)
        table.append((cost_of_probability(1.0 - p), cost_of_probability(p)))
    return table


def contrast_table(rng, index):
    """Tables whose bias rotates from CTU to CTU, so a stale table shows."""
    kind = index % 3
    if kind == 0:
        return random_table(rng, 0.02, 0.2)
    if kind == 1:
        return random_table(rng, 0.8, 0.98)
    return random_table(rng, 0.3, 0.7)


# --------------------------------------------------------------------------
# Coefficients
# --------------------------------------------------------------------------

def clip16(value):
    return max(-32768, min(32767, value))


def coef_per_level(qp, log2n):
    qp = model.clamp_qp(qp)
    return (1 << (21 + qp // 6 - log2n)) / model.SCALE[qp % 6]


def coef_for_m(m, qp, log2n):
    """Smallest coefficient whose quantizer magnitude is exactly m, or None."""
    qp = model.clamp_qp(qp)
    shift = 21 + qp // 6 - log2n - 6
    scale = model.SCALE[qp % 6]
    c = -((-m << shift) // scale)
    if c > 32767 or model.quantize(c, qp, log2n)[0] != m:
        return None
    return c


def natural_coefficients(rng, log2n, qp, amplitude, decay):
    """Laplacian magnitudes falling off with frequency, in quantizer steps."""
    width = 1 << log2n
    step = coef_per_level(qp, log2n)
    rate = decay * 4.0 / width
    coefficients = []
    for y in range(width):
        for x in range(width):
            mean = amplitude * math.exp(-(x + y) * rate)
            level = rng.expovariate(1.0 / mean) if mean > 1e-6 else 0.0
            value = clip16(int(round(level * step)))
            coefficients.append(-value if rng.random() < 0.5 else value)
    return coefficients


def lambda_for_qp(rng, qp):
    return max(1, min(65535, round(200 * 2 ** ((qp - 22) / 5.0) * rng.uniform(0.9, 1.1))))


# --------------------------------------------------------------------------
# Case builder
# --------------------------------------------------------------------------

class Case:
    def __init__(self, name, description, sdh=1, flags=0):
        self.name = name
        self.description = description
        self.sdh = sdh
        self.flags = flags
        self.coef = []
        self.ctx = []
        self.table = None
        self.tables = []
        self.ctus = 0
        self.tag = 0
        self.units = []
        self.garbage = None

    def ctu(self, table, idle=0, ctx_idle=None):
        number = self.ctus & 3
        self.coef.append({'data': 0, 'first': 1, 'last': 1, 'ctu': 1,
                          'table': number, 'idle': idle})
        words = model.table_to_words(table)
        for w, word in enumerate(words):
            beat = {'data': word, 'first': int(w == 0), 'last': int(w == 63),
                    'table': number if w == 0 else 0,
                    'idle': ctx_idle(w) if ctx_idle else 0}
            if self.garbage is not None and w != 0:
                beat['table'] = self.garbage.randrange(4)
            self.ctx.append(beat)
        self.table = table
        self.tables.append(table)
        self.ctus += 1

    def unit_beats(self, coefficients, params, idle=None):
        count = len(coefficients)
        beats = []
        for b in range(count // 8):
            data = 0
            for i in range(8):
                data |= (coefficients[8 * b + i] & 0xFFFF) << (16 * i)
            beat = {'data': data, 'first': int(b == 0), 'last': int(b == count // 8 - 1),
                    'idle': idle(b) if idle else 0}
            if b == 0:
                beat.update({key: params[key] for key in
                             ('size', 'comp', 'qp', 'lambda', 'scan', 'tag')})
            elif self.garbage is not None:
                beat.update({'size': self.garbage.randrange(4),
                             'comp': self.garbage.randrange(4),
                             'qp': self.garbage.randrange(64),
                             'lambda': self.garbage.randrange(65536),
                             'scan': self.garbage.randrange(4),
                             'tag': self.garbage.randrange(256),
                             'table': self.garbage.randrange(4)})
            beats.append(beat)
        return beats

    def next_params(self, size, comp, qp, lam, scan):
        params = {'size': size, 'comp': comp, 'qp': qp, 'lambda': lam,
                  'scan': scan, 'tag': self.tag}
        self.tag = (self.tag + 1) & 0xFF
        return params

    def unit(self, coefficients, size, comp, qp, lam, scan=0, idle=None):
        params = self.next_params(size, comp, qp, lam, scan)
        self.coef.extend(self.unit_beats(coefficients, params, idle))
        result = model.evaluate_unit(coefficients, params, self.table, self.sdh)
        self.units.append((self.ctus - 1, params, coefficients, result))
        return result

    def coefficient_count(self):
        return sum(len(u[2]) for u in self.units)

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        counters = {}
        lvl, cost, unit_segments = model.simulate(self.coef, self.ctx, self.sdh, counters)
        coef_words = [model.encode_coef(b) for b in self.coef]
        ctx_words = [model.encode_ctx(b) for b in self.ctx]
        starts = model.segment_starts(coef_words, ctx_words, unit_segments)
        assert len(coef_words) <= 65536 and len(ctx_words) <= 16384
        assert len(lvl) <= 65536 and len(cost) <= 8192

        def dump(file_name, values, digits):
            with open(os.path.join(folder, file_name), 'w') as handle:
                for v in values:
                    handle.write('%0*x\n' % (digits, v))

        dump('coef.hex', coef_words, 48)
        dump('ctx.hex', ctx_words, 24)
        dump('lvl.hex', [model.encode_lvl(b) for b in lvl], 40)
        dump('cost.hex', cost, 16)
        dump('seg.hex', [a | b << 32 | c << 64 | d << 96 for a, b, c, d in starts], 32)
        dump('meta.hex', [len(starts) - 1, self.sdh, self.flags], 8)
        self.counters = counters
        self.lvl_count = len(lvl)
        self.cost_count = len(cost)
        return counters


# --------------------------------------------------------------------------
# CTU content
# --------------------------------------------------------------------------

def quadtree(rng, size, smallest, split):
    """Transform sizes (log2) of one square region in z-order."""
    if size > smallest and rng.random() < split.get(size, 0.0):
        leaves = []
        for _ in range(4):
            leaves.extend(quadtree(rng, size - 1, smallest, split))
        return leaves
    return [size]


INTRA_SPLIT = {5: 0.6, 4: 0.55, 3: 0.45}
CHROMA_SPLIT = {4: 0.55, 3: 0.45}


def intra_scan(rng, log2n):
    if log2n <= 3:
        return rng.choice((0, 0, 1, 2))
    return 0


def intra_ctu(case, rng, heavy_end=False):
    qp = rng.choice(range(22, 38))
    lam = lambda_for_qp(rng, qp)
    chroma_qp = qp - (1 if qp > 30 else 0)
    for quadrant in range(4):
        if heavy_end and quadrant == 3:
            luma = [5]
        else:
            luma = quadtree(rng, 5, 2, INTRA_SPLIT)
        chroma = quadtree(rng, 4, 2, CHROMA_SPLIT)
        luma_units = []
        for log2n in luma:
            amplitude = rng.uniform(3.0, 14.0)
            decay = rng.uniform(0.35, 0.9)
            luma_units.append((log2n, natural_coefficients(rng, log2n, qp, amplitude, decay)))

        # A heavy CTU sends its last chroma units first, so that it ends in a 32x32 luma unit.
        if not (heavy_end and quadrant == 3):
            for log2n, coefficients in luma_units:
                case.unit(coefficients, log2n - 2, LUMA, qp, lam, intra_scan(rng, log2n))
        for comp in (CB, CR):
            for log2n in chroma:
                coefficients = natural_coefficients(rng, log2n, chroma_qp,
                                                    rng.uniform(1.0, 6.0), rng.uniform(0.5, 1.2))
                case.unit(coefficients, log2n - 2, comp, chroma_qp, lam, intra_scan(rng, log2n))
        if heavy_end and quadrant == 3:
            for log2n, coefficients in luma_units:
                case.unit(coefficients, log2n - 2, LUMA, qp, lam, 0)


def inter_ctu(case, rng, units, amplitude=(0.15, 1.2)):
    qp = rng.choice(range(24, 38))
    lam = lambda_for_qp(rng, qp)
    for _ in range(units):
        comp = rng.choice((LUMA, LUMA, CB, CR))
        log2n = rng.choice((3, 4, 5)) if comp == LUMA else rng.choice((2, 3, 4))
        coefficients = natural_coefficients(rng, log2n, qp, rng.uniform(*amplitude),
                                            rng.uniform(0.8, 2.0))
        case.unit(coefficients, log2n - 2, comp, qp, lam, 0)


def light_ctu(case, rng):
    qp = rng.choice(range(27, 38))
    lam = lambda_for_qp(rng, qp)
    case.unit(natural_coefficients(rng, 4, qp, 1.5, 1.0), 2, LUMA, qp, lam, 0)
    case.unit(natural_coefficients(rng, 3, qp, 0.8, 1.0), 1, CB, qp, lam, 0)
    case.unit(natural_coefficients(rng, 3, qp, 0.8, 1.0), 1, CR, qp, lam, 0)


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

def case_workload(seed=1001, name='workload'):
    rng = random.Random(seed)
    case = Case(name, 'sustained 64x64 4:2:0 CTU sequence')
    plan = ['intra', 'intra', 'inter', 'intra', 'empty', 'heavy', 'light', 'intra',
            'inter', 'intra', 'heavy', 'light', 'empty', 'intra', 'intra', 'inter']
    for kind in plan:
        case.ctu(random_table(rng))
        if kind == 'intra':
            intra_ctu(case, rng)
        elif kind == 'heavy':
            intra_ctu(case, rng, heavy_end=True)
        elif kind == 'light':
            light_ctu(case, rng)
        elif kind == 'inter':
            inter_ctu(case, rng, rng.randint(6, 10))

    # coverage
    seen = {(p['comp'] != LUMA, p['size']) for _, p, _, _ in case.units}
    for size in range(4):
        assert (False, size) in seen
    for size in range(3):
        assert (True, size) in seen
    heavy_ends = 0
    for s, kind in enumerate(plan):
        if kind == 'heavy':
            last = [u for u in case.units if u[0] == s][-1][1]
            assert last['size'] == 3 and last['comp'] == LUMA
            assert sum(len(u[2]) for u in case.units if u[0] == s + 1) == 384
            heavy_ends += 1
    assert heavy_ends >= 2
    assert 60000 <= case.coefficient_count() <= 90000, case.coefficient_count()
    return case


def case_latency():
    rng = random.Random(1002)
    case = Case('latency', 'isolated units after an idle gap', flags=1)
    for size in range(4):
        for comp in (LUMA, CB):
            for _ in range(2):
                case.ctu(random_table(rng), idle=3000)
                qp = rng.choice(range(22, 38))
                log2n = size + 2
                coefficients = natural_coefficients(rng, log2n, qp, rng.uniform(3.0, 10.0),
                                                    rng.uniform(0.4, 0.9))
                case.unit(coefficients, size, comp if comp == LUMA else rng.choice((CB, CR)),
                          qp, lambda_for_qp(rng, qp), 0)
    return case


def random_coefficients(rng, log2n, kind):
    count = 1 << (2 * log2n)
    if kind == 'zero':
        return [0] * count
    if kind == 'full':
        return [rng.randint(-32768, 32767) for _ in range(count)]
    if kind == 'extreme':
        return [rng.choice((-32768, 32767, 0, rng.randint(-32768, 32767))) for _ in range(count)]
    if kind == 'small':
        return [rng.choice((0, 0, 0, rng.randint(-300, 300))) for _ in range(count)]
    return [clip16(int(rng.expovariate(1.0 / rng.choice((20, 200, 2000))))
                   * rng.choice((-1, 1))) for _ in range(count)]


def random_unit(case, rng, size, comp, scan, qp, lam, kind, idle):
    coefficients = random_coefficients(rng, size + 2, kind)
    case.unit(coefficients, size, comp, qp, lam, scan, idle)


def random_lambda(rng):
    return rng.choice((0, 65535, rng.randint(0, 65535), rng.randint(1, 2000), rng.randint(1, 400)))


def case_random(name, seed, sdh, ctus):
    rng = random.Random(seed)
    case = Case(name, 'random units, sideband and idle gaps' if sdh else
                'random units with sign hiding disabled', sdh=sdh)
    case.garbage = random.Random(seed + 1)

    def idle(_):
        return rng.randint(0, 5)

    # forced corners first
    forced = [(size, comp, scan) for size in range(4) for comp in range(4) for scan in range(4)]
    rng.shuffle(forced)
    kinds = ['zero', 'full', 'extreme', 'small', 'laplace']
    lambdas = [0, 65535]
    qps = [0, 51, 52, 63]
    per_ctu = (len(forced) + ctus - 1) // ctus
    unit_index = 0
    for _ in range(ctus):
        case.ctu(random_table(rng), idle=rng.randint(0, 5), ctx_idle=idle)
        for _ in range(per_ctu + rng.randint(0, 2)):
            if unit_index < len(forced):
                size, comp, scan = forced[unit_index]
            else:
                size, comp, scan = rng.randrange(4), rng.randrange(4), rng.randrange(4)
            if size == 3 and unit_index >= len(forced) and rng.random() < 0.5:
                size = rng.randrange(3)
            qp = qps[unit_index] if unit_index < len(qps) else rng.randrange(64)
            lam = lambdas[unit_index % 2] if unit_index < 4 else random_lambda(rng)
            kind = kinds[unit_index] if unit_index < len(kinds) else rng.choice(kinds)
            random_unit(case, rng, size, comp, scan, qp, lam, kind, idle)
            unit_index += 1

    # coverage
    params = [u[1] for u in case.units]
    assert {(p['size'], p['comp'], p['scan']) for p in params} >= set(forced)
    assert {0, 65535} <= {p['lambda'] for p in params}
    assert {52, 63} <= {p['qp'] for p in params}
    values = {c for u in case.units for c in u[2]}
    assert {-32768, 32767} <= values
    assert any(not any(u[2]) for u in case.units)
    if not sdh:
        assert any(model.evaluate_unit(u[2], u[1], case.tables[u[0]], 1).raster != u[3].raster
                   for u in case.units)
    return case


# --------------------------------------------------------------------------
# Directed units
# --------------------------------------------------------------------------

def exact_unit(log2n, qp, placements, base=None):
    """Unit with magnitudes m = 64 * level at the given scan positions."""
    width = 1 << log2n
    order = model.scan_order(log2n, 0)
    coefficients = list(base) if base else [0] * (width * width)
    for p, level in placements:
        x, y = order[p]
        c = coef_for_m(64 * abs(level), qp, log2n)
        assert c is not None
        coefficients[y * width + x] = -c if level < 0 else c
    return coefficients


def loop_levels(result, group):
    return [result.records[p]['level'] for p in range(16 * group + 15, 16 * group - 1, -1)
            if result.records[p]['level']]


def search(rng, attempts, make, accept):
    for _ in range(attempts):
        candidate = make()
        if accept(candidate):
            return candidate
    raise AssertionError('directed search failed')


def directed_levels(case, rng):
    qp = 22
    lam = 50

    # two levels of 2 in group 2 of an 8x8 unit
    result = case.unit(exact_unit(3, qp, [(45, 2), (37, 2), (3, 1)]), 1, LUMA, qp, lam)
    assert loop_levels(result, 2) == [2, 2]

    # levels 4, 3, 2 in a chroma 4x4
    result = case.unit(exact_unit(2, qp, [(12, 4), (9, 3), (4, 2)]), 0, CB, qp, lam)
    assert loop_levels(result, 0) == [4, 3, 2]
    assert [r['k'] for r in result.records if r['level']][::-1][:3] == [0, 1, 1]

    # nine ones, then eight ones followed by a level-3 candidate
    result = case.unit(exact_unit(4, qp, [(16 + i, 1) for i in range(2, 11)] + [(0, 2)]),
                       2, LUMA, qp, lam)
    assert loop_levels(result, 1) == [1] * 9
    assert result.records[18]['a'] == 8
    result = case.unit(exact_unit(2, qp, [(15 - i, 1) for i in range(8)] + [(4, 3), (2, 1)]),
                       0, LUMA, qp, lam)
    assert result.records[4]['a'] == 8 and result.records[4]['F'] == 3
    assert result.records[4]['level'] == 3


def sdh_unit(rng, log2n, lam):
    width = 1 << log2n
    qp = 22
    coefficients = [0] * (width * width)
    order = model.scan_order(log2n, 0)
    positions = rng.sample(range(16), rng.randint(5, 9))
    for p in positions:
        x, y = order[p]
        level = rng.choice((1, 1, 2, 2, 3, 4))
        m = 64 * level + rng.choice((0, 0, 0, rng.randint(0, 63)))
        c = coef_for_m(m, qp, log2n) or coef_for_m(64 * level, qp, log2n)
        coefficients[y * width + x] = c * rng.choice((-1, 1))
    return coefficients


def directed_hiding(case, rng):
    lam = 600
    table = case.table

    def find(kind):
        def make():
            return sdh_unit(rng, 2, lam)

        def accept(coefficients):
            params = {'size': 0, 'comp': LUMA, 'qp': 22, 'lambda': lam, 'scan': 0, 'tag': 0}
            result = model.evaluate_unit(coefficients, params, table, 1)
            for p, old, new, _ in result.changes:
                floor_level = result.records[p]['F']
                if kind == 'up' and old == floor_level + 1 and new == floor_level + 2 \
                        and old >= 1 and result.records[p]['level'] == old:
                    return True
                if kind == 'down' and old == floor_level and floor_level >= 2 \
                        and new == floor_level - 1:
                    return True
            return False
        return search(rng, 40000, make, accept)

    for kind in ('up', 'down'):
        coefficients = find(kind)
        result = case.unit(coefficients, 0, LUMA, 22, lam)
        assert result.changes


def directed_zero_to_one(case, rng, table):
    """Loop keeps 0 at F = 3 and the parity fix raises it to 1."""
    lam = 2000

    def make():
        coefficients = [0] * 16
        order = model.scan_order(2, 0)
        ones = sorted(rng.sample(range(16), rng.randint(3, 6)))
        for p in ones:
            x, y = order[p]
            coefficients[4 * y + x] = 256 * rng.choice((-1, 1))
        free = [p for p in range(ones[0] + 1, ones[-1]) if p not in ones]
        if not free:
            return None
        x, y = order[rng.choice(free)]
        coefficients[4 * y + x] = rng.choice((1, -1)) * (4 * rng.randint(240, 255))
        return coefficients

    def accept(coefficients):
        if coefficients is None:
            return False
        params = {'size': 0, 'comp': LUMA, 'qp': 22, 'lambda': lam, 'scan': 0, 'tag': 0}
        result = model.evaluate_unit(coefficients, params, table, 1)
        return any(old == 0 and new == 1 and result.records[p]['F'] == 3
                   for p, old, new, _ in result.changes)

    coefficients = search(rng, 20000, make, accept)
    case.unit(coefficients, 0, LUMA, 22, lam)


def zero_to_one_table(rng):
    table = random_table(rng, 0.4, 0.6)
    for ctx in range(42, 58):
        table[ctx] = (200, 65535)
    for ctx in range(66, 70):
        table[ctx] = (200, 65535)
    for ctx in range(0, 27):
        table[ctx] = (200, 200)
    for ctx in range(72, 108):
        table[ctx] = (300, 300)
    return table


def directed_early_last(case, rng):
    table = case.table

    def make():
        log2n = rng.choice((3, 4))
        qp = rng.choice(range(22, 34))
        coefficients = natural_coefficients(rng, log2n, qp, 4.0, 1.5)
        width = 1 << log2n
        x, y = rng.randrange(width // 2, width), rng.randrange(width // 2, width)
        step = coef_per_level(qp, log2n)
        coefficients[y * width + x] = int(step * rng.uniform(0.6, 1.4))
        return log2n, qp, coefficients

    def accept(candidate):
        log2n, qp, coefficients = candidate
        params = {'size': log2n - 2, 'comp': LUMA, 'qp': qp, 'lambda': 900,
                  'scan': 0, 'tag': 0}
        result = model.evaluate_unit(coefficients, params, table, 1)
        top = max((p for p, r in enumerate(result.records) if r['level']), default=None)
        return not result.empty and top is not None and (top >> 4) > (result.last >> 4)

    for _ in range(3):
        log2n, qp, coefficients = search(rng, 20000, make, accept)
        case.unit(coefficients, log2n - 2, LUMA, qp, 900)


def directed_exact(case, rng):
    for log2n, qp in ((2, 22), (3, 28), (4, 34), (5, 22)):
        width = 1 << log2n
        placements = []
        for p in range(width * width):
            x, y = model.scan_order(log2n, 0)[p]
            level = int(rng.expovariate(1.0 / (6.0 * math.exp(-(x + y) * 3.0 / width))))
            if level:
                placements.append((p, level * rng.choice((-1, 1))))
        result = case.unit(exact_unit(log2n, qp, placements), log2n - 2, LUMA, qp, 400)
        assert all(r['m'] % 64 == 0 for r in result.records)
        assert any(r['level'] for r in result.records)

    # every F is 0 and the loop still keeps some ones
    for log2n in (2, 3, 4):
        width = 1 << log2n
        qp = 30
        step = coef_per_level(qp, log2n)
        coefficients = [int(rng.uniform(-0.99, 0.99) * step) for _ in range(width * width)]
        result = case.unit(coefficients, log2n - 2, CB if log2n == 3 else LUMA, qp, 40)
        assert all(r['F'] == 0 for r in result.records)
        assert any(r['level'] for r in result.records)


def tie_unit(rng, log2n, amplitude):
    qp = rng.choice(range(22, 30))
    params = {'size': log2n - 2, 'comp': LUMA, 'qp': qp, 'lambda': 4096, 'scan': 0, 'tag': 0}
    return params, natural_coefficients(rng, log2n, qp, amplitude, 0.8)


def last_weights(params, table, p):
    """Change of Plast(p) for a unit step of each last-position table entry."""
    log2n = params['size'] + 2
    x, y = model.scan_order(log2n, params['scan'])[p]
    lam = params['lambda']
    base = model.last_cost(x, y, log2n, True, params['scan'], lam, table)
    weights = {}
    for ctx in range(72, 108):
        for b in range(2):
            trial = list(table)
            entry = list(trial[ctx])
            entry[b] += 1
            trial[ctx] = tuple(entry)
            step = model.last_cost(x, y, log2n, True, params['scan'], lam, trial) - base
            if step:
                weights[(ctx, b)] = step
    return weights


def adjust(table, ctx, b, delta):
    entry = list(table[ctx])
    entry[b] += delta
    if not 0 <= entry[b] <= 65535:
        return None
    tuned = list(table)
    tuned[ctx] = tuple(entry)
    return tuned


def tune_last_tie(rng):
    """Two candidates share the least total, so the lower position must win."""
    for _ in range(2000):
        table = random_table(rng, 0.2, 0.8)
        params, coefficients = tie_unit(rng, rng.choice((2, 3)), 12.0)
        result = model.evaluate_unit(coefficients, params, table, 1)
        totals, empty_total = model.last_totals(result.records)
        if result.empty or len(totals) < 2:
            continue
        ranked = sorted(totals, key=lambda p: (totals[p], p))
        low, high = ranked[0], ranked[1]
        gap = totals[high] - totals[low]
        weights_low = last_weights(params, table, low)
        weights_high = last_weights(params, table, high)
        for key in set(weights_low) | set(weights_high):
            slope = weights_high.get(key, 0) - weights_low.get(key, 0)
            if slope == 0 or gap % slope:
                continue
            tuned = adjust(table, key[0], key[1], -gap // slope)
            if tuned is None:
                continue
            result = model.evaluate_unit(coefficients, params, tuned, 1)
            totals, empty_total = model.last_totals(result.records)
            best = min(totals.values())
            tied = sorted(p for p in totals if totals[p] == best)
            if len(tied) >= 2 and best < empty_total and result.last == tied[0]:
                return tuned, params, coefficients
    raise AssertionError('no last-position tie')


def tune_empty_tie(rng):
    """The best total equals the empty total, so the unit must be empty."""
    for _ in range(2000):
        table = random_table(rng, 0.2, 0.8)
        params, coefficients = tie_unit(rng, 2, 2.0)
        result = model.evaluate_unit(coefficients, params, table, 1)
        totals, empty_total = model.last_totals(result.records)
        if len(totals) != 1:
            continue
        p = next(iter(totals))
        gap = empty_total - totals[p]
        for key, weight in last_weights(params, table, p).items():
            if gap % weight:
                continue
            tuned = adjust(table, key[0], key[1], gap // weight)
            if tuned is None:
                continue
            result = model.evaluate_unit(coefficients, params, tuned, 1)
            totals, empty_total = model.last_totals(result.records)
            if result.empty and totals and min(totals.values()) == empty_total:
                return tuned, params, coefficients
    raise AssertionError('no empty tie')


def tune_zero_tie(rng):
    """A group below the last one has Z equal to K, so it must be zeroed."""
    for _ in range(2000):
        table = random_table(rng, 0.2, 0.8)
        params, coefficients = tie_unit(rng, 4, 10.0)
        result = model.evaluate_unit(coefficients, params, table, 1)
        if result.empty:
            continue
        for k in range(1, result.last >> 4):
            if not result.loop_flags[k]:
                continue
            group = result.records[16 * k:16 * k + 16]
            gain = sum(r['u'] for r in group) - sum(r['cc'] for r in group)
            ctx = result.csbf_ctx[k]
            r1 = min(65535, max(0, gain))
            r0 = r1 - gain
            if not 0 <= r0 <= 65535:
                continue
            tuned = list(table)
            tuned[ctx] = (r0, r1)
            result = model.evaluate_unit(coefficients, params, tuned, 1)
            group = result.records[16 * k:16 * k + 16]
            z = sum(r['u'] for r in group) + group[0]['csbf0']
            kept = sum(r['cc'] for r in group) + group[0]['csbf1']
            if not result.empty and 0 < k < result.last >> 4 and z == kept \
                    and result.zeroed[k] and result.loop_flags[k]:
                return tuned, params, coefficients
            break
    raise AssertionError('no zeroing tie')


def directed_ties(case, rng):
    # equal level costs and equal parity fixes, lambda 0
    case.ctu(random_table(rng))
    for log2n in (2, 3):
        width = 1 << log2n
        placements = []
        for p in range(width * width):
            if rng.random() < 0.6:
                placements.append((p, rng.randint(1, 6) * rng.choice((-1, 1))))
        coefficients = exact_unit(log2n, 22, placements)
        order = model.scan_order(log2n, 0)
        for p in rng.sample(range(width * width), width):
            x, y = order[p]
            c = coef_for_m(64 * rng.randint(0, 4) + 32, 22, log2n)
            coefficients[y * width + x] = c * rng.choice((-1, 1))
        result = case.unit(coefficients, log2n - 2, LUMA, 22, 0)
        assert any(r['up'] == 0 and r['level'] == r['F'] for r in result.records)
        assert any(sum(1 for c in candidates if c[0] == chosen[0]) > 1
                   for _, _, _, candidates, chosen in result.hiding)

    # tuned tables, one CTU each
    for tune in (tune_last_tie, tune_empty_tie, tune_zero_tie):
        table, params, coefficients = tune(rng)
        case.ctu(table)
        case.unit(coefficients, params['size'], params['comp'], params['qp'], params['lambda'])


def case_directed():
    rng = random.Random(1004)
    case = Case('directed', 'loop levels, parity fixes, early last positions, ties')

    # loop levels
    case.ctu(random_table(rng))
    directed_levels(case, rng)

    # parity fixes on ceiling and floor levels
    case.ctu(random_table(rng))
    directed_hiding(case, rng)

    # large units then many 4x4
    case.ctu(random_table(rng))
    qp = 27
    lam = lambda_for_qp(rng, qp)
    case.unit(natural_coefficients(rng, 5, qp, 8.0, 0.6), 3, LUMA, qp, lam)
    case.unit(natural_coefficients(rng, 4, qp, 4.0, 0.8), 2, CB, qp, lam)
    case.unit(natural_coefficients(rng, 4, qp, 4.0, 0.8), 2, CR, qp, lam)
    for i in range(96):
        case.unit(natural_coefficients(rng, 2, qp, 3.0, 0.6), 0, (LUMA, CB, CR)[i % 3], qp,
                  lam, intra_scan(rng, 2))

    # back-to-back 8x8, 16x16 and 32x32
    case.ctu(random_table(rng))
    for _ in range(3):
        for log2n in (3, 4, 5):
            qp = rng.choice(range(22, 38))
            case.unit(natural_coefficients(rng, log2n, qp, 6.0, 0.6), log2n - 2, LUMA, qp,
                      lambda_for_qp(rng, qp))

    # last position before the loop's first nonzero group
    case.ctu(random_table(rng))
    directed_early_last(case, rng)

    # zero kept at F = 3, raised to 1 by the parity fix
    table = zero_to_one_table(rng)
    case.ctu(table)
    directed_zero_to_one(case, rng, table)

    # exact multiples of the step, and F = 0 everywhere
    case.ctu(random_table(rng))
    directed_exact(case, rng)

    # ties
    directed_ties(case, rng)
    return case


def check_stale(case, first_segment=1, backs=(1, 2, 3)):
    """A unit that codes a level must change with any of the earlier tables given."""
    changed = set()
    for segment, params, coefficients, result in case.units:
        if segment < first_segment:
            continue
        reference = model.process_unit(coefficients, params, case.tables[segment], case.sdh)
        for back in backs:
            if segment - back < 0:
                continue
            other = model.process_unit(coefficients, params, case.tables[segment - back],
                                       case.sdh)
            if other[3] != reference[3] or other[0] != reference[0]:
                changed.add(segment)
            else:
                assert result.empty and other[1]['coded'] == 0, \
                    'unit %d of CTU %d matches an older table' % (params['tag'], segment)
    assert changed == {u[0] for u in case.units if u[0] >= first_segment}


def case_ctx():
    rng = random.Random(1005)
    case = Case('ctx', 'table changes, slow loads and empty CTUs')
    ctu_index = 0

    def table():
        nonlocal ctu_index
        ctu_index += 1
        return contrast_table(rng, ctu_index)

    def small_units(count, qp=27):
        lam = lambda_for_qp(rng, qp)
        for i in range(count):
            case.unit(natural_coefficients(rng, 2, qp, rng.uniform(2.0, 8.0), 0.5), 0,
                      (LUMA, CB, CR)[i % 3], qp, lam, intra_scan(rng, 2))

    # 4x4 only, tables arriving mid-CTU
    for _ in range(4):
        case.ctu(table(), ctx_idle=lambda w: 120 if w == 0 else 1)
        small_units(40)

    # slow loads under 4x4 units
    for _ in range(4):
        case.ctu(table(), ctx_idle=lambda w: 3)
        small_units(rng.randint(12, 24))

    # three empty CTUs, then units
    for _ in range(3):
        case.ctu(table())
    case.ctu(table())
    small_units(12)
    intra_ctu(case, rng)

    # heavy then light, then more
    case.ctu(table())
    intra_ctu(case, rng, heavy_end=True)
    case.ctu(table())
    light_ctu(case, rng)
    case.ctu(table())
    small_units(20)
    case.ctu(table())
    inter_ctu(case, rng, 4, (1.0, 2.5))

    # single large units and a single 4x4
    for _ in range(3):
        case.ctu(table())
        qp = rng.choice(range(22, 38))
        case.unit(natural_coefficients(rng, 5, qp, 8.0, 0.6), 3, LUMA, qp,
                  lambda_for_qp(rng, qp))
    case.ctu(table())
    small_units(1)
    for _ in range(2):
        case.ctu(table())
        small_units(rng.randint(6, 30))
    case.ctu(table())
    inter_ctu(case, rng, 3, (1.0, 2.5))

    check_stale(case)
    return case


def case_framing():
    rng = random.Random(1007)
    case = Case('framing', 'malformed units between good ones')
    qp = 27
    lam = lambda_for_qp(rng, qp)
    dropped = 0

    def bad_beats(log2n):
        params = case.next_params(log2n - 2, LUMA, qp, lam, 0)
        coefficients = natural_coefficients(rng, log2n, qp, 4.0, 0.6)
        return case.unit_beats(coefficients, params)

    def good(log2n, comp=LUMA):
        case.unit(natural_coefficients(rng, log2n, qp, 4.0, 0.6), log2n - 2, comp, qp, lam)

    # a unit before any marker
    beats = bad_beats(3)
    case.coef.extend(beats)
    dropped += len(beats)

    case.ctu(random_table(rng))
    good(3)

    # early last beat
    beats = bad_beats(4)[:5]
    beats[-1]['last'] = 1
    case.coef.extend(beats)
    dropped += len(beats)
    good(2)

    # missing last beat, then stray beats up to the next first beat
    beats = bad_beats(3)
    beats[-1]['last'] = 0
    stray = bad_beats(2)
    for beat in stray:
        beat['first'] = 0
        beat['last'] = 0
    case.coef.extend(beats + stray)
    dropped += len(beats) + len(stray)
    good(3, CB)

    # a first beat cuts a unit
    beats = bad_beats(5)[:40]
    case.coef.extend(beats)
    dropped += len(beats)
    good(4)

    # a marker cuts a unit
    beats = bad_beats(4)[:3]
    case.coef.extend(beats)
    dropped += len(beats)
    case.ctu(random_table(rng))
    good(2, CR)

    # a first beat that is also last
    beats = bad_beats(2)[:1]
    beats[0]['last'] = 1
    case.coef.extend(beats)
    dropped += 1
    good(5)
    good(2)

    counters = {}
    model.run_block(case.coef, case.ctx, case.sdh, counters)
    assert counters['beats_dropped'] == dropped, (counters, dropped)
    assert counters['units_in'] == len(case.units)
    return case


def marker_units(case, rng, sizes, qp):
    lam = lambda_for_qp(rng, qp)
    for i, log2n in enumerate(sizes):
        comp = LUMA if log2n == 5 else (LUMA, CB, CR)[i % 3]
        case.unit(natural_coefficients(rng, log2n, qp, rng.uniform(3.0, 8.0), 0.6), log2n - 2,
                  comp, qp, lam, intra_scan(rng, log2n))


def case_marker_reset():
    rng = random.Random(1008)
    case = Case('marker_reset', 'CTUs around markers lost in compute resets')
    ctu_index = 0

    def table():
        nonlocal ctu_index
        ctu_index += 1
        return contrast_table(rng, ctu_index)

    # traffic ahead of the first lost marker
    case.ctu(table())
    marker_units(case, rng, [2, 3, 2, 4, 2, 3], 27)

    # segment 1: its marker is lost, so its units are dropped after the reset
    case.ctu(table())
    marker_units(case, rng, [5, 3, 3, 2, 2], 30)

    # The marker waits 600 cycles, so the resent loads reach the block first.
    case.ctu(table(), idle=600)
    marker_units(case, rng, [3, 2, 4, 2, 5, 2, 3], 26)
    case.ctu(table())

    # segment 4: an empty CTU whose marker is lost, long after the outputs
    case.ctu(table(), idle=3000)
    case.ctu(table())
    marker_units(case, rng, [4, 2, 2, 3, 2], 32)
    case.ctu(table())
    case.ctu(table(), ctx_idle=lambda w: 3)
    marker_units(case, rng, [2, 3, 2, 2, 4], 24)
    case.ctu(table())
    marker_units(case, rng, [5, 3, 2], 28)

    # segment 9: lost marker, after which the coder sends the next table first
    case.ctu(table(), idle=3000)
    marker_units(case, rng, [3, 2, 4], 29)
    case.ctu(table(), idle=600)
    marker_units(case, rng, [2, 4, 3, 2, 5], 27)
    case.ctu(table())
    case.ctu(table())
    marker_units(case, rng, [3, 2, 2, 4], 33)

    # A table four CTUs old has the same number modulo 4, so it must show too.
    check_stale(case, first_segment=2, backs=(1, 2, 3, 4))
    return case


def case_marker_malformed():
    rng = random.Random(1009)
    case = Case('marker_malformed', 'malformed CTU markers and the units behind them')
    ctu_index = 0
    dropped = 0

    def table():
        nonlocal ctu_index
        ctu_index += 1
        return contrast_table(rng, ctu_index)

    def malformed(first, last):
        nonlocal dropped
        case.coef.append({'data': rng.getrandbits(128), 'first': first, 'last': last, 'ctu': 1,
                          'table': case.ctus & 3, 'idle': 0})
        dropped += 1

    def lost_units(sizes, qp):
        nonlocal dropped
        lam = lambda_for_qp(rng, qp)
        for i, log2n in enumerate(sizes):
            params = case.next_params(log2n - 2, (LUMA, CB, CR)[i % 3], qp, lam, 0)
            beats = case.unit_beats(natural_coefficients(rng, log2n, qp, 4.0, 0.6), params)
            case.coef.extend(beats)
            dropped += len(beats)

    case.ctu(table())
    marker_units(case, rng, [3, 2, 4, 2], 27)

    # The load of the empty CTU 1 pauses for 2,000 cycles at word 40, so the
    # well-formed marker after the malformed one waits for it.
    case.ctu(table(), ctx_idle=lambda w: 2000 if w == 40 else 0)
    malformed(1, 0)
    lost_units([5, 3, 2, 4], 27)

    case.ctu(table())
    marker_units(case, rng, [2, 3, 2, 4, 2], 29)
    malformed(0, 1)
    lost_units([3, 2], 29)

    # a malformed marker cuts a unit, and another follows in the drop
    case.ctu(table())
    marker_units(case, rng, [4, 2, 3], 25)
    params = case.next_params(2, LUMA, 25, lambda_for_qp(rng, 25), 0)
    beats = case.unit_beats(natural_coefficients(rng, 4, 25, 4.0, 0.6), params)[:5]
    case.coef.extend(beats)
    dropped += len(beats)
    malformed(1, 0)
    lost_units([2], 25)
    malformed(0, 0)
    lost_units([3], 25)

    case.ctu(table())
    marker_units(case, rng, [2, 5, 2, 3], 31)

    counters = {}
    model.run_block(case.coef, case.ctx, case.sdh, counters)
    assert counters['beats_dropped'] == dropped, (counters, dropped)
    assert counters['units_in'] == len(case.units)
    assert counters['ctus'] == case.ctus
    return case


def late_last_unit(rng):
    """32x32 unit for the horizontal scan whose last level lies in group 56."""
    order = model.scan_order(5, model.SCAN_HOR)
    coefficients = [0] * 1024
    for p in range(16 * 57):
        x, y = order[p]
        coefficients[32 * y + x] = rng.randint(-900, 900)
    x, y = order[16 * 56 + rng.randrange(16)]
    coefficients[32 * y + x] = rng.choice((-1, 1)) * rng.randint(600, 900)
    return coefficients


def check_unit_table(case, ctu, lead):
    """The leading units of CTU ctu + 2 can push one lane past 64 units."""
    first = [u[1]['size'] for u in case.units if u[0] == ctu]
    third = [u[1]['size'] for u in case.units if u[0] == ctu + 2]
    held = third[:lead]

    # The empty CTU between them gives the third CTU the bank of the first,
    # so no lane takes its units before it has finished the first CTU.
    assert not any(u[0] == ctu + 1 for u in case.units)
    assert first[-1] == 3 and first.count(3) == 3
    assert lead > 65 and len(held) == lead

    # ring words and records
    assert sum((2 << 2 * size) + 1 for size in held) <= 256

    # A busy lane works one coefficient in each cycle that the stream needs
    # for one beat, so its queue grows by the difference.
    assert sum((16 << 2 * size) - (2 << 2 * size) for size in held) < 1024

    # order queue
    assert len(first) + len(third) <= 128


def case_unit_table(repeats=8, lead=66):
    rng = random.Random(1010)
    case = Case('unit_table', 'small units behind 32x32 units that hold the output')
    case.repeats = repeats
    case.lead = lead
    for _ in range(repeats):
        # CTU A: three 32x32 luma units and their 16x16 chroma
        case.ctu(random_table(rng))
        ctu = case.ctus - 1
        qp = rng.choice(range(22, 38))
        lam = lambda_for_qp(rng, qp)
        chroma_qp = qp - (1 if qp > 30 else 0)

        def luma(scan):
            case.unit(natural_coefficients(rng, 5, qp, rng.uniform(3.0, 14.0), 0.6), 3, LUMA,
                      qp, lam, scan)

        def chroma(comp, scan):
            case.unit(natural_coefficients(rng, 4, chroma_qp, rng.uniform(1.0, 6.0), 0.8), 2,
                      comp, chroma_qp, lam, scan)

        luma(model.SCAN_DIAG)
        chroma(CB, model.SCAN_DIAG)
        chroma(CR, model.SCAN_DIAG)
        result = case.unit(late_last_unit(rng), 3, LUMA, 18, 0, model.SCAN_HOR)
        assert result.last >> 4 == 56, result.last
        chroma(CB, model.SCAN_HOR)
        chroma(CR, model.SCAN_DIAG)
        luma(model.SCAN_HOR)

        # CTU A + 1: marker only
        case.ctu(random_table(rng))

        # CTU A + 2: 4x4 units lead, and the larger units follow
        case.ctu(random_table(rng))
        sizes = [0] * (lead - 2) + [1] * 2
        rng.shuffle(sizes)
        rest = [0] * (74 - lead + 2) + [1] * 12 + [2] * 4
        rng.shuffle(rest)
        for size in sizes + rest:
            qp = rng.choice(range(22, 38))
            kind = rng.choice(('small', 'laplace', 'full'))
            case.unit(random_coefficients(rng, size + 2, kind), size, rng.choice((LUMA, CB, CR)),
                      qp, lambda_for_qp(rng, qp), rng.randrange(3))
        check_unit_table(case, ctu, lead)
    return case


# --------------------------------------------------------------------------
# README
# --------------------------------------------------------------------------

def framing_note(cases):
    for case in cases:
        if case.name == 'framing':
            return [
                'The framing case discards {} coefficient beats, which is the expected'.format(
                    case.counters['beats_dropped']),
                'value of ``BEATS_DROPPED`` at its end, and accepts {} units and {} CTU'.format(
                    case.counters['units_in'], case.counters['ctus']),
                'markers.',
                '',
            ]
    return []


def marker_note(cases):
    text = []
    for case in cases:
        if case.name == 'marker_reset':
            text += [
                'In ``marker_reset`` the markers of segments 1, 4 and 9 are the ones that',
                'the testbench loses in compute resets. The markers of segments 2 and 10',
                'wait 600 cycles, and those of segments 4 and 9 wait 3,000.',
                '',
            ]
        if case.name == 'marker_malformed':
            text += [
                'The ``marker_malformed`` case holds four malformed markers and discards',
                '{} coefficient beats, which is the expected value of ``BEATS_DROPPED``'.format(
                    case.counters['beats_dropped']),
                'at its end. It accepts {} units and {} CTU markers.'.format(
                    case.counters['units_in'], case.counters['ctus']),
                '',
            ]
    return text


def unit_table_note(cases):
    for case in cases:
        if case.name == 'unit_table':
            return [
                'The ``unit_table`` case holds {} repeats of three CTUs with new data. The'.format(
                    case.repeats),
                'first holds three 32x32 luma units and four 16x16 chroma units, and',
                'its last 32x32 unit uses the horizontal scan with its last level in',
                'group 56. The second is empty, so the third uses the table bank of the',
                'first and its units can go only to a lane that has finished the first',
                'CTU. The third holds 92 units (74 4x4, 14 8x8 and 4 16x16) and begins',
                'with {} units of which two are 8x8. These fit the ring and queue limits'.format(
                    case.lead),
                'of one lane while a 32x32 unit holds the output, so only the limit of',
                '64 units in a lane stops that lane from taking them all.',
                '',
            ]
    return []


def write_readme(root, cases):
    rows = []
    for case in cases:
        rows.append((case.name, case.description, str(case.ctus), str(len(case.units)),
                     '{:,}'.format(case.coefficient_count()), '{:,}'.format(len(case.coef)),
                     '{:,}'.format(case.lvl_count)))
    header = ('Case', 'Contents', 'CTUs', 'Units', 'Coefficients', 'Coef beats', 'Level beats')
    widths = [max(len(header[i]), max(len(r[i]) for r in rows)) for i in range(len(header))]
    rule = ' '.join('=' * w for w in widths)

    def line(values):
        return ' '.join(v.ljust(w) for v, w in zip(values, widths)).rstrip()

    table = [rule, line(header), rule] + [line(r) for r in rows] + [rule]
    text = [
        '.. ' + '=' * 74,
        '.. README.rst: generated test vectors of rdoq',
        '.. ' + '=' * 74,
        '',
        '==========================',
        'rdoq test vectors',
        '==========================',
        '',
        '1 Contents',
        '==========',
        '',
        'Every folder holds one case in the vector format of the testbench, and',
        'all of them are written by ``model/gen_cases.py`` from fixed seeds. The',
        'expected level and cost beats come from the reference model, and',
        '``python3 model/rdoq_model.py --check tests/cases`` recomputes them from',
        'the stimulus. The files must not be edited by hand.',
        '',
        'The following table lists the cases. Sign-data hiding is enabled in every',
        'case except ``nosdh``, and only ``latency`` sets the latency flag.',
        '',
    ] + table + [
        '',
        '2 Notes',
        '=======',
        '',
        'The random cases place random values in the sideband fields of every',
        'beat other than the first of a unit, because the block must read them on',
        'the first beat only. In ``framing`` the first segment starts at line 0 of',
        '``coef.hex``, ahead of its marker, so that the unit sent before any marker',
        'is part of the run.',
        '',
    ] + framing_note(cases) + marker_note(cases) + unit_table_note(cases)
    with open(os.path.join(root, 'README.rst'), 'w') as handle:
        handle.write('\n'.join(text))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='write the rdoq test vectors')
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      '..', 'tests', 'cases'))
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()

    builders = [
        ('workload', case_workload),
        ('latency', case_latency),
        ('random', lambda: case_random('random', 1003, 1, 8)),
        ('directed', case_directed),
        ('ctx', case_ctx),
        ('nosdh', lambda: case_random('nosdh', 1006, 0, 4)),
        ('framing', case_framing),
        ('marker_reset', case_marker_reset),
        ('marker_malformed', case_marker_malformed),
        ('unit_table', case_unit_table),
    ]
    cases = []
    for name, build in builders:
        if args.cases and name not in args.cases:
            continue
        case = build()
        case.write(args.out)
        cases.append(case)
        print('%-16s %3d CTUs %5d units %7d coefficients %6d coef beats %6d lvl beats'
              % (case.name, case.ctus, len(case.units), case.coefficient_count(),
                 len(case.coef), case.lvl_count))
    if not args.cases:
        write_readme(args.out, cases)
    return 0


if __name__ == '__main__':
    sys.exit(main())
