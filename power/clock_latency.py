"""Insertion delay and skew of each clock branch at one corner."""

import argparse
import csv
import pathlib
import sys


def fail(message):
    sys.exit("clock_latency: " + message)


def read_rows(path, columns):
    if not path.is_file():
        fail("cannot read %s" % path)
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail("%s has no column %s" % (path, ", ".join(missing)))
        return list(reader)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail("%s is not a number in %s" % (text, where))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", type=pathlib.Path, help="clock_sinks.csv")
    parser.add_argument("arrivals", type=pathlib.Path, nargs="+", help="clock_arrivals_CORNER.csv")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    # SINKS BY BRANCH
    branch_of = {}
    for row in read_rows(arguments.sinks, ["pin", "kind", "clock", "branch"]):
        if row["kind"] in ("register", "macro"):
            branch_of[row["pin"]] = (row["clock"], row["branch"], row["kind"])
    if not branch_of:
        fail("%s lists no register or macro clock pin" % arguments.sinks)

    # ARRIVALS
    rows = []
    for path in arguments.arrivals:
        by_branch = {}
        by_clock = {}
        seen = set()
        corner = None
        for row in read_rows(path, ["pin", "corner", "arrival_ns"]):
            corner = row["corner"]
            if row["pin"] not in branch_of:
                fail("%s in %s is not a sink of clock_sinks.csv" % (row["pin"], path))
            if row["pin"] in seen:
                fail("%s is given twice in %s" % (row["pin"], path))
            seen.add(row["pin"])
            key = branch_of[row["pin"]]
            arrival = number(row["arrival_ns"], path)
            by_branch.setdefault(key, []).append(arrival)
            by_clock.setdefault(key[0], []).append(arrival)
        timed = sum(len(values) for values in by_branch.values())
        untimed = len(branch_of) - timed
        if untimed > len(branch_of) // 100:
            fail("%d of %d sinks have no arrival in %s" % (untimed, len(branch_of), path))
        # Each clock's own row spans every branch, gated or not.
        groups = sorted(by_branch.items()) + [((clock, "all", "all"), values) for clock, values in sorted(by_clock.items())]
        for (clock, branch, kind), values in groups:
            rows.append([corner, clock, branch, kind, len(values), "%.3f" % min(values), "%.3f" % max(values),
                         "%.3f" % (max(values) - min(values)), "%.3f" % (sum(values) / len(values))])

    with open(arguments.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["corner", "clock", "branch", "kind", "sinks", "insertion_min_ns", "insertion_max_ns",
                         "skew_ns", "insertion_mean_ns"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
