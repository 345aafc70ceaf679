# Top extraction of the routed database

source flow/top/libs.tcl
set stem $::env(TOP_EXTRACT_STEM)
read_db $build/$stem.odb

# Extract in a session of its own
# With extraction and a detailed route in one session, the router stopped on
# diagonal wires at pins off the track grid (DRT-1010).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stem.spef

# Scale the capacitance for the slow and fast corners
# The rule deck is nominal. As at sign-off, the slow corner reads 1.12 times
# the capacitance and the fast corner 0.88 times, through the unit line.
set file [open $build/$stem.spef]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  error "extract: no '*C_UNIT 1 PF' line in $build/$stem.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $build/${stem}_$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $file
}
puts "extract: wrote $build/$stem.spef, ${stem}_slow.spef and ${stem}_fast.spef"
