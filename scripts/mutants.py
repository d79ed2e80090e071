#!/usr/bin/env python3
import argparse
import concurrent.futures
import functools
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "cases", "mutants.tsv")
LOG_DOC = os.path.join(ROOT, "doc", "mutants.rst")
SCRATCH = os.path.join(ROOT, "build", "mutants")
COLUMNS = ["id", "seed", "file", "line", "operator", "original", "mutated", "check", "note"]

CHECKS = {
    "constraints": "python3 scripts/check_pins.py constraints/slice.lpf",
    "flow": "python3 scripts/check_flow.py",
}

# An RTL fault is judged by the bench of its unit, which CI runs and which
# passes on the unchanged tree. Units without such a bench are not drawn.
UNIT_BENCHES = {
    "rtl/engine/": "bash tests/engine/run_tb.sh",
    "rtl/link/": "bash tests/link/run.sh",
    "rtl/port/": "bash tests/port/run.sh",
    "rtl/sdram/": "bash tests/sdram/run.sh",
    "rtl/regs/": "bash tests/regs/run.sh",
}


# Files of each unit, for draws that must land in one unit. The engine bench
# holds the scheduler and the port bench holds the builder.
UNITS = {
    "engine": ["rtl/engine/retx_engine.sv", "rtl/engine/tx_control.sv", "rtl/engine/engine_ram.sv",
               "rtl/engine/ecc_correct72.sv", "rtl/engine/ecc_syndrome72.sv"],
    "scheduler": ["rtl/engine/scheduler.sv", "rtl/engine/qp_bits.sv"],
    "builder": ["rtl/port/frame_builder.sv", "rtl/port/header_templates.sv", "rtl/port/fcs_append.sv",
                "rtl/port/resend_buffer.sv", "rtl/port/skid_buffer.sv"],
    "sdram": ["rtl/sdram/"],
    "mac": ["rtl/port/port_tx_mac.sv", "rtl/port/rgmii_rx.sv", "rtl/port/rgmii_tx.sv", "rtl/port/rx_parser.sv",
            "rtl/port/port_rx.sv", "rtl/port/link_monitor.sv", "rtl/port/rx_forward_buffer.sv",
            "rtl/port/stream_prefetch.sv"],
    "counters": ["rtl/regs/event_counters.sv", "rtl/regs/event_column.sv", "rtl/regs/stats.sv"],
}


def in_unit(path, unit):
    return any(path == name or (name.endswith("/") and path.startswith(name)) for name in UNITS[unit])


def check_for(area, path):
    if area != "rtl":
        return CHECKS[area]
    for folder, command in UNIT_BENCHES.items():
        if path.startswith(folder):
            return command
    return None

# Only RTL rows have a build step of their own. The constraint and flow
# operators give a well-formed line by construction.
BUILD_RTL = ("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style "
             "--top-module slice_top {prims} {rtl}")

MINIMUM_PLANTED = 3


# TABLE FORMAT
def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda match: "\t" if match.group(1) == "t" else match.group(1), text)


def read_table(path):
    if not os.path.isfile(path):
        raise SystemExit(f"mutants: cannot read {path}")
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"mutants: {path}: the first line must be the header {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutants: {path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, (unescape(field) for field in fields)))
        if not row["line"].isdigit() or not row["seed"].isdigit():
            raise SystemExit(f"mutants: {path}:{number}: line and seed must be numbers")
        if row["original"] == row["mutated"]:
            raise SystemExit(f"mutants: {path}:{number}: the mutated line equals the original")
        if row["note"] and not re.match(r"^equivalent: \S", row["note"]):
            raise SystemExit(f"mutants: {path}:{number}: a note must read 'equivalent: <reason>'")
        row["line"] = int(row["line"])
        rows.append(row)
    identifiers = [row["id"] for row in rows]
    for identifier in identifiers:
        if identifiers.count(identifier) > 1:
            raise SystemExit(f"mutants: {path}: id {identifier} appears twice")
    return rows


def append_row(path, row):
    if not os.path.exists(path):
        with open(path, "w") as handle:
            handle.write("\t".join(COLUMNS) + "\n")
    with open(path, "a") as handle:
        handle.write("\t".join(escape(str(row[column])) for column in COLUMNS) + "\n")


# FILES OF THE TREE
def tree_files(root):
    # Untracked files that git does not ignore count as part of the tree, so a
    # working copy is judged as it would be once committed.
    result = subprocess.run(["git", "-C", root, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"mutants: git ls-files failed: {result.stderr.strip()}")
    names = sorted(set(name for name in result.stdout.split("\0") if name))
    return [name for name in names if os.path.lexists(os.path.join(root, name))]


def area_of(path):
    if path.startswith("rtl/") and path.endswith(".sv"):
        return "rtl"
    if path.startswith("constraints/") and path.endswith(".lpf"):
        return "constraints"
    if path in ("flow/pnr.sh", "Makefile") or re.match(r"^flow/synth\w*\.(ys|tcl)$", path):
        return "flow"
    return None


# RTL LINES
DECLARATION_WORDS = {
    "logic", "wire", "reg", "bit", "byte", "int", "integer", "shortint", "longint", "real",
    "input", "output", "inout", "parameter", "localparam", "typedef", "module", "endmodule",
    "package", "endpackage", "import", "export", "genvar", "function", "endfunction", "task",
    "endtask", "interface", "endinterface", "modport", "struct", "enum", "union", "automatic",
    "assert", "assume", "cover", "property", "endproperty", "sequence", "endsequence",
}
PLAIN_DECLARATION = re.compile(
    r"^\s*[\w:]+\s*(\[[^\]]*\]\s*)*\w+\s*(\[[^\]]*\]\s*)*(,\s*\w+\s*(\[[^\]]*\]\s*)*)*;\s*$")


def rtl_code_lines(text):
    """Line number and code part of every RTL line that may be mutated."""
    result = {}
    in_block = False
    in_enum = False
    skip_depth = 0
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()

        # simulation-only and synthesis-only regions
        if not skip_depth and re.match(r"^`ifn?def\s+SYNTHESIS\b", stripped):
            skip_depth = 1
            continue
        if skip_depth:
            if re.match(r"^`ifn?def\b", stripped):
                skip_depth += 1
            elif stripped.startswith("`endif"):
                skip_depth -= 1
            continue

        # comments
        if in_block:
            if "*/" in line:
                in_block = False
            continue
        if "/*" in line:
            in_block = "*/" not in line.split("/*", 1)[1]
            continue
        code = line.split("//", 1)[0]
        if not code.strip():
            continue

        # enum members are declarations too
        if in_enum:
            in_enum = "}" not in code
            continue
        if re.search(r"\benum\b", code):
            in_enum = "{" in code and "}" not in code
            continue

        # declarations and statements that no operator should touch
        first = re.match(r"^\s*([`$\w]+)", code)
        word = first.group(1) if first else ""
        if word in DECLARATION_WORDS or word.startswith("`") or word.startswith("$"):
            continue
        if '"' in code or "$" in code:
            continue
        if PLAIN_DECLARATION.match(code) and not re.search(r"<?=|\b(begin|end)\b", code):
            continue
        result[number] = code
    return result


def balanced_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    return None


def negate_condition(code, rng):
    spots = []
    for match in re.finditer(r"\bif\s*\(", code):
        end = balanced_end(code, match.end() - 1)
        if end is not None:
            spots.append((match.end(), end))
    if not spots:
        return None
    start, end = rng.choice(spots)
    return code[:start] + "!(" + code[start:end] + ")" + code[end:]


def swap_logical(code, rng):
    spots = [match.start() for match in re.finditer(r"&&|\|\|", code)]
    if not spots:
        return None
    spot = rng.choice(spots)
    other = "||" if code[spot:spot + 2] == "&&" else "&&"
    return code[:spot] + other + code[spot + 2:]


def swap_equality(code, rng):
    spots = [match.start() for match in re.finditer(r"(?<![=!<>])==(?!=)|(?<![=!])!=(?!=)", code)]
    if not spots:
        return None
    spot = rng.choice(spots)
    other = "!=" if code[spot:spot + 2] == "==" else "=="
    return code[:spot] + other + code[spot + 2:]


SIZED = re.compile(r"(?<![\w'])(\d+)'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)(?![\w'])")
UNSIZED = re.compile(r"(?<![\w'.#$])(\d+)(?![\w'.])")


def off_by_one(code, rng):
    spots = []
    for match in SIZED.finditer(code):
        size = int(match.group(1))
        base = {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(3).lower()]
        digits = match.group(4).replace("_", "")
        try:
            value = int(digits, base)
        except ValueError:
            continue
        new = value + 1 if value + 1 < 2 ** size else value - 1
        if new < 0:
            continue
        if base == 10:
            text = str(new)
        else:
            text = format(new, {16: "x", 2: "b", 8: "o"}[base]).zfill(len(digits))
            if base == 16 and digits.isupper():
                text = text.upper()
        spots.append((match.start(4), match.end(4), text))
    sized_spans = [(match.start(), match.end()) for match in SIZED.finditer(code)]
    for match in UNSIZED.finditer(code):
        if any(start <= match.start() < end for start, end in sized_spans):
            continue
        spots.append((match.start(), match.end(), str(int(match.group(1)) + 1)))
    if not spots:
        return None
    start, end, text = rng.choice(sorted(spots))
    return code[:start] + text + code[end:]


def swap_add_sub(code, rng):
    spots = [match.start(1) for match in re.finditer(r"[\w)\]]\s*([+-])(?![+\-=:>])", code)
             if not re.search(r"\d'?[eE]$", code[:match.start(1)].rstrip())]
    if not spots:
        return None
    spot = rng.choice(spots)
    other = "-" if code[spot] == "+" else "+"
    return code[:spot] + other + code[spot + 1:]


ASSIGNMENT = re.compile(r"^(\s*(?:assign\s+)?[\w.]+(?:\s*\[[^\]]*\])*\s*(?:<=|=)\s*)(.+?)(\s*;\s*)$")


def invert_rhs(code, rng):
    if re.match(r"^\s*(for|if|else|case|return|while)\b", code):
        return None
    match = ASSIGNMENT.match(code)
    if not match or "'{" in match.group(2) or match.group(2).startswith("="):
        return None
    return match.group(1) + "~(" + match.group(2) + ")" + match.group(3)


# CONSTRAINT LINES
IO_TYPES = ["LVCMOS33", "LVCMOS25", "LVCMOS18", "LVCMOS15", "LVCMOS12", "LVDS", "SSTL135_I", "SSTL15_I", "HSUL12"]


@functools.lru_cache(maxsize=None)
def package_pins():
    trellis = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    path = os.path.join(trellis, "ECP5", "LFE5U-85F", "iodb.json")
    try:
        with open(path) as handle:
            return tuple(sorted(json.load(handle)["packages"]["CABGA554"]))
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"mutants: cannot read the CABGA554 pin list from {path}: {error}")


def move_locate(code, rng):
    match = re.search(r'(^\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)"', code)
    if not match:
        return None
    site = rng.choice([pin for pin in package_pins() if pin != match.group(2)])
    return code[:match.start(2)] + site + code[match.end(2):]


def change_io_type(code, rng):
    match = re.search(r"\bIO_TYPE=(\w+)", code)
    if not match or not code.lstrip().startswith("IOBUF"):
        return None
    other = rng.choice([name for name in IO_TYPES if name != match.group(1)])
    return code[:match.start(1)] + other + code[match.end(1):]


def change_frequency(code, rng):
    match = re.search(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([\d.]+)\s+MHZ', code)
    if not match:
        return None
    value = float(match.group(1)) * rng.choice([0.5, 0.8, 1.25, 2.0])
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return code[:match.start(1)] + text + code[match.end(1):]


# FLOW LINES
def device_size(code, rng):
    match = re.search(r"--(12k|25k|45k|85k|um-\w+|um5g-\w+)\b", code)
    if not match:
        return None
    other = rng.choice([size for size in ("12k", "25k", "45k", "um5g-85k") if size != match.group(1)])
    return code[:match.start(1)] + other + code[match.end(1):]


def package(code, rng):
    match = re.search(r"--package\s+(\w+)", code)
    if not match:
        return None
    other = rng.choice([name for name in ("CABGA256", "CABGA381", "CABGA756", "CSFBGA285") if name != match.group(1)])
    return code[:match.start(1)] + other + code[match.end(1):]


def speed_grade(code, rng):
    match = re.search(r"--speed\s+(\d)", code)
    if not match:
        return None
    other = rng.choice([grade for grade in "678" if grade != match.group(1)])
    return code[:match.start(1)] + other + code[match.end(1):]


def drop_read(code, rng):
    command = re.match(r"^\s*(?:yosys\s+)?read_\w+\s", code)
    if not command:
        return None
    tokens = list(re.finditer(r"(?:-f\s+)?\S+", code[command.end():]))
    files = [token for token in tokens
             if "/" in token.group() or "$files" in token.group() or token.group().endswith((".sv", ".v", ".f"))]
    if not files:
        return None
    token = rng.choice(files)
    start, end = command.end() + token.start(), command.end() + token.end()
    return (code[:start].rstrip() + " " + code[end:].lstrip()).rstrip()


def drop_unit(code, rng):
    match = re.match(r"^(\s*UNITS\s*:?=\s*)(.*?)(\s*)$", code) or \
        re.match(r"^(\s*(?:yosys\s+)?foreach\s+unit\s+\{)([^}]*)(\}.*)$", code)
    if not match or len(match.group(2).split()) < 2:
        return None
    names = match.group(2).split()
    names.remove(rng.choice(names))
    return match.group(1) + " ".join(names) + match.group(3)


OPERATORS = {
    "rtl": [("negate_condition", negate_condition), ("swap_logical", swap_logical),
            ("swap_equality", swap_equality), ("off_by_one", off_by_one),
            ("swap_add_sub", swap_add_sub), ("invert_rhs", invert_rhs)],
    "constraints": [("move_locate", move_locate), ("change_io_type", change_io_type),
                    ("change_frequency", change_frequency)],
    "flow": [("device_size", device_size), ("package", package), ("speed_grade", speed_grade),
             ("drop_read", drop_read), ("drop_unit", drop_unit)],
}


def candidate_lines(path, text, area):
    if area == "rtl":
        return rtl_code_lines(text)
    lines = {}
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        # The Makefile contributes its device and unit lines and nothing else.
        if path == "Makefile" and not re.match(r"^(DEVICE|UNITS)\s", stripped):
            continue
        lines[number] = line
    return lines


def applicable(area, code):
    probe = random.Random(0)
    return [name for name, function in OPERATORS[area] if function(code, probe) is not None]


# DRAW
def draw(arguments):
    rows = read_table(arguments.table) if os.path.exists(arguments.table) else []
    identifier = f"{arguments.area}-{arguments.seed}"
    log = open(LOG_DOC).read() if os.path.exists(LOG_DOC) else ""
    if any(row["id"] == identifier for row in rows) or re.search(rf"\b{re.escape(identifier)}\b", log):
        raise SystemExit(f"mutants: {identifier} is already in the table or its log, draw with another seed")

    if arguments.unit and arguments.area != "rtl":
        raise SystemExit("mutants: --unit applies to the rtl area only")
    files = [name for name in tree_files(ROOT)
             if area_of(name) == arguments.area and check_for(arguments.area, name)
             and name.startswith(arguments.under or "")
             and (not arguments.unit or in_unit(name, arguments.unit))]
    if not files:
        raise SystemExit(f"mutants: no files for area {arguments.area}")
    rng = random.Random(arguments.seed)

    for _ in range(1000):
        path = rng.choice(files)
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        codes = candidate_lines(path, text, arguments.area)
        numbers = [number for number, code in sorted(codes.items()) if applicable(arguments.area, code)]
        if not numbers:
            continue
        number = rng.choice(numbers)
        code = codes[number]
        name = rng.choice(applicable(arguments.area, code))
        function = dict(OPERATORS[arguments.area])[name]
        original = text.split("\n")[number - 1]
        mutated = function(code, rng) + original[len(code):]
        break
    else:
        raise SystemExit("mutants: no line found that an operator applies to")

    for row in rows:
        if row["file"] == path and row["line"] == number and row["mutated"] == mutated:
            raise SystemExit(f"mutants: the draw repeats {row['id']}, draw with another seed")
    row = {"id": identifier, "seed": arguments.seed, "file": path, "line": number, "operator": name,
           "original": original, "mutated": mutated, "check": check_for(arguments.area, path), "note": ""}
    append_row(arguments.table, row)
    print(f"{identifier}  {path}:{number}  {name}")
    print(f"  - {original.strip()}")
    print(f"  + {mutated.strip()}")
    return 0


# RUN
def copy_tree(files, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for name in files:
        source = os.path.join(ROOT, name)
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        else:
            shutil.copy2(source, target)


def shell(command, where, log, timeout):
    start = time.monotonic()
    with open(log, "a") as handle:
        handle.write(f"$ {command}\n")
        handle.flush()
        process = subprocess.Popen(["bash", "-c", command], cwd=where, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The check's own children (compiler, simulator) go with it.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
        handle.write(f"status {status}, {time.monotonic() - start:.0f} s\n")
    return status


def rtl_build_command(tree):
    rtl = sorted(os.path.relpath(os.path.join(folder, name), tree)
                 for folder, _, names in os.walk(os.path.join(tree, "rtl")) for name in names if name.endswith(".sv"))
    packages = [name for name in rtl if name.endswith("_pkg.sv")]
    packages.sort(key=lambda name: name != "rtl/common/slice_pkg.sv")
    others = [name for name in rtl if name not in packages]
    prims_folder = os.path.join(tree, "tb", "prims")
    prims = sorted(f"tb/prims/{name}" for name in os.listdir(prims_folder) if name.endswith(".sv")) \
        if os.path.isdir(prims_folder) else []
    return BUILD_RTL.format(prims=" ".join(prims), rtl=" ".join(packages + others))


def area_of_row(row):
    return area_of(row["file"]) or "other"


def locate(lines, row):
    """Index of the row's line in the file as it is now, and the line to write there."""
    index = row["line"] - 1
    if 0 <= index < len(lines) and lines[index] == row["original"]:
        return index, row["mutated"]

    # Other edits move lines, so the original text is searched for, and of
    # several copies the one nearest the recorded number is taken (the
    # earlier on a tie). Text that differs only in white space still counts,
    # and the mutated line then takes the new indentation.
    def nearest(places):
        return min(places, key=lambda place: (abs(place - index), place)) if places else None

    exact = nearest([place for place, line in enumerate(lines) if line == row["original"]])
    if exact is not None:
        return exact, row["mutated"]
    words = row["original"].split()
    loose = nearest([place for place, line in enumerate(lines) if line.split() == words])
    if loose is None:
        return None
    indent = lines[loose][:len(lines[loose]) - len(lines[loose].lstrip())]
    return loose, indent + row["mutated"].lstrip()


TOP_LEVEL = "top-level CI set"


def top_level(tree, log, timeout):
    """Build the top-level testbench in the copy and run its CI set, stopping after a failed group."""
    jobs = os.environ.get("TB_JOBS", "1")
    script = os.path.join(tree, "tb", "run_tests.sh")
    found = re.search(r'^ci_tests="([^"]+)"', open(script).read(), re.M) if os.path.isfile(script) else None
    if not found or not found.group(1).split():
        with open(log, "a") as handle:
            handle.write(f"runner error: no ci_tests list in {script}\n")
        return "error"
    tests = found.group(1).split()

    # A testbench that does not build after the RTL lint passed, or a run
    # without a failed test, is a fault of the bench and never a catch.
    status = shell(f"TB_JOBS={jobs} bash tb/build.sh mutant", tree, log, timeout)
    if status != 0:
        return "error" if status is not None else None

    # Tests run a group of TB_JOBS at a time, so a fault that the first
    # tests catch does not pay for the rest. A test stopped by its wall-clock
    # limit is a time-out, never a catch.
    limit = os.environ.get("MUTANT_TEST_SECONDS", "600")
    size = max(1, int(jobs))
    for first in range(0, len(tests), size):
        group = " ".join(tests[first:first + size])
        offset = os.path.getsize(log)
        status = shell(f"TB_NO_BUILD=1 TB_VARIANT=mutant TB_JOBS={jobs} TB_TEST_SECONDS={limit} "
                       f"bash tb/run_tests.sh {group}", tree, log, None)
        with open(log) as handle:
            handle.seek(offset)
            output = handle.read()
        failures = re.findall(r"^FAIL (\S+?):? (.*)$", output, re.M)
        if status != 0 and failures and all("wall-clock limit" in reason for _, reason in failures):
            return None
        if status != 0:
            return status if failures else "error"
    return 0


def judge(scratch, label, snapshot, row, checks, build, timeout, keep):
    """Plant the row's fault (none for a baseline) in a fresh copy and run each of its checks."""
    tree = os.path.join(scratch, label)
    log = tree + ".log"
    if os.path.exists(log):
        os.remove(log)
    start = time.monotonic()
    verdicts = {}
    try:
        if os.path.exists(tree):
            shutil.rmtree(tree)
        shutil.copytree(snapshot, tree, symlinks=True)
        if row:
            path = os.path.join(tree, row["file"])
            lines = open(path).read().split("\n") if os.path.isfile(path) else []
            found = locate(lines, row)
            if found is None:
                return "line gone", time.monotonic() - start, verdicts
            index, mutated = found
            if index != row["line"] - 1:
                with open(log, "a") as handle:
                    handle.write(f"line {row['line']} has moved to line {index + 1}\n")
            lines[index] = mutated
            with open(path, "w") as handle:
                handle.write("\n".join(lines))

        if build:
            status = shell(rtl_build_command(tree), tree, log, timeout)
            if status != 0:
                return ("did not build" if status is not None else "timed out"), time.monotonic() - start, verdicts

        for check in checks:
            if check == TOP_LEVEL:
                status = top_level(tree, log, timeout)
            else:
                status = shell(check, tree, log, timeout)
            verdicts[check] = ("timed out" if status is None else "not judged" if status == "error"
                               else "caught" if status != 0 else "survived")
        return "judged", time.monotonic() - start, verdicts
    except OSError as error:
        with open(log, "a") as handle:
            handle.write(f"runner error: {error}\n")
        return "runner error", time.monotonic() - start, verdicts
    finally:
        if not keep:
            shutil.rmtree(tree, ignore_errors=True)


def checks_of(row, top):
    if area_of_row(row) == "rtl" and top:
        return [row["check"], TOP_LEVEL]
    return [row["check"]]


def run(arguments):
    rows = read_table(arguments.table)
    if arguments.only:
        rows = [row for row in rows if row["id"] in arguments.only]
        missing = set(arguments.only) - {row["id"] for row in rows}
        if missing:
            raise SystemExit(f"mutants: no row {', '.join(sorted(missing))} in {arguments.table}")
    if arguments.top:
        rows = [row for row in rows if area_of_row(row) == "rtl"]
        if not rows:
            raise SystemExit("mutants: no RTL rows to judge by the top-level set")
    os.makedirs(arguments.scratch, exist_ok=True)

    # Every row starts from one snapshot, so edits made during a long run
    # cannot reach some rows and not others.
    snapshot = os.path.join(arguments.scratch, "snapshot")
    copy_tree(tree_files(ROOT), snapshot)
    active = [row for row in rows if not row["note"]]
    results = {}
    for row in rows:
        if not row["note"]:
            continue
        # An equivalent row is not run, but its line must still be there.
        path = os.path.join(ROOT, row["file"])
        lines = open(path).read().split("\n") if os.path.isfile(path) else []
        results[row["id"]] = ("equivalent" if locate(lines, row) else "line gone", 0.0, {})

    # Every check, with its build step, must pass on the unchanged tree, or a
    # check that cannot run would be counted as a catch.
    setups = sorted({(check, area_of_row(row) == "rtl") for row in active for check in checks_of(row, arguments.top)})
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        baselines = {setup: pool.submit(judge, arguments.scratch, f"baseline-{index}", snapshot, None, [setup[0]],
                                        setup[1], arguments.timeout, arguments.keep)
                     for index, setup in enumerate(setups, 1)}
        futures = {row["id"]: pool.submit(judge, arguments.scratch, row["id"], snapshot, row,
                                          checks_of(row, arguments.top), area_of_row(row) == "rtl",
                                          arguments.timeout, arguments.keep)
                   for row in active}
        broken = set()
        for index, setup in enumerate(setups, 1):
            outcome, seconds, verdicts = baselines[setup].result()
            verdict = verdicts.get(setup[0], outcome)
            state = "passes" if verdict == "survived" else "FAILS" if verdict == "caught" else f"FAILS, {verdict}"
            print(f"{'baseline-' + str(index):16s} {state:14s} {seconds:5.0f} s  {setup[0]}")
            if verdict != "survived":
                broken.add(setup)
        for identifier, future in futures.items():
            results[identifier] = future.result()

    # REPORT
    passed = failed = 0
    planted = {"rtl": 0, "constraints": 0, "flow": 0, "other": 0}
    for row in rows:
        outcome, seconds, verdicts = results[row["id"]]
        rtl = area_of_row(row) == "rtl"
        # A catch by a check that fails on the unchanged tree is no catch.
        for check in verdicts:
            if verdicts[check] == "caught" and (check, rtl) in broken:
                verdicts[check] = "not judged"
        if outcome == "judged":
            values = list(verdicts.values())
            verdict = next((name for name in ("caught", "not judged", "timed out") if name in values), "survived")
        else:
            verdict = outcome
        if verdict in ("caught", "survived", "timed out", "not judged", "runner error"):
            planted[area_of_row(row)] += 1
        if verdict == "caught":
            passed += 1
        elif verdict in ("survived", "timed out", "not judged", "runner error", "line gone"):
            failed += 1
        where = f"{row['file']}:{row['line']}"
        log = os.path.join(arguments.scratch, row["id"] + ".log")
        moved = re.search(r"has moved to line (\d+)", open(log).read()) if os.path.exists(log) else None
        if moved:
            where += f", now line {moved.group(1)}"
        detail = ""
        if arguments.top and verdicts:
            detail = "  bench " + verdicts.get(row["check"], "not run") + ", top " + verdicts.get(TOP_LEVEL, "not run")
            tests = failed_tests(log) if verdicts.get(TOP_LEVEL) == "caught" else []
            if tests:
                detail += " (" + " ".join(tests) + ")"
        print(f"{row['id']:16s} {verdict:14s} {seconds:5.0f} s  {row['operator']:16s} {where}{detail}")
        if verdict in ("line gone", "did not build"):
            print(f"{'':16s} remove this row, record it in the log of the mutant notes and draw another")

    problems = []
    for position, row in enumerate([] if arguments.only or arguments.top else rows):
        later = [other for other in rows[position + 1:] if area_of_row(other) == area_of_row(row)]
        if row["note"] and not any(not other["note"] for other in later):
            problems.append(f"{row['id']} is equivalent and no later row of its area was drawn in its place")
    if broken:
        problems.append(f"a check fails on the unchanged tree, see its baseline log in {arguments.scratch}")
    if not (arguments.only or arguments.top) and sum(planted.values()) < MINIMUM_PLANTED:
        problems.append(f"only {sum(planted.values())} fault(s) planted, at least {MINIMUM_PLANTED} are needed")
    if not (arguments.only or arguments.top) and planted["constraints"] + planted["flow"] == 0:
        problems.append("no fault planted in the constraints or flow settings")
    for text in problems:
        print(f"mutants: {text}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or problems else 0


def failed_tests(log):
    if not os.path.exists(log):
        return []
    return sorted(set(re.findall(r"^FAIL (\S+?):", open(log).read(), re.M)))


def main():
    parser = argparse.ArgumentParser(description="Draw and run the planted faults.")
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="append one row drawn with a fixed seed")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--area", choices=sorted(OPERATORS), required=True)
    draw_parser.add_argument("--under", help="draw only from files under this folder, such as rtl/regs/")
    draw_parser.add_argument("--unit", choices=sorted(UNITS), help="draw only from the files of one unit")
    run_parser = commands.add_parser("run", help="plant every row in a copy of the tree and run its check")
    run_parser.add_argument("--jobs", type=int, default=int(os.environ.get("MUTANT_JOBS", "2")))
    run_parser.add_argument("--timeout", type=int, default=int(os.environ.get("MUTANT_TIMEOUT", "900")))
    run_parser.add_argument("--keep", action="store_true", help="keep the mutated copies")
    run_parser.add_argument("--scratch", default=SCRATCH, help="folder for the copies and their logs")
    run_parser.add_argument("--only", nargs="+", help="row ids to run")
    run_parser.add_argument("--top", action="store_true",
                            help="judge the RTL rows by the top-level CI set as well as by their own check")
    arguments = parser.parse_args()
    arguments.table = os.path.abspath(arguments.table)
    if arguments.command == "run":
        arguments.scratch = os.path.abspath(arguments.scratch)
    return draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    sys.exit(main())
