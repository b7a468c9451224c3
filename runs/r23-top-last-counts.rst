R23: the top with the reduction's last counts in configuration registers, on R22's slice
========================================================================================

R23 takes the top from synthesis to GDS on R22's routed slice, with three changes from R21's open
items. The slice's abstract and timing views are R22's, each view written in a session of its own.
Every stage ran with 8 threads. Synthesis and the stages through power ran from commit
``6c0bf2c``, global placement from ``025acc7``, and stitch through global route from
``4008424``, which adds only a note to the verification document. The detailed route ran from
``4008424`` as well.

Synthesis gives 88,840 cells, 22,998 of them flops (R21: 88,708 and 22,957).

What changed against R21
------------------------

=======================================  =========================================================
Change                                   Reason
=======================================  =========================================================
The ingress loads the reduction's last   R21's routed top missed setup by 112.1 ps at the
group and owner counts (H/4 - 1, I/2 -   reduction's pass register, on paths from the ingress's
1, H/32 - 1, I/32 - 1) as configuration  ``hidden`` and ``mlp`` across the spine, through the
registers beside H and I (RTL,           count derived from them and the compare with the group
``6c0bf2c``)                             counter in the cycle of the pass end
The 41 last count registers, the         placed by their staged fields, the registers' wires would
inverters behind their QN outputs and    cross the spine into the pass end as before
the reduction's ``tree_last`` join the
gathered pop control (``025acc7``)
Each scan input port that reaches a      R21's ``scan_in[4]`` met ``u_noc_port/write_word[179]``'s
register gets a buffer at the port       scan input with no cell between (hold -76.1 ps at SS,
after the stitch (``efd6ce1``)           and a port without a buffer in ``electrical``)
The top's eco stage repairs slew and     R21's eco stage left hold misses at 607 endpoints and 207
hold on the routed database at any       slew pins standing, since it buffered hold only at 200
count (``efd6ce1``)                      endpoints or fewer
The slice is R22's                       R21's 32 end-of-line keep-outs lay at R16's slice pins
=======================================  =========================================================

The RTL change keeps the engine's function cycle for cycle: the new registers load in the cycle
that H and I load, from the same staged fields. The bench passes on ``6c0bf2c`` (``signoff run
signoff/dhe.toml --only lock,design,bench``, 7 of 7 runs), and so do coverage and the mutant draw
(26 of 30 and 19 of 20 caught, with the five survivors that the verification document gives).

Placement
---------

The first global placement gathered the 41 registers alone. Detailed placement then read -254.2 ps
(TNS -12.72 ns, ideal clocks, placement estimates) at ``u_back_end/u_reduction/tree_last`` and
-110.7 ps at the owner counter: each register's QN drove an inverter that synthesis keeps in the
ingress, 330 um east, and ``tree_last``, which registers the pass end for the output pipeline,
stood by the pipeline at x 785 um. Taking both into the gathered control (929 cells, 105
registers, in 17.6 x 16.2 um at (451.7, 180.8) um) brought detailed placement to -66.4 ps (TNS
-0.709 ns), at the output pipeline's ``tree_valid``.

The stitch placed 60 buffers at the slices' scan pins and 5 at scan input ports that reached a
register.

Clock tree and global route
---------------------------

From ``build/dhe/reports/clock_tree.rpt`` and ``global_route.rpt``::

    legalized            slow clk     registers 17303  arrival mean  943.5 ps  from  897.0 to  981.4 ps
    legalized            slow noc_clk registers  5695  arrival mean  583.7 ps  from  519.9 to  708.0 ps
    legalized            slow setup WNS    -66.6 ps  TNS     -1302.4 ps  hold WNS     9.1 ps  TNS       0.0 ps
    legalized            fast setup WNS     61.1 ps  TNS         0.0 ps  hold WNS    -2.0 ps  TNS      -2.0 ps
    hold buffers        7819
    overflowing gcells  17
    noc_clk chain buffers removed 6
    overflowing gcells  10 after the trim
    chains trimmed       slow setup WNS    -86.5 ps  TNS     -6237.1 ps  hold WNS   -24.1 ps  TNS   -1389.0 ps
    chains trimmed       fast setup WNS     77.8 ps  TNS         0.0 ps  hold WNS   -49.5 ps  TNS    -657.4 ps

==============================  ====================  ====================
Figure (global route, SS)       R21 (form F)          R23
==============================  ====================  ====================
worst ``clk`` setup             -80.3 ps              -60.0 ps
worst ``noc_clk`` setup         -45.0 ps              -86.5 ps
hold at SS                      -72.7 ps              -24.1 ps
hold TNS at SS                  -0.285 ns             -1.389 ns
hold at FF                      -69.6 ps              -49.5 ps
hold buffers                    8,038                 7,819
overflowing gcells              12                    10
==============================  ====================  ====================

The reduction's counters left the list. ``clk``'s worst paths are now the tree mask's rows
(``u_tree_mask/row[7]``, -60.0 ps), from the step control's node register through the mask's
select buffers. ``noc_clk``'s are the register slice's gate copies' enables (``u_skid_gate/
icg_leaf_8``, -86.5 ps), from the NoC reset synchronizer's output through the NoC port's logic to
the pin slice at the north edge, where the gate copies are clocked about 240 ps ahead of the
synchronizer (placement estimates of the same database). Hold misses at FF are on the slices'
outputs into the edge result registers and the pin slice's output data into the write word.

Detailed route
--------------

The detailed route ran with 8 threads in 87 minutes (peak 10.9 GB). The violations after each of
its 24 passes were 39,015, 7,678, 6,270, 1,018, 456, 235, 125, 52, 43, 43, 40, 40, and 27 in each
of the last twelve (``build/dhe/reports/detail_route_drc.rpt``)::

    router violations   27

All 27 markers lie on four NoC data wires. ``noc_tdata[402]`` and ``noc_tdata[423]`` drop from M7
to M6 over slice 1 at y 357.3 um, 6.6 um inside the north edge, and meet the slice's VDD strap
there (5 markers each, V6 and M6 shorts and an M7 end-of-line keep-out). ``noc_tdata[206]`` meets
the channel keep-outs between slices 1 and 2 on M2 to M6 at x 499.8 and 500.6 um, y 341.4 um (11
markers), and ``noc_tdata[297]`` the same keep-out on M6 at the channel's west edge (x 490.6 um,
y 289.9 um), where R21 had ``noc_tdata[294]``. The 32 end-of-line keep-outs at the slices'
``fill_valid`` and ``scan_en`` pins of R21 are gone with R22's slice.

.. image:: ../doc/images/dhe_routed_r23.png

Timing ECO and finish
---------------------

The eco stage was first run with the slew and hold repair at any count (commits ``efd6ce1`` to
``e4fb86e``). Its ``repair_design`` stopped at once on RSZ-0074 (a net of the scale unit whose
global route the resizer could not rebuild), and with the incremental global route on 0.25 on
M6 and M7 its hold repair stopped on GRT-0232. With the global route stage's layers and derating
the hold repair ran: it brought hold at SS from -48.6 ps (TNS -5.442 ns) to one endpoint at
-34.6 ps (``u_noc_port/write_word[128]``'s scan input). The incremental detailed route that
followed, on the global route's M2 to M8, stood at 1.6 million violations 30% into its first
pass, and was stopped. The stage as run for R23 (commit ``2968566``) leaves hold misses at more
than 200 endpoints to the tree again and swaps threshold voltages alone. From
``build/dhe/reports/eco.rpt`` and ``final.rpt``::

    routed                   slow     setup WNS    -91.9 ps  TNS    -6334.3 ps  hold WNS   -48.6 ps  TNS  -5441.5 ps
    routed                   fast     setup WNS     41.0 ps  TNS        0.0 ps  hold WNS   -34.6 ps  TNS  -1987.8 ps
    swapped                  slow     setup WNS    -91.9 ps  TNS    -1218.7 ps  hold WNS   -48.6 ps  TNS  -5441.5 ps
    swapped cells       150, 0 new, moved or resized
    hold misses at 424 endpoints, more than an ECO mends: the routed wires stand
    extracted                slow     setup WNS    -91.9 ps  TNS    -1218.7 ps  hold WNS   -48.6 ps  TNS  -5441.5 ps
    extracted                fast     setup WNS     45.7 ps  TNS        0.0 ps  hold WNS   -34.6 ps  TNS  -1987.8 ps
    standard cells 105461, SLVT 19887 (18.9%)

=======================================  ======================  ======================
Figure (routed and extracted, SS)        R21                     R23
=======================================  ======================  ======================
worst ``clk`` setup                      -112.1 ps               -51.8 ps
worst ``noc_clk`` setup                  -20.0 ps                -91.9 ps
hold at SS / FF                          -76.1 / -66.2 ps        -48.6 / -34.6 ps
hold endpoints at SS                     607                     424
router violations                        34                      27
standard cells                           105,617                 105,461
SLVT share                               18.3%                   18.9%
=======================================  ======================  ======================

``clk``'s worst paths are the reduction's lane selection and owner counters again (-51.8 ps at
``pop_lane[7]``, -47.5 ps at ``owner_group[2]``), the output pipeline's destination register
(-42.8 ps) and the step control's state (-41.5 ps). ``noc_clk``'s are the register slice's
gate copies' enables (-91.9 ps at ``u_skid_gate/icg_leaf_8``, -54.6 ps at ``icg_leaf_7``, -51.8
ps at the skid gate's own ICG), ``scan_out[4]`` misses its output budget by 9.7 ps, and the hold
misses lie on the register slice's skid registers from the NoC inputs (-48.6 ps at
``skid_data[1]``), the FIFO's write words' scan inputs and the slices' outputs into the lane
registers.

Sign-off
--------

The checks of ``signoff/dhe.toml`` were run on the finished top in groups, each with its own
folder: ``--only structure,slack,electrical,sdc,constrained,exceptions,corners,parasitics``
(``build/signoff/r23_a``, 58 minutes), ``--only clocks`` (``r23_b``, 58 minutes), ``--only
equiv,rtl,crossings,gatesim`` (``r23_c``), ``--only crossings,power,ir,placement,macros,grid``
(``r23_d``, with the crossing entry of commit ``fbb022f``), and ``--only lvs,routing,antenna``
(``r23_e``). Shortened from their reports::

    PASS  structure, parasitics, corners, sdc, exceptions, constrained, equiv, rtl, gatesim,
          crossings, power, grid, macros, placement
    OPEN  slack        setup/func/SS: -0.091912 ns, u_noc_port/u_noc_reset_sync/q$_DFF_P_/QN to
                       u_noc_port/u_pin_slice/u_skid_gate/icg_leaf_8/ENA; 84 of 48395 endpoints
                       miss, by 1.394 ns in all
                       hold/func/SS: -0.029498 ns, noc_tdata[1] to
                       u_noc_port/u_pin_slice/skid_data[1]$_DFF_P_/D; 124 endpoints miss
                       hold/func/FF: -0.02355 ns, u_noc_port/u_pin_slice/out_data[80]$_DFF_P_/QN
                       to u_noc_port/write_word[80]$_DFF_P_/D; 158 endpoints miss
    OPEN  electrical   slew/func/SS: 152 pins over; worst wire10185/A 0.4792 ns (at most 0.32)
    OPEN  clocks       port_skew/func/SS/noc_clk: 0.058673 ns (at most 0.0357),
                       u_noc_port/u_pin_slice/out_data[3]$_DFF_P_/CLK; 162 of 1031 port
                       registers over
                       slew/func/TT: 143.77 ps (at most 60), u_noc_port/write_word[266]$_DFF_P_/CLK;
                       88 of 22998 pins over
    OPEN  ir           drop/VDD: 4.3454 % (at most 1.5), 30.4 mV at u_slice5 (370.728, 95.528)
                       drop/VSS: 4.5969 % (at most 1.5), 32.2 mV at u_slice7 (870.264, 95.912)

``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``power`` and ``constrained`` pass on R23. R20's
failed on six NoC registers that its clock tree builder had left
without a clock, and R21 did not run them. ``rtl`` is not a full proof: 14 of 71,719 compare
points (the scale unit's ``s0_a[26]`` to ``s0_a[28]`` and 11 more) rest on 20,000 random cycles.
Their pending rows are removed. The first ``crossings`` run (``r23_c``) found the synchroniser
entry unmatched, since it named the loaded counts' top bits that R21's synthesis had merged with the read
pointers' top Gray bits. R23's synthesis keeps those bits in flops of their own, and the entry
of commit ``fbb022f`` names the Gray pointers alone.

``ir`` is the first top run with the slices' current (78.09 mW a slice, 624.7 mW of the 677.3 mW
that ``power`` finds): the worst drop lies inside the south row's slices, and the top's grid and
bump map must carry it. With R22's slice (0.788% and 0.733%), ``checks/ir_sum.sh`` reads 5.134%
on VDD and 5.330% on VSS against 2.5%.

The electrical check's 152 pins at SS are 72 on the NoC data inputs (the first buffer of
``noc_tdata[318]``, ``[204]``, ``[213]`` and others, and the ports), at the end of the M7 run
from the north edge's pins over the slices, 41 in the NoC port (the FIFO's write words and their
buffers) and 26 in the reduction's gathered control. The eco stage's slew repair did not run
(RSZ-0074), and the global route stage does not repair.

``lvs`` (``r23_e``) traces one short in the GDS, VDD to ``noc_tdata[402]`` and
``noc_tdata[423]``, at the router's violations over slice 1 (R20: 2 shorts). ``antenna`` does
not apply to the kit. ``routing`` (42 minutes) reads the router's 27 violations on the four NoC
wires, with the two shorts to VDD among them, and stays open under its row. ``drc`` was started
twice and stopped each time, when the machine's free memory fell under 4 GB beside the other
runs, so it has no result on R23.

Flat timing and scan
--------------------

``checks/flat_timing.sh`` on the final netlists of R23 and R22 with both SPEF files, one session
a mode and corner (``build/flat_timing/``)::

    FAIL flat_timing: func SS: setup WNS -91.9 ps, hold WNS -29.5 ps
    FAIL flat_timing: func FF: hold WNS -23.6 ps
    PASS flat_timing: shift SS: no negative setup or hold slack
    FAIL flat_timing: shift FF: hold WNS -13.2 ps
    flat_timing: func FF: worst hold path into the slices 1.3 ps, to u_slice7/bus_data_q[123]$_DFF_P_/D
    flat_timing: func FF: worst hold path out of the slices -10.6 ps, to g_lane[1].u_edge_result/out_data[8]$_DFF_P_/D
    flat_timing: shift FF: worst hold path into the slices 6.7 ps, to u_slice7/fill_valid_q$_DFF_P_/D

Hold into the slices is met in every session (R15: -37.0 ps at FF). The worst flat paths are the
top's own, as its slack check reads them, and the paths out of the slices into the lane registers
miss by up to 15.6 ps at SS. ``checks/scan_shift.py`` on the final database passes: 5 chains,
121,782 stages, each flop on one chain, and its bad input caught. ``checks/slvt_share.sh`` reads
18.8% (19,887 of 105,576 cells) and ``checks/lane_stages.sh`` three stages on every lane of
every slice.

What follows
------------

- The register slice's gate copies: one ``AND2x6`` drives the enable of four skid gate copies
  spread along the pin slice (0.293 ns of slew at ``icg_leaf_8``'s ENA), and the copy is
  clocked 139 ps ahead of the NoC reset synchronizer that starts the path (sign-off's report). Each copy needs an
  enable gate of its own beside it, made where the clock stage splits the gate.
- The reduction's counters: ``pass`` reaches the compare logic through four buffers (0.45 ns
  from its QN), since the same net also feeds the output pipeline's registers by the
  requantizer. The output pipeline's other registers (``tree_pass``, ``tree_kind``,
  ``tree_dest``, ``tree_index``, ``tree_valid``) can join the gathered control, as
  ``tree_last`` did.
- Hold: the eco stage's repair reaches every endpoint but one, and it is the incremental
  detailed route after it that does not converge. Either the hold buffers go in before the
  detailed route, with a margin for the drift between the global routes and extraction (R21's
  repair on the global routes pushed the NoC delay chains apart), or the eco stage clears every
  signal wire and routes again from the new guides, as the ECO route does.
- Slew: 72 pins on the NoC data inputs lie at the end of the M7 run from the pins over the
  north slices, and the eco stage's ``repair_design`` stops on RSZ-0074.
- IR drop with the slices' current: the grid and bump map over the south row's slices.
- ``drc`` and a whole sign-off run on R23, ECO 2 and the ECO 1 top on R23, and the hand-off
  views of the base on R22 and R23.
