"""Groups a table of failing end points by the units that each path joins, in the worst-paths record's terms."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from worst_paths import CannotRun, pair, unit  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    args = parser.parse_args()
    meta, rows = [], []
    with open(args.table) as handle:
        header = None
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                meta.append(line[2:])
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise SystemExit(f"failing-groups: unparsed line {line!r}")
            rows.append(dict(zip(header, fields)))
    if header is None:
        raise SystemExit(f"failing-groups: no header in {args.table}")
    groups = {}
    for row in rows:
        try:
            name = pair(unit(row["start"], False), unit(row["end"], True))
        except CannotRun as error:
            raise SystemExit(f"failing-groups: {error}")
        groups.setdefault(name, []).append(row)
    for line in meta:
        print(line)
    print(f"{'unit pair':44s} {'ends':>6s} {'worst':>8s} {'cells':>6s} {'um':>6s}  worst end point")
    for name, members in sorted(groups.items(), key=lambda item: min(float(r["slack_ns"]) for r in item[1])):
        worst = min(members, key=lambda r: float(r["slack_ns"]))
        print(f"{name:44s} {len(members):6d} {float(worst['slack_ns']):+8.3f} {worst['cells']:>6s} "
              f"{worst['length_um']:>6s}  {worst['end']}")


if __name__ == "__main__":
    main()
