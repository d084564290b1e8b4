#!/usr/bin/env python3
"""Read the block's Liberty timing models and print the values that
doc/integration.rst section 1.4 gives, as an RST list-table.

Usage: scripts/model_values.py SS.lib FF.lib [caption]

Values are taken at the first index of each table (1.44 fF for the output
tables), so nothing is interpolated. Insertion is the rising edge of
min_clock_tree_path and max_clock_tree_path. Setup and hold are the larger
of the rise and fall constraints; clock-to-output is the smaller of the
rise and fall delays. The script also lists the data pins that carry no
arc (an input without both setup and hold, an output without a
clock-to-output arc).

It exits with 1 when a file cannot be read, an arc that the table needs is
missing, or a group cannot be parsed: a value is never left out or set to 0.
"""
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]:!]+|[{}();,]|\S')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []


def strip(tok):
    return tok[1:-1] if tok.startswith('"') else tok


def parse(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    toks = TOKEN.findall(text)
    pos = 0
    root = Group('root', [])
    stack = [root]
    while pos < len(toks):
        tok = toks[pos]
        if tok == '}':
            stack.pop()
            if not stack:
                raise ValueError('unbalanced }')
            pos += 1
            continue
        if tok == ';':
            pos += 1
            continue
        name = tok
        nxt = toks[pos + 1] if pos + 1 < len(toks) else None
        if nxt == ':':
            # simple attribute: name : value ;
            val = []
            pos += 2
            while pos < len(toks) and toks[pos] not in (';', '}'):
                val.append(strip(toks[pos]))
                pos += 1
            # a missing ';' before '}' is tolerated
            stack[-1].attrs[name] = ' '.join(val)
            continue
        if nxt == '(':
            args = []
            pos += 2
            while toks[pos] != ')':
                if toks[pos] != ',':
                    args.append(strip(toks[pos]))
                pos += 1
            pos += 1
            if pos < len(toks) and toks[pos] == '{':
                g = Group(name, args)
                stack[-1].children.append(g)
                stack.append(g)
                pos += 1
            else:
                stack[-1].attrs[name] = args
            continue
        raise ValueError('unparsed token %r near token %d' % (tok, pos))
    if len(stack) != 1:
        raise ValueError('unbalanced {')
    return root


def first_value(group):
    vals = group.attrs.get('values')
    if not vals:
        raise ValueError('table %s has no values' % group.kind)
    return float(vals[0].split(',')[0])


def load(path):
    with open(path) as fh:
        try:
            root = parse(fh.read())
        except IndexError:
            raise ValueError('%s ends inside a group' % path)
    libs = [g for g in root.children if g.kind == 'library']
    if len(libs) != 1:
        raise ValueError('%s: expected one library group' % path)
    cells = [g for g in libs[0].children if g.kind == 'cell']
    if len(cells) != 1:
        raise ValueError('%s: expected one cell' % path)
    pins = {}

    def walk(g):
        for c in g.children:
            if c.kind == 'pin':
                if 'direction' not in c.attrs and 'direction' in g.attrs:
                    c.attrs['direction'] = g.attrs['direction']
                pins[c.args[0]] = c
            elif c.kind == 'bus':
                walk(c)
    walk(cells[0])
    return pins


def arcs(pin, ttype, related=None):
    out = []
    for t in pin.children:
        if t.kind != 'timing':
            continue
        if t.attrs.get('timing_type') != ttype:
            continue
        if related is not None and t.attrs.get('related_pin') != related:
            continue
        out.append(t)
    return out


def table(timing, kind):
    for c in timing.children:
        if c.kind == kind:
            return first_value(c)
    raise ValueError('arc without %s' % kind)


def value(pins, row):
    kind, pin, related = row
    if pin not in pins:
        raise ValueError('pin %s missing' % pin)
    p = pins[pin]
    if kind == 'insertion':
        lo = arcs(p, 'min_clock_tree_path')
        hi = arcs(p, 'max_clock_tree_path')
        if len(lo) != 1 or len(hi) != 1:
            raise ValueError('%s: clock tree path arcs missing' % pin)
        return '%.1f to %.1f' % (table(lo[0], 'cell_rise'),
                                 table(hi[0], 'cell_rise'))
    if kind in ('setup', 'hold'):
        a = arcs(p, kind + '_rising', related)
        if len(a) != 1:
            raise ValueError('%s: %d %s arcs to %s' % (pin, len(a), kind,
                                                       related))
        return '%.1f' % max(table(a[0], 'rise_constraint'),
                            table(a[0], 'fall_constraint'))
    if kind == 'c2q':
        a = arcs(p, 'rising_edge', related)
        if len(a) != 1:
            raise ValueError('%s: %d output arcs from %s' % (pin, len(a),
                                                             related))
        return '%.1f' % min(table(a[0], 'cell_rise'),
                            table(a[0], 'cell_fall'))
    raise ValueError(kind)


ROWS = [
    ('``clk`` insertion, least to most', ('insertion', 'clk', None)),
    ('``s_axil_aclk`` insertion, least to most',
     ('insertion', 's_axil_aclk', None)),
    ('``s_axis_tvalid`` setup to ``clk``', ('setup', 's_axis_tvalid', 'clk')),
    ('``s_axis_tvalid`` hold to ``clk``', ('hold', 's_axis_tvalid', 'clk')),
    ('``clk`` to ``m_axis_tvalid``', ('c2q', 'm_axis_tvalid', 'clk')),
    ('``s_axil_aclk`` to ``s_axil_rvalid``',
     ('c2q', 's_axil_rvalid', 's_axil_aclk')),
]


def bare(pins):
    out = []
    for name, p in sorted(pins.items()):
        d = p.attrs.get('direction')
        if p.attrs.get('clock') == 'true':
            continue
        if d not in ('input', 'output'):
            raise ValueError('pin %s has direction %s' % (name, d))
        if d == 'input':
            if not (arcs(p, 'setup_rising') and arcs(p, 'hold_rising')):
                out.append(name)
        elif d == 'output':
            if not arcs(p, 'rising_edge'):
                out.append(name)
    return out


def main(argv):
    if len(argv) not in (3, 4):
        sys.stderr.write(__doc__)
        return 1
    caption = argv[3] if len(argv) == 4 else 'Model values.'
    try:
        ss = load(argv[1])
        ff = load(argv[2])
        rows = [(label, value(ss, r), value(ff, r)) for label, r in ROWS]
        bare_ss, bare_ff = bare(ss), bare(ff)
    except (OSError, ValueError, IndexError) as e:
        sys.stderr.write('model_values: %s\n' % e)
        return 1
    print('.. list-table:: %s' % caption)
    print('   :header-rows: 1')
    print()
    print('   * - arc')
    print('     - SS (ps)')
    print('     - FF (ps)')
    for label, a, b in rows:
        print('   * - %s' % label)
        print('     - %s' % a)
        print('     - %s' % b)
    print()
    print('Pins without an arc, SS: %s' % (', '.join(bare_ss) or 'none'))
    print('Pins without an arc, FF: %s' % (', '.join(bare_ff) or 'none'))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
