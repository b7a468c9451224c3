R26: the top with its hold repaired on the global routes
========================================================

R26 takes R23's top from its global placement to GDS again, with three changes from R23's open
items and one from a trial on R23's routed database. The slice is R22's, and synthesis, scan,
floorplan, power and global placement are R23's (their stamps match, so they did not run again).
Every stage ran with 8 threads, the stitch and detailed placement from commit ``c94d15d``, the
clock tree from ``c94d15d`` as well, the global route from ``cbea297``, and the detailed route,
eco, finish and views stages from ``cbea297``.

What changed against R23
------------------------

=======================================  =========================================================
Change                                   Reason
=======================================  =========================================================
The reduction's control nets lose the    R23's ``pass[1]`` reached the pop decision beside it
placement buffers of timing-driven       only at the end of a buffer chain that ran from x 453 um
global placement, and each net with      to 734 um and back (four buffers, 0.45 ns from the QN),
loads both within 60 um and beyond 100   since the same net fed the output pipeline by the
um of its driver puts the far loads      requantizer; the pop lane missed setup by 51.8 ps after
behind a buffer of their own, at the     extraction
stitch (``c94d15d``)
Each copy of a split NoC clock gate      R23's skid gate copies shared one ``AND2x6`` along the
gets a copy of the gate that drives      pin slice, whose enable reached the farthest copy at a
its enable, beside it (``fefc08b``)      0.293 ns slew and missed setup by 91.9 ps
Hold is repaired on the global routes,   R23's eco stage mended its hold misses, but the
in a session of its own after the        incremental detailed route after the buffers did not
chain trim, to 2 ps with 10 ps more on   converge (below)
``noc_clk`` (``cbea297``)
The eco stage leaves the routed          as above
layout's hold misses listed at any
count and swaps threshold voltages
alone (``f141764``)
The finish stage gives the slices the    an ECO 1 top carries the ECO 1 slice's abstract (R27)
abstract of the slice build
(``1b40acb``)
=======================================  =========================================================

The incremental detailed route
------------------------------

R23's eco stage had repaired hold at its 510 endpoints and then stood at 1.6 million violations
30% into the first pass of the incremental detailed route, on M2 to M8. The same stage was run
again on a copy of R23's routed database with 3 threads (commit ``fefc08b``), with the detailed
router on M2 to M7 as its detailed route stage has it. Its slew repair stopped at once on
RSZ-0074, as in R23, and its hold repair inserted 44 buffers and left one endpoint within
margin::

    [INFO RSZ-0046] Found 510 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 44 hold buffers.

The incremental detailed route then read 288,104 violations 10% into its first pass, where R23's
own detailed route, from no wires, had 1,379, and the trial was stopped. The layer range was not
the cause, so R26 repairs hold before the detailed route and leaves the routed layout's misses
listed.

Placement
---------

The first form of the stitch change isolated far loads without first taking off the placement
buffers. One such buffer on ``pass[2]``'s net drove near and far loads alike, so the new buffer
went in series with it, and detailed placement's repair stood at -312.8 ps on the lane buffers'
values for 600 iterations (R23 reached -257.3 ps at its 30th). It was stopped. The committed form
took 123 placement buffers off the control's nets and put 31 far loads of 18 nets behind buffers
of their own::

    Took 123 placement buffers off the reduction's control nets and put 31 far loads of 18 nets behind buffers of their own

=====================================  ====================  ====================
Figure (ideal clocks, estimates)       R23                   R26
=====================================  ====================  ====================
setup before detailed placement's      -522.2 ps             -278.7 ps
repair
after its first repair                 -66.4 ps              -57.3 ps
after the top's repair, legalized      -44.1 ps              -34.5 ps
=====================================  ====================  ====================

The worst paths after detailed placement are the output pipeline's ``tree_valid`` (-57.3 ps before
the top's repair) and the egress stall.

Clock tree and global route
---------------------------

The clock stage split the same six gates and gave the skid and output gates' three new copies each
an enable gate of its own::

    Hung 10 NoC clock gates, 2 of them split, with 6 enable gate copies

From ``build/dhe/reports/clock_tree.rpt`` and ``global_route.rpt``::

    legalized            slow setup WNS    -67.2 ps  TNS     -1197.2 ps  hold WNS     0.7 ps  TNS       0.0 ps
    legalized            fast setup WNS     60.9 ps  TNS         0.0 ps  hold WNS    -6.8 ps  TNS     -12.8 ps
    hold buffers        7844
    overflowing gcells  15
    noc_clk chain buffers removed 9
    overflowing gcells  14 after the trim
    chains trimmed       slow setup WNS    -62.9 ps  TNS     -5306.1 ps  hold WNS   -20.1 ps  TNS   -1279.4 ps
    chains trimmed       fast setup WNS     83.3 ps  TNS         0.0 ps  hold WNS   -42.7 ps  TNS   -1186.4 ps
    before hold repair   slow setup WNS    -62.9 ps  TNS     -5306.1 ps  hold WNS   -24.7 ps  TNS   -1822.9 ps
    before hold repair   fast setup WNS     79.9 ps  TNS         0.0 ps  hold WNS   -45.5 ps  TNS   -1203.8 ps
    hold buffers        938
    overflowing gcells  0 after hold repair
    hold repaired        slow setup WNS    -57.7 ps  TNS     -7097.2 ps  hold WNS    -4.0 ps  TNS      -4.0 ps
    hold repaired        fast setup WNS     94.7 ps  TNS         0.0 ps  hold WNS   -31.4 ps  TNS    -875.9 ps

At the clock tree, the skid gate's own ICG is the NoC clock's worst enable (-67.2 ps), and its
copies read -38.0 and -36.7 ps (R23's copies: -91.9 ps after extraction). ``clk``'s worst is
the ingress's configuration gate copy ``icg_leaf_7`` (-67.1 ps).

The hold repair runs in a session of its own, since the trim's changes by odb leave the global
route stage's parasitics stale (EST-0104 in R21). Its margin was chosen from the endpoints that
each margin takes on these global routes, counted with the uncertainty of one clock raised::

    base: 312
    noc_clk +5 ps: 399      clk +5 ps: 453
    noc_clk +10 ps: 533     clk +10 ps: 1073
    noc_clk +15 ps: 1382    clk +15 ps: 4884
    noc_clk +20 ps: 5304    clk +20 ps: 16700
    noc_clk +25 ps: 6397    clk +25 ps: 21594

A first form with 25 ps on every endpoint found 27,680 endpoints and inserted nothing. A second,
5 ps with 10 ps more on ``noc_clk``, found 1,524 and ran 35 minutes, and the incremental global
route after it stopped on GRT-0232 without ``-allow_congestion``. The committed form, 2 ps with 10
ps more on ``noc_clk``, found 781 endpoints and inserted 938 buffers; the incremental route left
no overflowing gcell. One endpoint stays: ``u_noc_port/write_word[128]``'s scan input at FF
(-31.4 ps), which every form left, as R23's eco stage had.

Detailed route
--------------

The detailed route ran with 8 threads in 98 minutes (peak 13.7 GB) beside the ECO revisions'
stages and sign-off runs of R27. The violations after each of its 25 passes were 32,448, 8,219,
6,841, 1,600, 911, 714, 445, 373, 320, 279, 173, 40, 34, 33, 33, 33, 9, 9, 9, 8, 8 and 2 in each
of the last four (``build/dhe/reports/detail_route_drc.rpt``)::

    router violations   2

Both are NoC data wires on M6 at the channel keep-outs between slices 1 and 2:
``noc_tdata[213]`` at x 500.2 to 500.6 um, y 340.1 um, and ``noc_tdata[298]`` at x 490.6 to
491.1 um, y 285.4 um. The two wires that R23 dropped to M6 over slice 1 at the north edge route
clean here.

The routed top:

.. image:: ../doc/images/dhe_routed_r26.png

Timing ECO and finish
---------------------

The eco stage swapped threshold voltages on 329 cells and, as committed, left the hold misses
listed. From ``build/dhe/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS   -109.9 ps  TNS    -7776.9 ps  hold WNS   -57.4 ps  TNS  -5167.2 ps
    routed                   fast     setup WNS     57.0 ps  TNS        0.0 ps  hold WNS   -48.1 ps  TNS  -2320.5 ps
    swapped                  slow     setup WNS    -59.8 ps  TNS     -675.1 ps  hold WNS   -57.4 ps  TNS  -5167.2 ps
    swapped cells       329, 0 new, moved or resized
    hold misses at 473 endpoints are left listed: the routed wires stand
    extracted                slow     setup WNS    -59.8 ps  TNS     -675.1 ps  hold WNS   -57.4 ps  TNS  -5167.2 ps
    extracted                fast     setup WNS     60.4 ps  TNS        0.0 ps  hold WNS   -48.1 ps  TNS  -2320.5 ps
    standard cells 106310, SLVT 19735 (18.6%)

=======================================  ======================  ======================
Figure (routed and extracted, SS)        R23                     R26
=======================================  ======================  ======================
worst ``clk`` setup                      -51.8 ps                -49.1 ps
worst ``noc_clk`` setup                  -91.9 ps                -59.8 ps
hold at SS / FF                          -48.6 / -34.6 ps        -57.4 / -48.1 ps
hold endpoints                           424                     473
hold buffers (tree, global route)        7,819, none             7,844, 938
router violations                        27                      2
standard cells                           105,461                 106,310
SLVT share                               18.9%                   18.6%
=======================================  ======================  ======================

``clk``'s worst paths are now the step control's state (-49.1 ps at ``state[1]``, from
``egr_ready``) and the reduction's ``pop_lane[7]`` (-30.4 ps, R23 -51.8 ps). ``noc_clk``'s are
the register slice's skid gate itself (-59.8 ps at ``u_skid_gate/icg``), whose copy 0 kept the
shared enable gate, the output gate's copy ``icg_leaf_8`` (-43.6 ps), a write word (-42.0 ps)
and the skid gate's copies with enable gates of their own (-34.1 and -33.5 ps, R23 -91.9 and
-54.6 ps).

The hold repair on the global routes did not carry to extraction. The NoC inputs into the skid
registers miss by up to 57.4 ps at SS after extraction (``skid_data[86]``), and the slices'
outputs into the near fill lanes by up to 30.0 ps. ``skid_data[86]``'s path was timed again at
SS on the stage's database, routed globally in a session of its own (``/tmp`` scripts, not
committed), and on the final database with its SPEF::

    Figure (ps)                        global routes   extracted
    port budget's clock reference      539.1           521.2
    noc_tdata[86] (in)                 62.2            44.8
    wire9931 (BUFx12f)                 49.1            43.4
    input758 (BUFx2)                   23.9            23.3
    data arrival                       674.6           633.0
    skid register's clock              680.1           678.6
    slack                              -17.6           -57.4

The data arrives 41.6 ps earlier after extraction: 17.9 ps from the port budget's reference, the
mean clock arrival of the NoC port registers, which moved with the routed clock tree, and 23.1
ps from the long input wire over the north slices, which the global routes gave too much delay.
The skid register is clocked 157 ps after that reference at SS, so an input path of three cells
is short of its hold time whenever the reference or the wire moves. The path got no hold buffer.
After the repair, whose session reads the SDC again to take the 10 ps off, the stage's report
put every NoC input at +3.8 ps or more with the 10 ps added, while the session above, which
reads the SDC once before it estimates the parasitics, as the repair session does before its
repair, reads -17.6 ps. The SDC measures the port budgets when it is read, so the budgets that
the repair worked against were measured without the global routes' parasitics. This was not
traced further in R26.

Sign-off
--------

The checks of ``signoff/dhe.toml`` were run on the finished top in groups, each with its own
folder, beside R27's runs: ``--only structure,slack,electrical,parasitics,corners``
(``build/signoff/r26_a``), ``--only equiv,rtl,gatesim,crossings`` (``r26_c``), ``--only
lvs,routing,antenna`` (``r26_e``), ``--only grid,placement,macros,power,ir`` (``r26_d``),
``--only clocks`` (``r26_b``) and ``--only sdc,constrained,exceptions`` (``r26_s``). ``drc`` was
not run. Shortened from their reports::

    PASS  structure, equiv, rtl, gatesim, crossings, parasitics, corners, grid, placement,
          macros, power (685.3 mW)
    OPEN  slack        setup/func/SS: -0.05982 ns, u_noc_port/u_noc_reset_sync/q$_DFF_P_/QN to
                       u_noc_port/u_pin_slice/u_skid_gate/icg/ENA; 51 of 48395 endpoints miss,
                       by 0.7547 ns in all
                       hold/func/SS: -0.045212 ns, noc_tdata[86] to
                       u_noc_port/u_pin_slice/skid_data[86]$_DFF_P_/D; 139 endpoints miss
                       hold/func/FF: -0.03919 ns, scan_in[4] to
                       u_noc_port/write_word[128]$_DFF_P_/SI; 208 endpoints miss
    OPEN  electrical   slew/func/SS: 140 pins over; worst u_noc_port/place15437/A 0.4847 ns
                       (at most 0.32)
    OPEN  ir           drop/VDD: 4.3971 % (at most 1.5), 30.8 mV at u_slice5 (370.728, 95.528)
                       drop/VSS: 4.6516 % (at most 1.5), 32.6 mV at u_slice7 (870.264, 95.912)
    OPEN  clocks       port_skew/func/SS/noc_clk: 0.095371 ns (at most 0.0357),
                       u_noc_port/u_pin_slice/out_data[1]$_DFF_P_/CLK at 0.6705, mean 0.5752;
                       538 of 1031 port registers over
                       slew/func/TT: 150.88 ps (at most 60), u_noc_port/write_word[266]$_DFF_P_/CLK;
                       73 of 22998 pins over
    PASS  sdc, constrained, exceptions (64 minutes)

``lvs`` and ``routing`` (``r26_e``) had not ended when the run record was written, so R26 has no
result from them; the router's report gives the 2 violations above.

=======================================  ======================  ======================
Figure (sign-off)                        R23                     R26
=======================================  ======================  ======================
setup at SS                              -91.9 ps, 84 endpoints  -59.8 ps, 51 endpoints
hold at SS                               -29.5 ps, 124           -45.2 ps, 139
hold at FF                               -23.6 ps, 158           -39.2 ps, 208
slew pins at SS                          152                     140
noc_clk port skew at SS                  58.7 ps                 95.4 ps
clock-pin slew at TT                     143.8 ps, 88 pins       150.9 ps, 73 pins
static IR, VDD and VSS                   4.345%, 4.597%          4.397%, 4.652%
=======================================  ======================  ======================

``ir`` now gives each slice R22's 79.02 mW (R23: 78.09 mW, R14's figure), on R23's grid and bump
map, and ``checks/ir_sum.sh`` with R22's whole slice run reads 5.186% on VDD and 5.384% on VSS
against 2.5%.

Flat timing and scan
--------------------

``checks/flat_timing.sh`` on the final netlists of R26 and R22 with both SPEF files, one session
a mode and corner (``build/flat_timing/``)::

    FAIL flat_timing: func SS: setup WNS -59.8 ps, hold WNS -45.2 ps
    flat_timing: func SS: worst hold path into the slices 51.9 ps, to u_slice5/fill_kind_kv[1]$_DFF_P_/D
    flat_timing: func SS: worst hold path out of the slices -35.3 ps, to g_lane[6].u_edge_result/out_data[18]$_DFF_P_/D
    FAIL flat_timing: func FF: hold WNS -39.2 ps
    flat_timing: func FF: worst hold path into the slices 7.9 ps, to u_slice4/fill_data_q[119]$_DFF_P_/D
    flat_timing: func FF: worst hold path out of the slices -18.1 ps, to g_lane[6].u_edge_result/out_data[18]$_DFF_P_/D
    FAIL flat_timing: shift SS: hold WNS -25.2 ps
    flat_timing: shift SS: worst hold path out of the slices 0.1 ps, to g_lane[6].u_edge_result/out_valid$_SDFF_PN0_/D

    FAIL flat_timing: shift FF: hold WNS -23.8 ps
    flat_timing: shift FF: worst hold path into the slices 16.5 ps, to u_slice7/fill_valid_q$_DFF_P_/D
    flat_timing: shift FF: worst hold path out of the slices -1.3 ps, to g_lane[6].u_edge_result/out_valid$_SDFF_PN0_/D
    FAIL flat_timing: 4 of 4 sessions failed (func SS func FF shift SS shift FF)

Hold into the slices is met in every session (+7.9 ps at FF). The paths out of the
slices into the lane registers miss by up to 35.3 ps at SS (R23: 15.6 ps), and shift at SS now
misses at one endpoint (TNS equal to WNS), where R23's passed.

``checks/scan_shift.py`` on the final database passes, and its bad input is caught::

    scan_shift: dhe: 5 chains, 121782 stages, 192 s
    scan_shift: PASS on build/dhe/final/final.odb
    scan_shift: bad input top_chain_faults caught: 5 failures, as expected

What follows
------------

- Hold on the NoC inputs: repair against the port budgets of the parasitics that it works on
  (read the SDC after the global routes are estimated), with the margin that the drift of the
  long input wires over the north slices needs (23 ps on ``noc_tdata[86]``), or move the skid
  registers' clock toward the port budget's reference, which they follow by 157 ps at SS.
- The skid gate's first copy: give it an enable gate of its own as the other copies have, since
  it now reads worst (-59.8 ps).
- ``clk``'s step control state from ``egr_ready`` (-49.1 ps) and the output pipeline's
  ``tree_valid``, which detailed placement left worst.
- The NoC data wires at the S1 and S2 channel keep-outs (2 router violations), slew on the NoC
  inputs, IR over the south row's slices, and ``drc`` and a whole sign-off run on the top.
- The ECO revisions onto R26's top.
