# Wire estimates of a level that names WIRE_ESTIMATE_RULES, from the clock
# tree stage on: the level's own values first (LEVEL_LAYER_PARASITICS_FILE),
# then the router's forecast of extraction by the rules that the final
# extraction and sign-off use. With -flow the rules stay in force when a
# platform script sets wire values again.
source $::env(LEVEL_LAYER_PARASITICS_FILE)
set_extraction_rules_file -flow $::env(WIRE_ESTIMATE_RULES)
