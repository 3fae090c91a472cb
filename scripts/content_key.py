#!/usr/bin/env python3
# Key file of a build step from the content of its inputs

import argparse
import hashlib
import os
import re
import sys

SKIPPED = {"__pycache__", ".git"}


def file_hash(path):
    if not os.path.isfile(path):
        return "missing"
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def paths_of(path):
    if not os.path.isdir(path):
        return [path]
    found = []
    for folder, folders, files in os.walk(path):
        folders[:] = sorted(name for name in folders if name not in SKIPPED)
        found += [os.path.join(folder, name) for name in sorted(files) if not name.endswith(".pyc")]
    return found


# A tool on PATH is often a short shell script that starts the real binary, so the files
# that such a script names are hashed as well
def wrapped_paths(path):
    if not os.path.isfile(path) or os.path.getsize(path) > 4096:
        return []
    with open(path, "rb") as stream:
        text = stream.read()
    if not text.startswith(b"#!"):
        return []
    body = text.decode(errors="replace").split("\n", 1)[-1]
    names = re.findall(r"/[\w.+-]+(?:/[\w.+-]+)+", body)
    return [os.path.realpath(name) for name in names if os.path.isfile(name)]


def entries(arguments):
    lines = []
    for path in arguments.files:
        lines += [("file", member, file_hash(member)) for member in paths_of(path)]
    for path in arguments.tools:
        lines += [("tool", member, file_hash(member)) for member in paths_of(path) + wrapped_paths(path)]
    for item in arguments.keys:
        name, path = item.split("=", 1)
        lines.append(("key", name, file_hash(path)))
    for item in arguments.settings:
        name, value = item.split("=", 1)
        lines.append(("setting", name, value))
    return lines


def changed_names(old_text, lines):
    old = {}
    for line in old_text.splitlines():
        kind, name, value = line.split(" ", 2)
        old[(kind, name)] = value
    new = {(kind, name): value for kind, name, value in lines}
    names = [name for (kind, name), value in new.items() if old.get((kind, name)) != value]
    names += [name for (kind, name) in old if (kind, name) not in new]
    shown = ", ".join(names[:6])
    return shown + (f" and {len(names) - 6} more" if len(names) > 6 else "")


def read(path):
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        return stream.read()


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Write a key file from the content of a step's inputs.")
    parser.add_argument("key")
    parser.add_argument("--files", nargs="*", default=[], help="files or folders")
    parser.add_argument("--tools", nargs="*", default=[], help="installed tools and their folders")
    parser.add_argument("--keys", nargs="*", default=[], metavar="NAME=PATH", help="other keys")
    parser.add_argument("--settings", nargs="*", default=[], metavar="NAME=VALUE")
    parser.add_argument("--output", help="file built from the key, whose build is recorded in KEY.built")
    parser.add_argument("--adopt", action="store_true",
                        help="record the existing output as built from the current key")
    arguments = parser.parse_args()

    lines = entries(arguments)
    text = "".join(f"{kind} {name} {value}\n" for kind, name, value in lines)
    key = arguments.key

    # Compare, then move, so that the key's date changes only with its content
    old_text = read(key)
    if old_text is None:
        print(f"{key}: new")
        write(key, text)
    elif text != old_text:
        try:
            print(f"{key}: changed {changed_names(old_text, lines)}")
        except ValueError:
            print(f"{key}: changed")
        write(key, text)

    if not arguments.output:
        return 0
    built = os.path.splitext(key)[0] + ".built"
    if not os.path.exists(arguments.output):
        if arguments.adopt:
            print(f"{key}: no {arguments.output}, so the stage will run")
        return 0
    if arguments.adopt:
        write(built, text)
        print(f"{key}: {arguments.output} adopted as built from the current inputs")

    # Inputs that are back to those of the existing output leave it current. The key then
    # takes the output's date, because make compares dates.
    output_date = os.stat(arguments.output).st_mtime_ns
    if read(built) == text and os.stat(key).st_mtime_ns > output_date:
        os.utime(key, ns=(output_date, output_date))
        if not arguments.adopt:
            print(f"{key}: inputs match those of {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
