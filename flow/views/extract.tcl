# Routed parasitics

proc fail {message} {
  puts "extract: FAIL $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_RULES VIEWS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_RULES)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

puts "extract: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)

# Extract with the one rule set of the seven-layer platform
puts "extract: rules $::env(VIEWS_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
puts "extract: wrote $::env(VIEWS_SPEF)"
