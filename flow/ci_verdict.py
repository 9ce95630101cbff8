import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
modes = sys.argv[2:]
faults = []


def read(name):
    path = folder / name
    if not path.is_file():
        faults.append(f"missing report {path}")
        return None
    return path.read_text()


def listed_after(text, heading):
    """Names listed under a check_setup warning, one per indented line."""
    names = []
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if heading in line:
            for item in lines[number + 1:]:
                if not item.startswith("  "):
                    break
                names.append(item.strip())
    return names


for mode in modes:
    log = read(f"{mode}.log")
    if log is not None and f"ci reports for {mode} written" not in log:
        faults.append(f"{mode}: the report session did not finish")

    sdc_log = read(f"sdc_{mode}.log")
    if sdc_log is not None:
        for line in sdc_log.splitlines():
            if "WARNING" in line or "ERROR" in line:
                faults.append(f"{mode}: reading the SDC: {line.strip()}")

    check = read(f"check_setup_{mode}.rpt")
    unloaded = read(f"unloaded_inputs_{mode}.rpt")
    if check is not None and unloaded is not None:
        free = set(unloaded.split())
        for line in check.splitlines():
            if line.startswith("Warning") and "missing set_input_delay" not in line:
                faults.append(f"{mode}: check_setup: {line.strip()}")
        for name in listed_after(check, "missing set_input_delay"):
            if name not in free:
                faults.append(f"{mode}: input {name} has no delay")
        for name in listed_after(check, "unconstrained endpoints"):
            faults.append(f"{mode}: unconstrained endpoint {name}")

    macros = read(f"macros_{mode}.rpt")
    if macros is not None:
        for line in macros.splitlines():
            if line.startswith("ILLEGAL"):
                faults.append(f"{mode}: macro {line}")
        count = re.search(r"^macros (\d+)$", macros, re.M)
        if not count or int(count.group(1)) != 18:
            faults.append(f"{mode}: expected 18 macros, report says {count.group(0) if count else 'nothing'}")

    supply = read(f"supply_{mode}.rpt")
    if supply is not None:
        count = re.search(r"^unconnected supply pins (\d+)$", supply, re.M)
        if not count or int(count.group(1)) != 0:
            faults.append(f"{mode}: supply pins off the grid nets: {count.group(0) if count else 'no count'}")
    for net in ("VDD", "VSS"):
        if log is not None and f"All shapes on net {net} are connected" not in log:
            faults.append(f"{mode}: check_power_grid did not find {net} connected")
        grid = folder / f"grid_{net}_{mode}.rpt"
        if grid.is_file() and grid.read_text().strip():
            faults.append(f"{mode}: {grid} lists unconnected grid nodes")

for fault in faults:
    print("FAIL", fault)
if faults:
    print(f"ci-flow: {len(faults)} faults")
    sys.exit(1)
print(f"ci-flow: {', '.join(modes)} clean")
