=========================
Ballina-XDC specification
=========================

Ballina-XDC decrypts the upstream XGEM fragments of one 50G-PON port and packs the plaintext into
256-bit lines for the packet buffer. The chip has one instance for each of its eight PON ports. The
block is hardened flat in ASAP7 as one level named ``xdc`` (top module ``xdc``) and runs at 1.0 GHz.
There is no lower hardened level, and no timing or IR budget is split between levels.

Operation
=========

Fragments arrive from the FEC decoder at up to 64 bits a cycle. A side-band header on the first beat
of each fragment carries the XGEM Port-ID, the key index and the last-fragment flag (``in_lf``),
which marks the end of a service data unit (SDU). The classifier maps the Port-ID to one of 512 port
indexes. The context engine reads the 64-bit context of the port and the key of its ONU, works out
where the fragment starts in the keystream of the port, and writes the advanced context back. The
dispatcher builds AES counter blocks and loads them into an array of six iterative AES-128 engines,
which run in the encrypt direction only. The aligner XORs the keystream onto the payload at the
right byte offset. The coalescer appends the plaintext to the bytes that the port left over from its
previous fragment (the tail of the port) and cuts 32-byte lines, which leave through a 64-line
output FIFO.

For example, an SDU of 100 bytes arrives on one port as fragments of 40 and 60 bytes. The first
fragment fills one line and leaves 8 bytes in the tail. The second fragment adds 60 bytes to those
8, which gives two full lines and a last line of 4 bytes with ``out_sdu_end`` set.

Configuration shares the ingress stream. Packets under the reserved Port-ID 0xFFFE carry commands
that write keys, contexts and the PORT_BASE register and read contexts and registers. Each read
returns one line on the egress stream, in order with the data.

Everything runs on the 1.0 GHz clock ``clk``. A 100 MHz scan clock ``scan_clk`` replaces it in test.
The block never drops data for lack of space. When the packet buffer holds ``out_ready`` low, the
pipeline fills and ``in_ready`` falls.

Ports
=====

The interface document lists each port with its direction, width and timing budget, together with
the handshakes and ordering rules. The groups are:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Group
     - Ports
     - Edge of the outline
     - Boundary register
   * - Ingress
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_keep``, ``in_last``, ``in_port``,
       ``in_key_index``, ``in_lf``
     - the two inner edges of the notch
     - ingress register, ``in_ready`` flop
   * - Egress
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_port``, ``out_bytes``,
       ``out_sdu_end``, ``out_error``
     - bottom edge
     - egress and skid registers
   * - Clock and reset
     - ``clk``, ``rst_n``
     - left edge
     - reset stage 1
   * - Test
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - left edge
     - clock mux, scan chains

Clocks, modes and reset
=======================

Clocks
------

``clk`` has a period of 1.000 ns and ``scan_clk`` a period of 10.000 ns. The two are asynchronous,
and no data passes between them. A clock mux (``xdc_clock_mux``, one AND-OR cell) passes
``scan_clk`` when ``test_mode`` is 1 and ``clk`` otherwise. Its output is the core clock.

The core clock drives only five flops directly: the two reset stages, the busy flop, the ingress
valid flop and the ``in_ready`` flop. Everything else sits behind a clock gate. The ingress gate
clocks the ingress register and its skid entry. The block gate produces the block clock, which feeds
the engine gates, the register-group gates and the SRAM clock pins. Power and clock gating describes
the enables.

Clock tree
----------

The upper levels of the tree are built by script (``flow/clock_tree.tcl``), and the flow's tree
builder makes only the local trees under each tap and clock gate (``clock_tree_synthesis
-clk_nets``). Seen from the ``clk`` pin on the left edge, the core clock goes through these parts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Design
   * - Mux, core buffer, block gate
     - The clock mux, a ``BUFx24`` behind it and the block gate (``ICGx5``) stand on the rows beside
       the pin. The port net, the mux output and the block gate output are ``dont_touch``, so no
       repair step puts a repeater between the pin and the gate.
   * - Root buffer
     - A ``BUFx24`` beside the block gate drives the first trunk level.
   * - Trunk
     - Four levels of ``BUFx12`` from the root buffer to the taps. Each buffer stands on the line
       from its driver to the centroid of the taps that it serves, a level's share of the way
       along, so every tap is reached through the same number of buffers and the hops of a route
       are equal. A buffer's group of taps spans at most 40 um at the last level, doubling at each
       level above, and holds four times as many taps as a group one level lower.
   * - Taps
     - A ``BUFx12`` at the centroid of each group of register-group gates, at most 32 gates within
       40 um. The six engine gates stand at the tap level, each at the centroid of its own loads.
   * - Local trees
     - The tree builder's ``BUFx12`` trees under every tap, engine gate, register-group gate and
       the ingress gate.
   * - Registers on the block clock
     - The 267 registers on the block clock would arrive a register-group gate and its local tree
       (about 110 ps at SS) early. They are grouped like the gates, and each group is driven
       through a short chain of ``BUFx4`` at its centroid. The groups are reached through a trunk of
       their own, four levels deeper than the gates' trunk, so that the extra delay sits in the few
       buffers near the root that every group shares. The 138 registers beside the register-group
       gates under the engine gates get a chain from their engine gate.
   * - Ingress gate and ungated registers
     - Two branches of ``BUFx4`` from the core buffer, with their stages spread evenly over the
       route.

Every trunk, branch and chain cell is placed on a legal site before the tree builder runs, clear
of the macros by 3 um and out of the notch, and then held there (placement status ``FIRM``). The
tree builder adds no delay buffers, no dummy loads and no non-default rules. The balancing is
done afterwards, on the legalized tree, by measured arrival at SS. Each branch gets the number of stages that brings the
mean arrival at its registers within half a stage of the mean at the registers behind the block
gate, and each register chain is set the same way in three rounds. In run 25 the ungated branch
has 13 stages of 32.2 ps and the ingress branch 6 stages of 39.8 ps. The branches and chains use
``BUFx4``, whose delay scales from SS to FF like the rest of the tree. With ``BUFx2`` the ingress
registers came out 34 ps early at FF while they were 18 ps early at SS.

The SRAM clock pins are taken off the tree before it is built, because the tree builder would give
the SRAMs a macro tree of their own that clocks them well ahead of their flops. Afterwards each
SRAM is fed from the buffered net of the tree that, with one buffer every 40 um to the pin (about
35 ps a stage at the slow corner), comes nearest the mean arrival at the registers.

Stage and wire budget
~~~~~~~~~~~~~~~~~~~~~

The farthest sinks lie at the far end of the lower arm, about 270 um (Manhattan) from the pin.
A trunk hop of 72 um on M5 to M7 keeps the slew at the next buffer within 50 ps at SS, so four
trunk levels cover that distance. The route to a register behind a register-group gate then has
these stages (run 25, estimated parasitics at SS):

.. list-table::
   :header-rows: 1
   :widths: 50 12 18 20

   * - Part of the route
     - Cells
     - Delay (ps)
     - Run 23 (ps)
   * - Pin, mux and core buffer, to the block gate
     - 2
     - 69
     - 227
   * - Block gate, root buffer and four trunk levels, to a tap or engine gate
     - 6
     - 191
     - 379, to the register-group gate
   * - Tap and its local tree, to a register-group gate
     - 2 or 3
     - 106
     -
   * - Register-group gate and its local tree, to the register
     - 3
     - 115
     - 116
   * - In all
     - 13 or 14
     - 480
     - 723

About 350 ps of this are fixed stages: the mux, the core and root buffers, the two gates and the
two local trees, which the tree builder makes two levels deep under a gate of 200 registers. Each
trunk level adds about 33 ps. With the pin where it is, this topology cannot come much below 460
ps at SS with estimated parasitics. A trunk of ``BUFx16f`` gave 462 ps in run 25 (version b), for
0.18 mW more. Run 23 spent 92 ps on the port net alone, because its mux had ended 150 um from the
pin after the tree stage, and 140 ps on the tree builder's delay chains.

Clock wires
~~~~~~~~~~~

Nets between clock cells are routed on M5 to M7 (``CLOCK_ROUTING_LAYERS`` in ``flow/route.mk``,
applied with ``set_routing_layers -clock`` at the tree stage and kept in the database), and the
tree stage estimates them with the same layers, M6's 12 ohm/um across and the mean of M5 and M7,
16 ohm/um, up and down. Nets into the sinks are routed with the signals on M2 to M7, as the global
router always does for them, and are estimated with the platform's signal wire. With M6 and M7
alone, the 520 nets to which the tree builder gave a non-default rule (double spacing) could not
be routed without overflow (run 25), so the tree builder applies no such rule. The tree builder leaves a leaf buffer where its
branch ends, which can lie 30 to 40 um from its registers. In run 21 one such buffer, 39 um from
the centroid of its 12 registers, gave them 62.5 ps of clock-pin slew at TT after routing against
the limit of 60 ps. Every leaf buffer more than 10 um from the centroid of its loads is therefore
moved onto it. Every clock driver whose loads see more than 50 ps at SS then gets the next larger
cell of its kind.

A net of a local tree that drives a register as well as leaf buffers counts as a net into the
sinks, so it is routed on the signal layers, while the tree stage estimated it as a net between
clock cells. In run 37 two such nets, each one ``BUFx12`` driving eleven leaf buffers and a register
across 57 um, gave the register 67.3 and 60.8 ps of clock-pin slew at TT against the limit of 60 ps
(74.3 and 65.1 ps at SS). The ECO on the routed database therefore splits every clock net driven by
a buffer where a load sees more than 60 ps at SS with extracted parasitics. The loads are divided
into two groups by location (two means, seeded with the two loads farthest apart). The buffer keeps
the group nearer to it, a copy of the buffer fed from the same net drives the other, and each
buffer moves to the centroid of its group. The new nets are judged in the next round, once
routed. In run 38 the first round split three nets, and the worst slew at their loads fell from
67.3, 60.8 and 74.4 ps at TT to 28.3, 20.9 and 20.1 ps. The worst clock-pin slew of the block
became 46.8 ps at TT.

Port registers and hold
~~~~~~~~~~~~~~~~~~~~~~~

Once the tree is built the SDC is read again, so that the port budgets count from the mean arrival.
Port registers must lie within 50 ps of the mean, and release 1.1 aims at 40 ps after routing. From
the tree stage to the routed result the worst port register moved by about 13 ps in runs 19 to 23
(29.3 ps at the tree stage against 42.5 ps in sign-off in run 23), so the tree stage aims at
40 - 13 - 2 = 25 ps, the last 2 ps for rounding (``TREE_PORT_AIM`` in ``flow/cts.mk``). A late
subtree of port registers is moved to a net further up its own clock path, whose arrival is
earlier by the shift that brings its port registers nearest the mean at SS and FF. The subtree
starts at the cell that the nearest chain of single-load buffers drives, where port registers are
at least half of its registers, and otherwise at the register itself. An early port register gets
a short chain of ``BUFx4f`` buffers of its own ahead of its clock pin. The procedures find the
chains and subtrees by connectivity (``flow/port_clock.tcl``), so the ECO uses them on any tree.

The tree stage repairs setup with 10 ps to spare and then hold in one call with 15 ps to spare
(``TREE_HOLD_MARGIN``), with the kit's hold delay cells freed for that call (see Timing, Hold
margin). The stage reports the hold buffers that the call added, split into scan buffers (every
register pin at the end of the buffer's chain is a scan input) and functional ones, and the worst
hold slack into scan inputs, from input ports and on the other paths, at SS and FF. Global route
reports the same classes before and after its own bounded repair.

Global route repairs setup, and hold only where at most 100 endpoints lie within 5 ps of a miss,
with 5 ps to spare (``flow/groute_repair.tcl``). Hold repair at global route routes each new
buffer at once, and in run 19 it slowed to one buffer every two minutes once a reroute had left
overflow behind.

Setup is repaired with 10 ps to spare wherever the flow repairs it before routing (at the
floorplan, the tree stage and global route). In run 19's trial, repaired with no setup margin,
the worst setup slack fell from 0.0 ps after global route to -18.3 ps after detailed routing, and
the threshold swaps took that miss to +4.6 ps (run 19c).

The ECO on the routed database (``flow/eco.tcl``) measures again with extracted parasitics, which
equal sign-off's (run 24). It moves the tree in the same way where a port register lies beyond
40 ps at SS or FF, aiming at 30 ps. It repairs slew, setup and hold where hold misses at a scan
input or at an input fed from its port, where hold misses by more than 10 ps, where setup misses
by more than 15 ps, or where a slew or capacitance limit is missed at SS, with 2 ps of setup and 3
ps of hold to spare and the kit's hold delay cells.
Smaller misses are left to the threshold swaps that follow (see Timing), which keep the routing
but cannot delay a scan input driven straight from its neighbour or an input fed from its port.
The ECO runs in two sessions. The first extracts the routed database, makes the changes and writes
them as a change list. The second plays the list on the router's database, in which nothing has
been extracted, because extraction rewrites the routed wires and the router would then start every
net again. Only the touched nets lose their wires, and the detailed route keeps every other wire,
so every net that the ECO did not touch keeps the parasitics that it was judged with. In run 32 a
list of 18 cells and 32 nets changed the wires of 20 of the 97,799 routed nets, and the routed
result read exactly the slack that the ECO had estimated (hold +3.2 ps at FF, +14.3 ps at SS). An
empty change list leaves the routed database as it is, and the flow goes on to the swaps.

A rerouted net can still change an untouched neighbour through its coupling. In run 33 the first
round's reroute of the ``in_data`` nets beside ``in_data[58]`` added 2.6 fF to that net, and its
input buffer saw 331 ps of slew at SS where the ECO had read 297 ps. The analysis therefore runs
again on each routed result, and slew or capacitance misses at SS start a repair of their own.
The flow allows four routed rounds and stops with an error if a fifth analysis still finds
something to change.

The router still visits every tile in its first two iterations however few nets are open, so a route
that keeps the wires takes about 15 minutes on 6 threads, no less than a full route from the
guides on 12 (22 min 32 s in run 30). Its first iteration also finds violations on kept wires
away from the change, and it can stop on a pin of a kept net that it ripped up there (DRT-1231,
runs 15 and 32). The flow then adds the pin to ``no_access.txt``, takes that net's wire out as
well, and routes again. In run 32 the first try stopped after 15 minutes on one scan-enable pin
40 um from the nearest change, and the second routed. The fourth try takes out every signal wire
and routes from the guides. Run 24 also routed the open nets in groups, each in a copy of the
database cut down to windows around their guides, but the merge found a new short on M2 and the
largest group needed more than 20 GB, so that method is not used.

Hold repair can leave an endpoint behind (RSZ-0064). In run 30 it left a scan input fed straight
from ``scan_in[4]`` at -5.0 ps. The ECO therefore puts a delay cell (``HB4xp67``) of its own ahead
of each endpoint that still misses, for up to three rounds.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Mode
     - Settings
     - Clock
     - Constraints
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk``
     - ``constraints/func.sdc``
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk``
     - ``constraints/shift.sdc``

Implementation reads a third file, ``constraints/flow.sdc``, in which both clocks pass the mux as
physically exclusive clocks and ``test_mode`` and ``scan_en`` are left free. Placement and repair
then see the shift paths with their hold checks as well as the functional paths. Because
``scan_en`` and ``test_mode`` change only while ``clk`` is stopped, their setup paths into ``clk``
are false in this file and only their hold checks are timed. Counted from the mean arrival, they
would otherwise miss at the gates near the root and take over setup repair.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, because no ASAP7 scan flop has an asynchronous
reset. It is the only reset. ``scan_clk`` drives the same flops in shift mode and has no reset of
its own. While ``scan_en`` is 1 the scan flops load their scan inputs, and ``rst_n`` has no effect.

``rst_n`` is registered at the pin (stage 1) and fanned out through a second register (stage 2),
whose output is the reset of the logic. Stage 1 also forces the busy flop to 1 and is ORed, together
with stage 2, into the enable of each clock gate. Without this a closed gate would keep the flops
behind it from seeing the reset. The sequence, counted from the first edge that samples ``rst_n``
low, is:

#. Edge 1 loads stage 1. The gate enables and the input of the busy flop rise.
#. Edge 2 loads stage 2 and the busy flop. ``in_ready`` and ``out_valid`` are low from here on.
   The latches of the gates take the raised enables in the low phase that follows.
#. Edge 3 is the first edge at which all flops, gated or not, are clocked with the reset
   asserted.

**Minimum length.** ``rst_n`` must stay low for at least 4 cycles of ``clk``. We count the four
cycles as the sum of the two reset stages, the latch cycle of a gate that was closed, and one
clocked reset edge. The sequence above overlaps these steps, because the busy flop loads at the same
edge as stage 2. A pulse of the minimum length therefore asserts the reset in all flops at four
successive edges (edges 3 to 6), which leaves margin for flops that settle one cycle after the first
reset edge, such as the busy flop and ``in_ready``.

When ``rst_n`` rises, an init sequencer writes all 256 words of both context SRAMs and both key
SRAMs at once: zero to the keys, and 0x0000_0000_0000_0800 to the contexts (disabled, unfinished
bit set). ``in_ready`` stays low until it has finished. The ports show the following:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During reset
     - After reset
   * - ``in_ready``
     - May still be 1 in the first two cycles, 0 from the third
     - 0 while the init sequencer runs, then 1. It rises 258 cycles after the first edge
       that samples ``rst_n`` high (two for the reset stages, 256 for the SRAMs).
   * - ``out_valid``
     - May still be 1 in the first two cycles, 0 from the third
     - 0 until the first line exists
   * - ``out_data``, ``out_port``, ``out_bytes``, ``out_sdu_end``, ``out_error``
     - No meaning while ``out_valid`` is 0
     - No meaning while ``out_valid`` is 0
   * - ``scan_out``
     - Last flop of each chain, no function in ``func`` mode
     - Same

A handshake that completes in the first two cycles of the reset is a normal transfer. A beat
accepted then is lost with the rest of the traffic in flight, and a line taken then has been
delivered. ``in_ready`` and ``out_valid`` are known (0 or 1) from the third cycle of the reset on.

After reset all ports are disabled with the unfinished bit set and the counter at zero, all keys
are zero, PORT_BASE is 0, all counters are 0 and no line is pending. The tail SRAMs and the output
FIFO SRAM keep their contents. These are unused, because all tail lengths are zero and the FIFO
pointers are cleared.

**What a reset of this block alone loses.** A reset loses all fragments and lines in flight,
all open SDUs (without an error line), all keys and contexts, PORT_BASE and the counters. Software
must write them again before traffic resumes. The block also loses its place in the ingress stream
and takes the next beat as the first beat of a fragment. It cannot tell whether the FEC decoder is
in the middle of a fragment or of a configuration packet, and the packet buffer cannot tell that an
SDU under reassembly has been cut. For this reason the integration notes require ``rst_n`` to reset
the output stage of the FEC decoder and the reassembly state of the packet buffer together with this
block.

The ONUs are not reset, so the first fragment of a port after a reset can be the middle or the end
of an SDU whose head was lost. This is why every port leaves reset with the unfinished bit set. The
write that enables the port then makes it discarding (see Context writes), and the port drops its
fragments up to and including the first one with ``in_lf``, counted in DROP_DISCARD. Each port
therefore loses its traffic up to the end of the first SDU that the ONU finishes after the reset,
the same trade that the block makes when it drops a fragment without ``in_lf`` on an idle port.

Formats
=======

Context word
------------

Each of the 512 ports has one 64-bit context word.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 63:16
     - ``counter``
     - Position in the keystream of the port, in bytes
   * - 15:11
     - ``tail_bytes``
     - Bytes held in the tail, 0 to 31. While the port is disabled, bit 11 is the unfinished
       bit and bits 15:12 are 0.
   * - 10:3
     - ``onu_id``
     - ONU whose key the port uses
   * - 2
     - ``key_slot``
     - Key slot that the counter belongs to
   * - 1:0
     - ``state``
     - {enable, sdu_open}, see below

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - State
     - Name
     - Meaning
   * - 00
     - disabled
     - All fragments are dropped. The unfinished bit records whether the last dropped fragment
       left an SDU unfinished.
   * - 10
     - idle
     - Enabled, between SDUs, tail empty
   * - 11
     - open
     - An SDU is in progress and its unfinished line waits in the tail
   * - 01
     - discarding
     - The current SDU is broken. Its remaining fragments are dropped up to and including the
       next one with ``in_lf``.

Fragments
---------

The port index is (``in_port`` - PORT_BASE) modulo 2^16, and the port is in range when the index is
below 512. The range thus wraps past 0xFFFF. Port-ID 0xFFFE is always a configuration packet, even
inside the range. A data fragment is handled by the first row that applies:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Condition
     - Counted in
     - Outcome
   * - Port index 512 or more
     - DROP_RANGE
     - Dropped. Nothing else changes.
   * - Port disabled
     - DROP_DISABLED
     - Dropped. The unfinished bit becomes the inverse of ``in_lf``. The counter is unchanged.
   * - Key index 3
     - DROP_KEY
     - Dropped. If an SDU was open, an error line closes it. The state becomes idle if
       ``in_lf`` is set and discarding otherwise.
   * - Port discarding
     - DROP_DISCARD
     - Dropped. The state becomes idle if ``in_lf`` is set and stays discarding otherwise.
   * - Port idle or open, key index 0, 1 or 2
     - FRAGMENTS
     - Delivered. The state becomes idle if ``in_lf`` is set and open otherwise.

An error line has ``out_sdu_end`` and ``out_error`` set and carries the bytes of the tail
(``out_bytes`` is the tail length, and 0 when the tail is empty). After any drop of an enabled port
the tail is empty. An error line with ``out_bytes`` 0 is sent only after a full line of the SDU has
left, so it always closes an SDU that the packet buffer has open. An error line that carries bytes
can be the first and only line of its SDU (for example after a first fragment of 8 bytes), and the
packet buffer then sees it with no SDU open for that Port-ID.

The discarding state exists because XGEM marks no SDU start. Once a fragment of an SDU is lost, the
next SDU boundary can only be found by waiting for ``in_lf``. The block drops the rest of the SDU
rather than deliver it as a good one. A drop on an idle port without ``in_lf`` also leads to
discarding, because the dropped fragment may have been the first of an SDU.

Counter and key slots
---------------------

Key index 0 means clear text, and the payload passes unchanged. Key index 1 selects key slot 0 and
key index 2 selects key slot 1. Key index 3 is reserved. For each fragment of an enabled port,
delivered or dropped, the counter is updated in three steps:

#. Key index 1 or 2 whose slot differs from ``key_slot``: the counter restarts at 0 and
   ``key_slot`` takes the new slot, because a new key starts a new keystream.
#. Key index 1 or 2: the counter advances by the length of the fragment in bytes. Key
   indexes 0 and 3 do not advance it.
#. ``in_lf`` set, for any key index: the counter is rounded up to a multiple of 16. The next
   SDU then starts on a fresh block.

Both the advance and the rounding wrap modulo 2^48. The counter of a disabled port does not change.
For example, a port at counter 0 that receives 20 bytes with key index 1 and then a last fragment of
10 bytes with key index 0 ends at 32, and its next SDU starts at block 2.

Keystream
---------

All 128-bit AES values (keys, counter blocks and keystream) are in FIPS-197 byte order, with byte 0
in bits 127:120 (FIPS-197, Section 3.3). Block ``b`` of the keystream of a port is the counter block
below, encrypted with the key of the ONU in the current slot::

   {in_port[15:0], 8'h00, onu_id[7:0], 52'h0, counter[47:4]}

``in_port`` is the Port-ID as received. Keystream byte ``16 * b + j`` is byte ``j`` of block ``b``.
Byte ``p`` of a delivered fragment (``p`` = 0 for its first byte) is XORed with keystream byte ``c +
p``, where ``c`` is the counter at the start of the fragment after any slot restart. A keystream
thus continues across the fragments of an SDU.

For example, Port-ID 0x1005 with ONU 0x0A at counter 0x25 starts at byte 5 of block 2, whose counter
block is the byte string 10 05 00 0A 00 00 00 00 00 00 00 00 00 00 00 02.

Context writes
--------------

A context write takes ``counter``, ``onu_id``, ``key_slot`` and the enable bit (bit 1) from the data
word and ignores bits 15:11 and bit 0. The tail is emptied. The new state depends on the old one:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Old state
     - Enable 1
     - Enable 0
   * - idle
     - idle
     - disabled, unfinished 0
   * - open
     - error line, then discarding
     - error line, then disabled, unfinished 1
   * - discarding
     - discarding
     - disabled, unfinished 1
   * - disabled, unfinished ``u``
     - discarding if ``u`` is 1, idle otherwise
     - disabled, unfinished ``u``

An enabling write cannot turn a broken SDU into a good one, even when software rewrites a context
that it has just read.

Lines
-----

A line holds up to 32 bytes, with byte ``i`` in ``out_data`` bits ``8i+7:8i``. The plaintext of a
port is packed in arrival order behind the bytes of its tail. A line leaves when it is full, or at
the end of an SDU with ``out_sdu_end`` set and ``out_bytes`` giving its length. A full line that
ends an SDU has ``out_sdu_end`` set. A line never holds bytes of two SDUs. The bytes of an
unfinished line wait in the tail until the next fragment of the port or an error close. ``out_port``
is PORT_BASE plus the port index, modulo 2^16, and 0xFFFE on a response. The interface document says
which PORT_BASE value a line takes when PORT_BASE changes. Bytes at and above ``out_bytes`` have no
meaning.

Configuration
=============

Packets
-------

A configuration packet is a fragment with Port-ID 0xFFFE. Its key index and ``in_lf`` are ignored.
Each beat holds one 64-bit word, and the words are read in stream order. A command word carries the
opcode in bits 63:56 and the index in bits 15:0, and its other bits are ignored. Data words follow
their command.

.. list-table::
   :header-rows: 1
   :widths: 8 20 30 12 30

   * - Opcode
     - Command
     - Index
     - Data words
     - Response
   * - 1
     - write key
     - 2 x ONU + slot, 0 to 511
     - 2
     - none
   * - 2
     - write context
     - port index, 0 to 511
     - 1
     - none
   * - 3
     - read context
     - port index, 0 to 511
     - 0
     - one line
   * - 4
     - write register
     - register address
     - 1
     - none
   * - 5
     - read register
     - register address
     - 0
     - one line

Key byte ``k`` (FIPS-197 order, 0 to 15) is byte ``k`` of the first data word for ``k`` below 8
(bits ``8k+7:8k``) and byte ``k-8`` of the second data word otherwise. Keys cannot be read back. A
PORT_BASE write takes bits 15:0 of its data word and ignores the rest. PORT_BASE may be written only
while every port is idle or disabled. The block does not check this, and the integration notes
describe what goes wrong otherwise.

A response is one line with ``out_port`` 0xFFFE, ``out_sdu_end`` 1, ``out_error`` 0 and
``out_bytes`` 16. ``out_data`` bits 63:0 hold the command word as received, and bits 127:64 hold the
context word as it stands after all earlier commands and fragments, or the register value extended
with zeros.

Commands take effect in stream order with the fragments around them. A response leaves after
exactly the lines that the traffic ahead of it has produced. Bytes that still wait in a tail are not
part of a line yet, so they leave after the response with the next line of their port, and a context
read shows them in ``tail_bytes``. Configuration packets count in no fragment or drop counter.

Errors
------

Each error adds one to CONFIG_ERRORS, and a command counts at most one error.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Error
     - Effect
   * - Opcode 0 or 6 to 255
     - The command and the rest of the packet are ignored.
   * - A word whose ``in_keep`` is not 0xFF
     - That word and the rest of the packet are ignored. This counts once, also when the word
       cuts the data words of a command short.
   * - Packet ends before the data words of a command
     - The command is not executed.
   * - Index out of range: a key or port index of 512 or more, a register address other than
       0x0000 to 0x000C (the whole 16-bit index is compared, and 0x000C is out of range on a
       part without REVISION), or a write to any register other
       than PORT_BASE
     - The command and its data words are ignored, and parsing goes on with the next word.

Registers
=========

The interface document gives the register map with addresses, widths, access and reset values. The
registers fall into two kinds:

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Registers
     - Kind
     - Counted in
     - Read returns
   * - PORT_BASE, FRAGMENTS, DROP_RANGE, DROP_DISABLED, DROP_KEY, DROP_DISCARD,
       CONFIG_ERRORS
     - exact
     - front end
     - the value after the traffic ahead of the read in stream order
   * - LINES
     - exact
     - coalescer
     - the lines of the traffic ahead of the read
   * - CTX_ACCESSES, KEY_ACCESSES
     - statistic
     - context engine
     - a value that depends on forwarding and timing
   * - TAIL_ACCESSES, OFIFO_ACCESSES
     - statistic
     - coalescer, output FIFO
     - a value that depends on forwarding and timing
   * - REVISION
     - constant
     - front end
     - 0x0101, in parts with the release 1.3 metal change

A register read travels down the pipeline as a descriptor. The front end fills in the value of its
registers when it decodes the read. For LINES, TAIL_ACCESSES and OFIFO_ACCESSES the coalescer
replaces the data word with its counter when the descriptor reaches it. The response thus counts
exactly the traffic ahead of it and leaves after the lines of that traffic. The statistics only help
to estimate SRAM activity.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``xdc_ingress``
     - Ingress register, one skid entry, byte count of each beat
   * - Classifier
     - ``xdc_classify``
     - Port-ID to port index, configuration and range decisions
   * - Context engine
     - ``xdc_context``
     - Context fetch, forwarding, counter advance, write-back, key fetch, init sequencer
   * - Dispatcher
     - ``xdc_dispatch``
     - Counter blocks, engine allocation, load bus
   * - Engine array
     - ``xdc_aes_engine`` (ENGINES instances)
     - Iterative AES-128 encryption, two blocks in flight in each engine
   * - Collector
     - ``xdc_collect``
     - Keystream blocks in load order
   * - Payload queue
     - ``xdc_payload_queue``
     - 32 beats and 16 descriptors, read 16 bytes a cycle
   * - Aligner
     - ``xdc_align``
     - Keystream window at the start offset, XOR
   * - Coalescer
     - ``xdc_coalesce``
     - Tail fetch and forwarding, line assembly, tail write-back, back-end counters
   * - Output FIFO
     - ``xdc_out_fifo``
     - 64-line FIFO, read ahead, cut-through, egress and skid registers
   * - Configuration
     - ``xdc_config``
     - Command decode, registers, responses

The SRAMs, the clock gates and the clock mux sit behind wrappers (``xdc_sram_256x128``,
``xdc_sram_256x64``, ``xdc_sram_64x256``, ``xdc_clock_gate``, ``xdc_clock_mux``). The parameter
ENGINES (6 to 8, default 6) sets the number of engines.

The front end (ingress to dispatcher and configuration) passes descriptors to the back end in stream
order. A descriptor is a delivered fragment (followed by its beats), an error close, a response or a
PORT_BASE change. The back end handles them in that order, which is why lines, responses and
PORT_BASE changes keep stream order at the egress.

Latency
-------

Latency is the cycle of the egress handshake of the first line that holds any byte of a fragment,
minus the cycle of the ingress handshake of its first beat, with ``out_ready`` high and no other
traffic. The limit is 32 cycles, and the design's worst case is 30. The table gives the path of a
fragment that starts an SDU and needs two blocks for its first line, as the latency run measures it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step, ending with the register it loads
   * - 0
     - Ingress handshake, port register
   * - 1
     - Classification, context SRAM read (bank by port parity)
   * - 2
     - Context from the SRAM or by forwarding, key SRAM read
   * - 3
     - Running context, key and counter blocks in the dispatcher
   * - 4, 5
     - Loads of blocks 0 and 1, each with the initial AddRoundKey
   * - 5 to 25
     - Ten rounds of two cycles each, so block 0 is done in cycle 25 and block 1 in cycle 26
   * - 25, 26
     - The collector takes each block into its keystream register at the far end of the keystream
       bus
   * - 27
     - Aligner: keystream window at the fragment's offset, XOR, rotation to the line position
   * - 27, 28
     - The coalescer merges two 16-byte words (the tail was fetched ahead), and the complete line
       loads the egress register directly when the output FIFO is empty
   * - 29
     - Egress handshake

Two rules keep the tail and the offset off this path. The dispatcher issues each block one beat
before the first byte that needs it (while beat k is in the dispatcher, every block that a byte of
beat k+1 needs, once beat k+1 has arrived), and the coalescer fetches the tail as soon as the
descriptor arrives, well before the data. The worst case is a fragment that starts off a block
boundary with an empty or short tail. Its first line needs three blocks, which load in cycles 4, 5
and 6 at one load a cycle, and its handshake falls in cycle 30. The latency run covers start offsets
0 to 15 and tail lengths 0 to 31 and fails above 30.

Front-end loop
--------------

The front end holds the one hard timing loop of the block. The dispatcher keeps the running context
of the fragment in flight and adds the byte count of each beat to its counter. On the first beat of
a fragment, the start context comes from the context SRAM or, when the previous fragment had the
same port, from the end context of that fragment (with the slot restart and the ``in_lf`` rounding).
The port compare, the 48-bit add and this bypass mux fit in one cycle. The compare uses registered
port indexes, and the context SRAMs are placed against the front end because their clock-to-output
delay falls in the same cycle.

Context forwarding and write-back
---------------------------------

Fragments or configuration packets of other ports can sit between two fragments of one port, so the
newest context of a port is not always in the SRAM. Each context read (the first beat of a fragment,
a context read or a context write) takes the first of these that matches its port:

#. The running context. It holds the end context of the newest beat that wrote a context. Every
   fragment writes one, delivered or dropped and on an enabled or a disabled port, except a
   fragment dropped for its range. A context write loads the running context, and a context read
   leaves it unchanged.
#. The write-back buffer, which holds the end context of a fragment or context write until its
   SRAM write.
#. The SRAM word.

The read takes the SRAM word, or the write-back entry in its place, in its first cycle in the
context stage, because the SRAM output is valid only then. It keeps that result while backpressure
holds the stage. The match with the running context is taken in the cycle in which the beat leaves
the stage.
Every compare uses the full 9-bit port index. Ports 2 and 3, for example, share an SRAM address in
different banks, and a read of port 3 must never take the write-back entry of port 2.

An end context is written to its SRAM bank in the cycle after its beat leaves the context stage, and
context writes from configuration go the same way, so the SRAM is written in stream order. The
write-back always wins its bank, and one entry is therefore enough. A read of that bank waits for
each write-back on it, also when the read itself will be skipped, and ``in_ready`` can be low
meanwhile. Behind a run of one-beat fragments and context writes of the same bank the wait can last
up to three cycles. With 48-byte fragments it does not happen. The SRAM read may be skipped only
when the beat just ahead ends a fragment of the same port or writes the context of that port,
because the running context or the write-back entry then holds the newest copy. A running context of
the same port is not enough by itself, since a beat of another port that is still ahead of the read
can replace it.

For example, one-beat fragments of ports 2, 4 and 2 arrive back to back. The second fragment of
port 2 finds the end context of the first neither in the SRAM, which the write-back has not reached
yet, nor in the running context, which now belongs to port 4. It takes it from the write-back entry.

Tail forwarding
---------------

The coalescer follows the same idea for tails. It fetches the tail of a fragment or an error close
as soon as the descriptor arrives, and up to three descriptors can be fetched ahead of their data. A
tail write goes to the SRAM in the cycle after the last word of the fragment that leaves the tail,
and it is pending in that cycle only. In that cycle every fetched entry of the same port takes the
written bytes, and the pending write wins over read data that return in the same cycle. A tail write
goes before a tail read on the same bank, and the read waits until no tail write is pending on that
bank.

A tail write stores the unfinished line of the port in both SRAMs of its bank at address
``port[8:1]``, with byte ``i`` of the line in bits ``8i+7:8i`` of {tail1, tail0} or {tail3, tail2}.
Only a delivered fragment that leaves bytes in the tail without ending its SDU makes one, and
nothing else writes a tail SRAM.

A fragment or error close merges with the line register when the previous fragment or error close in
the coalescer belonged to the same port, and with its fetched entry otherwise. Responses and
PORT_BASE changes in between do not count.

For example, clear one-beat fragments A1 (port 2), B (port 4) and A2 (port 2) follow an encrypted
fragment of port 6 that waits for its keystream. All three tails are fetched before the data of A1
arrive, so the entry of A2 first holds the old tail of port 2 from the SRAM. It takes the tail of A1
in the cycle in which that tail write is pending, whether that is the cycle in which its own read
data return or a later one.

Engines
-------

An engine has two slots that share one round datapath. The datapath is cut into two stages at the
GF(2^4) inversion of a composite-field S-box (as in "Confidentiality protection with composite-field
AES"), and the two blocks alternate between the stages. An engine holds 16 state S-boxes and 4 key
S-boxes, expands round keys as it goes, and skips MixColumns in round 10 (FIPS-197, Section 5.1).
Each block carries its 128-bit key with it, and the two slots can serve different ports.

A block loaded in cycle 4 is done in cycle 25, so a block spends 21 cycles in its slot. Besides
its two slots an engine has an input register at the far end of the load bus. A load goes straight
into a free slot with the initial AddRoundKey. When both slots are busy it waits in the input
register, and enters the slot whose result is taken in the cycle of the take, so a busy engine can
reach a period of 21 cycles. The dispatcher registers its loads and sees ``load_ready`` one cycle
late, and it cannot refill the second slot one cycle after the first. The two slots then fall into a
phase in which each waits one cycle for its stage, and the period we reach is 22 cycles (measured by
the engine unit test, which also shows 21 cycles with an unregistered dispatcher).

An engine keeps its results until the collector takes them, and the engines also serve as the
keystream buffer. The collector takes blocks in load order, guided by a small queue of engine
numbers. The dispatcher loads at most one block a cycle and chooses the engine as follows:

#. The lowest-numbered engine with a free slot, which keeps idle engines gated at part load. The
   engine loaded two cycles earlier is skipped while another engine has a free slot, because its
   two slots share one round stage and the block would wait a cycle for its phase.
#. With every slot busy, the lowest-numbered engine whose input register is empty and whose oldest
   block is in its last two rounds.
#. Otherwise the block waits in the dispatcher.

The second rule matters at saturation. A block parked behind a young block would finish late, and
since the collector takes blocks in load order it would hold back every later block and leave their
slots idle. Without the rule the saturation run measured 36.8 Gb/s, and with it 52.3 Gb/s (run 1).

Backpressure
------------

When the output FIFO is nearly full the coalescer stops. The aligner and collector then stop,
finished slots stay occupied, the dispatcher stops loading, the payload queue fills and ``in_ready``
falls.

Throughput
==========

The engines reach a period of 22 cycles, so six engines give 12 blocks in 22 cycles (0.545 blocks a
cycle) and eight would give 16. A 48-byte fragment that starts off a block boundary touches four
blocks. Six engines then carry 0.136 fragments a cycle, or 0.136 x 384 bits x 1 GHz = 52.4 Gb/s
against the line rate of 49.77 Gb/s (5% in hand). The requirements' period of 21 cycles (0.571
blocks a cycle, 54.9 Gb/s) is not reached. At the line rate a 48-byte fragment arrives each
384 / 49.77 = 7.7 cycles and needs 0.52 blocks a cycle, which takes 5.7 engines at the 22-cycle
period. Six is the smallest array that keeps up. Fragments shorter than
48 bytes at the full line rate can make ``in_ready`` fall.

A 48-byte fragment takes six beats. The ingress can carry 64 Gb/s, and the front end may lose at
most one cycle for each fragment of 48 bytes or more. A context bank then sees at most a read and a write in the six
cycles of a fragment. The output FIFO sees at most 0.67 accesses a cycle over time, because a
48-byte fragment yields two lines at most on average (a full line and an end line), each written and
read once.

The saturation run sends 48-byte fragments on alternating ports, off block boundaries, with
``in_valid`` always high, and prints ``FIGURE saturation_gbps``. It must reach 49.77 Gb/s.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 28 26

   * - Instances
     - Macro
     - Size (um)
     - Contents
     - Accesses for each fragment
   * - key0, key1
     - fakeram_256x128
     - 16.72 x 84.0
     - Key slot 0 and 1 of each ONU
     - One read for key index 1 or 2, none otherwise
   * - ctx0, ctx1
     - fakeram_256x64
     - 16.72 x 42.0
     - Contexts of even and odd ports
     - One read unless forwarded, one write
   * - tail0 to tail3
     - fakeram_256x128
     - 16.72 x 84.0
     - Tails, {tail1, tail0} for even ports and {tail3, tail2} for odd ports
     - One read unless forwarded or empty, one write when bytes are left in the tail
   * - ofifo
     - fakeram7_64x256
     - 33.25 x 46.8
     - Output lines
     - One write and one read for each line that does not cut through

The side band of a line (port index, byte count and the end, error and response flags, 18 bits) does
not fit the 256-bit word. A 64-entry register array beside the ofifo holds it.

All SRAMs are single-port. A wrapper asserts the chip enable only for a read or a write, and nothing
scrubs or refreshes them. Read data is valid in the cycle after the read and is used only then. The
behavioural models of the kit OR each write into the old word, and the kit has none for
fakeram7_64x256. The project keeps models that overwrite in ``tb/models``.

The SRAMs come with a typical view only. Their timing gets a 10% derate (218 ps clock-to-output
becomes 240 ps), and their power is estimated at 5 mW for each 256x128 or 64x256 macro and 3 mW for
each 256x64 macro, 41 mW in all. Any figure below that includes SRAM timing or power is an estimate.

Power and clock gating
======================

The port idles for much of the day and runs partly loaded most of the rest. Clocks stop at three
levels:

* The block gate follows the mux and stops the whole block. Its enable comes from the busy flop,
  which is computed a cycle ahead from the busy outputs of the units and placed beside the gate,
  ORed with the ingress valid flop.
* Each engine has a gate that is open while a slot is busy or a load arrives in the next cycle.
* Register groups are gated by their stage valid or write enable, in the RTL queues and by
  synthesis (Yosys clock gating onto ``ICGx*_ASAP7_75t_R`` cells).

The ingress register and its skid entry have a separate gate outside the block gate, enabled by
``in_valid``. It sits beside the ingress register at the notch edge, where its clock arrives near
the mean. The ingress valid flop then opens the block gate for the next cycle. A gate near the clock
root sees its clock early, and its enable path loses the insertion delay. Each such enable comes
straight from one flop. All gates open when ``scan_en`` is 1.

The block clock stops one cycle after the block has emptied. The busy flop falls at the first edge
at which no unit holds work, and the latch of the block gate then keeps the block clock low from the
next edge on. A response leaves only after the work of all the traffic ahead of it, so when traffic
ends with a read, the block clock rises at most once after the egress handshake of the response, at
the next edge, and not again until a beat is accepted. The idle run checks that no edge of the block
clock comes more than one cycle after the last handshake on either port.

Only the five flops named under Clocks run on the ungated core clock. Well over 99% of flops are
behind a gate, against the limit of 92%. No SRAM is enabled without an access, and none is enabled
in the idle run.

The testbench defines three workloads:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Workload
     - Traffic
     - Limit on standard-cell power
   * - ``idle``
     - ``in_valid`` low for at least 2,000 cycles after configuration
     - 15% of full load
   * - ``quarter_load``
     - 25% of the line rate, fragments of 1 to 480 bytes over 64 ports
     - 40% of full load
   * - ``full_load``
     - 49.77 Gb/s of 48-byte fragments on alternating ports
     - sign-off power workload

Power is reported at the typical corner with extracted parasitics, taking the activity of each
workload from a simulation of the routed netlist, as sign-off does. The SRAM estimates are added on
top.

IR drop
-------

Static IR drop may be 3% at 1.25 times full-load power. Sign-off judges it at full-load power, and
static drop scales with current. The limit at full load is therefore 3% / 1.25 = 2.4%. This is the
tightest budget of the block. The estimate at full load is 41 mW of SRAM and about 25 mW of standard
cells, 66 mW in all. The bump array over the L (below) gives 21 bump sites, 10 of VDD and 11 of
VSS, so each VDD bump feeds about 6.6 mW. To keep the drop within budget we spread the SRAMs over
the L so that no bump feeds more than two of them, use wide M8 and M9 straps, run M5 to M7 straps
across the SRAMs, and feed each bump pad through all the straps under it. The grid is analysed with
estimated power at the first placement, before anything else is fixed to it. The IR figure rests
on the SRAM power estimates and is an estimate too.

The standard cells came out above the plan. Run 15 measured 37.26 mW for them at full load at the
typical corner, and sign-off read a static drop of 1.81% on VDD and 1.68% on VSS.

IR drop is judged in two places, both fed at the bump pads of the plan below: sign-off's ir check,
and the project's full-load map (``make ir-map``), which takes the workload's activity from the
routed netlist. The flow's final report leaves out the platform's own IR analysis. That analysis
assumes a 140 um bump pattern and the flow's default activity, and printed 9.66% on VDD in run 23
at 197 mW at SS, which says nothing about this grid.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Part
     - Flops
   * - Six engines (980 each, with the S-box stage registers and the input register)
     - 5,880
   * - Payload queue and descriptors
     - 2,792
   * - Ingress (190), context engine (500), dispatcher (783), configuration (349)
     - 1,822
   * - Collector (463) and aligner (219)
     - 682
   * - Coalescer
     - 1,141
   * - Output FIFO side band, read ahead and egress
     - 2,077
   * - Reset stages, busy flop and merged registers
     - 24
   * - Total after synthesis
     - 14,418

The counts are those of the synthesized netlist of run 5, read from the register names. The whole
netlist has 93,308 cells with the nine SRAMs, and run 5 placed 91,149 standard cells and 6,636 tap
cells, 97,794 instances in all. One engine synthesized by itself with the same settings takes about
11,400 cells, against the first estimate of 4,900, because the flow maps for speed without ABC's
area script and the engine carries an input register of 257 flops. Six engines, the smallest array
that carries the line rate, therefore give nearly twice the planned 50,000 instances, and ENGINES
stays at 6. The locked ceiling is 100,000 cells.

Floorplan
=========

Outline
-------

The outline is a rectangle of width W = 1.25 H with its upper-right corner notched out for the FEC
decoder, which feeds the block across the two inner edges of the notch. The notch is 0.5 W wide and
0.4 H tall, and the L has an area of 1.25 H^2 - 0.25 H^2 = H^2. Utilization counts standard cells,
tap cells and macros over the L and starts at 52%.

The macros take 6 x 1,404.5 + 2 x 702.2 + 1,556.1 = 11,387 um^2. The synthesized standard cells of
run 5 take 13,233 um^2 with each flop counted at the area of its scan flop. Tap cells (one 0.108 um
cell every 25 um of row) take 0.4% of the L. The L is therefore (13,233 + 11,387) / (0.52 - 0.004)
= 47,744 um^2, and H is about 218.4 um. The floorplan script repeats this calculation on the
synthesized netlist and rounds the core to the site and row grid. For the netlist of run 5
it gives a core box of 274.374 x 219.510 um and a notch of 137.214 x 87.750 um. A margin of four
rows (1.08 um) rings the core, keeps the edge rails and their vias inside the outline and holds the
pins, so the outline is 276.534 x 221.670 um (61,299 um^2) with its inner corner at (139.320,
133.920) um. Run 5 measured 52.0% over the 48,187 um^2 L. The first estimate of
8,100 um^2 of cells gave only 243.0 x 194.4 um, because one engine alone is more than twice the
estimate (see Size). The die in the DEF is the bounding box. Each arm of the core is 137.2 um wide,
and the lower arm is 131.8 um tall. The notch has no rows, a hard placement blockage,
routing obstructions on M1 to M9 that start on its edges (on M4 and M5, which carry the ingress
pins, 0.1 um inside them), no power grid, and no pins except the ingress pins on its inner edges.

We call the full-height left half the left arm and the part below the notch the lower arm::

    +--------------------------+
    | key0 key1 ctx0 ctx1      |         notch (FEC decoder)
    |          context, config |<- ingress control and header
    | dispatcher               +------------------------------+
    |                          | payload queue    ^ in_data   |
    | engines, 2 rows of 3     | aligner                      |
    | collector                | coalescer                    |
    |             ofifo        |       tail0 tail1 tail2 tail3|
    |             egress       |                              |
    +--------------------------+------------------------------+
      ^ clock, reset and scan (left edge)
                    ^ out_* (bottom edge, both sides of the arm boundary)

Macros
------

All SRAMs stand upright (R0 or MY), because their pins are on M4 along one side. Each has a 2 um
halo, and at least 8 um is left where pins face a neighbour.

* The key and context SRAMs stand flush against the top edge from the left, in the order key0,
  key1, ctx0, ctx1, mirrored so that their pins face right toward the front end. The row takes
  90.9 um of the 137.2 um arm width.
* The engines fill the left arm below them, with the dispatcher and collector on the side toward
  the notch. The 128-bit load and keystream buses then cross the arm once.
* The tail SRAMs stand flush with the bottom and right edges of the lower arm in two facing
  pairs, {tail0, tail1} and {tail2, tail3}. Each pair faces across a 12 um channel that holds
  the read and write registers of that bank. The four take 94.9 um of the 137.2 um arm width
  and 84 um of its 131.8 um height.
* The lower arm cannot also hold the ofifo. The ofifo stands in the lower right of the left
  arm, 8 um from the arm boundary, with its pins facing right toward the coalescer and a 20 um
  band below it for the egress registers.

A CI script holds the placed design to these regions.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 34 12 28

   * - Edge
     - Ports
     - Layer
     - Spacing
   * - Left edge, centred on the height of the lower arm
     - clock, reset and test (21 pins)
     - M4
     - 1.104 um
   * - Left inner edge of the notch
     - ingress control and header (30 pins)
     - M4
     - 1.104 um
   * - Lower inner edge of the notch
     - ``in_data`` (64 pins)
     - M5
     - 1.104 um
   * - Bottom edge, centred on the arm boundary
     - egress (282 pins)
     - M5
     - 0.144 um, spread over about 40 um

The planned spacing of 1.08 um is rounded up to whole routing tracks (1.104 um). Each pin is
centred on a track of the block's track grid, whose origin on M4 and M5 lies 12 nm off the
layer's offset in the technology, and pins are kept clear of the power straps.

Power grid
----------

The grid has M1 and M2 followpins, M5, M6 and M7 straps over the whole L, and M8 and M9 straps
aligned to the bump array of the chip. The bumps sit on a 50 um pitch from (25, 25) um, VDD and VSS
in a checkerboard, each on a 20 um landing pad. This is an assumption that the integration notes
state. The M8 and M9 straps are 2.0 um wide on a 10 um pitch, with the nets alternating every 5 um.
A 20 um pad then covers two straps of each net on both layers, whichever rail the bump carries. The
M9 straps under each pad are the feed points. The supply pins of the SRAMs are M4 bars, reached from
the M5 straps that cross them. Signals are routed on M2 to M7, so M1 holds only the cell pins and
the followpins, and M8 and M9 carry only the grid.

Clock and scan
--------------

The clocks enter on the left edge beside the engines, which hold most of the flops. The clock mux,
the block gate and the ungated flops sit near the pins, and the ingress gate beside the ingress
register at the notch edge. SRAM clock pins hang on
the register tree. Port registers must lie within 50 ps (5% of the period) of the mean clock
arrival at each corner, which sign-off checks.

All flops are scan flops. Eight chains of 1,802 or 1,803 flops each are stitched after global
placement. The flops are grouped by the clock gate that drives them, and a group follows the groups
under the same engine gate and block gate, so that two neighbours on a chain share their clock down
to the last gate. Inside a group the flops are ordered by location. A chain that ran from one branch
of the tree to another would see up to 800 ps of clock that its two ends do not share, and the 5%
derate on it would call for hold buffers on the shift path. The chains were stitched by location
in runs 5 to 15. In run 9, 9,701 of 14,410 neighbours sat under different gates and hold repair
after the tree added 14,381 buffers. Grouped by gate (run 16), 203 neighbours differ and hold repair
added 3,656 buffers, at the cost of about twice the chain wire (54.8 mm against 27.5 mm after
detailed placement).
The ASAP7 SDFH flops have only an inverting output (QN), and each flop inverts the
data that it shifts on. With one shift clock, no lockup latches are needed.

Spare cells
===========

Once chip integration has committed the base layers, a late functional change can only be made in
metal. Release 1.2 therefore leaves small groups of unused cells across the standard-cell area,
with their inputs tied low and their outputs open, so that such a change can rewire them. The RTL,
the testbench, the floorplan, the grid and the clock structure are those of release 1.1, and the
spares have no function until a change uses them.

Groups
------

The kinds in a group follow the changes that this block is likely to need after the base is
frozen:

* A status or counter bit needs a register, an XOR2 for a toggle or a count, and NAND or NOR
  terms for its enable.
* One more term in an enable or a condition, such as a drop condition or a clock-gate enable,
  takes a NAND2, a NOR2 or a complex gate.
* A polarity takes an inverter.
* A two-way select takes an AOI22 or an OAI22, with an inverter for the select.
* A new wire that runs further than a spare gate can drive takes a buffer.

A group holds exactly these cells, all LVT:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - A new register. It is the design's own scan flop, so it can join a chain.
   * - ``XOR2xp5``
     - 2
     - Toggle or count bit, a comparison, a polarity set by a signal
   * - ``AOI22xp5``
     - 2
     - Two-way select, or an AND-OR term
   * - ``OAI22xp5``
     - 2
     - Two-way select of the other polarity, or an OR-AND term
   * - ``NAND2xp5``
     - 4
     - One more term in an enable or a condition
   * - ``NOR2xp33``
     - 4
     - One more term of the other polarity
   * - ``INVx2``
     - 4
     - Polarity, the select of a mux, or a second stage after a NAND or NOR
   * - ``BUFx2``
     - 2
     - A new wire that runs further than a spare gate should drive
   * - ``TIELOx1``
     - 1
     - Holds every input of the group low

That is 23 cells and 2.231 um2. A group is made four rows (1.08 um) tall and about 2.2 um wide, and
its centre is the centre of the bounding box of its cells.

The counts follow from how many cells of each kind one change is likely to take from one group. A
new term or a polarity is the commonest edit and often takes a NAND2 or a NOR2 with an inverter, so
a group holds four NAND2, four NOR2 and four INVx2. A new register, a select or a toggle takes one
cell of its kind for each bit, and two of each let one group serve a two-bit field or counter. Two
buffers cover one new wire in each direction. A change that needs more takes cells from the next
group as well, about a pitch further away.

For example, a new sticky error bit that is set when two conditions a and b meet and cleared by a
register write takes one flop, one NAND2 and one OAI22. The NAND2 gives ``set_n`` from a and b,
and the flop's D is OAI22(QN, ``clear``, ``set_n``, 0), which sets the bit, holds it through the
flop's own QN, and clears it. The OAI22's fourth input simply stays on the tie net. Adding a term
to a clock-gate enable (``enable`` and not ``halt``) takes one INVx2 on ``enable`` and one NOR2 of
its output and ``halt``.

Every input of a group, the flops' D, SI, SE and CLK included, is on the group's own tie net, and
every output is open. A tied clock pin keeps the spare flops out of the clock tree, so they draw no
clock power. An input that a change leaves on the tie net reads 0, which a change can use, as the
OAI22 above does, or must avoid by connecting it. The instances are named ``spare_gNNN_KIND_K``
(``KIND`` one of flop, xor2, aoi22, oai22, nand2, nor2, inv and buf, ``K`` from 0) and
``spare_gNNN_tie``, and the tie net ``spare_gNNN_tie_lo``. The flow names these cells itself, so
they are the only cells that scripts find by name.

What a spare costs a path
-------------------------

A change that uses a spare taps an existing net, runs a new wire to the spare's input and runs the
spare's output back to the pin that it changes. At SS the changed path then pays for four things:

* the load that the new wire and the spare's input add to the original driver
* the spare's own delay, driving its output wire and a pin, with the slower edge that now reaches
  it
* the two wires themselves
* the slower edge at the receiving pin, which the spare drives in place of the original net

We take the original driver to be a ``NAND2x1``, with 40 ps at its input and 2 fF of load before
the change. In release 1.1's final database (run 33) x1 cells drive 56% of the signal nets and
x2 cells 37%. The spare is a ``NAND2xp5``, taken through its slower input B, and the path ends on
one input of a ``NAND2x1`` (0.96 fF) that drives 2 fF. The driver and the receiving cell stand
side by side, at the distance d from the spare, so each wire is d long. Cell delays and slews are
read from the kit's LVT tables at SS by linear interpolation. Wires are those of the flow's
estimate for signal nets, the platform's signal wire of 32.3 ohm/um and 0.173 fF/um. That figure
is a fit rather than one layer, and lies between M2 and M3 (46.2 and 36.3 ohm/um, 0.185 and
0.154 fF/um). Each wire's delay is its Elmore delay into the pin, and the slew at its far end
adds ln 9 times that delay to the slew at its start by root sum of squares. The table gives the
worse of the two edges, which is a rising edge at the driver:

.. list-table::
   :header-rows: 1

   * - d
     - Load added on the driver
     - Driver's added delay
     - Slew at the spare
     - Spare's delay
     - Both wires
     - Receiving gate's added delay
     - Added to the path
   * - 0 um
     - 0.50 fF
     - 2.8 ps
     - 44 ps
     - 19.2 ps
     - 0.0 ps
     - 1.1 ps
     - 23.1 ps
   * - 10 um
     - 2.24 fF
     - 11.8 ps
     - 63 ps
     - 37.2 ps
     - 1.0 ps
     - 8.5 ps
     - 58.6 ps
   * - 20 um
     - 3.97 fF
     - 20.5 ps
     - 81 ps
     - 54.5 ps
     - 3.2 ps
     - 14.9 ps
     - 93.1 ps
   * - 25 um
     - 4.84 fF
     - 24.9 ps
     - 91 ps
     - 63.0 ps
     - 4.7 ps
     - 17.3 ps
     - 109.9 ps

At 25 um the other kinds, each through its worst input, add 112.9 ps (``AOI22xp5``), 101.3 ps
(``OAI22xp5``), 119.2 ps (``XOR2xp5``), 148.2 ps (``NOR2xp33``), 71.0 ps (``INVx2``) and
75.1 ps (``BUFx2``). A second gate of the same group in series adds about its own delay into one
pin with the slow edge, 10 to 45 ps (``INVx2`` to ``NOR2xp33``).

The wires are the smallest part. A spare is an xp5 or xp33 cell, slow at SS (7.6 ps/fF for a
rising ``NAND2xp5`` output), and the load of the new wire also slows the driver and every edge
after it. The first estimate of one gate at 25 um was 45 to 55 ps. Those are the spare's own table
values at 40 ps of input slew: 21.4 and 14.3 ps (rise and fall) into 0.72 fF, the table's second
load point, and 54.0 and 43.4 ps into 4.80 fF, which is 25 um of wire (4.33 fF) and a pin. One
input of a ``NAND2xp5`` is 0.48 to 0.50 fF, which gives 18.9 and 12.2 ps for the first pair. The
4.3 fF on the original driver is the wire alone, and 4.8 fF with the spare's input. That
estimate leaves out the driver's own added delay and the slower edges into the spare and the
receiving pin (91 and 96 ps at 25 um against 40 ps or less), which together double it.

Slack needed for a spare
~~~~~~~~~~~~~~~~~~~~~~~~

Of the NAND2, AOI22 and OAI22, the worst term (``AOI22xp5``) adds 112.9 ps at the reach of 25 um.
We add margins for what the table leaves out. We allow a routed wire 20% beyond the Manhattan
distance from cell centre to group centre, for detours and for the spare's place in its group, and
at 30 um the term adds 130.0 ps. The 5% derate for on-chip variation brings it to 136.5 ps. Most x1
drivers in run 33 are RVT, and an RVT ``NAND2x1`` takes 36.5 ps for the load of a 30 um wire where
the LVT one takes 29.3 ps, which brings the total to 143.8 ps. We round it up to 150 ps.

A change may use the nearest group for one NAND2, AOI22, OAI22 or XOR2 term (the XOR2 comes to
149.0 ps by the same steps) on any path whose setup slack at SS is at least 150 ps. A NOR2xp33
term needs 190 ps, and each further gate in series its own delay into one pin on top (10 to
45 ps). The other paths through the tapped driver must keep 40 ps for its added delay. Where a
group lies closer than the reach, the change may take the table at the real wire length and add a
third for the same margins. No spare serves a path with less than about 30 ps (an adjacent spare,
23.1 ps, plus a third). A change on a path with less slack needs a resized or added cell, which
changes the base layers, so it is not a metal-only change.

Pitch and reach
---------------

Every functional standard cell must lie within 25 um (Manhattan, centre to centre) of the centre of
a group, and every group holds a flop, a NAND2 and an AOI22. The cost above grows by about 3.4 ps
for each micron of reach, while the number of groups grows with the inverse square of the pitch.
A square grid of pitch p reaches every point of open rows within p, since the centre of a grid
square is p/2 across and p/2 along from its nearest corner. The L has about 36,800 um2 of rows
outside the macros, so a 20 um grid holds about 100 groups (223 um2), a 15 um grid about 165
(368 um2) and a 25 um grid about 60. The spare budget is 290 um2, about 2% of the 14,400 um2
functional ceiling, or 130 groups. A 15 um grid breaks it. A 20 um grid leaves about 30 groups
of the budget for the channels and for groups added for reach, and its worst reach in open rows
lies 5 um inside the target. A 25 um grid would leave no room between its own reach and the
target. We use a pitch of 20 um (``SPARE_PITCH`` in ``flow/physical.mk``).

A grid alone still misses the edges. Beside a long macro edge or the notch a grid point is lost to
the halo, and the worst reach there is half a pitch across plus a whole pitch along, 30 um. The
placement script therefore adds a group wherever a point of the rows or a placed functional cell
is more than 21 um from every group (``SPARE_AIM``). The aim lies 4 um below the target because
the groups are made before detailed placement, which moves their cells, and before the tree, the
repair steps and legalization, which add cells and move others.

Placement
~~~~~~~~~

The groups are placed in three passes:

#. Grid. The points start half a pitch in from the core's lower left corner (11.08 um in x and
   y). A point in a macro's halo or in the notch moves to the nearest place within a quarter pitch
   where a group fits on the rows, or is dropped.
#. Channels. Every channel between two facing macros that is narrower than two pitches, with no
   other macro in it and room for a group between the halos, gets groups along its centre line, at
   most a pitch apart, unless a grid group already lies in it.
#. Reach. Every placed functional cell and a point every 2 um along every fourth row is measured
   to the nearest group centre. A group is added at the place nearest the farthest point until
   every point is within 21 um.

The channels matter in this floorplan. Each pair of tail SRAMs faces across a 12 um channel that
holds its registers, with rows between the halos only in x 199.3 to 207.3 um and 248.7 to
256.7 um. These are 8 um wide and 49.4 um apart, and no multiple of 20 um lies between 41.4 and
57.4 um, so one grid column at most can fall into them. With the columns at 11.08 um plus
multiples of 20 um, the second channel gets one and the first (between tail0 and tail1) none, and
a register at its foot would be about 40 um from the nearest grid group. The key and context
SRAMs of the top row stand 8 um apart, which leaves 4 um of rows between the halos, and those gaps
lie 24.7 um apart. A group (2.2 um wide, with 0.5 um to spare at each side) fits in each.

In the placement trial of run 34, on run 33's global placement, the script made 110 groups. Of
these, 100 stand on the grid (54 of its 154 points fell in a halo, the notch or off the rows), 10 in
the channels that the grid missed (five between tail0 and tail1 and five between key0 and key1),
and none was needed for reach. They hold 2,530 cells and 245.4 um2, 1.7% of run 33's 14,235.5 um2
of functional standard cells. The worst reach over the 90,445 placed functional cells and 15,697
row points was 20.0 um. Detailed placement moved no spare more than 1.67 um, and spread some groups
to up to 3.3 by 2.2 um. The place stage of run 35 made the same 110 groups. In its final database
they hold 1.69% of the standard-cell area, the worst reach is 20.25 um, no spare moved more than
2.43 um after detailed placement, and every one of the 8,030 spare pins has an access point.

Creation and audit
------------------

The groups are made in the global placement hook (``flow/global_place.tcl``, ``flow/spares.tcl``),
after the scan chains are stitched and after the stitching stage's ``check_setup``. That check
reports every register clock pin without a clock, and the spare flops' clock pins are tied low.
Made any earlier, the spare flops would also be stitched into a chain. Detailed placement then
legalizes the groups near their points, and its hook records each spare's place in the database.

Each spare carries the properties ``spare_master``, ``spare_reason`` (grid, channel or reach) and,
after detailed placement, ``spare_x`` and ``spare_y``. The block carries ``spare_groups``, the
number of groups made. The logic spares, the tie cells and the tie nets are ``dont_touch``, so no
repair step resizes, buffers or removes them. The flops are not, because a ``dont_touch`` flop stops
the tree builder (ODB-0370). Their tied clock pins keep them out of the tree.

The report of every stage from detailed placement on audits the spares and stops the flow on any
fault. Every group must still have its 23 cells with their original masters, so none is resized or
removed. No spare may lie more than 5 um from its place after detailed placement. Every input must
be on its group's tie net, so no spare flop is clocked, every output must be open, and no tie net
may reach a port or a cell of another group.

Every spare pin must be reachable by the router. The detailed router stores access points only on
pins that are on a net, so in the final database the tied inputs have them and the 2,420 open
outputs have none. ``make spare-cells`` reads the stored points of the tied pins, and ``make
spare-access`` runs the router's own pin access step on the final layout in a session that puts
each open output on a probe net of its own and writes nothing back. That step judges each pin
against its cell's own shapes and the tracks. It does not see neighbouring cells or routing
obstructions: a copy with one group moved onto an SRAM still passed, so the check shows that every
spare pin can be accessed where it stands on the rows, and the router's DRC after a change covers
the rest.

The spares add sites, leakage and one tie net for each group, and nothing else. The project's size,
hold-buffer, gated-flop, clock-power and scan checks count functional cells only and report the
spares apart. The layout check requires every SDFH flop but the spares to be on a chain, and the
scan shift simulation runs the chains as stitched. Sign-off's equivalence, gate simulation and
structure checks must pass with the spares in and no entry for them. ``make handoff`` lists every
spare with its group, kind and place.

Spare flops
-----------

A spare flop is an ``SDFHx1`` with D, SI, SE and CLK on the tie net and QN open. A new register
takes its D from spare logic or an existing net, and joins the clock tree by one net edit. Its CLK
pin moves from the tie net to the output net of a leaf buffer under the nearest tap or clock gate,
usually the gate that clocks its neighbours, so that the register is gated like them. The clock
timing is then checked again, because the leaf gains one load: insertion delay and skew at SS and
FF, the clock slew, and the port-register offset if the leaf feeds port registers.

A new register joins a scan chain between two neighbouring flops of one chain, A and B. The net from
A's QN to B's SI is cut, A's QN drives the spare's SI, the spare's QN drives B's SI, and the
spare's SE goes on the scan-enable net of the chain. QN inverts, so the chain gains one inversion.
The chain list that the scan shift simulation reads (``scan_chains.txt``) is updated with the new
flop, and the pattern generator takes the extra inversion from the new netlist. A spare flop has no
reset, like every scan flop here, so a register that needs one takes it through a spare gate on D.

Targets
-------

Release 1.2 keeps every target of release 1.1. Its area targets tell functional cells from spares:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Target
   * - Spare area
     - 1 to 2% of the standard-cell area
   * - Reach
     - every functional standard cell within 25 um (Manhattan, centre to centre) of the centre of a
       group with a flop, a NAND2 and an AOI22
   * - Functional standard-cell area
     - at most 14,400 um2
   * - Sign-off's ``cell_area_um2`` goal, spares included
     - at most 14,690 um2 (14,400 um2 and the spare budget of 290 um2)

The reach and the spare share are checked by the project's own scripts in ``make signoff``, and
the release record gives their figures.

Metal-only changes
==================

A metal-only change is an ECO on a signed-off base: the base's RTL and scripts stay as they are, so
that make rebuilds its database, and the change is a script on that database, with the RTL and test
change as a patch in ``eco/`` and a sign-off configuration of its own. Release 1.3 (REVISION, section
Registers) is the first such change, on release 1.2's base.

Start
-----

The change starts from the base's signed-off final database. ``make handoff`` writes SHA-256
checksums of the final netlist and of the database's DEF without its VERSION, DIVIDERCHAR and
BUSBITCHARS lines, and ``eco/CHANGE/base.sha256`` keeps the release's record. ``make change-base``
rebuilds the base from the same commit's flow at the same thread count and compares both checksums
with the record before it does anything else. A mismatch stops it.

Patch
-----

``eco/CHANGE/`` holds the RTL patch, the test patch (reference model, cases and testbench) and the
list of the metal edits. make applies the patches to a copy of the sources under
``build/change/src``, which has its own ``design.json`` with every path inside the copy, so that
sign-off's bench, gate simulation, coverage and mutants judge the changed function. The copy is
synthesized with the flow's own synthesis script, and equivalence compares the layout with that
netlist. The spares are chosen from ``make handoff``'s list, nearest first, and each use must meet
the slack rule of Spare cells at SS.

Edits
-----

A metal change needs three kinds of edit. Each line of the list names the kind, an instance, one of
its pins, the net that the pin leaves and the net that it joins.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Kind
     - Edit
   * - ``spare``
     - A spare's input leaves its group's tie net, or a spare's open output (``-``), and joins a
       net. A net that the base lacks is created.
   * - ``move``
     - A functional cell's input leaves its net and joins a net that a spare of the same change
       drives. This is how a spare's output reaches the logic, since a second driver on the old net
       would be a short.
   * - ``return``
     - A spare's pin leaves a net of an earlier change and joins its group's tie net again, which a
       later change needs to alter a REVISION bit again.

The script (``scripts/eco_edits.py``) works on a copy of the start database and checks every edit
before it changes anything: the instance's kind, that the pin is an input or a spare's open output,
that it is on the net that the edit says it leaves, that the net it leaves keeps its driver and at
least one load, and that every net ends with exactly one driver. It creates, moves and resizes no
instance, and compares every instance's master, place and orientation before and after. Every net
that gains or loses a pin counts once in the sign-off goal on rerouted nets, the cut tie nets
included.

Before any routing, the edited database is timed at SS with estimated parasitics, and so is the
start database (``make change-estimate``). For each net that the edits touch, the estimate gives
the cost of the change as the start's slack through the net minus the edited database's, and the
projected slack as the base's sign-off slack through the net minus that cost. The change stops if
a projected slack is below 40 ps, the margin that the rule above keeps for a tapped driver's other
paths.

Route
-----

Only the changed nets are routed. The flow's router, left to itself, also moves the wires of
neighbouring nets and of the clock trunks, whatever their wire type or ``dont_touch`` (in run 32 it
changed three nets that were not on the ECO's list). The script therefore writes the DEF and routes
in a scratch session read from that DEF, in which every other net is made special and its shapes
special wiring. The changed nets, including the tie nets whose branches were cut, are routed there
on M2 to M4, and their new wiring is spliced into the patched DEF, which is read back. The GDS is
then streamed from the DEF in the flow's own results folder. The flow's KLayout technology file
finds the LEFs relative to the DEF, and a DEF streamed from elsewhere loses its signal vias with
warnings only. The final stage then extracts the layout and writes its reports as for a release.

Sign-off
--------

The change has its own sign-off configuration. It includes the same limits, holds the modes,
macros, power settings and scan entries of release 1.2's configuration, and points its files at the
change's build, with the resynthesized patched RTL as the synthesized netlist, so that equivalence
compares the layout with the new function. It runs whole, never with ``--only``, because
rewired metal can break routing, DRC, LVS, structure and gate simulation as well as timing, and a
run with ``--only`` gives SIGNOFF PARTIAL at best. Its ``[frozen]`` table starts from release
1.2's final database (the copy whose checksums matched) and keeps:

* ``base_layers``, the same cells in the same places, fill included, which is what metal-only
  means
* ``pins`` and ``outline``, the shapes that chip integration has placed against
* in ``layers``, every mask that the change must not touch (M1, M5 to M9 and the vias V4 to V8
  when the change routes on M2 to M4)

Its goals allow no added, moved or resized cell and no more rerouted nets than the patch names,
counting the tie nets that it cuts. For a change that uses two spares of one group, connects three
existing nets and makes two new ones, that is six nets::

   include = ["signoff/xdc.limits.toml", "signoff/xdc.sources.toml"]
   name = "xdc-change"

   [files]
   synth = "build/change/synth.v"
   odb = "build/change/final.odb"
   gds = "build/change/final.gds"

   [frozen]
   start = "build/change/start.odb"
   keep = ["base_layers", "pins", "outline"]
   layers = ["M1", "M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
   reason = "metal-only change on the release 1.2 base, routed on M2 to M4"

   [[goal]]
   figure = "cells_added"
   max = 0

   [[goal]]
   figure = "cells_moved"
   max = 0

   [[goal]]
   figure = "cells_resized"
   max = 0

   [[goal]]
   figure = "nets_rerouted"
   max = 6

The modes, macros, power workload and ``[[inserted]]`` entry are those of ``signoff/xdc.toml``,
written out again, since an included file cannot be overridden and that file names release 1.2's
build. ``[frozen]`` needs no ``except`` list here, because none of the kept items may change. A
change that adds a register to the clock tree changes no cell, place or layer that these items
cover, and the goal on rerouted nets counts its clock net.

Timing
======

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners, with 30
ps setup and 8 ps hold uncertainty and a 5% derate for on-chip variation. The port budgets in the
interface document leave the following share of the 1,000 ps cycle inside the block, after the 30 ps
uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Inside
     - Design
   * - ``in_*`` inputs
     - 570 ps
     - Taken directly by the ingress register beside the notch edge
   * - ``in_ready``
     - 520 ps
     - Driven from a flop
   * - ``out_*`` outputs
     - 470 ps
     - Driven from flops
   * - ``out_ready``
     - 420 ps
     - Enters only the enables of the egress and skid registers

After an SRAM read, 240 ps of clock-to-output leaves 730 ps for logic in that cycle. Any wire longer
than about 80 um (the load bus, the keystream bus and the line bus) has a register at each end.
Synthesis maps to LVT and RVT cells only, with LVT first, so flops and clock buffers are LVT. SLVT
cells come only from the repair steps and the threshold swaps, on the paths that need them (0.72% of
cells in run 15, against the limit of 32%). At the trial netlist, placed timing at the slow corner
with scan flops, gates, the derate and the uncertainty must be within 50 ps of the period.

Every output port is driven through a buffer of its own, so that the block's timing does not
depend on the load outside. The flow's port buffering misses the scan outputs, which are stitched
later, so the tree stage adds their buffers.

The flow repairs slew at the slow corner only. Some long scan-enable nets have more slew at the fast
corner, where the kit's tables give up to 333 ps against Liberty's 320 ps (run 13). The last ECO
step therefore swaps the driver of every net over 305 ps at either corner to its SLVT twin, which
has the same footprint, so the routing is kept. The same step then mends the small setup and hold
misses that detailed routing leaves, in up to four passes. In each pass, cells on a path with less
than 4 ps of setup slack take a faster twin, and then cells on a path with less than 8 ps of hold
slack take a slower one if they still have more than 30 ps of setup slack. Each of these rounds
reads the timing that the swaps before it left. The timer is brought up to date in full after every
round, because OpenSTA's incremental worst and total slack can read a required time of zero at
endpoints whose paths were rebuilt (run 26). The passes end once setup and hold meet these aims or
a pass swaps nothing, and the step stops with an error if its worst slack at either corner differs
from that of its worst path by more than 0.5 ps.

The port budgets count from the register nearest the mean clock arrival, which the SDC picks when
it is read. The SDC that the flow's stages hand on was written at the tree stage, so it names the
register nearest the estimated mean there (``u_coalesce.line_q[212]`` in run 31), which the routed
tree puts 3.9 to 6.7 ps off each corner's mean. The stock final report, which reads that SDC,
therefore lay up to 6.7 ps from sign-off's slack (run 31). The final stage times each corner again
in a session of its own, with the constraints read after the extraction, and that slack equals
sign-off's at every corner. The ECO and the swaps also read the constraints after their own
extraction, but with both corners loaded, so they count from one register for both, the one whose
larger offset is the smaller. In run 31 that put their hold at SS 3.2 ps above sign-off's, which
the ECO's 3 ps of hold to spare nearly covers.

Hold margin
-----------

Hold is repaired once, at the tree stage, with 15 ps to spare at the slow and fast corners and
estimated parasitics (``TREE_HOLD_MARGIN`` in ``flow/cts.mk``). For that call the flow frees the kit's hold delay cells (``HB1xp67`` to
``HB4xp67``), which the platform bars with every other ``xp`` cell. At FF and 1.44 fF of load
``HB4xp67`` delays 40.7 ps against 12.8 ps for ``BUFx2``, for 1.4 times the area. On run 23's
placement and tree one call with these cells added 1,658 of them, 334 on scan paths, where run 23's
two calls of ``BUFx2`` (10 ps, then 20 ps with a further 20 ps at the inputs) added 13,317 (run 27).

The margin covers the drift of hold slack from the tree stage's estimate to the routed result.
Measured on run 23, endpoint by endpoint at FF (``scripts/hold_drift.tcl`` and
``scripts/hold_drift.py``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count within 50 ps
     - Drift, 1% worst
     - Worst
     - Share beyond -10 ps
   * - Scan inputs
     - 14,365
     - -4.2 ps
     - -22.7 ps
     - 0.17%
   * - Inputs fed from a port
     - 175
     - -10.4 ps
     - -16.5 ps
     - 1.14%
   * - Other register inputs
     - 3,936
     - -12.4 ps
     - -38.8 ps
     - 1.85%
   * - SRAM inputs
     - 1,010
     - -21.1 ps
     - -28.3 ps
     - 10.79%

A scan input shares most of its clock path with the flop that drives it, so it drifts least. The
SRAM inputs drift most, with their clock feeds and pins on M4. On the designed tree the worst hold
slack at FF moved from the tree stage to global route by -6.0 ps into scan inputs, -3.5 ps from
input ports and -16.2 ps on functional paths (run 25), and from global route to sign-off's
extraction it rose by 3.2 ps in run 23.

With the delay cells a picosecond of margin is cheap until the scan inputs come in. On the
designed tree and run 23's placement one call added (runs 28 and 29):

.. list-table::
   :header-rows: 1

   * - Margin
     - Hold buffers
     - On scan paths
     - Area at the tree stage
     - Worst hold at FF after the call
   * - 10 ps
     - 1,826
     - 268
     - 14,087.3 um2
     - +10.0 ps
   * - 15 ps
     - 3,216
     - 1,522
     - 14,229.1 um2
     - +14.8 ps
   * - 20 ps
     - 10,222
     - 8,381
     - 14,944.1 um2
     - -16.5 ps, one scan input left unrepaired

About 8,000 scan inputs lie between 15 and 20 ps of hold slack once the tree is built, so 20 ps
breaks both the buffer and the area target, and one call at that margin again leaves a scan input
that a smaller margin mends (as in run 20). We use 15 ps. It covers all but 0.06% of the scan
inputs, 0.6% of the functional endpoints and the inputs, and 5% of the SRAM inputs, by the drift
above. The scan inputs and the inputs fed from their ports are what the threshold swaps cannot
mend, because no cell stands between the driving flop or port and the endpoint, and for them the
margin leaves almost no miss. Global route's bounded repair mends the few functional outliers it
sees (34 buffers in run 25, 16 in run 28). What still misses after routing goes to the threshold
swaps, and the ECO repairs any miss at a scan input or an input, any past 10 ps and any setup miss
past 15 ps (see Clock tree).
Verification
============

The reference model (``model/xdc_model.py``) implements the rules of this document one fragment at a
time in stream order. It writes the stimulus, expected lines, fragment table and tail writes of each
case into ``tests/cases``. Before it enables a port, a case's setup sends the port a one-beat
fragment with ``in_lf``, which the disabled port drops. This clears the unfinished bit that the
port has after reset, so the traffic that follows is delivered from its first SDU. The reset case
leaves this out for some ports and expects their first SDU after the reset to be dropped. The top-level testbench (``tb/xdc_tb.sv``) is written from this
specification, drives the cases with timing of its choosing, and compares the lines and the writes
at the pins of the tail SRAMs in order.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Run
     - Stimulus
     - Checks beyond the lines
   * - smoke
     - Three ports, interleaved SDUs with both key slots and clear text
     - Lines only
   * - random (seeds 1 and 2)
     - Random traffic over 72 and 96 ports with drops, stray and out-of-range fragments,
       context rewrites, key writes, context and register reads, random gaps and random
       ``out_ready`` with long low stretches
     - Statistics do not decrease
   * - hazards
     - The directed cases listed below
     - Lines only
   * - config
     - Registers after reset, keys and contexts at extreme indexes, ignored bits, range edges,
       PORT_BASE changes, all configuration errors
     - Lines wait at the egress across each PORT_BASE write
   * - reset
     - Reset in mid-traffic, reset after idle, reset with a response waiting at the egress, and
       the rest of an SDU cut by a reset, which must be dropped and counted in DROP_DISCARD
     - No beat accepted during reset or in the first cycle after, ``in_ready`` and
       ``out_valid`` low in reset, the state after reset
   * - idle
     - Configuration, then at least 2,000 cycles with ``in_valid`` low
     - Activity for the idle power figure, the block clock stops
   * - quarter_load
     - 25% of the line rate over 64 ports
     - Activity for the quarter-load power figure
   * - full_load
     - 49.77 Gb/s of 48-byte fragments on alternating ports
     - ``in_ready`` stays high after the first 100 cycles, activity for sign-off power
   * - saturation
     - 48-byte fragments off block boundaries, ``in_valid`` always high
     - ``FIGURE saturation_gbps``, at least 49.77
   * - latency
     - All start offsets 0 to 15 and all tail lengths 0 to 31, one fragment at a time
     - ``FIGURE latency_cycles``, at most 30 (the design's worst case, against the limit of 32)

The hazards run holds directed cases for the hazards of the design review:

* Fragments A, B and A' back to back, where A and A' belong to one port and B is a one-beat
  fragment of another port on the same context bank, and the same with more fragments or a
  configuration packet in place of B.
* One-beat fragments of two ports alternating, and a one-beat fragment followed by a long one of
  the same port.
* One-beat fragments of ports 2, 2 and 3 back to back (port 3 has the SRAM address of port 2 in the
  other bank), and of ports 2, 4, 2 and 2, 3, 2 with one or two idle cycles after the first.
* A long run of one-beat encrypted fragments of ports 2 and 4 that the engines cannot keep up
  with, so the context stage is held just after a read has taken the write-back entry.
* A context read or write between two fragments of one port, in mid-SDU and between SDUs.
* An SDU broken by a dropped fragment at its start, middle and end, including a break on a line
  boundary (empty error line), and key index 3 on an idle port with and without ``in_lf``.
* Disabling and enabling a port in mid-SDU, with the last fragment of the SDU arriving while
  the port is disabled and after it is enabled again, and an SDU left unfinished on a port that
  was disabled before the SDU started.
* A disabling write on an open port whose only bytes are in the tail, followed by a read of its
  context.
* A last fragment that is clear text or dropped, followed by the next encrypted SDU.
* First lines that need three blocks or start with a tail.
* Clear one-beat fragments A1, B, A2 back to back (tail forwarding), and the same behind an
  encrypted fragment of another port, so that all three tails are fetched before the data of A1
  arrive.
* A read-modify-write of an open context and of an idle one.
* Counter registers read right after traffic, and a context read right behind a one-beat SDU of
  another port.
* A change of key slot in mid-SDU.

Unit tests cover the engine (``tests/engine``, FIPS-197 Appendix B and C.1 vectors, random blocks
against a reference, latency and period), the front end (``tests/frontend``) and the back end
(``tests/backend``). The model has unit tests of its own (``make model-test``).

Protocol models
---------------

Two Murphi models check the protocol of the block at the smallest size at which requests collide.
``make model`` translates them with rumur, compiles the C with ``-O2 -mcx16`` and runs them on four
threads. It fails on any error, on a cover that is not reached and on a model that runs past 300 s.
The models run outside CI.

The message model (``model/murphi/xdc_messages.m``) follows the fragments, context writes and
context reads of two ports from the ONU, through the port contexts, the descriptor queue and the
tails, to the reassembly in the packet buffer. A message that a state does not expect is an error.
It checks that the packet buffer completes only SDUs that the ONU sent whole and that were decrypted
with the right keystream, that every enabled port keeps the counter of the ONU, that a response
leaves after exactly the lines ahead of it, and that every descriptor drains. Lengths are in
abstract units: a line holds two units, a keystream block covers two, the counter runs modulo two
blocks, a fragment has one or two units and an SDU at most four. The descriptor queue holds two
entries. A run starts right after a reset of the block and the packet buffer, with each ONU anywhere in
an SDU, because the ONUs are not reset. A later reset leads to one of these start states. The model
leaves out PORT_BASE and the range drop, keys, register reads and configuration errors. It takes the output FIFO as order-preserving, does not track the counter and key
slot of a disabled port (a context write sets both when it enables the port), and assumes that the
ONU encrypts only with key index 1 and 2 and that every fragment it sends reaches the block.

The pipeline model (``model/murphi/xdc_pipeline.m``) follows the context and tail pipelines cycle by
cycle. Its context half holds the read stage, the context stage, the running context, the
write-back buffer and both context banks, and backpressure may hold the context stage in any cycle.
Its tail half holds the fetched tail entries, the merge, the line register, the pending tail writes
and both tail banks. Three ports collide: ports 2 and 4 share a bank, and port 3 has the address of
port 2 in the other bank. The source sends one-beat and two-beat fragments, context reads and
context writes at any spacing, and the tail half takes any descriptor stream with any timing. Each
stored context or tail is reduced to one bit that says whether it is the newest copy of its port,
and every read must take a newest copy. The model also checks that the write-back buffer and the
tail writes never need more than one entry and that the pipeline drains. The two halves meet only
at the payload queue, so each runs from its own start state while the other stays idle. The model
leaves out the ingress register and its skid entry, payload, counters, keys, responses, PORT_BASE
and reset.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Model
     - States
     - Rules fired
     - Time on 4 threads
   * - Message model
     - 1,476,590
     - 17,181,812
     - 59 s
   * - Pipeline model
     - 2,790,703 (4,648 in the context half, 2,786,055 in the tail half)
     - 10,284,656
     - 94 to 119 s

Both models end with no error, and every cover is reached. The covers include ports 2, 4, 2 with the
second read of port 2 taking the write-back entry (for a fragment and for a context read), and A1,
B and A2 all fetched before the data of A1 arrive. The rules that the models needed are stated in
the sections above. The design review lists the faults that the models found when a rule was broken
and the hazards test that covers each of them.

Project scripts
---------------

Sign-off runs ``signoff run signoff/xdc.toml``. Scripts of the project cover the rest: a scan shift
simulation through all eight chains, a four-state reset simulation in Icarus in which no control
output is unknown after reset, utilization over the L, the SLVT share, the share of gated flops,
SRAM enables in the idle run, the idle and quarter-load power ratios, the notch keep-out and the
full-load IR map. A CI script holds the placed design and the flow settings to the floorplan and
scan targets (utilization, keep-outs, pin sides, macro orientation, chains and routing layers).

Release 1.1 adds checks of its own targets to ``make signoff``. They run after the sign-off
command, because most of them read its figures or its extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measured by
   * - ``hold-buffers``
     - at most 5,000 hold buffers, counted apart on scan and functional paths
     - the cells that hold repair named ``holdN`` in the final database
   * - ``clock-targets``
     - mean insertion delay at most 550 ps at SS, port registers within 40 ps of the mean at SS
     - ``scripts/clock_tree.sh`` with sign-off's extraction of each corner
   * - ``clock-power``
     - clock-tree power at full load below release 1.0's 7.886 mW
     - sign-off's power figure
   * - ``cell-power``
     - standard-cell power at full load below release 1.0's 37.19 mW
     - the workload power report (``make power-ratios``)
   * - ``flow-timing``
     - the flow's worst setup and hold slack within 3 ps of sign-off's at SS, TT and FF
     - the flow's final slack, timed by the final stage in one session for each corner with the
       flow's constraints read after its extraction (``flow/final_timing.tcl``)

Each of these checks failed on run 23's build, as it should. The flow-timing check in its present
form also failed on run 31's stock final report and on a per-corner log edited to lie 5.0 ps from
sign-off.

Release 1.2 adds the spare checks, which run beside the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measured by
   * - ``spare-cells``
     - spares 1 to 2% of the standard-cell area, functional cells at most 14,400 um2, every
       functional cell within 25 um of a group, every group with its 23 cells, the group count
       that the flow recorded, tie nets reaching their own group alone, open outputs, and an access
       point on every tied spare pin
     - ``scripts/spare_cells.py`` on the final database
   * - ``spare-access``
     - an access point on every spare pin, the open outputs included
     - ``scripts/spare_access.tcl``, the router's pin access step with each open output on a probe
       net

The standard-cell area with the spares (at most 14,690 um2) is a goal of the sign-off
configuration. The spare cells check failed on release 1.1's final database (no groups) and, as a
fault of the sign-off configuration, on a copy with the eight groups nearest the core's centre
removed (reach 49.46 um). The access check failed on release 1.1's final database and passed a
copy with one group moved onto an SRAM, which is listed as a miss.
