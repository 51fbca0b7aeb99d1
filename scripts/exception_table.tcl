source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# SESSION
set mode [setting_from_env EXCEPTION_MODE func]
set table_dir [setting_from_env EXCEPTION_DIR $root_dir/build/exception_table]
if {$mode ni {func shift table}} {
  error "EXCEPTION_MODE must be func, shift or table, not '$mode'"
}

# ENDPOINT GROUPS
# Bit and generate indices become [*]. A register keeps its hierarchy as the
# group and its name without the synthesis suffix as the register.
proc endpoint_row {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub -all {\[\d+\]} $name {[*]} group
    return [list port $group - -]
  }
  set instance [get_full_name [$pin instance]]
  set pin_name [string range $name [string length $instance]+1 end]
  regsub -all {\[\d+\]} $instance {[*]} pattern
  set master [get_property [$pin instance] ref_name]
  if {$master eq $::sram_master} {
    return [list SRAM $pattern - $pin_name]
  }
  if {[string match ICG* $master]} {
    return [list "clock gate" [regsub {\.u_icg$} $pattern {}] - $pin_name]
  }
  if {![regexp {^(.*)\.([^.]+)$} $pattern -> group register]} {
    set group .
    set register $pattern
  }
  set kind "register"
  if {[regexp {\$_(\w+?)_} $register -> cell]} {
    set kind [expr {[string match SDFF* $cell] ? "sync reset" : "no reset"}]
    regsub {\$.*$} $register {} register
  }
  return [list $kind $group $register $pin_name]
}

# TABLE OF BOTH MODES
# Each mode's session lists the endpoints of its exceptions, and this step
# counts them by exception and group.
if {$mode eq "table"} {
  set rows {}
  foreach part {func shift} {
    set file $table_dir/$part.tsv
    if {![file isfile $file]} {
      error "missing file: $file"
    }
    set channel [open $file]
    set header [gets $channel]
    if {$header ne [join {mode exception side endpoint clock kind group register pin} \t]} {
      error "$file: unexpected header '$header'"
    }
    set count 0
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 9} {
        error "$file: cannot parse '$line'"
      }
      lappend rows $fields
      incr count
    }
    close $channel
    if {$count == 0} {
      error "$file lists no endpoint"
    }
  }

  set commands {}
  set sources {}
  foreach part {func shift} {
    set file $table_dir/commands_$part.tsv
    if {![file isfile $file]} {
      error "missing file: $file"
    }
    set channel [open $file]
    lappend sources [join [lrange [split [gets $channel] \t] 1 end] ", "]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] label text
      dict set commands $label $text
    }
    close $channel
  }

  set exceptions {}
  set by_group {}
  set by_register {}
  set distinct {}
  foreach row $rows {
    lassign $row part exception side endpoint clock kind group register pin
    dict incr exceptions $exception
    dict set modes $exception $part
    dict incr by_group [join [list $exception $clock $kind $group $pin] \t]
    dict incr by_register [join [list $exception $clock $kind $group $register $pin] \t]
    dict set distinct $part $side $endpoint 1
    dict set distinct $part any $endpoint 1
  }

  set text [open $table_dir/exception_table.txt w]
  puts $text "Exceptions and the endpoints they cover"
  foreach source $sources {
    puts $text $source
  }
  puts $text ""
  puts $text "== Exceptions"
  puts $text [format "%-22s %-6s %9s  %s" Exception Mode Endpoints Command]
  set sum {}
  foreach exception [lsort -dictionary [dict keys $commands]] {
    if {![dict exists $exceptions $exception]} {
      error "$exception has no endpoint in the listings"
    }
    set count [dict get $exceptions $exception]
    puts $text [format "%-22s %-6s %9d  %s" $exception [dict get $modes $exception] $count \
                  [dict get $commands $exception]]
    dict incr sum [dict get $modes $exception] $count
  }
  foreach part {func shift} {
    puts $text [format "%-29s %9d" "sum, $part" [dict get $sum $part]]
  }
  puts $text [format "%-29s %9d" "sum, both modes" [expr {[dict get $sum func] + [dict get $sum shift]}]]
  puts $text ""
  puts $text "== Distinct endpoints"
  puts $text [format "%-8s %7s %7s %7s" Mode max min any]
  foreach part {func shift} {
    puts $text [format "%-8s %7d %7d %7d" $part {*}[lmap side {max min any} {dict size [dict get $distinct $part $side]}]]
  }
  puts $text ""

  puts $text "== By exception and group"
  puts $text [format "%-20s %-9s %-11s %-44s %-4s %9s" Exception Clock Kind Group Pin Endpoints]
  foreach key [lsort -dictionary [dict keys $by_group]] {
    puts $text [format "%-20s %-9s %-11s %-44s %-4s %9d" {*}[split $key \t] [dict get $by_group $key]]
  }
  puts $text ""
  puts $text "== By exception and register"
  puts $text [format "%-20s %-9s %-11s %-40s %-24s %-4s %9s" Exception Clock Kind Group Register Pin Endpoints]
  foreach key [lsort -dictionary [dict keys $by_register]] {
    puts $text [format "%-20s %-9s %-11s %-40s %-24s %-4s %9d" {*}[split $key \t] [dict get $by_register $key]]
  }
  close $text
  puts "table $table_dir/exception_table.txt"
  exit
}

# DESIGN
# Release 1.2 kept only the DEF of its layouts, so a DEF is read as well as a
# database. Which endpoints a path reaches does not depend on its delays, so
# no parasitics are read.
set database [setting_from_env EXCEPTION_DB $flow_dir/6_final.odb]
if {![file isfile $database]} {
  error "missing file: $database"
}
if {$mode eq "shift"} {
  set sdc_file $shift_sdc_file
}
set sdc_file [setting_from_env EXCEPTION_SDC $sdc_file]
puts "mode $mode, layout $database, constraints $sdc_file"
read_libraries
switch -glob $database {
  *.odb { read_db $database }
  *.def { read_def $database }
  default { error "$database is neither a database (.odb) nor a DEF" }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "$database holds no placed cells"
}

# EXCEPTIONS AS WRITTEN
# Each complete command of the constraints that starts with an exception
# command is one exception, named by file and first line. The constraints
# run the same commands when read, and the two counts must agree, so an
# exception set from a loop or another file cannot go unlisted.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
set written {}
set channel [open $sdc_file]
set number 0
set command ""
while {[gets $channel line] >= 0} {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set words [string trim $command]
  if {[regexp {^(\w+)} $words -> name] && $name in $exception_commands} {
    lappend written [list "[file tail $sdc_file]:$first" [string map {\\\n " "} $words]]
  }
  set command ""
}
close $channel
if {$command ne ""} {
  error "$sdc_file ends inside a command"
}

set applied 0
foreach name $exception_commands {
  rename ::$name ::table_plain_$name
  proc ::$name {args} [format {
    incr ::applied
    uplevel 1 [list ::table_plain_%1$s {*}$args]
  } $name]
}
set ::clock_tree_built 1
read_constraints
foreach name $exception_commands {
  rename ::$name {}
  rename ::table_plain_$name ::$name
}
set_propagated_clock [all_clocks]
if {$applied != [llength $written]} {
  error "$sdc_file applies $applied exceptions but holds [llength $written] exception commands"
}

# Each written command is run once more with its command replaced, which
# gives its options and the objects of its own queries.
foreach name $exception_commands {
  rename ::$name ::table_plain_$name
  proc ::$name {args} [format {
    set ::captured [list %1$s $args]
  } $name]
}
set exceptions {}
foreach entry $written {
  lassign $entry label text
  set ::captured ""
  set failed [catch {uplevel #0 $text} message]
  if {$failed || $::captured eq ""} {
    error "$label: cannot parse '$text' ($message)"
  }
  lappend exceptions [list $label $text {*}$::captured]
}
foreach name $exception_commands {
  rename ::$name {}
  rename ::table_plain_$name ::$name
}

# PATH FILTERS
# The from, through and to objects of the exception, and the sides it
# covers: a bound covers its own side, a false or multicycle path the sides
# that its -setup and -hold options name, or both.
proc exception_terms {command arguments} {
  set filters {}
  set sides {}
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend filters $word [lindex $arguments [incr index]]
      }
      -setup { lappend sides max }
      -hold { lappend sides min }
      -ignore_clock_latency - -reset_path - -start - -end - -rise - -fall {}
      default {
        if {![string is double -strict $word]} {
          error "unexpected word '$word' in $command"
        }
      }
    }
    incr index
  }
  if {[llength $filters] == 0} {
    error "$command names no -from, -through or -to objects"
  }
  if {$command eq "set_max_delay"} {
    set sides max
  } elseif {$command eq "set_min_delay"} {
    set sides min
  } elseif {[llength $sides] == 0} {
    set sides {max min}
  }
  return [list $filters $sides]
}

proc covered_ends {filters side} {
  return [find_timing_paths -path_delay $side {*}$filters -group_path_count 100000000 -endpoint_path_count 1]
}

# ENDPOINTS
# Bounds are traced first, with every exception in place, and a traced end
# must be bound by a path delay. False paths hide their own paths from the
# search, so every false path is unset before they are traced: the
# endpoints of each are those that its paths would check without it.
file mkdir $table_dir
set listing [open $table_dir/$mode.tsv w]
puts $listing [join {mode exception side endpoint clock kind group register pin} \t]
set commands [open $table_dir/commands_$mode.tsv w]
puts $commands [join [list layout $mode $database $sdc_file] \t]
set empty {}
foreach pass {bounds false_paths} {
  if {$pass eq "false_paths"} {
    foreach exception $exceptions {
      lassign $exception label text command arguments
      if {$command eq "set_false_path"} {
        unset_path_exceptions {*}$arguments
      }
    }
  }
  foreach exception $exceptions {
    lassign $exception label text command arguments
    if {($pass eq "false_paths") != ($command eq "set_false_path")} {
      continue
    }
    lassign [exception_terms $command $arguments] filters sides
    puts $commands "$label\t$text"
    set total 0
    foreach side $sides {
      foreach end [covered_ends $filters $side] {
        if {$command in {set_max_delay set_min_delay} && ![$end is_path_delay]} {
          error "$label: [get_full_name [get_property $end endpoint]] is reached but not bound by a path delay"
        }
        set pin [get_property $end endpoint]
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
        puts $listing [join [list $mode $label $side [get_full_name $pin] $clock {*}[endpoint_row $pin]] \t]
        incr total
      }
    }
    puts "$label: $total endpoints ($sides)"
    if {$total == 0} {
      lappend empty $label
    }
  }
}
close $listing
close $commands
if {[llength $empty] > 0} {
  error "exceptions that match no path: [join $empty {, }]"
}
