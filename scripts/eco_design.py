#!/usr/bin/env python3
"""Point a copied design.json at the copied sources."""
import argparse
import json
import os


def moved(path, root):
    copy = os.path.join(root, path)
    return copy if os.path.exists(copy) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the copy's design.json, rewritten in place")
    parser.add_argument("root", help="the copy's folder, relative to the project")
    args = parser.parse_args()

    with open(args.design) as channel:
        design = json.load(channel)

    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.root) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.root)
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"eco_design: missing {' '.join(missing)}")

    with open(args.design, "w") as channel:
        json.dump(design, channel, indent=1)
        channel.write("\n")


if __name__ == "__main__":
    main()
