#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_digest.py  Content digests of layouts, netlists and DEF files
# ------------------------------------------------------------------------------
"""Prints or checks one SHA-256 digest per file. A GDS file is read record by
record and its library and structure dates are hashed as zeros, since the
stream writer stamps the time of the run into them. Every other file is
hashed as it is."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records that carry modification and access dates
DATED_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: truncated record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: truncated record")
            if kind in DATED_RECORDS:
                body = bytes(len(body))
            digest.update(header)
            digest.update(body)
            # ENDLIB ends the stream; anything after it is padding
            if kind == 0x0400:
                break
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=Path, help="files to digest")
    parser.add_argument("--check", type=Path, help="digest list to compare the files with")
    args = parser.parse_args()

    if args.check is None:
        for path in args.files:
            print(f"{file_digest(path)}  {path}")
        return 0

    expected = {}
    for number, line in enumerate(args.check.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"{args.check}:{number}: cannot read '{line}'")
        expected[fields[1]] = fields[0]
    if not expected:
        sys.exit(f"{args.check}: no digests")

    failures = 0
    for name, digest in expected.items():
        path = Path(name)
        if not path.is_file():
            print(f"MISSING  {name}")
            failures += 1
            continue
        actual = file_digest(path)
        if actual == digest:
            print(f"same     {name}")
        else:
            print(f"DIFFERS  {name}")
            failures += 1
    if failures:
        print(f"layout_digest: {failures} of {len(expected)} files differ from {args.check}")
        return 1
    print(f"layout_digest: all {len(expected)} files equal {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
