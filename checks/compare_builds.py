#!/usr/bin/env python3
# ===========================================================================
# compare_builds.py : build files against an earlier build, byte for byte
# ===========================================================================
import argparse
import fnmatch
import mmap
import os
import re
import struct
import sys

CONFIGURATIONS = ("refit_slice", "bvh_refit", "refit_slice_eco", "bvh_refit_eco")
GRADE_CONFIGURATIONS = ("refit_slice_8533", "bvh_refit_8533")
PATTERNS       = ("1_synth.v", "6_final.v", "*.def", "*.odb", "*.lef", "*.lib", "*.spef", "*.gds")
TEXT_PATTERNS  = ("*.v", "*.def", "*.lef", "*.lib", "*.spef")

# Liberty views of the shift mode, which a build made before they were
# written cannot hold
NEW_VIEWS = re.compile(r"(refit_slice|bvh_refit)_shift_(slow|typical|fast)\.lib")

# GDS records whose last 24 bytes are the modification and access times
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
RECORD_NAMES = {0x0002: "HEADER", BGNLIB: "BGNLIB", 0x0206: "LIBNAME", 0x0305: "UNITS", ENDLIB: "ENDLIB",
                BGNSTR: "BGNSTR", 0x0606: "STRNAME", 0x0700: "ENDSTR", 0x0800: "BOUNDARY", 0x0900: "PATH",
                0x0A00: "SREF", 0x0B00: "AREF", 0x0C00: "TEXT", 0x1003: "XY", 0x1100: "ENDEL", 0x1206: "SNAME"}
CHUNK = 1 << 24


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Bytes
# ---------------------------------------------------------------------------
def first_difference(path, reference):
    """Offset of the first differing byte, or None where both are equal."""
    offset = 0
    with open(path, "rb") as ours, open(reference, "rb") as theirs:
        while True:
            mine = ours.read(CHUNK)
            other = theirs.read(CHUNK)
            if mine != other:
                length = min(len(mine), len(other))
                index = next((i for i in range(length) if mine[i] != other[i]), length)
                return offset + index
            if not mine:
                return None
            offset += len(mine)


def line_of(path, offset):
    lines = 1
    with open(path, "rb") as stream:
        while offset > 0:
            chunk = stream.read(min(offset, CHUNK))
            if not chunk:
                break
            lines += chunk.count(b"\n")
            offset -= len(chunk)
    return lines


# ---------------------------------------------------------------------------
# GDS records with the time stamps masked
# ---------------------------------------------------------------------------
def records(data, path):
    """Yields offset, type and data of every record up to ENDLIB, then the
    bytes that follow it as one record of type None."""
    offset = 0
    size = len(data)
    while offset < size:
        if offset + 4 > size:
            raise Unreadable(f"{path}: record cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > size:
            raise Unreadable(f"{path}: record of length {length} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == ENDLIB:
            yield offset, None, data[offset:]
            return
    raise Unreadable(f"{path}: no ENDLIB record")


def compare_gds(path, reference):
    """Returns the number of records that differ in their time stamps alone,
    and the first record that differs otherwise, or None."""
    with open(path, "rb") as ours, open(reference, "rb") as theirs:
        if os.path.getsize(path) == 0 or os.path.getsize(reference) == 0:
            raise Unreadable("empty GDS")
        with mmap.mmap(ours.fileno(), 0, access=mmap.ACCESS_READ) as mine, \
             mmap.mmap(theirs.fileno(), 0, access=mmap.ACCESS_READ) as other:
            stamped = 0
            index = 0
            pairs = zip(records(mine, path), records(other, reference))
            for (offset, kind, body), (_, other_kind, other_body) in pairs:
                index += 1
                name = RECORD_NAMES.get(kind, "trailing bytes" if kind is None else f"type 0x{kind:04x}")
                if kind != other_kind:
                    return stamped, f"record {index} at byte {offset}: {name} against another record type"
                if body == other_body:
                    continue
                if kind in (BGNLIB, BGNSTR) and len(body) == 24 and len(other_body) == 24:
                    stamped += 1
                    continue
                return stamped, f"record {index} at byte {offset}: {name} differs"
            return stamped, None


# ---------------------------------------------------------------------------
# SPEF with the date line masked
# ---------------------------------------------------------------------------
def header_end(stream, lines):
    """Reads the first lines of a stream and returns them."""
    header = b""
    for _ in range(lines):
        line = stream.readline()
        if not line:
            break
        header += line
    return header


def spef_differs_in_date_only(path, reference):
    """True where two SPEF files differ in their *DATE line alone."""
    with open(path, "rb") as ours, open(reference, "rb") as theirs:
        mine = header_end(ours, 10)
        other = header_end(theirs, 10)
        mask = re.compile(rb"^\*DATE .*$", re.M)
        if not mask.search(mine) or not mask.search(other):
            return False
        if mask.sub(b"*DATE", mine) != mask.sub(b"*DATE", other):
            return False
        while True:
            chunk = ours.read(CHUNK)
            if chunk != theirs.read(CHUNK):
                return False
            if not chunk:
                return True


# ---------------------------------------------------------------------------
# One file
# ---------------------------------------------------------------------------
def compare(name, path, reference, stamps_may_differ):
    """Returns the verdict and a reason."""
    if not os.path.exists(reference):
        if NEW_VIEWS.fullmatch(os.path.basename(name)):
            return "NEW", "new, not compared"
        return "FAIL", "missing in the reference"
    if not os.path.exists(path):
        return "FAIL", "missing in the build"
    for file_name in (path, reference):
        if not os.path.isfile(file_name) or not os.access(file_name, os.R_OK):
            return "FAIL", f"{file_name} cannot be read"

    size = os.path.getsize(path)
    other_size = os.path.getsize(reference)
    difference = first_difference(path, reference)
    if difference is None:
        return "PASS", f"equal, {size} bytes"

    where = f"byte {difference}"
    if any(fnmatch.fnmatch(name, pattern) for pattern in TEXT_PATTERNS):
        where += f" (line {line_of(path, difference)})"
    facts = f"first difference at {where}, {size} bytes against {other_size}"
    if name.endswith(".spef") and spef_differs_in_date_only(path, reference):
        if stamps_may_differ:
            return "PASS", "differs only in the *DATE line"
        return "FAIL", "differs only in the *DATE line, which must match"
    if not name.endswith(".gds"):
        return "FAIL", facts

    stamped, other = compare_gds(path, reference)
    records_stamped = f"{stamped} record{'' if stamped == 1 else 's'}"
    if other:
        return "FAIL", f"{facts}, {other}, after {records_stamped} with other time stamps"
    if stamps_may_differ:
        return "PASS", f"differs only in time stamps ({records_stamped})"
    return "FAIL", f"differs only in time stamps ({records_stamped}), which must match"


# ---------------------------------------------------------------------------
# Files of each configuration
# ---------------------------------------------------------------------------
def listed(folder):
    names = set()
    for entry in os.listdir(folder):
        if os.path.isfile(os.path.join(folder, entry)) and any(fnmatch.fnmatch(entry, p) for p in PATTERNS):
            names.add(entry)
    return names


def main():
    parser = argparse.ArgumentParser(description="Compares the files of each build configuration with a reference build.")
    parser.add_argument("--build", default="build", help="build folder of this commit")
    parser.add_argument("--reference", required=True, help="build folder of an earlier commit")
    parser.add_argument("--configuration", action="append", choices=CONFIGURATIONS + GRADE_CONFIGURATIONS,
                        help="configurations to compare, the four of the base and the next stepping where none "
                             "is given")
    parser.add_argument("--stamps-may-differ", action="store_true",
                        help="pass a GDS whose records differ in the time stamps of BGNLIB and BGNSTR alone, "
                             "and a SPEF file that differs in its *DATE line alone")
    options = parser.parse_args()

    counts = {"PASS": 0, "FAIL": 0, "NEW": 0}
    for configuration in options.configuration or CONFIGURATIONS:
        ours = os.path.join(options.build, configuration)
        theirs = os.path.join(options.reference, configuration)
        missing = [folder for folder in (ours, theirs) if not os.path.isdir(folder)]
        if missing:
            print(f"FAIL {configuration}: {', '.join(missing)} cannot be read")
            counts["FAIL"] += 1
            continue
        names = sorted(listed(ours) | listed(theirs))
        if not names:
            print(f"FAIL {configuration}: no files to compare")
            counts["FAIL"] += 1
            continue
        for name in names:
            try:
                verdict, reason = compare(name, os.path.join(ours, name), os.path.join(theirs, name),
                                          options.stamps_may_differ)
            except (OSError, Unreadable) as error:
                verdict, reason = "FAIL", f"cannot be read: {error}"
            counts[verdict] += 1
            print(f"{verdict:<4} {configuration}/{name}: {reason}", flush=True)

    total = sum(counts.values())
    verdict = "FAIL" if counts["FAIL"] else "PASS"
    print(f"{verdict} compare builds: {total} entries, {counts['PASS']} passed, {counts['FAIL']} failed, "
          f"{counts['NEW']} new and not compared, against {options.reference}")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
