=====================
Dursley-AOA interface
=====================

Dursley-AOA has three interfaces besides its clocks, resets and test ports. The
channel estimator feeds it an estimate stream, it sends path reports and beam
powers to the beam manager on a report stream, and the controller reaches its
registers and tables through a node on the register ring. The first two run on the
core clock ``clk`` and the ring on ``ring_clk``, which is asynchronous to it. This
document gives everything that can be seen at the ports. How the values in the
records are computed is given in the specification, section Arithmetic.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 125 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes, where it bypasses the reset synchronizers, 0 in
       functional mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in functional mode. While it is 1 no macro is
       accessed.
   * - ``scan_in``
     - in
     - 16
     - chain's clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain's clock
     - Scan chain outputs, 0 until the chains are stitched
   * - ``est_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered
   * - ``est_first``
     - in
     - 1
     - ``clk``
     - First beat of an occasion
   * - ``est_last``
     - in
     - 1
     - ``clk``
     - Last beat of a symbol
   * - ``est_data``
     - in
     - 64
     - ``clk``
     - Beat data
   * - ``est_ready``
     - out
     - 1
     - ``clk``
     - The block takes a beat
   * - ``rpt_tvalid``
     - out
     - 1
     - ``clk``
     - A record is offered
   * - ``rpt_tready``
     - in
     - 1
     - ``clk``
     - The beam manager takes a record
   * - ``rpt_tdata``
     - out
     - 64
     - ``clk``
     - Record
   * - ``rpt_tuser``
     - out
     - 2
     - ``clk``
     - Record type
   * - ``rpt_tlast``
     - out
     - 1
     - ``clk``
     - Last record of a packet
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A packet arrives
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - Arriving packet
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A packet leaves
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - Leaving packet
   * - ``ring_node_id``
     - in
     - 4
     - static
     - This node's id on the ring

Every output comes from a flop. ``est_ready``, ``rpt_tvalid`` and
``ring_out_valid`` are also gated by their domain's reset, so each falls at the
instant its reset port falls. Static inputs must not change while the block runs.


Estimate stream
===============

A beat moves at a rising edge of ``clk`` where ``est_valid`` and ``est_ready`` are
both high. ``est_valid`` may fall between beats. A beat that has been offered must
stay unchanged, data and marks included, until it is taken.

.. list-table::
   :header-rows: 1

   * - ``est_data`` bits
     - Content
   * - 15:0
     - I of subband 2k
   * - 31:16
     - Q of subband 2k
   * - 47:32
     - I of subband 2k+1
   * - 63:48
     - Q of subband 2k+1

Each value is a 16-bit signed estimate. A symbol is 64 beats, and beat b carries UE
``b div 16`` and subbands 2k and 2k+1 with ``k = b mod 16``. An occasion is 32R
symbols, where R = 1, 2 or 4 is the number of repetitions. Symbol t carries probe
``t div R`` and repetition ``t mod R``, so the repetitions of a probe come in
consecutive symbols. With R = 2, for example, symbols 0 and 1 carry probe 0 and
symbols 62 and 63 carry probe 31. ``est_first`` is 1 on beat 0 of symbol 0 and on
no other beat, and ``est_last`` is 1 on beat 63 of every symbol and on no other
beat.

``est_ready`` comes from a register. It is low while the ingress is between
occasions and no buffer half is free (section Buffer halves), from a framing error
until its error records have left the ingress, and while a power packet cannot be
queued for the report stream. Within an occasion the ingress always owns a half, so
only a framing error or a full report path can stall it. With ``rpt_tready`` high,
``est_ready`` is back within 26 cycles of a framing error or of a power
packet that had to wait. ``est_ready`` is also low while the core is in reset.

Settings and occasion numbers
-----------------------------

The repetition count, the path limit and the threshold (CONTROL and THRESHOLD,
section Core registers) are sampled at each accepted ``est_first`` beat and travel
with that occasion. Its accumulation and its solve use them, whatever is written
later.

Each accepted ``est_first`` beat starts an occasion with the next 4-bit occasion
number, whether the occasion completes or not. The first occasion after a core
reset is number 0, and the number wraps from 15 to 0. CORE_STATUS shows the number
of the last occasion started.

Framing errors
--------------

A beat out of place drops the occasion under way and sends an error record with
the occasion's number, the cause, and the symbol and beat index of the beat that
showed the fault.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cause
     - Beat
     - What follows
   * - 0
     - ``est_first`` on any beat but beat 0 of symbol 0
     - This beat is taken as beat 0 of a new occasion, with the next number
   * - 1
     - Beat 63 of a symbol without ``est_last``
     - Discard
   * - 2
     - ``est_last`` on a beat other than 63
     - Discard

A short symbol shows as cause 2 and a long one as cause 1. For cause 0 the record
carries the number of the occasion under way and the symbol and beat that the early
beat would have had in it. The early beat is then checked as beat 0 of the new
occasion, so its ``est_last`` alone decides whether it is misframed.

A beat that carries both ``est_first`` and ``est_last`` starts a new occasion that
fails at once with cause 2. When such a beat arrives during an occasion, it gives
two error records, each a packet of its own and in this order:

1. cause 0 for the occasion under way, at the position described above,
2. cause 2 for the new occasion, with the next number, symbol 0 and beat 0.

Both occasions are dropped, and the new one uses up its number. Between occasions
the same beat gives only the second record. For example, a beat with both marks
that arrives where occasion 4 expects beat 20 of symbol 1 gives the records
(4, cause 0, symbol 1, beat 20) and (5, cause 2, symbol 0, beat 0), and the next
``est_first`` starts occasion 6.

In discard, beats are taken while ``est_ready`` is high and dropped, until a beat
with ``est_first`` starts a new occasion. The ingress discards after causes 1 and
2, after a core reset, and between occasions, where beats without ``est_first`` are
dropped without a record. A dropped occasion never reaches the solvers and has no
end record. Its power packets already sent stay sent, and the error record with the
same occasion number tells the receiver to discard them. The power packet of a
probe whose last beat came before the fault is still sent, ahead of the error
record. Every error record also sets the sticky framing-error bit of CORE_STATUS.

Buffer halves
-------------

The block holds two occasions, one in each buffer half. The occasion whose
``est_first`` is accepted claims half 0 if it is free, otherwise half 1. The half is
full from at most 8 ``clk`` cycles after the occasion's last beat is taken until its
solve's end record has been queued, and is then free again. CORE_STATUS bits 1 and
2 show the full halves. A dropped occasion frees its half at once. Solves take the
full halves in the order in which they completed.

A solve starts when a half is full, no solve is active and CONTROL.table_load is 0.
It is active from its start until its end record has been queued, which happens
only after the last pair's packet. CORE_STATUS shows both half states and the solve
state. While one occasion is solved and the next is complete, a third waits at its
first beat with ``est_ready`` low.


Report stream
=============

The report stream is an AXI4-Stream master. A record moves at a rising edge of
``clk`` where ``rpt_tvalid`` and ``rpt_tready`` are both high. Once ``rpt_tvalid``
is high, it and the record stay unchanged until the record is taken, except at a
core reset. ``rpt_tready`` may stay low for as long as the receiver needs. Records
then wait in a 16-record FIFO, later ones wait in the squint stage and the ingress,
and in the end ``est_ready`` falls. No record is lost.

Records come in packets, and ``rpt_tlast`` marks the last record of each.
``rpt_tuser`` gives the type of every record.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 40

   * - Packet
     - ``rpt_tuser``
     - Records
     - Sent
   * - Pair
     - 0 (PATH)
     - 8: lower subband k paths 0 to 3, then upper subband k+16 paths 0 to 3
     - Once the squint stage has finished the pair
   * - Power
     - 1 (POWER)
     - 4: UE 0 to 3
     - After the last repetition of each probe, 32 an occasion
   * - Error
     - 2 (ERROR)
     - 1
     - At a framing error
   * - End
     - 3 (END)
     - 1
     - After the last pair packet of a solve

Packets never interleave. The pair packets of an occasion come in pair order, pair
i being UE ``i div 16`` and ``k = i mod 16``, and its end record follows them.
Power and error packets of the occasion being received may come between them. When
several packets are ready, the ingress's go first, then the squint's, then the end
record. No source takes the stream before it can offer its whole packet on
consecutive cycles, and a source keeps the stream until its packet's last record,
so with ``rpt_tready`` high every packet leaves on consecutive cycles. With
``rpt_tready`` high, a power packet's first record leaves within 23 cycles of its
probe's last beat, and its last within 26, and the end record within 14 cycles of
the last pair packet.
Records of different occasions are told apart by their occasion number, never by
their position.

.. list-table:: PATH record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:60
     - Occasion number
   * - 59:58
     - UE
   * - 57:53
     - Subband, 0 to 31
   * - 52:51
     - Path index, in pick order
   * - 50
     - Valid
   * - 49:48
     - 0
   * - 47:32
     - Angle, the direction cosine as signed Q2.14, from -16384 to 16384
   * - 31:16
     - Gain Q, signed with 7 fraction bits
   * - 15:0
     - Gain I, signed with 7 fraction bits

An invalid path has valid, angle and gain 0. Its other fields are filled in.

.. list-table:: POWER record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:60
     - Occasion number
   * - 59:58
     - UE
   * - 57:53
     - Probe
   * - 52:37
     - 0
   * - 36:0
     - Beam power, unsigned

.. list-table:: ERROR record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:60
     - Number of the dropped occasion
   * - 59:58
     - Cause
   * - 57
     - 0
   * - 56:50
     - Symbol index, 0 to 127
   * - 49:44
     - Beat, 0 to 63
   * - 43:0
     - 0

.. list-table:: END record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:60
     - Occasion number
   * - 59:10
     - 0
   * - 9:0
     - Number of valid paths in the occasion


Register ring
=============

Every ring packet is one beat of 64 bits. The node has no flow control and never
holds a packet back.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Command
   * - 59:56
     - Node
   * - 55:32
     - Word address
   * - 31:0
     - Data

.. list-table::
   :header-rows: 1

   * - Command
     - Name
     - Meaning
   * - 1
     - WRITE
     - Request to write the data to the address
   * - 2
     - READ
     - Request to read a node register
   * - 8
     - WRITE_ACK
     - The write was accepted. The data is the written data.
   * - 9
     - READ_DATA
     - The data is the register's value
   * - 10
     - BUSY
     - Nothing was done, send the request again later. The data is the request's.
   * - 11
     - ERROR
     - Nothing was done, the request is wrong. The data is the request's.

The node registers every valid packet and sends it on one ``ring_clk`` cycle later,
so ``ring_out_valid`` is ``ring_in_valid`` delayed by one cycle. A WRITE or READ
whose node field equals ``ring_node_id`` is answered in its own slot. The packet
leaves with the response command, the same node and address, and the data above.
Every other packet leaves unchanged, responses addressed to this node included.

A WRITE_ACK to a core-domain write means that the write has entered the request
FIFO. The core executes the FIFO's entries one at a time and in order. Register
writes take effect as they are executed, and table accesses wait at the head of the
FIFO while a solve is active (section Table accesses during a solve).

.. list-table:: Answers
   :header-rows: 1
   :widths: 36 26 12 26

   * - Request
     - Condition
     - Answer
     - Effect
   * - WRITE to NODE_ID, NODE_STATUS or READ_DATA
     - Always
     - WRITE_ACK
     - A write to NODE_STATUS with data bit 1 at 1 clears bit 1 (CORE_WAS_RESET).
       Nothing else changes.
   * - WRITE to READ_ADDR
     - Core in reset or request FIFO full
     - BUSY
     - None
   * -
     - Otherwise
     - WRITE_ACK
     - A core read is queued, NODE_STATUS bits 3 and 4 are cleared
   * - READ of a node register
     - Always
     - READ_DATA
     - None
   * - WRITE to a core register, a RATIO entry or a DICT low half
     - Core in reset or request FIFO full
     - BUSY
     - None, and a DICT low half also clears the staged low half
   * -
     - Otherwise
     - WRITE_ACK
     - Queued, and a DICT low half is staged
   * - WRITE to a DICT high half
     - No staged low half with the same group, atom and probe group
     - ERROR
     - The staged low half is cleared
   * -
     - Matching, and core in reset or request FIFO full
     - BUSY
     - The staged low half is cleared
   * -
     - Matching, otherwise
     - WRITE_ACK
     - Queued, and the staged low half is cleared
   * - READ of a core-domain address
     - Always
     - ERROR
     - None. Core-domain addresses are read through READ_ADDR.
   * - WRITE or READ to an address outside the map
     - Always
     - ERROR
     - None

The core is in reset, for these rules, while NODE_STATUS bit 0 is 1.

Node registers
--------------

The node answers these registers itself and is never busy for them.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000000
     - NODE_ID
     - RO
     - 0x414F4101
     - Identifies the block
   * - 0x000001
     - NODE_STATUS
     - RO, bit 1 W1C
     - 0x00000002
     - Status bits below
   * - 0x000002
     - READ_ADDR
     - RW
     - 0
     - Bits 23:0 hold the address of the last core read issued. Writing it
       issues a core read of that address. Bits 31:24 are ignored on write and
       read as 0.
   * - 0x000003
     - READ_DATA
     - RO
     - 0
     - Data of the last answer from the core, 0 after a read error

.. list-table:: NODE_STATUS
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Name
     - Meaning
   * - 0
     - Core in reset
     - The core's reset as seen in the ring domain
   * - 1
     - CORE_WAS_RESET
     - Sticky. It is set in every ring cycle in which bit 0 is 1 or the ring is
       in reset, which wins over a clear in the same cycle, and cleared by writing 1.
       It follows bit 0 by one ring cycle, so a read can show bit 0 without it.
   * - 2
     - Solve active
     - Synchronized copy of CORE_STATUS bit 0
   * - 3
     - Read data valid
     - The answer to the newest core read has arrived and READ_DATA holds it
   * - 4
     - Read error
     - The newest core read was to an address that the core does not map
   * - 31:5
     - 0
     -

Bits 0 and 2 follow the core two ``ring_clk`` edges late, during and after a ring
reset too.

Core registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 13 14 12 31

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x010000
     - CONTROL
     - RW
     - 0x0000000C
     - Fields below
   * - 0x010001
     - THRESHOLD
     - RW
     - 0
     - Residual energy threshold, 32 bits unsigned
   * - 0x010002
     - CORE_STATUS
     - RO, bit 3 W1C
     - 0
     - Fields below
   * - 0x100000 + (g << 12) + (a << 4) + (w << 1) + h
     - DICT
     - RW
     - not reset
     - Half h of the word of group g, atom a, probe group w
   * - 0x200000 + s
     - RATIO
     - RW
     - 0x00008000
     - Bits 15:0 hold the frequency ratio of subband s (0 to 31), unsigned Q1.15

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 10 25 65

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - log2R
     - Repetitions R = 2^log2R. The value 3 acts as 2 and reads back as 3.
   * - 3:2
     - Path limit - 1
     - Paths per problem, 1 to 4
   * - 8
     - table_load
     - While 1 no new solve starts. It takes effect when the write is executed.
   * - others
     - 0
     - Ignored on write

.. list-table:: CORE_STATUS
   :header-rows: 1
   :widths: 10 25 65

   * - Bits
     - Name
     - Meaning
   * - 0
     - Solve active
     - From a solve's start until its end record is queued
   * - 1
     - Half 0 full
     -
   * - 2
     - Half 1 full
     -
   * - 3
     - Framing error
     - Sticky, set by every error record, cleared by writing 1. A new error in
       the cycle of the clear leaves it set.
   * - 7:4
     - Occasion
     - Number of the last occasion started
   * - 31:8
     - 0
     -

A DICT address has bit 11 at 0. Half h = 0 holds probes 4w and 4w+1, which are
bits 31:0 of the macro word, and h = 1 holds probes 4w+2 and 4w+3. In the data,
bits 15:0 hold the lower probe and bits 31:16 the upper one, each with I in the low
byte and Q in the high byte. For example, the high half of group 1, atom 37, probe
group 5 is at 0x10125B. A DICT read returns the half that it addresses. RATIO bits
31:16 are ignored on write and read as 0. An address that is not listed here, or a
DICT address with bit 11 set, is outside the map.

Table accesses during a solve
-----------------------------

Reads and writes of DICT and RATIO wait at the head of the request FIFO while a
solve is active, and every request behind them waits too. Once the FIFO is full the
node answers BUSY to every core-domain request. The running solve therefore uses
the old tables throughout, and the waiting accesses are executed in order once it
has ended. Writes to CONTROL, THRESHOLD and CORE_STATUS never wait for a solve.
They are executed as soon as they reach the head of the FIFO, which is at once
unless a waiting table access is ahead of them.


Procedures
==========

Core read
---------

1. WRITE the core-domain address to READ_ADDR. On BUSY, send it again later.
2. READ NODE_STATUS until bit 3 or bit 4 is set. A table read waits while a solve
   is active.
3. If bit 3 is set, READ READ_DATA. Bit 4 means that the address is not mapped in
   the core.

A core read with nothing ahead of it sets NODE_STATUS bit 3 or 4 within 6
``ring_clk`` cycles of its READ_ADDR write, unless it is a table read during a
solve. Several core reads may be outstanding. Bits 3 and 4 are set only by the
answer to the newest one, and READ_DATA then holds that answer. A read that is lost
to a reset never sets either bit (section Resets), so a controller that sees
NODE_STATUS bit 0 or 1 rise while it waits issues the read again.

Dictionary words
----------------

A dictionary word is written by two WRITEs with the same group, atom and probe
group, first the low half (h = 0) and then the high half (h = 1). The node keeps
the pair together.

- A low half that is acknowledged is staged. A later low half replaces it.
- A high half is accepted only while the matching low half is staged. It gets
  ERROR otherwise.
- Any BUSY to a DICT write, any answer to a high half, and a reset of either
  domain clear the staged low half. While NODE_STATUS bit 0 is 1, a high half gets
  BUSY or ERROR.
- The core writes the macro word when it executes the high half, joined with the
  low half that it executed last. A low half that is not followed by its high half
  is never written.

Other requests may come between the two halves, but no other DICT write. If either
half gets BUSY, or the high half gets ERROR, the controller sends both halves again,
low half first. A full dictionary is 4,096 writes, about 33 us of ring time.

Dictionary reload
-----------------

Table writes that arrive during a solve wait for its end, but once it ends they may
be executed between two solves, so a later occasion could be solved with a partly
new table. A reload therefore uses table_load.

1. WRITE CONTROL with table_load = 1, keeping log2R and the path limit. From its
   execution on, no new solve starts. A solve already running goes on to its end
   record, and occasions that complete meanwhile wait in their halves. Once both
   halves are full, ``est_ready`` stays low.
2. Optionally, read CORE_STATUS through READ_ADDR until bit 0 is 0. The read is
   executed after the CONTROL write, so a 0 means that no solve runs and none will
   start. Without this step the reload comes out the same, but its table writes
   wait at the head of the request FIFO until the solve has ended, and requests get
   BUSY once the FIFO is full. The step only saves that wait and those BUSY
   answers.
3. Write the dictionary words and the ratios, and read them back if wanted.
4. WRITE CONTROL with table_load = 0. The waiting halves are then solved in the
   order in which they completed, with the new tables.

Reload after a reset
--------------------

A core reset returns CONTROL, THRESHOLD and every ratio to their reset values and
can lose writes that were acknowledged but not yet executed. A ring reset can lose
such writes too. CORE_WAS_RESET tells the controller, and it is used as follows.

1. Before a reload, WRITE NODE_STATUS with bit 1 set, to clear CORE_WAS_RESET.
2. Reload CONTROL, THRESHOLD, the ratios and the dictionary, using table_load.
3. WRITE READ_ADDR with the address of CONTROL, sent again on BUSY, then READ
   NODE_STATUS until bit 3, bit 0 or bit 1 is set. The read is executed after every
   write of the reload, and a reset before that loses it. If bit 0 or bit 1 is set,
   a reset happened during the reload, so reload again from step 1.

The bit must not be cleared after the reload, because that would hide a reset
during it. A clear that arrives while the core is in reset has no effect, and after
a ring reset the bit reads 1, so the controller reloads after power-up too.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring access to a table during a solve
     - Waits at the FIFO head until the end record is queued, and later requests
       get BUSY once the FIFO is full. The solve uses the old table.
   * - Table writes across two solves without table_load
     - Each waits while a solve is active, so they are executed in the gaps
       between solves and an occasion may be solved with a partly new table. A
       reload therefore uses table_load.
   * - CONTROL or THRESHOLD written during an occasion or a solve
     - Executed when it reaches the FIFO head, without waiting for the solve. The
       occasion under way keeps the values it sampled, and the new ones apply from
       the next accepted ``est_first``.
   * - CONTROL or THRESHOLD executed in the cycle of an accepted ``est_first``
     - The occasion takes the values held before that cycle. Seen from the ring,
       whether a write applies to that occasion is not defined, so settings are
       written between occasions.
   * - table_load = 1 executed in the cycle in which a solve would start
     - The solve starts. Table accesses behind the write still wait for its end.
   * - Read and write of one node register
     - Handled in ring order, one packet a ring cycle. A read after a write sees
       the written value.
   * - CORE_WAS_RESET cleared while the core or the ring is in reset
     - The bit stays set.
   * - Read (through READ_ADDR) and write of one core register or table entry
     - Executed in the order in which they entered the request FIFO. A read after
       a write sees the written value.
   * - Read of a dictionary word between its two write halves
     - Returns the old word.
   * - CORE_STATUS bit 3 cleared in the cycle of a framing error
     - The bit stays set.
   * - Second READ_ADDR write before the first read's answer
     - Both reads are executed in order. Bits 3 and 4 follow only the newest, and
       READ_DATA then holds its answer.
   * - Estimates while both buffer halves are full
     - ``est_ready`` stays low between occasions until a half is free, so the
       next occasion's first beat waits and nothing is lost.
   * - Request FIFO full
     - BUSY to every core-domain request, READ_ADDR writes included. Nothing is
       executed, and the controller sends the request again.
   * - Response FIFO full
     - The core holds the read at the head of the request FIFO, and every request
       behind it, until there is room. The node takes at most one answer every
       other ``ring_clk`` cycle, so the FIFO can fill only in a long run of
       READ_ADDR writes on consecutive ring cycles. The request FIFO then fills
       behind the held read, and the node answers BUSY.
   * - Power, error, pair and end packets ready together
     - Ingress first, then the squint, then the end record. A packet is never
       interleaved with another.
   * - Early ``est_first``
     - Cause 0. The partial occasion is dropped with an error record, and the
       beat starts a new occasion with the next number. If the beat also carries
       ``est_last``, the new occasion is dropped too (section Framing errors).


Resets
======

Each reset port asserts asynchronously and may be driven at any time. What a reset
of one domain alone does is given below. When both are in reset, everything is
reset, and the tables keep only the dictionary macro contents.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - Estimate stream
     - ``est_ready`` low. The occasion under way is lost without a record, then
       discard until ``est_first``.
     - Goes on
   * - Buffer halves
     - Marked free. Their contents are kept but never used.
     - Kept
   * - Solve
     - Lost, with no end record
     - Goes on
   * - Report stream
     - ``rpt_tvalid`` low, report FIFO emptied
     - Goes on
   * - Occasion number
     - The next occasion is number 0
     - Kept
   * - CONTROL, THRESHOLD, CORE_STATUS, RATIO
     - Reset values
     - Kept
   * - Dictionary
     - Kept, but acknowledged writes not yet executed are lost
     - Kept, but acknowledged writes not yet executed are lost
   * - Request and response FIFOs
     - Emptied on both sides
     - Emptied on both sides
   * - Node registers
     - Kept. CORE_WAS_RESET is set, and core-domain requests get BUSY while the
       core is in reset.
     - Reset. CORE_WAS_RESET is 1, READ_ADDR and READ_DATA are 0, no read is
       valid and no low half is staged.
   * - Ring traffic
     - Forwarded and answered as usual
     - ``ring_out_valid`` low, and packets that arrive are lost without an answer

Minimum length
--------------

Each reset port must stay low for at least 6 ``ring_clk`` periods, 48 ns. That
covers the reset synchronizer (2 edges), the registered reset tree (1), the other
domain's synchronizer of the reset (2 edges of the ring clock, the slower one) and
one more edge for the FIFO pointers to clear. Within it a reset must clear every
control register of its domain, both sides of both FIFOs, and the synchronized
copies of the FIFO pointers, which have no reset of their own and are flushed by two
edges of their clock while the pointers are held at zero. In ``test_mode`` the
synchronizers are bypassed.

Release from reset
------------------

The synchronizer and the reset tree release a domain on the third edge of its clock
after the reset port rises.

- Core. ``est_ready`` is registered, so the first beat can be taken no earlier than
  the fifth ``clk`` edge after ``rst_n`` rises. A beat offered before then waits. The
  first record after a core reset starts a packet. Core-domain requests get BUSY
  until NODE_STATUS bit 0 has fallen, two or three ``ring_clk`` edges after the
  core is released.
- Ring. The node handles packets sampled from the fourth ``ring_clk`` edge after
  ``ring_rst_n`` rises. Packets sampled at the first three edges are lost without
  an answer, and in silicon one more may be lost, because the synchronizer can
  resolve one edge late. A controller waits at least five ``ring_clk`` cycles.

Reset during a transfer
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Transfer
     - Core reset
     - Ring reset
   * - Estimate beat
     - Taken at an edge before the reset or not at all. Its occasion is lost.
     - No effect
   * - Report record
     - A record is taken before the reset or lost with the rest of the FIFO. The
       packet under way ends without ``rpt_tlast``, and the receiver drops it.
     - No effect
   * - Ring packet
     - Forwarded as usual. A core-domain request gets BUSY from two or three
       ``ring_clk`` edges after ``rst_n`` falls. A write acknowledged just before
       that may still be lost, which CORE_WAS_RESET shows.
     - Lost without an answer, as is every packet until the node is released
   * - FIFO entry
     - Either reset empties both sides of both FIFOs. An entry is executed in
       full before the core side is reset, or never, and never twice or in part.
     - As for a core reset. A read that the core has already taken completes, but
       its answer is dropped.
