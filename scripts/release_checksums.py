#!/usr/bin/env python3
"""Checksums of a release's databases and views, written from one build and checked against another."""

import argparse
import hashlib
import os
import struct
import sys

# GDS records that carry a modification and an access time
GDS_DATED_RECORDS = (0x01, 0x05)
GDS_END_LIBRARY = 0x04


def gds_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4:
            break
        if record in GDS_DATED_RECORDS:
            digest.update(data[offset:offset + 4])
            digest.update(bytes(length - 4))
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if record == GDS_END_LIBRARY:
            break
    digest.update(data[offset:])
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as spef:
        for line in spef:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Writers stamp the time into GDS structures and into the SPEF header, so these are hashed without it.
def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    return file_digest(path)


def write(args):
    for name in args.files:
        print("%s  %s" % (digest(os.path.join(args.root, name)), name))
    return 0


def check(args):
    expected = {}
    with open(args.list) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                print("%s:%d: unparsed line" % (args.list, number))
                return 1
            expected.setdefault(fields[1], []).append(fields[0])
    if not expected:
        print("%s: no checksums" % args.list)
        return 1

    # A file listed more than once equals the build of record if it equals any of its checksums.
    failed = 0
    for name, checksums in expected.items():
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            status = "missing"
        elif digest(path) not in checksums:
            status = "differs"
        else:
            status = "equal"
        if status != "equal":
            failed += 1
        print("%-8s %s" % (status, name))

    if failed:
        print("%s FAIL: %d of %d files differ or are missing" % (args.label, failed, len(expected)))
        return 1
    print("%s PASS: %d of %d files equal" % (args.label, len(expected), len(expected)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    write_parser = commands.add_parser("write", help="print the checksum of every file under the root")
    write_parser.add_argument("--root", required=True)
    write_parser.add_argument("files", nargs="+")

    check_parser = commands.add_parser("check", help="compare the files under the root with a checksum list")
    check_parser.add_argument("--root", required=True)
    check_parser.add_argument("--list", required=True)
    check_parser.add_argument("--label", default="RELEASE CHECK")

    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
