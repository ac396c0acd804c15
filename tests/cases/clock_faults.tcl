# A clock tree database whose macros are clocked straight from the clock port

source flow/settings.tcl

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set root [[$block findBTerm $clock_pin] getNet]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        $pin disconnect
        $pin connect $root
    }
}
write_db $::env(FAULT_DB_OUT)
