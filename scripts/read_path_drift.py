import argparse
import re
import sys

# Plane numbers of the drift run at which its second to fifth volumes start; the first volume
# renders the sparse plane and has two planes.
VOLUME_FIRST_PLANES = [2, 10, 14, 18]
VOLUME_PLANES = [8, 4, 4, 4]

DRIFT_LINE = re.compile(r"^drift plane (\d+): (\d+) (\d+) (\d+) (\d+) cycles from start to done, "
                        r"stalls (\d+) (\d+) (\d+) (\d+), waits (\d+) (\d+) (\d+) (\d+), "
                        r"(\d+) conflict cycles, (\d+) lost reads")


def drift_planes(path):
    planes = {}
    for line in open(path):
        found = DRIFT_LINE.match(line)
        if found:
            numbers = [int(field) for field in found.groups()]
            planes[numbers[0]] = {"cycles": numbers[1:5], "stalls": numbers[5:9], "waits": numbers[9:13],
                                  "conflicts": numbers[13], "lost": numbers[14]}
    return planes


def harness_planes(path):
    planes = {}
    done = set()
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[2] == "done":
            done.add(int(fields[1]))
            continue
        pattern, plane = int(fields[1]), int(fields[2])
        entry = planes.setdefault((pattern, plane), {"cycles": [None] * 4, "stalls": [None] * 4, "waits": [None] * 4})
        if fields[3] == "conflicts":
            entry["conflicts"] = int(fields[4])
            entry["lost"] = int(fields[6])
            entry["worst_read"] = int(fields[8])
        else:
            partition = int(fields[3])
            entry["cycles"][partition] = int(fields[4])
            entry["stalls"][partition] = int(fields[5])
            entry["waits"][partition] = int(fields[6])
    return planes, done


parser = argparse.ArgumentParser()
parser.add_argument("drift_log")
parser.add_argument("first_counts", help="harness counts of the first drift volume, eight planes")
parser.add_argument("rest_counts", help="harness counts of the other three volumes, four planes each")
args = parser.parse_args()

drift = drift_planes(args.drift_log)
first, first_done = harness_planes(args.first_counts)
rest, rest_done = harness_planes(args.rest_counts)
sources = [(first, first_done, 0)] + [(rest, rest_done, pattern) for pattern in range(3)]

failures = 0
compared = 0
for volume, (counts, done, pattern) in enumerate(sources):
    if pattern not in done:
        print(f"read path drift: no result for pattern {pattern} of volume {volume + 1}")
        failures += 1
        continue
    for plane in range(VOLUME_PLANES[volume]):
        number = VOLUME_FIRST_PLANES[volume] + plane
        expected = drift.get(number)
        found = counts.get((pattern, plane))
        if expected is None or found is None:
            print(f"read path drift: plane {number} missing from the {'drift run' if expected is None else 'harness'}")
            failures += 1
            continue
        compared += 1
        keys = ["cycles", "stalls", "waits", "conflicts", "lost"]
        wrong = [key for key in keys if expected[key] != found[key]]
        print(f"plane {number:2d}: cycles {found['cycles']} stalls {found['stalls']} waits {found['waits']} "
              f"conflicts {found['conflicts']} lost {found['lost']} worst_read {found['worst_read']}"
              + ("" if not wrong else f"  DIFFERS in {', '.join(wrong)}: drift run {[expected[key] for key in wrong]}"))
        failures += bool(wrong)

if failures or compared == 0:
    print(f"read path drift: {failures} planes differ from the drift run or are missing")
    sys.exit(1)
print(f"read path drift: all {compared} planes of the drift run's pattern volumes match")
