#!/usr/bin/env python3
# Bench runs of a design

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path


def runs_of(bench):
    entries = bench.get("plusargs") or [""]
    if isinstance(entries, dict):
        return {name: words.split() for name, words in entries.items()}
    return {",".join(word.lstrip("+") for word in words.split()) or "default": words.split() for words in entries}


def verdict(output):
    lines = [line.strip() for line in output.splitlines() if line.strip()
             and not re.match(r"FIGURE |SIGNOFF |- ", line.strip())]
    if "BENCH FAIL" in output:
        return "FAIL"
    return "PASS" if lines[-1:] == ["BENCH PASS"] else "FAIL"


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of a design, as the sign-off does.")
    parser.add_argument("--design", help="design file, for the design's own bench")
    parser.add_argument("--config", help="sign-off configuration, for one of its extra benches")
    parser.add_argument("--bench", help="top of the extra bench in --config")
    parser.add_argument("--program", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of the runs to make")
    arguments = parser.parse_args()

    if arguments.config:
        config = tomllib.loads(Path(arguments.config).read_text())
        design = json.loads(Path(config["design"]).read_text())
        benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == arguments.bench]
        if len(benches) != 1:
            parser.error(f"{arguments.config} has no extra bench {arguments.bench}")
        bench = benches[0]
    elif arguments.design:
        design = json.loads(Path(arguments.design).read_text())
        bench = design["bench"]
    else:
        parser.error("give --design or --config")
    period = design["clocks"][0]["period_ns"]
    runs = runs_of(bench)
    if arguments.only:
        runs = {name: words for name, words in runs.items() if name in arguments.only}
    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)

    def one(name):
        argv = [arguments.program, "+verilator+seed+1", *runs[name], f"+period_ns={period:g}"]
        done = subprocess.run(argv, capture_output=True, text=True)
        output = done.stdout + done.stderr
        (logs / f"{name}.log").write_text(" ".join(argv) + "\n" + output)
        seconds = re.search(r"^- Verilator: cpu ([\d.]+) s", output, re.M)
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", output, re.M))
        result = verdict(output) if done.returncode == 0 else "FAIL"
        return name, result, float(seconds[1]) if seconds else 0.0, figures

    failed, total = 0, 0.0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for name, result, seconds, figures in pool.map(one, runs):
            shown = " ".join(f"{key}={value}" for key, value in figures.items())
            print(f"{result}  {name:28s} {seconds:7.2f} s  {shown}", flush=True)
            failed += result != "PASS"
            total += seconds
    print(f"{len(runs) - failed} passed, {failed} failed ({total:.1f} s of simulation)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
