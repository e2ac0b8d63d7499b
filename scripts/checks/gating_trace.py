#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SCOPES = ["dut", "dut.u_lane0", "dut.u_lane1", "dut.u_lane2", "dut.u_lane3"]
RESETS = ["core_rst_n", "ring_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
SHOWN = 3


class TraceError(Exception):
    pass


class Trace:
    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise TraceError(f"{path} is missing")
        if path.stat().st_size == 0:
            raise TraceError(f"{path} is empty")
        self.stream = path.open()
        self.line_number = 0
        self.scope = None
        self.ports = []
        self.pending = None
        self.read_header()

    def read_header(self):
        for line in self.stream:
            self.line_number += 1
            words = line.split()
            if len(words) == 2 and words[0] == "scope" and self.scope is None:
                self.scope = words[1]
            elif len(words) == 4 and words[0] == "port" and words[1] in ("in", "out") and words[3].isdigit():
                self.ports.append((words[2], words[1], int(words[3])))
            else:
                self.pending = line
                self.line_number -= 1
                break
        if self.scope is None or not self.ports:
            raise TraceError(f"{self.path}: no scope or port lines in its header")
        fields = "".join(f" [0-9a-f]{{{(width + 3) // 4}}}" for _, _, width in self.ports)
        self.pattern = re.compile(rf"(\d+){fields}\n?")

    def lines(self):
        if self.pending is not None:
            yield self.pending
        for line in self.stream:
            yield line

    def check(self, line, cycle):
        match = self.pattern.fullmatch(line)
        if not match:
            raise TraceError(f"{self.path} line {self.line_number}: cannot parse {line.strip()[:80]!r}")
        if int(match.group(1)) != cycle:
            raise TraceError(f"{self.path} line {self.line_number}: cycle {match.group(1)}, expected {cycle}")


class Mismatch:
    def __init__(self):
        self.cycles = 0
        self.first = []


def compare_scope(reference, candidate, release):
    """Return (cycles, release, mismatches by port) for one scope."""
    if reference.scope != candidate.scope:
        raise TraceError(f"{candidate.path}: scope {candidate.scope}, expected {reference.scope}")
    if reference.ports != candidate.ports:
        raise TraceError(f"{candidate.path}: port list differs from {reference.path}")
    names = [name for name, _, _ in reference.ports]
    outputs = [direction == "out" for _, direction, _ in reference.ports]
    resets = [names.index(name) for name in RESETS if name in names] if release is None else []
    mismatches = {}
    cycle = 0
    reference_lines = reference.lines()
    candidate_lines = candidate.lines()
    while True:
        reference_line = next(reference_lines, None)
        candidate_line = next(candidate_lines, None)
        if reference_line is None or candidate_line is None:
            extra_reference = reference_line is not None
            extra_candidate = candidate_line is not None
            break
        cycle += 1
        reference.line_number += 1
        candidate.line_number += 1
        reference.check(reference_line, cycle)
        if candidate_line != reference_line:
            candidate.check(candidate_line, cycle)
        if release is None and resets:
            values = reference_line.split()[1:]
            if all(int(values[index], 16) == 1 for index in resets):
                release = cycle
        if candidate_line == reference_line:
            continue
        reference_values = reference_line.split()[1:]
        candidate_values = candidate_line.split()[1:]
        for index, name in enumerate(names):
            if reference_values[index] == candidate_values[index]:
                continue
            if outputs[index] and (release is None or cycle < release):
                continue
            entry = mismatches.setdefault(name, Mismatch())
            entry.cycles += 1
            if len(entry.first) < SHOWN:
                entry.first.append((cycle, reference_values[index], candidate_values[index]))
    rest_reference = extra_reference + sum(1 for _ in reference_lines)
    rest_candidate = extra_candidate + sum(1 for _ in candidate_lines)
    if rest_reference or rest_candidate:
        raise TraceError(f"{candidate.scope}: {cycle + rest_reference} cycles in the reference, "
                         f"{cycle + rest_candidate} in the candidate")
    if cycle == 0:
        raise TraceError(f"{reference.path} holds no cycle")
    return cycle, release, mismatches


def compare_case(name, reference_folder, candidate_folder):
    """Print one verdict line for a case, with detail lines for a failure."""
    details = []
    release = None
    cycles = None
    try:
        for scope in SCOPES:
            reference = Trace(reference_folder / name / f"{scope}.trace")
            candidate = Trace(candidate_folder / name / f"{scope}.trace")
            scope_cycles, scope_release, mismatches = compare_scope(reference, candidate, release)
            if scope == "dut":
                if scope_release is None:
                    raise TraceError(f"{reference.path}: the resets are never all released")
                release = scope_release
                cycles = scope_cycles
            elif scope_cycles != cycles:
                raise TraceError(f"{scope}: {scope_cycles} cycles against {cycles} at the top")
            directions = {port: direction for port, direction, _ in reference.ports}
            for port, entry in mismatches.items():
                direction = directions[port]
                shown = ", ".join(f"cycle {cycle} {old} / {new}" for cycle, old, new in entry.first)
                details.append(f"  {scope}.{port} ({direction}put) differs in {entry.cycles} cycles: {shown}")
    except TraceError as error:
        print(f"FAIL gating_trace {name}: {error}")
        return False
    if details:
        print(f"FAIL gating_trace {name}: {len(details)} ports differ, outputs compared from cycle {release} "
              f"of {cycles}")
        for line in details:
            print(line)
        return False
    print(f"PASS gating_trace {name}: {cycles} cycles, outputs equal from cycle {release} "
          f"({cycles - release + 1} cycles at each of {len(SCOPES)} scopes), inputs equal in every cycle")
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two builds case by case.")
    parser.add_argument("reference", type=pathlib.Path, help="trace folder of the reference build")
    parser.add_argument("candidate", type=pathlib.Path, help="trace folder of the build under test")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    passed = sum(compare_case(name, args.reference, args.candidate) for name in args.cases)
    failed = len(args.cases) - passed
    print(f"gating_trace: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
