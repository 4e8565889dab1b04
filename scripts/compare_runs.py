#!/usr/bin/env python3
# ======================================================================
# compare_runs.py
# Before-and-after table of two builds
# ======================================================================
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS       = ("wla_simd", "wla_top", "wla_simd_eco", "wla_top_eco")
STAGES       = ("2_floorplan", "3_1_global_place", "3_place", "4_cts", "5_route", "5_3_repair", "6_final")
REPAIR_LOGS  = {False: ("4_cts", "5_route", "5_3_repair", "6_final"), True: ("6_1_eco", "6_final")}
CENSUS_KINDS = ("SI same leaf", "SI cross leaf", "SE", "D", "macro", "port", "other")
POWER        = ("clock", "sequential", "combinational", "leakage")
FLAT_CHECKS  = ("setup/SS/all_paths", "hold/FF/all_paths", "hold/FF/partition_to_top")
NOT_RUN      = "not run"

# Only the newer flow writes 5_3_repair. A complete build without it
# shows "not run" there, which is not counted as a missing figure.
OPTIONAL = ("5_3_repair",)

# Decimals, and whether a percentage is shown
STYLES = {"count": (0, True), "area": (1, True), "mw": (3, True), "ps": (1, False),
          "ns": (3, False), "min": (1, True), "list": (0, False)}


class Build:
    def __init__(self, root, name, census):
        self.root = Path(root)
        self.name = name or self.root.name
        self.census_dir = Path(census) if census else None
        self.missing = []
        self.reports = {}
        self.texts = {}

    def lack(self, item, reason):
        entry = f"{self.name}: {item}: {reason}"
        if entry not in self.missing:
            self.missing.append(entry)
        return None

    def text(self, path):
        if path not in self.texts:
            try:
                self.texts[path] = path.read_text(errors="replace")
            except OSError as error:
                self.texts[path] = self.lack(path, error.strerror or "unreadable")
        return self.texts[path]

    def mtime(self, path):
        try:
            return path.stat().st_mtime
        except OSError as error:
            return self.lack(path, error.strerror or "unreadable")

    def skipped(self, level, path):
        return path.stem in OPTIONAL and not path.exists() and (self.root / level / "6_final.odb").is_file()

    # Sign-off report
    def report(self, level):
        if level not in self.reports:
            path = self.root / "signoff" / level / "report.json"
            text = self.text(path)
            try:
                self.reports[level] = json.loads(text) if text is not None else None
            except json.JSONDecodeError as error:
                self.reports[level] = self.lack(path, f"not JSON ({error})")
        return self.reports[level]

    def figure(self, level, key, scale=1.0):
        if self.report(level) is None:
            return None
        value = self.report(level).get("figures", {}).get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            return self.lack(self.root / "signoff" / level / "report.json", f"no figure {key}")
        return value * scale

    def worst_slew_ps(self, level):
        if self.report(level) is None:
            return None
        path = self.root / "signoff" / level / "report.json"
        values = []
        for item in self.report(level).get("checks", {}).get("electrical", {}).get("items", []):
            if re.fullmatch(r"slew/\w+/SS", item.get("name", "")):
                match = re.search(r"worst \S+ ([\d.]+) ns", item.get("text", ""))
                if not match:
                    return self.lack(path, f"unparsed {item['name']}: {item.get('text')!r}")
                values.append(float(match.group(1)) * 1000.0)
        return max(values) if values else self.lack(path, "no slew/*/SS item in checks/electrical")

    # Flow logs. A log counts only once its stage has saved its database,
    # because a stage still running has logged only part of its repairs.
    def stage_log(self, level, stage):
        path = self.root / level / "logs" / f"{stage}.log"
        database = self.root / level / f"{stage if stage in STAGES else '6_final'}.odb"
        if self.skipped(level, path):
            return NOT_RUN
        if path.exists() and not database.exists():
            return self.lack(path, f"no {database.name}, so the stage has not finished")
        return self.text(path)

    def hold_inserted(self, level, stage):
        text = self.stage_log(level, stage)
        if text is None or text == NOT_RUN:
            return text
        return sum(int(count) for count in re.findall(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", text))

    def stage_wns(self, level, stage):
        text = self.stage_log(level, stage)
        if text is None or text == NOT_RUN:
            return text, text
        found = re.findall(rf"\[INFO FLW-0063\] {stage}: setup SS WNS (-?[\d.]+) .*?hold FF WNS (-?[\d.]+)", text)
        if not found:
            self.lack(self.root / level / "logs" / f"{stage}.log", f"no FLW-0063 line for {stage}")
            return None, None
        return float(found[-1][0]) * 1000.0, float(found[-1][1]) * 1000.0

    def chains(self, level):
        found = {}
        for stage, tool in (("3_1_global_place", "scan_stitch_chains"), ("4_cts", "scan_restitch_by_tree")):
            text = self.stage_log(level, stage)
            if text is None:
                return None
            for chain, flops in re.findall(rf"^{tool}: chain (\d+) on \S+, (\d+) flops", text, re.M):
                found[int(chain)] = int(flops)
        if not found:
            return self.lack(self.root / level / "logs", "no scan_stitch_chains or scan_restitch_by_tree lines")
        return [found[chain] for chain in sorted(found)]

    # Stage databases
    def run_times(self, level):
        folder = self.root / level
        previous = start = self.mtime(folder / "1_synth.v")
        times = []
        for stage in ("6_final",) if level.endswith("_eco") else STAGES:
            path = folder / f"{stage}.odb"
            if self.skipped(level, path):
                times.append((stage, NOT_RUN))
                continue
            moment = self.mtime(path)
            times.append((stage, (moment - previous) / 60.0 if None not in (moment, previous) else None))
            previous = moment
        return times, (previous - start) / 60.0 if None not in (previous, start) else None

    # Flat timing across the hierarchy
    def flat_slack(self, level, check):
        name = f"flat_timing_{check.split('/')[1]}.log"
        path = self.root / "checks" / name
        if level.endswith("_eco"):
            found = sorted((self.root / "checks" / "eco").rglob(name))
            if len(found) != 1:
                return self.lack(self.root / "checks" / "eco" / "**" / name, f"{len(found)} found, expected one")
            path = found[0]
        text = self.text(path)
        if text is None:
            return None
        match = re.search(rf"^(?:PASS|FAIL) {re.escape(check)}: ([+-]?[\d.]+) ps", text, re.M)
        return float(match.group(1)) if match else self.lack(path, f"no figure for {check}")

    # Hold buffer census
    def census(self, level):
        if self.census_dir is None:
            return self.lack(f"{level} census", "no census folder given")
        prefix = level.removeprefix("wla_")
        path = self.census_dir / f"{prefix}_6_final.tsv"
        text = self.text(path)
        if text is None:
            return None
        if not text.endswith("\n"):
            return self.lack(path, "last line unfinished, so the census may still be running")
        lines = [(number, line) for number, line in enumerate(text.split("\n")[:-1], 1) if not line.startswith("# ")]
        header = lines[0][1].split("\t") if lines else []
        if not {"kind", "buffers", "same_leaf"} <= set(header):
            return self.lack(path, "no header with kind, buffers and same_leaf")
        counts = dict.fromkeys(CENSUS_KINDS, 0)
        for number, line in lines[1:]:
            row = dict(zip(header, line.split("\t")))
            kind = row.get("kind")
            if kind == "SI":
                kind = "SI same leaf" if row["same_leaf"] == "1" else "SI cross leaf"
            if line.count("\t") != len(header) - 1 or kind not in counts or not row["buffers"].isdigit():
                return self.lack(path, f"line {number} unparsed: {line!r}")
            counts[kind] += int(row["buffers"])
        counts["total"] = sum(counts.values())

        # A table still being written can end on a whole line, so the
        # census log beside it, where kept, must show the run finished
        # with the same total
        log_path = self.census_dir / f"{prefix}.log"
        if not log_path.exists():
            print(f"compare_runs: note: no {log_path}, total of {path} not cross-checked", file=sys.stderr)
            return counts
        log = self.text(log_path) or ""
        summary = re.search(r"hold_census: \S+ \S+: (\d+) hold buffers", log)
        if "HOLD CENSUS DONE" not in log or not summary:
            return self.lack(log_path, "no HOLD CENSUS DONE, so the census is unfinished or failed")
        if int(summary.group(1)) != counts["total"]:
            return self.lack(path, f"{counts['total']} buffers against {summary.group(1)} in {log_path}")
        return counts


# ----------------------------------------------------------------------
# Figures of one level
# ----------------------------------------------------------------------
def figures(build, level, with_census):
    eco = level.endswith("_eco")
    rows = []

    if with_census:
        counts = build.census(level) or {}
        rows.append(("hold buffers at FF, total", "count", counts.get("total")))
        rows += [(f"hold buffers at FF, {kind}", "count", counts.get(kind)) for kind in CENSUS_KINDS]

    inserted = [(stage, build.hold_inserted(level, stage)) for stage in REPAIR_LOGS[eco]]
    rows += [(f"hold buffers inserted in {stage}", "count", count) for stage, count in inserted]
    known = [count for _, count in inserted if count != NOT_RUN]
    rows.append(("hold buffers inserted, total", "count", sum(known) if None not in known else None))

    rows.append(("placed cells", "count", build.figure(level, "placed_cells")))
    rows.append(("cell area (um2)", "area", build.figure(level, "cell_area_um2")))
    power = [build.figure(level, f"{kind}_power_mw") for kind in POWER]
    rows += [(f"{kind} power (mW)", "mw", value) for kind, value in zip(POWER, power)]
    rows.append(("total logic power (mW)", "mw", sum(power) if None not in power else None))

    rows.append(("setup slack (ps)", "ps", build.figure(level, "setup_slack_ns", 1000.0)))
    rows.append(("hold slack (ps)", "ps", build.figure(level, "hold_slack_ns", 1000.0)))
    rows.append(("worst slew at SS (ps)", "ps", build.worst_slew_ps(level)))
    rows.append(("clock latency (ns)", "ns", build.figure(level, "clock_latency_ns")))
    rows.append(("clock skew (ns)", "ns", build.figure(level, "clock_skew_ns")))
    rows.append(("port skew (ns)", "ns", build.figure(level, "port_skew_ns")))
    for stage in [stage for stage in REPAIR_LOGS[eco] if "eco" not in stage]:
        setup, hold = build.stage_wns(level, stage)
        rows.append((f"flow setup SS WNS at {stage} (ps)", "ps", setup))
        rows.append((f"flow hold FF WNS at {stage} (ps)", "ps", hold))
    if level.startswith("wla_top"):
        rows += [(f"flat {check} (ps)", "ps", build.flat_slack(level, check)) for check in FLAT_CHECKS]

    if not eco:
        rows.append(("scan chain lengths (flops)", "list", build.chains(level)))
    times, total = build.run_times(level)
    rows += [(f"run time of {stage} (min)", "min", minutes) for stage, minutes in times]
    rows.append(("run time from 1_synth.v to 6_final.odb (min)", "min", total))
    return rows


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
def show(value, style):
    if value is None or value == NOT_RUN:
        return value or "n/a"
    if style == "list":
        return ", ".join(str(item) for item in value)
    return f"{value:.{STYLES[style][0]}f}"


def difference(before, after, style):
    if None in (before, after) or NOT_RUN in (before, after):
        return "0" if before == after == NOT_RUN else "n/a"
    if style == "list":
        if len(before) != len(after):
            return f"{len(before)} to {len(after)} chains"
        steps = [later - earlier for earlier, later in zip(before, after)]
        return ", ".join(f"{step:+d}" for step in steps) if any(steps) else "0"
    change = after - before
    if change == 0:
        return "0"
    decimals, percent = STYLES[style]
    text = f"{change:+.{decimals}f}"
    if percent and before != 0:
        text += f" ({100.0 * change / abs(before):+.1f}%)"
    return text


def single_table(level, after, with_census):
    wait = " The top's first stage includes its wait for the partition's views." if "top" in level else ""
    lines = [f"Figures of {level} in run {after.name}.", "",
             f".. list-table:: {level}, run {after.name}. Run times are wall-clock minutes "
             f"of runs that shared the machine.{wait}",
             "   :header-rows: 1", "",
             "   * - Figure", f"     - {after.name}"]
    for label, style, value in figures(after, level, with_census):
        lines += [f"   * - {label}", f"     - {show(value, style)}"]
    return "\n".join(lines) + "\n"


def table(level, before, after, with_census):
    wait = " The top's first stage includes its wait for the partition's views." if "top" in level else ""
    lines = [f"Figures of {level} in run {before.name} (before) and run {after.name} (after) are compared below.", "",
             f".. list-table:: {level}, {before.name} against {after.name}. Run times are wall-clock minutes "
             f"of runs that shared the machine.{wait}",
             "   :header-rows: 1", "",
             "   * - Figure", f"     - {before.name}", f"     - {after.name}", "     - Difference"]
    for (label, style, old), (_, _, new) in zip(figures(before, level, with_census), figures(after, level, with_census)):
        lines += [f"   * - {label}", f"     - {show(old, style)}", f"     - {show(new, style)}",
                  f"     - {difference(old, new, style)}"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Compare the figures of two builds of Archway-WLA")
parser.add_argument("--before", help="build folder of the earlier run; without it, one run's figures are shown")
parser.add_argument("--after", required=True, help="build folder of the later run")
parser.add_argument("--before-name")
parser.add_argument("--after-name")
parser.add_argument("--census-before", help="folder of hold_census.tcl tables of the earlier run")
parser.add_argument("--census-after", help="folder of hold_census.tcl tables of the later run")
parser.add_argument("--out", help="file for the tables (default stdout)")
parser.add_argument("--allow-missing", action="store_true", help="exit 0 with figures missing")
args = parser.parse_args()

for folder in (args.before, args.after):
    if folder is not None and not Path(folder).is_dir():
        sys.exit(f"compare_runs: build folder {folder} not found")

after = Build(args.after, args.after_name, args.census_after)
with_census = bool(args.census_before or args.census_after)
if args.before is None:
    if args.census_before or args.before_name:
        sys.exit("compare_runs: --census-before and --before-name need --before")
    before = None
    output = "\n".join(single_table(level, after, with_census) for level in LEVELS)
else:
    before = Build(args.before, args.before_name, args.census_before)
    output = "\n".join(table(level, before, after, with_census) for level in LEVELS)
if args.out:
    Path(args.out).write_text(output)
else:
    sys.stdout.write(output)

missing = (before.missing if before else []) + after.missing
for item in missing:
    print(f"compare_runs: missing {item}", file=sys.stderr)
if missing and not args.allow_missing:
    print(f"compare_runs: {len(missing)} figures or inputs missing, shown as n/a", file=sys.stderr)
    sys.exit(1)
