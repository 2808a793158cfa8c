#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def current_lines(settings, files, dry_run):
    lines = []
    for setting in settings:
        name, _, value = setting.partition("=")
        lines.append(f"setting {hashlib.sha256(value.encode()).hexdigest()} {name}")

    seen = set()
    for path in files:
        if path in seen:
            continue
        seen.add(path)
        if not os.path.isfile(path):
            if not dry_run:
                sys.exit(f"stage_hash: input {path} is missing")
            lines.append(f"file missing {path}")
            continue
        lines.append(f"file {file_hash(path)} {path}")
    return lines


def changes(recorded, current):
    old = {line.split(" ", 2)[2]: line for line in recorded}
    new = {line.split(" ", 2)[2]: line for line in current}
    names = [name for name in new if old.get(name) != new[name]]
    names += [name for name in old if name not in new]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--adopt", action="store_true")
    parser.add_argument("--dry-run", action="store_true")
    arguments = parser.parse_args()

    record = arguments.record
    pending = record + ".new"
    current = current_lines(arguments.setting, arguments.files, arguments.dry_run)
    os.makedirs(os.path.dirname(record) or ".", exist_ok=True)
    with open(pending, "w") as stream:
        stream.write("\n".join(current) + "\n")

    stage = os.path.splitext(os.path.relpath(record, "build"))[0]
    if arguments.adopt and not os.path.exists(record):
        with open(record, "w") as stream:
            stream.write("\n".join(current) + "\n")
        print(f"{stage}: record adopted")

    if os.path.exists(record):
        with open(record) as stream:
            recorded = stream.read().splitlines()
        # A view that exists only from the middle of a make is listed in
        # another place on the next one, so the order is not compared.
        if sorted(recorded) == sorted(current):
            # Date the record 1970 while it matches, so that make never
            # redoes the stage on dates alone.
            os.utime(record, (0, 0))
            return
        changed = changes(recorded, current)
        print(f"{stage}: redo, changed {' '.join(changed[:6])}"
              + (f" and {len(changed) - 6} more" if len(changed) > 6 else ""))
        # A dry run only dates a stale record now, so that make lists the
        # stage and a later run on the old inputs still finds the record.
        if arguments.dry_run:
            os.utime(record)
        else:
            os.remove(record)
    else:
        print(f"{stage}: redo, no record")


if __name__ == "__main__":
    main()
