# Stage keys by content

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

HEADER = "stamp 1"
BUILD = "build/"
DIGEST = re.compile(r"[0-9a-f]{64}")
SECTIONS = ("# Variables", "# Pattern-specific", "# Directories", "# Implicit Rules", "# Files",
            "# files hash-table", "# VPATH", "# strcache", "# Finished")


class StampError(Exception):
    pass


class Rule:
    def __init__(self, prerequisites, recipe, phony):
        self.prerequisites = prerequisites
        self.recipe = recipe
        self.phony = phony


# Hash one file, once a run
def file_hash(path, cache):
    if path in cache:
        return cache[path]
    if os.path.isdir(path):
        raise StampError(f"{path} is a folder, not a file")
    if not os.path.isfile(path):
        raise StampError(f"{path} is missing")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    cache[path] = digest.hexdigest()
    return cache[path]


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def unique(paths):
    return list(dict.fromkeys(os.path.normpath(path) for path in paths))


# Write the key of one stage after its recipe
def record(target, prerequisites):
    cache = {}
    target = os.path.normpath(target)
    key_path = target + ".key"
    lines = [HEADER, f"target {file_hash(target, cache)} {target}"]
    for path in unique(prerequisites):
        lines.append(f"input {file_hash(path, cache)} {path}")

    # Leave a stage without a key when a source was edited after its output was
    # written, because the key would vouch for content that the stage never read
    written = os.stat(target).st_mtime_ns
    late = [path for path in unique(prerequisites)
            if not path.startswith(BUILD) and os.stat(path).st_mtime_ns > written]
    if late:
        if os.path.exists(key_path):
            os.remove(key_path)
        print(f"stamp: no key for {target}, since {late[0]} changed after it was written")
        return

    with open(key_path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(key_path + ".tmp", key_path)
    print(f"stamp: key of {target} over {count(len(lines) - 2, 'input')}")


# Read a key as the target's hash and the hash of each input
def read_key(target):
    key_path = target + ".key"
    if not os.path.exists(key_path):
        return None
    try:
        with open(key_path, encoding="ascii") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise StampError(f"{key_path} cannot be read ({error})")
    if not lines or lines[0] != HEADER:
        raise StampError(f"{key_path} does not begin with '{HEADER}'")

    target_hash = None
    inputs = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(" ", 2)
        if len(fields) != 3 or fields[0] not in ("target", "input") or not DIGEST.fullmatch(fields[1]):
            raise StampError(f"{key_path} line {number} is corrupt: {line!r}")
        role, digest, path = fields
        if role == "input":
            inputs[os.path.normpath(path)] = digest
        elif target_hash is None and os.path.normpath(path) == target:
            target_hash = digest
        else:
            raise StampError(f"{key_path} line {number} names another target: {line!r}")
    if target_hash is None:
        raise StampError(f"{key_path} has no target line")
    return target_hash, inputs


# Read the rules from make's own database
def read_database():
    # Keep command-line variables of a calling make and drop its flags (-n, -t, -j)
    environment = dict(os.environ)
    flags = " " + environment.pop("MAKEFLAGS", "")
    environment.pop("MFLAGS", None)
    if " -- " in flags:
        environment["MAKEFLAGS"] = "-- " + flags.split(" -- ", 1)[1]

    # Name a goal without a recipe, so make reads the makefiles and runs nothing
    command = ["make", "-pqr", "--no-print-directory",
               "--eval=.PHONY: stamp-database", "--eval=stamp-database:", "stamp-database"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode not in (0, 1) or "\n# Files" not in result.stdout:
        raise StampError(f"make could not print its database:\n{result.stderr.strip()}")
    return parse_database(result.stdout)


def parse_database(text):
    patterns = []
    files = {}
    section = None
    for block in text.split("\n\n"):
        lines = [line for line in block.split("\n") if line]
        if not lines:
            continue
        headers = [index for index, line in enumerate(lines) if line.startswith(SECTIONS)]
        if headers:
            section = lines[headers[-1]]
            lines = lines[headers[-1] + 1:]
        if section not in ("# Implicit Rules", "# Files"):
            continue

        rule = next((line for line in lines if not line.startswith(("#", "\t"))), None)
        if rule is None or ":" not in rule:
            continue
        names, _, rest = rule.partition(":")
        normal = rest.lstrip(":").partition("|")[0].split()
        recipe = any(line.startswith("\t") or line.startswith("#  recipe to execute") for line in lines)
        phony = any(line.startswith("#  Phony target") for line in lines)
        if section == "# Implicit Rules":
            patterns.append((names.split(), normal))
        else:
            files[os.path.normpath(names.strip())] = Rule(unique(normal), recipe, phony)
    return patterns, files


# Expand the pattern rule with the shortest stem that makes this file
def pattern_prerequisites(name, patterns):
    best = None
    for targets, prerequisites in patterns:
        for pattern in targets:
            prefix, _, suffix = pattern.partition("%")
            if len(name) > len(prefix) + len(suffix) and name.startswith(prefix) and name.endswith(suffix):
                stem = name[len(prefix):len(name) - len(suffix)]
                if best is None or len(stem) < len(best[0]):
                    best = (stem, prerequisites)
    if best is None:
        return None
    stem, prerequisites = best
    return [path.replace("%", stem, 1) for path in prerequisites]


# Collect every file under build/ that a rule makes, with its prerequisites
def build_stages(patterns, files):
    stages = {}
    for name, entry in files.items():
        if entry.phony or not name.startswith(BUILD):
            continue
        if entry.recipe:
            stages[name] = entry.prerequisites
            continue
        implicit = pattern_prerequisites(name, patterns)
        if implicit is not None:
            stages[name] = unique(entry.prerequisites + implicit)
    return stages


def dependency_order(stages):
    order = []
    state = {}

    def visit(name):
        if state.get(name) == "done":
            return
        if state.get(name) == "open":
            raise StampError(f"dependency loop through {name}")
        state[name] = "open"
        for prerequisite in stages[name]:
            if prerequisite in stages:
                visit(prerequisite)
        state[name] = "done"
        order.append(name)

    for name in sorted(stages):
        visit(name)
    return order


# Name the first input that the key does not vouch for
def stale_reason(target, prerequisites, key, cache):
    target_hash, inputs = key
    for path in prerequisites:
        if path not in inputs:
            return f"{path} is a new prerequisite"
        if file_hash(path, cache) != inputs[path]:
            return f"{path} changed"
    if file_hash(target, cache) != target_hash:
        return "the target differs from its key"
    return None


def report(status, target, note=""):
    print(f"stamp: {status:<8} {target}" + (f"  ({note})" if note else ""), flush=True)


# Decide every stage in dependency order and plan its new date
def plan(stages):
    cache = {}
    dates = {}
    rebuilt = set()
    changes = {}
    errors = []
    counts = {"kept": 0, "stale": 0, "no key": 0, "missing": 0}
    now = time.time_ns()

    def date(path):
        if path not in dates:
            dates[path] = os.stat(path).st_mtime_ns
        return dates[path]

    for target in dependency_order(stages):
        prerequisites = stages[target]
        sources = [path for path in prerequisites if path not in stages]
        absent = [path for path in sources if not os.path.isfile(path)]
        for path in absent:
            kind = "a folder" if os.path.isdir(path) else "missing"
            errors.append(f"{path}, a prerequisite of {target}, is {kind}")
            print(f"stamp: error: {errors[-1]}", file=sys.stderr, flush=True)
        if absent:
            rebuilt.add(target)
            continue

        if not os.path.isfile(target):
            rebuilt.add(target)
            counts["missing"] += 1
            report("missing", target)
            continue

        try:
            key = read_key(target)
        except StampError as error:
            errors.append(str(error))
            print(f"stamp: error: {error}", file=sys.stderr, flush=True)
            rebuilt.add(target)
            continue

        upstream = next((path for path in prerequisites if path in rebuilt), None)
        current = upstream is None and all(date(path) <= date(target) for path in prerequisites)
        if key is None:
            counts["no key"] += 1
            if not current:
                rebuilt.add(target)
            report("no key", target, "current by date" if current else "make rebuilds it")
            continue

        if upstream is not None:
            rebuilt.add(target)
            counts["stale"] += 1
            report("stale", target, f"after {upstream}")
            continue

        reason = stale_reason(target, prerequisites, key, cache)

        # Date back a stale target that make would take as current, so that it is rebuilt
        if reason is not None:
            rebuilt.add(target)
            counts["stale"] += 1
            if current and prerequisites:
                dates[target] = max(date(path) for path in prerequisites) - 1_000_000_000
                changes[target] = (dates[target], False)
                reason += ", dated back"
            report("stale", target, reason)
            continue

        counts["kept"] += 1
        if current:
            report("kept", target)
            continue
        dates[target] = max(now, max(date(path) for path in prerequisites) + 1000)
        changes[target] = (dates[target], True)
        report("kept", target, "dated now")

    return changes, counts, errors


# Set the planned dates and check that make will agree
def apply(stages, changes):
    for target, (stamp, _) in changes.items():
        for path in (target, target + ".key"):
            if os.path.exists(path):
                os.utime(path, ns=(os.stat(path).st_atime_ns, stamp))

    for target, (_, forward) in changes.items():
        newest = max(os.stat(path).st_mtime_ns for path in stages[target])
        if (os.stat(target).st_mtime_ns >= newest) != forward:
            raise StampError(f"the file system did not keep the new date of {target}")


def restamp(dry_run):
    patterns, files = read_database()
    stages = build_stages(patterns, files)
    if not stages:
        raise StampError(f"the make database names no file under {BUILD} that a rule makes")
    print(f"stamp: {len(stages)} stages under {BUILD} in the make database", flush=True)
    changes, counts, errors = plan(stages)
    summary = ", ".join(f"{number} {status}" for status, number in counts.items())
    if errors:
        print(f"stamp: {summary}; {count(len(errors), 'error')}, no date changed", file=sys.stderr)
        return 1
    if not dry_run:
        apply(stages, changes)
    action = "would change" if dry_run else "changed"
    print(f"stamp: {summary}; {action} {count(len(changes), 'date')}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="stamp.py")
    commands = parser.add_subparsers(dest="command", required=True)
    record_command = commands.add_parser("record")
    record_command.add_argument("target")
    record_command.add_argument("prerequisites", nargs="*")
    restamp_command = commands.add_parser("restamp")
    restamp_command.add_argument("--dry-run", action="store_true")
    arguments = parser.parse_args()

    try:
        if arguments.command == "record":
            record(arguments.target, arguments.prerequisites)
            return 0
        return restamp(arguments.dry_run)
    except StampError as error:
        print(f"stamp: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
