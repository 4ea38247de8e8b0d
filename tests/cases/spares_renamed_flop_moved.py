#!/usr/bin/env python3
# Renamed spare flop moved one site

import spares_edit
from spares import renamed_flops

args = spares_edit.arguments("spares_renamed_flop_moved")
_, _, layout = spares_edit.load(args)
start = spares_edit.load_start(args)

# Take the first spare flop that the change gave its register's name, and move it one site east
renamed = renamed_flops(start, spares_edit.load(args)[2])
if not renamed:
    raise SystemExit("spares_renamed_flop_moved: no renamed spare flop in %s" % args.def_file)
register, spare = sorted(renamed.items())[0]
print("spares_renamed_flop_moved: %s, the spare %s, moved 0.054 um east" % (register, spare))
spares_edit.edit_components(args.def_file, args.output, moves={register: (0.054, 0.0)})
print("expect: cell %s is" % spare)
print("expect: cell %s is" % register)
print("expect: 2 cells added, removed, moved or given another master")
