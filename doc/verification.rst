============
Verification
============

The block is verified by a self-checking top-level testbench (``tb/wezen_ll_tb.sv``) written from
the specification, by a reference model (``model/wezen_ll_model.py``) whose expected streams the
testbench reads for five cases, by two Murphi models of the credit protocol, and by the sign-off
command's checks of coverage, mutants, gate-level simulation and equivalence. Own checks cover
what the command does not: the four-state run after reset and the scan shift through every chain.

Testbench runs
==============

The lanes are looped back through a lane model with per-lane delay, clock phase, ppm offset and
fault injection, and a crossbar model follows the interface's request, grant and refresh rules.
Every run checks each delivered packet against what was sent, in order per VL, every FCTBS carried
on the lanes against the credits actually framed, every data grant against the last FCCL seen on
the lanes, at most two outstanding grants and the hold-off after a grant, and the port-level bound
of the flow-control path.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - workload
     - VL0 alone on 122 credits, then eight VLs of 15 credits, payloads of 256 bytes to the MTU,
       sparse VL15; prints ``FIGURE gbps``
   * - resets
     - each of the six resets alone in mid-traffic, and an access in the first cycle after each
   * - lane_errors
     - lane stop, missing marker, bad frame start; payload of marker values and frame start dwords
   * - crc_errors
     - VCRC and LPCRC errors, a changed PktLen, the error threshold
   * - skew
     - skew inside the tolerance of the chosen depth of 32, then beyond it
   * - ppm
     - +100 ppm and -100 ppm between the far end and the local clocks
   * - config
     - every register, 13 kinds of refused write, partitions through the link-disable bit, a
       partition write behind a link-disable write, a write refused while packets are held
   * - vl15
     - VL15 back to back at a full partition
   * - xbar_gap
     - crossbar valid gaps inside granted packets
   * - grants
     - single-packet queues, held data while flow-control packets fall due, credit-blocked VLs
   * - tables
     - traffic before and after the tables, weights, one VL in a 32-row table at line rate
   * - abort
     - core resets with grants outstanding

The twelve runs take about 20 s together in Verilator. Coverage over them is 98.3% of lines and
98.2% of branches.

Mutants
=======

The last mutant run caught 26 of 30 mutants over all modules and 19 of 20 in control logic. The
survivors, each of which still wants a better test:

* ``wl_config_decoder``: one low-table bitmap bit (VL1, row 27) stuck at 1. It shows only when
  row 27 is VL1's only row and VL1 is the only busy VL.
* ``wl_link_control``: bit 3 of the sent-TS2 increment inverted. The count still reaches 16 in 16
  steps, so the mutant is likely equivalent, but it is not proved.
* ``wl_clock_gate``: the clock of one deskew entry's gate inverted, which captures the same data
  half a cycle apart. An RTL simulation cannot see it.
* ``wl_cfg_counter``: the saturation constant changed, which needs about 65,000 errors to show.
* ``wl_lane_aligner`` (control): lane 2 writes its deskew FIFO before lock.

Known weaknesses
================

* The far end is the block itself, so flow-control packets with an op above 1 or a VL above 7, and
  bad training words, are never received.
* Arbitration is checked by shares and by the limit of high priority, not grant by grant, and the
  round-robin order of the receive stream is not checked.
* The charged length of a grant is checked through the credit conformance of each grant and the
  absence of overflow drops, not directly.
* The ppm run drifts by only about one word per phase.
* The flow-control bound is checked only while one VL asks alone.
* A core reset releases every undelivered packet, so the scoreboard allows their loss there.
* If the only row that names the pending VLs of a table holds an entry with bad parity, that
  table stops granting. This follows from the design and is not tested.
* Flops with an asynchronous reset (3,592 of 13,637) stay out of the scan chains, because the
  kit's scan flops have no reset.
