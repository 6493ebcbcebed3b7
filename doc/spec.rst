=======================
Wezen-LL specification
=======================

Design
======

Wezen-LL is the 4x InfiniBand link layer of one port of a 36-port switch. It is built on the ASAP7
PDK as one flat level named ``wezen_ll``, with its core clock at 1.0625 GHz. The SerDes and PCS
macro lies to its south and delivers four lanes of 32-bit words, each lane on its own recovered
clock. The switch crossbar lies to its north and exchanges 128-bit packet streams with the block on
the core clock.

On receive, four lane aligners lock to the training sequence and write elastic deskew FIFOs. The
core pops one word from each lane together, reassembles the byte-striped stream into 128-bit words,
delineates frames, checks the link CRCs and writes packets into a receive buffer of eight
register-file macros, partitioned in 64-byte credits across the eight data VLs and VL15. Per-VL
credit accounting drives a flow-control generator, and the buffer is read out to the crossbar.

On transmit, the crossbar requests a grant for the head packet of each class. Per-VL credit
tracking decides which VLs are eligible, and a VL arbiter walks the high- and low-priority tables,
held in two single-port macros. Granted packets are framed by a striper, which also inserts
flow-control frames, training sequences, alignment markers and idles, spreads the stream over
four lanes and hands it to the transmit clock through elastic FIFOs. Configuration packets arrive
in-band on the crossbar stream and write the tables, partitions and limits.

The link protocol is InfiniBand's link layer: virtual lanes, credit flow control with FCTBS and
FCCL, VL arbitration tables and the VCRC. The framing on the lanes is the block's own, because the
lanes carry no control flag. The reference model follows three published mechanisms of a
comparable multilane link. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mechanism
     - source
   * - lane demultiplexing
     - "Analysis of the SpaceFibre technology for the high-bandwidth onboard networks" (Suvorova,
       Stepanov, Olenev), section 1 on multilane transmission, figure 2 (structure of a multilane
       protocol)
   * - priority arbitration
     - "Development, analysis and modeling of STP-ISS transport protocol for SpaceWire onboard
       networks" (Sheynin, Olenev, Lavrovskaya, Dymov, Kochura), section on STP-ISS-13, quality of
       service with priority
   * - periodic credit resynchronization
     - the same paper, section on STP-ISS-14, flow control mechanism (credit synchronization)

Only the mechanisms are borrowed. Every format and rule below is InfiniBand's or this
specification's own.

Every port, register and format seen from outside the block is listed in the companion document
"Wezen-LL interface". This document gives the behaviour behind them.

Units and pipeline
==================

The block consists of the units below. The core units run on ``core_clk`` and the lane units on
their own clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - function
   * - lane aligner (x4)
     - rx_clkN
     - locks to the training sequence, checks the lane number, flags alignment markers, writes
       the deskew FIFO
   * - deskew FIFO (x4)
     - rx_clkN to core
     - ``DESKEW_DEPTH`` entries of 33 bits (32 data bits and a marker flag), Gray pointers through
       two-stage synchronizers
   * - deskew control
     - core
     - discards words ahead of the marker on each lane, then pops all four lanes together,
       detects skew beyond the depth
   * - destriper
     - core
     - byte de-interleave into 128-bit words, frame delineation at dword granularity,
       realignment so that every packet starts at byte 0 of a word
   * - receive CRC
     - core
     - checks the VCRC of data frames and the LPCRC of flow-control frames, decodes flow-control
       packets, passes the ICRC through unchecked
   * - link control
     - core
     - training, link up, link-down flush, error threshold
   * - receive buffer control
     - core
     - per-VL circular partitions, admission, commit on a good VCRC, rewind on a bad one, read
       scheduler, credit release
   * - receive credit accounting
     - core
     - per-VL ABR and FCCL, resynchronized by each received FCTBS
   * - flow-control generator
     - core
     - per-VL flow-control requests, on initialization, on freed credits and periodically
   * - crossbar output port
     - core
     - valid/ready skid buffer toward the crossbar, register-read responses
   * - crossbar input port
     - core
     - request/grant handshake, input stream, separation of configuration packets, abort
   * - configuration decoder
     - core
     - registers, counters, table row writes and row bitmaps, read responses
   * - transmit credit tracking
     - core
     - per-VL granted count, received FCCL and initialization flag, eligibility of the head
       packet
   * - VL arbiter
     - core
     - class priority, table walk, weight counts, limit of high priority, round robin before the
       tables are valid
   * - striper
     - core
     - framing, flow-control insertion, training sequences, alignment markers, idles, FCTBS,
       striping over four lanes
   * - transmit CRC
     - core
     - regenerates the VCRC, generates the LPCRC
   * - transmit lane FIFO (x4)
     - core to tx_clk
     - ``TX_FIFO_DEPTH`` (8) entries of 32 bits, Gray pointers
   * - lane output
     - tx_clk
     - the PCS gearbox gap and the output registers

Synchronizers, the reset synchronizer, the test clock mux, the clock gate and both macros are
instantiated only through their wrappers. Clock gates serve the deskew and transmit FIFO entries
and the configuration registers, with their test enable on ``scan_en``.

Receive pipeline
----------------

A lane aligner registers its input word, compares it with the training and marker values, and
writes the deskew FIFO in the next ``rx_clkN`` cycle. The core side of the receive path has one
register stage per step.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - stage
     - step
     - work
   * - 1
     - pop
     - deskew control pops one word from every lane into the read register (one stripe)
   * - 2
     - de-interleave and delineation
     - the stripe is reordered into four stream dwords, frame start dwords are checked and each
       dword is marked as frame start, payload, VCRC, idle or flow-control content
   * - 3
     - realignment
     - packet dwords are shifted so that the LRH starts at byte 0 of a 128-bit word
   * - 4
     - CRC check and decode
     - VCRC and LPCRC are checked, flow-control packets are decoded, the word is offered to the
       receive buffer control
   * - 5
     - buffer write, FCCL
     - the word is written into its bank (falling-edge macro input registers), a flow-control
       packet updates FCCL in the transmit credit tracking
   * - 6
     - eligibility
     - the eligibility register of every data VL is recomputed

The crossbar output port registers every output. Its next word is chosen from the held response
word and the queue's head without ``xbar_rx_ready``, which then only enables the load of the
output registers. In a cycle that moves no word the data register loads the queue's head while
``xbar_rx_valid`` falls, which the interface allows because data without valid carries no
meaning.

Transmit pipeline
-----------------

The arbiter grants in one cycle from registered eligibility. The crossbar input port captures
the port word in every cycle without an enable and registers the handshake apart, so that
``xbar_tx_valid`` reaches only the port stage's flops of the handshake and the gap detection. The captured word enters a three-entry buffer in the
next cycle. ``xbar_tx_ready`` is decided a cycle ahead without knowing whether the crossbar sends
in the current cycle, so it counts one word for every cycle in which it is high. The buffer, the
port stage and that word then never exceed three entries, and ``xbar_tx_ready`` stays high while
words leave as fast as they arrive. The port stage adds one cycle between the port and the
striper, which no fixed latency counts, and the arbiter's count of outstanding grants falls a
cycle later after an eop word is accepted. The Murphi pipeline model takes the end of a grant in
any later cycle, so it holds that timing as it stands, and it was run again on release 3.0
(``make model``, 8 of 8 passed). The striper takes one packet word per cycle, inserts the frame start dword,
shifts the packet by one dword, adds the VCRC dword from the transmit CRC and writes one stripe per
cycle into all four transmit lane FIFOs together. It stalls only while the FIFOs are full. The
lane output reads one entry per lane in every valid ``tx_clk`` cycle and registers it onto the
pins.

Memories
========

Receive buffer
--------------

The receive buffer is built from eight ``fakeregfile_128x64`` macros (one read port and one write
port each, registered read). Two macros side by side form one 128-bit bank of 128 words, so the
four banks hold 512 words. A word address has 9 bits, ``{bank[1:0], row[6:0]}``. A credit is 64
bytes, four words, and credit c is words 4c to 4c+3, so the buffer holds 128 credits.

Every data VL and VL15 owns a partition, a contiguous range of credits given by a base credit
(7 bits) and a size in credits (8 bits, 0 to 128). Each partition is a circular buffer of credits.
A packet occupies B = ceil(PktLen / 16) credits starting at a credit boundary, where PktLen is the
packet length in dwords from LRH to ICRC. Admission takes PktLen from the frame start (the frame's
length less 1), which equals the LRH PktLen (bits [10:0] of bytes 4 and 5) for every frame that is
not dropped for a length mismatch. Packets leave each VL in arrival order.

After reset VL0 owns credits 0 to 121, VL15 owns credits 122 to 127 and the other data VLs own
none, so only VL0 carries data, as in InfiniBand. The 6 credits of VL15 hold one 256-byte
management packet with a GRH. Configuration can then, for example, give 15 credits to each of
the eight data VLs and keep VL15 at 6, which leaves 2 credits spare.

Admission is decided at the frame start. A packet for a VL whose partition size is 0, or whose
partition has fewer free credits than B, is dropped and counted (``VL15_DROPS`` for VL15,
``OVERFLOW_DROPS`` for a data VL). An admitted packet is written from the partition's write
pointer. At its last word a good VCRC commits it and a bad VCRC rewinds the write pointer to the
commit point and counts ``VCRC_ERRORS``. The open write counts as occupied until it is committed
or rewound.

A frame whose length differs from its LRH PktLen plus 1 is counted once, in ``VCRC_ERRORS`` at its
end, whether it was admitted and rewound or refused at its start. Its refusal is not counted in
``VL15_DROPS`` or ``OVERFLOW_DROPS``. Release 3.0 counted a refused frame of this kind in both
counters. Release 3.1 corrects this in the RTL, where the write side counts a refusal only when the
LRH length check of the packet passes.

The read scheduler serves VL15 first and then the data VLs in round robin among those with a
committed packet. A packet is read to its end before another starts. Its credits are released
when its last word has been read from the macros.

Each macro has separate read and write ports, so a bank can be read and written in the same
cycle. The interface document lists the outcome of every such meeting (section Contention and
ordering).

Arbitration tables
------------------

The high- and low-priority tables each use one ``fakeram7_64x28`` macro (single port, registered
read). A row holds two 14-bit entries, so one read advances the walk by up to two entries. Rows 0
to 31 are used, which gives InfiniBand's 64 entries. Rows 32 to 63 are never addressed.

.. list-table:: Table row format
   :header-rows: 1

   * - bits
     - field
   * - [27:14]
     - entry 1
   * - [13:0]
     - entry 0

.. list-table:: Table entry format
   :header-rows: 1

   * - bits
     - field
   * - [13]
     - parity, even over bits [12:0], computed by the configuration decoder (inverted on request
       for test)
   * - [12]
     - end flag, the table ends after this entry
   * - [11:8]
     - VL
   * - [7:0]
     - weight in 64-byte credits

The macros have no reset. Each table therefore has a valid flag, which core reset clears and the
configuration decoder sets when it writes a row with an end flag. The arbiter never addresses a
table whose flag is clear. The flag is cleared only by core reset.

The configuration decoder and the arbiter share each table's single port, and a configuration
row write goes ahead of the arbiter's prefetch.

The decoder also keeps a row bitmap per table, 8 VLs by 32 rows, in flops. Bit [v][r] is set when
row r holds an entry for data VL v with a nonzero weight. It is updated with every row write, and
cleared for the VL of an entry that the walk finds with bad parity (section Entry parity). Entry
1 of a row whose entry 0 carries the end flag is left out, and the walk ignores the rows after the
end row.

Every register that drives a macro input (address, data, enables) is clocked on the falling edge
of ``core_clk`` and fed from a rising-edge register over a short path. Read data arrives about
218 ps after the rising edge and is captured by a rising-edge register. The 218 ps is an estimate
from the macro's abstract timing model.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 34

   * - clock
     - source
     - period (ns)
     - domain
   * - ``core_clk``
     - chip PLL, 1.25 GHz (fast grade) or 1.0625 GHz (base grade)
     - 0.800 or 0.941
     - all packet processing, both buffers' control, all macros
   * - ``tx_clk``
     - SerDes transmit PLL, 805.66 MHz
     - 1.241
     - read side of the transmit lane FIFOs, lane output registers
   * - ``rx_clk0`` to ``rx_clk3``
     - one lane CDR each, 805.66 MHz +-100 ppm
     - 1.241
     - one lane aligner and the write side of its deskew FIFO
   * - ``test_clk``
     - tester, 200 MHz
     - 5.0
     - every register in shift mode

The periods are rounded down to the picosecond, so 1.241 ns also covers a recovered clock at
+100 ppm. The six functional clocks are asynchronous to each other. No generated clock is needed.

One die is sold in two speed grades, which differ only in the period of ``core_clk``. The fast
grade runs it at 800 ps and the base grade at 941 ps. The lane and transmit clocks follow the
SerDes and scan shift stays at 200 MHz in both. The layout is closed at 800 ps and judged at both
periods. The functional constraints give 800 ps unless the variable ``CORE_PERIOD_PS`` names
another period, and they bound every crossing and every reset input by the period of the faster
clock of the pair, which is ``core_clk`` in both grades. The hand-off constraints are written per
mode and per grade.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - the six functional clocks
   * - shift
     - 1
     - 1
     - ``test_clk`` on all six trees

Each functional clock passes through a test clock mux placed beside its pin on the west edge, and
``test_mode`` selects ``test_clk`` for all six trees. ``test_clk`` reaches the transmit and lane
muxes through a delay line, sized from the latency of the built core tree so that all six trees
arrive within the skew limit in shift mode too. The delay line sits only on the test input of the
mux, so functional insertion delay is unchanged.

Resets
------

Each domain has its own active-low asynchronous reset pin (``core_rst_n``, ``tx_rst_n``,
``rx_rst_n0`` to ``rx_rst_n3``), synchronized in its domain with asynchronous assertion and
release after two clock edges. In test mode every synchronized reset is held released. Control
registers take the synchronized reset. Datapath registers (FIFO entries, pipeline data, CRC state
loaded at packet start) have none.

A FIFO between two domains is cleared when either domain is in reset. Each side takes the OR of
its own reset and the other side's reset, brought across by a synchronizer, so the two pointers
never disagree.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 84

   * - domain
     - effect
   * - core
     - Every core register returns to its reset value: link state, configuration registers and
       partitions, counters, table valid flags, credit state and the receive buffer control.
       Packets in the receive buffer are lost. All deskew and transmit FIFOs are cleared and held.
       No crossbar port accepts a transfer and ``xbar_tx_abort`` is high. The table macros'
       contents are undefined after a core reset, so every table row in use is written again.
   * - transmit
     - The transmit lane FIFOs are cleared and held, ``tx_valid0`` to ``tx_valid3`` are low, and
       the core sees the transmitter in reset, so the link goes down through the link-down flush.
       Configuration, counters and committed packets are kept.
   * - lane N
     - Lane N's input is ignored and its deskew FIFO is cleared and held. The lane drops lock, so
       the link goes down through the link-down flush. The other lanes keep their lock.
       Configuration, counters and committed packets are kept.

A core reset also loses the record of grants that the crossbar still holds. ``xbar_tx_abort``
therefore stays high through the reset and shortly after it, and the crossbar drops every grant
and any partly sent packet, so no word reaches the block for a grant it has forgotten.

After any reset the link trains again once every domain has left reset and the link is not
disabled.

Link-down flush
---------------

The link leaves UP on any of these events: a reset of any domain, lane loss (a lane drops lock),
skew overflow, a frame error, the error threshold, or setting the link-disable bit. Leaving UP is
a synchronous flush of one cycle in the core:

* Deskew control is cleared and hunts for markers again, and the destriper, realigner and
  receive CRC are cleared.
* The open receive-buffer write is rewound to its commit point.
* Pending flow-control requests are cancelled, and the frame in progress on the transmit lanes
  is abandoned.
* The granted counts, FCTBS, the received FCCL, ABR and the initialization flags restart at 0.
* No data or VL15 grant is given while the link is not UP, and granted data and VL15 packets
  still to come from the crossbar are accepted and discarded (``xbar_tx_ready`` high).

Configuration packets are never discarded. They are granted and decoded in every link state,
because the packet that clears the link-disable bit must reach the decoder while the link is down.
Packets already committed in the receive buffer are still delivered.

Training and link state
=======================

The link control has three states.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - lanes carry
   * - DISABLED
     - TS1 stripes. The state is held while the link-disable bit is set.
   * - TRAINING
     - TS1 stripes while the local receiver is not aligned, TS2 stripes once all four lanes are
       locked and deskewed.
   * - UP
     - frames and idle dwords. Flow-control initialization packets (op 1) are sent first, one for
       every data VL with a nonzero partition, VL0 first.

The link goes UP when the receiver is aligned, it has received 8 consecutive TS2 stripes, the
transmitter is not in reset, and at least 16 TS2 stripes have been sent since the first TS2
stripe was received. Counting the sent stripes only from then on makes sure that the far end, which
is aligned once it sends TS2, receives enough of them before this end stops sending them. A TS1
stripe restarts the count of received TS2 stripes. A training word carries its lane number, and a
TS1 or TS2 stripe has lanes 0 to 3 in lane order. While the link is UP, a TS2 stripe between frames
is skipped, because the far end sends them until it comes up too. A TS1 stripe while UP stands
where a frame start or idle is expected, so it is a frame error and takes the link down. While the
link is down, frames are delineated without delivery, so that delineation is in step when the link
comes up in the middle of the far end's traffic; a frame that started while the link was down is
never delivered.

Lane lock
---------

Each lane aligner starts in HUNT. It counts consecutive TS1 or TS2 words carrying its own lane
number, and 8 in a row lock the lane. The first alignment marker after lock is written into the
deskew FIFO with its marker flag set, and from then on every valid lane word is written with its
flag. Every 1024th word after that marker must be a marker again. Otherwise the lane drops lock
and hunts again. A lane also drops lock when ``rx_validN`` is low for 64 consecutive ``rx_clkN``
cycles (lane loss) and when its FIFO is full at a write (overflow).

Alignment
---------

While the receiver is not aligned, deskew control pops and discards the words of each lane until
its head is a marker, and then holds that lane. When all four heads are markers the receiver is
aligned and the marker stripe is popped and dropped. A held lane whose FIFO reaches
``DESKEW_DEPTH`` - 2 entries drops its marker and hunts on, because the skew is beyond the depth.

Once aligned, deskew control pops all four lanes together whenever all four are non-empty. A
stripe with all four marker flags is dropped. A stripe with mixed flags, or a lane that reaches
``DESKEW_DEPTH`` - 2 entries, is a skew overflow, which takes the link down.

Framing
=======

Lane words and stripes
----------------------

The link stream is spread over the lanes byte by byte, so that 16 consecutive stream bytes form
one stripe, one word on each lane in the same cycle. On every 128-bit bus of the block byte 0 is
bits [127:120] and dword j is bits [127-32j -: 32]. The byte order on the lanes and the values of
every control word and dword are tabled in the interface document (section Lane formats).

Training words and alignment markers are whole lane words and are never striped. Between marker
stripes the lanes carry a dword stream of frames and idle dwords.

Alignment markers
-----------------

The striper writes a marker stripe (the marker word on every lane) into every 1024th stripe slot,
in every link state, so exactly 1023 valid lane words lie between two markers on a lane. A
marker stripe belongs to no frame, and a frame in progress continues in the next stripe. The
spacing is not kept across a clear of the transmit lane FIFOs, which always comes with a
link-down, and the far end then locks again during training.

The receiver accepts a marker only at its exact count after lock. A word equal to the marker value
anywhere else is data, and a missing marker at the count is a lane error.

Frame start dword
-----------------

Every frame starts with a frame start dword, which carries a start byte, the frame type, the
number of dwords that follow and a check byte over the first three bytes. A data frame holds the
packet from LRH to ICRC and then a dword with its VCRC. A flow-control frame holds the
flow-control packet and then a dword with its LPCRC.

A stripe holds at most one frame start. A frame may start in the stripe in which the previous
frame ends, at any dword, provided that no other frame started in that stripe. The only frames
that can start and end in one stripe are flow-control frames at dword 0 and at dword 1. After one
at dword 0 the last dword of the stripe is idle. Frames are otherwise packed without gaps.

Where the receiver expects a frame start or an idle dword, any other dword is a frame error. This
covers an unknown first byte, a bad check byte, a bad type, a length outside the range of its type,
a second frame start in one stripe, and a non-idle dword after a frame that started in the same
stripe has ended there. A frame error takes the link
down. The receiver never searches through payload for a frame start. A data frame whose length
differs from the LRH PktLen plus 1 is dropped and counted as a VCRC error.

Fill
----

When the crossbar's data for a granted packet stops before its end (see the interface's rule on
``xbar_tx_valid``), the striper completes the frame to its announced length with fill dwords and
sends the inverse of the VCRC computed over the frame as sent, so the far end drops the frame. The
event is counted in ``XBAR_GAP_ERRORS`` and the rest of that packet is discarded when it arrives.

CRCs
====

The VCRC is a CRC-16 with polynomial x^16 + x^12 + x^3 + x + 1 (``16'h100B``), the polynomial of
InfiniBand's VCRC. The register is preset to ``16'hFFFF``, bytes are taken in stream order with
each byte's most significant bit first, nothing is reflected, and the final value is inverted.
The VCRC covers LRH to ICRC. The CRC of the ASCII bytes "123456789" is ``16'h4591``.

The LPCRC is the same CRC over the four bytes ``{op, FCTBS, VL, FCCL}`` of a flow-control packet.
For example, op 1, FCTBS 0, VL0 and FCCL 122 (``32'h1000007A``) give an LPCRC of ``16'hA1EE``.

The crossbar never carries the VCRC. The receive side checks and strips it, and the transmit side
regenerates it. The ICRC is passed through unchecked. Flow-control packets with a bad LPCRC are
discarded and counted in ``LPCRC_ERRORS``.

The error threshold is a leaky count of VCRC and LPCRC errors while the link is UP. It rises by 1
per error and falls by 1 every 4096 core cycles, never below 0. When it reaches ``ERR_THRESHOLD``
the link goes down and the count is cleared.

Flow control
============

Transmit side
-------------

Each data VL v has a granted count, FCTBS, the received FCCL and an initialization flag, all reset
to 0 and restarted at 0 by the link-down flush. The counts are 12 bits wide and wrap.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - state
     - update
   * - granted[v]
     - adds B at each grant of a packet of B credits
   * - FCTBS[v]
     - adds B when the striper emits the frame start of that packet
   * - FCCL[v]
     - set from every good flow-control packet received for v while the link is UP
   * - init[v]
     - set by every good flow-control packet received for v while the link is UP (op 0 or op 1)

A packet of B credits on VL v is eligible when init[v] is set and
(FCCL[v] - (granted[v] + B)) mod 4096 is at most 2048.

Eligibility uses the granted count, while flow-control packets carry FCTBS. A flow-control packet
inserted between a grant and its data frame therefore never counts a packet that is still behind
it on the lanes. Each flow-control packet carries FCTBS as it stands in the cycle the striper
takes the request into a frame.

Receive side
------------

Each data VL v has an ABR count (12 bits). It adds B for every data frame received on v, whether
its VCRC is good or bad, except a frame dropped for lack of credits or for a length mismatch. Every
good flow-control packet received for v sets ABR[v] to its FCTBS. The advertised limit is
FCCL[v] = (ABR[v] + free[v]) mod 4096, where free[v] is the partition size less the occupied
credits, the open write included.

A received FCTBS is applied to ABR 8 core cycles after the flow-control packet is decoded. The eop
of the data frame just ahead of the flow-control frame reaches the receive buffer up to about four
cycles after the decode, and the FCTBS already counts that frame, so the resynchronization must
come after its increment or FCCL would be overstated. A data frame behind the flow-control frame
that ends inside the 8 cycles (only a frame of fewer than about four stripes can) leaves ABR low by
its credits until the next flow-control packet, which errs on the safe side.

Resynchronization through FCTBS recovers credits lost with a dropped or corrupted data frame. The
far end then counted the frame in its FCTBS, and the next flow-control packet sets ABR to that
value, so FCCL again covers every free credit.

Flow-control generator
----------------------

The generator keeps a pending bit per data VL and builds the packet
``{op, FCTBS[v], v, FCCL[v]}`` when the striper takes the request. A pending bit is set:

* after the link goes UP, with op 1, for every data VL whose partition is not empty,
* when the credits freed on that VL since its last flow-control packet, by reads and by rewinds,
  reach ``FC_THRESHOLD``, with op 0,
* every 2048 core cycles while the link is UP, with op 0, for every data VL whose partition is
  not empty.

Pending VLs are served from VL0 to VL7, lowest first, and only while the link is UP. Sending a
flow-control packet restarts the VL's count of freed credits. The striper inserts a flow-control
frame only between data frames, never inside one, and a pending flow-control frame goes ahead of
the next data frame.

VL15 is not flow-controlled. It never has a flow-control packet, a granted count or a credit
check. A VL15 packet that arrives at a full VL15 partition is dropped and counted.

Arbitration
===========

Classes
-------

The crossbar requests up to ten classes: data VLs 0 to 7, VL15 (class 8) and configuration
(class 9). Classes are served in this order of priority:

#. VL15,
#. configuration,
#. the high-priority table,
#. the low-priority table.

VL15 and configuration are granted whenever requested, with no credit check. Data VLs and VL15 are
granted only while the link is UP or in the cycle in which it goes down, and such a packet is
accepted and discarded. Configuration is granted in every link state. A class that was
just granted is masked until its request has refreshed across the registered boundary, and the
number of outstanding grants is bounded. The interface document gives both figures and the timing
(section Crossbar transmit stream).

Table walk
----------

Before the low-priority table is valid the arbiter serves the eligible data VLs in plain round
robin. With only the low-priority table valid it walks that table. With both valid it walks the
high-priority table, bounded by the limit of high priority, and the low-priority table.

Each table walk keeps a current entry and its remaining weight in credits. When the current
entry's VL is eligible it is granted and its remaining weight drops by B. When the remaining weight
is 0 or less, the walk moves to the next entry and loads its weight. When the current entry's VL is
not eligible, the walk moves at once to the next entry that names an eligible VL. Entries with
weight 0 and entries for a VL above 7 are skipped. An entry with bad parity is skipped in the same
way, as if its weight were 0 (section Entry parity). After the entry that carries the end flag the
walk returns to entry 0 of row 0.

The walk chooses the next useful row from the row bitmap in the cycle in which the eligibility
changes. It masks the bitmap with the VLs that are eligible or still masked after their own grant,
and takes the first row after the current one, or the first row of the table when none follows.
It then reads exactly that row. The walk therefore never reads rows that hold no eligible VL, and
with one eligible VL in a 32-row table it still reaches that VL's next entry with a single read.

The row read ahead of the walk is held in a prefetch register with its row number, its entries'
VLs and weights and a valid flag for each entry. Every field of the register loads together, on
the arrival of a read that no row write to the same row has cancelled. A row write to the row in
the register clears its valid bit, and a write to a row whose read is in flight cancels that read,
so the walk never takes one row's entries under another row's number. (In release 1.0 the VLs and
weights loaded on every read, also a cancelled one, so that one walk step could use the entries of
the written row. Release 1.1 corrects this by an ECO, described on the Functional ECO page.)

A VL whose row is neither the current row nor in the prefetch register is granted through a read
of that row. The table below counts from C0, the first cycle in which the eligibility register
holds the VL.

.. list-table:: Grant through a row read
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - walk
   * - C0
     - the row is chosen from the bitmap and its read is requested
   * - C1
     - the macro inputs are loaded on the falling edge, and the macro reads at the rising edge that
       ends the cycle
   * - C2
     - the read data arrives, its parity is checked and it is loaded into the prefetch register
   * - C3
     - the prefetch register is loaded into the current row, and the walk's position is set to the
       VL's entry
   * - C4
     - the current entry names the VL, which is picked, and the grant register is loaded
   * - C5
     - ``xbar_tx_grant`` is asserted

A VL that the round robin or the walk's current entry serves is picked in C0, so the read adds 4
cycles. A VL whose row is already the current row or in the prefetch register is picked in C2,
because the walk sets its position from the registered candidate VLs, which hold the VL from C1 on.
A prefetch register that holds another row does not delay the read, which replaces that row. The
row read is therefore the longest path through a walk for a VL that asks alone, provided that no
other VL was granted in the 3 cycles before C0. A walk whose current entry belongs to such a VL, with
weight left, stays on that entry until the VL's mask after its grant has ended, which delays the
grant by up to 3 cycles.

The grant, the weight count and the eligibility update form a loop of one core cycle. A grant in
cycle g is reflected in the eligibility used in cycle g+1. The row choice lies outside this loop,
because the pick in a cycle does not depend on the row chosen in that cycle.

Entry parity
------------

The parity of both entries of a row is checked on every read of the row by the walk, when the read
data arrives two cycles after the row is chosen (C2 in section Table walk). A bad entry is never
granted, and the walk goes on with the next entry. The other entries keep their weights, and so
does the other table. A VL that has a good entry elsewhere loses only the weight of the bad one,
and a VL whose only entry is bad is no longer granted, as with a weight of 0.

In the cycle after the check the configuration decoder acts on each bad entry:

* It clears the bitmap bits of the row for every VL that no good entry of the row names. Otherwise
  the walk would pick the row again for the VL of the bad entry and skip the entry again, and with
  no other row for the waiting VLs the table would stop granting. The high-priority bitmap also
  tells the arbiter whether a high-table VL is waiting, so the low-priority table would stop as
  well.
* It counts the entry in ``TABLE_PARITY_ERRORS`` if the entry has not been counted since its row
  was last written. A row that is read again for its good entry therefore adds nothing. Up to four
  entries, two per table, are counted in one cycle.
* It sets the parity flag in ``STATUS`` and records the table, row and entry, if the flag is still
  clear. With two new bad entries in one cycle the high-priority table goes before the low, and
  entry 0 before entry 1.

The flag and the recorded position keep the first bad entry found. They are cleared only by core
reset.

A walk reads a row only while a VL that the row names is eligible, so a bad entry is found, and
counted, the first time that the walk reaches its row after the row was written. The bitmap change
reaches the walk's choice of row in the cycle in which the count changes, two cycles after the
read data. In the cycle between, the walk may still move into the row and skip the bad entry.

A row write restores normal use of the row. It sets the row's bitmap bits from the new entries
and clears the row's record of counted entries. A parity report for the row in the cycle of the
write belongs to the old contents and is ignored.

To test this path, bits [28] and [29] of the data of a row write make the decoder store the
parity of entry 0 and entry 1 inverted (interface, section Configuration packets). The entry then
reads back as one with a soft error.

The check, the bitmap change and the counters are registered outside the grant loop and add no
logic to it.

Limit of high priority
----------------------

The arbiter counts the credits granted from the high-priority table since the last grant from the
low-priority table. ``HIGH_LIMIT`` is in units of 4 KB, 64 credits. When the count is nonzero and
at least ``HIGH_LIMIT`` x 64 credits and a low-table VL is eligible, the next data grant comes from
the low-priority table. A limit of 0 therefore lets one high-table packet through between low-table
grants, as in InfiniBand. ``HIGH_LIMIT`` 255 means no limit. The count is cleared at every
low-table grant and whenever no high-table VL is eligible.

Configuration
=============

Configuration packets are class 9 on the crossbar transmit stream. Each 128-bit word is one
command: no-op, register write, high table row write, low table row write or register read. Read
responses return on the receive stream as one-word packets. The command format, the register map
with reset values, and the rule that decides each write are given in the interface document.

Partition and MTU rules
-----------------------

A data VL partition must hold the largest packet of the configured MTU, which is the MTU plus 128
bytes of headers and CRCs, rounded up to whole credits (10 credits at the reset MTU of 512 bytes).
A VL15 partition must hold one management packet. The decoder refuses a partition write or an MTU
write that breaks this, and a partition that overlaps another or runs past the last credit.

A partition write is accepted only while the link is not UP and the receive buffer is idle, which
means it holds no packet and no read is in progress. The idle state is visible on
``xbar_rx_idle``. A partition is therefore never moved under a packet that is still waiting to be
read. The interface document lists every condition of acceptance (section Register map).

Link-disable bit
----------------

The link-disable bit of ``LINK_CTRL`` holds the link in DISABLED. Partitions are changed by setting
the bit, waiting for ``xbar_rx_idle``, writing them and clearing the bit. The partitions survive
the link-down, and training restarts when the bit is cleared.

VL15
----

VL15 packets have the highest priority in both directions. They are granted without a credit
check and read from the receive buffer before any data VL. Because the far end has no credit for
them, a VL15 packet that finds its partition full is dropped and counted in ``VL15_DROPS``. The
crossbar is expected to send VL15 sparsely, one management packet in flight at a time.

Sizes and margins
=================

Deskew depth
------------

One lane word lasts 1.241 ns, so each deskew entry buys about 1.2 ns of lane-to-lane skew. Part of
the depth is not available for skew. Deskew control reports an overflow at ``DESKEW_DEPTH`` - 2
entries, and the write pointer reaches the core through a source register and a two-stage
synchronizer (about 1.241 + 3 x 0.941 = 4.1 ns), which keeps about 3 entries in flight that the
core does not yet see.

.. list-table::
   :header-rows: 1

   * - DESKEW_DEPTH
     - entries for skew
     - skew tolerated (ns)
   * - 8 (smallest accepted)
     - 8 - 2 - 3 = 3
     - 3.7
   * - 16 (planned)
     - 16 - 2 - 3 = 11
     - 13.6
   * - 32 (largest accepted, chosen)
     - 32 - 2 - 3 = 27
     - 33.5

The first synthesis of the full design gave 36,518 cells (11,095 registers) at the planned depth of
16, and 42,758 cells (13,637 registers) at 32, against about 50,000 planned. The depth is therefore
set to 32, the value nearest the planned size, and the block tolerates about 33 ns of lane-to-lane
skew.

The core pops faster (0.941 ns) than any lane writes (1.241 ns, minus one cycle in 33), so once
aligned the FIFOs run near empty apart from the skew. Skew beyond the depth ends in a skew overflow
or a lane overflow, both of which take the link down, never in silent loss.

Transmit FIFO depth
-------------------

The lane output must find a word in every valid ``tx_clk`` cycle while the link is UP. The
striper sees a freed entry after the read pointer crosses to the core (one ``tx_clk`` register and
two core synchronizer stages, 1.241 + 2 x 0.941 = 3.1 ns), writes it in the next core cycle
(0.941 ns), and the lane output sees the new word after the write pointer crosses back (one core
register and two ``tx_clk`` stages, 0.941 + 2 x 1.241 = 3.4 ns). The round trip is about 7.5 ns,
or 6 ``tx_clk`` cycles, so 8 entries keep the lane output supplied with 2 entries to spare. The
striper needs 32 stripes in every 33 ``tx_clk`` cycles, which is 781.25 M stripes/s or 73.5% of
the core cycles, and fills idle slots with idle dwords.

Flow-control latency
--------------------

A received flow-control packet must change the arbiter's view of its VL's credit within 8 core
cycles after the stripe holding its LPCRC dword is popped from the deskew FIFOs. The path uses the
receive pipeline above without its realignment stage, because the delineation hands a
flow-control packet straight to the LPCRC check, and takes 5 cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded
   * - 1
     - pop into the deskew read register
   * - 2
     - de-interleave and delineation
   * - 3
     - LPCRC check and flow-control decode
   * - 4
     - FCCL register
   * - 5
     - eligibility register, used by the arbiter in cycle 6

The decode takes one packet per cycle, in the order in which the packets end. When two packets end
in one stripe, the second waits one cycle and takes 6. A packet that ends while another still
waits is also decoded a cycle late and takes 6. No packet waits longer. A wait starts at a stripe
that ends two packets, the second of which started there, so each packet that follows while the
wait lasts starts and ends in one stripe, and no stripe can then end two.

That leaves at least 2 cycles of margin. The far end's partitions are sized with the full 8 cycles.
Both limits are counted in core cycles and hold at both grades. Releases 3.0 and 3.1 add no stage
on this path, and the arbiter still updates its grant, weight count and eligibility in one cycle.

The grant follows the eligibility register in the next cycle when the round robin or a walk's
current entry serves the VL, and 5 cycles after it when the walk must read the VL's row (section
Table walk). A VL freed by a flow-control packet while it asks alone is therefore granted as below,
counted from the pop as cycle 1. The grant register is loaded at the end of the cycle given, and
``xbar_tx_grant`` is asserted in the next.

.. list-table::
   :header-rows: 1

   * - flow-control path
     - eligibility register
     - grant register, direct
     - grant register, through a row read
   * - the limit above
     - 8
     - 9
     - 13
   * - the design
     - 5
     - 6
     - 10
   * - the design, packet decoded a cycle late
     - 6
     - 7
     - 11

Partitions and the credit round trip
------------------------------------

At 100 Gb/s one 64-byte credit lasts 5.12 ns on the lanes. The fixed part of the credit round trip
(transmit pipeline, both PCS paths and the link, the far receive pipeline, the flow-control frame's
return and the 8-cycle flow-control latency) is about 50 ns, or 10 credits. To that come the times
that scale with the packet, here at the reset MTU of 512 bytes (largest packet 10 credits):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part of the loop
     - time (ns)
     - credits
   * - fixed round trip
     - 50
     - 10
   * - arrival of the packet before its commit (10 credits)
     - 51
     - 10
   * - read-out to the crossbar (40 words)
     - 38
     - 7
   * - freed credits below ``FC_THRESHOLD`` (up to 7)
     - 36
     - 7
   * - flow-control frame waiting behind a data frame (10 credits)
     - 51
     - 10
   * - total
     - 226
     - 44

One VL at full line rate therefore needs about 44 credits. VL0's 122 credits after reset cover
that with a factor of 2.8. A 15-credit partition holds one largest packet and caps one VL at
roughly 46 Gb/s, which is why VL0 alone keeps the large reset partition. With eight data VLs of
15 credits each, every VL holds at least one largest packet and the eight together hold 120
credits, so the link stays busy whenever several VLs have traffic.

A VL also stalls until the next periodic flow-control packet (2048 cycles, 1.93 us) when its
unreported freed credits are below ``FC_THRESHOLD`` but too many to leave room for the next
packet. This cannot happen when ``FC_THRESHOLD`` is at most P - B + 1 for a partition of P credits
and packets of up to B credits. The reset value of 8 meets this for VL0 (122 credits). Eight VLs of
15 credits at MTU 512 need ``FC_THRESHOLD`` of 6 or less, so that configuration also writes
``FC_THRESHOLD``.

Crossbar port budgets
---------------------

The crossbar's own flop-to-edge and edge-to-flop delays take 420 ps of each cycle at both grades,
with minimum delays of 0, because they do not shrink with the period. A crossbar input path then
has the period less 420 ps, the 30 ps of setup uncertainty, the capturing register's setup time
and the gap between the launch clock and the capture clock. The launch clock is the reference
register's late arrival and the capture clock the capturing register's early one, with 5% derates
on both and no common-path credit between them, so the gap grows with the insertion delay. An
output loses the same gap the other way. The derates on the data path come out of what is left.

.. list-table:: Crossbar input budget at 800 ps, worst path (ps)
   :header-rows: 1

   * - corner
     - launch clock
     - capture clock
     - gap
     - setup
     - inside the block
     - used
     - slack
   * - SS
     - 289.8
     - 247.6
     - 42.2
     - 17.1
     - 290.7
     - 238.6
     - +52.1
   * - TT
     - 219.0
     - 186.2
     - 32.7
     - 12.1
     - 305.2
     - 173.0
     - +132.2
   * - FF
     - 179.5
     - 151.9
     - 27.6
     - 8.0
     - 314.4
     - 137.8
     - +176.6

The port stages are sized to that. ``xbar_tx_valid`` and the transmit word reach only the
port stage's registers, the output registers are chosen without ``xbar_rx_ready``, and every output
leaves a register through its port buffer. The deepest input path left runs from
``xbar_rx_ready`` through the queue's pop into the receive queue's count and uses 238.6 ps at SS.
At the base grade every figure but the period is the same, so each path gains 141 ps. The figures
above are those of the final database of run r27 (``make slack-classes``).

Throughput budget
-----------------

The lanes carry 4 x 32 bits x 805.66 MHz x 32/33 = 100.0 Gb/s. The core side moves one 128-bit
word per cycle each way, 136 Gb/s at the base grade and 160 Gb/s at the fast grade, so the
crossbar streams need about three cycles in four at the base grade and five in eight at the fast
grade.
Framing, alignment markers and flow-control frames may take at most 5% of the lanes, so the goal
is at least 95 Gb/s of data packets, measured over every byte from LRH to VCRC on the data VLs.

The overheads are these:

* A data frame adds its frame start dword and the VCRC dword, of which the VCRC's two bytes are
  counted as data, so 6 bytes per packet.
* A flow-control frame is 3 dwords (12 bytes). One that starts at dword 0 of a stripe is followed
  by an idle dword, which adds 1 byte on average.
* Markers take 1 stripe in 1024 (0.1%).
* The periodic flow-control packets take 8 frames of 13 bytes in 2048 core cycles with eight VLs
  enabled (about 0.3% at the base grade and 0.35% at the fast grade), and one with VL0 alone.

With eight VLs of 15 credits each, every VL holds at most one or two packets of the MTU, so about
one flow-control frame follows each packet.

.. list-table:: Rate with one flow-control frame per packet (no GRH)
   :header-rows: 1

   * - payload (bytes)
     - PktLen (dwords)
     - B
     - lane bytes per packet
     - data bytes per packet
     - rate (Gb/s)
   * - 256
     - 70
     - 5
     - 288 + 13
     - 282
     - 93.7
   * - 384
     - 102
     - 7
     - 416 + 13
     - 410
     - 95.6
   * - 512
     - 134
     - 9
     - 544 + 13
     - 538
     - 96.6

The rates include the markers and leave out the periodic packets (about 0.3 Gb/s more with eight
VLs). The budget is met over the workload's mix of payloads, whose mean is near 384 bytes, with
little margin. A stream of only 256-byte packets on eight VLs of 15 credits would fall below the
goal, because the flow-control frames then cost almost as much as the framing. With VL0 alone and
its 122 credits, ``FC_THRESHOLD`` can be raised to 16 and the flow-control frames take about a
third as much.

Throughput at MTU 4096
----------------------

At an MTU of 4096 bytes a data partition needs 66 credits, so beside the 6 credits of VL15 only
one data VL can have a partition, of at most 122 credits. The receive direction is then limited by
that VL's credit loop and not by the lanes. A packet is read only after its commit, at one word per
core cycle. A flow-control packet sent while the next frame is arriving counts the open write as
occupied, while ABR does not yet count that frame, so it advertises a limit one frame lower. The
far end can therefore keep at most two packets of up to 61 credits in flight, or one larger packet.
One loop takes the arrival of its packets, the read-out of the last one, the fixed round trip of
about 50 ns and about 40 ns for the flow-control frame to wait behind an outgoing data frame.

.. list-table:: Receive rate at MTU 4096, one data VL of 122 credits
   :header-rows: 1

   * - B (credits)
     - packets per loop
     - loop at 941 ps (ns)
     - rate at 941 ps (Gb/s)
     - loop at 800 ps (ns)
     - rate at 800 ps (Gb/s)
   * - 50
     - 2
     - 790
     - 64.8
     - 762
     - 67.2
   * - 66
     - 1
     - 676
     - 50.0
     - 639
     - 52.9

The second workload of the testbench (``bench_gbps_mtu4096``) sends packets of 33 to 66 credits
on VL0 in both directions at once and reports the lower of the lane and crossbar rates. It should
therefore lie between the two rows, about 50 to 67 Gb/s, and higher at the fast grade, whose
read-out is shorter. The transmit direction alone, into a far end that reads at once, runs near
the line rate. The figure has no limit. A receive rate near 100 Gb/s at this MTU would need a
second partition of 66 credits, which the 128 credits of the buffer cannot hold beside VL15.

Floorplan
=========

The outline is 4:1 with the long edges north and south. It was drawn once at the RTL freeze from
the synthesized netlist, with every flop counted as its scan twin or with its scan multiplexer,
so that these cells and the ten macros filled 54% of the core. Release 2.0 keeps the outline,
pins, pin order and supply pins of release 1.1, so that the chip can swap the block in, and the
floorplan takes the die and core as fixed settings. The specification's goal caps the die at
21,700 um2.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells with scan, release 1.0 netlist (13,784 flops, 3,733 with a reset and a multiplexer)
     - 8,765
   * - the same for the netlist of release 3.2
     - 8,694
   * - 8 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,247
   * - 2 x ``fakeram7_64x28`` (14.63 x 6.0 um)
     - 176
   * - core, 290.52 x 71.28 um
     - 20,708
   * - die, 293.76 x 73.44 um
     - 21,574

The tie cells and the repair at the floorplan add about one point to the cells of the table. The
floorplan check holds the total at 54% within one point of the core, and the README gives its
figure for the present layout. The utilization after routing grows with the clock trees and
repair and is reported beside it.

Pins are placed by interface. Clocks, resets and test pins are on the west edge. The lanes are on
the south edge in the PCS's lane order, lane 0 westmost, with each lane's transmit pins beside its
receive pins. The crossbar pins are on the north edge.

The lane logic is not fenced into slices under its pins. Placement gathers the receive side of
all four lanes (aligners, deskew FIFOs, destriper and receive CRC) in the west third, next to the
clock pins and to each other, because the destriper reads every lane in each core cycle. The
transmit back end (striper, transmit lane FIFOs and lane outputs) fills the east third and the
south-east. The lane pins stand under their lanes' places in the PCS's order, 72.7 um apart, so
the inputs of lanes 1 to 3 and the outputs of lanes 0 to 2 cross up to about 230 um to their
registers. Those paths keep more than 400 ps of the lane budget (the run records give the
figures), and each lane clock tree spans only its own lane's registers.

The receive buffer macros stand flush against the north edge in the centre as four pairs, one
pair per bank. The two macros of a pair are mirrored (FN and N) so that both macros' pins face a
channel of about 10 um between them, which holds the bank's falling-edge registers and its hold
fixes. A pair is about 26.7 um wide. The crossbar output port is placed beside the buffer pairs
near the north pins. The crossbar input port, configuration decoder, arbiter and both table macros
are placed in the north-east.

Signal routing uses M1 to M7. Macro obstructions stop at M4, so routes pass over the macros on
M5 to M7. M8 and M9 belong to the top level's power.

Clock trees and scan
====================

Every clock tree starts at its pin and test clock mux on the west edge. In shift mode
``test_clk`` drives all six muxes through one BUFx12f, which the repairs leave alone.

* Each tree's root buffer stands beside its mux, because the mux is a weak driver.
* The core clock runs from its root on an M6 and M7 trunk with double spacing to the centre of
  the block and then as a balanced tree of BUFx12f and BUFx16f across it. The clock nets above
  the leaves are routed on M6 and M7 and are priced there when the tree is built. Most core
  registers hang six buffers below the mux.
* The macros' clock pins hang on this tree rather than on a separate macro tree, each macro on a
  BUFx16f of its own beside its pins. Each is fed from its leaf's input net where the macro then
  arrives no later than the registers' mean, and otherwise from the net one level up, so the
  macros are no longer the latest sinks. Macro and lockup latch pins hang only on leaves with no
  clock gate above them.
* Each lane clock runs on a trunk to its own registers, and the transmit clock along the south
  band.
* In shift mode a line of BUFx2 ahead of each lane and transmit mux's test input delays that tree
  by what it lacks against the core tree. The line is sized in shift mode itself, with the mux's
  own delay, and stops at the last buffer that keeps its tree no later than the core tree.

Every domain meets 80 ps of skew and 315 ps of insertion delay in both modes at every corner,
which leaves 10% of the 350 ps limit for later changes of the tree. Release 1.1 read 348.8 ps
(``test_clk`` in shift at SS), with a test clock port buffer of 35 ps, a root far from its mux,
seven buffers down to most registers, macros on a slow buffer below their leaf and delay lines
sized without the mux. The run records give the figures of each domain, mode and corner.

The macro inputs need 50 ps of hold, or 55 ps with the derate of a view that is typical only, at
every corner. The registers that drive macro inputs launch on the falling edge of ``core_clk``,
half a cycle (470 ps) after the rising edge at which the macro checks hold and half a cycle before
the edge at which it captures. After 55 ps of macro hold and 10 ps of hold uncertainty this leaves
about 400 ps of hold margin at every corner, so a macro clock that arrives early costs no hold,
and the setup path is a half cycle over a short wire.

Every flop is on a scan chain. A flop without a set or reset becomes its scan twin (``SDFH`` or
``SDFL``). The kit has no scan flop with a set or reset, so a flop with an asynchronous reset keeps
its cell and gets a scan multiplexer (``AO22x1``) in front of its D, which takes the chain's
input while ``scan_en`` is high and the functional input while it is low. One inverter gives the
multiplexers ``scan_en`` low-active. The reset stays released in test mode, because
``test_mode`` holds every reset synchronizer's output high. The synchronizers' own flops are
released by the reset pins, which the tester holds high.

Eight scan chains are first stitched by location within each domain after a first global
placement, and are balanced to within two flops. A chain changes domain only through a lockup
latch, because in shift mode the trees may still differ by up to 80 ps. Falling-edge flops,
including the flops with a reset behind an inverted core clock, head their chain segments.
Synchronizer stages are on the chains, but no chain ends on the first stage of a synchronizer or
changes domain right after one, so that the first stage feeds no cell but its own second stage
and the next flop's scan input.
The scan insertion lists every flop left off a chain with its reason, and the floorplan check
traces each of these provisional chains through the placed netlist and fails on a flop that is
neither on a chain nor listed.

Once the clock trees are built, and before the timing repair that follows them, the chains are
stitched again along the trees. A hop between flops on unrelated leaves takes the OCV derate on
the whole non-common part of the two clock paths, which the short scan hops cannot absorb. Each
chain keeps its share of every domain, its lockup latches and its scan ports, and the flops of a
domain are taken in a walk of its tree that finishes each subtree before the next. Consecutive
flops then share a leaf, or hang on neighbouring leaves (leaf nets driven by buffers on one
parent net), except where the walk leaves a subtree. Among the subtrees of one net the walk goes
from later to earlier clock arrival, and within a leaf from the flops farthest from its driver to
the nearest, so that a hop's capture clock arrives no later than its launch clock. The placed
wires give every pin of a leaf the same estimated arrival, so the distance stands in for it
there. Flops within 3 um of the same distance, and subtrees within 2 ps of the same arrival, are
taken nearest first to keep the hops short. A flop with a scan multiplexer opens its leaf where
there is one, because the multiplexer adds its delay to the hop from the leaf before. Each lockup
latch moves beside the flop that now precedes it and hangs on that flop's leaf. The report of
this stitching gives the final order of the chains. The sign-off build traces the final chains
through the final database against it and shifts through every one of them.

Hold fixes of all modes and corners together must stay at or under 3.5% of standard-cell area,
with the scan hops at or under 0.28 buffers per flop. Release 1.1 had 6.45% and 0.49, because its
chains were stitched before the trees. With the chains along the trees almost every hop stays on
one leaf, and the hold cells that remain stand mostly on inputs. An input port's hold cells cover
the register's late clock against the early clock of the reference pin that the port delays
count from. The spread of the port registers' arrival about their domain's mean is only 1 to 5
ps, and the gap is set by the derates on the clock paths, which have no common-path credit
against the reference pin, so it follows the insertion delay at about a sixth of it.

Cell choice and threshold voltage
=================================

Synthesis maps to LVT and SLVT cells of the slow corner, keeps every sequential cell LVT and bars
the kit's smallest cells (``xp`` and ``x1p``), the flops without a scan twin and the scan flops,
which only the scan swap places. The floorplan keeps that list.

The stages after the floorplan (placement repairs, the clock tree and the routed repairs) allow
the ``xp`` and ``x1p`` logic cells, which their repairs choose only for light loads and on which
the sign-off slew and capacitance limits hold. The HB delay cells stay out of those repairs,
because the repairs also took them as buffers: an HB1xp67 driving 17 fF in the scan enable tree
reached 398 ps of slew at SS against the limit of 320 ps, on nets that carry a constant in both
modes and that the flow's own timing therefore does not see. The hold ECO names its delay cells
itself and pads with them, because they give the most delay for their area (an HB1xp67 gives
about 9 ps at FF in 0.058 um2, against 0.073 um2 for a BUFx2). Those stages also keep out the
flops without a scan twin, the scan flops, the clock gates that the RTL instantiates and every
SLVT sequential cell.

After the hold ECO a leakage stage moves cells to a slower threshold by setup slack, on the routed
database without moving a cell or a wire: LVT cells to their RVT twins, and SLVT cells to their LVT
or RVT twins. Logic, buffers, hold cells and flops may move. The clock networks of both modes, the
buffer trees of ``scan_en`` and ``test_mode`` (whose constant nets no timing session sees), the
port buffers, the spare cells and the lockup latches never do. Every endpoint keeps at least 60 ps
of setup slack at every corner, or what it had if that was less, and 5 ps of hold. The 60 ps are
the 49 ps that release 1.1's functional ECO took from ``core_clk`` (+124.9 to +76.2 ps at SS) and
the 10 ps that the hold ECO keeps for rerouted wire, so a later ECO of that size still meets setup
without undoing the swap. At 800 ps some endpoints end near or under the margin, and a fresh
timing session of the same database reads them up to 1.2 ps apart, because the constraints pick
the crossbar ports' reference register when they are read. An endpoint may therefore lose up to
1.5 ps below 60 ps or below what it had, and the swapped database is timed again in a fresh
session of every mode and corner before it is kept.

SLVT stays at or under 35% of the cells, but the leakage bar binds far sooner. At SS an SLVT cell
leaks about 81 nW, an LVT cell 12.7 nW and an RVT cell 2.2 nW. Release 2.0's standard cells leaked
258.10 uW at SS with 818 SLVT cells, or 191.84 uW without them, so the bar of 542.78 uW leaves
room for (542.78 - 191.84) / 0.081 = 4,332 SLVT cells, about 8% of the cells. That budget is
checked on the clock tree's repaired database before routing starts, and the final leakage is
checked against the bar itself after the swap. The run records give the mix of LVT, RVT and SLVT
and the SLVT cells by unit.

Spare cells
===========

Spare gates stand in the layout for metal-only ECOs: 42 clusters, each of two INVx1, a BUFx2, a
BUFx4, a NAND2x1, a NOR2x1 and an AO22x1 with a low and a high tie cell that hold their inputs.
There are no spare flops, because a flop off the chains would break the scan check. Thirty
clusters stand on a grid of 10 by 3 over the core, and three more each among the cells of the
arbiter, the configuration decoder, the transmit credit and the receive credit logic, where
changes are most likely. They are placed after the scan stitching of the first global placement,
are dont_touch, and count apart from function and hold in every area figure (378 cells of
27.6 um2). The integration notes list them.

Targets of release 3.0
======================

Release 3.0 closes the layout at the fast grade's 800 ps behind release 2.0's abstract (outline,
pins, pin order and supply pins), and the same layout serves the base grade at 941 ps. No target
of release 2.0 is relaxed, and the power bars of release 2.0 stay, because one die serves both
grades. The project's own scripts measure the figures below from the workload's activity with the
macros apart.

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - setup and hold, both modes, SS, TT and FF with OCV
     - met at 800 ps and at 941 ps
   * - hold-fix cells, all modes and corners
     - at most 3.5% of cell area, scan hops at most 0.28 buffers per flop
   * - insertion delay, every domain, mode and corner
     - at most 315 ps, skew within 80 ps
   * - SLVT cells
     - at most 35% of cells, and within the budget below right after the clock tree's repair
   * - standard-cell leakage at SS
     - at most 542.78 uW
   * - standard-cell power on the workload at TT, base grade
     - at most 27.489 mW (the fast grade's is reported beside it)
   * - standard-cell area in all
     - at most 10,006.28 um2
   * - static IR drop, fast grade's activity
     - within the block's 1.5%

Release 2.0 also held the area without hold and spare cells to 9,361.28 um2, release 1.1's figure,
because it recovered area. That bar left 114 um2 for the speed and is replaced by the area in all
that this outline has routed without overflow, release 1.1's 10,006.28 um2. Every other target
holds unchanged: routing on M1 to M7, every flop on a chain, ``bench_gbps`` of at least 95 at both
grades, and the die within 21,700 um2.

Power
=====

The power grid uses M1 and M2 rails, M5 vertical straps every 2.7 um and M6 horizontal straps
every 5.4 um, and M7 vertical straps every 5.4 um that are the block's supply pins. The top level
feeds them where its M8 straps cross. Macros get M5 straps of 0.216 um every 1.35 um across their
M4 supply stripes, because each macro draws its current through those thin stripes.

Static IR drop must stay within 3% of the supply on each rail. The sign-off analysis takes each
macro's Liberty power at the workload's activity and adds 1.8 mW for each receive buffer macro and
0.4 mW for each table macro, and it takes the standard-cell power from the workload's activity.
Because the macros' Liberty power comes on top, the analysis charges a buffer macro about 7.6 mW
and a table macro about 3.4 mW, so the figures are pessimistic as well as estimates.

IR-drop budget
--------------

The drops of the block and of the chip's grid add, so the 3% per rail is split between them. The
block draws 96 mW on the workload over 21,570 um2, 4.4 W/mm2, or a current density J of
6.3 uA/um2 at 0.7 V on each rail. Its own grid, fed at the crossings of the top's M8 straps with
its M7 straps, takes 1.5% (10.5 mV). The chip's M8 and M9 and its bumps keep the other 1.5%.

The top's drop over the block can be estimated from J. An M9 strap of width w9 every s9 um per
net collects ``J * s9`` per um of its length and is fed by bumps ``p`` apart along it, so it drops
``J * rho * s9 * p^2 / (8 * w9)`` midway between bumps, with ``rho`` = 0.401 ohm per square on M8
and M9. M8 straps of width ``w8`` every 10.8 um per net carry the current between the M9 straps and
drop ``J * rho * 10.8 * s9^2 / (8 * w8)``. The chip must therefore provide, over the block:

.. list-table::
   :header-rows: 1

   * - item
     - requirement
     - drop at J = 6.3 uA/um2
   * - M8 straps, each net
     - at most 10.8 um apart, crossing every M7 strap pair of the block, at least 1.6 um wide
     - 0.85 mV (0.12%) with M9 every 20 um
   * - M9 straps, each net
     - at most 20 um apart and at least 4 um wide
     - 1.58 uV times ``p^2`` (p in um)
   * - bumps, each rail
     - at most 60 um apart along the M9 straps
     - 5.7 mV (0.81%) at p = 60 um
   * - vias, bump and package
     - the rest of the chip's share
     - at most 4 mV (0.57%)

This first-order estimate is the chip's budget, not a measurement. The block's figure comes from
the sign-off run named in the run records.

At the fast grade the block draws 106.8 mW on the workload at TT (run r27), or about 109.4 mW with
the macro powers above scaled by the clock ratio (941/800), since they are stated for 1.0625 GHz.
J rises by 1.14 to 7.2 uA/um2, and every item of the chip's share with it: 0.97 mV on M8, 6.50 mV
on M9 and bumps at 60 um, 4.56 mV in vias, bumps and package, 12.0 mV (1.72%) in all. With the
block's own 1.40% (sign-off at the fast grade's activity, about 1.44% with the scaled macro powers)
the sum would reach about 3.1%. The chip keeps its 1.5% at the fast grade with bumps at most 52 um
apart per rail over the block (4.9 mV on M9 and bumps, 10.4 mV in all), the other items unchanged. The block's
share is then unchanged at 1.5%.

Model checking
==============

The results of the Murphi models of the credit protocol and of the core pipeline from deskew pop
to grant are recorded here.

.. include:: model_checking.rst
