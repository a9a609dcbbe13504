import re
import sys

# python3 flow/eco_route_free.py CHECK_REPORT ROUTED_NETS FREED_LIST
# The router holds special wire to fewer rules than regular wire (corner and end-of-line spacing), so the
# router's check of the spliced database, with every net regular again, names the held nets that a
# routed net came too close to. They are added to the freed list, and the status is 1 when there were
# any and 2 when the report cannot be read.
report, routed_list, freed_list = sys.argv[1:4]
try:
    text = open(report).read()
    routed = set(open(routed_list).read().split())
except OSError as error:
    print(f"ECO FREE FAIL {error}")
    sys.exit(2)
violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = ", text)
if text.count("violation type:") != len(violations):
    print(f"ECO FREE FAIL cannot read every violation of {report}")
    sys.exit(2)
freed = set()
beside = 0
for kind, sources in violations:
    nets = [source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")]
    if any(net in routed for net in nets):
        beside += 1
        freed.update(net for net in nets if net not in routed and net not in ("VDD", "VSS"))
with open(freed_list, "a") as handle:
    for net in sorted(freed):
        handle.write(net + "\n")
print(f"ECO free: {beside} of {len(violations)} violations touch a routed net; {len(freed)} held nets freed")
sys.exit(1 if beside else 0)
