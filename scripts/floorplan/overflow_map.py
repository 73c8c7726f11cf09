"""Sums a congestion report of the global router (global_route
-congestion_report_file) by 250 um squares of the die, and counts the net
names that the overflowing gcells list, with indices and numbers folded:

    python3 scripts/floorplan/overflow_map.py build/urm/reports/probe.rpt

A report with no overflowing gcell, or lines that it cannot read, fails."""
import re, sys, collections
txt = open(sys.argv[1]).read()
grid = collections.Counter(); names = collections.Counter(); tot = 0
for m in re.finditer(r"srcs: (.*?)\n\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\)", txt):
    srcs, cap, use, ov, x, y = m.groups(); ov = int(ov); x = float(x); y = float(y)
    tot += ov
    grid[(int(x // 250), int(y // 250))] += ov
    for n in srcs.split():
        n = n[4:]
        key = re.sub(r"\\?\[\d+\\?\]", "[]", n)
        key = re.sub(r"\d+", "#", key)
        names[key] += 1
if tot == 0 or not grid:
    sys.exit(f"{sys.argv[1]}: no overflowing gcell read")
blocks = txt.count("violation type:")
read = sum(1 for _ in re.finditer(r"comment: capacity:", txt))
if blocks != read:
    sys.exit(f"{sys.argv[1]}: {blocks} entries, {read} read")
print("total overflow", tot)
xs = sorted({k[0] for k in grid}); ys = sorted({k[1] for k in grid}, reverse=True)
print("y\\x " + " ".join(f"{x*250:6d}" for x in range(0, 11)))
for y in range(8, -1, -1):
    print(f"{y*250:4d} " + " ".join(f"{grid.get((x, y), 0):6d}" for x in range(0, 11)))
print(names.most_common(12))
