"""Extracted wire capacitance against the global-route estimate, by size of the estimate.

    python3 flow/scripts/wire_estimates.py estimate.txt extraction.txt

Both files come from wire_estimates.tcl. Prints, for each size class of the estimate, the number of
nets and the median, 10th and 90th percentile of extraction over estimate, and the ratio of the
totals. A net missing from either file, or a line that does not parse, is an error.
"""
import statistics
import sys


def read(path):
    nets = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: cannot parse '{line.rstrip()}'")
        nets[fields[0]] = float(fields[1])
    return nets


estimate = read(sys.argv[1])
extraction = read(sys.argv[2])
if estimate.keys() != extraction.keys():
    sys.exit(f"the files hold different nets ({len(estimate.keys() ^ extraction.keys())} differ)")
classes = [(0.05, 2), (2, 5), (5, 10), (10, 20), (20, float("inf"))]
print(f"total wire capacitance: estimate {sum(estimate.values()):.1f} fF, "
      f"extraction {sum(extraction.values()):.1f} fF, ratio {sum(extraction.values()) / sum(estimate.values()):.3f}")
print("estimate fF   nets   median    p10    p90")
for low, high in classes:
    ratios = sorted(extraction[name] / value for name, value in estimate.items() if low <= value < high)
    if not ratios:
        continue
    print(f"{low:>5g} to {high:<5g} {len(ratios):6d} {statistics.median(ratios):8.3f} "
          f"{ratios[len(ratios) // 10]:6.3f} {ratios[9 * len(ratios) // 10]:6.3f}")
