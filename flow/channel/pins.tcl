source $::env(LEVEL_DIR)/setup.tcl

# one group at the west end of the north edge: samples, control, bist, outputs, scan
set samples [flow::ports in_valid in_ready in_i in_q in_mark in_bank in_len mark_dropped phase_valid phase]
set control [flow::ports clk rst_n]
set bist [flow::ports bist_en bist_mem_en bist_write_en bist_read_en bist_addr bist_write_data bist_read_select bist_read_data]
set outputs [flow::ports out_valid out_ready out_sym_i out_sym_q out_metric out_code out_interval out_last out_bank]
set scan [flow::ports test_mode scan_en scan_in scan_out]
set group [concat $samples $control $bist $outputs $scan]

set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $group} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports left out of the pin group: $missing"
}

set core_west [flow::microns [[[ord::get_db_block] getCoreArea] xMin]]
flow::place_pin_row $group north [flow::snap [expr {$core_west + 4.0}] 0.48] 0.96 Metal2
