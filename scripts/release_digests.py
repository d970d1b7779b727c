#!/usr/bin/env python3
# ============================================================================
# scripts/release_digests.py
# Rebuilt release files against their recorded digests
# ============================================================================

import argparse
import hashlib
import os
import re
import struct
import sys

RECORD = "signoff/release_digests.txt"
SHORTEST = 16
DIGEST = re.compile(r"[0-9a-f]{%d,64}" % SHORTEST)

# GDSII record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED_LENGTH = 28


class DigestError(Exception):
    pass


# ============================================================================
# Digests
# ============================================================================

# The GDS writer puts the write time into BGNLIB and BGNSTR, so those dates
# are zeroed before the stream is digested. Each record's length is
# followed through to ENDLIB, and a stream that breaks that framing fails.
def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise DigestError(f"malformed GDS, stream ends at byte {offset} before ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise DigestError(f"malformed GDS, record of length {length} at byte {offset}")
        if offset + length > len(data):
            raise DigestError(f"malformed GDS, record at byte {offset} runs past the end")
        if offset == 0 and kind != HEADER:
            raise DigestError("malformed GDS, no HEADER record at the start")
        if kind in (BGNLIB, BGNSTR):
            if length != DATED_LENGTH:
                raise DigestError(f"malformed GDS, dated record of length {length} at byte {offset}")
            data[offset + 4:offset + DATED_LENGTH] = bytes(DATED_LENGTH - 4)
        offset += length
        if kind == ENDLIB:
            break
    if any(data[offset:]):
        raise DigestError(f"malformed GDS, data after ENDLIB at byte {offset}")
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Record file
# ============================================================================

# Lines of release, role, path under the build folder and digest; text
# after # is a comment
def read_record(path):
    entries = {}
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return entries, [f"cannot read {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"line {number} of {path}"
        if len(fields) != 4:
            problems.append(f"{where}: {len(fields)} fields, expected release, role, path and digest")
            continue
        release, role, relative, digest = fields
        if not DIGEST.fullmatch(digest):
            problems.append(f"{where}: digest '{digest}' is not {SHORTEST} to 64 lowercase hex digits")
            continue
        if os.path.isabs(relative) or ".." in relative.split("/"):
            problems.append(f"{where}: path {relative} is not under the build folder")
            continue
        if (release, role) in entries:
            problems.append(f"{where}: second entry for {release} {role}")
            continue
        entries[(release, role)] = (relative, digest)
    return entries, problems


# ROLE=PATH arguments, with each path made relative to the build folder
def named_files(arguments, build):
    files = {}
    root = os.path.abspath(build)
    for argument in arguments:
        role, separator, path = argument.partition("=")
        if not separator or not role or not path:
            raise DigestError(f"'{argument}' is not ROLE=PATH")
        relative = os.path.relpath(os.path.abspath(path), root)
        if relative.startswith(".."):
            raise DigestError(f"{path} is not under the build folder {build}")
        files[role] = relative
    return files


# ============================================================================
# Commands
# ============================================================================

def compare(options):
    label = f"release digests {options.release}"
    entries, problems = read_record(options.record)
    for problem in problems:
        print(f"FAIL {label}: {problem}")
    if problems:
        return 1

    recorded = {role: entry for (release, role), entry in entries.items() if release == options.release}
    if not recorded and options.or_record:
        print(f"NOT COMPARED {label}: {options.record} holds no entry for release {options.release}")
        options.output = options.or_record
        status = record(options)
        if status == 0:
            print(f"To keep this record, copy {options.or_record} over {options.record} and commit it. "
                  f"Later builds of release {options.release} are then compared with it.")
        return status
    if not recorded:
        print(f"FAIL {label}: {options.record} holds no entry for release {options.release}")
        return 1

    failed = 0
    same = 0
    for role, relative in named_files(options.files, options.build).items():
        if role not in recorded:
            print(f"FAIL {label} {role}: no entry in {options.record} for {relative}")
            failed += 1
        elif recorded[role][0] != relative:
            print(f"FAIL {label} {role}: recorded at {recorded[role][0]}, built at {relative}")
            failed += 1

    for role, (relative, digest) in sorted(recorded.items()):
        path = os.path.join(options.build, relative)
        if not os.path.isfile(path):
            print(f"FAIL {label} {role}: no file {path}")
            failed += 1
            continue
        try:
            found = file_digest(path)[:len(digest)]
        except DigestError as error:
            print(f"FAIL {label} {role}: {path}: {error}")
            failed += 1
            continue
        if found != digest:
            print(f"FAIL {label} {role}: recorded {digest}, found {found} in {path}")
            failed += 1
        else:
            print(f"same {role:<15} {digest}  {relative}")
            same += 1

    if failed:
        print(f"FAIL {label}: {failed} failed, {same} of {len(recorded)} recorded files the same")
        return 1
    print(f"PASS {label}: {len(recorded)} files as recorded")
    return 0


def record(options):
    label = f"release digests {options.release}"
    files = named_files(options.files, options.build)
    if not files:
        raise DigestError("no files to record")
    lines = []
    for role, relative in files.items():
        path = os.path.join(options.build, relative)
        if not os.path.isfile(path):
            raise DigestError(f"no file {path} for {role}")
        lines.append("  ".join([options.release.ljust(6), role.ljust(14), relative.ljust(76), file_digest(path)]))

    # Every other line of the record is kept as it stands
    kept = []
    if os.path.isfile(options.record):
        for line in open(options.record).read().splitlines():
            fields = line.split("#", 1)[0].split()
            if not fields or fields[0] != options.release:
                kept.append(line)
    while kept and not kept[-1].strip():
        kept.pop()
    text = "\n".join(kept + ["", f"# Release {options.release}"] + lines) + "\n"

    output = options.output or options.record
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    for line in lines:
        print(f"recorded {line}")
    print(f"RECORDED {label}: {len(lines)} files into {output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare or record the digests of a release's layout files.")
    parser.add_argument("--record", default=RECORD, help="record file")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"), help="build folder")
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("compare", help="compare a release's files with the record")
    compare_parser.add_argument("release")
    compare_parser.add_argument("files", nargs="*", metavar="ROLE=PATH",
                                help="files the build names, each of which must be recorded at that path")
    compare_parser.add_argument("--or-record", metavar="FILE",
                                help="when the release has no entry, record it into FILE instead")

    record_parser = commands.add_parser("record", help="record a release's full digests")
    record_parser.add_argument("release")
    record_parser.add_argument("files", nargs="+", metavar="ROLE=PATH")
    record_parser.add_argument("--output", metavar="FILE", help="file to write in place of the record")

    options = parser.parse_args()
    try:
        if options.command == "compare":
            return compare(options)
        return record(options)
    except DigestError as error:
        print(f"FAIL release digests {options.release}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
