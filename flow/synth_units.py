import collections
import re
import sys

# Module names carry the instance path that the frontend gave each copy
# (module$gju.g_lane[0].u_lane.u_merge); the unit is the path up to the first
# instance below the top.
path = sys.argv[1]
text = open(path).read()

units = collections.Counter()
areas = collections.Counter()
module_cells = collections.Counter()
module_areas = collections.Counter()
module_copies = collections.Counter()
flops = collections.Counter()
for block in re.split(r"^=== ", text, flags=re.M)[1:]:
    header, _, body = block.partition("\n")
    module = header.strip().rstrip("=").strip()
    if module == "design hierarchy":
        continue
    count = re.search(r"^\s+(\d+)\s+(\S+)\s+cells$", body, re.M)
    if not count:
        continue
    macro_area = sum(float(area) for area in re.findall(r"^\s+\d+\s+(\S+)\s+fake\w+$", body, re.M))
    instance = module.partition("$")[2]
    if not instance:
        unit = "top level"
    else:
        parts = instance.split(".")[1:]
        unit_parts = []
        for part in parts:
            unit_parts.append(part)
            if part.startswith("u_"):
                break
        unit = ".".join(unit_parts)
        unit = re.sub(r"\[\d+\]", "[*]", unit)
    units[unit] += int(count.group(1))
    areas[unit] += float(count.group(2)) - macro_area
    kind = module.partition("$")[0]
    module_cells[kind] += int(count.group(1))
    module_areas[kind] += float(count.group(2)) - macro_area
    module_copies[kind] += 1
    for line in body.splitlines():
        match = re.match(r"^\s+(\d+)\s+\S+\s+(S?DFF\w+|SDF\w+)$", line)
        if match:
            flops[unit] += int(match.group(1))

total = sum(units.values())
print(f"{'unit':36} {'cells':>8} {'flops':>8} {'area_um2':>10} {'share':>7}")
for unit, cells in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{unit:36} {cells:8d} {flops[unit]:8d} {areas[unit]:10.1f} {100.0 * cells / total:6.1f}%")
print(f"{'total':36} {total:8d} {sum(flops.values()):8d} {sum(areas.values()):10.1f}")

print()
print(f"{'module':36} {'copies':>8} {'cells':>8} {'area_um2':>10}")
for kind, cells in sorted(module_cells.items(), key=lambda item: -item[1]):
    print(f"{kind:36} {module_copies[kind]:8d} {cells:8d} {module_areas[kind]:10.1f}")
