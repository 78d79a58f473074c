#!/usr/bin/env python3
# Juazeiro-PSD hand-off manifest

import argparse
import hashlib
import os
import sys

NAME = "manifest.txt"


def fail(message):
    print(f"HANDOFF FAIL: {message}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def files(directory):
    found = []
    for root, _, names in os.walk(directory):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), directory)
            if path != NAME:
                found.append(path)
    return sorted(found)


parser = argparse.ArgumentParser()
parser.add_argument("directory")
parser.add_argument("--verify", action="store_true", help="check the folder against its manifest")
args = parser.parse_args()
manifest = os.path.join(args.directory, NAME)

# write a line for every file, then read the manifest back
if not args.verify:
    with open(manifest, "w") as file:
        file.write("# bytes, sha256 and path of every file of this folder but the manifest\n")
        for path in files(args.directory):
            full = os.path.join(args.directory, path)
            if os.path.getsize(full) == 0:
                fail(f"{path} is empty")
            file.write(f"{os.path.getsize(full):>12} {sha256(full)} {path}\n")
    print(f"Handoff: wrote {manifest}", flush=True)

# compare every listed file with the folder
if not os.path.isfile(manifest):
    fail(f"no {manifest}")
listed = {}
with open(manifest) as file:
    for number, line in enumerate(file, 1):
        if line.startswith("#"):
            continue
        fields = line.split(maxsplit=2)
        if len(fields) != 3 or not fields[0].isdigit() or len(fields[1]) != 64:
            fail(f"{NAME} line {number} is not 'bytes sha256 path': {line.strip()}")
        listed[fields[2].rstrip("\n")] = (int(fields[0]), fields[1])
present = files(args.directory)
if sorted(listed) != present:
    extra = sorted(set(present) - set(listed))
    gone = sorted(set(listed) - set(present))
    fail(f"the folder and {NAME} differ: not listed {extra}, not present {gone}")
for path, (size, digest) in listed.items():
    full = os.path.join(args.directory, path)
    if os.path.getsize(full) != size or sha256(full) != digest:
        fail(f"{path} does not match {NAME}")
total = sum(size for size, _ in listed.values())
print(f"Handoff: {len(listed)} files, {total / 1e6:.1f} MB, match {manifest}", flush=True)
