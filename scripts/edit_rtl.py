#!/usr/bin/env python3
import argparse
import os
import sys


# "file PATH", then "replace TEXT" and "with TEXT" lines, each pair applied
# to the last file named; TEXT must occur exactly once in that file
def edits_of(case_path):
    edits = []
    path = None
    with open(case_path) as case:
        for number, line in enumerate(case, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#") or line.startswith("//"):
                continue
            word, _, text = line.partition(" ")
            if word == "file":
                path = text.strip()
            elif word == "replace" and path:
                edits.append([path, text, None])
            elif word == "with" and edits and edits[-1][2] is None:
                edits[-1][2] = text
            else:
                sys.exit(f"edit: {case_path}:{number}: cannot read '{line}'")
    if not edits or any(edit[2] is None for edit in edits):
        sys.exit(f"edit: {case_path} holds no complete edit")
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("file_list")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    with open(args.file_list) as listing:
        files = [line.strip() for line in listing if line.strip()]
    os.makedirs(args.out_dir, exist_ok=True)

    edited = {}
    for path, old, new in edits_of(args.case):
        if path not in files:
            sys.exit(f"edit: {path} is not in {args.file_list}")
        text = edited.get(path)
        if text is None:
            with open(path) as source:
                text = source.read()
        if text.count(old) != 1:
            sys.exit(f"edit: '{old}' occurs {text.count(old)} times in {path}")
        edited[path] = text.replace(old, new)

    listed = []
    for path in files:
        if path in edited:
            copy = os.path.join(args.out_dir, os.path.basename(path))
            with open(copy, "w") as out:
                out.write(edited[path])
            print(f"edit: {path} -> {copy}")
            path = os.path.abspath(copy)
        listed.append(path)
    with open(os.path.join(args.out_dir, "edited.f"), "w") as out:
        out.write("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
