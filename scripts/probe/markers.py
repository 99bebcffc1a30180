"""Probe: router markers of a pass by type, layer, 10 um bin and source instance."""
import re, sys, collections, csv
path = sys.argv[1]
dens = {}
if len(sys.argv) > 2:
    for r in csv.DictReader(open(sys.argv[2])):
        dens[(int(r['bx']), int(r['by']))] = r
types = collections.Counter(); bins = collections.Counter(); srcs = collections.Counter()
cur = None
for line in open(path):
    line = line.strip()
    if line.startswith('violation type:'):
        cur = {'type': line.split(':', 1)[1].strip()}
    elif line.startswith('srcs:') and cur is not None:
        cur['srcs'] = line.split()[1:]
    elif line.startswith('bbox') and cur is not None:
        m = re.search(r'\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)', line)
        if m:
            x = (float(m.group(1)) + float(m.group(3))) / 2; y = (float(m.group(2)) + float(m.group(4))) / 2
            lay = m.group(5)
            types[(cur['type'], lay)] += 1
            bins[(int(x // 10), int(y // 10))] += 1
            for s in cur.get('srcs', []):
                if s.startswith('inst:'):
                    srcs[re.sub(r'\d+', 'N', s[5:].split('/')[0] if '/' in s[5:] else s[5:])] += 1
        cur = None
total = sum(types.values())
print('markers', total)
for (t, l), n in types.most_common(20):
    print('%7d %-20s %s' % (n, t, l))
print('map of markers per 10 um bin (hundreds), north at top')
for y in range(37, -1, -1):
    print('%3d ' % (y * 10) + ''.join('%3s' % (('%d' % (bins[(x, y)] // 100)) if bins[(x, y)] else '.') for x in range(25)))
if dens:
    rows = []
    for k, r in dens.items():
        rows.append((bins.get(k, 0), float(r['area']), int(r['pins']), int(r['hold']), k))
    rows.sort(reverse=True)
    print('top bins: markers, area %, pins, hold buffers, bin')
    for r in rows[:15]:
        print(r)
    import statistics
    xs = [r[1] for r in rows if r[1] > 5]; ys = [r[0] for r in rows if r[1] > 5]
    ps = [r[2] for r in rows if r[1] > 5]
    def corr(a, b):
        ma, mb = statistics.mean(a), statistics.mean(b)
        num = sum((i - ma) * (j - mb) for i, j in zip(a, b))
        den = (sum((i - ma) ** 2 for i in a) * sum((j - mb) ** 2 for j in b)) ** 0.5
        return num / den
    print('correlation markers~area %.2f, markers~pins %.2f' % (corr(xs, ys), corr(ps, ys)))
print('instance name prefixes in sources')
for s, n in srcs.most_common(25):
    print('%7d %s' % (n, s))
