# Constraints of a finished level

source flow/platform.tcl
read_db $::env(FLOW_INPUT)

# Read the level's constraints in the mode that SDC_MODE selects, as the
# finish stage does, so that the port budgets count from the same register
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write them out with every budget resolved, since the source reads the
# mode from the environment and sources the sign-off's clock arrival procedures
set output $::env(FLOW_OUTPUT)
file mkdir $output
write_sdc -no_timestamp $output/$level.sdc
puts "wrote $output/$level.sdc"
