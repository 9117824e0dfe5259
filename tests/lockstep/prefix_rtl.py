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
HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
LINE = re.compile(r"[^\n]*\n|[^\n]+$")


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"prefix_rtl: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def read_patch(path):
    """Unified diff as a list of (file, [(line, old lines, new lines)])."""
    try:
        lines = LINE.findall(pathlib.Path(path).read_text())
    except OSError as error:
        sys.exit(f"prefix_rtl: patch {path}: {error.strerror}")
    files = []
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"prefix_rtl: patch {path}:{index + 1}"
        if line.startswith("--- "):
            if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
                sys.exit(f"{where}: --- without +++")
            old_name = line[4:].split("\t")[0].strip()
            new_name = lines[index + 1][4:].split("\t")[0].strip()
            if "/dev/null" in (old_name, new_name):
                sys.exit(f"{where}: adds or removes a file, which a release copy cannot take")
            files.append((new_name.split("/", 1)[-1], []))
            index += 2
            continue
        match = HUNK.match(line)
        if not match:
            if files and files[-1][1] and line[:1] in " -+\\":
                sys.exit(f"{where}: line outside the counts of its hunk")
            index += 1
            continue
        if not files:
            sys.exit(f"{where}: hunk before a file header")

        # Hunk body, to the counts of its header
        start = int(match.group(1))
        old_count = int(match.group(2) or 1)
        new_count = int(match.group(4) or 1)
        old, new = [], []
        index += 1
        while len(old) < old_count or len(new) < new_count:
            where = f"prefix_rtl: patch {path}:{index + 1}"
            if index >= len(lines):
                sys.exit(f"{where}: hunk at line {start} of {files[-1][0]} is cut short")
            kind, text = lines[index][:1], lines[index][1:]
            if lines[index] == "\n":
                kind, text = " ", "\n"
            if kind in " -":
                old.append(text)
            if kind in " +":
                new.append(text)
            if kind == "\\":
                sys.exit(f"{where}: a file without a final newline is not taken")
            if kind not in " -+":
                sys.exit(f"{where}: unparsed line in a hunk")
            index += 1
        if len(old) != old_count or len(new) != new_count:
            sys.exit(f"prefix_rtl: patch {path}: hunk at line {start} of {files[-1][0]} overruns its counts")
        files[-1][1].append((start, old, new))
    if not files or not all(hunks for _, hunks in files):
        sys.exit(f"prefix_rtl: patch {path} holds a file without hunks, or none")
    return files


def apply_patch(path, sources, commit):
    """Applies each hunk where its old lines match exactly, at its own line or
    the nearest place after the previous hunk. There is no fuzz."""
    files = read_patch(path)
    foreign = [name for name, _ in files if name not in sources]
    if foreign:
        sys.exit(f"prefix_rtl: patch {path}: not an RTL file of {commit[:7]}: {' '.join(foreign)}")
    for name, hunks in files:
        text = LINE.findall(sources[name])
        offset = 0
        shift = 0
        floor = 0
        moved = 0
        for number, (start, old, new) in enumerate(hunks, 1):
            line = start - 1 if old else start
            wanted = max(line + offset, floor)
            places = [place for place in range(floor, len(text) - len(old) + 1) if text[place:place + len(old)] == old]
            if not places:
                sys.exit(f"prefix_rtl: patch {path}: hunk {number} of {name} (line {start}) does not apply "
                         f"to {commit[:7]}")
            place = min(places, key=lambda candidate: abs(candidate - wanted))
            moved += place != line + shift
            shift += len(new) - len(old)
            text[place:place + len(old)] = new
            offset = place + len(new) - (line + len(old))
            floor = place + len(new)
        sources[name] = "".join(text)
        print(f"prefix_rtl: {path}: {name}, {len(hunks)} hunks, {moved} of them moved")


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL of a commit with every module and package renamed.")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--prefix", default="ref_")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--root", default=".")
    parser.add_argument("--patch", action="append", default=[], metavar="FILE",
                        help="unified diff applied to the release's files before the renaming, may be repeated")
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
    for patch in args.patch:
        apply_patch(patch, sources, commit)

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
    (args.out / "patches.txt").write_text("".join(f"{patch}\n" for patch in args.patch))
    patched = " ".join(pathlib.Path(patch).name for patch in args.patch) or "none"
    print(f"prefix_rtl: {len(written)} files, {len(names)} names, commit {commit[:7]}, top {args.prefix}{top}, "
          f"patches {patched}")


if __name__ == "__main__":
    main()
