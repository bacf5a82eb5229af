# CLOCK GATES
# OpenSTA takes the ICG's clock to GCLK arcs only while their condition
# "(ENA) + (!ENA * SE)" holds, so with scan_en held at 1 in shift mode no
# edge passes the gate and the registers behind it go unclocked. The
# sign-off command times them from copies of the sequential libraries
# without that condition, and these sessions read the same copies.
proc timing_liberty_files {corner folder} {
  file mkdir $folder
  set files {}
  foreach file [liberty_files $corner] {
    if {![string match *_SEQ_* [file tail $file]]} {
      lappend files $file
      continue
    }
    set copy $folder/[file tail $file]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set stripped [regsub -all {(timing_type : combinational_(?:rise|fall);\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1}]
    if {$stripped eq $text} {
      error "[file tail $file] has no ICG clock condition to take out"
    }
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $stripped
    close $channel
    file rename -force $copy.[pid] $copy
    lappend files $copy
  }
  return $files
}
