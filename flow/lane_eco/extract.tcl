# Lane ECO extraction

source flow/lane/libs.tcl

set database $::env(LANE_ECO_DB)
set stem $::env(LANE_ECO_SPEF_STEM)
read_db $database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef

# Scale the capacitance for the slow and fast corners
# The rule deck is nominal. As at sign-off, the slow corner reads 1.12 times
# the capacitance and the fast corner 0.88 times, through the unit line.
set file [open $stem.spef]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  error "extract: no '*C_UNIT 1 PF' line in $stem.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open ${stem}_$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $file
}
puts "extract: $stem.spef, ${stem}_slow.spef and ${stem}_fast.spef from $database"
