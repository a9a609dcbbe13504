import re
import sys

# python3 flow/eco_splice.py PLACED_DEF ROUTED_DEF TOUCHED_LIST OUT_DEF
# The touched nets' entries of the placed DEF are replaced by their routed entries from the scratch
# session; every other line is kept as written.
placed_def, routed_def, touched_list, out_def = sys.argv[1:5]


def section_entries(lines, section):
    # name -> (first line, last line) of each entry of a DEF section
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if re.match(rf"^{section}\s+\d+\s*;", stripped):
            inside = True
            continue
        if inside and stripped.startswith(f"END {section}"):
            if start is not None:
                sys.exit(f"ECO SPLICE FAIL an entry of {name} runs into END {section}")
            return entries
        if not inside:
            continue
        if start is None:
            match = re.match(r"^-\s+(\S+)", stripped)
            if not match:
                if stripped:
                    sys.exit(f"ECO SPLICE FAIL cannot read line {number + 1}: {stripped[:80]}")
                continue
            start = number
            name = match.group(1)
        if stripped.endswith(";"):
            if name in entries:
                sys.exit(f"ECO SPLICE FAIL {name} appears twice in {section}")
            entries[name] = (start, number)
            start = None
    if section == "VIAS":
        return entries
    sys.exit(f"ECO SPLICE FAIL no complete {section} section")


with open(placed_def) as handle:
    placed = handle.read().split("\n")
with open(routed_def) as handle:
    routed = handle.read().split("\n")
with open(touched_list) as handle:
    touched = [name for name in handle.read().split() if name]

placed_entries = section_entries(placed, "NETS")
routed_entries = section_entries(routed, "NETS")
replacements = {}
for name in touched:
    # a touched net that was removed with its cells is in neither file
    if name not in placed_entries and name not in routed_entries:
        continue
    if name not in placed_entries or name not in routed_entries:
        sys.exit(f"ECO SPLICE FAIL touched net {name} is missing from one of the DEF files")
    first, last = routed_entries[name]
    entry = routed[first:last + 1]
    if not any("ROUTED" in line for line in entry):
        pins = sum(line.count("(") for line in entry)
        if pins > 1:
            sys.exit(f"ECO SPLICE FAIL touched net {name} has no routing in {routed_def}")
    replacements[placed_entries[name][0]] = (placed_entries[name][1], entry)

# vias that the router defined in the scratch session
placed_vias = section_entries(placed, "VIAS")
routed_vias = section_entries(routed, "VIAS")
new_vias = [routed[first:last + 1] for name, (first, last) in routed_vias.items() if name not in placed_vias]
if new_vias and not placed_vias:
    sys.exit("ECO SPLICE FAIL the routed DEF defines vias and the placed DEF has no VIAS section to add them to")

out = []
number = 0
while number < len(placed):
    if new_vias and re.match(r"^VIAS\s+\d+\s*;", placed[number].strip()):
        out.append(f"VIAS {len(placed_vias) + len(new_vias)} ;")
        number += 1
        continue
    if new_vias and placed[number].strip().startswith("END VIAS"):
        for entry in new_vias:
            out.extend(entry)
    if number in replacements:
        last, entry = replacements[number]
        out.extend(entry)
        number = last + 1
        continue
    out.append(placed[number])
    number += 1
with open(out_def, "w") as handle:
    handle.write("\n".join(out))
print(f"ECO splice: {len(replacements)} of {len(touched)} touched nets replaced by their routed entries, "
      f"{len(new_vias)} vias added")
