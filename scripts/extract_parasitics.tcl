source flow/setup.tcl
source scripts/timing_session.tcl
read_db $database
write_extracted_spef $spef_out
puts "parasitics of $database written to $spef_out"
