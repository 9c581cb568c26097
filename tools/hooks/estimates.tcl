# Estimates from the extraction rules

# Let placement and global-route estimates foretell the extracted wires, so that repair
# before routing aims at what sign-off extracts.
set_extraction_rules_file $::env(EXTRACTION_RULES)
