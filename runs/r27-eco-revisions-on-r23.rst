R27: ECO 1's top and ECO 2's route on R23's top
===============================================

R27 builds both ECO revisions on the routed base of R23 (R22's slice under R23's top) as far as
their GDS and views, and runs their sign-off checks in groups. ECO 1's top is R23's routed top
streamed and timed with R24's ECO 1 slice. ECO 2 is R25's edited database of R23's top, whose
full ECO route R25 had stopped after 16 of 24 passes, routed again to its end. Each revision
ran in a build of its own, a copy of R23's and R22's builds with the revision's stages beside
them.

ECO 1's top
-----------

R23's ``dhe`` build was copied into R24's build, and ``make THREADS=4 -o dhe-finish -o dhe-views
-o dhe_slice-views -o dhe_slice-finish -o eco1-dhe_slice-views eco1-dhe-views`` ran from commit
``7a7f46c`` (finish 288 s, views 401 s). The ``-o eco1-dhe_slice-views`` keeps R24's ECO 1 slice
views, which a comment change in ``flow/eco/apply.tcl`` after R24 would otherwise have rebuilt.
From ``build/eco1/dhe/reports/final.rpt``::

    extracted                slow     setup WNS    -91.9 ps  TNS    -1218.7 ps  hold WNS   -48.6 ps  TNS  -5441.5 ps
    extracted                fast     setup WNS     45.7 ps  TNS        0.0 ps  hold WNS   -34.6 ps  TNS  -2002.6 ps

These are R23's own figures but for the fast hold TNS (-1.988 ns in R23), which the ECO 1
slice's fast model moves.

The revision's tree (``build/eco1/tree``) had been made at commit ``ef8c398``, before the RTL
change that loads the reduction's last counts in the ingress (``6c0bf2c``), so the first ``rtl``
run on ECO 1's top failed (31 of 23,064 registers' next states differ, 25 registers of the final
netlist without a partner, all of them the new count registers and the reduction's group
counter). ``make eco1-tree`` made the tree again from commit ``7df8f12``. The slice's RTL, the
bench and ECO 1's patch are the same at both commits, so R24's slice stands as it was built; the
slice stages' stamps in that build are stale and were not run again.

ECO 2's route
-------------

R25's build was brought to commit ``7a7f46c`` and ``make THREADS=6 -o dhe-finish -o dhe-views -o
dhe_slice-views -o dhe_slice-finish eco2-dhe-route`` ran the eco stage again (132 s, the same 135
gates, 79 swept cells and 128 rerouted nets, after the same comment change) and the full ECO
route, which cleared the wires of 106,641 nets and routed them again. Its detailed route took 118
minutes on 6 threads (peak 16.0 GB) beside the other runs, and its violations after each of
its 24 passes were 28,003, 7,763, 6,145, 1,251, 619, 388, 250, 144, 87, 87, 75, 68, 68, 58, 57,
57, 55, 60, 58, 58, 58 and 52 in each of the last three::

    nets cleared        106641
    router violations   52

All but one of the 52 markers lie on NoC data wires, in the places of R23's 27:
``noc_tdata[205]``, ``[217]`` and ``[202]`` at the channel keep-outs between slices 1 and 2 (x
500.6 um, y 345.6 to 353.3 um, M2 to M6), ``noc_tdata[427]``, ``[50]`` and ``[451]`` at the ends
of the top's M7 VDD straps over the north slices (y 357.3 um), ``noc_tdata[119]`` against VSS at
y 334.2 um and ``noc_tdata[295]``. The other is a short of VDD to the reduction's ``net17862`` on
M3 in the spine, at (456.0, 181.7) um.

The swap, finish and views stages then ran from commit ``cbea297``, whose eco stage leaves the
routed layout's hold misses listed at any count (``make THREADS=6 ... eco2-dhe-views``; finish
278 s, views 366 s). From ``build/eco2/dhe/reports/eco.rpt``::

    routed                   slow     setup WNS   -232.2 ps  TNS    -3234.3 ps  hold WNS   -42.7 ps  TNS  -3862.0 ps
    routed                   fast     setup WNS     58.8 ps  TNS        0.0 ps  hold WNS   -18.4 ps  TNS   -552.9 ps
    swapped                  slow     setup WNS   -123.8 ps  TNS    -1697.0 ps  hold WNS   -42.7 ps  TNS  -3862.0 ps
    swapped cells       168, 0 new, moved or resized
    hold misses at 250 endpoints are left listed: the routed wires stand
    extracted                slow     setup WNS   -123.8 ps  TNS    -1697.0 ps  hold WNS   -42.7 ps  TNS  -3862.0 ps
    extracted                fast     setup WNS     58.8 ps  TNS        0.0 ps  hold WNS   -18.4 ps  TNS   -552.9 ps
    standard cells 105517, SLVT 20167 (19.1%)

The worst setup paths are the requantizer's output register (``out_value[3]`` -123.8 ps,
``out_value[7]`` -95.2 ps, ``out_value[2]`` -62.5 ps), which takes the new rounding logic, as
R25's cell-delay comparison had foreseen (77 ps later than the base). The hold misses are R23's
classes: the register slice's skid and output registers from the NoC inputs at SS (-42.7 ps at
``out_data[1]``) and the slices' outputs into the near fill lanes.

``make eco2-limits`` on the final database::

    eco_limits: limit gates   135 new and 0 reused spare logic cells, at most 149: met
    eco_limits: limit flops   0 new and 0 reused spare flops, at most 8: met
    eco_limits: limit moved   0 of 105584 existing cells moved (0.00%), at most 1% (1055), 79 removed: met
    eco_limits: limit clock   0 changes to the clock tree of 4056 cells (0 cells added), at most 0: met
    eco_limits: limit chains  0 of 0 new or reused flops off the chains, 0 other chain faults, at most 0: met
    PASS eco limits

Sign-off
--------

The checks of ``signoff/eco1_dhe.toml`` and ``signoff/eco2_dhe.toml`` were run in groups, each
with its own folder under the revision's build, beside R26. Shortened from their reports:

================  =====================================  =====================================
Check             ECO 1's top (R23 with R24's slice)     ECO 2 (R23 routed again)
================  =====================================  =====================================
``structure``     pass                                   pass
``equiv``         pass                                   pass
``rtl``           pass (14 of 71,719 compare points on   pass
                  random cycles)
``gatesim``       pass, 8 of 8                           pass, 10 of 10
``crossings``     pass                                   pass
``frozen``        --                                     pass
``placement``,    pass                                   pass
``grid``
``macros``        pass on the third finish (below)       pass
``power``         pass, 684.46 mW                        pass, 684.74 mW
``parasitics``,   pass                                   pass
``corners``
``sdc``,          pass                                   pass
``constrained``,
``exceptions``
``slack``         open: setup -91.9 ps (R23's skid gate  open: setup -123.8 ps at the
                  copy), hold -29.5 ps at SS (124        requantizer's ``out_value[3]`` (60
                  endpoints) and -23.6 ps at FF (162)    endpoints), hold -33.8 ps at SS (151)
                                                         and -18.4 ps at FF (75)
``electrical``    open: 152 slew pins at SS, worst       open: 162 slew pins at SS, worst
                  0.479 ns                               0.483 ns
``ir``            fails: 4.395% and 4.650%               fails: 4.397% and 4.652%
``lvs``           fails: 1 short, VDD to the two NoC     open: 2 shorts, VDD to two NoC wires
                  wires of R23 over slice 1              and a reduction net, VSS to a third
``routing``       fails: 73 markers (below)              fails: the route's 52 violations
``antenna``       not applicable to the kit              not applicable to the kit
``clocks``,       not run                                not run
``drc``
================  =====================================  =====================================

ECO 1's top needed two changes to its finish stage before ``macros`` passed. The top is laid out
on R22's abstract, and its database kept that abstract as the slices' master, so ``macros``
found 11 differences from the ECO 1 slice's LEF (the obstructions on the threshold-voltage
layers and on the metals). The finish stage now reads the slice build's abstract as a library of
its own and gives it to the slices (commit ``1b40acb``); sign-off then still compared the first
library's master, which it finds by name, and the stage now removes that library after the swap
(commit ``b8d6e61``). The third finish and views ran from that commit (finish 268 s), and
``macros`` and ``lvs,routing`` ran on it. The timing, function and power groups ran on the first
finish, whose netlist, parasitics and placement the later finishes do not change.

``routing`` on ECO 1's top finds 73 markers. 50 lie within 1 um of the north slices' pin edges
(y 212.5 to 213.2 um, on M3 and M4, at slices 1, 2 and 3), where the top's fill lane rows and a
fill lane clock net meet obstructions of the ECO 1 slice's abstract that R22's abstract does not
have: the ECO's full route moved the slice's wires near its pin edge, and the top was routed on
R22's abstract. ``lvs`` traces no short there. The rest are R23's own NoC wires. The ECO 1
revision's top thus needs its routes near the slices' pin edges checked against the ECO 1
slice, either by keeping the slice's ECO route inside the base abstract's obstructions there or
by routing the top's wires there again.

Flat timing and scan
--------------------

``checks/flat_timing.sh`` with each revision's final netlists and SPEF files, one session a mode
and corner (``TOP_NETLIST``, ``TOP_PARASITICS``, ``SLICE_NETLIST`` and ``SLICE_PARASITICS`` set
to the revision's builds)::

    ECO 2   FAIL flat_timing: func SS: setup WNS -123.8 ps, hold WNS -33.8 ps
            flat_timing: func SS: worst hold path into the slices 54.8 ps, to u_slice5/bus_data_q[127]$_DFF_P_/D
            flat_timing: func SS: worst hold path out of the slices -15.6 ps, to g_lane[6].u_edge_result/out_data[14]$_DFF_P_/D
            FAIL flat_timing: func FF: hold WNS -18.4 ps
            flat_timing: func FF: worst hold path into the slices -9.6 ps, to u_slice4/fill_data_q[32]$_DFF_P_/D
            flat_timing: func FF: worst hold path out of the slices -5.3 ps, to g_lane[6].u_edge_result/out_data[42]$_DFF_P_/D
            PASS flat_timing: shift SS: no negative setup or hold slack
    ECO 1   FAIL flat_timing: func SS: setup WNS -91.9 ps, hold WNS -29.5 ps
            flat_timing: func SS: worst hold path into the slices 49.8 ps, to u_slice1/fill_valid_q$_DFF_P_/D
            flat_timing: func SS: worst hold path out of the slices -24.6 ps, to g_lane[6].u_edge_result/out_data[36]$_DFF_P_/D

Both runs were stopped by their process groups when the machine's free memory fell to 1 GB beside
R26's sign-off groups and a CI run: ECO 2's in its last session (shift at FF), ECO 1's in its
second (func at FF), so neither has a verdict on all four sessions. ECO 2's route moved the fill
lane wires into the slices, and hold into the slices at FF reads -9.6 ps (R23: +1.3 ps).

``checks/scan_shift.py`` on ECO 2's final database with its chain report passes::

    scan_shift: dhe: 5 chains, 121782 stages, 180 s
    scan_shift: PASS on build/eco2/dhe/final/final.odb

It was not run on ECO 1's top, whose netlist is R23's.

What follows
------------

- ECO 2's requantizer: the patch's area mapping chains the range tests behind the sum's late
  bits to stay within 149 gates. A repair of the new cells alone, sizing them with the base
  cells held, would take no gate from the budget.
- ECO 1's top: the ECO 1 slice's full route changes its wires near the pin edge. Either the
  slice's ECO route keeps out of where R22's abstract is empty within about 1 um of the pin edge,
  or the top's wires there are routed again against the ECO 1 abstract.
- Both revisions: ``clocks``, ``drc`` and flat timing in all four sessions, and a move onto the
  base top that the closure work settles on (R26 came after them).
