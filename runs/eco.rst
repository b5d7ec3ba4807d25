ECO revision: CTRL.dead_cap
===========================

Release 2.0 changed the ECO script in four places, each recorded in runs/speed_grade.rst: the count
correction at each bank is formed from terms of the static correction that the count bits select, a
spare input that the patch leaves open goes back on its tie, far repair buffers are taken by the net's
driver, and the new flop joins its chain at the next scan input where the chain's repeaters also drive
logic. The paths from the configuration registers into the banks are timed over two cycles since then.

Release 1.1: metal-only ECO
---------------------------

In release 1.1 the ECO revision is made from the base layout's spares with metal and vias alone, so both
revisions share every base layer. ``make eco_layout`` runs eco/eco_layout.tcl on the base revision's
routed database. This record is from the ECO layout of commit 244abba on the base layout of commit
d5f480a (runs/base_spares.rst). The function and the patched RTL are those of release 1.0.

The script builds the 1.0 patch from the ECO kit. Each gate takes the kit cell of its role, which stands
at its 1.0 offset from its anchor, and the new flop is ``spare_flop_0``, already on the control
register's gated clock. It joins chain 1 after ``u_registers.enable``. The seven long nets to the banks
leave the register block from the kit's buf_8 cells. Repair buffers for slew and load are placed by the
repair step on the patch's nets alone and then replaced by free spare buffers.

==================================  ==========================  ==========================  ============================
figure                              base (d5f480a)              ECO (244abba)               run
==================================  ==========================  ==========================  ============================
setup slack at ss, flow             +1.118 ns                   +0.222 ns                   eco_layout.log
configuration paths to the banks    --                          +0.222 ns                   eco_layout.log, flow's
at ss, flow                                                                                 extraction
setup slack at ss, sign-off         +1.611 ns (all paths)       +0.372 ns (all paths)       signoff/eland_prf_eco.toml
update loop slack at ss, flow       --                          +1.488 ns                   eco_layout.log
hold slack at ff, flow              +0.127 ns                   +0.127 ns                   eco_layout.log
cells added, removed, resized,      --                          0, 0, 0, 0                  make check_eco_changes,
moved                                                                                       sign-off frozen
spares used                         --                          238 of 2165                 make check_eco_changes
nets rerouted                       --                          413                         sign-off frozen
GDS layers that differ              --                          mcon, met1 to met4 and      make compare_gds_layers
                                                                via to via3
scan chain 1                        1205 flops                  1206 flops                  make check_scan_shift_eco
clock insertion at ss, worst        3.133 ns                    3.134 ns                    make check_clock_eco
==================================  ==========================  ==========================  ============================

Of the 238 spares, 215 are kit cells that took their 1.0 roles or served as repair buffers, and the rest
are buffers of the array and of the kit's reserve (39 buf_4 in all, 21 buf_1 and 10 buf_2). The cell
count of ``make check_eco_changes``::

  cells added 0, removed 0, resized 0, moved 0, changed 0 of 387686
  spares used 238 of 2165
  PASS cell changes: 0, limit 0

The stage's own count was seen to stop it once, on a copy of the script that moves one spare gate by a
site before the count::

  eco: cells added 0, removed 0, resized 0, moved 1
  Error: ... the ECO stops: cells changed

Sign-off judged the change metal-only with no ``except`` entry::

  PASS  frozen       9 of 9 items passed
      ports, pins, pin_order, outline, placement, clock_tree, base_layers, layer/met5, layer/via4: 0 changes

The GDS files differ on mcon (67/44), met1 (68/20), via (68/44), met2 (69/20), via2 (69/44), met3
(70/20), via3 (70/44) and met4 (71/20), and are the same on the 44 other layers, met5 and via4 among them.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The configuration path from the dead mask to bank 0's ``fire_if_empty`` sets the margin. After the patch
it runs through nine kit gates, the count threshold's buf_8, then the base's repeater tree of the
threshold to bank 0 (a buf_4, six inverters and a buf_6, about 2.0 ns for 1.7 mm) and the bank's compare
(about 5.5 ns). The launch flop's clock arrives 0.45 ns after the capture flop's. We tried four schemes.

=====================================================  =================  ==========================================
scheme                                                 configuration      outcome
                                                       slack at ss, flow
=====================================================  =================  ==========================================
1.0 topology, repair buffers mapped to the nearest     -0.194 ns          kept as the start; the mapped buffers
spare of at least their size, one round                                   (buf_2 on the dead-mask nets) cost
                                                                          0.9 ns
the same, with setup repair mapped to spares           -0.427 to -0.498   dropped: repair's buffers land where
in later rounds                                                           the spares are not, and it asked for
                                                                          inverters that none stood near
the bank-side logic driven from a spare buffer by      -0.21 to -0.93     dropped: 19 nets from the register block
each bank, past every repeater                                            to the banks needed buffers that the
                                                                          mapping placed badly
1.0 topology, then the last repeater of each long      +0.222 ns          kept: three bypasses, each a string of
chain driven from the count threshold through                             two or three spare buffers
spare buffers every 450 um
the same, then buf_1 and buf_2 repair buffers on the   +0.176 ns          dropped and taken back
path swapped for nearby spare buf_4
=====================================================  =================  ==========================================

A slew margin of 20% in the repair rounds, in place of 10%, doubled the repair buffers and left the path
at -1.38 ns, so the margin stays at 10%. Swapping sized gates for spares of another size once stopped
the router (DRT-0073, no access point on two spare pins), and was dropped with the setup repair.

What is open
~~~~~~~~~~~~

- The base was to be accepted only when the ECO keeps the flow's 0.3 ns setup margin on the
  configuration paths. The flow's extraction gives +0.222 ns, and sign-off's gives +0.372 ns as the worst
  setup slack of the whole ECO revision at ss. The 0.3 ns margin is met by sign-off and missed by the
  flow's own figure, so it stays listed as open. The ECO meets 13.333 ns at ss on every path.
- The path is bound by the base's repeater tree of the threshold and by the clock skew between the
  register block and bank 0. Neither can change in a metal-only ECO. A base whose threshold trees are
  built of larger repeaters, or whose configuration registers are clocked earlier, would leave more.

Release 1.0: ECO with new cells
-------------------------------

The ECO revision counts at most one dead layer when ``CTRL.dead_cap`` is set. It is built by
``make eco_layout``: the patched RTL is synthesized for the equivalence proof and the flop's name, and
eco/eco_layout.tcl changes the base revision's routed database. This record is from the ECO layout of
commit cc18fb3 on the base layout of commit 7af7fa3.

What changed
~~~~~~~~~~~~

The ECO count equals the base count less ``popcount(dead_mask) - 1`` for a nonzero mask (Eland-PRF
specification, section ECO), so the change sits at named points of the base netlist:

- the new flop ``u_registers.dead_cap``, an sdfrtp_1 on the control register's gated clock beside its
  gate, with no clock buffer added, and joined to scan chain 1 after ``u_registers.enable``;
- the correction and the raised threshold, built from gates by the register block, which re-drive the
  four bank-side roots of the threshold's buffer trees (one through an inverter); the read-back of
  THRESHOLD keeps the raw value;
- one 4-bit subtracter per bank in front of all 32 road-queue count D pins of the bank;
- an OR in front of ``response_read_data[1]``, so that CTRL reads ``dead_cap``.

The first version used a plain 4-bit adder for the raised threshold, and the path from the dead mask
through the adder to the banks' ``fire_if_empty`` flops missed by about 0.5 ns at ss. The saturation
is now taken from the dead-layer count, selected by ``threshold[2:0]``, in parallel with the sum. Setting
all ones from a sum of 15 gives the same value as saturating from 16, so the function is unchanged.

Figures
~~~~~~~

==================================  ==========================  ==========================  ============================
figure                              base (7af7fa3)              ECO (cc18fb3)               run
==================================  ==========================  ==========================  ============================
setup slack at ss, flow             +0.590 ns                   +0.304 ns                   eco_layout.log
update loop slack at ss, flow       +2.206 ns                   +1.928 ns                   from the banks' read data
                                                                                            and forwarding registers
worst fire_if_empty slack at ss     +3.891 ns                   +0.304 ns                   through the raised threshold
hold slack at ff, flow              +0.099 ns                   +0.099 ns                   eco_layout.log
cells added, removed, resized,      --                          213, 0, 0, 0                make check_eco_changes
moved
spares used                         --                          2 (a nor2 and a mux2)       eco_layout.log
scan chain 1                        1206 flops                  1207 flops                  make check_scan_shift_eco
clock insertion at ss, worst        3.434 ns                    3.437 ns                    make check_clock_eco
==================================  ==========================  ==========================  ============================

The update loop's worst path now ends at a road-queue count bit through the subtracter, with 1.93 ns
left. The worst path of the ECO is the configuration path from the dead mask and threshold through the
raised threshold to bank 1's ``fire_if_empty`` flop, 1 mm from the register block. It holds static data
while the block runs, but it is timed as a normal path and meets.

Of the 213 cells, 153 are the patch (the flop, 92 gates of the correction and threshold, 8 for the CTRL
read, 52 for the subtracters) and 60 are repair buffers, most on the threshold's way to the banks.
Only two spares served. The bank clusters stand 480 to 580 um from the road-queue logic, and the
register block's from 96 um up, which costs the threshold path more than its slack.

``make check_eco_changes``::

  cells added 213, removed 0, resized 0, moved 0
  PASS cell changes: 213, limit 300

The router found no violation on its three rounds and ``check_antennas`` none, so no antenna repair
ran. The first round left 26 slew and load violations, which the later rounds cleared.

Checks on the ECO netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make check_equivalence_eco``: equal to the patched RTL (``Verdict: EQUIVALENT``). The same netlist
  against the base RTL is not equal, so the proof tells the two apart.
- ``make check_clock_eco``: 9 passed. An earlier placement of the flop 35 um from its gate broke the
  clock slew limit at tt on the enable flop (0.153 ns against 0.150 ns). Next to the gate the worst
  clock slew is 0.133 ns, as in the base.
- ``make check_scan_shift_eco``: every chain returns its pattern, 8530 scan flops.
- ``make check_four_state_eco``: 19 passed.
- ``make eco_compare``: with ``dead_cap`` at 0 the ECO revision equals the base at every output port in
  each of 7378 clk cycles of the workload run.

Sign-off
~~~~~~~~

The whole run of signoff/eland_prf_eco.toml on this layout passed every check but ``record``, which had
no figures of the ECO revision yet (setup +0.489 ns at ss, hold +0.118 ns at ff, insertion 3.37 ns mean,
skew 0.32 ns, drop 0.27%)::

  PASS  frozen       9 of 9 items passed, 193 s
      ports, pins, pin_order, outline, placement, clock_tree: 0 changes
  SIGNOFF FAIL eland_prf_eco (not signed off): 30 passed; failed: record

The closing run from a clean checkout records its figures in runs/signoff.csv under eland_prf_eco.

What failed on the way, and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The plain adder for the raised threshold (0.5 ns short), and the flop placed away from its gate
  (clock slew), as above.
- The spare clusters of flow/spare_cells.tcl stand by the banks' read ports, not by the road-queue
  logic that the ECO changed, so they went unused. A later ECO would gain from spares placed by the
  count logic.
- The base's met1 rails and met4 straps are not in the frozen layers, because the ECO routes signals
  on met1 to met4. Sign-off's grid check covers them.
