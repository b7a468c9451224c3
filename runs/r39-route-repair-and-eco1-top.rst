R39: route repair of ECO 1's slice, and ECO 1's top on the base top's wires
============================================================================

R39 adds a route repair stage (``flow/scripts/route_repair.tcl`` and its wrapper
``flow/scripts/route_repair.sh``, commits ``e184067`` and ``52f3af7``) and runs it on ECO 1's
slice, whose R38 route had left a short of a signal net to VDD at the WT1 macro's pins. A trial
of the same stage on the base top, whose NoC data wires short over slice 2, was stopped after its
first round, and the base top and ECO 2's top stay as R37 and R38 built them. ECO 1's top is
routed on R37's top with the repaired ECO 1 slice's abstract, keeping the base top's wires
(``flow/eco/top_route.tcl``, commits ``c6f2c0a`` and ``44c1edf``). Sign-off's ``ir`` check was
run again on R37's top, and the flat timing sessions at FF and in shift mode, which R38 had
stopped for memory, ran on R37's base.

ECO 1's slice ran with 8 threads (``make THREADS=8 -o eco1-dhe_slice-route
eco1-dhe_slice-route_repair``, then ``make THREADS=8 -o eco1-dhe_slice-route -o
dhe_slice-finish eco1-dhe_slice-views``) from ``52f3af7``, and ECO 1's top with 8 (``make
THREADS=8 -o dhe_slice-finish -o dhe-eco -o eco1-dhe_slice-views eco1-dhe-views
eco1-dhe-image_routed``) from ``44c1edf``.

What changed
------------

=========================================  ============================================================
Change                                     Reason
=========================================  ============================================================
A route repair stage (``e184067``,         R38's ECO 1 slice route left a short of ``u_array/_0318_``
``52f3af7``): in each round it drops the   to VDD at the WT1 macro's M4 pins, which ``lvs`` failed
wires of the signal nets that the last     on. A round keeps every other wire. A second round on the
route's violations name, marks each such   slice left 19 violations where the first had left 7, so
net changed for the incremental global     each round's database is written and the best is kept
route (a pin is disconnected and
connected again), routes in detail with
8 passes, and keeps the round with the
fewest violations, up to three rounds
ECO 1's slice route is repaired in place   Its full route (R38) stands: the stage keeps the route's
after its full route                       own database as ``11_detail_route_unrepaired.odb`` and
                                           starts from it each time
The wrapper clears the net of a pin that   The detailed router stops at such a pin on a routed
the router stops at without an access      database, on nets that the repair did not touch (DRT-1231)
point and starts again, up to six times
ECO 1's top is the base top's routed       R36's full route of this top moved the wires that the
database on the ECO 1 slice's abstract,    base's hold repair was fitted to (hold -28.3 ps at FF), and
routed in detail in one pass of 24         R38's was stopped after 88 minutes in its third pass. R34
iterations from the wires that stand       streamed the base wires unchanged with the ECO 1 slice and
(``c6f2c0a``)                              ``lvs`` found three shorts at the slices' pin edges
The ECO 1 top route clears first the nets  The router stopped at these two pins on the base top's
of two scan enable pins                    wires (DRT-1231), each after an attempt of about 25
(``flow/eco/top_route_pins.txt``,          minutes, in the base trial below and again on ECO 1's top
``44c1edf``)
=========================================  ============================================================

ECO 1's slice
-------------

The repair read R38's route (``build/eco1/dhe_slice/reports/eco_drc.rpt``: 8 violations on 5
signal nets) and took 1,474 s at 8 threads. From ``build/eco1/dhe_slice/reports/
route_repair.rpt``::

    input violations    8 on 5 signal nets
    round 1             cleared 5 nets: {bus_data[81]} {fill_data[62]} net1758 u_array/_0318_ {u_array/next_activations\[14\]}
    round 1             router violations 7
    round 2             cleared 5 nets: {bus_data[81]} {fill_data[62]} net1758 u_array/_0318_ {u_array/next_activations\[14\]}
    round 2             router violations 19
    kept round          1
    router violations   7

Round 1's detailed route went from 19 violations in its first pass to 7 in its eighth, each pass
3 minutes or less. The 7 are the four M3 spacings at the pin edge strip on ``bus_data[81]`` and
``fill_data[62]``, which sign-off does not mark, and three on M4 at the edges of the two abutting
macros WT1 (x 41.72 to 58.44 um) and FB0 (58.44 to 75.16 um): spacings of ``u_array/_0318_`` to
WT1 at (41.65, 81.02) um and of ``u_array/next_activations[14]`` to FB0 at (75.16, 74.30) um, and
a 5 nm overlap of ``net1758`` into FB0's outline at (75.16, 74.11) um. The short to VDD is gone.
The three nets run beside the macros' pin edges to cells within about 1.2 um of them (the scan
flops of ``weights[234]`` and ``[244]`` at x 39.5 and 40.6 um, the buffer ``u_kv_bank/wire1757``
at x 76.3 um). A trial before the stage, which cleared two of the nets on a copy of the route
without new global routes for them and routed in detail with 8 passes (8 threads, in a scratch
folder), left 11 violations with shorts of the same nets at the same macros, one of them to
VSS.

The timing ECO stage copied the repaired database (no misses: setup +4.5 ps at SS, hold +1.9
ps at FF, as in R38, since the five nets' new wires moved no path's worst slack), and finish
and views ran again. The whole sign-off run (``signoff run signoff/eco1_dhe_slice.toml -j 4
--record``, ``build/signoff/r39_eco1_slice``, 53 minutes) ends::

    SIGNOFF FAIL eco1_dhe_slice (not signed off): 26 passed; failed: lvs; open: routing, electrical; not applicable: antenna, rebuilt, levels, faults, record

``lvs`` failed only on its pending row, which the run had read before the row was removed
(``fail pending/*: nothing fails under the pending row eco1_dhe_slice:lvs: remove the row``);
``--only lvs`` in ``build/signoff/r39_eco1_slice_lvs`` then passes. ``drc`` passes on the deck's
77 of 384 windows, ``clocks``, ``slack``, ``ir``, ``gatesim`` (10 of 10) and ``mutants`` pass.
``routing`` is open on the three M4 markers above (``rules/Metal_Spacing/M4: 2``,
``rules/Short/M4: 1``, the short against the FB0 macro's outline, not another net), and
``electrical`` on the same 5 slew pins as R38 (worst
``u_attention/u_score_pipeline/key_row[72]``, 0.3614 ns against 0.32 ns). ``--record`` wrote
15 figures of ECO 1's slice to ``runs/signoff.csv``, the first rows of that file; ``record`` is
N/A in a recording run.

The base top: a repair round, stopped
-------------------------------------

The stage ran on R37's top (9 threads, seeded by the route's 36 violations on 6 NoC data nets).
The router stopped twice at a scan enable pin without an access point (DRT-1231:
``u_back_end/u_reduction/g_lane[1].g_entry[0].value[40]$_DFFE_PP_/SE``, then
``u_back_end/u_scale_unit/s2_significand[9]$_DFF_P_/SE``), each after about 25 minutes; the
third attempt cleared those two nets and the six NoC nets and routed. Its first two passes took
about 20 and 17 minutes each, as long as the base route's own first passes (21.7 and 22.4
minutes), so on this top a round costs about an hour. Round 1 left 58 violations, 54 of them
shorts, on the same six nets at the same places (``build/dhe/reports/route_repair_1.rpt``, kept
in the run's scratch folder): ``noc_tdata[215]``, ``[230]``, ``[297]`` and ``[318]`` at the
keep-out of the channel between slices 1 and 2 (x 500.2 to 500.7 um) and ``noc_tdata[101]`` and
``[103]`` on M6 over slice 2 at (535.7 to 536.2, 278.4) um. The stage was stopped in its second
round, and the base top's eco stage reads the route as R37 left it.

The cause lies in the top's layout, not in the router's passes. The NoC data inputs have their
pins on M7 at the die's north edge and their first buffers in the spine (y 206 to 210 um), so
each wire crosses a north slice from top to bottom, where the top may use M7 and the M6 bands
only (the specification's top signal layer is M7). ``noc_tdata[101]``'s wire in R37's
``final.def`` leaves its pin at x 549.7 um, runs 14.6 um west along the strip between the slice
and the die edge, comes down M7 at x 535.12 um, jogs 0.77 um east on M6 at y 267.66 um, outside
every band, and goes on down M7 at x 535.89 um; the M6 jog is the short. The channel wires come
down at the channel's edges in the same way. A wire whose pin column is free on M7 over the
whole slice needs no jog, so the fix is in the top's pin stage or its M7 columns, and it rebuilds
the top from its pins. It was not made in R39.

ECO 1's top
-----------

The abstract stage gave the eight slices of R37's routed and swapped top (``build/dhe/12_eco.odb``)
the ECO 1 slice's abstract of R39 (5 s). The route (``flow/eco/top_route.tcl`` through the repair
wrapper, 4,795 s at 8 threads, one attempt) cleared first the nets of the two scan enable pins
(``net18728`` and ``net19455``, new global routes for both), then routed in detail from the
wires that stand: 69 violations after the first pass (22.6 minutes), 64 after the second (24.9
minutes), 35 from the sixth pass on, 31 after the 24th. All 31 are the base route's class on the
base's nets (``build/eco1/dhe/reports/eco_drc.rpt``): 29 shorts and 2 spacings of
``noc_tdata[215]``, ``[230]``, ``[297]`` and ``[318]`` at the edges of the channel between
slices 1 and 2 (x 490.6 to 491.1 and 500.0 to 500.6 um) and of ``noc_tdata[101]`` and ``[103]``
with VSS over slice 2; none lies at a slice's pin edge. R37's base route left 36 on the same six
nets.

The timing ECO stage swapped one cell. From ``build/eco1/dhe/reports/eco.rpt`` and
``final.rpt``::

    routed                   slow     setup WNS    -53.5 ps  TNS     -290.6 ps  hold WNS   -15.6 ps  TNS    -15.6 ps
    routed                   fast     setup WNS     70.7 ps  TNS        0.0 ps  hold WNS   -24.5 ps  TNS   -394.1 ps
    swapped                  slow     setup WNS    -53.5 ps  TNS     -287.3 ps  hold WNS   -15.6 ps  TNS    -15.6 ps
    swapped cells       1, 0 new, moved or resized
    hold misses at 117 endpoints are left listed: the routed wires stand
    standard cells 104269, SLVT 18717 (18.0%)

These are R37's base figures after its swaps (setup -53.5 ps, hold -15.6 ps at SS and -24.5
ps at FF), where R36's full route of this top had read hold -28.3 ps at FF and R38's ECO 2
full route -14.5 ps with setup -78.8 ps: the base's wires and the hold repair fitted to them
stand. In the picture (``build/eco1/dhe/dhe_routed.png``, ``make eco1-dhe-image_routed``) the
NoC data wires cross slices 1 and 2 on M7 in one band, about 195 um wide, from the pins on the
north edge down to the spine; the channel between the two slices lies inside that band:

.. image:: ../doc/images/eco1_dhe_routed_r39.png

The checks of ``signoff/eco1_dhe.toml`` ran in groups, each in its own folder, started one after
another as memory allowed: ``lock,design,size,bench,coverage,mutants``
(``build/signoff/r39_eco1_top_function``, during the route, since ECO 1 leaves the top's RTL and
netlist alone), ``lvs`` (``r39_eco1_top_lvs``), ``structure,slack,electrical,parasitics,corners``
(``r39_eco1_top_a``), ``equiv,rtl,gatesim,crossings,frozen`` (``r39_eco1_top_c``),
``routing,antenna`` (``r39_eco1_top_routing``), ``clocks`` (``r39_eco1_top_b``) and
``grid,placement,macros,power,ir,levels,goals`` (``r39_eco1_top_d``). ``sdc``, ``constrained``,
``exceptions`` and ``drc`` were not run. Shortened from their reports:

================  ============================================  ==================================
Check             R39                                           R36 (on R32, full route)
================  ============================================  ==================================
``lock``,         pass                                          pass
``design``,
``bench``,
``coverage``,
``mutants``
``size``          open: 82,700 cells against 54,000             open
``structure``,    pass                                          pass
``parasitics``,
``corners``,
``crossings``,
``equiv``,
``frozen``,
``placement``,
``grid``,
``macros``,
``power``
``slack``         open: setup -53.5 ps at SS (35 endpoints),    open: setup -48.1 ps, hold -28.3
                  hold -17.0 ps at SS, -23.4 ps at TT, -24.0    ps at FF
                  ps at FF (117 endpoints), the base's classes
``electrical``    open: 199 slew pins at SS, the base's         open: 132 pins
``routing``       open: 31 markers on the base's six NoC nets;  open: 18 markers, no short
                  the trace finds VSS shorted to
                  ``noc_tdata[101]`` and ``[103]`` on V6
``ir``            open under the ``tool:`` row: 4.3967% and     open (tool), 4.396% and 4.650%
                  4.6523%
``levels``        fails, then open under a new row: the ECO 1   --
                  slice's whole run (R39) ends SIGNOFF FAIL
``goals``         not judged: the group measured no bench       --
                  figures (an error of the grouping)
``clocks``        fails, then open under a new row: one clock   pass
                  pin at 65.9 ps of slew at TT, the base's pin
                  ``u_ingress/node_info[6]`` at its figure
``lvs``,          not finished: stopped unfinished at the       pass
``rtl``,          landing (``lvs`` after 82 minutes)
``gatesim``
================  ============================================  ==================================

``levels`` found the ECO 1 slice's R39 run for the slice's GDS (``fail dhe_slice:
build/signoff/r39_eco1_slice/report.json says FAIL``), so the link between the levels holds. The
function group read ``size`` under its pending row. ``checks/scan_shift.py dhe --database
build/eco1/dhe/final/final.odb`` with the base top's chain report and the ECO 1 slice's passes
(5 chains, 121,783 stages, 393 s), as does ``checks/scan_shift.py dhe_slice`` on the ECO 1
slice's final database (4 chains, 12,348 stages), and ``make eco1-limits`` passes (34 new logic
cells against 149, 7 flip-flops against 8, 0 of 83,621 cells moved, the clock tree unchanged).
``checks/ir_spread.py`` and flat timing were not run on ECO 1's top in R39.

Sign-off's ``ir`` on R37's top
------------------------------

``signoff run signoff/dhe.toml --only ir -j 4`` (``build/signoff/r39_top_ir``, 1,630 s) gives the
same figures as R37 and R38 with sign-off 1.6d: VDD 4.3984% (30.8 mV at ``u_slice5``, (370.728,
95.528) um) and VSS 4.6541% (32.6 mV at ``u_slice7``), open under the ``tool:`` rows. The rows
stand.

Flat timing on R37's base
-------------------------

``checks/flat_timing.sh`` ran its four sessions one after another on R37's final netlists and
SPEF files of both levels (``LOGS=build/flat_timing/r39_base``, about 12 minutes and 14 GB a
session), beside ECO 1's routes. Each session reads one corner. From its output::

    flat_timing: func SS: setup WNS -65.9 ps, TNS -339.8 ps
    flat_timing: func SS: hold WNS -30.3 ps, TNS -596.4 ps
    flat_timing: func FF: setup WNS 71.0 ps, TNS 0.0 ps
    flat_timing: func FF: hold WNS -30.7 ps, TNS -2253.0 ps
    flat_timing: func FF: worst hold path into the slices -14.0 ps, to u_slice3/fill_data_q[81]$_DFF_P_/D
    flat_timing: func FF: worst hold path out of the slices -30.7 ps, to g_lane[1].u_edge_result/out_data[54]$_DFF_P_/D
    flat_timing: shift SS: hold WNS -20.8 ps, TNS -20.8 ps
    flat_timing: shift FF: hold WNS -20.0 ps, TNS -319.7 ps
    flat_timing: shift FF: worst hold path into the slices -7.4 ps, to u_slice3/fill_valid_q$_DFF_P_/D
    FAIL flat_timing: 4 of 4 sessions failed (func SS func FF shift SS shift FF)

The func session at SS gives R38's figures again. At FF the worst hold path leaves
``u_slice1/res_residual[6]`` for an edge result lane (sign-off on the top alone, with the
slice's fast model, reads -24.0 ps at ``scan_in[4]``), and the shift sessions' worst is the top's
own ``scan_in[4]`` into the FIFO's write word. ``checks/sync_stages.sh`` on ECO 2's final
database (R38) passes: all 17 synchronizer bits have both stages on one leaf, the second at most
0.3 ps ahead at slow, fast and typical. ``checks/scan_shift.py dhe_slice --database
build/dhe_slice/final/final.odb`` passes on the base slice's final database (4 chains, 12,348
stages, 203 s).

What is open
------------

- The NoC data wires' shorts at the top (base R37, ECO 1 R39, ECO 2 R38): the fix is in the top's
  pin stage or its M7 columns over the north slices, and it rebuilds the top and both revisions'
  tops.
- ECO 1's slice: three M4 markers at the WT1 and FB0 macros' edges and 5 slew pins.
- ECO 1's top: ``lvs``, ``rtl``, ``gatesim``, ``sdc``, ``constrained``, ``exceptions`` and ``drc``
  have no result in R39; ``checks/ir_spread.py`` and flat timing were not run on it. ``lvs`` is
  expected to trace the base's short of VSS to ``noc_tdata[101]`` and ``[103]``, which the routing
  check's trace finds, but it was not seen to.
- ECO 2's top stays R38's, on R37's top, with its NoC shorts; its FF and shift flat timing and
  ``drc`` have no result.
- The ``route_repair`` stage's best round is chosen among its own rounds only; a repair whose
  rounds all leave more violations than its input would still write its best round. On ECO 1's
  slice the first round left fewer than the input.
