=====================================================
Run 36 (analysis): where the REVISION change lands
=====================================================

Before any edit, we traced the cones of ``command_error``, ``register_read`` and response bits 64
and 72 in release 1.2's final database (run 35, the database whose checksums the release record
gives), chose the taps and the spares, and read the slack of every path that the change touches
from release 1.2's sign-off extraction at SS. The result is the edit list ``eco/revision/edits.txt``.

The cones were printed from the database by a fan-in walk over ``dbITerm``/``dbNet``. The slacks
come from OpenSTA on the same database with sign-off's SS SPEF and ``constraints/func.sdc`` read
after it, as the flow's final stage does. That session's WNS is +4.9 ps, equal to sign-off's.

Range compare
=============

Synthesis kept no net named ``command_error`` or ``register_read``. The read command's compare
``index > 0x000B`` is split over the index bits of ``u_ingress.beat_data[15:0]``:

.. list-table::
   :header-rows: 1

   * - Net
     - Cell
     - Function
   * - ``_023445_``
     - ``_088437_`` AND4x1
     - ``index[15:9] == 0``
   * - ``_038544_``
     - ``_104959_`` AND5x1
     - ``index[8:4] == 0``
   * - ``_038545_``
     - ``_104960_`` OA21x2
     - ``index[8:4] == 0`` and not (``index[3]`` and ``index[2]``)
   * - ``_038546_``
     - ``_104961_`` AO21x1
     - ``_023445_`` and ``_038545_``, or opcode bit 56 low
   * - ``_038565_``
     - ``_104981_`` AND4x1
     - ``_038545_`` with the opcode's high bits and the parse state

``_038545_`` feeds only ``_104961_`` and ``_104981_``, both in the read command's decode. The change
puts a new net ``rev_range`` in its place, which is ``_038545_`` or (``index[8:4] == 0`` and not
``index[1]`` and not ``index[0]``). That is the low part of ``index <= 0x000C``, so together with
``_023445_`` the range term still compares all 16 index bits. ``command_error`` and
``register_read`` both follow from it, so one edit changes both.

Read value
==========

``stage_response_word[b]`` (the D input of ``u_dispatch.response_word_q[b]``, which becomes
``out_data[64 + b]``) is an AO22x1: the context word's bit when ``kind_3_q`` is a context read
(``_068134_``, ``kind_3_q == 4``), else the register value's bit under the address decode. A read of
0x0C selects no value in release 1.2, so the AO22 gives 0. The change ORs ``rev_hit`` into bits 0
and 8, where ``rev_hit`` is ``data_3_q[7:0] == 0x0C`` and not a context read. The OR therefore lies
ahead of the context select (design review E5): a context read of port 12 or 268, whose read
address byte is also 0x0C, keeps its context word.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Function
   * - ``_002872_`` to ``_002875_``
     - QN of ``u_context.data_3_q[3]`` to ``[0]``
     - inverted read address bits 3 to 0
   * - ``_068163_``
     - ``_138725_`` INVx1
     - ``data_3_q[7:4] != 0`` (from the AND4 ``_138703_`` of the four QN)
   * - ``_068134_``
     - ``_138696_`` AND3x1
     - ``kind_3_q`` is a context read

Spares and distances
====================

Two groups lie closest: ``spare_g066`` (centre 130.9, 191.4 um) for the range compare, 7.9 um from
its cells, and ``spare_g055`` (110.9, 191.2 um) for the read value, 8.2 um from the address decode.
The change uses 12 spares: from ``spare_g066`` one NAND2, two INV and one AOI22, and from
``spare_g055`` two NOR2, two NAND2, two INV and two OAI22.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
     - Nearest pin of a tapped net
   * - ``spare_g066_nand2_0``
     - ``_002435_``, ``_002436_`` (QN of ``beat_data[1]``, ``[0]``)
     - ``rev_range_low_n``
     - 5.0 um, 5.3 um
   * - ``spare_g066_inv_0``
     - ``rev_range_low_n``
     - ``rev_range_low``
     -
   * - ``spare_g066_aoi22_0``
     - ``_038544_``, ``rev_range_low``, ``_038545_`` twice
     - ``rev_range_n``
     - 6.7 um, 6.8 um
   * - ``spare_g066_inv_1``
     - ``rev_range_n``
     - ``rev_range`` (to ``_104961_/A2``, ``_104981_/C``)
     - 9.5 um span
   * - ``spare_g055_nor2_0``
     - ``_002872_``, ``_002873_``
     - ``rev_addr_3_2``
     - 3.7 um, 4.0 um
   * - ``spare_g055_nor2_1``
     - ``_068163_``, ``_068134_``
     - ``rev_addr_high_reg``
     - 5.1 um, 7.7 um
   * - ``spare_g055_nand2_0``
     - ``_002874_``, ``_002875_``
     - ``rev_addr_1_0_n``
     - 6.0 um, 9.0 um
   * - ``spare_g055_nand2_1``
     - ``rev_addr_3_2``, ``rev_addr_high_reg``
     - ``rev_hit_high_n``
     -
   * - ``spare_g055_inv_0``, ``_inv_1``
     - ``stage_response_word[0]``, ``[8]``
     - ``rev_word_0_n``, ``rev_word_8_n``
     - 12.9 um, 9.8 um
   * - ``spare_g055_oai22_0``, ``_oai22_1``
     - ``rev_hit_high_n``, ``rev_addr_1_0_n``, the inverted word bit twice
     - ``rev_word_0``, ``rev_word_8`` (to ``response_word_q[0]/D``, ``[8]/D``)
     - 15.8 um, 9.5 um span

Distances are Manhattan, cell centre to cell centre. An OAI22 with both B inputs on the inverted
bit gives ``old or rev_hit``, and an AOI22 with both B inputs on ``_038545_`` followed by an INV gives
``_038545_`` or the new term, because the groups hold no OR gate and no tie-high cell.

Slack of the changed paths
==========================

Worst setup and hold slack at SS through each tapped net in release 1.2's sign-off extraction,
against the specification's rule (section Spare cells, "Slack needed for a spare": 150 ps for a
first NAND2, AOI22 or OAI22 term at the reach of 25 um, 190 ps for a NOR2, and each further gate in
series its own delay, which we take as 45 ps, 10 ps for an INV).

.. list-table::
   :header-rows: 1

   * - Tapped net
     - Setup (ps)
     - Worst endpoint
     - Terms added in series
     - Rule (ps)
     - Hold (ps)
   * - ``_038545_``
     - 219.5
     - ``u_ctx0.u_macro/ce_in``
     - AOI22, INV
     - 160
     - 150.1
   * - ``_038544_``
     - 219.5
     - ``u_ctx0.u_macro/ce_in``
     - AOI22, INV
     - 160
     - 162.1
   * - ``_002435_``
     - 324.1
     - ``u_ctx0.u_macro/ce_in``
     - NAND2, INV, AOI22, INV
     - 215
     - 53.1
   * - ``_002436_``
     - 265.9
     - ``_167023_/ENA``
     - NAND2, INV, AOI22, INV
     - 215
     - 77.5
   * - ``stage_response_word[0]``
     - 273.5
     - ``response_word_q[0]/D``
     - INV, OAI22
     - 195
     - 103.0
   * - ``stage_response_word[8]``
     - 269.1
     - ``response_word_q[8]/D``
     - INV, OAI22
     - 195
     - 132.2
   * - ``_002872_``
     - 289.6
     - ``response_word_q[13]/D``
     - NOR2, NAND2, OAI22
     - 280
     - 68.2
   * - ``_002873_``
     - 264.3
     - ``response_word_q[3]/D``
     - NOR2, NAND2, OAI22
     - 280
     - 72.0
   * - ``_068163_``
     - 396.1
     - ``response_word_q[4]/D``
     - NOR2, NAND2, OAI22
     - 280
     - 245.7
   * - ``_068134_``
     - 441.1
     - ``response_word_q[21]/D``
     - NOR2, NAND2, OAI22
     - 280
     - 215.2
   * - ``_002874_``
     - 275.9
     - ``response_word_q[23]/D``
     - NAND2, OAI22
     - 195
     - 82.7
   * - ``_002875_``
     - 354.0
     - ``response_word_q[13]/D``
     - NAND2, OAI22
     - 195
     - 50.7

Every path meets the rule at the reach but one. The new path from ``data_3_q[2]`` through
``spare_g055_nor2_0`` ends at ``response_word_q[0]`` or ``[8]``, whose release 1.2 slack is 273.5
and 269.1 ps, and the rule at the reach asks 280 ps. Its group lies 4.0 um from the tap, not 25 um,
and the rule lets a change take the table at the real wire length plus a third. The estimated
timing of the edited database decides it, and the change's stage stops if it fails. The other
paths through ``_002873_`` only see the spare's input load, and keep far more than the rule's 40
ps for that. Every added gate lengthens its path, so hold only improves.

Layers of the tapped nets
=========================

.. list-table::
   :header-rows: 1

   * - Net
     - Wire on M2 / M3 / M4 / M5 (um)
     - Gains or loses
   * - ``_002435_``
     - 5.1 / 2.6 / 0 / 0
     - gains one pin
   * - ``_002436_``
     - 11.0 / 14.6 / 6.2 / 0.1
     - gains one pin
   * - ``_038544_``
     - 0.3 / 0.3 / 0.1 / 0
     - gains one pin
   * - ``_038545_``
     - 1.4 / 0.3 / 0 / 0
     - gains two pins, loses two
   * - ``_002872_``
     - 8.3 / 4.9 / 0.2 / 0
     - gains one pin
   * - ``_002873_``
     - 5.4 / 8.4 / 7.9 / 0
     - gains one pin
   * - ``_068163_``
     - 0.4 / 0.6 / 0 / 0
     - gains one pin
   * - ``_068134_``
     - 1.8 / 5.7 / 0 / 0
     - gains one pin
   * - ``_002874_``
     - 15.9 / 17.3 / 1.5 / 0
     - gains one pin
   * - ``_002875_``
     - 3.5 / 1.1 / 0 / 0
     - gains one pin
   * - ``stage_response_word[0]``
     - 0.4 / 0 / 0 / 0
     - gains one pin, loses one
   * - ``stage_response_word[8]``
     - 0.1 / 0.5 / 0 / 0
     - gains one pin, loses one
   * - ``spare_g066_tie_lo``, ``spare_g055_tie_lo``
     - 8.2 / 6.2 / 0.1 / 0 and 8.0 / 6.2 / 0.5 / 0
     - lose 8 and 18 pins

Only ``_002436_`` reaches M5, with 0.1 um at a via landing. It only gains a pin, so it keeps its
wiring and gets a branch (design review E4), and its M5 shape stays. The five nets that lose a pin
lie on M2 to M4 and are routed again whole, since their old wire to the lost pin would touch the
new net.

Expected edits and nets
=======================

The list has 42 pin edits: 38 spare pins and four functional pins (``_104961_/A2`` and
``_104981_/C`` move from ``_038545_`` to ``rev_range``, and the D pins of ``response_word_q[0]``
and ``[8]`` move to ``rev_word_0`` and ``rev_word_8``). It creates 12 nets, taps 12 existing nets
and cuts two tie nets, so 26 nets gain or lose a pin, the bound of the ``nets_rerouted`` goal. No
instance is created, moved or resized.
