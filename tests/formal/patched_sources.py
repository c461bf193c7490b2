#!/usr/bin/env python3
"""Copy some sources into a folder and apply a late change's patch to them alone."""
import os
import re
import shutil
import subprocess
import sys


def main(arguments):
    if len(arguments) < 3:
        sys.exit("usage: patched_sources.py PATCH OUT FILE...")
    patch_path, out, files = arguments[0], arguments[1], arguments[2:]
    with open(patch_path) as patch_file:
        sections = re.split(r"(?m)^(?=diff -ruN )", patch_file.read())

    wanted = []
    for name in files:
        found = [section for section in sections if section.startswith(f"diff -ruN a/{name} b/{name}\n")]
        if len(found) != 1:
            sys.exit(f"patched_sources: {len(found)} sections for {name} in {patch_path}")
        wanted.append(found[0])
        os.makedirs(os.path.join(out, os.path.dirname(name)), exist_ok=True)
        shutil.copyfile(name, os.path.join(out, name))

    result = subprocess.run(["patch", "-d", out, "-p1", "-s", "--no-backup-if-mismatch"],
                            input="".join(wanted), text=True)
    if result.returncode != 0:
        sys.exit(f"patched_sources: patch failed with status {result.returncode}")


if __name__ == "__main__":
    main(sys.argv[1:])
