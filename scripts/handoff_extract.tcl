# Usage: SCRIPT_ARGS="DATABASE RULES OUTPUT.spef" openroad -exit scripts/handoff_extract.tcl
# Extracts the routed database with the kit's rules, as the final stage and sign-off do. The kit has
# one set of rules, so the same parasitics serve every corner.
lassign $::env(SCRIPT_ARGS) database rules output
read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $output
