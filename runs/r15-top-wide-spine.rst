R15: the top with a 60 um spine, through detailed route
=======================================================

The top on B7's RTL was rebuilt from its scan stage with 6 threads: floorplan through detailed
route on commit ``7ac7dc5``, which widens the spine between the slice rows from the plan's 30 um
to 60 um (die 991.44 x 363.96 um), with the detailed route bounded at 24 passes; the ECO,
finish and routed picture followed on commit ``c21e56e``. The slice's early abstract and models
come from R14's placed slice, and the finish streams R14's routed slice into the GDS.

Tool lines (``build/dhe/reports/floorplan.rpt``, ``detail_place.rpt``, ``clock_tree.rpt``,
``global_route.rpt``, ``detail_route.rpt`` and the stage logs)::

    die                 991.440 x 363.960 um
    area beside slices  68943.6 um2
    utilization         20.7%
    before setup repair      default  setup WNS   -170.7 ps  TNS   -41249.3 ps  hold WNS     5.1 ps
    after setup repair       default  setup WNS     -3.9 ps  TNS       -3.9 ps  hold WNS     5.1 ps
    tree built           slow clk     registers 17200  arrival mean  975.3 ps  from  888.8 to 1072.1 ps
    tree built           slow setup WNS   -455.8 ps  TNS    -56838.6 ps  hold WNS  -162.0 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    legalized            slow setup WNS   -287.3 ps  TNS     -9202.0 ps  hold WNS   -77.6 ps
    legalized            fast setup WNS     29.7 ps  TNS         0.0 ps  hold WNS   -66.7 ps
    standard cells      115121
    SLVT cells          19248 (16.7%)
    clock buffers       3361
    hold buffers        19901
    1063.81 source latency g_lane[6].u_near_credit/q[0]$_SDFF_PN0_/CLK ^
    -524.82 target latency u_noc_port/u_odd_slot_gate/icg/CLK ^
    overflowing gcells  3657
    M7             7015633         85479            1.22%             0 /  4 / 4222
    routed globally      slow setup WNS   -332.9 ps  TNS    -40584.4 ps  hold WNS   -87.1 ps
    routed globally      fast setup WNS     -4.6 ps  TNS        -5.9 ps  hold WNS   -81.7 ps
    u_noc_port/u_even_slot_gate/icg/ENA (ICGx1_ASAP7_75t_L) 1405.52 1738.40 -332.87 (VIOLATED)
    router violations   20
    routed                   slow     setup WNS   -273.2 ps  TNS   -28360.9 ps  hold WNS   -93.3 ps
    swapped cells       782, 0 new, moved or resized
    hold misses at 485 endpoints, more than an ECO mends: the routed wires stand
    extracted                slow     setup WNS   -273.2 ps  TNS    -5403.0 ps  hold WNS   -93.3 ps
    extracted                fast     setup WNS    -65.2 ps  TNS     -254.2 ps  hold WNS   -73.5 ps
    standard cells 115121, SLVT 20030 (17.4%)

.. image:: ../doc/images/dhe_routed_r15.png

Diagnosis
---------

The wider spine gave the tree stage room: its legalization now ends (R13 stopped with
DPL-0036), and the global route's overflow fell from R12's 8,894 gcells in the spine to 3,657,
all of them on the NoC data wires over the north row beside the S1 and S2 channel (x = 400 to
600 um, y = 180 to 360 um), mostly on M7. The detailed router cleared them: its violations fell
from 37,679 to 20 in 24 passes (70 minutes), 17 shorts and 3 spacing violations, 14 of them on
M6, at x = 489 to 510 um and y = 205 to 235 um, where the NoC wires meet the slices' edges at
the S1 and S2 channel.

The clock tree is what misses. Registers arrive 889 to 1,072 ps after the clock pin at SS. A
scratch study of R13's placement (the tree alone, arrivals of all 17,208 registers) showed the
gated branches balanced (mean 909 ps, standard deviation 29 ps) and the free registers in the
east half late by about 130 ps (mean 865 ps west of x = 500 um, up to 1,030 ps east of
x = 900 um): a branch of the free tree there carries three long-wire buffers (about 150 ps at SS)
that the tree builder's own repair of long clock wires adds after it has balanced. Without that
repair, the spread grew to 1,013 to 1,600 ps; with ``-balance_levels`` nothing changed; with
buffers every 60 um it grew to 867 to 1,168 ps. Setup misses most on clock-gate enables: the NoC
slot gates' clock pins stand 525 ps after the clock pin and their enables' registers 1,064 ps,
so the gates' enables miss by 333 ps, then the lane fill gates' by 126 ps. Hold misses of up to
87 ps at global route remain after 19,901 hold buffers (at 485 endpoints once routed), the worst
on the egress status registers' scan inputs from the ``scan_in`` ports.

A scratch run from the pin stage with the NoC pins every sixth M7 track (twice R15's spacing)
overflowed 5,962 gcells at global route against R15's 3,657, so the pins stay as they are.

ECO and finish
--------------

The ECO stage swapped 782 cells' threshold voltage, which took the setup TNS at SS from -28.4 to
-5.4 ns but not the worst path (-273.2 ps, a NoC slot gate's enable), and left the hold misses
at 485 endpoints to the tree, as its rule for more than 200 says. Its first run on this route,
with the swaps made beside the incremental global route, counted 487 such endpoints and is the
one that the comment in ``flow/scripts/eco.tcl`` names; that run also dropped the wires of the
swapped cells' nets, as in R14, and its finish was replaced. At SS the top misses setup by
273.2 ps and hold by 93.3 ps after extraction, and at FF hold by 73.5 ps and setup by 65.2 ps.

Sign-off
--------

A first whole ``signoff run signoff/dhe.toml -j 4`` on this GDS was stopped by the session's end
after about 30 minutes. Its lvs found the four mirrored slices one slice height below their
places in the GDS, and its equiv found 20 slice scan inputs changed since synthesis. Both were
traced and mended on commit ``1ccacb1``, and the finish (fill, extraction and GDS) was run again
on it, with the slice's finish and views, which gave the same setup and hold figures:

- The GDS stream passed the slice's LEF as a relative path, which the LEF/DEF reader counts
  from the DEF's folder. It did not find the file, made a dummy ``dhe_slice`` macro without a
  size (with only a warning) and placed the mirrored copies from its origin.
  ``flow/scripts/stream.py`` now makes every LEF path absolute and fails on a missing LEF or on a
  placed cell that no LEF defines; with the slice's LEF left out it stopped with
  ``stream: ERROR cells placed in dhe without a LEF macro: dhe_slice``.
- The stitch stage joins the slices' ``scan_in`` pins to chains after synthesis. They are held
  at 0 in the functional comparison (``[[inserted]]`` in ``signoff/dhe.toml``); a ``--only equiv``
  run passed 6 of 6 items.

The second whole run, ``signoff run signoff/dhe.toml -j 14``, ran on that GDS with the
crossing list of commit ``af97cdb`` (an earlier whole run on commit ``1ccacb1`` had
failed ``crossings`` for want of one, 4,129 crossings unlisted, and was then killed when the
machine's memory ran out during a scratch ECO study). Its verdicts::

    SIGNOFF FAIL dhe (not signed off): 18 passed; failed: rtl, macros, routing, ir, drc, clocks,
    electrical, levels, record; open: size, lvs, slack; not applicable: frozen, antenna,
    rebuilt, faults
    PASS  lock, structure, design, bench, equiv (6 of 6), placement, coverage, gatesim, mutants,
          grid, crossings (7 of 7), parasitics, corners, power, exceptions, constrained, sdc, goals
    OPEN  size         1 of 2 items passed (81322 cells, at most 54000)
    OPEN  lvs          6 of 7 items passed
            fail shorts: 60 shorts: VDD to VSS to clknet_2_1_0_g_lane[2].u_edge_fill/g_gated.data_clk
                 to clknet_leaf_17_u_noc_port/u_pin_slice/out_clock, net10914 to net10917 to
                 noc_tdata[306] to noc_tdata[382], ..., _0_ to g_lane[1].edge_bus_beat[130] to ...,
                 _1_ to g_lane[6].edge_fill_row[33] and 55 more
    OPEN  slack        20 of 30 items passed
            fail setup/func/SS: -0.27323 ns, u_noc_port/odd_consumed[1]$_DFFE_PP_/QN to
                 u_noc_port/u_even_slot_gate/icg/ENA; 60 of 47108 endpoints miss, by 2.785 ns in all
            fail output_setup/func/SS: -0.027058 ns, u_noc_port/u_pin_slice/in_ready$_SDFF_PN0_/QN to scan_out[4]
            fail setup/func/TT: -0.064059 ns, noc_tdata[174] to u_noc_port/u_pin_slice/out_data[174]$_DFF_P_/D
            fail hold/func/SS: -0.10179 ns, scan_in[1] to u_back_end/u_egress/status_step[0][2]$_DFFE_PP_/SI;
                 109 of 47091 endpoints miss
            fail hold/func/FF: -0.074061 ns, the same path; 430 of 47091 endpoints miss, by 2.128 ns in all
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 242 pins over; worst u_lane_split/_1285_/C 1.898 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 125.34 ps (at most 60), u_noc_port/g_entry[1].odd_word[362]$_DFF_P_/CLK;
                 41 of 22371 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.1799 % (at most 1.5), 15.3 mV at wire10852 (492.21, 362.61)
            fail drop/VSS: 2.3273 % (at most 1.5), 16.3 mV at wire10852 (492.21, 362.34)
            note: static, with ideal supplies: VDD at the 1944 points of power.sources; VSS at the 1800 points of
                  power.sources
    FAIL  drc          3 of 13 items passed
            fail rule/M4.AUX.3: 747 of 'M4 may not bend' at (505.42, 212.28) in dhe, ...
            fail rule/M4.S.1: 894 of 'Min. vertical spacing between M4 : 24nm' at (507.67, 212.29) in dhe, ...
            (8 more rules with 2 to 23 markers each, on M3, M4, M5, V2, V3 and V4)
            note: the deck ran on 740 of the die's 3700 windows; --seed draws others
    FAIL  routing      4 of 13 items passed (the router's 20 violations at x 489 to 510 um, y 205 to 235 um)
    FAIL  macros       6 of 7 items passed
            fail lef/dhe_slice: 11 differences from the LEF that the layout was made with: the
                 obstructions on LVTN, the obstructions on LVTP, ... and 6 more
    FAIL  rtl          5 of 6 items passed
            fail registers: 4662 of 22269 registers' next states differ from the RTL:
                 u_feature_broadcast.product_e[1][0], ... and 4657 more
    FAIL  levels       0 of 1 items passed
            fail dhe_slice: no run of its own has judged this GDS
    ERROR record       0 of 1 items passed (runs/signoff.csv has no row for dhe: run once with --record)

It took 138 minutes on 14 cores. The figures line gives 56.5 mW of power at the workload.

Every miss is listed in ``signoff/pending``, with these new rows: ``dhe:electrical``,
``dhe:macros``, ``dhe:drc`` ``dhe:rtl``, ``dhe:clocks``, ``dhe:ir``, ``dhe:routing`` and ``dhe:levels``; ``dhe:equiv``
is gone, and ``dhe:lvs`` now names the
shorts. The 60 shorts that lvs traces sit where the router left its 20 violations (NoC data wires
shorted to the slices' VDD and VSS straps on M6 at the S1 and S2 channel), with the long constant
nets ``_0_`` and ``_1_`` among the nets that they join. The drc markers lie along the north slices'
south edge (y = 212.2 to 214.6 um), most of them at x = 503 to 518 um, the same channel; the deck
ran on 740 of the die's 3,700 windows. ``macros`` compares the slice's routed abstract with the
one that the top's layout was made with: the top is placed and routed on the placed slice's early
abstract, whose obstructions on the threshold-voltage layers and 6 more items differ. ``rtl``
finds 4,662 of 22,269 registers' next states different from the RTL, with 140 RTL registers and
118 netlist registers unpaired, while ``equiv`` (final against synthesized netlist) passes: the
difference lies between the RTL and the top's synthesis, and was not traced.

``ir`` is review finding 14's run: with each bump modelled as source points on the M9 straps under
its pad (the committed bump map, 1,944 points on VDD and 1,800 on VSS), the top drops 2.18% on
VDD and 2.33% on VSS, over its 1.5% share, the worst at the die's north edge near x = 492 um.
``checks/ir_sum.sh`` on both levels' reports::

    ir_sum: VDD 0.635% + 2.180% = 2.815% (at most 2.5%)
    ir_sum: VSS 0.544% + 2.327% = 2.872% (at most 2.5%)
    FAIL ir_sum: VDD and VSS over 2.5% summed over the slice and the top

``levels`` fails because the slice's own whole run (R14, SIGNOFF FAIL) does not pass, and that
run judged the slice's GDS before it was streamed again on commit ``1ccacb1``. The slice's third whole
run, on that GDS and after this one (R14's record), ends SIGNOFF FAIL with 21 checks passed, so
``levels`` stays failed.

Flat timing
-----------

``checks/flat_timing.sh`` on commit ``92271ac`` (both final netlists, the top's SPEF and the
slice's SPEF on each of the eight copies, each mode and corner in its own ``sta`` session, 52
minutes in all)::

    func SS: 8 slice instances, 5588211 instances in all
    func SS: 644 drivers without parasitics drive nothing and are left out
    func SS: setup WNS -273.2 ps, TNS -19070.4 ps
    func SS: hold WNS -86.0 ps, TNS -2462.5 ps
    func SS: worst hold path into the slices -33.7 ps, to u_slice4/fill_kind_kv[0]$_DFF_P_/D
    func SS: worst hold path out of the slices -20.0 ps, to g_lane[0].u_edge_result/out_data[47]$_DFF_P_/D
    func FF: setup WNS -23.9 ps, TNS -45.6 ps
    func FF: hold WNS -66.5 ps, TNS -2674.6 ps
    func FF: worst setup path into the slices 407.7 ps, to u_slice7/u_attention/u_output_scaler/upper_carry[0][25]$_DFFE_PP_/SI
    func FF: worst hold path into the slices -37.0 ps, to u_slice4/fill_kind_kv[0]$_DFF_P_/D
    func FF: worst hold path out of the slices -17.1 ps, to g_lane[0].u_edge_result/out_data[47]$_DFF_P_/D
    shift SS: setup WNS 454.5 ps, TNS 0.0 ps
    shift SS: hold WNS -89.4 ps, TNS -330.0 ps
    shift FF: setup WNS 548.2 ps, TNS 0.0 ps
    shift FF: hold WNS -55.7 ps, TNS -569.2 ps
    shift FF: worst hold path into the slices -18.8 ps, to u_slice4/command_config$_SDFF_PN0_/D
    FAIL flat_timing: 4 of 4 sessions failed (func SS func FF shift SS shift FF)

The flat setup miss is the top's own (the NoC slot gate, -273.2 ps as at the finish). Hold
across the slices' edges misses at FF by 37.0 ps into ``u_slice4`` and by 17.1 ps out of the
slices: the top's tree, balanced against the slices' early models, does not hold the boundary
(review finding 12). The first run of the check on this route stopped at its parasitics count:
644 drivers had no parasitics, all of them cell outputs that drive no load (inverters on
register outputs that nothing reads, such as ``u_ingress/_2043_`` on ``parent_info[30]``),
whose nets have no wire to extract. The check now leaves such drivers out and counts them, as
it did for unloaded input ports, and reports the worst path into and out of the slices.

Tie cells
---------

Sign-off's ``electrical`` check finds pins up to 1.9 ns of slew on the constant nets. The top
has one ``TIELOx1`` (``_3_``, at 787.8, 153.1 um) driving net ``_1_`` through 1,937 um of wire to
twelve ``slice_id`` pins of seven slices and eight lane split inputs: no stage of the flow gives each
load a tie cell of its own (``repair_tie_fanout``).

Clock gate split study
----------------------

The NoC slot gates' enables miss because each gate clocks 514 registers along 757 um of the
spine, so that the tree builder clocks it about 480 ps ahead of the registers that launch its
enable. ``runs/studies/split_clock_gates.tcl`` (commit ``92271ac``) ran this route's tree stage
from its placement, up to its timing repair, with every clock gate whose registers span more
than 80 um split into copies at their registers' centres (43 gates into 276)::

    tree built           slow clk     registers 17200  arrival mean  930.2 ps  from  857.7 to  989.5 ps
    tree built           slow setup WNS   -583.2 ps  TNS    -92882.9 ps  hold WNS  -159.6 ps
    u_noc_port/u_even_slot_gate/icg_part16/ENA (ICGx1_ASAP7_75t_L) 1618.14 2201.30 -583.16 (VIOLATED)

against R15's ``tree built`` line of -455.8 ps. The copies' clock pins now stand 805 to 900 ps
after the clock pin, but the enable reaches the farthest copy through four long-wire buffers of
about 120 ps each, and the lane fill gates' enables missed by up to 344 ps the same way (R15:
126 ps, at global route). The
enable is computed at one place, from the lane credits and the FIFO pointers, and must reach
registers across the die in the same cycle, whether through the gate's clock tree or through
its own wire. Splitting is therefore not taken into the flow; the enable needs a register
stage between its decision and the slots (an RTL change with this record as its reason).

What follows
------------

Closing the top's setup needs the slot and lane fill gates' enables a cycle earlier in the RTL.
Next to it: tie cells for each load, a tree that balances the free registers after its
long-wire repair and holds the slices' edges at FF, the router's 20 NoC data shorts at the S1
and S2 channel (which lvs finds as 60 shorts), and the top's cell count (dhe:size).
