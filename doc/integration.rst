==============================
Ballina-XDC integration notes
==============================

The chip has one Ballina-XDC block for each of its eight PON ports. Each block sits between the FEC
decoder of its port, which occupies the notch in the upper right of the outline, and the packet
buffer below it. The block is delivered as a hard macro with the views listed at the end of these
notes.

Reset
=====

``rst_n`` must be held low for at least the minimum length given in the specification (section
Reset). The same ``rst_n`` must also reset the output stage of the FEC decoder and the reassembly
state of the packet buffer. A reset of the block alone loses its place in the ingress stream and all
open SDUs without telling the packet buffer. The three must be reset together.

After reset all ports are disabled, all keys are zero and PORT_BASE is 0. Software must write
PORT_BASE, the keys and the contexts before traffic resumes. Until then fragments are dropped and
counted as out of range or disabled.

Clocks and the clock mux
========================

``clk`` (1.0 GHz) and ``scan_clk`` (100 MHz) enter on the left edge. They are asynchronous, and no
data passes between them. The clock mux is a plain AND-OR cell, not a glitch-free switch.
``test_mode`` must therefore change only while both clocks are stopped, and a reset must follow the
return to functional mode before traffic starts.

The port budgets in the interface document count from the mean clock arrival at the registers of the
block. The port registers must lie within 50 ps (5% of the period) of that mean at each corner. In
run 14, 485 of the 487 port registers do at SS and TT and all at FF; the first flops of scan chains 1
and 2 sit up to 83.7 ps early at SS, which is still open. The Liberty view carries the
clock insertion delay, which the chip clock tree must balance against the FEC decoder and the packet
buffer.

Scan
====

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of 1,802 or 1,803 flops each.
All flops are scan flops. Shift runs at up to 100 MHz on ``scan_clk`` with ``test_mode`` and
``scan_en`` at 1, and ``scan_en`` opens all clock gates. The chains are stitched after global
placement, with the flops of each clock gate kept together, and their order is the one in the
delivered netlist. ``scan_en`` must also change
only while ``clk`` is stopped. Its setup paths into the ``clk`` registers and clock gates are not
timed by the implementation flow, and the functional sign-off mode holds it at 0.

The ASAP7 SDFH flop has only an inverting output (QN), and each flop feeds its QN to the scan input
of the next. Data are therefore inverted at each flop of a chain, and the pattern generator must
take the inversions from the netlist. With one shift clock, no lockup latches are needed.

Port timing
===========

The interface document gives the budget of each port. The neighbours must meet the following:

* The FEC decoder launches ``in_*`` from flops. ``in_valid`` must not depend on ``in_ready`` in
  the same cycle, and the beat must stay unchanged while ``in_valid`` is 1 and ``in_ready`` is 0.
* The packet buffer drives ``out_ready`` from a flop or from logic that settles within the
  budget. It must not compute ``out_ready`` from ``out_valid`` in the same cycle, because the two
  budgets together leave no time for it. Inside the block, ``out_ready`` goes only into flops
  (the enables of the egress and skid registers).
* ``out_ready`` may be low for any length of time. The block holds its line, the pipeline fills,
  and ``in_ready`` falls. The FEC decoder must hold its data while ``in_ready`` is low.

Packet buffer
=============

The packet buffer reassembles SDUs by ``out_port``. A line with ``out_sdu_end`` 0 adds its 32 bytes
to the SDU in progress for that Port-ID, and a line with ``out_sdu_end`` 1 and ``out_error`` 0
completes it. Bytes at and above ``out_bytes`` must be ignored.

A line with ``out_error`` 1 means that the SDU in progress for that Port-ID is incomplete. The
packet buffer must discard the whole SDU, the bytes carried by the error line included, and must not
start a new SDU with them. An error line can have ``out_bytes`` 0, and it then follows at least one
earlier line of the same SDU. An error line that carries bytes can also be the first and only line
of its SDU, so the packet buffer must accept it, and drop it, when no SDU is open for that Port-ID.

Lines with ``out_port`` 0xFFFE are configuration responses. They go to the configuration software
and not to reassembly.

Configuration software
======================

The block advances the counter of each port by the fragments that it receives, and it cannot bring
a counter back in step with the ONU by itself. Two events leave the counter of a port behind the
keystream of the ONU: a fragment lost before the block (for example one that the FEC decoder could
not correct), and a fragment that the ONU encrypted but sent with key index 3, which the block drops
without advancing the counter. All later fragments of the port then decrypt with the wrong
keystream, and their SDUs reach the packet buffer as good ones, until the next context write of the
port. Software must therefore write the counter at which the ONU will start its next fragment of the
port each time it writes a context, and rewrite the context when it learns of such a loss.

PORT_BASE may be written only while every port is idle or disabled. The block does not check this.
A write while an SDU is open joins that SDU onto one of another Port-ID, because the open state and
the tail stay with the port index while the Port-ID that maps to that index changes. For example,
with PORT_BASE 0x1000, Port-ID 0x1005 has an SDU open with 10 bytes in its tail. After PORT_BASE is
written to 0x2000, the next fragment of Port-ID 0x2005 maps to the same port index, merges with the
10 bytes of Port-ID 0x1005 and continues that SDU, while the rest of the SDU of Port-ID 0x1005 is
dropped as out of range. Software can close open SDUs first by disabling each enabled port with a
context write, which sends an error line for any SDU that is open.

Power grid and bumps
====================

The grid assumes the chip bump array on a 50 um pitch with bump centres at (25, 25) um in the
coordinates of the block, VDD and VSS in a checkerboard, and each bump on a 20 um landing pad. The
block must be placed so that the array falls on these points, in an orientation that keeps them.
Either rail may sit at (25, 25) um, because each pad covers two M8 and two M9 straps of each net.

M8 and M9 carry only the grid of the block, and signals are routed on M1 to M7. The chip must not
route over the block on M8 or M9. The notch has no grid of the block, and the FEC decoder brings its
own. The static IR limit of the specification covers the grid of the block from the bump pads
down. Drop in the bumps and the package belongs to the chip.

Pins
====

The ingress pins lie on the two inner edges of the notch, facing the FEC decoder: the control and
header pins on the left inner edge (M4) and ``in_data`` on the lower inner edge (M5). The egress
pins lie on the bottom edge on M5, centred below the boundary between the left and lower arms of the
L. Clock, reset and scan pins lie on the left edge on M4.

Hand-off views
==============

``make handoff`` builds the views from a clean checkout and writes them under ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - Final layout of the block
   * - LEF
     - Abstract with the outline, pins, routing obstructions and supply straps
   * - Liberty
     - Timing model of the block at the slow and fast corners in ``func`` mode
   * - Netlist
     - Routed Verilog netlist with the scan chains
   * - SPEF
     - Parasitics extracted from the routed block
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``

The SRAMs come with typical-only timing views and no power model. Timing in the Liberty view uses a
10% derate on the SRAMs, and the power figures of the block include fixed SRAM estimates. Both are
estimates.
