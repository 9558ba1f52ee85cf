# Settings of the router that go beyond OpenROAD's commands, sourced by
# flow/setup.tcl after the wire values of the platform

# estimates from the extraction rules
set_extraction_rules_file $::platform_dir/IHP_rcx_patterns.rules

# The ECO step's repairs keep every cell where it stands, so that only the
# nets of new and resized cells are routed again.
set ::eco_repair_options {-skip_cell_moves}
