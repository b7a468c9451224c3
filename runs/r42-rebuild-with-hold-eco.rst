R42: both levels built again from synthesis, with a hold ECO in the ECO stage
=============================================================================

R42 builds the design from an empty build folder on a new machine: the slice from synthesis to
its views, the top from synthesis on, and ECO 1's slice. The ECO stage of every level and
revision gained a hold ECO on the routed database (``flow/scripts/eco_hold.tcl``, ``96dc774``),
and the comments of the top's pin, global route, hold, overflow, clock tree and stitch scripts
and of the route repair were rewritten to say what each step does and why (``003a083``,
``a605491``, ``be0830b``; comment lines only).

Commands and commits:

- slice: ``make THREADS=10 dhe_slice-detail_route`` (synthesis to detailed route; the stages'
  ``.commit`` files name ``4557819``, ``003a083``, ``a605491`` and ``a605491-dirty``, whose files
  read by these stages are the same but for comment lines of the stitch script), ``make THREADS=10
  dhe_slice-eco`` and ``make THREADS=10 dhe_slice`` at ``96dc774`` for its ECO, finish, views,
  reports and abstracts, and ``make THREADS=10 dhe_slice-image_routed`` at ``be0830b``;
- top: ``make THREADS=4 dhe-synth`` at ``4557819``, then ``make THREADS=11 -o dhe_slice-views -o
  dhe_slice-abstract -o dhe_slice-finish dhe-views dhe-image_routed``, its scan to pin stages at
  ``96dc774`` and the rest at ``be0830b`` (the hold stage's comment alone differs);
- ECO 1's slice: ``make THREADS=4 -o dhe_slice-finish eco1-dhe_slice-views``, its synthesis at
  ``96dc774`` and the rest at ``be0830b``.

A first top command without the ``-o`` options took the slice's stamps, written at 10 threads, as
out of date at 11 and ran the slice's scan to power stages again and started its global
placement; it was stopped 20 s in. The slice's stages through global placement were run again at
10 threads, which put back the stamps of the first run (no later stage was out of date after it),
and the slice's ``7_global_place.odb`` of the first run was copied back, since the database of the
run again differed from it in its bytes. Every later slice database is from the first run; the
``.commit`` files of the stages run again name ``96dc774``.

What changed
------------

=========================================  ============================================================
Change                                     Reason
=========================================  ============================================================
The ECO stage repairs hold on the routed   The stage swapped threshold voltages alone and left hold
database after its swaps                   misses listed (R37's slice: -8.8 ps at FF at 5 endpoints;
(``flow/scripts/eco_hold.tcl``)            R41's top: -19.1 ps at FF at 118 and -32.6 ps at SS at 12).
                                           Each endpoint that misses hold on the stage's extraction
                                           takes ``BUFx2_ASAP7_75t_R`` buffers at its load pin, one at a
                                           time, up to four and within its setup slack; the buffers are
                                           legalized with every other cell fixed, the wires of the nets
                                           whose pins changed are dropped, and those nets are routed
                                           again by the incremental global route and the detailed
                                           router. Clock nets are not touched
Comments of the top's scripts and the      They told the story of runs; they now say what each step
route repair                               does and why. Only comment lines changed
=========================================  ============================================================

Slice
-----

.. image:: ../doc/images/dhe_slice_routed_r42.png

The slice synthesized to 72,688 cells, as R37's. Its global route stage read setup -98.1 ps at SS
on the global routes and -20.3 ps after repair, and fast-corner hold -25.3 ps after its hold
repair had read 12.0 ps on its own estimates (1,265 hold buffers). The detailed route took 2,545 s
at 10 threads: 24 passes from 28,601 violations to 6. From ``build/dhe_slice/reports/eco.rpt``,
``eco_hold.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS    -43.0 ps  TNS    -1066.7 ps  hold WNS    20.8 ps  TNS      0.0 ps
    routed                   fast     setup WNS    306.9 ps  TNS        0.0 ps  hold WNS   -22.0 ps  TNS   -292.4 ps
    swapped                  slow     setup WNS      2.4 ps  TNS        0.0 ps  hold WNS    20.8 ps  TNS      0.0 ps
    swapped cells       6, 0 new, moved or resized
    hold misses         37 endpoints
    hold buffers        60 (BUFx2_ASAP7_75t_R)
    nets routed again   92
    buffered, unrouted       fast     setup WNS    306.9 ps  TNS        0.0 ps  hold WNS    -8.5 ps  TNS    -35.6 ps
    router violations   3 after the ECO route
    extracted                slow     setup WNS      2.4 ps  TNS        0.0 ps  hold WNS    20.8 ps  TNS      0.0 ps
    extracted                fast     setup WNS    306.9 ps  TNS        0.0 ps  hold WNS    -3.5 ps  TNS     -4.4 ps
    standard cells 84353, SLVT 21390 (25.4%)

The ECO stage took 1,048 s. Its detailed route of the 92 nets ran 8 min 47 s at 10 threads (peak
17.0 GB), from 98 violations in its first pass to 3 from the fifth on, where the route before it
had left 6: two M4 spacings and an end-of-line spacing of ``u_array/weights[224]`` and
``u_array/next_activations[14]`` at the WT1 and FB0 macros. The extracted hold misses are three
SRAM inputs, ``u_kv_bank/u_k1/macro/addr_in[6]`` (-3.5 ps), ``u_kv_bank/u_k0/macro/addr_in[3]``
(-0.9 ps) and ``u_kv_bank/u_k1/macro/we_in`` (0.0 ps).

A weakness of the hold ECO: its stopping test reads each endpoint's slack in the session, where the
new buffers' nets carry no parasitics, and it listed no endpoint as left, while the same session's
report read -8.5 ps at FF after the buffers and the extraction -3.5 ps. A second round on the
endpoints that still miss, and a list of them from a fresh search, are not in the script yet.

The slice's whole sign-off run (``signoff run signoff/dhe_slice.toml --record --out
build/signoff/r42_slice``, 2,041 s, before its pending rows were brought to R42) ends::

    SIGNOFF FAIL dhe_slice (not signed off): 23 passed; failed: ir; open: routing, slack, clocks, electrical

``ir`` failed only on its pending row, since removed: the drop is 0.678% (4.75 mV) against 1%
(R37: 1.019% on VDD). ``lvs``, ``drc`` (77 of 384 windows), ``rtl``, ``gatesim``, ``equiv``,
``mutants``, ``sdc``, ``constrained`` and ``exceptions`` pass. Open: ``slack`` (hold -3.5 ps at FF
at the three SRAM inputs above; setup +2.4 ps), ``electrical`` (4 slew pins at SS, worst
``u_attention/u_key_sequencer/_1338_/A`` 0.3359 ns against 0.32 ns), ``routing`` (the 3 M4
markers above) and ``clocks``: 2 of 353 port registers lie over the skew limit at every corner,
worst ``fill_kind_kv[0]`` 81.6 ps after the mean of ``clk`` at SS against 44.45 ps, where R37's
lay within 35.9 ps; the clock-pin slew at TT is 52.7 ps (R37: 68.6 ps on one pin). The run
wrote its 15 figures to ``runs/signoff.csv`` (``--record``).

Top
---

The top synthesized at ``4557819`` in 210 s. Its stages took: pins 87 s, global placement 1,043 s,
detailed placement 1,329 s, clock stage 840 s and global route stage 1,608 s, at 11 threads; the
detailed route started at 18:29 and had ended two passes (39,018 and 7,391 violations) at 19:40, slowed by a dry run of
continuous integration beside it, and was ended by the landing. The ECO stage, with its hold ECO,
finish and views have not run on R42's top. From ``build/dhe/reports/clock_tree.rpt`` and
``global_route.rpt``::

    tree built           slow setup WNS   -423.0 ps  TNS    -24301.4 ps  hold WNS  -120.5 ps  TNS  -30116.6 ps
    setup repaired       slow setup WNS   -298.5 ps  TNS    -11868.2 ps  hold WNS  -120.5 ps  TNS  -30105.5 ps
    hold repaired        slow setup WNS   -298.5 ps  TNS    -11871.8 ps  hold WNS    10.2 ps  TNS       0.0 ps
    hold buffers        6476
    overflowing gcells  1
    routed globally      slow setup WNS   -163.6 ps  TNS    -14182.2 ps  hold WNS   -18.5 ps  TNS    -281.0 ps
    chains trimmed       slow setup WNS   -172.3 ps  TNS    -14674.8 ps  hold WNS   -18.5 ps  TNS    -318.4 ps
    hold buffers        971
    overflowing gcells  0 after hold repair
    hold repaired        slow setup WNS   -172.3 ps  TNS    -14530.8 ps  hold WNS     1.7 ps  TNS       0.0 ps
    hold repaired        fast setup WNS     93.7 ps  TNS         0.0 ps  hold WNS    -1.7 ps  TNS      -1.7 ps

R41's clock stage had repaired setup to -40.9 ps and its global route read -57.8 ps. On R42 the
worst class at both stages is the reduction's tree gate: ``u_back_end/u_reduction/u_tree_gate/
icg_leaf_12/ENA`` (-172.3 ps on the global routes), then the reduction's ``group`` and
``owner_group`` registers and ``tree_valid``, ``icg_leaf_11/ENA`` (-94.6 ps) and
``u_noc_port/u_even_beat_gate/icg_leaf_12/ENA`` (-111.1 ps). The clock stage split the tree gate
into four copies (``Split u_back_end/u_reduction/u_tree_gate/icg into 4 copies, one a leaf``);
R41's placement had not split it. A scratch query of ``10_global_route.odb``
(``/var/cache/probe42/redgate.tcl``, not committed) reads the copies at x 470.0 um (the original),
545.6, 691.0 and 783.6 um, y 166.9 to 183.9 um, and the enables of ``icg_leaf_11`` and
``icg_leaf_12`` driven from one repair buffer, ``wire20943``, at x 642.4 um; ``tree_valid`` sits at
x 780.6 um beside ``icg_leaf_12``. That is R40's class (its tree gate 335 um east of its enable's
driver). The clock stage gives each NoC gate's copy a copy of its enable gate, but not the copies
of a split clk gate, so one enable net runs up to 330 um east to them. Mending it in the clock
stage needs a run of the top from its clock stage; none was made in this session.

ECO 1's slice
-------------

ECO 1's patch applied to R42's slice as before: 30 gates and 7 flip-flops on seven spare
flip-flops, 1 reconnected input (``build/eco1/dhe_slice/reports/eco_apply.rpt``). The ECO route
cleared 85,562 nets and routed the slice again in 4,688 s at 4 threads, leaving 5 violations; the
route repair's first round cleared 3 nets and left 4, its second 8, and the first was kept (3,138
s). The 4 left are M3 spacings at the pin edge strip (y 0.24 um) on ``fill_data[55]`` and
``bus_data[98]``. On the repaired route the ECO stage read setup +2.2 ps at SS and hold +3.4 ps at
FF, so it swapped nothing and ran no hold ECO::

    routed                   slow     setup WNS      2.2 ps  TNS        0.0 ps  hold WNS    22.0 ps  TNS      0.0 ps
    routed                   fast     setup WNS    323.5 ps  TNS        0.0 ps  hold WNS     3.4 ps  TNS      0.0 ps
    no misses, the routed database is copied unchanged

Sign-off's ``lvs``, ``slack``, ``routing`` and ``electrical`` on it (``signoff run
signoff/eco1_dhe_slice.toml --only lvs,slack,routing,electrical --out
build/signoff/r42_eco1_slice``, 532 s) pass every item; ``routing`` and ``electrical`` failed only
on their pending rows (R39's 3 M4 markers and 5 slew pins), under which nothing failed any more,
and both rows were removed. The rest of its whole run was not made on R42.

Not run
-------

ECO 1's top and ECO 2's top were not laid out on R42's base: each needs the finished base top,
and ECO 2's full route took about three hours in R38. R42's top has no sign-off run, no flat
timing and no own check; R41's open sign-off groups (``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``routing``, ``drc``) and its flat timing at FF and in ``shift`` were not run
again, since R41's databases were not on this machine.

Continuous integration
----------------------

A dry run of ``.ci/run`` on a clean clone of ``2efbf86`` with an empty ``HOME`` passed its 19
steps in 1,689 s, beside the top's detailed route and ECO 1's slice.
