# Markeb-DHE engine top sign-off, revision ECO 2
include = ["signoff/dhe.limits.toml", "signoff/dhe.bumps.toml"]
design = "designs/eco2_dhe.json"
patience = 4

# Each slice draws its run's power in the top's IR analysis, since its timing
# model carries none (79.02 mW at TT on the workload, the base slice in run R22).
power.macro_mw.dhe_slice = 79.02

[files]
synth = "build/eco2/dhe/1_synth.v"
odb = "build/eco2/dhe/final/final.odb"
gds = "build/eco2/dhe/final/final.gds"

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

# Clock and reset crossings, as the specification gives them (Markeb-DHE
# specification, sections Clocks and Resets). The NoC FIFO is the only data
# crossing between clk and noc_clk.
[[crossing]]
scheme = "synchroniser"
from = ["u_noc_port.even_read_gray", "u_noc_port.even_write_gray", "u_noc_port.odd_read_gray", "u_noc_port.odd_write_gray"]
reason = "the FIFO's Gray pointers, each through a two-flop synchronizer into the other domain; each write pointer is a registered copy of its binary count, a cycle behind it, with flops of its own"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
reason = "rst_n enters through a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n"]
to = ["u_noc_port.u_noc_reset_sync.first_stage"]
reason = "noc_rst_n enters through a two-flop synchronizer in noc_clk"

[[crossing]]
scheme = "reset"
from = ["u_noc_port.drain", "u_noc_port.u_noc_reset_sync.q", "u_noc_port_reset.q"]
reason = "each domain's reset state reaches the other through a two-flop synchronizer: the NoC reset into clk, the core reset and the read side's drain into noc_clk"

[[crossing]]
scheme = "qualified"
from = ["u_noc_port.g_entry[*].even_word", "u_noc_port.g_entry[*].odd_word"]
to = ["u_noc_port.even_slot", "u_noc_port.odd_slot", "u_noc_port.even_data", "u_noc_port.odd_data"]
reason = "FIFO words, loaded into a read slot only once the synchronized write pointer shows the entry, and into the bank's beat register by its clock gate in the next cycle, under the slot's registered load; synthesis names each beat register (even_beat, odd_beat in the RTL) after the port it drives, even_data and odd_data"

# The ECO changes the routed base top in place. ECO 2 adds no register, so the
# clock tree keeps every cell, place and sink.
[frozen]
start = "build/dhe/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_back_end.u_requantize._08714_", "u_back_end.u_requantize._08731_", "u_back_end.u_requantize._08739_", "u_back_end.u_requantize._08746_", "u_back_end.u_requantize._08748_", "u_back_end.u_requantize._08749_", "u_back_end.u_requantize._08750_", "u_back_end.u_requantize._08751_", "u_back_end.u_requantize._08754_", "u_back_end.u_requantize._08755_", "u_back_end.u_requantize._08756_", "u_back_end.u_requantize._08758_", "u_back_end.u_requantize._08759_", "u_back_end.u_requantize._08760_", "u_back_end.u_requantize._08761_", "u_back_end.u_requantize._08764_", "u_back_end.u_requantize._08767_", "u_back_end.u_requantize._08768_", "u_back_end.u_requantize._08769_", "u_back_end.u_requantize._08770_", "u_back_end.u_requantize._08771_", "u_back_end.u_requantize._08772_", "u_back_end.u_requantize._08773_", "u_back_end.u_requantize._08774_", "u_back_end.u_requantize._08775_", "u_back_end.u_requantize._08776_", "u_back_end.u_requantize._08777_", "u_back_end.u_requantize._08778_", "u_back_end.u_requantize._08779_", "u_back_end.u_requantize._08780_", "u_back_end.u_requantize._08781_", "u_back_end.u_requantize._08782_", "u_back_end.u_requantize._08783_", "u_back_end.u_requantize._08784_", "u_back_end.u_requantize._08785_", "u_back_end.u_requantize._08786_", "u_back_end.u_requantize._08787_", "u_back_end.u_requantize._08788_", "u_back_end.u_requantize._08789_", "u_back_end.u_requantize._08790_", "u_back_end.u_requantize._08792_", "u_back_end.u_requantize._08793_", "u_back_end.u_requantize._08794_", "u_back_end.u_requantize._08800_", "u_back_end.u_requantize._08801_", "u_back_end.u_requantize._08802_", "u_back_end.u_requantize._08804_", "u_back_end.u_requantize._08805_", "u_back_end.u_requantize._08806_", "u_back_end.u_requantize._08809_", "u_back_end.u_requantize._08810_", "u_back_end.u_requantize._08811_", "u_back_end.u_requantize._08813_", "u_back_end.u_requantize._08814_", "u_back_end.u_requantize._08815_", "u_back_end.u_requantize._08817_", "u_back_end.u_requantize._08818_", "u_back_end.u_requantize._08819_", "u_back_end.u_requantize._11005_", "u_back_end.u_requantize._11006_", "u_back_end.u_requantize._11007_", "u_back_end.u_requantize.place10523", "u_back_end.u_requantize.place10524", "u_back_end.u_requantize.place10566", "u_back_end.u_requantize.place10636", "u_back_end.u_requantize.place10637", "u_back_end.u_requantize.place10638", "u_back_end.u_requantize.place10702", "u_back_end.u_requantize.place10703", "u_back_end.u_requantize.place10822", "u_back_end.u_requantize.place10823", "u_back_end.u_requantize.place10824", "u_back_end.u_requantize.place11069", "u_back_end.u_requantize.place14878", "u_back_end.u_requantize.place14897", "u_back_end.u_requantize.place14927", "u_back_end.u_requantize.place14947", "u_back_end.u_requantize.place16260", "u_back_end.u_requantize.place16261"]
reason = "ECO 2 changes only the requantizer's rounding logic in the routed base top. The ports, pin shapes, pin order and outline are those of the base top that the chip is assembled with, the clock tree is frozen and gains no sink, and no base cell moves. On R23's top the ECO's sweep removes 79 cells of the requantizer, 61 gates and 18 buffers, that the new cone leaves without loads, as the dumps of its eco_limits check list them"

# Limits of the ECO: under 150 gates, and at most 1% of the routed base top's
# 105,584 standard cells (run R23, as the ECO limits check counts them) moved
[[goal]]
figure = "cells_added"
max = 149

[[goal]]
figure = "cells_moved"
max = 1055
