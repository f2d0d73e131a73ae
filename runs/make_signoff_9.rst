make signoff 9: clean checkout, release 2.3
===========================================

``make signoff`` ran on a fresh clone of commit 27bcb72 beside the project, with an empty build
folder, from 04:53 UTC, beside the working build's sign-off of the top and a CI trial. It built
release 2.1's partition and top from the RTL to GDS, ECO 2 on each, and ECO 3 on the top (the
patched RTL's synthesis, the table of used spares, the changed nets routed with every other wire
held), and the reset-to-``rpt_tvalid`` delay report. Every ``6_final.def`` of the ECO levels
(``sink_pipe_eco2``, ``int_sink_eco2``, ``int_sink_eco3``) came out byte for byte as the working
build's, and so did the delay report. Its partition's sign-off ended at 06:29::

    SIGNOFF PASS sink_pipe_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The top's sign-off started at 06:30 and had passed lock, design, frozen, equivalence, rtl, power,
parasitics, electrical, slack, corners, macros, coverage, bench, ir, routing, exceptions, clocks,
constrained, sdc and mutants by 08:20; gatesim, drc and faults had not ended at 08:28, when this
record was last written, and the hand-off and own checks of the run had not run. Commits
after 27bcb72 change documents, the sign-off record rows, the picture and its script, and the
pending list, which no step of the run reads but the top's record check.
