ECO revision: CTRL.dead_cap
===========================

The ECO revision counts at most one dead layer when ``CTRL.dead_cap`` is set. It is built by
``make eco_layout``: the patched RTL is synthesized for the equivalence proof and the flop's name, and
eco/eco_layout.tcl changes the base revision's routed database. This record is from the ECO layout of
commit cc18fb3 on the base layout of commit 7af7fa3.

What changed
------------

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
-------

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
-------------------------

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
--------

The whole run of signoff/eland_prf_eco.toml on this layout passed every check but ``record``, which had
no figures of the ECO revision yet (setup +0.489 ns at ss, hold +0.118 ns at ff, insertion 3.37 ns mean,
skew 0.32 ns, drop 0.27%)::

  PASS  frozen       9 of 9 items passed, 193 s
      ports, pins, pin_order, outline, placement, clock_tree: 0 changes
  SIGNOFF FAIL eland_prf_eco (not signed off): 30 passed; failed: record

The closing run from a clean checkout records its figures in runs/signoff.csv under eland_prf_eco.

What failed on the way, and what is open
----------------------------------------

- The plain adder for the raised threshold (0.5 ns short), and the flop placed away from its gate
  (clock slew), as above.
- The spare clusters of flow/spare_cells.tcl stand by the banks' read ports, not by the road-queue
  logic that the ECO changed, so they went unused. A later ECO would gain from spares placed by the
  count logic.
- The base's met1 rails and met4 straps are not in the frozen layers, because the ECO routes signals
  on met1 to met4. Sign-off's grid check covers them.
