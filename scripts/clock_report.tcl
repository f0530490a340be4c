proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script [file normalize [info script]]
set out [setting CLOCK_OUT build/checks/clock_report]
set database [setting CLOCK_ODB build/flow/akepa/results/asap7/akepa/base/4_cts.odb]
set spef [setting CLOCK_SPEF ""]
set tile_views [setting CLOCK_TILE_VIEWS build/flow/akepa_tile/results/asap7/akepa_tile/base]
set modes [setting CLOCK_MODES {func flow/akepa.func.sdc shift flow/akepa.shift.sdc}]
set skew_limit [setting CLOCK_SKEW_LIMIT 10]
set slew_limit [setting CLOCK_SLEW_LIMIT 60]
set tile_insertion [setting TILE_CLOCK_INSERTION ""]
set timeout [setting CLOCK_TIMEOUT 3600]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

# corner, kit corner, tile view
set corners {slow SS slow fast FF fast typical TT typ}

# One session for each mode, since a second SDC cannot replace the reference pins of the first.
# Each returns its report and a verdict, and anything else counts as a failure.
proc run_modes {label} {
  file mkdir $::out
  set verdict PASS
  set reasons {}
  foreach {mode sdc} $::modes {
    set ::env(CLOCK_MODE) $mode
    set ::env(CLOCK_SDC) $sdc
    set ::env(CLOCK_LABEL) $label
    set log $::out/$label.$mode.log
    set report $::out/$label.$mode.rpt
    file delete -force $report
    set status [catch {exec timeout $::timeout openroad -no_init -exit $::script >& $log} message]
    unset ::env(CLOCK_MODE) ::env(CLOCK_SDC) ::env(CLOCK_LABEL)
    if {[file exists $report]} {
      set channel [open $report]
      set text [read $channel]
      close $channel
      puts -nonewline $text
    } else {
      set text ""
    }
    set last [lindex [split [string trim $text] \n] end]
    if {![regexp "^mode $mode: (PASS|FAIL)(.*)" $last -> result detail]} {
      puts "mode $mode: FAIL, the session ended without a verdict (see $log)"
      set result FAIL
      set detail " (no verdict)"
    } elseif {$status && $result eq "PASS"} {
      puts "mode $mode: FAIL, the session exited with an error after its verdict (see $log)"
      set result FAIL
      set detail " (error)"
    }
    if {$result ne "PASS"} {
      set verdict FAIL
      lappend reasons "$mode[string trim $detail]"
    }
  }
  return [list $verdict $reasons]
}

# The tile and SRAM views of a small design for the self-test: eight tiles in a row, each behind
# its own tap, and sixteen registers two buffers further down.
proc write_selftest_views {folder} {
  set lef [open $folder/akepa_tile.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO akepa_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 4.32 BY 4.32 ;"
  puts $lef "  PIN clk\n    DIRECTION INPUT ;\n    USE CLOCK ;\n    PORT\n      LAYER M4 ;\n        RECT 2.1 0 2.22 0.2 ;"
  puts $lef "    END\n  END clk\n  OBS\n    LAYER M1 ;\n      RECT 0 0.3 4.32 4.32 ;\n  END\nEND akepa_tile\n\nEND LIBRARY"
  close $lef
  foreach view {slow fast typ} {
    set lib [open $folder/akepa_tile_$view.lib w]
    puts $lib "library (akepa_tile_$view) {\n  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;"
    puts $lib "  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n  capacitive_load_unit (1, ff) ;"
    puts $lib "  pulling_resistance_unit : \"1kohm\" ;\n  cell (akepa_tile) {\n    area : 18.66 ;\n    is_macro_cell : true ;"
    puts $lib "    pin (clk) {\n      direction : input ;\n      clock : true ;\n      capacitance : 2.0 ;\n    }\n  }\n}"
    close $lib
  }
  set netlist [open $folder/selftest.v w]
  puts $netlist "module akepa (clk);\n  input clk;\n  wire root, regs, regs_late;"
  puts $netlist "  BUFx12f_ASAP7_75t_L root_buffer (.A(clk), .Y(root));"
  for {set k 0} {$k < 8} {incr k} {
    puts $netlist "  wire tap$k;\n  BUFx4_ASAP7_75t_L tap${k}_buffer (.A(root), .Y(tap$k));"
    puts $netlist "  akepa_tile tile$k (.clk(tap$k));"
  }
  puts $netlist "  BUFx4_ASAP7_75t_L regs_buffer (.A(root), .Y(regs));"
  puts $netlist "  BUFx4_ASAP7_75t_L regs_late_buffer (.A(regs), .Y(regs_late));"
  for {set k 0} {$k < 16} {incr k} {
    puts $netlist "  DFFHQNx1_ASAP7_75t_L flop$k (.CLK(regs_late), .D(1'b0));"
  }
  puts $netlist "endmodule"
  close $netlist
  set sdc [open $folder/selftest.sdc w]
  puts $sdc "create_clock -name clk -period 892.8 \[get_ports clk\]\nset_propagated_clock \[all_clocks\]"
  close $sdc
}

proc build_selftest {folder} {
  set kit $::platform
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $folder/akepa_tile.lef
  read_liberty $folder/akepa_tile_slow.lib
  foreach file [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
    read_liberty $file
  }
  read_verilog $folder/selftest.v
  link_design akepa
  initialize_floorplan -die_area {0 0 60 30} -core_area {1.08 1.08 58.92 28.92} -site asap7sc7p5t
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc put {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
  }
  put root_buffer 28.0 2.16
  for {set k 0} {$k < 8} {incr k} {
    put tile$k [expr {6.0 + 6.0 * $k}] 15.12
    put tap${k}_buffer [expr {6.0 + 6.0 * $k}] 12.96
  }
  put regs_buffer 30.0 4.32
  put regs_late_buffer 30.0 6.48
  for {set k 0} {$k < 16} {incr k} {
    put flop$k [expr {6.0 + 3.0 * $k}] 8.64
  }
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  place_pin -pin_name clk -layer M5 -location {28.8 0.1} -pin_size {0.024 0.2}
  write_db $folder/good.odb

  # bad database: tile3 taken off its tap onto the root net, a stage ahead of its neighbours
  set pin [[$block findInst tile3] findITerm clk]
  $pin disconnect
  $pin connect [$block findNet root]
  write_db $folder/moved.odb
}

# parent: the modes, or the self-test
if {[info exists ::env(CLOCK_BUILD)]} {
  build_selftest $::env(CLOCK_BUILD)
  exit 0
}
if {![info exists ::env(CLOCK_MODE)]} {
  if {![setting CLOCK_SELFTEST 0]} {
    lassign [run_modes report] verdict reasons
    puts "CLOCK REPORT $verdict"
    exit [expr {$verdict ne "PASS"}]
  }
  set folder [file normalize $out/selftest]
  file mkdir $folder
  write_selftest_views $folder
  set ::env(CLOCK_BUILD) $folder
  set status [catch {exec timeout 600 openroad -no_init -exit $script >& $folder/build.log} message]
  unset ::env(CLOCK_BUILD)
  if {$status || ![file exists $folder/moved.odb]} {
    puts "the self-test design was not built (see $folder/build.log)"
    puts "CLOCK REPORT SELFTEST FAIL"
    exit 1
  }
  set ::env(CLOCK_TILE_VIEWS) $folder
  set ::env(CLOCK_SPEF) ""
  set modes [list func $folder/selftest.sdc]
  set passed 1
  foreach {label want reason} {good PASS "" slew FAIL slew moved FAIL skew} {
    set ::env(CLOCK_ODB) $folder/[expr {$label eq "moved" ? "moved" : "good"}].odb
    set ::env(CLOCK_SLEW_LIMIT) [expr {$label eq "slew" ? 1 : 60}]
    puts "== self-test $label: $::env(CLOCK_ODB), slew limit $::env(CLOCK_SLEW_LIMIT) ps, expected $want $reason"
    lassign [run_modes selftest_$label] verdict reasons
    puts "CLOCK REPORT $verdict"
    if {$verdict ne $want || ![string match "*$reason*" $reasons]} {
      puts "self-test $label: expected $want $reason, got $verdict $reasons"
      set passed 0
    }
  }
  puts "CLOCK REPORT SELFTEST [expr {$passed ? "PASS" : "FAIL"}]"
  exit [expr {!$passed}]
}

# session: one mode at every corner
set mode $::env(CLOCK_MODE)
set sdc $::env(CLOCK_SDC)
file mkdir $out
set channel [open $out/[setting CLOCK_LABEL report].$mode.rpt w]
proc say {line} {
  puts $::channel $line
  flush $::channel
}
set failures {}
proc fail {kind text} {
  lappend ::failures $kind
  say "FAIL $kind: $text"
}

if {[catch {
  # libraries and views
  foreach {corner kit view} $corners {
    lappend names $corner
  }
  define_corners {*}$names
  foreach {corner kit view} $corners {
    set files {}
    foreach vt {LVT RVT SLVT} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/fakeram7_256x256.lib $tile_views/akepa_tile_$view.lib
    foreach file $files {
      if {![file exists $file]} {
        error "$file is missing"
      }
      read_liberty -corner $corner $file
    }
  }
  if {![file exists $database]} {
    error "$database is missing"
  }
  read_db $database
  set block [ord::get_db_block]

  # constraints and parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$spef eq ""} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires as M5"
  } else {
    foreach {corner kit view} $corners {
      set file [string map [list \{corner\} $corner \{kit\} $kit] $spef]
      if {![file exists $file]} {
        error "$file is missing"
      }
      read_spef -corner $corner $file
    }
    set parasitics $spef
  }
  set_propagated_clock [all_clocks]
  sta::find_timing

  say "clock report, mode $mode ($sdc), [file tail $database]"
  say "parasitics: $parasitics"
  say "tile views: $tile_views"

  # The arrival in ps of the rising clk edge at a pin, late (max) or early (min), at one corner.
  proc arrival {pin corner side} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    set found ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        set found [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    return $found
  }

  proc slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $corner max 0 2]
      if {![string is double -strict $value]} {
        error "unparsed slew '$value' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $value)}]
    }
    return $worst
  }

  proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
      set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
  }

  # tiles, srams and registers
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      akepa_tile {
        lassign [[$inst findITerm clk] getAvgXY] found x y
        lappend tiles [list $x [$inst getName]]
      }
      fakeram7_256x256 {
        lappend srams [get_pins [$inst getName]/clk]
      }
    }
  }
  if {[llength $tiles] < 2} {
    error "[llength $tiles] akepa_tile instances, too few to compare"
  }
  set tiles [lsort -integer -index 0 $tiles]
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "no register is clocked by clk"
  }

  foreach {corner kit view} $corners {
    say ""
    say "corner $corner"

    # tile clock pins
    say [format "  %-8s %9s %9s %9s" tile "late ps" "early ps" "skew ps"]
    set previous ""
    foreach entry $tiles {
      set name [lindex $entry 1]
      set pin [get_pins $name/clk]
      set late [arrival $pin $corner max]
      set early [arrival $pin $corner min]
      if {$late eq "" || $early eq ""} {
        fail skew "$name/clk sees no clk at the $corner corner"
        set previous ""
        continue
      }
      set skew ""
      if {$previous ne ""} {
        lassign $previous previous_late previous_early
        set skew [expr {max(abs($late - $previous_late), abs($early - $previous_early))}]
      }
      say [format "  %-8s %9.1f %9.1f %9s" $name $late $early [expr {$skew eq "" ? "" : [format %.1f $skew]}]]
      if {$skew ne "" && $skew > $skew_limit} {
        fail skew "$name and its west neighbour are [format %.1f $skew] ps apart at the $corner corner, over $skew_limit ps"
      }
      set previous [list $late $early]
    }

    # insertion delay
    set groups [list "top registers" $registers "SRAM clock pins" $srams]
    set tile_pins {}
    foreach entry $tiles {
      lappend tile_pins [get_pins [lindex $entry 1]/clk]
    }
    lappend groups "tile clock pins" $tile_pins
    say [format "  %-16s %6s %9s %9s %9s" "late arrival" pins "min ps" "mean ps" "max ps"]
    foreach {label pins} $groups {
      set values {}
      foreach pin $pins {
        set value [arrival $pin $corner max]
        if {$value ne ""} {
          lappend values $value
        }
      }
      if {[llength $values] < [llength $pins]} {
        say "  [expr {[llength $pins] - [llength $values]}] of the $label see no rising clk edge"
      }
      if {![llength $values]} {
        continue
      }
      lassign [spread $values] low mean high
      set means($label) $mean
      say [format "  %-16s %6d %9.1f %9.1f %9.1f" $label [llength $values] $low $mean $high]
    }
    if {[info exists means(top\ registers)] && [info exists means(tile\ clock\ pins)]} {
      set offset [expr {$means(top\ registers) - $means(tile\ clock\ pins)}]
      set line "  registers after tile pins by [format %.1f $offset] ps"
      if {$corner eq "slow" && $tile_insertion ne ""} {
        append line ", against the tile's insertion of $tile_insertion ps"
      }
      say $line
    }
    array unset means

    # slews
    # every pin that the clocks reach: ports, buffers, inverters, clock gates, macro and register
    # clock pins
    if {![info exists clock_pins]} {
      set clock_pins {}
      foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} {
          lappend clock_pins $pin
        }
      }
      foreach port [all_clocks] {
        foreach source [get_property $port sources] {
          lappend clock_pins $source
        }
      }
      set register_pins {}
      foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          dict set register_pins $pin 1
        }
      }
    }
    set worst {}
    foreach pin $clock_pins {
      set value [slew $pin $corner]
      set instance [$pin instance]
      if {[dict exists $register_pins $pin]} {
        set class register
      } elseif {$instance eq "NULL" || [$pin is_top_level_port]} {
        set class port
      } else {
        set cell [get_name [$instance cell]]
        switch -glob $cell {
          akepa_tile {set class tile}
          fakeram7_256x256 {set class SRAM}
          ICG* {set class "clock gate"}
          default {set class "buffer or inverter"}
        }
      }
      if {![dict exists $worst $class] || $value > [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $value [get_full_name $pin]]
      }
      if {$corner eq "typical" && $value > $slew_limit} {
        lappend over [list $value [get_full_name $pin]]
      }
    }
    say [format "  %-19s %8s  %s" "worst slew" ps pin]
    foreach class {port "buffer or inverter" "clock gate" register SRAM tile} {
      if {[dict exists $worst $class]} {
        lassign [dict get $worst $class] value name
        say [format "  %-19s %8.1f  %s" $class $value $name]
      }
    }
    if {$corner eq "typical"} {
      if {[info exists over]} {
        set over [lsort -real -decreasing -index 0 $over]
        foreach entry [lrange $over 0 9] {
          say [format "  over %s ps: %8.1f  %s" $slew_limit {*}$entry]
        }
        fail slew "[llength $over] of [llength $clock_pins] clock pins over $slew_limit ps at the typical corner"
        unset over
      } else {
        say "  all [llength $clock_pins] clock pins within $slew_limit ps at the typical corner"
      }
    }
  }
} message]} {
  say "FAIL error: $message"
  say "mode $mode: FAIL (could not run)"
  close $channel
  exit 1
}

say ""
if {[llength $failures]} {
  say "mode $mode: FAIL ([join [lsort -unique $failures] {, }])"
} else {
  say "mode $mode: PASS"
}
close $channel
exit 0
