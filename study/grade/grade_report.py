#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from closure_excerpts import read_path  # noqa: E402


class Failed(Exception):
    pass


# PATH CLASSES
# Each path end falls in the first class whose rule it meets, so the order of
# the rules below matters.
CLASSES = [
    ("multiplier_partial", "multiplier partial products"),
    ("multiplier_sum", "multiplier final add"),
    ("lane_datapath", "solver lane datapath"),
    ("solver_centre", "solver centre"),
    ("selector", "selector"),
    ("decoder", "decoder"),
    ("table_read", "table reads (macro to flop)"),
    ("table_write", "table writes (flop to macro)"),
    ("code_input", "code input ports"),
    ("drive_output", "drive output ports"),
    ("capture", "capture"),
    ("core_control", "core control"),
    ("clock_gate", "clock gate enables"),
    ("reset_fanout", "synchronized reset fanout"),
    ("fifo_read", "lane FIFO read side"),
    ("lane_crossing", "lane crossings"),
    ("lane_input", "lane input ports"),
    ("lane_domain", "lane domains"),
    ("fabric_crossing", "register block crossings"),
    ("register_block", "register block and AHB ports"),
    ("scan_port", "scan ports"),
    ("reset_port", "reset ports"),
    ("reset_recovery", "reset recovery and removal"),
    ("other", "other"),
]
LABELS = dict(CLASSES)
RESET_SOURCE = re.compile(r"^u_(core|fabric)_reset\.|^u_lane[01]\.u_lane_reset\.|\.u_reset_sync\.")
PARTIAL = re.compile(r"\.u_multiplier\.(high|low)_(high|low)_q")


def port_name(name):
    return "/" not in name and "." not in name


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    clocks = {row["launch"], row["capture"]}
    if row["check"] in ("recovery", "removal"):
        return "reset_recovery"
    if start in ("rst_core_n", "hresetn"):
        return "reset_port"
    if row["group"] == "path_delay":
        if clocks & {"fbrx_clk0", "fbrx_clk1"}:
            return "lane_crossing"
        if "hclk" in clocks:
            return "fabric_crossing"
        return "other"
    for name in (start, end):
        if port_name(name):
            if name.startswith(("code_data", "code_valid")):
                return "code_input"
            if name.startswith("drive_data"):
                return "drive_output"
            if name.startswith(("fbrx0_", "fbrx1_")):
                return "lane_input"
            if name.startswith("scan_"):
                return "scan_port"
            if name.startswith("h"):
                return "register_block"
    if row["start_macro"] == "1":
        return "table_read"
    if row["end_macro"] == "1":
        return "table_write"
    if end.endswith("/ENA"):
        return "clock_gate"
    if RESET_SOURCE.search(start):
        return "reset_fanout"
    if PARTIAL.search(end):
        return "multiplier_partial"
    if ".u_multiplier.product" in end:
        return "multiplier_sum"
    if row["capture"] == "hclk":
        return "register_block"
    if row["capture"] in ("fbrx_clk0", "fbrx_clk1"):
        return "lane_domain"
    if start.startswith("u_decoder.") or end.startswith("u_decoder."):
        return "decoder"
    for prefix, key in (("u_solver.g_lane[", "lane_datapath"), ("u_solver.", "solver_centre"),
                        ("u_selector.", "selector"), ("u_capture.", "capture"), ("u_ctrl.", "core_control"),
                        ("u_lane0.", "fifo_read"), ("u_lane1.", "fifo_read")):
        if end.startswith(prefix):
            return key
    return "other"


# Unit as the placed timing report gives it
def unit_of(endpoint):
    lane = re.match(r"^(u_solver\.[^.]*lane\[[0-9]+\])\.", endpoint)
    if lane:
        return lane.group(1)
    unit = endpoint.split(".")[0]
    if "/" in unit or unit == endpoint:
        return "ports"
    return unit


# ENDPOINT TABLES
# An output budget against a reference register is counted again as sign-off
# counts it, from the register's late arrival for setup and its early arrival
# for hold, with no pessimism given back. In a session of sign-off's own timer
# that changes nothing.
def counted(row):
    slack = float(row["slack_ps"])
    if row["reference"] == "-":
        return slack
    taken = float(row["reference_taken_ps"])
    crpr = abs(float(row["crpr_ps"]))
    if row["side"] == "max":
        return slack + float(row["reference_late_ps"]) - taken - crpr
    return slack + taken - float(row["reference_early_ps"]) - crpr


def read_endpoints(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise Failed(f"{path} holds no path end")
    for row in rows:
        try:
            row["slack"] = float(row["slack_ps"])
        except (KeyError, TypeError, ValueError):
            raise Failed(f"{path}: a row cannot be read: {row}") from None
        row["counted"] = counted(row)
        row["class"] = classify(row)
        row["unit"] = unit_of(row["endpoint"])
    return rows


def side_rows(rows, side):
    return [row for row in rows if row["side"] == side]


def figures(rows, key="counted"):
    slacks = [row[key] for row in rows]
    if not slacks:
        return None
    return {"ends": len(slacks), "worst": min(slacks), "tns": sum(s for s in slacks if s < 0),
            "failing": sum(1 for s in slacks if s < 0)}


def by(rows, field, key="counted"):
    groups = {}
    for row in rows:
        groups.setdefault(row[field], []).append(row)
    return {name: (figures(members, key), min(members, key=lambda row: row[key])) for name, members in groups.items()}


def register_group(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "[k]", name)
    return name.replace("u_solver.g_lane[k].u_lane.", "lane[k].")


def failing_groups(rows):
    groups = {}
    for row in rows:
        if row["counted"] < 0:
            key = (row["class"], register_group(row["startpoint"]), register_group(row["endpoint"]))
            groups.setdefault(key, []).append(row["counted"])
    return groups


def failing_endpoints(rows, key="counted"):
    worst = {}
    for row in rows:
        worst[row["endpoint"]] = min(worst.get(row["endpoint"], row[key]), row[key])
    return sum(1 for slack in worst.values() if slack < 0), len(worst)


# WORST PATH LIST
def write_worst(endpoints, list_file):
    rows = side_rows(read_endpoints(endpoints), "max")
    with open(list_file, "w") as file:
        for key, (_, row) in sorted(by(rows, "class").items()):
            file.write(f"{key} {row['from']} {row['endpoint']}\n")


def read_worst_paths(paths_file):
    if not os.path.exists(paths_file):
        raise Failed(f"{paths_file} is missing")
    with open(paths_file) as file:
        text = file.read()
    found = {}
    for block in re.split(r"^PATH ", text, flags=re.M)[1:]:
        header, _, body = block.partition("\n")
        key, start, end = header.split()
        paths = [part for part in re.split(r"\n(?=Startpoint: )", body) if part.startswith("Startpoint: ")]
        if not paths:
            raise Failed(f"{paths_file}: the worst {LABELS[key]} path ({start} -> {end}) was not found again")
        path = read_path(paths[0], paths_file, 1.0)
        if path["to_pin"] != end:
            raise Failed(f"{paths_file}: the {LABELS[key]} path ends at {path['to_pin']}, not {end}")
        found[key] = path
    return found


# TEXT AND CSV
def ps(value):
    return "-" if value is None else f"{value:.1f}"


NUMBER = re.compile(r"^[-+]?\d[\d.]*$|^-$")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    numeric = [index > 0 and all(NUMBER.match(str(row[index])) for row in rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if numeric[index] else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(line, widths))).rstrip()
             for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def write_csv(path, provenance, header, rows):
    with open(path, "w", newline="") as file:
        file.write(f"# {provenance}\n")
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)


def class_order(keys):
    order = [key for key, _ in CLASSES]
    return sorted(keys, key=order.index)


# ONE GRADE
def grade_report(frequency, folder, provenance, out):
    signoff_setup = read_endpoints(os.path.join(folder, "signoff_func_SS.tsv"))
    signoff_ff = read_endpoints(os.path.join(folder, "signoff_func_FF.tsv"))
    shift = read_endpoints(os.path.join(folder, "flow_shift_SS.tsv"))
    flow = read_endpoints(os.path.join(folder, "flow_func_SS.tsv"))
    worst_paths = read_worst_paths(os.path.join(folder, "signoff_func_SS.paths"))

    recount = max((abs(row["counted"] - row["slack"]) for row in signoff_setup + signoff_ff), default=0.0)
    if recount > 0.01:
        raise Failed(f"{folder}: the recount of output budgets moves a slack of sign-off's timer by {recount:.2f} ps")

    setup = side_rows(signoff_setup, "max")
    hold_ss = side_rows(signoff_setup, "min")
    hold_ff = side_rows(signoff_ff, "min")
    flow_setup = side_rows(flow, "max")
    classes = by(setup, "class")
    flow_classes = by(flow_setup, "class")
    hold_ss_classes = by(hold_ss, "class")
    hold_ff_classes = by(hold_ff, "class")
    units = by(setup, "unit")
    period = 1e6 / frequency

    class_rows = []
    for key in class_order(classes):
        figure, row = classes[key]
        path = worst_paths.get(key)
        if path is None:
            raise Failed(f"{folder}: no worst path was timed again for {LABELS[key]}")
        share = 100.0 * path["wire_ns"] / path["data_ns"] if path["data_ns"] > 0 else 0.0
        hold_ss_figure = hold_ss_classes.get(key, (None, None))[0]
        hold_ff_figure = hold_ff_classes.get(key, (None, None))[0]
        flow_figure = flow_classes.get(key, (None, None))[0]
        class_rows.append([LABELS[key], figure["ends"], ps(figure["worst"]), ps(figure["tns"]), figure["failing"],
                           path["cells"], f"{share:.1f}", ps(path["data_ns"]),
                           ps(flow_figure["worst"] if flow_figure else None),
                           ps(hold_ss_figure["worst"] if hold_ss_figure else None),
                           ps(hold_ff_figure["worst"] if hold_ff_figure else None),
                           f"{row['startpoint']} -> {row['endpoint']}"])
    unit_rows = [[name, figure["ends"], ps(figure["worst"]), ps(figure["tns"]), figure["failing"],
                  LABELS[row["class"]]] for name, (figure, row) in sorted(units.items())]
    group_rows = [[LABELS[key[0]], key[1], key[2], len(slacks), ps(min(slacks))]
                  for key, slacks in sorted(failing_groups(setup).items(), key=lambda item: min(item[1]))]

    base = os.path.join(out, f"grade_{frequency}")
    write_csv(base + "_classes.csv", provenance,
              ["class", "ends", "setup_wns_ps", "setup_tns_ps", "setup_failing", "worst_cells", "worst_wire_pct",
               "worst_data_ps", "flow_setup_wns_ps", "hold_wns_ss_ps", "hold_wns_ff_ps", "worst_path"], class_rows)
    write_csv(base + "_units.csv", provenance,
              ["unit", "ends", "setup_wns_ps", "setup_tns_ps", "setup_failing", "worst_class"], unit_rows)

    # Drive outputs in both timers
    drive = [row for row in setup if row["class"] == "drive_output"]
    flow_drive = [row for row in flow_setup if row["class"] == "drive_output"]
    drive_signoff = figures(drive)
    drive_flow_raw = figures(flow_drive, "slack")
    drive_flow_counted = figures(flow_drive)
    by_port = {row["endpoint"]: row["counted"] for row in drive}
    agreement = max(abs(row["counted"] - by_port[row["endpoint"]]) for row in flow_drive)
    reference = sorted({row["reference"] for row in drive})
    flow_reference = sorted({row["reference"] for row in flow_drive})

    failing, ends = failing_endpoints(setup)
    total = figures(setup)
    lines = [
        f"Grade clk_core {frequency} MHz (period {period:.1f} ps, lanes {frequency / 2:.0f} MHz)",
        "",
        provenance,
        "",
        f"Setup at SS: WNS {ps(total['worst'])} ps, TNS {ps(total['tns'])} ps, {failing} failing endpoints of {ends}.",
        f"Hold: WNS {ps(figures(hold_ss)['worst'])} ps at SS, {ps(figures(hold_ff)['worst'])} ps at FF; "
        f"failing endpoints {failing_endpoints(hold_ss)[0]} at SS and {failing_endpoints(hold_ff)[0]} at FF.",
        f"Mode shift at SS (the flow's timer, output budgets counted again): setup WNS "
        f"{ps(figures(side_rows(shift, 'max'))['worst'])} ps, hold WNS {ps(figures(side_rows(shift, 'min'))['worst'])} ps.",
        f"The flow's timer on the same extraction: setup WNS {ps(figures(flow_setup)['worst'])} ps, "
        f"TNS {ps(figures(flow_setup)['tns'])} ps, output budgets counted again as sign-off counts them.",
        "",
        "Setup at SS by class (sign-off's timer), with the worst path's cells, wire share and data delay,",
        "the flow timer's WNS of the class, and the class's hold WNS at SS and FF (ps):",
        "",
        table(["class", "ends", "WNS", "TNS", "failing", "cells", "wire %", "data", "flow WNS", "hold SS", "hold FF",
               "worst path"], class_rows),
        "",
        "Setup at SS by unit of the endpoint (sign-off's timer, ps):",
        "",
        table(["unit", "ends", "WNS", "TNS", "failing", "class of the worst end"], unit_rows),
        "",
        "Failing path ends at SS by register group, indices dropped (sign-off's timer, ps):",
        "",
        table(["class", "from", "to", "ends", "WNS"], group_rows) if group_rows else "None.",
        "",
        "Drive outputs (drive_data), setup at SS (ps):",
        "",
        table(["count", "WNS", "TNS", "failing", "of"], [
            ["sign-off's timer", ps(drive_signoff["worst"]), ps(drive_signoff["tns"]), drive_signoff["failing"],
             drive_signoff["ends"]],
            ["flow's timer as it counts", ps(drive_flow_raw["worst"]), ps(drive_flow_raw["tns"]),
             drive_flow_raw["failing"], drive_flow_raw["ends"]],
            ["flow's timer counted again", ps(drive_flow_counted["worst"]), ps(drive_flow_counted["tns"]),
             drive_flow_counted["failing"], drive_flow_counted["ends"]]]),
        "",
        f"Reference register of the budget: {', '.join(reference)} (sign-off's timer), "
        f"{', '.join(flow_reference)} (flow's timer).",
        f"The flow's timer counted again agrees with sign-off's timer within {agreement:.2f} ps on every drive output.",
        "",
    ]
    with open(base + ".txt", "w") as file:
        file.write("\n".join(lines))
    return {"frequency": frequency, "setup": total, "failing": failing, "ends": ends, "classes": classes,
            "units": units, "hold_ss": figures(hold_ss), "hold_ff": figures(hold_ff), "drive": drive_signoff,
            "drive_flow_raw": drive_flow_raw, "drive_flow_counted": drive_flow_counted,
            "flow_setup": figures(flow_setup), "flow_classes": flow_classes, "paths": worst_paths}


# CONTROL AT 1.0 GHZ
def read_signoff_table(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    found = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                key = (fields[1], fields[5])
                slack = 1000.0 * float(fields[4])
                found[key] = min(found.get(key, slack), slack)
    if not found:
        raise Failed(f"{path} holds no slack")
    return found


def compare(rows, reference):
    worst = {}
    for row in rows:
        key = (row["side"], row["endpoint"])
        worst[key] = min(worst.get(key, (row["counted"], row)), (row["counted"], row), key=lambda item: item[0])
    missing = set(reference) ^ set(worst)
    if missing:
        raise Failed(f"{len(missing)} path ends are not in both tables, {sorted(missing)[0]} first")
    groups = {}
    for key, (slack, row) in worst.items():
        kind = "output" if row["check"].startswith("output") else row["side"]
        groups.setdefault(kind, []).append(slack - reference[key])
    return {kind: (len(values), min(values), max(values)) for kind, values in groups.items()}


def control_report(folder, sdc_folder, signoff_run, earlier_run, record_wns, provenance, out):
    lines = ["Control at clk_core 1000 MHz", "", provenance, ""]
    for mode in ("func", "shift"):
        with open(os.path.join(sdc_folder, f"{mode}.sdc")) as file:
            generated = file.read().split("\n", 1)[1]
        with open(os.path.join("constraints", f"{mode}.sdc")) as file:
            if generated != file.read():
                raise Failed(f"the generator at 1000 MHz does not reproduce constraints/{mode}.sdc")
    lines += ["The generator at 1000 MHz writes constraints/func.sdc and constraints/shift.sdc byte for byte, "
              "under its one line of origin.", ""]
    rows = []
    sessions = (("signoff", "func", "SS"), ("signoff", "func", "FF"), ("flow", "func", "SS"), ("flow", "shift", "SS"))
    labels = {"signoff": "sign-off's timer", "flow": "flow's timer, outputs counted again"}
    for engine, mode, corner in sessions:
        reference = read_signoff_table(os.path.join(signoff_run, "timing", mode, corner, "sta.tsv"))
        session = read_endpoints(os.path.join(folder, f"{engine}_{mode}_{corner}.tsv"))
        for kind, (count, low, high) in sorted(compare(session, reference).items()):
            rows.append([labels[engine], mode, corner, {"max": "setup", "min": "hold", "output": "output budgets"}[kind],
                         count, f"{low:+.2f}", f"{high:+.2f}"])
    signoff_setup = side_rows(read_endpoints(os.path.join(folder, "signoff_func_SS.tsv")), "max")
    wns = min(row["counted"] for row in signoff_setup)
    if earlier_run:
        for corner in ("SS", "FF"):
            ours = read_signoff_table(os.path.join(signoff_run, "timing", "func", corner, "sta.tsv"))
            theirs = read_signoff_table(os.path.join(earlier_run, "timing", "func", corner, "sta.tsv"))
            if ours != theirs:
                raise Failed(f"the study's sign-off tables at {corner} differ from those of {earlier_run}")
        origin = (f"The study's sign-off run ({signoff_run}) gives the same slack at every path end, at SS and FF, "
                  f"as the earlier sign-off run of the released layout in {earlier_run}.")
    else:
        origin = "No earlier sign-off run of the released layout was at hand, so only the study's own is compared."
    lines += [
        f"Setup WNS at SS, func: {wns:+.1f} ps in this study, {record_wns:+.1f} ps in the release run's sign-off "
        "(record 021).",
        origin,
        "",
        "Each path end against sign-off's own table of the released layout (the session less sign-off, ps):",
        "",
        table(["timer", "mode", "corner", "check", "ends", "least", "most"], rows),
        "",
    ]
    if abs(wns - record_wns) > 0.5:
        raise Failed(f"the control's setup WNS {wns:+.1f} ps is not the release run's {record_wns:+.1f} ps")
    with open(os.path.join(out, "control.txt"), "w") as file:
        file.write("\n".join(lines))
    return rows


# TRIAL PLACEMENTS
def read_steps(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    with open(path) as file:
        steps = list(csv.DictReader(file, delimiter="\t"))
    if not steps:
        raise Failed(f"{path} holds no step")
    return steps


def placement_report(frequency, folder, provenance, out):
    report = os.path.join(folder, "flow", "report_place", "report_place.rpt")
    if not os.path.exists(report):
        raise Failed(f"{report} is missing")
    with open(report) as file:
        placed_lines = [line.rstrip() for line in file if line.strip()]
    if any(line.startswith("FAIL") for line in placed_lines):
        raise Failed(f"{report} has a failed check")
    steps = read_steps(os.path.join(folder, "repair", "steps.tsv"))
    step_rows = []
    class_rows = {}
    keys = set()
    results = []
    for step in steps:
        rows = side_rows(read_endpoints(os.path.join(folder, "repair", f"{step['step']}.tsv")), "max")
        total = figures(rows)
        failing, ends = failing_endpoints(rows)
        classes = by(rows, "class")
        keys |= set(classes)
        class_rows[step["step"]] = classes
        step_rows.append([step["step"], ps(total["worst"]), ps(total["tns"]), failing, step["cells"],
                          f"{float(step['cell_area']):.1f}", f"{float(step['utilization']):.1f}",
                          f"{float(step['slvt']):.1f}"])
        results.append({"step": step["step"], "setup": total, "failing": failing, "cells": int(step["cells"]),
                        "cell_area": float(step["cell_area"]), "utilization": float(step["utilization"]),
                        "slvt": float(step["slvt"]), "classes": classes})
    names = [step["step"] for step in steps]
    rows = []
    for key in class_order(keys):
        line = [LABELS[key]]
        for name in names:
            figure = class_rows[name].get(key, (None, None))[0]
            line += [ps(figure["worst"]), figure["failing"]] if figure else ["-", "-"]
        rows.append(line)
    header = ["class"] + [f"{name} {what}" for name in names for what in ("WNS", "failing")]
    base = os.path.join(out, f"place_{frequency}")
    write_csv(base + "_classes.csv", provenance, header, rows)
    lines = [
        f"Trial placement at clk_core {frequency} MHz",
        "",
        provenance,
        "",
        "The flow's placed timing report (report_place stage, ideal clocks, placement parasitics):",
        "",
        *["    " + line for line in placed_lines],
        "",
        "Setup at SS after each step of the trial repair (ideal clocks, placement parasitics; ps, um2, %):",
        "",
        table(["step", "WNS", "TNS", "failing", "cells", "cell area", "utilization", "SLVT"], step_rows),
        "",
        "Setup at SS by class after each step (WNS in ps, failing path ends):",
        "",
        table(header, rows),
        "",
    ]
    with open(base + ".txt", "w") as file:
        file.write("\n".join(lines))
    return results


# SUMMARY OF THE GRADES
def summary_report(grades, placements, provenance, out):
    keys = set()
    for grade in grades:
        keys |= set(grade["classes"])
    header = ["class"] + [f"{grade['frequency']} MHz {what}" for grade in grades for what in ("WNS", "TNS", "failing")]
    rows = []
    for key in class_order(keys):
        line = [LABELS[key]]
        for grade in grades:
            figure = grade["classes"].get(key, (None, None))[0]
            line += [ps(figure["worst"]), ps(figure["tns"]), figure["failing"]] if figure else ["-", "-", "-"]
        rows.append(line)
    total = ["all endpoints"]
    for grade in grades:
        total += [ps(grade["setup"]["worst"]), ps(grade["setup"]["tns"]), grade["failing"]]
    rows.append(total)
    write_csv(os.path.join(out, "summary.csv"), provenance, header, rows)

    # The worst path of a class is mostly the same path at every grade, so it is
    # given once, with the grades where another path was the worst.
    depth_rows = []
    last = grades[-1]
    for key in class_order(keys):
        path = last["paths"].get(key)
        if path is None:
            continue
        _, row = last["classes"][key]
        others = [str(grade["frequency"]) for grade in grades[:-1]
                  if key in grade["classes"] and grade["classes"][key][1]["endpoint"] != row["endpoint"]]
        depth_rows.append([LABELS[key], path["cells"], f"{100.0 * path['wire_ns'] / path['data_ns']:.1f}",
                           ps(path["data_ns"]), ", ".join(others) or "-", f"{row['startpoint']} -> {row['endpoint']}"])
    other_rows = []
    for grade in grades:
        other_rows.append([f"{grade['frequency']} MHz", ps(grade["drive"]["worst"]), grade["drive"]["failing"],
                           ps(grade["drive_flow_raw"]["worst"]), ps(grade["drive_flow_counted"]["worst"]),
                           ps(grade["flow_setup"]["worst"]), ps(grade["hold_ss"]["worst"]),
                           ps(grade["hold_ff"]["worst"])])
    place_rows = []
    for frequency, steps in placements:
        for step in steps:
            place_rows.append([f"{frequency} MHz", step["step"], ps(step["setup"]["worst"]), ps(step["setup"]["tns"]),
                               step["failing"], f"{step['cell_area']:.1f}", f"{step['utilization']:.1f}",
                               f"{step['slvt']:.1f}"])
    lines = [
        "Grades of the released eight-lane layout",
        "",
        provenance,
        "",
        "Setup at SS by class (sign-off's timer; WNS and TNS in ps, failing path ends):",
        "",
        table(header, rows),
        "",
        f"Worst path of each class at {last['frequency']} MHz: cells, wire share of the data delay, data delay (ps),",
        "and the grades whose worst path of the class ends elsewhere:",
        "",
        table(["class", "cells", "wire %", "data", "other at", "worst path"], depth_rows),
        "",
        "Drive outputs, the flow's timer, and hold (ps):",
        "",
        table(["grade", "drive WNS", "drive failing", "drive WNS, flow", "drive WNS, flow counted again",
               "setup WNS, flow", "hold SS", "hold FF"], other_rows),
        "",
        "Trial placements, setup at SS with ideal clocks (ps, um2, %):",
        "",
        table(["grade", "step", "WNS", "TNS", "failing", "cell area", "utilization", "SLVT"], place_rows),
        "",
    ]
    with open(os.path.join(out, "summary.txt"), "w") as file:
        file.write("\n".join(lines))


def results(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    database = f"{arguments.def_file} (sha256 {sha256(arguments.def_file)[:16]})"
    routed = (f"Made by study/grade/grade_report.py from sessions of study/grade/grade_timing.tcl on the released "
              f"layout {database} and its routed database {arguments.routed_db}, with sign-off's extraction "
              f"{arguments.spef} (its parasitics check run on that layout) and the SDCs of study/grade/grade_sdc.py.")
    grades = []
    for frequency in arguments.frequencies:
        folder = os.path.join(arguments.build, f"route_{frequency}")
        grades.append(grade_report(frequency, folder, routed, arguments.out))
    control_report(os.path.join(arguments.build, "route_1000"), os.path.join(arguments.build, "sdc_1000"),
                   arguments.signoff_run, arguments.earlier_run, arguments.record_wns,
                   routed + f" Compared with {arguments.signoff_run}/timing/func/*/sta.tsv.", arguments.out)
    placements = []
    for frequency in arguments.placements:
        folder = os.path.join(arguments.build, f"place_{frequency}")
        placed = (f"Made by study/grade/grade_report.py from the flow's stages up to report_place in {folder}/flow "
                  f"(released scan-swap database of {arguments.netlist}) and study/grade/grade_repair.tcl on its "
                  f"spares database, with the SDC of study/grade/grade_sdc.py at {frequency} MHz.")
        placements.append((frequency, placement_report(frequency, folder, placed, arguments.out)))
    summary_report(grades, placements, routed + " Trial placements: study/grade/grade_repair.tcl.", arguments.out)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    worst = commands.add_parser("worst", help="list the worst setup path of each class")
    worst.add_argument("endpoints")
    worst.add_argument("list")
    report = commands.add_parser("results", help="reports of every grade, the control and the trial placements")
    report.add_argument("--build", required=True, help="the study's build folder")
    report.add_argument("--frequencies", type=int, nargs="+", required=True)
    report.add_argument("--placements", type=int, nargs="*", default=[])
    report.add_argument("--def-file", required=True)
    report.add_argument("--routed-db", required=True)
    report.add_argument("--spef", required=True)
    report.add_argument("--netlist", required=True)
    report.add_argument("--signoff-run", required=True, help="the study's sign-off folder")
    report.add_argument("--earlier-run", help="an earlier sign-off folder of the released layout with timing tables")
    report.add_argument("--record-wns", type=float, required=True, help="its setup WNS in func at SS, ps")
    report.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "worst":
            write_worst(arguments.endpoints, arguments.list)
        else:
            results(arguments)
    except (Failed, OSError, KeyError, ValueError) as error:
        print(f"FAIL grade report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
