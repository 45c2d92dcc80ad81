#!/usr/bin/env python3
# Equivalence of a netlist with the RTL

import argparse
import json
import os
import re
import shutil
import string
import subprocess
import sys
from collections import Counter
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
ROOT = TOOLS.parent
LIBRARY_GROUPS = (
    "AO_{vt}VT_SS_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
    "OA_{vt}VT_SS_nldm_211120.lib.gz",
    "SEQ_{vt}VT_SS_nldm_220123.lib",
    "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
)
MACRO_LIBRARIES = ("fakeram_256x64.lib", "fakeram7_64x256.lib")
OPEN_FINDINGS = ("x", "z", "undriven", "full_case", "parallel_case", "latch", "stop")


def report(text):
    print(f"equiv: {text}", flush=True)


def fail(text, code=1):
    report(f"FAIL {text}")
    sys.exit(code)


def run(command, cwd, timeout=None):
    report("running " + " ".join(str(word) for word in command))
    try:
        return subprocess.run([str(word) for word in command], cwd=cwd, timeout=timeout).returncode
    except FileNotFoundError:
        fail(f"cannot run {command[0]}", 5)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} passed its wall-time budget of {timeout} s", 2)


def liberty_files(platform):
    # slow-corner libraries in the order that synthesis reads them, then the macros
    lib_dir = platform / "lib" / "NLDM"
    names = [f"asap7sc7p5t_{group.format(vt=vt)}" for vt in ("L", "R", "SL") for group in LIBRARY_GROUPS]
    files = [lib_dir / name for name in names + list(MACRO_LIBRARIES)]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail("missing libraries: " + " ".join(missing))
    return files


def rtl_sources(file_list):
    sources = []
    for line in (ROOT / file_list).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            sources.append(line)
    return sources


def drop_outputs(text, top, names):
    # Turn each output into a wire, so that whatever drove it is left unread.
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if any(not re.fullmatch(r"[A-Za-z_][\w$]*", port) for port in ports):
        fail(f"the port list of {top} is not a plain list of names")
    for name in names:
        if name not in ports:
            fail(f"{name} is not a port of the netlist")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for name in names:
        output = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        wire = re.search(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;", text, re.M)
        replacement = "" if wire else rf"\1wire\2{name};"
        text, count = output.subn(replacement, text, count=1)
        if count != 1:
            fail(f"no declaration of the output {name}")
    return text


def link_tree(source, target):
    try:
        shutil.copytree(source, target, copy_function=os.link)
    except OSError:
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)


def main():
    parser = argparse.ArgumentParser(description="Proves a netlist equal to the RTL.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True, help="stages folder of synthesis")
    parser.add_argument("--work", type=Path, required=True, help="run folder, emptied first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at a constant, NAME=0|1")
    parser.add_argument("--drop-output", action="append", default=[], help="output left out of both designs")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--synthesis", type=Path, required=True)
    parser.add_argument("--checker", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall-time budget in seconds")
    parser.add_argument("--file-list", default="rtl/files.f", help="RTL file list, from the project root")
    args = parser.parse_args()

    for path in (args.netlist, args.stages / "hints.lec"):
        if not path.is_file():
            fail(f"missing input {path}")
    libraries = liberty_files(args.platform)

    # The checker refuses paths through a symbolic link and inputs in its own folder.
    work = args.work.resolve()
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    report(f"run folder {work}")

    # write the reference from the RTL
    reference = [args.synthesis, "ref", "--top", args.top, "-o", inputs / "ref.v",
                 "--findings", inputs / "ref.findings", "--threads", args.threads]
    for library in libraries:
        reference += ["--lib", library]
    for parameter in args.parameter:
        reference += ["-G", parameter]
    for name in args.drop_output:
        reference += ["--remove-port", name]
    if run(reference + rtl_sources(args.file_list), ROOT) != 0 or not (inputs / "ref.v").is_file():
        fail("the reference was not written")

    # list the reference findings that leave values open
    findings = [line.split(None, 1) for line in (inputs / "ref.findings").read_text().splitlines() if line]
    kinds = Counter(finding[0] for finding in findings)
    report("reference findings: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for finding in findings:
        if finding[0] in OPEN_FINDINGS:
            report("  " + " ".join(finding))

    # copy the netlist without the dropped outputs, and the stages as hints
    report(f"netlist {args.netlist.resolve()}")
    netlist = drop_outputs(args.netlist.read_text(), args.top, args.drop_output)
    (inputs / "net.v").write_text(netlist)
    link_tree(args.stages.resolve(), inputs / "stages")

    # write the job
    def quoted(items):
        return ", ".join(f"'{item}'" for item in items)

    held = []
    for pair in args.hold:
        name, _, value = pair.partition("=")
        if value not in ("0", "1"):
            fail(f"bad constant {pair}")
        held.append(f"{name}: {value}")
    template = string.Template((TOOLS / "equiv.job").read_text())
    job = template.substitute(
        top=args.top,
        libraries=quoted(libraries),
        clocks=quoted(args.clock),
        constants=", ".join(held),
        threads=args.threads,
        budget=args.budget,
    )
    (work / "job.yaml").write_text(job)

    # Prove, with a margin over the checker's own budget for reading and writing.
    code = run([args.checker, "--config", "job.yaml"], work, timeout=args.budget + 300)
    report_file = work / "report.json"
    if not report_file.is_file():
        fail(f"no report, exit {code}", code or 5)
    result = json.loads(report_file.read_text())
    resources = result.get("resources", {})
    report(f"verdict {result.get('verdict')} (exit {code}) in {resources.get('wall_s', 0):.0f} s, "
           f"{resources.get('peak_rss_mb')} MB peak")
    for assumption in result.get("assumes", []):
        report("  assumes " + assumption)
    if code != 0 or result.get("verdict") != "EQUIVALENT":
        for reason in result.get("reasons", []):
            report("  " + str(reason))
        for difference in result.get("comparison", {}).get("differences", [])[:8]:
            report("  difference " + json.dumps(difference)[:400])
        fail(f"{args.netlist} is not proved equal to the RTL (see {work / 'eqcheck.log'})", code or 1)
    report(f"PASS {args.netlist} equals the RTL")


if __name__ == "__main__":
    main()
