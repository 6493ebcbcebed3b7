The credit flow control is model-checked in Murphi, and its results set the
rules of the credit and arbiter RTL. Two models are kept in ``model/murphi``. The message
model covers the exchange between two link ends over a link that loses frames.
The pipeline model covers the core from the deskew pop of a flow-control frame
to the grant, one rule per core clock cycle. Both are checked with Rumur by
``make model`` (the script ``model/murphi/run.sh``), which also builds each
broken variant below and fails unless that variant stops on its own
counterexample. The run is not part of CI.

Both models reduce the 12-bit counters to modulo 8 and scale the eligibility
window from 2048 to 4, so that a VL is eligible for a packet of B credits when
(FCCL - (granted + B)) mod 8 is at most 4. The reduction is faithful while the
distance from the granted count to any FCCL in the system stays inside the
window, and the message model checks that as an invariant. Counters wrap many
times in both models.

Message model
-------------

The model (``credit_messages.m``) holds one data VL with a partition of 3
credits and packets of 1 or 2 credits, which is the smallest size at which a
second packet can be granted while the first one is still queued or in flight.

.. list-table::
   :header-rows: 1

   * - end
     - state
     - events
   * - transmit
     - head packet size, granted count, FCTBS, FCCL, init flag, queue of up to
       2 granted packets not yet framed
     - grant (granted count advances), frame start (FCTBS advances), insertion
       of a flow-control packet carrying FCTBS between any two frames, receipt
       of a flow-control packet (FCCL and init)
   * - link
     - one FIFO of 3 frames toward the receiver, one FIFO of 2 flow-control
       packets back
     - delivery, a data frame with a bad VCRC, a data frame with a malformed
       length, a flow-control packet with a bad LPCRC
   * - receive
     - ABR, occupancy, committed packets, freed credits, pending flag
     - admission and commit, read of the oldest packet, flow-control packet
       on the threshold (2 credits) or the period

A data frame with a bad VCRC still advances ABR and its write is rewound. A
frame with a malformed length is not counted in ABR, so only the next FCTBS
recovers its credits. Every flow-control packet received resets ABR to its
FCTBS. The transmit end inserts its own flow-control packets at any time,
because its period and its receive-side threshold are independent of this VL.

The model checks these properties:

* the receive buffer never overflows at admission (ownership of credits),
* data frames arrive in grant order (order),
* occupancy plus the credits queued or in flight plus the credits that any
  FCCL in the system still allows never exceed the partition (credit
  invariant),
* FCTBS in a flow-control packet is never behind ABR, and an FCCL never moves
  back at the transmitter (a message that the state does not expect),
* from every state a grant can still be reached (liveness), and no state is
  stuck (deadlock detection).

Pipeline model
--------------

The model (``credit_pipeline.m``) advances every register of the path once per
rule. The crossbar's moves, the deskew pop, the far end's reads, the end of a
granted packet and the link events are the rule's parameters, so every
combination of inputs is tried in every cycle.

The flow-control path of the model takes 6 cycles from the pop to the
eligibility register, which is the design's worst case, a packet decoded one
cycle behind another (specification, section Flow-control latency). The pop is
cycle 1, as in the specification. Of the four stages ahead of the FCCL register
(``FC_STAGES`` is 4), the third holds the extra cycle. The model's source names
it realignment, although the design has no realignment on this path.

.. list-table::
   :header-rows: 1

   * - cycle
     - register in the model
     - design, packet behind another
   * - 1
     - stage 1, pop of the stripe that holds the LPCRC dword
     - pop into the deskew read register
   * - 2
     - stage 2
     - de-interleave and delineation
   * - 3
     - stage 3
     - wait for the decode, which takes one packet per cycle
   * - 4
     - stage 4, LPCRC check and decode, flow-control packet valid
     - LPCRC check and flow-control decode
   * - 5
     - FCCL register and init flag
     - FCCL register
   * - 6
     - eligibility register, seen by the arbiter in the next cycle
     - eligibility register

The arbiter works on the registered request and the eligibility register,
gives VL15 priority over the data VL, and drives a registered grant. The
granted count and the eligibility register close in one cycle. A class that
was granted is masked, at most 2 grants are outstanding, and the end of a
granted packet may come in any later cycle. That also holds the crossbar input's port stage of
release 3.0, which ends a grant in the arbiter's count one cycle later than before. The crossbar
holds its request
until it is granted and shows the next head, or no request, no later than 2
cycles after the grant. A link-down flush at either end, in either order,
restarts the counters of that end and clears the flow-control stages. The far
end keeps its committed packets across the flush. Its FCCL after the restart is
its ABR (0) plus its free credits. The link comes up again only once both ends
have gone down and the stages are empty, which the training time (at least 8
TS2 stripes) ensures.

The model checks that no grant exceeds the far end's free credits, that no
head packet is granted twice, that a flow-control packet reaches the
eligibility register no later than 8 cycles after its pop, that the granted
count stays at 0 while the link is down, and that a data grant can always be
reached again.

Results
-------

Rumur 2025.02.02 with 4 threads, verifiers compiled with ``cc -O2 -mcx16``.
Most of the pipeline model's time is the liveness proof, and its exploration
alone takes about 35 s.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - message
     - 103-bit state
     - 256,448
     - 1,456,848
     - 3 to 4 s
     - no error
   * - pipeline
     - 1 data VL and VL15, partition 2
     - 373,834
     - 7,868,479
     - 185 to 200 s
     - no error

.. list-table::
   :header-rows: 1

   * - broken variant
     - stops on
     - trace
   * - FCTBS advanced at the grant
     - receive buffer overflow
     - 13 steps
   * - same, with every check left on
     - credit invariant
     - 7 steps
   * - no periodic flow-control packet
     - deadlock
     - 2 steps
   * - resync applied ahead of the data frame before it
     - receive buffer overflow
     - 13 steps
   * - mask of 2 cycles after a grant
     - head packet granted twice
     - 6 cycles
   * - flow-control packets taken while the link is down
     - grant without credit
     - 15 cycles

On the sources of release 3.1, whose ``model/murphi`` is that of release
3.0, ``make model`` passed 8 of 8 (both models and the six broken variants)
in 3 min 20 s. Neither model holds the table walk, so release 3.1's change of
the walk's row choice is outside what they check (section Limits of the
models).

Rules decided by the models
---------------------------

Each rule below was needed for the models to pass and is a rule of the
specification.

#. FCTBS advances when the striper puts the data frame's start dword on the
   lanes, never at the grant. The granted count advances at the grant and is
   used only for eligibility.
#. A flow-control packet carries FCTBS as it stands when the striper inserts
   it, so an FCTBS received is never behind the receiver's ABR, and the
   receiver sets ABR to it without any comparison.
#. The receiver applies the credits of every data frame to ABR before it
   applies the FCTBS of a flow-control frame that follows it on the lanes. That
   FCTBS already counts the frame, so the reverse order counts the frame twice,
   and the FCCL that follows overstates the free space.
#. FCCL at the receiver never decreases, because a read, a bad VCRC and a
   resynchronization can only raise ABR plus free credits. The transmitter takes
   every good FCCL as it comes.
#. A flow-control packet is sent for every enabled data VL on the period,
   whether or not the VL has been initialized. A lost initialization packet is
   replaced only by the period, and without it the link stops after a single
   lost flow-control packet. The periodic packet plays the part of the credit
   synchronization in "Development, analysis and modeling of STP-ISS transport
   protocol for SpaceWire onboard networks", section Transport protocol
   STP-ISS-14.
#. After a grant the block does not grant the same class in the next 3 cycles
   (g+1 to g+3), and the crossbar shows the next head from cycle g+2 on. The
   grant leaves a register and the request enters one, so a request that the
   crossbar refreshes in cycle g+2 reaches the arbiter only in cycle g+3. With a
   mask of 2 cycles the head packet is granted a second time.
#. The eligibility register is computed from the same sample of
   ``xbar_tx_req_credits`` as the request register, plus the grant of the same
   cycle, so that both describe the same head packet.
#. A flow-control packet decoded while the link is not up is discarded. The
   far end may still be up and sending packets of the old initialization after
   this end has flushed, and one of them would otherwise set FCCL and the init
   flag after the counters restarted.
#. The flow-control stages from the pop to the eligibility register advance
   in every cycle and never wait for a later pop, so the update takes 5
   cycles, or 6 for a packet decoded a cycle behind another, against the
   specification's limit of 8. The pipeline model takes the 6 cycles for every
   packet.

Counterexamples and bench tests
-------------------------------

Each counterexample is turned into a directed test of the testbench.

.. list-table::
   :header-rows: 1

   * - counterexample
     - bench run
     - test
   * - FCTBS at the grant: the receiver advertises 3 credits, a 2-credit
       packet is granted, a flow-control packet is inserted between the grant
       and the frame start, the receiver takes FCTBS 2 before the data
       arrives, and the FCCL that follows allows a second 2-credit packet
       into 1 free credit
     - ``grants``
     - with one data VL at its smallest partition, the crossbar holds a
       granted packet's first word back while flow-control packets fall due on
       the period and the threshold, then sends it. The far end's
       OVERFLOW_DROPS stays 0 and every packet is delivered.
   * - Resync ahead of data: a 2-credit frame and the flow-control frame
       right behind it reach ABR in the wrong order, ABR ends 2 credits high,
       and the next grant overruns the partition
     - ``workload``
     - minimum-length packets back to back on one data VL with the flow-control
       threshold at 1 credit, so that flow-control frames follow data frames in
       the next stripe. OVERFLOW_DROPS stays 0, and at the end of the run the far
       end's ABR equals this end's FCTBS.
   * - No period: the first flow-control packet is lost on a bad LPCRC and
       nothing replaces it
     - ``crc_errors``
     - corrupts the LPCRC of the initialization packet and of single later
       flow-control packets, and of a data frame's length field. Traffic
       resumes within one period and the receive counts match.
   * - Mask of 2: VL15 is granted in cycle g, the crossbar refreshes in cycle
       g+2, and the request register still holds the old head in g+3
     - ``grants``
     - single-packet queues per class, with a crossbar that refreshes its
       request exactly in cycle g+2. Every grant must match exactly one packet
       of the charged length.
   * - Flow control while down: this end flushes, the far end is still up and
       sends a flow-control packet, and after retraining the stale FCCL
       allows a grant into credits that the far end still holds
     - ``resets``
     - resets one domain of one end only in mid-traffic, so that the other
       end keeps sending flow-control packets until it sees training, and
       checks OVERFLOW_DROPS and the credit counts after the link comes up.

Limits of the models
--------------------

The message model has no link-down, no VL15 and a single data VL. A frame
arrives whole, so admission and commit happen in one step, and the receiver
takes frames in link order. The delay of the receive pipeline between a data
frame's ABR update and the resync by a later flow-control frame is not
modeled, and the ordering rule above stands for it. Flow-control
packets may be sent at any time, which covers every period and threshold. The
pipeline model holds one data VL and VL15 and leaves out the configuration
class, the arbitration tables and the limit of high priority, which only
choose among eligible VLs. The table walk's choice of row and the cycles of a
grant through a row read are therefore not modeled, and the testbench alone
checks them (verification page, section Flow-control bound). It allows one
flow-control packet in the stages at a time, and every packet takes the 6
cycles of a packet decoded behind another, so the 5-cycle path is not checked
on its own. It counts a packet at the far
end at its grant with no transit delay, and leaves out the striper and FCTBS,
which the message model covers. Neither
model covers the width of the 12-bit counters beyond their modulo arithmetic.
