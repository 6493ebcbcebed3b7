===============================================
r30: the cases at the full MTU on release 3.0
===============================================

Run r30 played the testbench with the cases at the full MTU (verification page, section Cases at
the full MTU) on release 3.0's RTL at both grades, ran each planted fault of the new cases, and
read the two failures to their cause. The layout of release 3.0 was first rebuilt from a clean
build folder at 01cbe52 and again at b816490, after the constraints took the sign-off command's
folder from a variable, and both builds gave the same ``8_vt.def``, ``8_vt.v`` and ``8_vt.spef``
(md5 8166deb0, 62584f95 and 400620f6).

Bench on release 3.0
====================

::

    signoff run signoff/wezen_ll.toml --only bench -j 4
    FAIL  bench        19 of 21 items passed, 144 s
            fail run/test=crc_errors: BENCH FAIL (2 errors)
            fail run/test=config: BENCH FAIL (1 errors)
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_gbps=95.1 bench_gbps_mtu4096=65.4

The ten other runs pass, and ``bench_gbps`` is unchanged. The two failures repeat at 0.941 ns and
on release 3.0's synthesized and final netlists, from every start, at both grades (at 5776b2d, with
``signoff/pending`` in place)::

    signoff run signoff/wezen_ll.toml -D work=build/flow --only bench,gatesim -j 5
    OPEN  bench        19 of 21 items passed, 423 s
    OPEN  gatesim      20 of 24 items passed, 577 s
    signoff run signoff/wezen_ll_base.toml -D work=build/flow --only bench,gatesim -j 5
    OPEN  bench        19 of 21 items passed, 416 s
    OPEN  gatesim      20 of 24 items passed, 574 s

The four open items of gatesim are crc_errors and config on each netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - first failing line, 0.8 ns
   * - crc_errors
     - ``31327.341 ns BENCH ERROR: frame longer than its LRH packet length, which gives 2 credits,
       moved OVERFLOW_DROPS from 1 to 2``
   * - config
     - ``22745.741 ns BENCH ERROR: VL 5 freed by an FC packet at 22731.615 ns and not granted
       within 13.903 ns``

Frame counted twice
===================

The partner sends a frame of 1,056 dwords with a good VCRC whose LRH gives 32 dwords, behind a 4 KB
packet that the stalled crossbar holds, so 56 of VL0's 122 credits are free. The receive CRC stage
passes the frame's own length to the buffer as its credits (66), so the buffer refuses the frame at
its start and counts ``OVERFLOW_DROPS``. At the frame's end the stage's LRH length check fails and
``VCRC_ERRORS`` counts the same frame again. The specification took B from the LRH (2 credits), by
which the frame fits and is dropped only at its end, and it did not say how such a frame is
counted. The buffer never wrote the frame, so nothing was overwritten.

The fix counts a refusal only when the packet's LRH length check passes. It is release 3.1's
functional ECO (run r31), and the specification now takes B from the frame start and counts such a
frame once. With the patch on release 3.0's RTL every run but config passes.

Late grant through the table walk
=================================

In case mtu1024, VL5 asks alone, the low-priority table's walk stands in row 1 on VL3's entry, and
the high-priority table is valid with no VL of it asking. A flow-control packet frees VL5, and the
grant comes 15.726 ns after it, 1.8 ns past the bound of the flow-control path with one row read
(13.903 ns). A trace of the arbiter, bound into a scratch build of the bench, gave these cycles,
C0 being the first with VL5 in the eligibility register:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - arbiter and low-priority walker
   * - C0
     - ``eligible`` and ``available`` hold VL5, ``candidate`` 0
   * - C1
     - ``candidate`` holds VL5 (a register of the arbiter)
   * - C2
     - ``useful_rows`` holds row 2 (a register of the walker)
   * - C3
     - ``target_valid`` and ``target_row`` 2 (registers), read requested
   * - C4
     - read issued to the table macro
   * - C5
     - read data into the prefetch register
   * - C6
     - prefetch register into the current row
   * - C7
     - current entry VL5, pick; the grant is seen on the next falling edge

The same cycles follow with the high-priority table forced invalid. The specification (section
Table walk) has the walk find the next useful row from the row bitmap "in the same cycle" and move
"at once" to the next entry of an eligible VL. The RTL takes three register stages for that row
choice, so the design departs from the specification by three cycles. The two cycles of the read
match section Entry parity. The two cycles from the read data to the pick are not stated by the
specification, and the bench's allowance of two cycles for the row read leaves none for them, so
the check also rests on an assumption that the specification does not give.

A patch that takes the row from the arbiter's candidate before its register and makes
``useful_rows`` and the target row combinational passes every run at both grades, with 0.49 ns to
spare at 0.8 ns and 0.07 ns at 0.941 ns. It was not made as an ECO. The ECO stage's difference
refused it, because it removes 228 register endpoints of the placed netlist, and in its rewiring
form it would move the inputs of the row mask's gates from eight flops' outputs to their inputs,
which the stage can only rebuild from spare gates (about 300 gates against 294 spares). Its timing
was not run. The case stays in as a listed miss (``signoff/pending``).

As a trial for the next release, the RTL with both patches was laid out anew with ``make vt`` in
a scratch checkout of 5da16be with a build folder of its own, through the same flow, settings and
kept floorplan. It reached the Vt stage with no endpoint under its margins: the hold ECO padded
nothing, and the worst setup at SS of the functional mode at 800 ps was +22.5 ps after the swap
(+52.1 ps in release 3.0), with hold +32.3, +19.5 and +10.7 ps at SS, TT and FF. Leakage at SS
was 346.98 uW, SLVT 2.80% of the cells, and the synthesis had 13,975 registers, 76 fewer than
release 3.0. No sign-off run, own check or gate-level run was made on it.

Planted faults
==============

Each fault below is a patch of the RTL that the sign-off configuration of release 3.1 plants in the
ECO's patched copy (``[[fault]]`` in ``signoff/wezen_ll_eco.toml``). With each one applied, release
3.0's bench passed all twelve runs, and the bench of release 3.1 fails the named run (sign-off
command, ``--only faults``).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - fault
     - run
     - first failing line
   * - ``length_drop_undone``: the refusal counted again
     - crc_errors
     - ``frame longer than its LRH packet length, which gives 2 credits, moved OVERFLOW_DROPS from 1 to 2``
   * - ``mtu_4096_floor_68``: MTU 4096 partitions need 68 credits
     - grants
     - ``partitions not filled within 8000 ns with the receive stream stalled``
   * - ``mtu_admission_credits_6bit``: admission compares 6 bits of B
     - grants
     - ``packet 1850 was corrupted on the lanes and still delivered``
   * - ``mtu_tx_last_word_low_bits``: the transmit input finds the last word from 8 bits
     - vl15
     - ``VL 6 frame of case packet 0: dword 32 is 4b8d0000 on the lanes, 2022e5a1 in the reference case``
   * - ``mtu_high_limit_count_6bit``: the limit of high priority counts 6 bits a grant
     - tables
     - ``grant 3 of the reference case is VL 0 (64 credits), the model gives VL 2 (64 credits)``
   * - ``mtu_walker_weight_6bit``: the walk charges 6 bits of a grant's credits
     - tables
     - ``grant 4 of the reference case is VL 1 (63 credits), the model gives VL 0 (64 credits)``
   * - ``mtu_release_credits_bit10``: a read releases credits without PktLen bit 10
     - xbar_gap
     - ``1 items still queued at the far end (MTU 4096 workload)``
   * - ``mtu_eligible_request_6bit``: eligibility uses 6 bits of the request
     - lane_errors
     - ``VL 0 granted 65 credits that no flow-control packet on the pins allows``
   * - ``mtu_rewind_credits_6bit``: a rewind returns 6 bits of the reservation
     - resets
     - ``no VL0 grant within 400 ns of the link coming back after the transmit reset``
   * - ``mtu_fctbs_pktlen_bit10``: FCTBS adds B without PktLen bit 10
     - abort
     - ``FC frame VL 0 carries FCTBS 2, the lanes carried 66 credits``
   * - ``mtu_read_capture_index_8bit``: the read's word index one bit short
     - skew
     - ``start of packet inside a packet on the receive stream``
   * - ``mtu_frame_count_bit8``: bit 8 of the receive frame count stuck at 0
     - crc_errors
     - ``link went down unexpectedly``; in config it fails case mtu1024 with the same line at
       21520.141 ns
   * - ``mtu_largest_frame_refused``: a frame of 1,057 dwords taken as a frame error
     - crc_errors
     - ``link went down unexpectedly``

Case mtu1024 in config has no fault of its own in the configuration, because the config run already
fails without one. Two faults fail it before its late grant (``mtu_frame_count_bit8`` and
``mtu_tx_last_word_low_bits``, at 21520.141 and 21598.364 ns).
