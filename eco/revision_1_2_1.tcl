source eco/move_pin.tcl

# REVISION 0x0101 TO 0x0102
move_pin {_60836_} A {u_cfg.g_revision[1].u_revision_bit.u_tie_low} L {u_cfg.g_revision[1].u_revision_bit.u_tie_high} H
move_pin {_60857_} A {u_cfg.g_revision[0].u_revision_bit.u_tie_high} H {u_cfg.g_revision[0].u_revision_bit.u_tie_low} L

# START_IGNORED ON SPARES
# The cone comparison cannot map an added register, so this list is written by hand. The spare flop's QN is the
# inverted bit. Its D is AO21(start, busy, hold), where start = NOR2(~start_write, reset), busy = NAND2 of both
# links' idle signals, and hold = NOR2(AO21(errors_write, wdata7, ~bit), reset).

# CLEAR AND HOLD
# access_wdata[7] is only there inverted (its flop's QN and buffers), so a spare inverter restores it. The core
# reset is taken from the root of its buffer tree, which has two loads: a changed net loses all its wires, and
# the buffered net beside the group has 42 loads, whose new wires met held ones at a corner.
move_pin spare_cfg_02_inv_0 A spare_cfg_02_tielo L place4149 Y
move_pin spare_cfg_02_ao21 A1 spare_cfg_02_tielo L _62462_ Y
move_pin spare_cfg_02_ao21 A2 spare_cfg_02_tielo L spare_cfg_02_inv_0 Y
move_pin spare_cfg_02_ao21 B spare_cfg_02_tielo L spare_cfg_01_ff QN
move_pin spare_cfg_02_nor2_0 A spare_cfg_02_tielo L spare_cfg_02_ao21 Y
move_pin spare_cfg_02_nor2_0 B spare_cfg_02_tielo L _48757_ Y

# SET
move_pin spare_cfg_02_inv_1 A spare_cfg_02_tielo L _78369_ Y
move_pin spare_cfg_02_nor2_1 A spare_cfg_02_tielo L spare_cfg_02_inv_1 Y
move_pin spare_cfg_02_nor2_1 B spare_cfg_02_tielo L _48757_ Y
move_pin spare_cfg_01_inv_0 A spare_cfg_01_tielo L _60537_ Y
move_pin spare_cfg_01_nand2_0 A spare_cfg_01_tielo L spare_cfg_01_inv_0 Y
move_pin spare_cfg_01_nand2_0 B spare_cfg_01_tielo L place2638 Y

# REGISTER
move_pin spare_cfg_01_ao21 A1 spare_cfg_01_tielo L spare_cfg_02_nor2_1 Y
move_pin spare_cfg_01_ao21 A2 spare_cfg_01_tielo L spare_cfg_01_nand2_0 Y
move_pin spare_cfg_01_ao21 B spare_cfg_01_tielo L spare_cfg_02_nor2_0 Y
move_pin spare_cfg_01_ff D spare_cfg_01_tielo L spare_cfg_01_ao21 Y

# READ MULTIPLEXER
# The ERRORS read of bit 7 was constant 0, so the bit is ORed into the multiplexer's output for that bit. Both AND
# inputs of the AO21 take the same net, which makes it an OR. The group's tie-high would serve as well, but a cell
# without a connection is no cell of the start's netlist, so sign-off would count it as added.
move_pin spare_flit_rx0_04_nor2_0 A spare_flit_rx0_04_tielo L _60740_ Y
move_pin spare_flit_rx0_04_nor2_0 B spare_flit_rx0_04_tielo L spare_cfg_01_ff QN
move_pin spare_flit_rx0_04_ao21 A1 spare_flit_rx0_04_tielo L spare_flit_rx0_04_nor2_0 Y
move_pin spare_flit_rx0_04_ao21 A2 spare_flit_rx0_04_tielo L spare_flit_rx0_04_nor2_0 Y
move_pin spare_flit_rx0_04_ao21 B spare_flit_rx0_04_tielo L _60735_ Y
move_pin _60736_ B2 _60735_ Y spare_flit_rx0_04_ao21 Y
