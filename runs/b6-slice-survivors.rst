B6: the slice's four survivors
==============================

Record B5 left four survivors of the slice's mutant draw without a reason. Each was read in the
mutated netlist (``mutants/mutated.v`` of the B5 slice run), copied by hand into the RTL outside the
repository, and run on the three runs. One of them can reach a port, and the ``stalls`` run now
catches it. The other three cannot, and two of those are proved.

What the check mutates
----------------------

=====  ==========================  ==============================================================
Draw   Place                       Mutated netlist
=====  ==========================  ==============================================================
3      ``attention_unit.sv`` 254   the read of ``stage_node`` at the constant index 3 takes index
                                   1: ``assign _07598_ = \u_attention.stage_node [{ _08520_,
                                   1'h1 }]`` with ``_08520_ = 1'h1 ^ _08683_[3]``
13     ``softmax_weight.sv`` 82    the input of ``have_maximum`` behind its compare-phase
                                   multiplexer, hold path included, is inverted ahead of the
                                   reset AND: ``_08531_ = _08216_ ^ _08683_[13]``,
                                   ``_08226_ = _07031_ & _08531_``
98     ``feature_buffer.sv`` 135   ``!array_read`` is forced to 1 in ``write_issue`` of FB1
                                   alone: ``_08626_ = _05674_ | _08683_[98]``
104    ``q_store.sv`` 101          ``result_accept && result_count[1:0] == 3`` is forced to 1 in
                                   node 3, bank 7 alone: ``_08633_ = _00685_ | _08683_[104]``
=====  ==========================  ==============================================================

The check replaces the slice module, so the mutant sits in all eight slices of the engine.

Survivor 98 and the new case
----------------------------

With ``write_issue`` of FB1 high during an array read, an x0 row whose FB1 half arrives in the
cycle of the read is counted in ``x0_rows`` at once and again when its pending write goes out a
cycle later. The array may then read a row before its write. A copy of the RTL with a monitor in
``feature_buffer`` shows when the B5 runs could see it. In the ``workload`` run array reads met x0
writes five times at the start of six of its eight steps, and the mutant still passed that run. In
the ``stalls`` and ``resets`` runs no array read met an x0 write, because every x0 row was written
before tile 0 was complete.

The ``stalls`` run now sends tile 0 360 cycles ahead of the step packet and pauses ingress before
70% of the step packet's beats, for up to 8 cycles. The array starts at the eighth x0 row,
its reads meet FB1 writes, and it catches up with the rows that the pauses hold back. The
boundary fill still follows the step's start and now goes ahead of tile 1. The vectors are those
of B5 but for the script (``model/vectors.py``, ``tests/cases/stalls/script.hex``).

A first try on the ``resets`` run's last step caught the mutant with only three of nine timings. In
one that passed, the array read 24 rows early and the draft still matched. The first column group
makes only dimensions 0 to 3 of k, and in that step the node's own key lies 11 to 21 powers of two
below the largest context key in every head. The model, with those k dimensions taken from early
rows, gives the same draft. In the ``stalls`` step it changes 32 of the 33 draft beats.

The copy with survivor 98 fails the new ``stalls`` run with the sign-off's seed::

    BENCH FAIL egress packet 7 beat 1 at cycle 23077: got first 0 last 0 data ...

It fails with each of the 10 seeds 2, 3, 5, 8, 10 to 13, 16 and 17 with which the RTL passes the
run, once on a draft beat and nine times on the 30,000-cycle watchdog (in the one hang that was
traced, the slices finish the Q, K, V pass and attention never starts). With the step packet sent
10 cycles earlier or later, 9 and 7 of those 10 seeds fail.

Survivors 3, 13 and 104
-----------------------

The verification document (section *Mutants*) gives why no port sees them. Copies of the RTL with
each of them, made as the netlist shows, pass all three runs.

Survivors 3 and 13 are proved on ``attention_unit`` with SymbiYosys and ``abc pdr``, outside the
repository, with every input free after one cycle of reset. The clock gates are modelled as
wires, since every register in the cones of both properties is on ``clk``. The properties::

    if (stage_valid[3]) assert (stage_node[1] == stage_node[3]);

    mutant_have <= !rst_n ? 0 : compare_phase ? !(live ? 1 : (key_valid && key_first) ? 0 : mutant_have)
                                              : !mutant_have;
    if (rst_n && compare_phase && key_valid && !key_first) assert (mutant_have == have_maximum);

The tool's lines::

    engine_0: Property proved.  Time =    32.68 sec
    DONE (PASS, rc=0)

Two changed copies show that the properties are not empty. With a gap of one key slot instead of
11, ``abc bmc3`` fails the first at step 46. With the second asserted in every compare cycle, it
fails at step 5, right after the reset.

Survivor 104 is not proved. A proof of the slice alone would fail, since a fill row in every cycle
can hold the K write-out back, and only the top's NoC rate rules that out.

The top's block-scale survivor
------------------------------

Both levels' function checks were first run on commit ``093831b``, one level at a time::

    signoff run signoff/dhe_slice.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/b6-slice-function
    signoff run signoff/dhe.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/b6-dhe-function

The slice caught survivor 98 in the ``stalls`` run (28 of 30 and 19 of 20), but the top lost one
mutant of its control draw, which the ``stalls`` run had caught in B5::

    note: survivor 107 (control): rtl/slice/block_scale.sv:168: '!stall' stuck at 1, in the logic of u_slice5.u_array.u_block_scale.u_digit_gate.enable

As read from the RTL, the mutant loads the digit stage while ``stall`` holds the block-scale
pipeline, which drops one digit product and repeats the next. The testbench draws egress stalls, NoC
pauses and ingress pauses from one random sequence, so the new pauses moved every later egress
stall. A copy of the RTL with the mutant in slice 5 alone passed the new ``stalls`` run, although
``stall`` rose in 53 cycles in which its operand stage was full, and failed the run of B5 at
draft beat 23.

The ``stalls`` run now stalls egress in 80% of the draws, instead of 40%, once ``stat_pass``
shows the down pass, which adds about 3,100 cycles. The copy then fails with each of the 9 seeds
2, 3, 5, 8, 10 to 13 and 16 with which the RTL passes, and the copy with survivor 98 still fails
with seed 2, since the change comes after the Q, K, V pass.

Function checks
---------------

Both levels' function checks were run again on commit ``84f7a04``, the top first::

    signoff run signoff/dhe.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/b6b-dhe-function
    signoff run signoff/dhe_slice.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/b6b-slice-function

Both end in SIGNOFF PARTIAL with every run check passed. The top's lines::

    PASS  bench        7 of 7 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  mutants      2 of 2 items passed, 981 s
            note: survivor 4 (all): rtl/top/lane_split.sv:315: u_lane_split.count_plural[6] inverted
            note: survivor 16 (all): rtl/top/noc_port.sv:283: 'rst_n && !drain' stuck at 1 in ...
            note: survivor 20 (all): rtl/slice/value_accumulate.sv:107: 'window[2*j+1] && window[2*j]' stuck at 0 in ...
            note: survivor 22 (all): rtl/top/step_control.sv:252: u_step_control.state[3] stuck at 0 in 'SEND_MASK: begin', ...
            note: survivor 99 (control): rtl/slice/key_sequencer.sv:184: u_slice0.u_attention.u_key_sequencer.score_first inverted
    figures: bench_macs_per_cycle=256 bench_step_cycles=13569 bench_step_weights=7.209e+05

The slice's lines::

    PASS  bench        6 of 6 items passed, 114 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  mutants      2 of 2 items passed, 594 s
            note: survivor 3 (all): rtl/slice/attention_unit.sv:254: bit 1 of a constant inverted in 'stage_node[3]', ...
            note: survivor 13 (all): rtl/slice/softmax_weight.sv:82: the value after 'end else if (compare_phase) begin' inverted in 'if (!rst_n) begin', ...
            note: survivor 104 (control): rtl/slice/q_store.sv:101: 'result_accept && result_count[1:0] == 2'(n)' stuck at 1, ...
    figures: bench_macs_per_cycle=256 bench_step_cycles=13569 bench_step_weights=7.209e+05

=========================  ================  ================  ================  ================
Item                       ``dhe`` B5        ``dhe`` B6        ``dhe_slice`` B5  ``dhe_slice`` B6
=========================  ================  ================  ================  ================
mutants, all modules       26 of 30          26 of 30          28 of 30          28 of 30
mutants, control logic     19 of 20          19 of 20          18 of 20          19 of 20
lines                      99.378%           99.378%           99.71%            99.71%
branches                   98.237%           98.237%           99.362%           99.362%
``stalls`` cycles          27,222            30,242            27,222            30,242
``rtl_simulation_s``       34.8              35.3              30.5              44.9
=========================  ================  ================  ================  ================

The slice also has 2 mutants proved equivalent, as in B5, and the points that no run reaches are
the same at both levels. The three runs now take 184,461 cycles against 181,441. The machine
was loaded during B6 (a load average of 7 to 12 on 15 cores), and the slice's ``workload`` run
took 28.5 s against 18.9 s in B5 at the same cycle count, so the slice's 44.9 s is above the 40 s
that the runs should share. An unloaded build was not timed.

Seeds other than the sign-off's
-------------------------------

With seeds 1, 4, 6, 7, 9, 14 and 15 of the seeds 1 to 17 the ``stalls`` run fails on the RTL,
before and after this change. Up to five of the seven status packets of the rejected
configurations do not come, and the draft header arrives where the next one is expected::

    BENCH FAIL egress packet 2 beat 0 at cycle 22886: got first 1 last 0 data ...3ed73e...

``egress.sv`` keeps one ``reject_pending`` flag, and a second rejection that comes while the
egress register still holds a beat (``egr_ready`` low) only sets it again. Ingress takes the next
configuration meanwhile. The interface document asks for a status packet for every rejected
configuration. This is not changed here, and the sign-off's seed 2 passes.
