#!/usr/bin/env python3
# ==========================================================================
# throughput_set.py: sustained throughput over fixed workload sequences
# ==========================================================================

import argparse
import hashlib
import multiprocessing
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases  # noqa: E402

# Set of sequences
# The search for accepted seeds ends at 6200, so that a generator which
# refuses most seeds fails the check rather than runs on.
FIRST_SEED = 6001
SEQUENCES  = 50
LAST_SEED  = 6200

CASE_FILES      = ("coef.hex", "ctx.hex", "lvl.hex", "cost.hex", "seg.hex", "meta.hex")
GENERATOR_FILES = ("model/gen_cases.py", "model/rdoq_model.py")
STAMP           = "sequence.txt"
WORKLOAD_LINE   = re.compile(r"workload: (\d+) coefficients in (\d+) cycles, "
                             r"coef stall cycles (\d+), ctx stall cycles (\d+)$")


class Sequence:
    def __init__(self, seed):
        self.seed = seed
        self.refused = None
        self.error = None
        self.reused = False
        self.ctus = self.units = self.coefficients = 0
        self.cycles = self.coef_stalls = self.ctx_stalls = 0
        self.problem = None

    @property
    def name(self):
        return f"seed_{self.seed}"

    @property
    def figure(self):
        return self.coefficients / self.cycles


# ==========================================================================
# Sequences
# ==========================================================================

def generator_hash():
    digest = hashlib.sha256()
    for path in GENERATOR_FILES:
        with open(os.path.join(ROOT, path), "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def stamp_text(sequence, generator):
    return (f"generator {generator} seed {sequence.seed} ctus {sequence.ctus} units {sequence.units} "
            f"coefficients {sequence.coefficients}\n")


def reuse(sequence, folder, generator):
    """Takes the counts of a complete folder written by the same generator."""
    try:
        with open(os.path.join(folder, STAMP)) as handle:
            fields = handle.read().split()
    except OSError:
        return False
    if len(fields) != 10 or fields[1] != generator or fields[3] != str(sequence.seed):
        return False
    for file in CASE_FILES:
        path = os.path.join(folder, file)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return False
    sequence.ctus, sequence.units, sequence.coefficients = int(fields[5]), int(fields[7]), int(fields[9])
    sequence.reused = True
    return True


def write_sequence(arguments):
    seed, cases, generator, keep = arguments
    sequence = Sequence(seed)
    folder = os.path.join(cases, sequence.name)
    if keep and reuse(sequence, folder, generator):
        return sequence
    shutil.rmtree(folder, ignore_errors=True)

    # A failed assert of the generator refuses the seed; any other error stops the check.
    try:
        case = gen_cases.case_workload(seed, sequence.name)
        case.write(cases)
    except AssertionError as error:
        shutil.rmtree(folder, ignore_errors=True)
        frame = traceback.extract_tb(error.__traceback__)[-1]
        sequence.refused = f"{frame.line} ({os.path.basename(frame.filename)}:{frame.lineno})"
        if str(error):
            sequence.refused += f", value {error}"
        return sequence
    except Exception as error:
        shutil.rmtree(folder, ignore_errors=True)
        sequence.error = f"{type(error).__name__}: {error}"
        return sequence

    sequence.ctus, sequence.units, sequence.coefficients = case.ctus, len(case.units), case.coefficient_count()
    with open(os.path.join(folder, STAMP), "w") as handle:
        handle.write(stamp_text(sequence, generator))
    return sequence


def choose_set(cases, jobs, keep):
    """Accepted and refused sequences, in seed order."""
    generator = generator_hash()
    accepted, refused, errors = [], [], []
    seed = FIRST_SEED
    with multiprocessing.Pool(jobs) as pool:
        while len(accepted) < SEQUENCES and seed <= LAST_SEED and not errors:
            batch = list(range(seed, min(seed + SEQUENCES - len(accepted), LAST_SEED + 1)))
            seed = batch[-1] + 1
            for sequence in pool.map(write_sequence, [(s, cases, generator, keep) for s in batch]):
                if sequence.error:
                    errors.append(sequence)
                elif sequence.refused:
                    refused.append(sequence)
                else:
                    accepted.append(sequence)
    return accepted[:SEQUENCES], refused, errors


# ==========================================================================
# Runs
# ==========================================================================

def first_problem(lines):
    for pattern in ("BENCH FAIL", "%Error", "%Fatal"):
        for line in lines:
            if pattern in line:
                return line.strip()
    meaningful = [line for line in lines if line.strip() and not line.startswith("- ")]
    return meaningful[-1].strip() if meaningful else "empty log"


def run_sequence(sequence, bench, cases, logs, timeout):
    log = os.path.join(logs, f"{sequence.name}.log")
    case = os.path.relpath(os.path.join(cases, sequence.name), os.path.join(ROOT, "tests", "cases"))
    command = [bench, "+test=workload", f"+case={case}", "+period_ns=1.25"]
    if os.path.exists(log):
        os.remove(log)
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        sequence.problem = f"time-out after {timeout} s"
        return
    except OSError as error:
        sequence.problem = f"testbench does not start: {error}"
        return
    try:
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        sequence.problem = f"no log {log}"
        return

    meaningful = [line for line in lines if not line.startswith("- ")]
    if (code != 0 or any("%Error" in line or "BENCH FAIL" in line for line in lines)
            or not meaningful or meaningful[-1] != "BENCH PASS"):
        sequence.problem = f"exit {code}: {first_problem(lines)}"
        return
    found = [WORKLOAD_LINE.match(line) for line in lines if line.startswith("workload:")]
    if len(found) != 1 or not found[0]:
        sequence.problem = f"{len(found)} workload lines, or one that does not parse"
        return
    coefficients, sequence.cycles, sequence.coef_stalls, sequence.ctx_stalls = map(int, found[0].groups())

    # Every coefficient of the case must have been counted, so that the figure covers the whole sequence.
    if coefficients != sequence.coefficients:
        sequence.problem = f"the testbench counted {coefficients} coefficients of {sequence.coefficients}"
    elif sequence.cycles < 1:
        sequence.problem = f"span of {sequence.cycles} cycles"


# ==========================================================================
# Report
# ==========================================================================

def table(sequences):
    header = ("Seed", "CTUs", "Units", "Coefficients", "Cycles", "Coef/cycle", "Coef stalls", "Ctx stalls")
    rows = []
    for sequence in sequences:
        if sequence.problem:
            measured = ("failed", "", "", "")
        else:
            measured = (f"{sequence.cycles:,}", f"{sequence.figure:.3f}", f"{sequence.coef_stalls:,}",
                        f"{sequence.ctx_stalls:,}")
        rows.append((str(sequence.seed), str(sequence.ctus), str(sequence.units), f"{sequence.coefficients:,}")
                    + measured)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.rjust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="sustained throughput of rdoq over a fixed set of workload sequences")
    parser.add_argument("--bench", required=True, help="testbench binary, built from tb/rdoq_tb.sv")
    parser.add_argument("--out", default="build/throughput")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--bar", type=float, default=2.8, help="least coefficients per cycle of the set")
    parser.add_argument("--timeout", type=int, default=600, help="limit of one run in seconds")
    parser.add_argument("--reuse", action="store_true",
                        help="keep a sequence whose folder is complete and whose generator is unchanged")
    options = parser.parse_args()

    bench = os.path.abspath(options.bench)
    out = os.path.abspath(options.out)
    cases = os.path.join(out, "cases")
    logs = os.path.join(out, "runs")

    def verdict(status, text):
        print(f"{status} rdoq-throughput {text}")
        return 0 if status == "PASS" else 1

    # The refusals of the generator are its asserts, which python -O drops.
    if not __debug__:
        return verdict("FAIL", "the generator's asserts are off (python -O)")
    if not os.access(bench, os.X_OK):
        return verdict("FAIL", f"no testbench at {bench}")
    os.makedirs(cases, exist_ok=True)
    shutil.rmtree(logs, ignore_errors=True)
    os.makedirs(logs)

    # Sequences
    started = time.time()
    sequences, refused, errors = choose_set(cases, options.jobs, options.reuse)
    generation = time.time() - started
    reused = sum(1 for sequence in sequences if sequence.reused)
    print(f"generation: {len(sequences)} sequences ({reused} kept from an earlier run), "
          f"{len(refused)} refused, {generation:.0f} s")
    for sequence in refused:
        print(f"refused seed {sequence.seed}: {sequence.refused}")
    if errors:
        for sequence in errors:
            print(f"generator error at seed {sequence.seed}: {sequence.error}")
        return verdict("FAIL", f"the generator failed at seed {errors[0].seed}")
    if len(sequences) != SEQUENCES:
        return verdict("FAIL", f"{len(sequences)} sequences accepted up to seed {LAST_SEED}, {SEQUENCES} needed")

    # Runs
    started = time.time()
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        list(pool.map(lambda sequence: run_sequence(sequence, bench, cases, logs, options.timeout), sequences))
    runs = time.time() - started

    # Report
    lines = table(sequences)
    failed = [sequence for sequence in sequences if sequence.problem]
    lines += [f"failed seed {sequence.seed}: {sequence.problem} (log {logs}/{sequence.name}.log)"
              for sequence in failed]
    lines.append(f"refused seeds: {', '.join(str(sequence.seed) for sequence in refused) or 'none'}")
    lines.append(f"generation {generation:.0f} s, runs {runs:.0f} s, {options.jobs} at a time")
    if failed:
        status, text = "FAIL", (f"{len(failed)} of {SEQUENCES} sequences failed "
                                f"(seeds {', '.join(str(sequence.seed) for sequence in failed)})")
    else:
        coefficients = sum(sequence.coefficients for sequence in sequences)
        cycles = sum(sequence.cycles for sequence in sequences)
        figure = coefficients / cycles
        lowest = min(sequences, key=lambda sequence: sequence.figure)
        highest = max(sequences, key=lambda sequence: sequence.figure)
        lines.append(f"set: {coefficients:,} coefficients in {cycles:,} cycles, {figure:.3f} coefficients per cycle")
        lines.append(f"lowest {lowest.figure:.3f} (seed {lowest.seed}), highest {highest.figure:.3f} "
                     f"(seed {highest.seed})")
        status = "PASS" if figure >= options.bar else "FAIL"
        text = (f"{figure:.3f} coefficients per cycle over {SEQUENCES} sequences (lowest {lowest.figure:.3f}, "
                f"seed {lowest.seed}), {'at least' if status == 'PASS' else 'below'} {options.bar}")
    lines.append(f"{status} rdoq-throughput {text}")
    with open(os.path.join(out, "results.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
