#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutant_equiv.py
# eqcheck runs of mutated units against the clean RTL
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import json
import os
import signal
import subprocess
import sys
import time

LIBRARY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
FLAVORS = ["LVT", "RVT", "SLVT"]

# Exit codes of eqcheck
VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
            4: "job refused", 5: "could not run"}


def libraries(platform, boxes):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    cells = []
    for flavor in FLAVORS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*")))
            if found:
                cells.append(found[0])
    return cells + [os.path.join(lib_dir, f"{box}.lib") for box in boxes]


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None


def tail(log, count=3):
    with open(log) as text:
        return " | ".join(line.strip() for line in text.read().splitlines()[-count:])


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def yaml_map(pairs):
    return "{" + ", ".join(f"{key}: {value}" for key, value in pairs.items()) + "}"


# ==================================================================
# One level
# ==================================================================

def prove(case, level, work, settings, budget):
    os.makedirs(os.path.join(work, "inputs"), exist_ok=True)
    libs = libraries(settings.platform, level["boxes"])
    lib_flags = [word for lib in libs for word in ("--lib", lib)]
    top = level["top"]

    # reference of the clean RTL
    status = run(["gatesyn", "ref", "--top", top, *lib_flags, "-o", "inputs/golden.v",
                  "--findings", "golden.findings", *level["golden"]],
                 os.path.join(work, "reference.log"), cwd=work)
    if status != 0:
        return "error", f"reference failed: {tail(os.path.join(work, 'reference.log'))}"

    # netlist of the mutant, registers kept by name and polarity
    status = run(["gatesyn", "--top", top, *lib_flags, "--same-polarity", "--registers", "keep",
                  "--mem-max-bits", "8192", "--threads", str(settings.threads), "--stages", "inputs/stages",
                  "-o", "inputs/candidate.v", *level["candidate"]],
                 os.path.join(work, "synthesis.log"), cwd=work)
    if status != 0:
        return "error", f"synthesis failed: {tail(os.path.join(work, 'synthesis.log'))}"

    # job
    # From the reset the claim is one way: each run of the mutant after the
    # reset is a run of the clean RTL from some power-up of its registers
    # without reset. Mode reset would also couple those power-ups and fails
    # on the clean partition against itself.
    mode = {"combinational": "strict", "any": "settled", "reset": "replace"}[case["proof"]]
    lines = [
        "input_paths:",
        "  - ['inputs/golden.v', 'inputs/golden.v.boxes']",
        "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {yaml_list(libs)}",
        f"mode: {mode}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(level['clocks'])}",
        "hints: ['inputs/stages']",
        f"threads: {settings.threads}",
        f"budget_wall_s: {budget}",
        "report_json: 'equiv.json'",
    ]
    if level["constants"]:
        lines += [f"constants: {yaml_map(level['constants'])}"]
    if case["proof"] == "reset":
        lines += [f"reset: {yaml_map(level['resets'])}", f"reset_cycles: {level['reset_cycles']}"]
    # Two clocks: crossings are left to the synchronizers' own checks.
    if len(level["clocks"]) > 1:
        lines += ["control_rule: off", "crossings: best_effort"]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # proof
    if os.path.exists(os.path.join(work, "equiv.json")):
        os.remove(os.path.join(work, "equiv.json"))
    start = time.time()
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "equiv.log"), cwd=work,
                 timeout=budget + 120)
    seconds = time.time() - start
    if status is None:
        return "not proved", f"eqcheck still running after {seconds:.0f} s, stopped"
    report = {}
    if os.path.exists(os.path.join(work, "equiv.json")):
        with open(os.path.join(work, "equiv.json")) as text:
            report = json.load(text)
    verdict_line = ""
    with open(os.path.join(work, "equiv.log")) as text:
        for line in text:
            if "Verdict:" in line:
                verdict_line = line.split("Verdict:", 1)[1].strip()
    words = report.get("why") or verdict_line or tail(os.path.join(work, "equiv.log"))
    summary = f"exit {status} ({VERDICTS.get(status, 'unknown')}) after {seconds:.0f} s"
    if status == 0:
        return "proved", f"{summary}: {verdict_line}"
    if status not in (1, 2):
        return "error", f"{summary}: {words}"

    # A difference whose witness is not complete is a failed step of the
    # search from paired registers, not a trace from the reset.
    differences = report.get("comparison", {}).get("differences") or []
    if differences:
        first = differences[0]
        frames = first.get("frames")
        plural = "" if frames == 1 else "s"
        if first.get("witness_complete"):
            words += f"; complete witness of {frames} frame{plural} from the start"
        else:
            words += f"; witness not complete ({frames} frame{plural} from a state the tool chose)"
    return "not proved", f"{summary}: {words}"


# ==================================================================
# Cases
# ==================================================================

def describe(case, level):
    kind = {"combinational": "combinational", "any": "sequential from any start",
            "reset": "sequential from the reset"}[case["proof"]]
    where = level["name"].replace("+models", " with memory models")
    return f"{kind}, {where}"


def settle(case, settings, out):
    notes = []
    for level in case["levels"]:
        work = os.path.join(out, case["case"], "levels", level["name"].replace("+", "_"))
        verdict, detail = prove(case, level, work, settings, settings.budget)
        notes.append(f"{level['name']}: {detail}")
        if verdict == "error":
            return ("FAIL", detail), notes
        if verdict == "proved" and case["expect"] != "control":
            return ("proved", f"{describe(case, level)}; {detail}"), notes
    return ("not proved", "; ".join(notes)), notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="cases.json of the copies")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=4, help="threads of all runs together")
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side")
    parser.add_argument("--budget", type=int, default=900, help="seconds per level")
    args = parser.parse_args()

    with open(args.cases) as text:
        cases = json.load(text)
    out = os.path.dirname(os.path.realpath(args.cases))
    args.threads = max(1, args.threads // max(1, args.jobs))

    counts = {"proved": 0, "not proved": 0, "FAIL": 0}
    results = {}
    runnable = []
    for case in cases:
        if "error" in case:
            print(f"FAIL        {case['case']}: {case['error']}", flush=True)
            counts["FAIL"] += 1
        else:
            runnable.append(case)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(settle, case, args, out): case for case in runnable}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            outcome, notes = future.result()
            results[case["case"]] = {"case": case["case"], "mutant": case["mutant"], "found": case["found"],
                                     "expect": case["expect"], "result": outcome[0], "detail": outcome[1],
                                     "levels": notes}

            # The clean RTL against itself shows the levels that eqcheck
            # can decide at all. It fails nothing.
            if case["expect"] == "control":
                for note in notes:
                    print(f"control     {case['case']} at {note}", flush=True)
                continue

            # the bad input must come out not proved
            if case["expect"] == "different":
                if outcome[0] == "not proved":
                    print(f"pass        {case['case']}: not proved, as it must: {outcome[1]}", flush=True)
                else:
                    print(f"FAIL        {case['case']}: a mutant that is not equivalent came out "
                          f"{outcome[0]}: {outcome[1]}", flush=True)
                    counts["FAIL"] += 1
                continue

            counts[outcome[0]] += 1
            print(f"{outcome[0]:<11} {case['case']}: {outcome[1]}", flush=True)

    with open(os.path.join(out, "results.json"), "w") as text:
        json.dump([results[case["case"]] for case in runnable], text, indent=1)
    failed = counts["FAIL"]
    print(f"MUTANT EQUIVALENCE {'FAIL' if failed else 'DONE'}: {counts['proved']} proved, "
          f"{counts['not proved']} not proved" + (f", {failed} failed" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
