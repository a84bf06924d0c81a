#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# SIGN-OFF GUARD
# Every file must be one that the sign-off run read, found by name and digest among its inputs,
# and the run must have passed.
def signed(args):
    report = json.load(open(args.report))
    inputs = report.get("inputs", {})
    failed = []
    if report.get("verdict") != "PASS":
        failed.append(f"{args.report}: verdict {report.get('verdict')}, not PASS")
    for path in args.files:
        name = os.path.basename(path if "=" not in path else path.split("=", 1)[0])
        path = path.split("=", 1)[-1]
        if not os.path.isfile(path):
            failed.append(f"{path}: missing")
            continue
        known = {key: value for key, value in inputs.items() if os.path.basename(key) == name}
        if not known:
            failed.append(f"{path}: {args.report} read no file named {name}")
        elif digest(path) not in known.values():
            failed.append(f"{path}: differs from the {name} that {args.report} signed off")
        else:
            print(f"signed: {path} {digest(path)} is {', '.join(known)} of {report.get('name')} ({report['verdict']})")
    # A file that sign-off did not read must have been written with those that it did.
    times = [os.path.getmtime(path.split("=", 1)[-1]) for path in args.files if os.path.isfile(path.split("=", 1)[-1])]
    for path in args.written_with:
        if not os.path.isfile(path):
            failed.append(f"{path}: missing")
        elif times and min(abs(os.path.getmtime(path) - time) for time in times) > args.within:
            failed.append(f"{path}: not written within {args.within:.0f} s of the signed-off files")
        else:
            print(f"signed: {path} was written with them")
    for path in failed:
        print(f"handoff: NOT SIGNED OFF {path}")
    return 1 if failed else 0


# NETLISTS
def module_text(path, name):
    text = open(path).read()
    found = re.search(rf"^module {re.escape(name)}\b.*?^endmodule\b[^\n]*\n", text, re.S | re.M)
    if not found:
        sys.exit(f"handoff: no module {name} in {path}")
    return found.group(0)


# A module of the same name and ports with nothing inside, for tools that take the partition as
# a black box.
def blackbox(path, name):
    text = module_text(path, name)
    header = re.search(rf"^module {re.escape(name)}\s*\((.*?)\);", text, re.S | re.M)
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", text, re.M)
    if not header or not declarations:
        sys.exit(f"handoff: no port list in module {name} of {path}")
    ports = [port.strip() for port in header.group(1).split(",")]
    lines = ["(* blackbox *)", f"module {name} ({', '.join(ports)});"]
    lines += [f" {declaration}" for declaration in declarations]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist(args):
    top = module_text(args.top, args.top_module)
    with open(args.out, "w") as out:
        if args.blackbox:
            out.write(blackbox(args.partition, args.partition_module))
        else:
            out.write(module_text(args.partition, args.partition_module))
        out.write("\n")
        out.write(top)
    print(f"netlist: {args.out} ({'partition as a black box' if args.blackbox else 'partition netlist inside'})")
    return 0


# MANIFEST
def manifest(args):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
    files = []
    for folder in args.folders:
        for root, _, names in os.walk(folder):
            files += [os.path.join(root, name) for name in names]
    if not files:
        print("handoff: nothing to list in the manifest")
        return 1
    with open(args.out, "w") as out:
        out.write(f"commit {commit}\n")
        out.write(f"tree {'clean' if not changed else f'modified ({len(changed)} paths differ from the commit)'}\n")
        out.write("sha256 bytes file\n")
        for path in sorted(files):
            name = os.path.relpath(path, os.path.dirname(args.out))
            out.write(f"{digest(path)} {os.path.getsize(path)} {name}\n")
    print(f"manifest: {len(files)} files, commit {commit[:12]}, tree {'clean' if not changed else 'modified'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("signed")
    step.add_argument("--report", required=True)
    step.add_argument("--written-with", nargs="*", default=[], help="files of the same layout that sign-off does not read")
    step.add_argument("--within", type=float, default=120.0, help="seconds")
    step.add_argument("files", nargs="+", help="PATH, or NAME=PATH where the copy has another name")
    step.set_defaults(run=signed)

    step = steps.add_parser("netlist")
    step.add_argument("--top", required=True)
    step.add_argument("--top-module", default="lourmarin_vr")
    step.add_argument("--partition", required=True)
    step.add_argument("--partition-module", default="compositor")
    step.add_argument("--blackbox", action="store_true")
    step.add_argument("--out", required=True)
    step.set_defaults(run=netlist)

    step = steps.add_parser("manifest")
    step.add_argument("--out", required=True)
    step.add_argument("folders", nargs="+")
    step.set_defaults(run=manifest)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
