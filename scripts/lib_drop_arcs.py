#!/usr/bin/env python3
# ==========================================================================
# lib_drop_arcs.py: input arcs taken out of the block's timing models
# ==========================================================================
"""Take the timing groups of one input pin against one clock out of the
block's Liberty models, in place.

The model writer leaves out every path exception that names an end point,
so an input that reaches another clock only at a synchronizer's first stage
keeps a one-cycle arc to that clock in the model. The arcs named here are
removed, and the pin keeps its arcs to its own clock.
"""

import argparse
import re
import sys

MARK = "/* arcs of %s against %s removed */"


def drop(text, pin, clock):
    """The text without pin's timing groups related to clock, and their count."""
    start = re.search(r'^(\s*)pin\("?%s"?\)\s*\{' % re.escape(pin), text, re.M)
    if start is None:
        raise ValueError(f"no pin {pin}")
    depth = 0
    end = None
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index + 1
                break
    if end is None:
        raise ValueError(f"pin {pin} is not closed")
    body = text[start.start():end]

    # Timing groups of the pin, each with its braces balanced
    kept = []
    removed = 0
    position = 0
    for group in re.finditer(r"^\s*timing\(\)\s*\{", body, re.M):
        if group.start() < position:
            continue
        depth = 0
        for index in range(group.end() - 1, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ValueError(f"timing group of pin {pin} is not closed")
        block = body[group.start():index + 1]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', block)
        if related is None:
            raise ValueError(f"timing group of pin {pin} without related_pin")
        kept.append(body[position:group.start()])
        if related.group(1).strip() == clock:
            removed += 1
        else:
            kept.append(block)
        position = index + 1
    kept.append(body[position:])
    return text[:start.start()] + "".join(kept) + text[end:], removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--arc", action="append", required=True, metavar="PIN:CLOCK",
                        help="input pin and the clock whose arcs are removed")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    status = 0
    for lib in args.libs:
        text = open(lib).read()
        for arc in args.arc:
            pin, _, clock = arc.partition(":")
            mark = MARK % (pin, clock)
            if mark in text:
                print(f"{lib}: {pin} against {clock} already removed")
                continue
            try:
                text, removed = drop(text, pin, clock)
            except ValueError as error:
                print(f"{lib}: {error}", file=sys.stderr)
                status = 1
                continue
            if removed == 0:
                print(f"{lib}: pin {pin} has no arc against {clock}", file=sys.stderr)
                status = 1
                continue
            text = mark + "\n" + text
            print(f"{lib}: {removed} timing groups of {pin} against {clock} removed")
        if status == 0:
            open(lib, "w").write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
