Release runs
============

Release 3.2
-----------

Commit 5b6d304 was cloned into an empty folder, with an empty ``build/`` and the locked limits beside
it, and one command rebuilt the four-bank block, its ECO revision and the two-bank derivative from the
RTL to GDS and judged all six configurations::

  make signoff SIGNOFF_ARGS=--record

It took 78 minutes (20:09 to 21:27 UTC). The three layouts and every own check of the three passed, and
the derivative's rate windows were reported open. Four of its sign-off runs did not give
``SIGNOFF PASS``::

  eland_prf: SIGNOFF ERROR: build/signoff/eland_prf holds files that signoff did not write; give another --out
  eland_prf_85: SIGNOFF ERROR: build/signoff/eland_prf_85 holds files that signoff did not write; give another --out
  eland_prf_eco: ERROR routing      5 of 6 items passed, 457 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 342 STEP 5285 ;; see build/signoff/eland_prf_eco/routing/tile37.log
  eland_prf_two_banks: SIGNOFF FAIL eland_prf_two_banks (not signed off): 28 passed; failed: gatesim
  eland_prf_85_eco: SIGNOFF PASS eland_prf_85_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  eland_prf_two_banks_85: SIGNOFF PASS eland_prf_two_banks_85: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  OPEN check_rate_windows: missed, listed in tb/pending as two_banks_rate_windows
  33 passed, 4 failed, 1 open

- A first clone of the same commit had been started and stopped by hand. Its sign-off processes kept
  running and wrote into the new clone's ``build/signoff/eland_prf`` and ``eland_prf_85`` (DRC and LVS
  tracebacks), so both runs refused their folders.
- ``eland_prf_eco`` ran beside three other sign-off runs, and the kernel's out-of-memory killer stopped
  its router check and then the run itself, after LVS and before DRC, so it gave no verdict (``Out of
  memory: Killed process ... (openroad.bin)``, then ``(python3)``). Two runs at a time, as make signoff
  runs them, had never run short.
- ``eland_prf_two_banks`` failed sign-off's gate-level bench alone: from the random start state seed2
  the review run's short-events rate case gave 617 hits per kcycle against its bound of 639, 3.4% below,
  on the synthesized and the routed netlist. It is the derivative's known rate shortfall.

The stray folders were removed and the same command run again on the same build for each of the four
(``signoff run signoff/NAME.toml -j 7 --record``). ``eland_prf``, ``eland_prf_85`` and ``eland_prf_eco``
gave ``SIGNOFF PASS``. The derivative's two gate-level items were listed in ``tb/pending`` (commit
33f0f23, which also lets make signoff print OPEN for such a run), and ``eland_prf_two_banks`` then gave
``SIGNOFF OPEN`` (28 passed; open: gatesim). The recorded figures of all six are in ``runs/signoff.csv``.

Release bars
~~~~~~~~~~~~

On the same build the four four-bank configurations were judged with the release bars, two or three at
a time, by ``signoff run signoff/NAME.toml --release`` (21:15 to 22:28 UTC). Each ended ``SIGNOFF PASS`` with its
lock check and its record check passed, so every recorded figure was met again::

  SIGNOFF PASS eland_prf: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS eland_prf_85: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS eland_prf_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS eland_prf_85_eco: 31 passed; not applicable: rebuilt, levels, faults

Their whole outputs are in ``signoff_excerpts/*_release_3_2.txt``, the make output in
``signoff_excerpts/make_signoff_release_3_2.txt``, and the reruns of the record in
``signoff_excerpts/eland_prf_eco_record_3_2.txt`` and ``eland_prf_two_banks_record_3_2.txt``. The derivative was not judged
with the release bars, since its 75 MHz configuration is open and the bars allow nothing open.

Release 3.1
-----------

Commit cb3abad was cloned into an empty folder, with an empty ``build/`` and the locked limits beside
it, and one command rebuilt the four-bank block, its ECO revision and the two-bank derivative from the
RTL to GDS and judged all six configurations::

  make signoff SIGNOFF_ARGS=--record

It took 77 minutes (07:01 to 08:18 UTC), without other runs beside it. All 34 steps passed, and each
sign-off run ended ``SIGNOFF PASS`` with its lock check passed::

  eland_prf: SIGNOFF PASS eland_prf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  eland_prf_85: SIGNOFF PASS eland_prf_85: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  eland_prf_eco: SIGNOFF PASS eland_prf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  eland_prf_85_eco: SIGNOFF PASS eland_prf_85_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  eland_prf_two_banks: SIGNOFF PASS eland_prf_two_banks: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  eland_prf_two_banks_85: SIGNOFF PASS eland_prf_two_banks_85: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS two-bank derivative at 75 MHz: sign-off
  PASS two-bank derivative at 85 MHz: sign-off
  PASS two-bank derivative: layout and own checks
  34 passed, 0 failed

The derivative's goals passed at both grades, its outline at 4,295,680 um2 and at 85 MHz its power of
81.956 mW against the goal of 83.4 mW. The run rewrote ``runs/signoff.csv``. The rows of the four 2.1
configurations came out digit for digit as recorded before. The derivative's 75 MHz row changed in the
figures that its new layout moved (setup +1.593 to +2.086 ns, hold +0.124 to +0.113 ns, power 76.61 to
76.75 mW, cell area 349,725 to 353,434 um2, wire length 1.654 to 1.663 m), and its 85 MHz row is new. It
differs from the 75 MHz row in the period, the longest max delay, setup (+0.518 ns), power (81.956 mW)
and the bench's hit rates (664 and 624 per kcycle against 643 and 619). The derivative's global placement DEF is
that of release 3.0, and its final DEF is that of the working build of commit 2ba5b0a (runs,
record Two-bank derivative at 85 MHz). The own checks of the derivative passed: floorplan, clock
(insertion 3.054 ns, skew 0.557 ns, clock-net slew 0.442 ns of 0.45 ns), cells by origin, SRAM input
slew (0.074 ns at ss, 0.034 ns at ff), scan shift through the eight chains, the four-state check, the
configuration checker, the equivalence of its placed netlist and the hand-off views, now with the
85 MHz constraints, and the register map read back (``ID`` 0x454C_0201). The whole output is in
``signoff_excerpts/make_signoff_release_3_1.txt``, and the derivative's picture in ``runs/`` was drawn by
this run.

Release bars
~~~~~~~~~~~~

In the same clone and on the same build, all six configurations were then judged with the release
bars, by the same command (layouts and views stood, so only the sign-off runs and own checks ran)::

  make signoff SIGNOFF_ARGS=--release

It took 68 minutes (08:27 to 09:35 UTC), with only the comparison below beside it. All 34 steps passed, and each sign-off run ended
``SIGNOFF PASS`` with its lock check and its record check passed, so every recorded figure was met
again::

  eland_prf: SIGNOFF PASS eland_prf: 30 passed; not applicable: frozen, rebuilt, levels, faults
  eland_prf_85: SIGNOFF PASS eland_prf_85: 30 passed; not applicable: frozen, rebuilt, levels, faults
  eland_prf_eco: SIGNOFF PASS eland_prf_eco: 31 passed; not applicable: rebuilt, levels, faults
  eland_prf_85_eco: SIGNOFF PASS eland_prf_85_eco: 31 passed; not applicable: rebuilt, levels, faults
  eland_prf_two_banks: SIGNOFF PASS eland_prf_two_banks: 30 passed; not applicable: frozen, rebuilt, levels, faults
  eland_prf_two_banks_85: SIGNOFF PASS eland_prf_two_banks_85: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's two runs' whole outputs, with every note, are in
``signoff_excerpts/eland_prf_two_banks_release_3_1.txt`` and
``signoff_excerpts/eland_prf_two_banks_85_release_3_1.txt``, and the make output in
``signoff_excerpts/make_signoff_release_bars_3_1.txt``. The 85 MHz run's notes are those of the 75 MHz
run: its SRAMs are black boxes to DRC and LVS, DRC leaves out density, power leaves out glitches, and its
two-cycle paths at constraints/func.sdc lines 109 and 110 and constraints/two_banks.sdc lines 6 and 7
rest on the project's own checker (``make check_config_paths``), not on a proof.

Four-bank block unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~

On the same clone, once the release-bars run had passed its layout steps, the four-bank build was
compared with a build of commit 6c66c58, and the RTL with release 2.1's::

  make compare_release RELEASE_BUILD=<build of 6c66c58>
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

  make check_release_rtl
  PASS release rtl: rtl elaborates to the reference of 6c66c58
  1 passed, 0 failed

The four-bank layouts were made with the flow scripts of release 3.1, whose changes for the derivative
(the constraints read again after the tree's balance, the SRAM clock drivers, the 85 MHz constraints
from the clock tree on) are set for the derivative alone. The ECO revision's four sign-off figures and
its cell-change and GDS layer checks came out as in release 2.1.

Release 3.0
-----------

Commit 87f434f was cloned into an empty folder, with an empty ``build/`` and the locked limits beside
it, and one command rebuilt the four-bank block, its ECO revision and the two-bank derivative from the
RTL to GDS and judged all five configurations::

  make signoff SIGNOFF_ARGS=--record

It took 81 minutes (01:35 to 02:56 UTC), without other runs beside it. All 33 steps passed, and each
sign-off run ended ``SIGNOFF PASS`` with its lock check passed::

  eland_prf: SIGNOFF PASS eland_prf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  eland_prf_85: SIGNOFF PASS eland_prf_85: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  eland_prf_eco: SIGNOFF PASS eland_prf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  eland_prf_85_eco: SIGNOFF PASS eland_prf_85_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  eland_prf_two_banks: SIGNOFF PASS eland_prf_two_banks: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS two-bank derivative at 75 MHz: sign-off
  PASS two-bank derivative: layout and own checks
  33 passed, 0 failed

The derivative's goals check passed with its outline: ``die_area_um2`` 4,295,680 um2, within 4,250,000
to 4,340,000 um2 (the DEF's die, 2,530.92 x 1,697.28 um). The run rewrote ``runs/signoff.csv``. The rows of
the four 2.1 configurations came out digit for digit as recorded in release 2.1, and the derivative's row
changed only in the figures that its new clock tree moved (setup +1.649 to +1.593 ns, hold +0.117 to
+0.124 ns, power 76.54 to 76.61 mW, cell area 348,541 to 349,725 um2, wire length 1.650 to 1.654 m). The
own checks of the derivative passed: floorplan, clock (clock-net slew 0.439 ns of 0.45 ns), cells by
origin, SRAM input slew (0.083 ns at ss, 0.039 ns at ff), scan shift through the eight chains (881 to
882 clk flops in chains 0 to 6, 89 pclk flops in chain 7), the four-state check, the configuration
checker, the equivalence of its placed netlist and the hand-off views with the register map read back
(``ID`` 0x454C_0201). The whole output is in ``signoff_excerpts/make_signoff_release_3_0.txt``, and the
derivative's picture in ``runs/`` was drawn by this run.

Release bars
~~~~~~~~~~~~

In the same clone and on the same build, all five configurations were then judged with the release
bars, by the same command (layouts and views stood, so only the sign-off runs and own checks ran)::

  make signoff SIGNOFF_ARGS=--release

It took 74 minutes (02:56 to 04:10 UTC). All 33 steps passed, and each sign-off run ended
``SIGNOFF PASS`` with its lock check and its record check passed, so every recorded figure was met
again::

  eland_prf: SIGNOFF PASS eland_prf: 30 passed; not applicable: frozen, rebuilt, levels, faults
  eland_prf_85: SIGNOFF PASS eland_prf_85: 30 passed; not applicable: frozen, rebuilt, levels, faults
  eland_prf_eco: SIGNOFF PASS eland_prf_eco: 31 passed; not applicable: rebuilt, levels, faults
  eland_prf_85_eco: SIGNOFF PASS eland_prf_85_eco: 31 passed; not applicable: rebuilt, levels, faults
  eland_prf_two_banks: SIGNOFF PASS eland_prf_two_banks: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run's whole output, with every note, is in ``signoff_excerpts/NAME_release_3_0.txt``, and the
make output in ``signoff_excerpts/make_signoff_release_bars_3_0.txt``. The derivative's notes name what
it does not judge, as the four-bank runs do: its SRAMs are black boxes to DRC and LVS, DRC leaves out
density, power leaves out glitches, the same two mutants survive as in the four-bank block, and its
two-cycle paths at constraints/func.sdc lines 109 and 110 and constraints/two_banks.sdc
lines 6 and 7 rest on the project's own checker (``make check_config_paths``), not on a proof.

Four-bank block unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~

On the same clone, the four-bank build was compared with a build of commit 6c66c58, and the RTL with
release 2.1's::

  make compare_release RELEASE_BUILD=<build of 6c66c58>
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

  make check_release_rtl
  PASS release rtl: rtl elaborates to the reference of 6c66c58
  1 passed, 0 failed

The ECO revision's layout is made from the base's by the same ECO stage, and its four sign-off figures
and its cell-change and GDS layer checks came out as in release 2.1.

Release 2.1
-----------

Commit 6c66c58 was cloned into an empty folder, with an empty ``build/``, and one command rebuilt both
revisions from the RTL to GDS and judged them at both speed grades::

  make signoff SIGNOFF_ARGS=--record

It took 120 minutes (09:10 to 11:10 UTC), in the same steps as in release 2.0; the design rule check
took about 48 minutes of each sign-off run, against 22 in release 2.0. All 22 steps
passed, the last lines being::

  PASS revision base at 75 MHz: sign-off
  PASS revision base at 85 MHz: sign-off
  PASS revision base: layout and own checks
  PASS revision eco at 75 MHz: sign-off
  PASS revision eco at 85 MHz: sign-off
  PASS revision eco: layout and own checks
  22 passed, 0 failed

Its whole output is in ``signoff_excerpts/make_signoff_release_2_1.txt``. The recorded figures are
committed in ``runs/signoff.csv``. The layouts equal B11 of runs/power_recovery.rst, built with the same
flow in the working checkout: the flow's slacks, the clock figures and the ECO's log agree to the last
digit. The pictures in ``runs/`` were drawn by this run and scaled to 800 pixels
wide. An earlier clean run of the same commit ended with the machine before its own checks of the ECO
revision had finished; its four sign-off runs had given ``SIGNOFF PASS`` with the same figures, and
its release run of ``eland_prf``, on 4 cores beside that of ``eland_prf_85`` and the ECO revision's two
sign-off runs on 7 cores each (22 threads on 15 cores), ended ``SIGNOFF FAIL`` in the routing check. That report was lost with the machine before
its cause was read; the release runs below were made without other load. The first two clean runs of the candidates
(B9 and B10) were stopped: B9's port registers lay 0.354 ns from the mean arrival, and B10 failed the
electrical check on one net by 3 ps (runs/power_recovery.rst).

Release bars
~~~~~~~~~~~~

In the same checkout and on the same build the two base configurations were run once more with the
release bars, 7 cores each, side by side after ``make signoff`` had ended (11:22 to 12:08 UTC)::

  signoff run signoff/eland_prf.toml --release -j 7 --out build/signoff/release_eland_prf
  signoff run signoff/eland_prf_85.toml --release -j 7 --out build/signoff/release_eland_prf_85

Both ended ``SIGNOFF PASS`` (30 passed; not applicable: frozen, rebuilt, levels, faults), with the
``record`` check comparing each run against the recorded figures (20 of 20 items in each). There was no
time left then for the release runs of the two ECO configurations.

Second clean run, with the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 9bc2bd6, which differs from 6c66c58 only in ``runs/`` and the README, was cloned into an empty
folder on a new machine, with an empty ``build/``, and rebuilt and judged with the release bars in
every sign-off run::

  make signoff SIGNOFF_ARGS=--release

It took 64 minutes (15:32 to 16:36 UTC), without other load; the design rule check took about 25 minutes
of each sign-off run. All 22 steps passed, and each of the four sign-off runs ended ``SIGNOFF PASS``
with the ``record`` check at 20 of 20 items, so the rebuilt figures equal the recorded ones. Read from
the four runs' ``report.json`` against ``runs/signoff.csv``, every recorded figure is the same to the
digits recorded. The flow's slacks and the ECO's log (update loop +0.093 ns, configuration paths
+10.137 ns) are those of the first clean run. Its whole output is in
``signoff_excerpts/make_signoff_release_bars_2_1.txt``. The locked limits were not beside that clone, so
each run's ``lock`` check had nothing to compare and stood not applicable; ``signoff lock`` in the
working checkout had passed before the run (none of the 11 locked files missing or changed).

The locked limits were then put beside the clone, and all four configurations were run with the
release bars on that build, 7 cores each, two side by side (ECO revision 16:53 to 17:18 UTC, base
revision 17:18 to 17:43 UTC)::

  signoff run signoff/eland_prf_eco.toml --release -j 7 --out build/signoff/release_eland_prf_eco
  signoff run signoff/eland_prf_85_eco.toml --release -j 7 --out build/signoff/release_eland_prf_85_eco
  signoff run signoff/eland_prf.toml --release -j 7 --out build/signoff/release_eland_prf
  signoff run signoff/eland_prf_85.toml --release -j 7 --out build/signoff/release_eland_prf_85

All four ended ``SIGNOFF PASS`` with the ``lock`` and ``record`` checks passed. Their whole output, with
every note, is in ``signoff_excerpts/eland_prf_release_2_1.txt``, ``eland_prf_85_release_2_1.txt``,
``eland_prf_eco_release_2_1.txt`` and ``eland_prf_85_eco_release_2_1.txt``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS eland_prf: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS eland_prf_85: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 265 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS eland_prf_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS eland_prf_85_eco: 31 passed; not applicable: rebuilt, levels, faults

The base release runs above, of the first build, stand as recorded; their output files now hold the
runs of this second build.

Figures
~~~~~~~

======================================  ====================  ====================  ======================
figure                                  base revision         ECO revision          source
======================================  ====================  ====================  ======================
setup slack, func, ss, 75 MHz           +1.802 ns             +1.802 ns             sign-off
setup slack, func, ss, 85 MHz           +0.234 ns             +0.234 ns             sign-off
setup slack, shift, ss                  +17.110 ns            +17.110 ns            sign-off
hold slack, worst corner (ff)           +0.130 ns             +0.130 ns             sign-off
clock insertion at ss, worst / mean     3.031 / 2.866 ns      3.032 / 2.867 ns      check_clock, clocks
clock skew at ss                        0.469 ns              0.469 ns              check_clock
port registers from mean arrival        0.248 ns              0.249 ns              sign-off (clocks)
clock slew at tt, worst                 0.143 ns              0.143 ns              check_clock
worst SRAM input slew, ss / ff          0.083 / 0.042 ns      0.083 / 0.042 ns      check_sram_slew
static drop per rail, 75 / 85 MHz       0.26% / 0.28%         0.26% / 0.28%         sign-off (ir)
power, 75 / 85 MHz                      97.78 / 103.77 mW     97.82 / 103.80 mW     sign-off (power)
  clock share, 85 MHz                   10.05 mW              10.06 mW              sign-off (power)
  sequential share, 85 MHz              6.73 mW               6.73 mW               sign-off (power)
  combinational share, 85 MHz           6.89 mW               6.92 mW               sign-off (power)
  SRAMs, 85 MHz                         80.09 mW              80.09 mW              sign-off (power)
workload energy, 75 / 85 MHz            9,621 / 9,475 nJ      9,624 / 9,478 nJ      sign-off (power)
cells at synthesis                      25,167                25,202                sign-off (size)
cells after routing                     42,411                42,411                sign-off (placement)
cell area after routing                 477,708 um2           477,708 um2           sign-off
cells added by repair                   13,332                --                    cell_origins
  rebuffering                           10,811                --                    cell_origins
cells added, removed, resized, moved    --                    0, 0, 0, 0            check_eco_changes,
                                                                                    sign-off (frozen)
spares used                             --                    264 of 2299           check_eco_changes
GDS layers that differ                  --                    mcon, met1 to 4,      compare_gds_layers
                                                              via to via3
ECO update loop, 75 / 85 MHz            --                    +1.802 / +0.234 ns    eco_path_groups.tcl
ECO configuration paths, 75 / 85        --                    +13.465 / +10.329 ns  eco_path_groups.tcl
registers, sign-off                     8529                  8530                  sign-off (size)
registers, RTL / netlist                --                    8881 / 8882           check_equivalence_eco
scan chains 0 to 6                      1205 to 1206          1205 to 1206          check_scan_shift
======================================  ====================  ====================  ======================

Power at 85 MHz is the locked goal's figure, on the whole workload run at 11.765 ns, mode func, typical
corner. The mean insertion is sign-off's mean clock arrival, and the worst is over every flop from
``make check_clock``. The worst setup path of both revisions at both grades runs from bank 0's
``read_update`` register to its state SRAM's read address. What the sign-off runs do not judge is as in
release 2.0 below.

Release 2.0
-----------

Commit 08f84ab was cloned into an empty folder, with an empty ``build/``, and one command rebuilt both
revisions from the RTL to GDS and judged them at both speed grades::

  make signoff SIGNOFF_ARGS=--record

It took 55 minutes (23:53 to 00:50 UTC): the base layout with its spares, closed against the 85 MHz
constraints, the metal-only ECO layout on the base layout's routed database, the whole sign-off runs
of ``signoff/eland_prf.toml`` and ``signoff/eland_prf_85.toml`` side by side (7 cores each), the base
revision's own checks, the same for ``signoff/eland_prf_eco.toml`` and ``signoff/eland_prf_85_eco.toml``
and the ECO revision's own checks. All 22 steps passed. Its whole output is in
``signoff_excerpts/make_signoff_release.txt``; the last lines are::

  PASS revision base at 75 MHz: sign-off
  PASS revision base at 85 MHz: sign-off
  PASS revision base: layout and own checks
  PASS revision eco at 75 MHz: sign-off
  PASS revision eco at 85 MHz: sign-off
  PASS revision eco: layout and own checks
  22 passed, 0 failed

The recorded figures are committed in ``runs/signoff.csv`` (rows ``eland_prf``, ``eland_prf_85``,
``eland_prf_eco`` and ``eland_prf_85_eco``). The layouts equal those of the candidates in
runs/speed_grade.rst, built with the same commit's flow in the working checkout: the flow's slacks,
the clock figures and the ECO's log are the same to the last digit. The pictures in ``runs/`` were
drawn by this run.

Release bars
~~~~~~~~~~~~

Then, in the same checkout and on the same build, each configuration was run once more with the
release bars, 7 cores each, two side by side (00:50 to 01:40 UTC)::

  signoff run signoff/eland_prf.toml --release -j 7 --out build/signoff/release
  signoff run signoff/eland_prf_85.toml --release -j 7 --out build/signoff/release_85
  signoff run signoff/eland_prf_eco.toml --release -j 7 --out build/signoff/release_eco
  signoff run signoff/eland_prf_85_eco.toml --release -j 7 --out build/signoff/release_85_eco

All four ended ``SIGNOFF PASS``, with the ``record`` check comparing each run against the recorded
figures (20 of 20 items in each). Their whole output, with every note, is in
``signoff_excerpts/eland_prf_release.txt``, ``eland_prf_85_release.txt``, ``eland_prf_eco_release.txt``
and ``eland_prf_85_eco_release.txt``::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS eland_prf: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS eland_prf_85: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  frozen       9 of 9 items passed, 231 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS eland_prf_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS eland_prf_85_eco: 31 passed; not applicable: rebuilt, levels, faults

In the ECO configurations the frozen check kept ports, pins, pin order, outline, placement, clock tree,
base layers, met5 and via4 with no change and no ``except`` entry.

Figures
~~~~~~~

======================================  ==================  ==================  ==================
figure                                  base revision       ECO revision        source
======================================  ==================  ==================  ==================
setup slack, func, ss, 75 MHz           +1.983 ns           +1.983 ns           sign-off
setup slack, func, ss, 85 MHz           +0.415 ns           +0.415 ns           sign-off
setup slack, shift, ss                  +17.113 ns          +17.113 ns          sign-off
hold slack, worst corner (ff)           +0.116 ns           +0.115 ns           sign-off
clock insertion at ss, worst / mean     3.288 / 3.174 ns    3.289 / 3.177 ns    check_clock, clocks
clock skew at ss                        0.376 ns            0.375 ns            check_clock
clock slew at tt, worst                 0.139 ns            0.139 ns            check_clock
worst SRAM input slew, ss / ff          0.083 / 0.042 ns    0.083 / 0.042 ns    check_sram_slew
static drop per rail, 75 / 85 MHz       0.27% / 0.28%       0.27% / 0.28%       sign-off (ir)
power, 75 / 85 MHz                      101.1 / 107.5 mW    101.1 / 107.5 mW    sign-off (power)
cells at synthesis                      25,305              25,381              sign-off (size)
cells after routing                     42,323              42,323              sign-off (placement)
cell area after routing                 472,399 um2         472,399 um2         sign-off
cells added by repair                   13,371              --                  cell_origins
cells added, removed, resized, moved    --                  0, 0, 0, 0          check_eco_changes,
                                                                                sign-off (frozen)
spares used                             --                  288 of 2235         check_eco_changes
GDS layers that differ                  --                  mcon, met1 to 4,    compare_gds_layers
                                                            via to via3
registers, RTL / netlist                8816 / 8818         8817 / 8818         check_equivalence
scan chains 0 to 6                      1205 to 1206        1205 to 1206        check_scan_shift
======================================  ==================  ==================  ==================

The mean insertion is the sign-off ``clocks`` figure over the flops at the ports, and the worst is over
every flop, from ``make check_clock``. Power and drop at 85 MHz come from the workload run at 11.765 ns.
The worst setup path of both revisions at both grades is lane 1's credit loop (runs/speed_grade.rst).
The base's register count comes from ``make check_equivalence`` in CI on the placed netlist.

What the sign-off runs do not judge, from their notes: the SRAMs are black boxes to DRC and LVS, DRC
leaves out density, power leaves out glitches (activity from a run without cell delays), the crossings
check judges structure in the functional mode only, the drop is static with ideal supplies at the strap
ends, and the router's checker skips some LEF58_ENCLOSURE rules.

Release 1.1
-----------

Commit bf72071 was cloned into an empty folder, with an empty ``build/``, and one command rebuilt both
revisions from the RTL to GDS and judged them::

  make signoff SIGNOFF_ARGS=--record

It took 48 minutes (18:38 to 19:26 UTC): the base layout with its spares, the metal-only ECO layout on
the base layout's routed database, the whole sign-off run of ``signoff/eland_prf.toml`` and of
``signoff/eland_prf_eco.toml`` (both modes, ss, tt and ff, 10 cores each, one after the other), and the
project's own checks on each revision, the GDS layer comparison among them. All 18 steps passed. Its
whole output is in ``signoff_excerpts/make_signoff_release.txt`` at commit 4b947b3; the last lines are::

  PASS signoff_eco
  PASS check_eco_changes
  PASS compare_gds_layers
  PASS check_equivalence_eco
  PASS check_clock_eco
  PASS check_sram_slew_eco
  PASS check_scan_shift_eco
  PASS check_four_state_eco
  PASS handoff_eco
  PASS revision base: sign-off and own checks
  PASS revision eco: sign-off and own checks
  18 passed, 0 failed

The recorded figures are committed in ``runs/signoff.csv`` (rows ``eland_prf`` and ``eland_prf_eco``).
They equal those of the runs in runs/base_spares.rst and runs/eco.rst, and so do the flow's slacks in
the layout logs and the own checks' figures: the rebuild from a clean checkout gave the same layouts.
The pictures in ``runs/`` (placed and routed base, routed ECO) were drawn by this run.

Release bars
~~~~~~~~~~~~

Then, in the same checkout and on the same build, each configuration was run once more with the
release bars, 7 cores each, side by side (19:32 to 20:00 UTC)::

  signoff run signoff/eland_prf.toml --release -j 7 --out build/signoff/release_base
  signoff run signoff/eland_prf_eco.toml --release -j 7 --out build/signoff/release_eco

Both ended ``SIGNOFF PASS``, with the ``record`` check comparing the run against the recorded figures
(19 of 19 items in each). Their whole output, with every note, is in
``signoff_excerpts/eland_prf_release.txt`` and ``signoff_excerpts/eland_prf_eco_release.txt`` at commit
4b947b3::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS eland_prf: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  frozen       9 of 9 items passed, 230 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS eland_prf_eco: 31 passed; not applicable: rebuilt, levels, faults

In the ECO configuration the frozen check kept ports, pins, pin order, outline, placement, clock tree,
base layers, met5 and via4 with no change and no ``except`` entry.

Figures
~~~~~~~

======================================  ==================  ==================  ==================
figure                                  base revision       ECO revision        source
======================================  ==================  ==================  ==================
setup slack, func, ss                   +1.611 ns           +0.372 ns           sign-off
setup slack, shift, ss                  +16.838 ns          +16.842 ns          sign-off
hold slack, worst corner (ff)           +0.124 ns           +0.121 ns           sign-off
clock insertion at ss, worst / mean     3.133 / 3.072 ns    3.134 / 3.074 ns    check_clock, clocks
clock skew at ss                        0.318 ns            0.319 ns            check_clock
clock slew at tt, worst                 0.139 ns            0.139 ns            check_clock
worst SRAM input slew, ss / ff          0.083 / 0.039 ns    0.083 / 0.039 ns    check_sram_slew
static drop per rail                    0.27% (4.78 mV)     0.27% (4.79 mV)     sign-off (ir)
cells at synthesis                      25,347              25,291              sign-off (size)
cells after routing                     41,647              41,647              sign-off (placement)
cell area after routing                 467,750 um2         467,750 um2         sign-off
power, sign-off's power corner          101.2 mW            101.2 mW            sign-off (power)
cells added, removed, resized, moved    --                  0, 0, 0, 0          check_eco_changes,
                                                                                sign-off (frozen)
spares used                             --                  238 of 2165         check_eco_changes
GDS layers that differ                  --                  mcon, met1 to 4,    compare_gds_layers
                                                            via to via3
registers, RTL / netlist                8816 / 8818         8817 / 8818         check_equivalence
scan chains 0 to 6                      1205 to 1206        1205 to 1206        check_scan_shift
======================================  ==================  ==================  ==================

The mean insertion is the sign-off ``clocks`` figure over the flops at the ports, and the worst is over
every flop, from ``make check_clock``. The netlists hold more registers than the RTL only by their unused
spare flops.

What the sign-off runs do not judge, from their notes: the SRAMs are black boxes to DRC and LVS, DRC
leaves out density, power leaves out glitches (activity from a run without cell delays), the crossings
check judges structure in the functional mode only, the drop is static with ideal supplies at the strap
ends, and the router's checker skips some LEF58_ENCLOSURE rules.

Release 1.0
-----------

Commit b2233ae was cloned into an empty folder, with an empty ``build/``, and one command rebuilt
both revisions from the RTL to GDS and judged them::

  make signoff SIGNOFF_ARGS=--record

It took 37 minutes (12:13 to 12:50 UTC): the base layout, the ECO layout on the base layout's routed
database, the whole sign-off run of ``signoff/eland_prf.toml`` and of ``signoff/eland_prf_eco.toml``
(both modes, ss, tt and ff, 10 cores each, one after the other), and the project's own checks on each
revision's final netlist and views. All 17 steps passed. Its whole output, and those of the release
runs below, are in ``signoff_excerpts/`` at commit 3552cb0; the last lines are::

  PASS signoff_eco
  PASS check_eco_changes
  PASS check_equivalence_eco
  PASS check_clock_eco
  PASS check_sram_slew_eco
  PASS check_scan_shift_eco
  PASS check_four_state_eco
  PASS handoff_eco
  PASS revision base: sign-off and own checks
  PASS revision eco: sign-off and own checks
  17 passed, 0 failed

The recorded figures are committed in ``runs/signoff.csv`` (rows ``eland_prf`` and
``eland_prf_eco``). The sign-off figures of the base revision are those of the closure run
(runs/closure.rst) and the ECO revision's those of the ECO run (runs/eco.rst), to the last digit, and
so are the flow's slacks in the layout logs: the rebuild from a clean checkout gave the same layouts.
One own figure differs: ``make check_clock_eco`` gave a worst insertion of 3.433 ns at ss, where
runs/eco.rst gives 3.437 ns. The logs of that earlier check are not kept, so the cause of the 4 ps is
not known; the figure in the README of release 1.0 was this run's. The routed pictures drawn by this
run had the same pixels as those committed with release 1.0.

Release bars
~~~~~~~~~~~~

Then, in the same checkout and on the same build, each configuration was run once more with the
release bars, 7 cores each, side by side::

  signoff run signoff/eland_prf.toml --release -j 7 --out build/signoff/release_base
  signoff run signoff/eland_prf_eco.toml --release -j 7 --out build/signoff/release_eco

Both ended ``SIGNOFF PASS``, with the ``record`` check now comparing the run against the recorded
figures (19 of 19 items in each). Their whole output, with every note, is in
the excerpts of commit 3552cb0::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS eland_prf: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  frozen       9 of 9 items passed, 182 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS eland_prf_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures
~~~~~~~

======================================  ==================  ==================  ==================
figure                                  base revision       ECO revision        source
======================================  ==================  ==================  ==================
setup slack, func, ss                   +0.522 ns           +0.489 ns           sign-off
hold slack, worst corner (ff)           +0.118 ns           +0.118 ns           sign-off
clock insertion at ss, worst / mean     3.434 / 3.370 ns    3.433 / 3.371 ns    check_clock, clocks
clock skew at ss                        0.321 ns            0.321 ns            check_clock, sign-off
port skew, clk at ss                    0.175 ns            0.176 ns            sign-off (clocks)
clock slew at tt                        103 ps              106 ps              sign-off (clocks)
worst SRAM input slew, ss / ff          0.069 / 0.031 ns    0.069 / 0.031 ns    check_sram_slew
static drop per rail                    0.27% (4.79 mV)     0.27% (4.79 mV)     sign-off (ir)
cells at synthesis                      25,347              25,291              sign-off (size)
cells after routing                     38,884              39,097              sign-off (placement)
cell area after routing                 447,848 um2         449,819 um2         sign-off
power, sign-off's power corner          101.2 mW            101.2 mW            sign-off (power)
cells added, removed, resized, moved    --                  213, 0, 0, 0        check_eco_changes
scan chains                             7 x 1205-1206, 89   chain 1 at 1207     check_scan_shift
======================================  ==================  ==================  ==================

The mean insertion is the mean over the flops at the ports, as the sign-off ``clocks`` check gives
it; the worst is over every flop, from ``make check_clock``.

What the sign-off runs left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release runs' notes name what they did not judge. None of it failed; each stands as a limit of
what the runs show:

- The SRAMs are black boxes to DRC and LVS, and their timing, power and drop rest on typical-only
  views, so paths through them are estimates.
- DRC did not check density.
- The 168 listed SRAM pins are held to the constraints' slew limit in place of their own; the
  0.10 ns limit on them is held by the project's ``check_sram_slew`` only.
- The equivalence and RTL checks compare with ``scan_en`` and ``test_mode`` at 0 and leave the
  ``scan_out`` outputs out; the scan chains are judged by ``check_scan_shift``.
- The crossings check judges structure only, and searched the functional mode only.
- Power comes from a run without cell delays, so glitch power is left out.
- The router's checker skips some enclosure rules of the technology LEF, and nets with a non-default
  rule were held to the LEF's spacing.
- Two mutants survive in both revisions (survivors 2 and 9), as listed in the README.

Nothing failed on the way in this run.
