R38: both ECO revisions laid out on R37's base
==============================================

R38 lays out ECO 1 and ECO 2 again on R37's routed base, which carries the repaired RTL, and
finds the cause of the markers that R37's ECO 1 slice showed in sign-off. Two scripts were mended
first (commits ``1444905`` and ``121902c``). The base levels ran their timing ECO, finish and
views again on the mended stage script, with the thread counts of R37 (``make THREADS=10
dhe_slice-views``, then ``make THREADS=9 -o dhe_slice-views ... dhe-views``), and gave the same
databases: ``12_eco.odb``, ``eco_swaps.txt``, ``final.odb`` and ``final.v`` of both levels and
the slice's views have the same sha256 as R37's, so R37's sign-off of the base databases stands
for R38's base. The GDS files of both levels were streamed again from those databases and were
not compared with R37's, which they replaced: the slice's GDS has another sha256
(``bc8ef7e5...`` against ``eae36443...`` in R37's slice run), so the tops' ``levels`` check no
longer finds a slice run that judged it, and R37's ``drc`` and ``lvs`` of both levels judged the
files before.

ECO 1's slice ran with 8 threads (``make THREADS=8 -o dhe_slice-finish eco1-dhe_slice-views``),
then ECO 1's top with 8 (``make THREADS=8 -o dhe_slice-finish -o dhe-eco -o eco1-dhe_slice-views
eco1-dhe-views``), beside ECO 2's top with 7 (``make THREADS=7 -o dhe-finish -o dhe_slice-views
-o eco2-tree -o eco2-dhe-synth eco2-dhe-views``). Every ECO stage ran from ``121902c``, ECO 2's
synthesis from ``1444905``.

What changed
------------

=========================================  ============================================================
Change                                     Reason
=========================================  ============================================================
The timing ECO stage copies the routed     R37's ECO 1 slice met timing, and the stage wrote its result
database when nothing misses (commit       from the session in which ``extract_parasitics`` had run.
``1444905``)                               The extraction rewrites every net's wire: the slice's wire
                                           entries fell from 4,371,988 to 807,854, and sign-off then
                                           found 35,109 routing markers, 22,811 V1 enclosure markers
                                           and 19 M2 wires missing from the GDS. With misses the stage
                                           writes from a fresh session, which is why the base levels
                                           and R24 were clean
The ECO patch names the proof modules'     The gold and gate modules named their inner wires alike,
inner wires by role (``121902c``)          and ``equiv_make`` paired about 330 unrelated wires by
                                           name in every proof
The patch repeats its collection until     On R37's top, ECO 2's rounding cone holds nets that 4,096
the proof passes, up to 40 times           random patterns do not tell from base nets that differ only
(``121902c``)                              at ties. Six collections each left one false match, and
                                           the stage stopped. The seventh proved all 66 pairs
The patch maps the new cone for the        Mapped for area, ECO 2's cone took 157 cells, over its
fewest cells (``121902c``)                 limit of 149 added gates. ABC now maps on copies of the RVT
                                           views with 10 um2 added to every cell's area, so that the
                                           count decides and the area breaks ties: 147 cells
=========================================  ============================================================

The counts of wire entries were read from ``11_detail_route.odb`` and ``12_eco.odb`` of R37's ECO
1 slice, and a session that read ``11_detail_route.odb`` counted 4,371,988 before
``extract_parasitics`` and 807,854 after it. Sign-off's own notes say the same (``signoff help
layout``, *routing*: write the database before ``extract_parasitics``, which drops the router's
patches).

ECO 1's slice
-------------

The patch stage gave 30 gates and 7 flip-flops (the window limit register, on seven spare
flip-flops of the score unit's spare group), and the ECO stage buffered four base nets that the
new loads had slowed, moved no base cell and swept 5 cells (``build/eco1/dhe_slice/reports/
eco_apply.rpt``). The ECO route cleared the wires of 84,776 nets and routed the slice again in 56
minutes, 24 passes from 27,617 violations to 8 (6,683, 5,499, 824, 339 and on to 8 from the
21st on). The 8 are four M3 spacings at the pin edge strip on ``bus_data[81]`` and
``fill_data[62]``, which sign-off does not mark, as on the base slice, and four on M4 at two
macros' pins: a short of ``u_array/_0318_`` to VDD and into the WT1 macro at (41.8, 81.9) um, a
short of ``net1758`` into the FB0 macro and a spacing of ``u_array/next_activations[14]`` to it
at (75.2, 74.4 and 75.5) um. R37's route of the same patch had 5, none of them a short. From
``build/eco1/dhe_slice/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS      4.5 ps  TNS        0.0 ps  hold WNS    23.2 ps  TNS      0.0 ps
    routed                   fast     setup WNS    301.0 ps  TNS        0.0 ps  hold WNS     1.9 ps  TNS      0.0 ps
    no misses, the routed database is copied unchanged
    standard cells 83596, SLVT 21429 (25.6%)

The final database, copied from the route's, holds 4,373,907 wire entries (R37's route of the
patch: 4,371,988, its written ECO database 807,854).
``checks/eco_limits.sh`` passes (34 new logic cells against 149, 7 flip-flops on the spares'
leaves and chain places, 0 of 83,621 cells moved, the clock tree unchanged), and
``checks/scan_shift.py`` passes with the ECO's chain report (4 chains, 12,348 stages).

The whole sign-off run (``signoff run signoff/eco1_dhe_slice.toml -j 2``,
``build/signoff/r38_eco1_slice``) was ended by the kernel's out-of-memory killer after 80 minutes,
beside ECO 2's route, a CI run and the top's flat timing, when 26 checks had their verdicts. The
other checks ran in a second folder (``--only drc,gatesim,mutants,goals,faults,levels``,
``build/signoff/r38_eco1_slice_rest``). Shortened from both:

================  ============================================  ==================================
Check             R38                                           R37
================  ============================================  ==================================
``lock``,         pass                                          pass
``design``,
``bench``,
``coverage``,
``mutants``,
``size``
``frozen``,       pass (``gatesim`` 10 of 10)                   pass
``equiv``,
``rtl``,
``gatesim``,
``crossings``
``structure``,    pass                                          pass
``placement``,
``grid``,
``macros``,
``parasitics``,
``corners``
``slack``,        pass                                          pass
``clocks``,
``sdc``,
``constrained``,
``exceptions``
``power``,        pass                                          pass
``ir``
``drc``           pass on the 77 of 384 windows that the deck       22,811 V1 enclosures and more
                  ran (its pending row goes)
``lvs``           open: 1 short, VDD to ``u_array/_0318_``      19 database wires missing from
                  at the WT1 macro; the GDS holds every wire    the GDS
``routing``       open: 4 markers on M4 at the WT1 and FB0      35,109 markers
                  macros' pins (3 shorts, 1 spacing)
``electrical``    open: 5 slew pins at SS, worst 0.3614 ns      5 pins, worst 0.3613 ns
``goals``         not judged: the first run was ended before    --
                  it, and the second had no die area figure
``record``        not run                                       fails
================  ============================================  ==================================

From the first run's log::

    fail rules/Short/M4: 3 in .../routing/violations.txt: VDD and u_array/_0318_ at 41.855 81.900 um, inst:u_feature_buffer/u_fb0/macro and net1758 at 75.160 74.412 um, ...
    fail shorts: 1 shorts: VDD to u_array/_0318_ on V4 at 41.916 81.900 um
    fail shorts: 1 shorts: VDD to u_array/_0318_

The V1 enclosure, minimum area and corner markers of R37 are gone, so their cause was the
database written after the extraction. The short is the route's own: the new patch moved the
ECO route onto other tracks at the WT1 macro's M4 pins, where the base slice's route also left
an M4 spacing. It was not repaired. A trial on a copy of the route (4 threads), which cleared the
wires of ``u_array/_0318_`` and ``net1758`` and routed again in detail, was ended by the kernel's
out-of-memory killer in its first pass and has no result. A repair stage for the route's shorts,
and ECO 1's top routed again on the repaired slice, are the next steps.

ECO 1's top was not laid out. Its route on the new ECO 1 slice's abstract (stage
``eco1-dhe-route``) was started beside ECO 2's and stopped in its third pass, after 88 minutes,
when ECO 2's route showed that passes on these tops take far longer than on the base's route and
that the two could not both end with time for sign-off. It would also have been routed against
a slice that carries a short to VDD. ECO 1's top therefore stands as R36 (R32's top routed again
on R24's ECO 1 slice), built from the RTL before the repairs.

ECO 2's top
-----------

ECO 2's tree was synthesized again from the repaired RTL with its patch, which applied unchanged:
82,626 cells by the size check's count. The patch stage paired the 8 changed inputs of the
requantizer's output register, proved 66 matched nets in its seventh collection and gave 147 new
gates. The ECO stage placed them, sized 5, swept 26 cells that the new cone left without loads
(23 gates and 3 buffers of the requantizer), moved no base cell and marked 131 of the 304 touched
nets for the route (``build/eco2/dhe/reports/eco_apply.rpt``). The ECO route cleared the wires
of 105,494 nets and routed the top again in 178 minutes at 7 threads, beside ECO 1's routes and
sign-off runs: 24 passes from 39,372 violations to 24 (8,233, 6,036, 696, 322, 235, 140 and on
to 53 from the 14th pass, then 24 from the 22nd). Passes 10 and 11 took 15 and 11 minutes each,
where the base route's later passes took 1 to 4. All 24 violations are M6 shorts of NoC data
wires: 17 over slice 2 at x 533 to 539 um (``noc_tdata[90]``, ``[98]``, ``[103]`` and
``[145]``, into the slice's obstruction and its VDD and VSS straps), 3 of ``noc_tdata[212]`` at
slice 2's south edge (513.5, 218.9) um, and 4 at the edges of the channel between slices 1 and 2
(``noc_tdata[241]``, ``[250]``, ``[292]`` and ``[294]`` at x 490.6 and 500.2 um), the classes
of R37's base route. The picture (``build/eco2/dhe/dhe_routed.png``, ``make
eco2-dhe-image_routed``):

.. image:: ../doc/images/eco2_dhe_routed_r38.png

From ``build/eco2/dhe/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS   -124.3 ps  TNS    -3276.6 ps  hold WNS    -7.3 ps  TNS    -17.0 ps
    routed                   fast     setup WNS    103.9 ps  TNS        0.0 ps  hold WNS   -14.5 ps  TNS   -348.9 ps
    swapped                  slow     setup WNS    -78.8 ps  TNS     -571.3 ps  hold WNS    -7.3 ps  TNS    -17.0 ps
    swapped cells       159, 0 new, moved or resized
    hold misses at 118 endpoints are left listed: the routed wires stand
    extracted                slow     setup WNS    -78.8 ps  TNS     -571.3 ps  hold WNS    -7.3 ps  TNS    -17.0 ps
    extracted                fast     setup WNS    103.9 ps  TNS        0.0 ps  hold WNS   -14.5 ps  TNS   -348.9 ps
    standard cells 104390, SLVT 19001 (18.2%)

The worst setup path is the base's class at the ingress's configuration gate copy
``icg_leaf_7`` from ``stage_hidden[10]`` (-78.8 ps, R37's base -53.5 ps), on the route's new
wires; then the reduction's group register from ``ready_k`` (-55.3 ps) and the requantizer's
output register, which takes the new rounding logic (-51.5 ps at ``out_value[2]``, R35: -53.2
ps). ``checks/eco_limits.sh`` passes (147 new gates against 149, no flip-flop, 0 of 104,394
cells moved, 26 removed, the clock tree and chains unchanged).

The checks of ``signoff/eco2_dhe.toml`` ran in groups, each in its own folder:
``lock,design,size,bench,coverage,mutants`` (``build/signoff/r38_eco2_function``),
``structure,slack,electrical,parasitics,corners`` (``r38_eco2_a``), ``equiv,rtl,gatesim,
crossings,frozen`` (``r38_eco2_c``), ``grid,placement,macros,power,ir,levels,goals``
(``r38_eco2_d``), ``lvs,routing,antenna`` (``r38_eco2_e``), ``sdc,constrained,exceptions``
(``r38_eco2_s``) and ``clocks`` (``r38_eco2_b``). The first start of ``r38_eco2_e`` was ended by
the kernel's out-of-memory killer and started again in its folder, and the first start of
``r38_eco2_s`` was stopped to make room for it and started again after ``r38_eco2_a`` ended.
``drc`` was not run. Shortened from their reports:

================  ============================================  ==================================
Check             R38                                           R35 (on R32)
================  ============================================  ==================================
``lock``,         pass                                          pass
``design``,
``bench``,
``coverage``,
``mutants``
``size``          open: 82,626 cells against 54,000             open
``structure``,    pass                                          pass
``parasitics``,
``corners``
``equiv``,        pass (``gatesim`` 20 of 20 items)             pass (``gatesim`` 10 of 10)
``rtl``,
``gatesim``,
``crossings``,
``frozen``
``placement``,    pass, 686.05 mW                               pass, 686.32 mW
``grid``,
``macros``,
``power``
``slack``         open: setup -78.8 ps (24 endpoints, 0.572     open: setup -53.2 ps; hold -13.1
                  ns); hold -7.3 ps at SS (4), -12.3 ps at TT   ps at FF
                  (11), -14.5 ps at FF (118)
``electrical``    open: 194 slew pins at SS, worst 0.4887 ns    open: 134 pins, worst 0.512 ns
``ir``            open (``tool:``): 4.3984% and 4.654%          open: 4.397% and 4.652%
``lvs``           fails: 2 shorts, VDD and VSS to five NoC      pass
                  wires at the route's M6 shorts
``levels``        fails: no slice run judged the slice's GDS    --
``goals``         not judged: a run in groups has no bench or   --
                  ECO figures
``routing``       open: 25 markers, the route's 24 M6 shorts    open: 40 markers, no short
                  and an M3 corner spacing in the spine; the
                  trace finds 5 shorts of VDD and VSS to NoC
                  wires
``clocks``        fails: clock-pin slew at TT 67.1 ps on 1 pin  pass
                  (``u_ingress/node_info[6]``, the base's
                  pin)
``sdc``,          no result: stopped unfinished at the          pass
``constrained``,  session's end
``exceptions``
``drc``           not run                                       not run
================  ============================================  ==================================

``checks/ir_spread.sh`` on the final database with ``r38_eco2_d``'s power table
(``build/ir_spread/eco2_dhe``)::

    ir_spread: drop/VDD 0.697 % (at most 1.5), 4.88 mV at clkbuf_4_7__f_noc_clock_free_8 (523.5840, 207.0900) um
    ir_spread: drop/VSS 0.659 % (at most 1.5), 4.61 mV at wire19660 (436.2120, 177.6600) um
    PASS ir_spread: VDD and VSS within 1.5% with the hardened blocks' current spread along their supply pins

``checks/scan_shift.py`` passes on the final database (5 chains, 121,783 stages).

``checks/flat_timing.sh`` across ECO 2's top and R37's slice (``build/eco2/flat_timing``) ended its
session in ``func`` at SS and was stopped in the FF session to free memory for the sign-off
groups::

    flat_timing: func SS: setup WNS -78.8 ps, TNS -672.0 ps
    flat_timing: func SS: hold WNS -37.8 ps, TNS -750.6 ps

The worst setup path is the configuration gate copy that sign-off reads, and the worst hold path
runs out of ``u_slice4/res_residual[6]`` into ``g_lane[4].u_edge_result/out_data[54]``.

Base top: IR and flat timing
----------------------------

Sign-off's ``ir`` check of the top ran again on R37's top with ``signoff`` 1.6d (``--only ir``,
``build/signoff/r38_top_ir``, 36 minutes) and gave the figures of R37's run, so its ``tool:``
row stands::

    fail drop/VDD: 4.3984 % (at most 1.5), 30.8 mV at u_slice5 (370.728, 95.528)
    fail drop/VSS: 4.6541 % (at most 1.5), 32.6 mV at u_slice7 (870.264, 95.912)

``checks/flat_timing.sh`` ran on R37's two final netlists and SPEFs. Its first start ended its
session in ``func`` at SS (``build/flat_timing/func_SS.log``) and was stopped in the next, at FF,
to free memory for the routes::

    flat_timing: func SS: setup WNS -65.9 ps, TNS -339.8 ps
    flat_timing: func SS: hold WNS -30.3 ps, TNS -596.4 ps

The worst setup path is the first slice's scan input link from ``u_noc_port/odd_slot[61]`` to
``u_slice3``'s first chain flip-flop through the slice's own hold buffers (sign-off at the top
reads -39.6 ps at the slice's pin), and the worst hold path runs out of ``u_slice6/res_sum[44]``
into ``g_lane[6].u_edge_result/out_data[44]``. The FF and shift sessions have no result: a
second start was ended by the kernel's out-of-memory killer in its first session, beside two top
routes and three sign-off runs, and was stopped in its second.

Not done
--------

- ECO 1's top was not laid out on R37's base (above), and ECO 1's slice keeps its route's short
  to VDD at the WT1 macro: a stage that clears the nets of the route's shorts and routes them
  again, then ECO 1's top routed on the repaired slice's abstract, come next.
- ``drc`` of ECO 2's top and of the base top, the FF and ``shift`` sessions of flat timing on
  both tops, ``checks/sync_stages.sh`` on ECO 2's top and the scan shift of the base slice's final
  database were not run to a result.
- The hand-off collections, ``make signoff`` from a clean checkout and release 1.0 were not made.
- The GDS of both base levels was streamed again, so the slice's own sign-off run no longer
  judges the slice GDS that the tops hold; a new whole run of the slice, which ``record`` also
  needs with ``--record``, was not made.
