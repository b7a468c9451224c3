# Markeb-DHE engine top sign-off
include = ["signoff/dhe.limits.toml", "signoff/dhe.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dhe/1_synth.v"
odb = "build/dhe/final/final.odb"
gds = "build/dhe/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dhe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dhe.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dhe_slice"
lef = "build/dhe_slice/views/dhe_slice.lef"
gds = "build/dhe_slice/final/final.gds"
lib = { slow = "build/dhe_slice/views/dhe_slice_slow.lib", fast = "build/dhe_slice/views/dhe_slice_fast.lib", typical = "build/dhe_slice/views/dhe_slice_typical.lib" }

# The chains are stitched by location after synthesis, so each slice's scan_in
# pins are tied in the synthesized netlist and joined to a chain in the layout.
# They are held at 0 in the functional comparison: the slices' scan_en pins
# are compared as macro inputs under scan_en = 0, and the slice's own equiv
# check compares its function with scan_en = 0 and its scan_in ports free.
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis, the slices' scan inputs among them"
