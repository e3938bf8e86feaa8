# Final DEF of the top

# Write it from the final database, which still holds the M7 reservation's
# blockages that the flow's own DEF leaves out
read_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(DEF_OUT)
puts "final DEF: wrote $::env(DEF_OUT)"
