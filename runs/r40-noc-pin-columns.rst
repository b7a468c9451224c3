R40: the top rebuilt from its pins, with the NoC pins on every sixth M7 track
=============================================================================

R40 rebuilds the base top from its pin stage on R37's synthesis, scan netlist, floorplan and
macros, to take away the NoC data wires' shorts that failed ``lvs`` on every top of R37 to R39.
The pin stage puts the NoC pins on every sixth M7 track (commit ``2153751``), and the global
route stage opens the M6 bands across the channels between the slices. The top ran with 9
threads from ``2153751`` (``make THREADS=9 -o dhe-macros -o dhe_slice-views -o
dhe_slice-abstract -o dhe_slice-finish dhe-finish dhe-views dhe-image_routed``), and its
placement report, shift report and placement picture with 4 (``make THREADS=4 -o
dhe-detail_place dhe-report dhe-report_shift dhe-image``). The slice is R37's. ECO 1's top and
ECO 2's top were not laid out again on R40 (below).

What changed
------------

=========================================  ============================================================
Change                                     Reason
=========================================  ============================================================
The NoC pins stand on every sixth M7       R37's global route left 16 overflowing gcells, all on six
track, not every fourth, and their run,    NoC data wires, and the detailed router's 36 violations and
strap gaps included, is centred on the     the shorts that ``lvs`` failed on sat on the same nets
channel between slices 1 and 2: x 381.0    (R39's record gives the wires' paths). The pins took about
to 614.7 um, against 415.8 to 581.8 um     166 um of the edge and now take about 234 um
The channel between two slices keeps M1    With M6 closed over the whole channel, a NoC wire that moved
to M5 and the M6 outside the slices' M6    sideways in a band had no way past the channel but a drop at
bands closed; the bands go on across it    its edge (R37's shorts of ``noc_tdata[215]`` and ``[318]``).
                                           The bands hold no shape of the slices
=========================================  ============================================================

Global routes before the change
-------------------------------

A first form closed M1 to M6 in the 1.08 um strip between the north row and the die's north edge
(commit ``0d59835``), so that each NoC wire would keep its pin's column. Its global route on
R37's tree overflowed in 243 gcells, all on NoC data wires, and was stopped before its hold
repair: the router moves NoC wires sideways in that strip, and without it they moved over the
slices outside the bands. The form was dropped (``2153751`` takes it out).

The other forms were judged by global routes alone, each on R37's clock tree database with the
stage's keep-outs and layer adjustments, 3 congestion rounds, 3 threads, and no timing (a
scratch script in the run's scratch folder; about 40 s a route). Overflowing gcells after the
route:

===================================================  ==========
Form                                                 Overflow
===================================================  ==========
R37 as built (pins on every fourth track)            11
the same, 30 congestion rounds                       3
pins on every fourth track, 0.3 um strap clearance,  8
channel bands open
channel bands open, R37's pins                       8
pins on every sixth track, 0.3 um clearance          10
pins on every sixth track, channel bands open        0 (0.15 and 0.3 um clearance)
pins on every eighth track, channel bands open       0
pins on every eighth track, strip closed             147
===================================================  ==========

Every overflowing gcell of these routes lies on a NoC data wire, over slices 1 and 2 or at the
channel between them, but one or two in the spine. The trials moved the pins of R37's placed
database; R40 places them in the pin stage, so its cells were placed against the new pins.

The top
-------

The pin stage put the NoC pins from x 379.37 um (``noc_clk``) to 614.74 um
(``build/dhe/logs/pins.log``). Global placement took 20 minutes, detailed placement 8, the clock
stage 15, the global route stage 24 and the detailed route 90 (21 passes at 9 threads, beside
other jobs). ``checks/sync_stages.sh`` on the clock stage's database passes: all 17
synchronizer bits have both stages on one leaf, the second at most 0.2 ps ahead at slow, fast
and typical.

The global route overflowed in 3 gcells, 2 after the chains' trim: one horizontal gcell of
``noc_tdata[472]`` over slice 1 at (398.4, 253.7) um, outside the bands, and one vertical gcell
in the spine's SiLU gate. The hold repair inserted 1,095 buffers, and the router's table after it gives a total overflow
of 6 (at most 2 in a gcell, horizontal and vertical). The
detailed route went from 40,478 violations after its first pass to 7,289, 578, 44 and 5 after
the ninth and 3 from the 16th pass on (R37: 40,316, then 36 at the end). The 3 lie at one place:
``noc_tdata[472]`` jogs 0.45 um west on M6 at y 251.86 um over slice 1, outside the bands,
where it shorts to the slice's VDD strap and obstruction (``build/dhe/reports/
detail_route_drc.rpt``). In ``build/dhe/final/final.def`` its wire comes down M7 at x 399.44 um
from its pin to that jog and goes on at x 398.99 um; no other wire stands on its column below
the jog. The jog follows its global route: three NoC wires (``[471]``, ``[472]`` and ``[473]``)
share the gcell column from x 399.0 to 399.6 um, and the router had room for two.

The timing ECO stage swapped 212 cells. From ``build/dhe/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS   -265.5 ps  TNS    -5060.4 ps  hold WNS    -8.4 ps  TNS    -19.4 ps
    routed                   fast     setup WNS   -151.4 ps  TNS     -151.4 ps  hold WNS   -18.1 ps  TNS   -480.4 ps
    swapped                  slow     setup WNS   -265.5 ps  TNS     -982.2 ps  hold WNS    -8.4 ps  TNS    -19.4 ps
    swapped                  fast     setup WNS   -151.4 ps  TNS     -151.4 ps  hold WNS   -18.1 ps  TNS   -480.4 ps
    swapped cells       212, 0 new, moved or resized
    hold misses at 128 endpoints are left listed: the routed wires stand
    standard cells 105202, SLVT 18611 (17.7%)

Hold is better than R37's (-24.5 ps at FF), and setup is much worse (R37: -53.5 ps). The worst
setup endpoints of clk in ``final.rpt`` are the reduction tree's clock gate
``u_back_end/u_reduction/u_tree_gate/icg/ENA`` (-224.4 ps; R37: -6.5 ps at the global route),
the scan link into ``u_slice3/scan_in[0]`` (-135.6 ps; R37: -39.6 ps in sign-off) and the tree
gate copy ``icg_leaf_8`` (-132.1 ps). In a timing session on the global route's database with
placement estimates, the tree gate's enable leaves ``u_back_end/u_scale_unit/ready_v`` at x 785
um, crosses to the reduction's logic at x 442 to 445 um, and its buffer chain then runs east to
``wire19759`` at x 766 um and back to ``wire19758`` at x 620 um before it reaches the gate at x
465 um (over 500 ps of wire and buffers). The scan link into ``u_slice3`` comes from
``g_lane[4].u_near_result/out_data[3]`` through 17 wire buffers. Both are placement results of
this build, which the timing ECO stage, swapping threshold voltages alone, cannot mend.

The routed picture (``build/dhe/dhe_routed.png``) shows the NoC wires crossing slices 1 and 2
in a band about 235 um wide. At y 300 um, 211 of the 512 data wires stand within 0.2 um of their
pin's column and 31 stand 15 um or more from it (R37: 152 and 57); the router still moves wires
sideways along the strip north of the slices.

.. image:: ../doc/images/dhe_routed_r40.png

Sign-off
--------

The checks of ``signoff/dhe.toml`` ran in groups, each in its own folder under
``build/signoff/``, started one after another as memory allowed: ``lvs`` (``r40_top_lvs``, 956
s), ``structure,slack,electrical,parasitics,corners`` (``r40_top_a``),
``routing,antenna`` (``r40_top_routing``, whose rule tiles' router was killed for memory, so
the group ran again as ``r40_top_routing2``, 3,031 s), ``equiv,rtl,gatesim,crossings,frozen``
(``r40_top_c``), ``grid,placement,macros,power,ir,levels,goals`` (``r40_top_d``), ``clocks``
(``r40_top_b``), ``sdc,constrained,exceptions`` (``r40_top_s``, stopped once for memory and
started again) and ``bench,goals`` (``r40_top_goals``). The function checks (``lock``,
``design``, ``size``, ``bench``, ``coverage``, ``mutants``) judge the RTL and the synthesized
netlist, which R40 takes from R37 unchanged; they were not run again but for ``bench``. ``drc``
was not run. Shortened from their reports:

================  ============================================  ==================================
Check             R40                                           R37
================  ============================================  ==================================
``structure``,    pass                                          pass
``parasitics``,
``corners``,
``equiv``,
``rtl``,
``gatesim``
(16 of 16),
``crossings``,
``placement``,
``grid``,
``macros``,
``power``,
``bench``
``frozen``,       not applicable (no frozen table, no antenna   the same
``antenna``       rules in the kit)
``slack``         open: setup -265.5 ps at SS (20 endpoints,    open: setup -53.5 ps, hold -24.0
                  0.99 ns), a scan link inside the NoC FIFO;    ps at FF
                  -184.6 ps at TT and -151.5 ps at FF on the
                  same link; hold -11.2 ps at SS, -13.3 ps at
                  TT and -18.1 ps at FF (124 endpoints)
``electrical``    open: 73 slew pins at SS (13 at TT, 5 at      open: 199 pins, worst 0.554 ns
                  FF), worst 1.676 ns at that link's scan
                  input
``lvs``           open: one short, VDD to ``noc_tdata[472]``    open: one short, VSS to
                                                                ``noc_tdata[101]`` and ``[103]``
``routing``       open: 3 markers, the M6 shorts of             open: 37 markers on six NoC wires
                  ``noc_tdata[472]``; the trace finds the
                  short to VDD on V6
``ir``            open under the ``tool:`` row: 4.398% and      the same class, 4.398% and 4.654%
                  4.6523%
``levels``        open: no slice run has judged the slice's     open
                  GDS as streamed again in R38
``goals``         error of the grouping: the die area is        error of the grouping
                  judged in ``r40_top_d`` and the MAC rate and
                  step overhead in ``r40_top_goals``, and each
                  run lacks the other's figures
``clocks``        fails only on its pending row, set for R37's  open: one clock pin at 65.9 ps
                  clock pin: all 16 items pass; the row was     of slew at TT
                  removed (not run again after)
``sdc``,          pass (4,206 s)                                pass
``constrained``,
``exceptions``
================  ============================================  ==================================

``checks/scan_shift.py dhe --database build/dhe/final/final.odb`` passes (5 chains, 121,783
stages, and its bad input caught), and ``checks/sync_stages.sh`` on the final database passes,
the second stage of every one of the 17 synchronizer bits on its first stage's leaf and at most
0.5 ps ahead of it at slow, fast and typical.

``checks/ir_spread.py`` on R40's top, with the instance powers of ``r40_top_d``, reads 0.651% on
VDD and 0.594% on VSS (R37: 0.696% and 0.639%) and catches its bad input, and
``checks/ir_sum.sh`` with R37's slice run gives 1.670% and 1.526% against 2.5%.
``signoff/pending``'s rows of the base top (``dhe:``) now give R40's figures.

Flat timing on R40
------------------

``checks/flat_timing.sh`` ran its four sessions on R40's top and R37's slice
(``LOGS=build/flat_timing/r40_base``, one corner a session), beside the sign-off groups. From
its output::

    flat_timing: func SS: setup WNS -265.5 ps, TNS -987.8 ps
    flat_timing: func SS: hold WNS -38.4 ps, TNS -1856.3 ps
    flat_timing: func SS: worst setup path into the slices -161.7 ps, to u_slice3/u_attention/u_softmax_weight/lane_factors[50]$_DFFE_PP_/SI
    flat_timing: func FF: setup WNS -151.4 ps, TNS -151.4 ps
    flat_timing: func FF: hold WNS -32.8 ps, TNS -3165.2 ps
    flat_timing: func FF: worst hold path into the slices 10.9 ps, to u_slice4/fill_addr_q[7]$_DFF_P_/D
    flat_timing: func FF: worst hold path out of the slices -32.8 ps, to g_lane[1].u_edge_result/out_data[42]$_DFF_P_/D
    flat_timing: shift SS: hold WNS -15.2 ps, TNS -29.2 ps
    flat_timing: shift FF: hold WNS -13.8 ps
    FAIL flat_timing: 4 of 4 sessions failed (func SS func FF shift SS shift FF)

The worst setup path is the FIFO's scan link, as in sign-off. The worst setup path into the
slices is the scan link into ``u_slice3``'s first chain flip-flop. Hold out of the slices into
the edge result lanes is -38.4 ps at SS and -32.8 ps at FF (R37: -30.3 and -30.7 ps); into the
slices hold now meets at FF (+10.9 ps; R37: -14.0 ps). In shift mode the worst hold is
``scan_in[4]`` into the FIFO's write word at SS (-15.2 ps) and an edge credit register out of
slice 5 at FF (-13.8 ps; R37: -20.0 ps at ``scan_in[4]``).

What is open
------------

- ``noc_tdata[472]``'s short to VDD over slice 1, which fails ``lvs``. Its global route found no
  room in its pin's gcell column: with a pin on every sixth track the trial routes on R37's
  placement had none overflowing, and R40's own placement left this one. Pins on every eighth
  track also routed without overflow in the trials. The top's global route stage does not stop
  on an overflowing NoC wire, so the detailed route ran on it.
- Setup at SS: -265.5 ps on a scan link inside the NoC FIFO (1.676 ns of slew), -224.4 ps at the
  reduction tree's clock gate enable and -135.6 ps on the scan link into ``u_slice3``. These
  come from R40's placement and its scan stitch; the timing ECO stage swaps threshold voltages
  alone.
- Hold at FF -18.1 ps (124 endpoints) in sign-off and -32.8 ps in flat timing, out of the slices
  into the edge result lanes; ``drc`` not run.
- ECO 1's top (R39) and ECO 2's top (R38) stand on R37's top with its NoC shorts. Built again
  from this commit, both would start from R40's top; neither was.
