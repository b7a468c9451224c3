R24: ECO 1 on R22's routed slice
================================

ECO 1 (the 7-bit window limit) was taken through the ECO stages onto R22's routed slice, with
4 threads: ``make THREADS=4 -o dhe_slice-finish -o dhe_slice-views eco1-dhe_slice-views``. The
base slice was not built again. The patched tree and its synthesis ran on commit ``ef8c398``,
the patch on ``3386f91``, the edits and the route on ``81c314c``, and the swap, finish and views
on ``154eb42``, from which the sign-off run was also made. The patch (``eco/eco1.patch``) and
the slice RTL are R18's, since no slice RTL changed between R16 and R22.

What changed in the ECO stages
------------------------------

=======================================  ========================================================
Change                                   Reason
=======================================  ========================================================
The ECO route closes the 0.24 um strip   R22's detailed route keeps the slice's own wires out of
along the pin edge on M2, M3, M4 and     the strip, so that the top meets no end-of-line keep-out
M6 while it routes, and opens it before  at the slice's pins. The ECO clears and routes every wire
the database is written                  again, and R18's routed revision had 366 wire and via
                                         shapes of 78 nets in the strip
A base net whose slew at a new load is   R18's 12 new gates on the MASK command flop's output
over the base repair's target (256 ps,   read 0.5 ns of slew at SS. The stage placed each new
20% inside the limit) on placement       gate at its pins' middle in drive 1 and repaired
estimates gets one buffer beside its     nothing, and on R22 that flop stands at the pin edge,
driver for all its new loads, and        65 to 106 um below its new loads
``repair_design`` then repairs the new
cells' nets alone, with every base net
held ``dont_touch``
The frozen table lists the two score     the sweep on R22's slice also removes two repair buffers
pipeline buffers that the sweep removes  that fed only the three swept gates
=======================================  ========================================================

The repair is in ``flow/eco/apply.tcl``, ahead of the legalization of the new cells, and the
stage stops if any base cell's master changed. It leaves every base cell as it was, so no base
wire moves before the route. No other base stage script was changed.

The edits
---------

The patch is R18's, and the stage took seven of the score unit's spare flops for the window
limit registers (``build/eco1/dhe_slice/logs/patch.log``, ``reports/eco_apply.rpt``)::

    eco patch:   27.6 s 31 new gates, 7 new registers, 1 reconnected inputs, 4 nets matched by proof
    register u_sequencer/window_limit\[0\]$_SDFFE_PN0P_: spare spare_score_flop_13
    ...
    new gates in SLVT  31
    new cells           31, tie cells 0
    swept cells         5
    buffered _016_: 12 new loads at 470 ps, buffer eco1_32 at 85.4 5.0 um
    buffered spare_score_flop_6_scan: 4 new loads at 311 ps, buffer eco1_33 at 154.0 81.4 um
    buffered spare_score_flop_9_scan: 4 new loads at 367 ps, buffer eco1_34 at 146.4 81.9 um
    buffered u_attention/score_context: 1 new loads at 266 ps, buffer eco1_35 at 105.0 121.1 um
    buffered base nets  4, slew target 256 ps
    repair buffers      1
    moved base cells    0

Net ``_016_`` is the output of the MASK command flop (``command_mask``), which stands at the pin
edge. Its 12 new loads are the window limit registers' input multiplexers in the sequencer, 65 to
106 um above it. ``spare_score_flop_6_scan`` and ``spare_score_flop_9_scan`` are the outputs of
two spare flops that became ``window_limit[2]`` and ``window_limit[1]``. The repair then put a
``BUFx16f`` (``eco1_36``) at those multiplexers, behind ``eco1_32``. On placement estimates no new
cell's pin read more than 243 ps afterwards. The new cells are named ``eco1_N`` at the top of
the hierarchy, since the cone spans the sequencer and the attention unit (commit ``58ce472``).
The swept cells are the three score pipeline gates of R18 and the two repair buffers
``wire2281`` and ``wire2282`` that fed only them.

The route
---------

The route cleared 85,833 nets and routed them again in 51 minutes on 4 threads, with no global
route overflow. Its violations after each pass were 19,219, 5,282, 4,596, 490, 160, 137, 112,
96, 43, 10, 8, 8, 7, 7, 7, 7, 7, 11, 8, 5, 5, 5, 5 and 5 (R18 on R16: 67 after 24 passes, R22's
base route 1)::

    Cleared the wires of 85833 nets
    Total          3743721       1093422           29.21%             0 /  0 /  0
    Closed the pin edge strip on M2, M3, M4 and M6
    [INFO DRT-0267] cpu time = 02:36:35, elapsed time = 00:44:03, memory = 13374.20 (MB), peak = 14631.00 (MB)
    Router violations: 5

Two of the five are M3 spacing between ``bus_data[87]`` and the strip's keep-outs at y 0.24 um,
which are taken off before the database is written, so sign-off counts three. The other three lie on M4 at macro pins:
``operand_data[59]`` beside FB0 at (75.2, 76.2) um, and ``u_kv_bank/net1100`` shorted to K1's
obstruction and spaced too close to VSS at (164.5, 106.1) um. None lies in the q store spot of
R16 and R18, or beside the ECO's cells. The pin edge strip of the final DEF holds no wire or via
of the slice's own on M2, M3, M4 or M6, as in R22's base. That was counted by a script outside
the repository on each final DEF, which also found 366 such shapes of 78 nets in R18's revision
in the main build.

Swap and finish
---------------

The swap stage swapped 4 cells to SLVT, and the finish gave (``reports/eco.rpt``,
``reports/final.rpt``)::

    routed    slow  setup WNS   -6.5 ps  TNS  -25.2 ps  hold WNS   4.6 ps
    routed    fast  setup WNS  338.3 ps                 hold WNS -12.8 ps  TNS -28.5 ps
    swapped   slow  setup WNS    7.7 ps  TNS    0.0 ps
    hold misses at 4 endpoints are left listed: the routed wires stand
    standard cells 84655, SLVT 21021 (24.8%)

Setup at SS is met by 7.7 ps, at the value accumulator's operand registers as in R22 (R18:
-22.0 ps). Hold at FF misses at four base endpoints whose wires the full reroute changed
(R22's base: -2.6 ps at one): ``fill_valid_q`` from its port through the port buffer and an
``AND2x2`` that drives 26.9 fF (-12.8 ps in the flow's timing, -2.6 ps in sign-off's with its
port driver), the sequencer's ``pass_shift[0]`` and ``pass_shift[6]`` (-9.8 and -4.9 ps, each
captured 76 ps after its launch), and WT0's ``wd_in[87]`` (-1.0 ps). The slice's ECO stage
leaves hold misses listed, as in R16 and R22, since an incremental detailed route on the routed
slice has not ended.

ECO limits
----------

``make THREADS=4 -o dhe_slice-finish -o dhe_slice-views eco1-limits`` on the final databases
(``build/eco1/dhe_slice/reports/eco_limits.rpt``)::

    limit gates   36 new and 0 reused spare logic cells, at most 149: met
    limit flops   7 new and 0 reused spare flops, at most 8: met
    limit moved   0 of 84678 existing cells moved (0.00%), at most 1% (846), 12 removed: met
    limit clock   0 changes to the clock tree of 1542 cells (0 cells added), at most 0: met
    limit leaf    0 of 7 new or reused flops off the existing clock leaf nets, at most 0: met
    limit chains  0 of 7 new or reused flops off the chains, 0 other chain faults, at most 0: met
    PASS eco limits

The 36 gates are the 31 of the patch and the 5 buffers of the repair. The 12 removed cells are
the 7 spare flops and the 5 swept cells.

``checks/scan_shift.py`` with the revision's chain report, as ``checks/run.sh`` runs it::

    scan_shift: dhe_slice: 4 chains, 12348 stages, 155 s
    scan_shift: PASS on build/eco1/dhe_slice/final/final.odb

Sign-off
--------

``signoff run signoff/eco1_dhe_slice.toml -j 4`` ran in two parts on commit ``154eb42``: every
check but ``drc`` (``--out build/signoff/e24_checks``, 43 minutes), then ``drc`` alone
(``--out build/signoff/e24_drc``, 13 minutes)::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 14 changes
            note: placement: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      8 of 8 items passed
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row eco1_dhe_slice:lvs: remove the row
    OPEN  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M4: 2 ...: VSS and u_kv_bank/net1100 at 164.495 106.068 um,
                 inst:u_feature_buffer/u_fb0/macro and operand_data[59] at 75.184 76.236 um
            fail rules/Short/M4: 1 ...: inst:u_kv_bank/u_k1/macro and u_kv_bank/net1100 at
                 164.483 106.044 um
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.009769 ns (at least 0), u_sequencer/shift_gu[0]$_SDFF_PN0_/QN to
                 u_sequencer/pass_shift[0]$_SDFFE_PN0P_/D; 4 of 25904 endpoints miss, by 0.01832 ns in all
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst u_kv_bank/_1922_/A1 0.3482 ns (at most 0.32),
                 u_attention/u_score_pipeline/query_row[21]$_DFF_P_/D 0.3481 ns (at most 0.32)
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/clk: 0.045143 ns (at most 0.04445), fill_kind_q[1]$_DFF_P_/CLK at
                 0.4103, mean 0.3651; 1 of 357 port registers over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for eco1_dhe_slice: run once with --record, and commit it
    PASS  lock, size, placement, structure, grid, design, bench, coverage, crossings, parasitics,
          corners, macros, exceptions, constrained, sdc, power, ir, mutants, goals
    SIGNOFF FAIL eco1_dhe_slice (not signed off): 23 passed; failed: lvs, clocks, record; open:
                 routing, slack, electrical; not applicable: antenna, rebuilt, levels, faults; not run: drc

    FAIL  drc          3 of 4 items passed, 788 s
            fail pending/*: nothing fails under the pending row eco1_dhe_slice:drc: remove the row
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 32580 markers lie in 15 rules that stock blocks break too, and are not judged

The revision's function is proved as in R18: ``equiv`` against the patched tree's synthesis and
``rtl`` against the patched RTL pass, ``gatesim`` runs the bench with the window cases on the
final netlist, and ``frozen`` passes with the two swept buffers listed. ``lvs`` finds no short
and the DRC deck no marker on the 77 windows that it ran, so both pending rows go. Neither part
was run again after that. Setup passes at every corner.

The four pins over the slew limit are the q store's read data into the KV bank and the query
registers, the same kind of net as the base's two pins (R22, worst 0.322 ns), on wires that the
full reroute moved. No pin of a new cell is over the limit: timed on the final database with
its SPEF at SS, the worst of the 140 pins of the 36 new gates reads 273 ps, at ``eco1_8/A`` on
``window_limit[1]``'s output, which the stage did not buffer.

``clocks`` fails on one port register, a new miss against R18. The ECO route clears and routes
every wire again, the clock nets' too, while the tree's cells stay. Timed by the flow at SS, the
fill port registers' leaf (``fill_kind_q[0]``, ``fill_kind_q[1]``, ``fill_valid_q``) is clocked
about 25 ps later than in R22's base (439.8 against 415.1 ps at ``fill_kind_q[1]``), and sign-off
puts that register 45.1 ps from the mean of the 357 port registers against 44.45 ps.

``record`` asks for a run with ``--record``, which is kept for a level that is signed off, as in
R18 and R22. The ``slack``, ``routing``, ``electrical`` and ``clocks`` rows of
``signoff/pending`` now give R24's figures.

Before and after
----------------

===========================================  ===========================  ===========================
Figure                                       R18 (on R16)                 R24 (on R22)
===========================================  ===========================  ===========================
New gates, flops, removed, moved (limits)    31, 7, 10, 0                 36, 7, 12, 0
Router violations after 24 passes            67, in the q store spot      5, at three macro pins and
                                                                          the strip's keep-outs
Shapes of the slice's own wires in the pin   366, of 78 nets              0
edge strip (M2, M3, M4, M6)
Setup at SS after extraction and swaps       -22.0 ps (10 swaps)          +7.7 ps (4 swaps)
Hold at FF after extraction (flow)           -7.8 ps at 2 endpoints       -12.8 ps at 4 endpoints
Hold at FF (sign-off)                        -7.8 ps                      -9.8 ps
Pins over the slew limit at SS               89, worst 0.5 ns on new      4, worst 0.348 ns on base
                                             gates                        nets
Worst slew at a new cell's pin at SS         0.5 ns                       0.273 ns
lvs shorts                                   6                            0
DRC markers (judged rules)                   4 M4.S.1                     0 on 77 of 384 windows
Port register clock skew at SS               within 44.45 ps              45.1 ps
Standard cells, SLVT                         82,081, 25.5%                84,655, 24.8%
Sign-off: checks passed                      24                           23 in the first part, and
                                                                          drc and lvs fail only on
                                                                          their pending rows
===========================================  ===========================  ===========================

What failed or went unchecked
-----------------------------

- Hold misses at FF at four base endpoints, by 9.8 ps at most in sign-off, whose wires the full
  reroute moved. The slice's ECO stage cannot route hold buffers on the routed slice.
- The router's three violations on M4 at the FB0 and K1 macros' pins.
- Four pins over the slew limit at SS by up to 28 ps, on base nets of the q store's read data.
- One port register 0.7 ps over the port skew limit, on a clock leaf that the route drew again.
- ECO 1's top (the base top streamed with this slice) was not made again, and flat timing was
  not run. The top has not been built on R22's slice.
- The DRC deck ran on 77 of the die's 384 windows, as the check draws them.
- The revision was not run with ``--record``.
- A comment of the eco stage was corrected after the run (R18's MASK command flop took 12 new
  loads, not 13), so a build of the latest commit runs the eco stage and those after it again.

What follows
------------

- Keep the base's clock wires through the ECO route, so that the tree's arrivals stay the
  base's, and route only the signal nets again. R17's record gives the routes tried then, none of
  which kept the clock wires alone.
- The base's hold margin at global route (12 ps) does not survive a second full route: none of
  the four endpoints is among the 20 worst of R22's base, which hold by up to 6.3 ps at FF. Hold
  buffers that the slice's ECO stage can route, or keeping the base's wires, would close them.
- Make ECO 1's top again once the top is built on R22's slice.
