source scripts/own_timing.tcl
set netlist [expr {[info exists ::env(OWN_NETLIST)] ? $::env(OWN_NETLIST) : "$own_dir/scan/$top.v"}]
if {![file exists $database]} { stop scan "$database does not exist" }
read_views slow
read_db $database

# taps, fillers and decaps have no function to simulate
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
