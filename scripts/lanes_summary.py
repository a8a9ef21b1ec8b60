"""Table of synthesis counts by solver lane count, and the count nearest the planned size."""
import json
import sys

target = int(sys.argv[1])
rows = sorted((json.load(open(path)) for path in sys.argv[2:]), key=lambda row: row["lanes"])
print(f"{'lanes':>5} {'cells':>7} {'logic':>7} {'flops':>6} {'macros':>6} {'area_um2':>9} {'slvt_pct':>8}")
for row in rows:
    print(f"{row['lanes']:>5} {row['cells']:>7} {row['logic_cells']:>7} {row['flops']:>6} {row['macros']:>6} "
          f"{row['cell_area_um2']:>9} {row['slvt_pct']:>8}")
nearest = min(rows, key=lambda row: abs(row["cells"] - target))
print(f"nearest to {target} cells: LANES = {nearest['lanes']} ({nearest['cells']} cells, "
      f"{100.0 * (nearest['cells'] - target) / target:+.1f}%)")
