#!/usr/bin/env python3
"""Count the markers of a KLayout report database, by category. Fails on any marker, and on a
report that is missing, unreadable or has no categories."""
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--min-categories", type=int, default=1)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: {args.report}: {error}")
        return 1

    categories = root.find("categories")
    names = [] if categories is None else [category.findtext("name") for category in categories]
    if len(names) < args.min_categories:
        print(f"FAIL: {args.report}: {len(names)} rule categories, at least {args.min_categories} expected")
        return 1

    counts = collections.Counter()
    items = root.find("items")
    for item in [] if items is None else items:
        category = item.findtext("category", "").strip("'")
        counts[category] += 1

    for name, count in sorted(counts.items()):
        print(f"{name}: {count}")
    total = sum(counts.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{verdict}: {total} markers in {len(names)} rule categories of {args.report}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
