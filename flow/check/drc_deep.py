# ----------------------------------------------------------------------------
# drc_deep.py
# The kit's DRC decks in deep mode, judged by marker
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import signal
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

parser = argparse.ArgumentParser(description="Run the kit's DRC in deep mode and fail on any marker.")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--out", required=True, help="output folder")
parser.add_argument("--mp", type=int, default=1, help="parts run at once")
parser.add_argument("--threads", type=int, default=1, help="threads of each part")
parser.add_argument("--timeout", type=float, default=4.0, help="hours")
parser.add_argument("--no-density", action="store_true", help="leave out the density rules (small test cases only)")
args = parser.parse_args()

decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
gds = Path(args.gds).resolve()
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
for old in [*out.glob("*.lyrdb"), *out.glob("*.log")]:
    old.unlink()

# Runner
command = [sys.executable, str(decks / "run_drc.py"), f"--path={gds}", f"--topcell={args.top}",
           "--run_mode=deep", f"--mp={args.mp}", f"--density_thr={args.threads}", f"--run_dir={out}"]
if args.no_density:
    command.append("--no_density")
print("Running", " ".join(command), flush=True)

problems = []
runner_log = out / "runner.log"
with open(runner_log, "w") as stream:
    runner = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        status = runner.wait(timeout=args.timeout * 3600)
    except subprocess.TimeoutExpired:
        os.killpg(runner.pid, signal.SIGKILL)
        runner.wait()
        status = None
        problems.append(f"stopped after the time-out of {args.timeout:g} h")

# The runner exits with 1 on markers too, so only its own summary tells them apart.
runner_text = runner_log.read_text(errors="replace")
if status not in (None, 0) and not (status == 1 and "Violations were detected" in runner_text):
    problems.append(f"runner exit code {status}")

# Every table must finish
if args.mp == 1:
    tables = ["main"]
else:
    folders = ["feol", "beol", "forbidden", "geometry", "pin"]
    tables = ["_".join(deck.stem.split("_")[2:]) for folder in folders for deck in sorted((decks / "rule_decks" / folder).glob("*.drc"))]
tables += ["sg13g2_maximal"] + ([] if args.no_density else ["density"])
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
        markers[item.findtext("category").strip("'\"")] += 1

# Verdict
for rule, count in sorted(markers.items()):
    print(f"{rule:<28}{count:>9} markers")
for problem in problems:
    print(f"FAIL  {problem}")
if problems:
    print(f"FAIL  drc deep: no verdict, {len(problems)} problems")
    sys.exit(1)
if markers:
    print(f"FAIL  drc deep: {len(markers)} of {len(rules)} rules broken, {sum(markers.values())} markers")
    sys.exit(1)
print(f"PASS  drc deep: {len(rules)} rules, no marker")
