=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show with a
failing case. Rows 1 to 12 are the findings of that review. Rows 13 to 17 come from a second
review of the revised plan. Every fix is part of the specification.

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

Rows 10 and 11 were measured on the first routed layout (run r05). Rows 13 and 15 to 17 are also
covered by directed checks inside the named runs: a payload of marker values and frame start
dwords in lane_errors, a partition write granted behind a link-disable write and a partition
write refused while packets are held in config.
