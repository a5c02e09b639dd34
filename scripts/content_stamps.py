#!/usr/bin/env python3
"""Content stamps: make redoes a stage when its inputs' content changes.

make judges a stage by file dates, and a new checkout dates every file anew,
so a build folder kept from an earlier checkout would be rebuilt from
synthesis on. This script keeps, in the build folder, the content hash and
the date of every file that git tracks. `restore` gives each tracked file
whose content is unchanged its recorded date again; a changed file keeps
its new date, so make redoes the stages that read it. `restore` then
records the dates that the files now have.

Usage: content_stamps.py restore [build folder]
"""
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    output = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True).stdout
    return [name for name in output.decode().split("\0") if name]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main(argv):
    if len(argv) < 2 or argv[1] != "restore":
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = argv[2] if len(argv) > 2 else os.path.join(root, "build")
    record_path = os.path.join(build, "content_stamps.json")
    try:
        files = tracked_files(root)
    except (OSError, subprocess.CalledProcessError) as error:
        # outside a git checkout nothing is restored, and make judges by date
        print(f"content stamps: no git file list ({error}); dates left as they are", file=sys.stderr)
        return 0
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as stream:
            record = json.load(stream)
    restored = 0
    stamps = {}
    for name in files:
        path = os.path.join(root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        stat = os.stat(path)
        kept = record.get(name)
        # a file whose date is as recorded is not hashed again
        if kept and kept["size"] == stat.st_size and kept["mtime_ns"] == stat.st_mtime_ns:
            stamps[name] = kept
            continue
        sha = digest(path)
        if kept and kept["sha256"] == sha:
            os.utime(path, ns=(stat.st_atime_ns, kept["mtime_ns"]))
            restored += 1
            stamps[name] = kept
            continue
        stamps[name] = {"sha256": sha, "size": stat.st_size, "mtime_ns": stat.st_mtime_ns}
    os.makedirs(build, exist_ok=True)
    with open(record_path + ".tmp", "w") as stream:
        json.dump(stamps, stream, indent=0, sort_keys=True)
    os.replace(record_path + ".tmp", record_path)
    if restored:
        print(f"content stamps: {restored} unchanged files given their recorded dates", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
