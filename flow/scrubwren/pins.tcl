source $::env(LEVEL_DIR)/setup.tcl

set block [ord::get_db_block]
set strip_bottom [flow::strip_bottom]

# clocks, resets, ring and scan at the southwest corner, up the west edge
set southwest [flow::ports clk ring_clk rst_n ring_rst_n ring_in_data ring_in_frame ring_out_data ring_out_frame \
  test_mode scan_en scan_in scan_out]
flow::place_pin_row $southwest west 10.08 0.84 Metal3

# samples on the west edge of the strip
set samples [flow::ports smp_valid smp_ready smp_i smp_q]
flow::place_pin_row $samples west [flow::snap [expr {$strip_bottom + 20.0}] 0.42] 0.84 Metal3

# symbols on the east edge of the strip
set symbols [flow::ports sym_valid sym_ready sym_last sym_interval sym_code sym_metric sym_i sym_q]
flow::place_pin_row $symbols east [flow::snap [expr {$strip_bottom + 20.0}] 0.42] 0.84 Metal3

# map port, frame strobe and ranging reports on the north edge, between the timing tables
set table0 [[flow::find_macro u_timing_table0/*] getBBox]
set north [flow::ports mac_map_valid mac_map_ready mac_frame mac_frame_len mac_map_data rng_valid rng_ready rng_data]
flow::place_pin_row $north north [flow::snap [expr {[flow::microns [$table0 xMax]] + 40.0}] 0.48] 0.96 Metal2

set placed [concat $southwest $samples $symbols $north]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a place: $missing"
}
