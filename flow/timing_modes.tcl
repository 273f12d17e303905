# Both modes at both corners, as sign-off times them

namespace eval aoa_eco {
  # Scenes as sign-off names them: mode and corner
  variable scenes {slow {func SS} fast {func FF} shift_slow {shift SS} shift_fast {shift FF}}
  variable begin [clock seconds]
}

# Both corners in both modes, the database and the layer RC
proc aoa_eco::open_design {odb rc_file} {
  set ::env(SLOW_LIB_FILES) [gate_views $::env(SLOW_LIB_FILES)]
  set ::env(FAST_LIB_FILES) [gate_views $::env(FAST_LIB_FILES)]

  # The functional mode is named before the corners are defined, so that they
  # belong to it. Naming a mode later deletes the default mode and leaves its
  # corners without constraints.
  set_mode func
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  source $::env(PLATFORM_TCL)
  read_db $odb
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

  # set_mode does not return to a mode that exists, but the command scene does.
  sta::set_cmd_scene slow
  set_thread_count $::env(NUM_CORES)
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The estimator keeps wire RC for each scene, so the RC is read once all
  # four exist (before that, the shift scenes crash it).
  source $rc_file
  source $::env(FASTROUTE_TCL)
}

# OpenSTA passes no clock through an ICG whose test enable is held at 1, as
# shift mode holds it, so the registers behind it would go untimed. As in
# sign-off, the condition on the ICG's clock arc is dropped, in run-time copies
# of the sequential views.
proc aoa_eco::gate_views {files} {
  set folder $::env(OBJECTS_DIR)/eco_liberty
  file mkdir $folder
  set result {}
  foreach file $files {
    if {![string match *_SEQ_* [file tail $file]]} {
      lappend result $file
      continue
    }
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    set kept {}
    set arc 0
    set dropped 0
    foreach line $lines {
      if {[regexp {timing_type : combinational} $line]} {
        set arc 1
      } elseif {$arc && [regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $line]} {
        set arc 0
        incr dropped
        continue
      } elseif {[regexp {^\s*(cell_|rise_|fall_)} $line]} {
        set arc 0
      }
      lappend kept $line
    }
    if {$dropped == 0} {
      utl::error FLW 979 "ECO: no ICG clock arc found in $file"
    }
    set copy $folder/[file tail $file]
    set output [open $copy w]
    puts -nonewline $output [join $kept \n]
    close $output
    lappend result $copy
  }
  return $result
}

# Parasitics of a routed database, extracted with OpenRCX in a session of its
# own: extraction rewrites the wires it reads, and detailed routing in the same
# session then lost nets that nobody had touched (pin not visited, on a test
# block). One SPEF serves every scene, since the rules hold a single process
# corner, as in sign-off, and the corners differ in their libraries only.
proc aoa_eco::extract {odb rules spef} {
  set start [clock seconds]
  if {[catch {exec env AOA_ODB=$odb AOA_RCX_RULES=$rules AOA_SPEF=$spef \
        $::env(OPENROAD_EXE) -no_init -no_splash -exit flow/eco_extract.tcl >@ stdout 2>@ stderr} message]
      || ![file exists $spef]} {
    utl::error FLW 1050 "ECO: extraction of $odb failed: $message"
  }
  read_spef $spef
  report_parasitic_annotation
  utl::info FLW 978 "ECO: parasitics of $odb extracted with $rules in [expr {[clock seconds] - $start}] s"
}

# The SDC once for each mode, as sign-off reads it
proc aoa_eco::read_modes {sdc} {
  set ::clock_tree_built 1
  foreach {mode scene} {func slow shift shift_slow} {
    sta::set_cmd_scene $scene
    set ::env(SIGNOFF_MODE) $mode
    # The clock-arrival helper refuses a second input delay with a reference
    # pin on a port, to avoid an OpenSTA crash when one is replaced. Each mode
    # has constraints of its own, so nothing is replaced here.
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    read_sdc $sdc
  }
  sta::set_cmd_scene slow
  unset ::env(SIGNOFF_MODE)
}

# Worst slack, failing endpoints and their total for each scene, with the
# removal and recovery checks apart, and the electrical misses
proc aoa_eco::report {label} {
  variable scenes
  variable begin
  utl::info FLW 974 "ECO timing, $label, after [expr {([clock seconds] - $begin) / 60}] min"
  foreach {scene title} $scenes {
    set line "ECO slack, $label, $title:"
    foreach {side check async} {max setup recovery min hold removal} {
      set worst [dict create]
      set counts [dict create $check 0 $async 0]
      set totals [dict create $check 0.0 $async 0.0]
      foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set role [expr {[$end check_role] eq $async ? $async : $check}]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
          dict set worst $role $slack
        }
      }
      foreach end [find_timing_paths -scenes $scene -path_delay $side -slack_max 0.0 \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set role [expr {[$end check_role] eq $async ? $async : $check}]
        dict incr counts $role
        dict set totals $role [expr {[dict get $totals $role] + [sta::time_sta_ui [$end slack]]}]
      }
      foreach role [list $check $async] {
        if {[dict exists $worst $role]} {
          append line [format " %s %.1f ps (%d ends, %.0f ps)," $role [dict get $worst $role] \
            [dict get $counts $role] [dict get $totals $role]]
        }
      }
    }
    puts [string trimright $line ,]
  }
  set slew [sta::max_slew_violation_count]
  puts "ECO electrical, $label: $slew pins over their slew limit,\
    [sta::max_capacitance_violation_count] over their capacitance limit"
  if {$slew > 0} {
    report_check_types -max_slew -violators -max_count 5 -digits 1
  }
}

# Removal misses that hold repair leaves: one more delay buffer ahead of the
# failing reset pins in each round
proc aoa_eco::repair_removal {margin buffer_cell} {
  set inserted 0
  for {set round 1} {$round <= 10} {incr round} {
    set loads [dict create]
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      if {[$end check_role] eq "removal"} {
        set pin [$end pin]
        dict lappend loads [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
      }
    }
    if {[dict size $loads] == 0} {
      utl::info FLW 976 "ECO: removal met with $margin ps to spare, $inserted delay buffers inserted"
      return $inserted
    }
    dict for {net pins} $loads {
      incr inserted
      insert_buffer -buffer_cell $buffer_cell -load_pins [lsort -unique $pins] \
        -buffer_name eco_removal_buffer -net_name eco_removal_net
      puts "ECO removal: buffer $inserted ahead of [llength [lsort -unique $pins]] pins on $net"
    }
  }
  utl::error FLW 977 "ECO: removal still missed after $inserted delay buffers"
}

