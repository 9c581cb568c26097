# Spare-cell patch of the compact top

# A line after the colon gives what the gate or register computes. {NAME} is the value
# of a register, next{NAME} the next value that the released netlist gives it, port{NAME}
# the value at an input port, and a plain word is a signal or gate of this file. The stage
# checks each stated function over every value of its variables.

# Released signals
# Each is taken from a released net whose function over its registers and input ports is
# the one given. Where only the inverse exists, a spare inverter makes it.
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

# Released signals of the AXI4-Lite slave
signal link_open = {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q}
signal csr_reset = ~{u_csr_slave.u_csr_rst_sync.q}
signal awready_old = next{u_csr_slave.csr_awready}
signal wready_old = next{u_csr_slave.csr_wready}
signal arready_old = next{u_csr_slave.csr_arready}
signal bvalid_old = next{u_csr_slave.csr_bvalid}
signal rvalid_old = next{u_csr_slave.csr_rvalid}
signal request_old = next{u_csr_slave.request}
signal state0_old = next{u_csr_slave.state[0]}
signal state1_old = next{u_csr_slave.state[1]}
signal state2_old = next{u_csr_slave.state[2]}
signal bvalid = {u_csr_slave.csr_bvalid}
signal rvalid = {u_csr_slave.csr_rvalid}
signal wait_ack = {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & {u_csr_slave.state[0]}
signal wait_ack_done = {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ({u_csr_slave.u_ack_sync.q} | ~{u_csr_slave.u_alive_sync.q})
signal launch_or_reset = ~{u_csr_slave.u_csr_rst_sync.q} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} | {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ({u_csr_slave.u_ack_sync.q} | ~{u_csr_slave.u_alive_sync.q})
signal respond = {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]}
signal accept_write = ~{u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]}
signal accept_read_n = ~(~{u_csr_slave.state[2]} & {u_csr_slave.state[1]} & {u_csr_slave.state[0]})
signal awvalid = port{csr_awvalid}
signal wvalid = port{csr_wvalid}
signal arvalid = port{csr_arvalid}

# Readies close while rst_n is low
# link_open also carries the synchronized csr_rst_n, which changes nothing because each
# released next value is already 0 in that reset.
gate awready_next_n NAND2 A=awready_old B=link_open : ~(next{u_csr_slave.csr_awready} & {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q})
gate awready_next INV A=awready_next_n : next{u_csr_slave.csr_awready} & {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q}
drive u_csr_slave.csr_awready awready_next : next{u_csr_slave.csr_awready} & {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q}
gate wready_next_n NAND2 A=wready_old B=link_open : ~(next{u_csr_slave.csr_wready} & {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q})
gate wready_next INV A=wready_next_n : next{u_csr_slave.csr_wready} & {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q}
drive u_csr_slave.csr_wready wready_next : next{u_csr_slave.csr_wready} & {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q}
gate arready_next_n NAND2 A=arready_old B=link_open : ~(next{u_csr_slave.csr_arready} & {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q})
gate arready_next INV A=arready_next_n : next{u_csr_slave.csr_arready} & {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q}
drive u_csr_slave.csr_arready arready_next : next{u_csr_slave.csr_arready} & {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.u_core_rst_sync.q}

# Responses held only in S_RESPOND or on leaving S_WAIT_ACK
# A spare buffer repeats respond for the new gates, since its AND4 alone took them past the
# 320 ps slew limit at SS.
gate respond_1 BUF A=respond : respond
gate bvalid_next_n OAI21 A1=respond_1 A2=wait_ack_done B=bvalid_old : ~(next{u_csr_slave.csr_bvalid} & {u_csr_slave.u_csr_rst_sync.q} & ({u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ({u_csr_slave.u_ack_sync.q} | ~{u_csr_slave.u_alive_sync.q})))
gate bvalid_next INV A=bvalid_next_n : next{u_csr_slave.csr_bvalid} & {u_csr_slave.u_csr_rst_sync.q} & ({u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ({u_csr_slave.u_ack_sync.q} | ~{u_csr_slave.u_alive_sync.q}))
drive u_csr_slave.csr_bvalid bvalid_next : next{u_csr_slave.csr_bvalid} & {u_csr_slave.u_csr_rst_sync.q} & ({u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ({u_csr_slave.u_ack_sync.q} | ~{u_csr_slave.u_alive_sync.q}))
gate rvalid_next_n OAI21 A1=respond_1 A2=wait_ack_done B=rvalid_old : ~(next{u_csr_slave.csr_rvalid} & {u_csr_slave.u_csr_rst_sync.q} & ({u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ({u_csr_slave.u_ack_sync.q} | ~{u_csr_slave.u_alive_sync.q})))
# A NOR2 with joined inputs stands in for the inverter, because the two groups beside the
# slave hold only four inverters.
gate rvalid_next NOR2 A=rvalid_next_n B=rvalid_next_n : next{u_csr_slave.csr_rvalid} & {u_csr_slave.u_csr_rst_sync.q} & ({u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ({u_csr_slave.u_ack_sync.q} | ~{u_csr_slave.u_alive_sync.q}))
drive u_csr_slave.csr_rvalid rvalid_next : next{u_csr_slave.csr_rvalid} & {u_csr_slave.u_csr_rst_sync.q} & ({u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ({u_csr_slave.u_ack_sync.q} | ~{u_csr_slave.u_alive_sync.q}))

# Request held only in S_LAUNCH and S_WAIT_ACK
gate request_next_n OAI21 A1=wait_ack A2=launch_or_reset B=request_old : ~(next{u_csr_slave.request} & (~{u_csr_slave.u_csr_rst_sync.q} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]}))
gate request_next INV A=request_next_n : next{u_csr_slave.request} & (~{u_csr_slave.u_csr_rst_sync.q} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]})
drive u_csr_slave.request request_next : next{u_csr_slave.request} & (~{u_csr_slave.u_csr_rst_sync.q} | {u_csr_slave.state[2]} & ~{u_csr_slave.state[1]})

# Accept states without their valids
gate write_valids_n NAND2 A=awvalid B=wvalid : ~(port{csr_awvalid} & port{csr_wvalid})
gate read_dropped NOR2 A=accept_read_n B=arvalid : ~{u_csr_slave.state[2]} & {u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ~port{csr_arvalid}
gate accept_kept AOI21 A1=accept_write A2=write_valids_n B=read_dropped : ~(~{u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} & ~(port{csr_awvalid} & port{csr_wvalid}) | ~{u_csr_slave.state[2]} & {u_csr_slave.state[1]} & {u_csr_slave.state[0]} & ~port{csr_arvalid})
gate accept_dropped NOR2 A=accept_kept B=csr_reset : {u_csr_slave.u_csr_rst_sync.q} & ~{u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ({u_csr_slave.state[0]} & ~port{csr_arvalid} | ~{u_csr_slave.state[0]} & ~(port{csr_awvalid} & port{csr_wvalid}))

# S_RESPOND with neither response up
gate responses_low NOR2 A=bvalid B=rvalid : ~{u_csr_slave.csr_bvalid} & ~{u_csr_slave.csr_rvalid}
gate respond_empty_n NAND2 A=respond_1 B=responses_low : ~({u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} & ~{u_csr_slave.csr_bvalid} & ~{u_csr_slave.csr_rvalid})

# Next state S_IDLE or S_DRAIN instead of S_LAUNCH or S_RESPOND
# The released next state is S_LAUNCH (4) wherever accept_dropped is 1 and S_RESPOND (6)
# wherever respond_empty_n is 0, so the XORs give S_IDLE (1) and S_DRAIN (0) there. The map
# takes next values as free, and only the proof checks this.
gate state2_drop OAI21 A1=accept_kept A2=csr_reset B=respond_empty_n : accept_dropped | ~respond_empty_n
gate state2_next XOR2 A=state2_old B=state2_drop : next{u_csr_slave.state[2]} ^ state2_drop
drive u_csr_slave.state[2] state2_next : next{u_csr_slave.state[2]} ^ ({u_csr_slave.u_csr_rst_sync.q} & ~{u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ({u_csr_slave.state[0]} & ~port{csr_arvalid} | ~{u_csr_slave.state[0]} & ~(port{csr_awvalid} & port{csr_wvalid})) | {u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} & ~{u_csr_slave.csr_bvalid} & ~{u_csr_slave.csr_rvalid})
gate state1_next_n NAND2 A=state1_old B=respond_empty_n : ~(next{u_csr_slave.state[1]} & respond_empty_n)
gate state1_next INV A=state1_next_n : next{u_csr_slave.state[1]} & respond_empty_n
drive u_csr_slave.state[1] state1_next : next{u_csr_slave.state[1]} & ~({u_csr_slave.u_csr_rst_sync.q} & {u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ~{u_csr_slave.state[0]} & ~{u_csr_slave.csr_bvalid} & ~{u_csr_slave.csr_rvalid})
gate state0_next XOR2 A=state0_old B=accept_dropped : next{u_csr_slave.state[0]} ^ accept_dropped
drive u_csr_slave.state[0] state0_next : next{u_csr_slave.state[0]} ^ {u_csr_slave.u_csr_rst_sync.q} & ~{u_csr_slave.state[2]} & {u_csr_slave.state[1]} & ({u_csr_slave.state[0]} & ~port{csr_arvalid} | ~{u_csr_slave.state[0]} & ~(port{csr_awvalid} & port{csr_wvalid}))
