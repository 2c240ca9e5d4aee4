#!/usr/bin/env python3
import argparse
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read(path):
    with open(path, newline="") as file:
        return file.read()


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    if not start:
        return None
    return start.start(), text.index(f"\nEND {name}", start.end())


# span of each statement of a section, by name
def statements(text, name):
    span = section(text, name)
    if span is None:
        sys.exit(f"splice_def: no {name} section")
    found = {}
    for match in re.finditer(r"^ *- (\S+)(?:\s.*?)??(?=\s;$)", text[span[0]:span[1]], re.M | re.S):
        found[match.group(1)] = (span[0] + match.start(), span[0] + match.end())
    return found


# a net split before each '+', keeping the whitespace ahead of it
def parts(body):
    return re.split(r"(?<!\s)(?=\s+\+ )", body)


def is_wiring(part):
    words = part.split()
    return words[0] == "+" and words[1] in WIRING


def pins(body):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)", parts(body)[0]))


parser = argparse.ArgumentParser(description="Replace the wiring of some nets in a DEF with that of another DEF.")
parser.add_argument("--def", dest="base", required=True, help="DEF that takes the new wiring")
parser.add_argument("--routed", required=True, help="DEF from the router's session")
parser.add_argument("--nets", required=True, help="file of net names, one a line")
parser.add_argument("--branches", help="file of branch nets, first word a line, whose new wiring joins their old")
parser.add_argument("--out", required=True)
args = parser.parse_args()

base = read(args.base)
routed = read(args.routed)
branch_names = set()
if args.branches:
    branch_names = {line.split()[0] for line in read(args.branches).splitlines() if line.strip()}
names = sorted(set(read(args.nets).split()) | branch_names)
base_nets = statements(base, "NETS")
routed_nets = statements(routed, "NETS")

# new wiring goes where the old was, or at the end of the net
edits = []
used_vias = set()
for name in names:
    if name not in base_nets or name not in routed_nets:
        sys.exit(f"splice_def: net {name} is missing from one of the DEFs")
    body = base[slice(*base_nets[name])]
    routed_body = routed[slice(*routed_nets[name])]
    if pins(body) != pins(routed_body):
        sys.exit(f"splice_def: net {name} has other pins in {args.routed}")
    wiring = "".join(part for part in parts(routed_body) if is_wiring(part))
    if not wiring and len(pins(body)) > 1:
        sys.exit(f"splice_def: net {name} has no wiring in {args.routed}")
    used_vias.update(wiring.split())
    kept = [part for part in parts(body) if not is_wiring(part)]
    old = [index for index, part in enumerate(parts(body)) if is_wiring(part)]
    at = old[0] if old else len(kept)
    # a branch's wiring follows the net's own, whose shapes stay as they were
    if name in branch_names:
        own = "".join(part for part in parts(body) if is_wiring(part))
        if not own or not wiring or not re.match(r"\s*\+ ROUTED ", wiring) or re.search(r"\+ (FIXED|COVER)", wiring):
            sys.exit(f"splice_def: branch net {name} needs routed wiring in both DEFs")
        wiring = own + re.sub(r"^\s*\+ ROUTED ", "\n      NEW ", wiring, count=1)
    edits.append((base_nets[name], "".join(kept[:at]) + wiring + "".join(kept[at:])))

# Vias that the router defined in its session and the DEF lacks are added,
# and a name that both define differently stops the splice.
added = []
if section(routed, "VIAS"):
    base_vias = statements(base, "VIAS") if section(base, "VIAS") else {}
    for name, span in statements(routed, "VIAS").items():
        if name not in used_vias:
            continue
        text = routed[slice(*span)]
        if name not in base_vias:
            added.append(text + " ;")
        elif base[slice(*base_vias[name])].split() != text.split():
            sys.exit(f"splice_def: via {name} differs between the DEFs")
if added:
    span = section(base, "VIAS")
    if span is None:
        sys.exit("splice_def: new vias but no VIAS section")
    count = int(base[span[0]:span[1]].split()[1])
    edits.append(((span[0], span[1]), re.sub(r"^VIAS \d+ ;", f"VIAS {count + len(added)} ;", base[span[0]:span[1]])
                  + "\n" + "\n".join(added)))

out = []
position = 0
for (start, end), text in sorted(edits):
    out += [base[position:start], text]
    position = end
out.append(base[position:])
with open(args.out, "w", newline="") as file:
    file.write("".join(out))
print(f"splice_def: {len(names)} nets spliced, {len(added)} vias added")
