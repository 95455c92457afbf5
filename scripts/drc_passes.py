"""Router markers by pass, kind and layer, from a detailed-route log and its per-pass reports.

usage: drc_passes.py ROUTE_LOG REPORT_PREFIX

The router writes REPORT_PREFIX-N.rpt after pass N, from the second pass on (-drc_report_iter_step 1). A report whose count
differs from the log's count for that pass is from an earlier run and is not read.
"""
import collections
import os
import re
import sys


def passes(log):
    rows = []
    current = None
    with open(log) as handle:
        for line in handle:
            start = re.search(r"DRT-0195\] Start (\d+)\w* (.*) iteration", line)
            if start:
                current = {"pass": int(start.group(1)), "kind": start.group(2), "time": None, "count": None}
                rows.append(current)
                continue
            if current is None:
                continue
            count = re.search(r"Number of violations = (\d+)", line)
            if count:
                current["count"] = int(count.group(1))
            elapsed = re.search(r"DRT-0267\] cpu time = [\d:]+, elapsed time = (\d+):(\d+):(\d+)", line)
            if elapsed and current["time"] is None:
                hours, minutes, seconds = (int(value) for value in elapsed.groups())
                current["time"] = hours * 3600 + minutes * 60 + seconds
    if not rows:
        sys.exit(f"drc_passes.py: no router pass in {log}")
    return rows


def kinds(report):
    counts = collections.Counter()
    kind = None
    with open(report) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"violation type: (.+)$", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"bbox = .* on Layer (\S+)$", line)
            if match:
                if kind is None:
                    sys.exit(f"drc_passes.py: a box before any violation type in {report}")
                counts[f"{kind} {match.group(1)}"] += 1
                kind = None
            elif line and not line.startswith("srcs:"):
                sys.exit(f"drc_passes.py: unparsed line in {report}: {line}")
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    log, prefix = sys.argv[1:]
    print(f"{'pass':>4} {'kind':<14} {'markers':>8} {'seconds':>8}  most markers")
    for row in passes(log):
        report = f"{prefix}-{row['pass']}.rpt"
        top = ""
        if row["count"] and report and os.path.exists(report):
            counts = kinds(report)
            if sum(counts.values()) == row["count"]:
                top = ", ".join(f"{name} {number}" for name, number in counts.most_common(4))
            else:
                top = "(report from another run)"
        count = "-" if row["count"] is None else row["count"]
        seconds = "-" if row["time"] is None else row["time"]
        print(f"{row['pass']:>4} {row['kind']:<14} {count:>8} {seconds:>8}  {top}")


if __name__ == "__main__":
    main()
