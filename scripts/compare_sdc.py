#!/usr/bin/env python3
# ============================================================================
# compare_sdc.py  Slack from the project SDC against the written SDC
# ============================================================================
"""usage: compare_sdc.py [--jobs N] [--limit PS] [--signoff REPORT_JSON] REPORT MODE.CORNER=PROJECT_SDC:WRITTEN_SDC...

Runs scripts/mode_slack.tcl from the repository root with the timing tool
named by VIEWS_TOOL, one session for each SDC with its corner alone, as
sign-off times it. VIEW_ODB, the libraries and the parasitics of each corner
come from the environment, as for the tool. Besides the worst setup and hold
slack, the worst slack through each port must agree, and a port that has a
path with one SDC must have one with the other. With --signoff, the written
SDC's worst slack is also held to the slack that a whole sign-off run
reported.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

SLACK_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mode_slack.tcl")
SIGNOFF_CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}


def run_session(tool, threads, corners, sdc, log):
    environment = dict(os.environ, TIMING_CORNERS=" ".join(corners), MODE_SDC=sdc)
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit", SLACK_TCL]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    found = {}
    ports = {}
    with open(log) as output:
        for line in output:
            match = re.match(r"SLACK (\S+) (setup|hold) (\S+)$", line.strip())
            if match:
                found[(match.group(1), match.group(2))] = float(match.group(3))
            match = re.match(r"PORT (\S+) (setup|hold) (none|-?[0-9.]+)$", line.strip())
            if match:
                value = None if match.group(3) == "none" else float(match.group(3))
                ports[(match.group(1), match.group(2))] = value
    missing = [(corner, check) for corner in corners for check in ("setup", "hold")
               if (corner, check) not in found]
    if status != 0 or missing or not ports:
        raise RuntimeError(f"{log}: exit {status}, no slack for {missing}, {len(ports)} port lines")
    return found, ports


def compare_ports(project, written, limit):
    """(count, differing, worst difference, its port) over every port and check."""
    differing = []
    worst = (0.0, "")
    for key in sorted(set(project) | set(written)):
        if key not in project or key not in written:
            differing.append(key)
            continue
        one, other = project[key], written[key]
        if one is None or other is None:
            if one is not other:
                differing.append(key)
            continue
        difference = other - one
        if abs(difference) > abs(worst[0]):
            worst = (difference, " ".join(key))
        if abs(difference) > limit:
            differing.append(key)
    return len(set(project) | set(written)), differing, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--limit", type=float, default=0.5)
    parser.add_argument("--signoff")
    parser.add_argument("report")
    parser.add_argument("modes", nargs="+")
    options = parser.parse_args()

    tool = os.environ["VIEWS_TOOL"]
    threads = int(os.environ.get("VIEWS_THREADS", "1"))
    logs = os.path.join(os.path.dirname(os.path.abspath(options.report)), "logs", "sdc_check")
    os.makedirs(os.path.dirname(logs), exist_ok=True)

    sessions = []
    for entry in options.modes:
        name, files = entry.split("=", 1)
        mode, corner = name.rsplit(".", 1)
        project, written = files.split(":", 1)
        for source, sdc in (("project", project), ("written", written)):
            sessions.append((mode, corner, source, sdc))

    results = {}
    port_results = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = {}
        for mode, corner, source, sdc in sessions:
            log = f"{logs}.{mode}.{corner}.{source}.log"
            futures[pool.submit(run_session, tool, threads, (corner,), sdc, log)] = (mode, corner, source)
        for future in concurrent.futures.as_completed(futures):
            mode, corner, source = futures[future]
            found, ports = future.result()
            for (found_corner, check), slack in found.items():
                results[(mode, found_corner, check, source)] = slack
            port_results[(mode, corner, source)] = ports

    figures = {}
    if options.signoff:
        with open(options.signoff) as stream:
            figures = json.load(stream)["figures"]

    header = f"{'mode':<6} {'corner':<6} {'check':<6} {'project ps':>11} {'written ps':>11} {'diff ps':>8}"
    if options.signoff:
        header += f" {'sign-off ps':>12} {'diff ps':>8}"
    lines = [header, "-" * len(header)]
    failed = []
    for entry in options.modes:
        mode, corner = entry.split("=", 1)[0].rsplit(".", 1)
        for check in ("setup", "hold"):
            project = results[(mode, corner, check, "project")]
            written = results[(mode, corner, check, "written")]
            difference = written - project
            line = f"{mode:<6} {corner:<6} {check:<6} {project:>11.3f} {written:>11.3f} {difference:>8.3f}"
            if abs(difference) > options.limit:
                failed.append(f"{mode} {corner} {check}")
            if options.signoff:
                name = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                if name not in figures:
                    sys.exit(f"{options.signoff}: no figure {name}")
                signoff = 1000.0 * figures[name]
                line += f" {signoff:>12.3f} {written - signoff:>8.3f}"
                if abs(written - signoff) > options.limit:
                    failed.append(f"{mode} {corner} {check} against sign-off")
            lines.append(line)
    for entry in options.modes:
        mode, corner = entry.split("=", 1)[0].rsplit(".", 1)
        count, differing, (difference, where) = compare_ports(
            port_results[(mode, corner, "project")], port_results[(mode, corner, "written")], options.limit)
        lines.append(f"{mode:<6} {corner:<6} ports: {count} port checks, {len(differing)} differ; "
                     f"largest difference {difference:.3f} ps" + (f" ({where})" if where else ""))
        if differing:
            failed.append(f"{mode} {corner} ports ({', '.join(' '.join(key) for key in differing[:5])}"
                          + (", ..." if len(differing) > 5 else "") + ")")
    against = "the project SDC and sign-off" if options.signoff else "the project SDC"
    verdict = (f"FAIL written SDC differs by more than {options.limit} ps: {', '.join(failed)}"
               if failed else f"PASS written SDC within {options.limit} ps of {against} at each corner, "
                              f"and of the project SDC at each port")
    lines.append(verdict)

    with open(options.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
