# RESULTS
# A result line gives PASS, FAIL or NOTE, the sign-off check that judges the same thing, and
# the mode or object, so that the verdict can look a miss up in signoff/pending.
proc result {verdict check item text} {
  puts "$verdict $check $item: $text"
}

proc plain {name} {
  string map {\\ ""} $name
}

# The timer also returns constrained paths, such as those that a max_delay from an
# asynchronous reset bounds; only a path without a required time is unconstrained.
proc unconstrained_path {endpoint} {
  foreach path [find_timing_paths -to $endpoint -unconstrained] {
    if {[get_property $path slack] eq "INF"} { return 1 }
  }
  return 0
}

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set part $::env(ROUTE_CHECK)

if {$part eq "layout"} {

  # MACROS
  # The orientation of every SRAM comes from the column table of the floorplan document.
  set floorplan_doc [open doc/floorplan.rst]
  set wanted [regexp -all -inline {(u_[\w/]+/u_macro), (R0|R90|R180|R270|MX|MY|MXR90|MYR90)\M} [read $floorplan_doc]]
  close $floorplan_doc
  set orientation [dict create]
  foreach {whole name orient} $wanted { dict set orientation $name $orient }

  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set misplaced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      result FAIL macros $name "placement status [$inst getPlacementStatus], not fixed"
      incr misplaced
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      result FAIL macros $name "outline ([$box xMin] [$box yMin]) to ([$box xMax] [$box yMax]) leaves the core"
      incr misplaced
    }
    if {$x % $grid || $y % $grid} {
      result FAIL macros $name "origin ($x $y) is off the manufacturing grid of $grid"
      incr misplaced
    }
    if {![dict exists $orientation $name]} {
      result FAIL macros $name "the floorplan document gives no orientation"
      incr misplaced
    } elseif {[$inst getOrient] ne [dict get $orientation $name]} {
      result FAIL macros $name "is [$inst getOrient], the floorplan document gives [dict get $orientation $name]"
      incr misplaced
    }
  }
  foreach name [dict keys $orientation] {
    if {[$block findInst [string map {/ \\/} $name]] eq "NULL" && [$block findInst $name] eq "NULL"} {
      result FAIL macros $name "is in the floorplan document but not in the layout"
      incr misplaced
    }
  }
  if {!$misplaced} {
    result PASS macros all "[llength $macros] macros fixed in the core, on the grid and turned as the floorplan document gives"
  }

  if {[catch {check_placement -verbose} message]} {
    result FAIL placement all "the placement check fails: $message"
  } else {
    result PASS placement all "every instance is placed legally"
  }

  # SUPPLIES
  # Every power pin of a cell (VPWR, VPB) or an SRAM (vccd1) must be on the power net, and
  # every ground pin (VGND, VNB, vssd1) on the ground net.
  set supply_nets {POWER {} GROUND {}}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { dict lappend supply_nets [$net getSigType] [$net getName] }
  }
  foreach type {POWER GROUND} {
    if {[llength [dict get $supply_nets $type]] != 1} {
      result FAIL grid $type "the layout has [llength [dict get $supply_nets $type]] nets of this type, not one"
    }
  }
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        set on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
        result FAIL grid [plain [$inst getName]]/[[$term getMTerm] getName] "$type pin on $on"
        incr unconnected
      }
    }
  }
  foreach net [concat {*}[dict values $supply_nets]] {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
      result FAIL grid $net "the grid of $net is not in one piece or leaves instances off it"
      incr unconnected
    }
  }
  if {!$unconnected} {
    result PASS grid all "every supply pin is on its net and both grids are connected"
  }

  # ROUTED NETS
  set routed 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms < 2} continue
    if {[$net getWire] eq "NULL"} {
      result FAIL routing [plain [$net getName]] "$terms terminals and no wires"
      incr unrouted
    } else {
      incr routed
    }
  }
  if {!$unrouted} {
    result PASS routing all "every one of $routed signal nets with two or more terminals has wires"
  }

} else {

  # LIBRARIES AND PARASITICS
  # Setup binds at ss, hold is held at ss and ff. A sign-off parasitics run gives each
  # corner its own extraction, which the slack is judged with: the flow's single extraction
  # reads some paths slower (layout r30 missed setup in func_a by 0.072 ns with it and met
  # it by 0.118 ns at sign-off).
  set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  set sram_lib $::env(GESSO_BUILD)/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lib
  define_corners ss ff
  read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner ss $sram_lib
  read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner ff $sram_lib
  if {[info exists ::env(ROUTE_SPEF_DIR)] && $::env(ROUTE_SPEF_DIR) ne ""} {
    foreach {corner file} {ss ss_100C_1v60 ff ff_n40C_1v95} {
      read_spef -corner $corner $::env(ROUTE_SPEF_DIR)/$file.spef
    }
  } else {
    foreach corner {ss ff} { read_spef -corner $corner $::env(DESIGN_SPEF) }
  }

  # CONSTRAINTS
  # The mode is read with the tree built, so that port budgets follow the clock arrivals.
  # Whatever reading prints is a finding: a name that matches nothing, or a line that the
  # check does not know, which fails as well.
  set mode $part
  set ::clock_tree_built 1
  if {[catch {with_output_to_variable sdc_output { read_sdc $::env(MODE_SDC) }} message]} {
    result FAIL read $mode "$::env(MODE_SDC) does not read: $message"
    set sdc_output ""
  }
  set sdc_lines 0
  foreach line [split $sdc_output \n] {
    if {[string trim $line] eq ""} continue
    incr sdc_lines
    if {[regexp -nocase {not found|is empty|are empty|matches nothing|no objects} $line]} {
      result FAIL exceptions $mode "a constraint matches nothing: [string trim $line]"
    } else {
      result FAIL read $mode "unknown output while reading $::env(MODE_SDC): [string trim $line]"
    }
  }
  if {!$sdc_lines} {
    result PASS exceptions $mode "$::env(MODE_SDC) reads without a message"
  }
  set_propagated_clock [all_clocks]

  # UNCONSTRAINED ENDPOINTS
  # An endpoint that the timer lists as unconstrained fails when an unconstrained path still
  # reaches it. One whose every path is cut by a false path or case analysis of the mode
  # (the scan inputs of the chain heads in function mode) is only noted.
  with_output_to_variable setup_output { check_setup -verbose -unconstrained_endpoints }
  set cut {}
  set open 0
  foreach line [split $setup_output \n] {
    if {[regexp {^\s+(\S+)\s*$} $line whole name]} {
      set endpoint [get_pins -quiet $name]
      if {$endpoint eq ""} { set endpoint [get_ports -quiet $name] }
      if {$endpoint eq ""} {
        result FAIL constrained $mode "unconstrained endpoint $name, which the check cannot look up"
        incr open
      } elseif {[unconstrained_path $endpoint]} {
        result FAIL constrained $mode "unconstrained endpoint $name"
        incr open
      } else {
        lappend cut $name
      }
    } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints} $line]} {
      result FAIL read $mode "unknown output of the setup check: [string trim $line]"
    }
  }
  if {[llength $cut]} {
    set shown [join [lrange $cut 0 2] ", "]
    if {[llength $cut] > 3} { append shown " and [expr {[llength $cut] - 3}] more" }
    result NOTE constrained $mode "[llength $cut] endpoints are reached only by paths that the mode cuts: $shown"
  }
  if {!$open} {
    result PASS constrained $mode "every endpoint is constrained"
  }

  # SLACK
  set setup [sta::worst_slack -max -scene ss]
  set hold_ss [sta::worst_slack -min -scene ss]
  set hold_ff [sta::worst_slack -min -scene ff]
  set figures [format "setup ss %.4f ns (tns %.3f), hold ss %.4f ns, hold ff %.4f ns" \
    $setup [sta::total_negative_slack -max -scene ss] $hold_ss $hold_ff]
  if {$setup < 0 || $hold_ss < 0 || $hold_ff < 0} {
    result FAIL slack $mode $figures
  } else {
    result PASS slack $mode $figures
  }
}

puts "DONE $part"
