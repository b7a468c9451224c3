R12: the top's clock tree and global route with chains stitched gate by gate
============================================================================

The top was rebuilt from synthesis through global route with 6 threads on commit ``d143c9c``,
which adds to R10's run D the scan chains stitched gate by gate (as the slice's), the scan
enable's tree built by ``repair_design``, and NoC and chain-4 pins kept clear of the M7 supply
straps. The slice's early abstract and models are those of R11's placed slice. The RTL is that of
R10, before the ingress register and the status queue of B7.

Tool lines (``build/dhe/reports/detail_place.rpt``, ``clock_tree.rpt`` and
``global_route.rpt``)::

    before setup repair      default  setup WNS   -309.5 ps  TNS   -73450.1 ps
    after setup repair       default  setup WNS   -173.0 ps  TNS   -32947.3 ps
    tree built           slow clk     registers 16905  arrival mean  988.4 ps  from  900.1 to 1063.7 ps
    legalized            slow setup WNS   -420.1 ps  TNS   -117098.5 ps  hold WNS  -140.0 ps
    legalized            fast setup WNS   -104.8 ps  TNS     -2971.4 ps  hold WNS  -106.1 ps
    standard cells      113012
    clock buffers       3393
    hold buffers        17835
    1063.35 source latency u_noc_port/u_write_pointer_sync/q[0]$_DFF_P_/CLK ^
    -512.64 target latency u_noc_port/u_even_slot_gate/icg/CLK ^
    overflowing gcells  8894
    M7             6391907        122484            1.92%             1 /  4 / 7344
    Total         14530035       2286477           15.74%            19 / 10 / 13388
    routed globally      slow setup WNS   -475.4 ps  TNS   -262712.5 ps  hold WNS  -163.3 ps

.. image:: ../doc/images/dhe_placed_r12.png

Diagnosis
---------

The placed worst group is again ingress's clear of the feature broadcast (-173.0 ps, against
-91.8 ps in R10's run D); the timing-driven placer put it further from the east-edge ports in this
run. Record B7's register stage at the ingress port removes that path from the first cycle.

Stitching gate by gate took the hold buffers of the tree stage from 20,625 (R10's run D, stopped
at the tool's limit) to 17,835, far less than the slice's halving, and hold still misses by
140.0 ps at SS after repair. The tree is the cause: registers arrive 900 to 1,064 ps after the
clock pin at SS, and a clock gate's pin in the NoC port 513 ps after it, so a gate's enable and its
branch's registers meet the rest across 550 ps of skew. The spine holds all 113,012 cells in
30 um, and the tree's branches there are long.

The global route overflows 8,894 gcells, now in the middle of the spine (x 400 to 600 um,
y 100 to 250 um) where the NoC port, the lane split and the reduction tree meet, and on M7 there
(7,344 of the overflow). The pins no longer sit on the straps. The spine's traffic is more than
its 30 um carry: the top has 86,984 cells at synthesis against the plan's 18,000.

What followed
-------------

Not done yet: a wider spine or fewer top flops (the lanes, the broadcast, the reduction and the
NoC FIFO hold 22,068), a clock tree whose gated branches are balanced against the free ones, and
a new run on B7's RTL. No detailed route of the top was run.
