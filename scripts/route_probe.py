"""Route probe report"""

import collections
import re
import sys

HEADER = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
COMMENT = re.compile(r"^\s*(comment|congestion|cost)\b")


def main(path):
    # Read each violation, and stop on a line that cannot be read
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip():
                continue
            if match := HEADER.match(line):
                current = {"type": match.group(1), "sources": ""}
            elif match := SOURCES.match(line):
                if current is None:
                    sys.exit(f"{path}:{number}: sources before a violation type")
                current["sources"] = match.group(1).strip()
            elif match := BOX.match(line):
                if current is None:
                    sys.exit(f"{path}:{number}: box before a violation type")
                current["box"] = tuple(float(value) for value in match.group(1, 2, 3, 4))
                current["layer"] = match.group(5)
                violations.append(current)
                current = None
            elif COMMENT.match(line):
                continue
            else:
                sys.exit(f"{path}:{number}: unread line: {line.rstrip()}")
    # Count by type and layer, then list the boxes
    counts = collections.Counter((item["type"], item["layer"]) for item in violations)
    print(f"{path}: {len(violations)} violations")
    for (kind, layer), count in sorted(counts.items()):
        print(f"  {count:5d}  {kind} on {layer}")
    for item in violations:
        x0, y0, x1, y1 = item["box"]
        print(f"  {item['type']} on {item['layer']} at ({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f}): {item['sources']}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: route_probe.py REPORT")
    main(sys.argv[1])
