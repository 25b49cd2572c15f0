# Probe of run r81 (runs/README.rst section 2.62): compares two SPEF files net by net; not part of the flow or CI
import sys
def load(path):
    names = {}; res = {}; mode = None; cur = None; runit = 1.0
    with open(path) as f:
        for line in f:
            if line.startswith('*R_UNIT'):
                p = line.split(); runit = float(p[1]) * {'OHM': 1.0, 'KOHM': 1000.0}[p[2].upper()]
            elif line.startswith('*NAME_MAP'): mode = 'map'; continue
            elif line.startswith('*D_NET'):
                p = line.split(); n = p[1]
                if n.startswith('*'): n = names.get(n, n)
                cur = n.replace('\\', ''); res[cur] = 0.0; mode = None
            elif line.startswith('*RES'): mode = 'res'; continue
            elif line.startswith('*END'): mode = None
            elif line.startswith('*CAP') or line.startswith('*CONN'): mode = None
            elif mode == 'map' and line.startswith('*'):
                p = line.split(None, 1)
                if len(p) == 2: names[p[0]] = p[1].strip()
            elif mode == 'res':
                p = line.split()
                if len(p) >= 4: res[cur] += float(p[3]) * runit
    return res
a = load(sys.argv[1]); b = load(sys.argv[2])
nets = sys.argv[3:]
for n in nets:
    print('%-50s grt R %8.1f routed R %8.1f ohm' % (n, a.get(n, -1), b.get(n, -1)))
common = [n for n in a if n in b and a[n] > 0]
big = sorted(common, key=lambda n: b[n] - a[n], reverse=True)[:20]
for n in big:
    print('%-50s grt R %8.1f routed R %8.1f ohm' % (n, a[n], b[n]))
ta = sum(a[n] for n in common); tb = sum(b[n] for n in common)
print('sum R grt %.0f routed %.0f ratio %.2f' % (ta, tb, tb/ta))
