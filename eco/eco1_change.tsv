# ECO1 on the routed base of release 1.3, for the metal-only change stage
# Distances run from each spare to the placement point of the cell that it
# joins, on the base's placement.

# ECO1-A: LEAK bit 0 stored inverted, so that LEAK resets to 3
# spare_56 (core_clk), inverters 52 and 60 um from u_host.leak[0] and its
# load multiplexer _49920_. The register's hold path (_49920_ A2), reset,
# clock and scan connection (u_host.leak[1] SCD) stay on its output.
create_net	eco1_leak0_load_n
create_net	eco1_leak0_value
disconnect	spare_56_inv_0	A
connect	spare_56_inv_0	A	net18789
connect	spare_56_inv_0	Y	eco1_leak0_load_n
disconnect	_49920_	B2
connect	_49920_	B2	eco1_leak0_load_n
disconnect	spare_56_inv_1	A
connect	spare_56_inv_1	A	u_host.leak\[0\]
connect	spare_56_inv_1	Y	eco1_leak0_value
disconnect	max_length12998	A
connect	max_length12998	A	eco1_leak0_value

# ECO1-B: status flag bit 5, error or lost reply since the last status
# spare_47 (core_clk), 63 to 166 um from the cells that it joins: the
# reply slot (u_host.reply_valid 166 um, u_host.reply_word[30] 83 um), the
# reply select _29842_ (125 um), the write test _29559_ (136 um), the reset
# buffer load_slew16745 (96 um) and the outbound bit 21 gate _30236_
# (63 um). The link flush of _29440_ comes through the buffer of spare_56
# (core_clk), 47 um from that gate and 264 um from spare_47. The flag is
# spare_47_rflop on its own ungated leaf and chain place, reset with the
# host interface.
create_net	eco1_status_write
create_net	eco1_status_written_n
create_net	eco1_error_waiting_n
create_net	eco1_error_waiting
create_net	eco1_flag_set_n
create_net	eco1_flag_set
create_net	eco1_flag_next
create_net	eco1_status_bit5

# Status reply written: reply selected, FIFO open, reply word bit 30 clear
disconnect	spare_47_nor_0	A
connect	spare_47_nor_0	A	_00807_
disconnect	spare_47_nor_0	B
connect	spare_47_nor_0	B	u_host.reply_word\[30\]
connect	spare_47_nor_0	Y	eco1_status_write
disconnect	spare_47_nand_0	A
connect	spare_47_nand_0	A	_01090_
disconnect	spare_47_nand_0	B
connect	spare_47_nand_0	B	eco1_status_write
connect	spare_47_nand_0	Y	eco1_status_written_n

# Error reply waiting in the slot, or the link flushing
# The flush gate _29440_ (or2_0) cannot drive the wire to spare_47 within
# its slew and capacitance limits, so the buffer of spare_56 drives it.
create_net	eco1_link_flush
disconnect	spare_56_buf	A
connect	spare_56_buf	A	_00684_
connect	spare_56_buf	X	eco1_link_flush
disconnect	spare_47_nand_1	A
connect	spare_47_nand_1	A	u_host.reply_valid
disconnect	spare_47_nand_1	B
connect	spare_47_nand_1	B	u_host.reply_word\[30\]
connect	spare_47_nand_1	Y	eco1_error_waiting_n
disconnect	spare_47_inv_0	A
connect	spare_47_inv_0	A	eco1_error_waiting_n
connect	spare_47_inv_0	Y	eco1_error_waiting
disconnect	spare_47_nor_1	A
connect	spare_47_nor_1	A	eco1_link_flush
disconnect	spare_47_nor_1	B
connect	spare_47_nor_1	B	eco1_error_waiting
connect	spare_47_nor_1	Y	eco1_flag_set_n
disconnect	spare_47_inv_1	A
connect	spare_47_inv_1	A	eco1_flag_set_n
connect	spare_47_inv_1	Y	eco1_flag_set

# Flag register: set, or kept until a status reply is written
disconnect	spare_47_ao	A1
connect	spare_47_ao	A1	spare_47_rflop_q
disconnect	spare_47_ao	A2
connect	spare_47_ao	A2	eco1_status_written_n
disconnect	spare_47_ao	B1
connect	spare_47_ao	B1	eco1_flag_set
connect	spare_47_ao	X	eco1_flag_next
disconnect	spare_47_rflop	D
connect	spare_47_rflop	D	eco1_flag_next
disconnect	spare_47_rflop	RESET_B
connect	spare_47_rflop	RESET_B	net15931

# Outbound bit 21 of a status reply from the flag; the reply register's own
# bit 21 is constant 0 and keeps only its scan and hold loads
disconnect	spare_47_mux	A0
connect	spare_47_mux	A0	spare_47_rflop_q
disconnect	spare_47_mux	S
connect	spare_47_mux	S	u_host.reply_word\[30\]
connect	spare_47_mux	X	eco1_status_bit5
disconnect	_30236_	A1
connect	_30236_	A1	eco1_status_bit5
