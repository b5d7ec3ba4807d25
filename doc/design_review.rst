=======================
Eland-PRF design review
=======================

The plan was checked before design work by working concrete cases through it and recomputing its budgets.
Each row is a case that failed on the plan, with its severity, the change made or the reason for none, and
the testbench run or flow check that covers it. The specification describes every fix as the design now is.
Rows C1 to C6 came later, from reading the signed-off base revision as a block that chip integration
would take over. Rows M1 to M6 came from the plan for release 1.1, in which the ECO revision becomes a
metal-only change of the base layout that carries spares.

.. csv-table::
   :header: "id", "failing case", "severity", "fix", "covered by"
   :widths: 4, 40, 7, 29, 20

   "R1", "The page clear raced the old event's last writes. The bank cleared the valid flops when the closing marker reached its queue heads, one edge before the last update's write landed, so a stale valid bit was left. The same pattern two events later started from the old flags and gave a false road from one hit, or missed one. The bank's end of event could also reach the output a cycle ahead of its last road.", "high", "The closing marker goes down the update pipeline and clears the page as it leaves the write stage. Entries of the event after next wait for the clear. Forwarding matches the two previous slots by age. The token enters the road queue behind the event's last road.", "review: a pattern updated last in event N and hit once on a new layer in N + 2, and a road fired on the last update of N ahead of the end-of-event word of N"
   "R2", "Throughput had no headroom and lost lookup cycles. Four lanes reading one word per cycle give one hit per cycle and no more. The end-of-event word took a lookup cycle (970 per kcycle at 8 hits per link and event), the credit rule stalled lookups with the bank idle, and a bank with one open event tied every lane to the slowest (0.54 to 0.83 hit per cycle on uneven events).", "high", "The end-of-event word is carried as a flag on the last word's entries. A candidate buffer separates lookups from the credit loop. Each bank keeps two events open. A second lookup port was not adopted, because the requirements fix two entries read per cycle.", "workload (``hits_per_kcycle`` at least 990), unequal (rate reported), saturate (``bank_updates_per_kcycle``)"
   "R3", "The credit rule was one word short. It counted room for the words already read but not for the word being issued, so three words of two bank-0 candidates each, read back to back with 4 credits showing, put 9 entries into a queue of 8.", "high", "The credits cover every word in flight plus the word being issued.", "review: consecutive words with every entry in one bank while its queue is nearly full, and an assertion in every run that no queue is written when full"
   "R4", "The macro pins did not fit the core boundary. The SRAMs have address, select and clock pins on both side edges and address bits on the outer edge, so macros flush with the core edges could not be connected. The rows took 2505.8 of 2680 um without adding up, and a 60 um gap at the south pins had 124 to 162 nets for about 144 tracks.", "high", "End channels of 20 um, 60 um between like macros and about 193 um between index and bank macros. The south pins may spread under lane 2's index macro. The update loop and arbitration budgets count the route round each macro.", "floorplan check in CI and global route of the first placed design"
   "R5", "Events could not realign. Lanes numbered events by counting end-of-event words. After a core reset in mid-traffic with lane 0 inside event 17 and lane 1 inside 18, every later event mixed two collisions. One lost end-of-event word had the same effect for the rest of the run.", "high", "Events are known by their tag and the page is tag bit 0. A tag ahead closes the lane's event with an implied marker and a tag behind is dropped, both counted. After a core reset each lane discards through its first end-of-event word and the lanes start together at the newest next tag.", "resets (core reset in mid-traffic with the links skewed by an event), errors (lost end-of-event word)"
   "R6", "Configuration writes while disabled and drained either corrupted the open event or could never be made. Disabling in mid-event and changing the threshold from 6 to 4 lost a road on the event's remaining hits, and 4 to 6 fired one twice. Waiting for no open event did not end while the rest of the event waited at the links.", "high", "Clearing enable stops the block after the newest started event. Drained means every lane has stopped there, every store is empty and that event's end-of-event road word has been sent. Threshold, dead mask and index accesses are allowed only then.", "control (disable in mid-event, wait for drained, change threshold and dead mask, re-enable, roads by event, and an access before drained that ends in an error)"
   "R7", "Resetting the crossing's held fields lost accesses. An APB reset after the core had sampled the request made a write with cleared address and data, a write of zeros to CTRL. A core reset after the acknowledge was sampled completed a read with OKAY and zero data.", "medium", "Only the request and acknowledge levels are reset. The held address, data and direction and the held read data have no reset.", "resets (each reset swept over every phase of an APB write and read), reset_random"
   "S1", "A full road queue of the next event could hang a bank. At threshold 6, with lanes 0 to 2 in event N + 1 and lane 3 still in N, the road queue of N + 1 filled while the merge sent only roads of N. Stalling the pipeline would also hold lane 3's entries of N, and N would never close.", "high", "Issue rule in the bank: an entry or closing marker issues only when its page's road queue has room, counting the roads that the pipeline could add, and the other page goes on.", "review: the late-lane case with many roads"
   "S2", "The flags and slots of a road depend on the interleaving. At threshold 6 a pattern hit on all eight layers fires with layers 0 to 5 or with layers 2 to 7, as the arbitration falls, and a check against one fixed order rejects correct roads.", "medium", "Specified as any interleaving that keeps each lane's order, taken at the update that first reaches the threshold. The bench checks roads against that rule.", "road check of every run, and review: a pattern hit on all eight layers"
   "S3", "In the ECO revision ``dead_cap`` sits in CTRL beside ``enable``. A rule that allowed the ECO bit to be written only while drained would refuse the write that clears enable, and the block could then be stopped only by a reset.", "medium", "A CTRL write while not drained updates ``enable``, keeps ``dead_cap`` and ends without an error.", "the eco run of the ECO revision's bench, with ``dead_cap`` both kept and changed"
   "S4", "Disabling before the first event had started never reached drained. With the lanes still discarding, no event had started, so there was no end-of-event road word to wait for, and every configuration write failed until a core reset.", "medium", "The block is drained at once, and the next enable repeats the alignment.", "control (disable before the start)"
   "C1", "The outline was free to change with each synthesis. A later run at another cell area would have moved the die, and with it the pins, the macro rows and every figure of the floorplan.", "medium", "The die is fixed at RTL freeze at 2699.74 x 1808.80 um (4.883 mm2), and the locked limits bound it to 4.84 to 4.93 mm2.", "sign-off goals (die_area_um2)"
   "C2", "The hand-off abstract blocked every layer over the whole die, the met5 supply straps too. The chip could not join its met5 grid to the block, and the LEF showed no supply pin where the straps are.", "high", "The abstract gives VDD and VSS as pins on their met5 straps, blocks met1 to met4 over the block and blocks met5 only where the layout has met5 that is not a strap.", "make check_handoff and its self-test, closure.rst"
   "C3", "The SRAMs' tables end at 0.04 ns of input slew, and the design's 0.5 ns let their pins be driven at up to 0.287 ns at ss, so the macros' setup and hold were read up to seven times past the tables.", "medium", "Every address, data, mask and select input of the macros is held to 0.10 ns, derived from a buf_4 next to the pin at ss, in the run-time SRAM views, and repair meets it (0.069 ns at ss).", "make check_sram_slew and its self-test, closure.rst"
   "C4", "The static drop was computed with every met5 strap fed along its whole length, which gave 0.05% and said nothing about the grid.", "medium", "Both rails are fed at the west and east ends of each met5 strap, where the chip grid joins. The specification derives about 0.3%, and sign-off gives 0.27%.", "sign-off ir with power.sources, closure.rst"
   "C5", "Two mutants survived the bench: read_pending stuck at 1, taken as equivalent without a proof, and request_sync_filled[1] inverted, which shows only with resets below the minimum.", "low", "The equivalence tool refutes the first with free clocks, and it differs only when pclk runs several times within a clk period. The second shows only with core resets under 53 ns. Both stay, with their reasons, and the reset sweeps now check their pulse length and phases.", "mutants_closure.rst, reset_random"
   "C6", "The plan's size of about 32,000 cells did not match the design. With BANK_COUNT at its largest accepted value synthesis gives about 25,400.", "low", "The plan's size is corrected to the first synthesis, and the locked 64,000 is kept as the size check's ceiling.", "sign-off size, bank_count.rst"
   "M1", "A kit copied from the 153 patch cells could not close the configuration path. The 1.0 worst path (dead mask and threshold to bank 1's ``fire_if_empty``, about 1.2 mm) was at -0.025 ns after its first route and reached +0.304 ns only after repair resized 26 patch cells and added 60 buffers. Five of its nine cells were kinds outside the planned spares, a buf_4 on 1 mm of met4 gives about 0.69 ns of slew at ss, and a generic spare block adds 0.3 to 0.5 ns to a path of seven gates.", "high", "The kit is the 1.0 ECO's final cells at their kinds and 1.0 offsets, with a buf_8 for each of the seven long nets, a buffer beside each 1.0 repair buffer and a reserve. The ECO maps repair buffers onto spares and bypasses the threshold trees' inverter chains with strings of spare buffers. A trial ECO is part of the base's closure. The 0.3 ns margin is not met: the configuration paths keep +0.22 ns, and the item stays open.", "runs/base_spares.rst and runs/eco.rst (configuration path before and after, three ECO schemes), sign-off slack of the ECO revision"
   "M2", "The ECO flow added and removed cells by itself. The 1.0 dead-gate sweep destroyed a spare's tie cell with its last spare, fill was removed and placed again, repair added buffers every round, and the router inserted diodes. Any one of them breaks ``placement`` and ``base_layers``.", "high", "The ECO adds no cell: emptied ties, dead gates and all fill stay, repair buffers are replaced by spares before the database is written, antennas are cured by bridges, and the stage counts cell and clock-net changes against the base and stops on any.", "sign-off frozen with base_layers on the ECO revision, make check_eco_changes (all 0) and its self-test (fails on one cell moved), make compare_gds_layers"
   "M3", "The spare flop joined the clock tree only in the ECO, on a leaf with about 17 ps of clock slew in hand at tt. A base tree built without that load could not take it once its masks were fixed.", "high", "Two spare flops stand beside the control register's clock gate and take its gated clock in the base, with D, SCD, SCE and RESET_B tied low, so the base tree carries them and the ECO changes no clock net.", "make check_clock and check_clock_eco (clock slew at tt), sign-off frozen clock_tree with no except entry"
   "M4", "Spare scan flops failed the own scan checks. The floorplan check counted every flop with SCD and SCE as a scan flop, and the scan shift check counted every sdf cell against the stitched total. The 1.0 ECO left chain 1 at 1207 against 1205 on chains 4 and 6.", "medium", "Spare flops are named ``spare_flop_N`` and counted apart when all four inputs are tied and they are in no chain. The chain that holds the control register is stitched short, so the chains are 1205 to 1206 in both revisions.", "make check_floorplan, check_scan_shift and check_scan_shift_eco, and both self-tests with a spare flop spliced into a chain and one tied in part"
   "M5", "Counting the spares in the 46% derivation grows the outline past the 4.93 mm2 goal and moves pins and straps.", "medium", "The outline stays. The 46% stays synthesized cells and macros over the core, and the spares have a budget of 45,000 um2 counted in the placed utilization only. They take 19,270 um2.", "sign-off goals (die area), make check_floorplan (starting utilization), the specification's spare derivation"
   "M6", "Register names set the equivalence against the frozen check. Renaming a spare to the RTL's register makes placement and base_layers see a cell removed and one added, and the base netlist holds spare flops that the base RTL lacks.", "medium", "Spare names are kept. The own ECO equivalence renames the chosen spare to the register that synthesis made of ``dead_cap`` in its copy of the netlist, and both equivalence checks count the registers and allow the netlist only its unused spare flops more than the RTL.", "make check_equivalence (8816 against 8818, 2 unused spares) and check_equivalence_eco (8817 against 8818, 1 unused spare), sign-off equiv and rtl on both revisions"

Release 2.0: the 85 MHz speed grade
------------------------------------

The plan for the 85 MHz grade was checked in the same way, by reading and arithmetic on the release 1.1
figures. Its rows carry their own numbers S1 to S5, apart from the rows S1 to S4 above.

.. csv-table::
   :header: "id", "failing case", "severity", "fix", "covered by"
   :widths: 4, 40, 7, 29, 20

   "S1", "Moving the ECO's raised-threshold gates to the banks cannot recover the configuration paths. The path runs from the registers by the register block over about 875 + 830 um to bank 0's compare, and every gate and the whole wire stay on it after a move, which gains a few tenths of a ns against the 1.35 ns that it lacks at 85 MHz.", "high", "The paths from the threshold, dead mask and ``dead_cap`` into the banks get two cycles, resting on the write rule (five cycles or more from a drained write to the first bank read, specification section Configuration writes) and on a bound checker. A register stage at each bank was not taken, because it would put 28 new flops into the ECO, each to be wired into a scan chain by metal and paired by the equivalence check, where the two-cycle path changes neither the patch nor the kit. The kit's count subtracters are rebuilt so that the count bits only select among terms of the correction.", "ECO sign-off at both grades (slack), make check_config_paths, runs/speed_grade.rst"
   "S2", "A layout closed only against the 85 MHz constraints can fail the 75 MHz sign-off on the same database, for example with a two-cycle path in the 85 MHz constraints alone, which 75 MHz would time in one cycle.", "high", "One layout per revision is closed against the 85 MHz constraints, whose setup checks are each tighter than the 75 MHz ones. Every exception stands in the shared func.sdc with one reason, and the grade files hold only the period. Release 1.1 stays current until a 2.0 layout passes all four configurations.", "make signoff (four configurations on two databases), the trial ECO under both grades in runs/speed_grade.rst"
   "S3", "An early clock branch for the road outputs gains little and can break the skew window at the port registers, and an offset listed only in the 85 MHz configuration leaves the 75 MHz sign-off to judge the same registers without it.", "high", "The merge's output registers drive the road pins directly and keep their clock inside the window. No ``[[timing.offset]]`` is used in either grade.", "sign-off port budgets and port-register skew at both grades, make check_clock"
   "S4", "The two-cycle path's assertion cannot go into the locked bench, and bound into the design it fires in scan shift, where every configuration flop changes each cycle.", "medium", "The checker is a file of its own (tb/eland_config_checker.sv) bound by tb/eland_config_bind.sv and its netlist twin, held off while ``test_mode`` or ``scan_en`` is set. It runs with every bench run of both revisions and with the four-state and scan shift simulations of every netlist. It is not an extra bench of the sign-off configurations, because sign-off's mutant runs read the RTL flattened, where its hierarchical names do not exist.", "make check_config_paths (fires on a forced early threshold write), check_scan_shift and check_four_state on every netlist"
   "S5", "With the outline fixed, 46% starting utilization fixes the synthesized area, and a synthesis for 11.765 ns with some upsizing would give about 46.3%.", "low", "Synthesis keeps the released 75 MHz constraints and settings. The speed work is done in placement, the tree and the ECO kit.", "make check_floorplan (starting utilization)"

Budgets that were recomputed and found to hold:

- Macro area 1.901 mm2, core 4.785 mm2 (2679 x 1786 um) and a middle channel of 833 um.
- The bank update loop, the channel crossing and the port budgets fit in 13.333 ns.
- The SRAM read window is about 4.35 ns rather than 5 ns, and the filter and read data register fit in it.
- Clock insertion is expected at 3.0 to 3.2 ns against 3.5 ns.
- The 6 mW added per SRAM to its own figure of about 2.9 mW makes the IR budget conservative.

Release 2.1: power recovery at both grades
-------------------------------------------

The plan for lowering the block's power on the 2.0 layouts was checked by reading and arithmetic on the
2.0 power table. Its rows carry their own numbers P1 to P5.

.. csv-table::
   :header: "id", "failing case", "severity", "fix", "covered by"
   :widths: 4, 40, 7, 29, 20

   "P1", "A first goal of 104.0 mW was not budgeted. A net's switching power is charged to its driver, so removing a repeater saves only its input and its internal power; buffers on scan enable and resets switch nothing in the workload; most of the clock tree's power is leaf load that any upper structure must still drive.", "high", "The goal is 105.0 mW, and the power is split by share, internal and switching, from sign-off's per-instance table (flow/power_shares.py). That table showed the 1,024 page valid flops clocked every cycle for 4.11 mW while their outputs switched 0.002 mW, so they were put behind clock gates in groups of 16 (an RTL change for power, which passes the bench and the port comparison).", "sign-off power and goals at 85 MHz on both revisions; the table by share before and after in runs/power_recovery.rst"
   "P2", "Buffering only the last stage before an SRAM pin fails where the net goes round a macro: a buf_4 driving 1 mm of met4 gives about 0.69 ns of slew at ss, and a loop cell of drive 1 or 2 over 1 ns.", "high", "No repair class was changed, so the SRAM pins keep their repeaters and the 0.10 ns limit is held as in 2.0.", "sign-off electrical and slack at 85 MHz; make check_sram_slew"
   "P3", "Downsizing after routing spends slack that the metal-only ECO needs, because the base timer sees the ECO kit tied and the ECO may resize no cell.", "medium", "No slack recovery stage is in the flow: the layout tool's power recovery, tried with the cells of the ECO's paths held, changed no cell. The ECO is run on each candidate base, and a base is accepted only when its trial ECO meets its paths at both grades (a base with a tree of clkinv_8 was refused on its trial ECO).", "the ECO revision's sign-off at both grades; the ECO path groups in runs/power_recovery.rst"
   "P4", "The power figure can fall while sustained power does not, for example with a gate that closes only when nothing is queued, or a narrower window.", "medium", "The workload run, mode, corner and whole-run window are fixed in the locked limits. A page valid gate opens on every write into its group, so while the banks update every cycle 15 of the 16 groups of a page stay closed, and the gain is not one of idle time.", "sign-off power, with workload_ns and workload_energy_nj, in runs/power_recovery.rst"
   "P5", "The ECO revision must meet the same goal with no cell changed, and its count correction switches on every update.", "medium", "The ECO revision's power is judged by its own sign-off at 85 MHz and recorded beside the base's.", "sign-off power and goals on eland_prf_85_eco"

Release 3.0: the two-bank derivative
-------------------------------------

The plan for the two-bank derivative was checked in the same way, by reading and arithmetic on the plan.
Its rows carry their own numbers D1 to D5.

.. csv-table::
   :header: "id", "failing case", "severity", "fix", "covered by"
   :widths: 4, 40, 7, 29, 20

   "D1", "The bench's hit-rate checks are written for four banks. A bench run with two banks fails the workload, unequal-link and review rate checks (643, 632 and 627 hits per kcycle against 990) on a correct design, and a locked bench could not learn the bank count, so the derivative could never pass.", "high", "The bench is not locked during this release. Its rate checks, and any check of ``ID``, take the bank count. At four banks every run, check and figure stays as released in 2.1, and the bench is locked again once the derivative's checks have landed.", "sign-off bench of the four configurations of 2.1 with the figures of 2.1, sign-off bench of eland_prf_two_banks, and the bench's four-bank logs compared with those of the 2.1 bench"
   "D2", "A bound taken from the banks alone is too high on unequal links. With 40, 20, 20 and 20 hits per event, lane 0 needs 160 lookup cycles per event at four cycles a hit, so no design passes more than 625 hits per kcycle, while the busier bank allows about 643. The check fails a correct design by about 3%.", "medium", "The bound is the smaller of the busiest lane at four lookup cycles per hit and the busier bank at one update slot per cycle, over the run's measured window, with a tolerance (specification, section Rates). The closing marker counts no slot, as the arbiter issues it with a granted update, and a rate case of short events catches a marker that takes a slot of its own.", "workload, unequal and review at two banks, each printing its measured rate beside its bound, and make check_rate_bound_selftest"
   "D3", "The plan claimed the same roads as the four-bank block. A pattern updated from all four lanes at threshold 6 fires with the flags and slots of whichever updates reach its bank first, and two banks serve the lanes in another order than four do, so flags, slots and count can differ. The blocks can also stop one event apart after ``CTRL.enable`` is cleared.", "medium", "The claim is narrowed to the same pattern IDs per event in ordinary operation, with a road's fields those up to the update that fired it and the stop event free. The interface and the integration notes say so.", "the bench's model comparison at two banks, and make compare_bank_counts (the pattern IDs per event of both blocks over the bench's runs)"
   "D4", "The four-bank scripts must change for the derivative. The macro script put banks 1 and 0 in the north row, and four 683.1 um macros with their channels need 2,892 um of row against a core of about 2,520 um. The define and ``ID`` need an RTL change too, and no planned check showed that the four-bank layout was still the released one.", "medium", "The edited RTL without the define is proved equivalent to the RTL of 2.1, and the four-bank build with the generalized scripts is compared with a build of the release commit before the derivative's first layout lands.", "equivalence of the edited RTL with that of 2.1, whose elaborated references are identical (make check_release_rtl), and make compare_release (netlist, DEF and GDS by layer of the four-bank build against a build of the release commit)"
   "D5", "The middle channel is about 727 um, not 840, at 1,680 um of core less two rows of 416.54 um and two 60 um outer channels. Without the outer channels, port 0's write pins and the outer read-address pins have no routing room and the update loop cannot reach its write pins.", "low", "The figure is corrected and the outer channels are kept as in the four-bank block. At the derived core height of 1,675.52 um the channel is about 722 um before the macro edges are snapped to the grid. The loop's route round a 683 um macro, about 1.1 to 1.5 mm, is budgeted at 75 MHz (specification, section Update loop).", "the derivative's floorplan check (channels, keep-outs, pin sides) and its sign-off slack on the update loop at ss"

Budgets that were recomputed and found to hold:

- Macros of 1.707 mm2, a core of about 4.23 mm2 (2,520 x 1,680 um) and a die of about 4.3 mm2.
- Three macros per row, with about 371 um to spare at that core width.
- The pins per edge (136 west, 66 east, 107 south).
- State addressing of 512 words by page and pattern ID bits 8 to 1.
- A latency of 11 cycles, and about 2.9 survivors per hit as the bench figures imply.
- About 33,700 placed cells against the ceiling of 40,000.

Release 3.1: the derivative's 85 MHz grade
-------------------------------------------

The plan for the derivative's second speed grade was checked in the same way, by reading the plan
against the release 3.0 checks and databases and by arithmetic. Its rows carry their own numbers G1 to G5.

.. csv-table::
   :header: "id", "failing case", "severity", "fix", "covered by"
   :widths: 4, 40, 7, 29, 20

   "G1", "The plan held any RTL change of the derivative to ``make frozen_compare``, whose reference is the four-bank base RTL of commit 50c3136 (four banks, no ECO patch, ``ID`` 0x454C_0001). The unchanged derivative already differs from it at ``hit<k>_ready``, ``road_valid`` and ``ID`` (643 against 1000 hits per kcycle), so that check fails with or without a change and cannot judge one.", "high", "The derivative's reference is its own frozen RTL, commit ca12b18's RTL with that commit's ECO patch and ``ELAND_TWO_BANKS``. The comparison at two banks was seen to pass on the unchanged RTL and to fail on damaged copies before it could judge a change. No RTL change was needed for 85 MHz.", "make two_banks_frozen_compare (21 of 21 on the release 3.0 RTL, over the bench's runs and the eco run) and make two_banks_frozen_compare_selftest (a state memory bit and the two-bank ID damaged in the frozen copy, reported at road_data and apb_prdata), both in CI"
   "G2", "The plan said that the per-kcycle figures do not move with the period. Sign-off runs the bench at the configuration's clock, and the clk to pclk ratio moves the draws' timing. The four-bank bench gave 1000 and 999 bank updates per kcycle at 75 and 85 MHz, and 623 against 622 hits on an unequal run. The two-bank rate checks allow 3% below each run's bound, and 3 of 180 rates over other seeds fell 3.1 to 4.5% short, so the 85 MHz bench could fail on a correct design.", "medium", "The new configuration's bench was run on the release 3.0 sources and database before its limits were locked, with 16 of 16 items passed. The plan no longer says that the figures do not move. A rate that fails on the correct design stays in as a listed miss, and the tolerance is not widened.", "sign-off bench of eland_prf_two_banks_85 and eland_prf_two_banks, each rate printed beside its bound (runs, record Two-bank derivative at 85 MHz)"
   "G3", "The flow's reset path was misjudged twice. ``rst_n`` enters at 40% of the period, so the 1.568 ns cut costs 0.6 x 1.568 = 0.941 ns, and +0.793 ns on the layout of 3b75fcf becomes about -0.148 ns at 85 MHz. The flow times that path on purpose, because its test-control step frees ``scan_en`` and ``test_mode`` so that shift paths and direct resets are repaired, and restoring the case analysis would leave the shift paths unrepaired.", "medium", "The figure is corrected, and the flow keeps timing both modes at once. On the release 3.0 database the path through the test-mode bypass reads +0.954 ns at 85 MHz, and on the release 3.1 database +1.608 ns, met by repair, so no exception bounds it and sign-off's constraints are unchanged.", "make two_banks_path_report at both grades on both databases, and sign-off slack in func and shift of both derivative configurations"
   "G4", "The power goals scaled the fixed 36 mW of six macros by 6.1%. Outside the fixed 48 mW the four-bank block rose by 12.0% (55.77 against 49.78 mW), which gives about 81.5 mW for the derivative, so 83.0 mW left 1.8%, not 2%. A layout at 83.0 mW at 85 MHz draws about 77.95 mW at 75 MHz, so a 75 MHz goal of 78.1 mW could never bind.", "medium", "The release 3.0 database was measured at 85 MHz by sign-off's power check before the goal was set (81.805 mW), and one goal at 85 MHz allows 2% over it, 83.4 mW. The 75 MHz power is recorded, not bounded. A layout placed for 85 MHz drew 83.946 mW, so the derivative keeps the placement of release 3.0.", "sign-off power and goals of eland_prf_two_banks_85, the power of eland_prf_two_banks recorded, and the power by share in the record"
   "G5", "The starting figures (-0.059 ns on the bank path, +0.793 ns in the flow, +1.649 ns at sign-off) came from the layout of 3b75fcf, which the release layout of 87f434f replaced. The four-bank block's +1.661 ns came from a layout repaired against 85 MHz, so the comparison did not place the cause in the derivative's floorplan.", "low", "Sign-off's slack at 85 MHz was read on the release database of 87f434f (+0.025 ns at ss), and the flow's paths were read on it before a fix was chosen. In the flow's reading that database misses 85 MHz on the bank's read address and the lane's stall loops, by up to 0.143 ns, which the repair for 85 MHz closes.", "the starting point in the record Two-bank derivative at 85 MHz, and sign-off slack of both derivative configurations"

Release 3.2: the stop tag, the APB crossing and the derivative's queues
-----------------------------------------------------------------------

Rows F1 to F4 came from reading release 3.1 against its specification, with concrete traffic and reset
cases run on the RTL and a listing of the crossings of each reset into the other clock domain.

.. csv-table::
   :header: "id", "failing case", "severity", "fix", "covered by"
   :widths: 4, 40, 7, 29, 20

   "F1", "The stop tag Z could be taken from the wrong word, and the stop then never ended. A lane's next word 127 events ahead of its event (after the end-of-event word of 37 the lane is at 38, and a word of 165 arrives) is 128 ahead of the last word's tag, so the link took it as behind and its newest tag stayed at 37. A first end-of-event word 127 events behind the other lanes' left that lane's tag behind too, and a word discarded before the start (a hit of T + 30 ahead of the end-of-event word of T - 1) set Z 30 events ahead of the traffic. The pairwise compare of the four lanes' tags is not transitive for tags 128 apart, so it could not recover.", "high", "Each link keeps its newest counted word with the event after it and judges a word by the lookup's own rule. Words taken before the start count only as the lookup takes them from the FIFO. Z is the largest distance of the lanes' newest tags from the event before the oldest lane's current one. Every word must lie at most 127 events ahead of the lane furthest behind (specification, section Events and pages).", "the stop_tag cases in the control_stop_tag run of every design description (127 ahead on lanes 3 and 0, 127 ahead in mid-event, 127 behind at the start, a discarded hit 30 ahead, and controls at 126 behind and 100 ahead), which hang on the RTL of release 3.1"
   "F2", "The core reset cleared the APB side's acknowledge synchronizer asynchronously, at any phase of pclk, and its output fed the request flop, ``apb_pready``, the enable of ``apb_pslverr`` and the read data clock gate by separate paths. A core reset just before the completing pclk edge could let them disagree, so a read could end OKAY with the previous transfer's data, or ``apb_pready`` go metastable. No zero-delay simulation shows it.", "high", "The synchronizer is cleared on pclk while ``core_running`` is low, so every flop of the APB side sees the core reset only as that retimed level. An access that the core carried out before ``rst_n`` fell can still end OKAY, at the latest on the second pclk edge after the fall.", "make check_reset_crossings (every pin of the other clock domain that each reset reaches in the synthesized netlists) and its self-test on a netlist with the asynchronous clear put back, and the core-reset sweeps of the resets and review runs"
   "F3", "The configuration paths check split a run's plusargs at spaces, so the entry ``+test=backpressure +seed=3`` became a second backpressure run and a workload run at seed 3. The backpressure run at seed 3, which gives second updates on page 1, was never judged by the checker behind the two-cycle exception.", "medium", "Each description entry is one run under its own name, and the check fails when a run named in a description is not made.", "make check_config_paths (each revision and the derivative) and make check_config_paths_selftest, in CI"
   "F4", "On unequal links with the lane and bank terms of the rate bound close together, the derivative falls more than 3% below its bound in some windows of 6,000 cycles, by up to 5.5% over seeds 1 to 20 when each entry takes the bank of its position's parity, and by up to 9.1% over seeds 1 to 200 when each entry draws its bank at random. The shortfall depends on how the index spreads a cell's entries over the two banks, so no figure bounds it. A lane held by a full queue of one bank leaves the other bank idle.", "medium", "Not mended. Candidate queues of 16 entries still left windows 3.5% short on the random bank index and drew 84.343 mW at 85 MHz against the goal of 83.4 mW, so the derivative keeps 8 entries and the miss is listed in tb/pending with its worst known figures.", "make check_rate_windows and make check_random_bank_windows (the unequal windows run over five seeds and the random bank windows run over twenty, on the derivative at both grades and on the four-bank block), run by make signoff as listed misses"
