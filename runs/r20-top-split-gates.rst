R20: the top with its wide clock gates split, to GDS
=====================================================

R19's top stopped at global route with its worst setup path at the reduction's tree gate enable
(-355.3 ps at SS), a gate clocked about 550 ps ahead of the register that launches its enable
because the clock stage hung it high in the register tree and drove a line along the spine
from it. R20 splits every wide gate of ``clk`` into copies on the leaves of its registers and
takes the top from its clock tree to GDS and a whole sign-off run.

Its synthesis, scan, floorplan, placement and legalization are R19's (commit ``88ea61c``): no
input of those stages changed between ``88ea61c`` and ``c0bc19d``, and their stamps matched.
The clock tree and global route ran with 6 threads on the clock stage that commit ``2c2495d``
holds (the run started from a working tree of ``c0bc19d`` with that file changed, so its
stamps name ``c0bc19d-dirty``); detailed route and the stages after it ran with 8 threads.

Correction to R19's record
--------------------------

R19's record gave the worst setup paths of ``clk`` only. Its global route report also lists
the NoC FIFO's entry gates in the ``noc_clk`` group, missing by up to 254.1 ps
(``u_noc_port/g_entry[1].u_even_gate/icg/ENA``), so "at most -56 ps elsewhere" held for ``clk``
alone.

The clock stage's three forms
-----------------------------

``flow/dhe/clock_tree.tcl`` hangs each clock gate whose registers lie under at most three of
the register tree's sixteen leaves on the leaf at their centre. A wider gate was hung on the
lowest tree node that covered its registers and drove a buffered line along the spine. Three
forms were run from R19's legalized placement, each through global route:

==================================  ==================  ==================  ==================
Figure (global route, SS)           A: ``clk`` gates    B: NoC gates split  C: FIFO entries in
                                    split               too                 a band (study)
==================================  ==================  ==================  ==================
wide gates split                    4 into 34 copies    4 + 8 into 34 + 96  16 into 83
worst ``clk`` setup                 -69.8 ps            (stopped)           -311.6 ps
worst ``noc_clk`` setup             -253.2 ps           -247.5 ps at the    +49.7 ps at the
                                                        tree's repair       entry gates
hold buffers                        6,008               (stopped)           4,956
overflowing gcells                  81                  (stopped)           124
==================================  ==================  ==================  ==================

**A** (taken): each wide gate of ``clk`` gets a copy on every leaf that holds its registers,
at their centre, with the gate's enable and test enable; each copy drives only its leaf's
registers and is a unit of the balance. The four wide gates (the reduction's tree gate, the
ingress configuration gate and the two NoC beat gates) became 34 copies. The tree gate left the
list; ``clk``'s worst path at global route is a beat gate copy's enable (-69.8 ps at
``u_noc_port/u_even_beat_gate/icg_leaf_12/ENA``), then the reduction's fill and read pointers,
the ingress beat data and the NoC read data (-58 to -43 ps).

**B** (not taken): the NoC clock's eight wide gates, the FIFO entries' gates, split the same way
at the taps of their lines. After the tree's setup repair the entry gates still missed by
247.5 ps (A: 187.5 ps at the same point): each copy stands near its registers, but the enable,
decoded at the write pointers, now runs to copies up to 600 um away. This is the result of R15's
split study again, and B was stopped before its hold repair.

**C** (study, branch ``s20b``): the FIFO's cause is its placement. Left free, the placer put
each entry bit beside the slice that reads it, from x 7 to 763 um, so each entry gate clocks
registers along the whole spine. C held the 4,112 entry registers in a band under the NoC
register slice (122 um wide, 24.6 um tall), each at its writer's position. The entry gates then
met (+49.7 ps) with no line, but the band took the spine's middle, the reduction moved west
and its lane pops missed by 311.6 ps. A second study with the band 180 um wide and 16.7 um tall
is recorded below.

Tool lines of A (``build/dhe/reports/clock_tree.rpt`` and ``global_route.rpt``)::

    tree built           slow clk     registers 17264  arrival mean  934.6 ps  from  912.3 to  974.5 ps
    tree built           fast clk     registers 17264  arrival mean  586.8 ps  from  575.8 to  617.8 ps
    tree built           slow noc_clk registers  5165  arrival mean  574.5 ps  from  549.1 to  591.7 ps
    tree built           slow setup WNS   -317.8 ps  TNS    -39472.7 ps  hold WNS  -148.2 ps
    hold repaired        slow setup WNS   -187.5 ps  TNS     -1755.7 ps  hold WNS    10.2 ps
    hold repaired        fast setup WNS    122.9 ps  TNS         0.0 ps  hold WNS     3.8 ps
    standard cells      102524
    clock buffers       4045
    clock delay buffers 958
    hold buffers        6008
    overflowing gcells  81
    routed globally      slow setup WNS   -253.2 ps  TNS    -13469.0 ps  hold WNS    -5.7 ps
    routed globally      fast setup WNS     65.1 ps  TNS         0.0 ps  hold WNS   -11.8 ps

The 81 overflowing gcells are all NoC data wires (80) and one requantizer net, over the north
slices at x 450 to 550 um and y 200 to 360 um, where the NoC wires come down from their pins
over the S1 and S2 slices (R19: 1,371; the flow-fix study's 104 came from the same M7 setting).

A second band study (C2, ``runs/studies/fifo_band.patch``) made the band 180 um wide from the
pins' west end, so that each entry stays within three leaves, and 16.7 um tall. At global
route the entry gates missed by 28.9 ps, the reduction's lane pops by 296.8 ps, with 69
overflowing gcells and 4,789 hold buffers. The pop path in C2's legalized placement runs
between x 357 and 794 um: the placer split the reduction's pop logic between the scale unit's
ready flags in the east and the reduction's lane registers west of the band. Holding the
FIFO compact is therefore the fix for the entry gates, but it needs the reduction's control
held together as well; neither band is taken into the flow.

Detailed route, timing ECO and finish
-------------------------------------

The detailed route ran 24 passes in 104 minutes on 8 threads (peak 10.6 GB) and left 105
violations (R15: 20): 69 shorts, 32 end-of-line keep-outs and 4 spacing markers, 73 of them on
NoC data nets, almost all at x 475 to 525 um and y 250 to 300 um, where the NoC wires cross the
north row over the S1 and S2 channel and meet the channel's and the slices' obstructions on
M2 to M6. Their count fell to about 120 by the 12th pass and stayed there.

The timing ECO stage swapped 411 cells' threshold voltage for setup and left hold to the tree.
It timed the routes on a SPEF whose clock line nets had lost their wire nodes: the clock stage
names each trunk and line buffer's output net after the buffer, and the timer reads a SPEF
node ``NAME:N`` of such a net as pin ``N`` of instance ``NAME`` (over a thousand STA-1652
warnings). It therefore read hold as -96.3 ps at SS and -65.8 ps at FF at 1,804 endpoints. The
finish stage was rerun with those 183 nets renamed ``NAME_net`` before its SPEF (commit
``7b61113``; the eco stage does the same since ``9b079f2``, after this run), and read::

    extracted                slow     setup WNS   -179.2 ps  TNS    -2400.9 ps  hold WNS    -0.7 ps
    extracted                fast     setup WNS    122.6 ps  TNS        0.0 ps  hold WNS    -5.9 ps
    standard cells 102524, SLVT 19461 (19.0%)

against R15's -273.2 ps of setup and -73.5 ps of hold at FF. The worst paths after extraction:
the NoC FIFO's eight entry gates (-179.2 to -140.4 ps, ``noc_clk``), the NoC register slice's
output data (-39.6 ps), the ingress beat data (-43.7 to -12.3 ps), the step control's state
(-17.4 ps) and the scale unit's ``ssa`` (-14.8 ps).

.. image:: ../doc/images/dhe_routed_r20.png

The tree builder cloned ``noc_clock_free_buffer``, the buffer of the NoC clock's 33 free
registers, and left its clone's input open (``clone_1_noc_clock_free_buffer/A``), so six NoC
registers (the NoC reset synchronizer and three of the register slice's control flops) have no
clock in this layout. Sign-off's ``structure``, ``equiv`` and ``crossings`` checks found them.
The clock stage joins such a clone's input to its original's net and stops on any other open
clock cell input since ``c3a43f7``, after this run.

The clock stage of ``c3a43f7`` was run again on the same placement, through global route, with
6 threads (build of branch ``s20c``): it joined the one open clone input, and the six registers
are now timed. With them, the NoC register slice's control flops miss setup at global route
(``u_noc_port/u_pin_slice/out_valid``, -252.5 ps at its scan input and -166.6 ps at its data
input; ``skid_valid`` -174.9 ps; ``in_ready`` -157.9 ps), beside the entry gates (-278.0 ps),
while ``clk`` stays as in A (-65.6 ps); 6,045 hold buffers, 102 overflowing gcells. The
balance delays the free registers' buffer at its own input pin, and the clone, joined ahead of
that chain, clocks its six registers at 352 ps against up to 771 ps for the other NoC registers
(SS, placement estimate). Since ``84f0445`` the balance delays a clone with its original.

The clock stage of ``84f0445`` was run once more on the same placement, through global route
(6 threads, build of branch ``s20c``). With the clone balanced, the register slice's control
flops and the six registers stand with the other NoC registers, and the entry gates' enables,
which start at those flops, miss by 451.4 ps at global route (``g_entry[1].u_even_gate``);
``clk`` is as in A, with 6,022 hold buffers and 114 overflowing gcells. R20's figure of
-179.2 ps for ``noc_clk`` after extraction therefore leaves out the paths that start at the six
unclocked registers, ``out_valid`` among them: the write side of the NoC FIFO misses by more
than R20's reports show. Its enables are decoded from the register slice's valid flag, the
FIFO's full check and the write pointers in the same cycle as the push, and reach gates that
stand about 400 ps ahead of the entries' registers.

A last run of the clock stage on the same placement, on ``a1ab987``, repaired the scan enable's
nets with the functional case analysis lifted: the worst copy's test enable
(``u_noc_port/u_even_beat_gate/icg_leaf_12/SE``) fell to 0.19 ns of slew at SS at global route
(placement estimate), against 2.629 ns in R20's sign-off. The entry gates missed by 468.1 ps,
and hold at the register slice's control flops by 74.0 ps at SS and 63.5 ps at FF, which the
tree's hold repair left; the clone's own input (``clone_1_noc_clock_free_buffer/A``) read
0.685 ns of slew, as the balance's delay chain stands at the original buffer and the clone
further off. These flops and the entry gates are the FIFO's write side, which the next run
takes with a register stage in the RTL.

Sign-off
--------

``signoff run signoff/dhe.toml -j 8`` ran on the finished top (``build/signoff/dhe``), with the
pending rows of R15 in place. Its results, shortened from its report::

    PASS  lock, size, design, bench, coverage, mutants, placement, grid, parasitics, corners,
          exceptions, sdc
    FAIL  structure    one undriven pin, clone_1_noc_clock_free_buffer.A
    FAIL  equiv        6 of 22435 registers' clocks and edges differ from the synthesised netlist
    FAIL  crossings    the six registers take no clock of the SDC; 4,096 entry-to-beat crossings
                       unlisted (the configuration named the beat registers by their RTL names)
    FAIL  gatesim      workload, stalls and resets: watchdog, no transfer for 30,000 cycles
    ERROR power        the workload fails on the final netlist
    OPEN  ir           the workload fails on the final netlist
    OPEN  rtl          79 of 22513 registers' next states undecided; 6 registers' clocks differ
    OPEN  slack        setup -179.22 ps func SS (94 of 47,251 endpoints, 2.167 ns in all); hold
                       -8.1 ps at SS, -6.0 ps at TT, -5.9 ps at FF
    OPEN  electrical   282 slew pins at SS, worst 2.629 ns on u_even_beat_gate/icg_leaf_12/SE
    OPEN  clocks       clock-pin slew at TT 85.5 ps on 56 of 22,429 pins (u_ingress/scale_e[24])
    FAIL  constrained  the six registers have no clock; 16 endpoints unconstrained
    FAIL  macros       the routed slice's abstract now matches: only the pending row fails
    OPEN  lvs          2 shorts: VDD to noc_tdata[349] to noc_tdata[428], VSS to noc_tdata[104]
                       to noc_tdata[117] to noc_tdata[413] (R15: 60)
    OPEN  routing      105 router violations: 32 M5 end-of-line keep-outs at the north slices'
                       pin edge (y 212.3 um), NoC data shorts to obstructions on M2 to M6 at
                       x 455 to 520 um, y 235 to 285 um, 5 of them to VDD and VSS on M6 and V6

``drc``, ``levels``, ``goals``, ``faults`` and ``record`` had not ended when the run was
stopped after 156 minutes, at the end of the working session (the drc check had written 2,230
files of its windows), so the run gave no verdict.

The ``rtl`` check, which found 4,662 registers' next states different in R15, finds none
different here on the synthesis settings of the record *RTL check trace*; 79 stay undecided, and
the six registers' clocks differ. ``macros``
passes all its items, so its pending row goes. With the beat registers named as the netlist
names them (``even_data``, ``odd_data``), a run of ``crossings`` alone (``--only crossings``)
left only the six registers' items.

What follows
------------

- The next top run is built from the current RTL, whose NoC FIFO write stage (merge
  ``47174bb``) gives every entry gate a flop for its enable, and from the clock stage with its
  clones joined and balanced and the scan enable repaired (``c3a43f7``, ``84f0445``,
  ``a1ab987``). It is judged at global route on the entry gates, the register slice's control
  flops and their hold, before a detailed route.
- The router's NoC violations over the S1 and S2 channel and at the north slices' pin edge are
  to be read on the layout before that run's detailed route.
- Flat timing, the IR sum and the scan shift check were not run on R20; ``ir`` and ``power``
  need a final netlist that runs the workload.
