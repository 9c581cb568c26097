# Spare patch whose idle flag waits for the output buffer but not for vtx_tvalid
s/^gate output_empty NOR2 A=count_any B=valid : .*$/gate output_empty NOR2 A=count_any B=count_any : ~{u_output.fifo_count[0]} \& ~{u_output.fifo_count[1]}/
/^drive u_register_block.idle /s/ & ~{u_output.vtx_tvalid}$//
