# Sign-off configuration of release 1.3, the REVISION change in metal on the release 1.2 base
include = ["signoff/xdc.limits.toml", "signoff/xdc.sources.toml"]
name = "xdc-change"
design = "build/change/src/design.json"
patience = 4

[files]
synth = "build/change/synth.v"
odb = "build/change/final.odb"
gds = "build/change/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[power]
workload = "test=full_load"
mode = "func"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched by location after global placement, and the test enable of the gates that synthesis adds is tied low until then"

# Metal only: the start is release 1.2's final database whose checksums matched its record
[frozen]
start = "build/change/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M1", "M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only change on the release 1.2 base; the changed connections are routed on M2 to M4 and every other mask stays as it was"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets of eco/revision/edits.txt that gain or lose a pin: 12 new nets, 12 tapped nets and the
# two cut tie nets
[[goal]]
figure = "nets_rerouted"
max = 26

# Release 1.1 recovers the area of the hold buffers. Of the 14,690 um2, 14,400 um2 are for the
# functional cells, which the own spare-cells check holds, and 290 um2 for the spares.
[[goal]]
figure = "cell_area_um2"
max = 14690
