#!/usr/bin/env python3
# Manifest of the hand-off views

import argparse
import hashlib
import os
import sys

HEADER = ["path", "bytes", "sha256"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(args):
    rows = []
    for name in args.files:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            print(f"manifest: {path} is missing")
            return 1
        rows.append((name, os.path.getsize(path), digest(path)))
        print(f"manifest: {name} {rows[-1][1]} bytes")
    partial = args.out + ".part"
    with open(partial, "w") as out:
        out.write("# Colugo-RSU hand-off views\n")
        out.write(f"# commit\t{args.commit}\n")
        out.write(f"# run\t{args.run}\n")
        out.write("\t".join(HEADER) + "\n")
        for name, size, sha in rows:
            out.write(f"{name}\t{size}\t{sha}\n")
    os.replace(partial, args.out)
    print(f"manifest: {args.out}, {len(rows)} files, {sum(row[1] for row in rows)} bytes, "
          f"commit {args.commit}, run {args.run}")
    return 0


# Read the listed rows; a line that does not parse is a problem in itself
def read(path):
    meta, rows, problems = {}, [], []
    with open(path) as manifest:
        lines = manifest.read().splitlines()
    header_seen = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("# "):
            if len(fields) == 2:
                meta[fields[0][2:]] = fields[1]
            continue
        if not header_seen:
            header_seen = fields == HEADER
            if not header_seen:
                problems.append(f"line {number}: expected the header {' '.join(HEADER)}")
            continue
        if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != 64:
            problems.append(f"line {number}: does not parse")
            continue
        rows.append((fields[0], int(fields[1]), fields[2]))
    for key in ("commit", "run"):
        if not meta.get(key):
            problems.append(f"no {key} line")
    if not rows:
        problems.append("lists no file")
    return meta, rows, problems


def check(args):
    root = os.path.dirname(os.path.abspath(args.manifest))
    try:
        meta, rows, problems = read(args.manifest)
    except OSError as error:
        print(f"manifest: {args.manifest}: {error.strerror}, FAIL")
        return 1
    listed = set()
    for name, size, sha in rows:
        listed.add(name)
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif os.path.getsize(path) != size:
            problems.append(f"{name} has {os.path.getsize(path)} bytes, listed {size}")
        elif digest(path) != sha:
            problems.append(f"{name} has another checksum")
    for folder, _, names in os.walk(root):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), root)
            if relative not in listed and relative != os.path.basename(args.manifest):
                problems.append(f"{relative} is not listed")
    for problem in problems:
        print(f"manifest: {problem}")
    verdict = "FAIL" if problems else "all match"
    print(f"manifest: {args.manifest}, {len(rows)} files, commit {meta.get('commit')}, run {meta.get('run')}: {verdict}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--root", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--run", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("files", nargs="+")
    checker = commands.add_parser("check")
    checker.add_argument("manifest")
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
