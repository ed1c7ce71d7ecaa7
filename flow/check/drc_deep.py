# ----------------------------------------------------------------------------
# drc_deep.py
# The kit's DRC decks in deep mode, judged by marker
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import resource
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

parser = argparse.ArgumentParser(description="Run the kit's DRC in deep mode and fail on any marker.")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--out", required=True, help="output folder")
parser.add_argument("--part", choices=["all", "main", "extra"], default="all",
                    help="main: main tables and density; extra: the extra deck alone")
parser.add_argument("--mp", type=int, default=1, help="parts run at once")
parser.add_argument("--threads", type=int, default=1, help="threads of each part")
parser.add_argument("--timeout", type=float, default=4.0, help="hours")
parser.add_argument("--memory", type=float, default=20.0, help="GB held by all parts together")
parser.add_argument("--no-density", action="store_true", help="leave out the density rules (small test cases only)")
args = parser.parse_args()

decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
gds = Path(args.gds).resolve()
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
for old in [*out.glob("*.lyrdb"), *out.glob("*.log")]:
    old.unlink()
if not gds.is_file():
    print(f"FAIL  drc deep: no verdict, {gds} missing")
    sys.exit(1)

# Runner
command = [sys.executable, str(decks / "run_drc.py"), f"--path={gds}", f"--topcell={args.top}",
           "--run_mode=deep", f"--mp={args.mp}", f"--density_thr={args.threads}", f"--run_dir={out}"]
density = not args.no_density and args.part != "extra"
if not density:
    command.append("--no_density")
if args.part == "main":
    command.append("--disable_extra_rules")

# The runner has no switch for the extra deck alone. With these four off, the
# main deck keeps only its forbidden-layer and pin tables, which take minutes.
if args.part == "extra":
    command += ["--no_feol", "--no_beol", "--no_offgrid", "--no_angle"]
print("Running", " ".join(command), flush=True)


def session_memory(session):
    total = 0
    for stat in Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        if int(fields[3]) == session:
            total += int(fields[21]) * resource.getpagesize()
    return total


# Run under a time-out and a memory limit
problems = []
runner_log = out / "runner.log"
start = time.time()
deadline = start + args.timeout * 3600
peak = 0
with open(runner_log, "w") as stream:
    runner = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
    status = None
    while status is None:
        try:
            status = runner.wait(timeout=min(5.0, max(0.1, deadline - time.time())))
        except subprocess.TimeoutExpired:
            held = session_memory(runner.pid)
            peak = max(peak, held)
            if held > args.memory * 2**30:
                problems.append(f"stopped at {held / 2**30:.1f} GB, over the limit of {args.memory:g} GB")
            elif time.time() >= deadline:
                problems.append(f"stopped after the time-out of {args.timeout:g} h")
            else:
                continue
            os.killpg(runner.pid, signal.SIGKILL)
            runner.wait()
            break
minutes = round((time.time() - start) / 60)
largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 2**20
print(f"Time {minutes // 60} h {minutes % 60:02d} min, memory {peak / 2**30:.1f} GB at most in all parts, "
      f"{largest:.1f} GB in the largest", flush=True)

# The runner exits with 1 on markers too, so only its own summary tells them apart.
runner_text = runner_log.read_text(errors="replace")
if status not in (None, 0) and not (status == 1 and "Violations were detected" in runner_text):
    problems.append(f"runner exit code {status}")

# Every table must finish
folders = ["forbidden", "pin"] if args.part == "extra" else ["feol", "beol", "forbidden", "geometry", "pin"]
if args.mp == 1:
    tables = ["main"]
else:
    tables = ["_".join(deck.stem.split("_")[2:]) for folder in folders for deck in sorted((decks / "rule_decks" / folder).glob("*.drc"))]
tables += ([] if args.part == "main" else ["sg13g2_maximal"]) + (["density"] if density else [])
for table in tables:
    log = out / f"{gds.stem}_{args.top}_{table}.log"
    if not log.exists() or not re.search(r"KLayout DRC run for .* completed", log.read_text(errors="replace")):
        problems.append(f"table {table} did not finish, see {log}")

# Error lines, but for the runner's own summary of markers
error = re.compile(r"ERROR|Error|Traceback|exception")
summary = re.compile(r"\| ERROR   \| (=+|.*Violat.*)$")
for log in sorted(out.glob("*.log")):
    for line in log.read_text(errors="replace").splitlines():
        if error.search(line) and not summary.search(line):
            problems.append(f"{log.name}: {line.strip()}")

# Reports
rules = set()
markers = collections.Counter()
ratios = collections.defaultdict(list)
reports = sorted(out.glob("*.lyrdb"))
if not reports:
    problems.append("no report")
for report in reports:
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as fault:
        problems.append(f"{report.name} unreadable: {fault}")
        continue
    if root.findtext("top-cell") != args.top:
        problems.append(f"{report.name} is no report on {args.top}")
    names = {category.findtext("name").strip("'\"") for category in root.iterfind(".//categories/category")}
    if not names:
        problems.append(f"{report.name} holds no rule")
    rules |= names
    for item in root.iterfind("items/item"):
        rule = item.findtext("category").strip("'\"")
        markers[rule] += 1
        for value in item.iterfind("values/value"):
            found = re.search(r"ratio_percent\s*:\s*([0-9.]+)", value.text or "")
            if found:
                ratios[rule].append(float(found.group(1)))

# Density figures
if density:
    log = out / f"{gds.stem}_{args.top}_density.log"
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            found = re.search(r": (\S+ +Density % = .*)$", line)
            if found:
                print(found.group(1))

# Verdict
for rule, count in sorted(markers.items()):
    window = f"   ratio {min(ratios[rule]):.2f} to {max(ratios[rule]):.2f} %" if ratios[rule] else ""
    print(f"{rule:<28}{count:>9} markers{window}")
for problem in problems:
    print(f"FAIL  {problem}")
if problems:
    print(f"FAIL  drc deep: no verdict, {len(problems)} problems")
    sys.exit(1)
if markers:
    print(f"FAIL  drc deep: {len(markers)} of {len(rules)} rules broken, {sum(markers.values())} markers")
    sys.exit(1)
print(f"PASS  drc deep: {len(rules)} rules, no marker")
