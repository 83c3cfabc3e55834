==============================
Stream load unit specification
==============================

The stream load unit (``slu``) fetches streams of records from memory and writes
them into four stream register file lanes, one for each ALU cluster. A stream
controller sends it one descriptor at a time. The unit reads the records over an
AXI4 read manager, puts the returned lines back in request order, and splits the
words among the four lanes. Each lane holds two halves. The kernel reads one half
while the unit fills the other, and a swap handshake passes the halves over.

The unit is built in ASAP7 for 1.35 GHz as three hardened levels with 41 SRAM
macros. This document is the specification that the RTL, the reference model and
the testbench follow. The signals and registers as seen at the ports are specified
in the Stream load unit interface.

Words are 64 bits and lines are 64 bytes (eight words). Byte addresses are 40 bits
wide. Everything is little-endian, so word ``k`` of a line holds bytes ``8k`` to
``8k+7`` and arrives on ``m_axi_rdata[64k+63:64k]``.

Levels and memories
===================

.. list-table::
   :header-rows: 1
   :widths: 12 16 44 28

   * - Level
     - Instances
     - Units
     - Macros
   * - ``slu_lane``
     - ``u_lane0`` to ``u_lane3``
     - distribution input, fill cursor, four banks (staging FIFO, grant, macro
       interface), kernel request and read pipeline, swap control
     - 8 x ``fakeram_256x64``, two per bank
   * - ``slu_gather``
     - ``u_gather``
     - command register, address generator, index buffer control, AXI read
       manager, reorder buffer control, realigner
     - 1 x ``fakeram7_128x64`` (index buffer), 8 x ``fakeregfile_128x64``
       (reorder buffer)
   * - ``slu``
     - top
     - descriptor intake and sequencer, APB4 registers and clock-domain crossing,
       distribution bus with lane FIFOs, reset synchronizers
     - none of its own

Macros, clock gates and synchronizers sit behind wrappers:
``slu_sram_1p_256x64``, ``slu_sram_1p_128x64``, ``slu_sram_2p_128x64``,
``slu_clock_gate`` (on ``ICGx1_ASAP7_75t_R``) and ``slu_sync`` (two flops without
reset, of parameter width). A wrapper holds its macro's enables (``ce_in``, or
``wen_in`` and ``ren_in``) low while ``scan_en`` is high. The simulator uses the
project's behavioural macro models in ``sim/``, which carry the LEF pin names.
A single-port macro read has one cycle of latency, and a write leaves ``rd_out``
unchanged. A read of the two-port macro in the cycle that writes the same row
returns the old word.

Normal operation
================

Descriptors and the sequencer
-----------------------------

A descriptor names a strided stream or an indexed gather, a record length of 1 to
64 words, a record count and a destination half. The field layout and the checks
are given under Descriptor checks below. Record ``i`` of a stream goes to lane
``i mod 4`` as that lane's record ``r = i div 4``, so lane ``l`` receives
``ceil((count - l) / 4)`` records.

The sequencer at the top holds at most one accepted descriptor, and
``desc_ready`` is low while it holds one. For each lane it keeps ``kernel_half``
(reset 0) and ``filled`` (reset 0). A held descriptor for half ``h`` starts in a
cycle in which no stream is active, ``h`` differs from ``kernel_half`` of all four
lanes, no swap is granted and the gather partition is ready for a command
(``cmd_ready`` high). The gather partition holds ``cmd_ready`` low for two cycles
after a core reset. At the start, the sequencer sends the command to the gather
partition and ``fill_start`` with the record length, the half and the lane's
record count to each lane in the same cycle, and clears all four ``filled`` flags.
The stream stays active until all four lanes have pulsed ``fill_done`` and the
gather partition is idle again (``cmd_ready`` high). A lane with no records has
``fill_done`` on its port three cycles after the cycle of ``fill_start``. When the
stream ends, ``filled`` is set for all four lanes and ``DESC_COUNT`` counts one.

Line walk
---------

The address generator turns a stream into tokens. A token is one AXI request of
one 64-byte line, one reorder buffer slot and one beat out of the realigner. It
sends at most one token per cycle. It walks each stream in one of three modes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mode
     - Streams
     - Tokens
   * - segment walk
     - strided streams with a stride of 8 words or more as an unsigned 40-bit
       value, which includes every stride that steps backwards, and strided
       streams with overlapping records
     - one for each segment, record by record, with the merge described below
   * - dense line walk
     - strided streams with a stride of 1 to 7 words and at least the record
       length
     - one for each line, in address order, each serving up to eight records
   * - gather
     - gather descriptors
     - one for each index line, then one for each record

A segment is the part of one record that lies in one line. Record ``i`` starts at
byte ``base + i * stride`` (modulo 2\ :sup:`40`) and word ``w`` of it lies at
``+8w``. The segment walk takes record 0's segments in address order, then record
1's, and so on. It merges the first segment of record ``i+1`` into the last token
of record ``i`` when record ``i+1`` starts on record ``i``'s last line, after
record ``i``'s last word. This needs a stride of at least ``8 * length`` bytes. A
stride of 2\ :sup:`40` minus ``d`` bytes places each record ``d`` bytes below the
one before, so such a stride never merges, and a line that several of its records
use is requested once for each of them, in record order. For a forward stride
without overlap, every line is requested exactly once and in address order, and a
line that holds the tail of record ``i`` and the head of record ``i+1`` is one
token that serves both. Lines that hold no word of any record are not requested.

As an example, take dense 13-word records starting at byte 0 (stride 104). The
tokens are line 0 (record 0, words 0 to 7), line 1 (record 0, words 8 to 12, and
record 1, words 0 to 2), line 2 (record 1, words 3 to 10) and line 3 (record 1,
words 11 and 12, and record 2, words 0 to 5). Each line carries eight words, so
the stream uses the full width of each beat.

The dense line walk requests one line per cycle, from the line that holds record
0's first word to the line that holds the last record's last word. Because the
stride is below eight words, each of these lines holds a word of the stream. Each
token serves all record words in its line, which is up to eight one-word records
at a stride of one word.

A gather first reads its index stream. The index stream holds ``count`` unsigned
32-bit indices, index ``k`` at byte ``stride + 4k``, so the index phase sends
``ceil(count / 16)`` index-line tokens. Their lines go to the index buffer (row
``8 * line + word``, index ``2n`` in bits 31:0 of row ``n``) and not to the
lanes. The index buffer control copies one word per cycle from the line held at
the reorder buffer's output, so each index line takes eight cycles. The data
phase starts once all index lines have been written. It reads the index buffer
row by row and sends one token per record, in record order, for the
line at ``base + index * length * 8`` (modulo 2\ :sup:`40`).

No list of recently requested lines exists. A line is never reused across
descriptors, so a descriptor always reads the memory as it is when its requests
are sent.

AXI reads and the reorder buffer
--------------------------------

Each request is a single beat: ``ARLEN`` 0, ``ARSIZE`` 6 (64 bytes), ``ARBURST``
INCR, and ``ARADDR`` the line address with bits 5:0 zero. ``ARCACHE`` and
``ARPROT`` come from ``CONFIG`` as it was when the stream started.

The reorder buffer has 128 slots of 512 bits. Macro ``k`` of the eight two-port
macros holds word ``k`` of all slots. Slots are allocated in order, 0 to 127 and
round again, and a token is sent only when a slot is free, so at most 128 reads are
outstanding or unread. Slot ``s`` uses ``ARID = s mod 64``. Because allocation is
in order, the requests on one ID alternate between slots ``k`` and ``k+64``, and
the AXI rule that one ID returns in order tells which slot a beat fills. A 1-bit
toggle per ID, cleared by core reset, points at the slot that the next beat with
that ID fills. The first beat with ID ``k`` after reset fills slot ``k``.

The R channel writes the beat into its slot and sets the slot's valid bit.
``m_axi_rready`` is high whenever the core is out of reset, because each
outstanding read already owns its slot. The head pointer reads slots in request
order, at the earliest in the cycle after their write, and frees each slot as it
reads it. A flop array beside the reorder buffer keeps each slot's 33-bit token
tag: the kind (index or data line), ``served[7:0]`` (the line's word positions that
are emitted), ``last[7:0]`` (the word at that position ends its record) and the
lane of each served position (two bits each). An index token's tag has
``served`` 0xFF and ``last`` 0, and its lane fields have no meaning.

Realigner and beat format
-------------------------

The realigner takes one slot per cycle at most. It packs the served words in
position order, which is record order, into beat words 0 to ``n-1``, and tags each
word with its lane and its last flag. ``beat_word_valid`` is therefore contiguous
from bit 0. A token serves at most eight words, so one beat always
carries a whole token. The bits of ``beat_lane`` and ``beat_last`` for words above
those in ``beat_word_valid`` are unspecified.

``beat_valid`` and ``beat_ready`` form a standard valid and ready pair. The top
drives ``beat_ready`` from a register, and the gather partition uses it without a
register of its own, so it reaches the enable of the beat register in the same
cycle. A registered ready inside the gather partition would need a second
512-bit beat buffer.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Beat field
     - Width
     - Contents
   * - ``beat_data``
     - 512
     - word ``j`` in bits ``64j+63:64j``
   * - ``beat_word_valid``
     - 8
     - words present, contiguous from bit 0
   * - ``beat_lane``
     - 16
     - lane of word ``j`` in bits ``2j+1:2j``
   * - ``beat_last``
     - 8
     - word ``j`` is the last of its record

Distribution bus and lane FIFOs
-------------------------------

The top splits each beat by lane tag into four lane FIFOs of 64 words, each entry
a word and its last flag. A lane FIFO is built of eight banks of one word by eight
rows, and each row sits behind its own clock gate. ``beat_ready`` is high when
every lane FIFO has room for a full beat of eight more words after all the words
already on their way to it. An accepted beat counts only the words that it
carries for each lane. Counting eight words for each lane would stall a cycle at
every change of lane and hold 64-word records to 0.889 beats per cycle.

Each lane FIFO sends at most two words per cycle, in order, through a pipeline
register in the channel above its lane, to the lane's ``dist_*`` port. It loads
that register only in a cycle in which the lane's ``dist_ready`` is high, so words
are on ``dist_*`` in cycle ``p`` only if ``dist_ready`` was high in cycle ``p-1``.

The pairing rule decides what a lane FIFO sends. It sends two words whenever two
are available. It sends a single word only when that word is the last of its
record, and otherwise waits for the second word. Records of even length therefore
always travel as aligned pairs, and a pair that spans two records of odd length
lands in two different banks. No bank ever receives two words in one cycle.

A lane FIFO must hold one lane's share of the fastest burst. A 64-word record
arrives at eight words per cycle for eight cycles while the lane drains two per
cycle, which leaves a backlog of 48 words. The next beat needs room for eight more
words, and the ready loop needs room for the words already in flight, so 64 words
cover the worst case. In the steady state each lane receives two words per cycle,
which is exactly its drain rate.

The lane's north edge carries the distribution and fill ports. Both sides register
them within a few microns of the pins.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Lane port
     - Dir
     - Width
     - Function
   * - ``dist_valid``
     - in
     - 2
     - bit 0 for word 0, bit 1 for word 1 (only with bit 0)
   * - ``dist_data``
     - in
     - 128
     - word 0 in bits 63:0, word 1 in bits 127:64
   * - ``dist_last``
     - in
     - 2
     - last-of-record flag of each word
   * - ``dist_ready``
     - out
     - 1
     - registered. Words may be on ``dist_*`` in cycle ``p`` only if
       ``dist_ready`` was high in cycle ``p-1``.
   * - ``fill_start``
     - in
     - 1
     - pulse that starts a stream, with ``fill_length`` (7 bits, 1 to 64),
       ``fill_half`` and ``fill_count`` (11 bits, 0 to 1024 records)
   * - ``fill_done``
     - out
     - 1
     - registered pulse, one cycle after the cursor has passed every record and
       the lane's fill pipeline is empty
   * - ``fill_idle``
     - out
     - 1
     - registered. High when, in the cycle before, no word was on ``dist_*`` and
       the lane's fill pipeline was empty.
   * - ``fill_swap_request``
     - out
     - 1
     - registered copy of ``krd_swap_valid``, low from the cycle after a grant
       through the cycle after ``krd_swap_ready``
   * - ``fill_swap_grant``
     - in
     - 1
     - pulse that applies ``fill_kernel_half`` as the kernel half, which
       ``krd_half`` shows two cycles later

Lane fill and word placement
----------------------------

A lane's fill cursor places each arriving word at the next record and word
position of the half being filled. Words arrive in fill order, so a beat needs no
word index. The cursor passes each word to its bank's staging FIFO, and the
staging head writes it to its macro. The lane keeps the record length of each
half, stored at ``fill_start`` for the half being filled, and kernel reads use the
length of the kernel half. The lane does not check that a stream is active. A word
that arrives while no stream is active is placed at the cursor like any other,
and the top never sends one.

The table follows a word that is on ``dist_*`` in cycle ``p`` and finds its bank's
staging FIFO empty.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Word
   * - ``p``
     - on the lane's ``dist_*`` port
   * - ``p+1``
     - in the port register. The cursor gives it its record and word, and the
       placement logic finds its bank, macro and row.
   * - ``p+2``
     - in the placement register, which all four banks see
   * - ``p+3``
     - in its bank's input register, from which it moves to the staging head, or
       to the staging slots behind the head when the head is taken
   * - ``p+4``
     - in the staging head, which writes it to its macro

A bank's claim for cycle ``X``, which the loss logic of kernel reads uses, is
computed in cycle ``X-2`` and registered. It follows from the staging head, the
first two staging slots, the bank's input register and the placement register.

Each bank keeps a credit count of the words in its input register, its staging
slots and its head. The lane registers ``dist_ready`` from the banks, so the value
computed in cycle ``t-1`` is the one that the lane FIFO sees in cycle ``t``. A
word that the lane FIFO sends in cycle ``t`` reaches the bank's input register in
cycle ``t+4``. A bank lets ``dist_ready`` rise for cycle ``t`` only when the sum
of the following is at most ``STAGE_DEPTH``.

* the credit count of cycle ``t``, less one when the claim makes the head's write
  in cycle ``t`` sure
* the word in the port register, when it is for this bank
* the word that the lane FIFO sends in cycle ``t-1``, when ``dist_ready`` is high
  then, since its bank is not known yet
* the word that the lane FIFO may send in cycle ``t``

One more word can be on its way, which the lane FIFO sent in cycle ``t-2``. It is
not counted, because the grant writes a valid staging head in at least one of any
two consecutive cycles. A read that loses retries in the next cycle and always
wins, and no retry follows a retry, so a head waits at most one cycle. Every
word staged after that finds room. The lane therefore fills at two words per
cycle at any ``STAGE_DEPTH`` from 4 to 31. Three lane assertions check the
reasoning: a head never waits two cycles in a row, a write that the claim makes
sure is taken, and no word is pushed into a full staging FIFO. In the ECO revision
a head can wait up to four cycles, and section Bank collisions in the late change
shows how its claim keeps the staging within its depth.

``fill_done`` is a registered pulse. It is high one cycle after the cycle in which
the cursor has passed every record of the stream and the lane's fill pipeline is
empty, which is two cycles after the stream's last macro write. ``fill_idle`` is
also registered, so it lags by one cycle. It is high when, in the
cycle before, the port register, the placement register, the banks and the macro
write path held no word and no word was on ``dist_*``.

Word ``w`` of lane record ``r`` goes to bank ``(w + r) mod 4`` for all record
lengths. Let ``P`` be the length rounded up to a power of two. The macro and row
follow from ``P`` as in the table below, and the macro address is ``{half, row}``.
The row is a concatenation of record and word bits, so no adder lies between the
request register and the macros. A half holds ``1024 / P`` records per lane, which
is why a descriptor may carry at most ``4096 / P`` records.

.. list-table::
   :header-rows: 1
   :widths: 12 6 18 12 12 10 30

   * - Length
     - P
     - Records per lane and half
     - Record bits
     - Word bits
     - Macro
     - Row (7 bits)
   * - 1
     - 1
     - 1024
     - ``r[9:0]``
     - none
     - ``r[2]``
     - ``r[9:3]``
   * - 2
     - 2
     - 512
     - ``r[8:0]``
     - ``w[0]``
     - ``r[0]``
     - ``r[8:2]``
   * - 3, 4
     - 4
     - 256
     - ``r[7:0]``
     - ``w[1:0]``
     - ``r[0]``
     - ``r[7:1]``
   * - 5 to 8
     - 8
     - 128
     - ``r[6:0]``
     - ``w[2:0]``
     - ``r[0]``
     - ``{r[6:1], w[2]}``
   * - 9 to 16
     - 16
     - 64
     - ``r[5:0]``
     - ``w[3:0]``
     - ``r[0]``
     - ``{r[5:1], w[3:2]}``
   * - 17 to 32
     - 32
     - 32
     - ``r[4:0]``
     - ``w[4:0]``
     - ``r[0]``
     - ``{r[4:1], w[4:2]}``
   * - 33 to 64
     - 64
     - 16
     - ``r[3:0]``
     - ``w[5:0]``
     - ``r[0]``
     - ``{r[3:1], w[5:2]}``

When the length equals ``P``, the half's records fill all eight macros and all
128 rows of the half. The records that reach one bank alternate between its two macros.
Words that reach one macro are at least four words apart in the lane's fill order,
so at least two cycles apart at two words per cycle. This holds for all lengths
from 1 to 64.

The worked examples below give the placement in half 0. In half 1 the macro
address is the row plus 128.

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 12 10 10 10

   * - Length
     - P
     - Lane record
     - Word
     - Bank
     - Macro
     - Row
   * - 1
     - 1
     - 13
     - 0
     - 1
     - 1
     - 1
   * - 1
     - 1
     - 1023
     - 0
     - 3
     - 1
     - 127
   * - 2
     - 2
     - 6
     - 1
     - 3
     - 0
     - 1
   * - 2
     - 2
     - 511
     - 1
     - 0
     - 1
     - 127
   * - 3
     - 4
     - 7
     - 2
     - 1
     - 1
     - 3
   * - 3
     - 4
     - 255
     - 2
     - 1
     - 1
     - 127
   * - 13
     - 16
     - 5
     - 12
     - 1
     - 1
     - 11
   * - 13
     - 16
     - 63
     - 12
     - 3
     - 1
     - 127
   * - 64
     - 64
     - 2
     - 37
     - 3
     - 0
     - 25
   * - 64
     - 64
     - 15
     - 63
     - 2
     - 1
     - 127

For example, stream record 21 of a 13-word stream goes to lane 1 as lane record
5. Its word 12 lands in bank ``(12 + 5) mod 4 = 1``, macro ``r[0] = 1``, row
``{r[5:1], w[3:2]} = {2, 3} = 11``.

Kernel reads
------------

A kernel read returns four words in one of two shapes. Shape 0 returns words
``w`` to ``w+3`` of record ``r``, with ``w[1:0]`` taken as 0. Shape 1 returns word
``w`` of records ``r`` to ``r+3``, with ``r[1:0]`` taken as 0. Response word ``j``
comes from bank ``(w + r + j) mod 4`` in both shapes, so one rotation by
``(w + r) mod 4`` orders the banks' words. Shape 0 reads one row of one macro in
each bank. Shape 1 reads macro ``j[0]`` in the bank of word ``j`` (macro ``r[2]``
for one-word records), and because ``r[1:0]`` is 0 the row of record ``r+j`` is
still a concatenation. A read therefore touches exactly one macro in each bank
and cannot collide with itself.

For length 13, a shape 0 read of record 5 at word 4 reads row 9 of macro 1 in
banks 1, 2, 3 and 0 for response words 0 to 3. A shape 1 read of word 4 at
record 4 reads row 9 in bank 0 (macro 0) and bank 1 (macro 1), and row 13 in bank
2 (macro 0) and bank 3 (macro 1).

The read pipeline takes exactly four cycles from acceptance to response, whether
or not a bank collides with a staging write. The table follows a read accepted in
cycle ``t``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Bank without a collision
     - Bank that lost to its staging head
   * - ``t``
     - The lane accepts the read and registers each bank's read command (macro
       and row) at the south edge. The loss logic compares the request's macro
       in each bank with the bank's registered claim for ``t+1`` and registers
       one loss bit per bank.
     - Same.
   * - ``t+1``
     - The grant drives the macro's enable and address from the read command.
       The macro samples the address at the end of the cycle.
       ``krd_req_ready`` is low if any loss bit is set.
     - The staging head writes the macro. In the base revision the head always
       claims its macro and wins. In the ECO revision it claims only by the rule
       of section Bank collisions in the late change.
   * - ``t+2``
     - The macro output loads the bank's clock-gated read register at the end of
       the cycle.
     - Retry. The read takes the macro with the same command, and the macro
       samples at the end of the cycle.
   * - ``t+3``
     - The read register holds. The rotation loads the output register at the
       end of the cycle.
     - The macro output bypasses the read register into the rotation and the
       output register.
   * - ``t+4``
     - ``krd_rsp_valid`` and ``krd_rsp_data`` are driven.
     - Same.

Ready comes from the registered loss bits alone, so no port input reaches it.
Because ready is low in the grant cycle of a losing read, no read has its grant
cycle in a retry cycle.

Half swap
---------

The kernel asks for a swap on ``krd_swap_valid``. The lane forwards a registered
copy to the sequencer on ``fill_swap_request``. The copy is low from the cycle
after a grant through the cycle after ``krd_swap_ready``, so one request brings
one grant. The sequencer grants the swap of lane ``l`` in a cycle in which
``filled[l]`` is 1, no stream is active and the lane reports ``fill_idle``. The
grant flips ``kernel_half[l]``, clears ``filled[l]`` and pulses
``fill_swap_grant`` with the new half on ``fill_kernel_half``. Two cycles after
that pulse, the lane applies the half and pulses ``krd_swap_ready`` for one
cycle, the first cycle in which ``krd_half`` shows the new half. Reads accepted in
that cycle and later use the new half. At the earliest, ``krd_swap_ready`` comes
five cycles after ``krd_swap_valid`` rises.

Swaps are granted first. The sequencer starts no stream in a cycle in which it
grants a swap, and a held descriptor starts in the next cycle with the halves as
they are after the swap. One cycle is lost only when the two coincide, and a swap
and a stream start never race. Because ``krd_half`` changes two cycles after the
grant, ``fill_start`` can reach a lane while its swap completes. This is legal,
because the stream fills the half that the kernel is leaving, and the reads that
still use that half make their last macro access long before the stream's first
write.

Configuration and status
------------------------

The APB4 slave runs on ``pclk``. ``ID`` and ``CONFIG`` live in the ``pclk`` domain
and answer without wait states. A ``CONFIG`` write takes effect at the clock edge
that ends the setup phase. The core copy of ``CONFIG`` follows each write by a
toggle handshake with held data, within 4 ``pclk`` and 4 ``clk_core`` cycles. If
a write arrives while the previous copy is in flight, it is sent when that
handshake completes, so the last value always reaches the core. The status and
error registers live in the core domain. An access to them sends a request toggle
with the address, write data and strobes, and the slave holds ``apb_pready`` low
until the acknowledge toggle returns with the read data. The Stream load unit
interface, section Registers, gives the number of wait states.

A core reset clears the acknowledge toggle, and a cleared toggle would look like
an answer. While it waits, the ``pclk`` side therefore checks the synchronized
core reset before the acknowledge. An access to a core register while the
``pclk`` side sees the core in reset completes with PSLVERR and no wait states,
as section Resets describes. After a reset, the core side serves no request and
takes no ``CONFIG`` copy until it has seen both toggles at 0, so a toggle that the
``pclk`` side has not yet cleared is never served.

A new reject or AXI error in the same core cycle as a write of 1 to its ``ERROR``
bit wins, so the bit stays set and the new event is counted. A new reject then also
records its code. ``STATUS`` bit 3 reads 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - Offset
     - Register
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - ``pclk``
     - constant 0x534C5501
   * - 0x004
     - ``CONFIG``
     - ``pclk``, copied
     - AXI cache and protection attributes
   * - 0x008
     - ``STATUS``
     - core
     - active, held, waiting, ``filled``, ``kernel_half``
   * - 0x00C
     - ``ERROR``
     - core
     - sticky reject and AXI error bits, first reject code
   * - 0x010
     - ``DESC_COUNT``
     - core
     - descriptors completed
   * - 0x014
     - ``REJECT_COUNT``
     - core
     - descriptors rejected
   * - 0x018
     - ``AXI_ERROR_COUNT``
     - core
     - R beats with an error response

The fields and access rules are in the Stream load unit interface, section
Registers.

Throughput
----------

The unit fills at one 512-bit beat per cycle for dense strided streams, sends one
gather request per cycle, and serves one kernel read per cycle in each lane. The
workload run measures these rates and prints them.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Figure
     - Measured over
     - Goal
   * - ``strided_beats_per_cycle``
     - AXI beats accepted per cycle from the first to the last beat of each
       dense strided descriptor of 1-, 8- and 13-word records, with a beat
       offered every cycle and no colliding kernel read. The lowest descriptor
       counts.
     - at least 0.99
   * - ``gather_requests_per_cycle``
     - data requests accepted per cycle from the first to the last data request
       of each gather descriptor, with ``m_axi_arready`` high. The lowest counts.
     - at least 0.99
   * - ``kernel_reads_per_cycle``
     - reads accepted per cycle in each lane while the kernel holds a request
       and no fill writes that lane. The lowest lane counts.
     - at least 0.99

The workload also prints the fill rate and the kernel's stall cycles under
colliding reads, in both revisions, since those decide whether the late change is
taken.

Special cases
=============

Descriptor checks
-----------------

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
     - record length in words, 1 to 64 (gather: 1, 2, 4 or 8)
   * - 99:87
     - count
     - number of records, 1 to ``4096 / P`` (strided) or 1 to 256 (gather)
   * - 100
     - half
     - destination half
   * - 101
     - gather
     - 0 for a strided stream, 1 for an indexed gather
   * - 127:102
     - reserved
     - ignored

A descriptor that fails a check is accepted on the port and dropped. It causes no
memory traffic, sets ``ERROR.reject`` with its code, and counts in
``REJECT_COUNT``. The checks run in the order of their codes, and the first that
fails gives the code. The unit stays usable.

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
     - base or stride (the index address for a gather) is misaligned
   * - 4
     - a gather's length is not 1, 2, 4 or 8

The gather partition relies on these checks. It does not store bits 2:0 of
``base`` and ``stride``, which are zero in every descriptor that passes, and only
code 2 keeps a gather's count at 256 or below.

Gather records
--------------

A gathered record must lie in one line, because a gather sends one request per
record. The base is 64-byte aligned and the length is a power of two of at most
eight words, so the record at ``base + index * length * 8`` is aligned to its
size and always fits. Other lengths are rejected with code 4. At most 256 indices
fit the index buffer (128 rows of two), which sets the gather's count limit.

Overlapping records
-------------------

Records overlap when ``stride < 8 * length``, which includes a stride of 0. Their
segments are not merged, so each segment is a separate token and a line can be
requested several times. No token carries more than eight words, but most carry
fewer. This limits the fill rate of overlapping streams, as section Known limits
states, and the strided throughput figure is defined on dense streams without
overlap.

Bank collisions in the base revision
------------------------------------

A bank claims its macro for the next cycle whenever its staging head for that
cycle targets that macro, so the staging head wins all collisions. Writes are
never held back except by a retry. Every word is therefore written in its first
cycle in the staging head, and the staging slots behind the head stay empty. They
serve the late change. Each bank keeps its credit count in a register beside its
grant. The count drops ``dist_ready``, as section Lane fill and word placement
describes, and the late change uses it as well.

In the base revision a retry never meets a staging write to its macro. Words for
one macro are at least four words apart in fill order, no bank receives two words
in one cycle, and writes are not delayed. The next write to the macro that a read
lost therefore comes at least two cycles after the lost cycle. Two lane assertions
check this: no retry meets a staging write to its macro, and no bank receives two
words in one cycle.

Bank collisions in the late change
----------------------------------

The late change is an ECO on the frozen design. Its RTL is the base RTL with a
patch to the bank's grant, which the build applies to a copy, so the two revisions
are built from one tree. In the ECO revision a kernel read wins a collision unless
the staging head claims its macro, and a head claims only when its bank is nearly
full or has held a write back four cycles running. Everything else in this
specification holds for both revisions.

The head that is pending in grant cycle ``X`` claims its macro for ``X`` when
either of the following holds.

* The bank's credit count in cycle ``X`` (``credit_q``) is at least
  ``STAGE_DEPTH - 2``, which is within two words of full.
* The bank refused a write in each of the four cycles ``X-4`` to ``X-1``.

A write is refused in a cycle in which the staging head is pending and is not
written, because a read or a retry took its macro. A head that does not claim
yields its macro to the read granted in ``X`` and waits. A read that loses retries
in the next cycle and always wins its macro, even against a head that claims. The
head then waits one cycle, and the next cycle's claim and loss prediction treat it
as still pending. The retry's refusal counts like any other.

Each bank counts refusals in a 2-bit register beside its grant.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Register
     - Width
     - Reset
     - Value at the end of each cycle
   * - ``refusal_q``
     - 2
     - 0
     - ``refusal_q + 1``, saturated at 3, when the head is pending and refused in
       the cycle, else 0. It therefore clears in every cycle in which the head is
       written or no head is pending.

The bank has refused a write in each of the cycles ``X-4`` to ``X-1`` exactly when
``refusal_q`` reads 3 in cycle ``X-1`` and the head is refused again in ``X-1``.
Three refusals are held in the register, and the fourth is the one in ``X-1``,
which the look-ahead below knows by the candidate that it picks. A head is
therefore refused in at most four cycles running and is written in the fifth.
No retry can refuse it there. A retry in ``X`` would follow a read that lost to
this head's claim in ``X-1``, and a claimed head that is not written was refused
by a retry, which is never followed by another.

The claim for grant cycle ``X`` is computed in cycle ``X-2`` and registered, as in
the base revision. In ``X-2`` the bank cannot tell whether its head will be
written in ``X-1``, since that depends on the read accepted in ``X-2``. It
therefore registers two candidate claims, one for the present head and one for
the entry behind it, and picks one in ``X-1``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Bank
   * - ``X-2``
     - Counts the bank's entries from 0 in write order: the staging head, the
       staging slots, the input register and the placement register's word for
       this bank. Let ``w`` be 1 when the head is written in ``X-2``, else 0. The present
       head is entry ``w`` and the one behind it is entry ``w + 1``. Each candidate
       is registered with its macro and its claim, which needs the entry to exist
       and the rule above with the values in the table below.
   * - ``X-1``
     - Picks the candidate behind the present head when the head is written in
       ``X-1``, else the present head. The write decision comes from the read
       command that the request register loaded with the loss bits in ``X-2``
       (valid, retry and macro of each bank) and from the head's own registers.
       The loss logic compares the picked claim with the macro of the read
       accepted in ``X-1``, and ``dist_ready`` counts the picked claim's write as
       sure unless a retry in ``X`` takes its macro.
   * - ``X``
     - The read granted in ``X``, a retry or a read that did not lose, takes its
       macro, and the head writes when no read holds its macro. A read that would
       meet a claimed head lost in ``X-1`` and is not granted.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Candidate
     - Credit count of ``X``
     - Refusal term
   * - present head
     - next value of ``credit_q``, plus 1 when the port register holds a word
       for this bank
     - next value of ``refusal_q`` is 3
   * - entry behind it
     - the same, less 1
     - none, since the write clears the count

The credit count of ``X`` is exact for each candidate. The word in the port
register in ``X-2`` is in the input register in ``X``, and the head's write in
``X-1`` takes one word out. A reference model can therefore apply the rule in
cycle ``X`` itself and will find the same claim.

The claim at two words from full also keeps every word within the staging depth.
In the base revision ``dist_ready`` leaves out one word of the port, because a
head never waits two cycles in a row. In the ECO revision a head can wait up to
four cycles, so the argument rests on the claim instead. A word can meet a full
staging FIFO in cycle ``s`` only when the word that ``dist_ready`` left out
reached the bank in ``s-2`` and no write took place in cycles ``s-3`` to ``s``.
The credit count is then at least ``STAGE_DEPTH - 2`` in ``s-3`` and ``s-2``, so
the heads of both cycles claim.
Only a retry can refuse a claimed head, and retries never fall in consecutive
cycles, so one of the two writes is taken. The credit count never exceeds
``STAGE_DEPTH`` and no word is pushed into a full staging FIFO, at every
``STAGE_DEPTH`` from 4 to 31.

In the ECO revision the ready sum counts out the write of the claimed head of the
next cycle, whether or not that write is sure. A claimed head that a retry holds
back still claims in the cycle after, since its credit count has not fallen, and
no retry can follow a retry, so a read on its macro then loses to the claim. Its
write is therefore only one cycle later. With only the sure write counted out, as in the base revision, reads that
need the head's macro in every cycle held ``dist_ready`` low in a repeating
pattern, and the lane filled at 1.80 words per cycle at depth 31 (Design review,
section Review of the late change, finding 1). The word that the sum leaves out
is still covered. When the sum taken in cycle ``c`` counts out the write of a
head that a retry holds back, that head is written in ``c+2``. If the left-out
word arrives in ``c+3`` with the bank at its limit, the credit count of ``c+3`` is
at least ``STAGE_DEPTH - 1``, so the next head claims in ``c+3`` and, if a retry
refuses it there, in ``c+4``, where no retry can fall. The two words are paid by
different writes, and the credit count never exceeds ``STAGE_DEPTH``.

Without colliding reads the ECO revision fills exactly as the base revision does,
at two words per lane per cycle at any depth. With reads that need the head's
macro in every cycle it still fills at two words per cycle, but the staging must
drain after the last word, as section Known limits states.

The read latency stays at exactly four cycles, and ``krd_req_ready`` is still low
only in the grant cycle of a read that lost. The picked claim is no longer a
register output. It passes a 2:1 multiplexer whose select comes from the grant's
write decision, so the claim path runs from the request register at the south edge
to the bank and back to the loss flops, and it is timed in the ECO's placed
layout. The change is confined to the banks, which add per bank the two flops of
the second candidate, the two of ``refusal_q`` and the logic that picks the second
entry and the candidates' claims. It must fit in 300 added or moved cells per
lane, and all four lanes take it.

These lane assertions check the ECO revision.

* A retry never meets a write to its macro.
* No bank writes and reads one macro in one cycle.
* A head that was refused in four cycles running is written in the next cycle.
* The picked claim equals the rule applied in the grant cycle, and a claim names
  the head of that cycle.
* A write that the picked claim makes sure is taken.
* The credit count never exceeds ``STAGE_DEPTH``, and no word is pushed into a
  full staging FIFO.

At ``STAGE_DEPTH`` 31 the five-bit credit count holds no value above the depth,
so the bench also checks the step that would pass it. No cycle may have the
credit count at ``STAGE_DEPTH``, a word for the bank in the placement register
and no write, since the count would then wrap to 0 and read as an empty bank. The
check is bound into every bank by the late change's own bench runs, because the
sign-off bench may not reach inside the design.

Swap order and misuse
---------------------

The stream controller must send each descriptor to the half that the kernel is not
reading. For each lane it must alternate: fill half ``h``, let the kernel swap to
``h``, then send the next descriptor to the other half. When it does not, the unit
behaves as follows.

* A descriptor that names the kernel half of any lane waits in the sequencer
  (``desc_ready`` low, ``STATUS.waiting`` 1) until that lane swaps away.
* If that lane's other half is not filled, the swap cannot happen and the unit
  waits until a core reset. ``STATUS`` shows the descriptor as held and waiting.
* A second descriptor to the same fill half before a swap overwrites the first,
  starting again from record 0.
* A lane that received no records of the last stream still counts as filled. A
  swap then gives the kernel a half that holds older data.

After a core reset all kernel halves are 0, so the first descriptor must
name half 1.

AXI error responses
-------------------

A beat with ``RRESP`` other than OKAY is written to its slot as returned and
delivered like any other. It pulses ``cmd_axi_error``, which sets ``ERROR.axi``
and counts in ``AXI_ERROR_COUNT``. The stream completes normally. ``RLAST`` is
ignored, since each burst is one beat. The fabric must return the beats of one ID
in request order and must not return a beat for an ID without an outstanding
read, because either would put the per-ID toggle out of step.

Resets
------

``rst_core_n`` and ``presetn`` are asynchronous, active-low inputs of the top. Each
passes through a two-flop synchronizer in its own domain and another into the
other domain. Control registers have a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. Wide data registers, and address registers whose
contents count only while a valid bit is set, have no reset. The top drives each
partition's ``rst_core_n`` from its synchronized core reset, and each partition
registers it once at its edge. Both sides of each crossing clear when either
reset is active, each side using its local synchronized copies of both resets.
Each ready and valid output is gated by a registered out-of-reset flag of its
domain, so it is low during the reset and in the first cycle after it.
``rst_core_n`` is also the AXI port's ARESETn, and AXI wants ARVALID low during
reset, so the pin itself also gates ``m_axi_arvalid`` at the top, ahead of the
synchronizer that reaches the gather partition three edges later. ARVALID still
rises only after an edge with ARESETn high, because the gather partition's
out-of-reset flag rises a cycle after its reset register.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - All ``clk_core`` state returns to reset. The held descriptor is dropped,
       all kernel halves return to 0, the filled flags clear, the lane and
       gather pipelines and FIFOs empty, and the status counters and sticky error
       bits clear. Outstanding AXI reads are forgotten, because ``rst_core_n`` is
       also the port's ARESETn and the fabric drops them too. Macro contents are
       kept but count as undefined. On the ``pclk`` side, ``CONFIG`` is held at
       its reset value, and an access to a core register that is waiting, or that
       arrives while the ``pclk`` side sees the core in reset, completes with
       PSLVERR. ``ID`` stays readable.
   * - ``presetn`` alone
     - The APB slave and all ``pclk`` state reset, ``apb_pready`` is low, and
       ``CONFIG`` returns to its reset value on both sides. Streams and kernel
       reads go on unaffected, and streams already started keep their
       attributes.
   * - both
     - Both of the above.

Both resets have the same minimum length: 40 ns, and at least four cycles of
each clock. A reset while the other clock is stopped is not supported, unless
that clock's own reset is held low until the clock has run four cycles. The
length must let both sides of each crossing clear before either side leaves
reset. Take ``rst_core_n`` alone, which the ``pclk``
side sees late. The ``pclk`` synchronizer can miss the first edge and then needs
two stages, so the ``pclk`` side clears its toggles at most three ``pclk``
cycles after the reset falls. The cleared toggle then needs up to four
``clk_core`` edges to pass the core synchronizer and reach the register that
compares it, and the core side must still be in reset then. The core side leaves
reset no earlier than two ``clk_core`` cycles after the reset rises. The pulse
must therefore last at least ``3 T_pclk + 2 T_core``, which is 31.5 ns in
functional mode, and the specification rounds it up to four ``pclk`` cycles. The
same sum holds for ``presetn`` alone and for both resets together. When
``clk_core`` also runs at 10 ns (scan shift), the sum is 50 ns, so a reset applied
in that mode must last at least 50 ns. Shorter pulses are not supported.

Known limits
============

The base revision has one known limit. Overlapping records fill at fewer than
eight words per cycle, because each of their segments is a separate token
(section Overlapping records). The R port still takes a beat in every cycle, so
the stream moves at one beat per cycle, but a beat then carries only the words of
one segment. ``make overlap-rate`` fills a full half of each case below with the
memory ready in every cycle and reads it back. The figure is record words per
cycle at the R port, from the first beat to the last, where a dense stream gives
8.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Record length
     - Stride of one word
     - Stride of half a record
     - Stride of zero
   * - 2 words
     - 1.78
     - 1.78
     - 2.00
   * - 3 words
     - 2.40
     - 2.40
     - 3.00
   * - 8 words
     - 4.27
     - 5.33
     - 4.00
   * - 13 words
     - 5.20
     - 5.20
     - 6.50

Every case took exactly one beat per cycle. A record that starts off a line
boundary and spans two lines takes two beats, which is why 8-word records at zero
stride give 4.00, since the run placed their base off a line boundary.

The fill rate holds at every staging depth. The table gives the strided figure of
the workload run and the number of cycles by which the last lane swaps after the
last beat of a dense stream of 2-word records.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``STAGE_DEPTH``
     - Strided beats per cycle
     - Last swap after the last beat
   * - 4
     - 1.0000
     - 21 cycles
   * - 5
     - 1.0000
     - 21 cycles
   * - 16
     - 1.0000
     - 21 cycles
   * - 31
     - 1.0000
     - 21 cycles

Kernel reads in the ECO revision
--------------------------------

Under kernel reads that need the macro of a bank's staging head in every cycle,
each such read wins below the claim threshold, so the staging fills to within two
words of full and stays there while the reads go on. The lane still fills at two
words per cycle, but the staging must drain after the last word, so the lanes
finish and swap later.

The workload run measures both on full halves. In the first pass the kernel of
every lane reads odd records (shape 0) for 28 cycles from the first beat of
1,024 dense 3-word records, and then even records until every lane has pulsed
``fill_done``. Each lane takes 768 words, and the pass gives its words per cycle
at the lane port from its first word to its last, and the cycles from the first
beat to the last ``fill_done``. The run fails when a lane takes fewer than 1.99
words per cycle. In the other passes the kernel reads even records in every cycle
until the last beat of a full half of 2- or 8-word records and then asks for the
swap, or reads on until the swap. They give the cycles from the last beat to the
last ``krdN_swap_ready``. ``make eco-review`` runs the workload alone at each
depth of the table. The base revision, run with the same bench, gives the first
row at every depth.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - ``STAGE_DEPTH``
     - Words per cycle at the lane ports
     - First beat to last ``fill_done``
     - Last swap after the last beat, 2-word records
     - Last swap after the last beat, 8-word records
     - The same with reads until the swap
   * - base revision
     - 1.9948 to 2.0000
     - 399 cycles
     - 21 cycles
     - 24 cycles
     - 24 cycles
   * - 4
     - 1.9948 to 2.0000
     - 399 cycles
     - 21 cycles
     - 24 cycles
     - 24 cycles
   * - 5
     - 1.9948 to 2.0000
     - 403 cycles
     - 21 cycles
     - 24 cycles
     - 25 cycles
   * - 16
     - 1.9948 to 2.0000
     - 446 cycles
     - 28 cycles
     - 30 cycles
     - 59 cycles
   * - 31
     - 1.9948 to 2.0000
     - 501 cycles
     - 43 cycles
     - 45 cycles
     - 105 cycles

The lowest figure, 1.9948, is lane 2's in both revisions, whose 768 words span one
cycle more at its port. The AXI port takes the 384 beats in 384 cycles at every
depth.

Floorplan
=========

Sizes
-----

The first floorplan estimates area by cell type: 0.36 um\ :sup:`2` for each scan
flop and 0.075 um\ :sup:`2` for each other cell. Utilization counts standard
cells (with scan flops, before the clock tree and repair) plus macros, over the
core area. All figures in this section are estimates, and the first synthesis
replaces them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Estimate
     - ``slu_lane``
     - ``slu_gather``
     - ``slu`` own logic
   * - cells
     - 45,000
     - 55,000
     - 45,500
   * - scan flops
     - 9,000
     - 7,000
     - 18,500
   * - scan flop area
     - 3,240 um\ :sup:`2`
     - 2,520 um\ :sup:`2`
     - 6,660 um\ :sup:`2`
   * - other cell area
     - 2,700 um\ :sup:`2`
     - 3,600 um\ :sup:`2`
     - 2,025 um\ :sup:`2`
   * - macro area
     - 5,618 um\ :sup:`2` (8 x 702.2)
     - 2,608 um\ :sup:`2` (361.2 + 8 x 280.9)
     - none
   * - total
     - 11,558 um\ :sup:`2`
     - 8,728 um\ :sup:`2`
     - 8,685 um\ :sup:`2`
   * - utilization
     - 62%
     - 64%
     - about 64% of its region
   * - core
     - 96.5 x 193.1 um (2:1)
     - 203.1 x 67.2 um
     - 203.1 x 67.2 um region

The lane's flops are mostly its staging FIFOs. Each bank holds ``STAGE_DEPTH - 1``
staging slots behind its head, and the head and the bank's input register add two
more entries. Each entry has 73 bits (data, macro, row and half), so each step of
``STAGE_DEPTH`` moves 292 flops per lane, and at ``STAGE_DEPTH`` 31 the four banks
hold 9,344 flops. The gather's largest flop group is the tag store (128 x
33 = 4,224). The top estimate is above the 30,000 cells in the requirements,
because the 64-word lane FIFOs alone hold 4 x 64 x 65 = 16,640 flops, with their
write selection and two-word read ports (about 6,000 cells per lane). The four
lanes, the gather and the top then add up to about 280,000 cells against the
planned 265,000. ``STAGE_DEPTH`` is chosen to come nearest the planned total,
within 4 to 31. The trial synthesis in section Measured at first synthesis counts
far fewer cells than planned, and ``STAGE_DEPTH`` is 31, the top of its range.

Lane
----

Each lane is a 2:1 rectangle of about 96.5 x 193 um, long side north to south,
snapped to the placement grid (0.054 um sites, 0.27 um rows). Its eight macros
stand in two columns of four along the west and east edges. The macro's signal
pins lie on its west edge on M4, so the east column is placed R0 and the west
column MY, and all pins face the centre channel of about 59 um (after 2.16 um
halos). Bank ``b`` is the pair of macros in row ``b``, counted from the south. The
stack of four macros with 0.96 um gaps is 170.9 um tall, and the remaining 22 um
is split 55% south (read rotation, output register and kernel port) and 45% north
(distribution input). Each bank's staging FIFO, grant and read register sit in
the channel between its macros, so write data flows down the channel and read
data flows out to the south. The floorplan caps placement density beside each
macro's control pins to leave room for the late change.

The kernel pins (279) are on the south edge and the distribution, fill, clock,
reset and scan pins are on the north edge, all over the channel, on M4 and M5.
One third of the lane's M6 tracks is kept free for the top's distribution bus and
feedthroughs. At a 0.064 um pitch, the lane has about 3,030 M6 tracks, and the
reserved 1,010 (64.6 um) lie in five bands of about 12.9 um, within the limit of
15 um, with the M6 supply straps between them. The lane's abstract leaves those
bands open.

Gather partition
----------------

The gather partition is about 203.1 x 67.2 um at 64%, as wide as lanes 2 and 3
and the channel between them. Its AXI pins are on its north edge and its command
and beat pins on its west edge. The eight reorder buffer macros (8.36 x 33.6 um)
stand in a row along the north edge, under the AXI pins, in four facing pairs with
a channel for each pair's pins. The index buffer (16.72 x 21.6 um) sits at the west
end beside the address generator.

Top
---

The top is about 420 x 280 um. The lanes stand in a row along the south edge,
``u_lane0`` at the west, with 10 um channels between them. Four lanes of 96.5 um
and three channels make 416.2 um. Above them, after a 10 um channel, lies a band
as tall as the gather partition. The gather partition sits at its east end over
lanes 2 and 3, and the top's own logic fills the west end over lanes 0 and 1,
next to the descriptor and APB pins. A 5 um row of port buffers lies below the
lanes, so the height is 5 + 193.1 + 10 + 67.2 plus a margin. No channel is wider than
10 um.

The lane FIFOs sit at the east end of the top's region. A pipeline register above
each lane, in the channel, drives that lane's north pins. The bus to lanes 2 and 3
runs east in the channel and on the lanes' reserved M6 tracks. Lane 3's share (128
data bits, valids, last flags, ready and the fill signals, about 160 wires)
crosses lane 2 on about 1,000 reserved tracks, which leaves room for the
feedthroughs and the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Top edge
     - Ports
     - Pin count
   * - south
     - ``krd0_*`` to ``krd3_*``, each below its lane
     - 4 x 279
   * - north
     - ``m_axi_*``, over the gather partition
     - 591
   * - west
     - ``desc_*``, ``apb_*``, ``clk_core``, ``rst_core_n``, ``pclk``,
       ``presetn``, ``scan_en``, ``scan_in``, ``scan_out``
     - 319

Partitions route on M1 to M6 and the top on M1 to M7. The requirements place only
the kernel, AXI, descriptor and APB ports, so the clock, reset and scan pins are
placed where the table shows.

Clocks and timing budgets
=========================

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 44

   * - Clock
     - Functional
     - Scan shift
     - Reaches
   * - ``clk_core``
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - all levels
   * - ``pclk``
     - 10 ns, asynchronous
     - 10 ns
     - the top only

The modes are ``func``, which holds ``scan_en`` at 0, and ``shift``, in which
``scan_en`` is a tester input timed from 0 to 4 ns like every other pin. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF. Uncertainty is 22 ps for
setup and 8 ps for hold in both modes, and on-chip variation is covered by a 5%
derate (1.05 late, 0.95 early). The top's clock tree balances the five
partition clock pins against the top's port registers. Macro clock pins sit on the
register tree. A macro is idled by its enable, not by a clock gate.

Each budget below is the time from the launching clock edge to the capturing
register, including its setup time, that the path may take before the late
derate. Port delays count from the clock at the port. The kernel and AXI pins
pass through the top with one port buffer and about 20 um of wire, which takes
40 ps at SS (37 ps for a ``BUFx4`` into 4 fF, and 2 ps of wire), so the
partitions see the top's port delay plus 40 ps. ``m_axi_arvalid`` also passes
the top's reset gate (section Resets) and the wire to it, which took 127 ps from
the partition's pin to the port in the first layout with the gate, so the gather
partition gives its own path, two registers and one gate, 140 ps less.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Path
     - Derivation
     - Budget
   * - kernel port at the top
     - (740.7 - 300 - 22) / 1.05
     - 398.8 ps
   * - kernel port inside the lane
     - (740.7 - 340 - 22) / 1.05
     - 360.7 ps
   * - descriptor port
     - (740.7 - 280 - 22) / 1.05
     - 417.8 ps
   * - AXI port at the top
     - (740.7 - 400 - 22) / 1.05
     - 303.5 ps
   * - AXI port inside the gather partition
     - (740.7 - 440 - 22) / 1.05
     - 265.4 ps
   * - ``m_axi_arvalid`` inside the gather partition
     - (740.7 - 560 - 22) / 1.05
     - 151.1 ps
   * - APB port
     - (10,000 - 4,000 - 22) / 1.05
     - 5,693 ps
   * - registered partition pin, inside
     - (740.7 - 200 - 22) / 1.05
     - 494.0 ps
   * - register into a macro input
     - (740.7 - 22 - 50) / 1.05
     - 636.9 ps
   * - macro output into a register
     - (740.7 - 22) / 1.05 - 218
     - 466.5 ps after the macro's output

The lane's kernel input budget of 360.7 ps covers the loss prediction from the
port inputs, which decodes the request's macro in each bank, compares it with the
bank's registered claim and loads the loss bit at the south edge. It also covers
the request register and ``krd_req_ready``, which leaves a loss flop through one
gate.

The retry bypass path starts at the retried macro's clock pin. After the macro's
218 ps clock-to-output it has 466.5 ps for the bypass multiplexer, the rotation
and the wire to the output register at the south edge. The longest case is bank
3, whose macros are about 155 um from the output register. With an estimated
230 ps for the multiplexers and the buffered wire, the whole path takes about
450 ps of its 684.5 ps. This estimate is replaced by the lane's placed timing
report.

The grant path runs from the loss bits and the staging head's registers through
the grant into each macro's enable, address and write data, with the macro's
50 ps setup. For bank 3 it carries the request's row about 170 um north from the
south edge, which is why the request register sits at the south edge and the
grant beside the macros.

Inputs carry a minimum delay of 0, so the first register behind an input needs an
early data path at least as long as its clock insertion delay plus 8 ps, and hold
repair adds the buffers. The reset inputs feed the synchronizers, bounded to one
functional core cycle, and ``rst_core_n`` also gates ``m_axi_arvalid``, bounded
like a path of the AXI port. Each APB and core crossing passes a two-flop
synchronizer with its data held, and each crossing path is bounded to one core
cycle, so the held data settles before the toggle is seen.

Power and IR drop
=================

Partitions build their grid on M1 to M6, with supply pins on the M6 straps outside
the reserved bands. The top adds M7 to M9, joins the partitions' M6 straps from
M7, and is fed at its bumps on M9. The static drop of 2.5% per rail is divided
as 1.0% inside each partition and 1.5% at the top, because the drops of the two
levels add. At the nominal 0.7 V these are 7.0 mV and 10.5 mV.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Macro power
     - Macro current at 0.7 V
   * - ``slu_lane``
     - 8 x 1.5 mW = 12 mW
     - 17.1 mA
   * - ``slu_gather``
     - 1.0 + 8 x 1.5 mW = 13 mW
     - 18.6 mA
   * - ``slu``
     - 4 x 12 + 13 mW = 61 mW through the top's grid
     - 87.1 mA

Logic power comes from the workload run's activity and is added at the first power
analysis. A reserved M6 band is at most 15 um tall because a wider band would feed
the macros and logic under it through M5 alone.

Power grid
----------

The top's grid is sized for the workload power that each level's own sign-off
run measures, at 0.7 V. A partition's current enters the top's grid only where
the top's M7 straps cross the partition's M6 supply straps, which run across its
whole width in VSS and VDD pairs 0.384 um apart, one pair every 5.4 um outside
the lane's bands.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 26 18

   * - Level
     - Power
     - Current per rail
     - Supply straps on M6
     - Current per strap
   * - ``slu_lane``, each
     - 49.5 mW
     - 70.7 mA
     - 26 VDD and 25 VSS, 92 um long
     - 2.7 mA
   * - ``slu_gather``
     - 89.2 mW
     - 127.4 mA
     - 10 VDD and 10 VSS, 190 um long
     - 12.7 mA
   * - ``slu`` own cells
     - 22.8 mW
     - 32.6 mA
     - none (M1 rails)
     - -
   * - all
     - 310.0 mW
     - 442.9 mA
     -
     -

The sign-off check models a partition as one node at its centre, joined to the
centre point of each supply strap, so in the check the partition's whole current
passes the V6 vias nearest its centre line. A V6 array between a 0.544 um M7
strap and a 0.288 um M6 strap holds 4 x 7 cuts, 0.29 ohm at 8.2 ohm a cut. The
gather partition's 12.7 mA a strap would drop 3.7 mV in one such array, a third
of the top's share. Each partition therefore gets M7 straps of its own, laid from
its outline. They come in a pair every 10.8 um, as elsewhere in the top, and the
pair astride the centre line is widened to four straps of each rail, VSS to the
west and VDD to the east, 0.744 um apart.

The top routes signals on M1 to M7 only, so the M8 and M9 straps take most of
their layers, at the kit's widest M9 (2.0 um) and the 1.0 um spacing of wide
metal.

.. list-table::
   :header-rows: 1
   :widths: 10 12 24 16 38

   * - Layer
     - Width
     - Spacing of VSS to VDD
     - Pitch per rail
     - Placement
   * - M6
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - the top's own rows only
   * - M7
     - 0.544 um
     - 0.32 um, 0.072 um over a partition
     - 10.8 um
     - the top's own area, and over each partition from its centre line
   * - M8
     - 1.7 um
     - 1.0 um
     - 5.4 um
     - the whole die, and over the gather partition beside each supply strap pair
   * - M9
     - 2.0 um
     - 1.0 um
     - 6.426 um
     - the whole die, with one pair centred on the gather partition

The M8 pitch is the partitions' supply strap pitch. Over the gather partition the
VSS strap lies just below each pair of supply straps and the VDD strap just above,
so that the M7 run from M8 down to a supply strap is about 0.3 um. The M9 pitch is
a sixteenth of the lane pitch (102.816 um), which puts an M9 strap of each rail
within 2.5 um of every lane's centre line. The via arrays are these:

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Via
     - Between
     - Cuts (pitch)
     - Resistance
   * - V6
     - M7 and an M6 supply strap
     - 4 x 7 (0.078 um)
     - 0.29 ohm
   * - V7
     - M7 and M8
     - 22 x 7 (0.078 um)
     - 0.053 ohm
   * - V8
     - M8 and M9
     - 15 x 18 (0.114 um)
     - 0.023 ohm

Bumps
-----

The bumps have 16 um pads at least 25 um apart. They stand on a lattice of rows
25 um apart, the first 12.5 um above the die's south edge, and of columns a
quarter of the lane pitch (25.704 um) apart, with one column on the gather
partition's centre line. Each lane's centre line is then 2.43 um from a column.
The rails alternate along every row and every column, so both rails have bumps
in every row. The 11 rows and 15 columns hold 82 VDD and 83 VSS bumps, one bump
of each rail per 1,285 um\ :sup:`2`. A pad is joined to each M9 strap of its rail under
it (two straps) at five points along the pad.

The bumps carry 5.4 mA each on average. Through the M8 and M9 mesh, about
1.3 ohm a square per rail in each direction, a bump spreads its current over its
cell of about 20 um radius with a drop of about 1 mV, so the top's own cells stay
well inside the share. The gather partition's centre, which the check feeds with
127.4 mA, sets the drop at the top: its column carries bumps of both rails 25 um
apart, and the four M7 straps of each rail take the current down to the supply
straps.

The sign-off configuration takes the feed points from a file that ``make
bump-sources`` writes from the top's routed M9 straps.

Clock gating and scan
=====================

Registers that load as a group under one enable, such as FIFO entries, the tag
store and wide data registers, are clock gated through ``slu_clock_gate`` in the
RTL. The gate's test enable is ``scan_en``, so all gated flops shift in scan
mode. A gate, its enable logic and its flops stay in one level and one clock.

All flops are scan flops. The ``SDFH`` flops of the kit have only a ``QN``
output, so a chain inverts at each flop. A bit leaves a chain inverted when
the chain has an odd number of flops, and the scan shift simulation expects that.
Chains stay inside one level and one clock. None ends on a synchronizer's first
stage, because that stage can go metastable and would then drive a chain output
directly.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Top chains
     - Level
     - Estimated length
   * - 0 to 7
     - ``u_lane0``
     - about 1,125 flops each
   * - 8 to 15
     - ``u_lane1``
     - about 1,125 flops each
   * - 16 to 23
     - ``u_lane2``
     - about 1,125 flops each
   * - 24 to 31
     - ``u_lane3``
     - about 1,125 flops each
   * - 32 to 39
     - ``u_gather``
     - about 875 flops each
   * - 40 to 46
     - top, ``clk_core``
     - about 2,600 flops each
   * - 47
     - top, ``pclk``
     - a few hundred flops

Each partition has ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. In the
RTL, ``scan_in`` is unused and ``scan_out`` is tied low, and the chains are
stitched by location after placement. ``scan_en`` is used in the RTL only to hold
the macro enables low and as the clock gates' test enable. At 100 MHz the
longest chain shifts in about 26 us.

In scan shift ``scan_en`` arrives from the tester 0 to 4 ns after the clock, so
each scan flop's SE pin, each clock gate's test enable and each macro enable gate
has setup and hold against it, in both clock domains at the top. The layout
stages time ``scan_en`` in functional mode too, arriving with the clock, so that
hold repair reaches its buffer tree, and each partition's timing view carries
setup and hold arcs on its ``scan_en`` pin, which the top times in scan shift.

Protocol model checks
=====================

The reorder buffer's ordering rules were model-checked in Murphi before the
gather partition's RTL was written, and ``make model`` runs the models outside
CI. One model covers the AXI messages, with two requests per ID, a
fabric that reorders across IDs, in-order slot allocation, the per-ID toggle, and
a core reset with reads outstanding. The other follows the reorder buffer pipeline
cycle by cycle with its tables and only the stalls and bypasses stated here. They
check slot ownership, data, order and freedom from deadlock at the smallest size
at which requests collide. The README in the model directory gives the sizes,
what each model leaves out, and the choices and counterexamples that came from
them.

Measured at first synthesis
===========================

The first synthesis and the first placement replaced the estimates of section
Sizes (run records First synthesis and First placement). The lane was then at a
``STAGE_DEPTH`` of 28. A trial synthesis before them, optimized for area, had
counted 17,884 cells in the lane, 17,880 in the gather partition and 47,962 in
the top's own logic. Every flop becomes a scan flop in the placement's scan swap.
The power grid was built at first placement but not analysed, so the first IR
drop figures come from the whole sign-off runs.

The last rows give the final layouts, with the lane at ``STAGE_DEPTH`` 31. The
three levels are those of run ``finish-28``, from their whole sign-off runs and
their DEF (run record Clock slew margin, frozen outlines and the late change's
kernel inputs). Utilization counts the macros and the
scan-swapped cells before the clock tree and repair, as the own target check
does, with the routed standard cells in parentheses. Section RTL freeze gives
the outlines.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``slu_lane``
     - ``slu_gather``
     - ``slu`` own logic
   * - cells, first synthesis
     - 17,897
     - 18,058
     - 44,290
   * - flops, first synthesis
     - 9,675
     - 7,425
     - 19,527, of which the lane FIFOs hold 16,640
   * - clock gates, first synthesis
     - 124
     - 132
     - 264
   * - standard-cell area, first synthesis
     - 3,770 um\ :sup:`2`
     - 3,277 um\ :sup:`2`
     - 8,802 um\ :sup:`2`
   * - core outline, first placement
     - 90.180 x 180.360 um
     - 189.972 x 52.650 um
     - 403.650 x 290.520 um
   * - utilization, first placement
     - 62.06%
     - 64.25%
     - no target (74.6%, partitions counted as macros)
   * - worst setup slack, first placement (ideal clocks)
     - +71.0 ps
     - +37.5 ps
     - +80.8 ps
   * - scan flops, final layout
     - 10,575
     - 7,425
     - 19,527
   * - placed cells, final layout
     - 29,508
     - 28,795
     - 88,173
   * - standard-cell area, final layout
     - 5,856 um\ :sup:`2`
     - 4,768 um\ :sup:`2`
     - 14,191 um\ :sup:`2`
   * - utilization, final layout
     - 62.20% (67.81%)
     - 64.07% (73.75%)
     - no target
   * - worst setup slack at SS, sign-off
     - +55.4 ps
     - +18.8 ps
     - +4.1 ps
   * - static IR drop, worst rail, sign-off
     - 0.47%
     - 0.54%
     - 1.40%

RTL freeze
==========

The RTL is frozen as it stands at commit ``d9dc304``, whose last change put the
gather partition's AR registers behind clock gates. Every level has been placed,
routed and streamed to GDS from it, and run through the whole sign-off. A later
RTL change must name its reason in the commit: a report, a review finding or a
failing test.

Two changes followed the freeze. The first, in commit ``43a1cab``, answers the
failing requirement that the rates hold at any ``STAGE_DEPTH`` from 4 to 31, and
changes only how each bank lets ``dist_ready`` rise (section Lane fill and word
placement). It adds no register and no port of the lane, and its outline stays
as frozen. The second, in commit ``bb46087``, answers a report that
``m_axi_arvalid`` stayed high for up to four edges after ``rst_core_n`` fell. It
gates the port with the pin at the top (section Resets), adds one gate there and
changes no partition.

The outlines below are frozen with it. The core lies 0.54 um inside the die on
every side. Utilization counts the macros and the scan-swapped cells before the
clock tree and repair over the core area, as the floorplan targets do, and the
routed layout's standard cells (without fill) in parentheses. The figures come
from the own target check on the layouts of runs ``finish-9`` (lane) and
``finish-13`` (gather partition), and from the top's whole sign-off run on
``finish-14``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Die (width x height)
     - Core (width x height)
     - Utilization
   * - ``slu_lane``
     - 93.096 x 184.950 um
     - 92.016 x 183.870 um
     - 62.19% (67.73%)
   * - ``slu_gather``
     - 191.052 x 53.730 um
     - 189.972 x 52.650 um
     - 63.49% (73.16%)
   * - ``slu``
     - 412.074 x 293.490 um
     - 410.994 x 292.410 um
     - no target (77.50% routed, partitions counted as macros)
