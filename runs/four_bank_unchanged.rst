The four-bank block after the derivative's changes
==================================================

The two-bank derivative changed the RTL (a define for the bank count and a value of ``ID`` by bank
count), the bench (rate checks and ``ID`` by bank count), the shared constraints (``spare_flop_0`` taken
only where it exists) and the floorplan, macro, pin, grid, spare and check scripts, which now find the
rows from the banks they see. The four-bank block and its ECO revision must stay as released in 2.1. We
showed it in three steps, before the derivative's first layout was committed.

RTL
---

``make check_release_rtl`` writes the equivalence reference of the RTL without a define and that of
release 2.1's RTL (commit 6c66c58, taken from the repository), and compares the two files. They are
byte-identical, so the elaborated designs are the same, and the release's own sign-off proved that design
equal to its netlist. The check fails on a copy whose ``ID`` reads another value
(``make check_release_rtl_selftest``).

The four-bank synthesized netlist of the edited RTL is byte-identical to the release build's, and so is
the ECO revision's synthesized netlist after the constraint change.

Bench
-----

Every run of both four-bank design descriptions (11 runs of the base revision, 12 of the ECO revision)
was run in the simulator on the 2.1 bench and on the edited one, on the same RTL. All 23 logs are
identical. Sign-off's bench of the four configurations of release 2.1 (``signoff run ... --only
design,bench``) passed with the released figures:

======================  =========  ==================  =========  =======
configuration           hits       bank updates        latency    unequal
======================  =========  ==================  =========  =======
eland_prf               1000       1000                11         623
eland_prf_eco           1000       1000                11         623
eland_prf_85            1000       999                 11         622
eland_prf_85_eco        1000       999                 11         622
======================  =========  ==================  =========  =======

The ECO patch of the bench applies as before. Only the line numbers of its hunks moved.

Layout
------

``make compare_release RELEASE_BUILD=...`` compares this checkout's four-bank build with a build of the
release commit: both netlists by content, the final DEF by section, and the GDS layer by layer (the GDS
files differ only in the date of their header). A build of commit 6c66c58 made for this comparison gave
the same DEFs, netlists and GDS layers as the clean build of commit 9bc2bd6 that the release runs of 2.1
used, so the flow repeats exactly at its fixed thread count.

The four-bank block was rebuilt from the RTL to GDS with the generalized scripts and the changed
constraints (the working tree of commit 67cda1d), and compared with the build of 6c66c58::

    PASS netlist synth/eland_prf.v
    PASS netlist flow/results/sky130hd/eland_prf/base/6_final.v
    PASS def die area: 1 the same
    PASS def macro places: 8 the same
    PASS def pin places: 311 the same
    PASS def supply grid: 2 the same
    PASS def clock nets: 2284 the same
    PASS def every cell's place: 386857 the same
    PASS def every net's wires: 40918 the same
    PASS gds: differ: none same: 52 layers
    10 passed, 0 failed

The comparison fails against the ECO revision's build on the clock nets, the nets' wires and the metal
layers alone, and passes its macro places (``make compare_release_selftest``).

The ECO revision's layout was not part of this comparison. It is made by a script on the base's routed
database, which is identical, from the ECO's synthesized netlist, which is identical.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 96e1804 rebuilt both revisions and
the derivative from the RTL and passed all 33 steps in 79 minutes. The four configurations of 2.1 gave
``SIGNOFF PASS`` and every own check of both revisions passed. The figures it wrote into the checkout's
``runs/signoff.csv`` equal those recorded for release 2.1, digit for digit, so the sign-off figures of
the four-bank block did not move (signoff_excerpts/make_signoff_3_0.txt)::

    eland_prf: SIGNOFF PASS eland_prf: 29 passed
    eland_prf_85: SIGNOFF PASS eland_prf_85: 29 passed
    eland_prf_eco: SIGNOFF PASS eland_prf_eco: 30 passed
    eland_prf_85_eco: SIGNOFF PASS eland_prf_85_eco: 30 passed
    eland_prf_two_banks: SIGNOFF PASS eland_prf_two_banks: 29 passed
    33 passed, 0 failed
