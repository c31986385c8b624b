#!/usr/bin/env python3
"""Verdict on the surviving mutants from their equivalence runs and port traces."""

import argparse
import sys
from pathlib import Path

OUTPUTS = ["rd_valid", "sts_parse_error", "sts_lost_word", "sts_short_frame", "scan_out", "rd_data"]
RESULTS = {0: "equivalent", 1: "not equivalent", 2: "no answer"}


def read_claims(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["mutant", "configuration", "number", "claim"]:
        sys.exit(f"survivors: {path} does not start with the columns mutant, configuration, number, claim")
    claims = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[3] not in ("equivalent", "differs"):
            sys.exit(f"survivors: line {number} of {path} cannot be read")
        claims[fields[0]] = {"draw": f"{fields[1]} {fields[2]}", "claim": fields[3]}
    return claims


def read_equivalence(folder):
    status = folder / "status.txt"
    if not status.exists():
        return None, 0, f"{status} is missing"
    code, seconds = (int(field) for field in status.read_text().split())
    reason = folder / "why.txt"
    why = reason.read_text().strip() if reason.exists() else f"{reason} is missing"
    return code, seconds, why


def read_trace(path):
    if not path.exists():
        return None
    return [line.split() for line in path.read_text().splitlines()]


def first_difference(design, mutant):
    for left, right in zip(design, mutant):
        if left != right:
            names = [name for name, a, b in zip(OUTPUTS, left[2:], right[2:]) if a != b]
            return f"cycle {left[1]} ({', '.join(names)})"
    if len(design) != len(mutant):
        return "trace lengths differ"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--claims", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--mutant", action="append", required=True)
    parser.add_argument("--seed", action="append", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    claims = read_claims(args.claims)
    folder = Path(args.dir)
    problems = []
    failed = set()

    # The design against its own translation must be proved, or no verdict below means anything.
    control, seconds, why = read_equivalence(folder / "design" / "equivalence")
    print(f"survivors: control, the design against its own translation: "
          f"{RESULTS.get(control, 'could not run')} ({seconds} s)")
    if control != 0:
        problems.append(f"the control run is not proved: {why}")
        failed.add("control")

    rows = ["| Mutant | Draw | Claim | Equivalence from reset | Time (s) | Port traces | Verdict |",
            "|---|---|---|---|---|---|---|"]
    for mutant in args.mutant:
        if mutant not in claims:
            sys.exit(f"survivors: {mutant} has no line in {args.claims}")
        claim = claims[mutant]["claim"]
        code, seconds, why = read_equivalence(folder / mutant / "equivalence")
        result = RESULTS.get(code, "could not run")
        differences = []
        cycles = 0
        for seed in args.seed:
            design = read_trace(folder / "design" / f"trace_{seed}.txt")
            trace = read_trace(folder / mutant / f"trace_{seed}.txt")
            if design is None or trace is None:
                problems.append(f"{mutant}: the traces of seed {seed} are missing")
                failed.add(mutant)
                continue
            cycles += len(design) - 1
            found = first_difference(design, trace)
            if found:
                differences.append(f"seed {seed} at {found}")
        traces = "; ".join(differences) if differences else f"same over {cycles} cycles"

        if claim == "equivalent" and code == 0 and not differences:
            verdict = "proved"
        elif claim == "equivalent" and code == 0:
            verdict = "proof and traces disagree"
        elif claim == "differs" and code == 1 and differences:
            verdict = "difference shown"
        elif code == 2:
            verdict = "not proved, no answer"
        elif code == 1 and not differences:
            verdict = "not proved, difference only inside"
        else:
            verdict = "claim not met"
        if verdict not in ("proved", "difference shown"):
            problems.append(f"{mutant} ({claims[mutant]['draw']}), claimed {claim}: {verdict}; {why}")
            failed.add(mutant)
        rows.append(f"| {mutant} | {claims[mutant]['draw']} | {claim} | {result} | {seconds} | {traces} | {verdict} |")

    table = "\n".join(rows) + "\n"
    Path(args.summary).write_text(table)
    print(table, end="")
    for problem in problems:
        print(f"survivors: {problem}")
    print(f"survivors: {len(args.mutant) + 1 - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
