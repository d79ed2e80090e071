#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

# TARGET DEVICE
SIZE = "--85k"
PACKAGE = "CABGA554"
SPEED = "8"
SIZE_FLAGS = re.compile(r"^--(12k|25k|45k|85k|um-\w+|um5g-\w+)$")

TOP = "slice_top"
NETLIST = "build/synth/slice_top.json"
MAPPED = "build/synth/slice_top.mapped.json"


def derived_inputs(text):
    """Netlists a flow script makes from the synthesized one: copies with
    router settings added by flow/route_settings.py, and placements saved
    with --write. The second set may only be read with --no-place."""
    copies = {NETLIST}
    placed = set(name.strip('"') for name in re.findall(r'--write\s+("?[^\s"]+"?)', text))
    pairs = [(source.strip('"'), target.strip('"'))
             for source, target in re.findall(r'flow/route_settings\.py\s+("?[^\s"]+"?)\s+("?[^\s"]+"?)', text)]
    for _ in range(len(pairs)):
        for source, target in pairs:
            if source in copies:
                copies.add(target)
            if source in placed:
                placed.add(target)
    return copies, placed
LPF = "constraints/slice.lpf"
SIGNOFF_FORBIDDEN = ("--timing-allow-fail", "--allow-unconstrained", "--ignore-loops")


class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


def joined_lines(text):
    """Shell lines with their backslash continuations joined, and the number of the first."""
    result = []
    pending, first = "", None
    for number, line in enumerate(text.split("\n"), 1):
        if first is None:
            first = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        result.append((first, pending + line))
        pending, first = "", None
    return result


def words(command, where, faults):
    try:
        return shlex.split(command, comments=True)
    except ValueError as error:
        faults.add(f"{where}: cannot split '{command.strip()}': {error}")
        return []


# NEXTPNR CALLS
def check_nextpnr(arguments, where, signoff, faults, text=""):
    sizes = [word for word in arguments if SIZE_FLAGS.match(word)]
    if sizes != [SIZE]:
        faults.add(f"{where}: nextpnr device {' '.join(sizes) or 'not given'}, the target needs {SIZE}")

    values = {}
    for index, word in enumerate(arguments):
        if word in ("--package", "--speed", "--json", "--lpf") and index + 1 < len(arguments):
            values.setdefault(word, []).append(arguments[index + 1])
    if values.get("--package") != [PACKAGE]:
        faults.add(f"{where}: nextpnr package {values.get('--package')}, the target needs {PACKAGE}")
    if values.get("--speed") != [SPEED]:
        faults.add(f"{where}: nextpnr speed grade {values.get('--speed')}, the target needs {SPEED}")

    if signoff:
        copies, placed = derived_inputs(text)
        inputs = values.get("--json", [])
        if len(inputs) == 1 and inputs[0] in copies:
            pass
        elif len(inputs) == 1 and inputs[0] in placed and "--no-place" in arguments:
            pass
        else:
            faults.add(f"{where}: nextpnr reads {values.get('--json')}, synthesis writes {NETLIST}")
        if values.get("--lpf") != [LPF]:
            faults.add(f"{where}: nextpnr constraints {values.get('--lpf')}, expected {LPF}")
        for option in SIGNOFF_FORBIDDEN:
            if option in arguments:
                faults.add(f"{where}: {option} on a sign-off run")


def nextpnr_calls(text, where_prefix, faults):
    calls = []
    for number, line in joined_lines(text):
        if "nextpnr-ecp5" not in line.split("#", 1)[0]:
            continue
        found = words(line, f"{where_prefix}:{number}", faults)
        if "nextpnr-ecp5" in found:
            calls.append((number, found[found.index("nextpnr-ecp5") + 1:]))
    return calls


# MAKEFILE, AS MAKE ITSELF EXPANDS IT
def check_makefile(root, faults):
    """The yosys calls and file lists of the pack target, as make -n prints them."""
    result = subprocess.run(["make", "-n", "-B", "--no-print-directory", "-C", root, "pack"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        faults.add(f"Makefile: 'make -n pack' failed: {result.stderr.strip()[-300:]}")
        return None
    lines = result.stdout.split("\n")

    calls = [line for line in lines if re.match(r"^\s*nextpnr-ecp5\s", line)]
    if len(calls) != 1:
        faults.add(f"Makefile: the pack target runs nextpnr-ecp5 {len(calls)} times, expected once")
    for line in calls:
        arguments = words(line, "Makefile pack", faults)[1:]
        check_nextpnr(arguments, "Makefile pack", True, faults)
        if "--pack-only" not in arguments:
            faults.add("Makefile pack: nextpnr runs without --pack-only")

    synthesis = []
    for line in lines:
        match = re.match(r"^\s*(?:UNIT=(\w+)\s+)?yosys\s.*\s-[cs]\s+(\S+)", line)
        if match:
            synthesis.append((match.group(1), match.group(2)))

    # The top-level netlist that nextpnr reads comes from the tie pass.
    ties = [line.split() for line in lines if re.match(r"^\s*python3\s+flow/local_ties\.py\s", line)]
    if [words[2:] for words in ties] != [[MAPPED, NETLIST]]:
        faults.add(f"Makefile: flow/local_ties.py must run once from {MAPPED} to {NETLIST}")

    # The file-list lines are only printf, so they are run here with their
    # output sent to a scratch folder instead of build/.
    lists = {}
    with tempfile.TemporaryDirectory() as scratch:
        for line in lines:
            match = re.search(r">\s*(\S+)\.f\s*$", line)
            if not match or "printf '%s\\n'" not in line:
                continue
            name = os.path.basename(match.group(1))
            target = os.path.join(scratch, name + ".f")
            command = line[:match.start()] + f"> {shlex.quote(target)}"
            if subprocess.run(["bash", "-c", command], cwd=root).returncode != 0 or not os.path.isfile(target):
                faults.add(f"Makefile: the line that writes {match.group(1)}.f does not run")
                continue
            lists[name] = open(target).read().split()
    return synthesis, lists


def check_read_lists(root, lists, faults):
    on_disk = sorted(os.path.relpath(os.path.join(folder, name), root)
                     for folder, _, names in os.walk(os.path.join(root, "rtl"))
                     for name in names if name.endswith(".sv"))
    listed = set()
    for name, files in sorted(lists.items()):
        listed.update(files)
        for path in files:
            if path not in on_disk:
                faults.add(f"Makefile: the file list {name}.f names {path}, which is not under rtl/")
        if files and files[0] != "rtl/common/slice_pkg.sv":
            faults.add(f"Makefile: the file list {name}.f starts with {files[0]}, the slice package must come first")
        packages = [index for index, path in enumerate(files) if path.endswith("_pkg.sv")]
        modules = [index for index, path in enumerate(files) if not path.endswith("_pkg.sv")]
        if packages and modules and max(packages) > min(modules):
            faults.add(f"Makefile: a package comes after a module in the file list {name}.f")
    for path in sorted(set(on_disk) - listed):
        faults.add(f"Makefile: {path} is in no synthesis file list")


# SYNTHESIS SCRIPTS
def script_commands(root, script, faults):
    try:
        text = open(os.path.join(root, script)).read()
    except OSError as error:
        faults.add(f"{script}: cannot read: {error}")
        return None
    commands = []
    for number, line in enumerate(text.split("\n"), 1):
        line = re.sub(r"^\s*yosys\s+", "", line.split("#", 1)[0] if script.endswith(".ys") else line)
        parts = line.split()
        if parts:
            commands.append((number, parts[0], parts[1:], line))
    return text, commands


def check_synth_script(root, script, top, file_list, netlist, faults):
    found = script_commands(root, script, faults)
    if found is None:
        return None
    text, commands = found

    library = [arguments for _, name, arguments, _ in commands if name == "read_verilog"]
    for cell_file in ("+/ecp5/cells_sim.v", "+/ecp5/cells_bb.v"):
        if not any(cell_file in arguments for arguments in library):
            faults.add(f"{script}: the ECP5 cell library {cell_file} is not read")

    slang = [(number, arguments) for number, name, arguments, _ in commands if name == "read_slang"]
    if len(slang) != 1:
        faults.add(f"{script}: {len(slang)} read_slang commands, expected one")
    else:
        number, arguments = slang[0]
        where = f"{script}:{number}"
        pairs = list(zip(arguments, arguments[1:]))
        if ("-D", "SYNTHESIS") not in pairs:
            faults.add(f"{where}: SYNTHESIS is not defined for read_slang")
        if "flow/ecp5_cells_bb.sv" not in arguments:
            faults.add(f"{where}: the primitive declarations flow/ecp5_cells_bb.sv are not read")
        if not any(argument in ("{*}$files", "-f") for argument in arguments):
            faults.add(f"{where}: read_slang does not read the file list")
        if ("--top", top) not in pairs:
            faults.add(f"{where}: read_slang top is not {top}")

    if file_list not in text:
        faults.add(f"{script}: the file list {file_list} written by the Makefile is not read")

    synth = [(number, arguments) for number, name, arguments, _ in commands if name == "synth_ecp5"]
    if len(synth) != 1:
        faults.add(f"{script}: {len(synth)} synth_ecp5 commands, expected one")
    else:
        number, arguments = synth[0]
        pairs = list(zip(arguments, arguments[1:]))
        if ("-top", top) not in pairs:
            faults.add(f"{script}:{number}: synth_ecp5 top is not {top}")
        if ("-json", netlist) not in pairs:
            faults.add(f"{script}:{number}: synth_ecp5 does not write {netlist}")
    return text


def check_synthesis(root, synthesis, lists, faults):
    tops = [script for unit, script in synthesis if unit is None]
    units = {unit: script for unit, script in synthesis if unit}
    if len(tops) != 1:
        faults.add(f"Makefile: the pack target runs {len(tops)} top-level synthesis scripts, expected one")
        return
    if "slice_top" not in lists:
        faults.add("Makefile: no file list slice_top.f for the top level")
    text = check_synth_script(root, tops[0], TOP, "build/synth/slice_top.f", MAPPED, faults)

    if not units:
        return
    for unit in sorted(units):
        if unit not in lists:
            faults.add(f"Makefile: no file list {unit}.f for the unit {unit}")
    for script in sorted(set(units.values())):
        check_synth_script(root, script, "$unit", "build/synth/$unit.f", "build/synth/$unit.raw.json", faults)

    # The top level stitches exactly the units that were synthesized.
    if text is not None:
        match = re.search(r"foreach\s+unit\s+\{([^}]*)\}", text)
        stitched = set(match.group(1).split()) if match else set()
        if stitched != set(units):
            faults.add(f"{tops[0]}: stitches units {' '.join(sorted(stitched)) or 'none'}, "
                       f"the Makefile synthesizes {' '.join(sorted(units))}")
        if not re.search(r"read_json\s+build/synth/\$unit\.unit\.json", text):
            faults.add(f"{tops[0]}: the unit netlists build/synth/$unit.unit.json are not read")


# FLOW SCRIPTS
def explore_only(text, number):
    """True when the line sits inside an if block whose condition names the explore mode."""
    stack = []
    for index, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if index == number:
            return any("explore" in condition for condition in stack)
        if re.match(r"^if\b", stripped):
            stack.append(stripped)
        elif re.match(r"^fi\b", stripped) and stack:
            stack.pop()
    return False


def check_scripts(root, faults):
    signoff_calls = 0
    folder = os.path.join(root, "flow")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sh"):
            continue
        where = f"flow/{name}"
        text = open(os.path.join(folder, name)).read()
        signoff = not name.startswith(("ooc_", "probe_"))
        for number, arguments in nextpnr_calls(text, where, faults):
            check_nextpnr(arguments, f"{where}:{number}", signoff, faults, text)
            signoff_calls += signoff
        if signoff:
            for number, line in enumerate(text.split("\n"), 1):
                for option in SIGNOFF_FORBIDDEN:
                    if option in line and not explore_only(text, number):
                        faults.add(f"{where}:{number}: {option} outside the explore mode")
    if signoff_calls == 0:
        faults.add("flow: no sign-off nextpnr-ecp5 call found in flow/*.sh")


def main():
    default_root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Check the flow settings against the target device.")
    parser.add_argument("--root", default=default_root, help="tree to check")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)

    faults = Faults()
    for name in ("Makefile", "flow/pnr.sh"):
        if not os.path.isfile(os.path.join(root, name)):
            print(f"check_flow: FAIL, cannot read {name}")
            return 2

    found = check_makefile(root, faults)
    if found:
        synthesis, lists = found
        check_read_lists(root, lists, faults)
        check_synthesis(root, synthesis, lists, faults)
    check_scripts(root, faults)

    if faults.items:
        for text in faults.items:
            print(f"check_flow: {text}")
        print(f"check_flow: FAIL, {len(faults.items)} fault(s)")
        return 1
    print(f"check_flow: LFE5U-85F {PACKAGE} speed {SPEED} in every nextpnr call, read list complete")
    print("check_flow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
