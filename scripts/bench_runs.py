#!/usr/bin/env python3
import argparse
import json
import os
import sys
import tomllib


# SIGN-OFF CONFIGURATIONS
# A configuration and the files it includes add up, so the design and every extra bench are
# collected along the whole chain.
def read_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    merged = {"design": config.get("design"), "extra_bench": list(config.get("extra_bench", []))}
    included = config.get("include")
    if included:
        inner = read_config(included)
        merged["design"] = merged["design"] or inner["design"]
        merged["extra_bench"] = inner["extra_bench"] + merged["extra_bench"]
    return merged


def benches(config_path):
    config = read_config(config_path)
    if not config["design"]:
        raise SystemExit(f"bench runs: {config_path} names no design")
    with open(config["design"]) as file:
        design = json.load(file)
    period = design["clocks"][0]["period_ns"]
    bench = design["bench"]
    found = [(bench["top"], design["files"] + bench["files"], bench.get("inc", []), bench["plusargs"])]
    for extra in config["extra_bench"]:
        found.append((extra["top"], design["files"] + extra["files"], extra.get("inc", []), extra["plusargs"]))
    return [(top, files, inc, plusargs.split() + [f"+period_ns={period}"])
            for top, files, inc, runs in found for plusargs in runs]


# RUN LIST
# One line a run: name, bench top, source list, include folders and plusargs. A run that two
# configurations share, with the same sources, is listed once. With --port-checks, every run whose
# bench reads the package of the compositors' port checks also gets the file that binds them in,
# which sign-off's own runs leave out.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-checks")
    parser.add_argument("out")
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()

    seen = set()
    lines = []
    for config_path in args.configs:
        for top, files, inc, plusargs in benches(config_path):
            key = (top, tuple(sorted(files)), tuple(plusargs))
            if key in seen:
                continue
            seen.add(key)
            name = top + "." + ",".join(arg.lstrip("+") for arg in plusargs if not arg.startswith("+period_ns="))
            if args.port_checks and any(os.path.basename(file) == "compositor_ports_pkg.sv" for file in files):
                files = files + [args.port_checks]
                plusargs = plusargs + ["+port_checks"]
            run_dir = os.path.join(args.out, name)
            os.makedirs(run_dir, exist_ok=True)
            sources = os.path.join(run_dir, "sources.f")
            with open(sources, "w") as file:
                file.write("\n".join(files) + "\n")
            lines.append(" ".join([name, top, sources, ",".join(inc) or "."] + plusargs))
    if not lines:
        raise SystemExit("bench runs: no run found")
    print("\n".join(lines))
    print(f"bench runs: {len(lines)} runs", file=sys.stderr)


if __name__ == "__main__":
    main()
