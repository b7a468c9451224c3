B5: the two unexplained survivors of the top's mutant draw
==========================================================

Record B4 left two survivors of the top's draw without a reason: ``value_accumulate.sv`` line 107
in slice 2 over all modules, and ``score_first`` inverted in slice 0 in control logic. Both levels'
function checks were run again on commit ``534235b``, as the CI script runs them, one level at a
time::

    signoff run signoff/dhe.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/b5-dhe-function
    signoff run signoff/dhe_slice.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/b5-slice-function

Both end in SIGNOFF PARTIAL with every run check passed. The top's lines::

    PASS  bench        7 of 7 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 992 s
            note: survivors were not tried for differences that no output uses: the design is too large
            note: survivor 4 (all): rtl/top/lane_split.sv:315: u_lane_split.count_plural[6] inverted
            note: survivor 16 (all): rtl/top/noc_port.sv:283: 'rst_n && !drain' stuck at 1 in ...
            note: survivor 20 (all): rtl/slice/value_accumulate.sv:107: 'window[2*j+1] && window[2*j]' stuck at 0 in '!(window[2*j+1] && window[2*j])', in the logic of u_slice2.u_attention.u_value_accumulate.digits_next
            note: survivor 22 (all): rtl/top/step_control.sv:252: u_step_control.state[3] stuck at 0 in 'SEND_MASK: begin', ...
            note: survivor 99 (control): rtl/slice/key_sequencer.sv:184: u_slice0.u_attention.u_key_sequencer.score_first inverted
    figures: bench_macs_per_cycle=256 bench_step_cycles=13569 bench_step_weights=7.209e+05

The slice's lines::

    PASS  bench        6 of 6 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  mutants      2 of 2 items passed, 591 s
            note: survivor 3 (all): rtl/slice/attention_unit.sv:254: bit 1 of a constant inverted in 'stage_node[3]', ...
            note: survivor 13 (all): rtl/slice/softmax_weight.sv:82: the value after 'end else if (compare_phase) begin' inverted in 'if (!rst_n) begin', ...
            note: survivor 98 (control): rtl/slice/feature_buffer.sv:135: '!array_read' stuck at 1, ...
            note: survivor 104 (control): rtl/slice/q_store.sv:101: 'result_accept && result_count[1:0] == 2'(n)' stuck at 1, ...

=========================  ================  ================  ================  ================
Item                       ``dhe`` B4        ``dhe`` B5        ``dhe_slice`` B4  ``dhe_slice`` B5
=========================  ================  ================  ================  ================
mutants, all modules       26 of 30          26 of 30          28 of 30          28 of 30
mutants, control logic     18 of 20          19 of 20          18 of 20          18 of 20
lines                      99.372%           99.378%           99.71%            99.71%
branches                   98.224%           98.237%           99.362%           99.362%
``rtl_simulation_s``       28.8              34.8              31.9              30.5
=========================  ================  ================  ================  ================

The slice also has 2 mutants proved equivalent. The top's control figure is the one that the NoC
register slice of commit ``53a773f`` first gave.

Survivor 20 is not a fault of the window limit. ``window`` on that line is the nine-bit window of
the radix-4 recoding of a byte in ``value_accumulate``, and the stuck term only decides whether
the digit is negative. It matters only where all three window bits are ones, which is the digit
0, so the mutant turns a zero digit into a negative zero. ``lane_product`` inverts a negative
digit's row and adds its increment below the next row, and the inverted zero row (2^18 - 1 at the
digit's weight) plus that increment equals the zero row (2^18), so no product and no port can
change. A bit-level Python copy of ``recode`` and ``lane_product``, run outside the repository
over every byte and carry with 305 factors, gave the same product in all 78,080 cases in which the
mutant changes the digits. No bench case can kill this mutant, so none was added.

Survivor 99 is not the mutant that B3 built by hand. In the design as the check reads it
(``mutants/rtl.json``), ``score_first`` is a ``$dff`` whose output net feeds three cells: the two
readers in ``softmax_weight`` (lines 63 and 107) and the multiplexer of ``key_sequencer`` lines
201 to 212 that holds the value outside phase 3. The mutated netlist (``mutants/mutated.v``)
inverts that net for all three, in its first line below, ahead of the hold multiplexer and the
reset::

    assign _071401_ = _058374_ ^ _071457_[99];
    assign _063761_ = _025129_ ? _058354_ : _071401_;
    assign _063774_ = _058152_ & _063761_;

The held value therefore toggles in each of the three cycles between loads, and in phase 3, the
only cycle in which ``softmax_weight`` reads it, the readers see the loaded value again. The
verification document gives the launch case. Two copies of the RTL outside the repository, with
the inversion in slice 0 alone, show the difference. The copy in which only the readers see the
inverse fails two runs::

    stalls: BENCH FAIL egress packet 7 beat 0 at cycle 22807: got ... 3ed93ecf3a4c ..., expected ... 3ed73ecf3a4c ...
    resets: BENCH FAIL egress packet 19 beat 3 at cycle 30789

The copy in which the hold path reads the inverse as well, as the check builds it, passes the
``workload``, ``stalls`` and ``resets`` runs.

No bench case can kill survivor 99 either. The verification document now gives both reasons, and
the bench and its vectors are unchanged. Neither reason is proved, because the sign-off does not
try to prove survivors of the top, and no proof of the project's own was made. The slice's four
survivors are not explained yet.
