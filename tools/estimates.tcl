# Wire estimates from the extraction rules

# The router's estimates then foretell its own extraction. From the
# technology LEF alone they gave 3.4 ns more setup slack at placement than
# the extracted routes did.
set_extraction_rules_file $::env(RC_MAX_RULES)
