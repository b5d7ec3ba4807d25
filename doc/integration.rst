==============================
Eland-PRF integration notes
==============================

Eland-PRF is one flat hardened block of 2699.74 x 1808.80 um with eight SRAMs, routed on met1 to met4,
with its supply straps on met5. Four copies go on the chip, one per detector sector. Two revisions ship
with the same outline, pins, grid and clock tree: the base revision and the ECO revision, which adds
``CTRL.dead_cap``. The ECO revision is a metal-only change of the base, so the two share every base
layer and differ only in the masks listed under Revisions. The ports, word formats and the register map of both are in the Eland-PRF interface.
These notes give what the chip needs around the block. A two-bank derivative of the block, smaller and
for a sector whose hit load two banks can take, is described under Two-bank derivative.

Clocks
======

=======  ==========  ===================================================  ==============================
clock    period      enters                                               insertion delay at ss
=======  ==========  ===================================================  ==============================
clk      13.333 ns   south edge, about 1490 um from the west die edge,    at most 3.5 ns, 3.47 ns
         or 11.765   into a clkinv_16 at the pin                          latest
pclk     40 ns       south edge, beside clk                               about 1.5 ns
=======  ==========  ===================================================  ==============================

The block comes in two speed grades of ``clk`` from the same layout: 75 MHz (13.333 ns) and 85 MHz
(11.765 ns) at ss. Each revision is signed off at both, and every other figure of these notes holds for
both. The two clocks are asynchronous, and every crossing between them is inside the block. In the scan
shift mode both run at 40 ns. The chip's clock tree must deliver ``clk`` to the block's pin balanced
with the other engines and the distributor, with the block's own insertion counted from the pin. The
block's upper clock levels are fixed cells from the pin to 16 taps over the middle channel
(specification, section Clock tree and port budgets), so a change below the taps moves the insertion
by the leaf levels only. Its latest value at each corner is in runs/release_3_2.rst, and
the timing views carry it.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low, asynchronous to assert and released inside the
block through a two-flop synchronizer of their own clock. Each must be held low for at least 120 ns,
alone or together, and either may be released first. ``test_mode`` bypasses both synchronizers and must
be 0 in use. INDEX memory contents survive both resets and are undefined after power-up. During a core
reset alone every APB access ends with ``apb_pslverr``, except one that the core carried out before
``rst_n`` fell, which can still end OKAY, at the latest on the second pclk edge after the fall.

Ports and budgets
=================

=====  =================================================  =====  ==================================
side   ports                                              pins   budget outside the block
=====  =================================================  =====  ==================================
west   hit0 to hit3, lane 0 to the north                  136    5.3 ns in and out of the period
east   road_valid, road_data, road_ready                  66     6.7 ns in and out of the period
south  APB, scan and test, clk, pclk, rst_n, presetn      107    APB 16 ns in and out of 40 ns
=====  =================================================  =====  ==================================

Every input is timed as driven by sky130_fd_sc_hd__buf_2 and every output as driving 15 fF. All other
ports, and every port in the scan shift mode, have 40% of the period outside. The block's outputs come
from flops, and ``road_ready`` reaches only the output skid buffer.

Supplies
========

The block has one supply pair, VDD and VSS at 1.80 V (1.60 V at ss). Its abstract gives them as pins on
the block's met5 straps: 65 VDD and 66 VSS straps of 1.6 um, alternating at 13.6 um (27.2 um per rail),
running east to west from x = 10.12 um to x = 2689.62 um. VSS straps lie at y = 24.48 + 27.2 k um
(k = 0 to 65) and VDD straps at y = 38.08 + 27.2 k um (k = 0 to 64), at the centre of each strap. The
chip's met5 grid must join each strap at its west and east end, since met5 is otherwise the block's own
over its whole area. met1 to met4 are blocked over the block in the abstract, and met5 has no
obstruction besides the straps.

The block's static drop, fed at those strap ends, is 0.28% of 1.80 V (4.98 mV) at the workload's
104.5 mW at 85 MHz, in both revisions. It takes each SRAM at its Liberty figure of about 2.9 mW plus 6 mW, because the kit gives only
a typical view without a full power model. The drop of the chip grid up to the strap ends comes on top.

Scan
====

Full scan uses eight chains, from ``scan_in[k]`` to ``scan_out[k]`` on the south edge. Chains 0 to 6
hold the clk flops and chain 7 the pclk flops, so that no chain crosses between clocks. ``scan_en`` is
also the test enable of every clock gate, so gated flops shift.

=========  =======================================  =======================================
chain      base revision                            ECO revision
=========  =======================================  =======================================
0          1206 flops                               1206
1          1205                                     1206, with ``spare_flop_0`` (dead_cap)
                                                    after enable
2 to 5     1206 each                                1206 each
6          1205                                     1205
7          89 (pclk)                                89 (pclk)
=========  =======================================  =======================================

Both revisions hold spare flops (``spare_flop_0`` and ``spare_flop_1``) on the control register's gated
clock. A spare flop that is not used has its inputs tied low and is in no chain, so its output holds 0.

In the shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 40 ns. In use both are 0.

Revisions
=========

The base revision counts every dead layer toward the threshold, ``popcount(flags | DEAD_MASK)``. The ECO
revision counts at most one when ``CTRL.dead_cap`` (bit 1) is set, ``popcount(flags & ~DEAD_MASK) +
(DEAD_MASK != 0)``, and behaves as the base revision with the bit at 0. Software selects the ECO count by
writing CTRL with bit 1 set while the block is drained. The base revision ignores that bit and reads it
as 0, and ID is the same in both, so software tells the revisions apart by writing bit 1 while drained
and reading CTRL back.

The ECO revision is made on the base revision's masks. Its cells, taps and fill stand as in the base,
and its new logic is spare cells of the base wired up. ``make compare_gds_layers`` compares the two GDS
files layer by layer and fails if any layer differs but the contacts, metals and vias up to met4. They
differ on these layers and on no other:

===========  ======================
layer        GDS layer and datatype
===========  ======================
mcon         67/44
met1         68/20
via          68/44
met2         69/20
via2         69/44
met3         70/20
via3         70/44
met4         71/20
===========  ======================

The other 44 layers of the files are the same, among them the wells, diffusion, poly, licon, li1, met5,
via4, the pin and label layers and the boundary.

Views
=====

``make handoff`` writes the base revision's views to ``build/handoff/base/`` and ``make handoff_eco`` the
ECO revision's to ``build/handoff/eco/``. Each set is read back by its check. The register map is
written from the Registers table of the Eland-PRF interface, and its check simulates ``eland_prf.v``
through both resets and reads every register that has a numeric reset value.

=============================  ================================================================
file                           contents
=============================  ================================================================
eland_prf.gds                  layout with the SRAMs merged in
eland_prf.lef                  abstract: signal pins as placed, supply pins on the met5 straps
eland_prf_CORNER.lib           timing model for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                               each written with its corner alone loaded
eland_prf.v                    netlist without fill, decap and taps
eland_prf.power.v              netlist of every cell with supplies, for LVS
eland_prf_CORNER.spef          parasitics for each corner, from the kit's extraction rules
eland_prf_func_75.sdc          constraints of the functional mode at 75 MHz
eland_prf_func_85.sdc          constraints of the functional mode at 85 MHz
eland_prf_shift.sdc            constraints of the scan shift mode
eland_prf_registers.csv        register map (address, name, access, reset, fields) with the ID
                               and CTRL bits of that block, one row for each LANE_ERRORS k
=============================  ================================================================

The timing models leave out the ports' driving cells, so the chip's own drivers count once. Timing
through the SRAMs, their power and the drop rest on the kit's typical-only SRAM views and are estimates
at ss and ff, with 10% more derate on the macros.

Two-bank derivative
===================

The two-bank derivative is the same block with two state banks instead of four, for a sector whose hit
load two banks can take. It has the ports, budgets, resets, scan ports and register map of the ECO
revision, and its differences at the ports and registers are given in the Eland-PRF interface (section
Two-bank derivative). It carries the ECO's function, so it comes in one revision, with ``CTRL.dead_cap``
at 0 after reset.

===========================  ====================================  ====================================
item                         four-bank block                       two-bank derivative
===========================  ====================================  ====================================
die                          2699.74 x 1808.80 um, 4.883 mm2       2530.92 x 1697.28 um, 4.296 mm2
SRAMs                        eight                                 six, all 512x32
speed grades                 75 and 85 MHz, one layout             75 and 85 MHz, one layout
revisions                    base and ECO                          one, with ``CTRL.dead_cap``
views                        build/handoff/base/ and eco/          build/two_banks/handoff/base/
===========================  ====================================  ====================================

- The pins stand on the same sides in the same order, with the same budgets (section Ports and
  budgets). Their positions differ with the outline, and the derivative's abstract gives them, as it
  gives the met5 supply straps.
- Software tells the two blocks apart by ``ID[15:8]`` (Eland-PRF interface, section Registers).
- For the same configuration, index contents and hits in ordinary operation, each event gives roads
  for the same pattern IDs in both blocks. A road's flags, slots and count, and the event at which the block stops after
  ``CTRL.enable`` is cleared, can differ between them.
- ``make two_banks_handoff`` writes the derivative's views into their own folder, with the files named
  as in the four-bank block's views. The module is ``eland_prf`` in both, so a chip takes one of the two
  blocks, not both.
- Both speed grades of the derivative are one layout, as in the four-bank block. A part sold at 85 MHz
  is the same GDS, netlist and views as one sold at 75 MHz, signed off at each grade on that database.
- The derivative's power on the workload run at the typical corner is 77.5 mW at 75 MHz and 82.9 mW at
  85 MHz by sign-off, against 98.4 and 104.5 mW for the four-bank block. Its six SRAMs take 61.1 and
  64.4 mW of it, with the 6 mW each that the drop budget adds. Like the four-bank figures, these are
  estimates, since the SRAMs have typical views only.

Taking one of the blocks
------------------------

A chip takes exactly one of the two blocks, with all of its views from one folder.

#. Choose the block by the sector's hit load. Both blocks come in the 75 and 85 MHz grades, each grade
   from the same layout.
#. Build the views with ``make handoff`` (four-bank, base revision), ``make handoff_eco`` (four-bank,
   ECO revision) or ``make two_banks_handoff`` (derivative). Each target reads its views back and stops
   on any failed check.
#. Take the GDS, the LEF, the netlists, the three Liberty models and the three SPEF files of that
   folder together. Files of the same name in the other folders belong to another layout.
#. Time the block with its own constraints: ``eland_prf_func_75.sdc`` or ``eland_prf_func_85.sdc`` for
   the chip's grade, and ``eland_prf_shift.sdc``. The budgets at the ports are the same in both blocks
   and both grades (section Ports and budgets).
#. Place the abstract with its supply pins on the met5 straps, as in section Supplies. The pins stand
   on the same sides in both, at positions that the abstract gives.
#. Software reads ``ID`` and compares it with ``eland_prf_registers.csv`` of the folder, 0x454C_0001 for
   the four-bank block and 0x454C_0201 for the derivative. The register map is otherwise that of the ECO
   revision in the derivative.
