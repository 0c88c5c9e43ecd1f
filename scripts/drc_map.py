#!/usr/bin/env python3
# ============================================================================
# drc_map.py : router violations by class and by 10 um bin
# ============================================================================
import argparse
import collections
import re
import sys

BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_report(path):
    markers = []
    kind = None
    sources = ""
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                sources = ""
            elif text.startswith("srcs:"):
                sources = text[5:].strip()
            elif text.startswith("bbox"):
                match = BBOX.fullmatch(text)
                if match is None or kind is None:
                    sys.exit(f"drc_map: {path}:{number}: unparsed line: {text}")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2, sources))
                kind = None
            else:
                sys.exit(f"drc_map: {path}:{number}: unparsed line: {text}")
    if kind is not None:
        sys.exit(f"drc_map: {path}: report ends inside a violation")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0, help="bin edge, um")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    markers = read_report(args.report)
    print(f"{args.report}: {len(markers)} violations")

    # Classes
    classes = collections.Counter((kind, layer) for kind, layer, *_ in markers)
    print("\nclass                          layer   count")
    for (kind, layer), count in classes.most_common():
        print(f"{kind:<30} {layer:<6} {count:>6}")

    # Bins
    bins = collections.defaultdict(list)
    for marker in markers:
        bins[(int(marker[2] // args.bin), int(marker[3] // args.bin))].append(marker)
    print(f"\nworst {args.bin:g} um bins (lower left corner, um)")
    print("    x       y    count  main classes")
    ranked = sorted(bins.items(), key=lambda item: -len(item[1]))
    for (column, row), members in ranked[:args.top]:
        main_classes = collections.Counter(f"{kind}/{layer}" for kind, layer, *_ in members)
        listed = ", ".join(f"{name} {count}" for name, count in main_classes.most_common(3))
        print(f"{column * args.bin:7.1f} {row * args.bin:7.1f} {len(members):6}  {listed}")

    # Nets of the last few violations
    if len(markers) <= 200:
        print("\nviolations")
        for kind, layer, x, y, sources in markers:
            print(f"{x:9.3f} {y:9.3f} {layer:<4} {kind:<26} {sources}")


if __name__ == "__main__":
    main()
