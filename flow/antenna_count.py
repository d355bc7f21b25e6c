"""Counts the items of a KLayout report database from the antenna deck; any item fails.

usage: antenna_count.py REPORT.lyrdb
Exit 0 only when the report parses, names the deck's categories and holds no item.
"""
import sys
import xml.etree.ElementTree as ElementTree


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna-strict: cannot read {path}: {error}")
        return 1
    # rules are the categories with a name; an item's category element only refers to one
    categories = [c.findtext("name") for c in root.iter("category") if c.find("name") is not None]
    if not categories:
        print(f"antenna-strict: {path} names no category, so the deck did not run its rules")
        return 1
    counts = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "?").strip("'")
        counts[name] = counts.get(name, 0) + 1
    print(f"antenna-strict: {len(categories)} rules in the report")
    for name in sorted(counts):
        print(f"antenna-strict: {counts[name]} items of {name}")
    total = sum(counts.values())
    print(f"antenna-strict: {'PASS' if total == 0 else 'FAIL'}, {total} items")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
