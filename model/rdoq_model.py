#!/usr/bin/env python3
# ==========================================================================
# rdoq_model.py: bit-exact reference model of rdoq
# ==========================================================================

import argparse
import os
import random
import sys

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

SCALE = (26214, 23302, 20560, 18396, 16384, 14564)

SIG_4X4 = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8, 8)

GROUP_IDX = (0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7,
             8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9)

CTX_SIG_CHROMA = 27
CTX_GT1_LUMA = 42
CTX_GT1_CHROMA = 58
CTX_GT2_LUMA = 66
CTX_GT2_CHROMA = 70
CTX_LAST_X = 72
CTX_LAST_Y = 90
CTX_CSBF_LUMA = 108
CTX_CSBF_CHROMA = 110

COST_MAX = (1 << 40) - 1

SCAN_DIAG = 0
SCAN_HOR = 1
SCAN_VER = 2


# --------------------------------------------------------------------------
# Scans
# --------------------------------------------------------------------------

def array_scan(width, scan):
    if scan == SCAN_HOR:
        return [(x, y) for y in range(width) for x in range(width)]
    if scan == SCAN_VER:
        return [(x, y) for x in range(width) for y in range(width)]
    order = []
    for d in range(2 * width - 1):
        for y in range(min(d, width - 1), max(0, d - width + 1) - 1, -1):
            order.append((d - y, y))
    return order


_scan_cache = {}


def scan_order(log2n, scan):
    """(x, y) of scan positions 0 to N*N - 1."""
    scan = clamp_scan(scan)
    key = (log2n, scan)
    if key not in _scan_cache:
        groups = array_scan(1 << (log2n - 2), scan)
        inner = array_scan(4, scan)
        _scan_cache[key] = [(4 * gx + xp, 4 * gy + yp)
                            for (gx, gy) in groups for (xp, yp) in inner]
    return _scan_cache[key]


# --------------------------------------------------------------------------
# Sideband clamps
# --------------------------------------------------------------------------

def clamp_qp(qp):
    return min(qp, 51)


def clamp_comp(comp):
    return 2 if comp == 3 else comp


def clamp_scan(scan):
    return 0 if scan == 3 else scan


# --------------------------------------------------------------------------
# Quantizer and rate helpers
# --------------------------------------------------------------------------

def quantize(coef, qp, log2n):
    """Magnitude m in 1/64 step and floor level F."""
    qp = clamp_qp(qp)
    qbits = 21 + qp // 6 - log2n
    m = (abs(coef) * SCALE[qp % 6]) >> (qbits - 6)
    return m, m >> 6


def remaining_bits(v, k):
    if v < (3 << k):
        return (v >> k) + 1 + k
    length = k
    v -= 3 << k
    while v >= (1 << length):
        v -= 1 << length
        length += 1
    return 4 + 2 * length - k


def sig_context(x, y, log2n, luma, scan, right, below):
    if log2n == 2:
        s = SIG_4X4[4 * y + x]
    elif x + y == 0:
        s = 0
    else:
        xp = x & 3
        yp = y & 3
        pattern = right + 2 * below
        if pattern == 0:
            s = 2 if xp + yp == 0 else 1 if xp + yp < 3 else 0
        elif pattern == 1:
            s = 2 if yp == 0 else 1 if yp == 1 else 0
        elif pattern == 2:
            s = 2 if xp == 0 else 1 if xp == 1 else 0
        else:
            s = 2
        if luma:
            if (x >> 2, y >> 2) != (0, 0):
                s += 3
            if log2n == 3:
                s += 9 if scan == SCAN_DIAG else 15
            else:
                s += 21
        else:
            s += 9 if log2n == 3 else 12
    return s if luma else CTX_SIG_CHROMA + s


def last_rate(value, block, log2n, luma, table):
    if luma:
        offset = 3 * (log2n - 2) + ((log2n - 1) >> 2)
        shift = (log2n + 1) >> 2
    else:
        offset = 15
        shift = log2n - 2
    g = GROUP_IDX[value]
    gmax = GROUP_IDX[(1 << log2n) - 1]
    rate = 0
    for i in range(g):
        rate += table[block + offset + (i >> shift)][1]
    if g < gmax:
        rate += table[block + offset + (g >> shift)][0]
    suffix = (g >> 1) - 1 if g > 3 else 0
    return rate, suffix


def last_cost(x, y, log2n, luma, scan, lam, table):
    if scan == SCAN_VER:
        x, y = y, x
    rate_x, suffix_x = last_rate(x, CTX_LAST_X, log2n, luma, table)
    rate_y, suffix_y = last_rate(y, CTX_LAST_Y, log2n, luma, table)
    return ((lam * rate_x) >> 12) + ((lam * rate_y) >> 12) + lam * (suffix_x + suffix_y)


# --------------------------------------------------------------------------
# Unit evaluation
# --------------------------------------------------------------------------

class UnitResult:
    pass


def normalize_params(params):
    return (params['size'] + 2,
            clamp_comp(params['comp']),
            clamp_qp(params['qp']),
            params['lambda'],
            clamp_scan(params['scan']),
            params.get('tag', 0))


def evaluate_unit(coeffs_raster, params, table, sdh):
    log2n, comp, qp, lam, scan, tag = normalize_params(params)
    luma = comp == 0
    width = 1 << log2n
    count = width * width
    group_width = width >> 2
    group_count = count >> 4
    order = scan_order(log2n, scan)

    def rate_cost(ctx, bin_value):
        return (lam * table[ctx][bin_value]) >> 12

    gt1_base = CTX_GT1_LUMA if luma else CTX_GT1_CHROMA
    gt2_base = CTX_GT2_LUMA if luma else CTX_GT2_CHROMA
    csbf_base = CTX_CSBF_LUMA if luma else CTX_CSBF_CHROMA

    records = [None] * count
    loop_flags = [0] * group_count
    csbf_ctx = [0] * group_count
    flag_at = {}
    prev_g_zero = False

    # level loop
    for k in range(group_count - 1, -1, -1):
        gx = order[16 * k][0] >> 2
        gy = order[16 * k][1] >> 2
        right = flag_at.get((gx + 1, gy), 0)
        below = flag_at.get((gx, gy + 1), 0)
        ctx_set = (2 if luma and k != 0 else 0) + (1 if prev_g_zero else 0)
        g = 1
        a = 0
        e = 0
        rice = 0
        flag = 0

        for i in range(15, -1, -1):
            p = 16 * k + i
            x, y = order[p]
            coef = coeffs_raster[y * width + x]
            m, floor_level = quantize(coef, qp, log2n)
            sigctx = sig_context(x, y, log2n, luma, scan, right, below)
            sig0 = rate_cost(sigctx, 0)
            sig1 = rate_cost(sigctx, 1)
            gt1ctx = gt1_base + 4 * ctx_set + g
            gt2ctx = gt2_base + ctx_set
            gt1 = (rate_cost(gt1ctx, 0), rate_cost(gt1ctx, 1))
            gt2 = (rate_cost(gt2ctx, 0), rate_cost(gt2ctx, 1))
            base = 1 if a == 8 else (2 if e else 3)

            def cost(level):
                d = m - 64 * level
                d = d * d
                if level == 0:
                    return d + sig0
                c = d + sig1 + lam
                if a < 8:
                    c += gt1[1 if level > 1 else 0]
                    if not e and level >= 2:
                        c += gt2[1 if level > 2 else 0]
                if level >= base:
                    c += lam * remaining_bits(level - base, rice)
                return c

            # candidates in rising order, so ties keep the smaller level
            if floor_level == 0:
                candidates = (0, 1)
            else:
                candidates = (0, floor_level, floor_level + 1)
            level = 0
            best = cost(0)
            for candidate in candidates[1:]:
                c = cost(candidate)
                if c < best:
                    best = c
                    level = candidate

            record = {
                'level': level,
                'sign': 1 if coef < 0 else 0,
                'cc': best,
                'u': m * m,
                'sig1': sig1,
                'plast': last_cost(x, y, log2n, luma, scan, lam, table),
                'up': cost(level + 1) - best,
                'down': cost(level - 1) - best if level >= 1 else 0,
                'pos': i,
                'group': k,
                'raster': gy * group_width + gx,
                'group_first': int(i == 15),
                'group_last': int(i == 0),
                'unit_first': int(p == count - 1),
                'unit_last': int(p == 0),
                'set': ctx_set,
                'g': g,
                'a': a,
                'e': e,
                'k': rice,
                'm': m,
                'F': floor_level,
                'sigctx': sigctx,
            }
            records[p] = record

            # state update
            if level != 0:
                flag = 1
                if a < 8:
                    if level > 1:
                        g = 0
                        e = 1
                    elif g == 1 or g == 2:
                        g += 1
                if level >= base and level > (3 << rice):
                    rice = min(rice + 1, 4)
                a = min(a + 1, 8)

        csbfctx = csbf_base + (right | below)
        csbf_ctx[k] = csbfctx
        records[16 * k]['csbf0'] = rate_cost(csbfctx, 0)
        records[16 * k]['csbf1'] = rate_cost(csbfctx, 1)
        records[16 * k]['flag'] = flag
        loop_flags[k] = flag
        flag_at[(gx, gy)] = flag
        prev_g_zero = g == 0

    # group zeroing
    zeroed = [False] * group_count
    group_m = [0] * group_count
    group_cc = [0] * group_count
    for k in range(group_count):
        group = records[16 * k:16 * k + 16]
        w = sum(r['cc'] for r in group)
        u = sum(r['u'] for r in group)
        group_cc[k] = w
        if k == 0:
            continue
        z = u + group[0]['csbf0']
        kept = w + group[0]['csbf1']
        zeroed[k] = loop_flags[k] == 0 or z <= kept
        group_m[k] = z if zeroed[k] else kept

    # last position
    empty_total = sum(r['u'] for r in records)
    u_above = [0] * (count + 1)
    for p in range(count - 1, -1, -1):
        u_above[p] = u_above[p + 1] + records[p]['u']
    m_below = [0] * (group_count + 1)
    for k in range(1, group_count):
        m_below[k + 1] = m_below[k] + group_m[k]

    best_p = None
    best_total = None
    for k in range(group_count):
        cc_in_group = 0
        for i in range(16):
            p = 16 * k + i
            r = records[p]
            if r['level'] != 0:
                total = (u_above[p + 1] + r['cc'] - r['sig1'] + r['plast']
                         + cc_in_group + m_below[k]
                         + (group_cc[0] if k > 0 else 0))
                if best_total is None or total < best_total:
                    best_total = total
                    best_p = p
            cc_in_group += r['cc']

    result = UnitResult()
    result.log2n = log2n
    result.records = records
    result.zeroed = zeroed
    result.loop_flags = loop_flags
    result.empty_total = empty_total
    result.best_total = best_total
    result.changes = []
    result.hiding = []
    result.csbf_ctx = csbf_ctx
    result.tag = tag

    levels = [0] * count
    if best_p is None or empty_total <= best_total:
        result.empty = True
        result.last = 0
        result.total = min(empty_total, COST_MAX)
        result.scan_levels = levels
        result.coded = 0
    else:
        result.empty = False
        result.last = best_p
        last_group = best_p >> 4
        for p in range(best_p + 1):
            k = p >> 4
            if 0 < k < last_group and zeroed[k]:
                continue
            levels[p] = records[p]['level']
        total = best_total

        # sign hiding
        if sdh:
            for k in range(last_group + 1):
                top = min(16 * k + 15, best_p)
                nonzero = [p for p in range(16 * k, top + 1) if levels[p] != 0]
                if not nonzero:
                    continue
                f = nonzero[0]
                t = nonzero[-1]
                if t - f < 4:
                    continue
                sign_f = records[f]['sign']
                parity = sum(levels[p] for p in nonzero) & 1
                if parity == sign_f:
                    continue
                # trial order: highest position first, down before up
                candidates = []
                for p in range(top, 16 * k - 1, -1):
                    r = records[p]
                    if levels[p] != 0:
                        if not (levels[p] == 1 and (p == f or p == best_p)):
                            candidates.append((r['down'], p, -1))
                        candidates.append((r['up'], p, 1))
                    elif p > f or r['sign'] == sign_f:
                        candidates.append((r['up'], p, 1))
                best_change = candidates[0]
                for candidate in candidates[1:]:
                    if candidate[0] < best_change[0]:
                        best_change = candidate
                delta, p, step = best_change
                result.changes.append((p, levels[p], levels[p] + step, delta))
                result.hiding.append((k, f, t, candidates, best_change))
                levels[p] += step
                total += delta

        result.total = min(total, COST_MAX)
        result.scan_levels = levels
        result.coded = 1

    # raster levels with signs
    raster = [0] * count
    for p in range(count):
        if levels[p]:
            x, y = order[p]
            raster[y * width + x] = -levels[p] if records[p]['sign'] else levels[p]
    result.raster = raster
    return result


# --------------------------------------------------------------------------
# Output formatting
# --------------------------------------------------------------------------

def level_beats(levels_raster, log2n):
    width = 1 << log2n
    group_width = width >> 2
    beats = []
    for g in range(group_width * group_width):
        gx = g % group_width
        gy = g // group_width
        for h in range(2):
            word = 0
            for j in range(8):
                x = 4 * gx + (j & 3)
                y = 4 * gy + 2 * h + (j >> 2)
                word |= (levels_raster[y * width + x] & 0xFFFF) << (16 * j)
            beats.append(word)
    return beats


def cost_beat(fields):
    return (min(fields['total'], COST_MAX)
            | (fields['tag'] & 0xFF) << 40
            | (fields['last'] & 0x3FF) << 48
            | (fields['coded'] & 1) << 58)


# --------------------------------------------------------------------------
# Public unit interface
# --------------------------------------------------------------------------

def unit_records(coeffs_raster, params, table, sdh):
    """Lane records from scan position N*N - 1 down to 0 (down is 0 at level 0)."""
    result = evaluate_unit(coeffs_raster, params, table, sdh)
    return [result.records[p] for p in range(len(result.records) - 1, -1, -1)]


def process_unit(coeffs_raster, params, table, sdh):
    """Signed raster levels, cost fields, level beats and cost beat."""
    result = evaluate_unit(coeffs_raster, params, table, sdh)
    fields = {'total': result.total, 'tag': result.tag & 0xFF,
              'last': result.last, 'coded': result.coded}
    return (result.raster, fields, level_beats(result.raster, result.log2n),
            cost_beat(fields))


# --------------------------------------------------------------------------
# Stream records
# --------------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def decode_coef(line):
    v = int(line, 16) if isinstance(line, str) else line
    return {
        'data': v & ((1 << 128) - 1),
        'first': (v >> 128) & 1,
        'last': (v >> 129) & 1,
        'ctu': (v >> 130) & 1,
        'table': (v >> 131) & 3,
        'size': (v >> 133) & 3,
        'comp': (v >> 135) & 3,
        'qp': (v >> 137) & 0x3F,
        'lambda': (v >> 143) & 0xFFFF,
        'scan': (v >> 159) & 3,
        'tag': (v >> 161) & 0xFF,
        'idle': (v >> 169) & 0xFFFF,
    }


def encode_coef(beat):
    return (beat['data']
            | beat.get('first', 0) << 128
            | beat.get('last', 0) << 129
            | beat.get('ctu', 0) << 130
            | beat.get('table', 0) << 131
            | beat.get('size', 0) << 133
            | beat.get('comp', 0) << 135
            | beat.get('qp', 0) << 137
            | beat.get('lambda', 0) << 143
            | beat.get('scan', 0) << 159
            | beat.get('tag', 0) << 161
            | beat.get('idle', 0) << 169)


def decode_ctx(line):
    v = int(line, 16) if isinstance(line, str) else line
    return {
        'data': v & ((1 << 64) - 1),
        'first': (v >> 64) & 1,
        'last': (v >> 65) & 1,
        'table': (v >> 66) & 3,
        'idle': (v >> 68) & 0xFFFF,
    }


def encode_ctx(beat):
    return (beat['data']
            | beat.get('first', 0) << 64
            | beat.get('last', 0) << 65
            | beat.get('table', 0) << 66
            | beat.get('idle', 0) << 68)


def encode_lvl(beat):
    return (beat['data']
            | beat['first'] << 128
            | beat['last'] << 129
            | (beat['tag'] & 0xFF) << 130)


def decode_lvl(line):
    v = int(line, 16) if isinstance(line, str) else line
    return {'data': v & ((1 << 128) - 1), 'first': (v >> 128) & 1,
            'last': (v >> 129) & 1, 'tag': (v >> 130) & 0xFF}


def table_from_words(words):
    table = []
    for w in words:
        for half in range(2):
            entry = (w >> (32 * half)) & 0xFFFFFFFF
            table.append((entry & 0xFFFF, entry >> 16))
    return table


def table_to_words(table):
    words = []
    for w in range(64):
        word = 0
        for half in range(2):
            r0, r1 = table[2 * w + half]
            word |= ((r1 << 16) | r0) << (32 * half)
        words.append(word)
    return words


# --------------------------------------------------------------------------
# Block behaviour
# --------------------------------------------------------------------------

def parse_loads(ctx_beats, counters):
    loads = []
    words = None
    number = 0
    for beat in ctx_beats:
        beat = decode_ctx(encode_ctx(beat) if isinstance(beat, dict) else beat)
        if beat['first']:
            if words is not None:
                counters['loads_dropped'] += len(words)
            words = [beat['data']]
            number = beat['table']
            if beat['last']:
                counters['loads_dropped'] += 1
                words = None
            continue
        if words is None:
            counters['loads_dropped'] += 1
            continue
        words.append(beat['data'])
        if beat['last'] or len(words) == 64:
            if beat['last'] and len(words) == 64:
                loads.append((number, table_from_words(words)))
                words = None
            else:
                counters['loads_dropped'] += len(words)
                words = None
    return loads


def split_units(coef_beats, counters):
    events = []
    current = None
    seen_marker = False

    def drop(count):
        counters['beats_dropped'] += count

    for beat in coef_beats:
        beat = decode_coef(encode_coef(beat) if isinstance(beat, dict) else beat)
        if beat['first']:
            if current is not None:
                drop(len(current['beats']))
                current = None
            if beat['ctu']:
                if beat['last']:
                    events.append(('marker', beat['table']))
                    seen_marker = True
                else:
                    drop(1)
                    seen_marker = False
                continue
            current = {'params': beat, 'beats': [beat], 'valid': seen_marker}
            expected = 1 << (2 * (beat['size'] + 2) - 3)
            current['expected'] = expected
            if beat['last']:
                drop(1)
                current = None
            continue
        if current is None:
            drop(1)
            if beat['ctu']:
                seen_marker = False
            continue
        current['beats'].append(beat)
        if beat['last'] or len(current['beats']) == current['expected']:
            if beat['last'] and len(current['beats']) == current['expected'] \
                    and current['valid']:
                head = current['params']
                params = {key: head[key] for key in
                          ('size', 'comp', 'qp', 'lambda', 'scan', 'tag')}
                coefficients = []
                for b in current['beats']:
                    for i in range(8):
                        coefficients.append(signed16(b['data'] >> (16 * i)))
                events.append(('unit', params, coefficients))
            else:
                drop(len(current['beats']))
            current = None
    if current is not None:
        drop(len(current['beats']))
    return events


def simulate(coef_beats, ctx_beats, sdh, counters):
    for key in ('units_in', 'units_out', 'beats_dropped', 'loads_dropped', 'ctus'):
        counters.setdefault(key, 0)
    loads = parse_loads(ctx_beats, counters)
    events = split_units(coef_beats, counters)

    lvl = []
    cost = []
    segments = []
    table = None
    for event in events:
        if event[0] == 'marker':
            segment = counters['ctus']
            counters['ctus'] += 1
            if segment >= len(loads):
                raise ValueError('CTU marker %d without a context table' % segment)
            number, table = loads[segment]
            if number != event[1]:
                raise ValueError('table number %d does not match marker %d'
                                 % (number, event[1]))
            continue
        _, params, coefficients = event
        counters['units_in'] += 1
        _, fields, beats, beat = process_unit(coefficients, params, table, sdh)
        for w, data in enumerate(beats):
            lvl.append({'data': data, 'first': int(w == 0),
                        'last': int(w == len(beats) - 1), 'tag': params['tag']})
        cost.append(beat)
        segments.append((counters['ctus'] - 1, len(beats)))
        counters['units_out'] += 1
    return lvl, cost, segments


def run_block(coef_beats, ctx_beats, sdh, counters=None):
    """Expected level beats (dicts) and cost beats for two input streams."""
    if counters is None:
        counters = {}
    lvl, cost, _ = simulate(coef_beats, ctx_beats, sdh, counters)
    return lvl, cost


# --------------------------------------------------------------------------
# Case check
# --------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def segment_starts(coef_beats, ctx_beats, unit_segments):
    """Start indexes of every segment on all four streams, plus totals."""
    coef = [decode_coef(b) for b in coef_beats]
    ctx = [decode_ctx(b) for b in ctx_beats]
    markers = [i for i, b in enumerate(coef) if b['first'] and b['ctu'] and b['last']]
    loads = [i for i, b in enumerate(ctx) if b['first']]
    starts = []
    lvl_index = 0
    cost_index = 0
    unit = 0
    for s in range(len(markers)):
        starts.append((0 if s == 0 else markers[s], loads[s], lvl_index, cost_index))
        while unit < len(unit_segments) and unit_segments[unit][0] == s:
            lvl_index += unit_segments[unit][1]
            cost_index += 1
            unit += 1
    starts.append((len(coef), len(ctx), lvl_index, cost_index))
    return starts


def check_case(folder):
    coef = read_hex(os.path.join(folder, 'coef.hex'))
    ctx = read_hex(os.path.join(folder, 'ctx.hex'))
    meta = [int(v, 16) for v in read_hex(os.path.join(folder, 'meta.hex'))]
    sdh = meta[1] & 1
    lvl, cost, unit_segments = simulate(coef, ctx, sdh, {})
    lvl_expected = [int(v, 16) for v in read_hex(os.path.join(folder, 'lvl.hex'))]
    cost_expected = [int(v, 16) for v in read_hex(os.path.join(folder, 'cost.hex'))]
    problems = []
    lvl_words = [encode_lvl(b) for b in lvl]
    if len(lvl_words) != len(lvl_expected):
        problems.append('lvl count %d, file %d' % (len(lvl_words), len(lvl_expected)))
    bad = sum(1 for a, b in zip(lvl_words, lvl_expected) if a != b)
    if bad:
        problems.append('%d lvl beats differ' % bad)
    if len(cost) != len(cost_expected):
        problems.append('cost count %d, file %d' % (len(cost), len(cost_expected)))
    bad = sum(1 for a, b in zip(cost, cost_expected) if a != b)
    if bad:
        problems.append('%d cost beats differ' % bad)

    # segment table
    seg = [int(v, 16) for v in read_hex(os.path.join(folder, 'seg.hex'))]
    if meta[0] + 1 != len(seg):
        problems.append('meta segment count %d, seg.hex has %d lines'
                        % (meta[0], len(seg)))
    starts = segment_starts(coef, ctx, unit_segments)
    stored = [(v & 0xFFFFFFFF, (v >> 32) & 0xFFFFFFFF, (v >> 64) & 0xFFFFFFFF,
               (v >> 96) & 0xFFFFFFFF) for v in seg]
    if starts != stored:
        problems.append('segment indexes differ')
    # every segment alone
    for s in range(len(stored) - 1):
        lvl_part, cost_part = run_block(coef[stored[s][0]:stored[s + 1][0]],
                                        ctx[stored[s][1]:stored[s + 1][1]], sdh)
        if ([encode_lvl(b) for b in lvl_part] != lvl_expected[stored[s][2]:stored[s + 1][2]]
                or cost_part != cost_expected[stored[s][3]:stored[s + 1][3]]):
            problems.append('segment %d differs when run alone' % s)

    # line widths
    for file_name, digits in (('coef.hex', 48), ('ctx.hex', 24), ('lvl.hex', 40),
                              ('cost.hex', 16), ('seg.hex', 32), ('meta.hex', 8)):
        lines = read_hex(os.path.join(folder, file_name))
        if any(len(line) != digits for line in lines):
            problems.append('%s lines are not %d digits' % (file_name, digits))
    summary = '%d coef, %d ctx, %d lvl, %d cost, %d segments' % (
        len(coef), len(ctx), len(lvl_expected), len(cost_expected), len(seg) - 1)
    return problems, summary


def check_cases(root):
    passed = 0
    failed = 0
    for name in sorted(os.listdir(root)):
        folder = os.path.join(root, name)
        if not os.path.isfile(os.path.join(folder, 'coef.hex')):
            continue
        try:
            problems, summary = check_case(folder)
        except Exception as error:  # noqa: BLE001
            problems, summary = [str(error)], ''
        if problems:
            failed += 1
            print('FAIL %-12s %s' % (name, '; '.join(problems)))
        else:
            passed += 1
            print('PASS %-12s %s' % (name, summary))
    print('%d passed, %d failed' % (passed, failed))
    return failed == 0 and passed > 0


# --------------------------------------------------------------------------
# Self-tests
# --------------------------------------------------------------------------

def last_totals(records):
    """T(p) of every candidate by direct sums, and the empty total."""
    count = len(records)
    groups = count // 16

    def group(k):
        return records[16 * k:16 * k + 16]

    m_of = {}
    for k in range(1, groups):
        z = sum(r['u'] for r in group(k)) + group(k)[0]['csbf0']
        kept = sum(r['cc'] for r in group(k)) + group(k)[0]['csbf1']
        m_of[k] = z if (group(k)[0]['flag'] == 0 or z <= kept) else kept
    totals = {}
    for p in range(count):
        r = records[p]
        if r['level'] == 0:
            continue
        kp = p // 16
        total = sum(records[q]['u'] for q in range(p + 1, count))
        total += r['cc'] - r['sig1'] + r['plast']
        total += sum(records[q]['cc'] for q in range(16 * kp, p))
        total += sum(m_of[k] for k in range(1, kp))
        if kp > 0:
            total += sum(x['cc'] for x in group(0))
        totals[p] = total
    return totals, sum(r['u'] for r in records)


def direct_decision(records):
    totals, empty_total = last_totals(records)
    best = None
    for p in sorted(totals):
        if best is None or totals[p] < best[1]:
            best = (p, totals[p])
    if best is None or empty_total <= best[1]:
        return True, 0, min(empty_total, COST_MAX)
    return False, best[0], min(best[1], COST_MAX)


def flat_table(r0, r1):
    return [(r0, r1)] * 128


def selftest():
    failures = []
    checks = [0]

    def expect(name, got, want):
        checks[0] += 1
        if got != want:
            failures.append('%s: got %r, want %r' % (name, got, want))

    # scans
    expect('diag 4x4', scan_order(2, 0),
           [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (0, 3), (1, 2),
            (2, 1), (3, 0), (1, 3), (2, 2), (3, 1), (2, 3), (3, 2), (3, 3)])
    expect('hor 4x4', scan_order(2, 1), [(x, y) for y in range(4) for x in range(4)])
    expect('ver 4x4', scan_order(2, 2), [(x, y) for x in range(4) for y in range(4)])
    expect('scan 3 is diag', scan_order(3, 3), scan_order(3, 0))
    expect('diag 8x8 groups', [scan_order(3, 0)[16 * k] for k in range(4)],
           [(0, 0), (0, 4), (4, 0), (4, 4)])
    expect('hor 8x8 start', scan_order(3, 1)[:20],
           [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (1, 1), (2, 1), (3, 1),
            (0, 2), (1, 2), (2, 2), (3, 2), (0, 3), (1, 3), (2, 3), (3, 3),
            (4, 0), (5, 0), (6, 0), (7, 0)])
    expect('ver 16x16 groups', [scan_order(4, 2)[16 * k] for k in range(5)],
           [(0, 0), (0, 4), (0, 8), (0, 12), (4, 0)])
    expect('diag 16x16 groups', [scan_order(4, 0)[16 * k] for k in range(7)],
           [(0, 0), (0, 4), (4, 0), (0, 8), (4, 4), (8, 0), (0, 12)])
    for log2n in range(2, 6):
        for scan in range(3):
            order = scan_order(log2n, scan)
            width = 1 << log2n
            expect('permutation %d/%d' % (log2n, scan), sorted(order),
                   sorted((x, y) for x in range(width) for y in range(width)))
            groups_ok = all(len({(x >> 2, y >> 2) for x, y in order[16 * k:16 * k + 16]}) == 1
                            for k in range(width * width // 16))
            expect('groups contiguous %d/%d' % (log2n, scan), groups_ok, True)

    # remaining level bits
    for v, k, want in ((0, 0, 1), (2, 0, 3), (3, 0, 4), (4, 0, 6), (3, 1, 3),
                       (6, 1, 5), (5, 0, 6), (6, 0, 8), (11, 1, 7), (0, 4, 5)):
        expect('bits(%d,%d)' % (v, k), remaining_bits(v, k), want)

    # quantizer
    expect('quantize 1000/22/4x4', quantize(1000, 22, 2), (250, 3))
    expect('quantize -1000/22/4x4', quantize(-1000, 22, 2), (250, 3))
    expect('quantize qp clamp', quantize(5000, 63, 5), quantize(5000, 51, 5))
    expect('quantize -32768/0/32x32', quantize(-32768, 0, 5), (838848, 13107))

    # last position cost
    table = flat_table(0, 4096)
    expect('plast 4x4 (3,0)', last_cost(3, 0, 2, True, 0, 4096, table), 3 * 4096)
    expect('plast 32x32 (31,0)', last_cost(31, 0, 5, True, 0, 4096, table),
           9 * 4096 + 4096 * 3)
    expect('plast ver swap', last_cost(0, 5, 3, True, 2, 100, table),
           last_cost(5, 0, 3, True, 0, 100, table))

    # sig contexts
    expect('sig dc 16x16 chroma', sig_context(0, 0, 4, False, 0, 1, 1), 27)
    expect('sig luma 8x8 hor', sig_context(5, 1, 3, True, 1, 0, 0), 1 + 3 + 15)
    expect('sig luma 32x32 p3', sig_context(9, 9, 5, True, 0, 1, 1), 2 + 3 + 21)

    # whole units
    zero = [0] * 16
    params = {'size': 0, 'comp': 0, 'qp': 22, 'lambda': 1000, 'scan': 0, 'tag': 5}
    _, fields, beats, beat = process_unit(zero, params, flat_table(2000, 2000), 1)
    expect('zero unit fields', fields, {'total': 0, 'tag': 5, 'last': 0, 'coded': 0})
    expect('zero unit beat', beat, 5 << 40)
    dc = [4000] + [0] * 15
    levels, fields, beats, beat = process_unit(dc, params, flat_table(2000, 2000), 1)
    expect('dc unit level', levels[0], 16)
    expect('dc unit last', (fields['last'], fields['coded']), (0, 1))
    negative = [-4000] + [0] * 15
    levels, _, beats, _ = process_unit(negative, params, flat_table(2000, 2000), 1)
    expect('dc negative beat', beats[0] & 0xFFFF, (-16) & 0xFFFF)
    records = unit_records(dc, params, flat_table(2000, 2000), 1)
    expect('record order', [r['pos'] for r in records[:3]], [15, 14, 13])
    expect('record flags', (records[0]['unit_first'], records[-1]['unit_last'],
                            records[-1]['flag']), (1, 1, 1))

    # word order of a 8x8 unit
    ramp = list(range(64))
    words = level_beats(ramp, 3)
    expect('word 0', [signed16(words[0] >> (16 * j)) for j in range(8)],
           [0, 1, 2, 3, 8, 9, 10, 11])
    expect('word 3', [signed16(words[3] >> (16 * j)) for j in range(8)],
           [20, 21, 22, 23, 28, 29, 30, 31])

    # saturation
    expect('saturated beat', cost_beat({'total': 1 << 41, 'tag': 1, 'last': 3, 'coded': 1}),
           COST_MAX | 1 << 40 | 3 << 48 | 1 << 58)

    # zeroing and last position by direct sums
    rng = random.Random(7)
    for trial in range(300):
        log2n = rng.randrange(2, 5)
        count = 1 << (2 * log2n)
        spread = rng.choice((30, 300, 3000))
        coefficients = [int(rng.expovariate(1.0 / spread)) * rng.choice((-1, 1, 0, 0))
                        for _ in range(count)]
        params = {'size': log2n - 2, 'comp': rng.randrange(3), 'qp': rng.randrange(20, 40),
                  'lambda': rng.randrange(100, 3000), 'scan': rng.randrange(3), 'tag': 0}
        table = [(rng.randrange(200, 20000), rng.randrange(200, 20000)) for _ in range(128)]
        result = evaluate_unit(coefficients, params, table, 0)
        expect('direct %d' % trial, (result.empty, result.last, result.total),
               direct_decision(result.records))

    for line in failures:
        print('FAIL ' + line)
    print('selftest: %d checks, %d failures' % (checks[0], len(failures)))
    return not failures


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='rdoq reference model')
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--check', metavar='FOLDER')
    args = parser.parse_args()
    ok = True
    if args.selftest:
        ok = selftest() and ok
    if args.check:
        ok = check_cases(args.check) and ok
    if not (args.selftest or args.check):
        parser.print_help()
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
