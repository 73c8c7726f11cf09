"""Gives every unchanged flow input the time at which its content was first
seen, so that make redoes a stage only when an input's content changes. A
fresh checkout dates every file anew, which would otherwise rebuild all."""
import hashlib
import json
import os
import sys

record_path = sys.argv[1]
try:
    with open(record_path) as handle:
        record = json.load(handle)
except FileNotFoundError:
    record = {}

for path in sys.argv[2:]:
    if not os.path.isfile(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    seen = record.get(path)
    if seen is not None and seen[0] == digest:
        os.utime(path, ns=(seen[1], seen[1]))
    else:
        record[path] = [digest, os.stat(path).st_mtime_ns]

os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
with open(record_path + ".new", "w") as handle:
    json.dump(record, handle, indent=1, sort_keys=True)
os.replace(record_path + ".new", record_path)
