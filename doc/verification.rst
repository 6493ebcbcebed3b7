============
Verification
============

The block is verified by a self-checking top-level testbench (``tb/wezen_ll_tb.sv``) written from
the specification, by a reference model (``model/wezen_ll_model.py``) whose expected streams the
testbench reads for nineteen cases, by two Murphi models of the credit protocol, and by the sign-off
command's checks of coverage, mutants, gate-level simulation and equivalence. Own checks cover
what the command does not: the four-state run after reset, the scan shift through every chain and
the probe runs, which bind probes into the design.

This page describes the testbench and model of release 1.1, which releases 2.0 and 3.0 keep, and
the cases at the full MTU that release 3.1 adds (section Cases at the full MTU). The lock of the
specification held the testbench up to release 3.0 and now holds the limits alone. Every case,
check and bound of release 3.0's testbench stays. The testbench holds ``test_clk`` low in every
run, as the chip holds it in the functional mode. It takes the core clock's period from the
sign-off command (``+period_ns``), so the fast grade's configuration runs it at 0.8 ns and the base
grade's at 0.941 ns, and every run, the two fixed latencies in core cycles and ``bench_gbps`` are
judged at both. The committed ``rtl``, ``tb``, ``model`` and
``tests/cases`` hold release 1.1's change, which was first made as an ECO (Functional ECO page),
and both corrections of release 3.1. The fast grade's sign-off configuration plants a fault that
takes each of them back out of the RTL, and the bench must then fail (section Planted faults).

Testbench runs
==============

A crossbar model follows the interface's request, grant and refresh rules. The receive lanes are
driven either by a loopback of the block's own transmit lanes or by a far-end link partner
(``tb/wl_link_partner.sv``). The loopback passes every stripe through a lane model with per-lane
delay, clock phase and an elastic buffer for ppm offsets. The partner is a second link layer
written from the specification, independent of the block's transmit side. A grant checker
(``tb/wl_grant_checker.sv``) watches the crossbar transmit stream in every run.

Every run checks each delivered packet against what was sent, in order per VL, every FCTBS carried
on the lanes against the credits actually framed, at most two outstanding grants and the hold-off
after a grant, every grant against the arbitration rules and the flow-control packets on the
receive pins, and the order in which the receive buffer is read.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - run
     - far end
     - what it adds
   * - workload
     - loopback
     - VL0 alone on 122 credits, then eight VLs of 15 credits, payloads of 256 bytes to the MTU,
       sparse VL15; prints ``FIGURE gbps``
   * - resets
     - loopback
     - each of the six resets alone in mid-traffic, and an access in the first cycle after each
   * - lane_errors
     - partner
     - payload of marker values, frame starts and idles in both directions, lane loss, a missing
       marker, every kind of bad frame start, training stripes while the link is up, bad
       training words
   * - crc_errors
     - loopback, then partner
     - a model case with a bad VCRC, the error threshold, VCRC and LPCRC errors, length
       mismatches, flow-control packets that must be ignored, packets past the limit, the limits
       once every packet is delivered, then a frame three dwords longer than its LRH after a
       flow-control packet sets ABR, and the FCCL of the block's next flow-control packet for VL0
   * - skew
     - loopback
     - skew inside the tolerance of the chosen depth of 32, then beyond it
   * - ppm
     - loopback
     - lanes 0 and 1 at +100 ppm and lanes 2 and 3 at -100 ppm against ``tx_clk`` for 30 us
   * - config
     - loopback
     - every register, 13 kinds of refused write, partitions through the link-disable bit, a
       partition write behind a link-disable write, a write refused while packets are held, then
       the model cases multi_vl and high_limit_zero, the second with its order of grants
   * - vl15
     - loopback
     - VL15 back to back at a full partition
   * - xbar_gap
     - loopback
     - crossbar valid gaps inside granted packets, then a word of no grant with eop accepted in the
       cycle before a grant and in the grant cycle, each ahead of a 34-dword VL0 packet (port
       driven directly)
   * - grants
     - loopback, then partner
     - single-packet queues, held data while flow-control packets fall due, credit-blocked VLs,
       then flow-control packets back to back while all eight data VLs ask
   * - tables
     - loopback, then partner
     - traffic before and after the tables, weights, one VL in a 32-row table at line rate,
       entries with bad parity in both tables in mid-traffic, a VL named only in row 27 of the
       low-priority table beside the high-priority table at a limit of 0, a core reset and the
       sequence of walker_prefetch, then both tables with VLs in each and the limit of high
       priority at 1 and 0, with credit always open
   * - abort
     - loopback
     - core resets with grants outstanding, then configuration requests in every, the last and the
       second-last cycle with ``xbar_tx_abort`` high after a core reset, which must not be
       granted, and one from the first cycle after it falls, which must be granted three cycles
       later (port driven directly)
   * - walker_prefetch
     - loopback
     - the walker prefetch sequence of tables alone, from power-up: a rewrite of a table row
       swept across the walk's read of that row while another row is prefetched (section Probe
       runs)

In the directed checks of the abort and xbar_gap runs the crossbar model leaves the transmit port,
and the check drives requests and words cycle by cycle from 0.2 ns after each falling edge of
``core_clk``. It judges each grant itself and hands the packet it sent to the scoreboard, which
checks its frame on the lanes and its delivery through the loopback.

A change from the loopback to the partner is seen by the block as a lane or frame error, so the
counters are checked from the value they have after it. The first twelve runs are the bench of
the sign-off command, which allows no more, and take about 27.5 s together in Verilator. The
tables run plays the walker prefetch sequence on the loopback before it changes to the far end,
because the loopback cannot come back after that. It resets the core first, since only a core
reset clears the high-priority table's valid flag, and the sequence needs that table out of the
walk. The walker_prefetch run plays the same sequence alone and is made only by the probe runs.
Coverage over the twelve runs of release 1.1 is 98.7% of lines and 98.8% of branches, and the
bench catches 27 of 30 mutants and 19 of 20 in control logic (sign-off run r11, the same four
survivors as in r10).

.. list-table:: Results of the checkers over the twelve runs of release 1.0 (run r10)
   :header-rows: 1
   :widths: 70 30

   * - item
     - count
   * - data grants judged
     - 6,623
   * - of them from the tables
     - 1,407
   * - of them from a walk position known before the grant
     - 1,178
   * - of them decided while the limit of high priority was reached
     - 292
   * - packet starts on the receive stream checked for read order
     - 5,204
   * - slips of the elastic buffers in the ppm run, gaps added and gaps taken out
     - 6 and 6

Cases at the full MTU
---------------------

Release 3.0's bench sent no frame longer than 161 dwords. Release 3.1's bench adds cases at MTUs of
1024, 2048 and 4096 bytes to ten of the twelve runs, each after the run's own sequence, so that
every case, check and bound of release 3.0 stays as it was. The cases were written from the
specification and the interface document, without the RTL. The MTU cases are model cases played
against the far-end partner, which also sends every packet of the case to the block, so the
model's receive file is checked at the partner and on the crossbar receive stream at once. In
each of them the crossbar and the partner stop reading until every listed partition is full, and
the block must then have granted exactly the partition, and the partner must have sent exactly
the partition, while the next packet of each VL waits for credit on both sides. At an MTU of 4096
only one data partition of 66 credits fits beside VL15, so those cases take one data VL at a time.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - cases added
   * - config
     - mtu1024: MTU 1024 (code 3), VLs 0 to 5 at 18 credits with a partition end in every bank,
       ``FC_THRESHOLD`` 1, packets of 6 to 288 dwords with and without a GRH, two VL15 packets
       that fill its 6 credits
   * - vl15
     - mtu2048: MTU 2048 (code 4), VL6 at 34 and VL7 at 68 credits, VL15 moved to credit 0,
       packets of 6 to 544 dwords that wrap at partition ends in banks 1 and 3, a 96-dword VL15
       packet that takes all 6 credits
   * - grants
     - mtu4096_vl0 to mtu4096_vl7: MTU 4096 (code 5), one data VL at a time (66 credits, 122 for
       VL7) at bases that put the partition ends in every bank, a packet of 1,056 dwords that
       fills the partition, a 1-credit packet and a second packet of 1,056 dwords that wraps, 4 KB
       payloads with and without a GRH, a VL15 packet with a GRH. Then the partner sends a
       66-credit packet into the 56 free credits of VL7 and a packet for VL3, which has no
       partition. Both must be dropped and counted in ``OVERFLOW_DROPS``, and a further 66-credit
       packet must follow once the partner's FCTBS has returned the credits.
   * - tables
     - high_limit_one and high_limit_two: ``HIGH_LIMIT`` 1 and 2 with packets of 33 to 66
       credits, two VLs of weight 1 in each table, the partner's credit open, every grant against
       the model's order
   * - xbar_gap
     - the MTU 4096 workload: MTU 4096 written with the link up, VL0 alone on 122 credits, packets
       of 518 to 1,056 dwords from the crossbar and the partner at once, sparse VL15. It prints
       ``FIGURE gbps_mtu4096``, the lower of the lane and crossbar rates, which has no bar
       (specification, section Throughput at MTU 4096). The sign-off command reports it as
       ``bench_gbps_mtu4096``.
   * - lane_errors
     - VL0 at 122 credits and MTU 4096, blocked for credit three times and freed by a
       flow-control frame that the partner sends right behind a 4 KB frame, each grant within the
       flow-control bound. A lane of the partner then stops inside a 4 KB frame, the link trains
       again without a frame error, VL0 is granted within 400 ns of the link-up, and a 4 KB packet
       that the partner sends as it comes up is delivered. Last, the block sends 4 KB frames back
       to back to a partner with open credit while it reads packets of 17 credits, and a
       flow-control frame of VL0 that falls due inside a data frame must follow right behind it,
       at least four times in 2.5 us.
   * - crc_errors
     - three 4 KB frames from the partner with one bit flipped in dword 0, 528 and 1,055, and a
       fourth with a bad VCRC, dropped and counted while the link stays up. A frame of 1,056
       dwords with a good VCRC whose LRH gives 32 dwords, behind a held 4 KB packet, must be
       counted once in ``VCRC_ERRORS`` and not in ``OVERFLOW_DROPS``. Three flow-control packets
       with a bad LPCRC right behind a 4 KB frame, each offering VL0 600 credits, free nothing, and
       the block's next flow-control packet offers exactly the partition.
   * - resets
     - the transmit reset and each lane reset in the middle of a 4 KB frame, with a packet of 200
       dwords held by a stalled crossbar and the next 4 KB packet waiting. The crossbar reads again
       from the first cycle after the reset, the held packet must arrive within 600 ns, the rest
       of the cut packet must be taken within its words plus 20 cycles of the link-down, VL0 must
       be granted within 400 ns of the link-up, and no counter but ``LINK_DOWNS`` may move.
   * - abort
     - a core reset inside a 4 KB frame, with the configuration packets that write ``MTU`` again
       requested in the first cycle after ``xbar_tx_abort`` falls, the first granted within 8
       cycles, and ``LINK_DOWNS`` still 0
   * - skew
     - the model case mtu_4096 (packets of 64 to 66 credits, one corrupted on the lanes) with lane
       3 put back 33.2 ns behind lane 0, the largest skew that the deskew depth takes, compared
       frame by frame, with at least one marker stripe inside a 4 KB frame

The bench's shared parts changed as follows. ``do_case`` can play a case against the partner in
both directions (``case_mirror``, ``case_far``), skips the retraining when a case changes no
partition, and names the classes never granted when a case fails. The model accepts ``grh=1``
(LNH 3, and 10 more dwords for a payload length) and ``far_end open``, which drops the partition
checks for a far end whose credit is always open, and writes settings that change no partition
with the link up. The hex files of the six earlier cases are unchanged. The run ppm has no case
at the full MTU.

Besides these cases, one change reaches every run. ``test_clk`` is held low, where release 3.0's
testbench ran it at 5 ns, because the chip holds it low in the functional mode (power and area
page, section Release 3.1). Release 3.1's two corrections of the RTL left the testbench as it was.
The bound that section Flow-control bound derives for a grant through a row read equals the one
that the testbench already used, and the crc_errors check of the refused frame is the one that
release 3.0 fails.

.. list-table:: The testbench on the sources of release 3.1
   :header-rows: 1

   * - figure
     - fast grade, 0.8 ns
     - base grade, 0.941 ns
   * - runs of the sign-off bench
     - all twelve pass, config and crc_errors included
     - all twelve pass, config and crc_errors included
   * - ``bench_gbps``
     - 95.1
     - 95.2
   * - ``bench_gbps_mtu4096``
     - 65.4
     - 59.1

The new checks were seen to fail on bad inputs of the bench's own, in scratch copies that were not
committed: a partition one credit short, a dword changed in a receive file, two grants swapped in a
grants file, a missing reference file, and thirteen faults in a copy of the bench, of which twelve
failed as intended. The ``VCRC_ERRORS`` check of the LRH step and the preconditions of the cases
(a VL not blocked, the partner not inside its frame, the partner still up, the receive buffer not
idle) were not made to fail.

Release 3.0's RTL fails two of the new cases, at both grades (run r30):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - failing line at 0.8 ns
   * - crc_errors
     - ``31327.341 ns BENCH ERROR: frame longer than its LRH packet length, which gives 2 credits,
       moved OVERFLOW_DROPS from 1 to 2``, and the run's counter check at 34290.541 ns for the same
       frame
   * - config
     - ``22745.741 ns BENCH ERROR: VL 5 freed by an FC packet at 22731.615 ns and not granted
       within 13.903 ns`` (case mtu1024)

The first is a fault of the design. The second is an existing check of release 3.0's bench that no
earlier run had armed in this state of the table walk (section Flow-control bound). Its cause, the
walk's row choice three register stages after the eligibility, is also a fault of the design, and
no ECO on release 3.0's layout could fix it (run r32). Release 3.1's sources correct both
(specification, sections Receive buffer and Table walk), and on them the crc_errors and config
runs pass at both grades. The faults ``length_drop_undone`` and ``walk_row_choice_undone`` take
the corrections back out (section Planted faults).

Planted faults
--------------

The fast grade's configuration (``signoff/wezen_ll.toml``) plants each fault below in a copy of the
project, and the named run of the bench must then fail. The first six take a release's change
back out of the RTL. The others reach only frames, credits and counts of the full MTU, and release
3.0's bench passed all twelve runs with each of them applied (run r30). The times and lines are
those of the sign-off command's fault check on release 3.2's sources at 0.8 ns (run r40).

.. list-table::
   :header-rows: 1
   :widths: 26 11 10 53

   * - fault
     - run
     - time (ns)
     - first failing line
   * - ``walker_prefetch_undone``: the prefetched row loads again on every fetch, as in release 1.0
     - tables
     - 44434.541
     - ``grant checker, cycle 55543: grant of VL 2 (1 credits) fits no walk of the tables, which
       allow VL 0 1 here``, followed by the walks that were tried
   * - ``length_drop_undone``: the refusal counted again
     - crc_errors
     - 33948.141
     - ``frame longer than its LRH packet length, which gives 2 credits, moved OVERFLOW_DROPS from
       1 to 2``
   * - ``walk_row_choice_undone``: the walk chooses its row three register stages after the
       eligibility, as in release 3.0
     - config
     - 22745.741
     - ``VL 5 freed by an FC packet at 22731.615 ns and not granted within 13.903 ns`` (case
       mtu1024)
   * - ``xbar_abort_request_undone``: a request seen while ``xbar_tx_abort`` is high is
       registered, as in release 3.1
     - abort
     - 12945.141
     - ``grant of class 9 in cycle 1 after abort fell, for a request seen while abort was high
       (cycles 1 to 99 of 3)``
   * - ``xbar_stray_word_undone``: a word's route is decided at the head of the input buffer from
       the grant queue, as in release 3.1
     - xbar_gap
     - 13696.917
     - ``data frame length 1``, then a frame start of 1,749 dwords on the lanes
   * - ``abr_length_mismatch_undone``: ABR counts every admitted frame, as in release 3.1
     - crc_errors
     - 28338.541
     - ``FC packet for VL0 after a frame longer than its LRH carries FCCL 874, expected ABR 854
       plus 15 credits``
   * - ``mtu_4096_floor_68``: MTU 4096 partitions need 68 credits
     - grants
     - 49772.141
     - ``partitions not filled within 8000 ns with the receive stream stalled``
   * - ``mtu_largest_frame_refused``: a frame of 1,057 dwords taken as a frame error
     - crc_errors
     - 30312.941
     - ``link went down unexpectedly``
   * - ``mtu_tx_last_word_low_bits``: the transmit input finds the last word from 8 bits
     - vl15
     - 12298.310
     - ``VL 6 frame of case packet 0: dword 32 is 4b8d0000 on the lanes, 2022e5a1 in the reference
       case``
   * - ``mtu_admission_credits_6bit``: admission compares 6 bits of B
     - grants
     - 63441.741
     - ``packet 1850 was corrupted on the lanes and still delivered``
   * - ``mtu_high_limit_count_6bit``: the limit of high priority counts 6 bits a grant
     - tables
     - 53834.541
     - ``grant checker, cycle 67293: grant 3 of the reference case is VL 0 (64 credits), the model
       gives VL 2 (64 credits)``
   * - ``mtu_walker_weight_6bit``: the walk charges 6 bits of a grant's credits
     - tables
     - 54163.341
     - ``grant checker, cycle 67704: grant 4 of the reference case is VL 1 (63 credits), the model
       gives VL 0 (64 credits)``
   * - ``mtu_release_credits_bit10``: a read releases credits without PktLen bit 10
     - xbar_gap
     - 29259.341
     - ``1 items still queued at the far end (MTU 4096 workload)``
   * - ``mtu_fctbs_pktlen_bit10``: FCTBS adds B without PktLen bit 10
     - abort
     - 15948.091
     - ``FC frame VL 0 carries FCTBS 2, the lanes carried 66 credits``
   * - ``mtu_eligible_request_6bit``: eligibility uses 6 bits of the request
     - lane_errors
     - 31507.341
     - ``grant checker, cycle 39384: VL 0 granted 65 credits that no flow-control packet on the
       pins allows (granted 66)``
   * - ``mtu_frame_count_bit8``: bit 8 of the receive frame count stuck at 0
     - crc_errors
     - 30486.541
     - ``link went down unexpectedly``
   * - ``mtu_rewind_credits_6bit``: a rewind returns 6 bits of the reservation
     - resets
     - 22468.941
     - ``no VL0 grant within 400 ns of the link coming back after the transmit reset``
   * - ``mtu_read_capture_index_8bit``: the read's word index one bit short
     - skew
     - 20010.541
     - ``start of packet inside a packet on the receive stream``

Most of these faults fail other runs as well. Two of them also fail case mtu1024 of config before
the grant that ``walk_row_choice_undone`` delays: ``mtu_frame_count_bit8`` at 21518.541 ns and
``mtu_tx_last_word_low_bits`` at 21595.882 ns.

Link partner
------------

The partner trains the link as the specification describes (TS1 until its receiver is aligned,
then TS2, up after 8 TS2 stripes in a row and 16 sent), sends an alignment marker in every 1024th
stripe slot and leaves one lane cycle in 33 without a valid word. It frames and stripes data and
flow-control packets itself, computes their VCRC and LPCRC, and packs frames with at most one frame
start per stripe. Its four lane clocks share one period and differ in phase. Its transmit side
keeps per-VL FCTBS and the limits from the block's flow-control packets, and sends a data packet
only within them. Its receive side models a buffer with one partition per data VL and a read-out
delay, and its flow-control generator sends initialization packets at link-up, a packet when the
freed credits reach its threshold, and one per VL every 2048 core cycles. It can also advertise a
limit 2048 credits ahead, so that credit never blocks the block's grants, or leave every
flow-control packet to the testbench.

On the block's transmit lanes the partner locks each lane by the lane number in the training
words, checks the marker spacing, deskews the lanes on the markers and delineates frames by the
same rules as the block's receiver. It checks each frame start, the VCRC and the LPCRC, the PktLen
of each data frame against its length, the FCTBS of every flow-control packet against the credits
it received on that VL, and the block's data packets against the limits it offered. The block's
FCCL never lies more than the partition ahead of the partner's FCTBS, and once every packet is
delivered the next flow-control packet of each VL offers exactly the partition. Packets that reach
the partner are compared with what the crossbar sent.

The partner sends the faults below, and the testbench checks the block's response.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - fault
     - run
     - expected response
   * - training words of lanes 0 and 1 swapped, after a lane loss
     - lane_errors
     - lanes 0 and 1 stay unlocked, ``STATUS`` shows the receiver not aligned, only TS1 stripes
       are sent, the link stays down
   * - a TS1 stripe after every seventh TS2 stripe
     - lane_errors
     - the receiver is aligned and sends TS2, the link stays down
   * - TS2 stripes between frames while the link is up
     - lane_errors
     - skipped, no error
   * - a TS1 stripe, or a TS2 stripe with two lanes swapped, while the link is up
     - lane_errors
     - counted in ``FRAME_ERRORS``, and the link goes down and trains again
   * - a first byte other than ``FB``, a bad check byte, frame type 3, data lengths 6 and 1058,
       flow-control length 3, a second frame start in one stripe, a dword after a frame that
       ended in the stripe it started in
     - lane_errors
     - each counted once in ``FRAME_ERRORS``, and the link goes down and trains again
   * - lane 2 without valid words for 120 cycles, a missing marker on lane 1
     - lane_errors
     - the link goes down and trains again, no frame error
   * - bad VCRC, an LRH packet length one above the frame, one dword beyond the LRH packet length
     - crc_errors
     - dropped and counted in ``VCRC_ERRORS``, the link stays up, and the credits of the dropped
       frames come back with the partner's next FCTBS
   * - bad LPCRC
     - crc_errors
     - discarded and counted in ``LPCRC_ERRORS``, no limit changes
   * - flow-control packets for VL 8 to 15, and with op 2 to 15, each with an FCTBS 300 credits
       ahead and a limit 600 credits ahead
     - crc_errors
     - ignored on both sides: a VL blocked for credit stays blocked, and the block's next limits
       offer exactly its partitions
   * - data packets past the block's limit
     - crc_errors
     - the packet that finds no room is dropped and counted in ``OVERFLOW_DROPS``
   * - three bad VCRCs with ``ERR_THRESHOLD`` at 3, then three spread over a leak period
     - crc_errors
     - the link goes down once, and not for the spread errors
   * - flow-control packets back to back, opening and closing the eight data VLs
     - grants
     - every change reaches the arbiter within the bound (section Flow-control bound)

Grant checker
-------------

The checker decodes the configuration commands on the transmit stream (table rows with their
parity test bits, ``HIGH_LIMIT``) and keeps its own copy of both tables and of the limit. It keeps
every flow-control packet that reaches the receive pins, from the partner or from the loopback,
with the time by which the arbiter must use it. From these it knows for each VL in each cycle
whether the head packet surely has credit, may have credit, or has none.

Every grant is judged against the class priority, the credit of the granted packet and the order
that the arbitration gives. A word on the transmit stream belongs to a grant given before the cycle
in which it was accepted, and a word accepted in a grant's own cycle belongs to no grant, as the
interface has it (section Packets).

* Before the low-priority table is valid, no VL between the last round-robin grant and the granted
  VL may have been available.
* With a valid table the checker follows the walk of each table (entry, remaining weight, end
  flag, entries of weight 0, of a VL above 7 or with bad parity skipped) and the count of the limit
  of high priority. Where the ports leave a choice open, it keeps every walk state that the grants
  so far allow, and a grant that fits none of them fails.

A VL counts as available when its request was high in each of the last 6 cycles, it was not granted
in them, and its credit is sure. The walk may pass an entry only if the entry's VL had no request,
or no sure credit, at some cycle since that table's last grant less 10 cycles. For 24 cycles after
a table row or ``HIGH_LIMIT`` write the walk position is unknown, and the checker finds it again
from the grants that follow. A grant in those cycles must name a VL that a table named before the
write or names after it. The checker also starts again when more than 64 walk states remain. A
grant that fits no walk state is reported with the VLs that would have fitted one.

For a model case with a grants file the testbench waits until every VL of the case has credit,
queues all its data packets at once, and the checker compares each data grant, VL and credits, with
the model's order.

Flow-control bound
------------------

A received flow-control packet must change the arbiter's view within 8 core cycles after the stripe
holding its LPCRC dword is popped from the deskew FIFOs, the pop being cycle 1. The testbench
measures this at the ports, from the falling edge of the lane clock at which the last of the four
lane words of that stripe is driven on ``rx_dataN``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - time
   * - input register, deskew write and write pointer
     - 2.5 lane cycles
   * - write pointer into the synchronizer
     - the first rising ``core_clk`` edge after that, an edge within 3 ps counting as missed
   * - pop into the deskew read register (cycle 1)
     - 2 core cycles later
   * - eligibility register (cycle 8)
     - 7 core cycles later
   * - grant register, and the testbench's sampling edge
     - 1.5 core cycles later

The worst case is 2.5 x 1.241 + 11.5 x 0.941 = 13.9 ns, which the testbench uses where one VL asks
alone and no table is in use.

With a valid table the grant can come through a walk that must first read the VL's row, 5 cycles
after the eligibility register instead of 1 (specification, section Table walk). Added to the
specification's limit of 8 cycles, those 4 cycles would give 15.5 core cycles (15.503 ns at 0.8 ns
and 17.688 ns at 0.941 ns). The testbench uses a tighter bound, because the design's own path
reaches the eligibility register in at most 6 cycles (specification, section Flow-control latency),
and the 2 cycles that it leaves of the 8 cover half of the walk.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step, through a walk
     - core cycles
   * - write pointer to the pop into the deskew read register
     - 3
   * - pop to the eligibility register, packet decoded a cycle late
     - 5
   * - eligibility register to the grant register, with the row read
     - 5
   * - the testbench's sampling edge
     - 0.5

With the 2.5 lane cycles this gives 2.5 x 1.241 + 13.5 x 0.8 = 13.903 ns and 2.5 x 1.241 + 13.5 x
0.941 = 15.806 ns, the 11.5 core cycles above and the 2 of ``FC_BOUND_TABLE_CYCLES``, which is
the bound that the testbench uses. Case mtu1024 of the config run meets it with no cycle to
spare. VL5's flow-control packet ends in the stripe that also ends VL4's, so it is decoded a cycle
late, and its row is not yet read. Only the synchronizer's phase is left, 0.49 ns at 0.8 ns and
0.07 ns at 0.941 ns.

.. list-table:: Case mtu1024, first grant of VL5 after its flow-control packet
   :header-rows: 1

   * - core clock (ns)
     - bound (ns)
     - grant seen after (ns)
     - with the row choice of release 3.0
   * - 0.8
     - 13.903
     - 13.41
     - ``22745.741 ns BENCH ERROR: VL 5 freed by an FC packet at 22731.615 ns and not granted
       within 13.903 ns``
   * - 0.941
     - 15.806
     - 15.74
     - ``22795.725 ns BENCH ERROR: VL 5 freed by an FC packet at 22779.045 ns and not granted
       within 15.806 ns``

The last column is the config run with ``tests/cases/walk_row_choice_undone.patch`` applied to a
copy of ``rtl``, which puts the three register stages back into the row choice.

The grant checker uses the exact time for each packet. After it, a grant beyond the packet's
limit fails, and so does a grant that passes over a VL that the packet gave credit while the VL
asked. In the grants run all eight data VLs ask with packets of one credit while the partner sends
flow-control packets back to back, one per stripe, some with leading idles so that two of them end
in one stripe. A packet opens or closes its VL only when the VL's last change is past its bound, so
that no later packet hides a late arbiter, and the other packets repeat the VL's limit. In 4 us the
partner sends about 3,000 packets, 1,200 of which open or close a VL, and about 190 of the 1,100
grants fall within 3 cycles after the bound of a packet that changed a VL they passed over or
took.

The flow-control path of the design takes 5 cycles from the pop, and 6 for a packet decoded a
cycle behind another (specification, section Flow-control latency). A copy of the RTL with four
more register stages in that path fails the grants run under load. A single extra stage passes
it, and only the probe runs catch that.

Probe runs
----------

``tools/probe_runs.sh`` builds the testbench with ``tb/wl_probes.sv``, which binds probes into the
design, and runs walker_prefetch, grants and tables (``make probes``), each at both grades' core
clock (0.8 and 0.941 ns). Its first argument is a
source root holding ``rtl`` and ``tb``, by default the repository itself, and it runs from the
repository root because the testbench opens its case files by a relative path. The sign-off command
accepts no
bench that reaches inside the design, because its gate-level and mutant runs use netlists, so these
runs stand outside its bench. A run fails on a ``BENCH FAIL`` line from the testbench or from the
probes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - probe
   * - walker_prefetch
     - Each walker's probe records a prefetch of row A that stays valid while a fetch of another
       row is cancelled by a write to that row, and a later step of the walk that takes row A from
       the prefetch. The run fails if this never happens. The low-priority table names VL0 in
       row 0 (two entries of weight 16), VL1 in row 1 and VL2 in row 2 (weight 4 each), and every
       packet has one credit. At each turn of the table, once row 0 is granted and row 1 is
       prefetched, a rewrite of row 2 with its own contents is granted, and 10 cycles later the
       crossbar drops VL1's waiting packets, so VL1's request is low for one cycle and the walk
       aims at row 2 for a moment. The rewrite's first word is held back 4 to 20 cycles after its
       grant, one hold per turn, so that one rewrite reaches the walker in the cycle in which
       row 2's read data arrives. After row 0 the walk must grant VL1, which the grant checker
       judges.
   * - tables
     - The walker probe as in walker_prefetch, which shows that the sequence inside tables still
       reaches the hazard. The sign-off bench has no such check.
   * - grants
     - The probe finds each flow-control frame in the popped stripes (start dword, packet, LPCRC
       dword), counts the cycles from the pop of the stripe holding the LPCRC dword to the
       eligibility register loaded with the packet's FCCL, and fails on any packet whose count
       differs from 5 plus its wait in the decode, which takes one packet per cycle in the order
       in which they end. It also fails if fewer than 1,000 packets are measured.

With the RTL of release 1.0, whose prefetch register kept the data of a cancelled fetch, the walk
took VL2's row under row 1's number in the turn with a hold of 12 cycles, and the grant checker
failed on the first VL2 grant of that turn. In the walker_prefetch run:

.. code-block:: text

   5773.035 ns  BENCH ERROR: grant checker, cycle 6135: grant of VL 2 (1 credits) fits no walk of the tables, which allow VL 0 1 here, from [high -1/-1 low 0/-1 count -1] [high -1/-1 low 1/15 count -1] [high -1/-1 low 1/14 count -1] [high -1/-1 low 1/13 count -1] ...

The tables run of the sign-off bench fails in its turn with a hold of 12 cycles as well, with the
same line in Verilator and in the simulator with the probes:

.. code-block:: text

   45551.928 ns  BENCH ERROR: grant checker, cycle 48408: grant of VL 2 (1 credits) fits no walk of the tables, which allow VL 0 1 here, from [high -1/-1 low 0/-1 count -1] [high -1/-1 low 1/15 count -1] [high -1/-1 low 1/14 count -1] [high -1/-1 low 1/13 count -1] ...

The grants run measured 3,523 flow-control packets, 2,904 at 5 cycles and 619 at 6, of which 338
were the second of two packets ending in one stripe and 281 followed one of those. ``make
probes-bad`` applies ``tests/cases/walker_prefetch_undone.patch`` (the 1.0 prefetch) and
``tests/cases/fc_stage_bad.patch`` (one more stage between the LPCRC check and the FCCL register)
to copies of ``rtl`` and ``tb``, and walker_prefetch and tables must fail on the first, grants on
the second. Both apply with ``patch -p1`` at a source root. With the extra stage all 3,515
packets measured were a cycle late, while the testbench's own checks passed.

Receive read order
------------------

A packet counts as committed 2.5 lane cycles and 16 core cycles after its last lane word. The read
of the next packet is decided no earlier than the time the word 12 words ahead of its first word
left on the receive stream, because the reads in flight and the output stage hold fewer. At every
packet start no VL15 packet, and no packet of a data VL between the last one read and the one
started, may have been committed by then.

Entry parity
------------

The tables run gives VL4 a partition and writes a high-priority table that names VL0 in row 4
and VL4 in row 27, and a low-priority table that names VL1 and VL2 twice each. The limit of high
priority stays at 0, so the two tables alternate. The bad entries are written in mid-traffic with
the test bits of a row write (interface, section Configuration packets).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - checked
   * - VL0's only entry (high table, row 4, entry 0) goes bad, VL4 idle
     - no VL0 grant, VL1 and VL2 at 50% each, ``TABLE_PARITY_ERRORS`` 1, ``STATUS`` [12:5]
       ``8'h11`` (high table, row 4, entry 0)
   * - VL1's second entry (low table, row 1, entry 1, with the end flag) goes bad, VL4 busy
     - VL4 50%, VL1 16.7%, VL2 33.3%, no VL0 grant, the count at 2 although the walk reads row 1
       on every turn, ``STATUS`` unchanged
   * - both rows written again
     - VL0 granted again, every packet delivered, the count still 2

The shares are checked to within 6 percentage points over 3 to 4 us. With the RTL from before the
fix, with only the test bits added, every grant stopped after the first bad entry and the count
rose on every read of the row, so these checks fail there.

Mutants
=======

Release 3.0's runs (run r27) caught 27 of 30 mutants over all modules and 19 of 20 in control
logic at the fast grade, and 28 of 30 and 19 of 20 at the base grade, with two further mutants
proved equivalent by the sign-off command in each. The survivors at the base grade are the last
three below. At the fast grade the transmit lane FIFO's read pointer bit (``wl_tx_lane_fifo``,
``u_lane_fifo1.read_gray[1]`` stuck at 1) survives as well, and the same testbench catches it at
the base grade.

The four lane FIFOs share their write and read enables, and the other three lanes' flags are
correct, so the mutant can never overflow or underflow lane 1. Its only effect at the ports is a
false ``empty`` on lane 1, which stalls all four lanes for a slot. That happens when the read
pointer is 0 or 8 and the count of words that the read side sees is exactly 3 (or the pointer is
1 or 9 and the count is 1). The core clock is faster than the lane clock at both grades, so the
striper keeps the FIFOs as full as their ``full`` flags allow, and the count that the read side
sees is 8 less the words read during the pointers' round trip through both synchronizers. At
941 ps that count falls to 3 at every pointer value, and the bench's check of the gearbox gap
sees the lost slot (75 errors in a run of ``vl15`` with only this FIFO mutated). At 800 ps the
round trip is about 0.4 ns shorter and the count does not reach 3 at those pointer values.
Because a gearbox frame holds 32 reads, a multiple of 8, the read pointer is tied to the gearbox
slot and the low counts never drift onto them.

The locked testbench cannot be changed, so the FIFO has a testbench of its own
(``tests/lane_fifo/wl_tx_lane_fifo_tb.sv``, run by ``make lane-fifo`` in ``make test``). It drives
the module with the striper's and the lane output's handshakes at both grades' core clocks
against the lane clock, at six phases, with full-rate, burst and random traffic, random read
stalls that stand for the other lanes, and a reset of either side in mid-stream. Its scoreboard
checks the order of every word, that ``full`` keeps a ninth word out and is never low with eight
held, that ``empty`` is never low with none held and that ``primed`` means at least four. The
run must fill and empty the FIFO, or it fails. It passes at 0.8 and 0.941 ns, and ``make
lane-fifo-bad`` shows it failing at both on the stuck read pointer bit (``empty low with no word
held``, 9.5 ns into the run at 0.8 ns).

The survivors of release 2.0, and the reason each one stays, are listed below.

* ``wl_link_control``: bit 3 of the sent-TS2 increment inverted, so the count steps by 9 instead
  of 1. The mutant is equivalent. The count is read only through its comparison with 16, both
  versions clear it under the same conditions and stop it at 16, and no other register depends
  on it. Because 9 is odd it has an inverse modulo 32, so 9k mod 32 = 16 has the single
  solution k = 16 in 0 to 31. After k steps of the original (k at most 16) the mutant therefore
  holds 9k mod 32, which equals 16 exactly when k does. This relation holds after reset, is kept
  by every clear and every step, and makes the comparison, and so every output, the same in
  every cycle. The command's own proof works on the whole design and gives up within its time
  limit.
* ``wl_clock_gate``: the clock pin of the gate of entry 30 of lane 0's deskew FIFO inverted. The
  gate then opens in the high phase of ``rx_clk0`` and the entry captures its write data at the
  falling edge, half a cycle before the rising edge at which the write pointer moves. The data is
  the same, because the aligner's write data changes only at rising edges. The core reads the
  entry only after the write pointer has crossed, and the entry is written again only after the
  read pointer has crossed back, so no port shows the difference in a simulation without delays,
  at any ratio of the clocks. The mutant runs simulate a flattened netlist of the RTL without its
  assertions and with a cell model made from the library, so a check inside the clock gate
  wrapper or the testbench's cell model cannot catch it either. On a netlist the same fault would
  show in static timing as a half-cycle path into the entry.
* ``wl_cfg_counter``: bit 8 of the saturation constant inverted in the ``LPCRC_ERRORS`` counter,
  which then stops at 65,279. LPCRC errors are counted only while the link is UP, and the error
  threshold (at most 255) takes the link down after at most 255 of them within a leak period.
  The 65,280 errors would need about 256 link-ups, each waiting for a marker, which is far beyond
  the time of the runs. The fastest counted event is a refused configuration command, one every
  4 core cycles, which needs 262,000 cycles (about 250 us) to saturate its own counter and would
  not reach this one.
* ``wl_lane_aligner`` (control): the test of the RUN state stuck at 1 in lane 2's write enable,
  so lane 2 writes every valid word into its deskew FIFO, also while it hunts. Deskew control
  discards every word of a lane that it does not see locked, so these words never reach the
  destriper. They could matter only if a word written before the marker reached the core
  together with the lock. The lock flag and the write pointer that covers the marker change at
  the same rising edge of ``rx_clk2`` and cross through equal two-stage synchronizers, and each
  earlier word
  crosses at least one core cycle ahead of them, because a lane word lasts longer (1.241 ns) than
  a core cycle (0.941 ns) and deskew control discards one word per cycle. When lock is lost, the
  lock flag leaves the aligner two lane cycles ahead of the first word written while hunting. The
  mutant is therefore equivalent at the ports for every lane clock slower than the core clock,
  which the specification requires.

Three mutants in the configuration decoder need the tables run as it stands now.

* The write condition of the low-table bitmap bit of VL1 in row 27 stuck at 1, so that the bit
  follows the data of the last command. The tables run names VL1 only in row 27 and reads a
  register after the row writes, and VL1 must then keep half of the grants.
* The row comparison of the bitmap update on a bad entry, stuck at 0 for the high-table bit of
  VL0 in row 4 and inverted for that of VL4 in row 27. The parity steps above use exactly these
  rows and VLs, so the first stops every grant and the second takes VL4 out of the table.

Second draw of mutants
----------------------

A second draw of the sign-off command (``--seed 2``, fast grade, run r29) caught 28 of 30
mutants over all modules and 16 of 20 in control logic with the locked testbench. Two of the
six survivors are equivalent at the ports, and each of the other four is caught by an own
testbench of its module, which ``make test`` runs with the mutant as its bad input.

.. list-table:: Survivors of the second draw
   :header-rows: 1

   * - module and change
     - result
   * - ``wl_destriper``: bit 8 of the frame count ``remaining`` stuck at 0
     - caught by ``make destriper-bad``
   * - ``wl_tx_lane_fifo`` (lane 3): bit 1 of the read pointer's synchronizer into the write
       domain stuck at 1
     - caught by ``make lane-fifo-sync-bad``
   * - ``wl_config_decoder``: the report flag inverted in the bad-entry update of the low-table
       bitmap bit of VL7 in row 20
     - caught by ``make config-decoder-bad``
   * - ``wl_lane_aligner`` (lane 1): the hunt restarts its count of training words also in a
       cycle without a valid word
     - caught by ``make lane-aligner-bad``
   * - ``wl_tx_framer``: the ``flush`` term left out of the flow-control load
     - equivalent
   * - ``wl_tx_crc``: the asynchronous reset of ``word_valid`` removed
     - equivalent

* ``wl_destriper``: the mutant clears bit 8 on every update of ``remaining`` outside the branch of
  a flush or a bad frame, which holds it, so the bit stays 0 from reset on. A data frame whose
  count reaches 256 dwords (PktLen + 1 of about 259 or more, legal at an MTU of 1024 and up) then
  ends 256 dwords early, and the rest of its payload is parsed as frame starts, which raises
  ``frame_error`` and takes the link down. The locked testbench sends no frame longer than 161
  dwords, so its count never reaches bit 8. The destriper's own testbench (``tests/destriper/``)
  packs data frames of 7 to 1,057 dwords, with the lengths on both sides of every multiple of 256,
  flow-control frames at every start position, idles, TS2 stripes and gaps in ``stripe_valid``
  into stripes, brings the link up in training and in mid-traffic, cuts frames by a flush and
  sends six kinds of bad frame start. Its scoreboard rebuilds every delivered frame from the ports
  (every body dword, ``body_last``, ``body_end``, VCRC, PktLen and credits, both flow-control
  words, one ``frame_error`` for each bad start, nothing from a frame started while the link was
  down). It passes from two seeds and fails from both on the mutant (``frame error with nothing
  expected``, 399.6 ns into the run from seed 1).
* ``wl_tx_lane_fifo``: the four lane FIFOs share their write and read enables, and the full flags
  of lanes 0 to 2 are correct, so the mutant can never overflow lane 3. At the ports it can only
  raise lane 3's ``full`` early, with 5 or 7 words held, and stall the striper. In the chip the
  striper offers a stripe in nearly every cycle, so the FIFOs stay topped up and the stall costs no
  lane slot, and the locked testbench's runs did not show it. A side simulation outside the
  project's scripts, with bursty offers, lost 1 to 2% of the lane slots and no word. The FIFO's own testbench sees ``full`` low with eight
  words held at both grades (16.4 ns into the run at 0.8 ns).
* ``wl_config_decoder``: the bit then skips the update when row 20 is reported bad, and takes it
  in any other cycle in which the report fields name row 20. Those fields can still hold a
  prefetched row that a row write has made stale. The locked testbench never names VL7 in row 20
  of the low table. The decoder's own testbench (``tests/config_decoder/``) writes both tables so
  that four passes name every VL in every row, reports each row bad, with the first bad entry in
  the low table too, and keeps stale report fields around each report. It then makes 600 random
  row writes against random reports, some for the row being written. A model checks both bitmaps,
  the valid flags and the end rows in every cycle, and ``STATUS`` and ``TABLE_PARITY_ERRORS``
  after each phase. It passes at 0.8 and 0.941 ns and fails at both on the mutant.
* ``wl_lane_aligner``: a lane word exists only in a cycle with ``rx_validN`` high, so the count of
  eight own training words in a row must not restart in a cycle without one. The far end leaves
  one cycle in 33 empty (the gearbox gap), and only 64 empty cycles in a row are lane loss. The
  partner of the locked testbench sends 1,023 training stripes between markers, so nearly every
  hunt sees eight words without a gap long before the next marker and locks at the same marker
  either way. The aligner's own testbench (``tests/lane_aligner/``) runs all four lane numbers
  with a far-end model, the gearbox gap and random gaps, puts the gap inside the last eight
  training words before a marker, holds a slow lane with up to three empty cycles after each
  word, and checks a gap of 63 cycles against one of 64. A model of the lane checks
  ``write_enable``, ``write_data`` and ``locked`` in every cycle. The mutant fails it 24.8 ns
  into the run.
* ``wl_tx_framer``: ``flush`` and ``link_up`` are registers of one block of ``wl_link_control``
  with the same reset, both reset to 0. While ``link_up`` is high their next values are
  ``~drop_link`` and ``drop_link``, and otherwise ``flush`` goes to 0, so they are never high
  together. Both reach the framer as wires, so ``link_up & ~flush`` equals ``link_up`` in every
  reachable state and the load is unchanged. The invariant was also proved by k-induction on
  ``wl_link_control`` alone with an open formal tool, outside the project's scripts, which do not
  repeat the proof.
* ``wl_tx_crc``: the register still takes its next state at every rising edge of ``core_clk``
  while its reset is low. During reset its own ``out_valid`` and that of the input stage are held
  at 0, so each edge loads 0, from an unknown or random start too. In functional mode the stage's
  reset is released only by registers clocked by ``core_clk``, so the release always comes at an
  edge that clears it. The only asynchronous release is a rise of ``scan_en``, which the
  specification allows only in shift mode.

Draws with the cases at the full MTU
------------------------------------

The sign-off command judges no mutant while a run fails with no mutant on, and release 3.0's RTL
fails two runs (section Cases at the full MTU). The draws of run r30 therefore used a scratch copy
of the sources with the ECO's patch and the drafted fix of the table walk, on which all twelve runs
pass. That walk differed from release 3.0's in the three changed stages only, and the copy's
synthesized netlist equals that of release 3.1's sources (run r35). Release 3.1's own sign-off run
(run r36) drew the configuration's mutants on its sources at both grades, and run r37 the draw of
seed 2. Both gave the same counts and the same survivors as the scratch copy. Release 3.2's
sign-off runs (runs r40 and r43, on the same RTL and testbench) and its draw of seed 2 (run r41), with the directed checks of the crossbar
transmit port and of ABR in the bench, gave the counts in the table below, with the same survivors
as release 3.1. At the fast grade the sign-off command proved one more control mutant of the
seed-2 draw equivalent (the framer's flow-control load with its flush term stuck at 0), which
release 3.1's draw had left as a survivor. Coverage on release 3.2 is 98.7% of lines and 98.9% of
branches at both grades (runs r40 and r43).

.. list-table:: Mutants caught on release 3.2 (runs r40, r41 and r43; release 3.1's runs r36 and r37 gave the same but for the one proof)
   :header-rows: 1

   * - draw
     - fast grade, all
     - fast grade, control
     - base grade, all
     - base grade, control
   * - the configuration's
     - 27 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20
   * - seed 2
     - 29 of 30
     - 17 of 20 (1 more proved equivalent)
     - 29 of 30
     - 16 of 20

The configuration's draw leaves the survivors of release 3.0 at the fast grade: the lane FIFO's
read pointer bit (caught by ``make lane-fifo-bad``), the inverted clock of a deskew entry's clock
gate, the constant of the event counter's saturation, and the lane aligner's write with its state
compare stuck at 1. Of the six survivors of run r29's second draw, the destriper's frame count bit
8 is now caught by the testbench itself, in the runs with frames of 256 dwords and more. The lane
FIFO's synchronizer, the configuration decoder's report flag and the lane aligner's training count
still survive the testbench and are caught only by their own testbenches, and the two equivalent
mutants survive as before.

Fault found by the partner
==========================

The crc_errors run found that the receive credit accounting took the FCTBS of every flow-control
packet with a good LPCRC and a VL up to 7 whatever its op, because the op reached the receive core
(``wl_rx_core``) but not the credit accounting (``wl_rx_credit``). After flow-control packets with
op 2 to 15, the block's next flow-control packet of every data VL offered 315 credits beyond the
partner's FCTBS, against a partition of 15, and a far end that sent up to that limit overflowed
the partition. The transmit side already ignored these packets as the specification requires.
The credit accounting now takes only ops 0 and 1, and the run passes.

Known weaknesses
================

* The charged length of a grant is checked through the credit conformance of each grant and the
  absence of overflow drops, not directly.
* The grant checker judges the table walk with the windows given above. A walk that passes an
  entry whose VL was missing only briefly, up to 10 cycles before the table's last grant, is
  accepted, and so is a skipped entry in the 24 cycles after a table write.
* The read order of the receive buffer is judged with a commit time and a read-ahead that bound the
  design from the outside, so a read that goes out of order only within those margins is not seen.
* A training stripe with different words on its lanes, sent during training, is not tested. The
  specification asks for 8 consecutive TS2 stripes but names only a TS1 stripe as restarting the
  count, and the design restarts only on TS1.
* Up to release 3.0 the testbench sent no frame longer than 161 dwords. The cases at the full
  MTU of release 3.1 close that, but frames of 1,057 dwords reach the receive buffer on one data
  VL at a time, because at an MTU of 4096 only one data partition fits beside VL15, so
  arbitration among VLs at that MTU is tested only through the transmit side with the far end's
  credit open. The run ppm has no case at the full MTU.
* The check of a grant after a flow-control packet allows two core cycles for a table's row read
  and none for the read data to reach the pick, which the specification's prefetch register needs.
  With release 3.1's walk the config run passes it with 0.49 ns to spare at 0.8 ns and 0.07 ns at
  0.941 ns, only because the flow-control path takes 5 of the 7 cycles that the bound allows. Some
  of the new cases' bounds (400 ns to a grant after a link-up, 600 ns to a delivery after a reset,
  the words of a cut packet plus 20 cycles) are the testbench's own, since the specification gives
  no figure.
* ``bench_gbps_mtu4096`` moves by about 3 Gb/s with the length of its window.
* A core reset releases every undelivered packet, so the scoreboard allows their loss there.
* Bad table parity is made only through the test bits of a row write, which invert the stored
  parity and leave the VL and the weight as written. A soft error that also changes the VL or the
  weight of an entry is not simulated. The locked testbench finds no bad entry first in the
  low-priority table, and only the configuration decoder's own testbench covers the low-table arm
  of the first-error record in ``STATUS``.
* The flow-control bound check of the testbench alone does not catch a path one cycle late. The
  probe runs do, but they are not part of the sign-off command's bench, gate-level runs, coverage
  or mutants.
* The walker prefetch sequence reaches the prefetch hazard once, in the low-priority table only,
  and needs the probes to show it. The sign-off bench runs it inside tables with no check that
  the hazard is still reached, so a change to the earlier phases of tables or to the arbiter's
  timing can leave it unreached there without a failure. ``make probes`` checks that. Its crossbar
  discards VL1's waiting packets to lower the request, which is safe there only because the walk
  cannot grant VL1 at that moment.
* The Murphi pipeline model gives every flow-control packet the design's worst case of 6 cycles,
  so the 5-cycle path is not checked on its own, and it holds one flow-control packet in the
  stages at a time.
* In the 24 cycles after a table write the checker judges a grant only by the VLs that the tables
  name.
* The ``queued_valid`` branch of ``wl_rx_crc`` is never reached.
* The directed checks of the crossbar transmit port set the crossbar model aside and drive the
  port themselves: the abort check releases the core reset at one phase, 0.2 ns after a falling
  edge, and the stray-word check sends one word of no grant, with eop, before each of two VL0
  grants. A stray packet of several words, a stray word ahead of a configuration or VL15 grant and
  a stray word with a grant already outstanding are not sent.
* The ABR check sends one frame three dwords longer than its LRH on VL0. A frame shorter than its
  LRH takes the same gate in the design, but no check compares the FCCL that follows it before the
  far end's next flow-control packet resynchronizes ABR. The far end model counts such a frame in
  its FCTBS, so the partner's own check of a settled limit holds only after that resynchronization.

Scan
====

The final database is that of the Vt swap (``8_vt``), whose netlist differs from the hold ECO's
only in the cells' threshold suffix. Every flop is on one of the eight scan chains, the flops with a reset behind a scan multiplexer.
The chains are stitched twice, by location after the first global placement and along the clock
trees after they are built, and each stitching writes its own report. Three checks read them.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - check
     - chains
     - what it judges
   * - floorplan check (CI)
     - as stitched at placement, in the placed netlist
     - each chain traced from its scan input to its scan output, eight chains within two flops,
       every flop on a chain or listed off with its reason in ``scan_chains.rpt``
   * - ``make scan-trace``
     - final, in the final database's DEF
     - each chain traced as above and equal, element by element, to ``scan_chains_final.rpt``,
       domains changed only after a lockup latch clocked by the domain left, the latches counted
       against the report, eight chains within two flops, every flop on exactly one chain or
       listed off, no chain ending on a synchronizer's first stage
   * - ``make scan-shift``
     - final, in the final database's netlist
     - a pattern shifted through every chain in the simulator with the kit's cell models, each
       chain's latency and inversion taken from ``scan_chains_final.rpt``

``make scan-trace-bad`` bypasses one flop with a reset in a copy of the final database and must see
the trace fail, and ``make scan-shift-bad`` cuts the scan input of one flop in chain 3 of a copy
and must see that chain fail. The floorplan check's bad input bypasses a flop in the placed
database in the same way. No ATPG was run, so the stuck-at coverage of the chains is not
measured.

Layout checks
=============

Besides the sign-off command, which judges the build once for each grade, ``make signoff`` runs
these own checks on the final database, each with a bad input that it must refuse. The SLVT budget
is checked on the clock tree's repaired database before routing.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - check
     - what it judges
     - bad input
   * - clock report
     - skew within 80 ps and insertion at most 315 ps in every domain, mode and corner, macros'
       pins against the registers, the latest sink's path by stage
     - buffers ahead of one core register and one macro pin
   * - hold breakdown
     - hold-fix cells at most 3.5% of cell area and at most 0.28 per flop on the scan hops, by
       cause, scan hop and port group, with the chains traced from the scan inputs
     - a hold buffer ahead of every scan input, and a scan input left open
   * - cell mix
     - SLVT at most 35% of the cells, the mix of LVT, RVT and SLVT, spare cells apart
     - every cell swapped to SLVT
   * - power groups
     - standard-cell power on the workload at TT at the base grade at most 27.489 mW and leakage
       at SS at most 542.78 uW, macros apart, from a gate-level run of the workload; the fast
       grade's power from its own run, reported without a bar
     - an all-SLVT copy, and activity read at the wrong scope
   * - area classes
     - standard-cell area in all at most 10,006.28 um2, by class
     - a copy padded with buffers
   * - SLVT budget
     - SLVT cells of the repaired tree within the budget that the leakage bar leaves
     - a budget one cell under the count, and a database that cannot be read
   * - Vt swap check
     - every endpoint above its margin (or what it had) less 1.5 ps in both modes at SS, TT and
       FF, leakage at SS at most 542.78 uW and below the hold ECO's, SLVT at most 35%
     - the worst path's cells swapped to RVT, the hold ECO's database, and a ceiling under the
       measured SLVT share
   * - spare list
     - every spare present, tied and unloaded, by kind and region
     - one spare removed and one taken off its tie
   * - scan trace and shift
     - the final chains, as in the table above
     - a bypassed flop, and a cut scan input

``make slack-classes`` measures setup by clock, class of path and unit at SS, TT and FF, with the
worst paths' stages and the crossbar ports' budgets. It is a measurement and fails only when it
cannot measure.

Both grades' configurations freeze the ports, pins (the supply pins among them), pin order and
outline against release 3.0's routed DEF reduced to its outline, rows, pins and macros
(``signoff/wezen_ll_3_0_abstract.def``, written by ``scripts/abstract_def.py`` from run r27's
DEF). It equals release 2.0's abstract but for the names of the nets on the scan outputs. ``make
lef-compare`` checks the hand-off LEF against release 3.0's (integration notes, section Layout and
abstract).
