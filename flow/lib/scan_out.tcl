# Scan outputs held low in functional use

# The output buffer of a port and the net that feeds it
proc port_buffer {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan: no net on port $name"
    }
    foreach term [[$port getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set buffer [$term getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                error "scan: port $name is driven by [$buffer getName], not by a buffer"
            }
            return $buffer
        }
    }
    error "scan: port $name has no driver"
}

# The enable as its input buffer gives it to the design
proc buffered_input {name} {
    set port [[ord::get_db_block] findBTerm $name]
    foreach term [[$port getNet] getITerms] {
        set buffer [$term getInst]
        if {[$term isInputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm X] getNet]
        }
    }
    error "scan: port $name has no input buffer"
}

# Put an AND gate with the scan enable ahead of each scan output's port buffer
proc gate_scan_outputs {enable outputs} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_and2_1]
    set enable_net [buffered_input $enable]
    foreach name $outputs {
        set buffer [port_buffer $name]
        set input [$buffer findITerm A]
        set chain_net [$input getNet]
        set base [regsub -all {[][]} $name _]
        set gate [odb::dbInst_create $block $master "${base}gate"]
        set gated [odb::dbNet_create $block "${base}gated"]
        $gate setLocation {*}[$buffer getLocation]
        $gate setPlacementStatus PLACED
        $input disconnect
        $input connect $gated
        [$gate findITerm A] connect $chain_net
        [$gate findITerm B] connect $enable_net
        [$gate findITerm X] connect $gated
    }
    puts "scan: [llength $outputs] scan outputs gated by $enable"
}

# Time the gated scan outputs from the enable in shift mode alone
# The enable reaches a scan output only in shift mode, at 40 ns. The layout's constraints leave scan_en free
# at the compute clock, which would make this path a miss that no mode has.
proc free_scan_outputs {enable} {
    set_false_path -setup -from [get_ports $enable] -to [get_ports {scan_out[*]}]
}

# Time the enable's own paths at the tester's period
# The tester switches scan_en with its 40 ns clock, and sign-off holds it constant in each mode. At the
# compute clock its paths to the scan flops were the layout's worst, and drew setup repair that no mode needs.
proc free_scan_enable {enable} {
    set_max_delay 40.0 -from [get_ports $enable]
}
