==================
Wezen-LL interface
==================

The block ``wezen_ll`` has one parameter and the ports below. Every crossbar port is registered
inside the block and timed on ``core_clk``. The lane ports are timed on their own lane clocks. The
behaviour behind the ports, and the clock periods, are given in the Wezen-LL specification.

.. list-table:: Parameter
   :header-rows: 1
   :widths: 20 12 68

   * - parameter
     - default
     - meaning
   * - ``DESKEW_DEPTH``
     - 32
     - entries per deskew FIFO, 8, 16 or 32

Ports
=====

.. list-table:: Clocks and resets (west edge)
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit reset, active low
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1 each
     -
     - recovered clock of lane N
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1 each
     - async
     - reset of lane N, active low

.. list-table:: Test (west edge)
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``test_clk``
     - in
     - 1
     -
     - shift clock, drives all six trees when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``test_clk`` and holds every synchronized reset released
   * - ``scan_en``
     - in
     - 1
     - test_clk
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - test_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test_clk
     - scan chain outputs, tied low in the RTL and connected when the chains are stitched

.. list-table:: Receive lanes (south edge, lane 0 westmost)
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 32 each
     - rx_clkN
     - lane word
   * - ``rx_valid0`` to ``rx_valid3``
     - in
     - 1 each
     - rx_clkN
     - lane word valid

.. list-table:: Transmit lanes (south edge, beside the same lane's receive pins)
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``tx_data0`` to ``tx_data3``
     - out
     - 32 each
     - tx_clk
     - lane word
   * - ``tx_valid0`` to ``tx_valid3``
     - out
     - 1 each
     - tx_clk
     - lane word valid, the same on all four lanes

.. list-table:: Crossbar receive stream (north edge)
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``xbar_rx_valid``
     - out
     - 1
     - core_clk
     - a word is offered
   * - ``xbar_rx_ready``
     - in
     - 1
     - core_clk
     - the crossbar takes the word
   * - ``xbar_rx_data``
     - out
     - 128
     - core_clk
     - packet word, byte 0 in bits [127:120]
   * - ``xbar_rx_vl``
     - out
     - 4
     - core_clk
     - VL of the packet, or ``4'hE`` for a register-read response
   * - ``xbar_rx_sop``
     - out
     - 1
     - core_clk
     - first word of a packet
   * - ``xbar_rx_eop``
     - out
     - 1
     - core_clk
     - last word of a packet
   * - ``xbar_rx_dwords``
     - out
     - 2
     - core_clk
     - valid dwords in the word minus 1, meaningful with eop, 3 on other words
   * - ``xbar_rx_idle``
     - out
     - 1
     - core_clk
     - the receive buffer holds no packet and no read is in progress

.. list-table:: Crossbar transmit stream (north edge)
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``xbar_tx_req``
     - in
     - 10
     - core_clk
     - bit c requests class c (0 to 7 data VL c, 8 VL15, 9 configuration)
   * - ``xbar_tx_req_credits``
     - in
     - 70
     - core_clk
     - bits [7c+6:7c] give the credits B of class c's head packet
   * - ``xbar_tx_grant``
     - out
     - 1
     - core_clk
     - one-cycle grant
   * - ``xbar_tx_grant_class``
     - out
     - 4
     - core_clk
     - granted class, 0 to 9, valid with the grant
   * - ``xbar_tx_abort``
     - out
     - 1
     - core_clk
     - every grant is withdrawn (section Abort)
   * - ``xbar_tx_valid``
     - in
     - 1
     - core_clk
     - a word is offered
   * - ``xbar_tx_ready``
     - out
     - 1
     - core_clk
     - the block takes the word
   * - ``xbar_tx_data``
     - in
     - 128
     - core_clk
     - packet word, byte 0 in bits [127:120]
   * - ``xbar_tx_vl``
     - in
     - 4
     - core_clk
     - VL of the packet, ignored for configuration packets
   * - ``xbar_tx_sop``
     - in
     - 1
     - core_clk
     - first word of a packet
   * - ``xbar_tx_eop``
     - in
     - 1
     - core_clk
     - last word of a packet
   * - ``xbar_tx_dwords``
     - in
     - 2
     - core_clk
     - valid dwords in the word minus 1, meaningful with eop, ignored for configuration packets

.. list-table:: Status (north edge)
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``xbar_link_up``
     - out
     - 1
     - core_clk
     - the link is UP

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``xbar_*``
     - core_clk
     - 0 to 0.420
     - 0.420
   * - ``rx_data*``, ``rx_valid*``
     - rx_clkN
     - 0 to 0.450
     -
   * - ``tx_data*``, ``tx_valid*``
     - tx_clk
     -
     - 0.450

The minimum input delay is 0, so inputs are hold-fixed inside the block. Resets and
``test_mode`` are asynchronous or static. The delays hold at both speed grades, because they are
the crossbar's and the PCS's own flop-to-edge and edge-to-flop times. At the fast grade's 800 ps
a crossbar input therefore keeps about 290 ps inside the block at SS, against 431 ps at the base
grade (specification, section Crossbar port budgets).

``xbar_tx_ready`` is registered and counts a word for every cycle in which it is high. It falls
once three words are held and none leaves, and rises in the cycle after one leaves. It stays high
while words leave as fast as they arrive.

Crossbar transmit stream
========================

A port value "in cycle n" is the value present between the rising edges of ``core_clk`` that
start and end cycle n. The block samples it at the rising edge that ends cycle n.

Requests and grants
-------------------

The crossbar holds ``xbar_tx_req[c]`` high while class c has a packet waiting, and presents that
head packet's credits B (1 to 66, one credit per 16 dwords or part of them) on
``xbar_tx_req_credits[7c+6:7c]``. The
credits of VL15 and configuration are not checked. The block answers with ``xbar_tx_grant`` high
for one cycle and the class on ``xbar_tx_grant_class``. Grants follow the class priority and the
VL arbitration of the specification: VL15, then configuration, then the data VLs. A request of
cycle n takes part in the choice of cycle n+2, whose grant is asserted in cycle n+3. Data VLs and
VL15 are granted only while ``xbar_link_up`` is high or in the cycle in which it falls, and such a
packet is accepted and discarded. Configuration is granted in every link state.

For a grant in cycle g the crossbar must present, from cycle g+2 on, the request and credits of
that class as they stand after the grant: the next head packet, or the request low. The block
never grants the same class in cycles g+1 to g+4, so a stale request is never granted. The hold-off
is longer than the refresh because the block registers both the request and the eligibility, and it
limits one class to one grant in 5 cycles, which packets of 5 words or more never notice.

A grant is outstanding from its grant cycle until the eop word of its packet is accepted. At most
two grants are outstanding. The block gives no grant while ``xbar_tx_abort`` is high.

Packets
-------

The crossbar sends granted packets in grant order, each as one packet on ``xbar_tx_*``. A word
moves when ``xbar_tx_valid`` and ``xbar_tx_ready`` are both high. The first word has
``xbar_tx_sop``, the last has ``xbar_tx_eop`` with ``xbar_tx_dwords`` giving its valid dwords
minus 1. A data or VL15 packet carries PktLen dwords from LRH to ICRC and no VCRC, starting at
byte 0 of its first word. Its VL (``xbar_tx_vl`` and the LRH) is the granted class, VL15 for class
8. The crossbar may offer the first word from cycle g+1 on. A word belongs to a grant given before
the cycle in which it is accepted, never to one given in that cycle. Words that belong to no grant
are accepted and discarded.

Once the first word of a granted packet is accepted, ``xbar_tx_valid`` must stay high in every
cycle up to and including the cycle in which the eop word is accepted. ``xbar_tx_ready`` may be
low in any cycle, and the offered word must then stay stable. The rule exists because a frame on
the lanes cannot pause. When ``xbar_tx_valid`` drops inside a packet, the block completes the
frame on the lanes with fill dwords and an inverted VCRC, so the far end drops it, counts
``XBAR_GAP_ERRORS``, and accepts and discards the rest of that packet when it arrives. The grant
still ends with that packet's eop.

While the link is not UP, granted data and VL15 packets are accepted and discarded.
Configuration packets are always decoded.

Abort
-----

``xbar_tx_abort`` is high while the core is in reset and for 2 cycles after the synchronized
core reset is released. When it rises, the crossbar must drop every grant it holds, including the
grant of a partly sent packet. While it is high the crossbar sends no word and the block gives no
grant. When it falls, the block holds no grant and expects no word. The crossbar requests again
from its queues, starting any packet from its first word.

Example
-------

VL0 has two packets waiting (5 and then 9 credits) and VL3 one packet (7 credits). Both VLs are
eligible, and the VL0 packet is 70 dwords, 18 words.

.. list-table::
   :header-rows: 1
   :widths: 7 8 10 8 10 8 8 9 32

   * - cycle
     - req[0]
     - credits VL0
     - req[3]
     - credits VL3
     - grant
     - class
     - outstanding
     - note
   * - 0
     - 1
     - 5
     - 1
     - 7
     - 1
     - 0
     - 1
     - VL0 granted
   * - 1
     - 1
     - 5
     - 1
     - 7
     - 1
     - 3
     - 2
     - VL0 masked, its request is stale, VL3 granted
   * - 2
     - 1
     - 9
     - 1
     - 7
     - 0
     -
     - 2
     - VL0 shows its next head, VL3 masked, first word of the VL0 packet (sop) accepted
   * - 3
     - 1
     - 9
     - 0
     - x
     - 0
     -
     - 2
     - VL3 empty from cycle 1+2, two grants outstanding
   * - 4 to 18
     - 1
     - 9
     - 0
     - x
     - 0
     -
     - 2
     - words 2 to 16 of the VL0 packet, valid high in every cycle
   * - 19
     - 1
     - 9
     - 0
     - x
     - 0
     -
     - 2
     - eop of the VL0 packet accepted
   * - 20
     - 1
     - 9
     - 0
     - x
     - 0
     -
     - 1
     - sop of the VL3 packet, VL0 may be granted again from here on

The cycle of the next grant after an eop is not fixed. The block guarantees only the rules
above.

Crossbar receive stream
=======================

The block offers a word with ``xbar_rx_valid`` and the crossbar takes it with ``xbar_rx_ready``.
Once offered, a word stays on the port unchanged until it is taken. A data or VL15 packet is
delivered as PktLen dwords from LRH to ICRC, without the VCRC, from byte 0 of its first word, with
``xbar_rx_vl`` set to its VL. The dwords of the last word beyond ``xbar_rx_dwords`` carry no
meaning. ``xbar_rx_valid`` may drop between the words of a packet, and the crossbar must not rely
on a packet arriving in consecutive cycles. Only packets with a good VCRC are delivered, VL15
first and then the data VLs in round robin, each VL in arrival order.

A register read is answered by a one-word packet on the same stream, with ``xbar_rx_vl`` =
``4'hE``, sop and eop both 1 and ``xbar_rx_dwords`` = 3.

.. list-table:: Register-read response word
   :header-rows: 1

   * - bits
     - content
   * - [127:112]
     - ``16'hC5E0``
   * - [111:108]
     - 0
   * - [107:96]
     - register address
   * - [95:32]
     - 0
   * - [31:0]
     - register value

A response is never placed inside a packet. Responses leave in the order of their commands. As
an example, a read of ``MTU`` after reset is answered with
``128'hC5E0_0001_0000_0000_0000_0000_0000_0002``.

``xbar_rx_idle`` is high when the receive buffer holds no packet, committed or being written, and
no read is in progress. Partition writes are accepted only while it is high and the link is not
UP.

Configuration packets
=====================

A configuration packet is a packet of class 9 on the transmit stream. Every 128-bit word is one
command, decoded in order.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - field
   * - [127:124]
     - command
   * - [123:112]
     - address
   * - [111:32]
     - 0
   * - [31:0]
     - data

.. list-table:: Commands
   :header-rows: 1
   :widths: 10 25 65

   * - command
     - name
     - action
   * - 0
     - no-op
     - none
   * - 1
     - register write
     - writes data to the register at address, or refuses it
   * - 2
     - high table row write
     - writes data[27:0] into row address of the high-priority table
   * - 3
     - low table row write
     - writes data[27:0] into row address of the low-priority table
   * - 4
     - register read
     - returns the register at address as a response word
   * - 5 to 15
     - none
     - refused

A table row write carries one row in data[27:0], in the row format of the specification (section
Arbitration tables). The parity bits of the data are ignored, and the decoder stores the computed
parity. Bits [28] and [29] are a test feature. When bit 28 is set, the decoder stores entry 0 with
its parity inverted, and bit 29 does the same for entry 1, so that the arbiter finds the entry bad
as if it had a soft error (specification, section Entry parity). Bits [31:30] are ignored. Rows 0
to 31 are accepted and higher rows are refused. A table becomes valid when a row with an end flag is written, and it
ends at the row most recently written with an end flag. An end flag in entry 0 ends the table
after entry 0 of that row. A table's valid flag is cleared only by core reset.

As an example, the command word that sets the link-disable bit is
``128'h1000_0000_0000_0000_0000_0000_0000_0001``, and a read of ``STATUS`` is
``128'h4110_0000_0000_0000_0000_0000_0000_0000``.

The decoder takes one command at a time. While a response cannot leave, it holds
``xbar_tx_ready`` low. A read that follows a write in the same packet returns the written value.

Register map
============

Every register is 32 bits on the interface. Bits not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 13 17 17 13 40

   * - address
     - name
     - bits
     - reset
     - a write is refused when
   * - ``0x000``
     - LINK_CTRL
     - [0] link_disable
     - 0
     - never
   * - ``0x001``
     - MTU
     - [2:0] MTU code
     - 2
     - the code is 0, 6 or 7, or any nonzero data-VL partition is smaller than the new MTU needs
   * - ``0x002``
     - HIGH_LIMIT
     - [7:0] limit of high priority, in 4 KB
     - 0
     - never
   * - ``0x003``
     - FC_THRESHOLD
     - [6:0] credits
     - 8
     - the value is 0
   * - ``0x004``
     - ERR_THRESHOLD
     - [7:0] errors
     - 16
     - the value is 0
   * - ``0x010`` + v
     - PARTITION VLv (v 0 to 7)
     - [6:0] base, [15:8] size
     - VL0 ``0x7A00``, others 0
     - see the partition rules below
   * - ``0x01F``
     - PARTITION VL15
     - [6:0] base, [15:8] size
     - ``0x067A``
     - see the partition rules below
   * - ``0x100`` to ``0x108``
     - counters
     - [15:0]
     - 0
     - always (read only)
   * - ``0x110``
     - STATUS
     - [12:0]
     - 0
     - always (read only)

A write to any other address is refused. A refused write changes nothing and counts
``CONFIG_REFUSED``. A read of an address outside the map is also refused and counted, and its
response carries the value 0.

.. list-table:: MTU codes
   :header-rows: 1

   * - code
     - MTU (bytes)
     - largest packet (credits)
   * - 1
     - 256
     - 6
   * - 2
     - 512
     - 10
   * - 3
     - 1024
     - 18
   * - 4
     - 2048
     - 34
   * - 5
     - 4096
     - 66

A partition write is refused unless all of these hold:

* ``xbar_link_up`` is low and ``xbar_rx_idle`` is high.
* For a data VL the size is 0 or at least the largest packet of the current MTU, and for VL15 the
  size is at least 6.
* Base plus size is at most 128.
* A nonzero partition does not overlap any other nonzero partition.

``HIGH_LIMIT``, ``FC_THRESHOLD`` and ``ERR_THRESHOLD`` act as given in the specification
(sections Limit of high priority, Flow-control generator and CRCs).

Counters and status
-------------------

Counters are 16 bits, saturate at ``16'hFFFF``, and are cleared only by core reset.

.. list-table::
   :header-rows: 1
   :widths: 13 27 60

   * - address
     - counter
     - counts
   * - ``0x100``
     - VCRC_ERRORS
     - data frames with a bad VCRC, or with a length that differs from the LRH PktLen plus 1
   * - ``0x101``
     - LPCRC_ERRORS
     - flow-control frames with a bad LPCRC
   * - ``0x102``
     - FRAME_ERRORS
     - frame errors (bad frame start dword, non-idle dword after a frame end in the same stripe)
   * - ``0x103``
     - VL15_DROPS
     - VL15 packets dropped at a full VL15 partition, except frames with a length mismatch
   * - ``0x104``
     - OVERFLOW_DROPS
     - data packets dropped at a partition that is empty or lacks the free credits, except frames
       with a length mismatch, which count only in VCRC_ERRORS
   * - ``0x105``
     - XBAR_GAP_ERRORS
     - granted packets whose ``xbar_tx_valid`` dropped before the eop
   * - ``0x106``
     - CONFIG_REFUSED
     - refused configuration commands (writes, row writes, reads outside the map, unknown
       commands)
   * - ``0x107``
     - LINK_DOWNS
     - transitions of the link out of UP
   * - ``0x108``
     - TABLE_PARITY_ERRORS
     - table entries found with bad parity, each once until its row is written again

.. list-table:: STATUS (``0x110``)
   :header-rows: 1

   * - bit
     - meaning
   * - [0]
     - link UP
   * - [1]
     - receive buffer idle (as ``xbar_rx_idle``)
   * - [2]
     - high-priority table valid
   * - [3]
     - low-priority table valid
   * - [4]
     - receiver aligned
   * - [5]
     - parity flag, a table entry with bad parity was found since core reset
   * - [6]
     - table of the first bad entry, 0 high-priority, 1 low-priority
   * - [11:7]
     - row of the first bad entry
   * - [12]
     - entry of the first bad entry, 0 or 1

Bits [12:5] are set when the first bad table entry is found and are cleared only by core reset.

Lane formats
============

Lane words and stripes
----------------------

Lane words are valid when ``rx_validN`` or ``tx_validN`` is 1. Each receive lane has its own
valid. On transmit, ``tx_valid0`` to ``tx_valid3`` are low together in exactly one ``tx_clk``
cycle of every 33 (the PCS gearbox gap), and in every valid cycle the four lanes carry the four
words of one stripe.

Byte k of the link stream travels on lane k mod 4. Lane i carries stripe bytes i, 4+i, 8+i and
12+i, the first in lane bits [31:24]. As an example, a stripe whose dword 0 is the frame start
``32'hFB1047F6`` puts ``8'hFB`` in bits [31:24] of lane 0, ``8'h10`` on lane 1, ``8'h47`` on lane
2 and ``8'hF6`` on lane 3. Stripe dword j is
``{lane0[31-8j -: 8], lane1[31-8j -: 8], lane2[31-8j -: 8], lane3[31-8j -: 8]}``.

Control words
-------------

Training words and markers fill whole lane words and are never striped.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - word
     - value on lane i
     - use
   * - TS1
     - ``{16'hBC01, 8'(i), 8'h4A}``
     - training, the sender's receiver is not aligned, and while disabled
   * - TS2
     - ``{16'hBC02, 8'(i), 8'h4A}``
     - training, the sender's receiver is aligned
   * - AM
     - ``32'hC3A55A3C``
     - alignment marker, on all four lanes in one stripe

Dwords in the stream
--------------------

Between marker stripes the lanes carry a stream of dwords, in stripe order.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - dword
     - value
     - note
   * - IDLE
     - ``32'h07070707``
     - fills every gap between frames
   * - frame start
     - ``{8'hFB, type[3:0], length[11:0], check[7:0]}``
     - check = ``8'hFB`` ^ ``{type, length[11:8]}`` ^ ``length[7:0]`` ^ ``8'h5A``
   * - fill
     - ``32'h00000000``
     - completes a data frame whose crossbar data stopped early

.. list-table:: Frames
   :header-rows: 1
   :widths: 18 14 14 54

   * - frame
     - type
     - length
     - dwords after the frame start
   * - data
     - 1
     - PktLen + 1 (7 to 1057)
     - the packet's PktLen dwords from LRH to ICRC, then ``{VCRC[15:0], 16'h0000}``
   * - flow control
     - 2
     - 2
     - ``{op[3:0], FCTBS[11:0], VL[3:0], FCCL[11:0]}``, then ``{LPCRC[15:0], 16'h0000}``

Flow-control op 0 is a normal update and op 1 an initialization. A flow-control packet with any
other op, or with a VL above 7, is ignored after its LPCRC check. Examples of frame start dwords:
a data frame of a 70-dword packet is ``32'hFB1047F6``, a flow-control frame ``32'hFB200283``.

A stripe holds at most one frame start. A frame may start in the stripe in which the previous
frame ended, provided that no other frame started in that stripe. The VCRC and LPCRC, the marker interval and the receiver's checks of these
formats are given in the specification (sections CRCs and Framing).

Contention and ordering
=======================

Where two requests meet on one address or resource, the outcome is fixed as below, or the order is
free and the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - Configuration row write and the arbiter's prefetch on one table port
     - The write goes first and the prefetch waits one cycle. The next read of that row returns
       the new row, and the bitmap changes with the write. A read of the row that is already in
       flight is discarded, and the walk never grants from it (release 1.1).
   * - Read and write of the same receive-buffer bank in one cycle
     - Both proceed on the macros' separate ports. A word is never read in the cycle it is
       written, because a packet is read only after its commit.
   * - Flow-control frame and data frame on the transmit lanes
     - Flow-control frames go between data frames, never inside one. A pending flow-control frame
       goes before the next data frame.
   * - Flow-control requests of several VLs
     - The lowest VL goes first.
   * - Marker slot and a frame in progress
     - The marker stripe takes its slot and the frame continues in the next stripe.
   * - VL15 and data VLs
     - VL15 goes first, both for transmit grants and for reads from the receive buffer.
   * - Configuration and data requests
     - Configuration is granted ahead of the data VLs and behind VL15.
   * - Grant and received flow-control update for the same VL in one cycle
     - Both take effect: the grant adds to the granted count and the flow-control packet sets
       FCCL. Eligibility in the next cycle reflects both.
   * - Register-read response and a receive packet on ``xbar_rx_*``
     - Either may go first. A response never goes inside a packet.
   * - Counter event and a read of that counter in one cycle
     - The response holds the value before or after the event. The order is free.
   * - Partition write and packets waiting in the receive buffer
     - The write is refused while any packet is held or being read.
   * - Configuration packet and the link-down flush
     - The configuration packet is decoded. Data and VL15 packets are discarded.
   * - Grant and ``xbar_tx_abort``
     - No grant while abort is high. Grants outstanding when it rises are withdrawn.

Reset of one domain
===================

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - core reset
     - transmit reset
     - lane N reset
   * - ``xbar_tx_grant``
     - low
     - configuration only (link not UP)
     - configuration only (link not UP)
   * - ``xbar_tx_ready``
     - low
     - data and VL15 packets accepted and discarded, configuration decoded
     - as for transmit reset
   * - ``xbar_tx_abort``
     - high (section Abort)
     - low
     - low
   * - ``xbar_rx_valid``
     - low
     - committed packets still delivered
     - committed packets still delivered
   * - ``xbar_rx_idle``
     - low
     - reflects the buffer
     - reflects the buffer
   * - ``xbar_link_up``
     - low
     - low
     - low
   * - ``tx_data*``, ``tx_valid*``
     - valid low (FIFOs held)
     - valid low (FIFOs held)
     - TS1 stripes (training)
   * - ``rx_data*``, ``rx_valid*``
     - ignored (deskew FIFOs held)
     - taken, deskew hunts for markers again
     - lane N ignored, the others taken

A core reset also returns every register to its reset value, clears the counters and the table
valid flags, and loses every packet in the receive buffer. A transmit or lane reset keeps the
configuration, counters and committed packets, and the link trains again after release. In the
first cycle after a reset ends every port follows its normal rules. After a core reset the
crossbar requests again once ``xbar_tx_abort`` has fallen, and requests seen while it is high are
ignored.
