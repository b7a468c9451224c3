RTL trace: the top's rtl check on R15
=====================================

R15's whole sign-off run (commit ``af97cdb``) failed the top's ``rtl`` check while ``equiv``
passed. The trace read that run's ``build/signoff/dhe/rtl/points.txt``, the synthesized netlist
``build/dhe/1_synth.v`` and the RTL, and reproduced the top's synthesis module by module in
Yosys 0.69. The top was then synthesized again three times, with the changes below applied to
commit ``e03e680``. Each netlist was read into a database without placement, which stood in for
``build/dhe/final/final.odb``, and ``signoff run signoff/dhe.toml --only rtl -j 2`` was run on it.

The failing item and its notes in R15::

    fail registers: 4662 of 22269 registers' next states differ from the RTL:
         u_feature_broadcast.product_e[1][0], ... and 4657 more
    note: 140 registers of the RTL have no partner: u_back_end.u_reduction.index[2], ...
    note: 118 registers of the final netlist have no partner: u_back_end.u_egress._2572_, ...

The 4,662 are 55 registers whose next states differ and 4,607 that read a register without a
partner. The check also lists 42 undecided points.

Cause
-----

The top's RTL holds eight small unpacked arrays, written element by element in generate loops:
``product_h``, ``product_e``, ``upper_h``, ``upper_e`` and ``round_carry`` in the feature
broadcast, and ``fill``, ``read_pointer`` and ``write_pointer`` in the reduction. Synthesis
(``SYNTH_HIERARCHICAL = 1``, so each module first runs ``synth -run :fine`` alone) takes them for
memories, merges the element writes into wide ports and widens each word by four. The flow's
log is quiet, so this line comes from the same passes run module by module::

    Widening base width of memory product_e in module feature_broadcast$dhe.u_feature_broadcast by factor 4.

The memory map then names each flip-flop by its wide word. In the R15 netlist the input cone of
each ``product_e`` flip-flop shows which RTL element it holds:

====================  ==================  ======================  ====================
Netlist flip-flop     Operand read        Significand read        RTL register
====================  ==================  ======================  ====================
``product_e[0][0]``   ``operand_e[0]``    ``significand_e[0]``    ``product_e[0][0]``
``product_e[0][16]``  ``operand_e[8]``    ``significand_e[1]``    ``product_e[1][0]``
``product_e[1][0]``   ``operand_e[32]``   ``significand_e[0]``    ``product_e[4][0]``
``product_e[1][16]``  ``operand_e[40]``   ``significand_e[1]``    ``product_e[5][0]``
====================  ==================  ======================  ====================

The name ``product_e[1][0]`` thus exists on both sides for different bits. The check pairs the
two by name and finds them different, which gives 52 of the 55 differing registers (element 1 of
the five feature broadcast arrays). Their true partners, the RTL's element 4 and the netlist's
bits 16 to 31 of word 0, are left without a partner. Of the 140 RTL and 118 netlist registers
without a partner, 118 and 100 are bits of the eight arrays.

Two more passes rename registers in a way the check did not follow. The memory passes take the
read address register of the egress status queue and of the scale unit's ``ssa`` into the read
port, and the memory map makes anonymous copies of it (``u_back_end.u_egress._2572_`` and
``_2573_``, ``u_back_end.u_scale_unit._14646_`` and ``_14647_``). The FSM pass recodes the
two-bit ``u_ingress.state`` into six flip-flops, two of them anonymous (``u_ingress._3160_`` and
``_3161_``). Once the arrays are mapped, it also recodes the scale unit's ``s0_op``.

Every other listed register reads a listed register or one without a partner. Counted in RTL bits,
2,397 lie in the fan-out of the eight arrays. The other 2,282 are the NoC port, the lane split
and the fill lanes behind them, besides ten ``egr_data`` bits that read the anonymous copies and
the two ingress ready flags. The NoC port's netlist is the same in R15 and in the first rebuild
below, where all of them pass, which points to the arrays as well, but the path was not traced.

The netlist is not at fault. ``equiv`` and ``gatesim`` pass on both netlists, the same ``rtl``
run proves all 265 outputs and 2,320 macro inputs equal to the RTL, and the rebuilds below pass
with nothing changed but names, encodings and one constant register.

Fix
---

The fix belongs in the top's synthesis, in ``flow/dhe/canonicalize.tcl``, which runs on the RTL as
read and before any synthesis pass. It maps the register arrays to flip-flops while they still
carry their element names, and holds every state register in its RTL encoding::

    # Register arrays
    # Map the top's small register arrays to flip-flops here, before synthesis
    # takes them for memories. Its memory passes would otherwise join adjacent
    # elements into wider words (product_e[4] becomes product_e[1][15:0]), and
    # the sign-off's rtl check pairs such a flip-flop with the RTL element of
    # the same name.
    memory_collect
    memory_map

    # State machines
    # Keep every state register in the RTL's encoding, so that synthesis does not
    # recode the ingress state or the scale unit's operation stage into one-hot
    # flip-flops that the rtl check cannot pair.
    setattr -set fsm_encoding {"none"} w:*

With both, only the SiLU stage's ``s2_sum[57:7]`` and ``s2_carry[58:8]`` still differ. They are
exactly the bits that ``partial[7]`` feeds, and ``partial[7]`` is selected by
``s1_significand[7]``. That flip-flop has no reset and is only ever loaded with 1, so synthesis
replaces it by the constant, while the RTL's flip-flop can hold 0 from power-up until the first
``in_valid``. Keeping the constant out of the register removes the difference
(``rtl/top/silu_gate.sv``)::

    logic [6:0]           s1_fraction;
    ...
          s1_fraction <= in_scale[6:0];
    ...
    assign s1_significand = {1'b1, s1_fraction};

The RTL is frozen, so that line needs this record as its reason. Without it, the 102 bits stay as a
``tool:`` row: the check says that it does not judge power-up state, yet it fails on a register
that differs only there. The own check to stand in would then prove the SiLU stage alone against
its netlist with ``s1_significand[7]`` held at 1. No ``[[retimed]]`` or ``[[inserted]]`` entry
fits, because synthesis neither moves these registers nor adds any.

Results
-------

=============================  ===========  ===========  =====================  ========  =======
Netlist                        Cells        Flip-flops   Registers that differ  Unpaired  Seconds
=============================  ===========  ===========  =====================  ========  =======
R15                            87,558       22,371       4,662 of 22,269        140, 118  4,404
arrays mapped                  86,889       22,346       170 of 22,406          1, 4      572
and state encodings kept       86,817       22,340       102 of 22,408          0, 0      600
and the SiLU stage line        86,795       22,340       0 of 22,407            0, 0      343
=============================  ===========  ===========  =====================  ========  =======

Unpaired counts RTL and netlist registers. R15's check ran with 14 threads, the others with 2.
On the last netlist every item of ``rtl`` passes::

    pass registers 22393 of 22407 registers' next states proved equal to the RTL
    pass random 0 differences from the RTL in 64 random runs of 20000 cycles
    fail pending/* nothing fails under the pending row dhe:rtl: remove the row
    note: not a full proof: 14 of 69702 compare points rest on 20000 random cycles
          (u_back_end.u_scale_unit.s0_a[26], ... and 11 more)

On that netlist ``checks/four_state.sh`` and ``checks/lane_stages.sh`` pass, and ``signoff run
--only design,bench`` passes its three runs with the SiLU stage line.

Until the top is synthesized again, the pending row could read::

    dhe:rtl   4,662 of 22,269 registers' next states differ from the RTL: synthesis widens eight register arrays of the feature broadcast and the reduction into memories, so that names such as product_e[1][0] stand for other RTL elements, and recodes two state registers; the settings and the SiLU stage line of the RTL trace notes mend it at the next synthesis (run R15)

Not run or not settled
----------------------

- The changed netlists went through no scan, placement, routing or timing, so their effect on
  slack is not known, and ``equiv``, ``gatesim``, ``coverage`` and ``mutants`` were not run on
  them.
- How the arrays reach the NoC port and the lane split in R15 was not traced. The top's RTL
  has no path between the two outside the slices.
- The slice's synthesis widens seven arrays of its own (in the output scaler and the value
  accumulator), and its ``rtl`` check passes. Why the check pairs them there was not settled.
- Keeping ``s1_significand[7]`` as a flip-flop in synthesis, instead of the RTL line, was not
  tried.
