# Spare-cell patch of the compact top

# A line after the colon gives what the gate or register computes. {NAME} is the value
# of a register, next{NAME} the next value that the released netlist gives it, and a plain
# word is a signal or gate of this file. The stage checks each stated function over every
# value of its variables.

# Released signals
# Each is taken from a released net whose function over its registers is the one given.
# Where only the inverse exists, a spare inverter makes it.
signal increment_n = ~{u_register_block.increment[2]}
signal clear = {u_register_block.counter_clear[2]}
signal status_miss = ~({u_register_block.word[0]} & ~{u_register_block.word[1]} & ~{u_register_block.word[2]} & ~{u_register_block.word[3]} & ~{u_register_block.word[4]} & ~{u_register_block.word[5]} & ~{u_csr_bridge_core.access_write} & ~{u_register_block.counter_word} & ~{u_register_block.stall_word})
signal read_old_n = ~next{u_register_block.access_read_data[3]}
signal idle_old = next{u_register_block.idle}
signal count0_n = ~{u_output.fifo_count[0]}
signal count1_n = ~{u_output.fifo_count[1]}
signal valid = {u_output.vtx_tvalid}

# Sticky drop flag
# The spare flop holds the register's own value, so its QN gives the inverse.
flop dropped_n SDFH u_register_block.dropped D=dropped_next : ~{u_register_block.counter_clear[2]} & ({u_register_block.increment[2]} | {u_register_block.dropped})
gate dropped_next AOI21 A1=increment_n A2=dropped_n B=clear : ~{u_register_block.counter_clear[2]} & ({u_register_block.increment[2]} | {u_register_block.dropped})

# Status bit 3 reads the flag
gate read_next OAI21 A1=status_miss A2=dropped_n B=read_old_n : next{u_register_block.access_read_data[3]} | ~status_miss & {u_register_block.dropped}
drive u_register_block.access_read_data[3] read_next : next{u_register_block.access_read_data[3]} | {u_register_block.word[0]} & ~{u_register_block.word[1]} & ~{u_register_block.word[2]} & ~{u_register_block.word[3]} & ~{u_register_block.word[4]} & ~{u_register_block.word[5]} & ~{u_csr_bridge_core.access_write} & ~{u_register_block.counter_word} & ~{u_register_block.stall_word} & {u_register_block.dropped}

# Output stage empty, formed at the east edge
gate count_any NAND2 A=count0_n B=count1_n : {u_output.fifo_count[0]} | {u_output.fifo_count[1]}
gate output_empty NOR2 A=count_any B=valid : ~{u_output.fifo_count[0]} & ~{u_output.fifo_count[1]} & ~{u_output.vtx_tvalid}

# Repeaters on the way west, about 380 um to the idle flag
gate output_empty_1 BUF A=output_empty : output_empty
gate output_empty_2 BUF A=output_empty_1 : output_empty
gate output_empty_3 BUF A=output_empty_2 : output_empty

# Idle also waits for the output stage
gate idle_next_n NAND2 A=idle_old B=output_empty_3 : ~(next{u_register_block.idle} & output_empty)
gate idle_next INV A=idle_next_n : next{u_register_block.idle} & output_empty
drive u_register_block.idle idle_next : next{u_register_block.idle} & ~{u_output.fifo_count[0]} & ~{u_output.fifo_count[1]} & ~{u_output.vtx_tvalid}
