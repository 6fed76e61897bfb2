#!/usr/bin/env python3
"""Inputs and verdict of the flat timing of the top with its eight banks.

    flat_timing.py inputs BUILD_DIR FLAT_DIR   prints the inputs of the timing sessions as shell variables
    flat_timing.py check FLAT_DIR              judges the reports of the sessions
"""

import os
import shlex
import shutil
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SECTIONS = ("Inputs", "Slack", "Setup endpoints", "Hold endpoints", "Worst setup paths",
            "Worst hold paths", "Boundary paths", "Placements", "Path groups", "Bank ports", "Worst group paths")
FUNC_SECTIONS = ("Clock taps",)
GROUPS = {
    "inside_bank": "inside a bank",
    "inside_spine": "inside the spine",
    "spine_to_bank": "spine to bank",
    "bank_to_spine": "bank to spine",
    "chain": "bank to bank, release chain",
    "ring": "bank to bank, ring",
    "port": "port to register",
}
BANKS = tuple("u_bank_{}".format(index) for index in range(8))
RESULTS = "flow/{0}/results/asap7/{0}/base"

# An ECO's flat timing reads the patched bank's own sign-off run and flow variant, and a grade's
# also the top's flow variant and the flow variables of its own synthesis (FLAT_SYNTH, a folder
# under the build folder).
BANK_RUN = os.environ.get("FLAT_BANK_RUN") or "rru_bank"
TOP_RUN = os.environ.get("FLAT_TOP_RUN") or "rru_top"
BANK_RESULTS = RESULTS[:-len("base")].format("rru_bank") + (os.environ.get("FLAT_BANK_VARIANT") or "base")
TOP_RESULTS = RESULTS[:-len("base")].format("rru_top") + (os.environ.get("FLAT_TOP_VARIANT") or "base")
SYNTH = os.environ.get("FLAT_SYNTH") or "synth"


def read_env(path):
    """Variables of a flow.env file, which holds lines of the form: export NAME='value'."""
    values = {}
    with open(path) as lines:
        for line in lines:
            words = shlex.split(line)
            if len(words) == 2 and words[0] == "export" and "=" in words[1]:
                name, value = words[1].split("=", 1)
                values[name] = value
    return values


def paired(netlist, spef):
    """The flow, the views step and sign-off each write a level's netlist and SPEF within seconds
    of each other. Files further apart come from two runs, one of which is still going."""
    return (os.path.exists(netlist) and os.path.exists(spef)
            and abs(os.path.getmtime(netlist) - os.path.getmtime(spef)) < 300)


def newer(path, than):
    return os.path.exists(path) and (not os.path.exists(than) or os.path.getmtime(path) > os.path.getmtime(than))


def signoff_views(build, run, results):
    """Sign-off's netlist and extraction of a level, from a finished run that is newer than the
    flow's final layout. A run in progress has no report yet."""
    folder = os.path.join(build, "signoff", run)
    netlist = os.path.join(folder, "layout", "final.v")
    spefs = {corner: os.path.join(folder, "parasitics", corner + ".spef") for corner in CORNERS}
    final = os.path.join(build, results, "6_final.odb")
    finished = os.path.exists(os.path.join(folder, "report.json"))
    if finished and all(newer(spef, final) and paired(netlist, spef) for spef in spefs.values()):
        return netlist, spefs
    return None


def bank_inputs(build):
    views = signoff_views(build, BANK_RUN, BANK_RESULTS)
    if views:
        return views[0], views[1], "sign-off extraction"
    views_folder = "views/" + BANK_RUN
    for folder, name in ((views_folder, "rru_bank"), (BANK_RESULTS, "6_final")):
        netlist = os.path.join(build, folder, name + ".v")
        spef = os.path.join(build, folder, name + ".spef")
        if paired(netlist, spef):
            return netlist, dict.fromkeys(CORNERS, spef), "the flow's extraction ({})".format(name)
    return None


def top_inputs(build, flat):
    """Netlist, parasitics, clock and, for an unrouted top, the database to estimate from."""
    views = signoff_views(build, TOP_RUN, TOP_RESULTS)
    if views:
        return views[0], views[1], "tree", "", "sign-off extraction", "extracted"
    results = os.path.join(build, TOP_RESULTS)
    netlist = os.path.join(results, "6_final.v")
    spef = os.path.join(results, "6_final.spef")
    if paired(netlist, spef):
        return netlist, dict.fromkeys(CORNERS, spef), "tree", "", "the flow's extraction (6_final)", "extracted"
    for stage, clock in (("4_cts", "tree"), ("3_place", "ideal")):
        database = os.path.join(results, stage + ".odb")
        if os.path.exists(database):
            base = os.path.join(flat, "top", stage)
            return (base + ".v", dict.fromkeys(CORNERS, base + ".spef"), clock, database,
                    "placement estimate ({})".format(stage), "estimated")
    return None


def liberty(*lists):
    """Cell and macro libraries of a corner. The bank's own views are left out, since the bank is
    read as its netlist."""
    files = []
    for names in lists:
        for name in names.split():
            if "rru_bank" not in os.path.basename(name) and name not in files:
                files.append(name)
    return " ".join(files)


FLAT_FILES = ("constraints", "scripts/flat.mk", "scripts/flat_timing.py", "scripts/flat_timing.tcl",
              "scripts/flat_timing.estimate.tcl", "scripts/tap_report.py", "scripts/tap_report.tcl",
              "scripts/port_budgets.py", "scripts/port_budgets.tcl", "tools/flat.mk")


def commit():
    """The project's commit, marked where the constraints or the flat timing's own files differ from it."""
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    def git(*arguments):
        return subprocess.run(["git", "-C", project] + list(arguments), capture_output=True, text=True,
                              check=True).stdout.strip()

    head = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--", *FLAT_FILES)
    return head + (" with local changes" if changed else "")


def inputs(build, flat):
    bank_env = read_env(os.path.join(build, SYNTH, "rru_bank", "flow.env"))
    top_env = read_env(os.path.join(build, SYNTH, "rru_top", "flow.env"))
    bank = bank_inputs(build)
    top = top_inputs(build, flat)
    if not bank:
        print("MISS  input: no routed bank with parasitics", file=sys.stderr)
        return 1
    if not top:
        print("MISS  input: no placed top", file=sys.stderr)
        return 1

    # Copies of the routed levels' files, so that a run of the flow or of sign-off that starts
    # meanwhile cannot change them under the sessions
    copies = os.path.join(flat, "inputs")
    shutil.rmtree(copies, ignore_errors=True)
    os.makedirs(copies)

    def keep(level, path):
        if path.startswith(flat + os.sep):
            return path
        copy = os.path.join(copies, level + "_" + os.path.basename(path))
        shutil.copyfile(path, copy + ".new")
        os.replace(copy + ".new", copy)
        return copy

    bank = (keep("bank", bank[0]), {corner: keep("bank", spef) for corner, spef in bank[1].items()}) + bank[2:]
    top = (keep("top", top[0]), {corner: keep("top", spef) for corner, spef in top[1].items()}) + top[2:]

    values = {
        "FLAT_BANK_NETLIST": bank[0],
        "FLAT_TOP_NETLIST": top[0],
        "FLAT_TOP_CLOCK": top[2],
        "FLAT_TOP_DB": top[3],
        "FLAT_TOP_PARASITICS": top[5],
        "FLAT_SOURCES": "top: {}, bank: {}".format(top[4], bank[2]),
        "FLAT_COMMIT": commit(),
        "FLAT_TOP_LEFS": " ".join(top_env.get(name, "") for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS")),
        "FLAT_TOP_RC": top_env.get("LAYER_PARASITICS_FILE") or os.path.join(top_env["PLATFORM_DIR"], "setRC.tcl"),
        "FLAT_RC_RULES": os.path.join(top_env["PLATFORM_DIR"], "rcx_patterns.rules"),
        "PLATFORM_DIR": top_env["PLATFORM_DIR"],
    }
    for corner, lists in (("SS", "SLOW_LIB_FILES"), ("FF", "FAST_LIB_FILES")):
        values["FLAT_BANK_SPEF_" + corner] = bank[1][corner]
        values["FLAT_TOP_SPEF_" + corner] = top[1][corner]
        values["FLAT_LIBS_" + corner] = liberty(bank_env.get(lists, ""), top_env.get(lists, ""))
    for name, value in values.items():
        print("{}={}".format(name, shlex.quote(value)))
    return 0


def read_sections(path):
    sections = {}
    title = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("== "):
                title = line[3:].strip()
                sections[title] = []
            elif title is not None and line.strip():
                sections[title].append(line.rstrip("\n"))
    return sections


def read_figures(path):
    with open(path) as lines:
        return [line.rstrip("\n").split("\t") for line in lines if line.strip()]


def check(flat):
    misses = []
    rows = []
    crossings = []
    groups = {}
    placements = {}
    sources = []

    def miss(text):
        misses.append(text)
        print("MISS  " + text)

    for mode in MODES:
        for corner in CORNERS:
            session = "{} {}".format(mode, corner)
            base = os.path.join(flat, "{}_{}".format(mode, corner))
            if not (os.path.exists(base + ".rpt") and os.path.exists(base + ".tsv")):
                miss("{}: no report".format(session))
                continue
            sections = read_sections(base + ".rpt")
            for title in SECTIONS + (FUNC_SECTIONS if mode == "func" else ()):
                if not sections.get(title):
                    miss("{}: section '{}' is missing or empty".format(session, title))

            slack = {}
            for figure in read_figures(base + ".tsv"):
                if figure[0] == "sources" and not sources:
                    sources.append(figure[1])
                    print("info  parasitics: " + figure[1])
                elif figure[0] == "slack":
                    slack[figure[1]] = (float(figure[2]), float(figure[3]))
                elif figure[0] == "boundary":
                    crossings.append((mode, corner, figure[1], figure[2], figure[3], float(figure[4]),
                                      figure[6], figure[7]))
                elif figure[0] == "group":
                    groups[(mode, corner, figure[1], figure[2])] = (float(figure[3]), figure[7], figure[8])
                elif figure[0] == "placement":
                    for direction, value in (("into", figure[3]), ("out of", figure[5])):
                        placements[(mode, corner, figure[1], figure[2], direction)] = \
                            None if value == "none" else float(value)
            for check_type in ("setup", "hold"):
                if check_type not in slack:
                    miss("{}: no {} slack".format(session, check_type))
                    continue
                wns, tns = slack[check_type]
                rows.append((mode, corner, check_type, wns, tns))
                if wns < 0:
                    miss("{}: {} WNS {:.1f} ps, TNS {:.1f} ps".format(session, check_type, wns, tns))
                else:
                    print("ok    {}: {} WNS {:.1f} ps".format(session, check_type, wns))

            # Every group and every placement must be timed, in both checks
            for group, title in GROUPS.items():
                for check_type in ("setup", "hold"):
                    path = groups.get((mode, corner, group, check_type))
                    if path is None:
                        miss("{}: no {} path in group '{}'".format(session, check_type, title))
                    elif path[0] < 0:
                        miss("{}: {} {:.1f} ps in group '{}' ({} -> {})".format(
                            session, check_type, path[0], title, path[1], path[2]))
            for bank in BANKS:
                for check_type in ("setup", "hold"):
                    for direction in ("into", "out of"):
                        value = placements.get((mode, corner, bank, check_type, direction), None)
                        if value is None:
                            miss("{}: no {} path {} {}".format(session, check_type, direction, bank))
                        elif value < 0:
                            miss("{}: {} {:.1f} ps on a path {} {}".format(
                                session, check_type, value, direction, bank))

    for mode, corner, source, sink, check_type, slack, start, stop in crossings:
        if slack < 0:
            miss("{} {}: {} {} to {} {:.1f} ps ({} -> {})".format(
                mode, corner, check_type, source, sink, slack, start, stop))

    with open(os.path.join(flat, "summary.txt"), "w") as summary:
        summary.write("{:<6} {:<6} {:<6} {:>9} {:>11}\n".format("mode", "corner", "check", "WNS", "TNS"))
        for mode, corner, check_type, wns, tns in rows:
            summary.write("{:<6} {:<6} {:<6} {:>9.1f} {:>11.1f}\n".format(mode, corner, check_type, wns, tns))
        summary.write("\nWorst slack by group (ps)\n")
        summary.write("{:<28} {:<6} {:>8} {:>8} {:>8} {:>8}\n".format(
            "group", "check", "func SS", "func FF", "shift SS", "shift FF"))
        for group, title in GROUPS.items():
            for check_type in ("setup", "hold"):
                cells = []
                for mode in MODES:
                    for corner in CORNERS:
                        path = groups.get((mode, corner, group, check_type))
                        cells.append("{:.1f}".format(path[0]) if path else "none")
                summary.write("{:<28} {:<6} {:>8} {:>8} {:>8} {:>8}\n".format(title, check_type, *cells))
        summary.write("\nWorst slack by placement, into and out of each bank (ps)\n")
        summary.write("{:<9} {:<6} {:>17} {:>17} {:>17} {:>17}\n".format(
            "bank", "check", "func SS", "func FF", "shift SS", "shift FF"))
        for bank in BANKS:
            for check_type in ("setup", "hold"):
                cells = []
                for mode in MODES:
                    for corner in CORNERS:
                        pair = [placements.get((mode, corner, bank, check_type, direction))
                                for direction in ("into", "out of")]
                        cells.append(" / ".join("none" if value is None else "{:.1f}".format(value)
                                                for value in pair))
                summary.write("{:<9} {:<6} {:>17} {:>17} {:>17} {:>17}\n".format(bank, check_type, *cells))
        summary.write("\n")
        for text in misses:
            summary.write("MISS  " + text + "\n")

    if misses:
        print("Flat timing: {} misses".format(len(misses)))
        return 1
    print("Flat timing passed")
    return 0


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "inputs":
        return inputs(arguments[1], arguments[2])
    if len(arguments) == 2 and arguments[0] == "check":
        return check(arguments[1])
    print(__doc__.strip(), file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
