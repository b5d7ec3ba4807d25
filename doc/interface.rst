===================
Eland-PRF interface
===================

Eland-PRF has four hit links, one road link, an APB3 slave and the test ports. The core runs on ``clk``
(13.333 ns, or 11.765 ns in the 85 MHz grade) and the APB slave on ``pclk`` (40 ns), and the two clocks are
asynchronous. The hit and road links are point-to-point valid/ready links with the rules given here, and
follow no bus standard. A transfer on a valid/ready link happens at a rising ``clk`` edge at which both
valid and ready are high. A source may drop valid or change the word before it is taken. No port accepts a
transfer while the logic behind it is in reset. The two-bank derivative is seen at the ports as the ECO
revision, except as given in section Two-bank derivative.

Ports
=====

==================  ===  =====  =====  ====================================================================
port                dir  width  clock  meaning
==================  ===  =====  =====  ====================================================================
clk                 in   1             core clock, 13.333 ns or 11.765 ns by grade
rst_n               in   1      async  core reset, active low
pclk                in   1             APB clock, 40 ns
presetn             in   1      async  APB reset, active low
hit<k>_valid        in   1      clk    hit link k = 0 to 3
hit<k>_data         in   32     clk    hit word
hit<k>_ready        out  1      clk    from a flop
road_valid          out  1      clk    from a flop
road_data           out  64     clk    road word, from flops
road_ready          in   1      clk    enables only the output skid buffer
apb_psel            in   1      pclk   APB3
apb_penable         in   1      pclk   APB3
apb_pwrite          in   1      pclk   APB3
apb_paddr           in   16     pclk   byte address, bits [1:0] ignored
apb_pwdata          in   32     pclk   write data
apb_prdata          out  32     pclk   read data, valid while ``apb_pready`` is high
apb_pready          out  1      pclk   completes the access phase
apb_pslverr         out  1      pclk   error, valid while ``apb_pready`` is high
scan_en             in   1             scan shift enable and test enable of every clock gate, 0 in use
test_mode           in   1             bypasses both reset synchronizers, 0 in use
scan_in             in   8             chain inputs, connected after stitching
scan_out            out  8             chain outputs, driven after stitching
==================  ===  =====  =====  ====================================================================

Lane k carries layers 2k and 2k+1. Once ``road_valid`` is high, ``road_valid`` and ``road_data`` hold until
the word is taken.

==========  ==================  =========================================================================
ports       outside budget      notes
==========  ==================  =========================================================================
hit*        5.3 ns in and out   func mode
road*       6.7 ns in and out   func mode
apb_*       16 ns in and out    of 40 ns, func mode
others      40% of the period   other ports, and all ports in shift mode (both clocks at 40 ns)
==========  ==================  =========================================================================

Every input, clocks included, is taken as driven by sky130_fd_sc_hd__buf_2, and every output drives 15 fF.

Word formats
============

Hit word
--------

=======  ============  ===================================================================
bits     field         meaning
=======  ============  ===================================================================
31       end_of_event  the word closes its event, only the tag is read
30:22    reserved      0 in a hit
21:19    layer         2k or 2k+1 on lane k
18:13    superstrip    coarse superstrip
12:11    fine          fine bits
10:8     slot          slot within the superstrip
7:0      tag           event tag
=======  ============  ===================================================================

A hit (bit 31 clear) is malformed when layer[2:1] differs from k or a reserved bit is set.

Index word
----------

An index word holds entry 0 in bits [15:0] and entry 1 in bits [31:16]. The word of a lane at
{layer[0], superstrip[5:0], word[1:0]} holds entries 2 x word and 2 x word + 1 of that layer and superstrip,
and a hit reads words 0, 1, 2 and 3 in that order.

=======  ========  ======================================================================
bits     field     meaning
=======  ========  ======================================================================
15       valid     entry in use
14:13    reserved  ignored
12:11    care      fine bits that must match
10:9     value     their value
8:0      pattern   pattern ID
=======  ========  ======================================================================

An entry survives when it is valid and ``((fine ^ value) & care) == 0``.

State word
----------

The state word is not seen at the ports. The reference model uses it. Pattern P lives in bank
``P[BANK_BITS-1:0]`` at {page, ``P[8:BANK_BITS]``}, and the page is tag bit 0. BANK_BITS is 2 in the
four-bank block and 1 in the two-bank derivative.

=====================  =======  ===========================================
bits                   field    meaning
=====================  =======  ===========================================
8+3L+2 : 8+3L          slot L   slot of the first matching hit on layer L
7:0                    flags    matched layers
=====================  =======  ===========================================

Road word
---------

=======================  ============  ==================================================
bits                     field         meaning
=======================  ============  ==================================================
63                       end_of_event  1 in the end-of-event road word
62:53                    reserved      0
52:45                    tag           event tag
44:41                    count         layer count at the firing update
17+3L+2 : 17+3L          slot L        slot of layer L, 0 when its flag is clear
16:9                     flags         matched layers at the firing update
8:0                      pattern       pattern ID
=======================  ============  ==================================================

The end-of-event road word has bit 63 set, the event's tag in [52:45] and zeros elsewhere.

Roads
=====

The road link carries events in tag order from the start tag on. Each event gives its roads in any order and
then one end-of-event road word, also when it has no roads. A pattern gives at most one road per event, on
the update after which its count first reaches ``THRESHOLD``. The base count is
``popcount(flags | DEAD_MASK)``. A pattern that has no matching hit in the event gives no road, even when
the dead layers alone reach the threshold. With ``THRESHOLD`` above 8 no road fires. In the ECO revision
with ``dead_cap`` set the count is ``popcount(flags & ~DEAD_MASK) + (DEAD_MASK != 0)``.

The lanes' candidates of an event may be interleaved in any order that keeps the order within each lane
(hits in link order, then words 0 to 3, then entry 0 before entry 1). A road's flags, slots and count are
those after the update that first reaches the threshold, for one such interleaving.

- Each layer comes from one lane, so a flagged layer's slot is the slot of that lane's first matching hit on
  that layer in the event, whatever the interleaving.
- The flags are the union of a prefix of each lane's matching layers for the pattern. Unless the firing
  update is the pattern's first in the event, it sets a new flag and the count without that flag is below
  the threshold.

Registers
=========

Registers are 32 bits wide in the clk domain. Unused bits read 0, and writes to them are ignored.

=============  =============  ===============  ============  ============================================
address        name           access           reset         fields
=============  =============  ===============  ============  ============================================
0x0000         ID             RO               0x454C_0001,  constant, [15:8] bank count (0 means four)
                                               0x454C_0201
0x0004         CTRL           RW               0             [0] enable, [1] dead_cap (ECO revision
                                                             and two-bank derivative)
0x0008         STATUS         RO               0x0000_0001   [0] drained, [1] started, [2] stopping,
                                                             [7:4] lane k stopped at bit 4+k,
                                                             [15:8] event on the road link
0x000C         THRESHOLD      RW, drained      6             [3:0] layer threshold
0x0010         DEAD_MASK      RW, drained      0             [7:0] bit L marks layer L dead
0x0020 + 4k    LANE_ERRORS k  RO, write clear  0             [7:0] ahead, [15:8] behind,
                                                             [23:16] malformed
0x0030         HIT_COUNT      RO               0             hits looked up, wraps at 2^32
0x0034         ROAD_COUNT     RO               0             road words sent, end-of-event words excluded
0x0038         EVENT_COUNT    RO               0             end-of-event road words sent
0x8000-0x9FFC  INDEX          RW, drained      SRAM          lane ``paddr[12:11]``, word ``paddr[10:2]``
=============  =============  ===============  ============  ============================================

- ID reads 0x454C_0001 in the four-bank block, in both revisions, and 0x454C_0201 in the two-bank
  derivative. Software tells the bank count from ``ID[15:8]``.
- ``started`` is 1 once the lanes have aligned after a reset or an enable that found them unaligned.
  ``stopping`` is 1 from the clearing of enable while started until the block is drained, or until the
  lanes go on after enable is set again. ``drained`` is defined in the Eland-PRF specification, section
  Enable and drain.
- STATUS[15:8] shows the start tag S from the clk cycle after ``started`` rises, and 0 before, so one read
  can show ``started`` set with [15:8] still 0.
- A lane's stopped bit is 1 from its stop at Z until the lanes go on. The lane stopped bits are set only
  by a stop at Z, so they read 0 after enable is cleared before the start.
- A write of any value to LANE_ERRORS k clears its three fields. Each field saturates at 255.
- ROAD_COUNT and EVENT_COUNT count at the output handshake. A counter read returns its value in the core
  cycle of the access.
- INDEX words keep their contents through both resets and are undefined after power-up.
- In the base revision CTRL[1] is reserved. It reads 0 and its write is ignored. In the ECO revision it
  reads the value held, and ID is the same, so software tells the revisions apart by writing it while
  drained.

pslverr
-------

An access that ends with ``apb_pslverr`` has no effect and returns read data 0, except an INDEX write cut
by a core reset (section Where requests meet).

================================================  ==================================================
access                                            outcome
================================================  ==================================================
write THRESHOLD, DEAD_MASK or INDEX, read INDEX,  ``apb_pslverr`` unless drained
while not drained
write ID, STATUS, HIT_COUNT, ROAD_COUNT,          ``apb_pslverr``
EVENT_COUNT
any access to an address not listed               ``apb_pslverr``
any access while the core is in reset             ``apb_pslverr``
write CTRL                                        OKAY in any state, see below
write LANE_ERRORS k                               OKAY, clears the fields
================================================  ==================================================

A CTRL write always sets ``enable`` to the written value. In the ECO revision ``dead_cap`` takes the
written value only while drained and is kept otherwise, without ``apb_pslverr``. Drained is judged in the
core cycle of the access, so a write that sets ``enable`` while drained also takes ``dead_cap``.

APB crossing
============

#. At the setup phase the APB side captures ``apb_paddr``, ``apb_pwdata`` and ``apb_pwrite``. Once its
   synchronized acknowledge is low it raises a request level.
#. The core synchronizes the request in two flops and performs the access in one cycle (an index read takes
   one more for the SRAM). It holds the read data and error and raises the acknowledge.
#. The APB side synchronizes the acknowledge in two flops, drives ``apb_pready`` high for one cycle with
   ``apb_prdata`` and ``apb_pslverr``, and drops the request.
#. The core drops the acknowledge when it sees the request low. A new request waits until the APB side sees
   the acknowledge low.

``apb_prdata`` and ``apb_pslverr`` keep their values between transfers and are 0 while ``presetn`` is low.
``apb_pready`` is low while an access waits. The number of wait states depends on the phase of the two clocks
and is not fixed. APB accesses are done one at a time and in order, so a read after a write to the same
address returns the written value.

Resets at the ports
===================

Each reset must be held low for at least 120 ns (3 pclk periods), alone or together. The Eland-PRF
specification derives this figure in its section Resets.

==================  ===========================================  ===========================================
                    rst_n alone                                  presetn alone
==================  ===========================================  ===========================================
cleared             core state, configuration, counters          APB side only
kept                SRAM contents                                core state, configuration
hit<k>_ready        low                                          unaffected
road_valid          low                                          unaffected
APB                 every access, and one in flight, ends with   ``apb_pready`` low, the core finishes an
                    ``apb_pslverr``. An access that the core     access it has started
                    carried out before ``rst_n`` fell may still
                    end OKAY, at the latest on the second pclk
                    edge after the fall. A register that it
                    wrote is then cleared by the reset, and an
                    INDEX write stays.
released            core on the second clk edge after ``rst_n``  APB side on the second pclk edge after
                    rises, APB side's copy on the third pclk     ``presetn`` rises
                    edge (two stages and one retiming flop)
==================  ===========================================  ===========================================

- After a core reset CTRL is 0, so ``hit<k>_ready`` stays low until ``enable`` is written 1. A hit offered in
  the first cycle after the reset is not taken.
- The APB side sees the core reset only through its retimed copy, so an access cut by a core reset ends
  either OKAY with its read data or with ``apb_pslverr`` and read data 0, never with a mix of both.
- An access whose setup phase ends before the APB side's copy of the core reset is released ends with
  ``apb_pslverr``. This includes an access in the first pclk cycle after ``rst_n`` rises. After the reset the
  core ignores a request until it has seen the request low.
- An access in the first pclk cycle after ``presetn`` rises waits with ``apb_pready`` low and is then carried
  out.
- With both resets low, either may rise first. If ``presetn`` rises first, accesses end with ``apb_pslverr``
  until the APB side's copy of ``rst_n`` is released.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - back-to-back updates of one pattern
     - Each update sees all earlier updates of the pattern in the event, including those one and two
       cycles ahead. The pattern fires at most once per event.
   * - a pattern updated last in event N and again in N + 2, which shares the page
     - The update in N + 2 starts from empty flags.
   * - THRESHOLD, DEAD_MASK or INDEX write, or INDEX read, against traffic
     - ``apb_pslverr`` with no effect unless drained. THRESHOLD and DEAD_MASK are stable while not drained,
       so every update of an event uses one value.
   * - CTRL write while not drained
     - ``enable`` takes the written value. In the ECO revision ``dead_cap`` is kept. No error.
   * - enable cleared in mid-event
     - The block latches Z, the newest event of which any lane has taken a word at its link since the start,
       words still held in a FIFO included, also those held over a drain. A word taken while the lane waits
       for the start counts once its lookup takes it from the FIFO, and a word discarded before the start or
       dropped as behind belongs to no event. Each lane takes words up to the end-of-event word of Z, or the
       first word of a later event, and at most one word more, and then holds ``hit<k>_ready`` low. Every
       event up to Z is completed and closed by its end-of-event road word, and then the block is drained. A
       held word of a later event is processed once the lanes go on after the next enable.
   * - enable cleared before the first event has started
     - The block is drained at once. The next enable repeats the alignment, so each lane discards again
       through its next end-of-event word. Words already in a lane's FIFO are kept, and the next discard
       begins with them.
   * - enable set again before drained
     - The block runs on. Lanes that have stopped go on from Z + 1 once every lane has stopped at Z. A
       clear of enable before then keeps Z.
   * - enable set after a drain
     - The lanes go on from Z + 1 without a new alignment.
   * - APB access against a core reset
     - ``apb_pslverr``, except an access that the core carried out before ``rst_n`` fell (section Resets
       at the ports). An INDEX write cut by a core reset may have been done even when it ends with
       ``apb_pslverr``, because the SRAM keeps its contents, so the word holds its old or its written value.
   * - APB access against an APB reset
     - The transfer is abandoned. An access that the core has started is finished, and a write takes
       effect.
   * - roads within an event
     - Order free.
   * - roads of different events
     - In tag order. Each event is closed by its end-of-event road word before any road of the next.
   * - a road's flags and slots
     - Any interleaving of the lanes that keeps each lane's order, taken at the update that first reaches
       the threshold (section Roads).
   * - malformed hit
     - Dropped and counted as malformed. Its tag is not looked at.
   * - lost end-of-event word
     - The first word of a later event closes the lane's event with an implied marker, one per missing
       event, each counted as ahead. The events close normally with the hits that arrived. A word may lie
       up to 127 events ahead of the event of the lane furthest behind, which the stop tag needs (the
       Eland-PRF specification, section Events and pages).
   * - word with a tag behind the lane's event
     - Dropped and counted as behind. Words behind the start tag just after the start are dropped without
       counting.
   * - lane that has found its first end-of-event word and waits for the others
     - It goes on taking words until its FIFO of 8 words is full, and processes them after the start.
   * - full road queue of the next event
     - The oldest event still finishes. Entries of the next event wait at their queue heads.
   * - LANE_ERRORS clear against a new error
     - The error is counted after the clear, so its field reads 1.

Two-bank derivative
===================

The two-bank derivative has the ports, word formats, port budgets and register map of the ECO revision.
Its ``clk`` runs at 13.333 ns or 11.765 ns, in the same two grades as the four-bank block. It differs at
the ports and registers as follows.

- ``ID`` reads its own value (section Registers).
- ``CTRL.dead_cap`` is present as in the ECO revision, with the same write rule, and resets to 0, which
  gives the base count.
- For the same configuration, index contents and hits in ordinary operation, each event gives roads for
  the same pattern IDs as in the four-bank block. Ordinary operation here means that neither reset
  asserts and enable stays set while hits flow, and that no word is malformed or lost.
- A road's flags, slots and count are those up to the update that fired it (section Roads). The lanes'
  updates reach a bank in another order than in the four-bank block, so these fields can differ between
  the two blocks. Each block keeps to the rule of section Roads.
- The event Z at which the block stops after ``CTRL.enable`` is cleared can differ between the two blocks.
  Z follows the rule of section Where requests meet, and the lanes run ahead of one another differently
  with two banks.
- Order within an event stays free.
