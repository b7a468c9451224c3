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
except = ["u_back_end.u_requantize._08899_", "u_back_end.u_requantize._08944_", "u_back_end.u_requantize._08954_", "u_back_end.u_requantize._08955_", "u_back_end.u_requantize._08956_", "u_back_end.u_requantize._08967_", "u_back_end.u_requantize._08968_", "u_back_end.u_requantize._08969_", "u_back_end.u_requantize._08970_", "u_back_end.u_requantize._08971_", "u_back_end.u_requantize._08972_", "u_back_end.u_requantize._08975_", "u_back_end.u_requantize._08989_", "u_back_end.u_requantize._08990_", "u_back_end.u_requantize._08991_", "u_back_end.u_requantize._08993_", "u_back_end.u_requantize._08996_", "u_back_end.u_requantize._09002_", "u_back_end.u_requantize._09005_", "u_back_end.u_requantize._09007_", "u_back_end.u_requantize._09011_", "u_back_end.u_requantize._11231_", "u_back_end.u_requantize._11232_", "u_back_end.u_requantize.place10735", "u_back_end.u_requantize.place14756", "u_back_end.u_requantize.place16145"]
reason = "ECO 2 changes only the requantizer's rounding logic in the routed base top. The ports, pin shapes, pin order and outline are those of the base top that the chip is assembled with, the clock tree is frozen and gains no sink, and no base cell moves. On R37's top the ECO's sweep removes 26 cells of the requantizer, 23 gates and 3 buffers, that the new cone leaves without loads, as the dumps of its eco_limits check list them"

# Limits of the ECO: under 150 gates, and at most 1% of the routed base top's
# 104,394 standard cells (run R37, as the ECO limits check counts them) moved
[[goal]]
figure = "cells_added"
max = 149

[[goal]]
figure = "cells_moved"
max = 1043
