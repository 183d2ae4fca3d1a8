read_db $::env(TOP_IN)

# LEGALIZATION
detailed_placement -max_displacement {1000 1000}
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_OUT)
