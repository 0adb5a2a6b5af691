#!/usr/bin/env python3
"""Source tree against a patched copy of it, byte for byte."""

import argparse
import os
import subprocess
import sys

SOURCE_FOLDERS = ["rtl", "model", "tb"]


def tree_files(tree):
    listed = subprocess.run(["git", "-C", tree, "ls-files", "-z", "--"] + SOURCE_FOLDERS,
                            capture_output=True, text=True, check=True).stdout
    return {name for name in listed.split("\0") if name} | {"design.json"}


def copy_files(copy):
    names = {"design.json"}
    for folder in SOURCE_FOLDERS:
        for root, _, files in os.walk(os.path.join(copy, folder)):
            for name in files:
                names.add(os.path.relpath(os.path.join(root, name), copy))
    return names


def read(path):
    with open(path, "rb") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", default=".", help="checkout whose tracked source is compared")
    parser.add_argument("--copy", required=True, help="patched copy of the source")
    parser.add_argument("--copy-prefix", required=True,
                        help="prefix of the paths in the copy's design.json (build/eco1/tree/)")
    args = parser.parse_args()

    for folder in (args.tree, args.copy):
        if not os.path.isdir(folder):
            print(f"FAIL source: no folder {folder}")
            return 1
    try:
        ours = tree_files(args.tree)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL source: cannot list the tracked files of {args.tree}: {error}")
        return 1
    theirs = copy_files(args.copy)

    failures = []
    for name in sorted(theirs - ours):
        failures.append(f"{name} is missing from the tree")
    for name in sorted(ours - theirs):
        failures.append(f"{name} is missing from the copy")

    # The copy's design.json names its files under the copy, so the prefix goes before comparing
    prefix = ('"' + args.copy_prefix).encode()
    for name in sorted(ours & theirs):
        try:
            mine = read(os.path.join(args.tree, name))
            other = read(os.path.join(args.copy, name))
        except OSError as error:
            failures.append(f"{name} cannot be read: {error}")
            continue
        if name == "design.json":
            if prefix not in other:
                failures.append(f"design.json of the copy names no file under {args.copy_prefix}")
            other = other.replace(prefix, b'"')
        if mine != other:
            failures.append(f"{name} differs")

    if failures:
        for failure in failures:
            print(f"FAIL source: {failure}")
        return 1
    if len(ours) < 2:
        print(f"FAIL source: only {len(ours)} file to compare in {args.tree}")
        return 1
    print(f"PASS source: {len(ours)} files of {args.tree} equal to {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
