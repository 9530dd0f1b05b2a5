#!/usr/bin/env python3
# ------------------------------------------------------------------
# tree_design.py    Design description of a patched copy of the tree
# ------------------------------------------------------------------

import argparse
import json
import os
import sys

# Keys whose paths name files of the copy. The specification and the
# constraints are read from the project itself.
COPIED = [("files",), ("bench", "files"), ("bench", "data"), ("model",)]


def main():
    parser = argparse.ArgumentParser(description="Design description with its paths in a copy of the tree")
    parser.add_argument("--tree", required=True, help="copy of the tree, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tree = os.path.normpath(args.tree)
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)

    for keys in COPIED:
        parent = design
        for key in keys[:-1]:
            parent = parent[key]
        value = parent[keys[-1]]
        paths = value if isinstance(value, list) else [value]
        moved = []
        for path in paths:
            copy = os.path.join(tree, path)
            if not os.path.exists(copy):
                sys.exit(f"tree_design: {copy} does not exist")
            moved.append(copy)
        parent[keys[-1]] = moved if isinstance(value, list) else moved[0]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
