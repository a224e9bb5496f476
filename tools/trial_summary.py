#!/usr/bin/env python3
"""One line a trial folder: clock stage, tree figures and slack at each stage."""
import pathlib
import re
import sys


def tree(log, clock):
    """Latency range and skew of one clock's tree, from the clock stage's log."""
    match = re.search(r'Clock net "%s"\n(?:.*\n)*?\[INFO CTS-0901\]\s+Latency ([\d.]+) - ([\d.]+) ps, skew ([\d.]+) ps'
                      % clock, log)
    if match:
        return "%s-%s/%s" % match.groups()
    match = re.search(r"The tree of %s has a skew of ([\d.]+) ps" % clock, log)
    if match:
        return "none/%s" % match.group(1)
    return "-"


def slack(report):
    """Worst setup and hold slack of a stage report."""
    if not report.exists():
        return "-"
    text = report.read_text()
    setup = re.search(r"^worst slack max (\S+)", text, re.M)
    hold = re.search(r"^worst slack min (\S+)", text, re.M)
    return "%s/%s" % (setup.group(1) if setup else "?", hold.group(1) if hold else "?")


def overflow(log):
    """Tracks over the adjusted capacity at the end of global route."""
    found = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", log)
    if found:
        return found[0][1]
    return "0" if "GRT-0111" in log else "-"


print("%-22s %-8s %-22s %-22s %-14s %-14s %-14s %-9s %s" % (
    "trial", "cts", "core_clk (ps)", "scan_clk (ps)", "cts slack", "grt slack", "route slack", "overflow", "drc"))
for folder in map(pathlib.Path, sys.argv[1:]):
    logs = folder / "logs"
    reports = folder / "reports"
    cts_log = (logs / "4_cts.log").read_text() if (logs / "4_cts.log").exists() else ""
    if "CTS-0900" in cts_log and "built again" in cts_log:
        status = "rebuilt"
    elif "CTS-0900" in cts_log:
        status = "stopped"
    elif "CTS-0901" in cts_log:
        status = "built"
    else:
        status = "-"
    route_log = (logs / "5_route.log").read_text() if (logs / "5_route.log").exists() else ""
    drc = reports / "5_route.drc.rpt"
    violations = len(re.findall(r"violation type", drc.read_text())) if drc.exists() else "-"
    print("%-22s %-8s %-22s %-22s %-14s %-14s %-14s %-9s %s" % (
        folder.name, status, tree(cts_log, "core_clk"), tree(cts_log, "scan_clk"),
        slack(reports / "4_cts.slow.timing.rpt"), slack(reports / "5_2_grt_repaired.slow.timing.rpt"),
        slack(reports / "5_route.slow.timing.rpt"), overflow(route_log), violations))
