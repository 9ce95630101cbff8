import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)

files = design.get("files") or []
if not files:
    sys.exit("design.json lists no RTL files")
print(" ".join(files))
