R30: ECO 1's slice route with the pin edge strip closed
=======================================================

R27's ECO 1 top, R23's top streamed with R24's ECO 1 slice, failed sign-off's ``routing`` check
on 73 markers, 50 of them where the top's wires within 1 um of the north slices' pin edges
(M3 and M4) meet obstructions of the ECO 1 slice's abstract. The top routes M2 to M5 within 3 um
of a slice's pin edge wherever the base slice's abstract is free, and the ECO route, which clears
and routes every wire of the slice again, put slice wires in some of those places.

R30 ran ECO 1's slice stages again in a copy of R24's build, with the ECO route closing the 3 um
strip on M2 to M5 wherever R22's abstract has neither an obstruction nor a pin (commit
``41f35f0``, ``make THREADS=4 -o dhe_slice-finish -o dhe_slice-views eco1-dhe_slice-views``).
Synthesis and the patch gave R24's netlist and edits again, byte for byte. The route closed the
strip in 6,692 pieces::

    Cleared the wires of 85833 nets
    Closed the pin edge strip on M2, M3, M4 and M6
    Closed 6692 pieces of the top's 3 um strip on M2 to M5 outside the base abstract

The detailed route did not converge. Its violations after each pass, against R24's route of the
same edits without the closure::

    R30  34816  10531  9460  4808  4465  4340  4002  3912  3795  3610
    R24  27299   6039  5131   504   160   137   112    96    43    10

Of the 4,340 violations in the fifth pass's report, 4,175 lie in the strip: 2,155 end-of-line
keep-outs and 1,614 shorts, most on M5 and M3, against the closures. The closures abut the
base abstract's shapes and the pins without the spacing that the rules keep around a wire's end,
so the slice's pins lose their access. The route was stopped after its tenth pass and the change
was taken back (``61cb42d``). ECO 1's slice stays R24's, and the 50 markers stay open.

A closure set back from the pins and the base shapes by the end-of-line spacing would give the
pins their access, but a slice wire in that margin stands closer to the top's wires than the
base abstract allowed, which is the conflict that R27 found. The other way is on the top: its
wires within the strip are routed again against the ECO 1 abstract in the ECO 1 top. Neither
was tried.

ECO 2's new cells sized alone
-----------------------------

R27's ECO 2 misses setup by 123.8 ps at the requantizer's ``out_value[3]`` after its route and
the base's threshold-voltage swaps. Its patch maps the new rounding logic for area, within the
149-gate limit, and its eco stage gives every new gate the SLVT flavour but sizes none of them.
``runs/studies/eco2_new_cell_sizing.tcl`` read R27's edited ECO 2 database before its route
(``build/eco2/dhe/eco_global_route.odb`` of R25's build), held every base cell dont_touch and
let setup repair size the new cells and swap their pins, without buffering or cloning, on
placement estimates (commit of this record, 4 threads)::

    before  u_back_end/u_requantize/out_value[3]$_SDFFCE_PN1P_/D           -219.4 ps
    before  u_back_end/u_requantize/out_value[7]$_SDFFCE_PN0P_/D           -190.8 ps
    after   u_back_end/u_requantize/out_value[3]$_SDFFCE_PN1P_/D           -154.5 ps
    after   u_back_end/u_requantize/out_value[7]$_SDFFCE_PN0P_/D           -144.6 ps
    after   u_back_end/u_requantize/out_value[4]$_SDFFCE_PN1P_/D           -107.5 ps
    new cells resized 9 of 135

The repair took 64.9 ps off the worst requantizer path with no new gate, and left every output
bit of the requantizer between -154.5 and -107.5 ps on these estimates, where R27's route and
swaps gave -123.8 ps at the worst. Sizing alone does not close ECO 2. It was not put into the
eco stage, since no ECO 2 route was run with it. The worst base endpoints on this database are
R23's own (the register slice's gate enables, -165.1 ps at placement estimates).
