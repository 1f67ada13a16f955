# Liberty timing model of one corner

proc fail {message} {
  puts "write_model: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set corner [setting VIEWS_CORNER]
set model [setting VIEWS_LIB_OUT]
foreach file [concat [setting VIEWS_ODB] [setting VIEWS_SPEF] [setting VIEWS_LIBS] [setting VIEWS_MODEL_SDC]] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# Load this corner alone, since a second corner in the session leaks into the arcs
puts "write_model: corner $corner"
read_db $::env(VIEWS_ODB)
suppress_message STA 1212
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

write_timing_model -library_name pcr_engine_$corner -cell_name pcr_engine $model

# Count what the model holds
set channel [open $model r]
set text [read $channel]
close $channel
set pins [regexp -all {\n\s*pin\s*\(} $text]
set arcs [regexp -all {\n\s*timing\s*\(} $text]
if {$pins == 0 || $arcs == 0} {
  fail "$model has $pins pins and $arcs timing groups"
}
puts "write_model: wrote $model, $pins pins, $arcs timing groups"
