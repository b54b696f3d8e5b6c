#!/usr/bin/env python3
# Four-state reset run

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

import scan_shift

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "scripts", "four_state_tb.v")
SRAM_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram7_256x256.v", "fakeram7_64x256.v")]
ICG_MODEL = os.path.join(ROOT, "tb", "models", "asap7_icg.v")


def say(message):
    print(f"four state: {message}", flush=True)


class RunError(Exception):
    pass


def chain_count(paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"module dmw_top\b.*?input\s+(?:wire\s+)?\[(\d+):0\]\s*scan_in\b", text, re.S)
        if match:
            return int(match.group(1)) + 1
    raise RunError("no dmw_top with a scan_in bus in " + ", ".join(paths))


def simulate(directory, sources, label, timeout):
    os.makedirs(directory, exist_ok=True)
    chains = chain_count(sources)
    say(f"{label}: compiling {len(sources)} files, {chains} scan chains")
    compile_log = os.path.join(directory, f"{label}_compile.log")
    program = os.path.join(directory, f"{label}.vvp")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "four_state_tb",
                                 f"-Pfour_state_tb.CHAINS={chains}", BENCH] + sources,
                                stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    with open(compile_log) as log:
        messages = [line.rstrip() for line in log if "sorry: ifnone" not in line]
    if status.returncode != 0 or any("warning: Port" in line for line in messages):
        print("\n".join(messages[-20:]))
        raise RunError(f"{label}: the bench does not compile cleanly against dmw_top")
    say(f"{label}: running")
    run_log = os.path.join(directory, f"{label}.log")
    with open(run_log, "w") as log:
        subprocess.run(["vvp", "-n", program], cwd=directory, stdout=log, stderr=subprocess.STDOUT,
                       timeout=timeout, check=True)
    with open(run_log) as log:
        lines = [line.rstrip() for line in log if line.startswith("four state:")]
    for line in lines:
        print(f"  {line}", flush=True)
    verdicts = [line for line in lines if re.match(r"four state: (PASS|FAIL)", line)]
    if not verdicts:
        raise RunError(f"{label}: the simulation gave no verdict")
    return verdicts[-1].startswith("four state: PASS"), lines


def rtl_sources(rtl_directory):
    sources = sorted(glob.glob(os.path.join(rtl_directory, "*.v")))
    if not sources:
        raise RunError(f"no RTL under {rtl_directory}")
    return sources + SRAM_MODELS + [ICG_MODEL]


def netlist_sources(directory, netlists):
    for path in netlists:
        if not os.path.isfile(path):
            raise RunError(f"missing netlist {path}")
    models = scan_shift.write_models(os.path.join(directory, "models"))
    return [os.path.abspath(path) for path in netlists] + SRAM_MODELS + models


# Remove one register's reset in a copy of the RTL
# The result register's valid flop loses its reset. Held while
# result_ready is low, it then stays unknown after reset, as a flop behind
# a clock gate without the reset in its enable would.
def break_reset(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = os.path.join(target, "dmw_collect.v")
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"if \(!rst_n\) begin\s*out_valid <= 1'b0;\s*end else (if \(out_load\) begin)")
    text, count = pattern.subn(r"\1", text)
    if count != 1:
        raise RunError("the reset of out_valid in dmw_collect.v was not found, so the self-test cannot break it")
    with open(path, "w") as handle:
        handle.write(text)
    say("copied the RTL with the reset of dmw_collect's out_valid removed")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of dmw_top is unknown after reset")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    directory = os.path.abspath(arguments.out)

    try:
        if arguments.selftest:
            broken = os.path.join(directory, "broken_rtl")
            break_reset(os.path.join(ROOT, "rtl"), broken)
            passed, lines = simulate(directory, rtl_sources(broken), "broken_rtl", arguments.timeout)
            named = any("result_valid is" in line for line in lines)
            if passed or not named:
                say("self-test FAIL, the broken reset was not caught")
                return 1
            say("self-test pass, the broken reset makes result_valid unknown")
            return 0

        results = []
        if arguments.rtl:
            results.append(simulate(directory, rtl_sources(os.path.join(ROOT, "rtl")), "rtl", arguments.timeout)[0])
        if arguments.netlist:
            sources = netlist_sources(directory, arguments.netlist)
            results.append(simulate(directory, sources, "netlist", arguments.timeout)[0])
        if not results:
            raise RunError("give --rtl, --netlist or both")
    except (RunError, OSError, subprocess.SubprocessError) as error:
        say(f"FAIL could not run: {error}")
        return 1

    if all(results):
        say("PASS")
        return 0
    say("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
