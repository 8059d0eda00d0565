# Release 1.2 change list of the slice, on the base layout's spare cells
# Registers have only QN, so a register's pin named here carries its value inverted. A net
# of the base is named by a pin on it, or by its input port. Every net named here has its
# wiring on M1 to M4, since the ECO leaves M5 and M6 as they are. Gates on the paths with the
# least slack come first, so that they take the nearest spares. The refuse-all bit is bit 23,
# whose read path had the most setup slack of the read data bits (176 ps in the base layout).

# read back at bit 23 of CONTROL (0x003)
# _26467_ inverts its A input into reg_rdata[23]'s next state. That input is pulled low when a
# read takes its data (state ACCESS (1), a read, out of reset) at CONTROL with the bit set.
access_high_n      nand2  u_registers.state[2]$_SDFFE_PP0P_/QN  u_registers.state[1]$_SDFFE_PP0P_/QN
access             nor2   access_high_n  u_registers.state[0]$_SDFFE_PP0P_/QN
read_access_n      nand2  access  u_registers.write_access$_SDFFE_PP0P_/QN
read_taken         nor2   read_access_n  load_slew6990/A
control_set        nor2   control_n  refuse_all_n
refuse_read_n      nand2  read_taken  control_set
read_kept_n        nand2  _26466_/Y  refuse_read_n
read_kept          inv    read_kept_n
connect _26467_/A read_kept

# address decode
# _24615_/Y is high for any of address bits 11:8 set, _24909_/Y for bits 7:4 all zero,
# _24653_/Y for bits 3:2 all zero, _24635_/Y for bits 1:0 both set.
address_middle_n   nand2  _24909_/Y  _24653_/Y

address_zero       nor2   address_middle_n  _24615_/Y
control_n          nand2  address_zero  _24635_/Y

# write strobe: state WRITE_SETTLE (2), with the write's address and data still on the bus
settle_low_n       nand2  u_registers.state[2]$_SDFFE_PP0P_/QN  u_registers.state[0]$_SDFFE_PP0P_/QN
settle             nor2   settle_low_n  u_registers.state[1]$_SDFFE_PP0P_/QN
settle_n           inv    settle

# refuse-all bit, reset 0, written from bit 23 of a CONTROL (0x003) write
# The load select is high for such a write or in reset, and the data is low in reset.
# load_slew7189/Y drives a net of the core reset's buffer tree, load_slew6990/A one of the
# inverted reset's.
settle_three_n     nand2  settle  _24635_/Y
settle_three_high  nor2   settle_three_n  _24615_/Y
settle_three_high_n inv   settle_three_high
refuse_load        oai21  address_middle_n  settle_three_high_n  load_slew7189/Y
data_n             inv    reg_wdata[23]
data_kept          nor2   data_n  load_slew6990/A
refuse_write_n     nand2  refuse_load  data_kept
refuse_next        oai21  refuse_load  refuse_all_n  refuse_write_n
refuse_all_n       flop   refuse_next

# GRANT_OVERFLOW write-one-to-clear on a STATUS (0x000) write with bit 3 set
# Address bits 1:0 are taken at their ports, each through a spare buffer, since a port meets
# no logic but its own buffer. Without the buffers they reached the register through four
# gates with 25.5 ps of hold at the fast corner, against the 25 ps target, so a spare delay
# cell follows their NOR as well.
# The register's next state becomes rst_n & (overflow | grant_overflow) & !(clear & !overflow),
# with _39902_/Y giving the first part: a clear takes the held bit away, and an overflow in the
# same cycle still sets it.
address_bit1       buf    reg_addr[1]
address_bit0       buf    reg_addr[0]
address_one_zero   nor2   address_bit1  address_bit0
address_one_zero_held hold address_one_zero
status_n           nand2  address_zero  address_one_zero_held
data_three_n       inv    reg_wdata[3]
clear_data         nor2   settle_n  data_three_n
clear_free_n       nand2  clear_data  u_dequeue.u_grant_queue.overflow$_SDFF_PP0_/QN
overflow_next_n    oai21  clear_free_n  status_n  _39902_/Y
overflow_next      inv    overflow_next_n
connect u_dequeue.grant_overflow$_SDFFE_PP0P_/D overflow_next

# admission: the borrow register also takes the refuse-all bit when it loads
# load_slew6968/Y drives a net of deq_turn's buffer tree; the register holds while it is high.
refuse_now         nor2   refuse_all_n  load_slew6968/Y
borrow_n           nor2   _39917_/Y  refuse_now
borrow             inv    borrow_n
connect u_enqueue.admit_borrow$_DFFE_PP_/D borrow
