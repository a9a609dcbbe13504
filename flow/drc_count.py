import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# markers of the windowed DRC run by rule, each counted in the one window whose inner box holds its centre;
# a missing, unreadable or empty window report fails
listing, report_dir, summary = sys.argv[1:4]
windows = []
try:
    with open(listing) as lines:
        for line in lines:
            if line.strip():
                name, *box = line.split()
                windows.append((name, [float(value) for value in box]))
except (OSError, ValueError) as error:
    sys.exit(f"DRC FAIL cannot read the window listing {listing}: {error}")
if not windows:
    sys.exit(f"DRC FAIL {listing} lists no windows")


# the deck leaves one rule's name blank and runs a few names into their descriptions
def rule_name(category):
    name = category.findtext("name").strip("'").strip() or (category.findtext("description") or "").strip("'").strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if name and name == name[:half] * 2 else name


def inside(x, y, box):
    left, bottom, right, top = box
    return left <= x < right and bottom <= y < top


markers = Counter()
seam = 0
rules = set()
for name, box in windows:
    report = f"{report_dir}/{name}.lyrdb"
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"DRC FAIL cannot read {report}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        sys.exit(f"DRC FAIL {report} is not a complete report database")
    names = {category.findtext("name").strip("'"): rule_name(category) for category in root.find("categories")}
    rules.update(names.values())
    top_cell = root.findtext("top-cell")
    for item in root.find("items"):
        rule = names.get(item.findtext("category").strip("'")) or item.findtext("category").strip("'").strip() or "(unnamed)"

        # a marker inside a cell is given in that cell's own coordinates and stands for every placement of it
        cell = item.findtext("cell")
        if cell != top_cell:
            sys.exit(f"DRC FAIL {report} has a marker of {rule} in the cell {cell}, not in the window's top cell {top_cell}")

        value = item.find("values/value")
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?", value.text.split(":", 1)[-1])] if value is not None else []
        if len(numbers) < 2:
            sys.exit(f"DRC FAIL {report} has a marker of {rule} without coordinates")
        x = sum(numbers[0::2]) / len(numbers[0::2])
        y = sum(numbers[1::2]) / len(numbers[1::2])
        if inside(x, y, box):
            markers[rule] += 1
        elif any(inside(x, y, other) for _, other in windows):
            seam += 1
        else:
            sys.exit(f"DRC FAIL {report} has a marker of {rule} at {x:.4f} {y:.4f}, in no window's inner box")

with open(summary, "w") as out:
    for rule in sorted(markers):
        out.write(f"{rule} {markers[rule]}\n")
    out.write(f"total {sum(markers.values())} markers in {len(windows)} windows, {len(rules)} rules checked, "
              f"{seam} markers in the overlaps left to the neighbouring windows\n")
print(open(summary).read(), end="")
if not rules:
    sys.exit("DRC FAIL the reports list no rules")
if markers:
    sys.exit(f"DRC FAIL {sum(markers.values())} markers")
print("DRC PASS")
