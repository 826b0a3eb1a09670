#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_judge.py : flat slack and core_clk skew from session tables
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

# Limits of the specification, in ps
SKEW_MAX_PS = 100.0
NEIGHBOUR_SKEW_MAX_PS = 30.0

# Hold is judged at SS as well as at FF, since the core_clk skew grows at SS
CHECKS_OF_CORNER = {"ss": ("setup", "hold"), "ff": ("hold",)}
SKEWED_KINDS = ("chain", "command")
HOPS_EXPECTED = 20

ROW_FIELDS = {
    "session": 2, "input": 2, "annotation": 2, "unannotated": 2, "period": 2,
    "worst": 5, "hop": 4, "hop_path": 5, "hop_register": 3,
    "falling_edge": 1, "unclocked": 1, "clock_pin": 4, "end": 0,
}


class Unreadable(Exception):
    pass


class Session:
    def __init__(self, path):
        self.path = path
        self.inputs = {}
        self.annotation = None
        self.unannotated = []
        self.worst = {}
        self.hops = {}
        self.hop_paths = {}
        self.hop_registers = defaultdict(lambda: {"launch": [], "capture": []})
        self.falling = []
        self.unclocked = []
        self.clock_pins = []
        self.read()

    def read(self):
        if not self.path.is_file():
            raise Unreadable(f"{self.path} is missing")
        rows = [line.split("\t") for line in self.path.read_text().splitlines()]
        if not rows or rows[0][0] != "session" or rows[-1] != ["end"]:
            raise Unreadable(f"{self.path} is incomplete")
        for number, row in enumerate(rows, 1):
            kind, fields = row[0], row[1:]
            if ROW_FIELDS.get(kind) != len(fields):
                raise Unreadable(f"{self.path} line {number} is not understood: {' '.join(row)}")
            try:
                self.take(kind, fields)
            except ValueError:
                raise Unreadable(f"{self.path} line {number} has a bad number: {' '.join(row)}")

    def take(self, kind, fields):
        if kind == "session":
            self.mode, self.corner = fields
        elif kind == "input":
            self.inputs[fields[0]] = fields[1]
        elif kind == "annotation":
            self.annotation = (int(fields[0]), int(fields[1]))
        elif kind == "unannotated":
            self.unannotated.append(" ".join(fields))
        elif kind == "worst":
            self.worst[fields[1]] = (float(fields[2]), fields[3], fields[4])
        elif kind == "hop":
            self.hops[fields[0]] = tuple(fields[1:])
        elif kind == "hop_path":
            self.hop_paths[fields[0], fields[1]] = (float(fields[2]), fields[3], fields[4])
        elif kind == "hop_register":
            self.hop_registers[fields[0]][fields[1]].append(fields[2])
        elif kind == "falling_edge":
            self.falling.append(fields[0])
        elif kind == "unclocked":
            self.unclocked.append(fields[0])
        elif kind == "clock_pin":
            # A pin's arrival is taken midway between its early and late
            # arrival, so the 5% derates do not count as skew.
            name, owner, early, late = fields
            self.clock_pins.append((name, owner, (float(early) + float(late)) / 2))

    def stale_inputs(self):
        made = self.path.stat().st_mtime
        found = []
        for name, path in self.inputs.items():
            source = Path(path)
            if not source.is_file():
                found.append(f"{name} {path} is gone")
            elif source.stat().st_mtime > made:
                found.append(f"{name} {path} is newer than the table")
        return found

    @property
    def label(self):
        return f"{self.mode} {self.corner.upper()}"


class Verdict:
    def __init__(self):
        self.failures = 0

    def line(self, passed, text, details=()):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        for detail in list(details)[:20]:
            print(f"     {detail}")
        self.failures += not passed


def judge_timing(session, verdict):
    count, loadless = session.annotation or (None, None)
    if count is None:
        verdict.line(False, f"parasitics {session.label}: no annotation row")
    else:
        verdict.line(count == 0,
                     f"parasitics {session.label}: {count} loaded drivers without parasitics, "
                     f"{loadless} drivers without a load",
                     session.unannotated)

    checks = CHECKS_OF_CORNER.get(session.corner)
    if checks is None:
        verdict.line(False, f"flat timing {session.label}: the corner is timed for skew alone")
        return
    for check in checks:
        if check not in session.worst:
            verdict.line(False, f"flat {check} {session.label}: no worst path")
            continue
        slack, start, end = session.worst[check]
        verdict.line(slack >= 0, f"flat {check} {session.label}: worst {slack:+.1f} ps, {start} to {end}")
    if session.unclocked:
        verdict.line(False, f"clocked registers {session.label}: {len(session.unclocked)} register "
                            "clock pins get no clock, so their paths are not timed", session.unclocked)
    else:
        verdict.line(True, f"clocked registers {session.label}: every register clock pin gets a clock")

    if len(session.hops) != HOPS_EXPECTED:
        verdict.line(False, f"hops {session.label}: {len(session.hops)} listed, {HOPS_EXPECTED} expected")
    for name, (kind, launch_tile, capture_tile) in session.hops.items():
        for check in checks:
            if (name, check) not in session.hop_paths:
                verdict.line(False, f"hop {name} {check} {session.label}: no path")
                continue
            slack, start, end = session.hop_paths[name, check]
            if not start.startswith(launch_tile + "/") or not end.startswith(capture_tile + "/"):
                verdict.line(False, f"hop {name} {check} {session.label}: the worst path runs "
                                    f"from {start} to {end}, not from {launch_tile} to {capture_tile}")
                continue
            verdict.line(slack >= 0,
                         f"hop {name} {check} {session.label}: {slack:+.1f} ps ({kind}, {start} to {end})")


def judge_skew(session, verdict):
    latency = {name: time for name, _, time in session.clock_pins}
    owners = defaultdict(int)
    for _, owner, _ in session.clock_pins:
        owners[owner] += 1
    tiles = [owner for owner in owners if owner != "top"]
    if session.falling:
        verdict.line(False, f"core_clk skew {session.label}: {len(session.falling)} registers on the "
                            "falling edge, which this check does not measure", session.falling)
        return
    if "top" not in owners or len(tiles) != 8:
        verdict.line(False, f"core_clk skew {session.label}: register pins found in the top "
                            f"and {len(tiles)} tiles, not in the top and 8 tiles")
        return
    unclocked = [name for name, time in latency.items() if not math.isfinite(time)]
    if unclocked:
        verdict.line(False, f"core_clk skew {session.label}: {len(unclocked)} register clock pins "
                            "get no clock", unclocked)
        return
    early = min(latency, key=latency.get)
    late = max(latency, key=latency.get)
    spread = latency[late] - latency[early]
    verdict.line(spread <= SKEW_MAX_PS,
                 f"core_clk skew {session.label}: {spread:.1f} ps over {len(latency)} register pins "
                 f"({owners['top']} in the top, {min(owners[tile] for tile in tiles)} to "
                 f"{max(owners[tile] for tile in tiles)} a tile), limit {SKEW_MAX_PS:.0f} ps",
                 [f"earliest {latency[early]:.1f} ps at {early}", f"latest {latency[late]:.1f} ps at {late}"])

    # A hop's skew is the largest difference between any of its launch
    # registers and any of its capture registers, joined by a path or not.
    for name, (kind, launch_tile, capture_tile) in session.hops.items():
        registers = session.hop_registers[name]
        launch = [pin for pin in registers["launch"] if pin in latency]
        capture = [pin for pin in registers["capture"] if pin in latency]
        if not launch or not capture:
            verdict.line(False, f"neighbour skew {name} {session.label}: {len(launch)} launch and "
                                f"{len(capture)} capture registers with an arrival")
            continue
        extremes = [(abs(latency[capture_pin] - latency[launch_pin]), launch_pin, capture_pin)
                    for launch_pin in (min(launch, key=latency.get), max(launch, key=latency.get))
                    for capture_pin in (min(capture, key=latency.get), max(capture, key=latency.get))]
        skew, first, second = max(extremes)
        text = (f"neighbour skew {name} {session.label}: {skew:.1f} ps, {len(launch)} launch registers "
                f"in {launch_tile}, {len(capture)} capture registers in {capture_tile}")
        if kind in SKEWED_KINDS:
            verdict.line(skew <= NEIGHBOUR_SKEW_MAX_PS, f"{text}, limit {NEIGHBOUR_SKEW_MAX_PS:.0f} ps",
                         [f"{first} against {second}"])
        else:
            print(f"note {text}, {kind} legs are not judged")
    if len(session.hops) != HOPS_EXPECTED:
        verdict.line(False, f"hops {session.label}: {len(session.hops)} listed, {HOPS_EXPECTED} expected")


def main():
    parser = argparse.ArgumentParser(description="Judge flat timing session tables.")
    parser.add_argument("check", choices=("timing", "skew"))
    parser.add_argument("tables", nargs="+", type=Path)
    arguments = parser.parse_args()

    verdict = Verdict()
    for path in arguments.tables:
        try:
            session = Session(path)
        except Unreadable as error:
            verdict.line(False, f"flat {arguments.check}: {error}")
            continue
        stale = session.stale_inputs()
        if stale:
            verdict.line(False, f"flat {arguments.check}: {path} no longer matches its inputs", stale)
            continue
        if "FAULTS" in session.inputs:
            print(f"note {session.label} has faults from {session.inputs['FAULTS']}")
        if arguments.check == "timing":
            judge_timing(session, verdict)
        else:
            judge_skew(session, verdict)

    if verdict.failures:
        print(f"flat {arguments.check}: {verdict.failures} FAIL lines")
        sys.exit(1)
    print(f"flat {arguments.check}: all checks passed")


if __name__ == "__main__":
    main()
