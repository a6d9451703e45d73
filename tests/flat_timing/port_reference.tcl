# The port budgets count from the register nearest the mean clock arrival.
# With the partitions' netlists linked, their registers join that mean, so
# a flat session would time the ports against another register than the
# top's own session with the partitions' views. The view session writes the
# registers that it took, and the flat session reads the constraints with
# those registers named.

proc write_port_references {file} {
  if {![array exists ::clock_arrival::chosen]} {
    error "the constraints chose no reference register"
  }
  set out [open $file w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $out "$clock $pin"
  }
  close $out
}

proc read_sdc_with_references {sdc file work} {
  set references [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2} {
      error "unparsed line in $file: $line"
    }
    dict set references {*}$line
  }
  close $in
  set in [open $sdc]
  set text [read $in]
  close $in
  set count 0
  dict for {clock pin} $references {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $found] != 1} {
      error "reference register $pin of $clock is not in this design"
    }
    set ::port_reference($clock) $found
    set words "\[list -clock $clock -reference_pin \$::port_reference($clock)\]"
    incr count [regsub -all "\\\[at_mean_arrival $clock\\\]" $text $words text]
  }
  if {$count == 0 || [regexp {at_mean_arrival} $text]} {
    error "$sdc: the reference registers of $file do not replace every at_mean_arrival"
  }
  set copy $work/[file rootname [file tail $sdc]]_referenced.sdc
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  read_sdc $copy
}
