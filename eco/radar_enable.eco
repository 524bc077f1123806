# Logic of the radar enable on the nets of the frozen base.
# A line is either a new net, "NET = KIND PIN=SOURCE ...", a rewired load pin of the base,
# "connect INSTANCE PIN SOURCE", or "loads REGISTER SOURCE", which moves every functional load of the
# register's QN (all but a scan input) to the source. A source is a new net, q:REGISTER (the base register's QN),
# d:REGISTER (the net on the base register's D pin before the ECO) or n:NET (a base net).
# Registers of the base hold their complement on QN, so q: of a register reads its inverse.
# The base nets named n: are the synthesized netlist's: _043358_ is the input buffer's leave,
# the product of the head's room (with a beat held) and no stall; _035170_ is armed out of reset; the AND3 nets
# named in the timeout section are the low six occupancy bits of each radar at zero.

# word 0x00F on the write channel
write_bits_01 = NOR2 A=q:u_regs.u_slave.write_word[0]$_SDFFE_PP0P_ B=q:u_regs.u_slave.write_word[1]$_SDFFE_PP0P_
write_bits_23 = NOR2 A=q:u_regs.u_slave.write_word[2]$_SDFFE_PP0P_ B=q:u_regs.u_slave.write_word[3]$_SDFFE_PP0P_
write_low_n = NAND2 A=write_bits_01 B=write_bits_23
write_middle_zero = AND4 A=q:u_regs.u_slave.write_word[4]$_SDFFE_PP0P_ B=q:u_regs.u_slave.write_word[5]$_SDFFE_PP0P_ C=q:u_regs.u_slave.write_word[6]$_SDFFE_PP0P_ D=q:u_regs.u_slave.write_word[7]$_SDFFE_PP0P_
write_high_zero = AND2 A=q:u_regs.u_slave.write_word[8]$_SDFFE_PP0P_ B=q:u_regs.u_slave.write_word[9]$_SDFFE_PP0P_
write_high_n = NAND2 A=write_middle_zero B=write_high_zero
write_word = NOR2 A=write_low_n B=write_high_n

# write applied in the accept state with a full strobe (state 1), or at the end of a drain (state 2)
write_word_low_state = AND2 A=write_word B=q:u_regs.u_slave.write_state[2]$_SDFFE_PP0P_
accept_strobe = NOR2 A=q:u_regs.u_slave.write_state[0]$_SDFFE_PP0P_ B=q:u_regs.u_slave.write_full_strobe$_SDFFE_PP0P_
accept_state = AND2 A=accept_strobe B=q:u_regs.u_slave.write_state[1]$_SDFFE_PP0P_
write_accept_n = NAND2 A=write_word_low_state B=accept_state
drain_acknowledged = NOR2 A=q:u_regs.u_slave.drain_req$_SDFFE_PP0P_ B=q:u_regs.u_slave.drain_ack_seen$_SDFF_PP0_
drain_state_n = NAND2 A=drain_acknowledged B=q:u_regs.u_slave.write_state[0]$_SDFFE_PP0P_
drain_state = NOR2 A=q:u_regs.u_slave.write_state[1]$_SDFFE_PP0P_ B=drain_state_n
write_enable = AO22 A1=write_word_low_state A2=accept_state B1=write_word_low_state B2=drain_state
write_enable_n = INV A=write_enable

# RADAR_ENABLE, reset to ones by rst_cfg (the QN of the synchronizer's second stage)
enable_n[0] = FLOP clk_cfg u_regs.radar_enable[0] D=enable_next[0]
enable_n[1] = FLOP clk_cfg u_regs.radar_enable[1] D=enable_next[1]
enable_n[2] = FLOP clk_cfg u_regs.radar_enable[2] D=enable_next[2]
enable_n[3] = FLOP clk_cfg u_regs.radar_enable[3] D=enable_next[3]
enable[0] = INV A=enable_n[0]
enable[1] = INV A=enable_n[1]
enable[2] = INV A=enable_n[2]
enable[3] = INV A=enable_n[3]
cfg_running = INV A=q:u_sync_cfg.stage2_n$_DFF_P_
enable_held[0] = AOI22 A1=write_enable A2=q:u_regs.u_slave.write_data[0]$_SDFFE_PP0P_ B1=write_enable_n B2=enable_n[0]
enable_held[1] = AOI22 A1=write_enable A2=q:u_regs.u_slave.write_data[1]$_SDFFE_PP0P_ B1=write_enable_n B2=enable_n[1]
enable_held_n[2] = AO22 A1=write_enable A2=q:u_regs.u_slave.write_data[2]$_SDFFE_PP0P_ B1=write_enable_n B2=enable_n[2]
enable_held_n[3] = AO22 A1=write_enable A2=q:u_regs.u_slave.write_data[3]$_SDFFE_PP0P_ B1=write_enable_n B2=enable_n[3]
enable_next[0] = OR2 A=enable_held[0] B=q:u_sync_cfg.stage2_n$_DFF_P_
enable_next[1] = OR2 A=enable_held[1] B=q:u_sync_cfg.stage2_n$_DFF_P_
enable_next[2] = NAND2 A=enable_held_n[2] B=cfg_running
enable_next[3] = NAND2 A=enable_held_n[3] B=cfg_running

# write response: OKAY for a full-strobe write of the word
write_error_next = AND2 A=d:u_regs.u_slave.write_slave_error$_SDFFE_PP0P_ B=write_accept_n
connect u_regs.u_slave.write_slave_error$_SDFFE_PP0P_ D write_error_next

# word 0x00F on the read channel, read in the accept state (state 1) out of reset
read_bits_01 = NOR2 A=q:u_regs.u_slave.read_word[0]$_SDFFE_PP0P_ B=q:u_regs.u_slave.read_word[1]$_SDFFE_PP0P_
read_bits_23 = NOR2 A=q:u_regs.u_slave.read_word[2]$_SDFFE_PP0P_ B=q:u_regs.u_slave.read_word[3]$_SDFFE_PP0P_
read_low_n = NAND2 A=read_bits_01 B=read_bits_23
read_middle_zero = AND4 A=q:u_regs.u_slave.read_word[4]$_SDFFE_PP0P_ B=q:u_regs.u_slave.read_word[5]$_SDFFE_PP0P_ C=q:u_regs.u_slave.read_word[6]$_SDFFE_PP0P_ D=q:u_regs.u_slave.read_word[7]$_SDFFE_PP0P_
read_high_zero = AND2 A=q:u_regs.u_slave.read_word[8]$_SDFFE_PP0P_ B=q:u_regs.u_slave.read_word[9]$_SDFFE_PP0P_
read_high_n = NAND2 A=read_middle_zero B=read_high_zero
read_word = NOR2 A=read_low_n B=read_high_n
read_accept = NOR2 A=q:u_regs.u_slave.read_state[0]$_SDFFE_PP0P_ B=q:u_sync_cfg.stage2_n$_DFF_P_
read_accept_state = AND2 A=read_accept B=q:u_regs.u_slave.read_state[1]$_SDFFE_PP0P_
read_enable = AND2 A=read_word B=read_accept_state
read_data_next[0] = AO21 A1=read_enable A2=enable[0] B=d:u_regs.u_slave.cfg_rdata[0]$_SDFFE_PP0P_
read_data_next[1] = AO21 A1=read_enable A2=enable[1] B=d:u_regs.u_slave.cfg_rdata[1]$_SDFFE_PP0P_
read_data_next[2] = AO21 A1=read_enable A2=enable[2] B=d:u_regs.u_slave.cfg_rdata[2]$_SDFFE_PP0P_
read_data_next[3] = AO21 A1=read_enable A2=enable[3] B=d:u_regs.u_slave.cfg_rdata[3]$_SDFFE_PP0P_
connect u_regs.u_slave.cfg_rdata[0]$_SDFFE_PP0P_ D read_data_next[0]
connect u_regs.u_slave.cfg_rdata[1]$_SDFFE_PP0P_ D read_data_next[1]
connect u_regs.u_slave.cfg_rdata[2]$_SDFFE_PP0P_ D read_data_next[2]
connect u_regs.u_slave.cfg_rdata[3]$_SDFFE_PP0P_ D read_data_next[3]
read_enable_n = INV A=read_enable
read_error_next = AND2 A=d:u_regs.u_slave.read_slave_error$_SDFFE_PP0P_ B=read_enable_n
connect u_regs.u_slave.read_slave_error$_SDFFE_PP0P_ D read_error_next

# the enable in clk, one register a radar; QN is the radar's disable
# A spare buffer on each crossing from clk_cfg holds these paths' hold at FF,
# where clk_cfg may arrive 15 ps after clk.
enable_late[0] = BUF A=enable[0]
enable_late[1] = BUF A=enable[1]
enable_late[2] = BUF A=enable[2]
enable_late[3] = BUF A=enable[3]
disabled[0] = FLOP clk u_ingress.radar_on[0] D=enable_late[0]
disabled[1] = FLOP clk u_ingress.radar_on[1] D=enable_late[1]
disabled[2] = FLOP clk u_ingress.radar_on[2] D=enable_late[2]
disabled[3] = FLOP clk u_ingress.radar_on[3] D=enable_late[3]

# the head's enable, selected by its radar number (slot_head bits 74:73)
head_radar_low = INV A=q:u_ingress.slot_head[73]$_DFF_P_
head_radar_high = INV A=q:u_ingress.slot_head[74]$_DFF_P_
head_disabled_low = AO22 A1=q:u_ingress.slot_head[73]$_DFF_P_ A2=disabled[0] B1=head_radar_low B2=disabled[1]
head_disabled_high = AO22 A1=q:u_ingress.slot_head[73]$_DFF_P_ A2=disabled[2] B1=head_radar_low B2=disabled[3]
head_on = AOI22 A1=q:u_ingress.slot_head[74]$_DFF_P_ A2=head_disabled_low B1=head_radar_high B2=head_disabled_high

# leave and pass of the input buffer
buffer_empty = AND2 A=q:u_ingress.slot_count[0]$_SDFF_PP0_ B=q:u_ingress.slot_count[1]$_SDFF_PP0_
discard = NOR2 A=buffer_empty B=head_on
pass = AND2 A=n:_043358_ B=head_on
pass_n = NAND2 A=n:_043358_ B=head_on
leave = OR2 A=n:_043358_ B=discard
leave_n = NOR2 A=n:_043358_ B=discard
connect _095275_ B2 pass
connect _095322_ A pass
connect _101831_ A pass_n
connect _101832_ B pass_n
connect _101834_ B pass_n
connect _102114_ B pass_n
connect _089808_ B leave
head_open = NAND2 A=leave_n B=q:rst$_SDFF_PP1_
connect _095323_ B head_open
connect _095324_ B leave_n
connect _095707_ A leave_n

# timeout counters held while disabled (the restart's disarm term)
restart_hold[0] = OR2 A=q:u_merger.armed$_SDFFE_PP0P_ B=disabled[0]
restart_hold[1] = OR2 A=q:u_merger.armed$_SDFFE_PP0P_ B=disabled[1]
restart_hold[2] = OR2 A=q:u_merger.armed$_SDFFE_PP0P_ B=disabled[2]
restart_hold[3] = OR2 A=q:u_merger.armed$_SDFFE_PP0P_ B=disabled[3]
connect _096694_ B restart_hold[0]
connect _096854_ B restart_hold[1]
connect _096801_ B restart_hold[2]
connect _096748_ B restart_hold[3]

# timed out while disabled with nothing past the input buffer, a register a radar ORed with the
# counter's timed-out register on every functional load of its output
disabled_zero[0] = AND4 A=n:_015160_ B=q:u_ingress.occupancy[0]$_SDFF_PP0_ C=q:u_ingress.occupancy[7]$_SDFF_PP0_ D=disabled[0]
disabled_zero[1] = AND4 A=n:_033064_ B=q:u_ingress.occupancy[8]$_SDFF_PP0_ C=q:u_ingress.occupancy[15]$_SDFF_PP0_ D=disabled[1]
disabled_zero[2] = AND4 A=n:_015152_ B=q:u_ingress.occupancy[16]$_SDFF_PP0_ C=q:u_ingress.occupancy[23]$_SDFF_PP0_ D=disabled[2]
disabled_zero[3] = AND4 A=n:_015156_ B=q:u_ingress.occupancy[24]$_SDFF_PP0_ C=q:u_ingress.occupancy[31]$_SDFF_PP0_ D=disabled[3]
disabled_empty_next[0] = AND2 A=disabled_zero[0] B=n:_035170_
disabled_empty_next[1] = AND2 A=disabled_zero[1] B=n:_035170_
disabled_empty_next[2] = AND2 A=disabled_zero[2] B=n:_035170_
disabled_empty_next[3] = AND2 A=disabled_zero[3] B=n:_035170_
disabled_empty_n[0] = FLOP clk u_ingress.disabled_empty[0] D=disabled_empty_next[0]
disabled_empty_n[1] = FLOP clk u_ingress.disabled_empty[1] D=disabled_empty_next[1]
disabled_empty_n[2] = FLOP clk u_ingress.disabled_empty[2] D=disabled_empty_next[2]
disabled_empty_n[3] = FLOP clk u_ingress.disabled_empty[3] D=disabled_empty_next[3]
timed_out_n[0] = AND2 A=q:u_ingress.timed_out[0]$_SDFF_PP0_ B=disabled_empty_n[0]
timed_out_n[1] = AND2 A=q:u_ingress.timed_out[1]$_SDFF_PP0_ B=disabled_empty_n[1]
timed_out_n[2] = AND2 A=q:u_ingress.timed_out[2]$_SDFF_PP0_ B=disabled_empty_n[2]
timed_out_n[3] = AND2 A=q:u_ingress.timed_out[3]$_SDFF_PP0_ B=disabled_empty_n[3]
loads u_ingress.timed_out[0]$_SDFF_PP0_ timed_out_n[0]
loads u_ingress.timed_out[1]$_SDFF_PP0_ timed_out_n[1]
loads u_ingress.timed_out[2]$_SDFF_PP0_ timed_out_n[2]
loads u_ingress.timed_out[3]$_SDFF_PP0_ timed_out_n[3]
