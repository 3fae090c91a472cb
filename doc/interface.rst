=====================
Ballina-XDC interface
=====================

Ballina-XDC takes one stream of fragments from the FEC decoder and gives one stream of lines to the
packet buffer. Both streams use a valid/ready handshake on the rising edge of ``clk``. Configuration
travels in the ingress stream, and its responses come back in the egress stream. This document gives
what is seen at the ports and registers. The formats of contexts, keystream, lines and configuration
packets, and the rules that decide which fragments are delivered, are those of the specification.

Ports
=====

Budgets are the external input and output delays, counted from the mean arrival of the clock at the
registers of the block, in ``func`` mode. The minimum delay of each input and output is 0 ps. In
``shift`` mode each input and output has a budget of 5,000 ps against ``scan_clk``. Inputs are
driven by a BUFx2_ASAP7_75t_R cell. Outputs see a load of 10 fF on the egress stream and 5 fF
elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 14 55

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - 1.000 ns period
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - 500 ps in
     - Reset, active low, synchronous to ``clk``
   * - ``in_valid``
     - in
     - 1
     - 400 ps in
     - A beat is offered
   * - ``in_ready``
     - out
     - 1
     - 450 ps out
     - The block takes a beat at the next edge, driven from a flop
   * - ``in_data``
     - in
     - 64
     - 400 ps in
     - Payload or configuration word, first byte in bits 7:0
   * - ``in_keep``
     - in
     - 8
     - 400 ps in
     - Byte enables, contiguous from bit 0
   * - ``in_last``
     - in
     - 1
     - 400 ps in
     - Last beat of a fragment
   * - ``in_port``
     - in
     - 16
     - 400 ps in
     - XGEM Port-ID, 0xFFFE for a configuration packet
   * - ``in_key_index``
     - in
     - 2
     - 400 ps in
     - XGEM key index
   * - ``in_lf``
     - in
     - 1
     - 400 ps in
     - Last fragment of an SDU
   * - ``out_valid``
     - out
     - 1
     - 500 ps out
     - A line is offered, driven from a flop
   * - ``out_ready``
     - in
     - 1
     - 550 ps in
     - The packet buffer takes the line at the next edge. Goes only into flops.
   * - ``out_data``
     - out
     - 256
     - 500 ps out
     - Line, byte ``i`` in bits ``8i+7:8i``
   * - ``out_port``
     - out
     - 16
     - 500 ps out
     - XGEM Port-ID of the line, 0xFFFE on a response
   * - ``out_bytes``
     - out
     - 6
     - 500 ps out
     - Valid bytes in the line, 0 to 32
   * - ``out_sdu_end``
     - out
     - 1
     - 500 ps out
     - The line ends an SDU
   * - ``out_error``
     - out
     - 1
     - 500 ps out
     - The SDU that this line ends is incomplete and must be discarded
   * - ``scan_clk``
     - in
     - 1
     - 10.000 ns period
     - Scan shift clock
   * - ``test_mode``
     - in
     - 1
     - 500 ps in
     - Selects ``scan_clk`` at the clock mux. Static during a session.
   * - ``scan_en``
     - in
     - 1
     - 500 ps in
     - Scan shift enable. Opens all clock gates.
   * - ``scan_in``
     - in
     - 8
     - 500 ps in
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 500 ps out
     - Scan chain outputs

Ingress handshake
=================

A beat transfers at a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both 1. The
source must keep ``in_valid`` at 1 and all ``in_*`` fields unchanged from the cycle in which it
raises ``in_valid`` until the transfer. ``in_valid`` must not depend on ``in_ready`` in the same
cycle, because ``in_ready`` arrives too late for that. ``in_ready`` can rise and fall in any cycle,
including in the middle of a fragment. It falls while the pipeline is full, while a context read
waits for a write-back on its SRAM bank, during reset, and while the init sequencer runs after
reset.

``in_valid`` may be low between any two beats, inside a fragment or between fragments. The stream
carries one fragment at a time. All beats of a fragment come before the first beat of the next one,
and a configuration packet is a fragment like any other. The source must also keep to these rules,
and the block does not check them:

* ``in_keep`` is contiguous from bit 0 and holds at least one byte. It is 0xFF on each beat but
  the last beat of a fragment, which may hold fewer bytes.
* A fragment holds 1 to 16,383 bytes.
* ``in_port``, ``in_key_index`` and ``in_lf`` are read on the first beat of a fragment and
  ignored on its other beats. The source should repeat them on each beat.

Egress handshake
================

A line transfers at a rising edge of ``clk`` at which ``out_valid`` and ``out_ready`` are both 1.
``out_valid`` and the line fields come from flops. Once ``out_valid`` is 1, it stays 1 and the line
stays unchanged until the transfer, unless a reset clears it (see the last row of the table under
Requests on one address or resource). ``out_valid`` does not depend on ``out_ready``. ``out_ready``
may be 0 or 1 in any cycle and for any length of time. The block does not drop a line while
``out_ready`` is low. The pipeline fills instead, and ``in_ready`` falls.

A line is one of four kinds:

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 34

   * - Kind
     - ``out_port``
     - ``out_sdu_end``
     - ``out_error``
     - ``out_bytes``
   * - Full line inside an SDU
     - data port
     - 0
     - 0
     - 32
   * - Last line of an SDU
     - data port
     - 1
     - 0
     - 1 to 32
   * - Error line
     - data port
     - 1
     - 1
     - 0 to 31, the bytes of the broken SDU that were still in the tail
   * - Response
     - 0xFFFE
     - 1
     - 0
     - 16

Bytes of ``out_data`` at and above ``out_bytes`` have no meaning. An error line with ``out_bytes`` 0
always follows at least one line of the same SDU.

Stream order
============

Stream order is the order of the ingress handshakes. The lines, their order, the contents of all
responses and the values of the exact registers are those that result when fragments and
configuration commands are handled one at a time in stream order, and the commands of a packet in
word order. They do not depend on gaps in the ingress stream or on ``out_ready``. Timing affects
only when ``in_ready`` is high, when lines leave, and the values of the statistics registers.

Lines leave in the order in which this handling produces them, across all ports:

* The lines of one fragment leave in byte order. Bytes held in a tail leave at the head of the
  next line of that port.
* The error line of a dropped fragment or of a context write leaves at the place of that
  fragment or command.
* A response leaves at the place of its command, after all lines produced by traffic ahead of it
  and before all lines produced by traffic behind it.

For example, take fragments A1 (port 2, 40 bytes), B (port 4, 10 bytes with ``in_lf``), a context
read of port 2 and A2 (port 2, 20 bytes with ``in_lf``). The egress carries a full line of A1, the
last line of B, the response, and then a last line of 28 bytes for port 2 (the 8 tail bytes of A1
and the 20 bytes of A2). The response shows port 2 open with 8 tail bytes.

Requests on one address or resource
====================================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Place
     - Requests
     - Outcome
   * - Context of one port
     - Fragments, context reads and context writes of the port, at any spacing, with other
       ports and configuration packets between them
     - Each sees the result of all earlier fragments and commands of the port in stream order.
       A read compares its port with the running context and with the write-back buffer and
       takes the newest match, else the SRAM word. A fragment uses the ``counter``, ``onu_id``
       and ``key_slot`` that it finds at its first beat for all of its bytes, also when a context
       write behind it is handled before its blocks are computed. A context read shows the
       counter, state and ``tail_bytes`` left by every fragment ahead of it, also when the lines
       of those fragments have not left yet.
   * - Context SRAM bank
     - A write-back and a read of ports of the same parity in one cycle
     - The write-back goes first. The read waits for a cycle in which its bank is not written,
       also when it would have been skipped for forwarding, and ``in_ready`` can be low
       meanwhile. A write-back and a read on different banks go ahead in the same cycle. Only
       timing is affected.
   * - Write-back buffer
     - End contexts of fragments and context writes from configuration
     - Written to the SRAM in stream order. A pending entry is forwarded to a later read of its
       port.
   * - Tail of one port
     - A fragment against the tail left by the previous fragment, error close or context write
       of the port
     - The fragment merges with the tail as the previous event of its port in stream order left
       it, at any spacing. A fetched tail is compared with the line being assembled and with
       each pending tail write in each cycle from its fetch to its merge.
   * - Tail SRAM bank
     - A tail write and a tail read of ports of the same parity in one cycle
     - The write goes first and the read waits for a cycle without a write on its bank. When
       both are for the same port, the read is not made and the fetched entry takes the written
       tail. A write and a read on different banks go ahead in the same cycle. Only timing is
       affected.
   * - Payload queue entry
     - A beat or descriptor write and the read of the same entry
     - An entry is read at the earliest in the cycle after its write, and the front end stops
       before the queue is full, so no entry is written while it holds data that has not been
       read. Descriptors and beats leave in stream order.
   * - Output FIFO SRAM
     - A line write and a read ahead in one cycle
     - The write goes first and the read waits for a cycle without a write. Only timing is
       affected.
   * - Output FIFO slot
     - A line write and the read of the same slot
     - A line is read from its slot at the earliest in the cycle after its write. The coalescer
       stops two lines before the FIFO is full, so a slot is never written while it holds a line
       that has not been read. A line passes straight to the egress register only when the FIFO,
       its line register and the skid register are empty, so it never overtakes a stored line.
   * - Key of one ONU and slot
     - A key write and fragments that use that key
     - A fragment uses the key as written by the last key write ahead of its first beat in
       stream order, for all of its blocks, also when those blocks are computed after a later
       key write. A key write does not restart the counter. After a write to the slot in use,
       the next fragment continues at its counter with the new key. A write to the other slot
       changes no keystream until a fragment carries the key index of that slot, and that
       fragment restarts the counter of its port at 0.
   * - Key SRAMs
     - A key write and a key read (the first beat of a fragment with key index 1 or 2) on one
       SRAM, for the same ONU or for different ones
     - Both use the key SRAMs in the context stage, one beat a cycle in stream order, so they
       never share a cycle. A key write whose last word is directly ahead of a fragment is seen
       by that fragment, and one directly behind it is not. A fragment in range reads its key
       once, at its first beat, also when the port then drops it.
   * - Key shared by ports
     - Fragments of ports whose contexts hold the same ``onu_id``, and key writes to that ONU
     - Each port takes a new key at its own next fragment in stream order. The ports keep their
       own counters and key slots, and their keystreams differ because the counter block holds
       the Port-ID. A context write that changes ``onu_id`` takes effect at the next fragment
       of its port.
   * - Configuration and data
     - Any command against fragments before and after it
     - The command takes effect at its place in stream order. A PORT_BASE write changes the
       classification of packets behind it at once.
   * - Register reads
     - A read of an exact register against traffic around it
     - The value counts all traffic ahead of the read and none behind it. LINES is sampled when
       the read reaches the coalescer.
   * - Register reads
     - A read of a statistics register
     - The order is free. The value depends on timing and does not decrease between resets
       unless the counter wraps.
   * - PORT_BASE and queued lines
     - A PORT_BASE write against lines of traffic ahead of it that have not yet left
     - Lines of traffic ahead of the write keep the old ``out_port``. The back end holds the
       change until all earlier lines have left the egress register, and lines behind it wait
       until then. Bytes held in a tail across the write leave with the new ``out_port``. The
       keystream always uses ``in_port`` as received.
   * - Port-ID 0xFFFE
     - A packet with Port-ID 0xFFFE while (0xFFFE - PORT_BASE) modulo 2^16 is below 512
     - The packet is a configuration packet. The port index that 0xFFFE would map to receives
       no fragments, but its context can still be written and read. While PORT_BASE is written
       only as the specification allows, no data or error line has ``out_port`` 0xFFFE.
   * - Dropped fragments
     - A fragment dropped for its range, a disabled port, key index 3 or the discarding state,
       between fragments and commands of other ports
     - The drop adds one to the counter register of its kind. A range drop changes nothing
       else. The other drops change only the context of their own port (see Fragments in the
       specification), and a key index 3 drop on an open port puts its error line at its own
       place in stream order. Traffic of other ports around a drop is handled as if the drop
       were not there.
   * - Configuration errors
     - A command with an error, between fragments or other commands
     - Only CONFIG_ERRORS changes. Commands ahead of the error have taken effect, and the words
       that are ignored change no key, context or register and produce no response. Traffic
       around the packet is unaffected.
   * - Engines
     - Blocks of different ports in the engine array
     - The order is free inside the array. Keystream is used in load order.
   * - Egress stream
     - Lines of different ports, error lines and responses
     - They leave in the order given under Stream order.
   * - Egress
     - ``out_ready`` against lines, at any fill of the output FIFO
     - Only timing changes. A line waits in the egress register until it is taken.
   * - Reset and traffic
     - ``rst_n`` low against beats and lines in flight
     - Handshakes can complete in the first two cycles in which ``rst_n`` is low. A beat
       accepted then is lost, and a line taken then is delivered. All other beats, lines and
       tails in flight are lost, and a line waiting at the egress is withdrawn. From the third
       cycle ``in_ready`` and ``out_valid`` are low, and no transfer takes place until
       ``in_ready`` rises after the init sequencer. The init sequencer has the context and key
       SRAMs to itself, because no beat is accepted while it runs. The first beat after reset
       starts a fragment.

For example, port 2 starts at counter 0x18 and receives one-beat fragments of 5, 6 and 2 bytes with
key index 1, the last with ``in_lf``, and a fragment of port 3 (the same SRAM address in the other
bank) comes before the last one. The three start at keystream bytes 0x18, 0x1D and 0x23 with any
gaps between them, and the port is left at counter 0x30.

Ports 2 and 6 use slot 0 of ONU 10, and port 8 uses slot 1 of the same ONU. A key write to slot 0
of ONU 10 between fragments of all three changes the keystream of ports 2 and 6 from their next
fragments on, each at its own counter, and leaves port 8 as it was. If the next fragment of port 2
then carries key index 2, it restarts port 2 at counter 0 with the key of slot 1.

Registers
=========

Registers are reached only through configuration commands. The register address is the whole 16-bit
index of the command. A read returns the value extended with zeros to 64 bits in bits 127:64 of the
response. Only PORT_BASE can be written.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 8 46

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Contents
   * - 0x0000
     - PORT_BASE
     - RW
     - 16
     - 0
     - Port-ID of port index 0
   * - 0x0001
     - FRAGMENTS
     - RO
     - 32
     - 0
     - Delivered data fragments
   * - 0x0002
     - DROP_RANGE
     - RO
     - 32
     - 0
     - Fragments dropped for a Port-ID out of range
   * - 0x0003
     - DROP_DISABLED
     - RO
     - 32
     - 0
     - Fragments dropped on a disabled port
   * - 0x0004
     - DROP_KEY
     - RO
     - 32
     - 0
     - Fragments dropped for key index 3
   * - 0x0005
     - DROP_DISCARD
     - RO
     - 32
     - 0
     - Fragments dropped in the discarding state
   * - 0x0006
     - LINES
     - RO
     - 32
     - 0
     - Data and error lines sent toward the egress, responses excluded
   * - 0x0007
     - CONFIG_ERRORS
     - RO
     - 32
     - 0
     - Configuration errors
   * - 0x0008
     - CTX_ACCESSES
     - RO
     - 32
     - 0
     - Context SRAM reads and writes in both banks, init sequencer excluded (statistic)
   * - 0x0009
     - KEY_ACCESSES
     - RO
     - 32
     - 0
     - Key SRAM reads and writes, init sequencer excluded (statistic)
   * - 0x000A
     - TAIL_ACCESSES
     - RO
     - 32
     - 0
     - Tail SRAM reads and writes (statistic)
   * - 0x000B
     - OFIFO_ACCESSES
     - RO
     - 32
     - 0
     - Output FIFO SRAM reads and writes (statistic)
   * - 0x000C
     - REVISION
     - RO
     - 16
     - 0x0101
     - Base-layer revision in bits 15:8, metal revision in bits 7:0

The counters wrap at 2^32. Registers 0x0000 to 0x0007 are exact. Registers 0x0008 to 0x000B are
statistics, which the reference model does not predict. OFIFO_ACCESSES can stay at 0 when all lines
pass straight to the egress register. REVISION is added by the release 1.3 metal change. A part
that lacks that change, such as release 1.2 or the reset-mend layout of run 38, counts a read of
0x000C as a configuration error and sends no response.
