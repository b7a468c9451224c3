R14: the slice routed to GDS with the channels at 50% and 25%
=============================================================

The slice RTL of R5 was taken from synthesis to GDS with 8 threads: synthesis through detailed
route on commit ``d500374``'s slice scripts (channels held to 50% for the weight and feature
pairs and 25% for the K and V pairs) with the detailed route bounded at 24 passes (commit
``dc8a397``), then the ECO, finish, views and the routed picture on the ECO stage of commit ``c21e56e``
(an earlier ECO of commit ``d2dfded`` is described below). The ECO stage's rule for hold misses
at more than 200 endpoints does not apply to this slice, which has no hold miss.

Tool lines (``build/dhe_slice/reports/detail_place.rpt``, ``clock_tree.rpt``,
``global_route.rpt``, ``detail_route.rpt``, ``eco.rpt``, ``final.rpt`` and the stage logs)::

    after setup repair       default  setup WNS      1.1 ps  TNS        0.0 ps  hold WNS    10.6 ps
    [INFO RSZ-0032] Inserted 6354 hold buffers.
    legalized                slow     setup WNS      2.4 ps  TNS        0.0 ps  hold WNS    22.3 ps
    legalized                fast     setup WNS    276.5 ps  TNS        0.0 ps  hold WNS     6.1 ps
    overflowing gcells  0 routed
    repaired                 slow     setup WNS     -7.4 ps  TNS      -12.5 ps  hold WNS    22.1 ps
    repaired                 fast     setup WNS    283.7 ps  TNS        0.0 ps  hold WNS     4.4 ps
    SLVT 20821 of 82517 cells (25.2%), no swap needed
    [INFO DRT-0267] cpu time = 05:06:41, elapsed time = 01:23:46, memory = 11751.54 (MB)
    router violations   27
    routed                   slow     setup WNS    -74.0 ps  TNS    -3575.4 ps  hold WNS    16.2 ps
    routed                   fast     setup WNS    269.8 ps  TNS        0.0 ps  hold WNS     2.2 ps
    [INFO RSZ-0051] Resized 91 instances: 0 up, 0 up match, 0 down, 91 VT
    swapped                  slow     setup WNS    -64.7 ps  TNS    -1988.7 ps  hold WNS    16.2 ps
    no hold miss and no cell moved, the routed wires stand
    Swapped 91 cells on the routed database
    extracted                slow     setup WNS    -64.7 ps  TNS    -1988.7 ps  hold WNS    16.2 ps
    extracted                fast     setup WNS    269.7 ps  TNS        0.0 ps  hold WNS     2.2 ps
    standard cells 82583, SLVT 20912 (25.3%)

.. image:: ../doc/images/dhe_slice_routed_r14.png

Detailed route
--------------

The router's violations after each pass were 34,017, 10,576, 10,414, 3,584, 2,142, 1,669, 1,269,
1,065, 938, 890, 603, 453, 335, 250, 214, 125, 109, 109, 98, 53, 35, 28, 28, 27 and 27: the
24-pass bound ended it in 84 minutes. R11, with the channels at 30% and 20%, had 95 left after
23 passes and then spent over an hour in one pass. The 27 left are 15 metal spacing, 6 shorts,
3 end-of-line keep-outs, 2 cut spacings and 1 end-of-line spacing, on M3 around x = 82 to 104 um
and y = 42 to 53 um in the strip, where R11's stayed too.

ECO
---

The ECO stage extracted the routed slice and found setup missing by 74.0 ps at 119 endpoints,
most of them the K and V write-data registers. Two earlier forms of the stage did not end: with
resizing, and with the last gasp's 47 size-ups and two hold buffers within its 3 ps margin, the
incremental detailed route stopped on a connectivity break in ``bus_data[102]`` and then
``bus_data[101]``, nets that no change touched (R6's trial had stopped the same way), and a swap
made before the incremental global route had started crashed in the router's callback. The
stage now starts the incremental global route first, repairs setup by threshold-voltage swaps
alone (91 cells) and leaves the wires as they are, applying the swaps in a session of its own
(see below). Setup stays short by 64.7 ps after extraction at the finish, at the K and V banks'
write-data registers. (A first finish read -54.4 ps on a database that had lost the wires of 186
nets.)

Sign-off
--------

The first whole ``signoff run signoff/dhe_slice.toml -j 6`` ran on the GDS that the ECO stage of
commit ``d2dfded`` gave, and was stopped after 14 minutes once its ``parasitics`` and ``lvs``
verdicts showed 186 nets open: that stage had started the incremental global route before its
threshold-voltage swaps, and the router's callback dropped the wires of every net of a swapped
cell. The detailed route's own database has none unwired (a count of nets without wires in
``11_detail_route.odb`` and ``12_eco.odb``: 0 and 186). Its verdicts up to then, with that
defect in the GDS::

    PASS  lock, size, crossings, design, equiv, placement, grid, coverage, bench, corners,
          exceptions, sdc
    FAIL  structure    6 of 7 items passed
            fail pending/*: nothing fails under the pending row dhe_slice:structure: remove the row
    FAIL  constrained  19 of 20 items passed
            fail pending/*: nothing fails under the pending row dhe_slice:constrained: remove the row
    FAIL  lvs          4 of 7 items passed
            fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS
            fail shorts: 4 shorts: VDD to u_q_store/_0831_ to u_q_store/bank[1698] to ...
            fail opens: 186 of 83899 nets open
    FAIL  parasitics   0 of 3 items passed
            fail SS: 186 of 83819 loaded nets have no or partial parasitics
    OPEN  electrical   9 of 13 items passed (252 pins over the slew limit at SS, worst 0.4771 ns
                       on u_q_store/_6160_/A2)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.054383 ns, u_attention/read_busy to u_kv_bank/write_data[8];
                 20 of 25881 endpoints miss, by 0.3789 ns in all
    OPEN  clocks       8 of 10 items passed (159.12 ps clock-pin slew at TT on 2 pins, against
                       60 ps)
    N/A   rebuilt, frozen, antenna

The rows for ``structure`` and ``constrained`` are removed: R6's failures there (unstitched
chains, an unbuffered scan enable) are gone. The ECO stage now writes its swaps to a list and
applies them to the routed database in a session of its own, without the router
(``flow/scripts/eco_swap.tcl``), and the slice was taken through ECO, finish and views again on
that stage (commit ``c21e56e``), with every net routed (0 unwired).

The second whole run, ``signoff run signoff/dhe_slice.toml -j 7``, on that GDS, ended in
31 minutes::

    SIGNOFF FAIL dhe_slice (not signed off): 20 passed; failed: ir, drc, lvs, record; open:
    routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults
    FAIL  lvs          6 of 7 items passed
            fail shorts: 4 shorts: VDD to u_q_store/_0831_ to u_q_store/bank[1698] to ...
    FAIL  drc          3 of 4 items passed
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (93.52, 53.12)
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row dhe_slice:ir: remove the row
            (drop/VDD 0.63543 % (at most 1), drop/VSS 0.54443 %)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dhe_slice: run once with --record
    OPEN  routing      4 of 13 items passed (the router's 27 violations, 6 shorts among them,
                       at x = 82 to 97 um and y = 45 to 54 um)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.064696 ns, u_attention/read_busy to
                 u_kv_bank/write_data[120]; 79 of 25881 endpoints miss, by 1.989 ns in all
    OPEN  clocks       8 of 10 items passed (159.77 ps clock-pin slew at TT on 2 of 12,332
                       pins, u_kv_bank/write_ce[2], against 60 ps)
    OPEN  electrical   9 of 13 items passed (269 pins over the slew limit at SS, worst 0.483 ns
                       on u_q_store/_6160_/A2, against 0.32 ns)
    PASS  lock, size, structure, placement, crossings, design, grid, equiv, bench, coverage,
          parasitics, corners, macros, exceptions, constrained, sdc, gatesim, rtl, power,
          mutants

The sign-off's setup slack equals the finish stage's (-64.7 ps). The IR row is removed: R6 dropped 2.06%
on VDD, and this slice, with M6 straps every 5.4 um across the strip, drops 0.64%. Every miss but ``record``
has its row in ``signoff/pending``; ``record`` asks for a run with ``--record``, which is kept for
a level that is signed off. The drc, lvs and routing misses all sit in one spot of the strip,
where q store and sequencer nets cross.

A third whole run, ``signoff run signoff/dhe_slice.toml -j 8`` on commit ``07765a8``, judged the
GDS that the finish streamed again on commit ``1ccacb1`` (the stream fix changes nothing in the
slice's layout) and ended in 31 minutes with the same figures::

    SIGNOFF FAIL dhe_slice (not signed off): 21 passed; failed: record; open: routing, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  ir           2 of 2 items passed
    OPEN  slack        35 of 36 items passed (-0.064696 ns, u_attention/read_busy to
                       u_kv_bank/write_data[120]; 79 of 25881 endpoints miss)

Every miss but ``record`` is open under its pending row.

``checks/scan_shift.py`` on the final slice netlist (``build/dhe_slice/final/final.odb``)::

    scan_shift: dhe_slice: 4 chains, 12332 stages, 161 s
    scan_shift: bad input slice_chain_faults caught: 11 failures, as expected
    scan_shift: PASS

Full-repair ECO study
---------------------

``runs/studies/eco_full_repair.patch`` (against ``flow/scripts/eco.tcl`` of commit ``92271ac``)
was tried on this route's ``11_detail_route.odb`` with 8 threads, outside the flow. On the
extracted parasitics it moved 5 registers that the tree had left on trunk nets (among them
``u_kv_bank/write_ce[2]``, the clock check's worst pin) to a leaf below, and its repairs read::

    routed                   slow     setup WNS    -74.0 ps  TNS    -3575.4 ps  hold WNS    16.2 ps
    [INFO RSZ-0034] Found 99 slew violations.
    [INFO RSZ-0038] Inserted 146 buffers in 98 nets.
    [INFO RSZ-0051] Resized 92 instances: 56 up, 0 up match, 0 down, 36 VT
    setup repaired           slow     setup WNS      6.8 ps  TNS        0.0 ps  hold WNS    16.2 ps
    [INFO RSZ-0032] Inserted 2 hold buffers.

with 237 cells legalized (largest move 15.2 um). Its detailed route, on the nets of the changed
cells and of the router's 27 violations, did not converge: in its first pass the count went from
0 at 20% of the die to 1,101,879 at 30% and 2,472,423 at 80%, with the router at 20 GB, and it
was stopped (the same route in a session of its own, from a database written after the
incremental global route, went the same way). The machine's memory ran out while it ran, and the
top's sign-off run beside it was killed. The repairs that the slice needs are thus known and
small, but an incremental detailed route that keeps the routed wires is still missing; the
flow's ECO stage stays as it was.

What follows
------------

The write-data paths into the K and V banks need a stage or placement closer to the banks; the
M3 violations in the strip call for the strip's density to come down further (the
``region_density`` row). The ECO's incremental detailed route needs a cure for the connectivity
break on the ``bus_data`` nets before hold buffers or resized cells can be routed on a routed
slice.
