import collections
import re
import sys

import numpy as np
import scipy.sparse as sp
import scipy.sparse.linalg as spla

# NETWORK
# The resistors come from write_pg_spice. Its sinks are left out, because
# OpenROAD stops writing them (map::at), so the currents are taken from the
# sign-off's own script of the run: its instance powers and feed points.

spice, tcl, vcsv, net = sys.argv[1:5]
volts = 0.7
ground = net == 'VSS'

names = {}
def nid(n):
    i = names.get(n)
    if i is None:
        i = names[n] = len(names)
    return i

rows, cols, vals = [], [], []
pat = re.compile(r'^R\d+ (\S+) (\S+) R=(\S+)')
with open(spice) as f:
    for line in f:
        m = pat.match(line)
        if m:
            a, b = nid(m.group(1)), nid(m.group(2))
            rows.append(a); cols.append(b); vals.append(float(m.group(3)))
rows = np.array(rows); cols = np.array(cols); res = np.array(vals)
n = len(names)
print('nodes', n, 'resistors', len(res), flush=True)

text = open(tcl).read()
watts = dict(zip(*[iter(re.findall(r'"([^"]*)"', re.search(r'set ::so::watts \[list (.*?)\]\n', text).group(1)))] * 2))
watts = {k.replace("\\", ""): float(v) for k, v in watts.items()}
sources = re.findall(r'\[list "M7" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', text)
sources = [tuple(int(v) for v in s) for s in sources]

# SINKS
terms = collections.defaultdict(list)
with open(vcsv) as f:
    next(f)
    for line in f:
        inst, term, layer, x, y, v = line.rstrip('\n').rsplit(',', 5)
        key = 'ITermNode_%s_%d_%d' % (layer, round(float(x) * 1000), round(float(y) * 1000))
        terms[inst.replace('\\', '')].append(key)
current = np.zeros(n)
missing = 0
for inst, w in watts.items():
    keys = [k for k in terms.get(inst, []) if k in names]
    if not keys:
        missing += 1
        continue
    for k in keys:
        current[names[k]] += w / volts / len(keys)
print('instances with power', len(watts), 'without nodes', missing, 'total current %.4f A' % current.sum(), flush=True)

# FEED POINTS
node_xy = {}
src = np.zeros(n, bool)
for name, i in names.items():
    parts = name.split('_')
    if parts[1] == 'M7':
        x, y = int(parts[2]), int(parts[3])
        for (x0, y0, x1, y1) in sources:
            if x0 <= x <= x1 and y0 <= y <= y1:
                src[i] = True
print('source nodes', src.sum(), flush=True)

g = 1.0 / res
G = sp.coo_matrix((np.concatenate([g, g, -g, -g]), (np.concatenate([rows, cols, rows, cols]), np.concatenate([rows, cols, cols, rows]))), shape=(n, n)).tocsr()
free = ~src
# SOLVE
# The drop obeys G d = I, with d = 0 at the feed points.
A = G[free][:, free]
d = np.zeros(n)
d[free] = spla.spsolve(A.tocsc(), current[free])
worst = int(np.argmax(d))
inv = {i: k for k, i in names.items()}
print('worst drop %.2f mV (%.2f%%) at %s' % (d[worst] * 1e3, d[worst] / volts * 100, inv[worst]), flush=True)
np.save('%s_drop.npy' % net, d)

# SPLIT
# From the worst node, each step goes to the neighbour of least drop, and
# the step's drop is counted to its layer or via.
adj = collections.defaultdict(list)
for a, b, r in zip(rows, cols, res):
    adj[a].append((b, r)); adj[b].append((a, r))
def kind(a, b):
    la, lb = inv[a].split('_')[1], inv[b].split('_')[1]
    return la if la == lb else '%s-%s' % tuple(sorted((la, lb)))
split = collections.Counter()
node = worst
path = []
while not src[node]:
    nxt = min(adj[node], key=lambda e: d[e[0]])[0]
    if d[nxt] >= d[node]:
        break
    split[kind(node, nxt)] += d[node] - d[nxt]
    path.append(inv[node])
    node = nxt
path.append(inv[node])
print('path', len(path), 'from', path[0], 'to', path[-1])
for k, v in sorted(split.items(), key=lambda kv: -kv[1]):
    print('  %-8s %7.2f mV' % (k, v * 1e3))
print('  rest at end %.2f mV' % (d[node] * 1e3))
last = None
for p in path:
    l = p.split('_')[1]
    if l != last:
        print('   enter', p, '%.2f mV' % (d[names[p]] * 1e3))
        last = l
