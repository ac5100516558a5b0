#!/usr/bin/env python3
"""Protocol model runs"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field

HERE = os.path.dirname(os.path.abspath(__file__))

OWNERSHIP = {"WITH_INVALIDATION": "false", "WITH_WALK_CACHE": "false"}
INVALIDATION = {"LOADS": "2", "SWITCHES": "0"}
A0 = {"REVISION_B0": "false"}
FILL_A0 = {"REVISION_B0": "false"}
FILL_B0 = {"REVISION_B0": "true"}
A0_EXCUSED = {"REVISION_B0": "false", "EXCUSE_ERRATUM_STAGED": "true",
              "EXCUSE_ERRATUM_PROMOTED": "true"}

STAGED_STALE = 'invariant "no stale translation after inv_ack"'
AD_KEPT = 'invariant "committed accessed/dirty write kept"'
AD_AFTER_ACK = 'invariant "no accessed/dirty write after inv_ack"'
HEAD_PROGRESS = 'liveness "ROB head progresses"'
PASSED_FLAGGED = 'invariant "no walk that passed the hand-off compare is flagged"'


def assertion(message):
    return 'assertion "%s"' % message


def mutant(fix):
    return {"FIX_" + fix: "false"}


@dataclass
class Run:
    name: str
    model: str
    what: str
    settings: dict = field(default_factory=dict)
    expect: object = None
    liveness: bool = True

    @property
    def expected(self):
        """The failures that the run accepts, none for a run that must pass."""
        if self.expect is None:
            return (None,)
        if isinstance(self.expect, tuple):
            return self.expect
        return (self.expect,)


RUNS = [
    # Fill buffer and bank write enable, cycle by cycle, at the full sweep length
    Run("fill_pipeline_a0", "fill_pipeline.m", "A0 fill buffer: the erratum",
        FILL_A0, expect=STAGED_STALE),
    Run("fill_pipeline_a0_only", "fill_pipeline.m", "A0 with the erratum excused: no other escape",
        {**FILL_A0, "EXCUSE_ERRATUM": "true"}),
    Run("fill_pipeline_b0", "fill_pipeline.m", "B0 fill buffer with one flag per entry", FILL_B0),
    Run("fill_pipeline_b0_wait", "fill_pipeline.m", "B0 with one walk: the fill's wait is bounded",
        {**FILL_B0, "WALKS": "1", "CHECK_FILL_WAIT": "true"}),
    Run("fill_pipeline_b0_unfair", "fill_pipeline.m",
        "B0 with one walk and no aging: a fill can wait without bound",
        {**FILL_B0, "WALKS": "1", "CHECK_FILL_WAIT": "true", **mutant("AGING")},
        expect='invariant "fill waits for a bounded time"'),
    Run("fill_pipeline_b0_every_cycle", "fill_pipeline.m",
        "B0 flag set by VMID in every active cycle (DR-13)",
        {**FILL_B0, **mutant("FLAG_FIRST_CYCLE")}, expect=PASSED_FLAGGED),
    Run("fill_pipeline_b0_no_cancel", "fill_pipeline.m",
        "sweep clear not cancelled by a fill after the read (DR-15)",
        {**FILL_B0, **mutant("SWEEP_CANCEL")},
        expect=assertion("sweep clears a translation that the invalidation does not match")),
    Run("fill_pipeline_b0_armed", "fill_pipeline.m",
        "B0 flag outside the write-enable term: an armed write goes ahead",
        {**FILL_B0, **mutant("FLAG_AT_WRITE_ENABLE")}, expect=STAGED_STALE),
    Run("fill_pipeline_b0_no_handoff", "fill_pipeline.m",
        "B0 without the hand-off compare",
        {**FILL_B0, **mutant("HANDOFF_MATCH")}, expect=STAGED_STALE),

    # Messages without invalidation: squash, commit, wrap, rows, switch
    Run("messages_ownership", "messages.m", "ownership configuration", OWNERSHIP),
    Run("messages_dr1", "messages.m", "allocation ignores squashes in flight (DR-1)",
        {**OWNERSHIP, **mutant("ALLOC_SQUASH")},
        expect=(assertion("response to a squashed load"),
                assertion("head reservation given to a load that is not the head"))),
    Run("messages_dr2", "messages.m", "a fill leaves other row links set (DR-2)",
        {**OWNERSHIP, **mutant("ROW_LINK")},
        expect=assertion("L2 TLB fill of a translation its owner did not use")),
    Run("messages_dr3", "messages.m", "committed entries take part in squash compares (DR-3)",
        {**OWNERSHIP, **mutant("COMMITTED_BIT")}, expect=AD_KEPT),
    Run("messages_commit_first", "messages.m", "squash applied before a same-cycle commit",
        {**OWNERSHIP, **mutant("COMMIT_FIRST")}, expect=AD_KEPT),
    Run("messages_case1", "messages.m", "a lookup answers from a row cleared in flight (case 1)",
        {**OWNERSHIP, **mutant("REREAD")},
        expect=assertion("L2 TLB fill of a translation its owner did not use")),
    Run("messages_case2", "messages.m", "the row link is set at allocation (case 2)",
        {**OWNERSHIP, **mutant("OWN_LINK")},
        expect=assertion("L2 TLB fill of a translation its owner did not use")),
    Run("messages_case5", "messages.m", "an older hit uses a younger owner's pending entry (case 5)",
        {**OWNERSHIP, **mutant("OLDER_PENDING_MISS")}, expect=AD_KEPT),
    Run("messages_switch", "messages.m", "a switch leaves the held L2 TLB fill",
        {**OWNERSHIP, **mutant("SWITCH_WITHDRAW")},
        expect=assertion("L2 TLB fill of an old generation")),
    Run("messages_head", "messages.m", "one log chunk, reserved for the head",
        {**OWNERSHIP, "CHUNKS": "1"}),
    Run("messages_head_unreserved", "messages.m", "one log chunk, not reserved",
        {**OWNERSHIP, "CHUNKS": "1", **mutant("HEAD_RESERVE")}, expect=HEAD_PROGRESS),
    Run("messages_reset_head", "messages.m", "no head known after reset",
        {**OWNERSHIP, "OTHER_AT_HEAD": "false", "HEAD_KNOWN": "false"}, expect=HEAD_PROGRESS),

    # Messages with invalidation and the walk cache
    Run("messages_invalidation", "messages.m", "invalidation configuration (no liveness)",
        INVALIDATION, liveness=False),
    Run("messages_invalidation_progress", "messages.m",
        "invalidation configuration without the walk cache: the ROB head progresses",
        {**INVALIDATION, "WITH_WALK_CACHE": "false"}),
    Run("messages_dr4_held", "messages.m", "a held L2 TLB fill is not withdrawn (DR-4)",
        {**INVALIDATION, **mutant("HELD_WITHDRAW")},
        expect=assertion("L2 TLB fill of an invalidated translation")),
    Run("messages_dr4_drain", "messages.m", "the drain register is not matched (DR-4)",
        {**INVALIDATION, **mutant("DRAIN_MATCH")}, expect=STAGED_STALE),
    Run("messages_case3", "messages.m", "inv_ack does not wait for committed A/D writes (case 3)",
        {**INVALIDATION, **mutant("ACK_WAITS_AD")}, expect=AD_AFTER_ACK),
    Run("messages_inv_commit", "messages.m", "the log match ignores commits in flight",
        {**INVALIDATION, **mutant("INV_SEES_COMMIT")}, expect=AD_KEPT),
    Run("messages_a0", "messages.m", "A0: the erratum stages a stale translation",
        {**INVALIDATION, **A0}, expect=STAGED_STALE),
    Run("messages_a0_promoted", "messages.m", "A0: the erratum reaches the L2 TLB",
        {**INVALIDATION, **A0, "EXCUSE_ERRATUM_STAGED": "true"},
        expect=assertion("L2 TLB fill of an invalidated translation")),
    Run("messages_a0_only", "messages.m", "A0 with the erratum excused: no other escape",
        {**INVALIDATION, **A0_EXCUSED}, liveness=False),
    Run("messages_dr4_handoff", "messages.m", "A0 without the hand-off compare (DR-4)",
        {**INVALIDATION, **A0_EXCUSED, **mutant("HANDOFF_MATCH")}, expect=STAGED_STALE),
]


def write_variant(run, build):
    """Copy the model with the run's constants and return the path."""
    with open(os.path.join(HERE, run.model)) as source:
        text = source.read()
    for name, value in run.settings.items():
        pattern = re.compile(r"^(  %s: )[^;]+;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(r"\g<1>%s;" % value, text)
        if count != 1:
            raise SystemExit("%s: constant %s not found once in %s" % (run.name, name, run.model))
    if not run.liveness:
        text, count = re.subn(r"^liveness \"[^\"]*\"\n[^;]*;\n", "", text, flags=re.MULTILINE)
        if count == 0:
            raise SystemExit("%s: no liveness property to remove" % run.name)
    path = os.path.join(build, run.name + ".m")
    with open(path, "w") as variant:
        variant.write(text)
    return path


def outcome(log):
    """Return None when no error was found, else the failed property."""
    if "No error found." in log:
        return None
    match = re.search(r'invariant "([^"]+)" failed', log)
    if match:
        return 'invariant "%s"' % match.group(1)
    match = re.search(r'liveness property "([^"]+)" violated', log)
    if match:
        return 'liveness "%s"' % match.group(1)
    match = re.search(r"Assertion failed: \S+: (.+)", log)
    if match:
        return 'assertion "%s"' % match.group(1).strip()
    match = re.search(r"^\t(.+ within rule .+)$", log, re.MULTILINE)
    if match:
        return "runtime error: " + match.group(1)
    return "no result"


def states(log):
    match = re.search(r"(\d+) states, (\d+) rules fired", log)
    return int(match.group(1)) if match else 0


def build_one(run, build, threads):
    """Generate and compile the checker of one run; return the run's name."""
    source = write_variant(run, build)
    program = os.path.join(build, run.name)
    subprocess.run(["rumur", "--quiet", "--threads", str(threads), "--deadlock-detection", "off",
                    "--colour", "off", "--output", program + ".c", source], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", program, program + ".c", "-lpthread"], check=True)
    return run.name


def run_one(run, build, limit):
    program = os.path.join(build, run.name)
    start = time.monotonic()
    try:
        result = subprocess.run([program], capture_output=True, text=True, timeout=limit)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
    seconds = time.monotonic() - start
    with open(program + ".log", "w") as out:
        out.write(log)
    found = "timed out after %d s" % limit if log.endswith("timed out\n") else outcome(log)
    return found, seconds, states(log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=280, help="seconds allowed for one run")
    parser.add_argument("--only", nargs="*", help="run only these names")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    runs = [run for run in RUNS if not args.only or run.name in args.only]
    if args.list:
        for run in runs:
            print("%-26s %s" % (run.name, run.what))
        return 0
    if shutil.which("rumur") is None:
        print("rumur is not installed (Debian package rumur)")
        return 1
    os.makedirs(args.build, exist_ok=True)

    # Compile the checkers side by side, one per thread
    print("compiling %d checkers" % len(runs), flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for name in pool.map(lambda run: build_one(run, args.build, args.threads), runs):
            print("       compiled " + name, flush=True)

    misses = []
    summary = []
    for number, run in enumerate(runs, 1):
        expected = " or ".join(text or "no error" for text in run.expected)
        print("[%d/%d] %s: %s, expect %s" % (number, len(runs), run.name, run.what, expected),
              flush=True)
        found, seconds, count = run_one(run, args.build, args.limit)
        found_text = found or "no error"
        verdict = "ok" if found in run.expected else "MISS"
        print("       %s: %s after %.1f s and %d states" % (verdict, found_text, seconds, count),
              flush=True)
        summary.append("%s\t%s\t%.1f\t%d\t%s" % (run.name, verdict, seconds, count, found_text))
        if verdict != "ok":
            misses.append(run.name)

    with open(os.path.join(args.build, "summary.tsv"), "w") as out:
        out.write("run\tverdict\tseconds\tstates\tresult\n")
        out.write("\n".join(summary) + "\n")
    print("%d passed, %d failed" % (len(runs) - len(misses), len(misses)))
    if misses:
        print("unexpected results: " + ", ".join(misses))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
