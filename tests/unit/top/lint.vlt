`verilator_config

// Tile scan ports stay open until the chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rsu_tile.sv" -match "*'scan_in'*"

// Shared package constants that the top does not read
lint_off -rule UNUSEDPARAM -file "*/rtl/rsu_pkg.sv"

// Simulation model named after the kit cell it stands for
lint_off -rule DECLFILENAME -file "*/sim/asap7_icg.sv"
