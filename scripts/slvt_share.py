import re
import sys

# SLVT cells over all standard cells of a netlist; taps, fill and macros are not counted.
netlist, limit = sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else 32.0
counts = {"SL": 0, "L": 0, "R": 0}
with open(netlist) as handle:
    for line in handle:
        found = re.match(r"\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", line)
        if found and not re.match(r"(TAPCELL|FILLER|DECAP)", found.group(1)):
            counts[found.group(2)] += 1
total = sum(counts.values())
if total == 0:
    sys.exit(f"slvt_share: no ASAP7 cells found in {netlist}")
share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= limit else "FAIL"
print(f"{verdict} slvt share {share:.2f}% of {total} cells ({counts['SL']} SLVT), limit {limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
