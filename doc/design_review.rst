=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show with a
failing case. Rows 1 to 12 are the findings of that review. Rows 13 to 17 come from a second
review of the revised plan, and rows 18 to 28 from a review of the signed-off block and its
records. Rows 29 to 32 are the finding and the cases of release 1.1, which changes the released
layout by an ECO. Rows 33 to 38 are the findings of a review of the plan for release 2.0, a new
layout of the same function and abstract with less hold-fix area, insertion delay, leakage and
power, and rows 39 to 48 are weaknesses found while it was built. Rows 49 to 54 are the findings
of a review of the plan for release 3.0, a fast grade of the core clock on the same abstract, and
rows 55 to 61 are weaknesses found while it was built. Rows 62 and 63 are faults that the cases at
the full MTU of release 3.1 found in release 3.0, and rows 64 and 65 are weaknesses found while
release 3.1's layout was built. Rows 66 to 68 are faults of release 3.1 against its own interface
and specification, at the crossbar transmit port and in the receive credit accounting, each shown
by a directed check of release 3.2's testbench. Every fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - no.
     - failing case
     - severity
     - fix
     - covering test or run
   * - 1
     - FCTBS advanced at the grant. A flow-control packet sent between a grant and its data
       carried an FCTBS that already counted the packet, so the far end's ABR jumped, its FCCL
       overstated the free space, and a second packet overflowed a 15-credit partition on an
       error-free link.
     - serious
     - Two counters per data VL: the granted count, advanced at the grant and used for
       eligibility, and FCTBS, advanced at the frame start and carried in flow-control packets.
     - Murphi message model with a flow-control packet between grant and data, and bench run
       grants.
   * - 2
     - Both sides of the crossbar boundary are registered, so a VL's request still read 1 for two
       cycles after its grant. The VL was granted again with no packet behind it, or a second
       packet was charged the first one's length.
     - serious
     - A granted class is masked for the two cycles its request needs to refresh, and the
       interface states the refresh time.
     - Bench run grants, with the assertion that every grant is matched by exactly one packet of
       the charged length.
   * - 3
     - ``xbar_tx_valid`` dropped for 12 cycles inside an MTU packet. The transmit lane FIFOs ran
       dry mid-frame, and either the gearbox pattern broke or idle dwords were taken as packet
       bytes.
     - serious
     - Valid must stay high from a granted packet's first word to its last. On a violation the
       frame is completed with fill and an inverted VCRC, and the error is counted.
     - Bench run xbar_gap.
   * - 4
     - The workload kept VL15 busy with packets up to the MTU. VL15 goes first and has no
       flow control, so the data VLs starved and VL15 packets were dropped. The figure would have
       read about 49 Gb/s or less.
     - serious
     - The workload sends VL15 only as sparse 256-byte packets, one in flight. A VL15 packet at a
       full partition is dropped and counted.
     - Bench runs workload and vl15.
   * - 5
     - With VL0 alone, a 15-credit partition holds one MTU packet, and the credit round trip of
       about 50 ns capped the VL at roughly 46 Gb/s.
     - serious
     - After reset VL0 holds 122 credits and VL15 holds 6. The workload measures a VL0-only
       phase as well as the all-VL phase.
     - The VL0-only phase of bench run workload.
   * - 6
     - The table macros have no reset. After core reset the arbiter read X from them, its pointer
       and every grant became unknown, and in silicon the VL shares would be random.
     - serious
     - A valid flag per table, cleared by reset and set by the row write with the end flag. Until
       then the arbiter does not address the macro and uses round robin.
     - The four-state simulation, and bench run tables.
   * - 7
     - Partition writes were refused while the link was active, nothing could hold the link down,
       and the link trained before configuration arrived. Every partition write was refused and
       a larger MTU hung every data VL.
     - serious
     - A link-disable bit. Partitions are changed by disabling the link, writing them and
       enabling it, and they survive the link-down.
     - Bench run config.
   * - 8
     - A 512-byte payload with a GRH needs 10 credits, but a 9-credit partition was accepted, so
       that VL could never send a full packet.
     - serious
     - The smallest data partition is the MTU plus 128 bytes in whole credits. The decoder
       refuses partition and MTU writes that break it.
     - Bench run config.
   * - 9
     - A lane reset alone mid-packet took the link down, but deskew, destriper, realigner and the
       open buffer write kept their state. After retraining new dwords were taken as the old
       packet's tail and FCCL advertised credits still holding data.
     - serious
     - Every link-down is a synchronous flush: front end cleared, open write rewound, granted
       packets drained, credit counts restarted at initialization.
     - Bench run resets.
   * - 10
     - An early clock tap for the macros shrank at FF, where hold binds, and added skew at SS.
       It broke the skew limit or needed about five buffers per macro input, which with the scan
       hops neared the hold-fix budget.
     - serious
     - Macro clock pins stay on the balanced core tree, and the registers that drive macro inputs
       use the falling edge, about 400 ps of hold margin.
     - Hold at FF and SS on every macro input after the clock tree, and the macro line of the
       hold-fix breakdown. Run r05: hold met at every corner, no hold cell on a macro input.
   * - 11
     - In shift mode one clock drives all six trees, and the lane trees near the west pin arrived
       about 200 ps before the far leaves of the core tree.
     - serious
     - ``test_clk`` reaches the transmit and lane muxes through a delay line sized from the built
       core tree's latency.
     - The skew and insertion script in shift mode, all six trees as one domain. Run r05: 39 ps
       of skew and 330 ps of insertion at SS.
   * - 12
     - The outline was sized on the scan netlist, and cell area grows 8 to 24% up to routing, so
       54% read as a routed figure would show 58 to 64%.
     - minor
     - Utilization is defined at the floorplan, and the routed figure is reported beside it.
     - The floorplan check in CI and the README's targets table.
   * - 13
     - A partition write was accepted with the link disabled while committed packets still waited
       in the receive buffer. The read side then followed the new base and delivered words of
       another partition.
     - serious
     - Partition writes are accepted only while the link is down and the receive buffer is idle
       (no packet, no read in progress), shown on the new output ``xbar_rx_idle``.
     - Bench run config.
   * - 14
     - Core reset cleared the block's record of outstanding grants while the crossbar still held
       them. The crossbar then sent packets for grants the block had forgotten, or finished a
       partly sent packet.
     - serious
     - The new output ``xbar_tx_abort`` is high during core reset and 2 cycles after it. The
       crossbar drops every grant and any partly sent packet.
     - Bench runs abort and resets.
   * - 15
     - A payload dword equal to the marker value was removed as a marker, and after a bad frame
       start the receiver searched the payload, so payload bytes could be taken as a frame.
     - serious
     - Markers are accepted only at their exact count after lock and are inserted at that count
       even inside frames. A failed frame-start check takes the link down.
     - Bench run lane_errors.
   * - 16
     - The link-down flush discarded every granted packet. With the link disabled, the
       configuration packet that clears the disable bit was discarded and the link never came
       up.
     - serious
     - The flush discards only data-VL and VL15 packets. Configuration packets are always
       decoded.
     - Bench runs config and resets.
   * - 17
     - The walk read one row, two entries, per cycle. With one eligible VL named only in the last
       of 32 rows, a grant took up to 32 reads, longer than a 256-byte packet lasts on the lanes,
       so the link idled.
     - serious
     - The decoder keeps a row bitmap per table, and the walk reads the next row that names an
       eligible VL directly.
     - Bench run tables.
   * - 18
     - 3,592 of 13,637 flops, every control register with a reset (state machines, credit
       counters, pointers, valid bits), were on no scan chain, because the kit's scan flops have
       no reset. A stuck-at fault in the credit or link-control state was then untestable.
     - serious
     - Each flop with a set or reset gets a scan multiplexer in front of D, with the reset held
       released in test mode. All 13,784 flops are on the eight chains; the scan insertion lists
       any flop left off with its reason, and the floorplan check traces the chains and fails on
       an unlisted flop.
     - Floorplan check and its bad input in CI, scan shift through every chain of the final
       netlist, equivalence with ``scan_en`` at 0, runs r08 and r10.
   * - 19
     - The hold ECO buffered one endpoint named by hand. After any change upstream it would
       buffer a path that did not need it and leave the new misses.
     - serious
     - The ECO times both modes at SS, TT and FF on the routed database, pads every endpoint under
       a 5 ps margin, times again and fails on anything left. The flow's hold repairs aim 10 ps
       above zero, the gap that routing had taken (r06).
     - ``make eco`` and ``make eco-bad``, runs r08 to r10.
   * - 20
     - Every routed run reported a setup WNS of 0.0 at a lockup latch that borrows by design, so
       the real margin of each clock was not recorded.
     - moderate
     - ``make records`` gives the worst register setup slack and TNS of each clock at SS, the
       borrowing apart, hold by mode and corner, and the five worst core_clk paths by unit.
     - ``make records`` and ``make records-bad``, run records from r08 on.
   * - 21
     - An entry with bad parity in the only row that names the pending VLs stopped the whole
       table, because the row bitmap kept the entry's VL and the walk read that row forever.
     - serious
     - A bad entry is skipped as if its weight were 0, its row's bitmap bits are cleared for the
       VLs that no good entry names, it is counted once in ``TABLE_PARITY_ERRORS`` and the first
       one is kept in ``STATUS``. A row write can store an entry with inverted parity for test.
     - Bench run tables (an entry corrupted in mid-traffic).
   * - 22
     - Five mutants survived the bench.
     - moderate
     - The bitmap bit is caught by a new step of the tables run. The TS2 increment and the lane
       aligner's early write are shown equivalent on the verification page. The clock gate's
       inverted clock and the counter's saturation constant remain survivors, with their reasons
       on that page.
     - Sign-off mutants check: 27 of 30 and 19 of 20.
   * - 23
     - The bench's far end was the block itself, so packets that the block never sends (flow
       control with an op above 1 or a VL above 7, bad training words) were never received, and
       arbitration and the flow-control bound were checked only in part. The partner then showed
       that the receive credit accounting applied flow-control packets with an op above 1.
     - serious
     - A far-end link partner written from the specification, a grant-by-grant check against the
       table walk, the flow-control bound with all eight VLs busy, and a longer ppm run. The
       credit accounting now takes only ops 0 and 1.
     - Bench runs lane_errors, crc_errors, grants, tables and ppm.
   * - 24
     - Coverage was not part of CI although the RTL is frozen.
     - moderate
     - CI's sign-off run includes coverage.
     - ``make test``.
   * - 25
     - The block used 2.62% of the 3% IR-drop limit, leaving the chip's M8, M9 and bumps 0.4%,
       although the drops of the levels add.
     - moderate
     - The specification gives the block 1.5% and the chip 1.5%, with the M8, M9 and bump pitch
       that the chip must provide. The macro grid takes wider M5 straps at half the pitch, and the
       core's M5 and M7 straps stand at half the pitch, where the drop map showed the drop.
     - Sign-off ir check: 1.11% and 1.22% (run r10).
   * - 26
     - No single ``make signoff`` from an empty build folder had produced the signed-off layout,
       and a change to any flow settings file reran every stage.
     - serious
     - Each stage hashes only the settings up to its own, and the clock tree and routing steps
       name their stock targets. One ``make signoff`` from a clean checkout gives the release.
     - Run r10.
   * - 27
     - The layout picture was 588 by 158 pixels and showed routing only.
     - minor
     - A picture of about 1,200 pixels with the macros outlined, and a placement picture by
       unit in each run record.
     - ``make picture unit-picture``, run r10.
   * - 28
     - The plan placed each lane's logic in a slice under its pins. The placer instead gathers the
       receive side of every lane in the west third and the transmit back end in the east, so the
       plan did not describe the layout.
     - minor
     - The specification describes the placement as built. The lane paths that cross the block
       keep more than 400 ps of their 450 ps budget.
     - ``make records`` (port setup per lane clock), run r10.

   * - 29
     - The walker's prefetch register held row A while the walk aimed at row B for a moment. The
       read of row B arrived in the cycle of a table write to row B, which cancels it, and the
       register kept row A's number and entry flags but took row B's VLs and weights. When the walk
       came back to row A it granted VL 2 of row B where the table names VL 1 (tables run on the
       1.0 RTL, core cycle 48408).
     - serious
     - Every field of the prefetch register loads on a read that no write cancelled. Made on the
       1.0 layout by an ECO in the metal layers (release 1.1).
     - Bench run tables, which fails when the change is taken out (the configuration's fault);
       probe run walker_prefetch (``make probes``); run r11. The change is part of the RTL since
       release 2.0.
   * - 30
     - The reference model applied a limit of high priority of 0 as a bar to every high-table
       grant while a low-table VL waited, where the specification lets one high-table packet
       through between low-table grants. No case used the setting.
     - moderate
     - The model applies the limit only to a nonzero count.
     - Model case high_limit_zero, whose grant order the config run checks grant by grant, and
       the model's self-test.
   * - 31
     - The specification and the model-checking page gave the flow-control path as 6 cycles with
       a realignment stage that the path does not have. It takes 5 cycles, and 6 for a packet
       decoded one cycle behind another. The specification also named only a flow-control frame at
       dword 0 as starting and ending in one stripe, where one at dword 1 does too, which is what
       makes two packets end in one stripe.
     - minor
     - Both documents give 5 and 6 cycles, and the framing section names both dwords. The
       pipeline model keeps 6 cycles for every packet, the worst case.
     - Probe of every flow-control packet in the grants run (``make probes``), which fails on a
       copy with one more stage (``make probes-bad``).
   * - 32
     - The grant checker did not judge grants in the 24 cycles after a table write, so a wrong
       grant there went unseen.
     - moderate
     - A grant in those cycles must name a VL that the tables named before the write or name
       after it.
     - Bench run tables.
   * - 33
     - Port delays count from the mean clock arrival, so the plan took the insertion delay to
       cancel out of port hold, and port hold cells to follow only the spread of the port
       registers' arrival about that mean. Measured on release 1.1, that spread is 1 to 5 ps,
       while the inputs' hold cells cover a gap of 38 to 48 ps at SS: the register's late clock
       against the reference pin's early one, with no common-path credit between them. The gap
       is about a sixth of the insertion delay at every corner.
     - moderate
     - The hold breakdown gives port hold cells by port group with the arrival spread and the
       gap, and the specification states what the gap follows. The shorter tree of release 2.0
       narrows it.
     - Port hold figures per group of runs r12 (release 1.1) and r20 (release 2.0).
   * - 34
     - The sign-off command's ``power_mw`` carries about 68 mW of macro charges and its
       ``cell_area_um2`` includes hold and spare cells, so neither can bound the recovery of
       standard-cell power and area.
     - moderate
     - Own scripts give standard-cell power on the workload's activity by group, leakage at TT
       and SS and area by class with the macros apart, and ``make signoff`` checks the targets
       with them.
     - ``make power-groups area-classes`` and their bad inputs; runs r12 and r20.
   * - 35
     - Spare flops would stand off the scan chains and break the scan check.
     - moderate
     - The spare set has no flop.
     - Scan trace at placement (CI) and on the final database (``make signoff``); run r20.
   * - 36
     - A patch that only buffers a net changes no register's function, so the ECO stage's
       difference is empty and the stage could pass having made nothing.
     - moderate
     - The stage stops with nothing to make on an empty difference, and ``make signoff`` does
       not run it while ``eco/`` holds no patch.
     - ``make eco-empty-bad``; the scratch functional patch of run r15, which needs a new gate
       and took a spare.
   * - 37
     - The lock now holds release 1.1's testbench, so a sign-off run at the commit of release 1.0
       or 1.1 beside it fails its lock item.
     - minor
     - The README's release table says that those releases are rebuilt at their own commits and
       judged by their own configurations, with the lock item failing for that reason.
     - Release table; ``signoff lock`` at 7f72353 in run r12 (three testbench files differ).
   * - 38
     - The kit's smallest cells in synthesis would move the floorplan's utilization off 54%
       under the kept outline.
     - minor
     - Synthesis keeps its dont-use list, and only the stages after the floorplan take the
       smallest cells.
     - Floorplan check (row 69).
   * - 39
     - The floorplan sized the outline from the synthesized netlist, so the fold-in of release
       1.1's change would have moved the outline and pins (294.84 x 73.71 um) and broken the
       abstract.
     - serious
     - The floorplan takes the die and core of release 1.1 as settings, and the sign-off
       configuration freezes ports, pins, pin order and outline against 1.1's DEF reduced to its
       abstract. The utilization item that then misses stands in the pending list with its cause.
     - The configuration's frozen check; floorplan check; run r20.
   * - 40
     - A fresh build of the 1.1 flow read 361.6 ps of insertion delay, not 348.8: the delay lines
       were sized without the mux's delay, and routing sped up the core tree more than the lane
       trees.
     - serious
     - The tree of row 41, with delay lines sized in shift mode itself.
     - Own clock report with a limit of 315 ps; runs r14 and r20.
   * - 41
     - The clock tree spent 348.8 ps: a BUFx2 on the test clock port, a root far from its mux, a
       trunk of two buffers, seven buffers down to most registers and the macros below a slow
       buffer on their leaf.
     - moderate
     - A BUFx12f on the port, roots beside their muxes, BUFx16f in the tree's list and the upper
       nets priced on M6 and M7, and macro buffers fed one level up where that keeps them no
       later than the registers' mean.
     - Run r14; own clock report on the final database.
   * - 42
     - The hold breakdown counted fan-in from ``scan_en`` and ``test_mode`` as a port cause,
       which gave 128 um2 of port hold cells in release 1.1 where 115 um2 stand on timed port
       paths.
     - minor
     - Neither input starts a timed path, so neither counts.
     - Hold breakdown of run r12.
   * - 43
     - Chains stitched before the tree existed joined flops on unrelated leaves (6,148 hops), and
       the scan hops carried 0.49 hold cells per flop.
     - serious
     - The chains are stitched again along the built trees before their timing repair.
     - Run r13; hold breakdown by scan hop of run r20.
   * - 44
     - A timing session that holds both modes gave hold slacks 20 to 40 ps away from the sessions
       of one mode, which could let the Vt swap keep a cell that breaks hold.
     - moderate
     - The swap and its check time one mode and corner a session.
     - ``make vt`` and ``make vt-bad``; run r20.
   * - 45
     - The testbench keeps ``test_clk`` toggling during the workload, so the shift-mode delay
       lines and the muxes' test inputs count toward the functional power.
     - minor
     - None: the testbench is locked. Both releases are measured the same way, so the recovery
       is compared on equal terms.
     - Power by group of runs r12 and r20.
   * - 46
     - The ECO stage's difference search by random simulation missed a change that only a rare
       condition reaches (a flow-control threshold write gated by the link-disable bit), and
       once chose a deeper net that matched on every pattern, which the equivalence proof could
       not decide.
     - moderate
     - Register outputs and ports are candidates, shallowest first. The equivalence proof after
       the ECO stays the only guarantee.
     - Run r15.
   * - 47
     - With the delay cells allowed after the floorplan, the repairs built part of the
       ``scan_en`` buffer tree from HB1xp67 cells, and the Vt swap made them RVT. The tree's nets
       carry a constant in both modes, so neither the repairs nor the swap's sessions timed
       their slew, and sign-off read up to 398 ps at SS against 320 ps on 18 pins (run r17).
     - serious
     - The repairs keep the HB cells out, and the Vt swap leaves the buffers of the ``scan_en``
       and ``test_mode`` trees at their threshold.
     - Sign-off electrical check of run r20.
   * - 48
     - The chains stitched along the trees put chain 6's lockup latch right after
       ``u_rx2_reset_sync.stage1``, so the synchronizer's first stage fed a latch besides its own
       second stage, and the sign-off crossings check failed (run r18). The restitch kept the
       rule only at a chain's end.
     - serious
     - No chain leaves its domain right after a synchronizer's first stage either: the nearest
       earlier flop of the same domain and edge moves behind it.
     - Sign-off crossings check of run r20; scan trace of the final chains.
   * - 49
     - At the fast grade the block draws more current, and the chip's share of the IR drop on the
       grid that the integration notes asked for grows from 1.5% to about 1.7%, so the two shares
       add to about 3.1% of the supply, over the 3% per rail.
     - serious
     - The split is derived again at the fast grade's current, and the integration notes state the
       closer bump pitch (at most 52 um per rail) that keeps the chip's share within 1.5%.
     - Sign-off IR drop at the fast grade's activity, run r27; integration notes, section Power.
   * - 50
     - The crossbar ports' internal budget at 800 ps is not 800 - 420 - 30 = 350 ps less setup,
       about 310 ps, but about 260 to 290 ps at SS, because the reference register's late clock
       and the capturing register's early clock differ by 40 to 55 ps without common-path
       credit.
     - serious
     - The specification derives the budget per corner from the measured gap, and the port
       stages are sized to it.
     - Crossbar port budgets and slack per corner from ``make slack-classes``, run r27.
   * - 51
     - The specification's ceiling of 35% SLVT cannot coexist with the leakage bar of 542.78 uW
       at SS, which binds at about 8% of the cells.
     - moderate
     - The SLVT budget is derived from the leakage bar and checked after the clock tree's repair,
       before routing, and the leakage stage checks the bar itself.
     - ``make slvt-budget`` and ``make slvt-budget-bad``; the leakage check of ``make vt`` and
       ``make vt-bad``; run r27.
   * - 52
     - A goal of 0.800 ns on the period in the shared configuration fails the base grade's run,
       because included files add up.
     - moderate
     - Each grade carries the goal on its own period from a file of its own.
     - Both grades' SIGNOFF PASS in run r27; the fast grade's goal failing on 941 ps (run r27's
       record).
   * - 53
     - Release 1.1's bars in place of release 2.0's would have relaxed release 2.0's targets of
       leakage and power, which must hold for the die of both grades.
     - moderate
     - ``make signoff`` keeps 2.0's bars of 542.78 uW at SS and 27.489 mW at TT at the base grade.
     - Own leakage and power checks with their bad inputs, run r27.
   * - 54
     - Release 2.0's bar on area without hold and spare cells (9,361.28 um2) belonged to its
       recovery and leaves 114 um2 for the speed.
     - minor
     - The bar for release 3.0 is the area in all that this outline has routed without overflow,
       release 1.1's 10,006.28 um2, and the growth over 2.0 is reported by class.
     - Own area check with its bad input, run r27.
   * - 55
     - The records at 941 ps expected the walker's row pick (+76 ps in r11) and the half cycle of
       the macro drivers (+124.9 ps in r10) to fail at 800 ps. Those netlists were synthesized at
       941 ps. Synthesized at 800 ps, the 2.0 RTL met 800 ps routed (+42.7 ps), and both paths
       kept about +74 ps.
     - minor
     - No change to the walker or the macro drivers. The changes follow the record of run r21.
     - Run r21.
   * - 56
     - With the 2.0 RTL at 800 ps, 141 endpoints ended under the 60 ps margin, 139 of them in the
       crossbar input buffer and output registers, and their drift stopped the Vt swap (4,901
       cells, 5.1% less leakage, 734.6 uW at SS against the bar of 542.78).
     - serious
     - The input port captures the word every cycle and registers the handshake apart, ahead of a
       three-entry buffer, and the output port chooses its next word and fields without
       ``xbar_rx_ready``.
     - Runs r22 and r23; the locked testbench at both grades; run r27.
   * - 57
     - The Vt swap took a round back whole when an endpoint near or under its margin lost 0.02 to
       1.2 ps with no swapped cell on its path or among its loads (11 of 15 rounds in r22).
     - serious
     - Such an endpoint may lose 1.5 ps below the margin or what it had.
     - ``make vt`` on run r23 and run r27.
   * - 58
     - The swap's own session kept the port budgets' reference register that it picked when it
       read the constraints, and a fresh session picked another: ``scan_out[3]`` read +54.3 ps
       against the margin of 60 after the swap (run r23).
     - serious
     - The swapped database is timed in a fresh session of every mode and corner, the functional
       one at SS included, before it is kept.
     - ``make vt`` on run r23 and run r27.
   * - 59
     - The test command, run as three groups side by side, let the stock flow run its floorplan
       goals side by side, and the floorplan's constraints were copied before they were written.
     - minor
     - The stock flow runs its goals one at a time.
     - CI on a clean clone.
   * - 60
     - At the fast grade the mutant runs miss a stuck bit of the transmit lane FIFO's read pointer
       (``u_lane_fifo1.read_gray[1]`` stuck at 1), which the same testbench catches at the base
       grade.
     - minor
     - The lane FIFO's own testbench checks its flags and data at both grades' clocks and fails
       on this mutant at both. The cause of the miss at chip level is given on the verification
       page.
     - ``make lane-fifo`` and ``make lane-fifo-bad`` in ``make test``; mutant runs of both grades
       in run r27.
   * - 61
     - A second draw of mutants (seed 2) left six survivors of the locked testbench: a cleared bit
       of the destriper's count, the lane FIFO's read pointer synchronizer stuck, a bad-entry
       update of the configuration decoder's low table, the lane aligner's count restarted in a
       cycle without a word, the framer's flow-control load without its flush term and the
       transmit CRC's ``word_valid`` without reset.
     - minor
     - Two are equivalent, with the argument on the verification page. The other four have own
       testbenches of their modules that fail on them. The destriper's mutant showed that the
       locked testbench sends no frame longer than 161 dwords, which the verification page lists
       as a weakness.
     - ``make destriper-bad``, ``make lane-fifo-sync-bad``, ``make config-decoder-bad`` and
       ``make lane-aligner-bad`` in ``make test``; run r29.
   * - 62
     - A data frame whose LRH PktLen understates its length is refused at its start for lack of
       credits, since admission takes the frame's own length, and counted in ``OVERFLOW_DROPS``
       as well as in ``VCRC_ERRORS`` at its end, so one frame moves two counters. The
       specification took B from the LRH and did not say how such a frame is counted.
     - minor
     - Release 3.1 counts a refusal only when the packet's LRH length check passes (d309a71).
       It was first made as a functional ECO on release 3.0's layout (one spare gate, run r31),
       and is now in the sources of release 3.1's own layout. The specification takes B from the
       frame start and counts such a frame once, in ``VCRC_ERRORS``.
     - crc_errors run, the frame of 1,056 dwords whose LRH gives 32 (fails on release 3.0, run
       r30, passes on release 3.1 at both grades on the RTL and both netlists, run r36); the
       configured fault ``length_drop_undone``.
   * - 63
     - A VL freed by a flow-control packet while it asks alone is granted through the table walk
       about 2.3 core cycles later than the flow-control bound with one row read allows, with the
       high-priority table valid and the walk's current entry on another VL.
     - moderate
     - The walk chooses its row in the cycle the eligibility changes (90eab23). The arbiter hands
       the walkers its candidate VLs ahead of their register, and the useful rows and the target
       row are combinational, which removes three register stages. On release 3.0's layout the
       joined logic was a 1,688 ps path (run r32), so no ECO could carry it, and release 3.1 is a
       new layout. Its walk's worst endpoint had +69.2 ps at SS before the Vt stage (run r35). The
       specification gives the grant through a walk cycle by cycle (section Table walk).
     - config run, case mtu1024 (fails on release 3.0, runs r30 and r33, passes on release 3.1
       at both grades on the RTL and both netlists, run r36); the configured fault
       ``walk_row_choice_undone``.
   * - 64
     - Three pins of the ``scan_en`` tree broke the slew limit at SS (0.394 ns against 0.32 ns) in
       the trial layout of release 3.1. The tree carries a constant in both modes, so no mode
       computed its slew, and the flow's repairs never saw the INVxp33 that the repair after the
       tree had left on 48 um of wire.
     - minor
     - A hook after global routing lifts the case analysis on ``scan_en`` and ``test_mode``,
       repairs slew and capacitance once more, and sets the cases again (run r35).
     - sign-off's electrical check at SS in both modes (runs r35 and r36).
   * - 65
     - With the repairs aimed at 0 ps of setup, hold repair put four buffers on the crossbar
       receive trunk from ``xbar_rx_ready`` (about 100 ps), and 84 endpoints of release 3.1's
       first layout ended under the 60 ps that the specification keeps for a later ECO, 77 of
       them on the crossbar receive outputs (worst +22.3 ps after the Vt stage).
     - minor
     - The repairs aim for 60 ps of setup slack, so hold repair keeps its buffers off paths inside
       the margin: worst +60.6 ps after the Vt stage, none under +60 ps before it (run r35).
     - the flow's timing after routing and after the Vt stage, and sign-off's slack check (runs
       r35 and r36).
   * - 66
     - A request seen while ``xbar_tx_abort`` is high was granted: the request register took
       ``xbar_tx_req`` in every cycle, and the arbiter blocked a pick only while abort or its next
       value was high, so a request of the last two abort-high cycles reached the pick through the
       request register and the pending and eligibility registers behind it. A configuration
       request in the last abort-high cycle was granted in the second cycle after abort fell, for
       a packet that the crossbar never had; the next packet it sent was then taken for that grant.
     - serious
     - The request is masked with ``xbar_tx_abort`` where it is registered, ahead of every register
       that holds it (d17913e). A request of the first cycle after abort falls is granted three
       cycles later, as the interface gives (section Requests and grants).
     - abort run, its directed check of requests in all, the last and the second-last abort-high
       cycles after a core reset, and of the first request after abort falls; the configured fault
       ``xbar_abort_request_undone``.
   * - 67
     - A word of no grant accepted in the grant cycle or the cycle before joined the granted
       packet. The route of a word was decided at the head of the input buffer, two cycles after
       the word was accepted, from the grant queue as it stood then; with its eop the stray word
       ended the grant, the granted packet was discarded as words of no grant, and a frame was
       built from the stray word, with a frame start length of up to 2,047 dwords.
     - serious
     - Each word is marked at the port stage from the grants given before its acceptance cycle and
       carries the mark through the buffer; the head's route and the grant queue's pop take the
       mark (be7c77b). The testbench's grant checker had the same rule for a word of the grant
       cycle and now follows the interface too.
     - xbar_gap run, its directed check of a stray word with eop in cycle g-1 and in cycle g
       before a 34-dword VL0 packet; the configured fault ``xbar_stray_word_undone``.
   * - 68
     - ABR counted an admitted frame whose length differs from its LRH, which the specification
       excepts (section Flow control, Receive side): ``abr_valid`` was set at every admitted
       frame's last word. The LRH length check is reloaded at each packet's first word, so at the
       last word it may belong to the next packet. The block then advertised credits that the far
       end never used until its next flow-control packet resynchronized ABR.
     - moderate
     - The length check is kept with the open write at admission and gates the ABR update at the
       frame's end (1549c73). A frame with a bad VCRC and a good length is still counted.
     - crc_errors run, its directed check of a VL0 frame three dwords longer than its LRH after a
       flow-control packet sets ABR, against the FCCL of the block's next flow-control packet for
       VL0; the configured fault ``abr_length_mismatch_undone``.
   * - 69
     - Synthesis at the speed goal freed the period and built for 737 ps under the clock of
       800 ps, with 1.7% more cell area than at the clock. With release 3.2's corrections this
       put the floorplan at 55.46% under the kept outline, beyond the check's window of 54% within
       one point.
     - minor
     - Synthesis builds at the default goal, which stops at the clock (d51b4d6). The layout's
       repairs aim at the 60 ps setup margin as before.
     - Floorplan check and setup at SS by clock (README, Targets and results).

Rows 10 and 11 were measured on the first routed layout (run r05). Rows 13 and 15 to 17 are also
covered by directed checks inside the named runs: a payload of marker values and frame start
dwords in lane_errors, a partition write granted behind a link-disable write and a partition
write refused while packets are held in config.
