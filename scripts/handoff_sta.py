#!/usr/bin/env python3
"""Hand-off SDC timing against sign-off"""

import argparse
import concurrent.futures
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOLERANCE_PS = 1.0
MEAN_TOLERANCE_PS = 0.01
TIMEOUT_S = 1800
OPENROAD = os.environ.get("OPENROAD", "openroad")
STA = os.environ.get("STA", "sta")
CHECKS = (
    ("input", "max", "input setup"),
    ("input", "min", "input hold"),
    ("output", "max", "output setup"),
    ("output", "min", "output hold"),
)

# Plain OpenSTA session, after the settings that the script writes above it
STA_BODY = r"""
source flow/lib/asap7.tcl
set out [open $table w]

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc fail {text} {
  puts "handoff_sta: FAIL $::label $text"
  exit 1
}

# Read the hand-off set
puts "handoff_sta: $label reading the hand-off set"
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [asap7_cell_libs $vt $corner] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_64x256 fakeram7_64x21} {
  read_liberty [asap7_macro_lib $macro]
}
foreach lib $block_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
read_sdc $sdc
read_spef $spef
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "$sdc loaded the sign-off procedures"
}

# Time recovery, removal and clock gating checks too, as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach port [get_ports *] {
  puts $out "port\t[get_full_name $port]\t[get_property $port direction]"
}

# Record the worst path of every endpoint that a port starts or ends
proc record_paths {variant} {
  puts "handoff_sta: $::label timing the ports, $variant"
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set pin [$end pin]
      set start [get_property $end startpoint]
      if {![$pin is_top_level_port] && ![$start is_top_level_port]} continue
      puts $::out [join [list path $variant $side [$end check_role] [$pin is_top_level_port] \
        [ps [$end slack]] [get_full_name $pin] [get_full_name $start]] \t]
    }
  }
}
record_paths mean

# List the registers that no rising clock edge reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
    puts $out "unclocked\t[get_full_name [$pin instance]]"
    incr unclocked
  }
}
puts "handoff_sta: $label $unclocked registers without a rising clock"

# Time the ports again from the early and late arrival of the register that
# sign-off counts each budget from, less sign-off's mean. A register that
# this mode leaves unclocked takes the arrival that the functional mode
# measured, since the tree is the same.
if {![llength $references]} {
  puts $out end
  close $out
  exit 0
}
set offsets [dict create]
foreach {clock name mean} $references {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "reference register $name of $clock is not in the netlist"
  }
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early ne "NULL" && $late ne "NULL"} {
    set early [ps [$early arrival]]
    set late [ps [$late arrival]]
    set source measured
  } elseif {[dict exists $borrowed $name]} {
    lassign [dict get $borrowed $name] early late
    set source functional
  } else {
    fail "reference register $name of $clock has no clock arrival"
  }
  dict set offsets $clock min [expr {$early - $mean}]
  dict set offsets $clock max [expr {$late - $mean}]
  puts $out [join [list reference $clock $name $early $late $source] \t]
}

set stream [open $sdc]
set lines [split [read $stream] \n]
close $stream
set delay_pattern {^\s*(set_(input|output)_delay)\s+-clock\s+(\S+)((?:\s+-(?:max|min|rise|fall|clock_fall|add_delay))*)\s+(-?[0-9.]+)\s+(.*)$}
foreach line $lines {
  if {![regexp {^\s*set_(input|output)_delay\s} $line]} continue
  if {![regexp $delay_pattern $line -> command direction clock options value rest]} {
    fail "unparsed port delay '$line'"
  }
  if {![dict exists $offsets $clock]} {
    fail "no reference register for $clock"
  }
  set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
  set others [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach side $sides {
    set offset [dict get $offsets $clock [string range $side 1 end]]
    set delay [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
    uplevel #0 "$command -clock $clock $others $side $delay $rest"
  }
}
record_paths reference
puts $out end
close $out
"""


SAID = []


def say(text):
    SAID.append("handoff_sta: " + text)
    print(SAID[-1], flush=True)


def run_tool(command, log, env=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return "timed out after %d s" % TIMEOUT_S
    if result.returncode != 0:
        return "stopped with status %d" % result.returncode
    return ""


def tool_lines(log, prefix):
    with open(log) as stream:
        return [line.rstrip("\n") for line in stream if line.startswith(prefix)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_parasitics(first, second):
    """Whether two SPEF files match apart from their date lines."""
    if not os.path.isfile(first) or not os.path.isfile(second):
        return False
    with open(first, "rb") as one, open(second, "rb") as other:
        for line, other_line in itertools.zip_longest(one, other):
            if line != other_line and not (line and other_line and line.startswith(b"*DATE") and other_line.startswith(b"*DATE")):
                return False
    return True


def sdc_path(args, mode, corner):
    return os.path.join(args.out, "%s_%s_%s.sdc" % (args.level, mode, corner))


def generate(args, mode, corner):
    sdc = sdc_path(args, mode, corner)
    log = os.path.join(args.work, "sdc_%s_%s.log" % (mode, corner))
    env = dict(os.environ, HANDOFF_LEVEL=args.level, HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
               HANDOFF_VIEWS=args.views, HANDOFF_SDC=sdc, HANDOFF_SLICE_VIEWS=args.slice_views or "")
    problem = run_tool([OPENROAD, "-exit", "-no_init", "-threads", "1", "scripts/handoff_sdc.tcl"], log, env)
    lines = tool_lines(log, "handoff_sdc:")
    if not problem and not any(line.endswith("wrote " + sdc) for line in lines):
        problem = "wrote no SDC"
    return lines, problem, log


def time_set(args, mode, corner, references, borrowed):
    label = "%s %s %s" % (args.name, mode, corner)
    table = os.path.join(args.work, "%s_%s.tsv" % (mode, corner))
    script = os.path.join(args.work, "time_%s_%s.tcl" % (mode, corner))
    log = os.path.join(args.work, "time_%s_%s.log" % (mode, corner))
    block_libs = []
    if args.level == "bluegill_rob":
        block_libs.append(os.path.join(args.slice_views, "rob_slice_%s.lib" % corner))
    settings = {
        "label": label,
        "level": args.level,
        "corner": corner,
        "netlist": os.path.join(args.views, args.level + ".v"),
        "spef": os.path.join(args.views, args.level + ".spef"),
        "sdc": sdc_path(args, mode, corner),
        "table": table,
        "block_libs": " ".join(block_libs),
        "references": " ".join("%s {%s} %.6f" % entry for entry in references),
        "borrowed": " ".join("{%s} {%.3f %.3f}" % (pin, early, late) for pin, (early, late) in borrowed.items()),
    }
    with open(script, "w") as stream:
        stream.write("# Hand-off timing of %s\n\n" % label)
        for name, value in settings.items():
            stream.write("set %s {%s}\n" % (name, value))
        stream.write(STA_BODY)
    if os.path.exists(table):
        os.remove(table)
    problem = run_tool([STA, "-no_init", "-no_splash", "-threads", "1", "-exit", script], log)
    if not problem and (not os.path.isfile(table) or read_rows(table)[-1:] != [["end"]]):
        problem = "left no finished table"
    return tool_lines(log, "handoff_sta:"), problem, log, table


def read_rows(path):
    with open(path) as stream:
        return [line.rstrip("\n").split("\t") for line in stream if line.strip()]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def worst(paths, inputs, skipped=frozenset()):
    """Worst slack of each check, over the endpoints whose worst path starts at an input port or ends at a port."""
    found = {}
    for side, is_port, slack, end, start in paths:
        if abs(slack) > 1e6 or instance(end) in skipped or instance(start) in skipped:
            continue
        for direction, check_side, check in CHECKS:
            if side == check_side and ((direction == "input" and start in inputs) or (direction == "output" and is_port)):
                found[check] = min(found.get(check, slack), slack)
    return found


def handoff_figures(table):
    rows = read_rows(table)
    inputs = {row[1] for row in rows if row[0] == "port" and row[2] == "input"}
    figures = {}
    for variant in ("mean", "reference"):
        paths = [(row[2], row[4] == "1", float(row[5]), row[6], row[7])
                 for row in rows if row[0] == "path" and row[1] == variant]
        figures[variant] = worst(paths, inputs) if paths else {}
    references = {row[1]: (row[2], float(row[3]), float(row[4]), row[5]) for row in rows if row[0] == "reference"}
    unclocked = {row[1] for row in rows if row[0] == "unclocked"}
    return figures, references, unclocked


def signoff_paths(path):
    rows = read_rows(path)
    if not rows or rows[-1] != ["end"]:
        raise ValueError("%s is unfinished" % path)
    inputs = {row[1] for row in rows if row[0] == "port" and row[2] == "input"}
    paths = []
    references = {}
    for row in rows:
        if row[0] == "slack":
            if len(row) != 7:
                raise ValueError("%s: unparsed slack line %s" % (path, " ".join(row)))
            paths.append((row[1], row[3] == "1", float(row[4]) * 1000.0, row[5], row[6]))
        elif row[0] == "reference":
            references[row[1]] = row[2]
    if not paths:
        raise ValueError("%s holds no slack" % path)
    return paths, inputs, references


def sdc_means(path):
    """Mean arrivals written into a hand-off SDC, by clock."""
    with open(path) as stream:
        text = stream.read()
    lines = text.split("\n")
    if len(lines) < 2 or "Generated by scripts/handoff_sdc.tcl" not in lines[1]:
        raise ValueError("%s has no generator line" % path)
    found = re.search(r"^# Mean clock arrival at the registers at \w+: (.*)\.$", text, re.M)
    if not found:
        raise ValueError("%s states no mean arrival" % path)
    return {clock: float(value) for clock, value in re.findall(r"(\w+) (-?[0-9.]+) ps", found.group(1))}


def signed(value):
    return "none" if value is None else "%+.3f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("rob_slice", "bluegill_rob"))
    parser.add_argument("--name", help="name of the level in the report (default: --level)")
    parser.add_argument("--views", required=True, help="hand-off folder with the level's netlist and SPEF")
    parser.add_argument("--slice-views", help="hand-off folder with the slice's LEF and Liberty, for the top")
    parser.add_argument("--database", required=True, help="final database that the views were written from")
    parser.add_argument("--signoff", required=True, help="output folder of the level's sign-off run")
    parser.add_argument("--out", required=True, help="folder for the hand-off SDCs")
    parser.add_argument("--work", required=True, help="folder for the timing sessions and logs")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--time-only", action="store_true", help="time the SDCs already in --out")
    args = parser.parse_args()
    args.name = args.name or args.level
    for name in ("views", "slice_views", "database", "signoff", "out", "work"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    os.chdir(ROOT)

    # Check the tools and inputs
    problems = []
    for tool in (OPENROAD, STA):
        if not shutil.which(tool):
            problems.append("%s is not installed" % tool)
    if not os.environ.get("FLOW_HOME"):
        problems.append("FLOW_HOME is not set")
    if "func" not in args.modes:
        problems.append("the modes must include func, which the other modes take reference arrivals from")
    needed = [os.path.join(args.views, args.level + suffix) for suffix in (".v", ".spef")] + [args.database]
    if args.level == "bluegill_rob":
        if not args.slice_views:
            problems.append("the top needs --slice-views")
        else:
            needed.append(os.path.join(args.slice_views, "rob_slice.lef"))
            needed += [os.path.join(args.slice_views, "rob_slice_%s.lib" % corner) for corner in args.corners]
    problems += ["%s missing" % path for path in needed if not os.path.isfile(path)]
    if problems:
        for problem in problems:
            say("FAIL " + problem)
        return 1
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.work, exist_ok=True)
    modes = ["func"] + [mode for mode in args.modes if mode != "func"]
    sessions = [(mode, corner) for mode in modes for corner in args.corners]
    failed = False

    # Generate the SDC of every mode and corner
    if not args.time_only:
        say("%s generating %d SDCs into %s" % (args.name, len(sessions), args.out))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda session: generate(args, *session), sessions))
        for (mode, corner), (lines, problem, log) in zip(sessions, results):
            for line in lines:
                print(line)
            if problem:
                say("FAIL %s %s %s generator %s (see %s)" % (args.name, mode, corner, problem, log))
                failed = True
        if failed:
            return 1

    # Find the sign-off figures of the same database
    report_path = os.path.join(args.signoff, "report.json")
    missing = ""
    report = {}
    if not os.path.isfile(report_path):
        missing = "there is no sign-off report %s" % report_path
    else:
        with open(report_path) as stream:
            report = json.load(stream)
        recorded = report.get("inputs", {}).get(os.path.relpath(args.database, ROOT))
        if recorded is None:
            missing = "sign-off report %s does not list %s" % (report_path, args.database)
        elif recorded != sha256(args.database):
            missing = "sign-off report %s is of another %s" % (report_path, args.database)
        for corner in args.corners:
            parasitics = os.path.join(args.signoff, "parasitics", corner + ".spef")
            if not missing and not same_parasitics(parasitics, os.path.join(args.views, args.level + ".spef")):
                missing = "sign-off timed other parasitics (%s) than the hand-off's" % parasitics
    if missing:
        say("NOT COMPARED %s: %s" % (args.name, missing))
    else:
        say("%s sign-off figures from %s (verdict %s)" % (args.name, args.signoff, report.get("verdict")))

    # Read sign-off's paths, mean arrivals and reference registers
    signoff = {}
    references = {}
    for mode, corner in sessions:
        references[mode, corner] = []
        if missing:
            continue
        table = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
        try:
            paths, inputs, pins = signoff_paths(table)
        except (OSError, ValueError) as error:
            say("FAIL %s %s %s sign-off figures: %s" % (args.name, mode, corner, error))
            failed = True
            continue
        for clock, pin in sorted(pins.items()):
            figure = "clock_arrival_%s_%s_%s_ns" % (clock, mode, corner)
            if figure not in report.get("figures", {}):
                say("FAIL %s %s %s sign-off report has no %s" % (args.name, mode, corner, figure))
                failed = True
                continue
            references[mode, corner].append((clock, pin, report["figures"][figure] * 1000.0))
        signoff[mode, corner] = (paths, inputs)

    # Time the hand-off set in plain OpenSTA, the functional mode first
    say("%s timing %d SDCs in plain OpenSTA" % (args.name, len(sessions)))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for phase in (["func"], modes[1:]):
            batch = [session for session in sessions if session[0] in phase]
            borrowed = {}
            for mode, corner in batch:
                borrowed[mode, corner] = {}
                functional = results.get(("func", corner))
                if functional and not functional[1]:
                    for pin, early, late, source in handoff_figures(functional[3])[1].values():
                        borrowed[mode, corner][pin] = (early, late)
            outcomes = pool.map(lambda session, borrowed=borrowed: time_set(
                args, *session, references[session], borrowed[session]), batch)
            results.update(zip(batch, outcomes))

    # Compare the worst port slacks with sign-off's
    explained = 0
    without_unclocked = 0
    compared = 0
    say("%-15s %-5s %-6s %-12s %10s %10s %10s %13s  %s" % (
        "level", "mode", "corner", "check", "hand-off", "sign-off", "difference", "at reference", "verdict"))
    for mode, corner in sessions:
        lines, problem, log, table = results[mode, corner]
        label = "%s %s %s" % (args.name, mode, corner)
        if problem:
            for line in lines[-3:]:
                print(line)
            say("FAIL %s timing %s (see %s)" % (label, problem, log))
            failed = True
            continue
        figures, arrivals, unclocked = handoff_figures(table)
        try:
            means = sdc_means(sdc_path(args, mode, corner))
        except (OSError, ValueError) as error:
            say("FAIL %s %s" % (label, error))
            failed = True
            continue
        for clock, pin, mean in references[mode, corner]:
            written = means.get(clock)
            if clock not in arrivals:
                say("FAIL %s no arrival at the reference register of %s" % (label, clock))
                failed = True
                continue
            pin, early, late, source = arrivals[clock]
            good = written is not None and abs(written - mean) <= MEAN_TOLERANCE_PS
            say("%s %s %s mean arrival %s ps in the SDC, %.3f ps at sign-off; reference register %s %.3f to %.3f ps (%s)" % (
                "PASS" if good else "FAIL", label, clock, "none" if written is None else "%.3f" % written,
                mean, pin, early, late, source))
            failed |= not good
        if unclocked:
            say("%s %d registers have no rising clock in plain OpenSTA (%s, ...)" % (
                label, len(unclocked), sorted(unclocked)[0]))
        if (mode, corner) in signoff:
            paths, inputs = signoff[mode, corner]
            theirs_all = worst(paths, inputs)
            theirs_clocked = worst(paths, inputs, unclocked)
        for direction, side, check in CHECKS:
            ours = figures["mean"].get(check)
            shifted = figures["reference"].get(check)
            theirs = difference = None
            if (mode, corner) not in signoff:
                verdict = "NOT COMPARED, no sign-off figure"
            else:
                theirs = theirs_all.get(check)
                clocked = theirs_clocked.get(check)
                if ours is None or theirs is None:
                    verdict = "match" if ours is None and theirs is None else "FAIL, timed on one side only"
                else:
                    difference = ours - theirs
                    compared += 1
                    if abs(difference) <= TOLERANCE_PS:
                        verdict = "match"
                    elif shifted is not None and abs(shifted - theirs) <= TOLERANCE_PS:
                        verdict = "explained, reference register OCV"
                        explained += 1
                    elif unclocked and shifted is not None and clocked is not None and abs(shifted - clocked) <= TOLERANCE_PS:
                        verdict = "explained, reference register OCV; sign-off without the unclocked registers %s" % signed(clocked)
                        explained += 1
                        without_unclocked += 1
                    else:
                        verdict = "FAIL, unexplained"
            failed |= verdict.startswith("FAIL")
            say("%-15s %-5s %-6s %-12s %10s %10s %10s %13s  %s" % (
                args.name, mode, corner, check, signed(ours), signed(theirs), signed(difference),
                signed(shifted), verdict))

    if failed:
        status = 1
        say("FAIL %s" % args.name)
    elif missing:
        status = 2
        say("NOT COMPARED %s, the hand-off set is timed but sign-off has no figures for it" % args.name)
    else:
        status = 0
        say("PASS %s, %d port checks within %.0f ps of sign-off or explained by the OCV of the reference register (%d), "
            "%d of them without the paths of registers that plain OpenSTA leaves unclocked" % (
                args.name, compared, TOLERANCE_PS, explained, without_unclocked))
    with open(os.path.join(args.work, "comparison.txt"), "w") as stream:
        stream.write("\n".join(SAID) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
