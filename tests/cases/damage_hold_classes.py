#!/usr/bin/env python3
import pathlib
import sys

source, folder = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
lines = source.read_text().splitlines()
if len(lines) < 3:
    sys.exit(f"damage_hold_classes: {source} holds too few buffers to damage")

# a line cut short, a buffer left out, and one with no timed end
cut = lines[:]
cut[1] = "\t".join(cut[1].split("\t")[:4])
(folder / "cut.tsv").write_text("\n".join(cut) + "\n")
(folder / "dropped.tsv").write_text("\n".join(lines[:1] + lines[2:]) + "\n")
unresolved = lines[:]
fields = unresolved[2].split("\t")
fields[2:4] = ["none", "unresolved"]
unresolved[2] = "\t".join(fields)
(folder / "unresolved.tsv").write_text("\n".join(unresolved) + "\n")
