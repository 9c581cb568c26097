# Two spares of group 00 in use

# Take spare_g00_inv0 A and spare_g00_flop0 D off the group's tie
/^    - spare_g00_low ( spare_g00_tie L ) /s/ ( spare_g00_inv0 A )//
/( spare_g00_flop0 D ) ( spare_g00_flop1 D ) + USE SIGNAL$/s/ ( spare_g00_flop0 D )//

# Drive spare_g00_inv0 from net2496
/^    - net2496 ( rebuffer2496 Y ) /s/( rebuffer2496 Y )/( rebuffer2496 Y ) ( spare_g00_inv0 A )/

# Register the inverted net in spare_g00_flop0
s/^NETS 42421 ;$/NETS 42422 ;/
/^END NETS$/i\
    - spare_g00_inv0_y ( spare_g00_inv0 Y ) ( spare_g00_flop0 D ) + USE SIGNAL ;
