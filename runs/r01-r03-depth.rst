============================================
Cell count and the deskew depth (r01 to r03)
============================================

The first synthesis of the full RTL, at the planned ``DESKEW_DEPTH`` of 16, gave 36,518 cells, of
which 11,095 were registers, against the plan's estimate of about 50,000 cells. The depth is the
sizing parameter of the specification (8 to 32 accepted), and each entry costs four lanes of 33
flops with their read multiplexers. The same RTL synthesized at 32 gave 42,758 cells and 13,637
registers.

.. list-table::
   :header-rows: 1

   * - run
     - DESKEW_DEPTH
     - cells
     - registers
     - synthesis estimate of the period
   * - r01
     - 16
     - 36,518
     - 11,095
     - 941 ps missed by 175 ps
   * - r03
     - 32
     - 42,758
     - 13,637
     - 981 ps
   * - r04 (CI flow)
     - 32
     - 42,891
     - 13,641
     - 605 ps

The depth was set to 32, the accepted value nearest the planned size, which also raises the
tolerated lane-to-lane skew from about 13.6 ns to about 33.5 ns. No logic was added to reach a size.

Both misses of the estimate came from the CRC-16 over 128 bits. Synthesis built the bit-serial form
of ``wl_crc16`` as a chain of about 35 xor levels (a lone 128-bit update missed by 352 ps). The
module was rewritten as the parity of a constant mask per output bit, worked out at elaboration,
and the same update then met the period with 340 ps to spare (r04).
