# Markeb-DHE slice sign-off, revision ECO 1
include = "signoff/dhe_slice.limits.toml"
design = "designs/eco1_dhe_slice.json"

[files]
synth = "build/eco1/dhe_slice/1_synth.v"
odb = "build/eco1/dhe_slice/final/final.odb"
gds = "build/eco1/dhe_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dhe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dhe_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# slice ports: the top drives and samples each one from a register within 20 um
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

# The ECO changes the routed base slice in place, so the ports and outline that
# the top was laid out with, the clock tree and the placed cells stay.
[frozen]
start = "build/dhe_slice/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_score_flop_*", "u_sequencer.window_limit*", "u_attention.u_score_pipeline._14242_", "u_attention.u_score_pipeline._14243_", "u_attention.u_score_pipeline._14244_", "u_attention.u_score_pipeline.wire2248", "u_attention.u_score_pipeline.wire2249"]
reason = "ECO 1 adds the window register and its compare to the routed base slice. The ports, pin shapes, pin order and outline are those that the top was laid out with, and no base cell moves. The seven window limit flip-flops take the places, clock leaf and chain positions of seven spare flip-flops of the score unit's spare group, which go, and the ECO's sweep removes three score pipeline gates and the two repair buffers that fed only them, which the new cone leaves without loads"
