#!/usr/bin/env python3
"""Hand-off views"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

LEVELS = ["sau_bank", "sau_pack", "sau"]
PARTITIONS = ["sau_bank", "sau_pack"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
NOMINAL_VOLTAGE = {"SS": 0.63, "TT": 0.70, "FF": 0.77}

# Levels whose constraints come in budget versions, and the file name of each version's set
BUDGET_VERSIONS = {"sau_bank": {"v1": "constraints/sau_bank_v1_{mode}.sdc", "v2": "constraints/sau_bank_{mode}.sdc"}}

COLUMNS = ["file", "level", "view", "corner", "mode", "version", "bytes", "sha256", "source", "run", "commit"]


class View:
    def __init__(self, level, view, name, source, corner="-", mode="-", version="-"):
        self.level, self.view, self.name, self.source = level, view, name, source
        self.corner, self.mode, self.version = corner, mode, version

    @property
    def file(self):
        return f"{self.level}/{self.name}"


def expected_views(flow):
    """Every view of the hand-off, with the file that it is copied from ('written' for the top's own views)"""
    views = []
    for level in LEVELS:
        build = f"{flow}/{level}"
        views.append(View(level, "gds", f"{level}.gds", f"{build}/final.gds"))
        views.append(View(level, "netlist", f"{level}.v", f"{build}/final.v"))

        # One extraction serves every corner, since the kit has one set of extraction rules
        views.append(View(level, "spef", f"{level}.spef", f"{build}/final.spef", corner="all"))
        views.append(View(level, "scan", f"{level}_scan_chains.txt", f"{build}/scan_chains.txt"))

        source = f"{build}/views/{level}.lef" if level in PARTITIONS else "written"
        views.append(View(level, "lef", f"{level}.lef", source))
        for corner in CORNERS:
            source = f"{build}/views/{level}_{corner}.lib" if level in PARTITIONS else "written"
            views.append(View(level, "liberty", f"{level}_{corner}.lib", source, corner=corner))

        for mode in MODES:
            if level in BUDGET_VERSIONS:
                for version, pattern in BUDGET_VERSIONS[level].items():
                    views.append(View(level, "sdc", f"{level}_{version}_{mode}.sdc", pattern.format(mode=mode),
                                      mode=mode, version=version))
            else:
                views.append(View(level, "sdc", f"{level}_{mode}.sdc", f"constraints/{level}_{mode}.sdc", mode=mode))
    return views


def run_name(level, runs):
    return runs.get(level) or runs.get("") or ""


def commit_name():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return None
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def copy_views(views, handoff):
    for view in views:
        if view.source != "written" and os.path.isfile(view.source):
            shutil.copyfile(view.source, f"{handoff}/{view.file}")


def write_top_views(flow, handoff, openroad, threads, problems):
    """Timing model of the top at each corner, each in a session of its own, and the abstract with the slow one"""
    inputs = [f"{flow}/sau/final.odb", f"{flow}/sau/final.spef"]
    inputs += [f"{handoff}/{block}/{block}_{corner}.lib" for block in PARTITIONS for corner in CORNERS]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        problems.append("sau: top views not written, inputs missing: " + " ".join(missing))
        return
    for corner in CORNERS:
        log = f"{handoff}/logs/sau_views_{corner}.log"
        print(f"handoff: writing the top's {corner} timing model{' and abstract' if corner == 'SS' else ''}",
              flush=True)
        start = time.time()
        environment = dict(os.environ, FLOW_LEVEL="sau", FLOW_BUILD=f"{flow}/sau", FLOW_BUILD_ROOT=flow,
                           FLOW_CORNER=corner, FLOW_THREADS=str(threads), HANDOFF_DIR=handoff)
        result = subprocess.run([openroad, "-exit", "-no_init", "-threads", str(threads), "-log", log,
                                 "flow/lib/handoff_views.tcl"], env=environment,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        print(f"handoff: {corner} session {time.time() - start:.0f} s, exit {result.returncode}", flush=True)
        if result.returncode != 0:
            problems.append(f"sau: timing model session at {corner} failed (exit {result.returncode}); see {log}")


def tail_bytes(path, count):
    with open(path, "rb") as stream:
        stream.seek(max(0, os.path.getsize(path) - count))
        return stream.read()


def head_text(path, count=65536):
    with open(path, "rb") as stream:
        return stream.read(count).decode("latin-1")


def content_problem(view, path):
    """What is wrong with a view's content, or None; reads only the head and tail of large files"""
    level = view.level
    if view.view == "gds":
        if head_text(path, 4).encode("latin-1") != b"\x00\x06\x00\x02":
            return "no GDS HEADER record at the start"
        if not tail_bytes(path, 4096).rstrip(b"\x00").endswith(b"\x00\x04\x04"):
            return "no ENDLIB record at the end (truncated)"
    elif view.view == "netlist":
        if not re.search(rf"^module {level}\b", head_text(path), re.M):
            return f"no module {level} at the start"
        if b"endmodule" not in tail_bytes(path, 256):
            return "no endmodule at the end (truncated)"
    elif view.view == "spef":
        head = head_text(path, 4096)
        if not head.startswith("*SPEF") or f'*DESIGN "{level}"' not in head:
            return f"no SPEF header naming {level}"
    elif view.view == "lef":
        text = open(path, encoding="latin-1").read()
        if not re.search(rf"^MACRO {level}$", text, re.M) or not re.search(r"^END LIBRARY\s*$", text, re.M):
            return f"no MACRO {level} or no END LIBRARY"
    elif view.view == "liberty":
        head = head_text(path)
        if not head.startswith(f"library ({level}_{view.corner})"):
            return f"library is not named {level}_{view.corner}"
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", head, re.M)
        if not voltage or abs(float(voltage.group(1)) - NOMINAL_VOLTAGE[view.corner]) > 0.005:
            found = voltage.group(1) if voltage else "none"
            return f"nom_voltage {found}, not the {view.corner} corner's {NOMINAL_VOLTAGE[view.corner]}"
        if not re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", open(path, encoding="latin-1").read(), re.M):
            return f"no cell {level}"
        if not tail_bytes(path, 64).rstrip().endswith(b"}"):
            return "library not closed (truncated)"
    elif view.view == "sdc":
        if not re.search(r"^create_clock .*\[get_ports clk\]", open(path).read(), re.M):
            return "no create_clock on clk"
    elif view.view == "scan":
        lines = open(path).read().split()
        if not lines or len(lines) % 2 or not all(word.isdigit() for word in lines):
            return "not a list of chain and length"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_views(views, handoff, runs, commit, problems):
    rows = []
    for view in views:
        path = f"{handoff}/{view.file}"
        if not os.path.isfile(path):
            if view.version == "v2" and not os.path.isfile(view.source):
                problems.append(f"{view.file}: missing, because budget version 2 of the bank's constraints "
                                f"({view.source}) does not exist yet; the hand-off needs both versions")
            elif view.source != "written" and not os.path.isfile(view.source):
                problems.append(f"{view.file}: missing, and so is its source {view.source}")
            else:
                problems.append(f"{view.file}: missing")
            continue
        if os.path.getsize(path) == 0:
            problems.append(f"{view.file}: empty")
            continue
        problem = content_problem(view, path)
        if problem:
            problems.append(f"{view.file}: {problem}")
            continue
        rows.append([view.file, view.level, view.view, view.corner, view.mode, view.version,
                     str(os.path.getsize(path)), sha256(path), view.source, run_name(view.level, runs), commit])
    return rows


def write_manifest(path, rows):
    temporary = path + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Build and check the hand-off views")
    parser.add_argument("--flow", default="build/flow", help="flow build root")
    parser.add_argument("--out", default="build/handoff", help="hand-off folder")
    parser.add_argument("--run", action="append", default=[], metavar="[LEVEL=]NAME",
                        help="run that made the databases, for every level or for one")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--check-only", action="store_true", help="check an existing hand-off folder, build nothing")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    start = time.time()
    handoff = arguments.out
    views = expected_views(arguments.flow)
    problems = []

    # Drop the last manifest, then name the run of every level and the commit, ahead of any work
    for name in ("manifest.tsv", "manifest_incomplete.tsv"):
        if os.path.exists(f"{handoff}/{name}"):
            os.remove(f"{handoff}/{name}")
    runs = {}
    for entry in arguments.run:
        level, _, name = entry.rpartition("=")
        if name:
            runs[level] = name
    unnamed = [level for level in LEVELS if not run_name(level, runs)]
    if unnamed:
        print(f"FAIL: no run named for {' '.join(unnamed)}; set HANDOFF_RUN (or HANDOFF_RUN_LEVEL)")
        return 1
    commit = commit_name()
    if not commit:
        print("FAIL: no git commit to record")
        return 1

    # Build the folder afresh, so that no view of an earlier hand-off survives
    if not arguments.check_only:
        if os.path.isdir(handoff):
            shutil.rmtree(handoff)
        for level in LEVELS:
            os.makedirs(f"{handoff}/{level}")
        os.makedirs(f"{handoff}/logs")
        print(f"handoff: copying views from {arguments.flow} and constraints/", flush=True)
        copy_views(views, handoff)
        print(f"handoff: copies done in {time.time() - start:.0f} s", flush=True)
        write_top_views(arguments.flow, handoff, arguments.openroad, arguments.threads, problems)

    # Check every view and write the manifest
    print(f"handoff: checking {len(views)} views", flush=True)
    rows = check_views(views, handoff, runs, commit, problems)
    for row in rows:
        print(f"handoff: {row[0]:32} {int(row[6]):>11} bytes  {row[7][:16]}")
    if problems:
        write_manifest(f"{handoff}/manifest_incomplete.tsv", rows)
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"HANDOFF FAIL: {len(problems)} problems, {len(rows)} of {len(views)} views good "
              f"(listed in {handoff}/manifest_incomplete.tsv), {time.time() - start:.0f} s")
        return 1
    write_manifest(f"{handoff}/manifest.tsv", rows)
    print(f"HANDOFF PASS: {len(rows)} views in {handoff}/manifest.tsv, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
