#!/usr/bin/env python3
# =============================================================================
# sdf_cut.py   Cut an OpenSTA SDF down to a netlist's cells
# =============================================================================
# usage: sdf_cut.py CELLS SDF min|max [REWIRE] > OUT
# CELLS has one line per cell: database name, plain name, master. REWIRE has
# one line per input pin that the cut moved to another net: instance, pin,
# and the instance and pin of a load on the new net whose wire delay it takes.
# Icarus cannot annotate conditional paths or timing checks, so each path
# keeps its unconditional delay, or the extreme of its conditional ones
# where it has no other. Interconnect delays are kept for -ginterconnect.
import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit("usage: sdf_cut.py CELLS SDF min|max [REWIRE]")
cells_file, sdf_file, field = sys.argv[1:4]
if field not in ("min", "max"):
    sys.exit("sdf_cut: field must be min or max")

moved = {}
if len(sys.argv) == 5:
    for line in open(sys.argv[4]):
        instance, pin, like_instance, like_pin = line.split()
        moved[(instance.replace("\\", ""), pin)] = (like_instance.replace("\\", ""), like_pin)

plain = {}
model = {}
for line in open(cells_file):
    name, plain_name, master = line.split()
    key = name.replace("\\", "")
    plain[key] = plain_name
    model[key] = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)

def value(triple):
    # (v), (min::max) or (min:typ:max) in ps, returned in ns
    parts = triple[1:-1].split(":")
    if len(parts) not in (1, 3):
        sys.exit("sdf_cut: unparsed delay %s" % triple)
    text = parts[0] if field == "min" else parts[-1]
    if text == "":
        return None
    return float(text) / 1000.0


def delays(text):
    return [value(triple) for triple in re.findall(r"\([-0-9.:]*\)", text)]


def pick(values):
    # Extreme over conditional arcs: the latest for max, the earliest for min
    known = [v for v in values if v is not None]
    if not known:
        return None
    return max(known) if field == "max" else min(known)


def pin_name(text):
    # Port, or instance/pin with an escaped instance name
    text = text.replace("\\", "")
    if "/" not in text:
        return text, None
    instance, pin = text.rsplit("/", 1)
    return instance, pin


def sdf_delay(values):
    return " ".join("()" if v is None else "(%.5f)" % v for v in values)


IOPATH = re.compile(r"\(IOPATH\s+(\(\w+\s+\w+\)|\S+)\s+(\S+)\s+(.*)\)\s*$")
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")

interconnects = []
paths = {}
found = set()
depth = 0
instance = None
conditional = False

for line in open(sdf_file):
    stripped = line.strip()
    if depth == 1 and stripped.startswith("(CELL"):
        instance = None
    if stripped.startswith("(INSTANCE"):
        instance = stripped[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
    elif stripped.startswith("(INTERCONNECT"):
        match = INTERCONNECT.match(stripped)
        if match is None:
            sys.exit("sdf_cut: unparsed line %s" % stripped)
        source, sink, text = match.groups()
        sink_instance, sink_pin = pin_name(sink)
        if sink_pin is not None and sink_instance in plain and (sink_instance, sink_pin) not in moved:
            interconnects.append((pin_name(source), (sink_instance, sink_pin), delays(text)))
    elif stripped.startswith("(COND"):
        conditional = True
    elif "(IOPATH" in stripped:
        if instance in plain:
            match = IOPATH.search(stripped)
            if match is None:
                sys.exit("sdf_cut: unparsed line %s" % stripped)
            source, sink, text = match.groups()
            if conditional or stripped.startswith("(COND"):
                paths.setdefault((instance, source, sink), {"plain": None, "cond": []})["cond"].append(delays(text))
            else:
                paths.setdefault((instance, source, sink), {"plain": None, "cond": []})["plain"] = delays(text)
            found.add(instance)
        conditional = False
    depth += line.count("(") - line.count(")")

# A moved pin takes the wire from the driver of its new net to the other load
for pin, like in sorted(moved.items()):
    copies = [(source, pin, values) for source, sink, values in interconnects if sink == like]
    if len(copies) != 1:
        sys.exit("sdf_cut: %d wires to %s/%s for the moved pin %s/%s" % (len(copies), like[0], like[1], pin[0], pin[1]))
    interconnects.extend(copies)

missing = sorted(set(plain) - found)
# Tie cells have no path
missing = [name for name in missing if not model[name].startswith("TIE")]
if missing:
    sys.exit("sdf_cut: no delay for %s" % " ".join(missing))

out = sys.stdout
out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "occ_cut")\n (DIVIDER /)\n (TIMESCALE 1ns)\n')
out.write(' (CELL\n  (CELLTYPE "occ_cut")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
for (source_instance, source_pin), (sink_instance, sink_pin), values in interconnects:
    if source_pin is None:
        source = source_instance
    elif source_instance in plain:
        source = "%s/%s" % (plain[source_instance], source_pin)
    else:
        sys.exit("sdf_cut: %s drives the cut from outside it" % source_instance)
    out.write("    (INTERCONNECT %s %s/%s %s)\n" % (source, plain[sink_instance], sink_pin, sdf_delay(values)))
out.write("   )\n  )\n )\n")

for name in sorted(found):
    out.write(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE %s)\n  (DELAY\n   (ABSOLUTE\n' % (model[name], plain[name]))
    for (instance, source, sink), entry in sorted(paths.items()):
        if instance != name:
            continue
        if entry["plain"] is not None:
            values = entry["plain"]
        else:
            values = [pick(column) for column in zip(*entry["cond"])]
        out.write("    (IOPATH %s %s %s)\n" % (source, sink, sdf_delay(values)))
    out.write("   )\n  )\n )\n")
out.write(")\n")
