# Probe of run r81 (runs/README.rst section 2.62): compares two SPEF files net by net; not part of the flow or CI
import sys, re
def load(path):
    names = {}; caps = {}; unit = 1.0; mode = None
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                p = line.split(); v = float(p[1]); u = p[2].upper()
                unit = v * {'PF': 1000.0, 'FF': 1.0}[u]
            elif line.startswith('*NAME_MAP'):
                mode = 'map'; continue
            elif line.startswith('*D_NET'):
                mode = None
                p = line.split(); n = p[1]
                if n.startswith('*'): n = names.get(n, n)
                caps[n.replace('\\', '')] = float(p[2]) * unit
            elif mode == 'map' and line.startswith('*'):
                p = line.split(None, 1)
                if len(p) == 2: names[p[0]] = p[1].strip()
    return caps
a = load(sys.argv[1]); b = load(sys.argv[2])
common = [n for n in a if n in b]
print(len(a), len(b), len(common))
ta = sum(a[n] for n in common); tb = sum(b[n] for n in common)
print('total cap grt %.1f pF routed %.1f pF ratio %.3f' % (ta/1000, tb/1000, tb/ta))
diff = sorted(common, key=lambda n: b[n] - a[n], reverse=True)
for n in diff[:25]:
    print('%-60s grt %7.2f routed %7.2f fF' % (n, a[n], b[n]))
import statistics
r = [b[n]/a[n] for n in common if a[n] > 5]
print('nets over 5 fF at grt: %d, median routed/grt %.3f, 90th pct %.3f' % (len(r), statistics.median(r), sorted(r)[int(len(r)*0.9)]))
