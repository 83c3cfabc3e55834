==========================
Stream load unit interface
==========================

The stream load unit takes stream descriptors from the stream controller, reads
the records over an AXI4 read manager and fills four lanes of stream register
file, which the ALU clusters read through four kernel read ports. Configuration
and status sit behind an APB4 slave. This document gives what you see at the
ports and registers of ``slu``, which is what you need to verify the unit. The
Stream load unit specification explains how the unit does it.

Words are 64 bits, lines are 64 bytes and byte addresses are 40 bits. Data is
little-endian. Word ``j`` of a bus of words always lies in bits ``64j+63:64j``.

Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - west
     - core clock, 740.7 ps in functional mode, 10 ns in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - west
     - asynchronous active-low core reset, also the AXI port's ARESETn
   * - ``pclk``
     - in
     - 1
     - west
     - APB clock, 10 ns, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - west
     - asynchronous active-low APB reset
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 48
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 48
     - west
     - scan chain outputs

The chain numbering is given in the specification, section Clock gating and scan.

Descriptor port
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``desc_valid``
     - in
     - 1
     - west
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - west
     - the unit can take a descriptor
   * - ``desc_data``
     - in
     - 128
     - west
     - descriptor, see section Descriptor

AXI4 read manager
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``m_axi_arvalid``
     - out
     - 1
     - north
     - read request valid
   * - ``m_axi_arready``
     - in
     - 1
     - north
     - read request ready
   * - ``m_axi_arid``
     - out
     - 6
     - north
     - reorder buffer slot modulo 64
   * - ``m_axi_araddr``
     - out
     - 40
     - north
     - line address, bits 5:0 zero
   * - ``m_axi_arlen``
     - out
     - 8
     - north
     - always 0 (one beat)
   * - ``m_axi_arsize``
     - out
     - 3
     - north
     - always 6 (64 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - north
     - always 1 (INCR)
   * - ``m_axi_arcache``
     - out
     - 4
     - north
     - ``CONFIG.arcache`` at the start of the stream
   * - ``m_axi_arprot``
     - out
     - 3
     - north
     - ``CONFIG.arprot`` at the start of the stream
   * - ``m_axi_rvalid``
     - in
     - 1
     - north
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - north
     - high whenever the core is out of reset
   * - ``m_axi_rid``
     - in
     - 6
     - north
     - read data ID
   * - ``m_axi_rdata``
     - in
     - 512
     - north
     - one line, word ``k`` in bits ``64k+63:64k``
   * - ``m_axi_rresp``
     - in
     - 2
     - north
     - response, anything but OKAY counts as an error
   * - ``m_axi_rlast``
     - in
     - 1
     - north
     - ignored

The manager has no write channels and no ``ARLOCK``, ``ARQOS``, ``ARREGION`` or
``ARUSER`` signals. The fabric must take their default values.

Kernel read ports
-----------------

Each lane ``N`` (0 to 3) has a port on the south edge, below the lane.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``krdN_req_valid``
     - in
     - 1
     - read request valid
   * - ``krdN_req_ready``
     - out
     - 1
     - the lane accepts a read in this cycle
   * - ``krdN_req_shape``
     - in
     - 1
     - 0 for four words of one record, 1 for one word of four records
   * - ``krdN_req_record``
     - in
     - 10
     - lane record ``r``
   * - ``krdN_req_word``
     - in
     - 6
     - word ``w``
   * - ``krdN_rsp_valid``
     - out
     - 1
     - response valid, four cycles after acceptance
   * - ``krdN_rsp_data``
     - out
     - 256
     - four words, word ``j`` in bits ``64j+63:64j``
   * - ``krdN_swap_valid``
     - in
     - 1
     - the kernel asks for the other half
   * - ``krdN_swap_ready``
     - out
     - 1
     - one-cycle pulse that completes the swap
   * - ``krdN_half``
     - out
     - 1
     - the half that reads accepted in this cycle use

APB4 port
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``apb_psel``
     - in
     - 1
     - west
     - select
   * - ``apb_penable``
     - in
     - 1
     - west
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - west
     - write
   * - ``apb_paddr``
     - in
     - 12
     - west
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - west
     - write strobes
   * - ``apb_pprot``
     - in
     - 3
     - west
     - ignored
   * - ``apb_pready``
     - out
     - 1
     - west
     - transfer complete
   * - ``apb_prdata``
     - out
     - 32
     - west
     - read data
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - error response

Port timing
-----------

The input and output delays below are the share of the cycle outside the unit,
counted from the clock at the port. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``m_axi_*``
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - ``desc_*``
     - ``clk_core``
     - 280 ps
     - 280 ps
   * - ``krdN_*``
     - ``clk_core``
     - 300 ps
     - 300 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns

In scan shift every port, ``scan_en`` included, takes 4 ns against a 10 ns
clock, ``scan_en`` against both clocks.

Handshakes
==========

A valid and ready pair transfers in a cycle in which both are high at the
rising clock edge. A sender must hold valid and its payload until the transfer.
This applies to you on ``desc_*``, ``krdN_req_*`` and ``krdN_swap_valid``, and to
the unit on ``m_axi_ar*``. ``desc_ready`` and ``krdN_req_ready`` come from
registers, so they never depend on the same port's inputs in the same cycle.

The ready and valid outputs (``desc_ready``, ``m_axi_arvalid``,
``m_axi_rready``, ``krdN_req_ready``, ``krdN_rsp_valid``, ``krdN_swap_ready``
and ``apb_pready``) are low while their clock domain is in reset and in the first
cycle after. ``m_axi_arvalid`` is low whenever ``rst_core_n`` is low, as AXI
requires of ARVALID. The other core outputs (``desc_ready``, ``m_axi_rready``
and the ``krdN_*`` outputs) fall within four ``clk_core`` cycles after
``rst_core_n`` falls, and a descriptor or kernel read that they take in those
cycles is dropped by the reset. ``apb_pready`` falls within three ``pclk``
cycles after ``presetn`` falls. No port accepts a transfer while the logic
behind it is in reset.

Descriptor
==========

The unit accepts a descriptor whenever ``desc_ready`` is high. It holds at most
one descriptor that has not started, and ``desc_ready`` is low while it holds one.
A held descriptor starts once no stream is active and its half differs from the
kernel half of all four lanes. Each descriptor is held for at least the two
cycles of its checks, one that fails them too. A descriptor completes when all
its records have been written into the lanes.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - base
     - For a strided stream, the byte address of record 0, a multiple of 8. For
       a gather, the byte address of the data region, a multiple of 64.
   * - 79:40
     - stride
     - For a strided stream, the distance in bytes between record starts, a
       multiple of 8 (0 is allowed). For a gather, the byte address of the index
       stream, a multiple of 64.
   * - 86:80
     - length
     - record length in words, 1 to 64. A gather allows 1, 2, 4 or 8.
   * - 99:87
     - count
     - number of records, 1 to ``4096 / P`` for a strided stream and 1 to 256
       for a gather, where ``P`` is the length rounded up to a power of two
   * - 100
     - half
     - destination half, 0 or 1
   * - 101
     - gather
     - 0 for a strided stream, 1 for an indexed gather
   * - 127:102
     - reserved
     - ignored

In a strided stream, word ``w`` of record ``i`` is read from byte
``base + i * stride + 8w``, modulo 2\ :sup:`40`. Records may overlap. In a
gather, the index stream holds ``count`` unsigned 32-bit little-endian indices,
index ``k`` at byte ``stride + 4k``, and record ``i`` is read from byte
``base + index_i * length * 8``, modulo 2\ :sup:`40`. Record ``i`` goes to lane
``i mod 4`` as that lane's record ``i div 4``, in the descriptor's half.

A descriptor that fails a check is accepted and dropped. It causes no AXI
request, sets ``ERROR.reject``, records its code in ``ERROR.code`` if it is the
first reject since the last clear, and counts in ``REJECT_COUNT``. It does not
count in ``DESC_COUNT`` and does not change any half. The checks run in code
order and the first failure gives the code.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Failing check
   * - 1
     - length is 0 or above 64
   * - 2
     - count is 0 or above its limit
   * - 3
     - base or stride is not aligned as the table above requires
   * - 4
     - a gather's length is not 1, 2, 4 or 8

AXI reads
=========

Each read is one 64-byte beat of an aligned line. The unit sends at most one
read per cycle and has at most 128 reads outstanding or not yet consumed. For a
strided stream whose records do not overlap (``stride >= 8 * length``) and whose
stride steps forward, it reads each line that holds a word of the stream exactly
once, in address order. Across 2\ :sup:`40` the reads keep the order of the
stream's words, so the line below 2\ :sup:`40` comes first. A stride of
2\ :sup:`40` minus ``d`` bytes places each record ``d`` bytes below the one
before. Such a stream reads each record's lines
separately, in record order, so a line that two records use is read twice.
Overlapping records read each of their segments separately, so a line can be
read several times. A gather first reads ``ceil(count / 16)`` index lines from
address ``stride``, then one line per record in record order. No line is reused
from an earlier descriptor, so each descriptor reads memory afresh.

Reads use IDs 0 to 63, and at most two reads are outstanding on one ID. The unit
relies on the AXI rule that the beats of one ID return in request order. Beats of
different IDs may return in any order. ``m_axi_rready`` stays high out of reset,
so the unit never stalls the R channel. The fabric must not return a beat for an
ID that has no outstanding read.

A beat with ``RRESP`` other than OKAY is used as returned, sets ``ERROR.axi`` and
counts in ``AXI_ERROR_COUNT``. The stream goes on and completes normally.

Kernel reads
============

A read names a lane record ``r`` and a word ``w`` of the kernel half. Let ``P`` be
the length of the stream that last filled that half, rounded up to a power of two.
The lane uses only the low ``log2(1024 / P)`` bits of ``krdN_req_record`` and the
low ``log2(P)`` bits of ``krdN_req_word``, and ignores the rest.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Shape
     - Ignored bits
     - Response word ``j``
   * - 0
     - ``w[1:0]``
     - word ``w + j`` of record ``r``
   * - 1
     - ``r[1:0]``
     - word ``w`` of record ``r + j``

A response word beyond the record's length returns unspecified data. A record that
the last stream into the half did not write returns whatever the half held before,
which is undefined after a core reset.

Read timing
-----------

A read accepted in cycle ``t`` returns its data with ``krdN_rsp_valid`` in cycle
``t+4``, always, and nothing else. The response has no ready, so you must take it
in that cycle. ``krdN_req_ready`` is low in cycle ``t+1`` when the read accepted in
cycle ``t`` lost at one of its four banks, and high otherwise. Out of reset,
``krdN_req_ready`` is therefore never low in two cycles running.

The table shows read A losing at a bank, read B waiting one cycle, and read C
following B directly.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 18 14 26

   * - Cycle
     - ``req_valid``
     - ``req_ready``
     - Accepted
     - ``rsp_valid``
     - ``rsp_data``
   * - 0
     - 1 (A)
     - 1
     - A
     - 0
     -
   * - 1
     - 1 (B)
     - 0
     - none
     - 0
     -
   * - 2
     - 1 (B)
     - 1
     - B
     - 0
     -
   * - 3
     - 1 (C)
     - 1
     - C
     - 0
     -
   * - 4
     - 0
     - 1
     - none
     - 1
     - A
   * - 5
     - 0
     - 1
     - none
     - 0
     -
   * - 6
     - 0
     - 1
     - none
     - 1
     - B
   * - 7
     - 0
     - 1
     - none
     - 1
     - C

Collisions with the fill
------------------------

Each macro of a lane holds rows of both halves, so a read can collide with a fill
write to the other half. In the base revision a read loses at a bank when that
bank's staging head writes the macro that the read needs in the read's grant cycle
(the cycle after acceptance). The write goes first and the read is served one
cycle later. Data is never affected, and the latency stays four cycles. Only
``krdN_req_ready`` shows the collision.

In the ECO revision the read wins at a bank unless that bank's staging head
claims its macro for the grant cycle. The head claims when the bank's staging FIFO
is within two words of full in that cycle, or when the bank has refused a write in
each of the four cycles before it. Otherwise the read takes the macro and the
write waits, at most four cycles running. A read that loses behaves as in the base revision, so the data and the
four-cycle latency are the same in both revisions, and ``krdN_req_ready`` is
still low only in the cycle after a read that lost. Which read loses depends on
the fill's state inside the lane. The specification, section Bank collisions in
the late change, gives the exact rule for a reference model.

Half swap
=========

Each lane's kernel half is 0 after a core reset. To swap, you raise
``krdN_swap_valid`` and hold it until ``krdN_swap_ready`` pulses. The unit grants
the swap once the other half has been filled by a stream that completed since the
last swap of this lane, no stream is active and the lane has written all words
it received. ``krdN_swap_ready`` is high for exactly one cycle, the first cycle in
which ``krdN_half`` shows the new half. Reads accepted in that cycle and later use
the new half, and reads accepted earlier return data of the old half at their
usual time.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Cycle
     - ``swap_valid``
     - ``swap_ready``
     - ``krdN_half``
   * - ``s``
     - 1
     - 0
     - old half
   * - ``s+1`` to ``g-1``
     - 1
     - 0
     - old half
   * - ``g``
     - 1
     - 1
     - new half
   * - ``g+1``
     - 0, or 1 to ask for the next swap
     - 0
     - new half

The wait from ``s`` to ``g`` is five cycles when the swap can be granted at once.
It has no upper bound, since the swap waits for the other half to be filled. You
must send each descriptor to the half that the kernel is
not reading, and for each lane alternate: fill half ``h``, swap to ``h``, then fill
the other half. A lane that received no records of the last stream still counts as
filled, so its swap gives the kernel a half with older data.

Registers
=========

The APB4 slave decodes ``apb_paddr[11:0]`` as a byte address. Bits that are not
fields read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 20 11 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x534C5501
     - [31:0] identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00000003
     - [3:0] ``arcache``, [6:4] ``arprot``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``active``, a stream is in progress. [1] ``held``, a descriptor is
       held. [2] ``waiting``, the held descriptor names a kernel half. [3]
       reads 0. [7:4] ``filled``, one bit per lane. [11:8] ``kernel_half``, one
       bit per lane.
   * - 0x00C
     - ``ERROR``
     - RO, W1C
     - 0
     - [0] ``reject``, sticky. [1] ``axi``, sticky. [6:4] ``code`` of the first
       reject since ``reject`` was cleared.
   * - 0x010
     - ``DESC_COUNT``
     - RO
     - 0
     - [15:0] descriptors completed
   * - 0x014
     - ``REJECT_COUNT``
     - RO
     - 0
     - [15:0] descriptors rejected
   * - 0x018
     - ``AXI_ERROR_COUNT``
     - RO
     - 0
     - [15:0] R beats with an error response

The three counts are 16 bits wide and wrap. Access follows these rules.

* ``ID`` and ``CONFIG`` complete in the first cycle of the access phase, without
  wait states. So do unmapped offsets, and the core registers while the ``pclk``
  side sees the core in reset.
* A ``CONFIG`` write takes effect at the clock edge that ends the setup phase.
* The core registers (0x008 to 0x018) hold ``apb_pready`` low until the core has
  answered. With both clocks at their functional periods an access takes three
  wait states, or four when a synchronizer resolves late. Other clock ratios give
  other counts. A read returns the value at the time the request
  reached the core.
* A write changes only the bytes whose ``apb_pstrb`` bit is set. ``apb_pprot`` is
  ignored.
* Writing 1 to ``ERROR`` bit 0 clears ``reject`` and ``code``. Writing 1 to bit
  1 clears ``axi``. A new reject or AXI error in the same core cycle as the clear
  wins, so its bit stays set, and a new reject records its code.
* Writes to read-only registers and bits are ignored without an error.
* An access to an offset of 0x01C or above, or to one that is not a multiple of
  4, completes at once with ``apb_pslverr`` high and ``apb_prdata`` 0, and has no
  effect.
* A ``CONFIG`` write reaches the core within 4 ``pclk`` and 4 ``clk_core`` cycles.
  If you write again before that, the last value still reaches the core.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What you see
   * - ``rst_core_n``
     - ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``krdN_req_ready``,
       ``krdN_rsp_valid`` and ``krdN_swap_ready`` are low. A held descriptor,
       reads in flight on the kernel ports, and all outstanding AXI reads are
       dropped, and the fabric must drop its outstanding reads too. Afterwards
       all ``krdN_half`` outputs are 0, ``STATUS``, ``ERROR`` and the counts are 0, and
       ``CONFIG`` reads its reset value. The lane contents are undefined. An
       access to a core register while the ``pclk`` side sees the core in reset
       completes at once with ``apb_pslverr`` high and ``apb_prdata`` 0. One that
       is waiting when the reset arrives completes the same way once the ``pclk``
       side sees the reset. ``ID`` stays readable, and a ``CONFIG`` write
       completes without error but leaves the reset value.
   * - ``presetn``
     - ``apb_pready`` is low. ``CONFIG`` returns to its reset value, and streams
       that start later use it. Streams in progress, kernel reads and swaps go on
       unaffected.
   * - both
     - Both of the above.

Each reset must last at least 40 ns and at least four cycles of each clock. A
reset while the other clock is stopped is not supported, unless that clock's own
reset is held low until the clock has run four cycles. When ``clk_core`` runs at
10 ns (scan shift) a reset must last at least 50 ns. The specification, section Resets, derives these lengths. After a reset
ends, each ready output rises a few cycles later, once the reset has passed its
synchronizers and the out-of-reset flag. A transfer that you offer from the first
cycle after the reset waits for ready and then completes normally. After a core
reset the first descriptor must name half 1, because all kernel halves are 0.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A kernel read and a staging write need one macro in the read's grant
       cycle
     - The read may lose one cycle of ``krdN_req_ready``. Its data is never
       affected, and its latency stays four cycles.
   * - A swap request and a stream start in the same cycle
     - Swaps are granted first, and no stream starts in a cycle with a grant. The
       descriptor starts one cycle later and sees the halves as they are after
       the swap, so a descriptor for the half that the lane just left may start
       then. It can start two cycles before that lane's ``krdN_swap_ready``,
       and ``desc_ready`` then rises one cycle before ``krdN_swap_ready``.
   * - A kernel read accepted before a swap, and a new stream into the half it
       read
     - The read returns the old data. Its last macro access comes at most two
       cycles after acceptance, and a stream's first write comes many cycles after
       its start (at least the AXI round trip and the fill pipeline).
   * - A descriptor that names a kernel half
     - It waits with ``desc_ready`` low and ``STATUS.waiting`` high until that
       lane swaps away. If that lane's other half is not filled, it waits until a
       core reset.
   * - A second descriptor to the same fill half before a swap
     - It overwrites the first from record 0.
   * - An APB access to a core register and a core reset
     - The access completes with ``apb_pslverr`` high and ``apb_prdata`` 0, and
       a write has no effect. An access that completed before the ``pclk`` side
       saw the reset stands, so within the synchronizer delay the order is free.
   * - A write to a core register, and ``presetn`` during its access phase
     - The write may or may not take effect.
   * - Two reads on one AXI ID
     - They belong to slots ``k`` and ``k+64``. The beats with that ID fill
       them in the order in which the reads were sent.
   * - A ``CONFIG`` write and a stream in progress
     - The stream keeps the attributes it started with. Descriptors that start
       after the core copy has the new value use it. A descriptor that starts
       within the copy's 4 ``pclk`` and 4 ``clk_core`` cycles may use either
       value.
   * - A read of ``STATUS`` or a count while it changes
     - Either value, as sampled when the request reaches the core.
   * - Reads on different kernel ports
     - The lanes are independent, so the order is free.
