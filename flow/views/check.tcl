# Each view must be there, hold something and end as its format ends. A written SDC must also
# stand alone, so it may source no file and name no path or procedure of this machine.
set failed 0
proc miss {file reason} {
  puts "views: $file $reason"
  set ::failed 1
}

foreach file $argv {
  if {![file exists $file]} {
    miss $file "is missing"
    continue
  }
  set size [file size $file]
  if {$size == 0} {
    miss $file "is empty"
    continue
  }
  set stream [open $file rb]
  set head [read $stream 4096]
  seek $stream [expr {max(0, $size - 4096)}]
  set tail [read $stream]
  close $stream
  set text [string trimright $tail]
  set format [string range [file extension $file] 1 end]

  # FORMAT
  # A GDS opens with its HEADER record and ends with ENDLIB, which may be followed by padding.
  switch -- $format {
    gds { set whole [expr {[string range $head 0 3] eq "\x00\x06\x00\x02" && [string first "\x00\x04\x04\x00" $tail] >= 0}] }
    lef { set whole [string match "*END LIBRARY" $text] }
    lib { set whole [expr {[regexp {^\s*library\s*\(} $head] && [string match "*\}" $text]}] }
    v { set whole [expr {[regexp {(^|\n)\s*module\s} $head] && [string match "*endmodule" $text]}] }
    spef { set whole [expr {[string match {\*SPEF*} $head] && [string match {*\*END} $text]}] }
    sdc {
      set stream [open $file]
      set constraints [read $stream]
      close $stream
      set whole [regexp -line {^create_clock\s} $constraints]
    }
    default { set whole 0 }
  }
  if {!$whole} {
    miss $file "is not a whole $format file"
    continue
  }

  # STAND-ALONE CONSTRAINTS
  if {$format eq "sdc"} {
    set alone 1
    if {[regexp -line {^\s*source\s+(\S+)} $constraints match sourced]} {
      miss $file "sources $sourced"
      set alone 0
    }
    if {[regexp {(?:^|[\s\{\[\"])(/[A-Za-z0-9_.][^\s\}\]\"]*)} $constraints match path]} {
      miss $file "names the path $path"
      set alone 0
    }
    foreach helper {at_mean_arrival mean_clock_arrival clock_arrival::} {
      if {[string first $helper $constraints] >= 0} {
        miss $file "calls $helper"
        set alone 0
      }
    }
    if {!$alone} continue
  }
  puts [format "views: %-44s %12d bytes" $file $size]
}
exit $failed
