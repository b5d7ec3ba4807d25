=======================
Eland-PRF specification
=======================

Eland-PRF is the pattern road finder of the Level-1 track-trigger ASIC, which holds four copies, one per
detector sector. It takes hits from the eight-layer tracker on four links, looks each hit up in an index of
stored patterns, records which layers of each pattern have matched in the current event, and sends a road to
the track fitter on the update at which a pattern first reaches its layer threshold. We build it in sky130
(sky130_fd_sc_hd and the kit's SRAM macros) at 75 MHz at the ss 1.60 V 100 C corner, as one flat block with
eight SRAMs and about 25,400 standard cells. A derivative with two state banks, six SRAMs and about 19,900
cells is built from the same RTL as a second product, for a sector whose hit load two banks can take
(section Two-bank derivative).

Ports, bit positions, registers and the outcome of requests that meet are given in the Eland-PRF interface
document. This document gives the design behind them and derives its sizes and budgets.

Data flow
=========

Each hit link feeds a lane, and lane k carries layers 2k and 2k+1. A lane holds a link register, an 8-entry
hit FIFO, a lookup sequencer, a 512x32 index SRAM (sky130_sram_2kbyte_1rw1r_32x512_8), a filter, a candidate
buffer and a credit counter for each bank.

- For each layer and coarse superstrip the index holds eight pattern entries in four words, at
  {layer bit 0, superstrip, word}. A lane needs 2 x 64 x 4 = 512 words, which is one macro.
- The sequencer reads the four words of a hit in order on port 1, one per cycle. An entry survives the
  filter when it is valid and ``((fine ^ value) & care) == 0``, and becomes a candidate (pattern, layer,
  slot) of the hit's event for bank ``pattern[BANK_BITS-1:0]``.
- Each bank holds two event pages. With BANK_COUNT = 4 a page holds 512 / 4 = 128 patterns, so a bank needs
  256 words (sky130_sram_1kbyte_1rw1r_32x256_8). A state word holds 8 matched-layer flags and a 3-bit slot
  for each layer, 8 + 8 x 3 = 32 bits.
- With BANK_COUNT = 2, in the two-bank derivative, a bank holds 256 patterns per page in a 512x32 macro
  and the update rate halves. The parameter takes only 2 or 4 because the banks are interleaved by the
  low pattern ID bits.
- The merge sends the banks' roads onto the 64-bit road link, event by event. APB3 loads the index SRAMs
  (port 0) and the configuration, which lives in the clk domain.

Pipeline and latency
====================

Latency runs from the clock edge that accepts a hit to the edge at which its road is first valid at
``road_valid``, for a matching entry in the last of the four index words and no other traffic. The limit is
14 cycles.

===================================================================  ======  ===========
stage                                                                cycles  ends at edge
===================================================================  ======  ===========
link register, then the FIFO, bypassed when empty                    1       1
index read of word 0, address from the FIFO head                     1       2
read data after the falling edge, filter, candidate register         1       3
words 1 to 3 of the same hit                                         3       6
channel crossing into the bank's lane queue                          1       7
arbitration and state read (A)                                       1       8
read data register (R)                                               1       9
update, write and road queue (U)                                     1       10
merge and output register                                            1       11
===================================================================  ======  ===========

An entry in word 0 gives its road at edge 8. The three spare cycles are kept for registers that placement
may ask for on the long wires. An empty candidate buffer passes the filter output straight into the
per-bank output registers, so the buffer adds no cycle. The testbench's latency run measures 11 cycles over
every entry position.

We treat the table as a schedule under a latency constraint with one use per cycle of each index and state
port, as in An Efficient and Versatile Scheduling Algorithm Based On SDC Formulation (Cong and Zhang),
Sections 3.2.2 and 3.2.3.

Events and pages
================

Every link sends its hits of one event and then one end-of-event word, in tag order. Events are known by
their 8-bit tag and the page is tag bit 0. Tags compare modulo 256. With d = (tag - T) mod 256, d = 0 is the
same event, 1 to 127 is ahead and 128 to 255 is behind. Each lane keeps T, the event whose end it marks next.

- A hit with tag T is looked up.
- A word whose tag is ahead of T makes the lane emit an implied end-of-event marker for T, count one
  ``ahead`` error and advance T. This repeats until T equals the word's tag, and the word is then taken as
  one of T. A lane therefore marks every event and skips none.
- A word whose tag is behind T is dropped and counted as ``behind``.
- An end-of-event word with tag T marks the end of T, and T becomes T + 1.
- A malformed hit (layer[2:1] differs from k, or a reserved bit is set) is dropped and counted, and its tag
  is not looked at.

The sequencer looks one word ahead in the FIFO. When it issues word 3 of a hit and the next word is the
end-of-event word of T, that word is taken with the hit. The marker is carried as a flag on the queue
entries of word 3, with a marker-only entry for each bank that gets no candidate from that word, so it costs
no lookup cycle. An end-of-event word that does not follow a hit (an empty event, or a FIFO that ran dry)
takes one cycle and sends a marker-only entry to every bank. Each lane sends one marker per event to
each bank, in order.

A bank keeps two events open, the oldest one E on page E[0] and E + 1 on the other page. For each lane it
tracks ``ahead`` (0, 1 or 2), the event of that lane's queue head relative to E. An entry of E + 2 waits at
its queue head. Event E closes at a bank when all four lanes have passed its marker.

Tags of different lanes are compared as well, for the start tag and the stop tag, so every word must lie at
most 127 events ahead of the event T of the lane furthest behind. The lanes themselves stay close. Every
event that a lane marks puts at least one entry into each bank's queue, and an entry of E + 2 waits at the
head, so a lane's T runs at most 2 + 8 + 8 events (queue and candidate buffer) and the output registers
ahead of E.

Start after reset
-----------------

After a core reset CTRL is 0, so the lanes take no words until software sets ``CTRL.enable``.

#. Each lane discards words up to and including its first end-of-event word, without counting them. Its
   next tag is that word's tag + 1. The lane then holds, and its FIFO fills until ready drops.
#. When all four lanes have found their word, the start tag S is the newest of the four next tags (they lie
   within 128 of each other). All lanes take T = S, each bank takes page S[0] as its oldest page, and the
   merge takes S as its event.
#. After the start a lane drops words whose tag is behind S, without counting them, until its first word
   that is not behind S. The normal rules apply from then on.

For example, a core reset in mid-traffic leaves lane 0 inside event 17 and lane 1 inside event 18. Lane 0
discards through the end of 17 and lane 1 through the end of 18, so S = 19 if no lane is further on. Lane 0
then drops event 18 silently, and the events from 19 on see all four lanes.

Enable and drain
----------------

Hits are taken only while ``CTRL.enable`` is set, and while the block is stopping.

- Clearing enable while started latches the stop tag Z, the newest event of which any lane has accepted a word
  at its link since the start, words still held in a FIFO included, also those held over a drain. Words
  accepted up to one cycle after the write count. A word that a lane holds for the start counts once its
  lookup takes it from the FIFO, and a word discarded before the start or dropped as behind belongs to no
  event. If there is none, Z = T - 1 and nothing is left to finish.
- Each link keeps its newest counted word with the event that follows it and takes a word as newer when
  it is not behind that event, the lookup's own rule. Z is found by measuring each lane's newest tag from
  the event before the oldest lane's current event and taking the largest distance, which orders tags up
  to 128 apart. A pairwise compare of the lanes' tags cannot, because it is not transitive there.
- Each lane goes on accepting until it has accepted the end-of-event word of Z or any word of a later event,
  and may accept one word more, since ``hit<k>_ready`` comes from a flop and the link compares only the
  registered word with Z. Its sequencer stops once it has marked the end of Z. A word of a later event is
  held in the FIFO until the lanes go on after enable is set again. Malformed words and words behind the
  lane's event are still dropped and counted, also after the drain.
- The block is drained when enable is 0 and either the lanes have not started (still discarding or
  waiting), or all lanes have stopped and each candidate buffer, queue, bank pipeline, road queue and the
  skid buffer is empty. The end-of-event road word of Z has then left ``road_data``.
- The threshold, the dead mask and the index SRAMs can be written only while drained, and the ECO bit
  changes only then. An index read uses the lookup port, so it is allowed only while drained too.
- Clearing enable before the start stops the lanes at once and the block is drained. The next enable
  repeats the discard and the start. Words already in a lane's FIFO are kept, and the next discard begins
  with them.
- Setting enable after a drain lets the lanes go on from Z + 1 without a new alignment. Setting it before
  the block is drained lets the block run on. Lanes that have stopped go on from Z + 1 once every lane has
  stopped at Z. A clear of enable before then keeps Z.

Stopping at an event boundary is what makes a configuration change safe. A threshold changed from 6 to 4 in
mid-event would lose a road on the event's remaining hits, and a change from 4 to 6 could fire one twice.
Requiring that no event be open could never be met while the rest of an event waits at the links.

Flow control
============

Flow control is registered at both ends of every long wire.

=====================================  ==========  =====================================================
store                                  depth       sizing
=====================================  ==========  =====================================================
hit FIFO, per lane                     8 words     2 for the registered ready, the word after a hit for
                                                   the lookahead, words held while the lane waits
candidate buffer, per lane             8 words     3 places for unbroken lookups, 5 more for drain stalls
candidate queue, per lane and bank     8 entries   one hit's largest burst to one bank (4 x 2 entries)
road queue, per bank and page          4 entries   2 updates in R and U, the one issued, one road waiting
output skid buffer                     2 words     one word per cycle behind a registered ready
=====================================  ==========  =====================================================

- ``hit<k>_ready`` comes from a flop. It is high only while the FIFO has room for the word in the link
  register and one more word in flight, because the source sees the flop one edge late.
- The lookup issues a word only while the candidate buffer has room for the words already read and not
  yet buffered, plus the word being issued, which is two places with the one-cycle read. A draining buffer
  still holds the word that leaves, so three places keep lookups unbroken, and the other five cover five
  cycles of drain stall, more than the credit round trip.
- The buffer drains one word per cycle into per-bank output registers. The head word goes out only when,
  for each bank it needs, the credit counter covers its entries (0 to 2 candidates, and at least one
  marker-only entry per bank when the word carries the end-of-event flag). Two entries for one bank go on
  write ports 0 and 1 of that queue in order, and the flag goes on the later one.
- Each credit counter starts at 8, drops by the entries sent and rises by one for each ``credit_return``,
  which a flop at the bank raises once per popped entry. An entry sent at edge t is in the queue at t + 1,
  can be popped at t + 2, and its credit is back at t + 3. The counter falls when a word leaves, so the
  credits cover all entries in flight plus the word being issued. Three words of two bank-0 entries each,
  with 4 credits showing, send two words and hold the third.
- A queue of 8 takes the largest burst of one hit to one bank, four words of two entries each. That is more
  than the 3 places that one lane needs to keep an idle bank busy over the credit round trip.
- ``road_ready`` enables only the two-entry skid buffer, whose flops drive ``road_valid`` and ``road_data``.

The lane stall that gates the next index read is the second single-cycle loop after the bank update. It
stays inside the lane, because the credit check sits on the drain side of the buffer.

Bank update loop
================

A bank contains its four candidate queues (2 writes and 1 read per cycle each), a round-robin arbiter, the
state SRAM, one page valid flop per pattern and page, the update pipeline and a road queue for each page.

- **A**: arbitration, state read on port 1 at {page, local pattern}, valid flop read.
- **R**: read data registered after the falling edge.
- **U**: update, write on port 0 at the end of U, road into the page's road queue.

The write lands two edges after the read, so the next two updates have read the word before that write. U
takes its input from the two previous slots when {page, local pattern} matches, newest first. A read that
meets a write of the same word in one cycle returns undefined data, and forwarding replaces it. The valid
flops are forwarded the same way. Marker slots and bubbles forward nothing.

The update in U is as follows:

- ``old`` is the forwarded or read word. When its valid flop is 0 the old flags are taken as 0.
- ``new_flags = old_flags | (1 << layer)``. The slot of the layer is the entry's slot when the layer's flag
  was clear, and is kept otherwise.
- ``count = popcount(new_flags | dead_mask)``.
- The pattern fires when count is at least the threshold, unless the old word is valid and its count
  was already at least the threshold. The road carries the new flags, slots and count.
- The valid flop is set.

A pattern that has not been updated in the event does not fire, even when the dead layers alone reach the
threshold.

Issue rule and page clear
-------------------------

- A marker-only entry at a queue head with ``ahead`` below 2 is retired in the cycle it is seen, without a
  pipeline slot. At most one entry pops from each queue per cycle, and a served entry that carries the
  end-of-event flag raises that lane's ``ahead``.
- A candidate is eligible when its lane's ``ahead`` is below 2, its page is not being cleared, and its
  page's road queue has a free place counting the roads that entries already in the pipeline could add.
  The arbiter takes one eligible lane queue per cycle in round-robin order.
- When all lanes have ``ahead`` of at least 1, the bank issues a closing marker for page E[0], which also
  needs a free road-queue place for its token. E advances, and page E[0] is marked as clearing until the
  marker leaves the write stage. There it clears the page's valid flops and puts the token into the page's
  road queue behind the event's last road. Entries of that page wait while it is clearing.

The road-queue rule keeps the oldest event able to finish. Suppose the threshold is 6 and lanes 0 to 2 have
run ahead into E + 1 while lane 3 still has hits of E. Three lanes carry six layers, so E + 1 fires roads
and its road queue fills, because the merge sends only roads of E. Stalling the pipeline on that queue
would also hold lane 3's entries of E, E would never close, and the block would hang. With the rule the
entries of E + 1 wait at their queue heads while the entries and the closing marker of E go on, and E's
road queue drains because the merge serves E. A road queue may hold the roads and token of E followed by
roads of E + 2, which share its page, and the merge takes them in that order.

The clear at the write stage closes the race with the last writes of the old event. An entry of E + 2 can
enter A no earlier than the cycle after the marker leaves U, so the two slots ahead of it hold no entry of its
page and forward nothing into it.

The loop runs from the read data register through the forwarding multiplexer, the flag and slot update, the
8-input popcount and the threshold compare to port 0's data and address pins and the road queue, in one
cycle. Port 0's data pins face the outer channel and its address pins a side channel, so the loop goes
round the macro, about 0.9 to 1.2 mm of wire, and the budget of 13.333 ns less 0.4 ns of uncertainty
counts that route. Back-to-back hits on a pattern must see each other's flags, and a road fires once, so
the loop cannot be split.

Merge
=====

The merge holds the current event Em, loaded with S at the start. It serves the banks' road-queue heads for
page Em[0] in round-robin order and sends their roads in any order. When the head of each bank for that
page is a token, it pops them all, sends the end-of-event road word of Em and advances Em. A road's tag is
Em and its pattern is {local pattern, bank}.

Throughput
==========

A lane reads one index word per cycle and a hit needs four, so a lane sustains one hit every four cycles
and the four lanes together exactly one hit per cycle. There is no headroom, and a lane must never lose a
lookup cycle while its FIFO holds a hit and the buffer has room.

- The end-of-event word costs no lookup cycle when it follows a hit. Taking a cycle for it would give
  4H / (4H + 1), 970 hits per kcycle at H = 8 hits per link and event, below the goal of 990.
- At the bank the marker-only entries take no slot, and the closing marker is issued in the cycle of a
  granted update, so it takes a slot of its own only when no update is eligible. At H = 8 with 2.5
  survivors per hit spread over four banks, a bank has 32 cycles per event for about 20 updates and the
  closing marker.
- At threshold 6 with no dead layers a road needs at least six updates, so 2.5 updates per cycle give at
  most 0.42 roads per cycle, plus one end-of-event word per event, on a link that takes one per cycle.
- The saturating run keeps all banks busy. The closing marker shares a cycle with an update there, so
  the run shows 1000 updates per kcycle. Had it cost a slot of its own, events of at least 99 updates per
  bank would still show 990.
- With BANK_COUNT = 2 the busier bank sets the hit rate (section Two-bank derivative).

The throughput figure is measured on a workload with the same number of hits on each link in each event.
The unequal-links run reports its rate, which is lower for a reason the design cannot remove. A lane can run
at most one event ahead, because entries of E + 2 wait until all lanes have closed E. Ignoring the few words
of buffering, lane k finishes event n at cycle::

    F_k(n) = max(F_k(n - 1), max_j F_j(n - 2)) + 4 h_k(n)

where h_k(n) is its hit count in event n. With equal counts this gives one hit per cycle. With unequal
counts the busiest lane over two consecutive events sets the pace. If lane 0 always carries twice the hits
of each other lane, the rate is 5h / (4 x 2h) = 625 per kcycle, because no lane can exceed one hit per four
cycles. The measured rate lies between the recurrence (the buffers add a little run-ahead) and the bound of
total hits over four times the busiest lane's hits, and the run checks both.

Clocks
======

``clk`` (13.333 ns) and ``pclk`` (40 ns) are asynchronous, and in the shift mode both run at 40 ns. The
APB access crosses as a four-phase request and acknowledge, each level through a two-flop synchronizer, and
the Eland-PRF interface gives its steps (section APB crossing). The held address, data and direction are
stable while the request is high, and the held read data and error while the acknowledge is high, so they
need no synchronizer. The only other crossing is the copy of the core reset in pclk.

Only the request and acknowledge levels are reset, and the APB side's acknowledge synchronizer is cleared
on pclk from the retimed copy of the core reset (section Reset crossings). The held fields have no reset, so an access caught by
either reset completes with its own values or not at all. Resetting them would let an APB reset that comes
after the core has sampled the request turn a write into a write of zeros to CTRL.

Resets
======

Each reset asserts asynchronously and is released through a two-flop synchronizer in its clock domain.
``test_mode`` selects the raw port instead.

- A core reset alone clears all core state and the configuration but not the SRAM contents, and holds
  ``hit<k>_ready`` and ``road_valid`` low. The APB side sees it through a synchronized copy of ``rst_n`` in
  pclk and answers every access, including one in flight, with ``apb_pslverr`` until it ends. An access
  that the core carried out before ``rst_n`` fell can still end OKAY, at the latest on the second pclk edge
  after the fall, since every flop of the APB side sees the core reset only as that copy retimed by one
  more flop, ``core_running`` (section Reset crossings). A register that such an access wrote is then
  cleared by the reset, and an INDEX write stays, also when the access ends with ``apb_pslverr``. After the
  reset the core ignores a request until it has seen the request low.
- An APB reset alone clears only the APB side. The core finishes any access it has started, and a write
  takes effect.
- Both together clear both sides. Either may be released first. If ``presetn`` rises first the APB side
  answers with ``apb_pslverr`` until its copy of ``rst_n`` is released. If ``rst_n`` rises first the core
  finds the request low.

Minimum length
--------------

A reset must last until the side it does not reset has seen its effect on the handshake and answered. A
level that changes at any phase passes a two-flop synchronizer within two periods of the sampling clock.

=========  ===============  ===============================================================  =========
reset      side that must   steps                                                            worst case
           answer
=========  ===============  ===============================================================  =========
rst_n      APB, pclk        two stages to see the core reset, one edge to answer the access  3 x 40 ns
                            in flight and drop the request                                   = 120 ns
presetn    core, clk        two stages to see the request low, one cycle to finish an index  4 x 13.333
                            read already started, one edge to drop the acknowledge           = 53.3 ns
=========  ===============  ===============================================================  =========

- For ``rst_n``, the core's request synchronizer is held at 0 and released two clk edges after ``rst_n``
  rises. The request must be low by then, or the core would take the old request for a new one.
- For ``presetn``, the APB side's request falls at once. Its acknowledge synchronizer is cleared by the
  core reset only, so it goes on showing the core's acknowledge, and the APB side raises no new request
  until that acknowledge has fallen. Otherwise the first new request would complete at once against the
  old acknowledge with stale read data.

We take 120 ns (3 pclk periods) as the minimum for each reset, alone or together, so that one figure serves
both. The core's flops need no minimum length, because they are cleared asynchronously.

The minimum also hides the flag that guards the core's request synchronizer. For two clk edges after the
core reset is released, that synchronizer still shows its reset value of 0, which says nothing about the
request, so ``request_seen_low`` may be set only from the third edge on, which ``request_sync_filled[1]``
marks. At 120 ns (9 clk periods) the flag decides nothing. The APB side drops the request of a cut access
on the second pclk edge after ``rst_n`` falls, at most 80 ns into the reset, so the request is already low
when the core takes its first sample, with or without the flag. A fault in the flag shows at the ports only
for a core reset shorter than about 53 ns during an access, which the testbench never applies.

Reset crossings
---------------

Each reset port reaches the other clock domain at a few pins only, so that the state flops of that side
see the reset as one level sampled on their own clock.

=======  ======  ======================================================================================
reset    domain  pins that it may reach
=======  ======  ======================================================================================
rst_n    pclk    every pin of the flops of ``u_apb.u_core_reset_view``, D of ``u_apb.core_running``, and D
                 of the first stage of ``u_apb.u_acknowledge_sync``, which samples the core's acknowledge
presetn  clk     D of the first stage of ``u_registers.u_request_sync``, which samples the APB request
=======  ======  ======================================================================================

The acknowledge synchronizer is therefore cleared on pclk while ``core_running`` is low. Cleared
asynchronously by the copy of ``rst_n``, it would reach the request flop, ``apb_pready``, ``apb_pslverr``
and the read data clock gate by separate paths, and a core reset falling just before a completing pclk
edge could leave them disagreeing. ``make check_reset_crossings`` walks the synthesized netlist from each
reset port through logic and through every flop that the reset clears, and fails on any other pin of
the other domain that it reaches: data, scan and enable pins, clock gate enables, and asynchronous set
and clear pins.

Test
====

- Full scan uses eight chains. Chains 0 to 6 hold the clk flops, balanced in length, and chain 7 holds the
  pclk flops, so that no chain crosses between clocks.
- The flow replaces the flops after floorplanning and stitches the chains by location after global
  placement. ``scan_in`` is unused and ``scan_out`` is tied low in the RTL.
- ``test_mode`` bypasses both reset synchronizers, so that the resets are controlled from their ports.
- Clock gates are sky130_fd_sc_hd__sdlclkp with ``scan_en`` on the test enable (SCE), so gated flops shift.
  FIFO, queue and skid-buffer entries, forwarding registers, configuration registers and the page valid
  flops sit behind clock gate wrappers. The valid flops of a page are gated in groups of 16, and a group's
  gate opens when its page is cleared or an update writes into the group.
- In the shift mode both clocks run at 40 ns (25 MHz) and ``scan_en`` and ``test_mode`` are held at 1.

Floorplan
=========

Sizes
-----

Utilization is counted as the floorplan initialization counts it, cell area plus macro area over core area.

==========================================  ============================================
item                                        value
==========================================  ============================================
index SRAM                                  683.10 x 416.54 um = 0.2845 mm2, four
state SRAM (BANK_COUNT = 4)                 479.78 x 397.50 um = 0.1907 mm2, four
macros                                      1.901 mm2
standard cells at synthesis (estimate)      0.30 mm2
core at 46%                                 (1.901 + 0.30) / 0.46 = 4.785 mm2
core at 3:2                                 2679.0 x 1786.0 um
middle channel                              1786.0 - 2 x 60 - 2 x 416.54 = 832.9 um
standard-cell rows (2.72 um)                306 in the middle channel, 22 in each outer channel
==========================================  ============================================

The first synthesis replaces the cell estimate. With a cell area A the core becomes (1.901 mm2 + A) / 0.46 at
3:2, the extra width goes to the two gaps between index and bank macros, and the die area then becomes a
limit.

Macro rows and channels
-----------------------

Two macro rows lie along the north and south core edges, 60 um inside, with the middle channel between them.
North macros are mirrored (MX) and south macros are not, so that each macro's read data (``dout1``) and
``clk1`` face the middle channel. Port 0's data and mask pins then face the outer channel.

==========  ======  ============  ======  ============  =======  ======  ======  ======  ======
row         end     index         gap     index         gap      bank    gap     bank    end
==========  ======  ============  ======  ============  =======  ======  ======  ======  ======
north       20      lane 0        60      lane 1        193.3    bank 1  60      bank 0  20
south       20      lane 3        60      lane 2        193.3    bank 2  60      bank 3  20
width, um   20      683.10        60      683.10        193.3    479.78  60      479.78  20
==========  ======  ============  ======  ============  =======  ======  ======  ======  ======

The row is 2 x 683.10 + 2 x 479.78 + 20 + 60 + 60 + 20 = 2485.8 um of fixed width, which leaves 193.3 um for
the gap between index and bank macros at 2679.0 um. Each macro side has pins, so each side needs a channel:

- Both macros have ``addr0``, ``csb0`` and ``web0`` on the west side, ``addr1`` bits and ``csb1`` on the east
  side and a few address bits on the other edges. ``clk0`` is on the west side of the index macro and on the
  outer edge of the state macro.
- A 20 um end channel carries at most the ten side-pin nets of an index macro on 43 met2 and 21 met4 tracks.
  Its rows are wider than the 14 um below which a row beside a macro gets no tap cells.
- The 60 um channels carry the side pins of both neighbours and, beside a bank, the update loop and the
  arbitration path on their way round the macro to port 0 (the 0.9 to 1.2 mm of the loop timing).

The middle channel holds the lane front ends at the west edge, each lane's lookup and filter under its index
read port, the candidate queues in the centre, each bank's update logic at its macro and the merge at the
east edge. The register block sits at the south of the channel, opposite the south row's gap between index
and bank macros. Beside each bank's update logic we leave placement room for the ECO.

Pins
----

======  =========================================  =====  ================================================
side    ports                                      pins   place
======  =========================================  =====  ================================================
west    hit0 to hit3 in lane order, lane 0 north   136    middle channel span, 208 um per lane
east    road_valid, road_data, road_ready          66     middle channel span
south   APB (85), scan and test (18), clk, pclk,   107    the 193 um gap between lane 2's index macro and
        rst_n, presetn                                    bank 2, spilling under lane 2's index macro
======  =========================================  =====  ================================================

At two met2 tracks (0.92 um) per pin the south pins take 98 um of the gap, which leaves the rest for the
side-pin nets of the two macros beside it. A 60 um gap would have to carry 124 to 162 nets on about 144
tracks.

Power grid and IR drop
----------------------

The grid has met1 rails, met4 straps over the standard-cell area, and met5 straps at the chip grid's pitch
over the whole block, which also feed the macros' met4 rings. Signals use met1 to met4 only. The block is one
flat level, so its whole share of the chip's IR budget is taken from the met5 straps down. The 6 mW added per
macro to its Liberty figure makes the budget conservative.

=======================================  ==============================================================
item                                     budget
=======================================  ==============================================================
static IR drop, each rail                3% of 1.80 V = 54 mV
power of each SRAM                       2.9 mW from its Liberty plus 6 mW = 8.9 mW
all eight SRAMs                          71.2 mW, 39.6 mA at 1.80 V
standard cells                           from the activity of the workload run
feed points                              both ends of each met5 strap, at the west and east core edges
=======================================  ==============================================================

The chip's met5 grid joins the block at the west and east ends of its straps, so the drop is computed
with each rail fed there only. A met5 strap is 1.6 um wide and 2679.5 um long, which at 0.0285 ohm per
square is 47.7 ohm. The block draws about 101 mW, or 56 mA at 1.80 V, over 65 straps of each rail, so a
strap carries about 0.87 mA. Drawn evenly along a strap fed at both ends, that current drops I x R / 8 =
5.2 mV at the strap's middle, 0.29% of the supply. The met4 straps and met1 rails add a few tenths of a
millivolt under the densest logic. We expect about 0.3%, well inside the 3% budget, so the strap width and
pitch stay as the chip grid sets them.

Clock tree and port budgets
---------------------------

The clock enters at the south edge in the gap between the south row's index and bank macros, about
1490 um from the west die edge. The upper levels of the tree are laid out by a script from the sinks
(flow/clock_distribution.tcl), and the tree builder makes the levels below them.

- A clkinv_16 at the pin drives a trunk of about 1,100 um north through the gap and along the channel
  to the root, a clkinv_16 at about (1245, 846) um.
- The sinks (flops, clock gates and the sixteen SRAM clock pins) are split four ways twice, each time by
  halving at the median of the longer extent, which gives 16 groups of 82 or 83 sinks. The root drives
  four nodes, each a clkinv_16 at the mean of its four taps, and each tap, a clkinv_8 at the median of
  its group, drives that group. Four inverting stages keep the clock's polarity.
- Each clock gate is first moved to the median of the clock pins that it drives.
- The tree builder makes the leaf tree of each tap and balances the branches behind the gates within
  it. It takes the upper levels as the design's own cells and does not change them.
- Every buffer or inverter on a clock net is then sized so that its loads see at most 0.35 ns at ss on
  placement estimates, and a largest one that cannot gets a twin (section Two-bank derivative, Clocking,
  test and spares).
- The taps are then balanced with one another: a tap whose latest sink comes more than 0.12 ns before
  the latest sink of all gets delay cells in front of it, as long as they do not take it more than
  0.03 ns past that time.
- Every leaf driver is then taken to the smallest size of its kind that keeps a slew of 0.17 ns at ss
  at its sinks and its latest sink no later than the latest of all, which lowers the load on the nets
  above the leaves. A leaf driver or clock gate whose latest sink still comes more than 0.4 ns before
  the latest of all gets a delay cell in front of it.
- The SRAM clock pins come out ahead of the flops, so each one that leads the flops' mean arrival by
  more than 0.1 ns gets a delay cell after the tree is built.

Insertion delay is the tightest clock budget, because it must match the other engines and the
distributor. The upper levels are fixed by the sinks' places, so a later change of the leaves moves the
insertion by the leaf levels only.

==========================================  ==================================================
item                                        budget
==========================================  ==================================================
insertion delay at ss                       at most 3.5 ns, at most 3.2 ns aimed at
skew over flops and SRAM clock pins         0.7 ns
uncertainty                                 0.4 ns setup, 0.05 ns hold
derate                                      5% OCV, 10% more on the typical-only SRAM views
SRAM read window                            data about 0.5 ns after the falling edge, about
                                            4.3 ns left to the filter or read data register
==========================================  ==================================================

The outside budgets of the ports leave the following inside, with 0.4 ns of uncertainty and the full
insertion on the launch side of outputs. Inputs gain the capture clock's insertion.

=========================  ===================================  ==========================================
path                       inside                               so
=========================  ===================================  ==========================================
hit<k> data and valid in   13.333 - 5.3 - 0.4 = 7.63 ns         they land in the link register
hit<k>_ready out           13.333 - 5.3 - 0.4 - 3.5 = 4.13 ns   ready leaves a flop at the west edge
road_valid, road_data out  13.333 - 6.7 - 0.4 - 3.5 = 2.73 ns   the skid buffer sits at the east edge
road_ready in              13.333 - 6.7 - 0.4 = 6.23 ns         it reaches only the skid buffer
APB in                     40 - 16 - 0.4 = 23.6 ns
APB out                    40 - 16 - 0.4 - 3.5 = 20.1 ns
=========================  ===================================  ==========================================

Speed grades
------------

The block ships in two speed grades of ``clk`` at ss, 75 MHz (13.333 ns) and 85 MHz (11.765 ns), from one
layout per revision. ``pclk`` and the shift mode stay at 25 MHz in both. Every other bar is the same:
0.4 ns of setup and 0.05 ns of hold uncertainty, 5% OCV, the port budgets in ns, insertion, skew, outline
and utilization. The constraints that differ are the period alone, in one clock file per grade, and the
layout is closed against the 85 MHz file. Its setup checks are each tighter than the 75 MHz ones, because
every required time, the 40% share of the test ports and the bound on the APB crossing follow the period,
and its hold checks are the same. Both grades are then signed off on the same database.

At 85 MHz the ports leave the following inside.

=========================  =====================================  ==========================================
path                       inside                                 so
=========================  =====================================  ==========================================
hit<k> data and valid in   11.765 - 5.3 - 0.4 = 6.065 ns          they land in the link register
hit<k>_ready out           11.765 - 5.3 - 0.4 - 3.5 = 2.565 ns    ready leaves a flop at the west edge
road_valid, road_data out  11.765 - 6.7 - 0.4 - 3.5 = 1.165 ns    the output register drives the pin
road_ready in              11.765 - 6.7 - 0.4 = 4.665 ns          it reaches only the skid buffer
=========================  =====================================  ==========================================

A road output gets 4.665 ns after the clock edge, less the launch clock's insertion with 5% OCV (3.5 x 1.05
= 3.68 ns at the limit), so about 1 ns remains for the output register's clock to output and the wire to the
east pins. The merge's output registers drive the pins directly and stand by them. The launch register may
not be clocked early for it, because port registers must stay within 300 ps of the mean clock arrival.

Within the core the period cut of 1.568 ns falls on every single-cycle path. The bank update loop had
about 2.2 ns in hand at 75 MHz, the SRAM address and read-data registers and ``hit<k>_ready`` about 1.5 ns,
and the reset release to the bank page flops 1.5 ns, so each keeps some slack at 85 MHz once placed for
it. The configuration paths of the ECO revision do not (next section).

Configuration writes
--------------------

The threshold, the dead mask and ``dead_cap`` are written only while the block is drained (section Enable
and drain), when every bank pipeline is empty and no lane issues a lookup. The earliest bank update that
reads them follows a CTRL write that sets enable in the same access. Counting from the edge that takes
the write, a word already waiting in a hit FIFO is looked up at edge 1, filtered into the candidate
register at 2, crosses into the bank's lane queue at 3 and is arbitrated at 4, and the read stage takes
``fire_if_empty`` from the configuration at edge 5. The write stage reads them one edge later. A write
that does not set enable leaves the block drained, and the next CTRL write comes at least one APB access
later. So five cycles or more separate a change from the first read.

The paths from these registers into the banks are therefore given two cycles for setup, with hold at the
launching edge, in the constraints that both grades share. The ECO revision's configuration path runs from
the registers by the register block through the count correction and the raised threshold over about
1.7 mm to each bank's compare, and at 85 MHz it would miss a single cycle by about 1.35 ns. A checker bound
into the design in simulation asserts that no bank read or write stage is active in the cycle after a
change of the configuration. It is held off while ``test_mode`` or ``scan_en`` is set, because scan shift
changes every configuration flop in each cycle.

SRAM input slew
---------------

The SRAMs' Liberty tables end at 0.04 ns of input slew, and the address and mask pins carry that figure as
their limit, which no cell meets at the slow corner. We hold every address, data, mask and select input of
the macros to 0.10 ns instead, which a sized driver next to the pin reaches at ss. A buf_4 there gives
0.059 ns into 6.7 fF and 0.128 ns into 24.4 fF, so 0.10 ns allows about 17 fF: the pin's 6.9 fF and about
60 um of met2 or met3. The macros' setup and hold are then read at most 2.5 times past the end of their
tables, against 12 times at the design's 0.5 ns. The timer takes no slew limit on a single pin, so the limit
stands in the run-time copy of each SRAM's Liberty view, which synthesis, repair and timing read at both
corners.

ECO
===

The base revision counts every dead layer toward the threshold. The ECO revision adds ``CTRL.dead_cap``
(bit 1). With it set the count is the number of matched live layers plus one if any layer is dead::

    count = popcount(new_flags & ~dead_mask) + (dead_mask != 0)

The test of whether the pattern had already fired uses the same count of the old flags. At threshold 7 with
two dead layers, the base revision needs five of the six live layers and the ECO revision needs all six.

The ECO count differs from the base count by a term of the configuration alone::

    popcount(flags & ~dead_mask) + (dead_mask != 0) = popcount(flags | dead_mask) - correction
    correction = popcount(dead_mask) - 1 if dead_mask != 0, else 0

So each bank keeps the base count in its update loop and compares it with ``threshold + correction``, which
the register block forms from its flops, saturated at 15 because no count exceeds 8. The road's count field
is the bank's count less the correction. The ECO count reaches the threshold exactly when the base count
reaches the raised threshold, on the same update, so the fire decision and the already-fired test follow the
ECO count. The loop's own path is unchanged, and the changed logic is the correction (about 30 gates), the
adder in front of the banks' threshold inputs and a 4-bit subtracter in front of each bank's road queue.

- The change sits in the update loop's threshold compare. It awaits the physics group's fake-rate review, so
  both revisions ship.
- Macros, pins, the power grid and the clock tree stay frozen. The ECO revision is made on the base
  revision's masks, so it changes metal and vias only (section Spares and the metal-only ECO). The new
  flop joins the configuration registers' clock gate leaf and one of chains 0 to 6.
- In the base revision the bit is reserved. It reads 0 and its write is ignored. In the ECO revision
  ``dead_cap`` takes the written value only while drained and is kept otherwise, without an error, while
  ``enable`` takes the written value in any state. A CTRL write that clears enable can therefore always
  stop the block.

Spares and the metal-only ECO
-----------------------------

Both revisions share every base layer. The base layout carries spare cells, and the ECO revision wires
them up with metal and vias alone. Every cell, tap and filler of the base stays where it is, and no clock
net changes.

The base carries two kinds of spares, added after global placement and legalized with the logic:

- An ECO kit, laid out from the cells of the release 1.0 ECO, which added them as new cells. Each of
  those 215 cells (153 of the patch, 60 repair buffers and the 2 gates that it took from spares) is
  placed at its 1.0 offset from an anchor: the control register's clock gate, the mean place of the
  threshold and dead-mask registers, the mean place of each bank's 32 road-queue count flops, or bit 1
  of the read response. The kit adds a buf_8 at the register end of each of the seven nets of about
  1 mm to the banks (four count-threshold bits and three correction bits), a buf_4 beside each repair
  buffer, a second spare flop, and two delay cells and four gates at each anchor: 325 cells.
- An array of modules of 16 gates (two each of nand2_2, nor2_2 and inv_2 and buf_4, one each of
  and2_2, or2_2, xor2_2, xnor2_2, a21oi_2, o21ai_2, mux2_2 and dlygate4sd3_1) for fixes not known
  today. A square grid of pitch 140 um leaves no point farther than 140/sqrt(2) = 99 um from a grid
  point. Points whose module would overlap a macro or its halo are dropped, and a module is added where
  a flop is left without one within 100 um.

Spare inputs are tied low through conb_1 cells, eight gates to a tie, and spare gates carry dont_touch.
Spare flops are sdfrtp_1 cells named ``spare_flop_N``. They stand beside the control register's clock
gate and take its gated clock in the base, so the base tree and its sign-off carry their load, and their
D, SCD, SCE and RESET_B are tied low, so they hold 0. They carry no dont_touch, because the tree builder
must drive their clocks, and they belong to no scan chain. The array holds no flop, because a new flop
would need a clock net.

The starting utilization stays the synthesized cells and macros over the core (46%), as in release 1.0,
so the outline stays. The spares have a budget of 45,000 um2, counted in the placed utilization only. One
module with its two ties takes 140 um2 (16,100 um2 for 115 modules), and the kit with its ties about
3,200 um2.

The chains are stitched so that the chain that holds the control register is a short one. The clk flops
divide into the seven chains with lengths that differ by at most one, and the ECO's flop joins that chain
after the control register, so the chains stay within one flop of each other in both revisions.

The ECO script builds the 1.0 function from spares. A gate takes the kit cell of its role, or else the
nearest free spare of its function within 250 um. The threshold's bank-side repeater trees are driven
from the count threshold as in 1.0. Slew and load are mended by buffers that the repair step places and
that are then replaced by free spare buffers (the kit buffer that served the same net in 1.0 where there
is one). Where the worst configuration path runs through three or more of the base's repeaters to a bank,
the last repeater whose input has the polarity of a count-threshold net is driven from that net through a
string of spare buffers, one every 450 um or less, and a bypass that leaves the path worse is taken back.
Antenna violations are cured by bridges. The stage counts cell and clock-net changes against the base
before it writes its database and stops on any, and on a slew, load, hold or setup miss.

Two-bank derivative
===================

The two-bank derivative is the same block, module ``eland_prf``, with two state banks instead of four. It
is a second product for a sector whose hit load two banks can take, with less area and power. Its ports,
clocks, modes, resets and port budgets are those of the four-bank block, and its register map is that of
the ECO revision. It is built from the sources with the ECO revision's change applied, so it has
``CTRL.dead_cap``, which resets to 0 and so gives the base count. ``ID[15:8]`` holds its bank count (Eland-PRF
interface, section Registers). What this section does not name is as in the four-bank block.

One RTL serves both blocks. The bank count is chosen at compile time by the define ``ELAND_TWO_BANKS``,
which stands in the derivative's design description and in every read of the RTL, by synthesis,
simulation and equivalence alike. It sets BANK_COUNT to 2. Without the define the elaborated four-bank
design is identical to that of release 2.1.

Banks and addressing
--------------------

Each bank is a 512x32 macro, sky130_sram_2kbyte_1rw1r_32x512_8, which is also the index SRAMs' macro. It
holds two pages of 256 patterns. Patterns are interleaved by pattern ID bit 0, so even IDs live in bank 0
and odd IDs in bank 1.

=================================  ===============================  ===============================
item                               four-bank block                  two-bank derivative
=================================  ===============================  ===============================
state SRAM                         256x32, four                     512x32, two
patterns per bank and page         128                              256
bank of pattern P                  ``P[1:0]``                       ``P[0]``
state address                      {page, ``P[8:2]``}, 8 bits       {page, ``P[8:1]``}, 9 bits
local index in queue entries       7 bits                           8 bits
candidate queues                   16, one per lane and bank        8, one per lane and bank
page valid flags per bank          2 x 128, in groups of 16         2 x 256, in groups of 16
=================================  ===============================  ===============================

A candidate queue entry and a road queue entry carry the local index. Each lane sends into two banks,
and the candidate queues keep the depth of 8 and the credit rule of section Flow control.

The merge runs its event-ordered round robin over the two banks' road queues exactly as over four. It
sends the end-of-event road word when the tokens of both banks are at the head, and a road's pattern is
{local index, bank}.

Rates
-----

Each bank still takes one update per cycle, so the block's update rate is half that of the four-bank
block. The lanes still look up one hit per cycle between them, and the hit rate is now bounded by the
busier bank. With about 2.9 survivors per hit a bank must take about 1.45 updates per hit on average, and
the busier bank takes more. On the workload run bank 1 is the busier and runs at its full rate (table
below).

With two banks the bench checks the hit rate of the workload, unequal and review runs against a bound
that the run's own traffic sets, counted over the run's measured window::

    bound = 1000 x min(H / (4 x h_max), H / max_b u_b)   hits per kcycle

Here H is the hits of all lanes, h_max the hits of the busiest lane and u_b the updates of bank b.

- The first term is the busiest lane at four lookup cycles per hit.
- The second is the busier bank at one update slot per cycle. The closing marker counts no slot, because
  the arbiter issues it in the cycle of a granted update and gives it a slot of its own only when no
  update is eligible (section Throughput), when the bank has nothing else to do.

Neither term is enough alone. With 40, 20, 20 and 20 hits per event lane 0 needs 160 lookup cycles per
event, so no design passes more than 625 hits per kcycle, while the busier bank would allow more.
On equal links the bank term is the lower. A run fails when its measured rate falls below its bound by
more than the tolerance. Each run prints its measured rate beside its bound.

The tolerance is 3%. The window counts hits as the links take them, and at either end of it a lane's
link register and FIFO can hold 9 hits not yet looked up (36 lookup cycles) and a bank's queues 32
entries not yet served. An ideal design can therefore fall 36 cycles short of the bound, which is 2.7% of
the shortest window judged, the review's rate case of 896 hits in about 1,340 cycles.

A closing marker that took a slot of its own would cost a bank one slot per event, about 2% of the
busier bank's slots at 8 hits per link and event, which the tolerance would hide. The review run
therefore ends at two banks with a rate case of short events, 2 hits per link and event over 120 events
(about 1,550 cycles), where the busier bank has about a dozen updates per event and such a marker costs
well over the tolerance. ``make check_rate_bound_selftest`` patches the arbiter so that it grants no
update in the cycle of a closing marker, and the check must then fail the review run while the intact
derivative passes it.

=========  ========================================  ============  ======================
run        figure                                    two banks     bound or limit
=========  ========================================  ============  ======================
workload   hits per kcycle                           643           643 (bank 1), at least
                                                                   630 by the limits
workload   updates per kcycle, bank 0 and bank 1     890, 1000
unequal    lane 0 with twice the hits                619           625 (lane 0)
unequal    the busiest lane rotating                 632           634 (bank 1)
unequal    one link empty                            655           656 (bank 1)
review     hits per kcycle, the rate case            649           648 (bank 0)
review     short events, 2 hits per link             612           622 (bank 1)
saturate   bank updates per kcycle, lowest bank      1000          at least 990
latency    hit to road, cycles                       11            at most 14
=========  ========================================  ============  ======================

The figures come from sign-off's bench run on the RTL at two banks. The pipeline is that of the four-bank
block (section Pipeline and latency). The unequal run's lane 0 case lies 1% below its lane term, within
the tolerance, because the busiest lane's term leaves the window's edges out.

The bound is that of a bank that never idles, and the derivative's banks do idle. A lane may run one
event ahead of the oldest open event, and a page waits while its closing marker passes the pipeline, so
a bank can stand with only entries of E + 2 at its heads, or with a lane held by a full queue of the
other bank. On the default draws of the bench every run lies within 1.7% of its bound. Over 30 further
seeds of the workload, unequal and review runs in the simulator (``make rate_seed_sweep``,
runs/rate_seed_sweep.rst), 3 of 180 judged rates fell 3.1% to 4.5% below their bound at 75 MHz (short
events at seed 17, the review's rate case at seed 2, one link empty at seed 24), and 1 of 180 at 85 MHz
(one link empty at seed 24, 3.1%). Sign-off's bench, built in Verilator, draws other traffic from the same
seeds: none of 180 fell short at 75 MHz (worst 2.7%) and 1 of 180 at 85 MHz (the unequal run's lane 0 case
at seed 4, 3.5%, on the lane term). Read from the arbiters' grant counts on the RTL of release 3.1, the
busier bank of the review case at seed 2 was idle in 75 of 1,432 cycles (45 with only entries of E + 2 at
its heads, 14 while a page cleared, 13 with no entry, 3 issuing the closing marker alone), and the busier
bank changed from event to event. The banks keep the four-bank block's queue depth and run-ahead (see the
unequal windows run below), so the bench keeps the default draws and these seeds stay listed as a known
shortfall of the design against the ideal bound.

The unequal windows run (``+test=unequal_windows``) judges the bound window by window on unequal links.
Lane 0 carries 16 hits per event and every other lane 8, with THRESHOLD 6, no dead layer, links that
never idle and ``road_ready`` always high. The index has four superstrips per layer, and each entry is
valid with probability 2.9/8, cares for no fine bit and takes the bank of its position's parity, so a hit
gives about 2.9 updates shared equally by the two banks. Eight windows of 6,000 cycles are taken, each
after 1,000 cycles of running on an index drawn afresh.

The random bank windows run (``+test=random_bank_windows``) has the same links and windows, and draws
the index otherwise. Each layer uses one superstrip from each group of four, 16 in all, and each entry
draws its pattern ID, and with it its bank, at random. The valid entries of one cell can therefore all
fall on one bank, while over the whole index both banks take about equal shares.

The derivative misses its rate target on both runs. Its shortfall depends on how the index spreads the
entries of a cell over the two banks, and it grows with the number of indexes drawn, so no figure bounds
it. The figures below are the worst found, not a limit.

===================  ==============  ===========================  ==================================
run                  seeds           windows more than 3% short   worst window
===================  ==============  ===========================  ==================================
unequal windows      1 to 5          4 of 40 at each grade        3.9% (seed 1)
unequal windows      1 to 20         20 of 160 at each grade      5.5% (seed 13, window 2)
random bank windows  1 to 20         63 of 160 at each grade      7.5% (seed 14, window 3)
random bank windows  1 to 200        573 of 1,600 at 75 MHz       9.1% (seed 192, window 3)
random bank windows  1 to 200        574 of 1,600 at 85 MHz       9.0% (seed 192, window 3)
===================  ==============  ===========================  ==================================

``make check_rate_windows`` runs the first row and ``make check_random_bank_windows`` the third, and
both fail (runs/random_bank_windows.rst). The worst window of the random bank windows run passed 567.0
hits per kcycle against a lane term of 623.5 and a bank term of 627.6. The shortfall is largest where
the two terms lie close together, so that lane 0 and the busier bank both have to run without a gap. A
lane held by a full queue of one bank also stops its entries for the other bank, which then idles.
Deeper queues narrow the shortfall but do not remove it. Queues of 16 entries left windows of the random
bank windows run 3.5% short (seeds 55 and 192) and their layout drew 84.343 mW at 85 MHz against the
goal of 83.4 mW, so the derivative keeps queues of 8 entries and both misses stand in ``tb/pending``.
The four-bank block met every window of both runs. Neither run is in the design descriptions, because
each fails the derivative, which would fail the sign-off bench and its mutants.

Update loop
-----------

The update loop is that of section Bank update loop. The bank reads on port 1, registers the read data and
writes on port 0 two edges later. Port 0's data pins face the outer channel, so the loop goes round the
bank macro, which is 683.10 um wide here against 479.78 um in the four-bank block. We budgeted it at
75 MHz from the four-bank loop and charged the longer wire.

- The route is 0.2 to 0.3 mm longer at the ends of the two ranges, and 0.6 mm longer at most (1.5
  against 0.9 mm).
- Repeated met4 costs about 0.95 ns per mm at ss. A buf_4 every 0.7 mm drives about 105 fF and takes
  0.67 ns rising and 0.51 ns falling by the ss Liberty. The longer route therefore costs 0.2 to 0.6 ns.
- The loop starts at the read data register, so the macro's later read data (0.04 ns in its typical
  view) falls on the read window, which the index SRAMs already meet with the same macro.

==================================================  ========================  ========================
item                                                four-bank block           two-bank derivative
==================================================  ========================  ========================
bank macro                                          479.78 x 397.50 um        683.10 x 416.54 um
route round the macro to port 0                     0.9 to 1.2 mm             1.1 to 1.5 mm
setup at port 0 in the macro's view                 0.103 ns                  0.103 ns
budget for the longer route                                                   0.2 to 0.6 ns
write to port 0, slack at ss, 75 MHz                +7.581 ns                 +7.390 ns
worst bank path (arbitration to the read address)   +1.661 ns                 +1.509 ns
==================================================  ========================  ========================

The slacks are measured on the routed layouts with extracted wires at ss, the four-bank block's on
release 2.1 and the derivative's on its layout of commit 3b75fcf (runs, record Two-bank derivative). The
longer route took 0.19 ns, inside the budget. The bank's worst path is not the write, which keeps more
than 7 ns, but the arbitration from a queue's read pointer to the macro's read address on port 1.

85 MHz grade
------------

The derivative ships in the same two grades as the four-bank block (section Speed grades), 75 and 85 MHz
from one layout, with the same port budgets and bars. Only the power goal is the derivative's own. At
85 MHz every single-cycle path in the core loses 1.568 ns, and the ports keep the figures of section
Speed grades.

Its loops have the following budgets at 85 MHz. A single-cycle path has 11.765 - 0.4 = 11.365 ns less
the capture pin's setup and the difference of the two clock arrivals. The reset release from ``rst_n``
has 60% of the period, 7.059 ns, since the input takes 40% outside.

=========================================  ==============================  ============  ============
path                                       start and end                   release 3.0   release 3.1
=========================================  ==============================  ============  ============
bank read, queue head to read address      queue read pointer, port 1      -0.050 ns     +0.557 ns
bank read, page select to read address     ``read_page``, port 1           -0.122 ns     +0.529 ns
bank read, closing marker to read address  ``read_close``, port 1          -0.036 ns     +0.364 ns
update loop, read data to write data       read data register, port 0      +5.734 ns     +5.613 ns
lane stall loop                            FIFO count to ``hit_ready``     -0.143 ns     +0.451 ns
lane credits                               candidate count to credits      -0.043 ns     +0.503 ns
hit link inputs                            ``hit<k>`` to link register     +0.230 ns     +0.828 ns
reset release, through the bypass          ``rst_n`` to reset pins         +0.954 ns     +1.608 ns
reset to the event gates' enables          ``rst_n`` to clock gates        +0.391 ns     +0.999 ns
=========================================  ==============================  ============  ============

The slacks are at ss, 85 MHz, on each release's routed database, read as sign-off reads the constraints
(after extraction) with ``scan_en`` and ``test_mode`` free, as the flow times them (``make
two_banks_path_report``). The layout of release 3.0 was closed at 75 MHz and misses at 85 MHz on the
bank's reads of its own macro and on the lane's stall loops, by up to 0.143 ns. Sign-off's own reading of
that database is +0.025 ns, because its port budgets take another reference pin. Release 3.1 keeps that
layout's placement and repairs from the clock tree on against the 85 MHz constraints. That sizes and
buffers the bank's read address and the lanes' stall loops, with no RTL change.

The reset release in the flow runs from ``rst_n`` through the reset synchronizer's test-mode bypass,
which exists only in the shift mode at 40 ns. It keeps +1.608 ns at 85 MHz, so no exception bounds it.

Outline
-------

The outline is derived as for the four-bank block (section Sizes), at 46% starting utilization and 3:2,
from the derivative's first synthesis.

==========================================  ===================================================
item                                        value
==========================================  ===================================================
index and state SRAM                        683.10 x 416.54 um = 284,538 um2, six
macros                                      1,707,231 um2
standard cells at synthesis                 19,944 cells (6,259 registers), 225,544 um2
core at 46%                                 (1,707,231 + 225,544) / 0.46 = 4,201,685 um2
core at 3:2, in whole sites and rows        2,510.68 x 1,675.52 um = 4,206,695 um2, 45.95%
die                                         2,530.92 x 1,697.28 um = 4,295,641 um2
middle channel                              1,675.52 - 2 x 60 - 2 x 416.54 = 722.4 um
==========================================  ===================================================

The die is 4.296 mm2, about 12% below the four-bank block's 4.883 mm2. The margins are those of the
four-bank block, 10.12 um on the west and east and 10.88 um on the south and north. The middle channel
loses a few um more where the macro edges are snapped to the 6.9 um grid, and is 715 um as placed.

The derivative's own constraint for ``dead_cap`` took synthesis to 19,862 cells and 225,241 um2, which
gives 45.94% on the same outline. The outline was fixed at the derivative's RTL freeze (section RTL
freeze of the derivative), and its die area of 4,295,641 um2 is the figure for the derivative's limits.

Macro rows and pins
-------------------

Two macro rows lie along the north and south core edges with 60 um outer channels, 20 um end channels
and 60 um between the two index macros, as in the four-bank block. Each row holds three macros. North
macros are mirrored (MX) and south macros are not (R0), so that read data faces the middle channel.

==========  ======  ============  ======  ============  =======  ======  ======
row         end     index         gap     index         gap      bank    end
==========  ======  ============  ======  ============  =======  ======  ======
north       20      lane 0        60      lane 1        361.4    bank 0  20
south       20      lane 3        60      lane 2        361.4    bank 1  20
width, um   20      683.10        60      683.10        361.4    683.10  20
==========  ======  ============  ======  ============  =======  ======  ======

The gap between the east index macro and the bank is 2,510.68 - 2 x 20 - 3 x 683.10 - 60 = 361.4 um,
against about 190 um in the four-bank block. The middle channel holds the lane front ends at its west,
the candidate queues in its centre, each bank's update logic at its macro and the merge at the east edge.
The register block sits at the south of the channel.

Pins stand on the same sides and in the same order as in the four-bank block: the hit links on the west
edge in lane order over the middle channel's span, the road link on the east edge, and APB, scan,
``clk``, ``pclk`` and the resets on the south edge, in the gap between lane 2's index macro and bank 1.
The floorplan, macro, pin, grid and clock scripts serve both blocks by query.

Clocking, test and spares
-------------------------

- The clock has the designed distribution of release 2.1: from the south pin to 16 taps over the sink
  clusters, with the leaf trees below them. The insertion and skew targets are those of section Clock tree
  and port budgets.
- The leaf trees are built in clusters of 80 um rather than 100 um, since the tree builder could not
  finish the derivative's inverter trees at 100 um.
- Every buffer or inverter that drives a clock net, the designed taps and nodes as well as the tree
  builder's cells, keeps its loads within 0.35 ns at ss on placement estimates. The tree builder's
  bufinv cells go up their own sizes and then to clkinv_16, and a cell at the largest size whose loads
  still see more than 0.45 ns gets a twin that takes the farther half of its loads. All of this is done
  before the taps and leaves are balanced. Routing adds up to about 0.10 ns on these nets, and the clock
  check holds every load of a clock net to 0.45 ns at ss after routing, a margin of 0.05 ns below the
  0.5 ns limit. In the derivative the rule takes 14 of the tree builder's drivers one size up, and in
  the four-bank block two taps, 25 of the tree builder's drivers and one twin.
- ``pclk`` has no taps, and the tree builder balances the branch behind the register block's clock gate
  against the free leaves only coarsely. A ``pclk`` leaf driver whose latest sink comes more than
  0.2 ns before the latest ``pclk`` sink gets a delay cell, which brings the derivative's ``pclk`` port
  registers within 0.05 ns of their mean arrival (0.31 ns without it). The four-bank block's ``pclk``
  leaves lie within 0.1 ns and get none.
- Full scan uses eight chains, chains 0 to 6 on ``clk`` and chain 7 on ``pclk``, with clock gating as in
  section Test.
- The spares are a uniform array of modules as in the four-bank block. There is no ECO kit and no spare
  flop, because the derivative carries the ECO's function.
- The timing bars are those of the four-bank block at each grade. The layout keeps the placement made
  with the 75 MHz constraints and is closed against the 85 MHz constraints from the clock tree on, so
  one database serves both grades (section 85 MHz grade). Placed with the 85 MHz constraints, the tree
  builder gave a tree that drew 2.1 mW more at 85 MHz.
- After the tree's balance the derivative reads its constraints again, so that the port budgets count
  from the balanced tree's mean arrival, and a drive-1 cell at an SRAM clock pin is taken to drive 2.
  Neither step changes the four-bank block.
- Power at 85 MHz on the workload run at the typical corner has a goal of 83.4 mW, 2% over the
  81.805 mW that the release 3.0 layout draws at that clock. Power at 75 MHz is recorded beside the
  four-bank block's.

RTL freeze of the derivative
----------------------------

The derivative's RTL was frozen at rtl/ of commit ca12b18 with the ECO revision's patch (eco/rtl.patch)
and ``ELAND_TWO_BANKS`` defined. It changed once since, with the four-bank block's RTL, for the stop tag
and the APB side's acknowledge synchronizer (the Eland-PRF design review, rows F1 and F2). ``make
two_banks_frozen_compare`` gives the frozen copy the synchronizer's change and then finds no difference
at any port over the bench's runs, which none of the stop tag's changed cases reaches. The rate
shortfall on unequal links (section Rates) is left to the design, since queues deep enough to narrow it
would take its power over the goal at 85 MHz. Its die area is 2,530.92 x 1,697.28 um = 4,295,641 um2, derived above,
and its locked limits hold it as a goal of 4,250,000 to 4,340,000 um2.

Verification
============

The reference model is untimed SystemVerilog. For each event it gives the roads from the configuration,
the index contents and the hits, with each lane's candidates in order, so that the bench can check a road's
flags and slots against the rule in the Eland-PRF interface (section Roads). The bench compares road sets by
event and checks event order.

The runs are ``workload`` (``hits_per_kcycle``), ``saturate`` (``bank_updates_per_kcycle`` of the lowest
bank), ``latency`` (``road_latency_cycles`` over all entry positions), ``unequal`` (the rate against the
bounds above), ``backpressure``, ``resets`` (each reset alone in mid-traffic and at each phase of an APB
access, then an access in the first cycle after), ``reset_random`` (both resets at 120 ns from a random
start state, in each cycle of a crossing), ``control_stop_tag`` (disable, configuration change,
re-enable, then the stop tag's cases: a lane 127 events ahead on lanes 3 and 0 and in mid-event, a
lane aligned 127 events behind the start, a hit discarded before the start, events held in a FIFO
for the start, and controls at 126 behind and 100 ahead), ``errors`` and ``review`` (the directed cases of the design review).

The ECO revision's bench adds these cases to the runs above:

- ``dead_cap`` set with two dead layers at threshold 7: a pattern matched on five live layers fires in
  the base revision and not in the ECO revision, and one matched on all six fires in both.
- A CTRL write of 0 while running, with ``dead_cap`` at 1: ``enable`` falls, ``dead_cap`` stays 1, and the
  write ends without ``apb_pslverr``. The same with ``dead_cap`` written 0 and 1 while not drained, and a
  write that changes ``dead_cap`` while drained.
- A pattern that first reaches the threshold by its dead layers under the base count, but not under the
  ECO count, fires once on the update that brings the ECO count to the threshold.

The two-bank derivative's bench runs every run of the ECO revision's bench at two banks. Its rate checks
take the bank count: the workload, unequal and review runs are held to the bound of section Rates, and
every other check is as at four banks, where every run, check and figure stays as in release 2.1.
``make compare_bank_counts`` runs the bench's runs on both blocks and compares the pattern IDs of each
event, which must be the same.
