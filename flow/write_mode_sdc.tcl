# Constraints of one mode for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the mode twice, the second time with the tree's clocks propagated,
# so that each port budget names the register that its mean arrival picks
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)

# Name the board's driving cell without the corner's library, so that the
# constraints read at every corner
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(SDC_OUT) w]
puts -nonewline $file $text
close $file
puts "mode constraints: [file tail $::env(MODE_SDC)] written to $::env(SDC_OUT)"
