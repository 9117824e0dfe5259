#!/usr/bin/env python3
# ==========================================================================
# prefix_rtl.py: released RTL from git with prefixed names
# ==========================================================================

import argparse
import fnmatch
import json
import pathlib
import re
import subprocess
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"prefix_rtl: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL of a commit with every module and package renamed.")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--prefix", default="ref_")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    found = subprocess.run(["git", "-C", args.root, "rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        sys.exit(f"prefix_rtl: commit {args.commit} is not in the repository")
    commit = found.stdout.strip()

    # File list of the commit, in its own order
    design = json.loads(git(args.root, "show", f"{commit}:design.json"))
    tracked = git(args.root, "ls-tree", "-r", "--name-only", commit).split()
    files = []
    for entry in design["files"]:
        matches = sorted(fnmatch.filter(tracked, entry)) if any(c in entry for c in "*?[") else [entry]
        if not matches:
            sys.exit(f"prefix_rtl: {entry} matches no file in {commit[:7]}")
        files.extend(m for m in matches if m not in files)

    sources = {path: git(args.root, "show", f"{commit}:{path}") for path in files}

    names = sorted({name for text in sources.values() for name in DECLARATION.findall(text)}, key=len, reverse=True)
    top = design["top"]
    if top not in names:
        sys.exit(f"prefix_rtl: top module {top} is not declared in the files of {commit[:7]}")
    clash = [name for name in names if name.startswith(args.prefix)]
    if clash:
        sys.exit(f"prefix_rtl: names already carry the prefix: {' '.join(clash)}")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")

    # Renamed copies and their list
    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("*.sv"):
        old.unlink()
    written = []
    for path, text in sources.items():
        renamed = pattern.sub(lambda m: args.prefix + m.group(1), text)
        left = [n for n in DECLARATION.findall(renamed) if not n.startswith(args.prefix)]
        if left:
            sys.exit(f"prefix_rtl: {path} still declares {' '.join(left)}")
        target = args.out / (args.prefix + pathlib.Path(path).name)
        target.write_text(renamed)
        written.append(str(target))

    (args.out / "files.txt").write_text("\n".join(written) + "\n")
    (args.out / "commit.txt").write_text(commit + "\n")
    print(f"prefix_rtl: {len(written)} files, {len(names)} names, commit {commit[:7]}, top {args.prefix}{top}")


if __name__ == "__main__":
    main()
