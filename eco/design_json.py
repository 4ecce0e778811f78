#!/usr/bin/env python3
"""Points the rtl/ and tb/ entries of a patched design.json at the patched copies."""
import argparse
import json
import sys

COPIED = ("rtl/", "tb/")


def relocate(path, root):
    if path in ("rtl", "tb") or path.startswith(COPIED):
        return f"{root}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="patched design.json")
    parser.add_argument("root", help="directory of the patched copies, from the repository root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    for section in (design, design.get("bench", {})):
        for key in ("files", "inc"):
            if key in section:
                section[key] = [relocate(path, args.root) for path in section[key]]

    missing = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(args.root)]
    if missing:
        sys.exit(f"design_json.py: not under {args.root}: {' '.join(missing)}")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
