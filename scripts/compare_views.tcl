lassign $argv folder bound
set corners {slow typical fast}
set passed 0
set failed 0

proc verdict {ok message} {
  if {$ok} {
    incr ::passed
    puts "pass  $message"
  } else {
    incr ::failed
    puts "FAIL  $message"
  }
}

proc read_table {file} {
  if {![file exists $file]} {
    return -code error "no table $file"
  }
  set handle [open $file]
  set rows [dict create]
  set untimed {}
  foreach line [split [read $handle] \n] {
    switch -- [lindex $line 0] {
      group {
        set key "[lindex $line 1] [lindex $line 2]"
        dict set rows $key [dict create ports [lindex $line 4] {*}[lrange $line 5 end]]
      }
      untimed {
        lappend untimed [lindex $line 1]
      }
    }
  }
  close $handle
  return [list $rows [lsort $untimed]]
}

proc number {value} {
  expr {[string is double -strict $value] ? $value : "none"}
}

foreach corner $corners {
  if {[catch {lassign [read_table $folder/flat_$corner.txt] flat flat_untimed} message] ||
      [catch {lassign [read_table $folder/model_$corner.txt] model model_untimed} message]} {
    verdict 0 "$corner: $message"
    continue
  }
  if {![dict size $flat]} {
    verdict 0 "$corner: no port group in the flat table"
    continue
  }
  verdict [expr {$flat_untimed eq $model_untimed}] \
    "$corner: the same [llength $flat_untimed] ports without a path in both views"

  puts [format "%-8s %-16s %-4s %8s %8s %8s %8s %8s %8s %8s %8s" $corner group dir \
    setup setup_ch model gap hold hold_ch model gap]
  dict for {key row} $flat {
    if {![dict exists $model $key]} {
      verdict 0 "$corner $key: missing from the model's table"
      continue
    }
    set other [dict get $model $key]
    if {[dict get $row ports] != [dict get $other ports]} {
      verdict 0 "$corner $key: [dict get $row ports] ports flat, [dict get $other ports] in the model"
      continue
    }
    set line [format "%-8s %-16s %-4s" $corner [lindex $key 0] [lindex $key 1]]
    foreach side {setup hold} {
      set signoff [number [dict get $row $side]]
      set chip [number [dict get $row ${side}_unshared]]
      set modelled [number [dict get $other $side]]
      if {$chip eq "none" || $modelled eq "none"} {
        verdict [expr {$chip eq $modelled}] "$corner $key $side: flat $chip, model $modelled"
        append line [format " %8s %8s %8s %8s" $signoff $chip $modelled -]
        continue
      }
      set gap [expr {$modelled - $chip}]
      append line [format " %8.1f %8.1f %8.1f %8.1f" $signoff $chip $modelled $gap]
      verdict [expr {abs($gap) <= $bound}] \
        [format "%s %s %s: model %.1f ps against flat %.1f ps, gap %.1f ps, bound %s ps" $corner $key $side $modelled $chip $gap $bound]
    }
    puts $line
  }
}

puts "check_views: $passed passed, $failed failed"
exit [expr {$failed > 0}]
