# Extraction whose parasitics the timer then uses directly (an option of the layout tool's own)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
