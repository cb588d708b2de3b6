"""Markers of a KLayout report database by rule, and the verdict on them.

usage: python3 markers.py REPORT.lyrdb [--expect RULE]
Without --expect any marker fails; with it the report must hold markers of RULE (a broken copy).
"""
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--expect")
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print("FAIL via_enclosure: can't read %s: %s" % (args.report, error))
        return 1
    items = root.find("items")
    if items is None:
        print("FAIL via_enclosure: %s has no items section" % args.report)
        return 1
    counts = collections.Counter()
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            print("FAIL via_enclosure: an item of %s has no category" % args.report)
            return 1
        counts[category.strip("'")] += 1
    for rule, count in sorted(counts.items()):
        print("%-12s %6d markers" % (rule, count))
    if args.expect:
        if counts[args.expect]:
            print("PASS via_enclosure broken copy: %s fails as it must" % args.expect)
            return 0
        print("FAIL via_enclosure broken copy: no %s marker" % args.expect)
        return 1
    if counts:
        print("FAIL via_enclosure: %d markers" % sum(counts.values()))
        return 1
    print("PASS via_enclosure: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
