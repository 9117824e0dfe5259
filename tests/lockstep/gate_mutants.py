#!/usr/bin/env python3
# ==========================================================================
# gate_mutants.py: stuck clock gate enables against release 1.0
# ==========================================================================

import argparse
import difflib
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

GATE_MODULE = "rdoq_clock_gate"
SELECT = "GATE_MUTANT"
BENCH_OPTIONS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                 "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]
BENCH_FILES = ["tb/models/icg_asap7.sv", "tb/models/fakeram7_128x64.sv", "tb/rdoq_tb.sv"]


class Failure(Exception):
    pass


# ==========================================================================
# RTL parsing
# ==========================================================================

def blank_comments(text):
    """Comments become spaces, so that offsets still index the file."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Failure(f"unbalanced parentheses at offset {start}")


def split_top(text, separator):
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return items


def evaluate(expression, scope):
    """Integer value of a constant expression, or None."""
    text = expression.strip()
    if not text:
        return None
    ternary = split_top(text, "?")
    if len(ternary) == 2:
        branches = split_top(ternary[1], ":")
        if len(branches) != 2:
            return None
        condition = evaluate(ternary[0], scope)
        return None if condition is None else evaluate(branches[0] if condition else branches[1], scope)
    text = re.sub(r"\$clog2\s*\(", "clog2(", text)
    text = re.sub(r"\b\d*'[dD](\d+)", r"\1", text)
    text = text.replace("&&", " and ").replace("||", " or ").replace("/", "//")
    text = re.sub(r"!(?!=)", " not ", text)
    if re.search(r"[$'`]", text):
        return None
    names = {name: value for name, value in scope.items() if value is not None}
    names["clog2"] = lambda value: max(0, math.ceil(math.log2(value))) if value > 0 else 0
    try:
        value = eval(text, {"__builtins__": {}}, names)
    except Exception:
        return None
    return int(value) if isinstance(value, (int, bool)) else None


class Instance:
    def __init__(self, kind, name, blocks, start, params_at, ports_at, ports_end):
        self.kind = kind
        self.name = name
        self.blocks = blocks            # enclosing generate blocks, outermost first
        self.start = start              # offset of the module name of the statement
        self.params_at = params_at      # offset just inside "#(", or None
        self.ports_at = ports_at
        self.ports_end = ports_end
        self.overrides = {}
        self.enable = None              # (start, end) of the enable expression


class Block:
    def __init__(self, label, variable=None, first=None, bound=None):
        self.label = label
        self.variable = variable
        self.first = first
        self.bound = bound


class Module:
    def __init__(self, name, path, text, start, end):
        self.name = name
        self.path = path
        self.text = text
        self.start = start
        self.end = end
        self.header_at = None           # offset where a parameter list starts or goes
        self.header_open = False        # a "#(" is already there
        self.params = []                # (name, expression, is_local)
        self.instances = []
        self.assigns = {}


LOOP = re.compile(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\w+\s*<\s*([^;]+);[^)]*\)\s*begin"
                  r"(?:\s*:\s*(\w+))?")
BEGIN = re.compile(r"\bbegin\b(?:\s*:\s*(\w+))?")
END = re.compile(r"\bend\b")


def parse_files(sources):
    """sources: list of (path, text). Returns modules by name."""
    modules = {}
    for path, text in sources:
        clean = blank_comments(text)
        for match in re.finditer(r"\bmodule\s+(\w+)", clean):
            end = clean.find("endmodule", match.end())
            if end < 0:
                raise Failure(f"{path}: module {match.group(1)} has no endmodule")
            modules[match.group(1)] = Module(match.group(1), path, text, match.start(), end)
    for module in modules.values():
        parse_module(module, modules)
    return modules


def parse_module(module, modules):
    clean = blank_comments(module.text)
    body_end = module.end

    # Header: imports, then the parameter list
    at = clean.find(module.name, module.start) + len(module.name)
    while True:
        skip = re.match(r"\s*import\s+[^;]+;", clean[at:])
        if not skip:
            break
        at += skip.end()
    at += len(clean[at:]) - len(clean[at:].lstrip())
    if clean.startswith("#", at):
        open_at = clean.index("(", at)
        module.header_at = open_at + 1
        module.header_open = True
        header_end = closing_paren(clean, open_at)
        for item in split_top(clean[open_at + 1:header_end], ","):
            parameter(module, item)
        body_start = header_end + 1
    else:
        module.header_at = at
        body_start = at
    body_start = closing_paren(clean, clean.index("(", body_start)) + 1
    body = clean[body_start:body_end]
    for statement in re.finditer(r"\b(?:parameter|localparam)\b[^;]*;", body):
        for item in split_top(statement.group(0).rstrip(";"), ","):
            parameter(module, item)
    for match in re.finditer(r"\bassign\s+(\w+)\s*(\[[^\]]*\])?\s*=\s*([^;]+);", body):
        module.assigns.setdefault(match.group(1), " ".join(match.group(3).split()))

    # Generate blocks and instances, in the order of the text
    events = []
    for match in LOOP.finditer(clean, body_start, body_end):
        events.append((match.start(), "loop", match))
    loops = [(start, match.end()) for start, _, match in events]
    for match in BEGIN.finditer(clean, body_start, body_end):
        if not any(start <= match.start() < end for start, end in loops):
            events.append((match.start(), "begin", match))
    for match in END.finditer(clean, body_start, body_end):
        events.append((match.start(), "end", match))
    names = "|".join(sorted((re.escape(name) for name in modules if name != module.name), key=len, reverse=True))
    for match in re.finditer(rf"\b({names})\b(?!\s*::)", clean[:body_end]):
        if match.start() < body_start:
            continue
        instance = instance_at(clean, match)
        if instance:
            events.append((match.start(), "instance", instance))
    events.sort(key=lambda event: event[0])

    stack = []
    for _, kind, item in events:
        if kind == "loop":
            stack.append(Block(item.group(4), item.group(1), item.group(2).strip(), item.group(3).strip()))
        elif kind == "begin":
            stack.append(Block(item.group(1)))
        elif kind == "end":
            if not stack:
                raise Failure(f"{module.path}: unmatched end in {module.name}")
            stack.pop()
        else:
            item.blocks = [block for block in stack if block.label]
            if any(block.variable and not block.label for block in stack):
                raise Failure(f"{module.path}: unnamed generate loop around {item.name}")
            module.instances.append(item)
            if item.kind == GATE_MODULE:
                ports = clean[item.ports_at:item.ports_end]
                enable = re.search(r"\.enable\s*\(", ports)
                if not enable:
                    raise Failure(f"{module.path}: gate {item.name} has no enable port")
                open_at = item.ports_at + enable.end() - 1
                close_at = closing_paren(clean, open_at)
                item.enable = (open_at + 1, close_at)
    if stack:
        raise Failure(f"{module.path}: unclosed block in {module.name}")


def parameter(module, item):
    match = re.match(r"\s*(parameter|localparam)?\s*(?:int|integer|bit|logic)?\s*(?:\[[^\]]*\]\s*)?"
                     r"(\w+)\s*=\s*(.+)$", item, flags=re.S)
    if match:
        module.params.append((match.group(2), match.group(3).strip(), match.group(1) == "localparam"))


def instance_at(clean, match):
    at = match.end()
    params_at = None
    overrides = {}
    rest = clean[at:]
    hash_mark = re.match(r"\s*#\s*\(", rest)
    if hash_mark:
        open_at = at + hash_mark.end() - 1
        close_at = closing_paren(clean, open_at)
        params_at = open_at + 1
        for item in split_top(clean[open_at + 1:close_at], ","):
            named = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", item, flags=re.S)
            if named:
                overrides[named.group(1)] = named.group(2).strip()
        at = close_at + 1
    name = re.match(r"\s*(\w+)\s*\(", clean[at:])
    if not name:
        return None
    open_at = at + name.end() - 1
    instance = Instance(match.group(1), name.group(1), [], match.start(), params_at,
                        open_at + 1, closing_paren(clean, open_at))
    instance.overrides = overrides
    return instance


# ==========================================================================
# Hierarchy
# ==========================================================================

def scope_of(module, overrides):
    scope = {}
    for name, expression, is_local in module.params:
        if not is_local and name in overrides:
            scope[name] = overrides[name]
        else:
            scope[name] = evaluate(expression, scope)
    return scope


class Gate:
    """One gate statement reached by one path of named instances."""

    def __init__(self, site, chain, module):
        self.site = site                # Instance of rdoq_clock_gate
        self.chain = chain              # [(parent Module, Instance, parent scope)] from the top
        self.module = module
        self.scope = None

    def loops(self):
        """(scope, block) of every generate loop on the way, outermost first."""
        result = []
        for parent, instance, scope in self.chain:
            result += [(scope, block) for block in instance.blocks if block.variable]
        result += [(self.scope, block) for block in self.site.blocks if block.variable]
        return result

    def entries(self):
        count = 1
        for scope, block in self.loops():
            first, bound = evaluate(block.first, scope), evaluate(block.bound, scope)
            if first is None or bound is None:
                raise Failure(f"loop bound {block.bound} of {self.path()} is not a constant")
            count *= bound - first
        return count

    def path(self, last_entry=False):
        parts = []
        steps = [(instance, scope) for _, instance, scope in self.chain] + [(self.site, self.scope)]
        for instance, scope in steps:
            for block in instance.blocks:
                if block.variable:
                    index = evaluate(block.bound, scope) if last_entry else None
                    parts.append(f"{block.label}[{index - 1 if index is not None else '*'}]")
                else:
                    parts.append(block.label)
            parts.append(instance.name)
        return ".".join(parts)

    def local_path(self):
        return ".".join([block.label + ("[*]" if block.variable else "") for block in self.site.blocks]
                        + [self.site.name])


def elaborate(modules, top):
    gates = []

    def visit(module, scope, chain):
        for instance in module.instances:
            if instance.kind == GATE_MODULE:
                gate = Gate(instance, chain, module)
                gate.scope = scope
                gates.append(gate)
                continue
            child = modules[instance.kind]
            overrides = {name: evaluate(expression, scope) for name, expression in instance.overrides.items()}
            visit(child, scope_of(child, overrides), chain + [(module, instance, scope)])

    if top not in modules:
        raise Failure(f"top module {top} not found")
    visit(modules[top], scope_of(modules[top], {}), [])
    return gates


# ==========================================================================
# Mutants
# ==========================================================================

class Mutant:
    def __init__(self, number, gate, kind):
        self.number = number
        self.gate = gate
        self.kind = kind                # open, closed, entry open, entry closed, or None
        self.path = gate.path(kind is not None and kind.startswith("entry")) if gate else "(no mutation)"
        self.module = gate.module.name if gate else ""
        self.caught = None
        self.line = ""
        self.error = None

    def name(self):
        return f"{self.path} {self.kind or 'control'}"


def closed_value(gate):
    module = gate.module
    text = module.text[gate.site.enable[0]:gate.site.enable[1]].strip()
    base = re.match(r"(\w+)", text)
    driver = module.assigns.get(base.group(1), text) if base else text
    return "!rst_n" if re.match(r"\(?\s*!\s*rst_n\s*\|\|", driver) else "1'b0"


def loop_select(blocks):
    terms = [f"{block.variable} == ({block.bound}) - 1" for block in blocks if block.variable]
    return " && ".join(terms)


def mutant_edits(mutant, gates):
    """Edits (path, start, end, text) that make the mutant's copy."""
    gate = mutant.gate
    entry = mutant.kind.startswith("entry")
    stuck = "1'b1" if mutant.kind.endswith("open") else closed_value(gate)
    module = gate.module
    start, end = gate.site.enable
    original = module.text[start:end].strip()

    # A select parameter is threaded down from the top when the module's other
    # copies must keep their gates
    copies = [other for other in gates if other.site is gate.site]
    threaded = len(copies) > 1 or (entry and any(block.variable for _, instance, _ in gate.chain
                                                  for block in instance.blocks))
    edits = []
    terms = []
    if threaded:
        terms.append(SELECT)
        for depth, (parent, instance, _) in enumerate(gate.chain):
            upper = "1'b1" if depth == 0 else SELECT
            value = " && ".join([upper] + ([loop_select(instance.blocks)] if entry and loop_select(instance.blocks)
                                           else []))
            if instance.params_at is not None:
                edits.append((parent.path, instance.params_at, instance.params_at, f".{SELECT} ({value}), "))
            else:
                at = instance.start + len(instance.kind)
                edits.append((parent.path, at, at, f" #(.{SELECT} ({value}))"))
            child = gate.chain[depth + 1][0] if depth + 1 < len(gate.chain) else module
            declaration = f"parameter bit {SELECT} = 1'b0"
            if child.header_open:
                edits.append((child.path, child.header_at, child.header_at, declaration + ", "))
            else:
                edits.append((child.path, child.header_at, child.header_at, f"#({declaration}) "))
    if entry and loop_select(gate.site.blocks):
        terms.append(loop_select(gate.site.blocks))
    if terms:
        replacement = f"({' && '.join(terms)}) ? {stuck} : ({original})"
    else:
        replacement = stuck
    edits.append((module.path, start, end, replacement))
    return edits


def write_copy(folder, files, texts, edits):
    copy = os.path.join(folder, "rtl")
    os.makedirs(copy, exist_ok=True)
    changed = dict(texts)
    for path in sorted({edit[0] for edit in edits}):
        text = texts[path]
        for _, start, end, replacement in sorted((e for e in edits if e[0] == path), key=lambda e: -e[1]):
            text = text[:start] + replacement + text[end:]
        changed[path] = text
    listed = []
    patch = []
    for path in files:
        target = os.path.join(copy, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(changed[path])
        listed.append(target)
        if changed[path] != texts[path]:
            patch += difflib.unified_diff(texts[path].splitlines(True), changed[path].splitlines(True),
                                          path, target)
    with open(os.path.join(folder, "mutant.diff"), "w") as handle:
        handle.writelines(patch)
    with open(os.path.join(folder, "files.txt"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    return listed, len(patch) > 0


# ==========================================================================
# Runs
# ==========================================================================

def child_env():
    env = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        env.pop(name, None)
    for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
        env[name] = "1"
    return env


def first_problem(log_path, patterns):
    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        return f"no log {log_path}"
    for pattern in patterns:
        for line in lines:
            if pattern in line:
                return line.strip()
    meaningful = [line for line in lines if line.strip() and not line.startswith("- ")]
    return meaningful[-1].strip() if meaningful else "empty log"


def lockstep(mutant, folder, files, seeds, options):
    """Returns None when every run passes, else (caught by, first line)."""
    stage = os.path.join(folder, "lockstep")
    log = os.path.join(folder, f"lockstep_{seeds.replace(' ', '_')}.log")
    command = [options.make, "lockstep", f"LOCKSTEP={stage}", f"LOCKSTEP_RTL={' '.join(files)}",
               f"LOCKSTEP_SEEDS={seeds}", f"LOCKSTEP_RELEASE={options.release}",
               f"LOCKSTEP_TIMEOUT={options.timeout}", f"THREADS={options.threads}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=child_env()).returncode
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    shutil.rmtree(os.path.join(stage, "obj"), ignore_errors=True)
    if any(line.startswith(("LOCKSTEP FAIL: build", "LOCKSTEP FAIL: release")) for line in lines):
        raise Failure(f"copy {folder} does not build, see {log}")
    failed = [re.match(r"FAIL (\S+) seed (\d+) \((\d+) s, exit (\d+)\)", line) for line in lines]
    failed = [match for match in failed if match]
    if status == 0 and not failed and lines and lines[-1] == "LOCKSTEP PASS":
        return None
    if not failed:
        raise Failure(f"lockstep of {folder} failed without a failed run, see {log}")
    case, seed, took, code = failed[0].groups()
    run_log = os.path.join(stage, "runs", f"{os.path.basename(case)}_{seed}.log")
    if code == "124":
        return f"lockstep {os.path.basename(case)} seed {seed}", f"timeout after {took} s"
    line = first_problem(run_log, ["LOCKSTEP MISMATCH", "%Error", "LOCKSTEP FAIL"])
    return f"lockstep {os.path.basename(case)} seed {seed}", line


def bench(mutant, folder, files, options):
    """The testbench's runs, built from the copy without the held checks."""
    stage = os.path.join(folder, "bench")
    os.makedirs(stage, exist_ok=True)
    build_log = os.path.join(stage, "build.log")
    command = (shlex.split(options.build_command) + BENCH_OPTIONS
               + ["-j", str(options.threads), "--Mdir", os.path.join(stage, "obj"), "--top-module", "rdoq_tb",
                  "-o", "bench"] + files + [BENCH_FILES[0], options.sram_model] + BENCH_FILES[1:])
    with open(build_log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=child_env()).returncode
    binary = os.path.join(stage, "obj", "bench")
    if status != 0 or not os.path.exists(binary):
        raise Failure(f"testbench of {folder} does not build, see {build_log}")
    result = None
    for arguments in options.bench_runs:
        log = os.path.join(stage, re.sub(r"[^\w=]+", ",", arguments.replace("+", "")).strip(",") + ".log")
        with open(log, "w") as handle:
            try:
                code = subprocess.run([binary] + shlex.split(arguments) + ["+period_ns=1.25"], stdout=handle,
                                      stderr=subprocess.STDOUT, env=child_env(),
                                      timeout=options.timeout).returncode
            except subprocess.TimeoutExpired:
                result = f"bench {arguments}", f"timeout after {options.timeout} s"
                break
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        meaningful = [line for line in lines if not line.startswith("- ")]
        if (code != 0 or any("%Error" in line or "BENCH FAIL" in line for line in lines)
                or not meaningful or meaningful[-1] != "BENCH PASS"):
            result = f"bench {arguments}", first_problem(log, ["BENCH FAIL", "%Error"])
            break
    shutil.rmtree(os.path.join(stage, "obj"), ignore_errors=True)
    return result


def run_mutant(mutant, files, options):
    folder = os.path.join(options.out, str(mutant.number))
    result = lockstep(mutant, folder, files, "1", options)
    if result is None:
        result = lockstep(mutant, folder, files, " ".join(str(seed) for seed in range(1, 9)), options)
    if result is None:
        result = bench(mutant, folder, files, options)
    mutant.caught, mutant.line = result if result else ("survived", "")


# ==========================================================================
# Main
# ==========================================================================

def read_equivalents(path):
    """(gate path, mutant) -> reason, from lines "path | mutant | reason"."""
    equivalents = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 3 or not all(fields):
                raise Failure(f"{path}:{number}: expected gate path | mutant | reason")
            equivalents[(fields[0], fields[1])] = fields[2]
    return equivalents


def git_text(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description="mutants of the clock gate enables added since a release")
    parser.add_argument("--out", default="build/gate_mutants")
    parser.add_argument("--release", default="2f9bd92")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="limit of one simulation in seconds")
    parser.add_argument("--build-command", required=True, help="command that builds a two-state simulation")
    parser.add_argument("--sram-model", required=True, help="corrected model of the coefficient SRAM")
    parser.add_argument("--patches", nargs="*", default=["tests/lockstep/repairs_1_0.patch"], metavar="FILE",
                        help="repairs applied to the release copy of the lockstep")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("--only", help="regular expression on the gate path, for a partial run")
    parser.add_argument("--equivalents", default="tests/lockstep/gate_equivalents.txt",
                        help="mutants shown to be equivalent, with the reason")
    parser.add_argument("--copies-only", action="store_true", help="write the copies and stop")
    options = parser.parse_args()

    # The lockstep runs take the patches from the environment, which the ?= of
    # LOCKSTEP_PATCHES accepts, so their make command stays as the ECO's test
    # patch expects it.
    for patch in options.patches:
        if not os.path.isfile(patch):
            raise Failure(f"no patch {patch}")
    os.environ["LOCKSTEP_PATCHES"] = " ".join(options.patches)

    equivalents = read_equivalents(options.equivalents)
    design = json.load(open("design.json"))
    files = design["files"]
    if len({os.path.basename(path) for path in files}) != len(files):
        raise Failure("two RTL files share a name, so the copies cannot be flat")
    texts = {path: open(path).read() for path in files}
    options.bench_runs = design["bench"]["plusargs"]

    # Gates of the working RTL that release 1.0 does not have
    release_design = json.loads(git_text(options.release, "design.json"))
    release = parse_files([(path, git_text(options.release, path)) for path in release_design["files"]])
    old = {(gate.module.name, gate.local_path()) for gate in elaborate(release, release_design["top"])}
    modules = parse_files([(path, texts[path]) for path in files])
    gates = elaborate(modules, design["top"])
    new = [gate for gate in gates if (gate.module.name, gate.local_path()) not in old]
    skipped = sorted({gate.path() for gate in gates if gate not in new})
    total = sum(gate.entries() for gate in new)
    sites = len({id(gate.site) for gate in new})
    print(f"gate_mutants: {len(gates)} gate paths, {len(new)} new ({total} instances from {sites} statements), "
          f"older ones skipped: {', '.join(skipped) or 'none'}")
    if not new:
        raise Failure("no clock gate added since the release was found")

    mutants = [Mutant(0, None, None)]
    for gate in new:
        kinds = ["open", "closed"] + (["entry open", "entry closed"] if gate.entries() > 1 else [])
        for kind in kinds:
            mutants.append(Mutant(len(mutants), gate, kind))
    if options.only:
        mutants = [mutant for mutant in mutants if mutant.gate is None or re.search(options.only, mutant.path)]
    known = {(mutant.path, mutant.kind) for mutant in mutants}
    stale = [key for key in equivalents if key not in known]
    if stale and not options.only:
        raise Failure("listed as equivalent but not made: " + ", ".join(" ".join(key) for key in stale))
    print(f"gate_mutants: {len(mutants) - 1} mutants and one unchanged copy, {options.jobs} at a time")

    if os.path.isdir(options.out):
        for entry in os.listdir(options.out):
            if entry.isdigit():
                shutil.rmtree(os.path.join(options.out, entry))
    copies = {}
    for mutant in mutants:
        folder = os.path.join(options.out, str(mutant.number))
        edits = mutant_edits(mutant, gates) if mutant.gate else []
        copies[mutant.number], changed = write_copy(folder, files, texts, edits)
        if mutant.gate and not changed:
            raise Failure(f"mutant {mutant.number} ({mutant.name()}) changes nothing")
        with open(os.path.join(folder, "mutant.txt"), "w") as handle:
            handle.write(f"{mutant.module} {mutant.path} {mutant.kind or 'control'}\n")
    if options.copies_only:
        for mutant in mutants:
            print(f"{mutant.number:4d} {mutant.module} {mutant.name()}")
        return 0

    lock = threading.Lock()
    errors = []
    started = time.time()

    def work(mutant):
        try:
            run_mutant(mutant, copies[mutant.number], options)
        except Failure as error:
            mutant.error = str(error)
            with lock:
                errors.append(mutant)
        with lock:
            verdict = mutant.error or (f"{mutant.caught}  {mutant.line}"[:150] if mutant.line
                                       else "passes every run")
            print(f"{mutant.number:4d} {mutant.name()}: {verdict}", flush=True)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        list(pool.map(work, mutants))
    elapsed = time.time() - started

    # A listed mutant must survive, or its reason is wrong
    for mutant in mutants[1:]:
        reason = equivalents.get((mutant.path, mutant.kind))
        if reason and mutant.caught == "survived":
            mutant.caught = "equivalent"
        elif reason and not mutant.error:
            mutant.error = f"listed as equivalent but caught by {mutant.caught}: {mutant.line}"
            errors.append(mutant)

    # Table
    rows = [("#", "Gate", "Module", "Mutant", "Caught by", "First mismatch")]
    for mutant in mutants:
        caught = "error" if mutant.error else mutant.caught
        if mutant.gate is None and caught == "survived":
            caught = "passes every run"
        rows.append((str(mutant.number), mutant.path, mutant.module, mutant.kind or "control", caught,
                     mutant.error or mutant.line))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = "  ".join("=" * width for width in widths) + "  " + "=" * 14
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)) + "  " + rows[0][5], rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[5] for row in rows[1:]]
    lines.append(rule)
    listed = [mutant for mutant in mutants if mutant.caught == "equivalent"]
    if listed:
        lines += ["", "Equivalent mutants:", ""]
        lines += [f"{mutant.number} {mutant.path} {mutant.kind}: {equivalents[(mutant.path, mutant.kind)]}"
                  for mutant in listed]
    control = mutants[0]
    survivors = [mutant for mutant in mutants[1:] if mutant.caught == "survived"]
    summary = (f"{len(new)} gates ({total} instances), {len(mutants) - 1} mutants: "
               f"{sum(1 for m in mutants[1:] if m.caught and m.caught.startswith('lockstep'))} caught by lockstep, "
               f"{sum(1 for m in mutants[1:] if m.caught and m.caught.startswith('bench'))} by the testbench, "
               f"{len(listed)} equivalent, {len(survivors)} survived, {len(errors)} errors, {elapsed:.0f} s")
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "results.txt"), "w") as handle:
        handle.write("\n".join(lines + ["", summary]) + "\n")
    print(summary)

    status = 0
    if control.error or control.caught != "survived":
        print(f"GATE MUTANTS FAIL: the unchanged copy fails: {control.error or control.line}")
        status = 1
    for mutant in [mutant for mutant in errors if mutant.gate]:
        print(f"GATE MUTANTS FAIL: {mutant.name()}: {mutant.error}")
        status = 1
    for mutant in survivors:
        print(f"SURVIVOR {mutant.number} {mutant.name()}")
        status = 1
    print("GATE MUTANTS PASS" if status == 0 else "GATE MUTANTS FAIL")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, subprocess.CalledProcessError, OSError, KeyError, ValueError) as error:
        print(f"GATE MUTANTS FAIL: {error}")
        sys.exit(1)
