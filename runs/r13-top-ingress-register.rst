R13: the top placed with the ingress register and the status queue
==================================================================

The top was rebuilt from synthesis through detailed placement with 6 threads on commit
``ef566d7``, which adds B7's RTL (every ingress beat registered before its decode, and a queue of
status packets in egress) to the flow of R12. The slice's early abstract and models are those of
R11's placed slice. No clock tree was built on this placement.

Tool lines (``build/dhe/reports/synth_cells.rpt``, ``detail_place.rpt``, ``placed.rpt`` and
``placed_shift.rpt``)::

    standard cells       87558
    flops                22371
    before setup repair      default  setup WNS   -306.7 ps  TNS   -41404.4 ps  hold WNS     7.6 ps
    after setup repair       default  setup WNS    -34.5 ps  TNS     -719.7 ps  hold WNS     7.6 ps
    standard cells      92628
    SLVT cells          18428 (19.9%)
    utilization         38.2% placed
    setup WNS           -24.1 ps
    setup TNS           -345.8 ps
    hold WNS            7.6 ps
    shift setup WNS     359.5 ps

.. image:: ../doc/images/dhe_placed_r13.png

Worst groups after repair, before the final legalization::

    -34.5   u_back_end/u_scale_unit/s0_align, s0_a, s0_b (37 endpoints)
     -9.9   u_back_end/u_reduction/pop_lane (6 endpoints)

Diagnosis
---------

The ingress group that read -91.8 ps in R10 and -173.0 ps in R12 is gone: no path from the port
through the broadcast's clear misses. The top meets the placed target of -45 ps at SS in ``func``
with -24.1 ps, and shift meets 10 ns. What misses is the scale unit's first stage and the
reduction's pop, each by under 35 ps.

What followed
-------------

Not done yet: a clock tree and global route of this placement. R12's tree (1 ns insertion,
17,835 hold buffers) and its overflow in the spine are expected to repeat, since this RTL adds
295 flops to the spine.
