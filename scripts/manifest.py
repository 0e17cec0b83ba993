"""Records each hand-off view as it is written, and lists them all in the manifest."""

import argparse
import csv
import fnmatch
import hashlib
import json
import os
import subprocess
import sys

COLUMNS = ["file", "stage", "level", "corner", "mode", "commit", "bytes", "sha256", "leaves out"]


def commit():
    result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git describe failed: {result.stderr.strip()}")
    return result.stdout.strip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def record(arguments):
    os.makedirs(arguments.records, exist_ok=True)
    entry = {
        "file": arguments.file,
        "stage": arguments.stage,
        "level": arguments.level,
        "corner": arguments.corner,
        "mode": arguments.mode,
        "commit": commit(),
    }
    with open(os.path.join(arguments.records, os.path.basename(arguments.file) + ".json"), "w") as stream:
        json.dump(entry, stream)


def load_notes(path):
    """Rows of level, file pattern and note; every matching row adds its note."""
    notes = []
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if not row or row[0].startswith("#"):
                continue
            if len(row) != 3:
                sys.exit(f"manifest: {path}: a row needs level, pattern and note: {row}")
            notes.append(row)
    return notes


def write(arguments):
    notes = load_notes(arguments.notes)
    rows = []
    for path in arguments.files:
        source = os.path.join(arguments.records, os.path.basename(path) + ".json")
        if not os.path.exists(path) or not os.path.exists(source):
            sys.exit(f"manifest: {path} has no record; build it with make first")
        with open(source) as stream:
            entry = json.load(stream)
        name = os.path.basename(path)
        entry["file"] = os.path.relpath(path, arguments.root)
        entry["bytes"] = os.path.getsize(path)
        entry["sha256"] = digest(path)
        entry["leaves out"] = " ".join(
            note for level, pattern, note in notes if level in ("*", entry["level"]) and fnmatch.fnmatch(name, pattern))
        rows.append({key: entry.get(key) or "" for key in COLUMNS})
    with open(arguments.output, "w", newline="") as stream:
        writer = csv.DictWriter(stream, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files in {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("record")
    one.add_argument("--records", required=True)
    one.add_argument("--file", required=True)
    one.add_argument("--stage", required=True)
    one.add_argument("--level", required=True)
    one.add_argument("--corner", default="")
    one.add_argument("--mode", default="")
    every = commands.add_parser("write")
    every.add_argument("--records", required=True)
    every.add_argument("--notes", required=True)
    every.add_argument("--root", required=True)
    every.add_argument("--output", required=True)
    every.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    record(arguments) if arguments.command == "record" else write(arguments)


if __name__ == "__main__":
    main()
