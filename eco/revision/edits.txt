# Metal edits of the REVISION change (release 1.3) on the release 1.2 final database.
# Specification, sections Metal-only changes and Release 1.3. Run record runs/r36-revision-taps.rst
# gives the cones these taps come from, the slack of each changed path and the tapped nets' layers.
#
# Columns: kind instance pin leaves joins
#   spare   a spare's pin leaves its group's tie net, or for an output the open state "-", and
#           joins a net; a net that the base does not have is created
#   move    a functional cell's input pin leaves its net and joins a net that a spare of this
#           change drives
#   return  a spare's pin leaves a net of an earlier change and joins its group's tie net again
#
# Range compare: an index of exactly 0x000C passes the read command's range test.
# _038545_ is index[8:4] == 0 and not (index[3] and index[2]), the low part of index <= 0x000B;
# _104961_ ANDs it with index[15:9] == 0 (_023445_). The new net rev_range is _038545_ or
# (index[8:4] == 0 and not index[1] and not index[0]), the low part of index <= 0x000C, so the
# range term keeps all 16 index bits. Group spare_g066.
spare spare_g066_nand2_0 A spare_g066_tie_lo _002435_
spare spare_g066_nand2_0 B spare_g066_tie_lo _002436_
spare spare_g066_nand2_0 Y - rev_range_low_n
spare spare_g066_inv_0 A spare_g066_tie_lo rev_range_low_n
spare spare_g066_inv_0 Y - rev_range_low
spare spare_g066_aoi22_0 A1 spare_g066_tie_lo _038544_
spare spare_g066_aoi22_0 A2 spare_g066_tie_lo rev_range_low
spare spare_g066_aoi22_0 B1 spare_g066_tie_lo _038545_
spare spare_g066_aoi22_0 B2 spare_g066_tie_lo _038545_
spare spare_g066_aoi22_0 Y - rev_range_n
spare spare_g066_inv_1 A spare_g066_tie_lo rev_range_n
spare spare_g066_inv_1 Y - rev_range
move _104961_ A2 _038545_ rev_range
move _104981_ C _038545_ rev_range
#
# Read value: bits 0 and 8 of the register value (response bits 64 and 72) are set by a read of
# register address 0x0C. stage_response_word[b] is the context word's bit when kind_3_q is a
# context read (_068134_), else the register value's bit. rev_hit is data_3_q[7:0] == 0x0C and
# not a context read, so the OR lies ahead of the context select: _068163_ is data_3_q[7:4] != 0,
# _002872_ to _002875_ are the QN outputs of data_3_q[3] to data_3_q[0]. Group spare_g055.
spare spare_g055_nor2_0 A spare_g055_tie_lo _002872_
spare spare_g055_nor2_0 B spare_g055_tie_lo _002873_
spare spare_g055_nor2_0 Y - rev_addr_3_2
spare spare_g055_nor2_1 A spare_g055_tie_lo _068163_
spare spare_g055_nor2_1 B spare_g055_tie_lo _068134_
spare spare_g055_nor2_1 Y - rev_addr_high_reg
spare spare_g055_nand2_0 A spare_g055_tie_lo _002874_
spare spare_g055_nand2_0 B spare_g055_tie_lo _002875_
spare spare_g055_nand2_0 Y - rev_addr_1_0_n
spare spare_g055_nand2_1 A spare_g055_tie_lo rev_addr_3_2
spare spare_g055_nand2_1 B spare_g055_tie_lo rev_addr_high_reg
spare spare_g055_nand2_1 Y - rev_hit_high_n
spare spare_g055_inv_0 A spare_g055_tie_lo stage_response_word[0]
spare spare_g055_inv_0 Y - rev_word_0_n
spare spare_g055_oai22_0 A1 spare_g055_tie_lo rev_hit_high_n
spare spare_g055_oai22_0 A2 spare_g055_tie_lo rev_addr_1_0_n
spare spare_g055_oai22_0 B1 spare_g055_tie_lo rev_word_0_n
spare spare_g055_oai22_0 B2 spare_g055_tie_lo rev_word_0_n
spare spare_g055_oai22_0 Y - rev_word_0
move u_dispatch.response_word_q[0]$_DFFE_PP_ D stage_response_word[0] rev_word_0
spare spare_g055_inv_1 A spare_g055_tie_lo stage_response_word[8]
spare spare_g055_inv_1 Y - rev_word_8_n
spare spare_g055_oai22_1 A1 spare_g055_tie_lo rev_hit_high_n
spare spare_g055_oai22_1 A2 spare_g055_tie_lo rev_addr_1_0_n
spare spare_g055_oai22_1 B1 spare_g055_tie_lo rev_word_8_n
spare spare_g055_oai22_1 B2 spare_g055_tie_lo rev_word_8_n
spare spare_g055_oai22_1 Y - rev_word_8
move u_dispatch.response_word_q[8]$_DFFE_PP_ D stage_response_word[8] rev_word_8
