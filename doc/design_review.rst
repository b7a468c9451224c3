Markeb-DHE design review
========================

The plan was reviewed before design work by reviewers who had no part in it. Each row below is a
fault that a reviewer showed with a concrete case, the fix now in the specification, and the test or
run that shows the fix holds. Rows 15 to 19 come from a second review of the plan, done by reading
the plan and the requirements only. Test names are runs of the testbench (the *Markeb-DHE
verification* document), checks of the sign-off command, or the project's own scripts.

===  ==========================================  ========  =====================================  ==================================
#    Failing case                                Severity  Fix                                    Covered by
===  ==========================================  ========  =====================================  ==================================
1    One scale per 32 output columns gives       high      One BF16 scale per 32 elements along   bench ``stalls``, and
     ``s (P0 + P1)`` where                                 the dot product, applied to each       ``macs_per_cycle`` with scales in
     ``s0 P0 + s1 P1`` is right, and the scales            block partial into a 48-bit            the stream
     did not fit the FIFO pop                              accumulator. Scales ride in the
                                                           tiles, two beats pop a cycle
2    At H = 2048 the residuals x0 and a would    high      Slice k keeps its own eighth of x0     bench ``workload`` and ``stalls``
     need 131,072 bits in the top                          and of a and sends the residual byte
                                                           beside its partial sum
3    A 200 um rule gives S0 and S3 different     high      One stage count per lane kind for all  bench ``stalls``, and the top
     lane latencies, so partial sums of                    slices, and lane FIFOs that pop only   floorplan check's stage count
     different outputs are added                           when all eight hold a value
4    The maximum of a vector is known only       high      Every scale is fixed before the        bench ``stalls``
     after its last element                                vector's first element, from its
                                                           inputs and the previous RMS
5    A slice-only ECO 1 had no pin that          high      The top forwards the window field on   the ECO 1 patch on the base top,
     carries the window field                              MASK bits 46:40, unused by the base    not yet run. Bits 46:40 of
                                                           slice's MASK decode                    ``bus_data`` also carry x0 data,
                                                                                                  so no unread-input listing shows it
6    ``noc_rst_n`` alone sends the write         high      No pointer ever moves backward. Both   bench ``resets``
     pointer to 0, which reads as 11 entries               return to zero only while both resets
                                                           are asserted
7    A reset on one side mid-packet leaves the   high      First-beat marks and last beats on     bench ``resets``
     other side's next beat read as a header               every stream, and a receiver that
                                                           resynchronizes on a first beat
8    At 46% the slice strip between the macros   high      Datapath moves into the channels       the floorplan check's density per
     and the spine edge sits near 76%                      beside each macro pair, at most 60%    region, and the congestion map
                                                           per region                             (run R16: strips at 58.9% at most)
9    I = 128 makes two results a cycle per       medium    I from 256 in steps of 256, others     bench ``stalls``
     slice in the down pass                                rejected with a status packet
10   A KV fill meets attention on the            medium    A fill waits at the FIFO head only     bench ``workload``
     single-port K and V banks                             while attention runs (``kv_open``)
11   256 MACs a cycle averaged over a whole      medium    ``macs_per_cycle`` counts only the     bench ``workload``
     step can never be met                                 cycles of the projection passes
12   Slice flops clocked 85 ps after the top's   medium    The top's tree is balanced against     flat timing at FF, and the hold
     miss hold on 208 inputs per slice                     each slice's insertion delay           buffer count in the run record
13   Scanning all 128 slots costs 2,048          note      The key list holds only visible        bench ``workload`` (depth 7, four
     attention cycles                                      context and tree slots                 nodes, full context)
14   One source point per bump reads 2.1% of     note      Each bump is source points on the M9   the top's ``ir`` check with the
     drop at the top                                       straps under its 16 um pad             committed bump map
15   A KV fill sent ahead of a step's weights    high      A fill waits only while attention      bench ``stalls`` (fill ahead
     waits at the FIFO head for a step that                runs, which never waits for the NoC    of tile 1, step packet first)
     waits for the weights behind it
16   ``rst_n`` alone drops a whole packet B      high      The write side marks each packet's     bench ``resets``
     queued behind packet A's tail, and                    first beat and the read side resumes
     ``noc_rst_n`` between steps leaves                    there. Either reset flushes the tile
     prefetched tiles that are used twice                  buffers, and tiles carry a step
                                                           number and an index
17   Separate h and e packets per node cannot    high      One step packet with all scales in     bench ``workload`` (``step_cycles``)
     be added as they stream in, and a packet              its header, h and e beats alternating
     per node on egress costs 192 cycles                   for 8 elements of all four nodes, and
                                                           one egress packet interleaved alike
18   One configured scale for a, m and y fits    high      a and y take a scale per node from a   bench ``workload``, one node of
     only one node's magnitude                             configured factor and that node's RMS  each odd step 64 times smaller
19   128 Q, K, V results a group wait for a      high      16 result registers per slice, and     bench ``workload`` at H = 256
     one-per-cycle requantizer with nowhere to             the slices send their groups in turn
     wait
===  ==========================================  ========  =====================================  ==================================
