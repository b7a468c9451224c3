R25: ECO 2 on R23's routed top
==============================

R25 takes ECO 2 (the requantizer's rounding from truncation to round-half-to-even) into R23's
routed top, whose ingress loads the reduction's last group and owner counts as configuration
registers. The base top and slice are R23's and R22's, copied into the revision's build once
R23's views were written. The patch, synthesis and function checks ran with 3 threads while the
base was being routed, and every ECO stage ran with 6.

The patch
---------

R18's third form of ``eco/eco2.patch`` applies to R23's RTL without offset. Its step gates the
increment with the range test (``in_range``) and then selects between the stepped and the
saturated value, so that two gate levels and a fan-out of 11 follow the range test, which
arrives last from the sum's carry chain. Run on R23's synthesized top, with that netlist standing
in for the base database's instance list (the base had not reached its finish), ``patch.py``
stopped::

    eco patch:   51.3 s 52 pairs proved equal, 1 not
    eco patch: FAIL signature matches still failed their proofs after six collections

Each collection refuses the nets whose signature match the local SAT proof leaves open, and
finds other matches deeper in the sum's carry chain that it cannot prove either.

The patch was therefore written again in the form that the base stage already has. The rounding
step now works on the whole part alone, ``stepped = whole + step`` with the step taken from the
half bit, the sticky bit, the lowest whole bit and ``whole != 8'h7f``, and the saturation then
selects as the floor did, ``above ? 8'h7f : below ? 8'h80 : stepped``, with ``above`` and
``below`` written as in the base RTL. The range tests thus only select a value that is ready
before them. The sticky bit is computed without a carry chain as before.

Four forms were compared on the same basis. Each was synthesized with the base settings, patched
against R23's synthesized top, and its new gates (SLVT, as the ECO stage makes them) were timed
with the base requantizer in OpenSTA at SS, with cell delays and pin loads only and no wires:

===============================================  =========  =================================
Form                                             New gates  Arrival at ``out_value`` D (ps)
===============================================  =========  =================================
base requantizer (floor)                         --         676.4
R18's third form (range test gates the step)     --         patch stopped, see above
one all-equal range test selects the step        142        810.2
step corrects the held, saturated value          135        814.1
the same, range from the base comparisons        120        790.8
stepped whole part into the base saturation      135        753.1
(committed, ``9a8b39c``)
===============================================  =========  =================================

The committed form leaves nine new gates after the sum's last bit (``_08594_``), against five
base gates there. The area mapping in ``patch.py`` maps the new cone as if every input arrived at
once, so it chains the range tests' OR gates behind the late sum bits, and no base net computes a
range test that the cone could take (the base folds its saturation into the output register's
data logic). The figures leave out wires, placement and the swap stage, so they rank the forms
and do not predict the routed slack.

On the committed form (commit ``9a8b39c``) the patched tree passes the function checks,
``signoff run signoff/eco2_dhe.toml -j 3 --only lock,design,bench,coverage,mutants``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        9 of 9 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 976 s

Lines are covered at 99.39% and branches at 98.18%, and 26 of 30 mutants and 19 of 20 control
mutants are caught, with the survivors of R23's own draw. R18's third form, run the same way
before it, gave the same figures to two decimals. ``make eco2-cases`` passes each of the five
ECO 2 runs on the patched RTL and fails each on the base RTL, and fails on its bad input, the base workload::

    PASS eco_cases: each of the 5 tests passes on the eco2 RTL and fails on the base RTL
    eco2-cases: the bad input was caught

The edits
---------

Once R23's views were written (``views.stamp`` at 02:37 UTC), its ``dhe`` and ``dhe_slice``
builds were copied into the revision's build, and ``make THREADS=6 -o dhe-finish -o dhe-views -o
dhe_slice-views -o dhe_slice-finish eco2-dhe-views`` ran the revision's stages from commit
``9a8b39c``, a dry run first showing that no base stage would run. On R23's final netlist the
patch also mapped to 135 gates::

    eco patch:   45.6 s 61 pairs proved equal, 0 not
    eco patch:   47.6 s area mapping of the new cone: 135 cells against 183
    eco patch:   47.6 s 135 new gates, 0 new registers, 8 reconnected inputs, 61 nets matched by proof

``build/eco2/dhe/reports/eco_apply.rpt``::

    edits: 135 gates, 0 registers, 8 reconnected inputs
    unused spares       0 flops, 0 gates
    new gates in SLVT  135
    new cells           135, tie cells 0
    swept cells         79
    moved base cells    0
    rerouted nets       128 of 342 touched

The sweep removes 79 base cells, against 43 on R15's top with the third form.
The top has no spare cells, so none were used.

The route
---------

The route stage cleared the wires of 106,641 nets and routed the top again with the base stages'
settings. Its global route's total overflow was 42 (M4 23, M6 13, M7 6). R23's own global route
left 10 overflowing gcells, a count of gcells rather than of overflow. The detailed route followed R23's pass for pass:

==========  ==========  ==========
Pass        R23         R25
==========  ==========  ==========
1           39,015      39,409
2           7,678       8,971
3           6,270       6,972
4           1,018       1,319
5           456         669
6           235         417
7           125         265
8           52          151
9           43          96
10          43          87
11          40          85
12          40          68
13          27          68
14          27          58
15          27          57
16          27          57
==========  ==========  ==========

The route was stopped by its process number at 04:31 UTC, after its 16th pass with 57
violations, to keep to the time set for the run. R23's route reached 27 after 13 passes and
ended there after 24. The ECO route's first pass took 30.6 minutes on 6 threads (R23's 27.7 on
8), and the 16 passes took 101 minutes. No routed database was written.

The ECO limits were checked on the edited database before its route
(``build/eco2/dhe/eco_global_route.odb``), whose placement the route does not change::

    limit gates   135 new and 0 reused spare logic cells, at most 149: met
    limit flops   0 new and 0 reused spare flops, at most 8: met
    limit moved   0 of 105584 existing cells moved (0.00%), at most 1% (1055), 79 removed: met
    limit clock   0 changes to the clock tree of 4056 cells (0 cells added), at most 0: met
    PASS eco limits

All 79 removed cells are the requantizer's, 61 gates and 18 buffers, and
``signoff/eco2_dhe.toml`` now lists them in its frozen table by name, from the check's dumps of
both databases.

What was not reached
--------------------

The swap, finish and views stages did not run, so the revision has no routed timing, GDS or
views on R23's top, and no sign-off run judged it. The rows of ``signoff/pending`` for
``eco2_dhe`` keep R18's figures on R15's top. The ECO limits were not checked on a final
database, and the scan shift and flat timing were not run.

What follows
------------

Run the route again from the same edited database with no time limit, then ``make THREADS=6
-o dhe-finish -o dhe-views -o dhe_slice-views -o dhe_slice-finish eco2-dhe-views``, the ECO
limits on the final database and ``signoff run signoff/eco2_dhe.toml`` in groups, ``drc``
last. The cell-delay comparison ranks the present form 57 ps ahead of the next, but it still
puts the output register's data 77 ps later than the base does (753.1 against 676.4 ps), so the
requantizer's register is likely to miss at SS once wired. The ``cells_moved`` goal of
``signoff/eco2_dhe.toml`` still counts 1% of R15's 115,121 cells (1,151), where the limits check
takes 1% of R23's 105,584 (1,055).
