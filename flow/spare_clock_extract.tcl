# Extraction of the clock change's input

source flow/spare_setup.tcl
read_db $::env(CLOCK_INPUT)

# Extract the routed wires
# The platform's rules hold a single RC model, so one file serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CLOCK_SPEF)
puts "spare_clock: extracted $::env(CLOCK_INPUT) into $::env(CLOCK_SPEF)"
