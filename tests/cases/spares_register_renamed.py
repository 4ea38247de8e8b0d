#!/usr/bin/env python3
# Logic register renamed in the changed layout

import spares_edit
from spares import SPARE

args = spares_edit.arguments("spares_register_renamed")
_, _, layout = spares_edit.load(args)

# Rename the first scan flop that is no spare and that the start layout has under its own name
start = spares_edit.load_start(args)
register = next(name for name in sorted(layout["components"])
                if layout["components"][name][0].startswith("SDF") and not SPARE.match(name) and name in start["components"])
renamed = register.replace("$", "_renamed$", 1) if "$" in register else register + "_renamed"
print("spares_register_renamed: %s renamed %s" % (register, renamed))
spares_edit.edit_components(args.def_file, args.output, renames={register: renamed})
print("expect: cell %s is" % register)
print("expect: cell %s is" % renamed)
print("expect: 2 cells added, removed, moved or given another master")
