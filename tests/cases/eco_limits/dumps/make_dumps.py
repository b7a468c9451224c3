# Small ECO limits dumps

import os

TAB = "\t"
CHAIN_NETS = ["n0"] + [f"s{i}" for i in range(9)]


def line(*fields):
    return TAB.join(str(field) for field in fields)


# Build one dump
# The design has one leaf buffer, one flop and nine spare flops on one chain.
# The first reused spares have their D input moved off the spare tie net.
def dump(reused, end=True, extra=None):
    lines = [line("design", "tiny", 1000)]
    lines.append(line("instance", "clkbuf", "BUFx8_ASAP7_75t_L", "buffer", 0, 0, "R0", "PLACED"))
    lines.append(line("instance", "f0", "SDFHx1_ASAP7_75t_L", "flop", 1000, 0, "R0", "PLACED"))
    for i in range(9):
        lines.append(line("instance", f"spare_flop{i}", "SDFHx1_ASAP7_75t_L", "flop", 2000 + 1000 * i, 0, "R0", "PLACED"))
    lines.append(line("instance", "tie0", "TIELOx1_ASAP7_75t_L", "logic", 12000, 0, "R0", "PLACED"))
    lines.append(line("instance", "tap0", "TAPCELL_ASAP7_75t_L", "tap", 0, 270, "R0", "LOCKED"))
    for i in range(9):
        data = f"eco_d{i}" if i < reused else "spare_low"
        pins = (("CLK", "clk_leaf"), ("D", data), ("QN", CHAIN_NETS[i + 1]), ("SE", "scan_en"), ("SI", CHAIN_NETS[i]))
        for pin, net in pins:
            lines.append(line("spare", f"spare_flop{i}", pin, net))
    lines.append(line("clock", "clkbuf", "BUFx8_ASAP7_75t_L", "clk", "clk_leaf"))
    lines.append(line("clock_net", "clk", "port:clk", 0, 1, 0))
    lines.append(line("clock_net", "clk_leaf", "cell:clkbuf", 10, 0, 0))
    lines.append(line("flop", "f0", "SDFHx1_ASAP7_75t_L", "clk_leaf", "scan_in[0]", "n0"))
    for i in range(9):
        lines.append(line("flop", f"spare_flop{i}", "SDFHx1_ASAP7_75t_L", "clk_leaf", CHAIN_NETS[i], CHAIN_NETS[i + 1]))
    lines.append(line("chain", "scan_in[0]", "port:scan_out[0]", 10))
    for position, name in enumerate(["f0"] + [f"spare_flop{i}" for i in range(9)], 1):
        lines.append(line("stage", "scan_in[0]", position, name))
    if extra:
        lines.insert(5, extra)
    if end:
        lines.append(line("end", 13, 5, 1, 2, 10, 1))
    return "\n".join(lines) + "\n"


# Write the dumps
folder = os.path.dirname(os.path.abspath(__file__))
dumps = {
    "base.txt": dump(0),
    "good_8_spares_reused.txt": dump(8),
    "flops_9_spares_reused.txt": dump(9),
    "dump_unparsed_line.txt": dump(1, extra=line("instance", "f1", "SDFHx1_ASAP7_75t_L", "flop", 3000, 0, "R0")),
    "dump_no_end.txt": dump(1, end=False),
    "dump_empty.txt": "",
}
for name, text in dumps.items():
    with open(os.path.join(folder, name), "w") as output:
        output.write(text)
    print(f"make_dumps: wrote {name}")
