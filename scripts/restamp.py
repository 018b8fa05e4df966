#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# restamp.py    Give committed files the dates of their content
# ------------------------------------------------------------------------------

# Usage: restamp.py TABLE [--root DIR]

import argparse
import hashlib
import os
import subprocess
import sys
import time


def committed_files(root):
    result = subprocess.run(["git", "-C", root, "ls-files", "-z"],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    if result.returncode != 0:
        raise SystemExit(f"restamp: git cannot list the files of {root}: {result.stderr.decode().strip()}")
    return [name for name in result.stdout.decode().split("\0") if name]


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path):
    table = {}
    if not os.path.exists(path):
        return table
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"restamp: {path}:{number}: expected 3 fields, found {len(fields)}")
            name, digest, mtime_ns = fields
            table[name] = (digest, int(mtime_ns))
    return table


def write_table(path, table):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    temporary = path + ".new"
    with open(temporary, "w") as handle:
        for name in sorted(table):
            digest, mtime_ns = table[name]
            handle.write(f"{name}\t{digest}\t{mtime_ns}\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    # A file whose content is in the table gets back the date when that content was
    # first seen. A fresh checkout would otherwise make a kept build rerun synthesis.
    # New content is dated now, not at its checkout, because a build beside an older
    # checkout can hold results made after that date from other content.
    table = read_table(args.table)
    now_ns = time.time_ns()
    restored = entered = 0
    for name in committed_files(args.root):
        path = os.path.join(args.root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        digest = content_hash(path)
        known = table.get(name)
        if known and known[0] == digest:
            stat = os.stat(path)
            if stat.st_mtime_ns != known[1]:
                os.utime(path, ns=(stat.st_atime_ns, known[1]))
                restored += 1
        else:
            stat = os.stat(path)
            stamp = max(now_ns, stat.st_mtime_ns)
            os.utime(path, ns=(stat.st_atime_ns, stamp))
            table[name] = (digest, stamp)
            entered += 1
    write_table(args.table, table)
    print(f"restamp: {restored} dates restored, {entered} new contents entered", file=sys.stderr)


if __name__ == "__main__":
    main()
