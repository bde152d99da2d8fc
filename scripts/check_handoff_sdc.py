#!/usr/bin/env python3
"""Hand-off SDC check"""

import argparse
import collections
import os
import re
import subprocess
import sys

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_driving_cell",
    "set_input_transition", "set_load", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}
OBJECT_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "get_lib_pins", "list", "current_design", "all_inputs", "all_outputs", "all_clocks",
    "all_registers",
}
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")

# tolerances (ns): the file keeps delays to 0.1 ps, and slacks must agree within 1 ps
VALUE_TOLERANCE = 0.0001
SLACK_TOLERANCE = 0.001
SESSION_SECONDS = 1800


def fail(problems, text):
    problems.append(text)
    print(f"  FAIL {text}")


# Accept only SDC commands whose brackets query objects, so that the file reads nothing.
def scan_text(path, problems):
    with open(path) as handle:
        lines = handle.read().splitlines()
    commands = 0
    unparsed = []
    pending = ""
    start = 0
    for number, line in enumerate(lines, 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if not text or text.startswith("#"):
            continue
        commands += 1
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        queries = set(re.findall(r"\[\s*([^\s\]]+)", bare))
        if text.split()[0] not in SDC_COMMANDS or not queries <= OBJECT_QUERIES \
                or "-reference_pin" in bare:
            unparsed.append(f"line {start}: {text[:100]}")
    if pending:
        unparsed.append("the file ends inside a continued line")
    for text in unparsed[:10]:
        print(f"  unparsed {text}")
    if unparsed:
        fail(problems, f"lines not plain SDC: {len(unparsed)}")
    else:
        print(f"  text: {commands} SDC commands in {len(lines)} lines, none reads a file")


def run_session(label, log, env, tool, hidden):
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", os.environ["THREADS"],
               "scripts/handoff_sdc.tcl"]
    # Hide the sign-off installation in a mount namespace of the session's own.
    if hidden:
        command = ["unshare", "--mount", "sh", "-c",
                   'mount -t tmpfs -o ro tmpfs /opt/signoff && exec "$@"', "sh"] + command
    print(f"  session: {label}, log {log}", flush=True)
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, env={**os.environ, **env}, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return f"{label} session timed out after {SESSION_SECONDS} s"
    return None if code == 0 else f"{label} session exited with {code}"


def read_warnings(log):
    warnings = []
    reading = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("handoff_sdc: reading"):
                reading = True
            elif line.startswith("handoff_sdc: read "):
                reading = False
            elif reading and re.search(r"WARNING|ERROR", line):
                warnings.append(line.strip())
    return warnings


def read_result(path):
    result = {"delays": {}, "commands": collections.Counter(), "references": {},
              "slacks": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("helper", "signoff_reachable"):
                result[kind] = fields[1] == "1"
            elif kind == "delay":
                direction, value, clock, reference, port, options = fields[1:]
                result["delays"][(direction, port, clock, options)] = (float(value), reference)
            elif kind == "command":
                result["commands"][fields[1]] += 1
            elif kind == "reference":
                pin, clock, mean, early, late = fields[1:]
                result["references"][pin] = (clock, float(mean), float(early), float(late))
            elif kind == "slack":
                group, clock, side, value = fields[1:]
                result["slacks"][(group, clock, side)] = None if value == "none" else float(value)
            else:
                raise ValueError(f"{path}: unknown line {line.strip()}")
    return result


def measure(label, mode, corner, sdc, work, tool, hidden, problems):
    base = os.path.join(work, f"{mode}_{corner}_{label}")
    env = {"HANDOFF_STEP": "measure", "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner,
           "HANDOFF_SDC": sdc, "HANDOFF_RESULT": base + ".txt"}
    if os.path.exists(base + ".txt"):
        os.remove(base + ".txt")
    error = run_session(f"{label}, {tool} on {sdc}", base + ".log", env, tool, hidden)
    if error or not os.path.exists(base + ".txt"):
        fail(problems, error or f"{label} session wrote no result")
        return None, []
    return read_result(base + ".txt"), read_warnings(base + ".log")


# The reference register times the outside register with its own late and early arrival,
# while the hand-off holds the mean, so each port slack moves by that register's distance
# from the mean.
def offset(group, side, reference):
    _, mean, early, late = reference
    if group == "input":
        return late - mean if side == "max" else mean - early
    return mean - late if side == "max" else early - mean


def compare(project, handoff, problems):
    # constrained ports and their delays
    if set(project["delays"]) != set(handoff["delays"]):
        missing = sorted(set(project["delays"]) - set(handoff["delays"]))
        extra = sorted(set(handoff["delays"]) - set(project["delays"]))
        fail(problems, f"port delays differ: {len(missing)} missing, e.g. {missing[:3]}, "
             f"{len(extra)} extra, e.g. {extra[:3]}")
    for label, result in (("project", project), ("hand-off", handoff)):
        inputs = {key[1] for key in result["delays"] if key[0] == "input"}
        outputs = {key[1] for key in result["delays"] if key[0] == "output"}
        print(f"  ports, {label}: {len(inputs)} inputs and {len(outputs)} outputs with "
              f"{len(result['delays'])} delays")

    means = {}
    for pin, (clock, mean, early, late) in sorted(project["references"].items()):
        means[clock] = mean
        print(f"  reference: {clock} {pin}: early {early:.4f}, late {late:.4f}, "
              f"mean of the clock {mean:.4f} ns")
    matched = 0
    for key, (value, reference) in sorted(project["delays"].items()):
        if key not in handoff["delays"]:
            continue
        written, written_reference = handoff["delays"][key]
        expected = value
        if reference != "-":
            sign = 1 if key[0] == "input" else -1
            expected = value + sign * means[key[2]]
        if written_reference != "-":
            fail(problems, f"{key[0]} delay of {key[1]} keeps reference pin {written_reference}")
        elif abs(written - expected) > VALUE_TOLERANCE:
            fail(problems, f"{key[0]} delay {key[3]} of {key[1]} is {written:.4f} ns, "
                 f"expected {expected:.4f} (budget {value:.4f})")
        else:
            matched += 1
    print(f"  delays: {matched} of {len(project['delays'])} equal the budget with the mean "
          f"arrival added (inputs) or subtracted (outputs), within {VALUE_TOLERANCE * 1000:.1f} ps")

    # every other constraint, as OpenSTA writes it back
    names = collections.Counter()
    for command, count in project["commands"].items():
        names[command.split()[0]] += count
    print("  constraints: " + ", ".join(f"{name} {count}" for name, count in sorted(names.items())))
    exceptions = sum(names[name] for name in EXCEPTIONS)
    handoff_exceptions = sum(count for command, count in handoff["commands"].items()
                             if command.split()[0] in EXCEPTIONS)
    print(f"  exceptions: {exceptions} in the project's SDC, {handoff_exceptions} in the hand-off")
    if project["commands"] != handoff["commands"]:
        differing = list((project["commands"] - handoff["commands"]).elements())
        differing += list((handoff["commands"] - project["commands"]).elements())
        fail(problems, f"{len(differing)} constraints other than port delays differ, "
             f"e.g. {differing[0][:120]}")
    else:
        print(f"  constraints: all {sum(project['commands'].values())} other than port delays "
              "are the same")

    # worst slack of each port group and of the register paths
    print(f"  {'paths':<22}{'check':<7}{'project':>10}{'offset':>9}{'expected':>10}"
          f"{'hand-off':>10}{'diff ps':>9}")
    port_paths = 0
    for key in sorted(set(project["slacks"]) | set(handoff["slacks"])):
        group, clock, side = key
        ours = project["slacks"].get(key)
        theirs = handoff["slacks"].get(key)
        check = "setup" if side == "max" else "hold"
        label = f"{group} {clock}"
        if ours is None or theirs is None:
            if ours is not None or theirs is not None:
                fail(problems, f"{label} {check}: a path in one session only "
                     f"(project {ours}, hand-off {theirs})")
            else:
                print(f"  {label:<22}{check:<7}{'no path':>10}")
            continue
        shift = 0.0
        if group in ("input", "output") and clock != "none":
            pins = {reference for (direction, _, delay_clock, _), (_, reference)
                    in project["delays"].items()
                    if direction == group and delay_clock == clock and reference != "-"}
            if len(pins) > 1:
                fail(problems, f"{label} counts from {len(pins)} reference pins")
                continue
            if pins:
                shift = offset(group, side, project["references"][pins.pop()])
            port_paths += 1
        expected = ours + shift
        difference = (theirs - expected) * 1000
        print(f"  {label:<22}{check:<7}{ours:>10.4f}{shift:>+9.4f}{expected:>10.4f}"
              f"{theirs:>10.4f}{difference:>9.2f}")
        if abs(difference) > SLACK_TOLERANCE * 1000:
            fail(problems, f"{label} {check} slack differs by {difference:.2f} ps")
    if port_paths == 0:
        fail(problems, "no clocked path from an input or to an output")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", action="append", help="default: VIEW_MODES")
    parser.add_argument("--corner", action="append", help="default: VIEW_CORNERS")
    parser.add_argument("--handoff", help="this SDC in place of the view of the one mode and corner")
    parser.add_argument("--work", default=os.path.join(os.environ["FLOW_OUT"], "handoff_check"))
    arguments = parser.parse_args()
    modes = arguments.mode or os.environ["VIEW_MODES"].split()
    corners = arguments.corner or os.environ["VIEW_CORNERS"].split()
    if arguments.handoff and len(modes) * len(corners) != 1:
        parser.error("--handoff needs exactly one --mode and one --corner")
    constraints = os.path.dirname(os.environ["SDC_FILE"])
    views = os.path.join(os.environ["FLOW_OUT"], "views")
    os.makedirs(arguments.work, exist_ok=True)

    failed = []
    for mode in modes:
        for corner in corners:
            problems = []
            handoff = arguments.handoff or os.path.join(
                views, f"{os.environ['DESIGN']}_{mode}_{corner}.sdc")
            print(f"check_handoff_sdc: {mode} at the {corner} corner, {handoff} against "
                  f"{constraints}/{mode}.sdc", flush=True)
            if not os.path.isfile(handoff):
                fail(problems, f"{handoff} is missing")
            else:
                scan_text(handoff, problems)
                project, _ = measure("project", mode, corner, f"{constraints}/{mode}.sdc",
                                     arguments.work, "openroad", False, problems)
                # The hand-off is read in OpenROAD on the database and in OpenSTA on the netlist.
                for tool in ("openroad", "sta"):
                    theirs, warnings = measure(f"handoff_{tool}", mode, corner, handoff,
                                               arguments.work, tool, True, problems)
                    if not theirs:
                        continue
                    if theirs["signoff_reachable"] or theirs["helper"]:
                        fail(problems, f"the {tool} session reached the sign-off helper")
                    else:
                        print(f"  isolation: /opt/signoff hidden from {tool}, no helper command "
                              "defined after reading")
                    for warning in warnings:
                        fail(problems, f"{tool} reading the hand-off: {warning}")
                    if project:
                        print(f"  compared: project in openroad, hand-off in {tool}")
                        compare(project, theirs, problems)
            verdict = "pass" if not problems else f"FAIL, problems found: {len(problems)}"
            print(f"check_handoff_sdc: {mode} {corner} {verdict}", flush=True)
            if problems:
                failed.append(f"{mode} {corner}")

    total = len(modes) * len(corners)
    print(f"check_handoff_sdc: {total - len(failed)} passed, {len(failed)} failed"
          + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
