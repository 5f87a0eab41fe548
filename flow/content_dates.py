#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def source_files(root):
    try:
        listed = subprocess.run(
            ["git", "-C", root, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
            check=True, capture_output=True).stdout
        names = [name for name in listed.decode().split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        names = []
        for folder, subfolders, files in os.walk(root):
            subfolders[:] = [name for name in subfolders if name not in (".git", "build")]
            names += [os.path.relpath(os.path.join(folder, name), root) for name in files]
    return sorted(name for name in names if os.path.isfile(os.path.join(root, name))
                  and not os.path.islink(os.path.join(root, name)))


def digest(path):
    hash_ = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash_.update(block)
    return hash_.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--record", required=True, help="JSON file of hashes and dates")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    record = {}
    if os.path.exists(args.record):
        with open(args.record) as handle:
            record = json.load(handle)

    restored = changed = 0
    for name in source_files(args.root):
        path = os.path.join(args.root, name)
        content = digest(path)
        date = os.stat(path).st_mtime_ns
        seen = record.get(name)
        if seen and seen[0] == content:
            if seen[1] != date:
                os.utime(path, ns=(seen[1], seen[1]))
                restored += 1
        else:
            # A build folder shared by several checkouts may hold stages made
            # from other content, so a changed or unknown file is dated now.
            if seen and args.verbose:
                print(f"content-dates: {name} changed", file=sys.stderr)
            now = time.time_ns()
            os.utime(path, ns=(now, now))
            record[name] = [content, now]
            changed += 1

    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    temporary = f"{args.record}.{os.getpid()}.tmp"
    with open(temporary, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(temporary, args.record)
    print(f"content-dates: {restored} restored, {changed} new or changed")


if __name__ == "__main__":
    main()
