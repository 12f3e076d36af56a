#!/usr/bin/env python3
# ============================================================================
# compare_sdc.py  Slack from the project SDC against the written SDC
# ============================================================================
"""usage: compare_sdc.py [--jobs N] [--limit PS] REPORT MODE=PROJECT_SDC:WRITTEN_SDC...

Runs scripts/mode_slack.tcl from the repository root with the timing tool
named by VIEWS_TOOL. VIEW_ODB, TIMING_CORNERS, the libraries and the
parasitics of each corner come from the environment, as for the tool.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SLACK_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mode_slack.tcl")


def run_session(tool, threads, corners, sdc, log):
    environment = dict(os.environ, TIMING_CORNERS=" ".join(corners), MODE_SDC=sdc)
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit", SLACK_TCL]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    found = {}
    with open(log) as output:
        for line in output:
            match = re.match(r"SLACK (\S+) (setup|hold) (\S+)$", line.strip())
            if match:
                found[(match.group(1), match.group(2))] = float(match.group(3))
    missing = [(corner, check) for corner in corners for check in ("setup", "hold")
               if (corner, check) not in found]
    if status != 0 or missing:
        raise RuntimeError(f"{log}: exit {status}, no slack for {missing}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--limit", type=float, default=0.5)
    parser.add_argument("report")
    parser.add_argument("modes", nargs="+")
    options = parser.parse_args()

    tool = os.environ["VIEWS_TOOL"]
    threads = int(os.environ.get("VIEWS_THREADS", "1"))
    corners = os.environ["TIMING_CORNERS"].split()
    logs = os.path.join(os.path.dirname(os.path.abspath(options.report)), "logs", "sdc_check")
    os.makedirs(os.path.dirname(logs), exist_ok=True)

    # Sessions: each mode and SDC once with every corner loaded, as the
    # written SDC was made, and once for each corner alone, as sign-off
    # times it. Alone, the project SDC refers its budgets to the register
    # nearest the mean clock arrival at that corner, which can differ from
    # the one that the written SDC holds. Those rows are shown and not
    # judged.
    sessions = []
    for entry in options.modes:
        mode, files = entry.split("=", 1)
        project, written = files.split(":", 1)
        for source, sdc in (("project", project), ("written", written)):
            sessions.append((mode, source, "joint", tuple(corners), sdc))
            for corner in corners:
                sessions.append((mode, source, "alone", (corner,), sdc))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = {}
        for mode, source, kind, loaded, sdc in sessions:
            log = f"{logs}.{mode}.{source}.{kind}.{'_'.join(loaded)}.log"
            futures[pool.submit(run_session, tool, threads, loaded, sdc, log)] = (mode, source, kind)
        for future in concurrent.futures.as_completed(futures):
            mode, source, kind = futures[future]
            for (corner, check), slack in future.result().items():
                results[(mode, kind, corner, check, source)] = slack

    header = f"{'mode':<6} {'session':<8} {'corner':<6} {'check':<6} {'project ps':>11} {'written ps':>11} {'diff ps':>8}"
    lines = [header, "-" * len(header)]
    failed = []
    for entry in options.modes:
        mode = entry.split("=", 1)[0]
        for kind in ("joint", "alone"):
            for corner in corners:
                for check in ("setup", "hold"):
                    project = results[(mode, kind, corner, check, "project")]
                    written = results[(mode, kind, corner, check, "written")]
                    difference = written - project
                    lines.append(f"{mode:<6} {kind:<8} {corner:<6} {check:<6} "
                                 f"{project:>11.3f} {written:>11.3f} {difference:>8.3f}"
                                 f"{'' if kind == 'joint' else '  shown'}")
                    if kind == "joint" and abs(difference) > options.limit:
                        failed.append(f"{mode} {kind} {corner} {check}")
    verdict = (f"FAIL written SDC differs by more than {options.limit} ps: {', '.join(failed)}"
               if failed else f"PASS written SDC within {options.limit} ps of the project SDC, all corners loaded")
    lines.append(verdict)

    with open(options.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
