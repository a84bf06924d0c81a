#!/usr/bin/env python3

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ("rtl", "tb", "model", "designs")


def moved(path, root):
    return str(Path(root) / path) if path.split("/")[0] in FOLDERS else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--patches", nargs="*", default=[])
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in FOLDERS:
        shutil.copytree(folder, out / folder)
    shutil.copy("design.json", out / "design.json")

    for patch in arguments.patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "-d", str(out), "--forward", "--no-backup-if-mismatch", "-r", "-"],
                                    stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit("eco sources: %s does not apply\n%s%s" % (patch, result.stdout, result.stderr))
        print("eco sources: applied %s" % patch)

    for design in [out / "design.json"] + sorted((out / "designs").glob("*.json")):
        data = json.load(open(design))
        data["files"] = [moved(path, out) for path in data["files"]]
        data["inc"] = [moved(path, out) for path in data.get("inc", [])]
        data["model"] = moved(data["model"], out)
        bench = data.get("bench", {})
        bench["files"] = [moved(path, out) for path in bench.get("files", [])]
        bench["inc"] = [moved(path, out) for path in bench.get("inc", [])]
        with open(design, "w") as text:
            json.dump(data, text, indent=2)
            text.write("\n")


if __name__ == "__main__":
    main()
