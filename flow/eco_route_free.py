import re
import sys

# python3 flow/eco_route_free.py CHECK_REPORT ROUTED_NETS MARKERS NEXT_ROUTE NEXT_FREED
# The router holds special wire to its spacing but not to the corner and end-of-line rules, so the
# router's check of the spliced database, with every net regular again, finds routed wire too close to
# held wire. Every net of such a violation is routed in the next round as a regular net with its wire
# kept (NEXT_ROUTE), so that the router sees the rule between them and mends the wire there, and nowhere
# else. A violation found again at the same place (MARKERS holds the last round's) was not mended so:
# its nets are freed with their wire removed (NEXT_FREED). Violations among held nets alone, and those of
# one net with itself, are the source's own (the router's fresh check of release 1.0 counts 478 such,
# none found by the sign-off) and are left.
# Status: 0 when no violation involves a routed net and another net, 1 when another round is needed,
# 2 when a file cannot be read.
report, routed_list, markers_file, next_route, next_freed = sys.argv[1:6]

try:
    text = open(report).read()
    routed = set(open(routed_list).read().split())
    try:
        earlier = set(line.strip() for line in open(markers_file) if line.strip())
    except FileNotFoundError:
        earlier = set()
except OSError as error:
    print(f"ECO FREE FAIL {error}")
    sys.exit(2)
violations = re.findall(
    r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
    text)
if text.count("violation type:") != len(violations):
    print(f"ECO FREE FAIL cannot read every violation of {report}")
    sys.exit(2)

route = set()
freed = set()
markers = []
beside = 0
own = 0
again = 0
for kind, sources, x1, y1, x2, y2, layer in violations:
    nets = sorted({source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")})
    if not any(net in routed for net in nets):
        continue
    if len(nets) < 2 and len(sources.split()) < 2:
        own += 1
        continue
    beside += 1
    named = [net for net in nets if net not in ("VDD", "VSS")]
    marker = f"{kind.replace(' ', '_')} {layer} {x1} {y1} {x2} {y2} {','.join(nets)}"
    markers.append(marker)
    if marker in earlier:
        again += 1
        freed.update(named)
    else:
        route.update(named)
route -= freed
with open(markers_file, "w") as handle:
    for marker in markers:
        handle.write(marker + "\n")
with open(next_route, "w") as handle:
    for net in sorted(route):
        handle.write(net + "\n")
with open(next_freed, "w") as handle:
    for net in sorted(freed):
        handle.write(net + "\n")
print(f"ECO free: {beside} of {len(violations)} violations between a routed net and another "
      f"({own} of a routed net with itself left, {again} found again); {len(route)} nets routed again "
      f"with their wire kept, {len(freed)} with their wire removed")
sys.exit(1 if beside else 0)
