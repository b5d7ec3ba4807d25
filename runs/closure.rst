Closure of the base revision
============================

The first whole sign-off run passed (signoff_first.rst), but six things stood between that layout and
a hand-off that chip integration could take over. This run fixed each at its cause and rebuilt the
layout. The figures before are from the layout of commit 5c50b59, rebuilt from a clean checkout, and
the figures after from the layout of commit 7af7fa3, whose layout inputs are unchanged since.

=====================================  ==============================  ==============================  ======================
figure                                 before (5c50b59)                after (7af7fa3)                 run
=====================================  ==============================  ==============================  ======================
worst SRAM input slew, ss              0.287 ns, 115 of 448 pins       0.069 ns, none over 0.10 ns     make check_sram_slew
                                       over 0.10 ns                    (sign-off: 0.079 ns)
worst SRAM input slew, ff              0.144 ns, 5 pins over 0.10 ns   0.031 ns (sign-off: 0.034 ns)   make check_sram_slew
update loop slack, ss                  +2.267 ns                       +2.206 ns                       flow extraction
setup slack, func, ss                  +0.631 ns                       +0.522 ns                       sign-off (slack)
hold slack, func, ff                   +0.113 ns                       +0.118 ns                       sign-off (slack)
static drop, VDD and VSS               0.05% (met5 straps as ideal     0.27% and 0.27% (4.79 and       sign-off (ir)
                                       sources)                        4.77 mV), fed at strap ends
supply pins of the abstract            under a whole-die obstruction   VDD 65 and VSS 66 met5 shapes,  make check_handoff
                                       on met5 (131 shapes covered)    no obstruction on met5
clock insertion at ss, worst           3.078 ns                        3.434 ns                        make check_clock
standard cells after routing           38,226 (443,193 um2)            38,884 (447,848 um2)            flow final report
=====================================  ==============================  ==============================  ======================

The update loop slack is the worst setup slack of the paths that start at a bank's read data or
forwarding registers, at ss with the flow's own extraction. It ends at a road queue's write pointer
in both layouts. The worst path of the design at ss is now a hit input to a lane's link register
(``hit3_data[1]`` to ``link_tag[3]``), as before.

Outline
-------

The locked limits now carry a goal on ``die_area_um2`` of 4.84 to 4.93 mm2. The die is 2699.74 x
1808.80 um, 4.883 mm2, which sign-off's goals check passes::

  PASS  goals        5 of 5 items passed, 0 s
      die_area_um2/min: 4.8833e+06 (at least 4.84e+06)
      die_area_um2/max: 4.8833e+06 (at most 4.93e+06)

Hand-off abstract
-----------------

``write_abstract_lef -bloat_occupied_layers`` wrote one obstruction over the die on every layer, the
met5 straps included, so the chip could not join its grid to the block. flow/abstract_lef.tcl keeps
the signal pins as the tool writes them, gives each supply net its met5 straps as the shapes of a
USE POWER or USE GROUND pin, blocks li1 and met1 to met4 over the die and blocks met5 only where the
layout has met5 that is not a strap. The check of the old abstract against the new rules fails::

  FAIL lef supply clearance: 131 supply shapes under an obstruction

and the new one passes (32 checks)::

  PASS lef supply VDD: POWER, 65 shapes, each a met5 strap of net VDD and no strap left out
  PASS lef supply VSS: GROUND, 66 shapes, each a met5 strap of net VSS and no strap left out
  PASS lef supply clearance: no obstruction over the 131 supply shapes
  PASS lef met5 obstructions: 0 shapes off the straps in the layout, 0 obstructions

``make check_handoff_selftest`` damages copies of the LEF and the database (a supply pin dropped, a
strap left out, a met5 obstruction over a strap, met2 left open, a signal pin moved, met5 off the
straps) and each damage is reported.

SRAM input slew
---------------

The macros' tables end at 0.04 ns of input slew, and the design's limit of 0.5 ns let their pins be
driven at up to 0.287 ns, seven times past the tables. The specification (section SRAM input slew)
derives 0.10 ns, which a buf_4 next to a pin reaches at ss. The timer refuses ``set_max_transition``
on a pin (``set_max_transition: a Pin can't be used here``), so the limit stands in the run-time copies
of the SRAM views, on every address, data, mask and select input, and synthesis and every repair read
it. The design stays at 0.5 ns, and sign-off reads the kit's views, whose 0.04 ns on the address and
mask pins no cell meets, so those pins stay under ``[[timing.macro_pin]]`` with the new figure in the
reason, and our check holds them to 0.10 ns.

On the first run the spare-cell script stopped (``no cells of the register block rebuffer15313
found``), because repair now puts buffers in front of the index macros' data pins, by which the script
found the register block. It walks back through single-input cells now.

The repair cost 0.11 ns of setup on the worst path, which moved with the new placement, and 61 ps of
the update loop. Setup and hold at the macro pins are still read past the tables' end, by up to 2.0
times at ss (0.079 ns against 0.04 ns) and not at all at ff. That part is extrapolated.

The clock insertion rose from 3.08 to 3.43 ns at ss, against the 3.5 ns limit. The tree builder made a
tree with one level more on the branch to the latest flops, after the placement had changed around the
buffered macro pins. The skew stayed at 0.32 ns. We did not change the tree settings in this run.

Drop feed points
----------------

Sign-off fed each met5 strap along its whole length, which showed 0.05%. ``power.sources`` now gives
both rails at both ends of every met5 strap, where the chip's grid joins the block, 130 points for VDD
and 132 for VSS, written by flow/power_sources.py from the routed DEF. The specification's estimate for
a strap fed at both ends is about 0.3%. Sign-off gives::

  PASS  ir           2 of 2 items passed, 323 s
      drop/VDD: 0.26583 % (at most 3), 4.79 mV at g_lane[1].u_lane.u_index.u_macro (1115.27, 1524.43)
      drop/VSS: 0.26506 % (at most 3), 4.77 mV at g_lane[2].u_lane.u_index.u_macro (1115.27, 282.43)

The grid stays as it is. The drop lies at the middle of the straps over the index macros, as the
estimate expects. The chip grid's own drop to the strap ends is not part of this figure.

Mutant survivors
----------------

mutants_closure.rst records both. ``read_pending`` stuck at 1 differs at the ports only when pclk runs
several times within one clk period, so the equivalence tool refutes it with free clocks and no test at
the specified clocks can show it. ``request_sync_filled[1]`` inverted shows only with core resets under
about 53 ns, and the specification's reset section now says why the minimum hides it. The reset_random
run now checks that every reset of its sweeps lasts exactly the minimum and that the resets start in
every pclk cycle of the access.

Size
----

The plan's size is corrected to the first synthesis, about 25,400 cells with ``BANK_COUNT`` at 4
(bank_count.rst). The locked 64,000 is the size check's ceiling. Sign-off's size check passes with
25,347 cells.

Sign-off
--------

The whole run on the new layout passed (``SIGNOFF PASS eland_prf: 30 passed``), with ``record``
passing against the figures of the first run. The closing run from a clean checkout is in signoff.csv.

Not checked
-----------

- The SRAM slew limit is held by our check and by the flow's repair, not by sign-off, which holds the
  listed pins to 0.5 ns.
- The abstract was tested on this layout, which has no met5 other than the straps, so the met5
  obstructions were only seen on a damaged database.
