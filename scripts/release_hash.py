#!/usr/bin/env python3
"""SHA-256 sums of a release's final files, written or checked."""
import argparse
import hashlib
import os
import struct
import sys

# GDS records whose dates change with every stream-out
DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: truncated record at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        if record in DATED_RECORDS:
            digest.update(data[offset:offset + 4])
            digest.update(bytes(length - 4))
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if record == 0x0400:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--commit", default="")
    parser.add_argument("sums")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for path in args.files:
        if not os.path.isfile(path):
            raise SystemExit(f"missing file: {path}")
    found = {os.path.basename(path): file_digest(path) for path in args.files}

    if args.write:
        with open(args.sums, "w") as stream:
            stream.write(f"# written by scripts/release_hash.py --write from a build of {args.commit}\n")
            stream.write("# GDS sums are taken with the library and cell dates cleared\n")
            for name, value in found.items():
                stream.write(f"{value}  {name}\n")
        return 0

    expected = {}
    with open(args.sums) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SystemExit(f"{args.sums}: unreadable line: {line.rstrip()}")
            expected[fields[1]] = fields[0]

    status = 0
    for name, value in found.items():
        if name not in expected:
            print(f"FAIL {name}: no committed sum")
            status = 1
        elif expected[name] != value:
            print(f"FAIL {name}: {value} against {expected[name]}")
            status = 1
        else:
            print(f"ok   {name} {value}")
    for name in expected:
        if name not in found:
            print(f"FAIL {name}: committed but not checked")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
