# ======================================================================
# handoff_extract.tcl
# Parasitics of a routed level at one corner
# ======================================================================

# For a corner that the final timing runs leave without a SPEF
source flow/common.tcl
set spef_file $::env(SPEF)

open_stage 10_route $corner
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
if {![file readable $spef_file] || [file size $spef_file] == 0} {
    error "extract: $spef_file is missing or empty"
}
