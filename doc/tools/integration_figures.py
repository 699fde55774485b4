#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
VIEW_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
CLOCKS = ["pix_clk", "bus_clk"]
NUMBER_WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight",
                9: "nine", 10: "ten", 11: "eleven", 12: "twelve"}

# Measured means must agree with the sign-off's to this many ps, and sums of
# power figures to this many mW.
ARRIVAL_TOLERANCE_PS = 0.5
POWER_TOLERANCE_MW = 0.01


class Missing(Exception):
    pass


def words(count):
    return NUMBER_WORDS.get(count, str(count))


# SIGN-OFF REPORTS
class Report:
    def __init__(self, directory, level, name):
        self.path = Path(directory) / "report.json"
        self.level = level
        if not self.path.is_file():
            raise Missing(f"{self.path} not found ({level} sign-off report)")
        try:
            self.data = json.loads(self.path.read_text())
        except json.JSONDecodeError as error:
            raise Missing(f"{self.path}: not JSON ({error})")
        if self.data.get("name") != name:
            raise Missing(f"{self.path} is the report of '{self.data.get('name')}', not of {name}")
        for key in ("verdict", "figures", "checks"):
            if key not in self.data:
                raise Missing(f"{self.path} has no '{key}'")

    def figure(self, key):
        value = self.data["figures"].get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Missing(f"{self.path}: figure '{key}' not found ({self.level})")
        return float(value)

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict):
            raise Missing(f"{self.path}: check '{name}' not found ({self.level})")
        return check

    def item(self, check_name, item_name):
        for item in self.check(check_name).get("items", []):
            if item.get("name") == item_name:
                return item.get("text", "")
        raise Missing(f"{self.path}: item '{item_name}' of check '{check_name}' not found ({self.level})")

    def notes(self, check_name):
        return list(self.check(check_name).get("notes", []))


# SIGN-OFF CONFIGURATION
def read_config(path, seen=None):
    path = Path(path)
    seen = seen or []
    if path in seen:
        raise Missing(f"{path} includes itself")
    if not path.is_file():
        raise Missing(f"{path} not found (sign-off configuration)")
    with path.open("rb") as stream:
        data = tomllib.load(stream)
    tables = [data]
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        tables += read_config(name, seen + [path])
    return tables


def power_settings(config):
    settings = {}
    for table in read_config(config):
        settings.update(table.get("power", {}))
    return settings


def modes(config):
    names = [mode["name"] for table in read_config(config) for mode in table.get("mode", [])]
    if not names:
        raise Missing(f"{config} names no [[mode]]")
    return names


# CLOCK ARRIVAL
def read_arrivals(directory, corner):
    result = Path(directory) / f"{corner}.tsv"
    log = Path(directory) / f"{corner}.log"
    if not log.is_file():
        raise Missing(f"{log} not found (sta session at {corner})")
    unread = [line for line in log.read_text().splitlines()
              if re.match(r"Warning 16(48|50): .*not found", line) or re.match(r"Warning .*\.spef", line)]
    if unread:
        raise Missing(f"{log}: {len(unread)} SPEF warnings, first '{unread[0]}'")
    if not result.is_file():
        raise Missing(f"{result} not found: the sta session at {corner} did not finish (log {log})")
    lines = result.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise Missing(f"{result} is incomplete (log {log})")
    pins = {}
    registers = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "corner" and fields[1:] != [corner]:
            raise Missing(f"{result} is for corner {fields[1:]}, not {corner}")
        elif fields[0] == "pin":
            pins[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "registers":
            registers[fields[1]] = (int(fields[2]), float(fields[3]))
    if not pins:
        raise Missing(f"{result}: no partition clock pin measured")
    for clock in CLOCKS:
        if clock not in registers:
            raise Missing(f"{result}: no register mean for {clock}")
    return pins, registers


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def check_views(top, views):
    # The views must be the ones that the top was signed off with.
    inputs = top.data.get("inputs", {})
    for corner in CORNERS:
        view = Path(views) / f"output_channel_{VIEW_NAMES[corner]}.lib"
        if not view.is_file():
            raise Missing(f"{view} not found (partition view at {corner})")
        recorded = [digest for name, digest in inputs.items() if Path(name).name == view.name]
        if len(recorded) != 1:
            raise Missing(f"{top.path} records no single input named {view.name}")
        if recorded[0] != sha256(view):
            raise Missing(f"{view} is not the view that {top.path} was signed off with")


def partition_latency(source, corner, views, channel):
    if source == "budget":
        budget = Path(views) / f"output_channel_{VIEW_NAMES[corner]}.budget"
        if not budget.is_file():
            raise Missing(f"{budget} not found (partition budget reference at {corner})")
        values = {}
        for line in budget.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2:
                values[fields[0]] = fields[1]
        try:
            early = float(values["early_latency"])
            late = float(values["late_latency"])
        except (KeyError, ValueError):
            raise Missing(f"{budget}: early_latency or late_latency not found")
        return (early + late) / 2
    return 1000 * channel.figure(f"clock_arrival_pix_clk_func_{corner}_ns")


def clock_section(arrivals, top, channel, source, views, top_run, channel_run):
    rows = []
    counts = set()
    early_share = []
    balance = []
    register_counts = {}
    for corner in CORNERS:
        pins, registers = arrivals[corner]
        counts.add(len(pins))
        late = [value[0] for value in pins.values()]
        early_share += [1 - value[1] / value[0] for value in pins.values()]
        for clock in CLOCKS:
            count, mean = registers[clock]
            register_counts.setdefault(clock, set()).add(count)
            signed_off = 1000 * top.figure(f"clock_arrival_{clock}_func_{corner}_ns")
            if abs(mean - signed_off) > ARRIVAL_TOLERANCE_PS:
                raise Missing(f"the measured {clock} register mean at {corner} is {mean:.1f} ps, the sign-off's "
                              f"{signed_off:.1f} ps: the netlist, views or SDC are not those of {top.path}")
        inside = partition_latency(source, corner, views, channel)
        rows.append([corner, f"{min(late):.1f} to {max(late):.1f}", f"{max(late) - min(late):.1f}",
                     f"{inside:.1f}", f"{registers['pix_clk'][1]:.1f}", f"{registers['bus_clk'][1]:.1f}"])
        balance.append((corner, sum(late) / len(late) + inside, registers["pix_clk"][1]))
    if len(counts) != 1:
        raise Missing(f"the sessions measured different numbers of partition pins: {sorted(counts)}")
    for clock, found in register_counts.items():
        if len(found) != 1:
            raise Missing(f"the sessions found different numbers of {clock} registers: {sorted(found)}")
    partitions = counts.pop()
    if source == "budget":
        inside_text = ("midway between the early and the late latency of the partition's budget reference "
                       "register, from the budget files beside its views")
    else:
        inside_text = f"the partition sign-off's mean clock arrival at its registers (partition {channel_run})"
    top_skew = 1000 * top.figure("port_skew_ns")
    channel_skew = 1000 * channel.figure("port_skew_ns")
    lines = [
        f"We measured the arrival at the {words(partitions)} partition clock pins with sta on the top's final "
        f"netlist and SPEF of {top_run}, with the partitions as their timing views of {channel_run}, under the "
        "``func`` constraints with propagated clocks, one session per corner. The pin figures are late arrivals "
        "of the rising edge from the ``pix_clk`` pin with the constraints' derates. The early ones are "
        f"{100 * min(early_share):.1f} to {100 * max(early_share):.1f}% lower.",
        "",
        f"The partition's own figure is {inside_text}. The top's figures are the mean over its own "
        f"{register_counts['pix_clk'].pop():,} ``pix_clk`` and {register_counts['bus_clk'].pop():,} ``bus_clk`` "
        "registers, each midway between its early and late arrival, with the partitions left out. This is the "
        "sign-off's mean, from which the port budgets count, and it matches the top's sign-off report.",
        "",
    ]
    lines += list_table(f"Clock arrival in ps, top {top_run} with partition {channel_run}",
                        ["Corner", "Partition ``pix_clk`` pins", "Spread", "Partition pin to its registers, mean",
                         "Top ``pix_clk`` registers, mean", "Top ``bus_clk`` registers, mean"],
                        [10, 24, 12, 18, 18, 18], rows)
    sums = ", ".join(f"{total:.1f} ps at {corner} against {mean:.1f}" for corner, total, mean in balance)
    lines += [
        "",
        "The mean pin arrival plus the partition's own mean, against the top's ``pix_clk`` register mean, is "
        f"{sums}. The sign-off held the port registers within {top_skew:.1f} ps of the mean at the top and "
        f"within {channel_skew:.1f} ps inside the partition.",
    ]
    return lines, partitions


# POWER AND DROP
def power_total(report):
    text = report.item("power", "total")
    match = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", text)
    if not match:
        raise Missing(f"{report.path}: cannot read the power total '{text}'")
    return match.group(2), match.group(3), match.group(4)


def check_sum(report, parts, total_key, what):
    total = report.figure(total_key)
    found = sum(report.figure(key) for key in parts)
    if abs(found - total) > POWER_TOLERANCE_MW:
        raise Missing(f"{report.path}: {' + '.join(parts)} is {found:.3f} mW, not the {total:.3f} mW of {total_key}, "
                      f"so {what} does not hold")


def macro_instances(report):
    path = report.path.parent / "power" / "instances.tsv"
    if not path.is_file():
        raise Missing(f"{path} not found (power of each instance)")
    cells = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            raise Missing(f"{path}: unexpected header {header}")
        for line in stream:
            cell = line.split("\t", 2)[1]
            if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
                cells[cell] = cells.get(cell, 0) + 1
    return cells


def power_section(top, channel, partitions, configs, top_run, channel_run):
    top_run_name, top_mode, top_corner = power_total(top)
    channel_run_name, channel_mode, channel_corner = power_total(channel)
    channel_power = channel.figure("power_mw")
    macro_power = top.figure("macro_power_mw")
    if abs(macro_power - partitions * channel_power) > POWER_TOLERANCE_MW:
        raise Missing(f"{top.path} counts {macro_power:.2f} mW of macros, not {partitions} x {channel_power:.2f} mW "
                      f"of {channel.path}: the two reports are not of one build")
    check_sum(top, ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"], "power_mw",
              "the split of the top's own cells from its partitions")
    check_sum(channel, ["internal_power_mw", "switching_power_mw", "leakage_power_mw"], "power_mw",
              "the split of the partition's power")
    top_macros = macro_instances(top)
    channel_macros = macro_instances(channel)
    if top_macros != {"output_channel": partitions}:
        raise Missing(f"{top.path.parent}/power/instances.tsv lists the macros {top_macros}, "
                      f"not {partitions} partitions alone")
    sram_text = " and ".join(f"{count} x ``{cell}``" for cell, count in sorted(channel_macros.items()))
    if not sram_text:
        raise Missing(f"{channel.path.parent}/power/instances.tsv lists no macro in the partition")
    own = top.figure("power_mw") - macro_power
    lines = [
        f"The core draws {top.figure('power_mw'):.1f} mW at {top_corner} in ``{top_mode}`` (top {top_run} "
        f"sign-off, with partition {channel_run}).",
        "",
    ]
    lines += list_table("", ["Part", "Power (mW)"], [60, 40], [
        [f"{words(partitions)} partitions, {channel_power:.2f} each, of which {channel.figure('macro_power_mw'):.2f} "
         f"is the macros ({sram_text})", f"{macro_power:.1f}"],
        [f"the top's own cells (clock tree {top.figure('clock_power_mw'):.1f})", f"{own:.1f}"],
        ["total", f"{top.figure('power_mw'):.1f}"],
    ])
    lines += ["", "The reports split it as follows. The top's internal, switching and leakage figures are its own "
              "cells', and its partitions count only as macros.", ""]
    rows = []
    for report, label in ((channel, f"one partition ({channel_run})"), (top, f"top ({top_run})")):
        rows.append([label] + [f"{report.figure(key):.2f}" for key in
                               ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                                "macro_power_mw", "power_mw")])
    lines += list_table("Power by kind in mW", ["Level", "Internal", "Switching", "Leakage", "Clock",
                                                "Macros", "Total"], [22, 13, 13, 13, 13, 13, 13], rows)
    lines += ["", "The sign-off reports state these assumptions:", ""]
    for report, label, run_name, mode, corner in ((top, "top", top_run_name, top_mode, top_corner),
                                                  (channel, "partition", channel_run_name, channel_mode,
                                                   channel_corner)):
        lines.append(f"* {label}: activity of the bench run ``{run_name}``, mode ``{mode}``, corner {corner}")
        for item in report.check("power").get("items", []):
            if item.get("name", "").startswith("period/"):
                lines.append(f"* {label}: {item['text']}")
        for note in report.notes("power"):
            lines.append(f"* {label}: {note}")
    lines.append("")
    for config, label in zip(configs, ("top", "partition")):
        settings = power_settings(config)
        if not settings:
            lines.append(f"* The {label}'s configuration ({config} and its includes) has no ``[power]`` table.")
            continue
        said = []
        for key, value in settings.items():
            if key == "sources":
                said += [f"{len(points)} feed points on {net}" for net, points in value.items()]
            else:
                said.append(f"{key} = {json.dumps(value)}")
        lines.append(f"* The {label}'s configuration ({config} and its includes) sets in ``[power]``: "
                     f"{', '.join(said)}.")
    return lines


def drops(report):
    rails = {}
    for item in report.check("ir").get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)", item.get("text", ""))
        if not match:
            raise Missing(f"{report.path}: cannot read the drop item '{name}': '{item.get('text')}'")
        rails[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), float(match.group(3)),
                                      match.group(4))
    if not rails:
        raise Missing(f"{report.path}: no IR drop item (drop/NET) in check 'ir'")
    worst = max(value[0] for value in rails.values())
    if abs(worst - report.figure("ir_drop_pct")) > 0.001:
        raise Missing(f"{report.path}: the worst rail drop {worst}% is not the figure ir_drop_pct")
    return rails


def drop_section(top, channel, top_run, channel_run):
    top_rails = drops(top)
    channel_rails = drops(channel)
    if sorted(top_rails) != sorted(channel_rails):
        raise Missing(f"the top's rails {sorted(top_rails)} and the partition's {sorted(channel_rails)} differ")
    rails = sorted(top_rails)
    top_limits = {value[1] for value in top_rails.values()}
    channel_limits = {value[1] for value in channel_rails.values()}
    if len(top_limits) != 1 or len(channel_limits) != 1:
        raise Missing("the drop limit differs between the rails of one level")
    top_limit = top_limits.pop()
    channel_limit = channel_limits.pop()
    rows = []
    for label, rail_values, limit, run in ((f"partition (limit {channel_limit:g}%)", channel_rails, channel_limit,
                                            f"partition {channel_run}"),
                                           (f"top (limit {top_limit:g}%)", top_rails, top_limit, f"top {top_run}")):
        rows.append([label] + [f"{rail_values[rail][0]:.3f}% ({rail_values[rail][2]:.2f} mV) at "
                               f"{rail_values[rail][3]}" for rail in rails] + [run])
    rows.append([f"sum (limit {top_limit + channel_limit:g}%)"] +
                [f"{top_rails[rail][0] + channel_rails[rail][0]:.3f}% "
                 f"({top_rails[rail][2] + channel_rails[rail][2]:.2f} mV)" for rail in rails] + [""])
    _, top_mode, top_corner = power_total(top)
    lines = [
        f"Each figure is the sign-off's static analysis at {top_corner} in ``{top_mode}`` with the workload power "
        "above. The sum's limit is the sum of the two levels' limits.",
        "",
    ]
    lines += list_table("Worst static drop", ["Level"] + rails + ["Run"], [24] + [30] * len(rails) + [16], rows)
    lines += ["", "The reports state the supplies as follows:", ""]
    for report, label in ((top, "top"), (channel, "partition")):
        for note in report.notes("ir"):
            lines.append(f"* {label}: {note}")
    return lines


# TIMING
def timing_section(top, channel, configs, top_run, channel_run):
    rows = []
    for report, label, config in ((channel, f"partition ({channel_run})", configs[1]),
                                  (top, f"top ({top_run})", configs[0])):
        for mode in modes(config):
            row = [label, f"``{mode}``"]
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    row.append(f"{1000 * report.figure(f'{check}_slack_{mode}_{corner}_ns'):+.1f}")
            rows.append(row)
    header = ["Level", "Mode"] + [f"{check} {corner}" for corner in CORNERS for check in ("Setup", "Hold")]
    lines = [
        "Worst slack of each level in ps, on its own, from its sign-off report, over every path of the mode "
        "(outputs included). The partition's report says "
        f"{channel.data['verdict']} and the top's {top.data['verdict']}.",
        "",
    ]
    lines += list_table("Worst slack in ps", header, [18, 10] + [12] * 6, rows)
    return lines


# RST
def list_table(title, header, widths, rows):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines


def part(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


parser = argparse.ArgumentParser()
parser.add_argument("--top-signoff", required=True)
parser.add_argument("--channel-signoff", required=True)
parser.add_argument("--channel-views", required=True)
parser.add_argument("--arrivals", required=True)
parser.add_argument("--top-config", required=True)
parser.add_argument("--channel-config", required=True)
parser.add_argument("--channel-latency", choices=["budget", "report"], required=True)
parser.add_argument("--top-run", required=True)
parser.add_argument("--channel-run", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

try:
    for option, value in (("--top-run", args.top_run), ("--channel-run", args.channel_run)):
        if not value.strip():
            raise Missing(f"{option} is empty: name the run (DOC_TOP_RUN, DOC_CHANNEL_RUN)")
    top = Report(args.top_signoff, "top", "splitter_core")
    channel = Report(args.channel_signoff, "partition", "output_channel")
    check_views(top, args.channel_views)
    arrivals = {corner: read_arrivals(args.arrivals, corner) for corner in CORNERS}
    configs = (args.top_config, args.channel_config)
    clock_lines, partitions = clock_section(arrivals, top, channel, args.channel_latency, args.channel_views,
                                            args.top_run, args.channel_run)
    text = [".. Generated by doc/tools/integration_figures.py (make doc-figures) from the sign-off reports of both "
            "levels and a clock arrival measurement in sta. Do not edit.", ""]
    text += part("clock arrival", clock_lines)
    text += part("power", power_section(top, channel, partitions, configs, args.top_run, args.channel_run))
    text += part("static drop", drop_section(top, channel, args.top_run, args.channel_run))
    text += part("timing", timing_section(top, channel, configs, args.top_run, args.channel_run))
except Missing as error:
    print(f"integration_figures: {error}", file=sys.stderr)
    sys.exit(1)

Path(args.output).write_text("\n".join(text))
print(f"integration_figures: wrote {args.output}")
