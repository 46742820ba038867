#!/usr/bin/env python3
"""Give make content-based dates for the repository's tracked files.

make compares dates, and a checkout laid anew gives every file the time of
the checkout, so every stage of a kept build folder would run again. This
script keeps a list in the build folder with each tracked file's content
hash and the date that file had when that content was first seen. A file
whose content matches its entry gets that date back; a new or changed file
keeps its own date and is entered with it. make then reruns exactly the
stages whose inputs' content changed, and a build folder that is kept
across checkouts goes on where it stopped.

Usage: restamp.py LIST [REPOSITORY]

Prints one line: how many dates were put back and how many files are new
or changed. Untracked files are left alone. Outside a git work tree it
prints why and changes nothing, so make falls back to plain dates.
"""

import os
import subprocess
import sys


def git(repository, *args, data=None):
    return subprocess.run(["git", "-C", repository, *args], input=data,
                          capture_output=True, check=True).stdout


def tracked_hashes(repository):
    """Content hash of every tracked file as it stands in the work tree."""
    hashes = {}
    for record in git(repository, "ls-files", "-s", "-z").split(b"\0"):
        if not record:
            continue
        info, path = record.split(b"\t", 1)
        mode, blob, _stage = info.split(b" ")
        if mode == b"160000":          # a submodule has no file of its own
            continue
        hashes[path.decode()] = blob.decode()
    # Files that differ from the index are hashed as they are now
    changed = [p.decode() for p in git(repository, "diff", "--name-only", "-z").split(b"\0") if p]
    changed = [p for p in changed if os.path.isfile(os.path.join(repository, p))]
    if changed:
        blobs = git(repository, "hash-object", "--stdin-paths",
                    data="\n".join(changed).encode()).decode().split()
        hashes.update(zip(changed, blobs))
    return {p: h for p, h in hashes.items()
            if os.path.isfile(os.path.join(repository, p))}


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    listing = sys.argv[1]
    repository = sys.argv[2] if len(sys.argv) == 3 else "."
    try:
        hashes = tracked_hashes(repository)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"restamp: no git work tree here ({error}); make uses plain dates")
        return

    known = {}
    if os.path.exists(listing):
        try:
            with open(listing) as handle:
                for line in handle:
                    path, blob, stamp = line.rstrip("\n").split("\t")
                    known[path] = (blob, int(stamp))
        except ValueError:
            # A damaged list dates nothing back: make then goes by plain dates
            print(f"restamp: {listing} cannot be read, so no date is put back")
            known = {}

    restored = changed = 0
    entries = {}
    for path, blob in hashes.items():
        full = os.path.join(repository, path)
        if path in known and known[path][0] == blob:
            stamp = known[path][1]
            if os.stat(full).st_mtime_ns != stamp:
                os.utime(full, ns=(stamp, stamp))
                restored += 1
        else:
            stamp = os.stat(full).st_mtime_ns
            changed += 1
        entries[path] = (blob, stamp)

    os.makedirs(os.path.dirname(os.path.abspath(listing)), exist_ok=True)
    # A file of this process's own, so that two makes started together
    # cannot write into one list
    scratch = f"{listing}.{os.getpid()}.new"
    with open(scratch, "w") as handle:
        for path in sorted(entries):
            blob, stamp = entries[path]
            handle.write(f"{path}\t{blob}\t{stamp}\n")
    os.replace(scratch, listing)
    print(f"restamp: {restored} dates put back, {changed} files new or changed")


if __name__ == "__main__":
    main()
