#!/usr/bin/env python3
"""Write the content hashes of a stage's inputs, touching the file only when they change."""

import argparse
import glob
import hashlib
import os
import sys


def list_entries(path):
    """Sources and include folders of a file list, as synthesis reads it."""
    sources, folders = [], []
    with open(path) as handle:
        words = []
        for line in handle:
            line = line.split("//")[0].split("#")[0]
            words.extend(line.split())
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith("+incdir+"):
            folders.extend(part for part in word[len("+incdir+"):].split("+") if part)
        elif word == "-I":
            index += 1
            folders.append(words[index])
        elif word.startswith("-I"):
            folders.append(word[2:])
        else:
            sources.append(word)
        index += 1
    for folder in folders:
        sources.extend(sorted(glob.glob(os.path.join(folder, "*.sv*")) + glob.glob(os.path.join(folder, "*.vh"))))
    return sources


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--list", action="append", default=[], help="a file list whose sources count too")
    parser.add_argument("--text", action="append", default=[], help="settings that count as an input")
    arguments = parser.parse_intermixed_args()

    files = list(arguments.files)
    for path in arguments.list:
        files.append(path)
        files.extend(list_entries(path))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp: missing input %s" % ", ".join(missing))

    lines = ["%s  %s" % (digest(path), path) for path in files]
    lines += ["text  %s" % text for text in arguments.text]
    content = "\n".join(lines) + "\n"

    old = None
    if os.path.exists(arguments.stamp):
        with open(arguments.stamp) as handle:
            old = handle.read()
    if content == old:
        print("stamp: %s unchanged" % arguments.stamp)
        return 0
    with open(arguments.stamp + ".new", "w") as handle:
        handle.write(content)
    os.replace(arguments.stamp + ".new", arguments.stamp)
    print("stamp: %s %s" % (arguments.stamp, "changed" if old is not None else "written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
