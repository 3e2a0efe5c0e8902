#!/usr/bin/env python3
"""Compares files of a rebuilt release with the SHA-256 checksums listed in its run record."""

import argparse
import hashlib
import os
import re
import sys

LISTED = re.compile(r"^\s+([0-9a-f]{64})\s+(?:\./)?(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="run record with indented 'checksum path' lines")
    parser.add_argument("--root", required=True, help="folder that the listed paths are relative to")
    parser.add_argument("--prefix", default="", help="only listed paths that start with this")
    parser.add_argument("--exclude-suffix", action="append", default=[], help="listed paths not compared, such as .gds")
    args = parser.parse_args()
    try:
        with open(args.record, encoding="utf-8") as handle:
            listed = [match.groups() for match in map(LISTED.match, handle) if match]
    except OSError as error:
        print(f"release_checksums: FAIL: {error}")
        return 2
    listed = [(digest, path) for digest, path in listed
              if path.startswith(args.prefix) and not path.endswith(tuple(args.exclude_suffix))]
    if not listed:
        print(f"release_checksums: FAIL: no checksum in {args.record} for '{args.prefix}'")
        return 2

    failed = 0
    for digest, path in listed:
        full = os.path.join(args.root, path)
        try:
            with open(full, "rb") as handle:
                found = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            print(f"FAIL  {path}: {error}")
            failed += 1
            continue
        status = "PASS" if found == digest else "FAIL"
        failed += status == "FAIL"
        print(f"{status}  {path}  {found[:16]}" + ("" if status == "PASS" else f", recorded {digest[:16]}"))
    skipped = ", ".join(args.exclude_suffix) or "nothing"
    verdict = "PASS" if not failed else "FAIL"
    print(f"release_checksums: {verdict}: {len(listed) - failed} of {len(listed)} files as recorded in {args.record} "
          f"(not compared: {skipped})")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
