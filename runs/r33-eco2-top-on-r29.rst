R33: ECO 2 on R29's top, with its new cells sized
=================================================

R33 applies ECO 2 (round-half-to-even in the requantizer) to R29's routed top, which replaced
R23 as the base top after R27 had applied ECO 2 to R23. The patch and its synthesis are R25's
(their stamps match). The eco stage now sizes the new cells for setup with every base cell held
(commit ``ef6583b``, from the study in R30's record): before, ECO 2's 135 new gates kept the
drive that synthesis gave them for area, on paths that the base had closed at about zero slack.
Every stage ran with 8 threads (``make THREADS=8 -o dhe-finish -o dhe_slice-views -o
dhe_slice-finish eco2-dhe-views``) beside R32's clock tree, global and detailed route on 7: the
patch, eco, route and swap stages from ``ef6583b``, and the finish and views from ``5924894``.

The eco stage
-------------

From ``build/eco2/dhe/reports/eco_apply.rpt``::

    edits: 135 gates, 0 registers, 8 reconnected inputs
    new gates in SLVT  135
    new cells           135, tie cells 0
    swept cells         79
    repair buffers      0
    sized new cells     9 of 135
    moved base cells    0
    rerouted nets       128 of 342 touched

The route
---------

The ECO's route clears every wire and routes the top again with the base stages' settings. It
ran 24 passes in 86 minutes; the violations after each were 40,685, 8,794, 6,782, 1,206, 583, 331,
149, 114, 85, 58, 42, 40, 40, 31, 30, 30, 28 (five passes), 16 and 14 in the last three. The 14
lie on three NoC data wires, the classes of R29's own route: ``noc_tdata[399]`` and
``noc_tdata[423]`` come down M7 in the column of a VDD strap above its end at y 357.3 um over
slice 1 and short to VDD there (13 markers), and ``noc_tdata[213]`` meets a channel keep-out
between slices 1 and 2 on M6 at x 500.2 um. R29's database has no keep-out in those columns,
since R32 brought them in after it.

The first finish stopped with a segmentation fault: ECO 2's database starts from the finished
base, whose slices already stood on the slice build's abstract, read as a library of its own, and
the stage read that library again and then removed a first library that was no longer there. The
finish now takes a finished top as it stands (commit ``5924894``), and ran again in 262 s.

Timing
------

From ``build/eco2/dhe/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS   -162.3 ps  TNS    -2041.0 ps  hold WNS   -25.1 ps  TNS  -1386.4 ps
    routed                   fast     setup WNS     89.6 ps  TNS        0.0 ps  hold WNS    -9.7 ps  TNS   -271.5 ps
    swapped                  slow     setup WNS    -52.1 ps  TNS     -636.7 ps  hold WNS   -25.1 ps  TNS  -1386.4 ps
    swapped cells       247, 0 new, moved or resized
    hold misses at 248 endpoints are left listed: the routed wires stand
    extracted                slow     setup WNS    -52.1 ps  TNS     -636.7 ps  hold WNS   -25.1 ps  TNS  -1386.4 ps
    extracted                fast     setup WNS     89.6 ps  TNS        0.0 ps  hold WNS    -9.7 ps  TNS   -271.5 ps
    standard cells 105997, SLVT 19815 (18.7%)

The worst paths of ``clk`` end at the requantizer's output register, which takes the new rounding
logic: ``out_value[7]`` at -52.1 ps and ``out_value[3]`` at -46.0 ps (R27 on R23: -123.8 ps at
``out_value[3]``). Those of ``noc_clk`` are the base's register slice gate enables (the skid gate
at -51.6 ps). The ECO's route moves every wire, so the base's hold repair no longer fits them:
248 endpoints miss hold at SS on the flow's extraction, against R29's 163.

ECO limits
----------

``checks/eco_limits.sh`` on R29's and R33's final databases (``make eco2-limits``)::

    eco_limits: limit gates   135 new and 0 reused spare logic cells, at most 149: met
    eco_limits: limit flops   0 new and 0 reused spare flops, at most 8: met
    eco_limits: limit moved   0 of 106064 existing cells moved (0.00%), at most 1% (1060), 79 removed: met
    eco_limits: limit clock   0 changes to the clock tree of 4251 cells (0 cells added), at most 0: met
    eco_limits: limit leaf    0 of 0 new or reused flops off the existing clock leaf nets, at most 0: met
    eco_limits: limit chains  0 of 0 new or reused flops off the chains, 0 other chain faults, at most 0: met
    PASS eco limits

Sign-off
--------

The checks of ``signoff/eco2_dhe.toml`` were run in groups, each with its own folder and up to two
jobs, beside R32's stages and sign-off groups: ``--only structure,slack,electrical,parasitics,corners``
(``build/signoff/r33_a``), ``equiv,rtl,gatesim,crossings,frozen`` (``r33_c``),
``grid,placement,macros,power,ir`` (``r33_d``), ``lvs,routing,antenna`` (``r33_e``, one job),
``sdc,constrained,exceptions`` (``r33_s``) and ``clocks`` (``r33_b``). Shortened from their
reports:

================  =====================================  =====================================
Check             R33 (ECO 2 on R29)                     R27 (ECO 2 on R23)
================  =====================================  =====================================
``structure``,    pass                                   pass
``parasitics``,
``corners``
``equiv``,        pass                                   pass
``rtl``,
``crossings``,
``frozen``
``gatesim``       pass, 10 of 10                         pass, 10 of 10
``placement``,    pass                                   pass
``grid``,
``macros``
``power``         pass, 686.06 mW                        pass, 684.74 mW
``slack``         open: setup -57.3 ps from              open: setup -123.8 ps at the
                  ``egr_ready`` into the step control's  requantizer's ``out_value[3]`` (60
                  state (148 endpoints), the             endpoints), hold -33.8 ps at SS (151)
                  requantizer's ``out_value[7]`` at      and -18.4 ps at FF (75)
                  -52.1 ps; hold -9.0 ps at SS (22
                  endpoints), -3.3 ps at TT (1) and
                  -9.7 ps at FF (90)
``electrical``    open: 138 slew pins at SS, worst       open: 162 slew pins at SS, worst
                  0.468 ns, the NoC data inputs' first   0.483 ns
                  buffers
``ir``            open: 4.397% and 4.652%, the base's    open: 4.397% and 4.652%
``lvs``           open: 1 short, VDD to ``noc_tdata``    open: 2 shorts
                  ``[399]`` and ``[423]`` at the strap
                  ends over slice 1
``antenna``       not applicable to the kit              not applicable to the kit
``drc``           not run                                not run
================  =====================================  =====================================

The setup misses fall in three groups (``timing/func/SS/sta.tsv``): the step control's state from
``egr_ready`` (-57.3 ps to -25.0 ps), the base's class; the requantizer's output register from its
third stage's terms (``out_value[7]`` -52.1 ps, ``out_value[3]`` -46.0 ps, ``out_value[0]`` -24.3
ps), the ECO's new rounding logic; and the register slice's gate enables from the NoC reset
synchronizer (-51.6 ps), R29's class, which R32 moved. The hold misses are the NoC inputs into the
skid registers at SS and the slices' result outputs into the edge result lanes at FF. The first
flop of scan chain 4, R29's worst hold endpoint, is off the list after the ECO's full reroute.

``clocks``, ``routing`` and ``sdc,constrained,exceptions`` have no result on R33. The kernel's
out-of-memory killer ended the routing check beside R32's sign-off groups, after its ``lvs`` had
finished, and the ``clocks`` and constraint groups were stopped to leave memory for R32's ``lvs``.
The ECO keeps R29's clock tree cell for cell and the base's constraints, whose groups pass on
R29 and R32 (``sdc``, ``constrained``, ``exceptions``) and leave only the clock-pin slew open in
``clocks`` on R29.

Scan shift
----------

``checks/scan_shift.py dhe --database build/eco2/dhe/final/final.odb --report
build/eco2/dhe/reports/scan_chains.rpt --no-faults``::

    scan_shift: dhe: 5 chains, 121782 stages, 179 s
    scan_shift: PASS on build/eco2/dhe/final/final.odb

Flat timing was not run on R33.

What follows
------------

- ECO 2 on R32's top, whose strap-end keep-outs and reset synchronizer place take the lvs short
  and the register slice's gate enables off; the ECO's route clears every wire and routes the
  top again, so it keeps the base's keep-outs from the database.
- The requantizer's output register after the new rounding logic (-52.1 ps): the nine gates after
  the sum's last bit (R25's record) now stand on the critical path with their drive sized.
