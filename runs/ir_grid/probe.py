import re, sys, numpy as np
spice, npy = sys.argv[1:3]
names = {}
pat = re.compile(r'^R\d+ (\S+) (\S+) R=')
with open(spice) as f:
    for line in f:
        m = pat.match(line)
        if m:
            for n in m.groups():
                if n not in names:
                    names[n] = len(names)
d = np.load(npy)
import collections
grid = collections.defaultdict(list)
for n, i in names.items():
    p = n.split('_')
    grid[p[1]].append((int(p[2]) / 1000, int(p[3]) / 1000, d[i] * 1e3))
def show(layer, x0, x1, y0, y1):
    pts = [(x, y, v) for x, y, v in grid[layer] if x0 <= x <= x1 and y0 <= y <= y1]
    pts.sort(key=lambda t: (t[1], t[0]))
    for x, y, v in pts:
        print('%s %8.3f %8.3f %6.2f' % (layer, x, y, v))
for spec in sys.argv[3:]:
    layer, *box = spec.split(':')
    show(layer, *map(float, box))
