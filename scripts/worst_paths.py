"""Worst setup paths of a level at sign-off beside the flow's own figures.

python3 scripts/worst_paths.py endpoints STA_TSV COUNT OUT
python3 scripts/worst_paths.py table STA_TSV FLOW_TABLE

The first form writes the COUNT worst setup endpoints of sign-off's timing
table (one mode and corner) to OUT; flow/common/worst_paths.tcl times them in
the flow, and the second form prints both figures side by side.
"""

import sys


def signoff_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 7 and fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
            endpoint = fields[5]
            slack = float(fields[4])
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, fields[6])
    if not slacks:
        sys.exit(f"WORST PATHS FAIL: no setup slack in {path}")
    return slacks


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("endpoints", "table"):
        sys.exit(__doc__.strip().splitlines()[2])
    slacks = signoff_slacks(sys.argv[2])
    if sys.argv[1] == "endpoints":
        ranked = sorted(slacks, key=lambda endpoint: slacks[endpoint][0])[: int(sys.argv[3])]
        with open(sys.argv[4], "w") as out:
            out.write("\n".join(ranked) + "\n")
        return
    print(f"{'sign-off':>9s} {'flow':>7s} {'gap':>6s}  endpoint / startpoint / crossing")
    for line in open(sys.argv[3]):
        endpoint, start, flow, crosses = line.rstrip("\n").split("\t")
        signoff, _ = slacks[endpoint]
        gap = float(flow) - signoff if flow != "unconstrained" else float("nan")
        print(f"{signoff:9.3f} {flow:>7s} {gap:6.3f}  {endpoint} from {start}; {crosses}")


main()
