# ============================================================================
# views_liberty.tcl : kit Liberty for timing the views
# ============================================================================

# ASAP7's clock gates state their enabled CLK to GCLK fall arc under a
# 'when'. Once SE or ENA is tied high, OpenSTA passes no rising edge
# through the gate, and in mode shift of run Layout 3 the registers behind
# the gates (7,027 of 8,928 clock pins) went untimed. The views are timed
# on run-time copies of the flop libraries without that condition, as
# sign-off times the block.
proc view_liberty_files {files folder} {
  file mkdir $folder
  set result {}
  foreach file $files {
    if {![string match *_SEQ_* [file tail $file]]} {
      lappend result $file
      continue
    }
    if {[file extension $file] ne ".lib"} {
      error "view_liberty_files: $file is not plain Liberty"
    }
    set handle [open $file r]
    set text [read $handle]
    close $handle

    set gates [regexp -all {cell \(ICG} $text]
    set mended [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended != $gates || !$gates} {
      error "view_liberty_files: $mended conditions taken out for $gates clock gates in $file"
    }

    set copy [file join $folder [file tail $file]]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend result $copy
  }
  return $result
}
