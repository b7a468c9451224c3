R41: the top rebuilt with NoC pins on every eighth M7 track, routed without violations
======================================================================================

R41 rebuilds the base top from its pin stage on R37's synthesis, scan netlist, floorplan and
macros, with R37's slice, to take away R40's short of ``noc_tdata[472]`` and the setup paths
that R40's clock stage and scan stitch made. The top ran with 12 threads (``make THREADS=12 -o
dhe-macros -o dhe_slice-views -o dhe_slice-abstract -o dhe_slice-finish dhe-finish dhe-views
dhe-image_routed``): from its pin stage to its clock stage at ``65c1291``, its global route
stage again at ``f5c2088``, and from its stitch stage on at ``ba9d394``. Its placement report,
shift report and placement picture ran with 4 (``make THREADS=4 -o dhe-detail_place dhe-report
dhe-report_shift dhe-image``). ECO 1's top and ECO 2's top were not laid out again on R41
(below).

What changed
------------

=========================================  ============================================================
Change                                     Reason
=========================================  ============================================================
The NoC pins stand on every eighth M7      R40's global route put ``noc_tdata[471]``, ``[472]`` and
track, not every sixth: x 340.6 to 653.1   ``[473]`` in one gcell column over slice 1 with room for two,
um (``65c1291``)                           and ``[472]`` shorted to VDD in the detailed route. Every
                                           eighth track had routed without overflow in R40's trials
The global route and hold stages route 30  R40's one overflowing NoC wire went on to a 90-minute detailed
congestion rounds on overflow off the      route and its short. The spine, where every layer is the
spine, and stop if it stays                top's, is left to the detailed router (``f5c2088``; the first
(``flow/dhe/overflow.tcl``)                form, which stopped on any overflow, stopped R41's first
                                           global route on one spine gcell at the feature broadcast,
                                           x 898.3 um, y 201.8 um)
The clock stage takes the buffers off the  R40's reduction tree gate stood at x 777 um after detailed
enables of the clock gates that it splits  placement, 335 um east of its enable's driver; its copies
into copies, before its slew repair        stood from x 465 to 782 um, and the enable ran east through
                                           three buffers and back west through three more (-352 ps
                                           when the tree was built, -224.4 ps in the final report)
The clock stage's setup repair runs with   On R40's tree the repair took the buffers off a 750 um scan
``-skip_buffer_removal``                   link in the NoC FIFO and ended at -973.2 ps at SS, where the
                                           tree had left -352.0 ps (1.676 ns of slew at sign-off); the
                                           scan link into ``u_slice3`` fell the same way to -519.6 ps
A chain that goes on into the slices ends  R41's first clock stage (from ``65c1291``) left chains 0 and 1
on the free flop nearest its first         ending at x 50 and 104 um, linked to ``u_slice3``'s scan
slice's scan input (``ba9d394``)           inputs at x 986 um: -186.3 ps at SS on the global routes,
                                           through the slice's clock model. The long link now joins two
                                           top flops on one tree
=========================================  ============================================================

The overflow gate was tried in a scratch session on R41's clock stage database: on R40's
congestion report after the trim it finds ``noc_tdata[472]``'s gcell at (398.43, 253.65) um off
the spine and on R41's first report none, and a missing report counts none, since the router
writes one only when some gcell overflows. No committed test runs it.

The first form's run
--------------------

The first run, from ``65c1291``, placed the top against the new pins and built its tree. The
clock stage took one buffer off the enables of its 4 split gates (the reduction tree gate was
not split on this placement), and its setup repair went from -307.2 ps to -102.3 ps at SS,
where R40's had gone from -352.0 ps to -973.2 ps. Its global route overflowed in one gcell, in
the spine at the feature broadcast, and the stage stopped there, as that form's gate was made
to; no NoC wire overflowed. With the gate moved off the spine (``f5c2088``) the global route
stage ran again and read setup -186.3 ps at SS on the scan link into ``u_slice3/scan_in[0]``
(-148.6 ps into ``scan_in[1]``), from ``g_lane[0].u_edge_fill/out_data[109]`` at x 50 um through
17 wire buffers; every other endpoint stood at -47 ps or better. That run was stopped in its
hold repair, and the stitch was changed (``ba9d394``).

The top
-------

The pin stage put the NoC pins from x 340.62 um (``noc_clk``) to 653.07 um, 0.512 um apart but
at the M7 straps (``build/dhe/logs/pins.log``). Global placement took 1,065 s, detailed placement
470 s, the clock stage 710 s, the global route stage 1,547 s (its hold repair included), the
detailed route 4,265 s (16 passes), the timing ECO stage 264 s, the finish 309 s and the views
353 s.

The stitch kept 8 free flops for the ends of chains 0 to 3 and 2 for chain 4. The clock stage
took one buffer off the split gates' enables and inserted 6,309 hold buffers. From
``build/dhe/reports/clock_tree.rpt`` and ``global_route.rpt``::

    tree built           slow setup WNS   -313.2 ps  TNS    -11168.4 ps  hold WNS  -129.5 ps  TNS  -31173.9 ps
    setup repaired       slow setup WNS    -40.9 ps  TNS      -221.8 ps  hold WNS  -129.5 ps  TNS  -31220.0 ps
    hold repaired        slow setup WNS    -37.8 ps  TNS      -199.2 ps  hold WNS    10.2 ps  TNS       0.0 ps
    hold buffers        6309
    overflowing gcells  1
    routed globally      slow setup WNS    -57.8 ps  TNS     -7959.0 ps  hold WNS   -19.3 ps  TNS    -100.9 ps
    overflowing gcells  1 after the trim
    hold buffers        1019
    overflowing gcells  0 after hold repair
    hold repaired        slow setup WNS    -57.8 ps  TNS     -8315.0 ps  hold WNS    -8.9 ps  TNS      -8.9 ps

The one overflowing gcell before the hold repair lies in the spine at (898.3, 201.8) um, on ten
nets of the feature broadcast (capacity 8, usage 10); none lies off the spine, and after the hold
repair's route none overflows. The detailed route went from 38,696 violations after its first
pass to 467 after the fourth, 2 from the ninth to the 14th, 8 after the 15th and 0 after the
16th (R40: 3 at the end, R37: 36).

The timing ECO stage swapped 127 cells. From ``build/dhe/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS    -58.9 ps  TNS    -2883.1 ps  hold WNS   -31.8 ps  TNS    -62.1 ps
    routed                   fast     setup WNS    115.7 ps  TNS        0.0 ps  hold WNS   -19.5 ps  TNS   -452.4 ps
    swapped                  slow     setup WNS    -59.0 ps  TNS     -224.8 ps  hold WNS   -31.8 ps  TNS    -62.1 ps
    swapped                  fast     setup WNS    122.6 ps  TNS        0.0 ps  hold WNS   -19.5 ps  TNS   -453.8 ps
    swapped cells       127, 0 new, moved or resized
    hold misses at 120 endpoints are left listed: the routed wires stand
    standard cells 104877, SLVT 18719 (17.8%)

The worst setup endpoints of clk in ``final.rpt`` are R37's class: the ingress's configuration
gate copy ``u_ingress/u_config_gate/icg_leaf_7/ENA`` (-59.0 ps), the step control's state
register (-36.9 ps at ``state[1]``) and the reduction's group register (-22.2 ps). No scan link
is among them. noc_clk's worst setup is -26.1 ps, a scan input of the FIFO
(``g_entry[3].odd_word[313]``). The worst hold is ``scan_in[4]`` into the FIFO's write word
(-31.8 ps at SS), then the slices' result outputs into edge result lanes (-15.5 ps at SS).

The routed picture (``build/dhe/dhe_routed.png``) shows the NoC wires coming straight down over
slices 1 and 2, from x 340 to 653 um, to the spine.

.. image:: ../doc/images/dhe_routed_r41.png

Sign-off
--------

The checks of ``signoff/dhe.toml`` ran in groups from 00:35, each in its own folder under
``build/signoff/``: ``lvs`` (``r41_top_lvs``, 912 s), ``structure,slack,electrical,parasitics,
corners`` (``r41_top_a``), ``routing,antenna`` (``r41_top_routing``), ``equiv,rtl,gatesim,
crossings,frozen`` (``r41_top_c``), ``clocks`` (``r41_top_b``), ``sdc,constrained,exceptions``
(``r41_top_s``) and ``grid,placement,macros,power,ir,levels,bench,goals`` (``r41_top_d``). About
twenty minutes in, the disk filled (the groups' copies of the layout beside the folders of
earlier runs and of R40's stopped ``drc``), and every check still running ended in an error or a
killed process. Old sign-off folders were deleted, and the groups whose checks had not ended
ran again: ``slack,electrical,parasitics,corners`` (``r41_top_a2``), ``clocks``
(``r41_top_b2``), ``sdc,constrained,exceptions`` (``r41_top_s2``), ``routing`` (``r41_top_routing2``),
``rtl,gatesim`` (``r41_top_c2``, 2,525 s) and ``ir,levels,goals,placement,bench`` (``r41_top_d2``). The
function checks (``lock``, ``design``, ``size``, ``coverage``, ``mutants``) judge the RTL and the
synthesized netlist, which R41 takes from R37 unchanged, and were not run again. ``drc`` was not
run. Shortened from their reports:

================  ============================================  ==================================
Check             R41                                           R40
================  ============================================  ==================================
``structure``,    pass                                          pass
``parasitics``,
``corners``,
``equiv``,
``crossings``,
``placement``,
``grid``,
``macros``,
``power``,
``bench``,
``rtl``,
``gatesim``
(16 of 16)
``goals``         pass: 3 of 3 items                            error of the grouping
``lvs``           all items pass; the run fails only on the     open: one short, VDD to
                  pending row set for R40's short, which is     ``noc_tdata[472]``
                  removed
``slack``         open: setup -59.0 ps at SS (34 endpoints,     open: setup -265.5 ps, hold -18.1
                  0.402 ns), ``u_ingress/stage_hidden[0]`` to   ps at FF
                  ``u_config_gate/icg_leaf_7/ENA``; hold -32.6
                  ps at SS (12), -25.0 ps at TT (10) and -19.1
                  ps at FF (118), worst ``scan_in[4]`` into
                  ``u_noc_port/write_word[260]``'s scan input
``electrical``    open: 39 slew pins at SS (12 at TT, 1 at      open: 73 pins, worst 1.676 ns
                  FF), worst ``place12696/A`` 0.4286 ns
``ir``            open under the ``tool:`` row: 4.3973% and     the same class, 4.398% and
                  4.6517%                                       4.6523%
``levels``        open: no slice run has judged the slice's     open
                  GDS as streamed again in R38
``clocks``,       no result: running again at the landing       ``clocks`` 16 of 16 items,
``sdc``,                                                        ``sdc`` group pass, ``routing``
``constrained``,                                                open (3 markers)
``exceptions``,
``routing``
================  ============================================  ==================================

``ir`` was tried again on R40 with signoff 1.6d before R41 finished (``r40_top_ir2``, 2,120 s):
4.398% and 4.6523%, as before, so its ``tool:`` row stays. A ``drc`` run on R40 with two jobs
had checked 429 of its 740 windows after about three hours and was stopped, with no verdict, to
free its cores for R41's groups.

``checks/scan_shift.py dhe --database build/dhe/final/final.odb`` passes (5 chains, 121,783
stages, its bad input caught). ``checks/sync_stages.sh`` passes on the clock stage's database and
on the final database: every one of the 17 synchronizer bits has both stages on one leaf, the
second at most 0.1 ps ahead at slow, fast and typical. ``checks/ir_spread.py`` with the instance
powers of ``r41_top_d`` reads 0.564% on VDD (at the clock trunk's head) and 0.649% on VSS (at a
noc_clk tree buffer). ``checks/ir_sum.sh`` was not run on R41.

Flat timing on R41
------------------

``checks/flat_timing.sh`` (``LOGS=build/flat_timing/r41_base``) ran its ``func`` session at SS
beside the sign-off groups; with 5 GB of memory left it was stopped in its FF session, so its FF
and ``shift`` sessions have no result. From its output::

    flat_timing: func SS: setup WNS -59.0 ps, TNS -293.8 ps
    flat_timing: func SS: hold WNS -44.3 ps, TNS -2686.5 ps
    flat_timing: func SS: worst setup path into the slices -7.0 ps, to u_slice6/u_attention/u_softmax_weight/lane_factors[50]$_DFFE_PP_/SI
    flat_timing: func SS: worst hold path into the slices 106.0 ps, to u_slice3/command_step$_SDFF_PN0_/D
    flat_timing: func SS: worst hold path out of the slices -44.3 ps, to g_lane[0].u_edge_result/out_data[54]$_DFF_P_/D
    FAIL flat_timing: func SS: setup WNS -59.0 ps, hold WNS -44.3 ps

Setup into the slices is -7.0 ps (R40: -161.7 ps on the scan link into ``u_slice3``). Hold out
of the slices into the edge result lanes is -44.3 ps at SS (R40: -38.4 ps).

What is open
------------

- Setup -59.0 ps at SS at the ingress's configuration gate copy, R37's class, and the step
  control's state register; hold at ``scan_in[4]`` into the FIFO's write word (-32.6 ps at SS)
  and out of the slices into the edge result lanes (-44.3 ps at SS in flat timing). The timing
  ECO stage swaps threshold voltages alone and adds no hold buffer.
- 39 slew pins at SS; ``ir`` under its ``tool:`` row; ``levels``; ``drc`` not run.
- ECO 1's top (R39) and ECO 2's top (R38) stand on R37's top with its NoC shorts. Built again
  from this commit, both would start from R41's top; neither was.
