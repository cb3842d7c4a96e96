# Fill

source flow/common.tcl
load_stage 8_global_route

# Fill every gap in the rows before detailed routing, because a decap placed after it can meet a wire on M1
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the cells by kind
set block [ord::get_db_block]
set kinds [dict create tap 0 fill 0 logic 0]
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        TAPCELL* { dict incr kinds tap }
        DECAP* - FILLER* { dict incr kinds fill }
        default { dict incr kinds logic }
    }
}
puts "fill: [dict get $kinds logic] cells, [dict get $kinds tap] taps, [dict get $kinds fill] fill and decap cells"
save_stage 9_fill
