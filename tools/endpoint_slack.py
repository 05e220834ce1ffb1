#!/usr/bin/env python3
# ============================================================================
# endpoint_slack.py : synthesis endpoint slack as a stage slack table
# ============================================================================
"""Usage: endpoint_slack.py SYNTH_DIR OUT.tsv

Reads reports/endpoints.txt and the margin from synth.log of a synthesis
run, and writes each endpoint's setup slack without the margin.
"""

import re
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^Endpoint (\S+), slack (-?[0-9.]+)(, from \S+)?$")
MARGIN = re.compile(r"^synthesis setup margin in endpoint slack: (-?[0-9.]+) ps$", re.M)


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    folder, out = Path(argv[1]), Path(argv[2])
    report, log = folder / "reports" / "endpoints.txt", folder / "synth.log"
    for path in (report, log):
        if not path.is_file():
            print(f"endpoint_slack: {path}: no such file", file=sys.stderr)
            return 1
    margin = MARGIN.search(log.read_text())
    if not margin:
        print(f"endpoint_slack: {log} gives no margin", file=sys.stderr)
        return 1
    margin = float(margin.group(1))

    slack = {}
    for line in report.read_text().splitlines():
        if not line.startswith("Endpoint "):
            continue
        match = ENDPOINT.match(line)
        if not match:
            print(f"endpoint_slack: cannot read '{line}'", file=sys.stderr)
            return 1
        value = float(match.group(2)) + margin
        slack[match.group(1)] = min(value, slack.get(match.group(1), value))
    if not slack:
        print(f"endpoint_slack: {report} lists no endpoint", file=sys.stderr)
        return 1

    with out.open("w") as table:
        table.write("endpoint\tslack_ps\n")
        for name in sorted(slack):
            table.write(f"{name}\t{slack[name]:.4f}\n")
    print(f"endpoint_slack: {len(slack)} endpoints, margin {margin:g} ps added back, to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
