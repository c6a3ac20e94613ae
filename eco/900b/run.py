#!/usr/bin/env python3
# Stepping B ECO, in up to three routing attempts

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PREFIXES = ("apply:", "route:", "splice:", "check:", "[ERROR", "Traceback", "Error")


def log(message):
    print(f"eco: {message}", flush=True)


def step(script, arguments, log_path):
    """Run one of the ECO's OpenROAD scripts, keeping its log and showing its own lines."""
    command = ["openroad", "-python", "-exit", "-no_init", str(HERE / script)] + [str(a) for a in arguments]
    with open(log_path, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if line.startswith(PREFIXES):
                print(line.rstrip(), flush=True)
        process.wait()
    if process.returncode:
        sys.exit(f"eco: {script} failed, see {log_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the grade's routed database")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bottom", default="M2")
    parser.add_argument("--top", default="M4")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reroute", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = Path(args.work)

    # Route in up to three attempts
    # 1: the changed nets alone, every other net held.
    # 2: spare gates at whose pins violations were left are replaced by others.
    # 3: as 2, and the held nets in the remaining violations that lie below the top layer are
    #    routed again as well, which leaves the reused masks as they are.
    avoid = []
    reroute = list(args.reroute)
    attempts = []
    success = None
    for number in (1, 2, 3):
        folder = work / f"attempt{number}"
        folder.mkdir(parents=True, exist_ok=True)
        log(f"attempt {number}: avoiding {' '.join(avoid) or 'no spare gate'}, "
            f"routing again {' '.join(reroute) or 'no held net'}")
        step("apply.py", ["--start", args.start, "--patch", args.patch, "--work", folder, "--top", args.top,
                          "--avoid", *avoid, "--reroute", *reroute], folder / "apply.log")
        step("route.py", ["--def", folder / "patched.def", "--lef", *args.lef, "--plan", folder / "plan.json",
                          "--out", folder / "routed.def", "--drc", folder / "route_drc.rpt",
                          "--summary", folder / "route.json", "--bottom", args.bottom, "--top", args.top,
                          "--threads", args.threads], folder / "route.log")
        summary = json.loads((folder / "route.json").read_text())
        attempts.append({"attempt": number, "avoid": list(avoid), "reroute": list(reroute),
                         "violations": summary["violations"], "own_net": summary["own_net"],
                         "blocked_spares": summary["blocked_spares"],
                         "held_neighbours": summary["held_neighbours"]})
        log(f"attempt {number}: {summary['violations']} violations")
        if summary["violations"] == 0:
            success = folder
            break
        avoid = sorted(set(avoid) | set(summary["blocked_spares"]))
        if number == 2:
            below = [name for name, held_below in summary["held_neighbours"].items() if held_below]
            reroute = sorted(set(reroute) | set(below))
    (work / "attempts.json").write_text(json.dumps(attempts, indent=1) + "\n")
    if success is None:
        sys.exit(f"eco: no attempt routed the change between {args.bottom} and {args.top} without violations; "
                 "see attempts.json, and the fallback with every signal layer free in flow/g900b_eco.mk")

    # Splice the routing into the patched database and check it against the start
    for name in ("plan.json", "route.json", "route_drc.rpt"):
        shutil.copy(success / name, work / name)
    step("splice.py", ["--odb", success / "patched.odb", "--routed", success / "routed.def",
                       "--plan", success / "plan.json", "--top", args.top, "--out", f"{args.out}.tmp"],
         work / "splice.log")
    step("check.py", ["--start", args.start, "--final", f"{args.out}.tmp", "--changed", success / "plan.json",
                      "--top", args.top, "--report", work / "check.txt"], work / "check.log")
    if "result PASS" not in (work / "check.txt").read_text():
        sys.exit("eco: the database check failed")
    Path(f"{args.out}.tmp").rename(args.out)
    log(f"wrote {args.out} from attempt {success.name[-1]}")


if __name__ == "__main__":
    main()
