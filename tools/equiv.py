#!/usr/bin/env python3
"""Proves a layout netlist of the flow equal to the RTL with eqcheck.

python3 tools/equiv.py NETLIST FLOW_SYNTH FOLDER, with the variables of make synth in the
environment and EQUIV_BUDGET (seconds). Only eqcheck's exit 0 passes; an undecided run fails.

Seen to fail on copies of a routed trial netlist: with the output buffer of det_ready made an
inverter (exit 1, not equivalent), and with one NAND2 made an AND2 (exit 2, undecided).
"""
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_OUTPUTS = "scan_out"
# findings of gatesyn ref after which an x of the RTL may take either value
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
EXIT_MEANING = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
                5: "could not run"}


def liberty_files():
    folder = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")]
    for flavor in ("LVT", "SLVT", "RVT"):
        files += [os.path.join(folder, f"asap7sc7p5t_AO_{flavor}_SS_nldm_211120.lib.gz"),
                  os.path.join(folder, f"asap7sc7p5t_INVBUF_{flavor}_SS_nldm_220122.lib.gz"),
                  os.path.join(folder, f"asap7sc7p5t_OA_{flavor}_SS_nldm_211120.lib.gz"),
                  os.path.join(folder, f"asap7sc7p5t_SIMPLE_{flavor}_SS_nldm_211120.lib.gz")]
    files.append(os.path.join(folder, "fakeram7_256x256.lib"))
    return [os.path.realpath(name) for name in files]


def job_value(value):
    # a list of lists goes one item a line
    if isinstance(value, list) and value and isinstance(value[0], list):
        return "".join("\n  - " + job_value(item) for item in value)
    if isinstance(value, list):
        return "[" + ", ".join(job_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{key}: {job_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, str) and not re.fullmatch(r"[A-Za-z_]\w*", value):
        return "'" + value + "'"
    return str(value)


def run(command, log, cwd=ROOT, env=None, timeout=None):
    print("+", " ".join(command[:3]), "...", f"> {log}", flush=True)
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"stopped after {timeout} s")
            return 2


def netlist_without_scan_outputs(source, target):
    with open(source) as text:
        netlist = text.read()
    end = netlist.index(";")
    header = re.sub(r",\s*" + SCAN_OUTPUTS + r"\b", "", netlist[:end])
    body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?" + SCAN_OUTPUTS + r"\s*;", r"wire \1" + SCAN_OUTPUTS + ";",
                          netlist[end:], count=1)
    if count != 1 or header == netlist[:end]:
        sys.exit(f"{source}: no {SCAN_OUTPUTS} output to take off")
    with open(target, "w") as out:
        out.write(header + body)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equiv.py NETLIST FLOW_SYNTH FOLDER")
    netlist, flow_synth, folder = sys.argv[1:]
    netlist = os.path.abspath(netlist)
    flow_synth = os.path.abspath(flow_synth)
    os.makedirs(folder, exist_ok=True)
    # eqcheck refuses paths through links, and build/ is one
    folder = os.path.realpath(folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    for name in ("report.json", "eqcheck.log", "job.yaml"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    os.makedirs(inputs)
    top = os.environ["TOP"]
    lanes = os.environ["LANES"]
    budget = int(os.environ.get("EQUIV_BUDGET", "3600"))
    libraries = liberty_files()

    # synthesis again, for its stages and hints
    env = dict(os.environ, SYNTH_DIR=os.path.join(folder, "synth"), EQUIV_STAGES=os.path.join(inputs, "stages"))
    if run(["gatesyn", "tools/equiv_synth.tcl"], os.path.join(folder, "synth.log"), env=env):
        sys.exit("synthesis for the hints failed")
    with open(os.path.join(folder, "synth", "synth.v"), "rb") as again, open(flow_synth, "rb") as flow:
        same = again.read() == flow.read()
    print("hints: from a netlist " + ("equal to" if same else "that differs from (they only guide the search)")
          + " the flow's synth.v")

    # reference from the RTL, without the scan outputs that only the layout drives
    command = ["gatesyn", "ref", "--top", top, "-G", f"LANES={lanes}", "--remove-port", SCAN_OUTPUTS,
               "--findings", os.path.join(inputs, "findings.txt"), "-o", os.path.join(inputs, "ref.v")]
    for library in libraries:
        command += ["--lib", library]
    command += os.environ["RTL_FILES"].split()
    if run(command, os.path.join(folder, "ref.log")):
        sys.exit("the reference could not be written")
    with open(os.path.join(inputs, "findings.txt")) as findings:
        x_lines = [line.strip() for line in findings if line.split()[:1] and line.split()[0] in X_FINDINGS]
    for line in x_lines:
        print("finding:", line)

    netlist_without_scan_outputs(netlist, os.path.join(inputs, "net.v"))

    # job
    job = {
        "input_paths": [["in/ref.v", "in/ref.v.boxes"], ["in/net.v", "in/ref.v.boxes"]],
        "verilog_design1_top": top,
        "verilog_design2_top": top,
        "liberty_files": libraries,
        "mode": "replace",
        "golden_x": "dont_care" if x_lines else "free",
        "coarse_cells": True,
        "clock": ["clk", "apb_clk"],
        "control_rule": "off",
        "constants": {"scan_en": 0},
        "hints": ["in/stages"],
        "budget_wall_s": budget,
        "threads": int(os.environ.get("THREADS", "4")),
        "report_json": "report.json",
    }
    # hints.lec names the keys that its hints need, as "# the job needs KEY: VALUE"
    with open(os.path.join(inputs, "stages", "hints.lec")) as hints:
        for line in hints:
            found = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if found:
                job[found.group(1)] = found.group(2)
    with open(os.path.join(folder, "job.yaml"), "w") as out:
        for key, value in job.items():
            out.write(f"{key}: {job_value(value)}\n")

    # proof
    code = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "eqcheck.log"), cwd=folder,
               timeout=budget + 600)
    with open(os.path.join(folder, "eqcheck.log")) as log:
        verdicts = [line.strip() for line in log if "Verdict" in line]
    print(verdicts[-1] if verdicts else "no verdict in eqcheck.log")
    if code:
        print(f"EQUIVALENCE FAIL: eqcheck exit {code} ({EXIT_MEANING.get(code, 'unknown')})")
        sys.exit(1)
    print("EQUIVALENCE PASS")


if __name__ == "__main__":
    main()
