source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Revision 1 on revision 0's final database, by spare cells and metal alone, in three sessions:
# edit reconnects the spares and clears the wires of every net it touched, route routes those nets in a
# scratch database in which every other net is held as special wiring, and final reads the spliced DEF.
set session [setting_from_env REVISION1_SESSION edit]
set start_db [setting_from_env REVISION1_START $root_dir/build/flow/6_final.odb]
set edits_file [setting_from_env REVISION1_EDITS $flow_dir/edits.tsv]
set revision1_layers M2-M5              ;# M6 to M9 stay as released

# Names in the database keep the escapes of the netlist's names, as in g_lane\[0\].u_lane; an unescaped
# bracket would read as a bus index in the netlist and in parasitics written from it.
proc escaped {name} {
  return [string map {"\\" "\\" "\[" "\\\[" "\]" "\\\]"} $name]
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# EDIT
if {$session eq "edit"} {
  read_libraries
  read_db $start_db
  set block [ord::get_db_block]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  set changed {}
  foreach line [read_lines $edits_file] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      net {
        set name [escaped [lindex $fields 1]]
        if {[$block findNet $name] ne "NULL"} {
          error "revision 1: net $name exists already"
        }
        odb::dbNet_create $block $name
        dict set changed $name 1
      }
      connect {
        lassign [lrange $fields 1 end] inst_name pin net_name
        set inst_name [escaped $inst_name]
        set net_name [escaped $net_name]
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
          error "revision 1: no instance $inst_name or no net $net_name"
        }
        # The spare gates and their tie nets were kept from repair by dont-touch.
        $inst setDoNotTouch 0
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          dict set changed [$old getName] 1
          $old setDoNotTouch 0
          $iterm disconnect
        }
        $iterm connect $net
        dict set changed $net_name 1
      }
      rename {
        lassign [lrange $fields 1 end] old_name new_name
        set old_name [escaped $old_name]
        set new_name [escaped $new_name]
        set inst [$block findInst $old_name]
        if {$inst eq "NULL" || [$block findInst $new_name] ne "NULL"} {
          error "revision 1: cannot rename $old_name to $new_name"
        }
        $inst rename $new_name
      }
      default {
        error "revision 1: unknown edit: $line"
      }
    }
  }

  # Only connections change: every cell keeps its master, place and orientation.
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      continue
    }
    if {[dict get $masters_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  if {$moved > 0 || [llength [$block getInsts]] != [dict size $masters_before]} {
    error "revision 1: $moved cells changed master or place, or the cell count changed"
  }

  # A touched net is routed again from nothing.
  set channel [open $flow_dir/changed_nets.txt w]
  foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $channel $name
  }
  close $channel
  puts "revision 1: [dict size $changed] nets touched"
  write_db $flow_dir/7_edit.odb
  write_def $flow_dir/7_edit.def
}

# ROUTE
# The router moves neighbouring wires and clock trunks when it routes in a full database, so every net
# that the edits did not touch is made special here, with its wires and vias as fixed shapes. The scratch
# database reads the DEF, since the router cannot start from the database file.
if {$session eq "route"} {
  read_libraries
  read_def $flow_dir/7_edit.def
  set block [ord::get_db_block]
  set changed {}
  foreach name [read_lines $flow_dir/changed_nets.txt] {
    dict set changed $name 1
  }

  set held 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
      continue
    }
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
          set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
          foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                             [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
          }
        } else {
          lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    if {[llength $boxes] > 0} {
      set special [odb::dbSWire_create $net ROUTED]
      foreach box $boxes {
        odb::dbSBox_create $special {*}$box NONE
      }
    }
    incr held
  }
  puts "revision 1: $held nets held as special wiring, [dict size $changed] nets to route"

  set_routing_layers -signal $revision1_layers -clock $revision1_layers
  set overflow [global_route_overflow -verbose]
  if {$overflow > 0} {
    error "revision 1: $overflow global routing overflow"
  }
  detailed_route -output_drc [report_file 7_route_drc.rpt] -droute_end_iter $droute_iterations -verbose 1
  set violations [marker_count [report_file 7_route_drc.rpt]]
  puts "revision 1: $violations router markers"
  if {$violations > 0} {
    error "revision 1: the changed nets route with $violations markers"
  }
  write_def $flow_dir/7_route.def
}

# FINAL
# The spliced DEF holds revision 0's wiring and the changed nets' new wiring. Outputs, parasitics and
# timing follow the final stage of revision 0.
if {$session eq "final"} {
  read_corner_libraries
  read_def $flow_dir/7_splice.def
  set block [ord::get_db_block]
  global_connect
  check_placement -verbose

  write_db $flow_dir/6_final.odb
  write_def $flow_dir/6_final.def
  write_verilog $flow_dir/6_final.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/6_final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/6_final.spef
  }

  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc $flow_dir/6_final.sdc
  report_mode_timing 6_final func

  # NEW PATHS
  # Setup at the slow corner and hold at the fast one at every endpoint that the edits reached: the new
  # registers' data and scan inputs, and the data and scan inputs that they rewired.
  set endpoints {}
  foreach line [read_lines $edits_file] {
    lassign [split $line "\t"] kind inst_name pin net_name   ;# a rename gives the old and the new name
    if {$kind eq "connect" && $pin in {D SI} && ![string match "spare_*" $inst_name]} {
      lappend endpoints "$inst_name/$pin"
    }
    if {$kind eq "rename"} {
      lappend endpoints "$pin/D" "$pin/SI"
    }
  }
  set endpoints [lsort -unique $endpoints]
  proc report_new_paths {channel mode endpoints} {
    foreach endpoint $endpoints {
      set pin [get_pins $endpoint]
      if {[llength $pin] != 1} {
        error "revision 1: no pin $endpoint"
      }
      # A scan input has no path in the functional mode, where scan_en is held at 0.
      set figures {}
      foreach {side corner} {max slow min fast} {
        if {[catch {find_timing_paths -to $pin -path_delay $side -scenes $corner} paths] || [llength $paths] == 0} {
          lappend figures -
        } else {
          lappend figures [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
      }
      puts $channel [format "%-48s %-5s %9s %9s" $endpoint $mode {*}$figures]
    }
  }
  set new_paths [open [report_file 7_new_paths.rpt] w]
  puts $new_paths [format "%-48s %-5s %9s %9s" endpoint mode setup_ps hold_ps]
  report_new_paths $new_paths func $endpoints

  set_mode shift
  set sdc_file $shift_sdc_file
  read_constraints
  set_propagated_clock [all_clocks]
  report_mode_timing 6_final shift
  report_new_paths $new_paths shift $endpoints
  close $new_paths

  set summary [open [report_file 6_final_summary.rpt] w]
  foreach mode {func shift} {
    foreach {key value} [dict get $mode_timing $mode] {
      puts $summary [format "%s_%s %.1f" $mode $key $value]
    }
  }
  puts $summary [stage_figures]
  close $summary

  # A round is taken only with setup met at the slow corner and hold at the fast one, in both modes.
  foreach mode {func shift} {
    foreach key {setup_wns_ps hold_wns_ps} {
      if {[dict get $mode_timing $mode $key] < 0} {
        error "revision 1: $mode $key [dict get $mode_timing $mode $key]"
      }
    }
  }
}
