#!/usr/bin/env python3
"""Copy some sources into a folder and apply the late changes' patches, in turn, to them alone."""
import os
import re
import shutil
import subprocess
import sys


def main(arguments):
    if len(arguments) < 3:
        sys.exit("usage: patched_sources.py PATCH[,PATCH...] OUT FILE...")
    patch_paths, out, files = arguments[0].split(","), arguments[1], arguments[2:]

    for name in files:
        os.makedirs(os.path.join(out, os.path.dirname(name)), exist_ok=True)
        shutil.copyfile(name, os.path.join(out, name))

    # A file that a later patch changes gets the earlier patches' sections first. Every file must be in one.
    applied = {name: 0 for name in files}
    for patch_path in patch_paths:
        with open(patch_path) as patch_file:
            sections = re.split(r"(?m)^(?=diff -ruN )", patch_file.read())
        wanted = []
        for name in files:
            found = [section for section in sections if section.startswith(f"diff -ruN a/{name} b/{name}\n")]
            if len(found) > 1:
                sys.exit(f"patched_sources: {len(found)} sections for {name} in {patch_path}")
            wanted += found
            applied[name] += len(found)
        if not wanted:
            continue
        result = subprocess.run(["patch", "-d", out, "-p1", "-s", "--no-backup-if-mismatch"],
                                input="".join(wanted), text=True)
        if result.returncode != 0:
            sys.exit(f"patched_sources: {patch_path} failed with status {result.returncode}")

    missing = [name for name, count in applied.items() if count == 0]
    if missing:
        sys.exit(f"patched_sources: no section for {' '.join(missing)} in {arguments[0]}")


if __name__ == "__main__":
    main(sys.argv[1:])
