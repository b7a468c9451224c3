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

Clock tree
----------

The tree stage then ran on this placement and stopped in its final legalization, which found no
room for two of the register tree's buffers in the spine (DPL-0036 on ``clkbuf_3_5_1_clk_regs``
and ``clkbuf_3_5_2_clk_regs``). Its log lines before that::

    tree built           slow setup WNS   -577.2 ps  TNS   -536106.5 ps  hold WNS  -259.4 ps
    setup repaired       slow setup WNS   -390.8 ps  TNS   -265040.6 ps  hold WNS  -289.7 ps
    [INFO RSZ-0032] Inserted 18835 hold buffers.
    hold repaired        slow setup WNS   -390.8 ps  TNS   -280878.0 ps  hold WNS  -205.7 ps
    hold repaired        fast setup WNS    -86.2 ps  TNS      -433.1 ps  hold WNS  -177.3 ps

What followed
-------------

As in R12, the tree's skew between gated and free branches and the spine's lack of room for the
top's cells, now with 18,835 hold buffers, stop the top after placement. Not done yet: fewer top
flops or a wider spine, and a tree that balances the gated branches. No global route of this
placement was run.
