source $::env(LEVEL_DIR)/setup.tcl

set frame1 [flow::find_macro u_frame_buffer1/*]
set frame0 [flow::find_macro u_frame_buffer0/*]
set chip [flow::find_macro u_chip_buffer/*]

# stack centred on the south edge of the core
set core [[ord::get_db_block] getCoreArea]
set width [flow::microns [[$frame1 getMaster] getWidth]]
set x [flow::snap [expr {([flow::microns [$core xMin]] + [flow::microns [$core xMax]] - $width) / 2}] 0.48]
set y [flow::microns [$core yMin]]

# frame buffer 1 at the bottom, pins facing north
flow::place_block $frame1 $x $y MX $::flow::halo

# frame buffer 0 with pins facing south across the band of the frame writer and drain, whose east
# mouth overflowed global routing at 60 um once the read registers and hold buffers stood at the pins
set y [expr {$y + [flow::microns [[$frame1 getMaster] getHeight]] + 72.0}]
flow::place_block $frame0 $x $y R0 $::flow::halo

# chip buffer on top, pins facing north to the broadcast registers
set y [expr {$y + [flow::microns [[$frame0 getMaster] getHeight]] + 2 * $::flow::halo}]
flow::place_block $chip $x $y MX $::flow::halo
