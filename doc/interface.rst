Eigenbeam tracker interface
===========================

The tracker has three interfaces besides its clocks: the snapshot stream from the channelizer on the west edge, the weight stream to the beamformer's weight memory on the east edge, and a slice of the chip's register ring on the south edge. This page states what is seen at each of them, cycle by cycle, so that a testbench can be written from it. The arithmetic behind the weights is in the plan (:doc:`plan`), sections *Arithmetic* and *Sweep schedule*.

In this page a *cycle* is one period of the clock that the port belongs to. A transfer or a sampled value "in cycle t" is taken at the rising edge that ends cycle t, and a register written at that edge shows its new value from cycle t+1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 52

   * - port
     - dir
     - width
     - edge
     - clock
     - use
   * - ``snap_valid``
     - in
     - 1
     - west
     - clk
     - a beat is offered
   * - ``snap_ready``
     - out
     - 1
     - west
     - clk
     - the beat is taken in a cycle where both are high
   * - ``snap_sos``
     - in
     - 1
     - west
     - clk
     - start of snapshot, high with beat 0
   * - ``snap_data``
     - in
     - 80
     - west
     - clk
     - four elements, element 4b+n in bits 20n+19..20n, real part in the lower 10 bits, two's complement
   * - ``wgt_valid``
     - out
     - 1
     - east
     - clk
     - one weight per cycle, no back-pressure
   * - ``wgt_beam``
     - out
     - 2
     - east
     - clk
     - beam index
   * - ``wgt_elem``
     - out
     - 5
     - east
     - clk
     - element index
   * - ``wgt_data``
     - out
     - 24
     - east
     - clk
     - real part in 11..0, imaginary part in 23..12, two's complement
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - 17
     - south
     - ring_clk
     - ring words from the previous slice
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - 17
     - south
     - ring_clk
     - ring words to the next slice
   * - ``clk``, ``ring_clk``
     - in
     - 2
     - south
     -
     - core clock 133 MHz (7.518 ns), ring clock 25 MHz (40 ns), asynchronous to each other. ``ring_clk`` may stop while no ring access is in flight, and the core runs on without it.
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 2
     - south
     -
     - core and ring resets, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 2
     - south
     -
     - shift enable and test mode, both low in functional operation
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 18
     - south
     -
     - chains 0 to 7 on clk, chain 8 on ring_clk

Outputs that carry no transfer are driven low: ``wgt_beam``, ``wgt_elem`` and ``wgt_data`` are 0 in every cycle where ``wgt_valid`` is low, and ``ring_out_data`` is 0 where ``ring_out_valid`` is low, except in the first cycles of a ring reset (see *Resets*). ``scan_out`` is low in functional mode.

Resets
------

Each reset is released through a two-stage synchronizer in its own clock domain. Take the core as an example. If ``rst_n`` is high at rising edges E1 and E2 of ``clk`` and was low before E1, the core leaves reset at E2, and cycle 0 of the core is the cycle that starts at E2. The ring side leaves reset the same way on ``ring_clk``.

The core reset is asserted asynchronously: the core is in reset as soon as ``rst_n`` falls. The ring side and the two sides of the ring crossing take their resets through the same kind of synchronizer for both edges, so every register that they clear changes just after an edge of its own clock. Such a side is in reset in the cycle that starts at a rising edge E exactly when its reset was low at the rising edge before E. The ring side's reset is ``ring_rst_n``, and the crossing's is ``rst_n`` AND ``ring_rst_n``. Until the ring side is in reset the slice goes on as before, except that ``ring_out_valid`` drops as soon as ``ring_rst_n`` falls, and ``ring_out_data`` can still show a word in those cycles.

Each reset must be held low for at least 120 ns, three ring clock periods, and ``ring_rst_n`` for at least three rising edges of ``ring_clk``. ``clk`` must run while ``rst_n`` is low. At power-up both resets must be low while both clocks run, for at least three rising edges of each, since the crossing's flags and synchronizers are set by clock edges only. That is longer than any synchronizer chain that a reset clears, including the ones of the ring crossing described below.

A core reset alone (``rst_n`` low, ``ring_rst_n`` high):

- returns every core register, counter, flag and pipeline to its reset value, including the control registers,
- drops ``snap_ready`` at once and keeps it low until core cycle 1, so no beat is taken while the core is in reset or in cycle 0,
- drops ``wgt_valid`` at once and abandons any sweep in progress,
- keeps the SRAM contents but marks them unused. The first snapshot after the reset starts from a zero matrix, and every beam starts from its seed vector,
- makes the ring slice answer every access with the error flag until the ring side of the crossing leaves reset (see *Answers*).

A ring reset alone (``ring_rst_n`` low, ``rst_n`` high) clears the ring slice and the ring side of the crossing and ignores every word at ``ring_in`` until the ring side is out of reset. The core keeps running and keeps its registers, but the core side of the crossing is reset too, so that no request can be half taken.

Snapshot port
-------------

A snapshot is eight beats, 0 to 7, with ``snap_sos`` high on beat 0 only. A beat is taken in cycle t when ``snap_valid`` and ``snap_ready`` are both high in cycle t. The channelizer may drop ``snap_valid`` between any two beats. ``snap_data`` and ``snap_sos`` are read only in cycles where a beat is taken.

The interface keeps an expected beat number, which is 0 after reset. A taken beat is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - expected beat
     - ``snap_sos``
     - result
   * - 0
     - 1
     - beat 0 of a new snapshot, expected beat becomes 1
   * - 0
     - 0
     - discarded and counted in ``SOS_ERRORS``, expected beat stays 0
   * - b in 1..7
     - 0
     - beat b of the snapshot being assembled, expected beat becomes b+1 (7 wraps to 0, which ends the snapshot)
   * - b in 1..7
     - 1
     - early start: counted in ``SOS_ERRORS``, taken as beat 0 of the same snapshot, beats 1 to b-1 already taken for it are dropped, expected beat becomes 1

So after a reset of either side alone, beats are taken and thrown away until the next ``snap_sos``, and an early ``snap_sos`` restarts the snapshot at beat 0. The covariance lane carries on with row 0 of that snapshot (see *Covariance lane* below). The entries of row 0 that it issued before the early start used the earlier beats and are not issued again, so that one snapshot mixes two. Every later snapshot is aligned.

Covariance lane
~~~~~~~~~~~~~~~

The lane walks the 528 entries (i, j), i <= j, of each snapshot in row-major order, entry n = 32i - i(i-1)/2 + (j - i), one entry per cycle. It issues entry (i, j) of snapshot L in cycle t only if the beats that hold elements i and j (beats i div 4 and j div 4) of snapshot L were taken before cycle t and have not been dropped by an early start. It stalls otherwise and has no other stall. After entry 527 of a snapshot it goes on with entry 0 of the next one. Because row 0 needs every beat, the lane can stall only in row 0.

Ready
~~~~~

The snapshot being assembled (the one that the next beat belongs to) is either the lane's current snapshot L or the next one, L+1. Beat slot b holds elements 4b to 4b+3 and may be written when one of these holds:

- the snapshot being assembled is the lane's current snapshot, or
- it is L+1, and in that cycle the lane's next entry of L is at least REL(b).

REL(b) is where the lane lets go of the elements in slot b.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - revision
     - REL(b), b = 0..7
   * - base
     - 527 for every slot, the last entry of the snapshot
   * - rev B
     - the last entry of row 4b+3: 121, 227, 317, 391, 449, 491, 517, 527

``snap_ready`` in cycle t is high exactly when the slot of the expected beat of cycle t may be written in cycle t, where the expected beat and the snapshot being assembled are those after every beat taken before cycle t. It is low in reset and in core cycle 0.

With ``snap_valid`` held high, the base takes beat 0 of snapshot L+1 in the cycle in which the lane issues entry 527 of L and the other seven beats in the next seven cycles. Rev B takes beat b of L+1 in the cycle in which the lane issues entry REL(b) of L, so beat 7 also comes with entry 527. In both revisions the lane issues entry 0 of L+1 in the cycle after entry 527 of L, a snapshot takes 528 cycles and a block of 16 takes 8,448. After beat 7 ``snap_ready`` stays low until the slots are let go again.

Weight port
-----------

At the end of each beam of a sweep the tracker sends that beam's 32 weights, elements 0 to 31 in order, in 32 consecutive cycles with ``wgt_valid`` high. ``wgt_beam`` gives the beam (0 to 3) and ``wgt_elem`` the element. The cycles are fixed by the sweep schedule in the plan: beam k's element n is sent in cycle S + W(k) + n, where S is the sweep's start and W(k) is 1,388, 2,972, 4,716 and 6,620 for beams 0 to 3. The number of beams is ``CTRL.beams_minus_one`` + 1, sampled at S. There is no back-pressure.

The throughput figure of the workload test is the number of cycles between the first weights of two consecutive sweeps, ``FIGURE block_cycles N``. With snapshots back to back it is 8,448.

Register ring
-------------

The ring runs on ``ring_clk``. A packet is two words in consecutive cycles, a header and then a data word. ``ring_in_valid`` high marks the header. The word in the cycle after a header is taken as its data word. A read's data word carries nothing, so it is taken whatever ``ring_in_valid`` shows, but the data word of a write or of an answer must arrive with ``ring_in_valid`` high. Each slice sends the packet on with ``ring_out_valid`` high on both words, unless a reset has cut it (see *Ring accesses during a reset*).

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 15
     - ``write``
     - 1 for a write, 0 for a read
   * - 14
     - ``done``
     - set by the slice that carried out the access
   * - 13
     - ``error``
     - set with ``done`` when the access failed
   * - 12..10
     - ``hops``
     - slices still to pass before the target
   * - 9..8
     -
     - 0 when sent, passed on unchanged
   * - 7..0
     - ``address``
     - register address

A slice that receives a header with ``done`` set or ``hops`` not 0 passes the packet on two cycles later: a header taken in ring cycle r goes out in cycle r+2 and its data word in r+3. The slice decrements ``hops`` if ``done`` is clear and leaves every other bit as it was.

A header with ``done`` clear and ``hops`` equal to 0 is for this slice. The slice holds the packet and carries out the access in the core, then sends the header back with ``done`` set, and ``error`` set if the address is not mapped or the core side could not take the access. The data word that goes out is the register's value for a read, and the received data word for a write. Take the header to arrive in ring cycle r and its data word in r+1. The access crosses into the core by a toggle handshake:

- at the end of ring cycle r+2 the slice loads the write flag, address and data into holding registers and toggles its request flag,
- the request passes two ``clk`` flip-flops, and the core carries out the access in the first core cycle c in which the second one shows the new value. A read returns the register's value in cycle c, a write takes effect from cycle c+1, and the core toggles its acknowledge flag at the end of cycle c,
- the acknowledge passes two ``ring_clk`` flip-flops. The slice waits from cycle r+3, and in the first ring cycle a in which the second one shows the new value, it loads its output register, so the header goes out in cycle a+1 and the data word in a+2.

With the clocks of this design the acknowledge is always seen in cycle a = r+5, so the header goes out 6 ring cycles after it arrived. While a slice waits for an access and sends its answer, from cycle r+2 to the cycle in which the answer's data word goes out, it ignores every word at ``ring_in``, so the ring master must send its headers at least 10 ring cycles apart, counted from one header to the next. The immediate answer of the next section takes the forwarding path and ignores nothing.

Ring accesses during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing's two sides have a reset of their own, taken from ``rst_n`` AND ``ring_rst_n`` through a synchronizer on each side, so a reset of either domain resets both sides. It clears neither flag. The ring reset clears the request flag, and the acknowledge flag has no reset. While the core side is in reset, it carries out no access, but its acknowledge flag still follows the request, so the two flags agree whenever both sides are out of reset. The holding registers are not reset and stay stable during an access, so a core register is never written with a mixed value.

- If the ring side of the crossing is in reset in cycle r+1, the slice starts no request and answers at once, with the header in r+2 and the data word in r+3, ``done`` and ``error`` set and the data word as received.
- If the ring side of the crossing is in reset in a cycle w from r+2 on, before the acknowledge has been seen, the slice stops and sends the header in w+1 and the data word in w+2, with ``done`` and ``error`` set and the data word as received. This takes precedence over an acknowledge seen in the same cycle. For w = r+2 the slice has started no request. For a later w, a write in flight has either taken effect in full before the core side entered reset or not at all, and the order of the reset and the write is free.
- While the ring side is in reset no word is taken, and a packet that the slice held is lost.
- In the first ring cycle out of reset, a header that arrived in the last cycle of the reset is dropped, and the word after it is taken as its data word, not as a header.
- A packet that a ring reset cuts after its header has gone out leaves its data word with ``ring_out_valid`` low. A slice takes a write or an answer whose data word comes with ``ring_in_valid`` low as cut. It passes a cut packet for another slice on in the usual cycles, with its data word still marked by ``ring_out_valid`` low and 0. It drops a cut write for itself and sends nothing for it, unless the ring side of its crossing is in reset in r+1, where the immediate answer goes out with its data word marked the same way. The ring master takes an answer whose data word has ``ring_out_valid`` low as no answer.

Register map
------------

The registers sit in the core domain and are reached over the ring, one access at a time, as described under *Register ring*. Addresses are 8 bits and registers 16 bits. Every register is cleared by a core reset, and a ring reset alone leaves them all as they were. A read has no side effect on any register.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 12 46

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - read
     - 0xEB01 (base), 0xEB02 (rev B)
     - block identifier and revision
   * - 0x01
     - ``CTRL``
     - read, write
     - 0x0034
     - forgetting shift and beams per sweep
   * - 0x02
     - ``STATUS``
     - read
     - 0x0000
     - stored beams, accumulating set, sweep running, snapshots in the block
   * - 0x03
     - ``BLOCKS``
     - read
     - 0x0000
     - sweeps completed
   * - 0x04
     - ``SOS_ERRORS``
     - read, write clears
     - 0x0000
     - beats discarded and early starts
   * - 0x05
     - ``SCRATCH``
     - read, write
     - 0x0000
     - free for software
   * - 0x08 to 0x0B
     - ``LEVEL0`` to ``LEVEL3``
     - read
     - 0x0000
     - level of beam k at its last sweep

Fields
~~~~~~

Bits that the table does not list read 0 and ignore writes. For ``CTRL`` that is bit 3 and bits 15..6, so a write of 0xFFFF reads back as 0x0037.

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 10 50

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``ID``
     - 15..0
     -
     - 0xEB01 (base), 0xEB02 (rev B)
     - constant of the revision, so software can tell the base from rev B over the ring
   * - ``CTRL``
     - 2..0
     - ``forget_shift``
     - 4
     - forgetting shift k of the covariance update, 0 to 7 (the plan's *Covariance update*)
   * - ``CTRL``
     - 5..4
     - ``beams_minus_one``
     - 3
     - beams per sweep, minus one
   * - ``STATUS``
     - 3..0
     - stored basis
     - 0
     - bit k is set while beam k has a stored basis, which its next sweep loads instead of the seed
   * - ``STATUS``
     - 4
     - accumulating set
     - 0
     - the bank set that the covariance lane writes, 0 or 1
   * - ``STATUS``
     - 5
     - sweep running
     - 0
     - high from a sweep's start cycle S to its last cycle
   * - ``STATUS``
     - 11..8
     - snapshots
     - 0
     - snapshots completed in the current block, 0 to 15
   * - ``BLOCKS``
     - 15..0
     -
     - 0
     - sweeps completed, wrapping from 0xFFFF to 0
   * - ``SOS_ERRORS``
     - 15..0
     -
     - 0
     - beats discarded while beat 0 was expected, plus early starts, held at 0xFFFF once reached. Any write clears it, whatever the data
   * - ``SCRATCH``
     - 15..0
     -
     - 0
     - holds the last value written
   * - ``LEVELk``
     - 15..11
     - exponent
     - 0
     - p of beam k's second normalization step, 0 to 26 (the plan's *Normalization*)
   * - ``LEVELk``
     - 10..0
     - mantissa
     - 0
     - floor(q 2^11 / 2^p) - 2048 of the same step

``LEVELk`` reads 0 before beam k's first output phase, when its vector came out as zero, and also for q = 1.

Answers
~~~~~~~

Unless a reset intervenes, every access that reaches the slice while its crossing is out of reset gets an answer header 6 ring cycles after the request header, in ring cycle r+6, and the data word in r+7. The table gives what that answer holds, with c the core cycle in which the access is carried out (see *Register ring*).

.. list-table::
   :header-rows: 1
   :widths: 30 14 24 32

   * - access
     - ``error``
     - data word
     - effect
   * - read of a register
     - 0
     - the value held in cycle c
     - none
   * - write of ``CTRL``, ``SCRATCH`` or ``SOS_ERRORS``
     - 0
     - as received
     - the new value shows from cycle c+1
   * - write of a read-only register
     - 0
     - as received
     - none
   * - read of an unused address
     - 1
     - 0
     - none
   * - write of an unused address
     - 1
     - as received
     - none

Addresses 0x06, 0x07 and 0x0C to 0xFF are unused.

A header that arrives while the ring side of the crossing is in reset is answered at once, in r+2 with the data word in r+3. Both ``done`` and ``error`` are set, the data word is the one received (for a read too), and nothing is read or written. The slice answers this way whenever that side is in reset in cycle r+1. It enters reset one or two ring cycles after ``rst_n`` falls (see *Resets*), and a header in those cycles is handled as in *Ring accesses during a reset*. It leaves reset at the second rising edge of ``ring_clk`` after both resets are high, so the core is already out of reset by then. *Ring accesses during a reset* gives the cases in which a reset arrives while an access is in flight.

Some examples, with the request header and data word followed by the answer:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - access
     - request
     - answer header
     - answer data
   * - read ``CTRL`` after reset
     - 0x0001, any
     - 0x4001
     - 0x0034
   * - write 0x0013 to ``CTRL`` (k = 3, two beams)
     - 0x8001, 0x0013
     - 0xC001
     - 0x0013
   * - read the unused address 0x06
     - 0x0006, any
     - 0x6006
     - 0x0000
   * - write 0x4321 to ``SCRATCH`` during a core reset
     - 0x8005, 0x4321
     - 0xE005, in r+2
     - 0x4321

When the fields take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``forget_shift`` is sampled in the cycle in which the lane issues entry 0 of a snapshot and holds for that snapshot.
- ``beams_minus_one`` is sampled in the sweep's start cycle S and holds for that sweep.
- ``STATUS`` bit 4 changes in the cycle after the lane issues entry 527 of the 16th snapshot of a block, and bits 11..8 count each entry 527 from the cycle after it, returning to 0 at the end of a block.
- ``STATUS`` bit 5 is high from cycle S to the last cycle of the sweep.
- ``BLOCKS`` increments at the end of the sweep's last cycle.
- ``SOS_ERRORS`` counts a beat taken in cycle t at the end of cycle t+1.
- ``LEVELk`` and ``STATUS`` bit k take their new values in the first cycle of beam k's output phase. A stored basis is kept only for the beams that run, so the ``STATUS`` bits of beams B..3 clear at the end of cycle S, and their ``LEVEL`` registers keep their values.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The core carries out one ring access in a cycle at most, so a ring access can only meet the core's own updates or a reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a ring read of a counter or status bit that the core updates in the same cycle c
     - the read returns the value held in cycle c, before the update
   * - a write to ``SOS_ERRORS`` in the cycle in which an error is counted
     - the register becomes 1, so the new error stays counted
   * - a write to ``CTRL`` in the cycle in which a field is sampled
     - the sample takes the old value
   * - a ring access during a core reset
     - answered with ``error``, nothing read or written: at once once the ring side of the crossing is in reset, and as below for a header in the one or two ring cycles before that
   * - a core reset after the request was sent but before the slice has seen the acknowledge
     - answered with ``error``. A write has taken effect in full before the core side entered reset or not at all, and the reset then clears the register anyway
   * - a core reset after the slice has seen the acknowledge
     - the normal answer, without ``error``
   * - a ring reset while the slice holds a packet
     - no answer. A write has taken effect in full or not at all, and the core register keeps whichever value it has
   * - a set swap while a sweep runs
     - cannot happen: a sweep lasts at most 6,656 cycles plus its 8-cycle start, and swaps are at least 8,448 cycles apart. The sequencer asserts it
   * - a beat offered while the lane is in row 0 of the same snapshot
     - taken if the slot may be written, as stated under *Ready*
