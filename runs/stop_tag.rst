Stop tag runs: lanes 127 events apart and words discarded before the start
==========================================================================

The stop tag Z is the newest event of which any lane has taken a word since the start (Eland-PRF
specification, section Enable and drain, and Eland-PRF interface, section Where requests meet). Three
traffic patterns left the RTL of release 3.1 stopping for ever after enable was cleared. STATUS kept
started and stopping, and only a core reset ended it.

- A lane steps 127 events ahead with one hit (127 implied markers, counted as ahead), and the other
  lanes then end every event up to it.
- A lane's first end-of-event word lies 127 events behind the start tag of the others.
- A lane discards a hit of an event ahead of the start before its first end-of-event word.

The bench's ``+test=stop_tag`` run sends each pattern after a core reset, lets every road and
end-of-event road word of the events up to Z come out, and clears enable. Every lane has then taken
the end-of-event word of Z, so the block must read drained within 120 cycles of the CTRL write (36
cycles were measured). A wait that runs out ends the case with an error line, and the next case's core
reset clears the block. After the drain the case checks STATUS, the counters and the lane errors against
the model, writes the threshold, offers three events that must stay on the links, enables again and
expects the lanes to go on from Z + 1 with ready high while idle, and clears enable once more. One case
clears enable just after the lane that stepped ahead has ended its event, while the others are still
at the start event, so they must take every end-of-event word up to Z before the drain.

``+stop_case=NAME`` runs one case alone. Two controls, a first end-of-event word 126 events behind and
a step of 100 events in mid-event, already passed on the release RTL.

Results
-------

Release 3.1's RTL (commit 6cf41ec) and the mended RTL (commit a90bdb3), four-bank block in the simulator:

===========================================  =====================  ================================  ============
case                                         name                   release 3.1                       a90bdb3
===========================================  =====================  ================================  ============
lane 3 steps 127 ahead, all ended            ahead_lane_3           not drained, STATUS 0x0000A806    36 cycles
lane 0 steps 127 ahead, all ended            ahead_lane_0           not drained, STATUS 0x0000A806    36 cycles
lane 1 steps 127 ahead, disable mid-event    ahead_mid_event        not drained, STATUS 0x000026F6    234 cycles
lane 2 steps 100 ahead, disable mid-event    ahead_100_mid_event    198 cycles                        198 cycles
lane 0 aligned 127 behind                    behind_127             not drained, STATUS 0x00009F06    36 cycles
lane 0 aligned 126 behind                    behind_126             36 cycles                         36 cycles
hit 30 ahead discarded before the start      discarded_hit          not drained, STATUS 0x0000AC06    36 cycles
===========================================  =====================  ================================  ============

A figure is the time from the CTRL write to the STATUS read that showed drained. With enable cleared
after every lane had ended Z, STATUS showed started and stopping and no lane stopped, and hit ready
stayed high on three lanes, or on all four after the discarded hit. In the mid-event case all four lanes stopped at
once with the road link at event 38, the event after the lanes' first end-of-event word, and the events
up to the step were never closed::

  ERROR [46107100] stop_tag_lane_3_127_ahead: not drained 126 cycles after enable was cleared, stop event a7 (STATUS 0000a806, hit ready 0111)
  ERROR [69827100] stop_tag_lane_1_127_ahead_mid_event: not drained 612 cycles after enable was cleared, stop event a5 (STATUS 000026f6, hit ready 0000)
  ERROR [99987100] stop_tag_lane_0_127_behind: not drained 126 cycles after enable was cleared, stop event 9e (STATUS 00009f06, hit ready 1110)
  ERROR [128307100] stop_tag_discarded_hit_30_ahead: not drained 126 cycles after enable was cleared, stop event ab (STATUS 0000ac06, hit ready 1111)
  cases run 7, failed 5, errors 5, cycles 9623
  BENCH FAIL

The release RTL failed the same five cases on the ECO revision's bench and RTL and on the two-bank
derivative, in the simulator and in Verilator. On the mended RTL the run passes on all three, over seeds
1 to 8, with the configuration checker bound in and silent. One run takes under a second in either
simulator (12,640 cycles at four banks, 12,985 at two), and a single case about 0.6 s with the build.
It also passes on the four-bank netlist that synthesis gives for a90bdb3, from unknown state and from
three random starts. Sign-off's design and bench checks pass for ``eland_prf`` and ``eland_prf_85`` with
the run added, and ``make check_config_paths`` passes with it.

In the design descriptions
--------------------------

Sign-off's bench takes at most 12 runs, and the ECO revision's and the derivative's descriptions already
held 12, so the cases run after the control cases in one run, ``+test=control_stop_tag``, in all six
descriptions. Its first sign-off run failed every stop tag case on ``pslverr`` at the index writes,
because the control cases leave the block enabled and running; the run now drains the block between the
two parts (``wait_drained_after_disable``). Sign-off's mutation check then left one survivor in this
run, the held-word count inverted where the link takes a held word. The case ``held_events`` kills it:
lane 0 takes the end-of-event word of S - 1 and then events S to S + 3 (8 words) while the other lanes
are held, the others then send only S and S + 1, and enable is cleared once lane 0's lookup has taken
the held words. Z must be S + 3, so the other lanes take their words of S + 2 and S + 3 after the write
and the block drains within 600 cycles (54 measured). On a copy of the RTL with that mutant the case
fails in both simulators and Z falls back to S + 1::

  register 0008 reads 0000b1f3, expected 0000b3f3
  drained with the road link at event b1 and 0 events owed, stop event b2
