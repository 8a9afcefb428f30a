#!/usr/bin/env python3
"""Static IR drop against the specification's shares"""

import argparse
import csv
import gzip
import math
import os
import re
import sys
import tomllib
from pathlib import Path

TOTAL_PCT = 3.0
TOP = "sau"
PARTITIONS = ("sau_bank", "sau_pack")
RAILS = {"VDD": "POWER", "VSS": "GROUND"}


class Unreadable(Exception):
    pass


def read_config(path, seen=()):
    """A signoff configuration merged with the files it includes."""
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(Path(include), seen + (path,)).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = value | config[key]
            else:
                config.setdefault(key, value)
    return config


def supply_volts(config, name):
    """The voltage that signoff holds VDD at: power.volts, or the nominal voltage of the power corner's Liberty."""
    power = config.get("power", {})
    if "VDD" in power.get("volts", {}):
        return float(power["volts"]["VDD"])
    # Signoff takes the typical corner when the configuration names none
    corner = power.get("corner", "TT")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    liberty = Path(flow_home) / f"platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz"
    try:
        with gzip.open(liberty, "rt") as stream:
            for line in stream:
                if match := re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line):
                    return float(match[1])
    except OSError as error:
        raise Unreadable(f"cannot read the supply of {name} from {liberty}: {error}")
    raise Unreadable(f"{liberty} states no nom_voltage")


def worst_drop(path, nominal):
    """The row of a voltage file with the largest drop from the rail's nominal voltage, and the drop in volts."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    worst = None
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        needed = ("Instance", "Voltage", "X location", "Y location")
        if header is None or any(field not in header for field in needed):
            raise Unreadable(f"{path} has no header with {', '.join(needed)}")
        column = {field: header.index(field) for field in needed}
        for row in reader:
            if len(row) != len(header):
                raise Unreadable(f"{path}:{reader.line_num} has {len(row)} fields, not {len(header)}")
            try:
                volts = float(row[column["Voltage"]])
            except ValueError:
                raise Unreadable(f"{path}:{reader.line_num} has no voltage: {row[column['Voltage']]!r}")
            if not math.isfinite(volts):
                raise Unreadable(f"{path}:{reader.line_num} has voltage {volts}")
            drop = abs(volts - nominal)
            if worst is None or drop > worst[0]:
                where = f"{row[column['Instance']]} ({row[column['X location']]}, {row[column['Y location']]})"
                worst = (drop, where.replace("\\", ""))
    if worst is None:
        raise Unreadable(f"{path} holds no voltage")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/signoff", help="folder with one signoff run folder per level")
    parser.add_argument("--limits", default="signoff", help="folder with the levels' signoff configurations")
    arguments = parser.parse_args()

    failures = 0
    rows = []
    drops = {}
    shares = {}
    for level in (TOP, *PARTITIONS):
        print(f"IR: reading {level}", flush=True)
        try:
            config = read_config(Path(arguments.limits) / f"{level}.toml")
            share = config.get("limits", {}).get("ir_drop_pct")
            if not isinstance(share, (int, float)):
                raise Unreadable(f"{arguments.limits}/{level}.toml sets no [limits] ir_drop_pct")
            nominal = supply_volts(config, level)
        except Unreadable as error:
            print(f"FAIL: {error}")
            failures += 1
            continue
        shares[level] = float(share)
        for rail in RAILS:
            path = Path(arguments.runs) / level / "ir" / f"{rail}.voltage.csv"
            reference = nominal if RAILS[rail] == "POWER" else 0.0
            try:
                drop, where = worst_drop(path, reference)
            except Unreadable as error:
                print(f"FAIL: {error}")
                failures += 1
                continue
            percent = 100.0 * drop / nominal
            drops[level, rail] = percent
            verdict = "pass" if percent <= shares[level] else "FAIL"
            failures += verdict == "FAIL"
            rows.append((level, rail, f"{1e3 * drop:.2f}", f"{percent:.3f}", f"{shares[level]:g}", verdict, where))

    # Shares of the specification's total, and the drop from the top's pins to the worst partition's cells
    if len(shares) == 1 + len(PARTITIONS):
        planned = shares[TOP] + max(shares[level] for level in PARTITIONS)
        verdict = "pass" if planned <= TOTAL_PCT else "FAIL"
        failures += verdict == "FAIL"
        rows.append(("shares", "", "", f"{planned:g}", f"{TOTAL_PCT:g}", verdict, "top plus largest partition share"))
    for rail in RAILS:
        levels = [level for level in PARTITIONS if (level, rail) in drops]
        if (TOP, rail) not in drops or len(levels) != len(PARTITIONS):
            print(f"FAIL: {rail} lacks a level, so its total is unknown")
            failures += 1
            continue
        worst = max(levels, key=lambda level: drops[level, rail])
        total = drops[TOP, rail] + drops[worst, rail]
        verdict = "pass" if total <= TOTAL_PCT else "FAIL"
        failures += verdict == "FAIL"
        rows.append(("top + " + worst, rail, "", f"{total:.3f}", f"{TOTAL_PCT:g}", verdict, "worst partition"))

    header = ("Level", "Rail", "Drop mV", "Drop %", "Limit %", "Result", "Worst at")
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    print()
    for row in [header, *rows]:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    if failures:
        print(f"IR: {failures} misses")
        return 1
    print("IR: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
