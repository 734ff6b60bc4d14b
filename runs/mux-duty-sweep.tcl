# Fall minus rise delay from the rx_clk25 pin buffer to the clock mux output
# for cell choices of the pin buffer, the 25G side gate, the combining gate
# and the trunk driver (openroad runs/mux-duty-sweep.tcl, one corner a session)
#
# CAL_ODB is a clock-tree database and CAL_CORNER slow, typical or fast.
# SWEEP_PIN_BUFFERS, SWEEP_GATES, SWEEP_COMBINES and SWEEP_TRUNKS replace the
# default cell lists. Placement parasitics. Each line: corner, the four
# cells, rise and fall delay and their difference in ps.

read_db $::env(CAL_ODB)
set block [ord::get_db_block]
set corner $::env(CAL_CORNER)
set ::env(STAGE_SCENES) func_25g:$corner
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/scenes.tcl
estimate_parasitics -placement

proc arrival {pin edge clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock (\[v^\]) \\(clock prop\\)" [$path tag]]} {
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

set cells {clock_pin_buffer_rx_clk25 u_clocks.u_mux.u_gate_25.u_cell u_clocks.u_mux.u_combine.u_cell clock_trunk_driver}
foreach name $cells {
  [$block findInst $name] setDoNotTouch 0
}
set mux_out u_clocks.u_mux.u_combine.u_cell/Y
set pin_in clock_pin_buffer_rx_clk25/A
proc cell_list {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
foreach pin_buffer [cell_list SWEEP_PIN_BUFFERS {BUFx8 BUFx12f BUFx16f BUFx24}] {
  foreach gate [cell_list SWEEP_GATES {ICGx1 ICGx2 ICGx3}] {
    foreach combine [cell_list SWEEP_COMBINES {OR3x1 OR3x2 OR3x4}] {
      foreach trunk [cell_list SWEEP_TRUNKS {BUFx24 BUFx12f}] {
        foreach name $cells cell [list $pin_buffer $gate $combine $trunk] {
          replace_cell [get_cells $name] ${cell}_ASAP7_75t_SL
        }
        estimate_parasitics -placement
        set rise [expr {[arrival $mux_out rise core_clk] - [arrival $pin_in rise rx_clk25]}]
        set fall [expr {[arrival $mux_out fall core_clk] - [arrival $pin_in fall rx_clk25]}]
        puts [format "DUTY %s %s %s %s %s rise %.2f fall %.2f diff %.2f" $corner $pin_buffer $gate $combine $trunk \
          $rise $fall [expr {$fall - $rise}]]
      }
    }
  }
}
