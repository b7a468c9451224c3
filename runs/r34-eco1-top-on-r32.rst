R34: ECO 1's top on R32
=======================

ECO 1 changes the slice alone, so its top is the base top streamed with the ECO 1 slice: the
finish stage takes the base top's routed database, gives the slices the ECO 1 slice's abstract
and GDS, and writes the revision's final views. R34 does this on R32's top with R24's ECO 1 slice,
in place of R27's on R23's top. It ran with 2 threads beside R32's sign-off groups (``make
THREADS=2 -o dhe-finish -o dhe_slice-views -o dhe_slice-finish -o eco1-dhe_slice-views
eco1-dhe-views``), from commit ``e6d03c3``: the finish in 271 s and the views in 322 s. The views
stage ran while this record and other documents were being edited in the same checkout, so its
stamp names the commit with ``-dirty``; no file that the stage reads had changed.

From ``build/eco1/dhe/reports/final.rpt``::

    extracted                slow     setup WNS    -53.0 ps  TNS     -259.6 ps  hold WNS   -14.5 ps  TNS   -241.7 ps
    extracted                fast     setup WNS     83.5 ps  TNS        0.0 ps  hold WNS   -16.4 ps  TNS  -1099.7 ps
    standard cells 106405, SLVT 19523 (18.3%)

Setup equals R32's. Hold is 4.1 ps worse at SS and 5.7 ps worse at FF than R32's on the same
layout: the top's hold was repaired against R22's slice models, and the ECO 1 slice's differ at
its ports, whose clock leaf the ECO's route drew again (R24's record).
