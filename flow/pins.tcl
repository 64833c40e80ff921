# Pins by edge: ADC west, stream and core clock east, AHB north gap, scan south gap

source $::env(FLOW_DIR)/util.tcl

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc edge_span { low high } {
  return [format "%.2f-%.2f" $low $high]
}

# Channel between the macro rows, and the gaps inside the rows
# A state wrapper of the long part holds two banks side by side, so its box spans both.
set north_gap_x0 [dbu_to_um [[[find_macro u_trace_1] getBBox] xMax]]
set north_gap_x1 [dbu_to_um [lindex [wrapper_box u_state_lo] 0]]
set south_gap_x0 [dbu_to_um [[[find_macro u_trace_3] getBBox] xMax]]
set south_gap_x1 [dbu_to_um [lindex [wrapper_box u_state_hi] 0]]
set west_y0 [dbu_to_um [[[find_macro u_trace_2] getBBox] yMax]]
set west_y1 [dbu_to_um [[[find_macro u_trace_0] getBBox] yMin]]
set east_y0 [dbu_to_um [lindex [wrapper_box u_state_hi] 3]]
set east_y1 [dbu_to_um [lindex [wrapper_box u_state_lo] 1]]

set adc_ports [port_names {adc_*}]
set ahb_ports [port_names {hclk hresetn ahb_* irq}]
set east_ports [port_names {core_* fus_*}]
set scan_ports [port_names {scan_* test_mode}]

set_io_pin_constraint -pin_names $adc_ports -region left:[edge_span $west_y0 $west_y1]
# PIN_GAP_INSET_UM keeps the pins of the gaps that far inside them. The long part's 93 AHB pins filled its gap to
# both ends, and a pin centred on the end reached 0.1 um over the state bank.
set inset [expr { [info exists ::env(PIN_GAP_INSET_UM)] ? $::env(PIN_GAP_INSET_UM) : 0.0 }]
set north_gap_x0 [expr { $north_gap_x0 + $inset }]
set north_gap_x1 [expr { $north_gap_x1 - $inset }]
set south_gap_x0 [expr { $south_gap_x0 + $inset }]
set south_gap_x1 [expr { $south_gap_x1 - $inset }]

set_io_pin_constraint -pin_names $ahb_ports -region top:[edge_span $north_gap_x0 $north_gap_x1]
set_io_pin_constraint -pin_names $east_ports -region right:[edge_span $east_y0 $east_y1]
set_io_pin_constraint -pin_names $scan_ports -region bottom:[edge_span $south_gap_x0 $south_gap_x1]

set placed [llength [concat $adc_ports $ahb_ports $east_ports $scan_ports]]
set signal_ports [llength [port_names {*}]]
if { $placed != $signal_ports } {
  utl::error FLW 903 "Pin constraints cover $placed of $signal_ports ports."
}
