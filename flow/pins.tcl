# PIN SIDES
# Pilot pins enter the channel between the pilot banks on the west edge. The south pins stay west of the residual
# banks, 40 um clear of them.
set pin_memories [find_memories]
set pin_block [ord::get_db_block]
set pin_micron [$pin_block getDbUnitsPerMicron]
set pin_core [$pin_block getCoreArea]
set west_low [expr {([[[dict get $pin_memories pilot 1] getBBox] yMax] + 5 * $pin_micron) / double($pin_micron)}]
set west_high [expr {([[[dict get $pin_memories pilot 0] getBBox] yMin] - 5 * $pin_micron) / double($pin_micron)}]
set south_low [expr {([$pin_core xMin] + 10 * $pin_micron) / double($pin_micron)}]
set south_high [expr {([[[dict get $pin_memories residual 2] getBBox] xMin] - 40 * $pin_micron) / double($pin_micron)}]

set west_pins [get_ports {pilot_* fe_clk fe_rst_n}]
set south_pins [get_ports {ahb_* irq hclk hresetn bist_* core_rst_n test_mode scan_*}]
set_io_pin_constraint -pin_names $west_pins -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_low-$south_high

# The core clock enters below the middle of the core, where its tree has its root, so that the wire from the pin is short.
set clock_middle [expr {([$pin_core xMin] + [$pin_core xMax]) / 2.0 / $pin_micron}]
set_io_pin_constraint -pin_names [get_ports core_clk] -region bottom:[expr {$clock_middle - 20}]-[expr {$clock_middle + 20}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.5
