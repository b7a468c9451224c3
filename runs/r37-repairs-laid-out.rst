R37: the repaired RTL laid out at both levels
=============================================

R37 takes the RTL with five repairs from synthesis to GDS at both levels, on a machine whose build
folder started empty, and routes ECO 1's slice on the new base slice. Four repairs are in the RTL
and one in the top's clock stage. The top's step control was restructured in the same pass, since
the top had to be built again from synthesis. The slice ran with 10 threads (``make THREADS=10
dhe_slice-views``), ECO 1's slice with 4 (``make THREADS=4 -o dhe_slice-finish -o
dhe_slice-views eco1-dhe_slice-views``) and the top with 9 from its scan stage on (``make
THREADS=9 -o dhe-synth -o dhe_slice-views ... dhe-views``), its synthesis with 4. Each stage's
``.commit`` file names the commit that it ran from: ``ead3af0`` to ``2415a0f`` for the slice,
``eb810a8`` for the top's synthesis, ``715b2b4`` and ``7b491b2`` for its placement, ``347c433``
for its clock tree and ``beabeae`` on for its route. The files that each stage reads are the same
at the later commits. Three slice stages carry ``-dirty``: the work tree then held edits of the
top's RTL, which no slice stage reads. ECO 1's top and ECO 2 were not laid out again (below).

What changed
------------

======================================  ================================================================
Change                                  Reason
======================================  ================================================================
The lane split counts a set's tiles     After ``rst_n`` alone the split took the tile 0 that waited in
with the configured group count read    the FIFO before the cluster's configuration arrived, and
at every tile's start (commit           counted an H 512, I 256 set with the reset configuration's 352
``5dfae89``)                            groups, so every later step read the wrong tiles. Tiles 0 and
                                        1 can still be taken early, but every step has at least 24
                                        tiles and tile 2 waits for a buffer that only its own step
                                        frees
The lane split pads a weight tile that  A tile shorter than its rows field left every slice's tile
ends before its rows field's count, a   buffer open and the free counts shifted, and a header alone
header alone included, with             with ``noc_tlast`` was never started, which hung the engine.
``fill_last`` at the header's count     A new PAD state sends the missing rows before the next header
(``5dfae89``)
The array's ``issue`` is gated with     on an abort the sequencer reads idle a cycle before the
the array's reset (``ead3af0``)         array's reset, and ``stat_issue`` rose for one cycle with
                                        ``stat_pass`` 0
Each synchronizer's two stages hang on  the clock stage had led the second stages of eight
one clock leaf, side by side, and a     ``noc_clk`` synchronizer bits about 100 ps ahead of their first
synchronizer with a stage in a gate     stages (R29 to R36), so each had 614 ps instead of 714 ps to
enable's cone leads whole (clock        resolve
stage, ``347c433``)
The step control forms its next state   R32's setup miss of 54.0 ps from ``egr_ready``, which entered
for both values of ``step_done`` and    the next-state cone at its first of six levels (R32's record)
selects by it last (``eb810a8``)
======================================  ================================================================

Each RTL repair has a directed run that fails on the RTL before it and passes after it
(``reset_sets``, ``short_odd``, ``short_even``, ``header_tile``, ``abort_issue``; the
verification document, section *Runs*), and the bench fails any run in which ``stat_issue`` is
high while ``stat_pass`` is 0. The step control's old and new module were proved equal by Yosys
(``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``: 163 of 163 points), and the
same proof leaves ``abort`` unproven when ``abort_done`` loses its WAIT_END term.

The new check ``checks/sync_stages.sh`` reads a top database after its clock tree and fails when a
synchronizer's stages hang on two leaf nets, or when a second stage is clocked more than 5 ps
ahead of its first at any corner. On the clock stage of commit ``f906c82`` run on R37's
placement, it failed with 33 faults: the second stages of ``u_drain_sync``, ``u_noc_reset_sync``
and ``u_read_pointer_sync`` led their first stages by 94.0 to 94.7 ps at SS (50.4 to 50.9 ps at
FF) on other leaves, and ``u_write_pointer_sync/q[3]`` hung on another leaf 2.4 ps ahead. Its bad
input (``tests/cases/sync_stages``) hangs one read pointer second stage one buffer up the tree and
is caught at 20.0 ps at SS.

Slice
-----

The slice synthesized to 72,688 cells (R22: 72,593). Its stages took 55 minutes, the detailed
route 35 of them in 24 passes (29,401, 6,653, 5,406, 595, 203 and on to 7 in the last five). From
``build/dhe_slice/reports/global_route.rpt`` and ``final.rpt``::

    overflowing gcells  0 routed
    repaired                 slow     setup WNS    -15.2 ps  TNS      -47.8 ps  hold WNS    11.1 ps  TNS      0.0 ps
    repaired                 fast     setup WNS    319.8 ps  TNS        0.0 ps  hold WNS   -16.8 ps  TNS    -32.1 ps
    extracted                slow     setup WNS     -0.2 ps  TNS       -0.2 ps  hold WNS    20.2 ps  TNS      0.0 ps
    extracted                fast     setup WNS    306.1 ps  TNS        0.0 ps  hold WNS    -8.8 ps  TNS    -24.2 ps
    standard cells 83567, SLVT 21396 (25.6%)

Of the router's 7 violations, 6 are M3 spacings at the pin edge (y 0.24 um) on ``fill_data[44]``,
``res_sum[2]`` and ``bus_data[86]`` against the pin strip's obstructions, and one is an M4 spacing
at the WT1 macro. R22's one short beside an M5 strap pair is gone.

.. image:: ../doc/images/dhe_slice_routed_r37.png

The whole sign-off run (``signoff run signoff/dhe_slice.toml -j 3``, ``build/signoff/r37_slice``,
55 minutes) ends SIGNOFF FAIL with 22 checks passed:

================  ==============================================  ================================
Check             R37                                             R22
================  ==============================================  ================================
``lvs``           pass (its pending row goes)                     1 short beside a strap pair
``drc``,          pass                                            pass
``gatesim``,
``mutants``,
``coverage``
``slack``         open: setup -0.2 ps at 1 endpoint, hold -8.8    setup +3.9 ps, hold -2.6 ps
                  ps at FF at 5 (scan inputs and one stage
                  index)
``electrical``    open: 10 slew pins at SS, worst 0.3244 ns       2 pins, worst 0.322 ns
``routing``       open: 1 marker (the M4 spacing at WT1)          1 marker
``clocks``        fails: one clock pin at 68.6 ps at TT           pass
                  (``u_array/u_block_scale/sequence_release``)
``ir``            fails: VDD 1.019% at a macro clock buffer on    0.788%, 0.733%
                  the north edge (220.1, 149.3) um, VSS 0.932%
``record``        fails: ``runs/signoff.csv`` has no row for      the same
                  the slice
================  ==============================================  ================================

The placement that the new netlist gave is not R22's, and the clock pin, the IR drop at the north
edge and the hold misses are new. None of them was repaired: an ECO on the slice would change its
views, from which the top was already being built.

ECO 1's slice
-------------

ECO 1's patch applied to the repaired RTL unchanged. On R37's slice the ECO stages added 31 gates
and 7 flip-flops on seven spare flip-flops, moved no base cell, and rerouted the whole slice in 56
minutes at 4 threads. The route left 5 violations, four M3 spacings at the pin edge on
``fill_data[62]`` and ``bus_data[81]`` and one M4 spacing at the FB0 macro. From
``build/eco1/dhe_slice/reports/final.rpt``::

    extracted                slow     setup WNS      5.0 ps  TNS        0.0 ps  hold WNS    25.6 ps  TNS      0.0 ps
    extracted                fast     setup WNS    301.8 ps  TNS        0.0 ps  hold WNS     2.8 ps  TNS      0.0 ps
    standard cells 83595, SLVT 21428 (25.6%)

Its frozen table named the two repair buffers that the ECO's sweep removes by R22's names; R37's
base slice calls them ``wire2248`` and ``wire2249`` (commit ``54eb3ee``), and ``frozen`` then
passes 7 of 7.

The whole sign-off run (``signoff run signoff/eco1_dhe_slice.toml -j 3``,
``build/signoff/r37_eco1_slice``) ends SIGNOFF FAIL with 23 checks passed. ``slack`` and
``clocks`` pass, so their pending rows (R24's hold misses and port skew) go, and ``frozen``,
``equiv``, ``rtl``, ``gatesim`` (10 of 10), ``ir`` and ``mutants`` pass. ``electrical`` is open on
5 slew pins (worst 0.3613 ns). ``routing``, ``lvs`` and ``drc`` do not agree with the route's own
count of 5 violations. From the run's log::

    fail rules/Corner_Spacing/M3: 6933 in .../routing/violations.txt: _015_ and net2740 at 80.271 3.342 um, ...
    fail rules/Min_Area/M2: 20890 in .../routing/violations.txt: _000_ at 82.809 105.615 um, ...
    fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 84.936 6.903 um, ...
    fail rule/V1.M2.EN.2: 22811 of 'enclosure of V1 by M2 on one side : 5nm' at (184.80, 26.41) in dhe_slice, ...
    fail rule/M3.S.6: 2217 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (184.85, 27.48) in dhe_slice, ...

The markers lie all over the slice and in rules (minimum area, via enclosure) that the router
mends with patch shapes, while the same check on the base slice's route marked 30 to 70 places a
tile and the base slice's ``drc`` passes. R24, made by the same ECO stages on R22's slice, passed
``drc`` and ``lvs``. The cause was not found in this session, and the ECO 1 slice's layout is not
fit for hand-off until it is. Its ECO limits check and scan shift pass
(``checks/eco_limits.sh``, ``checks/scan_shift.py --no-faults``).

Top
---

The top synthesized to 88,946 cells (R32: 88,840); the size check counts 82,700 against its bar
of 54,000. Global placement took 15 minutes, detailed placement 7, the clock stage 12, the global
route stage 18 and the detailed route 98 (24 passes at 9 threads beside other jobs).

The clock stage placed the first stages of 17 synchronizer bits beside their second stages, led
23 NoC registers (the 15 of R29's lead group and the first stages of their 8 synchronizer bits),
and hung 3 second stages that the tree builder had put on another leaf back on their first
stage's leaf. From ``build/dhe/reports/clock_tree.rpt``::

    legalized            slow noc_clk u_noc_port/u_drain_sync/q$_DFF_P_            first  479.8 ps  second  479.8 ps,   -0.0 ps from the first, one leaf
    legalized            slow noc_clk u_noc_port/u_read_pointer_sync/q[0]$_DFF_P_  first  479.8 ps  second  479.7 ps,   -0.1 ps from the first, one leaf
    legalized            slow clk     u_noc_port/u_write_pointer_sync/q[1]$_DFF_P_ first  948.6 ps  second  948.8 ps,   +0.2 ps from the first, one leaf
    legalized            slow setup WNS    -75.1 ps  TNS      -841.2 ps  hold WNS    10.1 ps  TNS       0.0 ps
    legalized            fast setup WNS     76.1 ps  TNS         0.0 ps  hold WNS     5.6 ps  TNS       0.0 ps

Every synchronizer's stages stand within 0.2 ps of each other at both corners. The register
slice's gate enables, which the lead group serves, are off the final report's list of misses. In
two trial runs of the clock stage at 4 threads on R37's placement, the skid gate's enable met
setup by 11.5 ps with the mended stage and missed by 1.6 ps with the stage of ``f906c82``, on
placement estimates.

The global route overflowed in 16 gcells before hold repair and in none after it, and read setup
-105.5 ps at SS and hold -25.4 ps at FF with 858 hold buffers. The detailed route left 36
violations (R32: 18): 24 on ``noc_tdata[215]`` and ``[318]`` at the keep-out of the channel
between slices 1 and 2 (x 490.6 to 500.6 um, y 284.7 and 346.6 um, M2 to M6), 10 on
``noc_tdata[101]`` and ``[103]`` over slice 2 on M6 (x 535 to 536 um, y 267.6 and 278.4 um,
shorts to the slice's obstruction and to VSS) and 2 more on NoC wires. From
``build/dhe/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS    -63.8 ps  TNS    -5829.4 ps  hold WNS   -15.6 ps  TNS    -16.7 ps
    routed                   fast     setup WNS     70.7 ps  TNS        0.0 ps  hold WNS   -24.5 ps  TNS   -433.3 ps
    swapped cells       181, 0 new, moved or resized
    extracted                slow     setup WNS    -53.5 ps  TNS     -298.6 ps  hold WNS   -15.6 ps  TNS    -16.7 ps
    extracted                fast     setup WNS     70.7 ps  TNS        0.0 ps  hold WNS   -24.5 ps  TNS   -433.3 ps
    standard cells 104269, SLVT 18716 (17.9%)

=======================================  ======================  ======================
Figure (routed and extracted, SS)        R32                     R37
=======================================  ======================  ======================
worst ``clk`` setup                      -53.0 ps (step          -53.5 ps (the ingress's
                                         control from            configuration gate copy
                                         ``egr_ready``)          ``icg_leaf_7``)
step control's state from ``egr_ready``  -53.0 ps                -38.8 ps (``state[2]``)
worst ``noc_clk`` setup                  -7.6 ps                 -21.7 ps (a FIFO scan
                                                                 input)
setup TNS                                -0.260 ns               -0.299 ns
hold at SS / FF                          -10.4 / -10.7 ps        -15.6 / -24.5 ps
router violations                        18                      36
standard cells                           106,405                 104,269
=======================================  ======================  ======================

The step control's class improves by 14.2 ps at its worst register and no longer leads the list.
``clk``'s other misses are ``u_slice3/scan_in[0]`` (-39.6 ps), the reduction's tree gate copies
(-24.1 ps and less) and registers of the reduction and SiLU stage by under 14 ps. Hold misses at
FF are on the edge and middle result lanes of slices 1 and 5 from the slices' outputs (up to
-24.5 ps) and the reduction's lane entries.

A study on copies of the global route database (scripts in ``runs/studies/r37_top_setup``, run by
hand with 3 threads) traced the three classes that the global route read worst. The stitch joins each
chain's last spine register in the west to the first slice at the east end, 847 um for
``u_slice3/scan_in[0]`` from ``u_noc_port/odd_slot[61]``, and walks the south row west to east,
408 um a link, since every slice's ``scan_in`` pins lie at its east end and its ``scan_out`` pins
at its west end. Sign-off times these links in ``func`` too, since the slice model's setup arc at
``scan_in`` has no condition on ``scan_en``. Each of the 8 beat select registers drives 512
multiplexer inputs across the spine through trees of ``BUFx2`` leaves at fanout 24, with up to
184 ps of slew. The global route stage repairs hold but not setup, and the clock stage's setup
repair had stopped on the configuration gate copy (-123.7 ps on placement estimates) without
reaching the others. Sizing and threshold swaps alone on the global routes, legalized and routed
again, took setup from -112.1 ps to -76.7 ps on the study's own route, leaving the first slice's
scan links, which only the stitch can shorten.

Sign-off
~~~~~~~~

The checks of ``signoff/dhe.toml`` ran on the finished top in groups, each in its own folder and
started as memory allowed: ``--only lock,design,size,bench,coverage,mutants``
(``build/signoff/r37_top_function``, before the layout), ``structure,slack,electrical,parasitics,corners``
(``r37_top_a``), ``sdc,constrained,exceptions`` (``r37_top_s``), ``lvs,routing,antenna``
(``r37_top_e``), ``clocks`` (``r37_top_b``), ``equiv,rtl,gatesim,crossings`` (``r37_top_c``) and
``grid,placement,macros,power,ir,frozen,levels,goals`` (``r37_top_d``). ``drc`` was started and
stopped after a minute, since its windows take longer than the session had left. Shortened from
their reports:

================  ============================================  ==================================
Check             R37                                           R32
================  ============================================  ==================================
``bench``,        pass: 8 of 8 runs, coverage 99.171% and       pass: 3 of 3 runs
``coverage``,     97.628%, mutants 26 of 30 and 19 of 20
``mutants``
``size``          open: 82,700 cells against 54,000             --
``structure``,    pass                                          pass
``parasitics``,
``corners``
``equiv``,        pass (``gatesim`` 16 of 16)                   pass (``gatesim`` 6 of 6)
``rtl``,
``gatesim``,
``crossings``
``placement``,    pass                                          pass
``grid``,
``macros``
``power``         pass, 685.91 mW                               pass, 686.21 mW
``lvs``           fails: 1 short, VSS to ``noc_tdata[101]``     pass
                  and ``[103]`` over slice 2
``slack``         open: setup -53.5 ps (35 endpoints, 0.314     open: setup -54.0 ps (18
                  ns), hold -17.0 ps at SS (2), -23.4 ps at     endpoints), hold -10.4 ps at SS,
                  TT (10), -24.0 ps at FF (120)                 -10.7 ps at FF
``electrical``    open: 199 slew pins at SS, worst 0.554 ns     open: 139 pins, worst 0.469 ns
``ir``            open (``tool:``): 4.398% and 4.654%           open: 4.397% and 4.652%
``levels``        open: the slice's own run fails               open
``goals``         not judged: a run in groups has no bench      --
                  figures
``sdc``,          pass                                          pass
``constrained``,
``exceptions``
``clocks``        open: clock-pin slew at TT 65.9 ps on 1 pin   open: 60.53 ps on 1 pin
                  (``u_ingress/node_info[6]``); port skew
                  passes (``noc_clk`` 10.2 ps at SS)
``routing``       open: 37 markers at the router's 36           open: 18 markers
                  violations; 2 shorts of VSS on V6
``drc``           not run                                       not run
================  ============================================  ==================================

The setup misses (``timing/func/SS/sta.tsv``) are the ingress's configuration gate copy
``icg_leaf_7`` from ``stage_hidden[10]`` (-53.5 ps) and ``icg_leaf_6`` (-23.2 ps), the step
control's state from ``egr_ready`` (-40.4 ps at ``state[2]``, -28.0 ps at ``state[0]``, -7.8 and
-5.9 ps at ``state[3]`` and ``state[1]``), ``u_slice3/scan_in[0]`` from ``u_noc_port/odd_slot[61]``
(-39.6 ps), the reduction's tree gate copies from ``pass[1]`` and ``ready_k`` (-24.1 ps and less),
two FIFO scan inputs on ``noc_clk`` (-21.7 and -1.9 ps), the register slice's ``out_data[57]``
from ``noc_tdata[57]`` (-3.6 ps) and ingress beat registers by under 2 ps. The hold misses at FF
are ``scan_in[4]`` into ``write_word[260]``'s scan input (-24.0 ps, the window that R32's record
gives under R31), the slices' result outputs into the edge result lanes of slices 1 and 5 (-16.2
ps and less) and the FIFO's entry words from the write words (-13.2 ps and less).

The top's power analysis drew each slice at 79.02 mW, the figure of R22's slice that
``signoff/dhe.toml`` gives; R37's slice reads 79.27 mW, which the next top run takes.

Own checks on the finished top: ``checks/sync_stages.sh`` passes (above), ``checks/ir_spread.sh``
on group ``r37_top_d``'s instance powers reads 0.696% on VDD (at a ``noc_clk`` tree buffer of the
register slice) and 0.639% on VSS, and its bad input is caught at 51.4%; ``checks/ir_sum.sh`` with
the slice's run passes at 1.715% and 1.571% against 2.5%. ``checks/scan_shift.py`` passes on the
final database (5 chains, 121,783 stages, 189 s).

Not run
-------

- ECO 1's top and ECO 2 were not laid out on R37. Each needs a route of about two hours after the
  base top, which the session did not have, and their last layouts (R36, R35) stand on R32's top
  and R22's slice, from the RTL before the repairs.
- ``drc`` of the top, flat timing across both levels, the hand-off collections and ``make signoff``
  from a clean checkout were not run. ECO 1's slice was not collected into a hand-off, and the
  cause of its routing, ``lvs`` and ``drc`` markers was not found.
- A second whole run of the slice with ``--record``, which would give ``runs/signoff.csv`` its row,
  was ended by the kernel's out-of-memory killer beside the top's detailed route and probes, with
  the first start of ECO 1's slice sign-off run; the sign-off run was started again, the
  ``--record`` run was not. ``record`` therefore still fails at both slice levels.
- None of the slice's new misses (the clock pin, the IR drop at the north edge, the hold misses)
  was repaired, and the top's causes found by the study are fixes for the next run, not made in
  this one.
