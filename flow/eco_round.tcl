# ECO round on a routed database, shared by the timing ECO and the kit-update ECO

source flow/timing_modes.tcl

namespace eval aoa_eco {
  variable start_cells
  variable start_pins

  # The flow's 15 ps hold margin covers wires estimated before routing. Here
  # every net but the changed ones is extracted, and on run m4 that margin took
  # 3,400 hold buffers against 127 failing endpoints, 5 ps took 230.
  variable hold_margin 5

  # Electrical repair works on estimated wires for the nets that it changes,
  # and the round routes the whole block again. With 10% the kit ECO's first
  # round on run m15 left two pins 10.7 and 18.5 ps over the 320 ps limit once
  # routed, so the rounds keep the 25% that the repair at global route keeps.
  # Pins within this share of the limit are repaired too, in percent.
  variable slew_margin 25

  # Twins change no wire, so their repairs keep only this much to spare.
  variable twin_margin 5

  # Last iteration of the ECO's detailed routing. The flow's own routing
  # stops after iteration 6 (flow/route.mk) for its run time; on run m15 it
  # reached no violation at iteration 4, but the final stage's routing of the
  # whole block ended iteration 6 with 6 spacing violations (signal wires
  # against supply vias on M2 and M3), the same 6 as after iteration 5. The
  # iterations after the first few work only around what is left, about a
  # minute each here, and the router stops as soon as none is left.
  variable drt_end_iteration 30
}

# Endpoints that fail, over every scene
proc aoa_eco::failing {side} {
  variable scenes
  set ends [dict create]
  foreach {scene title} $scenes {
    foreach end [find_timing_paths -scenes $scene -path_delay $side -slack_max 0.0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ends [get_full_name [$end pin]] 1
    }
  }
  return [dict size $ends]
}

# Cells of the data path that ends at an endpoint pin, traced back through
# each cell's input with the least hold slack, up to a register or a port.
# Path objects from the timer are not used here: held across timing updates
# they crashed the session.
proc aoa_eco::hold_path_cells {iterm} {
  set cells {}
  for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      break
    }
    lappend cells [$inst getName]
    set iterm NULL
    set worst 1e9
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins "[$inst getName]/[[$input getMTerm] getName]"] slack_min]
      if {$slack ne "" && [string is double $slack] && $slack < $worst} {
        set worst $slack
        set iterm $input
      }
    }
  }
  return $cells
}

# Hold misses mended by slower threshold-voltage twins on their data paths.
# A twin keeps the outline and pins, so the wires stand and the block needs no
# new routing. A cell is swapped only where the worst setup path through it
# keeps setup_floor to spare. Returns the cells swapped.
proc aoa_eco::repair_hold_by_vt {margin setup_floor} {
  variable scenes
  set block [ord::get_db_block]
  set swapped [dict create]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set endpoints [dict create]
    foreach {scene title} $scenes {
      foreach end [find_timing_paths -scenes $scene -path_delay min -slack_max $margin \
          -group_path_count 1000 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [$end pin]]
        if {$iterm ne "NULL"} {
          dict set endpoints $iterm 1
        }
      }
    }
    if {[dict size $endpoints] == 0} {
      break
    }
    set changed 0
    foreach endpoint [dict keys $endpoints] {
      foreach name [hold_path_cells $endpoint] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[dict exists $swapped $name] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
          continue
        }
        set twin [expr {$vt eq "SL" ? "${stem}L" : "${stem}R"}]
        if {[[ord::get_db] findMaster $twin] eq "NULL"} {
          continue
        }
        set legal 1
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern $twin]} {
            set legal 0
          }
        }
        set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
        set slack [get_property $output slack_max]
        if {!$legal || $slack eq "" || ![string is double $slack] || $slack < $setup_floor} {
          continue
        }
        # The database swaps the master, as the kit ECO's twins do; the
        # timer's replace_cell crashed the next timing report on run m15.
        if {![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
          continue
        }
        dict set swapped $name $twin
        incr changed
        break
      }
    }
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 980 "ECO: [dict size $swapped] cells on hold paths swapped for slower twins"
  return [dict keys $swapped]
}

# Repair that keeps every outline, pin and wire: setup by faster
# threshold-voltage twins, then hold by slower ones. Returns the cells whose
# master changed, each for a twin of the same outline and pins.
proc aoa_eco::repair_by_twins {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  if {[failing max] > 0} {
    repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 -verbose
  }
  repair_hold_by_vt $hold_margin $setup_margin
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name] || [dict get $before $name] eq $master} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem] || ![string match "${stem}*" [dict get $before $name]]
        || ![regexp {_ASAP7_75t_(SL|L|R)$} [dict get $before $name]]} {
      utl::error FLW 981 "ECO: $name went from [dict get $before $name] to $master, which is no twin"
    }
    lappend swapped $name
  }
  utl::info FLW 982 "ECO: [llength $swapped] cells swapped for threshold-voltage twins"
  return $swapped
}

# Logic cells: neither macros, tap cells nor fill
proc aoa_eco::logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

proc aoa_eco::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Cells, places and connections before any change
proc aoa_eco::snapshot {} {
  variable start_cells
  variable start_pins
  set start_cells [dict create]
  set start_pins [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[logic_cell $inst]} {
      dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set start_pins [$net getName] [net_pins $net]
    }
  }
}

# Cells added, removed, resized (another master) and moved since the snapshot
proc aoa_eco::changes {} {
  variable start_cells
  set found [dict create added {} removed {} resized {} moved {}]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![logic_cell $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      dict lappend found added $name
      continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend found resized $name
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict lappend found moved $name
    }
  }
  dict for {name entry} $start_cells {
    if {![dict exists $present $name]} {
      dict lappend found removed $name
    }
  }
  return $found
}

proc aoa_eco::report_changes {label {exempt {}}} {
  variable start_cells
  set changes [changes]
  set changed [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      if {$name ni $exempt} {
        dict set changed $name 1
      }
    }
  }
  utl::info FLW 1051 [format "ECO cells, %s: %d added, %d removed, %d resized, %d moved; %d of %d cells changed (%.2f%%)" \
    $label [llength [dict get $changes added]] [llength [dict get $changes removed]] \
    [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
    [dict size $changed] [dict size $start_cells] [expr {100.0 * [dict size $changed] / [dict size $start_cells]}]]
  dict set changes changed [dict keys $changed]
  return $changes
}

# repair_timing takes the router's parasitics on a fully routed design and
# then needs a global route for every net it changes, which a routed database
# does not have (RSZ-0074). For the repair, the design is reported as not
# routed: changed nets are then estimated from their Steiner trees, and every
# other net keeps its extracted parasitics.
proc aoa_eco::repair_timing {args} {
  rename ::design_is_routed ::aoa_eco::design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  try {
    ::repair_timing {*}$args
  } finally {
    rename ::design_is_routed {}
    rename ::aoa_eco::design_is_routed ::design_is_routed
  }
}

# Legalisation of the new and resized cells, then routing of every net whose
# pins changed or moved. Cells named in kept took a master with the same
# outline and pins (another threshold voltage), so they stay where they are
# and their wires stand. With stop_after_global_route, the database is written
# after global routing.
proc aoa_eco::place_and_route {out {stop_after_global_route 0} {kept {}}} {
  variable start_cells
  variable start_pins
  set block [ord::get_db_block]
  set same [dict create]
  foreach name $kept {
    dict set same $name 1
  }

  # Every cell that kept its master is locked through legalisation, so that
  # only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [logic_cell $inst] && [dict exists $start_cells $name]
        && ([lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] || [dict exists $same $name])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padding [expr {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changes [report_changes "placed"]
  report placed

  # Nets to route again
  set touched [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      if {$kind eq "resized" && [dict exists $same $name]} {
        continue
      }
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 1052 "ECO: [dict size $touched] nets to route again, $destroyed wires removed"

  # Detailed routing takes the whole die through its first iteration however
  # few nets changed (48 minutes on run m5's timing ECO), so a round that
  # changed nothing keeps the routing as it is.
  if {[dict size $touched] == 0} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $out
    utl::info FLW 1058 "ECO: no net to route again, routing kept, written $out"
    return
  }

  # AOA_ECO_ROUTE = reroute, or unset, routes the whole block again
  # (route_block); the Makefile and eco/eco.mk pass whole unless told
  # otherwise. AOA_ECO_ROUTE = held routes the changed nets and those
  # beside changed cells with every other wire held, and AOA_ECO_ROUTE =
  # whole routes the changed nets and those beside changed cells in detail
  # with every other wire kept, in a session of its own (route_kept).
  set mode [expr {[env_var_exists_and_non_empty AOA_ECO_ROUTE] ? $::env(AOA_ECO_ROUTE) : "reroute"}]
  if {$mode ni {reroute held whole}} {
    utl::error FLW 1097 "ECO: unknown routing mode $mode"
  }
  set held [expr {$mode eq "held"}]
  if {$held || $mode eq "whole"} {
    set cells {}
    foreach kind {added resized moved} {
      foreach name [dict get $changes $kind] {
        if {!($kind eq "resized" && [dict exists $same $name])} {
          lappend cells $name
        }
      }
    }
    release_nets [lsort -unique $cells]
  }

  if {$mode eq "reroute" && !$stop_after_global_route} {
    route_block $out
    return
  }
  if {$mode eq "whole" && !$stop_after_global_route} {
    route_kept $out
    return
  }

  # Global routing skips every net that has a wire, so it routes exactly the
  # nets above. Incremental mode does not serve here: started in a session
  # that read a routed database, it routed none of them on a test block.
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  if {$stop_after_global_route} {
    write_db $out
    utl::info FLW 1053 "ECO: stopped after global routing, written $out"
    return
  }
  if {$held} {
    route_held $out
    return
  }

  route_detail
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {![design_is_routed]} {
    utl::error FLW 1054 "ECO: nets left unrouted after detailed routing"
  }
  write_db $out
  utl::info FLW 1055 "ECO: written $out"
}

# Detailed routing with the flow's settings. It can stop on a pin without
# access point (DRT-1231) of a net that was not touched; that net's wire is
# then removed too, and the net is routed again from global routing on.
proc aoa_eco::route_detail {} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  lappend arguments -droute_end_iter $aoa_eco::drt_end_iteration
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set failed [catch {tee -variable log [list detailed_route {*}$arguments]} message]
    if {!$failed} {
      set violations [regexp -all -inline {Number of violations = (\d+)} $log]
      utl::info FLW 1056 "ECO: detailed routing done, [expr {[llength $violations] ? [lindex $violations end] : 0}] violations left"
      return
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]]
    if {[llength $pins] == 0} {
      utl::error FLW 1057 "ECO: detailed routing failed: $message"
    }
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]}]
      if {$net eq "NULL"} {
        utl::error FLW 988 "ECO: detailed routing failed on $pin, which has no net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 989 "ECO: $pin has no access point, wire of [$net getName] removed, routing again"
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_retry.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  utl::error FLW 1057 "ECO: detailed routing failed after [expr {$attempt - 1}] attempts"
}

# The whole block routed again, globally and in detail, in a session of its
# own (flow/eco_route.tcl). Routed in place, with the other wires kept, the
# router still takes the whole die through every iteration and stops on
# pins of untouched nets that the kept wires leave without access
# (DRT-1231, run m5); held as special wiring in a scratch session, the
# other wires get no corner-spacing check (runs m11 to m14). With every
# signal wire removed, pin access and every rule are as in the flow's own
# routing. Global routing in the round's own session, after its repairs,
# stopped in a segmentation fault on run m15's final stage, so it runs in
# the routing session too.
proc aoa_eco::route_block {out} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::info FLW 1094 "ECO: $removed signal wires removed, the block is routed again"
  route_session $out "the whole block"
}

# The nets without a wire routed, globally and in detail, with every other
# wire kept as it is (mode whole), in a session of its own as in route_block.
# Global routing skips every net that has a wire.
proc aoa_eco::route_kept {out} {
  set block [ord::get_db_block]
  set open 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr open
    } else {
      incr kept
    }
  }
  utl::info FLW 1112 "ECO: $open nets to route, $kept signal wires kept"
  route_session $out "$open nets"
}

proc aoa_eco::route_session {out what} {
  set prefix $::env(OBJECTS_DIR)/eco_reroute
  write_db $prefix.odb
  set start [clock seconds]
  if {[catch {exec env AOA_ODB=$prefix.odb AOA_OUT=$out $::env(OPENROAD_EXE) -no_init -no_splash -exit \
        flow/eco_route.tcl >@ stdout 2>@ stderr} message]} {
    utl::error FLW 1095 "ECO: routing of $what failed: $message"
  }
  file delete $prefix.odb
  utl::info FLW 1055 "ECO: written $out, $what routed in [expr {([clock seconds] - $start) / 60}] min"
}

# Scratch files of the held routing, beside the stage's other objects
proc aoa_eco::held_prefix {} {
  return $::env(OBJECTS_DIR)/eco_held
}

proc aoa_eco::run_held {step args} {
  if {[catch {exec {*}$args >@ stdout 2>@ stderr} message]} {
    utl::error FLW 1078 "Held routing: $step failed: $message"
  }
}

# Wired nets whose wires on M1 or M2 (or V1, V2) come within 0.05 um of a
# changed cell lose their wires, so that they are routed again
# (flow/eco_held/release.py). On run m5's timing ECO that released 450 nets
# beside 131 changed cells (first routing iteration 6.5 minutes on 8
# threads); within 0.2 um and up to M3 it released 1,498 (16.5 minutes on 4
# threads, and stopped).
proc aoa_eco::release_nets {cells} {
  set prefix [held_prefix]
  set file [open $prefix.cells w]
  puts -nonewline $file [join [concat $cells {{}}] \n]
  close $file
  write_db $prefix.placed.odb
  set python [list $::env(OPENROAD_EXE) -python -no_splash -exit]
  if {[catch {exec {*}$python flow/eco_held/release.py $prefix.placed.odb $prefix.cells 0.05 $prefix.released M1,M2 \
        >@ stdout 2>@ stderr} message]} {
    utl::error FLW 1079 "Held routing: release of nets near changed cells failed: $message"
  }
  set block [ord::get_db_block]
  set file [open $prefix.released]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  file delete $prefix.placed.odb
  utl::info FLW 1080 "Held routing: [llength $names] nets near [llength $cells] changed cells released"
}

# Held routing: the globally routed database goes to a scratch session as
# DEF (flow/eco_held/route.py), which routes the nets without wires and holds
# every other one; their wires are spliced back (splice.py), the router's
# own check reads the result (check_held), and fill and supply connections
# follow (finish.tcl). Each step fails the stage if it fails.
proc aoa_eco::route_held {out} {
  set prefix [held_prefix]
  set python [list $::env(OPENROAD_EXE) -python -no_splash -exit]
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set end_iteration [expr {[env_var_exists_and_non_empty AOA_ECO_END_ITERATION] ? $::env(AOA_ECO_END_ITERATION) : 12}]
  set block [ord::get_db_block]
  # A violation that the router leaves against held wires releases those
  # held nets, which are then routed globally and in detail with the others,
  # once more at most. What is left after that stays in the database, named
  # by FLW-1082, for sign-off's routing check to find.
  for {set attempt 1} {1} {incr attempt} {
    write_db $prefix.grt.odb
    write_def $prefix.def
    file delete $prefix.routed.odb.blockers
    set failed [catch {exec {*}$python flow/eco_held/route.py $prefix.def $prefix.grt.odb $prefix.routed.odb \
      $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(NUM_CORES) $end_iteration -1 \
      $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER) {*}$lefs >@ stdout 2>@ stderr} message options]
    if {!$failed} {
      break
    }
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 3
        || ![file exists $prefix.routed.odb.blockers]} {
      utl::error FLW 1078 "Held routing: route.py failed: $message"
    }
    set file [open $prefix.routed.odb.blockers]
    set names [split [string trim [read $file]] \n]
    close $file
    if {$attempt >= 2 || [llength $names] == 0} {
      utl::warn FLW 1082 "Held routing: violations left after $attempt passes, listed in\
        $::env(REPORTS_DIR)/eco_route_drc.rpt; the database keeps them"
      break
    }
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::info FLW 1083 "Held routing: [llength $names] held nets in the violations released, routing again"
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_held.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  run_held splice.py {*}$python flow/eco_held/splice.py $prefix.routed.odb $prefix.grt.odb $prefix.spliced.odb
  check_held $prefix
  run_held finish.tcl env AOA_ODB=$prefix.spliced.odb AOA_OUT=$out \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit flow/eco_held/finish.tcl
  foreach suffix {grt.odb def routed.odb routed.odb.guide routed.odb.blockers spliced.odb} {
    file delete $prefix.$suffix
  }
  utl::info FLW 1055 "ECO: written $out"
}

# Check of the spliced database. The router in the scratch session does not
# hold corner spacing against held wiring: on run m11's final stage sign-off
# found 194 corner-spacing markers after the held ECO routing, where the
# database before it passed. The router's own check reads the spliced
# database with every net ordinary (flow/eco_held/markers.tcl, the whole die,
# so that markers left by an earlier round count too), and
# filter_markers.py keeps the markers with a net that the ECO touched (on
# run m11's final database: 196, among them every one of sign-off's). They
# are named by FLW-1085 and stay in the database. Two repairs were tried on
# run m12's fourth round and dropped (record: Run m12): routing the nets in
# the markers again, with held vias' enclosures held as rectangles too, took
# 45 minutes for 734 nets and left 1,395 markers where there had been 954;
# taking out the router's patch rectangles at the markers (886) left 727,
# 613 of them new, at the corners that the removal bared.
proc aoa_eco::check_held {prefix} {
  set report $::env(REPORTS_DIR)/eco_held_markers.rpt
  run_held markers.tcl env AOA_ODB=$prefix.spliced.odb AOA_MARKERS=$report \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit flow/eco_held/markers.tcl
  set markers [count_markers $report]
  if {$markers > 0} {
    utl::warn FLW 1085 "Held routing: the router's check finds $markers markers with a net that the ECO\
      touched, listed in $report; the database keeps them"
  } else {
    utl::info FLW 1086 "Held routing: the router's check finds no marker with a net that the ECO touched"
  }
}

proc aoa_eco::count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Clock nets are outside repair_design. On run m11 the two worst slew misses
# at SS were macro clock feeds: 250 um of wire from a BUFx4 tap beside the
# tree near the die's middle to a macro's clock buffer at the north edge (402
# and 346 ps against the 320 ps limit). Each load pin of a clock net whose
# slew at the slow corner exceeds LIMIT less the slew margin gets a buffer
# (CELL) of its own, on the line between the net's driver and that pin, as
# near halfway as a macro allows.
proc aoa_eco::repair_clock_feeds {cell limit} {
  variable slew_margin
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 1087 "ECO: no cell $cell for clock feeds"
  }
  set threshold [expr {$limit * (1.0 - $slew_margin / 100.0)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  sta::set_cmd_scene slow
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* $name] && ![string match clock_* $name]} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        utl::error FLW 1088 "ECO: no timing pin $pin_name on clock net $name"
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $threshold} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      lassign [$inst getLocation] lx ly
      set place {}
      foreach t {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
        set x [expr {int($dx + $t * ($lx - $dx))}]
        set y [expr {int($dy + $t * ($ly - $dy))}]
        set inside 0
        foreach box $macros {
          if {$x >= [$box xMin] - 2000 && $x <= [$box xMax] + 2000 && $y >= [$box yMin] - 2000 && $y <= [$box yMax] + 2000} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set place [list $x $y]
          break
        }
      }
      if {$place eq {}} {
        set place [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
      }
      set index 1
      while {[$block findInst clock_feed_repeater_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master clock_feed_repeater_$index]
      set feed [odb::dbNet_create $block clock_feed_repeater_net_$index]
      $feed setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $feed
      $iterm connect $feed
      $buffer setLocation {*}$place
      $buffer setPlacementStatus PLACED
      incr count
      puts [format "Clock feed: %s at %.1f ps on %s, %s placed at %.1f, %.1f um" $pin_name $slew $name \
        [$buffer getName] [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
    }
  }
  utl::info FLW 1089 "ECO: $count clock feed buffers inserted"
}
