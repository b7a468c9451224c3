R16: the slice with a spare group, a held write path and a thinner strip, routed to GDS
========================================================================================

The slice RTL of R5 was taken from global placement to GDS with 8 threads, on the same
synthesis, floorplan, macro, pin and power stages as R14: global placement through detailed
route on commit ``b4ee87e``'s slice scripts, then the ECO on commit ``12b3ecf``'s ECO stage, and
the finish, views and the routed picture on commit ``a1c7ab2``'s finish stage. Five changes
were made against R14, each from one of its reports.

What changed against R14
------------------------

====================================  =============================================================
Change                                Reason
====================================  =============================================================
A spare group of 16 scan flops and    the slice had no spare cells for ECO 1
28 gates beside the score unit
Registers on trunk nets moved to the  R14's tree left five registers on nets that drive its
nearest leaf below, after the tree    buffers, two of them over the clock-slew limit at TT (159.8
                                      ps on ``u_kv_bank/write_ce[2]``)
repair_design 20% inside the slew     R14's routed q store nets came out over the global route's
and capacitance limits, and setup     estimates, with 269 pins over 0.32 ns at SS, and its setup
repaired to 20 ps at global route     fell 67 ps from global route to extraction
Weight and feature channels opened    the placer raised its target density from 0.58 to 0.66, the
to 70% and the strip below the        least that the free area allowed (GPL-1004), which filled
feature channel's mouth held to 75%   three strips over 60%. R14's router violations sat below the
for the placer                        feature channel's mouth
The K and V write path and the q      the write-data and query registers sat up the K channel, 110
store's read select held in place     um from the q store's read logic, and read_busy's selects
while the rest is placed              went 65 um north into the feature channel and back
====================================  =============================================================

The spare group (``flow/scripts/spares.tcl``) holds 16 SDFHx1 flops, 4 each of NAND2, NOR2 and
INV, 2 each of AOI21, OAI21, AOI22, AO22, XOR2 and XNOR2, and 4 buffers. ASAP7 has no two-input
multiplexer, so AO22 and AOI22 stand in for it. Every input has a TIELO of its own. The group is
added after global placement at an offset from the median of the anchor's cells (here
``u_attention/u_score_pipeline/*``, 10 um west and 20 um north, which puts it in the K channel),
and the legalizer of detailed placement gives each cell its site. The gates and tie cells are
dont_touch and the flops are not. Each flop's clock pin goes on the clock port's net and its
enable on ``scan_en``, so the stitch, which chains every SDFH flop that it can trace to a clock
port, takes the spares among the ungated flops in its location order (positions 1450 to 1543 of
chain 1), and the tree puts all 16 on one leaf (``clknet_leaf_36_clk_regs``).

The write path is each bit's query register, write-data register and write-data multiplexer with
its fill-side gate (512 cells), held FIRM in bit order at half density across the K channel's
mouth (22.0 x 10.5 um). The read select is the 32 gates that take ``writeout_select`` and
``attention_q_select``, read_busy and the four inverters and buffers between them (37 cells),
held in the strip beside the feature channel's mouth at the q store's north edge. Both are
released after global placement.

Tool lines (``build/dhe_slice/reports/detail_place.rpt``, ``clock_tree.rpt``,
``global_route.rpt``, ``detail_route.rpt``, ``eco.rpt``, ``final.rpt`` and the stage logs)::

    [INFO GPL-0023] Placement target density:       0.6300
    Held 512 write path cells in 21.97 x 10.53 um
    Held 37 read select cells in 11.03 x 0.81 um
    Spare group score: 44 cells beside 7516 cells of u_attention/u_score_pipeline/*, from (145.06, 81.17) um
    before setup repair      default  setup WNS    -51.8 ps  TNS    -1342.6 ps
    after setup repair       default  setup WNS      1.1 ps  TNS        0.0 ps
    Moved 4 registers from trunk nets to leaves
    [INFO RSZ-0032] Inserted 4368 hold buffers.
    legalized                slow     setup WNS      2.1 ps  TNS        0.0 ps  hold WNS    27.0 ps
    legalized                fast     setup WNS    353.0 ps  TNS        0.0 ps  hold WNS     9.2 ps
    overflowing gcells  0 routed
    routed globally          slow     setup WNS    -81.4 ps  TNS     -999.3 ps  hold WNS     7.7 ps
    repaired                 slow     setup WNS     14.4 ps  TNS        0.0 ps  hold WNS    27.0 ps
    repaired                 fast     setup WNS    351.0 ps  TNS        0.0 ps  hold WNS     3.5 ps
    u_kv_bank/_1806_/A1                   320.00  275.26   44.74 (MET)
    SLVT 20865 of 81901 cells (25.5%), no swap needed
    [INFO DRT-0267] cpu time = 05:11:00, elapsed time = 01:40:54, memory = 12185.86 (MB)
    router violations   24
    routed                   slow     setup WNS    -14.9 ps  TNS      -64.8 ps  hold WNS    20.7 ps
    routed                   fast     setup WNS    351.9 ps  TNS        0.0 ps  hold WNS    -5.4 ps
    [INFO RSZ-0051] Resized 16 instances: 0 up, 0 up match, 0 down, 16 VT
    swapped                  slow     setup WNS      0.8 ps  TNS        0.0 ps  hold WNS    20.7 ps
    hold misses at 1 endpoints are left listed: the routed wires stand
    extracted                slow     setup WNS      0.8 ps  TNS        0.0 ps  hold WNS    20.7 ps
    extracted                fast     setup WNS    351.9 ps  TNS        0.0 ps  hold WNS    -5.4 ps
    standard cells 82053, SLVT 20881 (25.4%)

.. image:: ../doc/images/dhe_slice_routed_r16.png

Before and after
----------------

R14's figures at the earlier stages were measured again on its databases from the main build,
with the same checks and scripts as R16's.

=========================================  ==========================  ==========================
Figure                                     R14                         R16
=========================================  ==========================  ==========================
Strips at floorplan (WT, FB, K, V)         61.7%, 61.4%, 60.7%, 58.3%  58.9%, 56.3%, 57.8%, 55.9%
Channels at floorplan (WT, FB, K, V)       26.4%, 27.5%, 12.7%, 12.2%  36.0%, 36.8%, 17.6%, 11.5%
Setup before repair at placement           -182.8 ps                   -51.8 ps
Registers on trunk nets after the tree     5                           0 (4 moved)
Hold buffers at the tree                   6,354                       4,368
Overflow at global route                   0                           0
Setup at global route after repair         -7.4 ps                     +14.4 ps
Worst write-data path at global route      +7.5 ps                     +72.2 ps
Worst query path at global route           not measured                +85.3 ps
Pins over 256 / 280 / 300 ps at global     814 / 380 / 158             20 / 0 / 0
route, SS
10 um squares over 70% after global route  22                          14
Squares of R14's router spot (x 80 to      71% to 76%                  51% to 62%
100 um, y 40 to 60 um)
Router violations after 24 passes          27                          24
Setup after extraction, before swaps       -74.0 ps (119 endpoints)    -14.9 ps (12 endpoints)
Setup after extraction and swaps           -64.7 ps (91 swaps)         +0.8 ps (16 swaps)
Hold after extraction at FF                +2.2 ps                     -5.4 ps (1 endpoint)
Standard cells at the finish               82,583                      82,053
Sign-off: pins over the slew limit at SS   269, worst 0.483 ns         50, worst 0.352 ns
Sign-off: clock-pin slew at TT             159.8 ps on 2 pins          48.5 ps, no miss
Sign-off: lvs shorts, drc markers          4, 2                        2, 6
Sign-off: IR drop on VDD                   0.64%                       0.81%
Sign-off: checks passed                    21                          22
=========================================  ==========================  ==========================

The router's violations after each pass were 24,915, 10,067, 9,666, 3,001, 2,060, 1,752, 1,424,
1,204, 866, 762, 340, 264, 240, 179, 185, 139, 129, 129, 86, 57, 49, 39, 28, 24 and 24, in 101
minutes on a machine that other jobs shared.

Diagnosis
---------

The write-data and query paths start at read_busy, pass the q store's 16 read selects and their
buffer trees into 2,048 bank bits, and end through an OR4 of the read data at the registers.
Held at the K channel's mouth, the registers are about 35 um from the q store's read logic, and
the path gained 65 ps at global route. After extraction and the swaps the same paths are
again the worst, at +0.8 ps (query) and +4.3 ps (write data), where R14's stood at -46.3 and
-64.7 ps::

    Startpoint: u_attention/read_busy$_SDFFE_PN0P_
    Endpoint: u_attention/u_score_pipeline/query_row[84]$_DFF_P_
       10   37.04  210.59   78.81  720.74 ^ u_q_store/_3533_/Y (BUFx2_ASAP7_75t_SL)
       10   30.75  244.80  205.97  926.71 ^ u_q_store/_3649_/Y (BUFx2_ASAP7_75t_R)
        2   29.55  324.50  132.08 1105.79 ^ u_q_store/_4885_/Y (OR4x1_ASAP7_75t_SL)
                                  0.82   slack (MET)

The select buffers and the read-data OR4s drive 30 to 37 fF routed where the global route
estimated about 20, so a 20% slew margin does not cover the q store's nets, and the OR4 there
leaves its pin above 0.32 ns. The tree also clocks read_busy late against these registers: 385
against 330 ps at the query register after extraction, and 410 against 334 ps at the write-data
registers, behind the K and V banks' write-data clock gate, at global route.

Thinning the strip below the feature channel's mouth emptied R14's router spot, where no
violation is left, but the q store's densest part moved about 20 um east, and 22 of the 24
violations now sit at x = 109 to 121 um and y = 47 to 55 um among q store nets, again on M2 to
M5 beside the M5 straps' via stacks (11 metal spacing, 5 shorts, 4 end-of-line keep-outs, 3 cut
spacings and 1 end-of-line spacing). The other two are at (82.6, 52.1) and (201.2, 21.6) um.

ECO
---

After the swaps, hold missed by 5.4 ps at FF at ``u_array/u_block_scale/sequence_release``, from
``u_array/group_closed`` through three RVT hold buffers and an RVT inverter, with the capture
clock 72 ps after the launch. No slower flavour is left there, so the stage added two hold
buffers. Its incremental detailed route then stopped with ``[ERROR DRT-1231] Pin
u_q_store/g_node\[2\].g_bank\[4\].inverted\[23\]$_DFF_P_/SE does not have access point``, a net
that no change touched. Run again in the same session after that net's wires were taken off,
the route stopped on 13,828 connectivity breaks (``bus_data[101]`` among them, as in R14), and
run once more it was killed for memory at 20 GB. The stage now applies the slice's swaps alone
and leaves its hold misses listed.

Sign-off
--------

A first whole ``signoff run signoff/dhe_slice.toml -j 8`` on the GDS of commit ``12b3ecf``'s
finish failed ``grid`` and could not run ``ir``::

    FAIL  grid         6 of 7 items passed
            fail pins: 144 supply pins are on no net of their kind (global_connect ties cells
                 that were added late): spare_score_tie_flop_0/VDD, ...
    ERROR ir           0 of 1 items passed
            error run: the current of spare_score_tie_flop_0, spare_score_tie_flop_1,
                 spare_score_tie_flop_2 and 69 more cannot be counted, since their supply pins
                 are on no supply net

The finish's global_connect skips dont_touch cells, so the 28 spare gates and 44 tie cells had
no supply net, while the spare flops, which are not dont_touch, had theirs. The spare group now
joins its cells' supply pins as it adds them, and the finish joins the open supply pins of any
dont_touch cell (144 on this database), which changes nothing in the layout. The second whole
run, on the finish of commit ``a1c7ab2``, ended in 33 minutes::

    SIGNOFF FAIL dhe_slice (not signed off): 22 passed; failed: clocks, record; open: routing,
    drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row dhe_slice:clocks: remove the row
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.005414 ns (at least 0), u_array/group_closed$_DFFE_PN_/QN to
                 u_array/u_block_scale/sequence_release$_DFF_P_/D; 1 of 25897 endpoints miss
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 50 pins over; worst u_q_store/_4852_/A2 0.3518 ns (at most 0.32)
    OPEN  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to clknet_2_0__leaf_u_q_store/g_node[0].g_bank[15].bank_clk
                 to u_q_store/_0827_ to u_q_store/bank[1667], u_q_store/_0608_ to u_q_store/_0726_
    OPEN  drc          3 of 6 items passed
            fail rule/M4.AUX.3, rule/M4.S.1, rule/V5.S.1-2-3: 2 markers each, at x = 110 to
                 121 um and y = 47 to 50 um
    OPEN  routing      4 of 15 items passed (the router's 24 violations, 4 shorts among them)
    PASS  lock, size, structure, placement, design, grid, crossings, equiv, bench, coverage,
          macros, parasitics, corners, exceptions, constrained, sdc, gatesim, rtl, mutants,
          power, ir, goals

Setup at SS passes (+0.8 ps), and so does the clock check, whose worst clock-pin slew is now
48.5 ps against 60 ps (R14: 159.8 ps on 2 pins). Its failure is only the pending row, which has
nothing left under it. The slew misses fell from 269 pins, worst 0.483 ns, to 50 pins, worst
0.352 ns, all on q store nets. IR drop is 0.81% (R14: 0.64%). ``record`` asks for a run with
``--record``, which is kept for a level that is signed off.

``checks/scan_shift.py`` on the final slice netlist (``build/dhe_slice/final/final.odb``)::

    scan_shift: dhe_slice: 4 chains, 12348 stages, 173 s
    scan_shift: bad input slice_chain_faults caught: 11 failures, as expected
    scan_shift: PASS

The 12,348 stages are R14's 12,332 and the 16 spare flops.

What failed or went unchecked
-----------------------------

- Hold misses at FF by 5.4 ps at one endpoint, which the ECO cannot repair while the slice's
  incremental detailed route does not end.
- The router's 24 violations, now in the q store's east part, with the 4 shorts, 2 lvs shorts
  and 6 drc markers that follow from them. Thinning the whole q store's area is what the
  figures above call for.
- 50 pins over the slew limit at SS on the q store's select and read-data nets, whose routed
  loads exceed the global route's estimates by more than the 20% margin.
- The ``dhe_slice:clocks`` and ``region_density`` rows of ``signoff/pending`` had nothing failing
  under them after this run and were removed, and the other slice rows now give R16's figures.
- The ``Makefile`` gave the slice's global placement no input beyond its stage script, so a change
  to ``flow/scripts/spares.tcl`` alone did not rerun that stage (it is listed now). The supply
  pins that the spare group now joins were therefore run only in a scratch session on R16's
  global route (0 of 88 cells' supply pins open); R16's own databases were joined by the finish.
- The top was not rebuilt. Its placement shares ``flow/scripts/detail_place.tcl``, which keeps
  the limits for it, and its finish shares the new supply join. The slice's pins did not move,
  but its views changed with this route.
