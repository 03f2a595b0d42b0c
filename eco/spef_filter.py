#!/usr/bin/env python3
"""Copy a SPEF file without the nets that an ECO changed.

eco/counters.tcl reads release 1.2's extraction over the nets that the ECO
leaves as they were. A net whose pins changed keeps no valid extraction, so
it is left out here and timed on the placement estimate instead.

Every name listed must be a net of the SPEF file: a name that it lacks is
an error, as is a file without a name map or a D_NET section.
"""

import argparse
import sys


def plain(name):
    """A name without the escapes of bus brackets and other characters."""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True, help="SPEF file to copy")
    parser.add_argument("--nets", required=True, help="file with one net name a line, to leave out")
    parser.add_argument("--output", required=True, help="SPEF file to write")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}

    with open(arguments.spef) as handle:
        lines = handle.readlines()

    # *NAME_MAP entries give the index of each name, as written and without
    # escapes
    index_of = {}
    plain_index_of = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                    or line.startswith("*GROUND_NETS"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                index_of[fields[1]] = fields[0]
                plain_index_of.setdefault(plain(fields[1]), []).append(fields[0])
    if not in_map:
        sys.exit("spef_filter: %s has no *NAME_MAP" % arguments.spef)

    # A name is found as written, or else without escapes if that names
    # one net only
    dropped_keys = set()
    missing = []
    for name in sorted(wanted):
        if name in index_of:
            dropped_keys.add(index_of[name])
        elif len(plain_index_of.get(plain(name), [])) == 1:
            dropped_keys.add(plain_index_of[plain(name)][0])
        else:
            missing.append(name)
    if missing:
        sys.exit("spef_filter: %d nets are not in %s, or not once, such as %s"
                 % (len(missing), arguments.spef, missing[:5]))

    written = []
    dropped = 0
    sections = 0
    skipping = False
    for line in lines:
        if line.startswith("*D_NET"):
            sections += 1
            key = line.split()[1]
            skipping = key in dropped_keys
            if skipping:
                dropped += 1
                continue
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        written.append(line)
    if sections == 0:
        sys.exit("spef_filter: %s has no *D_NET section" % arguments.spef)
    if dropped != len(dropped_keys):
        sys.exit("spef_filter: %d of %d nets found as *D_NET sections" % (dropped, len(dropped_keys)))

    with open(arguments.output, "w") as handle:
        handle.writelines(written)
    print("spef_filter: %d of %d nets left out of %s" % (dropped, sections, arguments.output))


if __name__ == "__main__":
    main()
