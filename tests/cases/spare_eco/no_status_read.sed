# Spare patch that leaves status bit 3 on its released next value
/^drive u_register_block.access_read_data\[3\] /d
