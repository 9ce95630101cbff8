"""Give flow inputs back the modification time of their first-seen content.

A fresh checkout dates every file at checkout time, which would make every
flow stage look out of date. The flow's make rules compare dates, so each
input whose content is unchanged since the last run gets its old date back.
"""
import hashlib
import json
import os
import sys

FOLDERS = ["rtl", "flow", "constraints", "models", "scripts"]
FILES = ["design.json", "Makefile"]


def inputs():
    for name in FILES:
        if os.path.isfile(name):
            yield name
    for folder in FOLDERS:
        for root, _, names in os.walk(folder):
            for name in sorted(names):
                yield os.path.join(root, name)


def main():
    record_path = sys.argv[1]
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
    restored = 0
    for path in inputs():
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        seen = record.get(path)
        if seen and seen[0] == digest:
            if os.stat(path).st_mtime != seen[1]:
                os.utime(path, (seen[1], seen[1]))
                restored += 1
        else:
            record[path] = [digest, os.stat(path).st_mtime]
    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path + ".tmp", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".tmp", record_path)
    if restored:
        print(f"restore_mtimes: {restored} unchanged inputs given their earlier dates")


main()
