#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_digest.py  Digests of a DEF and a GDS without dates
# -----------------------------------------------------------------------------

import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the dates of writing, twelve 2-byte fields.
DATED = {0x0102, 0x0502}


def gds_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    if kind != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of a DEF, and of a GDS with its dates zeroed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--expect", help="file of 'def DIGEST' and 'gds DIGEST' lines that the layout must match")
    args = parser.parse_args()
    try:
        found = {"def": hashlib.sha256(open(args.def_file, "rb").read()).hexdigest(), "gds": gds_digest(args.gds)[0]}
    except (OSError, ValueError) as error:
        sys.exit(f"layout_digest: {error}")
    for kind in ("def", "gds"):
        print(f"{kind} {found[kind]}")
    if args.expect:
        expected = {}
        for line in open(args.expect):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[0] not in ("def", "gds"):
                sys.exit(f"layout_digest: line not read in {args.expect}: {line.strip()}")
            expected[words[0]] = words[1]
        if set(expected) != {"def", "gds"}:
            sys.exit(f"layout_digest: {args.expect} does not give both digests")
        faults = [kind for kind in ("def", "gds") if expected[kind] != found[kind]]
        for kind in faults:
            print(f"FAIL {kind} digest {found[kind]}, not {expected[kind]}")
        if faults:
            sys.exit(1)
        print(f"layout_digest: DEF and GDS equal those of {args.expect}")


if __name__ == "__main__":
    main()
